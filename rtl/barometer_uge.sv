// MU-MIMO user-grouping engine: report unpacker, vector banks, pair sweep and group former.
module barometer_uge
  import uge_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // FEEDBACK STREAM
  input  logic        fb_tvalid,
  output logic        fb_tready,
  input  logic [63:0] fb_tdata,
  input  logic [12:0] fb_tuser,
  input  logic        fb_tlast,

  // GROUP MASKS
  output logic        grp_valid,
  input  logic        grp_ready,
  output logic [15:0] grp_mask,
  output logic        grp_last,

  // AHB-LITE SLAVE
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // SCAN
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

endmodule
