name,figure,value
freeland_lb,bench_glookups_per_s,3.401
freeland_lb,cell_area_um2,2930.51
freeland_lb,core_area_um2,116412
freeland_lb,die_area_um2,116412
freeland_lb,excepted_endpoints,348
freeland_lb,exceptions,10
freeland_lb,hold_slack_ns,0.006053
freeland_lb,max_delays_ns,11.176
freeland_lb,period_ns,1.176
freeland_lb,power_mw,190.78
freeland_lb,setup_slack_ns,0.039474
freeland_lb,synth_cells,13294
freeland_lb,timed_endpoints,14202
freeland_lb,wire_length_um,251546
freeland_lb_b0,bench_glookups_per_s,3.401
freeland_lb_b0,cell_area_um2,2930.51
freeland_lb_b0,core_area_um2,116412
freeland_lb_b0,die_area_um2,116412
freeland_lb_b0,excepted_endpoints,348
freeland_lb_b0,exceptions,10
freeland_lb_b0,hold_slack_ns,0.006052
freeland_lb_b0,max_delays_ns,11.176
freeland_lb_b0,period_ns,1.176
freeland_lb_b0,power_mw,191.372
freeland_lb_b0,setup_slack_ns,0.039474
freeland_lb_b0,synth_cells,13451
freeland_lb_b0,timed_endpoints,14204
freeland_lb_b0,wire_length_um,251987
freeland_lb_c0,bench_glookups_per_s,4
freeland_lb_c0,cell_area_um2,3161.53
freeland_lb_c0,core_area_um2,116412
freeland_lb_c0,die_area_um2,116412
freeland_lb_c0,excepted_endpoints,348
freeland_lb_c0,exceptions,10
freeland_lb_c0,hold_slack_ns,0.004615
freeland_lb_c0,max_delays_ns,11
freeland_lb_c0,period_ns,1
freeland_lb_c0,power_mw,205.599
freeland_lb_c0,setup_slack_ns,0.013409
freeland_lb_c0,synth_cells,13343
freeland_lb_c0,timed_endpoints,14242
freeland_lb_c0,wire_length_um,256356
freeland_lb_d0,bench_glookups_per_s,2.551
freeland_lb_d0,cell_area_um2,2677.66
freeland_lb_d0,core_area_um2,99772.4
freeland_lb_d0,die_area_um2,99772.4
freeland_lb_d0,excepted_endpoints,348
freeland_lb_d0,exceptions,10
freeland_lb_d0,hold_slack_ns,0.007802
freeland_lb_d0,max_delays_ns,11.176
freeland_lb_d0,period_ns,1.176
freeland_lb_d0,power_mw,149.712
freeland_lb_d0,setup_slack_ns,0.133043
freeland_lb_d0,synth_cells,13045
freeland_lb_d0,timed_endpoints,13710
freeland_lb_d0,wire_length_um,226375
lb_slice,bench_glookups_per_s,3.401
lb_slice,cell_area_um2,4694.77
lb_slice,core_area_um2,12182.5
lb_slice,die_area_um2,12182.5
lb_slice,excepted_endpoints,308
lb_slice,exceptions,6
lb_slice,hold_slack_ns,0.006266
lb_slice,max_delays_ns,11.176
lb_slice,period_ns,1.176
lb_slice,power_mw,22.9493
lb_slice,setup_slack_ns,0.045497
lb_slice,synth_cells,26505
lb_slice,timed_endpoints,29562
lb_slice,wire_length_um,155563
lb_slice_b0,bench_glookups_per_s,3.401
lb_slice_b0,cell_area_um2,4694.77
lb_slice_b0,core_area_um2,12182.5
lb_slice_b0,die_area_um2,12182.5
lb_slice_b0,excepted_endpoints,308
lb_slice_b0,exceptions,6
lb_slice_b0,hold_slack_ns,0.006266
lb_slice_b0,max_delays_ns,11.176
lb_slice_b0,period_ns,1.176
lb_slice_b0,power_mw,23.0215
lb_slice_b0,setup_slack_ns,0.044933
lb_slice_b0,synth_cells,26372
lb_slice_b0,timed_endpoints,29562
lb_slice_b0,wire_length_um,156838
lb_slice_c0,bench_glookups_per_s,4
lb_slice_c0,cell_area_um2,4796.37
lb_slice_c0,core_area_um2,12182.5
lb_slice_c0,die_area_um2,12182.5
lb_slice_c0,excepted_endpoints,308
lb_slice_c0,exceptions,6
lb_slice_c0,hold_slack_ns,0.004263
lb_slice_c0,max_delays_ns,11
lb_slice_c0,period_ns,1
lb_slice_c0,power_mw,24.6131
lb_slice_c0,setup_slack_ns,0.026384
lb_slice_c0,synth_cells,26541
lb_slice_c0,timed_endpoints,29562
lb_slice_c0,wire_length_um,153288
lb_slice_d0,bench_glookups_per_s,2.551
lb_slice_d0,cell_area_um2,4366.77
lb_slice_d0,core_area_um2,10349.3
lb_slice_d0,die_area_um2,10349.3
lb_slice_d0,excepted_endpoints,308
lb_slice_d0,exceptions,6
lb_slice_d0,hold_slack_ns,0.006805
lb_slice_d0,max_delays_ns,11.176
lb_slice_d0,period_ns,1.176
lb_slice_d0,power_mw,17.9235
lb_slice_d0,setup_slack_ns,0.141697
lb_slice_d0,synth_cells,23875
lb_slice_d0,timed_endpoints,27044
lb_slice_d0,wire_length_um,143145
