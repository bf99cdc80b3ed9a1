// Stitched partition for the scan shift tests: chain 0 through buffers,
// chain 1 behind an inverter and a clock gate
module scan_part (clk,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire gated_clk;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(n0));
 SDFHx1_ASAP7_75t_R \u_core.f0$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n1),
    .SE(scan_en),
    .SI(n0));
 SDFHx1_ASAP7_75t_L \u_core.f1$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n2),
    .SE(scan_en),
    .SI(n1));
 SDFHx2_ASAP7_75t_R \u_core.f2$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(n3),
    .SE(scan_en),
    .SI(n2));
 BUFx2_ASAP7_75t_R output2 (.A(n3),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R g0 (.A(n3),
    .Y(q));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(1'b0),
    .GCLK(gated_clk),
    .SE(scan_en));
 INVx1_ASAP7_75t_R i1 (.A(scan_in[1]),
    .Y(n4));
 SDFHx1_ASAP7_75t_R \u_table.f3$_DFF_P_  (.CLK(gated_clk),
    .D(d),
    .QN(n5),
    .SE(scan_en),
    .SI(n4));
 SDFHx1_ASAP7_75t_R \u_table.f4$_DFF_P_  (.CLK(gated_clk),
    .D(d),
    .QN(n6),
    .SE(scan_en),
    .SI(n5));
 BUFx2_ASAP7_75t_R output3 (.A(n6),
    .Y(scan_out[1]));
endmodule
