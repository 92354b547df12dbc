Coypu-HCU integration
=====================

Coypu-HCU goes into the concentrator chip as one hard block, ``coypu_hcu``, on IHP SG13G2. It has its own clock trees, supply grid and scan chains, and it contains eight SRAM macros. The interface document (Coypu-HCU interface) specifies what the ports do. The figures in this guide come from run R27, which ran ``make signoff`` from an empty build folder on commit beb9862 and ended with SIGNOFF PASS. Each table names its source, which is the final layout of that run (R27 layout), its sign-off run (R27 sign-off), the views that it wrote from that layout (R27 views) or a measurement on the R27 layout.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final layout. The constraints of each mode and the model of each corner are written in separate sessions.

.. table:: Hand-off views

   ============================  =====================================================================================
   File                          Contents
   ============================  =====================================================================================
   ``coypu_hcu.gds``             final layout with the kit's standard-cell and SRAM layouts inside, top cell ``coypu_hcu``
   ``coypu_hcu.lef``             abstract: outline, signal and supply pins, one obstruction over the whole block on Metal1 to TopMetal1
   ``coypu_hcu.v``               netlist of the layout, without fill cells and without supply connections
   ``coypu_hcu_CORNER.lib``      timing model of the functional mode at one corner (``slow``, ``typical``, ``fast``)
   ``coypu_hcu_CORNER.spef``     parasitics of one corner, the flow's extraction of the final layout
   ``coypu_hcu.func.sdc``        functional constraints as applied to the final layout
   ``coypu_hcu.shift.sdc``       scan shift constraints as applied to the final layout
   ============================  =====================================================================================

.. table:: Corners of the views

   ========  ===============  ===============  ==============================================
   Corner    Cells            SRAM macros      Extraction
   ========  ===============  ===============  ==============================================
   slow      1.08 V, 125 C    1.08 V, 125 C    nominal rules, capacitance x 1.12
   typical   1.20 V, 25 C     1.20 V, 25 C     nominal rules
   fast      1.32 V, -40 C    1.32 V, -55 C    nominal rules, capacitance x 0.88
   ========  ===============  ===============  ==============================================

Each model of the R27 views was timed in functional mode on its corner's extracted parasitics, with the block's clock trees propagated and without the ports' driving cells, so your tool applies your own drivers. The views session reads the SPEF a second time after the constraints, just before it writes the model. Until run R22 found the fault, the session read it only before the constraints set the 20 fF output loads, so the output tables counted that load twice. Clock-to-output delays are tables over the output load from 1 fF to 300 fF, and ``clk`` and ``hclk`` carry their minimum and maximum clock tree paths (see Clocks). The setup and hold constraints of an input are single values. The models cover only the functional mode. Time shift mode flat instead, from the netlist, the SPEF and ``coypu_hcu.shift.sdc``.

The constraint views use register clock pins inside the block as reference pins for the mean clock arrival (``u_datapath.u_rebuild.u_divider.quotient[14]/CLK`` for ``clk`` and ``u_ahb.held_address[3]/CLK`` for ``hclk``). You must therefore read them with the netlist, because the Liberty models do not have those pins. Both constraint views carry the 5 % early and late derates on cells and nets that sign-off applied.

``make compare-views`` times the block flat on each corner's SPEF and each model in a one-instance wrapper with the drivers and loads of ``coypu_hcu.func.sdc``, and it writes ``compare_views.rpt`` beside the views. Both sides count from the port's pin and the clock port's edge, so the port budgets drop out. The 295 pins of the LEF match the layout's block terminals. The table gives the largest difference of each kind over all ports, with its port at the slow corner.

.. table:: Models against flat timing (R27 views, model less flat, ps)

   ===================================  ===========================  ========  ========  =============================
   Difference                           slow                         typical   fast      At the level above
   ===================================  ===========================  ========  ========  =============================
   input setup and recovery, nominal    -40.0 at ``rst_n``           -21.7     -9.8      optimistic
   input hold and removal, nominal      +28.6 at ``hit1_data[23]``   +15.1     +7.4      pessimistic
   clock to output, late, nominal       -28.1 at ``out1_data[28]``   -14.7     -7.6      optimistic for setup
   clock to output, early, nominal      +33.1 at ``scan_out[0]``     +32.9     +30.7     optimistic for hold
   any check, flat with 5 % derates     -363.8 at ``haddr[15]``      -226.9    -149.9    optimistic
   ===================================  ===========================  ========  ========  =============================

The input checks of the models hold the data delay of an input without slew, because write_timing_model times the inputs without a driving cell. At the slew that your driver gives, the flat data path is slower. The scan inputs are the exception in hold, where the model is up to 9.1 ps optimistic (``scan_in[3]`` at the slow corner). The early clock-to-output delays are later than flat timing on the hit and scan outputs, so a hold check at the level above reads optimistic by the figure of that row. Keep that much hold margin on the outputs, or time the block flat.

