name,figure,value
dvu,bench_grants_per_kcycle,999
dvu,bench_slice_alone_grants_per_kcycle,400
dvu,cell_area_um2,5960.46
dvu,core_area_um2,87233.3
dvu,die_area_um2,87233.3
dvu,excepted_endpoints,700
dvu,exceptions,10
dvu,hold_slack_ns,0.00757
dvu,max_delays_ns,10.952
dvu,period_ns,0.952
dvu,power_mw,237.196
dvu,setup_slack_ns,0.019528
dvu,synth_cells,34052
dvu,timed_endpoints,56392
dvu,wire_length_um,494502
dvu_slice,bench_grants_per_kcycle,999
dvu_slice,bench_slice_alone_grants_per_kcycle,400
dvu_slice,cell_area_um2,9302.61
dvu_slice,core_area_um2,17703.2
dvu_slice,die_area_um2,18244.4
dvu_slice,excepted_endpoints,0
dvu_slice,exceptions,2
dvu_slice,hold_slack_ns,0.00844
dvu_slice,period_ns,0.952
dvu_slice,power_mw,53.484
dvu_slice,setup_slack_ns,0.015693
dvu_slice,synth_cells,61135
dvu_slice,timed_endpoints,80564
dvu_slice,wire_length_um,456998
