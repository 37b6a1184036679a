// Block alignment on the ordered set, with a barrel shift over 32 symbol offsets.
module lane_align
  import trg_pkg::*;
(
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [63:0] decoded,
  output logic [63:0] block_q,
  output logic        block_valid_q,    // taken in LOCKED
  output logic        block_os_q,       // OS_WORD0 at the offset taken
  output logic        block_relock_q    // lock or relock at this block
);

  localparam int SILENCE_BITS = 12;

  logic [63:0]  word1_q;
  logic [63:0]  word2_q;
  logic [127:0] search_window;
  logic [127:0] block_window;
  logic [31:0]  hit;
  logic [31:0]  hit_q;
  logic         locked_q;
  logic [4:0]   offset_q;
  logic [SILENCE_BITS-1:0] silence_q;   // blocks since the last ordered set
  logic         hit_here;
  logic         hit_any;
  logic [31:0]  below;
  logic [4:0]   hit_first;
  logic         lock;
  logic         timeout;

  // WORD HISTORY
  always_ff @(posedge lane_clk) begin
    word1_q <= decoded;
    word2_q <= word1_q;
  end

  // ORDERED SET SEARCH
  assign search_window = {decoded, word1_q};

  always_comb begin
    for (int o = 0; o < 32; o++) begin
      hit[o] = search_window[2*o +: 64] == OS_WORD0;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  // LOWEST HIT
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      below[o] = |(hit_q & ((32'd1 << o) - 32'd1));
    end
  end

  always_comb begin
    hit_first = '0;
    for (int o = 0; o < 32; o++) begin
      if (hit_q[o] && !below[o]) begin
        hit_first = hit_first | 5'(o);
      end
    end
  end

  // LOCK STATE
  assign hit_here = hit_q[offset_q];
  assign hit_any  = |hit_q;
  assign lock     = hit_any && !(locked_q && hit_here);
  assign timeout  = locked_q && !hit_any && silence_q == SILENCE_BITS'(OS_TIMEOUT - 1);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      locked_q  <= 1'b0;
      offset_q  <= '0;
      silence_q <= '0;
    end else begin
      if (lock) begin
        locked_q <= 1'b1;
        offset_q <= hit_first;
      end else if (timeout) begin
        locked_q <= 1'b0;
      end
      if (hit_any || !locked_q) begin
        silence_q <= '0;
      end else begin
        silence_q <= silence_q + 1'b1;
      end
    end
  end

  // BLOCK OUTPUT
  // The shift uses the offset held before this block's decision. A block that locks is the
  // ordered set's first word, so its data is never used.
  assign block_window = {word1_q, word2_q};

  always_ff @(posedge lane_clk) begin
    block_q <= 64'(block_window >> {offset_q, 1'b0});
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      block_valid_q  <= 1'b0;
      block_os_q     <= 1'b0;
      block_relock_q <= 1'b0;
    end else begin
      block_valid_q  <= (locked_q && !timeout) || lock;
      block_os_q     <= hit_any;
      block_relock_q <= lock;
    end
  end

endmodule
