--- tests/unit/despreader_tb.sv
+++ tests/unit/despreader_tb.sv
@@ -13,6 +13,7 @@
     localparam int DRAIN_CLOCKS = 4000;
     localparam int MAX_CLOCKS = 2000000;
     localparam int RESET_CLOCKS = 3;
+    localparam int MAX_BREAKS = 16;
 
     // ------------------------------------------------------------------------
     // Clock, reset and case files
@@ -36,13 +37,15 @@
     logic [127:0] samples [MAX_SAMPLES];
     logic [63:0]  detections [MAX_DETECTIONS];
     logic [63:0]  records [MAX_RECORDS];
-    logic [31:0]  config_words [10];
+    logic [31:0]  config_words [11];
+    logic [31:0]  break_words [MAX_BREAKS + 1];
 
     int sample_count;
     int detection_count;
     int record_count;
     int reset_sample;
     bit reset_done = 1'b0;
+    int break_count = 0;
 
     // ------------------------------------------------------------------------
     // Device under test
@@ -70,6 +73,10 @@
     logic        sts_false_alarm;
     logic        sts_frame_done;
     logic [15:0] sts_context_state;
+    logic        brk_valid = 1'b0;
+    logic [8:0]  brk_tag = 9'd0;
+    logic [8:0]  brk_first_age = 9'd0;
+    logic [8:0]  brk_last_age = 9'd0;
 
     despreader dut (
         .clk                (clk),
@@ -96,7 +103,11 @@
         .sts_det_ignored    (sts_det_ignored),
         .sts_false_alarm    (sts_false_alarm),
         .sts_frame_done     (sts_frame_done),
-        .sts_context_state  (sts_context_state)
+        .sts_context_state  (sts_context_state),
+        .brk_valid          (brk_valid),
+        .brk_tag            (brk_tag),
+        .brk_first_age      (brk_first_age),
+        .brk_last_age       (brk_last_age)
     );
 
     // ------------------------------------------------------------------------
@@ -134,11 +145,46 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Capture breaks
+    // ------------------------------------------------------------------------
+
+    int next_break = 0;
+
+    // The capture marks a break at the first sample after it resumes, and
+    // counts both ages at every sample, the first one saturating at 511. The
+    // region is cleared 512 samples after the last break.
+    task automatic break_sample(input int n);
+        if (next_break < break_count && int'(break_words[next_break + 1]) == n) begin
+            if (!brk_valid) begin
+                brk_first_age = 9'd0;
+            end else if (brk_first_age != 9'd511) begin
+                brk_first_age = brk_first_age + 9'd1;
+            end
+            brk_last_age = 9'd0;
+            brk_valid = 1'b1;
+            next_break++;
+        end else if (brk_valid) begin
+            if (brk_first_age != 9'd511) begin
+                brk_first_age = brk_first_age + 9'd1;
+            end
+            if (brk_last_age == 9'd511) begin
+                brk_valid = 1'b0;
+            end
+            brk_last_age = brk_last_age + 9'd1;
+        end
+        brk_tag = 9'(n % 512);
+    endtask
+
     // channel samples, one per channel every 30 clocks
     task automatic write_samples();
         logic [127:0] odd_word;
         logic [127:0] even_word;
         for (int n = 0; n < sample_count; n++) begin
+            // brk_tag takes each tag at the start of its slot, so that it
+            // leads hist_written_tag by one or two samples throughout, as the
+            // channelizer's output leads the history writes.
+            break_sample(n);
             repeat (CLOCKS_PER_SAMPLE - 9) @(negedge clk);
             if (n % 2 == 1) begin
                 even_word = samples[n - 1];
@@ -256,6 +302,10 @@
     initial begin
         void'($value$plusargs("case=%s", case_name));
         prefix = {"tests/cases/despreader/", case_name};
+        // a case with breaks has an eleventh word, the count of breaks
+        for (int w = 0; w < 11; w++) begin
+            config_words[w] = 32'd0;
+        end
         $readmemh({prefix, "_config.hex"}, config_words);
         $readmemh({prefix, "_samples.hex"}, samples);
         $readmemh({prefix, "_detections.hex"}, detections);
@@ -269,6 +319,16 @@
             $error("BENCH FAIL");
             $finish;
         end
+        if (config_words[10] != 32'd0) begin
+            $readmemh({prefix, "_breaks.hex"}, break_words);
+            break_count = int'(break_words[0]);
+            if (break_count != int'(config_words[10]) || break_count > MAX_BREAKS) begin
+                $display("ERROR case %s: %0d breaks listed, %0d expected", case_name, break_count, config_words[10]);
+                $error("BENCH FAIL");
+                $finish;
+            end
+        end
+        $display("case %s: %0d capture breaks", case_name, break_count);
         for (int a = 0; a < 2048; a++) begin
             history_chip[a] = -1;
         end
