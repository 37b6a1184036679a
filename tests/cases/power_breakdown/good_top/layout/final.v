module tiny (core_clk,
    lane0_clk,
    ring_clk,
    scan_en,
    scan_in,
    din,
    dout);
 input core_clk;
 input lane0_clk;
 input ring_clk;
 input scan_en;
 input scan_in;
 input [1:0] din;
 output [1:0] dout;

 wire clknet_core;
 wire clknet_lane0;
 wire clknet_ring;
 wire bank_q0;
 wire bank_q1;
 wire lane_out;
 wire top_qn;

 BUFx4_ASAP7_75t_R clkbuf_core_root (.A(core_clk),
    .Y(clknet_core));
 BUFx4_ASAP7_75t_R clkbuf_lane0_clk (.A(lane0_clk),
    .Y(clknet_lane0));
 BUFx4_ASAP7_75t_R clkdelay1 (.A(ring_clk),
    .Y(clknet_ring));
 part u_lane0 (.core_clk(clknet_core),
    .lane_clk(clknet_lane0),
    .ring_clk(clknet_ring),
    .din(din[0]),
    .dout(lane_out));
 bankmacro \u_bank0.u_macro  (.clk(clknet_core),
    .wdata({lane_out,
    din[1]}),
    .rdata({bank_q1,
    bank_q0}));
 SDFHx1_ASAP7_75t_R \u_bank0.read_data[0]$_DFF_P_  (.CLK(clknet_core),
    .D(bank_q0),
    .QN(dout[0]),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_bank0.read_data[1]$_DFF_P_  (.CLK(clknet_core),
    .D(bank_q1),
    .QN(top_qn),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R output1 (.A(top_qn),
    .Y(dout[1]));
endmodule
