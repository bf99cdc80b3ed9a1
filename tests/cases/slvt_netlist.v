// Mapped netlist for the SLVT share test: 3 of its 10 standard cells are SLVT
module slvt_case (clk, a, b, y, scan_in, scan_out);
  input clk;
  input a;
  input b;
  output y;
  input scan_in;
  output scan_out;
  wire n0, n1, n2, n3, n4, q0;

  NAND2xp33_ASAP7_75t_SL g0 (.A(a), .B(b), .Y(n0));
  INVx1_ASAP7_75t_SL g1 (.A(n0), .Y(n1));
  BUFx2_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L g3 (.A(n2), .B(a), .Y(n3));
  INVx1_ASAP7_75t_R g4 (.A(n3), .Y(n4));
  HB1xp67_ASAP7_75t_R hold0 (.A(n4), .Y(y));
  SDFHx1_ASAP7_75t_R \u_core.state_reg[0]  (.CLK(clk), .D(n4), .SE(1'b0), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_R \u_core.state_reg[1]  (.CLK(clk), .D(q0), .SE(1'b0), .SI(q0), .QN(scan_out));
  BUFx2_ASAP7_75t_R g5 (.A(a), .Y());
  DFFHQNx1_ASAP7_75t_L \u_core.flag_reg  (.CLK(clk), .D(b), .QN());

  // physical cells, left out of the share
  TAPCELL_ASAP7_75t_SL tap_0 ();
  TAPCELL_ASAP7_75t_SL tap_1 ();
  FILLERxp5_ASAP7_75t_SL fill_0 ();
  DECAPx1_ASAP7_75t_SL decap_0 ();
  fakeregfile_32x46 u_ram (.rclk(clk));
endmodule
