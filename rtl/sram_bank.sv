// One vector bank: a 256x128 macro behind its own address, enable and write-enable registers.
module sram_bank
  import uge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    request_enable,
  input  logic                    request_write,
  input  logic [ADDRESS_BITS-1:0] request_address,
  input  logic [WORD_BITS-1:0]    write_data,
  output logic [WORD_BITS-1:0]    read_data
);

  logic [ADDRESS_BITS-1:0] addr_q;
  logic                    ce_q;
  logic                    we_q;
  logic                    macro_enable;

  // REQUEST REGISTERS
  // Every bank gets the same request address, and flat synthesis would merge the eight
  // address registers into one set far from most macros. keep holds one set per bank.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_q <= '0;
      ce_q   <= 1'b0;
      we_q   <= 1'b0;
    end else begin
      addr_q <= request_address;
      ce_q   <= request_enable;
      we_q   <= request_write;
    end
  end

  // MACRO
  // write_data is the shared write bus register, loaded on the same edge as addr_q.
  assign macro_enable = ce_q & ~test_mode;

  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (macro_enable)
  );

endmodule
