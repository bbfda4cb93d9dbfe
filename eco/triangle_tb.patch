--- a/tb/dcr_tb.sv
+++ b/tb/dcr_tb.sv
@@ -215,6 +215,9 @@
   string case_table_file = "";
   logic [47:0] case_words[$];
   logic case_triggers[$];
+  logic case_triangle[$];
+  int case_stream_frame = -1;
+  int case_run_triggers[$];
   logic [15:0] expect_i[$];
   logic [15:0] expect_q[$];
   logic expect_marker[$];
@@ -314,6 +317,13 @@
             while (word0_edge + FRAME_WORDS * stream_frame < sample_edge + 2) begin
               stream_frame++;
             end
+            if (case_stream_frame >= 0) begin
+              if (stream_frame > case_stream_frame) begin
+                fail($sformatf("%s: the stream starts at frame %0d, the vectors at frame %0d", case_name, stream_frame,
+                               case_stream_frame));
+              end
+              stream_frame = case_stream_frame;
+            end
             stream_edge = word0_edge + FRAME_WORDS * stream_frame;
           end
           check_output(FIRST_VALID);
@@ -716,7 +726,7 @@
 
   function automatic logic [31:0] register_mask(input int index);
     case (index)
-      0: return 32'h0000_0001;
+      0: return 32'h0000_0003;
       2, 4, 6: return 32'hFFFF_FFFF;
       3, 5, 7: return 32'h0000_FFFF;
       8: return 32'h0000_001F;
@@ -785,12 +795,15 @@
     int outputs;
     logic [47:0] word;
     int flag;
+    int triangle;
     int number;
     int marker;
     int sat;
     logic [15:0] value_i;
     logic [15:0] value_q;
     case_name = name;
+    case_stream_frame = -1;
+    case_run_triggers = {};
     words = -1;
     outputs = -1;
     open_vectors(case_path($sformatf("%s_T%0d.cfg", name, TAPS)), descriptor);
@@ -809,24 +822,36 @@
         "table": case_table_file = value;
         "words": code = $sscanf(value, "%d", words);
         "outputs": code = $sscanf(value, "%d", outputs);
+        "stream_frame": code = $sscanf(value, "%d", case_stream_frame);
+        "run_trigger": begin
+          code = $sscanf(value, "%d", number);
+          case_run_triggers.push_back(number);
+        end
         default: fail($sformatf("%s: unknown key %s", name, key));
       endcase
     end
     $fclose(descriptor);
     case_words = {};
     case_triggers = {};
+    case_triangle = {};
     open_vectors(case_path($sformatf("%s_T%0d.adc", name, TAPS)), descriptor);
     forever begin
       next_line(descriptor, line, found);
       if (!found) begin
         break;
       end
-      code = $sscanf(line, "%h %d", word, flag);
-      if (code != 2) begin
+      // a third column gives TRIANGLE for the word
+      code = $sscanf(line, "%h %d %d", word, flag, triangle);
+      if (code != 3) begin
+        triangle = 0;
+        code = $sscanf(line, "%h %d", word, flag);
+      end
+      if (code != 2 && code != 3) begin
         fail($sformatf("%s.adc: unreadable line %s", name, line));
       end
       case_words.push_back(word);
       case_triggers.push_back(flag != 0);
+      case_triangle.push_back(triangle != 0);
     end
     $fclose(descriptor);
     expect_i = {};
@@ -990,6 +1015,9 @@
     repeat (count) @(posedge clk_sample);
   endtask
 
+  logic [31:0] start_ctrl = 32'h1;
+  logic [31:0] stop_ctrl = 32'h0;
+
   task automatic start_run(input adc_mode_t mode, input logic with_stream);
     response_t response;
     if (output_mode != OUTPUT_IDLE) begin
@@ -1016,14 +1044,14 @@
     adc_mode = mode;
     output_mode = OUTPUT_LEARN;
     watch_run_accept = 1'b1;
