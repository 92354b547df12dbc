R29 first whole run of the release 1.1 ECO: SIGNOFF FAIL on three items
========================================================================

Run R29 was the first ``make eco1-signoff THREADS=8`` on commit b6828d1, in the build folder of run R27, so release 1.0's stages were reused as built (their stamps were unchanged) and only the ECO ran. It failed on three sign-off items and one own check, all four fixed in commit fec9d05. Timing, DRC, LVS, equivalence and the frozen placement of every released cell passed.

::

   Command: make eco1-signoff THREADS=8, commit b6828d1, on R27's build. 09:42 to 10:19 (37 minutes):
   synthesis and cones under 1 minute, functional ECO 7 minutes, timing ECO 9 minutes, sign-off run
   19 minutes, own checks 2 minutes.

   Cones (eco_cones.py on the patched netlist, 23,569 cells)
     eco cones: 4 endpoints, 1 new registers, 165 copied cells, 166 nets

   Functional ECO (function_eco.tcl)
     function eco: 269 cells added, 49 removed, 49 nets removed      (taps and cones, before repair)
     function eco: u_regs.full_irq_enable/CLK on clknet_5_10__leaf_u_regs_u_clock_gate_tap_north_clock
                   with u_regs.window1[17], 5 loads before, 115.4 um from its start
     function eco: u_regs.full_irq_enable/RESET_B on net1203 with u_bridge.u_request_sync.stage2
     function eco: diode ANTENNA_61 joined to eco1_net_84 at u_regs.u_clock_gate.u_cell/GATE, 4.4 um away
     timing: worst setup slack clk -0.880 ns          (global-route estimate, before repair)
     timing: worst setup slack clk 0.356 ns           (after repair, setup margin 0.3 ns)
     function eco: 419 nets to route; 273 cells added, repair buffers included

   Timing ECO (release 1.0's eco.tcl, on the extraction)
     eco: round 0: func setup -0.432 ns (1), hold 0.028 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.415 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 0; not clean after 1 min
     eco: round 1: func setup 0.402 ns (0), hold 0.028 ns (0), slew 0, capacitance 0, fanout 0; shift setup
          2.564 ns (0), hold 0.073 ns (0), slew 0, capacitance 0, fanout 0; clean after 8 min

   Sign-off (signoff run -j 8 signoff/coypu_hcu_eco1.toml)
     FAIL  frozen   placement: 49 changes: _19811_ (removed), _19815_ (removed), ... and 44 more
     FAIL  goals    nets_rerouted: 655 (at most 600)
     ERROR record   runs/signoff.csv has no row for coypu_hcu_eco1
     PASS  faults   12 of 12 mutants caught
     figures: cells_added=275 cells_removed=49 cells_resized=0 cells_moved=0 nets_rerouted=655
     SIGNOFF FAIL coypu_hcu_eco1: 29 passed; failed: frozen, goals, record; not applicable: rebuilt, levels

   Own checks (make eco1-own-checks)
     scan: FAIL 1 flops are not scan flops, for example u_regs.full_irq_enable
     clock, current, topmetal2, reset: passed

The round 0 setup miss is the path from lane 0's ``full_flags[14]`` into the clock gate's enable. It crosses the coefficient tables twice, from the lane band to the register file and then 550 um west to the clock gate, on a ``sg13g2_nand4_1`` and a ``sg13g2_nand3_1`` that each drive about 0.13 pF. The functional ECO had repaired it on the global-route estimate to +0.356 ns, but that estimate put the launching flop's clock 0.57 ns earlier than the extraction did (1.654 ns against 2.227 ns), because it estimates the released clock tree from its global routes. Reading the released extraction under the estimate does not help, because ``read_spef`` clears the estimate of every net that the file does not name, which left the new nets with no wire at all (tried, and dropped). Release 1.0's ECO script, which judges on the extraction, repaired the path in one round with two buffers (``rebuffer8387``, ``fanout8386``) and one diode, and changed no released cell.

.. list-table:: Timing before the ECO (release 1.0, R27) and after it (R29), sign-off's extraction
   :header-rows: 1

   * - Mode, corner
     - Setup R27
     - Setup R29
     - Hold R27
     - Hold R29
   * - func, slow
     - +0.402 ns
     - +0.402 ns
     - +0.202 ns
     - +0.203 ns
   * - func, fast
     - +3.198 ns
     - +3.199 ns
     - +0.027 ns
     - +0.028 ns
   * - shift, slow
     - +2.501 ns
     - +2.564 ns
     - +0.227 ns
     - +0.229 ns
   * - shift, fast
     - +5.988 ns
     - +6.009 ns
     - +0.073 ns
     - +0.073 ns

The worst paths of both releases are release 1.0's own. Through the new cells (``make eco1-report-paths``, sign-off's extraction with 5 % derates), the worst setup path is ``u_datapath.u_lane0.u_hist.full_flags[14]/Q`` to ``u_regs.u_clock_gate.u_cell/GATE`` with +0.516 ns at the slow corner, then the same flag into ``u_regs.irq_level/D`` with +2.648 ns and ``u_datapath.u_rebuild.init_done/Q`` into ``u_bridge.response_data[1]/D`` with +3.006 ns. The worst hold path is ``u_regs.full_irq_enable`` into itself with +0.260 ns at the fast corner. Shift adds nothing closer.

Fixes in commit fec9d05:

- The 49 removed gates are listed under ``frozen.except`` with their reason. They are the gates of the old cones that drive nothing after the patch, as ``reports/function_eco.rpt`` lists them. No released cell moved and none was resized.
- ``nets_rerouted`` stays at the plan's 600 and is listed in ``signoff/pending``. The ECO adds 275 nets, removes 49 and changes the pins of 146 released ones (470 in all), but the detailed router also rerouted 188 released nets whose pins did not change, around the new wires (counted by comparing sign-off's DEF of the two layouts net by net), and the plan's estimate left them out.
- The record check needs one run with ``--record`` for the new configuration, which the next whole run made.
- The scan check now takes a list of flops that stand off the chains on purpose, and the ECO's own checks pass the new register's list. A bad input that lists a scan flop there is caught.

Not checked in this run: density and the kit's extra DRC rules (as for release 1.0), and the Liberty and SDC views of the ECO's layout, which were not written.
