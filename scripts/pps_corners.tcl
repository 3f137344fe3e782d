# LIBRARIES AND DATABASE
# One corner a session, with the corner's own Liberty and SPEF
set corner $::env(PPS_CORNER)
set odb $::env(PPS_ODB)
set spef $::env(PPS_SPEF)
source scripts/corner_session.tcl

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
