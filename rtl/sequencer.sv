// Update sequencer

module sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       panel_line_start,
  input  logic       panel_frame_start,

  input  logic       start_accept,
  input  logic       prepare_ready,
  output logic       update_busy,

  input  logic       line_taken,
  input  logic       line_early,
  input  logic       frame_early,
  input  logic       active,

  output logic       mask_begin,
  output logic [8:0] mask_row,
  output logic       mask_restart,
  output logic       mask_advance,
  output logic       descriptor_load,
  output logic       row_read_next,
  output logic       row_arm_next,

  output logic [2:0] overrun_increment,
  output logic [2:0] frame_error_increment
);

  localparam logic [8:0] ROWS = 9'd300;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_WAIT_FRAME,
    STATE_RUN
  } state_t;

  state_t state;
  logic   running;

  assign running     = state == STATE_RUN;
  assign update_busy = state != STATE_IDLE;

  // Sample the strobes and count rows; a line strobe in the same cycle as
  // a frame strobe takes its row first
  logic       line_sample;
  logic       frame_sample;
  logic [8:0] row_count;
  logic [8:0] row_count_next;
  logic       row_at_end;

  always_comb begin
    row_count_next = row_count;
    if (mask_advance) begin
      row_count_next = row_count + 9'd1;
    end
    if (frame_sample) begin
      row_count_next = 9'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_sample  <= 1'b0;
      frame_sample <= 1'b0;
      row_count    <= 9'd0;
      row_at_end   <= 1'b0;
    end else begin
      line_sample  <= panel_line_start;
      frame_sample <= panel_frame_start;
      row_count    <= row_count_next;
      row_at_end   <= row_count_next == ROWS;
    end
  end

  // Time the descriptor of the next row
  logic [3:0] descriptor_timer;
  logic [299:0] armed;

  assign mask_begin      = line_sample | frame_sample;
  assign mask_row        = row_count_next;
  assign mask_restart    = frame_sample;
  assign mask_advance    = line_sample && !row_at_end;
  assign descriptor_load = descriptor_timer == 4'd8;
  assign row_read_next   = running && row_count < ROWS;
  assign row_arm_next    = row_count < ROWS && !armed[row_count];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_timer <= 4'd0;
    end else if (mask_begin) begin
      descriptor_timer <= 4'd1;
    end else if (descriptor_timer == 4'd8) begin
      descriptor_timer <= 4'd0;
    end else if (descriptor_timer != 4'd0) begin
      descriptor_timer <= descriptor_timer + 4'd1;
    end
  end

  // Line strobes wait two edges for the slice reports. A strobe that comes
  // between a frame strobe and the clean-frame decision is provisional,
  // because the update may have ended at that frame strobe.
  logic       window_open;
  logic [1:0] line_stage;
  logic [1:0] line_running;
  logic [1:0] line_provisional;
  logic [8:0] line_row [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_stage       <= 2'd0;
      line_running     <= 2'd0;
      line_provisional <= 2'd0;
      line_row[0]      <= 9'd0;
      line_row[1]      <= 9'd0;
    end else begin
      line_stage       <= {line_stage[0], line_sample};
      line_running     <= {line_running[0], running};
      line_provisional <= {line_provisional[0], window_open};
      line_row[0]      <= row_count;
      line_row[1]      <= line_row[0];
    end
  end

  // Frame strobes wait for the early report and the last active pulse. Each
  // strobe carries its own record of the frame it ends, so that a second
  // strobe inside the pipeline never changes the first one's decision.
  logic [6:1] frame_stage;
  logic [6:1] frame_running;
  logic [3:1] frame_short;
  logic [6:3] frame_record;
  logic       update_ended;

  assign window_open = |frame_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_stage   <= 6'd0;
      frame_running <= 6'd0;
      frame_short   <= 3'd0;
    end else begin
      frame_stage   <= {frame_stage[5:1], frame_sample};
      frame_running <= {frame_running[5:1], frame_sample & running};
      frame_short   <= {frame_short[2:1], row_count < 9'd299 || row_count == 9'd299 && !line_sample};

      // Strobes behind the one that ended the update came after its end
      if (update_ended || start_accept) begin
        frame_running <= 6'd0;
      end
    end
  end

  // Classify the reports. An error reported while an earlier frame strobe
  // awaits its decision is held, because the update may have ended there.
  logic line_reported;
  logic line_overrun;
  logic line_frame_error;
  logic frame_error;
  logic frame_error_held;
  logic frame_error_now;
  logic decide;
  logic clean;
  logic overrun_now;
  logic overrun_held;

  assign line_reported    = line_stage[1] & line_running[1];
  assign line_overrun     = line_reported && line_row[1] < ROWS && line_early;
  assign line_frame_error = line_reported && line_row[1] >= ROWS;
  assign frame_error      = frame_stage[3] && frame_running[3] && (frame_short[3] || frame_early);
  assign frame_error_held = frame_error & |frame_running[6:4];
  assign frame_error_now  = frame_error & ~frame_error_held;
  assign decide           = frame_stage[6] & frame_running[6];
  assign overrun_held     = line_overrun & line_provisional[1] & window_open;
  assign overrun_now      = line_overrun & ~overrun_held & (~line_provisional[1] | running);
  assign update_ended     = decide & clean;

  // Keep the record of the current frame
  logic [8:0] taken_count;
  logic       frame_bad;
  logic       frame_driven;
  logic [2:0] overrun_pending;
  logic [2:0] frame_error_pending;

  assign clean = frame_record[6] && !frame_driven && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                 <= STATE_IDLE;
      armed                 <= '0;
      taken_count           <= 9'd0;
      frame_bad             <= 1'b0;
      frame_driven          <= 1'b0;
      frame_record          <= 4'd0;
      overrun_pending       <= 3'd0;
      frame_error_pending   <= 3'd0;
      overrun_increment     <= 3'd0;
      frame_error_increment <= 3'd0;
    end else begin
      overrun_increment     <= 3'(overrun_now);
      frame_error_increment <= 3'(line_frame_error) + 3'(frame_error_now);

      // Record the rows read and the errors of this frame
      if (line_taken && line_row[1] < ROWS) begin
        armed[line_row[1]] <= 1'b1;
      end
      if (line_taken) begin
        taken_count <= taken_count + 9'd1;
      end
      if (line_overrun || line_frame_error) begin
        frame_bad <= 1'b1;
      end
      if (active) begin
        frame_driven <= 1'b1;
      end
      if (overrun_held) begin
        overrun_pending <= overrun_pending + 3'd1;
      end
      if (frame_error_held) begin
        frame_error_pending <= frame_error_pending + 3'd1;
      end

      // Close the frame two edges after its strobe, with the reports of
      // the strobes up to and including it, and add the strobe's own
      // frame error one edge later
      frame_record[3] <= taken_count + 9'(line_taken) == ROWS && !frame_bad && !line_overrun && !line_frame_error;
      frame_record[4] <= frame_record[3] && !frame_short[3] && !frame_early;
      frame_record[5] <= frame_record[4];
      frame_record[6] <= frame_record[5];
      if (frame_stage[2]) begin
        taken_count <= 9'd0;
        frame_bad   <= 1'b0;
      end

      // Decide whether the frame just ended was clean, and settle the
      // errors held for this decision
      if (frame_stage[6]) begin
        frame_driven <= 1'b0;
      end
      if (decide) begin
        overrun_pending     <= 3'd0;
        frame_error_pending <= 3'd0;
      end
      if (decide && !clean) begin
        overrun_increment     <= overrun_pending + 3'(overrun_held) + 3'(overrun_now);
        frame_error_increment <= frame_error_pending + 3'(frame_error_held) + 3'(line_frame_error) + 3'(frame_error_now);
      end

      case (state)
        STATE_IDLE: begin
        end
        STATE_PREPARE: begin
          if (prepare_ready) begin
            state <= STATE_WAIT_FRAME;
          end
        end
        STATE_WAIT_FRAME: begin
          if (frame_sample) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          if (decide && clean) begin
            state <= STATE_IDLE;
          end
        end
      endcase

      if (start_accept) begin
        state               <= STATE_PREPARE;
        armed               <= '0;
        overrun_pending     <= 3'd0;
        frame_error_pending <= 3'd0;
      end
    end
  end

endmodule
