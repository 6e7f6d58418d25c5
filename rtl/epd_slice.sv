// Update slice

module epd_slice #(
  parameter int LANES = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        line_start,
  input  logic        frame_start,

  input  logic        row_read,
  input  logic        row_arm,
  input  logic [99:0] row_mask,

  input  logic        force_arm,
  input  logic [3:0]  wave_length,

  input  logic        wave_valid,
  input  logic [3:0]  wave_index,
  input  logic [31:0] wave_data,

  input  logic        load_valid,
  input  logic [1:0]  load_bank,
  input  logic [9:0]  load_addr,
  input  logic [19:0] load_data,

  input  logic        fill_start,
  input  logic [1:0]  fill_gray,
  output logic        fill_busy,

  output logic [19:0] drive,
  output logic        drive_valid,

  output logic        line_taken,
  output logic        line_early,
  output logic        frame_early,
  output logic        active
);

endmodule
