name,figure,value
pcg_lane,bench_spike_to_write_cycles,22
pcg_lane,bench_synapses_per_kcycle,3976
pcg_lane,cell_area_um2,409586
pcg_lane,core_area_um2,1.08283e+06
pcg_lane,die_area_um2,1.09136e+06
pcg_lane,excepted_endpoints,0
pcg_lane,exceptions,1
pcg_lane,hold_slack_ns,0.032828
pcg_lane,period_ns,7.5
pcg_lane,power_mw,31.163
pcg_lane,setup_slack_ns,0.090406
pcg_lane,synth_cells,21759
pcg_lane,timed_endpoints,17166
pcg_lane,wire_length_um,1.35312e+06
