===============================================================
36: Where release 2.0's power goes, and the levers' estimates
===============================================================

Release 2.1 is the block's power recovery: at most 122.9 mW at 1.125 GHz and 125.9 mW at 1.2 GHz on sign-off's own
figure, 10% below release 2.0 (Bongo-TRG specification, section Power recovery). This record holds the breakdown of
release 2.0 that every lever was estimated from, and the estimates.

Run 41: release 2.0 rebuilt
===========================

Both levels through the whole flow from commit bd7e3b7 (release 2.0's sources and layout scripts; only records
changed since 76cb5bb), with an empty build folder, then the partition's whole sign-off at both grades and the top's
power check alone (``signoff run --only power``) at both grades. The partition's figures equal run 40's::

    trg_lane        figures: ... power_mw=5.13  period_ns=0.8889 setup_slack_ns=0.048897 hold_slack_ns=0.009217
    trg_lane_1200   figures: ... power_mw=5.025 period_ns=0.8333 setup_slack_ns=0.040997 hold_slack_ns=0.009217
    bongo_trg       PASS  power  12 of 12 items passed
                    note: each trg_lane counts with the 5.025 mW of its own run
                    figures: power_mw=136.58
    bongo_trg_1200  figures: power_mw=139.95

Sign-off's top figure counts each partition with the power of a partition run that it finds under ``build/signoff``.
At 1.125 GHz it took the 1.2 GHz run's 5.025 mW, the last one written; run 40 did the same, so release 2.0's recorded
136.6 mW holds the 1.2 GHz partition figure. Each top configuration now names the partition run of its own grade
(``report`` under the partition's ``[[macro]]``, commit d99b7f6). The same layout then reads::

    bongo_trg       note: each trg_lane counts with the 5.13 mW of its own run
                    figures: power_mw=137.42

The target stays 122.9 mW, which asks 14.5 mW from 137.42 mW.

The breakdown
=============

``scripts/power_breakdown.py`` on the four runs (``make power-breakdown``; the script reads sign-off's report,
per-instance list, clock groups, activity and netlist and checks nothing that sign-off checks). Its sums of the
per-instance rows equal sign-off's ``clock_``, ``sequential_`` and ``combinational_power_mw`` in every run. In mW:

=================================== =========== =========== ===============================================
Part                                1.125 GHz   1.2 GHz     Note
=================================== =========== =========== ===============================================
Partitions, eight at their run      41.04       40.20       5.13 and 5.025 mW a partition
Banks' fixed figure                 28.00       28.00       8 x 3.5 mW, the power check's setting
Banks' macros, Liberty view         49.84       53.04       clock pins 48.42 and 51.65: 1.345 pJ an edge on
                                                            ``wclk`` and ``rclk``, both in every cycle
Top's own cells                     18.53       18.70
  flip-flops                        9.21        9.57        7,523 flip-flops, 6,442 on the core clock
  clock buffers and gates           4.47        4.74        the core tree 4.17 at 1.125 GHz
  repair buffers                    2.94        2.64        0.96 drive the banks' pins, 0.41 the write data
                                                            registers
  logic                             1.52        1.36
  port buffers, hold buffers,       0.33        0.33
  spares, ties
Top (``power_mw``)                  137.42      139.95
=================================== =========== =========== ===============================================

The partition at 1.125 GHz: lane domain 2.80 mW, core 2.25 mW, ring 0.03 mW; flip-flops 2.27 (the elastic buffer's
2,112 entry flip-flops 0.40, behind release 2.0's gates, of which 0.08 is clock and the rest their data pins, which
the write bus toggles in every lane cycle), logic 1.68, clock tree 0.77, repair buffers 0.18.

The twenty largest groups of the top at 1.125 GHz lead with the macros (49.84), the core tree's buffers (4.17),
``u_bank*.read_data`` (1.01), the repair buffers into the banks (0.96), ``u_bank*.write_data_q`` (0.91),
``u_tlp_extract.stage2_dword_q`` and ``stage1_dword_q`` (0.88 and 0.87), ``u_bank*.mask_q`` (0.70, 512 flip-flops
whose data never toggles on the workload), ``u_tlp_extract.slot_vector`` (0.58) and the CRC check's ``left_q``,
``right_q`` and ``fold_power_q`` (0.31, 0.31, 0.28).

Flip-flops that hold through a feedback multiplexer, found in the netlist (the logic between D and the flop's own
output evaluated as a function): 398 at the top, 0.55 mW of which 0.51 is the clock part, the largest group
``u_tlp_extract.carry_q`` and ``skip_q`` on ``stage2_parse_q`` (72, 0.18 mW); 360 in the partition, 0.59 mW of which
0.45 is the clock part, the largest ``u_accum.crc_rem``, ``synd_s0``, ``synd_s1`` on the output load (112, 0.159 mW,
0.152 clock). The clock part is the power of a register of the same cell whose output and inputs never toggle, at
the register's own clock rate (about 0.60 fJ a clock pin toggle for ``SDFHx1``). Registers without an enable whose
output changes in under a tenth of the cycles: 2,344 at the top (3.12 mW, 3.08 clock; ``mask_q`` 0.70, ``slot_vector``
0.43, ``fold_power_q`` 0.28), 92 in the partition (0.10 mW).

What release 2.0 already gates: the elastic buffer's entries and flit word (33 gates in each partition), the ring
staging, pattern and timeout registers and the shadow registers (105 gates at the top).

Activity of the enables on the workload (sign-off's activity): the banks' write enable is high in 76.6% of the core
cycles and the read enable in 76.3% at 1.125 GHz, 65.2% and 64.9% at 1.2 GHz; ``start`` (one cycle a flit) about 19%
and 16%. While flits stream the read side is busy 8 cycles in 9 at 1.125 GHz and 5 in 6 at 1.2 GHz; the workload's
gaps give the rest.

Estimates
=========

Each lever as the clock part of the registers or pins it gates in the cycles where their data holds, less the gates'
own clock pins, before any was built (mW):

=================================== =========== =========== =================================================
Lever                               1.125 GHz   1.2 GHz     Figures it rests on
=================================== =========== =========== =================================================
Banks' macro write and read clocks  11.40       18.05       8 x 2 pins x 2.69 pJ a cycle x f, idle 23.4% and
                                                            23.7% (34.8%, 35.1%)
Partition's output registers        0.98        1.08        0.152 (0.162) mW clock part a partition, loaded in
                                                            19% (16%) of the cycles
CRC hops, fold table and fold       0.73        0.81        664 flip-flops, 1.36 (1.45) uW each, clocked in
                                                            19% (16%) of the cycles
Extraction's three stages           0.81        1.28        2,527 flip-flops, the read side's idle share
Banks' mask and read registers      0.33        0.52        1,024 flip-flops, the read side's idle share
Banks' write data registers         0.16        0.26        512 flip-flops, the write side's idle share
Threshold recovery                  0.5         0.5         half of 7% of the LVT and 25% of the SLVT cells'
                                                            dynamic power outside the clock network (top
                                                            1.94 mW, partitions 8 x 0.64 mW)
Gates' own clock pins               -0.08       -0.08       59 gates, all levers
Sum                                 14.83       22.42       needed: 14.5 (from 137.42) and 14.0
=================================== =========== =========== =================================================

The clock tree itself is not a lever of its own: gates hung on the trunk's first level stop the subtrees below them,
which the estimates above leave out. Largest contributors that no lever touches: the banks' clock pins in the cycles
they write or read (37.0 mW at 1.125 GHz), the banks' fixed 28 mW, the partitions' lane domain (22.4 mW), the core
tree (4.2 mW), the write and read buses' repeaters (1.4 mW) and the free-running registers of the write and read path.
