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
  logic [3:0]  entry_index;
  logic [31:0] entry;
  logic [3:0]  code_index;
  logic        finished_next;
  logic [3:0]  phase_next;

  assign target = state[1:0];
  assign phase = state[5:2];

  // Arm under the row mask
  assign armed = mask && (force_arm || (target != gray));

  // An arming read starts the pixel at phase 1 whatever it held
  assign drive_phase = arm ? {3'd0, armed} : phase;
  assign driven_next = drive_phase != 4'd0;

  // Look up the drive code
  assign entry_index = drive_phase - 4'd1;
  assign entry = wave_table[32*entry_index +: 32];
  assign code_index = {gray, target};
  assign code_next = driven_next ? entry[2*code_index +: 2] : 2'b00;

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
