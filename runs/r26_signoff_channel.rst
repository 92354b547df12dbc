R26 make signoff from an empty build folder with the crossing channel: SIGNOFF PASS, hold +0.003 ns
=================================================================================================

Run R26 was the first whole run of the crossing-channel floorplan (runs R23 to R25) with the stage margins derived on R24. It ran in a checkout of its own with an empty build folder. The record as written at the end of the run, with the tool's own lines:

::

   Command: make signoff THREADS=8 RECORD=--record, commit b9139eb, then a04c373 (the timing-model fix in
   views.tcl, committed before the views stage ran, so every file that the run read is a04c373's).
   04:31 to 05:36 (65 minutes): synthesis to the filled layout 22 minutes, ECO 15 minutes, views 2 minutes,
   sign-off run 23 minutes, own checks 3 minutes.

   Flow stages (slow corner)
     3_place                        -0.048 ns (ideal clocks)
     4_2_cts_repair                 +0.088 ns, margin 0.45 ns not reached (RSZ-0062)
     5_1_grt before repair          -5.435 ns, [INFO GRT-0018] Total wirelength: 2667499 um, overflow 0
     5_1_grt round 1                [INFO RSZ-0038] Inserted 367 buffers in 259 nets.   +0.138 ns
     5_1_grt round 2                [INFO RSZ-0038] Inserted 17 buffers in 22 nets.     +0.299 ns
     5_1_grt final                  +0.285 ns; hold +0.199 slow, +0.043 fast; clk 1.882 to 2.249 ns, skew 0.367 ns
     5_2_route                      [INFO DRT-0199] Number of violations = 8234, 1594, 1131, 20, 0; after the
                                    antenna repairs 201, 12, 4, 0, 2, 1, 0
                                    Total wire length = 2083731 um, TopMetal1 3158 um; vias 213482

   ECO
     eco: round 0: func setup 0.426 ns (0), hold -0.005 ns (1), slew 0, capacitance 0, fanout 7; shift setup
          2.510 ns (0), hold 0.071 ns (0), slew 0, capacitance 0, fanout 8; not clean after 1 min
     eco: round 1: func setup -0.021 ns (1), hold 0.003 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.528 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 1; not clean after 8 min
     eco: round 2: func setup 0.402 ns (0), hold 0.003 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.501 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 0; clean after 14 min

   Sign-off (signoff run -j 8 signoff/coypu_hcu.toml --record)
     PASS  every check (28 passed), drc in 1116 s
     N/A   lock (the checkout had no locked limits beside it), frozen, rebuilt, levels, faults,
           record (16 figures were written to runs/signoff.csv, not compared)
     figures: setup_slack_ns=0.40218 hold_slack_ns=0.002813 power_mw=35.873 cell_area_um2=5.0523e+05
              wire_length_um=2.0837e+06 placed_cells=32917 clock_latency_ns=1.965 clock_skew_ns=0.386
              ir_drop_pct=0.090
     SIGNOFF PASS coypu_hcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   Own checks: outline, clock (tree and final, slow and fast), current, topmetal2, correlation, margin, scan
   and reset all passed.
     margin: 7592 endpoints after extraction of the routed layout, worst 0.426 ns, 0 failing
     margin: global route: worst 0.285 ns; 210 near-critical, optimism median -0.430, 95 % -0.140,
             largest +0.300 ns; flow margin 0.300 ns, 7590 endpoints met it, 0 of them fail after extraction
     clock: slow clk: 3119 sinks, insertion 2.150 ns, skew 0.391 ns

Against R20, the routed layout before the ECO went from -0.071 to +0.426 ns, the wire from 2.350 to 2.084 m and TopMetal1 signal wire from 19,099 to 3,158 um. The margin check passed on a layout that the margins were not derived on. On it, the largest near-critical optimism at global route (+0.300 ns, ``u_bridge.response_data[11]/D``, net ``_11883_`` +0.248 ns) equals the global-route margin, and it again sits on a net of the bridge's read mux.

Two things in the ECO were weak. In round 0 the fanout repair and rerouting cost the rebuild engine's ``u_center.partial20[17]/D`` 0.5 ns (+0.49 to -0.021 ns), which round 1 repaired. And the last hold figure, +0.003 ns at ``u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[60]`` (fast corner), was counted clean. In both rounds repair_timing read that pin on its own estimate of the nets it had just changed and took it for +0.061 and +0.053 ns, so it never put a cell in front of it:

::

   [INFO RSZ-0046] Found 8 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.005 |  -0.005 | u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[60]
       final |       0 |       0 |            0 |    +0.0% |   0.061 |   0.000 | u_datapath.u_lane1.u_hist_ram.u_macro/B_DIN[14]

The ECO now counts a round clean only with 0.02 ns of hold left, and it puts a hold cell in front of every pin under that floor on the round's extraction, where the pin's setup slack is at least 0.5 ns (run R27).

R26 signed off, but its layout was replaced by R27's. The lock check did not run, because the run's checkout stood apart from the locked limits.
