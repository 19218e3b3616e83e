name,figure,value
hsb_head,bench_row_cycles,116
hsb_head,cell_area_um2,485336
hsb_head,core_area_um2,1.33617e+06
hsb_head,die_area_um2,1.36485e+06
hsb_head,excepted_endpoints,592
hsb_head,exceptions,16
hsb_head,hold_slack_ns,0.026261
hsb_head,max_delays_ns,8.695
hsb_head,period_ns,8.695
hsb_head,power_mw,7.87735
hsb_head,setup_slack_ns,0.087872
hsb_head,synth_cells,17209
hsb_head,timed_endpoints,21421
hsb_head,wire_length_um,1.3972e+06
hsb_top,bench_row_cycles,116
hsb_top,cell_area_um2,338373
hsb_top,core_area_um2,1.03438e+07
hsb_top,die_area_um2,1.03932e+07
hsb_top,excepted_endpoints,386
hsb_top,exceptions,12
hsb_top,hold_slack_ns,0.061112
hsb_top,max_delays_ns,8.695
hsb_top,period_ns,8.695
hsb_top,power_mw,39.0395
hsb_top,setup_slack_ns,0.084392
hsb_top,synth_cells,7144
hsb_top,timed_endpoints,17294
hsb_top,wire_length_um,2.89189e+06
