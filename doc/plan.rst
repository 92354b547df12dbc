Coypu-HCU design plan
=====================

Coypu-HCU is the self-calibrating TDC hit corrector of the timing-layer module concentrator. It serves the two 16-channel front-end ASICs of one crystal-and-SiPM timing module, one lane each. It is built on IHP SG13G2 with the kit's standard cells and SRAM macros, at 115 MHz in the slow corner (1.08 V, 125 C). What you see at the ports and registers is specified in the interface document (Coypu-HCU interface). This plan gives the structure, the memories, the clocks, the floorplan and the budgets from which the constraints and the flow are derived.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_datapath.u_lane0``, ``u_datapath.u_lane1``
     - ``hcu_lane``
     - ``clk``
     - input register, histogram read-modify-write pipeline, corrector, window selector, four macros
   * - ``u_datapath.u_rebuild``
     - ``hcu_rebuild``
     - ``clk``, gated
     - initialization, pass 1, reciprocal divider, pass 2, bank swap
   * - ``u_regs``
     - ``hcu_regs``
     - ``clk``, gated
     - control and status registers, staging register
   * - ``u_bridge``
     - ``hcu_bridge``
     - ``clk``
     - core side of the four-phase bridge, table access arbitration and timeout
   * - ``u_ahb``
     - ``hcu_ahb_slave``
     - ``hclk``
     - AHB-Lite slave, fabric side of the bridge, interrupt synchronizer
   * - ``u_core_reset``
     - ``hcu_reset_sync``
     - ``clk``
     - core reset synchronizer, bypassed in test mode

Lane pipeline
-------------

A hit is sampled at edge 0 and driven on the output after edge 10. The SRAM clock-to-data time at the slow corner is 6.38 to 6.70 ns, so the read data goes straight into flip-flops and every mux comes a stage later. The two multiplies of the walk term and the bank mux can't share a stage with anything else, and the 12-cycle latency limit leaves two spare stages.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - IN
     - hit registered at the west edge
   * - 1
     - RD
     - center, coefficient and histogram addresses sampled by the macros; segment and *t* formed in front of this edge
   * - 2
     - RQ
     - read data of the active center bank, the coefficient entry and the histogram word registered
   * - 3
     - SEL
     - bank mux, half select; histogram forwarding, increment and write
   * - 4
     - M1
     - ``c2 * t``
   * - 5
     - A1
     - ``+ c1``, saturated
   * - 6
     - M2
     - ``* t``
   * - 7
     - A2
     - ``+ c0``, saturated (walk)
   * - 8
     - SUB
     - coarse time and center minus walk
   * - 9
     - WIN
     - window compare
   * - 10
     - OUT
     - output register at the east edge

The histogram loop closes in one cycle, from the registered read data through the word-address compare, the forwarding mux and the 16-bit increment to port B of the two-port macro. Every operation reads at edge *t* and writes at edge *t* + 2. The macro's read data is undefined for a word that is read and written on the same edge, and a read at *t* misses the write of *t* + 1, so each operation takes its word from the newer of the two operations ahead of it when their word addresses match.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Per lane
   * - ``u_lane*.u_hist_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - 1
   * - ``u_lane*.u_ctab_ram0``, ``u_ctab_ram1``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 2
   * - ``u_lane*.u_coef_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 1

The eight macros cover 721,200 um2. Each sits in a wrapper that ties the BIST inputs inactive, ties ``A_DLY`` and ``B_DLY`` to 1 as the datasheet requires, writes full words, and holds the memory enables low in test mode. The macros' signal pins are all on their bottom edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Modes
   * - ``clk``
     - 8.695 ns (func), 40 ns (shift)
     - 0.05 ns, 0.26 ns
     - func, shift
   * - ``hclk``
     - 20 ns (func), 40 ns (shift)
     - 0.6 ns, 0.6 ns
     - func, shift

The two clocks are asynchronous. Only the bridge's request and acknowledge, the core's ready flag and the interrupt level cross, each through a two-flop synchronizer (``hcu_sync``). The held address, write data and read data have no reset and are sampled only after the synchronized handshake shows them stable. Each crossing is bounded by ``set_max_delay 8.0 -ignore_clock_latency`` with its hold check removed, so the held data is stable for at least one period of the receiving clock before it is used.

``rst_n`` is asynchronous and reaches the core through ``u_core_reset``, which asserts at once and releases after two ``clk`` edges. ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires of the bus reset, and resets the fabric flip-flops directly. Its release is therefore timed as recovery and removal from the port with the AHB input budget. This lets the slave answer the first transfer after the reset, which a synchronizer would have let pass unseen with OKAY.

The rebuild engine and the register file run behind ``sg13g2_slgcp_1`` clock gates (``hcu_clock_gate``) whose test enable is ``test_mode`` or ``scan_en``.

Test
----

Every flip-flop is replaced by its scan twin (``sg13g2_sdfrbpq_1``) and stitched into eight chains by placement: seven on ``clk`` and one on ``hclk``. No chain ends on the first stage of a synchronizer. In ``shift`` mode ``test_mode`` is 1, which bypasses the core reset synchronizer and holds the memories disabled, and both clocks run at 25 MHz.

Release 1.1 adds one flip-flop that is not on a chain (see Release 1.1 ECO). Release 1.2 swaps it for its scan twin and stitches it into chain 6, and adds 45 spare scan flip-flops that have no clock and are on no chain (see Release 1.2 ECO).

Timing budgets
--------------

Each figure is at the slow corner with the 5 % derate, and with the scan flip-flop's clock-to-output (about 0.5 ns loaded) and setup (about 0.34 ns).

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - logic in one core stage
     - (8.695 - 0.26 - 0.5 - 0.34) / 1.05 - 0.1 = 7.1 ns
   * - SRAM read to flip-flop
     - 8.695 - 0.26 - 6.70 x 1.05 - 0.34 = 1.06 ns of wire, plus the SRAM clock's lead over the register mean (0.1 ns as built), which the macro's address and write inputs lose
   * - SRAM input hold
     - 0.85 to 1.05 ns at the slow corner, met by delay cells on the macro inputs
   * - histogram loop
     - one cycle from the registered read data to port B, whose data setup is negative (-0.4 to -0.9 ns)
   * - hit inputs
     - 3.5 ns outside, counted from the mean clock arrival
   * - outputs
     - 3.9 ns outside, counted from the clock pin: 8.695 - 0.26 - 3.9 - 2.7 x 1.05 = 1.70 ns for clock-to-output and the route, so nothing follows the output register
   * - AHB
     - 9 ns outside each way, counted from the mean clock arrival of ``hclk``
   * - crossings
     - 8.0 ns, ignoring clock latency
   * - scan ports (shift)
     - 16 ns each way, 40 % of the shift period
   * - scan ports (func)
     - 40 % of the chain's clock period each way: 3.478 ns for the seven ``clk`` chains, 8.0 ns for the ``hclk`` chain, because each chain's last register also drives its ``scan_out`` pin in functional operation

Floorplan
---------

The outline is a rectangle of 1.3:1 whose core holds the standard cells and macros at 52 % utilization, with the core 20 um inside the die (rounded up to the site and row grid). The floorplan script computes every coordinate from the synthesized area and the macro sizes, so a new netlist needs no hand edits.

.. list-table:: Outline on the frozen netlist (run R16)
   :header-rows: 1

   * - Figure
     - Value
   * - standard-cell area, synthesized
     - 343,176 um2
   * - macro area
     - 721,158 um2
   * - core
     - 1631.04 x 1254.96 um (ratio 1.2997)
   * - die
     - 1671.36 x 1300.32 um, 2.173 mm2
   * - utilization at the floorplan
     - 52.0 %

Lane 0 occupies the south half and lane 1 the north half, as mirror images about the horizontal center line, with data flowing from west to east. Each lane's histogram and first center table form a row along the lane's outer core edge, starting at the west core edge, with a 25 um channel between them. The row with both center tables would be 1,569 um long and leave only about 62 um of the outer edge free, less than the 100 um that the north and south pins need, so each lane's second center table stands on the center line instead, west of its coefficient table. The two coefficient tables sit back to back on the center line at the east end, each facing its lane. Every macro's pins are on its bottom edge and face the lane's logic, so the south row and the north center-line macros are mirrored about X. Each macro has a 13 um halo. Rows are cut under the halos, which leaves no rows in the 25 um channels of the outer rows.

The hit inputs enter on the west edge and the outputs leave on the east edge, each lane within its own half. The AHB ports, ``hclk``, ``hresetn`` and ``irq`` are on the free east end of the north edge, and ``rst_n``, ``test_mode`` and the scan ports on the free east end of the south edge. ``clk`` enters at the southwest corner. The placement stage pulls the hit and output registers and their port buffers to their pins, because the output budget leaves only about 1.7 ns after the clock's insertion delay.

Crossing between the lane bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM blocks Metal1 to Metal4, and Metal5 runs horizontally, so the center-line macros form a wall that no vertical signal layer crosses. Signals that join the two lane bands need a way around it. The shared logic (rebuild engine, register file, bridge) serves both lanes: the coefficient write data goes to both coefficient tables, the rebuild engine reads both histograms and writes all four center tables, and the bridge's read mux collects the readback of every table. On the placement of run R20, 544 nets had pins more than 10 um on both sides of the center line. 284 of them had every pin east of x = 855 um, over the coefficient tables, 93 every pin west of the wall, and 167 spanned both. The placement of run R24 gave 557, 269, 73 and 215.

