module dcr_mixer
  import dcr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          run,
  input  logic                          scan_en,
  input  logic signed [SAMPLE_BITS-1:0] sample,
  input  logic signed [LO_BITS-1:0]     lo_cos,
  input  logic signed [LO_BITS-1:0]     lo_sin,
  output logic signed [MIX_BITS-1:0]    mix_i,
  output logic signed [MIX_BITS-1:0]    mix_q
);

  localparam int HALF_BITS = SAMPLE_BITS / 2;
  localparam int PRODUCT_BITS = SAMPLE_BITS + LO_BITS;
  localparam int ROUNDED_BITS = MIX_BITS + 2;

  logic                                   gclk;
  logic                                   gate_enable;
  logic                                   run_delayed;
  logic signed [HALF_BITS-1:0]            sample_high;
  logic signed [HALF_BITS:0]              sample_low;
  logic signed [LO_BITS+HALF_BITS-1:0]    cos_high_product;
  logic signed [LO_BITS+HALF_BITS:0]      cos_low_product;
  logic signed [LO_BITS+HALF_BITS-1:0]    sin_high_product;
  logic signed [LO_BITS+HALF_BITS:0]      sin_low_product;
  logic signed [PRODUCT_BITS-1:0]         cos_product;
  logic signed [PRODUCT_BITS-1:0]         sin_product;
  logic signed [ROUNDED_BITS-1:0]         rounded_i;
  logic signed [ROUNDED_BITS-1:0]         rounded_q;

  function automatic logic signed [MIX_BITS-1:0] saturate(input logic signed [ROUNDED_BITS-1:0] value);
    if (value > 32767)
      return 16'sh7fff;
    else if (value < -32768)
      return 16'sh8000;
    else
      return value[MIX_BITS-1:0];
  endfunction

  // idle gate
  always_ff @(posedge clk) begin
    if (rst)
      run_delayed <= 1'b0;
    else
      run_delayed <= run;
  end

  assign gate_enable = run | run_delayed | rst;

  dcr_clock_gate idle_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // partial products, split at bit 6
  assign sample_high = sample[SAMPLE_BITS-1:HALF_BITS];
  assign sample_low = {1'b0, sample[HALF_BITS-1:0]};

  always_ff @(posedge gclk) begin
    cos_high_product <= sample_high * lo_cos;
    cos_low_product <= sample_low * lo_cos;
    sin_high_product <= sample_high * lo_sin;
    sin_low_product <= sample_low * lo_sin;
  end

  // sum and round, q takes the conjugate
  assign cos_product = (cos_high_product <<< HALF_BITS) + cos_low_product;
  assign sin_product = (sin_high_product <<< HALF_BITS) + sin_low_product;

  always_ff @(posedge gclk) begin
    rounded_i <= (cos_product + 1024) >>> 11;
    rounded_q <= (1024 - sin_product) >>> 11;
  end

  // saturate
  always_ff @(posedge gclk) begin
    mix_i <= saturate(rounded_i);
    mix_q <= saturate(rounded_q);
  end

endmodule
