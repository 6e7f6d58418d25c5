// Waveform table

module wave_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic        read_valid,
  output logic [31:0] read_data,

  input  logic        copy_start,
  input  logic [3:0]  copy_band,
  output logic        copy_busy,

  output logic        wave_valid,
  output logic [3:0]  wave_index,
  output logic [31:0] wave_data
);

  logic        wave_men;
  logic        wave_wen;
  logic        wave_ren;
  logic [7:0]  wave_address;
  logic [31:0] wave_din;
  logic [31:0] wave_dout;

  epd_sram_256x32 u_wave (
    .clk  (clk),
    .men  (wave_men),
    .wen  (wave_wen),
    .ren  (wave_ren),
    .addr (wave_address),
    .din  (wave_din),
    .bm   ({32{1'b1}}),
    .dout (wave_dout)
  );

  logic       copying;
  logic [3:0] copy_band_held;
  logic [3:0] copy_index;
  logic [2:0] read_stage;
  logic [2:0] copy_stage;
  logic [3:0] index_stage [3];

  // Drive the macro pins from registers without reset
  always_ff @(posedge clk) begin
    wave_men     <= access | copying;
    wave_wen     <= access & access_write;
    wave_ren     <= ~(access & access_write);
    wave_address <= copying ? {copy_band_held, copy_index} : access_address;
    // Load the write data only on an access, which follows the synchronized
    // request, so that the held pclk data is never sampled while it changes.
    if (access)
      wave_din <= access_data;
    read_data    <= wave_dout;
  end

  // Walk the 16 entries of the band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying        <= 1'b0;
      copy_band_held <= 4'd0;
      copy_index     <= 4'd0;
    end else if (copy_start) begin
      copying        <= 1'b1;
      copy_band_held <= copy_band;
      copy_index     <= 4'd0;
    end else if (copying) begin
      copy_index <= copy_index + 4'd1;
      copying    <= copy_index != 4'd15;
    end
  end

  // Track reads through the macro and its output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage     <= 3'd0;
      copy_stage     <= 3'd0;
      index_stage[0] <= 4'd0;
      index_stage[1] <= 4'd0;
      index_stage[2] <= 4'd0;
    end else begin
      read_stage     <= {read_stage[1:0], access & ~access_write};
      copy_stage     <= {copy_stage[1:0], copying};
      index_stage[0] <= copy_index;
      index_stage[1] <= index_stage[0];
      index_stage[2] <= index_stage[1];
    end
  end

  assign read_valid = read_stage[2];
  assign copy_busy  = copying | (|copy_stage) | wave_valid;

  // Send each entry to the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_valid <= 1'b0;
      wave_index <= 4'd0;
      wave_data  <= 32'd0;
    end else begin
      wave_valid <= copy_stage[2];
      wave_index <= index_stage[2];
      wave_data  <= read_data;
    end
  end

endmodule
