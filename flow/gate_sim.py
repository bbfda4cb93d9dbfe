import os
import re
import subprocess
from pathlib import Path

PLATFORM_MODELS = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"

# clock gates take the latch of the RTL wrapper, and the macros the project's models, since the kit's
# fakeram models merge a write into the old word
CLOCK_GATE_MODEL = Path("tb/models/clock_gate_cell.v")
MACRO_MODELS = {
    "fakeram7_128x64": Path("tb/models/fakeram7_128x64.sv"),
    "fakeram7_256x32": Path("tb/models/fakeram7_256x32.sv"),
}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.MULTILINE)


# cells and macros that a netlist instantiates, without the modules that it defines itself
def masters_in(netlist_text):
    defined = set(re.findall(r"^\s*module\s+([^\s(;]+)", netlist_text, re.MULTILINE))
    counts = {}
    for master, _ in INSTANCE.findall(netlist_text):
        if master in defined or master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def platform_modules():
    modules = {}
    primitives = {}
    for path in sorted(PLATFORM_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.MULTILINE | re.DOTALL):
            primitives[match.group(1)] = match.group(0)
    if not modules:
        raise SystemExit(f"no cell models found in {PLATFORM_MODELS}")
    return modules, primitives


# the kit's models take their inputs through the delayed nets of $setuphold, which are tied straight
# to the pins here so that the timing checks, which a zero-delay run cannot use, can be dropped
def without_timing(body):
    delayed = []
    for declaration in re.findall(r"wire\s+([^;]*delayed_[^;]*);", body):
        delayed += [name.strip() for name in declaration.split(",") if name.strip().startswith("delayed_")]
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", body, flags=re.MULTILINE | re.DOTALL)
    assigns = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed)
    return body.replace("\nendmodule", "\n" + assigns + "endmodule")


# a flop or latch drives its output 5 ps after its clock, since in a zero-delay run a register behind more clock
# buffers than its neighbour would otherwise take the neighbour's new value in the same edge
def clock_to_output(body):
    if not re.search(r"\baltos_(dff|latch)", body):
        return body
    delayed, count = re.subn(r"^(\s*)buf \((Q|QN)\b", r"\1buf #0.005 (\2", body, flags=re.MULTILINE)
    if count == 0:
        raise SystemExit("a register model drives no Q or QN through a buffer")
    return delayed


def write_cell_models(masters, path):
    modules, primitives = platform_modules()
    parts = ["`timescale 1ns/1ps\n"]
    parts += [text + "\n" for text in primitives.values()]
    parts.append(CLOCK_GATE_MODEL.read_text())
    for master in sorted(masters):
        if master in MACRO_MODELS:
            parts.append(MACRO_MODELS[master].read_text())
            continue
        match = FLAVOR.match(master)
        if not match:
            raise SystemExit(f"no model for {master}")
        base = match.group(1)
        if PHYSICAL_ONLY.match(base):
            parts.append(f"module {master};\nendmodule\n")
        elif base.startswith("ICG"):
            parts.append(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                         f"  clock_gate_cell gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
        elif base in modules:
            text = modules[base].replace(f"module {base}_ASAP7_75t_R", f"module {master}", 1)
            parts.append(clock_to_output(without_timing(text)) + "\n")
        else:
            raise SystemExit(f"no model for {master}")
    Path(path).write_text("\n".join(parts))


def clock_periods_ns(sdc):
    text = Path(sdc).read_text()
    periods = {name: float(value) / 1000 for name, value in re.findall(r"^set (sample|fabric)_period (\S+)", text, re.MULTILINE)}
    if set(periods) != {"sample", "fabric"}:
        raise SystemExit(f"{sdc} does not set both clock periods")
    return periods


# icarus, since the kit's flops are primitives with tables, which verilator does not take
def simulate(work, top, sources):
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(work / "bench.vvp"), "-s", top, *map(str, sources)],
                              capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        raise SystemExit(f"FAIL  the bench does not compile, see {work / 'compile.log'}")
    run = subprocess.run(["vvp", "-n", str(work / "bench.vvp")], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "bench done" not in run.stdout:
        raise SystemExit(f"FAIL  the simulation did not finish, see {work / 'run.log'}")
    return run.stdout
