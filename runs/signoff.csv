name,figure,value
frac_slice,bench_cycles,29242
frac_slice,bench_cycles_per_tile,609.2
frac_slice,bench_pixels_per_lane_cycle,0.8404
frac_slice,cell_area_um2,21703.7
frac_slice,core_area_um2,40189.5
frac_slice,die_area_um2,41990.4
frac_slice,excepted_endpoints,744
frac_slice,exceptions,10
frac_slice,hold_slack_ns,0.007912
frac_slice,max_delays_ns,0.941
frac_slice,period_ns,0.941
frac_slice,power_mw,77.5902
frac_slice,setup_slack_ns,0.002666
frac_slice,synth_cells,150835
frac_slice,timed_endpoints,90858
frac_slice,wire_length_um,782594
