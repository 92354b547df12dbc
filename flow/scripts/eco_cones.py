#!/usr/bin/env python3
# Functional ECO cones

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"eco cones: error: {message}", file=sys.stderr)
    sys.exit(1)


# Find the sequential cells of a Liberty file
# A cell with an ff, latch or statetable group, or a clock gate, holds state.
def sequential_cells(liberty_files):
    names = set()
    for path in liberty_files:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M) or "clock_gating_integrated_cell" in body:
                names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the new netlist as Yosys JSON")
    parser.add_argument("--top", default="coypu_hcu")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--endpoints", required=True, help="file of INSTANCE/PIN lines whose fan-in changes")
    parser.add_argument("--new-registers", required=True, help="file of register instances that the ECO adds")
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def names(path):
        lines = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
        return [line for line in lines if line]

    endpoints = names(args.endpoints)
    new_registers = names(args.new_registers)
    sequential = sequential_cells(args.liberty)
    if not sequential:
        fail("no sequential cells found in the Liberty files")
    tie_values = {args.tie_high: "1", args.tie_low: "0"}

    # Read the netlist
    design = json.loads(Path(args.netlist).read_text())
    if args.top not in design["modules"]:
        fail(f"top {args.top} not in {args.netlist}")
    module = design["modules"][args.top]
    cells = module["cells"]
    print(f"eco cones: {len(cells)} cells in {args.netlist}")

    # Map each bit to its driver
    drivers = {}
    for port, body in module["ports"].items():
        if body["direction"] == "input":
            for index, bit in enumerate(body["bits"]):
                name = port if len(body["bits"]) == 1 else f"{port}[{index}]"
                drivers[bit] = ("port", name)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if not directions:
            fail(f"cell {name} ({cell['type']}) has no pin directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] != "output":
                continue
            for bit in bits:
                if bit in ("0", "1", "x", "z"):
                    fail(f"output {name}/{pin} is tied to a constant")
                if bit in drivers:
                    fail(f"bit {bit} has two drivers")
                drivers[bit] = ("cell", name, pin)

    def pin_bit(name, pin):
        if name not in cells:
            fail(f"{name} is not in the new netlist")
        bits = cells[name]["connections"].get(pin)
        if bits is None or len(bits) != 1:
            fail(f"{name}/{pin} is not a one-bit pin")
        return bits[0]

    # Describe the source of a bit outside the copied cells
    def source(bit):
        if bit in ("0", "1"):
            return f"const:{bit}"
        if bit not in drivers:
            fail(f"bit {bit} has no driver")
        driver = drivers[bit]
        if driver[0] == "port":
            return f"port:{driver[1]}"
        _, name, pin = driver
        cell_type = cells[name]["type"]
        if cell_type in tie_values:
            return f"const:{tie_values[cell_type]}"
        return None

    # Walk each fan-in cone back to registers, macros, clock gates, ports and constants
    copied = []
    seen = set()
    net_names = {}

    def net_of(bit):
        if bit not in net_names:
            net_names[bit] = f"{args.prefix}_net_{len(net_names)}"
        return net_names[bit]

    def visit(bit):
        known = source(bit)
        if known is not None:
            return known
        _, name, pin = drivers[bit]
        cell_type = cells[name]["type"]
        if cell_type in sequential or cell_type.startswith("RM_"):
            if name in new_registers:
                return f"net:{net_of(bit)}"
            return f"pin:{name}/{pin}"
        if name not in seen:
            seen.add(name)
            connections = {}
            for cell_pin, bits in sorted(cells[name]["connections"].items()):
                if cells[name]["port_directions"][cell_pin] == "output":
                    connections[cell_pin] = f"net:{net_of(bits[0])}"
                else:
                    connections[cell_pin] = visit(bits[0])
            copied.append({"name": f"{args.prefix}_{len(copied)}", "source": name, "master": cell_type,
                           "pins": connections})
        return f"net:{net_of(bit)}"

    # Add the new registers
    registers = []
    for name in new_registers:
        if name not in cells:
            fail(f"new register {name} is not in the new netlist")
        cell = cells[name]
        if cell["type"] not in sequential:
            fail(f"new register {name} is a {cell['type']}, not a register")
        connections = {}
        siblings = {}
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] == "output":
                connections[pin] = f"net:{net_of(bits[0])}"
                continue
            if pin in ("CLK", "RESET_B", "SET_B"):
                # Take the clock and reset from registers that share them
                sharing = sorted(other for other, body in cells.items()
                                 if other != name and other not in new_registers
                                 and body["type"] in sequential and body["connections"].get(pin) == bits)
                if not sharing:
                    fail(f"no register shares {name}/{pin}")
                connections[pin] = "sibling"
                siblings[pin] = sharing
                continue
            connections[pin] = visit(bits[0])
        registers.append({"name": name, "master": cell["type"], "pins": connections, "siblings": siblings})

    # Copy the cones of the changed endpoints
    changed = []
    for endpoint in endpoints:
        name, pin = endpoint.rsplit("/", 1)
        changed.append({"pin": endpoint, "from": visit(pin_bit(name, pin))})

    # Write the patch
    patch = {"netlist": args.netlist, "sequential": sorted(sequential), "cells": copied, "registers": registers,
             "endpoints": changed,
             "nets": sorted(net_names.values(), key=lambda text: int(text.rsplit("_", 1)[1]))}
    Path(args.out).write_text(json.dumps(patch, indent=1) + "\n")
    masters = {}
    for cell in copied:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco cones: {len(changed)} endpoints, {len(registers)} new registers, {len(copied)} copied cells, "
          f"{len(net_names)} nets")
    for master, count in sorted(masters.items()):
        print(f"eco cones:   {count:4d} {master}")
    print(f"eco cones: wrote {args.out}")


if __name__ == "__main__":
    main()
