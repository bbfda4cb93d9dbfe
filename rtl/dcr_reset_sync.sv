module dcr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic first_stage;
  logic second_stage;

  // both edges of the reset pass the two stages, since no scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  // bypass in test mode
  assign rst_out = test_mode ? ~rst_n_in : ~second_stage;

endmodule
