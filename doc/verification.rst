======================
Bongo-TRG verification
======================

The top-level testbench drives the eight lanes, the ring and the resets from
vectors that the Python reference model writes, and checks the event bus
against the model's expected events. The model is written from the
specification, and so is the testbench.

Speed grades
============

The block has two speed grades on one RTL and one layout, the
specification's 1.125 GHz (core clock 888.9 ps) and 1.2 GHz (833.3 ps)
(Bongo-TRG specification, section Speed grades). Each level has one sign-off
configuration for each grade:

============= =============================== ===============================
Level         1.125 GHz                       1.2 GHz
============= =============================== ===============================
``trg_lane``  ``signoff/trg_lane.toml``       ``signoff/trg_lane_1200.toml``
``bongo_trg`` ``signoff/bongo_trg.toml``      ``signoff/bongo_trg_1200.toml``
============= =============================== ===============================

Each of them includes its grade's locked limits, which differ only in the
core clock, and the level's layout file (``signoff/trg_lane.layout.toml``,
``signoff/bongo_trg.layout.toml``). The layout file holds what both grades
share: the layout's files, the macros, the supply feed points, the port
drivers and the budgets that do not move with the period, the clock
offsets, the crossings, scan and, in the partition, the partition
testbench. A grade's own file adds its design file (``designs/LEVEL.json``
with ``core_clk`` at 0.8889 ns, ``designs/LEVEL_1200.json`` at
0.8333 ns), both modes with ``CORE_GRADE`` set to the grade, and in the
partition the core-clock port budgets (600 and 740 ps at 1.125 GHz, 562 and
694 ps at 1.2 GHz). Both configurations of a level judge the same layout with
the same checks, and sign-off runs every bench run at the design's core
period.

The design files of both grades list the same twelve runs. At 1.2 GHz
``workload``, ``peak``, ``reset_lane``, ``recovery`` and, from release 2.1,
``pattern_rewrite`` read the cases in ``tests/cases/grade_1200``, which
``make vectors`` writes with ``model/gen_vectors.py --grade 1200``. The
other seven read ``tests/cases`` at both grades, because their cases do not
depend on the core period. ``pattern_rewrite``'s core leaves reset at
405 ns at 1.125 GHz and at 407 ns at 1.2 GHz, so that at both grades the
quiet phase of a sound seek ends two core cycles (three at 1.2 GHz) before
the first mark of the first ordered set shows. A stale mark after the
release, as mutant 8 of the partition shows (section Known gaps), then
costs that set, and the run misses its first hits; its traffic keeps its
times. A
case that changes the core clock ends at its grade's period, and the list of
runs stops on a case whose last core period action gives another period
than the design's.

``GRADE`` (1125 by default, or 1200) selects the grade of ``make bench``,
``bench-selftest``, ``bench-lane``, ``bench-lane-selftest``, ``early``,
``metrics`` and ``flat-timing``. The bench writes to ``build/bench`` and
``build/bench_1200``. ``DESKEW_GRADE`` (``GRADE`` by default) selects the
grade of the deskew sweep. ``make signoff`` runs both grades' sign-off of
each level side by side, and the metrics and flat timing at both grades. The
views carry the functional SDC of each grade, and ``make views-check`` reads
back both (Bongo-TRG integration notes, section Views).

``make ci`` ends with ``ci-1200``: the lock, the design file and the bench
of both 1.2 GHz configurations (``signoff run --only lock,design,bench``),
then, at ``GRADE=1200``, the early checks of both levels (``signoff run
--early`` on the placed partition and on the synthesized top), the testbench
self-test, the partition testbench, and the deskew testbench runs with their
self-test (section `Deskew testbench runs`_). Coverage, mutants and the
other self-tests of CI run at 1.125 GHz only. Without the deskew testbench
runs, which take about 45 s at this grade, the 1.2 GHz part (``make
ci-1200``) took 8.5 minutes on four threads in the development build, with
other runs sharing the machine.

Vectors
=======

