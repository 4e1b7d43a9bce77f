// Normalizer: norm windows of the self pairs and the exact orthogonality test of the cross pairs.
module orth_norm
  import uge_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                sweep_start,
  input  logic                                results_ready,
  input  logic [LANES-1:0][RESULT_BITS-1:0]   lane_result,
  input  logic [15:0]                         threshold,
  output logic [NUM_CROSS_PAIRS-1:0]          result_orth,
  output logic [NUM_STATIONS*WINDOW_BITS-1:0] result_norm,
  output logic                                norm_done
);

  typedef enum logic [1:0] {
    IDLE,
    PICK,
    COMPARE
  } state_t;

  localparam int MUL_A_BITS = 32;
  localparam int MUL_B_BITS = 16;
  localparam int PRODUCT_BITS = 48;
  localparam int SQUARE_BITS = 32;
  localparam int NORM_BITS = NUM_STATIONS * WINDOW_BITS;
  localparam logic [STATION_BITS-1:0] LAST_STATION = STATION_BITS'(NUM_STATIONS - 1);
  localparam logic [STATION_BITS-1:0] LAST_ROW     = STATION_BITS'(NUM_STATIONS - 2);
  localparam logic [LANE_BITS-1:0]    LAST_LANE    = LANE_BITS'(LANES - 1);

  state_t                                 state_q;
  logic [LANE_BITS-1:0]                   lane_q;
  logic [2:0]                             step_q;
  logic [STATION_BITS-1:0]                pair_i_q;
  logic [STATION_BITS-1:0]                pair_j_q;
  logic                                   pairs_end_q;
  logic [WINDOW_BITS-1:0]                 re_q;
  logic [WINDOW_BITS-1:0]                 im_q;
  logic [NORM_BITS-1:0]                   norm_work_q;
  logic [NUM_CROSS_PAIRS-2:0]             orth_work_q;    // the last bit goes straight to the copy
  logic [MUL_A_BITS-1:0]                  mul_a_q;
  logic [MUL_B_BITS-1:0]                  mul_b_q;
  logic [1:0][PRODUCT_BITS-1:0]           part_q;         // product in carry-save form
  logic [PRODUCT_BITS-1:0]                prod_q;
  logic [SQUARE_BITS-1:0]                 square_q;
  logic [NUM_CROSS_PAIRS-1:0]             result_orth_q;
  logic [NORM_BITS-1:0]                   result_norm_q;
  logic                                   done_q;

  logic [RESULT_BITS-1:0]                 picked;
  logic [WINDOW_BITS-1:0]                 norm_i;
  logic [WINDOW_BITS-1:0]                 norm_j;
  logic [WINDOW_BITS-1:0]                 re_magnitude;
  logic [WINDOW_BITS-1:0]                 im_magnitude;
  logic [MUL_B_BITS-1:0][PRODUCT_BITS-1:0] product_rows;
  logic                                   orthogonal;
  logic [NUM_CROSS_PAIRS-1:0]             orth_next;
  logic [STATION_BITS-1:0]                pair_i_next;
  logic [STATION_BITS-1:0]                pair_j_next;
  logic                                   pairs_end_next;
  logic                                   pair_finished;

  // OPERANDS
  assign picked       = lane_result[lane_q];
  assign norm_i       = norm_work_q[pair_i_q*WINDOW_BITS +: WINDOW_BITS];
  assign norm_j       = norm_work_q[pair_j_q*WINDOW_BITS +: WINDOW_BITS];
  assign re_magnitude = re_q[WINDOW_BITS-1] ? -re_q : re_q;
  assign im_magnitude = im_q[WINDOW_BITS-1] ? -im_q : im_q;

  // ARITHMETIC
  // Kogge-Stone prefix add, so that no long ripple chain is left to the stock adder mapping.
  function automatic logic [PRODUCT_BITS-1:0] prefix_add(input logic [PRODUCT_BITS-1:0] a, input logic [PRODUCT_BITS-1:0] b);
    logic [PRODUCT_BITS-1:0] generate_bits;
    logic [PRODUCT_BITS-1:0] propagate_bits;
    logic [PRODUCT_BITS-1:0] half_sum;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < PRODUCT_BITS; span = span * 2) begin
      for (int i = PRODUCT_BITS - 1; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits[PRODUCT_BITS-2:0], 1'b0};
  endfunction

  // a > b, by merging greater and equal flags of neighbouring blocks in a tree.
  function automatic logic greater(input logic [PRODUCT_BITS-1:0] a, input logic [PRODUCT_BITS-1:0] b);
    logic [PRODUCT_BITS-1:0] above;
    logic [PRODUCT_BITS-1:0] equal;
    above = a & ~b;
    equal = ~(a ^ b);
    for (int width = 1; width < PRODUCT_BITS; width = width * 2) begin
      for (int i = 0; i + width < PRODUCT_BITS; i = i + 2 * width) begin
        above[i] = above[i+width] | (equal[i+width] & above[i]);
        equal[i] = equal[i+width] & equal[i];
      end
    end
    return above[0];
  endfunction

  function automatic logic [1:0][PRODUCT_BITS-1:0] csa(input logic [PRODUCT_BITS-1:0] a,
                                                        input logic [PRODUCT_BITS-1:0] b,
                                                        input logic [PRODUCT_BITS-1:0] c);
    csa[0] = a ^ b ^ c;
    csa[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 16 rows to 2 in six levels (11, 8, 6, 4, 3, 2)
  function automatic logic [1:0][PRODUCT_BITS-1:0] reduce_rows(input logic [MUL_B_BITS-1:0][PRODUCT_BITS-1:0] rows);
    logic [10:0][PRODUCT_BITS-1:0] level1;
    logic [7:0][PRODUCT_BITS-1:0]  level2;
    logic [5:0][PRODUCT_BITS-1:0]  level3;
    logic [3:0][PRODUCT_BITS-1:0]  level4;
    logic [2:0][PRODUCT_BITS-1:0]  level5;
    for (int k = 0; k < 5; k++) begin
      {level1[2*k+1], level1[2*k]} = csa(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[10] = rows[15];
    for (int k = 0; k < 3; k++) begin
      {level2[2*k+1], level2[2*k]} = csa(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[7:6] = level1[10:9];
    for (int k = 0; k < 2; k++) begin
      {level3[2*k+1], level3[2*k]} = csa(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level3[5:4] = level2[7:6];
    for (int k = 0; k < 2; k++) begin
      {level4[2*k+1], level4[2*k]} = csa(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end
    {level5[1], level5[0]} = csa(level4[0], level4[1], level4[2]);
    level5[2]   = level4[3];
    reduce_rows = csa(level5[0], level5[1], level5[2]);
  endfunction

  // MULTIPLIER
  // The product rows are reduced to carry-save form in one stage and added in the next, so a
  // product is ready two cycles after its operands.
  always_comb begin
    for (int j = 0; j < MUL_B_BITS; j++) begin
      product_rows[j] = mul_b_q[j] ? (PRODUCT_BITS'(mul_a_q) << j) : '0;
    end
  end

  // The multiplier pipeline has no reset, because only the compare steps after its loads read it.
  always_ff @(posedge clk) begin
    part_q <= reduce_rows(product_rows);
    prod_q <= prefix_add(part_q[0], part_q[1]);
  end

  // COMPARE
  // (re^2 + im^2) 2^16 <= T n_i n_j, all unsigned in 48 bits.
  assign orthogonal = !greater({square_q, 16'b0}, prod_q);
  assign orth_next  = {orthogonal, orth_work_q};

  // PAIR ORDER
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

  assign pair_finished = ((state_q == PICK) && !pairs_end_q && (pair_i_q == pair_j_q))
                      || ((state_q == COMPARE) && (step_q == 3'd6));

  // PAIR SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      lane_q      <= '0;
      step_q      <= '0;
      pair_i_q    <= '0;
      pair_j_q    <= '0;
      pairs_end_q <= 1'b0;
    end else if (sweep_start) begin
      state_q     <= IDLE;
      lane_q      <= '0;
      step_q      <= '0;
      pair_i_q    <= '0;
      pair_j_q    <= '0;
      pairs_end_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (results_ready) begin
            state_q <= PICK;
            lane_q  <= '0;
          end
        end
        PICK: begin
          if (pairs_end_q) begin
            state_q <= IDLE;
          end else if (pair_i_q != pair_j_q) begin
            state_q <= COMPARE;
            step_q  <= 3'd1;
          end
        end
        COMPARE: begin
          step_q <= step_q + 1'b1;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
      if (pair_finished) begin
        pair_i_q    <= pair_i_next;
        pair_j_q    <= pair_j_next;
        pairs_end_q <= pairs_end_next;
        if (lane_q == LAST_LANE) begin
          state_q <= IDLE;
        end else begin
          state_q <= PICK;
          lane_q  <= lane_q + 1'b1;
        end
      end
    end
  end

  // OPERAND STEPS
  // Pair registers and working copies have no reset, because every sweep writes all of them
  // before they are read or published.
  always_ff @(posedge clk) begin
    if (state_q == PICK) begin
      re_q    <= picked[WINDOW_BITS-1:0];
      im_q    <= picked[RESULT_BITS-1:WINDOW_BITS];
      mul_a_q <= MUL_A_BITS'(threshold);
      mul_b_q <= norm_i;
      if (!pairs_end_q && (pair_i_q == pair_j_q)) begin
        norm_work_q <= {picked[WINDOW_BITS-1:0], norm_work_q[NORM_BITS-1:WINDOW_BITS]};
      end
    end else if (state_q == COMPARE) begin
      case (step_q)
        3'd1: begin
          mul_a_q <= MUL_A_BITS'(re_magnitude);
          mul_b_q <= re_magnitude;
        end
        3'd2: begin
          mul_a_q <= MUL_A_BITS'(im_magnitude);
          mul_b_q <= im_magnitude;
        end
        3'd3: begin
          mul_a_q <= prod_q[MUL_A_BITS-1:0];
          mul_b_q <= norm_j;
        end
        3'd4: begin
          square_q <= prod_q[SQUARE_BITS-1:0];
        end
        3'd5: begin
          square_q <= SQUARE_BITS'(prefix_add(PRODUCT_BITS'(square_q), PRODUCT_BITS'(prod_q[SQUARE_BITS-1:0])));
        end
        3'd6: begin
          orth_work_q <= orth_next[NUM_CROSS_PAIRS-1:1];
        end
        default: begin
        end
      endcase
    end
  end

  // PUBLISHED RESULTS
  // Both copies change together when the sweep's last cross pair is decided.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_orth_q <= '0;
      result_norm_q <= '0;
      done_q        <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if ((state_q == COMPARE) && (step_q == 3'd6) && pairs_end_next) begin
        result_orth_q <= orth_next;
        result_norm_q <= norm_work_q;
        done_q        <= 1'b1;
      end
    end
  end

  assign result_orth = result_orth_q;
  assign result_norm = result_norm_q;
  assign norm_done   = done_q;

endmodule
