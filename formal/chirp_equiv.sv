module chirp_equiv
  import dcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  run,
  input  logic [47:0]           adc_data,
  input  logic                  adc_trig,
  input  logic [PHASE_BITS-1:0] start_phase,
  input  logic [PHASE_BITS-1:0] start_freq,
  input  logic [PHASE_BITS-1:0] rate
);
  logic capture_trig_first, capture_trig_current;
  logic [LANES-1:0][SAMPLE_BITS-1:0] sample_first, sample_current;
  logic valid_first, valid_current, trig_first, trig_current;
  logic [LANES-1:0][PHASE_BITS-1:30] lane_first, lane_current;

  dcr_adc_capture_first capture_first (.clk, .rst, .run, .scan_en(1'b0), .adc_data, .adc_trig,
    .capture_trig(capture_trig_first), .mixer_sample(sample_first), .mix_valid(valid_first), .mix_trig(trig_first));
  dcr_chirp_first chirp_first (.clk, .rst, .run, .scan_en(1'b0), .trigger(capture_trig_first), .start_phase, .start_freq,
    .rate, .lane_phase(lane_first));
  dcr_adc_capture capture_current (.clk, .rst, .run, .scan_en(1'b0), .adc_data, .adc_trig,
    .capture_trig(capture_trig_current), .mixer_sample(sample_current), .mix_valid(valid_current), .mix_trig(trig_current));
  dcr_chirp chirp_current (.clk, .rst, .run, .scan_en(1'b0), .trigger(capture_trig_current), .start_phase,
    .start_freq, .rate, .lane_phase(lane_current));

  // reset in the first cycle, then the start values stay put while run is set
  logic [3:0] age = 0;
  logic [PHASE_BITS-1:0] past_phase, past_freq, past_rate;
  logic [2:0] run_history = 0;
  always @(posedge clk) begin
    run_history <= {run_history[1:0], run};
    past_phase <= start_phase;
    past_freq <= start_freq;
    past_rate <= rate;
    if (age != 4'd15)
      age <= age + 4'd1;
  end

  always @(*) begin
    if (age == 0)
      assume (rst && !run);
    if (rst)
      assume (!run);
    if (age != 0 && run) begin
      assume (start_phase == past_phase);
      assume (start_freq == past_freq);
      assume (rate == past_rate);
    end
  end

  // the flags and samples agree in every cycle, the lane phases wherever their word can still reach the mixer
  // output, that is when run was set in the three cycles since the word was sampled
  always @(*) begin
    if (age >= 4 && run_history == 3'b111)
      assert (lane_first == lane_current);
    if (age >= 4) begin
      assert (valid_first == valid_current);
      assert (trig_first == trig_current);
    end
  end

  // inductive strengthening: the current form holds the start values where the first form still selects them
  always @(*) begin
    if (age >= 2) begin
      assert (capture_current.port_trig == capture_first.port_trig);
      assert (capture_current.valid_delay == capture_first.valid_delay);
      assert (capture_current.trig_delay == capture_first.trig_delay);
    end
    if (age >= 2 && !rst) begin
      assert (chirp_current.phase_state == (chirp_first.trigger ? past_phase : chirp_first.phase_state));
      assert (chirp_current.freq_state == (chirp_first.trigger ? past_freq : chirp_first.freq_state));
      assert (chirp_current.rate_state == (chirp_first.trigger ? past_rate : chirp_first.rate_state));
    end
    if (age >= 2 && run_history[0]) begin
      assert (chirp_current.a_high == chirp_first.a_high);
      assert (chirp_current.b_high == chirp_first.b_high);
      assert (chirp_current.c_high == chirp_first.c_high);
      assert (chirp_current.lane1_low_carry == chirp_first.lane1_low_carry);
      assert (chirp_current.lane2_low_carry == chirp_first.lane2_low_carry);
      assert (chirp_current.lane3_low_carry == chirp_first.lane3_low_carry);
    end
  end
endmodule
