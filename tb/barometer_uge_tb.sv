module barometer_uge_tb;
  import uge_pkg::*;
  import uge_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SWEEP_LIMIT = NUM_PASSES * PASS_CYCLES + 128;
  localparam int SETTINGS_WAIT_LIMIT = 8;        // hclk cycles a write may wait behind a start
  localparam int STATUS_DELAY = 24;              // hclk cycles for core state to reach the registers
  localparam int FILL_CYCLES = 256;              // bank clear after core_rst_n
  localparam int CLEAR_CYCLES = 264;             // latest rise of fb_tready after core_rst_n

  // CLOCKS AND RESETS
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;
  real period_ns;
  int seed;
  string test;

  // GROUP MASK LINK
  logic        grp_valid;
  logic        grp_ready;
  logic [15:0] grp_mask;
  logic        grp_last;
  logic [7:0]  scan_out;

  uge_ahb_master ahb (.hclk(hclk), .hresetn(hresetn));
  uge_feedback_source feedback (.core_clk(core_clk));

  barometer_uge dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .fb_tvalid  (feedback.fb_tvalid),
    .fb_tready  (feedback.fb_tready),
    .fb_tdata   (feedback.fb_tdata),
    .fb_tuser   (feedback.fb_tuser),
    .fb_tlast   (feedback.fb_tlast),
    .grp_valid  (grp_valid),
    .grp_ready  (grp_ready),
    .grp_mask   (grp_mask),
    .grp_last   (grp_last),
    .hsel       (ahb.hsel),
    .haddr      (ahb.haddr),
    .htrans     (ahb.htrans),
    .hwrite     (ahb.hwrite),
    .hsize      (ahb.hsize),
    .hwdata     (ahb.hwdata),
    .hready     (ahb.hready),
    .hreadyout  (ahb.hreadyout),
    .hrdata     (ahb.hrdata),
    .hresp      (ahb.hresp),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  // BENCH STATE
  uge_model model = new();
  settings_t settings;                           // register values as last written
  int failures;
  int stall_percent;                             // chance of grp_ready low
  bit checks_on;                                 // judge outputs only after the first resets

  longint core_cycle;
  int since_release;                             // core_clk edges since core_rst_n was last seen low
  logic [16:0] observed_masks [$];
  longint first_beat_cycle;
  longint first_beats;
  longint last_tlast_cycle;
  longint sweep_cycles;
  realtime start_time;
  bit measuring;
  longint measure_edges;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at %0t", message, $time);
  endfunction

  function automatic void check(bit condition, string id, string what);
    if (condition)
      $display("CHECK %s %s: ok", id, what);
    else
      fail($sformatf("CHECK %s %s", id, what));
  endfunction

  function automatic int total_failures();
    return failures + ahb.failures + feedback.failures;
  endfunction

  // CORE CLOCK MONITOR
  logic        previous_rst_n;
  logic        previous_valid;
  logic        previous_ready;
  logic [15:0] previous_mask;
  logic        previous_last;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;

    if (!core_rst_n) begin
      model.reset();
      since_release <= 0;
    end else begin
      since_release <= since_release + 1;
      if (feedback.fb_tvalid && feedback.fb_tready) begin
        model.receive(feedback.fb_tdata, feedback.fb_tuser, feedback.fb_tlast);
        if (feedback.fb_tuser[12]) begin
          first_beats <= first_beats + 1;
          first_beat_cycle <= core_cycle;
        end
        if (feedback.fb_tlast)
          last_tlast_cycle <= core_cycle;
      end
      if (grp_valid && grp_ready)
        observed_masks.push_back({grp_last, grp_mask});
    end

    // sweep_cycles counts edges after the data phase of the start write
    if (measuring && $realtime > start_time) begin
      if (grp_valid && core_rst_n) begin
        sweep_cycles <= measure_edges;
        measuring <= 1'b0;
      end
      measure_edges <= measure_edges + 1;
    end

    grp_ready <= $urandom_range(99) >= stall_percent;
  end

  // CORE PROTOCOL CHECKS
  always @(posedge core_clk) begin
    if (checks_on) begin
      if ($isunknown({feedback.fb_tready, grp_valid, grp_mask, grp_last}))
        fail("CHECK PROTOCOL core outputs unknown after reset");
      if (!previous_rst_n && (feedback.fb_tready || grp_valid))
        fail("CHECK RESET fb_tready or grp_valid high during core_rst_n");
      if (core_rst_n && since_release < FILL_CYCLES - 1 && feedback.fb_tready)
        fail($sformatf("CHECK DR1 fb_tready high %0d cycles after core_rst_n, during the bank clear", since_release + 1));
      if (previous_rst_n && core_rst_n && previous_valid && !previous_ready
          && (!grp_valid || grp_mask != previous_mask || grp_last != previous_last))
        fail("CHECK PROTOCOL grp_valid, grp_mask or grp_last changed while stalled");
    end
    previous_rst_n <= core_rst_n;
    previous_valid <= grp_valid;
    previous_ready <= grp_ready;
    previous_mask <= grp_mask;
    previous_last <= grp_last;
  end

  // RESPONSE TABLE
  // One entry a word: {address, 3'b0, write ERROR, 3'b0, read ERROR}, from the model
  logic [15:0] responses [64];

  task automatic load_responses();
    bit readable;
    foreach (responses[k])
      responses[k] = '1;
    $readmemh("tests/cases/responses.hex", responses);
    readable = 1'b1;
    foreach (responses[k])
      if ($isunknown(responses[k]) || responses[k][15:8] != 8'(4 * k) || (responses[k][7:0] & 8'hEE) != 0)
        readable = 1'b0;
    if (!readable)
      fail("case responses missing or unreadable");
  endtask

  function automatic bit refused(logic [7:0] address, bit write);
    return write ? responses[address[7:2]][4] : responses[address[7:2]][0];
  endfunction

  // AHB PROTOCOL CHECKS
  // error_cycle is the cycle of an ERROR data phase that ends at the next edge, 0 outside one.
  logic previous_hresetn;
  int error_cycle;

  always @(posedge hclk) begin
    if (checks_on) begin
      if ($isunknown({ahb.hreadyout, ahb.hrdata, ahb.hresp}))
        fail("CHECK PROTOCOL AHB outputs unknown after reset");
      if (error_cycle == 0 && ahb.hresp !== 1'b0)
        fail("CHECK PROTOCOL hresp high outside an ERROR response");
      if (error_cycle == 1 && (ahb.hreadyout !== 1'b0 || ahb.hresp !== 1'b1))
        fail("CHECK PROTOCOL first cycle of an ERROR response without hreadyout low and hresp high");
      if (error_cycle == 2 && (ahb.hreadyout !== 1'b1 || ahb.hresp !== 1'b1))
        fail("CHECK PROTOCOL second cycle of an ERROR response without hreadyout and hresp high");
      if (error_cycle != 0 && ahb.hrdata !== 32'h0)
        fail("CHECK PROTOCOL hrdata not zero in an ERROR response");
      if (!previous_hresetn && (ahb.hreadyout !== 1'b1 || ahb.hrdata !== 32'h0))
        fail("CHECK RESET hreadyout low or hrdata not zero during hresetn");
    end

    // A write held by the start handshake keeps error_cycle at 0
    if (!hresetn)
      error_cycle <= 0;
    else if (error_cycle == 1)
      error_cycle <= 2;
    else if (ahb.hreadyout && ahb.hsel && ahb.htrans[1])
      error_cycle <= refused(ahb.haddr, ahb.hwrite) ? 1 : 0;
    else if (ahb.hreadyout)
      error_cycle <= 0;
    previous_hresetn <= hresetn;
  end

  // RESETS
  // Each reset changes 100 ps after an edge of its own clock, so the design
  // sees it from the next edge on. The task returns just after the release.
  task automatic core_reset(int cycles = 16);
    @(posedge core_clk);
    #0.1 core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #0.1 core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles = 4);
    @(posedge hclk);
    #0.1 hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    settings = reset_settings();
  endtask

  task automatic both_resets(int core_cycles = 16, int fabric_cycles = 4, int skew = 0);
    fork
      core_reset(core_cycles);
      begin
        repeat (skew) @(posedge core_clk);
        fabric_reset(fabric_cycles);
      end
    join
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_clear();
    wait (core_rst_n === 1'b1 && since_release >= CLEAR_CYCLES + 4);
    @(posedge core_clk);
  endtask

  // Both resets from time zero, longer than their minimum
  task automatic power_on();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (24) @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        #0.1 hresetn = 1'b1;
      end
    join
    settings = reset_settings();
    checks_on = 1'b1;
    wait_clear();
  endtask

  // CASE FILES
  logic [79:0] case_beats [3072];
  logic [31:0] case_meta [12];
  logic [19:0] case_masks [16];
  logic [31:0] case_orth [4];
  logic [31:0] case_norm [8];

  task automatic load_case(string name);
    foreach (case_meta[k])
      case_meta[k] = '0;
    $readmemh({"tests/cases/", name, ".meta.hex"}, case_meta);
    $readmemh({"tests/cases/", name, ".beats.hex"}, case_beats);
    $readmemh({"tests/cases/", name, ".masks.hex"}, case_masks);
    $readmemh({"tests/cases/", name, ".orth.hex"}, case_orth);
    $readmemh({"tests/cases/", name, ".norm.hex"}, case_norm);
    if (case_meta[0] == 0 || case_meta[0] > 3072 || case_meta[7] == 0 || case_meta[7] > 16)
      fail($sformatf("case %s missing or unreadable", name));
    else
      $display("case %s: %0d beats, %0d masks", name, case_meta[0], case_meta[7]);
  endtask

  function automatic settings_t case_settings();
    settings_t value;
    value.enable = case_meta[1];
    value.group_size = case_meta[2];
    value.threshold = case_meta[3];
    value.window = case_meta[4];
    value.priority_lo = case_meta[5];
    value.priority_hi = case_meta[6];
    return value;
  endfunction

  function automatic sweep_result case_result();
    sweep_result result;
    result = new();
    for (int k = 0; k < int'(case_meta[7]) && k < 16; k++)
      result.masks.push_back(case_masks[k][16:0]);
    result.orth = case_orth;
    result.norm = case_norm;
    return result;
  endfunction

  function automatic void push_case_beats(int first, int count);
    for (int k = first; k < first + count; k++)
      feedback.beats.push_back(case_beats[k]);
  endfunction

  function automatic int last_report_beat();
    for (int k = int'(case_meta[0]) - 1; k >= 0; k--)
      if (case_beats[k][76])
        return k;
    return 0;
  endfunction

  // REGISTERS
  task automatic write_settings(settings_t value);
    transfer_t list [$];
    list.push_back(write_op(ENABLE, value.enable));
    list.push_back(write_op(GROUP_SIZE, value.group_size));
    list.push_back(write_op(THRESHOLD, value.threshold));
    list.push_back(write_op(WINDOW, value.window));
    list.push_back(write_op(PRIORITY_LO, value.priority_lo));
    list.push_back(write_op(PRIORITY_HI, value.priority_hi));
    ahb.run(list);
    settings = value;
  endtask

  task automatic check_settings(string id, string what, settings_t value);
    logic [31:0] data [6];
    logic [31:0] wanted [6];
    bit same;
    transfer_t list [$];
    logic [7:0] addresses [6] = '{ENABLE, GROUP_SIZE, THRESHOLD, WINDOW, PRIORITY_LO, PRIORITY_HI};
    wanted = '{value.enable, value.group_size, value.threshold, value.window, value.priority_lo, value.priority_hi};
    foreach (addresses[k])
      list.push_back(read_op(addresses[k]));
    ahb.run(list);
    same = 1'b1;
    foreach (addresses[k])
      if (((list[k].data ^ wanted[k]) & field_mask(addresses[k])) != 0) begin
        same = 1'b0;
        $display("  register 0x%02h reads 0x%08h, expected 0x%08h", addresses[k], list[k].data, wanted[k]);
      end
    check(same, id, what);
  endtask

  task automatic timed_write(logic [7:0] address, logic [31:0] data, output int waits);
    transfer_t list [$];
    list.push_back(write_op(address, data));
    ahb.run(list);
    waits = list[0].wait_cycles;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    ahb.read(address, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    wait_fabric(STATUS_DELAY);
    ahb.read(STATUS, status);
  endtask

  // STARTS AND SWEEPS
  task automatic start_sweep(input bit measure = 1'b0, output transfer_t op);
    transfer_t list [$];
    if (observed_masks.size() != 0) begin
      fail($sformatf("CHECK PROTOCOL %0d masks sent with no sweep", observed_masks.size()));
      observed_masks.delete();
    end
    list.push_back(write_op(CTRL, 32'h1));
    ahb.run(list);
    op = list[0];
    start_time = $realtime;
    if (measure) begin
      measure_edges = 0;
      sweep_cycles = -1;
      measuring = 1'b1;
    end
  endtask

  task automatic start(input bit measure = 1'b0);
    transfer_t op;
    start_sweep(measure, op);
  endtask

  task automatic collect_sweep(output sweep_result observed, input int limit = SWEEP_LIMIT + 4 * PASS_CYCLES);
    transfer_t list [$];
    int waited;
    bit done;
    observed = new();
    waited = 0;
    done = 1'b0;
    while (!done) begin
      while (observed_masks.size() > 0 && !done) begin
        observed.masks.push_back(observed_masks.pop_front());
        done = observed.masks[observed.masks.size() - 1][16];
      end
      if (done)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("CHECK SWEEP no last mask within %0d cycles", limit));
        break;
      end
    end
    measuring = 1'b0;

    wait_fabric(STATUS_DELAY);
    for (int k = 0; k < 4; k++)
      list.push_back(read_op(ORTH0 + 8'(4 * k)));
    for (int k = 0; k < 8; k++)
      list.push_back(read_op(NORM0 + 8'(4 * k)));
    ahb.run(list);
    for (int k = 0; k < 4; k++)
      observed.orth[k] = list[k].data;
    for (int k = 0; k < 8; k++)
      observed.norm[k] = list[4 + k].data;
  endtask

  function automatic void show_sweep(string label, sweep_result result);
    string text;
    text = "";
    foreach (result.masks[k])
      text = {text, $sformatf(" %s%04h", result.masks[k][16] ? "last:" : "", result.masks[k][15:0])};
    $display("  %s masks%s", label, text);
    $display("  %s ORTH %08h %08h %08h %08h", label, result.orth[0], result.orth[1], result.orth[2], result.orth[3]);
    $display("  %s NORM %08h %08h %08h %08h %08h %08h %08h %08h", label, result.norm[0], result.norm[1],
             result.norm[2], result.norm[3], result.norm[4], result.norm[5], result.norm[6], result.norm[7]);
  endfunction

  // Returns the index of the candidate that the sweep matches, -1 for none
  function automatic int match_sweep(string id, string what, sweep_result observed, sweep_result candidates [$]);
    foreach (candidates[k])
      if (observed.same(candidates[k])) begin
        $display("CHECK %s %s: ok", id, what);
        return k;
      end
    fail($sformatf("CHECK %s %s", id, what));
    show_sweep("seen    ", observed);
    foreach (candidates[k])
      show_sweep($sformatf("expected%0d", k), candidates[k]);
    return -1;
  endfunction

  task automatic check_counters(string id, int refused, int sweeps);
    transfer_t list [$];
    int wanted [5];
    bit same;
    wanted = '{refused, model.short_reports, model.long_reports, model.orphan_beats, sweeps};
    wait_fabric(STATUS_DELAY);
    for (int k = 0; k < 5; k++)
      list.push_back(read_op(REFUSED_STARTS + 8'(4 * k)));
    ahb.run(list);
    same = 1'b1;
    foreach (wanted[k])
      if (list[k].data != 32'(wanted[k]))
        same = 1'b0;
    check(same, id, $sformatf("REFUSED_STARTS %0d, SHORT_REPORTS %0d, LONG_REPORTS %0d, ORPHAN_BEATS %0d, SWEEPS %0d",
                              wanted[0], wanted[1], wanted[2], wanted[3], wanted[4]));
    if (!same)
      $display("  read %0d %0d %0d %0d %0d", list[0].data, list[1].data, list[2].data, list[3].data, list[4].data);
  endtask

  task automatic check_idle_status(string id);
    logic [31:0] status;
    read_status(status);
    check(status[3:0] == 4'b0000, id, $sformatf("STATUS 0x%03h shows no sweep, fill, reset or open report", status));
  endtask

  // Waits until no report is open and the last fb_tlast is at least 64 cycles old
  task automatic settle_feedback();
    logic [31:0] status;
    int polls;
    feedback.drain();
    wait_core(2);
    while (core_cycle - last_tlast_cycle < 72)
      @(posedge core_clk);
    if (!model.idle())
      fail("bench: report still open in the model before a start");
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[REPORT_OPEN] && polls < 100);
    if (status[REPORT_OPEN])
      fail("CHECK FEEDBACK REPORT_OPEN still set 100 status reads after the last beat");
  endtask

  // CASE SWEEP
  // Sends a case, starts a sweep from the idle port and compares masks, ORTH
  // and NORM. The bench model must agree with the case file.
  task automatic run_case(string id, string what, string name, int gap = 0, int stall = 20,
                          bit fresh = 1'b1);
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    load_case(name);
    write_settings(case_settings());
    feedback.gap_percent = gap;
    push_case_beats(0, int'(case_meta[0]));
    settle_feedback();

    expected = model.sweep(settings);
    if (!expected.same(case_result())) begin
      fail($sformatf("bench model and case %s disagree", name));
      show_sweep("model", expected);
      show_sweep("case ", case_result());
    end
    if (fresh && (model.short_reports != int'(case_meta[8]) || model.long_reports != int'(case_meta[9])
                  || model.orphan_beats != int'(case_meta[10])))
      fail($sformatf("bench model and case %s disagree on the report counters", name));

    stall_percent = stall;
    start();
    collect_sweep(observed);
    candidates = {case_result()};
    void'(match_sweep(id, $sformatf("%s: masks, ORTH and NORM of case %s", what, name), observed, candidates));
  endtask

  // WORKLOAD
  task automatic test_workload();
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    longint load_start;

    load_case("workload");
    write_settings(case_settings());
    feedback.gap_percent = 0;
    load_start = core_cycle;
    push_case_beats(0, int'(case_meta[0]));
    feedback.drain();

    // A report occupies the banks for 512 cycles plus a short latency
    check(core_cycle - load_start <= STATIONS * (PASS_CYCLES + 64), "FEEDBACK",
          $sformatf("16 full reports at full fb_tvalid taken in %0d cycles, within %0d", core_cycle - load_start,
                    STATIONS * (PASS_CYCLES + 64)));
    settle_feedback();

    // DR2: measured from the idle port
    check(model.idle() && core_cycle - last_tlast_cycle >= 64, "DR2",
          $sformatf("no report open and last fb_tlast %0d cycles before the start", core_cycle - last_tlast_cycle));
    expected = model.sweep(settings);
    if (!expected.same(case_result()))
      fail("bench model and case workload disagree");

    stall_percent = 30;
    start(1'b1);
    collect_sweep(observed);
    $display("FIGURE sweep_cycles %0d", sweep_cycles);
    check(sweep_cycles >= 0 && sweep_cycles <= SWEEP_LIMIT, "DR2",
          $sformatf("sweep_cycles %0d within %0d (%0d passes of %0d cycles plus 128)", sweep_cycles, SWEEP_LIMIT,
                    NUM_PASSES, PASS_CYCLES));
    candidates = {case_result()};
    void'(match_sweep("WORKLOAD", "16 full reports, masks with grp_ready stalls, ORTH and NORM", observed, candidates));
    check_counters("WORKLOAD", 0, 1);
    check_idle_status("WORKLOAD");
  endtask

  // REPORT LENGTHS AND BANK SHARING
  task automatic test_reports();
    run_case("DR1", "short reports and zero fill", "short_reports", 10, 20);
    check_counters("DR1", 0, 1);

    // The stations of the case above must read zero after the clear
    core_reset(16);
    wait_clear();
    run_case("DR6", "one-tone reports for two stations of banks 2 and 7 at full rate after a bank clear",
             "one_tone", 0, 0);
    check_counters("DR6", 0, 1);

    core_reset(16);
    wait_clear();
    run_case("DR9", "cross pairs with distinct expected bits", "distinct", 0, 50);
    check_counters("DR9", 0, 1);
  endtask

  // SATURATING CODES AND MALFORMED REPORTS
  task automatic test_codes();
    run_case("DR7", "saturating angle codes", "extremes", 0, 20);
    check_counters("DR7", 0, 1);

    core_reset(16);
    wait_clear();
    run_case("MALFORMED", "short, long, orphan and interrupted reports", "malformed", 15, 20);
    check(model.short_reports == 7 && model.long_reports == 2 && model.orphan_beats == 6, "MALFORMED",
          "case counts 7 short, 2 long and 6 orphan beats");
    check_counters("MALFORMED", 0, 1);
    check_idle_status("MALFORMED");
  endtask

  // GROUP FORMING, REFUSED STARTS, SETTINGS DURING A SWEEP
  task automatic test_groups();
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    transfer_t op;
    logic [31:0] data;
    longint start_cycle;
    longint beats_before;
    settings_t next;
    int waits;

    // DR3: ENABLE zero
    run_case("DR3", "ENABLE zero gives one zero mask with grp_last", "no_groups", 0, 20);

    // DR3: second start, every slot on disabled station 0
    load_case("zero_priority");
    write_settings(case_settings());
    push_case_beats(0, int'(case_meta[0]));
    settle_feedback();
    expected = model.sweep(settings);
    if (!expected.same(case_result()))
      fail("bench model and case zero_priority disagree");
    expected = case_result();
    stall_percent = 20;
    start_sweep(1'b0, op);
    start_cycle = core_cycle;

    // Settings for the next start written during the sweep, then a refused
    // start, whose image must not reach the running sweep
    wait_core(1500);
    load_case("duplicates_size1");
    next = case_settings();
    timed_write(ENABLE, next.enable, waits);
    check(waits == 0, "ORDER", "settings write during a sweep taken with no wait state");
    ahb.write(GROUP_SIZE, next.group_size);
    ahb.write(THRESHOLD, next.threshold);
    ahb.write(WINDOW, next.window);
    ahb.write(PRIORITY_LO, next.priority_lo);
    ahb.write(PRIORITY_HI, next.priority_hi);
    ahb.write(CTRL, 32'h1);
    wait_fabric(STATUS_DELAY);
    read_register(REFUSED_STARTS, data);
    check(data == 32'd1, "REFUSED", "start during a sweep refused and counted");

    // Reports offered during the sweep
    beats_before = first_beats;
    push_case_beats(0, int'(case_meta[0]));

    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("DR3", "second start accepted, all-zero priority list gives one zero mask", observed, candidates));
    wait (first_beats > beats_before);
    check(first_beat_cycle >= start_cycle + (NUM_PASSES - 1) * PASS_CYCLES + PASS_CYCLES / 2, "ORDER",
          $sformatf("report offered during a sweep taken %0d cycles after the start, after the last bank read",
                    first_beat_cycle - start_cycle));

    // Settings written during the sweep are used now; a start while masks wait is refused
    settle_feedback();
    settings = next;
    expected = model.sweep(settings);
    if (!expected.same(case_result()))
      fail("bench model and case duplicates_size1 disagree");
    stall_percent = 100;
    start();
    wait (grp_valid === 1'b1);
    wait_core(40);
    write_settings(random_settings());
    ahb.write(CTRL, 32'h1);
    wait_fabric(STATUS_DELAY);
    stall_percent = 20;
    collect_sweep(observed);
    candidates = {case_result()};
    void'(match_sweep("ORDER", "settings written during a sweep used at the next start, refused start while masks wait",
                      observed, candidates));
    read_register(REFUSED_STARTS, data);
    check(data == 32'd2, "REFUSED", "start while masks are pending refused and counted");

    run_case("GROUPS", "repeated slots, groups of at most two", "duplicates_size2", 0, 20, 1'b0);
    check_counters("GROUPS", 2, 4);
    check_idle_status("GROUPS");
  endtask

  // RANDOM SETTINGS
  function automatic settings_t random_settings();
    settings_t value;
    int slots [16];
    foreach (slots[k])
      slots[k] = k;
    slots.shuffle();
    value.enable = 32'($urandom_range(16'hFFFF)) | 32'h0101;
    value.group_size = 32'($urandom_range(3));
    value.threshold = 32'($urandom_range(16'hC000, 16'h0400));
    value.window = 32'($urandom_range(9, 5));
    value.priority_lo = '0;
    value.priority_hi = '0;
    for (int s = 0; s < 8; s++) begin
      value.priority_lo[4*s +: 4] = 4'(slots[s]);
      value.priority_hi[4*s +: 4] = 4'(slots[s + 8]);
    end
    return value;
  endfunction

  // START AGAINST AN OPEN OR PAUSED REPORT
  task automatic test_ordering();
    sweep_result expected;
    sweep_result without_report;
    sweep_result with_report;
    sweep_result observed;
    sweep_result candidates [$];
    transfer_t list [$];
    transfer_t op;
    logic [31:0] status;
    int last_first;
    int order;
    int offset;
    longint beats_before;
    longint pause_at;
    longint report_end;
    longint restart_cycle;
    uge_model restarted;

    // DR2: start one cycle after the first beat of the case's last report
    load_case("distinct");
    write_settings(case_settings());
    last_first = last_report_beat();
    push_case_beats(0, last_first);
    settle_feedback();
    beats_before = first_beats;
    push_case_beats(last_first, int'(case_meta[0]) - last_first);
    wait (first_beats > beats_before);
    @(posedge core_clk);
    stall_percent = 20;
    start_sweep(1'b1, op);
    check(op.done && op.wait_cycles == 0, "DR2", "start written one cycle after a first beat completes with no wait state");
    read_status(status);
    check(status[BUSY] == 1'b1, "DR2", "start taken while a report is open");
    collect_sweep(observed);
    candidates = {case_result()};
    void'(match_sweep("DR2", "start one cycle after a first beat: report written whole before the sweep", observed,
                      candidates));
    check(sweep_cycles >= 0 && sweep_cycles <= SWEEP_LIMIT + PASS_CYCLES + 64, "DR2",
          $sformatf("sweep_cycles %0d with an open report within %0d", sweep_cycles, SWEEP_LIMIT + PASS_CYCLES + 64));

    // DR2: start during a 1,000-cycle pause in the middle of a report
    pause_at = feedback.sent + 20;
    feedback.pause_after = int'(pause_at);
    feedback.pause_cycles = 1000;
    feedback.push_report(3, 256);
    wait (feedback.sent >= pause_at);
    wait_core(60);
    list.push_back(write_op(CTRL, 32'h1));
    list.push_back(write_op(ENABLE, settings.enable));
    ahb.run(list);
    check(list[0].done && list[1].done && list[1].wait_cycles <= SETTINGS_WAIT_LIMIT, "DR2",
          $sformatf("start during the pause acknowledged, settings write behind it waited %0d hclk cycles",
                    list[1].wait_cycles));
    read_status(status);
    check(status[BUSY] && status[REPORT_OPEN] && !grp_valid && feedback.sent == pause_at, "DR2",
          "start taken during the pause, report still open");
    feedback.drain();
    report_end = last_tlast_cycle;
    feedback.pause_after = -1;
    check(observed_masks.size() == 0 && !grp_valid, "DR2", "no mask before the paused report ends");
    expected = model.sweep(settings);

    // A report offered during the sweep waits for the last bank read. The short report behind it
    // is the last traffic, so its zero tones must be written with no later beat to close it.
    beats_before = first_beats;
    feedback.push_report(7, 100);
    feedback.push_report(12, 100, 40, 1'b1);
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("DR2", "1,000-cycle pause mid-report: report not split", observed, candidates));
    wait (first_beats > beats_before);
    check(first_beat_cycle >= report_end + (NUM_PASSES - 1) * PASS_CYCLES + PASS_CYCLES / 2, "ORDER",
          $sformatf("report offered during a sweep taken %0d cycles after the paused report, after the last bank read",
                    first_beat_cycle - report_end));
    settle_feedback();

    // Start and a first beat in the same window: either order, never split
    without_report = model.sweep(settings);
    feedback.hold = 1'b1;
    feedback.push_report(9, 200);
    offset = $urandom_range(12);
    fork
      start();
      begin
        wait_core(offset);
        feedback.hold = 1'b0;
      end
    join
    feedback.drain();
    with_report = model.sweep(settings);
    collect_sweep(observed);
    candidates = {without_report, with_report};
    order = match_sweep("ORDER", $sformatf("start and a first beat %0d cycles apart: either order, report not split",
                        offset), observed, candidates);
    if (order >= 0)
      $display("start and report met in the %s order", order == 0 ? "start-first" : "report-first");
    check_counters("ORDER", 0, 3);

    // MAC restart while a start waits for the open report
    // The new first beat closes the open report as a short one before the sweep, and the new
    // report itself waits for the last bank read.
    settle_feedback();
    feedback.push_report(4, 256, 30, 1'b0);
    feedback.drain();
    start();
    read_status(status);
    check(status[BUSY] && status[REPORT_OPEN] && !grp_valid, "ORDER",
          "start taken while a report stalls after 30 of its 192 beats");
    restarted = new model;
    restarted.close_short();
    expected = restarted.sweep(settings);
    beats_before = first_beats;
    restart_cycle = core_cycle;
    feedback.push_report(10, 256);
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("ORDER", "first beat offered after the start: open report closed short, sweep runs without the new one",
                      observed, candidates));
    for (int k = 0; k < 2 * PASS_CYCLES && first_beats == beats_before; k++)
      @(posedge core_clk);
    if (first_beats == beats_before)
      fail("CHECK ORDER restarted report not taken after the sweep");
    else
      check(first_beat_cycle >= restart_cycle + (NUM_PASSES - 1) * PASS_CYCLES + PASS_CYCLES / 2, "ORDER",
            $sformatf("restarted report taken %0d cycles after it was offered, after the last bank read",
                      first_beat_cycle - restart_cycle));
    settle_feedback();
    check_counters("ORDER", 0, 4);
  endtask

  // SETTINGS AND THE START HANDSHAKE
  task automatic test_settings();
    settings_t first;
    settings_t second;
    settings_t third;
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    transfer_t list [$];
    transfer_t op;
    logic [31:0] status;

    for (int s = 0; s < 16; s++)
      feedback.push_report(s, 40 + 13 * s);
    feedback.gap_percent = 10;
    settle_feedback();

    // DR14: settings back to back with the start, and writes behind it
    first = random_settings();
    second = random_settings();
    list = {write_op(ENABLE, first.enable), write_op(GROUP_SIZE, first.group_size),
            write_op(THRESHOLD, first.threshold), write_op(WINDOW, first.window),
            write_op(PRIORITY_LO, first.priority_lo), write_op(PRIORITY_HI, first.priority_hi),
            write_op(CTRL, 32'h1), write_op(ENABLE, second.enable), write_op(THRESHOLD, second.threshold),
            write_op(WINDOW, second.window)};
    ahb.run(list);
    check(list[7].done && list[7].wait_cycles >= 1 && list[7].wait_cycles <= SETTINGS_WAIT_LIMIT, "DR14",
          $sformatf("settings write behind the start held %0d hclk cycles, at least 1 and at most %0d",
                    list[7].wait_cycles, SETTINGS_WAIT_LIMIT));
    check(list[8].wait_cycles == 0 && list[9].wait_cycles == 0, "DR14", "later settings writes without a wait state");
    expected = model.sweep(first);
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("DR14", "settings written back to back with the start are the image of that start", observed,
                      candidates));
    settings = first;
    settings.enable = second.enable;
    settings.threshold = second.threshold;
    settings.window = second.window;
    check_settings("DR14", "settings written behind the start kept", settings);

    // DR14 and DR4: hresetn alone between settings and start
    third = random_settings();
    write_settings(third);
    fabric_reset(4);
    check_settings("DR4", "hresetn: reads in the first hclk cycle after release return reset values", reset_settings());
    start();
    expected = model.sweep(reset_settings());
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("DR14", "hresetn between settings and start: sweep uses the reset settings", observed,
                      candidates));

    // START_CANCELLED: a start written while core_rst_n is held low
    third = random_settings();
    write_settings(third);
    fork
      core_reset(400);
      begin
        wait_core(40);
        list = {write_op(CTRL, 32'h1), write_op(ENABLE, third.enable)};
        ahb.run(list);
        check(list[0].done && list[1].done, "CANCEL", $sformatf(
              "start written in core reset completes, settings write behind it waited %0d hclk cycles",
              list[1].wait_cycles));
        read_status(status);
        check(status[CORE_RESET] && status[START_CANCELLED] && !status[BUSY], "CANCEL",
              $sformatf("STATUS 0x%03h shows CORE_RESET and START_CANCELLED", status));
        ahb.write(STATUS, 32'h100);
        ahb.read(STATUS, status);
        check(!status[START_CANCELLED], "CANCEL", "START_CANCELLED cleared by writing 1");
      end
    join
    wait_clear();
    wait_core(200);
    read_status(status);
    check(!status[BUSY] && observed_masks.size() == 0 && !grp_valid, "CANCEL", "cancelled start does not run");

    // DR14: core_rst_n alone between settings and start
    for (int s = 0; s < 16; s += 3)
      feedback.push_report(s, 256 - 20 * s);
    settle_feedback();
    start();
    expected = model.sweep(third);
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("DR14", "core_rst_n between settings and start: sweep uses the settings from before", observed,
                      candidates));
    check_counters("SETTINGS", 0, 1);
  endtask

  // ERROR RESPONSES
  localparam int REGIONS = 7;
  logic [7:0] region_first [REGIONS] = '{8'h00, 8'h20, 8'h34, 8'h40, 8'h50, 8'h60, 8'h80};
  logic [7:0] region_last [REGIONS] = '{8'h1C, 8'h30, 8'h3C, 8'h4C, 8'h5C, 8'h7C, 8'hFC};
  logic [31:0] register_image [64];              // each readable word as it should read

  function automatic int region_of(logic [7:0] address);
    for (int r = REGIONS - 1; r > 0; r--)
      if (address >= region_first[r])
        return r;
    return 0;
  endfunction

  function automatic string phase_text(transfer_t op);
    string text;
    text = op.write ? "write" : "read";
    text = {text, $sformatf(" 0x%02h: %0d cycles, hreadyout %b, hresp %b, hrdata %h then %h, response %0d",
                            op.address, op.cycles, op.ready_trace[3:0], op.response_trace[3:0],
                            op.rdata_trace[0], op.rdata_trace[1], op.response)};
    if (!op.done)
      text = {text, ", not completed"};
    if (op.cancelled)
      text = {text, ", cancelled"};
    return text;
  endfunction

  function automatic bit error_phase(transfer_t op);
    bit good;
    good = op.done && op.response == ERROR && op.cycles == 2 && op.ready_trace[1:0] == 2'b10
           && op.response_trace[1:0] == 2'b11 && op.rdata_trace[0] == '0 && op.rdata_trace[1] == '0
           && (op.write || op.data == '0);
    if (!good)
      $display("  expected a two-cycle ERROR, %s", phase_text(op));
    return good;
  endfunction

  function automatic bit okay_phase(transfer_t op);
    bit good;
    good = op.done && op.response == OKAY && op.cycles == 1 && op.ready_trace[0] && !op.response_trace[0];
    if (!good)
      $display("  expected OKAY with no wait state, %s", phase_text(op));
    return good;
  endfunction

  function automatic bit expected_phase(transfer_t op);
    return refused(op.address, op.write) ? error_phase(op) : okay_phase(op);
  endfunction

  task automatic read_image(output logic [31:0] image [64]);
    transfer_t list [$];
    foreach (image[k])
      image[k] = '0;
    for (int k = 0; k < 64; k++)
      if (!refused(8'(4 * k), 1'b0))
        list.push_back(read_op(8'(4 * k)));
    ahb.run(list);
    foreach (list[k])
      image[list[k].address[7:2]] = list[k].data;
  endtask

  task automatic image_unchanged(output bit same);
    logic [31:0] image [64];
    read_image(image);
    same = 1'b1;
    foreach (image[k])
      if (image[k] != register_image[k]) begin
        same = 1'b0;
        $display("  register 0x%02h reads 0x%08h, expected 0x%08h", 4 * k, image[k], register_image[k]);
      end
  endtask

  // Bit k holds the bus at the k-th edge from now, the next edge being edge 0
  task automatic watch_bus(int edges, output logic [15:0] ready, output logic [15:0] response,
                           output logic [15:0] data_zero);
    ready = '0;
    response = '0;
    data_zero = '0;
    for (int k = 0; k < edges; k++) begin
      @(posedge hclk);
      ready[k] = ahb.hreadyout;
      response[k] = ahb.hresp;
      data_zero[k] = ahb.hrdata == 32'h0;
    end
  endtask

  task automatic test_errors();
    settings_t marker;
    settings_t image;
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    transfer_t list [$];
    transfer_t after [$];
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [15:0] ready;
    logic [15:0] response;
    logic [15:0] data_zero;
    int read_faults [REGIONS];
    int write_faults [REGIONS];
    string outcome;
    bit same;
    bit good;

    // Settings that a refused write of all ones would visibly change
    marker.enable = 32'h1234;
    marker.group_size = 32'h1;
    marker.threshold = 32'h2345;
    marker.window = 32'h5;
    marker.priority_lo = 32'h01234567;
    marker.priority_hi = 32'h89ABCDEF;
    write_settings(marker);
    wait_fabric(STATUS_DELAY);
    read_image(register_image);
    foreach (read_faults[r]) begin
      read_faults[r] = 0;
      write_faults[r] = 0;
    end

    // Every word read
    for (int k = 0; k < 64; k++) begin
      address = 8'(4 * k);
      list = {read_op(address)};
      ahb.run(list);
      if (!expected_phase(list[0]) || (!refused(address, 1'b0) && list[0].data != register_image[k]))
        read_faults[region_of(address)]++;
    end

    // Every word written
    // Settings take the inverse of their value and get it back. CTRL and STATUS take ones in
    // their read-only bits only, which is not refused.
    for (int k = 0; k < 64; k++) begin
      address = 8'(4 * k);
      if (address == CTRL)
        value = 32'hFFFF_FFFE;
      else if (address == STATUS)
        value = 32'hFFFF_FEFF;
      else if (refused(address, 1'b1))
        value = 32'hFFFF_FFFF;
      else
        value = ~register_image[k];
      list = {write_op(address, value)};
      ahb.run(list);
      good = expected_phase(list[0]);
      if (field_mask(address) != 0) begin
        ahb.read(address, data);
        if (((data ^ value) & field_mask(address)) != 0) begin
          good = 1'b0;
          $display("  register 0x%02h reads 0x%08h after a write of 0x%08h", address, data, value);
        end
        ahb.write(address, register_image[k]);
      end else begin
        image_unchanged(same);
        good &= same;
      end
      if (!good)
        write_faults[region_of(address)]++;
    end

    for (int r = 0; r < REGIONS; r++) begin
      if (refused(region_first[r], 1'b0))
        outcome = "two-cycle ERROR response with hrdata zero";
      else
        outcome = "OKAY with no wait state, hresp low and the register's value";
      check(read_faults[r] == 0, "ERROR", $sformatf("reads of every word from 0x%02h to 0x%02h: %s", region_first[r],
            region_last[r], outcome));
      if (refused(region_first[r], 1'b1))
        outcome = "two-cycle ERROR response and no register changed";
      else
        outcome = "OKAY with no wait state and hresp low, written fields taken";
      check(write_faults[r] == 0, "ERROR", $sformatf("writes to every word from 0x%02h to 0x%02h: %s", region_first[r],
            region_last[r], outcome));
    end
    wait_fabric(STATUS_DELAY);
    image_unchanged(same);
    check(same, "ERROR", "every readable word unchanged after the refused writes, STATUS and counters included");

    // Byte offsets
    list = {read_op(8'h37), write_op(8'h3E, '1), write_op(8'h23, '1), read_op(8'h82), read_op(8'h0B),
            write_op(8'h19, marker.priority_lo), read_op(8'h7E), write_op(8'h5D, '1)};
    ahb.run(list);
    good = 1'b1;
    foreach (list[k])
      good &= expected_phase(list[k]);
    good &= list[4].data == register_image[ENABLE >> 2] && list[6].data == register_image[8'h7C >> 2];
    image_unchanged(same);
    check(good && same, "ERROR", "haddr[1:0] ignored: each byte address gets the response of its word");

    // A transfer in the address phase of the second ERROR cycle
    list = {read_op(8'h3C), read_op(ENABLE), write_op(8'h5C, '1), write_op(THRESHOLD, 32'h3456),
            read_op(THRESHOLD), write_op(8'h4C, '1), read_op(GROUP_SIZE)};
    ahb.run(list);
    good = error_phase(list[0]) && okay_phase(list[1]) && list[1].data[15:0] == marker.enable[15:0]
           && error_phase(list[2]) && okay_phase(list[3]) && okay_phase(list[4]) && list[4].data[15:0] == 16'h3456
           && error_phase(list[5]) && okay_phase(list[6]) && list[6].data[1:0] == marker.group_size[1:0];
    check(good, "ERROR", "read and write in the second cycle of an ERROR taken, each with the response of its own address");
    settings.threshold = 32'h3456;
    register_image[THRESHOLD >> 2] = 32'h3456;

    // IDLE in the second ERROR cycle
    list = {read_op(8'h54)};
    ahb.run(list);
    @(posedge hclk);
    check(error_phase(list[0]) && ahb.hresp === 1'b0 && ahb.hreadyout === 1'b1, "ERROR",
          "ERROR followed by IDLE: hresp low and hreadyout high in the cycle after the second");
    list = {write_op(8'h80, '1), write_op(ENABLE, 32'h0000_0F0F), read_op(ENABLE)};
    list[1].cancel = 1'b1;
    ahb.run(list);
    good = error_phase(list[0]) && list[1].cancelled && !list[1].done && okay_phase(list[2])
           && list[2].data[15:0] == marker.enable[15:0];
    if (!list[1].cancelled)
      $display("  %s", phase_text(list[1]));
    check(good, "ERROR", "write cancelled by IDLE in the second cycle of an ERROR not taken, then a read OKAY");

    // Back-to-back ERRORs
    read_image(register_image);
    list = {read_op(8'h34), write_op(8'h3C, '1), read_op(8'h50), write_op(SWEEPS, '1), read_op(8'hFC),
            write_op(8'h7C, '1), read_op(8'h80), write_op(8'h40, '1), read_op(SWEEPS)};
    ahb.run(list);
    good = 1'b1;
    for (int k = 0; k < 8; k++)
      good &= error_phase(list[k]);
    good &= okay_phase(list[8]) && list[8].data == register_image[SWEEPS >> 2];
    check(good, "ERROR", "eight ERROR responses back to back keep hresp high throughout, then a read OKAY");
    image_unchanged(same);
    check(same, "ERROR", "no register changed by back-to-back refused writes");

    // hresetn in the first and in the second ERROR cycle, then an access in the first cycle after release
    for (int cycle = 1; cycle <= 2; cycle++) begin
      if (cycle == 1) begin
        list = {read_op(8'h58), write_op(ENABLE, 32'h0000_00FF)};
        after = {read_op(8'h3C), read_op(ENABLE)};
      end else begin
        list = {write_op(8'h88, '1), read_op(8'hF0)};
        after = {write_op(ENABLE, 32'h0000_C3C3), read_op(ENABLE)};
      end
      @(posedge hclk);
      fork
        ahb.run(list);
        watch_bus(cycle + 6, ready, response, data_zero);
        begin
          wait_fabric(cycle - 1);
          fabric_reset(4);
          ahb.run(after);
        end
      join
      good = 1'b1;
      for (int k = 1; k <= cycle + 4; k++)
        if (k <= cycle)
          good &= ready[k] == (k == 2) && response[k] && data_zero[k];
        else
          good &= ready[k] && !response[k] && data_zero[k];
      if (!good)
        $display("  edges 0 to 7 from the one that takes the ERROR: hreadyout %b, hresp %b, hrdata zero %b",
                 ready[7:0], response[7:0], data_zero[7:0]);
      if (cycle == 1)
        outcome = "first";
      else
        outcome = "second";
      check(good, "ERROR", $sformatf("hresetn in the %s ERROR cycle: response abandoned, hresp low and hreadyout high from the first edge in reset",
            outcome));
      if (cycle == 1)
        check(error_phase(after[0]) && okay_phase(after[1]) && after[1].data[15:0] == 16'h0, "ERROR",
              "unmapped read in the first cycle after hresetn gets a two-cycle ERROR, then ENABLE reads its reset value");
      else
        check(okay_phase(after[0]) && okay_phase(after[1]) && after[1].data[15:0] == 16'hC3C3, "ERROR",
              "ENABLE write in the first cycle after hresetn taken with OKAY");
    end
    settings.enable = 32'h0000_C3C3;

    // ERROR transfers around a start handshake
    image = random_settings();
    write_settings(image);
    list = {write_op(CTRL, 32'h1), write_op(ENABLE, 32'h0000_FFFF), read_op(8'h84), read_op(ENABLE),
            write_op(8'h64, '1)};
    ahb.run(list);
    good = okay_phase(list[0]) && list[1].done && list[1].response == OKAY && list[1].wait_cycles >= 1
           && list[1].wait_cycles <= SETTINGS_WAIT_LIMIT && list[1].response_trace == '0 && error_phase(list[2])
           && okay_phase(list[3]) && list[3].data[15:0] == 16'hFFFF && error_phase(list[4]);
    if (!good)
      $display("  %s", phase_text(list[1]));
    check(good, "ERROR", $sformatf(
          "ERROR read behind a settings write held %0d hclk cycles by the start gets its two cycles when the write completes",
          list[1].wait_cycles));
    list = {write_op(CTRL, 32'h1), write_op(REFUSED_STARTS, '1), write_op(ENABLE, image.enable)};
    ahb.run(list);
    good = okay_phase(list[0]) && error_phase(list[1]) && list[2].done && list[2].response == OKAY
           && list[2].response_trace == '0;
    check(good, "ERROR", "ERROR write right behind a start write gets its two cycles without waiting on the handshake");
    settings = image;
    expected = model.sweep(image);
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("ERROR", "sweep with ERROR transfers around its start handshake uses the image from before the start",
                      observed, candidates));
    check_counters("ERROR", 1, 2);
    check_idle_status("ERROR");
  endtask

  // RANDOM TRAFFIC
  bit traffic_stop;

  function automatic void push_random_report();
    int station;
    int tones;
    int count;
    int kind;
    station = $urandom_range(15);
    case ($urandom_range(3))
      0, 1: tones = $urandom_range(8, 1);
      1: tones = $urandom_range(256, 1);
      default: tones = $urandom_range(256, 200);
    endcase
    count = (3 * tones + 3) / 4;
    kind = $urandom_range(99);
    if (kind < 60 || count < 2) begin
      feedback.push_report(station, tones);
    end else if (kind < 72) begin
      feedback.push_report(station, tones, $urandom_range(count - 1, 1), 1'b1);
    end else if (kind < 82) begin
      feedback.push_report(station, tones);
      feedback.beats[feedback.beats.size() - 1][77] = 1'b0;
      feedback.push_orphans($urandom_range(4, 1));
    end else if (kind < 90) begin
      feedback.push_report(station, tones, $urandom_range(count - 1, 1), 1'b0);
    end else begin
      feedback.push_orphans($urandom_range(3, 1));
    end
  endfunction

  task automatic random_access();
    logic [7:0] address;
    logic [31:0] data;
    transfer_t list [$];
    case ($urandom_range(9))
      0, 1, 2: list.push_back(write_op(ENABLE + 8'(4 * $urandom_range(5)), $urandom()));
      3: list.push_back(write_op(STATUS, $urandom()));
      4, 5, 6: list.push_back(read_op(8'(4 * $urandom_range(12))));
      7: list.push_back(read_op(8'h40 + 8'(4 * $urandom_range(11))));
      default: list.push_back(read_op(8'h80 + 8'(4 * $urandom_range(31))));
    endcase
    ahb.run(list);

    // Unmapped addresses read zero
    address = list[0].address;
    if (!list[0].write && list[0].done && (address inside {[8'h34:8'h3C], [8'h50:8'h5C]} || address >= 8'h80)
        && list[0].data != 0)
      fail($sformatf("CHECK REGISTERS unmapped address 0x%02h reads 0x%08h", address, list[0].data));
    if (!traffic_stop)
      wait_fabric($urandom_range(3));
  endtask

  // DR4: a beat held valid through core_rst_n is taken when the clear ends
  task automatic check_held_beat();
    int edges;
    if (!feedback.fb_tvalid) begin
      $display("no beat held at the release of core_rst_n");
      return;
    end
    edges = 0;
    do begin
      @(posedge core_clk);
      edges++;
    end while (!(feedback.fb_tvalid && feedback.fb_tready) && edges <= CLEAR_CYCLES + 40);
    check(edges <= CLEAR_CYCLES + 1, "DR4", $sformatf(
          "core_rst_n: beat held valid from the first cycle after release taken %0d cycles after release", edges));
  endtask

  // START AGAINST THE RELEASE OF CORE_RST_N
  // H1 is the hclk edge that ends the data phase of the start write. A position counts core_clk
  // edges from the last one at or before H1 to the edge that releases core_rst_n.
  localparam int HCLK_PS = 2500;
  localparam int RELEASE_LEAD = 16;              // hclk edges from the first edge of a trial to H1
  localparam int RELEASE_HOLD = 30;              // core_clk cycles of core_rst_n low
  localparam int RELEASE_FIRST = -9;
  localparam int RELEASE_LAST = 9;
  localparam int FABRIC_HOLD = 48;               // hclk cycles of hresetn low

  int release_phases [6] = '{50, 189, 328, 467, 606, 745};   // ps from a core_clk edge to H1
  int core_period_ps;
  int core_rise_ps;                              // first rising edge of core_clk

  // $realtime goes through a real variable because Verilator drops its fraction when it is
  // scaled in the same expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic int core_phase(longint time_ps);
    return int'((time_ps - core_rise_ps) % core_period_ps);
  endfunction

  // An hclk edge slips 1 ps a cycle against core_clk (2,500 ps against three 833 ps cycles), so
  // any phase comes round within one core_clk period of hclk cycles.
  task automatic wait_phase(int phase);
    for (int k = 0; k <= 2 * core_period_ps; k++) begin
      @(posedge hclk);
      if ((core_phase(now_ps() + HCLK_PS * RELEASE_LEAD) - phase + core_period_ps) % core_period_ps < 4)
        return;
    end
  endtask

  // Called right after an hclk edge. The hclk edges after the release are counted from the rise
  // of core_rst_n, 100 ps after its edge, because an hclk edge in between still samples it low.
  task automatic release_trial(int position, output int phase, output int edges, output transfer_t op,
                               output bit busy, output logic [31:0] status);
    transfer_t list [$];
    longint first_ps;
    longint h1_ps;
    longint write_end_ps;
    longint release_ps;
    int lead;

    first_ps = now_ps();
    h1_ps = first_ps + HCLK_PS * RELEASE_LEAD;
    phase = core_phase(h1_ps);
    lead = int'((h1_ps - phase - first_ps + core_phase(first_ps)) / core_period_ps) + position - RELEASE_HOLD - 1;
    list = {write_op(CTRL, 32'h1)};
    fork
      begin
        wait_fabric(RELEASE_LEAD - 2);
        ahb.run(list);
        write_end_ps = now_ps();
      end
      begin
        wait_core(lead);
        core_reset(RELEASE_HOLD);
        release_ps = now_ps();
      end
    join
    op = list[0];
    if (write_end_ps != h1_ps + 100 || release_ps != h1_ps - phase + position * core_period_ps + 100)
      fail($sformatf("bench: trial at position %0d missed its edges", position));
    edges = h1_ps < release_ps ? 0 : int'((h1_ps - release_ps) / HCLK_PS) + 1;

    // Taken or not, read STATUS until the start would show in BUSY
    list = {};
    repeat (STATUS_DELAY)
      list.push_back(read_op(STATUS));
    ahb.run(list);
    busy = 1'b0;
    foreach (list[k])
      busy |= list[k].data[BUSY];
    status = list[list.size() - 1].data;
  endtask

  task automatic test_start_release();
    transfer_t op;
    logic [31:0] status;
    string outcome;
    string outcomes;
    longint first_cycle;
    int phase;
    int edges;
    int taken;
    int withdrawn;
    int errors_before;
    bit busy;

    taken = 0;
    withdrawn = 0;
    errors_before = total_failures();
    first_cycle = core_cycle;
    for (int position = RELEASE_FIRST; position <= RELEASE_LAST; position++) begin
      outcomes = "";
      foreach (release_phases[p]) begin
        ahb.write(STATUS, 32'h100);
        wait_phase(release_phases[p]);
        release_trial(position, phase, edges, op, busy, status);
        if (!(op.done && op.wait_cycles == 0 && op.response == OKAY))
          fail($sformatf("CHECK RELEASE start write at position %0d, phase %0d ps: not completed with OKAY and no wait",
                         position, phase));
        if (busy) begin
          outcome = "taken";
          taken++;
        end else begin
          outcome = "withdrawn";
          withdrawn++;
        end
        if (busy == status[START_CANCELLED] || busy != (edges >= 3))
          fail($sformatf("CHECK RELEASE start ending at hclk edge %0d after the release of core_rst_n (position %0d, phase %0d ps) %s with START_CANCELLED %0b, STATUS 0x%03h",
                         edges, position, phase, outcome, status[START_CANCELLED], status));
        outcomes = {outcomes, $sformatf(" %0d:%0d%s", phase, edges, busy ? "T" : "W")};

        // End a taken sweep before the next trial
        if (busy)
          core_reset(16);
        wait_clear();
        if (observed_masks.size() != 0 || grp_valid)
          fail($sformatf("CHECK RELEASE mask sent after the start at position %0d, phase %0d ps", position, phase));
        observed_masks.delete();
      end
      $display("release at %0d core_clk edges from H1, phase in ps:hclk edges to H1, taken or withdrawn:%s", position, outcomes);
    end
    check(total_failures() == errors_before, "RELEASE", $sformatf(
          "start against the release of core_rst_n at %0d positions and phases %0d to %0d ps: a sweep exactly when START_CANCELLED reads 0, taken from the third hclk edge on (%0d taken, %0d withdrawn, %0d core_clk cycles)",
          RELEASE_LAST - RELEASE_FIRST + 1, release_phases[0], release_phases[$size(release_phases) - 1], taken,
          withdrawn, core_cycle - first_cycle));
  endtask

  // READS AFTER A LONG HRESETN
  // Entered with no report open and the masks of a sweep waiting on grp_ready. The sweep ends and
  // three orphan beats arrive early in the reset, so a read after it may show the reset values or
  // the core state after them, never the state from before.
  task automatic reads_after_fabric_reset();
    transfer_t list [$];
    logic [31:0] count;
    logic [31:0] status;
    longint end_ps;
    longint release_ps;
    string text;
    bit four;
    bit stale;
    bit busy;

    feedback.push_orphans(1);
    feedback.drain();
    wait_fabric(20);
    list = {read_op(ORPHAN_BEATS), read_op(STATUS)};
    ahb.run(list);
    check(list[0].data == 32'd1 && list[1].data[BUSY] && !list[1].data[START_CANCELLED], "FABRIC",
          "one orphan beat counted and the sweep pending with START_CANCELLED clear before hresetn");

    end_ps = 0;
    fork
      begin
        @(posedge hclk);
        #0.1 hresetn = 1'b0;
        repeat (FABRIC_HOLD) @(posedge hclk);
        #0.1 hresetn = 1'b1;
        release_ps = now_ps();
        settings = reset_settings();
        list = {};
        repeat (10) begin
          list.push_back(read_op(ORPHAN_BEATS));
          list.push_back(read_op(STATUS));
        end
        ahb.run(list);
      end
      begin
        wait_fabric(3);
        feedback.push_orphans(3);
        stall_percent = 0;
        feedback.drain();
        for (int k = 0; k < 2000 && end_ps == 0; k++) begin
          @(posedge core_clk);
          if (observed_masks.size() > 0 && observed_masks[observed_masks.size() - 1][16])
            end_ps = now_ps();
        end
      end
    join
    if (end_ps == 0 || end_ps > release_ps - 17 * HCLK_PS)
      fail("bench: sweep did not end early in hresetn");

    text = "";
    four = 1'b0;
    stale = 1'b0;
    busy = 1'b0;
    for (int k = 0; k < list.size(); k += 2) begin
      count = list[k].data;
      status = list[k + 1].data;
      text = {text, $sformatf(" %0d/%03h", count, status)};
      if (!list[k].done || !(count == 32'd4 || (count == 32'd0 && !four)))
        stale = 1'b1;
      four |= count == 32'd4;
      busy |= status[BUSY];
    end
    $display("ORPHAN_BEATS/STATUS from the first cycle after the release of hresetn:%s", text);
    check(!stale && four, "FABRIC", $sformatf(
          "ORPHAN_BEATS from the first hclk cycle after a %0d-cycle hresetn reads 0 then 4, never the 1 from before the reset",
          FABRIC_HOLD));
    check(!busy, "FABRIC", "BUSY of the sweep that ended early in hresetn does not come back after it");
  endtask

  // A start ending at the third hclk edge after the release runs to its last mask, which waits on
  // grp_ready until the reads after hresetn begin.
  task automatic test_release_sweep();
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    transfer_t op;
    logic [31:0] status;
    int phase;
    int edges;
    bit busy;

    write_settings(random_settings());
    stall_percent = 100;
    ahb.write(STATUS, 32'h100);
    wait_phase(release_phases[2]);
    release_trial(-6, phase, edges, op, busy, status);
    check(op.done && edges == 3 && busy && !status[START_CANCELLED], "RELEASE", $sformatf(
          "start ending at the third hclk edge after the release (phase %0d ps) taken, START_CANCELLED clear", phase));
    expected = model.sweep(settings);
    wait (grp_valid === 1'b1);

    reads_after_fabric_reset();
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("RELEASE", "start at the third hclk edge after the release: masks accepted, ORTH and NORM",
                      observed, candidates));
    check_counters("RELEASE", 0, 1);
    read_status(status);
    check(status == 32'h0, "RELEASE", $sformatf("STATUS 0x%03h after the sweep: BUSY and START_CANCELLED clear", status));
  endtask

  // STATUS THROUGH CORE_RST_N
  // STATUS is read at every hclk edge from a few cycles before the assertion until well after
  // the bank clear. The reads go back to back with no wait state, so read k ends its data phase
  // at the (k + 2)-th hclk edge after the edge that begins the poll.
  localparam int READ_BOUND = 16;                // hclk cycles for a read to show the core state
  localparam int POLL_LEAD = 4;                  // hclk edges polled before the reset begins
  localparam int POLL_TAIL = 12;                 // reads after the clear and READ_BOUND

  int poll_holds [5] = '{20, 40, 75, 130, 200};  // core_clk cycles of core_rst_n low

  function automatic string edge_text(longint read_ps, longint event_ps, string event_name);
    if (read_ps < event_ps)
      return $sformatf("%0d hclk edges before the %s", int'((event_ps - read_ps + HCLK_PS - 1) / HCLK_PS), event_name);
    return $sformatf("hclk edge %0d after the %s", int'((read_ps - event_ps) / HCLK_PS) + 1, event_name);
  endfunction

  // kind 0 starts from idle, 1 from a running sweep, 2 from the bank clear of an earlier reset,
  // and shift delays the assertion by whole core_clk cycles. FILL is already clear before the
  // assertion in kinds 0 and 1, so there every read up to the release must show it clear, while
  // kind 2 is judged only from READ_BOUND cycles after the assertion.
  task automatic poll_trial(int kind, int hold, int shift, output int judged);
    transfer_t list [$];
    int faults [4];                              // FILL up to the release, CORE_RESET, value, FILL after
    string first_fault [4];
    logic [3:0] broken;
    logic [31:0] status;
    logic [31:0] previous;
    longint first_ps;
    longint read_ps;
    longint assert_ps;
    longint release_ps;
    longint window_ps;
    longint idle_ps;
    int reads;
    int count;
    int cleared;
    int filled;
    int after;
    string situation;
    string name;
    string trace;
    string text;
    bit back_to_back;
    bit busy_before;
    bit fill_before;

    case (kind)
      0: situation = "from idle";
      1: situation = "during a sweep";
      default: situation = "in the bank clear of an earlier reset";
    endcase
    name = $sformatf("%0d-cycle core_rst_n %s", hold, situation);
    reads = POLL_LEAD + 2 + (shift + 1 + hold + CLEAR_CYCLES) * core_period_ps / HCLK_PS + READ_BOUND + POLL_TAIL;
    repeat (reads)
      list.push_back(read_op(STATUS));

    @(posedge hclk);
    first_ps = now_ps();
    fork
      ahb.run(list);
      begin
        wait_fabric(POLL_LEAD);
        wait_core(shift);
        core_reset(hold);
        release_ps = now_ps();
      end
    join
    assert_ps = release_ps - hold * core_period_ps;
    window_ps = assert_ps + READ_BOUND * HCLK_PS;
    idle_ps = release_ps + CLEAR_CYCLES * core_period_ps + READ_BOUND * HCLK_PS;

    // Judge each read by the edge that ends it
    faults = '{0, 0, 0, 0};
    judged = 0;
    cleared = 0;
    filled = 0;
    after = 0;
    back_to_back = 1'b1;
    busy_before = 1'b0;
    fill_before = 1'b0;
    trace = "";
    count = 0;
    foreach (list[k]) begin
      status = list[k].data;
      read_ps = first_ps + (k + 2) * HCLK_PS;
      back_to_back &= list[k].done && list[k].wait_cycles == 0 && list[k].response == OKAY;
      broken = '0;
      if (read_ps < assert_ps) begin
        busy_before |= status[BUSY];
        fill_before |= status[FILL];
      end
      if (read_ps <= release_ps && (kind != 2 || read_ps >= window_ps)) begin
        cleared++;
        broken[0] = status[FILL];
      end
      if (read_ps >= window_ps && read_ps <= release_ps) begin
        judged++;
        broken[1] = !status[CORE_RESET];
        broken[2] = status != 32'h004;
      end
      if (read_ps > release_ps && read_ps < idle_ps && status[FILL])
        filled++;
      if (read_ps >= idle_ps) begin
        after++;
        broken[3] = status[FILL];
      end
      if (broken != '0) begin
        if (read_ps <= release_ps)
          text = $sformatf("STATUS 0x%03h at %s", status, edge_text(read_ps, assert_ps, "assertion"));
        else
          text = $sformatf("STATUS 0x%03h at %s", status, edge_text(read_ps, release_ps, "release"));
        foreach (faults[r])
          if (broken[r]) begin
            if (faults[r] == 0)
              first_fault[r] = text;
            faults[r]++;
          end
      end

      // Runs of one value, with the assertion and the release marked
      if (k > 0 && (status != previous || read_ps - HCLK_PS < assert_ps && read_ps >= assert_ps
                    || read_ps - HCLK_PS < release_ps && read_ps >= release_ps)) begin
        trace = {trace, $sformatf(" %03hx%0d", previous, count)};
        count = 0;
      end
      if (read_ps - HCLK_PS < assert_ps && read_ps >= assert_ps)
        trace = {trace, " A"};
      if (read_ps - HCLK_PS < release_ps && read_ps >= release_ps)
        trace = {trace, " R"};
      previous = status;
      count++;
    end
    trace = {trace, $sformatf(" %03hx%0d", previous, count)};
    $display("STATUS through a %s, next hclk edge %0d ps after the assertion and %0d ps after the release:%s", name,
             (HCLK_PS - (assert_ps - first_ps) % HCLK_PS) % HCLK_PS,
             (HCLK_PS - (release_ps - first_ps) % HCLK_PS) % HCLK_PS, trace);

    // The poll must have covered what it judges
    if (!back_to_back)
      fail($sformatf("bench: STATUS reads through the %s not back to back", name));
    if (kind == 1 && !busy_before)
      fail($sformatf("bench: no sweep pending before the %s", name));
    if (kind == 2 && !fill_before)
      fail($sformatf("bench: FILL not seen before the %s", name));
    if (release_ps - window_ps >= HCLK_PS && judged == 0)
      fail($sformatf("bench: no read judged in the %s", name));
    if (after == 0)
      fail($sformatf("bench: poll ended before the bank clear after the %s", name));

    if (faults[0] > 0)
      fail($sformatf("CHECK FILL %s: FILL read 1 in %0d of %0d reads up to the release, first %s", name,
                     faults[0], cleared, first_fault[0]));
    if (faults[1] > 0)
      fail($sformatf("CHECK FILL %s: CORE_RESET read 0 in %0d of %0d reads from %0d hclk cycles after the assertion to the release, first %s",
                     name, faults[1], judged, READ_BOUND, first_fault[1]));
    if (faults[2] > 0)
      fail($sformatf("CHECK FILL %s: STATUS not 0x004 in %0d of %0d reads from %0d hclk cycles after the assertion to the release, first %s",
                     name, faults[2], judged, READ_BOUND, first_fault[2]));
    if (filled == 0)
      fail($sformatf("CHECK FILL %s: FILL never read 1 in the bank clear after the release", name));
    if (faults[3] > 0)
      fail($sformatf("CHECK FILL %s: FILL read 1 in %0d of %0d reads after the bank clear, first %s", name,
                     faults[3], after, first_fault[3]));
    if (list[reads - 1].data != 32'h000)
      fail($sformatf("CHECK FILL %s: STATUS 0x%03h at the end of the poll, not idle", name, list[reads - 1].data));
  endtask

  task automatic test_fill_reset();
    logic [31:0] status;
    int errors_before;
    int trials;
    int judged;
    int total_judged;

    errors_before = total_failures();
    trials = 0;
    total_judged = 0;
    for (int kind = 0; kind < 3; kind++) begin
      foreach (poll_holds[h]) begin
        // The phases go five apart, 695 ps on: an hclk edge slips 1 ps a cycle and a trial takes
        // 150 to 600 hclk cycles, so the next phase comes round soon after it.
        wait_phase(release_phases[trials * 5 % $size(release_phases)]);
        if (kind == 0) begin
          read_status(status);
          if (status != 32'h000)
            fail($sformatf("bench: STATUS 0x%03h before the %0d-cycle core_rst_n from idle", status, poll_holds[h]));
        end else if (kind == 1) begin
          start();
          wait_core(300 + 200 * h);
        end else begin
          core_reset(16);
          wait_core(50 + 40 * h);
        end

        poll_trial(kind, poll_holds[h], trials % 3, judged);
        trials++;
        total_judged += judged;
        if (observed_masks.size() != 0 || grp_valid)
          fail($sformatf("CHECK FILL mask sent after the %0d-cycle core_rst_n", poll_holds[h]));
        observed_masks.delete();
        wait_clear();
      end
    end
    check(total_failures() == errors_before, "FILL", $sformatf(
          "STATUS read at every hclk edge through %0d core resets of %0d to %0d core_clk cycles from idle, during a sweep and in a bank clear: FILL 0, CORE_RESET 1 and STATUS 0x004 from %0d hclk cycles after the assertion to the release (%0d reads), FILL 1 in the clear and 0 after it",
          trials, poll_holds[0], poll_holds[$size(poll_holds) - 1], READ_BOUND, total_judged));
  endtask

  // EACH RESET ALONE IN MID-TRAFFIC
  int traffic_stations [8] = '{0, 2, 5, 8, 11, 13, 14, 15};

  task automatic test_resets();
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    settings_t final_settings;
    transfer_t list [$];
    longint sent_before;
    bit same;

    feedback.gap_percent = 10;
    foreach (traffic_stations[k])
      feedback.push_report(traffic_stations[k], 256);
    settle_feedback();

    // A report cut by core_rst_n alone: the MAC is not reset and holds the next beat
    feedback.gap_percent = 0;
    sent_before = feedback.sent;
    feedback.push_report(6, 256);
    wait (feedback.sent >= sent_before + 40);
    core_reset(16);
    $display("%0d beats of the cut report left at the release", feedback.beats.size());
    check_held_beat();
    feedback.drain();
    check_counters("CUT", 0, 0);

    // core_rst_n a few cycles after a first beat, while it moves through the unpacker
    for (int offset = 0; offset < 8; offset++) begin
      longint beats_before;
      beats_before = first_beats;
      feedback.push_report(offset, 64);
      wait (first_beats > beats_before);
      wait_core(offset);
      core_reset(16);
      feedback.drain();
      wait_clear();
    end
    check_counters("CUT", 0, 0);

    // DR5: a short report for another station, then fresh reports
    feedback.gap_percent = 10;
    feedback.push_report(9, 200, 60, 1'b1);
    feedback.push_report(6, 256);
    feedback.push_report(12, 256);

    // hresetn alone with both ports busy
    traffic_stop = 1'b0;
    fork
      while (!traffic_stop)
        random_access();
      begin
        wait_fabric(30);
        traffic_stop = 1'b1;
        fabric_reset(4);
        list = {write_op(ENABLE, 32'h0000A5C3), read_op(ENABLE), read_op(GROUP_SIZE), read_op(THRESHOLD),
                read_op(WINDOW), read_op(PRIORITY_LO), read_op(PRIORITY_HI)};
        ahb.run(list);
        same = list[0].done && list[1].data[15:0] == 16'hA5C3 && list[2].data[1:0] == 2'd3
               && list[3].data[15:0] == 16'h1000 && list[4].data[3:0] == 4'd8
               && list[5].data == 32'h76543210 && list[6].data == 32'hFEDCBA98;
        check(same, "DR4", "hresetn: write in the first hclk cycle after release taken, other settings at reset values");
      end
    join
    settle_feedback();

    final_settings = random_settings();
    write_settings(final_settings);
    start();
    expected = model.sweep(final_settings);

    // hresetn alone during the sweep
    wait_core(4000);
    fabric_reset(4);
    check_settings("RESET", "hresetn during a sweep: settings back to reset values", reset_settings());
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("DR5", "core_rst_n mid-report, short report for another station, hresetn during the sweep",
                      observed, candidates));
    check_counters("RESET", 0, 1);
    check_idle_status("RESET");

    // STATUS read through core resets
    test_fill_reset();

    // Start written as core_rst_n is released
    test_start_release();
    test_release_sweep();
  endtask

  // MINIMUM-LENGTH RESETS FROM A RANDOM STATE
  task automatic test_random();
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    settings_t final_settings;
    bit reports_stop;
    int kind;
    int skew;
    string name;

    kind = seed % 3;
    name = kind == 0 ? "core_rst_n alone" : kind == 1 ? "hresetn alone" : "both resets";
    feedback.gap_percent = 20;
    stall_percent = 30;
    reports_stop = 1'b0;
    traffic_stop = 1'b0;
    fork
      while (!reports_stop) begin
        if (feedback.beats.size() < 16)
          push_random_report();
        @(posedge core_clk);
      end
      while (!traffic_stop)
        random_access();
      begin
        wait_core($urandom_range(14000, 8000));
        feedback.gap_percent = 0;
        skew = $urandom_range(12);
        $display("%s at minimum length, cycle %0d, skew %0d", name, core_cycle, skew);
        fork
          if (kind != 1) begin
            core_reset(16);
            check_held_beat();
          end
          if (kind != 0) begin
            wait_core(skew);
            traffic_stop = 1'b1;
            fabric_reset(4);
            check_settings("DR4", "hresetn: reads in the first hclk cycle after release return reset values",
                           reset_settings());
          end
        join
        feedback.gap_percent = 20;
        wait_core(1500);
        reports_stop = 1'b1;
        traffic_stop = 1'b1;
      end
    join

    // Close any cut report, then a sweep from the idle port
    feedback.push_report($urandom_range(15), $urandom_range(256, 1));
    settle_feedback();
    final_settings = random_settings();
    write_settings(final_settings);
    start();
    expected = model.sweep(final_settings);
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("RESET", $sformatf("%s in random traffic, then a sweep against the model", name), observed,
                      candidates));
    check_counters("RESET", 0, 1);
    check_idle_status("RESET");
  endtask

  // RESETS IN EACH CYCLE OF A START HANDSHAKE
  task automatic reload_banks();
    wait_clear();
    feedback.push_report($urandom_range(7), $urandom_range(64, 1));
    feedback.push_report($urandom_range(15, 8), $urandom_range(64, 1));
    settle_feedback();
  endtask

  task automatic test_handshake();
    settings_t image;
    sweep_result expected;
    sweep_result observed;
    sweep_result candidates [$];
    transfer_t list [$];
    logic [31:0] status;
    int offsets;
    int taken;
    int withdrawn;
    int errors_before;
    string name;

    image = random_settings();
    image.enable = 32'hFFFF;
    write_settings(image);
    reload_banks();

    for (int kind = 0; kind < 3; kind++) begin
      name = kind == 0 ? "core_rst_n" : kind == 1 ? "hresetn" : "both resets";
      offsets = kind == 0 ? 30 : 10;
      taken = 0;
      withdrawn = 0;
      errors_before = total_failures();
      for (int offset = 0; offset < offsets; offset++) begin
        stall_percent = $urandom_range(40);
        list = {write_op(CTRL, 32'h1)};
        fork
          ahb.run(list);
          begin
            if (kind == 0) begin
              wait_core(offset);
              core_reset(16);
            end else if (kind == 1) begin
              wait_fabric(offset);
              fabric_reset(4);
            end else begin
              wait_fabric(offset);
              both_resets(16, 4, $urandom_range(3));
            end
          end
        join
        if (!(list[0].done || (kind != 0 && list[0].aborted)))
          fail($sformatf("CHECK HANDSHAKE %s at offset %0d: start write neither completed nor ended by hresetn", name,
                         offset));
        read_status(status);
        if (kind != 1 && status[BUSY])
          fail($sformatf("CHECK HANDSHAKE %s at offset %0d left a start pending", name, offset));
        if (kind == 1 && status[START_CANCELLED])
          fail($sformatf("CHECK HANDSHAKE hresetn at offset %0d set START_CANCELLED", offset));
        if (kind == 0 && !status[START_CANCELLED] || kind == 1 && status[BUSY])
          taken++;
        else
          withdrawn++;

        // A start taken before hresetn runs with the whole image; two such sweeps are run to the end
        if (kind == 1 && status[BUSY] && taken <= 2) begin
          expected = model.sweep(image);
          collect_sweep(observed);
          candidates = {expected};
          void'(match_sweep("HANDSHAKE", $sformatf("hresetn at offset %0d after the core took the start: sweep uses the whole image",
                            offset), observed, candidates));
        end
        if (kind == 1 && status[BUSY] && taken > 2) begin
          core_reset(16);
          observed_masks.delete();
          reload_banks();
        end
        if (status[START_CANCELLED])
          ahb.write(STATUS, 32'h100);
        if (kind != 0)
          write_settings(image);

        // A clean start is taken afterwards, then a core reset ends its sweep
        start();
        read_status(status);
        if (!status[BUSY])
          fail($sformatf("CHECK HANDSHAKE clean start after %s at offset %0d not taken", name, offset));
        core_reset(16);
        observed_masks.delete();
        reload_banks();
      end
      check(total_failures() == errors_before, "HANDSHAKE", $sformatf(
            "%s in each of %0d cycles of a start handshake: no hang, no stale start, clean start taken (%0d taken, %0d withdrawn)",
            name, offsets, taken, withdrawn));
    end

    // A clean start after the offsets gives correct masks
    stall_percent = 20;
    start();
    expected = model.sweep(image);
    collect_sweep(observed);
    candidates = {expected};
    void'(match_sweep("HANDSHAKE", "clean start after the resets: masks against the model", observed, candidates));
    check_counters("HANDSHAKE", 0, 1);
  endtask

  // RUN
  initial begin
    int high_ps;
    int low_ps;
    int offset_ps;

    failures = 0;
    stall_percent = 0;
    checks_on = 1'b0;
    core_cycle = 0;
    since_release = 0;
    first_beat_cycle = 0;
    first_beats = 0;
    last_tlast_cycle = 0;
    sweep_cycles = -1;
    start_time = 0;
    measuring = 1'b0;
    measure_edges = 0;
    previous_rst_n = 1'b0;
    previous_hresetn = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_mask = '0;
    previous_last = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    grp_ready = 1'b0;
    core_clk = 1'b0;
    hclk = 1'b0;
    error_cycle = 0;
    model.reset();
    settings = reset_settings();
    load_responses();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    void'($urandom(seed));

    // hclk starts at an odd offset that moves with the seed
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    offset_ps = 173 + (seed * 1657) % 2281;
    core_period_ps = high_ps + low_ps;
    core_rise_ps = low_ps;
    $display("test %s seed %0d: core_clk %0d ps, hclk 2500 ps from %0d ps, LANES %0d", test, seed,
             high_ps + low_ps, offset_ps, LANES);

    fork
      forever begin
        #(low_ps * 1ps) core_clk = 1'b1;
        #(high_ps * 1ps) core_clk = 1'b0;
      end
      begin
        #(offset_ps * 1ps);
        forever begin
          hclk = 1'b1;
          #1.25 hclk = 1'b0;
          #1.25;
        end
      end
    join_none

    power_on();
    case (test)
      "workload": test_workload();
      "reports": test_reports();
      "codes": test_codes();
      "groups": test_groups();
      "ordering": test_ordering();
      "settings": begin
        test_settings();
        test_errors();
      end
      "resets": test_resets();
      "random": test_random();
      "handshake": test_handshake();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_core(64);
    if (total_failures() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", total_failures());
    $finish;
  end

  // WATCHDOG
  initial begin
    #400us;
    fail("watchdog: run did not end in 400 us");
    $display("BENCH FAIL %0d failures", total_failures());
    $finish;
  end

endmodule
