// State bank read-modify-write

module state_rmw #(
  parameter int LANES = 10
) (
  input  logic                 clk,
  // The assertions sample rst_n through disable iff
  /* verilator lint_off SYNCASYNCNET */
  input  logic                 rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                 taken_now,
  input  logic [1:0]           row_bank,
  input  logic [9:0]           row_addr,
  input  logic [9:0]           next_addr,
  input  logic                 row_arm,
  input  logic [99:0]          row_mask,

  input  logic                 load_valid,
  input  logic [1:0]           load_bank,
  input  logic [9:0]           load_addr,
  input  logic [19:0]          load_data,

  output logic [2:0]           bank_men,
  output logic [2:0]           bank_wen,
  output logic [2:0]           bank_ren,
  output logic [9:0]           bank_addr [3],
  output logic [63:0]          bank_din [3],
  input  logic [63:0]          bank_dout [3],

  output logic                 row_reload,
  output logic                 step_valid,
  output logic                 step_first,
  output logic                 step_last,
  output logic                 step_arm,
  output logic [LANES-1:0]     step_mask,
  output logic [6*LANES-1:0]   step_state,
  output logic                 group_valid,

  input  logic [6*LANES-1:0]   lane_state,
  // Used only with 5 lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6*LANES-1:0]   lane_state_next
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int STEPS = 10 / LANES;

  logic       start_pending_q;
  logic [1:0] pending_bank_q;
  logic [9:0] pending_addr_q;
  logic [1:0] start_bank;
  logic [9:0] start_addr;
  logic       start_ok;
  logic       start_now;
  logic       start_pending_next;
  logic       seq_free;
  logic       seq_free_next;
  logic       launch_next;
  logic [9:0] preload_addr;
  logic [9:0] start_pin_addr;

  logic [3:0] seq_left_q;
  logic [1:0] seq_bank_q;
  logic [9:0] seq_addr_q;
  logic       sched_next;
  logic [1:0] sched_bank_next;
  logic [9:0] sched_addr_next;
  logic       sched_q;
  logic [1:0] sched_bank_q;
  logic [9:0] sched_addr_q;
  logic       sched_last_q;
  logic       read_now;
  logic       read_prev_q;

  logic [99:0] mask_q;
  logic        arm_q;

  logic        rd_valid_q;
  logic        rd_first_q;
  logic        rd_last_q;
  logic [1:0]  rd_bank_q;
  logic [9:0]  rd_addr_q;
  logic [9:0]  rd_mask_q;
  logic        rd_arm_q;

  logic        cap_valid_q;
  logic        cap_first_q;
  logic        cap_last_q;
  logic [1:0]  cap_bank_q;
  logic [9:0]  cap_addr_q;
  logic [9:0]  cap_mask_q;
  logic        cap_arm_q;
  logic [59:0] cap_data_q [3];

  logic        post_valid_q;
  logic [1:0]  post_bank_q;
  logic [9:0]  post_addr_q;

  logic [2:0]  read_next;
  logic        defer_now;
  logic        held_valid_q;
  logic [1:0]  held_bank_q;
  logic [9:0]  held_addr_q;
  logic [59:0] held_data_q;
  logic [2:0]  write_post;
  logic [2:0]  write_held;
  logic [2:0]  write_load;

  logic [2:0]  men_q;
  logic [2:0]  wen_q;
  logic [2:0]  ren_q;
  logic [9:0]  addr_q [3];
  logic [59:0] din_q [3];
  logic [59:0] write_word;
  logic [59:0] load_word;
  logic [59:0] back_word;

  // Advance one word through the bank rotation
  function automatic logic [11:0] step_word(input logic [1:0] bank, input logic [9:0] addr);
    if (bank == 2'd2)
      return {2'd0, addr + 10'd1};
    return {bank + 2'd1, addr};
  endfunction

  // Row start: current strobe or one held back
  assign start_bank = start_pending_q ? pending_bank_q : row_bank;
  assign start_addr = start_pending_q ? pending_addr_q : row_addr;

  // Wait for the previous row's last read
  assign seq_free = (seq_left_q == 4'd0) && !sched_q && ((STEPS == 1) || !read_prev_q);
  assign seq_free_next = !start_now && (seq_left_q == 4'd0) && ((STEPS == 1) || !sched_q);

  // A fresh row skips an edge that writes back its bank. A held row starts as soon as the
  // sequencer is free, and the write-back it would meet is deferred instead, because a
  // second skip can put the first read at edge 3 (row 0 right after a held row 39).
  assign start_ok = seq_free && (start_pending_q || !wen_q[start_bank]);
  assign start_now = (taken_now || start_pending_q) && start_ok;
  assign start_pending_next = (taken_now || start_pending_q) && !start_ok;
  assign launch_next = start_pending_next && seq_free_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_pending_q <= 1'b0;
    else
      start_pending_q <= start_pending_next;
  end

  always_ff @(posedge clk) begin
    if (taken_now) begin
      pending_bank_q <= row_bank;
      pending_addr_q <= row_addr;
    end
  end

  // Preload the start address of the row a strobe would take next
  assign preload_addr = start_pending_next ? (taken_now ? row_addr : pending_addr_q) : next_addr;

  // Schedule the reads that follow a row's first read
  generate
    if (STEPS == 1) begin : g_seq10
      assign sched_next = start_now || (seq_left_q != 4'd0);
      assign {sched_bank_next, sched_addr_next} = start_now ? step_word(start_bank, start_addr) : {seq_bank_q, seq_addr_q};

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          seq_left_q <= 4'd0;
        end else if (start_now) begin
          seq_left_q <= 4'd8;
        end else if (seq_left_q != 4'd0) begin
          seq_left_q <= seq_left_q - 4'd1;
        end
      end

      always_ff @(posedge clk) begin
        if (sched_next)
          {seq_bank_q, seq_addr_q} <= step_word(sched_bank_next, sched_addr_next);
      end

    end else begin : g_seq5
      logic seq_space_q;

      assign sched_next = (seq_left_q != 4'd0) && !seq_space_q;
      assign sched_bank_next = seq_bank_q;
      assign sched_addr_next = seq_addr_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          seq_left_q <= 4'd0;
          seq_space_q <= 1'b0;
        end else if (start_now) begin
          seq_left_q <= 4'd9;
          seq_space_q <= 1'b0;
        end else if (sched_next) begin
          seq_left_q <= seq_left_q - 4'd1;
          seq_space_q <= 1'b1;
        end else begin
          seq_space_q <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (start_now)
          {seq_bank_q, seq_addr_q} <= step_word(start_bank, start_addr);
        else if (sched_next)
          {seq_bank_q, seq_addr_q} <= step_word(seq_bank_q, seq_addr_q);
      end
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_q <= 1'b0;
      sched_last_q <= 1'b0;
      read_prev_q <= 1'b0;
    end else begin
      sched_q <= sched_next;
      sched_last_q <= sched_next && !start_now && (seq_left_q == 4'd1);
      read_prev_q <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    sched_bank_q <= sched_bank_next;
    sched_addr_q <= sched_addr_next;
  end

  assign read_now = start_now || sched_q;

  // Copy the descriptor one edge after the strobe, inside its hold window even when the
  // first read starts later. The last read of the previous row still takes its own group.
  always_ff @(posedge clk) begin
    if (taken_now) begin
      mask_q <= start_now ? {10'd0, row_mask[99:10]} : row_mask;
      arm_q <= row_arm;
    end else if (read_now) begin
      mask_q <= {10'd0, mask_q[99:10]};
    end
  end

  // Read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_first_q <= 1'b0;
      rd_last_q <= 1'b0;
    end else begin
      rd_valid_q <= read_now;
      rd_first_q <= start_now;
      rd_last_q <= sched_q && sched_last_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_bank_q <= start_now ? start_bank : sched_bank_q;
    rd_addr_q <= start_now ? start_addr : sched_addr_q;
    rd_mask_q <= (start_now && taken_now) ? row_mask[9:0] : mask_q[9:0];
    rd_arm_q <= (start_now && taken_now) ? row_arm : arm_q;
  end

  // Capture stage at the bank pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid_q <= 1'b0;
      cap_first_q <= 1'b0;
      cap_last_q <= 1'b0;
    end else begin
      cap_valid_q <= rd_valid_q;
      cap_first_q <= rd_first_q;
      cap_last_q <= rd_last_q;
    end
  end

  always_ff @(posedge clk) begin
    cap_bank_q <= rd_bank_q;
    cap_addr_q <= rd_addr_q;
    cap_mask_q <= rd_mask_q;
    cap_arm_q <= rd_arm_q;
    for (int bank = 0; bank < 3; bank++)
      cap_data_q[bank] <= bank_dout[bank][59:0];
  end


  // Post stage, one edge before the write-back registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      post_valid_q <= 1'b0;
    else
      post_valid_q <= cap_valid_q;
  end

  always_ff @(posedge clk) begin
    post_bank_q <= cap_bank_q;
    post_addr_q <= cap_addr_q;
  end

  assign row_reload = rd_valid_q && rd_first_q;
  assign group_valid = post_valid_q;

  // Feed the lanes one or two steps per word
  generate
    if (STEPS == 1) begin : g_step10
      assign step_valid = cap_valid_q;
      assign step_first = cap_valid_q && cap_first_q;
      assign step_last = cap_valid_q && cap_last_q;
      assign step_arm = cap_arm_q;
      assign step_mask = cap_mask_q;
      assign step_state = cap_data_q[cap_bank_q];
      assign back_word = lane_state;
    end else begin : g_step5
      logic        post_last_q;
      logic [4:0]  post_mask_q;
      logic        post_arm_q;
      logic [59:0] half_word;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          post_last_q <= 1'b0;
        else
          post_last_q <= cap_last_q;
      end

      always_ff @(posedge clk) begin
        post_mask_q <= cap_mask_q[9:5];
        post_arm_q <= cap_arm_q;
      end

      // The second half still reads the capture register, because a bank that
      // is only written keeps its output.
      assign half_word = cap_data_q[post_valid_q ? post_bank_q : cap_bank_q];
      assign step_valid = cap_valid_q || post_valid_q;
      assign step_first = cap_valid_q && cap_first_q;
      assign step_last = post_valid_q && post_last_q;
      assign step_arm = post_valid_q ? post_arm_q : cap_arm_q;
      assign step_mask = post_valid_q ? post_mask_q : cap_mask_q[4:0];
      assign step_state = post_valid_q ? half_word[59:30] : half_word[29:0];
      assign back_word = {lane_state_next, lane_state};
    end
  endgenerate

  // Target load word with every phase 0
  always_comb begin
    for (int pixel = 0; pixel < 10; pixel++)
      load_word[6*pixel +: 6] = {4'd0, load_data[2*pixel +: 2]};
  end

  assign write_word = load_valid ? load_word : back_word;

  // Find the banks read at the edge the pin registers serve
  always_comb begin
    for (int bank = 0; bank < 3; bank++)
      read_next[bank] = (sched_next && sched_bank_next == 2'(bank)) || (launch_next && start_bank == 2'(bank));
  end

  // Defer a write-back that meets a read or a held write in its bank. It then goes out
  // 5 cycles after its read, and a_held_write_clear checks that it never meets a read there.
  // A deferred word is never read again before it is written. Its row comes back at the
  // earliest one line period later, which puts its next read at least P-1 edges after this one.
  assign defer_now = post_valid_q && (read_next[post_bank_q] || (held_valid_q && held_bank_q == post_bank_q));

  // Hold a deferred write-back for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid_q <= 1'b0;
    else
      held_valid_q <= defer_now;
  end

  always_ff @(posedge clk) begin
    if (defer_now) begin
      held_bank_q <= post_bank_q;
      held_addr_q <= post_addr_q;
      held_data_q <= back_word;
    end
  end

  // Sort the writes by bank
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      write_post[bank] = post_valid_q && !defer_now && post_bank_q == 2'(bank);
      write_held[bank] = held_valid_q && held_bank_q == 2'(bank);
      write_load[bank] = load_valid && load_bank == 2'(bank);
    end
  end

  // Bank pin registers
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 3; bank++) begin
      wen_q[bank] <= write_held[bank] || write_post[bank] || write_load[bank];
      ren_q[bank] <= sched_next && sched_bank_next == 2'(bank);
      men_q[bank] <= write_held[bank] || write_post[bank] || write_load[bank] || (sched_next && sched_bank_next == 2'(bank));

      if (write_held[bank])
        addr_q[bank] <= held_addr_q;
      else if (write_post[bank])
        addr_q[bank] <= post_addr_q;
      else if (sched_next && sched_bank_next == 2'(bank))
        addr_q[bank] <= sched_addr_next;
      else if (write_load[bank])
        addr_q[bank] <= load_addr;
      else
        addr_q[bank] <= preload_addr;

      din_q[bank] <= write_held[bank] ? held_data_q : write_word;
    end
  end

  // First read of a row is enabled straight from the strobe register
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_ren[bank] = ren_q[bank] || (start_now && start_bank == 2'(bank));
      bank_men[bank] = men_q[bank] || (start_now && start_bank == 2'(bank));
      bank_wen[bank] = wen_q[bank];
      bank_addr[bank] = addr_q[bank];
      bank_din[bank] = {4'd0, din_q[bank]};
    end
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

  // Check bank traffic
  assign start_pin_addr = addr_q[start_bank];

  for (genvar bank = 0; bank < 3; bank++) begin : g_check
    a_no_read_write: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(bank_ren[bank] && bank_wen[bank]));
  end

  a_preloaded: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !start_now || (start_pin_addr == start_addr));
  a_load_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(load_valid && (post_valid_q || held_valid_q || sched_next || start_now || start_pending_q)));

  // Check the first read by edge 2 and the write-back by 5 cycles
  a_held_row_starts: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !start_pending_q || start_now);
  a_held_row_clear: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(start_now && start_pending_q && wen_q[start_bank]));
  a_held_write_clear: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(held_valid_q && read_next[held_bank_q]));
  a_single_pending: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(taken_now && start_pending_q));

endmodule
