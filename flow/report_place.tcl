source flow/load.tcl
load_design [result 5_place.odb]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# CONSTRAINTS
set constrained [check_setup -verbose]

# TIMING
set summary [open [report place_summary.txt] w]
puts $summary [format "setup WNS slow %.3f ns" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup TNS slow %.3f ns" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold WNS fast %.3f ns" [sta::worst_slack -min -corner fast]]

# UTILIZATION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isBlock]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $summary [format "core %.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "utilization %.1f %%" [expr {100.0 * $used / $core_area}]]
close $summary
puts [read [open [report place_summary.txt]]]

report_checks -path_delay max -corner slow -group_path_count 5 -format end > [report place_setup.txt]
report_checks -path_delay max -corner slow -fields {slew cap fanout} > [report place_worst_path.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report place_electrical.txt]

if {!$constrained} {
  error "The constraints leave endpoints unconstrained or clocks unclear"
}
