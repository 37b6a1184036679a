======================
Bongo-TRG verification
======================

The top-level testbench drives the eight lanes, the ring and the resets from
vectors that the Python reference model writes, and checks the event bus
against the model's expected events. The model is written from the
specification, and so is the testbench.

Vectors
=======

``make vectors`` runs the model and writes one folder per run under
``tests/cases/`` (generated files, committed with their generator):

``lane0.hex`` to ``lane7.hex``
   One 64-bit symbol word per line (hex, ``$readmemh``), driven on
   ``lane<i>_sym`` from the lane's first clock edge of the run, one word per
   lane clock. Lane skew, precoding, polarity, scrambling and ordered sets are
   already in the words.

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
   ==== ============================ ===============================================

``events.txt``
   Expected events in order, one per line: ``<flag> <event hex>``. Flag 0:
   must appear in this order. Flag 1: may be missing (flits around a reset or
   a lane loss). Flag 2: a restart point, where the first event after a
   resync may start.

``run.txt``
   Figures for the testbench: ``latency_ref`` lines that give, for each flit
   that carries a trigger, its sequence number and the time in ns at which
   its first symbol reaches the latest lane's pins.

Runs
====

Every run resets all domains, writes the configuration over the ring and
then plays the vectors. The testbench prints ``BENCH PASS`` or ``BENCH FAIL``
last, and has a watchdog.

================== ===========================================================
Run                Content
================== ===========================================================
workload           line rate, maximum skew, ordered sets, a three-stage
                   sequence, headers across words and flits; prints
                   ``FIGURE latency_cycles``
peak               lanes at the core period, 64 back-to-back flits without
                   ordered sets; prints ``FIGURE cycles_per_flit``
fec_crc            one corrected byte in each codeword, an uncorrectable
                   codeword, a CRC failure, and the replay after each
reset_lane         lane 5 reset in mid-traffic with the other lanes ahead
reset_core         core reset in mid-traffic, then a ring read in the first
                   cycle after it
reset_ring         ring reset in mid-traffic, then a ring access in the first
                   legal cycle after it
lane_loss          one lane loses alignment and recovers
pattern_rewrite    pattern rewrite and commit in mid-traffic, writes while
                   busy, a commit before the link is up
headers            five and six headers in one word, several hits in one word
precode            precoding and polarity inversion
================== ===========================================================
