// Slice strobe handling

module slice_strobe #(
  parameter int LANES = 10
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       line_start,
  input  logic       frame_start,
  input  logic       row_read,

  output logic       taken_now,
  output logic       strobe_now,

  output logic [1:0] row_bank,
  output logic [9:0] row_addr,
  output logic [9:0] row_word,
  output logic [2:0] row_offset,

  output logic [9:0] next_addr,
  output logic [9:0] next_word,
  output logic [2:0] next_offset,

  output logic       line_taken,
  output logic       line_early,
  output logic       frame_early
);

  localparam int PERIOD = 100 / LANES;
  localparam int GAP_MAX = PERIOD + 1;

  logic       line_q;
  logic       frame_q;
  logic       row_read_q;
  logic [4:0] line_gap_q;
  logic [4:0] frame_gap_q;
  logic       line_on_time;
  logic       frame_on_time;

  logic [1:0] base_bank;
  logic [9:0] base_addr;
  logic [9:0] base_word;
  logic [2:0] base_offset;
  logic [1:0] next_bank;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= 1'b0;
      frame_q <= 1'b0;
      row_read_q <= 1'b0;
    end else begin
      line_q <= line_start;
      frame_q <= frame_start;
      row_read_q <= row_read;
    end
  end

  // Count edges since each strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_gap_q <= 5'(GAP_MAX);
      frame_gap_q <= 5'(GAP_MAX);
    end else begin
      if (line_q)
        line_gap_q <= 5'd1;
      else if (line_gap_q != 5'(GAP_MAX))
        line_gap_q <= line_gap_q + 5'd1;

      if (frame_q)
        frame_gap_q <= 5'd1;
      else if (frame_gap_q != 5'(GAP_MAX))
        frame_gap_q <= frame_gap_q + 5'd1;
    end
  end

  // The panel rules count from the top's sampling edges, and frame_start reaches
  // this register one edge after the top sampled the pin, while line_start does not.
  // A line strobe is therefore on time when the slice saw the last line at least P
  // edges and the last frame at least P-1 edges before, and a frame seen at this
  // same edge was a pin strobe one edge earlier, so it makes the line early. A frame
  // strobe is on time when the last line came at least P+1 edges before it, and a
  // line seen at this same edge was a pin strobe one cycle after the frame, so it
  // counts after the frame.
  assign line_on_time = (line_gap_q >= 5'(PERIOD)) && !frame_q && (frame_gap_q >= 5'(PERIOD - 1));
  assign frame_on_time = line_gap_q >= 5'(PERIOD + 1);

  assign taken_now = line_q && line_on_time && row_read_q;
  assign strobe_now = line_q || frame_q;

  // Classify strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_taken <= 1'b0;
      line_early <= 1'b0;
      frame_early <= 1'b0;
    end else begin
      line_taken <= taken_now;
      line_early <= line_q && !line_on_time;
      frame_early <= frame_q && !frame_on_time;
    end
  end

  // Select row 0 on a frame strobe
  always_comb begin
    base_bank = frame_q ? 2'd0 : row_bank;
    base_addr = frame_q ? 10'd0 : row_addr;
    base_word = frame_q ? 10'd0 : row_word;
    base_offset = frame_q ? 3'd0 : row_offset;
  end

  // Step to the next row on a line strobe
  always_comb begin
    next_bank = base_bank;
    next_addr = base_addr;
    next_word = base_word;
    next_offset = base_offset;
    if (line_q) begin
      next_bank = (base_bank == 2'd2) ? 2'd0 : base_bank + 2'd1;
      next_addr = base_addr + ((base_bank == 2'd2) ? 10'd4 : 10'd3);
      next_word = base_word + ((base_offset == 3'd7) ? 10'd4 : 10'd3);
      next_offset = base_offset + 3'd1;
    end
  end

  // Hold the row the next strobe takes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_bank <= 2'd0;
      row_addr <= 10'd0;
      row_word <= 10'd0;
      row_offset <= 3'd0;
    end else begin
      row_bank <= next_bank;
      row_addr <= next_addr;
      row_word <= next_word;
      row_offset <= next_offset;
    end
  end

endmodule
