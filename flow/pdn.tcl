source flow/load.tcl
load_design [result 3_scan.odb]

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# The pad ring's abutment put the pads' core supply pins, and the bond pads of the core supply pads,
# on nets of its own, and place_io_terminals gave those nets ports on the bond pads. They join VDD and
# VSS here, and the ports make way for the ones on the pads' core-side pins below.
foreach {pattern net_name} {*.vdd_RING VDD *.vss_RING VSS} {
  set net [$block findNet $net_name]
  foreach ring_net [$block getNets] {
    if {![string match $pattern [$ring_net getName]]} {
      continue
    }
    foreach term [$ring_net getITerms] {
      $term disconnect
      $term connect $net
    }
    foreach bterm [$ring_net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $ring_net
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# SIZING
# Widths follow from the core current at 1.25 times the power in CORE_POWER_MW, at the slow corner's
# supply, held to 70% of 60% of the technology LEF's DC limit (mA per um). Each core supply pad feeds
# the ring at one point and its current splits both ways, so a ring segment carries at most one
# pad's share.
set supply_volts 1.08
set core_current_ma [expr {1.25 * $::env(CORE_POWER_MW) / $supply_volts}]
set limit_top1 [expr {0.7 * 0.6 * 15.0}]
set limit_top2 [expr {0.7 * 0.6 * 16.0}]
set limit_cut [expr {0.7 * 0.6 * 10.0}]        ;# TopVia2, mA per cut
set supply_pads [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_IOPadVdd]]
set ring_width [expr {max(5.0, ceil($core_current_ma / $supply_pads / min($limit_top1, $limit_top2)))}]

if {2 * $ring_width + 9.0 > 25.0} {
  error "A core ring of $ring_width um does not fit between the pads and the core"
}

# A strap is fed at both ends, from the ring, and collects the current of its share of the core.
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}]
set strap_pitch 75.6
set strap_current_ma [expr {$core_current_ma * $strap_pitch / $core_width / 2}]
set strap_width [expr {max(4.0, ceil(10 * $strap_current_ma / $limit_top1) / 10.0)}]
puts [format "Core current %.0f mA, ring %.1f um, straps %.1f um at %.1f um" \
  $core_current_ma $ring_width $strap_width $strap_pitch]

# CORE GRID
# The ring sits in the 25 um between the pad row and the core on both top metals.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings 3.0 \
  -core_offsets 3.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The macros' supplies are Metal4 pins across the whole macro. Upright macros get Metal5 straps across
# those pins, joined to the TopMetal1 straps. On the rings, turned by 90 degrees, the pins run
# horizontally, so the TopMetal1 straps cross them and drop onto them through Metal5.
set srams [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

define_pdn_grid -name upright_srams -macro -cells $srams -orient {R0 R180 MX MY} -halo 2.0 \
  -grid_over_boundary
add_pdn_stripe -grid upright_srams -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid upright_srams -layers {Metal4 Metal5}
add_pdn_connect -grid upright_srams -layers {Metal5 TopMetal1}

define_pdn_grid -name turned_srams -macro -cells $srams -orient {R90 R270 MXR90 MYR90} -halo 2.0 \
  -grid_over_boundary
add_pdn_connect -grid turned_srams -layers {Metal4 TopMetal1}

pdngen

# PAD CONNECTIONS
# pdngen's own pad connection finds no strap wide enough on these pads, so each core supply pad is
# joined to its ring here. A VDD pad leaves on its TopMetal2 pin and a VSS pad on its TopMetal1 pin.
# Where a strap must cross the VDD ring, which lies outside the VSS ring, it does so on the other top
# metal. Every cut lies in the gap between the pad row and the core, since sign-off reads no cut
# inside a pad. The straps keep clear of the grid's own straps, so their cuts meet no other cut.
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]
set via_inset [expr {round(0.95 * $dbu)}]
set clearance [expr {round(3.0 * $dbu)}]

proc pin_boxes {inst pin layer} {
  set transform [$inst getTransform]
  set boxes {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} {
        continue
      }
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        set point [odb::new_Point $x $y]
        $transform apply $point
        lappend corners [$point getX] [$point getY]
      }
      lassign $corners x0 y0 x1 y1
      lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
  }
  return $boxes
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc add_cuts {swire area} {
  lassign $area x0 y0 x1 y1
  set inset $::via_inset
  if {$x1 - $x0 < 2 * $inset || $y1 - $y0 < 2 * $inset} {
    error "No room for a cut in [join $area { }]"
  }
  set columns [expr {($x1 - $x0 - 2 * $inset) / $::via_pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $inset) / $::via_pitch + 1}]
  set x_start [expr {($x0 + $x1 - ($columns - 1) * $::via_pitch) / 2}]
  set y_start [expr {($y0 + $y1 - ($rows - 1) * $::via_pitch) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $swire $::top_via [expr {$x_start + $column * $::via_pitch}] \
        [expr {$y_start + $row * $::via_pitch}] STRIPE
    }
  }
  return [expr {$columns * $rows}]
}

