Runs
====

Each row is a run that decided something. Slack is the worst at the slow corner with the 5 % derate (hold also at the fast corner), in ns. Area is the standard-cell area in um2 where the run reported it. Records of each run stand beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk
     - TNS clk
     - Hold (slow / fast)
     - Overflow
     - DRC
     - Cells
   * - R01
     - synthesis, four coefficient widths
     -
     -
     -
     -
     -
     - 24,378 at width 16
   * - R02
     - placement without setup repair
     - -3.97
     - -122.69
     -
     -
     -
     - 30,357
   * - R03
     - placement with setup repair
     - +0.04
     - 0
     -
     -
     -
     - 30,376
   * - R04
     - scan stitched, placement
     - +0.04
     - 0
     -
     -
     -
     -
   * - R05, R06
     - stock clock tree, repair at both corners
     - +0.19
     - 0
     - +0.151 / +0.094
     -
     -
     -
   * - R07
     - global route, Metal2 to Metal5 only
     -
     -
     -
     - 1,361 gcells
     -
     -
   * - R08
     - clock tree with trunk and lane-band taps, repair at both corners
     - +0.19
     - 0
     - +0.184 / +0.093
     -
     -
     - 31,970
   * - R09
     - global route with TopMetal1 over the inner macros, repair
     - +0.043
     - 0
     - +0.213 / +0.047
     - 0
     -
     - 32,433
   * - R10
     - detailed route, stopped at iteration 27
     -
     -
     -
     - 0
     - 16 to 38 shorts
     -
   * - R11
     - detailed route probe; Metal4 obstruction over the center-line macros
     -
     -
     -
     - 0
     - 35 at iteration 6
     -
   * - R16, R17
     - full rebuild by make signoff, ECO, whole sign-off run (SIGNOFF FAIL)
     - -0.631
     - -4.20
     - met, +0.0015 worst (fast)
     - 0
     - 0 router markers, DRC and LVS pass
     - 23,589 synthesized
   * - R19
     - calibrated wire R and C, rebuilt to the filled layout; ECO trial and sign-off on a copy
     - -0.071 extracted before the ECO, +0.105 after
     - -0.07 before the ECO
     - +0.023 worst (fast), after the ECO
     - 0
     - 0 router markers; 2,223 NW.b and pSD.b markers where the ECO left the rows unfilled
     - 32,975 at global route
   * - R20
     - make signoff from an empty build folder, ECO clean in one round, sign-off recorded
     - +0.105
     - 0
     - met, +0.023 worst (fast)
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,211 placed
   * - R21
     - whole sign-off run on R20's layout: SIGNOFF PASS
     - +0.105
     - 0
     - met, +0.023 worst (fast)
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,211 placed
   * - R22
     - hand-off views of R20's layout in both modes, compared with flat timing and the layout; worst paths read
     - +0.105
     - 0
     - +0.023 worst (fast)
     - 0
     - not run
     - 33,211 placed
   * - R23
     - global route, crossing channel 150 um, TopMetal1 open
     - -0.099
     -
     -
     - 0
     - not routed
     -
   * - R24
     - routed and filled, crossing channel 250 um, TopMetal1 closed; stage margins derived
     - +0.039 extracted before the ECO (+0.100 at global route)
     - 0
     - +0.224 / +0.100 at global route
     - 0
     - 0 router markers
     -
   * - R25
     - global route, crossing channel 250 um, TopMetal1 open
     - +0.101
     -
     -
     - 0
     - not routed
     -
   * - R26
     - make signoff from an empty build folder with the crossing channel: SIGNOFF PASS, hold left at +0.003
     - +0.402 (+0.426 before the ECO)
     - 0
     - +0.136 / +0.003
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,917 placed
   * - R27
     - make signoff from an empty build folder on the release commit: SIGNOFF PASS
     - +0.402 (+0.426 before the ECO)
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R28
     - signoff run --release on R27's layout, with the lock: SIGNOFF PASS
     - +0.402
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R29
     - release 1.1 ECO on R27's layout, make eco1-signoff: SIGNOFF FAIL (frozen except list, nets_rerouted 655 against 600, no record row), own scan check failed on the off-chain register
     - +0.402
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,150 placed (275 added, 49 removed)
   * - R30
     - release 1.1 ECO, make eco1-signoff from an empty build folder: SIGNOFF OPEN (goals: nets_rerouted 655 against 600); lock, frozen, faults and every other check passed; own checks passed
     - +0.402
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,150 placed (275 added, 49 removed, 0 moved)
   * - R31
     - release 1.0, make signoff in R30's build folder: SIGNOFF PASS with lock, goals and record; own checks passed
     - +0.402
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R32
     - release 1.1 ECO with taps only for far loads, make eco1-signoff from an empty build folder: SIGNOFF PASS, lock, frozen, goals (574 nets rerouted) and every other check; own checks passed, the hold proof among them
     - +0.146
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,098 placed (225 added, 49 removed, 0 moved)
   * - R33
     - release 1.0, make signoff in R32's build folder: SIGNOFF PASS with lock, goals and record; own checks passed
     - +0.402
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R34
     - make eco1-signoff again in R32's build folder on commit 64b9dde (stages unchanged): SIGNOFF PASS, record among the 32 passed; own checks passed
     - +0.146
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,098 placed
   * - R35
     - make signoff again in the same build folder and commit: release 1.0 SIGNOFF PASS; own checks passed
     - +0.402
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R36
     - release 1.2 ECO trial on R32's build folder (chain 5): SIGNOFF FAIL on cells_moved (1, the swapped register) and the missing record row; own clock check failed on the unclocked spares
     - +0.335
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,819 placed (721 added)
   * - R37
     - release 1.2, make eco2-signoff from an empty build folder on bbedb11: SIGNOFF PASS with lock, frozen and goals; views written and compared; own checks passed
     - +0.335
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,829 placed (724 added, 0 removed, 1 moved, 372 rerouted)
   * - R38
     - release 1.1, make eco1-signoff in R37's build folder on 9987505: SIGNOFF PASS, record among the 32 passed; own checks passed
     - +0.146
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,098 placed
   * - R39
     - release 1.0, make signoff in R37's build folder on 9987505: SIGNOFF PASS with lock, goals and record; own checks passed
     - +0.402
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R40
     - release 1.2, make eco2-signoff in R37's build folder on b00132e: ECO rebuilt to a byte-identical database; SIGNOFF PASS with the record; own checks passed
     - +0.335
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,829 placed
   * - R41
     - release 1.1, make eco1-signoff in the same build folder and commit: SIGNOFF PASS; own checks passed
     - +0.146
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,098 placed
   * - R42
     - release 1.0, make signoff in the same build folder and commit: SIGNOFF PASS; own checks passed
     - +0.402
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R43
     - release 1.3 trial of the metal-only ECO on R37's release 1.2 database: routed, 1 antenna violation at the mux input (Metal4 ratio 280 for 200), ``net249`` at 10 loads
     - +0.331
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers
     - 33,829 placed, 0 added
   * - R44
     - release 1.3 trial: mux data from ``net8027``, finish strobe from ``net251``; fanout met, 1 antenna violation at ``_34474_/A`` on the rerouted ``net8027``
     - +0.399
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers
     - 33,829 placed, 0 added
   * - R45
     - release 1.3 trial: mux data from ``net1936``; clean route, trial sign-off without the bench groups passed 23 checks, 0 cells changed, 44 nets rerouted
     - +0.333
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,829 placed, 0 added
   * - R46
     - release 1.3, make eco3-signoff from an empty build folder (b4ef252, moved to dd9e8c3 before any release 1.3 stage): SIGNOFF FAIL on the missing record row only, 31 passed; own checks passed; database identical to R45's
     - +0.333
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,829 placed, 0 added
   * - R47
     - release 1.3, make eco3-signoff RECORD=--record from an empty build folder on dd9e8c3: SIGNOFF PASS, 31 passed with lock, frozen (base layers kept) and goals; own checks passed; 97 minutes
     - +0.333
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,829 placed, 0 added
   * - R48
     - release 1.2, make eco2-signoff in R47's build folder and commit: SIGNOFF PASS, 31 passed with the record; own checks passed
     - +0.335
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,829 placed
   * - R49
     - release 1.1, make eco1-signoff in R47's build folder and commit, beside R50: SIGNOFF PASS, 32 passed with the record; own checks passed
     - +0.146
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,098 placed
   * - R50
     - release 1.0, make signoff in the same build folder and commit, beside R49: SIGNOFF PASS with lock, goals and record; own checks passed
     - +0.402
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R51
     - release 1.3's RTL at 8.0 ns with release 1.0's floorplan and flow, through placement
     - -1.235
     - -19.81
     -
     -
     -
     - 24,344 synthesized
   * - R52
     - speed grade, first three RTL changes, make grade125 from an empty build folder; stopped in the ECO
     - -1.146 after one ECO round
     -
     - +0.069 (ECO round 1)
     - 0
     - 0 router markers
     -
   * - R53
     - speed grade with the threshold subtraction and the interrupt level on the free clock; stopped in detailed routing
     - -1.100 at global route
     -
     -
     - 0
     -
     -
   * - R54
     - speed grade with the registered bridge decode and the buffer-chain removal, make grade125 from an empty build folder
     - +0.064 after the ECO
     - 0
     - +0.219 / +0.078
     - 0
     - 0 router markers
     - 33,886 placed
   * - R55
     - release 1.4, make grade125-signoff RECORD=--record on R54's build folder: SIGNOFF PASS, 30 passed, faults 15 of 15; floorplan check and view comparison failed on two target errors, fixed in 2f62b2b; the margin check showed two margins under the largest near-critical optimism
     - +0.064
     - 0
     - +0.219 / +0.078
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,886 placed
   * - R56
     - release 1.4, make grade125-signoff RECORD=--record from an empty build folder, commit 2f62b2b, margins 0.3, 0.6 and 0.45 ns: SIGNOFF PASS, 30 passed, faults 15 of 15; own checks passed; pins equal to release 1.3's abstract
     - +0.178
     - 0
     - +0.241 / +0.079
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,969 placed
   * - R57
     - release 1.1, make eco1-signoff in R47's build folder, commit 2f62b2b: SIGNOFF PASS, 32 passed with the record; own checks passed; database not rebuilt (R47's)
     - +0.146
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,098 placed
   * - R58
     - release 1.2, make eco2-signoff in the same folder and commit: SIGNOFF PASS, 31 passed with the record; views compared; own checks passed
     - +0.335
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,829 placed
   * - R59
     - release 1.3, make eco3-signoff in the same folder and commit: SIGNOFF PASS, 32 passed with the record; own checks passed; masks Metal1 to Metal5 and Via1 to Via4
     - +0.333
     - 0
     - +0.203 / +0.028
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,829 placed, 0 added
   * - R60
     - release 1.0, make release10-signoff in the same folder, commit ef844d6: SIGNOFF PASS, 30 passed with lock, goals and record; own checks passed
     - +0.402
     - 0
     - +0.202 / +0.027
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,918 placed
   * - R61
     - release 1.4, make grade125-signoff in R56's build folder, commit ef844d6, rebuilt from the floorplan: final database byte-identical to R56's; SIGNOFF PASS, 31 passed with the record; own checks and both bad inputs passed
     - +0.178
     - 0
     - +0.241 / +0.079
     - 0
     - 0 router markers, DRC and LVS pass
     - 33,969 placed
   * - R62
     - release 1.5, make lp in R47's build folder on the first low-power flow, then signoff run on its layout: SIGNOFF FAIL (electrical: two tree buffers driving 16 sinks, three SRAM input slews; clocks: ten clock pins over 150 ps at typical; no record row); power 12.93 mW
     - +0.136
     - 0
     - +0.312 / +0.053
     - 0
     - 0 router markers, DRC and LVS pass
     - 34,146 placed
   * - R63
     - release 1.5 trial in a second checkout, fanout split and 40 % slew margin: ECO clean after one round
     - +0.162
     - 0
     - / +0.064
     - 0
     - 0 router markers
     -
   * - R64, R65
     - release 1.5 tree trials with leaf clusters: 38 and then 0 clock pins over 150 ps at typical on the placement estimate
     -
     -
     -
     -
     -
     -
   * - R66
     - release 1.5, make lp with the tree's leaf clusters, 90th percentile target and 0.05 ns SRAM lead: ECO clean after one round
     - +0.324
     - 0
     - / +0.063
     - 0
     - 0 router markers
     - 35,210 placed
   * - R67
     - release 1.5, make lp-signoff on R66's layout, stopped: extraction left one spare gate's input open
     -
     -
     -
     -
     -
     -
   * - R68
     - release 1.5, reroute stage on R66's layout, make lp-signoff RECORD=--record: SIGNOFF FAIL on one fault (the gating check's target remade the patched copy); power 15.56 mW; own checks, views and pins (0 of 295 differ from release 1.3) passed
     - +0.324
     - 0
     - +0.278 / +0.063
     - 0
     - 0 router markers, DRC and LVS pass
     - 35,210 placed
   * - R69
     - release 1.5, make lp-signoff in a clean checkout on aeb3895 with a copy of R68's build folder: SIGNOFF PASS, 31 passed (lock, bench, faults 34 of 34, goals with power 15.56 mW, record 18 of 18); views, their comparison, own checks and power breakdown passed, 43 minutes
     - +0.324
     - 0
     - +0.278 / +0.063
     - 0
     - 0 router markers, DRC and LVS pass
     - 35,210 placed
   * - R70
     - every level, make signoff THREADS=8 RECORD=--record from an empty build folder on e0f27d4: SIGNOFF PASS on all six configurations (29, 31, 30, 31, 30 and 30 passed); every final database and GDS identical to R47's, R56's and R68's; own checks, comparisons and 43 bad inputs passed; the power breakdown step failed on a make fault, and make signoff exited 0 on a second one
     - +0.146 to +0.402 over the six levels
     - 0
     - / +0.027 to +0.079
     - 0
     - 0 router markers, DRC and LVS pass on every level
     - 32,918 to 35,210 placed
   * - R71
     - sign-off's record check on R70's folder, each configuration with only the groups that give its figures: record 14 of 14 on each, SIGNOFF PARTIAL
     -
     -
     -
     -
     -
     -
   * - R72
     - every level, make signoff THREADS=8 RECORD=--record from an empty build folder on 0488c0d: SIGNOFF PASS on all six configurations (29, 31, 30, 31, 30 and 30 passed), longest set_max_delay 8.0 ns on each against the new 8.0 ns bar; all 58 files equal to runs/checksums.txt; own checks, comparisons, power breakdown and 43 bad inputs passed; exit 0, 2 h 29 min
     - +0.146 to +0.402 over the six levels
     - 0
     - / +0.027 to +0.079
     - 0
     - 0 router markers, DRC and LVS pass on every level
     - 32,918 to 35,210 placed
   * - R73
     - delay-free simulation probe of the interface's edges on the RTL of releases 1.0, 1.3 and 1.5 at 115 MHz and 1.4 at 125 MHz, not kept in the repository: the figures of the interface's AHB-Lite slave, Rebuild, Core reset and Correction arithmetic sections (commit 5f24a6e lists them)
     -
     -
     -
     -
     -
     -
   * - R74
     - sign-off's record check on R72's folder, each configuration with only the groups that give its figures: record 14 of 14 on each, SIGNOFF PARTIAL
     -
     -
     -
     -
     -
     -
   * - R75
     - release 1.0 with the SRAM input diodes added after global route's repair rounds and the whole design routed again, stopped after the ECO's first extraction (``runs/r76_sram_diodes.rst``)
     - -3.06
     -
     -
     -
     -
     -
   * - R76
     - every level, make signoff THREADS=8 RECORD=--record on db9b425 with the SRAM input diodes: SIGNOFF PASS on five configurations, release 1.1 SIGNOFF FAIL on nets_rerouted (610 against 600); the run's checkout was reset while it ran, which lost the records of release 1.0 and the speed grade (``runs/r76_sram_diodes.rst``)
     - +0.127 to +0.191 over the five that passed
     - 0
     - / +0.035 to +0.080
     - 0
     - 0 router markers, DRC and LVS pass on every level
     -
   * - R77
     - release 1.1's functional and timing ECO by hand on R76's release 1.0 layout, new cells moved off the released wires: 533 nets rerouted (``runs/r77_eco_sites.rst``)
     - +0.075 on the ECO's extraction
     -
     - / +0.036
     -
     - 0 router markers
     -
   * - R78
     - every level, make signoff THREADS=8 RECORD=--record from an empty build folder on 64db947 (release 1.1's new cells moved off the released wires): SIGNOFF PASS on all six configurations (28, 30, 29, 30, 29 and 29 passed); release 1.1 nets_rerouted 533 of 600; own checks, comparisons, power breakdown and bad inputs passed; records-kept passed; exit 0, 3 h 16 min (``runs/r78_signoff_all.rst``)
     - +0.075 to +0.186 over the six levels
     - 0
     - / +0.035 to +0.080
     - 0
     - 0 router markers, DRC and LVS pass on every level
     - 33,356 to 35,661 placed
   * - R79
     - sign-off's record check without --record on R78's six layouts, each with only the groups that give the recorded figures (bench, constrained, exceptions, placement, power, routing, size, slack) and R78's runs/signoff.csv: record 17 of 17 on each, SIGNOFF PARTIAL
     -
     -
     -
     -
     -
     -
