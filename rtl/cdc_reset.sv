// Reset crossing between clk and pclk

module cdc_reset (
  input  logic clk,
  input  logic clk_rst_n,
  input  logic pclk,
  input  logic pclk_rst_n,
  output logic clk_reset_in_pclk,
  output logic pclk_reset_in_clk,
  output logic clk_fresh_in_pclk
);

  logic clk_reset_flag;
  logic pclk_reset_flag;

  // Flag each domain while its reset is asserted
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clk_reset_flag <= 1'b1;
    end else begin
      clk_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pclk_reset_flag <= 1'b1;
    end else begin
      pclk_reset_flag <= 1'b0;
    end
  end

  // The pclk copy resets to 0 so that a transfer in the first pclk cycle
  // after apb_presetn is not refused. A real clk reset shows two edges later.
  epd_sync #(
    .RESET_VALUE (1'b0)
  ) u_clk_reset_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (clk_reset_flag),
    .q     (clk_reset_in_pclk)
  );

  epd_sync #(
    .RESET_VALUE (1'b1)
  ) u_pclk_reset_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (pclk_reset_flag),
    .q     (pclk_reset_in_clk)
  );

  // Hold a flag from each clk reset until pclk has seen it
  // After resets that end together, the flag above can clear before pclk
  // leaves its own reset, so pclk would never learn that the clk totals
  // restarted. This flag waits for the answer from pclk.
  logic clk_fresh;
  logic fresh_seen_in_clk;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clk_fresh <= 1'b1;
    end else if (fresh_seen_in_clk) begin
      clk_fresh <= 1'b0;
    end
  end

  epd_sync #(
    .RESET_VALUE (1'b0)
  ) u_clk_fresh_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (clk_fresh),
    .q     (clk_fresh_in_pclk)
  );

  epd_sync #(
    .RESET_VALUE (1'b0)
  ) u_fresh_seen_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (clk_fresh_in_pclk),
    .q     (fresh_seen_in_clk)
  );

endmodule
