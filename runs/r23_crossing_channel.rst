R23 to R25 crossing channel through the center-line wall
=======================================================

Runs R23, R24 and R25 tried a crossing channel between each lane's second center table and its coefficient table, against run R20's floorplan, where the second center tables stood 25 um west of the coefficient tables. Each ran in a checkout of its own from the frozen netlist, with R20's settings apart from the two named below. R23 and R25 stopped at global route. R24 was routed and extracted, and its margin check gave the stage margins of the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Crossing channel
     - TopMetal1 over the inner macros
     - Threads
     - Stage reached
   * - R20
     - 25 um, second center tables at x = 425 um
     - open, adjustment 0.5
     - 8
     - final layout
   * - R23
     - 150 um, x = 300 um
     - open, adjustment 0.5
     - 4
     - global route
   * - R24
     - 250 um, x = 200 um
     - closed, adjustment 1.0
     - 4 to global route, 6 from the floorplan again to the filled layout
     - routed and filled, before the ECO
   * - R25
     - 250 um, x = 200 um
     - open, adjustment 0.5
     - 4
     - global route

R24's detailed route was started with 6 threads in the folder built with 4, so every stage ran again from the floorplan. The second global route read the same wire length and the same setup before repair (2,662,826 um, -5.406 ns) as the first, and the global-route figures below are those of the first.

Global route
------------

The tool's own lines, from each run's 5_1_grt log:

::

   R20  [INFO GRT-0018] Total wirelength: 3348698 um    timing: worst setup slack clk -13.091 ns
        round 1 [INFO RSZ-0038] Inserted 738 buffers in 487 nets.   last round: clk 0.101 ns
   R23  [INFO GRT-0018] Total wirelength: 2742566 um    timing: worst setup slack clk -8.727 ns
        round 1 [INFO RSZ-0038] Inserted 493 buffers in 327 nets.   last round: clk -0.099 ns
   R24  [INFO GRT-0018] Total wirelength: 2662826 um    timing: worst setup slack clk -5.406 ns
        round 1 [INFO RSZ-0038] Inserted 346 buffers in 258 nets.   last round: clk 0.100 ns
   R25  [INFO GRT-0018] Total wirelength: 2613355 um    timing: worst setup slack clk -7.505 ns
        round 1 [INFO RSZ-0038] Inserted 320 buffers in 237 nets.   last round: clk 0.101 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R23
     - R24
     - R25
   * - setup after placement repair (ideal clocks)
     - +0.069 ns
     - -0.883 ns
     - -0.048 ns
     - -0.048 ns
   * - setup after the tree's repair
     - +0.131 ns
     - -0.296 ns
     - +0.089 ns
     - +0.089 ns
   * - setup at global route before repair
     - -13.091 ns
     - -8.727 ns
     - -5.406 ns
     - -7.505 ns
   * - buffers in the first repair round
     - 738
     - 493
     - 346
     - 320
   * - setup after the last round
     - +0.101 ns
     - -0.099 ns
     - +0.100 ns
     - +0.101 ns
   * - hold buffers at global route
     - 76
     - 27
     - 24
     - 24
   * - global route wire length
     - 3.349 m
     - 2.743 m
     - 2.663 m
     - 2.613 m
   * - usage, TopMetal1 demand (global route units)
     - 34.18 %, 639
     - 27.63 %, 656
     - 26.89 %, 186
     - 26.06 %, 945
   * - overflow
     - 0
     - 0
     - 0
     - 0

R23's worst paths after placement were the rebuild engine's prefix adder (``u_datapath.u_rebuild.prefix[21]/D``, -0.883 ns), a deep path inside one unit that placement repair did not finish. The channel of 150 um left the crossing nets most of their detour and R23 ended 0.1 ns short at global route. R24 and R25 share their placement and tree (the channel alone differs from R23), and differ only in TopMetal1. Opening TopMetal1 saved 26 buffers and 0.05 m of wire, and read 2.1 ns worse before repair. R24's closed TopMetal1 was kept, since it keeps the signals on Metal2 to Metal5 as planned and costs nothing at the end of global route.

Routed layout of R24
--------------------

