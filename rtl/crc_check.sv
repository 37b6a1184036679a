// Combines the lanes' CRC shares, folds in the located corrections and checks the flit CRC.
module crc_check
  import trg_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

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

  // x^(8(249 - k)) mod G for byte k = 3p + c of codeword c, zero past byte 249.
  function automatic logic [85:0][63:0] fold_table(input int codeword);
    logic [85:0][63:0] table_out;
    logic [63:0] power;
    table_out = '0;
    power = 64'h1;
    for (int byte_index = FLIT_ECC_BYTE - 1; byte_index >= 0; byte_index--) begin
      if (byte_index % 3 == codeword) begin
        table_out[byte_index / 3] = power;
      end
      power = times_x8(power);
    end
    return table_out;
  endfunction

  localparam logic [63:0]       CHECK_CONSTANT = check_constant();
  localparam logic [85:0][63:0] FOLD_TABLE0    = fold_table(0);
  localparam logic [85:0][63:0] FOLD_TABLE1    = fold_table(1);
  localparam logic [85:0][63:0] FOLD_TABLE2    = fold_table(2);

  // COMBINE, V = sum of L[i] x^(8(1-i))
  // Each half is combined on its way to the centre. The lanes hold their
  // shares until the next flit, so the centre registers need no load enable.
  logic [7:0][63:0] share;
  logic [63:0]      left_q;
  logic [63:0]      right_q;
  logic [63:0]      combined_q;
  logic             combine_valid_q;
  logic             combined_valid_q;
  logic             located_valid_q;

  assign share = crc_rem;

  always_ff @(posedge clk) begin
    left_q     <= times_x8(share[0]) ^ share[1] ^ times_inverse_x8(share[2] ^ times_inverse_x8(share[3]));
    right_q    <= share[4] ^ times_inverse_x8(share[5] ^ times_inverse_x8(share[6] ^ times_inverse_x8(share[7])));
    combined_q <= left_q ^ times_inverse_x8(times_inverse_x8(times_inverse_x8(right_q)));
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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
    folded_q <= combined_q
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