Up to run R21, the second center tables stood 25 um west of the coefficient tables, so the wall ran from x = 425 um to the east core edge, with a 405 um opening west of it and only that 25 um channel through it. Global routing then detoured the crossing nets around the west end of the wall or took them over the inner macros on TopMetal1 (19,260 um of TopMetal1 signal wire in R21). Before repair, R20's global route read -13.1 ns and 3.35 m of wire, and its first repair round inserted 738 buffers.

The center line has 430 um free beside its four macros in either arrangement, because the core width is fixed. The floorplan moves that room to where the crossing nets are: each second center table stands 250 um west of its coefficient table (``floorplan(crossing_channel)``, x = 200 to 617 um), and the opening west of the second center tables shrinks to 180 um. Metal2 and Metal4 run vertically at a 0.48 um pitch, and the global route keeps 35 % of Metal2 and 85 % of Metal4, so the channel gives about 625 vertical tracks and the west opening about 450, against the 1,075 of both before. The nets over the coefficient tables still run to the channel's east edge at x = 867 um, but they find 625 tracks there instead of 63. The channel keeps 224 um of rows between the tables' halos, unlike the 25 um channels of the outer rows, and the placer fills it with the shared logic, since its nets pull it there. With the channel open, TopMetal1 gets no global-routing capacity for signals (``route(crossing_adjustment)`` 1.0), so signals route on Metal2 to Metal5 as planned, apart from what the router finds at the edges of the adjusted regions. The Metal4 obstruction over the center-line macros stays.

.. list-table:: Crossing trials at global route, against run R20
   :header-rows: 1

   * - Figure
     - R20
     - R23: channel 150 um, TopMetal1 open
     - R24: channel 250 um, TopMetal1 closed
     - R25: channel 250 um, TopMetal1 open
   * - setup before repair
     - -13.091 ns
     - -8.727 ns
     - -5.406 ns
     - -7.505 ns
   * - buffers in the first repair round
     - 738
     - 493
     - 346
     - 320
   * - global route wire length
     - 3.349 m
     - 2.743 m
     - 2.663 m
     - 2.613 m
   * - setup after the last round
     - +0.101 ns
     - -0.099 ns
     - +0.100 ns
     - +0.101 ns
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - routed TopMetal1 signal wire
     - 19,099 um
     - not routed
     - 3,255 um
     - not routed
   * - extracted setup before the ECO
     - -0.071 ns
     - not routed
     - +0.039 ns
     - not routed

The trials ran from the same netlist and settings as R20, apart from the channel and the TopMetal1 adjustment. On the crossing nets, the global-route estimate read the extracted capacitance 4 % light on both floorplans (median 0.958 on R20 and 0.959 on R24), and R24's nets were 23 % shorter (median 650 um against 846 um).

Power grid
----------

The grid has Metal1 rails on the rows, Metal5 straps of 2.2 um every 37.8 um, and TopMetal1 straps of 3.28 um every 75.44 um that are the block's supply pins. A macro grid crosses each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) with Metal5 straps every 15.12 um. Nothing is drawn on TopMetal2, which belongs to the chip.

Clock tree
----------

The clock enters at the southwest corner, where a root buffer drives a trunk that climbs west of the center-line macros to two taps, 30 um below and above the center line. Each tap drives the tree of its own lane band only, so no branch of the tree crosses the center-line wall. Both clock gates stand beside the taps and are fed from the trunk, and each gated clock is split into a south and a north tap in the same way. The taps are balanced on the mean register arrival below each, and the SRAM clock pins are brought to lead the register mean by about 0.1 ns, which helps the read path and the SRAMs' input hold times. The limits are an insertion delay of 2.7 ns and a skew of 0.6 ns over every register and macro clock pin.

Wire parasitics
---------------

Every stage before extraction estimates its wires with the project's own per-layer values (``flow/coypu_hcu/wire_rc.tcl``) in place of the platform's. They were fitted on the routed layout of run R17 against the kit's extraction at the typical corner: for each signal net, the routed length on each layer and the vias of each cut layer against the extracted resistance and capacitance, with the median net then centered on the extraction. The platform's values had half the extracted capacitance on Metal5 and a tenth of the via resistance, so the global-route estimate read long nets about 30 % light and missed the extracted setup slack by about 2 ns. The slow and fast corners scale the capacitance by 1.12 and 0.88, as sign-off's extraction does, and keep the resistance. The placement estimate uses one value for signal wires and one for clock wires, each summed over the routed nets of its kind, vias included.

.. list-table:: Wire values fitted on run R17 (nominal)
   :header-rows: 1

   * - Layer
     - Resistance
     - Capacitance
   * - Metal2
     - 0.438 ohm/um
     - 0.135 fF/um
   * - Metal3
     - 0.442 ohm/um
     - 0.185 fF/um
   * - Metal4
     - 0.436 ohm/um
     - 0.159 fF/um
   * - Metal5
     - 0.440 ohm/um
     - 0.187 fF/um
   * - TopMetal1
     - 0.010 ohm/um
     - 0.150 fF/um
   * - Via1 to Via4
     - 20.0 to 20.1 ohm per cut
     -
   * - TopVia1
     - 4.2 ohm per cut
     -
   * - signal wire, placement estimate
     - 2.27 ohm/um
     - 0.169 fF/um
   * - clock wire, placement estimate
     - 2.60 ohm/um
     - 0.163 fF/um

With these values the global-route database of run R16 reads a worst setup slack of -2.20 ns, against -2.165 ns extracted after its detailed route, where the platform's values had read +0.017 ns (run R19). It still reads short nets heavy: nets under 2 fF come out at 2.3 times their extracted capacitance on that layout. The correlation record in ``runs/`` gives both comparisons for the latest layout.

Timing closure
--------------

Setup is repaired at the slow corner and hold at the slow and fast corners at every stage, each against its own estimate: placement on ideal clocks, the built tree once the constraints are read again, and global route in two rounds, each round rerouting what it buffered. Global route also loads the typical corner, whose Liberty gives the SRAM inputs their tightest slew limit, and lifts the case analysis on ``scan_en`` and ``test_mode`` while slew, capacitance and fanout are repaired, so that the scan-enable tree is buffered for shift.

Each stage's setup margin is derived from the routed, filled layout before the ECO (``6_1_finish.odb``), extracted with the kit's rules and the slow corner's capacitance scale. For every endpoint, the optimism of a stage is its slack at that stage minus its slack after extraction. The least margin of a stage is the smallest one that keeps every endpoint that fails after extraction below it at that stage. ``make check-margin`` gives both for every stage, explains the most optimistic near-critical endpoints (those within 0.5 ns of the stage's worst) net by net, and fails if an endpoint that met the flow's margin at a stage fails after extraction.

.. list-table:: Stage margins (ns)
   :header-rows: 1

   * - Stage
     - R20: least margin, largest near-critical optimism
     - R24: least margin, largest near-critical optimism
     - Flow margin
   * - placement
     - 0.717, 0.330
     - none needed, 0.054
     - 0.1
   * - clock tree, after repair
     - 1.024, 0.385
     - none needed, 0.441
     - 0.45
   * - global route
     - 0.263, 0.333
     - none needed, 0.292
     - 0.3

On R20, one endpoint (``u_bridge.response_data[8]/D``) met the global-route margin of 0.1 ns and failed after extraction (-0.071 ns). Its optimism came from a net of the bridge's read mux that a ``sg13g2_nand2_1`` drove 1.2 mm around the center-line wall, where extraction gave 17 % more capacitance than the estimate and the weak driver turned that into 0.29 ns. The crossing channel removes that detour. On R24, the first layout with the channel, no endpoint failed after extraction, so each flow margin covers the largest optimism of the stage's near-critical endpoints on R24, rounded up. The margins were derived on R24 and are judged by the check on every later layout (run records R23 to R25, and the setup margin record).

The ECO on the routed database works in rounds. Each round saves the layout, extracts it with the kit's rules in a session of its own and times both modes at every corner, the shift mode with its own constraints in a second session. A round is clean when both modes have no setup miss, no electrical miss and at least 0.02 ns of hold left (``eco(hold_floor)``). A round that is not clean first puts a hold cell (``sg13g2_dlygate4sd1_1``) in front of every pin whose extracted hold is under that floor and whose setup slack is at least 0.5 ns, because repair_timing judges a pin again on its own estimate of the nets it has changed and can take a pin under the floor for one above it (run R26). It then repairs electrical limits, setup (margin 0.05 ns) and hold (margin 0.05 ns), legalizes only the new and resized cells, removes the wires of every net whose pins changed and routes them again. The loop ends when a round is clean or after four repair rounds.

RTL freeze
----------

The RTL is frozen as it stands in the commit that declares this section. The outline above is the one that 52 % starting utilization gives on the frozen netlist, measured by the floorplan stage of run R16. A later RTL change needs a reason from a report, a review or a failing test, and goes through an ECO as the requirements describe.

Release 1.1 ECO
---------------

