module dcr_table_access
  import dcr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 run,
  input  logic                                 serve,
  input  logic [8:0]                           request_addr,
  input  logic                                 request_write,
  input  logic [31:0]                          request_wdata,
  input  logic [1:0]                           lo_lane,
  input  logic                                 write_one,
  output logic                                 table_done,
  output logic                                 table_error,
  output logic [31:0]                          table_rdata,
  output logic                                 tab_ce,
  output logic [LANES-1:0]                     tab_we,
  output logic [7:0]                           tab_addr,
  output logic [31:0]                          tab_wdata,
  input  logic [LANES-1:0][31:0]               tab_rdata,
  output logic [NUM_COEF_BANKS-1:0]            coef_ce,
  output logic                                 coef_we,
  output logic [3:0]                           coef_addr,
  output logic [63:0]                          coef_wdata,
  input  logic [NUM_COEF_BANKS-1:0][63:0]      coef_rdata
);

  logic                              table_select;
  logic                              coef_select;
  logic                              table_start;
  logic                              coef_start;
  logic                              table_write;
  logic [1:0]                        bank;
  logic [3:0]                        word;
  logic [1:0]                        lane;
  logic [LANES-1:0]                  keep;
  logic [LANES-1:0]                  coef_keep;
  logic [2:0]                        read_stage;
  logic                              read_coef;
  logic                              read_write;
  logic [1:0]                        coef_bank;
  logic [1:0]                        coef_lane;
  logic                              coef_merge;
  logic [LANES-1:0][COEF_BITS-1:0]   coef_word;
  logic [LANES-1:0][COEF_BITS-1:0]   coef_merged;
  logic [COEF_BITS-1:0]              coef_value;

  // decode
  // the slave forwards only mapped words. LO table words have address bit 8 set, and coefficient words lie between
  // the register window and the table
  assign table_select = serve & request_addr[8];
  assign coef_select = serve & ~request_addr[8] & (request_addr[7:6] != 2'd0);
  assign table_error = (table_select | coef_select) & run;
  assign table_start = table_select & ~run;
  assign coef_start = coef_select & ~run;
  assign table_write = table_start & request_write;

  // coefficient position
  // bank p holds h[64p + 4c + l] in lane l of word c. the middle bank of an odd size holds two per word and zero in
  // lanes 2 and 3, which a write of that bank clears
  assign bank = request_addr[7:6] - 2'd1;

  if (TAPS_PER_BRANCH % 2 == 1) begin : odd_size
    logic middle;

    assign middle = bank == 2'(NUM_COEF_BANKS - 1);
    assign word = middle ? request_addr[4:1] : request_addr[5:2];
    assign lane = middle ? {1'b0, request_addr[0]} : request_addr[1:0];
    assign keep = middle ? 4'b0011 : 4'b1111;
  end else begin : even_size
    assign word = request_addr[5:2];
    assign lane = request_addr[1:0];
    assign keep = 4'b1111;
  end

  // read wait, three cycles after serve
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], (table_start & ~request_write) | coef_start};
    end
  end

  always_ff @(posedge clk) begin
    if (table_start || coef_start) begin
      read_coef <= coef_start;
      read_write <= request_write;
      coef_bank <= bank;
      coef_lane <= lane;
      coef_keep <= keep;
    end
  end

  assign table_done = table_error | table_write | read_stage[2];
  assign coef_merge = read_stage[2] & read_coef & read_write;

  // LO table port
  always_ff @(posedge clk) begin
    if (rst) begin
      tab_ce <= 1'b0;
      tab_we <= '0;
    end else begin
      tab_ce <= table_start;
      tab_we <= '0;
      if (table_write) begin
        tab_we <= write_one ? LANES'(1) << lo_lane : '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_start) begin
      tab_addr <= request_addr[7:0];
      tab_wdata <= request_wdata;
    end
  end

  // coefficient port
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ce <= '0;
      coef_we <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_COEF_BANKS; p++) begin
        coef_ce[p] <= (coef_start && 32'(bank) == p) || (coef_merge && 32'(coef_bank) == p);
      end
      coef_we <= coef_merge;
    end
  end

  // the new value waits in every lane of the write data during the read half, which ignores it
  always_ff @(posedge clk) begin
    if (coef_start) begin
      coef_addr <= word;
      coef_wdata <= {LANES{request_wdata[COEF_BITS-1:0]}};
    end else if (coef_merge) begin
      coef_wdata <= coef_merged;
    end
  end

  // read-modify-write merge
  always_comb begin
    coef_word = coef_rdata[0];
    for (int p = 1; p < NUM_COEF_BANKS; p++) begin
      if (32'(coef_bank) == p) begin
        coef_word = coef_rdata[p];
      end
    end
  end

  assign coef_value = coef_wdata[COEF_BITS-1:0];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (32'(coef_lane) == l) begin
        coef_merged[l] = coef_value;
      end else begin
        coef_merged[l] = coef_word[l] & {COEF_BITS{coef_keep[l]}};
      end
    end
  end

  // read data
  always_comb begin
    if (read_coef) begin
      table_rdata = {16'd0, coef_word[coef_lane]};
    end else begin
      table_rdata = tab_rdata[lo_lane];
    end
  end

endmodule
