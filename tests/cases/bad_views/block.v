// Block for the bad cases of the view check

module bad_block (core_clk, desc_valid, ack_valid, disp_valid);
  input core_clk;
  input desc_valid;
  input ack_valid;
  output disp_valid;

  wire clock;
  wire desc_stored;
  wire ack_stored;

  BUFx4_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(clock));
  DFFHQNx1_ASAP7_75t_L desc_flop (.CLK(clock), .D(desc_valid), .QN(desc_stored));
  DFFHQNx1_ASAP7_75t_L ack_flop (.CLK(clock), .D(ack_valid), .QN(ack_stored));
  INVx1_ASAP7_75t_L dispatch (.A(desc_stored), .Y(disp_valid));
endmodule
