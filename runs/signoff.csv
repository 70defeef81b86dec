name,figure,value
dedisp,bench_latency_cycles,735
dedisp,bench_power_from_ns,202734
dedisp,bench_power_to_ns,335038
dedisp,bench_recovered_latency_cycles,774
dedisp,bench_slow_latency_cycles,843
dedisp,bench_spectrum_cycles,64
dedisp,cell_area_um2,645448
dedisp,core_area_um2,5.22157e+06
dedisp,die_area_um2,5.32155e+06
dedisp,excepted_endpoints,258
dedisp,exceptions,13
dedisp,hold_slack_ns,0.079362
dedisp,max_delays_ns,13.333
dedisp,period_ns,13.333
dedisp,power_mw,176.083
dedisp,setup_slack_ns,0.101984
dedisp,synth_cells,46133
dedisp,timed_endpoints,40446
dedisp,wire_length_um,3.60288e+06
dedisp_eco,bench_latency_cycles,735
dedisp_eco,bench_power_from_ns,202734
dedisp_eco,bench_power_to_ns,335038
dedisp_eco,bench_recovered_latency_cycles,774
dedisp_eco,bench_slow_latency_cycles,843
dedisp_eco,bench_spectrum_cycles,64
dedisp_eco,cell_area_um2,645618
dedisp_eco,changed_cells_pct,0.154918
dedisp_eco,core_area_um2,5.22157e+06
dedisp_eco,die_area_um2,5.32155e+06
dedisp_eco,excepted_endpoints,258
dedisp_eco,exceptions,13
dedisp_eco,hold_slack_ns,0.079362
dedisp_eco,max_delays_ns,13.333
dedisp_eco,period_ns,13.333
dedisp_eco,power_mw,176.207
dedisp_eco,setup_slack_ns,0.102352
dedisp_eco,synth_cells,46133
dedisp_eco,timed_endpoints,40446
dedisp_eco,wire_length_um,3.62531e+06
