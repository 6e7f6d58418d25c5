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
  output logic [399:0]     mask
);

  typedef enum logic [1:0] {
    PHASE_READY,
    PHASE_MERGE,
    PHASE_SORT,
    PHASE_COUNT
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic [8:0] x0;
    logic [8:0] x1;
    logic [8:0] y0;
    logic [8:0] y1;
  } rect_t;

  phase_t     phase;
  rect_t      rects [16];
  logic [3:0] cursor;
  logic       pass_changed;

  // Clip to the panel and drop what covers nothing
  rect_t clipped [16];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      clipped[n].x0    = rect_x0[n];
      clipped[n].x1    = rect_x1[n] > 9'd399 ? 9'd399 : rect_x1[n];
      clipped[n].y0    = rect_y0[n];
      clipped[n].y1    = rect_y1[n] > 9'd299 ? 9'd299 : rect_y1[n];
      clipped[n].valid = rect_enable[n] && clipped[n].x0 <= clipped[n].x1 && clipped[n].y0 <= clipped[n].y1;
    end
  end

  // Compare the cursor rectangle with every other one
  rect_t      current;
  logic [8:0] current_x1_next;
  logic [8:0] current_y1_next;
  logic [15:0] mergeable;
  logic [3:0]  partner;
  logic        partner_found;
  rect_t       merged;

  assign current         = rects[cursor];
  assign current_x1_next = current.x1 + 9'd1;
  assign current_y1_next = current.y1 + 9'd1;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic x0_equal;
      logic x1_equal;
      logic y0_equal;
      logic y1_equal;
      logic contained;
      logic containing;
      logic stacked;
      logic beside;

      x0_equal   = current.x0 == rects[j].x0;
      x1_equal   = current.x1 == rects[j].x1;
      y0_equal   = current.y0 == rects[j].y0;
      y1_equal   = current.y1 == rects[j].y1;
      contained  = current.x0 <= rects[j].x0 && rects[j].x1 <= current.x1 && current.y0 <= rects[j].y0 && rects[j].y1 <= current.y1;
      containing = rects[j].x0 <= current.x0 && current.x1 <= rects[j].x1 && rects[j].y0 <= current.y0 && current.y1 <= rects[j].y1;
      stacked    = x0_equal && x1_equal && rects[j].y0 <= current_y1_next && current.y0 <= rects[j].y1 + 9'd1;
      beside     = y0_equal && y1_equal && rects[j].x0 <= current_x1_next && current.x0 <= rects[j].x1 + 9'd1;
      mergeable[j] = 4'(j) != cursor && current.valid && rects[j].valid && (contained || containing || stacked || beside);
    end
  end

  always_comb begin
    partner = 4'd0;
    for (int j = 15; j >= 0; j--) begin
      if (mergeable[j]) begin
        partner = 4'(j);
      end
    end
  end

  assign partner_found = |mergeable;

  always_comb begin
    merged.valid = 1'b1;
    merged.x0    = current.x0 < rects[partner].x0 ? current.x0 : rects[partner].x0;
    merged.x1    = current.x1 > rects[partner].x1 ? current.x1 : rects[partner].x1;
    merged.y0    = current.y0 < rects[partner].y0 ? current.y0 : rects[partner].y0;
    merged.y1    = current.y1 > rects[partner].y1 ? current.y1 : rects[partner].y1;
  end

  // Find the lowest top row from the cursor on; empty entries sort last
  logic [9:0] sort_key [16];
  logic [9:0] lowest_key;
  logic [3:0] lowest;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      sort_key[n] = n < cursor ? 10'h3ff : {~rects[n].valid, rects[n].y0};
    end
    lowest_key = sort_key[15];
    lowest     = 4'd15;
    for (int n = 14; n >= 0; n--) begin
      if (sort_key[n] <= lowest_key) begin
        lowest_key = sort_key[n];
        lowest     = 4'(n);
      end
    end
  end

  // Merge in passes until nothing changes, then sort one place per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_READY;
      cursor       <= 4'd0;
      pass_changed <= 1'b0;
      rect_count   <= 5'd0;
      for (int n = 0; n < 16; n++) begin
        rects[n] <= '0;
      end
    end else if (start) begin
      phase        <= PHASE_MERGE;
      cursor       <= 4'd0;
      pass_changed <= 1'b0;
      for (int n = 0; n < 16; n++) begin
        rects[n] <= clipped[n];
      end
    end else begin
      case (phase)
        PHASE_MERGE: begin
          if (partner_found) begin
            rects[cursor]        <= merged;
            rects[partner].valid <= 1'b0;
            pass_changed         <= 1'b1;
          end else begin
            cursor <= cursor + 4'd1;
            if (cursor == 4'd15) begin
              pass_changed <= 1'b0;
              if (!pass_changed) begin
                phase <= PHASE_SORT;
              end
            end
          end
        end
        PHASE_SORT: begin
          rects[cursor] <= rects[lowest];
          rects[lowest] <= rects[cursor];
          cursor        <= cursor + 4'd1;
          if (cursor == 4'd15) begin
            phase <= PHASE_COUNT;
          end
        end
        PHASE_COUNT: begin
          rect_count <= 5'd0;
          for (int n = 0; n < 16; n++) begin
            if (rects[n].valid) begin
              rect_count <= 5'(n + 1);
            end
          end
          phase <= PHASE_READY;
        end
        default: begin
        end
      endcase
    end
  end

  assign ready = phase == PHASE_READY && !start;

  // Build the row mask from two rectangles per cycle
  logic [2:0] pair;
  logic [2:0] pair_select;
  rect_t      pair_rect [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair <= 3'd0;
    end else if (mask_begin) begin
      pair <= 3'd1;
    end else if (pair != 3'd0) begin
      pair <= pair + 3'd1;
    end
  end

  assign pair_select  = mask_begin ? 3'd0 : pair;
  assign pair_rect[0] = rects[{pair_select, 1'b0}];
  assign pair_rect[1] = rects[{pair_select, 1'b1}];

  logic [399:0] pair_mask [2];

  for (genvar k = 0; k < 2; k++) begin : g_pair
    logic        covered;
    logic [24:0] block_after_x0;
    logic [24:0] block_at_x0;
    logic [24:0] block_before_x1;
    logic [24:0] block_at_x1;
    logic [15:0] column_from_x0;
    logic [15:0] column_to_x1;

    assign covered = pair_rect[k].valid && pair_rect[k].y0 <= mask_row && mask_row <= pair_rect[k].y1 && phase == PHASE_READY;

    // Split each column into a block of 16 and a place in the block. The
    // end blocks and places give constant compares, which synthesis removes.
    /* verilator lint_off UNSIGNED */
    /* verilator lint_off CMPCONST */
    for (genvar b = 0; b < 25; b++) begin : g_block
      assign block_after_x0[b]  = covered && 5'(b) > pair_rect[k].x0[8:4];
      assign block_at_x0[b]     = covered && 5'(b) == pair_rect[k].x0[8:4];
      assign block_before_x1[b] = 5'(b) < pair_rect[k].x1[8:4];
      assign block_at_x1[b]     = 5'(b) == pair_rect[k].x1[8:4];
    end

    for (genvar l = 0; l < 16; l++) begin : g_place
      assign column_from_x0[l] = 4'(l) >= pair_rect[k].x0[3:0];
      assign column_to_x1[l]   = 4'(l) <= pair_rect[k].x1[3:0];
    end
    /* verilator lint_on CMPCONST */
    /* verilator lint_on UNSIGNED */

    for (genvar c = 0; c < 400; c++) begin : g_column
      assign pair_mask[k][c] = (block_after_x0[c/16] | block_at_x0[c/16] & column_from_x0[c%16]) & (block_before_x1[c/16] | block_at_x1[c/16] & column_to_x1[c%16]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask <= '0;
    end else if (mask_begin) begin
      mask <= pair_mask[0] | pair_mask[1];
    end else if (pair != 3'd0) begin
      mask <= mask | pair_mask[0] | pair_mask[1];
    end
  end

endmodule
