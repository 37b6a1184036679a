// Cycle trace of a deskew: the leading lane's buffer on both sides, the marks, the window and RUN.
module deskew_trace;

  real trace_from_ns = 0.0;
  real trace_to_ns = 0.0;
  int  lead_lane = 0;
  int  last_lane = 0;

  logic [7:0] mark_shown;
  logic [7:0] readable;
  logic [7:0] lane_clk;

  // LANE TAPS
  logic [5:0] write_index [8];
  logic [5:0] read_index [8];
  logic [5:0] read_code_lane [8];
  logic [5:0] write_code_core [8];
  logic       full [8];
  logic       write_valid [8];
  logic       write_mark [8];

  `define TAP(lane) \
    assign lane_clk[lane]        = bongo_trg_tb.dut.u_lane``lane.u_eb.lane_clk; \
    assign mark_shown[lane]      = bongo_trg_tb.dut.u_lane``lane.u_eb.mark_shown_q; \
    assign readable[lane]        = bongo_trg_tb.dut.u_lane``lane.u_eb.readable_q; \
    assign write_index[lane]     = 6'(bongo_trg_tb.dut.u_lane``lane.u_eb.write_index_q); \
    assign read_index[lane]      = 6'(bongo_trg_tb.dut.u_lane``lane.u_eb.read_index_q); \
    assign read_code_lane[lane]  = 6'(bongo_trg_tb.dut.u_lane``lane.u_eb.read_code_lane); \
    assign write_code_core[lane] = 6'(bongo_trg_tb.dut.u_lane``lane.u_eb.write_code_core); \
    assign full[lane]            = bongo_trg_tb.dut.u_lane``lane.u_eb.full; \
    assign write_valid[lane]     = bongo_trg_tb.dut.u_lane``lane.u_eb.write_valid; \
    assign write_mark[lane]      = bongo_trg_tb.dut.u_lane``lane.u_eb.write_mark;

  `TAP(0)
  `TAP(1)
  `TAP(2)
  `TAP(3)
  `TAP(4)
  `TAP(5)
  `TAP(6)
  `TAP(7)

  initial begin
    void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
    void'($value$plusargs("trace_to_ns=%f", trace_to_ns));
    void'($value$plusargs("trace_lead=%d", lead_lane));
    void'($value$plusargs("trace_last=%d", last_lane));
  end

  function automatic bit tracing();
    return $realtime >= trace_from_ns && $realtime <= trace_to_ns;
  endfunction

  // The written words that the leading lane's write side counts as held, against the read pointer it sees.
  function automatic int held_on_write_side(int lane);
    int read_seen;
    int code;
    code = read_code_lane[lane];
    read_seen = 0;
    for (int index = 0; index < 64; index++) begin
      logic [5:0] binary;
      binary = 6'(index);
      if ((binary ^ (binary >> 1)) == 6'(code)) read_seen = index;
    end
    return (write_index[lane] - read_seen + 64) % 64;
  endfunction

  // CORE SIDE
  always @(posedge bongo_trg_tb.dut.u_flit_ctrl.clk) begin
    if (tracing()) begin
      $display("TRACE %9.3f core mode %0d window %2d marks %b readable %b lane_run %b dsk_read %b lead read %2d last read %2d",
               $realtime, bongo_trg_tb.dut.u_flit_ctrl.mode_q, bongo_trg_tb.dut.u_flit_ctrl.window_q,
               mark_shown, readable, bongo_trg_tb.dut.u_flit_ctrl.lane_run_q, bongo_trg_tb.dut.u_flit_ctrl.dsk_read,
               read_index[lead_lane], read_index[last_lane]);
    end
  end

  // LANE SIDES
  always @(posedge lane_clk[lead_lane]) begin
    if (tracing()) begin
      $display("TRACE %9.3f lead lane %0d write %2d mark %b held %2d full %b%s", $realtime, lead_lane,
               write_index[lead_lane], write_mark[lead_lane], held_on_write_side(lead_lane), full[lead_lane],
               write_valid[lead_lane] && full[lead_lane] ? " DROPPED" : "");
    end
  end

  always @(posedge lane_clk[last_lane]) begin
    if (tracing() && write_valid[last_lane] && write_mark[last_lane]) begin
      $display("TRACE %9.3f last lane %0d writes its mark at %2d", $realtime, last_lane, write_index[last_lane]);
    end
  end

endmodule
