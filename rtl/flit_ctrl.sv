// Deskew, flit store write and read scheduling.
module flit_ctrl
  import trg_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // lane status and read control
  input  logic [7:0]     stat_ready,
  input  logic [7:0]     dsk_readable,
  input  logic [7:0]     dsk_mark,
  output logic [1:0]     dsk_mode,
  output logic           dsk_read,

  // lane words and partial sums
  input  logic [7:0]     flit_valid,
  input  logic [7:0]     flit_sof,
  input  logic [511:0]   flit_data,          // lane i at [64i +: 64]
  input  logic [7:0]     synd_valid,

  // store write
  output logic           write_enable,
  output logic [6:0]     write_address,
  output logic [511:0]   write_data,

  // locate
  output logic           locate_start,
  input  logic           fec_ok,
  input  logic           corrected,
  input  logic [11:0]    dlp_correction,     // {flit_type, seq}

  // store read
  output logic           read_enable,
  output logic [6:0]     read_address,
  output logic [1:0]     read_word,

  // words to the extractor, in step with the banks' read registers
  output logic           word_valid,
  output logic [1:0]     word_index,
  output logic [9:0]     flit_seq,
  output logic [1:0]     flit_type,
  output logic           flit_fec_ok,
  output logic           flit_corrected,
  output logic           flit_restart,

  // status
  output logic           running,
  output logic           resync
);

  function automatic int bit_width(input int value);
    int width;
    width = 0;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int SLOT_BITS      = bit_width(SLOTS - 1);
  localparam int SUMS_TIMEOUT   = 7;
  localparam int TYPE_LANE      = FLIT_DLP_BYTE % 8;
  localparam int TYPE_OFFSET    = 8 * ((FLIT_DLP_BYTE % 64) / 8);
  localparam int SEQ_LANE       = (FLIT_DLP_BYTE + 1) % 8;
  localparam int SEQ_OFFSET     = 8 * (((FLIT_DLP_BYTE + 1) % 64) / 8);

  // DESKEW
  logic [1:0] mode_q;
  logic       lane_run_q;                    // the lanes' registered view of RUN
  logic [4:0] window_q;
  logic [4:0] quiet_q;                       // seek cycles without a mark
  logic       dropping_q;                    // one flush cycle pops the marks of a quiet seek
  logic [7:0] drained_q;                     // lanes seen empty while ready
  logic       sof_mismatch;

  wire all_ready   = &stat_ready;
  wire all_mark    = &dsk_mark;
  wire some_mark   = |dsk_mark;
  wire all_drained = &(drained_q | ~dsk_readable);
  wire quiet       = quiet_q == 5'(DESKEW_WINDOW);
  wire run_start   = mode_q == DSK_SEEK && all_ready && quiet && all_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q     <= DSK_FLUSH;
      lane_run_q <= 1'b0;
      window_q   <= '0;
      quiet_q    <= '0;
      dropping_q <= 1'b0;
      drained_q  <= '0;
      resync     <= 1'b0;
    end else begin
      // RUN reaches the lanes with the mode, so the first read of a deskew is as early as a read in traffic.
      lane_run_q <= mode_q == DSK_RUN || run_start;
      resync     <= 1'b0;
      case (mode_q)
        // Flush until every ready lane has shown an empty buffer, so that no skew or old mark is
        // left. A lane counts from its own ready cycle, because with lanes as fast as the core a
        // buffer is empty only across an ordered set. A flush that only drops marks lasts one cycle.
        DSK_FLUSH: begin
          window_q   <= '0;
          quiet_q    <= '0;
          dropping_q <= 1'b0;
          if (all_ready && (all_drained || dropping_q)) begin
            mode_q    <= DSK_SEEK;
            drained_q <= '0;
          end else begin
            drained_q <= (drained_q | ~dsk_readable) & stat_ready;
          end
        end
        // A seek counts marks only after a window without any, because the flush can end between the
        // marks of one ordered set. A mark in that time belongs to a set that some lanes have passed,
        // so it is popped and the quiet time starts again.
        DSK_SEEK: begin
          if (!all_ready) begin
            mode_q <= DSK_FLUSH;
          end else if (!quiet) begin
            if (some_mark) begin
              mode_q     <= DSK_FLUSH;
              dropping_q <= 1'b1;
            end else begin
              quiet_q <= quiet_q + 5'd1;
            end
          end else if (all_mark) begin
            mode_q <= DSK_RUN;
          end else if (some_mark) begin
            if (window_q == 5'(DESKEW_WINDOW)) begin
              mode_q <= DSK_FLUSH;
            end else begin
              window_q <= window_q + 5'd1;
            end
          end else begin
            window_q <= '0;
          end
        end
        default: begin
          if (!all_ready || sof_mismatch) begin
            mode_q <= DSK_FLUSH;
            resync <= 1'b1;
          end
        end
      endcase
    end
  end

  assign dsk_mode = mode_q;
  // Registered, so that the status crosses to the ring without a glitch of the mode decode.
  assign running  = lane_run_q;

  // Read strobe loop: lane flag registers, this AND, lane pointer registers.
  assign dsk_read = lane_run_q & (&dsk_readable);

  // FLIT ASSEMBLY
  // The banks' write registers are the centre registers of the lane words, so
  // the write address is formed from the lane outputs in this cycle.
  logic                 read_pending_q;      // lane words due in this cycle
  logic                 sof_mismatch_q;
  logic [SLOT_BITS-1:0] slot_q;
  logic [1:0]           word_q;
  logic                 in_flit_q;
  logic                 flit_restart_q;
  logic                 restart_pending_q;

  wire arrived   = read_pending_q & (&flit_valid);
  wire mismatch  = arrived & (|flit_sof) & ~(&flit_sof);
  wire take      = arrived & (mode_q == DSK_RUN) & ~mismatch;
  wire new_flit  = take & (&flit_sof);
  wire next_word = take & ~(|flit_sof) & in_flit_q & (word_q != 2'd3);
  wire complete  = next_word & (word_q == 2'd2);

  assign sof_mismatch  = sof_mismatch_q;
  assign write_enable  = new_flit | next_word;
  assign write_address = new_flit ? {slot_q + SLOT_BITS'(1), 2'd0} : {slot_q, word_q + 2'd1};
  assign write_data    = flit_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q    <= 1'b0;
      sof_mismatch_q    <= 1'b0;
      slot_q            <= '0;
      word_q            <= '0;
      in_flit_q         <= 1'b0;
      flit_restart_q    <= 1'b0;
      restart_pending_q <= 1'b1;
    end else begin
      read_pending_q <= dsk_read;
      sof_mismatch_q <= mismatch;

      if (mode_q != DSK_RUN || mismatch) begin
        in_flit_q <= 1'b0;
      end else if (new_flit) begin
        slot_q         <= slot_q + SLOT_BITS'(1);
        word_q         <= 2'd0;
        in_flit_q      <= 1'b1;
        flit_restart_q <= restart_pending_q;
      end else if (next_word) begin
        word_q <= word_q + 2'd1;
      end

      if (run_start) begin
        restart_pending_q <= 1'b1;
      end else if (new_flit) begin
        restart_pending_q <= 1'b0;
      end
    end
  end

  // WAITING FOR THE PARTIAL SUMS
  // A flit whose sums never arrive complete (a lane reset in between) is
  // dropped; its restart mark passes to the next flit.
  logic [7:0]  synd_valid_q;
  logic        waiting_q;
  logic [2:0]  waiting_age_q;
  logic [SLOT_BITS-1:0] waiting_slot_q;
  logic [11:0] waiting_dlp_q;
  logic        waiting_restart_q;
  logic        restart_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synd_valid_q <= '0;
    end else begin
      synd_valid_q <= synd_valid;
    end
  end

  // A flush discards every flit whose sums are not all in when it starts, since a lane that
  // dropped out may have lost its share.
  wire flush_start     = mode_q == DSK_RUN && (!all_ready || sof_mismatch);
  wire waiting_load    = complete & ~flush_start;
  wire sums_all        = &synd_valid_q;
  wire sums_any        = |synd_valid_q;
  wire sums_lost       = waiting_q & ((sums_any & ~sums_all) | (waiting_age_q == 3'(SUMS_TIMEOUT)) | flush_start);
  wire waiting_dropped = waiting_q & ~locate_start & (complete | sums_lost);

  assign locate_start = waiting_q & sums_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q         <= 1'b0;
      waiting_age_q     <= '0;
      waiting_restart_q <= 1'b0;
      restart_carry_q   <= 1'b0;
    end else if (waiting_load) begin
      waiting_q         <= 1'b1;
      waiting_age_q     <= '0;
      waiting_restart_q <= flit_restart_q | restart_carry_q | (waiting_dropped & waiting_restart_q);
      restart_carry_q   <= 1'b0;
    end else begin
      if (locate_start || sums_lost) begin
        waiting_q <= 1'b0;
      end else if (waiting_q) begin
        waiting_age_q <= waiting_age_q + 3'd1;
      end
      if (waiting_dropped) begin
        restart_carry_q <= restart_carry_q | waiting_restart_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      waiting_slot_q <= slot_q;
      waiting_dlp_q  <= {flit_data[64 * TYPE_LANE + TYPE_OFFSET + 6 +: 2],
                         flit_data[64 * TYPE_LANE + TYPE_OFFSET +: 2],
                         flit_data[64 * SEQ_LANE + SEQ_OFFSET +: 8]};
    end
  end

  // LOCATE, IN STEP WITH FEC_LOCATE
  logic        locating_q;
  logic [SLOT_BITS-1:0] locating_slot_q;
  logic [11:0] locating_dlp_q;
  logic        locating_restart_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locating_q <= 1'b0;
    end else begin
      locating_q <= locate_start;
    end
  end

  always_ff @(posedge clk) begin
    if (locate_start) begin
      locating_slot_q    <= waiting_slot_q;
      locating_dlp_q     <= waiting_dlp_q;
      locating_restart_q <= waiting_restart_q;
    end
  end

  // READ
  // The read address is loaded with the located errors, and the banks' mask
  // registers load in the next cycle together with the macro read.
  logic        reading_q;
  logic [SLOT_BITS-1:0] read_slot_q;
  logic [1:0]  read_word_q;
  logic [11:0] read_dlp_q;
  logic        read_restart_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q   <= 1'b0;
      read_word_q <= '0;
    end else if (locating_q) begin
      reading_q   <= 1'b1;
      read_word_q <= 2'd0;
    end else if (reading_q) begin
      reading_q   <= read_word_q != 2'd3;
      read_word_q <= read_word_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (locating_q) begin
      read_slot_q    <= locating_slot_q;
      read_dlp_q     <= locating_dlp_q;
      read_restart_q <= locating_restart_q;
    end
  end

  assign read_enable  = reading_q;
  assign read_address = {read_slot_q, read_word_q};
  assign read_word    = read_word_q;

  // WORD SIDEBAND
  logic        masked_valid_q;
  logic [1:0]  masked_word_q;
  logic [1:0]  masked_type_q;
  logic [9:0]  masked_seq_q;
  logic [11:0] corrected_dlp;
  logic        masked_fec_ok_q;
  logic        masked_corrected_q;
  logic        masked_restart_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      masked_valid_q <= 1'b0;
      word_valid     <= 1'b0;
    end else begin
      masked_valid_q <= reading_q;
      word_valid     <= masked_valid_q;
    end
  end

  assign corrected_dlp = read_dlp_q ^ dlp_correction;

  always_ff @(posedge clk) begin
    masked_word_q      <= read_word_q;
    masked_type_q      <= corrected_dlp[11:10];
    masked_seq_q       <= corrected_dlp[9:0];
    masked_fec_ok_q    <= fec_ok;
    masked_corrected_q <= corrected;
    masked_restart_q   <= read_restart_q;
    word_index         <= masked_word_q;
    flit_type          <= masked_type_q;
    flit_seq           <= masked_seq_q;
    flit_fec_ok        <= masked_fec_ok_q;
    flit_corrected     <= masked_corrected_q;
    flit_restart       <= masked_restart_q;
  end

endmodule
