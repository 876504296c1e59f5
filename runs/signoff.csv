name,figure,value
rdoq,bench_lanes,4
rdoq,bench_tu32_interval_cycles,258
rdoq,bench_tu32_latency_cycles,285
rdoq,cell_area_um2,20550.5
rdoq,core_area_um2,52722.4
rdoq,die_area_um2,54058.7
rdoq,excepted_endpoints,324
rdoq,exceptions,20
rdoq,hold_slack_ns,-0.007069
rdoq,max_delays_ns,1
rdoq,period_ns,1
rdoq,power_mw,64.9529
rdoq,setup_slack_ns,-0.122789
rdoq,synth_cells,132683
rdoq,timed_endpoints,84878
rdoq,tu32_interval_margin_cycles,30
rdoq,tu32_latency_margin_cycles,3
rdoq,wire_length_um,1.09567e+06
