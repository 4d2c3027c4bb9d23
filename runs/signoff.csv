name,figure,value
iosm,bench_burst_issue_cycles,8
iosm,bench_first_issue_cycles,4
iosm,bench_idle_end_ns,5928
iosm,bench_idle_start_ns,1224
iosm,bench_issue_rate,1
iosm,bench_merge_rate,1
iosm,bench_release_cycles,6
iosm,bench_steady_end_ns,3318
iosm,bench_steady_start_ns,910
iosm,cell_area_um2,7100.56
iosm,core_area_um2,34970
iosm,die_area_um2,35804.9
iosm,excepted_endpoints,9520
iosm,exceptions,28
iosm,hold_slack_ns,0.001363
iosm,max_delays_ns,13.176
iosm,period_ns,1.176
iosm,power_mw,65.4402
iosm,setup_slack_ns,0.033039
iosm,synth_cells,46088
iosm,timed_endpoints,33807
iosm,wire_length_um,422489
