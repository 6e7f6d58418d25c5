// Engine testbench

package epd_tb_pkg;

  typedef enum int {APB_OK, APB_ERR, APB_ABORT} apb_result_e;
  typedef enum int {UPDATE_IDLE, UPDATE_PENDING, UPDATE_RUNNING} update_state_e;

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [1:0] blend_gray(input int background, input int overlay, input int alpha);
    int level;
    level = (alpha * overlay + (255 - alpha) * background + 127) / 255;
    return level[7:6];
  endfunction

  function automatic logic [1:0] wave_code(input logic [31:0] entry, input logic [1:0] from_gray,
                                           input logic [1:0] to_gray);
    int pair;
    pair = 4 * from_gray + to_gray;
    return entry[2 * pair +: 2];
  endfunction

  // Reference state of the directed runs. A class keeps Verilator from inlining it at every call.
  class epd_reference;
    int errors = 0;
    bit enable = 1'b0;

    // Loop bounds held in variables, so that the loops are not unrolled
    int rows = 300;
    int columns = 400;
    int slices = 4;
    int groups = 10;
    int line_period = 10;

    logic [1:0] displayed [300][400];
    logic [1:0] target [300][400];
    logic [3:0] phase [300][400];
    bit target_known [300][400];
    bit displayed_known = 1'b0;
    bit row_armed [300];

    logic [31:0] wave_table [256];
    bit wave_known [256];

    update_state_e state = UPDATE_IDLE;
    logic [31:0] snap_wave [16];
    int snap_length;
    bit snap_force;
    bit snap_enable [16];
    int snap_x0 [16];
    int snap_x1 [16];
    int snap_y0 [16];
    int snap_y1 [16];

    int row_count = 0;
    int lines_since_frame = 0;
    bit have_line = 1'b0;
    bit have_frame = 1'b0;
    longint last_line_edge = 0;
    longint last_frame_edge = 0;
    int frame_rows_read = 0;
    bit frame_dirty = 1'b0;
    bit frame_driven = 1'b0;
    int overrun_count = 0;
    int frame_error_count = 0;

    logic [19:0] expected [4][$];

    function void fail(input string message);
      errors++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    endfunction

    function void write_wave(input int entry, input logic [31:0] value);
      wave_table[entry] = value;
      wave_known[entry] = 1'b1;
    endfunction

    function void set_target(input int row, input int column, input logic [1:0] gray);
      target[row][column] = gray;
      target_known[row][column] = 1'b1;
      phase[row][column] = 4'd0;
    endfunction

    function void fill(input logic [1:0] gray);
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < columns; c++)
          displayed[r][c] = gray;
      displayed_known = 1'b1;
    endfunction

    function bit in_rectangles(input int row, input int column);
      for (int n = 0; n < 16; n++) begin
        if (snap_enable[n] && column >= snap_x0[n] && column <= snap_x1[n]
            && row >= snap_y0[n] && row <= snap_y1[n])
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // Codes of one pixel in a read of its row, and the pixel's new state
    function logic [1:0] pixel(input int row, input int column, input bit arming);
      logic [1:0] code;
      int pixel_phase;
      code = 2'd0;
      pixel_phase = 0;
      if (arming) begin
        phase[row][column] = 4'd0;
        if (in_rectangles(row, column)) begin
          if (!target_known[row][column] || !displayed_known)
            fail($sformatf("bench: rectangle covers pixel %0d,%0d of unknown gray", row, column));
          if (target[row][column] != displayed[row][column] || snap_force)
            pixel_phase = 1;
        end
      end else begin
        pixel_phase = phase[row][column];
      end
      if (pixel_phase >= 1) begin
        frame_driven = 1'b1;
        code = wave_code(snap_wave[pixel_phase - 1], displayed[row][column], target[row][column]);
        if (pixel_phase >= snap_length) begin
          phase[row][column] = 4'd0;
          displayed[row][column] = target[row][column];
        end else begin
          phase[row][column] = 4'(pixel_phase + 1);
        end
      end
      return code;
    endfunction

    function void read_row(input int row);
      bit arming;
      logic [19:0] group;
      arming = !row_armed[row];
      row_armed[row] = 1'b1;
      for (int p = 0; p < slices; p++) begin
        for (int k = 0; k < groups; k++) begin
          for (int j = 0; j < groups; j++)
            group[2 * j +: 2] = pixel(row, 100 * p + 10 * k + j, arming);
          expected[p].push_back(group);
        end
      end
    endfunction

    // Classify a line strobe and read its row; returns 1 when the strobe is on time
    function bit line(input longint launch_edge);
      bit on_time;
      int row;
      on_time = (!have_line || launch_edge - last_line_edge >= line_period)
                && (!have_frame || launch_edge - last_frame_edge >= line_period);
      have_line = 1'b1;
      last_line_edge = launch_edge;
      row = row_count;
      row_count++;
      lines_since_frame++;
      if (enable && state == UPDATE_RUNNING) begin
        if (row >= rows) begin
          frame_error_count++;
          frame_dirty = 1'b1;
        end else if (!on_time) begin
          overrun_count++;
          frame_dirty = 1'b1;
        end else begin
          frame_rows_read++;
          read_row(row);
        end
      end
      return on_time;
    endfunction

    function void frame(input longint launch_edge);
      bit on_time;
      on_time = (!have_line || launch_edge - last_line_edge >= line_period)
                && (!have_frame || lines_since_frame >= rows);
      have_frame = 1'b1;
      last_frame_edge = launch_edge;
      row_count = 0;
      lines_since_frame = 0;
      if (enable && state == UPDATE_RUNNING) begin
        if (!on_time)
          frame_error_count++;
        if (on_time && !frame_dirty && !frame_driven && frame_rows_read == rows) begin
          state = UPDATE_IDLE;
        end
      end else if (enable && state == UPDATE_PENDING) begin
        state = UPDATE_RUNNING;
        for (int r = 0; r < rows; r++)
          row_armed[r] = 1'b0;
      end
      frame_rows_read = 0;
      frame_dirty = 1'b0;
      frame_driven = 1'b0;
    endfunction

    function void start(input logic [3:0] band, input logic [3:0] length, input bit force_arm,
                        input logic [15:0] rect_enable, input int x0 [16], input int x1 [16],
                        input int y0 [16], input int y1 [16]);
      for (int e = 0; e < 16; e++) begin
        if (e < length && !wave_known[16 * band + e])
          fail($sformatf("bench: waveform entry %0d used before it was written", 16 * band + e));
        snap_wave[e] = wave_table[16 * band + e];
      end
      snap_length = length;
      snap_force = force_arm;
      for (int n = 0; n < 16; n++) begin
        snap_enable[n] = rect_enable[n];
        snap_x0[n] = x0[n];
        snap_x1[n] = x1[n];
        snap_y0[n] = y0[n];
        snap_y1[n] = y1[n];
      end
      overrun_count = 0;
      frame_error_count = 0;
      state = UPDATE_PENDING;
    endfunction

    // Stops the update and clears the strobe history and the counters
    function void clk_reset();
      if (state == UPDATE_RUNNING)
        displayed_known = 1'b0;
      state = UPDATE_IDLE;
      row_count = 0;
      lines_since_frame = 0;
      have_line = 1'b0;
      have_frame = 1'b0;
      overrun_count = 0;
      frame_error_count = 0;
    endfunction

    function void flush();
      for (int p = 0; p < slices; p++)
        expected[p].delete();
    endfunction
  endclass

endpackage

