#!/usr/bin/env python3
# Nets whose extracted network leaves a pin unconnected

import argparse
import sys
from collections import defaultdict
from pathlib import Path


def fail(text):
    print(f"spef islands: FAIL {text}")
    sys.exit(1)


def read_nets(path):
    names = {}
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "names" and words[0].startswith("*") and len(words) == 2 and not words[0].startswith("*D_NET"):
                if words[0][1:].isdigit():
                    names[words[0]] = words[1]
                    continue
            if words[0] == "*NAME_MAP":
                section = "names"
            elif words[0] == "*D_NET":
                section = None
                net = {"name": names.get(words[1], words[1]), "pins": [], "driver": None, "edges": [], "line": number}
                nets.append(net)
                part = None
            elif net is None:
                continue
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                part = words[0]
            elif words[0] == "*END":
                net = None
            elif part == "*CONN" and words[0] in ("*I", "*P"):
                net["pins"].append(words[1])
                if (words[0] == "*I" and words[2] == "O") or (words[0] == "*P" and words[2] == "I"):
                    net["driver"] = words[1]
            elif part == "*RES":
                if len(words) < 4:
                    fail(f"{path}:{number}: cannot read the resistor line '{line.strip()}'")
                net["edges"].append((words[1], words[2]))
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True, help="list of nets with an unconnected pin")
    args = parser.parse_args()

    if not Path(args.spef).is_file():
        fail(f"{args.spef} does not exist")
    nets = read_nets(args.spef)
    if not nets:
        fail(f"{args.spef} holds no net")

    # Walk each net's resistors from its driver
    islands = []
    for net in nets:
        if net["driver"] is None or len(net["pins"]) < 2:
            continue
        links = defaultdict(set)
        for first, second in net["edges"]:
            links[first].add(second)
            links[second].add(first)
        reached = {net["driver"]}
        front = [net["driver"]]
        while front:
            node = front.pop()
            for other in links[node]:
                if other not in reached:
                    reached.add(other)
                    front.append(other)
        missing = [pin for pin in net["pins"] if pin not in reached]
        if missing:
            islands.append(net["name"])
            print(f"spef islands: {net['name']} leaves {len(missing)} of {len(net['pins'])} pins unconnected, "
                  f"for example {missing[0]}")
    Path(args.out).write_text("".join(f"{name}\n" for name in islands))
    print(f"spef islands: {len(islands)} of {len(nets)} nets with an unconnected pin, written to {args.out}")


if __name__ == "__main__":
    main()
