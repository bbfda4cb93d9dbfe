module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [128];

  // random contents, so a read of a word never written shows
  initial begin
    for (int k = 0; k < 128; k++) begin
      mem[k] = {$urandom, $urandom};
    end
    rd_out = {$urandom, $urandom};
  end

  // read returns the old word on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
