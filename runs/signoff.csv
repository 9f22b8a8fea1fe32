name,figure,value
pcr_slice,bench_gapped_backlog_cycles_per_release,2.3
pcr_slice,bench_slice_in_per_kcycle,498
pcr_slice,bench_slice_out_per_kcycle,498
pcr_slice,cell_area_um2,6355.63
pcr_slice,core_area_um2,17163.1
pcr_slice,die_area_um2,19053.1
pcr_slice,excepted_endpoints,0
pcr_slice,exceptions,2
pcr_slice,hold_slack_ns,0.016523
pcr_slice,period_ns,1.111
pcr_slice,power_mw,86.1836
pcr_slice,setup_slack_ns,0.044094
pcr_slice,synth_cells,35648
pcr_slice,timed_endpoints,35692
pcr_slice,wire_length_um,308398
pcr_slice_c32,bench_gapped_backlog_cycles_per_release,2.3
pcr_slice_c32,bench_slice_in_per_kcycle,499
pcr_slice_c32,bench_slice_out_per_kcycle,499
pcr_slice_c32,cell_area_um2,7464.46
pcr_slice_c32,core_area_um2,18759.7
pcr_slice_c32,die_area_um2,20690.3
pcr_slice_c32,excepted_endpoints,0
pcr_slice_c32,exceptions,2
pcr_slice_c32,hold_slack_ns,0.016817
pcr_slice_c32,period_ns,1.111
pcr_slice_c32,power_mw,86.2869
pcr_slice_c32,setup_slack_ns,0.045184
pcr_slice_c32,synth_cells,40070
pcr_slice_c32,timed_endpoints,41534
pcr_slice_c32,wire_length_um,363376
pcr_slice_c32_eco,bench_gapped_backlog_cycles_per_release,2.3
pcr_slice_c32_eco,bench_slice_in_per_kcycle,499
pcr_slice_c32_eco,bench_slice_out_per_kcycle,499
pcr_slice_c32_eco,cell_area_um2,7492.97
pcr_slice_c32_eco,core_area_um2,18759.7
pcr_slice_c32_eco,die_area_um2,20690.3
pcr_slice_c32_eco,excepted_endpoints,0
pcr_slice_c32_eco,exceptions,2
pcr_slice_c32_eco,hold_slack_ns,0.016687
pcr_slice_c32_eco,period_ns,1.111
pcr_slice_c32_eco,power_mw,86.2673
pcr_slice_c32_eco,setup_slack_ns,0.043784
pcr_slice_c32_eco,synth_cells,41488
pcr_slice_c32_eco,timed_endpoints,41520
pcr_slice_c32_eco,wire_length_um,361177
pcr_slice_eco,bench_gapped_backlog_cycles_per_release,2.3
pcr_slice_eco,bench_slice_in_per_kcycle,499
pcr_slice_eco,bench_slice_out_per_kcycle,499
pcr_slice_eco,cell_area_um2,6406.6
pcr_slice_eco,core_area_um2,17163.1
pcr_slice_eco,die_area_um2,19053.1
pcr_slice_eco,excepted_endpoints,0
pcr_slice_eco,exceptions,2
pcr_slice_eco,hold_slack_ns,0.016559
pcr_slice_eco,period_ns,1.111
pcr_slice_eco,power_mw,86.3804
pcr_slice_eco,setup_slack_ns,0.041443
pcr_slice_eco,synth_cells,35777
pcr_slice_eco,timed_endpoints,35836
pcr_slice_eco,wire_length_um,328537
pcr_top,bench_cycles,17969
pcr_top,bench_due_to_egress_cycles,8
pcr_top,bench_egress_per_kcycle,999
pcr_top,bench_ingress_per_kcycle,1000
pcr_top,cell_area_um2,4740.29
pcr_top,core_area_um2,95529.3
pcr_top,die_area_um2,97310.7
pcr_top,excepted_endpoints,217
pcr_top,exceptions,14
pcr_top,hold_slack_ns,0.01902
pcr_top,max_delays_ns,1.111
pcr_top,period_ns,10
pcr_top,power_mw,364.309
pcr_top,setup_slack_ns,0.029094
pcr_top,synth_cells,24661
pcr_top,timed_endpoints,29176
pcr_top,wire_length_um,203640
pcr_top_c32,bench_cycles,17969
pcr_top_c32,bench_due_to_egress_cycles,8
pcr_top_c32,bench_egress_per_kcycle,999
pcr_top_c32,bench_ingress_per_kcycle,1000
pcr_top_c32,cell_area_um2,4873.04
pcr_top_c32,core_area_um2,102261
pcr_top_c32,die_area_um2,104126
pcr_top_c32,excepted_endpoints,216
pcr_top_c32,exceptions,14
pcr_top_c32,hold_slack_ns,0.017541
pcr_top_c32,max_delays_ns,1.111
pcr_top_c32,period_ns,10
pcr_top_c32,power_mw,365.119
pcr_top_c32,setup_slack_ns,0.031901
pcr_top_c32,synth_cells,24750
pcr_top_c32,timed_endpoints,29367
pcr_top_c32,wire_length_um,209211
pcr_top_c32_eco,bench_cycles,17969
pcr_top_c32_eco,bench_due_to_egress_cycles,8
pcr_top_c32_eco,bench_egress_per_kcycle,999
pcr_top_c32_eco,bench_ingress_per_kcycle,1000
pcr_top_c32_eco,cell_area_um2,4849.56
pcr_top_c32_eco,core_area_um2,102261
pcr_top_c32_eco,die_area_um2,104126
pcr_top_c32_eco,excepted_endpoints,217
pcr_top_c32_eco,exceptions,14
pcr_top_c32_eco,hold_slack_ns,0.017801
pcr_top_c32_eco,max_delays_ns,1.111
pcr_top_c32_eco,period_ns,10
pcr_top_c32_eco,power_mw,365.008
pcr_top_c32_eco,setup_slack_ns,0.033308
pcr_top_c32_eco,synth_cells,24677
pcr_top_c32_eco,timed_endpoints,29344
pcr_top_c32_eco,wire_length_um,210371
pcr_top_eco,bench_cycles,17969
pcr_top_eco,bench_due_to_egress_cycles,8
pcr_top_eco,bench_egress_per_kcycle,999
pcr_top_eco,bench_ingress_per_kcycle,1000
pcr_top_eco,cell_area_um2,4740.29
pcr_top_eco,core_area_um2,95529.3
pcr_top_eco,die_area_um2,97310.7
pcr_top_eco,excepted_endpoints,217
pcr_top_eco,exceptions,14
pcr_top_eco,hold_slack_ns,0.01902
pcr_top_eco,max_delays_ns,1.111
pcr_top_eco,period_ns,10
pcr_top_eco,power_mw,365.097
pcr_top_eco,setup_slack_ns,0.029094
pcr_top_eco,synth_cells,24661
pcr_top_eco,timed_endpoints,29176
pcr_top_eco,wire_length_um,203640
