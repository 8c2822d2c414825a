#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile
import time

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_scan_shift as cells_lib  # noqa: E402

SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|AO|OA|AOI|OAI)\d*$")
FAMILY = re.compile(r"^([A-Z]+\d*?[A-Z]*?\d*?)(x\d+p?\d*f?|xp\d+)_ASAP7_75t_[A-Z]+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")
CLOCK_PORT = "clk_core"
INVERTER = "INVx1_ASAP7_75t_L"
AND_GATE = "AND2x2_ASAP7_75t_L"
OR_GATE = "OR2x2_ASAP7_75t_L"
STATE_TYPES = ("scan_flop", "flop", "plain_flop")

# Random simulation width. A net is reused for an ECO net of the same values only when both its ones and
# its zeros number at least INFORMATIVE, since rare nets (a 16-bit compare, say) all read as zero.
WIDTH = 4096
INFORMATIVE = 24
FRAIG_CONFLICTS = 20000
REFINE_ROUNDS = 8

# Rectification search: how far behind the changed endpoints to look in each netlist, how many
# database nets to try a round, and the largest fanout cone to simulate for one of them
POOL_DEPTH = 14
POOL_SIZE = 12000
CANDIDATE_DEPTH = 14
CANDIDATES = 1200
CONE_LIMIT = 4000
MAX_POINTS = 200
MIN_SCORE = 0.5

# Input patterns from ABC's counterexamples, one bit each after the random ones
EXTRA_PATTERNS = []


def width():
    return WIDTH + len(EXTRA_PATTERNS)


def mask():
    return (1 << width()) - 1


def say(text):
    print(f"eco cones: {text}", flush=True)


def family(master):
    match = FAMILY.match(master)
    return match.group(1) if match else master


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def is_state(kind, cell):
    return kind["type"] in STATE_TYPES or family(cell) == "ICG"


# Netlists

