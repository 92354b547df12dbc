# Idle register state for the idle power estimate

import argparse
import json
import os
import re
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_MODELS = ("RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
              "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
GATE_MODEL = "flow/checks/sg13g2_slgcp_1.v"
TWO_PORT_MODEL = "tb/models/rm_2p_512x32_bench.v"
BENCH_SCOPE = "idle_tb.dut"
AUTO_NAME = re.compile(r"^_\d+_$")


def stop(text, details=()):
    print(f"idle state: FAIL {text}")
    for line in details:
        print(f"idle state:   {line}")
    sys.exit(1)


def note(text):
    print(f"idle state: {text}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        stop(f"{path} does not exist")
    return path


def run(command, log, timeout):
    note(f"running {' '.join(command[:3])} ... (log {log})")
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        stop(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {timeout} s, see {log}")
    note(f"{os.path.basename(command[0])} took {time.monotonic() - started:.0f} s")
    return code, open(log).read().splitlines()


# Sources

def design_sources(path):
    description = json.load(open(need_file(path)))
    folder = os.path.dirname(os.path.abspath(path))
    sources = []
    for name in description.get("files", []):
        # Paths are relative to the description or to a checkout that holds it
        parents = [folder]
        while os.path.dirname(parents[-1]) != parents[-1]:
            parents.append(os.path.dirname(parents[-1]))
        candidates = [os.path.join(parent, name) for parent in parents] + [name]
        found = [candidate for candidate in candidates if os.path.isfile(candidate)]
        if not found:
            stop(f"{path} names {name}, which exists neither here nor beside it")
        sources.append(os.path.abspath(found[0]))
    if not sources:
        stop(f"{path} lists no files")
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in description.get("clocks", [])}
    return sources, clocks, os.path.dirname(os.path.dirname(sources[0]))


def folder_sources(folder):
    rtl = os.path.join(folder, "rtl") if os.path.isdir(os.path.join(folder, "rtl")) else folder
    if not os.path.isdir(rtl):
        stop(f"{folder} is not a folder")
    sources = sorted(os.path.join(rtl, name) for name in os.listdir(rtl) if name.endswith((".sv", ".v")))
    if not sources:
        stop(f"{rtl} holds no Verilog sources")
    return sources, os.path.dirname(rtl) if rtl != folder else folder


# Liberty

def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(need_file(path)).read(), flags=re.DOTALL)
    types = {}
    stack = []
    for line in text.splitlines():
        line = line.strip()
        header = re.match(r"(\w+)\s*\(\s*\"?([^\")]*?)\"?\s*(,[^)]*)?\)\s*\{", line)
        if header:
            stack.append([header.group(1), header.group(2), {}])
            if header.group(1) == "cell":
                cells[header.group(2)] = {"pins": {}, "ff": None, "gate": False, "memory": False}
            if header.group(1) in ("ff", "latch") and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]]["ff"] = {}
            if header.group(1) == "memory":
                cells[stack[-2][1]]["memory"] = True
            if line.endswith("}"):
                stack.pop()
            continue
        if line.startswith("}"):
            if not stack:
                stop(f"{path}: unbalanced braces")
            kind, name, attributes = stack.pop()
            parent = [group for group in stack if group[0] == "cell"]
            if kind == "type":
                types[name] = attributes
            elif kind in ("pin", "bus") and parent and stack[-1][0] == "cell":
                cell = cells[parent[-1][1]]
                direction = attributes.get("direction", "")
                if kind == "bus":
                    bus_type = types.get(attributes.get("bus_type", ""))
                    if bus_type is None:
                        stop(f"{path}: bus {name} of {parent[-1][1]} has an unknown type")
                    first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
                    step = -1 if first > last else 1
                    cell["pins"][name] = {"direction": direction, "bits": list(range(first, last + step, step))}
                else:
                    cell["pins"][name] = {"direction": direction, "function": attributes.get("function")}
            elif kind in ("ff", "latch") and parent:
                cells[parent[-1][1]]["ff"] = attributes
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
            if attribute.group(1) == "clock_gating_integrated_cell":
                cell = [group for group in stack if group[0] == "cell"]
                cells[cell[-1][1]]["gate"] = True


