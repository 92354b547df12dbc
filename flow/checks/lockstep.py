# Lockstep simulation of two RTL copies

import argparse
import glob
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP = "coypu_hcu"
PREFIXES = {"reference": "ref_", "design": "dut_"}
KIT_MODELS = ("RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
              "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
LOCAL_MODELS = ("tb/models/rm_2p_512x32_bench.v", "flow/checks/sg13g2_slgcp_1.v")

# Coverage goals of a 200,000-cycle run, scaled to the run's length and never below the floor
# A run has one fill at most, so its goal is not scaled, and it stands only in runs of 150,000 clk
# cycles or more, which are long enough for it.
GOALS = (
    ("hits_out_lane0", 40000, 1),
    ("hits_out_lane1", 40000, 1),
    ("ahb_reads", 1500, 1),
    ("ahb_writes", 1500, 1),
    ("ahb_errors", 300, 1),
    ("rebuilds_done", 4, 1),
    ("resets_core", 2, 1),
    ("resets_fabric", 2, 1),
    ("resets_both", 2, 1),
    ("resets_in_transfer", 2, 1),
    ("resets_in_rebuild", 1, 1),
    ("fill_full", 1, 1),
) + tuple((f"phases_{kind}_lane{lane}", 2, 1) for lane in (0, 1) for kind in ("idle", "burst", "75", "100", "duty"))
FULL_CYCLES = 150000


def stop(text):
    print(f"lockstep: FAIL {text}")
    sys.exit(1)


def run(command, log, timeout, echo=False):
    print(f"lockstep: running {' '.join(command[:4])} ...", flush=True)
    started = time.monotonic()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        stop(f"{command[0]} not found")
    lines = []
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo and line.startswith("lockstep:") and " count " not in line:
                print(line.rstrip("\n"), flush=True)
            if time.monotonic() - started > timeout:
                process.kill()
                stop(f"{command[0]} ran past {timeout} s, see {log}")
    try:
        code = process.wait(timeout=max(1, timeout - (time.monotonic() - started)))
    except subprocess.TimeoutExpired:
        process.kill()
        stop(f"{command[0]} ran past {timeout} s, see {log}")
    print(f"lockstep: {os.path.basename(command[0])} took {time.monotonic() - started:.0f} s", flush=True)
    return code, lines


def renamed_copy(folder, prefix, target):
    # Read every source of the set and find its modules
    if not os.path.isdir(folder):
        stop(f"{folder} is not a folder")
    sources = sorted(glob.glob(os.path.join(folder, "*.sv")) + glob.glob(os.path.join(folder, "*.v")))
    if not sources:
        stop(f"{folder} holds no Verilog sources")
    texts = {path: open(path).read() for path in sources}
    modules = set()
    for text in texts.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    if TOP not in modules:
        stop(f"{folder} declares no module {TOP}")

    # Prefix every declaration and instantiation of those modules
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    os.makedirs(target, exist_ok=True)
    copies = []
    for path, text in texts.items():
        copy = os.path.join(target, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(pattern.sub(lambda match: prefix + match.group(1), text))
        copies.append(copy)
    print(f"lockstep: {folder}: {len(sources)} files, {len(modules)} modules prefixed with {prefix}")
    return copies, modules


def default_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    return [os.path.join(kit, name) for name in KIT_MODELS] + [os.path.join(REPOSITORY, name) for name in LOCAL_MODELS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="RTL folder of the reference")
    parser.add_argument("--design", required=True, help="RTL folder of the design under test")
    parser.add_argument("--models", nargs="+", help="macro and cell models shared by both copies")
    parser.add_argument("--bench", default=os.path.join(REPOSITORY, "flow/checks/lockstep_tb.sv"))
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each of compile and run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.cycles <= 0 or args.seed <= 0:
        stop("--cycles and --seed must be positive")
    if not 1 <= args.threads <= 4:
        stop("--threads must be 1 to 4")
    os.makedirs(args.out, exist_ok=True)

    # Check the inputs
    models = args.models or default_models()
    for path in models + [args.bench]:
        if not os.path.isfile(path):
            stop(f"{path} does not exist")

    # Make the two renamed copies
    reference, reference_modules = renamed_copy(args.reference, PREFIXES["reference"],
                                                os.path.join(args.out, "reference"))
    design, design_modules = renamed_copy(args.design, PREFIXES["design"], os.path.join(args.out, "design"))
    shared = set()
    for path in models:
        shared.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.MULTILINE))
    clash = sorted(shared & (reference_modules | design_modules))
    if clash:
        stop(f"the RTL and the models both declare {', '.join(clash)}")
    sources = reference + design + models + [args.bench]

    # Compile
    if args.simulator == "verilator":
        objects = os.path.join(args.out, "obj")
        binary = os.path.join(objects, "lockstep_tb")
        code, lines = run(["verilator", "--binary", "--timing", "-O2", "-j", str(args.threads), "--threads", "1",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                           "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL",
                           "--timescale", "1ns/1ps", "--top-module", "lockstep_tb", "-Mdir", objects,
                           "-o", "lockstep_tb", *sources], os.path.join(args.out, "compile.log"), args.timeout)
        simulate = [binary, f"+cycles={args.cycles}", f"+seed={args.seed}", f"+verilator+seed+{args.seed}",
                    "+verilator+rand+reset+2"]
    else:
        binary = os.path.join(args.out, "lockstep_tb.vvp")
        code, lines = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "lockstep_tb", "-o", binary, *sources],
                          os.path.join(args.out, "compile.log"), args.timeout)
        simulate = ["vvp", "-n", binary, f"+cycles={args.cycles}", f"+seed={args.seed}"]
    if code != 0 or not os.path.isfile(binary):
        errors = [line for line in lines if "error" in line.lower()]
        for line in (errors or lines)[:20]:
            print(f"lockstep: {line}")
        stop(f"{args.simulator} compile failed (exit {code}), see {args.out}/compile.log")

    # Simulate
    code, lines = run(simulate, os.path.join(args.out, "simulation.log"), args.timeout, echo=True)
    finished = any(line.startswith("lockstep: simulation finished") for line in lines)
    if code != 0 or not finished:
        stop(f"the simulation did not finish (exit {code}), see {args.out}/simulation.log")
    counts = {}
    for line in lines:
        match = re.match(r"lockstep: count (\w+) (\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    failures = [line for line in lines if re.match(r"lockstep: (mismatch|unknown value|bench error)", line)]

    # Judge the coverage
    scale = args.cycles / 200000
    misses = []
    rows = []
    for name, per_run, floor in GOALS:
        if name == "fill_full" and args.cycles < FULL_CYCLES:
            continue
        goal = 1 if name == "fill_full" else max(floor, int(per_run * scale))
        if name not in counts:
            stop(f"the simulation log gives no count of {name}")
        rows.append((name, counts[name], goal))
        if counts[name] < goal:
            misses.append(f"{name} {counts[name]} below its goal of {goal}")
    for name in ("mismatches", "unknowns", "bench_errors", "compared_edges"):
        if name not in counts:
            stop(f"the simulation log gives no count of {name}")

    # Write the record
    report = os.path.join(args.out, "lockstep.rpt")
    with open(report, "w") as handle:
        handle.write(f"Lockstep simulation in {args.simulator}, seed {args.seed}, {args.cycles} clk cycles\n")
        handle.write(f"reference {os.path.abspath(args.reference)}\ndesign    {os.path.abspath(args.design)}\n\n")
        handle.write(f"{'count':<22} {'value':>10} {'goal':>8}\n")
        for name, value, goal in rows:
            handle.write(f"{name:<22} {value:>10} {goal:>8}\n")
        handle.write("\n")
        for name, value in counts.items():
            if name not in (row[0] for row in rows):
                handle.write(f"{name:<22} {value:>10}\n")
        handle.write("\n" + "\n".join(failures[:20] + misses) + "\n")
    for name, value, goal in rows:
        print(f"lockstep: coverage {name} {value} (goal {goal})")
    print(f"lockstep: wrote {report}")

    # Decide
    if failures or counts["mismatches"] or counts["unknowns"] or counts["bench_errors"]:
        first = failures[0].replace("lockstep: ", "") if failures else "a failure counted without its line"
        print(f"lockstep: FAIL first {first}")
        print(f"lockstep: {counts['mismatches']} mismatches, {counts['unknowns']} unknown values, "
              f"{counts['bench_errors']} bench errors")
        sys.exit(1)
    if counts["compared_edges"] < 2.8 * args.cycles:
        stop(f"only {counts['compared_edges']} edges compared in {args.cycles} clk cycles")
    if misses:
        for miss in misses:
            print(f"lockstep: coverage miss {miss}")
        stop(f"{len(misses)} coverage goals missed")
    print(f"lockstep: PASS {counts['compared_edges']} edges compared, outputs equal on every one")


if __name__ == "__main__":
    main()
