R62 to R69 release 1.5: the low-power build
===========================================

Run R62 was ``make lp THREADS=8`` in R47's build folder, on the low-power patch and flow as first written: release 1.3's RTL with the 51 new gates, the speed grade's floorplan, placement, repair and global-route scripts with this level's settings, and the first version of ``flow/coypu_hcu_lp/clock.tcl``. Its tree script was tried three times on R62's placement before the run went on (insertion 2.84 ns and skew 0.72 ns with every group balanced on the latest, then 2.55 and 0.52 ns with the 80th percentile group as the target). R62's routed layout was signed off with ``signoff run`` on its own folder. R63 to R65 were trials in a second checkout with its own build folder: R63 the whole flow with the fanout split and the slew margin, R64 and R65 the tree alone with the leaf clusters. R66 was ``make lp THREADS=8`` in the second checkout with every fix up to the tree's 90th percentile target and 0.05 ns SRAM lead, and R67 its sign-off in R47's build folder, stopped after the extraction check had failed. R68 added the reroute stage on R66's final layout and ran ``make lp-signoff THREADS=8 RECORD=--record``, and R69 ran ``make lp-signoff THREADS=8`` on the next commit in a clean checkout with a copy of that build folder.

Power
-----

The first routed layout already drew far less than the plan expected. Sign-off's workload power of R62 was 12.93 mW against 35.90 mW for release 1.3 (R47), and the plan's estimate of 20 to 21 mW. The estimate scaled each group's power by its open fraction and kept the tree's upper levels, but the upper levels shrank too: in release 1.3 every register of both lanes hung on one balanced tree of 16 levels, and in R62 the trunk and the gate taps carry only the gates, the free registers and the central gates' taps.

.. list-table:: Workload power, typical corner (mW)
   :header-rows: 1

   * - Group
     - Release 1.3 (R47)
     - R62
   * - clock tree and gates
     - 14.68
     - 5.99
   * - sequential
     - 15.63
     - 4.23
   * - combinational
     - 4.36
     - 1.49
   * - SRAMs
     - 1.22
     - 1.22
   * - total
     - 35.90
     - 12.93

