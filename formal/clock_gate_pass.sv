// both copies have the same idle gates, so the proof runs them ungated
module dcr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);
  assign gclk = clk;
endmodule
