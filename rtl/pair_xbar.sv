// Operand register from the eight banks and the per-lane pair selects.
module pair_xbar
  import uge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // BANK READ DATA
  input  logic [OPERAND_BITS-1:0]              read_data,
  input  logic                                 operand_load,
  output logic [OPERAND_BITS-1:0]              operand,

  // PAIR SELECTS
  input  logic                                 select_load,
  input  logic [LANES-1:0][STATION_BITS-1:0]   select_a,
  input  logic [LANES-1:0][STATION_BITS-1:0]   select_b,

  // LANE INPUTS
  input  logic                                 lane_load,
  output logic [LANES-1:0][VECTOR_BITS-1:0]    lane_a,
  output logic [LANES-1:0][VECTOR_BITS-1:0]    lane_b
);

  logic [OPERAND_BITS-1:0]              operand_q;
  logic [LANES-1:0][NUM_STATIONS-1:0]   onehot_a_q;
  logic [LANES-1:0][NUM_STATIONS-1:0]   onehot_b_q;
  logic [LANES-1:0][VECTOR_BITS-1:0]    lane_a_q;
  logic [LANES-1:0][VECTOR_BITS-1:0]    lane_b_q;
  logic [LANES-1:0][VECTOR_BITS-1:0]    lane_a_next;
  logic [LANES-1:0][VECTOR_BITS-1:0]    lane_b_next;
  logic                                 operand_clk;
  logic                                 lane_clk;
  logic                                 operand_gate_enable;
  logic                                 lane_gate_enable;

  // OPERAND REGISTER
  assign operand_gate_enable = operand_load || !rst_n;

  clk_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  // The operand register has no reset, because it is read only after a bank read has loaded it.
  always_ff @(posedge operand_clk) begin
    operand_q <= read_data;
  end

  assign operand = operand_q;

  // SELECT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      onehot_a_q <= '0;
      onehot_b_q <= '0;
    end else if (select_load) begin
      for (int l = 0; l < LANES; l++) begin
        onehot_a_q[l] <= NUM_STATIONS'(1) << select_a[l];
        onehot_b_q[l] <= NUM_STATIONS'(1) << select_b[l];
      end
    end
  end

  // CROSSBAR
  always_comb begin
    lane_a_next = '0;
    lane_b_next = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < NUM_STATIONS; s++) begin
        lane_a_next[l] |= {VECTOR_BITS{onehot_a_q[l][s]}} & operand_q[s*VECTOR_BITS +: VECTOR_BITS];
        lane_b_next[l] |= {VECTOR_BITS{onehot_b_q[l][s]}} & operand_q[s*VECTOR_BITS +: VECTOR_BITS];
      end
    end
  end

  // LANE INPUT REGISTERS
  assign lane_gate_enable = lane_load || !rst_n;

  clk_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The lane inputs have no reset, because the lanes only accumulate them inside a pass.
  always_ff @(posedge lane_clk) begin
    lane_a_q <= lane_a_next;
    lane_b_q <= lane_b_next;
  end

  assign lane_a = lane_a_q;
  assign lane_b = lane_b_q;

endmodule
