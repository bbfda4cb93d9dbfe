module dcr_registers
  import dcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  serve,
  input  logic [8:0]            request_addr,
  input  logic                  request_write,
  input  logic [31:0]           request_wdata,
  output logic                  register_done,
  output logic                  register_error,
  output logic [31:0]           register_rdata,
  input  logic                  sat_set,
  output logic                  run,
  output logic [PHASE_BITS-1:0] start_phase,
  output logic [PHASE_BITS-1:0] start_freq,
  output logic [PHASE_BITS-1:0] rate,
  output logic [4:0]            out_shift,
  output logic [1:0]            lo_lane,
  output logic                  write_one,
  output logic                  sat
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] PHASE_LO = 4'd2;
  localparam logic [3:0] PHASE_HI = 4'd3;
  localparam logic [3:0] FREQ_LO = 4'd4;
  localparam logic [3:0] FREQ_HI = 4'd5;
  localparam logic [3:0] RATE_LO = 4'd6;
  localparam logic [3:0] RATE_HI = 4'd7;
  localparam logic [3:0] OUT_SHIFT = 4'd8;
  localparam logic [3:0] LO_LANE = 4'd9;

  logic [3:0] index;
  logic       write;
  logic       write_idle_only;
  logic       run_start;

  // decode
  assign index = request_addr[3:0];
  assign register_done = serve & (request_addr[8:6] == 3'd0);
  assign write_idle_only = (index != CTRL) & (index != LO_LANE);
  assign register_error = register_done & request_write & run & write_idle_only;
  assign write = register_done & request_write & ~register_error;
  assign run_start = write & (index == CTRL) & request_wdata[0] & ~run;

  // control and start values
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      start_phase <= '0;
      start_freq <= '0;
      rate <= '0;
      out_shift <= '0;
      lo_lane <= '0;
      write_one <= 1'b0;
    end else if (write) begin
      case (index)
        CTRL: run <= request_wdata[0];
        PHASE_LO: start_phase[31:0] <= request_wdata;
        PHASE_HI: start_phase[47:32] <= request_wdata[15:0];
        FREQ_LO: start_freq[31:0] <= request_wdata;
        FREQ_HI: start_freq[47:32] <= request_wdata[15:0];
        RATE_LO: rate[31:0] <= request_wdata;
        RATE_HI: rate[47:32] <= request_wdata[15:0];
        OUT_SHIFT: out_shift <= request_wdata[4:0];
        LO_LANE: begin
          lo_lane <= request_wdata[1:0];
          write_one <= request_wdata[8];
        end
      endcase
    end
  end

  // sticky saturation
  always_ff @(posedge clk) begin
    if (rst || run_start) begin
      sat <= 1'b0;
    end else if (sat_set) begin
      sat <= 1'b1;
    end
  end

  // read data
  always_comb begin
    register_rdata = '0;
    case (index)
      CTRL: register_rdata[0] = run;
      PHASE_LO: register_rdata = start_phase[31:0];
      PHASE_HI: register_rdata[15:0] = start_phase[47:32];
      FREQ_LO: register_rdata = start_freq[31:0];
      FREQ_HI: register_rdata[15:0] = start_freq[47:32];
      RATE_LO: register_rdata = rate[31:0];
      RATE_HI: register_rdata[15:0] = rate[47:32];
      OUT_SHIFT: register_rdata[4:0] = out_shift;
      LO_LANE: begin
        register_rdata[1:0] = lo_lane;
        register_rdata[8] = write_one;
      end
    endcase
  end

endmodule
