# LIBRARIES AND DATABASE
# One corner a session, with the corner's own Liberty and SPEF
set corner $::env(PPS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells pads memories
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
read_db $::env(PPS_ODB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
    read_liberty $sram_lib/[$master getName]_$memories.lib
  }
}

read_sdc constraints/func.sdc
read_spef $::env(PPS_SPEF)
set_propagated_clock [all_clocks]

# PAD TO PAD
# The pps_out pad's arrival less the core_clk pad's, late and early, with the SDC's 10 pF load and
# its 5% derate
set late 0.0
set early ""
foreach edge {-rise_to -fall_to} {
  set path [find_timing_paths $edge [get_ports pps_out] -path_delay max]
  set late [expr {max($late, [get_property [lindex [get_property $path points] end] arrival])}]
  set path [find_timing_paths $edge [get_ports pps_out] -path_delay min]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
}
set clock_pin [get_pins u_pad_core_clk/pad]
set late [expr {$late - [get_property $clock_pin arrival_max_rise]}]
set early [expr {$early - [get_property $clock_pin arrival_min_rise]}]
puts [format "RESULT %s %.3f %.3f %s" $corner $late $early [get_full_name \
  [get_cells -of_objects [get_property $path startpoint]]]]
