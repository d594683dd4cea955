diff --git a/rtl/top/mci_ref_dist.sv b/rtl/top/mci_ref_dist.sv
index 09102af..64f2eea 100644
--- a/rtl/top/mci_ref_dist.sv
+++ b/rtl/top/mci_ref_dist.sv
@@ -16,9 +16,10 @@ module mci_ref_dist
   input  logic        ref_next_valid,
   output logic        ref_next_ready,
 
-  // Configuration
+  // Configuration as written, and the copy that the frame in progress uses
   input  logic [10:0] active_lines,
   input  logic [10:0] frame_lines,
+  output logic [10:0] frame_active_lines,
 
   // BIST halt and restart
   input  logic        halt,
@@ -34,6 +35,7 @@ module mci_ref_dist
   output logic        block_row_free,
 
   // Status and events
+  output logic        frame_start,
   output logic        rendering,
   output logic        late_line,
   output logic [1:0]  early_first,
@@ -62,7 +64,8 @@ module mci_ref_dist
   logic        next_active;
   logic [10:0] next_need_row;
   logic        primed;
-  logic        frame_start;
+  logic        tick;
+  logic [10:0] frame_frame_lines;
   logic        start_pending;
   logic        window_next;
   logic        limit_active_next;
@@ -107,6 +110,23 @@ module mci_ref_dist
     end
   end
 
+  // Keep a frame copy of ACTIVE_LINES and FRAME_LINES. It loads at every
+  // frame-timer tick and in every cycle in which the timer waits for a first
+  // frame, so a write applies whole from the first frame that the timer
+  // starts after it. Every consumer below reads the copy. While the timer
+  // waits, line takes FRAME_LINES - 1 from the same value in the same cycle.
+  assign tick = running && (cycle == CYCLE_LAST) && next_tick;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_active_lines <= 11'd1080;
+      frame_frame_lines <= 11'd1125;
+    end else if (!running || tick) begin
+      frame_active_lines <= active_lines;
+      frame_frame_lines <= frame_lines;
+    end
+  end
+
   // Plan the next line a few cycles ahead of its start
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -116,7 +136,7 @@ module mci_ref_dist
       next_active <= 1'b0;
       next_need_row <= '0;
     end else if (running && (cycle == CYCLE_PLAN)) begin
