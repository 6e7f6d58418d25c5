// Dirty rectangle unit

module rect_unit (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [15:0]      rect_enable,
  input  logic [15:0][8:0] rect_x0,
  input  logic [15:0][8:0] rect_x1,
  input  logic [15:0][8:0] rect_y0,
  input  logic [15:0][8:0] rect_y1,
  output logic             ready,
  output logic [4:0]       rect_count,

  input  logic             mask_begin,
  input  logic [8:0]       mask_row,
  input  logic             mask_restart,
  input  logic             mask_advance,
  output logic [399:0]     mask
);

  localparam int HEAD   = 15;
  localparam int MIDDLE = 7;

  typedef enum logic [2:0] {
    PHASE_READY,
    PHASE_LOAD,
    PHASE_MERGE,
    PHASE_SORT,
    PHASE_SETTLE
  } phase_t;

  typedef struct packed {
    logic [8:0] x0;
    logic [8:0] x1;
    logic [8:0] y0;
    logic [8:0] y1;
  } rect_t;

  phase_t phase;

  // Ring of 16 slots. Every shift moves slot k-1 into slot k and slot 15
  // into slot 0. The merge compares and the mask reads both look at slots 15
  // and 7, so eight shifts pass every slot by one of them.
  rect_t       slot [16];
  logic [15:0] slot_valid;
  logic [15:0] slot_done;
  logic [15:0] slot_shift;
  logic [15:0] slot_insert;
  logic [15:0] slot_kill;
  rect_t       insert_rect;
  logic        insert_valid;

  // Current rectangle of the merge
  rect_t      current;
  logic       current_valid;
  logic [2:0] lap;
  logic       home_middle;

  // Clip the rectangles at the two read points
  rect_t      point [2];
  logic [1:0] point_valid;
  logic [1:0] point_pending;
  logic [1:0] point_filled;

  for (genvar p = 0; p < 2; p++) begin : g_point
    localparam int SLOT = p == 0 ? HEAD : MIDDLE;

    assign point[p].x0 = slot[SLOT].x0;
    assign point[p].x1 = slot[SLOT].x1 > 9'd399 ? 9'd399 : slot[SLOT].x1;
    assign point[p].y0 = slot[SLOT].y0;
    assign point[p].y1 = slot[SLOT].y1 > 9'd299 ? 9'd299 : slot[SLOT].y1;

    assign point_valid[p]   = slot_valid[SLOT];
    assign point_pending[p] = slot_valid[SLOT] & ~slot_done[SLOT];
    assign point_filled[p]  = point[p].x0 <= point[p].x1 && point[p].y0 <= point[p].y1;
  end

  // Test each read point against the current rectangle
  logic [9:0] current_x1_next;
  logic [9:0] current_y1_next;
  logic [8:0] current_x0_previous;
  logic [8:0] current_y0_previous;
  logic [1:0] match;
  rect_t      union_rect [2];

  // Floor the decrements at 0, where every start touches
  assign current_x1_next     = {1'b0, current.x1} + 10'd1;
  assign current_y1_next     = {1'b0, current.y1} + 10'd1;
  assign current_x0_previous = current.x0 == 9'd0 ? 9'd0 : current.x0 - 9'd1;
  assign current_y0_previous = current.y0 == 9'd0 ? 9'd0 : current.y0 - 9'd1;

  for (genvar p = 0; p < 2; p++) begin : g_match
    logic x0_below;
    logic x0_above;
    logic x1_below;
    logic x1_above;
    logic y0_below;
    logic y0_above;
    logic y1_below;
    logic y1_above;
    logic contained;
    logic containing;
    logic stacked;
    logic beside;

    assign x0_below = current.x0 <= point[p].x0;
    assign x0_above = point[p].x0 <= current.x0;
    assign x1_below = current.x1 <= point[p].x1;
    assign x1_above = point[p].x1 <= current.x1;
    assign y0_below = current.y0 <= point[p].y0;
    assign y0_above = point[p].y0 <= current.y0;
    assign y1_below = current.y1 <= point[p].y1;
    assign y1_above = point[p].y1 <= current.y1;

    assign contained  = x0_below & x1_above & y0_below & y1_above;
    assign containing = x0_above & x1_below & y0_above & y1_below;
    assign stacked    = x0_below & x0_above & x1_below & x1_above &
                        {1'b0, point[p].y0} <= current_y1_next && current_y0_previous <= point[p].y1;
    assign beside     = y0_below & y0_above & y1_below & y1_above &
                        {1'b0, point[p].x0} <= current_x1_next && current_x0_previous <= point[p].x1;

    assign match[p] = current_valid & point_valid[p] & point_filled[p] & (contained | containing | stacked | beside);

    assign union_rect[p].x0 = x0_below ? current.x0 : point[p].x0;
    assign union_rect[p].x1 = x1_above ? current.x1 : point[p].x1;
    assign union_rect[p].y0 = y0_below ? current.y0 : point[p].y0;
    assign union_rect[p].y1 = y1_above ? current.y1 : point[p].y1;
  end

  // Decide the merge step. A pull or a merge starts a lap of 8 cycles, and a
  // free current rectangle waits at most 7 cycles for a pending one. With at
  // most 16 pulls and 15 merges the merge ends within 16 x 7 + 31 x 8 + 1 =
  // 361 cycles. The load cycle comes before it, and the sort (16 cycles) and
  // the settle cycle after it, so ready rises at the latest 1 + 361 + 16 + 1 =
  // 379 cycles after start and the sequencer leaves preparation at 380.
  logic       any_pending;
  logic       lap_done;
  logic       put_back;
  logic       put_back_middle;
  logic [1:0] pull;
  logic [1:0] discard;
  logic [1:0] absorb;

  assign any_pending     = |(slot_valid & ~slot_done);
  assign lap_done        = current_valid && !(|match) && lap == 3'd7;
  assign put_back        = phase == PHASE_MERGE && lap_done;
  assign put_back_middle = ~home_middle;

  always_comb begin
    pull    = 2'b00;
    discard = 2'b00;
    absorb  = 2'b00;
    if (phase == PHASE_MERGE) begin
      discard = point_pending & ~point_filled;

      // A lap that ends at the head puts the rectangle back in the middle
      // slot and can take the head rectangle at once, and the other way round
      if (match[0]) begin
        absorb[0] = 1'b1;
      end else if (match[1]) begin
        absorb[1] = 1'b1;
      end else if (!current_valid || lap_done) begin
        if (point_pending[0] && point_filled[0]) begin
          pull[0] = 1'b1;
        end else if (point_pending[1] && point_filled[1]) begin
          pull[1] = 1'b1;
        end
      end
    end
  end

  // Insert the head rectangle in key order during the sort
  logic [4:0]  sorted;
  logic [4:0]  survivors;
  logic [9:0]  head_key;
  logic [15:0] above;

  assign head_key = {~slot_valid[HEAD], slot[HEAD].y0};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      above[k] = 5'(k) >= sorted || {~slot_valid[k], slot[k].y0} > head_key;
    end
  end

  // Mask reads shift the ring once per cycle
  logic [2:0] pair;
  logic       mask_cycle;

  assign mask_cycle = mask_begin || pair != 3'd0;

  // Route the ring moves
  always_comb begin
    slot_shift   = '0;
    slot_insert  = '0;
    slot_kill    = '0;
    insert_rect  = current;
    insert_valid = 1'b1;
    case (phase)
      PHASE_MERGE: begin
        slot_shift             = '1;
        slot_kill[0]           = pull[0] | discard[0] | absorb[0];
        slot_kill[MIDDLE + 1]  = pull[1] | discard[1] | absorb[1];
        slot_insert[0]         = put_back & ~put_back_middle;
        slot_insert[MIDDLE + 1] = put_back & put_back_middle;
      end
      PHASE_SORT: begin
        insert_rect  = slot[HEAD];
        insert_valid = slot_valid[HEAD];
        slot_shift   = above;
        slot_insert  = above & ~{above[14:0], 1'b0};
      end
      PHASE_READY: begin
        slot_shift = {16{mask_cycle}};
      end
      default: begin
      end
    endcase
  end

  // Load the coordinates one cycle after start, from a register of their
  // own, to keep the start fanout off the slot inputs. The rectangle
  // registers cannot change in that cycle, because the CMD.START transfer
  // still waits for its answer, and they have no reset.
  logic start_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_load <= 1'b0;
    end else begin
      start_load <= start;
    end
  end

  rect_t       slot_next [16];
  logic [15:0] slot_valid_next;
  logic [15:0] slot_done_next;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      slot_next[k]       = slot[k];
      slot_valid_next[k] = slot_valid[k];
      slot_done_next[k]  = slot_done[k];

      if (start_load) begin
        slot_next[k] = '{x0: rect_x0[k], x1: rect_x1[k], y0: rect_y0[k], y1: rect_y1[k]};
      end else if (slot_insert[k]) begin
        slot_next[k] = insert_rect;
      end else if (slot_shift[k]) begin
        slot_next[k] = slot[(k + 15) % 16];
      end

      if (start) begin
        slot_valid_next[k] = rect_enable[k];
        slot_done_next[k]  = 1'b0;
      end else if (slot_insert[k]) begin
        slot_valid_next[k] = insert_valid;
        slot_done_next[k]  = 1'b1;
      end else if (slot_shift[k]) begin
        slot_valid_next[k] = slot_valid[(k + 15) % 16] & ~slot_kill[k];
        slot_done_next[k]  = slot_done[(k + 15) % 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        slot[k] <= '0;
      end
      slot_valid <= '0;
      slot_done  <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        slot[k] <= slot_next[k];
      end
      slot_valid <= slot_valid_next;
      slot_done  <= slot_done_next;
    end
  end

  // Run the merge, then the sort
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_READY;
      current       <= '0;
      current_valid <= 1'b0;
      lap           <= 3'd0;
      home_middle   <= 1'b0;
      sorted        <= 5'd0;
      survivors     <= 5'd0;
      rect_count    <= 5'd0;
    end else if (start) begin
      phase         <= PHASE_LOAD;
      current_valid <= 1'b0;
      lap           <= 3'd0;
      sorted        <= 5'd0;
      survivors     <= 5'd0;
    end else begin
      case (phase)
        PHASE_LOAD: begin
          phase <= PHASE_MERGE;
        end
        PHASE_MERGE: begin
          if (|absorb) begin
            current     <= absorb[0] ? union_rect[0] : union_rect[1];
            lap         <= 3'd0;
            home_middle <= absorb[1];
          end else if (|pull) begin
            current       <= pull[0] ? point[0] : point[1];
            current_valid <= 1'b1;
            lap           <= 3'd0;
            home_middle   <= pull[1];
          end else if (lap_done) begin
            current_valid <= 1'b0;
          end else if (current_valid) begin
            lap <= lap + 3'd1;
          end

          if (!current_valid && !any_pending) begin
            phase <= PHASE_SORT;
          end
        end
        PHASE_SORT: begin
          sorted <= sorted + 5'd1;
          if (sorted == 5'd15) begin
            phase <= PHASE_SETTLE;
          end
        end
        PHASE_SETTLE: begin
          phase <= PHASE_READY;
        end
        default: begin
        end
      endcase

      // Count the rectangles left
      if (phase == PHASE_SORT) begin
        survivors <= survivors + 5'(slot_valid[HEAD]);
        if (sorted == 5'd15) begin
          rect_count <= survivors + 5'(slot_valid[HEAD]);
        end
      end
    end
  end

  assign ready = phase == PHASE_READY && !start;

  // Step through eight pairs after each strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 3'd0;
    end else if (mask_begin) begin
      pair <= 3'd1;
    end else if (pair != 3'd0) begin
      pair <= pair + 3'd1;
    end
  end

  // Decode the columns of the rectangles that reach the read points at the
  // next edge. Registering the decode leaves two multiplexers and the row
  // test for each column in the mask cycle itself.
  //
  // The decode is only used in PHASE_READY, where the ring either holds or
  // moves one place, so it takes the arriving rectangle from the slot
  // registers instead of slot_next and keeps the merge and sort logic out of
  // its path. The settle cycle holds the ring, so the first ready cycle is
  // decoded right too.
  logic         ring_moves;
  logic [399:0] pair_mask [2];

  assign ring_moves = phase == PHASE_READY && mask_cycle;

  for (genvar p = 0; p < 2; p++) begin : g_decode
    localparam int SLOT = p == 0 ? HEAD : MIDDLE;

    rect_t       arriving;
    logic [8:0]  next_x0;
    logic [8:0]  next_x1;
    logic        one_group;
    logic [24:0] at_first;
    logic [24:0] at_last;
    logic [24:0] between;
    logic [15:0] first_pattern;
    logic [15:0] last_pattern;
    logic        covered;
    logic [24:0] between_covered;
    logic [15:0] first_covered;
    logic [15:0] last_covered;
    logic [8:0]  next_y0;
    logic [8:0]  next_y1;
    logic [9:0]  row_after;
    logic        same_hit;
    logic        after_hit;
    logic        zero_hit;
    logic        row_hit;

    assign arriving  = ring_moves ? slot[SLOT - 1] : slot[SLOT];
    assign next_x0   = arriving.x0;
    assign next_x1   = arriving.x1;
    assign one_group = next_x0[8:4] == next_x1[8:4];

    // Test the rectangle against the three rows the next cycle can ask for. The
    // row a cycle asks for is the one the sequencer counts to at that cycle's edge,
    // which is too late to compare against and then spread over 400 columns.
    assign next_y0   = arriving.y0;
    assign next_y1   = arriving.y1;
    assign row_after = {1'b0, mask_row} + 10'd1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        same_hit  <= 1'b1;
        after_hit <= 1'b0;
        zero_hit  <= 1'b1;
      end else begin
        same_hit  <= next_y0 <= mask_row && mask_row <= next_y1;
        after_hit <= {1'b0, next_y0} <= row_after && row_after <= {1'b0, next_y1};
        zero_hit  <= next_y0 == 9'd0;
      end
    end

    assign row_hit = mask_restart ? zero_hit : mask_advance ? after_hit : same_hit;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        at_first      <= '0;
        at_last       <= '0;
        between       <= '0;
        first_pattern <= '0;
        last_pattern  <= '0;
      end else begin
        for (int h = 0; h < 25; h++) begin
          at_first[h] <= 5'(h) == next_x0[8:4];
          at_last[h]  <= 5'(h) == next_x1[8:4];
          between[h]  <= 5'(h) > next_x0[8:4] && 5'(h) < next_x1[8:4];
        end
        for (int l = 0; l < 16; l++) begin
          first_pattern[l] <= 4'(l) >= next_x0[3:0] && (!one_group || 4'(l) <= next_x1[3:0]);
          last_pattern[l]  <= 4'(l) <= next_x1[3:0];
        end
      end
    end

    assign covered         = phase == PHASE_READY && mask_cycle && slot_valid[SLOT] && row_hit;
    assign between_covered = between & {25{covered}};
    assign first_covered   = first_pattern & {16{covered}};
    assign last_covered    = last_pattern & {16{covered}};

    for (genvar c = 0; c < 400; c++) begin : g_column
      assign pair_mask[p][c] = at_first[c / 16] ? first_covered[c % 16] :
                               at_last[c / 16]  ? last_covered[c % 16]  : between_covered[c / 16];
    end
  end

  // Accumulate per column. A column flop is written only when the column is
  // covered or a new row begins, which keeps the OR out of its data path.
  logic [399:0] row_mask;

  assign row_mask = pair_mask[0] | pair_mask[1];

  for (genvar c = 0; c < 400; c++) begin : g_accumulate
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask[c] <= 1'b0;
      end else if (mask_begin || row_mask[c]) begin
        mask[c] <= row_mask[c];
      end
    end
  end

endmodule
