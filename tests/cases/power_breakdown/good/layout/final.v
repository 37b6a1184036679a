module mini (core_clk,
    lane_clk,
    ring_clk,
    scan_en,
    scan_in,
    gate_en,
    en,
    din,
    din2,
    rin,
    dout);
 input core_clk;
 input lane_clk;
 input ring_clk;
 input scan_en;
 input scan_in;
 input gate_en;
 input en;
 input [1:0] din;
 input din2;
 input rin;
 output dout;

 wire clknet_core;
 wire clknet_lane;
 wire gclk_lane;
 wire eb_qn0;
 wire acc_d0;
 wire acc_d1;
 wire acc_qn0;
 wire acc_qn1;
 wire acc_q0;
 wire acc_q1;
 wire en_n;
 wire idle_d;
 wire idle_qn0;
 wire idle_qn1;
 wire ring_qn;
 wire spare_lo;
 wire icg_se;

 BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_core));
 BUFx4_ASAP7_75t_R clkbuf_0_lane_clk (.A(lane_clk),
    .Y(clknet_lane));
 ICGx1_ASAP7_75t_R \u_eb.u_gate.u_icg  (.CLK(clknet_lane),
    .ENA(gate_en),
    .SE(icg_se),
    .GCLK(gclk_lane));
 TIELOx1_ASAP7_75t_R _9_ (.L(icg_se));
 SDFHx1_ASAP7_75t_R \u_eb.word_q[0]$_DFF_P_  (.CLK(gclk_lane),
    .D(din[0]),
    .QN(eb_qn0),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(eb_qn0),
    .Y(dout));
 INVx1_ASAP7_75t_R _7_ (.A(en),
    .Y(en_n));
 AO22x1_ASAP7_75t_R _5_ (.A1(din[0]),
    .A2(en),
    .B1(acc_q0),
    .B2(en_n),
    .Y(acc_d0));
 INVx1_ASAP7_75t_R _6_ (.A(acc_qn0),
    .Y(acc_q0));
 SDFHx1_ASAP7_75t_R \u_acc.crc_q[0]$_DFFE_PP_  (.CLK(clknet_core),
    .D(acc_d0),
    .QN(acc_qn0),
    .SE(scan_en),
    .SI(scan_in));
 AO22x1_ASAP7_75t_R _8_ (.A1(din[1]),
    .A2(en),
    .B1(acc_q1),
    .B2(en_n),
    .Y(acc_d1));
 INVx1_ASAP7_75t_R _10_ (.A(acc_qn1),
    .Y(acc_q1));
 SDFHx1_ASAP7_75t_R \u_acc.crc_q[1]$_DFFE_PP_  (.CLK(clknet_core),
    .D(acc_d1),
    .QN(acc_qn1),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R hold1 (.A(din2),
    .Y(idle_d));
 SDFHx1_ASAP7_75t_R \u_acc.idle_q[0]$_DFF_P_  (.CLK(clknet_core),
    .D(idle_d),
    .QN(idle_qn0),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_acc.idle_q[1]$_DFF_P_  (.CLK(clknet_core),
    .D(din[1]),
    .QN(idle_qn1),
    .SE(scan_en),
    .SI(scan_in));
 DFFHQNx1_ASAP7_75t_R \u_ring.q_reg$_DFF_P_  (.CLK(ring_clk),
    .D(rin),
    .QN(ring_qn));
 TIELOx1_ASAP7_75t_R spare_r0c0_tielo_0 (.L(spare_lo));
 DFFASRHQNx1_ASAP7_75t_R spare_r0c0_dff_0 (.CLK(clknet_core),
    .D(spare_lo),
    .RESETN(spare_lo),
    .SETN(spare_lo));
endmodule
