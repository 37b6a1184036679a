// Flit store bank: macro with its write, correction mask and corrected read registers.
module trg_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic [63:0] read_mask,
  output logic [63:0] read_data
);

  logic        write_enable_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] mask_q;
  logic [63:0] macro_data;

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // MACRO
  // Full-word writes only, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // CORRECTION
  // The mask is registered in the cycle the macro reads, so only one XOR
  // follows the macro output before the read register.
  always_ff @(posedge clk) begin
    mask_q    <= read_mask;
    read_data <= macro_data ^ mask_q;
  end

endmodule
