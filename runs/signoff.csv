name,figure,value
nufenen_pcg,bench_spike_to_write_cycles,22
nufenen_pcg,bench_synapses_per_kcycle,3967
nufenen_pcg,cell_area_um2,184726
nufenen_pcg,core_area_um2,6.97415e+06
nufenen_pcg,die_area_um2,7.01574e+06
nufenen_pcg,excepted_endpoints,504
nufenen_pcg,exceptions,8
nufenen_pcg,hold_slack_ns,0.062941
nufenen_pcg,max_delays_ns,7.5
nufenen_pcg,period_ns,7.5
nufenen_pcg,power_mw,133.072
nufenen_pcg,setup_slack_ns,0.570397
nufenen_pcg,synth_cells,3844
nufenen_pcg,timed_endpoints,9825
nufenen_pcg,wire_length_um,1.37809e+06
pcg_lane,bench_spike_to_write_cycles,22
pcg_lane,bench_synapses_per_kcycle,3967
pcg_lane,cell_area_um2,406563
pcg_lane,core_area_um2,1.08283e+06
pcg_lane,die_area_um2,1.09136e+06
pcg_lane,excepted_endpoints,0
pcg_lane,exceptions,1
pcg_lane,hold_slack_ns,0.057093
pcg_lane,period_ns,7.5
pcg_lane,power_mw,30.8552
pcg_lane,setup_slack_ns,0.243454
pcg_lane,synth_cells,18882
pcg_lane,timed_endpoints,17166
pcg_lane,wire_length_um,1.29363e+06
