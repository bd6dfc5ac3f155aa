name,figure,value
gather_engine,bench_dense_cycles_per_line,1.9909
gather_engine,bench_scatter_reads_per_cycle,1
gather_engine,cell_area_um2,12337.9
gather_engine,core_area_um2,30423.4
gather_engine,die_area_um2,31979.9
gather_engine,excepted_endpoints,4
gather_engine,exceptions,6
gather_engine,hold_slack_ns,0.002655
gather_engine,max_delays_ns,1
gather_engine,period_ns,1
gather_engine,power_mw,113.228
gather_engine,setup_slack_ns,-0.043555
gather_engine,synth_cells,71756
gather_engine,timed_endpoints,57592
gather_engine,wire_length_um,774206
gather_engine_eco1,bench_dense_cycles_per_line,1.9909
gather_engine_eco1,bench_scatter_reads_per_cycle,1
gather_engine_eco1,cell_area_um2,12348.1
gather_engine_eco1,core_area_um2,30423.4
gather_engine_eco1,die_area_um2,31979.9
gather_engine_eco1,eco_cells,332
gather_engine_eco1,excepted_endpoints,4
gather_engine_eco1,exceptions,6
gather_engine_eco1,hold_slack_ns,0.002164
gather_engine_eco1,max_delays_ns,1
gather_engine_eco1,period_ns,1
gather_engine_eco1,power_mw,113.305
gather_engine_eco1,setup_slack_ns,-0.047288
gather_engine_eco1,synth_cells,72093
gather_engine_eco1,timed_endpoints,57612
gather_engine_eco1,wire_length_um,776788
gather_engine_eco2,bench_dense_cycles_per_line,1.9909
gather_engine_eco2,bench_scatter_reads_per_cycle,1
gather_engine_eco2,cell_area_um2,12340.6
gather_engine_eco2,core_area_um2,30423.4
gather_engine_eco2,die_area_um2,31979.9
gather_engine_eco2,eco_cells,28
gather_engine_eco2,excepted_endpoints,4
gather_engine_eco2,exceptions,6
gather_engine_eco2,hold_slack_ns,0.002655
gather_engine_eco2,max_delays_ns,1
gather_engine_eco2,period_ns,1
gather_engine_eco2,power_mw,113.232
gather_engine_eco2,setup_slack_ns,-0.043527
gather_engine_eco2,synth_cells,72110
gather_engine_eco2,timed_endpoints,57604
gather_engine_eco2,wire_length_um,774672
