#!/usr/bin/env python3
import math
import os
import re
import sys
from pathlib import Path


def tcl_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    return values


def macro_size(lef):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text())
    return float(match.group(1)), float(match.group(2))


def site_size(lef, site):
    text = Path(lef).read_text()
    match = re.search(rf"SITE {site}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def synthesis_totals(report):
    text = Path(report).read_text()
    total = text[text.rindex("Count including submodules"):]
    cells = {}
    for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s+(\S+_ASAP7_75t_\w+|fakeram7_\w+)$", total, re.M):
        cells[name] = (int(count), float(area))
    return cells


def main():
    settings = tcl_settings("flow/settings.tcl")
    build = Path("build") / settings["design"]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    cells = synthesis_totals(build / "reports" / "synth_stat.txt")

    standard = {name: value for name, value in cells.items() if not name.startswith("fakeram7_")}
    cell_count = sum(count for count, _ in standard.values())
    cell_area = sum(area for _, area in standard.values())
    flops = sum(count for name, (count, _) in standard.items() if name.startswith("DFFHQN"))
    # every flop becomes its scan twin: SDFHx1 against DFFHQNx1
    scan_area = flops * (0.3645 - 0.2916)
    hold_area = float(settings["hold_buffer_allowance"])

    bank = macro_size(platform / "lef" / f"{settings['bank_master']}.lef")
    table = macro_size(platform / "lef" / f"{settings['table_master']}.lef")
    banks = cells.get(settings["bank_master"], (0, 0))[0]
    tables = cells.get(settings["table_master"], (0, 0))[0]
    macro_area = banks * bank[0] * bank[1] + tables * table[0] * table[1]

    utilization = float(settings["target_utilization"])
    ratio = float(settings["aspect_ratio"])
    channel = float(settings["macro_channel"])
    frontage = float(settings["register_port_frontage"])
    site_width, row_height = site_size(platform / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef", settings["site"])

    core_area = (cell_area + scan_area + hold_area + macro_area) / utilization
    row_macros = math.ceil(banks / 2)
    row_length = row_macros * bank[0] + (row_macros // 2) * channel
    table_pair = 2 * table[0] + channel
    min_width = table_pair + row_length + frontage
    width = max(math.sqrt(core_area * ratio), min_width)
    width = math.ceil(width / site_width) * site_width
    height = math.ceil(core_area / width / row_height) * row_height

    print(f"synthesized cells             {cell_count}")
    print(f"standard-cell area            {cell_area:9.1f} um2 ({flops} flops)")
    print(f"scan twins                    {scan_area:9.1f} um2")
    print(f"hold buffer allowance         {hold_area:9.1f} um2")
    print(f"macros                        {macro_area:9.1f} um2 ({banks} x {settings['bank_master']}, {tables} x {settings['table_master']})")
    print(f"core at {utilization:.0%}                  {core_area:9.1f} um2")
    print(f"narrowest core for the macros {min_width:9.2f} um (table pair {table_pair:.2f}, bank row {row_length:.2f}, register port {frontage:.2f})")
    binding = "macro rows" if width > math.sqrt(core_area * ratio) + site_width else "area"
    print(f"recommended core              {width:.3f} x {height:.3f} um ({width / height:.2f}:1, set by the {binding})")
    current = float(settings["core_width"]) * float(settings["core_height"])
    print(f"settings core                 {settings['core_width']} x {settings['core_height']} um, "
          f"{(cell_area + scan_area + hold_area + macro_area) / current:.1%} utilization")


if __name__ == "__main__":
    sys.exit(main())
