source flow/load.tcl

set ::clock_tree_built 1

# TIMING VIEWS
# make runs this part once a corner, with CORNERS naming that corner alone: with several corners in one
# session, the fast Liberty view takes the slow corner's clock-to-output and hides hold at the next level.
#
# The view is written from a copy of the functional constraints without the board's driving cell:
# write_timing_model counts an input's driving cell into every arc from that input (the clock inputs'
# into clock-to-output and the setup and hold arcs), and a level above puts its own driver there. On
# R31's database that driver added up to 0.36 ns at the slow corner. The summaries and path reports
# after the view are timed with the board's driver applied again, as sign-off times them.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set sdc_dir $::env(FLOW_DIR)/views
  file mkdir $sdc_dir
  file copy -force constraints/func.sdc $sdc_dir/func.sdc
  set channel [open constraints/common.sdc]
  set board_driver {}
  set kept {}
  foreach line [split [read $channel] \n] {
    if {[string match "set_driving_cell *" $line]} {
      lappend board_driver $line
    } else {
      lappend kept $line
    }
  }
  close $channel
  if {[llength $board_driver] == 0} {
    error "constraints/common.sdc has no set_driving_cell line to leave out of the views"
  }
  set channel [open $sdc_dir/common.sdc w]
  puts -nonewline $channel [join $kept \n]
  close $channel

  load_design [result final.odb] $sdc_dir/func.sdc
  set_propagated_clock [all_clocks]

  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef [result final_${corner}_nominal.spef]
  write_corner_spef [result final_${corner}_nominal.spef] $corner [result final_$corner.spef]
  file delete [result final_${corner}_nominal.spef]
  read_spef [result final_$corner.spef]

  write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    [result final_$corner.lib]

  foreach line $board_driver {
    eval $line
  }
  read_spef [result final_$corner.spef]

  set summary [open [report final_${corner}_summary.txt] w]
  puts $summary [format "setup WNS %s %.3f ns" $corner [sta::worst_slack -max]]
  puts $summary [format "hold WNS %s %.3f ns" $corner [sta::worst_slack -min]]
  close $summary
  report_checks -path_delay max -group_path_count 5 -format end > [report final_${corner}_setup.txt]
  report_checks -path_delay min -group_path_count 5 -format end > [report final_${corner}_hold.txt]
  exit
}

load_design [result 9_eco.odb]
set_propagated_clock [all_clocks]

# DATABASE AND DEF
# Both are written before any extraction, because extract_parasitics drops the router's patches.
global_connect
write_db [result final.odb]
write_def [result final.def]

# NETLISTS
# The plain netlist leaves out cells with no logic (fill, pad fillers, bond pads, diodes). The netlist
# with supply pins keeps every instance, for layout-versus-schematic.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {COVER PAD_SPACER CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only [result final.v]
write_verilog -include_pwr_gnd [result final_pg.v]

# ABSTRACT AND CONSTRAINTS
write_abstract_lef -bloat_occupied_layers [result final.lef]
write_sdc -no_timestamp [result final.sdc]
