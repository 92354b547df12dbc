R77: release 1.1's new cells moved off the released wires
=========================================================

Why
---

On release 1.0's layout with the SRAM input diodes, release 1.1's ECO rerouted 610 nets in run R76, against the design plan's 600 (574 in R32, on the layout without the diodes). The frozen check's count was taken apart on R76's databases, with sign-off's own DEF dumps of the start and final layouts and the same per-layer wire comparison:

::

   after the functional ECO (function_eco_routed.odb)   600 nets: 226 added, 49 removed,
                                                          146 released nets whose pins changed,
                                                          179 released nets whose pins did not
   after its antenna repair (6_1_finish.odb)            606
   after the timing ECO (6_final.odb)                   610

Of the 179 released neighbours, 101 lost wire that lay over a new cell (57 on Metal2, 39 on Metal3, 5 on Metal4 and Metal5), 41 within 10 um of one and 37 farther off. The detailed router had 1,678 markers after its first pass over the 372 nets that the ECO routes. A new cell placed under a released net's Metal1 or Metal2 wire leaves its pins no access but through that net.

Change
------

After each legalization the ECO moves every new cell that lies under released wires to the free site within 20 um and 4 rows that weighs least: each released net over the cell counts 3 on Metal1 or Via1, 2 on Metal2 or Via2, 1 on Metal3 or Via3, and a unit of weight counts as 8 um moved (``flow/coypu_hcu/eco_sites.tcl``, settings in ``eco/eco1/settings.tcl``). Nets that the ECO routes again anyway, and removed nets, weigh nothing.

Run
---

``flow/coypu_hcu/function_eco.tcl``, its antenna pass and ``flow/coypu_hcu/eco.tcl`` at 8 threads, run by hand into a trial folder, on R76's release 1.0 layout and cones, with the change above in the working tree. The rerouted nets were counted as above; sign-off did not run on this layout.

::

   function eco: eco sites: 383016 released wire shapes on Metal1 to Metal3 and Via1 to Via3 indexed
   function eco: eco sites: 193 new cells moved off released wires, weight 975 before and 206 after
   function eco: eco sites: 4 new cells moved off released wires, weight 216 before and 208 after   (repair round 1)
   function eco: eco sites: 7 new cells moved off released wires, weight 224 before and 206 after
   function eco: 372 nets to route
   detailed route markers by pass: 1497, 183, 149, 2, 1, 1, 0
   after the functional ECO        522 nets rerouted: 226 added, 49 removed, 247 changed
   after the timing ECO            533 nets rerouted
   eco: round 0: func setup 0.075 ns (0), hold 0.036 ns (0), slew 0, capacitance 0, fanout 0;
        shift setup 2.424 ns (0), hold 0.094 ns (0); clean after 1 min

The worst setup path is release 1.1's own: a bridge address register through a tap, the new cone and ``eco1_83`` (``sg13g2_nand3_1``, 0.127 pF) to the register file's clock gate, +0.075 ns at the slow corner on the ECO's extraction. In R76 the ECO's first round was not clean and its second gave +0.191 ns; here the first round is clean, so the ECO repairs nothing. The sign-off figures of the change are those of run R78.
