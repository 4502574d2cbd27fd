name,figure,value
mbc_caller,bench_cycles,117852
mbc_caller,bench_pulses_per_ms,8692
mbc_caller,bench_window_end_ns,63009
mbc_caller,bench_window_start_ns,57510
mbc_caller,cell_area_um2,7715.2
mbc_caller,core_area_um2,31434.5
mbc_caller,die_area_um2,32205.6
mbc_caller,excepted_endpoints,0
mbc_caller,exceptions,2
mbc_caller,hold_slack_ns,0.001397
mbc_caller,period_ns,0.943
mbc_caller,power_mw,31.3802
mbc_caller,setup_slack_ns,0.005404
mbc_caller,synth_cells,41268
mbc_caller,timed_endpoints,33852
mbc_caller,wire_length_um,320092
