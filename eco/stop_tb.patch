--- a/tb/epd_tb.sv
+++ b/tb/epd_tb.sv
@@ -70,6 +70,8 @@
     bit frame_driven = 1'b0;
     int overrun_count = 0;
     int frame_error_count = 0;
+    bit stop_held = 1'b0;
+    bit stopped = 1'b0;
 
     logic [19:0] expected [4][$];
 
@@ -188,7 +190,17 @@
           frame_error_count++;
         if (on_time && !frame_dirty && !frame_driven && frame_rows_read == rows) begin
           state = UPDATE_IDLE;
+          stop_held = 1'b0;
+        end else if (stop_held) begin
+          state = UPDATE_IDLE;
+          stop_held = 1'b0;
+          stopped = 1'b1;
         end
+      end else if (enable && state == UPDATE_PENDING && stop_held) begin
+        // A stop held at the first frame strobe ends the update before any row
+        state = UPDATE_IDLE;
+        stop_held = 1'b0;
+        stopped = 1'b1;
       end else if (enable && state == UPDATE_PENDING) begin
         state = UPDATE_RUNNING;
         for (int r = 0; r < rows; r++)
@@ -218,14 +230,24 @@
       end
       overrun_count = 0;
       frame_error_count = 0;
+      stop_held = 1'b0;
+      stopped = 1'b0;
       state = UPDATE_PENDING;
     endfunction
 
+    // A stop is held only while an update runs
+    function void stop();
+      if (state != UPDATE_IDLE)
+        stop_held = 1'b1;
+    endfunction
+
     // Stops the update and clears the strobe history and the counters
     function void clk_reset();
       if (state == UPDATE_RUNNING)
         displayed_known = 1'b0;
       state = UPDATE_IDLE;
+      stop_held = 1'b0;
+      stopped = 1'b0;
       row_count = 0;
       lines_since_frame = 0;
       have_line = 1'b0;
@@ -274,6 +296,8 @@
   localparam logic [31:0] CMD_START = 32'h1;
   localparam logic [31:0] CMD_FILL = 32'h2;
   localparam logic [31:0] CMD_LOAD = 32'h4;
+  localparam logic [31:0] CMD_STOP = 32'h8;
+  localparam logic [31:0] STATUS_STOPPED = 32'h10;
 
   localparam logic [31:0] IRQ_DONE = 32'h01;
   localparam logic [31:0] IRQ_OVERRUN = 32'h02;
@@ -1077,11 +1101,14 @@
     logic [31:0] b;
     logic [31:0] c;
     logic [31:0] d;
+    logic [31:0] e;
     logic [31:0] value;
     apb_result_e result;
     bit ended;
     bit bad;
     int commands;
+    int limit;
+    longint since;
 
     file = $fopen(path, "r");
     if (file == 0) begin
@@ -1194,6 +1221,31 @@
           bad = 1'b1;
         else if (irq !== a[0])
           fail($sformatf("%sirq is %b, expected %0d", where, irq, a));
+      end else if (command == "until") begin
+        fields = $sscanf(line, "%s %h %h %h %h %h %d", command, a, b, c, d, e, limit);
+        if (fields != 7)
+          bad = 1'b1;
+        else begin
+          // Read back to back until the wait condition holds, then check that read in full
+          since = clk_edge_at($realtime);
+          forever begin
+            apb_access(1'b0, a[11:0], 32'd0, value, result);
+            if (result != APB_OK) begin
+              fail($sformatf("%sAPB read %03h gave %s", where, a, result_name(result)));
+              break;
+            end
+            if ((value & b) === c) begin
+              if ((value & e) !== d)
+                fail($sformatf("%sAPB read %03h = %08h, expected %08h under mask %08h", where, a, value, d, e));
+              break;
+            end
+            if (clk_edge_at($realtime) - since > limit) begin
+              fail($sformatf("%sAPB read %03h = %08h, still not %08h under mask %08h after %0d cycles", where, a,
+                             value, c, b, limit));
+              break;
+            end
+          end
+        end
       end else if (command == "end") begin
         ended = 1'b1;
       end else begin