-      if (line >= frame_lines - 11'd1) begin
+      if (line >= frame_frame_lines - 11'd1) begin
         next_line <= '0;
         next_tick <= 1'b1;
         next_rendering <= primed;
@@ -126,14 +146,14 @@ module mci_ref_dist
         next_line <= line + 11'd1;
         next_tick <= 1'b0;
         next_rendering <= rendering;
-        next_active <= rendering && (line + 11'd1 < active_lines);
+        next_active <= rendering && (line + 11'd1 < frame_active_lines);
         next_need_row <= line + 11'(PRIME_ROWS + 1);
       end
     end
   end
 
   // Mark line events
-  assign frame_start = running && (cycle == CYCLE_LAST) && next_tick && next_rendering;
+  assign frame_start = tick && next_rendering;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -174,7 +194,7 @@ module mci_ref_dist
     .in_first(ref_prev_first),
     .in_valid(ref_prev_valid),
     .in_ready(ref_prev_ready),
-    .active_lines(active_lines),
+    .active_lines(frame_active_lines),
     .halt(halt),
     .window_next(window_next),
     .limit_active_next(limit_active_next),
@@ -198,7 +218,7 @@ module mci_ref_dist
     .in_first(ref_next_first),
     .in_valid(ref_next_valid),
     .in_ready(ref_next_ready),
-    .active_lines(active_lines),
+    .active_lines(frame_active_lines),
     .halt(halt),
     .window_next(window_next),
     .limit_active_next(limit_active_next),
@@ -238,7 +258,7 @@ module mci_ref_dist
       link_line[0] <= start_pending && !halt;
       if (start_pending) begin
         link_line[F_LINE_Y - F_LINE_VALID +: 11] <= line;
-        link_line[F_LINE_LAST - F_LINE_VALID +: 11] <= active_lines - 11'd1;
+        link_line[F_LINE_LAST - F_LINE_VALID +: 11] <= frame_active_lines - 11'd1;
         link_line[F_LINE_PHASE - F_LINE_VALID +: 75] <= line_settings;
       end
     end
diff --git a/rtl/top/mci_ref_stream.sv b/rtl/top/mci_ref_stream.sv
index 0bca093..d9dca01 100644
--- a/rtl/top/mci_ref_stream.sv
+++ b/rtl/top/mci_ref_stream.sv
@@ -13,7 +13,7 @@ module mci_ref_stream
   output logic        in_ready,
 
   // Schedule from the line timer
-  input  logic [10:0] active_lines,
+  input  logic [10:0] active_lines,       // the frame copy
   input  logic        halt,
   input  logic        window_next,
   input  logic        limit_active_next,
@@ -74,7 +74,10 @@ module mci_ref_stream
   assign take_first = accept && !taking && first_q && (frame_count + 2'd1 == target);
   assign frame_word = accept && taking;
   assign row_end = (word == 9'(WORDS_PER_ROW - 1));
-  assign frame_end = row_end && (row == active_lines - 11'd1);
+  // The frame ends at its last row, or at the first row end past it: the
+  // frame copy holds still within a frame, and the compare guards a stream
+  // that is still in a frame at the tick that starts the next one
+  assign frame_end = row_end && (row >= active_lines - 11'd1);
 
   // Track the frame position
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/top/mci_top.sv b/rtl/top/mci_top.sv
index e2f819e..542a20f 100644
--- a/rtl/top/mci_top.sv
+++ b/rtl/top/mci_top.sv
@@ -68,6 +68,8 @@ module mci_top
   logic [7:0]        phase;
   logic [2:0]        matte_shift;
   logic [10:0]       active_lines;
+  logic [10:0]       frame_active_lines;
+  logic              frame_start;
   logic [10:0]       frame_lines;
   logic              bist_start;
   logic [3:0]        clear_standin;
@@ -156,6 +158,7 @@ module mci_top
     .ref_next_ready(ref_next_ready),
     .active_lines(active_lines),
     .frame_lines(frame_lines),
+    .frame_active_lines(frame_active_lines),
     .halt(halt),
     .restart(restart),
     .vec_frame_count(vec_frame_count),
@@ -165,6 +168,7 @@ module mci_top
     .restart_target(restart_target),
     .dist_arm(dist_arm),
     .block_row_free(block_row_free),
+    .frame_start(frame_start),
     .rendering(rendering),
     .late_line(late_line),
     .early_first(early_first[1:0]),
@@ -184,9 +188,11 @@ module mci_top
     .phase(phase),
     .matte_shift(matte_shift),
     .active_lines(active_lines),
+    .frame_active_lines(frame_active_lines),
     .halt(halt),
     .restart(restart),
     .restart_target(restart_target),
+    .frame_start(frame_start),
     .dist_arm(dist_arm),
     .block_row_free(block_row_free),
     .frame_count(vec_frame_count),
diff --git a/rtl/top/mci_vec_buffer.sv b/rtl/top/mci_vec_buffer.sv
index 6ec3601..b4fcdc7 100644
--- a/rtl/top/mci_vec_buffer.sv
+++ b/rtl/top/mci_vec_buffer.sv
@@ -16,11 +16,13 @@ module mci_vec_buffer
   input  logic [7:0]  phase,
   input  logic [2:0]  matte_shift,
   input  logic [10:0] active_lines,
+  input  logic [10:0] frame_active_lines,
 
   // Schedule
   input  logic        halt,
   input  logic        restart,
   input  logic [1:0]  restart_target,
+  input  logic        frame_start,
   input  logic        dist_arm,
   input  logic        block_row_free,
   output logic [1:0]  frame_count,
@@ -60,6 +62,8 @@ module mci_vec_buffer
   logic         valid_q;
   logic         ready_seen;
   logic         taking;
+  logic [1:0]   ahead;
+  logic [10:0]  stream_lines;
   logic [1:0]   target;
   logic [7:0]   block_row;
   logic [7:0]   block;
@@ -142,7 +146,17 @@ module mci_vec_buffer
   assign take_first = accept && !taking && first_q && (frame_count + 2'd1 == target);
   assign frame_word = accept && taking;
   assign row_end = (block == 8'(BLOCKS_PER_ROW - 1));
-  assign frame_end = row_end && (block_row == active_lines[10:3] - 8'd1);
+  // The vector source runs up to four block rows ahead, across a frame
+  // boundary, so a frame of 32 lines or fewer can end before its tick, and
+  // the stream can be one frame ahead of the frame that the timer starts
+  // next. ahead counts the frames that the stream has begun and the timer
+  // has not started. A frame ahead of the timer ends with the value as
+  // written, which the timer's copy takes at that frame's tick; once the
+  // timer has started the stream's frame, the frame copy holds. The compare
+  // guards a stream that is still in a frame at the tick that starts the
+  // next one.
+  assign stream_lines = (ahead != 2'd0) ? active_lines : frame_active_lines;
+  assign frame_end = row_end && (block_row >= stream_lines[10:3] - 8'd1);
 
   // Drop words of a block row that has already been read
   assign fill = write_seq - read_seq;
@@ -153,6 +167,7 @@ module mci_vec_buffer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       taking <= 1'b0;
+      ahead <= '0;
       target <= 2'd1;
       frame_count <= 2'd0;
       block_row <= '0;
@@ -162,6 +177,7 @@ module mci_vec_buffer
       frame_shift <= '0;
     end else if (restart) begin
       taking <= 1'b0;
+      ahead <= '0;
       target <= restart_target;
       write_seq <= '0;
     end else begin
@@ -188,6 +204,12 @@ module mci_vec_buffer
           target <= frame_count + 2'd1;
         end
       end
+
+      if (take_first && !frame_start) begin
+        ahead <= ahead + 2'd1;
+      end else if (!take_first && frame_start && (ahead != 2'd0)) begin
+        ahead <= ahead - 2'd1;
+      end
     end
   end
 
