// Pixel lane

module pixel_lane (
  input  logic         clk,

  input  logic [5:0]   state,
  input  logic [1:0]   gray,
  input  logic         mask,
  input  logic         arm,
  input  logic         force_arm,
  input  logic [3:0]   wave_length,
  input  logic [511:0] wave_table,

  output logic [5:0]   state_next,
  output logic [1:0]   code_next,
  output logic         driven_next,

  output logic [5:0]   state_q,
  output logic [1:0]   code_q,
  output logic         driven_q,
  output logic         finished_q
);

  logic [1:0]  target;
  logic [3:0]  phase;
  logic        armed;
  logic [3:0]  drive_phase;
  logic [31:0] entry_row [15];
  logic [1:0]  gray_column [15][4];
  logic [1:0]  entry_code [15];
  logic [1:0]  phase_code [16];
  logic        finished_next;
  logic [3:0]  phase_next;

  assign target = state[1:0];
  assign phase = state[5:2];

  // Arm under the row mask
  assign armed = mask && (force_arm || (target != gray));

  // An arming read starts the pixel at phase 1 whatever it held
  assign drive_phase = arm ? {3'd0, armed} : phase;
  assign driven_next = drive_phase != 4'd0;

  // Select each entry's code by gray first, because gray comes straight from a
  // register and target only after the bank select. Entry 15 is never driven.
  // Each entry's 32 bits are taken out by a constant select first, so that the
  // select by gray spans those 32 bits and not the whole table.
  always_comb begin
    for (int entry = 0; entry < 15; entry++) begin
      entry_row[entry] = wave_table[32*entry +: 32];
      for (int to = 0; to < 4; to++)
        gray_column[entry][to] = entry_row[entry][2*(4*gray + to) +: 2];
      entry_code[entry] = gray_column[entry][target];
    end
  end

  // Index by the stored phase, with phase 0 giving code 00
  always_comb begin
    phase_code[0] = 2'b00;
    for (int stored = 1; stored < 16; stored++)
      phase_code[stored] = entry_code[stored - 1];
  end

  // Take the arming code from entry 0 at the end, where arm and armed settle
  assign code_next = arm ? (armed ? entry_code[0] : 2'b00) : phase_code[phase];

  // Advance the phase, back to 0 after the last one
  assign finished_next = driven_next && (drive_phase == wave_length);
  assign phase_next = (!driven_next || finished_next) ? 4'd0 : drive_phase + 4'd1;
  assign state_next = {phase_next, target};

  always_ff @(posedge clk) begin
    state_q <= state_next;
    code_q <= code_next;
    driven_q <= driven_next;
    finished_q <= finished_next;
  end

endmodule
