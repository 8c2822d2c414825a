#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import gzip
import os
import random
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.environ.get("ASAP7_LIB_DIR", "/opt/orfs/flow/platforms/asap7/lib/NLDM")
MACROS = ["fakeram7_64x256", "fakeregfile_128x64"]
VT_SUFFIX = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SCAN_IN_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
EXTRA_CYCLES = 256
PERIOD_NS = 10
THREADS = 3
COMPILE_TIMEOUT_S = 3600
SIMULATION_TIMEOUT_S = 1800


def say(text):
    print(f"check_scan_shift: {text}", flush=True)


def give_up(text):
    say(text)
    say("FAIL")
    sys.exit(1)


# Liberty boolean expressions

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"cannot read the expression {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        factors = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor():
        node = parse_not()
        while peek() == "^":
            take()
            node = ("xor", [node, parse_not()])
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r} in {text!r}")
        return ("var", token)

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(to_verilog(part) for part in node[1]) + ")"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    results = [evaluate(part, values) for part in node[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return results[0] ^ results[1]


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(part) for part in node[1]))


# Liberty reader

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    bus_types = {}
    cell = None
    pending = ""
    with opener(path, "rt") as handle:
        for raw in handle:
            line = pending + raw
            stripped = line.rstrip()
            if stripped.endswith("\\"):
                pending = stripped[:-1] + " "
                continue
            pending = ""
            if len(stack) > 3 and "{" not in line and "}" not in line:
                continue
            rest = line
            header = GROUP.match(line)
            if header:
                kind, name = header.group(1), header.group(2).strip()
                stack.append((kind, name))
                rest = line[header.end():]
                if len(stack) == 2 and kind == "cell":
                    name = name.strip('"')
                    cell = None
                    if name in wanted and name not in cells:
                        cell = {"pins": {}, "state": []}
                        cells[name] = cell
                elif cell is not None and len(stack) == 3 and kind in ("pin", "bus"):
                    cell["pins"][name.strip('"')] = {"width": None}
                elif cell is not None and len(stack) == 3 and kind in ("ff", "latch", "statetable"):
                    cell["state"].append({"kind": kind, "vars": [part.strip().strip('"') for part in name.split(",")]})
            depth = len(stack)
            if depth == 2 and stack[0][0] == "library" and stack[1][0] == "type" or \
               cell is not None and depth == 3 and stack[1][0] == "cell":
                for key, value in ATTRIBUTE.findall(rest):
                    value = value.strip('"')
                    kind, name = stack[-1]
                    if kind == "type":
                        bus_types.setdefault(name, {})[key] = value
                    elif kind in ("pin", "bus"):
                        cell["pins"][name.strip('"')][key] = value
                    elif kind in ("ff", "latch", "statetable"):
                        cell["state"][-1][key] = value
            for _ in range(rest.count("}") - rest.count("{")):
                if stack:
                    stack.pop()
    for name, cell in cells.items():
        for pin in cell["pins"].values():
            if "bus_type" in pin and pin["width"] is None:
                bus = bus_types.get(pin["bus_type"])
                if bus is None:
                    raise ValueError(f"{name}: bus type {pin['bus_type']} not found")
                pin["width"] = int(bus["bit_width"])
    return cells


def liberty_files(cell_names):
    flavors = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        if match:
            flavors.add(VT_SUFFIX.get(match.group(1), match.group(1)))
    files = []
    for flavor in sorted(flavors):
        files += sorted(glob.glob(f"{LIB_DIR}/asap7sc7p5t_*_{flavor}_TT_nldm_*.lib*"))
    for macro in MACROS:
        if macro in cell_names:
            files.append(f"{LIB_DIR}/{macro}.lib")
    return files


# Cell models

