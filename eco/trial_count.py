#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "eco"
UNITS = ["dcr_chirp", "dcr_registers"]
LIMIT = 400

# the frequency register's load multiplexer takes a new select on all 48 bits
FREQ_BITS_REWIRED = 48
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def synthesize(unit, rtl_dir, out_file):
    env = dict(os.environ, UNIT=unit, RTL_DIR=str(rtl_dir), OUT_FILE=str(out_file), TMPDIR="/tmp")
    with open(out_file.with_suffix(".log"), "w") as log:
        subprocess.run(["yosys", "-c", "eco/trial_synth.tcl"], cwd=ROOT, env=env, stdout=log,
                       stderr=subprocess.STDOUT, check=True)


def read_cells(netlist):
    text = netlist.read_text()
    cells = []
    for found in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found.group(3)))
        cells.append((found.group(1), found.group(2), pins))
    if not cells:
        sys.exit(f"no cells read from {netlist}")
    return cells


# A cell's signature is its type and the signatures of what drives its inputs. Ports and flop outputs are named
# leaves, because registers keep their names, so a cell whose signature also occurs in the other netlist is reused.
def signatures(cells):
    driver = {}
    for cell in cells:
        for pin, net in cell[2].items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, pin)
    memo = {}

    def net_signature(net):
        if net not in driver:
            return ("port", net)
        cell, pin = driver[net]
        if cell[0].startswith(("DFF", "SDF", "ICG")):
            return ("register", net)
        return ("cell", cell_signature(cell), pin)

    def cell_signature(cell):
        key = cell[1]
        if key not in memo:
            memo[key] = None
            inputs = tuple(sorted((pin, net_signature(net)) for pin, net in cell[2].items() if pin not in OUTPUT_PINS))
            memo[key] = (cell[0], inputs)
        return memo[key]

    sys.setrecursionlimit(100000)
    result = []
    for cell in cells:
        if cell[0].startswith(("DFF", "SDF", "ICG")):
            output = next(net for pin, net in cell[2].items() if pin in OUTPUT_PINS)
            result.append(("register", output, cell_signature(cell)))
        else:
            result.append(cell_signature(cell))
    return result


def changed(base_cells, eco_cells):
    remaining = {}
    for signature in signatures(base_cells):
        remaining[signature] = remaining.get(signature, 0) + 1
    count = 0
    for signature in signatures(eco_cells):
        if remaining.get(signature, 0) > 0:
            remaining[signature] -= 1
        else:
            count += 1
    return count


def delta_cells():
    report = BUILD / "triangle_delta.txt"
    env = dict(os.environ, UNIT="triangle_delta", RTL_DIR=str(ROOT / "rtl"), UNIT_FILE=str(ROOT / "eco" / "triangle_delta.sv"),
               OUT_FILE=str(report), TMPDIR="/tmp")
    with open(report.with_suffix(".log"), "w") as log:
        subprocess.run(["yosys", "-c", "eco/trial_synth.tcl"], cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                       check=True)
    return read_cells(report.with_suffix(".v"))


def main():
    patched = BUILD / "rtl"
    if not (patched / "dcr_chirp.sv").is_file():
        sys.exit(f"no patched RTL in {patched}: run make eco_rtl")

    total = 0
    for unit in UNITS:
        base_report = BUILD / f"{unit}_base.txt"
        eco_report = BUILD / f"{unit}_eco.txt"
        synthesize(unit, ROOT / "rtl", base_report)
        synthesize(unit, patched, eco_report)
        base = read_cells(base_report.with_suffix(".v"))
        eco = read_cells(eco_report.with_suffix(".v"))
        count = changed(base, eco)
        flops = sum(1 for cell in eco if cell[0].startswith("DFF")) - sum(1 for cell in base if cell[0].startswith("DFF"))
        total += count
        print(f"{unit}: base {len(base)} cells, eco {len(eco)} cells, added or changed {count}, flops {flops:+d}")
    print(f"whole-unit resynthesis, added or changed: {total}")

    # the ECO itself patches the routed netlist: new cells from the delta, plus the base cells whose inputs it rewires
    added = delta_cells()
    rewired = FREQ_BITS_REWIRED
    estimate = len(added) + rewired
    print(f"delta logic: {len(added)} cells ({sum(1 for cell in added if cell[0].startswith('DFF'))} flops); "
          f"rewired base cells {rewired}; estimate {estimate} (limit {LIMIT})")
    return 0 if estimate <= LIMIT else 1


if __name__ == "__main__":
    sys.exit(main())
