name,figure,value
dvu,bench_grants_per_kcycle,992
dvu,cell_area_um2,5569.02
dvu,core_area_um2,87233.3
dvu,die_area_um2,87233.3
dvu,excepted_endpoints,732
dvu,exceptions,10
dvu,hold_slack_ns,0.01025
dvu,max_delays_ns,10.952
dvu,period_ns,0.952
dvu,power_mw,133.368
dvu,setup_slack_ns,0.071312
dvu,synth_cells,33185
dvu,timed_endpoints,55304
dvu,wire_length_um,366449
dvu_slice,bench_grants_per_kcycle,999
dvu_slice,cell_area_um2,9088.65
dvu_slice,core_area_um2,17703.2
dvu_slice,die_area_um2,18244.4
dvu_slice,excepted_endpoints,0
dvu_slice,exceptions,2
dvu_slice,hold_slack_ns,0.007707
dvu_slice,period_ns,0.952
dvu_slice,power_mw,30.4399
dvu_slice,setup_slack_ns,0.018819
dvu_slice,synth_cells,59695
dvu_slice,timed_endpoints,79828
dvu_slice,wire_length_um,530758
