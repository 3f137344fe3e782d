source flow/load.tcl
source flow/report.tcl
source flow/repair.tcl
load_design [result 5_place.odb]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# FENCES
# From here on the lane fences hold their lanes' cells but no longer keep other cells out. The tree,
# hold and repair cells that land inside a fence would otherwise be pushed out by legalization, and
# they took one lane's cells with them (49 um on average over 3,400 cells in run R16).
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# CLOCK GATES
# Each clock gate is placed at the centre of its loads, so that the tree the builder makes below it
# starts among its registers. Inner gates of a nested pair move first, and the outer gate then
# follows them. The gates are held there while the tree is built, because the builder would move
# them again, by up to 790 um in run R16.
set clock_gates [lmap inst [$block getInsts] {
  expr {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

proc load_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      set box [$term getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach pass {inner outer} {
  foreach inst $clock_gates {
    $inst setLocation {*}[load_centre [[$inst findITerm GCLK] getNet]]
  }
}
foreach inst $clock_gates {
  $inst setPlacementStatus FIRM
}

# CLOCK TREES
# The kit's fanout limit of 8 holds on the tree too, so leaf clusters take at most eight sinks. The
# builder's own rule on the root nets is left off, because the trunks get theirs below. Its dummy
# loads are left out too (577 cells and 5,080 um2 in run R23), since the latency balance below
# evens out the branches.
repair_clock_inverters

clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# CLOCK NETS
source flow/clock_nets.tcl

# LEAF MERGE
# The builder halves a branch's region until fewer than CTS_CLUSTER_SIZE sinks are left in it, so a
# region of exactly eight sinks ends in two leaf buffers of four: in R31 1,228 of the 2,176 leaf
# buffers drove four sinks, and 667 nets drove two leaves or more. Leaves driven by one net are
# merged, largest first into the first that has room, while their sinks together stay within
# CTS_CLUSTER_SIZE and within a box of CTS_CLUSTER_DIAMETER on each side; the buffer kept moves to
# the centre of its sinks, and the one emptied is removed with its net.
proc leaf_sinks {inst} {
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [tree_children $net]] || [llength [$net getBTerms]]} {
    return {}
  }
  return [sink_pins $net]
}

proc sinks_box {terms} {
  set boxes [lmap term $terms {$term getBBox}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list $x0 $y0 $x1 $y1]
}

proc merge_leaves {} {
  set block [ord::get_db_block]
  set span [expr {$::env(CTS_CLUSTER_DIAMETER) * [$block getDbUnitsPerMicron]}]
  set merged 0
  set parents 0
  foreach name [lmap net [all_clock_tree_nets] {$net getName}] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set leaves {}
    foreach inst [tree_children $net 0] {
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set sinks [leaf_sinks $inst]
        if {[llength $sinks]} {
          lappend leaves [list $inst $sinks]
        }
      }
    }
    if {[llength $leaves] < 2} {
      continue
    }
    set bins {}
    foreach leaf [lsort -decreasing -command {apply {{a b} {
        expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}}}} $leaves] {
      lassign $leaf inst sinks
      set placed 0
      for {set at 0} {$at < [llength $bins]} {incr at} {
        lassign [lindex $bins $at] keeper kept
        set together [concat $kept $sinks]
        lassign [sinks_box $together] x0 y0 x1 y1
        if {[llength $together] <= $::env(CTS_CLUSTER_SIZE) && $x1 - $x0 <= $span && $y1 - $y0 <= $span} {
          set keeper_net [output_net $keeper]
          set emptied [output_net $inst]
          foreach term $sinks {
            $term disconnect
            $term connect $keeper_net
          }
          [$inst findITerm A] disconnect
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $emptied
          lset bins $at [list $keeper $together]
          incr merged
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend bins [list $inst $sinks]
      }
    }
    foreach bin $bins {
      lassign $bin keeper kept
      lassign [sinks_box $kept] x0 y0 x1 y1
      $keeper setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $keeper setPlacementStatus PLACED
    }
    incr parents
  }
  return "$merged leaf buffers merged into their siblings below $parents nets"
}
puts "Leaf merge: [merge_leaves]"

# The nets that a net reaches through buffers alone, itself included.
proc buffered_nets {net} {
  set nets {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    lappend nets $net
    foreach inst [tree_children $net 0] {
      if {[is_buffer $inst]} {
        lappend frontier [output_net $inst]
      }
    }
  }
  return $nets
}

