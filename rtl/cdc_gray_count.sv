// Event count crossing in Gray code

module cdc_gray_count #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             clk_rst_n,
  input  logic [2:0]       increment,
  output logic [WIDTH-1:0] total,

  input  logic             pclk,
  input  logic             pclk_rst_n,
  output logic [WIDTH-1:0] gray_sync
);

  logic [WIDTH-1:0] shown;
  logic [WIDTH-1:0] shown_next;
  logic [WIDTH-1:0] gray;
  logic [2:0]       pace;

  assign shown_next = shown + 1'b1;

  // Count events in clk
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      total <= '0;
    end else begin
      total <= total + WIDTH'(increment);
    end
  end

  // Step the crossing copy at most once every 8 clk cycles, so that pclk
  // sees every Gray step even when events come in bursts.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      pace  <= 3'd0;
      shown <= '0;
      gray  <= '0;
    end else begin
      pace <= pace + 3'd1;
      if (pace == 3'd0 && shown != total) begin
        shown <= shown_next;
        gray  <= shown_next ^ (shown_next >> 1);
      end
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_sync
    epd_sync u_sync (
      .clk   (pclk),
      .rst_n (pclk_rst_n),
      .d     (gray[i]),
      .q     (gray_sync[i])
    );
  end

endmodule
