name,figure,value
pcr_slice,bench_slice_in_per_kcycle,498
pcr_slice,bench_slice_out_per_kcycle,498
pcr_slice,cell_area_um2,6357.43
pcr_slice,core_area_um2,17163.1
pcr_slice,die_area_um2,19053.1
pcr_slice,excepted_endpoints,0
pcr_slice,exceptions,2
pcr_slice,hold_slack_ns,0.014888
pcr_slice,period_ns,1.111
pcr_slice,power_mw,86.2116
pcr_slice,setup_slack_ns,0.053895
pcr_slice,synth_cells,35360
pcr_slice,timed_endpoints,35584
pcr_slice,wire_length_um,325057
pcr_top,bench_cycles,17969
pcr_top,bench_due_to_egress_cycles,8
pcr_top,bench_egress_per_kcycle,999
pcr_top,bench_ingress_per_kcycle,1000
pcr_top,cell_area_um2,4853.71
pcr_top,core_area_um2,95529.3
pcr_top,die_area_um2,97310.7
pcr_top,excepted_endpoints,217
pcr_top,exceptions,14
pcr_top,hold_slack_ns,0.000291
pcr_top,max_delays_ns,1.111
pcr_top,period_ns,10
pcr_top,power_mw,364.375
pcr_top,setup_slack_ns,0.028873
pcr_top,synth_cells,24610
pcr_top,timed_endpoints,29176
pcr_top,wire_length_um,209915
