module triangle_delta
  import dcr_pkg::*;
(
  input  logic                  gclk,
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  run,
  input  logic                  trigger,
  input  logic                  ctrl_write,
  input  logic                  ctrl_wdata,
  input  logic [PHASE_BITS-1:0] rate,
  input  logic [PHASE_BITS-1:0] operand_c,
  input  logic [2:0]            freq_low,
  input  logic [2:0]            rate_low,
  output logic                  triangle,
  output logic                  select_b,
  output logic [PHASE_BITS-1:0] rate_in,
  output logic [PHASE_BITS-1:0] rate_next,
  output logic [2:0]            freq_next_low,
  output logic                  freq_carry,
  output logic [1:0]            phase_low,
  output logic                  lane2_low,
  output logic [1:0]            lane3_low
);

  logic second_trigger;
  logic reverse;

  // new control flops
  always_ff @(posedge clk) begin
    if (rst)
      triangle <= 1'b0;
    else if (ctrl_write)
      triangle <= ctrl_wdata;
  end

  always_ff @(posedge gclk) begin
    if (rst || !run || !triangle)
      second_trigger <= 1'b0;
    else if (trigger)
      second_trigger <= ~second_trigger;
  end

  assign reverse = trigger & second_trigger;

  // operand changes
  assign select_b = trigger & ~reverse;
  assign rate_in = rate ^ {PHASE_BITS{reverse}};
  assign rate_next = reverse ? ~rate + 1'b1 : operand_c;

  // constant corrections in the low bits that were constant zero in the base netlist
  assign {freq_carry, freq_next_low} = freq_low + {rate_low[0], reverse, reverse} + reverse;
  assign phase_low = {reverse, reverse};
  assign lane2_low = reverse;
  assign lane3_low = {reverse, reverse};

endmodule
