name,figure,value
gyor_ipu,bench_cycles,10916
gyor_ipu,bench_issue_pct,91.6
gyor_ipu,bench_tests_per_cycle,43.95
gyor_ipu,cell_area_um2,10563.9
gyor_ipu,core_area_um2,26537.9
gyor_ipu,die_area_um2,28005.3
gyor_ipu,excepted_endpoints,304
gyor_ipu,exceptions,14
gyor_ipu,hold_slack_ns,0.014014
gyor_ipu,max_delays_ns,7.067
gyor_ipu,period_ns,0.909
gyor_ipu,power_mw,54.853
gyor_ipu,setup_slack_ns,0.025219
gyor_ipu,synth_cells,49304
gyor_ipu,timed_endpoints,64614
gyor_ipu,wire_length_um,455921
gyor_ipu_1200,bench_cycles,10916
gyor_ipu_1200,bench_issue_pct,91.6
gyor_ipu_1200,bench_tests_per_cycle,43.95
gyor_ipu_1200,cell_area_um2,10518.7
gyor_ipu_1200,core_area_um2,26537.9
gyor_ipu_1200,die_area_um2,28005.3
gyor_ipu_1200,excepted_endpoints,304
gyor_ipu_1200,exceptions,14
gyor_ipu_1200,hold_slack_ns,0.012559
gyor_ipu_1200,max_delays_ns,6.915
gyor_ipu_1200,period_ns,0.833
gyor_ipu_1200,power_mw,58.2152
gyor_ipu_1200,setup_slack_ns,0.039821
gyor_ipu_1200,synth_cells,50150
gyor_ipu_1200,timed_endpoints,64614
gyor_ipu_1200,wire_length_um,442241
gyor_ipu_small,bench_cycles,10916
gyor_ipu_small,bench_issue_pct,91.6
gyor_ipu_small,bench_tests_per_cycle,43.95
gyor_ipu_small,cell_area_um2,10485.2
gyor_ipu_small,core_area_um2,23096.6
gyor_ipu_small,die_area_um2,24466.9
gyor_ipu_small,excepted_endpoints,304
gyor_ipu_small,exceptions,14
gyor_ipu_small,hold_slack_ns,0.014715
gyor_ipu_small,max_delays_ns,7.067
gyor_ipu_small,period_ns,0.909
gyor_ipu_small,power_mw,54.5743
gyor_ipu_small,setup_slack_ns,0.038847
gyor_ipu_small,synth_cells,49304
gyor_ipu_small,timed_endpoints,64614
gyor_ipu_small,wire_length_um,429740
