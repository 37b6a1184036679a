module bongo_trg(core_clk, core_rst_n, lane0_rst_n, ring_clk, ring_rst_n, scan_en, config_idle, reg_write,
    reg_addr, reg_wdata, trig_strobe, trig_event, pattern_enable);
  input core_clk;
  input core_rst_n;
  input lane0_rst_n;
  input ring_clk;
  input ring_rst_n;
  input scan_en;
  input config_idle;
  input reg_write;
  input [3:0] reg_addr;
  input reg_wdata;
  output trig_strobe;
  output [1:0] trig_event;
  output pattern_enable;
  wire tie_high;
  wire core_reset_qn;
  wire core_reset_n;
  wire node_down;
  wire node_reset_n;
  wire map_valid_qn;
  wire map_valid;
  wire strobe_d;
  wire strobe_qn;
  wire [1:0] event_qn;
  wire node_down_buffered;
  wire stop_qn;
  wire stop;
  wire clear_qn;
  wire clear;
  wire down_d;
  wire down_qn;
  wire [1:0] status_meta_d;
  wire [1:0] status_meta_qn;
  wire [1:0] status_d;
  wire unloaded_ring_qn;
  wire acknowledge_ring_qn;
  wire unloaded_ring;
  wire acknowledge_ring;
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
  wire value_write;
  wire mask_write;
  wire field_write;
  wire field_keep;
  wire value_enable;
  wire mask_enable;
  wire timeout_enable;
  wire value_clk;
  wire mask_clk;
  wire timeout_clk;
  wire staging_data;
  wire control_qn;
  wire control;
  wire control_next;
  wire control_d;
  wire advance_qn;
  wire advance;
  wire advance_next;
  wire advance_d;
  wire fire_qn;
  wire fire;
  wire fire_next;
  wire fire_d;
  wire [3:0] request_meta_d;
  wire [3:0] request_meta_qn;
  wire [3:0] request_sync_d;
  wire stop_core_qn;
  wire down_core_qn;
  wire request_core_qn;
  wire hold_core_qn;
  wire down_core;
  wire request_core;
  wire hold_core;
  wire hold_go;
  wire ring_reload_qn;
  wire ring_reload;
  wire reload_qn;
  wire reload;
  wire reload_term;
  wire reload_go;
  wire acknowledge_qn;
  wire acknowledge;
  wire pending_core;
  wire commit_go;
  wire load_term;
  wire load;
  wire load_n;
  wire acknowledge_next;
  wire acknowledge_d;
  wire reload_keep;
  wire reload_d;
  wire ring_reload_keep;
  wire ring_reload_d;
  wire fresh;
  wire unloaded_next;
  wire unloaded_d;
  wire unloaded_qn;
  wire shadow_clk;
  wire enable_qn;
  TIEHIx1_ASAP7_75t_L _g01_ (
    .H(tie_high)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.rst_n_sync$_DFF_PN0_  (
    .QN(core_reset_qn),
    .CLK(core_clk),
    .D(tie_high),
    .RESETN(core_rst_n),
    .SETN(tie_high)
  );
  INVx2_ASAP7_75t_SL _g02_ (
    .Y(core_reset_n),
    .A(core_reset_qn)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_node8.u_reset_sync.rst_n_sync$_DFF_PN0_  (
    .QN(node_down),
    .CLK(ring_clk),
    .D(tie_high),
    .RESETN(ring_rst_n),
    .SETN(tie_high)
  );
  INVx1_ASAP7_75t_R _g03_ (
    .Y(node_reset_n),
    .A(node_down)
  );
  INVx1_ASAP7_75t_R _g04_ (
    .Y(map_valid),
    .A(map_valid_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_seq.map_valid_q$_DFF_P_  (
    .QN(map_valid_qn),
    .CLK(core_clk),
    .D(map_valid_qn)
  );
  AND2x2_ASAP7_75t_R _g05_ (
    .Y(strobe_d),
    .A(map_valid),
    .B(core_reset_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_seq.trig_strobe$_SDFF_PP0_  (
    .QN(strobe_qn),
    .CLK(core_clk),
    .D(strobe_d)
  );
  INVx1_ASAP7_75t_R _g06_ (
    .Y(trig_strobe),
    .A(strobe_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_seq.trig_event[0]$_DFF_P_  (
    .QN(event_qn[0]),
    .CLK(core_clk),
    .D(map_valid)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_seq.trig_event[1]$_DFF_P_  (
    .QN(event_qn[1]),
    .CLK(core_clk),
    .D(map_valid_qn)
  );
  INVx1_ASAP7_75t_R _g07_ (
    .Y(trig_event[0]),
    .A(event_qn[0])
  );
  INVx1_ASAP7_75t_R _g08_ (
    .Y(trig_event[1]),
    .A(event_qn[1])
  );
  BUFx2_ASAP7_75t_L _g09_ (
    .Y(node_down_buffered),
    .A(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.stop_q$_DFF_P_  (
    .QN(stop_qn),
    .CLK(ring_clk),
    .D(node_down_buffered)
  );
  INVx1_ASAP7_75t_R _g10_ (
    .Y(stop),
    .A(stop_qn)
  );
  DFFHQNx2_ASAP7_75t_R \u_trig_cfg.clear_q$_DFF_P_  (
    .QN(clear_qn),
    .CLK(ring_clk),
    .D(stop)
  );
  INVx1_ASAP7_75t_R _g11_ (
    .Y(clear),
    .A(clear_qn)
  );
  AND2x2_ASAP7_75t_R _g12_ (
    .Y(down_d),
    .A(clear),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.down_q$_DFF_P_  (
    .QN(down_qn),
    .CLK(ring_clk),
    .D(down_d)
  );
  NOR2x1_ASAP7_75t_R _g13_ (
    .Y(status_meta_d[0]),
    .A(unloaded_qn),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_status.meta_q[0]$_SDFF_PN0_  (
    .QN(status_meta_qn[0]),
    .CLK(ring_clk),
    .D(status_meta_d[0])
  );
  NOR2x1_ASAP7_75t_R _g14_ (
    .Y(status_d[0]),
    .A(status_meta_qn[0]),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_status.q[0]$_SDFF_PN0_  (
    .QN(unloaded_ring_qn),
    .CLK(ring_clk),
    .D(status_d[0])
  );
  NOR2x1_ASAP7_75t_R _g15_ (
    .Y(status_meta_d[1]),
    .A(acknowledge_qn),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_status.meta_q[1]$_SDFF_PN0_  (
    .QN(status_meta_qn[1]),
    .CLK(ring_clk),
    .D(status_meta_d[1])
  );
  NOR2x1_ASAP7_75t_R _g16_ (
    .Y(status_d[1]),
    .A(status_meta_qn[1]),
    .B(node_down)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_status.q[1]$_SDFF_PN0_  (
    .QN(acknowledge_ring_qn),
    .CLK(ring_clk),
    .D(status_d[1])
  );
  INVx1_ASAP7_75t_R _g17_ (
    .Y(unloaded_ring),
    .A(unloaded_ring_qn)
  );
  INVx1_ASAP7_75t_R _g18_ (
    .Y(acknowledge_ring),
    .A(acknowledge_ring_qn)
  );
  INVx1_ASAP7_75t_R _g19_ (
    .Y(request),
    .A(request_qn)
  );
  INVx1_ASAP7_75t_R _g20_ (
    .Y(hold),
    .A(hold_qn)
  );
  XOR2xp5_ASAP7_75t_R _g21_ (
    .Y(pending),
    .A(request),
    .B(acknowledge_ring)
  );
  OR2x2_ASAP7_75t_R _g22_ (
    .Y(busy),
    .A(hold),
    .B(pending)
  );
  INVx1_ASAP7_75t_R _g23_ (
    .Y(ready),
    .A(busy)
  );
  AND3x1_ASAP7_75t_R _g24_ (
    .Y(commit_write),
    .A(reg_write),
    .B(reg_addr[3]),
    .C(ready)
  );
  XOR2xp5_ASAP7_75t_R _g25_ (
    .Y(request_next),
    .A(request),
    .B(commit_write)
  );
  AND2x2_ASAP7_75t_R _g26_ (
    .Y(request_d),
    .A(request_next),
    .B(down_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.request_q$_SDFFE_PP0N_  (
    .QN(request_qn),
    .CLK(ring_clk),
    .D(request_d)
  );
  AND2x2_ASAP7_75t_R _g27_ (
    .Y(hold_d),
    .A(unloaded_ring),
    .B(down_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.hold_q$_SDFF_PP0_  (
    .QN(hold_qn),
    .CLK(ring_clk),
    .D(hold_d)
  );
  AND2x2_ASAP7_75t_R _g28_ (
    .Y(staging_write),
    .A(reg_write),
    .B(ready)
  );
  AND2x2_ASAP7_75t_R _g29_ (
    .Y(value_write),
    .A(staging_write),
    .B(reg_addr[0])
  );
  AND2x2_ASAP7_75t_R _g30_ (
    .Y(mask_write),
    .A(staging_write),
    .B(reg_addr[1])
  );
  AND2x2_ASAP7_75t_R _g31_ (
    .Y(field_write),
    .A(staging_write),
    .B(reg_addr[2])
  );
  OR2x2_ASAP7_75t_R _g32_ (
    .Y(value_enable),
    .A(clear),
    .B(value_write)
  );
  OR2x2_ASAP7_75t_R _g33_ (
    .Y(mask_enable),
    .A(clear),
    .B(mask_write)
  );
  OR2x2_ASAP7_75t_R _g34_ (
    .Y(timeout_enable),
    .A(clear),
    .B(field_write)
  );
  ICGx1_ASAP7_75t_R \u_trig_cfg.g_pattern[0].g_byte[0].u_value_gate.u_icg  (
    .GCLK(value_clk),
    .CLK(ring_clk),
    .ENA(value_enable),
    .SE(scan_en)
  );
  ICGx1_ASAP7_75t_R \u_trig_cfg.g_pattern[0].g_byte[0].u_mask_gate.u_icg  (
    .GCLK(mask_clk),
    .CLK(ring_clk),
    .ENA(mask_enable),
    .SE(scan_en)
  );
  ICGx1_ASAP7_75t_R \u_trig_cfg.g_pattern[0].g_timeout[0].u_timeout_gate.u_icg  (
    .GCLK(timeout_clk),
    .CLK(ring_clk),
    .ENA(timeout_enable),
    .SE(scan_en)
  );
  AND2x2_ASAP7_75t_R _g35_ (
    .Y(staging_data),
    .A(reg_wdata),
    .B(clear_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.g_pattern[0].g_byte[0].value_byte_q[0]$_DFF_P_  (
    .QN(),
    .CLK(value_clk),
    .D(staging_data)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.g_pattern[0].g_byte[0].mask_byte_q[0]$_DFF_P_  (
    .QN(),
    .CLK(mask_clk),
    .D(staging_data)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.g_pattern[0].g_timeout[0].timeout_byte_q[0]$_DFF_P_  (
    .QN(),
    .CLK(timeout_clk),
    .D(staging_data)
  );
  INVx1_ASAP7_75t_R _g36_ (
    .Y(field_keep),
    .A(field_write)
  );
  INVx1_ASAP7_75t_R _g37_ (
    .Y(control),
    .A(control_qn)
  );
  AO22x1_ASAP7_75t_R _g38_ (
    .Y(control_next),
    .A1(field_write),
    .A2(reg_wdata),
    .B1(field_keep),
    .B2(control)
  );
  AND2x2_ASAP7_75t_R _g39_ (
    .Y(control_d),
    .A(control_next),
    .B(clear_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.control_q[0]$_SDFFE_PP0P_  (
    .QN(control_qn),
    .CLK(ring_clk),
    .D(control_d)
  );
  INVx1_ASAP7_75t_R _g40_ (
    .Y(advance),
    .A(advance_qn)
  );
  AO22x1_ASAP7_75t_R _g41_ (
    .Y(advance_next),
    .A1(field_write),
    .A2(reg_wdata),
    .B1(field_keep),
    .B2(advance)
  );
  AND2x2_ASAP7_75t_R _g42_ (
    .Y(advance_d),
    .A(advance_next),
    .B(clear_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.advance_q[0]$_SDFFE_PP0P_  (
    .QN(advance_qn),
    .CLK(ring_clk),
    .D(advance_d)
  );
  INVx1_ASAP7_75t_R _g43_ (
    .Y(fire),
    .A(fire_qn)
  );
  AO22x1_ASAP7_75t_R _g44_ (
    .Y(fire_next),
    .A1(field_write),
    .A2(reg_wdata),
    .B1(field_keep),
    .B2(fire)
  );
  AND2x2_ASAP7_75t_R _g45_ (
    .Y(fire_d),
    .A(fire_next),
    .B(clear_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.fire_q[0]$_SDFFE_PP0P_  (
    .QN(fire_qn),
    .CLK(ring_clk),
    .D(fire_d)
  );
  NOR2x1_ASAP7_75t_R _g46_ (
    .Y(request_meta_d[3]),
    .A(node_reset_n),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_request.meta_q[3]$_SDFF_PN0_  (
    .QN(request_meta_qn[3]),
    .CLK(core_clk),
    .D(request_meta_d[3])
  );
  NOR2x1_ASAP7_75t_R _g47_ (
    .Y(request_sync_d[3]),
    .A(request_meta_qn[3]),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_request.q[3]$_SDFF_PN0_  (
    .QN(stop_core_qn),
    .CLK(core_clk),
    .D(request_sync_d[3])
  );
  NOR2x1_ASAP7_75t_R _g48_ (
    .Y(request_meta_d[2]),
    .A(down_qn),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_request.meta_q[2]$_SDFF_PN0_  (
    .QN(request_meta_qn[2]),
    .CLK(core_clk),
    .D(request_meta_d[2])
  );
  NOR2x1_ASAP7_75t_R _g49_ (
    .Y(request_sync_d[2]),
    .A(request_meta_qn[2]),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_request.q[2]$_SDFF_PN0_  (
    .QN(down_core_qn),
    .CLK(core_clk),
    .D(request_sync_d[2])
  );
  NOR2x1_ASAP7_75t_R _g50_ (
    .Y(request_meta_d[1]),
    .A(request_qn),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_request.meta_q[1]$_SDFF_PN0_  (
    .QN(request_meta_qn[1]),
    .CLK(core_clk),
    .D(request_meta_d[1])
  );
  NOR2x1_ASAP7_75t_R _g51_ (
    .Y(request_sync_d[1]),
    .A(request_meta_qn[1]),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_request.q[1]$_SDFF_PN0_  (
    .QN(request_core_qn),
    .CLK(core_clk),
    .D(request_sync_d[1])
  );
  NOR2x1_ASAP7_75t_R _g52_ (
    .Y(request_meta_d[0]),
    .A(hold_qn),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_request.meta_q[0]$_SDFF_PN0_  (
    .QN(request_meta_qn[0]),
    .CLK(core_clk),
    .D(request_meta_d[0])
  );
  NOR2x1_ASAP7_75t_R _g53_ (
    .Y(request_sync_d[0]),
    .A(request_meta_qn[0]),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.u_sync_request.q[0]$_SDFF_PN0_  (
    .QN(hold_core_qn),
    .CLK(core_clk),
    .D(request_sync_d[0])
  );
  INVx1_ASAP7_75t_R _g54_ (
    .Y(down_core),
    .A(down_core_qn)
  );
  INVx1_ASAP7_75t_R _g55_ (
    .Y(request_core),
    .A(request_core_qn)
  );
  INVx1_ASAP7_75t_R _g56_ (
    .Y(hold_core),
    .A(hold_core_qn)
  );
  AND2x2_ASAP7_75t_R _g57_ (
    .Y(hold_go),
    .A(hold_core),
    .B(stop_core_qn)
  );
  INVx1_ASAP7_75t_R _g58_ (
    .Y(ring_reload),
    .A(ring_reload_qn)
  );
  INVx1_ASAP7_75t_R _g59_ (
    .Y(reload),
    .A(reload_qn)
  );
  OR2x2_ASAP7_75t_R _g60_ (
    .Y(reload_term),
    .A(ring_reload),
    .B(hold_go)
  );
  AND2x2_ASAP7_75t_R _g61_ (
    .Y(reload_go),
    .A(reload),
    .B(reload_term)
  );
  INVx1_ASAP7_75t_R _g62_ (
    .Y(acknowledge),
    .A(acknowledge_qn)
  );
  XOR2xp5_ASAP7_75t_R _g63_ (
    .Y(pending_core),
    .A(request_core),
    .B(acknowledge)
  );
  AND2x2_ASAP7_75t_R _g64_ (
    .Y(commit_go),
    .A(pending_core),
    .B(stop_core_qn)
  );
  OR2x2_ASAP7_75t_R _g65_ (
    .Y(load_term),
    .A(reload_go),
    .B(commit_go)
  );
  AND2x2_ASAP7_75t_R _g66_ (
    .Y(load),
    .A(config_idle),
    .B(load_term)
  );
  INVx1_ASAP7_75t_R _g67_ (
    .Y(load_n),
    .A(load)
  );
  AO22x1_ASAP7_75t_R _g68_ (
    .Y(acknowledge_next),
    .A1(load),
    .A2(request_core),
    .B1(load_n),
    .B2(acknowledge)
  );
  AND2x2_ASAP7_75t_R _g69_ (
    .Y(acknowledge_d),
    .A(acknowledge_next),
    .B(core_reset_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.acknowledge_q$_SDFFE_PN0P_  (
    .QN(acknowledge_qn),
    .CLK(core_clk),
    .D(acknowledge_d)
  );
  AO21x1_ASAP7_75t_R _g70_ (
    .Y(reload_keep),
    .A1(reload),
    .A2(load_n),
    .B(down_core)
  );
  OR2x2_ASAP7_75t_R _g71_ (
    .Y(reload_d),
    .A(reload_keep),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.reload_q$_SDFFE_PN1P_  (
    .QN(reload_qn),
    .CLK(core_clk),
    .D(reload_d)
  );
  AO21x1_ASAP7_75t_R _g72_ (
    .Y(ring_reload_keep),
    .A1(ring_reload),
    .A2(load_n),
    .B(down_core)
  );
  AND2x2_ASAP7_75t_R _g73_ (
    .Y(ring_reload_d),
    .A(ring_reload_keep),
    .B(core_reset_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.ring_reload_q$_SDFFE_PN0P_  (
    .QN(ring_reload_qn),
    .CLK(core_clk),
    .D(ring_reload_d)
  );
  NOR3xp33_ASAP7_75t_R _g74_ (
    .Y(fresh),
    .A(ring_reload),
    .B(down_core),
    .C(load)
  );
  AND2x2_ASAP7_75t_R _g75_ (
    .Y(unloaded_next),
    .A(reload),
    .B(fresh)
  );
  OR2x2_ASAP7_75t_R _g76_ (
    .Y(unloaded_d),
    .A(unloaded_next),
    .B(core_reset_qn)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.unloaded_q$_SDFF_PN1_  (
    .QN(unloaded_qn),
    .CLK(core_clk),
    .D(unloaded_d)
  );
  ICGx1_ASAP7_75t_R \u_trig_cfg.u_shadow_gate.u_icg  (
    .GCLK(shadow_clk),
    .CLK(core_clk),
    .ENA(load),
    .SE(scan_en)
  );
  DFFHQNx1_ASAP7_75t_R \u_trig_cfg.pattern_enable[0]$_DFF_P_  (
    .QN(enable_qn),
    .CLK(shadow_clk),
    .D(control)
  );
  INVx1_ASAP7_75t_R _g77_ (
    .Y(pattern_enable),
    .A(enable_qn)
  );
endmodule