``make vectors`` runs the model and writes one folder per run under
``tests/cases/``, and the 1.2 GHz cases of ``workload``, ``peak``,
``reset_lane``, ``recovery`` and ``pattern_rewrite`` under
``tests/cases/grade_1200/`` (generated
files, committed with their generator). A second call writes the same
bytes. Every file starts with a comment line that names
the generator (``//`` in the hex files, ``#`` in the others), with
``--grade 1200`` in the 1.2 GHz cases. All times are in
ns from the start of the run, when the testbench starts every clock and
asserts every reset. It releases all resets at 20 ns.

The model builds each run from TLPs up. It packs them into flits with
sequence numbers, DLP, CRC and check bytes, keeps a replay buffer, stripes the
flits over the lanes and adds ordered sets, scrambling, precoding, inversion
and skew as each lane is set up. Its scrambler runs the output recurrence of
the specification's polynomial, and the unit tests compare it with the
state-register form that the receive side of the model uses. Before any file
is written, every lane is decoded again by that receive side (alignment,
ordered sets, descrambling), and generation stops if a flit word does not
come back.

Where the specification leaves the timing open (the ordered set a deskew
lands on, the flits still read around a reset, the flit from which a new
configuration applies), the model plays every case and merges the results
into the flags of ``events.txt``. If an event would differ between these
cases other than by being absent, generation stops, so the traffic near such
points carries no pattern hits. The model's unit tests run with
``python3 -m pytest model/``.

``lane0.hex`` to ``lane7.hex``
   One 64-bit symbol word per line (hex, ``$readmemh``), driven on
   ``lane<i>_sym`` from the lane's first clock edge of the run, one word per
   lane clock. Lane skew, precoding, polarity, scrambling and ordered sets are
   already in the words. All eight files have the same length and cover the
   run up to its end action. Should a lane clock run past the end of its
   file, the testbench holds the last word on the pins.

``actions.txt``
   Timed actions, one per line, decimal fields:
   ``<time_ns> <code> <a> <b> <c>``.

   ==== ============================ ===============================================
   Code Action                       Fields
   ==== ============================ ===============================================
   1    ring write                   a node, b address, c data
   2    ring read and compare        a node, b address, c expected data
   3    reset pulse                  a domain (0 to 7 lane, 8 core, 9 ring),
                                     b length in ns
   4    lane clock period            a lane, b period in ps (from this time on)
   5    core clock period            b period in ps
   6    end of run                   --
   7    ring read, masked compare    a node, b address, c = 256 x mask + expected
                                     (only the bits set in the mask are compared)
   8    ring write across a release  a node, b address, c data
   9    read stall (partition bench) b length in ns
   ==== ============================ ===============================================

   The lines are in time order. A ring action starts its frame at the first
   ``ring_clk`` edge at or after its time, and never before the third edge
   after the ring reset is released. Ring actions are at least 16 ns
   (one frame and one idle cycle) apart. The reply frames of reads come back
   in the order of the reads. A reset pulse asserts the reset at its time and
   releases it after the length. Code 4 at time 0 sets the period from the
   lane's first clock edge on. A lane period equal to the core period
   rounded to whole picoseconds is taken as the core period itself, so that
   lanes and core do not drift apart over a long window (``peak``). A new
   period of any clock holds from that clock's next rising edge.

   A write across a release (code 8) starts inside a ring reset. From its
   time the host drives its three bytes over and over, with ``frame`` high,
   until the fifth ring edge after the release. No node may take it, because
   each node parses only from a frame start seen after its own release
   (Bongo-TRG specification, section Configuration ring), and whatever comes
   back of it at ``ring_out`` must be the bytes sent, unchanged. Code 9 is
   played by the partition testbench only.

``events.txt``
   Expected events in order, one per line: ``<flag> <event hex>``. Flag 0:
   must appear in this order. Flag 1: may be missing (flits around a reset, a
   lane loss or a configuration load whose timing the model does not fix).
   Flag 2: a restart point, the resync event of a deskew that can land on
   more than one ordered set. Each candidate is listed, the design shows at
   most one of them, and a skipped flag-2 line is not an error.

   The checker keeps a position in the list. For each strobe it moves forward
   over lines with flag 1 or 2 until it finds a line equal to the event, and
   fails if it has to pass a flag-0 line. At the end of the run no flag-0
   line may be left. The strobe is judged from the third core edge of the
   run on, because the registers start at random values before the reset has
   acted. Comment lines (``#``) come before the first event. A
   comment line of the form ``# ignore <field>`` names an event field (as in
   the specification's event table) that is not compared in that run. The
   model lists restart candidates rather than ignore fields wherever it can.

``run.txt``
   Figures for the testbench, one item per line:

   ``latency_ref <seq> <time_ns>``
      for each flit that carries a trigger, its sequence number and the time
      at which its first symbol reaches the latest lane's pins. The time is
      the lane word index times the lane period, without the lane clock's
      start phase.
   ``flit_start <seq> <w0> ... <w7>``
      follows each ``latency_ref`` line and gives the index of the lane word
      that holds the flit's first symbol, for lanes 0 to 7, so that the
      testbench can add each lane's own clock phase.
   ``header_start <seq> <w0> ... <w7>``
      follows the ``flit_start`` line of a flit whose word 0 fires on a
      header that starts in the flit sent just before it, and gives the lane
      words that hold that earlier flit's first symbol. Ordered sets between
      the two flits are not counted, so every word index moves later by their
      words (two for each ordered set).
   ``throughput_window <first_seq> <last_seq>``
      (peak run) the 64 back-to-back flits of the measurement, in link order,
      with no ordered set between them. Each of them raises one trigger event
      in its word 3.

   Every trigger is measured from the flit that carries its event, a
   straddling header's included (Bongo-TRG specification, section Latency).
   The ``header_start`` line serves only the second figure, in which the
   trigger event in word 0 of that flit is counted from the earlier flit and
   every other event from its own. A header that a replayed flit completes
   gets no ``header_start`` line, because the flits between the two are not
   ordered sets.

   A sequence number appears in at most one ``latency_ref`` line. Flits that
   share a sequence number and carry a trigger each (a replay, or an idle
   flit after a payload flit) are left out. The ``sequence`` run has no
   ``latency_ref`` lines, because its headers fire in nearly every word.

Runs
====

Every run releases all resets at 20 ns, writes its configuration over the ring
from 64 ns (``sequence`` after its ring reset) and then plays the vectors.
Unless a run says otherwise, the lanes run at 1 ns with an ordered set after
every 32 flits. The background traffic is random TLPs of four DWs or more that
hit no enabled pattern, so every trigger comes from a TLP or DLLP placed on
purpose and no background word holds more than four headers. Every run ends
within 2.3 us of simulated time, except ``reset_core`` (3.1 us), ``sequence``
(3.7 us) and ``recovery`` (7.9 us, 8.9 us at 1.2 GHz). The testbench samples
``ring_out`` at every ring edge after the power-on release. From the second ring edge of a later ring
reset on, ``ring_out_frame`` must be low, because every node enters reset when
``ring_rst_n`` falls (Bongo-TRG specification, section Resets). The testbench
prints ``BENCH PASS`` or ``BENCH FAIL`` last, and has a watchdog.

``workload``
   Line rate, lane skew across the whole deskew range (24 words, 768 symbols
   between lanes 6 and 0) at the sweep's worst phase: lanes at 1.0 ns moved
   by 533.3 ps at 1.125 GHz, lanes at 1.005 ns, the slow end of spread
   spectrum, moved by 0.0 ps at 1.2 GHz (section Deskew sweep). A
   three-stage sequence with timeouts of 24 and
   40 flits whose last stage takes a TLP or a DLLP. The triggers come from
   stages in one word and in three flits, a last header across words 1 and 2,
   across words 2 and 3 and across two flits, a DLLP after word-3 headers,
   nine triggered flits back to back, both timeouts and a 1024 DW payload.
   Every trigger has a latency reference. The run prints
   ``FIGURE latency_cycles``, which must not exceed 34, and
   ``FIGURE latency_cycles_header_start``, which has no limit.
``peak``
   Lanes at the core period (889 ps, 833 ps at 1.2 GHz) and a burst of 68
   payload flits without ordered sets, each firing on its DLLP in word 3. The
   run prints ``FIGURE cycles_per_flit`` over 64 of them. After the burst a
   40 ns core reset ends 20 ns before the next ordered set reaches the
   earliest lane. With the lanes at the core rate a buffer shows empty only
   across an ordered set, so the flush ends between that set's marks, the
   seek's quiet phase drops them in one flush cycle and the deskew comes at
   the following set, which the model expects. A controller that waits for a
   full drain after a drop never deskews here (the mutant ``dropping_q`` stuck
   at 0 fails the run at both grades).
``fec_crc``
   One byte error in each codeword (TLP, DLP, CRC and check bytes among
   them), an uncorrectable codeword, errors that leave every syndrome at zero
   so that only the CRC fails, and two errors located as one. Each failing
   flit holds DW 2 of a header that starts in the flit before it, and is
   followed by two more flits and a go-back-N replay. Checked are the
   ``corrected`` and ``flit_fail`` flags, the trigger of that header at the
   replay, and the fail, corrected and skip counters.
``reset_lane``
   A 12 ns reset of lane 5, the latest lane, while every flit continues a
   TLP until six flits after the second ordered set, then a 10 ns reset of
   lane 7 while lane 0 runs ten words ahead. No flit may fail, the matches
   resume only from a flit that starts at a TLP boundary, both lanes report
   ``aligned`` again, and the resync counter reads 2. At 1.2 GHz the flush
   after a lane reset can end before the reset lane's first mark is popped.
   The first seek then holds that mark alone until its window ends, times
   out, and the deskew restarts one ordered set later. The 1.2 GHz case
   therefore allows one restart more after each lane reset.
``reset_core``
   A failed flit and a second commit (request toggle back at its reset
   level), then a 360 ns core reset in mid-traffic, and after a third
   commit the same core reset again. Inside each reset ``STATUS`` of
   node 8 reads 0x01 (busy), a write of 0x33 to ``0x05`` is
   dropped and the register still reads 0x00, ``STATUS`` reads 0x03, and
   after ``write_dropped`` is cleared a commit is dropped and sets it again.
   After the release and the reload ``STATUS`` reads 0x02 (busy clear,
   ``write_dropped`` still set) and 0x00 once it is cleared. The counters
   read 0 from the first ring cycle after the release, the first event has
   ``resync``, and both patterns of the staging registers match again.
   Release 2.1's RTL fails the run after the even number of commits
   (``STATUS`` reads 0x00 where 0x01 is expected).
``reset_ring``
   Second commits of node 8 and lane 2 and a third of lane 2, so that its
   request toggle is set when a 40 ns ring reset falls in mid-traffic, while a
   read frame passes the last two ring nodes. The release is timed so that
   lane 2's ordered set is decoded as the lane leaves its ring-reset branch
   (a window of one ring cycle, found by simulation on this RTL). A pattern
   write in the first legal ring cycle after the release is taken and read
   back, CplD no longer triggers, lane 2 reads its reset value, its
   ``LANE_CTRL`` write and commit in the next frames are taken with
   ``write_dropped`` clear, and ``STATUS`` reads 0x04 (aligned only) 260 ns
   after the release. A lane node whose down register takes the reset's
   inverse fails the run at both grades.
``lane_loss``
   Lane 3 takes 11 extra symbols before an ordered set, relocks on it and
   recovers. The flits around the loss may be missing, the deskew restarts
   once and no flit fails. The first ordered set comes late (at 96 ns), so
   that lane 0 reads ``STATUS`` 0 (not aligned) and ``LANE_ID`` 0 before it.
``pattern_rewrite``
   A commit of node 8 just before a core reset that lasts until the lanes
   are aligned, answered by the reload after it. Inside the reset a write
   to an unused address (``0x39``) is ignored and leaves ``write_dropped``
   clear, and pattern writes and a commit are dropped and set it. Then two
   patterns are rewritten byte by byte in mid-traffic and committed, and
   lane 2 is committed while aligned. Checked are ``busy`` and
   ``write_dropped``, the dropped writes, the old pattern set up to the load
   and the new one after it, and lane 2 busy until its next ordered set.
   The first section has one commit before the reset, so release 2.1's RTL
   passes it too; ``reset_core`` tells the two apart.
``headers``
   Five and six headers in one word (the first of six starting in the word or
   flit before, or six starts of which the sixth belongs to the next word),
   hits in the wrong order, two triggers in one word, five triggers in word 3
   from four headers and the DLLP, and a DLLP trigger on an idle flit.
   Checked are ``hdr_over``, its counter, ``trig_count``, ``first_slot`` and
   one sequencer step per header in link order.
``precode``
   Precoding on lanes 1, 3, 4 and 6, inversion on lanes 2, 3, 5 and 7, and
   lane 0 unscrambled with ``descramble`` cleared, set by a broadcast write
   and per-lane writes. Every lane aligns (``LANE_READY`` reads 0xFF) and
   CplD triggers.
``sequence``
   The ring is held in reset from 24 ns to 300 ns while the link comes up, so
   the lanes start on their reset options and the first deskew shows only its
   ``resync`` event. A broadcast write of 0x07 to ``LANE_CTRL`` is driven
   across the release, its command at the second ring edge after it, and
   ``LANE_CTRL`` of lanes 0 and 7 then reads 0x02. Lane 2 locks at symbol
   offset 18. A four-stage sequence
   follows (CplD, Cpl, MRd32, then a whole header with all 96 mask bits set)
   with a state-3 timeout of 16 flits. It fires when the last header follows
   the third within the timeout (10 background flits between them), and not
   when it follows after 20. Then pattern 0 is set to compare nothing, so
   every header fires, and 64 flits of NOPs, three-DW headers and short TLPs
   move header starts and TLP ends over every DW of a word. Each of these
   flits has one corrected byte of lane 0 in each codeword, in a random word.
   Meanwhile every pattern and sequencer register is read back, and the unused
   addresses ``0x39`` and ``0x7F``, written before, read 0. Lane 0 takes writes
   of 0xFF to its unused addresses ``0x04``, ``0x7F`` and ``0xFF``, and these
   addresses, its ``COMMIT`` and address ``0xFF`` of lane 6 then read 0 while
   ``LANE_CTRL`` holds its reset value (0x02). Checked are the events of every
   word, the ring reads and the fail, corrected and header overflow counters.
``recovery``
   Lane 6 runs 24 words ahead of the latest lane, the whole deskew range, at
   the sweep's worst phase (lanes at 1.0 ns moved by 118.5 ps at 1.125 GHz,
   lanes at 1.005 ns moved by 714.3 ps at 1.2 GHz), and lane 4 is precoded and
   inverted (``LANE_CTRL`` 0x07) by two commits, so that its request toggle is
   back at its reset level. Three disturbances follow in mid-traffic, each of
   which costs a deskew and never a wrong flit. A 12 ns reset of lane 4, after
   which the lane must reload its options from the staging register to
   realign. A 12 ns spell of the core clock at 4 ns, in which lane 6 overflows
   alone: the spell reads 9 words fewer than the lanes write, and the next
   lane is ten words behind lane 6, so it has ten words more room. Then no
   ordered set for longer than ``OS_TIMEOUT`` blocks, after which every lane
   hunts and the link restarts at the ordered sets that follow. Every flit
   from 60 ns before the slow spell to 150 ns after it fires, and every third
   flit from 100 ns before the timeout to 150 ns after it, so a flit that is
   read although the flush should have dropped it shows as an unexpected
   event. Checked are the events, ``LANE_READY`` (0xFF), and lane 4's
   ``STATUS`` and ``LANE_CTRL``. Then lane 2 is reset and
   takes 402 extra symbols while it hunts, so that it locks again 25 words
   behind lane 6, one word beyond the range, with the marks written 25.5 ns
   apart (25.625 ns with the lanes at 1.005 ns). Ordered sets come only where
   placed, and the seeks that follow land where the deskew sweep of the
   grade gives a fixed outcome:

   ========= ==== =========================== ============================= ===========
   Grade     Sets Outcome                     Last mark after a core edge   Resync
                                                                            counter
   ========= ==== =========================== ============================= ===========
   1.125 GHz 2    the first seek enters RUN   any, no phase gives another   4 at both
                  and holds it, and the       outcome                       sets
                  second set passes in RUN
   1.2 GHz   5    every seek times out        279 to 311 ps, each 277 ps or 4 at every
                                              more inside the span of 2 to  set
                                              622 ps that times out
   ========= ==== =========================== ============================= ===========

   100 ns after each set the ring reads the resync counter, ``STATUS`` of
   node 8 (0x04, ``running``, at 1.125 GHz, 0x00 at 1.2 GHz) and
   ``LANE_READY`` (0xFF). The counter stays at 4, one for each of the three
   disturbances and one for lane 2's reset, since no seek leaves RUN at
   1.125 GHz and none enters it at 1.2 GHz. The only event allowed is the resync event of the deskew at
   1.125 GHz, so a flit read from a misaligned buffer fails the run. The run
   has no latency references.

Latency figures
---------------

The testbench measures every trigger event in two ways. ``latency_cycles``
counts from the flit that completes the matched fields, as the limit of 34
core cycles does. ``latency_cycles_header_start`` counts a straddling header
from the flit where it starts, and is the same figure for every other event.
The table gives both from the simulator (``make bench`` runs ``workload`` and
``headers``, seed 1, core period 0.8889 ns) on the frozen RTL with the
vectors that first carry ``header_start`` lines. The sign-off bench runs of
the partition on the same sources (Verilator) print the same figures. Its
other runs have no ``header_start`` line and print 30 or 31 for both, except
``sequence``, which has no latency reference.

======== ==================================== ====================================
Run      ``latency_cycles``                   ``latency_cycles_header_start``
======== ==================================== ====================================
workload 32, ``seq`` 136, a trigger in word 3 33, ``seq`` 141, a header from DW 57
                                              of the flit before
headers  31, ``seq`` 204, five triggers in    33, ``seq`` 117, a header from the
         word 3                               flit before
======== ==================================== ====================================

Under the specified reading the straddling headers are no longer the worst
events. Neither figure includes the lost synchronizer edge (Clocking, latency
and power, section Latency).

On release 2.0's sources all 12 runs pass at both grades with the locked
testbench (run 38). The largest ``latency_cycles`` is 31 at 1.125 GHz. At
1.2 GHz ``workload`` prints 32, and ``reset_lane`` prints the largest, 33.
``peak`` gives 4.000 cycles a flit at both grades. The limits, 34 cycles and
4.0 cycles a flit, are the same at both grades (Bongo-TRG specification,
section Speed grades). On the current RTL all twelve runs pass at both
grades (``make bench`` and ``make bench GRADE=1200``); release 2.3's
figures are those of its sign-off run, run 59: a latency of 31 cycles
at 1.125 GHz and 32 at 1.2 GHz (33 and 34 counted from a straddling
header's start), and 4.000 cycles a flit.

The review cases of the descrambler plan (Design review) are covered as
follows.

====== ======================= ==================================================
Case   Runs                    Stimulus
====== ======================= ==================================================
S1     every run, ``precode``  lane data scrambled by the model's own
                               transmitter; lane 0 of ``precode`` unscrambled
S2     ``reset_lane``,         lane 7 reset with lane 0 ten words ahead; every
       ``workload``            deskew of ``workload`` across 24 words of skew
S3     ``fec_crc``,            replay after each failed flit; flits that
       ``reset_lane``          continue a TLP after the deskew of lane 5
S4     ``headers``             several hits in one word, in and out of order
S5     ``reset_core``,         core resets after two and after three commits,
       ``reset_ring``          with ring accesses to node 8 inside them; ring
                               reset after two commits of node 8 and lane 2
S6     ``pattern_rewrite``     commit before a core reset, writes and commits
                               dropped inside it, writes and commits while
                               busy, commit to an aligned lane
====== ======================= ==================================================

Partition testbench
===================

The top leaves ``stat_overflow`` open, takes ``synd_s0``, ``synd_s1`` and
``crc_rem`` only with their strobe, and flushes whatever a lane writes while
it is not ready, so some faults of the partition never reach the event bus.
``make bench-lane`` runs ``trg_lane`` alone on the words of one lane
(``tests/cases/lane_unit``, lane index 2, 6.2 us), and sign-off runs the same
testbench (``tb/trg_lane_tb.sv``) as an extra bench of the partition at both
grades (``signoff/trg_lane.layout.toml``). The testbench stands in for the
top's deskew controller with this lane alone: FLUSH until the lane is ready
and its buffer has been empty, SEEK until the mark is at the head, then RUN
with a read of every readable word. The lane clock runs at 1 ns, the core
clock at the period of the grade's partition design file (0.8889 ns, or 0.8333
ns with ``GRADE=1200``) and the ring clock at 4 ns, with the ring idle.

The model writes the lane's words (``lane.hex``), the blocks that its own
receive side decodes from them (``blocks.txt``, with ``sof`` and ``mark``),
the actions (``actions.txt``) and the lane words at which the lane must or
must not be aligned or must hold no word (``run.txt``). The run has a 60 ns
stall of the reads in RUN, a 12 ns lane reset and a stretch of about 4,300
blocks without an ordered set.

========= ================================================== =========================
Check     Rule                                               Specification, section
========= ================================================== =========================
word      after each deskew the words read are the lane's    Alignment and ordered
          blocks in order from a marked one, with ``sof``    sets
          on word 0 of every flit
sums      at each ``synd_valid``, ``synd_s0``, ``synd_s1``   FEC, CRC
          and ``crc_rem`` equal T0, T1 and L of the four
          words just read, in codeword order
hold      the three sums keep their value between strobes,   Flit store and read
          also through the lane reset
overflow  ``stat_overflow`` is low unless a word can have    Elastic buffer and deskew
          been dropped since the last FLUSH, and
          ``stat_ready`` is low with it; both show the
          overflow at the end of the stall
aligned   low when the first ordered set arrives and high    Alignment and ordered
          32 blocks later; high 16 blocks before             sets
          ``OS_TIMEOUT`` blocks without an ordered set and
          low 32 blocks after them
hunt      ``dsk_readable`` low from 32 lane words after the  Alignment and ordered
          power-on release, 16 after the lane reset and 64   sets
          after the timeout, until two words before the
          next ordered set
========= ================================================== =========================

The run passes with 4 deskews, 4,943 words read, 1,233 sums checked, five
aligned checks and 315 core edges in HUNT, in about 1 s in the simulator
(``make bench-lane`` at commit 95c6d28) and 0.2 s in Verilator (run 28). ``make bench-lane-selftest`` runs it with ``+corrupt``,
which expects every word and every ``synd_s1`` one bit off, the other
``stat_overflow`` level after the stall, the other aligned level at each
check and a word in the buffer while the lane hunts, and each of the six
checks must fail. Sign-off does not count an extra bench at a release
(``signoff help function``), so a release run judges the partition's
mutants on the top-level runs alone (section Known gaps).

The ``hold`` rule covers a lane reset that lands on the core edge at which
the partition takes a flit's last word (Bongo-TRG design review, row G6).
``synd_valid`` and the sums' registers in ``lane_accum`` both load from the
registers of the flit's last word and from nothing else, so at any edge the
reset lets both through or neither. The run meets that edge at 1.2 GHz
only; it passes at both grades on the current RTL. Zero-delay simulation
cannot show a reset that reaches two registers at different edges, so
``make check-reset-paths`` holds the structure instead (section `Reset and
load paths`_).

Testbench self-test
===================

``make bench-selftest`` plants one fault at a time beside the top-level
testbench and requires the run given to fail for the reason given. The
faults stand in ``tb/bench_faults.sv``, a second top that only this target
compiles, because it forces signals inside the design, which the sign-off
bench may not do.

========== ============ ==================================================
Fault      Run          Fails because
========== ============ ==================================================
overflow   recovery     lane 6 never reports an overflow, so flits after
                        the overflow are read (unexpected event)
reload     recovery     lane node 4 never holds for its reload, so the
                        lane keeps its reset options and never realigns
                        (``STATUS`` of lane 4 reads 0)
timeout    recovery     no aligner returns to HUNT, so flits after the
                        timeout are read (unexpected event)
ring_reset reset_ring   node 4 enters the ring reset one edge late, and
                        ``ring_out_frame`` is high at the second edge
armed      sequence     every node parses from its release on, and lane 0
                        takes the write across the release (``LANE_CTRL``
                        reads 0x07)
forward    sequence     the bytes at ``ring_out`` after the release are
                        changed, and the write across it comes back as
                        0xA5
window     recovery     at 1.2 GHz only: the deskew window lasts one core
                        cycle longer, as release 1.1's did, so a seek one
                        word beyond the range, which times out without the
                        fault, enters RUN, and its resync event comes
                        after the last expected one
========== ============ ==================================================

The target runs at the grade that ``GRADE`` selects, on that grade's design
file and cases, and passes at both grades. The first six faults fail their
runs at both grades. The first six runs took 20 s on 4 threads at commit
95c6d28 (run 28).

The ``window`` fault changes only a seek whose last mark shows in the cycle
after the window. At 1.2 GHz each seek of ``recovery`` one word beyond the
range is such a seek, and with the fault every other run passes, so only
that part of ``recovery`` catches it. At 1.125 GHz the marks of those seeks
are 25.5 ns apart and the window of 30 cycles lasts 26.7 ns, so the first
of them enters RUN and holds it with or without the fault. No run at
1.125 GHz has a seek that the fault changes, and the fault is planted at
1.2 GHz only. To catch it at 1.125 GHz a seek would have to be 2.5 to 3
words beyond the range (section Known gaps).

The target also lists the runs of the grade's design file on the other
grade's cases, and the list must stop at a case whose last core period
action gives another period than the design's. Both self-tests are part of
``make ci`` at 1.125 GHz, and the testbench self-test at 1.2 GHz too
(section Speed grades).

Deskew testbench runs
=====================

``make bench-deskew`` runs the top-level testbench outside sign-off on the
cases that ``model/deskew_cases.py`` writes into
``tests/cases/deskew_interval`` (``make deskew-vectors``; one set serves
both grades), at the core period of the grade's design file (``GRADE``).
Sign-off takes at most twelve bench runs, and the twelve above fill them, so
these runs stand apart. ``make ci`` runs them and their self-test at both
grades.

========================= ===================================================
Runs                      Stimulus and rule
========================= ===================================================
14 interval runs,         one lane late by 6 to 24 words and an ordered set
``os<F>_lane<k>_<W>w``    after a fixed number of flits, 14 to 62, with two
                          runs at 14 flits and 24 words; the first deskew
                          must come at the second ordered set after the
                          reset, and every flit from then on must raise its
                          event
``first_flit_latency``,   lanes at 1.005 ns, skews up to 20 words, an ordered
at its own lane phase     set after 14 to 40 flits at random, every DLLP
and at 500 ps             fires, and five lane resets in mid-traffic, each
                          followed by a new deskew; every trigger, the first
                          flit of each deskew included, must come within 33
                          core cycles
``short_os10_lane0_18w``, ordered sets after 10 and 8 flits, below the
``short_os8_lane0_12w``   interval that the link must keep, with lane 0 18
                          and 12 words late; every event of the model is
                          optional, and any other event fails the run, a
                          failed flit's among them, as does a ``CNT_FAIL``
                          or ``CNT_RESYNC`` other than 0 at the end
========================= ===================================================

The bound of 33 cycles is the limit of 34 less the lost synchronizer edge,
which the derivation counts and simulation never shows (Clocking, latency
and power, section Latency). The testbench finds the first flit of each
deskew by the ``resync`` flag of its word-0 event, prints one ``NOTE`` per
deskew and the figures ``latency_cycles_deskew_word0``,
``latency_cycles_deskew_first`` and ``latency_cycles_steady`` when the
case's ``run.txt`` has a ``deskew_latency`` line. Every case but the short
ones has it, and ``make bench-deskew`` fails a run of such a case that does
not print them. Every run passes at both grades on the current RTL, and the
short runs read no flit. The figures over ten lane phases are in Clocking,
latency and power, section Measured figures. ``make bench-deskew`` took 17 s
at 1.125 GHz and 22 s at 1.2 GHz in the development build.

``make bench-deskew-selftest`` builds the RTL with ``flit_ctrl.sv`` of
release 2.1 (commit 77ea1e6, taken from git) and the deskew monitor beside
the testbench, which counts the seeks that time out, and each run of the
grade's list must fail for its reason. Eight interval runs at each grade
fail on their events, because that deskew comes late or never,
``first_flit_latency`` fails at 1.2 GHz on a first flit at 34 cycles, and
``short_os8_lane0_12w`` fails at both grades on a failed flit's event,
because release 2.1 joins its lanes one interval apart. Release 2.1's first
flits stay within 33 cycles at 1.125 GHz (up to 32.90), so
``first_flit_latency`` is not listed there. A copy of ``first_flit_latency``
without its ``latency_ref`` lines must fail for the missing reference, and
one without its ``deskew_latency`` line for the missing figures. The
self-test took 14 s at 1.125 GHz and 22 s at 1.2 GHz.

What these runs do not show is listed in section `Known gaps`_.

Elastic buffer unit test
========================

``make unit-eb`` runs a unit testbench of ``lane_eb`` alone at depths 16, 24
and 32. The lane clock runs at 1 ns and the core clock at 0.8889 ns. The
reads stop for stretches that stay clear of a full buffer and then run until
the buffer is empty, over 3,000 words, so the pointers wrap about 50 times
at every depth. Each word is numbered in its data and carries the parity as
``sof``, so a lost, repeated or reordered word fails the run. The testbench
checks that every step of either pointer changes one bit of its Gray code,
from the first cycle after reset on, and that both pointers wrapped at
least twice. At the end the reads stop for good and the overflow flag must rise. A
run with ``+corrupt`` expects every word one higher and every code with its
lowest bit inverted, and the target requires each of the three checks to
fail in it. The checks were assertions inside ``lane_eb`` at first. The
top's gate-level runs start from random states, where those assertions fired
before the reset had acted, so they moved into this testbench.

Deskew sweep
============

``make deskew-sweep`` measures the deskew range on the RTL at one speed
grade, ``DESKEW_GRADE`` (1125 or 1200, ``GRADE`` by default). The grade's
design file sets the core period of the simulation, the cases end their slow
spell at the grade's period, and the results go to ``build/deskew_sweep``
and ``build/deskew_sweep_1200``. ``DESKEW_RTL`` names the sources (``rtl``
by default). The model writes 100 short cases: the leading lane's skew ahead
of the latest lane from two words inside to four words beyond the range (22
to 28 words) in steps of a quarter word, two lane layouts (lane 6 ahead of
lane 0, lane 1 ahead of lane 5) and lane clocks at 1,000 and 1,005 ps (the
slow end of spread spectrum). Each case runs at several phases of the lane
clocks against the core clock (``+lane_phase_ps``), spread over one core
period: 15 at 1.125 GHz, 7.4 ps apart over the 111 ps pattern that nine core
and eight lane cycles repeat, and 21 at 1.2 GHz, 7.9 ps apart over the
166.7 ps pattern that six core and five lane cycles repeat. The lane edges
fall at 8 phases of the core clock at 1.125 GHz and at 5 at 1.2 GHz, and the
phase count shares no factor with these, so no two offsets give the same
phase. Each run has three deskews: after reset, after a lane reset and after
the slow spell of ``recovery``. A monitor (``tb/deskew_monitor.sv``,
compiled only into the sweep) judges each deskew as deskewed, timed out or
overflowed, counts reads from a misaligned buffer, and prints one line per
deskew, which the driver (``scripts/deskew_sweep.py``) reads. A run whose
lines cannot be read fails the target; a timeout or an overflow is a result.
The controller drops the marks that a seek sees in its quiet phase with a
one-cycle flush, and the monitor ends such a seek as interrupted, with the
exit ``other``. The driver skips it, as it skips a retry after a missed
mark, and judges the next seek; a condition whose every seek ended there
cannot be read. ``make deskew-sweep-selftest`` makes the driver fail on a
log with a condition's lines removed, with a garbled verdict, cut before its
end, with every seek of one condition ended in the quiet phase and without
vectors, on cases whose grade line gives another core period than the
design's, on cases without a grade line and on a phase count that puts two
offsets at one phase, and counts misaligned reads with lane 6's overflow
flag held low. ``make deskew-trace`` runs one case with a trace of every core
and lane edge (``tb/deskew_trace.sv``) at the sweep's grade.

Run 48 swept the current RTL, with the window and the quiet phase of 30 core
cycles, at both grades:

=========================== ======================== ========================
Figure                      1.125 GHz                1.2 GHz
=========================== ======================== ========================
Runs                        1,500 at 15 phases       2,100 at 21 phases
Every case deskews up to    25.25 words (layout      24.5 words (layout lead6
                            lead1 25.5)              25.25)
First overflow              25.5 words               none up to 28 words
First timeout               26.5 words               24.75 words
Every seek times out from   27.75 words              26.5 words
Misaligned reads            none                     none
=========================== ======================== ========================

Every run was read. The outcomes by skew are tabled in the Bongo-TRG
specification, section Deskew range. The range of 24 words holds at
both grades at every phase that the sweep reaches.

The runs at the edge of the range, ``workload`` and ``recovery``, take the
layout lead6 with the latest lane exactly 24 words behind, and each grade's
worst phase from its sweep:

* 1.125 GHz, lanes at 1.0 ns: lead6 deskews up to 25.25 words at all 15
  phases and first overflows at 25.5 words, at three or four of them for
  each kind of deskew. ``workload``'s 533.3 ps is among the phases of the
  deskew after reset, and ``recovery``'s 118.5 ps among those after the lane
  reset and after the slow spell, so each run takes a phase at which its
  layout overflows first, 1.5 words beyond its own skew (section Known
  gaps).
* 1.2 GHz, lanes at 1.005 ns: no case overflows, and lead6 deskews up to
  25.25 words at all 21 phases, so a quarter word more does not tell one
  phase from another. Each run takes the phase at which its deskews leave
  the least time before the last mark would show in the cycle after the
  window, about 1.13 ns: ``workload`` 0.0 ps and ``recovery`` 714.3 ps (its
  deskew after the lane reset).

One word beyond the range, with the latest lane's clock 0.5 ns behind the
leading lane's as in layout lead1, each grade gives one outcome by where the
last mark is written after a core edge. At 1.125 GHz the window (26.7 ns)
outlasts the 25.5 ns between the marks, and the first read comes early
enough that the leading lane does not overflow, so every seek enters RUN and
holds it. At 1.2 GHz the window (25.0 ns) ends first, and a seek times out where
the last mark is written 2 to 622 ps after a core edge, and enters RUN
without overflow from 630 to 832 ps. These spans come from the sweep's case
lead1 at 25 words at 45 lane phases at 1.125 GHz and 63 at 1.2 GHz (run 48),
and ``recovery`` places its seeks beyond the range inside them (section
Runs).

The sweep runs the RTL only, in which the pointer crossings take no time,
with two lane layouts whose lanes keep fixed phases against each other and
ordered sets 32 flits apart.

Run 48 also swept the interval between ordered sets, which the
specification's condition of 14 flits rests on (Bongo-TRG specification,
section Ordered-set interval). Its 768 runs took the testbench and the
deskew monitor on cases made with the deskew testbench's model, with lane 0 late
by 6, 12, 18, 24, 26 and 28 words, 9 to 16 flits between ordered sets,
lanes at 1.0 and 1.005 ns, lane phases of 0, 250, 500 and 750 ps, and both
grades. Each run is judged by the ordered set of its first deskew (the
second, a later one, or none within about 12 sets) and by its failed flits
and misaligned reads. The cases and the script that drives them stay
outside the project, so the sweep is not a make target.

