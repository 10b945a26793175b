name,figure,value
tmem_quadrant,bench_read_latency_cycles,7
tmem_quadrant,bench_min_read_latency_cycles,7
tmem_quadrant,bench_max_read_latency_cycles,7
tmem_quadrant,bench_stream_cycles,512
tmem_quadrant,bench_min_stream_cycles,512
tmem_quadrant,bench_max_stream_cycles,512
tmem_quadrant,bench_stream_columns,128
tmem_quadrant,bench_min_stream_columns,128
tmem_quadrant,bench_max_stream_columns,128
tmem_quadrant,bench_cycles,1724
tmem_quadrant,bench_min_cycles,1724
tmem_quadrant,bench_max_cycles,22977
tmem_quadrant,rtl_simulation_s,6.7
tmem_quadrant,lines_percent,100
tmem_quadrant,branches_percent,100
tmem_quadrant,mutants_percent,93.3333
tmem_quadrant,control_mutants_percent,90
tmem_quadrant,synth_cells,29277
tmem_quadrant,logic_cells,27639
tmem_quadrant,registers,7377
tmem_quadrant,crossings,0
tmem_quadrant,die_area_um2,21269.5
tmem_quadrant,die_width_um,113.184
tmem_quadrant,die_height_um,187.92
tmem_quadrant,core_area_um2,21208.4
tmem_quadrant,core_width_um,113.184
tmem_quadrant,core_height_um,187.38
tmem_quadrant,placed_cells,37707
tmem_quadrant,cell_area_um2,5580.83
tmem_quadrant,macro_area_um2,11235.8
tmem_quadrant,utilisation_pct,80.0184
tmem_quadrant,wire_length_um,268745
tmem_quadrant,vias,363857
tmem_quadrant,wire_length_M1_um,0
tmem_quadrant,wire_length_M2_um,38427.8
tmem_quadrant,wire_length_M3_um,125308
tmem_quadrant,wire_length_M4_um,32453.9
tmem_quadrant,wire_length_M5_um,63378.6
tmem_quadrant,wire_length_M6_um,9177.02
tmem_quadrant,wire_length_M7_um,0
tmem_quadrant,wire_length_M8_um,0
tmem_quadrant,wire_length_M9_um,0
tmem_quadrant,wire_length_Pad_um,0
tmem_quadrant,router_violations,0
tmem_quadrant,power_mw,82.3836
tmem_quadrant,internal_power_mw,28.0779
tmem_quadrant,switching_power_mw,5.22914
tmem_quadrant,leakage_power_mw,1.07658
tmem_quadrant,clock_power_mw,3.88624
tmem_quadrant,sequential_power_mw,3.22014
tmem_quadrant,combinational_power_mw,4.23484
tmem_quadrant,macro_power_mw,71.0424
tmem_quadrant,pad_power_mw,0
tmem_quadrant,workload_ns,1723.5
tmem_quadrant,workload_energy_nj,141.988
tmem_quadrant,ir_drop_pct,0.634714
tmem_quadrant,ir_drop_mv,4.443
tmem_quadrant,drc_violations,0
tmem_quadrant,drc_stock_markers,16971
tmem_quadrant,wire_capacitance_SS_pf,46.5803
tmem_quadrant,wire_capacitance_TT_pf,46.5803
tmem_quadrant,wire_capacitance_FF_pf,46.5803
tmem_quadrant,setup_slack_func_SS_ns,0.010451
tmem_quadrant,hold_slack_func_SS_ns,0.009665
tmem_quadrant,setup_slack_func_TT_ns,0.092451
tmem_quadrant,hold_slack_func_TT_ns,0.005428
tmem_quadrant,setup_slack_func_FF_ns,0.122634
tmem_quadrant,hold_slack_func_FF_ns,0.001256
tmem_quadrant,setup_slack_shift_SS_ns,7.51045
tmem_quadrant,hold_slack_shift_SS_ns,0.009665
tmem_quadrant,setup_slack_shift_TT_ns,7.62585
tmem_quadrant,hold_slack_shift_TT_ns,0.005428
tmem_quadrant,setup_slack_shift_FF_ns,7.68985
tmem_quadrant,hold_slack_shift_FF_ns,0.001256
tmem_quadrant,period_ns,1
tmem_quadrant,period_clk_ns,1
tmem_quadrant,setup_slack_ns,0.010451
tmem_quadrant,hold_slack_ns,0.001256
tmem_quadrant,clock_arrival_clk_func_SS_ns,0.343769
tmem_quadrant,clock_arrival_clk_func_TT_ns,0.248187
tmem_quadrant,clock_arrival_clk_func_FF_ns,0.195421
tmem_quadrant,clock_arrival_clk_shift_SS_ns,0.343769
tmem_quadrant,clock_arrival_clk_shift_TT_ns,0.248187
tmem_quadrant,clock_arrival_clk_shift_FF_ns,0.195421
tmem_quadrant,clock_latency_ns,0.343769
tmem_quadrant,clock_skew_ns,0.061319
tmem_quadrant,port_skew_ns,0.0315076
tmem_quadrant,clock_slew_ps,35.09
tmem_quadrant,timed_endpoints,33556
tmem_quadrant,exceptions,2
tmem_quadrant,excepted_endpoints,0
tmem_quadrant,all_levels_cells,27639
tmem_issue,bench_read_latency_cycles,7
tmem_issue,bench_min_read_latency_cycles,7
tmem_issue,bench_max_read_latency_cycles,7
tmem_issue,bench_stream_cycles,512
tmem_issue,bench_min_stream_cycles,512
tmem_issue,bench_max_stream_cycles,512
tmem_issue,bench_stream_columns,128
tmem_issue,bench_min_stream_columns,128
tmem_issue,bench_max_stream_columns,128
tmem_issue,bench_cycles,1724
tmem_issue,bench_min_cycles,1724
tmem_issue,bench_max_cycles,22977
tmem_issue,rtl_simulation_s,5.249
tmem_issue,lines_percent,100
tmem_issue,branches_percent,100
tmem_issue,mutants_percent,90
tmem_issue,control_mutants_percent,100
tmem_issue,synth_cells,13446
tmem_issue,logic_cells,12751
tmem_issue,registers,2735
tmem_issue,crossings,0
tmem_issue,die_area_um2,7549.87
tmem_issue,die_width_um,40.176
tmem_issue,die_height_um,187.92
tmem_issue,core_area_um2,7528.18
tmem_issue,core_width_um,40.176
tmem_issue,core_height_um,187.38
tmem_issue,placed_cells,16826
tmem_issue,cell_area_um2,2370.34
tmem_issue,macro_area_um2,702.24
tmem_issue,utilisation_pct,41.4876
tmem_issue,wire_length_um,112477
tmem_issue,vias,175765
tmem_issue,wire_length_M1_um,0
tmem_issue,wire_length_M2_um,17893.6
tmem_issue,wire_length_M3_um,52113.7
tmem_issue,wire_length_M4_um,18465.2
tmem_issue,wire_length_M5_um,24004.4
tmem_issue,wire_length_M6_um,0
tmem_issue,wire_length_M7_um,0
tmem_issue,wire_length_M8_um,0
tmem_issue,wire_length_M9_um,0
tmem_issue,wire_length_Pad_um,0
tmem_issue,router_violations,0
tmem_issue,power_mw,25.5915
tmem_issue,internal_power_mw,18.1832
tmem_issue,switching_power_mw,0.996796
tmem_issue,leakage_power_mw,0.411547
tmem_issue,clock_power_mw,1.87389
tmem_issue,sequential_power_mw,1.0056
tmem_issue,combinational_power_mw,0.175375
tmem_issue,macro_power_mw,22.5367
tmem_issue,pad_power_mw,0
tmem_issue,workload_ns,1723.5
tmem_issue,workload_energy_nj,44.107
tmem_issue,ir_drop_pct,0.494714
tmem_issue,ir_drop_mv,3.463
tmem_issue,drc_violations,0
tmem_issue,drc_stock_markers,15966
tmem_issue,wire_capacitance_SS_pf,19.9466
tmem_issue,wire_capacitance_TT_pf,19.9466
tmem_issue,wire_capacitance_FF_pf,19.9466
tmem_issue,setup_slack_func_SS_ns,0.003611
tmem_issue,hold_slack_func_SS_ns,0.018714
tmem_issue,setup_slack_func_TT_ns,0.049027
tmem_issue,hold_slack_func_TT_ns,0.008471
tmem_issue,setup_slack_func_FF_ns,0.072143
tmem_issue,hold_slack_func_FF_ns,0.002929
tmem_issue,setup_slack_shift_SS_ns,7.16556
tmem_issue,hold_slack_shift_SS_ns,0.018714
tmem_issue,setup_slack_shift_TT_ns,7.3583
tmem_issue,hold_slack_shift_TT_ns,0.008471
tmem_issue,setup_slack_shift_FF_ns,7.46131
tmem_issue,hold_slack_shift_FF_ns,0.002929
tmem_issue,period_ns,1
tmem_issue,period_clk_ns,1
tmem_issue,setup_slack_ns,0.003611
tmem_issue,hold_slack_ns,0.002929
tmem_issue,clock_arrival_clk_func_SS_ns,0.282596
tmem_issue,clock_arrival_clk_func_TT_ns,0.202933
tmem_issue,clock_arrival_clk_func_FF_ns,0.158604
tmem_issue,clock_arrival_clk_shift_SS_ns,0.282596
tmem_issue,clock_arrival_clk_shift_TT_ns,0.202933
tmem_issue,clock_arrival_clk_shift_FF_ns,0.158604
tmem_issue,clock_latency_ns,0.282596
tmem_issue,clock_skew_ns,0.072124
tmem_issue,port_skew_ns,0.0494964
tmem_issue,clock_slew_ps,27.763
tmem_issue,timed_endpoints,12352
tmem_issue,exceptions,2
tmem_issue,excepted_endpoints,0
tmem_issue,all_levels_cells,12751
tmem,bench_read_latency_cycles,7
tmem,bench_min_read_latency_cycles,7
tmem,bench_max_read_latency_cycles,7
tmem,bench_stream_cycles,512
tmem,bench_min_stream_cycles,512
tmem,bench_max_stream_cycles,512
tmem,bench_stream_columns,128
tmem,bench_min_stream_columns,128
tmem,bench_max_stream_columns,128
tmem,bench_cycles,1724
tmem,bench_min_cycles,1724
tmem,bench_max_cycles,22977
tmem,rtl_simulation_s,4.378
tmem,lines_percent,100
tmem,branches_percent,100
tmem,mutants_percent,93.3333
tmem,control_mutants_percent,95
tmem,synth_cells,16513
tmem,logic_cells,15908
tmem,registers,6252
tmem,crossings,588
tmem,die_area_um2,110734
tmem,die_width_um,536.112
tmem,die_height_um,206.55
tmem,core_area_um2,110444
tmem,core_width_um,536.112
tmem,core_height_um,206.01
tmem,placed_cells,37192
tmem,cell_area_um2,4873.03
tmem,macro_area_um2,92628
tmem,utilisation_pct,88.5243
tmem,wire_length_um,195688
tmem,vias,305661
tmem,wire_length_M1_um,0
tmem,wire_length_M2_um,31450.8
tmem,wire_length_M3_um,74405.3
tmem,wire_length_M4_um,48161.7
tmem,wire_length_M5_um,17832.9
tmem,wire_length_M6_um,21552.3
tmem,wire_length_M7_um,2285.15
tmem,wire_length_M8_um,0
tmem,wire_length_M9_um,0
tmem,wire_length_Pad_um,0
tmem,router_violations,3
tmem,power_mw,373.679
tmem,internal_power_mw,11.8649
tmem,switching_power_mw,6.65831
tmem,leakage_power_mw,0.0293372
tmem,clock_power_mw,5.55598
tmem,sequential_power_mw,6.88327
tmem,combinational_power_mw,6.11333
tmem,macro_power_mw,355.126
tmem,pad_power_mw,0
tmem,workload_ns,1723.5
tmem,workload_energy_nj,644.036
tmem,ir_drop_pct,1.53943
tmem,ir_drop_mv,10.776
tmem,drc_violations,0
tmem,drc_stock_markers,457407
tmem,wire_capacitance_SS_pf,33.309
tmem,wire_capacitance_TT_pf,33.309
tmem,wire_capacitance_FF_pf,33.309
tmem,setup_slack_func_SS_ns,0.03446
tmem,hold_slack_func_SS_ns,0.000903
tmem,setup_slack_func_TT_ns,0.166107
tmem,hold_slack_func_TT_ns,-0.008692
tmem,setup_slack_func_FF_ns,0.221702
tmem,hold_slack_func_FF_ns,-0.015145
tmem,setup_slack_shift_SS_ns,0.261254
tmem,hold_slack_shift_SS_ns,0.000903
tmem,setup_slack_shift_TT_ns,0.444671
tmem,hold_slack_shift_TT_ns,-0.008692
tmem,setup_slack_shift_FF_ns,0.550895
tmem,hold_slack_shift_FF_ns,-0.015145
tmem,period_ns,1
tmem,period_clk_ns,1
tmem,period_reg_clk_ns,5
tmem,setup_slack_ns,0.03446
tmem,hold_slack_ns,-0.015145
tmem,clock_arrival_clk_func_SS_ns,0.688311
tmem,clock_arrival_reg_clk_func_SS_ns,0.0989066
tmem,clock_arrival_clk_func_TT_ns,0.518735
tmem,clock_arrival_reg_clk_func_TT_ns,0.0705429
tmem,clock_arrival_clk_func_FF_ns,0.420102
tmem,clock_arrival_reg_clk_func_FF_ns,0.0544663
tmem,clock_arrival_clk_shift_SS_ns,0.688311
tmem,clock_arrival_reg_clk_shift_SS_ns,0.0989066
tmem,clock_arrival_clk_shift_TT_ns,0.518735
tmem,clock_arrival_reg_clk_shift_TT_ns,0.0705429
tmem,clock_arrival_clk_shift_FF_ns,0.420102
tmem,clock_arrival_reg_clk_shift_FF_ns,0.0544663
tmem,clock_latency_ns,0.688311
tmem,clock_skew_ns,0.096748
tmem,port_skew_ns,0.0729569
tmem,clock_slew_ps,46.039
tmem,timed_endpoints,33266
tmem,exceptions,15
tmem,excepted_endpoints,448
tmem,max_delays_ns,5.4
tmem,all_levels_cells,139215
tmem,cycles_per_column,4
