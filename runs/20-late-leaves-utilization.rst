=======================================================================
20: Late clock leaves on extracted wires, placed utilization at the top
=======================================================================

Run 19 left two misses: sign-off's port skew at TT and FF (45.5 ps against 44.4 ps), and the top's placed
utilization, 54.02% against the band of 50% to 54% that the specification's 52% target gives. Both were judged on
the flow's own reports (``make final-top THREADS=8``, the partition of run 19) and with
``signoff run signoff/bongo_trg.toml --only clocks,slack,electrical``, and then closed in the whole run of record 21.

Late leaves
===========

Record 19 gives the cause: the tree stage balances the trunk's leaves with BUFx4 delay buffers on placement
estimates, and the zones under the partitions, in the lower band, arrive later once routed. The ECO stage
(``flow/top/eco.tcl``) now measures each delay chain on extracted wires before its repairs. A chain whose registers
arrive more than 15 ps after their clock's mean at SS loses one buffer for each 22 ps of the excess, at least one,
the last of the chain first; its clock nets are routed again and the layout is extracted again. Chains ahead of
partition pins stay, since the partitions' crossing budgets were closed at their routed arrival.

On the layout of run 19 (commit 2fd2578 less the placement change below) the stage took 10 buffers out of 6 core
chains and 3 ring chains. The core registers then spread from 286.1 to 314.4 ps at SS around a mean of 298.7 ps,
against 293.7 to 339.0 ps before.

The first version failed on a chain that lost two buffers: the second removal merged the net that the first had
kept, and the stage stopped on a destroyed net (``dbNet_getWire: the object was destroyed``). Only the nets that
remain are now routed again.

A second repair round
=====================

On that layout the repair round left one slew miss, ``rebuffer7705/A`` at 353.8 ps against 320 ps at SS: a
160 um net from a BUFx16f to a BUFx2 on the path from ``u_lane6/flit_data[44]`` to the bank, which the first round
had routed again. The repair round now repeats once where a slew miss or a negative slack is left on the new
extraction. It added 2 repeaters and ended with no slew or load miss.

Placed utilization
==================

Of the 918 um2 that placement added to the floorplan's 5,420 um2 of cells in run 19, 700 um2 were rebuffer cells
from the repairs that timing-driven placement runs on its way (at overflows of 0.3 and 0.18) and keeps. Three
attempts, each judged at placement:

=================================================== =========== ============= =============================
Change                                              Movable     Setup at      Outcome
                                                    cell area   placement
=================================================== =========== ============= =============================
none (run 19)                                       6,338.9 um2 +47.1 ps      54.02%, over the band
port buffers BUFx2 in RVT instead of BUFx3 in SLVT  6,338.0 um2 +40.2 ps      the sizing after placement
                                                                              spent the 11.5 um2 saved;
                                                                              dropped
timing-driven placement keeps neither repair pass   6,126.8 um2 -47.0 ps      setup missed; dropped
timing-driven placement keeps the later pass only   6,320.8 um2 +5.2 ps       53.58%; kept
=================================================== =========== ============= =============================

The third row was run at four threads in a scratch folder, the others at the flow's eight. The kept change gave
+32.9 ps at four threads, so the placer's result depends on its thread count, which the flow pins at eight for the
top.

Flow figures of the kept layout
===============================

============================== ================ ================
Figure                         Run 19           Run 20
============================== ================ ================
Placed utilization (metrics)   54.02%           53.58%
Setup on extracted wires,      +13.2 ps         +47.0 ps
before the ECO
Delay buffers removed          --               11 (10 core, 1 ring)
Repeaters, farthest from point 19, 1.5 um       9, 1.1 um
Slew misses after the ECO      0                0 (after round 2)
Core skew SS / FF              63.0 / 56.4 ps   50.3 / 44.3 ps
Core registers at SS           293.7 to 339.0   310.8 to 336.9
                               ps, mean 300.4   ps, mean 320.0
Banks' offset SS / FF          -71.4 / -42.4 ps -87.5 / -51.1 ps
Ring skew SS / FF              51.5 / 50.7 ps   54.4 / 52.1 ps
Hold buffers                   846              1,272
Router markers                 5                4
============================== ================ ================

The core skew and insertion figures are from ``reports/6_final_clock.tsv`` on the flow's extraction, partitions
included. The banks now stand 87.5 ps early at SS, inside the schedule's 100 ps; the clock-tree stage gives them the
same taps, and the rest of the core tree arrives later than in run 19.

``signoff run signoff/bongo_trg.toml --only clocks,slack,electrical -j 12`` on this layout passed all three::

    PASS  electrical   13 of 13 items passed, 341 s
    PASS  slack        48 of 48 items passed, 342 s
    PASS  clocks       16 of 16 items passed, 1186 s

Port skew of the core clock came to 8.4, 19.8 and 24.2 ps at SS, TT and FF (44.4 ps allowed). Setup at SS was
+53.8 ps; hold at FF +1.6 ps, at ``scan_in[89]`` into ``u_lane6/scan_in[9]``, a ring-domain scan input that passes
through to partition 6 (+10.3 ps in run 19). Flat timing on the same layout (``make flat-run-func_FF`` and
``flat-run-func_SS`` against this partial run) gave hold +9.2 ps at FF and +20.9 ps at SS, +12.1 ps and +53.4 ps on
the paths across partition edges.