def compile_function(text, where):
    if not re.fullmatch(r"[\w\s!*+^()&|]+", text) or "'" in text:
        stop(f"cannot read the Liberty function '{text}' of {where}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: f"v['{match.group(0)}']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return names, compile(f"({expression}) & 1", where, "eval")


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+(?::\d+)?\]|[(){},;.:#]|\S")


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(need_file(path)).read(), flags=re.DOTALL)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    index = 0

    def net_at(position):
        name = tokens[position].lstrip("\\")
        if re.fullmatch(r"\d+'[bB][01]", tokens[position]):
            return f"const:{tokens[position][-1]}", position + 1
        if position + 1 < len(tokens) and re.fullmatch(r"\[\d+\]", tokens[position + 1]):
            return name + tokens[position + 1], position + 2
        return name, position + 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output", "inout"):
            end = tokens.index(";", index)
            body = tokens[index + 1:end]
            bits = [None]
            if body and re.fullmatch(r"\[\d+:\d+\]", body[0]):
                first, last = map(int, body[0][1:-1].split(":"))
                step = -1 if first > last else 1
                bits = list(range(first, last + step, step))
                body = body[1:]
            for name in body:
                if name != ",":
                    for bit in bits:
                        ports[name.lstrip("\\") + ("" if bit is None else f"[{bit}]")] = token
            index = end + 1
        elif token in ("module", "wire", "assign", "endmodule"):
            if token == "assign":
                stop(f"{path} holds an assign statement, which this reader does not follow")
            index = index + 1 if token == "endmodule" else tokens.index(";", index) + 1
        elif index + 2 < len(tokens) and tokens[index + 2] == "(":
            cell, name = token, tokens[index + 1].lstrip("\\")
            pins = {}
            position = index + 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    stop(f"{path}: cannot read the connections of {name} near '{tokens[position]}'")
                pin = tokens[position + 1]
                position += 3
                nets = []
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_at(position)
                        nets.append(net)
                    position += 1
                elif tokens[position] != ")":
                    net, position = net_at(position)
                    nets.append(net)
                if tokens[position] != ")":
                    stop(f"{path}: cannot read pin {pin} of {name}")
                pins[pin] = nets
                position += 1
            instances[name] = (cell, pins)
            index = position + 2
        else:
            stop(f"{path}: cannot read the netlist near '{' '.join(tokens[index:index + 4])}'")
    if not ports or not instances:
        stop(f"{path} holds no ports or no instances")
    return ports, instances


# Value change dump

def read_dump(path):
    variables = {}
    codes = {}
    scope = []
    handle = open(need_file(path))
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            first = last = 0
            if len(words) > 6 and re.fullmatch(r"\[\d+(:\d+)?\]", words[5]):
                bounds = words[5][1:-1].split(":")
                first, last = int(bounds[0]), int(bounds[-1])
            elif width > 1:
                first, last = width - 1, 0
            variables[".".join(scope + [name])] = (code, width, first, last)
            codes.setdefault(code, width)
        elif words[0] == "$enddefinitions":
            break
    values = {}
    changed = {}
    start = None
    now = None
    for line in handle:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            now = int(line[1:])
            start = now if start is None else start
            continue
        if line[0] in "bBrR":
            value, code = line[1:].split()
        else:
            value, code = line[0], line[1:]
        if code not in codes:
            stop(f"{path}: change of an undeclared code {code}")
        value = value.lower().rjust(codes[code], "0" if value[0] in "01" else value[0])
        if code in values and values[code] != value and now != start:
            changed.setdefault(code, now)
        values[code] = value
    if start is None:
        stop(f"{path} holds no value changes")
    return variables, values, changed, start, now


# Names

