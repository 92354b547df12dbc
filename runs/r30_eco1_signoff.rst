R30 and R31 release 1.1 ECO and release 1.0 from an empty build folder
======================================================================

Run R30 was ``make eco1-signoff THREADS=8 RECORD=--record`` from an empty build folder on commit fec9d05, in the project checkout with the locked limits. It built release 1.0 again, applied the ECO and ran ``signoff/coypu_hcu_eco1.toml`` and the own checks that apply to an ECO. Run R31 was ``make signoff THREADS=8`` in the same build folder and checkout right after R30's timing ECO, so it reused R30's release 1.0 stages and ran release 1.0's views, sign-off and own checks, in parallel with R30's sign-off run. Later commits change only documents, run records, report scripts and make targets that neither run used.

::

   R30: 10:21 to 11:25 (64 minutes): release 1.0 to its final GDS 45 minutes, patched copy, synthesis and
   cones under 1 minute, functional ECO 7 minutes, timing ECO 9 minutes, sign-off run 16 minutes (drc 939 s,
   sharing the machine with R31), own checks 3 minutes.
   R31: 11:11 to 11:30 (19 minutes): views 1 minute, sign-off run 16 minutes, own checks 3 minutes.

   Release 1.0 stages: 6_1_finish.odb and 6_final.odb byte-identical to R27's (cmp)

   Functional ECO
     function eco: 269 cells added, 49 removed, 49 nets removed
     function eco: 103 released nets tapped, at most 8 loads each with the tap
     function eco: u_regs.full_irq_enable/CLK on clknet_5_10__leaf_u_regs_u_clock_gate_tap_north_clock
                   with u_regs.window1[17], 5 loads before, 115.4 um from its start
     function eco: 419 nets to route; 273 cells added, repair buffers included

   Timing ECO (release 1.0's eco.tcl)
     eco: round 0: func setup -0.432 ns (1), hold 0.028 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.415 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 0; not clean after 1 min
     eco: round 1: func setup 0.402 ns (0), hold 0.028 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.564 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 0; clean after 8 min

   R30 sign-off (signoff run -j 8 signoff/coypu_hcu_eco1.toml --record)
     PASS  lock 2 of 2, frozen 7 of 7 (ports, pins, pin_order, outline, placement, clock_tree, listed),
           equiv 6 of 6, rtl 6 of 6, bench 16 of 16, gatesim 24 of 24, faults 12 of 12, slack 42 of 42,
           drc 3 of 3, lvs 12 of 12, and every other check
     OPEN  goals: nets_rerouted 655 (at most 600), listed in signoff/pending
     figures: cells_added=275 cells_removed=49 cells_resized=0 cells_moved=0 nets_rerouted=655
     SIGNOFF OPEN coypu_hcu_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels,
     record (16 figures were written to runs/signoff.csv)

   R30 own checks (make eco1-own-checks): clock, current, topmetal2, scan, reset passed
     clock: slow clk: 3120 sinks, insertion 2.150 ns, skew 0.389 ns
     clock: fast clk: 3120 sinks, insertion 1.020 ns, skew 0.210 ns
     scan: 1 flops off the chains on purpose, listed in eco/eco1/new_registers.txt
     scan: passed, every chain shifts its pattern intact
     reset: passed, no output unknown after any reset

   R31 sign-off (signoff run -j 8 signoff/coypu_hcu.toml)
     SIGNOFF PASS coypu_hcu: 30 passed; not applicable: frozen, rebuilt, levels, faults
     (lock, goals and record among the passed)
   R31 own checks (make own-checks): outline, clock, current, topmetal2, correlation, margin, scan, reset
     passed

Every figure of R30 equals R29's, which ran the same ECO on R27's build, so the ECO repeats exactly from release 1.0's database at 8 threads. The checks that R29 failed now pass: the frozen placement with the removed gates listed, the own scan check with the new register listed off the chains, and the record, written by this run. ``nets_rerouted`` stays open, with its cause in R29's record.

.. list-table:: Release 1.0 (R27, R31) against release 1.1 (R30), sign-off's extraction
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, func, slow
     - +0.402 ns
     - +0.402 ns
   * - hold, func, fast
     - +0.027 ns
     - +0.028 ns
   * - setup, shift, slow
     - +2.501 ns
     - +2.564 ns
   * - hold, shift, fast
     - +0.073 ns
     - +0.073 ns
   * - placed cells
     - 32,918
     - 33,150
   * - wire length
     - 2.084 m
     - 2.103 m
   * - TopMetal1 signal wire
     - 3,158 um
     - 3,205 um
   * - clock latency, skew (sign-off)
     - 1.965 ns, 0.386 ns
     - 1.965 ns, 0.384 ns
   * - power, IR drop
     - 35.87 mW, 0.09 %
     - 35.89 mW, 0.09 %

Worst paths through the new cells (``make eco1-report-paths``, sign-off's extraction with 5 % derates)::

   func, slow (setup)
     0.516    u_datapath.u_lane0.u_hist.full_flags[14]/Q -> u_regs.u_clock_gate.u_cell/GATE
     2.648    u_datapath.u_lane0.u_hist.full_flags[14]/Q -> u_regs.irq_level/D
     3.006    u_datapath.u_rebuild.init_done/Q -> u_bridge.response_data[1]/D
     3.109    u_datapath.u_rebuild.init_done/Q -> u_bridge.response_data[5]/D
     4.707    coefficient_low/Q -> u_regs.full_irq_enable/D
   func, fast (hold)
     0.260    u_regs.full_irq_enable/Q -> u_regs.full_irq_enable/D
     0.320    u_bridge.response_data[5]/Q -> u_bridge.response_data[5]/D
     0.347    u_bridge.response_data[1]/Q -> u_bridge.response_data[1]/D
     0.414    u_datapath.u_lane1.u_hist.full_flags[12]/Q -> u_regs.irq_level/D
   shift, slow (setup)
     3.883    rst_n -> u_regs.u_clock_gate.u_cell/GATE
     31.821   u_datapath.u_lane0.u_hist.full_flags[14]/Q -> u_regs.u_clock_gate.u_cell/GATE
   shift, fast (hold): as func, fast

The path into the clock gate's enable starts on a full flag of lane 0, crosses the coefficient tables to the register file and runs 550 um west to the clock gate, which sits at the root of the register file's gated branch and so sees the clock early. ``runs/eco1_cells.png`` shows the new cells.

Not checked in these runs: density and the kit's extra DRC rules, the ECO's Liberty and SDC views (not written), the stage margins and the wire correlation on the ECO's layout (the ECO reruns no stage that they judge, so they stay with release 1.0's build, where R31 passed them), and the outline (unchanged, checked by the frozen outline item). The lock check ran in both runs.

The miss of ``nets_rerouted`` led to the tap rule of commit ffae986: a released net feeds its new loads through a tap only where they lie more than 50 um from its driver or would take it over the fanout limit. The 188 rerouted neighbours lay within a median 7.6 um of a new cell, and 103 taps stood beside their drivers in dense logic. On release 1.0's database that rule gave 56 taps, 225 cells added and 574 nets rerouted, and release 1.0's timing ECO found its first round clean. Runs R32 and R33 repeat R30 and R31 with it.
