// Ring registers of node 8, their core-domain shadows and the status counters.
module trig_cfg (
  // ring domain
  input  logic             ring_clk,
  input  logic             ring_rst_n,       // the node's synchronized ring reset
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [7:0]       reg_wdata,
  output logic [7:0]       reg_rdata,

  // core domain
  input  logic             core_clk,
  input  logic             core_rst_n,       // synchronized core reset
  input  logic             scan_en,
  input  logic             config_idle,
  input  logic [7:0]       lane_ready,
  input  logic             running,
  input  logic             count_fail,
  input  logic             count_corrected,
  input  logic [1:0]       count_header_over,
  input  logic             count_resync,
  input  logic             count_skip,

  // core shadows
  output logic [3:0][95:0] pattern_value,
  output logic [3:0][95:0] pattern_mask,
  output logic [3:0]       pattern_enable,
  output logic [3:0]       pattern_kind,
  output logic [3:0][3:0]  sequence_advance,
  output logic [3:0]       sequence_fire,
  output logic [3:0][15:0] sequence_timeout
);

  localparam logic [7:0] ADDRESS_COMMIT     = 8'h90;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h91;
  localparam logic [7:0] ADDRESS_LANE_READY = 8'h92;
  localparam logic [7:0] ADDRESS_COUNTERS   = 8'h94;
  localparam int         COUNTERS           = 5;   // fail, corrected, header over, resync, skip

  // RING DOWN
  // The node's reset falls asynchronously, so three registers order what it does. The core stops taking commits
  // and holds from the first ring edge that sees the reset, the staging registers clear two edges later, and the core
  // loads them from that edge on, through its synchronizer. The core so has two ring cycles to see the stop, and no
  // load meets the change. At the release the loads end one ring edge later, well before a frame can write.
  logic stop_q;
  logic clear_q;
  logic down_q;

  always_ff @(posedge ring_clk) begin
    stop_q  <= !ring_rst_n;
    clear_q <= stop_q;
    down_q  <= clear_q && !ring_rst_n;
  end

  // STAGING REGISTERS
  // Pattern p at 0x20p: value bytes 0 to 11, mask bytes 12 to 23, control 24.
  // Sequencer state s at 0x80 + 4s. Each byte register has its own clock
  // gate, enabled by its write or by the ring reset.
  logic [3:0][11:0][7:0] value_q;          // byte n at [11 - n], so byte 0 is fv[95:88]
  logic [3:0][11:0][7:0] mask_q;
  logic [3:0][1:0]       control_q;
  logic [3:0][3:0]       advance_q;
  logic [3:0]            fire_q;
  logic [3:0][1:0][7:0]  timeout_q;        // high byte, low byte

  logic                  request_q;
  logic                  dropped_q;
  logic                  hold_q;           // the core reloads after its reset
  logic                  acknowledge_ring;
  logic                  unloaded_ring;
  logic                  busy;
  logic                  staging_hit;
  logic                  staging_write;
  logic [1:0]            pattern;
  logic [4:0]            pattern_byte;
  logic [1:0]            state;
  logic [1:0]            field;

  assign pattern      = reg_addr[6:5];
  assign pattern_byte = reg_addr[4:0];
  assign state        = reg_addr[3:2];
  assign field        = reg_addr[1:0];

  always_comb begin
    staging_hit = 1'b0;
    if (!reg_addr[7]) begin
      staging_hit = pattern_byte <= 5'd24;
    end else if (reg_addr[7:4] == 4'h8) begin
      staging_hit = 1'b1;
    end
  end

  assign busy          = hold_q || (request_q ^ acknowledge_ring);
  assign staging_write = reg_write && staging_hit && !busy;

  // Gated byte registers load this value, which is zero while they clear.
  logic [7:0] staging_data;

  assign staging_data = clear_q ? 8'h00 : reg_wdata;

  logic [3:0][11:0] value_enable;
  logic [3:0][11:0] mask_enable;
  logic [3:0][1:0]  timeout_enable;
  logic [3:0][11:0] value_clk;
  logic [3:0][11:0] mask_clk;
  logic [3:0][1:0]  timeout_clk;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      for (int byte_index = 0; byte_index < 12; byte_index++) begin
        value_enable[index][byte_index] = clear_q || (staging_write && !reg_addr[7]
                                          && pattern == 2'(index) && pattern_byte == 5'(byte_index));
        mask_enable[index][byte_index]  = clear_q || (staging_write && !reg_addr[7]
                                          && pattern == 2'(index) && pattern_byte == 5'(byte_index + 12));
      end
      for (int half = 0; half < 2; half++) begin
        timeout_enable[index][half] = clear_q || (staging_write && reg_addr[7]
                                      && state == 2'(index) && field == 2'(3 - half));
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_pattern
    for (genvar byte_index = 0; byte_index < 12; byte_index++) begin : g_byte
      trg_clock_gate u_value_gate (
        .clk         (ring_clk),
        .enable      (value_enable[index][byte_index]),
        .test_enable (scan_en),
        .gated_clk   (value_clk[index][byte_index])
      );

      trg_clock_gate u_mask_gate (
        .clk         (ring_clk),
        .enable      (mask_enable[index][byte_index]),
        .test_enable (scan_en),
        .gated_clk   (mask_clk[index][byte_index])
      );

      logic [7:0] value_byte_q;
      logic [7:0] mask_byte_q;

      always_ff @(posedge value_clk[index][byte_index]) begin
        value_byte_q <= staging_data;
      end

      always_ff @(posedge mask_clk[index][byte_index]) begin
        mask_byte_q <= staging_data;
      end

      assign value_q[index][11 - byte_index] = value_byte_q;
      assign mask_q[index][11 - byte_index]  = mask_byte_q;
    end

    for (genvar half = 0; half < 2; half++) begin : g_timeout
      trg_clock_gate u_timeout_gate (
        .clk         (ring_clk),
        .enable      (timeout_enable[index][half]),
        .test_enable (scan_en),
        .gated_clk   (timeout_clk[index][half])
      );

      logic [7:0] timeout_byte_q;

      always_ff @(posedge timeout_clk[index][half]) begin
        timeout_byte_q <= staging_data;
      end

      assign timeout_q[index][half] = timeout_byte_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (clear_q) begin
      control_q <= '0;
      advance_q <= '0;
      fire_q    <= '0;
    end else if (staging_write) begin
      if (!reg_addr[7] && pattern_byte == 5'd24) begin
        control_q[pattern] <= reg_wdata[1:0];
      end
      if (reg_addr[7] && field == 2'd0) begin
        advance_q[state] <= reg_wdata[3:0];
      end
      if (reg_addr[7] && field == 2'd1) begin
        fire_q[state] <= reg_wdata[0];
      end
    end
  end

  // COMMIT REQUEST
  // The request toggle and the hold clear while the core loads the cleared staging registers. No write is taken in
  // the ring edges before.
  always_ff @(posedge ring_clk) begin
    if (down_q) begin
      request_q <= 1'b0;
      hold_q    <= 1'b0;
    end else begin
      hold_q <= unloaded_ring;
      if (reg_write && reg_addr == ADDRESS_COMMIT && !busy) begin
        request_q <= ~request_q;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dropped_q <= 1'b0;
    end else begin
      if (reg_write) begin
        if ((reg_addr == ADDRESS_COMMIT || staging_hit) && busy) begin
          dropped_q <= 1'b1;
        end else if (reg_addr == ADDRESS_STATUS && reg_wdata[1]) begin
          dropped_q <= 1'b0;
        end
      end
    end
  end

  // CORE LOAD
  // After a core reset, and while the ring is in reset, the shadows load once
  // more whatever the toggles say. The ring reset then needs no commit of its
  // own: the staging registers hold their reset values until it ends, and no
  // write comes before the first legal frame. The core asks for the ring's hold
  // from its reset until the reload after it, and the hold drops staging writes
  // and commits as a pending commit does, so the staging registers are stable
  // whenever they are sampled. The ring state crosses as "down", so that the
  // synchronizer's reset value after a core reset does not pass for a ring
  // reset.
  logic request_core;
  logic ring_stop_core;
  logic ring_down_core;
  logic hold_core;
  logic acknowledge_q;
  logic reload_q;
  logic ring_reload_q;                     // the reload follows a ring reset
  logic unloaded_q;                        // asks the ring to hold until the reload
  logic load;

  trg_sync #(.WIDTH(4)) u_sync_request (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({stop_q, down_q, request_q, hold_q}),
    .q     ({ring_stop_core, ring_down_core, request_core, hold_core})
  );

  assign load = config_idle && ((reload_q && (ring_reload_q || hold_core && !ring_stop_core))
                                || request_core != acknowledge_q && !ring_stop_core);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge_q <= 1'b0;
      reload_q      <= 1'b1;
      ring_reload_q <= 1'b0;
      unloaded_q    <= 1'b1;
    end else begin
      unloaded_q <= reload_q && !ring_reload_q && !ring_down_core && !load;
      if (load) begin
        acknowledge_q <= request_core;
      end
      if (ring_down_core) begin
        reload_q      <= 1'b1;
        ring_reload_q <= 1'b1;
      end else if (load) begin
        reload_q      <= 1'b0;
        ring_reload_q <= 1'b0;
      end
    end
  end

  // Staging registers are stable from the request toggle until the acknowledge
  // returns, so they cross as a qualified bus.
  logic shadow_clk;

  trg_clock_gate u_shadow_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int index = 0; index < 4; index++) begin
      pattern_value[index]    <= value_q[index];
      pattern_mask[index]     <= mask_q[index];
      pattern_enable[index]   <= control_q[index][0];
      pattern_kind[index]     <= control_q[index][1];
      sequence_timeout[index] <= timeout_q[index];
    end
    sequence_advance <= advance_q;
    sequence_fire    <= fire_q;
  end

  // COUNTERS
  // The crossing Gray code steps by one at most per core cycle. The header
  // overflow count can rise by two in a cycle, so its Gray register follows
  // the binary count one step at a time.
  localparam int HEADER_OVER = 2;

  logic [COUNTERS-1:0][15:0] count_q;
  logic [15:0]               header_follow_q;
  logic [COUNTERS-1:0][15:0] gray_q;
  logic [COUNTERS-1:0]       step;
  logic [COUNTERS-1:0][15:0] crossing;

  always_comb begin
    step = {count_skip, count_resync, 1'b0, count_corrected, count_fail};
    for (int counter = 0; counter < COUNTERS; counter++) begin
      crossing[counter] = count_q[counter] + 16'(step[counter]);
    end
    crossing[HEADER_OVER] = header_follow_q + 16'(header_follow_q != count_q[HEADER_OVER]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count_q         <= '0;
      header_follow_q <= '0;
      gray_q          <= '0;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (counter == HEADER_OVER) begin
          count_q[counter] <= count_q[counter] + 16'(count_header_over);
        end else begin
          count_q[counter] <= crossing[counter];
        end
        gray_q[counter] <= crossing[counter] ^ (crossing[counter] >> 1);
      end
      header_follow_q <= crossing[HEADER_OVER];
    end
  end

  // RING SIDE
  logic [COUNTERS-1:0][15:0] gray_ring;
  logic [7:0]                lane_ready_ring;
  logic                      running_ring;

  trg_sync #(.WIDTH(16 * COUNTERS + 11)) u_sync_status (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({gray_q, lane_ready, running, acknowledge_q, unloaded_q}),
    .q     ({gray_ring, lane_ready_ring, running_ring, acknowledge_ring, unloaded_ring})
  );

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int index = 14; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // READ
  logic [15:0] counter_value;

  always_comb begin
    counter_value = gray_to_binary(gray_ring[(reg_addr - ADDRESS_COUNTERS) >> 1]);
    reg_rdata     = 8'h00;
    if (!reg_addr[7]) begin
      if (pattern_byte < 5'd12) begin
        reg_rdata = value_q[pattern][4'd11 - pattern_byte[3:0]];
      end else if (pattern_byte < 5'd24) begin
        reg_rdata = mask_q[pattern][4'(5'd23 - pattern_byte)];
      end else if (pattern_byte == 5'd24) begin
        reg_rdata = {6'd0, control_q[pattern]};
      end
    end else if (reg_addr[7:4] == 4'h8) begin
      case (field)
        2'd0: reg_rdata = {4'd0, advance_q[state]};
        2'd1: reg_rdata = {7'd0, fire_q[state]};
        2'd2: reg_rdata = timeout_q[state][1];
        default: reg_rdata = timeout_q[state][0];
      endcase
    end else if (reg_addr == ADDRESS_STATUS) begin
      reg_rdata = {5'd0, running_ring, dropped_q, busy};
    end else if (reg_addr == ADDRESS_LANE_READY) begin
      reg_rdata = lane_ready_ring;
    end else if (reg_addr >= ADDRESS_COUNTERS && reg_addr < ADDRESS_COUNTERS + 8'(2 * COUNTERS)) begin
      reg_rdata = reg_addr[0] ? counter_value[7:0] : counter_value[15:8];
    end
  end

endmodule