Four-state run after reset
==========================

``make xcheck`` runs the top's RTL with the bank model in four states, with no
start value, so every register and bank word starts at X (the testbench fails
if one starts known). The resets start at X, are asserted at 10 ps and are
released at 20 ns. The lane words and ring frames are those of ``workload``,
and the inputs that the interface lets float are driven X: ``scan_in``
throughout, lane words taken while their lane is in reset, ``ring_in_data``
between frames, during ring reset and in the data byte of a read, and
``ring_in_frame`` during ring reset.

A monitor bound into each partition and one at the top sample every output
at each edge of its clock from the second edge of the run on:

=================== =============================== ===============================
Level               Never X or Z                    Known while its valid is high
=================== =============================== ===============================
``bongo_trg``       ``trig_strobe``,                ``trig_event`` (``trig_strobe``),
                    ``ring_out_frame``,             ``ring_out_data``
                    ``scan_out``                    (``ring_out_frame``)
``trg_lane``        ``flit_valid``, ``synd_valid``, ``flit_sof``, ``flit_data``
                    ``dsk_readable``, ``dsk_mark``, (``flit_valid``); ``synd_s0``,
                    ``stat_*``, ``ring_out_frame``, ``synd_s1``, ``crc_rem``
                    ``ring_out_rst_n``,             (``synd_valid``);
                    ``scan_out``, and the top's     ``ring_out_data``
                    ``dsk_read`` and ``dsk_mode``   (``ring_out_frame``)
