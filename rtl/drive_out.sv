// Drive code output

module drive_out #(
  parameter int LANES = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 group_valid,
  input  logic [2*LANES-1:0]   code,
  input  logic [LANES-1:0]     driven,
  input  logic [2*LANES-1:0]   code_next,
  input  logic [LANES-1:0]     driven_next,

  output logic [19:0]          drive,
  output logic                 drive_valid,
  output logic                 active
);

  logic [19:0] group_code;
  logic [9:0]  group_driven;

  // With 5 lanes the second half comes straight from the lane logic
  generate
    if (LANES == 10) begin : g_full
      assign group_code = code;
      assign group_driven = driven;
    end else begin : g_half
      assign group_code = {code_next, code};
      assign group_driven = {driven_next, driven};
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive <= 20'd0;
      drive_valid <= 1'b0;
      active <= 1'b0;
    end else begin
      drive <= group_valid ? group_code : 20'd0;
      drive_valid <= group_valid;
      active <= group_valid && (group_driven != 10'd0);
    end
  end

endmodule
