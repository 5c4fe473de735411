name,figure,value
kvsu,bench_append_visible_cycles,5
kvsu,bench_cycles,4030
kvsu,bench_read_latency_max_cycles,5
kvsu,bench_read_latency_spread_cycles,0
kvsu,bench_stream_beats_per_cycle,4
kvsu,bench_sustained_from_ns,1368.9
kvsu,bench_sustained_to_ns,3143.2
kvsu,cell_area_um2,4753.02
kvsu,core_area_um2,159855
kvsu,die_area_um2,163035
kvsu,excepted_endpoints,16
kvsu,exceptions,5
kvsu,hold_slack_ns,0.004665
kvsu,max_delays_ns,1.8889
kvsu,period_ns,0.8889
kvsu,power_mw,309.836
kvsu,setup_slack_ns,0.046848
kvsu,synth_cells,16022
kvsu,timed_endpoints,39780
kvsu,wire_length_um,595176
kvsu_bank,bench_append_visible_cycles,5
kvsu_bank,bench_cycles,4030
kvsu_bank,bench_read_latency_max_cycles,5
kvsu_bank,bench_read_latency_spread_cycles,0
kvsu_bank,bench_stream_beats_per_cycle,4
kvsu_bank,bench_sustained_from_ns,1368.9
kvsu_bank,bench_sustained_to_ns,3143.2
kvsu_bank,cell_area_um2,3688.36
kvsu_bank,core_area_um2,27527
kvsu_bank,die_area_um2,28889.4
kvsu_bank,excepted_endpoints,0
kvsu_bank,exceptions,1
kvsu_bank,hold_slack_ns,0.000371
kvsu_bank,period_ns,0.8889
kvsu_bank,power_mw,69.7171
kvsu_bank,setup_slack_ns,0.022091
kvsu_bank,synth_cells,12739
kvsu_bank,timed_endpoints,28861
kvsu_bank,wire_length_um,326872
