source flow/load.tcl
source flow/report.tcl
source flow/repair.tcl

set ::clock_tree_built 1
load_modes [result 7_groute.odb]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ANTENNAS
# Diodes and jumpers where the global routes break the technology LEF's ratios. The repair places the
# diodes legally and reroutes their nets itself. With the ratios met exactly on the global routes, 84
# nets broke them again once detailed routes were in, so the repair keeps a margin of 20%.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose

# DETAILED ROUTE
set route_args [list -output_drc [report droute_drc.rpt] -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
write_db [result 8_route.odb]

# Antenna misses that the routed wires show get diodes, and the router runs again, at most four
# times. Two rounds left one net in R26 and R27 (68, then 5, then 1), and that one net alone sent
# the database through the ECO stage.
for {set round 0} {$round < 4 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file [report droute_antennas.rpt]

# FILLER
# Filler goes in once no diode needs a place. Its cells carry only the supply rails.
filler_placement $::env(ROUTE_FILL_CELLS)
check_placement -verbose

write_db [result 8_route.odb]

estimate_parasitics -global_routing
report_stage droute
