name,figure,value
triangle_me,bench_block_cycles,2196
triangle_me,cell_area_um2,4717.74
triangle_me,core_area_um2,20714
triangle_me,die_area_um2,21353.3
triangle_me,excepted_endpoints,8
triangle_me,exceptions,6
triangle_me,hold_slack_ns,0.010643
triangle_me,max_delays_ns,1
triangle_me,period_ns,1
triangle_me,power_mw,101.581
triangle_me,setup_slack_ns,0.037114
triangle_me,synth_cells,21945
triangle_me,timed_endpoints,26884
triangle_me,wire_length_um,315270
triangle_me-eco,bench_block_cycles,2196
triangle_me-eco,cell_area_um2,4722.71
triangle_me-eco,core_area_um2,20714
triangle_me-eco,die_area_um2,21353.3
triangle_me-eco,excepted_endpoints,8
triangle_me-eco,exceptions,6
triangle_me-eco,hold_slack_ns,0.010643
triangle_me-eco,max_delays_ns,1
triangle_me-eco,period_ns,1
triangle_me-eco,power_mw,101.595
triangle_me-eco,setup_slack_ns,0.037114
triangle_me-eco,synth_cells,22455
triangle_me-eco,timed_endpoints,26896
triangle_me-eco,wire_length_um,316221
triangle_me-metal,bench_block_cycles,2196
triangle_me-metal,cell_area_um2,4717.74
triangle_me-metal,core_area_um2,20714
triangle_me-metal,die_area_um2,21353.3
triangle_me-metal,excepted_endpoints,8
triangle_me-metal,exceptions,6
triangle_me-metal,hold_slack_ns,0.010643
triangle_me-metal,max_delays_ns,1
triangle_me-metal,period_ns,1
triangle_me-metal,power_mw,101.587
triangle_me-metal,setup_slack_ns,0.037114
triangle_me-metal,synth_cells,22572
triangle_me-metal,timed_endpoints,26898
triangle_me-metal,wire_length_um,315543
triangle_me_1g2,bench_block_cycles,2196
triangle_me_1g2,cell_area_um2,5038.37
triangle_me_1g2,core_area_um2,20714
triangle_me_1g2,die_area_um2,21353.3
triangle_me_1g2,excepted_endpoints,8
triangle_me_1g2,exceptions,6
triangle_me_1g2,hold_slack_ns,0.014479
triangle_me_1g2,max_delays_ns,1
triangle_me_1g2,period_ns,0.833
triangle_me_1g2,power_mw,122.504
triangle_me_1g2,setup_slack_ns,0.036431
triangle_me_1g2,synth_cells,24748
triangle_me_1g2,timed_endpoints,26884
triangle_me_1g2,wire_length_um,333349
triangle_me_compact,bench_block_cycles,2196
triangle_me_compact,cell_area_um2,4691.55
triangle_me_compact,core_area_um2,16487.3
triangle_me_compact,die_area_um2,17058.5
triangle_me_compact,excepted_endpoints,8
triangle_me_compact,exceptions,6
triangle_me_compact,hold_slack_ns,0.014071
triangle_me_compact,max_delays_ns,1
triangle_me_compact,period_ns,1
triangle_me_compact,power_mw,101.266
triangle_me_compact,setup_slack_ns,0.041384
triangle_me_compact,synth_cells,21945
triangle_me_compact,timed_endpoints,26884
triangle_me_compact,wire_length_um,308577
triangle_me_lp,bench_block_cycles,2196
triangle_me_lp,cell_area_um2,4827.37
triangle_me_lp,core_area_um2,20714
triangle_me_lp,die_area_um2,21353.3
triangle_me_lp,excepted_endpoints,8
triangle_me_lp,exceptions,6
triangle_me_lp,hold_slack_ns,0.012877
triangle_me_lp,max_delays_ns,1
triangle_me_lp,period_ns,1
triangle_me_lp,power_mw,83.1959
triangle_me_lp,setup_slack_ns,0.04091
triangle_me_lp,synth_cells,22449
triangle_me_lp,timed_endpoints,26906
triangle_me_lp,wire_length_um,319401
triangle_me_w32,bench_block_cycles,2196
triangle_me_w32,cell_area_um2,4827.74
triangle_me_w32,core_area_um2,20714
triangle_me_w32,die_area_um2,21353.3
triangle_me_w32,excepted_endpoints,8
triangle_me_w32,exceptions,6
triangle_me_w32,hold_slack_ns,0.013244
triangle_me_w32,max_delays_ns,1
triangle_me_w32,period_ns,1
triangle_me_w32,power_mw,92.5417
triangle_me_w32,setup_slack_ns,0.038322
triangle_me_w32,synth_cells,22217
triangle_me_w32,timed_endpoints,27274
triangle_me_w32,wire_length_um,328608
