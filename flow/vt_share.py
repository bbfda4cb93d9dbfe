import argparse
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser(description="threshold-voltage mix of a database or netlist, and the core utilization")
parser.add_argument("design", help="placed or final database (.odb), or a netlist (.v)")
parser.add_argument("--limit", type=float, default=None, help="largest SLVT fraction of the logic cells")
arguments = parser.parse_args()
design = Path(arguments.design)
if not design.exists():
    raise SystemExit(f"FAIL  no file {design}")

# a database is read inside openroad, whose python has the database module
if design.suffix == ".odb" and odb is None:
    command = ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]]
    result = subprocess.run(command, capture_output=True, text=True)
    print("\n".join(line for line in result.stdout.splitlines() if not line.startswith("[WARNING ORD-0039]")))
    if result.returncode != 0 and result.stderr.strip():
        print(result.stderr.strip()[-2000:])
    sys.exit(result.returncode)

limit = arguments.limit
if limit is None:
    match = re.search(r"^set max_slvt_fraction (\S+)", Path("flow/settings.tcl").read_text(), re.MULTILINE)
    if not match:
        raise SystemExit("FAIL  no max_slvt_fraction in flow/settings.tcl")
    limit = float(match.group(1))

# cell count and area of each master
masters = {}
core_area = None
if design.suffix == ".odb":
    database = odb.dbDatabase.create()
    odb.read_db(database, str(design))
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if name not in masters:
            area = master.getWidth() * master.getHeight() / units ** 2
            masters[name] = {"count": 0, "area": area, "type": master.getType(), "block": master.isBlock()}
        masters[name]["count"] += 1
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
else:
    sys.path.insert(0, str(Path(__file__).parent))
    from gate_sim import masters_in
    for name, count in masters_in(design.read_text()).items():
        masters[name] = {"count": count, "area": None, "type": None, "block": name.startswith("fakeram")}

# threshold voltage of the logic cells; taps, fillers and decaps are left out
counts = {flavor: 0 for flavor in FLAVORS.values()}
unknown = {}
physical = 0
macros = 0
for name, entry in masters.items():
    if entry["block"]:
        macros += entry["count"]
        continue
    match = re.match(r"^(\w+)_ASAP7_75t_(L|R|SL)$", name)
    if not match:
        unknown[name] = entry["count"]
    elif PHYSICAL_ONLY.match(match.group(1)) or entry["type"] in ("CORE_WELLTAP", "CORE_SPACER"):
        physical += entry["count"]
    else:
        counts[FLAVORS[match.group(2)]] += entry["count"]
cells = sum(counts.values())
failures = []
if cells == 0:
    failures.append("no logic cell found")
if unknown:
    failures.append(f"cells of no known flavor: {unknown}")
share = counts["SLVT"] / cells if cells else 1.0
if share > limit:
    failures.append(f"SLVT on {100 * share:.1f}% of logic cells, limit {100 * limit:.0f}%")

print(f"{design}: {cells} logic cells, {physical} taps and fillers, {macros} macros")
for flavor, count in counts.items():
    print(f"  {flavor:5s} {count:7d}  {100 * count / max(cells, 1):5.1f}%")
print(f"{'FAIL' if share > limit else 'pass'}  SLVT {100 * share:.1f}% of logic cells, limit {100 * limit:.0f}%")

# utilization: every cell, tap and macro over the core; fillers are left out
if core_area:
    used = sum(entry["area"] * entry["count"] for entry in masters.values() if entry["type"] != "CORE_SPACER")
    macro_area = sum(entry["area"] * entry["count"] for entry in masters.values() if entry["block"])
    print(f"utilization {100 * used / core_area:.1f}% ({used:.0f} of {core_area:.0f} um2, macros {macro_area:.0f} um2)")
else:
    print("utilization not measured: a netlist has no core")

for failure in failures:
    if not failure.startswith("SLVT"):
        print(f"FAIL  {failure}")
sys.exit(1 if failures else 0)
