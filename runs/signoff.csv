name,figure,value
frac_slice,bench_cycles,26266
frac_slice,bench_cycles_per_tile,547.2
frac_slice,bench_pixels_per_lane_cycle,0.9357
frac_slice,cell_area_um2,19997.1
frac_slice,core_area_um2,40189.5
frac_slice,die_area_um2,41990.4
frac_slice,excepted_endpoints,744
frac_slice,exceptions,10
frac_slice,hold_slack_ns,0.003235
frac_slice,max_delays_ns,0.941
frac_slice,period_ns,0.941
frac_slice,power_mw,79.7941
frac_slice,setup_slack_ns,0.007591
frac_slice,synth_cells,140408
frac_slice,timed_endpoints,80528
frac_slice,wire_length_um,728159
