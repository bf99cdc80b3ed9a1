// Stitched top for the scan shift tests: chain 0 runs through a flop of its
// own and both chains of the partition, chain 1 through two flops of its own
module scan_top (clk,
    axi_clk,
    rst_n,
    scan_en,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input axi_clk;
 input rst_n;
 input scan_en;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire t0;
 wire p0;
 wire p1;
 wire t1;
 wire t2;

 SDFHx1_ASAP7_75t_R \t0$_DFF_P_  (.CLK(axi_clk),
    .D(d),
    .QN(t0),
    .SE(scan_en),
    .SI(scan_in[0]));
 scan_part u_part (.clk(clk),
    .d(t0),
    .q(q),
    .scan_en(scan_en),
    .scan_in({p0,
    t0}),
    .scan_out({p1,
    p0}));
 BUFx2_ASAP7_75t_R output4 (.A(p1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \t1$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(t1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \t2$_DFF_P_  (.CLK(clk),
    .D(t1),
    .QN(t2),
    .SE(scan_en),
    .SI(t1));
 assign scan_out[1] = t2;
endmodule
