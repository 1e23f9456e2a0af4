name,figure,value
clarinet_srs,bench_power_from_ns,56142
clarinet_srs,bench_power_to_ns,71560
clarinet_srs,bench_region_cycles,2048
clarinet_srs,cell_area_um2,8280.1
clarinet_srs,core_area_um2,33641.3
clarinet_srs,die_area_um2,35278.9
clarinet_srs,excepted_endpoints,3140
clarinet_srs,exceptions,10
clarinet_srs,hold_slack_ns,0.011471
clarinet_srs,max_delays_ns,10.941
clarinet_srs,period_ns,0.941
clarinet_srs,power_mw,55.2885
clarinet_srs,setup_slack_ns,0.031968
clarinet_srs,synth_cells,38784
clarinet_srs,timed_endpoints,50846
clarinet_srs,wire_length_um,306068
clarinet_srs_eco1,bench_power_from_ns,56142
clarinet_srs_eco1,bench_power_to_ns,71560
clarinet_srs_eco1,bench_region_cycles,2048
clarinet_srs_eco1,cell_area_um2,8370.98
clarinet_srs_eco1,core_area_um2,33641.3
clarinet_srs_eco1,die_area_um2,35278.9
clarinet_srs_eco1,excepted_endpoints,3140
clarinet_srs_eco1,exceptions,10
clarinet_srs_eco1,hold_slack_ns,0.009373
clarinet_srs_eco1,max_delays_ns,10.941
clarinet_srs_eco1,period_ns,0.941
clarinet_srs_eco1,power_mw,55.3314
clarinet_srs_eco1,setup_slack_ns,0.031885
clarinet_srs_eco1,synth_cells,38977
clarinet_srs_eco1,timed_endpoints,50882
clarinet_srs_eco1,wire_length_um,310560
clarinet_srs_eco2,bench_power_from_ns,56142
clarinet_srs_eco2,bench_power_to_ns,71560
clarinet_srs_eco2,bench_region_cycles,2048
clarinet_srs_eco2,cell_area_um2,8370.98
clarinet_srs_eco2,core_area_um2,33641.3
clarinet_srs_eco2,die_area_um2,35278.9
clarinet_srs_eco2,excepted_endpoints,3144
clarinet_srs_eco2,exceptions,10
clarinet_srs_eco2,hold_slack_ns,0.009373
clarinet_srs_eco2,max_delays_ns,10.941
clarinet_srs_eco2,period_ns,0.941
clarinet_srs_eco2,power_mw,55.3348
clarinet_srs_eco2,setup_slack_ns,0.031885
clarinet_srs_eco2,synth_cells,39102
clarinet_srs_eco2,timed_endpoints,50894
clarinet_srs_eco2,wire_length_um,310871
clarinet_srs_eco3,bench_power_from_ns,56142
clarinet_srs_eco3,bench_power_to_ns,71560
clarinet_srs_eco3,bench_region_cycles,2048
clarinet_srs_eco3,cell_area_um2,8355.42
clarinet_srs_eco3,core_area_um2,33641.3
clarinet_srs_eco3,die_area_um2,35278.9
clarinet_srs_eco3,excepted_endpoints,3144
clarinet_srs_eco3,exceptions,10
clarinet_srs_eco3,hold_slack_ns,0.014386
clarinet_srs_eco3,max_delays_ns,10.941
clarinet_srs_eco3,period_ns,0.941
clarinet_srs_eco3,power_mw,54.9715
clarinet_srs_eco3,setup_slack_ns,0.017615
clarinet_srs_eco3,synth_cells,39102
clarinet_srs_eco3,timed_endpoints,50894
clarinet_srs_eco3,wire_length_um,310805
clarinet_srs_1200,bench_power_from_ns,52871
clarinet_srs_1200,bench_power_to_ns,66520
clarinet_srs_1200,bench_region_cycles,2048
clarinet_srs_1200,cell_area_um2,8548.39
clarinet_srs_1200,core_area_um2,33641.3
clarinet_srs_1200,die_area_um2,35278.9
clarinet_srs_1200,excepted_endpoints,3144
clarinet_srs_1200,exceptions,10
clarinet_srs_1200,hold_slack_ns,0.010116
clarinet_srs_1200,max_delays_ns,10.833
clarinet_srs_1200,period_ns,0.833
clarinet_srs_1200,power_mw,58.341
clarinet_srs_1200,setup_slack_ns,0.014166
clarinet_srs_1200,synth_cells,39758
clarinet_srs_1200,timed_endpoints,50886
clarinet_srs_1200,wire_length_um,312205
clarinet_srs_compact,bench_power_from_ns,56142
clarinet_srs_compact,bench_power_to_ns,71560
clarinet_srs_compact,bench_region_cycles,2048
clarinet_srs_compact,cell_area_um2,8416.16
clarinet_srs_compact,core_area_um2,27629.1
clarinet_srs_compact,die_area_um2,29115.1
clarinet_srs_compact,excepted_endpoints,3144
clarinet_srs_compact,exceptions,10
clarinet_srs_compact,hold_slack_ns,0.009961
clarinet_srs_compact,max_delays_ns,10.941
clarinet_srs_compact,period_ns,0.941
clarinet_srs_compact,power_mw,71.8723
clarinet_srs_compact,setup_slack_ns,0.019508
clarinet_srs_compact,synth_cells,39056
clarinet_srs_compact,timed_endpoints,51026
clarinet_srs_compact,wire_length_um,366956
