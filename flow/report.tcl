# Slack of every mode and corner loaded, area and the worst paths of a stage, with parasitics already
# estimated.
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
  puts $summary [format "%-6s %-6s %10s %10s %10s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [get_scenes] {
    regexp {^(.*?)(_shift)?$} $scene -> corner shift
    puts $summary [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f" [expr {$shift eq "" ? "func" : "shift"}] $corner \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
  puts $summary [format "core %.1f x %.1f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
  puts $summary [format "cell area %.0f um2" $cell_area]
  puts $summary [format "utilization %.1f %%" [expr {100.0 * $used / $core_area}]]
  close $summary
  puts [read [open [report ${stage}_summary.txt]]]

  report_checks -path_delay max -scenes slow -group_path_count 5 -format end > [report ${stage}_setup.txt]
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end > [report ${stage}_hold.txt]
  if {"fast_shift" in [get_scenes]} {
    report_checks -path_delay min -scenes {fast_shift slow_shift} -group_path_count 5 -format end \
      > [report ${stage}_shift_hold.txt]
    report_checks -path_delay max -scenes slow_shift -group_path_count 5 -format end > [report ${stage}_shift_setup.txt]
  }
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} > [report ${stage}_worst_path.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report ${stage}_electrical.txt]
}
