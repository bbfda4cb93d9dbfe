module dcr_fir_mac
  import dcr_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           run,
  input  logic                                           scan_en,
  input  logic                                           coef_read,
  input  logic [3:0]                                     coef_word,
  input  logic                                           tap_valid,
  input  logic                                           tap_first,
  input  logic                                           tap_last,
  input  logic                                           tap_marker,
  input  logic [2*TAPS_PER_BRANCH-1:0][2*MIX_BITS-1:0]   tap_newer,
  input  logic [2*TAPS_PER_BRANCH-1:0][2*MIX_BITS-1:0]   tap_older,
  input  logic [NUM_COEF_BANKS-1:0]                      coef_ce,
  input  logic                                           coef_we,
  input  logic [3:0]                                     coef_addr,
  input  logic [4*COEF_BITS-1:0]                         coef_wdata,
  output logic [NUM_COEF_BANKS-1:0][4*COEF_BITS-1:0]     coef_rdata,
  output logic                                           filter_valid,
  output logic                                           filter_marker,
  output logic [ACC_BITS-1:0]                            filter_i,
  output logic [ACC_BITS-1:0]                            filter_q
);

  localparam int PRODUCTS = 2 * TAPS_PER_BRANCH;
  localparam int SUM_BITS = MIX_BITS + 1;
  localparam int PART_BITS = SUM_BITS + 8;
  localparam int PRODUCT_BITS = SUM_BITS + COEF_BITS;
  localparam int TREE_BITS = PRODUCT_BITS + 4;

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

  // coefficient banks
  // the register port owns the bank pins while run is low. write data needs no multiplexer because the filter
  // never writes
  for (genvar j = 0; j < NUM_COEF_BANKS; j++) begin : coef_bank
    logic       ce;
    logic       we;
    logic [3:0] addr;

    assign ce = run ? coef_read : coef_ce[j];
    assign we = run ? 1'b0 : coef_we;
    assign addr = run ? coef_word : coef_addr;

    dcr_sram_128x64 memory (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    ({3'b000, addr}),
      .wdata   (coef_wdata),
      .rdata   (coef_rdata[j])
    );
  end

  // arithmetic helpers
  function automatic logic [SUM_BITS-1:0] pre_add(
    input logic signed [MIX_BITS-1:0] newer,
    input logic signed [MIX_BITS-1:0] older
  );
    logic signed [SUM_BITS-1:0] sum;
    sum = newer + older;
    return sum;
  endfunction

  function automatic logic [PART_BITS-1:0] multiply_high(
    input logic signed [SUM_BITS-1:0] sum,
    input logic signed [7:0]          factor
  );
    logic signed [PART_BITS-1:0] part;
    part = sum * factor;
    return part;
  endfunction

  function automatic logic [PART_BITS-1:0] multiply_low(
    input logic signed [SUM_BITS-1:0] sum,
    input logic [7:0]                 factor
  );
    logic signed [8:0]           positive;
    logic signed [PART_BITS-1:0] part;
    positive = {1'b0, factor};
    part = sum * positive;
    return part;
  endfunction

  function automatic logic [PRODUCT_BITS-1:0] combine(
    input logic signed [PART_BITS-1:0] high,
    input logic signed [PART_BITS-1:0] low
  );
    logic signed [PRODUCT_BITS-1:0] shifted;
    logic signed [PRODUCT_BITS-1:0] product;
    shifted = {high, 8'd0};
    product = shifted + PRODUCT_BITS'(low);
    return product;
  endfunction

  function automatic logic [TREE_BITS-1:0] extend_product(input logic signed [PRODUCT_BITS-1:0] product);
    logic signed [TREE_BITS-1:0] extended;
    extended = TREE_BITS'(product);
    return extended;
  endfunction

  function automatic logic [ACC_BITS-1:0] extend_tree(input logic signed [TREE_BITS-1:0] tree);
    logic signed [ACC_BITS-1:0] extended;
    extended = ACC_BITS'(tree);
    return extended;
  endfunction

  // control pipeline
  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic sum_marker;
  logic part_valid;
  logic part_first;
  logic part_last;
  logic part_marker;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_marker;
  logic tree_valid;
  logic tree_first;
  logic tree_last;
  logic tree_marker;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_marker <= 1'b0;
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_last <= 1'b0;
      part_marker <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_marker <= 1'b0;
      tree_valid <= 1'b0;
      tree_first <= 1'b0;
      tree_last <= 1'b0;
      tree_marker <= 1'b0;
    end else begin
      sum_valid <= tap_valid;
      sum_first <= tap_first;
      sum_last <= tap_last;
      sum_marker <= tap_marker;
      part_valid <= sum_valid;
      part_first <= sum_first;
      part_last <= sum_last;
      part_marker <= sum_marker;
      product_valid <= part_valid;
      product_first <= part_first;
      product_last <= part_last;
      product_marker <= part_marker;
      tree_valid <= product_valid;
      tree_first <= product_first;
      tree_last <= product_last;
      tree_marker <= product_marker;
    end
  end

  // coefficient lanes
  // lane k of the read words is the coefficient of operand lane k. the middle bank of an odd tap count fills only
  // its lanes 0 and 1, which are the last two operand lanes
  logic [NUM_COEF_BANKS*4-1:0][COEF_BITS-1:0] coef_lane;
  logic [PRODUCTS-1:0][PRODUCT_BITS-1:0]      product_i;
  logic [PRODUCTS-1:0][PRODUCT_BITS-1:0]      product_q;

  assign coef_lane = coef_rdata;

  for (genvar k = 0; k < PRODUCTS; k++) begin : lane
    logic [SUM_BITS-1:0]     sum_i;
    logic [SUM_BITS-1:0]     sum_q;
    logic [COEF_BITS-1:0]    coef;
    logic [PART_BITS-1:0]    part_high_i;
    logic [PART_BITS-1:0]    part_low_i;
    logic [PART_BITS-1:0]    part_high_q;
    logic [PART_BITS-1:0]    part_low_q;
    logic [PRODUCT_BITS-1:0] full_i;
    logic [PRODUCT_BITS-1:0] full_q;

    // symmetric pre-add
    always_ff @(posedge gated_clk) begin
      sum_i <= pre_add(tap_newer[k][MIX_BITS-1:0], tap_older[k][MIX_BITS-1:0]);
      sum_q <= pre_add(tap_newer[k][2*MIX_BITS-1:MIX_BITS], tap_older[k][2*MIX_BITS-1:MIX_BITS]);
    end

    // coefficient register beside the multipliers
    always_ff @(posedge gated_clk) begin
      coef <= coef_lane[k];
    end

    // multiplier, first stage
    always_ff @(posedge gated_clk) begin
      part_high_i <= multiply_high(sum_i, coef[COEF_BITS-1:8]);
      part_low_i <= multiply_low(sum_i, coef[7:0]);
      part_high_q <= multiply_high(sum_q, coef[COEF_BITS-1:8]);
      part_low_q <= multiply_low(sum_q, coef[7:0]);
    end

    // multiplier, second stage
    always_ff @(posedge gated_clk) begin
      full_i <= combine(part_high_i, part_low_i);
      full_q <= combine(part_high_q, part_low_q);
    end

    assign product_i[k] = full_i;
    assign product_q[k] = full_q;
  end

  // adder trees
  logic [TREE_BITS-1:0] tree_sum_i;
  logic [TREE_BITS-1:0] tree_sum_q;
  logic [TREE_BITS-1:0] tree_i;
  logic [TREE_BITS-1:0] tree_q;

  always_comb begin
    tree_sum_i = '0;
    tree_sum_q = '0;
    for (int k = 0; k < PRODUCTS; k++) begin
      tree_sum_i = tree_sum_i + extend_product(product_i[k]);
      tree_sum_q = tree_sum_q + extend_product(product_q[k]);
    end
  end

  always_ff @(posedge gated_clk) begin
    tree_i <= tree_sum_i;
    tree_q <= tree_sum_q;
  end

  // accumulators, wrapping modulo 2^40
  always_ff @(posedge gated_clk) begin
    if (tree_valid) begin
      if (tree_first) begin
        filter_i <= extend_tree(tree_i);
        filter_q <= extend_tree(tree_q);
      end else begin
        filter_i <= filter_i + extend_tree(tree_i);
        filter_q <= filter_q + extend_tree(tree_q);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      filter_valid <= 1'b0;
      filter_marker <= 1'b0;
    end else begin
      filter_valid <= tree_valid & tree_last;
      filter_marker <= tree_valid & tree_last & tree_marker;
    end
  end

endmodule
