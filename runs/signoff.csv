name,figure,value
freeland_lb,bench_glookups_per_s,3.401
freeland_lb,cell_area_um2,2975.18
freeland_lb,core_area_um2,116412
freeland_lb,die_area_um2,116412
freeland_lb,excepted_endpoints,348
freeland_lb,exceptions,10
freeland_lb,hold_slack_ns,0.008376
freeland_lb,max_delays_ns,11.176
freeland_lb,period_ns,1.176
freeland_lb,power_mw,193.324
freeland_lb,setup_slack_ns,0.098023
freeland_lb,synth_cells,13499
freeland_lb,timed_endpoints,14202
freeland_lb,wire_length_um,250148
freeland_lb_b0,bench_glookups_per_s,3.401
freeland_lb_b0,cell_area_um2,2975.18
freeland_lb_b0,core_area_um2,116412
freeland_lb_b0,die_area_um2,116412
freeland_lb_b0,excepted_endpoints,348
freeland_lb_b0,exceptions,10
freeland_lb_b0,hold_slack_ns,0.008376
freeland_lb_b0,max_delays_ns,11.176
freeland_lb_b0,period_ns,1.176
freeland_lb_b0,power_mw,193.941
freeland_lb_b0,setup_slack_ns,0.097502
freeland_lb_b0,synth_cells,13303
freeland_lb_b0,timed_endpoints,14204
freeland_lb_b0,wire_length_um,250469
freeland_lb_c0,bench_glookups_per_s,4
freeland_lb_c0,cell_area_um2,3118.82
freeland_lb_c0,core_area_um2,116412
freeland_lb_c0,die_area_um2,116412
freeland_lb_c0,excepted_endpoints,348
freeland_lb_c0,exceptions,10
freeland_lb_c0,hold_slack_ns,0.013481
freeland_lb_c0,max_delays_ns,11
freeland_lb_c0,period_ns,1
freeland_lb_c0,power_mw,202.215
freeland_lb_c0,setup_slack_ns,0.018417
freeland_lb_c0,synth_cells,13442
freeland_lb_c0,timed_endpoints,14242
freeland_lb_c0,wire_length_um,256021
freeland_lb_d0,bench_glookups_per_s,2.551
freeland_lb_d0,cell_area_um2,2679.77
freeland_lb_d0,core_area_um2,99772.4
freeland_lb_d0,die_area_um2,99772.4
freeland_lb_d0,excepted_endpoints,348
freeland_lb_d0,exceptions,10
freeland_lb_d0,hold_slack_ns,0.00931
freeland_lb_d0,max_delays_ns,11.176
freeland_lb_d0,period_ns,1.176
freeland_lb_d0,power_mw,150.058
freeland_lb_d0,setup_slack_ns,0.111482
freeland_lb_d0,synth_cells,12954
freeland_lb_d0,timed_endpoints,13710
freeland_lb_d0,wire_length_um,223356
lb_slice,bench_glookups_per_s,3.401
lb_slice,cell_area_um2,4803.95
lb_slice,core_area_um2,12182.5
lb_slice,die_area_um2,12182.5
lb_slice,excepted_endpoints,308
lb_slice,exceptions,6
lb_slice,hold_slack_ns,0.006152
lb_slice,max_delays_ns,11.176
lb_slice,period_ns,1.176
lb_slice,power_mw,23.2517
lb_slice,setup_slack_ns,0.042332
lb_slice,synth_cells,27223
lb_slice,timed_endpoints,29562
lb_slice,wire_length_um,152757
lb_slice_b0,bench_glookups_per_s,3.401
lb_slice_b0,cell_area_um2,4803.95
lb_slice_b0,core_area_um2,12182.5
lb_slice_b0,die_area_um2,12182.5
lb_slice_b0,excepted_endpoints,308
lb_slice_b0,exceptions,6
lb_slice_b0,hold_slack_ns,0.006152
lb_slice_b0,max_delays_ns,11.176
lb_slice_b0,period_ns,1.176
lb_slice_b0,power_mw,23.326
lb_slice_b0,setup_slack_ns,0.042952
lb_slice_b0,synth_cells,26184
lb_slice_b0,timed_endpoints,29562
lb_slice_b0,wire_length_um,153988
lb_slice_c0,bench_glookups_per_s,4
lb_slice_c0,cell_area_um2,4685.46
lb_slice_c0,core_area_um2,12182.5
lb_slice_c0,die_area_um2,12182.5
lb_slice_c0,excepted_endpoints,308
lb_slice_c0,exceptions,6
lb_slice_c0,hold_slack_ns,0.006176
lb_slice_c0,max_delays_ns,11
lb_slice_c0,period_ns,1
lb_slice_c0,power_mw,24.192
lb_slice_c0,setup_slack_ns,0.034676
lb_slice_c0,synth_cells,26403
lb_slice_c0,timed_endpoints,29562
lb_slice_c0,wire_length_um,153311
lb_slice_d0,bench_glookups_per_s,2.551
lb_slice_d0,cell_area_um2,4384.95
lb_slice_d0,core_area_um2,10349.3
lb_slice_d0,die_area_um2,10349.3
lb_slice_d0,excepted_endpoints,308
lb_slice_d0,exceptions,6
lb_slice_d0,hold_slack_ns,0.007699
lb_slice_d0,max_delays_ns,11.176
lb_slice_d0,period_ns,1.176
lb_slice_d0,power_mw,17.9708
lb_slice_d0,setup_slack_ns,0.104259
lb_slice_d0,synth_cells,23728
lb_slice_d0,timed_endpoints,27044
lb_slice_d0,wire_length_um,143549
