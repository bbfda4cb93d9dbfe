#!/usr/bin/env python3
"""Split sign-off's per-instance power report by unit and by cell class.

Reads the report that sign-off's power check writes (power/instances.tsv: instance, cell, internal, switching,
leakage and total power in watts) and the final netlist that it was computed on, and prints two tables in
milliwatts: power by unit and power by cell class, each with the count of instances. Every instance of the
report must be in the netlist and every cell must fall into a class; anything else stops the script.

Classes come from the netlist's connectivity, not from instance names alone:
  macro            the SRAM macros
  macro clock gate a clock gate whose output drives a macro's clock pin
  clock gate       any other clock gate
  clock buffer     a buffer or inverter on a clock net (it drives clock pins, gates or other clock buffers)
  read register    a flop whose D input is a macro's read data (the register beside each macro)
  flop             any other flop
  macro input buf  a buffer or delay cell on a chain that ends only at macro data, address or control pins
  scan path buf    a buffer or delay cell on a chain that ends only at scan inputs
  buffer           any other buffer (repair on long nets and fan-out)
  arithmetic       XOR, XNOR, majority, full and half adders (adder trees and multipliers' partial sums)
  and-or           AND-OR and OR-AND cells with two or more groups (multiplexers, partial products)
  logic            any other gate, inverter or tie cell
  physical         taps and fillers
"""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}


def fail(message):
    sys.exit(f"power_budget: {message}")


