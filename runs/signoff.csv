name,figure,value
pucch_rx,bench_harq_latency,67
pucch_rx,bench_rb_cycles,192
pucch_rx,cell_area_um2,6837.01
pucch_rx,core_area_um2,14207.5
pucch_rx,die_area_um2,90107.7
pucch_rx,excepted_endpoints,0
pucch_rx,exceptions,1
pucch_rx,hold_slack_ns,0.008094
pucch_rx,period_ns,0.941
pucch_rx,power_mw,125.137
pucch_rx,setup_slack_ns,0.051371
pucch_rx,synth_cells,32647
pucch_rx,timed_endpoints,45372
pucch_rx,wire_length_um,299399
pucch_slice,bench_harq_latency,67
pucch_slice,bench_rb_cycles,192
pucch_slice,cell_area_um2,4170.81
pucch_slice,core_area_um2,17545.5
pucch_slice,die_area_um2,18371
pucch_slice,excepted_endpoints,0
pucch_slice,exceptions,1
pucch_slice,hold_slack_ns,0.008327
pucch_slice,period_ns,0.941
pucch_slice,power_mw,28.055
pucch_slice,setup_slack_ns,0.052835
pucch_slice,synth_cells,19863
pucch_slice,timed_endpoints,28570
pucch_slice,wire_length_um,157993