# Latest arrival of a rising clock edge at a pin, over both corners, which is the slow one's, in ns.
proc arrival {term} {
  return [get_property [get_pins [$term getName]] arrival_max_rise]
}

# Latest sink arrival below a net, through buffers and clock gates.
proc latest_below {net} {
  set latest 0.0
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    foreach term [sink_pins $net] {
      set latest [expr {max($latest, [arrival $term])}]
    }
    foreach inst [tree_children $net 0] {
      lappend frontier [output_net $inst]
    }
  }
  return $latest
}

# The net at the head of the buffered stretch that holds a net, driven by the pad or by a clock gate.
proc stretch_head {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  return [expr {double(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax])
    + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Delay cells in front of pins that share a net, as many as make up the shortfall, largest first.
# Each new cell goes between the last one and the pins. Returns the number of cells.
proc delay_pins {terms shortfall location} {
  set added 0
  while {$shortfall >= $::tolerance} {
    if {$shortfall > 0.85} {
      set cell sg13g2_dlygate4sd3_1
      set step 0.7
    } elseif {$shortfall > 0.45} {
      set cell sg13g2_dlygate4sd1_1
      set step 0.35
    } else {
      set cell sg13g2_buf_2
      set step 0.15
    }
    insert_buffer -buffer_cell $cell -net [get_nets [[[lindex $terms 0] getNet] getName]] \
      -load_pins [lmap term $terms {get_pins [$term getName]}] -location $location \
      -buffer_name clock_balance
    set shortfall [expr {$shortfall - $step}]
    incr added
  }
  return $added
}

# A clock pin moves to the net of its own stretch whose driver, with the wire to the pin, gives the
# arrival closest below the wanted one, or failing that the earliest arrival. The wire is reckoned
# at 1.5 ps a micron, and a driver with eight loads or one further than 600 um is passed over.
proc tap_earlier {term wanted} {
  set below "NULL"
  set below_arrival -1.0
  set earliest "NULL"
  set earliest_arrival [expr {[arrival $term] - $::tolerance}]
  foreach net [buffered_nets [stretch_head [$term getNet]]] {
    set driver [output_term_of_net $net]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    set length [distance $term $driver]
    set predicted [expr {[arrival $driver] + 0.0015 * $length}]
    if {$length > 600} {
      continue
    }
    if {$predicted <= $wanted && $predicted > $below_arrival} {
      set below $net
      set below_arrival $predicted
    }
    if {$predicted < $earliest_arrival} {
      set earliest $net
      set earliest_arrival $predicted
    }
  }
  set best [expr {$below ne "NULL" ? $below : $earliest}]
  if {$best ne "NULL" && $best ne [$term getNet]} {
    puts [format "Tap %s: %.3f ns wanted, %.3f ns predicted" [$term getName] $wanted \
      [expr {$best eq $below ? $below_arrival : $earliest_arrival}]]
    $term disconnect
    $term connect $best
    return 1
  }
  return 0
}

# The driving pin of a net, the pad's output for the root.
proc output_term_of_net {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return "NULL"
}

# TRUNK RULE
# Every clock net from a clock pad down to the inputs of the leaf buffers is a trunk, and is routed
# at twice the minimum width and spacing. A trunk is any clock net that drives a tree cell, a clock
# gate or a clock mux, whatever else it drives. Nets that drive only sinks keep the default rule.
# The rule goes on before the latency balance, since the wire estimate reads it.
create_ndr -name clock_trunk -width {*2} -spacing {*2}

puts "Clock trunk nets with the double rule: [apply_trunk_rule]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAF BUFFERS
# The builder takes the largest buffer for every leaf. A leaf buffer drives at most eight sinks within
# CTS_CLUSTER_DIAMETER, which the smaller one serves, and the clock pin slew check below takes back
# any that don't.
set smaller 0
foreach net [clock_tree_nets core_clk] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_8"
      && ![llength [tree_children $net]]} {
    replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_4
    incr smaller
  }
}
estimate_parasitics -placement
puts "Leaf buffers made smaller: $smaller"

# CLOCK PIN SLEW
# Clock pin slew on placement estimates (flow/clock_nets.tcl).

