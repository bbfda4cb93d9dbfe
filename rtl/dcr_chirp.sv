module dcr_chirp
  import dcr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              run,
  input  logic                              scan_en,
  input  logic                              trigger,
  input  logic [PHASE_BITS-1:0]             start_phase,
  input  logic [PHASE_BITS-1:0]             start_freq,
  input  logic [PHASE_BITS-1:0]             rate,
  output logic [LANES-1:0][PHASE_BITS-1:30] lane_phase
);

  localparam logic [PHASE_BITS-1:0] LOW_MASK = 48'h0000_3fff_ffff;

  logic                           gclk;
  logic                           gate_enable;
  logic                           run_delayed;
  logic [PHASE_BITS-1:0]          phase_state;
  logic [PHASE_BITS-1:0]          freq_state;
  logic [PHASE_BITS-1:0]          rate_state;
  logic [PHASE_BITS-1:0]          operand_a;
  logic [PHASE_BITS-1:0]          operand_b;
  logic [PHASE_BITS-1:0]          operand_c;
  logic [PHASE_BITS-1:0]          freq_times4;
  logic [PHASE_BITS-1:0]          rate_times4;
  logic [PHASE_BITS-1:0]          rate_times2;
  logic [PHASE_BITS-1:0]          phase_sum;
  logic [PHASE_BITS-1:0]          phase_carry;
  logic [PHASE_BITS-1:0]          phase_final_sum;
  logic [PHASE_BITS-1:0]          phase_final_carry;
  logic [PHASE_BITS-1:0]          next_phase;
  logic [PHASE_BITS-1:0]          next_freq;
  logic [PHASE_BITS-1:0]          a_low;
  logic [PHASE_BITS-1:0]          b_low;
  logic [PHASE_BITS-1:0]          c_low;
  logic [PHASE_BITS-1:0]          lane2_sum;
  logic [PHASE_BITS-1:0]          lane2_carry;
  logic [PHASE_BITS-1:0]          lane3_sum;
  logic [PHASE_BITS-1:0]          lane3_carry;
  logic [PHASE_BITS-1:0]          lane3_final_sum;
  logic [PHASE_BITS-1:0]          lane3_final_carry;
  logic [PHASE_BITS-1:0]          lane1_low;
  logic [PHASE_BITS-1:0]          lane2_low;
  logic [PHASE_BITS-1:0]          lane3_low;
  logic [PHASE_BITS-1:30]         a_high;
  logic [PHASE_BITS-1:30]         b_high;
  logic [PHASE_BITS-1:30]         c_high;
  logic                           lane1_low_carry;
  logic [1:0]                     lane2_low_carry;
  logic [2:0]                     lane3_low_carry;
  logic [PHASE_BITS-1:30]         lane1_high;
  logic [PHASE_BITS-1:30]         lane2_high_sum;
  logic [PHASE_BITS-1:30]         lane2_high_carry;
  logic [PHASE_BITS-1:30]         lane2_high;
  logic [PHASE_BITS-1:30]         lane3_high_sum;
  logic [PHASE_BITS-1:30]         lane3_high_carry;
  logic [PHASE_BITS-1:30]         lane3_high_final_sum;
  logic [PHASE_BITS-1:30]         lane3_high_final_carry;
  logic [PHASE_BITS-1:30]         lane3_high;

  function automatic logic [PHASE_BITS-1:0] majority(
    input logic [PHASE_BITS-1:0] x,
    input logic [PHASE_BITS-1:0] y,
    input logic [PHASE_BITS-1:0] z
  );
    return (x & y) | (x & z) | (y & z);
  endfunction

  function automatic logic [PHASE_BITS-1:30] high_majority(
    input logic [PHASE_BITS-1:30] x,
    input logic [PHASE_BITS-1:30] y,
    input logic [PHASE_BITS-1:30] z
  );
    return (x & y) | (x & z) | (y & z);
  endfunction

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

  // operands
  assign operand_a = phase_state;
  assign operand_b = freq_state;
  assign operand_c = rate_state;

  // phase recursion, a + 4b + 6c
  assign freq_times4 = operand_b << 2;
  assign rate_times4 = operand_c << 2;
  assign rate_times2 = operand_c << 1;

  assign phase_sum = operand_a ^ freq_times4 ^ rate_times4;
  assign phase_carry = majority(operand_a, freq_times4, rate_times4) << 1;
  assign phase_final_sum = phase_sum ^ phase_carry ^ rate_times2;
  assign phase_final_carry = majority(phase_sum, phase_carry, rate_times2) << 1;
  assign next_phase = phase_final_sum + phase_final_carry;

  // frequency recursion, b + 4c
  assign next_freq = operand_b + rate_times4;

  // chirp state
  // load the start values on the edge before the trigger's word to keep multiplexers out of the adder path
  always_ff @(posedge gclk) begin
    if (rst || !run) begin
      phase_state <= '0;
      freq_state <= '0;
      rate_state <= '0;
    end else if (trigger) begin
      phase_state <= start_phase;
      freq_state <= start_freq;
      rate_state <= rate;
    end else begin
      phase_state <= next_phase;
      freq_state <= next_freq;
    end
  end

  // lane sums below bit 30
  // reduce the low 30 bits to their carries here and add the high bits a cycle later, since only bits 47:30 of a
  // lane phase are used
  assign a_low = operand_a & LOW_MASK;
  assign b_low = operand_b & LOW_MASK;
  assign c_low = operand_c & LOW_MASK;

  assign lane1_low = a_low + b_low;

  assign lane2_sum = a_low ^ (b_low << 1) ^ c_low;
  assign lane2_carry = majority(a_low, b_low << 1, c_low) << 1;
  assign lane2_low = lane2_sum + lane2_carry;

  assign lane3_sum = lane2_sum ^ lane2_carry ^ b_low;
  assign lane3_carry = majority(lane2_sum, lane2_carry, b_low) << 1;
  assign lane3_final_sum = lane3_sum ^ lane3_carry ^ (c_low << 1);
  assign lane3_final_carry = majority(lane3_sum, lane3_carry, c_low << 1) << 1;
  assign lane3_low = lane3_final_sum + lane3_final_carry;

  always_ff @(posedge gclk) begin
    a_high <= operand_a[PHASE_BITS-1:30];
    b_high <= operand_b[PHASE_BITS-1:30];
    c_high <= operand_c[PHASE_BITS-1:30];
    lane1_low_carry <= lane1_low[30];
    lane2_low_carry <= lane2_low[31:30];
    lane3_low_carry <= lane3_low[32:30];
  end

  // lane phases, a + jb + j(j-1)/2 c
  assign lane1_high = a_high + b_high + lane1_low_carry;

  assign lane2_high_sum = a_high ^ (b_high << 1) ^ c_high;
  assign lane2_high_carry = high_majority(a_high, b_high << 1, c_high) << 1;
  assign lane2_high = lane2_high_sum + lane2_high_carry + lane2_low_carry;

  assign lane3_high_sum = lane2_high_sum ^ lane2_high_carry ^ b_high;
  assign lane3_high_carry = high_majority(lane2_high_sum, lane2_high_carry, b_high) << 1;
  assign lane3_high_final_sum = lane3_high_sum ^ lane3_high_carry ^ (c_high << 1);
  assign lane3_high_final_carry = high_majority(lane3_high_sum, lane3_high_carry, c_high << 1) << 1;
  assign lane3_high = lane3_high_final_sum + lane3_high_final_carry + lane3_low_carry;

  always_ff @(posedge gclk) begin
    lane_phase[0] <= a_high;
    lane_phase[1] <= lane1_high;
    lane_phase[2] <= lane2_high;
    lane_phase[3] <= lane3_high;
  end

endmodule
