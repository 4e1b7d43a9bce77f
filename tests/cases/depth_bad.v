// One bit of the bank-to-lane path with a bank read register added and no stage removed: 8 stages.
module barometer_uge (core_clk, address_in, result);
  input core_clk;
  input address_in;
  output result;

  wire address;
  wire [127:0] read_word;
  wire bank_read;
  wire operand;
  wire lane_input;
  wire product;
  wire product_sum;
  wire accumulator;
  wire accumulator_next;
  wire low;
  wire high;

  TIELOx1_ASAP7_75t_L tie_low (.L(low));
  TIEHIx1_ASAP7_75t_L tie_high (.H(high));

  DFFHQNx1_ASAP7_75t_L \gen_bank[0].u_sram_bank.addr_q[0]$_DFF_P_  (.CLK(core_clk), .D(address_in), .QN(address));
  fakeram_256x128 \gen_bank[0].u_sram_bank.u_ram  (
    .clk(core_clk),
    .ce_in(high),
    .we_in(low),
    .addr_in({low, low, low, low, low, low, low, address}),
    .rd_out(read_word)
  );
  DFFHQNx1_ASAP7_75t_L \gen_bank[0].u_sram_bank.read_q[0]$_DFF_P_  (.CLK(core_clk), .D(read_word[0]), .QN(bank_read));
  DFFHQNx1_ASAP7_75t_L \u_pair_xbar.operand_q[0]$_DFF_P_  (.CLK(core_clk), .D(bank_read), .QN(operand));
  DFFHQNx1_ASAP7_75t_L \u_pair_xbar.lane_a_q[0][0]$_DFF_P_  (.CLK(core_clk), .D(operand), .QN(lane_input));
  DFFHQNx1_ASAP7_75t_L \gen_lane[0].u_corr_lane.product_q[0]$_DFF_P_  (.CLK(core_clk), .D(lane_input), .QN(product));
  DFFHQNx1_ASAP7_75t_L \gen_lane[0].u_corr_lane.sum_re_q[0]$_DFF_P_  (.CLK(core_clk), .D(product), .QN(product_sum));
  XOR2xp5_ASAP7_75t_L accumulate (.A(product_sum), .B(accumulator), .Y(accumulator_next));
  DFFHQNx1_ASAP7_75t_L \gen_lane[0].u_corr_lane.acc_re_q[0]$_DFF_P_  (.CLK(core_clk), .D(accumulator_next), .QN(accumulator));
  BUFx2_ASAP7_75t_L output_buffer (.A(accumulator), .Y(result));
endmodule
