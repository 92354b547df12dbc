Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each finding below has a failing case, the fix that was made to the plan, and the test or run that covers it. Bench runs are named by their ``+test=`` argument. A second set of cases (S1 to S4) was found later by reading the plan and is handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two hits to different halves of one histogram word, two cycles apart, compare unequal as bins. The second reads a word that the macro writes on the same edge and increments undefined data.
     - serious
     - Forwarding compares the 9-bit word address, in-flight stages carry the merged word, every write is a full word.
     - ``collide``, against the bench's two-port model that returns random data on a same-edge read and write
   * - R2
     - *N* taken in the first pass and the prefix sums in the second, with hits in between, stretches the centers by 1 to 3 % and clamps the top bins.
     - serious
     - Pass 1 halves the counts and copies the unhalved words into the shadow bank. Pass 2 works only from that snapshot.
     - ``rebuild``, centers checked at every bin against a snapshot
   * - R3
     - A short fabric reset while a coefficient commit waits lets the next transfer complete on the old acknowledge.
     - serious
     - The core copies the held fields at the request's rise, drops a waiting access when the request falls and raises the acknowledge only while the request is high. The slave raises a request only while the synchronized acknowledge is low.
     - ``fabric_reset``
   * - R4
     - A held field reset by its own domain while the other domain samples it gives a torn address or read word.
     - serious
     - Held address, data, direction and read data have no reset and are listed crossings with the 8 ns bound.
     - ``fabric_reset``, ``core_reset``, ``resets``; sign-off's crossings check
   * - R5
     - At full load the bins clip one by one and the next rebuild gives near-uniform centers.
     - serious
     - A per-channel full flag stops every increment of the channel until its rebuild.
     - ``saturate``
   * - R6
     - A one-cycle done pulse into a two-flop synchronizer on a slower clock is missed about half the time.
     - serious
     - A sticky ``DONE`` level, cleared by software, is synchronized into the ``hclk`` domain as ``irq``.
     - ``rebuild``, ``workload`` (``irq`` checked after every rebuild)
   * - R7
     - A row of macros with 40 um channels is longer than the core that 52 % utilization gives.
     - serious
     - Rows start at the west core edge with 20 to 30 um channels, coordinates are computed from the outline, and a fallback moves one center table to the center line.
     - CI floorplan check on the derived outline
   * - R8
     - SRAM clocks 0.4 ns early and a gated branch 0.3 ns late exceed the 0.6 ns skew limit.
     - serious
     - The SRAM clock lead is at most 0.2 ns, gated branches are balanced with the free ones, and SRAM input hold is met with delay cells.
     - ``make check-clock`` on the clock-tree database: SRAM lead within 0.2 ns, passes at both corners on the final layout (run R18); sign-off measured 0.357 ns of skew (run R17)
   * - R9
     - The fabric clock's uncertainty fell to the core clock's in shift mode.
     - minor
     - 600 ps on ``hclk`` in both modes.
     - sign-off's sdc check in ``shift``
   * - R10
     - The output budget left out the insertion delay that the east outputs carry.
     - minor
     - ``out*`` budgets count from the clock pin, leaving 1.70 ns for clock-to-output and route.
     - sign-off's sdc and slack checks; CI floorplan check reports the output registers' distance from their pins
   * - R11
     - The stage budgets left out derates, scan flip-flops and clock offsets.
     - minor
     - The plan gives 7.1 ns of logic a stage and 1.06 ns of wire on the SRAM read path.
     - placed timing at the slow corner with scan flip-flops, derates and uncertainty
   * - R12
     - A center near 1.0 with coarse code 7 overflows the 17-bit field.
     - minor
     - The subtraction is two bits wider and the window drops results outside the field.
     - ``vectors``, ``settings``
   * - R13
     - The first access after a fabric reset depended on the core-status synchronizer's reset value.
     - minor
     - It resets to "core in reset".
     - ``fabric_reset``, ``core_reset``
   * - R14
     - A threshold write between a hit's segment compare and its offset gives a negative offset, and a window moved one bound at a time is empty for a while.
     - minor
     - Segment and offset come from one copy of the thresholds in one cycle, and settings wider than 32 bits commit on their last word.
     - ``settings``
   * - R15
     - The throughput figure counted only hits that the window keeps.
     - minor
     - The figure is taken with the window fully open.
     - ``workload``
   * - R16
     - The rebuild estimate left out the divider.
     - minor
     - About 7,500 cycles with nothing overlapped.
     - ``workload`` (``FIGURE rebuild_cycles``)
   * - S1
     - A full-load burst in the middle of a channel's pass 1 lets the later words of the snapshot hold twice the counts of the earlier ones. The wrong centers are swapped in, and the halved histogram skews the next rebuild too.
     - serious
     - The channel is blocked from the first pass 1 read to the last, through the full-flag mechanism, so the snapshot is consistent.
     - ``rebuild`` (burst in pass 1)
   * - S2
     - The first AHB transfer after ``hresetn`` is released falls within the release of a reset synchronizer, is not captured, and is answered OKAY.
     - serious
     - ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires, and resets the fabric flip-flops directly, so the first transfer is captured and answered ERROR while the core's ready flag is not yet seen.
     - ``fabric_reset``; release timed as recovery and removal in sign-off's timing
   * - S3
     - An AHB read of the shadow bank and the engine's pass 2 meet on the single-port macro in one cycle, and one of them is lost.
     - serious
     - One priority: the pass 1 copy, then the AHB read, then pass 2, which holds its step.
     - ``rebuild`` (shadow bank reads in both passes)
   * - S4
     - A channel with one count (bin 40) gets centers 0 below and 65535 above that bin.
     - serious
     - ``MIN_COUNT`` (reset 256): channels with fewer counts get uniform centers.
     - ``rebuild`` (both sides of the limit)