Release 1.1 adds an interrupt on the full flags (``CTRL.FULL_IRQ_EN``) and the revision field of ``ID``, as the interface document gives them for that release. The change is made as an ECO on release 1.0's final layout. Release 1.0's RTL, scripts, constraints, model and testbench stay as they are, and the RTL, model, testbench and interface changes are patches in ``eco/eco1/`` that make applies to a copy of the sources under ``build/eco1/src``.

In the register file, one register is added (``u_regs.full_irq_enable``, a ``sg13g2_dfrbpq_1`` with the core reset), and the interrupt level takes both sources. The level is clocked by the register file's gated clock, so the clock gate's enable gains a term for a cycle in which the level changes, because a full flag can change it without a register write. The read mux gains ``CTRL`` bit 1 and the revision constant in ``ID`` bit 5. Four existing pins therefore get new fan-in cones: ``u_regs.irq_level/D``, the clock gate's ``GATE`` pin, and ``u_bridge.response_data[1]/D`` and ``[5]/D``, which register the read data. ``eco/eco1/endpoints.txt`` lists them and ``eco/eco1/new_registers.txt`` the new register.

The sign-off's equivalence check proves that the final netlist equals the resynthesized one, register by register. It does not compare the patched design with release 1.0. That no other register changes its behavior in the extra cycles in which the clock gate now opens is proved on the patched RTL by ``make check-eco1-hold``, part of the ECO's own checks: in every cycle without a register write, the end of a rebuild, a timeout or a reset, every flip-flop of the register file but ``irq_level`` loads its own value (SBY, k-induction with z3, and a cover run that reaches a level change in such a cycle, so the proof is not vacuous). The runs of release 1.0's testbench also pass on the patched RTL and on the ECO's final netlist. The proof covers the RTL, not the netlist or the clock gate cell's timing.

The ECO runs in these steps:

#. Synthesize the patched RTL with ``flow/synth.tcl`` and release 1.0's settings.
#. Copy the fan-in cones of the four pins and the new register from the new netlist, back to registers, macros, clock gates, ports and constants (``flow/scripts/eco_cones.py``). On the patched RTL of this release the cones hold 165 cells.
#. In release 1.0's final database, create the cones, move the four pins to them and remove the gates that then drive nothing.
#. Place the new cells at the mean of the pins they connect to. A released net whose new loads lie more than 50 um from its driver (``eco_patch(tap_distance)``), or would take it over the fanout limit of 8, then feeds them through a single tap buffer beside its driver, so that the long new wire is a new net that repair may change. A near load joins the released net directly. The step stops if a released net then goes over the fanout limit (on this release 56 of the 103 released source nets get a tap, and the fullest has 8 loads).
#. Hang the new register on the leaf of the register file's gated clock tree with room under the fanout limit that lies nearest to its place, and on the nearest core-reset net with room. No clock buffer is added and no tree cell moves.
#. Legalize the new cells in free sites with every released cell locked, and move each new cell that lies under released wires to the free site within 20 um and 4 rows that weighs least (each released net over the cell weighs 3 on Metal1 or Via1, 2 on Metal2 or Via2 and 1 on Metal3 or Via3, and a unit of weight counts as 8 um moved; ``flow/coypu_hcu/eco_sites.tcl``, settings in ``eco/eco1/settings.tcl``). Repair slew, capacitance and setup of the new nets on the global route with every released cell and net marked do-not-touch, route the changed nets incrementally and repair antennas (``flow/coypu_hcu/function_eco.tcl``).
#. Repair timing in rounds on the extraction with release 1.0's ECO script, unchanged, then fill and write the GDS.

The last step keeps no do-not-touch. Release 1.0's ECO script may put a hold cell in front of a released pin, buffer a released net or resize a released cell, and it legalizes the cells that it resized. The frozen check of the sign-off reports each such change (``cells_resized``, and ``cells_moved`` for a resized cell that legalization moved), and a moved released cell misses the ECO's targets. Release 1.0's own last ECO round was clean (run R27), so no released pin starts under the hold floor.

The new register is left off the scan chains, so that the chains, their order and the scan ports of release 1.0 stay as they are. The chains can then neither load nor unload it. While the chains shift, ``test_mode`` holds the register file's clock gate open, so the register can load a shifting data bit and is unknown at capture, and a pattern generator must mask the captures that it reaches (``irq_level``, the clock gate's enable and ``response_data[1]`` when ``CTRL`` is read). The write-enable mux in front of its data pin is shared with the interrupt level's cone in the resynthesized netlist, so its faults are observed at ``irq_level``. The chains miss the stuck-at-0 and stuck-at-1 faults of the register's ``D``, ``Q``, ``RESET_B`` and ``CLK`` pins and of the two pins that its output drives (``eco1_18/B``, a ``sg13g2_nand2_1`` of the interrupt level and clock-enable logic, and ``eco1_131/B1``, a ``sg13g2_a221oi_1`` of ``CTRL`` bit 1 in the read mux), 12 faults in all, counted from the cones of the release 1.1 netlist. The testbench covers them in simulation only, and no production test is written for them here. Release 1.0's scan patterns that capture ``response_data[1]`` or ``[5]``, or ``irq_level``, no longer hold, so the patterns must be generated again for release 1.1.

.. list-table:: Release 1.1 ECO targets, set before the first whole run
   :header-rows: 1

   * - Figure of the frozen check
     - Target
     - Derivation
   * - ``cells_moved``
     - 0
     - no released cell may move
   * - ``cells_added``
     - at most 320
     - 165 cone cells, 1 register, up to 103 taps (one for each released source net of the cones) and up to 50 repair and hold buffers
   * - ``cells_removed``
     - at most 100
     - the gates that only the old cones of the four pins used, about 50, and their buffers
   * - ``nets_rerouted``
     - at most 600
     - the new nets (about 170 in the cones, 103 tap nets, the repair nets) and the released nets that gain or lose a pin

The first whole runs (R29, R30) tapped every released source net and met every target but ``nets_rerouted``: 655. The ECO itself added 275 nets, removed 49 and changed the pins of 146 released ones (470 in all), within the estimate, but the detailed router also rerouted 188 released nets whose pins did not change, within a median 7.6 um of the new cells, and the estimate left those out. The targets were kept, and the ECO now taps only the released nets whose new loads lie far off or would overload them, which gave 225 cells added and 574 nets rerouted (R32).

The antenna diodes at the SRAM inputs changed release 1.0's layout, and on it the same ECO rerouted 610 nets (R76): the 600 of the functional ECO were 226 added, 49 removed, 146 released nets whose pins changed and 179 released neighbours, then 6 more in the antenna repair and 4 in the timing ECO. Of the 179 neighbours, 101 had wire removed over a new cell, whose pins the router could reach only through them. The ECO now moves the new cells off the released wires before it routes (step 6), which cut the weight of the released wires over the new cells from 975 to 206 and the rerouted nets to 533 (R77, the functional and timing ECO on R76's release 1.0 layout).

Release 1.2 ECO
---------------

Release 1.2 puts release 1.1's interrupt-enable register on a scan chain, adds spare cells for metal-only fixes and writes the hand-off views of the new layout. It changes nothing at the ports or in the registers, so the function, ``ID`` (revision 1) and the interface document are release 1.1's, and release 1.1's bench runs apply unchanged to the final netlist of release 1.2. The change is made as an ECO on release 1.1's final layout by ``flow/coypu_hcu/scan_spare_eco.tcl`` with the settings in ``eco/eco2/settings.tcl``, and no RTL, model or bench patch comes with it. Release 1.0's and release 1.1's files stay as they are.

The ECO runs in these steps:

#. Remove release 1.1's fill and open the incremental route.
#. Upsize release 1.1's tap ``eco1_tap_15`` from ``sg13g2_buf_1`` to ``sg13g2_buf_4`` in place. If the wider cell does not fit in the free sites beside it, the tap is left as it is and the report says so.
#. Swap ``u_regs.full_irq_enable`` for ``sg13g2_sdfrbpq_1`` on the same nets and place it in the nearest free sites, with every other cell locked.
#. From that place, stitch it into a chain and hang its scan enable on the nearest scan-enable leaf with room under the fanout limit of 8.
#. Buffer the net of ``eco1_83`` (``sg13g2_nand3_1``) with a ``sg13g2_buf_4`` beside its driver.
#. Create the spare groups and legalize them and the buffer with every released cell locked. The step stops if a released cell moves.
#. Route the changed nets incrementally and repair antennas in a session of its own, then fill.
#. Repair timing in rounds on the extraction with release 1.0's ECO script, unchanged, then fill again and write the GDS.

Steps 2 and 5 give back the margin of release 1.1's worst setup path (+0.146 ns, run R32), a full flag of lane 0 into the register file's clock gate, on which the tap drives 0.18 pF and the gate 0.10 pF. Both cells are release 1.1's own, and neither change alters a port or a register. The new buffer adds its input to the net of ``eco1_83`` and takes its wire, so the gate drives a short net.

The last step keeps no do-not-touch but the spares'. As in release 1.1, release 1.0's ECO script may put a hold cell in front of a pin, resize a cell and legalize what it changed. It removes no buffer (``repair_timing -skip_buffer_removal``). Its hold repair in the shift mode takes ``scan_en`` free with ``test_mode`` at 1, so the two chain nets are repaired for hold in shift like every other chain net, and a hold cell goes in front of the pin that misses.

