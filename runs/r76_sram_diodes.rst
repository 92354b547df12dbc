R75 and R76: an antenna diode beside every SRAM input
=====================================================

Why
---

Sign-off's antenna check runs ``check_antennas``, which judges an SRAM by its LEF and leaves out the metal and gates inside it. The own check ``make check-antenna`` (``flow/checks/antenna.py``) runs a copy of the kit's antenna deck in which a diffusion counts at a layer only once the metal up to that layer joins it, on the whole GDS. On release 1.0's routed layout before its ECO (``6_1_finish.gds``, rebuilt in this build folder and equal to R72's by checksum) it found eight gates over the technology LEF's cumulative ratio of 200, each one of a pair: on Metal3 two at 225.5 and two at 202.8 inside the histogram RAM at (20.16, 242.45), two at 210.8 inside the one at (20.16, 1057.87), and on Metal4 two at 201.7 in an ``sg13g2_dlygate4sd3_1``.

Trials
------

- Diodes added in the timing ECO, nets routed incrementally on the routed layout: four coefficient-table data nets went round the macros (``net7957`` 2,018 um against 319 um before), with slews up to 1.13 ns that ``repair_design`` did not see; the ECO was not clean after four rounds (8 slew misses).
- R75, diodes added after global route's repair rounds and the whole design routed again: nets across the center line went round the tables (``_10417_``: 2.7 mm of guides for 0.35 mm), while the stage's closing report, on the estimator's older routes, still gave +0.299 ns. The ECO's first extraction gave setup -3.062 ns (12 endpoints), 33 slew and 5 capacitance misses; R75 was stopped.

R76
---

``make signoff THREADS=8 RECORD=--record`` in a clone of commit db9b425, in the build folder that this session rebuilt from empty up to the route stage (every file before global route equal to ``runs/checksums.txt`` of R70, but release 1.0's ``4_2_cts_repair.odb`` and ``4_cts.odb``, which differed and gave the same ``5_1_grt.odb``). Global route puts the 440 diodes in after its repair rounds, routes their nets incrementally and repairs once more. During the run, two commits changed only the antenna check: e4f373d gives klayout absolute paths (the first runs on release 1.0 and the speed grade failed on saving their report, and were run again after the fix, both PASS), and d4a936d words a clean result. The run took 172 minutes and exited 2, because those two first antenna runs and release 1.1's goal failed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
     - Farthest diode from its pin (um)
     - Antenna check
   * - ``coypu_hcu`` (1.0)
     - SIGNOFF PASS, 28 passed
     - +0.186 / +0.036
     - 35.90
     - 91.55
     - PASS, no gate at 200 or more
   * - ``coypu_hcu_eco1`` (1.1)
     - SIGNOFF FAIL, 29 passed; goals: ``nets_rerouted`` 610 against 600
     - +0.191 / +0.035
     - 35.92
     - 91.55 (release 1.0's diodes)
     - PASS, no gate at 200 or more
   * - ``coypu_hcu_eco2`` (1.2)
     - SIGNOFF PASS, 29 passed
     - +0.191 / +0.035
     - 35.92
     - as release 1.0
     - PASS, no gate at 200 or more
   * - ``coypu_hcu_eco3`` (1.3)
     - SIGNOFF PASS, 30 passed
     - +0.191 / +0.035
     - 35.93
     - as release 1.0
     - PASS, no gate at 200 or more
   * - ``coypu_hcu_125`` (1.4)
     - SIGNOFF PASS, 29 passed
     - +0.177 / +0.080
     - 38.86
     - 53.83
     - PASS, no gate at 200 or more
   * - ``coypu_hcu_lp`` (1.5)
     - SIGNOFF PASS, 29 passed
     - +0.127 / +0.054
     - 15.56
     - 61.25
     - PASS; two gates of one ``sg13g2_dlygate4sd3_1`` at (1290.24, 1270.08) at 202.9 on Metal5, over the LEF's 200 and under the check's bound of 220

The lock was not applicable in every configuration, because the clone stood apart from the locked limits. The ECOs' diode step found every SRAM input with its diode (``6_final_macro_diodes.rpt``). The release 1.0 ECO was clean after round 2, release 1.1's after round 1, the speed grade's after round 1 and the low-power build's after round 1. All 47 bad inputs that the run's log shows were caught, the four of the antenna check among them, and none was reported not caught. ``runs/checksums.txt`` was written from R76's folder.
