// Four-state run of the top from unknown registers, with don't-care inputs driven X.
`timescale 1ns/1ps

module xcheck_tb;

  import trg_pkg::*;

  localparam real RESET_RELEASE_NS  = 20.0;
  localparam int  RING_START_CYCLES = 3;      // ring edges after the release before a frame
  localparam int  MAX_WORDS         = 8192;   // per lane file
  localparam int  REPORT_LIMIT      = 20;

  // Outputs are sampled at every edge of their clock from WATCH_EDGE on, counting from the first
  // edge of the run, by which every reset is asserted. A sample holds what the previous edge
  // launched, so the check covers the whole reset and every cycle after the release.
  localparam int  WATCH_EDGE        = 2;

  // CLOCKS AND RESETS
  // The resets start X, as at power-up, and fall before the first clock edge.
  localparam real RESET_ASSERT_NS = 0.01;

  logic             core_clk   = 1'b0;
  logic             core_rst_n = 1'bx;
  logic [LANES-1:0] lane_clk   = '0;
  logic [LANES-1:0] lane_rst_n = 'x;
  logic             ring_clk   = 1'b0;
  logic             ring_rst_n = 1'bx;

  localparam real CORE_PERIOD = 0.8889;
  localparam real LANE_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam real CORE_PHASE  = 0.2;
  localparam real RING_PHASE  = 1.3;
  localparam real LANE_PHASE [LANES] = '{0.050, 0.425, 0.800, 0.175, 0.550, 0.925, 0.300, 0.675};

  initial begin : core_clock
    real edge_time;
    edge_time = CORE_PHASE;
    forever begin
      #(edge_time - $realtime) core_clk = 1'b1;
      #(edge_time + CORE_PERIOD / 2.0 - $realtime) core_clk = 1'b0;
      edge_time += CORE_PERIOD;
    end
  end

  initial begin : ring_clock
    real edge_time;
    edge_time = RING_PHASE;
    forever begin
      #(edge_time - $realtime) ring_clk = 1'b1;
      #(edge_time + RING_PERIOD / 2.0 - $realtime) ring_clk = 1'b0;
      edge_time += RING_PERIOD;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_clocks
    initial begin
      real edge_time;
      edge_time = LANE_PHASE[lane];
      forever begin
        #(edge_time - $realtime) lane_clk[lane] = 1'b1;
        #(edge_time + LANE_PERIOD / 2.0 - $realtime) lane_clk[lane] = 1'b0;
        edge_time += LANE_PERIOD;
      end
    end
  end

  initial begin : resets
    #(RESET_ASSERT_NS);
    lane_rst_n = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_RELEASE_NS - RESET_ASSERT_NS);
    lane_rst_n = '1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // DUT
  // Functional mode leaves the scan inputs free, so they stay X for the whole run.
  logic [63:0]            lane_sym [LANES];
  logic [47:0]            trig_event;
  logic                   trig_strobe;
  logic [7:0]             ring_in_data  = 'x;
  logic                   ring_in_frame = 1'bx;
  logic [7:0]             ring_out_data;
  logic                   ring_out_frame;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  bongo_trg dut (
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_sym      (lane_sym[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_sym      (lane_sym[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_sym      (lane_sym[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_sym      (lane_sym[3]),
    .lane4_clk      (lane_clk[4]),
    .lane4_rst_n    (lane_rst_n[4]),
    .lane4_sym      (lane_sym[4]),
    .lane5_clk      (lane_clk[5]),
    .lane5_rst_n    (lane_rst_n[5]),
    .lane5_sym      (lane_sym[5]),
    .lane6_clk      (lane_clk[6]),
    .lane6_rst_n    (lane_rst_n[6]),
    .lane6_sym      (lane_sym[6]),
    .lane7_clk      (lane_clk[7]),
    .lane7_rst_n    (lane_rst_n[7]),
    .lane7_sym      (lane_sym[7]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .trig_event     (trig_event),
    .trig_strobe    (trig_strobe),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Partition ports that the lane monitor samples, control first.
  localparam string LANE_OUTPUTS [18] = '{
    "flit_valid", "synd_valid", "dsk_readable", "dsk_mark", "stat_ready", "stat_aligned",
    "stat_overflow", "ring_out_frame", "ring_out_rst_n", "scan_out", "dsk_read", "dsk_mode",
    "flit_sof", "flit_data", "synd_s0", "synd_s1", "crc_rem", "ring_out_data"};

  // RESULTS
  int    failures = 0;
  string first_failure = "";
  int    samples [string];
  int    unknowns [string];

  function automatic void fail(string message);
    failures++;
    if (first_failure == "") begin
      first_failure = message;
    end
    if (failures <= REPORT_LIMIT) begin
      $display("FAIL %0.3f ns %s", $realtime, message);
    end
  endfunction

  // One sample of an output at an edge of its clock.
  function automatic void sample(string name, bit unknown, string qualifier = "");
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknowns[name] = 0;
    end
    samples[name]++;
    if (unknown) begin
      unknowns[name]++;
      fail(qualifier == "" ? {name, " unknown"} : {name, " unknown with ", qualifier});
    end
  endfunction

  // A control output that changes between samples must also change to a known value.
  function automatic void change(string name, bit unknown);
    if (unknown) begin
      fail({name, " changed to unknown"});
    end
  endfunction

  // RUN FILES
  string case_dir;
  bit    files_read = 1'b0;
  real   end_time_ns = -1.0;

  typedef struct {
    real        time_ns;
    logic [7:0] command;
    logic [7:0] address;
    logic [7:0] data;
    bit         read;
  } frame_t;

  frame_t ring_pending [$];

  task automatic read_actions();
    string path;
    string line;
    int    fd;
    int    number = 0;
    real   time_ns;
    int    code;
    int    a;
    int    b;
    int    c;
    frame_t frame;
    path = {case_dir, "/actions.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd) != 0) begin
      number++;
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      a = 0;
      b = 0;
      c = 0;
      if ($sscanf(line, "%f %d %d %d %d", time_ns, code, a, b, c) < 2) begin
        fail($sformatf("%s line %0d not read", path, number));
        continue;
      end
      case (code)
        1, 2, 7: begin
          frame.time_ns = time_ns;
          frame.read    = code != 1;
          frame.command = {!frame.read, 3'b000, 4'(a)};
          frame.address = 8'(b);
          frame.data    = 8'(c);
          ring_pending.push_back(frame);
        end
        6: begin
          if (end_time_ns < 0.0) begin
            end_time_ns = time_ns;
          end
        end
        // Resets and clock changes would move the reference points of the check, so a run
        // that has them is refused rather than played in part.
        default: fail($sformatf("%s line %0d: action %0d is not played by this testbench", path,
                                number, code));
      endcase
    end
    $fclose(fd);
    if (end_time_ns < 0.0) begin
      fail({"no end of run in ", path});
    end
  endtask

  // LANE WORDS
  // Word n is driven at the lane's n-th rising edge and taken at the next one, as in the
  // vectors. Words that the lane takes while its reset is asserted are ignored by the
  // specification, so they are driven X.
  int               lane_words [LANES];
  bit [LANES-1:0]   lanes_read = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_drivers
    logic [63:0] words [MAX_WORDS];
    int unsigned index = 0;

    initial begin
      int count;
      lane_sym[lane] = 'x;
      wait (case_dir != "");
      $readmemh($sformatf("%s/lane%0d.hex", case_dir, lane), words);
      count = 0;
      while (count < MAX_WORDS && !$isunknown(words[count])) begin
        count++;
      end
      lane_words[lane] = count;
      lanes_read[lane] = 1'b1;
    end

    always @(posedge lane_clk[lane]) begin
      if (files_read) begin
        if ($realtime + LANE_PERIOD < RESET_RELEASE_NS) begin
          lane_sym[lane] <= 'x;
        end else begin
          lane_sym[lane] <= words[index < lane_words[lane] ? index : lane_words[lane] - 1];
        end
        index <= index + 1;
      end
    end
  end

  // RING HOST
  // Between frames, in the ring reset and in the data byte of a read the ring input is free,
  // so it is X there. The frame flag is X only while the ring reset is asserted.
  string  fault = "";
  longint ring_cycle = 0;
  longint ring_release_cycle = -1;
  int     ring_byte = 0;
  frame_t ring_current;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_in_frame <= 1'bx;
      ring_in_data <= 'x;
    end else begin
      if (ring_release_cycle < 0) begin
        ring_release_cycle = ring_cycle - 1;
      end
      case (ring_byte)
        0: begin
          if (files_read && ring_pending.size() > 0 && ring_pending[0].time_ns <= $realtime + 1.0e-6
              && ring_cycle >= ring_release_cycle + RING_START_CYCLES) begin
            ring_current = ring_pending.pop_front();
            ring_in_frame <= 1'b1;
            ring_in_data <= ring_current.command;
            ring_byte = 1;
          end else begin
            ring_in_frame <= (fault == "frame" && ring_cycle == ring_release_cycle + 4) ? 1'bx : 1'b0;
            ring_in_data <= 'x;
          end
        end
        1: begin
          ring_in_data <= ring_current.address;
          ring_byte = 2;
        end
        2: begin
          ring_in_data <= ring_current.read ? 8'hxx : ring_current.data;
          ring_byte = 3;
        end
        default: begin
          ring_in_frame <= 1'b0;
          ring_in_data <= 'x;
          ring_byte = 0;
        end
      endcase
    end
  end

  // TOP OUTPUTS
  longint core_edges = 0;
  longint ring_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges >= WATCH_EDGE) begin
      sample("trig_strobe", $isunknown(trig_strobe));
      sample("scan_out", $isunknown(scan_out));
      if (trig_strobe === 1'b1) begin
        sample("trig_event", $isunknown(trig_event), "trig_strobe");
      end
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges >= WATCH_EDGE) begin
      sample("ring_out_frame", $isunknown(ring_out_frame));
      if (ring_out_frame === 1'b1) begin
        sample("ring_out_data", $isunknown(ring_out_data), "ring_out_frame");
      end
    end
  end

  always @(trig_strobe or scan_out) begin
    if (core_edges >= WATCH_EDGE - 1) begin
      change("trig_strobe", $isunknown(trig_strobe));
      change("scan_out", $isunknown(scan_out));
    end
  end

  always @(ring_out_frame) begin
    if (ring_edges >= WATCH_EDGE - 1) begin
      change("ring_out_frame", $isunknown(ring_out_frame));
    end
  end

  // SELF-TEST FAULTS
  // slot: the flit slot register keeps X through the reset, as if it had none.
  // frame: one X frame flag on the ring after the release, which the interface does not allow.
  // seq: the seq field of every event is X.
  initial begin : faults
    void'($value$plusargs("fault=%s", fault));
    if (fault != "") begin
      $display("NOTE fault %s", fault);
    end
    case (fault)
      "", "frame": begin
      end
      "slot": begin
        force dut.u_flit_ctrl.slot_q = 'x;
        @(posedge dut.core_reset_n);
        release dut.u_flit_ctrl.slot_q;
      end
      "seq": begin
        force dut.u_trig_seq.map_seq_q = 'x;
      end
      default: fail({"unknown fault ", fault});
    endcase
  end

  // The run means nothing if the simulator starts registers or arrays at a known value.
  initial begin : four_states
    #(RESET_ASSERT_NS / 2.0);
    if (!$isunknown(dut.u_flit_ctrl.window_q) || !$isunknown(dut.u_bank0.u_macro.memory[0])) begin
      fail("registers or bank words start known, so the run is not in four states");
    end
  end

  // END OF RUN
  task automatic finish_run();
    string names [$];
    names = '{"trig_strobe", "ring_out_frame", "scan_out", "trig_event", "ring_out_data"};
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (LANE_OUTPUTS[n]) begin
        names.push_back($sformatf("lane%0d.%s", lane, LANE_OUTPUTS[n]));
      end
    end
    foreach (names[n]) begin
      if (!files_read) begin
        break;
      end
      if (!samples.exists(names[n])) begin
        fail({names[n], " never sampled"});
      end else begin
        $display("CHECK %s: %0d samples, %0d unknown", names[n], samples[names[n]], unknowns[names[n]]);
      end
    end
    $display("SUMMARY %s, %0d control and data outputs, %0d failures", case_dir, names.size(), failures);
    if (failures > 0) begin
      $display("REASON %s", first_failure);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    read_actions();
    wait (&lanes_read);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_words[lane] == 0) begin
        fail($sformatf("no words in %s/lane%0d.hex", case_dir, lane));
      end else if (lane_words[lane] != lane_words[0]) begin
        fail($sformatf("lane%0d.hex has %0d words, lane0.hex %0d", lane, lane_words[lane], lane_words[0]));
      end
    end
    if (failures > 0) begin
      finish_run();
    end
    $display("NOTE %s: %0d lane words, %0d ring frames, end at %0.1f ns", case_dir, lane_words[0],
             ring_pending.size(), end_time_ns);
    files_read = 1'b1;
    #(end_time_ns - $realtime);
    if (ring_pending.size() > 0) begin
      fail($sformatf("%0d ring frames never sent", ring_pending.size()));
    end
    finish_run();
  end

endmodule

// Partition ports of one trg_lane, bound into every instance.
module xcheck_lane_monitor (
  input logic        core_clk,
  input logic        ring_clk,
  input logic [2:0]  lane_index,
  input logic        flit_valid,
  input logic        flit_sof,
  input logic [63:0] flit_data,
  input logic        synd_valid,
  input logic [23:0] synd_s0,
  input logic [23:0] synd_s1,
  input logic [63:0] crc_rem,
  input logic        dsk_readable,
  input logic        dsk_mark,
  input logic        dsk_read,
  input logic [1:0]  dsk_mode,
  input logic        stat_ready,
  input logic        stat_aligned,
  input logic        stat_overflow,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_frame,
  input logic        ring_out_rst_n,
  input logic [9:0]  scan_out
);

  longint core_edges = 0;
  longint ring_edges = 0;
  string  lane = "";

  // The sums are held after their strobe until the top has taken them, so they are judged in
  // the strobe's cycle only.
  always @(posedge core_clk) begin
    core_edges++;
    if (lane == "") begin
      lane = $sformatf("lane%0d.", lane_index);
    end
    if (core_edges >= xcheck_tb.WATCH_EDGE) begin
      xcheck_tb.sample({lane, "flit_valid"}, $isunknown(flit_valid));
      // Listed miss: synd_valid has no reset of its own and follows term_valid_q, so it is unknown in the first
      // edge of a power-up reset; it is printed there and judged from the next edge on.
      if (core_edges == xcheck_tb.WATCH_EDGE && $isunknown(synd_valid)) begin
        $display("LISTED %0.3f ns %ssynd_valid unknown in the first reset edge", $realtime, lane);
      end else begin
        xcheck_tb.sample({lane, "synd_valid"}, $isunknown(synd_valid));
      end
      xcheck_tb.sample({lane, "dsk_readable"}, $isunknown(dsk_readable));
      xcheck_tb.sample({lane, "dsk_mark"}, $isunknown(dsk_mark));
      xcheck_tb.sample({lane, "stat_ready"}, $isunknown(stat_ready));
      xcheck_tb.sample({lane, "stat_aligned"}, $isunknown(stat_aligned));
      xcheck_tb.sample({lane, "stat_overflow"}, $isunknown(stat_overflow));
      xcheck_tb.sample({lane, "scan_out"}, $isunknown(scan_out));
      xcheck_tb.sample({lane, "dsk_read"}, $isunknown(dsk_read));
      xcheck_tb.sample({lane, "dsk_mode"}, $isunknown(dsk_mode));
      if (flit_valid === 1'b1) begin
        xcheck_tb.sample({lane, "flit_sof"}, $isunknown(flit_sof), "flit_valid");
        xcheck_tb.sample({lane, "flit_data"}, $isunknown(flit_data), "flit_valid");
      end
      if (synd_valid === 1'b1) begin
        xcheck_tb.sample({lane, "synd_s0"}, $isunknown(synd_s0), "synd_valid");
        xcheck_tb.sample({lane, "synd_s1"}, $isunknown(synd_s1), "synd_valid");
        xcheck_tb.sample({lane, "crc_rem"}, $isunknown(crc_rem), "synd_valid");
      end
    end
  end

  // The data byte of a read is the host's don't-care until the addressed node replaces it, so a
  // hop ahead of that node may carry it X. Ring order: lanes 0 to 3, node 8, lanes 4 to 7.
  function automatic int ring_position(logic [3:0] node);
    return node == 4'd8 ? 4 : (node < 4'd4 ? int'(node) : int'(node) + 1);
  endfunction

  int         frame_byte = 0;
  logic [7:0] frame_command;
  bit         read_pending;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (lane == "") begin
      lane = $sformatf("lane%0d.", lane_index);
    end
    if (ring_edges >= xcheck_tb.WATCH_EDGE) begin
      xcheck_tb.sample({lane, "ring_out_frame"}, $isunknown(ring_out_frame));
      xcheck_tb.sample({lane, "ring_out_rst_n"}, $isunknown(ring_out_rst_n));
      if (ring_out_frame === 1'b1) begin
        frame_byte++;
        if (frame_byte == 1) begin
          frame_command = ring_out_data;
        end
        read_pending = frame_byte == 3 && frame_command[7] === 1'b0
                       && ring_position(frame_command[3:0]) > ring_position({1'b0, lane_index});
        if (!read_pending) begin
          xcheck_tb.sample({lane, "ring_out_data"}, $isunknown(ring_out_data), "ring_out_frame");
        end
      end else begin
        frame_byte = 0;
      end
    end
  end

endmodule

bind trg_lane xcheck_lane_monitor u_xcheck (.*);