=================== =============================== ===============================

The run passes with 149 outputs and no unknown sample (about 2 s). The
control outputs are known through reset and from the first cycle after its
release. ``make xcheck-selftest`` must fail on each of three faults, each on
its own output: the flit slot register held X until the core reset is
synchronized (``trig_strobe``), one X frame flag from the host after the
release (``ring_out_frame`` at every hop), and X sequence fields
(``trig_event``); and on a missing vector folder.

Limits of this run: RTL simulation takes the else branch of an ``if`` or the
default of a ``case`` on X, so an X can vanish here that would spread in
gates. The run shows one such case: the word that lane 0 takes in the last
reset cycle is still in the aligner's search window one lane cycle after the
release, so the search hits and the block registers behind it are X for one
lane cycle, and the write pointer stays known only by the else branch. In
hardware the word is a real symbol, which can at worst give one search hit
on a stale word against the specification's rule that symbols during reset
are ignored. A lost reset of the sequencer state or the deskew mode would not
show, since both recover from X by themselves. Gate-level four-state runs, X
on lane inputs after the release and partitions leaving reset at different
times were not run.

Reset and load paths
====================

A reset falls asynchronously, so where several registers must agree at a
reset, zero-delay simulation cannot show one of them seeing it an edge
before the others. ``make check-reset-paths`` reads both synthesized
netlists (``trg_lane`` and ``bongo_trg``) and holds 14 rules of
``constraints/reset_paths.txt`` against them. Each rule names endpoint pins,
traces their combinational fan-in through every cell but registers (with
the pin directions of the cells' Liberty files), and lists the sources
that must, or must not, be found, each with its reason from the
specification:

================= ========= ==================================================
Group             Rules     What must hold
================= ========= ==================================================
partition sums    2         ``synd_valid`` and the output registers' clock
                            gate load from ``term_valid_q`` and
                            ``term_last_q`` alone, with no reset synchronizer
                            or reset port in either cone
event bus         2         no ``trig_event`` bit has the core reset in its
                            cone, and ``trig_strobe`` has it
node 8 ring reset 7         ``stop_q`` is fed by the node's reset
                            synchronizer alone, ``clear_q`` by ``stop_q``,
                            ``down_q`` by ``clear_q`` and the reset; the
                            staging registers clear from ``clear_q`` and the
                            reset reaches none of them directly; the stop and
                            down bits of the crossing into the core come from
                            ``stop_q`` and ``down_q``; every path from the
                            reset to the shadows' load passes ``stop_q`` or
                            ``down_q``
lane node ring    3         the lane node's ``stop_q`` is fed by its reset
reset                       synchronizer alone, the lane's ring-reset level
                            comes from ``stop_q``, and every path from the
                            reset to the lane's shadow passes the stop, clear
                            or down register
================= ========= ==================================================

The check prints one line per rule, with the path found on a failure, and
fails on a failed rule, on an endpoint that matches nothing, on a netlist
line it cannot read and on a missing file. On the current netlists all 14
rules pass. On release 2.1's netlists 8 rules fail and 5 find no endpoint.
``make check-reset-paths-selftest`` reads hand-written
netlists in ``tests/cases/reset_paths``, each with one planted fault (the
core reset into the partition's gate enable, the ring reset into a lane's
shadow, into node 8's staging gates, into the stop bit of node 8's
crossing, and into an event bit), a truncated netlist and a missing file,
and each must fail with the lines that ``cases.txt`` gives. Both targets are
part of ``make ci`` and ``make signoff``.

Power recovery
==============

Release 2.1 adds clock gates (Bongo-TRG specification, section Power recovery). What was run on them:

* The testbench, unchanged and locked: all twelve runs of both grades pass on the gated RTL (``make bench`` and
  ``make bench GRADE=1200`` during the work, and sign-off's bench check of all four configurations in run 45, 24 of 24
  items each). The reset runs cover each reset in mid-traffic with the gated groups: ``reset_core`` (the core reset
  opens every gate of the top, and the valid and write enable registers, on the free-running clock, fall),
  ``reset_lane`` (the partition's gate stays shut through a lane reset, and the sums hold) and ``reset_ring``.
* The four-state run after reset (``make xcheck``, run 45): 149 control and data outputs, 0 unknown after their
  reset. The partition's gated output registers have no reset, as in release 2.0, and stay unknown until the first
  flit, which the outputs' valid covers.
* Sign-off's gate-level runs (``gatesim``) of both levels at both grades, and both scan shift tests on the routed
  netlists (10 and 100 chains, 0 wrong bits), pass in run 45; ``scan_en`` opens every gate.
* Mutants and coverage (run 45): the top 30 of 30 and 19 of 20 at both grades, the partition 29 of 30 and 19 of 20 at
  both grades; line and branch coverage 98.9% and 97.8% at the top, 98.6% and 97.1% in the partition.
* Equivalence with release 2.0's RTL (``make equiv-release``; its self-test plants a wrong enable or a wrong
  register input in each job and sees it fail). Each gate is read as the load enable of its registers, the new
  RTL's gate-level form (as synthesis reads it, the gates kept) is first proved against the new RTL, and 2.0's RTL
  comes from commit 76cb5bb at run time. Proved: ``lane_accum`` register by register (113 of 113 points),
  ``trg_lane`` at its outputs (303 of 303), ``tlp_extract`` (504 of 504; unchanged in 2.1) and ``trg_bank`` register
  by register (64 of 64), the last only with the macro's simulation model, since with the macro as a black box the
  checker compares its clock pins, which are now gated. ``crc_check`` is proved at its outputs from the fold back to
  the last hops in steps; its first two hops end without an answer (about 470 s each; the checker finds no relation
  between registers that agree only while their valid is high and feed a matrix product). That step is a listed
  miss, and ``make equiv-release`` fails on it; the first hops rest on the testbench runs above. The top as a whole
  was not proved against 2.0. None of these jobs is in ``make ci`` or ``make signoff``.

The synthesized top is proved against the new RTL as before (``make equiv-top``, run 45), and sign-off's ``equiv``
and ``rtl`` checks compare each level's netlist with its RTL.

Known gaps
==========

The mutant check passes at both levels (run record 28), and on release
1.2's sources with the same figures (run 34). Release 2.0's figures come
from its release run (run 40): the top catches 30 of 30 and 19 of 20 at
both grades; the partition 29 of 30 and 19 of 20 at 1.125 GHz and 28 of
30 and 19 of 20 at 1.2 GHz, where mutant 8 (``rtl/lane_eb.sv`` line 182,
the slot compare of ``mark_stay`` stuck at 1) survives: at 1.125 GHz only
``pattern_rewrite`` catches it, and that run, on its 1.125 GHz cases at
833.3 ps, does not (listed under Known gaps). Earlier: the top catches 30
of 30 and 19 of 20, and the partition 29 of 30 and 19 of 20, in ``make
function-bongo_trg`` and ``make function-trg_lane`` (lock, design, bench,
coverage and mutants) at commit 95c6d28, with the same draw as in run 22
(top 28 and 19, partition 27 and 15). The new stimulus is the
``recovery`` run, the ring reset and the write across the release in
``reset_ring`` and ``sequence``, and the partition testbench. A release run
does not count the partition testbench, and on the top-level runs alone the
partition catches 27 of 30 and 18 of 20, as the same run reports: its
``stat_overflow``, the sums between strobes and the lock flag stuck at 1 are
caught there alone. These survivors remain. By reasoning over release
2.1's RTL, none of them changes an output for any input sequence, so no
testbench can catch them, and sign-off's proof left each of them undecided:

* Top control, ``sums_lost`` stuck at 0 where a waiting flit is dropped: the
  restart mark of a flit that is dropped for lost sums is not passed on. In
  release 2.1's RTL a lane's ``synd_valid`` and ``stat_ready`` were cleared
  by the same synchronized reset at the same core edge, so the top started
  its flush in the cycle in which a lost share could first show, and the
  deskew after the flush marked its own first flit again. In the current
  RTL ``synd_valid`` takes no reset of its own, and whether a run catches
  this mutant now is not known.
* Partition, bit 0 of the aligner's offset reset value: the offset is loaded
  at every lock, and blocks are taken only once locked, so the reset value
  never reaches a written block.
* Partition control, ``armed_q`` inverted: the register then holds the
  complement of the flag and flips it with every frame byte, so an idle
  cycle still arms the node for the third byte of the next frame, and a node
  that leaves reset inside a frame still reaches that frame's third byte
  disarmed. It parses exactly the frames that the design parses. The write
  across the release in ``sequence`` would show a node that parses from its
  release on (fault ``armed`` of the self-test).

The four-state run lists one miss: each lane's ``synd_valid`` has no reset of its own and follows ``term_valid_q``,
so it is unknown in the first core edge of a power-up reset (run 49). The run prints a LISTED line for it there and
judges the flag from the next edge on.

The partition's mutants are judged with the top testbench's runs (the partition's design file names them), with
every lane copy mutated. On the current RTL sign-off's draw (``--only mutants`` at both grades, before run 49) gave
29 of 30 and 19 of 20 for the partition and 30 of 30 and 18 of 20 for the top. Three survivors of an earlier draw
got better tests: ``dropping_q`` stuck at 0 in ``flit_ctrl.sv`` is caught by ``peak`` and the lane node's down
register taking the reset's inverse by ``reset_ring`` (section Runs); ``stop_q`` inverted was already caught by
``reset_lane``, ``lane_loss``, ``pattern_rewrite``, ``recovery`` and ``precode``. The survivors are:

* Top, ``trig_seq.sv``, ``map_valid_q`` stuck at 1. A cycle without a valid word reaches the sequencer as word 0
  with no hits, because ``flit_ctrl`` wraps its read word to 0 and every hit is gated by valid, so the mutated
  branch computes the same state and counter as the hold. Core resets of 1 to 3 ns that cut a flit leave a stale
  word 3 that steps the counter, but the first flit after a core reset is a resync, which clears it. The only
  difference is ``trig_event`` in cycles without the strobe, which the specification gives no meaning.
* Top, ``flit_ctrl.sv``, ``sums_lost`` stuck at 0.
* Partition, ``lane_align.sv`` line 78, a reset constant, and ``ring_node.sv``, ``armed_q``.

The catch of the down-register mutant by ``reset_ring`` rests on a release window of one ring cycle found by
simulation on this RTL; a change of the lane's decode latency or of the ring synchronizers moves it.

Mutant 8 of the partition, the slot compare of ``mark_stay`` in
``rtl/lane_eb.sv`` stuck at 1, changes the mark that an unread slot shows.
Only ``pattern_rewrite`` catches it, at both grades, each on its own case
(section Speed grades). With the mutant every lane shows the mark of an
unwritten entry just after the core release, the seek drops it in its quiet
phase, and the run loses the first ordered set and misses its first hits.
Two weaknesses of that kill are known. It rests on the start values of the
buffer entries. From sign-off's all-ones start and from a random start the
mutant fails the run, from all zeros it passes, and no run makes a stale
mark from data after the release. And the release time is narrow. A sound
seek's quiet phase ends only two core cycles (three at 1.2 GHz) before the
first mark of the first set shows. Releases from 402 to 409 ns at
1.125 GHz and from 403 to 411 ns at 1.2 GHz keep the kill at every lane
phase tried (0 to 800 ps), and the cases take 405 and 407 ns. A change of
two cycles in the mark or flush path fails the run outright. A run that
reads a slot's mark while the slot is held would be the better test; it is
not written.

The sweep covers two lane layouts only. At 1.2 GHz the beyond-range part of
``recovery`` rests on phases that everything earlier in the run fixes; an
upstream change that moves them fails the resync reads rather than passing.
At 1.125 GHz lead6 first overflows at 25.5 words, so ``workload`` and
``recovery``, 24 words wide at that layout's worst phases, stand 1.5 words
inside the first overflow, and a fault that delays the first read of a
deskew by one core cycle would not fail them. ``workload``'s cases are
locked, and ``recovery`` keeps the same phase.

Release 1.2 claimed its 24 words from RTL runs, in which a pointer crossing
takes no time. On its layout each crossing's delay has now been counted
(design review, row G4). On the routed partition of run 35 (commit
8bee472), at SS and without clock latency, as ``set_max_delay
-ignore_clock_latency`` counts it, the longest write pointer crossing runs
from the clock pin of ``u_eb.write_code_q[2]`` to D of the core-side first
stage ``u_eb.u_sync_write.meta_q[2]`` in 152.5 ps. The longest read pointer
crossing, from ``u_eb.read_code_q[2]`` to the lane-side first stage
``u_eb.u_sync_read.meta_q[2]``, takes 183.0 ps. Both were read with the timer
from run 35's partition database and SS parasitics and that commit's
constraints, with ``report_checks`` from the pointer registers to the first
stages. They agree with the slacks that run 35's sign-off gave these
endpoints against the 800 ps bound (+633.1 and +602.4 ps, with 14.3 and
14.6 ps of setup time). With them, release 1.2's range at 1.125 GHz is
``32 - 2 - 6 x 0.8889 / 1.005 - (0.1525 + 0.1830) / 1.005`` = 24.36 words,
and 24.33 words with the lanes at 1.0 ns, so 24 words held on that layout.
Release 1.2's constraints allowed each crossing 800 ps, which gives 23.10
words (23.07 at 1.0 ns). Its 24 words therefore rested on the layout and
not on a bound that sign-off judged. Both crossings now have a bound of
300 ps (Clocking, latency and power, section Crossings).

The derived worst-case latency, a trigger in word 3 of a deskew's first
flit with the lanes at 1.005 ns, is 33 core cycles at 1.125 GHz and 34 at
1.2 GHz. It includes a lost synchronizer edge, which simulation never
produces, so the runs measure at most 32 and 33, and the deskew testbench
runs hold every trigger within 33 cycles. At 1.2 GHz the derived case is at
the limit, and one stage more would not show in the runs (Clocking, latency
and power, section Latency). An ordered set between the two flits of a
straddling header is covered by the model's unit test only, and moves only
the ``latency_cycles_header_start`` figure.

The ``window`` fault of the testbench self-test is caught at 1.2 GHz only.
At 1.125 GHz the marks of ``recovery``'s seeks one word beyond the range are
25.5 ns apart, and the window of 30 cycles lasts 26.7 ns, so the first such
seek enters RUN and holds it with or without the fault. A window one cycle
too long at 1.125 GHz would change only seeks 2.5 to 3 words beyond the
range, and no run has one.

One word beyond the range the bench's seeks all enter RUN and hold it at
1.125 GHz, and all time out at 1.2 GHz. No bench run has a seek beyond the
range that overflows, so a fault that acts only on such an overflow shows
only in the deskew sweep, and one that acts only on a timeout at 1.125 GHz
only in the 1.2 GHz runs or the sweep.

The model allows a deskew after a flush in RUN (an overflow, a timeout, a
slip) one ordered set later for the quiet phase, which makes about 19 more
of ``recovery``'s events optional at 1.125 GHz. That is the rule's bound,
not a measured need. It allows a lane reset's deskew at any of the first
three ordered sets after the release at both grades.

The partition testbench has one lane reset, and the core edge that it meets
follows from the grade's period. The fault of design review row G6 showed at
1.2 GHz only, because only there did the reset land on the edge at which the
partition takes a flit's last word. The run does not sweep the reset
against the core edges.

The deskew testbench runs (section `Deskew testbench runs`_):

* Each interval run has one late lane, one seed and one lane phase; only
  ``first_flit_latency`` runs at two phases. In the
  interval sweep of run 48 a run with no deskew means none within about 12
  ordered sets.
* The deskew monitor counts misaligned reads on the assumption of ordered
  sets about 130 words apart, so lanes joined one short interval apart show
  only as failed flits in these runs.
* The short runs pass on a block that never reads, cover one phase and two
  points of interval and skew, and their counter check was not seen to fail
  on its own (their failed-flit check was).
* Triggers on the idle flits at the end of a run are not measured, and the
  model lets a lane reset's deskew in ``first_flit_latency`` come at any of
  the first four ordered sets after the release.
* Some of release 2.1's failures depend on the lane phase. At 1.2 GHz
  ``os44_lane3_19w`` fails on release 2.1 only at lane phases of 20 to
  160 ps and 860 to 980 ps, so that case fixes its phase at 100 ps.

The reset-path check (section `Reset and load paths`_) reads the
synthesized netlists, not the routed ones, so it does not see the layout's
buffers, the hold repair, an ECO or the scan multiplexers, and it checks
structure only, neither function nor timing. The ring-reset load rule of
node 8 searches registers inside ``u_trig_cfg`` only. The rules name
registers and the bit order of ``u_sync_request``, so a change there makes a
rule fail rather than pass unseen. ``stat_ready`` still takes the core reset
as data, by design. These rules have not been seen to fail on a fixture:
partition-valid, strobe-reset, ring-stop-start, ring-clear-chain,
ring-down-level, ring-down-crossing, lane-stop-start and lane-stop-crossing.

Scan shift test
===============

``make scan-lane`` shifts a pattern through all ten scan chains of the routed
partition netlist in a zero-delay gate-level simulation with the kit's cell
models. The test does not start a layout run, so the final netlist must
already be there (``make final-lane``). Every cell is simulated with the RVT
model of the same function, because the kit models no other flavour.

The chain lengths and inversions are not written into the testbench. A script
traces each chain back from ``scan_out`` to ``scan_in`` through the scan
flops, buffers and inverters of the netlist and compares the count with the
stitching lines of the placement log. A missing log, a chain without a line
or a count that differs stops the test before the simulation. The scan flops
have only an inverted output, so a chain inverts once per flop and once per
inverter that the repair steps added on its path.

In the testbench ``scan_en`` is held high, which also opens every clock gate,
and all resets stay released. ``lane_clk``, ``core_clk`` and ``ring_clk``
run in phase with a 10 ns period. Every chain gets a one followed by 1 to 12
zeros, then alternating bits, 64 bits longer than the longest chain in all.
Chain n starts the pattern 3n cycles late, so two swapped chains would
fail. Each output is compared bit by bit with the input, delayed by
the chain length and inverted as the trace found, from the first cycle in
which the chain is full.

======= ========== ======== ========== ================ ======
Chain   Clock      Flops    Inverters  Output inverted  Result
======= ========== ======== ========== ================ ======
0       lane_clk   379      4          yes              pass
1       lane_clk   379      0          yes              pass
2       lane_clk   379      0          yes              pass
3       lane_clk   379      2          yes              pass
4       lane_clk   379      2          yes              pass
5       lane_clk   379      0          yes              pass
6       lane_clk   374      6          no               pass
7       core_clk   219      6          yes              pass
8       core_clk   219      20         yes              pass
9       ring_clk   43       0          yes              pass
======= ========== ======== ========== ================ ======

These figures are from ``make scan-lane THREADS=2`` on the final netlist of
the layout that the Scan section of the partition floorplan notes describes.
The run shifts 852 cycles and takes about 2 s. ``make scan-lane-selftest``
expects chain 4 to be one flop longer, and the simulation must then fail on
that chain alone (378 of 474 bits wrong). The trace must also fail without a
placement log and on the floorplan log, which has no stitching lines.

``make scan-top`` does the same for the routed top: the top's netlist with
the routed partition netlist in each of its eight instances and the bank's
simulation model, all 100 chains at once. Chains 20 to 99 run through the
partitions (partition chain c of lane i is top chain 20 + 10i + c), so the
script traces each partition chain once, checks it against the partition's
placement log, follows it through every instance, and checks the top's own
part against the top's placement log. Every scan flop must end on a chain.
All eight lane clocks come from one source in phase with the core and ring
clocks.

============ ========== ======== ================ ======
Top chains   Clock      Flops    Output inverted  Result
============ ========== ======== ================ ======
0 to 15      core_clk   379      yes              pass
16           core_clk   373      yes              pass
17, 18       ring_clk   330      no               pass
19           ring_clk   328      no               pass
20 + 10i + c partition  as the   as the           pass
             chain c    table    partition, no
                        above    inverter added
============ ========== ======== ================ ======

These figures are from ``make scan-top THREADS=2`` on the final netlists of
run 14 (1,122 shift cycles, about 6 s in all, ``SUMMARY 100 chains ... 0
wrong bits``). ``make scan-top-selftest`` expects chain 64 (lane 4, chain 4)
one flop longer, and the simulation must fail on that chain alone; the trace
must fail without the top's chain report, on its floorplan log and on the
partition's floorplan log.

The tests cover shift only. Capture and shift timing are not simulated.
