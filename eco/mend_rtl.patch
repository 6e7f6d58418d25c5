--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -45,6 +45,8 @@
   input  logic              update_busy,
   input  logic              stopped,
   input  logic              fill_busy,
+  input  logic              update_end,
+  input  logic              fill_end,
   input  logic              load_open,
   input  logic [4:0]        rect_count,
   input  logic [7:0]        overrun_gray,
@@ -194,18 +196,20 @@
         end
       end
 
+      // Take an answer ahead of a clk reset. The clk side holds an
+      // acknowledge through its reset, and raised it before the reset began.
       if (pending) begin
-        if (clk_reset) begin
+        if (request && acknowledge) begin
           pending <= 1'b0;
           request <= 1'b0;
           pready  <= 1'b1;
-          pslverr <= 1'b1;
-        end else if (request && acknowledge) begin
+          pslverr <= answer_error;
+          prdata  <= request_wave && !request_write ? answer_data : 32'd0;
+        end else if (clk_reset) begin
           pending <= 1'b0;
           request <= 1'b0;
           pready  <= 1'b1;
-          pslverr <= answer_error;
-          prdata  <= request_wave && !request_write ? answer_data : 32'd0;
+          pslverr <= 1'b1;
         end else if (!request && !acknowledge) begin
           request <= 1'b1;
         end
@@ -329,7 +333,7 @@
     end
   end
 
-  // Detect events from the synchronized levels and counts
+  // Detect events from the synchronized end toggles and counts
   logic       update_previous;
   logic       fill_previous;
   logic [7:0] overrun_previous;
@@ -341,10 +345,10 @@
   logic [4:0] irq_set;
   logic [4:0] irq_clear;
 
-  assign event_seen[IRQ_DONE]      = update_previous & ~update_busy;
+  assign event_seen[IRQ_DONE]      = update_previous != update_end;
   assign event_seen[IRQ_OVERRUN]   = overrun_previous != overrun_gray;
   assign event_seen[IRQ_FRAME_ERR] = frame_error_previous != frame_error_gray;
-  assign event_seen[IRQ_FILL]      = fill_previous & ~fill_busy;
+  assign event_seen[IRQ_FILL]      = fill_previous != fill_end;
   assign event_seen[IRQ_STREAM]    = stream_previous != stream_gray;
 
   // Use each event one cycle late, by when a clk reset that caused it has
@@ -365,8 +369,8 @@
       irq_status           <= 5'd0;
       irq                  <= 1'b0;
     end else begin
-      update_previous      <= update_busy;
-      fill_previous        <= fill_busy;
+      update_previous      <= update_end;
+      fill_previous        <= fill_end;
       overrun_previous     <= overrun_gray;
       frame_error_previous <= frame_error_gray;
       stream_previous      <= stream_gray;
--- a/rtl/cdc_gray_count.sv
+++ b/rtl/cdc_gray_count.sv
@@ -7,6 +7,7 @@
   input  logic             clk_rst_n,
   input  logic [2:0]       increment,
   output logic [WIDTH-1:0] total,
+  output logic             settled,
 
   input  logic             pclk,
   input  logic             pclk_rst_n,
@@ -16,7 +17,6 @@
   logic [WIDTH-1:0] shown;
   logic [WIDTH-1:0] shown_next;
   logic [WIDTH-1:0] gray;
-  logic [2:0]       pace;
 
   assign shown_next = shown + 1'b1;
 
@@ -29,22 +29,21 @@
     end
   end
 
-  // Step the crossing copy at most once every 8 clk cycles, so that pclk
-  // sees every Gray step even when events come in bursts.
+  // Step the crossing copy by one on every clk cycle. Each edge then
+  // changes one Gray bit, which pclk takes whole at any phase.
   always_ff @(posedge clk or negedge clk_rst_n) begin
     if (!clk_rst_n) begin
-      pace  <= 3'd0;
       shown <= '0;
       gray  <= '0;