write_timing_model sets the derates aside, so every figure of the models is nominal. A level above that sets the derates of ``constraints/common.sdc`` applies them to the models' delay arcs but not to their check arcs (run R22). If you time with the models, keep the derated differences of the report as margin, which reach the last row's figure on the AHB inputs. The models have no arc for ``htrans[0]``, which the block never reads, nor for ``scan_en`` and ``test_mode``, which the functional constraints hold constant. The falling edge of ``rst_n``, which the block bounds by ``set_max_delay 8.0`` alone, is timed flat and has no arc in the models.

Outline and pins
----------------

Each lane's hits enter on the west edge and leave on the east edge within the lane's half. Lane 0 is the south half. The AHB ports and ``hclk`` are at the east end of the north edge, and the resets, test and scan ports are at the east end of the south edge. Signal pins sit at the die edge, so you reach them from outside the outline.

.. table:: Outline (R27 layout)

   ===========  ===========================================================================
   Figure       Value
   ===========  ===========================================================================
   die          1671.36 x 1300.32 um (2.173 mm2), origin at the southwest corner
   core         1631.04 x 1254.96 um from (20.16, 22.68) um
   pin shapes   0.20 x 0.72 um on Metal2, 0.72 x 0.20 um on Metal3
   ===========  ===========================================================================

.. table:: Pins (R27 layout, counted in the LEF and in the database, which agree)

   ======  =======  ====  =========  ===========================================================================
   Side    Layer    Pins  Min pitch  Ports, pin centers (um)
   ======  =======  ====  =========  ===========================================================================
   west    Metal3   82    0.84 um    ``hit0_*`` y 616.56 to 650.16, ``hit1_*`` y 674.52 to 708.12
   east    Metal3   98    0.84 um    ``out0_*`` y 506.52 to 546.84, ``out1_*`` y 729.96 to 770.28
   north   Metal2   93    0.96 um    AHB ports, ``hresetn``, ``irq`` x 1161.60 to 1669.44, ``hclk`` at x 1176.00
   south   Metal2   20    0.96 um    ``clk`` at x 0.96, ``rst_n``, ``test_mode``, ``scan_*`` x 1161.60 to 1178.88
   ======  =======  ====  =========  ===========================================================================

Supply pins
-----------

The supply pins are the block's TopMetal1 straps. In the LEF each strap is a pin shape over the full die height, with a short shape at each end. TopMetal2 runs horizontally in the kit, so a TopMetal2 grid crosses all of them and connects to them through TopVia2. Connect every strap, because the IR drop below assumes each one held at the supply. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` inside the block, and ``VSS!`` to ``VSS``.

.. table:: Supply straps (R27 layout, LEF and database)

   ===============  =====================================================================
   Property         Value
   ===============  =====================================================================
   layer            TopMetal1, vertical, over the full die height
   width            3.28 um
   pitch            75.44 um for each net, each ``VDD`` strap 37.72 um east of a ``VSS`` strap
   offset           first strap ``VSS`` at x = 38.20 um, 18.04 um from the core's west edge
   ``VSS``          22 straps, centers x = 38.20 to 1622.44 um
   ``VDD``          21 straps, centers x = 75.92 to 1584.72 um
   ===============  =====================================================================

Layer use
---------

