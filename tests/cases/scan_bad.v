// Scan chains with a stage whose scan enable is tied low

module scan_bad (core_clk, fab_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input fab_clk;
  input core_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire core_buffered;
  wire core_gated;
  wire q0;
  wire q1;
  wire q1_buffered;
  wire q2;
  wire p0;
  wire p1;
  wire low;

  BUFx4_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(core_buffered));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(core_buffered), .ENA(low), .SE(scan_en), .GCLK(core_gated));
  TIELOx1_ASAP7_75t_L tie (.L(low));

  SDFHx1_ASAP7_75t_L f0 (.CLK(core_buffered), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(core_buffered), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  BUFx2_ASAP7_75t_L hold (.A(q1), .Y(q1_buffered));
  SDFHx1_ASAP7_75t_L f2 (.CLK(core_gated), .D(q1), .SE(scan_en), .SI(q1_buffered), .QN(q2));
  INVx1_ASAP7_75t_L out0 (.A(q2), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L g0 (.CLK(fab_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(p0));
  SDFHx1_ASAP7_75t_L g1 (.CLK(fab_clk), .D(low), .SE(low), .SI(p0), .QN(p1));
  BUFx2_ASAP7_75t_L out1 (.A(p1), .Y(scan_out[1]));
endmodule
