name,figure,value
frac_slice,bench_cycles,29242
frac_slice,bench_cycles_per_tile,609.2
frac_slice,bench_pixels_per_lane_cycle,0.8404
frac_slice,cell_area_um2,23138.9
frac_slice,core_area_um2,40189.5
frac_slice,die_area_um2,41990.4
frac_slice,excepted_endpoints,744
frac_slice,exceptions,10
frac_slice,hold_slack_ns,0.006773
frac_slice,max_delays_ns,0.941
frac_slice,period_ns,0.941
frac_slice,power_mw,77.1626
frac_slice,setup_slack_ns,0.001149
frac_slice,synth_cells,161807
frac_slice,timed_endpoints,93374
frac_slice,wire_length_um,834629
