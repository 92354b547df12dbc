R19 calibrated wire parasitics: flow rebuilt to the routed, filled layout
========================================================================

The record as written at the end of the run, with the tool's own lines:

::

   Changes against R16: per-layer wire R and C fitted on R17's routed layout against the kit's extraction
   (flow/coypu_hcu/wire_rc.tcl, capacitance x1.12 slow, x0.88 fast); global-route repair with the typical
   corner loaded and scan_en/test_mode free of case analysis during repair_design; global-route setup margin
   0.1 ns (was 0.05). Commit fbaa16c, make finish THREADS=8, 00:04 to 00:30 (26 minutes).

   Calibration trial on R16's database (flow/checks/stage_timing.tcl on build/flow/5_1_grt.odb, slow corner)
     platform values:    the flow's own global-route report read clk +0.017 ns
     calibrated values:  wns max -2.20 (extracted after R16's detailed route: -2.165 ns)

   Stage                         setup clk   setup hclk   hold slow   hold typ   hold fast   other
   3_place (ideal)               +0.069      +7.149
   4_1_cts                       -1.457      +7.655                                          clk 2.203-2.516 ns, skew 0.313
   4_2_cts_repair                +0.131      +3.394                                          clk 2.169-2.502 ns, skew 0.333
   4_cts (shift hold)                                     +0.225                 +0.100
   5_1_grt before repair         -13.091     +3.164       -0.053      -0.067     -0.129      overflow 0 (34.18 % usage)
   5_1_grt                       +0.101      +3.085       +0.297      +0.170     +0.077      clk 1.848-2.289 ns, skew 0.440
   6_1_finish extracted (slow)   -0.071                                                      1 endpoint below 0

   5_1_grt tool lines
     round 1: [INFO RSZ-0038] Inserted 738 buffers in 487 nets.  [INFO RSZ-0051] Resized 130 instances
     round 2: [INFO RSZ-0038] Inserted 9 buffers in 16 nets.     [INFO RSZ-0051] Resized 5 instances
     worst path before repair: u_bridge.access_address[3] -> u_bridge.response_data[4], _37468_ (sg13g2_nor2_1)
     driving 0.547 pF at 6.96 ns slew: the readback net detours around the center-line macros
   5_2_route tool lines (13 minutes)
     [INFO DRT-0199]   Number of violations = 10121, 1730, 1300, 66, 12, 12, 2 (x6), 0
     Total wire length = 2349469 um, TopMetal1 19099 um; Total number of vias = 218161
     antenna: 2 repair rounds after detailed routing, then [INFO ANT-0002] Found 0 net violations.
   6_1_finish, extracted with the kit's rules in a separate session, capacitance x1.12 (stage_timing.tcl)
     wns max -0.07, tns max -0.07; u_bridge.response_data[8]/D -0.0711, the next +0.0270
     (u_datapath.u_rebuild.snapshot_word[10]/D)

   Per-layer values on this layout (flow/checks/correlation.py on 6_1_finish.def and its extraction)
     R per-layer values over extraction, median net 1.000 (quartiles 0.999 and 1.001)
     C per-layer values over extraction, median net 0.998 (quartiles 0.876 and 1.155)
     global-route estimate at typical, C median by net size: 2.089 (under 2 fF), 1.437 (2-5), 1.224 (5-10),
     1.181 (10-20), 1.102 (20-50), 0.972 (50-100), 0.948 (100-200), 0.938 (200-500 fF)

   ECO in rounds (flow/coypu_hcu/eco.tcl as then written, 6 threads, on a copy of this 6_1_finish.odb)
     eco: round 0: func setup -0.071 ns (1), hold 0.022 ns (0), slew 3, capacitance 0, fanout 5; shift setup
          1.879 ns (0), hold 0.033 ns (0), slew 3, capacitance 0, fanout 5; not clean after 1 min
     eco: round 0 touched 22 nets, 11 wires removed for rerouting
     eco: round 1: func setup 0.105 ns (0), hold 0.023 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          1.879 ns (0), hold 0.090 ns (0), slew 0, capacitance 0, fanout 0; clean after 9 min
     [INFO DPL-0001] Placed 0 filler instances.   (the final fill; see below)

   Sign-off on that trial layout (signoff run -D flow=... --out of its own, 8 jobs)
     PASS every check but these; slack, electrical and sdc failed only on their old pending rows:
     FAIL  drc  rule/NW.b: 2109 markers, rule/pSD.b: 114 markers
     OPEN  record (no row in runs/signoff.csv)
     figures: setup_slack_ns=0.10494 hold_slack_ns=0.022787 power_mw=35.956 cell_area_um2=5.1317e+05
              wire_length_um=2.3497e+06
   The DRC markers come from empty row segments: the final fill placed no cell, because the placer still held
   the fill of its previous call as occupied after remove_fillers. The ECO now legalizes with every cell locked
   before the final fill and stops if the rows hold no fill cell.