The block routes its signals and clocks on Metal2 to Metal5 and leaves TopMetal2 to you. The SRAMs block Metal1 to Metal4 over their outlines, and Metal5 runs horizontally. The four macros on the center line (each lane's second center table and coefficient table) would therefore close the center line to vertical wire, so each second center table stands 250 um west of its coefficient table, at x = 200 to 617 um. Nets between the two lane bands cross on Metal2 and Metal4, in the channel between the tables (x = 617 to 867 um) and in the 180 um opening west of the second center tables.

Global routing gives TopMetal1 no capacity for signals anywhere in the core, over the inner macros or elsewhere. Some signal wire still runs on TopMetal1 where the router finds it at the edges of the adjusted regions and in the margin between the core and the die edge, which the adjustment does not cover. Detailed routing left 2,191 um on TopMetal1, the rerouting after its two antenna repair rounds raised that to 3,282 um, and the ECO rerouted the nets it changed (R27 route log). The LEF obstruction covers TopMetal1 over the whole block, margin included.

.. table:: Layer use (R27 layout, signal wire from R27 sign-off, location measured)

   ==========  ==========  ========================================================================  ===========
   Layer       Direction   Use over the block                                                        Signal wire
   ==========  ==========  ========================================================================  ===========
   Metal1      horizontal  cell rails of 0.44 um on each row                                         0 um
   Metal2      vertical    signals and clock, north and south pins, over SRAMs only at their pins    456,415 um
   Metal3      horizontal  signals and clock, west and east pins, none over SRAMs                    695,225 um
   Metal4      vertical    signals and clock, none over SRAMs                                        423,692 um
   Metal5      horizontal  signals and clock (1,283 um over SRAMs), straps of 2.2 um every 37.8 um
                           over the rows and every 15.12 um over the SRAMs                           505,278 um
   TopMetal1   vertical    supply pins and the signal wire below, no clock wire                      3,158 um
   TopMetal2   horizontal  nothing drawn (R27, own TopMetal2 check)                                  0 um
   ==========  ==========  ========================================================================  ===========

.. table:: TopMetal1 signal wire (R27 layout, measured)

   ======================================================================  ====  ===========
   Where                                                                   Nets  Wire
   ======================================================================  ====  ===========
   die margin, west (x 1.6 to 11.5 um)                                     5     677 um
   die margin, east (x 1651.5 to 1664.6 um)                                5     689 um
   beside the west edge of the second center tables (x 195.2 to 198.4 um)  4     716 um
   over the coefficient tables (x 985.6 to 1336.6 um)                      8     741 um
   of which directly over the tables' outlines                                   525 um
   in the channel (x 834.8 um) and at the core's west edge (x 21.3 um)     2     336 um
   ======================================================================  ====  ===========

Each of these nets has a single vertical segment, and all of them lie between y = 439.3 and 879.1 um, around the band of the inner macros. The locations were measured in an OpenROAD Python session on ``build/flow/6_final.odb`` that decodes each signal wire by layer and compares it with the macro outlines and the core, and they add up to sign-off's figure.

Clocks
------

``clk`` enters at the southwest corner and ``hclk`` on the north edge (see Outline and pins). Each clock pin drives a tree inside the block, and the models and the SPEF include it, so treat each pin as one sink with the insertion delay below. The hit and AHB inputs count from the mean register arrival (see Port budgets). You must therefore balance the registers that launch them against the mean arrival, not against the pin. A tool that reads the Liberty models adds the clock tree path by itself. The specification's limits are 2.7 ns of insertion delay and 0.6 ns of skew over every register and macro clock pin.

.. table:: Clock figures (ns unless noted)

   ==========================================  ============  ============  ============  ==============================================
   Figure                                      slow          typical       fast          Source
   ==========================================  ============  ============  ============  ==============================================
   ``clk`` mean register arrival               1.965         1.278         0.899         R27 sign-off
   ``clk`` latest pin, skew                    2.150, 0.391  not run       1.020, 0.210  R27 own clock check, final layout, no derates
   ``clk`` clock tree path, min and max        1.673, 2.096  1.100, 1.392  0.770, 1.004  R27 views, Liberty, rise
   ``clk`` pin capacitance                     43.6 fF       42.0 fF       40.8 fF       R27 views, Liberty
   ``hclk`` mean register arrival              0.502         0.321         0.222         R27 sign-off
   ``hclk`` latest pin, skew                   0.514, 0.014  not run       0.230, 0.008  R27 own clock check, final layout, no derates
   ``hclk`` clock tree path, min and max       0.439, 0.465  0.283, 0.302  0.199, 0.215  R27 views, Liberty, rise
   ``hclk`` pin capacitance                    39.8 fF       38.6 fF       37.7 fF       R27 views, Liberty
   worst clock slew at a register pin                        86.9 ps                     R27 sign-off
   ==========================================  ============  ============  ============  ==============================================

The clock check reads all register and macro clock pins without derates. The models' clock tree paths are nominal as well, and they leave out the clock port's driving cell (see Estimates and gaps).

Port budgets
------------

A budget is the delay outside the block. For an input it is your launch, logic and wire, and for an output your wire, logic and setup. Budgets count from the mean clock arrival at the block's registers, except that the hit outputs in functional mode count from the ``clk`` pin, so the block's insertion delay lies inside the block's share there. The chain ports keep a functional budget too, because each chain's last register also drives its ``scan_out`` pin in functional operation.

.. table:: Port budgets, max and min (ns)

   ================================================================================  ========  ==========  ==========  ============================================
   Ports                                                                             Clock     func        shift       Counted from
   ================================================================================  ========  ==========  ==========  ============================================
   ``hit0_*``, ``hit1_*``                                                            ``clk``   3.5, 0      3.5, 0      mean arrival
   ``out0_*``, ``out1_*``                                                            ``clk``   3.9, 0      3.9, 0      ``clk`` pin in func, mean arrival in shift
   ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``    ``hclk``  9.0, 0      9.0, 0      mean arrival
   ``hrdata``, ``hreadyout``, ``hresp``, ``irq``                                     ``hclk``  9.0, 0      9.0, 0      mean arrival
   ``hresetn``, as recovery and removal                                              ``hclk``  9.0, 0      9.0, 0      mean arrival
   ``scan_in[6:0]``, ``scan_out[6:0]``                                               ``clk``   3.478, 0    16.0, 0     mean arrival
   ``scan_in[7]``, ``scan_out[7]``                                                   ``hclk``  8.0, 0      16.0, 0     mean arrival
   ``scan_en``                                                                       both      held at 0   16.0, 0     mean arrival of each clock
   ``test_mode``                                                                     static    held at 0   held at 1   static
   ``rst_n``                                                                         none      8.0 inside  8.0 inside  asynchronous, no hold check
   ================================================================================  ========  ==========  ==========  ============================================

.. table:: Conditions of the constraints

   ========================  =====================================================================================
   Condition                 Value
   ========================  =====================================================================================
   periods                   ``clk`` 8.695 ns (func) and 40 ns (shift), ``hclk`` 20 ns (func) and 40 ns (shift)
   uncertainty               ``clk`` 0.26 ns setup and 0.05 ns hold, ``hclk`` 0.6 ns both
   derates                   5 % early and late, on cells and nets
   drivers                   ``sg13g2_buf_8`` on ``clk`` and ``hclk``, ``sg13g2_buf_2`` on all other inputs
   loads                     20 fF on each output
   worst output setup slack  +1.478 ns at slow, ``out0_data[16]`` (R27 sign-off)
   ========================  =====================================================================================

Resets
------

Drive ``hresetn`` from a reset that is released synchronously to ``hclk``, because its release is timed as recovery and removal with the AHB input budget. ``rst_n`` may be released at any time, and the block's synchronizer releases the core. After the core reset, the core initializes its memories and ignores hits for a fixed number of cycles. Transfers during that time, and in the first ``hclk`` cycles after a fabric reset, are answered with ERROR (Coypu-HCU interface, Clocks, resets and initialization).

.. table:: Resets (Coypu-HCU interface)

   ===========  =================================  ============  ==============================================  =================
   Reset        Domain                             Assertion     Release                                         Minimum low
   ===========  =================================  ============  ==============================================  =================
   ``rst_n``    core: lanes, rebuild, registers    asynchronous  asynchronous, two ``clk`` edges to the core     2 ``clk`` cycles
   ``hresetn``  fabric: AHB slave, bridge side     asynchronous  synchronous to ``hclk``                         3 ``hclk`` cycles
   ===========  =================================  ============  ==============================================  =================

Test mode and scan
------------------

Hold ``test_mode`` and ``scan_en`` low in functional operation. During test, ``test_mode`` is high throughout. It bypasses the core reset synchronizer, so the tester drives the core reset directly and must hold it inactive while the chains shift. It also keeps every SRAM disabled and, like ``scan_en``, opens the two clock gates. Both clocks run at 25 MHz in shift. All flip-flops are scan flip-flops, stitched by placement into eight chains. Each chain has one clock, and a ``sg13g2_buf_4`` buffer serves each scan pin. On ``scan_en``, ``scan_in[0]`` to ``scan_in[3]`` and ``scan_in[7]``, hold repair put a delay cell (``sg13g2_dlygate4sd3_1``) between the pin and that buffer. No chain ends on the first stage of a synchronizer.

.. table:: Scan chains (R27 layout, flow's chain report)

   ================  ========  ==================================  ==========
   Chain             Clock     Ports                               Flip-flops
   ================  ========  ==================================  ==========
   0 to 2, 4 to 6    ``clk``   ``scan_in[n]``, ``scan_out[n]``     444 each
   3                 ``clk``   ``scan_in[3]``, ``scan_out[3]``     445
   7                 ``hclk``  ``scan_in[7]``, ``scan_out[7]``     99
   all               both                                          3,208
   ================  ========  ==================================  ==========

.. table:: Scan enable and shift results

   =======================  =======================================================================================
   Figure                   Value
   =======================  =======================================================================================
   tree (R27, measured)     588 buffers and delay cells with the port's own: 564 ``sg13g2_buf_1``, 9 ``sg13g2_buf_2``,
                            1 ``sg13g2_buf_4``, 12 ``sg13g2_buf_8``, 2 ``sg13g2_dlygate4sd3_1``
   sinks (R27, measured)    3,208 scan enable pins, 6 to 13 cells from the port, and the OR gate of the clock gates' test enable
   shift setup, worst       +2.501 ns at slow, ``rst_n`` to ``u_datapath.u_clock_gate.u_cell/GATE`` (R27 sign-off)
   shift hold, worst        +0.073 ns at fast, ``u_datapath.u_lane0.in_data[37]`` to ``u_datapath.u_lane1.read_bcid[0]/SCD`` (R27 sign-off)
   chain shift              every chain shifts its pattern intact (R27 own scan check)
   =======================  =======================================================================================

The tree was buffered for the shift mode and traced from the ``scan_en`` terminal through buffers and delay cells in the same session as the layer use.

IR drop and power
-----------------

.. table:: Power and static IR drop (R27 sign-off)

   ===============  =========================================================================================
   Figure           Value
   ===============  =========================================================================================
   power            35.87 mW: clock 14.67, registers 15.64, logic 4.35, SRAMs 1.22, of which leakage 0.009
   corner           typical, 1.20 V and 25 C, on the typical extraction
   activity         workload bench (test ``workload``, seed 1, 604 us, ``clk`` 8.696 ns, ``hclk`` 20 ns),
                    simulated without cell delays, so glitch power is left out, 100 % of 100,064 pins annotated
   IR drop          ``VDD`` 0.09 % (1.08 mV) at (1646.37, 472.67) um, ``VSS`` 0.08 % (0.98 mV) at (1415.96, 566.79) um
   supplies         ideal at each TopMetal1 strap (63 ``VDD`` and 66 ``VSS`` pin shapes)
   limit            the specification's 3 % per rail
   current density  0 grid segments over their limit (R27 own current check)
   ===============  =========================================================================================

Estimates and gaps
------------------

The following figures rest on models or a single extraction, or were not checked:

- All timing figures, the Liberty models and the SPEF views come from one extraction, OpenROAD's with the kit's nominal pattern rules. Its slow and fast corners scale the capacitance and keep the resistance. The SPEF views are the flow's extraction of the R27 layout, and sign-off's extraction matches them apart from the date line and the capacitance unit's spelling at the typical corner (compared with ``diff``), so no second extractor has checked them.
- The kit has slow, typical and fast Liberty files for all three macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``, ``RM_IHPSG13_1P_512x32_c2_bm_bist``, ``RM_IHPSG13_1P_64x64_c2_bm_bist``), so no figure rests on a typical-only model. The SRAMs' fast corner is colder than the cells' (see Corners of the views), and the worst functional hold path of the R27 sign-off (+0.027 ns at fast) ends on ``u_datapath.u_lane0.u_coef_ram.u_macro/A_DIN[60]``, so that margin rests on the colder SRAM model.
- The SRAMs enter routing as LEF abstracts, and sign-off's DRC and LVS treat them as black boxes of the kit. Their share of the power comes from the typical Liberty tables.
- The slow model's maximum ``clk`` clock tree path is 0.054 ns shorter than the clock check's latest pin. That is close to the delay of the clock port's driving cell, which the models leave out (0.054 ns on one register of R20's layout in run R22), but which pins the model covers was not traced.
- The models are nominal, their input checks ignore the slew at the pin, and their early clock-to-output delays are optimistic for hold at the level above (see Models against flat timing). They cover only the functional mode. The comparison does not cover the clock tree path arcs, the pin capacitances, or the slew and capacitance limits of the Liberty files.
- TopMetal1 carries signal wire in the die margin (see TopMetal1 signal wire), because the routing adjustment that keeps signals off TopMetal1 covers only the core. The LEF obstruction covers the margin as well.
- Power and IR drop are given at the typical corner only. The activity was simulated without cell delays, and the IR analysis is static with ideal straps. Dynamic IR drop was not analysed.
- Sign-off's antenna check reads the SRAMs as LEF abstracts and leaves out the metal and gates inside them. Each SRAM input that logic drives has an ``sg13g2_antennanp`` beside it, placed at global route, and the project's antenna check reads each final GDS with the SRAMs in place (README, SRAM input diodes). The block's own input pins have no diode of that step: a chip that routes long wires to them judges those nets at its level.
- Sign-off's DRC did not check density (R27), so density must be checked at the chip level. The own clock check did not run at the typical corner. The R27 sign-off compared its figures with no locked limits, because its lock check was not applicable.

