// Frame bank port

module frame_port #(
  parameter int LANES = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 strobe_now,
  input  logic [9:0]           next_word,
  input  logic [2:0]           next_offset,
  input  logic                 taken_now,
  input  logic [9:0]           row_word,
  input  logic [2:0]           row_offset,

  input  logic                 row_reload,
  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic                 step_last,
  output logic [2*LANES-1:0]   gray,

  input  logic [LANES-1:0]     finished,
  input  logic [2*LANES-1:0]   target,

  input  logic                 fill_start,
  input  logic [1:0]           fill_gray,
  output logic                 fill_busy,

  output logic                 bank_men,
  output logic                 bank_wen,
  output logic                 bank_ren,
  output logic [9:0]           bank_addr,
  output logic [63:0]          bank_din,
  output logic [63:0]          bank_bm,
  input  logic [63:0]          bank_dout
);

  localparam int LAST_WORD = 937;

  logic [9:0]   pf_addr_q;
  logic [2:0]   pf_left_q;
  logic [2:0]   pf_offset_q;
  logic [2:0]   pf_got_q;
  logic         pf_ready_q;
  logic         pf_read0_q;
  logic         pf_read1_q;
  logic         pf_read2_q;
  logic         pf_issue;
  logic         pf_done;
  logic [63:0]  cap_q;
  logic [191:0] raw_q;
  logic [255:0] window;
  logic [199:0] next_gray_q;
  logic [199:0] cur_gray_q;

  logic         lane_valid_q;
  logic         lane_first_q;
  logic         lane_last_q;
  logic [9:0]   row_word_q;
  logic [2:0]   row_offset_q;
  logic [127:0] acc_data_q;
  logic [63:0]  acc_mask_q;
  logic         acc_low_any_q;
  logic         acc_high_any_q;
  logic [4:0]   base_rel_q;
  logic [9:0]   base_word_q;
  logic         cross_q;
  logic         spill_q;
  logic [LANES-1:0] low_lanes_q;
  logic [4:0]   rel_next;
  logic [9:0]   word_next;
  logic [9:0]   base_word_plus;
  logic [127:0] sum_data;
  logic [63:0]  sum_mask;
  logic         low_any;
  logic         high_any;
  logic         low_done;
  logic         high_done;
  logic         emit_low;
  logic         emit_high;

  logic         pend_valid_q;
  logic [9:0]   pend_addr_q;
  logic [63:0]  pend_data_q;
  logic [31:0]  pend_mask_q;
  logic         write_now;
  logic [9:0]   write_addr;
  logic [63:0]  write_data;
  logic [31:0]  write_mask;
  logic         pend_next;
  logic [9:0]   pend_addr_next;
  logic [63:0]  pend_data_next;
  logic [31:0]  pend_mask_next;

  logic [9:0]   fill_addr_q;
  logic [1:0]   fill_gray_q;
  logic         fill_write;

  logic         men_q;
  logic         wen_q;
  logic         ren_q;
  logic [9:0]   addr_q;
  logic [63:0]  din_q;
  logic [31:0]  bm_q;

  // Fill every word from the latched gray
  assign fill_write = fill_busy && (fill_addr_q != 10'(LAST_WORD + 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy <= 1'b0;
      fill_addr_q <= 10'd0;
      fill_gray_q <= 2'd0;
    end else if (fill_start) begin
      fill_busy <= 1'b1;
      fill_addr_q <= 10'd0;
      fill_gray_q <= fill_gray;
    end else if (fill_write) begin
      fill_addr_q <= fill_addr_q + 10'd1;
    end else begin
      fill_busy <= 1'b0;
    end
  end

  // Lane register flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      lane_first_q <= 1'b0;
      lane_last_q <= 1'b0;
    end else begin
      lane_valid_q <= step_valid;
      lane_first_q <= step_first;
      lane_last_q <= step_last;
    end
  end

  always_ff @(posedge clk) begin
    if (taken_now) begin
      row_word_q <= row_word;
      row_offset_q <= row_offset;
    end
  end

  // Track the first pixel position and word of the next step a cycle ahead, so that
  // the shifts and the word-end tests start from registers. The position wraps at 32.
  assign rel_next = step_first ? {(taken_now ? row_offset : row_offset_q), 2'b00} :
                    lane_valid_q ? 5'(base_rel_q + 5'(LANES)) : base_rel_q;
  assign word_next = step_first ? (taken_now ? row_word : row_word_q) :
                     low_done ? base_word_plus : base_word_q;

  always_ff @(posedge clk) begin
    base_rel_q <= rel_next;
    base_word_q <= word_next;
    cross_q <= rel_next >= 5'(32 - LANES);
    spill_q <= rel_next > 5'(32 - LANES);
    for (int lane = 0; lane < LANES; lane++)
      low_lanes_q[lane] <= rel_next <= 5'(31 - lane);
  end

  assign base_word_plus = base_word_q + 10'd1;

  // Place finished pixels in the two words under assembly
  assign sum_data = (lane_first_q ? 128'd0 : acc_data_q) | ({{(128 - 2*LANES){1'b0}}, target} << (2*base_rel_q));
  assign sum_mask = (lane_first_q ? 64'd0 : acc_mask_q) | ({{(64 - LANES){1'b0}}, finished} << base_rel_q);
  assign low_any = (!lane_first_q && acc_low_any_q) || ((finished & low_lanes_q) != '0);
  assign high_any = (!lane_first_q && acc_high_any_q) || ((finished & ~low_lanes_q) != '0);

  // Close the low word when the step crosses into the next one or the row ends
  assign low_done = lane_valid_q && (cross_q || lane_last_q);
  assign high_done = lane_valid_q && lane_last_q && spill_q;
  assign emit_low = low_done && low_any;
  assign emit_high = high_done && high_any;

  always_ff @(posedge clk) begin
    if (lane_valid_q) begin
      if (low_done) begin
        acc_data_q <= {64'd0, sum_data[127:64]};
        acc_mask_q <= {32'd0, sum_mask[63:32]};
        acc_low_any_q <= high_any;
        acc_high_any_q <= 1'b0;
      end else begin
        acc_data_q <= sum_data;
        acc_mask_q <= sum_mask;
        acc_low_any_q <= low_any;
        acc_high_any_q <= high_any;
      end
    end
  end

  // Issue the oldest write and hold one more
  always_comb begin
    write_now = 1'b0;
    write_addr = pend_addr_q;
    write_data = pend_data_q;
    write_mask = pend_mask_q;
    pend_next = 1'b0;
    pend_addr_next = base_word_plus;
    pend_data_next = sum_data[127:64];
    pend_mask_next = sum_mask[63:32];

    if (pend_valid_q) begin
      write_now = 1'b1;
      pend_next = emit_low || emit_high;
      if (emit_low) begin
        pend_addr_next = base_word_q;
        pend_data_next = sum_data[63:0];
        pend_mask_next = sum_mask[31:0];
      end
    end else if (emit_low) begin
      write_now = 1'b1;
      write_addr = base_word_q;
      write_data = sum_data[63:0];
      write_mask = sum_mask[31:0];
      pend_next = emit_high;
    end else if (emit_high) begin
      write_now = 1'b1;
      write_addr = base_word_plus;
      write_data = sum_data[127:64];
      write_mask = sum_mask[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pend_valid_q <= 1'b0;
    else
      pend_valid_q <= pend_next;
  end

  always_ff @(posedge clk) begin
    pend_addr_q <= pend_addr_next;
    pend_data_q <= pend_data_next;
    pend_mask_q <= pend_mask_next;
  end

  // Prefetch the four words of the row after the last strobe
  assign pf_issue = !fill_write && !write_now && (strobe_now || (pf_left_q != 3'd0));
  assign pf_done = pf_read2_q && (pf_got_q == 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_left_q <= 3'd0;
      pf_got_q <= 3'd0;
      pf_ready_q <= 1'b0;
      pf_read0_q <= 1'b0;
      pf_read1_q <= 1'b0;
      pf_read2_q <= 1'b0;
    end else begin
      if (strobe_now)
        pf_left_q <= pf_issue ? 3'd3 : 3'd4;
      else if (pf_issue)
        pf_left_q <= pf_left_q - 3'd1;

      if (strobe_now)
        pf_got_q <= 3'd0;
      else if (pf_read2_q)
        pf_got_q <= pf_got_q + 3'd1;

      if (strobe_now)
        pf_ready_q <= 1'b0;
      else if (pf_done)
        pf_ready_q <= 1'b1;

      // Drop reads in flight when a strobe changes the predicted row
      pf_read0_q <= pf_issue;
      pf_read1_q <= pf_read0_q && !strobe_now;
      pf_read2_q <= pf_read1_q && !strobe_now;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe_now) begin
      pf_addr_q <= pf_issue ? next_word + 10'd1 : next_word;
      pf_offset_q <= next_offset;
    end else if (pf_issue) begin
      pf_addr_q <= pf_addr_q + 10'd1;
    end
  end

  // Capture at the bank pins
  always_ff @(posedge clk) begin
    cap_q <= bank_dout;
  end

  always_ff @(posedge clk) begin
    if (pf_read2_q)
      raw_q <= {cap_q, raw_q[191:64]};
  end

  // Align the row to its first pixel
  assign window = {cap_q, raw_q};

  always_ff @(posedge clk) begin
    if (pf_done)
      next_gray_q <= 200'(window >> (8*pf_offset_q));
  end

  always_ff @(posedge clk) begin
    if (row_reload)
      cur_gray_q <= next_gray_q;
    else if (step_valid)
      cur_gray_q <= {{(2*LANES){1'b0}}, cur_gray_q[199:2*LANES]};
  end

  assign gray = cur_gray_q[2*LANES-1:0];

  // Bank pin registers
  always_ff @(posedge clk) begin
    men_q <= fill_write || write_now || pf_issue;
    wen_q <= fill_write || write_now;
    ren_q <= pf_issue;

    if (fill_write) begin
      addr_q <= fill_addr_q;
      din_q <= {32{fill_gray_q}};
      bm_q <= {32{1'b1}};
    end else if (write_now) begin
      addr_q <= write_addr;
      din_q <= write_data;
      bm_q <= write_mask;
    end else begin
      addr_q <= strobe_now ? next_word : pf_addr_q;
      din_q <= write_data;
      bm_q <= write_mask;
    end
  end

  assign bank_men = men_q;
  assign bank_wen = wen_q;
  assign bank_ren = ren_q;
  assign bank_addr = addr_q;
  assign bank_din = din_q;

  always_comb begin
    for (int pixel = 0; pixel < 32; pixel++)
      bank_bm[2*pixel +: 2] = {2{bm_q[pixel]}};
  end

  // The checks start once the block has been in reset at a clock edge. Until
  // the top's reset reaches a slice, its registers keep their power-up values.
  // The flag has no loads in synthesis, which removes it.
  logic checks_on;
  initial checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Check frame bank traffic
  a_no_drop: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(pend_valid_q && emit_low && emit_high));
  a_fill_alone: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(fill_busy && (lane_valid_q || pend_valid_q)));
  a_gray_ready: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !taken_now || pf_ready_q || pf_done);

endmodule