proc mend_clock_slew {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend nets {*}[clock_tree_nets [get_name $port]]
    }
  }
  set resized 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_4"
        && [llength [slow_pins $net]]} {
      replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_8
      incr resized
    }
  }
  estimate_parasitics -placement
  set buffered 0
  foreach net $nets {
    foreach pins [pin_groups [slow_pins $net]] {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
        -load_pins [lmap term $pins {get_pins [$term getName]}] -location [group_centre $pins] \
        -buffer_name clock_slew
      incr buffered
    }
  }
  estimate_parasitics -placement
  return "$resized drivers made larger, $buffered buffers added"
}


puts "Clock pin slew: [mend_clock_slew]"

# LATENCY BALANCE
# Registers that no clock gate serves set the target, the latest arrival among them. A gated branch
# that ends later than the target takes its gate's clock from an earlier net of the tree above,
# near the gate, and one that ends earlier gets delay cells at its gate's clock pin. Inner gates of
# a nested pair come first, so that their outer gate sees the finished branch. The solver's nested
# gates find no net early enough near them, and their registers stay later than the target.
set dbu [$block getDbUnitsPerMicron]
set root [pad_net core_clk]
set register_arrivals {}
foreach net [buffered_nets $root] {
  foreach term [sink_pins $net] {
    if {![[[$term getInst] getMaster] isBlock]} {
      lappend register_arrivals [arrival $term]
    }
  }
}
set target [tcl::mathfunc::max {*}$register_arrivals]
set target_low [tcl::mathfunc::min {*}$register_arrivals]
puts [format "Latency balance: free registers between %.3f and %.3f ns" $target_low $target]

proc gate_level {inst} {
  set level 0
  set net [stretch_head [[$inst findITerm CLK] getNet]]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [is_gate [$driver getInst]]} {
    incr level
    set net [stretch_head [[[$driver getInst] findITerm CLK] getNet]]
  }
  return $level
}

