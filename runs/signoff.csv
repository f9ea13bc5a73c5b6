name,figure,value
pingtung_af,bench_candidate_cycles,4111
pingtung_af,bench_loop_end_ns,674410
pingtung_af,bench_loop_start_ns,101952
pingtung_af,bench_turnaround_cycles,8
pingtung_af,cell_area_um2,650103
pingtung_af,core_area_um2,2.00985e+06
pingtung_af,die_area_um2,2.0719e+06
pingtung_af,excepted_endpoints,6926
pingtung_af,exceptions,21
pingtung_af,hold_slack_ns,0.071523
pingtung_af,max_delays_ns,146.085
pingtung_af,period_ns,8.695
pingtung_af,power_mw,55.152
pingtung_af,setup_slack_ns,0.135028
pingtung_af,synth_cells,80061
pingtung_af,timed_endpoints,31916
pingtung_af,wire_length_um,2.43369e+06
