source flow/load.tcl
source flow/report.tcl
load_design [result 5_place.odb]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# CONSTRAINTS
set constrained [check_setup -verbose]

report_stage place

if {!$constrained} {
  error "The constraints leave endpoints unconstrained or clocks unclear"
}
