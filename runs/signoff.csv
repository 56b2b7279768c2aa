name,figure,value
pucch_rx,bench_harq_latency,53
pucch_rx,bench_rb_cycles,192
pucch_rx,cell_area_um2,8334.41
pucch_rx,core_area_um2,16363.9
pucch_rx,die_area_um2,92648.3
pucch_rx,excepted_endpoints,0
pucch_rx,exceptions,1
pucch_rx,hold_slack_ns,0.009224
pucch_rx,period_ns,0.941
pucch_rx,power_mw,180.153
pucch_rx,setup_slack_ns,0.045224
pucch_rx,synth_cells,40448
pucch_rx,timed_endpoints,51654
pucch_rx,wire_length_um,385092
pucch_slice,bench_harq_latency,53
pucch_slice,bench_rb_cycles,192
pucch_slice,cell_area_um2,4090.19
pucch_slice,core_area_um2,17636.7
pucch_slice,die_area_um2,18459.7
pucch_slice,excepted_endpoints,0
pucch_slice,exceptions,1
pucch_slice,hold_slack_ns,0.008165
pucch_slice,period_ns,0.941
pucch_slice,power_mw,40.3314
pucch_slice,setup_slack_ns,0.049768
pucch_slice,synth_cells,20318
pucch_slice,timed_endpoints,28549
pucch_slice,wire_length_um,160072
