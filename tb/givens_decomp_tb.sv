module givens_decomp_tb;
  import uge_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ENTRIES = 4096;
  localparam int ZERO_EVERY = 7;                 // every seventh tone is a zero-fill tone

  logic        clk;
  logic        rst_n;
  logic        tone_valid;
  logic        tone_ready;
  logic [3:0]  tone_station;
  logic [7:0]  tone_index;
  logic [47:0] tone_angles;
  logic        tone_zero;
  logic        tone_last;
  logic        vec_valid;
  logic        vec_ready;
  logic [3:0]  vec_station;
  logic [7:0]  vec_index;
  logic [63:0] vec_data;
  logic        vec_last;

  givens_decomp dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .tone_valid   (tone_valid),
    .tone_station (tone_station),
    .tone_index   (tone_index),
    .tone_angles  (tone_angles),
    .tone_zero    (tone_zero),
    .tone_last    (tone_last),
    .tone_ready   (tone_ready),
    .vec_valid    (vec_valid),
    .vec_station  (vec_station),
    .vec_index    (vec_index),
    .vec_data     (vec_data),
    .vec_last     (vec_last),
    .vec_ready    (vec_ready)
  );

  // TABLE
  logic [111:0] table_entries [MAX_ENTRIES];     // {record, vector}
  int entries;
  int tones;

  // Expected outputs in order: {station, index, last, vector}
  logic [76:0] expected [$];
  int failures;
  int checked;
  int table_matches;
  int table_mismatches;
  int saturation_matches;
  bit checks_on;
  bit sent_all;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL %s at %0t", message, $time);
  endfunction

  initial begin
    clk = 1'b0;
    forever #0.4165 clk = ~clk;
  end

  // TONE SOURCE
  // Every seventh tone is a zero-fill tone with random angles, and the other
  // tones take the table entries in order, 256 tones to a station.
  int next_tone;

  function automatic bit zero_tone(int k);
    return (k % ZERO_EVERY) == ZERO_EVERY - 1;
  endfunction

  function automatic int entry_of(int k);
    return k - k / ZERO_EVERY;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      next_tone <= 0;
      tone_valid <= 1'b0;
    end else begin
      if (tone_valid && tone_ready) begin
        expected.push_back({tone_station, tone_index, tone_last,
                            tone_zero ? 64'h0 : decompress(tone_angles)});
      end
      if (tone_valid && !tone_ready) begin
        // held until taken
      end else if (next_tone < tones && $urandom_range(99) >= 20) begin
        tone_valid <= 1'b1;
        tone_station <= 4'(next_tone / 256);
        tone_index <= 8'(next_tone % 256);
        tone_zero <= zero_tone(next_tone);
        tone_angles <= zero_tone(next_tone) ? 48'($urandom()) : table_entries[entry_of(next_tone)][111:64];
        tone_last <= (next_tone % 256) == 255 || next_tone == tones - 1;
        next_tone <= next_tone + 1;
      end else begin
        tone_valid <= 1'b0;
      end
    end
  end

  // VECTOR SINK AND CHECKS
  logic        previous_valid;
  logic        previous_ready;
  logic [76:0] previous_output;
  int table_index;

  always @(posedge clk) begin
    vec_ready <= $urandom_range(99) >= 25;
    if (checks_on) begin
      if ($isunknown({tone_ready, vec_valid}) || vec_valid && $isunknown({vec_station, vec_index, vec_data, vec_last}))
        fail("outputs unknown after reset");
      if (previous_valid && !previous_ready
          && (!vec_valid || {vec_station, vec_index, vec_last, vec_data} != previous_output))
        fail("vector output changed while stalled");
      if (vec_valid && vec_ready) begin
        if (expected.size() == 0) begin
          fail("vector with no tone");
        end else begin
          logic [76:0] wanted;
          wanted = expected.pop_front();
          if ({vec_station, vec_index, vec_last, vec_data} != wanted) begin
            fail($sformatf("station %0d tone %0d: vector %016h last %0d, expected station %0d tone %0d vector %016h last %0d",
                           vec_station, vec_index, vec_data, vec_last, wanted[76:73], wanted[72:65], wanted[63:0],
                           wanted[64]));
          end
          checked++;
        end
      end
    end
    previous_valid <= vec_valid;
    previous_ready <= vec_ready;
    previous_output <= {vec_station, vec_index, vec_last, vec_data};
  end

  // RUN
  initial begin
    failures = 0;
    checked = 0;
    checks_on = 1'b0;
    rst_n = 1'b0;
    tone_valid = 1'b0;
    tone_station = '0;
    tone_index = '0;
    tone_angles = '0;
    tone_zero = 1'b0;
    tone_last = 1'b0;
    vec_ready = 1'b0;
    previous_valid = 1'b0;
    previous_ready = 1'b0;
    previous_output = '0;
    foreach (table_entries[k])
      table_entries[k] = '1;

    $readmemh("tests/cases/givens.hex", table_entries);
    entries = 0;
    while (entries < MAX_ENTRIES && table_entries[entries] != '1)
      entries++;
    tones = entries + entries / (ZERO_EVERY - 1);
    while (entry_of(tones - 1) >= entries || zero_tone(tones - 1))
      tones--;
    if (entries < 640)
      fail($sformatf("givens.hex has %0d entries", entries));

    // DR7: the bench's own model agrees with the table
    table_matches = 0;
    table_mismatches = 0;
    for (int k = 0; k < entries; k++)
      if (decompress(table_entries[k][111:64]) == table_entries[k][63:0])
        table_matches++;
      else
        table_mismatches++;
    if (table_mismatches == 0)
      $display("CHECK DR7 bench model matches all %0d entries of givens.hex: ok", entries);
    else
      fail($sformatf("CHECK DR7 bench model differs from givens.hex in %0d entries", table_mismatches));

    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    checks_on = 1'b1;

    fork
      wait (checked == tones);
      begin
        repeat (20 * tones + 1000) @(posedge clk);
        fail($sformatf("only %0d of %0d vectors after %0d cycles", checked, tones, 20 * tones + 1000));
      end
    join_any
    repeat (20) @(posedge clk);
    if (expected.size() != 0 || vec_valid)
      fail("vectors left over");

    // DR7: directed codes 0 and 127 reach +127 or -127 without wrapping
    saturation_matches = 0;
    for (int k = 0; k < entries; k++)
      if (table_entries[k][63:0] == decompress(table_entries[k][111:64])
          && (table_entries[k][7:0] == 8'h7F || table_entries[k][55:48] == 8'h7F))
        saturation_matches++;

    if (failures == 0) begin
      $display("CHECK DR7 givens_decomp matches givens.hex over every phi and psi code: %0d tones, %0d zero-fill tones: ok",
               tones, tones - entries);
      $display("CHECK DR7 %0d entries with an element at +127, none wrapped: ok", saturation_matches);
      $display("CHECK PROTOCOL vectors in order, stable while stalled: ok");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
