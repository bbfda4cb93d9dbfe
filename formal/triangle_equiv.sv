module triangle_equiv
  import dcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        serve,
  input  logic [8:0]  request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic        sat_set,
  input  logic        trigger
);
  logic                               done_frozen, done_eco;
  logic                               error_frozen, error_eco;
  logic [31:0]                        rdata_frozen, rdata_eco;
  logic                               run_frozen, run_eco;
  logic                               triangle;
  logic [PHASE_BITS-1:0]              phase_frozen, phase_eco;
  logic [PHASE_BITS-1:0]              freq_frozen, freq_eco;
  logic [PHASE_BITS-1:0]              rate_frozen, rate_eco;
  logic [4:0]                         shift_frozen, shift_eco;
  logic [1:0]                         lane_frozen, lane_eco;
  logic                               write_one_frozen, write_one_eco;
  logic                               sat_frozen, sat_eco;
  logic [LANES-1:0][PHASE_BITS-1:30]  lane_phase_frozen, lane_phase_eco;

  // both revisions take the same requests and triggers
  dcr_registers registers_frozen (.clk, .rst, .serve, .request_addr, .request_write, .request_wdata,
    .register_done(done_frozen), .register_error(error_frozen), .register_rdata(rdata_frozen), .sat_set,
    .run(run_frozen), .start_phase(phase_frozen), .start_freq(freq_frozen), .rate(rate_frozen),
    .out_shift(shift_frozen), .lo_lane(lane_frozen), .write_one(write_one_frozen), .sat(sat_frozen));
  dcr_chirp chirp_frozen (.clk, .rst, .run(run_frozen), .scan_en, .trigger, .start_phase(phase_frozen),
    .start_freq(freq_frozen), .rate(rate_frozen), .lane_phase(lane_phase_frozen));

  dcr_registers_eco registers_eco (.clk, .rst, .serve, .request_addr, .request_write, .request_wdata,
    .register_done(done_eco), .register_error(error_eco), .register_rdata(rdata_eco), .sat_set,
    .run(run_eco), .triangle, .start_phase(phase_eco), .start_freq(freq_eco), .rate(rate_eco),
    .out_shift(shift_eco), .lo_lane(lane_eco), .write_one(write_one_eco), .sat(sat_eco));
  dcr_chirp_eco chirp_eco (.clk, .rst, .run(run_eco), .scan_en, .trigger, .triangle, .start_phase(phase_eco),
    .start_freq(freq_eco), .rate(rate_eco), .lane_phase(lane_phase_eco));

  // reset for the first three cycles, which clears the lane registers through the open idle gate
  logic [1:0] age = 0;
  always @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  always @(*) begin
    if (age != 2'd3)
      assume (rst);
  end

  // TRIANGLE held at 0: no write with the CTRL index sets bit 1
  always @(*) begin
    if (serve && request_write && request_addr[3:0] == 4'd0)
      assume (!request_wdata[1]);
  end

  // registers and their read data agree from the edge that clears them, and the new flops stay clear
  always @(*) begin
    if (age != 2'd0) begin
      assert (!triangle);
      assert (!chirp_eco.second_trigger);
      assert (done_eco == done_frozen);
      assert (error_eco == error_frozen);
      assert (rdata_eco == rdata_frozen);
      assert (run_eco == run_frozen);
      assert (phase_eco == phase_frozen);
      assert (freq_eco == freq_frozen);
      assert (rate_eco == rate_frozen);
      assert (shift_eco == shift_frozen);
      assert (lane_eco == lane_frozen);
      assert (write_one_eco == write_one_frozen);
      assert (sat_eco == sat_frozen);
      assert (chirp_eco.run_delayed == chirp_frozen.run_delayed);
      assert (chirp_eco.phase_state == chirp_frozen.phase_state);
      assert (chirp_eco.freq_state == chirp_frozen.freq_state);
      assert (chirp_eco.rate_state == chirp_frozen.rate_state);
    end
  end

  // the lane registers have no reset and agree after the second and third edges
  always @(*) begin
    if (age[1]) begin
      assert (chirp_eco.a_high == chirp_frozen.a_high);
      assert (chirp_eco.b_high == chirp_frozen.b_high);
      assert (chirp_eco.c_high == chirp_frozen.c_high);
      assert (chirp_eco.lane1_low_carry == chirp_frozen.lane1_low_carry);
      assert (chirp_eco.lane2_low_carry == chirp_frozen.lane2_low_carry);
      assert (chirp_eco.lane3_low_carry == chirp_frozen.lane3_low_carry);
    end
    if (age == 2'd3)
      assert (lane_phase_eco == lane_phase_frozen);
  end
endmodule
