# Writes, for every routed signal net of a database, its wire length on each routing layer (um) and its
# via count, as the input of scripts/fit_wire_rc.py. Usage:
#   NET_LAYERS_ODB=db.odb NET_LAYERS_OUT=file.tsv openroad -no_init -no_splash -exit scripts/net_layers.tcl
set db [odb::dbDatabase_create]
odb::read_db $db $::env(NET_LAYERS_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set out [open $::env(NET_LAYERS_OUT) w]
puts $out "net\t[join $layers \t]\tvias"
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set written 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
    continue
  }
  set lengths [dict create]
  foreach layer $layers {
    dict set lengths $layer 0
  }
  set vias 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
        continue
      }
      set layer [[$path_shape cget -layer] getName]
      if {![dict exists $lengths $layer]} {
        error "net [$net getName] has a wire on $layer, which is not a routing layer of the fit"
      }
      # A segment's length along its direction: its extent less the two half-width extensions
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set wide [expr {min([$shape getDX], [$shape getDY])}]
      dict incr lengths $layer [expr {$long - $wide}]
    }
  }
  puts $out "[$net getName]\t[join [lmap layer $layers {expr {[dict get $lengths $layer] / double($dbu)}}] \t]\t$vias"
  incr written
}
close $out
if {!$written} {
  error "no routed signal net in $::env(NET_LAYERS_ODB)"
}
puts "Routed signal nets written: $written"
