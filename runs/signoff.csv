name,figure,value
fte_front,bench_cycles,14850
fte_front,bench_latency_cycles,17
fte_front,bench_lookups_per_cycle,2
fte_front,cell_area_um2,8909.71
fte_front,core_area_um2,17729.3
fte_front,die_area_um2,18321.8
fte_front,excepted_endpoints,8
fte_front,exceptions,8
fte_front,hold_slack_ns,0.002449
fte_front,max_delays_ns,0.671
fte_front,period_ns,0.671
fte_front,power_mw,59.7318
fte_front,setup_slack_ns,0.002786
fte_front,synth_cells,39808
fte_front,timed_endpoints,59278
fte_front,wire_length_um,423953
fte_slice,bench_cycles,14850
fte_slice,bench_latency_cycles,17
fte_slice,bench_lookups_per_cycle,2
fte_slice,cell_area_um2,3212.63
fte_slice,core_area_um2,18083.9
fte_slice,die_area_um2,18681.1
fte_slice,excepted_endpoints,8
fte_slice,exceptions,8
fte_slice,hold_slack_ns,0.007654
fte_slice,max_delays_ns,0.671
fte_slice,period_ns,0.671
fte_slice,power_mw,71.0866
fte_slice,setup_slack_ns,0.011924
fte_slice,synth_cells,14365
fte_slice,timed_endpoints,22030
fte_slice,wire_length_um,220993
