==========================================
12: Region groups and repeaters
==========================================

``make final-top THREADS=8`` at commit 4148573, then ``signoff run signoff/bongo_trg.toml -j 12`` (35 minutes) and,
before it, ``signoff run signoff/trg_lane.toml -j 6 --record`` (17 minutes) on the partition of the same commit. The
partition gave ``SIGNOFF PASS`` (26 checks) with the figures of run 07, which ``runs/signoff.csv`` keeps.

Run 11 traced the top's clock slew and most slew misses to cells of no group that legalization kept out of the
combine hops' regions. Before each legalization such a cell now joins the region it stands in (1,019 cells at
placement). On extracted wires the ECO stage then adds a chain of repeaters, one every 70 um, to each net that
still misses the slew limit. A cap on the partitions' via stacks (against the M6 width markers) was tried in between:
it moved the placement and the tree (core skew 116 ps, setup -16.6 ps after the ECO) and was withdrawn.

============================== =============== =============== ====================================
Figure                         Run 11          Run 12          Source
============================== =============== =============== ====================================
Core clock skew SS / FF        77.7 / 76.4 ps  62.1 / 63.0 ps  ``check-clock-tree-top``
Core insertion SS              334 ps          321 ps          ``check-clock-tree-top``
Setup SS, sign-off             +40.4 ps        +47.6 ps        ``slack``
Hold FF, sign-off              +11.0 ps        +10.5 ps        ``slack``
Slew misses at SS              50 pins         11 pins         ``electrical``
Clock slew at TT               99.9 ps, 128    73.7 ps, 32     ``clocks``
                               pins            pins
M6.W.2 markers (96 windows)    127             119             ``drc``
Router markers                 5               5               final stage
IR drop VDD / VSS              4.41 / 3.21%    4.42 / 3.21%    ``ir``
============================== =============== =============== ====================================

The run ended in SIGNOFF FAIL with 19 checks passed and every timing check met in both modes at SS, TT and FF. The
six failed checks (routing, LVS, parasitics, crossings, gatesim, levels) failed only on pending rows with nothing
left to cover, and those rows are gone. Open::

    OPEN  electrical   fail slew/func/SS: 11 pins over; worst rebuffer482/A 0.6667 ns (at most 0.32)
    OPEN  clocks       fail slew/func/TT: 73.723 ps (at most 60), u_crc_check.right_q[65]$_DFF_P_/CLK; 32 of 7523 pins over
    OPEN  ir           fail drop/VDD: 4.4196 % (at most 2), 30.9 mV at u_bank5.u_macro (335.74, 25.968)
    OPEN  drc          fail rule/M6.W.2: 119 of 'Max. vertical width of M6 : 640nm' at (371.30, 7.77) ...
                       fail rule/V7.M7.EN.1: 9 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

``make metrics`` on the same layouts passes utilization (partition 56.6%, top 55.4%), hold buffers (3.1%, 1.6%),
SLVT (1.8%, 5.4%, 3.0% over the hierarchy), the widest channel (7.1 um) and the outline (6.0:1), and fails the top's
IR drop and the sum over the hierarchy (4.56% on VDD against 3%). ``check-clock-tree`` and ``check-clock-tree-top``
pass at SS and FF.

Not run in this pass: a gate-level four-state run, and a DRC of all 477 windows (the deck ran on 96).