-    access(1'b1, ADDRESS_CTRL, 32'h1, response);
+    access(1'b1, ADDRESS_CTRL, start_ctrl, response);
     watch_run_accept = 1'b0;
     if (response.error || response.killed) begin
       fail("CTRL.RUN write answered ERROR");
       output_mode = OUTPUT_IDLE;
     end
     run_complete_edge = response.complete_edge;
-    register_shadow[0] = 32'h1;
+    register_shadow[0] = start_ctrl;
   endtask
 
   task automatic wait_learned();
@@ -1067,13 +1095,13 @@
     response_t response;
     stopping = 1'b1;
     stop_deadline_edge = -1;
-    access(1'b1, ADDRESS_CTRL, 32'h0, response);
+    access(1'b1, ADDRESS_CTRL, stop_ctrl, response);
     if (response.error || response.killed) begin
       fail("CTRL.RUN clear answered ERROR");
     end
     stop_accept_edge = response.accept_edge;
     stop_deadline_edge = response.complete_edge + 2;
-    register_shadow[0] = 32'h0;
+    register_shadow[0] = stop_ctrl;
     while (output_mode != OUTPUT_IDLE) begin
       @(posedge clk_sample);
     end
@@ -1426,8 +1454,10 @@
         request_queue.push_back(make_request(1'b1, 12'(4 * index), value));
         register_shadow[index] = value & register_mask(index);
       end
-      // CTRL bits other than RUN read zero, and RUN stays clear here
-      request_queue.push_back(make_request(1'b1, ADDRESS_CTRL, random_word() & 32'hFFFF_FFFE));
+      // CTRL bits other than RUN and TRIANGLE read zero, and RUN stays clear here
+      value = random_word() & 32'hFFFF_FFFE;
+      request_queue.push_back(make_request(1'b1, ADDRESS_CTRL, value));
+      register_shadow[0] = value & register_mask(0);
       ahb_run(1'b0);
       foreach (response_queue[index]) begin
         if (response_queue[index].error) begin
@@ -2177,6 +2207,239 @@
     play_case("shift_max");
   endtask
 
+  // triangle chirp
+  typedef enum int {ACTION_NONE, ACTION_STOP, ACTION_FABRIC_RESET, ACTION_SAMPLE_RESET, ACTION_BOTH_RESETS}
+    triangle_action_t;
+
+  int triangle_writes = 0;
+  int triangle_attempts = 0;
+
+  function automatic int next_case_trigger(input int word);
+    for (int index = word; index < case_triggers.size(); index++) begin
+      if (case_triggers[index]) begin
+        return index;
+      end
+    end
+    return case_triggers.size();
+  endfunction
+
+  // stream word of the first trigger of a kind that `quiet` words without a trigger follow, for a case with TRIANGLE
+  // set throughout, where the kinds take turns from the run's first trigger
+  function automatic int quiet_trigger(input logic reversing, input int quiet);
+    int count;
+    count = case_run_triggers.size();
+    foreach (case_triggers[word]) begin
+      if (case_triggers[word]) begin
+        if (count % 2 == int'(reversing) && next_case_trigger(word + 1) >= word + quiet) begin
+          return word;
+        end
+        count++;
+      end
+    end
+    fail($sformatf("%s has no quiet trigger of that kind", case_name));
+    return 0;
+  endfunction
+
+  task automatic wait_stream_word(input int word);
+    while (output_mode == OUTPUT_LOCKED && (stream_edge < 0 || sample_edge < stream_edge + word)) begin
+      @(posedge clk_sample);
+    end
+  endtask
+
+  // Each change of TRIANGLE in the vectors is written while the stream runs. A word sampled between the edge that
+  // accepts the write and the edge that completes it may see either value, so no trigger may lie there.
+  task automatic follow_triangle();
+    response_t response;
+    logic [31:0] value;
+    longint first;
+    longint last;
+    for (int word = 1; word < case_triangle.size(); word++) begin
+      if (case_triangle[word] != case_triangle[word - 1]) begin
+        wait_stream_word(word - 4);
+        if (output_mode != OUTPUT_LOCKED) begin
+          return;
+        end
+        value = {30'h0, case_triangle[word], 1'b1};
+        access(1'b1, ADDRESS_CTRL, value, response);
+        if (response.error || response.killed) begin
+          fail($sformatf("CTRL write of %h while running answered %s", value, outcome_name(response)));
+        end
+        register_shadow[0] = value;
+        first = response.accept_edge - stream_edge;
+        last = response.complete_edge - stream_edge + 1;
+        if (first > word) begin
+          first = word;
+        end
+        if (last < word) begin
+          last = word;
+        end
+        for (longint index = first; index <= last; index++) begin
+          if (index >= 0 && index < longint'(case_triggers.size()) && case_triggers[index]) begin
+            fail($sformatf("%s: trigger on stream word %0d while TRIANGLE changes (words %0d to %0d)", case_name, index,
+                           first, last));
+          end
+        end
+        triangle_writes++;
+        expect_read(ADDRESS_CTRL, value, "CTRL after a TRIANGLE write while running");
+      end
+    end
+  endtask
+
+  // Triggers on run words before the stream are placed by the CTRL write's delay as last measured, so a run that
+  // misses them is stopped before its stream begins and started again.
+  task automatic start_triangle(input string name);
+    int hits[$];
+    logic placed;
+    int attempts;
+    load_case(name);
+    configure_case();
+    start_ctrl = {30'h0, case_triangle[0], 1'b1};
+    placed = 1'b0;
+    attempts = 0;
+    while (!placed && attempts < 8) begin
+      planned_words = case_run_triggers;
+      start_run(ADC_QUIET, 1'b1);
+      wait_learned();
+      hits = {};
+      foreach (trigger_edges[index]) begin
+        if (trigger_edges[index] >= word0_edge) begin
+          hits.push_back(int'(trigger_edges[index] - word0_edge));
+        end
+      end
+      placed = hits.size() == case_run_triggers.size();
+      foreach (hits[index]) begin
+        placed &= index < case_run_triggers.size() && hits[index] == case_run_triggers[index];
+      end
+      run_delay_estimate = int'(word0_edge - run_accept_edge);
+      attempts++;
+      triangle_attempts++;
+      if (!placed) begin
+        stream_edge = -1;
+        stream_frame = -1;
+        stop_run(0);
+      end
+    end
+    if (!placed) begin
+      fail($sformatf("%s: no run placed its triggers on run words %p", name, case_run_triggers));
+    end
+  endtask
+
+  task automatic play_triangle(input string name, input triangle_action_t action, input int action_word);
+    logic [31:0] lane_value;
+    triangle_writes = 0;
+    start_triangle(name);
+    if (action == ACTION_NONE) begin
+      fork
+        wait_stream(expect_i.size());
+        follow_triangle();
+      join
+      stop_run(80);
+      $display("case %s: %0d outputs match, %0d TRIANGLE writes while running", name, stream_checked, triangle_writes);
+    end else begin
+      foreach (case_triangle[word]) begin
+        if (case_triangle[word] != case_triangle[0]) begin
+          fail($sformatf("%s: TRIANGLE changes, and the bus is needed for the action", name));
+          break;
+        end
+      end
+      wait_stream_word(action_word);
+      case (action)
+        ACTION_STOP: begin
+          stop_run(80);
+          if (stream_edge + next_case_trigger(action_word) <= stop_deadline_edge) begin
+            fail($sformatf("%s: a trigger came before CTRL.RUN fell", name));
+          end
+          check_registers_batch("after CTRL.RUN fell in a triangle chirp");
+          $display("case %s: stopped on stream word %0d after %0d outputs", name, action_word, stream_checked);
+        end
+        ACTION_FABRIC_RESET: begin
+          lane_value = 32'h100 | 32'(random_range(0, 3));
+          fabric_reset_and_access(8, lane_value);
+          check_after_fabric_reset(lane_value, "fabric reset in a triangle chirp");
+          wait_stream(expect_i.size());
+          check_registers_batch("after a fabric reset in a triangle chirp");
+          stop_run(80);
+          $display("case %s: %0d outputs match through a fabric reset on stream word %0d", name, stream_checked, action_word);
+        end
+        default: begin
+          fork
+            sample_reset(16, 4);
+            begin
+              if (action == ACTION_BOTH_RESETS) begin
+                @(posedge clk_fabric);
+                fabric_reset(8);
+              end
+            end
+          join
+          after_sample_reset();
+          check_registers_batch("after a sample reset in a triangle chirp");
+          check_idle_status("after a sample reset in a triangle chirp");
+          $display("case %s: %0d outputs match before a sample reset on stream word %0d", name, stream_checked, action_word);
+        end
+      endcase
+    end
+  endtask
+
+  task automatic test_triangle();
+    power_on(1'b0);
+
+    // TRIANGLE is read and written with RUN
+    write_register(ADDRESS_CTRL, 32'h2);
+    check_registers_batch("TRIANGLE set while idle");
+    expect_read(ADDRESS_STATUS, 32'h0, "STATUS with TRIANGLE set while idle");
+    write_register(ADDRESS_CTRL, 32'hFFFF_FFFE);
+    check_registers_batch("CTRL written with every bit but RUN");
+    write_register(ADDRESS_CTRL, 32'h0);
+
+    // the first triggers of the run, then spacings of 1 to 250 words
+    play_triangle("triangle_spacings", ACTION_NONE, -1);
+
+    // random triggers leave the count either way when RUN falls
+    start_ctrl = 32'h3;
+    stop_ctrl = 32'h2;
+    noise_run();
+    noise_run();
+    check_registers_batch("after runs with TRIANGLE set");
+    play_triangle("triangle_spacings", ACTION_NONE, -1);
+    $display("triangle: %0d runs started for two plays", triangle_attempts);
+  endtask
+
+  task automatic test_triangle_changes();
+    power_on(1'b0);
+    play_triangle("triangle_changes", ACTION_NONE, -1);
+
+    // RUN falls with TRIANGLE kept, once where the next trigger would reverse and once in a down-chirp
+    stop_ctrl = 32'h2;
+    load_case("triangle_spacings");
+    play_triangle("triangle_spacings", ACTION_STOP, quiet_trigger(1'b0, 64) + 4);
+    play_triangle("triangle_spacings", ACTION_NONE, -1);
+    play_triangle("triangle_spacings", ACTION_STOP, quiet_trigger(1'b1, 64) + 4);
+    play_triangle("triangle_changes", ACTION_NONE, -1);
+  endtask
+
+  task automatic test_triangle_resets();
+    power_on(1'b0);
+
+    // a fabric reset where the next trigger reverses, and one in a down-chirp
+    load_case("triangle_spacings");
+    play_triangle("triangle_spacings", ACTION_FABRIC_RESET, quiet_trigger(1'b0, 64) + 4);
+    play_triangle("triangle_spacings", ACTION_FABRIC_RESET, quiet_trigger(1'b1, 64) + 4);
+
+    // a sample reset of minimum length where the next trigger would reverse, alone and with a fabric reset
+    play_triangle("triangle_spacings", ACTION_SAMPLE_RESET, quiet_trigger(1'b0, 64) + 4);
+    play_triangle("triangle_spacings", ACTION_NONE, -1);
+    play_triangle("triangle_spacings", ACTION_BOTH_RESETS, quiet_trigger(1'b0, 64) + 4);
+    play_triangle("triangle_spacings", ACTION_NONE, -1);
+
+    // a sample reset while idle clears TRIANGLE
+    write_register(ADDRESS_CTRL, 32'h2);
+    check_registers_batch("TRIANGLE set while idle");
+    sample_reset(16, 4);
+    after_sample_reset();
+    check_registers_batch("after a sample reset with TRIANGLE set while idle");
+    play_triangle("triangle_changes", ACTION_NONE, -1);
+  endtask
+
   initial begin
     int seed;
     real watchdog_ns;
@@ -2231,6 +2494,9 @@
       "resets": test_resets();
       "handshake_resets": test_handshake_resets();
       "clock_stop": test_clock_stop();
+      "triangle": test_triangle();
+      "triangle_changes": test_triangle_changes();
+      "triangle_resets": test_triangle_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
