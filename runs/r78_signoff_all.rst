R78: every level from an empty build folder, after the SRAM input diodes and release 1.1's ECO rework
======================================================================================================

``make signoff THREADS=8 RECORD=--record`` in a fresh clone of commit 64db947, with ``build`` a link to an empty folder, 18:01 to 21:17 (3 h 16 min), exit 0. Nothing in the clone was changed while it ran. The clone stood apart from the locked limits, so each configuration's lock check was not applicable; the lock is compared from the project checkout.

::

   release chain
     SIGNOFF PASS coypu_hcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
     SIGNOFF PASS coypu_hcu_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
     SIGNOFF PASS coypu_hcu_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
     SIGNOFF PASS coypu_hcu_eco3: 30 passed; not applicable: lock, rebuilt, levels, record
   level chain
     SIGNOFF PASS coypu_hcu_125: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
     SIGNOFF PASS coypu_hcu_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   after both chains
     grade125-compare-release13, lp-compare-release13: 295 LEF pins, 295 block terminals, 0 differ, same size
     lp-power, own-checks-bad-inputs, grade125-bad-inputs, lp-bad-inputs: passed, no bad input missed
     records-kept: 16 recorded figures of each of the six runs equal runs/signoff.csv; the six margin and
                   correlation records equal their checks' copies
   signoff: every level and every target after the chains passed

Every own check of every level passed. Each level's figures are in the README's table and in ``runs/signoff.csv``, which this run wrote, with the margin and correlation records of releases 1.0, 1.4 and 1.5.

Against R76 (``runs/checksums.txt``, written from this build): every netlist, stage database and GDS of release 1.0, the speed grade and the low-power build is the same, but release 1.0's ``4_cts.odb`` (same size, other hash; the next stage's database is the same). Releases 1.1 to 1.3 differ, as the ECO of release 1.1 changed.

Release 1.1 (the functional ECO of R77, the same in this run):

::

   function eco: eco sites: 193 new cells moved off released wires, weight 975 before and 206 after
   function eco: 372 nets to route
   eco: round 0: func setup 0.075 ns (0), hold 0.036 ns (0), ...; clean after 0 min
   frozen figures: cells_added 226, cells_removed 49, cells_moved 0, cells_resized 0, nets_rerouted 533
   (goals: at most 320, 100, 0 and 600)

Release 1.2: 721 cells added, 0 removed, 1 moved, 2 resized, 359 nets rerouted (at most 760, 0, 1, 2, 450); setup +0.166 ns, the tap upsized in place. Release 1.3: 0 cells added, removed, moved and resized, 44 nets rerouted (at most 60); Metal1 to Metal5 and Via1 to Via4 changed, every base layer the same (``make eco3-masks``).

Own antenna check: no gate at 200 or more on releases 1.0 to 1.4. On release 1.5 two gates of one ``sg13g2_dlygate4sd3_1`` at (1290.24, 1270.08) reach 202.9 on Metal5, over the LEF's 200 and under the check's bound of 220, as in R76.

After the run, sign-off's record check ran without ``--record`` on each configuration's layout in the same clone, with only the groups that give the recorded figures (bench, constrained, exceptions, placement, power, routing, size, slack), against the ``runs/signoff.csv`` that R78 wrote, which is the committed one (run R79): ``PASS record 17 of 17 items passed`` and SIGNOFF PARTIAL on each of the six.