Crossing channel
----------------

The floorplan's crossing channel between each second center table and its coefficient table (Floorplan, Crossing between the lane bands) was reviewed in the same way, from the requirements and the plan alone, before the run that signs it off. The review found no fault in the macro coordinates, the pin plan, the stage budgets, the utilization of the lane bands or the power grid over the moved macros. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan said that the cut rows leave no rows in the channels, which holds for the 25 um channels of the outer rows but not for the crossing channel, whose 224 um of rows are meant to hold the shared logic.
     - minor
     - The plan names the two kinds of channel apart and gives the crossing channel's row width.
     - The CI floorplan check of halos and of the soft blockages in the outer rows' channels; rows in the crossing channel are not checked
   * - C2
     - The plan said that the west opening keeps 180 um, but it shrinks from 405 um, and the center line's 430 um of free room stays the same: the channel moves tracks (about 1,075 in all) from the west opening to the tables and adds none. The crossing nets were counted on R20's placement only.
     - minor
     - The plan states the move and the tracks before and after, and gives the count on R24's placement too (557 nets).
     - Runs R23 to R25, global route usage and overflow
   * - C3
     - R24 changed the channel and TopMetal1 at once, and only its global route was reported, so neither change was shown alone or after routing.
     - minor
     - R25 ran the 250 um channel with TopMetal1 open, and R24 was routed and extracted before the floorplan was accepted.
     - Runs R24 (routed, +0.039 ns before the ECO) and R25
   * - C4
     - The lane 0 histogram fills the southwest corner, so no row lies within 232 um of the clock pin, and the wire to the root buffer must run over the histogram or in the die margin.
     - minor
     - No change. The root buffer is legalized into the first row above the histogram's halo, at (20.16, 264.60) um in R20, 242 um above the pin, and the route of that wire was not examined. The tree is judged by the insertion and skew limits on the final layout. This predates the channel.
     - Own clock check on the final layout, sign-off's clock checks
   * - C5
     - The taps stand in the west opening, 30 um from the center line and level with the second center tables, so every branch into the channel and east of it first drops below the table. The clock gates stand beside the taps, over 440 um from the shared logic in the channel.
     - minor
     - No change in this revision. The trial's tree read a skew of 0.383 ns at global route (R24), under the 0.6 ns limit, and the final layout is measured.
     - Own clock check on the tree and the final layout
   * - C6
     - The read-path budget credited an SRAM clock lead of up to 0.2 ns while the clock plan builds about 0.1 ns, and the lead against the register mean also costs the macros' address and write inputs the same amount.
     - minor
     - The budget row gives the lead as built (0.1 ns) and says that the inputs lose it.
     - Sign-off's setup and hold on every macro pin

