#!/usr/bin/env python3
# Picture of an ECO's new cells on the released layout

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path


def stop(message):
    print(f"eco picture: error: {message}", file=sys.stderr)
    sys.exit(1)


# Collect the used spares from names, patterns or the lines of a metal ECO report
# A report line names a used spare after its function, as in
# "freeze_next: spare_g28_mux2_0 (sg13g2_mux2_1), ..." or "freeze: spare_g28_flop_0 at ...".
def used_spares(args, names):
    patterns = args.used.split() if args.used else []
    if args.used_file:
        try:
            lines = Path(args.used_file).read_text().splitlines()
        except OSError as error:
            stop(f"cannot read {args.used_file}: {error}")
        found = [match.group(1) for match in (re.match(r"^\S+: (\S+) (?:\(\S+\),|at )", line) for line in lines)
                 if match and fnmatch.fnmatch(match.group(1), args.spares or "*")]
        if not found:
            stop(f"{args.used_file} names no used spare matching '{args.spares or '*'}'")
        patterns += found
    used = set()
    for pattern in patterns:
        matched = fnmatch.filter(names, pattern)
        if not matched:
            stop(f"no instance in {args.db} matches the used spare '{pattern}'")
        used.update(matched)
    return used


def connections(block):
    pins = {}
    for inst in block.getInsts():
        pins[inst.getName()] = {iterm.getMTerm().getName(): (iterm.getNet().getName() if iterm.getNet() else None)
                                for iterm in inst.getITerms()}
    return pins


def wire_data(block):
    data = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            data[net.getName()] = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
    return data


def wire_shapes(odb, block, name):
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        return []
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            shapes.append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    return shapes


