read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# DIE AND CORE
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {$die_x1 - $die_x0}]
if {abs($core_width - $core_height) > 0.01 * $core_width} {
  fail [format "core is %.1f x %.1f um, not square" $core_width $core_height]
}
set die_target [expr {max(max($core_width, $core_height) + 2 * $::env(PAD_RING_DEPTH), $::env(MIN_DIE_SIZE))}]
if {abs($die_width - $die_target) > 1.0 || abs(($die_y1 - $die_y0) - $die_width) > 0.01} {
  fail [format "die is %.1f um, the pad ring and core need %.1f um" $die_width $die_target]
}

# UTILIZATION
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  } else {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
puts [format "utilization %.1f %%" $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 3.0} {
  fail [format "utilization %.1f %% is not about %s %%" $utilization $::env(CORE_UTILIZATION)]
}

# PADS
set pad_depth 180.0

# Pads per edge and each signal pad on the side that the plan gives its interface.
set pad_counts {west 17 south 13 east 19 north 19}
set sides {
  west {fe_clk fe_gps_i* fe_gps_q* fe_bds_i* fe_bds_q* fe_glo_i* fe_glo_q*}
  east {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pready apb_pslverr}
  north {apb_pwdata* apb_prdata* irq}
  south {core_clk core_rst_n pps_out scan_en test_mode}
}

proc side_of {box} {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [list west [expr {$x - $::die_x0}] east [expr {$::die_x1 - $x}] \
    south [expr {$y - $::die_y0}] north [expr {$::die_y1 - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

set found [dict create west 0 south 0 east 0 north 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] in {PAD_SPACER}} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "pad [$inst getName] is not placed"
    continue
  }
  set side [side_of [box_um [$inst getBBox]]]
  dict incr found $side
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ne "pad" || [$term getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$term getNet] getBTerms] {
      set port [$bterm getName]
      dict for {expected patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern $port] && $expected ne $side} {
            fail "port $port is on the $side edge, not the $expected edge"
          }
        }
      }
    }
  }
}
dict for {side count} $pad_counts {
  if {[dict get $found $side] != $count} {
    fail "[dict get $found $side] pads on the $side edge, not $count"
  }
}

# The 1PPS register sits at the core's edge in front of its pad.
set pulse_pad [$block findInst u_pad_pps_out]
set pulse_register [[[[$pulse_pad findITerm c2p] getNet] getFirstOutput] getInst]
lassign [box_um [$pulse_pad getBBox]] px0 py0 px1 py1
lassign [box_um [$pulse_register getBBox]] rx0 ry0 rx1 ry1
set pulse_distance [expr {abs(($rx0 + $rx1 - $px0 - $px1) / 2) + ($ry0 - $py1)}]
puts [format "pps_out register %.0f um from its pad" $pulse_distance]
if {![[$pulse_register getMaster] isSequential] || $pulse_distance > $::env(PAD_RING_DEPTH) - $pad_depth + 50.0} {
  fail [format "pps_out register [$pulse_register getName] is %.0f um from its pad" $pulse_distance]
}

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, clear of the others by its halo, and
# its pin edge faces a channel of free core area rather than the core boundary or another macro.
set halo $::env(MACRO_HALO)
set grid [expr {round(0.005 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  lassign $box x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps [grow $box $halo] [box_um [$other getBBox]]]} {
      fail "macro $name is within its halo of [$other getName]"
    }
  }

  set pins {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins [box_um [$term getBBox]]
    }
  }
  set edges [dict create west 0 east 0 south 0 north 0]
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    foreach {edge distance} [list west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
        south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]] {
      if {$distance < 1.0} {
        dict incr edges $edge
      }
    }
  }
  set pin_edge [lindex [lsort -integer -decreasing -stride 2 -index 1 $edges] 0]
  set channel [expr {0.9 * $::env(STACK_CHANNEL)}]
  switch $pin_edge {
    west {set front [list [expr {$x0 - $channel}] $y0 $x0 $y1]}
    east {set front [list $x1 $y0 [expr {$x1 + $channel}] $y1]}
    south {set front [list $x0 [expr {$y0 - $channel}] $x1 $y0]}
    north {set front [list $x0 $y1 $x1 [expr {$y1 + $channel}]]}
  }
  lassign $front fx0 fy0 fx1 fy1
  if {$fx0 < $core_x0 || $fy0 < $core_y0 || $fx1 > $core_x1 || $fy1 > $core_y1} {
    fail "macro $name has its pins on the $pin_edge edge, facing the core boundary"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [box_um [$other getBBox]]]} {
      fail "macro $name has its pins facing [$other getName]"
    }
  }
}

# KEEP-OUTS
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach macro $macros {
    if {[overlaps $box [grow [box_um [$macro getBBox]] [expr {$halo - 0.01}]]]} {
      fail "cell [$inst getName] is inside the halo of [$macro getName]"
      break
    }
  }
}

# Metal5 belongs to the signals outside the SRAMs: inside the core its straps stay over the macros.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "STRIPE" || [[$wire getTechLayer] getName] ne "Metal5"} {
        continue
      }
      set box [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
      if {![overlaps $box $core]} {
        continue
      }
      set covered 0
      foreach macro $macros {
        lassign [grow [box_um [$macro getBBox]] $halo] mx0 my0 mx1 my1
        lassign $box wx0 wy0 wx1 wy1
        if {$wx0 >= $mx0 && $wy0 >= $my0 && $wx1 <= $mx1 && $wy1 <= $my1} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "Metal5 strap of [$net getName] at $box lies outside the SRAMs"
        break
      }
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not connected"
    }
  }
}

# ROUTING LAYERS
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {$::env(MAX_ROUTING_LAYER) ne "Metal5" || $::env(MIN_ROUTING_LAYER) ni $layers} {
  fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within Metal1 to Metal5"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {$layer ni $layers && [[$decoder getLayer] getType] eq "ROUTING"} {
      fail "net [$net getName] is routed on $layer"
      break
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan-in pad through the scan inputs, and through any buffers that
# repair put on a link, to the read-data multiplexer.
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops]} {
  set chains $::env(SCAN_CHAINS)
  set lengths {}
  set chained 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set pad [$block findInst u_pad_apb_pwdata_$chain]
    set net [[$pad findITerm p2c] getNet]
    set length 0
    set last ""
    while 1 {
      set next [next_scan_flop $net]
      if {$next eq ""} {
        break
      }
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL" || $length > [llength $scan_flops]} {
        break
      }
    }
    lappend lengths $length
    incr chained $length
    if {$last eq "" || [string match *sync_stage1* [$last getName]]} {
      fail "scan chain $chain is empty or ends on a synchronizer's first stage"
    }
  }
  puts "scan chains: $lengths"
  if {$chained != [llength $scan_flops]} {
    fail "$chained of [llength $scan_flops] scan flip-flops are on the $chains chains"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan chains are not balanced: $lengths"
  }
}

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: passed"
