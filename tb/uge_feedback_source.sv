interface uge_feedback_source (
  input logic core_clk
);

  logic        fb_tvalid;
  logic        fb_tready;
  logic [63:0] fb_tdata;
  logic [12:0] fb_tuser;
  logic        fb_tlast;

  logic [79:0] beats [$];                // {2'b00, tlast, tuser, tdata}, front is on the port
  int gap_percent;                       // chance of an idle cycle between beats
  int pause_after;                       // beat count after which the source pauses, -1 for none
  int pause_cycles;
  bit hold;                              // offer no new beat
  longint sent;                          // beats taken by the AXI rules, reset or not

  int pause_left;
  int failures;

  initial begin
    fb_tvalid = 1'b0;
    fb_tdata = '0;
    fb_tuser = '0;
    fb_tlast = 1'b0;
    gap_percent = 0;
    pause_after = -1;
    pause_cycles = 0;
    hold = 1'b0;
    sent = 0;
    pause_left = 0;
    failures = 0;
  end

  // The source is the MAC, which is not reset with the core, so a beat counts
  // as sent when valid and ready meet, even at an edge in core reset.
  always @(posedge core_clk) begin
    if (fb_tvalid && fb_tready) begin
      void'(beats.pop_front());
      sent++;
      if (sent == pause_after)
        pause_left = pause_cycles;
    end

    if (fb_tvalid && !fb_tready) begin
      // held until taken
    end else if (pause_left > 0) begin
      pause_left--;
      fb_tvalid <= 1'b0;
    end else if (hold || beats.size() == 0 || $urandom_range(99) < gap_percent) begin
      fb_tvalid <= 1'b0;
    end else begin
      fb_tvalid <= 1'b1;
      fb_tdata <= beats[0][63:0];
      fb_tuser <= beats[0][76:64];
      fb_tlast <= beats[0][77];
    end
  end

  function automatic void push(logic [63:0] tdata, logic [12:0] tuser, logic tlast);
    beats.push_back({2'b00, tlast, tuser, tdata});
  endfunction

  // REPORT OF RANDOM RECORDS
  // Tones beyond 'beats_sent' are cut: a short report ends with fb_tlast on
  // its last beat, a cut report ends with no fb_tlast.
  function automatic void push_report(int station, int tones, int beats_sent = -1, bit last_flag = 1'b1);
    logic [48*256+63:0] stream;
    int count;
    stream = '0;
    for (int t = 0; t < tones; t++)
      stream[48*t +: 48] = {$urandom(), $urandom()};
    count = (3 * tones + 3) / 4;
    if (beats_sent >= 0 && beats_sent < count)
      count = beats_sent;
    for (int b = 0; b < count; b++)
      push(stream[64*b +: 64],
           b == 0 ? {1'b1, 8'(tones - 1), 4'(station)} : 13'($urandom()) & 13'h0FFF,
           b == count - 1 ? last_flag : 1'b0);
  endfunction

  function automatic void push_orphans(int count);
    for (int b = 0; b < count; b++)
      push({$urandom(), $urandom()}, 13'($urandom()) & 13'h0FFF, b == count - 1);
  endfunction

  task automatic drain(input int limit = 100000);
    int cycles;
    cycles = 0;
    while ((beats.size() > 0 || fb_tvalid) && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= limit) begin
      failures++;
      $display("BENCH FAIL feedback: %0d beats not taken in %0d cycles at %0t", beats.size(), limit, $time);
    end
  endtask

endinterface
