name,figure,value
dedisp,bench_latency_cycles,735
dedisp,bench_power_from_ns,202734
dedisp,bench_power_to_ns,335038
dedisp,bench_recovered_latency_cycles,774
dedisp,bench_slow_latency_cycles,843
dedisp,bench_spectrum_cycles,64
dedisp,cell_area_um2,634321
dedisp,core_area_um2,5.22199e+06
dedisp,die_area_um2,5.32194e+06
dedisp,excepted_endpoints,258
dedisp,exceptions,13
dedisp,hold_slack_ns,0.082832
dedisp,max_delays_ns,13.333
dedisp,period_ns,13.333
dedisp,power_mw,173.681
dedisp,setup_slack_ns,0.789797
dedisp,synth_cells,46282
dedisp,timed_endpoints,40254
dedisp,wire_length_um,3.47396e+06
dedisp_eco,bench_latency_cycles,735
dedisp_eco,bench_power_from_ns,202734
dedisp_eco,bench_power_to_ns,335038
dedisp_eco,bench_recovered_latency_cycles,774
dedisp_eco,bench_slow_latency_cycles,843
dedisp_eco,bench_spectrum_cycles,64
dedisp_eco,cell_area_um2,634476
dedisp_eco,changed_cells_pct,0.159435
dedisp_eco,core_area_um2,5.22199e+06
dedisp_eco,die_area_um2,5.32194e+06
dedisp_eco,excepted_endpoints,258
dedisp_eco,exceptions,13
dedisp_eco,hold_slack_ns,0.082705
dedisp_eco,max_delays_ns,13.333
dedisp_eco,period_ns,13.333
dedisp_eco,power_mw,173.803
dedisp_eco,setup_slack_ns,0.789797
dedisp_eco,synth_cells,46282
dedisp_eco,timed_endpoints,40254
dedisp_eco,wire_length_um,3.49705e+06
