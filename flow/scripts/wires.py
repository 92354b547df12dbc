# Routed wires and extracted parasitics

import re
from collections import Counter

SCALES = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
ROUTING_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIA_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


class InputError(Exception):
    pass


def read_def_wires(path):
    """Each net's routed length per layer (um), via count per cut layer and use."""
    nets = {}
    units = None
    in_nets = False
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("NETS "):
                in_nets = True
            elif text.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            if text.startswith("- "):
                net = {"lengths": Counter(), "vias": Counter(), "use": "SIGNAL"}
                nets[text.split()[1].replace("\\", "")] = net
            if net is None:
                continue
            use = re.search(r"\+ USE (\w+)", text)
            if use:
                net["use"] = use.group(1)
            segment = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not segment:
                continue
            if units is None:
                raise InputError(f"{path}:{number}: wiring before the UNITS line")
            layer, rest = segment.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            previous = None
            for x, y in points:
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                net["lengths"][layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
            via = re.search(r"\)\s+((?:Top)?Via\d)\w*\s*;?\s*$", rest)
            if via:
                net["vias"][via.group(1)] += 1
    if units is None or not nets:
        raise InputError(f"{path} has no routed nets")
    return nets


def read_spef_totals(path):
    """Each net's total capacitance (F) and summed resistance (ohm)."""
    names = {}
    nets = {}
    units = {}
    net = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            key = fields[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                if len(fields) != 3 or fields[2].upper() not in SCALES:
                    raise InputError(f"{path}:{number}: cannot parse the unit '{line.strip()}'")
                units[key] = float(fields[1]) * SCALES[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif section == "names" and re.fullmatch(r"\*\d+", key):
                names[key] = fields[1]
            elif key == "*D_NET":
                if len(fields) != 3:
                    raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = nets[name] = [float(fields[2]), 0.0]
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "*RES"
            elif key == "*END":
                net = None
                section = None
            elif section == "*RES" and net is not None:
                if len(fields) != 4:
                    raise InputError(f"{path}:{number}: cannot parse the resistor '{line.strip()}'")
                net[1] += float(fields[3])
    if set(units) != {"*C_UNIT", "*R_UNIT"}:
        raise InputError(f"{path} gives no C_UNIT or R_UNIT")
    if not nets:
        raise InputError(f"{path} has no nets")
    return {name: (c * units["*C_UNIT"], r * units["*R_UNIT"]) for name, (c, r) in nets.items()}


def read_wire_rc(path):
    """The per-layer values of a wire_rc.tcl file, in ohm/um, fF/um and ohm."""
    values = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set wire_rc\((\w+)\)\s+\{([^}]*)\}", line.strip())
            if match:
                values[match.group(1)] = [float(field) for field in match.group(2).split()]
    for name in ROUTING_LAYERS + VIA_LAYERS:
        if name not in values:
            raise InputError(f"{path} gives no value for {name}")
    return values


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2


def quartiles(values):
    values = sorted(values)
    return values[len(values) // 4], median(values), values[3 * len(values) // 4]
