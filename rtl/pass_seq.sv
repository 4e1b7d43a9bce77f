// Sweep control: start acceptance, report ordering and the pass sequence of bank reads.
module pass_seq
  import uge_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // START AND SETTINGS
  input  logic                               start_pulse,
  input  logic [NUM_STATIONS-1:0]            cfg_enable,
  input  logic [1:0]                         cfg_group_size,
  input  logic [15:0]                        cfg_threshold,
  input  logic [3:0]                         cfg_window,
  input  logic [PRIORITY_BITS-1:0]           cfg_priority,
  output logic [NUM_STATIONS-1:0]            sweep_enable,
  output logic [1:0]                         sweep_group_size,
  output logic [15:0]                        sweep_threshold,
  output logic [3:0]                         sweep_window,
  output logic [PRIORITY_BITS-1:0]           sweep_priority,
  output logic                               sweep_start,

  // REPORT ORDERING
  input  logic                               report_busy,
  input  logic                               writer_idle,
  input  logic                               fill_busy,
  output logic                               hold_first,
  input  logic                               sweep_done,

  // BANK READS AND CROSSBAR
  output logic                               sweep_read,
  output logic [ADDRESS_BITS-1:0]            sweep_address,
  output logic                               lane_load,
  output logic                               select_load,
  output logic [LANES-1:0][STATION_BITS-1:0] select_a,
  output logic [LANES-1:0][STATION_BITS-1:0] select_b,

  // LANE CONTROL
  output logic                               lane_enable,
  output logic                               element_next,
  output logic                               accumulate_first,
  output logic                               accumulate_last,
  output logic                               results_ready,

  // STATUS
  output logic                               status_busy,
  output logic                               status_report_open,
  output logic [15:0]                        refused_count,
  output logic [15:0]                        sweep_count
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    WAIT,
    RUN,
    FINISH
  } state_t;

  localparam logic [STATION_BITS-1:0] LAST_STATION = STATION_BITS'(NUM_STATIONS - 1);
  localparam logic [STATION_BITS-1:0] LAST_ROW     = STATION_BITS'(NUM_STATIONS - 2);
  localparam logic [STEP_BITS-1:0]    LAST_STEP    = STEP_BITS'(PASS_CYCLES - 1);
  localparam logic [STEP_BITS-1:0]    LAST_READ    = STEP_BITS'(PASS_CYCLES - 2);
  localparam logic [PASS_BITS-1:0]    LAST_PASS    = PASS_BITS'(NUM_PASSES - 1);

  state_t                              state_q;
  logic                                hold_wait_q;
  logic                                hold_first_q;
  logic [STEP_BITS-1:0]                step_q;
  logic [PASS_BITS-1:0]                pass_q;
  logic [7:0]                          read_pipe_q;     // bit k set by a sweep read k+1 cycles ago
  logic [3:0]                          first_pipe_q;    // the same for each pass's first read
  logic [8:0]                          last_pipe_q;     // the same for each pass's last read
  logic                                lane_enable_q;
  logic                                sweep_start_q;
  logic                                busy_q;
  logic                                report_open_q;
  logic [15:0]                         refused_q;
  logic                                sweep_ended_q;
  logic [15:0]                         sweeps_q;
  logic [NUM_STATIONS-1:0]             enable_q;
  logic [1:0]                          group_size_q;
  logic [15:0]                         threshold_q;
  logic [3:0]                          window_q;
  logic [PRIORITY_BITS-1:0]            priority_q;
  logic [LANES-1:0][STATION_BITS-1:0]  select_a_q;
  logic [LANES-1:0][STATION_BITS-1:0]  select_b_q;
  logic [STATION_BITS-1:0]             pair_i_q;
  logic [STATION_BITS-1:0]             pair_j_q;
  logic                                pairs_end_q;
  logic [LANE_BITS:0]                  pair_steps_q;

  logic                                start_taken;
  logic                                start_refused;
  logic                                ports_quiet;
  logic                                first_read;
  logic                                last_read;
  logic                                final_read;
  logic [STATION_BITS-1:0]             pair_i_next;
  logic [STATION_BITS-1:0]             pair_j_next;
  logic                                pairs_end_next;

  // START ACCEPTANCE
  assign start_taken   = start_pulse && (state_q == IDLE);
  assign start_refused = start_pulse && (state_q != IDLE);
  assign ports_quiet   = !report_busy && writer_idle && !fill_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q     <= '0;
      group_size_q <= '0;
      threshold_q  <= '0;
      window_q     <= '0;
      priority_q   <= '0;
    end else if (start_taken) begin
      enable_q     <= cfg_enable;
      group_size_q <= cfg_group_size;
      threshold_q  <= cfg_threshold;
      window_q     <= (cfg_window > 4'(MAX_WINDOW)) ? 4'(MAX_WINDOW) : cfg_window;
      priority_q   <= cfg_priority;
    end
  end

  // SWEEP STATE
  // After hold_first rises, one more first beat can still be taken because fb_tready is a
  // register, so the report state is only trusted two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      hold_wait_q  <= 1'b0;
      hold_first_q <= 1'b0;
      step_q       <= '0;
      pass_q       <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_taken) begin
            state_q      <= HOLD;
            hold_wait_q  <= 1'b0;
            hold_first_q <= 1'b1;
          end
        end
        HOLD: begin
          hold_wait_q <= 1'b1;
          if (hold_wait_q) begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (ports_quiet) begin
            state_q <= RUN;
            step_q  <= '0;
            pass_q  <= '0;
          end
        end
        RUN: begin
          step_q <= step_q + 1'b1;
          if (final_read) begin
            hold_first_q <= 1'b0;
          end
          if (step_q == LAST_STEP) begin
            if (pass_q == LAST_PASS) begin
              state_q <= FINISH;
            end else begin
              pass_q <= pass_q + 1'b1;
            end
          end
        end
        FINISH: begin
          if (sweep_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign hold_first = hold_first_q;

  // BANK READS
  // A tone of all eight banks is read every other cycle, tone t at step 2t of its pass.
  assign sweep_read    = (state_q == RUN) && !step_q[0];
  assign sweep_address = step_q[STEP_BITS-1:1];
  assign first_read    = sweep_read && (step_q == '0);
  assign last_read     = sweep_read && (step_q == LAST_READ);
  assign final_read    = last_read && (pass_q == LAST_PASS);

  // PIPELINE TIMING
  // Counted from the cycle of the read request, addr_q loads at its end and the operand register
  // two cycles later. The lane inputs load at cycle 3, products of elements 0 and 1 at cycle 4
  // and of elements 2 and 3 at cycle 5. The last sum of a pass enters the accumulator at cycle 7
  // and the result registers load at cycle 8.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pipe_q   <= '0;
      first_pipe_q  <= '0;
      last_pipe_q   <= '0;
      lane_enable_q <= 1'b0;
    end else begin
      read_pipe_q   <= {read_pipe_q[6:0], sweep_read};
      first_pipe_q  <= {first_pipe_q[2:0], first_read};
      last_pipe_q   <= {last_pipe_q[7:0], last_read};
      lane_enable_q <= (state_q == RUN) || (|read_pipe_q);
    end
  end

  assign select_load      = first_pipe_q[1];
  assign lane_load        = read_pipe_q[2];
  assign accumulate_first = first_pipe_q[3];
  assign element_next     = read_pipe_q[3];
  assign accumulate_last  = last_pipe_q[4];
  assign results_ready    = last_pipe_q[8];
  assign lane_enable      = lane_enable_q;

  // PAIR ORDER
  // Self pairs first, then the cross pairs in row order.
  always_comb begin
    pair_i_next    = pair_i_q;
    pair_j_next    = pair_j_q;
    pairs_end_next = pairs_end_q;
    if (pair_i_q == pair_j_q) begin
      if (pair_i_q == LAST_STATION) begin
        pair_i_next = '0;
        pair_j_next = STATION_BITS'(1);
      end else begin
        pair_i_next = pair_i_q + 1'b1;
        pair_j_next = pair_j_q + 1'b1;
      end
    end else if (pair_j_q == LAST_STATION) begin
      if (pair_i_q == LAST_ROW) begin
        pairs_end_next = 1'b1;
      end else begin
        pair_i_next = pair_i_q + 1'b1;
        pair_j_next = pair_i_q + STATION_BITS'(2);
      end
    end else begin
      pair_j_next = pair_j_q + 1'b1;
    end
  end

  // LANE SELECTS
  // The first pass holds the self pairs of stations 0 to LANES-1. Once a pass has copied its
  // selects into the crossbar, the next pass's pairs are shifted in, one lane a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_a_q   <= '0;
      select_b_q   <= '0;
      pair_i_q     <= '0;
      pair_j_q     <= '0;
      pairs_end_q  <= 1'b0;
      pair_steps_q <= '0;
    end else if (start_taken) begin
      for (int l = 0; l < LANES; l++) begin
        select_a_q[l] <= STATION_BITS'(l);
        select_b_q[l] <= STATION_BITS'(l);
      end
      pair_i_q     <= STATION_BITS'(LANES);
      pair_j_q     <= STATION_BITS'(LANES);
      pairs_end_q  <= 1'b0;
      pair_steps_q <= '0;
    end else if (select_load) begin
      pair_steps_q <= (LANE_BITS+1)'(LANES);
    end else if (pair_steps_q != '0) begin
      select_a_q   <= {(pairs_end_q ? STATION_BITS'(0) : pair_i_q), select_a_q[LANES-1:1]};
      select_b_q   <= {(pairs_end_q ? STATION_BITS'(0) : pair_j_q), select_b_q[LANES-1:1]};
      pair_i_q     <= pair_i_next;
      pair_j_q     <= pair_j_next;
      pairs_end_q  <= pairs_end_next;
      pair_steps_q <= pair_steps_q - 1'b1;
    end
  end

  assign select_a = select_a_q;
  assign select_b = select_b_q;

  // STATUS AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_start_q <= 1'b0;
      busy_q        <= 1'b0;
      report_open_q <= 1'b0;
      refused_q     <= '0;
      sweeps_q      <= '0;
      sweep_ended_q <= 1'b0;
    end else begin
      sweep_start_q <= start_taken;
      report_open_q <= report_busy || !writer_idle;
      if (start_taken) begin
        busy_q <= 1'b1;
      end else if ((state_q == FINISH) && sweep_done) begin
        busy_q <= 1'b0;
      end
      if (start_refused && (refused_q != '1)) begin
        refused_q <= refused_q + 1'b1;
      end
      // The count lags the last mask by a cycle, so that grp_ready does not reach the 16-bit add.
      sweep_ended_q <= (state_q == FINISH) && sweep_done;
      if (sweep_ended_q && (sweeps_q != '1)) begin
        sweeps_q <= sweeps_q + 1'b1;
      end
    end
  end

  assign sweep_start        = sweep_start_q;
  assign status_busy        = busy_q;
  assign status_report_open = report_open_q;
  assign refused_count      = refused_q;
  assign sweep_count        = sweeps_q;

  assign sweep_enable     = enable_q;
  assign sweep_group_size = group_size_q;
  assign sweep_threshold  = threshold_q;
  assign sweep_window     = window_q;
  assign sweep_priority   = priority_q;

endmodule
