name,figure,value
hazard_strip,bench_frame_cycles,81032
hazard_strip,bench_latency_cycles,1912
hazard_strip,cell_area_um2,380374
hazard_strip,core_area_um2,1.66172e+06
hazard_strip,die_area_um2,1.7278e+06
hazard_strip,excepted_endpoints,0
hazard_strip,exceptions,4
hazard_strip,hold_slack_ns,0.056114
hazard_strip,period_ns,8.47
hazard_strip,power_mw,52.3194
hazard_strip,setup_slack_ns,1.57933
hazard_strip,synth_cells,16835
hazard_strip,timed_endpoints,14306
hazard_strip,wire_length_um,1.00854e+06
