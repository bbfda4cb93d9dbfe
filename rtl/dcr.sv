module dcr
  import dcr_pkg::*;
(
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic [47:0] adc_data,
  input  logic        adc_trig,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  output logic        out_marker,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                                           rst;
  logic                                           run;
  logic [PHASE_BITS-1:0]                          start_phase;
  logic [PHASE_BITS-1:0]                          start_freq;
  logic [PHASE_BITS-1:0]                          rate;
  logic [4:0]                                     out_shift;
  logic [1:0]                                     lo_lane;
  logic                                           write_one;
  logic                                           sat;
  logic                                           sat_set;

  logic                                           access_start;
  logic [8:0]                                     access_addr;
  logic                                           access_write;
  logic [31:0]                                    access_wdata;
  logic                                           access_done;
  logic                                           access_error;
  logic [31:0]                                    access_rdata;
  logic                                           serve;
  logic [8:0]                                     request_addr;
  logic                                           request_write;
  logic [31:0]                                    request_wdata;
  logic                                           register_done;
  logic                                           register_error;
  logic [31:0]                                    register_rdata;
  logic                                           table_done;
  logic                                           table_error;
  logic [31:0]                                    table_rdata;

  logic                                           tab_ce;
  logic [LANES-1:0]                               tab_we;
  logic [7:0]                                     tab_addr;
  logic [31:0]                                    tab_wdata;
  logic [LANES-1:0][31:0]                         tab_rdata;
  logic [NUM_COEF_BANKS-1:0]                      coef_ce;
  logic                                           coef_we;
  logic [3:0]                                     coef_addr;
  logic [63:0]                                    coef_wdata;
  logic [NUM_COEF_BANKS-1:0][63:0]                coef_rdata;

  logic                                           capture_trig;
  logic [LANES-1:0][SAMPLE_BITS-1:0]              mixer_sample;
  logic [LANES-1:0][PHASE_BITS-1:30]              lane_phase;
  logic [LANES-1:0][LO_BITS-1:0]                  lo_cos;
  logic [LANES-1:0][LO_BITS-1:0]                  lo_sin;
  logic                                           mix_valid;
  logic                                           mix_trig;
  logic [LANES-1:0][MIX_BITS-1:0]                 mix_i;
  logic [LANES-1:0][MIX_BITS-1:0]                 mix_q;

  logic                                           coef_read;
  logic [3:0]                                     coef_word;
  logic                                           tap_valid;
  logic                                           tap_first;
  logic                                           tap_last;
  logic                                           tap_marker;
  logic [2*TAPS_PER_BRANCH-1:0][2*MIX_BITS-1:0]   tap_newer;
  logic [2*TAPS_PER_BRANCH-1:0][2*MIX_BITS-1:0]   tap_older;
  logic                                           filter_valid;
  logic                                           filter_marker;
  logic [ACC_BITS-1:0]                            filter_i;
  logic [ACC_BITS-1:0]                            filter_q;

  // sample reset
  dcr_reset_sync reset_sync (
    .clk       (clk_sample),
    .rst_n_in  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out   (rst)
  );

  // register port
  dcr_ahb_slave ahb_slave (
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .run          (run),
    .sat          (sat),
    .access_start (access_start),
    .access_addr  (access_addr),
    .access_write (access_write),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  dcr_request_channel request_channel (
    .clk_fabric     (clk_fabric),
    .rst_fabric_n   (rst_fabric_n),
    .rst_sample_n   (rst_sample_n),
    .access_start   (access_start),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .clk_sample     (clk_sample),
    .rst            (rst),
    .serve          (serve),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .complete       (register_done | table_done),
    .complete_error (register_error | table_error),
    .complete_rdata (table_done ? table_rdata : register_rdata)
  );

  dcr_registers registers (
    .clk            (clk_sample),
    .rst            (rst),
    .serve          (serve),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .register_done  (register_done),
    .register_error (register_error),
    .register_rdata (register_rdata),
    .sat_set        (sat_set),
    .run            (run),
    .start_phase    (start_phase),
    .start_freq     (start_freq),
    .rate           (rate),
    .out_shift      (out_shift),
    .lo_lane        (lo_lane),
    .write_one      (write_one),
    .sat            (sat)
  );

  dcr_table_access table_access (
    .clk           (clk_sample),
    .rst           (rst),
    .run           (run),
    .serve         (serve),
    .request_addr  (request_addr),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .lo_lane       (lo_lane),
    .write_one     (write_one),
    .table_done    (table_done),
    .table_error   (table_error),
    .table_rdata   (table_rdata),
    .tab_ce        (tab_ce),
    .tab_we        (tab_we),
    .tab_addr      (tab_addr),
    .tab_wdata     (tab_wdata),
    .tab_rdata     (tab_rdata),
    .coef_ce       (coef_ce),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata)
  );

  // front end
  dcr_adc_capture adc_capture (
    .clk          (clk_sample),
    .rst          (rst),
    .run          (run),
    .scan_en      (scan_en),
    .adc_data     (adc_data),
    .adc_trig     (adc_trig),
    .capture_trig (capture_trig),
    .mixer_sample (mixer_sample),
    .mix_valid    (mix_valid),
    .mix_trig     (mix_trig)
  );

  dcr_chirp chirp (
    .clk         (clk_sample),
    .rst         (rst),
    .run         (run),
    .scan_en     (scan_en),
    .trigger     (capture_trig),
    .start_phase (start_phase),
    .start_freq  (start_freq),
    .rate        (rate),
    .lane_phase  (lane_phase)
  );

  for (genvar j = 0; j < LANES; j++) begin : lane
    dcr_lo lo (
      .clk        (clk_sample),
      .rst        (rst),
      .run        (run),
      .scan_en    (scan_en),
      .lane_phase (lane_phase[j]),
      .tab_ce     (tab_ce),
      .tab_we     (tab_we[j]),
      .tab_addr   (tab_addr),
      .tab_wdata  (tab_wdata),
      .tab_rdata  (tab_rdata[j]),
      .lo_cos     (lo_cos[j]),
      .lo_sin     (lo_sin[j])
    );

    dcr_mixer mixer (
      .clk     (clk_sample),
      .rst     (rst),
      .run     (run),
      .scan_en (scan_en),
      .sample  (mixer_sample[j]),
      .lo_cos  (lo_cos[j]),
      .lo_sin  (lo_sin[j]),
      .mix_i   (mix_i[j]),
      .mix_q   (mix_q[j])
    );
  end

  // back end
  dcr_delay_line delay_line (
    .clk        (clk_sample),
    .rst        (rst),
    .run        (run),
    .scan_en    (scan_en),
    .mix_valid  (mix_valid),
    .mix_trig   (mix_trig),
    .mix_i      (mix_i),
    .mix_q      (mix_q),
    .coef_read  (coef_read),
    .coef_word  (coef_word),
    .tap_valid  (tap_valid),
    .tap_first  (tap_first),
    .tap_last   (tap_last),
    .tap_marker (tap_marker),
    .tap_newer  (tap_newer),
    .tap_older  (tap_older)
  );

  dcr_fir_mac fir_mac (
    .clk           (clk_sample),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .coef_read     (coef_read),
    .coef_word     (coef_word),
    .tap_valid     (tap_valid),
    .tap_first     (tap_first),
    .tap_last      (tap_last),
    .tap_marker    (tap_marker),
    .tap_newer     (tap_newer),
    .tap_older     (tap_older),
    .coef_ce       (coef_ce),
    .coef_we       (coef_we),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_rdata    (coef_rdata),
    .filter_valid  (filter_valid),
    .filter_marker (filter_marker),
    .filter_i      (filter_i),
    .filter_q      (filter_q)
  );

  dcr_output output_stage (
    .clk           (clk_sample),
    .rst           (rst),
    .run           (run),
    .scan_en       (scan_en),
    .out_shift     (out_shift),
    .filter_valid  (filter_valid),
    .filter_marker (filter_marker),
    .filter_i      (filter_i),
    .filter_q      (filter_q),
    .out_i         (out_i),
    .out_q         (out_q),
    .out_valid     (out_valid),
    .out_marker    (out_marker),
    .sat_set       (sat_set)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
