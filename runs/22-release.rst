=========================
22: Release 1.0 sign-off
=========================

``make -k signoff THREADS=12`` in a clean clone of commit d073db4 with an empty build folder and an empty ``HOME``:
both levels from RTL to GDS, the sign-off command whole on the partition and then on the top, the project's own
checks, the hand-off views and their read-back. It took 53 (10:41 to 11:34 UTC) minutes.

Run 21, the same command at commit 8e7490b, gave the same layouts and sign-off results and failed two own checks.
The scan trace of the top stopped at ``net scan_out[1] has no driver``, because the netlist writer had joined that
port to its output buffer's net by an ``assign``, which the trace did not read; commit a138edf teaches the trace to
follow an assignment and adds a self-test case for it. The views read-back found the top's functional setup at FF
9.6 ps off sign-off, because the hand-off SDC held the reference registers of SS; commit d073db4 writes an SDC for
each corner (record 22, views). A run started at a138edf was stopped for that second change. Nothing that the
layouts read changed, and run 22 repeated every step from an empty build folder.

A first run 22 at d073db4 was cut off by a shutdown of its machine while the top's sign-off ran, after the
partition's had passed; none of its results were kept. Run 22 as recorded here is the same command, repeated in a
new clean clone on a new machine.

Sign-off
========

The partition::

    signoff 1.6d: trg_lane (block, asap7); logs in build/signoff/trg_lane
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 65 s
    PASS  electrical   13 of 13 items passed, 67 s
    PASS  slack        36 of 36 items passed, 69 s
    PASS  corners      11 of 11 items passed, 71 s
    PASS  crossings    7 of 7 items passed, 82 s
    PASS  equiv        5 of 5 items passed, 85 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  routing      5 of 5 items passed, 92 s
    PASS  lvs          7 of 7 items passed, 99 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          6 of 6 items passed, 165 s
    PASS  constrained  19 of 19 items passed, 175 s
    PASS  clocks       22 of 22 items passed, 175 s
    PASS  exceptions   3 of 3 items passed, 175 s
    PASS  sdc          22 of 22 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  gatesim      22 of 22 items passed, 323 s
    PASS  power        5 of 5 items passed, 336 s
    PASS  drc          3 of 3 items passed, 363 s
            note: the deck ran on 36 of the die's 45 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 375 s
    PASS  ir           2 of 2 items passed, 386 s
            note: static, with ideal supplies: VDD at the 143 points of power.sources; VSS at the 154 points of power.sources
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top::

    signoff 1.6d: bongo_trg (block, asap7); logs in build/signoff/bongo_trg
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  coverage     3 of 3 items passed, 208 s
    PASS  crossings    9 of 9 items passed, 223 s
    PASS  bench        23 of 23 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 358 s
    PASS  electrical   13 of 13 items passed, 365 s
    PASS  slack        48 of 48 items passed, 369 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 370 s
    PASS  macros       11 of 11 items passed, 372 s
    PASS  gatesim      22 of 22 items passed, 372 s
    PASS  routing      5 of 5 items passed, 489 s
    PASS  power        12 of 12 items passed, 508 s
            note: each trg_lane counts with the 5.022 mW of its own run
    PASS  lvs          7 of 7 items passed, 615 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  ir           2 of 2 items passed, 908 s
            note: static, with ideal supplies: VDD at the 392 points of power.sources; VSS at the 392 points of power.sources
    PASS  clocks       16 of 16 items passed, 982 s
    PASS  exceptions   3 of 3 items passed, 982 s
    PASS  constrained  19 of 19 items passed, 982 s
    PASS  sdc          29 of 29 items passed, 984 s
    PASS  rtl          7 of 7 items passed, 1239 s
    PASS  mutants      2 of 2 items passed, 1388 s
    PASS  drc          3 of 3 items passed, 1450 s
            note: the deck ran on 96 of the die's 477 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bongo_trg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================== ================================= =================================
Figure                     ``trg_lane``                      ``bongo_trg``
========================== ================================= =================================
Setup at SS, by clock      core +49.5, lane +271.0, ring     core +53.8, lanes +160.2 to
                           +722.8 ps                         +162.5, ring +1,144.7 ps
Hold at FF, by clock       core +10.5, lane +9.2, ring       core +10.3, lanes +14.6 to +22.0,
                           +20.2 ps                          ring +1.6 ps
Port skew, worst corner    9.6 ps (lane clock at SS, limit   24.2 ps (core clock at FF, limit
                           50)                               44.4)
Clock slew at TT           37.9 ps (limit 60)                30.3 ps (limit 60)
Static IR drop             VDD 0.233%, VSS 0.174%            VDD 1.781%, VSS 1.907%
Power at TT, workload      5.02 mW                           135.9 mW (partitions at their own
                                                             run, banks at 3.5 mW)
