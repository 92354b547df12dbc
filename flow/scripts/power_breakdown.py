#!/usr/bin/env python3
# Power breakdown by unit, clock tree and register group

import argparse
import collections
import json
import re
import shlex
import sys
from pathlib import Path

UNITS = [
    "u_datapath.u_lane0.u_corrector",
    "u_datapath.u_lane0.u_hist",
    "u_datapath.u_lane0.u_window",
    "u_datapath.u_lane0",
    "u_datapath.u_lane1.u_corrector",
    "u_datapath.u_lane1.u_hist",
    "u_datapath.u_lane1.u_window",
    "u_datapath.u_lane1",
    "u_datapath.u_rebuild",
    "u_datapath",
    "u_regs",
    "u_bridge",
    "u_ahb",
    "u_core_reset",
]
TOP = "top level"
CLOCK_TREE = "clock tree"
SPARES = "spares"
PHYSICAL = "fill/tap/tie"
UNIT_ORDER = UNITS + [TOP, CLOCK_TREE, SPARES, PHYSICAL]
UNIT_NOTES = {"u_datapath.u_lane0": "own cells", "u_datapath.u_lane1": "own cells", "u_datapath": "rest"}
SPLITS = ["flops", "clock-tree cells", "clock gates", "other logic", "macros"]
FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
PINLESS_CELL = re.compile(r"^sg13g2_(fill|decap)")
ANONYMOUS = re.compile(r"^_\d+_$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\$\[\]]|\\.)+)\)" \{(\S+) (\S+)\}$')
TREE_COLUMNS = ["instance", "pin", "master", "clock", "level", "kind", "gate"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"power breakdown: {message}", flush=True)


def need(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# Read sign-off's figures
def read_report(path):
    try:
        report = json.loads(need(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures section")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or power.get("status") != "pass":
        fail(f"{path} has no passed power check")
    context = ""
    for item in power.get("items", []):
        if item.get("name") == "total":
            context = item.get("text", "")
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", context)
    if not match:
        fail(f"{path}: the power check's total item does not name the workload, mode and corner")
    return report, {"workload": match.group(1), "mode": match.group(2), "corner": match.group(3),
                    "workload_ns": power.get("figures", {}).get("workload_ns", {}).get("value")}


# Read the per-instance power table
def read_power(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path}: header is {header}, expected {POWER_COLUMNS}")
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                fail(f"{path}:{number_}: {len(fields)} fields, expected {len(POWER_COLUMNS)}")
            values = [number(text, f"{path}:{number_}") for text in fields[2:]]
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    if not rows:
        fail(f"{path} has no instances")
    return rows


# Read the pin activity that the power was computed with
# Keys are Tcl words in double quotes, so a backslash escapes the next character
# and a bare bracket or dollar sign would be a substitution that this reader
# cannot follow. The file ends with the loop that applies the activity.
def read_activity(path):
    pins = {}
    ports = {}
    lines = need(path).read_text().splitlines()
    applier = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), None)
    if applier is None:
        fail(f"{path} has no foreach loop that applies the activity")
    for number_, line in enumerate(lines[:applier], 1):
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}:{number_} does not parse: {line[:120]}")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        value = (number(match.group(2), f"{path}:{number_}"), number(match.group(3), f"{path}:{number_}"))
        if "." in key:
            instance, pin = key.rsplit(".", 1)
            pins.setdefault(instance, {})[pin] = value
        else:
            ports[key] = value
    if lines[-1].strip() != "}":
        fail(f"{path} ends inside the applying loop (last line '{lines[-1][:60]}')")
    return pins, ports


# Read the clock tree table
def read_tree(path):
    rows = []
    with open(need(path)) as handle:
        source = handle.readline().rstrip("\n")
        if not source.startswith("# clock tree of "):
            fail(f"{path} does not begin with the line that names its database")
        header = handle.readline().rstrip("\n").split("\t")
        if header != TREE_COLUMNS:
            fail(f"{path}: header is {header}, expected {TREE_COLUMNS}")
        for number_, line in enumerate(handle, 3):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TREE_COLUMNS):
                fail(f"{path}:{number_}: {len(fields)} fields, expected {len(TREE_COLUMNS)}")
            row = dict(zip(TREE_COLUMNS, fields))
            if not row["level"].isdigit() or row["kind"] not in {"buffer", "load", "diode", "gate", "register", "macro"}:
                fail(f"{path}:{number_}: bad level or kind in '{line.strip()}'")
            row["level"] = int(row["level"])
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    for clock in ("clk", "hclk"):
        if not any(row["clock"] == clock and row["kind"] == "register" for row in rows):
            fail(f"{path} has no register of clock {clock}")
    return rows, source.removeprefix("# clock tree of ")


