==================================
13: Clock tree aimed at 45 ps
==================================

``make final-top THREADS=8`` at commit 5544d6e, the tree builder aimed at 45 ps of slew at SS in place of 60, then
``signoff run signoff/bongo_trg.toml -j 12`` (36 minutes).

The run ended in ``SIGNOFF OPEN`` with 25 checks passed: the pending list covers every miss. Against run 12:

============================== =============== ===============
Figure                         Run 12          Run 13
============================== =============== ===============
Setup SS, sign-off             +47.6 ps        +71.1 ps
Hold FF, sign-off              +10.5 ps        +6.6 ps
Core clock skew SS             62.1 ps         77.6 ps
Slew misses at SS              11 pins         3 pins
Clock slew at TT               73.7 ps, 32     94.5 ps, 64
                               pins            pins
Router markers                 5               4
============================== =============== ===============

::

    OPEN  clocks       fail slew/func/TT: 94.473 ps (at most 60), u_crc_check.left_q[125]$_DFF_P_/CLK; 64 of 7523 pins over
    OPEN  electrical   fail slew/func/SS: 3 pins over; worst repeater17079/A 0.5076 ns (at most 0.32)

The lower aim did not cure the clock slew. The leaf buffers of the lane 2 zone stood 81 to 92 um from their flops
(``clkbuf_leaf_4_clknet_core_tap_lane2`` at x = 46 um for flops at 138 um): the tree builder itself places its
buffers clear of the combine hops' regions, before the stage's own legalization, so joining the regions afterwards
does not bring them back. Run 14 moves every buffer that the builder placed more than 10 um from the middle of its
loads back there before legalization.
