# Coypu-HCU

Coypu-HCU is the self-calibrating TDC hit corrector of the timing-layer module concentrator. It serves the two 16-channel front-end ASICs of a crystal-and-SiPM timing module with two lanes. Each lane takes one 40-bit hit per cycle, counts its fine TDC code in a histogram, corrects the hit time with a bin center rebuilt from that histogram and a quadratic walk term, and passes hits inside a programmed window to a 48-bit output stream. An AHB-Lite slave on the fabric clock gives access to the settings and tables. The block is built on IHP SG13G2 with eight SRAM macros, at 115 MHz in the slow corner.

![Routed layout](runs/layout.png)

**Status: signed off.** `make signoff` rebuilt the full-size design from an empty build folder to GDS (run R20), and the whole sign-off run on that layout ended with SIGNOFF PASS (run R21, and again with `--release`): every check of both modes (`func`, `shift`) at the slow, typical and fast corners with extracted parasitics, DRC, LVS, antennas, the supply grid, IR drop and power, and the recorded figures in `runs/signoff.csv`. The project's own checks pass as well. The RTL is frozen. The layout was built by the flow of commit 310049b; the commit that carries this file changes only the project's clock check (`flow/checks/clock.tcl`), which now reads the flow's settings, and no flow stage. The table gives each target against its measured figure and the run that measured it (records in `runs/`). `signoff/pending` is empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock | 8.695 ns at the slow corner | setup slack +0.105 ns (slow, func); hold slack +0.023 ns (fast, func), at least +0.088 ns in shift | R21 |
| fabric clock | 20 ns | met in both modes at every corner | R21 |
| hit-to-output latency | at most 12 cycles | 10 cycles | R21, bench `workload` |
| throughput per lane | at least 1.0 hit per cycle | 1.0 | R21, bench `workload` |
| rebuild of both lanes at 75 % load | at most 15,999 cycles | 7,638 cycles | R21, bench `workload` |
| outline | 1.3:1 at 52 % starting utilization | 1.2997:1, 52.0 %, die 1671.36 x 1300.32 um (2.173 mm2) | R20, own outline check |
| clock insertion and skew | 2.7 ns, 0.6 ns | 1.907 ns mean insertion and 0.394 ns skew in sign-off; 2.129 ns latest and 0.408 ns over every register and macro pin in the project's clock check | R21 |
| static IR drop | 3 % per rail | 0.20 % (2.42 mV on VDD), power 35.96 mW on the workload | R21 |
| cells | about 31,000 placed (62,000 ceiling) | 23,589 synthesized, 33,211 placed with ties, buffers and the tree | R21 |
| wire R and C before routing | median net within 10 % of extraction | R 1.000, C 0.998 | R21, own correlation check |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/coypu_hcu.toml --only lock,design,bench,mutants,coverage`, the flow from synthesis through global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies and the floorplan targets), and `signoff run --early` on the placed database.

`make signoff` rebuilds every stage from a clean checkout to GDS and runs the whole sign-off and the project's own checks (`make own-checks`). From an empty build folder it took 58 minutes on 8 threads (run R20): 29 to the filled layout, 8 for the ECO, 20 for the sign-off run. `make signoff RECORD=--record` also renews `runs/signoff.csv`. `make views` writes the hand-off views (GDS, LEF, Liberty per corner, each from a session of its own and without the ports' driving cells, netlist, SPEF, SDC) into `build/views/`; `make signoff` builds them first. Run every target with the same `THREADS`, because the thread count is part of each stage's stamp and a change reruns the stage. Each stage is rerun only when the content of its inputs changes, and `build/` can be a link to a cache folder.

You need these tools on the path: Yosys (with `read_slang`), OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3, GNU make, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact Python model, vectors written by the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | technology set-up, synthesis, the Tcl flow library and the block's stage scripts, the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | interface specification, design plan, verification, review table |
| `runs/` | run table, run records and the layout picture |

## Open points

- The center-line macros form a wall that Metal2 to Metal5 can't cross vertically, so signals between the lane bands take TopMetal1 over the inner macros (19,260 um in run R21). The plan keeps signals on Metal2 to Metal5. Keeping each lane's logic in its band, or channels in the wall, would remove the need. The floorplan is unchanged.
- The margins are thin: +0.105 ns of setup at the slow corner and +0.023 ns of hold at the fast corner.
- In the ECO, repair_design judges the nets it looks at on their placement estimate, not on the extraction that the round reads. On R20's layout one round was clean, but on the earlier layout of run R16 ten slew pins on nets across the wall came back in every round.
- The ECO repairs shift hold on the functional clocks with `test_mode` at 1 and checks shift with its own constraints, and it does not stop on markers that the router leaves (sign-off's routing check does).
- The global-route estimate still reads short nets heavy (about twice the extracted capacitance under 2 fF); its effect on timing is judged by the setup margin check, which passes.
- The fabric reset is released synchronously to `hclk` and resets the fabric flip-flops directly, unlike the plan's synchronizer, so that the first transfer after it is answered rather than lost.
