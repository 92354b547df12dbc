#!/usr/bin/env python3
# Clock gate activity on the workload

import argparse
import json
import math
import os
import shutil
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
GATE_MODEL = os.path.join(HERE, "sg13g2_slgcp_1.v")
PROBE = os.path.join(HERE, "gating_probe.sv")
BENCH_MODEL = "models/rm_2p_512x32_bench.v"
SRAM_MODELS = ("RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
SRAM_LIBERTY = ("RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
                "RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
                "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib")
WORKLOAD = "+test=workload +seed=1"
CLOCKS = ("clk", "hclk")
TOTAL = "total"

# Yosys fine cells that hold state, with their clock pin
FLOP = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[NP01]+_$")
LATCH = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_")
WORD_STATE = re.compile(r"^\$(dff|adff|sdff|dffe|adffe|sdffe|sdffce|dffsr|dffsre|aldff|aldffe|dlatch|adlatch|sr|mem)")

failures = []


def stop(text):
    print(f"gating: FAIL {text}")
    print("gating: stopped, nothing further can be judged")
    sys.exit(1)


def miss(text):
    failures.append(text)
    print(f"gating: FAIL {text}")


def run(command, log, timeout, cwd=None):
    print(f"gating: running {' '.join(command[:4])} ...", flush=True)
    started = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        stop(f"{command[0]} not found")
    except subprocess.TimeoutExpired as expired:
        with open(log, "w") as handle:
            handle.write(expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes)
                         else (expired.stdout or ""))
        stop(f"{command[0]} ran past {timeout} s, see {log}")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    print(f"gating: {os.path.basename(command[0])} took {time.time() - started:.1f} s", flush=True)
    if result.returncode != 0:
        tail = [line for line in result.stdout.splitlines() if line.strip()][-10:]
        for line in tail:
            print(f"gating: {line}")
        stop(f"{command[0]} failed (exit {result.returncode}), see {log}")
    return result.stdout


