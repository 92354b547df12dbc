R43 to R50 release 1.3 metal-only ECO: histogram freeze on release 1.2's spares
===============================================================================

Runs R43 to R45 were trials of ``flow/coypu_hcu/metal_eco.tcl`` by hand on release 1.2's final database of run R37's build folder, each in a flow folder of its own. R45's layout was signed off with a trial configuration that pointed at a scratch copy of the patched RTL and its netlist, with every group but the bench's. Run R46 was ``make eco3-signoff THREADS=8`` from an empty build folder. It started on commit b4ef252, which lacked the bench, model and interface patches, and its checkout was moved to commit dd9e8c3 while release 1.0 was still in the flow, before make reached any release 1.3 stage. Run R47 was ``make eco3-signoff THREADS=8 RECORD=--record`` from an empty build folder on commit dd9e8c3.

Cut points and spares
---------------------

The cut points were found in release 1.2's netlist (the abstract view's Verilog) by tracing the pins that the patched RTL changes and evaluating the gates around them over the register outputs that they depend on. The design plan (Release 1.3 ECO) gives the table. The ECO's report of R45, R46 and R47 (identical)::

   register file: 218 registers centred at 1131.3 697.9
   freeze: spare_g28_flop_0 at 1207.0 837.3,  215.0 um from the register file's centre along the axes
   freeze/CLK on clknet_5_31__leaf_u_regs_u_clock_gate_tap_north_clock, 5 loads before, 11.4 um away
   freeze/RESET_B on net1230, 4 loads before, 23.3 um away
   freeze/SCE on net2395, 4 loads before, 24.8 um away
   chain 4: u_regs.window1[27] -> spare_g28_flop_0 -> u_regs.thresholds1[36], 7.6 um added, length 444 to 445
   44 spare flip-flops stay spares
   freeze_next: spare_g28_mux2_0 (sg13g2_mux2_1); S eco1_net_17, A0 net1936, A1 eco3_freeze, X eco3_freeze_next
   freeze_north: spare_g28_buf_0 (sg13g2_buf_2); A eco3_freeze, X eco3_freeze_north
   freeze_south: spare_g28_buf_1 (sg13g2_buf_2); A eco3_freeze, X eco3_freeze_south
   ctrl_select: spare_g26_nand2_0 (sg13g2_nand2_1); A eco1_net_16, B eco3_freeze_north, Y eco3_ctrl_select_n
   ctrl_read: spare_g26_nor2_1 (sg13g2_nor2_1); A eco3_ctrl_select_n, B eco1_net_134, Y eco3_ctrl_read
   ctrl_bit2: spare_g26_o21ai_0 (sg13g2_o21ai_1); A1 _12041_, A2 eco3_ctrl_read, B1 net251, Y replaces _37510_ on _12042_
   id_select: spare_g26_nor2_0 (sg13g2_nor2_1); A eco1_net_135, B eco1_net_134, Y eco3_id_select
   id_bit6: spare_g22_o21ai_0 (sg13g2_o21ai_1), 173.5 um from its anchor; A1 _11971_, A2 eco3_id_select, B1 net251, Y replaces _37436_ on _11972_
   lane1_valid_n: spare_g25_inv_0 (sg13g2_inv_1); A u_datapath.u_lane1.fetch_valid$_DFF_PN0_.Q, Y eco3_lane1_valid_n
   lane1_count: spare_g25_nor2_0 (sg13g2_nor2_1); A eco3_lane1_valid_n, B eco3_freeze_north, Y eco3_lane1_count
   lane0_valid_n: spare_g19_inv_1 (sg13g2_inv_1); A u_datapath.u_lane0.fetch_valid$_DFF_PN0_.Q, Y eco3_lane0_valid_n
   lane0_count: spare_g19_nor2_0 (sg13g2_nor2_1); A eco3_lane0_valid_n, B eco3_freeze_south, Y eco3_lane0_count
   eco1_150/B1 moved from eco1_net_150 to eco1_net_134
   _34769_/B moved from u_datapath.u_lane1.fetch_valid$_DFF_PN0_.Q to eco3_lane1_count
   _33355_/B moved from u_datapath.u_lane0.fetch_valid$_DFF_PN0_.Q to eco3_lane0_count
   39 nets to route