# Write the boxes of the macros, the released cells and the new cells
def dump(args):
    import odb

    if (args.used or args.used_file) and not args.spares:
        stop("--used and --used-file need --spares")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    release = odb.dbDatabase.create()
    odb.read_db(release, args.start)
    released = {inst.getName(): (inst.getMaster().getName(), inst.getLocation())
                for inst in release.getChip().getBlock().getInsts()}
    die = block.getDieArea()
    boxes = {"die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "macros": [], "cells": [], "new": [], "spares": []}
    used = set()
    if args.used or args.used_file:
        used = used_spares(args, [inst.getName() for inst in block.getInsts()])
        boxes.update({"idle": [], "used": []})
        print(f"eco picture: {len(used)} used spares: {' '.join(sorted(used))}")

    # Compare every pin's net and every net's wire with the start
    rewired = set()
    if args.rewiring:
        before = connections(release.getChip().getBlock())
        after = connections(block)
        rewired = {name for name, pins in after.items() if before.get(name) != pins}
        old_wires = wire_data(release.getChip().getBlock())
        new_wires = wire_data(block)
        changed = sorted(name for name, data in new_wires.items() if old_wires.get(name) != data)
        removed = sorted(name for name in old_wires if name not in new_wires)
        boxes.update({"rewired": [], "wires": [], "removed": [], "nets": changed, "unrouted": removed})

        # Keep the changed nets' routed shapes and the shapes that their wires lost
        for name in changed + removed:
            new_shapes = wire_shapes(odb, block, name)
            kept = {tuple(corners) for corners in new_shapes}
            boxes["wires"] += new_shapes
            boxes["removed"] += [corners for corners in wire_shapes(odb, release.getChip().getBlock(), name)
                                 if tuple(corners) not in kept]
        print(f"eco picture: {len(changed)} nets with changed wires, {len(boxes['wires'])} wire shapes, "
              f"{len(boxes['removed'])} shapes gone: {' '.join(changed)}")
        if removed:
            print(f"eco picture: {len(removed)} nets lost their wire: {' '.join(removed)}")
        spares = {name for name in rewired if fnmatch.fnmatch(name, args.spares or "")}
        if used and spares - used:
            print(f"eco picture: warning: spares with changed pins but not listed as used: "
                  f"{' '.join(sorted(spares - used))}")
        if used and used - spares:
            print(f"eco picture: warning: spares listed as used but with no changed pin: "
                  f"{' '.join(sorted(used - spares))}")

    # Sort every cell into its group
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if fnmatch.fnmatch(master, "sg13g2_fill*"):
            continue
        box = inst.getBBox()
        corners = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        name = inst.getName()
        if inst.getMaster().isBlock():
            boxes["macros"].append(corners)
        elif name in used:
            boxes["used"].append(corners)
        elif args.spares and fnmatch.fnmatch(name, args.spares):
            boxes["idle" if "idle" in boxes else "spares"].append(corners)
        elif released.get(name) != (master, inst.getLocation()):
            boxes["new"].append(corners)
        else:
            boxes["cells"].append(corners)
            if name in rewired:
                boxes["rewired"].append(corners)
    Path(args.boxes).write_text(json.dumps(boxes))
    print(f"eco picture: {len(boxes['new'])} new or changed cells, {len(boxes['spares'])} spare cells, "
          f"{len(boxes['cells'])} released cells")
    if "idle" in boxes:
        print(f"eco picture: {len(boxes['used'])} used and {len(boxes['idle'])} unused spare cells")
    if "rewired" in boxes:
        print(f"eco picture: {len(boxes['rewired'])} released cells with rewired pins")


# Draw the boxes, the new cells enlarged so that they show at the picture's scale
def draw(args):
    import klayout.db as db
    import klayout.lay as lay

    boxes = json.loads(Path(args.boxes).read_text())
    extras = [name for name in ("idle", "removed", "wires", "rewired", "used") if name in boxes]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    names = ("die", "macros", "cells", "spares", "new", *extras)
    if args.legend:
        names += ("legend",)
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}
    top.shapes(layers["die"]).insert(db.Box(*boxes["die"]))
    for name in ("macros", "cells", "removed", "wires"):
        for corners in boxes.get(name, []):
            top.shapes(layers[name]).insert(db.Box(*corners))
    grow = int(args.marker_um * 1000)
    sizes = {"spares": grow, "new": grow, "idle": grow, "rewired": grow, "used": grow * 3 // 2}
    for name in ("spares", "new", "idle", "rewired", "used"):
        for x0, y0, x1, y1 in boxes.get(name, []):
            centre_x, centre_y = (x0 + x1) // 2, (y0 + y1) // 2
            half = sizes[name]
            top.shapes(layers[name]).insert(db.Box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
    styles = {"die": ("#000000", 0, False), "macros": ("#3060c0", 1, True), "cells": ("#b0b0b0", 0, True),
              "spares": ("#10a040", 0, True), "new": ("#e02020", 0, True), "idle": ("#b8e0c4", 0, True),
              "removed": ("#000000", 1, True), "wires": ("#c000c0", 2, True), "rewired": ("#ff8c00", 1, True),
              "used": ("#e02020", 1, True), "legend": ("#000000", 0, True)}

    # Add a legend under the die, in rows no wider than the die
    if args.legend:
        die_x0, die_y0, die_x1, die_y1 = boxes["die"]
        height = (die_x1 - die_x0) // 70
        generator = db.TextGenerator.default_generator()
        magnification = height / 1000 / (generator.height() * generator.dbu())
        entries = [("macros", "macros"), ("cells", "released cells")]
        entries += [(name, text) for name, text in (("spares", "spare cells"), ("new", "new or changed cells"),
                                                    ("idle", "unused spare cells"), ("used", "spare cells used"),
                                                    ("rewired", "released cells with rewired pins"),
                                                    ("wires", "wires of changed nets"),
                                                    ("removed", "wires removed")) if boxes.get(name)]
        x = die_x0
        y = die_y0 - 3 * height
        for name, text in entries:
            label = generator.text(text, layout.dbu, magnification)
            if x > die_x0 and x + 3 * height + label.bbox().width() > die_x1:
                x = die_x0
                y -= 2 * height
            if name in ("wires", "removed"):
                middle = y + height // 2
                top.shapes(layers[name]).insert(db.Box(x, middle - height // 10, x + 2 * height, middle + height // 10))
            else:
                top.shapes(layers[name]).insert(db.Box(x, y, x + 2 * height, y + height))
            label.move(x + 3 * height, y)
            top.shapes(layers["legend"]).insert(label)
            x += 3 * height + label.bbox().width() + 2 * height
        print(f"eco picture: legend with {len(entries)} entries")

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).set_cell_name("eco")
    for name in names:
        colour, width, filled = styles[name]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name)}/0@{index + 1}"
        properties.frame_color = int(colour[1:], 16)
        properties.fill_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if filled else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    extent = top.bbox() if args.legend else db.Box(*boxes["die"])
    view.save_image(args.out, args.width, int(args.width * extent.height() / extent.width()))
    print(f"eco picture: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["dump", "draw"])
    parser.add_argument("--db")
    parser.add_argument("--start")
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--out")
    parser.add_argument("--spares", help="instance name pattern of spare cells, drawn apart")
    parser.add_argument("--used", help="names or patterns of the spare cells that the ECO used")
    parser.add_argument("--used-file", help="metal ECO report that names the spare cells used")
    parser.add_argument("--rewiring", action="store_true",
                        help="mark the released cells whose pins moved and draw the changed nets' wires")
    parser.add_argument("--legend", action="store_true")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--marker-um", type=float, default=4.0)
    args = parser.parse_args()
    if args.step == "dump":
        dump(args)
    else:
        draw(args)


if __name__ == "__main__":
    main()