def need(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    return path


def read_design(argument):
    # Take a design description, or a copy folder whose own description names files inside it
    if os.path.isdir(argument):
        root = argument
        path = os.path.join(argument, "design.json")
    else:
        root = "."
        path = argument
    try:
        design = json.load(open(need(path)))
        rtl = [os.path.join(root, name) for name in design["files"]]
        bench = design["bench"]
        bench_files = [os.path.join(root, name) for name in bench["files"]]
        top = design["top"]
        bench_top = bench["top"]
        plusargs = bench["plusargs"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if WORKLOAD not in plusargs:
        stop(f"{path} lists no bench run '{WORKLOAD}'")
    for name in rtl + bench_files:
        need(name)
    model = need(os.path.join(os.path.dirname(bench_files[-1]), BENCH_MODEL))
    return path, top, rtl, bench_top, bench_files, model, WORKLOAD.split()


def read_limits(path):
    limits = {}
    lines = open(need(path)).read().splitlines()
    if not lines or not lines[0].startswith("#"):
        stop(f"{path}:1: the first line must be a '#' note of where the figures come from")
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["gate", "max_fraction", "reason"]:
                stop(f"{path}:{number}: expected the header 'gate<TAB>max_fraction<TAB>reason'")
            header = fields
            continue
        if len(fields) != 3 or not fields[0] or not fields[2].strip():
            stop(f"{path}:{number}: cannot parse '{line}'")
        try:
            limit = float(fields[1])
        except ValueError:
            stop(f"{path}:{number}: '{fields[1]}' is not a fraction")
        if not 0.0 <= limit <= 1.0:
            stop(f"{path}:{number}: limit {limit} is outside 0 to 1")
        if fields[0] in limits:
            stop(f"{path}:{number}: {fields[0]} is listed twice")
        limits[fields[0]] = limit
    if header is None:
        stop(f"{path} has no header line")
    if TOTAL not in limits:
        stop(f"{path} has no '{TOTAL}' row")
    return limits


def count_registers(netlist, top):
    try:
        module = json.load(open(netlist))["modules"][top]
    except (OSError, KeyError, ValueError) as error:
        stop(f"cannot read {netlist}: {error}")
    ports = {}
    for name in CLOCKS:
        bits = module["ports"].get(name, {}).get("bits", [])
        if len(bits) != 1:
            stop(f"{top} has no one-bit port {name}")
        ports[bits[0]] = name

    # Find every gate's clock and output net
    gates = {}
    outputs = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "sg13g2_slgcp_1":
            continue
        if not name.endswith(".u_cell"):
            stop(f"clock gate cell {name} is not inside an hcu_clock_gate")
        gate = name[:-len(".u_cell")]
        clock = cell["connections"]["CLK"][0]
        output = cell["connections"]["GCLK"][0]
        gates[gate] = {"clock_bit": clock, "registers": 0, "macros": 0}
        outputs[output] = gate
    for gate in gates.values():
        bit = gate["clock_bit"]
        gate["clock"] = ports.get(bit) or (f"gated by {outputs[bit]}" if bit in outputs else None)
        if gate["clock"] is None:
            stop("a clock gate's clock is neither a clock port nor a gated clock")

    # Attribute each register and macro clock pin to its clock net
    free = {name: 0 for name in CLOCKS}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if WORD_STATE.match(kind):
            stop(f"word-level state {kind} ({name}) is left after synthesis")
        if LATCH.match(kind):
            stop(f"latch {name} ({kind}) in the design, its clock cannot be attributed")
        if FLOP.match(kind):
            bit = cell["connections"]["C"][0]
            if bit in outputs:
                gates[outputs[bit]]["registers"] += 1
            elif bit in ports:
                free[ports[bit]] += 1
            else:
                stop(f"register {name} is clocked by a net that is neither a clock port nor a gated clock")
        elif kind.startswith("RM_IHPSG13"):
            for pin, bits in cell["connections"].items():
                if pin.endswith("_CLK") and "BIST" not in pin and bits and bits[0] in outputs:
                    gates[outputs[bits[0]]]["macros"] += 1
    return gates, free


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description or patched copy folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--coef-width", default="16")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Collect the sources, the bench and the kit's memory views
    design, top, rtl, bench_top, bench_files, bench_model, plusargs = read_design(args.design)
    limits = read_limits(args.limits)
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram")
    models = [need(os.path.join(kit, "verilog", name)) for name in SRAM_MODELS]
    liberty = [need(os.path.join(kit, "lib", name)) for name in SRAM_LIBERTY]
    need(GATE_MODEL)
    need(PROBE)
    print(f"gating: {design}, top {top}, bench {bench_top} {' '.join(plusargs)}")

    # Synthesize to generic cells with the gate cell and the memories as black boxes
    # Every register's output is kept, as in the block's synthesis, so that constant and
    # duplicate registers that the netlist keeps are counted too.
    netlist = os.path.join(args.out, "registers.json")
    script = "; ".join([*(f"read_liberty -lib {path}" for path in liberty),
                        f"read_verilog -lib {GATE_MODEL}",
                        f"read_slang -j {args.threads} -D SYNTHESIS --ignore-assertions --top {top} "
                        f"-G COEF_WIDTH={args.coef_width} {' '.join(rtl)}",
                        f"hierarchy -check -top {top}", "proc",
                        "setattr -set keep 1 t:$*dff* %co:+[Q] w:* %i",
                        f"synth -top {top} -flatten -noabc -run :fine",
                        f"synth -top {top} -flatten -noabc -run fine:check",
                        "opt -purge", "stat", f"write_json {netlist}"])
    run(["yosys", "-q", "-l", os.path.join(args.out, "yosys.log"), "-p", script],
        os.path.join(args.out, "yosys.out"), args.timeout)
    gates, free = count_registers(need(netlist), top)
    if not gates:
        stop("the synthesized design has no clock gate")
    print(f"gating: {len(gates)} clock gates, {sum(g['registers'] for g in gates.values())} registers behind them, "
          f"{free['clk']} on clk and {free['hclk']} on hclk")

    # Build the bench with the probe bound into every gate
    # The C++ is compiled at -O0, which builds in about a tenth of the time for a run of seconds.
    objects = os.path.join(args.out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-j", args.threads, "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--timescale", "1ns/1ps", "--top-module", bench_top, "-Mdir", objects,
         "-o", "bench", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         *rtl, *bench_files, bench_model, *models, GATE_MODEL, PROBE],
        os.path.join(args.out, "verilator.log"), args.timeout)

    # Run the workload from the project's root, where the bench finds its test data
    output = run([os.path.join(objects, "bench"), *plusargs], os.path.join(args.out, "simulation.log"), args.timeout)
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    errors = [line for line in lines if line.startswith("BENCH ") and line not in verdicts]
    for line in errors[:5] + verdicts:
        print(f"gating: bench says {line}")
    if verdicts != ["BENCH PASS"] or errors:
        stop(f"the workload run did not end with one BENCH PASS, see {args.out}/simulation.log")
    domains = [re.fullmatch(r"gating domains clk (\d+) hclk (\d+)", line) for line in lines]
    domains = [match for match in domains if match]
    if len(domains) != 1:
        stop("the domain counter did not report exactly once")
    cycles = {"clk": int(domains[0].group(1)), "hclk": int(domains[0].group(2))}
    if not all(cycles.values()):
        stop(f"a clock never rose: {cycles}")
    reports = {}
    probe = re.compile(r"gating probe (\S+)\.u_gating_probe cycles (\d+) enabled (\d+) pulses (\d+) "
                       r"test (\d+) unknown (\d+)")
    for line in lines:
        if line.startswith("gating probe"):
            match = probe.fullmatch(line)
            if not match:
                stop(f"cannot parse probe line '{line}'")
            path = match.group(1)
            prefix = f"{bench_top}.dut."
            if not path.startswith(prefix):
                stop(f"probe {path} is outside {prefix[:-1]}")
            gate = path[len(prefix):]
            if gate in reports:
                stop(f"gate {gate} reported twice")
            reports[gate] = [int(value) for value in match.groups()[1:]]
    print(f"gating: {len(reports)} gates reported, {cycles['clk']} clk and {cycles['hclk']} hclk cycles")

    # Match the simulated gates to the synthesized ones
    for gate in sorted(set(gates) - set(reports)):
        miss(f"gate {gate} never reported from the simulation")
    for gate in sorted(set(reports) - set(gates)):
        miss(f"gate {gate} reported from the simulation but is not in the synthesized design")
    rows = []
    for gate in sorted(set(gates) & set(reports)):
        total, enabled, pulses, forced, unknown = reports[gate]
        clock = gates[gate]["clock"]
        if clock in cycles and total != cycles[clock]:
            miss(f"gate {gate} saw {total} rising edges of {clock}, which rose {cycles[clock]} times")
        if unknown:
            miss(f"gate {gate} had an unknown enable in {unknown} cycles")
        if forced:
            miss(f"gate {gate} had test_enable asserted in {forced} cycles")
        if pulses != enabled:
            miss(f"gate {gate} passed {pulses} edges for {enabled} enabled cycles")
        if not gates[gate]["registers"] and not gates[gate]["macros"]:
            miss(f"gate {gate} clocks no register and no macro")
        if total == 0:
            miss(f"gate {gate} saw no clock edge")
            continue
        fraction = enabled / total
        registers = gates[gate]["registers"]
        rows.append({"gate": gate, "clock": clock, "cycles": total, "enabled": enabled, "fraction": fraction,
                     "registers": registers, "macros": gates[gate]["macros"], "register_cycles": registers * pulses,
                     "full_cycles": registers * total, "limit": limits.get(gate)})

    # Compare with the limits
    for gate in sorted(set(gates) - set(limits)):
        miss(f"gate {gate} has no row in {args.limits}")
    for gate in sorted(set(limits) - set(gates) - {TOTAL}):
        miss(f"{args.limits} lists {gate}, which is not a gate of the design")
    for row in rows:
        if row["limit"] is not None and row["fraction"] > row["limit"]:
            miss(f"gate {row['gate']} enabled {row['fraction']:.4f} of its cycles, limit {row['limit']:.2f}")
    free_cycles = sum(free[name] * cycles[name] for name in CLOCKS)
    register_cycles = free_cycles + sum(row["register_cycles"] for row in rows)
    full_cycles = free_cycles + sum(row["full_cycles"] for row in rows)
    ratio = register_cycles / full_cycles
    if ratio > limits[TOTAL]:
        miss(f"clocked register-cycles are {ratio:.4f} of the ungated figure, limit {limits[TOTAL]:.2f}")

    # Write the record
    report = os.path.join(args.out, "gating.rpt")
    width = max(len(row["gate"]) for row in rows) if rows else 10
    with open(report, "w") as handle:
        handle.write("Clock gate activity on the locked bench's workload run\n\n")
        handle.write(f"design {design}, bench {bench_top} {' '.join(plusargs)}, Verilator, limits {args.limits}\n")
        handle.write("registers from Yosys read_slang and synth -flatten -noabc of the same RTL, every register kept "
                     f"(COEF_WIDTH {args.coef_width}), counted on each gated clock net\n")
        handle.write(f"run: {cycles['clk']} clk cycles, {cycles['hclk']} hclk cycles\n\n")
        handle.write(f"{'gate':<{width}}  {'clock':<5}  {'cycles':>7}  {'enabled':>7}  {'fraction':>8}  {'limit':>5}  "
                     f"{'registers':>9}  {'macros':>6}  {'register_cycles':>15}  result\n")
        for row in rows:
            limit = f"{row['limit']:.2f}" if row["limit"] is not None else "none"
            result = "missing" if row["limit"] is None else ("over" if row["fraction"] > row["limit"] else "ok")
            handle.write(f"{row['gate']:<{width}}  {row['clock']:<5}  {row['cycles']:>7}  {row['enabled']:>7}  "
                         f"{row['fraction']:>8.4f}  {limit:>5}  {row['registers']:>9}  {row['macros']:>6}  "
                         f"{row['register_cycles']:>15}  {result}\n")
        handle.write("\n")
        handle.write(f"gates: {len(rows)}, registers behind gates: {sum(row['registers'] for row in rows)}\n")
        handle.write(f"free-clock registers: {free['clk']} on clk, {free['hclk']} on hclk, "
                     f"{free_cycles} register-cycles\n")
        handle.write(f"gated register-cycles: {register_cycles - free_cycles} "
                     f"of {full_cycles - free_cycles} without gating\n")
        handle.write(f"clocked register-cycles: {register_cycles} of {full_cycles} without gating, "
                     f"fraction {ratio:.4f}, limit {limits[TOTAL]:.2f}\n")
        handle.write(f"result: {'FAIL' if failures else 'PASS'}, {len(failures)} failures\n")
        for text in failures:
            handle.write(f"  {text}\n")
    print(f"gating: wrote {report}")
    print(f"gating: clocked register-cycles {register_cycles} of {full_cycles} ({ratio:.4f}), "
          f"limit {limits[TOTAL]:.2f}, took {time.time() - started:.0f} s")
    if failures:
        print(f"gating: FAIL {len(failures)} failures")
        sys.exit(1)
    print("gating: PASS")


if __name__ == "__main__":
    main()
