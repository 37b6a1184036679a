=====================================================================
39: Defects of the reset, deskew and reload logic, runs 47 to 49
=====================================================================

Five defects of release 2.1's RTL (commit 77ea1e6) were mended: node 8 took staging writes and commits during a core
reset after an even number of commits; a flush could end between the marks of one ordered set, so every seek timed
out and the block never deskewed; the first flit of a deskew was read two core cycles late (34.44 cycles derived at
1.2 GHz); the partition's synd_valid and its sums took an asynchronously asserted reset at different edges; and a
ring reset could let node 8 load a mix of old and cleared patterns. The RTL commits are ab48114, 8b92f65 and dddf704;
the tests, checks and documents follow in later commits.

Mends
=====

* Node 8 asks for the ring's hold from its core reset until the reload after it (``unloaded_q`` resets to 1), as a
  lane node does during its lane reset.
* Every seek starts with a quiet phase of ``DESKEW_WINDOW`` cycles without a mark; a mark in it is popped by a
  one-cycle flush and the quiet phase starts again. ``lane_run_q`` is set with the mode, so the first read of a
  deskew comes one cycle sooner (word 3 of a deskew's first flit up to 33.44 cycles with the lost edge, counted 34).
* The partition's ``synd_valid`` and output gate both load from ``term_valid_q && term_last_q`` alone; the top's
  event record takes no reset, only the strobe does.
* Each ring node orders its reset with three ring registers: the destination stops taking commits and reloads
  from the first edge that sees the reset, the staging registers clear two edges later, node 8's core loads them
  after that, and the request and hold clear last. The reset-path check found the request toggle path that the
  first version (two registers on the crossing only) left open.

Tests and checks
================

::

    reset_core (node 8 during a core reset, even and odd commits)  release 2.1: FAIL (STATUS 00, expected 01); now PASS
    make bench-deskew, 18 runs at each grade                        release 2.1's flit_ctrl: listed runs FAIL; now PASS
      first_flit_latency (bound 33 cycles in simulation)            release 2.1: 34 at 1.2 GHz; now 32.44 at most
    make check-reset-paths, 14 rules                                release 2.1: 8 FAIL, 5 no endpoint; now 14 PASS
    make deskew-sweep (run 48)  1.125 GHz: every deskew up to 25.25 words, no misaligned read
                                1.2 GHz:   every deskew up to 24.5 words, no overflow, no misaligned read
    sign-off mutants (before run 49, --only mutants): partition 29/30, 19/20; top 30/30, 18/20, both grades

Layout trials (run 47)
======================

The first layout of the mended RTL placed the top at 53.6% with the reset ports' buffers alone held through the
repairs, and the banks, aimed 70 ps ahead, stood -76.1 and later -89.1 ps from the balanced arrival at SS. Sign-off
(``--only slack``) then missed setup at 1.2 GHz by 9.6 ps on the wire from ``u_lane3/flit_sof`` into the flit
controller's waiting registers (flow -1.7 ps, ECO -15.6 ps before repair). The router's area-per-slack setting
(a trial through a tool hook, not kept) changed nothing: every repair step was taken back. The ECO stage now delays
the clock of such a register by up to two delay buffers where its own paths keep the margin: flow +15.9 ps,
sign-off +10.1 ps at 1.2 GHz. The core clock's skew at SS rose to 99.3 ps of the 100 ps limit, between the spare
flops of the upper band (298 ps) and the delayed registers (397 ps).

Run 49: ``make -k signoff THREADS=8`` in a clean clone of 10e2aab
==================================================================

Empty build folder and empty HOME, 08:45 to 10:25, status 2. Both layouts came out byte for byte as the working
build's (``6_final.def`` digests equal), so the flow repeats at these thread counts::

    SIGNOFF PASS trg_lane: 27 passed          power 4.99 mW (1.125 GHz)
    SIGNOFF PASS trg_lane_1200: 27 passed     power 4.91 mW, setup +39.4 ps, hold +8.9 ps
    SIGNOFF FAIL bongo_trg: 26 passed; failed: equiv, rtl, structure      power 123.01 mW, setup +64.0 ps
    SIGNOFF FAIL bongo_trg_1200: 26 passed; failed: equiv, rtl, structure power 123.95 mW, setup +10.1 ps
        fail drivers: 1 nets with drivers that can fight: scan_out[9]
        fail registers: 1 of 7550 registers' next states differ: u_tlp_extract.stage1_remainder_q[21]

One cause: with only the reset ports' buffers held, a repair took ``scan_out[9]``'s buffer out and joined the port's
net to the input of a scan flop, so the port has two drivers. The flat timing runs fail on the same net (one loaded
driver without parasitics, nine SPEF lines not read), and the views read-back then lacked its inputs. Commit 626e184
holds the output ports' buffers too; it has not been run.

The four-state run failed: each lane's ``synd_valid`` is unknown at 1.089 ns, one core edge into the reset, because it
has no reset of its own and follows ``term_valid_q`` one edge later, as the mend of the partition's sums needs. The
four-state run now lists this as a miss (a LISTED line for each lane) and judges ``synd_valid`` from the next edge on;
with that it passes (149 outputs, 0 failures, 8 listed lines) and its self-test still fails on every fault. Whether
the interface may leave that flag unknown for the first reset edge after power-up is open.

Passing own checks of run 49: clock trees at both levels (banks -89.1 ps, partitions -7.9 ps, core skew 99.3 ps at
SS), metrics (top 53.85% placed, 55.02% final; partition 54.67% placed), scan at both levels (10 and 100 chains, 0
wrong bits), reset paths 14 of 14, check-gds at both levels, equiv-top (EQUIVALENT). Not passing: four-state run
(before the listed miss), flat timing, views read-back.

Open
====

Release 2.2 is not signed off: the top's structure, equiv and rtl checks (one cause, fixed in 626e184 and not run),
the four-state run's listed miss, flat timing and the views read-back. No ``signoff run --release`` was made.
