Coypu-HCU flow
==============

The flow takes a block of the concentrator from RTL to a routed, filled GDS on IHP SG13G2 with Yosys and OpenROAD, one make target per stage. It is built in two layers. ``flow/lib`` holds what any block can use as it stands, and ``flow/coypu_hcu`` holds this block's settings and one script per stage. The Python helpers in ``flow/scripts`` build the technology set-up and serve the stages, and ``flow/checks`` holds the project's checks. Run R27 built the Coypu-HCU layout of release 1.0 with this flow from an empty build folder in 73 minutes on 8 threads, sign-off and own checks included (R26 took 65 minutes with the machine to itself), and run R28 ran the release sign-off on it. You run the targets from the repository root with the tools that the README lists.

Library and block folder
------------------------

Every stage script sources ``flow/lib/flow.tcl`` and then the block's ``setup.tcl``. The library gives the following.

.. csv-table::
   :header: "File or procedure", "What it does"
   :widths: 30, 70

   "``flow_read_platform``", "Sources ``build/platform/platform.tcl``, reads the LEFs and the Liberty views of the corners you name (the slow corner alone by default) and sets the thread count from ``THREADS``."
   "``flow_read_db``, ``flow_read_sdc``", "Read a stage database from ``FLOW_DIR`` and the constraints named by ``SDC``. Any STA warning while the constraints are read stops the stage, because the timer only warns when a name matches nothing. The warnings go to ``reports/sdc_warnings.rpt``."
   "``flow_set_layers``", "Sets the routing layers, the global-route layer adjustments of ``setup.tcl`` and the block's calibrated wire R and C at each loaded corner (``flow_set_wire_rc``)."
   "``flow_save``", "Writes ``FLOW_DIR/<name>.odb``."
   "``flow_report_timing``, ``flow_report_hold``, ``flow_report_clocks``", "Write ``reports/<name>.timing.rpt``, ``.hold.rpt`` and ``.clocks.rpt`` with the worst slack per clock or corner, the worst paths and the clock arrivals at register and macro pins."
   "``flow_repair_design``", "Runs ``repair_design`` with the case analysis on ``scan_en`` and ``test_mode`` lifted, so that the trees of the test controls are buffered too."
   "``flow_repair_hold``", "Repairs hold with the set-up's hold cells alone. The other buffers and delay cells are made dont-use for the call."
   "``flow_read_parasitics``", "Extracts a saved database with the kit's rules in a separate session (``flow/lib/extract.tcl``), scales the nominal capacitance per corner and reads it. Sign-off's SPEF is read instead when it is newer than the database."
   "``flow_open_over_inner_macros``", "Closes one layer to the global router everywhere except above the macros that stand away from the south and north core edges, where it gets the adjustment you name. With 1.0 there too, as this block sets it, the layer is closed to signals apart from what the router finds at the regions' edges."
   "``flow/lib/extract.tcl``", "Extraction session. It never runs in a session that saves, because extraction drops the router's patches from the database in memory."
   "``flow/lib/checks.tcl``", "``make ci-checks`` on a placed database: unmatched constraints, unconstrained endpoints, fixed macros inside the core on the manufacturing grid without overlap, placement legality after detailed placement, supply pins and grid connection."
   "``flow/lib/picture.tcl``", "``make picture``, the placement picture without the supply grid."

The block folder holds ``setup.tcl``, one script per stage (listed with the stages below), ``views.tcl`` for the hand-off views and ``wire_rc.tcl`` with the calibrated wire values. ``setup.tcl`` holds the settings, grouped by stage: design names and macro paths, outline, macro rows and keep-outs, pin plan, supply grid, wire parasitics, placement, clock tree, repair after the tree, global route and ECO. A stage script reads the previous stage's database, the constraints and these settings, so you change a block's behavior in ``setup.tcl`` first and in its stage script only where the structure differs.

Technology set-up
-----------------

``make platform`` runs ``flow/scripts/platform.py``. It reads the kit's technology and cell LEFs, the SRAM LEFs of ``MACROS`` and the Liberty views of three corners where the kit installs them, and writes ``platform.tcl``, ``platform.json``, ``tracks.tcl`` and ``rc.tcl`` into ``build/platform/``. It copies no kit file into the repository. Apart from the track grid, the set-up adds nothing to the kit. Its lists only remove cells from use or restrict layers. The script fails when a listed layer is not a routing layer of the kit or a listed cell is missing from the cell LEF or the slow Liberty.

