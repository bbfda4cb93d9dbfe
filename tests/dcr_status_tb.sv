`timescale 1ns / 1ps

module dcr_status_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000, STATUS = 12'h004, PHASE_LO = 12'h008, INFO = 12'h028;
  localparam logic [11:0] COEF_BASE = 12'h100, TABLE_BASE = 12'h400;

  localparam int OUTPUT_PERIOD = 16;
  localparam int RESET_TRIALS = 34;
  localparam int STOP_TRIALS = 48;
  localparam int RESTART_READS = 32;
  localparam longint OPEN_END = 64'h7fff_ffff_ffff_ffff;

  // with no trigger every lane phase stays zero, so the lo is (32767, 0) and these words drive i to full scale
  localparam logic [47:0] WORD_HIGH = {4{12'h7ff}};
  localparam logic [47:0] WORD_LOW = {4{12'h800}};

  logic clk_sample = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_sample_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [47:0] adc_data = '0;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic out_valid;
  logic out_marker;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

  dcr dut (
    .clk_sample, .rst_sample_n, .adc_data, .adc_trig(1'b0),
    .out_i, .out_q, .out_valid, .out_marker,
    .clk_fabric, .rst_fabric_n, .hsel, .haddr, .htrans, .hwrite, .hsize(3'b010), .hwdata,
    .hready(hreadyout), .hreadyout, .hresp, .hrdata,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0000), .scan_out
  );

  // verdict
  string test = "";
  int errors = 0;

  function automatic void finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    $display("ERROR %s at %0.3f ns: %s", test, $realtime, message);
    errors++;
    if (errors == 40) begin
      finish();
    end
  endfunction

  initial begin
    #100000;
    fail("watchdog: the test did not end within 100 us");
    finish();
  end

  // clocks
  real sample_period = 0.8889;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", sample_period));
    high = $floor(sample_period * 500.0) / 1000.0;
    forever begin
      #(sample_period - high) clk_sample = 1'b1;
      #(high) clk_sample = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.0 clk_fabric = ~clk_fabric;
    end
  end

  // output monitor
  // edge_count changes only on rising edges and is read only on falling ones, so every reader sees the same edge
  longint edge_count = 0;
  logic checking = 1'b0;
  logic steady = 1'b0;
  logic [47:0] adc_word = '0;
  logic [15:0] expected_i = '0;
  longint valid_until = 0;
  longint last_valid = -1;
  longint last_saturated = -1;
  longint run_accept = -1;
  longint run_complete = -1;
  int outputs = 0;
  int saturated = 0;
  int taps = 0;
  logic [15:0] held_i = '0;
  logic [15:0] held_q = '0;

  always @(posedge clk_sample) begin
    edge_count++;
  end

  function automatic void take_output();
    longint first_word;
    if (edge_count > valid_until) begin
      fail($sformatf("out_valid at edge %0d, after the stop or reset that ended outputs at edge %0d",
                     edge_count, valid_until));
    end
    if (last_valid >= 0 && edge_count - last_valid != OUTPUT_PERIOD) begin
      fail($sformatf("out_valid %0d edges after the previous one", edge_count - last_valid));
    end
    // the first output of a run is m = taps - 1, seen 16m + 55 edges after word 0, which lies within the CTRL write
    if (last_valid < 0) begin
      first_word = edge_count - OUTPUT_PERIOD * taps - 39;
      if (first_word < run_accept - 1 || first_word > run_complete) begin
        fail($sformatf("first out_valid at edge %0d puts word 0 outside the CTRL.RUN write (edges %0d to %0d)",
                       edge_count, run_accept, run_complete));
      end
    end
    if (out_i !== expected_i || out_q !== 16'h0000) begin
      fail($sformatf("output %h %h, expected %h 0000", out_i, out_q, expected_i));
    end else if (expected_i == 16'h7fff || expected_i == 16'h8000) begin
      saturated++;
      last_saturated = edge_count;
    end
    last_valid = edge_count;
    outputs++;
  endfunction

  always @(negedge clk_sample) begin
    adc_data = adc_word;
    if (checking) begin
      if (out_valid === 1'b1) begin
        take_output();
      end else if (out_valid !== 1'b0) begin
        fail("out_valid is unknown");
      end else if ({out_i, out_q} !== {held_i, held_q}) begin
        fail("out_i or out_q changed without out_valid");
      end else if (steady && last_valid >= 0 && edge_count > last_valid + OUTPUT_PERIOD) begin
        fail($sformatf("no out_valid %0d edges after the previous one", OUTPUT_PERIOD));
      end
      if (out_marker !== 1'b0) begin
        fail("out_marker high, with no trigger given");
      end
    end
    held_i = out_i;
    held_q = out_q;
  end

  // ahb-lite master
  // drives on falling edges of clk_fabric and samples there, so every rising edge sees settled values
  longint accept_edge = -1;
  longint complete_edge = -1;

  task automatic bus(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int waits;
    logic fabric;
    @(negedge clk_fabric);
    if (hreadyout !== 1'b1) begin
      fail("hreadyout low between transfers");
    end
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;

    @(negedge clk_fabric);
    accept_edge = edge_count;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1) begin
      waits++;
      if (waits > 32) begin
        fail($sformatf("transfer to %h hangs", address));
        finish();
      end
      @(negedge clk_fabric);
    end
    rdata = hrdata;
    error = hresp;
    @(posedge clk_fabric);
    complete_edge = edge_count;

    fabric = address == STATUS || address == INFO;
    if (fabric && waits != 0) begin
      fail($sformatf("access to %h took %0d wait states, not zero", address, waits));
    end else if (!fabric && address < COEF_BASE && (waits < 4 || waits > 7)) begin
      fail($sformatf("register access to %h took %0d wait states, not 4 to 7", address, waits));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    bus(1'b1, address, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h answered ERROR", data, address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bus(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %h answered ERROR", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] data;
    logic error;
    bus(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0 || data !== expected) begin
      fail($sformatf("%s: %h reads %h%s, expected %h", when, address, data,
                     error ? string'(" with ERROR") : string'(""), expected));
    end
  endtask

  // reads STATUS until RUNNING and SAT are both set, accepting RUNNING alone meanwhile
  task automatic wait_saturation_status();
    logic [31:0] data;
    repeat (2) @(posedge clk_fabric);
    for (int count = 0; count < 80; count++) begin
      read_register(STATUS, data);
      if (data === 32'h3) begin
        return;
      end
      if (data !== 32'h1) begin
        fail($sformatf("STATUS reads %h during a saturating run", data));
        return;
      end
    end
    fail("STATUS.SAT never read set during a saturating run");
  endtask

  // returns on the falling edge after a saturating output arrives, with the edge that raised its out_valid
  task automatic wait_saturated(input int count, output longint arrival);
    int target;
    target = saturated + count;
    for (int cycle = 0; saturated < target; cycle++) begin
      if (cycle == 400) begin
        fail("no saturating output arrived");
        break;
      end
      @(negedge clk_sample);
    end
    arrival = last_saturated;
  endtask

  // configuration
  logic [31:0] configuration [7];

  task automatic load_memory(input string name, input logic [11:0] base, input int entries);
    int file;
    int count;
    string line;
    logic [31:0] entry;
    file = $fopen({"tests/cases/", name}, "r");
    if (file == 0) begin
      fail($sformatf("cannot read tests/cases/%s", name));
      finish();
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      if (line[0] != "#" && $sscanf(line, "%h", entry) == 1) begin
        write_register(base + 12'(4 * count), entry);
        count++;
      end
    end
    $fclose(file);
    if (count != entries) begin
      fail($sformatf("%s holds %0d entries, expected %0d", name, count, entries));
    end
  endtask

  task automatic load_case();
    logic [31:0] info;
    logic [47:0] number;
    string name, line, key, value;
    int file;
    read_register(INFO, info);
    taps = int'(info[3:0]);
    if (info[15:8] != 8'(32 * taps)) begin
      fail($sformatf("INFO reads %h", info));
    end
    name = $sformatf("tests/cases/saturation_T%0d.cfg", taps);
    file = $fopen(name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", name));
      finish();
    end
    configuration = '{default: 32'h0};
    while ($fgets(line, file) > 0) begin
      if (line[0] == "#" || $sscanf(line, "%s %s", key, value) != 2) begin
        continue;
      end
      void'($sscanf(value, "%h", number));
      case (key)
        "phase": {configuration[1], configuration[0]} = 64'(number);
        "freq": {configuration[3], configuration[2]} = 64'(number);
        "rate": {configuration[5], configuration[4]} = 64'(number);
        "out_shift": void'($sscanf(value, "%d", configuration[6]));
        "coef": load_memory(value, COEF_BASE, 32 * taps);
        "table": load_memory(value, TABLE_BASE, 256);
        default: begin
        end
      endcase
    end
    $fclose(file);
  endtask

  task automatic configure();
    foreach (configuration[index]) begin
      write_register(PHASE_LO + 12'(4 * index), configuration[index]);
    end
  endtask

  // runs
  task automatic start_run(input logic [47:0] word);
    adc_word = word;
    expected_i = word == WORD_HIGH ? 16'h7fff : word == WORD_LOW ? 16'h8000 : 16'h0000;
    last_valid = -1;
    outputs = 0;
    valid_until = OPEN_END;
    write_register(CTRL, 32'h1);
    run_accept = accept_edge;
    run_complete = complete_edge;
    steady = 1'b1;
  endtask

  task automatic stop_run();
    steady = 1'b0;
    write_register(CTRL, 32'h0);
    valid_until = complete_edge;
    adc_word = '0;
  endtask

  task automatic power_on();
    repeat (24) @(negedge clk_sample);
    checking = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
  endtask

  // sample reset across a saturating output
  task automatic test_sample_reset();
    longint reference;
    longint fall;
    int late [3] = '{0, 0, 0};
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      expect_register(CTRL, 32'h0, "after a sample reset");
      foreach (configuration[index]) begin
        expect_register(PHASE_LO + 12'(4 * index), 32'h0, "after a sample reset");
      end
      configure();
      start_run(trial % 2 == 0 ? WORD_HIGH : WORD_LOW);
      wait_saturation_status();
      wait_saturated(1, reference);

      while (edge_count < reference + 1 + trial) begin
        @(negedge clk_sample);
      end
      steady = 1'b0;
      fall = edge_count;
      valid_until = fall + 2;
      rst_sample_n = 1'b0;
      repeat (12) @(negedge clk_sample);
      expect_register(STATUS, 32'h0, "during a sample reset");
      while (edge_count < fall + 24) begin
        @(negedge clk_sample);
      end
      rst_sample_n = 1'b1;
      if (last_saturated > fall && last_saturated <= fall + 2) begin
        late[last_saturated - fall]++;
      end

      // the fabric side sees the release within three cycles
      repeat (4) @(posedge clk_fabric);
      repeat (6) begin
        expect_register(STATUS, 32'h0, $sformatf("trial %0d, after a sample reset %0d edges after a saturating output",
                                                 trial, fall - reference));
      end
    end
    $display("%0d trials, %0d and %0d with a saturating out_valid 1 and 2 edges after rst_sample_n fell",
             RESET_TRIALS, late[1], late[2]);
    if (late[1] + late[2] == 0) begin
      fail("no trial asserted the reset while a saturating output was on the port");
    end
  endtask

  // stop across a saturating output, then a restart that gives no saturating output
  task automatic test_restart();
    longint reference;
    longint stop_accept;
    logic [31:0] data;
    int wrong;
    int overlapping;
    overlapping = 0;
    configure();
    for (int trial = 0; trial < STOP_TRIALS; trial++) begin
      start_run(trial % 2 == 0 ? WORD_HIGH : WORD_LOW);
      wait_saturation_status();
      wait_saturated(1, reference);
      while (edge_count < reference + trial) begin
        @(negedge clk_sample);
      end
      stop_run();
      stop_accept = accept_edge;
      if (last_saturated >= stop_accept) begin
        overlapping++;
      end
      repeat (2) @(posedge clk_fabric);
      expect_register(STATUS, 32'h2, $sformatf("trial %0d, after the stop", trial));

      start_run('0);
      repeat (2) @(posedge clk_fabric);
      wrong = 0;
      repeat (RESTART_READS) begin
        read_register(STATUS, data);
        if (data !== 32'h1) begin
          wrong++;
        end
      end
      if (wrong != 0) begin
        fail($sformatf("trial %0d: STATUS read other than 1 (RUNNING alone) in %0d of %0d reads after the restart",
                       trial, wrong, RESTART_READS));
        $display("  the stop was accepted %0d edges after a saturating out_valid", stop_accept - reference);
      end
      if (outputs < 2) begin
        fail($sformatf("trial %0d: only %0d outputs while STATUS was read after the restart", trial, outputs));
      end
      stop_run();
      repeat (2) @(posedge clk_fabric);
      expect_register(STATUS, 32'h0, $sformatf("trial %0d, after the restart stopped", trial));
    end
    $display("%0d trials, %0d with a saturating out_valid after the stop was accepted", STOP_TRIALS, overlapping);
    if (overlapping == 0) begin
      fail("no stop met a saturating output");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    power_on();
    load_case();
    case (test)
      "sample_reset": test_sample_reset();
      "restart": test_restart();
      default: fail("unknown +test");
    endcase
    if (saturated == 0) begin
      fail("no saturating output seen");
    end
    $display("%0d saturating outputs checked", saturated);
    finish();
  end

endmodule
