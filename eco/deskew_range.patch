--- a/rtl/trg_pkg.sv
+++ b/rtl/trg_pkg.sv
@@ -9,9 +9,10 @@
   localparam int TOP_SCAN_CHAINS   = 20;   // top: 17 core, 3 ring
   localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;
 
-  // DESKEW: the range is EB_DEPTH - 7 lane words, the window covers it in core cycles
-  localparam int DESKEW_RANGE      = EB_DEPTH - 7;
-  localparam int DESKEW_WINDOW     = (9 * DESKEW_RANGE + 7) / 8;
+  // DESKEW: the range is EB_DEPTH - 8 lane words at every clock phase. The window covers it in core cycles, and
+  // one cycle more, since each lane's mark crosses to the core on its own synchronizer.
+  localparam int DESKEW_RANGE      = EB_DEPTH - 8;
+  localparam int DESKEW_WINDOW     = (9 * DESKEW_RANGE + 15) / 8;
 
   // FLIT LAYOUT (byte offsets in a 256-byte flit)
   localparam int FLIT_TLP_BYTES    = 236;
--- a/tb/bongo_trg_tb.sv
+++ b/tb/bongo_trg_tb.sv
@@ -46,14 +46,10 @@
   real core_phase = 0.2;
   real ring_phase = 1.3;
 
-  // +lane_phase_ps adds one offset to every lane's phase, to move all lanes against the core.
-  function automatic real lane_phase_offset();
-    real offset_ps;
-    if ($value$plusargs("lane_phase_ps=%f", offset_ps)) begin
-      return offset_ps / 1000.0;
-    end
-    return 0.0;
-  endfunction
+  // Every lane's phase moves against the core by the case's lane_phase_ps (run.txt) or by
+  // +lane_phase_ps, which takes precedence. The lane clocks start once the offset is known.
+  real lane_shift_ns = 0.0;
+  bit  lane_shift_known = 1'b0;
 
   // DUT PORTS
   logic [63:0] lane_sym [LANES];
@@ -366,6 +362,7 @@
   int           header_start [int][LANES]; // the same for the flit where a straddling header starts
   int           window_first = -1;
   int           window_last = -1;
+  real          case_phase_ps = -1.0;
 
   task automatic load_run();
     string path;
@@ -420,6 +417,10 @@
         if ($sscanf(line, "%s %d %d", key, window_first, window_last) != 3) begin
           fail("vectors", $sformatf("bad throughput_window at %s line %0d", path, number));
         end
+      end else if (key == "lane_phase_ps") begin
+        if ($sscanf(line, "%s %f", key, case_phase_ps) != 2 || case_phase_ps < 0.0) begin
+          fail("vectors", $sformatf("bad lane_phase_ps at %s line %0d", path, number));
+        end
       end
     end
     $fclose(fd);
@@ -456,7 +457,8 @@
     initial begin
       real edge_time;
       real period;
-      edge_time = lane_phase[lane] + lane_phase_offset();
+      wait (lane_shift_known);
+      edge_time = lane_phase[lane] + lane_shift_ns;
       forever begin
         #(edge_time - $realtime) lane_clk[lane] = 1'b1;
         period = lane_period[lane];
@@ -1132,6 +1134,7 @@
   // MAIN
   initial begin : main
     real period_ns;
+    real phase_ps;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "";
     end
