module dcr_lo
  import dcr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      run,
  input  logic                      scan_en,
  input  logic [PHASE_BITS-1:30]    lane_phase,
  input  logic                      tab_ce,
  input  logic                      tab_we,
  input  logic [7:0]                tab_addr,
  input  logic [31:0]               tab_wdata,
  output logic [31:0]               tab_rdata,
  output logic signed [LO_BITS-1:0] lo_cos,
  output logic signed [LO_BITS-1:0] lo_sin
);

  logic                      gclk;
  logic                      gate_enable;
  logic                      run_delayed;
  logic [1:0]                quadrant;
  logic [7:0]                index;
  logic [7:0]                fine;
  logic [1:0]                quadrant_delay [5];
  logic [7:0]                table_index;
  logic signed [8:0]         fine_offset;
  logic signed [14:0]        scaled_offset;
  logic signed [14:0]        scaled_offset_delayed;
  logic                      ram_ce;
  logic                      ram_we;
  logic [7:0]                ram_addr;
  logic [31:0]               ram_rdata;
  logic signed [15:0]        table_cos;
  logic signed [15:0]        table_sin;
  logic signed [7:0]         cos_high;
  logic signed [8:0]         cos_low;
  logic signed [7:0]         sin_high;
  logic signed [8:0]         sin_low;
  logic signed [15:0]        held_cos;
  logic signed [15:0]        held_sin;
  logic signed [22:0]        cos_high_product;
  logic signed [23:0]        cos_low_product;
  logic signed [22:0]        sin_high_product;
  logic signed [23:0]        sin_low_product;
  logic signed [30:0]        cos_product;
  logic signed [30:0]        sin_product;
  logic signed [8:0]         cos_correction;
  logic signed [8:0]         sin_correction;
  logic signed [LO_BITS-1:0] corrected_cos;
  logic signed [LO_BITS-1:0] corrected_sin;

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

  // quadrant fold
  assign quadrant = lane_phase[47:46];
  assign index = lane_phase[45:38];
  assign fine = lane_phase[37:30];

  always_ff @(posedge gclk) begin
    table_index <= quadrant[0] ? ~index : index;
    fine_offset <= quadrant[0] ? 9'd128 - {1'b0, fine} : {1'b0, fine} - 9'd128;
    quadrant_delay[0] <= quadrant;
  end

  always_ff @(posedge gclk) begin
    for (int k = 1; k < 5; k++)
      quadrant_delay[k] <= quadrant_delay[k-1];
  end

  // fine offset scale
  // 101 is 2pi/1024 scaled by 2^14, and the shift by 22 in the correction removes that scale and the 2^8 of the
  // fine offset
  always_ff @(posedge gclk) begin
    scaled_offset <= fine_offset * 101;
    scaled_offset_delayed <= scaled_offset;
  end

  // table macro
  // keep the macro and its input multiplexer on the ungated clock, because the register port loads and reads the
  // table while the idle gate is closed
  assign ram_ce = run ? 1'b1 : tab_ce;
  assign ram_we = run ? 1'b0 : tab_we;
  assign ram_addr = run ? table_index : tab_addr;

  dcr_sram_256x32 table_ram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (tab_wdata),
    .rdata   (ram_rdata)
  );

  assign tab_rdata = ram_rdata;

  // correction products, split at bit 8
  assign table_cos = ram_rdata[31:16];
  assign table_sin = ram_rdata[15:0];
  assign cos_high = table_cos[15:8];
  assign cos_low = {1'b0, table_cos[7:0]};
  assign sin_high = table_sin[15:8];
  assign sin_low = {1'b0, table_sin[7:0]};

  always_ff @(posedge gclk) begin
    cos_high_product <= scaled_offset_delayed * cos_high;
    cos_low_product <= scaled_offset_delayed * cos_low;
    sin_high_product <= scaled_offset_delayed * sin_high;
    sin_low_product <= scaled_offset_delayed * sin_low;
    held_cos <= table_cos;
    held_sin <= table_sin;
  end

  // first-order correction
  assign cos_product = (cos_high_product <<< 8) + cos_low_product;
  assign sin_product = (sin_high_product <<< 8) + sin_low_product;
  assign cos_correction = (sin_product + 31'sd2097152) >>> 22;
  assign sin_correction = (cos_product + 31'sd2097152) >>> 22;

  always_ff @(posedge gclk) begin
    corrected_cos <= held_cos - cos_correction;
    corrected_sin <= held_sin + sin_correction;
  end

  // quadrant sign
  always_ff @(posedge gclk) begin
    if (quadrant_delay[4][1] ^ quadrant_delay[4][0])
      lo_cos <= -corrected_cos;
    else
      lo_cos <= corrected_cos;
    if (quadrant_delay[4][1])
      lo_sin <= -corrected_sin;
    else
      lo_sin <= corrected_sin;
  end

endmodule
