# Floorplan targets check

import argparse
import fnmatch
import math
import os
import re
import sys

import odb

# Floorplan targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
MARGIN = 20.0
CHANNEL = (20.0, 30.0)
MIN_FREE_EDGE = 100.0
# On a kept outline a coefficient table may stand this far from the east core
# edge, so that its west edge clears a TopMetal1 supply strap.
EAST_GAP_KEPT_OUTLINE = 10.0
SIGNAL_LAYERS = ("Metal2", "Metal5")
TOP_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopMetal2", "TopVia2")
PIN_LAYERS = ("Metal2", "Metal3")
LANES = (0, 1)
ROW = ("u_hist_ram", "u_ctab_ram0", "u_ctab_ram1")
COEFFICIENTS = "u_coef_ram"
NORTH_PORTS = ("hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hrdata*",
               "hreadyout", "hresp", "irq")
SOUTH_PORTS = ("rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*")
SETTINGS = {"floorplan(utilization)": UTILIZATION, "floorplan(aspect)": ASPECT, "floorplan(margin)": MARGIN,
            "floorplan(min_free_edge)": MIN_FREE_EDGE}

misses = []


def report(ok, text):
    print(f"floorplan check: {'pass' if ok else 'FAIL'} {text}")
    if not ok:
        misses.append(text)


def stop(text):
    print(f"floorplan check: FAIL {text}")
    print("floorplan check: stopped, nothing further can be judged")
    sys.exit(1)


def read_block(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"{path} holds no design")
    return db.getChip().getBlock()


