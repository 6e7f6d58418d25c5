--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -20,7 +20,7 @@
   output logic              request,
   output logic              request_wave,
   output logic              request_write,
-  output logic [2:0]        request_command,
+  output logic [3:0]        request_command,
   output logic [7:0]        request_address,
   output logic [31:0]       request_data,
   output logic              request_overlay,
@@ -43,6 +43,7 @@
   input  logic              clk_reset,
   input  logic              clk_fresh,
   input  logic              update_busy,
+  input  logic              stopped,
   input  logic              fill_busy,
   input  logic              load_open,
   input  logic [4:0]        rect_count,
@@ -131,7 +132,7 @@
       read_value = {18'd0, ctrl_fill_gray, ctrl_length, ctrl_band, 2'd0, ctrl_force, ctrl_overlay};
     end
     if (is_status) begin
-      read_value = {19'd0, rects_shown, 4'd0, clk_reset, load_open, fill_busy, update_busy};
+      read_value = {19'd0, rects_shown, 3'd0, stopped, clk_reset, load_open, fill_busy, update_busy};
     end
     if (is_irq_status) begin
       read_value = {27'd0, irq_status};
@@ -221,7 +222,7 @@
     if (request_raise) begin
       request_wave        <= is_wave;
       request_write       <= pwrite;
-      request_command     <= pwdata[2:0];
+      request_command     <= pwdata[3:0];
       request_address     <= word[7:0];
       request_data        <= pwdata;
       request_overlay     <= ctrl_overlay;
--- a/rtl/epd_engine.sv
+++ b/rtl/epd_engine.sv
@@ -83,7 +83,7 @@
   logic              request_sync;
   logic              request_wave;
   logic              request_write;
-  logic [2:0]        request_command;
+  logic [3:0]        request_command;
   logic [7:0]        request_address;
   logic [31:0]       request_data;
   logic              request_overlay;
@@ -105,6 +105,8 @@
   logic              update_busy;
   logic              update_busy_held;
   logic              update_busy_sync;
+  logic              stopped;
+  logic              stopped_sync;
   logic              fill_running;
   logic              fill_running_sync;
   logic              load_open;
@@ -154,6 +156,7 @@
     .clk_reset           (clk_reset_in_pclk),
     .clk_fresh           (clk_fresh_in_pclk),
     .update_busy         (update_busy_sync),
+    .stopped             (stopped_sync),
     .fill_busy           (fill_running_sync),
     .load_open           (load_open_sync),
     .rect_count          (rect_count_sync),
@@ -192,6 +195,15 @@
     .q     (update_busy_sync)
   );
 
