Coypu-HCU integration
=====================

Coypu-HCU goes into the concentrator chip as one hard block, ``coypu_hcu``, on IHP SG13G2. It has its own clock trees, supply grid and scan chains, and it contains eight SRAM macros. The interface document (Coypu-HCU interface) specifies what the ports do. The figures in this guide come from the final layout of run R20, from the sign-off run R21 on that layout (SIGNOFF PASS), from the views that ``make views`` wrote after R21 on the same layout (the R21 views), or from a measurement on R20's layout that the table names.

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
   ``coypu_hcu_CORNER.spef``     parasitics of one corner, the extraction that sign-off timed
   ``coypu_hcu.func.sdc``        functional constraints as applied to the final layout
   ``coypu_hcu.shift.sdc``       scan shift constraints as applied to the final layout
   ============================  =====================================================================================

The R21 views still hold only the functional constraints, as ``coypu_hcu.sdc``. The two mode files replace it.

.. table:: Corners of the views

   ========  ===============  ===============  ==============================================
   Corner    Cells            SRAM macros      Extraction
   ========  ===============  ===============  ==============================================
   slow      1.08 V, 125 C    1.08 V, 125 C    nominal rules, capacitance x 1.12
   typical   1.20 V, 25 C     1.20 V, 25 C     nominal rules
   fast      1.32 V, -40 C    1.32 V, -55 C    nominal rules, capacitance x 0.88
   ========  ===============  ===============  ==============================================

Each model of the R21 views was timed in functional mode on its corner's extracted parasitics, with the block's clock trees propagated and without the ports' driving cells, so your tool applies your own drivers. The setup and hold constraints of an input are single values that do not vary with the slew at the pin. Clock-to-output delays are tables over the output load from 1 fF to 300 fF, and ``clk`` and ``hclk`` carry their minimum and maximum clock tree paths (see Clocks). The models contain no scan shift timing. Time shift mode flat instead, from the netlist, the SPEF and ``coypu_hcu.shift.sdc``.

The constraint views use register clock pins inside the block as reference pins for the mean clock arrival. You must therefore read them with the netlist, because the Liberty models do not have those pins. The R21 constraints view contains no ``set_timing_derate``. The 5 % early and late derates on cells and nets are set in ``constraints/common.sdc``, so apply them yourself when you time the block flat.

Outline and pins
----------------

Each lane's hits enter on the west edge and leave on the east edge within the lane's half. Lane 0 is the south half. The AHB ports and ``hclk`` are at the east end of the north edge, and the resets, test and scan ports are at the east end of the south edge. Signal pins sit at the die edge, so you reach them from outside the outline.

.. table:: Outline (R20 layout)

   ===========  ===========================================================================
   Figure       Value
   ===========  ===========================================================================
   die          1671.36 x 1300.32 um (2.173 mm2), origin at the southwest corner
   core         1631.04 x 1254.96 um from (20.16, 22.68) um
   pin shapes   0.20 x 0.72 um on Metal2, 0.72 x 0.20 um on Metal3
   ===========  ===========================================================================

.. table:: Pins (R20 layout, counted in the LEF and in the database, which agree)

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

The supply pins are the block's TopMetal1 straps, and each strap is a pin shape in the LEF. TopMetal2 runs horizontally in the kit, so a TopMetal2 grid crosses all of them and connects to them through TopVia2. Connect every strap, because the IR drop below assumes each one held at the supply. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` inside the block, and ``VSS!`` to ``VSS``.

.. table:: Supply straps (R20 layout, LEF and database)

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

