"""Runs the project's own sign-off scripts after the sign-off command and sums them up.

Each script is a make target that exits non-zero on a miss. A miss is open when signoff/pending lists its key (a key
without a colon), else it fails the run. A script that cannot run counts as a miss. The logs go to build/signoff/own/.
"""
import argparse
import subprocess
import sys
import time
from pathlib import Path

# key, make target and its variables, what it judges; the base revision's scripts read build/dcr
CHECKS = [
    ("scan_flush", ["scan_flush"], "every chain of the final netlist shifts its pattern"),
    ("reset_xcheck", ["reset_xcheck"], "no control output unknown after reset, synthesized and final netlists (R4)"),
    ("vt_share", ["vt_share"], "SLVT share of the final database's logic cells against 32%, and its utilization"),
    ("floorplan", ["check_floorplan", "CHECK_DB=build/dcr/6_detail_place.odb"],
     "utilization of the placed core, keep-outs, pin sides, macro orientation, chains and layers"),
    ("clock_report", ["clock_report"], "skew, insertion delay and clock-tree slew in every mode at every corner"),
]

# the ECO revision's scripts read build/dcr_eco: its chains as the ECO stage left them, its own synthesis and final
# netlist, its database and parasitics
ECO = "build/dcr_eco"
ECO_CHECKS = [
    ("scan_flush", ["scan_flush", f"SIGNOFF_NETLIST={ECO}/final.v", f"SIGNOFF_CHAINS={ECO}/reports/scan_chains.txt",
                    f"OWN_WORK={ECO}"],
     "every chain of the ECO netlist, the two new flops in theirs, shifts its pattern"),
    ("reset_xcheck", ["reset_xcheck", f"RESET_NETLISTS={ECO}/1_synth.v {ECO}/final.v", f"OWN_WORK={ECO}"],
     "no control output unknown after reset, the ECO's synthesized and final netlists (R4)"),
    ("vt_share", ["vt_share", f"SIGNOFF_DB={ECO}/final.odb"],
     "SLVT share of the ECO database's logic cells against 32%, and its utilization"),
    ("clock_report", ["clock_report", f"CLOCK_DB={ECO}/final.odb", f"CLOCK_SPEF={ECO}/final.spef",
                      f"CLOCK_REPORTS={ECO}/reports"],
     "skew, insertion delay and clock-tree slew of the ECO database in every mode at every corner"),
]

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--pending", default="signoff/pending", help="list of open items")
parser.add_argument("--revision", choices=["base", "eco"], default="base", help="the revision whose files are read")
parser.add_argument("--out", default=None, help="folder for the scripts' logs (build/signoff/own or own_eco)")
parser.add_argument("--only", default=None, help="keys to run, with commas between them")
arguments = parser.parse_args()

pending_path = Path(arguments.pending)
if not pending_path.exists():
    raise SystemExit(f"FAIL  no pending list {pending_path}")
pending = {}
for line in pending_path.read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        key, _, reason = line.partition(" ")
        pending[key] = reason.strip()

checks = ECO_CHECKS if arguments.revision == "eco" else CHECKS
selected = checks
if arguments.only:
    keys = arguments.only.split(",")
    unknown = sorted(set(keys) - {key for key, _, _ in checks})
    if unknown:
        raise SystemExit(f"FAIL  unknown checks {unknown}")
    selected = [check for check in checks if check[0] in keys]

out = Path(arguments.out or ("build/signoff/own_eco" if arguments.revision == "eco" else "build/signoff/own"))
out.mkdir(parents=True, exist_ok=True)
summary = []
failed = False
for key, target, what in selected:
    log = out / f"{key}.log"
    start = time.time()
    with log.open("w") as stream:
        result = subprocess.run(["make", "--no-print-directory", *target], stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if result.returncode == 0:
        verdict = "PASS"
    elif key in pending:
        verdict = "OPEN"
    else:
        verdict = "FAIL"
        failed = True
    summary.append(f"{verdict:5} {key:13} {what}, {seconds:.0f} s, log {log}")
    if verdict != "PASS":
        tail = [line for line in log.read_text().splitlines() if line.strip()][-8:]
        summary.extend(f"        {line}" for line in tail)
        if verdict == "OPEN":
            summary.append(f"        [open: {pending[key]}]")

# a pending key that names no own check is a stale entry; limits_* keys stand for locked limits that misstate the
# requirements
stale = sorted(key for key in pending if ":" not in key and key not in {check[0] for check in CHECKS}
               and not key.startswith("limits_"))
for key in stale:
    summary.append(f"note  pending key {key} names no own check")

if failed:
    summary.append("OWN FAIL")
elif any(line.startswith("OPEN") for line in summary):
    summary.append("OWN OPEN")
else:
    summary.append("OWN PASS")
text = "\n".join(summary)
print(text)
(out / "summary.txt").write_text(text + "\n")
sys.exit(1 if failed else 0)
