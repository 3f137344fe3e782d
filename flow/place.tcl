source flow/load.tcl
source flow/repair.tcl
load_design [result 4_pdn.odb]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TIME PULSE REGISTER
# The flip-flop that drives pps_out is fixed at the core's edge in front of its pad, because the
# pad-to-pad delay of the pulse is bounded.
set block [ord::get_db_block]
set pulse_pad [$block findInst u_pad_pps_out]
set pulse_register [[[[$pulse_pad findITerm c2p] getNet] getFirstOutput] getInst]
if {![[$pulse_register getMaster] isSequential]} {
  error "pps_out is not driven straight from a flip-flop"
}
set dbu [$block getDbUnitsPerMicron]
set pad_box [$pulse_pad getBBox]
set core [$block getCoreArea]
set pulse_x [expr {floor((([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu - 10.0) / 0.48) * 0.48}]
set pulse_y [expr {[$core yMin] / double($dbu)}]
place_inst -name [$pulse_register getName] -location "$pulse_x $pulse_y" -status FIRM

# GLOBAL PLACEMENT
# The rebuffering inside timing-driven placement stops on the reset trees (RSZ-2008, wire step options
# empty), so nets of more than 500 pins are held until repair_design buffers them below. The flag is
# set on the database nets, because get_nets finds no net by a name with escaped brackets (the lanes'
# own reset nets).
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] > 500} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  $net setDoNotTouch 1
}
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach net $wide_nets {
  $net setDoNotTouch 0
}

# MEMORY OUTPUT REGISTERS
# They go to their pins before the chains are stitched, so that the chain order follows them.
place_memory_registers

# SCAN CHAINS
source flow/scan_stitch.tcl

# ELECTRICAL REPAIR
# The mode's case analysis holds scan_en and test_mode low, and repair skips a constant net. They are
# freed here so that both get their buffer trees. The test_mode pad drove its 17 loads at a 2.0 ns slew
# without one. test_mode is held again for timing repair, since it selects the clocks.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR
# Hold is left to the stages after the clock tree, where the clock arrivals are known.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

remove_buffer_chains

# LEGALIZATION
join_lane_fences
detailed_placement
check_placement -verbose

global_connect

write_db [result 5_place.odb]
