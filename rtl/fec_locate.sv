// Combines the lanes' partial syndromes and locates one byte error per FEC codeword.
module fec_locate
  import trg_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // partial sums from the lanes, held until the next flit
  input  logic [191:0]   synd_s0,            // lane i at [24i +: 24]
  input  logic [191:0]   synd_s1,
  input  logic           start,

  // located errors, held until the next flit
  output logic [2:0]     error_valid,
  output logic [2:0][6:0] error_position,
  output logic [2:0][7:0] error_value,
  output logic           fec_ok,
  output logic           corrected,

  // read path
  input  logic [1:0]     read_word,
  output logic [511:0]   read_mask,          // bank i at [64i +: 64]
  output logic [11:0]    dlp_correction      // {flit_type, seq}
);

  // GF(2^8) ARITHMETIC
  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY[7:0] : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = gf_multiply(value, 8'h02);
    end
    return value;
  endfunction

  function automatic logic [255:0][7:0] log_table();
    logic [255:0][7:0] table_out;
    logic [7:0] value;
    table_out = '0;
    value = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_out[value] = 8'(exponent);
      value = gf_multiply(value, 8'h02);
    end
    return table_out;
  endfunction

  // Lane i's T1 for codeword c comes from residue r = (2c + i) mod 3 and
  // still lacks the factor alpha^floor((8r + i) / 3).
  function automatic logic [7:0][2:0][7:0] lane_factor_table();
    logic [7:0][2:0][7:0] table_out;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int codeword = 0; codeword < 3; codeword++) begin
        table_out[lane][codeword] = gf_power((8 * ((2 * codeword + lane) % 3) + lane) / 3);
      end
    end
    return table_out;
  endfunction

  localparam logic [255:0][7:0]     LOG_TABLE   = log_table();
  localparam logic [7:0][2:0][7:0]  LANE_FACTOR = lane_factor_table();
  localparam logic [2:0][7:0]       LAST_POSITION = {8'd84, 8'd84, 8'd85};

  // COMBINE
  // The lanes hold their sums until the next flit, so the centre register
  // needs no load enable. Each bit is one XOR reduction over all lanes, so
  // synthesis builds a balanced tree rather than a chain in lane order. Row k
  // of a factor's matrix holds the bits of a whose sum is bit k of a x factor.
  function automatic logic [7:0][7:0] gf_matrix(input logic [7:0] factor);
    logic [7:0][7:0] rows;
    logic [7:0] column;
    for (int input_bit = 0; input_bit < 8; input_bit++) begin
      column = gf_multiply(8'h01 << input_bit, factor);
      for (int output_bit = 0; output_bit < 8; output_bit++) begin
        rows[output_bit][input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  // Bit k of codeword c's S1 takes these bits of the eight lanes' sums, lane i at [8i +: 8].
  function automatic logic [2:0][7:0][63:0] s1_select();
    logic [2:0][7:0][63:0] select;
    logic [7:0][7:0] rows;
    select = '0;
    for (int codeword = 0; codeword < 3; codeword++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rows = gf_matrix(LANE_FACTOR[lane][codeword]);
        for (int output_bit = 0; output_bit < 8; output_bit++) begin
          select[codeword][output_bit][8 * lane +: 8] = rows[output_bit];
        end
      end
    end
    return select;
  endfunction

  localparam logic [2:0][7:0][63:0] S1_SELECT = s1_select();

  logic [2:0][7:0] s0_sum;
  logic [2:0][7:0] s1_sum;
  logic [2:0][63:0] s0_lanes;
  logic [2:0][63:0] s1_lanes;

  always_comb begin
    for (int codeword = 0; codeword < 3; codeword++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        s0_lanes[codeword][8 * lane +: 8] = synd_s0[24 * lane + 8 * codeword +: 8];
        s1_lanes[codeword][8 * lane +: 8] = synd_s1[24 * lane + 8 * codeword +: 8];
      end
      for (int output_bit = 0; output_bit < 8; output_bit++) begin
        s0_sum[codeword][output_bit] = ^(s0_lanes[codeword] & {LANES{8'h01 << output_bit}});
        s1_sum[codeword][output_bit] = ^(s1_lanes[codeword] & S1_SELECT[codeword][output_bit]);
      end
    end
  end

  logic [2:0][7:0] s0_q;
  logic [2:0][7:0] s1_q;

  always_ff @(posedge clk) begin
    s0_q <= s0_sum;
    s1_q <= s1_sum;
  end

  // LOG
  logic            combine_valid_q;
  logic [2:0][7:0] value_q;
  logic [2:0][7:0] log0_q;
  logic [2:0][7:0] log1_q;
  logic [2:0]      zero0_q;
  logic [2:0]      zero1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid_q <= 1'b0;
    end else begin
      combine_valid_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    for (int codeword = 0; codeword < 3; codeword++) begin
      value_q[codeword] <= s0_q[codeword];
      log0_q[codeword]  <= LOG_TABLE[s0_q[codeword]];
      log1_q[codeword]  <= LOG_TABLE[s1_q[codeword]];
      zero0_q[codeword] <= s0_q[codeword] == 8'h00;
      zero1_q[codeword] <= s1_q[codeword] == 8'h00;
    end
  end

  // POSITION CHECK
  logic [2:0][7:0] position;
  logic [2:0]      found;
  logic [2:0]      failed;

  always_comb begin
    for (int codeword = 0; codeword < 3; codeword++) begin
      if (log1_q[codeword] >= log0_q[codeword]) begin
        position[codeword] = log1_q[codeword] - log0_q[codeword];
      end else begin
        position[codeword] = log1_q[codeword] - log0_q[codeword] - 8'd1;
      end
      found[codeword]  = !zero0_q[codeword] && !zero1_q[codeword]
                      && position[codeword] <= LAST_POSITION[codeword];
      failed[codeword] = (zero0_q[codeword] != zero1_q[codeword])
                      || (!zero0_q[codeword] && !zero1_q[codeword]
                          && position[codeword] > LAST_POSITION[codeword]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= '0;
      fec_ok      <= 1'b1;
      corrected   <= 1'b0;
    end else if (combine_valid_q) begin
      error_valid <= found;
      fec_ok      <= !(|failed);
      corrected   <= |found;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_valid_q) begin
      for (int codeword = 0; codeword < 3; codeword++) begin
        error_position[codeword] <= position[codeword][6:0];
        error_value[codeword]    <= value_q[codeword];
      end
    end
  end

  // CORRECTION MASK
  // Byte n of bank i in word w is flit byte k = 64w + 8n + i, codeword k mod 3
  // at position k div 3.
  always_comb begin
    read_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        for (int word = 0; word < 4; word++) begin
          if (read_word == 2'(word)
              && error_valid[(64 * word + 8 * byte_index + lane) % 3]
              && error_position[(64 * word + 8 * byte_index + lane) % 3]
                 == 7'((64 * word + 8 * byte_index + lane) / 3)) begin
            read_mask[64 * lane + 8 * byte_index +: 8] = error_value[(64 * word + 8 * byte_index + lane) % 3];
          end
        end
      end
    end
  end

  // DLP BYTES OF THE SIDE RECORD
  localparam int TYPE_BYTE = FLIT_DLP_BYTE;
  localparam int SEQ_BYTE  = FLIT_DLP_BYTE + 1;

  always_comb begin
    dlp_correction = '0;
    if (error_valid[TYPE_BYTE % 3] && error_position[TYPE_BYTE % 3] == 7'(TYPE_BYTE / 3)) begin
      dlp_correction[11:8] = {error_value[TYPE_BYTE % 3][7:6], error_value[TYPE_BYTE % 3][1:0]};
    end
    if (error_valid[SEQ_BYTE % 3] && error_position[SEQ_BYTE % 3] == 7'(SEQ_BYTE / 3)) begin
      dlp_correction[7:0] = error_value[SEQ_BYTE % 3];
    end
  end

endmodule
