// Symbol capture, polarity, precoding removal and Gray demapping of one lane.
module lane_decode (
  input  logic        lane_clk,
  input  logic        rst_n,
  input  logic [63:0] lane_sym,
  input  logic        precode,
  input  logic        invert,
  output logic [63:0] decoded_q
);

  logic [63:0] symbol_q;   // capture register at the pin
  logic [1:0]  last_q;     // level of symbol 31 of the previous word
  logic [63:0] level;
  logic [65:0] chain;
  logic [63:0] decoded;

  // CAPTURE
  always_ff @(posedge lane_clk) begin
    symbol_q <= lane_sym;
  end

  // POLARITY
  assign level = invert ? ~symbol_q : symbol_q;
  assign chain = {level, last_q};

  // PRECODING AND GRAY
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      logic [1:0] previous;
      logic [1:0] gray;
      previous = precode ? chain[2*s +: 2] : 2'd0;
      gray     = level[2*s +: 2] + previous;
      decoded[2*s+1] = gray[1];
      decoded[2*s]   = gray[1] ^ gray[0];
    end
  end

  always_ff @(posedge lane_clk) begin
    decoded_q <= decoded;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      last_q <= 2'd0;
    end else begin
      last_q <= level[63:62];
    end
  end

endmodule