Scan stitch
~~~~~~~~~~~

The register is stitched at its new place into the ``clk`` chain that holds the chain register nearest to it, between the two neighbouring registers of that chain whose path it lengthens least. It never goes between the two stages of a synchronizer. The swapped register is 3.84 um wider than the plain one, and the row holds 0.96 um of free sites beside it, so it is placed again 25.8 um from its old place.

.. list-table:: Scan stitch of release 1.2 (the ECO's report, run R37)
   :header-rows: 1

   * - Item
     - Value
   * - Chain
     - 6 (``scan_in[6]`` to ``scan_out[6]``, ``clk``), 444 registers, 445 after the stitch
   * - Neighbours
     - ``u_datapath.u_lane1.u_corrector.result_time[7]`` before it, ``u_datapath.u_lane1.u_corrector.linear_c0[7]`` after it
   * - Chain nets
     - the output net of ``result_time[7]``, which gains the new register's ``SCD`` and loses ``linear_c0[7]/SCD``, and ``eco1_net_18``, the new register's output, which gains ``linear_c0[7]/SCD``
   * - Added chain length
     - 0 um (the register lies on the straight path between its neighbours)
   * - Scan enable
     - ``net2406``, 4 loads before, 24.8 um away
   * - Place
     - (1043.0, 963.9) um, 25.8 um from release 1.1's place
   * - Chain lengths
     - chains 0, 1, 2, 4 and 5 hold 444 registers, chains 3 and 6 hold 445, chain 7 (``hclk``) 99

The chains then hold every clocked flip-flop of release 1.2. The 45 spare flip-flops have no clock and are on no chain. ``reports/scan_chains.txt`` in the ECO's flow folder gives the new order, and the hand-off views carry a copy.

By the following reasoning on the release 1.2 netlist and chain list, the chains can detect all 12 stuck-at faults that release 1.1 missed. It is not a fault simulation, and no production pattern set is written here. The register is loaded by the shift, so its ``Q`` and the two pins behind it (``eco1_18/B`` toward ``irq_level``, ``eco1_131/B1`` toward ``response_data[1]``) can be set to either value and are observed at those two captured registers. Its ``D`` is captured and shifted out. A stuck ``CLK``, or a ``RESET_B`` stuck at 0, stops the register from shifting, which a chain flush shows. A ``RESET_B`` stuck at 1 needs a pattern that shifts a 1 into the register, pulses ``rst_n`` low with the clocks stopped and shifts out, since ``rst_n`` drives the core reset directly in test mode. ``rst_n`` and ``hresetn`` must be high during every shift. The stitch adds the register's ``SCD`` and ``SCE`` faults, which the flush reaches as on every other chain register. The spares add 3,780 stuck-at faults that no pattern can detect, on 1,890 pins (26 tied inputs, 12 open outputs and 4 tie outputs a group), and these must be classified as untestable before the coverage is read. The patterns must be generated again for release 1.2, because chain 6 is one register longer, and release 1.1's captures masked for the unknown register no longer need masking. Both releases read revision 1 in ``ID``, so the part number tells their pattern sets apart.

Spare cells
~~~~~~~~~~~

The groups are sized on release 1.1's change, which is the size of fix that the register file or the control logic is expected to need. Of its 225 added cells, the kinds that repeat are ``sg13g2_buf_1`` (57, taps and repair), ``sg13g2_inv_1`` (47), ``sg13g2_nor2_1`` (31), ``sg13g2_nand2_1`` (25), ``sg13g2_o21ai_1`` (13) and the AND-OR-invert and wider NAND and NOR gates, and it added one scan flip-flop with reset. Each group therefore holds the cells below. The buffers are ``sg13g2_buf_2``, since release 1.1's ``sg13g2_buf_1`` taps were the weakest cells on its worst path.

.. list-table:: Spare group
   :header-rows: 1

   * - Kind (name)
     - Cell
     - Count
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``buf``
     - ``sg13g2_buf_2``
     - 2
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``tie``
     - ``sg13g2_tielo``
     - 4

A cell is named ``spare_<group>_<kind>_<index>``, for example ``spare_g24_nand2_0``, and ``reports/scan_spare_eco.rpt`` of the ECO's flow folder gives each group's place. Every spare input is tied low through a tie cell of its own group, at most 7 inputs a tie cell, so the 26 inputs of a group take 4. The flip-flop's ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` are tied low too, so it is held in reset with no clock and its output is 0. Outputs are left open. The spares and their tie nets are marked do-not-touch, so that repair leaves them alone. The project's clock and scan checks take the spare flip-flops by name (``spare_*``) and fail if one is on the clock tree or on a chain. A fix that uses a spare flip-flop must connect all five inputs, hang its clock on a leaf with room under the fanout limit, and run the clock checks again.

Groups start on a square grid of 200 um whose points lie at the centres of the grid's cells over the core. Each grid point moves to the nearest row point outside the macros and their 13 um halos, and a point within 100 um of a group already placed is dropped. The ECO then checks every row point outside the halos, at a 10 um step, and adds a group at the farthest one until each lies within 150 um of a group's starting place (straight-line distance). On release 1.1's layout this gives 45 groups and no added one, and the farthest row point lies 148.4 um from a starting place. Legalization spreads a group over at most 45.4 um, and after it every row point lies within 170.3 um of every cell of some group (to the farthest corner of the box around the group's cells, run R37). A wire runs in x and y, and around the macros, so its length can be up to 1.4 times the straight-line figure.

.. list-table:: Spare cells of release 1.2, from the kit's Liberty
   :header-rows: 1

   * - Figure
     - One group
     - 45 groups
   * - cells
     - 16
     - 720
   * - area
     - 187 um2
     - 8,410 um2 (0.41 % of the core)
   * - leakage, typical corner
     - 2.11 nW
     - 0.095 uW
   * - leakage, slow corner
     - 7.43 nW
     - 0.33 uW

The leakage is each cell's value for its tied state, every input low, where the Liberty lists that state. For the flip-flop held in reset and for the tie cell it lists none, and their cell leakage, averaged over states, is used.

Targets
~~~~~~~

