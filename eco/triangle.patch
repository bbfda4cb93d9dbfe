diff -u a/rtl/dcr.sv b/rtl/dcr.sv
--- a/rtl/dcr.sv	2026-12-25 06:38:45.930031668 +0000
+++ b/rtl/dcr.sv	2026-12-25 06:38:46.026780243 +0000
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
--- a/rtl/dcr_chirp.sv	2026-12-25 06:38:45.929981211 +0000
+++ b/rtl/dcr_chirp.sv	2026-12-25 06:38:51.808343310 +0000
@@ -6,6 +6,7 @@
   input  logic                              run,
   input  logic                              scan_en,
   input  logic                              trigger,
+  input  logic                              triangle,
   input  logic [PHASE_BITS-1:0]             start_phase,
   input  logic [PHASE_BITS-1:0]             start_freq,
   input  logic [PHASE_BITS-1:0]             rate,
@@ -20,6 +21,9 @@
   logic [PHASE_BITS-1:0]          phase_state;
   logic [PHASE_BITS-1:0]          freq_state;
   logic [PHASE_BITS-1:0]          rate_state;
+  logic                           second_trigger;
+  logic                           reverse;
+  logic [PHASE_BITS-1:0]          negated_rate;
   logic [PHASE_BITS-1:0]          operand_a;
   logic [PHASE_BITS-1:0]          operand_b;
   logic [PHASE_BITS-1:0]          operand_c;
@@ -41,6 +45,7 @@
   logic [PHASE_BITS-1:0]          lane3_carry;
   logic [PHASE_BITS-1:0]          lane3_final_sum;
   logic [PHASE_BITS-1:0]          lane3_final_carry;
+  logic [PHASE_BITS-1:0]          lane3_majority;
   logic [PHASE_BITS-1:0]          lane1_low;
   logic [PHASE_BITS-1:0]          lane2_low;
   logic [PHASE_BITS-1:0]          lane3_low;
@@ -93,14 +98,27 @@
     .gclk    (gclk)
   );
 
+  // every second trigger reverses the sweep
+  always_ff @(posedge gclk) begin
+    if (rst || !run || !triangle)
+      second_trigger <= 1'b0;
+    else if (trigger)
+      second_trigger <= ~second_trigger;
+  end
+
+  assign reverse = trigger & second_trigger;
+  assign negated_rate = ~rate + 1'b1;
+
   // operand select
+  // A reversing trigger keeps the live frequency and takes the one's complement of the rate. The +1 of each use
+  // of c enters the free low bits of the sums below: +6 in the phase, +4 in the frequency, +1 and +3 in lanes 2 and 3.
   assign operand_a = trigger ? start_phase : phase_state;
-  assign operand_b = trigger ? start_freq : freq_state;
-  assign operand_c = trigger ? rate : rate_state;
+  assign operand_b = (trigger && !reverse) ? start_freq : freq_state;
+  assign operand_c = trigger ? (rate ^ {PHASE_BITS{reverse}}) : rate_state;
 
   // phase recursion, a + 4b + 6c
-  assign freq_times4 = operand_b << 2;
-  assign rate_times4 = operand_c << 2;
+  assign freq_times4 = {operand_b[PHASE_BITS-3:0], reverse, reverse};
+  assign rate_times4 = {operand_c[PHASE_BITS-3:0], reverse, reverse};
   assign rate_times2 = operand_c << 1;
 
   assign phase_sum = operand_a ^ freq_times4 ^ rate_times4;
@@ -110,7 +128,7 @@
   assign next_phase = phase_final_sum + phase_final_carry;
 
   // frequency recursion, b + 4c
-  assign next_freq = operand_b + rate_times4;
+  assign next_freq = operand_b + {operand_c[PHASE_BITS-3:0], reverse, reverse} + reverse;
 
   // chirp state
   always_ff @(posedge gclk) begin
@@ -121,7 +139,7 @@
     end else begin
       phase_state <= next_phase;
       freq_state <= next_freq;
-      rate_state <= operand_c;
+      rate_state <= reverse ? negated_rate : operand_c;
     end
   end
 
@@ -134,14 +152,15 @@
 
   assign lane1_low = a_low + b_low;
 
-  assign lane2_sum = a_low ^ (b_low << 1) ^ c_low;
-  assign lane2_carry = majority(a_low, b_low << 1, c_low) << 1;
+  assign lane2_sum = a_low ^ {b_low[PHASE_BITS-2:0], reverse} ^ c_low;
+  assign lane2_carry = majority(a_low, {b_low[PHASE_BITS-2:0], reverse}, c_low) << 1;
   assign lane2_low = lane2_sum + lane2_carry;
 
   assign lane3_sum = lane2_sum ^ lane2_carry ^ b_low;
   assign lane3_carry = majority(lane2_sum, lane2_carry, b_low) << 1;
-  assign lane3_final_sum = lane3_sum ^ lane3_carry ^ (c_low << 1);
-  assign lane3_final_carry = majority(lane3_sum, lane3_carry, c_low << 1) << 1;
+  assign lane3_final_sum = lane3_sum ^ lane3_carry ^ {c_low[PHASE_BITS-2:0], reverse};
+  assign lane3_majority = majority(lane3_sum, lane3_carry, {c_low[PHASE_BITS-2:0], reverse});
+  assign lane3_final_carry = {lane3_majority[PHASE_BITS-2:0], reverse};
   assign lane3_low = lane3_final_sum + lane3_final_carry;
 
   always_ff @(posedge gclk) begin
diff -u a/rtl/dcr_registers.sv b/rtl/dcr_registers.sv
--- a/rtl/dcr_registers.sv	2026-12-25 06:38:45.930014001 +0000
+++ b/rtl/dcr_registers.sv	2026-12-25 06:38:46.026475259 +0000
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
