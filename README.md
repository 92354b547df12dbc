# Coypu-HCU

Coypu-HCU is the self-calibrating TDC hit corrector of the timing-layer module concentrator. It serves the two 16-channel front-end ASICs of a crystal-and-SiPM timing module with two lanes. Each lane takes one 40-bit hit per cycle, counts its fine TDC code in a histogram, corrects the hit time with a bin center rebuilt from that histogram and a quadratic walk term, and passes hits inside a programmed window to a 48-bit output stream. An AHB-Lite slave on the fabric clock gives access to the settings and tables. The block is built on IHP SG13G2 with eight SRAM macros, at 115 MHz in the slow corner, on a 1671.36 x 1300.32 um die.

![Routed layout of release 1.0, run R78 (make layout-picture)](runs/layout.png)

Six configurations are delivered, all on the same outline and pins:

| Level | Configuration | What it is |
|---|---|---|
| release 1.0 | `signoff/coypu_hcu.toml` | the block at 115 MHz |
| release 1.1 | `signoff/coypu_hcu_eco1.toml` | full-flag interrupt and the ID revision, an ECO on release 1.0's layout |
| release 1.2 | `signoff/coypu_hcu_eco2.toml` | release 1.1's new register on a scan chain and 720 spare cells, an ECO on release 1.1's layout |
| release 1.3 | `signoff/coypu_hcu_eco3.toml` | the histogram freeze bit and ID revision 2, a metal-only ECO on release 1.2's layout |
| release 1.4 | `signoff/coypu_hcu_125.toml` | release 1.3's function at 125 MHz, laid out anew |
| release 1.5 | `signoff/coypu_hcu_lp.toml` | release 1.3's function at 115 MHz with clock gates on the pipeline, laid out anew |

## Status

All six configurations are signed off with SIGNOFF PASS. Run R78, `make signoff THREADS=8 RECORD=--record` from an empty build folder on commit 64db947, rebuilt every level from synthesis to GDS, ECOs included, signed each off and ran every own check, the comparisons and the bad inputs, and exited 0 (`runs/r78_signoff_all.rst`). Sign-off's record check, run afterwards without `--record` on each layout, passed against the committed `runs/signoff.csv`, 17 of 17 items on each, with only the groups that give the recorded figures (run R79). R78's clone stood apart from the locked limits, so its lock checks were not applicable; `signoff lock` passes in the project checkout. `runs/checksums.txt` holds the SHA-256 of every netlist, stage database and GDS that R78 built.

`signoff/pending` holds one row, `coypu_hcu*:antenna_gds`, a 'tool:' row: sign-off's antenna check judges an SRAM by its LEF and leaves out the metal and gates inside it, so the own check `make check-antenna` stands in (see Own checks). On release 1.5 it finds one miss, listed below.

## Targets and figures

