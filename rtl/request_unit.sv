// Command and waveform request decision

module request_unit (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        pclk_reset,
  input  logic        request_wave,
  input  logic        request_write,
  input  logic [2:0]  request_command,
  input  logic [3:0]  request_length,
  output logic        acknowledge,
  output logic        answer_error,
  output logic [31:0] answer_data,

  input  logic        update_busy,
  input  logic        fill_busy,
  input  logic        load_open,
  input  logic [7:0]  overrun_total,
  input  logic [7:0]  frame_error_total,

  output logic        start_accept,
  output logic        fill_accept,
  output logic        load_accept,
  output logic        wave_access,
  input  logic        wave_read_valid,
  input  logic [31:0] wave_read_data
);

  logic command_start;
  logic command_fill;
  logic command_load;
  logic busy;
  logic refused;
  logic waiting;
  logic decide;

  assign command_start = request_command == 3'b001;
  assign command_fill  = request_command == 3'b010;
  assign command_load  = request_command == 3'b100;
  assign busy          = update_busy | fill_busy;
  assign decide        = request & ~pclk_reset & ~acknowledge & ~waiting;

  // Apply the refusal rules
  always_comb begin
    if (request_wave) begin
      refused = busy;
    end else if (command_start) begin
      refused = busy | load_open | request_length == 4'd0;
    end else if (command_fill) begin
      refused = busy | load_open;
    end else if (command_load) begin
      refused = busy;
    end else begin
      refused = 1'b1;
    end
  end

  // Answer once, and hold the answer until the request falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge  <= 1'b0;
      waiting      <= 1'b0;
      start_accept <= 1'b0;
      fill_accept  <= 1'b0;
      load_accept  <= 1'b0;
      wave_access  <= 1'b0;
    end else begin
      start_accept <= 1'b0;
      fill_accept  <= 1'b0;
      load_accept  <= 1'b0;
      wave_access  <= 1'b0;

      if (decide) begin
        if (refused) begin
          acknowledge <= 1'b1;
        end else if (request_wave) begin
          wave_access <= 1'b1;
          waiting     <= ~request_write;
          acknowledge <= request_write;
        end else begin
          acknowledge  <= 1'b1;
          start_accept <= command_start;
          fill_accept  <= command_fill;
          load_accept  <= command_load;
        end
      end

      if (waiting && wave_read_valid) begin
        waiting     <= 1'b0;
        acknowledge <= request & ~pclk_reset;
      end

      if (acknowledge && (!request || pclk_reset)) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Keep the answer out of reset. An acknowledge already in the pclk
  // synchronizer when rst_n arrives is still taken there, and must find the
  // answer that it was raised with.
  always_ff @(posedge clk) begin
    if (decide) begin
      answer_error <= refused;
      if (refused || request_wave) begin
        answer_data <= 32'd0;
      end else begin
        answer_data <= {16'd0, frame_error_total, overrun_total};
      end
    end

    if (waiting && wave_read_valid) begin
      answer_data <= wave_read_data;
    end
  end

endmodule
