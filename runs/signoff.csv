name,figure,value
tmem_quadrant,bench_cycles,1724
tmem_quadrant,bench_read_latency_cycles,7
tmem_quadrant,bench_stream_columns,128
tmem_quadrant,bench_stream_cycles,512
tmem_quadrant,cell_area_um2,5612.25
tmem_quadrant,core_area_um2,21208.4
tmem_quadrant,die_area_um2,21269.5
tmem_quadrant,excepted_endpoints,0
tmem_quadrant,exceptions,2
tmem_quadrant,hold_slack_ns,-0.009135
tmem_quadrant,period_ns,1
tmem_quadrant,power_mw,82.4923
tmem_quadrant,setup_slack_ns,0.011594
tmem_quadrant,synth_cells,29277
tmem_quadrant,timed_endpoints,33556
tmem_quadrant,wire_length_um,273156