.. csv-table::
   :header: "List", "Value", "Used by"
   :widths: 18, 47, 35

   "corners", "slow (cells and macros 1p08V 125C), typical (1p20V 25C), fast (cells 1p32V m40C, macros 1p32V m55C)", "every stage"
   "layers", "signals Metal2 to Metal5, clocks Metal2 to TopMetal1, rails Metal1, supply pins TopMetal1, pins Metal2 (vertical) and Metal3 (horizontal), TopMetal2 left to the chip", "every stage"
   "tracks", "Metal1 to Metal5 on the cell grid (0.48 um by 0.42 um from the origin), TopMetal1 at the kit's pitch and offset, none on TopMetal2", "floorplan"
   "site", "the cell LEF's site with its width and row height", "floorplan"
   "tap cells", "the cell LEF's cells of class CORE WELLTAP (the list is empty for this kit and no stage inserts taps)", "none"
   "fill cells", "``sg13g2_fill_8``, ``_4``, ``_2``, ``_1``, no decap cells because they break M1.b next to routed Metal1", "finish, ECO"
   "dont-use", "``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1`` (clock gates only through their wrapper), ``sg13g2_sighold``, ``sg13g2_dfrbp_2``, the antenna, decap and fill cells", "synthesis, every repair"
   "clock tree", "``sg13g2_buf_2``, ``_4``, ``_8``, ``_16``, root ``sg13g2_buf_16``", "clock tree"
   "hold fix", "``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_1``", "``flow_repair_hold``"
   "tie cells", "``sg13g2_tiehi`` (L_HI), ``sg13g2_tielo`` (L_LO)", "synthesis, placement"
   "antenna", "``sg13g2_antennanp`` (A)", "global route, route, ECO"

``rc.tcl`` keeps the layer values of the flow installation's platform. ``flow_set_layers`` sources it and then overrides the layers, cuts and wire classes that ``setup.tcl`` lists in ``extraction(layers)`` and ``extraction(vias)`` with the values of ``wire_rc.tcl``. The clock layers of the set-up are narrowed by each stage, to ``cts(layers)`` (Metal3 to Metal5) for the tree and to ``route(clock_layers)`` (Metal2 to Metal5) for routing.

Stages
------

The targets run in this order, and each depends on the database of the one before. Databases, logs (``logs/``) and reports (``reports/``) go into the folder ``FLOW``, which is ``build/flow`` unless you set it. The Makefile passes it to the scripts as ``FLOW_DIR``, so setting ``FLOW_DIR`` for make has no effect. The times are those of run R18 on 8 threads.

.. csv-table::
   :header: "Target", "Script", "Saves", "Work", "Time (R18)"
   :widths: 11, 18, 22, 39, 10

   "``platform``", "``platform.py``", "``build/platform/``", "technology set-up", ""
   "``synth``", "``flow/synth.tcl``", "``build/synth/coypu_hcu.v``", "Yosys with ``read_slang``, ABC timed at the core clock, tie cells", "20 s"
   "``floorplan``", "``floorplan.tcl``", "``2_1_floorplan.odb``, ``2_floorplan.odb``", "outline from the synthesized area at 52 %, macros and halos, pins, every flop swapped for its scan twin, supply grid. ``2_1_floorplan.odb`` is the outline before scan replacement, for the utilization check", "20 s with global placement"
   "``global-place``", "``global_place.tcl``", "``3_1_place_gp.odb``", "port buffers, routability-driven placement at density 0.55", ""
   "``scan``", "``scan.tcl``", "``3_2_place_scan.odb``, ``reports/scan_chains.txt``", "eight chains stitched by placement, scan enable buffered and repaired in the shift mode", "1 min 22 s"
   "``place``", "``place.tcl``", "``3_place.odb``", "port registers pulled to their pins, tie cells, ``repair_design``, setup repair with ``place(setup_margin)`` on ideal clocks, legalization", "21 s"
   "``cts``", "``clock.tcl``", "``4_1_cts.odb``", "trunk and lane-band taps, trees below the taps, tap balance, SRAM clock lead", "1 min 30 s"
   "``cts-repair``", "``clock_repair.tcl``, ``shift_hold.tcl``", "``4_2_cts_repair.odb``, ``4_cts.odb``", "setup with ``repair(setup_margin)`` and hold at the slow and fast corners, then hold in the shift mode", "41 s"
   "``global-route``", "``global_route.tcl``, ``macro_diodes.tcl``", "``5_1_grt.odb``, ``reports/5_1_grt_macro_diodes.rpt``", "TopMetal1 closed to signals and Metal4 blocked over the inner macros, two repair rounds with ``route(setup_margin)``, hold, then an antenna diode beside each SRAM input that logic drives, its net routed incrementally and one more round of slew, setup and hold repair, antennas", "4 min 41 s"
   "``route``", "``route.tcl``", "``5_2_route.odb``, ``reports/5_2_route_drc.rpt``", "detailed route and up to three antenna rounds", "10 min 2 s"
   "``finish``", "``finish.tcl``, ``stream.py``", "``6_1_finish.odb``, ``.def``, ``.gds``", "fill cells, supply connections, first stream", "8 s"
   "``eco``", "``eco.tcl``, ``macro_diodes.tcl``, ``stream.py``", "``6_final.odb``, ``.def``, ``.gds``, ``reports/6_final_macro_diodes.rpt``", "each SRAM input's diode checked (one added and routed where a pin lacks it), then up to four repair rounds, each timed on a fresh extraction in both modes at every corner, then the final fill", "6 min"
   "``views``", "``views.tcl``", "``build/views/``", "GDS, LEF, netlist, SDC, Liberty and SPEF per corner, each corner in a session of its own", "1 min"