def describe_cell(name, cell, stub):
    pins = {pin: info for pin, info in cell["pins"].items() if info.get("direction") in ("input", "output")}
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, info in pins.items():
        width = f"[{info['width'] - 1}:0] " if info["width"] else ""
        lines.append(f"  {info['direction']} {width}{pin};")
    if stub:
        for pin, info in pins.items():
            if info["direction"] == "output":
                lines.append(f"  assign {pin} = 0;")
        lines.append("endmodule")
        return lines

    # State elements
    for number, state in enumerate(cell["state"]):
        kind = state["kind"]
        if kind in ("ff", "latch"):
            first, second = state["vars"]
            lines.append(f"  reg {first};")
            lines.append(f"  wire {second} = ~{first};")
        if kind == "ff":
            next_state = to_verilog(parse_expression(state["next_state"]))
            events = []
            clock = parse_expression(state["clocked_on"])
            if clock[0] == "var":
                events.append(f"posedge {clock[1]}")
            elif clock[0] == "not" and clock[1][0] == "var":
                events.append(f"negedge {clock[1][1]}")
            else:
                lines.append(f"  wire clocked_{number} = {to_verilog(clock)};")
                events.append(f"posedge clocked_{number}")
            branches = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in state:
                    lines.append(f"  wire {key}_{number} = {to_verilog(parse_expression(state[key]))};")
                    events.append(f"posedge {key}_{number}")
                    branches.append(f"if ({key}_{number}) {first} <= {value}; else ")
            lines.append(f"  always @({' or '.join(events)}) {''.join(branches)}{first} <= {next_state};")
        elif kind == "latch":
            enable = to_verilog(parse_expression(state["enable"]))
            data = to_verilog(parse_expression(state["data_in"]))
            lines.append(f"  always @* if ({enable}) {first} = {data};")
        elif kind == "statetable":
            inputs = state["vars"][0].split()
            internal = state["vars"][1].split()
            if len(internal) != 1:
                raise ValueError(f"{name}: statetable with {len(internal)} internal nodes")
            target = internal[0]
            lines.append(f"  reg {target};")
            lines.append("  always @* begin")
            keyword = "if"
            for row in state["table"].split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3 or len(fields[0]) != len(inputs):
                    raise ValueError(f"{name}: cannot read statetable row {row!r}")
                levels, current, following = fields
                if current != ["-"] or following[0] not in ("L", "H", "N"):
                    raise ValueError(f"{name}: statetable row {row!r} needs more than levels")
                if following[0] == "N":
                    continue
                terms = [pin if level == "H" else f"~{pin}" for pin, level in zip(inputs, levels) if level != "-"]
                if any(level not in ("L", "H", "-") for level in levels):
                    raise ValueError(f"{name}: statetable row {row!r} has an edge")
                value = "1'b1" if following[0] == "H" else "1'b0"
                lines.append(f"    {keyword} ({' & '.join(terms) or '1'}) {target} = {value};")
                keyword = "else if"
            lines.append("  end")

    # Outputs
    for pin, info in pins.items():
        if info["direction"] != "output":
            continue
        function = info.get("function") or info.get("state_function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_expression(function))};")
    lines.append("endmodule")
    return lines


def write_models(cells, path):
    lines = ["`timescale 1ns/1ps"]
    for name in sorted(cells):
        lines += describe_cell(name, cells[name], name in MACROS)
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Gate netlist reader

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def bits(name, width, low=0):
    if width is None:
        return [name]
    return [f"{name}[{index}]" for index in range(low + width - 1, low - 1, -1)]


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    tokens = []
    for escaped, word, sized, number, other in TOKEN.findall(text):
        tokens.append(escaped or word or sized or number or other)
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise ValueError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        return token

    def read_range():
        if tokens[position] != "[":
            return None, 0
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high - low + 1, low

    def read_net(module):
        token = take()
        if token == "{":
            result = []
            while True:
                result += read_net(module)
                if take() == "}":
                    return result
        if "'" in token:
            size, value = token.split("'")
            width = int(size)
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                return [f"{token}[{index}]" for index in range(high, low - 1, -1)]
            take("]")
            return [f"{token}[{high}]"]
        width, low = module["widths"].get(token, (None, 0))
        return bits(token, width, low)

    while position < len(tokens):
        take("module")
        module = {"name": take(), "ports": [], "directions": {}, "widths": {}, "instances": [], "assigns": []}
        modules[module["name"]] = module
        take("(")
        while take() != ")":
            pass
        take(";")
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width, low = read_range()
                while True:
                    name = take()
                    module["widths"][name] = (width, low)
                    if keyword != "wire":
                        module["ports"].append(name)
                        for bit in bits(name, width, low):
                            module["directions"][bit] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = read_net(module)
                take("=")
                source = read_net(module)
                take(";")
                module["assigns"] += list(zip(target, source))
            else:
                instance = {"cell": keyword, "name": take(), "pins": {}}
                take("(")
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance["pins"][pin] = read_net(module) if tokens[position] != ")" else []
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module["instances"].append(instance)
    return modules


