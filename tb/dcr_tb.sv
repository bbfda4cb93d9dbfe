`timescale 1ns / 1ps

module dcr_tb;

  localparam int TAPS = dcr_pkg::TAPS_PER_BRANCH;
  localparam int COEFFICIENTS = 32 * TAPS;
  localparam int FIRST_VALID = TAPS - 1;
  localparam int FRAME_WORDS = 16;

  // out_valid of output m is set by the 40th edge after the edge that samples word 16m+15, so the bench sees it one edge later
  localparam int OUTPUT_LATENCY_EDGES = 40;
  localparam int SEEN_FROM_FRAME_START = FRAME_WORDS - 1 + OUTPUT_LATENCY_EDGES + 1;

  // register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_PHASE_LO = 12'h008;
  localparam logic [11:0] ADDRESS_PHASE_HI = 12'h00C;
  localparam logic [11:0] ADDRESS_FREQ_LO = 12'h010;
  localparam logic [11:0] ADDRESS_FREQ_HI = 12'h014;
  localparam logic [11:0] ADDRESS_RATE_LO = 12'h018;
  localparam logic [11:0] ADDRESS_RATE_HI = 12'h01C;
  localparam logic [11:0] ADDRESS_OUT_SHIFT = 12'h020;
  localparam logic [11:0] ADDRESS_LO_LANE = 12'h024;
  localparam logic [11:0] ADDRESS_INFO = 12'h028;
  localparam logic [11:0] ADDRESS_COEF = 12'h100;
  localparam logic [11:0] ADDRESS_TABLE = 12'h400;
  localparam int REGISTER_COUNT = 11;
  localparam logic [31:0] INFO_VALUE = 32'(TAPS) | (32'(COEFFICIENTS) << 8);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  // ports
  logic clk_sample;
  logic rst_sample_n;
  logic [47:0] adc_data;
  logic adc_trig;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic out_valid;
  logic out_marker;
  logic clk_fabric;
  logic rst_fabric_n;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // another slave's wait state, seen on hready
  logic hready_held_low;

  assign hready = hreadyout && !hready_held_low;

  dcr dut (
    .clk_sample(clk_sample),
    .rst_sample_n(rst_sample_n),
    .adc_data(adc_data),
    .adc_trig(adc_trig),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .out_marker(out_marker),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict
  int error_count = 0;
  string test_name = "";

  function automatic void finish_bench();
    if (error_count > 0) begin
      $display("BENCH FAIL test %s: %0d errors", test_name, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // kept small, since it is expanded at every call
  function automatic void fail(input string message);
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
  endfunction

  initial begin
    wait (error_count >= 10);
    finish_bench();
  end

  // bench random numbers, independent of the simulator's seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // clocks
  real sample_period_ns = 0.8889;
  realtime sample_high = 0.444;
  realtime sample_low = 0.445;
  realtime fabric_offset = 0.3;
  logic sample_clock_enable = 1'b1;
  logic clocks_go = 1'b0;

  initial begin
    clk_sample = 1'b0;
    wait (clocks_go);
    forever begin
      #(sample_low);
      if (sample_clock_enable) begin
        clk_sample = 1'b1;
      end
      #(sample_high);
      clk_sample = 1'b0;
    end
  end

  initial begin
    clk_fabric = 1'b0;
    wait (clocks_go);
    #(fabric_offset);
    forever begin
      clk_fabric = 1'b1;
      #1.0;
      clk_fabric = 1'b0;
      #1.0;
    end
  end

  // sample domain bookkeeping
  typedef enum int {OUTPUT_IDLE, OUTPUT_LEARN, OUTPUT_LOCKED} output_mode_t;
  typedef enum int {ADC_RANDOM, ADC_QUIET, ADC_NOISE} adc_mode_t;

  longint sample_edge = 0;
  int sample_reset_edges = 0;
  int edges_since_sample_reset = 1000;
  int sample_resets_seen = 0;
  logic sample_checks = 1'b0;
  output_mode_t output_mode = OUTPUT_IDLE;
  adc_mode_t adc_mode = ADC_RANDOM;

  longint run_accept_edge = -1;
  longint run_complete_edge = -1;
  logic watch_run_accept = 1'b0;
  longint word0_edge = -1;
  logic stopping = 1'b0;
  longint stop_deadline_edge = -1;
  longint trigger_edges[$];
  longint nonzero_first = -1;
  longint nonzero_last = -1;
  int planned_words[$];
  int run_delay_estimate = 3;
  int hold_trigger_until = -1000;
  int noise_trigger_period = 64;

  // stream of the loaded case
  logic stream_armed = 1'b0;
  longint stream_edge = -1;
  longint stream_frame = -1;
  int stream_checked = 0;
  longint first_sat_edge = -1;

  // outputs of the current run
  int valid_count = 0;
  int zero_checked = 0;
  int unchecked_count = 0;
  longint first_valid_edge = -1;
  longint last_valid_edge = -1;
  logic [15:0] last_out_i = 16'h0000;
  logic [15:0] last_out_q = 16'h0000;

  // loaded case
  string case_name = "";
  logic [47:0] case_phase = 48'h0;
  logic [47:0] case_freq = 48'h0;
  logic [47:0] case_rate = 48'h0;
  int case_shift = 0;
  string case_coef_file = "";
  string case_table_file = "";
  logic [47:0] case_words[$];
  logic case_triggers[$];
  logic [15:0] expect_i[$];
  logic [15:0] expect_q[$];
  logic expect_marker[$];
  logic expect_sat[$];

  function automatic logic marker_rule(input longint m);
    longint low;
    longint high;
    low = (m == FIRST_VALID) ? word0_edge : word0_edge + FRAME_WORDS * m;
    high = word0_edge + FRAME_WORDS * m + FRAME_WORDS - 1;
    foreach (trigger_edges[index]) begin
      if (trigger_edges[index] >= low && trigger_edges[index] <= high) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic window_is_zero(input longint m);
    longint low;
    longint high;
    low = word0_edge + FRAME_WORDS * (m - TAPS + 1);
    high = word0_edge + FRAME_WORDS * m + FRAME_WORDS - 1;
    return nonzero_first < 0 || high < nonzero_first || low > nonzero_last;
  endfunction

  function automatic void check_output(input longint m);
    logic rule;
    longint r;
    valid_count++;
    if (first_valid_edge < 0) begin
      first_valid_edge = sample_edge;
    end
    last_valid_edge = sample_edge;
    rule = marker_rule(m);
    if (out_marker !== rule) begin
      fail($sformatf("output %0d: out_marker %b, the marker rule gives %b", m, out_marker, rule));
    end
    r = m - stream_frame;
    if (stream_frame >= 0 && r >= 0 && r < longint'(expect_i.size())) begin
      if (out_i !== expect_i[r] || out_q !== expect_q[r] || out_marker !== expect_marker[r]) begin
        fail($sformatf("mismatch %s output %0d: out_i %h out_q %h out_marker %b, expected %h %h %b",
                       case_name, r, out_i, out_q, out_marker, expect_i[r], expect_q[r], expect_marker[r]));
      end
      if (expect_marker[r] !== rule) begin
        fail($sformatf("%s output %0d: the vectors' marker %b differs from the marker rule %b", case_name, r, expect_marker[r], rule));
      end
      if (expect_sat[r] && first_sat_edge < 0) begin
        first_sat_edge = sample_edge;
      end
      stream_checked++;
    end else if (window_is_zero(m)) begin
      if (out_i !== 16'h0000 || out_q !== 16'h0000) begin
        fail($sformatf("output %0d of zero input is %h %h", m, out_i, out_q));
      end
      zero_checked++;
    end else begin
      unchecked_count++;
    end
  endfunction

  function automatic void check_outputs();
    logic changed;
    longint offset;
    logic due;
    changed = out_i !== last_out_i || out_q !== last_out_q;
    if (changed && out_valid !== 1'b1 && rst_sample_n === 1'b1 && edges_since_sample_reset > 4) begin
      fail($sformatf("out_i or out_q changed without out_valid (%h %h to %h %h)", last_out_i, last_out_q, out_i, out_q));
    end
    last_out_i = out_i;
    last_out_q = out_q;
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
    end
    if (out_marker !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_marker without out_valid");
    end
    if (stopping && stop_deadline_edge >= 0 && sample_edge > stop_deadline_edge) begin
      output_mode = OUTPUT_IDLE;
    end
    case (output_mode)
      OUTPUT_IDLE: begin
        if (out_valid === 1'b1) begin
          fail("out_valid while the datapath is stopped or in reset");
        end
      end
      OUTPUT_LEARN: begin
        if (out_valid === 1'b1) begin
          word0_edge = sample_edge - SEEN_FROM_FRAME_START - FRAME_WORDS * FIRST_VALID;
          if (run_accept_edge < 0 || run_complete_edge < 0 || word0_edge < run_accept_edge || word0_edge > run_complete_edge) begin
            fail($sformatf("first out_valid at edge %0d puts word 0 at edge %0d, outside the CTRL.RUN write (edges %0d to %0d)",
                           sample_edge, word0_edge, run_accept_edge, run_complete_edge));
          end
          output_mode = OUTPUT_LOCKED;
          if (stream_armed) begin
            stream_frame = FIRST_VALID;
            while (word0_edge + FRAME_WORDS * stream_frame < sample_edge + 2) begin
              stream_frame++;
            end
            stream_edge = word0_edge + FRAME_WORDS * stream_frame;
          end
          check_output(FIRST_VALID);
        end
      end
      OUTPUT_LOCKED: begin
        offset = sample_edge - word0_edge - SEEN_FROM_FRAME_START;
        due = offset >= FRAME_WORDS * FIRST_VALID && offset % FRAME_WORDS == 0;
        if (out_valid === 1'b1) begin
          if (!due) begin
            fail($sformatf("out_valid at edge %0d, %0d edges after word 0, off the output schedule", sample_edge, sample_edge - word0_edge));
          end else begin
            check_output(offset / FRAME_WORDS);
          end
        end else if (due && !stopping && sample_reset_edges == 0 && edges_since_sample_reset > 4) begin
          fail($sformatf("no out_valid for output %0d", offset / FRAME_WORDS));
        end
      end
      default: begin
      end
    endcase
  endfunction

  task automatic drive_adc();
    longint next;
    logic [47:0] data;
    logic trigger;
    longint index;
    next = sample_edge + 1;
    data = 48'h0;
    trigger = 1'b0;
    case (adc_mode)
      ADC_RANDOM: begin
        data = {random_word(), random_word()};
        trigger = random_word() % 8 == 0;
      end
      ADC_NOISE: begin
        data = {random_word(), random_word()};
        trigger = random_word() % 32'(noise_trigger_period) == 0;
      end
      default: begin
        if (run_accept_edge < 0 || next <= run_accept_edge + run_delay_estimate + hold_trigger_until) begin
          trigger = hold_trigger_until > -1000;
        end
        if (run_accept_edge >= 0) begin
          foreach (planned_words[entry]) begin
            if (next == run_accept_edge + run_delay_estimate + planned_words[entry]) begin
              trigger = 1'b1;
            end
          end
        end
        index = next - stream_edge;
        if (stream_edge >= 0 && index >= 0 && index < longint'(case_words.size())) begin
          data = case_words[index];
          trigger = case_triggers[index];
        end
      end
    endcase
    if (adc_mode != ADC_RANDOM) begin
      if (trigger) begin
        trigger_edges.push_back(next);
      end
      if (data != 48'h0) begin
        if (nonzero_first < 0) begin
          nonzero_first = next;
        end
        nonzero_last = next;
      end
    end
    adc_data = data;
    adc_trig = trigger;
  endtask

  always @(posedge clk_sample) begin
    sample_edge = sample_edge + 1;
    if (rst_sample_n !== 1'b1) begin
      sample_reset_edges++;
      edges_since_sample_reset = 0;
    end else begin
      sample_reset_edges = 0;
      edges_since_sample_reset++;
    end
    // the reset has passed the synchronizer and reached the output register
    if (sample_reset_edges == 4) begin
      sample_checks = 1'b1;
      output_mode = OUTPUT_IDLE;
      stopping = 1'b0;
      sample_resets_seen++;
    end
    if (sample_checks) begin
      check_outputs();
    end
  end

  // inputs change on the falling edge, half a cycle away from the edge that samples them
  always @(negedge clk_sample) begin
    drive_adc();
  end

  // fabric edges counted from the clock's start, so every process woken by one edge reads the same number
  function automatic longint fabric_edge;
    return longint'($floor(($realtime - fabric_offset) / 2.0 + 0.001));
  endfunction

  // AHB-Lite monitor
  typedef enum int {BUS_NONE, BUS_READ, BUS_WRITE} bus_phase_t;

  bus_phase_t bus_phase = BUS_NONE;
  logic error_first = 1'b0;
  logic fabric_checks = 1'b0;
  logic fabric_quiet = 1'b0;

  function automatic void check_bus();
    if ((hreadyout !== 1'b0 && hreadyout !== 1'b1) || (hresp !== 1'b0 && hresp !== 1'b1)) begin
      fail("hreadyout or hresp is unknown");
      return;
    end
    if (fabric_quiet && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hreadyout %b hresp %b during or after a fabric reset, before a transfer", hreadyout, hresp));
    end
    if (bus_phase == BUS_NONE) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b outside a data phase", hreadyout, hresp));
      end
      if (hrdata !== 32'h0) begin
        fail($sformatf("hrdata %h outside a data phase", hrdata));
      end
    end else if (hreadyout === 1'b0) begin
      if (hrdata !== 32'h0) begin
        fail($sformatf("hrdata %h in a wait state", hrdata));
      end
      if (hresp === 1'b1) begin
        if (error_first) begin
          fail("ERROR response with hreadyout low for two cycles");
        end
        error_first = 1'b1;
      end else if (error_first) begin
        fail("ERROR response not completed in its second cycle");
      end
    end else begin
      if (hresp === 1'b1 && !error_first) begin
        fail("ERROR response without its first cycle");
      end
      if (hresp === 1'b0 && error_first) begin
        fail("ERROR response first cycle followed by OKAY");
      end
      if (hrdata !== 32'h0 && !(bus_phase == BUS_READ && hresp === 1'b0)) begin
        fail($sformatf("hrdata %h outside the last cycle of an OKAY read", hrdata));
      end
      error_first = 1'b0;
      bus_phase = BUS_NONE;
    end
  endfunction

  always @(posedge clk_fabric) begin
    if (fabric_checks) begin
      check_bus();
    end
    if (rst_fabric_n !== 1'b1) begin
      fabric_checks = 1'b1;
      fabric_quiet = 1'b1;
      bus_phase = BUS_NONE;
      error_first = 1'b0;
    end else if (hready === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1) begin
      bus_phase = hwrite ? BUS_WRITE : BUS_READ;
      fabric_quiet = 1'b0;
    end
  end

  // AHB-Lite master
  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] wdata;
  } request_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic error;
    logic killed;
    int cycles;
    longint accept_edge;
    longint complete_edge;
    longint accept_fabric_edge;
    longint complete_fabric_edge;
  } response_t;

  request_t request_queue[$];
  response_t response_queue[$];

  function automatic request_t make_request(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    request_t request;
    request.select = 1'b1;
    request.trans = TRANS_NONSEQ;
    request.write = write;
    request.size = SIZE_WORD;
    request.address = address;
    request.wdata = wdata;
    return request;
  endfunction

  task automatic present(input request_t request);
    hsel = request.select;
    htrans = request.trans;
    hwrite = request.write;
    hsize = request.size;
    haddr = request.address;
  endtask

  // idle cycles carry random address fields that the slave must ignore
  task automatic present_idle();
    hsel = random_word() % 2 == 0;
    htrans = TRANS_IDLE;
    hwrite = random_word() % 2 == 0;
    hsize = 3'(random_word());
    haddr = 12'(random_word());
  endtask

  // one master process serves every caller, so that its code exists once
  logic ahb_start = 1'b0;
  logic ahb_now = 1'b0;
  logic ahb_busy = 1'b0;

  // runs request_queue as pipelined transfers into response_queue; the master drives on falling edges of clk_fabric
  // and samples on rising ones, and now means the caller has just seen a falling edge and the first address goes out at once
  task automatic ahb_run(input logic now);
    ahb_now = now;
    ahb_busy = 1'b1;
    ahb_start = 1'b1;
    wait (!ahb_busy);
  endtask

  task automatic ahb_serve();
    int issued;
    int address_slot;
    int data_slot;
    int waits;
    logic advanced;
    longint accept_edge;
    longint accept_fabric;
    response_t response;
    response_queue = {};
    if (request_queue.size() == 0) begin
      return;
    end
    if (!ahb_now) begin
      @(negedge clk_fabric);
    end
    present(request_queue[0]);
    hwdata = random_word();
    address_slot = 0;
    data_slot = -1;
    issued = 1;
    waits = 0;
    accept_edge = -1;
    accept_fabric = -1;
    while (address_slot >= 0 || data_slot >= 0) begin
      @(posedge clk_fabric);
      advanced = 1'b0;
      if (rst_fabric_n !== 1'b1) begin
        // bus reset: whatever is in flight is lost
        while (response_queue.size() < request_queue.size()) begin
          response = '0;
          response.killed = 1'b1;
          response.accept_edge = -1;
          response_queue.push_back(response);
        end
        address_slot = -1;
        data_slot = -1;
      end else if (hready === 1'b1) begin
        if (data_slot >= 0) begin
          response.rdata = hrdata;
          response.error = hresp;
          response.killed = 1'b0;
          response.cycles = waits + 1;
          response.accept_edge = accept_edge;
          response.complete_edge = sample_edge;
          response.accept_fabric_edge = accept_fabric;
          response.complete_fabric_edge = fabric_edge();
          response_queue.push_back(response);
        end
        data_slot = address_slot;
        waits = 0;
        advanced = 1'b1;
        if (data_slot >= 0) begin
          accept_edge = sample_edge;
          accept_fabric = fabric_edge();
          if (watch_run_accept) begin
            run_accept_edge = sample_edge;
            watch_run_accept = 1'b0;
          end
        end
      end else begin
        waits++;
        if (waits > 100) begin
          fail($sformatf("transfer to %h hangs with hreadyout low", request_queue[data_slot].address));
          finish_bench();
        end
      end
      @(negedge clk_fabric);
      if (advanced) begin
        hwdata = data_slot >= 0 ? request_queue[data_slot].wdata : random_word();
        if (issued < request_queue.size()) begin
          present(request_queue[issued]);
          address_slot = issued;
          issued++;
        end else begin
          present_idle();
          address_slot = -1;
        end
      end else if (address_slot < 0 && data_slot < 0) begin
        present_idle();
        hwdata = random_word();
      end
    end
  endtask

  initial begin
    forever begin
      wait (ahb_start);
      ahb_start = 1'b0;
      ahb_serve();
      ahb_busy = 1'b0;
    end
  end

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata, output response_t response);
    request_queue = {make_request(write, address, wdata)};
    ahb_run(1'b0);
    response = response_queue[0];
  endtask

  function automatic string outcome_name(input response_t response);
    if (response.killed) begin
      return "lost in a bus reset";
    end
    return response.error ? "ERROR" : "OKAY";
  endfunction

  function automatic string direction_name(input logic write);
    return write ? string'("write") : string'("read");
  endfunction

  function automatic logic fabric_register(input logic [11:0] address);
    return address == ADDRESS_STATUS || address == ADDRESS_INFO;
  endfunction

  task automatic write_ok(input logic [11:0] address, input logic [31:0] wdata);
    response_t response;
    access(1'b1, address, wdata, response);
    if (response.killed || response.error) begin
      fail($sformatf("write of %h to %h answered %s", wdata, address, outcome_name(response)));
    end else if (fabric_register(address) && response.cycles != 1) begin
      fail($sformatf("write to %h took %0d cycles, not zero wait states", address, response.cycles));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] rdata);
    response_t response;
    access(1'b0, address, 32'h0, response);
    rdata = response.rdata;
    if (response.killed || response.error) begin
      fail($sformatf("read of %h answered %s", address, outcome_name(response)));
    end else if (fabric_register(address) && response.cycles != 1) begin
      fail($sformatf("read of %h took %0d cycles, not zero wait states", address, response.cycles));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    read_ok(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, address, rdata, expected));
    end
  endtask

  // what names the case; size, alignment and address errors are decided at once and take exactly two cycles
  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                              input string what);
    request_t request;
    request = make_request(write, address, wdata);
    request.size = size;
    request_queue = {request};
    ahb_run(1'b0);
    if (response_queue[0].killed || !response_queue[0].error) begin
      fail($sformatf("%s: %s of %h size %0d answered %s", what, direction_name(write), address, size,
                     outcome_name(response_queue[0])));
    end else if ((what == "size" || what == "unaligned" || what == "unmapped") && response_queue[0].cycles != 2) begin
      fail($sformatf("%s: ERROR response to %h took %0d cycles", what, address, response_queue[0].cycles));
    end
  endtask

  // shadow of the register port
  logic [31:0] register_shadow[REGISTER_COUNT];
  logic [31:0] table_shadow[4][256];
  logic [15:0] coef_shadow[COEFFICIENTS];

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      0: return 32'h0000_0001;
      2, 4, 6: return 32'hFFFF_FFFF;
      3, 5, 7: return 32'h0000_FFFF;
      8: return 32'h0000_001F;
      9: return 32'h0000_0103;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void clear_register_shadow();
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      register_shadow[index] = 32'h0;
    end
    register_shadow[10] = INFO_VALUE;
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata);
    write_ok(address, wdata);
    register_shadow[address >> 2] = wdata & register_mask(address >> 2);
  endtask

  task automatic check_registers(input string what);
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      if (index != 1) begin
        expect_read(12'(index * 4), register_shadow[index], what);
      end
    end
  endtask

  // vectors
  function automatic string case_path(input string name);
    return $sformatf("tests/cases/%s", name);
  endfunction

  task automatic open_vectors(input string path, output int descriptor);
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("cannot read %s", path));
      finish_bench();
    end
  endtask

  task automatic next_line(input int descriptor, output string line, output logic found);
    int code;
    found = 1'b0;
    line = "";
    while (!$feof(descriptor)) begin
      code = $fgets(line, descriptor);
      if (code == 0) begin
        return;
      end
      if (line.len() > 1 && line[0] != "#") begin
        found = 1'b1;
        return;
      end
    end
  endtask

  task automatic read_case(input string name);
    int descriptor;
    string line;
    string key;
    string value;
    logic found;
    int code;
    int words;
    int outputs;
    logic [47:0] word;
    int flag;
    int number;
    int marker;
    int sat;
    logic [15:0] value_i;
    logic [15:0] value_q;
    case_name = name;
    words = -1;
    outputs = -1;
    open_vectors(case_path($sformatf("%s_T%0d.cfg", name, TAPS)), descriptor);
    forever begin
      next_line(descriptor, line, found);
      if (!found) begin
        break;
      end
      code = $sscanf(line, "%s %s", key, value);
      case (key)
        "phase": code = $sscanf(value, "%h", case_phase);
        "freq": code = $sscanf(value, "%h", case_freq);
        "rate": code = $sscanf(value, "%h", case_rate);
        "out_shift": code = $sscanf(value, "%d", case_shift);
        "coef": case_coef_file = value;
        "table": case_table_file = value;
        "words": code = $sscanf(value, "%d", words);
        "outputs": code = $sscanf(value, "%d", outputs);
        default: fail($sformatf("%s: unknown key %s", name, key));
      endcase
    end
    $fclose(descriptor);
    case_words = {};
    case_triggers = {};
    open_vectors(case_path($sformatf("%s_T%0d.adc", name, TAPS)), descriptor);
    forever begin
      next_line(descriptor, line, found);
      if (!found) begin
        break;
      end
      code = $sscanf(line, "%h %d", word, flag);
      if (code != 2) begin
        fail($sformatf("%s.adc: unreadable line %s", name, line));
      end
      case_words.push_back(word);
      case_triggers.push_back(flag != 0);
    end
    $fclose(descriptor);
    expect_i = {};
    expect_q = {};
    expect_marker = {};
    expect_sat = {};
    open_vectors(case_path($sformatf("%s_T%0d.out", name, TAPS)), descriptor);
    forever begin
      next_line(descriptor, line, found);
      if (!found) begin
        break;
      end
      code = $sscanf(line, "%d %h %h %d %d", number, value_i, value_q, marker, sat);
      if (code != 5 || number != expect_i.size()) begin
        fail($sformatf("%s.out: unreadable or out of order line %s", name, line));
      end
      expect_i.push_back(value_i);
      expect_q.push_back(value_q);
      expect_marker.push_back(marker != 0);
      expect_sat.push_back(sat != 0);
      if (sat != 0 && value_i != 16'h7FFF && value_i != 16'h8000 && value_q != 16'h7FFF && value_q != 16'h8000) begin
        fail($sformatf("%s.out: output %0d is marked saturated but is not full scale", name, number));
      end
    end
    $fclose(descriptor);
    if (words != case_words.size() || words % FRAME_WORDS != 0 || outputs != expect_i.size() || outputs != words / FRAME_WORDS) begin
      fail($sformatf("%s: %0d words and %0d outputs do not match the files (%0d, %0d)", name, words, outputs,
                     case_words.size(), expect_i.size()));
    end
  endtask

  string loaded_table = "";
  string loaded_coefficients = "";

  task automatic load_table(input string file);
    int descriptor;
    string line;
    logic found;
    int code;
    logic [31:0] entry;
    int count;
    write_register(ADDRESS_LO_LANE, 32'h0);
    request_queue = {};
    count = 0;
    open_vectors(case_path(file), descriptor);
    forever begin
      next_line(descriptor, line, found);
      if (!found) begin
        break;
      end
      code = $sscanf(line, "%h", entry);
      if (count < 256) begin
        request_queue.push_back(make_request(1'b1, ADDRESS_TABLE + 12'(4 * count), entry));
        for (int lane = 0; lane < 4; lane++) begin
          table_shadow[lane][count] = entry;
        end
      end
      count++;
    end
    $fclose(descriptor);
    if (count != 256) begin
      fail($sformatf("%s has %0d entries", file, count));
    end
    ahb_run(1'b0);
    foreach (response_queue[index]) begin
      if (response_queue[index].error || response_queue[index].killed) begin
        fail($sformatf("LO table write %0d answered ERROR", index));
      end
    end
    loaded_table = file;
  endtask

  task automatic load_coefficients(input string file);
    int descriptor;
    string line;
    logic found;
    int code;
    logic [15:0] entry;
    int count;
    request_queue = {};
    count = 0;
    open_vectors(case_path(file), descriptor);
    forever begin
      next_line(descriptor, line, found);
      if (!found) begin
        break;
      end
      code = $sscanf(line, "%h", entry);
      if (count < COEFFICIENTS) begin
        // the upper half-word is ignored by the slave
        request_queue.push_back(make_request(1'b1, ADDRESS_COEF + 12'(4 * count), {16'(random_word()), entry}));
        coef_shadow[count] = entry;
      end
      count++;
    end
    $fclose(descriptor);
    if (count != COEFFICIENTS) begin
      fail($sformatf("%s has %0d coefficients", file, count));
    end
    ahb_run(1'b0);
    foreach (response_queue[index]) begin
      if (response_queue[index].error || response_queue[index].killed) begin
        fail($sformatf("coefficient write %0d answered ERROR", index));
      end
    end
    loaded_coefficients = file;
  endtask

  task automatic serve_configure();
    if (loaded_table != case_table_file) begin
      load_table(case_table_file);
    end
    if (loaded_coefficients != case_coef_file) begin
      load_coefficients(case_coef_file);
    end
    write_register(ADDRESS_PHASE_LO, case_phase[31:0]);
    write_register(ADDRESS_PHASE_HI, {16'(random_word()), case_phase[47:32]});
    write_register(ADDRESS_FREQ_LO, case_freq[31:0]);
    write_register(ADDRESS_FREQ_HI, {16'(random_word()), case_freq[47:32]});
    write_register(ADDRESS_RATE_LO, case_rate[31:0]);
    write_register(ADDRESS_RATE_HI, {16'(random_word()), case_rate[47:32]});
    write_register(ADDRESS_OUT_SHIFT, {27'(random_word()), 5'(case_shift)});
  endtask

  // one process loads and configures cases for every caller, so that its code exists once
  logic case_start = 1'b0;
  logic case_busy = 1'b0;
  logic case_configure = 1'b0;
  string case_request = "";

  task automatic load_case(input string name);
    case_request = name;
    case_configure = 1'b0;
    case_busy = 1'b1;
    case_start = 1'b1;
    wait (!case_busy);
  endtask

  task automatic configure_case();
    case_configure = 1'b1;
    case_busy = 1'b1;
    case_start = 1'b1;
    wait (!case_busy);
  endtask

  initial begin
    forever begin
      wait (case_start);
      case_start = 1'b0;
      if (case_configure) begin
        serve_configure();
      end else begin
        read_case(case_request);
      end
      case_busy = 1'b0;
    end
  end

  // runs
  task automatic wait_sample_edges(input int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic start_run(input adc_mode_t mode, input logic with_stream);
    response_t response;
    if (output_mode != OUTPUT_IDLE) begin
      fail("a run was started while the bench still expects outputs");
    end
    trigger_edges = {};
    nonzero_first = -1;
    nonzero_last = -1;
    stream_armed = with_stream;
    stream_edge = -1;
    stream_frame = -1;
    stream_checked = 0;
    first_sat_edge = -1;
    valid_count = 0;
    zero_checked = 0;
    unchecked_count = 0;
    first_valid_edge = -1;
    last_valid_edge = -1;
    word0_edge = -1;
    stopping = 1'b0;
    stop_deadline_edge = -1;
    run_accept_edge = -1;
    run_complete_edge = -1;
    adc_mode = mode;
    output_mode = OUTPUT_LEARN;
    watch_run_accept = 1'b1;
    access(1'b1, ADDRESS_CTRL, 32'h1, response);
    watch_run_accept = 1'b0;
    if (response.error || response.killed) begin
      fail("CTRL.RUN write answered ERROR");
      output_mode = OUTPUT_IDLE;
    end
    run_complete_edge = response.complete_edge;
    register_shadow[0] = 32'h1;
  endtask

  task automatic wait_learned();
    longint limit;
    limit = sample_edge + 200 + FRAME_WORDS * TAPS;
    while (output_mode == OUTPUT_LEARN && sample_edge < limit) begin
      @(posedge clk_sample);
    end
    if (output_mode != OUTPUT_LOCKED) begin
      fail("no first out_valid after CTRL.RUN rose");
    end
  endtask

  task automatic wait_stream(input int outputs);
    longint limit;
    wait_learned();
    limit = sample_edge + 200 + FRAME_WORDS * (outputs + TAPS + 8);
    while (stream_checked < outputs && sample_edge < limit && output_mode == OUTPUT_LOCKED) begin
      @(posedge clk_sample);
    end
    if (stream_checked < outputs) begin
      fail($sformatf("%s: only %0d of %0d outputs arrived", case_name, stream_checked, outputs));
    end
  endtask

  task automatic wait_valid_count(input int count);
    longint limit;
    limit = sample_edge + 200 + FRAME_WORDS * (count + TAPS + 4);
    while (valid_count < count && sample_edge < limit && output_mode != OUTPUT_IDLE) begin
      @(posedge clk_sample);
    end
    if (valid_count < count) begin
      fail($sformatf("only %0d of %0d outputs arrived", valid_count, count));
    end
  endtask

  longint stop_accept_edge = -1;

  // quiet: edges to wait after the stop, in which a stray out_valid would fail
  task automatic stop_run(input int quiet);
    response_t response;
    stopping = 1'b1;
    stop_deadline_edge = -1;
    access(1'b1, ADDRESS_CTRL, 32'h0, response);
    if (response.error || response.killed) begin
      fail("CTRL.RUN clear answered ERROR");
    end
    stop_accept_edge = response.accept_edge;
    stop_deadline_edge = response.complete_edge + 2;
    register_shadow[0] = 32'h0;
    while (output_mode != OUTPUT_IDLE) begin
      @(posedge clk_sample);
    end
    adc_mode = ADC_RANDOM;
    planned_words = {};
    hold_trigger_until = -1000;
    stream_armed = 1'b0;
    wait_sample_edges(quiet);
  endtask

  task automatic play_case(input string name);
    load_case(name);
    configure_case();
    start_run(ADC_QUIET, 1'b1);
    wait_stream(expect_i.size());
    stop_run(80);
    $display("case %s: %0d outputs match, %0d zero outputs before the stream", name, stream_checked, zero_checked);
  endtask

  // resets
  task automatic sample_reset(input int sample_cycles, input int fabric_cycles);
    rst_sample_n = 1'b0;
    fork
      repeat (sample_cycles) @(posedge clk_sample);
      repeat (fabric_cycles) @(posedge clk_fabric);
    join
    #(0.1);
    rst_sample_n = 1'b1;
  endtask

  // asserted on the next falling edge and sampled low on `cycles` rising edges; returns on the falling edge that
  // releases it, with fabric_reset_release the last rising edge that saw it low
  longint fabric_reset_release = -1;

  task automatic fabric_reset(input int cycles);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (cycles) @(posedge clk_fabric);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    fabric_reset_release = fabric_edge();
  endtask

  task automatic after_sample_reset();
    clear_register_shadow();
    adc_mode = ADC_RANDOM;
    planned_words = {};
    hold_trigger_until = -1000;
    stream_armed = 1'b0;
    // the fabric side sees the release within three cycles
    repeat (4) @(posedge clk_fabric);
  endtask

  task automatic power_on(input logic minimum);
    // the design's assertions hold from its reset on, since the state before it is arbitrary
    $assertoff(0);
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    clocks_go = 1'b1;
    if (minimum) begin
      fork
        sample_reset(16, 4);
        begin
          @(posedge clk_fabric);
          fabric_reset(8);
        end
      join
    end else begin
      fork
        sample_reset(24, 6);
        begin
          @(posedge clk_fabric);
          fabric_reset(12);
        end
      join
    end
    $asserton(0);
    clear_register_shadow();
    repeat (4) @(posedge clk_fabric);
  endtask

  // random data and coefficients may saturate, so only RUNNING is checked
  task automatic expect_running(input logic running, input string what);
    logic [31:0] rdata;
    read_ok(ADDRESS_STATUS, rdata);
    if (rdata[0] !== running || rdata[31:2] !== 30'h0) begin
      fail($sformatf("%s: STATUS reads %h", what, rdata));
    end
  endtask

  task automatic check_idle_status(input string what);
    expect_read(ADDRESS_STATUS, 32'h0, what);
    expect_read(ADDRESS_INFO, INFO_VALUE, what);
  endtask

  // figures
  task automatic report_throughput();
    real average;
    if (valid_count < 2) begin
      fail("too few outputs to measure throughput");
      return;
    end
    average = real'(last_valid_edge - first_valid_edge) / real'(valid_count - 1);
    $display("FIGURE cycles_per_output %0.3f", average);
  endtask

  // tests
  task automatic test_workload();
    power_on(1'b0);
    check_idle_status("after reset");
    load_case("workload");
    configure_case();
    start_run(ADC_QUIET, 1'b1);
    wait_learned();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_stream(expect_i.size());
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    report_throughput();
    stop_run(80);
    $display("case workload: %0d outputs match, %0d zero outputs before the stream", stream_checked, zero_checked);
    check_idle_status("after the workload");
  endtask

  // triggers
  logic frame_hit[TAPS + 2];
  logic word0_alone = 1'b0;

  task automatic noise_run();
    start_run(ADC_NOISE, 1'b0);
    wait_valid_count(random_range(1, TAPS + 2));
    wait_sample_edges(random_range(0, 15));
    stop_run(random_range(0, 1) == 1 ? 80 : 0);
  endtask

  // zero input with triggers on chosen words of the run; every output must be zero and its marker follow the rule
  task automatic planned_run(input int words[$], input int hold);
    int hits[$];
    planned_words = words;
    hold_trigger_until = hold;
    start_run(ADC_QUIET, 1'b0);
    wait_valid_count(4);
    stop_run(80);
    if (zero_checked != valid_count) begin
      fail($sformatf("zero-input run: %0d of %0d outputs checked as zero", zero_checked, valid_count));
    end
    run_delay_estimate = int'(word0_edge - run_accept_edge);
    foreach (trigger_edges[index]) begin
      if (trigger_edges[index] >= word0_edge) begin
        hits.push_back(int'(trigger_edges[index] - word0_edge));
      end
    end
    if (hold < -999 && hits.size() == 1 && hits[0] == 0) begin
      word0_alone = 1'b1;
    end
    if (hits.size() == 1 && hits[0] / FRAME_WORDS < TAPS + 2) begin
      frame_hit[hits[0] / FRAME_WORDS] = 1'b1;
    end
    $display("zero-input run: triggers on run words %p, %0d outputs zero, word 0 at %0d edges after the CTRL write",
             hits, valid_count, run_delay_estimate);
  endtask

  task automatic test_triggers();
    int attempts;
    int no_words[$];
    power_on(1'b0);
    load_case("trigger_positions");
    configure_case();
    for (int frame = 0; frame < TAPS + 2; frame++) begin
      frame_hit[frame] = 1'b0;
    end

    // first run after reset: memories hold their power-up contents, trigger held through the rise of CTRL.RUN
    planned_run(no_words, 4);
    noise_run();

    // single triggers on word 0 and in each of the first frames
    attempts = 0;
    while (!word0_alone && attempts < 6) begin
      planned_run({0}, -1000);
      noise_run();
      attempts++;
    end
    if (!word0_alone) begin
      fail("no run placed a single trigger on word 0");
    end
    for (int frame = 0; frame < TAPS + 2; frame++) begin
      attempts = 0;
      while (!frame_hit[frame] && attempts < 4) begin
        planned_run({FRAME_WORDS * frame + random_range(1, 14)}, -1000);
        noise_run();
        attempts++;
      end
      if (!frame_hit[frame]) begin
        fail($sformatf("no run placed a trigger in frame %0d", frame));
      end
    end

    // triggers just before CTRL.RUN rises are ignored
    planned_run({-1}, -1000);
    planned_run({-3, -2}, -1000);
    noise_run();

    // adjacent triggers and several triggers before one output
    planned_run({1, 2}, -1000);
    planned_run({FRAME_WORDS - 1, FRAME_WORDS}, -1000);
    noise_run();
    planned_run({FRAME_WORDS * FIRST_VALID - 1, FRAME_WORDS * FIRST_VALID}, -1000);
    planned_run({FRAME_WORDS * FIRST_VALID + 15, FRAME_WORDS * TAPS}, -1000);
    noise_run();
    planned_run({FRAME_WORDS * TAPS + 3, FRAME_WORDS * TAPS + 4}, -1000);
    planned_run({5, FRAME_WORDS * FIRST_VALID + 2}, -1000);

    // vectors, each after a run of random data and triggers that leaves stale state behind
    noise_run();
    play_case("trigger_positions");
    noise_run();
    play_case("impulse");
    noise_run();
    play_case("step");
  endtask

  // stop and restart in every phase of a frame
  task automatic test_restarts();
    int phase_count[16];
    int target;
    int outputs;
    int phase;
    int iteration;
    longint offset;
    logic all_hit;
    power_on(1'b0);
    load_case("trigger_positions");
    configure_case();
    outputs = expect_i.size();
    for (int index = 0; index < 16; index++) begin
      phase_count[index] = 0;
    end
    all_hit = 1'b0;
    iteration = 0;
    while (!all_hit && iteration < 48) begin
      target = 0;
      while (phase_count[target] > 0) begin
        target++;
      end
      start_run(ADC_QUIET, 1'b1);
      if (iteration % 6 == 5) begin
        // stop while the pipeline fills, before the first output
        wait_sample_edges(random_range(0, FRAME_WORDS * TAPS + 40));
        stop_run(random_range(0, 1) == 1 ? 80 : 0);
      end else begin
        wait_learned();
        wait_stream_count(random_range(1, outputs - 16));
        // aim the acceptance of the CTRL write at the target phase of the frame
        do begin
          @(posedge clk_fabric);
          offset = sample_edge + 2 - word0_edge;
        end while (offset % FRAME_WORDS != target && output_mode == OUTPUT_LOCKED);
        stop_run(random_range(0, 1) == 1 ? 80 : 0);
        phase = int'((stop_accept_edge - word0_edge) % FRAME_WORDS);
        phase_count[phase]++;
        $display("stop in frame phase %0d after %0d outputs of %s", phase, stream_checked, case_name);
      end
      all_hit = 1'b1;
      for (int index = 0; index < 16; index++) begin
        all_hit &= phase_count[index] > 0;
      end
      iteration++;
    end
    if (!all_hit) begin
      fail($sformatf("stops did not reach every phase of a frame: %p", phase_count));
    end
    play_case("trigger_positions");
    play_case("rounding");
  endtask

  // registers, tables and coefficients
  task automatic check_table(input int lane, input int first, input int last, input string what);
    write_register(ADDRESS_LO_LANE, 32'(lane));
    request_queue = {};
    for (int entry = first; entry <= last; entry++) begin
      request_queue.push_back(make_request(1'b0, ADDRESS_TABLE + 12'(4 * entry), 32'h0));
    end
    ahb_run(1'b0);
    foreach (response_queue[index]) begin
      if (response_queue[index].error || response_queue[index].killed) begin
        fail($sformatf("%s: LO table read %0d answered ERROR", what, first + index));
      end else if (response_queue[index].rdata !== table_shadow[lane][first + index]) begin
        fail($sformatf("%s: lane %0d LO table entry %0d reads %h, expected %h", what, lane, first + index,
                       response_queue[index].rdata, table_shadow[lane][first + index]));
      end
    end
  endtask

  task automatic check_coefficients(input int first, input int last, input string what);
    request_queue = {};
    for (int entry = first; entry <= last; entry++) begin
      request_queue.push_back(make_request(1'b0, ADDRESS_COEF + 12'(4 * entry), 32'h0));
    end
    ahb_run(1'b0);
    foreach (response_queue[index]) begin
      if (response_queue[index].error || response_queue[index].killed) begin
        fail($sformatf("%s: coefficient read %0d answered ERROR", what, first + index));
      end else if (response_queue[index].rdata !== {16'h0, coef_shadow[first + index]}) begin
        fail($sformatf("%s: COEF[%0d] reads %h, expected %h", what, first + index, response_queue[index].rdata,
                       coef_shadow[first + index]));
      end
    end
  endtask

  task automatic write_coefficient(input int entry, input logic [15:0] value);
    write_ok(ADDRESS_COEF + 12'(4 * entry), {16'(random_word()), value});
    coef_shadow[entry] = value;
  endtask

  task automatic check_registers_batch(input string what);
    request_queue = {};
    for (int index = 0; index < REGISTER_COUNT; index++) begin
      request_queue.push_back(make_request(1'b0, 12'(4 * index), 32'h0));
    end
    ahb_run(1'b0);
    foreach (response_queue[index]) begin
      if (response_queue[index].error || response_queue[index].killed) begin
        fail($sformatf("%s: read of register %h answered ERROR", what, 4 * index));
      end else if (index != 1 && response_queue[index].rdata !== register_shadow[index]) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, 4 * index, response_queue[index].rdata,
                       register_shadow[index]));
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] rdata;
    int entries[$];
    request_t request;
    logic [2:0] sizes[$];
    logic [11:0] unmapped[$];
    logic [11:0] targets[$];
    power_on(1'b0);

    // reset values
    check_registers_batch("reset value");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after reset");

    // walking ones and random words in every register at once
    for (int pattern = 0; pattern < 36; pattern++) begin
      request_queue = {};
      for (int index = 2; index <= 9; index++) begin
        value = pattern < 32 ? 32'h1 << ((pattern + 3 * index) % 32) : (pattern == 32 ? 32'hFFFF_FFFF : random_word());
        request_queue.push_back(make_request(1'b1, 12'(4 * index), value));
        register_shadow[index] = value & register_mask(index);
      end
      // CTRL bits other than RUN read zero, and RUN stays clear here
      request_queue.push_back(make_request(1'b1, ADDRESS_CTRL, random_word() & 32'hFFFF_FFFE));
      ahb_run(1'b0);
      foreach (response_queue[index]) begin
        if (response_queue[index].error) begin
          fail($sformatf("register pattern %0d: write %0d answered ERROR", pattern, index));
        end
      end
      check_registers_batch($sformatf("register pattern %0d", pattern));
    end

    // fabric registers ignore writes
    write_ok(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_ok(ADDRESS_INFO, 32'hFFFF_FFFF);
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO after a write");
    check_registers_batch("after writes to STATUS and INFO");

    // LO tables: broadcast, then every lane read back
    write_register(ADDRESS_LO_LANE, 32'h0);
    request_queue = {};
    for (int entry = 0; entry < 256; entry++) begin
      value = random_word();
      request_queue.push_back(make_request(1'b1, ADDRESS_TABLE + 12'(4 * entry), value));
      for (int lane = 0; lane < 4; lane++) begin
        table_shadow[lane][entry] = value;
      end
    end
    ahb_run(1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      check_table(lane, 0, 255, "broadcast table write");
    end

    // LO_LANE.WRITE_ONE gives each lane its own word
    entries = {0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 254, 253, 251, 247, 239, 223, 191, 127};
    repeat (6) entries.push_back(random_range(0, 255));
    for (int lane = 0; lane < 4; lane++) begin
      write_register(ADDRESS_LO_LANE, 32'h100 | 32'(lane));
      request_queue = {};
      foreach (entries[index]) begin
        value = {8'(lane), 8'(entries[index]), 16'(random_word())};
        request_queue.push_back(make_request(1'b1, ADDRESS_TABLE + 12'(4 * entries[index]), value));
        table_shadow[lane][entries[index]] = value;
      end
      ahb_run(1'b0);
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_table(lane, 0, 255, "single-lane table write");
    end
    write_register(ADDRESS_LO_LANE, 32'h103);
    expect_read(ADDRESS_LO_LANE, 32'h103, "LO_LANE");

    // coefficients, with read-modify-write of their shared words
    for (int entry = 0; entry < COEFFICIENTS; entry++) begin
      write_coefficient(entry, 16'(random_word()));
    end
    check_coefficients(0, COEFFICIENTS - 1, "coefficient write");
    for (int entry = 0; entry < COEFFICIENTS; entry += 3) begin
      write_coefficient(entry, 16'(random_word()));
    end
    check_coefficients(0, COEFFICIENTS - 1, "coefficient rewrite");

    // unsupported sizes, unaligned and unmapped addresses
    sizes = {3'b000, 3'b001, 3'b011, 3'b100, 3'b101, 3'b110, 3'b111};
    targets = {ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_PHASE_LO, ADDRESS_OUT_SHIFT, ADDRESS_INFO, ADDRESS_COEF + 12'h4,
               ADDRESS_TABLE + 12'h8};
    foreach (targets[target]) begin
      foreach (sizes[size]) begin
        expect_error(1'b1, targets[target], sizes[size], targets[target] == ADDRESS_CTRL ? 32'h1 : random_word(), "size");
        expect_error(1'b0, targets[target], sizes[size], 32'h0, "size");
      end
      for (int low = 1; low < 4; low++) begin
        expect_error(1'b1, targets[target] + 12'(low), SIZE_WORD, targets[target] == ADDRESS_CTRL ? 32'h1 : random_word(),
                     "unaligned");
        expect_error(1'b0, targets[target] + 12'(low), SIZE_WORD, 32'h0, "unaligned");
      end
    end
    unmapped = {12'h02C, 12'h030, 12'h040, 12'h080, 12'h0FC, 12'h380, 12'h3FC, 12'h800, 12'h804, 12'h808, 12'hA24, 12'hC00, 12'hFFC};
    if (COEFFICIENTS < 160) begin
      unmapped.push_back(ADDRESS_COEF + 12'(4 * COEFFICIENTS));
      unmapped.push_back(12'h37C);
    end
    foreach (unmapped[index]) begin
      expect_error(1'b1, unmapped[index], SIZE_WORD, random_word(), "unmapped");
      expect_error(1'b0, unmapped[index], SIZE_WORD, 32'h0, "unmapped");
    end
    check_registers_batch("after rejected transfers");
    for (int lane = 0; lane < 4; lane++) begin
      check_table(lane, 0, 15, "after rejected transfers");
    end
    check_coefficients(0, COEFFICIENTS - 1, "after rejected transfers");

    // transfers that the slave must ignore, and SEQ
    request = make_request(1'b1, ADDRESS_PHASE_LO, ~register_shadow[2]);
    request.select = 1'b0;
    request_queue = {request};
    request.select = 1'b1;
    request.trans = TRANS_IDLE;
    request_queue.push_back(request);
    request.trans = TRANS_BUSY;
    request_queue.push_back(request);
    ahb_run(1'b0);
    check_registers_batch("after IDLE, BUSY and unselected transfers");
    request = make_request(1'b1, ADDRESS_FREQ_LO, 32'hC001_D00D);
    request.trans = TRANS_SEQ;
    request_queue = {request};
    ahb_run(1'b0);
    register_shadow[4] = 32'hC001_D00D;
    check_registers_batch("after a SEQ write");
    @(negedge clk_fabric);
    hready_held_low = 1'b1;
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = SIZE_WORD;
    haddr = ADDRESS_RATE_LO;
    @(negedge clk_fabric);
    hwdata = 32'hBAD0_BAD0;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    @(negedge clk_fabric);
    hready_held_low = 1'b0;
    repeat (2) @(posedge clk_fabric);
    check_registers_batch("after a transfer with hready low");

    // pipelined mix of fabric and sample-domain transfers
    request_queue = {make_request(1'b0, ADDRESS_INFO, 32'h0), make_request(1'b1, ADDRESS_PHASE_LO, 32'h1357_9BDF),
                     make_request(1'b0, ADDRESS_STATUS, 32'h0), make_request(1'b0, ADDRESS_PHASE_LO, 32'h0),
                     make_request(1'b0, ADDRESS_COEF + 12'h8, 32'h0), make_request(1'b0, ADDRESS_INFO, 32'h0),
                     make_request(1'b1, ADDRESS_LO_LANE, 32'h2), make_request(1'b0, ADDRESS_TABLE + 12'h10, 32'h0),
                     make_request(1'b0, 12'h800, 32'h0), make_request(1'b0, ADDRESS_PHASE_LO, 32'h0)};
    ahb_run(1'b0);
    register_shadow[2] = 32'h1357_9BDF;
    register_shadow[9] = 32'h2;
    if (response_queue[0].rdata !== INFO_VALUE || response_queue[1].error || response_queue[2].rdata !== 32'h0 ||
        response_queue[3].rdata !== 32'h1357_9BDF || response_queue[4].rdata !== {16'h0, coef_shadow[2]} ||
        response_queue[5].rdata !== INFO_VALUE || response_queue[6].error || response_queue[7].rdata !== table_shadow[2][4] ||
        !response_queue[8].error || response_queue[9].rdata !== 32'h1357_9BDF) begin
      fail("pipelined transfers answered wrongly");
    end

    // while running: configuration writes and memory access are refused
    start_run(ADC_NOISE, 1'b0);
    wait_learned();
    expect_running(1'b1, "STATUS while running");
    for (int index = 2; index <= 8; index++) begin
      expect_error(1'b1, 12'(4 * index), SIZE_WORD, random_word(), "configuration write while running");
    end
    expect_error(1'b1, ADDRESS_COEF + 12'h4, SIZE_WORD, random_word(), "coefficient write while running");
    expect_error(1'b0, ADDRESS_COEF + 12'h4, SIZE_WORD, 32'h0, "coefficient read while running");
    expect_error(1'b1, ADDRESS_TABLE + 12'h10, SIZE_WORD, random_word(), "table write while running");
    expect_error(1'b0, ADDRESS_TABLE + 12'h10, SIZE_WORD, 32'h0, "table read while running");
    write_register(ADDRESS_LO_LANE, 32'h101);
    write_ok(ADDRESS_CTRL, 32'h1);
    check_registers_batch("while running");
    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO while running");
    wait_valid_count(3);
    stop_run(0);
    repeat (3) @(posedge clk_fabric);
    expect_running(1'b0, "STATUS after the stop");
    check_coefficients(0, 3, "after refused writes");
    for (int lane = 0; lane < 4; lane++) begin
      check_table(lane, 0, 7, "after refused writes");
    end

    // the loaded tables and coefficients drive the datapath
    loaded_table = "";
    loaded_coefficients = "";
    play_case("random_table");
    play_case("lo_sweep");
  endtask

  // saturation
  longint run_complete_fabric = -1;

  task automatic poll_status(input int outputs);
    response_t response;
    logic sat_seen;
    longint limit;
    sat_seen = 1'b0;
    limit = sample_edge + 400 + FRAME_WORDS * (outputs + 2 * TAPS + 8);
    while (stream_checked < outputs && sample_edge < limit && output_mode != OUTPUT_IDLE) begin
      access(1'b0, ADDRESS_STATUS, 32'h0, response);
      if (response.error || response.cycles != 1) begin
        fail("STATUS read not answered OKAY with zero wait states");
      end
      if (response.accept_fabric_edge > run_complete_fabric + 3 && response.rdata[0] !== 1'b1) begin
        fail("STATUS.RUNNING low while running");
      end
      if (response.rdata[1] === 1'b1 && (first_sat_edge < 0 || response.complete_edge < first_sat_edge)) begin
        fail("STATUS.SAT set before the first saturating output");
      end
      if (response.rdata[1] !== 1'b1 && first_sat_edge >= 0 && response.accept_edge > first_sat_edge + 16) begin
        fail("STATUS.SAT not set after a saturating output");
      end
      if (sat_seen && response.rdata[1] !== 1'b1) begin
        fail("STATUS.SAT fell while running");
      end
      sat_seen |= response.rdata[1] === 1'b1;
    end
    if (stream_checked < outputs) begin
      fail($sformatf("%s: only %0d of %0d outputs arrived", case_name, stream_checked, outputs));
    end
  endtask

  task automatic saturation_case(input string name, input logic saturates);
    logic [31:0] rdata;
    load_case(name);
    configure_case();
    start_run(ADC_QUIET, 1'b1);
    run_complete_fabric = fabric_edge();
    wait_learned();
    poll_status(expect_i.size());
    if (saturates != (first_sat_edge >= 0)) begin
      fail($sformatf("case %s: saturating outputs expected %b, found %b", name, saturates, first_sat_edge >= 0));
    end
    stop_run(0);
    repeat (3) @(posedge clk_fabric);
    expect_read(ADDRESS_STATUS, saturates ? 32'h2 : 32'h0, $sformatf("STATUS after case %s", name));
    $display("case %s: %0d outputs match, STATUS.SAT %b", name, stream_checked, saturates);
  endtask

  task automatic test_saturation();
    response_t response;
    longint limit;
    power_on(1'b0);
    saturation_case("no_saturation", 1'b0);
    saturation_case("saturation", 1'b1);

    // CTRL.RUN rising clears the sticky bit
    start_run(ADC_QUIET, 1'b0);
    run_complete_fabric = fabric_edge();
    limit = fabric_edge() + 20;
    while (fabric_edge() < limit) begin
      access(1'b0, ADDRESS_STATUS, 32'h0, response);
      if (response.accept_fabric_edge > run_complete_fabric + 3 && response.rdata !== 32'h1) begin
        fail($sformatf("STATUS reads %h after CTRL.RUN rose, expected 1", response.rdata));
      end
    end
    wait_valid_count(2);
    stop_run(0);
    repeat (3) @(posedge clk_fabric);
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after a run without saturation");

    // a sample reset clears it
    saturation_case("saturation", 1'b1);
    @(posedge clk_fabric);
    #(0.37);
    sample_reset(20, 4);
    after_sample_reset();
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after a sample reset");

    // output stage limits
    play_case("accumulator_range");
    play_case("shift_max");
  endtask

  // resets in mid-traffic
  task automatic wait_stream_count(input int count);
    while (stream_checked < count && output_mode == OUTPUT_LOCKED) begin
      @(posedge clk_sample);
    end
  endtask

  task automatic check_after_fabric_reset(input logic [31:0] lane_value, input string what);
    if (response_queue.size() != 3) begin
      fail($sformatf("%s: transfers after the reset did not complete", what));
    end else begin
      if (response_queue[0].error || response_queue[0].killed || response_queue[0].accept_fabric_edge != fabric_reset_release + 1) begin
        fail($sformatf("%s: the first transfer after release was not accepted on the first edge and served", what));
      end
      if (response_queue[1].rdata !== lane_value || response_queue[1].error) begin
        fail($sformatf("%s: LO_LANE reads %h after the first write, expected %h", what, response_queue[1].rdata, lane_value));
      end
      if (response_queue[2].rdata !== register_shadow[2] || response_queue[2].error) begin
        fail($sformatf("%s: PHASE_LO reads %h, expected %h", what, response_queue[2].rdata, register_shadow[2]));
      end
    end
  endtask

  // fabric reset of `cycles` edges, then a write, read and read presented on the first edge after release
  task automatic fabric_reset_and_access(input int cycles, input logic [31:0] lane_value);
    fabric_reset(cycles);
    request_queue = {make_request(1'b1, ADDRESS_LO_LANE, lane_value), make_request(1'b0, ADDRESS_LO_LANE, 32'h0),
                     make_request(1'b0, ADDRESS_PHASE_LO, 32'h0)};
    ahb_run(1'b1);
    register_shadow[9] = lane_value & register_mask(9);
  endtask

  task automatic test_resets();
    response_t response;
    response_t in_flight;
    logic [31:0] lane_value;
    int entry;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [31:0] rdata;
    power_on(1'b0);
    load_case("step");
    configure_case();

    // fabric reset alone while the stream runs: the datapath goes on
    start_run(ADC_QUIET, 1'b1);
    wait_learned();
    for (int round = 0; round < 4; round++) begin
      wait_stream_count(8 + 12 * round);
      lane_value = 32'h100 | 32'(round);
      @(posedge clk_fabric);
      fork
        begin
          request_queue = {make_request(1'b0, ADDRESS_PHASE_LO, 32'h0)};
          ahb_run(1'b0);
          in_flight = response_queue[0];
        end
        begin
          repeat (round + 1) @(posedge clk_fabric);
          fabric_reset_and_access(8 + round, lane_value);
        end
      join
      if (!in_flight.killed && (in_flight.error || in_flight.rdata !== register_shadow[2])) begin
        fail("a read completed before the fabric reset answered wrongly");
      end
      check_after_fabric_reset(lane_value, "fabric reset while running");
    end
    wait_stream(expect_i.size());
    stop_run(80);
    $display("case %s: %0d outputs match through four fabric resets", case_name, stream_checked);

    // sample reset alone while the stream runs, with a read waiting
    start_run(ADC_QUIET, 1'b1);
    wait_stream(20);
    @(posedge clk_fabric);
    fork
      begin
        access(1'b0, ADDRESS_PHASE_LO, 32'h0, in_flight);
        if (!in_flight.error && in_flight.rdata !== register_shadow[2]) begin
          fail("a read before the sample reset answered wrongly");
        end
        repeat (2) @(posedge clk_fabric);
        expect_read(ADDRESS_INFO, INFO_VALUE, "INFO during a sample reset");
        read_ok(ADDRESS_STATUS, rdata);
        expect_error(1'b0, ADDRESS_PHASE_LO, SIZE_WORD, 32'h0, "register read during a sample reset");
        expect_error(1'b1, ADDRESS_COEF, SIZE_WORD, 32'h0, "coefficient write during a sample reset");
        expect_error(1'b1, ADDRESS_CTRL, SIZE_WORD, 32'h1, "CTRL write during a sample reset");
      end
      begin
        #(2.6);
        rst_sample_n = 1'b0;
        repeat (64) @(posedge clk_sample);
      end
    join
    // release just after an edge that presents the first transfers; the fabric side may answer ERROR for three cycles
    request_queue = {make_request(1'b0, ADDRESS_STATUS, 32'h0), make_request(1'b0, ADDRESS_PHASE_LO, 32'h0),
                     make_request(1'b0, ADDRESS_INFO, 32'h0), make_request(1'b0, ADDRESS_CTRL, 32'h0),
                     make_request(1'b0, ADDRESS_PHASE_LO, 32'h0), make_request(1'b0, ADDRESS_OUT_SHIFT, 32'h0)};
    @(negedge clk_fabric);
    fabric_reset_release = fabric_edge();
    fork
      ahb_run(1'b1);
      begin
        #(0.1);
        rst_sample_n = 1'b1;
      end
    join
    clear_register_shadow();
    foreach (response_queue[index]) begin
      if (response_queue[index].error && (fabric_register(request_queue[index].address) ||
                                          response_queue[index].accept_fabric_edge > fabric_reset_release + 3)) begin
        fail($sformatf("transfer %0d after the sample reset answered ERROR", index));
      end
      if (!response_queue[index].error && index != 0 && index != 2 && response_queue[index].rdata !== 32'h0) begin
        fail($sformatf("register %h reads %h after the sample reset", request_queue[index].address, response_queue[index].rdata));
      end
    end
    after_sample_reset();
    check_registers_batch("after a sample reset");
    expect_read(ADDRESS_STATUS, 32'h0, "STATUS after a sample reset");

    // memories keep their contents through the reset
    configure_case();
    play_case("step");

    // sample reset during a coefficient write
    for (int round = 0; round < 6; round++) begin
      entry = random_range(0, COEFFICIENTS - 1);
      old_value = coef_shadow[entry];
      new_value = ~old_value;
      @(posedge clk_fabric);
      fork
        begin
          access(1'b1, ADDRESS_COEF + 12'(4 * entry), {16'h0, new_value}, response);
        end
        begin
          #(0.3 + 0.8889 * round);
          sample_reset(16, 4);
        end
      join
      after_sample_reset();
      read_ok(ADDRESS_COEF + 12'(4 * entry), rdata);
      if (rdata !== {16'h0, old_value} && rdata !== {16'h0, new_value}) begin
        fail($sformatf("COEF[%0d] reads %h after a reset during its write, expected %h or %h", entry, rdata, old_value, new_value));
      end
      if (!response.error && rdata !== {16'h0, new_value}) begin
        fail("a coefficient write answered OKAY did not take effect");
      end
      coef_shadow[entry] = rdata[15:0];
      check_coefficients(entry & ~3, (entry & ~3) + 3, "neighbours of a coefficient write cut by a reset");
      write_coefficient(entry, old_value);
    end

    // both resets together while the stream runs
    configure_case();
    start_run(ADC_QUIET, 1'b1);
    wait_stream(12);
    @(posedge clk_fabric);
    fork
      begin
        request_queue = {make_request(1'b0, ADDRESS_FREQ_LO, 32'h0)};
        ahb_run(1'b0);
      end
      begin
        #(3.1);
        sample_reset(20, 4);
      end
      begin
        repeat (2) @(posedge clk_fabric);
        fabric_reset(10);
      end
    join
    after_sample_reset();
    check_registers_batch("after both resets");
    check_idle_status("after both resets");
    configure_case();
    play_case("step");
  endtask

  // resets of minimum length in every cycle of a transfer
  typedef enum int {KIND_SAMPLE, KIND_FABRIC, KIND_BOTH} reset_kind_t;

  int transfer_cycles[5];
  logic [11:0] target_address;

  function automatic request_t target_request(input int kind, input int entry, input logic [31:0] value);
    case (kind)
      0: return make_request(1'b1, ADDRESS_PHASE_LO, value);
      1: return make_request(1'b1, ADDRESS_COEF + 12'(4 * entry), value);
      2: return make_request(1'b0, ADDRESS_TABLE + 12'(4 * entry), 32'h0);
      3: return make_request(1'b0, ADDRESS_FREQ_LO, 32'h0);
      default: return make_request(1'b1, ADDRESS_LO_LANE, value);
    endcase
  endfunction

  task automatic handshake_round(input reset_kind_t kind, input int access_kind, input int step);
    request_t request;
    response_t response;
    response_t first;
    int entry;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] expected;
    logic [31:0] rdata;
    logic running;
    longint assert_fabric;
    logic first_done;

    // random start
    write_register(ADDRESS_FREQ_LO, random_word());
    write_register(ADDRESS_OUT_SHIFT, random_word());
    write_register(ADDRESS_LO_LANE, random_word());
    write_register(ADDRESS_PHASE_LO, random_word());
    running = access_kind >= 3 && random_range(0, 1) == 1;
    if (running) begin
      start_run(ADC_NOISE, 1'b0);
      wait_sample_edges(random_range(0, 60));
    end
    entry = access_kind == 1 ? random_range(0, COEFFICIENTS - 1) : random_range(0, 255);
    value = random_word();
    case (access_kind)
      0: old_value = register_shadow[2];
      1: old_value = {16'h0, coef_shadow[entry]};
      2: old_value = table_shadow[register_shadow[9][1:0]][entry];
      3: old_value = register_shadow[4];
      default: old_value = register_shadow[9];
    endcase
    request = target_request(access_kind, entry, value);
    assert_fabric = -1;
    first_done = 1'b0;

    @(posedge clk_fabric);
    fork
      begin
        request_queue = {request};
        ahb_run(1'b0);
        response = response_queue[0];
      end
      begin
        if (kind != KIND_FABRIC) begin
          #(0.8889 * (step - 2) + 2.0 + 0.25);
          assert_fabric = fabric_edge();
          sample_reset(16, 4);
        end
      end
      begin
        if (kind != KIND_SAMPLE) begin
          repeat (kind == KIND_BOTH ? step / 2 : step) @(posedge clk_fabric);
          fabric_reset(8);
          request_queue = {make_request(1'b0, request.address, 32'h0)};
          ahb_run(1'b1);
          first = response_queue[0];
          first_done = 1'b1;
        end
      end
    join

    if (kind != KIND_FABRIC) begin
      // a waiting transfer ends with ERROR once the fabric side has seen the reset
      if (!response.killed && response.error && response.complete_fabric_edge > assert_fabric + 6) begin
        fail($sformatf("sample reset: the waiting transfer ended %0d cycles after the reset", response.complete_fabric_edge - assert_fabric));
      end
      if (!response.killed && !response.error && response.complete_fabric_edge > assert_fabric + 6) begin
        fail("sample reset: a transfer completed OKAY long after the reset");
      end
      after_sample_reset();
      running = 1'b0;
    end
    if (kind == KIND_FABRIC && !response.killed && response.error) begin
      fail("fabric reset: a transfer answered ERROR");
    end
    if (!response.killed && !response.error && access_kind >= 2 && access_kind <= 3 && response.rdata !== old_value) begin
      fail($sformatf("read of %h answered %h, expected %h", request.address, response.rdata, old_value));
    end
    if (first_done) begin
      if (first.killed || (first.error && kind == KIND_FABRIC)) begin
        fail("the first transfer after the fabric reset was not served");
      end
      if (first.accept_fabric_edge != fabric_reset_release + 1) begin
        fail("the first transfer after the fabric reset was not accepted on the first edge");
      end
    end

    // outcome at the target
    case (access_kind)
      0: expected = register_shadow[2];
      1: expected = {16'h0, coef_shadow[entry]};
      2: expected = table_shadow[register_shadow[9][1:0]][entry];
      3: expected = register_shadow[4];
      default: expected = register_shadow[9];
    endcase
    read_ok(request.address, rdata);
    // the sample side finishes a started access before the fabric reset ends
    if (kind == KIND_FABRIC && !first.error && first.rdata !== rdata) begin
      fail($sformatf("%h read %h on the first edge after the fabric reset and %h later", request.address, first.rdata, rdata));
    end
    if (access_kind == 0 || access_kind == 4) begin
      if (kind == KIND_FABRIC) begin
        if (rdata !== old_value && rdata !== (value & register_mask(request.address >> 2))) begin
          fail($sformatf("fabric reset: %h reads %h, neither old %h nor new %h", request.address, rdata, old_value, value));
        end
        if (step == 0 && rdata !== old_value) begin
          fail("fabric reset on the address edge: the transfer took effect");
        end
        if (!response.killed && rdata !== (value & register_mask(request.address >> 2))) begin
          fail("a write answered OKAY before the fabric reset did not take effect");
        end
        register_shadow[request.address >> 2] = rdata;
      end else if (rdata !== 32'h0) begin
        fail($sformatf("%h reads %h after a sample reset", request.address, rdata));
      end
    end else if (access_kind == 1) begin
      if (rdata !== old_value && rdata !== {16'h0, value[15:0]}) begin
        fail($sformatf("COEF[%0d] reads %h, neither old %h nor new %h", entry, rdata, old_value, value[15:0]));
      end
      if (kind == KIND_FABRIC && step == 0 && rdata !== old_value) begin
        fail("fabric reset on the address edge: the coefficient write took effect");
      end
      if (!response.killed && !response.error && rdata !== {16'h0, value[15:0]}) begin
        fail("a coefficient write answered OKAY did not take effect");
      end
      coef_shadow[entry] = rdata[15:0];
      check_coefficients(entry & ~3, (entry & ~3) + 3, "neighbours of a coefficient write cut by a reset");
    end else if (rdata !== expected) begin
      fail($sformatf("%h reads %h after the reset, expected %h", request.address, rdata, expected));
    end
    if (kind != KIND_FABRIC) begin
      check_registers_batch("after a sample reset");
      expect_read(ADDRESS_STATUS, 32'h0, "STATUS after a sample reset");
    end

    // the channel serves the next transfers
    value = random_word();
    write_register(ADDRESS_LO_LANE, value);
    expect_read(ADDRESS_LO_LANE, value & register_mask(9), "LO_LANE after the reset");
    if (running) begin
      stop_run(0);
    end
  endtask

  task automatic test_handshake_resets();
    response_t response;
    int span;
    power_on(1'b1);
    load_case("rounding");
    configure_case();
    for (int access_kind = 0; access_kind < 5; access_kind++) begin
      request_queue = {target_request(access_kind, 5, 32'h0)};
      ahb_run(1'b0);
      if (response_queue[0].error) begin
        fail($sformatf("transfer kind %0d answered ERROR", access_kind));
      end
      transfer_cycles[access_kind] = response_queue[0].cycles;
    end
    coef_shadow[5] = 16'h0;
    register_shadow[2] = 32'h0;
    register_shadow[9] = 32'h0;
    $display("transfer cycles: register write %0d, coefficient write %0d, table read %0d, register read %0d, LO_LANE write %0d",
             transfer_cycles[0], transfer_cycles[1], transfer_cycles[2], transfer_cycles[3], transfer_cycles[4]);
    for (int access_kind = 0; access_kind < 5; access_kind++) begin
      span = transfer_cycles[access_kind] + 2;
      for (int step = 0; step <= span; step++) begin
        handshake_round(KIND_FABRIC, access_kind, step);
      end
      for (int step = 0; step <= (span * 9 + 3) / 4 + 2; step++) begin
        handshake_round(KIND_SAMPLE, access_kind, step);
      end
      for (int step = 0; step <= 2 * span; step += 2) begin
        handshake_round(KIND_BOTH, access_kind, step);
      end
    end
    load_coefficients(case_coef_file);
    play_case("rounding");
  endtask

  // clk_sample stopped with rst_sample_n asserted
  task automatic stopped_clock_accesses(input string what);
    request_t request;
    logic [11:0] addresses[$];
    addresses = {ADDRESS_COEF + 12'hC, ADDRESS_TABLE + 12'h1C, ADDRESS_PHASE_LO, ADDRESS_CTRL, ADDRESS_LO_LANE};
    foreach (addresses[index]) begin
      for (int write = 0; write < 2; write++) begin
        request_queue = {make_request(write == 1, addresses[index], addresses[index] == ADDRESS_CTRL ? 32'h1 : random_word())};
        ahb_run(1'b0);
        if (!response_queue[0].error || response_queue[0].cycles > 3) begin
          fail($sformatf("%s: %s of %h answered %s after %0d cycles, expected ERROR within 3", what, direction_name(write == 1),
                         addresses[index], outcome_name(response_queue[0]), response_queue[0].cycles));
        end
      end
    end
    request_queue = {make_request(1'b0, ADDRESS_STATUS, 32'h0), make_request(1'b0, ADDRESS_INFO, 32'h0),
                     make_request(1'b1, ADDRESS_STATUS, 32'h0)};
    ahb_run(1'b0);
    foreach (response_queue[index]) begin
      if (response_queue[index].error || response_queue[index].cycles != 1) begin
        fail($sformatf("%s: STATUS or INFO not answered at once", what));
      end
    end
    if (response_queue[1].rdata !== INFO_VALUE) begin
      fail($sformatf("%s: INFO reads %h", what, response_queue[1].rdata));
    end
  endtask

  task automatic restart_sample_clock();
    sample_clock_enable = 1'b1;
    fork
      repeat (16) @(posedge clk_sample);
      repeat (4) @(posedge clk_fabric);
    join
    #(0.2);
    rst_sample_n = 1'b1;
    after_sample_reset();
  endtask

  task automatic test_clock_stop();
    response_t response;
    longint assert_fabric;

    // boot before the ADC's divider runs
    sample_clock_enable = 1'b0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    clocks_go = 1'b1;
    @(posedge clk_fabric);
    fabric_reset(8);
    repeat (4) @(posedge clk_fabric);
    stopped_clock_accesses("clk_sample not yet running");
    restart_sample_clock();
    check_registers_batch("after the sample clock started");
    check_idle_status("after the sample clock started");

    // reset asserted while running, then the clock stops: a waiting read ends, sample-domain accesses get ERROR
    load_case("no_saturation");
    configure_case();
    start_run(ADC_QUIET, 1'b1);
    wait_stream(6);
    assert_fabric = -1;
    @(posedge clk_fabric);
    fork
      begin
        request_queue = {make_request(1'b0, ADDRESS_PHASE_LO, 32'h0)};
        ahb_run(1'b0);
        response = response_queue[0];
      end
      begin
        #(3.3);
        rst_sample_n = 1'b0;
        assert_fabric = fabric_edge();
        repeat (6) @(posedge clk_sample);
        #(0.3);
        sample_clock_enable = 1'b0;
      end
    join
    if (!response.error && response.rdata !== register_shadow[2]) begin
      fail("a read cut by the reset answered wrongly");
    end
    if (response.complete_fabric_edge > assert_fabric + 6) begin
      fail($sformatf("the waiting transfer ended %0d cycles after the reset", response.complete_fabric_edge - assert_fabric));
    end
    repeat (4) @(posedge clk_fabric);
    stopped_clock_accesses("clk_sample stopped in reset");

    // clock restarts and the reset is held for 16 of its cycles
    restart_sample_clock();
    check_registers_batch("after the clock restarted");
    check_idle_status("after the clock restarted");
    wait_sample_edges(120);
    play_case("no_saturation");

    // the clock stops first and the reset follows; CTRL.RUN must still end clear
    configure_case();
    start_run(ADC_QUIET, 1'b1);
    wait_stream(6);
    #(0.7);
    sample_clock_enable = 1'b0;
    repeat (3) @(posedge clk_fabric);
    #(0.4);
    rst_sample_n = 1'b0;
    repeat (4) @(posedge clk_fabric);
    request_queue = {make_request(1'b0, ADDRESS_STATUS, 32'h0), make_request(1'b0, ADDRESS_INFO, 32'h0)};
    ahb_run(1'b0);
    if (response_queue[0].error || response_queue[1].error || response_queue[1].rdata !== INFO_VALUE) begin
      fail("STATUS or INFO not answered normally while clk_sample is stopped");
    end
    restart_sample_clock();
    check_registers_batch("after stop, reset and restart");
    check_idle_status("after stop, reset and restart");
    wait_sample_edges(120);

    // normal operation afterwards
    configure_case();
    play_case("shift_max");
  endtask

  initial begin
    int seed;
    real watchdog_ns;
    adc_data = 48'h0;
    adc_trig = 1'b0;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = 32'h0;
    hready_held_low = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    rst_sample_n = 1'b0;
    rst_fabric_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", sample_period_ns)) begin
      sample_period_ns = 0.8889;
    end
    random_state = 32'h9E37_79B9 * 32'(seed);
    for (int index = 0; index < test_name.len(); index++) begin
      random_state = random_state * 31 + 32'(test_name[index]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    sample_high = real'($rtoi(sample_period_ns * 500.0)) / 1000.0;
    sample_low = real'($rtoi(sample_period_ns * 1000.0 + 0.5)) / 1000.0 - sample_high;
    fabric_offset = 0.05 + 0.1 * real'(random_range(0, 18));
    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    $display("test %s, TAPS_PER_BRANCH %0d, clk_sample %0.4f ns, clk_fabric 2.0 ns", test_name, TAPS, sample_period_ns);
    case (test_name)
      "workload": test_workload();
      "triggers": test_triggers();
      "restarts": test_restarts();
      "registers": test_registers();
      "saturation": test_saturation();
      "resets": test_resets();
      "handshake_resets": test_handshake_resets();
      "clock_stop": test_clock_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