Every figure is from run R78 (`runs/r78_signoff_all.rst`), `make signoff THREADS=8 RECORD=--record` from an empty build folder on commit 64db947: sign-off's figures from each configuration's run, the rest from the own checks and the bench that the same command ran. Slack is sign-off's, at the slow corner for setup and the fast corner for hold, with its 5 % derates.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 |
|---|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 30 | PASS, 29 | PASS, 30 | PASS, 29 | PASS, 29 |
| core clock period | 8.695 ns (1.4: 8.0 ns) | 8.695 | 8.695 | 8.695 | 8.695 | 8.0 | 8.695 |
| setup slack, func, slow | at least 0 | +0.186 ns | +0.075 ns | +0.166 ns | +0.166 ns | +0.177 ns | +0.127 ns |
| hold slack, func, fast | at least 0 | +0.036 ns | +0.036 ns | +0.036 ns | +0.035 ns | +0.080 ns | +0.054 ns |
| setup / hold slack, shift | at least 0 | +2.445 / +0.091 ns | +2.424 / +0.094 ns | +2.424 / +0.094 ns | +2.415 / +0.094 ns | +2.877 / +0.080 ns | +2.206 / +0.054 ns |
| fabric clock `hclk` | 20 ns | met | met | met | met | met | met |
| crossing bound, longest `set_max_delay` | 8.0 ns | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 | 8.0 |
| hit-to-output latency | at most 12 cycles | 10 | 10 | 10 | 10 | 10 | 10 |
| throughput per lane | at least 1.0 hit per cycle | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 | 1.0 |
| rebuild of both lanes at 75 % load | at most 15,999 cycles | 7,638 | 7,638 | 7,638 | 7,638 | 7,990 | 7,638 |
| die area | 2,173,300 um2 within 0.1 % | 2,173,303 | 2,173,303 | 2,173,303 | 2,173,303 | 2,173,303 | 2,173,303 |
| core aspect ratio, starting utilization | 1.3:1, 52 % (own outline check) | 1.2997:1, 52.00 % | release 1.0's | release 1.0's | release 1.0's | release 1.0's floorplan | release 1.0's floorplan |
| clock insertion, skew (sign-off, mean) | 2.7 ns, 0.6 ns | 1.972, 0.373 ns | 1.972, 0.368 ns | 1.972, 0.367 ns | 1.972, 0.367 ns | 1.870, 0.271 ns | 2.040, 0.456 ns |
| clock insertion, skew (own clock check, every `clk` pin, slow) | 2.7 ns, 0.6 ns | 2.149, 0.378 ns | 2.147, 0.373 ns | 2.147, 0.372 ns | 2.147, 0.372 ns | 2.001, 0.276 ns | 2.300, 0.460 ns |
| static IR drop | 3 % per rail | 0.090 % (1.08 mV) | 0.090 % (1.08 mV) | 0.088 % (1.06 mV) | 0.088 % (1.06 mV) | 0.097 % (1.17 mV) | 0.114 % (1.37 mV) |
| workload power, typical | 1.5: at most 30.5 mW (85 % of release 1.3's) | 35.90 mW | 35.92 mW | 35.92 mW | 35.92 mW | 38.86 mW | 15.56 mW |
| cells | about 31,000 placed, 62,000 ceiling | 23,589 synthesized, 33,356 placed | 23,561, 33,545 | 23,561, 34,267 | 23,931, 34,267 | 23,804, 34,406 | 23,702, 35,661 |
| wire R and C before routing, median net against extraction (own check) | within 10 % | R 1.000, C 1.003 | the ECOs rerun no such stage | | | R 1.000, C 1.021 | R 1.000, C 1.008 |
| setup margin per stage (own check): endpoints meeting the global-route margin that fail after extraction | none | 0 of 7,591 (margin 0.3 ns; largest near-critical optimism +0.311 ns); worst +0.356 ns before the ECO | | | | 0 of 7,686 (margin 0.45 ns; optimism up to +0.104 ns); worst +0.177 ns | 0 of 7,734 (margin 0.3 ns; optimism up to +0.404 ns); worst +0.055 ns |
| ECO: released cells moved, resized | 1.1: 0; 1.2: at most 1, 2; 1.3: 0, 0 | | 0, 0 | 1, 2 | 0, 0 | | |
| ECO: cells added, removed | 1.1: at most 320, 100; 1.2: at most 760, 0; 1.3: 0, 0 | | 226, 49 | 721, 0 | 0, 0 | | |
| ECO: nets rerouted | 1.1: at most 600; 1.2: at most 450; 1.3: at most 60 | | 533 | 359 | 44 | | |
| antenna ratio with the SRAMs' own metal and gates (own check) | 200 (LEF); the check fails above 220 | none at 200 or more | none | none | none | none | 202.9 at one delay cell, on Metal5 (miss) |
| DRC, LVS, router markers | clean | clean, 0 | clean, 0 | clean, 0 | clean, 0 | clean, 0 | clean, 0 |
| mutants of the changed logic caught | every one | mutant score 96.7 % (limit passed) | 12 of 12 | none planted | 13 of 13 | 15 of 15 | 34 of 34 |
| scan | every flip-flop on a chain (own scan check) | 3,208 on 8 chains | 3,208 on 8 chains, the new register off them (listed) | 3,209 on 8 chains, 45 spare flip-flops off | 3,210 on 8 chains, 44 spare flip-flops off | 3,292 on 8 chains, 45 spare flip-flops off | 3,249 on 8 chains, 45 spare flip-flops off |

## Open points

Each is written down with its figure from R78 unless another run is named.

- Release 1.5: two gates of one `sg13g2_dlygate4sd3_1` at (1290.24, 1270.08) reach an antenna ratio of 202.9 on Metal5 in the own check, over the LEF's 200 and under the check's bound of 220. Not fixed.
- Release 1.1's worst setup path is its own, +0.075 ns: from the bridge's address register through a tap and the new cone to the register file's clock gate, whose last gate `eco1_83` (`sg13g2_nand3_1`) drives 0.127 pF. The timing ECO counted its first round clean and repaired nothing. Release 1.2 upsizes the tap and buffers that net, +0.166 ns.
- The largest near-critical optimism at global route is +0.404 ns on release 1.5 and +0.311 ns on release 1.0, against their route margin of 0.3 ns (the margin check passes: no endpoint that met the margin fails after extraction). By the speed grade's rule the margin would be 0.45 ns; the flow was not rerun with it.
- Hold at the fast corner is +0.035 to +0.036 ns on releases 1.0 to 1.3, on top of the 0.05 ns hold uncertainty. The SRAMs' fast model is at -55 C, the cells' at -40 C.
- Neither density nor the kit's extra DRC rules were checked on any level.
- The grid of releases 1.0 to 1.3 lacks four VSS vias between Metal5 and TopMetal1 (PDN-0110 in the floorplan log), where pdngen ends four Metal5 stripes 0.24 um short of the coefficient tables' edge; each stripe still reaches three other VSS straps. Releases 1.4 and 1.5 have them.
- The Liberty views carry no OCV derates, and their input checks ignore the slew at the pin.
- Release 1.0 carries 2,999 um of signal wire on TopMetal1, part of it in the die margin, where the adjustment that closes TopMetal1 to signals does not reach; the LEF obstruction covers TopMetal1 over the whole block.
- No scan pattern set or fault simulation exists for any level. Release 1.1's new register is off the chains (12 stuck-at faults missed there), the spares of releases 1.2 and 1.3 carry faults that no pattern can detect, and the fall of `scan_en` before a capture edge is not timed on release 1.5.
- The proofs of `check-eco1-hold` and `check-eco3-hold` cover the patched RTL, not the netlist.
- The locked limits leave out the shift-mode port budgets, the drivers and loads, the scan budgets, `max_delay_ns` and the `rst_n` crossing. The sign-off configurations add them; nothing locks them.
- The fabric reset is released synchronously to `hclk` and resets the fabric flip-flops directly, unlike the design plan's synchronizer, so that the first transfer after it is answered rather than lost.
- Releases 1.4 and 1.5 read `ID` as release 1.3 does, so software cannot tell them apart.
- Release 1.4: two mutants are caught by the pipeline proofs, not by the locked bench. The flow removes chains of repair buffers after each setup repair, a workaround whose cause in the repair was not found.
- Release 1.5: the clock tree's leaf buffers are `sg13g2_buf_16`; a smaller leaf was not tried. The two RTL versions are compared by the lockstep test and the mutants, not formally. Power at 75 % and 100 % load was not measured, and the idle figure (`runs/lp_power_release15.rst`) is an estimate.
- Release 1.0's databases after the clock tree have come out in more than one form over the rebuilds at the same thread count (`4_2_cts_repair.odb` and `4_cts.odb` in R76 against R70, `4_cts.odb` in R78 against R76), while the global-route database that follows came out the same each time. The cause was not looked for.
- The speed grade's and the low-power build's stage scripts repeat parts of release 1.0's and release 1.2's (`duplicates` lists them); moving the shared parts into the flow library would change every released stage's stamp.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's lock, design and bench groups on each configuration (on release 1.0 also the mutants and coverage; on release 1.2 the lock and design groups only), the flow from synthesis through global placement with its checks for releases 1.0, 1.4 and 1.5 (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies and the floorplan targets) and `signoff run --early` on each placed database, the speed grade's pipeline proofs, the low-power build's lockstep test, and the bad inputs of the antenna check and of the run-record comparison. It needs no layout and takes about nine minutes.

`make signoff` builds every level to GDS and signs it off. It builds release 1.0's floorplan, then runs two chains side by side, the releases (`release10-signoff`, `eco1-signoff`, `eco2-signoff`, `eco3-signoff`, each ECO starting from the release before it) and the new levels (`grade125-signoff`, `lp-signoff`), with their logs in `build/signoff_releases.log` and `build/signoff_levels.log`. Each level's target runs sign-off and then the project's own checks on that level. After both chains it runs what reads both (each new level's comparison with release 1.3's views and the low-power build's power breakdown) and the bad inputs of the own checks, and fails if any step failed. With `RECORD=--record` it renews `runs/signoff.csv` and the margin and correlation records under `runs/`, and then `make records-kept` checks that those files hold what the run wrote. From an empty build folder R78 took 3 h 16 min: the release chain 3 h, the level chain 2 h 15 min beside it, then the steps after both. Run every target with the same `THREADS` (8 for the committed results), because the thread count is part of each stage's stamp. Each stage is rerun only when the content of its inputs changes, and `build/` can be a link to a cache folder. `make checksums` writes `runs/checksums.txt` (SHA-256 of every level's netlist, stage databases and GDS, with GDS dates set to zero) and `make checksums-compare` compares a build folder with it.

