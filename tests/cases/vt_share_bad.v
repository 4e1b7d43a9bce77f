// Four standard cells of which two are SLVT (50%), against a limit of 28%.
module barometer_uge (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire buffered;
  wire inverted;
  wire stored;

  BUFx2_ASAP7_75t_SL input_buffer (.A(data_in), .Y(buffered));
  INVx1_ASAP7_75t_SL invert (.A(buffered), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L \data_q$_DFF_P_  (.CLK(core_clk), .D(inverted), .QN(stored));
  BUFx2_ASAP7_75t_R output_buffer (.A(stored), .Y(data_out));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
