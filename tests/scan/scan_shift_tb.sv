`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam int RANDOM_EXTRA = 64;                              // random stream is 2 L + 64 bits
  localparam int STREAM_LIMIT = 3 * LONGEST_CHAIN + RANDOM_EXTRA;
  localparam real HCLK_OFFSET = 3.0;                             // hclk edges kept apart from core_clk

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire fb_tready;
  wire grp_valid;
  wire [15:0] grp_mask;
  wire grp_last;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  int mismatches [8];
  int unknowns [8];
  int chains_done = 0;

  // SHIFT CLOCKS
  // Both clocks run at 100 MHz. Each starts low, so the k-th falling edge follows the k-th
  // rising edge of the same clock.
  always #5 core_clk = ~core_clk;
  initial begin
    #(HCLK_OFFSET);
    forever #5 hclk = ~hclk;
  end

  // Both resets are synchronous, so in shift the scan multiplexers hide them. They are held
  // released.
  barometer_uge dut (
    .core_clk, .core_rst_n(1'b1), .hclk, .hresetn(1'b1),
    .fb_tvalid(1'b0), .fb_tready, .fb_tdata(64'd0), .fb_tuser(13'd0), .fb_tlast(1'b0),
    .grp_valid, .grp_ready(1'b0), .grp_mask, .grp_last,
    .hsel(1'b0), .haddr(8'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2), .hwdata(32'd0),
    .hready(1'b1), .hreadyout, .hrdata, .hresp,
    .scan_in, .scan_out, .scan_en(1'b1), .test_mode(1'b1)
  );

  // STREAMS
  // The fixed run shifts L zeros, L ones and L alternating bits, the +random run a seeded
  // stream of 2 L + 64 bits. Each pattern is checked as it leaves the chain. Only the chains
  // in the +chains mask are driven and checked, and the others shift zeros and stay still.
  logic [7:0] chain_mask = 8'hFF;

  function automatic string pattern_name(input int pattern);
    case (pattern)
      0: return "zeros";
      1: return "ones";
      2: return "alternating";
      default: return "random";
    endcase
  endfunction

  // ONE PROCESS PER CHAIN
  for (genvar chain = 0; chain < 8; chain++) begin : gen_chain
    localparam int LENGTH = CHAIN_LENGTHS[16*chain +: 16];
    localparam bit INVERTING = LENGTH % 2;

    wire clock = CHAIN_ON_HCLK[chain] ? hclk : core_clk;
    bit stream [0:STREAM_LIMIT-1];
    int stream_length;
    bit random_run;
    bit expected;
    int pattern;
    int unsigned seed = 32'h5EED_0C0A;
    int unsigned state;

    initial begin
      void'($value$plusargs("chains=%h", chain_mask));
      random_run = $test$plusargs("random");
      void'($value$plusargs("seed=%d", seed));
      state = seed ^ (32'h9E37_79B9 * (chain + 1));
      stream_length = random_run ? 2 * LENGTH + RANDOM_EXTRA : 3 * LENGTH;
      for (int index = 0; index < stream_length; index++) begin
        if (random_run) begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[index] = state[0];
        end
        else if (index < LENGTH)
          stream[index] = 1'b0;
        else if (index < 2 * LENGTH)
          stream[index] = 1'b1;
        else
          stream[index] = index[0];
      end

      // Bit k goes in before rising edge k + 1 and comes out after rising edge k + L.
      if (!chain_mask[chain])
        stream_length = 0;
      scan_in[chain] = stream[0] & chain_mask[chain];
      for (int cycle = 1; cycle < stream_length + LENGTH; cycle++) begin
        @(negedge clock);
        if (cycle >= LENGTH) begin
          expected = stream[cycle - LENGTH] ^ INVERTING;
          pattern = random_run ? 3 : (cycle - LENGTH) / LENGTH;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("SCAN chain %0d first mismatch in pattern %s, bit %0d: %b, expected %b",
                       chain, pattern_name(pattern), cycle - LENGTH, scan_out[chain], expected);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = cycle < stream_length ? stream[cycle] : 1'b0;
      end
      chains_done++;
    end
  end

  // RESULTS
  initial begin
    wait (chains_done == 8);
    for (int chain = 0; chain < 8; chain++)
      if (chain_mask[chain])
        $display("SCAN chain %0d clock %s flops %0d patterns %0d mismatches %0d unknown %0d",
                 chain, CHAIN_ON_HCLK[chain] ? "hclk" : "core_clk", CHAIN_LENGTHS[16*chain +: 16],
                 $test$plusargs("random") ? 1 : 3, mismatches[chain], unknowns[chain]);
    $display("SCAN done at %0t ps", $time);
    $finish;
  end

endmodule