@@ -1147,13 +1150,6 @@
       finish_run("no +test=NAME given");
       wait (1'b0);
     end
-    if (lane_phase_offset() < 0.0) begin
-      finish_run("+lane_phase_ps must not be negative");
-      wait (1'b0);
-    end
-    if (lane_phase_offset() != 0.0) begin
-      $display("NOTE lane phases moved by %0.1f ps", 1000.0 * lane_phase_offset());
-    end
     case_dir = {case_dir, "/", test_name};
     $display("NOTE run %s from %s, core period %0.4f ns", test_name, case_dir, core_period);
 
@@ -1171,6 +1167,25 @@
       finish_run("vectors could not be read");
       wait (1'b0);
     end
+
+    // LANE PHASE
+    if ($value$plusargs("lane_phase_ps=%f", phase_ps)) begin
+      if (case_phase_ps >= 0.0) begin
+        $display("NOTE +lane_phase_ps=%0.1f replaces the case's %0.1f ps", phase_ps, case_phase_ps);
+      end
+    end else begin
+      phase_ps = case_phase_ps >= 0.0 ? case_phase_ps : 0.0;
+    end
+    if (phase_ps < 0.0) begin
+      finish_run("+lane_phase_ps must not be negative");
+      wait (1'b0);
+    end
+    if (phase_ps != 0.0) begin
+      $display("NOTE lane phases moved by %0.1f ps", phase_ps);
+    end
+    lane_shift_ns = phase_ps / 1000.0;
+    lane_shift_known = 1'b1;
+
     queue_ring_actions();
     $display("NOTE %0d lane words, %0d actions, %0d expected events, %0d latency references, end at %0.1f ns",
              lane_words[0].size(), actions.size(), expected.size(), latency_refs.size(), end_time_ns);
--- a/tb/bench_faults.sv
+++ b/tb/bench_faults.sv
@@ -3,6 +3,7 @@
 module bench_faults;
 
   string fault = "";
+  bit    window_held = 1'b0;
 
   // SELF-TEST FAULTS
   // overflow: lane 6 never reports an overflow.
@@ -12,6 +13,7 @@
   // ring_reset: node 4 enters a ring reset one ring edge late, and nodes 5 to 7 behind it.
   // armed: every ring node parses a frame from its own release on.
   // forward: the bytes at ring_out just after a ring reset release are changed.
+  // window: a seek holds its marks one core cycle longer before it times out, as DESKEW_WINDOW of release 1.1 did.
   initial begin : faults
     void'($value$plusargs("fault=%s", fault));
     if (fault != "") begin
@@ -68,6 +70,22 @@
           release bongo_trg_tb.ring_out_data;
         end
       end
+      "window": begin
+        // The count is set back by one just after the edge at which it reaches the window, once a seek.
+        forever begin
+          @(posedge bongo_trg_tb.core_clk);
+          #0.01;
+          if (bongo_trg_tb.dut.u_flit_ctrl.window_q == '0) begin
+            window_held = 1'b0;
+          end else if (!window_held && bongo_trg_tb.dut.u_flit_ctrl.mode_q == trg_pkg::DSK_SEEK
+                       && bongo_trg_tb.dut.u_flit_ctrl.window_q == 5'(trg_pkg::DESKEW_WINDOW)) begin
+            force bongo_trg_tb.dut.u_flit_ctrl.window_q = 5'(trg_pkg::DESKEW_WINDOW - 1);
+            #0.01;
+            release bongo_trg_tb.dut.u_flit_ctrl.window_q;
+            window_held = 1'b1;
+          end
+        end
+      end
       default: begin
         $display("ERROR unknown fault %s", fault);
         $finish(1);
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -68,6 +68,10 @@
         self.window = None
         self.link_up_after = 0
         self.latency = True
+        self.lane_phase_ps = None
+        self.beyond_request = None
+        self.beyond_slip = None
+        self.overflow_sets = []
         if lane_period_ps != 1000:
             for lane in range(LANES):
                 self.actions.append((0, LANE_PERIOD, lane, lane_period_ps, 0))
@@ -136,6 +140,17 @@
         self.actions.append((int(time_ns + length_ns), CORE_PERIOD, 0, CORE_PERIOD_PS, 0))
         self.disruption_requests.append((OVERFLOW, int(time_ns), int(length_ns), self.ring.config()))
 
+    def hunt_beyond(self, lane, symbols, lead_ns, length_ns):
+        """A reset of one lane shortly before the next ordered set reaches it, and extra symbols on the lane while
+        it hunts, so that it locks at that set further behind. Reading then restarts only at the ordered sets in
+        overflow_sets, whose seeks enter RUN before the leading lane overflows."""
+        arrival = self.now() + self.options[lane].skew / 32 * self.period
+        self.reset(lane, arrival - lead_ns, length_ns)
+        self.beyond_request = len(self.disruption_requests) - 1
+        self.wire.slip([lane], symbols)
+        self.wire.ordered_set()
+        self.beyond_slip = self.wire.items[-2]
+
     def silence(self, time_ns):
         """The earliest lane's ordered-set timeout, after which every lane hunts."""
         self.disruption_requests.append((TIMEOUT, int(time_ns), 0, self.ring.config()))
@@ -175,7 +190,11 @@
                   if not (index and entry[1] == 2 and merged[index - 1][1] == 2
                           and merged[index - 1][2].encode() == entry[2].encode())]
 
-        actions = list(self.actions)
+        # The model counts one resync a disruption, at its restart. Each seek beyond the range that overflows
+        # leaves RUN once more. A read whose value needs the counts is given as a function of them.
+        if self.overflow_sets and counters["resync"] is not None:
+            counters["resync"] += len(self.overflow_sets)
+        actions = [action[:4] + (action[4](counters),) if callable(action[4]) else action for action in self.actions]
         cursor = -(-reads_at // 4) * 4
         for name in self.final_counters:
             value = counters[name]
@@ -230,7 +249,7 @@
 
         startup = [index for index, arrival in ordered_sets if max(arrival) >= self.link_up_after][:3]
         disruptions = [timeline.Disruption("startup", restarts=startup)]
-        for domain, time_ns, length_ns, config in self.disruption_requests:
+        for request, (domain, time_ns, length_ns, config) in enumerate(self.disruption_requests):
             if domain == DOMAIN_RING:
                 continue
             release = time_ns + length_ns
@@ -259,10 +278,17 @@
             if domain == DOMAIN_CORE:
                 restarts = restarts_after(release, range(LANES))
                 disruptions.append(timeline.Disruption("core", (at_risk_first, at_risk_end), restarts, config))
+            elif request == self.beyond_request:
+                restarts = [index_of_block[item.block + 2] for item in self.overflow_sets]
+                if not restarts:
+                    raise RuntimeError(f"{self.name}: no seek beyond the range enters RUN")
+                disruptions.append(timeline.Disruption("lane", (at_risk_first, at_risk_end), restarts))
             else:
                 restarts = restarts_after(release, [domain])
                 disruptions.append(timeline.Disruption("lane", (at_risk_first, at_risk_end), restarts))
-        for slip in [item for item in self.wire.items if item.kind == "slip"]:
+
+        # slips, but not the extra symbols of a lane that hunts after its reset
+        for slip in [item for item in self.wire.items if item.kind == "slip" and item is not self.beyond_slip]:
             position = next(index for index, (flit_index, _) in enumerate(ordered_sets)
                             if flit_items[flit_index].block == slip.block + 2)
             if position + 1 >= len(ordered_sets):
@@ -324,6 +350,8 @@
             text += latency_lines(merged, flit_items, timings)
         if self.window:
             text.append("throughput_window {} {}".format(*self.window))
+        if self.lane_phase_ps is not None:
+            text.append(f"lane_phase_ps {self.lane_phase_ps:.1f}")
         (folder / "run.txt").write_text("\n".join(text) + "\n")
 
 
@@ -424,8 +452,25 @@
 TYPE_MASK = 0xFF << 88
 
 
+# DESKEW RANGE EDGE
+# The deskew sweep of release 1.2 first fails at 24.5 words, with lane 6 leading, lane 0 last and the lanes moved by
+# 118.5, 177.8 or 533.3 ps against the core (phases 2, 3 and 9 of 15). A run at the edge of the range takes this
+# layout with the latest lane exactly the range behind, at the one of these phases where the same run at 24.5 words
+# overflows.
+EDGE_LEAD = 6
+EDGE_LATEST = 0
+
+
+def check_edge(name, skews):
+    others = [skew for lane, skew in enumerate(skews) if lane not in (EDGE_LEAD, EDGE_LATEST)]
+    if not skews[EDGE_LEAD] < min(others) <= max(others) < skews[EDGE_LATEST]:
+        raise RuntimeError(f"{name}: lane {EDGE_LEAD} must lead and lane {EDGE_LATEST} come last")
+    if skews[EDGE_LATEST] - skews[EDGE_LEAD] != 32 * DESKEW_RANGE_WORDS:
+        raise RuntimeError(f"{name}: the latest lane must be the deskew range behind the leading lane")
+
+
 # RUNS
-WORKLOAD_SKEWS = [37, 837, 300, 129, 651, 212, 505, 83]
+WORKLOAD_SKEWS = [52 + 32 * DESKEW_RANGE_WORDS, 520, 315, 144, 666, 227, 52, 98]
 
 
 def configure_workload(run):
@@ -446,9 +491,9 @@
 
 
 def workload(out):
-    if max(WORKLOAD_SKEWS) - min(WORKLOAD_SKEWS) != 32 * DESKEW_RANGE_WORDS:
-        raise RuntimeError("workload: the skew must span the deskew range")
+    check_edge("workload", WORKLOAD_SKEWS)
     run = Run("workload", 11, WORKLOAD_SKEWS, seq_start=1000)
+    run.lane_phase_ps = 533.3    # phase 9
     run.wire.idle(10)
     run.wire.ordered_set()
     patterns = configure_workload(run)
@@ -1074,20 +1119,41 @@
             raise RuntimeError(f"{run.name}: lane 0 errors not corrected as planned")
 
 
-RECOVERY_SKEWS = [820, 520, 450, 610, 390, 700, 52, 480]
-LEADING_LANE = 6
+RECOVERY_SKEWS = [52 + 32 * DESKEW_RANGE_WORDS, 520, 450, 610, 390, 700, 52, 480]
+LEADING_LANE = EDGE_LEAD
 SLOW_CORE_NS = 12
 
+# BEYOND THE DESKEW RANGE
+# At the end of recovery lane 2 is reset and takes extra symbols while it hunts, so that it locks again one word beyond
+# the range behind lane 6. Its clock is 0.5 ns behind lane 6's, as lane 5's is behind lane 1's in the deskew sweep's
+# layout lead1, so their marks are written 25.5 ns apart. At that spread the sweep of release 1.2 times out where the
+# last mark is written 35 to 592 ps after a core edge, and enters RUN and overflows where it is written 627 to 829 ps
+# after one. Lane 0, the latest lane before, would write its marks 24.75 ns after lane 6's, where no seek times out.
+BEYOND_LATEST = 2
+BEYOND_SYMBOLS = RECOVERY_SKEWS[LEADING_LANE] + 32 * (DESKEW_RANGE_WORDS + 1) - RECOVERY_SKEWS[BEYOND_LATEST]
+BEYOND_RESET_LEAD_NS = 20
+BEYOND_READ_NS = 100
+
+# Each ordered set comes n flits after the one before, 2 + 4n lane words, which moves the core phase at the marks on by
+# 222 ps for an even n and back by 222 ps for an odd n. The core period of 889 ps after the slow spell takes another
+# 0.5 ps off at each flit, and the long wait before the first set lets that bring the last marks of the five sets to
+# 394, 135, 765, 506 and 692 ps after a core edge, each 64 ps or more inside the span of its outcome. A set comes at
+# least 72 flits after the one before, because the flush after a seek at this spread takes about 220 ns.
+BEYOND_SETS = [(352, "timeout"), (73, "timeout"), (73, "overflow"), (73, "timeout"), (72, "overflow")]
+
 
 def recovery(out):
-    """Recovery without a wrong flit: a lane reset with lane options, one lane overflowing and no ordered sets."""
-    if max(RECOVERY_SKEWS) - RECOVERY_SKEWS[LEADING_LANE] != 32 * (DESKEW_RANGE_WORDS - 1):
-        raise RuntimeError("recovery: the leading lane must be one word inside the deskew range")
+    """Recovery without a wrong flit: a lane reset with lane options, one lane overflowing, no ordered sets, and
+    seeks beyond the deskew range."""
+    check_edge("recovery", RECOVERY_SKEWS)
     if sorted(RECOVERY_SKEWS)[1] - RECOVERY_SKEWS[LEADING_LANE] < 32 * 10:
         raise RuntimeError("recovery: the second lane must stay ten words behind the leading lane")
+    if RECOVERY_SKEWS[BEYOND_LATEST] + BEYOND_SYMBOLS <= max(RECOVERY_SKEWS):
+        raise RuntimeError(f"recovery: lane {BEYOND_LATEST} must come last after its extra symbols")
     options = {4: {"precode": True, "invert": True}}
     run = Run("recovery", 22, RECOVERY_SKEWS, seq_start=400, lane_options=options)
     run.latency = False
+    run.lane_phase_ps = 118.5    # phase 2
     run.wire.idle(10)
     run.wire.ordered_set()
 
@@ -1137,10 +1203,43 @@
 
     run.read(RING_NODE_TOP, ring.LANE_READY, 0xFF, at=run.now())
     run.read(4, ring.LANE_CTRL, 0x07)
+
+    # lane 2 reset after the reads, and locked again one word beyond the range. Ordered sets come only where placed,
+    # each seek done and read before the next.
+    run.wire.os_interval = OS_TIMEOUT
+    quiet_until(run, traffic, run.cursor + 50)
+    run.hunt_beyond(BEYOND_LATEST, BEYOND_SYMBOLS, BEYOND_RESET_LEAD_NS, 12)
+    later = sum(outcome == "overflow" for _, outcome in BEYOND_SETS)
+    for flits, outcome in BEYOND_SETS:
+        while run.wire.since_os < flits - 2:
+            traffic.background(1)
+        while run.wire.since_os < flits:
+            run.wire.idle()
+        if run.wire.since_os != flits:
+            raise RuntimeError(f"recovery: {run.wire.since_os} flits before an ordered set placed after {flits}")
+        if run.cursor + 2 * FRAME_NS > run.now():
+            raise RuntimeError("recovery: ring reads still running at the next ordered set")
+        run.wire.ordered_set()
+        item = run.os_items()[-1]
+
+        # An overflow enters RUN, so the first flit after the set may be read before the flush, and counts a resync.
+        if outcome == "overflow":
+            run.overflow_sets.append(item)
+            later -= 1
+        at = run.os_time(item, BEYOND_LATEST) + BEYOND_SYMBOLS / 32 * run.period + BEYOND_READ_NS
+        run.read(RING_NODE_TOP, ring.COUNTERS["resync"], resync_byte(8, later), at=at)
+        run.read(RING_NODE_TOP, ring.COUNTERS["resync"] + 1, resync_byte(0, later))
+        run.read(RING_NODE_TOP, ring.TOP_STATUS, 0)
+        run.read(RING_NODE_TOP, ring.LANE_READY, 0xFF)
     run.read_counters_at_end("resync", "fail")
     return run.finish(out)
 
 
+def resync_byte(shift, later):
+    """A byte of CNT_RESYNC before the overflows of the later seeks, from the count at the end of the run."""
+    return lambda counters: ((counters["resync"] - later) >> shift) & 0xFF
+
+
 def lane_unit(out):
     """One lane for the partition testbench: the words on its pins, the blocks that it writes in order,
     and lane words at which it must or must not show aligned."""
