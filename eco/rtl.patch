--- rtl/break_check.sv
+++ rtl/break_check.sv
@@ -0,0 +1,46 @@
+// ----------------------------------------------------------------------------
+// break_check.sv : a job whose window meets a break region is cancelled
+// ----------------------------------------------------------------------------
+
+// Watches the window of the job that the symbol engine runs. When it holds a
+// sample of the break region, the job is cancelled, so that its symbol is
+// discarded, and the scheduler's copy of the window start takes a start with
+// a lag of 410, inside the abandon band. Once the job ends, the scheduler
+// abandons the context as one that has fallen behind. A job's lag grows by a
+// few samples while it runs, so real windows stay below 400 and the copy,
+// once set, is not taken again. Ages count from the newest tag of the
+// sample stream: the newest sample of the window has age
+// (brk_tag - window_end - 64) + lag, and the region holds ages
+// brk_last_age - 7 to brk_first_age.
+module break_check (
+    input  logic       job_active,
+    input  logic       job_finished,
+    input  logic [8:0] window_start,
+    input  logic [8:0] window_end,
+    input  logic       brk_valid,
+    input  logic [8:0] brk_tag,
+    input  logic [8:0] brk_first_age,
+    input  logic [8:0] brk_last_age,
+    output logic       cancel,
+    output logic [8:0] abandon_start
+);
+
+    localparam logic [8:0] LAG_RUNNING = 9'd400;
+    localparam logic [8:0] LAG_ABANDON = 9'd410;
+    // 64 samples of the window ahead of its newest, 7 tags of the region
+    // after its last break's first tag
+    localparam logic [9:0] REGION_REACH = 10'd71;
+
+    logic [8:0] lag;
+    logic [9:0] age;
+    logic       running;
+    logic       hit;
+
+    assign lag = window_end - window_start;
+    assign running = job_active && !job_finished && lag < LAG_RUNNING;
+    assign age = {1'b0, brk_tag - window_end - 9'd64} + {1'b0, lag};
+    assign hit = brk_valid && age <= {1'b0, brk_first_age} && age + REGION_REACH >= {1'b0, brk_last_age};
+    assign cancel = running && hit;
+    assign abandon_start = window_end - LAG_ABANDON;
+
+endmodule
--- rtl/capture_break.sv
+++ rtl/capture_break.sv
@@ -0,0 +1,83 @@
+// ----------------------------------------------------------------------------
+// capture_break.sv : breaks in the sample stream and their region
+// ----------------------------------------------------------------------------
+
+// A break is marked when capture stops while it runs in functional mode (a
+// CAPTURE reset, or CAPTURE_EN cleared) and then resumes. Its region starts
+// at the first tag that the channelizer produces after capture resumes, and
+// covers that tag and the seven after it, which still hold words from before
+// the break. The region is kept as ages in tags, counted from the newest tag
+// of the sample stream: the age of its first tag, which saturates at 511,
+// and the age of the first tag of its last break. A break within one
+// history turn of the last one extends the region and never moves its first
+// tag; the region is cleared 512 tags after its last break.
+module capture_break (
+    input  logic       clk,
+    input  logic       rst_n,
+    input  logic       test_mode,
+    input  logic       capture_reset,
+    input  logic       capture_in_reset,
+    input  logic       capture_enable,
+    input  logic       smp_valid,
+    input  logic [2:0] smp_channel,
+    input  logic [8:0] smp_tag,
+    output logic       brk_valid,
+    output logic [8:0] brk_tag,
+    output logic [8:0] brk_first_age,
+    output logic [8:0] brk_last_age
+);
+
+    logic enabled;
+    logic pending;
+    logic stop;
+    logic running;
+    logic tick;
+    logic mark;
+
+    // capture stops while it runs, in functional mode only
+    assign stop = !test_mode && enabled && (capture_reset || !capture_enable);
+    // capture runs again: enabled, with no CAPTURE reset requested or held
+    assign running = capture_enable && !capture_reset && !capture_in_reset;
+    // the first sample of every tag is channel 0
+    assign tick = smp_valid && smp_channel == 3'd0;
+    assign mark = !test_mode && pending && running && smp_valid;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            enabled <= 1'b0;
+            pending <= 1'b0;
+            brk_valid <= 1'b0;
+            brk_tag <= 9'd0;
+            brk_first_age <= 9'd0;
+            brk_last_age <= 9'd0;
+        end else begin
+            enabled <= capture_enable;
+            if (stop) begin
+                pending <= 1'b1;
+            end else if (mark) begin
+                pending <= 1'b0;
+            end
+            if (tick) begin
+                brk_tag <= smp_tag;
+            end
+            if (mark) begin
+                brk_valid <= 1'b1;
+                brk_last_age <= 9'd0;
+                if (!brk_valid) begin
+                    brk_first_age <= 9'd0;
+                end else if (tick && brk_first_age != 9'd511) begin
+                    brk_first_age <= brk_first_age + 9'd1;
+                end
+            end else if (tick && brk_valid) begin
+                if (brk_first_age != 9'd511) begin
+                    brk_first_age <= brk_first_age + 9'd1;
+                end
+                brk_last_age <= brk_last_age + 9'd1;
+                if (brk_last_age == 9'd511) begin
+                    brk_valid <= 1'b0;
+                end
+            end
+        end
+    end
+
+endmodule
--- rtl/despreader.sv
+++ rtl/despreader.sv
@@ -31,7 +31,12 @@
     output logic        sts_det_ignored,
     output logic        sts_false_alarm,
     output logic        sts_frame_done,
-    output logic [15:0] sts_context_state
+    output logic [15:0] sts_context_state,
+
+    input  logic        brk_valid,
+    input  logic [8:0]  brk_tag,
+    input  logic [8:0]  brk_first_age,
+    input  logic [8:0]  brk_last_age
 );
 
     localparam logic [1:0] IDLE = 2'd0;
@@ -238,6 +243,24 @@
         endcase
     end
 
+    // A job whose window meets a break region is cancelled, and the context
+    // is then abandoned (break_check)
+    logic       break_cancel;
+    logic [8:0] abandon_start;
+
+    break_check u_break_check (
+        .job_active    (job_active),
+        .job_finished  (job_finished),
+        .window_start  (sel_first),
+        .window_end    (window_end),
+        .brk_valid     (brk_valid),
+        .brk_tag       (brk_tag),
+        .brk_first_age (brk_first_age),
+        .brk_last_age  (brk_last_age),
+        .cancel        (break_cancel),
+        .abandon_start (abandon_start)
+    );
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             scan <= 3'd0;
@@ -259,6 +282,9 @@
             if (accept && job_active && event_channel == scan) begin
                 job_cancel <= 1'b1;
             end
+            if (break_cancel) begin
+                job_cancel <= 1'b1;
+            end
             if (writeback) begin
                 job_active <= 1'b0;
                 job_finished <= 1'b0;
@@ -382,7 +408,8 @@
     // ------------------------------------------------------------------------
 
     // The copy takes the next context when scan moves, and the update when
-    // context scan is loaded while scan stands. Scan moves on after closing or
+    // context scan is loaded while scan stands. A cancelled job's window start
+    // is the exception (break_check above). Scan moves on after closing or
     // dropping a context and never in a clock that loads another one, so the
     // copy always equals context scan.
     assign scan_next = scan + 3'd1;
@@ -400,8 +427,17 @@
     end
 
     always_ff @(posedge clk) begin
-        if (scan_step) begin
+        if (break_cancel) begin
+            sel_first <= abandon_start;
+        end else if (scan_step) begin
             sel_first <= first[scan_next];
+        end else if (sel_load) begin
+            sel_first <= next_first;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (scan_step) begin
             sel_counter <= counter[scan_next];
             sel_seven <= seven[scan_next];
             sel_track <= track[scan_next];
@@ -409,7 +445,6 @@
             sel_nibble <= nibble[scan_next];
             sel_header_done <= header_done[scan_next];
         end else if (sel_load) begin
-            sel_first <= next_first;
             sel_counter <= next_counter;
             sel_seven <= next_seven;
             sel_track <= next_track;
--- rtl/record_fifo.sv
+++ rtl/record_fifo.sv
@@ -46,7 +46,9 @@
   assign rec_ready    = rst_n && (used <= 7'd58);
   assign accept       = rec_valid && rst_n && ({5'd0, rec_count} <= space);
   assign rec_dropped  = rec_valid && !accept;
-  assign frame_queued = accept && (rec_bytes[7:4] == TYPE_END);
+  // A frame is done at an END with payload 0x01; an END 0x00 closes an
+  // abandoned frame and counts in neither FRAMES nor FRAME_DONE.
+  assign frame_queued = accept && (rec_bytes[7:4] == TYPE_END) && rec_bytes[8];
 
   // ---------------------------------------------------------------------------
   // Write, up to six bytes in one clock
--- rtl/tukuche.sv
+++ rtl/tukuche.sv
@@ -459,6 +459,28 @@
   // Despreader and output
   // ===========================================================================
 
+  // Breaks in the sample stream, for the despreader's windows
+  logic        brk_valid;
+  logic [8:0]  brk_tag;
+  logic [8:0]  brk_first_age;
+  logic [8:0]  brk_last_age;
+
+  capture_break u_capture_break (
+    .clk              (core_clk_pad),
+    .rst_n            (channelizer_rst_n),
+    .test_mode        (test_mode_pad),
+    .capture_reset    (soft_reset[0]),
+    .capture_in_reset (capture_in_reset),
+    .capture_enable   (capture_enable),
+    .smp_valid        (smp_valid),
+    .smp_channel      (smp_channel),
+    .smp_tag          (smp_tag),
+    .brk_valid        (brk_valid),
+    .brk_tag          (brk_tag),
+    .brk_first_age    (brk_first_age),
+    .brk_last_age     (brk_last_age)
+  );
+
   despreader u_despreader (
     .clk                (core_clk_pad),
     .rst_n              (despread_rst_n),
@@ -484,7 +506,11 @@
     .sts_det_ignored    (detect_ignored),
     .sts_false_alarm    (false_alarm),
     .sts_frame_done     (),
-    .sts_context_state  (context_state)
+    .sts_context_state  (context_state),
+    .brk_valid          (brk_valid),
+    .brk_tag            (brk_tag),
+    .brk_first_age      (brk_first_age),
+    .brk_last_age       (brk_last_age)
   );
 
   record_fifo u_record_fifo (
