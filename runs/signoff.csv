name,figure,value
coypu_hcu,bench_lane_hits_per_cycle,1
coypu_hcu,bench_latency_cycles,10
coypu_hcu,bench_rebuild_cycles,7638
coypu_hcu,cell_area_um2,505240
coypu_hcu,core_area_um2,2.04689e+06
coypu_hcu,die_area_um2,2.1733e+06
coypu_hcu,excepted_endpoints,1480
coypu_hcu,exceptions,17
coypu_hcu,hold_slack_ns,0.027402
coypu_hcu,max_delays_ns,8
coypu_hcu,period_ns,8.695
coypu_hcu,power_mw,35.8737
coypu_hcu,setup_slack_ns,0.40226
coypu_hcu,synth_cells,23589
coypu_hcu,timed_endpoints,17963
coypu_hcu,wire_length_um,2.08377e+06