The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to you. The SRAMs block Metal1 to Metal4 over their outlines. The four macros on the center line (each lane's second center table and coefficient table) form a wall from x = 425 um to the east core edge. Metal5 is horizontal, so nets between the two lane bands cross this wall vertically on TopMetal1, over the inner macros. Note that some of this wire runs in the margin between the core and the die edge. The LEF obstruction covers TopMetal1 over the whole block, margin included.

.. table:: Layer use (R20 layout, signal wire from R21 sign-off, location measured)

   ==========  ==========  ========================================================================  ===========
   Layer       Direction   Use over the block                                                        Signal wire
   ==========  ==========  ========================================================================  ===========
   Metal1      horizontal  cell rails of 0.44 um on each row                                         0 um
   Metal2      vertical    signals and clock, north and south pins, over SRAMs only at their pins    456,643 um
   Metal3      horizontal  signals and clock, west and east pins, none over SRAMs                    737,215 um
   Metal4      vertical    signals and clock, none over SRAMs                                        520,345 um
   Metal5      horizontal  signals and clock (2,302 um over SRAMs), straps of 2.2 um every 37.8 um
                           over the rows and every 15.12 um over the SRAMs                           616,201 um
   TopMetal1   vertical    supply pins and the crossing nets below, no clock wire                    19,260 um
   TopMetal2   horizontal  nothing drawn (R21, own TopMetal2 check)                                  0 um
   ==========  ==========  ========================================================================  ===========

.. table:: TopMetal1 signal wire (R20 layout, measured)

   ======================================================================  ===========
   Where                                                                   Wire
   ======================================================================  ===========
   center band, x 425.08 to 1651.20 um, y 443.93 to 856.39 um              18,094 um
   of which directly over the four inner macros                            13,154 um
   rest of the core                                                        353 um
   die margin, west (x 4.9 to 18.0 um) and east (x 1651.5 to 1664.6 um)    813 um
   total, 138 nets in 157 vertical segments                                19,260 um
   ======================================================================  ===========

The center band spans the inner macros and their halo. The locations were measured in an OpenROAD Python session on ``build/flow/6_final.odb`` that decodes each signal wire by layer and compares it with the macro outlines. Its total matches sign-off's figure.

Clocks
------

``clk`` enters at the southwest corner and ``hclk`` on the north edge (see Outline and pins). Each clock pin drives a tree inside the block, and the models and the SPEF include it, so treat each pin as one sink with the insertion delay below. The hit and AHB inputs count from the mean register arrival (see Port budgets). You must therefore balance the registers that launch them against the mean arrival, not against the pin. A tool that reads the Liberty models adds the clock tree path by itself. The specification's limits are 2.7 ns of insertion delay and 0.6 ns of skew over every register and macro clock pin.

.. table:: Clock figures (ns unless noted)

   ==========================================  ============  ============  ============  ==============================================
   Figure                                      slow          typical       fast          Source
   ==========================================  ============  ============  ============  ==============================================
   ``clk`` mean register arrival               1.907         1.240         0.872         R21 sign-off
   ``clk`` latest pin, skew                    2.129, 0.408  not run       0.943, 0.148  R21 own clock check, final layout, no derates
   ``clk`` clock tree path, min and max        1.634, 2.075  1.064, 1.338  0.754, 0.926  R21 views, Liberty, rise
   ``clk`` pin capacitance                     44.3 fF       42.6 fF       41.3 fF       R21 views, Liberty
   ``hclk`` mean register arrival              0.502         0.321         0.223         R21 sign-off
   ``hclk`` latest pin, skew                   0.518, 0.017  not run       0.233, 0.010  R21 own clock check, final layout, no derates
   ``hclk`` clock tree path, min and max       0.442, 0.471  0.285, 0.307  0.201, 0.218  R21 views, Liberty, rise
   ``hclk`` pin capacitance                    37.1 fF       36.2 fF       35.7 fF       R21 views, Liberty
   worst clock slew at a register pin                        71.8 ps                     R21 sign-off
   ==========================================  ============  ============  ============  ==============================================

The clock check reads all register and macro clock pins without derates. The Liberty's clock tree paths were written with the constraints' derates in place.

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
   worst output setup slack  +1.273 ns at slow, ``out1_data[38]`` (R21 sign-off)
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

Hold ``test_mode`` and ``scan_en`` low in functional operation. During test, ``test_mode`` is high throughout. It bypasses the core reset synchronizer, so the tester drives the core reset directly and must hold it inactive while the chains shift. It also keeps every SRAM disabled and, like ``scan_en``, opens the two clock gates. Both clocks run at 25 MHz in shift. All flip-flops are scan flip-flops, stitched by placement into eight chains. Each chain has one clock, and a ``sg13g2_buf_4`` buffer stands beside each scan pin. No chain ends on the first stage of a synchronizer.

.. table:: Scan chains (R20 layout, flow's chain report)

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
   tree (R20, measured)     590 buffers with the port buffer: 552 ``sg13g2_buf_1``, 15 ``sg13g2_buf_2``,
                            2 ``sg13g2_buf_4``, 19 ``sg13g2_buf_8``, 2 ``sg13g2_dlygate4sd3_1``
   sinks (R20, measured)    3,208 scan enable pins, 6 to 13 buffers from the port, and the OR gate of the clock gates' test enable
   shift setup, worst       +1.879 ns at slow, ``rst_n`` to ``u_datapath.u_clock_gate.u_cell/GATE`` (R21 sign-off)
   shift hold, worst        +0.088 ns at fast, ``scan_in[3]`` to ``u_regs.thresholds0[7]/SCD`` (R21 sign-off)
   chain shift              every chain shifts its pattern intact (R21 own scan check)
   =======================  =======================================================================================

The tree was buffered for the shift mode and traced from the ``scan_en`` terminal through buffers and delay cells in the same session as the layer use.

IR drop and power
-----------------

.. table:: Power and static IR drop (R21 sign-off)

   ===============  =========================================================================================
   Figure           Value
   ===============  =========================================================================================
   power            35.96 mW: clock 14.64, registers 15.57, logic 4.53, SRAMs 1.22, of which leakage 0.009
   corner           typical, 1.20 V and 25 C, on the typical extraction
   activity         workload bench (test ``workload``, seed 1, 604 us, ``clk`` 8.696 ns, ``hclk`` 20 ns),
                    simulated without cell delays, so glitch power is left out, 100 % of 100,640 pins annotated
   IR drop          ``VDD`` 0.20 % (2.42 mV) at (1630.32, 865.11) um, ``VSS`` 0.13 % (1.56 mV) at (1525.68, 862.23) um
   supplies         ideal at each TopMetal1 strap (63 ``VDD`` and 66 ``VSS`` pin shapes)
   limit            the specification's 3 % per rail
   current density  0 grid segments over their limit (R21 own current check)
   ===============  =========================================================================================

Estimates and gaps
------------------

The following figures rest on models or a single extraction, or were not checked:

- All timing figures, the Liberty models and the SPEF views come from one extraction, OpenROAD's with the kit's nominal pattern rules. Its slow and fast corners scale the capacitance and keep the resistance. Sign-off's SPEF (R21) matches the flow's own extraction of R20 apart from the date line (compared with ``diff``), so no second extractor has checked it.
- The kit has slow, typical and fast Liberty files for all three macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``, ``RM_IHPSG13_1P_512x32_c2_bm_bist``, ``RM_IHPSG13_1P_64x64_c2_bm_bist``), so no figure rests on a typical-only model. The SRAMs' fast corner is colder than the cells' (see Corners of the views), and the worst functional hold path of R21 (+0.023 ns at fast) ends on ``u_datapath.u_lane1.u_coef_ram.u_macro/A_DIN[56]``, so that margin rests on the colder SRAM model.
- The SRAMs enter routing as LEF abstracts, and sign-off's DRC and LVS treat them as black boxes of the kit. Their share of the power comes from the typical Liberty tables.
- The slow model's maximum ``clk`` clock tree path is shorter than the clock check's latest pin. Which pins the timing model covers was not traced. The input constraints of the models ignore the slew at the pin.
- Power and IR drop are given at the typical corner only. The activity was simulated without cell delays, and the IR analysis is static with ideal straps. Dynamic IR drop was not analysed.
- Sign-off's DRC did not check density (R21), so density must be checked at the chip level. The own clock check did not run at the typical corner.
