# The pps_out path back to one cycle with the two-cycle output delay kept, which leaves 3.49 ns
# where the 1PPS bound wants 12 ns: scripts/check_targets.tcl must fail on it
# (TARGETS_SDC_CASE=tests/cases/check_targets_pps_one_cycle.sdc).
set_multicycle_path -setup 1 -to [get_ports pps_out]
