# CLOCKS
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]

create_clock -name fe_clk -period 61.09 [get_ports fe_clk]
set_clock_uncertainty -setup 1.5 [get_clocks fe_clk]

create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 1.0 [get_clocks apb_pclk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds test_mode low, so the clock muxes pass fe_clk and apb_pclk.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so no shift path is timed.
set_case_analysis 0 [get_ports scan_en]
# The timer passes core_clk through a mux whatever its select, so its arc is cut where test_mode deselects it.
set_disable_timing -from A1 -to X [get_cells -hierarchical *clock_mux*/u_cell]
# The scan flip-flops' Liberty checks the scan data input whatever the enable, so with scan_en held
# low those checks are cut. Otherwise every chain link across two clocks would be timed as a path.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

source [file join [file dirname [info script]] common.sdc]

# FRONT END
# Every port of the chip is a pad, so its budget holds at the pins, against the clock at its own pad.
set front_end [get_ports {fe_gps_i[*] fe_gps_q[*] fe_bds_i[*] fe_bds_q[*] fe_glo_i[*] fe_glo_q[*]}]
set_input_delay -clock fe_clk -max 24.0 $front_end
set_input_delay -clock fe_clk -min 2.0 $front_end

# APB
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay -clock apb_pclk -max 16.0 $apb_inputs
set_input_delay -clock apb_pclk -min 0.0 $apb_inputs
set_output_delay -clock apb_pclk -max 20.0 $apb_outputs
set_output_delay -clock apb_pclk -min 0.0 $apb_outputs

# TIME PULSE
# Under 12 ns from the core_clk pad to the pps_out pad ("Loches-GTR specification", section 1PPS).
# The bound is longer than a core_clk cycle, so it is written as a two-cycle output path: the
# setup edge moves to 2 x 8.51 = 17.02 ns, and an output delay of 17.02 - 12 = 5.02 ns leaves
# 12 ns from the core_clk edge, the same required time as a one-cycle output delay of -3.49 ns
# (which a sign-off port entry cannot state, since its maximum would be below its minimum).
# The hold check stays at the launch edge with an output delay of 0 ns, as before: the
# specification states no hold bound, and the board calibrates the delay. scripts/check_targets.tcl
# fails unless the setup required time at the pad is 12 ns less the setup uncertainty and the
# hold required time is the hold uncertainty.
set_output_delay -clock core_clk -max 5.02 [get_ports pps_out]
set_output_delay -clock core_clk -min 0.0 [get_ports pps_out]
# The 1PPS bound is 12 ns, not one cycle: the setup check moves to the second core_clk edge.
set_multicycle_path -setup 2 -to [get_ports pps_out]
# The hold check goes back to the launch edge, where a one-cycle path has it.
set_multicycle_path -hold 1 -to [get_ports pps_out]

# CORE RESET
# core_rst_n is asynchronous and reaches only the reset synchronizers. Its delay is nominal, and the
# bound below replaces the check it would give.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 8.51 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# CROSSINGS
# Each synchronizer's first stage samples another clock, so its input is bounded to one core_clk period
# without clock latency and has no hold check.
set first_stages [get_pins -hierarchical *sync_stage1*/D]
set_max_delay -ignore_clock_latency 8.51 -to $first_stages
set_false_path -hold -to $first_stages

# The core's reset state releases the APB side's copy of it through that side's reset synchronizer.
set core_reset_state [get_cells -hierarchical *u_reset_core/sync_stage2*]
set apb_reset_copy [get_pins -hierarchical *u_reset_apb_core/sync_stage*/RESET_B]
set_max_delay -ignore_clock_latency 8.51 -from $core_reset_state -to $apb_reset_copy
set_false_path -hold -from $core_reset_state -to $apb_reset_copy

# Request address, direction and write data stay stable while the request is up, and the core takes
# them two synchronizer stages after it rises.
set request_fields [get_cells -hierarchical {*u_apb/request_address* *u_apb/request_write*}]
set_max_delay -ignore_clock_latency 8.51 -from $request_fields -to [get_clocks core_clk]
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# Read data is registered in the core before the acknowledge rises, and the APB side takes it two
# synchronizer stages later.
set read_fields [get_cells -hierarchical *acknowledge_read_data*]
set_max_delay -ignore_clock_latency 8.51 -from $read_fields -to [get_clocks apb_pclk]
set_false_path -hold -from $read_fields -to [get_clocks apb_pclk]
