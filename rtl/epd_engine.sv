// Partial-update engine

module epd_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic [31:0] host_data,
  input  logic        host_valid,
  input  logic        host_last,
  input  logic        host_layer,
  output logic        host_ready,

  input  logic        panel_line_start,
  input  logic        panel_frame_start,
  output logic [79:0] panel_drive,
  output logic [3:0]  panel_valid,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

endmodule
