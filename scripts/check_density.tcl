set folder $::env(DENSITY_FOLDER)
set scale $::env(DENSITY_SCALE)
set derating [expr {0.7 * 0.6}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  if {$::failures} {
    puts "check_density: failed ($::failures)"
    exit 1
  }
  puts "check_density: passed"
  exit 0
}

# LIMITS
# DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width or per cut
set lef_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
if {![file readable $lef_file]} {
  fail "technology LEF $lef_file cannot be read"
  finish
}
set stream [open $lef_file]
set layer ""
foreach line [split [read $stream] \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer [lindex $words 1]
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [lrange $words 0 1] eq {DCCURRENTDENSITY AVERAGE}} {
    set value [lindex $words 2]
    if {![string is double -strict $value] || $value <= 0} {
      fail "unreadable DCCURRENTDENSITY of $layer: $line"
    } else {
      dict set limits $layer $value
    }
  }
}
close $stream
if {![info exists limits]} {
  fail "no DCCURRENTDENSITY in $lef_file"
  finish
}

# LAYOUT
# The database that sign-off exported and analysed
set odb_file $folder/layout/final.odb
if {![file readable $odb_file]} {
  fail "$odb_file cannot be read"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {20 * $dbu}]

proc tiles {x0 y0 x1 y1} {
  set keys {}
  for {set i [expr {$x0 / $::tile}]} {$i <= $x1 / $::tile} {incr i} {
    for {set j [expr {$y0 / $::tile}]} {$j <= $y1 / $::tile} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

# Wires and via metal go into tiles by layer, vias by cut layer with their number of cuts.
proc collect {net} {
  array unset ::wires
  array unset ::vias
  set ::wire_boxes {}
  set ::via_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set index [llength $::wire_boxes]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend ::wire_boxes [list [[$box getTechLayer] getName] {*}$corners [$box getWireShapeType]]
        foreach key [tiles {*}$corners] {
          lappend ::wires([[$box getTechLayer] getName],$key) $index
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set corners [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
          [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
          continue
        }
        set index [llength $::wire_boxes]
        lappend ::wire_boxes [list [$layer getName] {*}$corners VIA]
        foreach key [tiles {*}$corners] {
          lappend ::wires([$layer getName],$key) $index
        }
      }
      set index [llength $::via_boxes]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend ::via_boxes [list $cut_layer $cuts [$via getName] {*}$corners [$box getWireShapeType]]
      foreach key [tiles {*}$corners] {
        lappend ::vias($cut_layer,$key) $index
      }
    }
  }
}

# The narrowest wire of the layer that holds the whole segment, as its width across the current, and
# that wire's shape type
proc wire_width {layer x0 y0 x1 y1} {
  set key $layer,[expr {($x0 + $x1) / 2 / $::tile}],[expr {($y0 + $y1) / 2 / $::tile}]
  if {![info exists ::wires($key)]} {
    return ""
  }
  set width ""
  set shape ""
  foreach index $::wires($key) {
    lassign [lindex $::wire_boxes $index] - bx0 by0 bx1 by1 box_shape
    if {min($x0, $x1) < $bx0 || max($x0, $x1) > $bx1 || min($y0, $y1) < $by0 || max($y0, $y1) > $by1} {
      continue
    }
    if {abs($x1 - $x0) > abs($y1 - $y0)} {
      set across [expr {$by1 - $by0}]
    } elseif {abs($y1 - $y0) > abs($x1 - $x0)} {
      set across [expr {$bx1 - $bx0}]
    } else {
      set across [expr {min($bx1 - $bx0, $by1 - $by0)}]
    }
    if {$width eq "" || $across < $width} {
      set width $across
      set shape $box_shape
    }
  }
  return [list $width $shape]
}

# The solver lumps the cuts near one of its nodes into one resistor, so the row is laid on the via
# nearest to it with the fewest cuts there. That can only overstate the density.
proc via_cuts {cut_layer x y} {
  set reach [expr {6 * $::dbu}]
  set best ""
  foreach key [tiles [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] {
    if {![info exists ::vias($cut_layer,$key)]} {
      continue
    }
    foreach index $::vias($cut_layer,$key) {
      lassign [lindex $::via_boxes $index] - cuts name bx0 by0 bx1 by1 shape
      set dx [expr {max($bx0 - $x, 0, $x - $bx1)}]
      set dy [expr {max($by0 - $y, 0, $y - $by1)}]
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $reach} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0] - 1
          || (abs($distance - [lindex $best 0]) <= 1 && $cuts < [lindex $best 1])} {
        set best [list $distance $cuts $name $shape]
      }
    }
  }
  return [lrange $best 1 3]
}

proc cut_between {lower upper} {
  set tech [ord::get_db_tech]
  set below [$tech findLayer $lower]
  set above [$tech findLayer $upper]
  if {$below eq "NULL" || $above eq "NULL"} {
    return ""
  }
  if {[$below getRoutingLevel] > [$above getRoutingLevel]} {
    lassign [list $below $above] above below
  }
  set cut [$below getUpperLayer]
  if {$cut eq "NULL" || [$cut getUpperLayer] ne $above} {
    return ""
  }
  return [$cut getName]
}

# CLASSES
# Rings, straps and rails by layer, and vias by cut layer, as the grid script draws them
proc wire_class {layer shape} {
  set names {FOLLOWPIN rails STRIPE straps RING ring DRCFILL "via landings" VIA "via metal"}
  if {[dict exists $names $shape]} {
    return "$layer [dict get $names $shape]"
  }
  return "$layer [string tolower $shape]"
}

