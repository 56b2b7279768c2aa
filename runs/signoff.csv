name,figure,value
pucch_rx,bench_harq_latency,67
pucch_rx,bench_rb_cycles,192
pucch_rx,cell_area_um2,6720.29
pucch_rx,core_area_um2,14132.5
pucch_rx,die_area_um2,90412
pucch_rx,excepted_endpoints,0
pucch_rx,exceptions,1
pucch_rx,hold_slack_ns,0.009256
pucch_rx,period_ns,0.941
pucch_rx,power_mw,174.79
pucch_rx,setup_slack_ns,0.051217
pucch_rx,synth_cells,32647
pucch_rx,timed_endpoints,45372
pucch_rx,wire_length_um,305145
pucch_slice,bench_harq_latency,67
pucch_slice,bench_rb_cycles,192
pucch_slice,cell_area_um2,4140.43
pucch_slice,core_area_um2,17636.7
pucch_slice,die_area_um2,18459.7
pucch_slice,excepted_endpoints,0
pucch_slice,exceptions,1
pucch_slice,hold_slack_ns,0.008469
pucch_slice,period_ns,0.941
pucch_slice,power_mw,40.4516
pucch_slice,setup_slack_ns,0.041996
pucch_slice,synth_cells,20180
pucch_slice,timed_endpoints,28549
pucch_slice,wire_length_um,158880
