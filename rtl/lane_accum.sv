// Lane share of the FEC syndromes and of the flit CRC.
module lane_accum
  import trg_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  lane_index,
  input  logic        flit_valid,
  input  logic        flit_sof,
  input  logic [63:0] flit_data,
  output logic        synd_valid,
  output logic [23:0] synd_s0,
  output logic [23:0] synd_s1,
  output logic [63:0] crc_rem
);

  typedef logic [63:0] crc_t;
  typedef crc_t [63:0] crc_matrix_t;
  typedef logic [7:0] gf_t;
  typedef gf_t [7:0] gf_matrix_t;
  typedef gf_matrix_t [10:0] gf_table_t;

  // CRC CONSTANTS
  // Column b lists the input bits whose XOR gives remainder bit b. Word bit 8n+k stands for
  // x^(64(7-n)+k), and the state is carried by x^512.
  function automatic crc_matrix_t crc_columns(bit shift);
    crc_matrix_t columns;
    crc_t        power;
    columns = '0;
    power   = crc_t'(1);
    for (int e = 0; e < 576; e++) begin
      for (int b = 0; b < 64; b++) begin
        if (shift && e >= 512 && power[b]) begin
          columns[b][e-512] = 1'b1;
        end
        if (!shift && e < 512 && e % 64 < 8 && power[b]) begin
          columns[b][8 * (7 - e / 64) + e % 64] = 1'b1;
        end
      end
      power = {power[62:0], 1'b0} ^ (power[63] ? CRC_POLY : crc_t'(0));
    end
    return columns;
  endfunction

  localparam crc_matrix_t WORD_COLUMNS  = crc_columns(1'b0);
  localparam crc_matrix_t SHIFT_COLUMNS = crc_columns(1'b1);

  // FEC CONSTANTS
  function automatic gf_t gf_times_alpha(gf_t value);
    return {value[6:0], 1'b0} ^ (value[7] ? GF_POLY[7:0] : 8'h00);
  endfunction

  // Entry m: output bit b of a byte times alpha^(8m), as a mask of the byte's bits.
  function automatic gf_table_t gf_columns();
    gf_table_t table_out;
    gf_t       power;
    gf_t       product;
    table_out = '0;
    power     = 8'h01;
    for (int m = 0; m < 11; m++) begin
      for (int k = 0; k < 8; k++) begin
        product = power;
        for (int s = 0; s < k; s++) begin
          product = gf_times_alpha(product);
        end
        for (int b = 0; b < 8; b++) begin
          table_out[m][b][k] = product[b];
        end
      end
      for (int s = 0; s < 8; s++) begin
        power = gf_times_alpha(power);
      end
    end
    return table_out;
  endfunction

  localparam gf_table_t GF_COLUMNS = gf_columns();

  function automatic gf_t gf_apply(gf_matrix_t columns, gf_t value);
    gf_t result;
    for (int b = 0; b < 8; b++) begin
      result[b] = ^(value & columns[b]);
    end
    return result;
  endfunction

  logic [1:0]  count_q;        // index of the next word of the flit
  logic [1:0]  word;
  logic        crc_skip;       // lane beyond byte 249 in byte 7 of word 3
  logic [63:0] crc_data;
  crc_t        crc_terms;
  gf_t [2:0]   fec_t0;
  gf_t [2:0]   fec_t1;
  logic [1:0]  rotation;

  logic        term_valid_q;
  logic        term_first_q;
  logic        term_last_q;
  crc_t        crc_terms_q;
  gf_t [2:0]   fec_t0_q;
  gf_t [2:0]   fec_t1_q;

  crc_t        crc_q;
  gf_t [2:0]   sum_t0_q;
  gf_t [2:0]   sum_t1_q;
  crc_t        crc_shifted;
  crc_t        crc_next;
  gf_t [2:0]   sum_t0_next;
  gf_t [2:0]   sum_t1_next;

  // WORD INDEX
  assign word = flit_sof ? 2'd0 : count_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
    end else if (flit_valid) begin
      count_q <= word + 2'd1;
    end
  end

  // CRC WORD TERMS
  assign crc_skip = word == 2'd3 && lane_index >= 3'd2;
  assign crc_data = {crc_skip ? 8'h00 : flit_data[63:56], flit_data[55:0]};

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      crc_terms[b] = ^(crc_data & WORD_COLUMNS[b]);
    end
  end

  // FEC WORD TERMS
  // Byte n of word w is j = 8w + n, residue j mod 3, weight alpha^(8 (j div 3)).
  always_comb begin
    fec_t0 = '0;
    fec_t1 = '0;
    for (int w = 0; w < 4; w++) begin
      for (int n = 0; n < 8; n++) begin
        if (word == 2'(w)) begin
          fec_t0[(8*w + n) % 3] ^= flit_data[8*n +: 8];
          fec_t1[(8*w + n) % 3] ^= gf_apply(GF_COLUMNS[(8*w + n) / 3], flit_data[8*n +: 8]);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      term_valid_q <= 1'b0;
      term_first_q <= 1'b0;
      term_last_q  <= 1'b0;
    end else begin
      term_valid_q <= flit_valid;
      term_first_q <= word == 2'd0;
      term_last_q  <= word == 2'd3;
    end
  end

  always_ff @(posedge core_clk) begin
    crc_terms_q <= crc_terms;
    fec_t0_q    <= fec_t0;
    fec_t1_q    <= fec_t1;
  end

  // ACCUMULATE
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      crc_shifted[b] = ^(crc_q & SHIFT_COLUMNS[b]);
    end
  end

  assign crc_next    = term_first_q ? crc_terms_q : crc_shifted ^ crc_terms_q;
  assign sum_t0_next = term_first_q ? fec_t0_q : sum_t0_q ^ fec_t0_q;
  assign sum_t1_next = term_first_q ? fec_t1_q : sum_t1_q ^ fec_t1_q;

  always_ff @(posedge core_clk) begin
    if (term_valid_q) begin
      crc_q    <= crc_next;
      sum_t0_q <= sum_t0_next;
      sum_t1_q <= sum_t1_next;
    end
  end

  // OUTPUTS IN CODEWORD ORDER
  // Residue r of lane i belongs to codeword (2r + i) mod 3, so codeword c takes residue (2c + i) mod 3.
  always_comb begin
    case (lane_index)
      3'd1, 3'd4, 3'd7: rotation = 2'd1;
      3'd2, 3'd5:       rotation = 2'd2;
      default:          rotation = 2'd0;
    endcase
  end

  // The sums have no reset. The top takes them in the cycles after synd_valid, and a lane reset in that time must not
  // clear the shares of a flit whose sums have all arrived, so they change only with synd_valid. The reset reaches
  // both through term_valid_q alone, because a reset that falls close to a core edge can reach two registers at
  // different edges: a flit whose last word was taken before the reset still completes, and one cut by it leaves
  // both unchanged. The load enable is a clock gate, opened by that condition and by scan_en, so the output registers
  // load once a flit and hold in the other cycles (Bongo-TRG specification, section Power recovery).
  wire output_load = term_valid_q && term_last_q;

  always_ff @(posedge core_clk) begin
    synd_valid <= output_load;
  end

  logic output_clk;

  trg_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    crc_rem <= crc_next;
    case (rotation)
      2'd1: begin
        synd_s0 <= {sum_t0_next[2], sum_t0_next[0], sum_t0_next[1]};
        synd_s1 <= {sum_t1_next[2], sum_t1_next[0], sum_t1_next[1]};
      end
      2'd2: begin
        synd_s0 <= {sum_t0_next[0], sum_t0_next[1], sum_t0_next[2]};
        synd_s1 <= {sum_t1_next[0], sum_t1_next[1], sum_t1_next[2]};
      end
      default: begin
        synd_s0 <= {sum_t0_next[1], sum_t0_next[2], sum_t0_next[0]};
        synd_s1 <= {sum_t1_next[1], sum_t1_next[2], sum_t1_next[0]};
      end
    endcase
  end

endmodule
