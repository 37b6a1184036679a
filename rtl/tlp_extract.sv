// Flit acceptance and TLP header and DLLP field vector extraction.
module tlp_extract
  import trg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // corrected words and their flit
  input  logic             word_valid,
  input  logic [1:0]       word_index,
  input  logic [511:0]     word_data,        // bank i at [64i +: 64]
  input  logic [9:0]       flit_seq,
  input  logic [1:0]       flit_type,
  input  logic             flit_fec_ok,
  input  logic             flit_corrected,
  input  logic             flit_restart,
  input  logic             crc_checked,
  input  logic             crc_pass,

  // field vectors to the match stage
  output logic             match_valid,
  output logic [1:0]       match_word,
  output logic [9:0]       match_seq,
  output logic             match_fail,
  output logic             match_corrected,
  output logic             match_restart,
  output logic [3:0]       slot_valid,
  output logic [3:0][95:0] slot_vector,
  output logic             dllp_valid,
  output logic [95:0]      dllp_vector,
  output logic [1:0]       header_over,

  // counter event
  output logic             skipped
);

  localparam int FULL_DWORDS = 16;
  localparam int LAST_DWORDS = FLIT_TLP_DWORDS - 3 * FULL_DWORDS;   // 11 in word 3
  localparam int DLP_DWORD   = (FLIT_DLP_BYTE % 64) / 4;

  function automatic logic [7:0] word_byte(input logic [511:0] data, input int index);
    return data[64 * (index % 8) + 8 * (index / 8) +: 8];
  endfunction

  // STAGE 1: NEXT TLP START FROM EVERY DW
  logic [15:0][31:0] dword;
  logic [15:0]       starts_header;
  logic [15:0]       target_inside;
  logic [15:0][3:0]  target;
  logic [15:0][10:0] remainder;
  logic [4:0]        word_dwords;

  always_comb begin
    word_dwords = (word_index == 2'd3) ? 5'(LAST_DWORDS) : 5'(FULL_DWORDS);
    for (int position = 0; position < 16; position++) begin
      logic [7:0]  tlp_type;
      logic [4:0]  offset;
      logic [10:0] payload;
      dword[position] = {word_byte(word_data, 4 * position),     word_byte(word_data, 4 * position + 1),
                         word_byte(word_data, 4 * position + 2), word_byte(word_data, 4 * position + 3)};
      tlp_type = dword[position][31:24];
      // DW after the header, or after the NOP
      if (tlp_type == 8'h00) begin
        offset = 5'(position) + 5'd1;
      end else begin
        offset = 5'(position) + 5'd3 + 5'(tlp_type[5]) + 5'(dword[position][16])
               + 5'(dword[position][17]) + 5'(dword[position][18]);
      end
      if (!tlp_type[6]) begin
        payload = 11'd0;
      end else if (dword[position][9:0] == 10'd0) begin
        payload = 11'd1024;
      end else begin
        payload = {1'b0, dword[position][9:0]};
      end
      // The next start stays in this word only for a payload of under 16 DWs,
      // so the short sum decides it without the full addition.
      starts_header[position] = tlp_type != 8'h00;
      target[position]        = offset[3:0] + payload[3:0];
      target_inside[position] = payload[10:4] == 7'd0 && (6'(offset) + 6'(payload[3:0])) < 6'(word_dwords);
      remainder[position]     = payload + 11'(offset) - 11'(word_dwords);
    end
  end

  // Chains inside each four-DW segment, for every entry position.
  logic [15:0][3:0]  segment_starts;
  logic [15:0][15:0] segment_exit;
  logic [15:0]       segment_beyond;
  logic [15:0][10:0] segment_remainder;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      logic [3:0] cursor;
      logic [3:0] cursor_next;
      cursor                   = 4'b0001 << (entry % 4);
      segment_starts[entry]    = '0;
      segment_exit[entry]      = '0;
      segment_beyond[entry]    = 1'b0;
      segment_remainder[entry] = '0;
      for (int hop = 0; hop < 4; hop++) begin
        cursor_next = '0;
        for (int offset = 0; offset < 4; offset++) begin
          if (cursor[offset]) begin
            segment_starts[entry][offset] = 1'b1;
            if (!target_inside[4 * (entry / 4) + offset]) begin
              segment_beyond[entry]    = 1'b1;
              segment_remainder[entry] = remainder[4 * (entry / 4) + offset];
            end
            for (int destination = 4 * (entry / 4) + offset + 1; destination < 16; destination++) begin
              if (target_inside[4 * (entry / 4) + offset] && target[4 * (entry / 4) + offset] == 4'(destination)) begin
                if (destination / 4 == entry / 4) begin
                  cursor_next[destination % 4] = 1'b1;
                end else begin
                  segment_exit[entry][destination] = 1'b1;
                end
              end
            end
          end
        end
        cursor = cursor_next;
      end
    end
  end

  logic              stage1_valid_q;
  logic [1:0]        stage1_word_q;
  logic [9:0]        stage1_seq_q;
  logic [1:0]        stage1_type_q;
  logic              stage1_fec_ok_q;
  logic              stage1_corrected_q;
  logic              stage1_restart_q;
  logic [15:0][31:0] stage1_dword_q;
  logic [15:0]       stage1_header_q;
  logic [15:0][3:0]  stage1_starts_q;
  logic [15:0][15:0] stage1_exit_q;
  logic [15:0]       stage1_beyond_q;
  logic [15:0][10:0] stage1_remainder_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_word_q      <= word_index;
    stage1_seq_q       <= flit_seq;
    stage1_type_q      <= flit_type;
    stage1_fec_ok_q    <= flit_fec_ok;
    stage1_corrected_q <= flit_corrected;
    stage1_restart_q   <= flit_restart;
    stage1_dword_q     <= dword;
    stage1_header_q    <= starts_header;
    stage1_starts_q    <= segment_starts;
    stage1_exit_q      <= segment_exit;
    stage1_beyond_q    <= segment_beyond;
    stage1_remainder_q <= segment_remainder;
  end

  // STAGE 2: WHOLE-WORD CHAINS
  logic [15:0][15:0] entry_starts;
  logic [15:0][10:0] entry_exit;

  always_comb begin
    for (int entry = 15; entry >= 0; entry--) begin
      entry_starts[entry] = 16'(stage1_starts_q[entry]) << (4 * (entry / 4));
      entry_exit[entry]   = stage1_beyond_q[entry] ? stage1_remainder_q[entry] : 11'd0;
      for (int destination = 4 * (entry / 4) + 4; destination < 16; destination++) begin
        if (stage1_exit_q[entry][destination]) begin
          entry_starts[entry] = entry_starts[entry] | entry_starts[destination];
          entry_exit[entry]   = entry_exit[entry] | entry_exit[destination];
        end
      end
    end
  end

  // FLIT ACCEPTANCE
  // The flit's own CRC verdict is ready when its word 0 reaches this stage,
  // so a failed flit never moves the parse state and needs no restore.
  logic       synced_q;
  logic [9:0] expected_q;
  logic [5:0] skip_run_q;
  logic       flit_parse_q;
  logic       flit_good_q;

  wire first_word = stage1_valid_q & (stage1_word_q == 2'd0);
  wire good       = stage1_fec_ok_q & crc_pass;
  wire payload    = (stage1_type_q == 2'd1) | (stage1_type_q == 2'd2);
  wire synced_now = synced_q & ~stage1_restart_q;
  wire accept     = good & payload & (synced_now ? (stage1_seq_q == expected_q) : (stage1_type_q == 2'd2));
  wire skip       = good & payload & ~accept;
  wire [5:0] skip_run_now = stage1_restart_q ? 6'd0 : skip_run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced_q     <= 1'b0;
      expected_q   <= '0;
      skip_run_q   <= '0;
      flit_parse_q <= 1'b0;
      flit_good_q  <= 1'b0;
      skipped      <= 1'b0;
    end else begin
      skipped <= first_word & skip;
      if (first_word) begin
        flit_parse_q <= accept;
        flit_good_q  <= good;
        if (accept) begin
          synced_q   <= 1'b1;
          expected_q <= stage1_seq_q + 10'd1;
          skip_run_q <= '0;
        end else if (skip && skip_run_now == 6'd63) begin
          synced_q   <= 1'b0;
          skip_run_q <= '0;
        end else if (skip) begin
          synced_q   <= synced_now;
          skip_run_q <= skip_run_now + 6'd1;
        end else begin
          synced_q   <= synced_now;
          skip_run_q <= skip_run_now;
        end
      end
    end
  end

  // The verdict must arrive together with word 0.
  always_ff @(posedge clk) begin
    if (rst_n && first_word) begin
      assert (crc_checked);
    end
  end

  logic              stage2_valid_q;
  logic              stage2_parse_q;
  logic              stage2_restart_parse_q;
  logic              stage2_good_q;
  logic [1:0]        stage2_word_q;
  logic [9:0]        stage2_seq_q;
  logic              stage2_corrected_q;
  logic              stage2_restart_q;
  logic [15:0][31:0] stage2_dword_q;
  logic [15:0]       stage2_header_q;
  logic [15:0][15:0] stage2_starts_q;
  logic [15:0][10:0] stage2_exit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid_q         <= 1'b0;
      stage2_parse_q         <= 1'b0;
      stage2_restart_parse_q <= 1'b0;
    end else begin
      stage2_valid_q         <= stage1_valid_q;
      stage2_parse_q         <= stage1_valid_q & (first_word ? accept : flit_parse_q);
      stage2_restart_parse_q <= first_word & accept & (stage1_type_q == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    stage2_good_q      <= first_word ? good : flit_good_q;
    stage2_word_q      <= stage1_word_q;
    stage2_seq_q       <= stage1_seq_q;
    stage2_corrected_q <= stage1_corrected_q;
    stage2_restart_q   <= stage1_restart_q;
    stage2_dword_q     <= stage1_dword_q;
    stage2_header_q    <= stage1_header_q;
    stage2_starts_q    <= entry_starts;
    stage2_exit_q      <= entry_exit;
  end

  // STAGE 3: PARSE STATE AND HEADER SLOTS
  // Parse state loop: the skip count selects one precomputed chain.
  logic [10:0]      skip_q;
  logic [1:0]       pending_q;             // header started in the last two DWs
  logic [1:0][31:0] carry_q;               // last two DWs of the previous word

  logic [10:0]      skip_now;
  logic [1:0]       pending_now;
  logic [4:0]       stage2_dwords;
  logic             within_word;
  logic [15:0]      entry;
  logic [15:0]      starts;
  logic [10:0]      skip_next;
  logic [1:0]       pending_next;
  logic [1:0][31:0] carry_next;

  always_comb begin
    skip_now      = stage2_restart_parse_q ? 11'd0 : skip_q;
    pending_now   = stage2_restart_parse_q ? 2'b00 : pending_q;
    stage2_dwords = (stage2_word_q == 2'd3) ? 5'(LAST_DWORDS) : 5'(FULL_DWORDS);
    within_word        = skip_now < 11'(stage2_dwords);
    entry         = within_word ? (16'd1 << skip_now[3:0]) : 16'd0;
    starts        = '0;
    skip_next     = within_word ? 11'd0 : skip_now - 11'(stage2_dwords);
    for (int position = 0; position < 16; position++) begin
      if (entry[position]) begin
        starts    = starts | stage2_starts_q[position];
        skip_next = skip_next | stage2_exit_q[position];
      end
    end
    if (stage2_word_q == 2'd3) begin
      pending_next = {starts[LAST_DWORDS - 1] & stage2_header_q[LAST_DWORDS - 1],
                      starts[LAST_DWORDS - 2] & stage2_header_q[LAST_DWORDS - 2]};
      carry_next   = {stage2_dword_q[LAST_DWORDS - 1], stage2_dword_q[LAST_DWORDS - 2]};
    end else begin
      pending_next = {starts[FULL_DWORDS - 1] & stage2_header_q[FULL_DWORDS - 1],
                      starts[FULL_DWORDS - 2] & stage2_header_q[FULL_DWORDS - 2]};
      carry_next   = {stage2_dword_q[FULL_DWORDS - 1], stage2_dword_q[FULL_DWORDS - 2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_q    <= '0;
      pending_q <= '0;
    end else if (stage2_parse_q) begin
      skip_q    <= skip_next;
      pending_q <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_parse_q) begin
      carry_q <= carry_next;
    end
  end

  // Headers by the position of their DW 2. Two headers are at least three DWs
  // apart, so each group of three positions holds at most one and the rank of
  // a header is the count of occupied groups before it.
  logic [15:0]       header_end;
  logic [5:0]        occupied;
  logic [17:0][31:0] stream;
  logic [3:0]        slot_found;
  logic [3:0][95:0]  slot_fields;
  logic [2:0]        header_count;

  always_comb begin
    header_end[0] = stage2_parse_q & pending_now[0];
    header_end[1] = stage2_parse_q & pending_now[1];
    for (int position = 2; position < 16; position++) begin
      header_end[position] = stage2_parse_q & starts[position - 2] & stage2_header_q[position - 2]
                            & (5'(position) < stage2_dwords);
    end
    for (int group = 0; group < 6; group++) begin
      occupied[group] = 1'b0;
      for (int position = 3 * group; position < 3 * group + 3 && position < 16; position++) begin
        occupied[group] = occupied[group] | header_end[position];
      end
    end

    stream[0] = carry_q[0];
    stream[1] = carry_q[1];
    for (int position = 0; position < 16; position++) begin
      stream[position + 2] = stage2_dword_q[position];
    end

    slot_found  = '0;
    slot_fields = '0;
    for (int group = 0; group < 6; group++) begin
      logic [2:0] rank;
      rank = '0;
      for (int earlier = 0; earlier < group; earlier++) begin
        rank = rank + 3'(occupied[earlier]);
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (rank == 3'(slot)) begin
          for (int position = 3 * group; position < 3 * group + 3 && position < 16; position++) begin
            if (header_end[position]) begin
              slot_found[slot]  = 1'b1;
              slot_fields[slot] = slot_fields[slot]
                                | {stream[position], stream[position + 1], stream[position + 2]};
            end
          end
        end
      end
    end

    header_count = '0;
    for (int group = 0; group < 6; group++) begin
      header_count = header_count + 3'(occupied[group]);
    end
  end

  // STAGE 3 REGISTERS
  wire last_word = stage2_word_q == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      slot_valid  <= '0;
      dllp_valid  <= 1'b0;
      header_over <= '0;
    end else begin
      match_valid <= stage2_valid_q;
      slot_valid  <= slot_found;
      dllp_valid  <= stage2_valid_q & last_word & stage2_good_q;
      header_over <= (header_count > 3'd4) ? 2'(header_count - 3'd4) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    match_word      <= stage2_word_q;
    match_seq       <= stage2_seq_q;
    match_fail      <= ~stage2_good_q;
    match_corrected <= stage2_corrected_q;
    match_restart   <= stage2_restart_q;
    slot_vector     <= slot_fields;
    dllp_vector     <= {stage2_dword_q[DLP_DWORD][15:0], stage2_dword_q[DLP_DWORD + 1][31:16],
                        stage2_dword_q[DLP_DWORD][31:16], 48'h0};
  end

endmodule
