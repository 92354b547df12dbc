R51 to R61 release 1.4: the 125 MHz speed grade
================================================

Run R51 was release 1.3's patched RTL, synthesized with ``flow/synth.tcl`` and taken through placement with release 1.0's floorplan, settings and stage scripts, with only the period in the ``func`` constraints set to 8.0 ns (a scratch checkout, not kept). Runs R52 to R54 were ``make grade125 THREADS=8`` from empty build folders, each on the speed grade's files as they stood: R52 with the first three RTL changes of the design plan (initialization copies, the product's stage, ``DECIDE``), the output-only pull and the strap clearance; R53 with the threshold subtraction and the interrupt level on the free clock added; R54 with the registered bridge decode and the removal of repair-buffer chains added. R55 was ``make grade125-signoff THREADS=8 RECORD=--record`` on R54's build folder. R56 was ``make grade125-signoff THREADS=8 RECORD=--record`` from an empty build folder on commit 2f62b2b, with the stage margins derived on R55.

Where the slack went
--------------------

.. list-table:: Worst setup slack, slow corner, ns
   :header-rows: 1

   * - Stage
     - R51
     - R52
     - R53
     - R54
   * - placement, after repair
     - -1.235
     - -0.024
     - -0.007
     - -0.005
   * - after the tree, before repair
     -
     - -1.958
     - -1.334
     - -1.278
   * - after the tree, repaired
     -
     - -1.418
     - -1.053
     - +0.087
   * - global route, before repair
     -
     - -7.134
     - -6.770
     - -1.430
   * - global route, repaired
     -
     - -1.170
     - -1.100
     - -0.073
   * - extracted, before the ECO
     -
     - -1.171
     - stopped
     - +0.049
   * - after the ECO
     -
     - -1.146 after one round, stopped
     -
     - +0.064, clean after one round

R51's worst 27 endpoints were the memory muxes of both lanes behind ``u_rebuild.init_active``, buffered by chains of ``sg13g2_buf_1`` over both lane bands, then 75 endpoints of the bin-center sum (-0.274 ns) and the hit input stage (-0.123 ns). The lane copies of the initialization counter and the product's stage took placement to -0.024 ns in R52.

After R52's tree the worst paths were the register file's clock gate (-1.958 ns, through the release 1.1 term of the level change) and the input stage into ``read_offset`` (-0.37 ns). At global route the bridge's read data and sequencer read -7.134 ns before repair and -1.170 ns after it::

   u_bridge.access_address[12]/Q  -> rebuffer6974 ... rebuffer6938  (34 sg13g2_buf_* in a row, 4.2 ns)
   -> u_bridge.response_data[22]/D    slack -0.803 (VIOLATED)

The repair after the tree had strung 50 and 34 ``rebuffer`` cells in a row on the bridge's decode nets, each driving only the next, and global route and the ECO's first round could not take them back. R53 moved the interrupt level to the free clock, which took the gate from -1.958 to -1.334 ns before repair, and the threshold subtraction, and then showed nine such chains after the tree (264 buffers) on other nets. A trial on R53's tree database repaired setup, removed the nine chains and left no setup miss (``report_wns`` 0.00 before and after the removal), and a second repair strung four new ones. The speed grade's repair after the tree and at global route therefore removes every chain of more than four such buffers after each setup repair, and R54 also registers the bridge's decode. R54's repair after the tree removed nine chains (157 buffers) and ended at +0.087 ns, and global route read -1.430 ns before repair and -0.073 ns after it, on the divider's quotient into the product (a static operand in pass 2, timed as a full cycle).

The chain removal joined one chain's end load to its driver, so ``u_datapath.u_lane1.in_data[8]`` drove 16 loads against the limit of 8 after global route, with three slew misses near it. The ECO's first round repaired them, and its second extraction was clean::

   eco: round 0: func setup 0.049 ns (0), hold 0.078 ns (0), slew 3, capacitance 0, fanout 4; shift setup 2.907 ns (0), hold 0.088 ns (0), slew 3, capacitance 0, fanout 5
   eco: round 1: func setup 0.064 ns (0), hold 0.081 ns (0), slew 0, capacitance 0, fanout 0; shift setup 2.907 ns (0), hold 0.079 ns (0), slew 0, capacitance 0, fanout 0; clean after 9 min

The floorplan stage of every run gave no PDN-0110 warning, where release 1.0's gives four (eight lines) for the coefficient tables' west edge.

Sign-off and margins (R55, R56)
-------------------------------

