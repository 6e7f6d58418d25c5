--- a/rtl/frame_port.sv
+++ b/rtl/frame_port.sv
@@ -103,10 +103,13 @@
   logic [63:0]  din_q;
   logic [31:0]  bm_q;
 
-  // Fill every word from the latched gray
+  // Fill every word from the latched gray. Every register here that has a
+  // reset reaches a bank pin or a bank pin register within a cycle, so all of
+  // them reset synchronously and the reset reaches the bank only through
+  // timed data paths.
   assign fill_write = fill_busy && (fill_addr_q != 10'(LAST_WORD + 1));
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       fill_busy <= 1'b0;
       fill_addr_q <= 10'd0;
@@ -123,7 +126,7 @@
   end
 
   // Lane register flags
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_valid_q <= 1'b0;
       lane_first_q <= 1'b0;
@@ -221,7 +224,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n)
       pend_valid_q <= 1'b0;
     else
@@ -238,7 +241,7 @@
   assign pf_issue = !fill_write && !write_now && (strobe_now || (pf_left_q != 3'd0));
   assign pf_done = pf_read2_q && (pf_got_q == 3'd3);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       pf_left_q <= 3'd0;
       pf_got_q <= 3'd0;
--- a/rtl/slice_strobe.sv
+++ b/rtl/slice_strobe.sv
@@ -4,7 +4,10 @@
   parameter int LANES = 10
 ) (
   input  logic       clk,
+  // Synchronous for the registers that feed the banks, asynchronous for the reports
+  /* verilator lint_off SYNCASYNCNET */
   input  logic       rst_n,
+  /* verilator lint_on SYNCASYNCNET */
 
   input  logic       line_start,
   input  logic       frame_start,
@@ -44,8 +47,10 @@
   logic [2:0] base_offset;
   logic [1:0] next_bank;
 
-  // Port registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Port registers. The registers that reach a bank pin or a bank pin
+  // register of state_rmw or frame_port within a cycle reset synchronously,
+  // so that the reset reaches the banks only through timed data paths.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       line_q <= 1'b0;
       frame_q <= 1'b0;
@@ -58,7 +63,7 @@
   end
 
   // Count edges since each strobe
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       line_gap_q <= 5'(GAP_MAX);
       frame_gap_q <= 5'(GAP_MAX);
@@ -125,7 +130,7 @@
   end
 
   // Hold the row the next strobe takes
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       row_bank <= 2'd0;
       row_addr <= 10'd0;
--- a/rtl/state_rmw.sv
+++ b/rtl/state_rmw.sv
@@ -139,7 +139,11 @@
   assign start_pending_next = (taken_now || start_pending_q) && !start_ok;
   assign launch_next = start_pending_next && seq_free_next;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The registers that reach a bank pin or a bank pin register within a
+  // cycle reset synchronously, so that the reset reaches the banks only
+  // through timed data paths. The read and capture stages keep their
+  // asynchronous clear.
+  always_ff @(posedge clk) begin
     if (!rst_n)
       start_pending_q <= 1'b0;
     else
@@ -162,7 +166,7 @@
       assign sched_next = start_now || (seq_left_q != 4'd0);
       assign {sched_bank_next, sched_addr_next} = start_now ? step_word(start_bank, start_addr) : {seq_bank_q, seq_addr_q};
 
-      always_ff @(posedge clk or negedge rst_n) begin
+      always_ff @(posedge clk) begin
         if (!rst_n) begin
           seq_left_q <= 4'd0;
         end else if (start_now) begin
@@ -184,7 +188,7 @@
       assign sched_bank_next = seq_bank_q;
       assign sched_addr_next = seq_addr_q;
 
-      always_ff @(posedge clk or negedge rst_n) begin
+      always_ff @(posedge clk) begin
         if (!rst_n) begin
           seq_left_q <= 4'd0;
           seq_space_q <= 1'b0;
@@ -208,7 +212,7 @@
     end
   endgenerate
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       sched_q <= 1'b0;
       sched_last_q <= 1'b0;
@@ -282,7 +286,7 @@
 
 
   // Post stage, one edge before the write-back registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n)
       post_valid_q <= 1'b0;
     else
@@ -359,7 +363,7 @@
   assign defer_now = post_valid_q && (read_next[post_bank_q] || (held_valid_q && held_bank_q == post_bank_q));
 
   // Hold a deferred write-back for one cycle
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n)
       held_valid_q <= 1'b0;
     else