Release 1.1
-----------

Release 1.1 is release 1.0's layout with the full-flag interrupt and the ID revision added by an ECO (see the design plan, Release 1.1 ECO). Ports, pins, pin order, outline, supply grid, clock tree and the placement of every released cell are those of release 1.0, so the floorplan, pin, supply and layer notes above apply unchanged. ``make eco1-signoff`` writes the layout's GDS, LEF abstract and netlist into ``build/eco1/views/``. The ECO changes no register at a port. It adds one load to the nets of two input ports, ``rst_n`` and ``test_mode``, whose values the new logic reads through a tap buffer (one ``sg13g2_buf_1`` input and its wire each, and on ``test_mode`` also one antenna diode that the ECO's antenna repair added, run R32), and leaves every other port net as it was. The Liberty models and the mode constraints were not rebuilt from the release 1.1 layout, so use release 1.0's, and note that their input capacitance of ``rst_n`` and ``test_mode`` is short by that load.

Software written for release 1.0 must write 0 to the unused bits of ``CTRL``. On release 1.1 a 1 in bit 1 enables the full-flag interrupt, which then stays high until a rebuild clears every full flag, even after ``DONE`` is cleared. Read the revision in ``ID`` bits [7:5] before you set ``FULL_IRQ_EN``. A handler should read ``STATUS`` and ``FULL`` and accept an interrupt whose cause is already gone (interface document, Interrupt).

The new register ``u_regs.full_irq_enable`` is not on a scan chain, so release 1.1 needs its own scan patterns. The chains, their lengths and the scan ports are those of release 1.0, but the new register is unknown at capture and its faults are untested by scan (design plan, Release 1.1 ECO).

Release 1.2
-----------

Release 1.2 is release 1.1's layout with the interrupt-enable register on scan chain 6, 45 spare-cell groups in free sites and the hand-off views of the new layout (see the design plan, Release 1.2 ECO). Ports, pins, pin order, outline, supply grid and clock tree are release 1.0's, and the function and registers are release 1.1's, so the floorplan, pin, supply, layer and software notes above apply unchanged.

``make eco2-views`` writes the views into ``build/eco2/views/`` from release 1.2's final database, as ``make views`` does for release 1.0:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``coypu_hcu.gds``, ``coypu_hcu.lef``
     - layout and abstract
   * - ``coypu_hcu.v``
     - netlist without fill, spare cells included
   * - ``coypu_hcu_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the functional mode, each written in a session with only its corner loaded, without the ports' driving cells
   * - ``coypu_hcu_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the flow's extraction of the final layout with the kit's rules, capacitance scaled by 1.12, 1.0 and 0.88
   * - ``coypu_hcu.func.sdc``, ``coypu_hcu.shift.sdc``
     - the constraints of each mode as applied to the final layout
   * - ``coypu_hcu.scan_chains.txt``
     - the order of every chain, from scan input to scan output

``make eco2-compare-views`` compares them with the block's own timing and layout, as for release 1.0, and writes ``build/eco2/views/compare_views.rpt``. The Liberty models cover the functional mode only. Scan shift is timed at the chip level from ``coypu_hcu.shift.sdc`` and the netlist with its SPEF.

Between release 1.0 and release 1.2, the ports changed as follows (the views' Liberty and chain list, run R37 against release 1.0's views of run R39).

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.0
     - Release 1.2
     - Cause
   * - ``rst_n`` input capacitance (slow, typical, fast)
     - 39.4, 35.6, 31.8 fF
     - 33.1, 30.4, 27.8 fF
     - one tap buffer's input added by release 1.1, and the net rerouted shorter
   * - ``test_mode`` input capacitance (slow, typical, fast)
     - 273.7, 245.6, 217.8 fF
     - 245.2, 219.5, 193.9 fF
     - one tap buffer's input and one antenna diode added by release 1.1, and the net rerouted shorter
   * - ``scan_en`` input capacitance (slow, typical, fast)
     - 4.3, 4.1, 4.0 fF
     - 4.8, 4.6, 4.4 fF
     - the port's net to its first buffer rerouted
   * - ``hrdata[24]``, ``hrdata[25]`` output pin capacitance (slow, typical, fast)
     - 23.5, 21.0, 18.5 fF and 22.9, 20.4, 18.0 fF
     - 24.5, 21.9, 19.2 fF and 25.8, 23.1, 20.3 fF
     - the nets from their port buffers rerouted as neighbours of changed nets
   * - chain lengths
     - 444 on chains 0, 1, 2, 4, 5 and 6, 445 on chain 3, 99 on chain 7
     - 444 on chains 0, 1, 2, 4 and 5, 445 on chains 3 and 6, 99 on chain 7
     - ``u_regs.full_irq_enable`` stitched into chain 6

Each of these port nets was rerouted by an ECO, once its pins changed or as a neighbour of changed nets. The router found shorter paths for the three inputs, so their capacitance fell although ``rst_n`` and ``test_mode`` gained a load. Every other port's capacitance differs by at most 0.1 fF (``hrdata[6]`` and ``hrdata[13]``). The timing arcs were compared with each release's own flat timing, not between the releases. Release 1.2 needs its own scan patterns (design plan, Release 1.2 ECO).

Release 1.3
-----------

Release 1.3 is release 1.2's layout with the histogram freeze and revision 2 of ``ID``, changed in the metal and via masks alone (see the design plan, Release 1.3 ECO). Every cell, fill included, stands where release 1.2 put it, and ports, pins, pin order, outline, supply grid and clock tree are release 1.2's, so the floorplan, pin, supply and layer notes above apply unchanged.

.. list-table:: Register changes against release 1.2
   :header-rows: 1

   * - Register
     - Release 1.2
     - Release 1.3
   * - ``ID`` (0x000)
     - 0x4843_0130, revision 1
     - 0x4843_0150, revision 2
   * - ``CTRL`` (0x004) bit 2
     - reads 0, writes ignored
     - ``HIST_FREEZE``, read and write, cleared by ``rst_n``: while it is set, no hit is counted in either histogram

``CTRL`` is written as a whole, so software that changes ``IRQ_EN`` or ``FULL_IRQ_EN`` must write bit 2 back as it wants it. Software written for release 1.2 that writes ones to the unused bits of ``CTRL`` stops the histograms, so check the revision in ``ID`` before writing bit 2, as for bit 1 in release 1.1. A read of a histogram word still needs idle cycles of its lane and times out at 100 % load on that lane, frozen or not.

No port changes. In run R47's build folder, release 1.3's LEF is byte-identical to release 1.2's (run R48), and every port capacitance of the three Liberty models equals release 1.2's but that of ``haddr[4]`` at the typical corner, 16.8 fF against 16.9 fF. ``make eco3-views`` writes them into ``build/eco3/views/`` with the files of the release 1.2 table above, and ``make eco3-compare-views`` compares them with the layout's own timing. Scan chain 4 holds 445 registers, one more than in release 1.2, with the freeze register between ``u_regs.window1[27]`` and ``u_regs.thresholds1[36]``, and ``coypu_hcu.scan_chains.txt`` gives the new order. Release 1.3 needs its own scan patterns.

The layer comparison of ``make eco3-masks`` gives the masks that change against release 1.2. On the layout of runs R45 and R47, which is the same database, these were:

.. list-table:: Layers that differ from release 1.2 (run R47, KLayout XOR by layer)
   :header-rows: 1

   * - Layer (GDS)
     - XOR polygons
     - XOR area
   * - Metal1 (8/0)
     - 5
     - 0.09 um2
   * - Via1 (19/0)
     - 78
     - 1.2 um2
   * - Metal2 (10/0)
     - 1,877
     - 269 um2
   * - Via2 (29/0)
     - 259
     - 9.4 um2
   * - Metal3 (30/0)
     - 649
     - 618 um2
   * - Via3 (49/0)
     - 78
     - 2.8 um2
   * - Metal4 (50/0)
     - 156
     - 413 um2
   * - Via4 (66/0)
     - 20
     - 0.7 um2
   * - Metal5 (67/0)
     - 32
     - 83 um2

Every other layer of the GDS, the pin, text and marker layers, TopVia1 and TopMetal1 included, is the same. A mask order for release 1.3 therefore takes Metal1 to Metal5 and Via1 to Via4, and the wafers must be held before Metal1. The report in ``build/eco3/checks/masks.rpt`` of each run gives the figures of that run's layout, and sign-off's frozen check judges the base layers. The density of the changed layers is not checked.

Release 1.4, the 125 MHz speed grade
------------------------------------

Release 1.4 is release 1.3's function at 125 MHz, laid out anew on release 1.0's outline (see the design plan, Speed grade, 125 MHz). Die, pins, pin order, layers and supply straps are release 1.0's, so it takes the place of releases 1.0 to 1.3 in the chip, and the floorplan, pin and layer notes above apply unchanged. Every cell is placed anew, so the clock tree, the port timing, the scan chains and the spare cells differ, and release 1.3's Liberty models, SPEF, netlist and scan patterns do not apply. ``make grade125-signoff`` writes the speed grade's views into ``build/grade125/views/``, with the same files as release 1.0's: GDS, LEF, netlist, SPEF and Liberty per corner, the chain list, and ``coypu_hcu.func.sdc`` and ``coypu_hcu.shift.sdc``.

The registers, their reset values and ``ID`` are release 1.3's, so software cannot tell the speed grade from release 1.3 by reading ``ID``. A register read still takes five wait states and a write six (derived in the design plan), and a table read six or seven and a coefficient commit seven or eight, as the phase gives (the speed grade's interface). Run R73, a delay-free simulation probe that is not kept in the repository, counted all four on the speed grade's RTL. A rebuild of both lanes at 75 % load takes about 8,000 cycles (7,990 in the bench), against 7,638 for release 1.3, and takes 64 us at 125 MHz.