# Chain tracing

def classify_cells(cells):
    kinds = {}
    for name, cell in cells.items():
        pins = cell["pins"]
        outputs = [pin for pin, info in pins.items() if info.get("direction") == "output"]
        inputs = [pin for pin, info in pins.items() if info.get("direction") == "input"]
        kind = {"outputs": outputs, "inputs": inputs, "type": "other"}
        states = [state for state in cell["state"] if state["kind"] == "ff"]
        if name in MACROS:
            kind["type"] = "macro"
        elif states and SCAN_IN_PIN in pins and SCAN_ENABLE_PIN in pins:
            state = states[0]
            next_state = parse_expression(state["next_state"])
            others = sorted(variables(next_state) - {SCAN_IN_PIN, SCAN_ENABLE_PIN})
            outcome = set()
            for scan_in in (0, 1):
                for pattern in range(1 << len(others)):
                    values = {pin: (pattern >> index) & 1 for index, pin in enumerate(others)}
                    values.update({SCAN_IN_PIN: scan_in, SCAN_ENABLE_PIN: 1})
                    stored = evaluate(next_state, values)
                    values = {state["vars"][0]: stored, state["vars"][1]: 1 - stored}
                    for pin in outputs:
                        function = parse_expression(pins[pin]["function"])
                        outcome.add((pin, scan_in, evaluate(function, values)))
            kind["type"] = "scan_flop"
            kind["invert"] = {}
            for pin in outputs:
                seen = {(scan_in, value) for out, scan_in, value in outcome if out == pin}
                if seen == {(0, 0), (1, 1)}:
                    kind["invert"][pin] = 0
                elif seen == {(0, 1), (1, 0)}:
                    kind["invert"][pin] = 1
        elif states or any(state["kind"] == "latch" for state in cell["state"]):
            kind["type"] = "flop"

            # A flop whose next state is a function of one data pin alone can stage a chain
            state = states[0] if len(states) == 1 and len(cell["state"]) == 1 else None
            if state is not None and "clear" not in state and "preset" not in state:
                next_state = parse_expression(state["next_state"])
                data = sorted(variables(next_state))
                if len(data) == 1 and data[0] in inputs:
                    kind["invert"] = {}
                    for pin in outputs:
                        function = parse_expression(pins[pin].get("function", "0"))
                        seen = set()
                        for value in (0, 1):
                            stored = evaluate(next_state, {data[0]: value})
                            stored_values = {state["vars"][0]: stored, state["vars"][1]: 1 - stored}
                            if variables(function) <= set(stored_values):
                                seen.add((value, evaluate(function, stored_values)))
                        if seen == {(0, 0), (1, 1)}:
                            kind["invert"][pin] = 0
                        elif seen == {(0, 1), (1, 0)}:
                            kind["invert"][pin] = 1
                    if kind["invert"]:
                        kind["type"] = "plain_flop"
                        kind["data"] = data[0]
        elif not cell["state"] and len(inputs) == 1 and len(outputs) == 1:
            function = parse_expression(pins[outputs[0]].get("function", "0"))
            if variables(function) == {inputs[0]}:
                kind["type"] = "buffer"
                kind["invert"] = 1 - evaluate(function, {inputs[0]: 1})
        kinds[name] = kind
    return kinds


