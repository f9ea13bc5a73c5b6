name,figure,value
pingtung_af,bench_candidate_cycles,4111
pingtung_af,bench_loop_end_ns,674488
pingtung_af,bench_loop_start_ns,102030
pingtung_af,bench_turnaround_cycles,8
pingtung_af,cell_area_um2,675218
pingtung_af,core_area_um2,2.00985e+06
pingtung_af,die_area_um2,2.0719e+06
pingtung_af,excepted_endpoints,6758
pingtung_af,exceptions,21
pingtung_af,hold_slack_ns,0.060133
pingtung_af,max_delays_ns,146.085
pingtung_af,period_ns,8.695
pingtung_af,power_mw,56.5484
pingtung_af,setup_slack_ns,0.063502
pingtung_af,synth_cells,80648
pingtung_af,timed_endpoints,31927
pingtung_af,wire_length_um,2.50573e+06
