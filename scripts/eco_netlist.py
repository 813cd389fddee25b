#!/usr/bin/env python3
"""Finds a small netlist patch that turns a routed database into a changed RTL's netlist.

The start is dumped from the database and the target is the patched RTL's
synthesized netlist; registers, ports, clock gates and macros have the same
names in both. Nets are compared by their values in a biased random simulation
cut at those points. The patch rewires start nets to target nets that take
their place, then copies what is left of the changed registers' fan-in cones
down to nets that the start already has, and sweeps the gates left without a
load. ABC must prove the patched start equal to the target at every register,
port and macro pin; each counterexample joins the simulation and the search
runs again. The result is a Tcl script of calls to flow/eco.tcl's procedures.
"""

import argparse
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 16384
MASK = (1 << WIDTH) - 1
CHUNK = 512
SCAN_PINS = {"SCD", "SCE"}

# Two-input gates that may stand in for a target net, as (cell, first pin, second pin, function)
GATES = [
    ("sky130_fd_sc_hd__and2_1", "A", "B", lambda a, b: a & b),
    ("sky130_fd_sc_hd__or2_1", "A", "B", lambda a, b: a | b),
    ("sky130_fd_sc_hd__nand2_1", "A", "B", lambda a, b: (a & b) ^ MASK),
    ("sky130_fd_sc_hd__nor2_1", "A", "B", lambda a, b: (a | b) ^ MASK),
    ("sky130_fd_sc_hd__xor2_1", "A", "B", lambda a, b: a ^ b),
    ("sky130_fd_sc_hd__xnor2_1", "A", "B", lambda a, b: a ^ b ^ MASK),
    ("sky130_fd_sc_hd__and2b_1", "A_N", "B", lambda a, b: (a ^ MASK) & b),
    ("sky130_fd_sc_hd__or2b_1", "B_N", "A", lambda a, b: (a ^ MASK) | b),
]
HELD_LOW = {"scan_en", "test_mode"}
FANOUT_FOR_PLACEMENT = 24


# Liberty

