name,figure,value
keighley_trc,bench_cycles,260537
keighley_trc,bench_halt_latency_cycles,3
keighley_trc,bench_records_per_cycle,1
keighley_trc,cell_area_um2,302359
keighley_trc,core_area_um2,5.75723e+06
keighley_trc,die_area_um2,5.8677e+06
keighley_trc,excepted_endpoints,4966
keighley_trc,exceptions,8
keighley_trc,hold_slack_ns,0.048628
keighley_trc,max_delays_ns,87.5
keighley_trc,period_ns,12.5
keighley_trc,power_mw,59.4696
keighley_trc,setup_slack_ns,0.786104
keighley_trc,synth_cells,21480
keighley_trc,timed_endpoints,23752
keighley_trc,wire_length_um,2.93099e+06
keighley_trc_100mhz,bench_cycles,260537
keighley_trc_100mhz,bench_halt_latency_cycles,3
keighley_trc_100mhz,bench_records_per_cycle,1
keighley_trc_100mhz,cell_area_um2,310032
keighley_trc_100mhz,core_area_um2,5.75723e+06
keighley_trc_100mhz,die_area_um2,5.8677e+06
keighley_trc_100mhz,excepted_endpoints,5090
keighley_trc_100mhz,exceptions,8
keighley_trc_100mhz,hold_slack_ns,0.051069
keighley_trc_100mhz,max_delays_ns,80
keighley_trc_100mhz,period_ns,10
keighley_trc_100mhz,power_mw,75.3193
keighley_trc_100mhz,setup_slack_ns,0.022998
keighley_trc_100mhz,synth_cells,21532
keighley_trc_100mhz,timed_endpoints,23882
keighley_trc_100mhz,wire_length_um,2.91706e+06
keighley_trc_compact,bench_cycles,260537
keighley_trc_compact,bench_halt_latency_cycles,3
keighley_trc_compact,bench_records_per_cycle,1
keighley_trc_compact,cell_area_um2,303366
keighley_trc_compact,core_area_um2,3.75941e+06
keighley_trc_compact,die_area_um2,3.84128e+06
keighley_trc_compact,excepted_endpoints,4974
keighley_trc_compact,exceptions,8
keighley_trc_compact,hold_slack_ns,0.050865
keighley_trc_compact,max_delays_ns,87.5
keighley_trc_compact,period_ns,12.5
keighley_trc_compact,power_mw,60.7061
keighley_trc_compact,setup_slack_ns,0.602284
keighley_trc_compact,synth_cells,21480
keighley_trc_compact,timed_endpoints,23773
keighley_trc_compact,wire_length_um,2.98519e+06
keighley_trc_eco,bench_cycles,260537
keighley_trc_eco,bench_halt_latency_cycles,3
keighley_trc_eco,bench_records_per_cycle,1
keighley_trc_eco,cell_area_um2,302359
keighley_trc_eco,core_area_um2,5.75723e+06
keighley_trc_eco,die_area_um2,5.8677e+06
keighley_trc_eco,eco_touched_share,0
keighley_trc_eco,excepted_endpoints,4966
keighley_trc_eco,exceptions,8
keighley_trc_eco,hold_slack_ns,0.048628
keighley_trc_eco,max_delays_ns,86.06
keighley_trc_eco,period_ns,12.02
keighley_trc_eco,power_mw,61.0401
keighley_trc_eco,setup_slack_ns,0.306104
keighley_trc_eco,synth_cells,21480
keighley_trc_eco,timed_endpoints,23752
keighley_trc_eco,wire_length_um,2.93099e+06
keighley_trc_metal_eco,bench_cycles,260559
keighley_trc_metal_eco,bench_halt_latency_cycles,3
keighley_trc_metal_eco,bench_records_per_cycle,1
keighley_trc_metal_eco,cell_area_um2,302359
keighley_trc_metal_eco,core_area_um2,5.75723e+06
keighley_trc_metal_eco,die_area_um2,5.8677e+06
keighley_trc_metal_eco,excepted_endpoints,4970
keighley_trc_metal_eco,exceptions,8
keighley_trc_metal_eco,hold_slack_ns,0.048868
keighley_trc_metal_eco,max_delays_ns,86.06
keighley_trc_metal_eco,metal_nets_rerouted,53
keighley_trc_metal_eco,period_ns,12.02
keighley_trc_metal_eco,power_mw,61.0444
keighley_trc_metal_eco,setup_slack_ns,0.306383
keighley_trc_metal_eco,synth_cells,21481
keighley_trc_metal_eco,timed_endpoints,23764
keighley_trc_metal_eco,wire_length_um,2.93554e+06
