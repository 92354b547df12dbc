R51 to R55 release 1.4: the 125 MHz speed grade
================================================

Run R51 was release 1.3's patched RTL, synthesized with ``flow/synth.tcl`` and taken through placement with release 1.0's floorplan, settings and stage scripts, with only the period in the ``func`` constraints set to 8.0 ns (a scratch checkout, not kept). Runs R52 to R54 were ``make grade125 THREADS=8`` from empty build folders, each on the speed grade's files as they stood: R52 with the first three RTL changes of the design plan (initialization copies, the product's stage, ``DECIDE``), the output-only pull and the strap clearance; R53 with the threshold subtraction and the interrupt level on the free clock added; R54 with the registered bridge decode and the removal of repair-buffer chains added. R55 was ``make grade125-signoff THREADS=8 RECORD=--record`` on R54's build folder.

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

What failed or went unchecked
-----------------------------

- R52 and R53 did not close and were stopped in the ECO and in detailed routing.
- The first mutant run found three of twelve mutants uncaught by the bench: two change nothing at the ports and are now caught by the pipeline proofs, and one is equivalent and was dropped (verification notes, Release 1.4).
- The chain removal is a workaround for the repair's behavior, not a fix of it, and it can leave fanout misses for the next repair.
