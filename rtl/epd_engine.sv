// Partial-update engine

// The top scan_in bits reach their chains only after stitching
/* verilator lint_off UNUSEDSIGNAL */
module epd_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic [31:0] host_data,
  input  logic        host_valid,
  input  logic        host_last,
  input  logic        host_layer,
  output logic        host_ready,

  input  logic        panel_line_start,
  input  logic        panel_frame_start,
  output logic [79:0] panel_drive,
  output logic [3:0]  panel_valid,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  // Resets
  logic clk_rst_sync_n;
  logic clk_rst_held_n;
  logic clk_rst_n;
  logic pclk_rst_n;
  logic clk_reset_in_pclk;
  logic pclk_reset_in_clk;
  logic clk_fresh_in_pclk;

  epd_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_rst_sync_n)
  );

  // Register the synchronized reset once more so that every clk register,
  // the slices included, leaves reset on the same edge. The scan bypass
  // sits after this register to keep shifted zeros off the slice resets.
  always_ff @(posedge clk) begin
    clk_rst_held_n <= clk_rst_sync_n;
  end

  assign clk_rst_n = scan_mode ? rst_n : clk_rst_held_n;

  epd_reset_sync u_pclk_reset_sync (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (pclk_rst_n)
  );

  cdc_reset u_cdc_reset (
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .pclk              (apb_pclk),
    .pclk_rst_n        (pclk_rst_n),
    .clk_reset_in_pclk (clk_reset_in_pclk),
    .pclk_reset_in_clk (pclk_reset_in_clk),
    .clk_fresh_in_pclk (clk_fresh_in_pclk)
  );

  // APB registers
  logic              request;
  logic              request_sync;
  logic              request_wave;
  logic              request_write;
  logic [2:0]        request_command;
  logic [7:0]        request_address;
  logic [31:0]       request_data;
  logic              request_overlay;
  logic              request_force;
  logic [3:0]        request_band;
  logic [3:0]        request_length;
  logic [1:0]        request_fill_gray;
  logic [8:0]        request_load_first;
  logic [8:0]        request_load_last;
  logic [15:0]       request_rect_enable;
  logic              acknowledge;
  logic              acknowledge_sync;
  logic              answer_error;
  logic [31:0]       answer_data;
  logic [15:0][8:0]  rect_x0;
  logic [15:0][8:0]  rect_x1;
  logic [15:0][8:0]  rect_y0;
  logic [15:0][8:0]  rect_y1;
  logic              update_busy;
  logic              update_busy_held;
  logic              update_busy_sync;
  logic              fill_running;
  logic              fill_running_sync;
  logic              load_open;
  logic              load_open_sync;
  logic [4:0]        rect_count;
  logic [4:0]        rect_count_sync;
  logic [7:0]        overrun_total;
  logic [7:0]        overrun_gray;
  logic [7:0]        frame_error_total;
  logic [7:0]        frame_error_gray;
  logic [3:0]        stream_gray;

  apb_regs u_apb_regs (
    .pclk                (apb_pclk),
    .rst_n               (pclk_rst_n),
    .scan_en             (scan_en),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .irq                 (irq),
    .request             (request),
    .request_wave        (request_wave),
    .request_write       (request_write),
    .request_command     (request_command),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_overlay     (request_overlay),
    .request_force       (request_force),
    .request_band        (request_band),
    .request_length      (request_length),
    .request_fill_gray   (request_fill_gray),
    .request_load_first  (request_load_first),
    .request_load_last   (request_load_last),
    .request_rect_enable (request_rect_enable),
    .acknowledge         (acknowledge_sync),
    .answer_error        (answer_error),
    .answer_data         (answer_data),
    .rect_x0             (rect_x0),
    .rect_x1             (rect_x1),
    .rect_y0             (rect_y0),
    .rect_y1             (rect_y1),
    .clk_reset           (clk_reset_in_pclk),
    .clk_fresh           (clk_fresh_in_pclk),
    .update_busy         (update_busy_sync),
    .fill_busy           (fill_running_sync),
    .load_open           (load_open_sync),
    .rect_count          (rect_count_sync),
    .overrun_gray        (overrun_gray),
    .frame_error_gray    (frame_error_gray),
    .stream_gray         (stream_gray)
  );

  // Crossings into pclk
  cdc_handshake u_cdc_handshake (
    .pclk             (apb_pclk),
    .pclk_rst_n       (pclk_rst_n),
    .request          (request),
    .acknowledge_sync (acknowledge_sync),
    .clk              (clk),
    .clk_rst_n        (clk_rst_n),
    .acknowledge      (acknowledge),
    .request_sync     (request_sync)
  );

  // The busy level crosses from a register of its own: the sequencer's
  // state != STATE_IDLE could pulse low while two state bits change at once
  // (PREPARE to WAIT_FRAME), and pclk could take that pulse as the update's
  // end. The request unit keeps the unregistered level.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n)
      update_busy_held <= 1'b0;
    else
      update_busy_held <= update_busy;
  end

  epd_sync u_update_sync (
    .clk   (apb_pclk),
    .rst_n (pclk_rst_n),
    .d     (update_busy_held),
    .q     (update_busy_sync)
  );

  epd_sync u_fill_sync (
    .clk   (apb_pclk),
    .rst_n (pclk_rst_n),
    .d     (fill_running),
    .q     (fill_running_sync)
  );

  epd_sync u_load_sync (
    .clk   (apb_pclk),
    .rst_n (pclk_rst_n),
    .d     (load_open),
    .q     (load_open_sync)
  );

  // The count changes once per start and is filtered in apb_regs
  for (genvar i = 0; i < 5; i++) begin : g_rect_count_sync
    epd_sync u_sync (
      .clk   (apb_pclk),
      .rst_n (pclk_rst_n),
      .d     (rect_count[i]),
      .q     (rect_count_sync[i])
    );
  end

  logic [2:0] overrun_increment;
  logic [2:0] frame_error_increment;
  logic       stream_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] stream_total;
  /* verilator lint_on UNUSEDSIGNAL */

  cdc_gray_count #(
    .WIDTH (8)
  ) u_overrun_count (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .increment  (overrun_increment),
    .total      (overrun_total),
    .pclk       (apb_pclk),
    .pclk_rst_n (pclk_rst_n),
    .gray_sync  (overrun_gray)
  );

  cdc_gray_count #(
    .WIDTH (8)
  ) u_frame_error_count (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .increment  (frame_error_increment),
    .total      (frame_error_total),
    .pclk       (apb_pclk),
    .pclk_rst_n (pclk_rst_n),
    .gray_sync  (frame_error_gray)
  );

  // Four bits, so that a burst of host_last errors always moves the count
  cdc_gray_count #(
    .WIDTH (4)
  ) u_stream_count (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .increment  ({2'd0, stream_error}),
    .total      (stream_total),
    .pclk       (apb_pclk),
    .pclk_rst_n (pclk_rst_n),
    .gray_sync  (stream_gray)
  );

  // Request decision in clk
  logic        start_accept;
  logic        fill_accept;
  logic        load_accept;
  logic        wave_access;
  logic        wave_read_valid;
  logic [31:0] wave_read_data;

  request_unit u_request_unit (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .request           (request_sync),
    .pclk_reset        (pclk_reset_in_clk),
    .request_wave      (request_wave),
    .request_write     (request_write),
    .request_command   (request_command),
    .request_length    (request_length),
    .acknowledge       (acknowledge),
    .answer_error      (answer_error),
    .answer_data       (answer_data),
    .update_busy       (update_busy),
    .fill_busy         (fill_running),
    .load_open         (load_open),
    .overrun_total     (overrun_total),
    .frame_error_total (frame_error_total),
    .start_accept      (start_accept),
    .fill_accept       (fill_accept),
    .load_accept       (load_accept),
    .wave_access       (wave_access),
    .wave_read_valid   (wave_read_valid),
    .wave_read_data    (wave_read_data)
  );

  // Waveform table
  logic        copy_busy;
  logic        wave_valid;
  logic [3:0]  wave_index;
  logic [31:0] wave_data;

  wave_table u_wave_table (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .access         (wave_access),
    .access_write   (request_write),
    .access_address (request_address),
    .access_data    (request_data),
    .read_valid     (wave_read_valid),
    .read_data      (wave_read_data),
    .copy_start     (start_accept),
    .copy_band      (request_band),
    .copy_busy      (copy_busy),
    .wave_valid     (wave_valid),
    .wave_index     (wave_index),
    .wave_data      (wave_data)
  );

  // Rectangles
  logic         rect_ready;
  logic         mask_begin;
  logic [8:0]   mask_row;
  logic         mask_restart;
  logic         mask_advance;
  logic [399:0] mask;

  rect_unit u_rect_unit (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .start        (start_accept),
    .rect_enable  (request_rect_enable),
    .rect_x0      (rect_x0),
    .rect_x1      (rect_x1),
    .rect_y0      (rect_y0),
    .rect_y1      (rect_y1),
    .ready        (rect_ready),
    .rect_count   (rect_count),
    .mask_begin   (mask_begin),
    .mask_row     (mask_row),
    .mask_restart (mask_restart),
    .mask_advance (mask_advance),
    .mask         (mask)
  );

  // Sequencer
  logic [3:0] line_taken_received;
  logic [3:0] line_early_received;
  logic [3:0] frame_early_received;
  logic [3:0] active_received;
  logic [3:0] fill_busy_received;
  logic       descriptor_load;
  logic       row_read_next;
  logic       row_arm_next;

  sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (clk_rst_n),
    .panel_line_start      (panel_line_start),
    .panel_frame_start     (panel_frame_start),
    .start_accept          (start_accept),
    .prepare_ready         (rect_ready & ~copy_busy),
    .update_busy           (update_busy),
    .line_taken            (|line_taken_received),
    .line_early            (|line_early_received),
    .frame_early           (|frame_early_received),
    .active                (|active_received),
    .mask_begin            (mask_begin),
    .mask_row              (mask_row),
    .mask_restart          (mask_restart),
    .mask_advance          (mask_advance),
    .descriptor_load       (descriptor_load),
    .row_read_next         (row_read_next),
    .row_arm_next          (row_arm_next),
    .overrun_increment     (overrun_increment),
    .frame_error_increment (frame_error_increment)
  );

  // Compositor
  logic        group_valid;
  logic [1:0]  group_slice;
  logic [1:0]  group_bank;
  logic [9:0]  group_address;
  logic [19:0] group_data;

  compositor u_compositor (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .load_accept    (load_accept),
    .load_first     (request_load_first),
    .load_last      (request_load_last),
    .overlay_enable (request_overlay),
    .load_open      (load_open),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_last      (host_last),
    .host_layer     (host_layer),
    .host_ready     (host_ready),
    .group_valid    (group_valid),
    .group_slice    (group_slice),
    .group_bank     (group_bank),
    .group_address  (group_address),
    .group_data     (group_data),
    .stream_error   (stream_error)
  );

  // Frame fill; the wait covers the slices' fill_busy reaching the top
  logic [2:0] fill_wait;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      fill_running <= 1'b0;
      fill_wait    <= 3'd0;
    end else if (fill_accept) begin
      fill_running <= 1'b1;
      fill_wait    <= 3'd7;
    end else if (fill_wait != 3'd0) begin
      fill_wait <= fill_wait - 3'd1;
    end else if (!(|fill_busy_received)) begin
      fill_running <= 1'b0;
    end
  end

  // Slice port registers at each slice's north edge
  logic        slice_frame_start [4];
  logic        slice_row_read [4];
  logic        slice_row_arm [4];
  logic [99:0] slice_row_mask [4];
  logic        slice_force_arm [4];
  logic [3:0]  slice_wave_length [4];
  logic        slice_wave_valid [4];
  logic [3:0]  slice_wave_index [4];
  logic [31:0] slice_wave_data [4];
  logic        slice_load_valid [4];
  logic [1:0]  slice_load_bank [4];
  logic [9:0]  slice_load_address [4];
  logic [19:0] slice_load_data [4];
  logic        slice_fill_start [4];
  logic [1:0]  slice_fill_gray [4];
  logic        slice_fill_busy [4];
  logic        slice_line_taken [4];
  logic        slice_line_early [4];
  logic        slice_frame_early [4];
  logic        slice_active [4];
  logic [19:0] slice_drive [4];
  logic        slice_drive_valid [4];

  for (genvar p = 0; p < 4; p++) begin : g_port
    always_ff @(posedge clk or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        slice_frame_start[p]  <= 1'b0;
        slice_row_read[p]     <= 1'b0;
        slice_row_arm[p]      <= 1'b0;
        slice_row_mask[p]     <= 100'd0;
        slice_force_arm[p]    <= 1'b0;
        slice_wave_length[p]  <= 4'd0;
        slice_wave_valid[p]   <= 1'b0;
        slice_wave_index[p]   <= 4'd0;
        slice_wave_data[p]    <= 32'd0;
        slice_load_valid[p]   <= 1'b0;
        slice_load_bank[p]    <= 2'd0;
        slice_load_address[p] <= 10'd0;
        slice_load_data[p]    <= 20'd0;
        slice_fill_start[p]   <= 1'b0;
        slice_fill_gray[p]    <= 2'd0;
      end else begin
        slice_frame_start[p] <= panel_frame_start;
        slice_wave_valid[p]  <= wave_valid;
        slice_wave_index[p]  <= wave_index;
        slice_wave_data[p]   <= wave_data;
        slice_load_valid[p]  <= group_valid && group_slice == 2'(p);
        slice_fill_start[p]  <= fill_accept;

        if (descriptor_load) begin
          slice_row_read[p] <= row_read_next;
          slice_row_arm[p]  <= row_arm_next;
          slice_row_mask[p] <= mask[100*p+99 -: 100];
        end

        if (start_accept) begin
          slice_force_arm[p]   <= request_force;
          slice_wave_length[p] <= request_length;
        end

        if (group_valid && group_slice == 2'(p)) begin
          slice_load_bank[p]    <= group_bank;
          slice_load_address[p] <= group_address;
          slice_load_data[p]    <= group_data;
        end

        if (fill_accept) begin
          slice_fill_gray[p] <= request_fill_gray;
        end
      end
    end

    // Receive the slice reports
    always_ff @(posedge clk or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        fill_busy_received[p]   <= 1'b0;
        line_taken_received[p]  <= 1'b0;
        line_early_received[p]  <= 1'b0;
        frame_early_received[p] <= 1'b0;
        active_received[p]      <= 1'b0;
      end else begin
        fill_busy_received[p]   <= slice_fill_busy[p];
        line_taken_received[p]  <= slice_line_taken[p];
        line_early_received[p]  <= slice_line_early[p];
        frame_early_received[p] <= slice_frame_early[p];
        active_received[p]      <= slice_active[p];
      end
    end
  end

  epd_slice u_slice0 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .line_start  (panel_line_start),
    .frame_start (slice_frame_start[0]),
    .row_read    (slice_row_read[0]),
    .row_arm     (slice_row_arm[0]),
    .row_mask    (slice_row_mask[0]),
    .force_arm   (slice_force_arm[0]),
    .wave_length (slice_wave_length[0]),
    .wave_valid  (slice_wave_valid[0]),
    .wave_index  (slice_wave_index[0]),
    .wave_data   (slice_wave_data[0]),
    .load_valid  (slice_load_valid[0]),
    .load_bank   (slice_load_bank[0]),
    .load_addr   (slice_load_address[0]),
    .load_data   (slice_load_data[0]),
    .fill_start  (slice_fill_start[0]),
    .fill_gray   (slice_fill_gray[0]),
    .fill_busy   (slice_fill_busy[0]),
    .drive       (slice_drive[0]),
    .drive_valid (slice_drive_valid[0]),
    .line_taken  (slice_line_taken[0]),
    .line_early  (slice_line_early[0]),
    .frame_early (slice_frame_early[0]),
    .active      (slice_active[0])
  );

  epd_slice u_slice1 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .line_start  (panel_line_start),
    .frame_start (slice_frame_start[1]),
    .row_read    (slice_row_read[1]),
    .row_arm     (slice_row_arm[1]),
    .row_mask    (slice_row_mask[1]),
    .force_arm   (slice_force_arm[1]),
    .wave_length (slice_wave_length[1]),
    .wave_valid  (slice_wave_valid[1]),
    .wave_index  (slice_wave_index[1]),
    .wave_data   (slice_wave_data[1]),
    .load_valid  (slice_load_valid[1]),
    .load_bank   (slice_load_bank[1]),
    .load_addr   (slice_load_address[1]),
    .load_data   (slice_load_data[1]),
    .fill_start  (slice_fill_start[1]),
    .fill_gray   (slice_fill_gray[1]),
    .fill_busy   (slice_fill_busy[1]),
    .drive       (slice_drive[1]),
    .drive_valid (slice_drive_valid[1]),
    .line_taken  (slice_line_taken[1]),
    .line_early  (slice_line_early[1]),
    .frame_early (slice_frame_early[1]),
    .active      (slice_active[1])
  );

  epd_slice u_slice2 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .line_start  (panel_line_start),
    .frame_start (slice_frame_start[2]),
    .row_read    (slice_row_read[2]),
    .row_arm     (slice_row_arm[2]),
    .row_mask    (slice_row_mask[2]),
    .force_arm   (slice_force_arm[2]),
    .wave_length (slice_wave_length[2]),
    .wave_valid  (slice_wave_valid[2]),
    .wave_index  (slice_wave_index[2]),
    .wave_data   (slice_wave_data[2]),
    .load_valid  (slice_load_valid[2]),
    .load_bank   (slice_load_bank[2]),
    .load_addr   (slice_load_address[2]),
    .load_data   (slice_load_data[2]),
    .fill_start  (slice_fill_start[2]),
    .fill_gray   (slice_fill_gray[2]),
    .fill_busy   (slice_fill_busy[2]),
    .drive       (slice_drive[2]),
    .drive_valid (slice_drive_valid[2]),
    .line_taken  (slice_line_taken[2]),
    .line_early  (slice_line_early[2]),
    .frame_early (slice_frame_early[2]),
    .active      (slice_active[2])
  );

  epd_slice u_slice3 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .line_start  (panel_line_start),
    .frame_start (slice_frame_start[3]),
    .row_read    (slice_row_read[3]),
    .row_arm     (slice_row_arm[3]),
    .row_mask    (slice_row_mask[3]),
    .force_arm   (slice_force_arm[3]),
    .wave_length (slice_wave_length[3]),
    .wave_valid  (slice_wave_valid[3]),
    .wave_index  (slice_wave_index[3]),
    .wave_data   (slice_wave_data[3]),
    .load_valid  (slice_load_valid[3]),
    .load_bank   (slice_load_bank[3]),
    .load_addr   (slice_load_address[3]),
    .load_data   (slice_load_data[3]),
    .fill_start  (slice_fill_start[3]),
    .fill_gray   (slice_fill_gray[3]),
    .fill_busy   (slice_fill_busy[3]),
    .drive       (slice_drive[3]),
    .drive_valid (slice_drive_valid[3]),
    .line_taken  (slice_line_taken[3]),
    .line_early  (slice_line_early[3]),
    .frame_early (slice_frame_early[3]),
    .active      (slice_active[3])
  );

  // Panel outputs through the port buffers only
  assign panel_drive = {slice_drive[3], slice_drive[2], slice_drive[1], slice_drive[0]};
  assign panel_valid = {slice_drive_valid[3], slice_drive_valid[2], slice_drive_valid[1], slice_drive_valid[0]};

  // The flow stitches the top chains
  assign scan_out[10:8] = 3'd0;

endmodule