The detailed router ended with 0 violations, and ``check_antennas`` found none. The longest new wires are ``eco3_freeze_south`` (990 um to lane 0), ``net1936`` (504 um, rerouted with the mux's input), ``eco1_net_17`` (465 um) and ``eco3_freeze_north`` (383 um).

What failed along the way
-------------------------

- The first session stopped at ``ODB-0370``: the spares and their tie nets are do-not-touch, which blocks disconnecting their pins. The script now clears the flag on the used spare and, while it disconnects, on the tie net.
- The second stopped with a crash in ``grt::GlobalRouter::endIncremental``, because the script had not opened the incremental route. ``global_route -start_incremental`` now comes before any edit.
- The chain choice compared the added length with the wrong list element and picked chain 0 with 1,269 um added. Fixed, it picks chain 4 with 7.6 um.
- R43 routed clean of DRC but left one antenna violation: the mux's ``A0`` took ``register_write_data[2]`` from the bridge's register 470 um away, and ``check_antennas`` gave a cumulative ratio of 280 on Metal4 against 200. Its timing also showed ``fanout377/X`` at 10 loads against the limit of 8, since the two new ``sg13g2_o21ai_1`` joined ``net249`` while the ``sg13g2_nand2_1`` that they replace keep their inputs.
- R44 took the bit from ``net8027``, the output of the buffer ``wire8156`` 75 um from the mux, and the finish strobe from ``net251``, one buffer earlier. The fanout miss went, but the whole of ``net8027`` was rerouted (1,249 um), and the new route broke the ratio at a release 1.2 load, ``_34474_/A``.
- R45 took the bit from ``net1936``, the buffer's input, and routed clean. Its trial sign-off passed every group that it ran, 23 in all, with 0 cells added, removed, moved or resized and 44 nets rerouted. The goals item failed only for want of the bench's figures, which that run left out.
- R46 ended with SIGNOFF FAIL on the record item alone, since it ran without ``RECORD=--record`` and ``runs/signoff.csv`` held no row for the configuration. Its other 31 checks passed, and its views, comparison, own checks and mask report too.

R46 and R47
-----------

::

   R46 sign-off (signoff run -j 8 signoff/coypu_hcu_eco3.toml)
     PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
           frozen (ports, pins, pin_order, outline, placement, base_layers, clock_tree), placement,
           macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks,
           electrical, sdc, constrained, exceptions, goals, faults (13 of 13)
           note: clock_tree: frozen.except allows 1 changes
     ERROR record: no row for coypu_hcu_eco3 in runs/signoff.csv
     figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=44

   Release 1.2's final database of R46 byte-identical to R37's, and release 1.3's to R45's (cmp)

   Own checks (R46)
     eco1 hold (release 1.3 RTL, eco3_hold.sby): passed
     clock: slow clk: 3121 sinks, insertion 2.150 ns, skew 0.388 ns; fast 1.020 ns, 0.211 ns;
            44 spare clock pins match 44 spare patterns, none on the tree
     current, topmetal2, reset: passed
     scan: 44 spare scan flops kept off the chains; chains 0, 1, 2, 5: 444, chains 3, 4, 6: 445,
           chain 7: 99; every chain shifts its pattern intact
     views: compare_views.rpt, 6 unmatched arcs (rst_n's unclocked bound, flat only), 0 pins differ
     mask diff: 9 of 35 layers changed, mask list: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

   Bad inputs (make bad-input-eco3 in R46's build folder)
     eco3 hold with the freeze bit loaded without a write: caught, FAIL hist_freeze
     scan with the freeze register named a spare: caught, FAIL spare flop spare_g28_flop_0 is listed on chain 4
     clock with the freeze register named a spare: caught, FAIL spare_g28_flop_0/CLK is listed as a spare
     but is on the clock tree

R47 ran from an empty build folder on commit dd9e8c3 in 97 minutes, with R46's sign-off and a CI run beside it for part of the time. Its release 1.3 database is byte-identical to R46's and R45's, and every sign-off figure equals R46's but the RTL simulation time::

   R47 sign-off (signoff run -j 8 signoff/coypu_hcu_eco3.toml --record)
     PASS  the 31 checks that passed in R46, lock, frozen (base_layers kept), goals, equiv, rtl, bench,
           gatesim, faults (13 of 13), timing, DRC and LVS among them
     figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=44
     SIGNOFF PASS coypu_hcu_eco3: 31 passed; not applicable: rebuilt, levels, record (written by this run)

   R47 views and own checks: as R46's (clock 3121 sinks, 44 spare clock pins off the tree; scan chain 4
   445 registers, 0 of 200 bits wrong; hold proof, current, TopMetal2, reset passed); views compared,
   6 unmatched arcs, 0 pins differ; mask list Metal1 to Metal5 and Via1 to Via4

In R47's build folder and on the same commit, R48 (``make eco2-signoff``) ended with SIGNOFF PASS on release 1.2's configuration, 31 passed with the record among them, and its own checks passed in 25 minutes. R49 (``make eco1-signoff``) and R50 (``make signoff``) then ran side by side, 25 minutes each, and both ended with SIGNOFF PASS (release 1.1: 32 passed; release 1.0: 30 passed, lock, goals and record among them) with every own check passed. Each release's final database in R47's folder is byte-identical to the one in R37's.

.. list-table:: Release 1.2 (R37) against release 1.3 (R46), sign-off's extraction
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup, func, slow
     - +0.335 ns
     - +0.333 ns
   * - hold, func, fast
     - +0.028 ns
     - +0.028 ns
   * - setup, shift, slow
     - +2.564 ns
     - +2.558 ns
   * - hold, shift, fast
     - +0.073 ns
     - +0.073 ns
   * - placed cells
     - 33,829
     - 33,829
   * - power on the workload
     - 35.89 mW
     - 35.90 mW
   * - IR drop
     - 0.09 %
     - 0.09 % (1.06 mV)
   * - wire length
     - 2.109 m
     - 2.112 m

``runs/eco3_cells.png`` was drawn by ``make eco3-picture`` in R46's build folder, whose release 1.3 database is R47's. Worst paths through the changed cells (``make eco3-report-paths`` in R46's build folder, sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Path
     - Slack
   * - func, slow
     - ``u_bridge.access_address[2]`` to ``u_bridge.response_data[6]/D``, through ``spare_g22_o21ai_0``
     - +0.528 ns
   * - func, slow
     - ``u_bridge.access_address[2]`` to ``u_bridge.response_data[2]/D``, through ``spare_g26_o21ai_0``
     - +0.958 ns
   * - func, slow
     - ``u_datapath.u_lane1.u_hist.fetch_address[5]`` to ``newer_word[28]/D``, through ``_34769_``
     - +1.634 ns
   * - func, fast (hold)
     - ``spare_g28_flop_0/Q`` to ``u_regs.thresholds1[36]/SCD``, the new chain net
     - +0.188 ns
   * - func, fast (hold)
     - ``u_datapath.u_lane1.fetch_valid/Q`` to the lane 1 macro's ``B_DIN[31]``, through ``spare_g25_nor2_0``
     - +0.200 ns
   * - func, fast (hold)
     - ``spare_g28_flop_0/Q`` to its own ``D`` through ``spare_g28_mux2_0``
     - +0.256 ns
   * - shift, fast (hold)
     - ``spare_g28_flop_0/Q`` to ``u_regs.thresholds1[36]/SCD``
     - +0.188 ns

After R49 and R50, ``make own-checks-bad-inputs`` in R47's build folder caught all 21 bad inputs, the three of release 1.3 among them.

Left unchecked: the density of the changed layers and the kit's extra DRC rules, as in every release, and no fault simulation or pattern set for the new register and the dead gates.
