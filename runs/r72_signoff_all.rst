R72: every level from an empty build folder, one command
=========================================================

Run R72 was ``make signoff THREADS=8 RECORD=--record`` as one command, in a fresh clone of main on commit 0488c0d, with ``build/`` linked to a new, empty folder. Commit 0488c0d is the Makefile with both fixes of R70 (commit 91cc03a) and the configurations with ``max_delay_ns = 8.0`` under ``[timing]``. It started at 19:42:40 and ended at 22:11:51, exit status 0, with the last line ``signoff: every level and every target after the chains passed``. No input of any stage changed while it ran, and nothing else ran beside it.

Every level was built from synthesis to GDS, ECOs included, and all six configurations ended with SIGNOFF PASS. Every file in ``runs/checksums.txt`` (R70's list) came out byte-identical, release 1.0's placement and post-tree repair databases included.

Times
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Ran
     - Wall time
   * - release 1.0's synthesis and floorplan
     - 19:42:40 to 19:42:53
     - 0:00:13
   * - release chain: ``release10-signoff``, ``eco1-signoff``, ``eco2-signoff``, ``eco3-signoff``
     - to 22:01:14
     - 2:18 (release 1.0's sign-off ended at 20:31, release 1.1's at 20:57, release 1.2's at 21:27, release 1.3's at 21:55)
   * - level chain: ``grade125-signoff``, ``lp-signoff``
     - to 21:29:19
     - 1:46 (the speed grade's sign-off ended at 20:28, the low-power build's at 21:22)
   * - after the chains: both comparisons with release 1.3's views, the low-power build's power breakdown, then the bad inputs of every own check
     - 22:01:14 to 22:11:51
     - 0:11

The whole run took 2 h 29 min, against R70's 3 h 20 min on another machine of the same kind.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not applicable
     - Setup / hold (ns)
     - Power (mW)
     - Longest ``set_max_delay`` (ns)
   * - ``coypu_hcu`` (1.0)
     - SIGNOFF PASS
     - 29
     - frozen, rebuilt, levels, faults, record
     - +0.402 / +0.027
     - 35.87
     - 8.0
   * - ``coypu_hcu_eco1`` (1.1)
     - SIGNOFF PASS
     - 31
     - rebuilt, levels, record
     - +0.146 / +0.028
     - 35.89
     - 8.0
   * - ``coypu_hcu_eco2`` (1.2)
     - SIGNOFF PASS
     - 30
     - rebuilt, levels, faults, record
     - +0.335 / +0.028
     - 35.90
     - 8.0
   * - ``coypu_hcu_eco3`` (1.3)
     - SIGNOFF PASS
     - 31
     - rebuilt, levels, record
     - +0.333 / +0.028
     - 35.90
     - 8.0
   * - ``coypu_hcu_125`` (1.4)
     - SIGNOFF PASS
     - 30
     - frozen, rebuilt, levels, record
     - +0.178 / +0.079
     - 38.85
     - 8.0
   * - ``coypu_hcu_lp`` (1.5)
     - SIGNOFF PASS
     - 30
     - frozen, rebuilt, levels, record
     - +0.324 / +0.063
     - 15.56
     - 8.0

The faults passed in the four configurations that list them: 12 of 12 (1.1), 13 of 13 (1.3), 15 of 15 (1.4) and 34 of 34 (1.5). The lock, bench and goals passed in every run. Every figure equals R70's. Each configuration now bars the longest ``set_max_delay`` at 8.0 ns (``max_delay_ns``), and each measured 8.0 ns (``max_delays_ns`` in each report), so the bar passed on every level with no figure changed. With ``--record``, sign-off writes the figures to ``runs/signoff.csv`` and does not compare them, so the record check was not applicable in every R72 run, as in R70. ``git diff runs/signoff.csv`` after the run was empty, and ``git status`` was clean: the own checks rewrote the committed correlation and margin records unchanged.

Every other step passed: the views and every own check within the six level targets, and every target after the chains. Both comparisons with release 1.3's abstract found 295 LEF pins and 295 block terminals, none differing, same size (release 1.4, then 1.5). The power breakdown (``make lp-power``) ran after both chains, as the Makefile now orders it, and passed: release 1.3 at 35.897 mW with a tree of 14.679 mW, and idle estimates of 29.650 mW (release 1.3) and 9.456 mW (release 1.5). The bad inputs were all caught: 21 of 21 for the own checks of releases 1.0 to 1.3, 2 of 2 for the speed grade's and 20 of 20 for the low-power build's.

Report lines::

   SIGNOFF PASS coypu_hcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS coypu_hcu_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS coypu_hcu_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS coypu_hcu_eco3: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS coypu_hcu_125: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS coypu_hcu_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
   compare: pins: 295 LEF pins, 295 block terminals, 0 differ, same size
   idle power: total         29.650 mW
   idle power: total         9.456 mW
   signoff: every level and every target after the chains passed

Identity
--------

``make checksums-compare THREADS=8`` in R72's clone, after the run::

   build_checksums: 58 files written to build/checksums.txt
   build_checksums: PASS, 58 files equal to runs/checksums.txt

So every level's netlist, every stage database and every GDS (dates zeroed) is byte-identical to R70's, and through R70 the final databases and GDS are those that each level was released with (R47, R56, R68). Release 1.0's ``3_place.odb`` and ``4_2_cts_repair.odb``, the two files that differed between R47 and R70 by one cell's flip, came out in R70's form.

Record
------

R74 ran ``signoff run -j 2 signoff/NAME.toml --only bench,size,structure,routing,power,slack,exceptions,constrained,record --out build/signoff/record_NAME`` for each of the six configurations side by side on R72's folder, after R72, as R71 did on R70's. Each ended with SIGNOFF PARTIAL (``--only``) and ``PASS record 14 of 14 items passed``. R74 is not a sign-off.
