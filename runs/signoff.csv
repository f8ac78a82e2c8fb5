name,figure,value
triangle_me,bench_block_cycles,2196
triangle_me,cell_area_um2,5218.85
triangle_me,core_area_um2,20714
triangle_me,die_area_um2,21353.3
triangle_me,excepted_endpoints,16
triangle_me,exceptions,6
triangle_me,hold_slack_ns,0.012891
triangle_me,max_delays_ns,1
triangle_me,period_ns,1
triangle_me,power_mw,102.346
triangle_me,setup_slack_ns,0.022218
triangle_me,synth_cells,22311
triangle_me,timed_endpoints,26884
triangle_me,wire_length_um,313399