def liberty_cells(path):
    """Pin directions, functions and clock flags of every cell, and whether it holds state."""
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[start:index]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
        pins = {}
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
            pin_start = pin.end()
            depth = 1
            position = pin_start
            while depth:
                brace = re.compile(r"[{}]").search(body, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            pin_body = body[pin_start:position]
            head = re.sub(r"\{[^{}]*\}", "", pin_body)
            while re.search(r"\{[^{}]*\}", head):
                head = re.sub(r"\{[^{}]*\}", "", head)
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
            clock = re.search(r'\bclock\s*:\s*"?true"?', head)
            # A scan cell repeats its pins in its test_cell group, which comes later
            if pin.group(1) in pins:
                continue
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "input",
                "function": function.group(1) if function else None,
                "clock": bool(clock),
            }
        cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(expression, inputs):
    """A Liberty function as a Python function of the input pins, on WIDTH-bit integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*|+^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            result = disjunction()
            take()
        elif token == "!":
            result = f"({primary()} ^ M)"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            result = f"({result} ^ M)"
        return result

    def conjunction():
        result = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("|", "+"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = disjunction()
    return eval(f"lambda v, M=MASK: {body}", {"MASK": MASK})


# Netlists

class Netlist:
    def __init__(self, name):
        self.name = name
        self.cells = {}          # name -> {"type", "pins": {pin: net}, "x", "y"}
        self.driver = {}         # net -> (cell, pin) or ("<port>", port)
        self.loads = defaultdict(list)
        self.inputs = {}         # port -> net
        self.outputs = {}        # port -> net
        self.constants = {}      # net -> 0 or 1

    def add_cell(self, name, kind, pins, directions, x=0, y=0):
        self.cells[name] = {"type": kind, "pins": pins, "dirs": directions, "x": x, "y": y}
        for pin, net in pins.items():
            if net is None:
                continue
            if directions[pin] == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))


def register_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def read_target(path, liberty_files):
    """The synthesized netlist through Yosys's JSON writer."""
    json_path = Path(path).with_suffix(".json")
    script = "".join(f"read_liberty -lib {lib}; " for lib in liberty_files)
    script += f"read_verilog {path}; hierarchy -top rast_top; write_json {json_path}"
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    data = json.loads(json_path.read_text())
    module = data["modules"]["rast_top"]
    netlist = Netlist("target")
    bit_names = {}
    for name, item in module["netnames"].items():
        bits = item["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and (bit not in bit_names or name[0] != "$" and "$" not in name):
                bit_names[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    def net_of(bit):
        if isinstance(bit, str):
            constant = f"const_{bit}"
            netlist.constants[constant] = 1 if bit == "1" else 0
            return constant
        return f"n{bit}"

    for port, item in module["ports"].items():
        for index, bit in enumerate(item["bits"]):
            label = port if len(item["bits"]) == 1 else f"{port}[{index}]"
            net = net_of(bit)
            if item["direction"] == "input":
                netlist.inputs[label] = net
                netlist.driver[net] = ("<port>", label)
            else:
                netlist.outputs[label] = net
    for name, item in module["cells"].items():
        pins = {}
        directions = {}
        for pin, bits in item["connections"].items():
            direction = item["port_directions"][pin]
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                pins[label] = net_of(bit)
                directions[label] = direction
        netlist.add_cell(name, item["type"], pins, directions)
    netlist.net_names = {f"n{bit}": name for bit, name in bit_names.items()}
    return netlist


def read_start(path):
    """The database dump of flow/eco.tcl: instances with their pins, and the ports."""
    netlist = Netlist("start")
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "B":
            _, port, net, direction = fields
            if direction == "INPUT":
                netlist.inputs[port] = net
                netlist.driver[net] = ("<port>", port)
            else:
                netlist.outputs[port] = net
        elif fields[0] == "I":
            _, name, kind, x, y = fields[:5]
            pins = {}
            directions = {}
            for item in fields[5:]:
                pin, direction, net = item.split(" ", 2)
                pins[pin] = net
                directions[pin] = "output" if direction == "OUTPUT" else "input"
            netlist.add_cell(name, kind, pins, directions, int(x), int(y))
    return netlist


def plain(name):
    return name.replace("\\", "")


# Cut points and endpoints

COMPILED = {}


class Model:
    """A netlist with its cut points, endpoints, evaluation order and signatures."""

    def __init__(self, netlist, cells, plain_names):
        self.netlist = netlist
        self.library = cells
        self.plain_names = plain_names
        self.sources = {}        # net -> key
        self.endpoints = {}      # key -> (cell, pin, net)
        self.order = []
        self.functions = COMPILED
        self.clock_nets = set()
        self.classify()

    def label(self, name):
        return plain(name) if self.plain_names else name

    def kind(self, cell):
        return self.netlist.cells[cell]["type"]

    def is_sequential(self, cell):
        library = self.library.get(self.kind(cell))
        return library is None or library["sequential"]

    def is_macro(self, cell):
        return self.kind(cell) not in self.library

    def classify(self):
        netlist = self.netlist
        for port, net in netlist.inputs.items():
            self.sources[net] = ("port", port)
        for port, net in netlist.outputs.items():
            if not port.startswith("scan_out"):
                self.endpoints[("port", port)] = ("<port>", port, net)
        for name, cell in netlist.cells.items():
            library = self.library.get(cell["type"])
            if library is not None and not library["pins"]:
                continue
            if self.is_sequential(name):
                label = self.label(name)
                macro = library is None
                group = "macro" if macro else "gate" if "GCLK" in cell["pins"] else "reg"
                base = label if group != "reg" else register_name(label)
                for pin, net in cell["pins"].items():
                    clock = pin.startswith("clk") if macro else library["pins"].get(pin, {}).get("clock", False)
                    if cell["dirs"][pin] == "output":
                        if net is not None:
                            self.sources[net] = (group, base, pin)
                    elif clock:
                        if net is not None:
                            self.clock_nets.add(net)
                    elif pin not in SCAN_PINS:
                        self.endpoints[(group, base, pin)] = (name, pin, net)
        self.build_order()

    def build_order(self):
        netlist = self.netlist
        pending = {}
        ready = []
        users = defaultdict(list)
        for name, cell in netlist.cells.items():
            library = self.library.get(cell["type"])
            if library is None or library["sequential"] or not library["pins"]:
                continue
            inputs = [pin for pin in library["pins"] if library["pins"][pin]["direction"] == "input"]
            outputs = [pin for pin in library["pins"] if library["pins"][pin]["direction"] == "output"
                       and library["pins"][pin]["function"]]
            if not outputs:
                continue
            key = (cell["type"], tuple(inputs))
            if key not in self.functions:
                self.functions[key] = [(pin, compile_function(library["pins"][pin]["function"], inputs))
                                       for pin in outputs]
            cell["inputs"] = inputs
            cell["function_key"] = key
            waiting = 0
            for pin in inputs:
                net = cell["pins"].get(pin)
                if net is not None and net in netlist.driver and netlist.driver[net][0] != "<port>" \
                        and net not in self.sources:
                    driver = netlist.driver[net][0]
                    driver_library = self.library.get(netlist.cells[driver]["type"])
                    if driver_library is not None and not driver_library["sequential"]:
                        waiting += 1
                        users[driver].append(name)
            pending[name] = waiting
            if waiting == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise SystemExit(f"{netlist.name}: {len(pending) - len(order)} cells on combinational loops")
        self.order = order
        self.rank = {name: index for index, name in enumerate(order)}

    def evaluate(self, values, cells):
        netlist = self.netlist
        for name in cells:
            cell = netlist.cells[name]
            pins = cell["pins"]
            arguments = [values.get(pins.get(pin), 0) for pin in cell["inputs"]]
            for pin, function in self.functions[cell["function_key"]]:
                net = pins.get(pin)
                if net is not None:
                    values[net] = function(arguments)

    def simulate(self, stimulus):
        values = {}
        for net, key in self.sources.items():
            values[net] = stimulus(key)
        for net, constant in self.netlist.constants.items():
            values[net] = MASK if constant else 0
        self.evaluate(values, self.order)
        self.values = values
        return values


COPIES = 64


def stimulus_for(seed, patterns=()):
    """The same biased random bits for a cut point in both netlists.

    Each counterexample that ABC found takes COPIES bit positions: one exactly
    as ABC gave it, and the others with random values where it names no cut point."""
    cache = {}

    def value(key):
        if key[0] == "port" and key[1] in HELD_LOW:
            return 0
        if key not in cache:
            digest = hashlib.blake2b(repr((seed, key)).encode(), digest_size=8).digest()
            generator = random.Random(int.from_bytes(digest, "little"))
            bits = 0
            # Each chunk has its own bias, from mostly zeros to mostly ones, so that
            # wide conditions come true often enough to tell nets apart.
            for chunk in range(WIDTH // CHUNK):
                depth = generator.randrange(6)
                part = generator.getrandbits(CHUNK)
                ones = generator.random() < 0.5
                for _ in range(depth):
                    if ones:
                        part |= generator.getrandbits(CHUNK)
                    else:
                        part &= generator.getrandbits(CHUNK)
                bits |= part << (chunk * CHUNK)
            for index, pattern in enumerate(patterns):
                # The first copy is exactly ABC's, whose unnamed cut points are 0
                first = index * COPIES
                bits = bits | (1 << first) if pattern.get(key, 0) else bits & ~(1 << first)
                if key in pattern:
                    for copy in range(1, COPIES):
                        position = first + copy
                        bits = bits | (1 << position) if pattern[key] else bits & ~(1 << position)
            cache[key] = bits
        return cache[key]

    return value


# Patch

class Patch:
    def __init__(self, prefix, start, target):
        self.prefix = prefix
        self.start = start
        self.target = target
        self.new_cells = {}      # name -> {"type", "pins": {pin: net}}
        self.new_nets = []
        self.rewires = []        # (cell, pin, net)
        self.new_flops = {}      # target name -> start name
        self.realized = {}       # target net -> start net
        self.count = 0
        self.constants = {}
        self.inverters = {}

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}_{kind}_{self.count}"


class Engine:
    def __init__(self, start, target, library, prefix, seed, patterns=()):
        self.S = Model(start, library, plain_names=True)
        self.T = Model(target, library, plain_names=False)
        self.library = library
        self.patch = Patch(prefix, start, target)
        self.seed = seed
        self.use_pairs = True
        self.prefer = set()
        self.used = set()
        self.pool = []
        self.gate_memo = {}
        self.stimulus = stimulus_for(seed, patterns)
        self.kept_buffers = {name for name, cell in start.cells.items()
                             if len(cell.get("inputs", ())) == 1 and plain(name) in target.cells}

        # The target with its new registers at 0 behaves as the start does, because
        # an ECO's new state resets to the old behaviour. A target net that depends on
        # the new registers then shows, by its value there, which start net it replaces.
        new_sources = set(self.T.sources.values()) - set(self.S.sources.values())
        self.T_neutral = self.T.simulate(lambda key: 0 if key in new_sources else self.stimulus(key))
        self.resimulate()

    def resimulate(self):
        self.S.simulate(self.stimulus)
        self.T.simulate(self.stimulus)
        self.by_signature = defaultdict(list)
        for net, value in self.S.values.items():
            if net in self.S.clock_nets:
                continue
            self.by_signature[value].append(net)
        for nets in self.by_signature.values():
            nets.sort(key=self.preference)
        self.target_by_signature = defaultdict(list)
        for net, value in self.T.values.items():
            self.target_by_signature[value].append(net)
        self.start_sources = {key: net for net, key in self.S.sources.items()}

    def preference(self, net):
        """Of equal start nets, the output of a buffer that the target keeps by name (a kit
        cell of the RTL) first, then a register output, then one not driven by a buffer.
        New logic thus joins a kit buffer at its output, where the RTL hooks the change on,
        and not at its input upstream."""
        driver = self.S.netlist.driver.get(net)
        if driver is not None and driver[0] in self.kept_buffers:
            return (0, net)
        if net in self.S.sources:
            return (1, net)
        if driver is None or driver[0] == "<port>":
            return (2, net)
        cell = self.S.netlist.cells[driver[0]]
        return (3 if len(cell.get("inputs", ())) != 1 else 4, net)

    # What differs
    def differing(self):
        changed = []
        added = []
        for key, (cell, pin, net) in self.T.endpoints.items():
            target_value = self.T.values.get(net, 0)
            if key not in self.S.endpoints:
                added.append(key)
                continue
            start_net = self.S.endpoints[key][2]
            if self.S.values.get(start_net, 0) != target_value:
                changed.append(key)
        missing = [key for key in self.S.endpoints if key not in self.T.endpoints]
        return changed, added, missing

    # Fan-in and fan-out in the start
    def fanin(self, net, limit=40):
        found = set()
        frontier = [net]
        depth = 0
        netlist = self.S.netlist
        while frontier and depth < limit:
            following = []
            for item in frontier:
                if item in found:
                    continue
                found.add(item)
                if item in self.S.sources or item not in netlist.driver:
                    continue
                cell = netlist.driver[item][0]
                if cell == "<port>" or "function_key" not in netlist.cells[cell]:
                    continue
                following.extend(netlist.cells[cell]["pins"][pin] for pin in netlist.cells[cell]["inputs"]
                                 if netlist.cells[cell]["pins"].get(pin) is not None)
            frontier = following
            depth += 1
        return found

    def fanout(self, net, skip=()):
        netlist = self.S.netlist
        cells = set()
        endpoints = []
        frontier = [net]
        seen = set()
        while frontier:
            item = frontier.pop()
            if item in seen:
                continue
            seen.add(item)
            for cell, pin in netlist.loads.get(item, ()):
                if "function_key" in netlist.cells[cell] and cell not in skip:
                    if cell not in cells:
                        cells.add(cell)
                        frontier.extend(netlist.cells[cell]["pins"][out]
                                        for out, _ in self.S.functions[netlist.cells[cell]["function_key"]]
                                        if netlist.cells[cell]["pins"].get(out) is not None)
            for port, port_net in netlist.outputs.items():
                if port_net == item:
                    endpoints.append(("port", port))
        return sorted(cells, key=lambda name: self.S.rank[name]), seen

    def endpoint_nets(self):
        by_net = defaultdict(list)
        for key, (cell, pin, net) in self.S.endpoints.items():
            by_net[net].append(key)
        return by_net

    # The value that a start net must take for its fan-out to match the target
    def requirement(self, net, changed, endpoint_nets):
        cells, reached = self.fanout(net)
        wanted = {}
        for item in reached:
            for key in endpoint_nets.get(item, ()):
                if key in self.T.endpoints:
                    wanted[key] = self.T.values.get(self.T.endpoints[key][2], 0)
        if not wanted:
            return None
        results = []
        for forced in (0, MASK):
            values = dict(self.S.values)
            values[net] = forced
            self.S.evaluate(values, cells)
            results.append(values)
        # An endpoint that already agrees must keep agreeing. One that differs is
        # fixed where one value of the net fixes it, and is left to later steps
        # where neither does.
        need_one = 0
        need_zero = 0
        gain = 0
        for key, target_value in wanted.items():
            start_net = self.S.endpoints[key][2]
            low = results[0].get(start_net, 0)
            high = results[1].get(start_net, 0)
            low_good = ~(low ^ target_value) & MASK
            high_good = ~(high ^ target_value) & MASK
            possible = low_good | high_good
            if possible != MASK and key not in changed:
                return None
            if key in changed:
                current = ~(self.S.values.get(start_net, 0) ^ target_value) & MASK
                gain += possible.bit_count() - current.bit_count()
            need_one |= high_good & ~low_good & MASK
            need_zero |= low_good & ~high_good & MASK
        if need_one & need_zero:
            return None
        return need_one, need_one | need_zero, gain, reached

    def find_source(self, need_one, care, avoid):
        """A start net, or else a target net, that takes the needed values."""
        best = None
        if care == MASK:
            for net in self.by_signature.get(need_one, ()):
                if net not in avoid:
                    return ("start", net, 0)
            for net in self.target_by_signature.get(need_one, ()):
                cost = self.cost(net, avoid)
                if best is None or cost < best[2]:
                    best = ("target", net, cost)
            return best
        for value, nets in self.by_signature.items():
            if (value ^ need_one) & care == 0:
                for net in nets:
                    if net not in avoid:
                        return ("start", net, 0)
        for net, value in self.T.values.items():
            if (value ^ need_one) & care == 0:
                cost = self.cost(net, avoid)
                if best is None or cost < best[2]:
                    best = ("target", net, cost)
        return best

    def start_equivalent(self, target_net, avoid=(), inverted=False):
        value = self.T.values.get(target_net, 0)
        if value in (0, MASK) and target_net not in self.T.netlist.constants:
            return None
        key = self.T.sources.get(target_net)
        if key is not None and key in self.start_sources and not inverted:
            return self.start_sources[key]
        for net in self.by_signature.get(value ^ MASK if inverted else value, ()):
            if net not in avoid:
                return net
        return None

    def cost(self, target_net, avoid=(), seen=None):
        seen = set() if seen is None else seen
        realized = self.patch.realized.get(target_net)
        if target_net in seen or realized is not None and realized not in avoid:
            return 0
        seen.add(target_net)
        if target_net in self.T.netlist.constants or self.start_equivalent(target_net, avoid) is not None:
            return 0
        if self.start_equivalent(target_net, avoid, inverted=True) is not None:
            return 1
        if self.gate_for(target_net, avoid) is not None:
            return 1
        if target_net in self.T.sources:
            return 1
        driver = self.T.netlist.driver.get(target_net)
        if driver is None:
            return 0
        cell = self.T.netlist.cells[driver[0]]
        return 1 + sum(self.cost(cell["pins"][pin], avoid, seen) for pin in cell.get("inputs", ())
                       if cell["pins"].get(pin) is not None)

    # Copying target logic into the start
    def realize(self, target_net, avoid=()):
        """A start net for a target net: one the start has, else a copy of its driver."""
        patch = self.patch
        if target_net in patch.realized and patch.realized[target_net] not in avoid:
            return patch.realized[target_net]
        if target_net in self.T.netlist.constants:
            constant = self.T.netlist.constants[target_net]
            return self.tie(constant)
        equivalent = self.start_equivalent(target_net, avoid)
        if equivalent is not None:
            return equivalent
        inverse = self.start_equivalent(target_net, avoid, inverted=True)
        if inverse is not None:
            return self.inverter(inverse)
        gate = self.gate_for(target_net, avoid)
        if gate is not None:
            kind, first_pin, second_pin, first, second = gate
            name = patch.fresh("cell")
            net = patch.fresh("net")
            patch.new_nets.append(net)
            output = next(pin for pin, entry in self.library[kind]["pins"].items() if entry["direction"] == "output")
            patch.new_cells[name] = {"type": kind, "pins": {first_pin: first, second_pin: second, output: net},
                                     "from": None}
            self.used.update((first, second))
            patch.realized[target_net] = net
            return net
        key = self.T.sources.get(target_net)
        if key is not None:
            if key[0] != "reg":
                raise SystemExit(f"target cut point {key} has no counterpart in the start")
            cell_name = self.T.netlist.driver[target_net][0]
            self.add_flop(cell_name)
            return patch.realized[target_net]
        driver = self.T.netlist.driver.get(target_net)
        if driver is None:
            raise SystemExit(f"target net {target_net} has no driver")
        cell = self.T.netlist.cells[driver[0]]
        name = patch.fresh("cell")
        pins = {}
        for pin in cell.get("inputs", ()):
            if cell["pins"].get(pin) is not None:
                pins[pin] = self.realize(cell["pins"][pin], avoid)
        for pin, _ in self.T.functions[cell["function_key"]]:
            net = cell["pins"].get(pin)
            if net is None:
                continue
            new_net = patch.fresh("net")
            patch.new_nets.append(new_net)
            pins[pin] = new_net
            patch.realized[net] = new_net
        patch.new_cells[name] = {"type": cell["type"], "pins": pins, "from": driver[0]}
        self.used.update(pins.values())
        return patch.realized[target_net]

    def gate_for(self, target_net, avoid):
        """One two-input gate over the nets beside the current rewiring, if it computes the net."""
        if not self.pool:
            return None
        if target_net in self.gate_memo:
            return self.gate_memo[target_net]
        value = self.T.values.get(target_net, 0)
        found = None
        if value not in (0, MASK):
            nets = [net for net in self.pool if net not in avoid]
            values = [self.S.values.get(net, 0) for net in nets]
            for kind, first_pin, second_pin, function in GATES:
                for i, a in enumerate(values):
                    for j, b in enumerate(values):
                        if i != j and function(a, b) == value:
                            found = (kind, first_pin, second_pin, nets[i], nets[j])
                            break
                    if found:
                        break
                if found:
                    break
        self.gate_memo[target_net] = found
        return found

    def neighbours(self, net, depth=2):
        """Start nets that feed the cells near a net's loads: where a narrowed term finds its operands."""
        netlist = self.S.netlist
        pool = set()
        cells = {cell for cell, _ in netlist.loads.get(net, ())}
        for _ in range(depth):
            following = set()
            for cell in cells:
                entry = netlist.cells[cell]
                for pin in entry.get("inputs", ()):
                    other = entry["pins"].get(pin)
                    if other is None or other == net:
                        continue
                    pool.add(other)
                    driver = netlist.driver.get(other)
                    if driver and driver[0] != "<port>" and "function_key" in netlist.cells[driver[0]]:
                        following.add(driver[0])
            cells = following
        return sorted(pool)[:160]

    def inverter(self, start_net):
        patch = self.patch
        if start_net not in patch.inverters:
            name = patch.fresh("cell")
            net = patch.fresh("net")
            patch.new_nets.append(net)
            patch.new_cells[name] = {"type": "sky130_fd_sc_hd__inv_1", "pins": {"A": start_net, "Y": net},
                                     "from": None}
            self.used.add(start_net)
            patch.inverters[start_net] = net
        return patch.inverters[start_net]

    def tie(self, constant):
        patch = self.patch
        if constant not in patch.constants:
            name = patch.fresh("tie")
            net = patch.fresh("net")
            patch.new_nets.append(net)
            pin = "HI" if constant else "LO"
            patch.new_cells[name] = {"type": "sky130_fd_sc_hd__conb_1", "pins": {pin: net}, "from": None}
            patch.constants[constant] = net
        return patch.constants[constant]

    def add_flop(self, target_cell):
        """A target register that the start lacks, as the scan twin of its cell."""
        patch = self.patch
        cell = self.T.netlist.cells[target_cell]
        kind = cell["type"].replace("__df", "__sdf")
        name = target_cell
        pins = {}
        for pin, net in cell["pins"].items():
            if cell["dirs"][pin] == "output":
                new_net = patch.fresh("net")
                patch.new_nets.append(new_net)
                pins[pin] = new_net
                patch.realized[net] = new_net
        flop = {"type": kind, "pins": pins, "from": target_cell, "flop": True, "clock": None}
        patch.new_cells[name] = flop
        patch.new_flops[target_cell] = name
        for pin, net in cell["pins"].items():
            if cell["dirs"][pin] == "output":
                continue
            library_pin = self.library[cell["type"]]["pins"].get(pin, {})
            if library_pin.get("clock"):
                flop["clock"] = self.clock_root(net)
            elif pin in ("RESET_B", "SET_B"):
                pins[pin] = self.reset_net(net)
            else:
                pins[pin] = self.realize(net)
                self.used.add(pins[pin])

    def reset_net(self, target_net):
        """A start net that already drives resets. Equal values alone would not do:
        they are taken with test_mode low, and a register output can match the reset
        there and still toggle while the chains shift."""
        value = self.T.values.get(target_net, 0)
        for net in self.by_signature.get(value, ()):
            if any(pin in ("RESET_B", "SET_B") for _, pin in self.S.netlist.loads.get(net, ())):
                return net
        raise SystemExit(f"no reset net of the start matches {target_net}")

    def clock_root(self, target_net):
        """The start net at the root of the clock that drives a target clock pin."""
        driver = self.T.netlist.driver.get(target_net)
        if driver is None:
            raise SystemExit(f"clock net {target_net} has no driver")
        if driver[0] == "<port>":
            return self.S.netlist.inputs[driver[1]]
        for name, cell in self.S.netlist.cells.items():
            if plain(name) == driver[0]:
                return cell["pins"][driver[1]]
        raise SystemExit(f"clock source {driver[0]} is not in the start")

    def rewire_loads(self, start_net, new_net):
        """Every functional load of the start moves. Scan inputs stay, or the chains would
        change, and so do the patch's own cells, which were built on the net's value."""
        self.used.add(new_net)
        netlist = self.S.netlist
        for cell, pin in list(netlist.loads.get(start_net, ())):
            if pin in SCAN_PINS or cell in self.patch.new_cells or not self.functional(cell):
                continue
            self.patch.rewires.append((cell, pin, new_net))

            # A buffer that also drives scan inputs (a hold buffer on a chain hop)
            # hands those inputs back to the old net, which keeps the chain.
            entry = netlist.cells[cell]
            kind = entry["type"]
            if len(entry.get("inputs", ())) == 1 and ("buf" in kind or "dlygate" in kind):
                for output, net in entry["pins"].items():
                    if entry["dirs"][output] != "output" or net is None:
                        continue
                    for load, load_pin in list(netlist.loads.get(net, ())):
                        if load_pin in SCAN_PINS:
                            self.patch.rewires.append((load, load_pin, start_net))

    def functional(self, cell, seen=None):
        """Whether a cell feeds anything but scan inputs: hold buffers on a chain do not."""
        netlist = self.S.netlist
        entry = netlist.cells[cell]
        if "function_key" not in entry:
            return not entry["type"].startswith("sky130_fd_sc_hd__diode")
        seen = set() if seen is None else seen
        if cell in seen:
            return False
        seen.add(cell)
        outputs = [net for pin, net in entry["pins"].items() if entry["dirs"][pin] == "output" and net]
        for net in outputs:
            if net in netlist.outputs.values():
                return True
            for load, pin in netlist.loads.get(net, ()):
                if pin not in SCAN_PINS and self.functional(load, seen):
                    return True
        return False

    # Applying a step to the start model, so that the next search sees it
    def apply_to_start(self):
        netlist = self.S.netlist
        for name, cell in self.patch.new_cells.items():
            if name in netlist.cells:
                continue
            library = self.library[cell["type"]]
            directions = {pin: library["pins"][pin]["direction"] for pin in cell["pins"]}
            netlist.add_cell(name, cell["type"], dict(cell["pins"]), directions)
        for cell, pin, net in self.patch.rewires[self.applied_rewires:]:
            old = netlist.cells[cell]["pins"][pin]
            netlist.loads[old].remove((cell, pin))
            netlist.cells[cell]["pins"][pin] = net
            netlist.loads[net].append((cell, pin))
        self.applied_rewires = len(self.patch.rewires)
        self.S = Model(netlist, self.library, plain_names=True)
        self.resimulate()

    # Pairs of a start net and the target net that takes its place
    def pairable(self, net):
        """A target net that the start lacks, but has in its neutral form."""
        value = self.T.values.get(net)
        if value is None or net in self.T.clock_nets or net in self.T.netlist.constants or value in self.by_signature:
            return None
        neutral = self.T_neutral.get(net)
        if neutral is None or neutral in (0, MASK):
            return None
        nets = self.by_signature.get(neutral)
        return nets[0] if nets else None

    def pairs(self):
        """Pairs at the frontier of the change: no input of the target net is itself a pair.

        Downstream of the frontier the start's own logic then carries the new values.
        Only target nets that keep an RTL name take part, because synthesis may
        duplicate a kept net's logic under anonymous names."""
        found = []
        for net in self.T.values:
            if re.fullmatch(r"_\d+_", self.T.netlist.net_names.get(net, "_0_")):
                continue
            start_net = self.pairable(net)
            if start_net is None:
                continue
            driver = self.T.netlist.driver.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            cell = self.T.netlist.cells[driver[0]]
            if any(self.pairable(cell["pins"][pin]) is not None for pin in cell.get("inputs", ())
                   if cell["pins"].get(pin) is not None):
                continue
            found.append((start_net, net))
        return found

    def pair_gain(self, start_net, value, changed, endpoint_nets):
        cells, reached = self.fanout(start_net, skip=self.patch.new_cells)
        values = dict(self.S.values)
        values[start_net] = value
        self.S.evaluate(values, cells)
        gain = 0
        for item in reached:
            for key in endpoint_nets.get(item, ()):
                if key not in self.T.endpoints:
                    continue
                target_value = self.T.values.get(self.T.endpoints[key][2], 0)
                net = self.S.endpoints[key][2]
                before = (~(self.S.values.get(net, 0) ^ target_value) & MASK).bit_count()
                after = (~(values.get(net, 0) ^ target_value) & MASK).bit_count()
                if key not in changed and after != WIDTH:
                    return None
                gain += after - before
        return gain, reached

    def run_pairs(self, log):
        changed, _, _ = self.differing()
        step = 0
        while changed:
            changed_set = set(changed)
            endpoint_nets = self.endpoint_nets()
            scored = []
            for start_net, target_net in self.pairs():
                result = self.pair_gain(start_net, self.T.values[target_net], changed_set, endpoint_nets)
                if result is None or result[0] <= 0:
                    continue
                gain, reached = result
                cost = self.cost(target_net, reached - {start_net})
                scored.append((gain / (1 + cost), gain, cost, start_net, target_net, reached))
            if not scored:
                break
            scored.sort(key=lambda item: -item[0])
            # Several pairs go in at once when their fan-outs are apart. No pair may
            # change a net that a copied cone already reads, since that cone was
            # built for the net's old function. The start net itself keeps its value,
            # so a copy that reads it stays on it while the start's own loads move.
            taken = set()
            applied = 0
            for _, gain, cost, start_net, target_net, reached in scored:
                if reached & taken or (reached - {start_net}) & self.used:
                    continue
                taken |= reached
                new_net = self.realize(target_net, taken - {start_net})
                log(f"pair {step}: {plain(start_net)} takes {plain(new_net)} for {target_net} "
                    f"({cost} cells), {gain} values fixed")
                self.rewire_loads(start_net, new_net)
                step += 1
                applied += 1
            self.apply_to_start()
            changed, _, _ = self.differing()
            if not applied:
                break
        return changed

    def run(self, rounds, candidates_per_round, log):
        self.applied_rewires = 0
        changed, added, missing = self.differing()
        log(f"endpoints: {len(self.T.endpoints)} in the target, {len(changed)} differ, "
            f"{len(added)} only in the target, {len(missing)} only in the start")
        if missing:
            log("  only in the start: " + ", ".join(map(str, missing[:10])))
        if self.use_pairs:
            changed = self.run_pairs(log)
        for round_index in range(rounds):
            if not changed:
                break
            changed_set = set(changed)
            endpoint_nets = self.endpoint_nets()
            counts = defaultdict(int)
            for key in changed:
                for net in self.fanin(self.S.endpoints[key][2]):
                    counts[net] += 1
            ranked = sorted(counts, key=lambda net: -counts[net])[:candidates_per_round]
            feasible = []
            for net in ranked:
                if net in self.S.clock_nets:
                    continue
                found = self.requirement(net, changed_set, endpoint_nets)
                if found is not None and found[2] > 0:
                    feasible.append((found[2], net, found))
            feasible.sort(key=lambda item: -item[0])
            best = None
            for fixed, net, (need_one, care, _, reached) in feasible[:40]:
                if reached & self.used:
                    continue
                self.pool = self.neighbours(net)
                self.gate_memo = {}
                source = self.find_source(need_one, care, reached - {net})
                if source is None:
                    continue
                score = fixed / (1 + source[2])
                # A net that the patched RTL keeps for the change goes first, so that
                # the patch joins the base's logic there and not deeper in its cone.
                if plain(net) in self.prefer:
                    score *= 1000
                if best is None or score > best[1]:
                    best = (fixed, score, net, source, reached)
            if best is None:
                break
            fixed, _, net, (side, source_net, cost), reached = best
            self.pool = self.neighbours(net)
            self.gate_memo = {}
            new_net = source_net if side == "start" else self.realize(source_net, reached - {net})
            log(f"round {round_index}: {plain(net)} takes {plain(new_net)} "
                f"({side} net, {cost} cells), {fixed} values fixed")
            self.rewire_loads(net, new_net)
            self.apply_to_start()
            changed, _, _ = self.differing()
        self.pool = []
        self.gate_memo = {}
        for key in changed:
            cell, pin, _ = self.S.endpoints[key]
            new_net = self.realize(self.T.endpoints[key][2])
            self.used.add(new_net)
            log(f"copied cone: {key[1]}/{key[2]}")
            self.patch.rewires.append((cell, pin, new_net))
        for key in added:
            cell_name = self.T.endpoints[key][0]
            if cell_name in self.T.netlist.cells and cell_name not in self.patch.new_flops \
                    and self.T.netlist.cells[cell_name]["type"] in self.library:
                self.add_flop(cell_name)
        self.apply_to_start()
        changed, added, missing = self.differing()
        added = [key for key in added if self.T.endpoints[key][0] not in self.patch.new_flops]
        return changed, added


# Proof with ABC

def truth_rows(function, count):
    """ON-set rows of a cell function of `count` inputs, as BLIF cover lines."""
    size = 1 << count
    columns = []
    for index in range(count):
        column = 0
        for row in range(size):
            if row >> index & 1:
                column |= 1 << row
        columns.append(column)
    table = function(columns, (1 << size) - 1) if count else function([], 1)
    rows = []
    for row in range(size):
        if table >> row & 1:
            rows.append("".join(str(row >> index & 1) for index in range(count)) + " 1")
    return rows


def write_blif(model, path, inputs, outputs):
    """The combinational part of a netlist, cut at the given input and output keys."""
    netlist = model.netlist
    names = {}

    def name(net):
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    lines = [".model eco"]
    source_nets = {}
    for net, key in model.sources.items():
        if key in inputs:
            source_nets[key] = net
    lines.append(".inputs " + " ".join(f"i{inputs[key]}" for key in sorted(inputs, key=inputs.get)))
    lines.append(".outputs " + " ".join(f"o{outputs[key]}" for key in sorted(outputs, key=outputs.get)))
    for key, index in inputs.items():
        net = source_nets.get(key)
        if net is None:
            continue
        if key[0] == "port" and key[1] in HELD_LOW:
            lines.append(f".names {name(net)}")
        else:
            lines.append(f".names i{index} {name(net)}\n1 1")
    for net, constant in netlist.constants.items():
        lines.append(f".names {name(net)}" + ("\n1" if constant else ""))
    for cell_name in model.order:
        cell = netlist.cells[cell_name]
        inputs_of = [cell["pins"].get(pin) for pin in cell["inputs"]]
        for pin, function in model.functions[cell["function_key"]]:
            net = cell["pins"].get(pin)
            if net is None:
                continue
            wires = [name(item) if item is not None else "zero" for item in inputs_of]
            rows = truth_rows(lambda v, M, f=function: f(v, M), len(wires))
            lines.append(f".names {' '.join(wires)} {name(net)}")
            lines.extend(rows)
    lines.append(".names zero")
    driven = set()
    for net in model.sources:
        driven.add(net)
    for key, index in outputs.items():
        net = model.endpoints[key][2]
        if net is None:
            lines.append(f".names o{index}")
        else:
            lines.append(f".names {name(net)} o{index}\n1 1")
    # Nets that nothing drives read 0
    defined = set()
    for line in lines:
        if line.startswith(".names"):
            defined.add(line.split("\n")[0].split()[-1])
    for net, wire in list(names.items()):
        if wire not in defined:
            lines.append(f".names {wire}")
    lines.append(".end")
    Path(path).write_text("\n".join(lines) + "\n")


def prove(engine, folder, log):
    """ABC's equivalence check of the patched start against the target, register by register."""
    start, target = engine.S, engine.T
    keys = sorted(set(start.sources.values()) | set(target.sources.values()), key=repr)
    inputs = {key: index for index, key in enumerate(keys)}
    ends = sorted((key for key in target.endpoints if key in start.endpoints), key=repr)
    outputs = {key: index for index, key in enumerate(ends)}
    start_file = Path(folder) / "eco_start.blif"
    target_file = Path(folder) / "eco_target.blif"
    write_blif(start, start_file, inputs, outputs)
    write_blif(target, target_file, inputs, outputs)
    result = subprocess.run(["yosys-abc", "-c", f"cec {start_file} {target_file}"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        log(f"ABC: the patched start and the target are equivalent at {len(outputs)} endpoints")
        return True, None
    found = re.search(r"Input pattern:\s*(.*)", text)
    if not found:
        raise SystemExit("eco_netlist: ABC gave neither a proof nor a counterexample:\n" + text[-2000:])
    keys = {index: key for key, index in inputs.items()}
    pattern = {keys[int(index)]: int(value) for index, value in re.findall(r"i(\d+)=([01])", found.group(1))}
    failing = re.search(r"Verification failed for at least (\d+) outputs", text)
    log(f"ABC: not equivalent at {failing.group(1) if failing else 'some'} endpoints; "
        f"counterexample of {len(pattern)} cut points")
    return False, pattern


# Dead cells, placement and scan

def dead_cells(netlist, library, exclude):
    """Start cells whose outputs drive nothing once the patch is in, and never did before."""
    driven_ports = set(netlist.outputs.values())

    def unused(name):
        cell = netlist.cells[name]
        outputs = [net for pin, net in cell["pins"].items() if cell["dirs"][pin] == "output"]
        return outputs and all(net is None or (not netlist.loads.get(net) and net not in driven_ports)
                               for net in outputs)

    removable = []
    frontier = [name for name in netlist.cells if name not in exclude]
    removed = set()
    while frontier:
        following = []
        for name in frontier:
            if name in removed or name in exclude:
                continue
            kind = netlist.cells[name]["type"]
            entry = library.get(kind)
            if entry is None or entry["sequential"] or "conb" in kind:
                continue
            if unused(name):
                removed.add(name)
                removable.append(name)
                for pin, net in netlist.cells[name]["pins"].items():
                    if netlist.cells[name]["dirs"][pin] == "input" and net is not None:
                        netlist.loads[net].remove((name, pin))
                        driver = netlist.driver.get(net)
                        if driver and driver[0] != "<port>":
                            following.append(driver[0])
        frontier = following
    return removable


def place_new_cells(netlist, new_cells, rounds=12):
    places = {}
    fixed = {name: (cell["x"], cell["y"]) for name, cell in netlist.cells.items()
             if name not in new_cells and (cell["x"] or cell["y"])}
    for _ in range(rounds):
        for name in new_cells:
            points = []
            for pin, net in netlist.cells[name]["pins"].items():
                members = list(netlist.loads.get(net, ()))
                driver = netlist.driver.get(net)
                if driver and driver[0] != "<port>":
                    members.append(driver)
                if len(members) > FANOUT_FOR_PLACEMENT:
                    continue
                for other, _ in members:
                    if other == name:
                        continue
                    if other in fixed:
                        points.append(fixed[other])
                    elif other in places:
                        points.append(places[other])
            if points:
                places[name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    return places


def scan_chains(netlist, library):
    """Each chain as a list of flops from scan_in to scan_out, following SCD through buffers."""
    def through_buffers(net, seen):
        driver = netlist.driver.get(net)
        while driver and driver[0] != "<port>":
            cell = netlist.cells[driver[0]]
            entry = library.get(cell["type"])
            if entry is None or entry["sequential"] or len(cell.get("inputs", [])) != 1:
                return driver
            net = cell["pins"][cell["inputs"][0]]
            if net in seen:
                return None
            seen.add(net)
            driver = netlist.driver.get(net)
        return driver

    previous = {}
    for name, cell in netlist.cells.items():
        if "SCD" in cell["pins"] and cell["pins"]["SCD"] is not None:
            driver = through_buffers(cell["pins"]["SCD"], set())
            if driver:
                previous[name] = driver
    following = {}
    for name, driver in previous.items():
        following[driver] = name
    chains = {}
    for port in netlist.inputs:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        chain = []
        node = ("<port>", port)
        while node in following:
            flop = following[node]
            chain.append(flop)
            node = (flop, "Q")
        chains[int(match.group(1))] = chain
    return chains


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Patch a database's netlist towards a changed RTL's netlist.")
    parser.add_argument("--start", required=True, help="netlist dump of the database (flow/eco.tcl)")
    parser.add_argument("--target", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell Liberty, then macro Liberty files")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl script of the patch")
    parser.add_argument("--chains", help="scan chain report to write for the patched netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--attempts", type=int, default=12, help="searches, each with ABC's proof")
    parser.add_argument("--allow-unproven", action="store_true",
                        help="write the last patch even when ABC has not proved it, for a trial")
    parser.add_argument("--prefer", nargs="*", default=[],
                        help="start nets to rewire first where they fix anything, such as a net "
                             "that the patched RTL keeps so that the change joins the base there")
    parser.add_argument("--pairs", action="store_true",
                        help="first rewire start nets to the target nets that replace them where the "
                             "new registers are 0; pays where synthesis kept the old logic's shape")
    parser.add_argument("--rounds", type=int, default=24)
    parser.add_argument("--candidates", type=int, default=400)
    args = parser.parse_args()

    report = []

    def log(text):
        print(text, flush=True)
        report.append(text)

    library = liberty_cells(args.liberty[0])
    start = read_start(args.start)
    target = read_target(args.target, args.liberty)
    log(f"start: {len(start.cells)} cells; target: {len(target.cells)} cells")

    # Random values can leave two nets equal that differ only in rare cases. ABC
    # then proves the patched start against the target, and each counterexample
    # joins the values of the next search.
    patterns = []
    for attempt in range(args.attempts):
        start = read_start(args.start)
        engine = Engine(start, target, library, args.prefix, args.seed, patterns)
        engine.use_pairs = args.pairs
        engine.prefer = set(args.prefer)
        chains_before = scan_chains(start, library)
        dead_before = {name for name, cell in start.cells.items()
                       if any(cell["dirs"][pin] == "output" for pin in cell["pins"])
                       and all(net is None or not start.loads.get(net) and net not in start.outputs.values()
                               for pin, net in cell["pins"].items() if cell["dirs"][pin] == "output")}
        changed, added = engine.run(args.rounds, args.candidates, log)
        if changed or added:
            for key in (changed + added)[:20]:
                log(f"still differs: {key}")
            raise SystemExit(f"eco_netlist: {len(changed)} endpoints still differ, {len(added)} not built")
        proved, pattern = prove(engine, Path(args.out).parent, log)
        if proved:
            break
        log(f"attempt {attempt}: {len(engine.patch.new_cells)} new cells, not proved")
        patterns.append(pattern)
    else:
        if not args.allow_unproven:
            raise SystemExit("eco_netlist: no patch was proved equivalent")
        log("WARNING: the patch below is NOT proved equivalent; it serves a trial of the physical steps only")

    patch = engine.patch
    netlist = engine.S.netlist
    new_names = set(patch.new_cells)
    removed = dead_cells(netlist, library, new_names | dead_before)

    # Scan: each new flop follows the nearest flop of its chain, on the same clock root
    places = place_new_cells(netlist, new_names)
    inserts = []
    if patch.new_flops:
        chains = scan_chains(netlist, library)
        position = {}
        for index, chain in chains_before.items():
            for order, flop in enumerate(chain):
                position[flop] = (index, order)
        taken = set()
        for flop in patch.new_flops.values():
            x, y = places.get(flop, (0, 0))
            best = None
            for candidate, (index, order) in position.items():
                if candidate in taken or order + 1 >= len(chains_before[index]) \
                        or "u_reset_sync" in candidate:
                    continue
                cell = netlist.cells[candidate]
                distance = abs(cell["x"] - x) + abs(cell["y"] - y)
                if best is None or distance < best[0]:
                    best = (distance, candidate, index, order)
            _, after, index, order = best
            taken.add(after)
            inserts.append((flop, after, chains_before[index][order + 1], index))

    lines = [f"# Patch of {args.prefix}, written by scripts/eco_netlist.py"]
    for line in report:
        lines.append(f"# {line}")
    for net in patch.new_nets:
        lines.append(f"eco_net {tcl_word(net)}")
    for name, cell in patch.new_cells.items():
        x, y = places.get(name, (0, 0))
        lines.append(f"eco_cell {tcl_word(name)} {cell['type']} {x} {y}")
    for name, cell in patch.new_cells.items():
        for pin, net in cell["pins"].items():
            lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
    for cell, pin, net in patch.rewires:
        lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(net)}")
    for flop, after, following, index in inserts:
        lines.append(f"eco_scan {tcl_word(flop)} {tcl_word(after)} {tcl_word(following)}")
    for name, cell in patch.new_cells.items():
        if cell.get("flop"):
            lines.append(f"eco_clock {tcl_word(name)} {tcl_word(cell['clock'])}")
    for name in removed:
        lines.append(f"eco_remove {tcl_word(name)}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    flops = len(patch.new_flops)
    log(f"patch: {len(patch.new_cells)} new cells ({flops} flops), {len(patch.rewires)} pins rewired, "
        f"{len(removed)} dead cells removed, {len(inserts)} flops put on scan chains")

    if args.chains:
        lengths = {index: len(chain) for index, chain in chains_before.items()}
        for _, _, _, index in inserts:
            lengths[index] += 1
        with open(args.chains, "w") as handle:
            for index in sorted(chains_before):
                chain = chains_before[index]
                handle.write(f"chain {index}: {lengths[index]} flops, {plain(chain[0])} to {plain(chain[-1])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