class Netlist:
    def __init__(self, path, design, cells, kinds):
        # Strip attributes, which the gate reader does not take
        with open(path) as handle:
            text = re.sub(r"\(\*.*?\*\)", " ", handle.read(), flags=re.S)
        with tempfile.NamedTemporaryFile("w", suffix=".v", delete=False) as handle:
            handle.write(text)
            stripped = handle.name
        modules = {}
        try:
            cells_lib.read_netlist(stripped, modules)
        finally:
            os.remove(stripped)
        if design not in modules:
            raise ValueError(f"{path} holds no module {design}")
        module = modules[design]
        self.cells = cells
        self.kinds = kinds
        self.alias = dict(module["assigns"])
        self.inputs = [bit for bit, direction in module["directions"].items() if direction == "input"]
        self.outputs = [bit for bit, direction in module["directions"].items() if direction == "output"]
        self.ports = {bit: self.net(bit) for bit in self.outputs}
        self.instances = {}
        for instance in module["instances"]:
            cell = instance["cell"]
            if cell not in cells:
                raise ValueError(f"{path}: no Liberty for {cell}")
            widths = {pin: info["width"] for pin, info in cells[cell]["pins"].items()}
            pins = {pin: self.net(net) for pin, net in cells_lib.pin_bits(instance, widths).items()}
            self.add(instance["name"], cell, pins)
        self.index()

    @staticmethod
    def copy(other):
        netlist = Netlist.__new__(Netlist)
        netlist.cells = other.cells
        netlist.kinds = other.kinds
        netlist.alias = other.alias
        netlist.inputs = other.inputs
        netlist.outputs = other.outputs
        netlist.ports = dict(other.ports)
        netlist.instances = {name: {"cell": instance["cell"], "pins": dict(instance["pins"]), "outputs": instance["outputs"]}
                             for name, instance in other.instances.items()}
        netlist.index()
        return netlist

    def net(self, name):
        for _ in range(64):
            if name not in self.alias:
                break
            name = self.alias[name]
        return name

    def add(self, name, cell, pins):
        widths = {pin: info["width"] for pin, info in self.cells[cell]["pins"].items()}
        outputs = set()
        for pin in self.kinds[cell]["outputs"]:
            outputs.update(cells_lib.bits(pin, widths.get(pin)))
        self.instances[name] = {"cell": cell, "pins": dict(pins), "outputs": outputs}

    def index(self):
        self.drivers = {}
        self.loads = {}
        for bit in self.inputs:
            self.drivers[self.net(bit)] = ("port", bit)
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                if pin in instance["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def compile_functions(cells, kinds):
    # Turn each output's Liberty function into a Python expression on bit vectors
    def to_python(node):
        kind = node[0]
        if kind == "var":
            return f"v[{node[1]!r}]"
        if kind == "const":
            return "M" if node[1] else "0"
        if kind == "not":
            return f"(M ^ {to_python(node[1])})"
        operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return "(" + operator.join(to_python(part) for part in node[1]) + ")"

    functions = {}
    for name, cell in cells.items():
        if kinds[name]["type"] in STATE_TYPES + ("macro",) or family(name) == "ICG":
            continue
        for pin in kinds[name]["outputs"]:
            text = cell["pins"][pin].get("function")
            if text is None:
                continue
            tree = cells_lib.parse_expression(text)
            functions[(name, pin)] = (compile(to_python(tree), f"{name}/{pin}", "eval"), tree)
    return functions


class Model:
    # Random simulation of a netlist's logic between registers, ports and macros
    def __init__(self, netlist, functions, label):
        self.netlist = netlist
        self.functions = functions
        self.label = label
        self.values = {}
        self.leaves = {}
        self.mask = mask()

    def leaf_key(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("const", "0")
        if driver[0] == "port":
            return ("port", driver[1])
        name, pin = driver
        cell = self.netlist.instances[name]["cell"]
        kind = self.netlist.kinds[cell]
        if is_state(kind, cell):
            return ("state", register_name(name) if kind["type"] in STATE_TYPES else name, pin)
        if kind["type"] == "macro":
            return ("macro", name, pin)
        return None

    @staticmethod
    def leaf_value(key):
        if key[0] == "const":
            return mask() if key[1] == "1" else 0
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        generator = random.Random(seed)
        value = generator.getrandbits(WIDTH)
        for index, pattern in enumerate(EXTRA_PATTERNS):
            bit = pattern.get(key, generator.getrandbits(1))
            value |= bit << (WIDTH + index)
        return value

    def value(self, start):
        stack = [start]
        values = self.values
        expanding = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            key = self.leaf_key(net)
            if key is not None:
                self.leaves[net] = key
                values[net] = self.leaf_value(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[net]
            instance = self.netlist.instances[name]
            inputs = {p: n for p, n in instance["pins"].items() if p not in instance["outputs"]}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                if net in expanding:
                    raise ValueError(f"combinational loop through {net} in the {self.label} netlist")
                expanding.add(net)
                stack.extend(missing)
                continue
            code, _ = self.functions[(instance["cell"], pin)]
            values[net] = eval(code, {"M": self.mask}, {"v": {p: values[n] for p, n in inputs.items()}})
            stack.pop()
        return values[start]


# Registers, clock gates and endpoints

def clock_sources(netlist):
    # Walk each clock pin back through buffers to the clock port or a clock gate
    def source(net):
        for _ in range(256):
            driver = netlist.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return "" if driver[1] == CLOCK_PORT else None
            cell = netlist.instances[driver[0]]["cell"]
            if family(cell) == "ICG":
                return driver[0]
            kind = netlist.kinds[cell]
            if kind["type"] != "buffer":
                return None
            net = netlist.instances[driver[0]]["pins"][kind["inputs"][0]]
        return None

    registers = {}
    gates = {}
    for name, instance in netlist.instances.items():
        cell = instance["cell"]
        if netlist.kinds[cell]["type"] in STATE_TYPES:
            register = register_name(name)
            if register in registers:
                raise ValueError(f"two registers named {register}")
            registers[register] = (name, source(instance["pins"].get("CLK")))
        elif family(cell) == "ICG":
            gates[name] = source(instance["pins"].get("CLK"))
    return registers, gates


def gate_members(registers, gates):
    # Know each clock gate by the registers behind it, nested gates included
    members = {gate: set() for gate in gates}
    for register, (_, gate) in registers.items():
        seen = 0
        while gate and seen < 16:
            members[gate].add(register)
            gate = gates.get(gate)
            seen += 1
    return members


def match_gates(base_members, eco_members):
    owner = {}
    for gate, registers in base_members.items():
        for register in registers:
            owner.setdefault(register, []).append(gate)
    matches = {}
    for gate, registers in eco_members.items():
        shared = {}
        for register in registers:
            for candidate in owner.get(register, []):
                shared[candidate] = shared.get(candidate, 0) + 1
        best = max(shared, key=lambda candidate: (shared[candidate], -len(base_members[candidate]))) if shared else None
        matches[gate] = best
    return matches


def endpoints(netlist, registers, gates, gate_names, inserted=("scan_out",)):
    # Register data, clock-gate enables, macro inputs and output ports, each with its pin and net; the
    # scan outputs, which the RTL ties low and the flow stitches, are left out
    points = {}
    for register, (name, _) in registers.items():
        if "D" in netlist.instances[name]["pins"]:
            points[("d", register)] = (name, "D", netlist.instances[name]["pins"]["D"])
    for gate in gates:
        points[("ena", gate_names[gate])] = (gate, "ENA", netlist.instances[gate]["pins"]["ENA"])
    for name, instance in netlist.instances.items():
        if netlist.kinds[instance["cell"]]["type"] != "macro":
            continue
        for pin, net in instance["pins"].items():
            if pin not in instance["outputs"]:
                points[("macro", name, pin)] = (name, pin, net)
    for bit in netlist.outputs:
        if re.sub(r"\[\d+\]$", "", bit) not in inserted:
            points[("out", bit)] = ("", bit, netlist.ports[bit])
    return points


# Proof by ABC

class Miter:
    # Both netlists' logic in one BLIF, a miter output for each pair of nets, and fraig to prove them
    def __init__(self, functions):
        self.functions = functions
        self.lines = []
        self.inputs = {}
        self.written = set()
        self.outputs = []

    def node(self, model, prefix, start):
        def name_of(net):
            key = model.leaves.get(net)
            if key is not None and key[0] == "const":
                return "one" if key[1] == "1" else "zero"
            if key is not None:
                return self.inputs.setdefault(key, f"i{len(self.inputs)}")
            return f"{prefix}{model.netlist.nid(net)}"

        stack = [start]
        while stack:
            net = stack.pop()
            label = name_of(net)
            if net in model.leaves or label in self.written:
                continue
            self.written.add(label)
            name, pin = model.netlist.drivers[net]
            instance = model.netlist.instances[name]
            _, tree = self.functions[(instance["cell"], pin)]
            variables = sorted(cells_lib.variables(tree))
            sources = [instance["pins"][v] for v in variables]
            rows = []
            for pattern in range(1 << len(variables)):
                assignment = {v: (pattern >> i) & 1 for i, v in enumerate(variables)}
                if cells_lib.evaluate(tree, assignment):
                    rows.append("".join(str(assignment[v]) for v in variables) + " 1")
            self.lines.append(".names " + " ".join([name_of(s) for s in sources] + [label]))
            self.lines.extend(rows)
            stack.extend(sources)
        return name_of(start)

    def compare(self, key, first, second):
        output = f"m{len(self.outputs)}"
        self.outputs.append((output, key))
        self.lines.append(f".names {first} {second} {output}")
        self.lines.extend(["10 1", "01 1"])

    def prove(self, work):
        path = f"{work}_miter.blif"
        proved_path = f"{work}_miter_fraig.blif"
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(output for output, _ in self.outputs) + "\n")
            handle.write(".names zero\n.names one\n1\n")
            handle.write("\n".join(self.lines) + "\n.end\n")
        # Prove pairs one by one with fraig, then the rest at once, which gives a counterexample
        cex_path = f"{work}_miter_cex.txt"
        for stale in (proved_path, cex_path):
            if os.path.exists(stale):
                os.remove(stale)
        command = (f"read_blif {path}; strash; dc2; fraig -C {FRAIG_CONFLICTS}; write_blif {proved_path}; "
                   f"orpos; iprove; write_cex -n {cex_path}")
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        if result.returncode or not os.path.exists(proved_path):
            raise ValueError(f"ABC stopped: {result.stdout[-400:]} {result.stderr[-400:]}")
        self.all_equal = "UNSATISFIABLE" in result.stdout
        self.cex = {}
        if "SATISFIABLE" in result.stdout and not self.all_equal and os.path.exists(cex_path):
            names = {name: key for key, name in self.inputs.items()}
            with open(cex_path) as handle:
                for line in handle:
                    match = re.match(r"(\S+)@0=([01])", line.strip())
                    if match and match.group(1) in names:
                        self.cex[names[match.group(1)]] = int(match.group(2))
        with open(proved_path) as handle:
            text = handle.read()
        zero = set()
        for block in re.split(r"\n(?=\.)", text):
            lines = block.split("\n")
            names = lines[0].split()
            rows = [row.strip() for row in lines[1:] if row.strip()]
            if names[:1] == [".names"] and len(names) == 2 and rows in ([], ["0"]):
                zero.add(names[1])
        if self.all_equal:
            zero = {output for output, _ in self.outputs}
        return {key for output, key in self.outputs if output in zero}, {key for output, key in self.outputs if output not in zero}


def node_ids(netlist):
    table = {}

    def nid(net):
        return table.setdefault(net, len(table))
    netlist.nid = nid


# Patch

class Patch:
    # Build the patch on a live copy of the database netlist. Rectification points come first: a
    # database net whose new function, alone, makes every endpoint that it reaches equal to the ECO
    # netlist, and that an ECO net gives (alone, inverted, or ANDed or ORed with the net's old function).
    # Endpoints left over are fed from copies of their ECO cones.
    def __init__(self, netlist, eco, eco_model, functions, prefix):
        self.netlist = netlist
        self.eco = eco
        self.eco_model = eco_model
        self.functions = functions
        self.prefix = prefix
        self.lines = []
        self.applied = 0
        self.realized = {}
        self.new_flops = {}
        self.pending = []
        self.flop_gates = {}
        self.new_registers = {}
        self.counts = {"cells": 0, "flops": 0, "inverters": 0, "nets": 0, "reused": 0, "rewired": 0, "points": 0,
                       "kept": 0}
        self.kept_for = {}
        self.refresh()

    # Values of the live netlist

    def refresh(self):
        apply_patch(self.netlist, self.lines[self.applied:])
        self.applied = len(self.lines)
        self.model = Model(self.netlist, self.functions, "patched")
        for net in list(self.netlist.drivers):
            self.model.value(net)
        self.leaf_nets = {}
        self.by_value = {}
        clock = Model.leaf_value(("port", CLOCK_PORT))
        for net, driver in self.netlist.drivers.items():
            value = self.model.values[net]
            leaf = self.model.leaves.get(net)
            if leaf is not None and leaf not in self.leaf_nets:
                self.leaf_nets[leaf] = net
            if value == clock or not informative(value):
                continue
            if driver[0] == "port":
                rank = 2
            else:
                kind = self.netlist.kinds[self.netlist.instances[driver[0]]["cell"]]
                rank = 1 if kind["type"] == "buffer" else 0
            self.by_value.setdefault(value, []).append((rank, net))
        for entries in self.by_value.values():
            entries.sort()

    def find(self, value, exclude=()):
        for _, net in self.by_value.get(value, []):
            if net not in exclude:
                return net
        return None

    def root(self, netlist, net):
        for _ in range(256):
            driver = netlist.drivers.get(net)
            if driver is None or driver[0] == "port":
                break
            kind = netlist.kinds[netlist.instances[driver[0]]["cell"]]
            if kind["type"] != "buffer" or kind["invert"]:
                break
            net = netlist.instances[driver[0]]["pins"][kind["inputs"][0]]
        return net

    def fanout(self, nets):
        cone = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, _ in self.netlist.loads.get(net, []):
                instance = self.netlist.instances[name]
                kind = self.netlist.kinds[instance["cell"]]
                if is_state(kind, instance["cell"]) or kind["type"] == "macro":
                    continue
                for out in instance["outputs"]:
                    net_out = instance["pins"].get(out)
                    if net_out is not None and net_out not in cone:
                        cone.add(net_out)
                        stack.append(net_out)
        return cone

    def propagate(self, overrides, cone):
        values = dict(overrides)
        current = self.model.values

        def value(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net not in cone:
                    values[net] = current[net]
                    stack.pop()
                    continue
                name, pin = self.netlist.drivers[net]
                instance = self.netlist.instances[name]
                inputs = {p: n for p, n in instance["pins"].items() if p not in instance["outputs"]}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                code, _ = self.functions[(instance["cell"], pin)]
                values[net] = eval(code, {"M": self.model.mask}, {"v": {p: values[n] for p, n in inputs.items()}})
                stack.pop()
            return values[start]
        return value

    # Emit

    def emit(self, *fields):
        self.lines.append("\t".join(fields))

    def new_net(self):
        self.counts["nets"] += 1
        name = f"{self.prefix}_net_{self.counts['nets']}"
        self.emit("net", name)
        return name

    def new_cell(self, master, origin):
        self.counts["cells"] += 1
        name = f"{self.prefix}_{self.counts['cells']}"
        self.emit("cell", name, master, origin)
        return name

    def gate(self, master, inputs, origin):
        name = self.new_cell(master, origin)
        for pin, source in inputs:
            self.emit("connect", name, pin, source)
        output = self.new_net()
        self.emit("connect", name, "Y", output)
        return output

    def inverter(self, source):
        self.counts["inverters"] += 1
        return self.gate(INVERTER, [("A", source)], "polarity")

    # ECO nets in the database

    def needed(self, net, exclude, seen):
        # Gates that realize() would copy for this ECO net
        if net in seen:
            return 0
        seen.add(net)
        value = self.eco_model.value(net)
        key = self.eco_model.leaves.get(net)
        if key is not None:
            return 0
        known = self.realized.get(net)
        if known is not None and self.model.values.get(known) == value and known not in exclude:
            return 0
        if informative(value) and self.find(value, exclude) is not None:
            return 0
        if informative(value) and self.find(self.model.mask ^ value, exclude) is not None:
            return 1
        name, pin = self.eco.drivers[net]
        instance = self.eco.instances[name]
        kind = self.eco.kinds[instance["cell"]]
        count = 0 if kind["type"] == "buffer" and not kind["invert"] else 1
        for p, n in instance["pins"].items():
            if p not in instance["outputs"]:
                count += self.needed(n, exclude, seen)
        return count

    def realize(self, net, exclude=()):
        # Give a database net with the function of this ECO net, building only what the database lacks
        value = self.eco_model.value(net)
        known = self.realized.get(net)
        if known is not None and known not in exclude and self.model.values.get(known, value) == value:
            return known
        key = self.eco_model.leaves.get(net)
        kept = self.kept_for.get(self.root(self.eco, net))
        if key is not None and key[0] == "state" and key[1] in self.new_registers:
            result = self.flop(self.new_registers[key[1]], key[2])
        elif key is not None and key[0] in ("macro", "state"):
            result = self.leaf_nets.get(key)
            if result is None:
                raise ValueError(f"ECO net {net} ({key}) has no counterpart in the database")
        elif kept is not None and kept not in exclude:
            result = kept
        elif informative(value) and self.find(value, exclude) is not None:
            self.counts["reused"] += 1
            result = self.find(value, exclude)
        elif informative(value) and self.find(self.model.mask ^ value, exclude) is not None:
            result = self.inverter(self.find(self.model.mask ^ value, exclude))
        else:
            name, pin = self.eco.drivers[net]
            instance = self.eco.instances[name]
            kind = self.eco.kinds[instance["cell"]]
            inputs = [(p, n) for p, n in instance["pins"].items() if p not in instance["outputs"]]
            if kind["type"] == "buffer" and not kind["invert"]:
                result = self.realize(inputs[0][1], exclude)
            else:
                sources = [(p, self.realize(n, exclude)) for p, n in inputs]
                cell = self.new_cell(instance["cell"], name)
                for p, source in sources:
                    self.emit("connect", cell, p, source)
                result = self.new_net()
                self.emit("connect", cell, pin, result)
        self.realized[net] = result
        return result

    def flop(self, name, pin):
        if name not in self.new_flops:
            self.counts["flops"] += 1
            output = self.new_net()
            self.new_flops[name] = output
            instance = self.eco.instances[name]
            self.emit("flop", name, instance["cell"], self.flop_gates[register_name(name)])
            self.emit("connect", name, pin, output)
            self.pending.append((name, instance["pins"]["D"]))
        return self.new_flops[name]

    # Rectification points

    def endpoint_nets(self, points):
        by_net = {}
        for key, (_, _, net) in points.items():
            by_net.setdefault(net, []).append(key)
        return by_net

    def candidates(self, remaining, depth_limit, count):
        # Database nets behind the endpoints that still differ, those shared by most of them first
        reach = {}
        for index, net in enumerate(remaining):
            frontier = [net]
            for depth in range(depth_limit):
                following = []
                for current in frontier:
                    driver = self.netlist.drivers.get(current)
                    if driver is None or driver[0] == "port" or current in self.model.leaves:
                        continue
                    entry = reach.setdefault(current, [0, depth])
                    if entry[0] >> index & 1:
                        continue
                    entry[0] |= 1 << index
                    entry[1] = min(entry[1], depth)
                    instance = self.netlist.instances[driver[0]]
                    following += [n for p, n in instance["pins"].items() if p not in instance["outputs"]]
                frontier = following
        roots = []
        for net, (bits, depth) in reach.items():
            name = self.netlist.drivers[net][0]
            kind = self.netlist.kinds[self.netlist.instances[name]["cell"]]
            if kind["type"] == "buffer" and not kind["invert"]:
                continue
            roots.append((-bin(bits).count("1"), depth, net))
        roots.sort()
        return [net for _, _, net in roots[:count]]

    def rectify(self, points, wanted, pool):
        # Rectification points: a database net whose new function alone makes every endpoint that it
        # reaches equal to the ECO netlist, where an ECO net gives that function (alone, inverted, or
        # ANDed or ORed with the net's old function). Each round takes the point that fixes the most
        # endpoints per gate added.
        bits = width()
        matrix = numpy.stack([self.unpack(self.eco_model.value(net), bits) for net in pool]).astype(numpy.float32)
        extra = {"direct": 0, "inverted": 1, "and": 1, "or": 1, "and_inverted": 2, "or_inverted": 2}
        for round in range(1, MAX_POINTS + 1):
            by_net = self.endpoint_nets(points)
            remaining = [net for net, keys in by_net.items()
                         if any(key in wanted and self.model.values[net] != wanted[key] for key in keys)]
            if not remaining:
                break
            best = None
            for net in self.candidates(remaining, CANDIDATE_DEPTH, CANDIDATES):
                cone = self.fanout([net])
                if len(cone) > CONE_LIMIT:
                    continue
                current = self.model.values[net]
                value = self.propagate({net: current ^ self.model.mask}, cone)
                care = target = 0
                fixes = 0
                valid = True
                for end_net in cone:
                    for key in by_net.get(end_net, []):
                        observed = value(end_net) ^ self.model.values[end_net]
                        difference = self.model.values[end_net] ^ wanted.get(key, self.model.values[end_net])
                        if difference & ~observed:
                            valid = False
                            break
                        want = (current ^ difference) & observed
                        if (target ^ want) & care & observed:
                            valid = False
                            break
                        care |= observed
                        target |= want
                        fixes += difference != 0
                    if not valid:
                        break
                if not valid or not fixes:
                    continue
                mismatches = self.mismatches(matrix, current, care, target, bits)
                for option, count in mismatches.items():
                    for hit in numpy.nonzero(count < 0.5)[0][:4]:
                        cost = self.needed(pool[hit], cone, set()) + extra[option]
                        score = fixes / (1 + cost)
                        if best is None or score > best[0]:
                            best = (score, net, pool[hit], option, cost, fixes)
            if best is None or best[0] < MIN_SCORE:
                break
            _, net, eco_net, option, cost, fixes = best
            self.substitute(net, eco_net, option)
            self.counts["points"] += 1
            self.refresh()

            # Follow the endpoints whose pins moved to the new source. A direct substitution on an
            # endpoint's own net leaves that net without loads, and the search would take it again.
            points = {key: (name, pin, self.netlist.instances[name]["pins"][pin] if name else self.netlist.ports[pin])
                      for key, (name, pin, _) in points.items()}
            say(f"rectification point {self.counts['points']}: {net} takes ECO net {eco_net} ({option}), "
                f"{fixes} endpoints fixed for about {cost} gates")

    def mismatches(self, matrix, current, care, target, bits):
        # Patterns in the care set where each pool net, in each option, misses the target
        old = self.unpack(current, bits).astype(numpy.float32)
        care_bits = self.unpack(care, bits).astype(numpy.float32)
        target_bits = self.unpack(target, bits).astype(numpy.float32)
        sign = care_bits * (1 - 2 * target_bits)
        on = matrix @ (sign * old) + float((care_bits * old * target_bits).sum())
        off = matrix @ (sign * (1 - old)) + float((care_bits * (1 - old) * target_bits).sum())
        care_on = float((care_bits * old).sum())
        care_off = float((care_bits * (1 - old)).sum())
        zero_off = float((care_bits * (1 - old) * target_bits).sum())
        one_on = float((care_bits * old * (1 - target_bits)).sum())
        return {
            "direct": on + off,
            "inverted": care_on + care_off - on - off,
            "and": on + zero_off,
            "or": off + one_on,
            "and_inverted": care_on - on + zero_off,
            "or_inverted": care_off - off + one_on,
        }

    @staticmethod
    def unpack(value, bits):
        raw = numpy.frombuffer(value.to_bytes((bits + 7) // 8, "little"), dtype=numpy.uint8)
        return numpy.unpackbits(raw, bitorder="little")[:bits]

    # Gates that stay, with some inputs changed

    def tree_loads(self, net):
        loads = []
        stack = [net]
        while stack:
            current = stack.pop()
            loads += [("", bit) for bit in self.port_loads.get(current, [])]
            for name, pin in self.netlist.loads.get(current, []):
                instance = self.netlist.instances[name]
                kind = self.netlist.kinds[instance["cell"]]
                if kind["type"] == "buffer" and not kind["invert"]:
                    stack += [instance["pins"][out] for out in instance["outputs"] if out in instance["pins"]]
                else:
                    loads.append((name, pin))
        return loads

    def pair_inputs(self, base_name, eco_name):
        base_instance = self.netlist.instances[base_name]
        eco_instance = self.eco.instances[eco_name]
        fam = family(base_instance["cell"])
        if fam != family(eco_instance["cell"]) or self.netlist.kinds[base_instance["cell"]]["type"] in STATE_TYPES + ("macro",):
            return None
        base_inputs = {p: self.root(self.netlist, n) for p, n in base_instance["pins"].items() if p not in base_instance["outputs"]}
        eco_inputs = {p: self.root(self.eco, n) for p, n in eco_instance["pins"].items() if p not in eco_instance["outputs"]}
        if set(base_inputs) != set(eco_inputs) or not base_inputs:
            return None
        if not SYMMETRIC.match(fam):
            return [(p, base_inputs[p], eco_inputs[p]) for p in sorted(base_inputs)]
        pairs = []
        values = self.model.values
        for letter in sorted({re.match(r"[A-Z]+", p).group(0) for p in base_inputs}):
            base_group = [(p, n) for p, n in base_inputs.items() if re.match(r"[A-Z]+", p).group(0) == letter]
            eco_group = [n for p, n in eco_inputs.items() if re.match(r"[A-Z]+", p).group(0) == letter]
            if len(base_group) != len(eco_group):
                return None

            # Pair equal values first, then the closest
            base_values = {values[n] for _, n in base_group}
            for eco_net in sorted(eco_group, key=lambda n: self.eco_model.value(n) not in base_values):
                value = self.eco_model.value(eco_net)
                best = min(base_group, key=lambda entry: bin(values[entry[1]] ^ value).count("1"))
                base_group.remove(best)
                pairs.append((best[0], best[1], eco_net))
        return pairs

    def align(self, pairs):
        # Walk down from each differing endpoint through gates of the same family in both netlists
        self.partner = {}
        self.alignment = {}
        conflicts = set()
        stack = [(self.root(self.netlist, b), self.root(self.eco, e)) for b, e in pairs]
        values = self.model.values
        while stack:
            base_net, eco_net = stack.pop()
            if values[base_net] == self.eco_model.value(eco_net):
                continue
            if base_net in self.partner:
                if self.eco_model.value(self.partner[base_net]) != self.eco_model.value(eco_net):
                    conflicts.add(base_net)
                continue
            self.partner[base_net] = eco_net
            base_driver = self.netlist.drivers.get(base_net)
            eco_driver = self.eco.drivers.get(eco_net)
            if base_driver is None or eco_driver is None or "port" in (base_driver[0], eco_driver[0]):
                continue
            if base_net in self.model.leaves or eco_net in self.eco_model.leaves:
                continue
            pairs = self.pair_inputs(base_driver[0], eco_driver[0])
            if pairs is None:
                continue
            self.alignment[base_net] = pairs
            stack += [(base_input, eco_input) for _, base_input, eco_input in pairs]
        return conflicts

    def keep_gates(self, points, wanted, changed):
        # Keep a database gate, and change only some of its inputs, where every load of its output takes
        # the new function: an endpoint that wants it, or another kept gate's paired input
        pairs = [(points[key][2], self.eco_model_net[key]) for key in changed
                 if key in points and self.model.values[points[key][2]] != wanted[key]]
        if not pairs:
            return
        conflicts = self.align(pairs)
        self.port_loads = {}
        for bit, net in self.netlist.ports.items():
            self.port_loads.setdefault(net, []).append(bit)
        endpoint_wants = {}
        for key, (name, pin, net) in points.items():
            endpoint_wants[(name, pin)] = wanted.get(key, self.model.values[net])
        kept = {net for net in self.alignment if net not in conflicts}
        loads = {net: self.tree_loads(net) for net in kept}
        while True:
            dropped = set()
            for net in kept:
                value = self.eco_model.value(self.partner[net])
                for name, pin in loads[net]:
                    if (name, pin) in endpoint_wants:
                        if endpoint_wants[(name, pin)] != value:
                            break
                        continue
                    if not name:
                        break
                    instance = self.netlist.instances[name]
                    outputs = [instance["pins"][out] for out in instance["outputs"] if out in instance["pins"]]
                    if len(outputs) != 1 or outputs[0] not in kept:
                        break
                    entries = [eco_input for p, _, eco_input in self.alignment[outputs[0]] if p == pin]
                    if not entries or self.eco_model.value(entries[0]) != value:
                        break
                else:
                    continue
                dropped.add(net)
            if not dropped:
                break
            kept -= dropped
        if not kept:
            return

        # Offer no net whose function changes, then feed the kept gates' inputs
        self.kept_for = {}
        for net in kept:
            self.kept_for.setdefault(self.root(self.eco, self.partner[net]), net)
        changing = set()
        for net in kept:
            changing |= self.fanout([net])
        for value in list(self.by_value):
            self.by_value[value] = [entry for entry in self.by_value[value] if self.root(self.netlist, entry[1]) not in changing]
        for net in sorted(kept):
            name = self.netlist.drivers[net][0]
            for pin, base_input, eco_input in self.alignment[net]:
                if base_input in kept or self.model.values[base_input] == self.eco_model.value(eco_input):
                    continue
                source = self.realize(eco_input, changing)
                self.emit("connect", name, pin, source)
                self.counts["rewired"] += 1
        self.counts["kept"] = len(kept)
        self.kept_for = {}
        self.refresh()

    def substitute(self, net, eco_net, option):
        cone = self.fanout([net])
        source = self.realize(eco_net, cone)
        driver = self.netlist.drivers[net]
        if option in ("inverted", "and_inverted", "or_inverted"):
            source = self.inverter(source)
        if option != "direct" and option != "inverted":
            old = self.new_net()
            self.emit("connect", driver[0], driver[1], old)
            master = AND_GATE if option.startswith("and") else OR_GATE
            name = self.new_cell(master, "rectification")
            self.emit("connect", name, "A", old)
            self.emit("connect", name, "B", source)
            self.emit("connect", name, "Y", net)
            return

        # Move the net's loads to the new source, and its port if it drives one
        for name, pin in list(self.netlist.loads.get(net, [])):
            self.emit("connect", name, pin, source)
            self.counts["rewired"] += 1
        for bit, port_net in self.netlist.ports.items():
            if port_net == net:
                self.emit("port", bit, source)

    # Endpoints

    def exclusive_source(self, instance, pin, net):
        # Walk back through buffers that feed only this pin, so that hold buffers stay in place
        invert = 0
        alone = 1 if instance else 0
        for _ in range(64):
            driver = self.netlist.drivers.get(net)
            if driver is None or driver[0] == "port" or len(self.netlist.loads.get(net, [])) != alone:
                break
            kind = self.netlist.kinds[self.netlist.instances[driver[0]]["cell"]]
            if kind["type"] != "buffer":
                break
            instance = driver[0]
            pin = kind["inputs"][0]
            net = self.netlist.instances[instance]["pins"][pin]
            invert ^= kind["invert"]
            alone = 1
        return instance, pin, invert

    def rewire(self, instance, pin, eco_net):
        net = self.netlist.instances[instance]["pins"].get(pin) if instance else self.netlist.ports[pin]
        instance, pin, invert = self.exclusive_source(instance, pin, net)
        source = self.realize(eco_net)
        if invert:
            source = self.inverter(source)
        self.counts["rewired"] += 1
        if instance:
            self.emit("connect", instance, pin, source)
        else:
            self.emit("port", pin, source)

    def build(self, changed, eco_points, rectify):
        # Rectify, then feed what is left from copied cones, then the new registers' data
        wanted = {key: self.eco_model.value(eco_points[key][2]) for key in eco_points}
        registers, gates = clock_sources(self.netlist)
        points = endpoints(self.netlist, registers, gates, {gate: gate for gate in gates})
        if rectify:
            # Offer the ECO nets near the changed endpoints, one for each function
            pool = []
            seen_values = set()
            frontier = [eco_points[key][2] for key in changed]
            frontier += [self.eco.instances[name]["pins"]["D"] for name in self.new_registers.values()]
            visited = set()
            for depth in range(POOL_DEPTH):
                following = []
                if len(pool) >= POOL_SIZE:
                    break
                for net in frontier:
                    if net in visited:
                        continue
                    visited.add(net)
                    value = self.eco_model.value(net)
                    if value not in seen_values:
                        seen_values.add(value)
                        pool.append(net)
                    driver = self.eco.drivers.get(net)
                    if net in self.eco_model.leaves or driver is None or driver[0] == "port":
                        continue
                    instance = self.eco.instances[driver[0]]
                    following += [n for p, n in instance["pins"].items() if p not in instance["outputs"]]
                frontier = following
            self.rectify(points, wanted, pool)
            registers, gates = clock_sources(self.netlist)
            points = endpoints(self.netlist, registers, gates, {gate: gate for gate in gates})
            self.eco_model_net = {key: eco_points[key][2] for key in eco_points}
            self.keep_gates(points, wanted, changed)
            registers, gates = clock_sources(self.netlist)
            points = endpoints(self.netlist, registers, gates, {gate: gate for gate in gates})
        for key in changed:
            name, pin, net = points[key]
            if self.model.values[net] != wanted[key]:
                self.rewire(name, pin, eco_points[key][2])
        for register, name in sorted(self.new_registers.items()):
            self.flop(name, "QN")
        while self.pending:
            name, net = self.pending.pop()
            self.emit("connect", name, "D", self.realize(net))
        apply_patch(self.netlist, self.lines[self.applied:])
        self.applied = len(self.lines)


def informative(value):
    ones = bin(value).count("1")
    return INFORMATIVE <= ones <= width() - INFORMATIVE


def apply_patch(netlist, lines):
    # Apply the patch to the netlist model, the way the flow stage applies it to the database
    for line in lines:
        fields = line.split("\t")
        if fields[0] in ("cell", "flop"):
            netlist.add(fields[1], fields[2], {})
        elif fields[0] == "connect":
            netlist.instances[fields[1]]["pins"][fields[2]] = fields[3]
        elif fields[0] == "port":
            netlist.ports[fields[1]] = fields[2]
    if lines:
        netlist.index()


def read_cells(netlists):
    used = set()
    for path in netlists:
        with open(path) as handle:
            used |= set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+|fake\w+)\s", handle.read(), flags=re.M))
    used.update((INVERTER, AND_GATE, OR_GATE))
    cells = {}
    for path in cells_lib.liberty_files(used):
        cells_lib.read_liberty(path, used, cells)
    for name in sorted(used - set(cells)):
        cells[name] = {"pins": {}, "state": []}
    return cells


def compare(base, eco, base_model, eco_model, base_points, eco_points, functions, work, label, keys=None):
    # Differences by simulation, then ABC's proof of every pair that simulates equal
    differ = []
    same = []
    for key, (_, _, net) in eco_points.items():
        if keys is not None and key not in keys:
            continue
        if key not in base_points:
            differ.append(key)
        elif eco_model.value(net) != base_model.value(base_points[key][2]):
            differ.append(key)
        else:
            same.append(key)
    node_ids(base)
    node_ids(eco)
    miter = Miter(functions)
    for key in same:
        first = miter.node(base_model, "b", base_points[key][2])
        second = miter.node(eco_model, "e", eco_points[key][2])
        miter.compare(key, first, second)
    started = time.time()
    proved, open_keys = miter.prove(work) if same else (set(), set())
    say(f"{label}: {len(differ)} endpoints differ in simulation, {len(proved)} of {len(same)} proved equal "
        f"by ABC ({time.time() - started:.0f} s)")
    return differ, sorted(open_keys), getattr(miter, "cex", {})


def touched_endpoints(netlist, lines, points):
    # Endpoints that a new cell or a rewired pin can reach
    nets = set()
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "net":
            nets.add(fields[1])
        elif fields[0] == "connect":
            instance = netlist.instances[fields[1]]
            nets.update(instance["pins"][out] for out in instance["outputs"] if out in instance["pins"])
    stack = list(nets)
    while stack:
        net = stack.pop()
        for name, _ in netlist.loads.get(net, []):
            instance = netlist.instances[name]
            if is_state(netlist.kinds[instance["cell"]], instance["cell"]) or netlist.kinds[instance["cell"]]["type"] == "macro":
                continue
            for out in instance["outputs"]:
                net_out = instance["pins"].get(out)
                if net_out is not None and net_out not in nets:
                    nets.add(net_out)
                    stack.append(net_out)
    return {key for key, (_, _, net) in points.items() if net in nets}


def main():
    parser = argparse.ArgumentParser(description="Copy the changed logic of a resynthesized netlist onto a database netlist")
    parser.add_argument("--base", required=True, help="netlist written from the database")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--design", default="cre_lane")
    parser.add_argument("--prefix", default="eco_abort")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    work = os.path.splitext(os.path.abspath(arguments.out))[0]
    started = time.time()

    # Read the cells and both netlists
    cells = read_cells([arguments.base, arguments.eco])
    kinds = cells_lib.classify_cells(cells)
    functions = compile_functions(cells, kinds)
    base = Netlist(arguments.base, arguments.design, cells, kinds)
    eco = Netlist(arguments.eco, arguments.design, cells, kinds)
    say(f"database netlist {len(base.instances)} cells, ECO netlist {len(eco.instances)} cells, {len(cells)} cell types")

    # Pair the registers by name and the clock gates by the registers behind them
    base_registers, base_gates = clock_sources(base)
    eco_registers, eco_gates = clock_sources(eco)
    base_members = gate_members(base_registers, base_gates)
    matches = match_gates(base_members, gate_members(eco_registers, eco_gates))
    unmatched = sorted(gate for gate, match in matches.items() if match is None)
    if unmatched:
        raise ValueError(f"{len(unmatched)} clock gates of the ECO netlist have no partner, first {unmatched[0]}")
    moved = [register for register, (_, gate) in eco_registers.items()
             if register in base_registers and (matches[gate] if gate else "") != base_registers[register][1]]
    if moved:
        raise ValueError(f"{len(moved)} registers change clock gate, first {moved[0]}")
    added = sorted(set(eco_registers) - set(base_registers))
    dropped = sorted(set(base_registers) - set(eco_registers))
    say(f"{len(base_registers)} registers in the database, {len(eco_registers)} in the ECO netlist, "
        f"{len(added)} new, {len(dropped)} not in the ECO netlist; {len(eco_gates)} clock gates paired")
    for register in added:
        say(f"new register {eco_registers[register][0]}")
    for register in dropped:
        say(f"register left in place, unused by the ECO netlist: {register}")

    # Find the endpoints whose logic changed
    base_points = endpoints(base, base_registers, base_gates, {gate: gate for gate in base_gates})
    eco_points = endpoints(eco, eco_registers, eco_gates, matches)
    base_model = Model(base, functions, "database")
    eco_model = Model(eco, functions, "ECO")
    differ, unproved, _ = compare(base, eco, base_model, eco_model, base_points, eco_points, functions, work, "before")
    changed = [key for key in differ + unproved if not (key[0] == "d" and key[1] in added)]
    for key in changed:
        say(f"changed: {' '.join(key)}")
    points = []
    for key in changed:
        name, pin, eco_net = eco_points[key]
        base_name, base_pin, base_net = base_points[key]
        points.append((base_name, base_pin, base_net, eco_net))
    endpoint_pins = {(name, pin) for name, pin, _ in base_points.values()}

    # Build the patch and prove it; a counterexample joins the simulation patterns, and the patch is
    # built again
    # A rectified patch that fails is refined in the next round even when the copied cones pass, because
    # the copies are several times larger; they are kept and taken only if no rectified patch passes.
    patch = None
    fallback = None
    for round in range(1, REFINE_ROUNDS + 1):
        eco_model = Model(eco, functions, "ECO")
        for key, (_, _, net) in eco_points.items():
            eco_model.value(net)
        failures = []
        for rectify in (True, False) if fallback is None else (True,):
            patched = Netlist.copy(base)
            candidate = Patch(patched, eco, eco_model, functions, arguments.prefix)
            candidate.flop_gates = {register: (matches[eco_registers[register][1]] if eco_registers[register][1] else "-")
                                    for register in added}
            candidate.new_registers = {register: eco_registers[register][0] for register in added}
            try:
                candidate.build(changed, eco_points, rectify)
                counts = candidate.counts
                say(f"round {round}, {'rectified' if rectify else 'cones copied'}: {counts['cells']} gates "
                    f"({counts['inverters']} inverters), {counts['flops']} flops, {counts['points']} rectification points, "
                    f"{counts['kept']} database gates kept, "
                    f"{counts['rewired']} pins rewired, {counts['reused']} database nets reused")
                patched_registers, patched_gates = clock_sources(patched)
                patched_points = endpoints(patched, patched_registers, patched_gates, {gate: gate for gate in patched_gates})
                keys = touched_endpoints(patched, candidate.lines, patched_points) | set(changed)
                keys |= {("d", register) for register in added}
                patched_model = Model(patched, functions, "patched")
                differ, unproved, cex = compare(patched, eco, patched_model, eco_model, patched_points, eco_points,
                                                functions, work, f"round {round} check", keys)
            except ValueError as error:
                say(f"patch refused: {error}")
                continue
            if not differ and not unproved:
                if rectify:
                    patch = candidate
                elif fallback is None:
                    fallback = candidate
                break
            for key in (differ + unproved)[:5]:
                say(f"not equal after the patch: {' '.join(key)}")
            if cex:
                failures.append(cex)
        if patch is not None:
            break
        if not failures:
            if fallback is not None:
                break
            raise ValueError("the patch fails and ABC gave no counterexample")
        EXTRA_PATTERNS.extend(failures)
        say(f"{len(failures)} counterexamples join the simulation patterns")
    if patch is None and fallback is not None:
        say("no rectified patch passed, so the copied cones are taken")
        patch = fallback
    if patch is None:
        raise ValueError("no patch made the netlist equal to the ECO netlist")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(patch.lines) + "\n")
    say(f"wrote {arguments.out} ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError) as error:
        say(f"stopped: {type(error).__name__}: {error}")
        sys.exit(1)
