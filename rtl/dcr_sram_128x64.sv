module dcr_sram_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        macro_clk;
  logic        read_due;
  logic        read_clk;

  // the macro sees a clock edge only in a cycle in which it is accessed: its gate's enable is the signal on ce in
  // the same cycle, and the reset, as every gate's enable
  dcr_clock_gate macro_gate (
    .clk     (clk),
    .enable  (ce | rst),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // read register beside the macro: it captures on the edge after each read. it is not clocked by the macro's gate,
  // which opens in the access cycle and would be closed by then. after a write, whose read data nothing uses, it
  // keeps the word last read
  always_ff @(posedge clk) begin
    read_due <= ce & ~we;
  end

  dcr_clock_gate read_gate (
    .clk     (clk),
    .enable  (read_due | rst),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_rdata;
  end

`ifndef SYNTHESIS
  // the gates' intent, taken from the pins and not from the enables: at each rising edge the macro's gate opens if
  // and only if the macro is selected, and the read register's if and only if a read was selected one edge before.
  // reset and shift hold both open. a gate passes its latched enable while clk is high, so its output is read at
  // the falling edge
  logic selected;
  logic read_asked;
  logic read_selected;
  logic held_open;

  always_ff @(posedge clk) begin
    selected <= ce;
    read_asked <= ce & ~we;
    read_selected <= read_asked;
    held_open <= rst | scan_en;
  end

  macro_gate_open: assert property (
    @(negedge clk)
    held_open ? macro_clk : macro_clk == selected
  );

  read_gate_open: assert property (
    @(negedge clk)
    held_open ? read_clk : read_clk == read_selected
  );
`endif

endmodule