def read_settings(path):
    settings = {}
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for line in text.splitlines():
        sourced = re.match(r"^source\s+(\S+)\s*$", line)
        if sourced:
            settings.update(read_settings(sourced.group(1)))
            continue
        match = re.match(r"^set\s+(\S+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def box(shape, dbu):
    return (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_side(inst, dbu):
    # Side of the macro that holds its signal pins, as placed
    outline = box(inst.getBBox(), dbu)
    ys = []
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        found, _, y = iterm.getAvgXY()
        if found:
            ys.append(y / dbu)
    if not ys:
        return None
    middle = sum(ys) / len(ys)
    return "south" if middle < (outline[1] + outline[3]) / 2 else "north"


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--reference", help="a floorplan whose outline and pins the design must keep")
    args = parser.parse_args()

    # Read the databases and the flow's settings
    print(f"floorplan check: reading {args.db}")
    block = read_block(args.db)
    floorplan = read_block(args.floorplan)
    settings = read_settings(args.setup)
    dbu = block.getDbUnitsPerMicron()
    for name, target in SETTINGS.items():
        if name not in settings:
            stop(f"{args.setup} does not set {name}")
        report(abs(float(settings[name]) - target) < 1e-9, f"setting {name} = {settings[name]} (target {target})")

    # Outline and utilization at the floorplan
    die = box(block.getDieArea(), dbu)
    core = box(block.getCoreArea(), dbu)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"floorplan check: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    report(abs(core_width / core_height - ASPECT) <= ASPECT_TOLERANCE,
           f"core ratio {core_width / core_height:.4f} (target {ASPECT} +-{ASPECT_TOLERANCE})")
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])
    report(all(MARGIN <= margin <= MARGIN + 4.0 for margin in margins),
           "core margins " + ", ".join(f"{margin:.2f}" for margin in margins) + f" um (target {MARGIN})")
    floorplan_core = box(floorplan.getCoreArea(), floorplan.getDbUnitsPerMicron())
    report(floorplan_core == core, "core matches the floorplan database")
    cell_area = macro_area = 0.0
    fdbu = floorplan.getDbUnitsPerMicron()
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / fdbu / fdbu
        if master.isBlock():
            macro_area += size
        else:
            cell_area += size
    if cell_area == 0 or macro_area == 0:
        stop(f"{args.floorplan} has no cells or no macros")
    utilization = (cell_area + macro_area) / area(floorplan_core)
    if args.reference:
        reference = read_block(args.reference)
        rdbu = reference.getDbUnitsPerMicron()
        report(box(reference.getDieArea(), rdbu) == die and box(reference.getCoreArea(), rdbu) == core,
               f"die and core equal to {args.reference}")
        print(f"floorplan check: utilization at the floorplan {100 * utilization:.2f}% (cells {cell_area:.0f} um2, "
              f"macros {macro_area:.0f} um2, not held to a target on a kept outline)")
        pin_misses = []
        for reference_bterm in reference.getBTerms():
            if reference_bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = reference_bterm.getName()
            bterm = block.findBTerm(name)
            expected = sorted((shape.getTechLayer().getName(), box(shape, rdbu))
                              for pin in reference_bterm.getBPins() for shape in pin.getBoxes())
            found = [] if bterm is None else sorted((shape.getTechLayer().getName(), box(shape, dbu))
                                                    for pin in bterm.getBPins() for shape in pin.getBoxes())
            if found != expected:
                pin_misses.append(name)
        report(not pin_misses, f"every signal pin as in {args.reference}"
               + (f": {len(pin_misses)} differ, such as {', '.join(pin_misses[:4])}" if pin_misses else ""))
    else:
        report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"utilization at the floorplan {100 * utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
               f"target {100 * UTILIZATION:.0f}% +-{100 * UTILIZATION_TOLERANCE:.0f})")
    placed_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()) / dbu / dbu
    print(f"floorplan check: utilization as placed {100 * placed_area / area(core):.2f}% (not held to a target)")

    # Macros by name
    macros = {}
    for lane in LANES:
        for unit in (*ROW, COEFFICIENTS):
            name = f"u_datapath.u_lane{lane}.{unit}.u_macro"
            inst = block.findInst(name)
            if inst is None or not inst.getMaster().isBlock():
                stop(f"macro {name} not found")
            macros[lane, unit] = inst
    others = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock() and inst not in macros.values()]
    report(not others, f"no macros beyond the eight planned ({', '.join(others) or 'none'})")

    # Macros inside the core, fixed, apart
    for inst in macros.values():
        outline = box(inst.getBBox(), dbu)
        report(covers(core, outline) and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
               f"{inst.getName()} fixed inside the core at {outline[0]:.2f} {outline[1]:.2f} {inst.getOrient()}")
    names = sorted(macros.values(), key=lambda inst: inst.getName())
    for index, inst in enumerate(names):
        for other in names[index + 1:]:
            if overlaps(box(inst.getBBox(), dbu), box(other.getBBox(), dbu)):
                report(False, f"{inst.getName()} overlaps {other.getName()}")

    # Row along the outer edge, or the second table moved to the center line
    channel_setting = float(settings.get("floorplan(channel)", "nan"))
    report(CHANNEL[0] <= channel_setting <= CHANNEL[1], f"channel setting {channel_setting} um")
    row_length = sum(macros[0, unit].getMaster().getWidth() / dbu for unit in ROW) + 2 * channel_setting
    moved = core_width - row_length < MIN_FREE_EDGE
    row = ROW[:-1] if moved else ROW
    print(f"floorplan check: free edge {core_width - row_length:.2f} um, so u_ctab_ram1 is "
          f"{'on the center line' if moved else 'in the row'}")
    center = (core[1] + core[3]) / 2
    row_end = core[0]
    for lane in LANES:
        outer = "south" if lane == 0 else "north"
        inward = "north" if lane == 0 else "south"
        orientation = "MX" if lane == 0 else "R0"
        previous = None
        for unit in row:
            inst = macros[lane, unit]
            outline = box(inst.getBBox(), dbu)
            edge = outline[1] - core[1] if lane == 0 else core[3] - outline[3]
            report(abs(edge) < 0.01, f"{inst.getName()} on the {outer} core edge ({edge:.2f} um off)")
            report(inst.getOrient() == orientation and pin_side(inst, dbu) == inward,
                   f"{inst.getName()} {inst.getOrient()} with pins facing {pin_side(inst, dbu)} (planned {orientation}, {inward})")
            if previous is None:
                report(abs(outline[0] - core[0]) < 0.01, f"{inst.getName()} starts the row at the west core edge")
            else:
                channel = outline[0] - previous[2]
                report(CHANNEL[0] <= channel <= CHANNEL[1], f"channel before {inst.getName()} {channel:.2f} um "
                       f"(target {CHANNEL[0]:.0f} to {CHANNEL[1]:.0f})")
            previous = outline
        row_end = max(row_end, previous[2])

        # Coefficient table back to back on the center line at the east end
        inst = macros[lane, COEFFICIENTS]
        outline = box(inst.getBBox(), dbu)
        facing = "south" if lane == 0 else "north"
        orientation = "R0" if lane == 0 else "MX"
        back = center - outline[3] if lane == 0 else outline[1] - center
        east_gap = core[2] - outline[2]
        east_limit = EAST_GAP_KEPT_OUTLINE if args.reference else 0.01
        report(0 <= east_gap < east_limit, f"{inst.getName()} at the east core edge ({east_gap:.2f} um off)")
        report(0 <= back <= 5.0, f"{inst.getName()} back on the center line ({back:.2f} um off)")
        report(inst.getOrient() == orientation and pin_side(inst, dbu) == facing,
               f"{inst.getName()} {inst.getOrient()} with pins facing {pin_side(inst, dbu)} (planned {orientation}, {facing})")
        if moved:
            table = macros[lane, ROW[-1]]
            moved_outline = box(table.getBBox(), dbu)
            back = center - moved_outline[3] if lane == 0 else moved_outline[1] - center
            report(0 <= back <= 5.0 and moved_outline[2] <= outline[0] and table.getOrient() == orientation
                   and pin_side(table, dbu) == facing,
                   f"{table.getName()} on the center line west of the table, {table.getOrient()}, pins facing {pin_side(table, dbu)}")

    # Keep-outs: a hard halo and no rows around every macro, soft blockages in the channels
    halo = float(settings.get("floorplan(halo)", "nan"))
    report(not math.isnan(halo) and halo > 0, f"halo setting {halo} um")
    blockages = [(blockage, box(blockage.getBBox(), dbu)) for blockage in block.getBlockages()]
    rows = [box(row_object.getBBox(), dbu) for row_object in block.getRows()]
    if not rows:
        stop("the database has no rows")
    for inst in macros.values():
        outline = box(inst.getBBox(), dbu)
        keepout = (outline[0] - halo, outline[1] - halo, outline[2] + halo, outline[3] + halo)
        fenced = any(blockage.getInstance() is not None and blockage.getInstance().getName() == inst.getName()
                     and not blockage.isSoft() and covers(shape, keepout) for blockage, shape in blockages)
        report(fenced, f"{inst.getName()} has a {halo:.0f} um halo blockage")
        inside = [row for row in rows if overlaps(row, keepout)]
        report(not inside, f"{inst.getName()} has no rows within its halo ({len(inside)} found)")
    soft = [shape for blockage, shape in blockages if blockage.isSoft()]
    for lane in LANES:
        for left, right in zip(row, row[1:]):
            a, b = box(macros[lane, left].getBBox(), dbu), box(macros[lane, right].getBBox(), dbu)
            channel = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
            report(any(covers(shape, channel) for shape in soft), f"soft blockage in lane {lane}'s channel {left} to {right}")

    # Ports on their sides
    west_band = {"hit0_*": (core[1], center), "hit1_*": (center, core[3])}
    east_band = {"out0_*": (core[1], center), "out1_*": (center, core[3])}
    side_misses = []
    supply_layers = set()
    signal_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        shapes = [(shape.getTechLayer().getName(), box(shape, dbu)) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if not shapes:
            side_misses.append(f"{name} has no pin shape")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= {layer for layer, _ in shapes}
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        signal_layers.add(layer)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        side = ("west" if x0 <= die[0] + 0.001 else "east" if x1 >= die[2] - 0.001
                else "south" if y0 <= die[1] + 0.001 else "north" if y1 >= die[3] - 0.001 else "inside")
        if matches(name, west_band):
            low, high = next(band for pattern, band in west_band.items() if fnmatch.fnmatchcase(name, pattern))
            ok = side == "west" and low <= y <= high
        elif matches(name, east_band):
            low, high = next(band for pattern, band in east_band.items() if fnmatch.fnmatchcase(name, pattern))
            ok = side == "east" and low <= y <= high
        elif matches(name, NORTH_PORTS):
            ok = side == "north" and x >= row_end
        elif name == "clk":
            ok = side == "south" and x <= core[0]
            print(f"floorplan check: clk at {x:.2f} {y:.2f} um, {x - die[0]:.2f} um from the southwest corner")
        elif matches(name, SOUTH_PORTS):
            ok = side == "south" and x >= row_end
        else:
            ok = False
        if not ok:
            side_misses.append(f"{name} ({side} at {x:.2f} {y:.2f})")
    report(not side_misses, "every port on its planned side" + (": " + ", ".join(side_misses[:8]) if side_misses else ""))
    report(signal_layers and signal_layers <= set(PIN_LAYERS), f"signal pins on {', '.join(sorted(signal_layers))}")
    report(supply_layers == {TOP_LAYER}, f"supply pins on {', '.join(sorted(supply_layers)) or 'nothing'}")

    # Routing layers
    tech = block.getDb().getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    low, high = block.getMinRoutingLayer(), block.getMaxRoutingLayer()
    report((low, high) == (levels[SIGNAL_LAYERS[0]], levels[SIGNAL_LAYERS[1]]),
           f"signal routing levels {low} to {high} ({SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")
    report(high <= levels[TOP_LAYER], f"no signal layer above {TOP_LAYER}")
    report(block.findTrackGrid(tech.findLayer(CHIP_LAYERS[0])) is None, f"no routing tracks on {CHIP_LAYERS[0]}")
    drawn = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    drawn |= {shape.getTechLayer().getName() for shape in via.getBoxes()}
                else:
                    drawn.add(wire.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes():
                drawn.add(shape.getTechLayer().getName())
    chip = sorted(drawn & set(CHIP_LAYERS))
    report(not chip, f"nothing drawn on {', '.join(CHIP_LAYERS)} ({', '.join(chip) or 'none'} found)")

    # Output registers and their pins
    distances = {0: [], 1: []}
    untraced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not matches(name, ("out0_*", "out1_*")):
            continue
        net = bterm.getNet()
        register = None
        for _ in range(8):
            drivers = [iterm for iterm in (net.getITerms() if net else []) if iterm.isOutputSignal()]
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if fnmatch.fnmatchcase(master, "sg13g2_*df*"):
                register = inst
                break
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
        if register is None:
            untraced.append(name)
            continue
        found, pin_x, pin_y = bterm.getFirstPinLocation()
        location = register.getLocation()
        distances[0 if name.startswith("out0") else 1].append(
            (abs(location[0] - pin_x) + abs(location[1] - pin_y)) / dbu)
    report(not untraced, f"every output traced to its register ({len(untraced)} untraced: {', '.join(untraced[:4])})")
    for lane, values in distances.items():
        if values:
            print(f"floorplan check: out{lane}_* register to pin distance max {max(values):.1f} um, "
                  f"mean {sum(values) / len(values):.1f} um over {len(values)} ports (no limit set yet)")
        else:
            report(False, f"no output registers found for out{lane}_*")

    if misses:
        print(f"floorplan check: {len(misses)} misses")
        sys.exit(1)
    print("floorplan check: all passed")


if __name__ == "__main__":
    main()
