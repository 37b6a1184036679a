// Ordered-set removal and flit word marking.
module lane_os_strip (
  input  logic lane_clk,
  input  logic rst_n,
  input  logic block_valid,
  input  logic block_os,
  input  logic block_relock,
  output logic os_start,        // first word of an ordered set
  output logic os_block,        // either word of an ordered set
  output logic flit_block,      // a flit word to be written
  output logic write_valid_q,
  output logic write_mark_q,
  output logic write_sof_q,
  output logic aligned_q
);

  logic       second_q;      // this block is the ordered set's second word
  logic       mark_next_q;   // this block follows an ordered set
  logic [1:0] word_q;        // flit word index of this block
  logic       mark;
  logic       sof;

  // BLOCK KIND
  assign os_start   = block_valid && block_os;
  assign os_block   = block_valid && (block_os || second_q);
  assign flit_block = block_valid && !os_block;
  assign mark       = flit_block && mark_next_q;
  assign sof        = flit_block && (mark_next_q || word_q == 2'd0);

  // SEQUENCE
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      second_q    <= 1'b0;
      mark_next_q <= 1'b0;
      word_q      <= 2'd0;
      aligned_q   <= 1'b0;
    end else begin
      second_q    <= os_start;
      mark_next_q <= block_valid && !block_os && second_q;
      if (mark) begin
        word_q <= 2'd1;
      end else if (flit_block) begin
        word_q <= word_q + 2'd1;
      end
      if (!block_valid || block_relock) begin
        aligned_q <= 1'b0;
      end else if (mark) begin
        aligned_q <= 1'b1;
      end
    end
  end

  // WRITE FLAGS
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_mark_q  <= 1'b0;
      write_sof_q   <= 1'b0;
    end else begin
      write_valid_q <= flit_block;
      write_mark_q  <= mark;
      write_sof_q   <= sof;
    end
  end

endmodule
