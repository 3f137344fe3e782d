# Slack, area and the worst paths of a stage, with parasitics already estimated.
proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isCore]} {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[$master isCore] || [$master isBlock]} {
      set used [expr {$used + $area}]
    }
  }

  set summary [open [report ${stage}_summary.txt] w]
  puts $summary [format "setup WNS slow %.3f ns" [sta::worst_slack -max -corner slow]]
  puts $summary [format "setup TNS slow %.3f ns" [sta::total_negative_slack -max -corner slow]]
  puts $summary [format "hold WNS slow %.3f ns" [sta::worst_slack -min -corner slow]]
  puts $summary [format "hold WNS fast %.3f ns" [sta::worst_slack -min -corner fast]]
  puts $summary [format "hold TNS fast %.3f ns" [sta::total_negative_slack -min -corner fast]]
  puts $summary [format "core %.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $summary [format "cell area %.0f um2" $cell_area]
  puts $summary [format "utilization %.1f %%" [expr {100.0 * $used / $core_area}]]
  close $summary
  puts [read [open [report ${stage}_summary.txt]]]

  report_checks -path_delay max -corner slow -group_path_count 5 -format end > [report ${stage}_setup.txt]
  report_checks -path_delay min -corner fast -group_path_count 5 -format end > [report ${stage}_hold.txt]
  report_checks -path_delay max -corner slow -fields {slew cap fanout} > [report ${stage}_worst_path.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report ${stage}_electrical.txt]
}