The pin comparison against release 1.3's abstract (run R56, ``make grade125-compare-release13``'s commands on R47's release 1.3 views) found 295 LEF pins and 295 block terminals, none differing, and the same size. The supply grid has the four VSS vias between Metal5 and TopMetal1 at the coefficient tables' west edge that releases 1.0 to 1.3 lack, since the tables stand 2.72 um further west.

.. list-table:: What differs for the chip, release 1.4 against release 1.3 (views of runs R56 and R47, worst over each group, slow corner unless named)
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``clk`` period
     - 8.695 ns
     - 8.0 ns
   * - ``clk`` clock tree path, Liberty (slow, typical, fast), max
     - 2.097 to 2.149, 1.392 to 1.444, 1.004 to 1.027 ns
     - 1.946 to 1.948, 1.265 to 1.309, 0.897 to 0.933 ns
   * - ``clk`` clock tree path, Liberty (slow, typical, fast), min
     - 1.627 to 1.675, 1.066 to 1.101, 0.725 to 0.770 ns
     - 1.582 to 1.629, 1.026 to 1.062, 0.699 to 0.741 ns
   * - ``clk`` insertion and skew over every register and macro pin (own clock check, slow)
     - 2.150 ns latest, 0.391 ns (release 1.0, R27)
     - 2.001 ns latest, 0.286 ns
   * - hit inputs, setup constraint, latest (slow, typical, fast)
     - 0.131, -0.015, -0.093 ns
     - 0.003, -0.070, -0.115 ns
   * - hit inputs, hold constraint, latest (slow, typical, fast)
     - 1.183, 0.807, 0.604 ns
     - 1.185, 0.799, 0.605 ns
   * - hit inputs, pin capacitance (slow)
     - 8.7 to 26.7 fF
     - 4.4 to 13.5 fF
   * - hit outputs, clock-to-output, latest (slow, typical, fast)
     - 4.046, 2.588, 1.744 ns
     - 3.859, 2.468, 1.662 ns
   * - AHB inputs, setup constraint, latest (slow)
     - 6.744 ns
     - 6.185 ns
   * - AHB outputs, clock-to-output, latest (slow)
     - 4.650 ns
     - 4.311 ns
   * - scan chains
     - 444 or 445 on each ``clk`` chain, 99 on ``hclk``
     - 456 or 457 on each ``clk`` chain (3,193 in all), 99 on ``hclk``
   * - power on the workload, typical
     - 35.90 mW
     - 38.85 mW
   * - static IR drop
     - 0.09 %
     - 0.097 % (1.16 mV)

