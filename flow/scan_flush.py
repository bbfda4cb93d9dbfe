import argparse
import random
import re
import sys
import time
from pathlib import Path

from gate_sim import clock_periods_ns, masters_in, simulate, write_cell_models

CHAINS = 16
FABRIC_CHAIN = 15

BENCH = """`timescale 1ns/1ps
module scan_flush_bench;

  localparam int CYCLES = {cycles};
  localparam real HALF_PERIOD = {half_period};

  logic clk_sample = 1'b0;
  logic clk_fabric = 1'b0;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic [15:0] stimulus [CYCLES + 1];

  dcr dut (
    .clk_sample(clk_sample), .rst_sample_n(1'b1), .adc_data(48'd0), .adc_trig(1'b0),
    .out_i(), .out_q(), .out_valid(), .out_marker(),
    .clk_fabric(clk_fabric), .rst_fabric_n(1'b1), .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0),
    .hsize(3'd0), .hwdata(32'd0), .hready(1'b1), .hreadyout(), .hresp(), .hrdata(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    $readmemh("{stimulus}", stimulus);
    scan_in = stimulus[0];
  end

  // the fabric clock runs at the same period with its own phase
  always #(HALF_PERIOD) clk_sample = ~clk_sample;
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) clk_fabric = ~clk_fabric;
  end

  // each domain reads its outputs and drives its next inputs at its falling edge
  initial begin
    for (int k = 1; k <= CYCLES; k++) begin
      @(negedge clk_sample);
      $display("sample %0d %b", k, scan_out[14:0]);
      scan_in[14:0] = stimulus[k][14:0];
    end
  end
  initial begin
    for (int k = 1; k <= CYCLES; k++) begin
      @(negedge clk_fabric);
      $display("fabric %0d %b", k, scan_out[15]);
      scan_in[15] = stimulus[k][15];
    end
    #(4 * HALF_PERIOD);
    $display("bench done");
    $finish;
  end

endmodule
"""


def read_chains(report):
    chains = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
parser.add_argument("netlist")
parser.add_argument("--chains", default="build/dcr/reports/scan_chains.txt", help="chain report of the stitching step")
parser.add_argument("--sdc", default="constraints/shift.sdc")
parser.add_argument("--pattern", type=int, default=128, help="bits observed at each output")
parser.add_argument("--work", default="build/dcr/scan_flush")
arguments = parser.parse_args()
if not Path(arguments.netlist).is_file():
    raise SystemExit(f"FAIL  no netlist {arguments.netlist}")
start = time.time()
failures = []

chains = read_chains(arguments.chains)
if sorted(chains) != list(range(CHAINS)):
    raise SystemExit(f"FAIL  {arguments.chains} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
for chain, (clock, length) in chains.items():
    wanted = "clk_fabric" if chain == FABRIC_CHAIN else "clk_sample"
    if clock != wanted:
        failures.append(f"chain {chain} is on {clock}, not {wanted}")

# every scan flop of the netlist must lie on some chain
netlist_text = Path(arguments.netlist).read_text()
masters = masters_in(netlist_text)
scan_flops = sum(count for master, count in masters.items() if master.startswith("SDFH"))
chained = sum(length for _, length in chains.values())
if scan_flops != chained:
    failures.append(f"netlist has {scan_flops} scan flops, the chains hold {chained}")

# stimulus
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
longest = max(length for _, length in chains.values())
cycles = longest + arguments.pattern
generators = [random.Random(chain) for chain in range(CHAINS)]
bits = [[generators[chain].getrandbits(1) for _ in range(cycles + 1)] for chain in range(CHAINS)]
with open(work / "stimulus.hex", "w") as stimulus:
    for k in range(cycles + 1):
        stimulus.write(f"{sum(bits[chain][k] << chain for chain in range(CHAINS)):04x}\n")

# build and run
periods = clock_periods_ns(arguments.sdc)
if periods["sample"] != periods["fabric"]:
    raise SystemExit(f"FAIL  {arguments.sdc} shifts the two clocks at different periods: {periods}")
period = periods["sample"]
(work / "bench.sv").write_text(BENCH.format(cycles=cycles, half_period=period / 2,
                                            stimulus=(work / "stimulus.hex").resolve()))
write_cell_models(masters, work / "cells.v")
output = simulate(work, "scan_flush_bench", [work / "bench.sv", arguments.netlist, work / "cells.v"])

observed = {"sample": {}, "fabric": {}}
for line in output.splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] in observed:
        observed[fields[0]][int(fields[1])] = fields[2]

# after edge k a chain of n inverting flops shows the bit applied before edge k - n + 1, inverted when n is odd
for chain in range(CHAINS):
    clock, length = chains[chain]
    domain = "fabric" if chain == FABRIC_CHAIN else "sample"
    mismatches = []
    for k in range(length, cycles + 1):
        values = observed[domain].get(k)
        if values is None:
            mismatches.append((k, "none", "-"))
            continue
        value = values[-1 - chain] if domain == "sample" else values
        expected = str(bits[chain][k - length] ^ (length & 1))
        if value != expected:
            mismatches.append((k, value, expected))
    checked = cycles + 1 - length
    if mismatches:
        k, value, expected = mismatches[0]
        failures.append(f"chain {chain} on {clock}, {length} flops: {len(mismatches)} of {checked} bits wrong, "
                        f"first after edge {k} ({value}, expected {expected})")
    else:
        print(f"pass  chain {chain:2d} on {clock}, {length} flops: {checked} bits shifted, "
              f"{'inverted' if length & 1 else 'not inverted'}")

for failure in failures:
    print(f"FAIL  {failure}")
print(f"scan flush of {arguments.netlist}: {CHAINS} chains, {chained} flops, {cycles} shift cycles at {period:g} ns, "
      f"{len(failures)} failures, {time.time() - start:.0f} s")
sys.exit(1 if failures else 0)
