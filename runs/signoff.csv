name,figure,value
triangle_me,bench_block_cycles,2196
triangle_me,cell_area_um2,4764.74
triangle_me,core_area_um2,20714
triangle_me,die_area_um2,21353.3
triangle_me,excepted_endpoints,8
triangle_me,exceptions,6
triangle_me,hold_slack_ns,0.010304
triangle_me,max_delays_ns,1
triangle_me,period_ns,1
triangle_me,power_mw,101.664
triangle_me,setup_slack_ns,0.044005
triangle_me,synth_cells,22202
triangle_me,timed_endpoints,26916
triangle_me,wire_length_um,316856
triangle_me-eco,bench_block_cycles,2196
triangle_me-eco,cell_area_um2,4769.72
triangle_me-eco,core_area_um2,20714
triangle_me-eco,die_area_um2,21353.3
triangle_me-eco,excepted_endpoints,8
triangle_me-eco,exceptions,6
triangle_me-eco,hold_slack_ns,0.010304
triangle_me-eco,max_delays_ns,1
triangle_me-eco,period_ns,1
triangle_me-eco,power_mw,101.677
triangle_me-eco,setup_slack_ns,0.044005
triangle_me-eco,synth_cells,22444
triangle_me-eco,timed_endpoints,26928
triangle_me-eco,wire_length_um,317852
triangle_me-metal,bench_block_cycles,2196
triangle_me-metal,cell_area_um2,4764.74
triangle_me-metal,core_area_um2,20714
triangle_me-metal,die_area_um2,21353.3
triangle_me-metal,excepted_endpoints,8
triangle_me-metal,exceptions,6
triangle_me-metal,hold_slack_ns,0.010304
triangle_me-metal,max_delays_ns,1
triangle_me-metal,period_ns,1
triangle_me-metal,power_mw,101.669
triangle_me-metal,setup_slack_ns,0.044005
triangle_me-metal,synth_cells,22302
triangle_me-metal,timed_endpoints,26930
triangle_me-metal,wire_length_um,317031
triangle_me_1g2,bench_block_cycles,2196
triangle_me_1g2,cell_area_um2,5051.68
triangle_me_1g2,core_area_um2,20714
triangle_me_1g2,die_area_um2,21353.3
triangle_me_1g2,excepted_endpoints,8
triangle_me_1g2,exceptions,6
triangle_me_1g2,hold_slack_ns,0.012739
triangle_me_1g2,max_delays_ns,1
triangle_me_1g2,period_ns,0.833
triangle_me_1g2,power_mw,122.549
triangle_me_1g2,setup_slack_ns,0.034251
triangle_me_1g2,synth_cells,24842
triangle_me_1g2,timed_endpoints,26916
triangle_me_1g2,wire_length_um,330865
triangle_me_compact,bench_block_cycles,2196
triangle_me_compact,cell_area_um2,4718.7
triangle_me_compact,core_area_um2,16487.3
triangle_me_compact,die_area_um2,17058.5
triangle_me_compact,excepted_endpoints,8
triangle_me_compact,exceptions,6
triangle_me_compact,hold_slack_ns,0.01411
triangle_me_compact,max_delays_ns,1
triangle_me_compact,period_ns,1
triangle_me_compact,power_mw,101.326
triangle_me_compact,setup_slack_ns,0.043381
triangle_me_compact,synth_cells,22202
triangle_me_compact,timed_endpoints,26916
triangle_me_compact,wire_length_um,297592
triangle_me_lp,bench_block_cycles,2196
triangle_me_lp,cell_area_um2,4818.03
triangle_me_lp,core_area_um2,20714
triangle_me_lp,die_area_um2,21353.3
triangle_me_lp,excepted_endpoints,8
triangle_me_lp,exceptions,6
triangle_me_lp,hold_slack_ns,0.011409
triangle_me_lp,max_delays_ns,1
triangle_me_lp,period_ns,1
triangle_me_lp,power_mw,83.1918
triangle_me_lp,setup_slack_ns,0.041169
triangle_me_lp,synth_cells,22558
triangle_me_lp,timed_endpoints,26938
triangle_me_lp,wire_length_um,319205
triangle_me_w32,bench_block_cycles,2196
triangle_me_w32,cell_area_um2,4872.37
triangle_me_w32,core_area_um2,20714
triangle_me_w32,die_area_um2,21353.3
triangle_me_w32,excepted_endpoints,8
triangle_me_w32,exceptions,6
triangle_me_w32,hold_slack_ns,0.010625
triangle_me_w32,max_delays_ns,1
triangle_me_w32,period_ns,1
triangle_me_w32,power_mw,92.5546
triangle_me_w32,setup_slack_ns,0.039775
triangle_me_w32,synth_cells,22366
triangle_me_w32,timed_endpoints,27306
triangle_me_w32,wire_length_um,330483
