#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

# 8128 random patterns and 64 slots for counterexamples from the proof
RANDOM_PATTERNS = 8128
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
CONE_DEPTH = 8
PROOF_ROUNDS = 64


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return Path(path).read_text()


# pin directions and output functions of every standard cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in read_text(path).splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), {"inputs": [], "outputs": {}})
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found and cell is not None:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin is not None:
                if found.group(1) == "input" and pin not in cell["inputs"]:
                    cell["inputs"].append(pin)
                elif found.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and pin in cell["outputs"]:
                cell["outputs"][pin] = found.group(1)
    return cells


# a liberty function as a python expression over bit-parallel words, M being all ones
def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*+^&|01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(M ^ " + parse_unary() + ")"
        token = take()
        if token == "(":
            result = parse_or()
            take()
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = "v[%d]" % inputs.index(token)
        while peek() == "'":
            take()
            result = "(M ^ " + result + ")"
        return result

    return eval("lambda v, M: " + parse_or())


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.functions = {}

    def kind(self, master):
        if master not in self.cells:
            return "macro"
        if master.startswith(("DFF", "SDF")):
            return "flop"
        if master.startswith("ICG"):
            return "clock_gate"
        if master.startswith(("DHL", "DLL")):
            return "latch"
        return "logic"

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell["outputs"][pin], cell["inputs"])
        return self.functions[key]

    def inputs(self, master):
        return self.cells[master]["inputs"]

    def outputs(self, master):
        return list(self.cells[master]["outputs"])

    # a buffer or an inverter: one input, and its output a plain copy or the complement
    def follower(self, master):
        cell = self.cells.get(master)
        if cell is None or self.kind(master) != "logic" or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
            return None
        function = self.function(master, self.outputs(master)[0])
        if function([1], 1) == 1 and function([0], 1) == 0:
            return "buffer"
        if function([1], 1) == 0 and function([0], 1) == 1:
            return "inverter"
        return None

    def truth_table(self, master, pin):
        inputs = self.inputs(master)
        function = self.function(master, pin)
        rows = []
        for minterm in range(1 << len(inputs)):
            values = [(minterm >> index) & 1 for index in range(len(inputs))]
            if function(values, 1):
                rows.append("".join(str(value) for value in values))
        return rows


