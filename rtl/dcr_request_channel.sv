module dcr_request_channel (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        rst_sample_n,
  input  logic        access_start,
  input  logic [8:0]  access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  input  logic        clk_sample,
  input  logic        rst,
  output logic        serve,
  output logic [8:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        complete,
  input  logic        complete_error,
  input  logic [31:0] complete_rdata
);

  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic        sample_running_sync;
  logic        sample_in_reset;
  logic        launch;
  logic        answered;
  logic        refused;
  logic        busy;
  logic        response_error;
  logic [31:0] response_rdata;

  // fabric side
  // take the sample-in-reset status from the pin, so that a stopped sample clock still ends a waiting request
  dcr_sync sample_reset_sync (
    .clk (clk_fabric),
    .d   (rst_sample_n),
    .q   (sample_running_sync)
  );

  dcr_sync acknowledge_sync_stage (
    .clk (clk_fabric),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign sample_in_reset = ~sample_running_sync;
  assign launch = access_start & ~request & ~acknowledge_sync & ~sample_in_reset;
  assign answered = request & acknowledge_sync;
  assign refused = access_start & sample_in_reset & ~answered;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (answered || refused) begin
      request <= 1'b0;
    end
  end

  // request fields
  // no reset, and loaded only while the handshake is idle, so that a reset of either side cannot change them while
  // the sample side may still read them
  always_ff @(posedge clk_fabric) begin
    if (rst_fabric_n && launch) begin
      request_addr <= access_addr;
      request_write <= access_write;
      request_wdata <= access_wdata;
    end
  end

  assign access_done = answered | refused;
  assign access_error = refused | response_error;
  assign access_rdata = response_rdata;

  // sample side
  dcr_sync request_sync_stage (
    .clk (clk_sample),
    .d   (request),
    .q   (request_sync)
  );

  assign serve = request_sync & ~acknowledge & ~busy & ~rst;

  always_ff @(posedge clk_sample) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (busy | serve) & ~complete;
    end
  end

  // an access whose request has gone finishes without raising the acknowledge
  always_ff @(posedge clk_sample) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= (acknowledge | complete) & request_sync;
    end
  end

  // response fields
  always_ff @(posedge clk_sample) begin
    if (!rst && complete) begin
      response_error <= complete_error;
      response_rdata <= complete_rdata;
    end
  end

endmodule
