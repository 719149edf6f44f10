name,figure,value
gyor_ipu,bench_cycles,10916
gyor_ipu,bench_issue_pct,91.6
gyor_ipu,bench_tests_per_cycle,43.95
gyor_ipu,cell_area_um2,10332.8
gyor_ipu,core_area_um2,26537.9
gyor_ipu,die_area_um2,28005.3
gyor_ipu,excepted_endpoints,304
gyor_ipu,exceptions,14
gyor_ipu,hold_slack_ns,0.01465
gyor_ipu,max_delays_ns,7.067
gyor_ipu,period_ns,0.909
gyor_ipu,power_mw,54.4136
gyor_ipu,setup_slack_ns,0.021206
gyor_ipu,synth_cells,49314
gyor_ipu,timed_endpoints,64610
gyor_ipu,wire_length_um,456336
