source flow/load.tcl
source flow/report.tcl
source flow/repair.tcl

set ::clock_tree_built 1
load_design [result 6_cts.odb]
set_propagated_clock [all_clocks]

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

# REPAIR WITH ROUTED PARASITICS
# Long nets read slower with routed wires than with placement's estimate (a solver output that drives
# the time pulse had a 1.9 ns slew), so the design is repaired again, setup first and hold on the
# legal placement after it, each followed by an incremental route of what moved.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
join_lane_fences
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_iterations 400 -verbose
remove_buffer_chains
global_route -start_incremental
join_lane_fences
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
join_lane_fences
detailed_placement
global_route -end_incremental -congestion_report_file [report groute_congestion.rpt]
check_placement -verbose

write_db [result 7_groute.odb]
write_guides [result 7_groute.guide]

estimate_parasitics -global_routing
report_stage groute
