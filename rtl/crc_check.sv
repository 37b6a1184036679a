// Combines the lanes' CRC shares, folds in the located corrections and checks the flit CRC.
module crc_check
  import trg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // lane shares, held until the next flit
  input  logic [511:0]    crc_rem,           // lane i at [64i +: 64]
  input  logic            start,

  // located errors, valid from the second cycle after start
  input  logic [2:0]      error_valid,
  input  logic [2:0][6:0] error_position,
  input  logic [2:0][7:0] error_value,

  // verdict, held until the next flit
  output logic            checked,           // pulse
  output logic            crc_pass
);

  // POLYNOMIAL ARITHMETIC MODULO G
  function automatic logic [63:0] times_x(input logic [63:0] value);
    return {value[62:0], 1'b0} ^ (value[63] ? CRC_POLY : 64'h0);
  endfunction

  // G has a constant term, so x^-1 exists: add G when the constant term is set.
  function automatic logic [63:0] times_inverse_x(input logic [63:0] value);
    return {value[0], value[63:1] ^ (value[0] ? CRC_POLY[63:1] : 63'h0)};
  endfunction

  function automatic logic [63:0] times_x8(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 0; step < 8; step++) begin
      result = times_x(result);
    end
    return result;
  endfunction

  function automatic logic [63:0] times_inverse_x8(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int step = 0; step < 8; step++) begin
      result = times_inverse_x(result);
    end
    return result;
  endfunction

  function automatic logic [63:0] byte_product(input logic [7:0] factor, input logic [63:0] value);
    logic [63:0] result;
    logic [63:0] term;
    result = '0;
    term = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (factor[bit_index]) begin
        result = result ^ term;
      end
      term = times_x(term);
    end
    return result;
  endfunction

  function automatic logic [63:0] check_constant();
    logic [63:0] result;
    result = CRC_INIT;
    for (int step = 0; step < 8 * FLIT_ECC_BYTE; step++) begin
      result = times_x(result);
    end
    return result;
  endfunction

  // x^(8(249 - k) + 16) mod G for byte k = 3p + c of codeword c, zero past byte 249. The combine works on V x^16, so
  // the corrections and the check constant carry the same factor.
  function automatic logic [85:0][63:0] fold_table(input int codeword);
    logic [85:0][63:0] table_out;
    logic [63:0] power;
    table_out = '0;
    power = times_x8(times_x8(64'h1));
    for (int byte_index = FLIT_ECC_BYTE - 1; byte_index >= 0; byte_index--) begin
      if (byte_index % 3 == codeword) begin
        table_out[byte_index / 3] = power;
      end
      power = times_x8(power);
    end
    return table_out;
  endfunction

  // Row i holds the input bits whose sum is bit i of the product by x^(8 steps), or by x^(-8 steps) for steps < 0.
  function automatic logic [63:0][63:0] step_matrix(input int steps);
    logic [63:0][63:0] rows;
    logic [63:0] column;
    rows = '0;
    for (int input_bit = 0; input_bit < 64; input_bit++) begin
      column = 64'h1 << input_bit;
      for (int step = 0; step < (steps < 0 ? -steps : steps); step++) begin
        column = steps < 0 ? times_inverse_x8(column) : times_x8(column);
      end
      for (int output_bit = 0; output_bit < 64; output_bit++) begin
        rows[output_bit][input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  // Each bit is an XOR reduction of the selected bits, so synthesis builds a balanced tree rather than the chain of
  // the step-by-step functions above.
  function automatic logic [63:0] matrix_product(input logic [63:0][63:0] rows, input logic [63:0] value);
    logic [63:0] result;
    for (int output_bit = 0; output_bit < 64; output_bit++) begin
      result[output_bit] = ^(rows[output_bit] & value);
    end
    return result;
  endfunction

  localparam logic [63:0]       CHECK_CONSTANT = times_x8(times_x8(check_constant()));
  localparam logic [85:0][63:0] FOLD_TABLE0    = fold_table(0);
  localparam logic [85:0][63:0] FOLD_TABLE1    = fold_table(1);
  localparam logic [85:0][63:0] FOLD_TABLE2    = fold_table(2);
  localparam logic [63:0][63:0] TIMES_X8       = step_matrix(1);
  localparam logic [63:0][63:0] TIMES_INVERSE8 = step_matrix(-1);
  localparam logic [63:0][63:0] TIMES_INVERSE16 = step_matrix(-2);

  // COMBINE, V x^16 = sum of L[i] x^(8(3-i))
  // Each half is folded in lane by lane on its way to the centre, one partition per cycle, in Horner form:
  //   left:  ((L0 x^8 + L1) x^8 + L2) x^8 + L3
  //   right: ((L7 x^-8 + L6) x^-8 + L5) x^-16 + L4 x^-8
  // A step by x^8 or x^-8 takes at most nine terms a bit, so a hop that carries a partition's width of wire has a
  // shallow XOR network. Only the last right hop, next to the centre, takes a wider one. The lanes hold their shares
  // until the next flit, at least four cycles, so a share that joins up to two cycles after start still belongs to
  // the same flit. Both halves are complete in the cycle in which the corrections are folded in.
  logic [7:0][63:0] share;
  logic [2:0][63:0] left_q;                  // hop n holds lanes 0 to n + 1
  logic [2:0][63:0] right_q;                 // hop n holds lanes 6 - n to 7
  logic             combine_valid_q;
  logic             combined_valid_q;
  logic             located_valid_q;

  assign share = crc_rem;

  // CLOCK GATES
  // The check reads the combine's last hops, the fold table and the fold only at fixed cycles after start (start + 3
  // for the hops and the table, start + 4 for the fold), and each of these is loaded from the stage before it one cycle
  // earlier. So hop n of each half is clocked only in cycle start + n, the table in cycle start + 2 as the last hops,
  // and the fold with located_valid_q: the values read are those of the free-running clock, and between flits the
  // registers hold (Bongo-TRG specification, section Power recovery). The hops of the two halves lie at opposite ends
  // of the band, so each half has its own gates. Each gate is also opened by the core reset and by scan_en.
  logic [2:0] hop_enable;
  logic [2:0] left_clk;
  logic [2:0] right_clk;
  logic       table_clk;
  logic       fold_clk;

  assign hop_enable = {combined_valid_q, combine_valid_q, start};

  for (genvar hop = 0; hop < 3; hop++) begin : g_hop_gate
    trg_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (hop_enable[hop] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (left_clk[hop])
    );

    trg_clock_gate u_right_gate (
      .clk         (clk),
      .enable      (hop_enable[hop] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (right_clk[hop])
    );
  end

  trg_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (combined_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  trg_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (located_valid_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fold_clk)
  );

  always_ff @(posedge left_clk[0]) begin
    left_q[0] <= matrix_product(TIMES_X8, share[0]) ^ share[1];
  end

  always_ff @(posedge left_clk[1]) begin
    left_q[1] <= matrix_product(TIMES_X8, left_q[0]) ^ share[2];
  end

  always_ff @(posedge left_clk[2]) begin
    left_q[2] <= matrix_product(TIMES_X8, left_q[1]) ^ share[3];
  end

  always_ff @(posedge right_clk[0]) begin
    right_q[0] <= matrix_product(TIMES_INVERSE8, share[7]) ^ share[6];
  end

  always_ff @(posedge right_clk[1]) begin
    right_q[1] <= matrix_product(TIMES_INVERSE8, right_q[0]) ^ share[5];
  end

  always_ff @(posedge right_clk[2]) begin
    right_q[2] <= matrix_product(TIMES_INVERSE16, right_q[1]) ^ matrix_product(TIMES_INVERSE8, share[4]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_valid_q  <= 1'b0;
      combined_valid_q <= 1'b0;
      located_valid_q  <= 1'b0;
    end else begin
      combine_valid_q  <= start;
      combined_valid_q <= combine_valid_q;
      located_valid_q  <= combined_valid_q;
    end
  end

  // FOLD TABLE LOOKUP
  logic [2:0][63:0] fold_power_q;
  logic [2:0][7:0]  fold_value_q;

  always_ff @(posedge table_clk) begin
    fold_power_q[0] <= FOLD_TABLE0[error_position[0]];
    fold_power_q[1] <= FOLD_TABLE1[error_position[1]];
    fold_power_q[2] <= FOLD_TABLE2[error_position[2]];
    for (int codeword = 0; codeword < 3; codeword++) begin
      fold_value_q[codeword] <= error_valid[codeword] ? error_value[codeword] : 8'h00;
    end
  end

  // FOLD AND COMPARE
  logic        folded_valid_q;
  logic [63:0] folded_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      folded_valid_q <= 1'b0;
      checked        <= 1'b0;
    end else begin
      folded_valid_q <= located_valid_q;
      checked        <= folded_valid_q;
    end
  end

  always_ff @(posedge fold_clk) begin
    folded_q <= left_q[2] ^ right_q[2]
              ^ byte_product(fold_value_q[0], fold_power_q[0])
              ^ byte_product(fold_value_q[1], fold_power_q[1])
              ^ byte_product(fold_value_q[2], fold_power_q[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_pass <= 1'b0;
    end else if (folded_valid_q) begin
      crc_pass <= folded_q == CHECK_CONSTANT;
    end
  end

endmodule