R55 ended with SIGNOFF PASS, 30 checks passed (the record was written by the run), faults 15 of 15. Two of its own-check targets failed on errors of the targets, not of the layout: the view of the ``func`` constraints was named after its source file (``coypu_hcu.func_125.sdc``), which the view comparison did not find, and the floorplan check ran on the routed database, whose routing layers reach TopMetal1. Commit 2f62b2b names the view after the mode and runs the floorplan check on the placed database. R55's margin check passed, but two of the stage margins were under the largest optimism of their near-critical endpoints::

   placement     0.233 largest near-critical optimism, margin 0.100
   clock tree    0.525 (u_datapath.u_lane1.u_coef_ram.u_macro/A_ADDR[1]), margin 0.450
   global route  0.360 (the same pin), margin 0.300

The speed grade's margins became 0.3, 0.6 and 0.45 ns (design plan, Wire values and stage margins), and R56 was built with them from an empty build folder::

   eco: round 0: func setup 0.178 ns (0), hold 0.071 ns (0), slew 3, capacitance 0, fanout 3; ...
   eco: round 1: func setup 0.178 ns (0), hold 0.079 ns (0), slew 0, capacitance 0, fanout 0; shift setup 2.898 ns (0), hold 0.079 ns (0), ...; clean after 8 min
   SIGNOFF PASS coypu_hcu_125: 30 passed; not applicable: frozen, rebuilt, levels, record
   margin: 7789 endpoints after extraction, worst 0.178 ns, 0 failing; largest near-critical optimism 0.252, 0.026, 0.009 ns
   correlation: median net R 1.000, C 1.022

.. list-table:: Before and after the derived margins
   :header-rows: 1

   * - Figure
     - R55
     - R56
   * - setup, sign-off (slow, func)
     - +0.064 ns
     - +0.178 ns
   * - hold, sign-off (fast, func)
     - +0.078 ns
     - +0.079 ns
   * - placed cells
     - 33,886
     - 33,969
   * - cell area
     - 521,252 um2
     - 522,727 um2
   * - power on the workload
     - 38.77 mW
     - 38.85 mW
   * - buffer chains removed after the tree
     - 9 (157 buffers)
     - 12 (255 buffers)

R56's pins were compared with release 1.3's abstract of run R47 by the commands of ``make grade125-compare-release13``, run by hand because release 1.3's views lay in R47's build folder: 295 LEF pins and 295 block terminals, none differing, and the same size. The Liberty comparison is in the integration notes (Release 1.4).

After R56, ``make grade125-bad-inputs`` in its build folder ran release 1.0's bad-input targets with the speed grade's folder variables. Those targets depend on stage databases, so release 1.0's stage rules were aimed at the speed grade's folder: they wrote stamps of their own there, ran the technology set-up again, resynthesized the speed grade's netlist and began to rebuild its floorplan and placement before the run was stopped. No sign-off figure of R56 was taken after that. Commit ef844d6 limits ``grade125-bad-inputs`` to the speed grade's own cases.

Releases 1.0 to 1.3 and the rebuild (R57 to R61)
------------------------------------------------

In R47's build folder, ``make eco1-signoff``, ``make eco2-signoff`` and ``make eco3-signoff`` ran in turn on commit 2f62b2b (R57 to R59), and ``make release10-signoff`` on commit ef844d6 (R60). Each ended with SIGNOFF PASS, the record among the passed checks, and every own check passed. The documents that the ECOs' patched copies include had changed, so make copied the sources again and resynthesized releases 1.1 and 1.3, but every stage stamp was unchanged and no layout stage ran: the four final databases are those of run R47 (files dated the day before). ``make own-checks-bad-inputs`` then caught all 21 bad inputs.

R61 was ``make grade125-signoff THREADS=8`` in R56's build folder on commit ef844d6. The faulty bad-input run had rewritten the set-up, the synthesis and the first stages there, so make rebuilt the speed grade from the floorplan on. Its final database was byte-identical to R56's (``cmp``), and its GDS equal record for record but for the dates of the library and structure records.

What failed or went unchecked
-----------------------------

- R52 and R53 did not close and were stopped in the ECO and in detailed routing.
- The first mutant run found three of twelve mutants uncaught by the bench: two change nothing at the ports and are now caught by the pipeline proofs, and one is equivalent and was dropped (verification notes, Release 1.4).
- ``make signoff`` was not run as one command: in turn its levels take about four hours on this machine, so its level targets ran as above.
- The chain removal is a workaround for the repair's behavior, not a fix of it, and it can leave fanout misses for the next repair.
