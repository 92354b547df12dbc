#!/usr/bin/env python3
# Layer-by-layer XOR of two GDS files

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
import zlib
from pathlib import Path

import klayout.db as db


def stop(message):
    print(f"mask diff: error: {message}", file=sys.stderr)
    print("mask diff: stopped, no report was written", file=sys.stderr)
    sys.exit(1)


def say(message):
    print(f"mask diff: {message}", flush=True)


def layer_key(text):
    match = re.fullmatch(r"(\d+)/(\d+)", text.strip())
    if not match:
        stop(f"'{text}' is not a GDS layer/datatype pair")
    return int(match.group(1)), int(match.group(2))


# Read the kit's stream map: name, purposes, GDS layer and datatype on each line
def read_map(path):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        stop(f"cannot read the layer map {path}: {error}")
    names = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            stop(f"{path} line {number} is not 'name purposes layer datatype': {line.strip()}")
        key = (int(fields[2]), int(fields[3]))
        # A NAME line gives the text layer of the layer named in its second field (Metal1/PIN).
        name, purposes = (fields[1].split("/")[0], "NAME") if fields[0] == "NAME" else (fields[0], fields[1])
        if key in names and names[key][0] != name:
            stop(f"{path} gives {key[0]}/{key[1]} two names, {names[key][0]} and {name}")
        known = names.get(key, (name, []))[1]
        names[key] = (name, known + [purpose for purpose in purposes.split(",") if purpose not in known])
    if not names:
        stop(f"{path} names no layer")
    return names


# Read the kit's layer properties for the layers that the stream map leaves out
def read_properties(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the layer properties {path}: {error}")
    names = {}
    for node in root.iter("properties"):
        name = node.findtext("name")
        source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.strip())
    if not names:
        stop(f"{path} names no layer")
    return names


