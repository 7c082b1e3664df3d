name,figure,value
wct,bench_cam_high,0
wct,bench_cam_high_1024,77
wct,bench_cam_high_hot_line,1
wct,bench_cycles,8453
wct,bench_fifo_high_ch0,4
wct,bench_fifo_high_ch1,4
wct,bench_inflight_peak,1024
wct,bench_inflight_writes_per_kcycle,939.5
wct,bench_lookups_per_kcycle,1500
wct,bench_window_end_ns,6381.8
wct,bench_window_start_ns,1677.8
wct,bench_writes_per_kcycle,1000
wct,cell_area_um2,18171.9
wct,core_area_um2,33125.8
wct,die_area_um2,34740.1
wct,excepted_endpoints,358
wct,exceptions,22
wct,hold_slack_ns,0.004934
wct,max_delays_ns,1.176
wct,period_ns,1.176
wct,power_mw,116.298
wct,setup_slack_ns,0.022114
wct,synth_cells,111452
wct,timed_endpoints,84516
wct,wire_length_um,806991
