source flow/load.tcl
source flow/report.tcl
source flow/repair.tcl
source flow/clock_nets.tcl

set ::clock_tree_built 1
load_modes [result 6_cts.odb]

# MEMORY INPUT BUFFERS
# A memory's inputs allow a slew of 0.38 ns at the slow corner, and its pins all lie on one edge, so a
# driver on the far side of the macro column reaches them over up to 1,000 um of wire: in R25 two BIST
# pins of the measurement store, driven by a buffer 880 um away, read 0.49 and 0.43 ns at global route.
# Every signal input whose driver lies more than MEMORY_INPUT_REACH from it gets a buffer of its own in
# front of the pin, just outside the halo, so that the long wire ends on a cell input (limit 2.5 ns).
# Tie nets and clock pins are left alone.
proc buffer_memory_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
  set reach [expr {round($::env(MEMORY_INPUT_REACH) * $dbu)}]
  set buffered 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
      set net [$term getNet]
      if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [[$term getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      lassign [$term getAvgXY] found x y
      lassign [$driver getAvgXY] found dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        continue
      }
      set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                     [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      set margin [expr {$halo + 2 * $dbu}]
      switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 {set location [list $x [expr {[$box yMin] - $margin}]]}
        1 {set location [list $x [expr {[$box yMax] + $margin}]]}
        2 {set location [list [expr {[$box xMin] - $margin}] $y]}
        3 {set location [list [expr {[$box xMax] + $margin}] $y]}
      }
      set pin "[$macro getName]/[[$term getMTerm] getName]"
      insert_buffer -buffer_cell $::env(MEMORY_INPUT_BUFFER) -net [get_nets -of_objects [get_pins $pin]] \
        -load_pins [get_pins $pin] -location [lmap v $location {expr {$v / double($dbu)}}] \
        -buffer_name memory_input
      incr buffered
    }
  }
  puts "Memory inputs given a buffer at their pin: $buffered"
}

buffer_memory_inputs
join_lane_fences
detailed_placement

# ROUTING RESOURCES
# Metal2 and Metal3 are held back most, because the standard cells' pins and the SRAM channels crowd
# them and detailed routing slows down there.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The detailed router's pin access step refuses the pad ring's ports, which have a pin on each pad
# side (DRT-0302), so the global router works from the cells' own pin shapes.
global_route -congestion_iterations 100 -congestion_report_file [report groute_congestion.rpt] \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_stage groute_start

# From here on every repair sees the functional and shift modes at both corners, and each is followed
# by an incremental route of what moved. The routed database gets no timing repair of its own.
proc reroute {} {
  global_route -start_incremental
  join_lane_fences
  detailed_placement
  global_route -end_incremental
}

# ELECTRICAL REPAIR
# Extracted wires read up to 40% more capacitance than the global routes on long nets (a BIST buffer
# at 347 fF for 300, a ring address over the memory's slew limit), so slew and capacitance are
# repaired with a margin of 20%. Both modes hold test_mode constant, and repair skips a constant net,
# so its case analysis is lifted while the pad's net gets its buffer tree.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 1 [get_ports test_mode]
reroute

# SETUP REPAIR
# With wire figures fitted to the extraction (flow/load.tcl), the global-route estimate still read the
# 19 worst extracted endpoints of R27 0.37 ns better on average and up to 0.86 ns better (sequencer
# nets that route at 1.6 times their bounding box), so setup is repaired with ROUTE_SETUP_MARGIN, and
# hold repair keeps that margin too.
set setup_margin $::env(ROUTE_SETUP_MARGIN)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 400 -verbose
remove_buffer_chains
reroute

# HOLD REPAIR
# Hold is repaired in both modes at once, shift and capture paths included, on placement parasitics,
# which lose as much hold to routed wires as the global routes. On global-route parasitics the repair
# reroutes after every few cells, and it had passed about 800 of 7,762 endpoints after 20 minutes. The
# scan links are left out of the first passes and get a margin of their own in the last, since over
# 6,000 of them are under the full margin. set_false_path lands in shift mode, the mode read last,
# unless a scene of the other mode is made the command scene (in_both_modes).
# Routed wires take more hold from some endpoints than from others. On R31's database (placement
# parasitics after the last repair against the routed extraction, fast corner, every endpoint under
# 0.35 ns), the registers' inputs lost 0.08 ns at most (3,413 endpoints, 99% within 0.04 ns), the
# memories' inputs up to 0.17 ns (252) and the APB clock's registers up to 0.16 ns (47). So the
# memories, the APB registers and the ports keep ROUTE_HOLD_MARGIN in the first pass, and the other
# registers get REGISTER_HOLD_MARGIN in the second.
proc in_both_modes {script} {
  set command_scene [sta::cmd_scene]
  foreach scene [list [lindex $::env(CORNERS) 0] [lindex $::env(CORNERS) 0]_shift] {
    sta::set_cmd_scene [sta::find_scene $scene]
    uplevel 1 $script
  }
  sta::set_cmd_scene $command_scene
}

