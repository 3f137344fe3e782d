# Hold slack of every endpoint under HOLD_LOSS_LIMIT ns in each of the four scenes, written in
# report_checks' end format to HOLD_LOSS_OUT/<stage>_<scene>.txt. HOLD_LOSS_STAGE is groute (the
# global-routed database with placement parasitics, as the hold repair before routing sees it) or
# routed (the routed database with each corner's extracted SPEF). scripts/hold_loss.py compares them.
source flow/load.tcl
set ::clock_tree_built 1
set results $::env(HOLD_LOSS_RESULTS)
set stage $::env(HOLD_LOSS_STAGE)
if {$stage eq "groute"} {
  load_modes $results/7_groute.odb
  estimate_parasitics -placement
} elseif {$stage eq "routed"} {
  load_modes $results/8_route.odb
  foreach corner $::env(CORNERS) {
    foreach scene [list $corner ${corner}_shift] {
      read_spef -corner $scene $results/8_route_$corner.spef
    }
  }
} else {
  error "HOLD_LOSS_STAGE is groute or routed, not '$stage'"
}
foreach scene [get_scenes] {
  report_checks -path_delay min -scenes $scene -group_path_count 200000 -endpoint_path_count 1 \
    -format end -slack_max $::env(HOLD_LOSS_LIMIT) > $::env(HOLD_LOSS_OUT)/${stage}_$scene.txt
}
