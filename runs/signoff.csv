name,figure,value
rdoq,bench_lanes,4
rdoq,bench_tu32_interval_cycles,258
rdoq,bench_tu32_latency_cycles,285
rdoq,cell_area_um2,20842
rdoq,core_area_um2,52722.4
rdoq,die_area_um2,54058.7
rdoq,excepted_endpoints,324
rdoq,exceptions,20
rdoq,hold_slack_ns,0.00388
rdoq,max_delays_ns,1
rdoq,period_ns,1
rdoq,power_mw,63.5082
rdoq,setup_slack_ns,0.002325
rdoq,synth_cells,136397
rdoq,timed_endpoints,84892
rdoq,tu32_interval_margin_cycles,30
rdoq,tu32_latency_margin_cycles,3
rdoq,wire_length_um,1.13243e+06