@@ -1388,11 +1440,18 @@
     apb_write(REG_CMD, 32'h0, "err");
     apb_write(REG_CMD, 32'h3, "err");
     apb_write(REG_CMD, 32'h6, "err");
-    apb_write(REG_CMD, 32'h8, "err");
+    apb_write(REG_CMD, 32'h9, "err");
+    apb_write(REG_CMD, 32'hC, "err");
+    apb_write(REG_CMD, 32'hF, "err");
     ctrl_length = 4'd0;
     write_ctrl();
     apb_write(REG_CMD, CMD_START, "err");
-    apb_check(REG_STATUS, 32'h0, 32'h7, "nothing runs after refusals");
+    apb_check(REG_STATUS, 32'h0, 32'h1F, "nothing runs after refusals");
+
+    // A stop while idle is taken and changes nothing
+    apb_write(REG_CMD, CMD_STOP, "ok");
+    apb_write(REG_CMD, 32'h18, "ok");
+    apb_check(REG_STATUS, 32'h0, 32'h1F, "stop while idle");
 
     $display("apb: commands during a load");
     apb_write(REG_LOAD, {7'd0, 9'd1, 7'd0, 9'd0});
@@ -2306,23 +2365,795 @@
   endtask
 
   // ------------------------------------------------------------------
-  // Main
+  // Directed runs: the stop command
 
-  string vector_dir = "tests/cases";
+  localparam int STOP_SWEEP = 20;
+  localparam int STOP_FIRST_GAP = 10;
+  localparam int STOP_DECIDE_SWEEP = 16;
+  localparam int STOP_DECIDE_LEAD = 6;
+  localparam int STOP_RETRY_GAP = 100;
+  localparam int STOP_RETRY_LEAST = 12;
 
-  initial begin
-    #2;
-    if (seed == 0)
-      seed = 1;
-    void'($value$plusargs("vectors=%s", vector_dir));
-    model.line_period = LINE_PERIOD;
-    void'($urandom(seed));
-    $display("bench: test %s, seed %0d, clk %0.2f ns, pclk %0.2f ns, %0d lanes", test_name, seed, clk_period, pclk_period,
-             LANES);
-    bring_up();
-    $display("bench: out of reset");
+  // STOPPED that a STATUS read with UPDATE at 0 must show, or -1 while it is open
+  int stop_final = -1;
+
+  // Time of the pclk edge that sampled the setup phase of the last transfer
+  real setup_sampled = 0.0;
+  always @(posedge apb_pclk) begin
+    if (apb_psel === 1'b1 && apb_penable === 1'b0)
+      setup_sampled = $realtime;
+  end
+
+  function automatic bit received_any();
+    for (int p = 0; p < SLICES; p++)
+      if (received[p].size() != 0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Compare the collected groups with a queue of expected groups, then drop both
+  function automatic void compare_received(input logic [19:0] wanted [SLICES][$], input string where);
+    bit same;
+    same = 1'b1;
+    for (int p = 0; p < SLICES && same; p++) begin
+      if (received[p].size() != wanted[p].size()) begin
+        same = 1'b0;
+        fail($sformatf("%sslice %0d drove %0d groups, expected %0d", where, p, received[p].size(),
+                       wanted[p].size()));
+      end
+      for (int n = 0; n < received[p].size() && same; n++)
+        if (received[p][n] !== wanted[p][n]) begin
+          same = 1'b0;
+          fail($sformatf("%sslice %0d group %0d is %05h, expected %05h", where, p, n, received[p][n],
+                         wanted[p][n]));
+        end
+    end
+    for (int p = 0; p < SLICES; p++)
+      received[p].delete();
+  endfunction
+
+  function automatic bit pclk_locked();
+    return pclk_period > 4.0 * clk_period - 1.0e-6 && pclk_period < 4.0 * clk_period + 1.0e-6;
+  endfunction
+
+  task automatic stop_command(input string expected = "ok");
+    apb_write(REG_CMD, CMD_STOP, expected);
+    if (expected == "ok")
+      model.stop();
+  endtask
+
+  // Read STATUS; with UPDATE at 0 it must already show the final STOPPED
+  task automatic stop_status(output logic [31:0] value, input string where);
+    apb_read(REG_STATUS, value);
+    if (value[0] === 1'b0 && stop_final >= 0 && value[4] !== 1'(stop_final))
+      fail($sformatf("%sSTATUS %08h shows UPDATE 0 with STOPPED %b, expected %0d", where, value, value[4],
+                     stop_final));
+  endtask
+
+  // Read STATUS back to back until UPDATE falls, then check the flags and counts of the end
+  task automatic stop_end(input string where);
+    logic [31:0] value;
+    int reads;
+    reads = 0;
+    do begin
+      stop_status(value, where);
+      reads++;
+    end while (value[0] !== 1'b0 && reads < 40);
+    if (value[0] !== 1'b0)
+      fail($sformatf("%sUPDATE still 1 after %0d STATUS reads", where, reads));
+    apb_check(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE, {where, "done interrupt"});
+    settle();
+    apb_check(REG_STATUS, (stop_final == 1) ? STATUS_STOPPED : 32'h0, 32'h1F, {where, "STATUS after the end"});
+    apb_check(REG_COUNTS, {16'd0, 8'(model.frame_error_count), 8'(model.overrun_count)}, 32'hFFFF,
+              {where, "overrun and frame error counts"});
+    apb_check(REG_IRQ_STATUS, IRQ_DONE | ((model.overrun_count != 0) ? IRQ_OVERRUN : 32'h0)
+              | ((model.frame_error_count != 0) ? IRQ_FRAME_ERR : 32'h0), 32'h7, {where, "interrupt flags"});
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+  endtask
+
+  task automatic stop_setup(input logic [3:0] band, input logic [3:0] length, input logic [31:0] image_seed);
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+    program_band(band);
+    frame_fill(2'd1);
+    load_image(image_seed, 0, 3, 1'b0);
+    ctrl_band = band;
+    ctrl_length = length;
+    ctrl_force = 1'b1;
+    write_ctrl();
+    write_rect(0, 0, 399, 0, 3);
+    write_rect_enable(16'h0001);
+  endtask
+
+  // Launch a frame strobe gap cycles after a reference edge, beside a CMD.STOP whose setup phase
+  // is driven after the fourth pclk edge from that reference. With pclk at four clk cycles the
+  // crossing then takes the same number of edges in every trial.
+  task automatic stop_against_frame(input int gap, input string where);
+    @(posedge apb_pclk);
+    #(pclk_drive_delay);
+    strobe_mark();
+    fork
+      begin
+        wait_pclk(3);
+        apb_write(REG_CMD, CMD_STOP);
+      end
+      strobe(1'b1, gap, 1'b1, where);
+    join
+  endtask
+
+  // Sweep the stop across the first frame strobe of an update. Before the switch no row may be
+  // read. After it the whole arm frame is read and the update ends at the next frame strobe.
+  task automatic stop_first_sweep(output int switch_gap);
+    logic [19:0] arm_frame [SLICES][$];
+    bit outcome [STOP_SWEEP];
+    int switches;
+    int gap;
+    bit ran;
+    string where;
+
+    $display("stop: acceptance swept across the first frame strobe");
+    start_update();
+    run_to_done(3, "before the sweep");
+
+    // Expect the same arm frame in every trial, since every covered pixel is at its target and
+    // the length is 1
+    model_start();
+    model.state = UPDATE_RUNNING;
+    for (int r = 0; r < ROWS; r++)
+      model.row_armed[r] = 1'b0;
+    for (int r = 0; r < ROWS; r++)
+      model.read_row(r);
+    model.state = UPDATE_IDLE;
+    for (int p = 0; p < SLICES; p++) begin
+      arm_frame[p] = model.expected[p];
+      model.expected[p].delete();
+    end
+
+    for (int k = 0; k < STOP_SWEEP; k++) begin
+      gap = STOP_FIRST_GAP + k;
+      where = $sformatf("stop sweep, first strobe at gap %0d: ", gap);
+      apb_write(REG_CMD, CMD_START);
+      apb_check(REG_STATUS, 32'h01, 32'h1F, {where, "update prepared"});
+      clk_align();
+      wait_clk(400);
+
+      // Stop beside the first frame strobe, then three rows
+      stop_final = 1;
+      collect_mode = 1'b1;
+      stop_against_frame(gap, where);
+      for (int r = 0; r < 3; r++)
+        strobe(1'b0, LINE_PERIOD);
+      wait_clk(40);
+      ran = received_any();
+
+      // Finish the arm frame and end the update with the next frame strobe
+      if (ran) begin
+        for (int r = 3; r < ROWS; r++)
+          strobe(1'b0, LINE_PERIOD);
+        wait_clk(40);
+        strobe(1'b1, LINE_PERIOD);
+      end
+      fork
+        for (int r = 0; r < 3; r++)
+          strobe(1'b0, LINE_PERIOD);
+        stop_end(where);
+      join
+      wait_clk(40);
+      collect_mode = 1'b0;
+      if (ran) begin
+        compare_received(arm_frame, where);
+      end else if (received_any()) begin
+        fail({where, "a row was read after the update had ended"});
+        for (int p = 0; p < SLICES; p++)
+          received[p].delete();
+      end
+      outcome[k] = ran;
+      if (ran)
+        $display("  %sarm frame read, update ended at the next frame strobe", where);
+      else
+        $display("  %sno row read", where);
+    end
+
+    // Require one switch, from a whole arm frame to none, with 9 trials before it and 3 after
+    switches = 0;
+    switch_gap = -1;
+    for (int k = 1; k < STOP_SWEEP; k++)
+      if (outcome[k] != outcome[k - 1]) begin
+        switches++;
+        switch_gap = STOP_FIRST_GAP + k;
+      end
+    if (switches != 1 || !outcome[0] || outcome[STOP_SWEEP - 1]) begin
+      fail($sformatf("stop sweep: the outcome switches %0d times, expected once from read to not read", switches));
+      switch_gap = -1;
+    end else if (switch_gap - STOP_FIRST_GAP < 9 || STOP_FIRST_GAP + STOP_SWEEP - switch_gap < 3) begin
+      fail($sformatf("stop sweep: switch at gap %0d leaves fewer than 9 trials before it or 3 after", switch_gap));
+    end
+    $display("stop: first frame strobe at gap %0d or later is stopped", switch_gap);
+  endtask
+
+  // Sweep the stop across a later frame strobe, 6 edges ahead of the first sweep's switch. A
+  // later strobe is decided 6 edges after it is sampled, so the outcome must switch exactly there.
+  task automatic stop_decide_sweep(input int first_switch);
+    bit outcome [STOP_DECIDE_SWEEP];
+    int base;
+    int gap;
+    int switches;
+    int switch_gap;
+    bit ran;
+    string where;
+
+    $display("stop: acceptance swept across the decision of a later frame strobe");
+    ctrl_length = 4'd15;
+    write_ctrl();
+    base = first_switch - STOP_DECIDE_LEAD - STOP_DECIDE_SWEEP / 2;
+    for (int k = 0; k < STOP_DECIDE_SWEEP; k++) begin
+      gap = base + k;
+      where = $sformatf("stop decision sweep, strobe at gap %0d: ", gap);
+      start_update();
+      strobe(1'b1, LINE_PERIOD);
+      for (int r = 0; r < ROWS; r++)
+        strobe(1'b0, LINE_PERIOD);
+      drain(40);
+
+      // Let the reference run on through this frame strobe, and judge by the rows after it
+      stop_final = 1;
+      stop_against_frame(gap, where);
+      collect_mode = 1'b1;
+      for (int r = 0; r < 3; r++)
+        strobe(1'b0, LINE_PERIOD);
+      wait_clk(40);
+      collect_mode = 1'b0;
+      ran = received_any();
+      if (ran) begin
+        compare_received(model.expected, where);
+        model.flush();
+        model.stop();
+        fork
+          begin
+            strobe(1'b1, LINE_PERIOD);
+            for (int r = 0; r < 3; r++)
+              strobe(1'b0, LINE_PERIOD);
+          end
+          stop_end(where);
+        join
+      end else begin
+        model.flush();
+        model.state = UPDATE_IDLE;
+        model.stop_held = 1'b0;
+        model.stopped = 1'b1;
+        stop_end(where);
+      end
+      drain(40);
+      outcome[k] = ran;
+      if (ran)
+        $display("  %srows read, update ended at the next frame strobe", where);
+      else
+        $display("  %supdate ended at this strobe", where);
+    end
+
+    switches = 0;
+    switch_gap = -1;
+    for (int k = 1; k < STOP_DECIDE_SWEEP; k++)
+      if (outcome[k] != outcome[k - 1]) begin
+        switches++;
+        switch_gap = base + k;
+      end
+    if (switches != 1 || !outcome[0] || outcome[STOP_DECIDE_SWEEP - 1])
+      fail($sformatf("stop decision sweep: the outcome switches %0d times, expected once", switches));
+    else if (switch_gap != first_switch - STOP_DECIDE_LEAD)
+      fail($sformatf("stop decision sweep: switch at gap %0d, expected %0d edges ahead of the first strobe's at %0d",
+                     switch_gap, STOP_DECIDE_LEAD, first_switch));
+    $display("stop: a later frame strobe at gap %0d or later ends the update", switch_gap);
+  endtask
+
+  task automatic test_stop_sweep();
+    int first_switch;
+    if (!pclk_locked()) begin
+      fail("stop sweep: needs pclk at exactly four clk periods");
+      return;
+    end
+    stop_setup(4'd6, 4'd1, 32'h5709_0006);
+    stop_first_sweep(first_switch);
+    if (first_switch >= 0)
+      stop_decide_sweep(first_switch);
+  endtask
+
+  // Retry CMD.START until it is taken, with a STATUS read after every refusal
+  task automatic stop_retry_start(input string where, output real setups [$], output int tries, output bit seen_idle);
+    logic [31:0] value;
+    logic [31:0] unused;
+    apb_result_e result;
+    tries = 0;
+    seen_idle = 1'b0;
+    setups.delete();
+    forever begin
+      apb_access(1'b1, REG_CMD, CMD_START, unused, result);
+      tries++;
+      setups.push_back(setup_sampled);
+      if (result == APB_OK)
+        break;
+      if (result != APB_ERR)
+        fail($sformatf("%sCMD.START ended with %s", where, result_name(result)));
+      if (seen_idle)
+        fail($sformatf("%sCMD.START refused after STATUS showed UPDATE at 0", where));
+      stop_status(value, where);
+      if (value[0] === 1'b0)
+        seen_idle = 1'b1;
+      if (tries >= 16) begin
+        fail($sformatf("%sCMD.START still refused after %0d tries", where, tries));
+        break;
+      end
+    end
+  endtask
+
+  // Stop each update after its arm frame and retry CMD.START until it is taken. The frame strobe
+  // that ends the stopped update moves by one clk cycle per trial against the retries, so the
+  // accepted start lands on every cycle of one retry period after idle. Each new update must read
+  // all 300 rows.
+  task automatic test_stop_retry();
+    longint accepted [$];
+    int trials;
+    int period;
+    int tries;
+    int least;
+    bit seen_idle;
+    bit done_flag [$];
+    real setups [$];
+    longint launch;
+    longint groups_before;
+    logic [31:0] value;
+    string where;
+    string landed;
+
+    $display("stop: CMD.START retried after a stopped update");
+    stop_setup(4'd5, 4'd1, 32'h5709_0005);
+    start_update();
+    strobe(1'b1, LINE_PERIOD);
+    for (int r = 0; r < ROWS; r++)
+      strobe(1'b0, LINE_PERIOD);
+    drain(40);
+
+    trials = STOP_RETRY_LEAST;
+    for (int t = 0; t < trials; t++) begin
+      where = $sformatf("stop retry %0d: ", t);
+      stop_command();
+      stop_final = 1;
+      @(posedge apb_pclk);
+      #(pclk_drive_delay);
+      strobe_mark();
+      fork
+        strobe(1'b1, STOP_RETRY_GAP + t, 1'b1, where);
+        stop_retry_start(where, setups, tries, seen_idle);
+      join
+      launch = last_strobe_edge;
+      model_start();
+      stop_final = -1;
+
+      // Take the retry period from two refused tries of the first trial that each follow a
+      // STATUS read, and run one trial for each cycle of it
+      if (t == 0) begin
+        if (tries < 3) begin
+          fail($sformatf("%sonly %0d tries, the first two must be refused", where, tries));
+          period = 0;
+        end else begin
+          period = int'((setups[2] - setups[1]) / clk_period);
+        end
+        if (pclk_locked() && period > trials)
+          trials = period;
+        $display("  stop retry: one try every %0d clk cycles, %0d trials", period, trials);
+      end
+      accepted.push_back(clk_edge_at(setups[setups.size() - 1]) - launch);
+      apb_check(REG_STATUS, 32'h01, 32'h1F, {where, "new update with STOPPED cleared"});
+      apb_read(REG_IRQ_STATUS, value);
+      if (seen_idle && value[0] !== 1'b1)
+        fail({where, "no done interrupt after STATUS showed UPDATE at 0"});
+      done_flag.push_back(value[0]);
+      apb_write(REG_IRQ_STATUS, 32'h1F);
+
+      // Read the whole arm frame of the new update
+      clk_align();
+      wait_clk(400);
+      groups_before = groups_seen;
+      strobe(1'b1, LINE_PERIOD);
+      for (int r = 0; r < ROWS; r++)
+        strobe(1'b0, LINE_PERIOD);
+      drain(40);
+      if (groups_seen - groups_before != longint'(ROWS * GROUPS * SLICES))
+        fail($sformatf("%sthe new update drove %0d groups, expected %0d", where, groups_seen - groups_before,
+                       ROWS * GROUPS * SLICES));
+      $display("  %s%0d tries, accepted %0d edges after the frame strobe, done flag %0d", where, tries,
+               accepted[t], done_flag[t]);
+    end
+
+    // End the last update with a stop
+    stop_command();
+    stop_final = 1;
+    fork
+      begin
+        strobe(1'b1, LINE_PERIOD);
+        for (int r = 0; r < 3; r++)
+          strobe(1'b0, LINE_PERIOD);
+      end
+      stop_end("stop retry, last update: ");
+    join
+    drain(40);
+
+    // With pclk locked to clk, each try is decided a fixed number of edges after its setup phase,
+    // so the accepted starts must fill one retry period exactly once each. The earliest is then
+    // taken 1 cycle after idle.
+    if (pclk_locked()) begin
+      accepted.sort();
+      for (int n = 1; n < accepted.size(); n++)
+        if (accepted[n] != accepted[n - 1] + 1)
+          fail($sformatf("stop retry: accepted starts do not fill one period: %0d then %0d edges after the strobe",
+                         accepted[n - 1], accepted[n]));
+      least = int'(accepted[0]);
+      landed = "";
+      for (int n = 0; n < accepted.size(); n++)
+        landed = {landed, $sformatf(" %0d", accepted[n] - least + 1)};
+      $display("stop: starts accepted 1 to %0d clk cycles after idle:%s", accepted.size(), landed);
+      if (accepted.size() < STOP_RETRY_LEAST)
+        fail($sformatf("stop retry: %0d trials, at least %0d wanted", accepted.size(), STOP_RETRY_LEAST));
+    end
+  endtask
+
+  // Stops in preparation, while waiting for the first frame strobe, while idle, during a fill, during
+  // a load and in the clean frame that ends an update
+  task automatic test_stop_wait();
+    logic [31:0] value;
+    logic [31:0] kept;
+    string where;
+
+    stop_setup(4'd4, 4'd1, 32'h5709_0004);
+    kept = model.wave_table[16 * 4];
+
+    for (int variant = 0; variant < 2; variant++) begin
+      if (variant == 0)
+        where = "stop in preparation: ";
+      else
+        where = "stop before the first frame strobe: ";
+      $display("%sthen a frame strobe with a line strobe 3 cycles behind", where);
+      apb_write(REG_CMD, CMD_START);
+      model_start();
+      if (variant == 1) begin
+        clk_align();
+        wait_clk(400);
+      end
+      stop_command();
+      apb_check(REG_STATUS, 32'h01, 32'h1F, "stopped update still runs");
+
+      // Every other request waits for the end of the stopped update
+      apb_write(REG_CMD, CMD_START, "err");
+      apb_write(REG_CMD, CMD_FILL, "err");
+      apb_write(REG_CMD, CMD_LOAD, "err");
+      apb_read(REG_WAVE + 12'(4 * 16 * 4), value, "err");
+      apb_write(REG_WAVE + 12'(4 * 16 * 4), ~kept, "err");
+      stop_command();
+      if (variant == 0) begin
+        clk_align();
+        wait_clk(400);
+      end
+
+      stop_final = 1;
+      fork
+        begin
+          strobe(1'b1, LINE_PERIOD);
+          strobe(1'b0, 3);
+          for (int r = 1; r < 4; r++)
+            strobe(1'b0, LINE_PERIOD);
+        end
+        stop_end(where);
+      join
+      drain(40);
+      apb_check(REG_IRQ_STATUS, 32'h0, IRQ_OVERRUN | IRQ_FRAME_ERR, "no error after the stopped update");
+    end
+    apb_check(REG_WAVE + 12'(4 * 16 * 4), kept, 32'hFFFF_FFFF, "WAVE unchanged by the refused write");
+
+    // The frame strobe's own frame error counts, the line strobe before its decision does not
+    $display("stop: stop after row 99, then a frame strobe with a line strobe 3 cycles behind");
+    start_update();
+    strobe(1'b1, LINE_PERIOD);
+    for (int r = 0; r < 100; r++)
+      strobe(1'b0, LINE_PERIOD);
+    drain(40);
+    stop_command();
+    stop_final = 1;
+    fork
+      begin
+        strobe(1'b1, LINE_PERIOD);
+        strobe(1'b0, 3);
+        for (int r = 1; r < 4; r++)
+          strobe(1'b0, LINE_PERIOD);
+      end
+      stop_end("stop in the middle of an update: ");
+    join
+    drain(40);
+
+    $display("stop: stops while idle, during a fill and during a load change nothing");
+    stop_command();
+    apb_check(REG_STATUS, STATUS_STOPPED, 32'h1F, "stop while idle keeps STOPPED");
+    ctrl_fill_gray = 2'd1;
+    write_ctrl();
+    apb_write(REG_CMD, CMD_FILL);
+    stop_command();
+    apb_check(REG_STATUS, STATUS_STOPPED | 32'h2, 32'h1F, "fill goes on through a stop");
+    apb_poll(REG_STATUS, 32'h2, 1'b0, 1000, "fill after a stop");
+    apb_check(REG_IRQ_STATUS, IRQ_FILL, IRQ_FILL | IRQ_DONE, "fill interrupt after a stop");
+    settle();
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+    model.fill(2'd1);
+    apb_write(REG_LOAD, {7'd0, 9'd3, 7'd0, 9'd2});
+    apb_write(REG_CMD, CMD_LOAD);
+    stop_command();
+    apb_check(REG_STATUS, STATUS_STOPPED | 32'h4, 32'h1F, "load stays open through a stop");
+    host_image(32'h5709_0044, 2, 3, 1'b0);
+    apb_poll(REG_STATUS, 32'h4, 1'b0, 100, "load after a stop");
+    apb_check(REG_STATUS, STATUS_STOPPED, 32'h1F, "STOPPED kept through a fill and a load");
+
+    // A stop held from those would end this update at its first frame strobe
+    $display("stop: update after the stops runs to its clean end");
+    start_update();
+    apb_check(REG_STATUS, 32'h01, 32'h1F, "STOPPED cleared by CMD.START");
+    stop_final = 0;
+    run_to_done(3, "after stops while idle");
+    apb_check(REG_STATUS, 32'h0, 32'h1F, "clean end leaves STOPPED at 0");
+
+    // A stop that meets the update's own end is no error, and STOPPED stays 0 after a clean frame
+    $display("stop: stop during the clean frame that ends an update");
+    start_update();
+    strobe(1'b1, LINE_PERIOD);
+    for (int r = 0; r < ROWS; r++)
+      strobe(1'b0, LINE_PERIOD);
+    strobe(1'b1, LINE_PERIOD);
+    for (int r = 0; r < ROWS; r++)
+      strobe(1'b0, LINE_PERIOD);
+    drain(40);
+    stop_command();
+    stop_final = 0;
+    fork
+      begin
+        strobe(1'b1, LINE_PERIOD);
+        for (int r = 0; r < 3; r++)
+          strobe(1'b0, LINE_PERIOD);
+      end
+      stop_end("stop in a clean frame: ");
+    join
+    drain(40);
+    stop_command();
+    apb_check(REG_STATUS, 32'h0, 32'h1F, "stop after the end");
+  endtask
+
+  // Cut a long waveform with a stop, then repair the cut pixels with a forced update over the
+  // same rectangle. A later update without force must then arm nothing.
+  task automatic test_stop_force();
+    int cut;
+    int differ;
+
+    $display("stop: waveform of length 15 cut after three frames");
+    stop_setup(4'd8, 4'd15, 32'h5709_0008);
+    ctrl_force = 1'b0;
+    write_ctrl();
+    write_rect(0, 40, 359, 0, 3);
+    start_update();
+    for (int f = 0; f < 3; f++) begin
+      strobe(1'b1, LINE_PERIOD);
+      for (int r = 0; r < ROWS; r++)
+        strobe(1'b0, LINE_PERIOD);
+    end
+    drain(40);
+    stop_command();
+    stop_final = 1;
+    fork
+      begin
+        strobe(1'b1, LINE_PERIOD);
+        for (int r = 0; r < 3; r++)
+          strobe(1'b0, LINE_PERIOD);
+      end
+      stop_end("stop of a long waveform: ");
+    join
+    drain(40);
+
+    cut = 0;
+    for (int r = 0; r < 4; r++)
+      for (int c = 0; c < 400; c++)
+        if (model.phase[r][c] != 4'd0)
+          cut++;
+    if (cut == 0)
+      fail("stop: no pixel was cut in the middle of its waveform");
+    $display("  stop: %0d pixels cut in the middle of their waveform", cut);
+
+    $display("stop: forced update over the cut rectangle");
+    ctrl_force = 1'b1;
+    ctrl_length = 4'd3;
+    write_ctrl();
+    start_update();
+    stop_final = 0;
+    run_to_done(6, "forced after a stop");
+    apb_check(REG_STATUS, 32'h0, 32'h1F, "STOPPED cleared by the forced update");
+
+    differ = 0;
+    for (int r = 0; r < 4; r++)
+      for (int c = 40; c < 360; c++)
+        if (model.displayed[r][c] != model.target[r][c] || model.phase[r][c] != 4'd0)
+          differ++;
+    if (differ != 0)
+      fail($sformatf("stop: %0d pixels off their target after the forced update", differ));
+
+    $display("stop: update without force after the repair arms nothing");
+    ctrl_force = 1'b0;
+    write_ctrl();
+    start_update();
+    run_to_done(2, "after the repair");
+  endtask
+
+  // STOPPED against each reset, and a stop held across rst_n
+  task automatic test_stop_resets();
+    $display("stop: STOPPED through apb_presetn alone");
+    stop_setup(4'd3, 4'd1, 32'h5709_0003);
+    apb_write(REG_CMD, CMD_START);
+    model_start();
+    clk_align();
+    wait_clk(400);
+    stop_command();
+    stop_final = 1;
+    fork
+      strobe(1'b1, LINE_PERIOD);
+      stop_end("stop before reset: ");
+    join
+    reset_pulse(1'b0, 1'b1, 0.0);
+    reset_settle();
+    apb_check(REG_STATUS, STATUS_STOPPED, 32'h1F, "STOPPED read again after apb_presetn");
+    ctrl_band = 4'd3;
+    ctrl_length = 4'd1;
+    ctrl_force = 1'b1;
+    write_ctrl();
+    write_rect(0, 0, 399, 0, 3);
+    write_rect_enable(16'h0001);
+
+    $display("stop: CMD.STOP refused while the clk domain is in reset, STOPPED cleared by rst_n");
+    fork
+      reset_pulse(1'b1, 1'b0, 24.0 * pclk_period);
+      begin
+        wait_pclk(6);
+        apb_check(REG_STATUS, 32'h8, 32'h1F, "clk domain in reset");
+        apb_write(REG_CMD, CMD_STOP, "err");
+      end
+    join
+    reset_settle();
+    wait_pclk(5);
+    apb_check(REG_STATUS, 32'h0, 32'h1F, "STOPPED cleared by rst_n");
 
-    case (test_name)
+    $display("stop: rst_n while a stopped update waits for its frame strobe");
+    apb_write(REG_CMD, CMD_START);
+    model_start();
+    stop_command();
+    clk_align();
+    wait_clk(400);
+    reset_pulse(1'b1, 1'b0, 0.0);
+    reset_settle();
+    wait_pclk(5);
+    apb_check(REG_STATUS, 32'h0, 32'h1F, "nothing runs after rst_n");
+    strobe(1'b1, LINE_PERIOD);
+    for (int r = 0; r < 3; r++)
+      strobe(1'b0, LINE_PERIOD);
+    drain(40);
+
+    // The hold must not survive the reset, or this update would end at its first frame strobe
+    start_update();
+    stop_final = 0;
+    run_to_done(3, "after rst_n cleared a stop");
+  endtask
+
+  // A reset in each pclk cycle of a CMD.STOP between the clocks. The stop is carried out in full
+  // or not at all: either the update ends at the next frame strobe with STOPPED set, or it runs on.
+  task automatic stop_cdc_trial(input bit clk_side, input bit apb_side, input int slot);
+    apb_result_e result;
+    logic [31:0] unused;
+    logic [31:0] status;
+    real delay;
+    real extra;
+    bit ran;
+    string where;
+
+    where = $sformatf("stop trial %0d, %s in slot %0d: ", trial_count, reset_name(clk_side, apb_side), slot);
+    frame_fill(2'($urandom_range(0, 3)));
+    ctrl_band = trial_band;
+    ctrl_length = 4'd15;
+    ctrl_force = 1'b1;
+    write_ctrl();
+    write_rect(0, 0, 399, 0, 2);
+    write_rect_enable(16'h0001);
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+    start_update();
+    strobe(1'b1, LINE_PERIOD);
+    for (int r = 0; r < 3; r++)
+      strobe(1'b0, LINE_PERIOD);
+    drain(40);
+
+    // Stop with a reset in the chosen slot
+    delay = pclk_period - pclk_drive_delay + (real'(slot) + real'($urandom_range(0, 99)) / 100.0) * pclk_period;
+    extra = ($urandom_range(0, 1) == 1) ? 0.0 : real'($urandom_range(0, 3)) * pclk_period;
+    wait_pclk(1);
+    fork
+      apb_access(1'b1, REG_CMD, CMD_STOP, unused, result);
+      begin
+        #(pclk_drive_delay);
+        reset_at(clk_side, apb_side, delay, extra);
+      end
+    join
+    reset_settle();
+    if (apb_side) begin
+      ctrl_band = trial_band;
+      ctrl_length = 4'd15;
+      ctrl_force = 1'b1;
+      write_ctrl();
+      write_rect_enable(16'h0001);
+    end
+
+    // A short frame, so that an update that runs on counts a frame error and reads rows 0 to 2
+    collect_mode = 1'b1;
+    clk_align();
+    strobe(1'b1, LINE_PERIOD);
+    for (int r = 0; r < 3; r++)
+      strobe(1'b0, LINE_PERIOD);
+    wait_clk(40);
+    collect_mode = 1'b0;
+    ran = received_any();
+    if (ran) begin
+      compare_received(model.expected, where);
+      model.flush();
+    end else begin
+      for (int p = 0; p < SLICES; p++)
+        received[p].delete();
+      model.flush();
+    end
+
+    if (ran && clk_side)
+      fail({where, "an update runs after rst_n"});
+    if (ran && result == APB_OK)
+      fail({where, "CMD.STOP ended ok but the update ran on"});
+    if (result == APB_ERR && !clk_side)
+      fail({where, "CMD.STOP refused with no clk reset"});
+    settle();
+    apb_read(REG_STATUS, status);
+    if (status[0] !== ran || status[4] !== (!ran && !clk_side))
+      fail($sformatf("%sSTATUS %08h, update ran on %0d", where, status, ran));
+    apb_read(REG_IRQ_STATUS, status);
+    if (clk_side && status[0] !== 1'b0)
+      fail({where, "done interrupt after rst_n ended the update"});
+
+    // Clear the update and the strobe history with a minimum clk reset
+    clk_align();
+    reset_pulse(1'b1, 1'b0, 0.0);
+    reset_settle();
+    $display("  %s%s, update ran on %0d", where, result_name(result), ran);
+    trial_count++;
+  endtask
+
+  task automatic test_stop_cdc();
+    int kind;
+    bit clk_side;
+    bit apb_side;
+
+    $display("stop: reset in each pclk cycle of a CMD.STOP, seed %0d", seed);
+    trial_band = 4'($urandom_range(0, 15));
+    program_band(trial_band);
+    load_image($urandom | 32'h1, 0, 2, 1'b0);
+    for (int round = 0; round < 3; round++) begin
+      kind = (round + seed) % 3;
+      clk_side = kind != 1;
+      apb_side = kind != 0;
+      for (int slot = 0; slot < 10; slot++)
+        stop_cdc_trial(clk_side, apb_side, slot);
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // Main
+
+  string vector_dir = "tests/cases_stop";
+
+  task automatic run_test(input string name);
+    case (name)
       "registers": begin
         model.enable = 1'b1;
         test_registers();
@@ -2339,13 +3170,82 @@
         model.enable = 1'b1;
         test_cdc_reset();
       end
+      "stop_sweep": begin
+        model.enable = 1'b1;
+        test_stop_sweep();
+      end
+      "stop_retry": begin
+        model.enable = 1'b1;
+        test_stop_retry();
+      end
+      "stop_wait": begin
+        model.enable = 1'b1;
+        test_stop_wait();
+      end
+      "stop_force": begin
+        model.enable = 1'b1;
+        test_stop_force();
+      end
+      "stop_resets": begin
+        model.enable = 1'b1;
+        test_stop_resets();
+      end
+      "stop_cdc": begin
+        model.enable = 1'b1;
+        test_stop_cdc();
+      end
       "": fail("no +test given");
       default: begin
-        play_vectors({vector_dir, "/", test_name, ".vec"});
+        model.enable = 1'b0;
+        play_vectors({vector_dir, "/", name, ".vec"});
         if (measure_active || measure_requested || measure_wait_line)
           report_measure();
+        measure_requested = 1'b0;
+        measure_wait_line = 1'b0;
+        measure_active = 1'b0;
+        measure_closed = 1'b0;
       end
     endcase
+  endtask
+
+  // Tests named by +then run after the first one, each from both resets, separated by '+'
+  string then_list = "";
+  string then_names [$];
+
+  function automatic void split_then();
+    int start;
+    start = 0;
+    for (int i = 0; i <= then_list.len(); i++)
+      if (i == then_list.len() || then_list[i] == "+") begin
+        if (i > start)
+          then_names.push_back(then_list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  initial begin
+    #2;
+    if (seed == 0)
+      seed = 1;
+    void'($value$plusargs("vectors=%s", vector_dir));
+    void'($value$plusargs("then=%s", then_list));
+    split_then();
+    model.line_period = LINE_PERIOD;
+    void'($urandom(seed));
+    $display("bench: test %s, seed %0d, clk %0.2f ns, pclk %0.2f ns, %0d lanes", test_name, seed, clk_period, pclk_period,
+             LANES);
+    bring_up();
+    $display("bench: out of reset");
+
+    run_test(test_name);
+    foreach (then_names[i]) begin
+      drain(40);
+      clk_align();
+      reset_pulse(1'b1, 1'b1, 0.0);
+      reset_settle();
+      $display("bench: then test %s", then_names[i]);
+      run_test(then_names[i]);
+    end
 
     drain(40);
     fail_count += model.errors;