def read_gds(path, top_name):
    if not Path(path).is_file():
        stop(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        stop(f"{path} has no cell {top_name}; its top cells are {tops}")
    return layout, top


# Count every cell's placements under the top, arrays included
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def flat_count(layout, counts, layer_index):
    return sum(layout.cell(index).shapes(layer_index).size() * count for index, count in counts.items())


# Put a box on each text, sized by a hash of its string, so that texts can be XORed
# A changed string then shows as a changed box at the same place.
def text_markers(layout, counts, layer_index):
    marker = layout.insert_layer(db.LayerInfo())
    found = 0
    for index in counts:
        cell = layout.cell(index)
        for shape in cell.shapes(layer_index).each(db.Shapes.STexts):
            text = shape.text
            code = zlib.crc32(text.string.encode())
            half_width = 1 + code % 251
            half_height = 1 + (code >> 8) % 251
            x, y = text.trans.disp.x, text.trans.disp.y
            cell.shapes(marker).insert(db.Box(x - half_width, y - half_height, x + half_width, y + half_height))
            found += 1
    return marker if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layer-properties", help="the kit's .lyp file, by default the one beside the layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--allow-unnamed", action="append", default=[], metavar="LAYER/DATATYPE",
                        help="a layer that neither kit file names, reported without a name")
    parser.add_argument("--metal-only", action="store_true",
                        help="exit 2 when a mask outside the routing layers of the map changed")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    # Remove an earlier report, so that a failed run leaves none behind
    Path(args.report).unlink(missing_ok=True)

    # Read the layer names
    map_names = read_map(args.layer_map)
    properties_path = args.layer_properties or str(Path(args.layer_map).with_suffix(".lyp"))
    property_names = read_properties(properties_path)
    routing = {name for name, purposes in map_names.values() if "NET" in purposes or "VIA" in purposes}
    allowed = {layer_key(text) for text in args.allow_unnamed}
    say(f"{len(map_names)} layers named in {args.layer_map}, {len(property_names)} in {properties_path}")
    say(f"routing layers of the map: {' '.join(sorted(routing))}")

    # Read both files
    old_layout, old_top = read_gds(args.old, args.top)
    say(f"read {args.old}: {old_layout.cells()} cells, top {old_top.name} ({time.time() - started:.1f} s)")
    new_layout, new_top = read_gds(args.new, args.top)
    say(f"read {args.new}: {new_layout.cells()} cells, top {new_top.name} ({time.time() - started:.1f} s)")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        stop(f"database units differ: {old_layout.dbu} um in {args.old}, {new_layout.dbu} um in {args.new}")
    dbu = old_layout.dbu

    # Name every layer of either file
    def indexes(layout):
        found = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
        return found

    old_layers = indexes(old_layout)
    new_layers = indexes(new_layout)
    keys = sorted(set(old_layers) | set(new_layers))
    unnamed = [key for key in keys if key not in map_names and key not in property_names and key not in allowed]
    if unnamed:
        stop(f"no name in {args.layer_map} or {properties_path} for "
             f"{', '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)}; "
             "give such a layer with --allow-unnamed only when the kit leaves it unnamed")
    say(f"{len(keys)} layers: {len(old_layers)} in the old file, {len(new_layers)} in the new file")

    # XOR each layer hierarchically
    store = db.DeepShapeStore()
    store.threads = args.threads
    old_counts = placements(old_layout, old_top)
    new_counts = placements(new_layout, new_top)
    rows = []
    for layer, datatype in keys:
        layer_started = time.time()
        map_name, purposes = map_names.get((layer, datatype), ("", []))
        kit_name = property_names.get((layer, datatype), "")
        name = map_name or kit_name.split(".")[0] or "(no name)"
        old_index = old_layers.get((layer, datatype))
        new_index = new_layers.get((layer, datatype))
        if old_index is None:
            old_index = old_layout.insert_layer(db.LayerInfo(layer, datatype))
        if new_index is None:
            new_index = new_layout.insert_layer(db.LayerInfo(layer, datatype))
        old_shapes = flat_count(old_layout, old_counts, old_index)
        new_shapes = flat_count(new_layout, new_counts, new_index)
        old_region = db.Region(old_top.begin_shapes_rec(old_index), store)
        new_region = db.Region(new_top.begin_shapes_rec(new_index), store)
        difference = old_region ^ new_region
        xor_polygons = difference.count()
        xor_area = difference.area() * dbu * dbu
        old_marker = text_markers(old_layout, old_counts, old_index)
        new_marker = text_markers(new_layout, new_counts, new_index)
        text_changes = None
        if old_marker is not None or new_marker is not None:
            old_texts = db.Region() if old_marker is None else db.Region(old_top.begin_shapes_rec(old_marker), store)
            new_texts = db.Region() if new_marker is None else db.Region(new_top.begin_shapes_rec(new_marker), store)
            text_changes = (old_texts ^ new_texts).count()
        changed = xor_polygons > 0 or bool(text_changes)
        rows.append({"name": name, "purposes": ",".join(purposes) or "-", "kit": kit_name or "-",
                     "gds": f"{layer}/{datatype}", "old": old_shapes, "new": new_shapes, "polygons": xor_polygons,
                     "area": xor_area, "texts": "-" if text_changes is None else str(text_changes),
                     "status": "changed" if changed else "same",
                     "mask": xor_polygons > 0 and kit_name.endswith(".drawing")})
        say(f"{name} {layer}/{datatype}: {old_shapes} and {new_shapes} shapes, XOR {xor_polygons} polygons "
            f"{xor_area:.3f} um2, text differences {rows[-1]['texts']}, {rows[-1]['status']} "
            f"({time.time() - layer_started:.1f} s)")

    # Write the table and the changed layers
    # Texts never print and pin, label and marker purposes have no mask of their own, so
    # the mask list holds the drawing layers whose polygons changed.
    changed = [row for row in rows if row["status"] == "changed"]
    masks = sorted({row["name"] for row in changed if row["mask"]})
    others = [f"{row['name']} {row['gds']}" for row in changed if not row["mask"]]
    outside = [name for name in masks if name not in routing]
    recounted = [f"{row['name']} {row['gds']} ({row['old']} to {row['new']})" for row in rows
                 if row["status"] == "same" and row["old"] != row["new"]]
    elapsed = time.time() - started
    header = ("layer", "map purposes", "kit name", "GDS", "old shapes", "new shapes", "XOR polygons", "XOR um2",
              "text diffs", "status")
    table = [header] + [(row["name"], row["purposes"], row["kit"], row["gds"], str(row["old"]), str(row["new"]),
                         str(row["polygons"]), f"{row['area']:.3f}", row["texts"], row["status"]) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines = [
        "# Mask comparison, generated by flow/scripts/mask_diff.py",
        f"old:              {Path(args.old).resolve()}",
        f"new:              {Path(args.new).resolve()}",
        f"top cell:         {args.top}",
        f"layer map:        {args.layer_map}",
        f"layer properties: {properties_path}",
        f"KLayout:          {db.__version__}, hierarchical (deep) XOR, {args.threads} threads",
        f"run time:         {elapsed:.1f} s",
        "",
        "Shapes are counted flat under the top cell, texts included. A text is compared by its place and string,",
        "and its column counts the XOR polygons of markers put on the texts.",
        "",
    ]
    for number, line in enumerate(table):
        lines.append("  ".join(field.ljust(width) if column < 4 else field.rjust(width) if column < 9 else field
                               for column, (field, width) in enumerate(zip(line, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines += ["", f"{len(changed)} of {len(rows)} layers changed:"]
    lines += [f"  {row['name']} {row['gds']} ({row['kit']})" for row in changed] or ["  none"]
    lines += ["", f"Same geometry in a different number of shapes: {', '.join(recounted) if recounted else 'none'}"]
    lines.append(f"Changed pin, text and marker layers: {', '.join(others) if others else 'none'}")
    lines.append(f"Changed outside the routing layers of the map: {' '.join(outside) if outside else 'none'}")
    if allowed:
        listed = " ".join(f"{layer}/{datatype}" for layer, datatype in sorted(allowed))
        lines.append(f"Compared without a name, because neither kit file names them: {listed}")
    lines += ["", f"Mask list (drawing layers whose polygons changed): {' '.join(masks) if masks else 'none'}"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    say(f"{len(changed)} of {len(rows)} layers changed, mask list: {' '.join(masks) if masks else 'none'}")
    say(f"wrote {args.report} in {elapsed:.1f} s")
    if args.metal_only and outside:
        print(f"mask diff: FAIL masks outside the routing layers changed: {' '.join(outside)}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
