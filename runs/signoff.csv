name,figure,value
pucch_rx,bench_harq_latency,67
pucch_rx,bench_rb_cycles,192
pucch_rx,cell_area_um2,6220.97
pucch_rx,core_area_um2,13147.2
pucch_rx,die_area_um2,89045.1
pucch_rx,excepted_endpoints,0
pucch_rx,exceptions,1
pucch_rx,hold_slack_ns,0.009418
pucch_rx,period_ns,0.941
pucch_rx,power_mw,124.276
pucch_rx,setup_slack_ns,0.044242
pucch_rx,synth_cells,28708
pucch_rx,timed_endpoints,44620
pucch_rx,wire_length_um,256844
pucch_slice,bench_harq_latency,67
pucch_slice,bench_rb_cycles,192
pucch_slice,cell_area_um2,4170.81
pucch_slice,core_area_um2,17545.5
pucch_slice,die_area_um2,18371
pucch_slice,excepted_endpoints,0
pucch_slice,exceptions,1
pucch_slice,hold_slack_ns,0.008327
pucch_slice,period_ns,0.941
pucch_slice,power_mw,27.9029
pucch_slice,setup_slack_ns,0.052835
pucch_slice,synth_cells,19863
pucch_slice,timed_endpoints,28570
pucch_slice,wire_length_um,157993
