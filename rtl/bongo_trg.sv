// Bongo-TRG top: eight lane partitions, the flit store, FEC and CRC check, extraction and trigger.
module bongo_trg
  import trg_pkg::*;
(
  input  logic        lane0_clk,
  input  logic        lane0_rst_n,
  input  logic [63:0] lane0_sym,
  input  logic        lane1_clk,
  input  logic        lane1_rst_n,
  input  logic [63:0] lane1_sym,
  input  logic        lane2_clk,
  input  logic        lane2_rst_n,
  input  logic [63:0] lane2_sym,
  input  logic        lane3_clk,
  input  logic        lane3_rst_n,
  input  logic [63:0] lane3_sym,
  input  logic        lane4_clk,
  input  logic        lane4_rst_n,
  input  logic [63:0] lane4_sym,
  input  logic        lane5_clk,
  input  logic        lane5_rst_n,
  input  logic [63:0] lane5_sym,
  input  logic        lane6_clk,
  input  logic        lane6_rst_n,
  input  logic [63:0] lane6_sym,
  input  logic        lane7_clk,
  input  logic        lane7_rst_n,
  input  logic [63:0] lane7_sym,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [47:0] trig_event,
  output logic        trig_strobe,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The top's own chains are stitched in the layout.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // CORE RESET
  logic core_reset_n;

  trg_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_reset_n)
  );

  // LANE PARTITIONS
  logic [7:0]        lane_flit_valid;
  logic [7:0]        lane_flit_sof;
  logic [511:0]      lane_flit_data;
  logic [7:0]        lane_synd_valid;
  logic [191:0]      lane_synd_s0;
  logic [191:0]      lane_synd_s1;
  logic [511:0]      lane_crc_rem;
  logic [7:0]        lane_readable;
  logic [7:0]        lane_mark;
  logic [7:0]        lane_ready;
  logic              dsk_read;
  logic [1:0]        dsk_mode;

  // Ring hops: the input, lanes 0 to 3, node 8, lanes 4 to 7.
  logic [9:0][7:0]   ring_data;
  logic [9:0]        ring_frame;
  logic [8:0]        ring_reset_n;         // the last lane's reset output is unused

  assign ring_data[0]    = ring_in_data;
  assign ring_frame[0]   = ring_in_frame;
  assign ring_reset_n[0] = ring_rst_n;
  assign ring_out_data   = ring_data[9];
  assign ring_out_frame  = ring_frame[9];

  trg_lane u_lane0 (
    .lane_clk      (lane0_clk),
    .lane_rst_n    (lane0_rst_n),
    .lane_sym      (lane0_sym),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd0),
    .flit_valid    (lane_flit_valid[0]),
    .flit_sof      (lane_flit_sof[0]),
    .flit_data     (lane_flit_data[0 +: 64]),
    .synd_valid    (lane_synd_valid[0]),
    .synd_s0       (lane_synd_s0[0 +: 24]),
    .synd_s1       (lane_synd_s1[0 +: 24]),
    .crc_rem       (lane_crc_rem[0 +: 64]),
    .dsk_readable  (lane_readable[0]),
    .dsk_mark      (lane_mark[0]),
    .dsk_read      (dsk_read),
    .dsk_mode      (dsk_mode),
    .stat_ready    (lane_ready[0]),
    .stat_aligned  (),
    .stat_overflow (),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_data[0]),
    .ring_in_frame (ring_frame[0]),
    .ring_in_rst_n (ring_reset_n[0]),
    .ring_out_data (ring_data[1]),
    .ring_out_frame(ring_frame[1]),
    .ring_out_rst_n(ring_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  trg_lane u_lane1 (
    .lane_clk      (lane1_clk),
    .lane_rst_n    (lane1_rst_n),
    .lane_sym      (lane1_sym),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd1),
    .flit_valid    (lane_flit_valid[1]),
    .flit_sof      (lane_flit_sof[1]),
    .flit_data     (lane_flit_data[64 +: 64]),
    .synd_valid    (lane_synd_valid[1]),
    .synd_s0       (lane_synd_s0[24 +: 24]),
    .synd_s1       (lane_synd_s1[24 +: 24]),
    .crc_rem       (lane_crc_rem[64 +: 64]),
    .dsk_readable  (lane_readable[1]),
    .dsk_mark      (lane_mark[1]),
    .dsk_read      (dsk_read),
    .dsk_mode      (dsk_mode),
    .stat_ready    (lane_ready[1]),
    .stat_aligned  (),
    .stat_overflow (),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_data[1]),
    .ring_in_frame (ring_frame[1]),
    .ring_in_rst_n (ring_reset_n[1]),
    .ring_out_data (ring_data[2]),
    .ring_out_frame(ring_frame[2]),
    .ring_out_rst_n(ring_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  trg_lane u_lane2 (
    .lane_clk      (lane2_clk),
    .lane_rst_n    (lane2_rst_n),
    .lane_sym      (lane2_sym),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd2),
    .flit_valid    (lane_flit_valid[2]),
    .flit_sof      (lane_flit_sof[2]),
    .flit_data     (lane_flit_data[128 +: 64]),
    .synd_valid    (lane_synd_valid[2]),
    .synd_s0       (lane_synd_s0[48 +: 24]),
    .synd_s1       (lane_synd_s1[48 +: 24]),
    .crc_rem       (lane_crc_rem[128 +: 64]),
    .dsk_readable  (lane_readable[2]),
    .dsk_mark      (lane_mark[2]),
    .dsk_read      (dsk_read),
    .dsk_mode      (dsk_mode),
    .stat_ready    (lane_ready[2]),
    .stat_aligned  (),
    .stat_overflow (),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_data[2]),
    .ring_in_frame (ring_frame[2]),
    .ring_in_rst_n (ring_reset_n[2]),
    .ring_out_data (ring_data[3]),
    .ring_out_frame(ring_frame[3]),
    .ring_out_rst_n(ring_reset_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  trg_lane u_lane3 (
    .lane_clk      (lane3_clk),
    .lane_rst_n    (lane3_rst_n),
    .lane_sym      (lane3_sym),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd3),
    .flit_valid    (lane_flit_valid[3]),
    .flit_sof      (lane_flit_sof[3]),
    .flit_data     (lane_flit_data[192 +: 64]),
    .synd_valid    (lane_synd_valid[3]),
    .synd_s0       (lane_synd_s0[72 +: 24]),
    .synd_s1       (lane_synd_s1[72 +: 24]),
    .crc_rem       (lane_crc_rem[192 +: 64]),
    .dsk_readable  (lane_readable[3]),
    .dsk_mark      (lane_mark[3]),
    .dsk_read      (dsk_read),
    .dsk_mode      (dsk_mode),
    .stat_ready    (lane_ready[3]),
    .stat_aligned  (),
    .stat_overflow (),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_data[3]),
    .ring_in_frame (ring_frame[3]),
    .ring_in_rst_n (ring_reset_n[3]),
    .ring_out_data (ring_data[4]),
    .ring_out_frame(ring_frame[4]),
    .ring_out_rst_n(ring_reset_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // NODE 8
  logic       node_reset_n;
  logic       node_write;
  logic [7:0] node_address;
  logic [7:0] node_write_data;
  logic [7:0] node_read_data;

  ring_node u_node8 (
    .ring_clk      (ring_clk),
    .ring_in_rst_n (ring_reset_n[4]),
    .ring_in_data  (ring_data[4]),
    .ring_in_frame (ring_frame[4]),
    .ring_out_data (ring_data[5]),
    .ring_out_frame(ring_frame[5]),
    .ring_out_rst_n(ring_reset_n[5]),
    .node_id       (RING_NODE_TOP),
    .node_rst_n    (node_reset_n),
    .reg_write     (node_write),
    .reg_read      (),
    .reg_addr      (node_address),
    .reg_wdata     (node_write_data),
    .reg_rdata     (node_read_data)
  );

  trg_lane u_lane4 (
    .lane_clk      (lane4_clk),
    .lane_rst_n    (lane4_rst_n),
    .lane_sym      (lane4_sym),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd4),
    .flit_valid    (lane_flit_valid[4]),
    .flit_sof      (lane_flit_sof[4]),
    .flit_data     (lane_flit_data[256 +: 64]),
    .synd_valid    (lane_synd_valid[4]),
    .synd_s0       (lane_synd_s0[96 +: 24]),
    .synd_s1       (lane_synd_s1[96 +: 24]),
    .crc_rem       (lane_crc_rem[256 +: 64]),
    .dsk_readable  (lane_readable[4]),
    .dsk_mark      (lane_mark[4]),
    .dsk_read      (dsk_read),
    .dsk_mode      (dsk_mode),
    .stat_ready    (lane_ready[4]),
    .stat_aligned  (),
    .stat_overflow (),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_data[5]),
    .ring_in_frame (ring_frame[5]),
    .ring_in_rst_n (ring_reset_n[5]),
    .ring_out_data (ring_data[6]),
    .ring_out_frame(ring_frame[6]),
    .ring_out_rst_n(ring_reset_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 4 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 4 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  trg_lane u_lane5 (
    .lane_clk      (lane5_clk),
    .lane_rst_n    (lane5_rst_n),
    .lane_sym      (lane5_sym),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd5),
    .flit_valid    (lane_flit_valid[5]),
    .flit_sof      (lane_flit_sof[5]),
    .flit_data     (lane_flit_data[320 +: 64]),
    .synd_valid    (lane_synd_valid[5]),
    .synd_s0       (lane_synd_s0[120 +: 24]),
    .synd_s1       (lane_synd_s1[120 +: 24]),
    .crc_rem       (lane_crc_rem[320 +: 64]),
    .dsk_readable  (lane_readable[5]),
    .dsk_mark      (lane_mark[5]),
    .dsk_read      (dsk_read),
    .dsk_mode      (dsk_mode),
    .stat_ready    (lane_ready[5]),
    .stat_aligned  (),
    .stat_overflow (),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_data[6]),
    .ring_in_frame (ring_frame[6]),
    .ring_in_rst_n (ring_reset_n[6]),
    .ring_out_data (ring_data[7]),
    .ring_out_frame(ring_frame[7]),
    .ring_out_rst_n(ring_reset_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 5 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 5 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  trg_lane u_lane6 (
    .lane_clk      (lane6_clk),
    .lane_rst_n    (lane6_rst_n),
    .lane_sym      (lane6_sym),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd6),
    .flit_valid    (lane_flit_valid[6]),
    .flit_sof      (lane_flit_sof[6]),
    .flit_data     (lane_flit_data[384 +: 64]),
    .synd_valid    (lane_synd_valid[6]),
    .synd_s0       (lane_synd_s0[144 +: 24]),
    .synd_s1       (lane_synd_s1[144 +: 24]),
    .crc_rem       (lane_crc_rem[384 +: 64]),
    .dsk_readable  (lane_readable[6]),
    .dsk_mark      (lane_mark[6]),
    .dsk_read      (dsk_read),
    .dsk_mode      (dsk_mode),
    .stat_ready    (lane_ready[6]),
    .stat_aligned  (),
    .stat_overflow (),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_data[7]),
    .ring_in_frame (ring_frame[7]),
    .ring_in_rst_n (ring_reset_n[7]),
    .ring_out_data (ring_data[8]),
    .ring_out_frame(ring_frame[8]),
    .ring_out_rst_n(ring_reset_n[8]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 6 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 6 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  trg_lane u_lane7 (
    .lane_clk      (lane7_clk),
    .lane_rst_n    (lane7_rst_n),
    .lane_sym      (lane7_sym),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .lane_index    (3'd7),
    .flit_valid    (lane_flit_valid[7]),
    .flit_sof      (lane_flit_sof[7]),
    .flit_data     (lane_flit_data[448 +: 64]),
    .synd_valid    (lane_synd_valid[7]),
    .synd_s0       (lane_synd_s0[168 +: 24]),
    .synd_s1       (lane_synd_s1[168 +: 24]),
    .crc_rem       (lane_crc_rem[448 +: 64]),
    .dsk_readable  (lane_readable[7]),
    .dsk_mark      (lane_mark[7]),
    .dsk_read      (dsk_read),
    .dsk_mode      (dsk_mode),
    .stat_ready    (lane_ready[7]),
    .stat_aligned  (),
    .stat_overflow (),
    .ring_clk      (ring_clk),
    .ring_in_data  (ring_data[8]),
    .ring_in_frame (ring_frame[8]),
    .ring_in_rst_n (ring_reset_n[8]),
    .ring_out_data (ring_data[9]),
    .ring_out_frame(ring_frame[9]),
    .ring_out_rst_n(),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TOP_SCAN_CHAINS + 7 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out      (scan_out[TOP_SCAN_CHAINS + 7 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // DESKEW, STORE WRITE AND READ SCHEDULING
  logic          write_enable;
  logic [6:0]    write_address;
  logic [511:0]  write_data;
  logic          locate_start;
  logic          read_enable;
  logic [6:0]    read_address;
  logic [1:0]    read_word;
  logic          word_valid;
  logic [1:0]    word_index;
  logic [9:0]    flit_seq;
  logic [1:0]    flit_type;
  logic          flit_fec_ok;
  logic          flit_corrected;
  logic          flit_restart;
  logic          running;
  logic          resync;

  logic [2:0]      error_valid;
  logic [2:0][6:0] error_position;
  logic [2:0][7:0] error_value;
  logic            fec_ok;
  logic            corrected;
  logic [511:0]    read_mask;
  logic [11:0]     dlp_correction;

  flit_ctrl u_flit_ctrl (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .stat_ready     (lane_ready),
    .dsk_readable   (lane_readable),
    .dsk_mark       (lane_mark),
    .dsk_mode       (dsk_mode),
    .dsk_read       (dsk_read),
    .flit_valid     (lane_flit_valid),
    .flit_sof       (lane_flit_sof),
    .flit_data      (lane_flit_data),
    .synd_valid     (lane_synd_valid),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .locate_start   (locate_start),
    .fec_ok         (fec_ok),
    .corrected      (corrected),
    .dlp_correction (dlp_correction),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_word      (read_word),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .flit_seq       (flit_seq),
    .flit_type      (flit_type),
    .flit_fec_ok    (flit_fec_ok),
    .flit_corrected (flit_corrected),
    .flit_restart   (flit_restart),
    .running        (running),
    .resync         (resync)
  );

  // FLIT STORE
  logic [511:0] read_data;

  trg_bank u_bank0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[0 +: 64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_mask     (read_mask[0 +: 64]),
    .read_data     (read_data[0 +: 64])
  );

  trg_bank u_bank1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[64 +: 64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_mask     (read_mask[64 +: 64]),
    .read_data     (read_data[64 +: 64])
  );

  trg_bank u_bank2 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[128 +: 64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_mask     (read_mask[128 +: 64]),
    .read_data     (read_data[128 +: 64])
  );

  trg_bank u_bank3 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[192 +: 64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_mask     (read_mask[192 +: 64]),
    .read_data     (read_data[192 +: 64])
  );

  trg_bank u_bank4 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[256 +: 64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_mask     (read_mask[256 +: 64]),
    .read_data     (read_data[256 +: 64])
  );

  trg_bank u_bank5 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[320 +: 64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_mask     (read_mask[320 +: 64]),
    .read_data     (read_data[320 +: 64])
  );

  trg_bank u_bank6 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[384 +: 64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_mask     (read_mask[384 +: 64]),
    .read_data     (read_data[384 +: 64])
  );

  trg_bank u_bank7 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[448 +: 64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_mask     (read_mask[448 +: 64]),
    .read_data     (read_data[448 +: 64])
  );

  // FEC AND CRC
  logic crc_checked;
  logic crc_pass;

  fec_locate u_fec_locate (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .synd_s0        (lane_synd_s0),
    .synd_s1        (lane_synd_s1),
    .start          (locate_start),
    .error_valid    (error_valid),
    .error_position (error_position),
    .error_value    (error_value),
    .fec_ok         (fec_ok),
    .corrected      (corrected),
    .read_word      (read_word),
    .read_mask      (read_mask),
    .dlp_correction (dlp_correction)
  );

  crc_check u_crc_check (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .crc_rem        (lane_crc_rem),
    .start          (locate_start),
    .error_valid    (error_valid),
    .error_position (error_position),
    .error_value    (error_value),
    .checked        (crc_checked),
    .crc_pass       (crc_pass)
  );

  // EXTRACTION
  logic             match_valid;
  logic [1:0]       match_word;
  logic [9:0]       match_seq;
  logic             match_fail;
  logic             match_corrected;
  logic             match_restart;
  logic [3:0]       slot_valid;
  logic [3:0][95:0] slot_vector;
  logic             dllp_valid;
  logic [95:0]      dllp_vector;
  logic [1:0]       header_over;
  logic             skipped;

  tlp_extract u_tlp_extract (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_data       (read_data),
    .flit_seq        (flit_seq),
    .flit_type       (flit_type),
    .flit_fec_ok     (flit_fec_ok),
    .flit_corrected  (flit_corrected),
    .flit_restart    (flit_restart),
    .crc_checked     (crc_checked),
    .crc_pass        (crc_pass),
    .match_valid     (match_valid),
    .match_word      (match_word),
    .match_seq       (match_seq),
    .match_fail      (match_fail),
    .match_corrected (match_corrected),
    .match_restart   (match_restart),
    .slot_valid      (slot_valid),
    .slot_vector     (slot_vector),
    .dllp_valid      (dllp_valid),
    .dllp_vector     (dllp_vector),
    .header_over     (header_over),
    .skipped         (skipped)
  );

  // CONFIGURATION
  logic [3:0][95:0] pattern_value;
  logic [3:0][95:0] pattern_mask;
  logic [3:0]       pattern_enable;
  logic [3:0]       pattern_kind;
  logic [3:0][3:0]  sequence_advance;
  logic [3:0]       sequence_fire;
  logic [3:0][15:0] sequence_timeout;
  logic             config_idle;
  logic             count_fail;
  logic             count_corrected;
  logic [1:0]       count_header_over;

  trig_cfg u_trig_cfg (
    .ring_clk          (ring_clk),
    .ring_rst_n        (node_reset_n),
    .reg_write         (node_write),
    .reg_addr          (node_address),
    .reg_wdata         (node_write_data),
    .reg_rdata         (node_read_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .config_idle       (config_idle),
    .lane_ready        (lane_ready),
    .running           (running),
    .count_fail        (count_fail),
    .count_corrected   (count_corrected),
    .count_header_over (count_header_over),
    .count_resync      (resync),
    .count_skip        (skipped),
    .pattern_value     (pattern_value),
    .pattern_mask      (pattern_mask),
    .pattern_enable    (pattern_enable),
    .pattern_kind      (pattern_kind),
    .sequence_advance  (sequence_advance),
    .sequence_fire     (sequence_fire),
    .sequence_timeout  (sequence_timeout)
  );

  // MATCH AND SEQUENCER
  logic            step_valid;
  logic [1:0]      step_word;
  logic [9:0]      step_seq;
  logic            step_fail;
  logic            step_corrected;
  logic            step_restart;
  logic [1:0]      step_header_over;
  logic [4:0][3:0] step_hits;
  logic [4:0][3:0] step_advance;
  logic [4:0][3:0] step_trigger;

  trig_match u_trig_match (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .match_valid      (match_valid),
    .match_word       (match_word),
    .match_seq        (match_seq),
    .match_fail       (match_fail),
    .match_corrected  (match_corrected),
    .match_restart    (match_restart),
    .slot_valid       (slot_valid),
    .slot_vector      (slot_vector),
    .dllp_valid       (dllp_valid),
    .dllp_vector      (dllp_vector),
    .header_over      (header_over),
    .pattern_value    (pattern_value),
    .pattern_mask     (pattern_mask),
    .pattern_enable   (pattern_enable),
    .pattern_kind     (pattern_kind),
    .sequence_advance (sequence_advance),
    .sequence_fire    (sequence_fire),
    .config_idle      (config_idle),
    .step_valid       (step_valid),
    .step_word        (step_word),
    .step_seq         (step_seq),
    .step_fail        (step_fail),
    .step_corrected   (step_corrected),
    .step_restart     (step_restart),
    .step_header_over (step_header_over),
    .step_hits        (step_hits),
    .step_advance     (step_advance),
    .step_trigger     (step_trigger)
  );

  trig_seq u_trig_seq (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .step_valid        (step_valid),
    .step_word         (step_word),
    .step_seq          (step_seq),
    .step_fail         (step_fail),
    .step_corrected    (step_corrected),
    .step_restart      (step_restart),
    .step_header_over  (step_header_over),
    .step_hits         (step_hits),
    .step_advance      (step_advance),
    .step_trigger      (step_trigger),
    .sequence_timeout  (sequence_timeout),
    .trig_event        (trig_event),
    .trig_strobe       (trig_strobe),
    .count_fail        (count_fail),
    .count_corrected   (count_corrected),
    .count_header_over (count_header_over)
  );

endmodule