The clock-to-output figures are the largest entries of the tables over the output load, as the Liberty models give them. The hit inputs' capacitance fell because the input registers are no longer pulled to the west pins, so each port drives only its buffer beside the pin. The hold constraints of the hit inputs are those of release 1.3 within 10 ps, so a chip that meets them for release 1.3 meets them for release 1.4. The outside budgets are release 1.0's (3.5 ns for the hit inputs, 3.9 ns for the outputs from the clock pin, 9 ns each way for the AHB ports), so the chip keeps the same share of each path, now in an 8.0 ns period. The power rises with the clock: 8.2 % more than release 1.3 on the same workload, whose clock is 8.7 % faster. The speed grade has its own 45 spare groups, placed by its flow, and a metal-only fix on it must take its spares from its own layout.

Release 1.5, the low-power build
--------------------------------

Release 1.5 is release 1.3's function at 115 MHz with 51 more clock gates, laid out anew on release 1.0's outline (see the design plan, Low-power build). Die, pins, pin order, layers and supply straps are release 1.0's, so it takes the place of releases 1.0 to 1.3 in the chip, and of release 1.4 where 115 MHz is enough. The floorplan, pin and layer notes above apply unchanged. Every cell is placed anew, so the clock tree, the port timing, the scan chains and the spare cells differ, and release 1.3's Liberty models, SPEF, netlist and scan patterns do not apply. ``make lp-signoff`` writes the views into ``build/lp/views/``, with the same files as release 1.0's.