# Read the netlist's connectivity
def read_netlist(path):
    text = need(path).read_text()
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail(f"{path} has no module")
    body = text[start:end]

    def plain(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    name_token = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
    cell = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({name_token})\s*\((.*)\)\s*$", re.S)
    connection = re.compile(rf"\.({name_token})\s*\(\s*(\{{[^}}]*\}}|{name_token}|[^()\s]*)\s*\)", re.S)
    outputs = set()
    instances = {}
    for statement in body.split(";"):
        declaration = re.match(r"^\s*(input|output|wire|inout)\s+(\[\d+:\d+\]\s*)?(.+)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "output":
                name = plain(declaration.group(3))
                if declaration.group(2):
                    high, low = map(int, re.findall(r"\d+", declaration.group(2)))
                    outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    outputs.add(name)
            continue
        match = cell.match(statement)
        if not match or match.group(1) in {"module", "assign"}:
            continue
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            nets = nets.strip("{}")
            pins[plain(pin)] = [plain(net) for net in re.findall(rf"{name_token}", nets + " ")]
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"{path} has no cell instances")
    return instances, outputs


def is_output_pin(master, pin):
    return pin in OUTPUT_PINS or (master.startswith("RM_") and "_DOUT" in pin)


def fixed_unit(name, cell, tree_kind):
    if tree_kind in {"buffer", "load"}:
        return CLOCK_TREE
    if name.startswith("spare_"):
        return SPARES
    if PHYSICAL_CELL.match(cell):
        return PHYSICAL
    if "." in name:
        for unit in UNITS:
            if name.startswith(unit + "."):
                return unit
        fail(f"{name} lies in no known unit (prefix {name.split('.')[0]})")
    if cell.startswith("sg13g2_sdf") and not ANONYMOUS.match(name):
        return TOP
    return None


# Give each cell without a unit of its own the unit of the cells it feeds
# The walk goes backwards from every placed unit's inputs, one logic level at a
# time, and a cell takes the unit that most of its nearest loads belong to.
def attribute(instances, outputs, power, tree_kind):
    driver = {}
    unit = {}
    for name, (master, pins) in instances.items():
        if name not in power:
            fail(f"netlist instance {name} is not in instances.tsv")
        for pin, nets in pins.items():
            if is_output_pin(master, pin):
                for net in nets:
                    driver[net] = name
        found = fixed_unit(name, power[name]["cell"], tree_kind.get(name))
        if found:
            unit[name] = found
    open_cells = {name for name in instances if name not in unit}
    votes = collections.defaultdict(collections.Counter)
    for net in outputs:
        if net in driver and driver[net] in open_cells:
            votes[driver[net]][TOP] += 1
    for name, found in unit.items():
        if found in {SPARES, PHYSICAL, CLOCK_TREE}:
            continue
        master, pins = instances[name]
        for pin, nets in pins.items():
            if not is_output_pin(master, pin):
                for net in nets:
                    if driver.get(net) in open_cells:
                        votes[driver[net]][found] += 1
    depth = 0
    while votes:
        depth += 1
        placed = {}
        for name, counter in votes.items():
            placed[name] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
        unit.update(placed)
        open_cells -= placed.keys()
        votes = collections.defaultdict(collections.Counter)
        for name, found in placed.items():
            master, pins = instances[name]
            for pin, nets in pins.items():
                if not is_output_pin(master, pin):
                    for net in nets:
                        if driver.get(net) in open_cells:
                            votes[driver[net]][found] += 1
    attributed = len(instances) - len(open_cells) - sum(1 for name in instances
                                                        if fixed_unit(name, power[name]["cell"], tree_kind.get(name)))
    for name in open_cells:
        unit[name] = TOP
    return unit, attributed, len(open_cells), depth


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    while True:
        stripped = re.sub(r"\[\d+\]$", "", base)
        if stripped == base:
            break
        base = stripped
    base = re.sub(r"_reg$", "", base)
    return "unnamed flops" if ANONYMOUS.match(base) else base


def unit_label(name):
    if not name.startswith("u_"):
        return "top-level registers and logic" if name == TOP else name
    return f"``{name}``" + (f", {UNIT_NOTES[name]}" if name in UNIT_NOTES else "")


def table(out, header, rows, widths=None):
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    if widths:
        out.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    out.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            out.append(f"   {'*' if index == 0 else ' '} - {cell}")
    out.append("")


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--tree", required=True, help="table from flow/scripts/clock_levels.tcl")
    parser.add_argument("--idle", action="append", default=[], help="idle estimate from flow/scripts/idle_power.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--top-groups", type=int, default=60)
    args = parser.parse_args()
    signoff = Path(args.signoff)
    if not signoff.is_dir():
        fail(f"{signoff} is not a folder")

    # Read the inputs
    say(f"reading {signoff / 'report.json'}")
    report, context = read_report(signoff / "report.json")
    figures = report["figures"]
    say(f"reading {signoff / 'power/instances.tsv'}")
    power = read_power(signoff / "power/instances.tsv")
    say(f"reading {signoff / 'activity/activity.tcl'}")
    activity, ports = read_activity(signoff / "activity/activity.tcl")
    say(f"reading {args.tree}")
    tree, tree_database = read_tree(Path(args.tree))
    say(f"reading {signoff / 'layout/final.v'}")
    instances, outputs = read_netlist(signoff / "layout/final.v")
    say(f"{len(power)} instances, {sum(len(pins) for pins in activity.values())} pin activities, "
        f"{len(tree)} tree rows, {len(instances)} netlist cells")

    # Check that every instance has its pins' activity
    pin_sets = collections.defaultdict(set)
    for name, row in power.items():
        pin_sets[row["cell"]].update(activity.get(name, {}))
    for name, row in power.items():
        if PINLESS_CELL.match(row["cell"]):
            continue
        have = set(activity.get(name, {}))
        if not have:
            fail(f"{name} ({row['cell']}) has no pin activity in activity.tcl")
        if have != pin_sets[row["cell"]]:
            fail(f"{name} ({row['cell']}) has no activity for {', '.join(sorted(pin_sets[row['cell']] - have))}")
    extra = [name for name in activity if name not in power]
    if extra:
        fail(f"activity.tcl names {len(extra)} instances that instances.tsv lacks, first {extra[0]}")
    if set(instances) != {name for name, row in power.items() if not PINLESS_CELL.match(row["cell"])}:
        fail("the netlist's cells and instances.tsv's cells with pins differ")

    # Check the totals against sign-off
    total = sum(row["total"] for row in power.values())
    if abs(total * 1e3 - figures["power_mw"]) > 0.005 * figures["power_mw"]:
        fail(f"instances.tsv sums to {total * 1e3:.3f} mW, report.json gives {figures['power_mw']:.3f} mW")

    # Clock frequencies from the ports' activity
    frequency = {}
    for clock in ("clk", "hclk"):
        if clock not in ports or ports[clock][0] <= 0:
            fail(f"activity.tcl has no toggle rate for the clock port {clock}")
        frequency[clock] = ports[clock][0] / 2
    say(f"clk {frequency['clk'] / 1e6:.2f} MHz, hclk {frequency['hclk'] / 1e6:.2f} MHz from the ports' activity")

    # Join the tree to the power table
    tree_kind = {}
    sink_clock = {}
    sink_gate = {}
    for row in tree:
        if row["instance"] not in power:
            fail(f"tree instance {row['instance']} is not in instances.tsv")
        if row["kind"] in {"buffer", "load", "gate"}:
            tree_kind[row["instance"]] = row["kind"]
        else:
            sink_clock[row["instance"]] = row["clock"]
            sink_gate[row["instance"]] = row["gate"]

    # Place every instance in a unit
    say("attributing cells without a hierarchical name")
    unit, attributed, unplaced, depth = attribute(instances, outputs, power, tree_kind)
    for name, row in power.items():
        if name not in unit:
            unit[name] = fixed_unit(name, row["cell"], tree_kind.get(name)) or TOP
    say(f"{attributed} cells attributed in {depth} levels, {unplaced} feed no unit and stay at the top level")

    def split_of(name):
        cell = power[name]["cell"]
        if cell.startswith("sg13g2_sdf"):
            return "flops"
        if tree_kind.get(name) in {"buffer", "load"}:
            return "clock-tree cells"
        if cell == "sg13g2_slgcp_1":
            return "clock gates"
        if cell.startswith("RM_"):
            return "macros"
        return "other logic"

    by_unit = collections.defaultdict(lambda: collections.Counter())
    counts = collections.Counter()
    for name, row in power.items():
        by_unit[unit[name]][split_of(name)] += row["total"]
        counts[unit[name]] += 1

    # Registers and their groups
    groups = {}
    off_tree = []
    for name, row in power.items():
        if not row["cell"].startswith("sg13g2_sdf"):
            continue
        pins = activity[name]
        if name not in sink_clock:
            if unit[name] != SPARES:
                fail(f"register {name} is not on the clock tree table")
            off_tree.append(name)
            continue
        clock = sink_clock[name]
        key = (unit[name], register_group(name))
        group = groups.setdefault(key, {"flops": 0, "power": 0.0, "clock": set(), "gate": set(),
                                        "clocked": [], "loads": []})
        group["flops"] += 1
        group["power"] += row["total"]
        group["clock"].add(clock)
        group["gate"].add(sink_gate[name])
        group["clocked"].append(pins["CLK"][0] / 2 / frequency[clock])
        group["loads"].append(pins["Q"][0] / frequency[clock])
    for key, group in groups.items():
        if len(group["clock"]) > 1:
            fail(f"register group {key[1]} has flops on both clocks")

    # Write the report
    out = [args.title, "=" * len(args.title), ""]
    command = " ".join(shlex.quote(part) for part in sys.argv)
    out += [f"This file was generated by ``flow/scripts/power_breakdown.py`` from the sign-off run folder "
            f"``{signoff}`` at the {context['corner']} corner (mode {context['mode']}, workload "
            f"{context['workload']}, {context['workload_ns']:.0f} ns), with the clock tree table written by "
            f"``flow/scripts/clock_levels.tcl`` from ``{tree_database}``. The command was::", "",
            f"   python3 {command}", ""]
    out += ["The power is OpenSTA's per-instance power of sign-off, and the activity is the one that sign-off "
            "annotated on every pin from the gate-level workload simulation. The simulation has no cell delays, "
            "so glitch power is left out. The clock frequencies are taken from the clock ports' activity "
            f"(clk {frequency['clk'] / 1e6:.2f} MHz, hclk {frequency['hclk'] / 1e6:.2f} MHz).", ""]

    out += ["Sign-off groups", "---------------", ""]
    table(out, ["Group", "mW"], [[name.replace("_power_mw", "").replace("power_mw", "total"),
                                  f"{figures[name]:.3f}"] for name in FIGURES])
    out += [f"The instance table sums to {total * 1e3:.3f} mW. The clock ports' own nets have no driving "
            "cell and are not counted.", ""]

    out += ["Power by unit", "-------------", ""]
    out += ["Registers, macros and clock gates belong to the unit of their hierarchical name, and the sub-units of "
            "a lane are listed under it. The synthesized logic, the repair buffers and the ECO cells carry no "
            "hierarchical name. Each of them is placed in the unit of the cells that it feeds, found by walking "
            "back from every unit's inputs one logic level at a time, and takes the unit that most of its nearest "
            f"loads belong to. That placed {attributed} cells, and {unplaced} cells that feed no unit are counted at "
            "the top level. The clock tree unit holds every buffer, inverter and dummy load of the tree table.", ""]
    rows = []
    for name in UNIT_ORDER:
        if name not in by_unit:
            continue
        split = by_unit[name]
        rows.append([unit_label(name), counts[name],
                     mw(sum(split.values())), f"{100 * sum(split.values()) / total:.1f}"]
                    + [mw(split[column]) for column in SPLITS])
    lane_totals = []
    for lane in ("u_datapath.u_lane0", "u_datapath.u_lane1"):
        members = [name for name in by_unit if name == lane or name.startswith(lane + ".")]
        lane_totals.append((lane, sum(sum(by_unit[name].values()) for name in members)))
    table(out, ["Unit", "Cells", "mW", "%"] + SPLITS, rows)
    out += ["The lanes' totals with their sub-units are " + " and ".join(
        f"{mw(value)} mW (``{lane}``)" for lane, value in lane_totals) + ".", ""]

    out += ["Clock tree", "----------", ""]
    out += ["The level of a cell is its count of tree cells from the clock port, so the first buffer is level 1, "
            "and a clock gate counts as one level. A dummy load is an inverter or buffer that the tree builder "
            "hung on a net for balance, with its output driving nothing. A cell's switching power is the power "
            "that charges its output net, which is the wire and the clock pins that it drives. The instance table "
            "holds no capacitance, so the wire and pin shares of it are not separated here.", ""]
    levels = collections.defaultdict(lambda: collections.Counter())
    for row in tree:
        key = (row["clock"], row["level"])
        if row["kind"] in {"buffer", "load", "gate"}:
            levels[key][row["kind"]] += 1
            levels[key][row["kind"] + "_w"] += power[row["instance"]]["total"]
            levels[key][row["kind"] + "_switching"] += power[row["instance"]]["switching"]
        else:
            levels[key]["sinks"] += 1
    rows = []
    for key in sorted(levels):
        level = levels[key]
        rows.append([key[0], key[1], level["buffer"], mw(level["buffer_w"]), mw(level["buffer_switching"]),
                     level["load"], mw(level["load_w"]), level["gate"], mw(level["gate_w"]), level["sinks"]])
    table(out, ["Clock", "Level", "Buffers", "mW", "Of it switching", "Dummy loads", "mW", "Gates", "mW",
                "Clock pins"], rows)
    rows = []
    tree_sum = collections.Counter()
    for clock in ("clk", "hclk"):
        members = [row for row in tree if row["clock"] == clock and row["kind"] in {"buffer", "load", "gate"}]
        for kind in ("buffer", "load", "gate"):
            for part in ("internal", "switching", "leakage", "total"):
                tree_sum[(clock, kind, part)] = sum(power[row["instance"]][part] for row in members
                                                    if row["kind"] == kind)
        rows.append([clock, sum(1 for row in members if row["kind"] == "buffer"),
                     mw(tree_sum[(clock, "buffer", "internal")]), mw(tree_sum[(clock, "buffer", "switching")]),
                     sum(1 for row in members if row["kind"] == "load"), mw(tree_sum[(clock, "load", "total")]),
                     mw(sum(tree_sum[(clock, kind, "total")] for kind in ("buffer", "load", "gate")))])
    table(out, ["Clock", "Buffers", "Internal mW", "Switching mW (nets)", "Dummy loads", "mW", "Tree total mW"],
          rows)
    tree_total = sum(value for (clock, kind, part), value in tree_sum.items() if part == "total")
    out += [f"The tree cells and clock gates together draw {tree_total * 1e3:.3f} mW, against sign-off's clock "
            f"group of {figures['clock_power_mw']:.3f} mW.", ""]
    rows = []
    for row in tree:
        if row["kind"] != "gate":
            continue
        name = row["instance"]
        below = sum(1 for other in tree if other["gate"] == name and other["kind"] in {"register", "macro"})
        gclk = activity[name].get("GCLK", (None,))[0]
        if gclk is None:
            fail(f"clock gate {name} has no GCLK activity")
        rows.append([f"``{name}``", row["clock"], row["level"], below, mw(power[name]["total"]),
                     f"{gclk / 2 / frequency[row['clock']]:.3f}"])
    table(out, ["Clock gate", "Clock", "Level", "Clock pins below", "mW", "Enabled cycles"], rows)

    out += ["Register groups", "---------------", ""]
    out += ["A group is a register's name with its bit index, ``_reg`` and any cell-type suffix taken off. "
            "The clocked fraction is the CLK pin's toggle rate over twice the clock frequency of the flop's "
            "domain, which is below 1 behind a clock gate. The load fraction is a Q pin's toggle rate over the "
            "clock frequency, given for the group's most active bit and as the mean over its bits. A load of an "
            "equal value does not toggle Q, so both are lower bounds of the fraction of cycles in which the "
            f"group loads. The table lists the {args.top_groups} groups of highest power.", ""]
    ordered = sorted(groups.items(), key=lambda item: -item[1]["power"])
    rows = []
    for (owner, name), group in ordered[:args.top_groups]:
        gate = group["gate"].pop() if len(group["gate"]) == 1 else "mixed"
        clocked = sum(group["clocked"]) / len(group["clocked"])
        rows.append([f"``{name}``", next(iter(group["clock"])), gate.replace("free", "none"), group["flops"],
                     mw(group["power"]), f"{clocked:.3f}", f"{max(group['loads']):.4f}",
                     f"{sum(group['loads']) / len(group['loads']):.4f}"])
        group["gate"].add(gate)
    table(out, ["Group", "Clock", "Gate above", "Flops", "mW", "Clocked", "Load, top bit", "Load, mean"], rows)

    rows = []
    for name in UNIT_ORDER:
        members = [group for (owner, _), group in groups.items() if owner == name]
        if not members:
            continue
        flops = sum(group["flops"] for group in members)
        clocked = [value for group in members for value in group["clocked"]]
        loads = [value for group in members for value in group["loads"]]
        quiet = sum(1 for value in loads if value == 0)
        rows.append([unit_label(name), len(members), flops,
                     mw(sum(group["power"] for group in members)),
                     f"{sum(clocked) / len(clocked):.3f}", f"{sum(loads) / len(loads):.4f}", quiet])
    table(out, ["Unit", "Groups", "Flops", "mW", "Clocked, mean", "Load, mean", "Flops whose Q never toggles"],
          rows)
    out += [f"The {len(off_tree)} spare flip-flops off the clock tree are left out of the groups. They draw "
            f"{sum(power[name]['total'] for name in off_tree) * 1e3:.3f} mW in all.", ""]

    if args.idle:
        out += ["Idle estimate", "-------------", ""]
        out += ["The idle estimates were written by ``flow/scripts/idle_power.tcl``. The clocks run at their "
                "periods of the mode's constraints, and every other input, every register output, every macro "
                "output and every tie cell is held still, so no hit and no transfer is in flight. OpenSTA then "
                "propagates the held values as duties through the logic, and the duties decide whether the clock "
                "gates and the SRAM enables are open. Each estimate names the state that it holds. Neither is a "
                "simulation.", ""]
        for path in args.idle:
            text = need(Path(path)).read_text()
            idle = {}
            notes = []
            for line in text.splitlines():
                if line.startswith("# "):
                    notes.append(line[2:])
                match = re.match(r"^(total|sequential|combinational|clock|macro|pad)\t(\S+)\t(\S+)\t(\S+)\t(\S+)$",
                                 line)
                if match:
                    idle[match.group(1)] = [number(value, path) for value in match.groups()[1:]]
            if not {"clock", "sequential", "combinational", "macro", "total"} <= set(idle) \
                    or not notes or "estimate" not in notes[0]:
                fail(f"{path} lacks the groups or the estimate mark of idle_power.tcl")
            held = next((note for note in notes if note.startswith("held duties")), "held duties not named")
            out += [f"Estimate of ``{path}``, {held}.", ""]
            out += [f"{note[0].upper()}{note[1:]}." for note in notes if "keep the clock" in note or
                    note.startswith("database")]
            out += [""]
            table(out, ["Group", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Workload mW"],
                  [[group] + [f"{value * 1e3:.3f}" for value in idle[group]]
                   + [f"{figures['power_mw' if group == 'total' else group + '_power_mw']:.3f}"]
                   for group in ("clock", "sequential", "combinational", "macro", "total")])

    Path(args.out).write_text("\n".join(out).rstrip() + "\n")
    say(f"wrote {args.out}: {len(by_unit)} units, {len(groups)} register groups, "
        f"tree {tree_total * 1e3:.3f} mW of {total * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
