--- tb/tukuche_tb.sv
+++ tb/tukuche_tb.sv
@@ -1495,6 +1495,121 @@
                     out_clock_checks[1]));
   endtask
 
+  // ==========================================================================
+  // Capture breaks
+  // ==========================================================================
+
+  // A CAPTURE reset between the last window of a frame and its END. adc_clk
+  // stops TIMED_LEAD words before the frame's last word while the RESET
+  // write is posted, and starts again so that the last word is written
+  // TIMED_GAP_NS before the write executes. The frame's last sample is then
+  // written within about 500 ns of its last word, and its END follows the
+  // window's 90 clocks or more. The END must leave the port after the write
+  // executed, 3 to 4 core clocks after the ring edge that follows bit 63.
+  localparam int  TIMED_LEAD = 40;
+  localparam real TIMED_GAP_NS = 800.0;
+
+  int  timed_channel = -1;
+  int  timed_ends;
+  real timed_execute_ns;
+
+  task automatic plan_timed_capture_reset(input longint words);
+    check(words > adc_consumed + TIMED_LEAD,
+          $sformatf("timed CAPTURE reset planned after %0d words, %0d taken", words, adc_consumed));
+    adc_halts.push_back('{words: words - TIMED_LEAD, tail: 0});
+    plan_capture_reset(words);
+  endtask
+
+  task automatic timed_capture_reset(input int skip, input int channel);
+    int  id;
+    real resume_ns;
+    adc_wait_stopped();
+    timed_channel = channel;
+    timed_ends = 0;
+    foreach (rx_records[channel][k])
+      timed_ends += (record_kind(rx_records[channel][k]) == TYPE_END);
+    id = post(ring_frame(0, 1, REG_RESET, 32'h0000_0001, 2'b00));
+    while (!ring.txns[id].started)
+      @(ring_stepped);
+    timed_execute_ns = ring.bit63_time(id) + ring_period_ns + 4.0 * core_period_ns;
+    resume_ns = timed_execute_ns - TIMED_GAP_NS - (TIMED_LEAD + 1.5) * adc_period_ns;
+    check(resume_ns > $realtime, "timed CAPTURE reset: the RESET write leaves no time to play the frame's end");
+    if (resume_ns > $realtime)
+      #(resume_ns - $realtime);
+    adc_run();
+    adc_wait_stopped();
+    check($realtime < timed_execute_ns - TIMED_GAP_NS + adc_period_ns,
+          $sformatf("timed CAPTURE reset: adc_clk stopped at %0.3f us, the write executes by %0.3f us",
+                    $realtime / 1000.0, timed_execute_ns / 1000.0));
+    wait_forwarded(id);
+    adc_fillers = 2;
+    adc_position += skip;
+    adc_run();
+    wait_done(id);
+    check(ring.txns[id].returned_frame[17:16] == 2'b01, "ring: RESET write status");
+  endtask
+
+  // The first END after the timed reset must leave the port after the write
+  // executed. Its header leaves one out_clk period before the last byte, at
+  // which the receiver logs the record.
+  function automatic void check_timed_end();
+    int ends;
+    if (timed_channel < 0)
+      return;
+    ends = 0;
+    foreach (rx_records[timed_channel][k])
+      if (record_kind(rx_records[timed_channel][k]) == TYPE_END) begin
+        if (ends == timed_ends) begin
+          $display("TIMED RESET channel %0d: the write executed by %0.3f us, END %02h sent at %0.3f us",
+                   timed_channel, timed_execute_ns / 1000.0, rx_records[timed_channel][k].bytes[15:8],
+                   (rx_times[timed_channel][k] - 4.0 * core_period_ns) / 1000.0);
+          check(rx_times[timed_channel][k] - 4.0 * core_period_ns > timed_execute_ns,
+                $sformatf("timed CAPTURE reset: channel %0d's END left at %0.3f us, before the write executed",
+                          timed_channel, (rx_times[timed_channel][k] - 4.0 * core_period_ns) / 1000.0));
+        end
+        ends++;
+      end
+    check(ends > timed_ends, $sformatf("timed CAPTURE reset: no END on channel %0d after it", timed_channel));
+    timed_channel = -1;
+  endfunction
+
+  // A playback from rst_n with the breaks of its case, judged exactly at the
+  // capture start that the breaks are placed for
+  task automatic break_case(input string name);
+    logic [31:0] status;
+    case_data = load(name);
+    check(case_data.breaks.size() > 0, $sformatf("case %s plans no break", name));
+    check(case_data.start == start_words,
+          $sformatf("case %s is placed for a capture start of %0d words, the run gives +start=%0d", name,
+                    case_data.start, start_words));
+    chip_reset();
+    reg_write(REG_IRQ_MASK, 32'h0000_0042);
+    start_case(case_data);
+    foreach (case_data.breaks[k])
+      if (case_data.breaks[k].kind == "pause")
+        plan_capture_pause(case_data.breaks[k].words);
+      else if (case_data.breaks[k].end_channel >= 0)
+        plan_timed_capture_reset(case_data.breaks[k].words);
+      else
+        plan_capture_reset(case_data.breaks[k].words);
+    foreach (case_data.breaks[k]) begin
+      step($sformatf("%s: %s after %0d words", name, case_data.breaks[k].kind, case_data.breaks[k].words));
+      if (case_data.breaks[k].kind == "pause")
+        held_capture_pause(case_data.breaks[k].skip);
+      else if (case_data.breaks[k].end_channel >= 0)
+        timed_capture_reset(case_data.breaks[k].skip, case_data.breaks[k].end_channel);
+      else
+        held_capture_reset(case_data.breaks[k].skip);
+    end
+    check(adc_halts.size() == 0, $sformatf("%s: %0d breaks not reached", name, adc_halts.size()));
+    wait_case_end();
+    status_read(status);
+    check(status[ST_CAPTURE_OVERFLOW] == 0, $sformatf("%s: capture overflow at a break", name));
+    check_records(case_data, 0);
+    check_counters(case_data);
+    check_timed_end();
+  endtask
+
   // +test names one test, or several separated by commas that run in turn
   function automatic void test_names(input string text, output string names [$]);
     int first;
@@ -1560,6 +1675,15 @@
       "test_mode": begin
         test_test_mode();
       end
+      "break_states": begin
+        break_case("i_break_states");
+      end
+      "break_extend": begin
+        break_case("j_break_extend");
+      end
+      "break_pause": begin
+        break_case("k_break_pause");
+      end
       default:
         fail($sformatf("no test named %s", name));
     endcase
--- tb/tukuche_tb_pkg.sv
+++ tb/tukuche_tb_pkg.sv
@@ -1417,8 +1417,10 @@
             abandoned = 1;
         label = $sformatf("%s channel %0d", data.name, channel);
         frames_of(data.records[channel], {label, " model"}, 0, 0, 1, 1, expected_frames, loose_expected);
-        frames_of(rx_records[channel], label, lenient, drops, lenient || abandoned, abandoned, received_frames,
-                  loose_received);
+        // a break abandons a frame in its PHR too, so a lenient playback takes
+        // END 00 right after a DETECT
+        frames_of(rx_records[channel], label, lenient, drops, lenient || abandoned, lenient || abandoned,
+                  received_frames, loose_received);
         frames_expected += expected_frames.size();
         foreach (rx_records[channel][k])
           if (record_kind(rx_records[channel][k]) == TYPE_DETECT)