def split_name(name):
    base = re.sub(r"\$_[A-Za-z0-9_]*_(\.\w+)?$", "", name)
    match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", base)
    return match.group(1), [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]


def variable_bit(variables, values, base, indexes):
    # Try every split of the indexes into array words and a bit
    for stem in (base, base[:-4] if base.endswith("_reg") else None):
        if not stem:
            continue
        for words in range(len(indexes), -1, -1):
            key = f"{BENCH_SCOPE}.{stem}" + "".join(f"[{index}]" for index in indexes[:words])
            if key not in variables:
                continue
            code, width, first, last = variables[key]
            rest = indexes[words:]
            if len(rest) > 1:
                continue
            bit = rest[0] if rest else (first if width == 1 else None)
            if bit is None or not min(first, last) <= bit <= max(first, last):
                return None, key
            position = first - bit if first >= last else bit - first
            return values[code][position], key
    return None, None


def read_fsm_codes(path):
    codes = {}
    current = None
    for line in open(need_file(path)):
        header = re.match(r"Recoding FSM `\$fsm\$\\(\S+)\$\d+' from module", line)
        if header:
            current = header.group(1)
            codes[current] = {"encoding": None, "codes": {}}
            continue
        if current is None:
            continue
        kind = re.match(r"\s+mapping auto encoding to `([\w-]+)`", line)
        pair = re.match(r"\s+([01]+) -> ([01-]+)\s*$", line)
        if kind:
            codes[current]["encoding"] = kind.group(1)
        elif pair:
            codes[current]["codes"][pair.group(1)] = pair.group(2)
        else:
            current = None
    for name, fsm in codes.items():
        if fsm["encoding"] != "one-hot" or not fsm["codes"]:
            stop(f"{path}: FSM {name} is recoded as {fsm['encoding']}, which this script does not decode")
    return codes


