name,figure,value
rop_part,bench_bist_cycles,3893
rop_part,bench_cycles,17217
rop_part,bench_hit_pixels_per_kcycle,2000
rop_part,bench_scanline_pixels_per_kcycle,2000
rop_part,bench_share_pixels_per_kcycle,2000
rop_part,bench_window_end_ns,13013
rop_part,bench_window_start_ns,8918
rop_part,cell_area_um2,7709.76
rop_part,core_area_um2,15132.9
rop_part,die_area_um2,15673.6
rop_part,excepted_endpoints,0
rop_part,exceptions,3
rop_part,hold_slack_ns,0.006298
rop_part,period_ns,1
rop_part,power_mw,30.2907
rop_part,setup_slack_ns,0.005267
rop_part,synth_cells,45844
rop_part,timed_endpoints,47364
rop_part,wire_length_um,278542
