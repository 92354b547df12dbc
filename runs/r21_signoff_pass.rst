R21 whole sign-off run on R20's layout: SIGNOFF PASS
====================================================

The record as written at the end of the run, with the tool's own lines:

::

   Command: make signoff THREADS=8 after the pending row coypu_hcu:record was removed (runs/signoff.csv written
   by R20). Every stage was current, so the run read R20's layout: signoff run 02:17 to 02:36 (19 minutes), then
   make own-checks.

   Verdict
     SIGNOFF PASS coypu_hcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
     PASS  drc          3 of 3 items passed, 1082 s
     PASS  record       18 of 18 items passed, 0 s

   Figures (sign-off's)
     setup   func slow +0.104935 ns (u_datapath.u_lane0.in_data[7]/Q to u_datapath.u_lane0.read_offset[13]/D),
             func typ +2.487, func fast +3.157, shift slow +1.879, shift typ +4.345, shift fast +5.718
     hold    func fast +0.022787 ns (u_bridge.access_write_data[24]/Q to
             u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[56]), func typ +0.087, func slow +0.245,
             shift fast +0.088, shift typ +0.175, shift slow +0.309
     output  setup func slow +1.2729 ns (out1_data_reg[38]/Q to out1_data[38])
     clock   latency 1.907 ns, skew 0.394 ns, clock slew 71.8 ps, port skew 0.203 ns
     electrical  0 pins over in any mode or corner; worst slew u_datapath.u_lane0.u_coef_ram.u_macro/A_DIN[63]
             0.5751 ns (at most 0.5952) slow, 0.3356 ns (at most 0.476) typical
     layout  router_violations 0, drc_violations 0, wire length 2,349,664 um (TopMetal1 19,260 um),
             218,204 vias, 33,211 placed cells, cell area 513,174 um2, utilization 60.3 %
     power   35.96 mW (clock 14.64 mW), IR drop 2.42 mV (0.20 %) on VDD, 1.56 mV on VSS
     bench   latency 10 cycles, 1.0 hit per cycle and lane, rebuild 7,638 cycles; coverage 98.9 % lines,
             98.3 % branches; mutants 96.7 % (control 90.0 %)

   Own checks (make own-checks)
     pass  outline: core ratio 1.2997, starting utilization 52.00 %
     pass  clock, tree database:  slow clk insertion 2.383 ns, skew 0.317 ns; fast 1.294 ns, 0.290 ns (estimated)
     pass  clock, final layout:   slow clk insertion 2.129 ns, skew 0.408 ns; fast 0.943 ns, 0.148 ns (extracted)
     pass  current: VDD 199,865 segments from the grid solution, 0 over their limit (VSS alike)
     pass  topmetal2, scan (every chain shifts its pattern intact), reset (no output unknown after any reset)
     pass  correlation: per-layer values over extraction, median net R 1.000, C 0.998
     pass  margin: 0 endpoints met a stage's margin and fail after extraction

   Process note: between R20 and the own checks of R21, a picture made with make THREADS=2 reran the floorplan
   to placement stages (the thread count is part of their stamps). Their databases came out byte-identical to
   R19's and R20's (cmp), so the outline and margin checks read the same placement. make place THREADS=8 then
   restored the stamps, again byte-identical, and the later databases were touched in stage order.

   Bad inputs (make own-checks-bad-inputs, after R21)
     caught: outline, clock without a tree, clock with a register off the tree, clock-path slew, TopMetal2 shape,
     TopMetal2 wide lines, correlation with an extracted capacitance 30% high, margin with a late endpoint, scan
     chain cut, scan chain list one too long, reset with an output register left unreset
     not run at first: current (Error: grid_current.tcl, 12 can't read "extraction(wire_rc)"); after the test
     script read the flow's settings, the doctored row (current x 1e4) stayed under its limit on this placement
     and was NOT CAUGHT. The row is now set to 1 A: caught, exit 1: current: FAIL VDD Metal1 2.27e+03 mA/um at
     (44.23 630.87) over 1; the unreadable row: caught.

   Hand-off views written again after R21 (make views THREADS=8, layout unchanged), now with the constraints
   in a session of their own and the corner models without the ports' driving cells
     views: wrote build/views/coypu_hcu.lef and build/views/coypu_hcu.v
     views: wrote build/views/coypu_hcu.sdc              (identical to the one written in R20)
     views: wrote build/views/coypu_hcu_slow.lib, _typical.lib, _fast.lib and their .spef
     clk to out0_data[0], smallest load: slow 2.424 -> 2.370 ns, typical 1.559 -> 1.529 ns, fast 1.083 -> 1.067 ns

   Release run on the same layout (signoff run -j 8 signoff/coypu_hcu.toml --release, its own output folder),
   after the views were written again
     PASS  record       18 of 18 items passed, 0 s
     SIGNOFF PASS coypu_hcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
