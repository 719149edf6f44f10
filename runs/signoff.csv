name,figure,value
gyor_ipu,bench_cycles,10916
gyor_ipu,bench_issue_pct,91.6
gyor_ipu,bench_tests_per_cycle,43.95
gyor_ipu,cell_area_um2,10392.1
gyor_ipu,core_area_um2,26537.9
gyor_ipu,die_area_um2,28005.3
gyor_ipu,excepted_endpoints,304
gyor_ipu,exceptions,14
gyor_ipu,hold_slack_ns,0.013544
gyor_ipu,max_delays_ns,7.067
gyor_ipu,period_ns,0.909
gyor_ipu,power_mw,54.3309
gyor_ipu,setup_slack_ns,0.031906
gyor_ipu,synth_cells,49221
gyor_ipu,timed_endpoints,64610
gyor_ipu,wire_length_um,450107
gyor_ipu_1200,bench_cycles,10916
gyor_ipu_1200,bench_issue_pct,91.6
gyor_ipu_1200,bench_tests_per_cycle,43.95
gyor_ipu_1200,cell_area_um2,10410.3
gyor_ipu_1200,core_area_um2,26537.9
gyor_ipu_1200,die_area_um2,28005.3
gyor_ipu_1200,excepted_endpoints,304
gyor_ipu_1200,exceptions,14
gyor_ipu_1200,hold_slack_ns,0.014122
gyor_ipu_1200,max_delays_ns,6.915
gyor_ipu_1200,period_ns,0.833
gyor_ipu_1200,power_mw,57.8121
gyor_ipu_1200,setup_slack_ns,0.030505
gyor_ipu_1200,synth_cells,50572
gyor_ipu_1200,timed_endpoints,64610
gyor_ipu_1200,wire_length_um,452743
gyor_ipu_1200_eco1,bench_cycles,10916
gyor_ipu_1200_eco1,bench_issue_pct,91.6
gyor_ipu_1200_eco1,bench_tests_per_cycle,43.95
gyor_ipu_1200_eco1,cell_area_um2,10419.8
gyor_ipu_1200_eco1,core_area_um2,26537.9
gyor_ipu_1200_eco1,die_area_um2,28005.3
gyor_ipu_1200_eco1,excepted_endpoints,304
gyor_ipu_1200_eco1,exceptions,14
gyor_ipu_1200_eco1,hold_slack_ns,0.01412
gyor_ipu_1200_eco1,max_delays_ns,6.915
gyor_ipu_1200_eco1,period_ns,0.833
gyor_ipu_1200_eco1,power_mw,57.8228
gyor_ipu_1200_eco1,setup_slack_ns,0.030505
gyor_ipu_1200_eco1,synth_cells,50011
gyor_ipu_1200_eco1,timed_endpoints,64610
gyor_ipu_1200_eco1,wire_length_um,463874
gyor_ipu_eco1,bench_cycles,10916
gyor_ipu_eco1,bench_issue_pct,91.6
gyor_ipu_eco1,bench_tests_per_cycle,43.95
gyor_ipu_eco1,cell_area_um2,10404.7
gyor_ipu_eco1,core_area_um2,26537.9
gyor_ipu_eco1,die_area_um2,28005.3
gyor_ipu_eco1,excepted_endpoints,304
gyor_ipu_eco1,exceptions,14
gyor_ipu_eco1,hold_slack_ns,0.013544
gyor_ipu_eco1,max_delays_ns,7.067
gyor_ipu_eco1,period_ns,0.909
gyor_ipu_eco1,power_mw,54.3356
gyor_ipu_eco1,setup_slack_ns,0.031905
gyor_ipu_eco1,synth_cells,49285
gyor_ipu_eco1,timed_endpoints,64610
gyor_ipu_eco1,wire_length_um,456717