Each stage prints its worst slack per clock and writes its reports under ``reports/`` with the stage's name, so ``reports/5_1_grt.timing.rpt`` holds the setup of the global route after repair. The ECO prints one line per round with setup, hold and the electrical limits of both modes, for example in run R20:

::

   eco: round 1: func setup 0.105 ns (0), hold 0.023 ns (0), slew 0, capacitance 0, fanout 0; shift setup
        1.879 ns (0), hold 0.090 ns (0), slew 0, capacitance 0, fanout 0; clean after 7 min

``make`` alone builds up to ``place``. ``make signoff`` builds to ``eco``, writes the views, runs the whole sign-off and then ``make own-checks``. ``make ci`` runs the sign-off's lock, design, bench, mutants and coverage groups, the flow to global placement with ``ci-checks`` and ``floorplan-check``, and the early sign-off run on the placed database.

To build in a folder of your own, set ``FLOW`` (for example ``make eco FLOW=build/trial THREADS=4``). Note that the set-up, synthesis, views and sign-off folders do not follow ``FLOW``. A fresh ``FLOW`` folder starts with no stamps, so its first run writes ``build/platform`` and ``build/synth`` again, and the main flow then sees a newer netlist and rebuilds from the floorplan.

Content stamps
--------------

Each stage target depends on a stamp in ``FLOW/stamps`` as well as on the previous database. ``flow/scripts/stamp.py`` hashes the names and contents of the stage's input files together with its settings and rewrites the stamp only when that text changes. A stage therefore reruns when an input's content or a setting changes, and a fresh checkout over an existing build folder, or a touched source file, rebuilds nothing. ``build/`` can be a link to a cache folder for the same reason.

.. csv-table::
   :header: "Stamp", "Files", "Settings"
   :widths: 18, 52, 30

   "platform", "``platform.py``", "``MACROS``, ``PDK_ROOT``, ``FLOW_HOME``"
   "synth", "``flow/synth.tcl``, every ``rtl/*.sv``", "``COEF_WIDTH``, Yosys version"
   "floorplan, global place, place, cts, global route", "the stage script, ``flow/lib/flow.tcl``, ``setup.tcl``, ``wire_rc.tcl``, ``SDC`` (global route also ``macro_diodes.tcl``)", "``THREADS``, OpenROAD version"
   "scan, cts repair, eco", "as above, with ``shift.sdc`` and ``common.sdc`` (cts repair also ``shift_hold.tcl``, eco also ``macro_diodes.tcl`` and ``stream.py``)", "``THREADS``, OpenROAD version"
   "route, finish", "the stage script, ``flow/lib/flow.tcl``, ``setup.tcl``, ``wire_rc.tcl`` (finish also ``stream.py``)", "``THREADS``, OpenROAD version"
   "views", "``views.tcl``, ``flow/lib/flow.tcl``, ``setup.tcl``, ``wire_rc.tcl``, ``SDC``, ``common.sdc``", "``THREADS``, OpenROAD version"