Placed cells               11,224                            42,834 of the top's own
Coverage, lines / branches 96.8% / 95.0%                     98.0% / 96.4%
Mutants caught             27 of 30, 15 of 20                28 of 30, 19 of 20
DRC                        3 of 3, 36 of 45 windows          3 of 3, 96 of 477 windows
========================== ================================= =================================

The worst hold at the top, +1.6 ps at FF, is the ring-domain scan input ``scan_in[89]`` into
``u_lane6/scan_in[9]``, which passes straight through to partition 6's ring-domain chain. Flat timing gives the same
path +12.1 ps (below). The DRC deck runs on a sample of windows, as sign-off draws them; the rest of the die was not
checked by it.

Own checks
==========

============================ ============================================================================
Check                        Result
============================ ============================================================================
``check-clock-tree``         all pass: core 117.0 ps insertion, 6.7 ps skew; lane 167.6 ps, 21.6 ps; ring
                             57.3 ps, 0.7 ps at SS; capture group -64.2 ps; hold buffers 3.08%
``check-clock-tree-top``     all pass: core 361.1 ps, 50.3 ps at SS and 218.8 ps, 44.3 ps at FF; banks
                             -87.5 / -51.1 ps; ring 520.2 ps, 54.5 ps and 325.0 ps, 52.1 ps; hold
                             buffers 1.66%
``scan-lane``                10 chains, 852 shift cycles, 0 wrong bits
``scan-top``                 100 chains, 1,122 shift cycles, 0 wrong bits
``xcheck``                   149 control and data outputs, 0 unknown after reset
``metrics``                  all 15 targets met (below)
``flat-timing``              all four sessions pass (below)
``views``, ``views-check``   16 of 16 comparisons within 5 ps (record 22, views)
============================ ============================================================================

``make metrics``:

==========  =================  ===========================  =======================
Level       Metric             Figure                       Target
==========  =================  ===========================  =======================
trg_lane    utilization        53.91% placed, 56.57% final  54% placed (52% to 56%)
trg_lane    hold_buffer_share  3.08%                        under 8%
trg_lane    slvt_share         1.8%                         at most 28%
bongo_trg   utilization        53.58% placed, 54.37% final  52% placed (50% to 54%)
bongo_trg   hold_buffer_share  1.66%                        under 8%
bongo_trg   slvt_share         4.8%                         at most 28%
bongo_trg   channel_width      7.110 um                     at most 10 um
bongo_trg   aspect_ratio       6.0012:1                     6.0:1 (5.95 to 6.05)
hierarchy   slvt_share         2.7%                         at most 28%
trg_lane    ir_drop_VDD        0.233% (1.63 mV)             at most 0.5% (3.5 mV)
trg_lane    ir_drop_VSS        0.174% (1.22 mV)             at most 0.5% (3.5 mV)
bongo_trg   ir_drop_VDD        1.781% (12.47 mV)            at most 2.5% (17.5 mV)
bongo_trg   ir_drop_VSS        1.907% (13.35 mV)            at most 2.5% (17.5 mV)
hierarchy   ir_drop_VDD        2.014% (14.10 mV)            at most 3.0% (21 mV)
hierarchy   ir_drop_VSS        2.081% (14.57 mV)            at most 3.0% (21 mV)
==========  =================  ===========================  =======================

``make flat-timing`` against the top's sign-off (ps)::

     mode  corner  setup WNS  sign-off WNS  hold WNS  sign-off WNS  crossing setup  crossing hold  flat run
     func      SS       53.1          53.8      20.9          18.8            68.5           53.4      pass
     func      FF      305.4         310.0       9.2           1.6           360.9           12.1      pass
    shift      SS      391.8         305.6      20.9          18.8           435.9           66.7      pass
    shift      FF      602.9         530.8       9.2           1.6           603.2           12.1      pass

Release bars
============

Nothing is pending at either level, so ``signoff run --release`` ran on each, on the build of run 22, one after the
other and each with an ``--out`` folder of its own. The release run compares the figures of ``runs/signoff.csv``
(``record``), which run 22 wrote, with its own::

    signoff run signoff/trg_lane.toml --release -j 12 --out build/signoff/trg_lane-release   (11:34 to 11:43 UTC)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/bongo_trg.toml --release -j 12 --out build/signoff/bongo_trg-release  (11:43 to 12:07 UTC)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bongo_trg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run had also passed on the build of run 21 (30 passed), whose final DEF files and netlists are
byte for byte those of run 22.

Not checked
===========

The banks have a typical-only model and no layout, so their timing at SS and FF, their power beyond 3.5 mW and the
drop inside them are estimates, and DRC and LVS see their LEF pins only. The DRC deck ran on the sampled windows
above. The self-tests are not part of ``make signoff``; ``make ci`` runs those of floorplan, clock tree, four-state run
and metrics. ``make views-check-selftest scan-lane-selftest scan-top-selftest`` and ``make flat-timing-selftest`` ran on the
build of run 22 after it and passed: each check failed on every bad input that its self-test gives.
