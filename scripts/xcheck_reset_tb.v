// Four-state reset testbench

`timescale 1ns/10ps

module xcheck_reset_tb;

  localparam real CLK_HALF = 5.0;
  localparam real PCLK_HALF = 20.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer CHECK_CYCLES = 64;
  localparam integer READY_CYCLES = 32;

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

  task automatic check_output(input [8*16-1:0] name, input [79:0] value, input integer width, input integer cycle);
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
  reg [8*16-1:0] order;
  reg pclk_checking = 1'b0;
  reg [31:0] read_data;
  reg read_error;

  // Hold one reset for the minimum length in both clocks
  task hold_reset;
    begin
      clk_edges = 0;
      pclk_edges = 0;
      fork
        repeat (RESET_CYCLES) @(posedge clk) clk_edges = clk_edges + 1;
        repeat (RESET_CYCLES) @(posedge apb_pclk) pclk_edges = pclk_edges + 1;
      join
      #1.0;
    end
  endtask

  // One APB transfer: setup and access phases, driven 1 ns after a rising
  // pclk edge; pready and the answer are read at falling edges, where the
  // value that the next rising edge takes is stable
  task apb_transfer(input write, input [11:0] address, input [31:0] data, output [31:0] rdata, output error);
    integer waits;
    begin
      @(posedge apb_pclk);
      #1.0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge apb_pclk);
      #1.0;
      apb_penable = 1'b1;
      waits = 0;
      @(negedge apb_pclk);
      while (apb_pready !== 1'b1 && waits < READY_CYCLES) begin
        waits = waits + 1;
        @(negedge apb_pclk);
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      if (apb_pready !== 1'b1) begin
        failures = failures + 1;
        $display("XCHECK no apb_pready within %0d cycles of the transfer to %h at %0t", READY_CYCLES, address, $time);
      end
      @(posedge apb_pclk);
      #1.0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // Every pclk output at every falling pclk edge once both resets have acted
  always @(negedge apb_pclk) begin
    if (pclk_checking) begin
      check_output("apb_pready", apb_pready, 1, pclk_edges);
      check_output("apb_pslverr", apb_pslverr, 1, pclk_edges);
      check_output("apb_prdata", apb_prdata, 32, pclk_edges);
      check_output("irq", irq, 1, pclk_edges);
      pclk_edges = pclk_edges + 1;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end

    // From an unknown start, assert the resets in the order named: both
    // together, rst_n pulsed and released before apb_presetn is first
    // asserted, or the other way round; the reset not yet asserted is high
    #2.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    host_valid = 1'b0;
    panel_line_start = 1'b0;
    panel_frame_start = 1'b0;
    if (order == "together") begin
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      $display("XCHECK both resets asserted at %0t", $time);
      hold_reset;
      rst_n = 1'b1;
      apb_presetn = 1'b1;
    end else if (order == "clk_first") begin
      apb_presetn = 1'b1;
      #50.0;
      rst_n = 1'b0;
      $display("XCHECK rst_n asserted at %0t", $time);
      hold_reset;
      rst_n = 1'b1;
      #20.0;
      apb_presetn = 1'b0;
      $display("XCHECK apb_presetn asserted at %0t", $time);
      hold_reset;
      apb_presetn = 1'b1;
    end else if (order == "apb_first") begin
      rst_n = 1'b1;
      #50.0;
      apb_presetn = 1'b0;
      $display("XCHECK apb_presetn asserted at %0t", $time);
      hold_reset;
      apb_presetn = 1'b1;
      #20.0;
      rst_n = 1'b0;
      $display("XCHECK rst_n asserted at %0t", $time);
      hold_reset;
      rst_n = 1'b1;
    end else begin
      $display("XCHECK unknown order %0s", order);
      $finish;
    end
    $display("XCHECK order %0s, resets released at %0t after %0d clk and %0d pclk edges", order, $time, clk_edges,
             pclk_edges);

    // Wait until both domains leave reset
    repeat (3) @(posedge clk);
    repeat (2) @(posedge apb_pclk);

    // Sample every output between clk edges, and the pclk outputs at every
    // pclk edge, through CMD writes that are refused or have no effect and
    // a WAVE write and read
    pclk_edges = 0;
    pclk_checking = 1'b1;
    fork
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
      begin
        apb_transfer(1'b1, 12'h004, 32'h0000_0000, read_data, read_error);
        $display("XCHECK CMD 0x0 answered with pslverr %b", read_error);
        apb_transfer(1'b1, 12'h004, 32'h0000_0001, read_data, read_error);
        $display("XCHECK CMD.START with LENGTH 0 answered with pslverr %b", read_error);
        apb_transfer(1'b1, 12'h004, 32'h0000_0008, read_data, read_error);
        $display("XCHECK CMD.STOP answered with pslverr %b", read_error);
        apb_transfer(1'b1, 12'h400, 32'h0000_5a5a, read_data, read_error);
        $display("XCHECK WAVE 0 write answered with pslverr %b", read_error);
        apb_transfer(1'b0, 12'h400, 32'h0000_0000, read_data, read_error);
        $display("XCHECK WAVE 0 read answered %h with pslverr %b", read_data, read_error);
        repeat (4) @(posedge apb_pclk);
      end
    join
    pclk_checking = 1'b0;
    $display("XCHECK DONE checks=%0d failures=%0d", checks, failures);
    $finish;
  end

  // Stop a hung run
  initial begin
    #40000;
    $display("XCHECK TIMEOUT");
    $finish;
  end

endmodule
