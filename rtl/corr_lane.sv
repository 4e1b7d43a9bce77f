// Correlation lane: conj(a) b over two elements a cycle into an exact complex accumulator.
module corr_lane
  import uge_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   lane_enable,

  // LANE INPUTS AND PASS CONTROL
  input  logic [VECTOR_BITS-1:0] lane_a,
  input  logic [VECTOR_BITS-1:0] lane_b,
  input  logic                   element_next,     // elements 2 and 3 in the next cycle
  input  logic                   accumulate_first,
  input  logic                   accumulate_last,
  input  logic [3:0]             window,

  // WINDOWED RESULT
  output logic [RESULT_BITS-1:0] result            // win(Im) in the high half, win(Re) in the low half
);

  localparam int PAIR_BITS = 2 * 2 * ELEMENT_BITS;
  localparam int TREE_ROWS = 33;                  // 4 products of 8 rows, and the constant row
  localparam int STORED_ROWS = 5;
  localparam int SELECT_COPIES = 8;               // four bytes of each operand pair

  typedef logic [SUM_BITS-1:0]                  row_t;
  typedef logic [TREE_ROWS-1:0][SUM_BITS-1:0]   tree_t;
  typedef logic [STORED_ROWS-1:0][SUM_BITS-1:0] stored_t;

  logic                        lane_clk;
  logic [SELECT_COPIES-1:0]    element_high_q;  // one copy per operand byte
  logic [PAIR_BITS-1:0]        a_pair;
  logic [PAIR_BITS-1:0]        b_pair;
  tree_t                       re_rows;
  tree_t                       im_rows;
  stored_t [1:0]               product_q;      // [0] Re, [1] Im, each the sum of its rows
  row_t [1:0]                  sum;
  row_t [1:0]                  sum_q;          // [0] Re, [1] Im
  logic signed [ACC_BITS-1:0]  acc_re_q;
  logic signed [ACC_BITS-1:0]  acc_im_q;
  logic [RESULT_BITS-1:0]      result_q;
  logic                        first_product_q;
  logic                        first_sum_q;
  logic                        last_product_q;
  logic                        last_sum_q;
  logic                        last_acc_q;

  // CLOCK GATE
  clk_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // PARTIAL PRODUCT ROWS
  // All sums are kept modulo 2^18, which holds every two-element sum exactly. Row j of x y is
  // y[j] x 2^j, and a subtracted row is written as its complement plus a constant, so the
  // constants of a whole sum collect in one row.
  function automatic row_t row_of(input logic [7:0] x, input logic y_bit, input int j, input logic invert);
    row_t selected;
    selected = y_bit ? SUM_BITS'($signed(x)) : '0;
    if (invert) begin
      selected = ~selected;
    end
    return selected << j;
  endfunction

  // Complement constants, 2^7 for each added product and 2^0 to 2^6 for each subtracted one
  localparam row_t RE_CONSTANT = row_t'(4 * 128);
  localparam row_t IM_CONSTANT = row_t'(2 * 128 + 2 * 127);

  // ADDERS
  // The accumulate loop and the product sums end in a Kogge-Stone prefix add, to keep the
  // stock ripple mapping off the two tightest stages.
  function automatic logic [ACC_BITS-1:0] prefix_add(input logic [ACC_BITS-1:0] a, input logic [ACC_BITS-1:0] b);
    logic [ACC_BITS-1:0] generate_bits;
    logic [ACC_BITS-1:0] propagate_bits;
    logic [ACC_BITS-1:0] half_sum;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < ACC_BITS; span = span * 2) begin
      for (int i = ACC_BITS - 1; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits[ACC_BITS-2:0], 1'b0};
  endfunction

  function automatic logic [1:0][SUM_BITS-1:0] csa(input row_t a, input row_t b, input row_t c);
    csa[0] = a ^ b ^ c;
    csa[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // 33 rows to 5 in five levels (22, 15, 10, 7, 5)
  function automatic stored_t reduce_rows(input tree_t rows);
    logic [21:0][SUM_BITS-1:0] level1;
    logic [14:0][SUM_BITS-1:0] level2;
    logic [9:0][SUM_BITS-1:0]  level3;
    logic [6:0][SUM_BITS-1:0]  level4;
    for (int k = 0; k < 11; k++) begin
      {level1[2*k+1], level1[2*k]} = csa(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    for (int k = 0; k < 7; k++) begin
      {level2[2*k+1], level2[2*k]} = csa(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[14] = level1[21];
    for (int k = 0; k < 5; k++) begin
      {level3[2*k+1], level3[2*k]} = csa(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    for (int k = 0; k < 3; k++) begin
      {level4[2*k+1], level4[2*k]} = csa(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end
    level4[6] = level3[9];
    for (int k = 0; k < 2; k++) begin
      {reduce_rows[2*k+1], reduce_rows[2*k]} = csa(level4[3*k], level4[3*k+1], level4[3*k+2]);
    end
    reduce_rows[4] = level4[6];
  endfunction

  // 5 rows to 2 in three levels, then the carry-propagate add
  function automatic row_t add_rows(input stored_t rows);
    logic [3:0][SUM_BITS-1:0] level1;
    logic [2:0][SUM_BITS-1:0] level2;
    logic [1:0][SUM_BITS-1:0] level3;
    {level1[1], level1[0]} = csa(rows[0], rows[1], rows[2]);
    level1[3:2] = rows[4:3];
    {level2[1], level2[0]} = csa(level1[0], level1[1], level1[2]);
    level2[2]   = level1[3];
    level3      = csa(level2[0], level2[1], level2[2]);
    return SUM_BITS'(prefix_add(ACC_BITS'(level3[0]), ACC_BITS'(level3[1])));
  endfunction

  // STAGE 4: ELEMENT SELECT AND PARTIAL PRODUCTS
  // Each operand byte has its own copy of the element select, so that no select net fans out
  // beyond its eight multiplexers. One register a lane drove 64 selects through a buffer tree
  // ahead of the multiply, and that tree was the slowest path after routing. keep stops
  // synthesis from merging the equal copies.
  for (genvar copy = 0; copy < SELECT_COPIES; copy++) begin : gen_select
    (* keep *)
    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        element_high_q[copy] <= 1'b0;
      end else begin
        element_high_q[copy] <= element_next;
      end
    end
  end

  for (genvar byte_index = 0; byte_index < PAIR_BITS / 8; byte_index++) begin : gen_pair
    assign a_pair[8*byte_index +: 8] = element_high_q[byte_index] ? lane_a[PAIR_BITS+8*byte_index +: 8] : lane_a[8*byte_index +: 8];
    assign b_pair[8*byte_index +: 8] = element_high_q[SELECT_COPIES/2+byte_index] ? lane_b[PAIR_BITS+8*byte_index +: 8] : lane_b[8*byte_index +: 8];
  end

  // Re = aI bI + aQ bQ and Im = aI bQ - aQ bI, summed over the two elements.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [7:0] a_i;
      logic [7:0] a_q;
      logic [7:0] b_i;
      logic [7:0] b_q;
      a_i = a_pair[16*e +: 8];
      a_q = a_pair[16*e+8 +: 8];
      b_i = b_pair[16*e +: 8];
      b_q = b_pair[16*e+8 +: 8];
      for (int j = 0; j < 8; j++) begin
        re_rows[16*e + j]     = row_of(a_i, b_i[j], j, j == 7);
        re_rows[16*e + 8 + j] = row_of(a_q, b_q[j], j, j == 7);
        im_rows[16*e + j]     = row_of(a_i, b_q[j], j, j == 7);
        im_rows[16*e + 8 + j] = row_of(a_q, b_i[j], j, j != 7);
      end
    end
    re_rows[TREE_ROWS-1] = RE_CONSTANT;
    im_rows[TREE_ROWS-1] = IM_CONSTANT;
  end

  // Partial products have no reset, because the accumulator reloads on each pass's first sum.
  always_ff @(posedge lane_clk) begin
    product_q[0] <= reduce_rows(re_rows);
    product_q[1] <= reduce_rows(im_rows);
  end

  // STAGE 5: PRODUCT SUMS
  assign sum[0] = add_rows(product_q[0]);
  assign sum[1] = add_rows(product_q[1]);

  // Product sums have no reset for the same reason.
  always_ff @(posedge lane_clk) begin
    sum_q <= sum;
  end

  // STAGE 6: ACCUMULATOR
  // The accumulators have no reset, because the first sum of every pass clears their operand.
  always_ff @(posedge lane_clk) begin
    acc_re_q <= prefix_add(first_sum_q ? '0 : acc_re_q, ACC_BITS'($signed(sum_q[0])));
    acc_im_q <= prefix_add(first_sum_q ? '0 : acc_im_q, ACC_BITS'($signed(sum_q[1])));
  end

  // PASS FLAGS
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      first_product_q <= 1'b0;
      first_sum_q     <= 1'b0;
      last_product_q  <= 1'b0;
      last_sum_q      <= 1'b0;
      last_acc_q      <= 1'b0;
    end else begin
      first_product_q <= accumulate_first;
      first_sum_q     <= first_product_q;
      last_product_q  <= accumulate_last;
      last_sum_q      <= last_product_q;
      last_acc_q      <= last_sum_q;
    end
  end

  // RESULT WINDOWS
  // The accumulator holds the pass's final sum for one cycle only, so the windows are taken then.
  function automatic logic [WINDOW_BITS-1:0] window_of(input logic [ACC_BITS-1:0] x, input logic [3:0] shift);
    logic signed [ACC_BITS-1:0] shifted;
    shifted = $signed(x) >>> shift;
    if (shifted[ACC_BITS-1:WINDOW_BITS-1] == {(ACC_BITS-WINDOW_BITS+1){shifted[WINDOW_BITS-1]}}) begin
      return shifted[WINDOW_BITS-1:0];
    end else if (shifted[ACC_BITS-1]) begin
      return {1'b1, {(WINDOW_BITS-1){1'b0}}};
    end else begin
      return {1'b0, {(WINDOW_BITS-1){1'b1}}};
    end
  endfunction

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      result_q <= '0;
    end else if (last_acc_q) begin
      result_q <= {window_of(acc_im_q, window), window_of(acc_re_q, window)};
    end
  end

  assign result = result_q;

endmodule
