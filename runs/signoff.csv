name,figure,value
coypu_hcu,bench_lane_hits_per_cycle,1
coypu_hcu,bench_latency_cycles,10
coypu_hcu,bench_rebuild_cycles,7638
coypu_hcu,cell_area_um2,507709
coypu_hcu,core_area_um2,2.04689e+06
coypu_hcu,die_area_um2,2.1733e+06
coypu_hcu,excepted_endpoints,1480
coypu_hcu,exceptions,17
coypu_hcu,hold_slack_ns,0.035877
coypu_hcu,max_delays_ns,8
coypu_hcu,period_ns,8.695
coypu_hcu,power_mw,35.8991
coypu_hcu,setup_slack_ns,0.186387
coypu_hcu,synth_cells,23589
coypu_hcu,timed_endpoints,17963
coypu_hcu,wire_length_um,2.0883e+06
coypu_hcu_125,bench_lane_hits_per_cycle,1
coypu_hcu_125,bench_latency_cycles,10
coypu_hcu_125,bench_rebuild_cycles,7990
coypu_hcu_125,cell_area_um2,525064
coypu_hcu_125,core_area_um2,2.04689e+06
coypu_hcu_125,die_area_um2,2.1733e+06
coypu_hcu_125,excepted_endpoints,1550
coypu_hcu_125,exceptions,17
coypu_hcu_125,hold_slack_ns,0.080037
coypu_hcu_125,max_delays_ns,8
coypu_hcu_125,period_ns,8
coypu_hcu_125,power_mw,38.8632
coypu_hcu_125,setup_slack_ns,0.177155
coypu_hcu_125,synth_cells,23804
coypu_hcu_125,timed_endpoints,18445
coypu_hcu_125,wire_length_um,1.89886e+06
coypu_hcu_eco1,bench_lane_hits_per_cycle,1
coypu_hcu_eco1,bench_latency_cycles,10
coypu_hcu_eco1,bench_rebuild_cycles,7638
coypu_hcu_eco1,cell_area_um2,509057
coypu_hcu_eco1,core_area_um2,2.04689e+06
coypu_hcu_eco1,die_area_um2,2.1733e+06
coypu_hcu_eco1,excepted_endpoints,1484
coypu_hcu_eco1,exceptions,17
coypu_hcu_eco1,hold_slack_ns,0.035875
coypu_hcu_eco1,max_delays_ns,8
coypu_hcu_eco1,period_ns,8.695
coypu_hcu_eco1,power_mw,35.9179
coypu_hcu_eco1,setup_slack_ns,0.07454
coypu_hcu_eco1,synth_cells,23561
coypu_hcu_eco1,timed_endpoints,17968
coypu_hcu_eco1,wire_length_um,2.10638e+06
coypu_hcu_eco2,bench_lane_hits_per_cycle,1
coypu_hcu_eco2,bench_latency_cycles,10
coypu_hcu_eco2,bench_rebuild_cycles,7638
coypu_hcu_eco2,cell_area_um2,517509
coypu_hcu_eco2,core_area_um2,2.04689e+06
coypu_hcu_eco2,die_area_um2,2.1733e+06
coypu_hcu_eco2,excepted_endpoints,1484
coypu_hcu_eco2,exceptions,17
coypu_hcu_eco2,hold_slack_ns,0.035823
coypu_hcu_eco2,max_delays_ns,8
coypu_hcu_eco2,period_ns,8.695
coypu_hcu_eco2,power_mw,35.9227
coypu_hcu_eco2,setup_slack_ns,0.165635
coypu_hcu_eco2,synth_cells,23561
coypu_hcu_eco2,timed_endpoints,17971
coypu_hcu_eco2,wire_length_um,2.11237e+06
coypu_hcu_eco3,bench_lane_hits_per_cycle,1
coypu_hcu_eco3,bench_latency_cycles,10
coypu_hcu_eco3,bench_rebuild_cycles,7638
coypu_hcu_eco3,cell_area_um2,517509
coypu_hcu_eco3,core_area_um2,2.04689e+06
coypu_hcu_eco3,die_area_um2,2.1733e+06
coypu_hcu_eco3,excepted_endpoints,1486
coypu_hcu_eco3,exceptions,17
coypu_hcu_eco3,hold_slack_ns,0.035441
coypu_hcu_eco3,max_delays_ns,8
coypu_hcu_eco3,period_ns,8.695
coypu_hcu_eco3,power_mw,35.9245
coypu_hcu_eco3,setup_slack_ns,0.165635
coypu_hcu_eco3,synth_cells,23931
coypu_hcu_eco3,timed_endpoints,17978
coypu_hcu_eco3,wire_length_um,2.11504e+06
coypu_hcu_lp,bench_lane_hits_per_cycle,1
coypu_hcu_lp,bench_latency_cycles,10
coypu_hcu_lp,bench_rebuild_cycles,7638
coypu_hcu_lp,cell_area_um2,562700
coypu_hcu_lp,core_area_um2,2.04689e+06
coypu_hcu_lp,die_area_um2,2.1733e+06
coypu_hcu_lp,excepted_endpoints,1506
coypu_hcu_lp,exceptions,17
coypu_hcu_lp,hold_slack_ns,0.054059
coypu_hcu_lp,max_delays_ns,8
coypu_hcu_lp,period_ns,8.695
coypu_hcu_lp,power_mw,15.5631
coypu_hcu_lp,setup_slack_ns,0.127258
coypu_hcu_lp,synth_cells,23702
coypu_hcu_lp,timed_endpoints,18336
coypu_hcu_lp,wire_length_um,1.96442e+06
