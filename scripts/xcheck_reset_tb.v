// Four-state reset testbench

`timescale 1ns/10ps

module xcheck_reset_tb;

  localparam real CLK_HALF = 5.0;
  localparam real PCLK_HALF = 20.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer CHECK_CYCLES = 64;

  reg         clk = 1'b0;
  reg         apb_pclk = 1'b0;
  reg         rst_n = 1'bx;
  reg         apb_presetn = 1'bx;
  reg         apb_psel = 1'bx;
  reg         apb_penable = 1'bx;
  reg         apb_pwrite = 1'bx;
  reg  [11:0] apb_paddr = 12'hxxx;
  reg  [31:0] apb_pwdata = 32'hxxxxxxxx;
  reg  [31:0] host_data = 32'hxxxxxxxx;
  reg         host_valid = 1'bx;
  reg         host_last = 1'bx;
  reg         host_layer = 1'bx;
  reg         panel_line_start = 1'bx;
  reg         panel_frame_start = 1'bx;
  reg         scan_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [10:0] scan_in = 11'd0;

  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire        host_ready;
  wire [79:0] panel_drive;
  wire [3:0]  panel_valid;
  wire [10:0] scan_out;

  epd_engine u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .host_data         (host_data),
    .host_valid        (host_valid),
    .host_last         (host_last),
    .host_layer        (host_layer),
    .host_ready        (host_ready),
    .panel_line_start  (panel_line_start),
    .panel_frame_start (panel_frame_start),
    .panel_drive       (panel_drive),
    .panel_valid       (panel_valid),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Clocks, pclk offset so that no edges line up
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #3.0;
    forever #(PCLK_HALF) apb_pclk = ~apb_pclk;
  end

  integer checks = 0;
  integer failures = 0;

  task check_output(input [8*16-1:0] name, input [79:0] value, input integer width, input integer cycle);
    integer bit_index;
    reg bad;
    begin
      bad = 1'b0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
          bad = 1'b1;
        end
      end
      checks = checks + 1;
      if (bad) begin
        failures = failures + 1;
        if (failures <= 40) begin
          $display("XCHECK unknown %0s at cycle %0d: %h", name, cycle, value & ((80'd1 << width) - 80'd1));
        end
      end
    end
  endtask

  integer cycle;
  integer clk_edges;
  integer pclk_edges;

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // Assert both resets after an unknown start
    #2.0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    host_valid = 1'b0;
    panel_line_start = 1'b0;
    panel_frame_start = 1'b0;
    $display("XCHECK reset asserted at %0t", $time);

    // Hold them for the minimum length in both clocks
    clk_edges = 0;
    pclk_edges = 0;
    fork
      repeat (RESET_CYCLES) @(posedge clk) clk_edges = clk_edges + 1;
      repeat (RESET_CYCLES) @(posedge apb_pclk) pclk_edges = pclk_edges + 1;
    join
    #1.0;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("XCHECK reset released at %0t after %0d clk and %0d pclk edges", $time, clk_edges, pclk_edges);

    // Wait until both domains leave reset
    repeat (3) @(posedge clk);
    repeat (2) @(posedge apb_pclk);

    // Sample every output between clk edges
    for (cycle = 0; cycle < CHECK_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      check_output("apb_pready", apb_pready, 1, cycle);
      check_output("apb_pslverr", apb_pslverr, 1, cycle);
      check_output("irq", irq, 1, cycle);
      check_output("host_ready", host_ready, 1, cycle);
      check_output("panel_valid", panel_valid, 4, cycle);
      check_output("panel_drive", panel_drive, 80, cycle);
      check_output("apb_prdata", apb_prdata, 32, cycle);
    end
    $display("XCHECK DONE checks=%0d failures=%0d", checks, failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("XCHECK TIMEOUT");
    $finish;
  end

endmodule
