==========================================================
19: Whole sign-off from a clean checkout, port skew at TT
==========================================================

``make -k signoff THREADS=12`` in a clean clone of commit 520b3a8 with an empty build folder, the first time that
the whole hierarchy was built in one run from nothing. It took 65 minutes: the partition through sign-off in 9, the
top's flow in 6, its sign-off run in 36, then the own checks, the hand-off views and their read-back in 15.

A first attempt at commit 6500004 stopped at the top's placement, which found no top cells
(``GPL-0136 No placeable instances``): the floorplan's rule named the top's netlist only where it already existed,
so from an empty build folder the floorplan ran before synthesis. The floorplan now depends on the netlist
(``flow/top.mk``).

The top's layout is the one that record 16 calls run 16 (the M3 strip at the partitions' edges): the tree stage,
the ECO and the router gave the same figures (core skew 63.0 / 56.4 ps at SS / FF, banks -71.4 / -42.4 ps, 19
repeaters at most 1.5 um from their points, 5 router markers), so the flow repeats from a clean checkout at its
pinned thread counts.

Sign-off
========

The partition passes::

    SIGNOFF PASS trg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top passes every check but one, DRC, IR drop, electrical and levels among them::

    PASS  electrical   13 of 13 items passed, 314 s
    PASS  ir           2 of 2 items passed, 928 s
    FAIL  clocks       14 of 16 items passed, 1241 s
            fail port_skew/func/TT/core_clk: 0.04549 ns (at most 0.044445), u_bank0.write_data_q[3]$_DFF_P_/CLK at
                 0.2626, mean 0.2171; 3 of 83 port registers over
            fail port_skew/func/FF/core_clk: 0.044858 ns (at most 0.044445), u_bank0.write_data_q[3]$_DFF_P_/CLK at
                 0.2171, mean 0.1722; 2 of 83 port registers over
    PASS  drc          3 of 3 items passed, 2130 s
            note: the deck ran on 96 of the die's 477 windows; --seed draws others
    SIGNOFF FAIL bongo_trg (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt,
                 faults, record

Setup at SS +19.1 ps, hold at FF +10.3 ps; IR drop 1.79% VDD at ``u_bank7`` and 1.91% VSS at ``u_bank2``.

Port skew
=========

Sign-off holds each register that a port's budget times (83 for the core clock, the scan chains' first and last
registers and the trigger bus) to 5% of the period from the clock's mean arrival. ``u_bank0.write_data_q[3]`` is the
first register of scan chain 2, at (30.5, 0.3) um in the lower band under partition 0. Its leaf net hangs below the
zone tap ``clkbuf_core_tap_lane0``, and the tree stage had put two BUFx4 delay buffers ahead of that tap
(``clkdelay15613``, ``clkdelay15626``) because on placement estimates the zone arrived early. Routed, the zones under
partitions 0 and 1 arrive late instead: at TT 47 registers of ``u_bank0.write_data_q`` and 178 of
``u_crc_check.left_q`` stand 38 to 50 ps after the mean of 217.1 ps. The wires of the lower band, under the
partitions' pin strips, come out longer than the estimates, the same bias that puts the partitions' clock pins 40
to 45 ps late (record 18). At SS the same registers stand 38.6 ps after the mean and pass; the gap is larger at TT
and FF because it is wire delay, which the corners share, set against a mean that is mostly cell delay.

Own checks
==========

``make check-clock-tree check-clock-tree-top``, ``scan-lane``, ``scan-top`` (100 chains, 0 wrong bits) and
``xcheck`` pass. Flat timing passes in all four sessions (record 18 lists them); the hold miss at ``scan_in[18]`` is
gone. ``make views`` built both levels' views, and ``make views-check`` passed all 16 comparisons within 1.2 ps of
sign-off (record 21 gives the views of the final layout).

``make metrics`` passes 14 of 15 targets and misses one:

==========  =================  ===========================  =======================
Level       Metric             Figure                       Target
==========  =================  ===========================  =======================
trg_lane    utilization        53.91% placed, 56.57% final  54% placed (52% to 56%)
bongo_trg   utilization        54.02% placed, 55.03% final  52% placed (50% to 54%)
bongo_trg   ir_drop_VDD        1.785% (12.49 mV)            at most 2.5% (17.5 mV)
bongo_trg   ir_drop_VSS        1.909% (13.36 mV)            at most 2.5% (17.5 mV)
hierarchy   ir_drop_VDD        2.018% (14.12 mV)            at most 3.0% (21 mV)
hierarchy   ir_drop_VSS        2.083% (14.58 mV)            at most 3.0% (21 mV)
==========  =================  ===========================  =======================

The top's placed cells take 6,338.9 um2 with the banks' 2,247.2 um2 over the 15,894 um2 that the partitions leave
of the core: 0.02 points over the band. Record 20 follows both misses.
