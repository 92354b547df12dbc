# Coypu-HCU

Coypu-HCU is the self-calibrating TDC hit corrector of the timing-layer module concentrator. It serves the two 16-channel front-end ASICs of a crystal-and-SiPM timing module with two lanes. Each lane takes one 40-bit hit per cycle, counts its fine TDC code in a histogram, corrects the hit time with a bin center rebuilt from that histogram and a quadratic walk term, and passes hits inside a programmed window to a 48-bit output stream. An AHB-Lite slave on the fabric clock gives access to the settings and tables. The block is built on IHP SG13G2 with eight SRAM macros, at 115 MHz in the slow corner, as a 125 MHz speed grade (release 1.4) and as a low-power build with clock gates on the pipeline (release 1.5), both on the same outline and pins.

![Routed layout](runs/layout.png)

**Status: releases 1.0, 1.2, 1.3, 1.4 and 1.5 signed off, with an antenna diode beside every SRAM input that logic drives; release 1.1 open on one ECO goal.** Run R76, `make signoff THREADS=8 RECORD=--record` on commit db9b425 (the antenna check's path fix and report wording came in during the run, see `runs/r76_sram_diodes.rst`), rebuilt every level from global route to GDS with the diodes, ECOs included, and ended with SIGNOFF PASS on five configurations. Release 1.1 (`coypu_hcu_eco1`) failed one goal of its plan, `nets_rerouted` 610 against 600, which `signoff/pending` lists. The own antenna check, which reads each final GDS with the SRAMs' own metal and gates, found no gate at 200 or more on five levels, and two gates of one delay cell at 202.9 on release 1.5 (see SRAM input diodes below). The layouts that the levels were released with (R47, R56, R68, and their rebuilds up to R72) have no such diodes, and on release 1.0's routed layout before its ECO the same check finds gates up to 225.5 on Metal3 inside a histogram RAM. The rest of this paragraph and the table tell the history of the releases before the diodes. Run R72, `make signoff THREADS=8 RECORD=--record` as one command from an empty build folder on commit 0488c0d, rebuilt every level from synthesis to GDS, ECOs included, ended with SIGNOFF PASS on all six configurations, passed every own check and every target after the two chains, and exited 0 (`runs/r72_signoff_all.rst`). All 58 files of `runs/checksums.txt`, every level's netlist, stage databases and GDS, came out byte-identical to R70's, and R70's final databases and GDS are those that each level was released with (R47, R56, R68; `runs/r70_signoff_all.rst`). Release 1.5, the low-power build at 115 MHz, was signed off with SIGNOFF PASS on its own configuration (run R69, see Release 1.5 below). Release 1.4, the 125 MHz speed grade, was signed off with SIGNOFF PASS from an empty build folder (run R56, see Release 1.4 below), and releases 1.0 to 1.3 were signed off again on that commit and the next (runs R57 to R60), each with its database of run R47, which no changed input rebuilt. Release 1.0 (commit beb9862) was signed off with SIGNOFF PASS from an empty build folder (run R27) and with `signoff run --release` (run R28), and `make signoff` still rebuilds it to a byte-identical layout and signs it off (runs R33, R39, R42, R50). Release 1.1 adds the full-flag interrupt and the ID revision as an ECO on release 1.0's layout (run R32, and R38, R41 and R49 since). Release 1.2 puts release 1.1's new register on a scan chain, adds spare cells for metal-only fixes and writes the views of its layout, as an ECO on release 1.1's layout (run R37, and R40 and R48 since). Release 1.3 adds the histogram freeze bit and revision 2 of `ID` as a metal-only ECO on release 1.2's layout, with every new gate and the new register taken from release 1.2's spares (see Release 1.3 below). `make eco3-signoff` from an empty build folder on the release commit ended with SIGNOFF PASS on its own configuration, with the lock, the frozen check (base layers kept) and the ECO's targets among the passed checks, and all own checks passed (run R47). `signoff/pending` holds two rows: the antenna check that sign-off cannot make inside the SRAMs ('tool:'), for which the own antenna check stands in, and release 1.1's rerouted-net goal of R76. The table gives each target against its measured figure, with the release, run and commit that measured it (records in `runs/`).

| Target | Limit | Measured | Release, run, commit |
|---|---|---|---|
| core clock | 8.695 ns at the slow corner | setup slack +0.402 ns (slow, func); hold slack +0.027 ns (fast, func), at least +0.073 ns in shift | 1.0, R27, beb9862 |
| fabric clock | 20 ns | met in both modes at every corner | 1.0, R27, beb9862 |
| hit-to-output latency | at most 12 cycles | 10 cycles | 1.0, R27, bench `workload` |
| throughput per lane | at least 1.0 hit per cycle | 1.0 | 1.0, R27, bench `workload` |
| rebuild of both lanes at 75 % load | at most 15,999 cycles | 7,638 cycles | 1.0, R27, bench `workload` |
| outline | 1.3:1 at 52 % starting utilization; die area within 0.1 % of 2,173,300 um2 | 1.2997:1, 52.0 %, die 1671.36 x 1300.32 um (2,173,303 um2) | 1.0, R27, own outline check and sign-off goal |
| clock insertion and skew | 2.7 ns, 0.6 ns | 1.965 ns mean insertion and 0.386 ns skew in sign-off; 2.150 ns latest and 0.391 ns over every register and macro pin in the project's clock check | 1.0, R27, beb9862 |
| static IR drop | 3 % per rail | 0.09 % (1.08 mV), power 35.87 mW on the workload | 1.0, R27, beb9862 |
| cells | about 31,000 placed (62,000 ceiling) | 23,589 synthesized, 32,918 placed with ties, buffers and the tree | 1.0, R27, beb9862 |
| wire R and C before routing | median net within 10 % of extraction | R 1.000, C 1.004 | 1.0, R27, own correlation check |
| setup margin per stage | no endpoint that meets its global-route margin fails after extraction | 0 of 7,590 that met 0.3 ns at global route; worst +0.426 ns on the routed layout before the ECO | 1.0, R27, own margin check (margins derived on R24) |
| core clock, release 1.1 | 8.695 ns at the slow corner | setup slack +0.146 ns (slow, func), on the new path from a full flag into the register file's clock gate; hold slack +0.028 ns (fast, func), at least +0.073 ns in shift | 1.1, R32, ffae986 |
| ECO: released cells moved | 0 (plan) | 0, and 0 resized | 1.1, R32, frozen check |
| ECO: cells added, removed | at most 320, at most 100 (plan) | 225, 49 | 1.1, R32, frozen check |
| ECO: nets rerouted | at most 600 (plan) | 574 (655 in R30, before taps were limited to far loads) | 1.1, R32, frozen check |
| static IR drop, power, release 1.1 | 3 % per rail | 0.09 %, 35.89 mW on the workload | 1.1, R32, ffae986 |
| core clock, release 1.2 | 8.695 ns at the slow corner | setup slack +0.335 ns (slow, func), on release 1.1's read path into `u_bridge.response_data[11]`; release 1.1's worst path now +1.345 ns; hold slack +0.028 ns (fast, func), at least +0.073 ns in shift | 1.2, R37, bbedb11 |
| ECO 1.2: released cells moved, resized | at most 1, at most 2 (plan) | 1 (the swapped register), 2 (the register and the upsized tap) | 1.2, R37, frozen check |
| ECO 1.2: cells added, removed | at most 760, 0 (plan) | 724 (720 spares, 4 buffers), 0 | 1.2, R37, frozen check |
| ECO 1.2: nets rerouted | at most 450 (plan) | 372 | 1.2, R37, frozen check |
| ECO 1.2: spare cells | every row within about 150 um of a group | 45 groups of 16; every row point within 148.4 um of a group's starting place, and within 170.3 um of every cell of some group after legalization | 1.2, R37, ECO report |
| ECO 1.2: scan | every flip-flop on a chain, shift hold met at the fast corner | 3,209 flip-flops on 8 chains (chains 3 and 6: 445), 45 unclocked spares off; chain net hold +0.151 ns | 1.2, R37, own scan check and sign-off |
| static IR drop, power, release 1.2 | 3 % per rail | 0.09 %, 35.89 mW on the workload | 1.2, R37, bbedb11 |
| core clock, release 1.3 | 8.695 ns at the slow corner | setup slack +0.333 ns (slow, func); the worst path through the rewired spares +0.528 ns, into `u_bridge.response_data[6]`; hold slack +0.028 ns (fast, func), at least +0.073 ns in shift; the new chain net +0.188 ns | 1.3, R47, dd9e8c3 |
| ECO 1.3: cells added, removed, moved, resized | 0 each (change request), base layers unchanged | 0, 0, 0, 0; frozen `base_layers` passed | 1.3, R47, frozen check |
| ECO 1.3: nets rerouted | at most 60 (plan) | 44 (39 whose pins changed and 5 neighbours) | 1.3, R47, frozen check |
| ECO 1.3: masks | metal and via masks only | Metal1 to Metal5 and Via1 to Via4 | 1.3, R47, `make eco3-masks` |
| ECO 1.3: bench | 1 hit per cycle per lane, latency at most 12, rebuild under 16,000 cycles, freeze rule | 1.0, 10, 7,638 cycles; `freeze` run passed; 13 of 13 mutants caught | 1.3, R47, sign-off bench and faults |
| static IR drop, power, release 1.3 | 3 % per rail | 0.09 %, 35.90 mW on the workload | 1.3, R47, dd9e8c3 |
| core clock, release 1.4 | 8.0 ns at the slow corner | setup slack +0.178 ns (slow, func); hold slack +0.079 ns (fast, func), +2.898 ns setup and +0.079 ns hold in shift | 1.4, R56, 2f62b2b |
| 1.4: fabric clock, ports | release 1.0's | met in both modes at every corner; port budgets of release 1.0 with the scan ports at 3.2 ns in func | 1.4, R56, sign-off |
| 1.4: latency, throughput, rebuild | at most 12, at least 1.0, at most 15,999 | 10 cycles, 1.0, 7,990 cycles | 1.4, R56, bench `workload` at `+period_ns=8.0` |
| 1.4: outline and pins | release 1.0's die within 0.1 %, every pin where release 1.3's LEF has it | die 1671.36 x 1300.32 um (2,173,303 um2); 295 of 295 pins equal to release 1.3's LEF | 1.4, R56, sign-off goal, own floorplan check, pin comparison |
| 1.4: clock insertion and skew | 2.7 ns, 0.6 ns | 2.001 ns latest and 0.286 ns over every register and macro pin (own clock check); 1.866 ns mean and 0.280 ns in sign-off | 1.4, R56, 2f62b2b |
| 1.4: static IR drop, power | 3 % per rail | 0.097 % (1.16 mV), 38.85 mW on the workload | 1.4, R56, 2f62b2b |
| 1.4: cells | at most 62,000 | 23,804 synthesized, 33,969 placed with the 720 spares, ties, buffers and the tree | 1.4, R56, 2f62b2b |
| 1.4: wire R and C before routing | median net within 10 % of extraction | R 1.000, C 1.022 | 1.4, R56, own correlation check |
| 1.4: setup margin per stage | no endpoint that meets its global-route margin fails after extraction | 0 of 7,687 that met 0.45 ns at global route; worst +0.178 ns on the routed layout before the ECO; margins 0.3, 0.6, 0.45 ns derived on R55 | 1.4, R56, own margin check |
| 1.4: scan, spares | every register on a chain; release 1.2's spare groups | 3,292 flip-flops on 8 chains (456 or 457 on `clk`, 99 on `hclk`); 45 groups of 16, every row point within 148.5 um of a group | 1.4, R56, own scan check, spare report |
| 1.4: bench and mutants | release 1.3's locked bench, mutants of every changed RTL part | 12 runs pass on RTL and netlist; 15 of 15 mutants caught, 13 by the bench and 2 by the pipeline proofs | 1.4, R56, sign-off bench, gatesim, faults |
| 1.5: workload power | at most 30.5 mW (85 % of release 1.3's 35.90 mW) | 15.56 mW (clock 8.55, registers 4.26, logic 1.54, SRAMs 1.22) | 1.5, R68 and R69, sign-off `power_mw` |
| 1.5: core clock | 8.695 ns at the slow corner | setup slack +0.324 ns (slow, func); hold slack +0.063 ns (fast, func) | 1.5, R68 and R69, sign-off |
| 1.5: latency, throughput, rebuild | at most 12, at least 1.0, at most 15,999 | 10 cycles, 1.0, 7,638 cycles | 1.5, R68 and R69, bench `workload` |
| 1.5: outline | release 1.0's die within 0.1 % | die 1671.36 x 1300.32 um (2,173,303 um2) | 1.5, R68 and R69, sign-off goal |
| 1.5: clock insertion and skew | 2.7 ns, 0.6 ns | 2.041 ns latency and 0.450 ns skew in sign-off, every gated register included | 1.5, R68 and R69, sign-off |
| 1.5: static IR drop | 3 % per rail | 0.111 % (1.33 mV) | 1.5, R68 and R69, sign-off |
| 1.5: cells | at most 62,000 | 23,702 synthesized, 35,210 placed with the spares, ties, buffers and the tree | 1.5, R68 and R69, sign-off |
| 1.5: wire R and C before routing | median net within 10 % of extraction | R 1.000, C 1.009 | 1.5, R70, own correlation check |
| 1.5: setup margin per stage | no endpoint that meets its global-route margin fails after extraction | 0 of 7,730 that met 0.3 ns at global route; worst +0.040 ns on the routed layout before the ECO; margins 0.1, 0.45 and 0.3 ns, release 1.0's (derived on R24), while this layout's largest near-critical optimism at global route was +0.341 ns | 1.5, R70, own margin check |
| 1.5: bench and mutants | release 1.3's locked bench, mutants of every changed RTL part, a gate held open caught by an own check | 12 runs pass on RTL and netlist; 34 faults: 33 mutants caught by the bench, the gate held open by the gating check | 1.5, R69, sign-off bench, gatesim, faults |

## SRAM input diodes

Sign-off's antenna check judges the SRAMs by their LEF and leaves out their own metal and gates, so global route (`flow/coypu_hcu/macro_diodes.tcl`) puts an `sg13g2_antennanp` beside each of the 440 SRAM inputs that logic drives, after its repair rounds, routes their nets incrementally and repairs once more; the timing ECO checks that every input has its diode. `make check-antenna`, an own check of every level, runs a stricter copy of the kit's antenna deck on the final GDS with the SRAMs in place and fails above 220; every gate over the LEF's 200 is listed. It stands in for sign-off here (`signoff/pending`, 'tool:'). Run R76 (`runs/r76_sram_diodes.rst`): no gate at 200 or more on releases 1.0 to 1.4; on release 1.5 two gates of one delay cell at 202.9 on Metal5, a miss of the LEF's 200 that is listed and not fixed. Release 1.1's ECO rerouted 610 nets against its plan's 600 (574 in R32), listed in `signoff/pending` and not reworked.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/coypu_hcu.toml --only lock,design,bench,mutants,coverage`, `signoff run signoff/coypu_hcu_eco1.toml --only lock,design,bench` on the release 1.1 patched copy (`make eco1-bench`), `signoff run signoff/coypu_hcu_eco2.toml --only lock,design` (`make eco2-lock`; with no lock folder beside the project the lock has nothing to compare, and the design group keeps the run from judging nothing), `signoff run signoff/coypu_hcu_eco3.toml --only lock,design,bench` on the release 1.3 patched copy (`make eco3-bench`), the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies and the floorplan targets), and `signoff run --early` on the placed database. For the speed grade it runs `signoff run signoff/coypu_hcu_125.toml --only lock,design,bench` on its patched copy (`make grade125-bench`), its pipeline proofs (`make check-grade125-proofs`), its flow through global placement with the same checks and the floorplan check against release 1.0's floorplan (`make grade125-flow-ci`), and `signoff run --early` on its placed database (`make grade125-early`). For the low-power build it runs `signoff run signoff/coypu_hcu_lp.toml --only lock,design,bench` (`make lp-bench`), the lockstep test (`make lp-lockstep`), its flow through global placement with the same checks (`make lp-flow-ci`) and `signoff run --early` on its placed database (`make lp-early`). `make ci` took 664 s in all in a clean clone with an empty HOME on commit f895f6b, while a layout run shared the machine.

`make signoff` builds release 1.0's floorplan, then runs two chains side by side, the releases (`release10-signoff`, `eco1-signoff`, `eco2-signoff`, `eco3-signoff`, each ECO starting from the release before it) and the new levels (`grade125-signoff`, `lp-signoff`), with their logs in `build/signoff_releases.log` and `build/signoff_levels.log`. It then runs what reads both chains' results, both levels' comparisons with release 1.3's views and the low-power build's power breakdown (`make lp-power`), and the bad inputs of the own checks, and fails if any of them failed. From an empty build folder it rebuilds every level to GDS, ECOs included: in run R72 that took 2 h 29 min, the release chain 2 h 18 min and the level chain 1 h 46 min beside it (3 h 20 min in R70, on another machine of the same kind). `make checksums` writes `runs/checksums.txt`, the SHA-256 of every level's netlist, stage databases and GDS (with the GDS dates set to zero), and `make checksums-compare` compares a build folder with it, so that a rebuild on another machine can be compared with R70's (R72 matched all 58; release 1.0's placement and post-tree repair databases have come out with one cell flipped in R47, see `runs/r70_signoff_all.rst`). Each level's target runs on its own too, and `make release10-signoff` rebuilds release 1.0 from a clean checkout to GDS and runs its sign-off and the project's own checks (`make own-checks`). From an empty build folder it took 65 minutes on 8 threads in run R26: 22 to the filled layout, 15 for the ECO, 23 for the sign-off run (73 minutes in run R27, which shared the machine for a while). `make signoff RECORD=--record` also renews `runs/signoff.csv`. `make views` writes the hand-off views into `build/views/`: GDS, LEF, netlist, SPEF and Liberty per corner (each corner from a session of its own, without the ports' driving cells), and the constraints of each mode as applied to the final layout (`coypu_hcu.func.sdc`, `coypu_hcu.shift.sdc`). `make signoff` builds them first. `make compare-views` compares the Liberty models and the LEF with the block's own timing and layout, and `make report-paths` lists the worst setup and hold paths with the place of every cell; both are reports, not checks. Run every target with the same `THREADS`, because the thread count is part of each stage's stamp and a change reruns the stage. Each stage is rerun only when the content of its inputs changes, and `build/` can be a link to a cache folder.

You need these tools on the path: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact Python model, vectors written by the model |
| `constraints/` | SDC for the `func` and `shift` modes, and the speed grade's `func` mode (`func_125.sdc`) |
| `flow/` | technology set-up, synthesis, the Tcl flow library, the block's stage scripts (`flow/coypu_hcu`) and the speed grade's (`flow/coypu_hcu_125`), the project's own checks |
| `eco/` | patches and settings of the ECOs of releases 1.1, 1.2 and 1.3 |
| `grade125/` | RTL, design-description and interface patches of the 125 MHz speed grade (release 1.4) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | interface specification, design plan, integration notes, flow guide, verification, review table |
| `runs/` | run table, run records, the correlation and setup margin records, the layout pictures |

## Release 1.0

Release 1.0 is commit beb9862.

| Run | What ran | Result |
|---|---|---|
| R27 | `make signoff THREADS=8 RECORD=--record` from an empty build folder on beb9862 | SIGNOFF PASS, 28 checks passed; not applicable: lock (the run's checkout stood apart from the locked limits), frozen, rebuilt, levels, faults, record (written by this run). Own checks all passed |
| R28 | `signoff run --release` on R27's layout, from the project checkout with the locked limits | SIGNOFF PASS, 30 checks passed, lock, goals (die area) and record among them; not applicable: frozen, rebuilt, levels, faults |
| R27 | `make own-checks-bad-inputs` on R27's build | every one of the 13 bad inputs caught, the new margin case among them |

Open points, each written down with its figure:

- The largest near-critical optimism at global route on R27's layout (+0.300 ns, on a net of the bridge's read mux) equals the global-route margin of 0.3 ns, which was derived on R24. A longer crossing net would need a larger margin.
- Hold at the fast corner is +0.027 ns after the ECO, on a coefficient table's data input, on top of the 0.05 ns hold uncertainty. The SRAM fast model is at -55 C, the cells' at -40 C.
- The ECO's first round cost the rebuild engine's `u_center.partial20[17]/D` about 0.44 ns of setup, which the next round repaired. In the ECO, repair_design and repair_timing judge the nets they change on their own estimate, not on the extraction that the round reads.
- The ECO repairs shift hold on the functional clocks with `test_mode` at 1 and checks shift with its own constraints, and it does not stop on markers that the router leaves (sign-off's routing check does).
- The Liberty models carry no OCV derates, and their input checks ignore the slew at the pin (run R22, and the integration notes).
- TopMetal1 carries 3,158 um of signal wire on 24 nets (R27), 1,366 um of it in the die margin outside the core, because the adjustment that closes TopMetal1 covers only the core.
- Neither sign-off run checked density or the kit's extra DRC rules (R28's notes). Three mutants survive, as in R21 (survivors 18, 109, 110); the mutant score passes its limit.
- The taps of the clock tree stand in the west opening, so branches into the crossing channel first run below the second center tables (review item C5). The clock figures are within their limits.
- The global-route estimate reads short nets heavy (about twice the extracted capacitance under 2 fF); its effect on timing is judged by the setup margin check, which passes.
- The fabric reset is released synchronously to `hclk` and resets the fabric flip-flops directly, unlike the plan's synchronizer, so that the first transfer after it is answered rather than lost.
- The locked limits leave out the shift-mode port budgets, the drivers and loads, the scan budgets, `max_delay_ns` and the `rst_n` crossing. The project's sign-off configurations add them, but nothing locks them. `max_delay_ns = 8.0`, the design plan's bound on every crossing, is in all six configurations; in run R72 each level's longest `set_max_delay` was 8.0 ns and passed it.
- The power grid leaves out four VSS vias between Metal5 and TopMetal1 (PDN-0110 in the floorplan log), where the core's Metal5 stripes at y = 599.1, 636.9, 674.7 and 712.5 um meet the TopMetal1 strap at x = 866.4 um. pdngen ends those stripes 0.24 um short of the coefficient tables' west edge (866.72 um), so they overlap the strap by only 0.08 um, less than the 0.42 um TopVia1 cut, and each stripe still reaches the three VSS straps farther west. Run R35's IR solution of release 1.0 gives a worst VSS rise of 0.98 mV (0.08 %), and at most 0.69 mV within 20 um of the four sites. A probe that repeated the same VSS solve on a copy of the final layout with the four vias added (not kept in the repository) changed no pin voltage at the solution's 1 uV resolution, because the solve holds every TopMetal1 strap at 0 V, and with the straps fed only at the die edge the vias moved the worst rise by 5 uV. The vias are missing in releases 1.1 and 1.2 too.

## Release 1.1

Release 1.1 is commit ffae986. Its ECO run from an empty build folder (R32) ended with SIGNOFF PASS on `signoff/coypu_hcu_eco1.toml`, and `make signoff` in the same build folder still signed off release 1.0 (R33). Later commits add the register-file hold proof to the ECO's own checks (which R32's own checks already ran) and change documents and run records, and both sign-offs passed again on commit 64b9dde (R34, R35). Release 1.1 adds an interrupt on the full flags and the revision field of `ID`. `CTRL` bit 1 is `FULL_IRQ_EN` (read and write, reset 0), `irq` is high while (`STATUS.DONE` and `CTRL.IRQ_EN`) or (any bit of `FULL` and `CTRL.FULL_IRQ_EN`), through the same synchronizer into `hclk`, and `ID` bits [7:5] read 1. The change is an ECO on release 1.0's final layout, and release 1.0's RTL, scripts, constraints, model and testbench are unchanged. The RTL, model, testbench and interface changes are the patches in `eco/eco1/`, which make applies to a copy of the sources in `build/eco1/src`, where the patched interface document gives the exact behavior. The design plan (Release 1.1 ECO) gives the method, the targets and the scan decision, and the verification notes list the new bench run and the mutants.

    make release10-signoff   # release 1.0, rebuilt and signed off as released (make signoff before release 1.4)
    make eco1-signoff     # release 1.0's layout, then the ECO, signoff/coypu_hcu_eco1.toml and the own checks

`make eco1-signoff` builds release 1.0 as `make signoff` does (the two targets share those stages, so a build folder holds them once), synthesizes the patched RTL with release 1.0's script, copies the fan-in cones of the four changed pins and the new register into release 1.0's final database (165 cells, and a tap buffer on each released net whose new loads lie over 50 um from its driver, 56 of the 103), removes the 49 gates that then drive nothing, places the new cells in free sites with every released cell locked, routes the changed nets and repairs timing with release 1.0's ECO script on the extraction. It then runs `signoff/coypu_hcu_eco1.toml`, whose `[frozen]` table starts from release 1.0's final database, and the own checks that apply to an ECO (clock, current, TopMetal2, scan, reset, and the register-file hold proof). The new register `u_regs.full_irq_enable` hangs on an existing leaf of the register file's gated clock (`clknet_5_10__leaf_u_regs_u_clock_gate_tap_north_clock`) and is not on a scan chain. `make eco1-report-paths` and `make eco1-picture` write the worst paths through the new cells and the picture below.

![New cells of release 1.1 (red, enlarged) on release 1.0's placement](runs/eco1_cells.png)

| Run | What ran | Result |
|---|---|---|
| R29 | `make eco1-signoff` on R27's build, commit b6828d1 | SIGNOFF FAIL on the frozen except list, `nets_rerouted` and the missing record row; own scan check failed on the off-chain register. All fixed or listed in fec9d05 |
| R30 | `make eco1-signoff THREADS=8 RECORD=--record` from an empty build folder, commit fec9d05, in the checkout with the locked limits | SIGNOFF OPEN: 30 checks passed, lock, frozen, equiv, rtl, bench, gatesim, faults (12 mutants of the changed logic), timing, DRC and LVS among them; open: goals (`nets_rerouted` 655 against 600, listed in `signoff/pending`); not applicable: rebuilt, levels, record (written by this run). Own checks clock, current, TopMetal2, scan and reset passed. 64 minutes. The miss led to the tap rule of ffae986 |
| R31 | `make signoff THREADS=8` in the same build folder and checkout | release 1.0: SIGNOFF PASS, 30 checks passed, lock, goals and record among them; all own checks passed. Its final layout is byte-identical to R27's |
| R32 | `make eco1-signoff THREADS=8 RECORD=--record` from an empty build folder, commit ffae986 (taps only for far loads), in the checkout with the locked limits | SIGNOFF PASS: 31 checks passed, lock, frozen, goals (225 added, 49 removed, 0 moved, 574 rerouted), equiv, rtl, bench, gatesim, faults, timing, DRC and LVS among them; not applicable: rebuilt, levels, record (written by this run). Own checks passed: hold proof, clock, current, TopMetal2, scan, reset. 61 minutes |
| R33 | `make signoff THREADS=8` in the same build folder and checkout | release 1.0: SIGNOFF PASS, 30 checks passed, lock, goals and record among them; all own checks passed; final layout byte-identical to R27's |
| R34, R35 | `make eco1-signoff` and `make signoff` again in the same build folder on commit 64b9dde, every stage's inputs unchanged | SIGNOFF PASS for both (release 1.1: 32 passed, the record among them; release 1.0: 30 passed); own checks passed; `make own-checks-bad-inputs`: all 15 bad inputs caught |

Open points of release 1.1, each written down with its figure:

- Release 1.1's worst setup path is its own, from a full flag of lane 0 into the register file's clock gate: +0.146 ns, against release 1.0's +0.402 ns. A `sg13g2_buf_1` tap and a `sg13g2_nand3_1` drive 0.18 pF and 0.10 pF on it (R32's record). Release 1.0's ECO script found the round clean and did not repair it. Closed in release 1.2, which upsizes the tap and buffers the gate's net (+1.345 ns, R37).
- The new register is off the scan chains. The chains miss 12 stuck-at faults on its pins and on the two pins that it drives, it is unknown at capture, and release 1.1 needs new scan patterns (design plan, Release 1.1 ECO). Closed in release 1.2, which stitches it into chain 6 (R37).
- The functional ECO repairs the new nets on the global-route estimate, which put the launching clock of the worst new path 0.57 ns early against the extraction in R29. There the first extracted round read -0.432 ns and release 1.0's ECO script repaired it. With taps only for far loads the first round was clean (R32).
- The proof that the other register-file flip-flops hold their values in the extra cycles in which the clock gate now opens (`make check-eco1-hold`) covers the patched RTL only. On the netlist that rests on the equivalence check and the bench runs.
- Two rows of Requests that meet are not tested, because no port sequence lines the events up in one `clk` cycle (verification notes, Release 1.1).
- The Liberty and SDC views were not rebuilt from the release 1.1 layout. The input capacitance of `rst_n` and `test_mode` grows by one tap buffer's load, and that of `test_mode` also by an antenna diode (integration notes, Release 1.1). Closed in release 1.2, whose views are written from its own layout (integration notes, Release 1.2).
- Neither run checked density or the kit's extra DRC rules, as for release 1.0.

## Release 1.2

Release 1.2 is commit b00132e. Its ECO run from an empty build folder on commit bbedb11 (R37) ended with SIGNOFF PASS on `signoff/coypu_hcu_eco2.toml`, with the lock, the frozen check and the goals among the 30 passed checks, and every own check passed. Commit b00132e changed only the ECO script's report of the drive buffer's name, documents and records, and in R37's build folder `make eco2-signoff` rebuilt the ECO with it to a byte-identical final database and passed again, the record among its 31 checks (R40). On the same commit and build folder, `make eco1-signoff` signed off release 1.1 (R41) and `make signoff` release 1.0 (R42), with every own check passed. Release 1.2 changes nothing at the ports or in the registers, so the function, `ID` (revision 1), the interface and the bench are release 1.1's. It makes three changes as an ECO on release 1.1's final layout:

- `u_regs.full_irq_enable` becomes `sg13g2_sdfrbpq_1` and is stitched into chain 6 between `u_datapath.u_lane1.u_corrector.result_time[7]` and `linear_c0[7]`, so chain 6 holds 445 registers. Every clocked flip-flop is now on a chain, and release 1.2 needs its own scan patterns.
- 45 spare groups of 16 cells lie in free sites over the standard-cell area (two each of `sg13g2_inv_1`, `nand2_1`, `nor2_1` and `buf_2`, one each of `a21oi_1`, `o21ai_1`, `mux2_1` and `sdfrbpq_1`, and four `sg13g2_tielo`), named `spare_<group>_<kind>_<index>`, every input tied low within its group and every output open. The flow guide says how a metal-only fix uses them.
- `make eco2-views` writes the hand-off views of the new layout into `build/eco2/views/`, and `make eco2-compare-views` compares them with its own timing and layout. The integration notes (Release 1.2) give what changed at the ports against release 1.0.

The ECO also upsizes release 1.1's tap `eco1_tap_15` in place and buffers the net of `eco1_83`, which gives release 1.1's worst path +1.345 ns. The design plan (Release 1.2 ECO) gives the method, the scan stitch, the spare mix and spacing and the targets, and the review table lists the plan's review (S1 to S10).

    make eco2-signoff     # releases 1.0 and 1.1 as their targets build them, then the ECO, signoff/coypu_hcu_eco2.toml, views and own checks
    make eco1-signoff     # release 1.1, signoff/coypu_hcu_eco1.toml
    make release10-signoff   # release 1.0, signoff/coypu_hcu.toml

All three targets share their stages in one build folder, so a folder holds each release's layout once. `make eco2-signoff` runs the sign-off first, then the views (on the flow's own extraction, as for release 1.0), the view comparison and the own checks that apply to an ECO: the register-file hold proof, clock, current, TopMetal2, scan (with no off-chain list, the spare flip-flops named so that none may be on a chain) and reset. `make eco2-report-paths` and `make eco2-picture` write the worst paths through the changed cells and the picture below, and `make bad-input-eco2` shows the scan and clock checks failing on a cut chain net, a spare on a chain and a clocked register named as a spare.

![Spare groups (green) and changed cells (red), enlarged, on release 1.1's placement](runs/eco2_cells.png)

| Run | What ran | Result |
|---|---|---|
| R36 | trial of the ECO script on R32's build, then its sign-off run and own checks | SIGNOFF FAIL on `cells_moved` (1, the swapped register, against 0) and the missing record row; own clock check failed on the 45 unclocked spare flip-flops. Fixed in bbedb11 (target, except and both checks) |
| R37 | `make eco2-signoff THREADS=8 RECORD=--record` from an empty build folder, commit bbedb11, in the checkout with the locked limits | SIGNOFF PASS: 30 checks passed, lock, frozen, goals (724 added, 0 removed, 2 resized, 1 moved, 372 rerouted), equiv, rtl, bench, gatesim, timing, DRC and LVS among them; not applicable: rebuilt, levels, faults, record (written by this run). Views written and compared; own checks passed: hold proof, clock, current, TopMetal2, scan, reset. 80 minutes |
| R38 | `make eco1-signoff THREADS=8` in R37's build folder, commit 9987505 | SIGNOFF PASS coypu_hcu_eco1: 32 passed, the record among them; own checks passed. 25 minutes, beside R39 |
| R39 | `make signoff THREADS=8` in R37's build folder, commit 9987505 | SIGNOFF PASS coypu_hcu: 30 passed, lock, goals and record among them; release 1.0's final database byte-identical to R27's; own checks passed. 25 minutes, beside R38 |
| R40 | `make eco2-signoff THREADS=8` in R37's build folder, commit b00132e | the ECO stage rebuilt (its script changed) to a final database byte-identical to R37's; SIGNOFF PASS: 31 passed, the record among them; views compared; own checks passed. 43 minutes |
| R41, R42 | `make eco1-signoff` and then `make signoff` in the same build folder and commit | SIGNOFF PASS for both (release 1.1: 32 passed; release 1.0: 30 passed, lock, goals and record among them); own checks passed; `make own-checks-bad-inputs` then caught all 18 bad inputs, the three of release 1.2 among them |

Open points of release 1.2, each written down with its figure:

- The spare flip-flops have no clock and the spares' 1,890 pins carry 3,780 stuck-at faults that no pattern can detect. A pattern generator must list them as untestable (design plan, Release 1.2 ECO).
- The fault figures of the scan stitch are reasoned from the netlist and chain list. No fault simulation or pattern set was made for release 1.2.
- The antenna repair put six diodes on the chain net into the new register, which took `result_time[7]/Q` to 12 loads, and the timing ECO's second round split the net with three buffers (R37's record).
- A spare group spreads over up to 45.4 um, so the farthest row point lies 170.3 um from every cell of its nearest group, against 148.4 um from the group's starting place. The 150 um spacing holds for the starting places.
- The input capacitance of `rst_n` and `test_mode` fell against release 1.0 (33.1 and 245.2 fF against 39.4 and 273.7 fF at the slow corner) although both gained a load, because the ECOs rerouted their nets shorter (integration notes, Release 1.2).
- Neither run checked density or the kit's extra DRC rules, as for releases 1.0 and 1.1. The four VSS vias that release 1.0's grid left out are missing here too.


## Release 1.3

Release 1.3 is commit dd9e8c3. `make eco3-signoff THREADS=8 RECORD=--record` from an empty build folder on that commit (R47) built releases 1.0, 1.1 and 1.2 as their targets build them, then the ECO, and ended with SIGNOFF PASS on `signoff/coypu_hcu_eco3.toml`, with the lock, the frozen check (ports, pins, pin order, outline, placement, base layers and clock tree against release 1.2's final database) and the goals among the passed checks. Its views were written and compared, the own checks passed and the mask report was written. In the same build folder and commit, `make eco2-signoff`, `make eco1-signoff` and `make signoff` signed off releases 1.2, 1.1 and 1.0 again with SIGNOFF PASS and every own check passed (R48 to R50), each release's final database byte-identical to run R37's build. The commits after dd9e8c3 change documents and records only. Release 1.3 changes two registers, as the interface document gives them:

- `CTRL` bit 2 is `HIST_FREEZE` (read and write, cleared by `rst_n`). While it is set, no hit is counted in either lane's histogram, and everything else goes on as in release 1.2. Each hit follows the bit's value in the cycle in which its histogram word is updated, and the interface states which hits around the write are surely counted, surely not counted and free.
- `ID` bits [7:5] read 2.

Every cell, fill included, stands where release 1.2 put it. The new register is release 1.2's spare flip-flop `spare_g28_flop_0`, nearest the register file, on a leaf of the register file's gated clock, on the core reset and stitched into chain 4 (445 registers). Twelve spare gates and buffers of groups g19, g22, g25, g26 and g28 form the write mux, the readback of bit 2, bit 6 of the revision and the gating of each lane's count enable, and one released pin moves to drop bit 5 of the revision. The other 44 spare flip-flops and every unused spare stay tied. The changed masks are Metal1 to Metal5 and Via1 to Via4, so the wafers must be held before Metal1. The design plan (Release 1.3 ECO) gives the cut points, the spares, the freeze net's wires and timing budget, the scan stitch and the targets, the integration notes (Release 1.3) the register and mask changes, and the review table the plan's review (T1 to T10).

    make eco3-signoff     # releases 1.0, 1.1 and 1.2 as their targets build them, then the ECO, signoff/coypu_hcu_eco3.toml, views, own checks and the mask report
    make eco3-bench       # the patched bench on the patched copy, with the lock (run in CI)
    make eco3-report-paths eco3-picture bad-input-eco3

The RTL, model, bench and interface changes are patches in `eco/eco3/`, applied to a copy of release 1.1's patched sources under `build/eco3/src`, and the patched RTL is synthesized with release 1.0's script as `files.synth`. The layout change is `flow/coypu_hcu/metal_eco.tcl` with `eco/eco3/settings.tcl`, in `build/eco3/flow`. It runs no repair, resize, buffering, placement or fill step and stops if any cell changed. `make eco3-signoff` runs the sign-off first, then the views, their comparison, the own checks that apply to an ECO (the register-file hold proof on release 1.3's RTL, clock, current, TopMetal2, scan with no off-chain list and the 44 spare flip-flops named, reset) and `make eco3-masks`, a KLayout XOR of the GDS against release 1.2's by layer that fails if a base layer differs.

![Spare cells used (red) and released cells with rewired pins (orange), with the new wires, on release 1.2's placement](runs/eco3_cells.png)

| Run | What ran | Result |
|---|---|---|
| R43 | trial of the ECO script by hand on R37's release 1.2 database | routed clean of DRC; one antenna violation at the write mux's data input (Metal4 ratio 280 for 200) on a 470 um wire from the bridge, and `net249` at 10 loads for 8 |
| R44 | trial with the mux's data from the buffer output `net8027` and the finish strobe from `net251` | fanout met; the rerouted `net8027` (1,249 um) broke the antenna ratio at `_34474_/A` |
| R45 | trial with the mux's data from `net1936`, the same buffer's input | clean route; trial sign-off without the bench groups passed 23 checks; 0 cells changed, 44 nets rerouted |
| R46 | `make eco3-signoff THREADS=8` from an empty build folder, commit b4ef252 moved to dd9e8c3 before any release 1.3 stage | SIGNOFF FAIL on the missing record row only, 31 passed; own checks, views and mask report passed; release 1.3's database byte-identical to R45's |
| R47 | `make eco3-signoff THREADS=8 RECORD=--record` from an empty build folder, commit dd9e8c3 | SIGNOFF PASS: 31 checks passed, lock, frozen (ports, pins, pin_order, outline, placement, base_layers, clock_tree), goals (0 added, removed, moved and resized, 44 rerouted), faults (13 of 13), equiv, rtl, bench, gatesim, timing, DRC and LVS among them; not applicable: rebuilt, levels, record (written by this run). Views written and compared, own checks passed, mask report written. Releases 1.0 to 1.2 byte-identical to R37's build. 97 minutes |
| R48 | `make eco2-signoff THREADS=8` in R47's build folder and commit | SIGNOFF PASS coypu_hcu_eco2: 31 passed, the record among them; views compared; own checks passed. 25 minutes |
| R49, R50 | `make eco1-signoff` and `make signoff`, side by side, in the same build folder and commit | SIGNOFF PASS for both (release 1.1: 32 passed; release 1.0: 30 passed, lock, goals and record among them); own checks passed. 25 minutes each. `make own-checks-bad-inputs` then caught all 21 bad inputs, the three of release 1.3 among them |

Open points of release 1.3, each written down with its figure:

- The two `sg13g2_nand2_1` whose output nets the new readback gates took over (`_37510_`, `_37436_`) and `eco1_149` drive nothing and keep their inputs. Their 16 stuck-at faults and the 3,698 of the unused spares cannot be detected, and no fault simulation or pattern set was made for release 1.3 (design plan, Release 1.3 ECO).
- The bench holds the hit at *F* + 1 to the new value, as every simulation without delays gives, so a free hit resolving to the old value was never exercised. It takes the `hclk` edge of a write from the nominal period, and it does not combine free hits with the histogram reads that it tracks during traffic (verification notes, Release 1.3).
- The freeze net to lane 0 runs 990 um through one `sg13g2_buf_2`, and bit 6's readback gate lies 174 um from the bridge, which leaves that read path +0.528 ns against +1.35 ns before.
- Neither the density of the changed layers nor the kit's extra DRC rules were checked. The four VSS vias that release 1.0's grid left out are missing here too.

## Release 1.4, the 125 MHz speed grade

Release 1.4 is release 1.3's function at 125 MHz (8.0 ns) in the slow corner, implemented anew from synthesis to GDS as a level of its own, `coypu_hcu_125`, on release 1.0's outline and pins, so that it drops into the chip in the place of releases 1.0 to 1.3. `make grade125-signoff THREADS=8 RECORD=--record` from an empty build folder on commit 2f62b2b (run R56) ended with SIGNOFF PASS on `signoff/coypu_hcu_125.toml`, with the lock, the bench (release 1.3's locked bench at `+period_ns=8.0`), the faults (15 of 15 mutants of the changed RTL caught) and the goals among the passed checks, and every own check passed. The run wrote its figures to `runs/signoff.csv`, so its record check had nothing to compare. A second `make grade125-signoff` in the same folder on commit ef844d6, with those figures committed, rebuilt the speed grade to a byte-identical final database and passed 31 checks, the record among them (run R61). Its layout is below, and the design plan (Speed grade, 125 MHz) gives the budgets, every change with the paths that it moves, the floorplan and grid, and the stage margins.

![Routed layout of the speed grade (run R56)](runs/grade125_layout.png)

The registers, the ports and their behavior are release 1.3's, and only the rebuild takes longer, as the speed grade's interface document gives (7,990 cycles at 75 % load in the bench). The RTL changes are in `grade125/rtl.patch`, applied to a copy of release 1.3's patched sources under `build/grade125/src`: a copy of the memory initialization counter for each lane, a pipeline stage in the rebuild engine's bin-center product, a decision state before the divider, the hit's segment and offset from three subtractions side by side, the interrupt level on the free clock and the bridge's access decode registered with its address. None adds a cycle to the hit path (10 cycles from input to output) or to a register read. The floorplan copies release 1.0's die, core and pins from its floorplan database and keeps every macro edge clear of the TopMetal1 supply straps, which gives the grid the four VSS vias (PDN-0110) that releases 1.0 to 1.3 lack. Release 1.2's 45 spare groups are placed by the flow before detailed placement.

    make grade125-signoff         # synthesis to GDS, signoff/coypu_hcu_125.toml, views, their comparison and the own checks
    make grade125-bench           # the locked bench on the speed grade's copy, with the lock (run in CI)
    make grade125-compare-release13   # pins and Liberty against release 1.3's views
    make grade125 grade125-views grade125-compare-views grade125-report-paths grade125-picture grade125-bad-inputs

| Run | What ran | Result |
|---|---|---|
| R51 | release 1.3's RTL at 8.0 ns with release 1.0's floorplan and flow, through placement | -1.235 ns on ideal clocks, the memory muxes behind the engine's initialization flag worst |
| R52, R53 | the first RTL changes, `make grade125` from empty build folders | stopped at -1.146 ns after one ECO round and at -1.100 ns at global route: repair-buffer chains of 34 to 50 cells on the bridge's decode and elsewhere |
| R54 | registered bridge decode and the removal of buffer chains added | ECO clean after one round: +0.064 ns setup, +0.081 ns hold |
| R55 | `make grade125-signoff RECORD=--record` on R54's build folder, commit 79bcd9c | SIGNOFF PASS, 30 passed, faults 15 of 15; two target errors in the views and floorplan check, and two stage margins under the largest near-critical optimism (0.525 and 0.360 ns against 0.45 and 0.3) |
| R56 | `make grade125-signoff THREADS=8 RECORD=--record` from an empty build folder, commit 2f62b2b, margins 0.3, 0.6 and 0.45 ns from R55's data | SIGNOFF PASS: 30 checks passed, lock, design, bench, gatesim, faults (15 of 15), equiv, crossings, timing, DRC, LVS, antenna, IR and goals among them; not applicable: frozen, rebuilt, levels, record (written by this run). Setup +0.178 ns, hold +0.079 ns. Views written and compared with the layout (0 pins differ); own checks passed: floorplan against release 1.0's, hold proof, pipeline proofs, clock, current, TopMetal2, correlation, margin, scan, reset. 67 minutes |
| R57, R58, R59 | `make eco1-signoff`, `eco2-signoff` and `eco3-signoff` in turn in R47's build folder, commit 2f62b2b | SIGNOFF PASS for each (release 1.1: 32 passed; release 1.2: 31; release 1.3: 32), the record among them; release 1.2's and 1.3's views compared, release 1.3's mask report written, own checks passed. No release stage was rebuilt, since none of its inputs changed, so the databases are R47's |
| R60 | `make release10-signoff` in the same folder, commit ef844d6 | SIGNOFF PASS coypu_hcu: 30 passed, lock, goals and record among them; own checks passed. `make own-checks-bad-inputs` then caught all 21 bad inputs |
| R61 | `make grade125-signoff THREADS=8` in R56's build folder, commit ef844d6, after a faulty bad-input target had rewritten its early stages | rebuilt from the floorplan on to a final database byte-identical to R56's; SIGNOFF PASS: 31 passed, lock, bench, faults (15 of 15), goals and record among them; not applicable: frozen, rebuilt, levels. Views written and compared (0 pins differ), own checks passed; `make grade125-bad-inputs` caught both of its cases, and the pin and Liberty comparison with release 1.3's views gave R56's figures. 72 minutes |

Open points of release 1.4, each written down with its figure:

- Two mutants change nothing that the locked bench sees at the ports (the product's first valid left out of the reset, and the divider started for a uniform channel), so the pipeline proofs catch them instead of the bench. A third, lane 1 taking lane 0's initialization address, is equivalent and is not kept (verification notes, Release 1.4).
- The locked bench bounds the wait states at 125 MHz without counting them. Run R73, a delay-free simulation probe that is not kept in the repository, counted them on the speed grade's RTL (register read five, write six, table read six or seven, commit seven or eight, as the phase gives).
- `ID` reads as in release 1.3, so software cannot tell the speed grade from release 1.3.
- The repair after the tree strings chains of up to 50 repair buffers on side branches, which the flow removes after each setup repair (12 chains and 255 buffers after R56's tree). The removal is a workaround, and it can leave a fanout miss for the next repair (R54).
- Neither the density of the layers nor the kit's extra DRC rules were checked, as for releases 1.0 to 1.3. No fault simulation or scan pattern set was made for the new netlist.
- The speed grade's floorplan, placement, spare-group, repair-after-the-tree and global-route scripts repeat most of release 1.0's scripts and of release 1.2's spare-group code (`duplicates` lists them). Moving the shared parts into the flow library would change the stamps of every released stage, so they were left.
- `make signoff` from an empty build folder (R72) rebuilt the speed grade to R56's databases and GDS, signed it off and ran `make grade125-compare-release13` (0 of 295 pins differ from release 1.3's abstract).
- The shared own checks (clock, current, TopMetal2, correlation, margin, scan, reset) are shown failing on bad inputs of release 1.0's data; on the speed grade only its own two cases are run.

## Release 1.5, the low-power build

Release 1.5 is release 1.3's function at 115 MHz with the power planned from the workload's activity, implemented anew from synthesis to GDS as a level of its own, `coypu_hcu_lp`, on release 1.0's outline and pins, so that it drops into the chip in the place of releases 1.0 to 1.3 (and of release 1.4 where 115 MHz is enough). `make lp-signoff THREADS=8` in a clean checkout on commit aeb3895 (run R69, with a copy of R68's build folder, so no stage was rebuilt) ended with SIGNOFF PASS on `signoff/coypu_hcu_lp.toml`, with the lock, the bench, the faults (34 of 34), the goals (power among them) and the record among the passed checks, and every own check passed. R68 had written the figures to `runs/signoff.csv`. Runs R70 and R72 rebuilt it in `make signoff` from an empty build folder to R68's databases and GDS, byte for byte, and signed it off again (SIGNOFF PASS, 30 passed). The design plan (Low-power build) gives the breakdown of release 1.3's power, every gate with its registers and enable, the expected saving, the tree for the gates, the enable budget and the test enables; the run record is `runs/r62_lp.rst`.

![Routed layout of the low-power build (run R66)](runs/lp_layout.png)

| Power on the workload, typical corner (mW) | Release 1.3 (R47) | Release 1.5 (R68) |
|---|---|---|
| clock tree and gates | 14.68 | 8.55 |
| registers | 15.63 | 4.26 |
| logic | 4.36 | 1.54 |
| SRAMs | 1.22 | 1.22 |
| total | 35.90 | 15.56 |
| idle, estimate (clocks running, no hits, no transfers) | 29.65 | 9.46 |

The full breakdowns by unit, tree level and register group are `runs/lp_power_release13.rst` and `runs/lp_power_release15.rst` (`make lp-power`, which writes them from the two sign-off runs). The RTL change is `lp/rtl.patch`, applied to a copy of release 1.3's patched sources under `build/lp/src`: 51 clock gates behind `hcu_clock_gate` on the lanes' input, read and fetch stages, the corrector's six stages, the window's check and output data, the macro read words, the histogram pipeline, the table access pipeline, the bridge's copied access and response and the fabric slave's held address, data and read data, with `scan_en` as their test enable, and nine new flag flip-flops. The registers, ports, `ID`, wait states and the 10-cycle latency are release 1.3's. The flow runs the speed grade's floorplan, placement, spare, repair and global-route scripts with this level's settings (`flow/coypu_hcu_lp/`), with a tree script of its own and a last stage that routes again any net whose extraction leaves a pin open.

    make lp-signoff          # synthesis to GDS, signoff/coypu_hcu_lp.toml, views, their comparison, own checks
    make lp-power            # power breakdowns of release 1.3 and 1.5, after both sign-off runs
    make lp-bench            # the locked bench on the low-power copy, with the lock (run in CI)
    make lp-lockstep         # release 1.3's RTL and this build's side by side, every output compared (run in CI)
    make check-lp-gating     # each gate's open fraction on the workload against flow/checks/gating_limits.tsv
    make lp-compare-release13 lp-views lp-compare-views lp-report-paths lp-picture lp-bad-inputs

| Run | What ran | Result |
|---|---|---|
| R62 | `make lp` in R47's build folder on the first flow, then `signoff run` | SIGNOFF FAIL: two tree buffers over the fanout limit, three SRAM input slews, ten clock pins over 150 ps of slew; power 12.93 mW, setup +0.136 ns, hold +0.053 ns |
| R63 to R65 | trials in a second checkout: fanout split and 40 % slew margin, then leaf clusters for the small gated trees | ECO clean; no clock pin over 150 ps at typical |
| R66 | `make lp` with every fix | ECO clean after one round: setup +0.324 ns, hold +0.063 ns |
| R67 | `make lp-signoff` on R66's layout, stopped | one spare gate's input open in the extraction |
| R68 | reroute stage on R66's layout, `make lp-signoff RECORD=--record` | SIGNOFF FAIL on one fault alone (the gating check's target had remade the copy that held the mutant); 29 passed; views written, 0 of 295 pins differ from release 1.3's abstract; own checks passed |
| R69 | `make lp-signoff THREADS=8` on aeb3895 in a clean checkout with a copy of R68's build folder | SIGNOFF PASS, see above |
| R70 | `make signoff THREADS=8 RECORD=--record` from an empty build folder on e0f27d4, every level | SIGNOFF PASS, 30 passed (faults 34 of 34); every stage database, the netlist and the GDS identical to R68's; views and own checks passed; the power breakdown step failed (release 1.3's sign-off not yet run by the other chain), and passed when run after R70 |
| R71 | sign-off's record check on R70's folder, every configuration (`--only` the groups that give the figures, and record) | record 14 of 14 within 2 % of `runs/signoff.csv` on each; SIGNOFF PARTIAL |
| R72 | `make signoff THREADS=8 RECORD=--record` from an empty build folder on 0488c0d, every level | SIGNOFF PASS, 30 passed (faults 34 of 34); all 58 files equal to `runs/checksums.txt`; views, own checks, power breakdown and 43 bad inputs passed; exit 0 |
| R73 | delay-free simulation probe of the interface's edges on the RTL of releases 1.0, 1.3, 1.4 and 1.5, not kept | the figures of the interface's AHB-Lite slave, Rebuild and Core reset sections, see the commit that added them (5f24a6e) |
| R74 | sign-off's record check on R72's folder, every configuration, as R71 | record 14 of 14 within 2 % of `runs/signoff.csv` on each; SIGNOFF PARTIAL |

Open points of release 1.5, each written down with its figure:

- With `RECORD=--record`, sign-off writes the record and does not compare it, so the record check is not applicable in R70 and R72. The files that they wrote equal the committed one, and R71 and R74 ran the record check on their folders with only the groups that give its figures.
- Release 1.0's placement and post-tree repair databases have come out in one of two forms, differing in one cell's flip (R47 against R70; R72 matched R70); the next stage's database is the same (`runs/r70_signoff_all.rst`). The cause in the detailed placer was not looked for.
- The leaf buffers that the tree script adds are `sg13g2_buf_16` cells (702 of them), and the clock group rose from 5.99 mW in R62 to 8.55 mW. The deepest gated branch is 15 levels, against 16 in release 1.3. A smaller leaf buffer was not tried.
- The largest near-critical optimism at global route was 0.341 ns against the route margin of 0.3 ns (no endpoint failed after extraction), so by the speed grade's rule the margin would be 0.4 ns; the flow was not rerun with it.
- No formal comparison of the two RTL versions exists. Their equality rests on the lockstep test (random stimulus, outputs only, `scan_en` and `test_mode` low) and on the 33 mutants that the bench catches.
- Power at 75 % and 100 % load was not measured, and the idle figure is an estimate. The fall of `scan_en` before a capture edge is not timed, no scan patterns or fault simulation exist for the new netlist, and `ID` reads as in release 1.3.
- The chains of repair buffers that the speed grade removes did not appear on this level (no two in a row after the tree, R62), so their cause was not found.
- The tree script and the gating, lockstep and idle checks repeat a few lines of other scripts and of the locked bench (`duplicates`).