The idle estimate (``make lp-idle-power``: the register state of an idle RTL run, held in the timer's power analysis, typical corner) was 29.65 mW for release 1.3 and 8.43 mW for R62. It is an estimate, not a simulation of the netlist.

What R62's sign-off found
-------------------------

R62's sign-off passed 28 checks, power, slack (setup +0.136 ns, hold +0.053 ns), crossings, equivalence, DRC, LVS, IR drop (0.094 %), the bench on the netlist and the 34 faults among them. It failed three:

- ``electrical``: two tree buffers of the tree builder drove 16 sinks against the fanout limit of 8 (the roots of lane 0's coefficient word and walk stage), and three SRAM inputs read 0.60 to 0.70 ns of slew against their 0.5952 ns limit. The ECO's repair works on the estimate after routing and mended neither, and it cannot change a clock net. The tree script now splits every tree buffer over the fanout limit, and the repair at global route and in the ECO leaves 40 % of each slew limit free instead of 20 %.
- ``clocks``: ten register clock pins read up to 180 ps of slew at the typical corner against 150 ps. The tree builder gives a small gated group no leaf clusters, so one buffer of its last level drove up to seven sinks spread over about 700 um, or a close group of sinks far from itself (R64's tree). The tree script now puts a leaf buffer beside each group of at most eight sinks within 60 um. On R65's tree no clock pin read over 45 ps at the typical corner on the placement estimate, against 97 pins over 150 ps on R63's.
- ``record``: the configuration had no row in ``runs/signoff.csv`` yet.

The own clock check on R62's extracted layout read an insertion of 1.995 ns and a skew of 0.353 ns, and SRAM clock leads of 0.221 and 0.206 ns against the 0.2 ns limit, since the tree script had aimed them at 0.1 ns on the placement estimate. The lead target is 0.05 ns from R66 on. From R66 on the groups are balanced on the 90th percentile group, because the leaf clusters made the deepest groups deeper (R65's tree stage: group means 1.906 to 2.658 ns).

Repair-buffer chains
--------------------

The speed grade's removal of repair-buffer chains is left off in this build. With it off, R62's repair strung no chain: after the tree the database held 109 ``rebuffer`` cells and no two in a row, and at global route 168 with one pair, against chains of 34 to 50 in the speed grade's R52. The repair after the tree started from -2.044 ns (the register file's gate enable from the core reset's synchronizer, through a fanout tree of ``sg13g2_buf_1`` cells) and ended at +0.108 ns by sizing 128 cells and adding 46 buffers, so at 8.695 ns no path needed more than a few buffers in a row. The chains of the speed grade come with its shorter period and were not reproduced here, so their cause stays open.

R66 to R69
----------

.. list-table:: Worst setup slack, slow corner, ns (R66)
   :header-rows: 1

   * - Stage
     - Before repair
     - After repair
   * - placement (ideal clocks)
     - -21.33 (global placement)
     - -1.075
   * - clock tree
     - -2.064
     - +0.008
   * - global route
     - -2.242
     - +0.185
   * - routed and extracted, before the ECO
     - +0.040, hold +0.041
     -
   * - ECO, round 1
     -
     - +0.324, hold +0.063, no slew, capacitance or fanout miss

The placement's -1.075 ns is the histogram's operation into its macro's enable and the new access gate, with ideal clocks. After extraction the same endpoints read +0.04 to +0.45 ns, so the margin check counts them as optimism of the placement estimate, not as misses.

R67's sign-off failed on the extraction check alone: one input of a spare gate (``spare_g09_a21oi_0/A2``) was joined to its tie net only through a router patch, which the extraction drops, so its extracted network left the pin open although the router's trace found every net connected. ``flow/coypu_hcu_lp/reroute.tcl`` now extracts the final layout, lists such nets with ``flow/scripts/spef_islands.py``, routes them again and checks once more. On R66's layout it found this one net, and after its new route every net's extraction reached all of its pins.

R68's sign-off passed 29 checks and failed one fault: the gate held open, whose own check ran on a patched copy that ``make check-lp-gating`` had remade, because a document had been edited during the run, so the planted mutant was gone. The target no longer remakes the copy, and the check builds its bench afresh each time. R68 wrote the configuration's figures to ``runs/signoff.csv``.

.. list-table:: Sign-off of R68 and R69
   :header-rows: 1

   * - Figure
     - Value
   * - workload power, typical
     - 15.56 mW (clock 8.55, sequential 4.26, combinational 1.54, SRAMs 1.22)
   * - idle power, estimate, typical
     - 9.46 mW (release 1.3: 29.65 mW)
   * - setup, hold (func)
     - +0.324 ns (slow), +0.063 ns (fast)
   * - clock latency and skew (sign-off)
     - 2.041 ns, 0.450 ns
   * - clock insertion and skew (own check, extracted, slow)
     - 2.297 ns, 0.454 ns (fast 1.087 ns, 0.272 ns)
   * - static IR drop
     - 0.111 % (1.33 mV)
   * - placed cells
     - 35,210 (23,702 synthesized)
   * - wire R and C before routing (median net)
     - 1.000 and 1.009 of extraction
   * - faults
     - 34 of 34 in R69 (33 of 34 in R68)

From R62 to R66 the workload power rose from 12.93 to 15.56 mW, all of it in the clock group (5.99 to 8.55 mW). The tree gained 702 leaf buffers and 169 delay buffers, and the leaf buffers are ``sg13g2_buf_16`` cells, the master of the tree buffer whose sinks they take over. The tree now has 1,608 buffers and 158 balancing loads on ``clk`` and is 15 levels deep at its deepest, against 741, 146 and 16 in release 1.3, so the gated branches are not shallower than release 1.3's free tree. A smaller leaf buffer was not tried.

The margin check passed with release 1.0's stage margins: no endpoint that met its margin at a stage failed after extraction. The largest optimism of a near-critical endpoint at global route was 0.341 ns (the center table's address in lane 0), over the route margin of 0.3 ns, so by the speed grade's rule this build's route margin would be 0.4 ns. The flow was not rerun with it.

R69 ran ``make lp-signoff THREADS=8`` on commit aeb3895 in a clean checkout with a copy of R68's build folder, so no stage was rebuilt. It ended with SIGNOFF PASS, 31 checks passed (lock, design, bench, gatesim, faults 34 of 34, equivalence, crossings, slack, clocks, electrical, parasitics, DRC, LVS, antenna, IR, power, goals and record among them), and then wrote the views, compared them with the layout, ran every own check (floorplan against release 1.0's, gating, lockstep, clock, current, TopMetal2, correlation, margin, scan, reset) and the power breakdown, all passed, in 43 minutes. ``make lp-bad-inputs`` in R47's folder caught all 20 of its cases.