# The ring segment of a net between a pad and the core, and the pad's side
proc ring_facing {net pad} {
  set box [$pad getBBox]
  set core $::core
  if {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      set found [switch $side {
        south {expr {[$wire yMin] >= [$box yMax] && [$wire yMax] <= [$core yMin]}}
        north {expr {[$wire yMax] <= [$box yMin] && [$wire yMin] >= [$core yMax]}}
        west {expr {[$wire xMin] >= [$box xMax] && [$wire xMax] <= [$core xMin]}}
        east {expr {[$wire xMax] <= [$box xMin] && [$wire xMin] >= [$core xMax]}}
      }]
      if {$found} {
        return [list $side [$wire getTechLayer] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
      }
    }
  }
  error "No [$net getName] ring between [$pad getName] and the core"
}

# A rectangle from a span along the pad edge and a span in depth, in die coordinates
proc side_box {side along depth} {
  lassign $along a0 a1
  lassign $depth d0 d1
  if {$side in {south north}} {
    return [list $a0 [expr {min($d0, $d1)}] $a1 [expr {max($d0, $d1)}]]
  }
  return [list [expr {min($d0, $d1)}] $a0 [expr {max($d0, $d1)}] $a1]
}

# Parts of a span along the pad edge that are clear of every grid wire, rings aside, crossing the boxes
proc clear_spans {side span boxes layers} {
  set blocked {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getWireShapeType] eq "RING"} {
          continue
        }
        set index [lsearch -exact $layers [$wire getTechLayer]]
        if {$index < 0} {
          continue
        }
        lassign [overlap [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] [lindex $boxes $index]] x0 y0 x1 y1
        if {$x1 <= $x0 - $::clearance || $y1 <= $y0 - $::clearance} {
          continue
        }
        if {$side in {south north}} {
          lappend blocked [list [expr {[$wire xMin] - $::clearance}] [expr {[$wire xMax] + $::clearance}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $::clearance}] [expr {[$wire yMax] + $::clearance}]]
        }
      }
    }
  }
  set spans [list $span]
  foreach block $blocked {
    lassign $block b0 b1
    set next {}
    foreach piece $spans {
      lassign $piece p0 p1
      if {$b1 <= $p0 || $b0 >= $p1} {
        lappend next $piece
        continue
      }
      if {$b0 > $p0} {
        lappend next [list $p0 $b0]
      }
      if {$b1 < $p1} {
        lappend next [list $b1 $p1]
      }
    }
    set spans $next
  }
  return [lmap piece $spans {
    expr {[lindex $piece 1] - [lindex $piece 0] >= 6 * $::dbu ? $piece : [continue]}
  }]
}

# A top-metal line wider than 30 um needs slits (Slt.c), and one wider than 5 um keeps 5 um from any
# line beside it over a run of 50 um (TM2.bR). A wide stretch of pin is therefore taken by several
# straps of at most 30 um with 6 um between them.
set strap_limit [expr {round(30.0 * $dbu)}]
set strap_gap [expr {round(6.0 * $dbu)}]

proc narrow_spans {spans} {
  set pieces {}
  foreach span $spans {
    lassign $span s0 s1
    set count [expr {int(ceil(double($s1 - $s0 + $::strap_gap) / ($::strap_limit + $::strap_gap)))}]
    set width [expr {($s1 - $s0 - ($count - 1) * $::strap_gap) / $count / 10 * 10}]
    for {set index 0} {$index < $count} {incr index} {
      set p0 [expr {$s0 + $index * ($width + $::strap_gap)}]
      lappend pieces [list $p0 [expr {$p0 + $width}]]
    }
  }
  return $pieces
}

proc along_span {side box} {
  lassign $box x0 y0 x1 y1
  return [expr {$side in {south north} ? [list $x0 $x1] : [list $y0 $y1]}]
}

# Depth coordinates: the near and far edges of a box seen from the pad
proc depth_span {side box} {
  lassign $box x0 y0 x1 y1
  switch $side {
    south {return [list $y0 $y1]}
    north {return [list $y1 $y0]}
    west {return [list $x0 $x1]}
    east {return [list $x1 $x0]}
  }
}

