// APB register file

module apb_regs (
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic              irq,

  output logic              request,
  output logic              request_wave,
  output logic              request_write,
  output logic [2:0]        request_command,
  output logic [7:0]        request_address,
  output logic [31:0]       request_data,
  output logic              request_overlay,
  output logic              request_force,
  output logic [3:0]        request_band,
  output logic [3:0]        request_length,
  output logic [1:0]        request_fill_gray,
  output logic [8:0]        request_load_first,
  output logic [8:0]        request_load_last,
  output logic [15:0]       request_rect_enable,
  input  logic              acknowledge,
  input  logic              answer_error,
  input  logic [31:0]       answer_data,

  output logic [15:0][8:0]  rect_x0,
  output logic [15:0][8:0]  rect_x1,
  output logic [15:0][8:0]  rect_y0,
  output logic [15:0][8:0]  rect_y1,

  input  logic              clk_reset,
  input  logic              clk_fresh,
  input  logic              update_busy,
  input  logic              fill_busy,
  input  logic              load_open,
  input  logic [4:0]        rect_count,
  input  logic [7:0]        overrun_gray,
  input  logic [7:0]        frame_error_gray,
  input  logic [3:0]        stream_gray
);

  localparam int IRQ_DONE      = 0;
  localparam int IRQ_OVERRUN   = 1;
  localparam int IRQ_FRAME_ERR = 2;
  localparam int IRQ_FILL      = 3;
  localparam int IRQ_STREAM    = 4;

  // Register state
  logic        ctrl_overlay;
  logic        ctrl_force;
  logic [3:0]  ctrl_band;
  logic [3:0]  ctrl_length;
  logic [1:0]  ctrl_fill_gray;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [8:0]  load_first;
  logic [8:0]  load_last;
  logic [15:0] rect_enable;
  logic [7:0]  overrun_base;
  logic [7:0]  frame_error_base;
  logic [4:0]  rects_shown;
  logic [4:0]  rects_previous;

  // Transfer state
  logic        pending;
  logic        pending_start;
  logic        transfer;
  logic [9:0]  word;
  logic        is_ctrl;
  logic        is_cmd;
  logic        is_status;
  logic        is_irq_status;
  logic        is_irq_enable;
  logic        is_counts;
  logic        is_load;
  logic        is_rect_enable;
  logic        is_rect;
  logic        is_wave;
  logic [4:0]  rect_slot;
  logic [3:0]  rect_index;
  logic        read_only;
  logic        unmapped;
  logic [31:0] read_value;
  logic [31:0] rect_value;

  // Decode the transfer in its first cycle
  assign transfer       = psel & ~pready & ~pending;
  assign word           = paddr[11:2];
  assign is_ctrl        = word == 10'h000;
  assign is_cmd         = word == 10'h001;
  assign is_status      = word == 10'h002;
  assign is_irq_status  = word == 10'h003;
  assign is_irq_enable  = word == 10'h004;
  assign is_counts      = word == 10'h005;
  assign is_load        = word == 10'h006;
  assign is_rect_enable = word == 10'h007;
  assign is_rect        = word >= 10'h010 && word < 10'h030;
  assign is_wave        = paddr[11:10] == 2'b01;
  assign rect_slot      = {~word[4], word[3:0]};
  assign rect_index     = rect_slot[4:1];
  assign read_only      = is_status | is_counts;
  assign unmapped       = ~(is_ctrl | is_cmd | is_status | is_irq_status | is_irq_enable | is_counts | is_load | is_rect_enable | is_rect | is_wave);

  // Gray counts to binary
  logic [7:0] overrun_count;
  logic [7:0] frame_error_count;

  for (genvar i = 0; i < 8; i++) begin : g_binary
    assign overrun_count[i]     = ^overrun_gray[7:i];
    assign frame_error_count[i] = ^frame_error_gray[7:i];
  end

  // Select the read data
  assign rect_value = word[0] ? {7'd0, rect_y1[rect_index], 7'd0, rect_y0[rect_index]} : {7'd0, rect_x1[rect_index], 7'd0, rect_x0[rect_index]};

  always_comb begin
    read_value = 32'd0;
    if (is_ctrl) begin
      read_value = {18'd0, ctrl_fill_gray, ctrl_length, ctrl_band, 2'd0, ctrl_force, ctrl_overlay};
    end
    if (is_status) begin
      read_value = {19'd0, rects_shown, 4'd0, clk_reset, load_open, fill_busy, update_busy};
    end
    if (is_irq_status) begin
      read_value = {27'd0, irq_status};
    end
    if (is_irq_enable) begin
      read_value = {27'd0, irq_enable};
    end
    if (is_counts) begin
      read_value = {16'd0, frame_error_count - frame_error_base, overrun_count - overrun_base};
    end
    if (is_load) begin
      read_value = {7'd0, load_last, 7'd0, load_first};
    end
    if (is_rect_enable) begin
      read_value = {16'd0, rect_enable};
    end
    if (is_rect) begin
      read_value = rect_value;
    end
  end

  // Raise the request, on the transfer or once the previous answer has gone
  logic request_access;
  logic request_raise;

  assign request_access = is_cmd & pwrite | is_wave;
  assign request_raise  = rst_n & ~clk_reset & ~acknowledge & (transfer & request_access | pending & ~request);

  // Respond to the bus
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready        <= 1'b0;
      pslverr       <= 1'b0;
      prdata        <= 32'd0;
      pending       <= 1'b0;
      pending_start <= 1'b0;
      request       <= 1'b0;
    end else begin
      if (pready) begin
        pready  <= 1'b0;
        pslverr <= 1'b0;
        prdata  <= 32'd0;
      end

      if (transfer) begin
        if (request_access) begin
          if (clk_reset) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end else begin
            pending       <= 1'b1;
            pending_start <= is_cmd && pwdata[2:0] == 3'b001;
            request       <= ~acknowledge;
          end
        end else begin
          pready  <= 1'b1;
          pslverr <= unmapped | read_only & pwrite;
          prdata  <= pwrite ? 32'd0 : read_value;
        end
      end

      if (pending) begin
        if (clk_reset) begin
          pending <= 1'b0;
          request <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end else if (request && acknowledge) begin
          pending <= 1'b0;
          request <= 1'b0;
          pready  <= 1'b1;
          pslverr <= answer_error;
          prdata  <= request_wave && !request_write ? answer_data : 32'd0;
        end else if (!request && !acknowledge) begin
          request <= 1'b1;
        end
      end
    end
  end

  // Hold the request fields until the answer. No reset, so that an
  // apb_presetn in mid-handshake cannot change what the clk side takes.
  // Load them only as the request rises and never in reset, because psel can
  // stay high through apb_presetn and would load the reset values of CTRL
  // while the clk side may still take the fields of an accepted start.
  always_ff @(posedge pclk) begin
    if (request_raise) begin
      request_wave        <= is_wave;
      request_write       <= pwrite;
      request_command     <= pwdata[2:0];
      request_address     <= word[7:0];
      request_data        <= pwdata;
      request_overlay     <= ctrl_overlay;
      request_force       <= ctrl_force;
      request_band        <= ctrl_band;
      request_length      <= ctrl_length;
      request_fill_gray   <= ctrl_fill_gray;
      request_load_first  <= load_first;
      request_load_last   <= load_last;
      request_rect_enable <= rect_enable;
    end
  end

  // Write the control registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_overlay   <= 1'b0;
      ctrl_force     <= 1'b0;
      ctrl_band      <= 4'd0;
      ctrl_length    <= 4'd0;
      ctrl_fill_gray <= 2'd0;
      irq_enable     <= 5'd0;
      load_first     <= 9'd0;
      load_last      <= 9'd299;
      rect_enable    <= 16'd0;
    end else if (transfer && pwrite) begin
      if (is_ctrl) begin
        ctrl_overlay   <= pwdata[0];
        ctrl_force     <= pwdata[1];
        ctrl_band      <= pwdata[7:4];
        ctrl_length    <= pwdata[11:8];
        ctrl_fill_gray <= pwdata[13:12];
      end
      if (is_irq_enable) begin
        irq_enable <= pwdata[4:0];
      end
      if (is_load) begin
        load_first <= pwdata[8:0];
        load_last  <= pwdata[24:16];
      end
      if (is_rect_enable) begin
        rect_enable <= pwdata[15:0];
      end
    end
  end

  // Rectangle registers behind one clock gate each
  for (genvar n = 0; n < 32; n++) begin : g_rect
    logic rect_write;
    logic rect_clk;

    // Write only out of reset, since these registers have no reset of their
    // own and psel can stay high through apb_presetn
    assign rect_write = rst_n & transfer & pwrite & is_rect & rect_slot == n[4:0];

    epd_clock_gate u_gate (
      .clk         (pclk),
      .enable      (rect_write),
      .test_enable (scan_en),
      .gated_clk   (rect_clk)
    );

    logic [8:0] low;
    logic [8:0] high;

    always_ff @(posedge rect_clk) begin
      low  <= pwdata[8:0];
      high <= pwdata[24:16];
    end

    if (n % 2 == 0) begin : g_x
      assign rect_x0[n/2] = low;
      assign rect_x1[n/2] = high;
    end else begin : g_y
      assign rect_y0[n/2] = low;
      assign rect_y1[n/2] = high;
    end
  end

  // Count bases, taken from the answer to an accepted start. They clear
  // after every clk reset, not with apb_presetn, because the clk totals
  // survive it. clk_fresh stays high until pclk has seen the clk reset, also
  // when both resets end together.
  always_ff @(posedge pclk) begin
    if (clk_reset || clk_fresh) begin
      overrun_base     <= 8'd0;
      frame_error_base <= 8'd0;
    end else if (pending && pending_start && request && acknowledge && !answer_error) begin
      overrun_base     <= answer_data[7:0];
      frame_error_base <= answer_data[15:8];
    end
  end

  // Show the rectangle count once two samples agree
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      rects_previous <= 5'd0;
      rects_shown    <= 5'd0;
    end else begin
      rects_previous <= rect_count;
      if (rects_previous == rect_count) begin
        rects_shown <= rect_count;
      end
    end
  end

  // Detect events from the synchronized levels and counts
  logic       update_previous;
  logic       fill_previous;
  logic [7:0] overrun_previous;
  logic [7:0] frame_error_previous;
  logic [3:0] stream_previous;
  logic [4:0] event_seen;
  logic [4:0] event_delayed;
  logic [2:0] quiet;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign event_seen[IRQ_DONE]      = update_previous & ~update_busy;
  assign event_seen[IRQ_OVERRUN]   = overrun_previous != overrun_gray;
  assign event_seen[IRQ_FRAME_ERR] = frame_error_previous != frame_error_gray;
  assign event_seen[IRQ_FILL]      = fill_previous & ~fill_busy;
  assign event_seen[IRQ_STREAM]    = stream_previous != stream_gray;

  // Use each event one cycle late, by when a clk reset that caused it has
  // crossed too. The quiet cycles cover the synchronizers refilling after
  // apb_presetn.
  assign irq_set   = quiet == 3'd0 && !clk_reset ? event_delayed : 5'd0;
  assign irq_clear = transfer && pwrite && is_irq_status ? pwdata[4:0] : 5'd0;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      update_previous      <= 1'b0;
      fill_previous        <= 1'b0;
      overrun_previous     <= 8'd0;
      frame_error_previous <= 8'd0;
      stream_previous      <= 4'd0;
      event_delayed        <= 5'd0;
      quiet                <= 3'd5;
      irq_status           <= 5'd0;
      irq                  <= 1'b0;
    end else begin
      update_previous      <= update_busy;
      fill_previous        <= fill_busy;
      overrun_previous     <= overrun_gray;
      frame_error_previous <= frame_error_gray;
      stream_previous      <= stream_gray;
      event_delayed        <= event_seen;
      if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
      irq_status <= irq_status & ~irq_clear | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

endmodule
