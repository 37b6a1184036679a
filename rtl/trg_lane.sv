// Lane partition: symbol decode, alignment, elastic buffer and the lane's FEC and CRC shares.
module trg_lane
  import trg_pkg::*;
(
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [63:0] lane_sym,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  lane_index,
  output logic        flit_valid,
  output logic        flit_sof,
  output logic [63:0] flit_data,
  output logic        synd_valid,
  output logic [23:0] synd_s0,
  output logic [23:0] synd_s1,
  output logic [63:0] crc_rem,
  output logic        dsk_readable,
  output logic        dsk_mark,
  input  logic        dsk_read,
  input  logic [1:0]  dsk_mode,
  output logic        stat_ready,
  output logic        stat_aligned,
  output logic        stat_overflow,
  input  logic        ring_clk,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  input  logic        ring_in_rst_n,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        ring_out_rst_n,
  input  logic        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic        lane_rst_sync;
  logic        buffer_rst;
  logic        write_rst_sync;
  logic        core_rst_sync;

  logic        opt_precode;
  logic        opt_descramble;
  logic        opt_invert;

  logic [63:0] decoded;
  logic [63:0] block;
  logic        block_valid;
  logic        block_os;
  logic        block_relock;
  logic        os_start;
  logic        os_block;
  logic        flit_block;
  logic        write_valid;
  logic        write_mark;
  logic        write_sof;
  logic [63:0] write_data;
  logic        aligned;

  logic        aligned_core;
  logic        overflow;

  logic        node_rst_n;
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [7:0]  reg_wdata;
  logic [7:0]  reg_rdata;

  // RESETS
  // Either reset clears both buffer pointers, so each side of the buffer and the core logic take both.
  assign buffer_rst = lane_rst_n & core_rst_n;

  trg_reset_sync u_lane_reset (
    .clk        (lane_clk),
    .rst_n      (lane_rst_n),
    .rst_n_sync (lane_rst_sync)
  );

  trg_reset_sync u_write_reset (
    .clk        (lane_clk),
    .rst_n      (buffer_rst),
    .rst_n_sync (write_rst_sync)
  );

  trg_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (buffer_rst),
    .rst_n_sync (core_rst_sync)
  );

  // LANE PIPELINE
  lane_decode u_decode (
    .lane_clk  (lane_clk),
    .rst_n     (lane_rst_sync),
    .lane_sym  (lane_sym),
    .precode   (opt_precode),
    .invert    (opt_invert),
    .decoded_q (decoded)
  );

  lane_align u_align (
    .lane_clk       (lane_clk),
    .rst_n          (lane_rst_sync),
    .decoded        (decoded),
    .block_q        (block),
    .block_valid_q  (block_valid),
    .block_os_q     (block_os),
    .block_relock_q (block_relock)
  );

  lane_os_strip u_os_strip (
    .lane_clk      (lane_clk),
    .rst_n         (lane_rst_sync),
    .block_valid   (block_valid),
    .block_os      (block_os),
    .block_relock  (block_relock),
    .os_start      (os_start),
    .os_block      (os_block),
    .flit_block    (flit_block),
    .write_valid_q (write_valid),
    .write_mark_q  (write_mark),
    .write_sof_q   (write_sof),
    .aligned_q     (aligned)
  );

  lane_descramble u_descramble (
    .lane_clk   (lane_clk),
    .rst_n      (lane_rst_sync),
    .lane_index (lane_index),
    .enable     (opt_descramble),
    .reseed     (os_block),
    .advance    (flit_block),
    .block      (block),
    .data_q     (write_data)
  );

  // ELASTIC BUFFER
  lane_eb u_eb (
    .lane_clk     (lane_clk),
    .lane_rst_n   (write_rst_sync),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_mark   (write_mark),
    .write_sof    (write_sof),
    .write_data   (write_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync),
    .dsk_mode     (dsk_mode),
    .dsk_read     (dsk_read),
    .dsk_readable (dsk_readable),
    .dsk_mark     (dsk_mark),
    .flit_valid   (flit_valid),
    .flit_sof     (flit_sof),
    .flit_data    (flit_data),
    .overflow     (overflow)
  );

  // PARTIAL SUMS
  lane_accum u_accum (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync),
    .scan_en    (scan_en),
    .lane_index (lane_index),
    .flit_valid (flit_valid),
    .flit_sof   (flit_sof),
    .flit_data  (flit_data),
    .synd_valid (synd_valid),
    .synd_s0    (synd_s0),
    .synd_s1    (synd_s1),
    .crc_rem    (crc_rem)
  );

  // STATUS
  trg_sync #(.WIDTH(1)) u_sync_aligned (
    .clk   (core_clk),
    .rst_n (core_rst_sync),
    .d     (aligned),
    .q     (aligned_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync) begin
      stat_ready    <= 1'b0;
      stat_aligned  <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      stat_ready    <= aligned_core && !overflow;
      stat_aligned  <= aligned_core;
      stat_overflow <= overflow;
    end
  end

  // CONFIGURATION RING
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_in_rst_n  (ring_in_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_rst_n (ring_out_rst_n),
    .node_id        ({1'b0, lane_index}),
    .node_rst_n     (node_rst_n),
    .reg_write      (reg_write),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  lane_cfg u_cfg (
    .ring_clk       (ring_clk),
    .ring_rst_n     (node_rst_n),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .lane_index     (lane_index),
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_sync),
    .lane_aligned   (aligned),
    .lane_os_start  (os_start),
    .opt_precode    (opt_precode),
    .opt_descramble (opt_descramble),
    .opt_invert     (opt_invert)
  );

  // SCAN
  // Chains are stitched in the layout, which drives these outputs.
  assign scan_out = '0;

endmodule
