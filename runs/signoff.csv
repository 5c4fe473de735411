name,figure,value
kvsu,bench_append_visible_cycles,5
kvsu,bench_cycles,4030
kvsu,bench_read_latency_max_cycles,5
kvsu,bench_read_latency_spread_cycles,0
kvsu,bench_stream_beats_per_cycle,4
kvsu,bench_sustained_from_ns,1368.9
kvsu,bench_sustained_to_ns,3143.2
kvsu,cell_area_um2,4576.4
kvsu,core_area_um2,159855
kvsu,die_area_um2,163035
kvsu,excepted_endpoints,16
kvsu,exceptions,5
kvsu,hold_slack_ns,0.007628
kvsu,max_delays_ns,1.8889
kvsu,period_ns,0.8889
kvsu,power_mw,297.07
kvsu,setup_slack_ns,0.090639
kvsu,synth_cells,16148
kvsu,timed_endpoints,39778
kvsu,wire_length_um,677169
kvsu_1250,bench_append_visible_cycles,5
kvsu_1250,bench_cycles,4030
kvsu_1250,bench_read_latency_max_cycles,5
kvsu_1250,bench_read_latency_spread_cycles,0
kvsu_1250,bench_stream_beats_per_cycle,4
kvsu_1250,bench_sustained_from_ns,1232
kvsu_1250,bench_sustained_to_ns,2828.8
kvsu_1250,cell_area_um2,4917.67
kvsu_1250,core_area_um2,159855
kvsu_1250,die_area_um2,163035
kvsu_1250,excepted_endpoints,16
kvsu_1250,exceptions,5
kvsu_1250,hold_slack_ns,0.008642
kvsu_1250,max_delays_ns,1.8
kvsu_1250,period_ns,0.8
kvsu_1250,power_mw,330.968
kvsu_1250,setup_slack_ns,0.036664
kvsu_1250,synth_cells,15967
kvsu_1250,timed_endpoints,39778
kvsu_1250,wire_length_um,687093
kvsu_bank,bench_append_visible_cycles,5
kvsu_bank,bench_cycles,4030
kvsu_bank,bench_read_latency_max_cycles,5
kvsu_bank,bench_read_latency_spread_cycles,0
kvsu_bank,bench_stream_beats_per_cycle,4
kvsu_bank,bench_sustained_from_ns,1368.9
kvsu_bank,bench_sustained_to_ns,3143.2
kvsu_bank,cell_area_um2,3266.23
kvsu_bank,core_area_um2,27527
kvsu_bank,die_area_um2,28889.4
kvsu_bank,excepted_endpoints,0
kvsu_bank,exceptions,1
kvsu_bank,hold_slack_ns,0.012044
kvsu_bank,period_ns,0.8889
kvsu_bank,power_mw,66.7638
kvsu_bank,setup_slack_ns,0.086022
kvsu_bank,synth_cells,12751
kvsu_bank,timed_endpoints,28869
kvsu_bank,wire_length_um,314161
kvsu_bank_1250,bench_append_visible_cycles,5
kvsu_bank_1250,bench_cycles,4030
kvsu_bank_1250,bench_read_latency_max_cycles,5
kvsu_bank_1250,bench_read_latency_spread_cycles,0
kvsu_bank_1250,bench_stream_beats_per_cycle,4
kvsu_bank_1250,bench_sustained_from_ns,1232
kvsu_bank_1250,bench_sustained_to_ns,2828.8
kvsu_bank_1250,cell_area_um2,3400.62
kvsu_bank_1250,core_area_um2,27527
kvsu_bank_1250,die_area_um2,28889.4
kvsu_bank_1250,excepted_endpoints,0
kvsu_bank_1250,exceptions,1
kvsu_bank_1250,hold_slack_ns,0.008163
kvsu_bank_1250,period_ns,0.8
kvsu_bank_1250,power_mw,74.18
kvsu_bank_1250,setup_slack_ns,0.034612
kvsu_bank_1250,synth_cells,12752
kvsu_bank_1250,timed_endpoints,28869
kvsu_bank_1250,wire_length_um,333237
kvsu_eco1,bench_append_visible_cycles,5
kvsu_eco1,bench_cycles,4030
kvsu_eco1,bench_read_latency_max_cycles,5
kvsu_eco1,bench_read_latency_spread_cycles,0
kvsu_eco1,bench_stream_beats_per_cycle,4
kvsu_eco1,bench_sustained_from_ns,1368.9
kvsu_eco1,bench_sustained_to_ns,3143.2
kvsu_eco1,cell_area_um2,4609.69
kvsu_eco1,core_area_um2,159855
kvsu_eco1,die_area_um2,163035
kvsu_eco1,excepted_endpoints,16
kvsu_eco1,exceptions,5
kvsu_eco1,hold_slack_ns,0.005207
kvsu_eco1,max_delays_ns,1.8889
kvsu_eco1,period_ns,0.8889
kvsu_eco1,power_mw,298.18
kvsu_eco1,setup_slack_ns,0.053168
kvsu_eco1,synth_cells,16188
kvsu_eco1,timed_endpoints,39783
kvsu_eco1,wire_length_um,641926
kvsu_eco2,bench_append_visible_cycles,5
kvsu_eco2,bench_cycles,4030
kvsu_eco2,bench_read_latency_max_cycles,5
kvsu_eco2,bench_read_latency_spread_cycles,0
kvsu_eco2,bench_stream_beats_per_cycle,4
kvsu_eco2,bench_sustained_from_ns,1368.9
kvsu_eco2,bench_sustained_to_ns,3143.2
kvsu_eco2,cell_area_um2,4385.3
kvsu_eco2,core_area_um2,159855
kvsu_eco2,die_area_um2,163035
kvsu_eco2,excepted_endpoints,16
kvsu_eco2,exceptions,5
kvsu_eco2,hold_slack_ns,0.00655
kvsu_eco2,max_delays_ns,1.8889
kvsu_eco2,period_ns,0.8889
kvsu_eco2,power_mw,296.479
kvsu_eco2,setup_slack_ns,0.088102
kvsu_eco2,synth_cells,16017
kvsu_eco2,timed_endpoints,39783
kvsu_eco2,wire_length_um,676938
