// Unit testbench of the elastic buffer at one depth: words in order across many pointer wraps, and overflow at last.
`timescale 1ns/1ps

module lane_eb_tb;

  import trg_pkg::*;

  parameter int DEPTH = 32;

  localparam int  WORDS       = 3000;
  localparam int  SPAN        = 2 * DEPTH;
  localparam real LANE_PERIOD = 1.0;
  localparam real CORE_PERIOD = 0.8889;

  // CLOCKS AND RESETS
  logic lane_clk   = 1'b0;
  logic core_clk   = 1'b0;
  logic lane_rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    #0.31;
    forever #(LANE_PERIOD / 2) lane_clk = !lane_clk;
  end

  initial begin
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  // DUT
  logic        write_valid = 1'b0;
  logic        write_mark  = 1'b0;
  logic        write_sof   = 1'b0;
  logic [63:0] write_data  = '0;
  logic        dsk_read;
  logic        dsk_readable;
  logic        dsk_mark;
  logic        flit_valid;
  logic        flit_sof;
  logic [63:0] flit_data;
  logic        overflow;
  logic        reading = 1'b0;

  lane_eb #(.DEPTH(DEPTH)) dut (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .scan_en      (1'b0),
    .write_valid  (write_valid),
    .write_mark   (write_mark),
    .write_sof    (write_sof),
    .write_data   (write_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .dsk_mode     (DSK_RUN),
    .dsk_read     (dsk_read),
    .dsk_readable (dsk_readable),
    .dsk_mark     (dsk_mark),
    .flit_valid   (flit_valid),
    .flit_sof     (flit_sof),
    .flit_data    (flit_data),
    .overflow     (overflow)
  );

  assign dsk_read = dsk_readable && reading;

  // SCOREBOARD
  // A word is numbered in its data, and its sof bit is the data's parity, so order and content are checked together.
  int   failures  = 0;
  int   received  = 0;
  logic corrupt   = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n && flit_valid) begin
      if (flit_data != 64'(received) + (corrupt ? 64'd1 : 64'd0) || flit_sof != ^flit_data) begin
        if (failures < 10) begin
          $display("FAIL word %0d read as %h sof %b", received, flit_data, flit_sof);
        end
        failures++;
      end
      received++;
    end
  end

  // POINTER CHECKS
  // Every step of either pointer, the wrap included, changes one bit of its Gray code. The checks start one cycle after
  // each side leaves reset, so that no state from before the reset is judged. With +corrupt the last code is kept
  // with its lowest bit inverted, so the checks must fail.
  logic [$bits(dut.write_code_q)-1:0] write_code_last;
  logic [$bits(dut.read_code_q)-1:0]  read_code_last;
  logic                               write_checking = 1'b0;
  logic                               read_checking  = 1'b0;
  int                                 write_steps    = 0;
  int                                 read_steps     = 0;

  always @(posedge lane_clk) begin
    if (write_checking && dut.write_code_q != write_code_last) begin
      write_steps++;
      if (!$onehot(dut.write_code_q ^ write_code_last)) begin
        $display("FAIL write pointer code %h after %h", dut.write_code_q, write_code_last);
        failures++;
      end
    end
    write_code_last = dut.write_code_q ^ $bits(write_code_last)'(corrupt);
    write_checking  = lane_rst_n;
  end

  always @(posedge core_clk) begin
    if (read_checking && dut.read_code_q != read_code_last) begin
      read_steps++;
      if (!$onehot(dut.read_code_q ^ read_code_last)) begin
        $display("FAIL read pointer code %h after %h", dut.read_code_q, read_code_last);
        failures++;
      end
    end
    read_code_last = dut.read_code_q ^ $bits(read_code_last)'(corrupt);
    read_checking  = core_rst_n;
  end

  // WRITE SIDE
  initial begin : writer
    int sent;
    sent = 0;
    #20.0;
    while (sent < WORDS) begin
      @(posedge lane_clk);
      #0.05;
      write_valid = ($urandom_range(0, 9) != 0);
      if (write_valid) begin
        write_data = 64'(sent);
        write_sof  = ^write_data;
        write_mark = (sent % 7 == 0);
        sent++;
      end
    end
    @(posedge lane_clk);
    #0.05;
    write_valid = 1'b0;
  end

  // READ SIDE
  // Reads stop for stretches that stay clear of a full buffer, then run until the buffer is empty, so that the
  // pointers meet and part at every offset across many wraps.
  initial begin : reader
    #20.0;
    while (received < WORDS && $realtime < 20.0 + 2.0 * WORDS) begin
      @(posedge core_clk);
      #0.05;
      reading = 1'b0;
      repeat ($urandom_range(0, DEPTH - 9)) @(posedge core_clk);
      #0.05;
      reading = 1'b1;
      do @(posedge core_clk); while (dsk_readable);
    end
  end

  // RESETS AND END
  initial begin
    if ($test$plusargs("corrupt")) begin
      corrupt = 1'b1;
    end
    #10.3;
    lane_rst_n = 1'b1;
    #0.4;
    core_rst_n = 1'b1;
    fork
      wait (received == WORDS);
      #(2.5 * WORDS);
    join_any
    disable fork;
    if (received != WORDS) begin
      $display("FAIL %0d of %0d words read", received, WORDS);
      failures++;
    end
    if (overflow) begin
      $display("FAIL overflow flagged without a full buffer");
      failures++;
    end

    // Overflow: the reads stop for good, so the buffer fills and a further word sets the flag.
    disable reader;
    reading = 1'b0;
    write_valid = 1'b1;
    repeat (DEPTH + 8) @(posedge lane_clk);
    write_valid = 1'b0;
    repeat (8) @(posedge core_clk);
    if (!overflow) begin
      $display("FAIL no overflow after %0d words without a read", DEPTH + 8);
      failures++;
    end

    if (write_steps < 2 * SPAN || read_steps < 2 * SPAN) begin
      $display("FAIL only %0d write and %0d read pointer steps, fewer than two wraps", write_steps, read_steps);
      failures++;
    end
    $display("SUMMARY depth %0d: %0d words read, %0d write and %0d read pointer steps, %0d failures", DEPTH, received,
             write_steps, read_steps, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
