name,figure,value
tmem,bench_cycles,1724
tmem,bench_read_latency_cycles,7
tmem,bench_stream_columns,128
tmem,bench_stream_cycles,512
tmem,cell_area_um2,4873.03
tmem,core_area_um2,110444
tmem,cycles_per_column,4
tmem,die_area_um2,110734
tmem,excepted_endpoints,448
tmem,exceptions,15
tmem,hold_slack_ns,0.00196
tmem,max_delays_ns,5.4
tmem,period_ns,1
tmem,power_mw,373.674
tmem,setup_slack_ns,0.03948
tmem,synth_cells,16513
tmem,timed_endpoints,33266
tmem,wire_length_um,195686
tmem_eco,bench_cycles,1724
tmem_eco,bench_late_load_cycles,12
tmem_eco,bench_read_latency_cycles,7
tmem_eco,bench_stream_columns,128
tmem_eco,bench_stream_cycles,512
tmem_eco,cell_area_um2,4873.03
tmem_eco,core_area_um2,110444
tmem_eco,cycles_per_column,4
tmem_eco,die_area_um2,110734
tmem_eco,excepted_endpoints,448
tmem_eco,exceptions,15
tmem_eco,hold_slack_ns,0.002074
tmem_eco,max_delays_ns,5.4
tmem_eco,period_ns,1
tmem_eco,power_mw,376.982
tmem_eco,setup_slack_ns,0.03907
tmem_eco,synth_cells,16513
tmem_eco,timed_endpoints,33266
tmem_eco,wire_length_um,195686
tmem_issue,bench_cycles,1724
tmem_issue,bench_read_latency_cycles,7
tmem_issue,bench_stream_columns,128
tmem_issue,bench_stream_cycles,512
tmem_issue,cell_area_um2,2370.34
tmem_issue,core_area_um2,7528.18
tmem_issue,die_area_um2,7549.87
tmem_issue,excepted_endpoints,0
tmem_issue,exceptions,2
tmem_issue,hold_slack_ns,0.002929
tmem_issue,period_ns,1
tmem_issue,power_mw,25.5915
tmem_issue,setup_slack_ns,0.003611
tmem_issue,synth_cells,13446
tmem_issue,timed_endpoints,12352
tmem_issue,wire_length_um,112477
tmem_quadrant,bench_cycles,1724
tmem_quadrant,bench_read_latency_cycles,7
tmem_quadrant,bench_stream_columns,128
tmem_quadrant,bench_stream_cycles,512
tmem_quadrant,cell_area_um2,5580.83
tmem_quadrant,core_area_um2,21208.4
tmem_quadrant,die_area_um2,21269.5
tmem_quadrant,excepted_endpoints,0
tmem_quadrant,exceptions,2
tmem_quadrant,hold_slack_ns,0.001256
tmem_quadrant,period_ns,1
tmem_quadrant,power_mw,82.3836
tmem_quadrant,setup_slack_ns,0.010451
tmem_quadrant,synth_cells,29277
tmem_quadrant,timed_endpoints,33556
tmem_quadrant,wire_length_um,268745
tmem_quadrant_eco,bench_cycles,1724
tmem_quadrant_eco,bench_late_load_cycles,12
tmem_quadrant_eco,bench_read_latency_cycles,7
tmem_quadrant_eco,bench_stream_columns,128
tmem_quadrant_eco,bench_stream_cycles,512
tmem_quadrant_eco,cell_area_um2,5918.34
tmem_quadrant_eco,core_area_um2,21208.4
tmem_quadrant_eco,die_area_um2,21269.5
tmem_quadrant_eco,excepted_endpoints,0
tmem_quadrant_eco,exceptions,2
tmem_quadrant_eco,hold_slack_ns,0.001664
tmem_quadrant_eco,period_ns,1
tmem_quadrant_eco,power_mw,83.2516
tmem_quadrant_eco,setup_slack_ns,0.003858
tmem_quadrant_eco,synth_cells,32148
tmem_quadrant_eco,timed_endpoints,33640
tmem_quadrant_eco,wire_length_um,347736
