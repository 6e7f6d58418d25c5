// Waveform copy

module wave_copy (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         wave_valid,
  input  logic [3:0]   wave_index,
  input  logic [31:0]  wave_data,

  output logic [511:0] wave_table
);

  logic [15:0] entry_clk;

  // Gate each entry on its own write, so the entry flops need no load mux
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [31:0] entry_q;

    epd_clock_gate u_gate (
      .clk         (clk),
      .enable      (wave_valid && (wave_index == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_q <= wave_data;
    end

    assign wave_table[32*entry +: 32] = entry_q;
  end

endmodule
