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
iosm_eco1,bench_burst_issue_cycles,8
iosm_eco1,bench_first_issue_cycles,4
iosm_eco1,bench_idle_end_ns,5928
iosm_eco1,bench_idle_start_ns,1224
iosm_eco1,bench_issue_rate,1
iosm_eco1,bench_merge_rate,1
iosm_eco1,bench_release_cycles,6
iosm_eco1,bench_steady_end_ns,3318
iosm_eco1,bench_steady_start_ns,910
iosm_eco1,cell_area_um2,7146.71
iosm_eco1,core_area_um2,34970
iosm_eco1,die_area_um2,35804.9
iosm_eco1,excepted_endpoints,9620
iosm_eco1,exceptions,28
iosm_eco1,hold_slack_ns,0.005072
iosm_eco1,max_delays_ns,13.176
iosm_eco1,period_ns,1.176
iosm_eco1,power_mw,65.4877
iosm_eco1,setup_slack_ns,0.027899
iosm_eco1,synth_cells,46070
iosm_eco1,timed_endpoints,33967
iosm_eco1,wire_length_um,429263
iosm_r12,bench_burst_issue_cycles,8
iosm_r12,bench_first_issue_cycles,4
iosm_r12,bench_idle_end_ns,5928
iosm_r12,bench_idle_start_ns,1224
iosm_r12,bench_issue_rate,1
iosm_r12,bench_merge_rate,1
iosm_r12,bench_release_cycles,6
iosm_r12,bench_steady_end_ns,3318
iosm_r12,bench_steady_start_ns,910
iosm_r12,cell_area_um2,6924.67
iosm_r12,clock_network_power_mw,3.94217
iosm_r12,core_area_um2,34970
iosm_r12,die_area_um2,35804.9
iosm_r12,excepted_endpoints,9702
iosm_r12,exceptions,28
iosm_r12,hold_slack_ns,0.008072
iosm_r12,max_delays_ns,13.176
iosm_r12,period_ns,1.176
iosm_r12,power_mw,63.7898
iosm_r12,setup_slack_ns,0.048599
iosm_r12,std_cell_power_mw,12.9791
iosm_r12,synth_cells,46688
iosm_r12,timed_endpoints,34175
iosm_r12,total_power_mw,63.7898
iosm_r12,wire_length_um,414970
