diff --git a/rtl/dcr.sv b/rtl/dcr.sv
index 5d77951..cdf233d 100644
--- a/rtl/dcr.sv
+++ b/rtl/dcr.sv
@@ -29,6 +29,7 @@ module dcr
 
   logic                                           rst;
   logic                                           run;
+  logic                                           triangle;
   logic [PHASE_BITS-1:0]                          start_phase;
   logic [PHASE_BITS-1:0]                          start_freq;
   logic [PHASE_BITS-1:0]                          rate;
@@ -157,6 +158,7 @@ module dcr
     .register_rdata (register_rdata),
     .sat_set        (sat_set),
     .run            (run),
+    .triangle       (triangle),
     .start_phase    (start_phase),
     .start_freq     (start_freq),
     .rate           (rate),
@@ -211,6 +213,7 @@ module dcr
     .run         (run),
     .scan_en     (scan_en),
     .trigger     (capture_trig),
+    .triangle    (triangle),
     .start_phase (start_phase),
     .start_freq  (start_freq),
     .rate        (rate),
diff --git a/rtl/dcr_chirp.sv b/rtl/dcr_chirp.sv
index 586b144..acd332f 100644
--- a/rtl/dcr_chirp.sv
+++ b/rtl/dcr_chirp.sv
@@ -6,6 +6,7 @@ module dcr_chirp
   input  logic                              run,
   input  logic                              scan_en,
   input  logic                              trigger,
+  input  logic                              triangle,
   input  logic [PHASE_BITS-1:0]             start_phase,
   input  logic [PHASE_BITS-1:0]             start_freq,
   input  logic [PHASE_BITS-1:0]             rate,
@@ -20,6 +21,9 @@ module dcr_chirp
   logic [PHASE_BITS-1:0]          phase_state;
   logic [PHASE_BITS-1:0]          freq_state;
   logic [PHASE_BITS-1:0]          rate_state;
+  logic                           second_trigger;
+  logic                           reverse;
+  logic [PHASE_BITS-1:0]          negated_rate;
   logic [PHASE_BITS-1:0]          operand_a;
   logic [PHASE_BITS-1:0]          operand_b;
   logic [PHASE_BITS-1:0]          operand_c;
@@ -112,6 +116,18 @@ module dcr_chirp
   // frequency recursion, b + 4c
   assign next_freq = operand_b + rate_times4;
 
+  // reversing trigger
+  // the select also takes triangle itself, so that clearing it acts on the same word as setting it
+  always_ff @(posedge gclk) begin
+    if (rst || !run || !triangle)
+      second_trigger <= 1'b0;
+    else if (trigger)
+      second_trigger <= ~second_trigger;
+  end
+
+  assign reverse = trigger & triangle & second_trigger;
+  assign negated_rate = ~rate + 1'b1;
+
   // chirp state
   // load the start values on the edge before the trigger's word to keep multiplexers out of the adder path
   always_ff @(posedge gclk) begin
@@ -121,8 +137,8 @@ module dcr_chirp
       rate_state <= '0;
     end else if (trigger) begin
       phase_state <= start_phase;
-      freq_state <= start_freq;
-      rate_state <= rate;
+      freq_state <= reverse ? next_freq : start_freq;
+      rate_state <= reverse ? negated_rate : rate;
     end else begin
       phase_state <= next_phase;
       freq_state <= next_freq;
diff --git a/rtl/dcr_registers.sv b/rtl/dcr_registers.sv
index b183812..cd682bb 100644
--- a/rtl/dcr_registers.sv
+++ b/rtl/dcr_registers.sv
@@ -12,6 +12,7 @@ module dcr_registers
   output logic [31:0]           register_rdata,
   input  logic                  sat_set,
   output logic                  run,
+  output logic                  triangle,
   output logic [PHASE_BITS-1:0] start_phase,
   output logic [PHASE_BITS-1:0] start_freq,
   output logic [PHASE_BITS-1:0] rate,
@@ -48,6 +49,7 @@ module dcr_registers
   always_ff @(posedge clk) begin
     if (rst) begin
       run <= 1'b0;
+      triangle <= 1'b0;
       start_phase <= '0;
       start_freq <= '0;
       rate <= '0;
@@ -56,7 +58,10 @@ module dcr_registers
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
@@ -85,7 +90,10 @@ module dcr_registers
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
