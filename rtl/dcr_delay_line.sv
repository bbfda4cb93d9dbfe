module dcr_delay_line
  import dcr_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic                                           run,
  input  logic                                           scan_en,
  input  logic                                           mix_valid,
  input  logic                                           mix_trig,
  input  logic [LANES-1:0][MIX_BITS-1:0]                 mix_i,
  input  logic [LANES-1:0][MIX_BITS-1:0]                 mix_q,
  output logic                                           coef_read,
  output logic [3:0]                                     coef_word,
  output logic                                           tap_valid,
  output logic                                           tap_first,
  output logic                                           tap_last,
  output logic                                           tap_marker,
  output logic [2*TAPS_PER_BRANCH-1:0][2*MIX_BITS-1:0]   tap_newer,
  output logic [2*TAPS_PER_BRANCH-1:0][2*MIX_BITS-1:0]   tap_older
);

  localparam int PAIRS = TAPS_PER_BRANCH / 2;
  localparam int PORTS = 2 * TAPS_PER_BRANCH;
  localparam int ACCESSES = PORTS + 2;
  localparam int MIDDLE_OFFSET = (TAPS_PER_BRANCH + 1) / 2;
  localparam int WORD_BITS = 4 * MIX_BITS;

  // idle gate
  logic run_delayed;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_delayed <= 1'b0;
    end else begin
      run_delayed <= run;
    end
  end

  assign gate_enable = run | run_delayed | rst;

  dcr_clock_gate idle_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  logic clear;

  assign clear = rst | ~run;

  // frame and slot bookkeeping
  logic [3:0]                 word_count;
  logic [NUM_SLOTS-1:0]       slot;
  logic [TAPS_PER_BRANCH-1:0] frames_seen;
  logic                       trigger_pending;
  logic                       frame_marker;
  logic                       frame_end;
  logic                       output_due;
  logic                       read_active;

  assign frame_end = mix_valid & (word_count == 4'd15);
  assign output_due = frames_seen[TAPS_PER_BRANCH-2];
  assign read_active = mix_valid & frames_seen[TAPS_PER_BRANCH-1];

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      word_count <= '0;
      slot <= NUM_SLOTS'(1);
      frames_seen <= '0;
      trigger_pending <= 1'b0;
      frame_marker <= 1'b0;
    end else if (mix_valid) begin
      word_count <= word_count + 4'd1;
      if (frame_end) begin
        slot <= {slot[NUM_SLOTS-2:0], slot[NUM_SLOTS-1]};
        frames_seen <= {frames_seen[TAPS_PER_BRANCH-2:0], 1'b1};
        if (output_due) begin
          frame_marker <= trigger_pending | mix_trig;
          trigger_pending <= 1'b0;
        end else begin
          trigger_pending <= trigger_pending | mix_trig;
        end
      end else begin
        trigger_pending <= trigger_pending | mix_trig;
      end
    end
  end

  // access schedule
  // accesses 0 and 1 write words 2c and 2c+1 of the incoming frame. read accesses 2t+2 and 2t+3 feed port pair t,
  // newer frame first, with words 31-2c and 2c, then 30-2c and 2c+1 of each frame pair, and words 31-c and c of the
  // middle frame when the tap count is odd
  function automatic int offset_of(input int a);
    if (a < 2) begin
      return 0;
    end else if (a >= 2 + 4 * PAIRS) begin
      return MIDDLE_OFFSET;
    end else if (a % 2 == 0) begin
      return 1 + (a - 2) / 4;
    end else begin
      return TAPS_PER_BRANCH - (a - 2) / 4;
    end
  endfunction

  function automatic bit middle_of(input int a);
    return a >= 2 + 4 * PAIRS;
  endfunction

  function automatic bit flip_of(input int a);
    return a >= 2 && a % 2 == 0;
  endfunction

  function automatic bit parity_of(input int a);
    if (a < 2) begin
      return a % 2 == 1;
    end else begin
      return ((a - 2) / 2) % 2 == (a % 2);
    end
  endfunction

  // slot s holds the frame that is offset frames older than the one in the marked slot
  function automatic logic [NUM_SLOTS-1:0] rotate(
    input logic [NUM_SLOTS-1:0] marked,
    input int                   offset
  );
    logic [NUM_SLOTS-1:0] rotated;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      rotated[s] = marked[(s+offset)%NUM_SLOTS];
    end
    return rotated;
  endfunction

  function automatic logic [NUM_DELAY_BANKS-1:0] spread(
    input logic [NUM_SLOTS-1:0] slots,
    input logic                 parity
  );
    logic [NUM_DELAY_BANKS-1:0] banks;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      banks[2*s] = slots[s] & ~parity;
      banks[2*s+1] = slots[s] & parity;
    end
    return banks;
  endfunction

  logic [ACCESSES-1:0]                      access_valid;
  logic [ACCESSES-1:0][NUM_DELAY_BANKS-1:0] access_bank;
  logic [ACCESSES-1:0][3:0]                 access_address;
  logic [PORTS-1:0][NUM_DELAY_BANKS-1:0]    port_bank;
  logic [3:0]                               macro_word;
  logic [NUM_SLOTS-1:0]                     macro_slot;

  for (genvar a = 0; a < ACCESSES; a++) begin : access
    localparam int OFFSET = offset_of(a);
    localparam logic FLIP = flip_of(a);
    localparam logic PARITY = parity_of(a);

    logic [4:0] word;

    if (middle_of(a)) begin : middle
      assign word = {FLIP, word_count ^ {4{FLIP}}};
    end else begin : paired
      assign word = {word_count ^ {4{FLIP}}, PARITY};
    end

    assign access_bank[a] = spread(rotate(slot, OFFSET), word[0]);
    assign access_address[a] = word[4:1];

    // the port selects repeat the schedule two edges later, so every port takes the bank read for it
    if (a < 2) begin : write
      assign access_valid[a] = mix_valid;
    end else begin : read
      logic late_parity;

      if (middle_of(a)) begin : middle
        assign late_parity = macro_word[0] ^ FLIP;
      end else begin : paired
        assign late_parity = PARITY;
      end

      assign access_valid[a] = read_active;
      assign port_bank[a-2] = spread(rotate(macro_slot, OFFSET), late_parity);
    end
  end

  // delay banks
  logic [1:0][WORD_BITS-1:0]                 write_data;
  logic [NUM_DELAY_BANKS-1:0][WORD_BITS-1:0] bank_rdata;

  always_ff @(posedge gated_clk) begin
    write_data[0] <= {mix_q[1], mix_i[1], mix_q[0], mix_i[0]};
    write_data[1] <= {mix_q[3], mix_i[3], mix_q[2], mix_i[2]};
  end

  for (genvar b = 0; b < NUM_DELAY_BANKS; b++) begin : bank
    logic [ACCESSES-1:0]  hit;
    logic [3:0]           address;
    logic                 ce;
    logic                 we;
    logic [3:0]           addr;
    logic [WORD_BITS-1:0] wdata;
    logic [WORD_BITS-1:0] rdata;

    for (genvar a = 0; a < ACCESSES; a++) begin : access
      assign hit[a] = access_valid[a] & access_bank[a][b];
    end

    always_comb begin
      address = '0;
      for (int a = 0; a < ACCESSES; a++) begin
        address = address | ({4{hit[a]}} & access_address[a]);
      end
    end

    // one access per bank
    single_access: assert property (
      @(posedge clk) disable iff (clear)
      (hit & (hit - 1'b1)) == '0
    );

    always_ff @(posedge gated_clk) begin
      if (clear) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= |hit;
        we <= |hit[1:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      addr <= address;
    end

    // the write data reaches only a bank that writes: toward the others it is held at zero, so that their pins and
    // the buffers in front of them stay still
    assign wdata = write_data[b%2] & {WORD_BITS{we}};

`ifndef SYNTHESIS
    write_data_held: assert property (
      @(posedge clk)
      we || wdata == '0
    );
`endif

    dcr_sram_128x64 memory (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    ({3'b000, addr}),
      .wdata   (wdata),
      .rdata   (rdata)
    );

    assign bank_rdata[b] = rdata;
  end

`ifndef SYNTHESIS
  // the slot that is neither written nor read in a frame rests: its banks are never selected, so their gates stay
  // closed for the whole frame. the selects are registered, so the slot is taken one edge later too
  logic [NUM_SLOTS-1:0] select_slot;
  logic [NUM_SLOTS-1:0] resting_slot;
  logic                 select_clear;

  always_ff @(posedge gated_clk) begin
    select_slot <= slot;
  end

  always_ff @(posedge clk) begin
    select_clear <= clear;
  end

  assign resting_slot = rotate(select_slot, NUM_SLOTS - 1);

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : resting
    resting_banks_closed: assert property (
      @(posedge clk) disable iff (clear || select_clear)
      !resting_slot[s] || !bank[2*s].ce && !bank[2*s+1].ce
    );
  end
`endif

  // read control pipeline
  logic                 pins_valid;
  logic                 pins_marker;
  logic [3:0]           pins_word;
  logic [NUM_SLOTS-1:0] pins_slot;
  logic                 macro_valid;
  logic                 macro_marker;
  logic                 read_valid;
  logic                 read_marker;
  logic [3:0]           read_word;

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      pins_valid <= 1'b0;
      macro_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      pins_valid <= read_active;
      macro_valid <= pins_valid;
      read_valid <= macro_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    pins_marker <= frame_marker;
    pins_word <= word_count;
    pins_slot <= slot;
    macro_marker <= pins_marker;
    macro_word <= pins_word;
    macro_slot <= pins_slot;
    read_marker <= macro_marker;
    read_word <= macro_word;
  end

  // coefficient read, one cycle ahead
  assign coef_read = macro_valid;
  assign coef_word = macro_word;

  // slot multiplexer
  logic [PORTS-1:0][WORD_BITS-1:0] port_word;

  for (genvar j = 0; j < PORTS; j++) begin : port
    logic [NUM_DELAY_BANKS-1:0] select;
    logic [WORD_BITS-1:0]       word;

    always_ff @(posedge gated_clk) begin
      select <= port_bank[j];
    end

    always_comb begin
      word = '0;
      for (int b = 0; b < NUM_DELAY_BANKS; b++) begin
        word = word | ({WORD_BITS{select[b]}} & bank_rdata[b]);
      end
    end

    assign port_word[j] = word;

    single_bank: assert property (
      @(posedge clk) disable iff (clear)
      !read_valid || (select != '0) && ((select & (select - 1'b1)) == '0)
    );
  end

  // pre-adder operands
  // port pair t gives lanes 2t and 2t+1, where the later sample of the newer word meets the earlier sample of the
  // older word and the earlier meets the later
  for (genvar t = 0; t < TAPS_PER_BRANCH; t++) begin : pair
    always_ff @(posedge gated_clk) begin
      tap_newer[2*t] <= port_word[2*t][WORD_BITS-1:2*MIX_BITS];
      tap_older[2*t] <= port_word[2*t+1][2*MIX_BITS-1:0];
      tap_newer[2*t+1] <= port_word[2*t][2*MIX_BITS-1:0];
      tap_older[2*t+1] <= port_word[2*t+1][WORD_BITS-1:2*MIX_BITS];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
      tap_marker <= 1'b0;
    end else begin
      tap_valid <= read_valid;
      tap_first <= read_valid & (read_word == 4'd0);
      tap_last <= read_valid & (read_word == 4'd15);
      tap_marker <= read_valid & (read_word == 4'd15) & read_marker;
    end
  end

endmodule