def read_instances(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unparsed number in {fields[2:]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path} line {number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    body = text.split(";")
    instances = {}
    keywords = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}
    statement = ""
    for piece in body:
        statement = piece.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in keywords or first.startswith("endmodule"):
            continue
        match = INSTANCE.match(statement + ");" if not statement.endswith(")") else statement + ";")
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if name.startswith("\\"):
            name = name[1:]
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                # a bus: one entry for each bit, named PIN[INDEX] from the most significant down
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit and not re.match(r"\d+'[bh]", bit):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net.strip().lstrip("\\")
        instances[name] = (cell, connections)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def is_macro(cell):
    return cell.startswith("fakeram")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


def classify(instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def load_kinds(name, seen):
        """Kinds of the final sinks behind a buffer chain from this instance's output."""
        cell, pins = instances[name]
        kinds = set()
        for pin, net in pins.items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                continue
            for load, load_pin in loads.get(net, []):
                load_cell = instances[load][0]
                if is_buffer(load_cell) and load not in seen:
                    seen.add(load)
                    kinds |= load_kinds(load, seen)
                elif is_macro(load_cell):
                    kinds.add("clock" if load_pin in CLOCK_PINS else "macro")
                elif load_pin in CLOCK_PINS or (is_gate(load_cell) and load_pin == "CLK"):
                    kinds.add("clock")
                elif load_pin == "SI":
                    kinds.add("scan")
                else:
                    kinds.add("logic")
        return kinds

    def drives_clock(name):
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in loads.get(net, []):
                if load_pin in CLOCK_PINS:
                    return True
        return False

    # clock network: walk from clock pins back through buffers and inverters
    clock_cells = set()
    frontier = [name for name in instances if drives_clock(name)]
    while frontier:
        name = frontier.pop()
        if name in clock_cells:
            continue
        cell, pins = instances[name]
        if not (is_buffer(cell) or is_inverter(cell) or is_gate(cell)):
            continue
        clock_cells.add(name)
        source_pin = "CLK" if is_gate(cell) else "A"
        net = pins.get(source_pin)
        if net in drivers:
            frontier.append(drivers[net])

    classes = {}
    for name, (cell, pins) in instances.items():
        if is_macro(cell):
            classes[name] = "macro"
        elif is_gate(cell):
            macro_clock = any(is_macro(instances[load][0]) for load, pin in loads.get(pins.get("GCLK"), [])
                              if pin in CLOCK_PINS)
            if not macro_clock:
                # a gate may feed the macro through one buffer beside its pin
                for load, pin in loads.get(pins.get("GCLK"), []):
                    if is_buffer(instances[load][0]):
                        out = instances[load][1].get("Y")
                        if any(is_macro(instances[l][0]) and p in CLOCK_PINS for l, p in loads.get(out, [])):
                            macro_clock = True
            classes[name] = "macro clock gate" if macro_clock else "clock gate"
        elif name in clock_cells:
            classes[name] = "clock buffer"
        elif is_flop(cell):
            source = drivers.get(pins.get("D"))
            classes[name] = "read register" if source and is_macro(instances[source][0]) else "flop"
        elif is_buffer(cell):
            kinds = load_kinds(name, {name})
            if kinds == {"macro"}:
                classes[name] = "macro input buf"
            elif kinds == {"scan"}:
                classes[name] = "scan path buf"
            else:
                classes[name] = "buffer"
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            classes[name] = "physical"
        elif cell.startswith(("XOR", "XNOR", "MAJ", "FA", "HA")):
            classes[name] = "arithmetic"
        elif re.match(r"(AO|OA|AOI|OAI)(2|3)\d\d", cell):
            classes[name] = "and-or"
        else:
            classes[name] = "logic"
    return classes


UNIT_PATTERNS = [
    ("capture", r"adc_capture/"),
    ("chirp", r"chirp/"),
    ("lo", r"lane\[\d\]\.lo/"),
    ("mixer", r"lane\[\d\]\.mixer/"),
    ("delay line", r"delay_line/"),
    ("filter", r"fir_mac/"),
    ("output", r"output_stage/"),
    ("register port", r"(ahb_slave|registers|request_channel|table_access|reset_sync)/"),
]


def unit_of(name, klass):
    if klass in ("clock buffer", "clock gate", "macro clock gate"):
        return "clock tree"
    for unit, pattern in UNIT_PATTERNS:
        if re.match(pattern, name):
            return unit
    return "top"


def table(title, groups, total):
    lines = [title, f"{'':<18} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}"]
    for key in sorted(groups, key=lambda k: -groups[k][1][3]):
        count, sums = groups[key]
        lines.append(f"{key:<18} {count:>7} {sums[0]*1e3:>9.3f} {sums[1]*1e3:>9.3f} {sums[2]*1e3:>8.3f} "
                     f"{sums[3]*1e3:>8.3f} {100*sums[3]/total:>5.1f}%")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("netlist", help="the final netlist that the power was computed on")
    parser.add_argument("--cross", action="store_true", help="also print unit by class")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    instances = read_netlist(args.netlist)
    classes = classify(instances)

    by_unit = defaultdict(lambda: [0, [0.0] * 4])
    by_class = defaultdict(lambda: [0, [0.0] * 4])
    cross = defaultdict(lambda: [0, [0.0] * 4])
    total = 0.0
    physical_only = 0
    for name, cell, values in rows:
        if name not in instances:
            # a netlist written without physical cells leaves out taps and fillers
            if not cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                fail(f"instance {name} of the power report is not in the netlist")
            physical_only += 1
            klass = "physical"
        elif instances[name][0] != cell:
            fail(f"instance {name} is {cell} in the power report and {instances[name][0]} in the netlist")
        else:
            klass = classes[name]
        unit = unit_of(name, klass)
        for group, key in ((by_unit, unit), (by_class, klass), (cross, f"{unit}: {klass}")):
            group[key][0] += 1
            for index in range(4):
                group[key][1][index] += values[index]
        total += values[3]
    missing = len(instances) - (len(rows) - physical_only)
    if missing:
        fail(f"{missing} netlist instances are not in the power report")

    print(f"total {total*1e3:.3f} mW over {len(rows)} instances (milliwatts below)")
    print("\n".join(table("by unit", by_unit, total)))
    print()
    print("\n".join(table("by class", by_class, total)))
    if args.cross:
        print()
        print("\n".join(table("by unit and class", cross, total)))


if __name__ == "__main__":
    main()
