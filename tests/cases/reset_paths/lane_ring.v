module trg_lane(lane_clk, lane_rst_n, core_clk, core_rst_n, ring_clk, ring_in_rst_n, flit_valid, scan_en,
    reg_write, reg_addr, reg_wdata, lane_aligned, lane_os_start, synd_valid, crc_rem, opt_precode, opt_descramble);
  input lane_clk;
  input lane_rst_n;
  input core_clk;
  input core_rst_n;
  input ring_clk;
  input ring_in_rst_n;
  input flit_valid;
  input scan_en;
  input reg_write;
  input [1:0] reg_addr;
  input [1:0] reg_wdata;
  input lane_aligned;
  input lane_os_start;
  output synd_valid;
  output crc_rem;
  output opt_precode;
  output opt_descramble;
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
  wire lane_reset_qn;
  wire lane_reset_n;
  wire node_down;
  wire stop_qn;
  wire stop;
  wire clear_qn;
  wire clear;
  wire down_d;
  wire down_qn;
  wire loaded_qn;
  wire loaded;
  wire acknowledge_qn;
  wire acknowledge;
  wire [2:1] ring_meta_d;
  wire [2:1] ring_meta_qn;
  wire [2:1] ring_sync_d;
  wire acknowledge_ring_qn;
  wire unloaded_ring_qn;
  wire acknowledge_ring;
  wire unloaded_ring;
  wire request_qn;
  wire request;
  wire hold_qn;
  wire hold;
  wire pending;
  wire busy;
  wire ready;
  wire commit_write;
  wire request_next;
  wire request_d;
  wire hold_d;
  wire staging_write;
  wire staging_keep;
  wire [1:0] staging_qn;
  wire [1:0] staging;
  wire [1:0] staging_next;
  wire [1:0] staging_d;
  wire [2:0] lane_meta_d;
  wire [2:0] lane_meta_qn;
  wire [2:0] lane_sync_d;
  wire request_lane_qn;
  wire hold_lane_qn;
  wire ring_reset_lane_qn;
  wire request_lane;
  wire hold_lane;
  wire ring_reset_lane;
  wire lane_unaligned;
  wire load_point;
  wire request_new;
  wire commit_due;
  wire reload_due;
  wire load_due;
  wire take;
  wire keep;
  wire [1:0] shadow_qn;
  wire [1:0] shadow_next;
  wire [1:0] shadow_d;
  wire acknowledge_next;
  wire acknowledge_d;
  wire loaded_next;
  wire loaded_d;
  TIEHIx1_ASAP7_75t_L _g01_ (
    .H(tie_high)
  );
  AND2x2_ASAP7_75t_R _g02_ (
    .Y(buffer_rst),
    .A(lane_rst_n),
    .B(core_rst_n)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_lane_reset.rst_n_sync$_DFF_PN0_  (
    .QN(lane_reset_qn),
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
    .QN(node_down),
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
  BUFx2_ASAP7_75t_R _g10_ (
    .Y(gate_enable),
    .A(output_load)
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
  INVx1_ASAP7_75t_R _g12_ (
    .Y(lane_reset_n),
    .A(lane_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.stop_q$_DFF_P_  (
    .QN(stop_qn),
    .CLK(ring_clk),
    .D(node_down)
  );
  INVx1_ASAP7_75t_R _g13_ (
    .Y(stop),
    .A(stop_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.clear_q$_DFF_P_  (
    .QN(clear_qn),
    .CLK(ring_clk),
    .D(stop)
  );
  INVx1_ASAP7_75t_R _g14_ (
    .Y(clear),
    .A(clear_qn)
  );
  AND2x2_ASAP7_75t_R _g15_ (
    .Y(down_d),
    .A(clear),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.down_q$_DFF_P_  (
    .QN(down_qn),
    .CLK(ring_clk),
    .D(down_d)
  );
  NOR2x1_ASAP7_75t_R _g16_ (
    .Y(ring_meta_d[2]),
    .A(acknowledge_qn),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_ring.meta_q[2]$_SDFF_PN0_  (
    .QN(ring_meta_qn[2]),
    .CLK(ring_clk),
    .D(ring_meta_d[2])
  );
  NOR2x1_ASAP7_75t_R _g17_ (
    .Y(ring_sync_d[2]),
    .A(ring_meta_qn[2]),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_ring.q[2]$_SDFF_PN0_  (
    .QN(acknowledge_ring_qn),
    .CLK(ring_clk),
    .D(ring_sync_d[2])
  );
  NOR2x1_ASAP7_75t_R _g18_ (
    .Y(ring_meta_d[1]),
    .A(loaded),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_ring.meta_q[1]$_SDFF_PN0_  (
    .QN(ring_meta_qn[1]),
    .CLK(ring_clk),
    .D(ring_meta_d[1])
  );
  NOR2x1_ASAP7_75t_R _g19_ (
    .Y(ring_sync_d[1]),
    .A(ring_meta_qn[1]),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_ring.q[1]$_SDFF_PN0_  (
    .QN(unloaded_ring_qn),
    .CLK(ring_clk),
    .D(ring_sync_d[1])
  );
  INVx1_ASAP7_75t_R _g20_ (
    .Y(acknowledge_ring),
    .A(acknowledge_ring_qn)
  );
  INVx1_ASAP7_75t_R _g21_ (
    .Y(unloaded_ring),
    .A(unloaded_ring_qn)
  );
  INVx1_ASAP7_75t_R _g22_ (
    .Y(request),
    .A(request_qn)
  );
  INVx1_ASAP7_75t_R _g23_ (
    .Y(hold),
    .A(hold_qn)
  );
  XOR2xp5_ASAP7_75t_R _g24_ (
    .Y(pending),
    .A(request),
    .B(acknowledge_ring)
  );
  OR2x2_ASAP7_75t_R _g25_ (
    .Y(busy),
    .A(hold),
    .B(pending)
  );
  INVx1_ASAP7_75t_R _g26_ (
    .Y(ready),
    .A(busy)
  );
  AND3x1_ASAP7_75t_R _g27_ (
    .Y(commit_write),
    .A(reg_write),
    .B(reg_addr[0]),
    .C(ready)
  );
  XOR2xp5_ASAP7_75t_R _g28_ (
    .Y(request_next),
    .A(request),
    .B(commit_write)
  );
  AND2x2_ASAP7_75t_R _g29_ (
    .Y(request_d),
    .A(request_next),
    .B(down_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.request_q$_SDFFE_PP0N_  (
    .QN(request_qn),
    .CLK(ring_clk),
    .D(request_d)
  );
  AND2x2_ASAP7_75t_R _g30_ (
    .Y(hold_d),
    .A(unloaded_ring),
    .B(down_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.hold_q$_SDFF_PP0_  (
    .QN(hold_qn),
    .CLK(ring_clk),
    .D(hold_d)
  );
  AND3x1_ASAP7_75t_R _g31_ (
    .Y(staging_write),
    .A(reg_write),
    .B(reg_addr[1]),
    .C(ready)
  );
  INVx1_ASAP7_75t_R _g32_ (
    .Y(staging_keep),
    .A(staging_write)
  );
  INVx1_ASAP7_75t_R _g33_ (
    .Y(staging[0]),
    .A(staging_qn[0])
  );
  INVx1_ASAP7_75t_R _g34_ (
    .Y(staging[1]),
    .A(staging_qn[1])
  );
  AO22x1_ASAP7_75t_R _g35_ (
    .Y(staging_next[0]),
    .A1(staging_write),
    .A2(reg_wdata[0]),
    .B1(staging_keep),
    .B2(staging[0])
  );
  AND2x2_ASAP7_75t_R _g36_ (
    .Y(staging_d[0]),
    .A(staging_next[0]),
    .B(clear_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.staging_q[0]$_SDFFE_PP0P_  (
    .QN(staging_qn[0]),
    .CLK(ring_clk),
    .D(staging_d[0])
  );
  AO22x1_ASAP7_75t_R _g37_ (
    .Y(staging_next[1]),
    .A1(staging_write),
    .A2(reg_wdata[1]),
    .B1(staging_keep),
    .B2(staging[1])
  );
  OR2x2_ASAP7_75t_R _g38_ (
    .Y(staging_d[1]),
    .A(staging_next[1]),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.staging_q[1]$_SDFFE_PP1P_  (
    .QN(staging_qn[1]),
    .CLK(ring_clk),
    .D(staging_d[1])
  );
  NOR2x1_ASAP7_75t_R _g39_ (
    .Y(lane_meta_d[2]),
    .A(request_qn),
    .B(lane_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_lane.meta_q[2]$_SDFF_PN0_  (
    .QN(lane_meta_qn[2]),
    .CLK(lane_clk),
    .D(lane_meta_d[2])
  );
  NOR2x1_ASAP7_75t_R _g40_ (
    .Y(lane_sync_d[2]),
    .A(lane_meta_qn[2]),
    .B(lane_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_lane.q[2]$_SDFF_PN0_  (
    .QN(request_lane_qn),
    .CLK(lane_clk),
    .D(lane_sync_d[2])
  );
  NOR2x1_ASAP7_75t_R _g41_ (
    .Y(lane_meta_d[1]),
    .A(hold_qn),
    .B(lane_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_lane.meta_q[1]$_SDFF_PN0_  (
    .QN(lane_meta_qn[1]),
    .CLK(lane_clk),
    .D(lane_meta_d[1])
  );
  NOR2x1_ASAP7_75t_R _g42_ (
    .Y(lane_sync_d[1]),
    .A(lane_meta_qn[1]),
    .B(lane_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_lane.q[1]$_SDFF_PN0_  (
    .QN(hold_lane_qn),
    .CLK(lane_clk),
    .D(lane_sync_d[1])
  );
  NOR2x1_ASAP7_75t_R _g43_ (
    .Y(lane_meta_d[0]),
    .A(stop_qn),
    .B(lane_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_lane.meta_q[0]$_SDFF_PN0_  (
    .QN(lane_meta_qn[0]),
    .CLK(lane_clk),
    .D(lane_meta_d[0])
  );
  NOR2x1_ASAP7_75t_R _g44_ (
    .Y(lane_sync_d[0]),
    .A(lane_meta_qn[0]),
    .B(lane_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.u_sync_lane.q[0]$_SDFF_PN0_  (
    .QN(ring_reset_lane_qn),
    .CLK(lane_clk),
    .D(lane_sync_d[0])
  );
  INVx1_ASAP7_75t_R _g45_ (
    .Y(request_lane),
    .A(request_lane_qn)
  );
  INVx1_ASAP7_75t_R _g46_ (
    .Y(hold_lane),
    .A(hold_lane_qn)
  );
  INVx1_ASAP7_75t_R _g47_ (
    .Y(ring_reset_lane),
    .A(ring_reset_lane_qn)
  );
  INVx1_ASAP7_75t_R _g48_ (
    .Y(lane_unaligned),
    .A(lane_aligned)
  );
  OR2x2_ASAP7_75t_R _g49_ (
    .Y(load_point),
    .A(lane_unaligned),
    .B(lane_os_start)
  );
  INVx1_ASAP7_75t_R _g50_ (
    .Y(loaded),
    .A(loaded_qn)
  );
  INVx1_ASAP7_75t_R _g51_ (
    .Y(acknowledge),
    .A(acknowledge_qn)
  );
  XOR2xp5_ASAP7_75t_R _g52_ (
    .Y(request_new),
    .A(request_lane),
    .B(acknowledge)
  );
  AND2x2_ASAP7_75t_R _g53_ (
    .Y(commit_due),
    .A(loaded),
    .B(request_new)
  );
  AND2x2_ASAP7_75t_R _g54_ (
    .Y(reload_due),
    .A(loaded_qn),
    .B(hold_lane)
  );
  OR2x2_ASAP7_75t_R _g55_ (
    .Y(load_due),
    .A(commit_due),
    .B(reload_due)
  );
  AND3x1_ASAP7_75t_R _g56_ (
    .Y(take),
    .A(load_due),
    .B(load_point),
    .C(ring_reset_lane_qn)
  );
  INVx1_ASAP7_75t_R _g57_ (
    .Y(keep),
    .A(take)
  );
  INVx1_ASAP7_75t_R _g58_ (
    .Y(opt_precode),
    .A(shadow_qn[0])
  );
  INVx1_ASAP7_75t_R _g59_ (
    .Y(opt_descramble),
    .A(shadow_qn[1])
  );
  AO22x1_ASAP7_75t_R _g60_ (
    .Y(shadow_next[0]),
    .A1(take),
    .A2(staging[0]),
    .B1(keep),
    .B2(opt_precode)
  );
  AND2x2_ASAP7_75t_R _g61_ (
    .Y(shadow_d[0]),
    .A(shadow_next[0]),
    .B(lane_reset_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.shadow_q[0]$_DFF_P_  (
    .QN(shadow_qn[0]),
    .CLK(lane_clk),
    .D(shadow_d[0])
  );
  AO22x1_ASAP7_75t_R _g62_ (
    .Y(shadow_next[1]),
    .A1(take),
    .A2(staging[1]),
    .B1(keep),
    .B2(opt_descramble)
  );
  OR2x2_ASAP7_75t_R _g63_ (
    .Y(shadow_d[1]),
    .A(shadow_next[1]),
    .B(lane_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.shadow_q[1]$_DFF_P_  (
    .QN(shadow_qn[1]),
    .CLK(lane_clk),
    .D(shadow_d[1])
  );
  AO22x1_ASAP7_75t_R _g64_ (
    .Y(acknowledge_next),
    .A1(take),
    .A2(request_lane),
    .B1(keep),
    .B2(acknowledge)
  );
  AND3x1_ASAP7_75t_R _g65_ (
    .Y(acknowledge_d),
    .A(acknowledge_next),
    .B(ring_reset_lane_qn),
    .C(lane_reset_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.acknowledge_q$_DFF_P_  (
    .QN(acknowledge_qn),
    .CLK(lane_clk),
    .D(acknowledge_d)
  );
  OR3x1_ASAP7_75t_R _g66_ (
    .Y(loaded_next),
    .A(ring_reset_lane),
    .B(take),
    .C(loaded)
  );
  AND2x2_ASAP7_75t_R _g67_ (
    .Y(loaded_d),
    .A(loaded_next),
    .B(lane_reset_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_cfg.loaded_q$_DFF_P_  (
    .QN(loaded_qn),
    .CLK(lane_clk),
    .D(loaded_d)
  );
endmodule
