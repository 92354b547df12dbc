R27 make signoff from an empty build folder on the release commit: SIGNOFF PASS
================================================================================

Run R27 rebuilt the design from an empty build folder on commit beb9862, the commit of release 1.0, in a checkout of its own. Against R26 it changed only the ECO, which now counts a round clean with 0.02 ns of hold left and puts a hold cell in front of each pin under that floor. The record as written at the end of the run, with the tool's own lines:

::

   Command: make signoff THREADS=8 RECORD=--record, commit beb9862. 05:53 to 07:06 (73 minutes): synthesis to
   the filled layout 26 minutes (a 4-minute ECO trial shared the machine), ECO 18 minutes, views 2 minutes,
   sign-off run 25 minutes, own checks 3 minutes.

   Flow stages (slow corner); the routed, filled layout 6_1_finish.odb is byte-identical to R26's (cmp)
     3_place                        -0.048 ns (ideal clocks)
     4_2_cts_repair                 +0.088 ns
     5_1_grt before repair          -5.435 ns, overflow 0; final +0.285 ns, clk 1.882 to 2.249 ns, skew 0.367 ns
     5_2_route                      Total wire length = 2083731 um, TopMetal1 3158 um; 0 router markers

   ECO
     eco: round 0: func setup 0.426 ns (0), hold -0.005 ns (1), slew 0, capacitance 0, fanout 7; shift setup
          2.510 ns (0), hold 0.071 ns (0), slew 0, capacitance 0, fanout 8; not clean after 1 min
     eco: hold -0.005 ns at u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[60], sg13g2_dlygate4sd1_1 eco0_hold_0
          put in front
     eco: round 1: func setup -0.016 ns (1), hold 0.028 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.529 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 1; not clean after 9 min
     eco: round 2: func setup 0.402 ns (0), hold 0.027 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.501 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 0; clean after 17 min
     eco: 67764 fill cells in the final rows

   Sign-off (signoff run -j 8 signoff/coypu_hcu.toml --record)
     PASS  every check (28 passed), drc in 1122 s
     N/A   lock (the run's checkout stood apart from the locked limits; see R28), frozen, rebuilt, levels,
           faults, record (16 figures were written to runs/signoff.csv, not compared)
     figures: setup_slack_ns=0.40226 hold_slack_ns=0.027402 power_mw=35.874 cell_area_um2=5.0524e+05
              wire_length_um=2.0838e+06
     SIGNOFF PASS coypu_hcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   Own checks (make own-checks): outline, clock, current, topmetal2, correlation, margin, scan, reset passed
     clock: slow clk: 3119 sinks, insertion 2.150 ns, skew 0.391 ns     (final layout)
     clock: fast clk: 3119 sinks, insertion 1.020 ns, skew 0.210 ns
     clock: slow clk: 3119 sinks, insertion 2.573 ns, skew 0.533 ns     (tree, placement estimate)
     correlation: R per-layer values over extraction, median net 1.000 (quartiles 0.999 and 1.001)
     correlation: C per-layer values over extraction, median net 1.004 (quartiles 0.878 and 1.163)
     margin: 7592 endpoints after extraction of the routed layout, worst 0.426 ns, 0 failing
     margin: global route: worst 0.285 ns; 210 near-critical, optimism median -0.430, 95 % -0.140, largest
             +0.300 ns; flow margin 0.300 ns, 7590 endpoints met it, 0 of them fail after extraction

.. list-table:: Before and after the crossing channel
   :header-rows: 1

   * - Figure
     - R20/R21
     - R27
   * - setup, slow
     - +0.105 ns
     - +0.402 ns
   * - hold, fast
     - +0.023 ns
     - +0.027 ns
   * - setup before the ECO, extracted
     - -0.071 ns
     - +0.426 ns
   * - wire length
     - 2.350 m
     - 2.084 m
   * - TopMetal1 signal wire
     - 19,260 um
     - 3,158 um
   * - placed cells
     - 33,211
     - 32,918
   * - power on the workload
     - 35.96 mW
     - 35.87 mW
   * - clock latency and skew (sign-off)
     - 1.907 ns, 0.394 ns
     - 1.965 ns, 0.386 ns

The margins were derived on R24 and judged here, on a layout built with them. The check found no endpoint that met its margin and failed after extraction, and no endpoint failed at all. The largest optimism of the near-critical endpoints at global route, +0.300 ns at ``u_bridge.response_data[11]/D`` (net ``_11883_`` +0.248 ns), equals the global-route margin.

The ECO's first round cost the rebuild engine's ``u_center.partial20[17]/D`` 0.44 ns of setup (+0.426 to -0.016 ns), and the second round repaired it. The run did not find out which of the round's changes (seven fanout repairs, 30 rerouted nets) caused it.

Worst paths
-----------

``make report-paths`` on R27's final layout with sign-off's parasitics (locations in um, the box around the path's cells):

.. list-table:: Worst ten setup endpoints, slow corner
   :header-rows: 1

   * - Slack (ns)
     - From, to
     - Cells in the box
   * - +0.402
     - ``u_rebuild.operand[2]`` to ``u_rebuild.u_center.partial20[17]/D``
     - 27 cells, (51, 501) to (646, 747), 1,305 um cell to cell
   * - +0.420
     - ``u_bridge.access_address[2]`` to ``u_bridge.response_data[11]/D``
     - 17 cells, (862, 520) to (1299, 1026), 2,671 um
   * - +0.436
     - ``u_rebuild.operand[2]`` to ``u_rebuild.u_center.partial20[15]/D``
     - 30 cells, (66, 456) to (646, 637), 1,138 um
   * - +0.465
     - ``u_rebuild.operand[20]`` to ``u_rebuild.u_center.partial12[19]/D``
     - 28 cells, (155, 437) to (687, 894), 1,977 um
   * - +0.591
     - ``u_rebuild.init_active`` to ``u_lane0.u_hist.access_address[1]/D``
     - 9 cells, (784, 263) to (848, 629), 511 um
   * - +0.609
     - ``u_regs.min_count[4]`` to ``u_rebuild.u_divider.quotient[14]/D``
     - 25 cells, (83, 675) to (876, 943), 1,613 um
   * - +0.615
     - ``u_regs.min_count[4]`` to ``u_rebuild.u_divider.quotient[15]/D``
     - 25 cells, same box, 1,604 um
   * - +0.617
     - ``u_regs.min_count[4]`` to ``u_rebuild.u_divider.quotient[35]/D``
     - 25 cells, same box, 1,590 um
   * - +0.634
     - ``u_regs.min_count[4]`` to ``u_rebuild.u_divider.quotient[13]/D``
     - 25 cells, same box, 1,640 um
   * - +0.636
     - ``u_rebuild.u_center.partial12[13]`` to ``u_rebuild.low_center[7]/D``
     - 32 cells, (117, 403) to (619, 864), 1,548 um

.. list-table:: Worst ten hold endpoints, fast corner
   :header-rows: 1

   * - Slack (ns)
     - From, to
     - Cells in the box
   * - +0.027
     - ``u_bridge.access_write_data[28]`` to ``u_lane0.u_coef_ram`` ``A_DIN[60]``
     - 5 cells, (1334, 584) to (1614, 1208), 904 um
   * - +0.036
     - ``u_bridge.access_write_data[30]`` to ``u_lane0.u_coef_ram`` ``A_DIN[62]``
     - 5 cells, (1329, 584) to (1637, 1204), 965 um
   * - +0.053
     - ``u_bridge.access_write_data[25]`` to ``u_lane1.u_coef_ram`` ``A_DIN[57]``
     - 4 cells, (1331, 716) to (1580, 1189), 722 um
   * - +0.054
     - ``u_bridge.access_write_data[30]`` to ``u_lane1.u_coef_ram`` ``A_DIN[62]``
     - 5 cells, (1329, 716) to (1637, 1204), 833 um
   * - +0.061
     - ``u_lane1.u_hist.older_word[15]`` to ``u_lane1.u_hist_ram`` ``B_DIN[14]``
     - 8 cells, (277, 955) to (708, 1058), 588 um
   * - +0.068
     - ``u_bridge.access_write_data[25]`` to ``u_lane0.u_coef_ram`` ``A_DIN[57]``
     - 5 cells, (1331, 584) to (1649, 1189), 1,052 um
   * - +0.071
     - ``u_bridge.access_write_data[31]`` to ``u_lane0.u_coef_ram`` ``A_DIN[63]``
     - 4 cells, (1303, 584) to (1648, 1208), 969 um
   * - +0.073
     - ``u_lane0.in_data[37]`` to ``u_lane1.read_bcid[0]/SCD`` (scan path)
     - 2 cells, (34, 648) to (68, 656), 41 um
   * - +0.079
     - ``u_lane1.u_corrector.select_bcid[2]`` to ``u_lane1.u_corrector.square_bcid[2]/D``
     - 2 cells, (178, 645) to (640, 656), 473 um
   * - +0.085
     - ``u_bridge.access_write_data[29]`` to ``u_lane0.u_coef_ram`` ``A_DIN[61]``
     - 5 cells, (1335, 584) to (1625, 1185), 903 um

The worst setup paths are now inside the rebuild engine and the bridge's read mux. The rebuild engine is split between the west opening and the crossing channel, on both sides of the second center tables (x = 200 to 617 um): its worst path starts at ``operand[2]`` in the channel (x = 639 um), runs to its adder cells in the west opening (x = 61 to 148 um) and ends there, 1,305 um of wire from cell to cell. The read mux crosses the center line in the channel (buffers ``wire8010`` and ``wire8009`` at x = 862 and 876 um). Eight of the ten worst hold endpoints are SRAM data inputs, seven of them the coefficient write data, which leaves the bridge's held register at the north edge (y = 1,185 to 1,208 um) and reaches both coefficient tables with few cells in between.

In R21 the worst setup path started at the hit input register ``u_lane0.in_data[7]``, which the placement stage pulls to its west pin. On R20's layout that register stood at x = 34.6 um, its first logic cell 1,333 um away, reached 1.375 ns after the register switched, while the path into the register had +2.765 ns of setup slack (run R22). On R27's layout the worst path from any ``in_data`` register has +0.694 ns (``u_lane1.in_data[11]`` to ``u_lane1.read_offset[11]/D``) and the worst path into one +2.551 ns (``hit0_data[29]``), so the pull still moves about a nanosecond of wire from the input stage into the next one. It no longer limits the block (the worst setup is +0.402 ns elsewhere), and ``place.tcl`` was left as it is.

Views against the layout
------------------------

``make compare-views`` on R27's views (report, not a check). The LEF's 295 pins equal the layout's 295 block terminals in layer, edge and shape. At the slow corner, without derates, the models differ from flat timing by at most -36.0 ps in input setup (``hwdata[10]``), +28.6 ps in input hold (``hit1_data[23]``), -28.1 ps in late clock to output (``out1_data[28]``) and +33.1 ps in early clock to output (``scan_out[0]``). With the SDC's 5 % derates, which the models do not carry, the differences reach -363.8 ps (``haddr[15]`` setup). The late clock-to-output figures were +67.6 ps (hit outputs) and +85.8 ps (AHB outputs) on R20's views (R22), before the views read the parasitics again after the constraints. ``rst_n``'s falling-edge bound is in the flat timing only.

Not checked
-----------

The lock check did not run in this checkout; R28 ran the sign-off with the lock on the same layout. The ECO's round-0 setup loss was not traced to its change.