def pin_bits(instance, widths):
    result = {}
    for pin, nets in instance["pins"].items():
        width = widths.get(pin)
        names = bits(pin, width) if width else [pin]
        if len(names) != len(nets) and nets:
            raise ValueError(f"{instance['name']}: pin {pin} has {len(nets)} nets for {len(names)} bits")
        result.update(zip(names, nets))
    return result


class Design:
    def __init__(self, modules, kinds, cells):
        self.modules = modules
        self.kinds = kinds
        self.drivers = {}
        self.flops = {}
        self.shorted = {}
        self.traced = {}
        for name, module in modules.items():
            drivers = {}
            shorted = set()
            scan_flops = []
            other_flops = []
            for bit, direction in module["directions"].items():
                if direction == "input":
                    drivers[bit] = ("port", bit)
            for target, source in module["assigns"]:
                if target in drivers:
                    shorted.add(target)
                drivers[target] = ("assign", source)
            for instance in module["instances"]:
                cell = instance["cell"]
                if cell in modules:
                    sub = modules[cell]
                    widths = {port: sub["widths"][port][0] for port in sub["ports"]}
                    connections = pin_bits(instance, widths)
                    outputs = [bit for bit, direction in sub["directions"].items() if direction == "output"]
                elif cell in cells:
                    widths = {pin: info["width"] for pin, info in cells[cell]["pins"].items()}
                    connections = pin_bits(instance, widths)
                    outputs = []
                    for pin in kinds[cell]["outputs"]:
                        outputs += bits(pin, widths.get(pin))
                    if kinds[cell]["type"] == "scan_flop":
                        scan_flops.append(instance["name"])
                    elif kinds[cell]["type"] in ("flop", "plain_flop"):
                        other_flops.append(instance["name"])
                else:
                    raise ValueError(f"{name}: no model for cell {cell} of {instance['name']}")
                instance["connections"] = connections
                for bit in outputs:
                    net = connections.get(bit)
                    if net:
                        if net in drivers:
                            shorted.add(net)
                        drivers[net] = ("cell", instance, bit)
            self.drivers[name] = drivers
            self.shorted[name] = shorted
            self.flops[name] = (scan_flops, other_flops)

    def trace(self, module_name, port):
        # Walk back from an output port bit to the input port that feeds it
        key = (module_name, port)
        if key in self.traced:
            return self.traced[key]
        drivers = self.drivers[module_name]
        shorted = self.shorted[module_name]
        net = port
        result = {"length": 0, "flop_inversions": 0, "inverters": [], "flops": [], "stages": [], "error": None,
                  "from": None}
        for _ in range(1000000):
            driver = drivers.get(net)
            if driver is None:
                result["error"] = f"net {net} has no driver"
                break
            if net in shorted:
                result["error"] = f"net {net} has more than one driver"
                break
            if driver[0] == "port":
                result["from"] = driver[1]
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            cell = instance["cell"]
            if cell in self.modules:
                inner = self.trace(cell, pin)
                prefix = instance["name"] + "/"
                result["length"] += inner["length"]
                result["flop_inversions"] += inner["flop_inversions"]
                result["inverters"] += [prefix + name for name in inner["inverters"]]
                result["flops"] += [prefix + name for name in inner["flops"]]
                result["stages"] += [prefix + name for name in inner["stages"]]
                if inner["error"]:
                    result["error"] = f"inside {instance['name']}: {inner['error']}"
                    break
                net = instance["connections"].get(inner["from"])
                if net is None:
                    result["error"] = f"{instance['name']}/{inner['from']} is open"
                    break
                continue
            kind = self.kinds[cell]
            if kind["type"] == "scan_flop" and pin in kind["invert"]:
                result["length"] += 1
                result["flop_inversions"] += kind["invert"][pin]
                result["flops"].append(instance["name"])
                net = instance["connections"].get(SCAN_IN_PIN)
                if net is None:
                    result["error"] = f"{instance['name']}/{SCAN_IN_PIN} is open"
                    break

            # Take a plain flop on the path as a pipeline stage of the chain, one cycle and its own polarity
            elif kind["type"] == "plain_flop" and pin in kind["invert"]:
                result["length"] += 1
                result["flop_inversions"] += kind["invert"][pin]
                result["flops"].append(instance["name"])
                result["stages"].append(instance["name"])
                net = instance["connections"].get(kind["data"])
                if net is None:
                    result["error"] = f"{instance['name']}/{kind['data']} is open"
                    break
            elif kind["type"] == "buffer":
                if kind["invert"]:
                    result["inverters"].append(instance["name"])
                net = instance["connections"].get(kind["inputs"][0])
                if net is None:
                    result["error"] = f"{instance['name']} has an open input"
                    break
            else:
                result["error"] = f"the path stops at {instance['name']} ({cell}) pin {pin}"
                break
        else:
            result["error"] = "the path loops"
        self.traced[key] = result
        return result

    def all_flops(self, module_name, prefix=""):
        scan_flops, other_flops = self.flops[module_name]
        scan_flops = [prefix + name for name in scan_flops]
        other_flops = [prefix + name for name in other_flops]
        for instance in self.modules[module_name]["instances"]:
            if instance["cell"] in self.modules:
                inner_scan, inner_other = self.all_flops(instance["cell"], prefix + instance["name"] + "/")
                scan_flops += inner_scan
                other_flops += inner_other
        return scan_flops, other_flops


