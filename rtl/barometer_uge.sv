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

  // CORE SIGNALS
  logic                               start_pulse;
  logic [NUM_STATIONS-1:0]            cfg_enable;
  logic [1:0]                         cfg_group_size;
  logic [15:0]                        cfg_threshold;
  logic [3:0]                         cfg_window;
  logic [PRIORITY_BITS-1:0]           cfg_priority;
  logic                               status_busy;
  logic                               status_report_open;
  logic [15:0]                        refused_count;
  logic [15:0]                        short_count;
  logic [15:0]                        long_count;
  logic [15:0]                        orphan_count;
  logic [15:0]                        sweep_count;
  logic [NUM_CROSS_PAIRS-1:0]         result_orth;
  logic [NUM_STATIONS*WINDOW_BITS-1:0] result_norm;

  logic                               hold_first;
  logic                               fill_busy;
  logic                               report_busy;
  logic                               writer_idle;
  logic                               tone_valid;
  logic                               tone_ready;
  logic [STATION_BITS-1:0]            tone_station;
  logic [ADDRESS_BITS-1:0]            tone_index;
  logic [47:0]                        tone_angles;
  logic                               tone_zero;
  logic                               tone_last;
  logic                               vec_valid;
  logic                               vec_ready;
  logic [STATION_BITS-1:0]            vec_station;
  logic [ADDRESS_BITS-1:0]            vec_index;
  logic [VECTOR_BITS-1:0]             vec_data;
  logic                               vec_last;

  logic [NUM_BANKS-1:0]               bank_enable;
  logic                               bank_write;
  logic [ADDRESS_BITS-1:0]            bank_address;
  logic [WORD_BITS-1:0]               write_data;
  logic [OPERAND_BITS-1:0]            read_data;
  logic [OPERAND_BITS-1:0]            operand;
  logic                               operand_load;

  logic [NUM_STATIONS-1:0]            sweep_enable;
  logic [1:0]                         sweep_group_size;
  logic [15:0]                        sweep_threshold;
  logic [3:0]                         sweep_window;
  logic [PRIORITY_BITS-1:0]           sweep_priority;
  logic                               sweep_start;
  logic                               sweep_done;
  logic                               sweep_read;
  logic [ADDRESS_BITS-1:0]            sweep_address;
  logic                               lane_load;
  logic                               select_load;
  logic [LANES-1:0][STATION_BITS-1:0] select_a;
  logic [LANES-1:0][STATION_BITS-1:0] select_b;
  logic [LANES-1:0][VECTOR_BITS-1:0]  lane_a;
  logic [LANES-1:0][VECTOR_BITS-1:0]  lane_b;
  logic                               lane_enable;
  logic                               element_next;
  logic                               accumulate_first;
  logic                               accumulate_last;
  logic                               results_ready;
  logic [LANES-1:0][RESULT_BITS-1:0]  lane_result;
  logic                               norm_done;

  // REGISTER FILE
  ahb_regs u_ahb_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .start_pulse        (start_pulse),
    .cfg_enable         (cfg_enable),
    .cfg_group_size     (cfg_group_size),
    .cfg_threshold      (cfg_threshold),
    .cfg_window         (cfg_window),
    .cfg_priority       (cfg_priority),
    .status_busy        (status_busy),
    .status_fill        (fill_busy),
    .status_report_open (status_report_open),
    .refused_count      (refused_count),
    .short_count        (short_count),
    .long_count         (long_count),
    .orphan_count       (orphan_count),
    .sweep_count        (sweep_count),
    .result_orth        (result_orth),
    .result_norm        (result_norm)
  );

  // REPORT PATH
  fb_unpack u_fb_unpack (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .fb_tvalid    (fb_tvalid),
    .fb_tready    (fb_tready),
    .fb_tdata     (fb_tdata),
    .fb_tuser     (fb_tuser),
    .fb_tlast     (fb_tlast),
    .hold_first   (hold_first),
    .fill_busy    (fill_busy),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_station (tone_station),
    .tone_index   (tone_index),
    .tone_angles  (tone_angles),
    .tone_zero    (tone_zero),
    .tone_last    (tone_last),
    .report_busy  (report_busy),
    .short_count  (short_count),
    .long_count   (long_count),
    .orphan_count (orphan_count)
  );

  givens_decomp u_givens_decomp (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tone_valid   (tone_valid),
    .tone_ready   (tone_ready),
    .tone_station (tone_station),
    .tone_index   (tone_index),
    .tone_angles  (tone_angles),
    .tone_zero    (tone_zero),
    .tone_last    (tone_last),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .vec_station  (vec_station),
    .vec_index    (vec_index),
    .vec_data     (vec_data),
    .vec_last     (vec_last)
  );

  // BANKS
  bank_writer u_bank_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_station   (vec_station),
    .vec_index     (vec_index),
    .vec_data      (vec_data),
    .vec_last      (vec_last),
    .sweep_read    (sweep_read),
    .sweep_address (sweep_address),
    .operand       (operand),
    .operand_load  (operand_load),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_address  (bank_address),
    .write_data    (write_data),
    .fill_busy     (fill_busy),
    .writer_idle   (writer_idle)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    sram_bank u_sram_bank (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .request_enable  (bank_enable[b]),
      .request_write   (bank_write),
      .request_address (bank_address),
      .write_data      (write_data),
      .read_data       (read_data[b*WORD_BITS +: WORD_BITS])
    );
  end

  // SWEEP
  pass_seq u_pass_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .start_pulse        (start_pulse),
    .cfg_enable         (cfg_enable),
    .cfg_group_size     (cfg_group_size),
    .cfg_threshold      (cfg_threshold),
    .cfg_window         (cfg_window),
    .cfg_priority       (cfg_priority),
    .sweep_enable       (sweep_enable),
    .sweep_group_size   (sweep_group_size),
    .sweep_threshold    (sweep_threshold),
    .sweep_window       (sweep_window),
    .sweep_priority     (sweep_priority),
    .sweep_start        (sweep_start),
    .report_busy        (report_busy),
    .writer_idle        (writer_idle),
    .fill_busy          (fill_busy),
    .hold_first         (hold_first),
    .sweep_done         (sweep_done),
    .sweep_read         (sweep_read),
    .sweep_address      (sweep_address),
    .lane_load          (lane_load),
    .select_load        (select_load),
    .select_a           (select_a),
    .select_b           (select_b),
    .lane_enable        (lane_enable),
    .element_next       (element_next),
    .accumulate_first   (accumulate_first),
    .accumulate_last    (accumulate_last),
    .results_ready      (results_ready),
    .status_busy        (status_busy),
    .status_report_open (status_report_open),
    .refused_count      (refused_count),
    .sweep_count        (sweep_count)
  );

  pair_xbar u_pair_xbar (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_data    (read_data),
    .operand_load (operand_load),
    .operand      (operand),
    .select_load  (select_load),
    .select_a     (select_a),
    .select_b     (select_b),
    .lane_load    (lane_load),
    .lane_a       (lane_a),
    .lane_b       (lane_b)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    corr_lane u_corr_lane (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .lane_enable      (lane_enable),
      .lane_a           (lane_a[l]),
      .lane_b           (lane_b[l]),
      .element_next     (element_next),
      .accumulate_first (accumulate_first),
      .accumulate_last  (accumulate_last),
      .window           (sweep_window),
      .result           (lane_result[l])
    );
  end

  orth_norm u_orth_norm (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .sweep_start   (sweep_start),
    .results_ready (results_ready),
    .lane_result   (lane_result),
    .threshold     (sweep_threshold),
    .result_orth   (result_orth),
    .result_norm   (result_norm),
    .norm_done     (norm_done)
  );

  // GROUPS
  group_former u_group_former (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (norm_done),
    .orth          (result_orth),
    .enable        (sweep_enable),
    .group_size    (sweep_group_size),
    .slot_stations (sweep_priority),
    .grp_valid     (grp_valid),
    .grp_ready     (grp_ready),
    .grp_mask      (grp_mask),
    .grp_last      (grp_last),
    .sweep_done    (sweep_done)
  );

  // SCAN
  // The chains are stitched in the layout flow, so scan_in has no reader here.
  assign scan_out = '0;

endmodule