Run every target with the same ``THREADS``, because the thread count is a setting of every OpenROAD stage. In run R21 a picture made with ``THREADS=2`` reran the floorplan to placement stages. Their databases came out byte-identical, and ``make place THREADS=8`` restored the stamps. Since all stages stamp ``setup.tcl`` and ``wire_rc.tcl``, an edit to either reruns the whole flow from the floorplan.

Starting a new block
--------------------

#. Copy ``flow/coypu_hcu`` to a folder named after your block. Keep ``flow/lib`` and ``flow/scripts`` shared.
#. In the Makefile, replace the folder in every stamp and recipe, the top name ``coypu_hcu``, ``MACROS`` and ``SDC``. The top name also appears in ``flow/synth.tcl`` (with the macro count of ``select -assert-count`` and the ABC delay target of 8695 ps) and in ``TOP`` of ``flow/scripts/stream.py``.
#. Change ``setup.tcl`` first: the design names and macro paths, the outline (utilization, aspect ratio, margin), the macro rows and halos, the pin plan, the grid pitches and the stage margins.
#. Then rework the scripts whose structure belongs to Coypu-HCU. ``floorplan.tcl`` places one macro row per lane and the tables on the center line, ``clock.tcl`` builds the trunk and the lane-band taps around that wall, ``global_route.tcl`` and ``eco.tcl`` set the TopMetal1 capacity over the inner macros (closed to signals here, through ``route(crossing_adjustment)``) and block Metal4 over them, ``scan.tcl`` stitches seven ``clk`` chains and one ``hclk`` chain, and ``place.tcl`` pulls the registers of the ``hit*`` and ``out*`` ports.
#. Keep the copied ``wire_rc.tcl`` until your block has a routed layout, then fit new values as the next section describes.
#. Copy and adjust the project checks. They source ``flow/coypu_hcu/setup.tcl`` and hold this block's limits and chain plan.

Note that ``flow_repair_design`` expects ports named ``scan_en`` and ``test_mode``, and ``flow_report_clocks`` finds the macros by the master prefix ``RM_``.

Wire parasitics and correlation
-------------------------------

Every stage before extraction estimates its wires with the per-layer values of ``wire_rc.tcl``. The values are nominal (ohm and fF per um, ohm per cut), and ``flow_set_wire_rc`` scales the capacitance by ``extraction(scale)`` (slow 1.12, typical 1.0, fast 0.88) as sign-off's extraction does. You repeat three steps for each block: fit the values on a routed layout, judge them, then derive and judge the stage setup margins.

Fit
~~~

Extract the filled layout before the ECO at the nominal corner, then fit:

.. code-block:: sh

   THREADS=4 EXTRACT_DB=build/trial/6_1_finish.odb EXTRACT_SPEF=build/trial/6_1_finish.spef \
     EXTRACT_RULES=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
     openroad -no_init -threads 4 -exit flow/lib/extract.tcl
   python3 flow/scripts/calibrate_rc.py --def build/trial/6_1_finish.def --spef build/trial/6_1_finish.spef \
     --run "run Rnn (the routed layout of ... and its nominal extraction)" --out flow/<block>/wire_rc.tcl

``calibrate_rc.py`` takes from the DEF each signal and clock net's routed length per layer and its vias per cut layer, and from the SPEF each net's total capacitance and summed resistance. It fits the capacitance of Metal2 to TopMetal1 and the resistance of those layers and of Via1 to TopVia1 by least squares relative to each net's extracted value, then scales both so that the median net matches the extraction. It also writes one signal and one clock value per um, summed over the routed nets of each kind with their vias, for the placement estimate. It fails with fewer than 1,000 paired nets, a layer without wire or a fitted value that is not positive.

``wire_rc.tcl`` is generated and says so in its header, which names the generator and the run. Commit it together with ``calibrate_rc.py`` and never edit it by hand. This block's file was fitted on the routed layout of run R17 over 32,864 nets.

Judge the values
~~~~~~~~~~~~~~~~

``make check-correlation`` extracts ``6_final.odb`` with the kit's rules and multiplies each routed net's lengths and vias in ``6_final.def`` by the values of ``wire_rc.tcl``. For R and for C, the model over the extraction of the median net must lie within 1 +- 0.1. The quartiles are reported but not judged. The check also times ``5_1_grt.odb`` on its global-route estimate at the typical corner and reports that estimate against the extraction by net size, without a target, because its effect on timing is judged by the margin check. It writes ``build/checks/correlation.rpt`` and renews the generated record *Wire R and C correlation*. Judge the values on a layout built with them, not on the layout they were fitted on, where the median is 1 by construction.