global_route -start_incremental
estimate_parasitics -placement
set scan_inputs [get_pins -hierarchical */SCD]
set command_scene [sta::cmd_scene]
sta::set_cmd_scene [sta::find_scene [lindex $::env(CORNERS) 0]]
set apb_inputs [dict create]
foreach pin [all_registers -clock [get_clocks apb_pclk] -data_pins] {
  dict set apb_inputs [get_full_name $pin] 1
}
set register_inputs [lmap pin [all_registers -data_pins] {
  expr {[get_property $pin lib_pin_name] eq "SCD" || [dict exists $apb_inputs [get_full_name $pin]]
        ? [continue] : $pin}
}]
sta::set_cmd_scene $command_scene
puts "Hold margins: [llength $register_inputs] register inputs at $::env(REGISTER_HOLD_MARGIN) ns,\
  [dict size $apb_inputs] APB register inputs, the memories and the ports at $::env(ROUTE_HOLD_MARGIN) ns"
set_false_path -hold -to $scan_inputs
in_both_modes {set_false_path -hold -to $register_inputs}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $setup_margin -verbose
in_both_modes {unset_path_exceptions -hold -to $register_inputs}
repair_timing -hold -hold_margin $::env(REGISTER_HOLD_MARGIN) -setup_margin $setup_margin -verbose
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -setup_margin $setup_margin -verbose
detailed_placement
global_route -end_incremental

# ELECTRICAL REPAIR AFTER HOLD
# A hold cell in front of a memory pin or a long wire can break the slew limit, so the electrical
# repair runs once more.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
reroute

# CLOCK PIN SLEW ON GLOBAL ROUTES
# The tree step checks clock pin slew on placement estimates, which read a leaf wire at its Steiner
# length. In R28 two solver leaf nets driven by sg13g2_buf_4 (alu_clock and the multiplier's
# operand_clock, with sinks 314 to 357 um away) passed there and read 173 to 244 ps at the typical
# corner once routed (limit 150). On R28's finished global routes (its 7_groute.odb) the same 8 pins
# read 208 to 272 ps at the typical corner and no other clock pin over 136 ps; the slow corner read
# 1.49 to 1.74 times the typical slew at each of the 9,043 clock pins, so 0.2 ns at the slow corner
# keeps the typical one under 134 ps. The check runs here, after the repairs whose incremental routes
# move the sinks, and before the final pass, which repairs what it changes: the sg13g2_buf_4 driving
# a net with a pin over the bound is made a size larger, and pins still over it get a buffer next to
# them, one for each group of pins (pin_groups in flow/clock_nets.tcl).
set ::routed_clock_slew 0.2
proc routed_slow_pins {} {
  set count 0
  foreach net [all_clock_tree_nets] {
    incr count [llength [slow_pins $net $::routed_clock_slew]]
  }
  return $count
}
proc mend_routed_clock_slew {} {
  set nets [all_clock_tree_nets]
  set over [lmap net $nets {expr {[llength [slow_pins $net $::routed_clock_slew]] ? $net : [continue]}}]
  set resized 0
  global_route -start_incremental
  foreach net $over {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_4"} {
      replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_8
      incr resized
    }
  }
  join_lane_fences
  detailed_placement
  global_route -end_incremental

  # The pins still over are all found before the first buffer goes in, since a new net has no
  # global route to read until the incremental route ends.
  estimate_parasitics -global_routing
  set groups {}
  foreach net $nets {
    foreach pins [pin_groups [slow_pins $net $::routed_clock_slew]] {
      lappend groups [list $net $pins]
    }
  }
  global_route -start_incremental
  foreach group $groups {
    lassign $group net pins
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -load_pins [lmap term $pins {get_pins [$term getName]}] -location [group_centre $pins] \
      -buffer_name clock_slew
  }
  # A net that now drives one of these buffers is a trunk net, mixed with sinks, and takes the
  # trunk rule before it is routed again (R30 left three such nets without it).
  puts "Clock trunk nets with the double rule: [apply_trunk_rule]"
  join_lane_fences
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  return "[llength $over] nets over, $resized drivers made larger, [llength $groups] buffers added,\
    [routed_slow_pins] pins left over"
}
puts "Clock pin slew on global routes: [mend_routed_clock_slew]"

# FINAL PASS
# The hold cells cost setup, and placement parasitics read hold better than the global routes at a few
# endpoints (func slow setup -0.288 ns, hold down to -0.030 ns on R23's tree after the passes above).
# Both are repaired once more on global-route parasitics, where the endpoints left are few.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 200 -verbose
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(GROUTE_HOLD_MARGIN) -setup_margin $setup_margin -verbose
global_route -start_incremental
join_lane_fences
detailed_placement
global_route -end_incremental -congestion_report_file [report groute_congestion.rpt]
check_placement -verbose

write_db [result 7_groute.odb]
write_guides [result 7_groute.guide]

estimate_parasitics -global_routing
report_stage groute
