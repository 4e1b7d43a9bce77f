`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam int HRESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int SWEEP_LIMIT = 20000;      // 264 for the bank clear and 17,536 for the sweep, with margin
  localparam int MAX_ERRORS = 10;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic fb_tvalid = 1'b0;
  logic [63:0] fb_tdata = '0;
  logic [12:0] fb_tuser = '0;
  logic fb_tlast = 1'b0;
  logic grp_ready = 1'b1;
  logic hsel = 1'b0;
  logic [7:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire fb_tready;
  wire grp_valid;
  wire [15:0] grp_mask;
  wire grp_last;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [7:0] scan_out;
  logic [4:0] controls;
  integer errors = 0;
  integer core_cycles = 0;
  integer cycle;
  integer masks = 0;
  logic sweep_ended = 1'b0;

  always #0.4165 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // ACCUMULATOR POWER-UP VALUE
  `include "power_up.svh"

  barometer_uge dut (
    .core_clk, .core_rst_n, .hclk, .hresetn,
    .fb_tvalid, .fb_tready, .fb_tdata, .fb_tuser, .fb_tlast,
    .grp_valid, .grp_ready, .grp_mask, .grp_last,
    .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata, .hready, .hreadyout, .hrdata, .hresp,
    .scan_in(8'h00), .scan_out, .scan_en(1'b0), .test_mode(1'b0)
  );

  task automatic finish_run;
    if (errors == 0)
      $display("XCHECK PASS %0d masks, first after %0d cycles", masks, cycle);
    else
      $display("XCHECK FAIL %0d errors", errors);
    $finish;
  endtask

  // CONTROL OUTPUTS
  // Outputs are sampled on the falling edge of core_clk, away from both clocks' rising edges.
  task automatic check_controls(input string when);
    // Icarus 13 can report a concatenation as unknown in $isunknown although every bit is 0 or
    // 1, so the outputs are copied to a variable first. scan_out is left out: once the chains
    // are stitched it shows the last flip-flop of its chain, which only shift mode defines.
    controls = {fb_tready, grp_valid, grp_last, hreadyout, hresp};
    if ($isunknown(controls)) begin
      $display("XCHECK FAIL %s: fb_tready=%b grp_valid=%b grp_last=%b hreadyout=%b hresp=%b",
               when, fb_tready, grp_valid, grp_last, hreadyout, hresp);
      errors++;
    end
    if (grp_valid === 1'b1 && $isunknown(grp_mask)) begin
      $display("XCHECK FAIL %s: grp_mask=%b while grp_valid", when, grp_mask);
      errors++;
    end
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
  endtask

  initial begin
    // RESETS FROM POWER-UP
    // hresetn is held for its minimum of four hclk cycles. The stations are enabled while
    // core_rst_n is still asserted (about 20 core_clk cycles in all), so that the start is the
    // first access after the core reset and the sweep still carries every station to the masks.
    repeat (HRESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    ahb_write(8'h08, 32'h0000_ffff);
    while (core_cycles < CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    check_controls("end of reset");
    @(posedge core_clk);
    core_rst_n <= 1'b1;

    // START AS THE FIRST ACCESS
    fork
      ahb_write(8'h00, 32'h0000_0001);
    join_none
    cycle = 0;
    @(negedge core_clk);
    check_controls("first cycle after reset");
    while (grp_valid !== 1'b1 && cycle < SWEEP_LIMIT) begin
      @(negedge core_clk);
      cycle++;
      check_controls($sformatf("cycle %0d after reset", cycle));
    end
    if (grp_valid !== 1'b1) begin
      $display("XCHECK FAIL no mask within %0d cycles", SWEEP_LIMIT);
      errors++;
    end

    // MASK OUTPUT
    // grp_ready is held high, so every cycle with grp_valid is one accepted mask.
    repeat (64) begin
      if (grp_valid === 1'b1) begin
        masks++;
        if (grp_last === 1'b1)
          sweep_ended = 1'b1;
      end
      @(negedge core_clk);
      check_controls("mask output");
    end
    if (!sweep_ended) begin
      $display("XCHECK FAIL no mask with grp_last within 64 cycles of the first");
      errors++;
    end
    finish_run();
  end

endmodule