::

   [INFO DRT-0199]   Number of violations = 8443, 1669, 1170, 11, 0; after the antenna repair 168, 11, 9, 0
   Total wire length = 2093564 um (R20: 2349469).  Total wire length on LAYER TopMetal1 = 3255 um (R20: 19099)
   [INFO ANT-0002] Found 0 net violations.   antenna: 1 repair rounds after detailed routing
   margin: 7592 endpoints after extraction of the routed layout, worst 0.039 ns, 0 failing

The crossing nets are the signal nets with pins more than 10 um on both sides of the center line, on each run's routed layout. Their global-route estimate was compared with the extraction (both nominal, the estimate of 5_1_grt.odb at the typical corner):

.. list-table::
   :header-rows: 1

   * - Crossing nets
     - R20
     - R24
   * - nets
     - 558
     - 569
   * - routed length, median
     - 846 um
     - 650 um
   * - TopMetal1 on these nets
     - 13,513 um
     - 2,086 um
   * - extracted capacitance, median
     - 145.4 fF
     - 120.9 fF
   * - estimate over extraction, median (quartiles)
     - 0.958 (0.901, 1.065)
     - 0.959 (0.880, 1.049)

The global-route estimate reads the crossing nets about 4 % light on both floorplans. The difference is the length of the nets.

Stage margins derived on R20 and R24
------------------------------------

``make check-margin`` in its present form was run on R20's layout and on R24's, each against the extraction of its own 6_1_finish.odb at the slow corner (capacitance x1.12). The tool's own lines:

::

   R20  margin: 7592 endpoints after extraction of the routed layout, worst -0.071 ns, 1 failing
        placement:    worst 0.069 ns; 115 near-critical, optimism median -0.520, 95 % +0.174, largest +0.330 ns;
                      least margin 0.717 ns
        clock tree:   worst 0.131 ns; 132 near-critical, optimism median -0.388, 95 % +0.128, largest +0.385 ns;
                      least margin 1.024 ns
        global route: worst 0.101 ns; 233 near-critical, optimism median -0.497, 95 % +0.007, largest +0.333 ns;
                      least margin 0.263 ns
        FAIL global route: 1 endpoints met the flow's margin of 0.100 ns and fail after extraction, worst
             u_bridge.response_data[8]/D (0.262 ns at the stage, -0.071 ns after)
   R24  margin: 7592 endpoints after extraction of the routed layout, worst 0.039 ns, 0 failing
        placement:    worst -0.048 ns; 105 near-critical, optimism median -0.473, 95 % -0.024, largest +0.054 ns
        clock tree:   worst 0.089 ns; 137 near-critical, optimism median -0.403, 95 % +0.050, largest +0.441 ns
        global route: worst 0.100 ns; 222 near-critical, optimism median -0.429, 95 % -0.092, largest +0.292 ns
        least margin none needed (no endpoint fails) at every stage

R20's escape, ``u_bridge.response_data[8]/D``, took 0.333 ns of optimism at global route, 0.290 ns of it on one net, ``_11930_``. That net joins the bridge's read mux across the wall: a ``sg13g2_nand2_1`` at (1309, 513) um in the south band drives two loads at (1066, 788) um in the north band. Its Manhattan distance is 518 um, but the route took 942 um of Metal5 and 276 um of Metal4 around the wall. The estimate gave it 0.248 pF and extraction 0.289 pF (17 % more), and on a one-drive gate with that load the difference cost 0.29 ns. The largest optimism therefore comes from a long detour left on a weak driver, which the crossing channel removes. At placement and after the tree the same endpoint read 0.716 and 1.023 ns, because neither estimate sees the wall.

On R24, the largest optimism at global route was 0.292 ns (``u_bridge.response_data[10]/D``, nets ``_11897_`` +0.169, ``_11902_`` +0.097 ns), and after the tree 0.441 ns (``u_datapath.u_lane1.u_ctab_ram1.u_macro/A_WEN``, net ``write_select`` +0.197 ns). Since no endpoint failed on R24, the flow's margins were set to cover the largest near-critical optimism of each stage, rounded up: 0.1 ns at placement (0.054), 0.45 ns after the tree (0.441) and 0.3 ns at global route (0.292). R20's larger figures belong to the floorplan that R24 replaces.

Not checked
-----------

R23 and R25 were not routed. R24 had no ECO, views or sign-off run; its figures judge the floorplan, and the layout that is signed off is the rebuild with the new margins.
