// Flit descrambler, 64 steps of the lane's LFSR per block.
module lane_descramble
  import trg_pkg::*;
(
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [2:0]  lane_index,
  input  logic        enable,      // descramble option
  input  logic        reseed,      // ordered-set block
  input  logic        advance,     // flit block
  input  logic [63:0] block,
  output logic [63:0] data_q
);

  typedef logic [22:0] state_t;
  typedef state_t [63:0] key_matrix_t;
  typedef state_t [22:0] state_matrix_t;

  // Key bit b of a block: the state bits whose XOR gives S[22] before step b.
  function automatic key_matrix_t key_columns();
    state_matrix_t state;
    key_matrix_t   key;
    state_t        feedback;
    for (int k = 0; k < 23; k++) begin
      state[k] = state_t'(1) << k;
    end
    for (int b = 0; b < 64; b++) begin
      key[b]   = state[22];
      feedback = state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1];
      for (int k = 22; k > 0; k--) begin
        state[k] = state[k-1];
      end
      state[0] = feedback;
    end
    return key;
  endfunction

  // State bit k after 64 steps, as a mask of the state bits before them.
  function automatic state_matrix_t advance_columns();
    state_matrix_t state;
    state_t        feedback;
    for (int k = 0; k < 23; k++) begin
      state[k] = state_t'(1) << k;
    end
    for (int b = 0; b < 64; b++) begin
      feedback = state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1];
      for (int k = 22; k > 0; k--) begin
        state[k] = state[k-1];
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam key_matrix_t   KEY_COLUMNS     = key_columns();
  localparam state_matrix_t ADVANCE_COLUMNS = advance_columns();

  state_t      state_q;
  state_t      state_next;
  logic [63:0] key;

  // KEY
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      key[b] = ^(state_q & KEY_COLUMNS[b]);
    end
  end

  always_ff @(posedge lane_clk) begin
    data_q <= enable ? block ^ key : block;
  end

  // LFSR
  always_comb begin
    for (int k = 0; k < 23; k++) begin
      state_next[k] = ^(state_q & ADVANCE_COLUMNS[k]);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      state_q <= SCRAMBLE_SEED[lane_index];
    end else if (reseed) begin
      state_q <= SCRAMBLE_SEED[lane_index];
    end else if (advance) begin
      state_q <= state_next;
    end
  end

endmodule
