#!/usr/bin/env python3
# Port timing of two Liberty views, by port group

import argparse
import fnmatch
import re
import sys

GROUPS = [
    ("hit inputs", ("hit0_*", "hit1_*")),
    ("hit outputs", ("out0_*", "out1_*")),
    ("AHB inputs", ("hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*")),
    ("AHB outputs", ("hrdata*", "hreadyout", "hresp", "irq")),
    ("scan ports", ("scan_in*", "scan_out*", "scan_en", "test_mode")),
    ("resets", ("rst_n", "hresetn")),
    ("clocks", ("clk", "hclk")),
]


def stop(text):
    print(f"lib compare: FAIL {text}")
    sys.exit(1)


def read_pins(path):
    """Each pin's capacitance and the worst value of each timing type, by related pin."""
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    pins = {}
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        capacitance = re.search(r"^\s*capacitance : ([-\d.eE]+);", body, re.M)
        arcs = {}
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', block)
            kind = re.search(r"timing_type : (\w+);", block)
            values = [float(value) for group in re.findall(r'values\(([^)]*)\)', block)
                      for value in re.findall(r"[-\d.eE]+", group)]
            if not kind or not values:
                stop(f"{path}: an arc of {name} has no type or values")
            key = (related.group(1) if related else name, kind.group(1))
            arcs[key] = (min(values + [arcs[key][0]] if key in arcs else values),
                         max(values + [arcs[key][1]] if key in arcs else values))
        pins[name] = (float(capacitance.group(1)) if capacitance else None, arcs)
    if not pins:
        stop(f"{path} has no pins")
    return pins


def summary(pins, patterns):
    names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    caps = [pins[name][0] for name in names if pins[name][0] is not None]
    arcs = {}
    for name in names:
        for (related, kind), (low, high) in pins[name][1].items():
            entry = arcs.setdefault((related, kind), [low, high])
            entry[0], entry[1] = min(entry[0], low), max(entry[1], high)
    return len(names), caps, arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read both views and line up their groups
    old, new = read_pins(args.old), read_pins(args.new)
    lines = [f"Port timing of {args.new} against {args.old} (ns and pF, worst over each group)", ""]
    missing = sorted(set(old) ^ set(new))
    lines.append(f"ports only in one view: {', '.join(missing) if missing else 'none'}")
    for label, patterns in GROUPS:
        count_old, caps_old, arcs_old = summary(old, patterns)
        count_new, caps_new, arcs_new = summary(new, patterns)
        lines.append("")
        lines.append(f"{label}: {count_new} ports")
        if caps_old and caps_new:
            lines.append(f"  capacitance {min(caps_old):.4f} to {max(caps_old):.4f} -> {min(caps_new):.4f} to {max(caps_new):.4f}")
        for key in sorted(set(arcs_old) | set(arcs_new)):
            before = arcs_old.get(key)
            after = arcs_new.get(key)
            text = lambda pair: "none" if pair is None else f"{pair[0]:.3f} to {pair[1]:.3f}"
            lines.append(f"  {key[1]} from {key[0]}: {text(before)} -> {text(after)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"lib compare: wrote {args.report}")


if __name__ == "__main__":
    main()