// The slice lane count is set here (-GLANES=5) for a build whose top carries the override
module epd_tb #(
  parameter int LANES = 10
);
  import epd_tb_pkg::*;

  localparam int ROWS = 300;
  localparam int SLICES = 4;
  localparam int GROUPS = 10;

  localparam int LINE_PERIOD = 100 / LANES;
  localparam int GROUP_CYCLES = 10 / LANES;

  localparam int MAX_FAILS = 20;
  localparam int HOST_TIMEOUT = 4000;
  localparam int APB_TIMEOUT = 64;

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_CMD = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_COUNTS = 12'h014;
  localparam logic [11:0] REG_LOAD = 12'h018;
  localparam logic [11:0] REG_RECT_EN = 12'h01C;
  localparam logic [11:0] REG_RECT = 12'h040;
  localparam logic [11:0] REG_WAVE = 12'h400;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_FILL = 32'h2;
  localparam logic [31:0] CMD_LOAD = 32'h4;

  localparam logic [31:0] IRQ_DONE = 32'h01;
  localparam logic [31:0] IRQ_OVERRUN = 32'h02;
  localparam logic [31:0] IRQ_FRAME_ERR = 32'h04;
  localparam logic [31:0] IRQ_FILL = 32'h08;
  localparam logic [31:0] IRQ_STREAM = 32'h10;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [31:0] host_data = '0;
  logic        host_valid = 1'b0;
  logic        host_last = 1'b0;
  logic        host_layer = 1'b0;
  logic        host_ready;
  logic        panel_line_start = 1'b0;
  logic        panel_frame_start = 1'b0;
  logic [79:0] panel_drive;
  logic [3:0]  panel_valid;
  logic [10:0] scan_out;

  epd_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .host_data         (host_data),
    .host_valid        (host_valid),
    .host_last         (host_last),
    .host_layer        (host_layer),
    .host_ready        (host_ready),
    .panel_line_start  (panel_line_start),
    .panel_frame_start (panel_frame_start),
    .panel_drive       (panel_drive),
    .panel_valid       (panel_valid),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (11'd0),
    .scan_out          (scan_out)
  );

  // Run settings
  string test_name = "";
  int seed = 1;
  real clk_period = 10.0;
  real pclk_period = 37.3;
  real clk_drive_delay = 1.0;
  real pclk_drive_delay = 2.0;

  // Start pclk off the clk grid so that the phase between the clocks is not fixed.
  real pclk_offset = 3.7;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    clk_drive_delay = clk_period / 10.0;
    pclk_drive_delay = pclk_period / 20.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_offset);
        forever #(pclk_period / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none
  end

  // ------------------------------------------------------------------
  // Failure reporting and timing helpers

  int fail_count = 0;

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (fail_count >= MAX_FAILS) begin
      $display("BENCH FAIL: %0d errors, run stopped", fail_count);
      $finish;
    end
  endfunction

  function automatic longint clk_edge_at(input real t);
    return longint'($floor((t - clk_period / 2.0) / clk_period + 1.0e-6));
  endfunction

  function automatic real clk_edge_time(input longint edge_index);
    return clk_period / 2.0 + real'(edge_index) * clk_period;
  endfunction

  function automatic real max_real(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  // Set by a reset release that the next access must follow in the first cycle
  bit clk_drive_now = 1'b0;
  bit pclk_drive_now = 1'b0;

  function automatic real pclk_phase();
    real since;
    since = $realtime - pclk_offset - pclk_period / 2.0;
    return since - $floor(since / pclk_period) * pclk_period;
  endfunction

  // Move to the drive point just after the current or next clk edge
  task automatic clk_align();
    real phase;
    phase = $realtime - clk_edge_time(clk_edge_at($realtime));
    if (clk_drive_now) begin
      clk_drive_now = 1'b0;
      if (phase > clk_period - 0.2 || phase < 0.2)
        #(0.5);
    end else if ($realtime >= clk_period / 2.0 && phase <= clk_drive_delay + 1.0e-3) begin
      if (phase < clk_drive_delay - 1.0e-3)
        #(clk_drive_delay - phase);
    end else begin
      @(posedge clk);
      #(clk_drive_delay);
    end
  endtask

  // Move to the drive point after the next pclk edge
  task automatic pclk_align();
    real phase;
    if (pclk_drive_now) begin
      pclk_drive_now = 1'b0;
      phase = pclk_phase();
      if (phase > pclk_period - 0.2 || phase < 0.2)
        #(0.5);
    end else begin
      @(posedge apb_pclk);
      #(pclk_drive_delay);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // ------------------------------------------------------------------
  // Reference state and register shadows

  epd_reference model = new();

  logic        ctrl_overlay = 1'b0;
  logic        ctrl_force = 1'b0;
  logic [3:0]  ctrl_band = 4'd0;
  logic [3:0]  ctrl_length = 4'd0;
  logic [1:0]  ctrl_fill_gray = 2'd0;
  logic [15:0] rect_enable = 16'd0;
  int rect_x0 [16];
  int rect_x1 [16];
  int rect_y0 [16];
  int rect_y1 [16];

  logic [19:0] received [SLICES][$];
  bit collect_mode = 1'b0;

  function automatic logic [31:0] ctrl_value();
    return {18'd0, ctrl_fill_gray, ctrl_length, ctrl_band, 2'd0, ctrl_force, ctrl_overlay};
  endfunction

  function automatic void model_start();
    model.start(ctrl_band, ctrl_length, ctrl_force, rect_enable, rect_x0, rect_x1, rect_y0, rect_y1);
  endfunction

  function automatic void model_apb_reset();
    ctrl_overlay = 1'b0;
    ctrl_force = 1'b0;
    ctrl_band = 4'd0;
    ctrl_length = 4'd0;
    ctrl_fill_gray = 2'd0;
    rect_enable = 16'd0;
  endfunction

  // ------------------------------------------------------------------
  // Strobe generator

  longint timed_lines [$];
  longint last_strobe_edge = 0;

  // Take the current cycle as the reference of the next strobe
  task automatic strobe_mark();
    longint now_edge;
    now_edge = clk_edge_at($realtime);
    if ($realtime < clk_period / 2.0)
      now_edge = 0;
    if (now_edge > last_strobe_edge)
      last_strobe_edge = now_edge;
  endtask
  bit measure_requested = 1'b0;
  bit measure_wait_line = 1'b0;
  bit measure_active = 1'b0;
  bit measure_closed = 1'b0;
  longint measure_start = 0;
  longint measure_end = 0;
  longint measure_last = -1;

  function automatic string reset_name(input bit clk_side, input bit apb_side);
    if (clk_side && apb_side)
      return "both";
    if (clk_side)
      return "rst_n";
    return "apb_presetn";
  endfunction

  function automatic string strobe_name(input bit frame_kind);
    if (frame_kind)
      return "frame";
    return "line";
  endfunction

  bit strobe_request_frame;
  int strobe_request_gap;
  bit strobe_request_exact;
  string strobe_request_where;
  int strobe_requests = 0;
  int strobe_responses = 0;

  // Vector strobes are launched exactly; directed ones at the gap or the next edge after it
  task automatic strobe(input bit frame_kind, input int gap, input bit exact = 1'b0, input string where = "");
    strobe_request_frame = frame_kind;
    strobe_request_gap = gap;
    strobe_request_exact = exact;
    strobe_request_where = where;
    strobe_requests++;
    wait (strobe_responses == strobe_requests);
  endtask

  initial forever begin
    longint now_edge;
    longint launch_edge;
    real launch_time;
    bit on_time;
    bit frame_kind;
    wait (strobe_responses != strobe_requests);
    frame_kind = strobe_request_frame;
    now_edge = clk_edge_at($realtime);
    if ($realtime - clk_edge_time(now_edge) > clk_drive_delay + 1.0e-3)
      now_edge++;
    launch_edge = last_strobe_edge + strobe_request_gap;
    if (launch_edge < now_edge) begin
      if (strobe_request_exact)
        fail($sformatf("%s%s strobe with gap %0d is %0d cycles late", strobe_request_where,
                       strobe_name(frame_kind), strobe_request_gap, now_edge - launch_edge));
      launch_edge = now_edge;
    end
    launch_time = clk_edge_time(launch_edge) + clk_drive_delay;
    if (launch_time > $realtime)
      #(launch_time - $realtime);
    last_strobe_edge = launch_edge;

    if (frame_kind) begin
      panel_frame_start = 1'b1;
      model.frame(launch_edge);
      if (measure_active && !measure_closed) begin
        measure_closed = 1'b1;
        measure_end = launch_edge;
      end
      if (measure_requested) begin
        measure_requested = 1'b0;
        measure_wait_line = 1'b1;
      end
    end else begin
      panel_line_start = 1'b1;
      on_time = model.line(launch_edge);
      if (on_time)
        timed_lines.push_back(launch_edge);
      if (measure_wait_line) begin
        measure_wait_line = 1'b0;
        measure_active = 1'b1;
        measure_start = launch_edge;
      end
    end

    strobe_responses++;
  end

  // Drop each pulse before the drive point of the next edge, so a strobe one cycle later can follow
  initial forever begin
    @(posedge panel_line_start);
    #(clk_period - clk_drive_delay / 2.0);
    panel_line_start = 1'b0;
  end

  initial forever begin
    @(posedge panel_frame_start);
    #(clk_period - clk_drive_delay / 2.0);
    panel_frame_start = 1'b0;
  end

  // ------------------------------------------------------------------
  // Panel monitor and port assertions

  bit monitor_enable = 1'b0;
  int attributed [SLICES] = '{default: -1};
  int group_count [SLICES] = '{default: 0};
  longint groups_seen = 0;

  // A row owns its first 10 groups; the first must come 6 or 7 edges after the strobe launch, and
  // with 5 lanes the others follow every second cycle
  task automatic check_group(input int p, input logic [19:0] value, input longint edge_index);
    longint launch;
    logic [19:0] wanted;
    int index;
    int latest;
    if (attributed[p] >= 0 && group_count[p] < GROUPS
        && edge_index - timed_lines[attributed[p]] <= 7 + GROUP_CYCLES * GROUPS) begin
      group_count[p]++;
    end else begin
      index = attributed[p] + 1;
      while (index < timed_lines.size() && timed_lines[index] < edge_index - 7)
        index++;
      if (index >= timed_lines.size() || timed_lines[index] > edge_index - 6) begin
        latest = -1;
        for (int i = timed_lines.size() - 1; i > attributed[p]; i--)
          if (timed_lines[i] <= edge_index - 6) begin
            latest = i;
            break;
          end
        if (latest >= 0)
          fail($sformatf("slice %0d: first group %05h comes %0d edges after its line strobe, over the limit of 7",
                         p, value, edge_index - timed_lines[latest]));
        else
          fail($sformatf("slice %0d: group %05h belongs to no row that can be read", p, value));
        return;
      end
      attributed[p] = index;
      group_count[p] = 1;
    end
    launch = timed_lines[attributed[p]];
    if (measure_active && launch >= measure_start && (!measure_closed || launch < measure_end))
      measure_last = edge_index - 1;

    groups_seen++;
    if (collect_mode) begin
      received[p].push_back(value);
    end else if (model.expected[p].size() == 0) begin
      fail($sformatf("slice %0d: unexpected group %05h", p, value));
    end else begin
      wanted = model.expected[p].pop_front();
      if (value !== wanted)
        fail($sformatf("slice %0d: group %05h, expected %05h", p, value, wanted));
    end
  endtask

  always @(posedge clk) begin
    if (monitor_enable) begin
      for (int p = 0; p < SLICES; p++)
        if (panel_valid[p] === 1'b1)
          check_group(p, panel_drive[20 * p +: 20], clk_edge_at($realtime));
    end
  end

  // Codes are 00 whenever valid is low
  always @(posedge clk) begin
    if (monitor_enable) begin
      for (int p = 0; p < SLICES; p++)
        if (panel_valid[p] === 1'b0 && panel_drive[20 * p +: 20] !== 20'd0)
          fail($sformatf("slice %0d: codes %05h with valid low", p, panel_drive[20 * p +: 20]));
    end
  end

  // No transfer or drive while the clk domain is held in reset; one edge of grace for the registered reset
  int clk_reset_edges = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      if (clk_reset_edges >= 1 && host_ready !== 1'b0)
        fail("host_ready is high while rst_n is low");
      if (clk_reset_edges >= 3 && panel_valid !== 4'd0)
        fail("panel_valid is high while rst_n is low");
      clk_reset_edges++;
    end else begin
      clk_reset_edges = 0;
    end
  end

  // No unknown output once both resets have acted; scan_out is left out because chains pass unreset flops
  bit x_check = 1'b0;
  always @(posedge clk) begin
    if (x_check && $isunknown({host_ready, panel_drive, panel_valid}))
      fail("unknown value on a clk output");
  end

  always @(posedge apb_pclk) begin
    if (x_check && $isunknown({apb_prdata, apb_pready, apb_pslverr, irq}))
      fail("unknown value on a pclk output");
  end

  // Watchdog
  longint watchdog_cycles = 2000000;
  initial begin
    #1;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(real'(watchdog_cycles) * clk_period);
    $display("BENCH FAIL: watchdog after %0d clk cycles in test %s", watchdog_cycles, test_name);
    $finish;
  end

  // ------------------------------------------------------------------
  // APB master

  int apb_waits = 0;

  // The bus functions each run in one server process that the tasks post requests to. Every task
  // call is inlined by the simulator, and with the bodies inlined the bench took minutes to compile.
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_response_data;
  apb_result_e apb_response;
  int apb_requests = 0;
  int apb_responses = 0;

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string result_name(input apb_result_e result);
    case (result)
      APB_OK:  return "ok";
      APB_ERR: return "err";
      default: return "abort";
    endcase
  endfunction

  // Outcome and read value that the server checks; "any" and a zero mask check nothing
  string apb_request_expect = "any";
  logic [31:0] apb_request_mask = 32'd0;
  logic [31:0] apb_request_value;
  string apb_request_message;
  logic [31:0] apb_unused_data;
  apb_result_e apb_unused_result;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output apb_result_e result);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_requests++;
    wait (apb_responses == apb_requests);
    rdata = apb_response_data;
    result = apb_response;
    apb_request_expect = "any";
    apb_request_mask = 32'd0;
  endtask

  initial forever begin
    logic [31:0] rdata;
    apb_result_e result;
    bit write;
    logic [11:0] address;
    wait (apb_responses != apb_requests);
    write = apb_request_write;
    address = apb_request_address;
    rdata = 32'd0;
    apb_waits = 0;
    pclk_align();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? apb_request_data : $urandom;
    @(posedge apb_pclk);
    if (!apb_presetn) begin
      result = APB_ABORT;
    end else begin
      #(pclk_drive_delay);
      apb_penable = 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn) begin
          result = APB_ABORT;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          result = apb_pslverr ? APB_ERR : APB_OK;
          break;
        end
        apb_waits++;
        if (apb_waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %03h: no pready after %0d cycles", access_name(write), address,
                         apb_waits));
          result = APB_ABORT;
          break;
        end
      end
    end
    #(pclk_drive_delay);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (apb_request_expect != "any" && result_name(result) != apb_request_expect)
      fail($sformatf("APB %s %03h: %s, expected %s", access_name(write), address, result_name(result),
                     apb_request_expect));
    else if (apb_request_mask != 32'd0 && (rdata & apb_request_mask) !== (apb_request_value & apb_request_mask))
      fail($sformatf("%s: read %03h = %08h, expected %08h under mask %08h", apb_request_message, address, rdata,
                     apb_request_value, apb_request_mask));
    apb_response_data = rdata;
    apb_response = result;
    apb_responses++;
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input string expected = "ok");
    apb_request_expect = expected;
    apb_request_mask = 32'd0;
    apb_access(1'b1, address, data, apb_unused_data, apb_unused_result);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input string expected = "ok");
    apb_request_expect = expected;
    apb_request_mask = 32'd0;
    apb_access(1'b0, address, 32'd0, data, apb_unused_result);
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] data, input logic [31:0] mask,
                           input string message);
    apb_request_expect = "ok";
    apb_request_mask = mask;
    apb_request_value = data;
    apb_request_message = message;
    apb_access(1'b0, address, 32'd0, apb_unused_data, apb_unused_result);
  endtask

  // Poll a status bit until it reaches the wanted level
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input bit level,
                          input int limit_pclk, input string message);
    logic [31:0] value;
    int start;
    start = 0;
    forever begin
      apb_read(address, value);
      if (((value & mask) != 0) == level)
        break;
      start += 2 + apb_waits;
      if (start > limit_pclk) begin
        fail($sformatf("%s: %03h still %08h after %0d pclk cycles", message, address, value, start));
        break;
      end
      wait_pclk(4);
      start += 4;
    end
  endtask

  // ------------------------------------------------------------------
  // Host stream source

  logic [31:0] host_request_data;
  bit host_request_layer;
  bit host_request_last;
  int host_requests = 0;
  int host_responses = 0;

  task automatic host_send(input bit layer, input bit last, input logic [31:0] data);
    host_request_layer = layer;
    host_request_last = last;
    host_request_data = data;
    host_requests++;
    wait (host_responses == host_requests);
  endtask

  initial forever begin
    int waits;
    wait (host_responses != host_requests);
    waits = 0;
    clk_align();
    host_valid = 1'b1;
    host_layer = host_request_layer;
    host_last = host_request_last;
    host_data = host_request_data;
    forever begin
      @(posedge clk);
      if (host_ready === 1'b1)
        break;
      waits++;
      if (waits > HOST_TIMEOUT) begin
        fail($sformatf("host word %08h not taken after %0d cycles", host_request_data, waits));
        break;
      end
    end
    #(clk_drive_delay);
    host_valid = 1'b0;
    host_last = 1'b0;
    host_responses++;
  end

  // Stream rows of the generator and, in directed runs, record their targets
  // A row at misplaced_last gets host_last on overlay word 99 and not on 199. With stray_overlay, an
  // overlay word goes between the last two background words of the load, where it must not end the load.
  task automatic host_image(input logic [31:0] image_seed, input int first, input int last, input bit overlay,
                            input int misplaced_last = -1, input bit stray_overlay = 1'b0);
    logic [31:0] state;
    logic [31:0] overlay_words [200];
    int alpha;
    int over_gray;
    int column;
    int overlay_last;
    state = image_seed;
    for (int row = first; row <= last; row++) begin
      overlay_last = (row == misplaced_last) ? 99 : 199;
      if (overlay) begin
        for (int n = 0; n < 200; n++) begin
          state = xorshift32(state);
          overlay_words[n] = state;
          host_send(1'b1, n == overlay_last, state);
        end
      end
      for (int n = 0; n < 100; n++) begin
        state = xorshift32(state);
        if (stray_overlay && row == last && n == 99)
          host_send(1'b1, 1'b0, ~state);
        host_send(1'b0, n == 99, state);
        for (int m = 0; m < 4; m++) begin
          column = 4 * n + m;
          if (overlay) begin
            alpha = overlay_words[column / 2][16 * (column % 2) + 8 +: 8];
            over_gray = overlay_words[column / 2][16 * (column % 2) +: 8];
          end else begin
            alpha = 0;
            over_gray = 0;
          end
          if (row >= 0 && row < ROWS) begin
            model.set_target(row, column, blend_gray(state[8 * m +: 8], over_gray, alpha));
          end
        end
      end
      if ((row - first) % 50 == 49)
        $display("  host: row %0d sent", row);
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  // Move a reset edge that would fall on a clock edge, to avoid a race in zero-delay simulation
  task automatic clear_of_edges();
    real phase;
    phase = $realtime - clk_edge_time(clk_edge_at($realtime));
    if (phase < 0.2 || phase > clk_period - 0.2)
      #(0.5);
    phase = pclk_phase();
    if (phase < 0.2 || phase > pclk_period - 0.2)
      #(0.5);
  endtask

  // Hold for 4 cycles of the slower clock, which covers 4 cycles of both
  task automatic reset_pulse(input bit clk_side, input bit apb_side, input real hold_ns);
    real hold;
    hold = max_real(hold_ns, 4.0 * max_real(clk_period, pclk_period) + 0.5);
    clear_of_edges();
    if (clk_side) begin
      rst_n = 1'b0;
      model.clk_reset();
    end
    if (apb_side) begin
      apb_presetn = 1'b0;
      model_apb_reset();
    end
    #(hold);
    clear_of_edges();
    if (clk_side)
      rst_n = 1'b1;
    if (apb_side)
      apb_presetn = 1'b1;
    clk_drive_now = clk_side;
    pclk_drive_now = 1'b1;
  endtask

  task automatic reset_settle();
    clk_drive_now = 1'b0;
    pclk_drive_now = 1'b0;
    wait_clk(10);
    wait_pclk(6);
  endtask

  // Give an event time to cross into the register view
  task automatic settle();
    wait_clk(64);
  endtask

  task automatic drain(input int cycles);
    wait_clk(cycles);
    for (int p = 0; p < SLICES; p++)
      if (model.expected[p].size() != 0) begin
        fail($sformatf("slice %0d: %0d expected groups never came, next %05h", p, model.expected[p].size(),
                       model.expected[p][0]));
        model.expected[p].delete();
      end
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_clk(2);
    reset_pulse(1'b1, 1'b1, 0.0);
    reset_settle();
    monitor_enable = 1'b1;
    x_check = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Vector player

  function automatic string strip_comment(input string line);
    for (int i = 0; i < line.len(); i++)
      if (line[i] == "#" || line[i] == "\n" || line[i] == "\r")
        return line.substr(0, i - 1);
    return line;
  endfunction

  task automatic vector_reset(input string which, input int cycles, input bit now);
    real start;
    int pclk_edges;
    bit clk_side;
    bit apb_side;
    clk_side = which != "APB";
    apb_side = which != "CLK";
    clear_of_edges();
    if (clk_side) begin
      rst_n = 1'b0;
      model.clk_reset();
    end
    if (apb_side) begin
      apb_presetn = 1'b0;
      model_apb_reset();
    end
    start = $realtime;
    pclk_edges = 0;

    // Count whole pclk cycles from the first rising edge inside the pulse
    while ($realtime - start < real'(cycles) * clk_period || pclk_edges < cycles / 4 + 1) begin
      @(posedge apb_pclk);
      pclk_edges++;
    end
    #(pclk_drive_delay);
    clear_of_edges();
    if (clk_side)
      rst_n = 1'b1;
    if (apb_side)
      apb_presetn = 1'b1;
    if (now) begin
      clk_drive_now = 1'b1;
      pclk_drive_now = 1'b1;
    end else begin
      reset_settle();
    end
  endtask

  task automatic host_refused(input int cycles);
    clk_align();
    host_valid = 1'b1;
    host_layer = 1'b0;
    host_last = 1'b0;
    host_data = 32'd0;
    repeat (cycles) begin
      @(posedge clk);
      if (host_ready !== 1'b0)
        fail("host_ready is high where the host stream must be refused");
    end
    #(clk_drive_delay);
    host_valid = 1'b0;
  endtask

  task automatic play_vectors(input string path);
    int file;
    int line_number;
    int fields;
    string line;
    string command;
    string word;
    string option;
    string where;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    apb_result_e result;
    bit ended;
    bit bad;
    int commands;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $display("vectors: playing %s", path);
    line_number = 0;
    commands = 0;
    ended = 1'b0;
    while (!ended && !$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      line = strip_comment(line);
      command = "";
      if ($sscanf(line, "%s", command) < 1)
        continue;
      commands++;
      where = $sformatf("%s:%0d: ", path, line_number);
      bad = 1'b0;
      if (command == "reset") begin
        // The simulator returns -1, not the count so far, when an optional field is missing
        option = "";
        fields = $sscanf(line, "%s %s %d", command, word, a);
        if ($sscanf(line, "%s %s %d %s", command, word, a, option) != 4)
          option = "";
        if (fields != 3 || !(word == "BOTH" || word == "CLK" || word == "APB") || !(option == "" || option == "now"))
          bad = 1'b1;
        else begin
          $display("vectors: line %0d, reset %s for %0d cycles %s", line_number, word, a, option);
          vector_reset(word, a, option == "now");
        end
      end else if (command == "apbw") begin
        fields = $sscanf(line, "%s %h %h %s", command, a, b, word);
        if (fields != 4 || !(word == "ok" || word == "err" || word == "any"))
          bad = 1'b1;
        else begin
          apb_access(1'b1, a[11:0], b, value, result);
          if (word != "any" && result_name(result) != word)
            fail($sformatf("%sAPB write %03h <= %08h gave %s", where, a, b, result_name(result)));
        end
      end else if (command == "apbr") begin
        fields = $sscanf(line, "%s %h %h %h %s", command, a, b, c, word);
        if (fields != 5 || !(word == "ok" || word == "err" || word == "any"))
          bad = 1'b1;
        else begin
          apb_access(1'b0, a[11:0], 32'd0, value, result);
          if (word != "any" && result_name(result) != word)
            fail($sformatf("%sAPB read %03h gave %s", where, a, result_name(result)));
          else if (word == "ok" && (value & c) !== b)
            fail($sformatf("%sAPB read %03h = %08h, expected %08h under mask %08h", where, a, value, b, c));
        end
      end else if (command == "host") begin
        fields = $sscanf(line, "%s %d %d %h", command, a, b, c);
        if (fields != 4 || a > 1 || b > 1)
          bad = 1'b1;
        else
          host_send(a[0], b[0], c);
      end else if (command == "image") begin
        fields = $sscanf(line, "%s %h %d %d %d", command, a, b, c, d);
        if (fields != 5 || a == 0 || d > 1 || c > 299 || b > c)
          bad = 1'b1;
        else begin
          $display("vectors: line %0d, image rows %0d to %0d, overlay %0d", line_number, b, c, d);
          host_image(a, b, c, d[0]);
        end
      end else if (command == "refused") begin
        fields = $sscanf(line, "%s %d", command, a);
        if (fields != 2)
          bad = 1'b1;
        else
          host_refused(a);
      end else if (command == "wait") begin
        fields = $sscanf(line, "%s %d", command, a);
        if (fields != 2)
          bad = 1'b1;
        else begin
          clk_align();
          wait_clk(a);
        end
      end else if (command == "mark") begin
        strobe_mark();
      end else if (command == "frame" || command == "line") begin
        fields = $sscanf(line, "%s %d", command, a);
        if (fields != 2)
          bad = 1'b1;
        else
          strobe(command == "frame", a, 1'b1, where);
      end else if (command == "expect") begin
        fields = $sscanf(line, "%s %d %h", command, a, b);
        if ($sscanf(line, "%s %d %h %d", command, a, b, c) != 4)
          c = 1;
        if (fields != 3 || a > 3 || c == 0)
          bad = 1'b1;
        else
          repeat (c) model.expected[a].push_back(b[19:0]);
      end else if (command == "drained") begin
        fields = $sscanf(line, "%s %d", command, a);
        if (fields != 2)
          bad = 1'b1;
        else
          drain(a);
      end else if (command == "measure") begin
        measure_requested = 1'b1;
      end else if (command == "irq") begin
        fields = $sscanf(line, "%s %d", command, a);
        if (fields != 2 || a > 1)
          bad = 1'b1;
        else if (irq !== a[0])
          fail($sformatf("%sirq is %b, expected %0d", where, irq, a));
      end else if (command == "end") begin
        ended = 1'b1;
      end else begin
        bad = 1'b1;
      end
      if (bad)
        fail($sformatf("%scannot read '%s'", where, line));
      if (line_number % 500 == 0)
        $display("vectors: line %0d at cycle %0d", line_number, clk_edge_at($realtime));
    end
    $fclose(file);
    if (!ended)
      fail($sformatf("%s: no 'end' line", path));
    $display("vectors: %0d commands played", commands);
  endtask

  task automatic report_measure();
    if (!measure_active) begin
      fail("measure: no measured frame was run");
    end else if (measure_last < measure_start) begin
      fail("measure: the measured frame drove no group");
    end else begin
      $display("FIGURE pass_cycles %0d", measure_last - measure_start);
    end
  endtask

  // ------------------------------------------------------------------
  // Directed steps

  task automatic write_ctrl();
    apb_write(REG_CTRL, ctrl_value());
  endtask

  task automatic write_wave(input int entry, input logic [31:0] value);
    apb_write(REG_WAVE + 12'(4 * entry), value);
    model.write_wave(entry, value);
  endtask

  // Random codes for every phase of a band
  task automatic program_band(input int band);
    for (int e = 0; e < 16; e++)
      write_wave(16 * band + e, $urandom);
  endtask

  task automatic write_rect(input int n, input int x0, input int x1, input int y0, input int y1);
    apb_write(REG_RECT + 12'(8 * n), {7'd0, 9'(x1), 7'd0, 9'(x0)});
    apb_write(REG_RECT + 12'(8 * n + 4), {7'd0, 9'(y1), 7'd0, 9'(y0)});
    rect_x0[n] = x0;
    rect_x1[n] = x1;
    rect_y0[n] = y0;
    rect_y1[n] = y1;
  endtask

  task automatic write_rect_enable(input logic [15:0] enable);
    apb_write(REG_RECT_EN, {16'd0, enable});
    rect_enable = enable;
  endtask

  task automatic frame_fill(input logic [1:0] gray);
    ctrl_fill_gray = gray;
    write_ctrl();
    apb_write(REG_CMD, CMD_FILL);
    // Check the flag in the transfer right after the status poll
    apb_poll(REG_STATUS, 32'h2, 1'b0, 1000, "frame fill");
    apb_check(REG_IRQ_STATUS, IRQ_FILL, IRQ_FILL, "fill interrupt");
    settle();
    apb_write(REG_IRQ_STATUS, IRQ_FILL);
    model.fill(gray);
    $display("  fill: gray %0d", gray);
  endtask

  task automatic load_image(input logic [31:0] image_seed, input int first, input int last, input bit overlay);
    ctrl_overlay = overlay;
    write_ctrl();
    apb_write(REG_LOAD, {7'd0, 9'(last), 7'd0, 9'(first)});
    apb_write(REG_CMD, CMD_LOAD);
    host_image(image_seed, first, last, overlay);
    apb_poll(REG_STATUS, 32'h4, 1'b0, 100, "load close");
    $display("  load: rows %0d to %0d, overlay %0d", first, last, overlay);
  endtask

  // Start an update and give the engine its preparation time
  task automatic start_update(input string expected = "ok");
    apb_write(REG_CMD, CMD_START, expected);
    if (expected == "ok")
      model_start();
    clk_align();
    wait_clk(400);
  endtask

  // Run a frame strobe and 300 line strobes at one period
  task automatic run_frame(input int period = LINE_PERIOD);
    strobe(1'b1, period);
    for (int r = 0; r < ROWS; r++)
      strobe(1'b0, period);
  endtask

  bit irq_on_done = 1'b0;

  task automatic run_to_done(input int max_frames, input string label);
    int frames;
    frames = 0;
    while (model.state != UPDATE_IDLE && frames < max_frames) begin
      run_frame();
      frames++;
    end
    if (model.state != UPDATE_IDLE)
      fail($sformatf("%s: reference update still running after %0d frames", label, frames));
    // The closing frame strobe, then a whole frame that must not be read
    run_frame();
    drain(40);
    apb_poll(REG_STATUS, 32'h1, 1'b0, 40, $sformatf("%s: end of update", label));
    apb_check(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE, $sformatf("%s: done interrupt", label));
    settle();
    if (irq_on_done && irq !== 1'b1)
      fail($sformatf("%s: irq low after a done with its enable set", label));
    apb_check(REG_COUNTS, {16'd0, 8'(model.frame_error_count), 8'(model.overrun_count)}, 32'hFFFF,
              $sformatf("%s: overrun and frame error counts", label));
    apb_write(REG_IRQ_STATUS, 32'h1F);
    $display("  update: %s done after %0d frames", label, frames);
  endtask

  // ------------------------------------------------------------------
  // Directed run: registers and the command rules

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h03C, 12'h0C0, 12'h200, 12'h3FC};

    $display("apb: reset values");
    apb_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
    apb_check(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset");
    apb_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
    apb_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
    apb_check(REG_COUNTS, 32'h0, 32'hFFFF_FFFF, "COUNTS reset");
    apb_check(REG_LOAD, 32'h012B_0000, 32'hFFFF_FFFF, "LOAD reset");
    apb_check(REG_RECT_EN, 32'h0, 32'hFFFF_FFFF, "RECT_EN reset");
    if (irq !== 1'b0)
      fail("irq high after reset");

    $display("apb: field masks and wait states");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    if (apb_waits != 0)
      fail($sformatf("CTRL write took %0d wait states", apb_waits));
    apb_check(REG_CTRL, 32'h0000_3FF3, 32'hFFFF_FFFF, "CTRL mask");
    if (apb_waits != 0)
      fail($sformatf("CTRL read took %0d wait states", apb_waits));
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_ENABLE, 32'h0000_001F, 32'hFFFF_FFFF, "IRQ_ENABLE mask");
    apb_write(REG_LOAD, 32'hFFFF_FFFF);
    apb_check(REG_LOAD, 32'h01FF_01FF, 32'hFFFF_FFFF, "LOAD mask");
    apb_write(REG_RECT_EN, 32'hFFFF_FFFF);
    apb_check(REG_RECT_EN, 32'h0000_FFFF, 32'hFFFF_FFFF, "RECT_EN mask");
    for (int n = 0; n < 16; n++) begin
      apb_write(REG_RECT + 12'(8 * n), 32'hFFFF_FFFF);
      apb_write(REG_RECT + 12'(8 * n + 4), {16'h1234, 16'(n)});
    end
    for (int n = 0; n < 16; n++) begin
      apb_check(REG_RECT + 12'(8 * n), 32'h01FF_01FF, 32'hFFFF_FFFF, $sformatf("RECT_X %0d", n));
      apb_check(REG_RECT + 12'(8 * n + 4), {16'h0034, 16'(n)}, 32'hFFFF_FFFF, $sformatf("RECT_Y %0d", n));
    end
    apb_write(REG_RECT_EN, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_write(REG_LOAD, 32'h012B_0000);

    $display("apb: address decoding");
    apb_write(REG_CTRL | 12'h3, 32'h0000_0302);
    apb_check(REG_CTRL | 12'h1, 32'h0000_0302, 32'hFFFF_FFFF, "byte offset ignored");
    foreach (unmapped[i]) begin
      apb_write(unmapped[i], 32'hA5A5_A5A5, "err");
      apb_read(unmapped[i], value, "err");
    end
    apb_write(REG_STATUS, 32'h0, "err");
    apb_write(REG_COUNTS, 32'h0, "err");
    apb_read(REG_CMD, value, "ok");
    if (value !== 32'd0)
      fail($sformatf("CMD reads %08h", value));

    $display("apb: waveform window");
    for (int e = 0; e < 256; e += 17)
      write_wave(e, $urandom);
    write_wave(255, $urandom);
    for (int e = 0; e < 256; e += 17) begin
      apb_check(REG_WAVE + 12'(4 * e), model.wave_table[e], 32'hFFFF_FFFF, $sformatf("WAVE %0d", e));
      if (apb_waits > 12)
        fail($sformatf("WAVE read took %0d wait states", apb_waits));
    end
    apb_check(REG_WAVE + 12'(4 * 255), model.wave_table[255], 32'hFFFF_FFFF, "WAVE 255");
    $display("  WAVE read took %0d wait states", apb_waits);

    $display("apb: command refusals while idle");
    apb_write(REG_CMD, 32'h0, "err");
    apb_write(REG_CMD, 32'h3, "err");
    apb_write(REG_CMD, 32'h6, "err");
    apb_write(REG_CMD, 32'h8, "err");
    ctrl_length = 4'd0;
    write_ctrl();
    apb_write(REG_CMD, CMD_START, "err");
    apb_check(REG_STATUS, 32'h0, 32'h7, "nothing runs after refusals");

    $display("apb: commands during a load");
    apb_write(REG_LOAD, {7'd0, 9'd1, 7'd0, 9'd0});
    apb_write(REG_CMD, CMD_LOAD);
    apb_check(REG_STATUS, 32'h4, 32'h7, "load open");
    ctrl_length = 4'd2;
    write_ctrl();
    apb_write(REG_CMD, CMD_START, "err");
    apb_write(REG_CMD, CMD_FILL, "err");

    // Close a row early on purpose, then reopen the load and send both rows in full
    for (int n = 0; n < 5; n++)
      host_send(1'b0, n == 4, 32'h1111_1111 * n);
    settle();
    apb_check(REG_IRQ_STATUS, IRQ_STREAM, IRQ_STREAM, "stream error flagged");
    apb_write(REG_IRQ_STATUS, IRQ_STREAM);
    apb_check(REG_IRQ_STATUS, 32'h0, IRQ_STREAM, "stream flag cleared");
    apb_write(REG_CMD, CMD_LOAD);
    host_image(32'h1234_5678, 0, 1, 1'b0);
    apb_poll(REG_STATUS, 32'h4, 1'b0, 100, "load close");
    settle();
    apb_check(REG_IRQ_STATUS, 32'h0, IRQ_STREAM, "no stream error on a correct load");

    $display("apb: commands during a fill");
    ctrl_fill_gray = 2'd2;
    write_ctrl();
    apb_write(REG_CMD, CMD_FILL);
    apb_check(REG_STATUS, 32'h2, 32'h7, "fill running");
    apb_write(REG_CMD, CMD_FILL, "err");
    apb_write(REG_CMD, CMD_START, "err");
    apb_write(REG_CMD, CMD_LOAD, "err");
    apb_read(REG_WAVE, value, "err");
    apb_write(REG_WAVE, 32'h0, "err");
    apb_poll(REG_STATUS, 32'h2, 1'b0, 1000, "fill end");
    settle();
    model.fill(2'd2);

    $display("apb: interrupt enable and clear");
    apb_check(REG_IRQ_STATUS, IRQ_FILL, 32'h1F, "fill flag");
    wait_pclk(2);
    if (irq !== 1'b0)
      fail("irq high with no enable");
    apb_write(REG_IRQ_ENABLE, IRQ_DONE);
    wait_pclk(2);
    if (irq !== 1'b0)
      fail("irq high for a disabled flag");
    apb_write(REG_IRQ_ENABLE, IRQ_FILL);
    wait_pclk(2);
    if (irq !== 1'b1)
      fail("irq low with the fill flag enabled");
    apb_write(REG_IRQ_STATUS, ~IRQ_FILL);
    apb_check(REG_IRQ_STATUS, IRQ_FILL, 32'h1F, "a zero does not clear");
    apb_write(REG_IRQ_STATUS, IRQ_FILL);
    wait_pclk(2);
    if (irq !== 1'b0)
      fail("irq high after the flag was cleared");

    $display("apb: commands during an update");
    program_band(5);
    ctrl_band = 4'd5;
    ctrl_length = 4'd1;
    ctrl_force = 1'b0;
    write_ctrl();
    write_rect(0, 10, 30, 0, 1);
    write_rect(1, 12, 20, 0, 0);
    write_rect(2, 200, 210, 1, 1);
    write_rect_enable(16'h0007);
    apb_write(REG_IRQ_ENABLE, IRQ_DONE);
    start_update();
    apb_check(REG_STATUS, {19'd0, 5'd2, 8'h01}, 32'h1F0F, "update running, nested rectangle merged");
    apb_write(REG_CMD, CMD_START, "err");
    apb_write(REG_CMD, CMD_FILL, "err");
    apb_write(REG_CMD, CMD_LOAD, "err");
    apb_read(REG_WAVE + 12'(4 * 80), value, "err");
    apb_write(REG_WAVE + 12'(4 * 80), 32'h0, "err");

    // Settings written now belong to the next start
    apb_write(REG_CTRL, 32'h0000_0F52);
    write_rect_enable(16'h0000);
    irq_on_done = 1'b1;
    run_to_done(4, "apb");
    irq_on_done = 1'b0;
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_check(REG_WAVE + 12'(4 * 80), model.wave_table[80], 32'hFFFF_FFFF, "WAVE unchanged by refused write");
  endtask

  // ------------------------------------------------------------------
  // Directed run: updates checked against the reference state

  task automatic test_update();
    int period;

    $display("update: setup");
    program_band(3);
    frame_fill(2'd1);
    load_image(32'h0BAD_5EED, 0, 5, 1'b1);
    load_image(32'h0000_ACE1, 6, 11, 1'b0);

    // Overlapping, nested, adjacent, slice-crossing, edge, empty and clipped rectangles
    write_rect(0, 5, 40, 0, 3);
    write_rect(1, 30, 60, 2, 5);
    write_rect(2, 10, 20, 1, 2);
    write_rect(3, 95, 105, 6, 8);
    write_rect(4, 106, 150, 6, 8);
    write_rect(5, 390, 450, 9, 11);
    write_rect(6, 200, 100, 0, 11);
    write_rect(7, 0, 399, 0, 299);
    write_rect(8, 298, 302, 0, 11);
    write_rect_enable(16'h017F);
    ctrl_band = 4'd3;
    ctrl_length = 4'd3;
    ctrl_force = 1'b0;
    write_ctrl();

    $display("update: first update, minimum line period");
    start_update();
    run_to_done(8, "first");

    $display("update: forced update with irregular strobes");
    program_band(9);
    ctrl_band = 4'd9;
    ctrl_length = 4'd2;
    ctrl_force = 1'b1;
    write_ctrl();
    write_rect(0, 0, 399, 0, 0);
    write_rect(1, 150, 249, 3, 10);
    write_rect_enable(16'h0003);
    start_update();

    // Periods P+1 then P, random P to P+4, an early strobe and an out-of-step frame strobe
    strobe(1'b1, LINE_PERIOD);
    for (int r = 0; r < ROWS; r++) begin
      if (r < 20)
        period = (r % 2 == 0) ? LINE_PERIOD + 1 : LINE_PERIOD;
      else if (r < 60)
        period = LINE_PERIOD + $urandom_range(0, 4);
      else if (r == 61)
        period = 7;
      else
        period = LINE_PERIOD;
      strobe(1'b0, period);
    end
    strobe(1'b1, LINE_PERIOD);
    for (int r = 0; r < 150; r++)
      strobe(1'b0, LINE_PERIOD);
    strobe(1'b1, LINE_PERIOD);
    for (int r = 0; r < ROWS; r++)
      strobe(1'b0, LINE_PERIOD);

    // One line strobe too many
    strobe(1'b0, LINE_PERIOD);
    drain(40);
    settle();
    $display("  update: %0d overruns and %0d frame errors so far", model.overrun_count, model.frame_error_count);
    apb_check(REG_COUNTS, {16'd0, 8'(model.frame_error_count), 8'(model.overrun_count)}, 32'hFFFF, "counts");
    apb_check(REG_IRQ_STATUS, IRQ_OVERRUN | IRQ_FRAME_ERR, IRQ_OVERRUN | IRQ_FRAME_ERR, "error flags");
    run_to_done(6, "forced");

    load_stream_corners();
    update_rect_edges();
    update_every_pair();
    update_single_lanes();
    update_frame_behind_held_row();
    update_deferred_writes();
    update_last_high_pixel();
  endtask

  // ------------------------------------------------------------------
  // Directed steps: stream corners, rectangle edges, long waveforms and done detection

  task automatic load_stream_corners();
    $display("update: loads with stream corners");

    // CTRL.OVERLAY belongs to the accepted CMD.LOAD. The WAVE writes during the load carry the new
    // CTRL value to the clk domain, and the open load must still blend with the overlay.
    ctrl_overlay = 1'b1;
    write_ctrl();
    apb_write(REG_LOAD, {7'd0, 9'd15, 7'd0, 9'd12});
    apb_write(REG_CMD, CMD_LOAD);
    ctrl_overlay = 1'b0;
    write_ctrl();
    program_band(11);
    host_image(32'h51DE_0C0D, 12, 15, 1'b1, 13);
    apb_poll(REG_STATUS, 32'h4, 1'b0, 100, "load close");
    settle();
    apb_check(REG_IRQ_STATUS, IRQ_STREAM, IRQ_STREAM, "host_last misplaced in an overlay row");
    apb_write(REG_IRQ_STATUS, IRQ_STREAM);

    // Overlay word between the last two background words of the load
    apb_write(REG_LOAD, {7'd0, 9'd19, 7'd0, 9'd16});
    apb_write(REG_CMD, CMD_LOAD);
    host_image(32'h0517_A7ED, 16, 19, 1'b0, -1, 1'b1);
    apb_poll(REG_STATUS, 32'h4, 1'b0, 100, "load close");
    settle();
    apb_check(REG_IRQ_STATUS, 32'h0, IRQ_STREAM, "overlay word inside a background row");
    $display("  load: rows 12 to 19 with stream corners");
  endtask

  // Sixteen rectangles of two rows, so that each meets both decoders of the rectangle unit
  task automatic update_rect_edges();
    int x0;
    int x1;
    $display("update: rectangle edges at every column offset");
    for (int k = 0; k < 16; k++) begin
      if (k % 2 == 0) begin
        x0 = 16 + (7 * k) % 16;
        x1 = 16 * (4 + k % 4) + k;
      end else begin
        x0 = 224 + (7 * k) % 16;
        x1 = 16 * (16 + k % 4) + k;
      end
      write_rect(k, x0, x1, k, k + 1);
    end
    write_rect_enable(16'hFFFF);
    ctrl_band = 4'd11;
    ctrl_length = 4'd1;
    ctrl_force = 1'b1;
    write_ctrl();
    start_update();
    apb_check(REG_STATUS, {19'd0, 5'd16, 8'h01}, 32'h1F01, "sixteen rectangles, none merged");
    run_to_done(3, "edges");
  endtask

  // Every phase of a band over every (displayed, target) pair, from displayed grays that the
  // masked write-backs of the earlier updates left behind
  task automatic update_every_pair();
    bit seen [SLICES][16];
    int missing;
    int period;

    $display("update: length 15 over every gray pair");
    load_image(32'h0DD5_EED5, 0, 19, 1'b0);
    write_rect(0, 0, 399, 0, 19);
    write_rect_enable(16'h0001);
    ctrl_band = 4'd11;
    ctrl_length = 4'd15;
    ctrl_force = 1'b1;
    write_ctrl();
    start_update();

    // Check that the stimulus reaches every code of the band in every slice
    seen = '{default: '{default: 1'b0}};
    for (int r = 0; r < 20; r++)
      for (int c = 0; c < 400; c++)
        seen[c / 100][4 * model.displayed[r][c] + model.target[r][c]] = 1'b1;
    missing = 0;
    for (int p = 0; p < SLICES; p++)
      for (int pair = 0; pair < 16; pair++)
        if (!seen[p][pair])
          missing++;
    if (missing != 0)
      fail($sformatf("update: %0d slice and gray pair combinations are not driven", missing));

    // Rows 10 to 19 come slowly, so the prefetch idles between them. Frame 1 ends with a burst of
    // frame errors and frame 2 has a burst of overruns.
    for (int f = 0; f < 15; f++) begin
      strobe(1'b1, LINE_PERIOD);
      for (int r = 0; r < ROWS; r++) begin
        if (f == 2 && r >= 100 && r < 108)
          period = 1;
        else if (r >= 10 && r < 20)
          period = LINE_PERIOD + 13;
        else
          period = LINE_PERIOD;
        strobe(1'b0, period);
      end
      if (f == 1)
        for (int n = 0; n < 6; n++)
          strobe(1'b0, 1);
    end
    run_to_done(4, "every pair");
  endtask

  // Rows held at period P+1, then a line and an early frame strobe in one cycle. The row 0 that
  // follows at the minimum period must still meet the latency limit of 7 edges.
  task automatic update_frame_behind_held_row();
    $display("update: early frame strobe behind held rows");
    write_rect(0, 0, 399, 0, 2);
    write_rect_enable(16'h0001);
    ctrl_band = 4'd11;
    ctrl_length = 4'd2;
    ctrl_force = 1'b1;
    write_ctrl();
    start_update();
    strobe(1'b1, LINE_PERIOD);
    for (int r = 0; r < 40; r++)
      strobe(1'b0, (r < 30) ? LINE_PERIOD + 1 : LINE_PERIOD);
    strobe(1'b1, 0);
    for (int r = 0; r < ROWS; r++)
      strobe(1'b0, LINE_PERIOD);
    run_to_done(4, "behind held rows");
  endtask

  // Cut each frame with the line strobe of row 57, 58 or 59 in turn, behind a chain of held rows.
  // Row 0 then starts at edge 2 on the write-backs of the cut row, once for each bank offset that
  // the jump in the word sequence can give, and every pixel of those words is in some phase.
  task automatic update_deferred_writes();
    int last_row;
    int period;

    // Arm rows 0 to 57 for all 15 phases
    $display("update: write-backs deferred behind held rows");
    load_image(32'h0DEF_E44D, 20, 59, 1'b0);
    write_rect(0, 0, 399, 0, 57);
    write_rect_enable(16'h0001);
    ctrl_band = 4'd11;
    ctrl_length = 4'd15;
    ctrl_force = 1'b1;
    write_ctrl();
    start_update();

    // Run the cut frames. Rows 58 and 59 stay outside the rectangle, because most frames skip them.
    strobe(1'b1, LINE_PERIOD);
    for (int f = 0; f < 15; f++) begin
      last_row = 57 + f % 3;
      for (int r = 0; r <= last_row; r++) begin
        // Periods P+3, P+1 and P+2 put the row before the chain at edge 2 whether a write-back
        // lands 4 or 5 cycles after its read, so the chain forms even if the deferral misfires.
        if (r == 0)
          period = LINE_PERIOD;
        else if (r < last_row - 13)
          period = LINE_PERIOD + $urandom_range(0, 3);
        else if (r == last_row - 13)
          period = LINE_PERIOD + 3;
        else if (r == last_row - 12)
          period = LINE_PERIOD + 1;
        else if (r == last_row - 11)
          period = LINE_PERIOD + 2;
        else
          period = LINE_PERIOD;
        strobe(1'b0, period);
      end
      strobe(1'b1, 0);
    end
    $display("  update: 15 frames cut after rows 57 to 59");

    // Close with a whole frame, so that the next frame strobe can end the update
    for (int r = 0; r < ROWS; r++)
      strobe(1'b0, LINE_PERIOD);
    run_to_done(3, "deferred");
  endtask

  // A pixel that finishes alone in the high frame word of a last step (row 8, column 96). The
  // second update must find it at its target and arm nothing.
  task automatic update_last_high_pixel();
    // Give the pixel a new target
    $display("update: one pixel finishing in the high word of a row");
    load_image(32'h0096_0008, 8, 8, 1'b0);
    if (model.target[8][96] == model.displayed[8][96])
      fail("update: pixel 8,96 is already at its new target");

    // Drive it to the target
    write_rect(0, 96, 96, 8, 8);
    write_rect_enable(16'h0001);
    ctrl_band = 4'd11;
    ctrl_length = 4'd2;
    ctrl_force = 1'b0;
    write_ctrl();
    start_update();
    run_to_done(4, "pixel 96");

    // Start again without force
    ctrl_length = 4'd15;
    write_ctrl();
    start_update();
    run_to_done(2, "pixel 96 at target");
  endtask

  // One driven pixel per update, in each lane of slice 0 in turn
  task automatic update_single_lanes();
    int echo;
    $display("update: one driven pixel in each lane");
    ctrl_band = 4'd11;
    ctrl_length = 4'd1;
    ctrl_force = 1'b1;
    write_ctrl();
    write_rect_enable(16'h0001);
    for (int lane = 0; lane < GROUPS; lane++) begin
      write_rect(0, 11 * lane, 11 * lane, lane, lane);
      start_update();
      run_frame();
      run_frame();
      strobe(1'b1, LINE_PERIOD);
      if (model.state != UPDATE_IDLE)
        fail($sformatf("lane %0d: reference update still running", lane));

      // A second frame strobe 1 to 6 cycles later comes after the end, so it is no frame error
      echo = 1 + lane % 6;
      strobe(1'b1, echo);
      for (int r = 0; r < 3; r++)
        strobe(1'b0, LINE_PERIOD);
      drain(40);
      apb_poll(REG_STATUS, 32'h1, 1'b0, 40, $sformatf("lane %0d: end of update", lane));
      settle();
      apb_check(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE | IRQ_OVERRUN | IRQ_FRAME_ERR,
                $sformatf("lane %0d: done, second frame strobe after %0d cycles", lane, echo));
      apb_check(REG_COUNTS, 32'h0, 32'hFFFF, $sformatf("lane %0d: no errors counted", lane));
      apb_write(REG_IRQ_STATUS, 32'h1F);
      $display("  update: lane %0d done, second frame strobe after %0d cycles", lane, echo);
    end
  endtask

  // ------------------------------------------------------------------
  // Directed run: each reset alone and both together, in mid-traffic

  task automatic test_reset_traffic();
    logic [31:0] value;
    apb_result_e result;

    $display("resets: setup");
    program_band(2);
    ctrl_band = 4'd2;
    ctrl_length = 4'd2;
    write_ctrl();
    frame_fill(2'd0);
    load_image(32'h5151_0001, 0, 3, 1'b0);
    write_rect(0, 0, 399, 0, 3);
    write_rect_enable(16'h0001);

    $display("resets: rst_n alone in an update");
    start_update();
    strobe(1'b1, LINE_PERIOD);
    for (int r = 0; r < 100; r++)
      strobe(1'b0, LINE_PERIOD);
    drain(30);

    // Hold longer than the minimum here, so the register view of the reset can be read
    fork
      reset_pulse(1'b1, 1'b0, 24.0 * pclk_period);
      begin
        wait_pclk(6);
        apb_check(REG_STATUS, 32'h8, 32'hF, "clk domain in reset");
        apb_read(REG_WAVE, value, "err");
        apb_write(REG_CMD, CMD_FILL, "err");
        apb_check(REG_CTRL, ctrl_value(), 32'hFFFF_FFFF, "CTRL kept through rst_n");
        strobe(1'b1, LINE_PERIOD);
        strobe(1'b0, LINE_PERIOD);
      end
    join

    // Access in the first pclk cycle after the release, which is before the third pclk edge after
    // clk edge 4, so it must be refused
    apb_access(1'b0, REG_WAVE + 12'(4 * 33), 32'd0, value, result);
    if (result != APB_ERR)
      fail($sformatf("WAVE 33 right after rst_n ended %s, expected err", result_name(result)));
    $display("  first WAVE read after rst_n: %s", result_name(result));
    wait_pclk(5);
    apb_check(REG_WAVE + 12'(4 * 33), model.wave_table[33], 32'hFFFF_FFFF, "waveform table kept through rst_n");
    apb_check(REG_STATUS, 32'h0, 32'hF, "nothing runs after rst_n");
    apb_check(REG_COUNTS, 32'h0, 32'hFFFF, "counts cleared by rst_n");

    $display("resets: smaller update after rst_n");
    frame_fill(2'd3);
    write_rect(0, 50, 250, 1, 2);
    start_update();
    run_to_done(5, "after rst_n");

    $display("resets: rst_n alone during a load");
    apb_write(REG_LOAD, {7'd0, 9'd3, 7'd0, 9'd0});
    apb_write(REG_CMD, CMD_LOAD);
    for (int n = 0; n < 40; n++)
      host_send(1'b0, 1'b0, $urandom);
    clk_align();
    fork
      reset_pulse(1'b1, 1'b0, 0.0);
      begin
        host_valid = 1'b1;
        host_data = 32'hDEAD_BEEF;
        wait_clk(1);
      end
    join
    reset_settle();
    if (host_ready !== 1'b0)
      fail("host_ready high after rst_n closed the load");
    host_valid = 1'b0;
    apb_check(REG_STATUS, 32'h0, 32'h7, "load closed by rst_n");
    load_image(32'h7777_0003, 0, 3, 1'b0);

    $display("resets: apb_presetn alone in an update and a load");
    frame_fill(2'd2);
    write_rect(0, 0, 399, 0, 3);
    write_rect(1, 17, 23, 3, 3);
    write_rect_enable(16'h0003);
    apb_write(REG_IRQ_ENABLE, 32'h1F);
    start_update();
    strobe(1'b1, LINE_PERIOD);
    for (int r = 0; r < 40; r++)
      strobe(1'b0, LINE_PERIOD);
    // An overrun inside the reset is counted but not flagged
    fork
      reset_pulse(1'b0, 1'b1, 12.0 * pclk_period);
      begin
        strobe(1'b0, LINE_PERIOD);
        strobe(1'b0, 5);
      end
    join

    // Access in the first pclk cycle after apb_presetn rises; it is decoded
    // at the third pclk edge and ends at the fourth
    apb_write(REG_CTRL, 32'h0000_0A20);
    if (apb_waits != 2)
      fail($sformatf("first CTRL write after apb_presetn took %0d wait states, expected 2", apb_waits));
    apb_check(REG_CTRL, 32'h0000_0A20, 32'hFFFF_FFFF, "first write after apb_presetn");
    if (apb_waits != 0)
      fail($sformatf("CTRL read after the domain left reset took %0d wait states", apb_waits));
    apb_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE cleared");
    apb_check(REG_IRQ_STATUS, 32'h0, IRQ_OVERRUN, "overrun in reset not flagged");
    apb_check(REG_LOAD, 32'h012B_0000, 32'hFFFF_FFFF, "LOAD reset value");
    apb_check(REG_STATUS, 32'h1, 32'hF, "update goes on through apb_presetn");
    if (irq !== 1'b0)
      fail("irq high after apb_presetn");
    for (int r = 42; r < ROWS; r++)
      strobe(1'b0, LINE_PERIOD);
    drain(30);
    settle();
    apb_check(REG_COUNTS, {16'd0, 8'(model.frame_error_count), 8'(model.overrun_count)}, 32'hFFFF, "overrun counted");
    run_to_done(5, "through apb_presetn");

    $display("resets: apb_presetn alone during a load");
    apb_write(REG_LOAD, {7'd0, 9'd7, 7'd4, 9'd4});
    apb_write(REG_CMD, CMD_LOAD);
    fork
      host_image(32'h0F0F_0404, 4, 7, 1'b0);
      begin
        wait_clk(150);
        reset_pulse(1'b0, 1'b1, 0.0);
      end
    join
    reset_settle();
    apb_check(REG_STATUS, 32'h0, 32'h4, "load finished through apb_presetn");

    $display("resets: both together in an update");
    frame_fill(2'd1);
    ctrl_band = 4'd2;
    ctrl_length = 4'd2;
    write_ctrl();
    write_rect(0, 0, 399, 4, 7);
    write_rect_enable(16'h0001);
    start_update();
    strobe(1'b1, LINE_PERIOD);
    for (int r = 0; r < 6; r++)
      strobe(1'b0, LINE_PERIOD);
    drain(30);
    reset_pulse(1'b1, 1'b1, 0.0);
    apb_write(REG_CTRL, 32'h0);
    apb_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "first access after both resets");
    reset_settle();
    apb_check(REG_STATUS, 32'h0, 32'hF, "nothing runs after both resets");
    for (int r = 0; r < 10; r++)
      strobe(1'b0, LINE_PERIOD);
    drain(30);

    $display("resets: update after both resets");
    frame_fill(2'd0);
    ctrl_band = 4'd2;
    ctrl_length = 4'd2;
    write_ctrl();
    write_rect(0, 0, 399, 3, 7);
    write_rect_enable(16'h0001);
    start_update();
    run_to_done(5, "after both resets");

    reset_release_edges();
  endtask

  // ------------------------------------------------------------------
  // Directed steps: the first edges after each reset ends

  function automatic real pclk_edge_time(input longint edge_index);
    return pclk_offset + pclk_period / 2.0 + real'(edge_index) * pclk_period;
  endfunction

  // Index of the first pclk rising edge after time t
  function automatic longint pclk_edge_after(input real t);
    return longint'($floor((t - pclk_offset - pclk_period / 2.0) / pclk_period + 1.0e-6)) + 1;
  endfunction

  // No clk output may move between a clk reset and the first command after it
  bit clk_outputs_quiet = 1'b0;
  always @(posedge clk) begin
    if (clk_outputs_quiet && (host_ready !== 1'b0 || panel_valid !== 4'd0))
      fail("a clk output moved after rst_n before any command");
  end

  // Release rst_n two and a half clk cycles before the clk edge that precedes a pclk edge by 2 ns
  // or more. That pclk edge then falls between clk edges 3 and 4 after the release, so a clk domain
  // that left reset one edge early would be seen in pclk one edge early.
  task automatic clk_release_trial(input int sample_edge, input bit wave);
    real hold;
    real pclk_time;
    real clk_before;
    real release_time;
    longint index;
    longint release_pclk;
    longint sample_pclk;
    logic [31:0] value;
    apb_result_e result;
    bit refused;

    // Assert rst_n and choose the release
    clk_align();
    clear_of_edges();
    rst_n = 1'b0;
    model.clk_reset();
    hold = 4.0 * max_real(clk_period, pclk_period) + 0.5;
    index = pclk_edge_after($realtime + hold + 4.0 * clk_period);
    forever begin
      pclk_time = pclk_edge_time(index);
      clk_before = clk_edge_time(clk_edge_at(pclk_time));
      if (pclk_time - clk_before >= 2.0 && clk_before + clk_period - pclk_time >= 2.0)
        break;
      index++;
    end
    release_time = clk_before - 2.5 * clk_period;
    #(release_time - $realtime);
    clear_of_edges();
    rst_n = 1'b1;
    clk_outputs_quiet = 1'b1;
    release_pclk = pclk_edge_after($realtime);

    // Count four clk edges, then drive the setup phase for pclk edge sample_edge after them
    repeat (4) @(posedge clk);
    repeat (sample_edge - 1) @(posedge apb_pclk);
    #(pclk_drive_delay);
    sample_pclk = pclk_edge_after($realtime);
    pclk_drive_now = 1'b1;
    refused = sample_edge <= 2;
    if (wave) begin
      apb_access(1'b0, REG_WAVE + 12'(4 * 33), 32'd0, value, result);
      if (refused && (result != APB_ERR || apb_waits != 0))
        fail($sformatf("WAVE read at pclk edge %0d after clk edge 4 of rst_n: %s after %0d wait states, expected err at once",
                       sample_edge, result_name(result), apb_waits));
      if (!refused && (result != APB_OK || value !== model.wave_table[33]))
        fail($sformatf("WAVE read at pclk edge %0d after clk edge 4 of rst_n: %s with %08h, expected ok with %08h",
                       sample_edge, result_name(result), value, model.wave_table[33]));
    end else begin
      apb_access(1'b0, REG_STATUS, 32'd0, value, result);
      if (result != APB_OK || apb_waits != 0 || value[3] !== refused)
        fail($sformatf("STATUS read at pclk edge %0d after clk edge 4 of rst_n: %s, CLK_RESET %b, expected %b",
                       sample_edge, result_name(result), value[3], refused));
    end
    $display("  rst_n: %s read sampled at pclk edge %0d after clk edge 4 (pclk edge %0d after the release): %s",
             wave ? "WAVE" : "STATUS", sample_edge, sample_pclk - release_pclk + 1, result_name(result));
    reset_settle();
    clk_outputs_quiet = 1'b0;
  endtask

  // Release apb_presetn, alone or with rst_n, halfway between two pclk edges, and sample the
  // setup phase of a transfer at pclk edge sample_edge after the release
  task automatic pclk_release_trial(input bit clk_side, input int sample_edge);
    real hold;
    logic [31:0] value;
    logic [31:0] wanted;
    apb_result_e result;
    int least_waits;

    // Give LOAD a value that the reset must clear
    apb_write(REG_LOAD, {7'd0, 9'd17, 7'd0, 9'd5});
    hold = 4.0 * max_real(clk_period, pclk_period) + 0.5;
    clear_of_edges();
    if (clk_side) begin
      rst_n = 1'b0;
      model.clk_reset();
    end
    apb_presetn = 1'b0;
    model_apb_reset();
    #(hold);
    @(posedge apb_pclk);
    #(pclk_period / 2.0);
    clear_of_edges();
    apb_presetn = 1'b1;
    if (clk_side)
      rst_n = 1'b1;

    // Drive the setup phase for the chosen edge
    if (sample_edge > 1) begin
      repeat (sample_edge - 1) @(posedge apb_pclk);
      #(pclk_drive_delay);
    end
    pclk_drive_now = 1'b1;
    least_waits = (sample_edge < 3) ? 3 - sample_edge : 0;
    if (clk_side) begin
      apb_access(1'b0, REG_WAVE + 12'(4 * 33), 32'd0, value, result);
      wanted = model.wave_table[33];
      if (apb_waits < least_waits)
        fail($sformatf("WAVE read at pclk edge %0d after both resets: %0d wait states, at least %0d expected",
                       sample_edge, apb_waits, least_waits));
    end else begin
      apb_access(1'b0, REG_LOAD, 32'd0, value, result);
      wanted = 32'h012B_0000;
      if (apb_waits != least_waits)
        fail($sformatf("LOAD read at pclk edge %0d after apb_presetn: %0d wait states, expected %0d",
                       sample_edge, apb_waits, least_waits));
    end
    if (result != APB_OK || value !== wanted)
      fail($sformatf("read at pclk edge %0d after %s: %s with %08h, expected ok with %08h", sample_edge,
                     reset_name(clk_side, 1'b1), result_name(result), value, wanted));
    $display("  %s: %s read sampled at pclk edge %0d: %s after %0d wait states", reset_name(clk_side, 1'b1),
             clk_side ? "WAVE" : "LOAD", sample_edge, result_name(result), apb_waits);
    reset_settle();
  endtask

  task automatic reset_release_edges();
    $display("resets: first edges after each release");
    for (int edge_number = 2; edge_number <= 3; edge_number++) begin
      clk_release_trial(edge_number, 1'b0);
      clk_release_trial(edge_number, 1'b1);
    end
    for (int edge_number = 1; edge_number <= 3; edge_number++)
      pclk_release_trial(1'b0, edge_number);
    for (int edge_number = 1; edge_number <= 3; edge_number++)
      pclk_release_trial(1'b1, edge_number);
  endtask

  // ------------------------------------------------------------------
  // Directed run: a reset in each pclk cycle of a request between the clocks

  int trial_count = 0;

  task automatic reset_at(input bit clk_side, input bit apb_side, input real delay_ns, input real extra_ns);
    #(delay_ns);
    reset_pulse(clk_side, apb_side, extra_ns);
  endtask

  logic [3:0] trial_band = 4'd0;

  task automatic wave_trial(input bit clk_side, input bit apb_side, input int slot, input bit write);
    int entry;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] after;
    apb_result_e result;
    real delay;
    real extra;

    entry = $urandom_range(0, 255);
    if (!model.wave_known[entry])
      write_wave(entry, $urandom);
    if (!model.wave_known[entry ^ 1])
      write_wave(entry ^ 1, $urandom);
    old_value = model.wave_table[entry];
    new_value = $urandom;
    delay = pclk_period - pclk_drive_delay + (real'(slot) + real'($urandom_range(0, 99)) / 100.0) * pclk_period;
    extra = ($urandom_range(0, 1) == 1) ? 0.0 : real'($urandom_range(0, 3)) * pclk_period;
    wait_pclk(1);
    fork
      apb_access(write, REG_WAVE + 12'(4 * entry), new_value, value, result);
      begin
        #(pclk_drive_delay);
        reset_at(clk_side, apb_side, delay, extra);
      end
    join
    reset_settle();
    apb_read(REG_WAVE + 12'(4 * entry), after);
    if (write) begin
      if (after !== old_value && after !== new_value)
        fail($sformatf("trial %0d: WAVE %0d = %08h, neither old %08h nor new %08h", trial_count, entry, after,
                       old_value, new_value));
      else if (result == APB_OK && after !== new_value)
        fail($sformatf("trial %0d: WAVE %0d write ended ok but holds the old value", trial_count, entry));
      else if (result == APB_ERR && !clk_side)
        fail($sformatf("trial %0d: WAVE %0d write refused with no clk reset", trial_count, entry));
      model.wave_table[entry] = after;
    end else begin
      if (result == APB_OK && value !== old_value)
        fail($sformatf("trial %0d: WAVE %0d read %08h, expected %08h", trial_count, entry, value, old_value));
      if (after !== old_value)
        fail($sformatf("trial %0d: WAVE %0d changed by a read to %08h", trial_count, entry, after));
    end
    apb_check(REG_WAVE + 12'(4 * (entry ^ 1)), model.wave_table[entry ^ 1], 32'hFFFF_FFFF,
              $sformatf("trial %0d: neighbour entry", trial_count));
    $display("  trial %0d: WAVE %s, %s in slot %0d: %s, entry %08h", trial_count, access_name(write),
             reset_name(clk_side, apb_side), slot, result_name(result), after);
    trial_count++;
  endtask

  task automatic start_trial(input bit clk_side, input bit apb_side, input int slot);
    apb_result_e result;
    logic [31:0] unused;
    logic [31:0] status;
    real delay;
    real extra;
    bit ran;
    bit identical;
    bit snap_force;
    string difference;
    int x0;

    frame_fill(2'($urandom_range(0, 3)));
    ctrl_band = trial_band;
    ctrl_force = 1'($urandom_range(0, 1));
    ctrl_length = 4'd1;
    write_ctrl();
    x0 = $urandom_range(0, 380);
    write_rect(0, x0, x0 + $urandom_range(0, 19), $urandom_range(0, 1), 2);
    write_rect_enable(16'h0001);

    // Reference outcome if the start is carried out
    model_start();
    snap_force = ctrl_force;
    model.state = UPDATE_RUNNING;
    for (int r = 0; r < ROWS; r++)
      model.row_armed[r] = 1'b0;
    for (int r = 0; r < 3; r++)
      model.read_row(r);
    model.state = UPDATE_IDLE;

    delay = pclk_period - pclk_drive_delay + (real'(slot) + real'($urandom_range(0, 99)) / 100.0) * pclk_period;
    extra = ($urandom_range(0, 1) == 1) ? 0.0 : real'($urandom_range(0, 3)) * pclk_period;
    wait_pclk(1);
    fork
      apb_access(1'b1, REG_CMD, CMD_START, unused, result);
      begin
        #(pclk_drive_delay);
        reset_at(clk_side, apb_side, delay, extra);
      end
    join
    reset_settle();

    // Observe a frame strobe and the first three rows
    collect_mode = 1'b1;
    clk_align();
    wait_clk(400);
    strobe(1'b1, LINE_PERIOD);
    for (int r = 0; r < 3; r++)
      strobe(1'b0, LINE_PERIOD);
    wait_clk(30);
    collect_mode = 1'b0;

    ran = 1'b0;
    identical = 1'b1;
    for (int p = 0; p < SLICES; p++) begin
      if (received[p].size() != 0)
        ran = 1'b1;
    end
    if (ran) begin
      for (int p = 0; p < SLICES; p++) begin
        if (identical && received[p].size() != model.expected[p].size()) begin
          identical = 1'b0;
          difference = $sformatf("slice %0d drove %0d groups, not %0d", p, received[p].size(),
                                 model.expected[p].size());
        end
        for (int n = 0; n < received[p].size() && identical; n++)
          if (received[p][n] !== model.expected[p][n]) begin
            identical = 1'b0;
            difference = $sformatf("slice %0d group %0d is %05h, not %05h", p, n, received[p][n],
                                   model.expected[p][n]);
          end
      end
      if (!identical)
        fail($sformatf("trial %0d: the start ran, but differs from a correct update: %s", trial_count, difference));
    end
    if (ran && clk_side)
      fail($sformatf("trial %0d: an update runs after rst_n", trial_count));
    if (!ran && result == APB_OK && !clk_side)
      fail($sformatf("trial %0d: START ended ok but no update ran", trial_count));
    if (ran && result == APB_ERR)
      fail($sformatf("trial %0d: START was refused but an update ran", trial_count));
    apb_read(REG_STATUS, status);
    if (status[0] !== ran)
      fail($sformatf("trial %0d: STATUS.UPDATE = %0d, groups seen %0d", trial_count, status[0], ran));
    for (int p = 0; p < SLICES; p++) begin
      model.expected[p].delete();
      received[p].delete();
    end

    // Stop a running update and clear the strobe history with a minimum clk reset
    clk_align();
    reset_pulse(1'b1, 1'b0, 0.0);
    reset_settle();
    $display("  trial %0d: START with force %0d, %s in slot %0d: %s, update ran %0d", trial_count, snap_force,
             reset_name(clk_side, apb_side), slot, result_name(result), ran);
    trial_count++;
  endtask

  task automatic test_cdc_reset();
    int kind;
    bit clk_side;
    bit apb_side;

    $display("cdc_reset: setup, seed %0d", seed);
    trial_band = 4'($urandom_range(0, 15));
    program_band(trial_band);
    for (int n = 0; n < 24; n++)
      write_wave($urandom_range(0, 255), $urandom);
    frame_fill(2'($urandom_range(0, 3)));
    load_image($urandom | 32'h1, 0, 2, 1'($urandom_range(0, 1)));

    for (int round = 0; round < 3; round++) begin
      kind = (round + seed) % 3;
      clk_side = kind != 1;
      apb_side = kind != 0;
      $display("cdc_reset: reset %s", reset_name(clk_side, apb_side));
      for (int slot = 0; slot < 10; slot++) begin
        wave_trial(clk_side, apb_side, slot, 1'($urandom_range(0, 3) != 0));
        start_trial(clk_side, apb_side, slot);
      end
    end

    $display("cdc_reset: full update after the trials");
    frame_fill(2'($urandom_range(0, 3)));
    ctrl_band = trial_band;
    ctrl_length = 4'd2;
    ctrl_force = 1'b1;
    write_ctrl();
    write_rect(0, 0, 399, 0, 2);
    write_rect_enable(16'h0001);
    start_update();
    run_to_done(4, "after the trials");
  endtask

  // ------------------------------------------------------------------
  // Main

  string vector_dir = "tests/cases";

  initial begin
    #2;
    if (seed == 0)
      seed = 1;
    void'($value$plusargs("vectors=%s", vector_dir));
    model.line_period = LINE_PERIOD;
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, clk %0.2f ns, pclk %0.2f ns, %0d lanes", test_name, seed, clk_period, pclk_period,
             LANES);
    bring_up();
    $display("bench: out of reset");

    case (test_name)
      "registers": begin
        model.enable = 1'b1;
        test_registers();
      end
      "update": begin
        model.enable = 1'b1;
        test_update();
      end
      "reset_traffic": begin
        model.enable = 1'b1;
        test_reset_traffic();
      end
      "cdc_reset": begin
        model.enable = 1'b1;
        test_cdc_reset();
      end
      "": fail("no +test given");
      default: begin
        play_vectors({vector_dir, "/", test_name, ".vec"});
        if (measure_active || measure_requested || measure_wait_line)
          report_measure();
      end
    endcase

    drain(40);
    fail_count += model.errors;
    $display("bench: %0d groups checked, %0d errors", groups_seen, fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", fail_count, test_name);
    $finish;
  end

endmodule