The registers, their reset values, ``ID`` (revision 2), the wait states and the hit-to-output latency are release 1.3's, so software cannot tell release 1.5 from release 1.3 by reading ``ID``. A rebuild takes 7,638 cycles in the bench, as in release 1.3.

The pin comparison against release 1.3's abstract (run R68, the commands of ``make lp-compare-release13`` on R47's release 1.3 views) found 295 LEF pins and 295 block terminals, none differing, and the same size. As in the speed grade, the supply grid has the four VSS vias between Metal5 and TopMetal1 at the coefficient tables' west edge that releases 1.0 to 1.3 lack.

.. list-table:: What differs for the chip, release 1.5 against release 1.3 (views of runs R68 and R47, worst over each group, slow corner unless named)
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.5
   * - ``clk`` clock tree path, Liberty, max (slow)
     - 2.097 to 2.149 ns
     - 2.244 to 2.296 ns
   * - ``hclk`` clock tree path, Liberty, min (slow, typical, fast)
     - 0.439 to 0.467, 0.283 to 0.305, 0.199 to 0.210 ns
     - 0.666 to 0.688, 0.428 to 0.442, 0.290 to 0.301 ns
   * - clock pins, capacitance (slow)
     - 0.040 to 0.044 pF
     - 0.044 to 0.063 pF
   * - hit inputs, setup constraint, latest (slow, typical, fast)
     - 0.131, -0.015, -0.093 ns
     - 0.355, 0.115, 0.005 ns
   * - hit inputs, hold constraint, latest (slow)
     - 1.183 ns
     - 1.050 ns
   * - hit outputs, clock-to-output, latest (slow)
     - 4.046 ns
     - 4.240 ns
   * - AHB inputs, setup constraint, latest (slow)
     - 6.744 ns
     - 6.183 ns
   * - AHB outputs, clock-to-output, latest (slow)
     - 4.650 ns
     - 4.560 ns
   * - scan chains
     - 444 or 445 on each ``clk`` chain, 99 on ``hclk``
     - 449 or 450 on each ``clk`` chain, 100 on ``hclk`` (3,249 in all, 45 spare flip-flops off the chains)
   * - power on the workload, typical
     - 35.90 mW
     - 15.56 mW
   * - idle power, estimate, typical
     - 29.65 mW
     - 9.46 mW
   * - static IR drop
     - 0.09 %
     - 0.111 % (1.33 mV)

