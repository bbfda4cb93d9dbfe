diff -u a/rtl/dcr.sv b/rtl/dcr.sv
--- a/rtl/dcr.sv	2026-12-25 09:22:59.619073249 +0000
+++ b/rtl/dcr.sv	2026-12-25 09:22:59.696466906 +0000
@@ -29,6 +29,7 @@
 
   logic                                           rst;
   logic                                           run;
+  logic                                           triangle;
   logic [PHASE_BITS-1:0]                          start_phase;
   logic [PHASE_BITS-1:0]                          start_freq;
   logic [PHASE_BITS-1:0]                          rate;
@@ -157,6 +158,7 @@
     .register_rdata (register_rdata),
     .sat_set        (sat_set),
     .run            (run),
+    .triangle       (triangle),
     .start_phase    (start_phase),
     .start_freq     (start_freq),
     .rate           (rate),
@@ -211,6 +213,7 @@
     .run         (run),
     .scan_en     (scan_en),
     .trigger     (capture_trig),
+    .triangle    (triangle),
     .start_phase (start_phase),
     .start_freq  (start_freq),
     .rate        (rate),
diff -u a/rtl/dcr_chirp.sv b/rtl/dcr_chirp.sv
--- a/rtl/dcr_chirp.sv	2026-12-25 09:22:59.618976502 +0000
+++ b/rtl/dcr_chirp.sv	2026-12-25 09:22:59.696127343 +0000
@@ -6,6 +6,7 @@
   input  logic                              run,
   input  logic                              scan_en,
   input  logic                              trigger,
+  input  logic                              triangle,
   input  logic [PHASE_BITS-1:0]             start_phase,
   input  logic [PHASE_BITS-1:0]             start_freq,
   input  logic [PHASE_BITS-1:0]             rate,
@@ -20,6 +21,8 @@
   logic [PHASE_BITS-1:0]          phase_state;
   logic [PHASE_BITS-1:0]          freq_state;
   logic [PHASE_BITS-1:0]          rate_state;
+  logic                           second_trigger;
+  logic                           reverse;
   logic [PHASE_BITS-1:0]          operand_a;
   logic [PHASE_BITS-1:0]          operand_b;
   logic [PHASE_BITS-1:0]          operand_c;
@@ -112,6 +115,16 @@
   // frequency recursion, b + 4c
   assign next_freq = operand_b + rate_times4;
 
+  // every second trigger keeps the live frequency and negates the rate
+  always_ff @(posedge gclk) begin
+    if (rst || !run || !triangle)
+      second_trigger <= 1'b0;
+    else if (trigger)
+      second_trigger <= ~second_trigger;
+  end
+
+  assign reverse = trigger & second_trigger;
+
   // chirp state
   // The start values are loaded on the edge before the trigger's word, so that no multiplexer sits in front of the
   // adders.
@@ -120,6 +133,10 @@
       phase_state <= '0;
       freq_state <= '0;
       rate_state <= '0;
+    end else if (reverse) begin
+      phase_state <= start_phase;
+      freq_state <= next_freq;
+      rate_state <= ~rate + 1'b1;
     end else if (trigger) begin
       phase_state <= start_phase;
       freq_state <= start_freq;
diff -u a/rtl/dcr_registers.sv b/rtl/dcr_registers.sv
--- a/rtl/dcr_registers.sv	2026-12-25 09:22:59.619050375 +0000
+++ b/rtl/dcr_registers.sv	2026-12-25 09:22:59.696255675 +0000
@@ -12,6 +12,7 @@
   output logic [31:0]           register_rdata,
   input  logic                  sat_set,
   output logic                  run,
+  output logic                  triangle,
   output logic [PHASE_BITS-1:0] start_phase,
   output logic [PHASE_BITS-1:0] start_freq,
   output logic [PHASE_BITS-1:0] rate,
@@ -49,6 +50,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       run <= 1'b0;
+      triangle <= 1'b0;
       start_phase <= '0;
       start_freq <= '0;
       rate <= '0;
@@ -57,7 +59,10 @@
       write_one <= 1'b0;
     end else if (write) begin
       case (index)
-        CTRL: run <= request_wdata[0];
+        CTRL: begin
+          run <= request_wdata[0];
+          triangle <= request_wdata[1];
+        end
         PHASE_LO: start_phase[31:0] <= request_wdata;
         PHASE_HI: start_phase[47:32] <= request_wdata[15:0];
         FREQ_LO: start_freq[31:0] <= request_wdata;
@@ -86,7 +91,10 @@
   always_comb begin
     register_rdata = '0;
     case (index)
-      CTRL: register_rdata[0] = run;
+      CTRL: begin
+        register_rdata[0] = run;
+        register_rdata[1] = triangle;
+      end
       PHASE_LO: register_rdata = start_phase[31:0];
       PHASE_HI: register_rdata[15:0] = start_phase[47:32];
       FREQ_LO: register_rdata = start_freq[31:0];
