# Scan shift simulation

import argparse
import fnmatch
import os
import re
import subprocess
import sys

CHAINS = {index: "clk" for index in range(7)} | {7: "hclk"}
SPARE_CYCLES = 200


def stop(text):
    print(f"scan: FAIL {text}")
    print("scan: stopped, nothing further can be judged")
    sys.exit(1)


def run(command, log, timeout, cwd=None):
    print(f"scan: running {' '.join(command[:2])} ...")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout,
                                cwd=cwd)
    except FileNotFoundError:
        stop(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-15:]))
        stop(f"{command[0]} failed (exit {result.returncode}), see {log}")
    return result.stdout


def read_chains(path):
    # One line 'chain N CLOCK scan_in[I] scan_out[O] LENGTH' per chain, then its flops from input to output
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    chains = {}
    current = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                stop(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "input": int(header.group(3)), "output": int(header.group(4)),
                               "length": int(header.group(5)), "flops": []}
        elif current is not None and re.fullmatch(r"\S+", line) and not line.startswith("chain"):
            chains[current]["flops"].append(line.replace("\\", ""))
        else:
            stop(f"{path}:{number}: cannot parse '{line}'")
    return chains


def read_flops(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    scan, plain = [], []
    for master, name in re.findall(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|\S+)\s*\(", open(path).read(), re.M):
        (scan if master.startswith("sg13g2_sdf") else plain).append(name.replace("\\", ""))
    return scan, plain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--clock-gate", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--off-chain", help="file of flops that stand off the chains on purpose, one a line")
    parser.add_argument("--spares", help="instance name patterns of spare flops, separated by spaces, which must stay off the chains")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    misses = []

    def miss(text):
        misses.append(text)
        print(f"scan: FAIL {text}")

    # Compare the chain list with the netlist
    chains = read_chains(args.chains)
    scan, plain = read_flops(args.netlist)
    print(f"scan: {args.netlist} has {len(scan)} scan flops and {len(plain)} other flops")
    if not scan:
        stop(f"no scan flops found in {args.netlist}")
    off_chain = []
    if args.off_chain:
        if not os.path.isfile(args.off_chain):
            stop(f"{args.off_chain} does not exist")
        for line in open(args.off_chain).read().splitlines():
            name = line.split("#")[0].strip()
            if name:
                off_chain.append(name)
        for name in off_chain:
            if name not in plain:
                miss(f"{name} is listed off the chains but is not a plain flop in the netlist")
        print(f"scan: {len(off_chain)} flops off the chains on purpose, listed in {args.off_chain}")
    plain = [name for name in plain if name not in off_chain]
    spares = []
    if args.spares:
        patterns = args.spares.split()
        spares = [name for name in scan if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        scan = [name for name in scan if name not in spares]
        print(f"scan: {len(spares)} spare scan flops match {len(patterns)} spare patterns, kept off the chains")
        if not spares:
            miss(f"no scan flop matches the spare pattern {args.spares}")
    if plain:
        miss(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    if sorted(chains) != sorted(CHAINS):
        miss(f"chains {sorted(chains)} listed, {sorted(CHAINS)} planned")
    listed = {}
    for index, chain in sorted(chains.items()):
        print(f"scan: chain {index} on {chain['clock']}, length {chain['length']}, {len(chain['flops'])} flops listed")
        if chain["length"] != len(chain["flops"]):
            miss(f"chain {index} gives length {chain['length']} but lists {len(chain['flops'])} flops")
        if CHAINS.get(index, chain["clock"]) != chain["clock"]:
            miss(f"chain {index} is on {chain['clock']}, planned on {CHAINS[index]}")
        if (chain["input"], chain["output"]) != (index, index):
            miss(f"chain {index} runs from scan_in[{chain['input']}] to scan_out[{chain['output']}]")
        for flop in chain["flops"]:
            listed.setdefault(flop, []).append(index)
    for flop in sorted(set(listed) & set(spares)):
        miss(f"spare flop {flop} is listed on chain {listed[flop][0]}")
    twice = [flop for flop, indexes in listed.items() if len(indexes) > 1]
    unknown = sorted(set(listed) - set(scan) - set(spares))
    unlisted = sorted(set(scan) - set(listed))
    for count, text, names in ((len(twice), "listed in more than one chain", twice),
                               (len(unknown), "listed but not in the netlist", unknown),
                               (len(unlisted), "in the netlist but on no chain", unlisted)):
        if count:
            miss(f"{count} flops {text}, for example {names[0]}")

    # Generate cell models from Liberty and stubs for the macros
    cells = os.path.join(args.out, "cells.v")
    stubs = os.path.join(args.out, "macros.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
        os.path.join(args.out, "cells.log"), args.timeout)
    run(["yosys", "-q", "-p", "; ".join(f"read_liberty -lib {path}" for path in args.macro_liberty)
         + f"; write_verilog -noattr -blackboxes {stubs}"], os.path.join(args.out, "macros.log"), args.timeout)
    if "module sg13g2_slgcp_1" in open(cells).read():
        stop("the Liberty models already hold sg13g2_slgcp_1, so the written model would clash")

    # Build the shift bench
    length = max((chain["length"] for chain in chains.values()), default=0)
    cycles = length + SPARE_CYCLES
    objects = os.path.join(args.out, "obj")
    run(["verilator", "--binary", "--timing", "-j", args.threads, "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--top-module", "scan_tb", "-Mdir", objects, "-o", "scan_tb",
         cells, stubs, args.clock_gate, args.netlist, args.bench], os.path.join(args.out, "verilator.log"), args.timeout)

    # Shift
    trace = os.path.join(args.out, "trace.txt")
    output = run([os.path.join(objects, "scan_tb"), f"+cycles={cycles}", f"+trace={trace}"],
                 os.path.join(args.out, "simulation.log"), args.timeout)
    print("\n".join(line for line in output.splitlines() if line.startswith("scan:")))
    if "scan: shift finished" not in output:
        stop("the simulation did not finish")
    rows = []
    for number, line in enumerate(open(trace).read().splitlines(), 1):
        fields = re.fullmatch(r"([0-9a-f]{2}) ([0-9a-f]{2})", line)
        if not fields:
            stop(f"{trace}:{number}: cannot parse '{line}'")
        rows.append((int(fields.group(1), 16), int(fields.group(2), 16)))
    if len(rows) != cycles:
        stop(f"{trace} has {len(rows)} cycles, {cycles} were shifted")

    # Find each chain's delay and compare the pattern
    results = []
    for index, chain in sorted(chains.items()):
        sent = [(row[0] >> chain["input"]) & 1 for row in rows]
        seen = [(row[1] >> chain["output"]) & 1 for row in rows]
        expected = chain["length"]
        wrong = sum(seen[t] != sent[t - expected] for t in range(expected, cycles))
        found = [delay for delay in range(1, cycles - SPARE_CYCLES // 2 + 1)
                 if all(seen[t] == sent[t - delay] for t in range(delay, cycles))]
        measured = found[0] if found else None
        results.append((index, chain["clock"], expected, measured, wrong, cycles - expected))
        text = f"chain {index}: length {expected} listed, {measured if measured else 'no'} shift delay found, " \
               f"{wrong} of {cycles - expected} bits wrong"
        print(f"scan: {text}")
        if wrong or measured != expected:
            miss(text)

    # Write the record
    report = os.path.join(args.out, "scan.rpt")
    with open(report, "w") as handle:
        handle.write("Scan shift simulation in Verilator, cells from Liberty functions, macros as stubs\n")
        handle.write(f"netlist {args.netlist}, chains {args.chains}, {cycles} shift cycles, test_mode 1, scan_en 1\n")
        handle.write(f"scan flops in the netlist {len(scan)}, other flops {len(plain)}, flops on a chain {len(listed)}, "
                     f"spare flops off the chains {len(spares)}\n\n")
        handle.write(f"{'chain':>5} {'clock':>6} {'listed':>7} {'measured':>9} {'wrong bits':>11} {'compared':>9}\n")
        for index, clock, expected, measured, wrong, compared in results:
            handle.write(f"{index:>5} {clock:>6} {expected:>7} {str(measured):>9} {wrong:>11} {compared:>9}\n")
        handle.write("\n" + ("\n".join(misses) if misses else "all passed") + "\n")
    print(f"scan: wrote {report}")
    if misses:
        print(f"scan: {len(misses)} misses")
        sys.exit(1)
    print("scan: passed, every chain shifts its pattern intact")


if __name__ == "__main__":
    main()
