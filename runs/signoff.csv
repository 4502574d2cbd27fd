name,figure,value
mbc_caller,bench_cycles,118362
mbc_caller,bench_pulses_per_ms,8692
mbc_caller,bench_window_end_ns,63029
mbc_caller,bench_window_start_ns,57548
mbc_caller,cell_area_um2,7715.2
mbc_caller,core_area_um2,31434.5
mbc_caller,die_area_um2,32205.6
mbc_caller,excepted_endpoints,0
mbc_caller,exceptions,2
mbc_caller,hold_slack_ns,0.001397
mbc_caller,period_ns,0.943
mbc_caller,power_mw,31.3729
mbc_caller,setup_slack_ns,0.005404
mbc_caller,synth_cells,41268
mbc_caller,timed_endpoints,33852
mbc_caller,wire_length_um,320092
mbc_caller_b0,bench_cycles,118362
mbc_caller_b0,bench_pulses_per_ms,8692
mbc_caller_b0,bench_window_end_ns,63029
mbc_caller_b0,bench_window_start_ns,57548
mbc_caller_b0,cell_area_um2,7721.51
mbc_caller_b0,core_area_um2,31434.5
mbc_caller_b0,die_area_um2,32205.6
mbc_caller_b0,eco_changed_pct,0.16229
mbc_caller_b0,excepted_endpoints,0
mbc_caller_b0,exceptions,2
mbc_caller_b0,hold_slack_ns,0.004056
mbc_caller_b0,period_ns,0.943
mbc_caller_b0,power_mw,31.3754
mbc_caller_b0,setup_slack_ns,0.005481
mbc_caller_b0,synth_cells,41268
mbc_caller_b0,timed_endpoints,33852
mbc_caller_b0,wire_length_um,320177
mbc_top,bench_cycles,118362
mbc_top,bench_pulses_per_ms,8692
mbc_top,bench_window_end_ns,63029
mbc_top,bench_window_start_ns,57548
mbc_top,cell_area_um2,9693.98
mbc_top,core_area_um2,329218
mbc_top,die_area_um2,341750
mbc_top,excepted_endpoints,424
mbc_top,exceptions,16
mbc_top,hold_slack_ns,0.004048
mbc_top,max_delays_ns,0.9
mbc_top,period_ns,0.943
mbc_top,power_mw,259.383
mbc_top,setup_slack_ns,0.004447
mbc_top,synth_cells,31012
mbc_top,timed_endpoints,46390
mbc_top,wire_length_um,1.32065e+06
mbc_top_b0,bench_cycles,118362
mbc_top_b0,bench_pulses_per_ms,8692
mbc_top_b0,bench_window_end_ns,63029
mbc_top_b0,bench_window_start_ns,57548
mbc_top_b0,cell_area_um2,9847.29
mbc_top_b0,core_area_um2,329218
mbc_top_b0,die_area_um2,341750
mbc_top_b0,eco_changed_pct,2.13981
mbc_top_b0,excepted_endpoints,424
mbc_top_b0,exceptions,16
mbc_top_b0,hold_slack_ns,-0.003394
mbc_top_b0,max_delays_ns,0.9
mbc_top_b0,period_ns,0.943
mbc_top_b0,setup_slack_ns,-0.050667
mbc_top_b0,synth_cells,31012
mbc_top_b0,timed_endpoints,46390
mbc_top_b0,wire_length_um,1.34088e+06
