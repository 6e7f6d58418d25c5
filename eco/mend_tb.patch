--- a/tb/epd_tb.sv
+++ b/tb/epd_tb.sv
@@ -370,6 +370,9 @@
   // Start pclk off the clk grid so that the phase between the clocks is not fixed.
   real pclk_offset = 3.7;
 
+  // Extra high time for one pclk cycle, which moves pclk against clk and keeps its period
+  real pclk_stretch = 0.0;
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -381,7 +384,14 @@
       forever #(clk_period / 2.0) clk = ~clk;
       begin
         #(pclk_offset);
-        forever #(pclk_period / 2.0) apb_pclk = ~apb_pclk;
+        forever begin
+          #(pclk_period / 2.0) apb_pclk = ~apb_pclk;
+          if (apb_pclk && pclk_stretch > 0.0) begin
+            #(pclk_stretch);
+            pclk_offset += pclk_stretch;
+            pclk_stretch = 0.0;
+          end
+        end
       end
     join_none
   end
@@ -422,6 +432,13 @@
     return since - $floor(since / pclk_period) * pclk_period;
   endfunction
 
+  // Time from the last clk edge to the next pclk rising edge
+  function automatic real pclk_phase_to_clk();
+    real next;
+    next = $realtime + pclk_period - pclk_phase();
+    return next - clk_edge_time(clk_edge_at(next));
+  endfunction
+
   // Move to the drive point just after the current or next clk edge
   task automatic clk_align();
     real phase;
@@ -2744,8 +2761,9 @@
       accepted.push_back(clk_edge_at(setups[setups.size() - 1]) - launch);
       apb_check(REG_STATUS, 32'h01, 32'h1F, {where, "new update with STOPPED cleared"});
       apb_read(REG_IRQ_STATUS, value);