foreach {net_name pad_master pin} {VDD sg13g2_IOPadVdd vdd VSS sg13g2_IOPadVss vss} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set pads [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $pad_master ? $inst : [continue]}
  }]
  if {[llength $pads] == 0} {
    error "No $pad_master pads"
  }

  foreach pad $pads {
    lassign [ring_facing $net $pad] side ring_layer ring
    set outer_ring [lindex [ring_facing [$block findNet VDD] $pad] 2]
    set pin_layer [expr {$net_name eq "VDD" ? $top2 : $top1}]
    set pad_edge [lindex [depth_span $side [list [[$pad getBBox] xMin] [[$pad getBBox] yMin] \
      [[$pad getBBox] xMax] [[$pad getBBox] yMax]]] 1]

    # The pin shape nearest the core
    set pin_box {}
    foreach box [pin_boxes $pad $pin $pin_layer] {
      set distance [expr {abs([lindex [depth_span $side $box] 1] - $pad_edge)}]
      if {$pin_box eq "" || $distance < $best} {
        set pin_box $box
        set best $distance
      }
    }
    lassign [depth_span $side $pin_box] pin_near -
    lassign [depth_span $side $ring] - ring_far
    lassign [depth_span $side $outer_ring] outer_near -
    set inward [expr {$ring_far > $pin_near ? 1 : -1}]
    lassign [along_span $side $pin_box] a0 a1
    set span [list [expr {$a0 + $clearance}] [expr {$a1 - $clearance}]]
    set swire [odb::dbSWire_create $net ROUTED]
    set joined 0
    set width 0
    set cuts {}

    if {$net_name eq "VDD" || $ring_layer eq $top2} {
      # One strap on the pin's layer, reaching over the ring
      set depth [list $pin_near $ring_far]
      foreach piece [narrow_spans [clear_spans $side $span [list [side_box $side $span $depth]] [list $pin_layer]]] {
        set strap [side_box $side $piece $depth]
        odb::dbSBox_create $swire $pin_layer {*}$strap STRIPE
        if {$ring_layer ne $pin_layer} {
          dict incr cuts ring [add_cuts $swire [overlap $strap $ring]]
        }
        odb::dbBox_create $bpin $pin_layer {*}[overlap $strap $pin_box]
        incr joined
        set width [expr {$width + [lindex $piece 1] - [lindex $piece 0]}]
      }
    } else {
      # TopMetal1 out of the pad, TopMetal2 over the VDD ring and down onto the VSS ring
      set lower_end [expr {$outer_near - $inward * $clearance}]
      set lower_depth [list $pin_near $lower_end]
      set upper_depth [list $pad_edge $ring_far]
      set boxes [list [side_box $side $span $lower_depth] [side_box $side $span $upper_depth]]
      foreach piece [narrow_spans [clear_spans $side $span $boxes [list $top1 $top2]]] {
        set lower [side_box $side $piece $lower_depth]
        set upper [side_box $side $piece $upper_depth]
        odb::dbSBox_create $swire $top1 {*}$lower STRIPE
        odb::dbSBox_create $swire $top2 {*}$upper STRIPE
        dict incr cuts pad [add_cuts $swire [overlap $lower $upper]]
        dict incr cuts ring [add_cuts $swire [overlap $upper $ring]]
        odb::dbBox_create $bpin $top1 {*}[overlap $lower $pin_box]
        incr joined
        set width [expr {$width + [lindex $piece 1] - [lindex $piece 0]}]
      }
    }
    if {$joined == 0} {
      error "No room for a strap from [$pad getName] to the [$net getName] ring"
    }

    # Each pad's straps and cuts carry its share of the core current, as the ring does.
    set capacity [expr {double($width) / $dbu * min($limit_top1, $limit_top2)}]
    if {[dict size $cuts]} {
      set capacity [expr {min($capacity, [tcl::mathfunc::min {*}[dict values $cuts]] * $limit_cut)}]
    }
    set share [expr {$core_current_ma / $supply_pads}]
    puts [format "%s: %d straps, %.1f um, cuts %s, %.0f mA for %.1f mA" [$pad getName] $joined \
      [expr {double($width) / $dbu}] [expr {[dict size $cuts] ? [dict values $cuts] : 0}] $capacity $share]
    if {$capacity < $share} {
      error "The straps from [$pad getName] carry [format %.1f $capacity] mA, under its share of [format %.1f $share] mA"
    }
  }
  puts "[llength $pads] $net_name pads joined to the ring"
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "Supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

write_db [result 4_pdn.odb]