.. list-table:: Release 1.2 ECO targets, set before the run from an empty build folder
   :header-rows: 1

   * - Figure of the frozen check
     - Target
     - Derivation
   * - ``cells_moved``
     - at most 1
     - the swapped register, which cannot keep its old sites and is listed under ``except`` in the ``[frozen]`` table for that reason. No other released cell may move, which the frozen check's placement item also shows
   * - ``cells_resized``
     - at most 2
     - the swapped register and the upsized tap
   * - ``cells_added``
     - at most 760
     - 720 spares, 1 drive buffer, and up to 39 hold, repair and antenna cells: hold cells on the two chain nets and repair cells as in release 1.1 (0 in R32)
   * - ``cells_removed``
     - 0
     - the register keeps its name, and the ECO script removes no buffer
   * - ``nets_rerouted``
     - at most 450
     - about 190 nets whose pins change (180 tie nets, the register's clock, reset, data, enable and two chain nets, and the nets of the upsized tap and of the new buffer), 0.4 released neighbours rerouted for each as in release 1.1's first whole runs (188 for 470, runs R29 and R30), and the nets of hold repair

Release 1.3 ECO
---------------

Release 1.3 adds the histogram freeze (``CTRL.HIST_FREEZE``, bit 2) and revision 2 in ``ID``, as the interface document gives them for that release. It must reach wafers that are held after the base layers of release 1.2, so the change is made in the metal and via masks alone: no cell is added, removed, moved or resized, fill included, and every new gate and the new register are release 1.2's spares, rewired. The RTL, model, bench and interface changes are patches in ``eco/eco3/`` that make applies to a copy of release 1.1's patched sources under ``build/eco3/src`` (release 1.2 changed no RTL). The patched RTL is synthesized with release 1.0's script, and sign-off compares the ECO's final netlist with that netlist. The layout change is ``flow/coypu_hcu/metal_eco.tcl`` on release 1.2's final database, with the settings in ``eco/eco3/settings.tcl``, in the flow folder ``build/eco3/flow``.

In the RTL, the register file gains ``u_regs.hist_freeze``, written with ``CTRL`` on the register file's gated clock and cleared by the core reset, and ``CTRL`` reads it in bit 2. Each lane's histogram takes the bit at the fetch stage, where the channel's block is decided and the word is written back, so that a hit is counted only while the bit is clear in that cycle (``count_enable = fetch_count & ~freeze & ~blocked``). Halving, clearing and forwarding are untouched, and a full flag is not set while the bit is set because no increment happens.

The ECO runs in these steps:

#. Read release 1.2's final database and open the incremental route, with every cell and the fill in place.
#. Name every release 1.2 net that the change uses by a pin on it, before any pin moves.
#. Take the spare flip-flop nearest the register file (the mean place of ``u_regs``' 218 registers, measured along the axes). Hang its clock on the nearest leaf of the register file's gated clock with room under the fanout limit of 8, its reset on the nearest core-reset net of the register file with room, and its scan enable on the nearest scan-enable net with room.
#. Stitch it into the ``clk`` chain between the two neighbouring registers whose path it lengthens least, and write the new chain list.
#. Take each gate of the change from the nearest free spare of its kind to the cut point that it serves, free its inputs from its group's tie net and connect it.
#. Move the three release 1.2 input pins of the change to their new nets.
#. Stop if any cell was added, removed, moved or changed master. Destroy the wires of every net whose pins changed, route them incrementally and report any antenna violation. No repair, resize, buffering, placement or fill command runs.
#. In a session of its own, time the result on its own extraction, save the final database and write the GDS.

``make eco3-views`` then writes the hand-off views of the final layout with the chain list, as for release 1.2, and ``make eco3-masks`` compares the GDS with release 1.2's layer by layer. The comparison fails if a layer other than the routing metals and vias differs, and its list of changed layers is the mask list (integration notes, Release 1.3). The register keeps its spare name, and the equivalence check pairs it with ``u_regs.hist_freeze`` of the resynthesized netlist by its next-state function, as it pairs renamed registers. ``make check-eco3-hold`` runs release 1.1's register-file hold proof on the patched RTL with ``hist_freeze`` among the flip-flops that must hold in the cycles in which the gated clock opens without a write.

Cut points
~~~~~~~~~~

Each cut point was found in release 1.2's netlist by tracing the pins that the patched RTL changes and evaluating the gates around them. The response register of the bridge takes the read data through a ``sg13g2_nand2_1`` whose inputs are the transfer's finish strobe and the bit's read data, so a new term can be added there. The sign-off's equivalence check proves the result equal to the resynthesized netlist.

.. list-table:: Cut points in release 1.2's netlist (run R45)
   :header-rows: 1

   * - Change
     - Release 1.2 cut point
     - New logic
     - Spares used
   * - ``HIST_FREEZE`` register
     - none (new register)
     - loads ``register_write_data[2]`` when ``eco1_17/Y`` (low on a ``CTRL`` write) is low, and holds otherwise
     - ``spare_g28_flop_0``, ``spare_g28_mux2_0``
   * - freeze distribution
     - none
     - one buffer toward the bridge and lane 1, one toward lane 0
     - ``spare_g28_buf_0``, ``spare_g28_buf_1``
   * - ``CTRL`` bit 2 readback
     - ``_37510_`` (``sg13g2_nand2_1`` into ``u_bridge.response_data[2]/D``)
     - an ``sg13g2_o21ai_1`` takes over its output net and adds the term "register read, index 1, bit set", from the index decode ``eco1_16/Y`` and the register-path select ``eco1_133/Y``
     - ``spare_g26_nand2_0``, ``spare_g26_nor2_1``, ``spare_g26_o21ai_0``
   * - ``ID`` bit 5 (revision 1 to 2)
     - ``eco1_150/B1``
     - moved from ``eco1_net_150`` (register path not selected, or index 0) to ``eco1_net_134`` (register path not selected), which drops the constant 1 of index 0
     - none
   * - ``ID`` bit 6 (revision 1 to 2)
     - ``_37436_`` (``sg13g2_nand2_1`` into ``u_bridge.response_data[6]/D``)
     - an ``sg13g2_o21ai_1`` takes over its output net and adds the term "register read, index 0"
     - ``spare_g26_nor2_0``, ``spare_g22_o21ai_0``
   * - lane 1 histogram
     - ``_34769_/B`` (``sg13g2_nand4_1``, the inverted count enable)
     - moved from ``u_datapath.u_lane1.fetch_valid`` to that valid and-ed with the inverted freeze
     - ``spare_g25_inv_0``, ``spare_g25_nor2_0``
   * - lane 0 histogram
     - ``_33355_/B`` (``sg13g2_nand4_1``, the inverted count enable)
     - the same for ``u_datapath.u_lane0.fetch_valid``
     - ``spare_g19_inv_1``, ``spare_g19_nor2_0``

In each lane, the inverted count enable at the ``sg13g2_nand4_1`` is the only functional use of the fetch stage's valid. It feeds the macro's write enable, the write-back mux and the saturation test, so gating its valid input gates every use of the count enable together. The valid's own net keeps its other loads, among them the next register's scan input. The finish strobe of the two new ``sg13g2_o21ai_1`` comes from ``net251``, the input of the buffer that drives ``net249``, since ``net249`` already drives 8 loads and the two replaced ``sg13g2_nand2_1`` keep their inputs. Those two gates and ``eco1_149``, whose output fed ``eco1_150/B1``, then drive nothing.

The mux of the register takes ``register_write_data[2]`` from ``net1936``, the input of the buffer ``wire8156`` that carries the bit into the register file, 75 um from the mux. In run R43 it came from the bridge's register 470 um away, and the mux input broke the cumulative antenna ratio on Metal4 (280 for 200). In run R44 it came from the buffer's output ``net8027``, whose rerouted 1,250 um then broke it at another load (``_34474_/A``). From ``net1936`` the route is clean.

Register and scan stitch
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: The ``HIST_FREEZE`` register (the ECO's report, run R45)
   :header-rows: 1

   * - Item
     - Value
   * - Register
     - ``spare_g28_flop_0`` (``sg13g2_sdfrbpq_1``) at (1207.0, 837.3) um, 215 um along the axes from the register file's mean place (1131.3, 697.9) um
   * - Clock
     - ``clknet_5_31__leaf_u_regs_u_clock_gate_tap_north_clock``, 5 loads before, 11.4 um away
   * - Reset
     - ``net1230``, a core-reset net of the register file, 4 loads before, 23.3 um away
   * - Scan enable
     - ``net2395``, 4 loads before, 24.8 um away
   * - Chain
     - 4, between ``u_regs.window1[27]`` and ``u_regs.thresholds1[36]``, 7.6 um added, 444 registers to 445

The register keeps its spare name, so the frozen check's ``clock_tree`` item lists it under ``except`` for its new clock connection. The 44 other spare flip-flops stay tied and stay spares. The project's clock and scan checks name them from ``reports/spare_flops.txt`` of the ECO's flow folder, so the new register is checked as a clocked register on a chain.

The chains can load and observe the new register and the gates that it drives, as for any chain register. The stitch adds the faults of its ``SCD`` and ``SCE`` pins, which a chain flush reaches, and a ``RESET_B`` stuck at 1 needs release 1.2's pattern that shifts a 1 in, pulses ``rst_n`` low with the clocks stopped and shifts out. The 13 used spares take their 41 pins (82 stuck-at faults) out of release 1.2's 3,780 untestable spare faults, which leaves 3,698. The two replaced ``sg13g2_nand2_1`` (``_37510_``, ``_37436_``) and ``eco1_149`` (``sg13g2_inv_1``) now drive nothing, so the 16 faults on their 8 pins cannot be detected either, 3,714 in all, which a pattern generator must classify before the coverage is read. These figures are counted from the netlist and not fault simulated. The scan patterns must be generated again for release 1.3, which reads revision 2 in ``ID``.

Freeze net
~~~~~~~~~~

The register drives its mux, the next register's scan input and two ``sg13g2_buf_2``. One runs 383 um to the readback gate at the bridge and to lane 1's gate, the other 990 um to lane 0's gate (routed lengths, run R45). At the slow corner the freeze reaches lane 0's ``sg13g2_nand4_1`` 1.47 ns after the register's clock edge, through the buffer (0.48 ns, 0.20 pF) and the gate (0.62 ns). The path through that input had 4.09 ns of slack in release 1.2, and the slowest paths through the freeze keep 2.99 ns (lane 0) and 3.15 ns (lane 1), so the freeze may arrive about 3 ns later than it does before the histogram's read-modify-write, which is unchanged, misses. The readback terms put one ``sg13g2_o21ai_1`` in place of a ``sg13g2_nand2_1`` on the read data path. Bit 2 keeps 0.96 ns and bit 6 0.53 ns, against 1.13 ns and 1.35 ns in release 1.2, since bit 6's gate lies 174 um from the bridge. These figures come from the flow's extraction of run R45. Sign-off's own figures are in the run record.

No step may repair hold. The run record gives the worst hold paths through the changed cells at the fast corner in both modes. A miss would be fixed by a reroute, or by splicing the two unused ``sg13g2_inv_1`` of group g28 into the path as a delay pair, with their nets counted in ``nets_rerouted``.

Targets
~~~~~~~

.. list-table:: Release 1.3 ECO targets, set before the run from an empty build folder
   :header-rows: 1

   * - Figure of the frozen check
     - Target
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0
     - a metal-only change, which the ``base_layers`` item of the frozen check judges as well
   * - ``nets_rerouted``
     - at most 60
     - the 39 nets whose pins change (11 new nets, 11 tie nets of the used spares and 17 release 1.2 nets), and up to one released neighbour for two of them that the detailed router moves (release 1.1 saw 0.4 for each). Run R45 gave 44


Speed grade, 125 MHz
--------------------

Release 1.4 is release 1.3's function at 125 MHz (8.0 ns) in the slow corner. It is a level of its own, ``coypu_hcu_125``, implemented from synthesis to GDS on release 1.0's outline and pins, so that it drops into the chip in the place of releases 1.0 to 1.3. Every other target is release 1.0's. Its sources are release 1.3's patched copy with the speed grade's own patches in ``grade125/``, which make applies to a copy under ``build/grade125/src``. Release 1.0's RTL, stage scripts, settings and constraints stay as they are. The speed grade has its own settings (``flow/coypu_hcu_125/setup.tcl``, which reads release 1.0's and sets what differs), floorplan, placement, repair after the tree, global route and ``func`` constraints (``constraints/func_125.sdc``, release 1.0's with the 8.0 ns period). Every other stage runs release 1.0's script with the speed grade's settings in place of release 1.0's (``flow/coypu_hcu_125/stage.tcl``). The ``shift`` constraints and ``common.sdc`` serve unchanged. ``common.sdc`` derives the scan ports' functional budget from the clock's period, so they get 3.2 ns.

Budgets at 125 MHz
~~~~~~~~~~~~~~~~~~

At 115 MHz the worst setup slack of releases 1.0 to 1.3 is +0.33 to +0.40 ns, so the shorter period takes 0.695 ns from every stage that had less to spare. The budgets of the Timing budgets section become these. Slack figures are the global-route estimate of run R54 at the slow corner, after repair.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 125 MHz
     - At 115 MHz
     - R54, global route
   * - logic in one core stage
     - (8.0 - 0.26 - 0.5 - 0.34) / 1.05 - 0.1 = 6.47 ns
     - 7.1 ns
     - -0.073 ns (the divider's quotient into the bin-center product)
   * - SRAM read to flip-flop
     - 8.0 - 0.26 - 6.70 x 1.05 - 0.34 = 0.37 ns of wire, plus the SRAM clock's lead over the capturing register
     - 1.06 ns
     - +0.159 ns (histogram read data of lane 1)
   * - SRAM address and write inputs
     - the core stage's 6.47 ns less the SRAM clock's lead (0.1 ns) and the macro's setup
     - as 115 MHz less 0.695 ns
     - +0.410 ns (the coefficient table's address in lane 1)
   * - histogram loop
     - one cycle from the registered read data through the compare, the forwarding mux and the increment to port B
     - one cycle
     - +0.302 ns
   * - clock gate enables
     - (8.0 - 0.26 - 1.55 - 0.5) / 1.05 = 5.4 ns less the gate's setup, since a gate's clock arrives about 1.55 ns before its registers' clock
     - 6.1 ns
     - +1.784 ns (the rebuild engine's gate), +2.121 ns (the register file's)
   * - outputs
     - 8.0 - 0.26 - 3.9 - 2.7 x 1.05 = 1.00 ns for clock-to-output and the route
     - 1.70 ns
     - +0.828 ns
   * - hit inputs
     - (8.0 - 3.5 - 0.26 - 0.34) / 1.05 = 3.7 ns from the mean clock arrival for the port buffer and the wire
     - 4.4 ns
     - +4.069 ns
   * - scan ports (func)
     - 40 % of 8.0 ns = 3.2 ns for the seven ``clk`` chains, 8.0 ns for the ``hclk`` chain
     - 3.478 ns
     - +0.249 ns (chain 3 ends on an output register at the east edge)
   * - crossings
     - 8.0 ns, ignoring clock latency
     - 8.0 ns
     -

The east outputs lose the whole 0.695 ns, because their budget counts from the clock pin. With the register's clock-to-output of about 0.5 ns and its port buffer at the pin, 1.00 ns leaves about 0.3 ns for the wire, so the placement stage still pulls every output register and its buffer to the east edge. The limit allows 2.7 ns of insertion, and each nanosecond less gives the outputs 1.05 ns back. After extraction the tree's latest insertion was 2.001 ns (R56), which gives the outputs about 0.7 ns more.

A held field that crosses into ``clk`` is sampled two ``clk`` edges after the synchronized request rises, so it has 2 x 8.0 = 16 ns to settle. The 8.0 ns bound and up to 0.6 ns of skew that ``-ignore_clock_latency`` does not see leave 7.4 ns, well over the sampling register's setup.

The hit-to-output latency stays 10 cycles (edge 0 to edge 10), against at most 12, because no lane stage is added or moved. The two multiplies and the bank mux keep the stages of the Lane pipeline section.

A register read keeps five wait states. Counting the ``hclk`` edge of the address phase as edge 0, the request rises after edge 1, and the core's acknowledge rises three to four ``clk`` periods later (24 to 32 ns at 8.0 ns, 26 to 35 ns at 8.695 ns), so in every phase the slave's synchronizer samples it at edge 3, the slave sees it at edge 4 and the transfer ends at edge 5. No change below adds a ``clk`` cycle to that path. This is derived from the RTL's stages and was not measured, since the bench bounds the wait states without counting them.

Changes
~~~~~~~

Run R51 synthesized release 1.3's patched RTL at 8.0 ns and took it through placement with release 1.0's floorplan and settings. Placement ended at -1.235 ns (TNS -19.8 ns) on ideal clocks. Each change below moves one group of the paths that R51 read, or that the speed grade's first layouts (R52, R53) read after the tree and at global route. Each is in ``grade125/rtl.patch`` unless it names a script. None changes a port, a register's cycle behavior or a latency that the interface document gives.

.. list-table::
   :header-rows: 1

   * - Change
     - Paths it moves
     - Budget and cost
   * - Each lane gets its own copy of the initialization counter (``hcu_init``, instances ``u_lane0_init`` and ``u_lane1_init``), which counts in step with the rebuild engine's (``u_rebuild.u_init``). The engine's copy keeps the clock enable, the start condition and the core's ready flag.
     - ``u_rebuild.init_active`` to the memory muxes of both lanes: 27 endpoints, -1.235 ns in R51, through chains of ``sg13g2_buf_1`` over both lane bands
     - one lane's memory muxes, about 100 loads within its band. 22 more flip-flops. Each copy leaves reset as the engine's does, so hits are still accepted from edge 515
   * - The bin-center product gets a stage. The seven partial products are added in two groups, below 2^34 and from 2^20 up, and registered. The next stage adds the two sums, shifts and clamps.
     - ``u_center.partial*`` to ``u_rebuild.low_center`` and ``results``: 75 endpoints, -0.274 ns in R51
     - three or four terms a stage in place of seven. A word's result comes a cycle later
   * - The rebuild engine decides between uniform centers and the reciprocal in a state of its own (``DECIDE``). ``SETUP`` registers the choice, and ``DECIDE`` starts the divider a cycle later.
     - ``u_regs.min_count`` through the 22-bit compare to the divider's start and its 38 quotient enables (about 1,600 um in run R27)
     - one cycle for each channel, 32 for both lanes
   * - The hit's segment and TOT offset come from three subtractions side by side. The third threshold is taken if its subtraction does not borrow (bit 15 of the 16-bit difference), else the second, else the first, and the offset is that difference, or the TOT itself when no threshold is reached.
     - ``u_lane*.in_data`` through the three compares, the threshold mux and the subtraction to ``read_offset``: -0.123 ns in R51, -0.37 ns after the tree in R52
     - one carry chain in place of a compare followed by a subtraction. The priority is release 1.3's, whatever the order of the thresholds, and a proof shows both forms equal (Verification)
   * - The interrupt level is clocked by the free clock, so the register file's clock gate opens only for a write, the end of a rebuild, a timeout or a reset, as in release 1.0.
     - the release 1.1 term of the gate's enable, from the bridge's decode through the level's logic to ``u_regs.u_clock_gate``: -1.958 ns after the tree in R52
     - the enable loses its longest term. The level loads the same value on the same edge as before, since the gate opened whenever it changed
   * - The bridge registers its decode of the access (table or register) with the copied address, at the request's rise.
     - ``u_bridge.access_address`` and ``access_write`` through the decode to the sequencer, the acknowledge and the read data: -1.17 ns at global route in R52
     - none: the decode's inputs change only at that edge, so the register holds the same value that the decode would give
   * - The repair after the tree and at global route removes every chain of more than four repair buffers in a row, each driving only the next (``flow/coypu_hcu_125/repair.tcl``).
     - in R52 the repair after the tree strung 50 and 34 ``rebuffer`` cells in a row on the bridge's decode (about 6 ns of buffers), which global route and the ECO could not take back. In R53 it strung nine such chains on other nets
     - the chains lie on side branches, and removing them left the worst slack as it was (R54: nine chains, 157 buffers after the tree)
   * - The placement stage pulls only the output registers and the port buffers to their pins (``flow/coypu_hcu_125/place.tcl``).
     - the hit input registers' paths into the first stage, which release 1.0's pull lengthens by about a millimetre of wire (run R22)
     - the port paths into the input registers have over 2 ns to spare at 125 MHz
   * - No macro edge lies under a TopMetal1 strap or within 2 um of one (``flow/coypu_hcu_125/floorplan.tcl``).
     - the four VSS vias between Metal5 and TopMetal1 that release 1.0 leaves out (PDN-0110) on the coefficient tables' west edge
     - the coefficient tables stand 2.72 um west of the east core edge

The bridge's register read mux is not pipelined. A pipeline stage there would add a ``clk`` cycle to every register read and a sixth wait state in some phases. With the decode registered and the buffer chains removed, its paths are no longer among the worst at global route (R54).

The rebuild took 7,990 cycles in the bench's workload, against 7,638 for release 1.3 (bench at 8.695 ns) and at most 16,000 allowed. The 352 more are 32 for ``DECIDE`` and 320 from the product's stage, 10 for each of the 32 channels of the two lanes. Pass 2 keeps at most four words between a read and its write, and a word's result now comes a cycle later, so the queue fills and the engine waits a little more on each channel. The swap of the banks and ``STATUS.DONE`` follow the last write of channel 15 as before, and the queue's count of words in flight runs from a read to its write, so the added stage does not change what can be in flight. The interface document of the speed grade expects about 8,000 cycles.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

The speed grade's floorplan reads release 1.0's floorplan database and copies its die, core and every signal and clock pin shape for shape, so that the pins are where release 1.3's abstract has them. The macros are arranged as in release 1.0 by the same rules, then each one moves along its row until neither of its vertical edges lies under a TopMetal1 strap or within ``grid(top_clearance)`` (2 um) of one. The straps are read from release 1.0's floorplan and stay where they are, since they are the block's supply pins. The core grid's Metal5 straps stop at a macro, so a TopMetal1 strap that crosses a macro's edge meets them on a sliver too narrow for a via. In release 1.0 the strap from x = 866.40 to 869.68 um crossed the coefficient tables' west edge at 866.72 um and left four VSS vias out. In the speed grade the tables stand at x = 864.00 um, the second center tables keep the 250 um crossing channel west of them (x = 197.36 um), and the floorplan stage gives no PDN-0110 warning. The outer rows are already clear and keep release 1.0's places.

On the speed grade's netlist the floorplan holds 348,806 um2 of cells, so the utilization at the floorplan is 52.3 % of release 1.0's core (R56, 52.4 % on R52's first netlist). The spare groups add 8,410 um2, and the placed design fills 57.6 % of the core before the tree.

Clock tree, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree is built by release 1.0's script with its settings: the trunk from the southwest corner, the taps on either side of the center line, the gates beside the taps and the SRAM clocks 0.1 ns ahead of the register mean. The scan stage stitches the eight chains by placement as in release 1.0, before any spare exists, so every register of the function is on a chain (3,292 flip-flops, 456 or 457 on each ``clk`` chain). Release 1.2's spare groups are created after that, between setup repair and detailed placement (``flow/coypu_hcu_125/spares.tcl``): 45 groups of the same 16 cells, every row point within 148.5 um of one, inputs tied low and outputs open. The spare gates and their tie nets are marked do-not-touch, and the spare flip-flops are not, since the clock tree builder stops on a do-not-touch flip-flop. The project's scan and clock checks name the spare flip-flops (``spare_g*_flop_*``), so none may be on a chain or on the tree.

Wire values and stage margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade estimates wires with release 1.0's per-layer values (Wire parasitics), and both correlation targets are measured again on its own layout by the same checks, which write ``runs/grade125_correlation.rst`` and ``runs/grade125_setup_margin.rst``. On run R55's layout (that of run R54), the median net's resistance from the per-layer values was 1.000 of extraction and its capacitance 1.019, so the values stand.

The stage margins are derived as in Timing closure, from the routed, filled layout before the ECO. On R55's layout no endpoint failed after extraction (worst +0.049 ns), so the least margin of every stage was none. The largest optimism of a stage's near-critical endpoints was 0.233 ns at placement (the bridge's read data), 0.525 ns after the tree and 0.360 ns at global route (both the coefficient table's address in lane 1, whose SRAM clock the estimate placed earlier than extraction did). Release 1.0's margins of 0.45 and 0.3 ns do not cover the last two. Each speed-grade margin is that largest optimism with 0.05 ns more, rounded up to 0.05 ns: 0.3 ns at placement, 0.6 ns after the tree and 0.45 ns at global route. The extra 0.05 ns is there because a larger margin makes repair move the near-critical endpoints whose optimism set it, so the next layout's optimism can shift by a few tens of picoseconds. The check judges the margins again on every later layout.

.. list-table:: Stage margins of the speed grade (ns)
   :header-rows: 1

   * - Stage
     - R55: least margin, largest near-critical optimism
     - R56: least margin, largest near-critical optimism
     - Flow margin
   * - placement
     - none needed, 0.233
     - none needed, 0.252
     - 0.3
   * - clock tree, after repair
     - none needed, 0.525
     - none needed, 0.026
     - 0.6
   * - global route
     - none needed, 0.360
     - none needed, 0.009
     - 0.45

Run R56 was built with these margins from an empty build folder. Its routed layout before the ECO read +0.178 ns after extraction, with no failing endpoint, and every stage's largest near-critical optimism lay under its margin. The coefficient table's address path, which set R55's margins after the tree and at global route, is not among R56's most optimistic near-critical endpoints there, and the largest optimism of those stages fell to a few tens of picoseconds. On R56 the median net's resistance was again 1.000 of extraction and its capacitance 1.022.

Low-power build
---------------

Release 1.5 is release 1.3's function at 115 MHz with clock gates planned from the workload's activity. It is a level of its own, ``coypu_hcu_lp``, implemented from synthesis to GDS on release 1.0's outline and pins, so that it drops into the chip in the place of releases 1.0 to 1.3, and of release 1.4 where 115 MHz is enough. Its limits are release 1.0's with a ceiling of 30.5 mW on the workload's power, 85 % of release 1.3's 35.90 mW (run R47). The sources are release 1.3's patched copy with the low-power patch ``lp/rtl.patch``, which make applies to a copy under ``build/lp/src``. No speed-grade patch is stacked under it, since at 8.695 ns every gate's enable meets its budget from release 1.3's logic (Enable budget). Registers, ports, ``ID``, wait states, the hit-to-output latency of 10 cycles and the corrector's stages are release 1.3's.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

The breakdown below is sign-off's workload power of release 1.3 (run R47, typical corner, 604 us of the bench's workload), split by ``flow/scripts/power_breakdown.py`` with the clock tree's levels from ``flow/scripts/clock_levels.tcl``. The full tables are in ``runs/lp_power_release13.rst``.

.. list-table:: Release 1.3 on the workload (R47, typical corner)
   :header-rows: 1

   * - Part
     - mW
   * - clock tree, 919 cells (741 buffers and 146 balancing loads on ``clk``, 23 buffers and 9 balancing loads on ``hclk``) and two gates
     - 14.68
   * - registers of both lanes (2,122 flip-flops, every one on the free clock)
     - 13.62
   * - other registers (rebuild engine and register file behind their gates, bridge, fabric slave, outputs)
     - 2.01
   * - logic
     - 4.36
   * - SRAMs
     - 1.22
   * - total
     - 35.90

Of the tree's power, 10.9 mW is drawn in levels 13 to 15, which drive 3,010 of the 3,121 ``clk`` pins, and the 155 balancing loads of both clocks draw 0.83 mW. The tree is 16 levels deep. Its two gates sit at level 6, and every register of both lanes is clocked in every cycle.

The registers that a gate can serve load only when a hit, a table access or a bus transfer is in flight. Sign-off's activity of R47 gives each group's valid or start flag as the fraction of core cycles in which the group takes a new value.

.. list-table:: Register groups and their load fraction on the workload (R47)
   :header-rows: 1

   * - Group, in each lane unless named
     - Flip-flops (both lanes)
     - Power, R47 (mW)
     - Loads in
     - Fraction of cycles
   * - corrector stages ``select`` to ``result``
     - 1,008
     - 6.99
     - the valid of the stage ahead
     - 0.170
   * - input, read and fetch stages
     - 258
     - 2.15
     - ``hit_valid``, ``in_valid``, ``read_valid``
     - 0.170
   * - center and coefficient read words
     - 256
     - 1.32
     - the edge after a read of the macro
     - 0.19 or less
   * - histogram pipeline and forwarding
     - 310
     - 1.52
     - an operation (count, read, halve, clear)
     - 0.192
   * - window check and output data
     - 192
     - 1.27
     - ``result_valid``, and ``check_valid`` or ``out_valid``
     - 0.170
   * - table access pipeline
     - 68
     - 0.32
     - a granted table access
     - 0.016
   * - bridge access and response
     - 82
     - 0.34
     - the request's rise, the finish
     - 0.03
   * - fabric slave held address, data and read data
     - 81
     - 0.17
     - a transfer's start, its capture cycle, a read's completion
     - under 0.1 of ``hclk`` cycles

Changes
~~~~~~~

Each register group above gets a clock gate behind the ``hcu_clock_gate`` wrapper (``sg13g2_slgcp_1``), opened exactly in the cycles in which the group loads in release 1.3's logic, so that every register holds what it would have loaded. The valid flags, the histogram's control, the counters and every register with a reset that loads in most cycles stay on the free clock. The gates and the registers that each one clocks are these.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_in_gate``
     - ``in_data``
     - ``hit_valid``
   * - ``u_read_gate``, ``u_fetch_gate``
     - the read and fetch stages' fields
     - ``in_valid``, ``read_valid``
   * - ``u_bank0_gate``, ``u_bank1_gate``, ``u_coefficient_gate``
     - ``bank0_word``, ``bank1_word``, ``coefficient_word``
     - a new flag flip-flop that holds the macro's read of the last edge. A macro's read data changes only on an edge with a read, so the word is taken on the edge after each read
   * - ``u_corrector.u_select_gate`` to ``u_result_gate``
     - each corrector stage's fields
     - the valid of the stage ahead
   * - ``u_window.u_check_gate``, ``u_window.u_out_gate``
     - ``check_data``, ``out_data``
     - ``result_valid``, and ``check_valid | out_valid``. Output data is zero whenever ``out_valid`` is low, so with neither flag set it holds what it would load
   * - ``u_hist.u_access_gate``, ``u_fetch_gate``, ``u_word_gate``, ``u_newer_gate``, ``u_older_gate``, ``u_copy_gate``
     - the histogram pipeline's address, half, read word, forwarding words and copy
     - an operation, ``access_valid``, the read of the last edge, ``fetch_valid``, ``newer_valid``, ``fetch_halve``
   * - ``u_table_read_gate``, ``u_table_fetch_gate``, ``u_table_data_gate``
     - the table access pipeline and ``table_read_data``
     - ``table_grant``, ``table_read_valid``, ``table_fetch_valid``
   * - ``u_bridge.u_access_gate``, ``u_response_gate``
     - the copied access and the response
     - ``start``, ``finish``
   * - ``u_ahb.u_address_gate``, ``u_data_gate``, ``u_read_gate``
     - ``held_address`` and ``held_write``, ``held_write_data``, the read data
     - ``transfer_start``, the capture state, and a read's completion or the new ``read_held`` flag of the cycle after it

The rebuild engine's and the register file's gates stay as in release 1.3. Each lane has 23 new gates, the bridge two and the fabric slave three, 51 new gates and 53 in all. Nine flip-flops are added, each with a reset to 0: the three read flags of each lane, the histogram's read flag of each lane and ``read_held``. Like every other flip-flop of the function they are swapped for scan flip-flops and stitched into the chains. A gate saves what its registers draw in the cycles in which it is closed, and the leaf buffers of the tree below it. From the R47 figures the registers behind the new gates draw 13.9 mW, and at the fractions above about 11.6 mW of that is saved. The leaf levels of the tree draw 10.9 mW, and about two thirds of their pins are behind a new gate, so about 5 mW more is saved there. The gate taps, the gates and the balancing chains ahead of the gates (Clock tree for the gates) add back about 1 to 2 mW. The expected workload power is therefore about 20 to 21 mW, against 30.5 mW. The rest of the breakdown holds nothing of that size: the logic's 4.4 mW follows the hits, and the SRAMs' 1.2 mW is drawn only on an access.

Clock tree for the gates
~~~~~~~~~~~~~~~~~~~~~~~~

The trunk runs from the southwest pin to taps on either side of the center line, as in release 1.0. The rebuild engine's and the register file's gates clock registers of both lane bands, so they stay beside the taps with a tap of their own in each band. Every other gate clocks one group in one band and stays where placement put it, beside its registers. It is fed by a gate tap of its band, a buffer next to the trunk's taps whose tree reaches only the gates, so that a gate is a sink of the first tree below the trunk and the root of its registers' own tree (``flow/coypu_hcu_lp/clock.tcl``). A gated branch then has the gate tap's tree, the gate and its own tree of one to three levels, against the sixteen levels of release 1.3.

A gate's own tree is 0.5 ns deep for a handful of registers and 1 ns for a corrector stage of 110. The tree builder gives such a small tree no leaf clusters, so a buffer of its last level can drive sinks 700 um apart, or a close group of sinks far from itself. The script therefore puts a leaf buffer beside every group of at most eight sinks within 60 um, and splits any tree buffer that drives more than eight, the kit's fanout limit. It then balances each group on the mean arrival of the group at the 90th percentile of all groups. An earlier group is delayed by a short chain of small buffers (``sg13g2_buf_2``) ahead of its gate, or ahead of its tap for the free registers, and never below a gate. The few deepest groups set the insertion delay, which stays under the 2.7 ns limit, and the skew over every register, gated or not, stays under 0.6 ns. The SRAM clocks are placed 0.05 ns ahead of the register mean, half of release 1.0's lead, because the extracted layout of run R62 read 0.1 ns more lead than the placement estimate that the script aims on. The bridge's two gates feed registers in the north band and hang on the north gate tap. On ``hclk`` the fabric slave's three gates and a tap for the free registers are the sinks of the ``hclk`` tree, each with a tree of its own below it, and the four groups are balanced on the latest of them.

Enable budget
~~~~~~~~~~~~~

A gate's clock pin is ahead of its registers' clock by the gate's delay and the tree below it, 0.5 to 1.1 ns for the band gates and about 1.5 ns for the two central gates. The enable is launched by a register of the same clock, so it has the period less that lead, the uncertainty, the launching register's clock-to-output (about 0.5 ns) and the latch's setup (about 0.65 ns at the slow corner): (8.695 - 0.26 - 1.1 - 0.5) / 1.05 - 0.65 = 5.9 ns for a band gate and (8.695 - 0.26 - 1.5 - 0.5) / 1.05 - 0.65 = 5.5 ns for a central one. Most enables come straight from a valid flag or a grant. The slowest are the histogram's operation (the engine's grant through the slot arbitration, the same logic that drives the histogram macro's enable) and the register file's gate from the core reset's synchronizer, whose fanout tree reaches every reset flip-flop. The repair after the tree closes both (Layout of the low-power build). ``hit_valid`` enters the input gate from the west port. Its budget counts from the ideal clock edge, and the gate's clock pin is about 1.7 ns later, so the port path has the period less 3.5 ns plus that latency.

Test
~~~~

Every new gate's test enable is ``scan_en`` alone. In shift every gate is open, so every register of the function stays on a chain. In capture the gates follow their enables, so the enable logic is exercised and observed like any other logic, which a test enable that includes ``test_mode`` would hide. The two gates of release 1.3 keep ``test_mode | scan_en``. Shift timing is that of the ``shift`` mode, whose case analysis holds ``scan_en`` at 1. No scan pattern or fault simulation is run for the new netlist. The scan check flushes the chains on the layout's netlist.

Verification of the low-power RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench runs on the patched copy and on the netlist. Every changed piece of RTL has mutants among the configuration's faults, each with an enable that drops a load that the function needs. A gate of a lane, the histogram or the window that is stuck open loads in every cycle, as release 1.3's register did, so it changes only power, and an own check counts, on the bench's workload, the cycles in which each gate is open and compares the fraction with the plan's figure (``make check-lp-gating``). The bridge's and the fabric slave's gates take the place of a load enable, so one of them stuck open changes the function, and the bench catches it. A lockstep test drives release 1.3's RTL and the low-power RTL side by side with the same random hits, bus traffic, rebuilds and resets, and compares every output in every cycle (``make lp-lockstep``).

Layout of the low-power build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is the speed grade's: release 1.0's die, core and every pin copied from its floorplan database, the macros clear of the TopMetal1 straps, so the four VSS vias of PDN-0110 are in the grid. Release 1.2's 45 spare groups of 16 are placed before detailed placement. On run R66 the floorplan held 346,427 um2 of cells (52.2 % of the core) and the placed design filled 57.4 %, with 35,210 cells after the ECO.

.. list-table:: Worst setup slack of run R66, slow corner (ns)
   :header-rows: 1

   * - Stage
     - Before repair
     - After repair
   * - placement, ideal clocks
     -
     - -1.075 (the histogram's operation into its macro's enable and the access gate)
   * - clock tree
     - -2.064 (the register file's gate enable from the core reset's synchronizer, through ``sg13g2_buf_1`` fanout buffers)
     - +0.008
   * - global route
     - -2.242
     - +0.185
   * - routed and extracted, before the ECO
     - +0.040, hold +0.041
     -
   * - ECO, first round
     -
     - +0.324, hold +0.063

After extraction the placement stage's worst endpoints read +0.04 to +0.45 ns, so they were optimism of the ideal clocks, which give a gate's enable the registers' clock instead of the gate's earlier one. Every gate enable meets its setup on the final layout, whose worst setup slack at the slow corner is +0.324 ns (sign-off, R68). The stage margins are release 1.0's (0.1, 0.45 and 0.3 ns). On R66's layout no endpoint that met its margin failed after extraction, and the largest near-critical optimism was 0.341 ns at global route (``runs/lp_setup_margin.rst``), more than the 0.3 ns margin, so the next layout of this build should take 0.4 ns there. The wire values stand: the median net's resistance was 1.000 of extraction and its capacitance 1.009 (``runs/lp_correlation.rst``).

The tree on R66's extracted layout reached the latest register at 2.297 ns and spread over 0.454 ns at the slow corner, with every gated register counted, and the SRAM clocks within the 0.2 ns lead. The gated branches are not shorter than release 1.3's tree: the leaf clusters add a level, so the deepest branch has 15 levels against 16. The saving comes from what switches. Sign-off's workload power fell from 35.90 to 15.56 mW (runs R47 and R68), the clock group from 14.68 to 8.55 mW and the registers from 15.63 to 4.26 mW, against the plan's estimate of 20 to 21 mW. The tree's 702 leaf buffers are ``sg13g2_buf_16`` cells, and with them the clock group rose from R62's 5.99 mW, so a smaller leaf buffer would save more.

