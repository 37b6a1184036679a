module trg_lane(lane_clk, lane_rst_n, core_clk, core_rst_n, ring_clk, ring_in_rst_n, flit_valid, scan_en,
    synd_valid, crc_rem);
  input lane_clk;
  input lane_rst_n;
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_in_rst_n;
  input flit_valid;
  input scan_en;
  output synd_valid;
  output crc_rem;
  wire tie_high;
  wire buffer_rst;
  wire core_rst_qn;
  wire core_rst_sync;
  wire term_valid_d;
  wire term_valid_qn;
  wire term_last_qn;
  wire term_last_d;
  wire term_valid;
  wire term_last;
  wire output_load;
  wire gate_enable;
  wire output_clk;
  wire synd_valid_qn;
  wire crc_rem_qn;
  TIEHIx1_ASAP7_75t_L _g01_ (
    .H(tie_high)
  );
  AND2x2_ASAP7_75t_R _g02_ (
    .Y(buffer_rst),
    .A(lane_rst_n),
    .B(core_rst_n)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_lane_reset.rst_n_sync$_DFF_PN0_  (
    .QN(),
    .CLK(lane_clk),
    .D(tie_high),
    .RESETN(lane_rst_n),
    .SETN(tie_high)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_write_reset.rst_n_sync$_DFF_PN0_  (
    .QN(),
    .CLK(lane_clk),
    .D(tie_high),
    .RESETN(buffer_rst),
    .SETN(tie_high)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.rst_n_sync$_DFF_PN0_  (
    .QN(core_rst_qn),
    .CLK(core_clk),
    .D(tie_high),
    .RESETN(buffer_rst),
    .SETN(tie_high)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_ring_node.u_reset_sync.rst_n_sync$_DFF_PN0_  (
    .QN(),
    .CLK(ring_clk),
    .D(tie_high),
    .RESETN(ring_in_rst_n),
    .SETN(tie_high)
  );
  INVx1_ASAP7_75t_R _g03_ (
    .Y(core_rst_sync),
    .A(core_rst_qn)
  );
  AND2x2_ASAP7_75t_R _g04_ (
    .Y(term_valid_d),
    .A(flit_valid),
    .B(core_rst_sync)
  );
  DFFHQNx1_ASAP7_75t_R \u_accum.term_valid_q$_SDFF_PP0_  (
    .QN(term_valid_qn),
    .CLK(core_clk),
    .D(term_valid_d)
  );
  INVx1_ASAP7_75t_R _g05_ (
    .Y(term_last_d),
    .A(term_last_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_accum.term_last_q$_DFF_P_  (
    .QN(term_last_qn),
    .CLK(core_clk),
    .D(term_last_d)
  );
  INVx1_ASAP7_75t_R _g06_ (
    .Y(term_valid),
    .A(term_valid_qn)
  );
  INVx1_ASAP7_75t_R _g07_ (
    .Y(term_last),
    .A(term_last_qn)
  );
  AND2x2_ASAP7_75t_R _g08_ (
    .Y(output_load),
    .A(term_valid),
    .B(term_last)
  );
  DFFHQNx1_ASAP7_75t_R \u_accum.synd_valid$_DFF_P_  (
    .QN(synd_valid_qn),
    .CLK(core_clk),
    .D(output_load)
  );
  INVx1_ASAP7_75t_R _g09_ (
    .Y(synd_valid),
    .A(synd_valid_qn)
  );
  AND2x2_ASAP7_75t_R _g10_ (
    .Y(gate_enable),
    .A(output_load),
    .B(core_rst_sy
  );
  ICGx1_ASAP7_75t_R \u_accum.u_output_gate.u_icg  (
    .GCLK(output_clk),
    .CLK(core_clk),
    .ENA(gate_enable),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \u_accum.crc_rem[0]$_DFF_P_  (
    .QN(crc_rem_qn),
    .CLK(output_clk),
    .D(term_last)
  );
  INVx1_ASAP7_75t_R _g11_ (
    .Y(crc_rem),
    .A(crc_rem_qn)
  );
endmodule
