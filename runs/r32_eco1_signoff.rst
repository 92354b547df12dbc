R32 and R33 release 1.1 ECO with the distance rule for taps: SIGNOFF PASS for both releases
===========================================================================================

Run R32 was ``make eco1-signoff THREADS=8 RECORD=--record`` from an empty build folder on commit ffae986, in the project checkout with the locked limits. Against R30 it changed only the functional ECO, which now taps a released net only where its new loads lie more than 50 um from its driver or would take it over the fanout limit (R30's record gives the cause). Run R33 was ``make signoff THREADS=8`` in the same build folder and checkout, started when R32's timing ECO had ended, so the two sign-off runs shared the machine. Two things happened beside R32 and are written down here: at 12:00 a test of the hold proof in the same checkout made the patched copy under ``build/eco1/src`` again from the same patches (only its copied documents changed, and R32's synthesis, layout and bench sources were the same), and R32's own checks ran after commit 1271c8e had added the hold proof to them.

::

   R32: 11:48 to 12:50 (61 minutes): release 1.0 to its final GDS 33 minutes, functional ECO 5 minutes,
   timing ECO 2 minutes (round 0 clean), sign-off run 19 minutes, own checks 2 minutes.
   R33: 12:34 to 12:57 (23 minutes): views, sign-off run and own checks.

   Release 1.0 stages: 6_final.odb byte-identical to R27's (cmp)

   Functional ECO
     function eco: 166 cells added, 49 removed, 49 nets removed
     function eco: 103 released nets feed the new logic, 56 of them through a tap, at most 8 loads each
     function eco: 371 nets to route; 225 cells added, repair buffers included

   Timing ECO (release 1.0's eco.tcl)
     eco: round 0: func setup 0.146 ns (0), hold 0.028 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.444 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 0; clean

   R32 sign-off (signoff run -j 8 signoff/coypu_hcu_eco1.toml --record)
     PASS  every check: lock, frozen (ports, pins, pin_order, outline, placement, clock_tree, listed), goals,
           faults (12 mutants), equiv, rtl, bench, gatesim, slack, drc, lvs and the rest
     goals: cells_moved 0 (at most 0), cells_added 225 (at most 320), cells_removed 49 (at most 100),
            nets_rerouted 574 (at most 600)
     figures: cells_added=225 cells_removed=49 cells_resized=0 cells_moved=0 nets_rerouted=574
     SIGNOFF PASS coypu_hcu_eco1: 31 passed; not applicable: rebuilt, levels, record (written by this run)

   R32 own checks (make eco1-own-checks)
     eco1 hold: passed
     clock: slow clk: 3120 sinks, insertion 2.149 ns, skew 0.388 ns
     clock: fast clk: 3120 sinks, insertion 1.020 ns, skew 0.210 ns
     current, topmetal2: passed; scan: passed, every chain shifts its pattern intact; reset: passed

   R33 sign-off (signoff run -j 8 signoff/coypu_hcu.toml)
     SIGNOFF PASS coypu_hcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
     (lock, goals and record among the passed)
   R33 own checks (make own-checks): outline, clock, current, topmetal2, correlation, margin, scan, reset
     passed

.. list-table:: Release 1.0 (R27, R33) against release 1.1 (R32), sign-off's extraction
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, func, slow
     - +0.402 ns
     - +0.146 ns
   * - hold, func, fast
     - +0.027 ns
     - +0.028 ns
   * - setup, shift, slow
     - +2.501 ns
     - +2.444 ns
   * - hold, shift, fast
     - +0.073 ns
     - +0.073 ns
   * - placed cells
     - 32,918
     - 33,098
   * - wire length
     - 2.084 m
     - 2.102 m
   * - TopMetal1 signal wire
     - 3,158 um
     - 3,166 um
   * - clock latency, skew (sign-off)
     - 1.965 ns, 0.386 ns
     - 1.965 ns, 0.383 ns
   * - power, IR drop
     - 35.87 mW, 0.09 %
     - 35.89 mW, 0.09 %

Worst paths through the new cells (``make eco1-report-paths``, sign-off's extraction with 5 % derates)::

   func, slow (setup)
     0.146    u_datapath.u_lane0.u_hist.full_flags[5]/Q -> u_regs.u_clock_gate.u_cell/GATE
     3.091    u_datapath.u_lane0.u_hist.full_flags[5]/Q -> u_regs.irq_level/D
     3.275    u_datapath.u_rebuild.init_done/Q -> u_bridge.response_data[1]/D
     3.340    u_datapath.u_rebuild.init_done/Q -> u_bridge.response_data[5]/D
     4.707    u_datapath.u_lane0.table_bank/Q -> u_regs.full_irq_enable/D
   func, fast (hold)
     0.249    u_regs.full_irq_enable/Q -> u_regs.full_irq_enable/D
     0.294    u_bridge.response_data[5]/Q -> u_bridge.response_data[5]/D
     0.300    u_bridge.response_data[1]/Q -> u_bridge.response_data[1]/D
     0.424    u_datapath.u_lane1.u_hist.full_flags[12]/Q -> u_regs.irq_level/D
   shift, slow (setup)
     2.444    rst_n -> u_regs.u_clock_gate.u_cell/GATE
     31.451   u_datapath.u_lane0.u_hist.full_flags[5]/Q -> u_regs.u_clock_gate.u_cell/GATE
   shift, fast (hold): as func, fast

Release 1.1's worst setup path is now its own: a full flag of lane 0 into the clock gate's enable, +0.146 ns against release 1.0's +0.402 ns. Its tap ``eco1_tap_15``, a ``sg13g2_buf_1``, drives 0.18 pF across the coefficient tables (0.79 ns), and ``eco1_83``, a ``sg13g2_nand3_1``, drives 0.10 pF to the clock gate 550 um west (1.26 ns). Release 1.0's ECO script counted the round clean because every slack is positive, so it repaired nothing. A stronger tap or a buffer before the clock gate would give that path back its margin, which this release does not need.

Not checked in these runs: density and the kit's extra DRC rules, the ECO's Liberty and SDC views (not written), the stage margins and the wire correlation on the ECO's layout (the ECO reruns no stage that they judge, so they stay with release 1.0's build, where R33 passed them), and the outline (unchanged, checked by the frozen outline item). The lock check ran in both runs.

Runs R34 and R35 repeated both sign-offs in the same build folder on commit 64b9dde, after the hold proof, the review table and the records had landed. The stamps found every stage's inputs unchanged, so make only made the patched copy again (its documents had changed) and resynthesized it to the same netlist, and then ran the sign-off and the own checks. R34, ``make eco1-signoff THREADS=8``: SIGNOFF PASS coypu_hcu_eco1, 32 passed (the record among them, against R32's figures), not applicable rebuilt and levels, own checks passed, 22 minutes. R35, ``make signoff THREADS=8``: SIGNOFF PASS coypu_hcu, 30 passed, own checks passed, 21 minutes. ``make own-checks-bad-inputs`` on the same build caught all 15 bad inputs.
