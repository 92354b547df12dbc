R20 third whole run: make signoff from an empty build folder, recorded
=====================================================================

The record as written at the end of the run, with the tool's own lines:

::

   Command: make signoff THREADS=8 RECORD=--record, commit 310049b, with build/flow, build/synth,
   build/platform, build/views and build/checks moved away first. 01:16 to 02:14 (58 minutes): synthesis to the
   filled layout 29 minutes, ECO 8 minutes, views 1 minute, sign-off run 20 minutes, own checks.

   Flow stages: every figure equal to run R19's up to the end of the ECO
     5_1_grt before repair -13.091 ns, after round 1 -0.213 ns, after round 2 +0.101 ns; overflow 0
     eco: round 0: func setup -0.071 ns (1), hold 0.022 ns (0), slew 3, capacitance 0, fanout 5; shift setup
          1.879 ns (0), hold 0.033 ns (0), slew 3, capacitance 0, fanout 5; not clean after 1 min
     eco: round 0 touched 22 nets, 11 wires removed for rerouting
     eco: round 1: func setup 0.105 ns (0), hold 0.023 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          1.879 ns (0), hold 0.090 ns (0), slew 0, capacitance 0, fanout 0; clean after 7 min
     [INFO DPL-0001] Placed 67232 filler instances.
     eco: 67232 fill cells in the final rows
     Total wire length = 2349664 um, TopMetal1 19259 um; Total number of vias = 218204

   Sign-off (signoff run -j 8 signoff/coypu_hcu.toml --record)
     PASS  every check from lock to goals (29 passed; N/A: frozen, rebuilt, levels, faults), drc in 1030 s
     FAIL  record       0 of 1 items passed, 0 s
             fail pending/*: nothing fails under the pending row coypu_hcu:record: remove the row
     figures: bench_latency_cycles=10 bench_lane_hits_per_cycle=1 bench_rebuild_cycles=7638 synth_cells=23589
              die_area_um2=2.1733e+06 core_area_um2=2.0469e+06 cell_area_um2=5.1317e+05 wire_length_um=2.3497e+06
              power_mw=35.956 period_ns=8.695 setup_slack_ns=0.10494 hold_slack_ns=0.022787
              timed_endpoints=17964 exceptions=17 excepted_endpoints=1482 max_delays_ns=8
     SIGNOFF FAIL coypu_hcu (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   The run wrote runs/signoff.csv. Its only failure is the pending row that waited for that file.

   Own checks (make own-checks)
     pass  outline (ratio 1.2997, starting utilization 52.00 %), clock on the final layout at slow and fast,
           current, topmetal2, scan (every chain shifts its pattern intact), reset (no output unknown)
     pass  correlation: R per-layer values over extraction, median net 1.000 (quartiles 0.999 and 1.001);
           C median net 0.998 (quartiles 0.876 and 1.155)
     pass  margin: 0 endpoints met the placement (0.100 ns), clock-tree (0.200 ns) or global-route (0.100 ns)
           margin and fail after extraction; worst after extraction +0.105 ns
     FAIL  clock on the clock-tree database, slow and fast: could not run
           (Error: clock.tcl, 53 can't read "extraction(wire_rc)": no such variable); the check now reads the
           flow's settings, and run again on this database it passes:
           clock: slow clk: 3119 sinks, insertion 2.383 ns, skew 0.317 ns
           clock: fast clk: 3119 sinks, insertion 1.294 ns, skew 0.290 ns
