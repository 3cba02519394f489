name,figure,value
pcg_lane,bench_spike_to_write_cycles,22
pcg_lane,bench_synapses_per_kcycle,3976
pcg_lane,cell_area_um2,379542
pcg_lane,core_area_um2,1.0861e+06
pcg_lane,die_area_um2,1.09471e+06
pcg_lane,excepted_endpoints,0
pcg_lane,exceptions,1
pcg_lane,hold_slack_ns,-0.062745
pcg_lane,period_ns,7.5
pcg_lane,power_mw,29.5576
pcg_lane,setup_slack_ns,-1.95213
pcg_lane,synth_cells,21759
pcg_lane,timed_endpoints,17166
pcg_lane,wire_length_um,1.16143e+06