The hit inputs need 0.22 ns more setup at the slow corner and the outputs come 0.19 ns later, because the input and output registers sit behind their lanes' gates, at the end of a deeper tree than release 1.3's input registers. Both stay well inside release 1.0's budgets (3.5 ns for the inputs, 3.9 ns for the outputs from the clock pin), which sign-off judged.

Power depends on the load. The workload figure is sign-off's, from a gate-level run of the bench's workload, in which each lane holds a hit in 17 % of the core cycles and the bus is busy for about half of the fabric cycles. The idle figure is an estimate (``make lp-power``): the register state of an idle RTL run, after reset, the initialization and a setup of the tables, held still in the timer's power analysis with the clocks running, on the same layout and parasitics. Power at 75 % and 100 % load on both lanes was not measured. The clock gates close every lane register without a hit, so at full load the saving is mostly that of the smaller tree.

Test
~~~~

Every new gate has ``scan_en`` alone as its test enable. In shift (``scan_en`` high) every gate is open and every register of the function is on a chain. In capture (``test_mode`` high, ``scan_en`` low) the new gates follow their enables, so the enable logic is tested like any other logic, and release 1.3's two gates stay open through ``test_mode`` as before. The fall of ``scan_en`` at the gates' test enables is not timed by sign-off, which has no capture mode, so the tester must hold ``scan_en`` low for at least one whole shift period (40 ns) before the capture edge. In functional operation ``scan_en`` must be held low, as in every release. No scan pattern set or fault simulation exists for release 1.5's netlist; the chains are flushed by the project's scan check on the layout's netlist.

The nine flip-flops that release 1.5 adds (three read flags in each lane, the histogram's read flag in each lane and ``read_held`` of the fabric slave) each reset to zero and are on the chains. The chain list is in ``build/lp/views/coypu_hcu.scan_chains.txt``. The build has its own 45 spare groups, placed by its flow, and a metal-only fix must take its spares from this layout.
