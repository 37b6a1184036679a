// Shift testbench of a routed netlist, the partition or the top (SCAN_TOP): a known pattern through every scan chain.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int  CHAINS  = 100;
`else
  localparam int  CHAINS  = 10;
`endif
  localparam real PERIOD  = 10.0;
  localparam int  STEPS   = 12;   // walking one, gaps of 1 to STEPS zeros
  localparam int  EXTRA   = 64;   // pattern bits beyond the longest chain

  // CHAIN PLAN
  // Lengths and inversions come from the netlist trace, one plusarg each, so a missing one stops the run.
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL no length for chain %0d", chain);
        $fatal(1, "chain plan incomplete");
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("FAIL no inversion for chain %0d", chain);
        $fatal(1, "chain plan incomplete");
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // CLOCKS
  logic lane_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD / 2);
      lane_clk = !lane_clk;
      core_clk = !core_clk;
      ring_clk = !ring_clk;
    end
  end

  // DUT
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic [7:0]  ring_out_data;
  logic [47:0] trig_event;
  logic ring_out_frame, trig_strobe;

  // Resets stay released and the functional inputs quiet. Every lane clock runs with lane_clk.
  bongo_trg dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .lane0_clk      (lane_clk),
    .lane0_rst_n    (1'b1),
    .lane1_clk      (lane_clk),
    .lane1_rst_n    (1'b1),
    .lane2_clk      (lane_clk),
    .lane2_rst_n    (1'b1),
    .lane3_clk      (lane_clk),
    .lane3_rst_n    (1'b1),
    .lane4_clk      (lane_clk),
    .lane4_rst_n    (1'b1),
    .lane5_clk      (lane_clk),
    .lane5_rst_n    (1'b1),
    .lane6_clk      (lane_clk),
    .lane6_rst_n    (1'b1),
    .lane7_clk      (lane_clk),
    .lane7_rst_n    (1'b1),
    .ring_clk       (ring_clk),
    .ring_in_frame  (1'b0),
    .ring_out_frame (ring_out_frame),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .trig_strobe    (trig_strobe),
    .lane0_sym      (64'd0),
    .lane1_sym      (64'd0),
    .lane2_sym      (64'd0),
    .lane3_sym      (64'd0),
    .lane4_sym      (64'd0),
    .lane5_sym      (64'd0),
    .lane6_sym      (64'd0),
    .lane7_sym      (64'd0),
    .ring_in_data   (8'd0),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .trig_event     (trig_event)
  );
`else
  logic [63:0] crc_rem;
  logic [63:0] flit_data;
  logic [7:0]  ring_out_data;
  logic [23:0] synd_s0;
  logic [23:0] synd_s1;
  logic dsk_mark, dsk_readable, flit_sof, flit_valid, ring_out_frame, ring_out_rst_n;
  logic stat_aligned, stat_overflow, stat_ready, synd_valid;

  // Resets stay released and the functional inputs quiet. scan_en also opens every clock gate.
  trg_lane dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .dsk_mark       (dsk_mark),
    .dsk_read       (1'b0),
    .dsk_readable   (dsk_readable),
    .flit_sof       (flit_sof),
    .flit_valid     (flit_valid),
    .lane_clk       (lane_clk),
    .lane_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_in_frame  (1'b0),
    .ring_in_rst_n  (1'b1),
    .ring_out_frame (ring_out_frame),
    .ring_out_rst_n (ring_out_rst_n),
    .scan_en        (1'b1),
    .stat_aligned   (stat_aligned),
    .stat_overflow  (stat_overflow),
    .stat_ready     (stat_ready),
    .synd_valid     (synd_valid),
    .crc_rem        (crc_rem),
    .dsk_mode       (2'b00),
    .flit_data      (flit_data),
    .lane_index     (3'd0),
    .lane_sym       (64'd0),
    .ring_in_data   (8'd0),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .synd_s0        (synd_s0),
    .synd_s1        (synd_s1)
  );
`endif

  // PATTERN
  // A one followed by 1, 2, ... STEPS zeros, so no shift of it matches itself, then alternating bits up to the
  // longest chain plus EXTRA. Each chain starts the pattern at its own offset, so two swapped chains differ.
  bit pattern [$];

  function automatic bit stimulus(int chain, int cycle);
    int index = cycle - 3 * chain;
    if (index < 0 || index >= pattern.size()) return 1'b0;
    return pattern[index];
  endfunction

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled at the falling edge. The bit driven before rising edge n leaves the
  // chain after rising edge n + length - 1.
  int checked  [CHAINS];
  int failures [CHAINS];
  int first_failure [CHAINS];

  initial begin
    int cycles;
    int total_failures;
    bit expected;

    #0;
    for (int step = 1; step <= STEPS; step++) begin
      pattern.push_back(1'b1);
      repeat (step) pattern.push_back(1'b0);
    end
    while (pattern.size() < longest + EXTRA) pattern.push_back(pattern.size() % 2);
    cycles = pattern.size() + longest + 3 * CHAINS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      failures[chain] = 0;
      first_failure[chain] = -1;
    end

    @(negedge lane_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stimulus(chain, cycle - length[chain]) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            failures[chain]++;
            if (first_failure[chain] < 0) first_failure[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stimulus(chain, cycle);
      @(negedge lane_clk);
    end

    // SUMMARY
    total_failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failures[chain] == 0) begin
        $display("PASS chain %0d: length %0d, inverting %0d, %0d bits compared", chain, length[chain],
                 invert[chain], checked[chain]);
      end else begin
        $display("FAIL chain %0d: length %0d, inverting %0d, %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], invert[chain], failures[chain], checked[chain], first_failure[chain]);
      end
      total_failures += failures[chain];
    end
    $display("SUMMARY %0d chains, pattern %0d bits, %0d shift cycles, %0d wrong bits", CHAINS, pattern.size(),
             cycles, total_failures);
    if (total_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("scan shift mismatch");
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
