read_db $::env(PADS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PADS
# Every pad cell with its bond pad, which the floorplan names after it. The edge is the die edge
# nearest to the pad.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match PAD* [$master getType]] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    puts "pad_list: [$inst getName] has no bond pad"
    exit 1
  }
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list \
    W [expr {$x - [$die xMin] / double($dbu)}] S [expr {$y - [$die yMin] / double($dbu)}] \
    E [expr {[$die xMax] / double($dbu) - $x}] N [expr {[$die yMax] / double($dbu) - $y}]]
  set edge ""
  foreach {side distance} $distances {
    if {$edge eq "" || $distance < $nearest} {
      set edge $side
      set nearest $distance
    }
  }

  set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
  if {[dict exists $supplies [$master getName]]} {
    set signal [dict get $supplies [$master getName]]
  } else {
    set term [$inst findITerm pad]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      puts "pad_list: [$inst getName] has no net on its pad pin"
      exit 1
    }
    set signal [[$term getNet] getName]
  }
  set order [expr {$edge in {W E} ? $y : $x}]
  lappend rows [list $edge $order $signal [$master getName] [$inst getName] $x $y]
}

# TABLE
# West and east from south to north, south and north from west to east
set sides {W west S south E east N north}
set lines {}
foreach {side name} $sides {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row - - signal cell inst x y
    lappend lines [list $name "``$signal``" "``$cell``" "``$inst``" [format "%.1f" $x] [format "%.1f" $y]]
  }
}
set header {Edge Pin Cell Instance {x (um)} {y (um)}}
set widths {5 5 5 5 5 5}
foreach line [concat [list $header] $lines] {
  set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
set output [open $::env(PADS_OUT) w]
puts $output $rule
puts $output [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] " "]]
puts $output $rule
foreach line $lines {
  puts $output [string trimright [join [lmap width $widths cell $line {format "%-*s" $width $cell}] " "]]
}
puts $output $rule
close $output
puts "pad_list: [llength $lines] pads written to $::env(PADS_OUT)"