def key_of(instance, pin):
    return re.sub(r"([\[\]$])", r"\\\1", f"{instance}.{pin}")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design description of a patched source copy")
    source.add_argument("--rtl", help="folder of a patched source copy, or its rtl folder")
    parser.add_argument("--netlist", required=True, help="final netlist whose registers are to be held")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty models")
    parser.add_argument("--synth-log", help="synthesis log, for registers of recoded state machines")
    parser.add_argument("--register", action="append", default=[],
                        help="NETLIST_INSTANCE=RTL_REGISTER_BIT, for a register that an ECO took from a spare")
    parser.add_argument("--bench", default=os.path.join(REPOSITORY, "flow/scripts/idle_tb.sv"))
    parser.add_argument("--models", nargs="+", help="macro and clock gate models for the simulation")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS, for --rtl")
    parser.add_argument("--idle-cycles", type=int, default=3000)
    parser.add_argument("--check-cycles", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True, help="folder for the build and the dump")
    parser.add_argument("--out", required=True, help="duty file in the sign-off activity format")
    args = parser.parse_args()
    if args.idle_cycles < 2000 or not 1000 <= args.check_cycles < args.idle_cycles:
        stop("the run needs at least 2,000 idle cycles and a check over at least 1,000 of them")
    if not 1 <= args.threads <= 4:
        stop("--threads must be 1 to 4")

    # Gather the sources
    if args.design:
        sources, clocks, copy = design_sources(args.design)
    else:
        sources, copy = folder_sources(args.rtl)
        clocks = {}
    for clock in args.clock:
        port, _, period = clock.partition("=")
        clocks[port] = float(period)
    if not clocks:
        stop("no clock periods: give --clock PORT=PERIOD_NS")
    if args.models:
        models = args.models
    else:
        kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
        two_port = os.path.join(copy, TWO_PORT_MODEL)
        if not os.path.isfile(two_port):
            two_port = os.path.join(REPOSITORY, TWO_PORT_MODEL)
        models = [os.path.join(kit, name) for name in KIT_MODELS] + [two_port, os.path.join(REPOSITORY, GATE_MODEL)]
    for path in models + sources + [args.bench, args.netlist] + args.liberty:
        need_file(path)
    os.makedirs(args.work, exist_ok=True)
    note(f"{len(sources)} RTL files from {copy}, {len(models)} models, bench {args.bench}")

    # Read the netlist and its cells
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    ports, instances = read_netlist(args.netlist)
    missing = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if missing:
        stop(f"the Liberty models lack {len(missing)} cells of the netlist", missing[:5])
    registers = sorted(name for name, (cell, _) in instances.items() if cells[cell]["ff"] is not None
                       and not cells[cell]["gate"])
    gates = sorted(name for name, (cell, _) in instances.items() if cells[cell]["gate"])
    macros = sorted(name for name, (cell, _) in instances.items() if cells[cell]["memory"])
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            info = cells[cell]["pins"].get(pin)
            if info and info["direction"] == "output":
                bits = info.get("bits", [None])
                for bit, net in zip(bits, nets):
                    drivers[net] = (name, pin if bit is None else f"{pin}[{bit}]")
    note(f"netlist {args.netlist}: {len(instances)} instances, {len(registers)} registers, "
         f"{len(gates)} clock gates, {len(macros)} macros, {len(ports)} port bits")

    # Compile and run the idle bench
    objects = os.path.join(args.work, "obj")
    binary = os.path.join(objects, "idle_tb")
    code, lines = run(["verilator", "--binary", "--timing", "-O1", "-j", str(args.threads), "--threads", "1",
                       "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                       "--x-assign", "unique", "--x-initial", "unique", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
                       "--top-module", "idle_tb", "-Mdir", objects, "-o", "idle_tb", *models, *sources, args.bench],
                      os.path.join(args.work, "compile.log"), args.timeout)
    if code != 0 or not os.path.isfile(binary):
        errors = [line for line in lines if "%Error" in line or "error" in line.lower()]
        stop(f"verilator compile failed (exit {code}), see {args.work}/compile.log", (errors or lines)[:10])
    dump = os.path.join(args.work, "idle.vcd")
    if os.path.exists(dump):
        os.remove(dump)
    code, lines = run([binary, f"+idle_cycles={args.idle_cycles}", f"+check_cycles={args.check_cycles}",
                       f"+dump={dump}", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                      os.path.join(args.work, "simulation.log"), args.timeout)
    for line in lines:
        if line.startswith("idle bench:"):
            print(line.replace("idle bench:", "idle state: bench:"))
    if code != 0 or not any("idle run finished" in line for line in lines):
        stop(f"the idle run did not finish (exit {code}), see {args.work}/simulation.log")
    if any("ERROR" in line for line in lines):
        stop(f"the idle bench reported an error, see {args.work}/simulation.log")
    variables, values, changed, start, end = read_dump(dump)
    reset_dump = os.path.join(args.work, "reset.vcd")
    code, lines = run([binary, f"+reset_dump={reset_dump}", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                      os.path.join(args.work, "reset.log"), args.timeout)
    if code != 0 or not any("reset dump written" in line for line in lines):
        stop(f"the reset run did not finish (exit {code}), see {args.work}/reset.log")
    reset_variables, reset_values, _, _, _ = read_dump(reset_dump)
    if reset_variables != variables:
        stop("the reset dump and the idle dump declare different signals")
    note(f"dump of {len(variables)} RTL signals from {start / 1000:.1f} ns to {end / 1000:.1f} ns")

    # Map the registers to RTL bits
    fsm = read_fsm_codes(args.synth_log) if args.synth_log else {}
    explicit = {}
    for pair in args.register:
        name, _, register = pair.partition("=")
        if name not in registers or not register:
            stop(f"--register {pair} does not name a netlist register and an RTL register bit")
        explicit[name] = register

    def unclocked(name):
        nets = instances[name][1].get("CLK", [])
        return bool(nets) and nets[0] in drivers and instances[drivers[nets[0]][0]][0].startswith("sg13g2_tie")

    state = {}
    source_of = {}
    unmapped = []
    derived = []
    inverted_count = 0
    # A register with an asynchronous reset to 1 is built from a reset-to-0 cell
    # between inverters, so its cell holds the inverse unless its output net
    # carries the RTL name.
    def has_reset(name):
        nets = instances[name][1].get("RESET_B", [])
        return bool(nets) and not (nets[0] in drivers and instances[drivers[nets[0]][0]][0] == "sg13g2_tiehi")

    def output_net(name):
        cell, pins = instances[name]
        nets = [net for pin, nets in pins.items() if cells[cell]["pins"].get(pin, {}).get("direction") == "output"
                for net in nets]
        return nets[0] if nets else None

    for name in registers:
        base, indexes = split_name(name)
        if base in fsm:
            value, key = variable_bit(variables, values, base, [])
            width = len(next(iter(fsm[base]["codes"].values())))
            if value is not None or key is None or len(indexes) != 1 or indexes[0] >= width:
                unmapped.append(f"{name} (recoded state {base} not found as a whole vector)")
                continue
            code = variables[key][0]
            held, reset = (fsm[base]["codes"].get(table[code]) for table in (values, reset_values))
            if held is None or reset is None:
                unmapped.append(f"{name} (RTL state {values[code]} or {reset_values[code]} has no code in the "
                                "synthesis log)")
                continue
            value = "1" if held[width - 1 - indexes[0]] == "1" else "0"
            if has_reset(name) and reset[width - 1 - indexes[0]] == "1":
                value = "10"[int(value)]
            state[name] = value
            source_of[name] = f"{key} recoded"
            continue
        value, key = (None, None)
        net = output_net(name)
        if net:
            value, key = variable_bit(variables, values, *split_name(net))
        inverted = False
        if value is None:
            given = explicit.get(name)
            value, key = variable_bit(variables, values, *split_name(given or name))
            if value is None and given:
                unmapped.append(f"{name} (given as {given}, which the RTL lacks)")
                continue
            if value is not None and has_reset(name):
                reset, _ = variable_bit(reset_variables, reset_values, *split_name(given or name))
                if reset not in ("0", "1"):
                    stop(f"{name} maps to {key}, which holds {reset} in reset")
                inverted = reset == "1"
        if value is None and (AUTO_NAME.match(name) or unclocked(name)):
            derived.append(name)
            continue
        if value is None:
            unmapped.append(f"{name} ({'bit outside ' + key if key else 'no RTL signal'}"
                            f"{', a spare: give --register' if name.startswith('spare_') else ''})")
            continue
        if value not in "01":
            stop(f"{name} maps to {key}, which holds {value} in the idle run")
        state[name] = "10"[int(value)] if inverted else value
        source_of[name] = key + (" inverted" if inverted else "")
        inverted_count += inverted
    if unmapped:
        stop(f"{len(unmapped)} of {len(registers)} netlist registers map to no RTL register bit", unmapped[:8])

    # Take the input ports and macro outputs from the run
    port_values = {}
    for port, direction in ports.items():
        if direction != "input":
            continue
        value, key = variable_bit(variables, values, *split_name(port))
        if value is None or value not in "01":
            stop(f"input port {port} has no value in the idle run")
        port_values[port] = value
    macro_values = {}
    for name in macros:
        cell, _ = instances[name]
        for pin, info in cells[cell]["pins"].items():
            if info["direction"] != "output":
                continue
            for bit in info.get("bits", [None]):
                full = pin if bit is None else f"{pin}[{bit}]"
                value, key = variable_bit(variables, values, f"{name}.{pin}", [] if bit is None else [bit])
                if value is None or value not in "01":
                    stop(f"macro output {name}/{full} has no value in the idle run")
                macro_values[(name, full)] = value

    # Check that nothing moved in the checked cycles
    watched = {}
    for name, key in source_of.items():
        watched[variables[key.split(" ")[0]][0]] = name
    for port in port_values:
        if port not in clocks:
            watched[variables[f"{BENCH_SCOPE}.{split_name(port)[0]}"][0]] = port
    for name, pin in macro_values:
        watched[variables[f"{BENCH_SCOPE}.{name}.{split_name(pin)[0]}"][0]] = f"{name}/{pin}"
    moved = sorted(watched[code] for code in changed if code in watched)
    if moved:
        stop(f"{len(moved)} registers or inputs change in the last {args.check_cycles} idle cycles, so the run "
             "is not idle", moved[:8])
    note(f"no register, macro output or input changes in the last {args.check_cycles} of "
         f"{args.idle_cycles} idle cycles")

    # Evaluate the netlist logic on the mapped state
    known = {port: int(value) for port, value in port_values.items()}
    for name in macros:
        cell, pins = instances[name]
        for pin, info in cells[cell]["pins"].items():
            if info["direction"] == "output" and "bits" in info:
                for bit, net in zip(info["bits"], pins.get(pin, [])):
                    known[net] = int(macro_values[(name, f"{pin}[{bit}]")])
            elif info["direction"] == "output" and pins.get(pin):
                known[pins[pin][0]] = int(macro_values[(name, pin)])
    functions = {}
    sys.setrecursionlimit(200000)
    visiting = set()

    def pin_net(name, pin):
        nets = instances[name][1].get(pin, [])
        return nets[0] if nets else None

    def evaluate(text, name, where):
        if (text, where) not in functions:
            functions[(text, where)] = compile_function(text, where)
        names, program = functions[(text, where)]
        inputs = {}
        for pin in names:
            net = pin_net(name, pin)
            if net is None:
                stop(f"pin {name}/{pin} is unconnected, so {where} cannot be evaluated")
            inputs[pin] = net_value(net)
        return eval(program, {}, {"v": inputs})

    def next_state(name):
        cell, _ = instances[name]
        ff = cells[cell]["ff"]
        if ff.get("clear") and evaluate(ff["clear"], name, f"{cell} clear"):
            return 0
        if ff.get("preset") and evaluate(ff["preset"], name, f"{cell} preset"):
            return 1
        return evaluate(ff["next_state"], name, f"{cell} next_state")

    def net_value(net):
        if net in known:
            return known[net]
        if net.startswith("const:"):
            return int(net[-1])
        if net not in drivers:
            stop(f"net {net} has no driver and no idle value")
        if net in visiting:
            stop(f"net {net} lies on a loop through registers that map to no RTL bit")
        visiting.add(net)
        name, pin = drivers[net]
        cell, _ = instances[name]
        if name in state:
            value = int(state[name])
        elif cells[cell]["ff"] is not None and not cells[cell]["gate"]:
            value = next_state(name)
            state[name] = str(value)
        else:
            function = cells[cell]["pins"][pin].get("function")
            if not function:
                stop(f"{name}/{pin} ({cell}) drives {net} with no function to evaluate")
            value = evaluate(function, name, f"{cell}/{pin}")
        visiting.discard(net)
        known[net] = value
        return value

    for name in registers:
        if name in state:
            for pin, nets in instances[name][1].items():
                if cells[instances[name][0]]["pins"].get(pin, {}).get("direction") == "output":
                    known.update({net: int(state[name]) for net in nets})

    # Derive the registers that carry no RTL name
    for name in derived:
        value = next_state(name)
        state[name] = str(value)
        source_of[name] = "netlist logic, steady state"
    note(f"{len(registers) - len(derived)} of {len(registers)} registers mapped to RTL register bits "
         f"({len(explicit)} given by --register, {inverted_count} held inverted after a reset to 1), {len(derived)} derived from the netlist logic "
         f"({sum(unclocked(name) for name in derived)} of them unclocked spares)")

    # Find the clock of each register
    def clock_source(net, depth=0):
        if net in ports or net.startswith("const:") or depth > 200:
            return ("port" if net in ports else "constant", net)
        if net not in drivers:
            return ("undriven", net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cells[cell]["gate"]:
            return ("gate", name)
        inputs = [pin for pin, info in cells[cell]["pins"].items() if info["direction"] == "input" and pin in pins]
        if cells[cell]["ff"] is None and len(inputs) == 1:
            return clock_source(pins[inputs[0]][0], depth + 1)
        if cell.startswith("sg13g2_tie"):
            return ("constant", name)
        return ("other", name)

    gate_open = {}
    for name in gates:
        cell, _ = instances[name]
        enable = net_value(pin_net(name, "GATE")) | net_value(pin_net(name, "SCE"))
        gate_open[name] = enable
        model = variables.get(f"{BENCH_SCOPE}.{name}.enable")
        rtl = values[model[0]] if model else "not in the dump"
        if model and rtl != str(enable):
            stop(f"clock gate {name} is {'open' if enable else 'closed'} on the netlist logic, but its RTL "
                 f"model latch holds {rtl}")
    behind = {}
    mismatches = []
    checked = 0
    for name in registers:
        kind, origin = clock_source(pin_net(name, "CLK") or "const:0")
        behind.setdefault((kind, origin), []).append(name)
        if kind == "port" or (kind == "gate" and gate_open[origin]):
            checked += 1
            if next_state(name) != int(state[name]):
                mismatches.append(f"{name}: held {state[name]} ({source_of[name]}), next state "
                                  f"{next_state(name)} on the netlist logic")
    note(f"{checked} registers on running clocks: held value and next state on the netlist logic "
         f"agree for {checked - len(mismatches)}")
    if mismatches:
        stop(f"{len(mismatches)} registers on running clocks would change on the netlist logic, so the "
             "mapping or the netlist does not match the idle run", mismatches[:8])
    others = {}
    for (kind, origin), members in sorted(behind.items()):
        if kind == "port":
            note(f"{len(members)} registers behind clock port {origin}")
        elif kind == "gate":
            note(f"{len(members)} registers behind clock gate {origin} ({'open' if gate_open[origin] else 'closed'})")
        else:
            others.setdefault(kind, []).extend(members)
    for kind, members in sorted(others.items()):
        note(f"{len(members)} registers with a {kind} clock, for example {members[0]}")
    for name in gates:
        note(f"clock gate {name}: {'open' if gate_open[name] else 'closed'}")
    for name in macros:
        cell, pins = instances[name]
        enables = [f"{pin} {net_value(pins[pin][0])}" for pin in sorted(pins)
                   if re.fullmatch(r"[AB]_(MEN|REN|WEN|BIST_EN)", pin) and pins[pin]]
        note(f"macro {name}: {', '.join(enables)}")

    # Write the duty file
    lines = []
    for port in sorted(ports):
        if ports[port] != "input":
            continue
        if port in clocks:
            lines.append((port, f"{2e9 / clocks[port]:.6g} 0.5"))
        else:
            lines.append((port, f"0 {port_values[port]}"))
    for name in registers:
        cell, _ = instances[name]
        for pin, info in sorted(cells[cell]["pins"].items()):
            if info["direction"] == "output":
                lines.append((f"{name}.{pin}", f"0 {state[name]}"))
    for (name, pin), value in sorted(macro_values.items()):
        lines.append((f"{name}.{pin}", f"0 {value}"))
    with open(args.out, "w") as handle:
        for key, activity in lines:
            escaped = re.sub(r"([\[\]$])", r"\\\1", key)
            handle.write(f'set "::so::activity({escaped})" {{{activity}}}\n')
    ones = sum(1 for name in registers if state[name] == "1")
    note(f"wrote {args.out}: {len(lines)} lines, {sum(ports[port] == 'input' for port in ports)} input ports, "
         f"{len(registers)} register outputs ({ones} at 1), {len(macro_values)} macro outputs")


if __name__ == "__main__":
    main()
