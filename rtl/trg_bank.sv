// Flit store bank: macro with its write, correction mask and corrected read registers.
//
// CLOCK GATES
// The macro's write and read clocks run through clock gates (Bongo-TRG specification, section Power recovery). Each
// gate is opened by its port's enable, by the core reset and by scan_en. The write enable register stays on the
// free-running clock: gated by itself it could never fall.
// - Write clock: open in the cycles in which the macro writes (write_enable_q), the only edges at which it changes.
// - Read clock: open in the cycles in which the macro reads (read_enable), the only edges at which its read data
//   changes; between reads the read data holds, as with the free-running clock.
module trg_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic        macro_write_clk;
  logic        macro_read_clk;

  // WRITE ENABLE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
    end
  end

  // WRITE REGISTER
  // The write registers stay on the free-running clock: they stand along the write bus, the address beside the flit
  // store's write control and one bank's data registers beside several partitions, up to 160 um apart, so a gate
  // would need a subtree of its own over that span (first layout of the power recovery: its registers were clocked up
  // to 250 ps after the others), for about 0.1 mW.
  always_ff @(posedge clk) begin
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // MACRO
  // Full-word writes only, so the bit mask is tied high.
  trg_clock_gate u_macro_write_gate (
    .clk         (clk),
    .enable      (write_enable_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (macro_write_clk)
  );

  trg_clock_gate u_macro_read_gate (
    .clk         (clk),
    .enable      (read_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (macro_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_write_clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // CORRECTION
  // The mask is registered in the cycle the macro reads, so only one XOR
  // follows the macro output before the read register. Both registers stay on the free-running clock: gated, they
  // were clocked 15 to 25 ps after the registers that feed them and that they feed at FF, and the paths between them,
  // some with no logic, took hold buffers (first layout of the power recovery).
  always_ff @(posedge clk) begin
    mask_q    <= read_mask;
    read_data <= macro_data ^ mask_q;
  end

endmodule