Derive and judge the margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage repairs setup against its own estimate with the margin of ``setup.tcl``: ``place(setup_margin)`` on the placement estimate with ideal clocks, ``repair(setup_margin)`` on the built tree and ``route(setup_margin)`` on the global route. ``make check-margin`` times each stage's database at the slow corner on that estimate and compares every endpoint with the same endpoint on the routed, filled layout before the ECO (``6_1_finish.odb``), extracted with sign-off's settings at the slow corner (the kit's rules, nominal capacitance scaled by 1.12). The layout before the ECO is the reference because the ECO repairs the endpoints that the stages let through.

For each stage the check derives the least margin, the smallest one that keeps every endpoint failing after extraction below it at the stage. It fails when an endpoint met the stage's margin in ``setup.tcl`` and fails after extraction, and it stops when an endpoint that fails after extraction is not timed at the stage. For the near-critical endpoints of each stage (within 0.5 ns of the stage's worst slack) it reports the optimism, the stage's slack less the extracted slack, as median, 95th percentile and largest, and it explains the most optimistic ones by launch clock, data nets and capture side. Where a margin in ``setup.tcl`` is below the stage's least margin, raise it, rebuild and run the check again. It writes ``build/checks/margin.rpt`` and renews the generated record *Setup margin per stage*, which also names the layout that the margins of ``setup.tcl`` were derived on (``MARGINS_FROM`` in the Makefile).

Worked result of this block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the calibration, the platform's values read R16's global-route database at +0.017 ns of setup slack, against -2.165 ns extracted after its detailed route. The fitted values read -2.20 ns on the same database (run R19). The values have not been refitted since.

