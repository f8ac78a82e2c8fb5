name,figure,value
triangle_me,bench_block_cycles,2196
triangle_me,cell_area_um2,4922.32
triangle_me,core_area_um2,20714
triangle_me,die_area_um2,21353.3
triangle_me,excepted_endpoints,8
triangle_me,exceptions,6
triangle_me,hold_slack_ns,0.005715
triangle_me,max_delays_ns,1
triangle_me,period_ns,1
triangle_me,power_mw,102.119
triangle_me,setup_slack_ns,0.032325
triangle_me,synth_cells,21945
triangle_me,timed_endpoints,26884
triangle_me,wire_length_um,322806
triangle_me-eco,bench_block_cycles,2196
triangle_me-eco,cell_area_um2,4926.79
triangle_me-eco,core_area_um2,20714
triangle_me-eco,die_area_um2,21353.3
triangle_me-eco,excepted_endpoints,8
triangle_me-eco,exceptions,6
triangle_me-eco,hold_slack_ns,0.005715
triangle_me-eco,max_delays_ns,1
triangle_me-eco,period_ns,1
triangle_me-eco,power_mw,102.129
triangle_me-eco,setup_slack_ns,0.032325
triangle_me-eco,synth_cells,22455
triangle_me-eco,timed_endpoints,26896
triangle_me-eco,wire_length_um,323610
