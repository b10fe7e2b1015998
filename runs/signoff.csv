name,figure,value
change_slice_buffer,bench_cycles,14850
change_slice_buffer,bench_latency_cycles,17
change_slice_buffer,bench_lookups_per_cycle,2
change_slice_buffer,cell_area_um2,4264.56
change_slice_buffer,core_area_um2,18083.9
change_slice_buffer,die_area_um2,18681.1
change_slice_buffer,excepted_endpoints,8
change_slice_buffer,exceptions,8
change_slice_buffer,hold_slack_ns,0.003958
change_slice_buffer,max_delays_ns,0.671
change_slice_buffer,period_ns,0.671
change_slice_buffer,power_mw,71.4439
change_slice_buffer,setup_slack_ns,0.006928
change_slice_buffer,synth_cells,19201
change_slice_buffer,timed_endpoints,26878
change_slice_buffer,wire_length_um,266698
fte,bench_cycles,14850
fte,bench_latency_cycles,17
fte,bench_lookups_per_cycle,2
fte,cell_area_um2,1184.44
fte,core_area_um2,185707
fte,die_area_um2,186651
fte,excepted_endpoints,1292
fte,exceptions,20
fte,hold_slack_ns,0.008059
fte,max_delays_ns,0.671
fte,period_ns,0.671
fte,power_mw,346.757
fte,setup_slack_ns,0.028882
fte,synth_cells,3360
fte,timed_endpoints,8384
fte,wire_length_um,383110
fte_final,bench_cycles,14850
fte_final,bench_latency_cycles,17
fte_final,bench_lookups_per_cycle,2
fte_final,cell_area_um2,1370.87
fte_final,core_area_um2,185707
fte_final,die_area_um2,186651
fte_final,excepted_endpoints,1292
fte_final,exceptions,20
fte_final,hold_slack_ns,0.008019
fte_final,max_delays_ns,0.671
fte_final,period_ns,0.671
fte_final,power_mw,348.623
fte_final,setup_slack_ns,0.019288
fte_final,synth_cells,3343
fte_final,timed_endpoints,8416
fte_final,wire_length_um,386930
fte_front,bench_cycles,14850
fte_front,bench_latency_cycles,17
fte_front,bench_lookups_per_cycle,2
fte_front,cell_area_um2,8873.08
fte_front,core_area_um2,17729.3
fte_front,die_area_um2,18321.8
fte_front,excepted_endpoints,8
fte_front,exceptions,8
fte_front,hold_slack_ns,0.005838
fte_front,max_delays_ns,0.671
fte_front,period_ns,0.671
fte_front,power_mw,57.3769
fte_front,setup_slack_ns,0.00268
fte_front,synth_cells,39808
fte_front,timed_endpoints,58316
fte_front,wire_length_um,413063
fte_front_final,bench_cycles,14850
fte_front_final,bench_latency_cycles,17
fte_front_final,bench_lookups_per_cycle,2
fte_front_final,cell_area_um2,8966.16
fte_front_final,core_area_um2,17729.3
fte_front_final,die_area_um2,18321.8
fte_front_final,excepted_endpoints,8
fte_front_final,exceptions,8
fte_front_final,hold_slack_ns,0.005697
fte_front_final,max_delays_ns,0.671
fte_front_final,period_ns,0.671
fte_front_final,power_mw,58.3368
fte_front_final,setup_slack_ns,0.003109
fte_front_final,synth_cells,39493
fte_front_final,timed_endpoints,58316
fte_front_final,wire_length_um,419496
fte_slice,bench_cycles,14850
fte_slice,bench_latency_cycles,17
fte_slice,bench_lookups_per_cycle,2
fte_slice,cell_area_um2,3269.38
fte_slice,core_area_um2,18083.9
fte_slice,die_area_um2,18681.1
fte_slice,excepted_endpoints,8
fte_slice,exceptions,8
fte_slice,hold_slack_ns,0.01074
fte_slice,max_delays_ns,0.671
fte_slice,period_ns,0.671
fte_slice,power_mw,71.2432
fte_slice,setup_slack_ns,0.009301
fte_slice,synth_cells,14365
fte_slice,timed_endpoints,22030
fte_slice,wire_length_um,220284
fte_slice_final,bench_cycles,14850
fte_slice_final,bench_latency_cycles,17
fte_slice_final,bench_lookups_per_cycle,2
fte_slice_final,cell_area_um2,4264.58
fte_slice_final,core_area_um2,18083.9
fte_slice_final,die_area_um2,18681.1
fte_slice_final,excepted_endpoints,8
fte_slice_final,exceptions,8
fte_slice_final,hold_slack_ns,0.004747
fte_slice_final,max_delays_ns,0.671
fte_slice_final,period_ns,0.671
fte_slice_final,power_mw,71.4437
fte_slice_final,setup_slack_ns,0.01323
fte_slice_final,synth_cells,19201
fte_slice_final,timed_endpoints,26878
fte_slice_final,wire_length_um,266694