Release 1.1 ECO
---------------

The plan for the full-flag interrupt and the ID revision (design plan, Release 1.1 ECO) was reviewed from the requirements, the patched interface document and the plan alone, before the first whole run of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - The interface document said that ``irq`` follows the level at the second ``hclk`` edge. With the gated clock's latency, clock-to-output and the crossing's route, a level that changes shortly before an ``hclk`` edge is first sampled one edge later, so in silicon it can be the third.
     - minor
     - The document gives the second or third edge, and the second in a simulation without delays.
     - Bench ``interrupt`` (exact second edge without delays), sign-off's gate-level runs
   * - E2
     - Because a full flag acts one edge later than the other sources, two events in one cycle (a ``CTRL`` write that sets ``FULL_IRQ_EN`` as a rebuild clears the last flag, or a ``DONE`` clear as a flag is set) change the level twice within one ``clk`` cycle, and ``irq`` pulses for one ``hclk`` cycle or not at all. The closing sentence on the last flag's clear was wrong while ``DONE`` was still set.
     - minor
     - The document states the pulse, adds both cases to Requests that meet, and limits the closing sentence to ``DONE`` clear.
     - Not tested: no port sequence lines the events up in one ``clk`` cycle (verification notes, Release 1.1)
   * - E3
     - The register off the chains was said to be covered by the functional testbench, which runs in simulation only. While the chains shift, ``test_mode`` keeps its clock gate open, so it loads shifting data and is unknown at capture, and release 1.0's patterns through the changed cones no longer hold.
     - major
     - No stitch, so that the chains stay as released. The plan lists the 12 faults that the chains miss, the captures to mask, and the need for new patterns, and says that no production test covers them.
     - Own scan check with the register listed off the chains (R32)
   * - E4
     - The plan did not say what release 1.0's ECO script may do to released cells in the last step, where no do-not-touch is kept.
     - major
     - The plan states it: the script may buffer or resize released cells, and the frozen check reports each change. Release 1.0's last round was clean (R27).
     - Frozen check and the goal ``cells_moved`` = 0 (R29, R30, R32: 0 moved, 0 resized)
   * - E5
     - A tapped released net gains one load, so a net at the fanout limit goes over it, and repair may not change it.
     - minor
     - The functional ECO stops if a released source net goes over the limit (seen to stop at a limit of 6).
     - Function ECO report (fullest net 8 loads), sign-off's fanout check
   * - E6
     - The plan chose the new register's clock leaf by its place before the step that placed it.
     - minor
     - The register is placed first and then hung on the nearest leaf with room.
     - Sign-off's clock checks, own clock check (3120 sinks, skew 0.388 ns, R32)
   * - E7
     - The equivalence check compares the final netlist with the resynthesized one, so it cannot show that the other register-file flip-flops hold in the cycles in which the clock gate now opens.
     - minor
     - ``make check-eco1-hold`` proves that property on the patched RTL.
     - Own hold proof, and its bad input
   * - E8
     - Software written for release 1.0 that writes ones to the unused bits of ``CTRL`` enables the full-flag interrupt on release 1.1, which then stays high until a rebuild.
     - minor
     - The integration notes ask for 0 in unused bits and a check of the ``ID`` revision before setting bit 1.
     - Integration notes, Release 1.1

Release 1.2 ECO
---------------

