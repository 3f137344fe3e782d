# A placed database with the GPS ring turned in place so that its pins face the west pads.
read_db $::env(CHECK_SOURCE)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_ring_gps/* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set before [$inst getBBox]
    set x0 [$before xMin]
    set y0 [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R270
    lassign [$inst getLocation] x y
    set after [$inst getBBox]
    $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(CHECK_ODB)
