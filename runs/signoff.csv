name,figure,value
loches,bench_block_cycles,6560
loches,bench_solve_cycles,1027
loches,bench_tick_to_solution_cycles,7612
loches,cell_area_um2,1.08151e+06
loches,core_area_um2,3.00894e+06
loches,die_area_um2,5.88548e+06
loches,excepted_endpoints,116
loches,exceptions,18
loches,hold_slack_ns,0.000137
loches,max_delays_ns,8.51
loches,multicycles,3
loches,period_ns,8.51
loches,power_mw,26.6859
loches,setup_slack_ns,0.213901
loches,synth_cells,53501
loches,timed_endpoints,43460
loches,wire_length_um,4.43548e+06
