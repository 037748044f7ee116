name,figure,value
freeland_lb,bench_glookups_per_s,3.401
freeland_lb,cell_area_um2,2965.5
freeland_lb,core_area_um2,116412
freeland_lb,die_area_um2,116412
freeland_lb,excepted_endpoints,348
freeland_lb,exceptions,10
freeland_lb,hold_slack_ns,0.008592
freeland_lb,max_delays_ns,11.176
freeland_lb,period_ns,1.176
freeland_lb,power_mw,193.495
freeland_lb,setup_slack_ns,0.081011
freeland_lb,synth_cells,13330
freeland_lb,timed_endpoints,14202
freeland_lb,wire_length_um,243524
freeland_lb_b0,bench_glookups_per_s,3.401
freeland_lb_b0,cell_area_um2,2965.5
freeland_lb_b0,core_area_um2,116412
freeland_lb_b0,die_area_um2,116412
freeland_lb_b0,excepted_endpoints,348
freeland_lb_b0,exceptions,10
freeland_lb_b0,hold_slack_ns,0.008592
freeland_lb_b0,max_delays_ns,11.176
freeland_lb_b0,period_ns,1.176
freeland_lb_b0,power_mw,194.155
freeland_lb_b0,setup_slack_ns,0.079116
freeland_lb_b0,synth_cells,13389
freeland_lb_b0,timed_endpoints,14204
freeland_lb_b0,wire_length_um,243825
freeland_lb_c0,bench_glookups_per_s,4
freeland_lb_c0,cell_area_um2,3169.47
freeland_lb_c0,core_area_um2,116412
freeland_lb_c0,die_area_um2,116412
freeland_lb_c0,excepted_endpoints,348
freeland_lb_c0,exceptions,10
freeland_lb_c0,hold_slack_ns,0.007345
freeland_lb_c0,max_delays_ns,11
freeland_lb_c0,period_ns,1
freeland_lb_c0,power_mw,205.633
freeland_lb_c0,setup_slack_ns,0.016292
freeland_lb_c0,synth_cells,13376
freeland_lb_c0,timed_endpoints,14242
freeland_lb_c0,wire_length_um,254109
freeland_lb_d0,bench_glookups_per_s,2.551
freeland_lb_d0,cell_area_um2,2684.79
freeland_lb_d0,core_area_um2,99772.4
freeland_lb_d0,die_area_um2,99772.4
freeland_lb_d0,excepted_endpoints,348
freeland_lb_d0,exceptions,10
freeland_lb_d0,hold_slack_ns,0.007593
freeland_lb_d0,max_delays_ns,11.176
freeland_lb_d0,period_ns,1.176
freeland_lb_d0,power_mw,149.9
freeland_lb_d0,setup_slack_ns,0.124112
freeland_lb_d0,synth_cells,12922
freeland_lb_d0,timed_endpoints,13710
freeland_lb_d0,wire_length_um,227862
lb_slice,bench_glookups_per_s,3.401
lb_slice,cell_area_um2,4781.74
lb_slice,core_area_um2,12182.5
lb_slice,die_area_um2,12182.5
lb_slice,excepted_endpoints,308
lb_slice,exceptions,6
lb_slice,hold_slack_ns,0.007474
lb_slice,max_delays_ns,11.176
lb_slice,period_ns,1.176
lb_slice,power_mw,23.2816
lb_slice,setup_slack_ns,0.055466
lb_slice,synth_cells,26689
lb_slice,timed_endpoints,29514
lb_slice,wire_length_um,158730
lb_slice_b0,bench_glookups_per_s,3.401
lb_slice_b0,cell_area_um2,4781.74
lb_slice_b0,core_area_um2,12182.5
lb_slice_b0,die_area_um2,12182.5
lb_slice_b0,excepted_endpoints,308
lb_slice_b0,exceptions,6
lb_slice_b0,hold_slack_ns,0.007474
lb_slice_b0,max_delays_ns,11.176
lb_slice_b0,period_ns,1.176
lb_slice_b0,power_mw,23.3614
lb_slice_b0,setup_slack_ns,0.054891
lb_slice_b0,synth_cells,25649
lb_slice_b0,timed_endpoints,29514
lb_slice_b0,wire_length_um,160150
lb_slice_c0,bench_glookups_per_s,4
lb_slice_c0,cell_area_um2,4736.55
lb_slice_c0,core_area_um2,12182.5
lb_slice_c0,die_area_um2,12182.5
lb_slice_c0,excepted_endpoints,308
lb_slice_c0,exceptions,6
lb_slice_c0,hold_slack_ns,0.006936
lb_slice_c0,max_delays_ns,11
lb_slice_c0,period_ns,1
lb_slice_c0,power_mw,24.6038
lb_slice_c0,setup_slack_ns,0.033019
lb_slice_c0,synth_cells,22377
lb_slice_c0,timed_endpoints,29514
lb_slice_c0,wire_length_um,155829
lb_slice_d0,bench_glookups_per_s,2.551
lb_slice_d0,cell_area_um2,4334.09
lb_slice_d0,core_area_um2,10349.3
lb_slice_d0,die_area_um2,10349.3
lb_slice_d0,excepted_endpoints,308
lb_slice_d0,exceptions,6
lb_slice_d0,hold_slack_ns,0.008945
lb_slice_d0,max_delays_ns,11.176
lb_slice_d0,period_ns,1.176
lb_slice_d0,power_mw,17.9466
lb_slice_d0,setup_slack_ns,0.153325
lb_slice_d0,synth_cells,20697
lb_slice_d0,timed_endpoints,26996
lb_slice_d0,wire_length_um,144602