def canonical(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.places = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_types = {}
        self.macro_outputs = defaultdict(set)
        self.names = {}

    def is_output(self, cell, pin):
        master = self.cells[cell]["master"]
        if master in self.library.cells:
            return pin in self.library.cells[master]["outputs"]
        return pin in self.macro_outputs[master]

    def add_cell(self, name, master, pins):
        self.cells[name] = {"master": master, "pins": {}}
        for pin, net in pins.items():
            self.attach(name, pin, net)

    def attach(self, cell, pin, net):
        if self.is_output(cell, pin):
            self.driver[net] = (cell, pin)
        else:
            self.loads[net].append((cell, pin))
        self.cells[cell]["pins"][pin] = net

    def detach(self, cell, pin):
        net = self.cells[cell]["pins"].pop(pin)
        if self.driver.get(net) == (cell, pin):
            del self.driver[net]
        else:
            self.loads[net].remove((cell, pin))
        return net

    def kind(self, cell):
        return self.library.kind(self.cells[cell]["master"])

    def follower(self, cell):
        return self.library.follower(self.cells[cell]["master"])

    def input_nets(self, cell):
        pins = self.cells[cell]["pins"]
        return [pins.get(pin) for pin in self.library.inputs(self.cells[cell]["master"])]

    def output_net(self, cell):
        for pin, net in self.cells[cell]["pins"].items():
            if self.is_output(cell, pin):
                return net
        return None

    @staticmethod
    def unit(cell):
        return cell.split("/")[0] if "/" in cell else ""


# a synthesized netlist, flattened by yosys with the database's hierarchy separator
def read_synthesis(path, library, liberty_files, json_path):
    commands = "".join("read_liberty -lib %s; " % lib for lib in liberty_files)
    commands += "read_verilog %s; hierarchy -top dcr; flatten -separator /; write_json %s" % (path, json_path)
    subprocess.run(["yosys", "-q", "-p", commands], check=True)
    module = json.loads(Path(json_path).read_text())["modules"]["dcr"]
    design = Design(library)
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        pins = {}
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else "%s[%d]" % (pin, index)
                if library.kind(cell["type"]) == "macro" and cell["port_directions"].get(pin) == "output":
                    design.macro_outputs[cell["type"]].add(pin_name)
                pins[pin_name] = bit_net(bit)
        design.add_cell(name, cell["type"], pins)
    for port, entry in module["ports"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            name = port if len(bits) == 1 else "%s[%d]" % (port, index)
            if entry["direction"] == "input":
                design.inputs[name] = bit_net(bit)
                design.driver[bit_net(bit)] = ("", name)
            else:
                design.outputs[name] = bit_net(bit)
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            net = bit_net(bit)
            if net not in design.names or (entry.get("hide_name") == 0 and design.names[net].startswith("$")):
                design.names[net] = name if len(entry["bits"]) == 1 else "%s[%d]" % (name, index)
    return design


def bit_net(bit):
    return "const%s" % bit if bit in ("0", "1", "x", "z") else "b%d" % bit


# the routed database as eco_triangle.tcl dumps it
def read_database(path, library):
    design = Design(library)
    connections = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "D":
            design.dbu = int(fields[1])
            design.core = [int(value) for value in fields[2:6]]
        elif fields[0] == "I":
            name = canonical(fields[1])
            design.cells[name] = {"master": fields[2], "pins": {}, "raw": fields[1]}
            box = [int(value) for value in fields[4:8]]
            design.places[name] = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        elif fields[0] == "P":
            name = canonical(fields[1])
            connections.append((name, fields[2], fields[3]))
            if fields[4] == "OUTPUT" and library.kind(design.cells[name]["master"]) == "macro":
                design.macro_outputs[design.cells[name]["master"]].add(fields[2])
        elif fields[0] == "T":
            if fields[3] == "INPUT":
                design.inputs[fields[1]] = fields[2]
                design.driver[fields[2]] = ("", fields[1])
            else:
                design.outputs[fields[1]] = fields[2]
            design.places["port:" + fields[1]] = (int(fields[4]), int(fields[5]))
        elif fields[0] == "N":
            design.net_types[fields[1]] = fields[2]
    for name, pin, net in connections:
        design.attach(name, pin, net)
    return design


# A leaf's word: blocks of random patterns in which every bus draws its own density of ones (1/2, 1/32, 31/32, 1/4
# or 3/4), so that wide ands, ors and carry chains are exercised under any setting of the controls; then one bit for
# each counterexample of the proof.
def leaf(key, counterexamples):
    bus = re.sub(r"\[\d+\]", "[]", key)
    bus_generator = random.Random(int.from_bytes(hashlib.sha256(bus.encode()).digest()[:8], "big"))
    generator = random.Random(int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big"))
    blocks = 32
    size = RANDOM_PATTERNS // blocks
    result = 0
    for block in range(blocks):
        words = [generator.getrandbits(size) for _ in range(5)]
        density = bus_generator.randrange(5)
        if density == 0:
            word = words[0]
        elif density == 1:
            word = words[0] & words[1] & words[2] & words[3] & words[4]
        elif density == 2:
            word = words[0] | words[1] | words[2] | words[3] | words[4]
        elif density == 3:
            word = words[0] & words[1]
        else:
            word = words[0] | words[1]
        result |= word << block * size
    extra = generator.getrandbits(PATTERNS - RANDOM_PATTERNS)
    for index, counterexample in enumerate(counterexamples):
        bit = counterexample.get(key, (extra >> index) & 1)
        extra = extra & ~(1 << index) | bit << index
    return result | extra << RANDOM_PATTERNS


# bit-parallel simulation; register states, inputs and macro outputs get the same words in every netlist
class Simulation:
    def __init__(self, design, counterexamples):
        self.design = design
        self.counterexamples = counterexamples
        self.values = {"const0": 0, "const1": MASK, "constx": 0, "constz": 0}

    def leaf_key(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "":
            return "input:" + pin
        kind = self.design.kind(cell)
        if kind == "flop":
            return "register:" + cell
        if kind in ("macro", "clock_gate", "latch"):
            return "%s:%s/%s" % (kind, cell, pin)
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                state = leaf(key, self.counterexamples)
                self.values[current] = state ^ MASK if driver[1] == "QN" else state
                stack.pop()
                continue
            cell, pin = driver
            inputs = self.design.input_nets(cell)
            missing = [source for source in inputs if source is not None and source not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[source] if source is not None else 0 for source in inputs]
            self.values[current] = self.design.library.function(self.design.cells[cell]["master"], pin)(arguments, MASK)
            stack.pop()
        return self.values[net]


# everything that takes a value: register data, clock gate enables, macro inputs and output ports
def sinks(design, skipped_outputs):
    result = {}
    for name, cell in design.cells.items():
        kind = design.library.kind(cell["master"])
        if kind == "flop":
            result[("register", name, "D")] = cell["pins"].get("D")
        elif kind == "clock_gate":
            result[("clock_gate", name, "ENA")] = cell["pins"].get("ENA")
        elif kind == "macro":
            for pin, net in cell["pins"].items():
                if not design.is_output(name, pin):
                    result[("macro", name, pin)] = net
    for port, net in design.outputs.items():
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped_outputs):
            result[("output", port, "")] = net
    return result


def hash_value(value):
    return hashlib.sha256(value.to_bytes(PATTERNS // 8, "big")).hexdigest()[:16]


# the clock port behind a clock pin, through buffers, inverters and clock gates
def clock_root(design, net):
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return None
        cell, pin = driver
        if cell == "":
            return pin
        if design.kind(cell) == "clock_gate":
            net = design.cells[cell]["pins"]["CLK"]
        elif design.follower(cell) is not None:
            net = design.input_nets(cell)[0]
        else:
            return None
    return None


# the net at the head of a net's buffer tree, and whether the net carries its complement
def tree_root(design, net):
    inverted = False
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None or not driver[0] or design.follower(driver[0]) is None:
            break
        inverted ^= design.follower(driver[0]) == "inverter"
        net = design.input_nets(driver[0])[0]
    return (net, inverted)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# the changed cones, as database nets: a net of the new synthesis maps to a database net of the same value where one
# exists, and is otherwise built from the new synthesis's own cells
class Patch:
    def __init__(self, database, eco, counterexamples, settings):
        self.database = database
        self.eco = eco
        self.settings = settings
        self.simulation = Simulation(database, counterexamples)
        self.eco_simulation = Simulation(eco, counterexamples)
        self.new_cells = []
        self.new_nets = []
        self.disconnect = []
        self.old_nets = set()
        self.mapped = {}
        self.counter = 0
        self.forbidden = set()
        self.by_value = defaultdict(list)
        for net in sorted(database.driver):
            if database.net_types.get(net, "SIGNAL") != "SIGNAL":
                continue
            cell = database.driver[net][0]
            if cell and database.kind(cell) in ("clock_gate", "latch"):
                continue
            value = self.simulation.value(net)
            if value not in (0, MASK):
                self.by_value[value].append(net)

    def new_name(self, unit, stem):
        self.counter += 1
        return "%s%s_%d" % (unit + "/" if unit else "", stem, self.counter)

    def create_net(self, unit, value):
        name = self.new_name(unit, "eco_net")
        self.new_nets.append(name)
        self.database.net_types[name] = "SIGNAL"
        self.simulation.values[name] = value
        if value not in (0, MASK):
            self.by_value[value].append(name)
        return name

    def create_cell(self, name, master, pins):
        self.new_cells.append(name)
        self.database.add_cell(name, master, pins)

    def rewire(self, cell, pin, net):
        self.old_nets.add(self.database.detach(cell, pin))
        self.database.attach(cell, pin, net)
        self.disconnect.append((cell, pin))

    # an existing net of this value, the one ahead of any buffers; nets inside the changed cones are left out, since
    # a rewired pin there may lie behind them
    def existing(self, value):
        candidates = [net for net in self.by_value.get(value, []) if net not in self.forbidden]
        if not candidates:
            return None

        def rank(net):
            cell = self.database.driver[net][0]
            return (bool(cell) and self.database.follower(cell) == "buffer", net)
        return min(candidates, key=rank)

    def eco_source(self, net):
        while True:
            driver = self.eco.driver.get(net)
            if driver is None or driver[0] == "" or self.eco.kind(driver[0]) != "logic":
                return net
            if self.eco.follower(driver[0]) != "buffer":
                return net
            net = self.eco.input_nets(driver[0])[0]

    def complement_first(self, net):
        cell = self.eco.driver[net][0]
        value = self.eco_simulation.value(net)
        if self.existing(value ^ MASK) is None:
            return False
        ready = all(self.eco_source(source) in self.mapped or
                    self.existing(self.eco_simulation.value(source)) is not None
                    for source in self.eco.input_nets(cell))
        return not ready

    # new cells that building this net would take
    def cost(self, net, seen):
        net = self.eco_source(net)
        if net in self.mapped or net in seen:
            return 0
        seen.add(net)
        driver = self.eco.driver.get(net)
        if driver is None or driver[0] == "" or self.eco.kind(driver[0]) != "logic":
            return 0
        if self.existing(self.eco_simulation.value(net)) is not None:
            return 0
        if self.complement_first(net):
            return 1
        return 1 + sum(self.cost(source, seen) for source in self.eco.input_nets(driver[0]))

    def build(self, net):
        net = self.eco_source(net)
        if net in self.mapped:
            return self.mapped[net]
        driver = self.eco.driver.get(net)
        if driver is None:
            sys.exit("eco_cones.py: net %s of the new synthesis has no driver" % self.eco.names.get(net, net))
        cell, pin = driver
        if cell == "":
            result = self.database.inputs[pin]
        elif self.eco.kind(cell) in ("flop", "macro"):
            result = self.database.cells[cell]["pins"][pin]
        elif self.eco.kind(cell) != "logic":
            sys.exit("eco_cones.py: %s (%s) in a changed cone is not supported" % (cell, self.eco.kind(cell)))
        else:
            value = self.eco_simulation.value(net)
            result = self.existing(value)
            unit = self.eco.unit(cell)
            if result is None and self.complement_first(net):
                result = self.create_net(unit, value)
                self.create_cell(self.new_name(unit, "eco"), self.settings.inverter[0],
                                 {self.settings.inverter[1]: self.existing(value ^ MASK),
                                  self.settings.inverter[2]: result})
            elif result is None:
                master = self.eco.cells[cell]["master"]
                pins = {name: self.build(source) for name, source in
                        zip(self.eco.library.inputs(master), self.eco.input_nets(cell))}
                result = self.create_net(unit, value)
                pins[pin] = result
                self.create_cell(self.new_name(unit, "eco"), master, pins)
        self.mapped[net] = result
        return result

    def combine(self, master, old, net, unit):
        function = self.database.library.function(master, self.settings.combiner_pins[2])
        value = function([self.simulation.value(old), self.simulation.value(net)], MASK)
        result = self.existing(value)
        if result is None:
            result = self.create_net(unit, value)
            self.create_cell(self.new_name(unit, "eco"), master, dict(zip(self.settings.combiner_pins,
                                                                           (old, net, result))))
        return result

    # the complement of a net, from an existing net or a new inverter
    def complement(self, net, unit):
        value = self.simulation.value(net) ^ MASK
        result = self.existing(value)
        if result is None:
            result = self.create_net(unit, value)
            self.create_cell(self.new_name(unit, "eco"), self.settings.inverter[0],
                             {self.settings.inverter[1]: net, self.settings.inverter[2]: result})
        return result

    def cone(self, design, net, depth):
        cells = []
        seen = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = design.driver.get(current)
                if driver is None or driver[0] == "" or driver[0] in seen or design.kind(driver[0]) != "logic":
                    continue
                seen.add(driver[0])
                cells.append(driver[0])
                following.extend(source for source in design.input_nets(driver[0]) if source is not None)
            frontier = following
        return cells

    # cells near a sink whose every load leads to that sink alone
    def exclusive(self, sink_cell, sink_pin):
        net = self.database.cells[sink_cell]["pins"][sink_pin]
        cells = set(self.cone(self.database, net, CONE_DEPTH))
        changed = True
        while changed:
            changed = False
            for cell in sorted(cells):
                output = self.database.output_net(cell)
                if output in self.database.output_ports or any(
                        load != (sink_cell, sink_pin) and load[0] not in cells for load in self.database.loads[output]):
                    cells.discard(cell)
                    changed = True
        return cells

    # the sink's value with some pins of its exclusive cells held at a value, or at its complement
    def forced(self, net, cells, pins, value, memo):
        if net in memo:
            return memo[net]
        driver = self.database.driver.get(net)
        if driver is None or driver[0] not in cells:
            result = self.simulation.value(net)
        else:
            cell, pin = driver
            master = self.database.cells[cell]["master"]
            arguments = []
            for name in self.database.library.inputs(master):
                if (cell, name) in pins:
                    arguments.append(value ^ pins[(cell, name)])
                else:
                    arguments.append(self.forced(self.database.cells[cell]["pins"][name], cells, pins, value, memo))
            result = self.database.library.function(master, pin)(arguments, MASK)
        memo[net] = result
        return result

    # A signal of the old cone is replaced at its loads inside the cone by a net that the new synthesis has (and its
    # complement where the cone takes the complement), or by that net combined with the old signal in one gate. The
    # new net needs the right value only where the signal decides the sink.
    def rectify(self, sink_cell, sink_pin, target, eco_net):
        net = self.database.cells[sink_cell]["pins"][sink_pin]
        cells = self.exclusive(sink_cell, sink_pin)
        points = {}
        for cell in sorted(cells):
            for pin in self.database.library.inputs(self.database.cells[cell]["master"]):
                source = self.database.cells[cell]["pins"][pin]
                value = self.simulation.value(source)
                points.setdefault(("net", source), {})[(cell, pin)] = 0
                signal = min(value, value ^ MASK)
                points.setdefault(("signal", hash_value(signal)), {})[(cell, pin)] = 0 if value == signal else MASK
        candidates = []
        for source in self.cone(self.eco, eco_net, CONE_DEPTH):
            candidates.append(self.eco_source(self.eco.output_net(source)))
        candidates.extend(self.mapped)
        candidates = sorted(set(candidates))
        best = None
        for point in sorted(points):
            pins = points[point]
            low = self.forced(net, cells, pins, 0, {})
            high = self.forced(net, cells, pins, MASK, {})
            if (target ^ low) & (target ^ high):
                continue
            care = low ^ high
            wanted = (target ^ low) & care
            for candidate in candidates:
                value = self.eco_simulation.value(candidate)
                if (value ^ wanted) & care == 0:
                    inverted = False
                elif (value ^ MASK ^ wanted) & care == 0:
                    inverted = True
                else:
                    continue
                polarities = {polarity ^ (MASK if inverted else 0) for polarity in pins.values()}
                cost = self.cost(candidate, set()) + (MASK in polarities and self.existing(value ^ MASK) is None)
                key = (cost, len(pins), point, candidate, "")
                if best is None or key < best[0]:
                    best = (key, pins, candidate, inverted, None)
            if point[0] != "net":
                continue
            old = self.simulation.value(point[1])
            for master in self.settings.combiners:
                function = self.database.library.function(master, self.settings.combiner_pins[2])
                for candidate in candidates:
                    if (function([old, self.eco_simulation.value(candidate)], MASK) ^ wanted) & care:
                        continue
                    key = (self.cost(candidate, set()) + 1, len(pins), point, candidate, master)
                    if best is None or key < best[0]:
                        best = (key, pins, candidate, False, (master, point[1]))
        return best

    # the loads of the dead nets, then the cells that drove them
    def sweep(self):
        removed_cells = []
        removed_nets = []
        queue = sorted(self.old_nets)
        while queue:
            net = queue.pop(0)
            if self.database.loads.get(net) or net in self.database.output_ports or net in removed_nets:
                continue
            driver = self.database.driver.get(net)
            if driver is not None and driver[0] and self.database.kind(driver[0]) != "logic":
                continue
            if driver is not None and driver[0]:
                cell = driver[0]
                sources = [source for source in self.database.input_nets(cell) if source is not None]
                for pin in list(self.database.cells[cell]["pins"]):
                    self.database.detach(cell, pin)
                removed_cells.append(self.database.cells.pop(cell)["raw"])
                queue.extend(sorted(set(sources)))
            if driver is None or driver[0]:
                removed_nets.append(net)
        return removed_cells, removed_nets


# blif of the cones behind the given sinks, for the proof
def write_blif(path, design, simulation, sink_nets, inputs):
    lines = []
    names = {}
    order = []

    def name(net):
        if net not in names:
            names[net] = "n%d" % len(names)
            order.append(net)
        return names[net]
    for net in sink_nets:
        name(net)
    index = 0
    while index < len(order):
        net = order[index]
        index += 1
        signal = names[net]
        key = simulation.leaf_key(net)
        driver = design.driver.get(net)
        if net == "const1":
            lines.append(".names %s\n1" % signal)
        elif driver is None or net.startswith("const"):
            lines.append(".names %s" % signal)
        elif key is not None:
            lines.append(".names %s %s\n%s 1" % (inputs[key], signal, "0" if driver[1] == "QN" else "1"))
        else:
            cell, pin = driver
            master = design.cells[cell]["master"]
            sources = [name(source) if source is not None else name("const0") for source in design.input_nets(cell)]
            rows = design.library.truth_table(master, pin)
            lines.append(".names %s %s\n%s" % (" ".join(sources), signal,
                                               "\n".join(row + " 1" for row in rows)) if rows
                         else ".names %s %s" % (" ".join(sources), signal))
    outputs = ["o%d" % position for position in range(len(sink_nets))]
    for position, net in enumerate(sink_nets):
        lines.append(".names %s %s\n1 1" % (names[net], outputs[position]))
    text = ".model cones\n.inputs %s\n.outputs %s\n%s\n.end\n" % (
        " ".join(sorted(set(inputs.values()))), " ".join(outputs), "\n".join(lines))
    Path(path).write_text(text)


def leaves_of(design, simulation, nets):
    keys = set()
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        key = simulation.leaf_key(net)
        driver = design.driver.get(net)
        if key is not None:
            keys.add(key)
        elif driver is not None and driver[0]:
            stack.extend(source for source in design.input_nets(driver[0]) if source is not None)
    return keys


# the changed sinks of the patched database against the new synthesis, by abc's equivalence check; a difference
# comes back as a counterexample for the next round of matching
def prove(work, database, patch, eco, eco_sinks, changed, database_sinks):
    keys = sorted(leaves_of(database, patch.simulation, [database_sinks[key] for key in changed]) |
                  leaves_of(eco, patch.eco_simulation, [eco_sinks[key] for key in changed]))
    inputs = {key: "i%d" % position for position, key in enumerate(keys)}
    write_blif(work / "proof_database.blif", database, patch.simulation, [database_sinks[key] for key in changed],
               inputs)
    write_blif(work / "proof_synthesis.blif", eco, patch.eco_simulation, [eco_sinks[key] for key in changed], inputs)
    result = subprocess.run(["yosys-abc", "-c", "cec %s %s" % (work / "proof_database.blif",
                                                                work / "proof_synthesis.blif")],
                            capture_output=True, text=True)
    (work / "proof.log").write_text(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        return True, None
    found = re.search(r"INPUT:(.*?)\.\s+OUTPUT", result.stdout)
    if "NOT EQUIVALENT" not in result.stdout or found is None:
        sys.exit("eco_cones.py: the equivalence check ended without a verdict, see %s" % (work / "proof.log"))
    names = {value: key for key, value in inputs.items()}
    counterexample = {}
    for assignment in found.group(1).split(","):
        signal, value = assignment.split("=")
        counterexample[names[signal.strip()]] = int(value.strip().split("'h")[1], 16) & 1
    return False, counterexample


# The patch's logic of each unit mapped again by abc for a shorter delay than the period: the new synthesis maps the
# cones for the whole period, and the registers' clock arrives later than the chirp generator's in the base tree.
def resynthesize(patch, database, settings, work):
    library = database.library
    before = len(patch.new_cells)
    for unit in sorted({Design.unit(cell) for cell in patch.new_cells if database.kind(cell) == "logic"}):
        cells = [cell for cell in patch.new_cells if database.kind(cell) == "logic" and Design.unit(cell) == unit]
        members = set(cells)
        driven = {database.output_net(cell) for cell in cells}
        inputs = sorted({net for cell in cells for net in database.input_nets(cell)
                         if net is not None and database.driver.get(net, ("", ""))[0] not in members})
        outputs = sorted(net for net in driven if any(load[0] not in members for load in database.loads[net])
                         or net in database.output_ports)
        names = {net: "i%d" % index for index, net in enumerate(inputs)}
        names.update({net: "o%d" % index for index, net in enumerate(outputs)})
        lines = [".model patch", ".inputs " + " ".join(names[net] for net in inputs),
                 ".outputs " + " ".join(names[net] for net in outputs)]
        for cell in cells:
            master = database.cells[cell]["master"]
            sources = []
            for net in database.input_nets(cell):
                names.setdefault(net, "w%d" % len(names))
                sources.append(names[net])
            names.setdefault(database.output_net(cell), "w%d" % len(names))
            lines.append(".names %s %s" % (" ".join(sources), names[database.output_net(cell)]))
            lines.extend(row + " 1" for row in library.truth_table(master, library.outputs(master)[0]))
        lines.append(".end")
        stem = work / ("patch_" + (unit or "top"))
        stem.with_suffix(".blif").write_text("\n".join(lines) + "\n")
        stem.with_suffix(".constr").write_text("set_driving_cell %s\nset_load %s\n" % (settings.abc_driver,
                                                                                     settings.abc_load))
        commands = "".join("read_liberty -lib %s; " % lib for lib in settings.mapping_liberty)
        commands += "read_blif -sop %s; hierarchy -top patch; techmap; opt; " % stem.with_suffix(".blif")
        commands += "abc -script %s %s %s -constr %s -D %s; " % (
            settings.abc_script, " ".join("-liberty " + lib for lib in settings.mapping_liberty),
            " ".join("-dont_use " + pattern for pattern in settings.dont_use), stem.with_suffix(".constr"),
            settings.resynthesis_ps)
        commands += "opt_clean -purge; hilomap -singleton -hicell %s -locell %s; insbuf -buf %s; opt_clean; " % (
            " ".join(settings.tie_high), " ".join(settings.tie_low), " ".join(settings.buffer))
        commands += "write_json %s" % stem.with_suffix(".json")
        with open(stem.with_suffix(".log"), "w") as log:
            subprocess.run(["yosys", "-p", commands], check=True, stdout=log, stderr=subprocess.STDOUT)
        module = json.loads(stem.with_suffix(".json").read_text())["modules"]["patch"]

        for cell in cells:
            for pin in list(database.cells[cell]["pins"]):
                database.detach(cell, pin)
            del database.cells[cell]
            patch.new_cells.remove(cell)
        for net in sorted(driven - set(outputs)):
            patch.new_nets.remove(net)
        bits = {}
        for port, entry in module["ports"].items():
            bits[entry["bits"][0]] = inputs[int(port[1:])] if port.startswith("i") else outputs[int(port[1:])]
        for name in sorted(module["cells"], key=lambda name: (len(name), name)):
            pins = {}
            for pin, connection in module["cells"][name]["connections"].items():
                if connection[0] not in bits:
                    bits[connection[0]] = patch.create_net(unit, 0)
                pins[pin] = bits[connection[0]]
            patch.create_cell(patch.new_name(unit, "eco"), module["cells"][name]["type"], pins)
    for net in patch.new_nets:
        patch.simulation.values.pop(net, None)
    return before, len(patch.new_cells)


# targets lie inside the region by the inset, since a cell is placed by its lower-left corner and the legalizer
# may shift it by a few sites
def target_region(region, inset_x, inset_y, core):
    target = (max(region[0] + inset_x, core[0]), max(region[1] + inset_y, core[1]),
              min(region[2] - inset_x, core[2]), min(region[3] - inset_y, core[3]))
    if target[0] >= target[2] or target[1] >= target[3]:
        sys.exit("eco_cones.py: the region %s leaves no room inside the inset" % (region,))
    return target


def clamp(place, region):
    return (min(max(place[0], region[0]), region[2]), min(max(place[1], region[1]), region[3]))


# each new cell at the weighted centre of the pins that it connects to, kept inside the region
def place_cells(database, movable, fixed, region):
    places = dict(fixed)
    centre = ((region[0] + region[2]) // 2, (region[1] + region[3]) // 2)
    for cell in movable:
        places[cell] = centre
    for _ in range(40):
        for cell in movable:
            total_x = total_y = weight = 0.0
            for net in sorted(set(database.cells[cell]["pins"].values())):
                others = [load[0] for load in database.loads[net] if load[0] != cell]
                driver = database.driver.get(net)
                if driver is not None and driver[0] != cell:
                    others.append(driver[0] if driver[0] else "port:" + driver[1])
                others.extend("port:" + port for port in database.output_ports.get(net, []))
                if not others:
                    continue
                share = 1.0 / len(others)
                for other in others:
                    place = places.get(other, database.places.get(other))
                    if place is None:
                        continue
                    total_x += share * place[0]
                    total_y += share * place[1]
                    weight += share
            if weight > 0:
                places[cell] = clamp((round(total_x / weight), round(total_y / weight)), region)
    return {cell: places[cell] for cell in movable}


# scan chains as stitched: each flop's scan input traced back through buffers and inverters
def trace_chains(database):
    following = {}
    for name, cell in database.cells.items():
        if database.kind(name) != "flop" or "SI" not in cell["pins"]:
            continue
        net = cell["pins"]["SI"]
        for _ in range(64):
            driver = database.driver.get(net)
            if driver is None:
                break
            if driver[0] == "":
                following[("port", driver[1])] = name
                break
            if database.kind(driver[0]) == "flop":
                following[("flop", driver[0])] = name
                break
            if database.follower(driver[0]) is None:
                break
            net = database.input_nets(driver[0])[0]
    chains = {}
    for port in sorted(database.inputs):
        found = re.match(r"scan_in\[(\d+)\]$", port)
        if not found or ("port", port) not in following:
            continue
        chain = []
        current = following[("port", port)]
        while current is not None and len(chain) <= len(database.cells):
            chain.append(current)
            current = following.get(("flop", current))
        chains[int(found.group(1))] = chain
    return chains


def tcl_word(text):
    if re.search(r"[{}\s]", text) or text.endswith("\\"):
        sys.exit("eco_cones.py: cannot quote name %r" % text)
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synthesis", required=True)
    parser.add_argument("--eco-synthesis", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synthesis-liberty", nargs="+", required=True)
    parser.add_argument("--scan-flops", nargs="+", required=True)
    parser.add_argument("--inserted-outputs", nargs="*", default=[])
    parser.add_argument("--region", nargs=4, type=int, required=True)
    parser.add_argument("--region-inset", nargs=2, type=float, required=True)
    parser.add_argument("--inverter", nargs=3, required=True)
    parser.add_argument("--combiners", nargs="+", required=True)
    parser.add_argument("--combiner-pins", nargs=3, required=True)
    parser.add_argument("--mapping-liberty", nargs="+", required=True)
    parser.add_argument("--dont-use", nargs="+", required=True)
    parser.add_argument("--abc-script", required=True)
    parser.add_argument("--abc-driver", required=True)
    parser.add_argument("--abc-load", required=True)
    parser.add_argument("--tie-high", nargs=2, required=True)
    parser.add_argument("--tie-low", nargs=2, required=True)
    parser.add_argument("--buffer", nargs=3, required=True)
    parser.add_argument("--resynthesis-ps", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    settings = parser.parse_args()
    work = Path(settings.work)
    work.mkdir(parents=True, exist_ok=True)
    scan_twins = dict(zip(settings.scan_flops[0::2], settings.scan_flops[1::2]))

    library = Library(settings.liberty)
    base = read_synthesis(settings.base_synthesis, library, settings.synthesis_liberty, work / "base_synthesis.json")
    eco = read_synthesis(settings.eco_synthesis, library, settings.synthesis_liberty, work / "eco_synthesis.json")
    base_sinks = sinks(base, settings.inserted_outputs)
    eco_sinks = sinks(eco, settings.inserted_outputs)

    counterexamples = []
    for proof_round in range(PROOF_ROUNDS):
        database = read_database(settings.database, library)
        database.output_ports = defaultdict(list)
        for port, net in database.outputs.items():
            database.output_ports[net].append(port)
        base_simulation = Simulation(base, counterexamples)
        patch = Patch(database, eco, counterexamples, settings)

        # registers, gates, macros and ports whose function changed
        changed = sorted(key for key in eco_sinks if key not in base_sinks or
                         patch.eco_simulation.value(eco_sinks[key]) != base_simulation.value(base_sinks[key]))
        removed = sorted(key for key in base_sinks if key not in eco_sinks)
        if removed:
            sys.exit("eco_cones.py: the new synthesis has lost %s" % ", ".join("%s %s" % key[:2] for key in removed))
        database_sinks = sinks(database, settings.inserted_outputs)
        mismatched = sorted(key for key in base_sinks if key not in database_sinks or
                            base_simulation.value(base_sinks[key]) != patch.simulation.value(database_sinks[key]))
        if mismatched:
            sys.exit("eco_cones.py: the database differs from the base synthesis at %d points, first %s" %
                     (len(mismatched), mismatched[0]))
        new_flops = [key[1] for key in changed if key[1] not in database.cells]
        if any(key[0] != "register" for key in changed if key[1] not in database.cells):
            sys.exit("eco_cones.py: only new registers can be added")
        for key in changed:
            if key[1] in database.cells:
                patch.forbidden.update(database.output_net(cell) for cell in patch.exclusive(key[1], key[2]))

        for name in new_flops:
            master = scan_twins.get(eco.cells[name]["master"])
            if master is None:
                sys.exit("eco_cones.py: %s has no scan twin" % eco.cells[name]["master"])
            patch.create_net(eco.unit(name), patch.eco_simulation.value(eco.cells[name]["pins"]["QN"]))
            patch.create_cell(name, master, {"QN": patch.new_nets[-1]})
        choices = []
        for key in changed:
            kind, cell, pin = key
            eco_net = eco_sinks[key]
            before = len(patch.new_cells)
            if cell in new_flops:
                net = patch.build(eco_net)
                patch.database.attach(cell, pin, net)
                choices.append((key, "new", len(patch.new_cells) - before, ""))
                continue
            whole = patch.cost(eco_net, set())
            best = patch.rectify(cell, pin, patch.eco_simulation.value(eco_net), eco_net)
            if best is not None and best[0][0] <= whole:
                _, pins, candidate, inverted, combiner = best
                net = patch.build(candidate)
                unit = Design.unit(cell)
                if combiner is not None:
                    net = patch.combine(combiner[0], combiner[1], net, unit)
                polarities = {polarity ^ (MASK if inverted else 0) for polarity in pins.values()}
                nets = {0: net}
                if MASK in polarities:
                    nets[MASK] = patch.complement(net, unit)
                for (load_cell, load_pin), polarity in sorted(pins.items()):
                    patch.rewire(load_cell, load_pin, nets[polarity ^ (MASK if inverted else 0)])
                replaced = sorted({database.cells[load][ "raw"] for load, _ in pins})
                choices.append((key, "rectified", len(patch.new_cells) - before,
                                "%d pins of %s" % (len(pins), ", ".join(replaced))))
            else:
                patch.rewire(cell, pin, patch.build(eco_net))
                choices.append((key, "copied", len(patch.new_cells) - before, ""))
        removed_cells, removed_nets = patch.sweep()

        patched_sinks = sinks(database, settings.inserted_outputs)
        check = Simulation(database, counterexamples)
        wrong = [key for key in eco_sinks if check.value(patched_sinks[key]) != patch.eco_simulation.value(eco_sinks[key])]
        if wrong:
            sys.exit("eco_cones.py: the patched database differs from the new synthesis at %s" % (wrong[0],))
        proved, counterexample = prove(work, database, patch, eco, eco_sinks, changed, patched_sinks)
        print("eco_cones.py: round %d, %d changed points, %d new cells, %s" %
              (proof_round + 1, len(changed), len(patch.new_cells), "proved" if proved else "counterexample"))
        if proved:
            break
        counterexamples.append(counterexample)
    else:
        sys.exit("eco_cones.py: no proof after %d rounds" % PROOF_ROUNDS)
    copied, mapped = resynthesize(patch, database, settings, work)
    proved, _ = prove(work, database, patch, eco, eco_sinks, changed, sinks(database, settings.inserted_outputs))
    if not proved:
        sys.exit("eco_cones.py: the patch mapped again differs from the new synthesis")

    # placement beside the chirp generator, clock leaves and scan chains
    dbu = database.dbu
    region = target_region(settings.region, round(settings.region_inset[0] * dbu), round(settings.region_inset[1] * dbu),
                           database.core)
    movable = sorted(patch.new_cells)
    places = place_cells(database, movable, {}, region)
    leaves = {}
    for name in new_flops:
        clock = eco.cells[name]["pins"]["CLK"]
        siblings = sorted(cell for cell in eco.cells if cell in database.cells and cell not in new_flops and
                          eco.kind(cell) == "flop" and eco.unit(cell) == eco.unit(name) and
                          eco.cells[cell]["pins"].get("CLK") == clock)
        choices_of_leaf = []
        for net in sorted({database.cells[cell]["pins"]["CLK"] for cell in siblings}):
            sinks_of_leaf = [load[0] for load in database.loads[net]]
            centre = (sum(database.places[cell][0] for cell in sinks_of_leaf) // len(sinks_of_leaf),
                      sum(database.places[cell][1] for cell in sinks_of_leaf) // len(sinks_of_leaf))
            choices_of_leaf.append((distance(centre, places[name]), net, centre, len(sinks_of_leaf)))
        if not choices_of_leaf:
            sys.exit("eco_cones.py: no clock leaf for %s" % name)
        leaves[name] = min(choices_of_leaf)
        places[name] = clamp(leaves[name][2], region)
        database.attach(name, "CLK", leaves[name][1])
    places.update(place_cells(database, [cell for cell in movable if cell not in new_flops],
                              {name: places[name] for name in new_flops}, region))
    for cell, place in places.items():
        database.places[cell] = place

    # each new cell takes a base signal from the nearest net of the buffer tree that carries it
    new_nets = set(patch.new_nets)
    trees = defaultdict(list)
    for net in sorted(database.driver):
        if net not in new_nets and database.net_types.get(net, "SIGNAL") == "SIGNAL":
            trees[tree_root(database, net)].append(net)

    def source_place(net):
        cell, port = database.driver[net]
        return database.places[cell] if cell else database.places["port:" + port]
    for cell in movable:
        for pin in library.inputs(database.cells[cell]["master"]):
            net = database.cells[cell]["pins"].get(pin)
            if net is None or net in new_nets or net not in database.driver:
                continue
            candidates = trees.get(tree_root(database, net), [])
            if net not in candidates:
                continue
            nearest = min(candidates, key=lambda other: (distance(source_place(other), places[cell]), other))
            if nearest != net:
                database.detach(cell, pin)
                database.attach(cell, pin, nearest)
    proved, _ = prove(work, database, patch, eco, eco_sinks, changed, sinks(database, settings.inserted_outputs))
    if not proved:
        sys.exit("eco_cones.py: the patch with its inputs taken from nearer buffers differs from the new synthesis")

    chains = trace_chains(database)
    chains_before = {index: len(chain) for index, chain in chains.items()}
    domains = {index: clock_root(database, database.cells[chain[0]]["pins"]["CLK"]) for index, chain in chains.items()}
    insertions = {}
    for name in new_flops:
        domain = clock_root(database, database.cells[name]["pins"]["CLK"])
        shortest = min(len(chain) for index, chain in chains.items() if domains[index] == domain)
        best = None
        for index in sorted(chains):
            chain = chains[index]
            if domains[index] != domain or len(chain) != shortest:
                continue
            for position, successor in enumerate(chain):
                previous = database.places["port:scan_in[%d]" % index] if position == 0 else \
                    database.places[chain[position - 1]]
                detour = distance(previous, places[name]) + distance(places[name], database.places[successor]) - \
                    distance(previous, database.places[successor])
                if best is None or (detour, index, position) < best:
                    best = (detour, index, position)
        detour, index, position = best
        successor = chains[index][position]
        shift_in = database.cells[successor]["pins"]["SI"]
        patch.rewire(successor, "SI", database.cells[name]["pins"]["QN"])
        for pin, net in (("SI", shift_in), ("SE", database.cells[successor]["pins"]["SE"])):
            database.attach(name, pin, net)
        chains[index].insert(position, name)
        insertions[name] = (index, position, detour)

    # the patch for the database, as plain lists
    def raw(cell):
        return database.cells[cell].get("raw", database_name(cell))
    lines = ["set eco_nets [list %s]" % " ".join(tcl_word(net) for net in patch.new_nets)]
    lines.append("set eco_cells [list \\\n  %s]" % " \\\n  ".join(
        "%s %s %d %d" % (tcl_word(raw(cell)), database.cells[cell]["master"], places[cell][0], places[cell][1])
        for cell in patch.new_cells))
    rewired = []
    for cell, pin in patch.disconnect:
        if (cell, pin) not in rewired:
            rewired.append((cell, pin))
    connect = [(cell, pin, net) for cell in patch.new_cells for pin, net in sorted(database.cells[cell]["pins"].items())]
    connect.extend((cell, pin, database.cells[cell]["pins"][pin]) for cell, pin in rewired)
    lines.append("set eco_connect [list \\\n  %s]" % " \\\n  ".join(
        "%s %s %s" % (tcl_word(raw(cell)), pin, tcl_word(net)) for cell, pin, net in connect))
    lines.append("set eco_removed_cells [list %s]" % " ".join(tcl_word(cell) for cell in removed_cells))
    lines.append("set eco_removed_nets [list %s]" % " ".join(tcl_word(net) for net in removed_nets))
    Path(settings.patch).write_text("\n".join(lines) + "\n")

    report = ["changed points of the new synthesis: %d, proved equal after the patch in %d rounds" %
              (len(changed), proof_round + 1)]
    report.append("%-48s %-10s %5s  %s" % ("point", "change", "cells", "rewired"))
    for key, choice, count, detail in choices:
        report.append("%-48s %-10s %5d  %s" % ("%s %s" % (key[1], key[2]), choice, count, detail))
    report.append("")
    masters = Counter(database.cells[cell]["master"] for cell in patch.new_cells)
    report.append("cells added %d: %s" % (len(patch.new_cells), ", ".join(
        "%s %d" % item for item in sorted(masters.items()))))
    report.append("cells of the cones as copied %d, mapped again for %s ps %d" % (copied, settings.resynthesis_ps,
                                                                                mapped))
    report.append("base pins rewired %d" % len(rewired))
    report.append("cells removed %d, nets removed %d" % (len(removed_cells), len(removed_nets)))
    report.append("chirp region %.3f %.3f %.3f %.3f um, targets within %.3f %.3f %.3f %.3f um" %
                  (tuple(value / dbu for value in settings.region) + tuple(value / dbu for value in region)))
    report.append("")
    for name in new_flops:
        distance_to_leaf, net, centre, fanout = leaves[name]
        index, position, detour = insertions[name]
        chain = chains[index]
        report.append("%s: %s at %.2f %.2f um, clock leaf %s (%d sinks, their centre %.1f um away)" % (
            name, database.cells[name]["master"], places[name][0] / dbu, places[name][1] / dbu, net, fanout,
            distance(centre, places[name]) / dbu))
        report.append("  chain %d position %d of %d, after %s, before %s, detour %.1f um" % (
            index, position + 1, len(chain), raw(chain[position - 1]) if position else "scan_in[%d]" % index,
            raw(chain[position + 1]), detour / dbu))
    report.append("")
    report.append("chain lengths before: %s" % " ".join(str(chains_before[index]) for index in sorted(chains)))
    report.append("chain lengths after:  %s" % " ".join(str(len(chains[index])) for index in sorted(chains)))
    sample = [len(chains[index]) for index in chains if domains[index] == domains[insertions[new_flops[0]][0]]] \
        if new_flops else []
    if sample and max(sample) - min(sample) > 1:
        sys.exit("eco_cones.py: chain lengths on one clock spread by more than one")
    Path(settings.report).write_text("\n".join(report) + "\n")
    Path(settings.report).with_name("eco_removed.txt").write_text("".join(cell + "\n" for cell in removed_cells))
    # the chains after the patch, in the stitching step's format, for the scan flush of the ECO netlist
    Path(settings.report).with_name("scan_chains.txt").write_text("".join(
        "chain %2d  %-11s %5d flops  first %s  last %s\n" % (index, domains[index], len(chains[index]),
                                                           raw(chains[index][0]), raw(chains[index][-1]))
        for index in sorted(chains)))
    print("\n".join(report))

if __name__ == "__main__":
    main()
