# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Test mode switches every register onto core_clk and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every register loads its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts, since an asserted reset would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n apb_presetn}]
# The scan flip-flops' Liberty checks the data input whatever the enable, so with scan_en held
# high those checks are cut. Otherwise every functional input would be timed as a shift path.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdf*]

source [file join [file dirname [info script]] common.sdc]

# TESTER
set tester_inputs [get_ports {scan_en core_rst_n apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] fe_gps_i[*] fe_gps_q[*] fe_bds_i[*] fe_bds_q[*] fe_glo_i[*] fe_glo_q[*]}]
set tester_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq pps_out}]
set_input_delay -clock core_clk -max 16.0 $tester_inputs
# The tester holds its inputs until 10 ns after the edge, beyond the core clock's insertion delay.
set_input_delay -clock core_clk -min 10.0 $tester_inputs
set_output_delay -clock core_clk -max 20.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
