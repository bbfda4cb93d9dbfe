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
  output logic                  triangle,
  output logic                  load_start_freq,
  output logic [PHASE_BITS-1:0] rate_load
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

  assign reverse = trigger & triangle & second_trigger;

  // frequency keeps its recursion, rate loads the negated start rate
  assign load_start_freq = trigger & ~reverse;
  assign rate_load = reverse ? ~rate + 1'b1 : rate;

endmodule
