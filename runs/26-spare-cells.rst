=====================================
26: Spare cells for metal-only fixes
=====================================

Release 1.0 had no spare cells, so a functional fix after tape-out would have needed new base layers. Run 26 adds
clusters of spare cells at both levels and builds both from the synthesis of run 22 to GDS, at four threads
(``make final-lane views-lane image-lane THREADS=4``, then ``make final-top THREADS=4``). The synthesized netlists
are those of run 22, copied with their folder, since nothing that synthesis reads changed.

Plan
====

A cluster holds two INVx2, a BUFx2, a NAND2x1, a NOR2x1, an AOI21x1, an OAI21x1, an AO22x1 (the 2:1 multiplexer, with
an inverter on its select, since the kit's 7.5-track library has no MUX2), an XOR2x2 and a DFFASRHQNx1, all RVT, with
two TIELOx1 and one TIEHIx1. That is 13 cells and 1.40 um2. Inputs are tied, with at most 12 loads a tie cell, the
flip-flop's D low and its reset and set high, and outputs are open. ``flow/spares.tcl`` creates the clusters after
global placement and before legalization, sets the combinational spares, the tie cells and the tie nets dont_touch,
and connects each flip-flop's clock pin to the clock of most of its nearest registers, so that the tree builder hangs
it on a leaf. The Partition floorplan notes and the Bongo-TRG top floorplan, sections Spare cells, give the plan of
each level. The integration notes, section Spare cells, say how a fix uses them.

============================ ================================== ==================================================
Figure                       trg_lane                           bongo_trg
============================ ================================== ==================================================
Clusters                     20, a 4 x 5 grid over the core     17: one in the lower band under each partition,
                                                                a 3 x 3 grid over the central region
Spare cells                  260, 28.0 um2                      221, 23.8 um2
Share of the cell area       1.38% placed, 1.31% final          0.38% placed, 0.36% final
Flip-flops                   16 lane_clk, 4 core_clk            16 core_clk, 1 ring_clk
Stated reach (x plus y)      15 um, every register              40 um, registers in the bands and central region
Largest register distance    14.0 um, placed and final          40.0 um (86.6 um for the 9 registers in the upper
                                                                band over partitions 1, 4 and 6)
============================ ================================== ==================================================

The placement and final logs count the spares::

    Spares: 260 cells in 20 clusters, 28.0 um2, 1.31% of cell area, largest register distance 14.0 um (u_eb.g_entry\[3\].word_q\[5\]$_DFF_P_, cluster r3c2)
    Spares: 0 registers further than 15 um from a cluster
    Spares: 221 cells in 17 clusters, 23.8 um2, 0.36% of cell area, largest register distance 86.6 um (u_bank1.write_data_q\[40\]$_DFF_P_, cluster b1)
    Spares: 9 registers further than 40 um from a cluster

Every spare of the placement is in the final netlist with its master, and every spare flip-flop's clock pin is on a
leaf of its tree (``clknet_leaf_*``), so neither the repairs nor the ECO stages removed or resized one.

The top's room
==============

The top was planned at about 1% of its cell area, 63 um2, because run 22 left it 0.42 points under its 54% limit.
Judged at placement, that did not hold:

======================================================= ============= =============================================
Top placement (``make place-top THREADS=4``)            Utilization   Note
======================================================= ============= =============================================
Run 22 partition, no spares (a scratch copy of the      53.58%        the same as run 22, cell for cell
stage)
Run 26 partition, no spares (scratch)                   53.81%        36 um2 more from the repair
40 clusters (8 in the band, 6 x 4 in the centre, 8 for  54.39%        over the limit, 56.0 um2 of spares and 36 um2
single registers), created before the repair                          more repair
17 clusters, created after the repair                   53.96%        adopted
======================================================= ============= =============================================

The partition's spares changed its layout and so its timing views, and the top's timing-driven placement and repair
then kept 36 um2 more without a single spare at the top. That left 30 um2 of room. Created ahead of the repair, the
spares led it to keep another 36 um2, so they now come after it, where the repair runs as without them. The top
carries 17 clusters, under half the planned area, and its reach is 40 um instead of about 25 um. The figures came out
the same in every repeated run at four threads, so the flow is repeatable, but the top's room moves with every
change of the partition by about as much as its whole spare area.

Utilization and timing
======================

``make metrics`` (placed and final utilization) and the stage logs, on the flow's own extraction:

============================================ ==================== ==================== ============ ============
Figure                                       trg_lane run 22      trg_lane run 26      top run 22   top run 26
============================================ ==================== ==================== ============ ============
Placed utilization                           53.91%               54.66%               53.58%       53.96%
Final utilization (not judged)               56.57%               57.30%               54.37%       55.86%
Setup WNS at placement, core_clk (ps)        +47.8                +47.9                +5.2         +8.3
Setup WNS, final, core_clk (ps)              +38.9                +29.7                +47.0        +58.6
Hold WNS, final, FF (ps)                     +9.3                 +8.6                 +10.3        +10.8
Hold buffers                                 820                  622                  1,272        1,203
Router markers, final                        0                    0                    4            5
============================================ ==================== ==================== ============ ============

The partition's placed figure rises by the spares' 0.75 points. Inset by one row at its lower and upper edges, as a
parallel change does, the same placement would read 55.0%. The top's final utilization rose 1.5 points, of which the
spares make 0.15. The rest comes from the tree stage. In run 22 the tree left core_clk at +19.4 ps, under the 20 ps
setup margin, and the setup repair that followed resized 15,599 cells and removed 1,979 buffers, 0.5% less area. In
run 26 the tree left +25.1 ps, and the repair's own trial, which would have saved 2.0%, ended worse than it began and
was taken back. So the design area after the tree stage is 38,864 um2 against 38,620 um2, with about the same hold
buffers (549 against 579).

At every stage after placement the router's repair warns of tie cells that hold more loads than it would give one,
since it gives each load its own. In the partition it names the 40 spare TIELOx1 cells and nothing else, and at the
top its count rose from 12 in run 22 to 44 and 45, against 34 spare TIELOx1 there. The dont_touch keeps the
tie nets whole, as planned, and sign-off's electrical check, which has no fanout limit to apply, passed at both
levels.

Sign-off
========

On the partition, with its own folder::

    signoff run signoff/trg_lane.toml --only equiv,rtl,structure,crossings,placement,routing,parasitics,electrical,clocks,constrained,slack,lvs,drc -j 4 --out build/signoff/spares-lane

    PASS  placement    4 of 4 items passed, 13 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  crossings    7 of 7 items passed, 143 s
    PASS  routing      5 of 5 items passed, 148 s
    PASS  parasitics   3 of 3 items passed, 215 s
    PASS  electrical   13 of 13 items passed, 215 s
    PASS  slack        36 of 36 items passed, 215 s
    PASS  equiv        5 of 5 items passed, 216 s
    PASS  rtl          6 of 6 items passed, 410 s
    PASS  constrained  19 of 19 items passed, 471 s
    PASS  clocks       22 of 22 items passed, 471 s
    PASS  drc          3 of 3 items passed, 998 s
    SIGNOFF PARTIAL trg_lane (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, frozen, macros, grid, antenna, power, ir, corners, sdc, exceptions, rebuilt, levels, goals, faults, record

Setup at SS fell from +49.5 ps to +32.0 ps, on ``dsk_read`` into ``u_eb.mark_shown_q``: the port budget counts from
the register nearest the core clock's mean arrival (114.6 ps), and the capturing register's leaf came 16 ps earlier.
Hold at FF is +8.6 ps (+9.2 ps in run 22).

On the top, the same checks without drc, which takes most of a top run::

    signoff run signoff/bongo_trg.toml --only equiv,rtl,structure,crossings,placement,routing,parasitics,electrical,clocks,constrained,slack,lvs -j 4 --out build/signoff/spares-top

    PASS  placement    4 of 4 items passed, 74 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  crossings    9 of 9 items passed, 223 s
    PASS  lvs          7 of 7 items passed, 621 s
    PASS  routing      5 of 5 items passed, 644 s
    PASS  electrical   13 of 13 items passed, 730 s
    PASS  parasitics   3 of 3 items passed, 735 s
    PASS  slack        48 of 48 items passed, 737 s
    PASS  rtl          7 of 7 items passed, 1156 s
    PASS  constrained  19 of 19 items passed, 1563 s
    PASS  clocks       16 of 16 items passed, 1563 s
    SIGNOFF PARTIAL bongo_trg (not signed off): 12 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, frozen, macros, grid, antenna, power, ir, drc, corners, sdc, exceptions, rebuilt, levels, goals, faults, record

Setup at SS is +68.4 ps (+53.8 ps in run 22), hold at FF +7.7 ps (+1.6 ps), on the same path as before,
``scan_in[89]`` into ``u_lane6/scan_in[9]``. Core port skew came to 13.5, 22.6 and 26.0 ps at SS, TT and FF (44.4 ps
allowed). The spare flip-flops count among the registers of the tree and port skew checks, and equivalence, the
RTL comparison and the structure check took the spares without an entry, as the sign-off notes say.

Own checks
==========

================================= ======================================================================= ========
Command                           Result                                                                  Time
================================= ======================================================================= ========
``make equiv-lane``               EQUIVALENT (exit 0), 746 instances dropped in the candidate, the taps    8 s
``make scan-lane``                10 chains, 852 shift cycles, 0 wrong bits                                3 s
``make check-clock-tree``         all passed, core skew 9.3 ps at SS over 452 registers, lane 24.2 ps     1 s
``make scan-top``                 100 chains, 1,122 shift cycles, 0 wrong bits                             7 s
``make check-clock-tree-top``     all passed, core skew 47.8 ps at SS over 6,466 registers, ring 42.9 ps  2 s
``make check-floorplan``          all passed, utilization 54.7% (2,052 um2), 0 of 3,129 scan flops on no  2 s
                                  chain
``make early-lane``               5 checks passed (lock, placement, exceptions, constrained, sdc)          1 min 28 s
``make metrics``                  9 rows pass, the 6 IR rows fail: no whole sign-off folder, so no drop    15 s
                                  report (``no report build/signoff/trg_lane/ir/VDD.voltage.csv``)
================================= ======================================================================= ========

The counts include the spare flip-flops: 452 core and 2,677 lane registers in the partition, 4 and 16 more than in run
22, and at the top 6,458 core and 1,082 ring registers in the tree stage's report, 16 and 1 more.

Not run or open
===============

* Neither level had a whole sign-off run, so neither is signed off with its spares. Not run: gatesim, power, ir,
  grid, corners, sdc, exceptions and the project's checks at both levels, and drc at the top. ``make views``,
  ``make views-check`` and ``make flat-timing`` were not run, and the integration notes' views and figures remain
  those of run 22.
* ``make metrics`` fails on its IR rows only, for want of the IR reports of a whole sign-off run.
* At the top, 9 registers lie beyond the 40 um reach, up to 86.6 um, and the placed utilization is 0.04 points under
  its limit.
* The partition with its core inset by one row at each edge was not built together with the spares, so its 55.0%
  is an estimate from this placement.
* The first placement of the partition stopped on a Tcl error (``dbu_to_microns`` given a fractional number of
  database units for a grid point), mended before any layout was kept.
* The first top placement read 54.39%, over the limit (The top's room). Its eight clusters for single registers
  also came from registers that global placement had left over the partitions, where no row lies, so that plan was
  dropped rather than mended.
* The partition's routed picture (``make image-lane``) does not show the clusters apart from the cells around them,
  so it was not committed.

Times
=====

At four threads, with nothing else of this run beside it:

=============================================================== ==========
Step                                                            Time
=============================================================== ==========
Partition, floorplan to GDS with views and picture              1 min 50 s
Partition placement alone                                       10 s
Top, abstract to placement                                      50 s
Top, global route to GDS (``make final-top``)                   6 min 16 s
Each scratch placement of the top                               40 s
Partition sign-off checks (drc the longest, 998 s)              16 min 44 s
Top sign-off checks (constrained and clocks the longest)        26 min 13 s
=============================================================== ==========

Editing ``flow/top.mk`` makes the top's synthesis out of date, since the synthesis target lists it, so the copied
netlist was touched after the edit, and ``make -n`` showed only layout steps.

Release 1.1
===========

Run 26 built the spares on the partition of release 1.0's floorplan. Merged with the partition's inset rows and the
pins of record 23 (commit 088b5ad and later), the top's placement read 53.6% with the 17 clusters, which left room,
and its nine far registers stayed beyond the reach. Eight more clusters, ``t0`` to ``t7`` in the upper band over each
partition, took every register within 40 um, and both finish stages now fail on a register beyond the reach:

============================ ============================ ============================
Figure, run 30               trg_lane                     bongo_trg
============================ ============================ ============================
Clusters                     20                           25
Spare cells                  260, 28.0 um2                325, 35.0 um2
Share of the cell area       1.38% placed, 1.32% final    0.55% placed, 0.54% final
Largest register distance    13.8 um (reach 15)           39.8 um (reach 40)
Registers beyond the reach   0                            0
Placed utilization           54.93% (band 52 to 56%)      53.92% (band 50 to 54%)
============================ ============================ ============================

The placement log of run 30::

    Spares: 260 cells in 20 clusters, 28.0 um2, 1.38% of cell area, largest register distance 13.8 um (u_eb.g_entry\[6\].word_q\[62\]$_DFF_P_, cluster r1c2)
    Spares: 0 registers further than 15 um from a cluster
    Spares: 325 cells in 25 clusters, 35.0 um2, 0.55% of cell area, largest register distance 39.7 um (u_trig_cfg.g_pattern\[3\].g_byte\[6\].mask_byte_q\[4\]$_SDFF_PP0_, cluster r1c1)
    Spares: 0 registers further than 40 um from a cluster

The top's share stays at half the usual 1%. At 53.92% placed, the 54% limit leaves 13 um2, under ten clusters' area.
Both levels pass sign-off whole with their spares, and the own checks with them (record 29).
