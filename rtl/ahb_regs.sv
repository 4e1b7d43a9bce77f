// AHB-Lite register file with the start and status handshakes to the core clock.
module ahb_regs (
  // CLOCKS AND RESETS
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AHB-LITE SLAVE
  // haddr[1:0] and hsize are not decoded because every access is a whole word, and htrans[0]
  // only separates SEQ from NONSEQ.
  input  logic         hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // START AND SETTINGS IMAGE
  output logic         start_pulse,
  output logic [15:0]  cfg_enable,
  output logic [1:0]   cfg_group_size,
  output logic [15:0]  cfg_threshold,
  output logic [3:0]   cfg_window,
  output logic [63:0]  cfg_priority,

  // CORE STATUS
  input  logic         status_busy,
  input  logic         status_fill,
  input  logic         status_report_open,
  input  logic [15:0]  refused_count,
  input  logic [15:0]  short_count,
  input  logic [15:0]  long_count,
  input  logic [15:0]  orphan_count,
  input  logic [15:0]  sweep_count,
  input  logic [119:0] result_orth,
  input  logic [255:0] result_norm
);

  // REGISTER MAP
  // Word addresses (haddr[7:2]). ORTH0 to ORTH3 and NORM0 to NORM7 are decoded by range.
  localparam logic [5:0] ADDR_CTRL        = 6'h00;
  localparam logic [5:0] ADDR_STATUS      = 6'h01;
  localparam logic [5:0] ADDR_ENABLE      = 6'h02;
  localparam logic [5:0] ADDR_GROUP_SIZE  = 6'h03;
  localparam logic [5:0] ADDR_THRESHOLD   = 6'h04;
  localparam logic [5:0] ADDR_WINDOW      = 6'h05;
  localparam logic [5:0] ADDR_PRIORITY_LO = 6'h06;
  localparam logic [5:0] ADDR_PRIORITY_HI = 6'h07;
  localparam logic [5:0] ADDR_REFUSED     = 6'h08;
  localparam logic [5:0] ADDR_SHORT       = 6'h09;
  localparam logic [5:0] ADDR_LONG        = 6'h0A;
  localparam logic [5:0] ADDR_ORPHAN      = 6'h0B;
  localparam logic [5:0] ADDR_SWEEPS      = 6'h0C;

  localparam int SNAPSHOT_BITS = 3 + 5 * 16 + 120 + 256;

  // CROSSINGS
  // The start request and the status request go to core_clk, their acknowledges and the core
  // reset come back to hclk. The request synchronizers on core_clk keep running while
  // core_rst_n is low, so that an acknowledge given before the reset is completed through it
  // and the status handshake never stops.
  logic start_req_q;
  logic start_req_sync;
  logic start_ack_q;
  logic start_ack_sync;
  logic status_req_q;
  logic status_req_sync;
  logic status_ack_q;
  logic status_ack_sync;
  logic core_running_sync;
  logic core_reset_seen;

  sync_2ff u_start_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (start_req_q),
    .q     (start_req_sync)
  );

  sync_2ff u_status_req_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (status_req_q),
    .q     (status_req_sync)
  );

  sync_2ff u_start_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (start_ack_q),
    .q     (start_ack_sync)
  );

  sync_2ff u_status_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_ack_q),
    .q     (status_ack_sync)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_running_sync)
  );

  assign core_reset_seen = !core_running_sync;

  // The core reset as seen at two successive hclk edges. A pending request is withdrawn only
  // then: an acknowledge given before the reset has passed u_start_ack_sync by that edge.
  logic core_reset_seen_d;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_reset_seen_d <= 1'b0;
    end else begin
      core_reset_seen_d <= core_reset_seen;
    end
  end

  // AHB TRANSFERS
  // Read data is registered at the address phase, so a read sees the next value of a register
  // that the preceding write changes at the same edge.
  logic        hreadyout_q;
  logic        hresp_q;
  logic        error_address;
  logic        error_taken;
  logic [31:0] hrdata_q;
  logic        write_pending_q;
  logic [5:0]  write_address_q;
  logic        taken;
  logic        write_done;
  logic        start_now;
  logic        start_dropped;
  logic        cancel_now;
  logic        start_req_next;
  logic [2:0]  cancel_wait_q;
  logic [2:0]  cancel_wait_next;
  logic        stall_ctrl_next;
  logic        stall_setting_next;
  logic        new_write_waits;
  logic        pending_write_waits;
  logic [31:0] read_value;

  assign taken = hsel & htrans[1] & hready;

  // ERROR RESPONSE
  // Unmapped words (0x34 to 0x3C, 0x50 to 0x5C, 0x80 and up) refuse every access, and the
  // read-only words from 0x20 to 0x7C refuse writes. The first ERROR cycle is the one with
  // hresp_q high and hreadyout_q low.
  assign error_address = haddr[7]
                         | (hwrite & (haddr[6] | haddr[5]))
                         | (!haddr[6] & haddr[5] & haddr[4] & (haddr[3] | haddr[2]))
                         | (haddr[6] & !haddr[5] & haddr[4]);
  assign error_taken = taken & error_address;
  assign write_done = write_pending_q & hreadyout_q;
  assign start_now = write_done & (write_address_q == ADDR_CTRL) & hwdata[0];

  function automatic logic is_setting(input logic [5:0] address);
    return (address >= ADDR_ENABLE) && (address <= ADDR_PRIORITY_HI);
  endfunction

  // START HANDSHAKE (HCLK SIDE)
  // The register file decides the outcome of a start that meets the core reset, and the core
  // follows it. A start whose write completes while the core reset is seen raises no request
  // and is flagged at once. A raised request that is not acknowledged when the reset has been
  // seen at two successive edges is withdrawn and flagged: the core, which has not taken it
  // before its reset, cannot take it in reset, and after release it takes a request only once
  // it has seen the line low. CTRL still waits for cancel_wait_q after a withdrawal.
  assign start_dropped = start_now & core_reset_seen;
  assign cancel_now = start_req_q & !start_ack_sync & core_reset_seen & core_reset_seen_d;
  assign start_req_next = (start_now & !core_reset_seen) | (start_req_q & !start_ack_sync & !cancel_now);
  assign cancel_wait_next = cancel_now ? 3'd7 : (cancel_wait_q - {2'b00, cancel_wait_q != 3'd0});

  assign stall_ctrl_next = start_req_next | start_ack_sync | (cancel_wait_next != 3'd0);
  assign stall_setting_next = start_req_next;
  assign new_write_waits = ((haddr[7:2] == ADDR_CTRL) & stall_ctrl_next)
                           | (is_setting(haddr[7:2]) & stall_setting_next);
  assign pending_write_waits = ((write_address_q == ADDR_CTRL) & stall_ctrl_next)
                               | (is_setting(write_address_q) & stall_setting_next);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      start_req_q <= 1'b0;
      cancel_wait_q <= 3'd0;
    end else begin
      start_req_q <= start_req_next;
      cancel_wait_q <= cancel_wait_next;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn) begin
      assert (!(start_now && (start_req_q || start_ack_sync || cancel_wait_q != 3'd0)));
    end
  end

  // DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending_q <= 1'b0;
      write_address_q <= 6'd0;
      hreadyout_q <= 1'b1;
      hrdata_q <= 32'd0;
    end else begin
      if (hready) begin
        write_pending_q <= taken & hwrite;
        write_address_q <= haddr[7:2];
        hrdata_q <= (taken && !hwrite) ? read_value : 32'd0;
      end
      if (error_taken) begin
        hreadyout_q <= 1'b0;
      end else if (taken && hwrite) begin
        hreadyout_q <= !new_write_waits;
      end else if (write_pending_q && !hreadyout_q) begin
        hreadyout_q <= !pending_write_waits;
      end else begin
        hreadyout_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hresp_q <= 1'b0;
    end else begin
      hresp_q <= error_taken | (hresp_q & !hreadyout_q);
    end
  end

  assign hreadyout = hreadyout_q;
  assign hrdata = hrdata_q;
  assign hresp = hresp_q;

  // SETTINGS
  logic [15:0] enable_q;
  logic [1:0]  group_size_q;
  logic [15:0] threshold_q;
  logic [3:0]  window_q;
  logic [63:0] priority_q;
  logic        start_cancelled_q;
  logic [15:0] enable_next;
  logic [1:0]  group_size_next;
  logic [15:0] threshold_next;
  logic [3:0]  window_next;
  logic [63:0] priority_next;
  logic        start_cancelled_next;

  always_comb begin
    enable_next = enable_q;
    group_size_next = group_size_q;
    threshold_next = threshold_q;
    window_next = window_q;
    priority_next = priority_q;
    start_cancelled_next = start_cancelled_q;
    if (write_done) begin
      case (write_address_q)
        ADDR_STATUS: start_cancelled_next = start_cancelled_q & !hwdata[8];
        ADDR_ENABLE: enable_next = hwdata[15:0];
        ADDR_GROUP_SIZE: group_size_next = hwdata[1:0];
        ADDR_THRESHOLD: threshold_next = hwdata[15:0];
        ADDR_WINDOW: window_next = hwdata[3:0];
        ADDR_PRIORITY_LO: priority_next[31:0] = hwdata;
        ADDR_PRIORITY_HI: priority_next[63:32] = hwdata;
        default: ;
      endcase
    end
    if (cancel_now || start_dropped) begin
      start_cancelled_next = 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable_q <= 16'h0000;
      group_size_q <= 2'd3;
      threshold_q <= 16'h1000;
      window_q <= 4'd8;
      priority_q <= 64'hFEDC_BA98_7654_3210;
      start_cancelled_q <= 1'b0;
    end else begin
      enable_q <= enable_next;
      group_size_q <= group_size_next;
      threshold_q <= threshold_next;
      window_q <= window_next;
      priority_q <= priority_next;
      start_cancelled_q <= start_cancelled_next;
    end
  end

  // HOLDING IMAGE
  // The image has no reset, because hresetn must not change it while the core may sample it. It
  // is loaded only by a start write, which completes only while no handshake is in progress.
  logic [15:0] image_enable_q;
  logic [1:0]  image_group_size_q;
  logic [15:0] image_threshold_q;
  logic [3:0]  image_window_q;
  logic [63:0] image_priority_q;

  always_ff @(posedge hclk) begin
    if (start_now) begin
      image_enable_q <= enable_q;
      image_group_size_q <= group_size_q;
      image_threshold_q <= threshold_q;
      image_window_q <= window_q;
      image_priority_q <= priority_q;
    end
  end

  assign cfg_enable = image_enable_q;
  assign cfg_group_size = image_group_size_q;
  assign cfg_threshold = image_threshold_q;
  assign cfg_window = image_window_q;
  assign cfg_priority = image_priority_q;

  // START HANDSHAKE (CORE SIDE)
  logic start_seen_low_q;
  logic start_pulse_q;
  logic start_take;

  assign start_take = start_req_sync & !start_ack_q & start_seen_low_q;

  // In reset the core takes nothing and forgets that it saw the line low, but an acknowledge
  // stays up until the request falls, so that the register file learns of a start taken just
  // before the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_seen_low_q <= 1'b0;
      start_ack_q <= start_ack_q & start_req_sync;
      start_pulse_q <= 1'b0;
    end else begin
      if (!start_req_sync) begin
        start_seen_low_q <= 1'b1;
      end
      if (start_take) begin
        start_ack_q <= 1'b1;
      end else if (!start_req_sync) begin
        start_ack_q <= 1'b0;
      end
      start_pulse_q <= start_take;
    end
  end

  assign start_pulse = start_pulse_q;

  // STATUS SNAPSHOT (CORE SIDE)
  // Two-phase handshake: the core copies its status whenever the request toggles and answers
  // with the same level, and the snapshot then stays still until the next toggle. It runs
  // through core_rst_n, so the snapshot changes only at a capture, and one taken in reset
  // holds the cleared state.
  logic                     status_capture;
  logic                     snapshot_clk;
  logic [SNAPSHOT_BITS-1:0] snapshot_q;

  assign status_capture = status_req_sync != status_ack_q;

  always_ff @(posedge core_clk) begin
    status_ack_q <= status_req_sync;
  end

  clk_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // The bank writer holds its fill flag set through core_rst_n so that the clear starts at the
  // release, so FILL is masked here to read 0 in the reset like the other core fields.
  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= {result_norm, result_orth, sweep_count, orphan_count, long_count, short_count,
                   refused_count, status_report_open, status_fill & core_rst_n, status_busy};
  end

  // STATUS COPY (HCLK SIDE)
  // The copy is taken when the acknowledge matches the request, and the request toggles at the
  // same edge. After hresetn the first match only starts a handshake: the snapshot that it
  // finds may date from before the reset, so the copy stays zero until the answer to a request
  // raised after the release.
  logic                     status_copy;
  logic                     copy_armed_q;
  logic                     copy_clk;
  logic [SNAPSHOT_BITS-1:0] copy_q;

  assign status_copy = status_ack_sync == status_req_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      copy_armed_q <= 1'b0;
    end else if (status_copy) begin
      copy_armed_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_req_q <= 1'b0;
    end else if (status_copy) begin
      status_req_q <= !status_req_q;
    end
  end

  clk_gate u_copy_gate (
    .clk         (hclk),
    .enable      ((status_copy & copy_armed_q) | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!hresetn) begin
      copy_q <= '0;
    end else begin
      copy_q <= snapshot_q;
    end
  end

  // READ DATA
  logic         copy_busy;
  logic         copy_fill;
  logic         copy_report_open;
  logic [15:0]  copy_refused;
  logic [15:0]  copy_short;
  logic [15:0]  copy_long;
  logic [15:0]  copy_orphan;
  logic [15:0]  copy_sweeps;
  logic [127:0] copy_orth;
  logic [255:0] copy_norm;

  assign {copy_norm, copy_orth[119:0], copy_sweeps, copy_orphan, copy_long, copy_short,
          copy_refused, copy_report_open, copy_fill, copy_busy} = copy_q;
  assign copy_orth[127:120] = 8'd0;

  always_comb begin
    read_value = 32'd0;
    case (haddr[7:2])
      ADDR_STATUS: read_value = {23'd0, start_cancelled_next, 4'd0,
                                 copy_report_open, core_reset_seen, copy_fill, copy_busy};
      ADDR_ENABLE: read_value = {16'd0, enable_next};
      ADDR_GROUP_SIZE: read_value = {30'd0, group_size_next};
      ADDR_THRESHOLD: read_value = {16'd0, threshold_next};
      ADDR_WINDOW: read_value = {28'd0, window_next};
      ADDR_PRIORITY_LO: read_value = priority_next[31:0];
      ADDR_PRIORITY_HI: read_value = priority_next[63:32];
      ADDR_REFUSED: read_value = {16'd0, copy_refused};
      ADDR_SHORT: read_value = {16'd0, copy_short};
      ADDR_LONG: read_value = {16'd0, copy_long};
      ADDR_ORPHAN: read_value = {16'd0, copy_orphan};
      ADDR_SWEEPS: read_value = {16'd0, copy_sweeps};
      default: begin
        if (haddr[7:4] == 4'h4) begin
          read_value = copy_orth[32*haddr[3:2] +: 32];
        end else if (haddr[7:5] == 3'b011) begin
          read_value = copy_norm[32*haddr[4:2] +: 32];
        end
      end
    endcase
  end

endmodule