-    end else begin
-      pace <= pace + 3'd1;
-      if (pace == 3'd0 && shown != total) begin
-        shown <= shown_next;
-        gray  <= shown_next ^ (shown_next >> 1);
-      end
+    end else if (shown != total) begin
+      shown <= shown_next;
+      gray  <= shown_next ^ (shown_next >> 1);
     end
   end
 
+  // Settled once the copy holds every event counted so far
+  assign settled = shown == total && increment == 3'd0;
+
   for (genvar i = 0; i < WIDTH; i++) begin : g_sync
     epd_sync u_sync (
       .clk   (pclk),
--- a/rtl/cdc_handshake.sv
+++ b/rtl/cdc_handshake.sv
@@ -7,14 +7,15 @@
   output logic acknowledge_sync,
 
   input  logic clk,
-  input  logic clk_rst_n,
   input  logic acknowledge,
   output logic request_sync
 );
 
+  // Keep the request's synchronizer out of the clk reset, since the clk side
+  // holds an acknowledge through that reset until the request falls
   epd_sync u_request_sync (
     .clk   (clk),
-    .rst_n (clk_rst_n),
+    .rst_n (1'b1),
     .d     (request),
     .q     (request_sync)
   );
--- a/rtl/epd_engine.sv
+++ b/rtl/epd_engine.sv
@@ -105,15 +105,22 @@
   logic              update_busy;
   logic              update_busy_held;
   logic              update_busy_sync;
+  logic              update_running;
+  logic              update_end;
+  logic              update_end_sync;
   logic              stopped;
   logic              stopped_sync;
   logic              fill_running;
   logic              fill_running_sync;
+  logic              fill_end;
+  logic              fill_end_sync;
   logic              load_open;
   logic              load_open_sync;
   logic [4:0]        rect_count;
   logic [4:0]        rect_count_sync;
   logic [7:0]        overrun_total;
+  logic              overrun_settled;
+  logic              frame_error_settled;
   logic [7:0]        overrun_gray;
   logic [7:0]        frame_error_total;
   logic [7:0]        frame_error_gray;
@@ -158,6 +165,8 @@
     .update_busy         (update_busy_sync),
     .stopped             (stopped_sync),
     .fill_busy           (fill_running_sync),
+    .update_end          (update_end_sync),
+    .fill_end            (fill_end_sync),
     .load_open           (load_open_sync),
     .rect_count          (rect_count_sync),
     .overrun_gray        (overrun_gray),
@@ -172,7 +181,6 @@
     .request          (request),
     .acknowledge_sync (acknowledge_sync),
     .clk              (clk),
-    .clk_rst_n        (clk_rst_n),
     .acknowledge      (acknowledge),
     .request_sync     (request_sync)
   );
@@ -180,12 +188,20 @@
   // The busy level crosses from a register of its own: the sequencer's
   // state != STATE_IDLE could pulse low while two state bits change at once
   // (PREPARE to WAIT_FRAME), and pclk could take that pulse as the update's
-  // end. The request unit keeps the unregistered level.
+  // end. The update also lasts until both count crossings have settled, so
+  // that COUNTS is final once STATUS shows the end and a new start takes
+  // bases that pclk already shows.
+  assign update_running = update_busy | ~overrun_settled | ~frame_error_settled;
+
+  // Toggle at each end, since a start right behind it can hide the low level from pclk
   always_ff @(posedge clk or negedge clk_rst_n) begin
-    if (!clk_rst_n)
+    if (!clk_rst_n) begin
       update_busy_held <= 1'b0;
-    else
-      update_busy_held <= update_busy;
+      update_end       <= 1'b0;
+    end else begin
+      update_busy_held <= update_running;
+      update_end       <= update_end ^ (update_busy_held & ~update_running);
+    end
   end
 
   epd_sync u_update_sync (
@@ -211,6 +227,20 @@
     .q     (fill_running_sync)
   );
 
+  epd_sync u_update_end_sync (
+    .clk   (apb_pclk),
+    .rst_n (pclk_rst_n),
+    .d     (update_end),
+    .q     (update_end_sync)
+  );
+
+  epd_sync u_fill_end_sync (
+    .clk   (apb_pclk),
+    .rst_n (pclk_rst_n),
+    .d     (fill_end),
+    .q     (fill_end_sync)
+  );
+
   epd_sync u_load_sync (
     .clk   (apb_pclk),
     .rst_n (pclk_rst_n),
@@ -233,6 +263,7 @@
   logic       stream_error;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0] stream_total;
+  logic       stream_settled;
   /* verilator lint_on UNUSEDSIGNAL */
 
   cdc_gray_count #(
@@ -242,6 +273,7 @@
     .clk_rst_n  (clk_rst_n),
     .increment  (overrun_increment),
     .total      (overrun_total),
+    .settled    (overrun_settled),
     .pclk       (apb_pclk),
     .pclk_rst_n (pclk_rst_n),
     .gray_sync  (overrun_gray)
@@ -254,6 +286,7 @@
     .clk_rst_n  (clk_rst_n),
     .increment  (frame_error_increment),
     .total      (frame_error_total),
+    .settled    (frame_error_settled),
     .pclk       (apb_pclk),
     .pclk_rst_n (pclk_rst_n),
     .gray_sync  (frame_error_gray)
@@ -267,6 +300,7 @@
     .clk_rst_n  (clk_rst_n),
     .increment  ({2'd0, stream_error}),
     .total      (stream_total),
+    .settled    (stream_settled),
     .pclk       (apb_pclk),
     .pclk_rst_n (pclk_rst_n),
     .gray_sync  (stream_gray)
@@ -293,7 +327,7 @@
     .acknowledge       (acknowledge),
     .answer_error      (answer_error),
     .answer_data       (answer_data),
-    .update_busy       (update_busy),
+    .update_busy       (update_running),
     .fill_busy         (fill_running),
     .load_open         (load_open),
     .overrun_total     (overrun_total),
@@ -426,6 +460,7 @@
     if (!clk_rst_n) begin
       fill_running <= 1'b0;
       fill_wait    <= 3'd0;
+      fill_end     <= 1'b0;
     end else if (fill_accept) begin
       fill_running <= 1'b1;
       fill_wait    <= 3'd7;
@@ -433,6 +468,7 @@
       fill_wait <= fill_wait - 3'd1;
     end else if (!(|fill_busy_received)) begin
       fill_running <= 1'b0;
+      fill_end     <= fill_end ^ fill_running;
     end
   end
 
--- a/rtl/request_unit.sv
+++ b/rtl/request_unit.sv
@@ -66,26 +66,37 @@
   // Answer once, and hold the answer until the request falls
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      acknowledge  <= 1'b0;
-      waiting      <= 1'b0;
-      start_accept <= 1'b0;
-      stop_accept  <= 1'b0;
-      fill_accept  <= 1'b0;
-      load_accept  <= 1'b0;
-      wave_access  <= 1'b0;
+      waiting <= 1'b0;
     end else begin
-      start_accept <= 1'b0;
-      stop_accept  <= 1'b0;
-      fill_accept  <= 1'b0;
-      load_accept  <= 1'b0;
-      wave_access  <= 1'b0;
+      if (decide && !refused && request_wave) begin
+        waiting <= ~request_write;
+      end
 
+      if (waiting && wave_read_valid) begin
+        waiting <= 1'b0;
+      end
+    end
+  end
+
+  // Keep the acknowledge and the accept pulses out of the clk reset, whose
+  // registered level they take as data instead. A request decided on the
+  // edge before the reset then keeps its answer until pclk drops the
+  // request, and its effect reaches the units it drives.
+  always_ff @(posedge clk) begin
+    start_accept <= 1'b0;
+    stop_accept  <= 1'b0;
+    fill_accept  <= 1'b0;
+    load_accept  <= 1'b0;
+    wave_access  <= 1'b0;
+
+    if (!rst_n) begin
+      acknowledge <= acknowledge & request;
+    end else begin
       if (decide) begin
         if (refused) begin
           acknowledge <= 1'b1;
         end else if (request_wave) begin
           wave_access <= 1'b1;
-          waiting     <= ~request_write;
           acknowledge <= request_write;
         end else begin
           acknowledge  <= 1'b1;
@@ -97,12 +108,14 @@
       end
 
       if (waiting && wave_read_valid) begin
-        waiting     <= 1'b0;
         acknowledge <= request & ~pclk_reset;
       end
 
-      if (acknowledge && (!request || pclk_reset)) begin
-        acknowledge <= 1'b0;
+      // Otherwise hold the acknowledge while the request stands, as a
+      // product that is 0 once the request has fallen, also from an
+      // unknown start
+      if (!decide && !(waiting && wave_read_valid)) begin
+        acknowledge <= acknowledge & request & ~pclk_reset;
       end
     end
   end