proc via_class {cut_layer shape} {
  if {$shape eq "RING"} {
    return "$cut_layer ring vias"
  }
  return "$cut_layer vias"
}

# CURRENTS
# Each row of the solver's file is one resistor, in amperes at the power of sign-off's instance table.
# The scale takes it to 1.25 times the peak power.
set required {{Node0 Layer} {Node0 X location} {Node0 Y location} {Node1 Layer} {Node1 X location}
  {Node1 Y location} Current}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set csv_file $folder/ir/$net_name.current.csv
  if {$net eq "NULL"} {
    fail "$net_name is not a net of the layout"
    continue
  }
  if {![file readable $csv_file]} {
    fail "$csv_file cannot be read"
    continue
  }
  collect $net

  set stream [open $csv_file]
  set header [split [string trim [gets $stream]] ,]
  set columns {}
  foreach name $required {
    set column [lsearch -exact $header $name]
    if {$column < 0} {
      fail "$csv_file has no column '$name'"
    }
    lappend columns $column
  }
  if {-1 in $columns} {
    close $stream
    continue
  }

  set items {}
  set rows 0
  set unread 0
  set off_grid 0
  set line_number 1
  while {[gets $stream line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} {
      continue
    }
    incr rows
    set fields [split $line ,]
    set values [lmap column $columns {string trim [lindex $fields $column]}]
    lassign $values layer0 x0 y0 layer1 x1 y1 amperes
    set numbers [list $x0 $y0 $x1 $y1 $amperes]
    if {[llength $fields] != [llength $header] || [lsearch -not -exact [lmap n $numbers {string is double -strict $n}] 1] >= 0} {
      if {[incr unread] <= 5} {
        fail "$csv_file:$line_number cannot be read: $line"
      }
      continue
    }
    lassign [lmap n [list $x0 $y0 $x1 $y1] {expr {round($n * $dbu)}}] x0 y0 x1 y1
    set milliamperes [expr {$scale * abs($amperes) * 1000.0}]
    set place [format "(%.2f, %.2f)-(%.2f, %.2f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]

    set unknown [lmap layer [lsort -unique [list $layer0 $layer1]] {
      expr {[dict exists $limits $layer] ? [continue] : $layer}
    }]
    if {[llength $unknown]} {
      fail "$csv_file:$line_number: layer [join $unknown { and }] has no current limit in the technology LEF"
      continue
    }

    if {$layer0 eq $layer1} {
      lassign [wire_width $layer0 $x0 $y0 $x1 $y1] width shape
      if {$width eq ""} {
        # A segment on no grid wire lies on the own pin of a cell, a macro or a pad.
        incr off_grid
        continue
      }
      set microns [expr {double($width) / $dbu}]
      set density [expr {$milliamperes / $microns}]
      set bar [expr {$derating * [dict get $limits $layer0]}]
      lappend items [list [expr {$density / $bar}] $layer0 wire $place $milliamperes \
        [format "%.2f um" $microns] [format "%.3f mA/um" $density] [format "%.3f" $bar] \
        [wire_class $layer0 $shape]]
    } else {
      set cut_layer [cut_between $layer0 $layer1]
      if {$cut_layer eq "" || ![dict exists $limits $cut_layer]} {
        fail "$csv_file:$line_number: no cut layer with a current limit between $layer0 and $layer1"
        continue
      }
      lassign [via_cuts $cut_layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] cuts via_name shape
      if {$cuts eq ""} {
        fail "$csv_file:$line_number: no $cut_layer via of $net_name under $place"
        continue
      }
      set density [expr {$milliamperes / $cuts}]
      set bar [expr {$derating * [dict get $limits $cut_layer]}]
      lappend items [list [expr {$density / $bar}] $cut_layer "via $via_name" $place $milliamperes \
        "$cuts cuts" [format "%.3f mA/cut" $density] [format "%.3f" $bar] [via_class $cut_layer $shape]]
    }
  }
  close $stream
  if {$unread > 5} {
    fail "$csv_file: [expr {$unread - 5}] more rows cannot be read"
  }
  if {[llength $items] == 0} {
    fail "$csv_file has no segment or via of the grid"
    continue
  }

  # WORST ITEM OF EACH CLASS
  set items [lsort -real -decreasing -index 0 $items]
  puts [format "%s: %d rows, %d judged, %d on the pins of cells, macros and pads (not judged), currents times %.4f" \
    $net_name $rows [llength $items] $off_grid $scale]
  set worst {}
  set counts {}
  foreach item $items {
    set class [lindex $item 8]
    if {![dict exists $worst $class]} {
      dict set worst $class $item
      dict set counts $class 0
    }
    dict incr counts $class
  }
  puts [format "  %-26s %7s %-32s %-38s %10s %11s %15s %8s %6s" class items "worst item" place mA size density bar ratio]
  dict for {class item} $worst {
    lassign $item ratio layer kind place milliamperes size density bar
    puts [format "  %-26s %7d %-32s %-38s %10.4f %11s %15s %8s %6.3f" $class [dict get $counts $class] $kind $place \
      $milliamperes $size $density $bar $ratio]
  }
  puts ""
  set over 0
  foreach item $items {
    if {[lindex $item 0] <= 1.0} {
      break
    }
    if {[incr over] > 10} {
      continue
    }
    lassign $item ratio layer kind place milliamperes size density bar
    fail "$net_name $layer $kind at $place carries $density, over the bar of $bar (ratio [format %.3f $ratio])"
  }
  if {$over > 10} {
    fail "$net_name: [expr {$over - 10}] more items over the bar"
  }
}

finish
