// Elastic buffer from the lane clock to the core clock, with the deskew read control.
module lane_eb
  import trg_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,     // both resets, synchronized to lane_clk
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_mark,
  input  logic        write_sof,
  input  logic [63:0] write_data,
  input  logic        core_clk,
  input  logic        core_rst_n,     // both resets, synchronized to core_clk
  input  logic [1:0]  dsk_mode,
  input  logic        dsk_read,
  output logic        dsk_readable,
  output logic        dsk_mark,
  output logic        flit_valid,
  output logic        flit_sof,
  output logic [63:0] flit_data,
  output logic        overflow
);

  function automatic int ceil_log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int SPAN   = 2 * DEPTH;
  localparam int BITS   = ceil_log2(SPAN);
  localparam int OFFSET = ((1 << BITS) - SPAN) / 2;
  localparam int WIDTH  = 66;
  localparam int SLOT_BITS = ceil_log2(DEPTH);

  typedef logic [BITS-1:0] index_t;
  typedef logic [SLOT_BITS-1:0] slot_t;

  // Pointers count modulo SPAN and cross in the Gray codes OFFSET to OFFSET + SPAN - 1,
  // which are symmetric in the reflected code, so the wrap also changes one bit.
  function automatic index_t pointer_code(index_t index);
    index_t binary;
    binary = index + index_t'(OFFSET);
    return binary ^ (binary >> 1);
  endfunction

  function automatic index_t pointer_add(index_t index, logic [BITS:0] step);
    logic [BITS:0] sum;
    sum = {1'b0, index} + step;
    if (sum >= (BITS+1)'(SPAN)) begin
      sum = sum - (BITS+1)'(SPAN);
    end
    return sum[BITS-1:0];
  endfunction

  // write side
  index_t                write_index_q;
  index_t                write_code_q;
  index_t                write_full_code_q;   // code of the write pointer plus DEPTH
  logic [DEPTH-1:0]      write_slot_q;
  logic                  overflow_toggle_q;
  index_t                read_code_lane;
  logic                  full;
  logic                  write;
  logic [DEPTH-1:0]      entry_clk;
  logic [WIDTH-1:0]      entry [DEPTH];

  // read side
  index_t                write_code_core;
  index_t                read_index_q;
  index_t                read_code_q;
  (* keep *) index_t     read_index_next;  // ends the increment ahead of the read strobe
  (* keep *) index_t     read_code_next;
  slot_t                 read_slot;
  slot_t                 read_next_slot;
  logic [1:0]            mode_q;
  logic                  readable_q;
  logic                  mark_q;         // head carries mark
  logic                  mark_shown_q;   // dsk_mark
  logic [WIDTH-2:0]      head;          // sof and data
  logic [DEPTH-1:0]      entry_mark;
  logic                  readable_stay;
  logic                  readable_advance;
  logic                  mark_stay;
  logic                  mark_advance;
  logic                  pop_run;
  logic                  pop_local;
  logic [BITS*2+2:0]     state_stay;      // index, code, readable, mark, shown mark
  logic [BITS*2+2:0]     state_local;
  logic [BITS*2+2:0]     state_advance;
  logic [BITS*2+2:0]     state_read;
  logic                  output_clk;
  logic                  overflow_core;
  logic                  overflow_seen_q;
  logic                  overflow_q;

  // WRITE POINTER
  // Both synchronizers reset to the code of pointer 0, which is not 0 for every depth.
  trg_sync #(.WIDTH(BITS), .RESET_VALUE(pointer_code('0))) u_sync_read (
    .clk   (lane_clk),
    .rst_n (lane_rst_n),
    .d     (read_code_q),
    .q     (read_code_lane)
  );

  assign full  = read_code_lane == write_full_code_q;
  assign write = write_valid && !full;

  always_ff @(posedge lane_clk) begin
    if (!lane_rst_n) begin
      write_index_q     <= '0;
      write_code_q      <= pointer_code('0);
      write_full_code_q <= pointer_code(index_t'(DEPTH));
      write_slot_q      <= DEPTH'(1);
      overflow_toggle_q <= 1'b0;
    end else begin
      if (write) begin
        write_index_q     <= pointer_add(write_index_q, (BITS+1)'(1));
        write_code_q      <= pointer_code(pointer_add(write_index_q, (BITS+1)'(1)));
        write_full_code_q <= pointer_code(pointer_add(write_index_q, (BITS+1)'(DEPTH + 1)));
        write_slot_q      <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (write_valid && full) begin
        overflow_toggle_q <= !overflow_toggle_q;
      end
    end
  end

  // ENTRIES
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    trg_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write && write_slot_q[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk[k]) begin
      word_q <= {write_mark, write_sof, write_data};
    end

    assign entry[k]      = word_q;
    assign entry_mark[k] = word_q[65];
  end

  // READ POINTER
  trg_sync #(.WIDTH(BITS), .RESET_VALUE(pointer_code('0))) u_sync_write (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_code_q),
    .q     (write_code_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mode_q <= DSK_FLUSH;
    end else begin
      mode_q <= dsk_mode;
    end
  end

  assign read_index_next  = pointer_add(read_index_q, (BITS+1)'(1));
  assign read_code_next   = pointer_code(read_index_next);
  assign read_slot        = slot_t'(read_index_q >= index_t'(DEPTH) ? read_index_q - index_t'(DEPTH) : read_index_q);
  assign read_next_slot   = read_slot == slot_t'(DEPTH - 1) ? '0 : read_slot + 1'b1;
  assign readable_stay    = write_code_core != read_code_q;
  assign readable_advance = write_code_core != read_code_next;

  // HEAD SELECT
  always_comb begin
    head         = '0;
    mark_stay    = 1'b0;
    mark_advance = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_slot == slot_t'(k)) begin
        head      = head | entry[k][WIDTH-2:0];
        mark_stay = mark_stay | entry_mark[k];
      end
      if (read_next_slot == slot_t'(k)) begin
        mark_advance = mark_advance | entry_mark[k];
      end
    end
  end

  // READ STROBE
  // dsk_read arrives late from the top in the same cycle, so it only selects between next
  // states that are prepared without it.
  assign pop_local = readable_q && (mode_q == DSK_FLUSH || mode_q == DSK_SEEK && !mark_q);
  assign pop_run   = dsk_read && readable_q;

  assign state_stay    = {read_index_q, read_code_q, readable_stay, readable_stay && mark_stay,
                          readable_stay && mark_stay && dsk_mode != DSK_FLUSH};
  assign state_advance = {read_index_next, read_code_next, readable_advance, readable_advance && mark_advance,
                          readable_advance && mark_advance && dsk_mode != DSK_FLUSH};
  assign state_local   = pop_local ? state_advance : state_stay;
  assign state_read    = readable_q ? state_advance : state_stay;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_index_q <= '0;
      read_code_q  <= pointer_code('0);
      readable_q   <= 1'b0;
      mark_q       <= 1'b0;
      mark_shown_q <= 1'b0;
      flit_valid   <= 1'b0;
    end else begin
      {read_index_q, read_code_q, readable_q, mark_q, mark_shown_q} <= dsk_read ? state_read : state_local;
      flit_valid <= pop_run;
    end
  end

  assign dsk_readable = readable_q;
  // The mode takes effect here one cycle after the top sets it. A mark that the next cycle's
  // FLUSH will pop is therefore never shown, so the top cannot enter RUN on it.
  assign dsk_mark     = mark_shown_q;

  // OUTPUT WORD
  trg_clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (pop_run),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    flit_sof  <= head[64];
    flit_data <= head[63:0];
  end

  // OVERFLOW
  trg_sync #(.WIDTH(1)) u_sync_overflow (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (overflow_toggle_q),
    .q     (overflow_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow_seen_q <= 1'b0;
      overflow_q      <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_core;
      if (overflow_core != overflow_seen_q) begin
        overflow_q <= 1'b1;
      end else if (mode_q == DSK_FLUSH) begin
        overflow_q <= 1'b0;
      end
    end
  end

  assign overflow = overflow_q;

endmodule