# Testbench

def write_testbench(module, path, cycles, width):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines.append("  reg clock = 1'b0;")
    lines.append(f"  reg [{width - 1}:0] shift_in;")
    lines.append(f"  wire [{width - 1}:0] shift_out;")
    lines.append(f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer response;")
    connections = []
    for port in module["ports"]:
        width_of, _ = module["widths"][port]
        direction = module["directions"][bits(port, width_of, module["widths"][port][1])[0]]
        if port == "clk_core":
            connections.append(f".{port}(clock)")
        elif port == "scan_in":
            connections.append(f".{port}(shift_in)")
        elif port == "scan_out":
            connections.append(f".{port}(shift_out)")
        elif port in ("scan_en", "rst_core_n"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}({width_of or 1}'b0)")
    lines.append(f"  {module['name']} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    lines.append('    $readmemh("stimulus.hex", pattern);')
    lines.append('    response = $fopen("response.txt", "w");')
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      shift_in = pattern[cycle];")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    lines.append('      $fdisplay(response, "%b", shift_out);')
    lines.append("      #1 clock = 1'b1;")
    lines.append(f"      #{PERIOD_NS // 2} clock = 1'b0;")
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, work, timeout):
    # Start the tool in its own process group, so that a timeout also ends the compilers that it started.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            give_up(f"{command[0]} ran past {timeout} s (see {log})")


def simulate(simulator, sources, blocks, work, cycles, seed):
    # Icarus shows unknowns directly. Verilator has two states, so each start state is simulated and a bit
    # that differs between them counts as unknown.
    runs = {}
    if simulator == "icarus":
        say("compiling with Icarus")
        if run(["iverilog", "-g2005", "-o", "shift.vvp", "-s", "scan_shift_tb"] + sources, f"{work}/compile.log", work,
               COMPILE_TIMEOUT_S):
            give_up(f"Icarus cannot compile the netlist (see {work}/compile.log)")
        starts = {"unknown": ["vvp", "-n", "shift.vvp"]}
    else:
        say("compiling with Verilator")

        # Verilate the lane once as its own block, so that its eight copies at the top cost one build.
        with open(f"{work}/blocks.vlt", "w") as handle:
            handle.write("`verilator_config\n")
            for name in blocks:
                handle.write(f'hier_block -module "{name}"\n')
        command = ["verilator", "--hierarchical", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", "scan_shift_tb", "-j", str(THREADS), "-O1", "--Mdir", "verilated", "-o", "shift",
                   "blocks.vlt"]
        if run(command + sources, f"{work}/compile.log", work, COMPILE_TIMEOUT_S):
            give_up(f"Verilator cannot compile the netlist (see {work}/compile.log)")
        starts = {
            "zeros": ["verilated/shift", "+verilator+rand+reset+0"],
            "ones": ["verilated/shift", "+verilator+rand+reset+1"],
            "random": ["verilated/shift", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        }
    for start, command in starts.items():
        say(f"shifting {cycles} cycles from a start state of {start}")
        if os.path.exists(f"{work}/response.txt"):
            os.remove(f"{work}/response.txt")
        if run(command, f"{work}/simulate_{start}.log", work, SIMULATION_TIMEOUT_S):
            give_up(f"the simulation stopped (see {work}/simulate_{start}.log)")
        with open(f"{work}/response.txt") as handle:
            runs[start] = [line.strip() for line in handle if line.strip()]
        if len(runs[start]) != cycles:
            give_up(f"the simulation wrote {len(runs[start])} of {cycles} cycles")
    return runs


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a gate netlist")
    parser.add_argument("level", choices=["cre_lane", "cre_top"])
    parser.add_argument("--lane-netlist", default=f"{ROOT}/build/signoff/cre_lane/layout/final.v")
    parser.add_argument("--top-netlist", default=f"{ROOT}/build/signoff/cre_top/layout/final.v")
    parser.add_argument("--work", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work or f"{ROOT}/build/checks_timing/scan_{arguments.level}")
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Read the netlists
    netlists = [arguments.lane_netlist]
    if arguments.level == "cre_top":
        netlists.append(arguments.top_netlist)
    modules = {}
    for path in netlists:
        if not os.path.isfile(path):
            give_up(f"missing netlist {path}")
        say(f"reading {path}")
        try:
            read_netlist(path, modules)
        except (ValueError, IndexError, KeyError) as error:
            give_up(f"cannot read {path}: {error}")
    if arguments.level not in modules:
        give_up(f"no module {arguments.level} in {', '.join(netlists)}")
    top = modules[arguments.level]

    # Generate cell models from Liberty
    used = set()
    for module in modules.values():
        used |= {instance["cell"] for instance in module["instances"]}
    used -= set(modules)
    files = liberty_files(used)
    say(f"{len(used)} cell types, models from {len(files)} Liberty files")
    cells = {}
    for path in files:
        try:
            read_liberty(path, used, cells)
        except (OSError, ValueError) as error:
            give_up(f"cannot read {path}: {error}")

    # Give physical cells (taps, fill) an empty model
    for name in sorted(used - set(cells)):
        connected = any(instance["pins"] for module in modules.values()
                        for instance in module["instances"] if instance["cell"] == name)
        if connected:
            give_up(f"no Liberty for {name}")
        cells[name] = {"pins": {}, "state": []}
    try:
        models = f"{work}/cells.v"
        write_models(cells, models)
        kinds = classify_cells(cells)
        design = Design(modules, kinds, cells)
    except ValueError as error:
        give_up(str(error))

    # Trace each chain from scan_out back to scan_in
    for port in ("scan_in", "scan_out", "scan_en", "clk_core"):
        if port not in top["ports"]:
            give_up(f"{arguments.level} has no port {port}")
    width = top["widths"]["scan_out"][0] or 1
    if (top["widths"]["scan_in"][0] or 1) != width:
        give_up("scan_in and scan_out differ in width")
    failures = []
    chains = []
    for index in range(width):
        chain = design.trace(arguments.level, f"scan_out[{index}]")
        chain["index"] = index
        chains.append(chain)
        if chain["error"]:
            failures.append(f"chain {index}: {chain['error']}")
        elif chain["from"] != f"scan_in[{index}]":
            failures.append(f"chain {index}: scan_out[{index}] is fed from {chain['from']}")
        if chain["inverters"]:
            say(f"chain {index}: inverters on the path: {', '.join(chain['inverters'][:4])}")
        if chain["stages"]:
            say(f"chain {index}: {len(chain['stages'])} stage flops without scan: {', '.join(chain['stages'][:4])}")

    # Check that every flop sits on one chain
    # Flops without scan are allowed only as stages on a chain.
    scan_flops, other_flops = design.all_flops(arguments.level)
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    left_out = set(scan_flops) - set(on_chains)
    stranded = sorted(set(other_flops) - set(on_chains))
    say(f"{len(scan_flops)} scan flops, {len(other_flops)} other flops, {len(on_chains)} on the chains")
    if stranded:
        failures.append(f"{len(stranded)} flops without scan on no chain, first {stranded[0]}")
    if left_out:
        failures.append(f"{len(left_out)} scan flops on no chain, first {sorted(left_out)[0]}")
    if len(on_chains) != len(set(on_chains)):
        failures.append("a flop lies on two chains")

    # Shift a pseudo-random pattern through every chain
    longest = max(chain["length"] for chain in chains)
    say(f"{len(chains)} chains traced, {len(failures)} faults so far, longest {longest} flops")
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    with open(f"{work}/stimulus.hex", "w") as handle:
        for word in pattern:
            handle.write(f"{word:x}\n")
    write_testbench(top, f"{work}/scan_shift_tb.v", cycles, width)
    sources = [models] + [os.path.abspath(path) for path in netlists] + [f"{work}/scan_shift_tb.v"]
    blocks = [name for name in modules if name != arguments.level]
    runs = simulate(arguments.simulator, sources, blocks, work, cycles, arguments.seed)

    # Compare each chain's output with its input, delayed by its length
    for chain in chains:
        index = chain["index"]
        if chain["error"]:
            say(f"chain {index}: broken ({chain['error']})")
            continue
        column = width - 1 - index
        length = chain["length"]

        # Expect one inversion at each flop that shifts through QN. An inverter added on the path shows up
        # as wrong bits, since repair inserts only buffers.
        invert = chain["flop_inversions"] & 1
        wrong = unknown = 0
        first_miss = None
        for cycle in range(length, cycles):
            expected = str(((pattern[cycle - length] >> index) & 1) ^ invert)
            seen = {responses[cycle][column] for responses in runs.values()}
            if seen == {expected}:
                continue
            if seen <= {"0", "1"} and len(seen) == 1:
                wrong += 1
            else:
                unknown += 1
            if first_miss is None:
                first_miss = cycle
        polarity = "inverted" if invert else "true"
        verdict = "ok" if wrong == unknown == 0 else "WRONG"
        say(f"chain {index}: {length} flops, {polarity}, {cycles - length} bits checked, "
            f"{wrong} wrong, {unknown} unknown: {verdict}")
        if verdict == "ok":
            continue
        failures.append(f"chain {index}: {wrong} wrong and {unknown} unknown bits from cycle {first_miss}")

        # Look for the delay and polarity that the chain really has
        seen = [responses[column] for responses in next(iter(runs.values()))]
        for delay in range(0, cycles - 64):
            for flip in (0, 1):
                if all(seen[cycle] == str(((pattern[cycle - delay] >> index) & 1) ^ flip)
                       for cycle in range(delay, cycles)):
                    say(f"chain {index}: the pattern arrives after {delay} cycles, "
                        f"{'inverted' if flip else 'true'}")

    elapsed = time.time() - started
    for failure in failures:
        say(failure)
    say(f"{arguments.level}: {len(chains)} chains, longest {longest}, {elapsed:.0f} s")
    if failures:
        say("FAIL")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        give_up(f"stopped on {type(error).__name__}: {error}")
