// One node of the byte-wide configuration ring.
module ring_node
  import trg_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_in_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  output logic       ring_out_rst_n,
  input  logic [3:0] node_id,
  output logic       node_rst_n,
  output logic       reg_write,
  output logic       reg_read,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  logic [7:0] data_q;
  logic       frame_q;
  logic       armed_q;      // an idle cycle was seen since the release
  logic [1:0] position_q;   // frame bytes ahead of the one in data_q, saturating
  logic       command_write_q;
  logic [3:0] command_node_q;
  logic [7:0] address_q;
  logic       third_byte;
  logic       write_node;
  logic       read_node;

  // RESET
  trg_reset_sync u_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_in_rst_n),
    .rst_n_sync (node_rst_n)
  );

  assign ring_out_rst_n = node_rst_n;

  // INPUT STAGE
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      data_q  <= '0;
      frame_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      data_q  <= ring_in_data;
      frame_q <= ring_in_frame;
      if (!ring_in_frame) begin
        armed_q <= 1'b1;
      end
    end
  end

  // FRAME PARSE
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      position_q <= 2'd0;
      command_write_q <= 1'b0;
      command_node_q  <= '0;
      address_q  <= '0;
    end else begin
      if (!frame_q) begin
        position_q <= 2'd0;
      end else if (position_q != 2'd3) begin
        position_q <= position_q + 2'd1;
      end
      if (frame_q && position_q == 2'd0) begin
        command_write_q <= data_q[7];
        command_node_q  <= data_q[3:0];
      end
      if (frame_q && position_q == 2'd1) begin
        address_q <= data_q;
      end
    end
  end

  assign third_byte = armed_q && frame_q && position_q == 2'd2;
  assign write_node = command_node_q == node_id || command_node_q == RING_NODE_BROADCAST;
  assign read_node  = command_node_q == node_id;

  // REGISTER ACCESS
  assign reg_write = third_byte && command_write_q && write_node;
  assign reg_read  = third_byte && !command_write_q && read_node;
  assign reg_addr  = address_q;
  assign reg_wdata = data_q;

  // OUTPUT STAGE
  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= reg_read ? reg_rdata : data_q;
      ring_out_frame <= frame_q;
    end
  end

endmodule
