# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Test mode switches every register onto core_clk and bypasses the reset synchronizers.
# scan_en stays free, so shift cycles (scan_en 1) and capture cycles (scan_en 0) are both timed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released through shift and capture. With the synchronizers bypassed
# a low reset pin clears the registers at once, which would corrupt the chains' contents.
set_case_analysis 1 [get_ports {core_rst_n apb_presetn}]

source [file join [file dirname [info script]] common.sdc]

# TESTER
# Every pin is driven and strobed by the tester against core_clk at the pins.
set tester_inputs [get_ports {scan_en core_rst_n apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] fe_gps_i[*] fe_gps_q[*] fe_bds_i[*] fe_bds_q[*] fe_glo_i[*] fe_glo_q[*]}]
set tester_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq pps_out}]
set_input_delay -clock core_clk -max 16.0 $tester_inputs
set_input_delay -clock core_clk -min 10.0 $tester_inputs
set_output_delay -clock core_clk -max 20.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
