import argparse
import sys
import time
from pathlib import Path

from gate_sim import clock_periods_ns, masters_in, simulate, write_cell_models

# minimum reset lengths and reset levels from the Trumpeter-DCR interface, section Resets
SAMPLE_RESET_CYCLES = 16
SAMPLE_RESET_FABRIC_CYCLES = 4
FABRIC_RESET_CYCLES = 8
SAMPLE_OUTPUTS_FROM_EDGE = 3
FABRIC_OUTPUTS_FROM_EDGE = 1

BENCH = """`timescale 1ns/100fs
module reset_xcheck_bench;

  localparam real SAMPLE_HALF = {sample_half};
  localparam real FABRIC_HALF = {fabric_half};
  localparam int AFTER_RESET = {after_reset};

  logic clk_sample = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [47:0] adc_data = 48'd0;
  logic adc_trig = 1'b0;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  wire out_marker;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [15:0] scan_out;
  int sample_edges = 0;
  int fabric_edges = 0;
  int sample_released = 0;
  int fabric_released = 0;
  int problems = 0;

  dcr dut (
    .clk_sample(clk_sample), .rst_sample_n(rst_sample_n), .adc_data(adc_data), .adc_trig(adc_trig),
    .out_i(out_i), .out_q(out_q), .out_valid(out_valid), .out_marker(out_marker),
    .clk_fabric(clk_fabric), .rst_fabric_n(rst_fabric_n), .hsel(1'b0), .haddr(12'd0), .htrans(2'd0),
    .hwrite(1'b0), .hsize(3'd2), .hwdata(32'd0), .hready(1'b1), .hreadyout(hreadyout), .hresp(hresp),
    .hrdata(hrdata), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #(SAMPLE_HALF) clk_sample = ~clk_sample;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  // the ADC keeps sending words through the reset
  always @(posedge clk_sample) begin
    sample_edges <= sample_edges + 1;
    adc_data <= #(SAMPLE_HALF / 4) {{$urandom, $urandom}};
    adc_trig <= #(SAMPLE_HALF / 4) $urandom;
  end
  always @(posedge clk_fabric) begin
    fabric_edges <= fabric_edges + 1;
  end

  // the sample reset is released between edges, the fabric reset just after an edge
  initial begin
    wait (sample_edges >= {sample_cycles} && fabric_edges >= {sample_fabric_cycles});
    #(SAMPLE_HALF / 2);
    rst_sample_n = 1'b1;
    sample_released = sample_edges;
  end
  initial begin
    wait (fabric_edges >= {fabric_cycles});
    #(FABRIC_HALF / 5);
    rst_fabric_n = 1'b1;
    fabric_released = fabric_edges;
  end

  task automatic judge(input string name, input logic value, input logic expected, input string clock, input int edge_count);
    string kind;
    if (value !== expected) begin
      problems++;
      kind = (value === 1'bx || value === 1'bz) ? "unknown" : "wrong level";
      $display("problem %s %b %s after %s edge %0d", name, value, kind, clock, edge_count);
    end
  endtask

  // the power-up state, shown to confirm that the run starts from unknown flops
  initial begin
    @(negedge clk_sample);
    $display("power-up out_valid %b out_marker %b hreadyout %b hresp %b", out_valid, out_marker, hreadyout, hresp);
  end

  // outputs are judged between edges, from the edge at which the reset must have reached them
  always @(negedge clk_sample) begin
    if (sample_edges >= {sample_from}) begin
{sample_checks}
    end
  end
  always @(negedge clk_fabric) begin
    if (fabric_edges >= {fabric_from}) begin
{fabric_checks}
    end
  end

  initial begin
    wait (sample_released > 0 && fabric_released > 0);
    repeat (AFTER_RESET) @(posedge clk_sample);
    @(negedge clk_fabric);
    #(FABRIC_HALF / 2);
    $display("released sample %0d fabric %0d, checked to sample edge %0d fabric edge %0d, %0d problems",
             sample_released, fabric_released, sample_edges, fabric_edges, problems);
    $display("bench done");
    $finish;
  end

endmodule
"""

# output, level held from the reset until the first transfer or run, clock
OUTPUTS = {
    "out_valid": (0, "sample"),
    "out_marker": (0, "sample"),
    "hreadyout": (1, "fabric"),
    "hresp": (0, "fabric"),
}

parser = argparse.ArgumentParser(description="four-state check of the control outputs through both resets")
parser.add_argument("netlist")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--after", type=int, default=200, help="clk_sample cycles observed after both resets end")
parser.add_argument("--work", default=None)
arguments = parser.parse_args()
if not Path(arguments.netlist).is_file():
    raise SystemExit(f"FAIL  no netlist {arguments.netlist}")
start = time.time()

work = Path(arguments.work or f"build/dcr/reset_xcheck/{Path(arguments.netlist).stem}")
work.mkdir(parents=True, exist_ok=True)
periods = clock_periods_ns(arguments.sdc)
checks = {"sample": [], "fabric": []}
for name, (level, clock) in OUTPUTS.items():
    checks[clock].append(f'      judge("{name}", {name}, 1\'b{level}, "clk_{clock}", {clock}_edges);')
bench = BENCH.format(
    sample_half=periods["sample"] / 2, fabric_half=periods["fabric"] / 2, after_reset=arguments.after,
    sample_cycles=SAMPLE_RESET_CYCLES, sample_fabric_cycles=SAMPLE_RESET_FABRIC_CYCLES, fabric_cycles=FABRIC_RESET_CYCLES,
    sample_from=SAMPLE_OUTPUTS_FROM_EDGE, fabric_from=FABRIC_OUTPUTS_FROM_EDGE,
    sample_checks="\n".join(checks["sample"]), fabric_checks="\n".join(checks["fabric"]))
(work / "bench.sv").write_text(bench)
write_cell_models(masters_in(Path(arguments.netlist).read_text()), work / "cells.v")
output = simulate(work, "reset_xcheck_bench", [work / "bench.sv", arguments.netlist, work / "cells.v"])

problems = [line.split(maxsplit=2)[1:] for line in output.splitlines() if line.startswith("problem ")]
summary = [line for line in output.splitlines() if line.startswith("released")]
for name, (level, clock) in OUTPUTS.items():
    found = [text for output_name, text in problems if output_name == name]
    if found:
        print(f"FAIL  {name}: {len(found)} times not {level}, first {found[0]}")
    else:
        print(f"pass  {name}: {level} from clk_{clock} edge "
              f"{SAMPLE_OUTPUTS_FROM_EDGE if clock == 'sample' else FABRIC_OUTPUTS_FROM_EDGE} to the end")
print("\n".join(line for line in output.splitlines() if line.startswith("power-up")))
print(summary[0] if summary else "no summary line from the bench")
passed = bool(summary) and not problems and summary[0].endswith(" 0 problems")
print(f"reset check of {arguments.netlist}: {', '.join(OUTPUTS)} at {periods['sample']:g} and {periods['fabric']:g} ns, "
      f"{'pass' if passed else 'FAIL'}, {time.time() - start:.0f} s")
sys.exit(0 if passed else 1)
