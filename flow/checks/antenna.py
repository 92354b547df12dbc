# Antenna check on the final GDS, with the metal and gates inside the macros
#
# check_antennas judges an SRAM by its LEF alone, and the kit's antenna deck
# counts a driver or diode on a net at every layer once any metal joins it. This
# check writes a stricter copy of the kit's deck at run time, in which a
# diffusion counts at a layer only when the metal up to that layer joins it, and
# runs it on the whole GDS. It fails on any cumulative metal ratio above the
# bound (--metal-bound, 220 by default, the bound that this stricter reading
# allows), on any other rule of the deck that reports an item, and on any run or
# report that cannot be read. Every gate above the technology LEF's ratio of 200
# is listed, each with its first layer over it and its highest ratio.

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit deck's three lines that this copy changes, with what each becomes
EDITS = (
    ("diode flag", "put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("layer inputs", "{ var => eval(layer.to_s) },", "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("layer ratio", "\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
)
SCRIPT_DIR = re.compile(r"^( *)script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)$", re.M)

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
            + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
LEF_RATIO = 200.0
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def stop(text):
    print(f"antenna: FAIL {text}")
    print("antenna: stopped, nothing further can be judged")
    sys.exit(1)


def write_deck(kit_deck, path):
    # Copy the kit's deck with the three edits; each must match exactly once
    try:
        text = open(kit_deck).read()
    except OSError as error:
        stop(f"cannot read the kit's deck {kit_deck}: {error}")
    for name, old, new in EDITS:
        count = text.count(old)
        if count != 1:
            stop(f"the kit's deck {kit_deck} has {count} copies of its {name} line, expected one: {old}")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(lambda match: f"{match.group(1)}script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'", text)
    if count != 1:
        stop(f"the kit's deck {kit_deck} has {count} script_dir lines, expected one")
    with open(path, "w") as handle:
        handle.write(f"# Written by flow/checks/antenna.py from {kit_deck}: a diffusion counts at a layer only\n"
                     "# when the metal up to that layer joins it. Do not edit; the check writes it again.\n")
        handle.write(text)


def polygon_center(text):
    match = POLYGON.match(text)
    if not match:
        return None
    points = [tuple(float(value) for value in point.split(",")) for point in match.group(1).split(";")]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    # Categories and items of the report database
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the report {path}: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories.add(name.strip("'"))
    items = []
    items_node = root.find("items")
    if items_node is None:
        stop(f"{path} has no items section")
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        center = None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                try:
                    values[match.group(1)] = float(match.group(2))
                except ValueError:
                    stop(f"{path}: cannot parse the value '{text}' of an item of {category}")
            elif text.startswith("polygon:"):
                center = polygon_center(text)
                if center is None:
                    stop(f"{path}: cannot parse the polygon '{text}' of an item of {category}")
        multiplicity = int(item.findtext("multiplicity") or "1")
        items.append((category, cell, center, values, multiplicity))
    return categories, items


def instance_names(gds, top_name, centers):
    # The top cell's instance under each gate center, as cell name and origin
    try:
        import klayout.db as kdb
    except ImportError as error:
        stop(f"cannot import klayout.db to place the gates: {error}")
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        stop(f"cannot read {gds}: {error}")
    top = layout.cell(top_name)
    if top is None:
        stop(f"{gds} has no cell {top_name}")
    names = {}
    for center in centers:
        point = kdb.DBox(center[0] - 0.001, center[1] - 0.001, center[0] + 0.001, center[1] + 0.001)
        found = [f"{layout.cell(inst.cell_index).name} at ({inst.dtrans.disp.x:.2f}, {inst.dtrans.disp.y:.2f})"
                 for inst in top.each_overlapping_inst(point)]
        names[center] = "; ".join(sorted(found)) if found else "the top cell's own shapes"
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--metal-bound", type=float, default=220.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        stop(f"{args.gds} does not exist")
    # The deck opens a relative report path from the layout's folder, so every
    # path given to klayout is absolute.
    gds = os.path.abspath(args.gds)
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    deck = os.path.join(work, "strict_antenna.drc")
    database = os.path.join(work, "antenna.lyrdb")
    log = os.path.join(work, "antenna_deck.log")
    write_deck(args.kit_deck, deck)
    if os.path.exists(database):
        os.remove(database)

    # Run the deck
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={database}", "-rd", f"threads={args.threads}"]
    print(f"antenna: running {' '.join(command)}")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        stop(f"klayout exited with {result.returncode}, see {log}")
    if not os.path.isfile(database):
        stop(f"klayout wrote no report {database}, see {log}")

    # Read every rule's section and its items
    categories, items = read_report(database)
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        stop(f"{database} lacks the sections {', '.join(missing)}")

    gates = {}
    others = []
    for category, cell, center, values, multiplicity in items:
        rule, _, layer = category.partition("_")
        if rule == "Ant.b" and layer in METAL_RATIOS:
            key = (cell, center)
            ratio = values.get(METAL_RATIOS[layer])
            if ratio is None or center is None:
                stop(f"an item of {category} in {cell} gives no {METAL_RATIOS[layer]} or no polygon")
            first, highest, count = gates.get(key, (layer, 0.0, multiplicity))
            if METALS.index(layer) < METALS.index(first):
                first = layer
            gates[key] = (first, max(highest, ratio), max(count, multiplicity))
        else:
            others.append((category, cell, center, multiplicity))

    # Judge and report
    lines = [f"# Antenna check of {args.gds} with the stricter copy of the kit's deck (written by flow/checks/antenna.py)",
             f"# gates over the technology LEF's cumulative metal ratio of {LEF_RATIO:g}: verdict, the top cell's instance "
             "under the gate, the report's cell, gate center in um, "
             "first layer over it, highest cumulative ratio, copies"]
    places = instance_names(args.gds, args.top, [center for cell, center in gates]) if gates else {}
    over_bound = 0
    for (cell, (x, y)), (first, highest, count) in sorted(gates.items(), key=lambda entry: (-entry[1][1], entry[0])):
        if highest > args.metal_bound:
            over_bound += 1
        verdict = "FAIL" if highest > args.metal_bound else ("MISS" if highest > LEF_RATIO else "AT")
        lines.append(f"{verdict} gate in {places[(x, y)]}: {cell} ({x:.3f}, {y:.3f}) {first} {highest:.1f} x{count}")
    for category, cell, center, count in others:
        where = f"({center[0]:.3f}, {center[1]:.3f})" if center else "(no polygon)"
        lines.append(f"FAIL {category} {cell} {where} x{count}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(f"antenna: {line}")

    over_lef = sum(1 for first, highest, count in gates.values() if highest > LEF_RATIO)
    worst = max((highest for first, highest, count in gates.values()), default=0.0)
    highest = f"highest {worst:.1f}" if gates else f"none at {LEF_RATIO:g} or more, the deck's reporting floor"
    summary = (f"{len(gates)} gates flagged on cumulative metal, {over_lef} over {LEF_RATIO:g}, {over_bound} over "
               f"{args.metal_bound:g}, {highest}; {len(others)} items of other rules; report {args.report}")
    if over_bound or others:
        print(f"antenna: FAIL {summary}")
        sys.exit(1)
    print(f"antenna: PASS {summary}")


if __name__ == "__main__":
    main()
