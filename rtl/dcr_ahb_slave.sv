module dcr_ahb_slave
  import dcr_pkg::*;
(
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        run,
  input  logic        sat,
  output logic        access_start,
  output logic [8:0]  access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] INFO_WORD = 10'h00a;
  localparam logic [9:0] COEF_WORD = 10'h040;

  logic [9:0]  word;
  logic        accept;
  logic        word_status;
  logic        word_info;
  logic        word_register;
  logic        word_coef;
  logic        word_table;
  logic        word_fabric;
  logic        word_sample;
  logic        transfer_bad;
  logic [1:0]  status_sync;
  logic [31:0] fabric_rdata;
  logic        pending;
  logic [8:0]  pending_addr;
  logic        pending_write;

  // sample-domain status bits
  dcr_sync #(
    .WIDTH (2)
  ) status_sync_stage (
    .clk (clk_fabric),
    .d   ({sat, run}),
    .q   (status_sync)
  );

  // address decode
  assign word = haddr[11:2];
  assign accept = hsel & htrans[1] & hready;
  assign word_status = word == STATUS_WORD;
  assign word_info = word == INFO_WORD;
  assign word_register = (word[9:4] == 6'd0) & (word[3:0] <= 4'd9) & (word[3:0] != 4'd1);
  assign word_coef = (word >= COEF_WORD) & (word < COEF_WORD + 10'(NUM_COEFS));
  assign word_table = word[9:8] == 2'b01;
  assign word_fabric = word_status | word_info;
  assign word_sample = word_register | word_coef | word_table;
  assign transfer_bad = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | ~(word_fabric | word_sample);

  // fabric registers
  always_comb begin
    fabric_rdata = '0;
    if (word_status) begin
      fabric_rdata[1:0] = status_sync;
    end
    if (word_info) begin
      fabric_rdata[3:0] = 4'(TAPS_PER_BRANCH);
      fabric_rdata[15:8] = 8'(NUM_COEFS);
    end
  end

  // transfer state
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      pending <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      hrdata <= '0;
      if (pending) begin
        if (access_done) begin
          pending <= 1'b0;
          hreadyout <= ~access_error;
          hresp <= access_error;
          if (!access_error && !pending_write) begin
            hrdata <= access_rdata;
          end
        end
      end else if (!hreadyout) begin
        hreadyout <= 1'b1;
      end else begin
        hresp <= 1'b0;
        if (accept) begin
          if (transfer_bad) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (word_sample) begin
            pending <= 1'b1;
            hreadyout <= 1'b0;
          end else if (!hwrite) begin
            hrdata <= fabric_rdata;
          end
        end
      end
    end
  end

  // sample access address phase
  always_ff @(posedge clk_fabric) begin
    if (accept && hreadyout && !pending) begin
      pending_addr <= word[8:0];
      pending_write <= hwrite;
    end
  end

  // request to the sample domain
  assign access_start = pending;
  assign access_addr = pending_addr;
  assign access_write = pending_write;
  assign access_wdata = hwdata;

endmodule