set ::tolerance 0.1
set core_nets [lmap net [clock_tree_nets core_clk 0] {$net getName}]
set core_gates [lmap inst $clock_gates {
  expr {[[[$inst findITerm CLK] getNet] getName] in $core_nets ? $inst : [continue]}
}]
set levels [lsort -integer -decreasing -unique [lmap inst $core_gates {gate_level $inst}]]
foreach level $levels {
  set moved 0
  set delays 0
  set gates [lmap inst $core_gates {expr {[gate_level $inst] == $level ? $inst : [continue]}}]
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    set wanted [expr {$target - ([latest_below [output_net $inst]] - [arrival $clock_pin])}]
    if {[arrival $clock_pin] > $wanted + $::tolerance} {
      incr moved [tap_earlier $clock_pin $wanted]
    }
  }
  estimate_parasitics -placement
  foreach inst $gates {
    set clock_pin [$inst findITerm CLK]
    set shortfall [expr {$target - [latest_below [output_net $inst]]}]
    lassign [$inst getLocation] x y
    incr delays [delay_pins [list $clock_pin] $shortfall [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  }
  estimate_parasitics -placement
  puts [format "Latency balance level %d: %d gates, %d taken earlier, %d delay cells" $level [llength $gates] $moved $delays]
}

# Below a gate that serves both registers and inner gates, a first branch that ends early is
# delayed at its input.
set delays 0
foreach inst $core_gates {
  set net [output_net $inst]
  foreach child [tree_children $net 0] {
    if {[is_buffer $child]} {
      set shortfall [expr {$target - [latest_below [output_net $child]]}]
      lassign [$child getLocation] x y
      incr delays [delay_pins [list [$child findITerm A]] $shortfall \
        [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    }
  }
}
estimate_parasitics -placement
puts "Latency balance below gates: $delays delay cells"

# MEMORY CLOCKS
# Each memory is clocked at least CTS_MEMORY_LEAD before the earliest core_clk register that drives
# its inputs, so that its input hold is met without delay cells. Where its write paths have more
# setup slack than its read paths, it is clocked earlier still, by half the difference, so that the
# two come out even. Its write paths keep at least 0.3 ns of setup slack at the slow corner.
proc launch_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set earliest 1e9
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]
        && "core_clk" in [get_name [get_property $pin clocks]]} {
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $earliest
}

proc core_setup_slack {paths end} {
  set worst 1e9
  foreach path $paths {
    if {[get_name [get_property $path ${end}_clock]] eq "core_clk"} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set memory_pins {}
foreach net [clock_tree_nets core_clk 0] {
  foreach term [sink_pins $net] {
    if {[[[$term getInst] getMaster] isBlock]} {
      lappend memory_pins $term
    }
  }
}
set wanted [dict create]
foreach term $memory_pins {
  set inst [$term getInst]
  if {[dict exists $wanted [$inst getName]]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set write [core_setup_slack [find_timing_paths -to $inputs -path_delay max -group_path_count 200 \
    -endpoint_path_count 1] endpoint]
  set read [core_setup_slack [find_timing_paths -from $cell -path_delay max -group_path_count 1] startpoint]
  set now [arrival $term]
  set time [expr {min([launch_arrival $inst] - $::env(CTS_MEMORY_LEAD), $now - ($write - $read) / 2)}]
  set time [expr {max($time, $now - ($write - 0.3))}]
  dict set wanted [$inst getName] $time
  puts [format "Memory %s: write slack %.3f, read slack %.3f, clock %.3f ns, wanted %.3f ns" \
    [$inst getName] $write $read $now $time]
}
set moved 0
foreach term $memory_pins {
  set pin_wanted [dict get $wanted [[$term getInst] getName]]
  if {[arrival $term] > $pin_wanted + $::tolerance} {
    incr moved [tap_earlier $term $pin_wanted]
  }
}
estimate_parasitics -placement
set delays 0
foreach term $memory_pins {
  set box [$term getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr delays [delay_pins [list $term] [expr {[dict get $wanted [[$term getInst] getName]] - [arrival $term]}] $location]
}
estimate_parasitics -placement
puts "Memory clock pins: [llength $memory_pins], $moved taken earlier, $delays delay cells"

# UNUSED TREE CELLS
# Buffers that no longer lead to a sink, once their loads have been taken elsewhere, are removed.
proc leads_on {term} {
  set inst [$term getInst]
  if {![is_tree_cell $inst]} {
    return 1
  }
  set net [output_net $inst]
  return [expr {$net ne "NULL" && [llength [lmap load [$net getITerms] {expr {[is_load $load] ? $load : [continue]}}]]}]
}

set removed 0
while {1} {
  set dead {}
  foreach net [clock_tree_nets core_clk] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]
        && ![llength [lmap term [$net getITerms] {expr {[is_load $term] && [leads_on $term] ? $term : [continue]}}]]} {
      lappend dead $net
    }
  }
  if {![llength $dead]} {
    break
  }
  foreach net $dead {
    foreach term [$net getITerms] {
      if {[is_load $term]} {
        odb::dbInst_destroy [$term getInst]
        incr removed
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement
puts "Unused tree cells removed: $removed"

# FANOUT
# A tree net with more than eight loads gets a buffer for each group of eight, grouped along the
# longer side of the loads' spread.
proc split_loads {net} {
  set loads [lmap term [$net getITerms] {expr {[is_load $term] ? $term : [continue]}}]
  if {[llength $loads] <= 8} {
    return 0
  }
  set points [lmap term $loads {
    set box [$term getBBox]
    list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + 7) / 8}]
  set size [expr {([llength $points] + $groups - 1) / $groups}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set group [lrange $points $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathfunc::avg {*}[lmap point $group {lindex $point 1}]] / double($dbu)}]
    set y [expr {[tcl::mathfunc::avg {*}[lmap point $group {lindex $point 2}]] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -load_pins [lmap point $group {get_pins [[lindex $point 0] getName]}] -location [list $x $y] \
      -buffer_name clock_split
  }
  return $groups
}
set split 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    foreach net [clock_tree_nets [get_name $port]] {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
        incr split [split_loads $net]
      }
    }
  }
}
estimate_parasitics -placement
puts "Clock nets over the fanout limit: $split buffers added"

# Leaf nets changed by the steps above are checked again.
puts "Clock pin slew: [mend_clock_slew]"

# TRUNK RULE
# Nets that became trunks in the steps above get the rule too.
puts "Clock trunk nets with the double rule: [apply_trunk_rule]"

# CONSTRAINTS WITH THE TREE
# The constraints are read again now that the tree exists, so that port budgets and latencies
# follow it, and timing repair starts from them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SETUP REPAIR
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_iterations 400 -verbose
remove_buffer_chains
join_lane_fences
detailed_placement

# HOLD REPAIR
# Hold is repaired on the legal placement, at both corners, so that no later move undoes it.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
join_lane_fences
detailed_placement
check_placement -verbose

global_connect

write_db [result 6_cts.odb]

estimate_parasitics -placement
report_stage cts