The plan for the scan stitch, the spare cells and the views of release 1.2 (design plan, Release 1.2 ECO) was reviewed from the requirements, release 1.1's patched interface document and the plan alone, after a trial of the ECO (run R36) and before the run from an empty build folder. The trial's figures in the plan were read as written, and no script or log was read.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Both chain nets run between lane 1's ungated tree and the register file's gated tree, so clock skew falls on a short path to ``SCD`` in shift at the fast corner. The plan gave no hold figure for them and no step that repairs them.
     - major
     - The plan states that release 1.0's ECO script repairs hold in shift with ``scan_en`` free, so the chain nets are repaired like every other chain net. The run record gives their hold.
     - Sign-off's hold in shift at the fast corner, and the worst paths through the register (``make eco2-report-paths``, R37)
   * - S2
     - The 45 spare flip-flops are the first registers that no clock reaches, and the own clock check and scan check would each fail on them (the clock check did, on R36's layout).
     - major
     - Both checks take the spare flip-flops by name and fail if one is on the tree or on a chain, and on a pattern that matches none. Each new case has a bad input. The plan says what a fix that uses a spare flip-flop must do.
     - Own clock and scan checks with ``spare_*`` (R37), and the bad inputs of ``make bad-input-eco2``
   * - S3
     - The views got one phrase. Which mode each Liberty models, which extraction it comes from, and the port loads of ``rst_n`` and ``test_mode`` were not given.
     - major
     - The integration notes' Release 1.2 section lists the views with their mode, corner and source, and gives the loads of ``rst_n`` and ``test_mode`` against release 1.0's views. The Liberty models the functional mode, as release 1.0's does.
     - ``make eco2-views`` and ``make eco2-compare-views`` (R37)
   * - S4
     - The spares take free sites before release 1.0's ECO script repairs timing, so a resize beside a group could move a released cell, which only sign-off would show.
     - minor
     - Kept. The script legalizes only the cells that it changed, and ``cells_moved`` is a target of the frozen check.
     - Sign-off's frozen check and goals
   * - S5
     - The fault reasoning needs ``rst_n`` pulsed in capture, and the spares add faults that no pattern detects.
     - minor
     - The plan states the pattern sequence for ``RESET_B`` stuck at 1, that ``rst_n`` and ``hresetn`` stay high during shift, and the 3,780 untestable spare faults.
     - Not tested: no fault simulation or pattern generation runs for this release
   * - S6
     - Release 1.1's patterns fail on release 1.2's longer chain, but both releases read revision 1 in ``ID``, and the ECO wrote no chain order for pattern generation.
     - minor
     - ``make eco2-views`` copies the chain list into the views. The plan says that the part number tells the pattern sets apart and that release 1.1's masks are no longer needed.
     - Own scan check on the chain list of the views' netlist (R37)
   * - S7
     - The chain position and scan-enable leaf were chosen from the register's old place, before legalization moved it 25.8 um.
     - minor
     - The register is now placed first, and the stitch and the leaf are chosen from its new place (the trial had chosen chain 5, the run chain 6).
     - The ECO's report (R37)
   * - S8
     - The resize and buffer on release 1.1's path were not asked for by a failing case, add a load to a released net and had no target for resized cells.
     - minor
     - Kept, since the change request allows them and they give the path its margin back. A ``cells_resized`` target (at most 2) is added, and a tap that does not fit is left and reported.
     - Sign-off's goals and setup, worst paths through the changed cells (R37)
   * - S9
     - The 150 um reach was measured to a group's starting place, while legalization spreads a group and wires run in x and y around the macros.
     - minor
     - The ECO also reports the reach after legalization to every cell of the nearest group, and the plan gives both figures.
     - The ECO's report (148.4 um and 170.3 um, R37)
   * - S10
     - The added-cell allowance was a remainder, antenna diodes were not counted, buffer removal by the ECO script was not stated, and the neighbour ratio was cited to the wrong run.
     - minor
     - The plan states that the script removes no buffer, counts antenna cells in the allowance and cites the ratio to R29 and R30.
     - Sign-off's frozen check

Release 1.3 ECO
---------------

The plan for the histogram freeze as a metal-only ECO (design plan, Release 1.3 ECO) was reviewed from the requirements, the change request, release 1.3's patched interface document and the plan alone, after the trial runs R43 to R45 and before the run from an empty build folder. The trials' figures were read as written, and no script, log, RTL or bench was read.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The resynthesized netlist holds ``u_regs.hist_freeze`` and the final netlist holds the same register as ``spare_g28_flop_0``, since a rename counts as a cell removed and one added. The plan does not say how the equivalence check pairs them.
     - major
     - None needed in the configuration: the check pairs registers by their next-state functions, and the plan now says so. No used spare falls under a name exclusion.
     - Sign-off's equivalence item (passed in R45 and on the run from an empty build folder)
   * - T2
     - The interface left the hit sampled at *F* + 1 free in every simulation. An RTL that takes the bit one stage early gives the old value there and passes, so the bench could not check the pipeline point that the change fixes.
     - major
     - The interface adds that in a simulation without delays the new value applies exactly from the hit at *F* + 1, and the bench holds that hit to it. Sign-off's gate-level runs use cells without delay, so they follow the same rule.
     - Bench run ``freeze`` and the fault ``mutant_freeze_access_stage`` (the freeze one stage early), which it catches
   * - T3
     - The plan did not say that the register-file hold proof runs on release 1.3's RTL. The new register is on a gated clock that also opens without a register write, so a wrong write enable could load bit 2 of an old write.
     - major
     - ``make check-eco3-hold`` runs the proof on the patched RTL with ``hist_freeze`` among the flip-flops that must hold, with its cover run. ``make bad-input-eco3`` shows it failing on the bit loaded on its index without the write strobe.
     - Own hold proof and its bad input. Bench run ``freeze`` writes bit 2 set to ``STATUS``, ``REBUILD``, ``DROP0``, ``DROP1`` and ``MIN_COUNT`` and checks that the freeze stays clear
   * - T4
     - The plan gave setup slack only. The new chain nets and the register's data loop had no hold figure at the fast corner, and the change request forbids hold repair.
     - major
     - The run record gives the worst hold paths through the changed cells in both modes at the fast corner. A miss would be fixed by a reroute or by splicing in group g28's two unused ``sg13g2_inv_1`` as a delay pair.
     - Sign-off's hold check in both modes, and ``make eco3-report-paths``
   * - T5
     - A mask order needs the changed masks and the hold point, and the plan gave neither. Tie nets and spare pins may be drawn on Metal1.
     - major
     - ``make eco3-masks`` compares the GDS with release 1.2's layer by layer and fails if a layer outside the routing layers changed. The integration notes give the mask list and say that wafers must be held before Metal1.
     - Sign-off's frozen ``base_layers`` item, and the mask report of the run from an empty build folder
   * - T6
     - No hand-off views of release 1.3 and no chain list were planned, so chip timing and pattern generation would use release 1.2's views.
     - major
     - ``make eco3-views`` writes the views of the final layout with the chain list, and the integration notes get a Release 1.3 section.
     - ``make eco3-compare-views`` and the own scan check on the views' netlist
   * - T7
     - The ECO only reports antenna violations, and the 990 um freeze net to lane 0 ends on one ``sg13g2_nor2_1`` input. A run that routes differently could reach sign-off with a violation.
     - minor
     - Sign-off's antenna check fails on any violation, and the ECO keeps its routed database for diagnosis instead of stopping. A violation is fixed in the change request's order, as R43 and R44 were.
     - Sign-off's antenna check
   * - T8
     - A hit that is not counted still takes the histogram's slot, so at 100 % load every histogram read times out, which the freeze procedure did not say.
     - minor
     - No RTL change, since the arbitration stays release 1.2's. The interface now says that the reads need idle cycles of the lane and time out at 100 % load.
     - Bench run ``freeze`` reads every word of both lanes while frozen with the read lane at 90 % and the other at 100 % load
   * - T9
     - The plan gave no fault figures for production test: the used spares become testable, while the two replaced ``sg13g2_nand2_1`` and ``eco1_149`` drive nothing.
     - minor
     - The plan gives the untestable faults by cell and the reset pattern for the new register.
     - Not tested: no fault simulation or pattern generation runs for this release
   * - T10
     - The clock and scan checks now take the spares from a list that the ECO writes, a mode that had never been seen to fail.
     - minor
     - ``make bad-input-eco3`` adds the freeze register to the list and shows both checks failing. A clocked flip-flop on no chain and not listed fails the scan check as before.
     - Own clock and scan checks and their bad inputs

Speed grade, 125 MHz
--------------------

The plan for the speed grade (design plan, Speed grade, 125 MHz) was reviewed from the requirements, the speed grade's targets and the plan alone, after the first layouts (R51 to R53) and before the run from an empty build folder. The interface document was read only where the plan's claims about the function needed it. No RTL, script or report was read. The review found no fault in the budgets' arithmetic, the east-output budget, the strap clearance, the initialization copies, the interrupt level on the free clock or the ``DECIDE`` state.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The plan kept release 1.0's wire values and stage margins without measuring either correlation target on the new layout, although the bridge's read mux, the class that escaped in R20, was the worst group at global route.
     - serious
     - The plan now gives both correlation figures and each stage's least margin and near-critical optimism on the speed grade's routed layout, with its own records.
     - ``make grade125-own-checks`` (correlation and margin checks on the speed grade's layout)
   * - G2
     - "The highest threshold that the TOT reaches" gives segment 2 for thresholds 300, 200, 100 and a TOT of 250, where the interface gives segment 3.
     - major
     - The plan now gives the rule as the RTL has it: the third threshold if its 16-bit difference does not borrow, else the second, else the first, else the TOT itself.
     - ``make check-grade125-proofs`` (task ``offset``: equal to release 1.3's form for every TOT and thresholds); bench runs ``settings`` and ``vectors``
   * - G3
     - The SRAM read budget at 8.0 ns (0.37 ns of wire) is smaller than the 0.6 ns of skew that the tree is allowed, so a late macro clock and an early capture register can use it all.
     - major
     - The plan gives the read path's slack from the run, and the tree keeps the SRAM clocks ahead of the register mean. No register is placed on a rule of its own.
     - Sign-off's slack check and the own clock check (SRAM clock lead); R54 +0.159 ns at global route
   * - G4
     - The budget table left out the clock-gate enables, whose gate clock leads by 1.55 ns, the SRAM inputs and the histogram loop.
     - major
     - Rows added with their slack from R54.
     - Sign-off's slack check
   * - G5
     - The plan did not show that the bank swap and ``STATUS.DONE`` wait for the extra stage of the product.
     - major
     - The plan now says that both follow the last write of channel 15 and that the queue counts a word from its read to its write.
     - Bench runs ``rebuild`` and ``workload`` (centers checked after every swap)
   * - G6
     - The reason for leaving the read mux was only that an added stage costs a wait state. A copy of the address register beside the mux adds no cycle.
     - major
     - The decode is now registered with the copied address, which took the read mux's paths out of the worst group. No further copy is made.
     - R54's global route and the sign-off's slack check
   * - G7
     - The plan did not say how the spare flip-flops are kept off the chains, which are stitched by placement.
     - major
     - The chains are stitched before the spares exist, and the scan and clock checks name the spares.
     - Own scan and clock checks on the speed grade's layout
   * - G8
     - The wait states of a register read were not derived at 8.0 ns, and a window of three to four ``clk`` periods can move across an ``hclk`` edge.
     - major
     - Derived in the plan: the acknowledge rises 24 to 32 ns after the request, so it is first sampled at the third ``hclk`` edge in every phase.
     - Counted in run R73, a delay-free simulation probe that is not kept; the locked bench bounds the wait states without counting them
   * - G9
     - The crossing bound equals the ``clk`` period, so the old argument of one period to spare no longer holds.
     - minor
     - The plan now counts two ``clk`` edges, the bound and the skew: 7.4 ns left.
     - Sign-off's exceptions and crossings checks
   * - G10
     - The hit-input budget left out the 5 % derate.
     - minor
     - Corrected (3.7 ns), and the 115 MHz figure beside it (4.4 ns).
     - R54: +4.069 ns
   * - G11
     - The crossing channel would shrink to 247.28 um if the second center tables kept their places.
     - minor
     - None needed: the second center tables are placed from the moved coefficient tables, at x = 197.36 um, so the channel stays 250 um. The plan now gives the place.
     - Floorplan stage report
   * - G12
     - The plan did not say where the 3.2 ns scan-port budget comes from.
     - minor
     - ``common.sdc`` derives it from the period, as the plan now says, and the configuration gives the same figure.
     - Sign-off's port budgets (``sdc`` and ``slack``)
   * - G13
     - The rebuild's 352 extra cycles are 10 per channel, not one.
     - minor
     - The plan explains them, and the speed grade's interface document expects about 8,000 cycles.
     - ``bench_rebuild_cycles`` goal
   * - G14
     - Cell count, IR drop, chain lengths, utilization with the spares and the pin comparison with release 1.3's abstract were not given.
     - minor
     - Given in the plan and the README's release 1.4 section from the signed-off run.
     - The sign-off run's figures, the own checks and ``make grade125-compare-views``
   * - G15
     - "No change touches the lane pipeline" is too broad, since two changes are lane logic.
     - minor
     - Reworded: no lane stage is added or moved.
     - ``bench_latency_cycles`` goal

Low-power build
---------------

The plan for the low-power build (design plan, Low-power build) was reviewed from the requirements, the build's limits and the plan alone, after the first tree trial of run R62 and before its routed layout. No RTL, script or report was read. The review found the gate plan and the choice of ``scan_en`` as the new gates' test enable sound, and it found the power arithmetic reproducible from the plan's table.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 30 19

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - Nothing proves that each gated register holds release 1.3's value in every cycle. The lockstep test is random and compares outputs only.
     - serious
     - Not proved. The lockstep test compares every output in every cycle against release 1.3's RTL over rebuilds, table accesses and every kind of reset, and each gate has a mutant that the bench catches. A formal comparison of the two RTL versions is an open point.
     - ``make lp-lockstep``; the configuration's 33 faults
   * - L2
     - If ``out_data`` had no reset, a core reset with ``out_valid`` set would leave stale data on the outputs while ``out_valid`` is low, since the output gate stays closed.
     - serious
     - ``out_data`` keeps its asynchronous reset to zero on the gated clock, so a reset clears it without a clock edge. The plan now says so for every new flip-flop.
     - Bench assertion ``out*_zero``; lockstep resets in transfers; ``check-reset`` (four-state)
   * - L3
     - The macro word gates rest on the macros' read data holding through a write, a deselected cycle and test mode, which the plan did not cite.
     - major
     - The kit's one-port model updates its read data only on an edge with both enables and a read, and the bench's two-port model likewise. The wrappers drive the read enable only for a read outside test mode.
     - Lockstep test (bank swaps and coefficient writes with hits); faults ``lane_bank1_read_bank0_write``, ``lane_bank0_read_writes``
   * - L4
     - The fabric slave's read data is gated closed after ``hresetn`` and has no reset.
     - major
     - The read data keeps its asynchronous reset, and ``read_held`` resets to zero, so after a fabric reset the data is zero as in release 1.3.
     - Lockstep fabric resets (alone and with the core's, during transfers); fault ``ahb_read_gate_no_held``
   * - L5
     - Reset, domain and chain of the new flags were not given.
     - major
     - Nine new flip-flops, each reset to zero, each on its unit's clock and on a scan chain. The plan lists them.
     - ``check-scan``; ``check-reset``
   * - L6
     - The enable budget left out the launching register's clock-to-output, and the band gates' lead of the largest groups is over 1 ns.
     - major
     - Budgets corrected to 5.9 and 5.5 ns with a lead of 1.1 and 1.5 ns. The worst gate enables are reported from the routed layout.
     - Sign-off's slack check; R62's reports
   * - L7
     - Skew between differently gated groups and the hold repair that it costs were not estimated.
     - major
     - The own clock check measures skew over every register, gated or not, and lists each gate with its registers. The run record gives the hold buffers against release 1.3.
     - ``check-clock``; sign-off's hold check; R62's record
   * - L8
     - The east outputs are now behind a gate, and insertion per group and the SRAM lead against their capture groups were not given.
     - major
     - The output slack and the insertion of the latest group are reported from the layout. The SRAM lead stays defined against the register mean.
     - Sign-off's port budgets; ``check-clock`` (insertion and SRAM lead)
   * - L9
     - With ``scan_en`` alone, the fall of ``scan_en`` at every gate's test enable before the capture edge is not timed, and no fault coverage is measured.
     - major
     - Not timed by sign-off, which has no capture mode. The integration notes give the tester's rule: ``scan_en`` settles a whole shift period before the capture edge. No patterns or fault simulation exist for the new netlist, which is listed as open.
     - Integration notes, Release 1.5
   * - L10
     - Both ends of the bus crossing are now behind gates, and the crossing check might not recognize the structure.
     - major
     - The crossing check runs on the layout's netlist as for every release.
     - Sign-off's ``crossings`` check
   * - L11
     - The saving estimate also removes the data-switching power of the gated groups, and the output gate opens in up to 0.34 of the cycles.
     - minor
     - The estimate stays an estimate, and the plan gives sign-off's figure from the layout beside it.
     - Sign-off's ``power_mw`` goal
   * - L12
     - How the gated clocks' activity reaches the power figure was not stated.
     - major
     - Sign-off simulates the final netlist, so each gated net carries its own activity. The gating check measures each gate's open fraction on the RTL, and it fails on a gate stuck open.
     - ``make check-lp-gating`` and its bad input
   * - L13
     - Power at other loads and idle power were not given.
     - major
     - An idle estimate is given in the run record and the integration notes. Power at 75 % and 100 % load is not measured, which is listed as open.
     - R62's record
   * - L14
     - "A gate stuck open changes only power" holds only where release 1.3's register loaded in every cycle.
     - minor
     - Reworded: the bridge's and the fabric slave's gates replace a load enable, so stuck open they change the function.
     - Faults ``bridge_access_gate_finish``, ``ahb_data_gate_address_phase``
   * - L15
     - Each gate needs a named mutant, and the lockstep and gating checks must be seen to fail.
     - major
     - 33 faults cover every gate and every new flag. Both checks have bad inputs.
     - ``make lp-bad-inputs``; the configuration's faults
   * - L16
     - Outline and pins are judged by area only.
     - major
     - The floorplan copies release 1.0's die, core and every pin shape, and the pins are compared with release 1.3's abstract.
     - ``make lp-compare-release13``; ``make lp-floorplan-check``
   * - L17
     - The correlation targets and stage margins were not measured again on the new tree.
     - minor
     - Both are measured on the build's layout with their own records.
     - ``check-correlation``, ``check-margin`` in ``make lp-own-checks``
   * - L18
     - The gate count did not add up.
     - minor
     - 51 new gates and 53 in all.
     - ``make check-lp-gating`` (every gate of the design in its table)
   * - L19
     - The release 1.3 tree's cell count did not add up, and some lane flip-flops stay on the free clock.
     - minor
     - The ``hclk`` tree's nine balancing loads were left out of the text. The valid flags and counters stay on the free clock, as the plan says.
     - ``runs/lp_power_release13.rst``
   * - L20
     - The bridge's gates, the gated ``hclk`` trees and what each gate drives were not described.
     - minor
     - Described in the plan. Every clock-path pin, the gates' included, is covered by the clock check's list of gates.
     - ``check-clock``
   * - L21
     - Taps and balancing chains cluster near the trunk and switch in every cycle.
     - minor
     - Static drop is judged on the build's activity. A load step after idle is not analysed.
     - Sign-off's ``ir`` check
   * - L22
     - The build cannot replace release 1.4 at 125 MHz, the ID is release 1.3's, and test integration changes.
     - major
     - The plan now says 115 MHz. The integration notes give the chains, the test enables and the power in each mode.
     - Integration notes, Release 1.5
