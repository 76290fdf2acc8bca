name,figure,value
bkr_tile,bench_cycles_per_kpixel,1663
bkr_tile,cell_area_um2,4564.84
bkr_tile,core_area_um2,7915.34
bkr_tile,die_area_um2,8327.66
bkr_tile,excepted_endpoints,0
bkr_tile,exceptions,1
bkr_tile,hold_slack_ns,0.009268
bkr_tile,period_ns,0.941
bkr_tile,power_mw,7.50749
bkr_tile,setup_slack_ns,0.038316
bkr_tile,synth_cells,23433
bkr_tile,timed_endpoints,19380
bkr_tile,wire_length_um,260971
bkr_tile_1150,bench_cycles_per_kpixel,1663
bkr_tile_1150,cell_area_um2,4603.55
bkr_tile_1150,core_area_um2,7915.34
bkr_tile_1150,die_area_um2,8327.66
bkr_tile_1150,excepted_endpoints,0
bkr_tile_1150,exceptions,1
bkr_tile_1150,hold_slack_ns,0.009348
bkr_tile_1150,period_ns,0.869
bkr_tile_1150,power_mw,8.01639
bkr_tile_1150,setup_slack_ns,0.020364
bkr_tile_1150,synth_cells,23743
bkr_tile_1150,timed_endpoints,19380
bkr_tile_1150,wire_length_um,251580
bkr_tile_leak,bench_cycles_per_kpixel,1663
bkr_tile_leak,cell_area_um2,4564.84
bkr_tile_leak,core_area_um2,7915.34
bkr_tile_leak,die_area_um2,8327.66
bkr_tile_leak,excepted_endpoints,0
bkr_tile_leak,exceptions,1
bkr_tile_leak,hold_slack_ns,0.00923
bkr_tile_leak,period_ns,0.941
bkr_tile_leak,power_mw,7.28568
bkr_tile_leak,setup_slack_ns,0.027403
bkr_tile_leak,synth_cells,23433
bkr_tile_leak,timed_endpoints,19380
bkr_tile_leak,wire_length_um,260971
bkr_top,bench_cycles_per_kpixel,1663
bkr_top,cell_area_um2,5760.35
bkr_top,core_area_um2,22447.1
bkr_top,die_area_um2,178800
bkr_top,excepted_endpoints,352
bkr_top,exceptions,8
bkr_top,hold_slack_ns,0.00548
bkr_top,max_delays_ns,15.941
bkr_top,period_ns,0.941
bkr_top,power_mw,129.826
bkr_top,setup_slack_ns,0.024488
bkr_top,synth_cells,26087
bkr_top,timed_endpoints,36842
bkr_top,wire_length_um,787794
bkr_top_1150,bench_cycles_per_kpixel,1663
bkr_top_1150,cell_area_um2,5868
bkr_top_1150,core_area_um2,22447.1
bkr_top_1150,die_area_um2,178800
bkr_top_1150,excepted_endpoints,352
bkr_top_1150,exceptions,8
bkr_top_1150,hold_slack_ns,0.007745
bkr_top_1150,max_delays_ns,15.869
bkr_top_1150,period_ns,0.869
bkr_top_1150,power_mw,138.451
bkr_top_1150,setup_slack_ns,0.020164
bkr_top_1150,synth_cells,26449
bkr_top_1150,timed_endpoints,36842
bkr_top_1150,wire_length_um,772799
bkr_top_leak,bench_cycles_per_kpixel,1663
bkr_top_leak,cell_area_um2,5760.35
bkr_top_leak,core_area_um2,22447.1
bkr_top_leak,die_area_um2,178800
bkr_top_leak,excepted_endpoints,352
bkr_top_leak,exceptions,8
bkr_top_leak,hold_slack_ns,0.005245
bkr_top_leak,max_delays_ns,15.941
bkr_top_leak,period_ns,0.941
bkr_top_leak,power_mw,125.905
bkr_top_leak,setup_slack_ns,0.020128
bkr_top_leak,synth_cells,26087
bkr_top_leak,timed_endpoints,36842
bkr_top_leak,wire_length_um,787794
