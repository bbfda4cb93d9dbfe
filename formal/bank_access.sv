module bank_access
  import dcr_pkg::*;
(
  input logic                           clk,
  input logic                           rst,
  input logic                           run,
  input logic                           scan_en,
  input logic                           mix_valid,
  input logic                           mix_trig,
  input logic [LANES-1:0][MIX_BITS-1:0] mix_i,
  input logic [LANES-1:0][MIX_BITS-1:0] mix_q
);

  // start from reset, then leave every input free
  // the clock starts low, because the wrappers' checks sample at the falling edge and their registers are set only
  // by a rising one
  logic started = 1'b0;
  logic fallen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(negedge clk) begin
    fallen <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
      assume (!fallen);
    end
  end

  dcr_delay_line delay_line (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .scan_en    (scan_en),
    .mix_valid  (mix_valid),
    .mix_trig   (mix_trig),
    .mix_i      (mix_i),
    .mix_q      (mix_q),
    .coef_read  (),
    .coef_word  (),
    .tap_valid  (),
    .tap_first  (),
    .tap_last   (),
    .tap_marker (),
    .tap_newer  (),
    .tap_older  ()
  );

endmodule
