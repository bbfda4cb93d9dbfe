module dcr_adc_capture
  import dcr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                run,
  input  logic                                scan_en,
  input  logic [LANES*SAMPLE_BITS-1:0]        adc_data,
  input  logic                                adc_trig,
  output logic                                capture_trig,
  output logic [LANES-1:0][SAMPLE_BITS-1:0]   mixer_sample,
  output logic                                mix_valid,
  output logic                                mix_trig
);

  // stage counts
  localparam int MIXER_LATENCY = 3;
  localparam int SAMPLE_STAGES = FRONT_LATENCY - MIXER_LATENCY;
  localparam int FLAG_STAGES = FRONT_LATENCY;

  logic                              gclk;
  logic                              gate_enable;
  logic                              run_delayed;
  logic [LANES-1:0][SAMPLE_BITS-1:0] port_data;
  logic                              port_trig;
  logic [LANES-1:0][SAMPLE_BITS-1:0] sample_delay [SAMPLE_STAGES];
  logic [FLAG_STAGES-1:0]            valid_delay;
  logic [FLAG_STAGES-1:0]            trig_delay;

  // idle gate
  always_ff @(posedge clk) begin
    if (rst)
      run_delayed <= 1'b0;
    else
      run_delayed <= run;
  end

  assign gate_enable = run | run_delayed | rst;

  dcr_clock_gate idle_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // port registers
  // keep these on the ungated clock, because word 0 is sampled on the edge at which run rises while the idle gate
  // is still closed
  always_ff @(posedge clk) begin
    port_data <= adc_data;
    port_trig <= adc_trig;
  end

  // sample delay to the mixers
  always_ff @(posedge gclk) begin
    sample_delay[0] <= port_data;
    for (int k = 1; k < SAMPLE_STAGES; k++)
      sample_delay[k] <= sample_delay[k-1];
  end

  assign mixer_sample = sample_delay[SAMPLE_STAGES-1];

  // valid and trigger flags
  always_ff @(posedge gclk) begin
    if (rst || !run) begin
      valid_delay <= '0;
      trig_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[FLAG_STAGES-2:0], 1'b1};
      trig_delay <= {trig_delay[FLAG_STAGES-2:0], port_trig};
    end
  end

  assign capture_trig = port_trig;
  assign mix_valid = valid_delay[FLAG_STAGES-1];
  assign mix_trig = trig_delay[FLAG_STAGES-1];

endmodule