+  // The sequencer sets STOPPED one clk edge before update_busy_held falls,
+  // so a STATUS read that shows UPDATE at 0 shows the final STOPPED
+  epd_sync u_stopped_sync (
+    .clk   (apb_pclk),
+    .rst_n (pclk_rst_n),
+    .d     (stopped),
+    .q     (stopped_sync)
+  );
+
   epd_sync u_fill_sync (
     .clk   (apb_pclk),
     .rst_n (pclk_rst_n),
@@ -262,6 +274,7 @@
 
   // Request decision in clk
   logic        start_accept;
+  logic        stop_accept;
   logic        fill_accept;
   logic        load_accept;
   logic        wave_access;
@@ -286,6 +299,7 @@
     .overrun_total     (overrun_total),
     .frame_error_total (frame_error_total),
     .start_accept      (start_accept),
+    .stop_accept       (stop_accept),
     .fill_accept       (fill_accept),
     .load_accept       (load_accept),
     .wave_access       (wave_access),
@@ -358,8 +372,10 @@
     .panel_line_start      (panel_line_start),
     .panel_frame_start     (panel_frame_start),
     .start_accept          (start_accept),
+    .stop_accept           (stop_accept),
     .prepare_ready         (rect_ready & ~copy_busy),
     .update_busy           (update_busy),
+    .stopped               (stopped),
     .line_taken            (|line_taken_received),
     .line_early            (|line_early_received),
     .frame_early           (|frame_early_received),
--- a/rtl/request_unit.sv
+++ b/rtl/request_unit.sv
@@ -8,7 +8,7 @@
   input  logic        pclk_reset,
   input  logic        request_wave,
   input  logic        request_write,
-  input  logic [2:0]  request_command,
+  input  logic [3:0]  request_command,
   input  logic [3:0]  request_length,
   output logic        acknowledge,
   output logic        answer_error,
@@ -21,6 +21,7 @@
   input  logic [7:0]  frame_error_total,
 
   output logic        start_accept,
+  output logic        stop_accept,
   output logic        fill_accept,
   output logic        load_accept,
   output logic        wave_access,
@@ -31,18 +32,21 @@
   logic command_start;
   logic command_fill;
   logic command_load;
+  logic command_stop;
   logic busy;
   logic refused;
   logic waiting;
   logic decide;
 
-  assign command_start = request_command == 3'b001;
-  assign command_fill  = request_command == 3'b010;
-  assign command_load  = request_command == 3'b100;
+  assign command_start = request_command == 4'b0001;
+  assign command_fill  = request_command == 4'b0010;
+  assign command_load  = request_command == 4'b0100;
+  assign command_stop  = request_command == 4'b1000;
   assign busy          = update_busy | fill_busy;
   assign decide        = request & ~pclk_reset & ~acknowledge & ~waiting;
 
-  // Apply the refusal rules
+  // Apply the refusal rules. A stop is taken in every state, since one
+  // that meets the update's own end must not be an error.
   always_comb begin
     if (request_wave) begin
       refused = busy;
@@ -52,6 +56,8 @@
       refused = busy | load_open;
     end else if (command_load) begin
       refused = busy;
+    end else if (command_stop) begin
+      refused = 1'b0;
     end else begin
       refused = 1'b1;
     end
@@ -63,11 +69,13 @@
       acknowledge  <= 1'b0;
       waiting      <= 1'b0;
       start_accept <= 1'b0;
+      stop_accept  <= 1'b0;
       fill_accept  <= 1'b0;
       load_accept  <= 1'b0;
       wave_access  <= 1'b0;
     end else begin
       start_accept <= 1'b0;
+      stop_accept  <= 1'b0;
       fill_accept  <= 1'b0;
       load_accept  <= 1'b0;
       wave_access  <= 1'b0;
@@ -82,6 +90,7 @@
         end else begin
           acknowledge  <= 1'b1;
           start_accept <= command_start;
+          stop_accept  <= command_stop;
           fill_accept  <= command_fill;
           load_accept  <= command_load;
         end
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -8,8 +8,10 @@
   input  logic       panel_frame_start,
 
   input  logic       start_accept,
+  input  logic       stop_accept,
   input  logic       prepare_ready,
   output logic       update_busy,
+  output logic       stopped,
 
   input  logic       line_taken,
   input  logic       line_early,
@@ -132,6 +134,7 @@
   logic [3:1] frame_short;
   logic [6:3] frame_record;
   logic       update_ended;
+  logic       stop_held;
 
   assign window_open = |frame_running;
 
@@ -174,7 +177,7 @@
   assign decide           = frame_stage[6] & frame_running[6];
   assign overrun_held     = line_overrun & line_provisional[1] & window_open;
   assign overrun_now      = line_overrun & ~overrun_held & (~line_provisional[1] | running);
-  assign update_ended     = decide & clean;
+  assign update_ended     = decide & (clean | stop_held);
 
   // Keep the record of the current frame
   logic [8:0] taken_count;
@@ -242,7 +245,7 @@
         overrun_pending     <= 3'd0;
         frame_error_pending <= 3'd0;
       end
-      if (decide && !clean) begin
+      if (decide && !update_ended) begin
         overrun_increment     <= overrun_pending + 3'(overrun_held) + 3'(overrun_now);
         frame_error_increment <= frame_error_pending + 3'(frame_error_held) + 3'(line_frame_error) + 3'(frame_error_now);
       end
@@ -256,12 +259,14 @@
           end
         end
         STATE_WAIT_FRAME: begin
-          if (frame_sample) begin
+          if (frame_sample && stop_held) begin
+            state <= STATE_IDLE;
+          end else if (frame_sample) begin
             state <= STATE_RUN;
           end
         end
         default: begin
-          if (decide && clean) begin
+          if (update_ended) begin
             state <= STATE_IDLE;
           end
         end
@@ -275,5 +280,37 @@
       end
     end
   end
+
+  // Hold a stop taken while the update runs, from its acceptance until the
+  // sequencer returns to idle. The frame strobe that begins the update has
+  // no decision, so a stop held when it is sampled returns the sequencer
+  // from waiting to idle at once; a later one ends the update at the next
+  // frame strobe's decision, clean or not. STOPPED tells that the update
+  // ended on the stop with a frame that was not clean, so that pixels may
+  // have been cut in the middle of their waveform.
+  logic stop_first;
+
+  assign stop_first = state == STATE_WAIT_FRAME && frame_sample && stop_held;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stop_held <= 1'b0;
+      stopped   <= 1'b0;
+    end else begin
+      if (stop_accept && update_busy) begin
+        stop_held <= 1'b1;
+      end
+      if (stop_first || update_ended) begin
+        stop_held <= 1'b0;
+      end
+      if (stop_first || update_ended && !clean) begin
+        stopped <= 1'b1;
+      end
+      if (start_accept) begin
+        stop_held <= 1'b0;
+        stopped   <= 1'b0;
+      end
+    end
+  end
 
 endmodule
