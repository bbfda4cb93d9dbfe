module dcr_output
  import dcr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                run,
  input  logic                scan_en,
  input  logic [4:0]          out_shift,
  input  logic                filter_valid,
  input  logic                filter_marker,
  input  logic [ACC_BITS-1:0] filter_i,
  input  logic [ACC_BITS-1:0] filter_q,
  output logic [15:0]         out_i,
  output logic [15:0]         out_q,
  output logic                out_valid,
  output logic                out_marker,
  output logic                sat_set
);

  localparam int SCALED_BITS = ACC_BITS + 1;

  // idle gate
  logic run_delayed;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_delayed <= 1'b0;
    end else begin
      run_delayed <= run;
    end
  end

  assign gate_enable = run | run_delayed | rst;

  dcr_clock_gate idle_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  logic clear;

  assign clear = rst | ~run;

  // valid and marker
  logic scaled_valid;
  logic scaled_marker;
  logic rounded_valid;
  logic rounded_marker;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      scaled_valid <= 1'b0;
      scaled_marker <= 1'b0;
      rounded_valid <= 1'b0;
      rounded_marker <= 1'b0;
    end else begin
      scaled_valid <= filter_valid;
      scaled_marker <= filter_marker;
      rounded_valid <= scaled_valid;
      rounded_marker <= scaled_marker;
    end
  end

  // shift
  // the value keeps one bit below the shift point, and the rounding step adds one and drops that bit. with a shift
  // of zero the extra bit is zero and the sum truncates back to the input
  function automatic logic [SCALED_BITS-1:0] scale(
    input logic [ACC_BITS-1:0] value,
    input logic [4:0]          shift
  );
    logic signed [SCALED_BITS-1:0] doubled;
    doubled = {value, 1'b0};
    return doubled >>> shift;
  endfunction

  logic [SCALED_BITS-1:0] scaled_i;
  logic [SCALED_BITS-1:0] scaled_q;

  always_ff @(posedge gated_clk) begin
    if (filter_valid) begin
      scaled_i <= scale(filter_i, out_shift);
      scaled_q <= scale(filter_q, out_shift);
    end
  end

  // round half up and range check
  logic [SCALED_BITS-1:0] incremented_i;
  logic [SCALED_BITS-1:0] incremented_q;
  logic [ACC_BITS-1:0]    rounded_i;
  logic [ACC_BITS-1:0]    rounded_q;
  logic [15:0]            value_i;
  logic [15:0]            value_q;
  logic                   high_i;
  logic                   high_q;
  logic                   low_i;
  logic                   low_q;

  assign incremented_i = scaled_i + 1'b1;
  assign incremented_q = scaled_q + 1'b1;
  assign rounded_i = incremented_i[SCALED_BITS-1:1];
  assign rounded_q = incremented_q[SCALED_BITS-1:1];

  always_ff @(posedge gated_clk) begin
    if (scaled_valid) begin
      value_i <= rounded_i[15:0];
      value_q <= rounded_q[15:0];
      high_i <= ~rounded_i[ACC_BITS-1] & (rounded_i[ACC_BITS-1:15] != '0);
      high_q <= ~rounded_q[ACC_BITS-1] & (rounded_q[ACC_BITS-1:15] != '0);
      low_i <= rounded_i[ACC_BITS-1] & (rounded_i[ACC_BITS-1:15] != '1);
      low_q <= rounded_q[ACC_BITS-1] & (rounded_q[ACC_BITS-1:15] != '1);
    end
  end

  // saturate and drive the port
  logic deliver;

  assign deliver = rounded_valid & ~clear;

  always_ff @(posedge gated_clk) begin
    if (deliver) begin
      if (high_i) begin
        out_i <= 16'h7fff;
      end else if (low_i) begin
        out_i <= 16'h8000;
      end else begin
        out_i <= value_i;
      end
      if (high_q) begin
        out_q <= 16'h7fff;
      end else if (low_q) begin
        out_q <= 16'h8000;
      end else begin
        out_q <= value_q;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      sat_set <= 1'b0;
    end else begin
      out_valid <= rounded_valid;
      out_marker <= rounded_valid & rounded_marker;
      sat_set <= rounded_valid & (high_i | low_i | high_q | low_q);
    end
  end

endmodule
