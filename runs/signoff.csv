name,figure,value
nufenen_pcg,bench_spike_to_write_cycles,22
nufenen_pcg,bench_synapses_per_kcycle,3967
nufenen_pcg,cell_area_um2,186382
nufenen_pcg,core_area_um2,6.97415e+06
nufenen_pcg,die_area_um2,7.01574e+06
nufenen_pcg,excepted_endpoints,504
nufenen_pcg,exceptions,8
nufenen_pcg,hold_slack_ns,0.083854
nufenen_pcg,max_delays_ns,7.5
nufenen_pcg,period_ns,7.5
nufenen_pcg,power_mw,132.562
nufenen_pcg,setup_slack_ns,0.448886
nufenen_pcg,synth_cells,3844
nufenen_pcg,timed_endpoints,9825
nufenen_pcg,wire_length_um,1.38444e+06
pcg_lane,bench_spike_to_write_cycles,22
pcg_lane,bench_synapses_per_kcycle,3967
pcg_lane,cell_area_um2,412448
pcg_lane,core_area_um2,1.08283e+06
pcg_lane,die_area_um2,1.09136e+06
pcg_lane,excepted_endpoints,0
pcg_lane,exceptions,1
pcg_lane,hold_slack_ns,0.063269
pcg_lane,period_ns,7.5
pcg_lane,power_mw,30.661
pcg_lane,setup_slack_ns,0.04521
pcg_lane,synth_cells,21759
pcg_lane,timed_endpoints,17166
pcg_lane,wire_length_um,1.31172e+06