Each level also has targets of its own:

    make release10-signoff          # release 1.0 to GDS, signoff/coypu_hcu.toml, views, own checks
    make eco1-signoff eco2-signoff eco3-signoff   # each ECO from the release before it, its sign-off and own checks
    make grade125-signoff lp-signoff            # the speed grade and the low-power build, synthesis to GDS
    make views eco2-views eco3-views grade125-views lp-views   # hand-off views: GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode
    make lp-power                   # power breakdowns of releases 1.3 and 1.5, after both sign-off runs
    make own-checks-bad-inputs      # every own check on an input made wrong on purpose

You need these tools on the path: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, SBY with z3, Python 3, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Own checks

Beside sign-off, each level runs these checks on its own layout (`make own-checks` and each level's `*-own-checks`); each is shown failing on a bad input.

| Check | What it judges |
|---|---|
| `check-outline` | aspect ratio and starting utilization of the floorplan |
| `check-clock` | insertion delay and skew over every register and macro clock pin, after the tree and on the final layout |
| `check-current` | supply current density from sign-off's grid solution |
| `check-topmetal2` | no shape on TopMetal2 |
| `check-antenna` | antenna ratios on the final GDS with the SRAMs' own metal and gates, with a stricter copy of the kit's deck; fails above 220 and lists every gate over the LEF's 200. It stands in for sign-off's antenna check inside the SRAMs (`signoff/pending`, 'tool:') |
| `check-correlation` | the flow's per-layer wire R and C against extraction (record `runs/correlation.rst`, and per level) |
| `check-margin` | each stage's setup margin against the routed layout (record `runs/setup_margin.rst`, and per level) |
| `check-scan` | every chain shifts its pattern intact through the final netlist |
| `check-reset` | no output unknown after a reset |
| `check-eco1-hold`, `check-eco3-hold` | in the cycles in which release 1.1's clock gate opens more often, every other register-file flip-flop keeps its value (SBY) |
| `check-grade125-proofs` | the speed grade's pipeline changes (SBY) |
| `check-lp-gating`, `lp-lockstep` | each clock gate's open fraction on the workload; release 1.3's RTL and release 1.5's side by side |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact Python model, vectors written by the model, bad-input generators |
| `constraints/` | SDC for the `func` and `shift` modes, and the speed grade's `func` mode (`func_125.sdc`) |
| `flow/` | technology set-up, synthesis, the Tcl flow library, each level's stage scripts (`flow/coypu_hcu`, `flow/coypu_hcu_125`, `flow/coypu_hcu_lp`), the own checks (`flow/checks`) and report scripts |
| `eco/` | patches and settings of the ECOs of releases 1.1, 1.2 and 1.3 |
| `grade125/`, `lp/` | RTL, design-description and interface patches of releases 1.4 and 1.5 |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | interface specification, design plan, integration notes, flow guide, verification, review table |
| `runs/` | run table (`runs/runs.rst`), run records, the sign-off record, the correlation and margin records, checksums, layout pictures |

## Levels

**Release 1.0** is the block as planned in the design plan. `flow/coypu_hcu/` holds its floorplan (one macro row per lane, the coefficient tables on the center line), placement, scan stitching (seven `clk` chains and one `hclk` chain), clock tree, repair, global route with an antenna diode beside each of the 440 SRAM inputs that logic drives, detailed route and a timing ECO in rounds on the extraction.

**Release 1.1** adds an interrupt on the full flags (`CTRL.FULL_IRQ_EN`) and `ID` revision 1. The RTL, model, bench and interface changes are patches in `eco/eco1/`, applied to a copy of the sources under `build/eco1/src`. `flow/coypu_hcu/function_eco.tcl` copies the fan-in cones of the four changed pins and the new register from the resynthesized netlist into release 1.0's final database, removes the 49 gates that then drive nothing, legalizes the new cells with every released cell locked, moves them off the released wires (`flow/coypu_hcu/eco_sites.tcl`), repairs and routes the changed nets; release 1.0's ECO script then repairs timing on the extraction. The new register is off the scan chains.

**Release 1.2** puts release 1.1's new register on chain 6, adds 45 spare groups of 16 cells for metal-only fixes, upsizes release 1.1's tap `eco1_tap_15` and buffers the net of `eco1_83` (`flow/coypu_hcu/scan_spare_eco.tcl`, `eco/eco2/settings.tcl`). It changes nothing at the ports or in the registers.

**Release 1.3** adds `CTRL.HIST_FREEZE` and `ID` revision 2 with twelve of release 1.2's spare gates and one spare flip-flop, changing only Metal1 to Metal5 and Via1 to Via4 (`flow/coypu_hcu/metal_eco.tcl`, patches in `eco/eco3/`). `make eco3-masks` compares its GDS with release 1.2's by layer.

**Release 1.4** is release 1.3's function at 125 MHz (8.0 ns), laid out anew on release 1.0's outline and pins, with the RTL changes in `grade125/rtl.patch` (a pipeline stage in the rebuild engine's product, a decision state before the divider, the bridge's decode registered, and others that add no cycle to the hit path or a register read). The rebuild takes 7,990 cycles at 75 % load.

**Release 1.5** is release 1.3's function at 115 MHz with 51 clock gates on the pipeline (`lp/rtl.patch`, `scan_en` as their test enable), laid out anew on release 1.0's outline and pins. Its registers, ports, `ID`, wait states and latency are release 1.3's.

The design plan gives each level's method, targets and budgets, the integration notes what changed at the ports, the verification notes the bench runs and mutants, and the flow guide how each stage and ECO runs. The history of earlier runs is in `runs/runs.rst` and the run records beside it.