.. csv-table:: Wire values against extraction (run R21, on R20's final layout, 33,412 nets)
   :header: "Quantity", "Lower quartile", "Median net", "Upper quartile", "Target"
   :widths: 40, 15, 15, 15, 15

   "R, per-layer values over extraction", "0.999", "1.000", "1.001", "1 +- 0.1"
   "C, per-layer values over extraction", "0.876", "0.998", "1.155", "1 +- 0.1"
   "C, global-route estimate over extraction, nets under 2 fF", "", "2.089", "", "none"
   "C, global-route estimate over extraction, nets of 20 to 50 fF", "", "1.102", "", "none"

In run R18, on R16's layout before the calibration, the check (then against the final layout) failed because 11 endpoints met the global-route margin, then 0.05 ns, and failed after extraction, the worst (``u_datapath.u_lane0.read_offset[14]/D``) at +0.229 ns on the global route and -0.631 ns after extraction. The calibration and a global-route margin of 0.1 ns followed in run R19.

The check in its present form, against the layout before the ECO, was first run on R20's layout. One endpoint (``u_bridge.response_data[8]/D``) met the global-route margin of 0.1 ns with +0.262 ns and failed after extraction with -0.071 ns. Its optimism of 0.333 ns came mostly from one net of the bridge's read mux, which a ``sg13g2_nand2_1`` drove 1.2 mm around the center-line macros, with 17 % more extracted capacitance than the estimate. The crossing channel (runs R23 to R25) removed that detour, and on R24's layout no endpoint failed after extraction. The margins of ``setup.tcl`` were then set to cover the largest near-critical optimism of each stage on R24 and judged on the layout of the next whole run.

.. csv-table:: Stage setup margins against the routed layout before the ECO (ns)
   :header: "Stage", "R20: least margin, largest optimism", "R24: least margin, largest optimism", "Margin in setup.tcl", "R26: largest optimism, endpoints that met the margin and fail"
   :widths: 14, 22, 22, 14, 28

   "placement", "0.717, 0.330", "none needed, 0.054", "0.1", "-0.192, 0"
   "clock tree", "1.024, 0.385", "none needed, 0.441", "0.45", "+0.092, 0"
   "global route", "0.263, 0.333", "none needed, 0.292", "0.3", "+0.300, 0"

On R26, the first layout built with these margins, the routed layout read +0.426 ns after extraction before the ECO and the check passed. Its largest optimism at global route equals the margin, and it again lies on a net of the read mux, so a block whose crossing nets are longer needs a larger global-route margin. The record *Setup margin per stage* gives the figures of the latest layout.

Own checks
----------

``make own-checks`` runs every check with ``make -k``, on 4 threads with a time-out of one hour each, and ``make signoff`` calls it after the sign-off run. Each check reads what the flow and the sign-off run left and fails on a missing input. ``make own-checks-bad-inputs`` runs each check on an input made wrong on purpose and passes only when the check fails with the named symptom. All checks passed in run R21, and all bad inputs were caught after R21.

.. csv-table::
   :header: "Target", "Judges", "Bad input", "Expected symptom"
   :widths: 17, 35, 30, 18

   "``check-outline``", "core ratio 1.3 +- 0.01 and starting utilization 52 % +- 1 % on ``2_1_floorplan.odb``", "the top 40 rows removed and the core lowered", "``outline: FAIL``"
   "``check-clock``", "insertion delay at most 2.7 ns, skew at most 0.6 ns, SRAM clock lead at most 0.2 ns, on the tree and the final layout at the slow and fast corners, and spare flops (``CLOCK_SPARES``) off the tree", "the placed database, a register clocked straight from the port, a clock-path slew limit of 0.05 ns; on release 1.2, a clocked register listed as a spare", "``no clock tree``, the moved register's pin, ``FAIL clock-path slew``, ``is listed as a spare but is on the clock tree``"
   "``check-current``", "supply current density against the technology LEF's limits, from sign-off's grid solution", "one VDD segment at 1 A, one unreadable row", "``FAIL VDD``, ``cannot parse``"
   "``check-topmetal2``", "no shape on TopMetal2 or TopVia2 in ``6_final.gds``, and no wide TopMetal2 lines (over 5 um) closer than 5 um over a run of more than 50 um", "a TopMetal2 shape, wide TopMetal2 lines", "``TopMetal2 shapes``, ``wide TopMetal2 lines``"
   "``check-antenna``", "no cumulative metal ratio over 220 and no item of another antenna rule in ``6_final.gds``, by a copy of the kit's antenna deck that ``flow/checks/antenna.py`` writes at run time, in which a diffusion counts at a layer only once the metal up to that layer joins it; the SRAMs' own metal and gates count. Every gate over 200 is listed with the instance under it", "a gate with a 100 um Metal1 line and no diode; the same with a diode that only Metal2 joins, which the kit's deck passes; the kit's two-port SRAM, read from its GDS, with a Metal2 line of 200 um from ``B_ADDR[8]`` and no diode; a missing GDS. The same gate with its diode on Metal1 must pass. ``make ci`` runs these cases", "``Metal1 461.5``, ``FAIL gate in RM_IHPSG13_2P_512x32_c2_bm_bist``, ``does not exist``"
   "``check-correlation``", "median net within 1 +- 0.1 for R and C", "the extracted capacitance 30 % high", "``FAIL against``"
   "``check-margin``", "no endpoint that met a stage's margin fails on the extracted layout before the ECO", "an endpoint that met the global-route margin set to -0.05 ns on the routed layout", "``global route: 1 endpoints met the flow's margin``"
   "``check-scan``", "every chain of the final netlist shifts its pattern intact, and spare flops (``--spares``) stay off the chains", "chain 3 cut, chain 5 listed one flop too long; on release 1.2, the new register's scan input cut and a spare flop listed on chain 5", "``FAIL chain 3``, ``FAIL chain 5 gives length``, ``FAIL chain 5``, ``spare flop spare_g00_flop_0 is listed on chain``"
   "``check-reset``", "no output unknown after any reset, four-state RTL simulation", "the reset of ``out_data`` removed from ``hcu_window.sv``", "``reset: X out0_data``"

The current check's bad input first raised a row by a factor of 10,000, which stayed under its limit on that placement and was not caught. The row is now set to 1 A and is caught (run R21).

Spare cells and metal-only fixes
--------------------------------

From release 1.2 on, the layout holds 45 spare groups in free sites, spread so that every row point outside the macro halos lies within 150 um of one (design plan, Release 1.2 ECO). ``reports/scan_spare_eco.rpt`` in ``build/eco2/flow`` gives each group's place, and each cell is named ``spare_<group>_<kind>_<index>``, so you can find the spares near a fix by name and place:

::

   foreach inst [[ord::get_db_block] getInsts] {
     if { [string match spare_*_nand2_* [$inst getName]] } {
       puts "[$inst getName] [$inst getLocation]"
     }
   }

A metal-only fix keeps every cell, fill included, where it is and changes only wires and vias. Write it as a script on ``6_final.odb`` of release 1.2, in a flow folder of its own:

#. Read the database at every corner and open the incremental route with ``global_route -start_incremental``.
#. For each spare that you use, clear its do-not-touch (``$inst setDoNotTouch 0``), disconnect the inputs that you need from the group's tie net and connect them and the output to the fix's nets. Disconnect the released pins that the fix moves.
#. Remove the wires of every net whose pins changed, the tie nets included, with ``odb::dbWire_destroy``, then close the route with ``global_route -end_incremental`` and run ``detailed_route``.
#. Check antennas with ``check_antennas``. Do not run ``repair_antennas`` or any timing repair, because a diode or a buffer is a new cell and needs the base layers. Let the router jump layers instead, or pick a spare nearer the gate.
#. Time the result on its extraction, write the GDS and sign it off with a configuration whose ``[frozen]`` table keeps ``base_layers`` against release 1.2's final database, so that the check shows that only metal changed.

Every spare input of a group is tied low, the flip-flop's clock and reset too, so a group's unused cells stay at a known state after a fix. A tie cell drives at most 7 inputs, and a fix that takes an input off it leaves the others tied.

Release 1.3 is such a fix, written so that the next one can reuse it. ``flow/coypu_hcu/metal_eco.tcl`` reads the change from a settings file like ``eco/eco3/settings.tcl``: the register that a spare flip-flop becomes, a list of gates (function, spare kind, anchor cells and pin connections) and a list of released input pins to move. A connection names a released net by a pin on it, so it does not depend on the net's name. The script takes the nearest free spare of each kind, stops if any cell changed, routes the touched nets and reports the spares used and any antenna left in ``reports/metal_eco.rpt``. ``reports/spare_flops.txt`` lists the spare flip-flops that stay spares, which the clock and scan checks read. These points came up on the way (design plan, Release 1.3 ECO):

- Spares and their tie nets are do-not-touch, and OpenROAD refuses to disconnect a pin of either. Clear the flag on the used spare and on the tie net while you disconnect, and set it again on the tie net.
- A new load on a long released net has the whole net rerouted, and the new route can break the antenna rule at a load that was clean. Take a signal from the input or output of a buffer near the spare rather than from a far driver, and try the other side of the buffer if one fails.
- A gate whose output a spare takes over keeps its inputs, so each of its input nets keeps that load. Mind the fanout limit of 8 on those nets and take the signal one buffer earlier where a net is full.
- The detailed router also moves a few released neighbours (four nets and one clock leaf in release 1.3), which the frozen check counts in ``nets_rerouted``.

A second level of the same block
--------------------------------

The 125 MHz speed grade (``coypu_hcu_125``) is built by the same flow into ``build/grade125``, next to release 1.0, with none of release 1.0's files changed. Its folder ``flow/coypu_hcu_125`` holds ``setup.tcl``, which sources release 1.0's settings and then sets what differs, and the scripts of the stages whose structure differs: the floorplan (outline, pins and supply straps read from release 1.0's floorplan database), placement (output-only pull, spare groups), the repair after the tree and global route (both with ``repair.tcl``, which removes chains of repair buffers). Every other stage runs release 1.0's script through ``stage.tcl``, which reads the script named by ``GRADE_STAGE`` and runs it with ``source flow/coypu_hcu_125/setup.tcl`` in place of the released settings. The speed grade's stamps hold the released script as well as its own settings, so a change to either reruns the stage. The targets are ``make grade125`` (to the final GDS), ``grade125-synth`` to ``grade125-route`` for single stages, and ``grade125-signoff``, which runs the sign-off, the views, their comparison and the own checks.

``repair_timing`` sometimes strings dozens of ``rebuffer`` cells in a row on a side branch of a net, each driving only the next, and then leaves them. ``grade_remove_buffer_chains`` removes every such chain longer than ``repair(chain_limit)`` after each setup repair and names the buffers to ``remove_buffers``, since that command strips every buffer of the design when it gets no name. Removing a chain joins its end loads to its driver, which can take that net over the fanout limit until the next repair (run R54).

A third level with clock gates
------------------------------

The low-power build (``coypu_hcu_lp``) is built into ``build/lp`` the same way. Its folder ``flow/coypu_hcu_lp`` holds ``setup.tcl``, which sources the speed grade's settings and sets what differs (its netlist, release 1.0's stage margins, the tree's settings and the chain removal left off), ``stage.tcl``, which runs a stage script of release 1.0 or of the speed grade with this level's settings in place of that level's, and ``clock.tcl``, the one stage script of its own. Floorplan, placement with its spare groups, the repair after the tree and global route are the speed grade's scripts, and every other stage is release 1.0's, so no floorplan, placement, spare or repair script exists a third time. ``clock.tcl`` takes the tree procedures (``add_tree_buffer``, ``split_by_band``, ``tap_of``, ``delay_pin``, ``tap_means`` and the SRAM lead's helpers) from release 1.0's script at run time, so they are not copied. The targets are ``make lp`` and ``lp-synth`` to ``lp-route``, and ``lp-signoff``, which runs the sign-off, the views, their comparison, the own checks and the power breakdown.

The tree script puts the trunk's taps and the two gates of release 1.3 where release 1.0's script does, adds a gate tap in each lane band that feeds only the band's gates, and a tap of ``hclk`` for its free registers. After the tree builder, the script adds leaf buffers where a tree buffer's sinks lie more than ``cts(cluster_diameter)`` apart or far from it, and splits every tree buffer over the fanout limit. Every gate's group of registers and every tap's group are then measured, and each group that is earlier than the group at ``cts(balance_quantile)`` (0.9) of all groups is delayed ahead of its gate or tap by ``delay_pin``, with ``cts(balance_buffer)`` (``sg13g2_buf_2``). The SRAM lead, legalization and save are release 1.0's steps, run from that script's text.

After release 1.0's timing ECO, ``flow/coypu_hcu_lp/reroute.tcl`` extracts the final layout in a session of its own and lists every net whose extracted network leaves a pin unconnected (``flow/scripts/spef_islands.py``). Such a net is routed again and the layout is extracted and checked once more, and the stage fails if a net is still open. With none, the database is left as the ECO wrote it.

``make lp-power`` reads the sign-off runs of release 1.3 and of this build, so ``make signoff`` runs it after both chains (in run R70 it ran at the end of ``lp-signoff`` in the level chain, before the release chain had signed off release 1.3, and failed), and writes their breakdowns (``flow/scripts/power_breakdown.py``, with the tree's levels from ``flow/scripts/clock_levels.tcl``) and an idle estimate of each (``flow/scripts/idle_state.py`` simulates the RTL into an idle state and maps it onto the netlist's registers, and ``flow/scripts/idle_power.tcl`` holds them there in the timer's power analysis).

Identity of a rebuild
---------------------

``make checksums`` writes ``runs/checksums.txt``: for each level, the SHA-256 and size of its netlist, of every database in its flow folder and of its GDS, the GDS hashed with the dates of its library and structure records set to zero (``flow/scripts/build_checksums.py``). ``make checksums-compare`` writes the same list for the build folder as it stands and fails on any file that differs from the committed list, or on one that is missing. Neither target builds anything. The committed list is that of run R70. Release 1.0's ``3_place.odb`` and ``4_2_cts_repair.odb`` were seen in two forms across rebuilds, differing in the flip of one cell, with the next stage's database the same in both, so a rebuild that differs in those two files alone still gives the same layout.

Known gaps
----------

- ``check-grade125-proofs`` and ``lp-lockstep`` name their patched copies as order-only prerequisites, so make remakes a copy whose sources changed, a document included. Run as a fault's command while a document is being edited, the proof would then judge a fresh copy without the planted mutant, as the gating check's target did in run R68 before it stopped remaking its copy.
- The stamps of the floorplan and global placement list ``SDC`` but not ``common.sdc``, which ``func.sdc`` sources, so an edit to ``common.sdc`` reruns the flow only from scan insertion.
- No stamp lists ``flow/lib/extract.tcl`` or the kit's files. The set-up stamp holds the path ``PDK_ROOT``, not the kit's content.
- ``flow_read_parasitics`` reads sign-off's SPEF from ``build/signoff/full`` whenever it is newer than a database of ``build/flow``, so release 1.0's views come from the flow's own extraction in a fresh build folder and from sign-off's when they are written again after a sign-off run. The ECO folders always use the flow's own extraction.
- There is no make target for the fit. The extraction and ``calibrate_rc.py`` are run by hand as shown above, and the header that ``calibrate_rc.py`` writes always names Coypu-HCU.
- A stage's least margin rests on the endpoints that fail after extraction before the ECO. R20's layout had one. A layout with none derives no least margin (the check reports none needed), so the margins of ``setup.tcl`` rest on the largest near-critical optimism of R24 instead, and R26's largest optimism at global route equalled its margin.
