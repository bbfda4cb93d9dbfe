module table_gates
  import dcr_pkg::*;
(
  input logic                                         clk,
  input logic                                         rst,
  input logic                                         run,
  input logic                                         scan_en,
  input logic                                         serve,
  input logic [8:0]                                   request_addr,
  input logic                                         request_write,
  input logic [31:0]                                  request_wdata,
  input logic [1:0]                                   lo_lane,
  input logic                                         write_one,
  input logic [LANES-1:0][PHASE_BITS-1:30]            lane_phase,
  input logic                                         coef_read,
  input logic [3:0]                                   coef_word,
  input logic                                         tap_valid,
  input logic                                         tap_first,
  input logic                                         tap_last,
  input logic                                         tap_marker,
  input logic [2*TAPS_PER_BRANCH-1:0][2*MIX_BITS-1:0] tap_newer,
  input logic [2*TAPS_PER_BRANCH-1:0][2*MIX_BITS-1:0] tap_older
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

  // register port side
  logic                            tab_ce;
  logic [LANES-1:0]                tab_we;
  logic [7:0]                      tab_addr;
  logic [31:0]                     tab_wdata;
  logic [LANES-1:0][31:0]          tab_rdata;
  logic [NUM_COEF_BANKS-1:0]       coef_ce;
  logic                            coef_we;
  logic [3:0]                      coef_addr;
  logic [63:0]                     coef_wdata;
  logic [NUM_COEF_BANKS-1:0][63:0] coef_rdata;

  dcr_table_access table_access (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .serve         (serve),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .lo_lane       (lo_lane),
    .write_one     (write_one),
    .table_done    (),
    .table_error   (),
    .table_rdata   (),
    .tab_ce        (tab_ce),
    .tab_we        (tab_we),
    .tab_addr      (tab_addr),
    .tab_wdata     (tab_wdata),
    .tab_rdata     (tab_rdata),
    .coef_ce       (coef_ce),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata)
  );

  // LO tables
  for (genvar j = 0; j < LANES; j++) begin : lane
    dcr_lo lo (
      .clk        (clk),
      .rst        (rst),
      .run        (run),
      .scan_en    (scan_en),
      .lane_phase (lane_phase[j]),
      .tab_ce     (tab_ce),
      .tab_we     (tab_we[j]),
      .tab_addr   (tab_addr),
      .tab_wdata  (tab_wdata),
      .tab_rdata  (tab_rdata[j]),
      .lo_cos     (),
      .lo_sin     ()
    );
  end

  // coefficient banks, the filter's datapath left open
  dcr_fir_mac fir_mac (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .coef_read     (coef_read),
    .coef_word     (coef_word),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .tap_marker    (tap_marker),
    .tap_newer     (tap_newer),
    .tap_older     (tap_older),
    .coef_ce       (coef_ce),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .filter_valid  (),
    .filter_marker (),
    .filter_i      (),
    .filter_q      ()
  );

  // no access lost
  // each macro's clock pin toggles a register of its own, so a clock edge that reached the macro shows as a
  // change of that register across the rising edge of clk
  logic [LANES-1:0]          table_edge;
  logic [LANES-1:0]          table_edge_before;
  logic                      table_asked;
  logic [NUM_COEF_BANKS-1:0] coef_edge;
  logic [NUM_COEF_BANKS-1:0] coef_edge_before;
  logic [NUM_COEF_BANKS-1:0] coef_asked;

  for (genvar j = 0; j < LANES; j++) begin : table_pin
    always_ff @(posedge lane[j].lo.table_ram.macro_clk) begin
      table_edge[j] <= ~table_edge[j];
    end

    table_served: assert property (
      @(negedge clk)
      !table_asked || table_edge[j] != table_edge_before[j]
    );
  end

  for (genvar p = 0; p < NUM_COEF_BANKS; p++) begin : coef_pin
    always_ff @(posedge fir_mac.coef_bank[p].memory.macro_clk) begin
      coef_edge[p] <= ~coef_edge[p];
    end

    coef_served: assert property (
      @(negedge clk)
      !coef_asked[p] || coef_edge[p] != coef_edge_before[p]
    );
  end

  always_ff @(posedge clk) begin
    table_asked <= tab_ce & ~run;
    coef_asked <= coef_ce & {NUM_COEF_BANKS{~run}};
    table_edge_before <= table_edge;
    coef_edge_before <= coef_edge;
  end

endmodule
