module dcr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  // transparent while clk is low
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
