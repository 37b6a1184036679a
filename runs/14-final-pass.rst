=================================================
14: Clock buffers back at their loads, final pass
=================================================

``make final-top THREADS=8`` at commit 3ee68b5, then ``signoff run signoff/bongo_trg.toml -j 12`` (34 minutes),
``make flat-timing``, ``make metrics``, ``make check-clock-tree-top`` and ``make scan-top THREADS=2`` on the same
layout. The partition is that of run 12.

After the tree is built, every buffer that the tree builder placed more than 10 um from the middle of its loads moves
there, leaves first (52, 15 and 6 buffers in three passes), and joins the region it stands in before legalization.
The lane-zone leaves of run 13 that stood 81 to 92 um from their flops are now beside them.

============================== =============== =============== ===============
Figure                         Run 12          Run 13          Run 14
============================== =============== =============== ===============
Setup SS, sign-off             +47.6 ps        +71.1 ps        +49.8 ps
Hold FF, sign-off              +10.5 ps        +6.6 ps         +11.1 ps
Core clock skew SS / FF        62.1 / 63.0 ps  77.6 / 80.5 ps  49.6 / 46.6 ps
Clock slew at TT               73.7 ps, 32     94.5 ps, 64     passes
                               pins            pins
Slew misses at SS              11 pins         3 pins          6 pins
Router markers                 5               4               5
IR drop VDD / VSS              4.42 / 3.21%    4.42 / 3.21%    4.41 / 3.21%
============================== =============== =============== ===============

The run ended with 25 checks passed. The clock check failed only on its pending row, which had nothing left to cover
and was removed. Open::

    OPEN  electrical   fail slew/func/SS: 6 pins over; worst repeater16715/A 0.4434 ns (at most 0.32)
    OPEN  ir           fail drop/VDD: 4.4096 % (at most 2), 30.9 mV at u_bank5.u_macro (335.74, 25.968)
    OPEN  drc          fail rule/M6.W.2: 119 of 'Max. vertical width of M6 : 640nm' at (371.30, 7.77) ...
                       fail rule/V7.M7.EN.1: 9 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The repeater that drives ``repeater16715`` stands at x = 26 um, 164 um from its load: the buffer insertion places a
cell before it can join its region, so this chain's first repeater left the band's regions.

Flat timing across the hierarchy (``make flat-timing``, all four sessions, 27 to 44 s each) meets setup everywhere
and misses hold at one endpoint in both modes:

======= ====== ========== ============= ========= =============
Mode    Corner Setup WNS  Sign-off      Hold WNS  Sign-off
======= ====== ========== ============= ========= =============
func    SS     +49.4 ps   +49.8 ps      -3.7 ps   +20.3 ps
func    FF     +348.5 ps  +350.8 ps     -0.7 ps   +11.1 ps
shift   SS     +332.7 ps  +312.5 ps     -3.7 ps   +20.3 ps
shift   FF     +569.7 ps  +565.6 ps     -0.7 ps   +11.1 ps
======= ====== ========== ============= ========= =============

The miss is ``scan_in[18]`` into ``u_trig_cfg.u_sync_status.q[23]/SI``. The port's budget counts from the mean
arrival of ring_clk, whose plain tree spreads 269 ps at SS, and the flat session takes that mean over other
registers than the top's sign-off. The paths across a partition edge keep +53.5 ps of hold at SS and +16.7 ps at FF.

``make metrics`` passes utilization (56.6%, 55.5%), hold buffers (3.1%, 2.1%), SLVT (1.8%, 4.9%, 2.8% over the
hierarchy), channels (7.1 um) and the outline (6.0:1), and fails the top's IR drop. ``make scan-top`` shifts all 100
chains with no wrong bit, and ``check-clock-tree-top`` passes at SS and FF.
