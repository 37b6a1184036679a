// Lane option registers on the ring, with their lane-domain shadows.
module lane_cfg (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       reg_write,
  input  logic [7:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata,
  input  logic [2:0] lane_index,
  input  logic       lane_clk,
  input  logic       lane_rst_n,
  input  logic       lane_aligned,
  input  logic       lane_os_start,
  output logic       opt_precode,
  output logic       opt_descramble,
  output logic       opt_invert
);

  localparam logic [7:0] ADDR_LANE_CTRL  = 8'h00;
  localparam logic [7:0] ADDR_COMMIT     = 8'h01;
  localparam logic [7:0] ADDR_STATUS     = 8'h02;
  localparam logic [7:0] ADDR_LANE_ID    = 8'h03;
  localparam logic [2:0] LANE_CTRL_RESET = 3'b010;

  // ring domain
  logic [2:0] staging_q;
  logic       request_q;
  logic       dropped_q;
  logic       hold_q;             // the lane waits for its reload after a lane reset
  logic       busy;
  logic       acknowledge_ring;
  logic       unloaded_ring;
  logic       aligned_ring;

  // lane domain
  logic       request_lane;
  logic       hold_lane;
  logic       ring_reset_lane;
  logic       acknowledge_q;
  logic       loaded_q;
  logic       default_q;          // reset values are due after a ring reset
  logic [2:0] shadow_q;
  logic       load_point;
  logic       commit_due;
  logic       reload_due;
  logic       default_due;

  // LANE TO RING
  trg_sync #(.WIDTH(3)) u_sync_ring (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     ({acknowledge_q, !loaded_q, lane_aligned}),
    .q     ({acknowledge_ring, unloaded_ring, aligned_ring})
  );

  assign busy = hold_q || request_q != acknowledge_ring;

  // RING DOWN
  // The node's reset falls asynchronously, so three registers order what it does. The lane takes its ring-reset
  // branch, which loads constants only, from the first ring edge that sees the reset, the staging register clears two
  // edges later, and the request and hold clear after that.
  logic stop_q;
  logic clear_q;
  logic down_q;

  always_ff @(posedge ring_clk) begin
    stop_q  <= !ring_rst_n;
    clear_q <= stop_q;
    down_q  <= clear_q && !ring_rst_n;
  end

  // STAGING AND COMMIT
  // The request toggle and the hold start loads in the lane, so they clear only once the lane has taken its
  // ring-reset branch. No write is taken in the ring edges before.
  always_ff @(posedge ring_clk) begin
    if (down_q) begin
      request_q <= 1'b0;
      hold_q    <= 1'b0;
    end else begin
      hold_q <= unloaded_ring;
      if (reg_write && reg_addr == ADDR_COMMIT && !busy) begin
        request_q <= !request_q;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (clear_q) begin
      staging_q <= LANE_CTRL_RESET;
    end else if (reg_write && reg_addr == ADDR_LANE_CTRL && !busy) begin
      staging_q <= reg_wdata[2:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dropped_q <= 1'b0;
    end else begin
      if (reg_write) begin
        case (reg_addr)
          ADDR_LANE_CTRL: begin
            if (busy) begin
              dropped_q <= 1'b1;
            end
          end
          ADDR_COMMIT: begin
            if (busy) begin
              dropped_q <= 1'b1;
            end
          end
          ADDR_STATUS: begin
            if (reg_wdata[1]) begin
              dropped_q <= 1'b0;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // REGISTER READ
  always_comb begin
    case (reg_addr)
      ADDR_LANE_CTRL: reg_rdata = {5'd0, staging_q};
      ADDR_STATUS:    reg_rdata = {5'd0, aligned_ring, dropped_q, busy};
      ADDR_LANE_ID:   reg_rdata = {5'd0, lane_index};
      default:        reg_rdata = 8'd0;
    endcase
  end

  // RING TO LANE
  trg_sync #(.WIDTH(3)) u_sync_lane (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     ({request_q, hold_q, stop_q}),
    .q     ({request_lane, hold_lane, ring_reset_lane})
  );

  // SHADOW LOAD
  // A ring reset returns the staging register to the reset values, so the lane loads those
  // constants itself and the node is not busy after it. A lane reset loads the staging
  // register under the ring's hold, which drops staging writes as a commit does, so the
  // register is stable whenever a synchronized request or hold lets it be sampled.
  assign load_point  = !lane_aligned || lane_os_start;
  assign commit_due  = loaded_q && request_lane != acknowledge_q;
  assign reload_due  = !loaded_q && hold_lane;
  assign default_due = loaded_q && default_q;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      shadow_q      <= LANE_CTRL_RESET;
      acknowledge_q <= 1'b0;
      loaded_q      <= 1'b0;
      default_q     <= 1'b0;
    end else if (ring_reset_lane) begin
      acknowledge_q <= 1'b0;
      loaded_q      <= 1'b1;
      default_q     <= loaded_q && shadow_q != LANE_CTRL_RESET;
    end else if ((commit_due || reload_due) && load_point) begin
      shadow_q      <= staging_q;
      acknowledge_q <= request_lane;
      loaded_q      <= 1'b1;
      default_q     <= 1'b0;
    end else if (default_due && load_point) begin
      shadow_q      <= LANE_CTRL_RESET;
      default_q     <= 1'b0;
    end
  end

  assign opt_precode    = shadow_q[0];
  assign opt_descramble = shadow_q[1];
  assign opt_invert     = shadow_q[2];

endmodule
