// Update slice

module epd_slice #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        line_start,
  input  logic        frame_start,

  input  logic        row_read,
  input  logic        row_arm,
  input  logic [99:0] row_mask,

  input  logic        force_arm,
  input  logic [3:0]  wave_length,

  input  logic        wave_valid,
  input  logic [3:0]  wave_index,
  input  logic [31:0] wave_data,

  input  logic        load_valid,
  input  logic [1:0]  load_bank,
  input  logic [9:0]  load_addr,
  input  logic [19:0] load_data,

  input  logic        fill_start,
  input  logic [1:0]  fill_gray,
  output logic        fill_busy,

  output logic [19:0] drive,
  output logic        drive_valid,

  output logic        line_taken,
  output logic        line_early,
  output logic        frame_early,
  output logic        active
);

  logic [2:0]  state_men;
  logic [2:0]  state_wen;
  logic [2:0]  state_ren;
  logic [9:0]  state_addr [3];
  logic [63:0] state_din [3];
  logic [63:0] state_dout [3];

  logic        frame_men;
  logic        frame_wen;
  logic        frame_ren;
  logic [9:0]  frame_addr;
  logic [63:0] frame_din;
  logic [63:0] frame_bm;
  logic [63:0] frame_dout;

  logic        taken_now;
  logic        strobe_now;
  logic [1:0]  row_bank;
  logic [9:0]  row_addr;
  logic [9:0]  row_word;
  logic [2:0]  row_offset;
  logic [9:0]  next_addr;
  logic [9:0]  next_word;
  logic [2:0]  next_offset;

  logic                 row_reload;
  logic                 step_valid;
  logic                 step_first;
  logic                 step_last;
  logic                 step_arm;
  logic [LANES-1:0]     step_mask;
  logic [6*LANES-1:0]   step_state;
  logic                 group_valid;
  logic [2*LANES-1:0]   step_gray;

  logic [6*LANES-1:0]   lane_state;
  logic [6*LANES-1:0]   lane_state_next;
  logic [2*LANES-1:0]   lane_code;
  logic [2*LANES-1:0]   lane_code_next;
  logic [LANES-1:0]     lane_driven;
  logic [LANES-1:0]     lane_driven_next;
  logic [LANES-1:0]     lane_finished;
  logic [2*LANES-1:0]   lane_target;

  logic         force_q;
  logic [3:0]   length_q;
  logic [511:0] wave_table;

  // Scan chains are stitched in the flow
  assign scan_out = 2'b00;

  // Settings of the running update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_q <= 1'b0;
      length_q <= 4'd0;
    end else begin
      force_q <= force_arm;
      length_q <= wave_length;
    end
  end

  slice_strobe #(
    .LANES (LANES)
  ) u_strobe (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_start  (line_start),
    .frame_start (frame_start),
    .row_read    (row_read),
    .taken_now   (taken_now),
    .strobe_now  (strobe_now),
    .row_bank    (row_bank),
    .row_addr    (row_addr),
    .row_word    (row_word),
    .row_offset  (row_offset),
    .next_addr   (next_addr),
    .next_word   (next_word),
    .next_offset (next_offset),
    .line_taken  (line_taken),
    .line_early  (line_early),
    .frame_early (frame_early)
  );

  state_rmw #(
    .LANES (LANES)
  ) u_state_rmw (
    .clk             (clk),
    .rst_n           (rst_n),
    .taken_now       (taken_now),
    .row_bank        (row_bank),
    .row_addr        (row_addr),
    .next_addr       (next_addr),
    .row_arm         (row_arm),
    .row_mask        (row_mask),
    .load_valid      (load_valid),
    .load_bank       (load_bank),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .bank_men        (state_men),
    .bank_wen        (state_wen),
    .bank_ren        (state_ren),
    .bank_addr       (state_addr),
    .bank_din        (state_din),
    .bank_dout       (state_dout),
    .row_reload      (row_reload),
    .step_valid      (step_valid),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_arm        (step_arm),
    .step_mask       (step_mask),
    .step_state      (step_state),
    .group_valid     (group_valid),
    .lane_state      (lane_state),
    .lane_state_next (lane_state_next)
  );

  frame_port #(
    .LANES (LANES)
  ) u_frame_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .strobe_now  (strobe_now),
    .next_word   (next_word),
    .next_offset (next_offset),
    .taken_now   (taken_now),
    .row_word    (row_word),
    .row_offset  (row_offset),
    .row_reload  (row_reload),
    .step_valid  (step_valid),
    .step_first  (step_first),
    .step_last   (step_last),
    .gray        (step_gray),
    .finished    (lane_finished),
    .target      (lane_target),
    .fill_start  (fill_start),
    .fill_gray   (fill_gray),
    .fill_busy   (fill_busy),
    .bank_men    (frame_men),
    .bank_wen    (frame_wen),
    .bank_ren    (frame_ren),
    .bank_addr   (frame_addr),
    .bank_din    (frame_din),
    .bank_bm     (frame_bm),
    .bank_dout   (frame_dout)
  );

  wave_copy u_wave_copy (
    .clk        (clk),
    .scan_en    (scan_en),
    .wave_valid (wave_valid),
    .wave_index (wave_index),
    .wave_data  (wave_data),
    .wave_table (wave_table)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pixel_lane u_lane (
      .clk         (clk),
      .state       (step_state[6*lane +: 6]),
      .gray        (step_gray[2*lane +: 2]),
      .mask        (step_mask[lane]),
      .arm         (step_arm),
      .force_arm   (force_q),
      .wave_length (length_q),
      .wave_table  (wave_table),
      .state_next  (lane_state_next[6*lane +: 6]),
      .code_next   (lane_code_next[2*lane +: 2]),
      .driven_next (lane_driven_next[lane]),
      .state_q     (lane_state[6*lane +: 6]),
      .code_q      (lane_code[2*lane +: 2]),
      .driven_q    (lane_driven[lane]),
      .finished_q  (lane_finished[lane])
    );

    assign lane_target[2*lane +: 2] = lane_state[6*lane +: 2];
  end

  drive_out #(
    .LANES (LANES)
  ) u_drive_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .group_valid (group_valid),
    .code        (lane_code),
    .driven      (lane_driven),
    .code_next   (lane_code_next),
    .driven_next (lane_driven_next),
    .drive       (drive),
    .drive_valid (drive_valid),
    .active      (active)
  );

  // Frame bank
  epd_sram_1024x64 u_frame (
    .clk  (clk),
    .men  (frame_men),
    .wen  (frame_wen),
    .ren  (frame_ren),
    .addr (frame_addr),
    .din  (frame_din),
    .bm   (frame_bm),
    .dout (frame_dout)
  );

  // State banks
  epd_sram_1024x64 u_state0 (
    .clk  (clk),
    .men  (state_men[0]),
    .wen  (state_wen[0]),
    .ren  (state_ren[0]),
    .addr (state_addr[0]),
    .din  (state_din[0]),
    .bm   ({64{1'b1}}),
    .dout (state_dout[0])
  );

  epd_sram_1024x64 u_state1 (
    .clk  (clk),
    .men  (state_men[1]),
    .wen  (state_wen[1]),
    .ren  (state_ren[1]),
    .addr (state_addr[1]),
    .din  (state_din[1]),
    .bm   ({64{1'b1}}),
    .dout (state_dout[1])
  );

  epd_sram_1024x64 u_state2 (
    .clk  (clk),
    .men  (state_men[2]),
    .wen  (state_wen[2]),
    .ren  (state_ren[2]),
    .addr (state_addr[2]),
    .din  (state_din[2]),
    .bm   ({64{1'b1}}),
    .dout (state_dout[2])
  );

endmodule