-      if (seen_idle && value[0] !== 1'b1)
-        fail({where, "no done interrupt after STATUS showed UPDATE at 0"});
+      if (value[0] !== 1'b1)
+        fail($sformatf("%sno done interrupt for the stopped update (STATUS showed UPDATE at 0: %0d)", where,
+                       seen_idle));
       done_flag.push_back(value[0]);
       apb_write(REG_IRQ_STATUS, 32'h1F);
 
@@ -3148,6 +3166,396 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Directed runs: counts after a stop, answers against rst_n, interrupts of ends that meet a retry
+
+  // Count pclk rising edges, for transfers placed on a chosen edge
+  longint pclk_edges = 0;
+  always @(posedge apb_pclk)
+    pclk_edges++;
+
+  // Drive the setup phase of the next transfer for the pclk edge numbered count
+  task automatic pclk_setup_at(input longint count, input string where);
+    if (pclk_edges >= count) begin
+      fail($sformatf("%ssetup phase for pclk edge %0d is %0d edges late", where, count, pclk_edges - count + 1));
+      return;
+    end
+    wait (pclk_edges == count - 1);
+    #(pclk_drive_delay);
+    pclk_drive_now = 1'b1;
+  endtask
+
+  // Set up a fill, a whole image and one rectangle over the panel, forced with length 4
+  task automatic test_counts_stop();
+    $display("counts: setup");
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+    program_band(7);
+    frame_fill(2'd2);
+    load_image(32'hC0DE_0007, 0, ROWS - 1, 1'b0);
+    ctrl_band = 4'd7;
+    ctrl_length = 4'd4;
+    ctrl_force = 1'b1;
+    write_ctrl();
+    write_rect(0, 0, 399, 0, ROWS - 1);
+    write_rect_enable(16'h0001);
+    counts_burst(40);
+    counts_burst(200);
+  endtask
+
+  // A burst of overruns one strobe every 2 cycles, a held stop and a short frame that ends the
+  // update with one frame error. COUNTS must be final once STATUS shows the end, and the next
+  // start must show 0 with no error flag raised again.
+  task automatic counts_burst(input int overruns);
+    logic [31:0] value;
+    logic [15:0] wanted;
+    longint since;
+    string where;
+
+    where = $sformatf("counts after %0d overruns: ", overruns);
+    $display("counts: %0d overruns, a held stop and a frame strobe after %0d rows", overruns, overruns);
+    start_update();
+    strobe(1'b1, LINE_PERIOD);
+    fork
+      for (int r = 0; r < overruns; r++)
+        strobe(1'b0, 2, 1'b1, where);
+      begin
+        wait_clk(11);
+        stop_command();
+      end
+    join
+    stop_final = 1;
+    strobe(1'b1, 62, 1'b1, where);
+    wanted = {8'(model.frame_error_count), 8'(model.overrun_count)};
+    if (model.overrun_count != overruns || model.frame_error_count != 1 || model.state != UPDATE_IDLE)
+      fail($sformatf("%sbench: reference counts %04h, expected %0d overruns, 1 frame error and the end", where,
+                     wanted, overruns));
+
+    // Read STATUS back to back until the end, then COUNTS at once
+    since = clk_edge_at($realtime);
+    do begin
+      stop_status(value, where);
+      if (clk_edge_at($realtime) - since > 2000) begin
+        fail({where, "UPDATE still 1 2000 cycles after the frame strobe"});
+        break;
+      end
+    end while (value[0] !== 1'b0);
+    apb_read(REG_COUNTS, value);
+    $display("  %sCOUNTS %04h when STATUS shows the end, %0d cycles after the frame strobe", where, value[15:0],
+             clk_edge_at($realtime) - since);
+    if (value[15:0] !== wanted)
+      fail($sformatf("%sCOUNTS %04h when STATUS shows the end, expected %04h", where, value[15:0], wanted));
+    apb_check(REG_IRQ_STATUS, IRQ_DONE | IRQ_OVERRUN | IRQ_FRAME_ERR, 32'h1F, {where, "flags of the end"});
+    apb_check(REG_COUNTS, {16'd0, wanted}, 32'hFFFF, {where, "COUNTS kept after the end"});
+
+    // Clear the flags and start again, with no strobe in the new update
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+    apb_write(REG_CMD, CMD_START);
+    model_start();
+    stop_final = -1;
+    since = clk_edge_at($realtime);
+    for (int n = 0; n < 6; n++) begin
+      if (n > 0)
+        wait_clk(300);
+      apb_read(REG_COUNTS, value);
+      $display("  %sCOUNTS %04h %0d cycles after the next start", where, value[15:0], clk_edge_at($realtime) - since);
+      if (value[15:0] !== 16'h0000)
+        fail($sformatf("%sCOUNTS %04h %0d cycles after the next start, expected 0000", where, value[15:0],
+                       clk_edge_at($realtime) - since));
+    end
+    apb_check(REG_IRQ_STATUS, 32'h0, IRQ_OVERRUN | IRQ_FRAME_ERR, {where, "error flags after the next start"});
+
+    // End the waiting update at its first frame strobe
+    stop_command();
+    stop_final = 1;
+    fork
+      strobe(1'b1, LINE_PERIOD);
+      stop_end({where, "stop of the next start: "});
+    join
+    drain(40);
+  endtask
+
+  int answer_trials = 0;
+
+  // Write with the setup phase sampled at pclk edge P0, and let rst_n fall offset clk cycles and a
+  // fraction of one after edge A, the third clk edge after P0, where the clk domain decides it
+  task automatic answer_write(input logic [11:0] address, input logic [31:0] data, input int offset,
+                              input real fraction, input string where, output apb_result_e result);
+    logic [31:0] unused;
+    real sampled;
+    real fall;
+
+    @(posedge apb_pclk);
+    #(pclk_drive_delay);
+    pclk_drive_now = 1'b1;
+    sampled = pclk_edge_time(pclk_edge_after($realtime));
+    fall = clk_edge_time(clk_edge_at(sampled) + 3) + (real'(offset) + fraction) * clk_period;
+    fork
+      apb_access(1'b1, address, data, unused, result);
+      begin
+        #(fall - $realtime);
+        reset_pulse(1'b1, 1'b0, 0.0);
+      end
+    join
+    reset_settle();
+    if (setup_sampled < sampled - 0.01 || setup_sampled > sampled + 0.01)
+      fail($sformatf("%sbench: setup sampled at %0.1f ns, planned %0.1f ns", where, setup_sampled, sampled));
+    apb_poll(REG_STATUS, 32'h8, 1'b0, 40, {where, "clk domain out of reset"});
+  endtask
+
+  // A WAVE write must end with an error and keep the old value, or end without one with the new
+  task automatic answer_wave_trial(input int entry, input int offset, input real fraction, output bit refused);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] value;
+    apb_result_e result;
+    string where;
+    string kept;
+
+    where = $sformatf("answer trial %0d, WAVE %0d write, rst_n %0.1f clk cycles after edge A: ", answer_trials, entry,
+                      real'(offset) + fraction);
+    old_value = model.wave_table[entry];
+    do
+      new_value = $urandom;
+    while (new_value == old_value);
+    answer_write(REG_WAVE + 12'(4 * entry), new_value, offset, fraction, where, result);
+    apb_read(REG_WAVE + 12'(4 * entry), value);
+
+    if (value === new_value)
+      kept = "new";
+    else if (value === old_value)
+      kept = "old";
+    else
+      kept = $sformatf("%08h", value);
+    $display("  %s%s, entry %s", where, result_name(result), kept);
+    if (!(result == APB_ERR && value === old_value) && !(result == APB_OK && value === new_value))
+      fail($sformatf("%s%s with entry %08h (old %08h, new %08h), expected err with the old value or ok with the new",
+                     where, result_name(result), value, old_value, new_value));
+    model.write_wave(entry, value);
+    refused = result == APB_ERR;
+    answer_trials++;
+  endtask
+
+  // A CMD.FILL that ends with an error must have written no frame word. Its effect is otherwise
+  // free, since the reset cuts the fill. Rows 0 to 2 are read back by a forced update of length 1.
+  task automatic answer_fill_trial(input int offset, input real fraction, output bit refused);
+    logic [1:0] old_gray;
+    apb_result_e result;
+    string where;
+
+    where = $sformatf("answer trial %0d, CMD.FILL, rst_n %0.1f clk cycles after edge A: ", answer_trials,
+                      real'(offset) + fraction);
+    old_gray = 2'(answer_trials);
+    frame_fill(old_gray);
+    ctrl_fill_gray = ~old_gray;
+    write_ctrl();
+    answer_write(REG_CMD, CMD_FILL, offset, fraction, where, result);
+    apb_check(REG_STATUS, 32'h0, 32'h7, {where, "nothing runs after rst_n"});
+    $display("  %s%s", where, result_name(result));
+    refused = result == APB_ERR;
+    answer_trials++;
+    if (!refused)
+      return;
+
+    // Read back rows 0 to 2 against the old gray
+    apb_write(REG_CMD, CMD_START);
+    model_start();
+    model.state = UPDATE_RUNNING;
+    for (int r = 0; r < ROWS; r++)
+      model.row_armed[r] = 1'b0;
+    for (int r = 0; r < 3; r++)
+      model.read_row(r);
+    model.state = UPDATE_IDLE;
+    collect_mode = 1'b1;
+    clk_align();
+    wait_clk(400);
+    strobe(1'b1, LINE_PERIOD);
+    for (int r = 0; r < 3; r++)
+      strobe(1'b0, LINE_PERIOD);
+    wait_clk(30);
+    collect_mode = 1'b0;
+    compare_received(model.expected, {where, "rows 0 to 2 after a refused fill: "});
+    model.flush();
+    clk_align();
+    reset_pulse(1'b1, 1'b0, 0.0);
+    reset_settle();
+  endtask
+
+  // Sweep the fall of rst_n over the clk edges around the decision of a WAVE write and of a
+  // CMD.FILL, at three points within each clk cycle and at four phases of pclk against clk
+  task automatic test_answer_reset();
+    real fractions [3] = '{0.2, 0.5, 0.8};
+    int wave_refusals;
+    int wave_trials;
+    int fill_refusals;
+    int fill_trials;
+    bit refused;
+
+    if (!pclk_locked()) begin
+      fail("answer reset: needs pclk at exactly four clk periods");
+      return;
+    end
+    $display("answer: setup");
+    program_band(5);
+    load_image(32'hA125_0005, 0, 2, 1'b0);
+    ctrl_band = 4'd5;
+    ctrl_length = 4'd1;
+    ctrl_force = 1'b1;
+    write_ctrl();
+    write_rect(0, 0, 399, 0, 2);
+    write_rect_enable(16'h0001);
+
+    wave_refusals = 0;
+    wave_trials = 0;
+    fill_refusals = 0;
+    fill_trials = 0;
+    for (int phase = 0; phase < 4; phase++) begin
+      // Move pclk a quarter of a clk cycle later for each phase after the first
+      if (phase > 0) begin
+        pclk_stretch = clk_period / 4.0;
+        wait (pclk_stretch == 0.0);
+      end
+      $display("answer: rst_n swept across the decision of a WAVE write, pclk %0.1f ns after a clk edge",
+               pclk_phase_to_clk());
+      for (int offset = -2; offset <= 4; offset++)
+        foreach (fractions[n]) begin
+          answer_wave_trial(16 * 5 + answer_trials % 16, offset, fractions[n], refused);
+          wave_refusals += refused;
+          wave_trials++;
+        end
+      $display("answer: rst_n swept across the decision of a CMD.FILL");
+      for (int offset = -2; offset <= 4; offset++)
+        foreach (fractions[n]) begin
+          answer_fill_trial(offset, fractions[n], refused);
+          fill_refusals += refused;
+          fill_trials++;
+        end
+    end
+
+    // Put pclk back on its first phase
+    pclk_stretch = pclk_period - 3.0 * clk_period / 4.0;
+    wait (pclk_stretch == 0.0);
+
+    $display("answer: %0d of %0d WAVE writes and %0d of %0d fills refused", wave_refusals, wave_trials, fill_refusals,
+             fill_trials);
+    if (wave_refusals == 0 || wave_refusals == wave_trials)
+      fail($sformatf("answer reset: %0d of %0d WAVE writes refused, the sweep must see both outcomes", wave_refusals,
+                     wave_trials));
+  endtask
+
+  localparam int FILL_RETRY_FIRST = 229;
+  localparam int FILL_RETRY_PERIOD = 7;
+  localparam int FILL_RETRY_READ = 325;
+
+  // CMD.FILL with its setup at pclk edge P0, then CMD.FILL retried every 7 pclk cycles from edge
+  // P0+first until one is taken. pclk is moved by stretch clk cycles during the first fill, so the
+  // retries meet the end of that fill one edge later per step. IRQ_STATUS must show the first
+  // fill's end while the second one runs.
+  task automatic fill_retry_trial(input int first, input int stretch, output longint accepted,
+                                  output longint latest_refused);
+    logic [31:0] unused;
+    apb_result_e result;
+    longint start;
+    longint first_edge;
+    longint try_edge;
+    int tries;
+    string where;
+
+    where = $sformatf("fill retry from P0+%0d, pclk moved %0d clk cycles: ", first, stretch);
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+    ctrl_fill_gray = 2'(stretch);
+    write_ctrl();
+    apb_check(REG_IRQ_STATUS, 32'h0, 32'h1F, {where, "flags cleared"});
+
+    @(posedge apb_pclk);
+    #(pclk_drive_delay);
+    pclk_drive_now = 1'b1;
+    apb_write(REG_CMD, CMD_FILL);
+    start = pclk_edges - 1 - apb_waits;
+    first_edge = clk_edge_at(setup_sampled);
+
+    // Move pclk against clk during the fill
+    wait (pclk_edges == start + 20);
+    pclk_stretch = real'(stretch) * clk_period;
+
+    tries = 0;
+    latest_refused = -1;
+    forever begin
+      pclk_setup_at(start + first + FILL_RETRY_PERIOD * tries, where);
+      apb_access(1'b1, REG_CMD, CMD_FILL, unused, result);
+      try_edge = clk_edge_at(setup_sampled) - first_edge;
+      tries++;
+      if (result == APB_OK)
+        break;
+      if (result != APB_ERR)
+        fail($sformatf("%sCMD.FILL ended with %s", where, result_name(result)));
+      latest_refused = try_edge;
+      if (tries >= 8) begin
+        fail($sformatf("%sCMD.FILL still refused after %0d tries", where, tries));
+        break;
+      end
+    end
+    accepted = try_edge;
+    $display("  %stry %0d taken, its setup %0d clk edges after the first fill's", where, tries, accepted);
+
+    // Read the flags about 1,300 cycles after the first fill, while the second one runs
+    pclk_setup_at(start + FILL_RETRY_READ, where);
+    apb_check(REG_IRQ_STATUS, IRQ_FILL, 32'h1F, {where, "first fill's interrupt while the second runs"});
+    apb_check(REG_STATUS, 32'h2, 32'h1F, {where, "second fill runs"});
+    apb_poll(REG_STATUS, 32'h2, 1'b0, 1000, {where, "second fill"});
+    apb_check(REG_IRQ_STATUS, IRQ_FILL, 32'h1F, {where, "second fill's interrupt"});
+    apb_write(REG_IRQ_STATUS, 32'h1F);
+    model.fill(2'(stretch));
+  endtask
+
+  // Retries that start one pclk cycle apart land four clk edges apart, and the stretch of 0 to 3
+  // clk cycles fills in the edges between, so the taken tries cover at least four edges in a row
+  task automatic test_fill_retry();
+    longint accepted [$];
+    longint refused_edge;
+    longint latest_refused;
+    longint taken;
+    real moved;
+    string landed;
+
+    $display("fill: CMD.FILL retried behind the end of a fill");
+    moved = 0.0;
+    latest_refused = -1;
+    for (int first = FILL_RETRY_FIRST - 1; first <= FILL_RETRY_FIRST; first++)
+      for (int stretch = 0; stretch < 4; stretch++) begin
+        fill_retry_trial(first, stretch, taken, refused_edge);
+        accepted.push_back(taken);
+        if (refused_edge > latest_refused)
+          latest_refused = refused_edge;
+        moved += real'(stretch) * clk_period;
+      end
+
+    // Put pclk back on its first phase
+    moved = moved - $floor(moved / pclk_period + 1.0e-6) * pclk_period;
+    if (moved > 1.0e-3) begin
+      pclk_stretch = pclk_period - moved;
+      wait (pclk_stretch == 0.0);
+    end
+
+    accepted.sort();
+    landed = "";
+    foreach (accepted[n])
+      landed = {landed, $sformatf(" %0d", accepted[n] - accepted[0] + 1)};
+    $display("fill: retries taken at these clk edges after the first edge that took one:%s", landed);
+    if (latest_refused >= accepted[0])
+      fail($sformatf("fill retry: a try %0d edges after the first fill was refused, one at %0d taken",
+                     latest_refused, accepted[0]));
+    if (pclk_locked())
+      for (int step = 1; step < 4; step++) begin
+        bit found;
+        found = 1'b0;
+        foreach (accepted[n])
+          if (accepted[n] == accepted[0] + step)
+            found = 1'b1;
+        if (!found)
+          fail($sformatf("fill retry: no try taken %0d clk edges after the earliest", step));
+      end
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
 
   string vector_dir = "tests/cases_stop";
@@ -3194,6 +3602,18 @@
         model.enable = 1'b1;
         test_stop_cdc();
       end
+      "counts_stop": begin
+        model.enable = 1'b1;
+        test_counts_stop();
+      end
+      "answer_reset": begin
+        model.enable = 1'b1;
+        test_answer_reset();
+      end
+      "fill_retry": begin
+        model.enable = 1'b1;
+        test_fill_retry();
+      end
       "": fail("no +test given");
       default: begin
         model.enable = 1'b0;
