name,figure,value
hazard_engine,bench_frame_cycles,81032
hazard_engine,bench_latency_cycles,1912
hazard_engine,cell_area_um2,288889
hazard_engine,core_area_um2,9.37161e+06
hazard_engine,die_area_um2,9.5066e+06
hazard_engine,excepted_endpoints,380
hazard_engine,exceptions,6
hazard_engine,hold_slack_ns,0.066589
hazard_engine,max_delays_ns,29.082
hazard_engine,period_ns,8.47
hazard_engine,power_mw,231.68
hazard_engine,setup_slack_ns,1.83317
hazard_engine,synth_cells,8015
hazard_engine,timed_endpoints,13131
hazard_engine,wire_length_um,2.08807e+06
hazard_engine_eco1,bench_frame_cycles,81032
hazard_engine_eco1,bench_latency_cycles,1912
hazard_engine_eco1,cell_area_um2,288889
hazard_engine_eco1,core_area_um2,9.37161e+06
hazard_engine_eco1,die_area_um2,9.5066e+06
hazard_engine_eco1,excepted_endpoints,380
hazard_engine_eco1,exceptions,6
hazard_engine_eco1,hold_slack_ns,0.066589
hazard_engine_eco1,max_delays_ns,29.082
hazard_engine_eco1,period_ns,8.47
hazard_engine_eco1,power_mw,231.695
hazard_engine_eco1,setup_slack_ns,1.83317
hazard_engine_eco1,synth_cells,8015
hazard_engine_eco1,timed_endpoints,13131
hazard_engine_eco1,wire_length_um,2.08807e+06
hazard_strip,bench_frame_cycles,81032
hazard_strip,bench_latency_cycles,1912
hazard_strip,cell_area_um2,381367
hazard_strip,core_area_um2,1.66172e+06
hazard_strip,die_area_um2,1.7278e+06
hazard_strip,excepted_endpoints,0
hazard_strip,exceptions,4
hazard_strip,hold_slack_ns,0.053008
hazard_strip,period_ns,8.47
hazard_strip,power_mw,50.5469
hazard_strip,setup_slack_ns,0.415509
hazard_strip,synth_cells,16719
hazard_strip,timed_endpoints,14432
hazard_strip,wire_length_um,1.01767e+06
hazard_strip_eco1,bench_frame_cycles,81032
hazard_strip_eco1,bench_latency_cycles,1912
hazard_strip_eco1,cell_area_um2,381557
hazard_strip_eco1,core_area_um2,1.66172e+06
hazard_strip_eco1,die_area_um2,1.7278e+06
hazard_strip_eco1,excepted_endpoints,0
hazard_strip_eco1,exceptions,4
hazard_strip_eco1,hold_slack_ns,0.062318
hazard_strip_eco1,period_ns,8.47
hazard_strip_eco1,power_mw,52.3486
hazard_strip_eco1,setup_slack_ns,1.4113
hazard_strip_eco1,synth_cells,16835
hazard_strip_eco1,timed_endpoints,14306
hazard_strip_eco1,wire_length_um,1.00874e+06
