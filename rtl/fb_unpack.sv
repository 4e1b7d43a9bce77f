// Feedback report sink: checks the beat framing and hands out 256 tones per report.
module fb_unpack (
  input  logic        clk,
  input  logic        rst_n,

  // FEEDBACK STREAM
  input  logic        fb_tvalid,
  output logic        fb_tready,
  input  logic [63:0] fb_tdata,
  input  logic [12:0] fb_tuser,
  input  logic        fb_tlast,

  // SWEEP CONTROL
  input  logic        hold_first,
  input  logic        fill_busy,
  output logic        report_busy,

  // TONES OUT
  output logic        tone_valid,
  input  logic        tone_ready,
  output logic [3:0]  tone_station,
  output logic [7:0]  tone_index,
  output logic [47:0] tone_angles,
  output logic        tone_zero,
  output logic        tone_last,

  // MALFORMED REPORT COUNTERS
  output logic [15:0] short_count,
  output logic [15:0] long_count,
  output logic [15:0] orphan_count
);

  localparam int DEPTH = 4;
  localparam logic [2:0] FULL = 3'd4;

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    RECEIVING = 2'd1,
    DROPPING  = 2'd2
  } input_state_t;

  // BEAT BUFFER
  // An entry is a beat of an open report, or a close marker written when a report is cut while
  // hold_first stops its next first beat. The first beat of a report carries its station and
  // tone count, and the last beat kept for a report carries the end flag.
  logic [DEPTH-1:0][63:0] entry_data_q;
  logic [DEPTH-1:0][3:0]  entry_station_q;
  logic [DEPTH-1:0][7:0]  entry_count_q;
  logic [DEPTH-1:0]       entry_valid_q;
  logic [DEPTH-1:0]       entry_first_q;
  logic [DEPTH-1:0]       entry_end_q;
  logic [DEPTH-1:0]       entry_close_q;
  logic [1:0]             write_pointer_q;
  logic [1:0]             read_pointer_q;
  logic [2:0]             fill_q;

  logic                   push;
  logic                   push_first;
  logic                   push_end;
  logic                   push_close;
  logic                   pop;
  logic [2:0]             fill_next;

  logic                   head_valid;
  logic [63:0]            head_data;
  logic                   head_first;
  logic                   head_end;
  logic                   head_close;

  assign head_valid = entry_valid_q[read_pointer_q];
  assign head_data = entry_data_q[read_pointer_q];
  assign head_first = entry_first_q[read_pointer_q];
  assign head_end = entry_end_q[read_pointer_q];
  assign head_close = entry_close_q[read_pointer_q];

  // INPUT REGISTER
  // The port leaves 388 ps of the cycle, so a beat goes straight into a register and is framed
  // in the next cycle. A first beat left waiting on the port is noted for the cut below.
  logic        fb_tready_q;
  logic        accept;
  logic        beat_valid_q;
  logic [63:0] beat_data_q;              // no reset: beat_valid_q qualifies the beat registers
  logic [12:0] beat_user_q;
  logic        beat_last_q;
  logic        first_waiting_q;

  assign accept = fb_tvalid & fb_tready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      first_waiting_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
      first_waiting_q <= fb_tvalid & !accept & fb_tuser[12];
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= fb_tdata;
    beat_user_q <= fb_tuser;
    beat_last_q <= fb_tlast;
  end

  // INPUT FRAMING
  input_state_t input_state_q;
  input_state_t input_state_next;
  logic [7:0]   beats_q;                 // beats of the open report taken so far
  logic [7:0]   beats_next;
  logic [7:0]   expected_q;              // E = ceil(3N/4)
  logic [7:0]   expected_next;
  logic         first;
  logic [9:0]   expected_first;
  logic         cut;
  logic [1:0]   short_increment;
  logic         long_increment;
  logic         orphan_increment;

  assign first = beat_user_q[12];
  assign expected_first = ({2'b00, beat_user_q[11:4]} * 10'd3 + 10'd6) >> 2;

  // While hold_first is high a first beat is not taken. If it finds a report open, the report is
  // closed as a short one at once, because a MAC that restarted will never finish it. The cut
  // waits while fb_tready is high, since the waiting beat is then taken in this cycle instead.
  assign cut = hold_first & first_waiting_q & !fb_tready_q & (input_state_q == RECEIVING) & (fill_q != FULL);

  always_comb begin
    input_state_next = input_state_q;
    beats_next = beats_q;
    expected_next = expected_q;
    push = 1'b0;
    push_first = 1'b0;
    push_end = 1'b0;
    push_close = 1'b0;
    short_increment = 2'd0;
    long_increment = 1'b0;
    orphan_increment = 1'b0;

    if (beat_valid_q && first) begin
      push = 1'b1;
      push_first = 1'b1;
      beats_next = 8'd1;
      expected_next = expected_first[7:0];
      if (input_state_q == RECEIVING) begin
        short_increment = 2'd1;
      end
      if (expected_first == 10'd1) begin
        push_end = 1'b1;
        if (beat_last_q) begin
          input_state_next = IDLE;
        end else begin
          long_increment = 1'b1;
          input_state_next = DROPPING;
        end
      end else if (beat_last_q) begin
        push_end = 1'b1;
        short_increment = short_increment + 2'd1;
        input_state_next = IDLE;
      end else begin
        input_state_next = RECEIVING;
      end
    end else if (beat_valid_q) begin
      case (input_state_q)
        RECEIVING: begin
          push = 1'b1;
          beats_next = beats_q + 8'd1;
          if (beats_next == expected_q) begin
            push_end = 1'b1;
            if (beat_last_q) begin
              input_state_next = IDLE;
            end else begin
              long_increment = 1'b1;
              input_state_next = DROPPING;
            end
          end else if (beat_last_q) begin
            push_end = 1'b1;
            short_increment = 2'd1;
            input_state_next = IDLE;
          end
        end
        DROPPING: begin
          if (beat_last_q) begin
            input_state_next = IDLE;
          end
        end
        default: begin
          orphan_increment = 1'b1;
        end
      endcase
    end else if (cut) begin
      push = 1'b1;
      push_close = 1'b1;
      short_increment = 2'd1;
      input_state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_state_q <= IDLE;
      beats_q <= 8'd0;
      expected_q <= 8'd0;
    end else begin
      input_state_q <= input_state_next;
      beats_q <= beats_next;
      expected_q <= expected_next;
    end
  end

  // READY
  // fb_tready is a register, so it is raised only when the buffer keeps an entry free for a beat
  // taken in the next cycle, after the one taken in this cycle. Under hold_first it is raised
  // only for a data beat of the open report that is already waiting on the port, which
  // AXI4-Stream holds stable until it is taken.
  logic hold_take;
  logic room;

  assign hold_take = (input_state_next == RECEIVING) & fb_tvalid & !accept & !fb_tuser[12];
  assign room = accept ? (fill_next < 3'd3) : (fill_next < FULL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_tready_q <= 1'b0;
    end else begin
      fb_tready_q <= !fill_busy & room & (!hold_first | hold_take);
    end
  end

  assign fb_tready = fb_tready_q;

  // BUFFER REGISTERS
  // Entry data has no reset, because entry_valid_q qualifies it.
  assign fill_next = fill_q + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data_q[write_pointer_q] <= beat_data_q;
      entry_station_q[write_pointer_q] <= beat_user_q[3:0];
      entry_count_q[write_pointer_q] <= beat_user_q[11:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      entry_first_q <= '0;
      entry_end_q <= '0;
      entry_close_q <= '0;
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      fill_q <= 3'd0;
    end else begin
      if (pop) begin
        entry_valid_q[read_pointer_q] <= 1'b0;
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      if (push) begin
        entry_valid_q[write_pointer_q] <= 1'b1;
        entry_first_q[write_pointer_q] <= push_first;
        entry_end_q[write_pointer_q] <= push_end;
        entry_close_q[write_pointer_q] <= push_close;
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      fill_q <= fill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && fill_q == FULL));
      assert (!(pop && !head_valid));
    end
  end

  // TONE GENERATOR
  // Tone t of a report starts at stream bit 48t, so in each group of four tones the second and
  // third take their low bits from the residue of the beat before.
  logic        active_q;
  logic [3:0]  station_q;
  logic [7:0]  last_data_q;              // tone count minus one
  logic [7:0]  tone_q;
  logic        ended_q;
  logic [31:0] residue_q;
  logic        tone_valid_q;
  logic [3:0]  tone_station_q;
  logic [7:0]  tone_index_q;
  logic [47:0] tone_angles_q;
  logic        tone_zero_q;
  logic        tone_last_q;
  logic        last_wait_q;

  logic        output_free;
  logic        needs_data;
  logic        head_cuts;
  logic        open_report;
  logic        emit;
  logic        emit_data;
  logic        take_head;
  logic        discard;
  logic [47:0] record;

  assign output_free = !tone_valid_q | tone_ready;
  assign needs_data = active_q & !ended_q & (tone_q <= last_data_q);
  assign head_cuts = head_close | (head_first & (tone_q != 8'd0));
  assign open_report = !active_q & head_valid & head_first;

  assign emit = active_q & output_free & (!needs_data | head_valid);
  assign emit_data = emit & needs_data & !head_cuts;
  assign take_head = (emit_data & (tone_q[1:0] != 2'd2)) | (emit & needs_data & head_close);

  // Beats of a report that are no longer needed (the one left after the last tone when N mod 4
  // is 3) and close markers without a waiting tone are dropped.
  assign discard = !needs_data & head_valid & !head_first;

  assign pop = take_head | discard;

  always_comb begin
    case (tone_q[1:0])
      2'd0: record = head_data[47:0];
      2'd1: record = {head_data[31:0], residue_q[15:0]};
      2'd2: record = {head_data[15:0], residue_q};
      default: record = head_data[63:16];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      station_q <= 4'd0;
      last_data_q <= 8'd0;
      tone_q <= 8'd0;
      ended_q <= 1'b0;
      residue_q <= 32'd0;
    end else begin
      if (open_report) begin
        active_q <= 1'b1;
        station_q <= entry_station_q[read_pointer_q];
        last_data_q <= entry_count_q[read_pointer_q];
        tone_q <= 8'd0;
        ended_q <= 1'b0;
      end
      if (emit) begin
        tone_q <= tone_q + 8'd1;
        if (tone_q == 8'hFF) begin
          active_q <= 1'b0;
        end
      end
      if (emit && needs_data && head_cuts) begin
        ended_q <= 1'b1;
      end
      if (take_head && head_end) begin
        ended_q <= 1'b1;
      end
      if (emit_data && tone_q[1:0] == 2'd0) begin
        residue_q[15:0] <= head_data[63:48];
      end
      if (emit_data && tone_q[1:0] == 2'd1) begin
        residue_q <= head_data[63:32];
      end
    end
  end

  // TONE OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid_q <= 1'b0;
      tone_station_q <= 4'd0;
      tone_index_q <= 8'd0;
      tone_angles_q <= 48'd0;
      tone_zero_q <= 1'b0;
      tone_last_q <= 1'b0;
    end else if (emit) begin
      tone_valid_q <= 1'b1;
      tone_station_q <= station_q;
      tone_index_q <= tone_q;
      tone_angles_q <= emit_data ? record : 48'd0;
      tone_zero_q <= !emit_data;
      tone_last_q <= tone_q == 8'hFF;
    end else if (tone_ready) begin
      tone_valid_q <= 1'b0;
    end
  end

  assign tone_valid = tone_valid_q;
  assign tone_station = tone_station_q;
  assign tone_index = tone_index_q;
  assign tone_angles = tone_angles_q;
  assign tone_zero = tone_zero_q;
  assign tone_last = tone_last_q;

  // REPORT BUSY
  // givens_decomp drops tone_ready when it takes tone 255 and raises it again when that vector
  // has left, so the wait covers the decompressor pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_wait_q <= 1'b0;
    end else if (tone_valid_q && tone_ready && tone_last_q) begin
      last_wait_q <= 1'b1;
    end else if (tone_ready) begin
      last_wait_q <= 1'b0;
    end
  end

  assign report_busy = active_q | tone_valid_q | last_wait_q | (|(entry_valid_q & entry_first_q))
                       | (beat_valid_q & first);

  // COUNTERS
  logic [16:0] short_sum;
  logic [16:0] long_sum;
  logic [16:0] orphan_sum;
  logic [15:0] short_count_q;
  logic [15:0] long_count_q;
  logic [15:0] orphan_count_q;
  logic [1:0]  short_increment_q;
  logic        long_increment_q;
  logic        orphan_increment_q;

  // The framing decision and the 16-bit add do not fit one cycle, so the counters lag by one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_increment_q <= 2'd0;
      long_increment_q <= 1'b0;
      orphan_increment_q <= 1'b0;
    end else begin
      short_increment_q <= short_increment;
      long_increment_q <= long_increment;
      orphan_increment_q <= orphan_increment;
    end
  end

  assign short_sum = {1'b0, short_count_q} + {15'd0, short_increment_q};
  assign long_sum = {1'b0, long_count_q} + {16'd0, long_increment_q};
  assign orphan_sum = {1'b0, orphan_count_q} + {16'd0, orphan_increment_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_count_q <= 16'd0;
      long_count_q <= 16'd0;
      orphan_count_q <= 16'd0;
    end else begin
      short_count_q <= short_sum[16] ? 16'hFFFF : short_sum[15:0];
      long_count_q <= long_sum[16] ? 16'hFFFF : long_sum[15:0];
      orphan_count_q <= orphan_sum[16] ? 16'hFFFF : orphan_sum[15:0];
    end
  end

  assign short_count = short_count_q;
  assign long_count = long_count_q;
  assign orphan_count = orphan_count_q;

endmodule
