name,figure,value
keighley_trc,bench_cycles,260537
keighley_trc,bench_halt_latency_cycles,3
keighley_trc,bench_records_per_cycle,1
keighley_trc,cell_area_um2,300871
keighley_trc,core_area_um2,5.75723e+06
keighley_trc,die_area_um2,5.8677e+06
keighley_trc,excepted_endpoints,4930
keighley_trc,exceptions,8
keighley_trc,hold_slack_ns,0.10346
keighley_trc,max_delays_ns,87.5
keighley_trc,period_ns,12.5
keighley_trc,power_mw,59.2959
keighley_trc,setup_slack_ns,1.86719
keighley_trc,synth_cells,21467
keighley_trc,timed_endpoints,23721
keighley_trc,wire_length_um,2.82996e+06
