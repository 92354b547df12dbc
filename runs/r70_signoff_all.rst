R70 and R71: every level from an empty build folder
===================================================

Run R70 was ``make signoff THREADS=8 RECORD=--record`` as one command, in a fresh clone of main on commit e0f27d4, with ``build/`` linked to a new, empty folder. It started at 08:33 and ended at 11:53, and no input of any stage changed while it ran. Beside it ran only ``cmp`` of finished databases and the checksum script of this record, for seconds on one core each. Run R71 was sign-off's record check on R70's build folder, after R70 had ended (see Record below).

R70 built every level from synthesis to GDS, ECOs included, and every one of the six configurations ended with SIGNOFF PASS. Every level's final database and GDS is byte-identical to the one that it was released with. ``make signoff`` itself should have failed, since one step of the low-power target failed (a make fault, below), but it exited 0, because of a second make fault. Both faults are fixed in the Makefile in commit 91cc03a. So the run does not count as the one command that signs off every level: that run has to be made again from an empty folder.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Ran
     - Wall time
   * - release 1.0's synthesis and floorplan
     - 08:33:17 to 08:33:40
     - 0:00:23
   * - release chain: ``release10-signoff``, ``eco1-signoff``, ``eco2-signoff``, ``eco3-signoff``
     - to 11:41:55
     - 3:08 (release 1.0's sign-off ended at 09:41, release 1.1's at 10:19, release 1.2's at 10:43)
   * - level chain: ``grade125-signoff``, ``lp-signoff``
     - to 11:02:12
     - 2:28 (the speed grade's sign-off ended at 09:36, the low-power build's at 10:54)
   * - after the chains: both comparisons with release 1.3's views, then the bad inputs of every own check
     - 11:41:55 to 11:52:55
     - 0:11

Release 1.0's sign-off run took 21 minutes, and its DRC group ended last, at 1,263 s.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not applicable
     - Faults
     - Setup / hold (ns)
     - Power (mW)
   * - ``coypu_hcu`` (1.0)
     - SIGNOFF PASS
     - 29
     - frozen, rebuilt, levels, faults, record
     - none listed
     - +0.402 / +0.027
     - 35.87
   * - ``coypu_hcu_eco1`` (1.1)
     - SIGNOFF PASS
     - 31
     - rebuilt, levels, record
     - 12 of 12
     - +0.146 / +0.028
     - 35.89
   * - ``coypu_hcu_eco2`` (1.2)
     - SIGNOFF PASS
     - 30
     - rebuilt, levels, faults, record
     - none listed
     - +0.335 / +0.028
     - 35.90
   * - ``coypu_hcu_eco3`` (1.3)
     - SIGNOFF PASS
     - 31
     - rebuilt, levels, record
     - 13 of 13
     - +0.333 / +0.028
     - 35.90
   * - ``coypu_hcu_125`` (1.4)
     - SIGNOFF PASS
     - 30
     - frozen, rebuilt, levels, record
     - 15 of 15
     - +0.178 / +0.079
     - 38.85
   * - ``coypu_hcu_lp`` (1.5)
     - SIGNOFF PASS
     - 30
     - frozen, rebuilt, levels, record
     - 34 of 34
     - +0.324 / +0.063
     - 15.56

The lock, bench and goals passed in every run. Releases 1.0 and 1.2 list no faults of their own in their configurations, as released. With ``--record``, sign-off writes the figures to ``runs/signoff.csv`` and does not compare them, so the record check was not applicable in every R70 run. ``git diff runs/signoff.csv`` after the run was empty: every figure that the six runs wrote equals the committed row.

Every other step of the six level targets passed: the views, and every own check within its target, that is the clock, current, TopMetal2, scan and reset checks of each level, the correlation and margin checks of releases 1.0, 1.4 and 1.5 (the levels whose stages before routing are their own), release 1.0's outline check, the register-file hold proofs, the speed grade's pipeline proofs, both new levels' floorplan checks against release 1.0's floorplan, and the low-power build's gating and lockstep checks. The own checks regenerated the committed correlation and margin records unchanged (``git status`` was clean after the run). The targets after the chains passed: release 1.4's and release 1.5's LEF against release 1.3's abstract, 295 LEF pins and 295 block terminals each, none differing, same size; 21 of 21 bad inputs of the own checks of releases 1.0 to 1.3, 2 of 2 of the speed grade's and 20 of 20 of the low-power build's were caught.

Report lines::

   SIGNOFF PASS coypu_hcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coypu_hcu_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS coypu_hcu_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS coypu_hcu_eco3: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS coypu_hcu_125: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS coypu_hcu_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
   signoff: lp-signoff failed
   clock: slow clk: 3159 sinks, insertion 2.297 ns, skew 0.454 ns       (release 1.5, extracted layout)
   lockstep: PASS 573896 edges compared, outputs equal on every one
   gating: PASS
   compare: pins: 295 LEF pins, 295 block terminals, 0 differ, same size (release 1.4, then 1.5)

Make faults
-----------

- ``lp-signoff`` ended with ``make lp-power``, which reads release 1.3's sign-off run as well as this level's. In ``make signoff`` the low-power target runs in the level chain, and at 11:02 the release chain had not yet reached release 1.3, so the step stopped with ``lp-power: build/signoff/eco3 has no sign-off run`` and ``lp-signoff`` failed after its sign-off, views and own checks had passed. ``lp-power`` is now one of the targets after both chains, and ``lp-signoff`` no longer runs it. After R70, ``make lp-power THREADS=8`` in R70's folder passed: its breakdowns equal ``runs/lp_power_release13.rst`` and ``runs/lp_power_release15.rst`` line for line, but for their titles and the 60 register groups listed against the committed files' 40 (the committed files were written with ``--top-groups 40``), and the idle estimates are 29.650 and 9.456 mW, as committed.
- The recipe's ``run_chain`` set a variable named ``status`` that the recipe used for its own verdict. The targets after the chains ran in the recipe's own shell, so their passing chain set it back to 0 and ``make signoff`` exited 0 with the failure of ``lp-signoff`` printed above. Each chain now keeps its failure in a local variable, and the recipe ends with a line that names the verdict. The fix was seen to work on a bad input: ``make signoff SIGNOFF_RELEASES=no-such-level SIGNOFF_LEVELS=platform SIGNOFF_AFTER=platform`` in a scratch clone exits 0 with the recipe of commit e0f27d4 and fails (``signoff: FAILED``) with the new one.

Identity
--------

``flow/scripts/build_checksums.py`` hashed the netlist, every stage database and the GDS of each level in R70's folder (GDS with the dates of its library and structure records set to zero), and compared the list with the same list of the folders that each level was released from: R47's for releases 1.0 to 1.3 (the folder of release 1.3's run from an empty build folder), R56's for release 1.4 (its final database is also kept as a copy, equal to it) and R68's for release 1.5 (R47's folder, into which R66's layout and R68's reroute stage had been copied).

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Final database and GDS
     - Stage databases
   * - release 1.0
     - identical
     - identical
     - all identical but ``3_place.odb`` and ``4_2_cts_repair.odb``
   * - release 1.1
     - identical
     - identical
     - identical (``6_1_finish.odb``, ``function_eco_routed.odb``)
   * - release 1.2
     - (release 1.1's)
     - identical
     - identical (``6_1_finish.odb``, ``scan_spare_eco_routed.odb``)
   * - release 1.3
     - identical
     - identical
     - identical (``metal_eco_routed.odb``)
   * - release 1.4
     - identical
     - identical
     - all identical
   * - release 1.5
     - identical
     - identical
     - all identical

56 of the 58 files are identical. The two that differ are release 1.0's databases after placement and after the repair that follows the tree. Each differs in three bytes, in the record of one cell, ``_22429_`` (``sg13g2_nand2_1`` at 1346.88, 1171.80 um): R70's placement has it mirrored (MY) where R47's has it unmirrored (R0), and after the repair it is the other way round, on the same site both times. The next stage's database (``4_1_cts.odb``, ``4_cts.odb``) is identical in both runs, with the cell unmirrored. A third build of release 1.0 from an empty folder that is still on the machine, made about an hour before R47, has R70's placement database and R47's repair database. So the flip of this one cell is not repeatable from run to run at these two stages, and the stage after each undoes it. No stage's input differed.

``runs/checksums.txt`` is R70's list, written by ``make checksums``. ``make checksums-compare`` writes the same list for the build folder as it stands and fails on any file that differs from it. On R70's folder it passed (58 files equal), and ``make bad-input-checksums`` shows it failing on a list with one hash changed and the GDS reader failing on a stream cut short. A later rebuild may differ in the two databases above and still be the same layout.

Record
------

R71 ran ``signoff run -j 2 signoff/NAME.toml --only bench,size,structure,routing,power,slack,exceptions,constrained,record --out build/signoff/record_NAME`` for each of the six configurations side by side on R70's folder, after R70. Each ended with SIGNOFF PARTIAL (``--only``) and ``PASS record 14 of 14 items``: the figures that those groups measure lie within 2 % of the committed ``runs/signoff.csv``. The record's other two figures come from groups that R71 left out. R71 is not a sign-off.
