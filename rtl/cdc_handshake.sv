// Request and acknowledge crossing

module cdc_handshake (
  input  logic pclk,
  input  logic pclk_rst_n,
  input  logic request,
  output logic acknowledge_sync,

  input  logic clk,
  input  logic clk_rst_n,
  input  logic acknowledge,
  output logic request_sync
);

  epd_sync u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  epd_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

endmodule
