// Host stream compositor

module compositor (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_accept,
  input  logic [8:0]  load_first,
  input  logic [8:0]  load_last,
  input  logic        overlay_enable,
  output logic        load_open,

  input  logic [31:0] host_data,
  input  logic        host_valid,
  input  logic        host_last,
  input  logic        host_layer,
  output logic        host_ready,

  output logic        group_valid,
  output logic [1:0]  group_slice,
  output logic [1:0]  group_bank,
  output logic [9:0]  group_address,
  output logic [19:0] group_data,
  output logic        stream_error
);

  localparam logic [16:0] LEVEL1 = 17'd16193;
  localparam logic [16:0] LEVEL2 = 17'd32513;
  localparam logic [16:0] LEVEL3 = 17'd48833;

  // Overlay line buffers
  logic        overlay_men [2];
  logic        overlay_wen [2];
  logic [8:0]  overlay_address [2];
  logic [31:0] overlay_din [2];
  logic [31:0] overlay_dout [2];
  logic [31:0] overlay_word [2];

  epd_sram_512x32 u_overlay0 (
    .clk  (clk),
    .men  (overlay_men[0]),
    .wen  (overlay_wen[0]),
    .ren  (1'b1),
    .addr (overlay_address[0]),
    .din  (overlay_din[0]),
    .bm   ({32{1'b1}}),
    .dout (overlay_dout[0])
  );

  epd_sram_512x32 u_overlay1 (
    .clk  (clk),
    .men  (overlay_men[1]),
    .wen  (overlay_wen[1]),
    .ren  (1'b1),
    .addr (overlay_address[1]),
    .din  (overlay_din[1]),
    .bm   ({32{1'b1}}),
    .dout (overlay_dout[1])
  );

  // Input stage
  logic       overlay_on;
  logic [8:0] row;
  logic [8:0] last_row;
  logic [7:0] overlay_count;
  logic [6:0] background_count;
  logic [1:0] setup;
  logic       accept;
  logic       overlay_word_end;
  logic       background_word_end;
  logic       final_word;

  assign accept              = host_valid & host_ready;
  assign overlay_word_end    = overlay_count == 8'd199;
  assign background_word_end = background_count == 7'd99;
  assign final_word          = accept & ~host_layer & background_word_end & row >= last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlay_on       <= 1'b0;
      row              <= 9'd0;
      last_row         <= 9'd0;
      overlay_count    <= 8'd0;
      background_count <= 7'd0;
      setup            <= 2'd0;
      host_ready       <= 1'b0;
      stream_error     <= 1'b0;
    end else begin
      stream_error <= accept & (host_last != (host_layer ? overlay_word_end : background_word_end));

      if (load_accept) begin
        overlay_on       <= overlay_enable;
        row              <= load_first;
        last_row         <= load_last;
        overlay_count    <= 8'd0;
        background_count <= 7'd0;
        setup            <= 2'd1;
        host_ready       <= 1'b0;
      end else begin
        if (setup == 2'd1) begin
          setup <= 2'd2;
        end
        if (setup == 2'd2) begin
          setup      <= 2'd0;
          host_ready <= 1'b1;
        end

        if (accept && host_layer) begin
          overlay_count <= overlay_word_end ? 8'd0 : overlay_count + 8'd1;
        end
        if (accept && !host_layer) begin
          background_count <= background_word_end ? 7'd0 : background_count + 7'd1;
          if (background_word_end) begin
            row <= row + 9'd1;
          end
        end
        if (final_word) begin
          host_ready <= 1'b0;
        end
      end
    end
  end

  // Write overlay words by parity, read both halves for a background word
  always_ff @(posedge clk) begin
    overlay_men[0]     <= accept & (~host_layer | ~overlay_count[0]);
    overlay_men[1]     <= accept & (~host_layer | overlay_count[0]);
    overlay_wen[0]     <= accept & host_layer & ~overlay_count[0];
    overlay_wen[1]     <= accept & host_layer & overlay_count[0];
    overlay_address[0] <= {row[0], host_layer ? {1'b0, overlay_count[7:1]} : {1'b0, background_count}};
    overlay_address[1] <= {row[0], host_layer ? {1'b0, overlay_count[7:1]} : {1'b0, background_count}};
    overlay_din[0]     <= host_data;
    overlay_din[1]     <= host_data;
    overlay_word[0]    <= overlay_dout[0];
    overlay_word[1]    <= overlay_dout[1];
  end

  // Carry the background word alongside the overlay read
  //
  // A new load drops the words behind the last stage. The word about to
  // enter the last stage is still packed, and the packer restarts one edge
  // after load_accept (pack_restart), so that a load opened again during a
  // load writes the same targets as with one blend stage fewer.
  logic        stage_valid [6];
  logic        stage_final [6];
  logic        pack_restart;
  logic [31:0] background [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 6; s++) begin
        stage_valid[s] <= 1'b0;
        stage_final[s] <= 1'b0;
      end
      pack_restart <= 1'b0;
    end else begin
      stage_valid[0] <= accept & ~host_layer & ~load_accept;
      stage_final[0] <= final_word & ~load_accept;
      for (int s = 1; s < 5; s++) begin
        stage_valid[s] <= stage_valid[s-1] & ~load_accept;
        stage_final[s] <= stage_final[s-1] & ~load_accept;
      end
      stage_valid[5] <= stage_valid[4];
      stage_final[5] <= stage_final[4];
      pack_restart   <= load_accept;
    end
  end

  always_ff @(posedge clk) begin
    background[0] <= host_data;
    background[1] <= background[0];
    background[2] <= background[1];
  end

  // Blend as a (o - b) + 255 b, then compare with the level thresholds
  logic [7:0]         alpha [4];
  logic signed [8:0]  difference [4];
  logic [7:0]         base [4];
  logic signed [12:0] product_high [4];
  logic signed [12:0] product_low [4];
  logic [16:0]        base_scaled [4];
  logic [16:0]        blended [4];
  logic [1:0]         target [4];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      alpha[m]      <= overlay_on ? overlay_word[m/2][16*(m%2)+15 -: 8] : 8'd0;
      difference[m] <= $signed({1'b0, overlay_word[m/2][16*(m%2)+7 -: 8]}) - $signed({1'b0, background[2][8*m+7 -: 8]});
      base[m]       <= background[2][8*m+7 -: 8];
    end
  end

  // Split the product at alpha bit 4 and add the parts one stage later. The
  // sum is exact in 17 bits, because a o + (255 - a) b lies between 0 and 65025.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      product_high[m] <= $signed({1'b0, alpha[m][7:4]}) * difference[m];
      product_low[m]  <= $signed({1'b0, alpha[m][3:0]}) * difference[m];
      base_scaled[m]  <= {1'b0, base[m], 8'd0} - {9'd0, base[m]};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      blended[m] <= 17'((19'(product_high[m]) <<< 4) + 19'(product_low[m]) + $signed({2'd0, base_scaled[m]}));
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (blended[m] >= LEVEL3) begin
        target[m] = 2'd3;
      end else if (blended[m] >= LEVEL2) begin
        target[m] = 2'd2;
      end else if (blended[m] >= LEVEL1) begin
        target[m] = 2'd1;
      end else begin
        target[m] = 2'd0;
      end
    end
  end

  // Pack five words into two groups of 10 pixels
  logic [2:0]  pack_phase;
  logic [15:0] pack_buffer;
  logic [7:0]  pixels;
  logic        pack_emit;
  logic [19:0] pack_group;
  logic [8:0]  pack_row;
  logic [3:0]  pack_column;
  logic [1:0]  pack_slice;
  logic [1:0]  pack_bank;
  logic [9:0]  pack_address;
  logic [1:0]  row_bank;
  logic [9:0]  row_address;
  logic [8:0]  first_third;
  logic [9:0]  row_triple;

  assign pixels     = {target[3], target[2], target[1], target[0]};
  assign pack_emit  = stage_valid[5] && (pack_phase == 3'd2 || pack_phase == 3'd4);
  assign pack_group = pack_phase == 3'd2 ? {pixels[3:0], pack_buffer[15:0]} : {pixels, pack_buffer[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_phase  <= 3'd0;
      pack_buffer <= 16'd0;
    end else if (pack_restart) begin
      pack_phase <= 3'd0;
    end else if (stage_valid[5]) begin
      pack_phase <= pack_phase == 3'd4 ? 3'd0 : pack_phase + 3'd1;
      case (pack_phase)
        3'd0:    pack_buffer[7:0]  <= pixels;
        3'd1:    pack_buffer[15:8] <= pixels;
        3'd2:    pack_buffer[3:0]  <= pixels[7:4];
        3'd3:    pack_buffer[11:4] <= pixels;
        default: pack_buffer       <= pack_buffer;
      endcase
    end
  end

  // Keep the state word w = 10 row + column as bank w mod 3 and address
  // w div 3. The first row's base is 3 F + F div 3, with F div 3 taken as
  // (683 F) >> 11, which is exact for F below 512. The base is summed in the
  // two cycles after the restart, before the first word can reach the packer.
  // The load registers hold still there, because the CMD.LOAD transfer
  // waits for its answer.
  logic base_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_due <= 1'b0;
    end else begin
      base_due <= setup == 2'd2 && !load_accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_third  <= 9'd0;
      row_triple   <= 10'd0;
      pack_row     <= 9'd0;
      pack_column  <= 4'd0;
      pack_slice   <= 2'd0;
      pack_bank    <= 2'd0;
      pack_address <= 10'd0;
      row_bank     <= 2'd0;
      row_address  <= 10'd0;
    end else if (pack_restart) begin
      first_third <= 9'((20'(load_first) * 20'd683) >> 11);
      pack_row    <= load_first;
      pack_column <= 4'd0;
      pack_slice  <= 2'd0;
    end else if (setup == 2'd2) begin
      row_triple <= 10'(10'd3 * pack_row);
      row_bank   <= 2'(pack_row - 9'd3 * first_third);
      pack_bank  <= 2'(pack_row - 9'd3 * first_third);
    end else if (base_due) begin
      row_address  <= row_triple + 10'(first_third);
      pack_address <= row_triple + 10'(first_third);
    end else if (pack_emit) begin
      if (pack_column != 4'd9) begin
        pack_column  <= pack_column + 4'd1;
        pack_bank    <= pack_bank == 2'd2 ? 2'd0 : pack_bank + 2'd1;
        pack_address <= pack_bank == 2'd2 ? pack_address + 10'd1 : pack_address;
      end else if (pack_slice != 2'd3) begin
        pack_column  <= 4'd0;
        pack_slice   <= pack_slice + 2'd1;
        pack_bank    <= row_bank;
        pack_address <= row_address;
      end else begin
        pack_column  <= 4'd0;
        pack_slice   <= 2'd0;
        pack_row     <= pack_row + 9'd1;
        row_bank     <= row_bank == 2'd2 ? 2'd0 : row_bank + 2'd1;
        row_address  <= row_bank == 2'd2 ? row_address + 10'd4 : row_address + 10'd3;
        pack_bank    <= row_bank == 2'd2 ? 2'd0 : row_bank + 2'd1;
        pack_address <= row_bank == 2'd2 ? row_address + 10'd4 : row_address + 10'd3;
      end
    end
  end

  // Send each group, and close the load after the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid   <= 1'b0;
      group_slice   <= 2'd0;
      group_bank    <= 2'd0;
      group_address <= 10'd0;
      group_data    <= 20'd0;
      load_open     <= 1'b0;
    end else begin
      group_valid   <= pack_emit & pack_row < 9'd300;
      group_slice   <= pack_slice;
      group_bank    <= pack_bank;
      group_address <= pack_address;
      group_data    <= pack_group;
      if (load_accept) begin
        load_open <= 1'b1;
      end else if (stage_final[5] && !pack_restart) begin
        load_open <= 1'b0;
      end
    end
  end

endmodule
