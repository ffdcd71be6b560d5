name,figure,value
rop_part,bench_bist_cycles,3904
rop_part,bench_cycles,16617
rop_part,bench_hit_pixels_per_kcycle,2000
rop_part,bench_scanline_pixels_per_kcycle,2000
rop_part,bench_share_pixels_per_kcycle,2000
rop_part,bench_window_end_ns,12355
rop_part,bench_window_start_ns,8260
rop_part,cell_area_um2,7167.66
rop_part,core_area_um2,15132.9
rop_part,die_area_um2,15673.6
rop_part,excepted_endpoints,0
rop_part,exceptions,3
rop_part,hold_slack_ns,0.010485
rop_part,period_ns,1
rop_part,power_mw,30.2775
rop_part,setup_slack_ns,0.014212
rop_part,synth_cells,45812
rop_part,timed_endpoints,47370
rop_part,wire_length_um,277461
rop_top,bench_bist_cycles,3904
rop_top,bench_cycles,16617
rop_top,bench_hit_pixels_per_kcycle,2000
rop_top,bench_scanline_pixels_per_kcycle,2000
rop_top,bench_share_pixels_per_kcycle,2000
rop_top,bench_window_end_ns,12355
rop_top,bench_window_start_ns,8260
rop_top,cell_area_um2,4568.35
rop_top,core_area_um2,79352.1
rop_top,die_area_um2,80582.4
rop_top,excepted_endpoints,600
rop_top,exceptions,15
rop_top,hold_slack_ns,0.006793
rop_top,max_delays_ns,1
rop_top,period_ns,1
rop_top,power_mw,127.462
rop_top,setup_slack_ns,0.038447
rop_top,synth_cells,21223
rop_top,timed_endpoints,50320
rop_top,wire_length_um,372095
