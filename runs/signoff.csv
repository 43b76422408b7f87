name,figure,value
dvu_slice,bench_grants_per_kcycle,992
dvu_slice,cell_area_um2,8936.55
dvu_slice,core_area_um2,17703.2
dvu_slice,die_area_um2,18244.4
dvu_slice,excepted_endpoints,0
dvu_slice,exceptions,2
dvu_slice,hold_slack_ns,0.006055
dvu_slice,period_ns,0.952
dvu_slice,power_mw,30.0455
dvu_slice,setup_slack_ns,0.021027
dvu_slice,synth_cells,58476
dvu_slice,timed_endpoints,79820
dvu_slice,wire_length_um,462394
