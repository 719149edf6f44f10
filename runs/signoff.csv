name,figure,value
gyor_ipu,bench_cycles,10916
gyor_ipu,bench_issue_pct,91.6
gyor_ipu,bench_tests_per_cycle,43.95
gyor_ipu,cell_area_um2,10406.1
gyor_ipu,core_area_um2,26537.9
gyor_ipu,die_area_um2,28005.3
gyor_ipu,excepted_endpoints,304
gyor_ipu,exceptions,14
gyor_ipu,hold_slack_ns,0.014747
gyor_ipu,max_delays_ns,7.067
gyor_ipu,period_ns,0.909
gyor_ipu,power_mw,54.9393
gyor_ipu,setup_slack_ns,0.031951
gyor_ipu,synth_cells,49285
gyor_ipu,timed_endpoints,64610
gyor_ipu,wire_length_um,438680
gyor_ipu_1200,bench_cycles,10916
gyor_ipu_1200,bench_issue_pct,91.6
gyor_ipu_1200,bench_tests_per_cycle,43.95
gyor_ipu_1200,cell_area_um2,10569.3
gyor_ipu_1200,core_area_um2,26537.9
gyor_ipu_1200,die_area_um2,28005.3
gyor_ipu_1200,excepted_endpoints,304
gyor_ipu_1200,exceptions,14
gyor_ipu_1200,hold_slack_ns,0.014016
gyor_ipu_1200,max_delays_ns,6.915
gyor_ipu_1200,period_ns,0.833
gyor_ipu_1200,power_mw,57.9141
gyor_ipu_1200,setup_slack_ns,0.028129
gyor_ipu_1200,synth_cells,50011
gyor_ipu_1200,timed_endpoints,64610
gyor_ipu_1200,wire_length_um,452469
