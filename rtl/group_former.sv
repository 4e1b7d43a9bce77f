// Greedy group former: walks the priority slots and sends one station mask per group.
module group_former
  import uge_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // SWEEP RESULTS AND SETTINGS
  input  logic                       start,
  input  logic [NUM_CROSS_PAIRS-1:0] orth,
  input  logic [NUM_STATIONS-1:0]    enable,
  input  logic [1:0]                 group_size,
  input  logic [PRIORITY_BITS-1:0]   slot_stations,

  // GROUP MASKS
  output logic                       grp_valid,
  input  logic                       grp_ready,
  output logic [NUM_STATIONS-1:0]    grp_mask,
  output logic                       grp_last,
  output logic                       sweep_done
);

  typedef enum logic [1:0] {
    IDLE,
    SCAN,
    WALK,
    SEND
  } state_t;

  localparam logic [STATION_BITS-1:0] LAST_SLOT = STATION_BITS'(NUM_STATIONS - 1);

  // Bit of the cross pair (i, j), i < j, in row order.
  function automatic int pair_bit(input int i, input int j);
    return i * (2 * NUM_STATIONS - i - 1) / 2 + (j - i - 1);
  endfunction

  state_t                         state_q;
  logic [STATION_BITS-1:0]        slot_q;
  logic [NUM_STATIONS-1:0]        candidate_q;    // one-hot station of slot_q
  logic [STATION_BITS-1:0]        opener_q;
  logic [NUM_STATIONS-1:0]        placed_q;
  logic [NUM_STATIONS-1:0]        members_q;
  logic [2:0]                     count_q;
  logic                           leftover_q;
  logic                           grp_valid_q;
  logic [NUM_STATIONS-1:0]        grp_mask_q;
  logic                           grp_last_q;

  logic [NUM_STATIONS-1:0][NUM_STATIONS-1:0] rows;
  logic [NUM_STATIONS-1:0]        candidate_row;
  logic                           eligible;
  logic                           compatible;
  logic                           room;
  logic                           joins;
  logic [NUM_STATIONS-1:0]        members_next;
  logic                           leftover_next;
  logic [STATION_BITS-1:0]        slot_next;
  logic                           slot_move;

  // ORTHOGONALITY ROWS
  for (genvar c = 0; c < NUM_STATIONS; c++) begin : gen_row
    for (genvar m = 0; m < NUM_STATIONS; m++) begin : gen_bit
      if (m < c) begin : gen_below
        assign rows[c][m] = orth[pair_bit(m, c)];
      end else if (m > c) begin : gen_above
        assign rows[c][m] = orth[pair_bit(c, m)];
      end else begin : gen_self
        assign rows[c][m] = 1'b1;
      end
    end
  end

  always_comb begin
    candidate_row = '0;
    for (int c = 0; c < NUM_STATIONS; c++) begin
      candidate_row |= {NUM_STATIONS{candidate_q[c]}} & rows[c];
    end
  end

  // SLOT DECISION
  assign eligible      = |(candidate_q & enable & ~placed_q);
  assign compatible    = (members_q & ~candidate_row) == '0;
  assign room          = count_q <= {1'b0, group_size};
  assign joins         = eligible && compatible && room;
  assign members_next  = joins ? (members_q | candidate_q) : members_q;
  assign leftover_next = leftover_q || (eligible && !joins);

  // NEXT SLOT
  // The station of the next slot is looked up one cycle ahead, so a slot decision starts from
  // a one-hot register.
  always_comb begin
    slot_move = 1'b0;
    slot_next = slot_q + 1'b1;
    case (state_q)
      IDLE: begin
        slot_move = start;
        slot_next = '0;
      end
      SCAN: begin
        slot_move = (slot_q != LAST_SLOT);
      end
      WALK: begin
        slot_move = (slot_q != LAST_SLOT);
      end
      SEND: begin
        slot_move = grp_ready && !grp_last_q;
        slot_next = opener_q + 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q      <= '0;
      candidate_q <= '0;
    end else if (slot_move) begin
      slot_q      <= slot_next;
      candidate_q <= NUM_STATIONS'(1) << slot_stations[slot_next*STATION_BITS +: STATION_BITS];
    end
  end

  // GROUP WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      opener_q    <= '0;
      placed_q    <= '0;
      members_q   <= '0;
      count_q     <= '0;
      leftover_q  <= 1'b0;
      grp_valid_q <= 1'b0;
      grp_mask_q  <= '0;
      grp_last_q  <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q  <= SCAN;
            placed_q <= '0;
          end
        end
        SCAN: begin
          if (eligible) begin
            opener_q   <= slot_q;
            placed_q   <= placed_q | candidate_q;
            members_q  <= candidate_q;
            count_q    <= 3'd1;
            leftover_q <= 1'b0;
            if (slot_q == LAST_SLOT) begin
              state_q     <= SEND;
              grp_valid_q <= 1'b1;
              grp_mask_q  <= candidate_q;
              grp_last_q  <= 1'b1;
            end else begin
              state_q <= WALK;
            end
          end else if (slot_q == LAST_SLOT) begin
            // Reached only when the sweep forms no group at all.
            state_q     <= SEND;
            grp_valid_q <= 1'b1;
            grp_mask_q  <= '0;
            grp_last_q  <= 1'b1;
          end
        end
        WALK: begin
          members_q  <= members_next;
          placed_q   <= joins ? (placed_q | candidate_q) : placed_q;
          count_q    <= joins ? (count_q + 1'b1) : count_q;
          leftover_q <= leftover_next;
          if (slot_q == LAST_SLOT) begin
            state_q     <= SEND;
            grp_valid_q <= 1'b1;
            grp_mask_q  <= members_next;
            grp_last_q  <= !leftover_next;
          end
        end
        SEND: begin
          if (grp_ready) begin
            grp_valid_q <= 1'b0;
            if (grp_last_q) begin
              state_q <= IDLE;
            end else begin
              state_q <= SCAN;
            end
          end
        end
      endcase
    end
  end

  assign grp_valid  = grp_valid_q;
  assign grp_mask   = grp_mask_q;
  assign grp_last   = grp_last_q;

  // The sweep ends on the edge that takes its last mask, so a start in the next cycle is taken.
  assign sweep_done = grp_valid_q && grp_ready && grp_last_q;

endmodule
