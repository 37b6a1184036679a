=====================================================
37: The power recovery's three attempts on a layout
=====================================================

Each attempt is a different set of levers (record 36), built through the whole flow at 1.2 GHz and judged by
sign-off's power check on the routed layout at both grades. The partitions' power comes from their own power runs
(``signoff run --only power``). A top run whose partition run is not a whole one counts the partition by its
Liberty view, so for the attempts the top's figure is put together as sign-off puts it: the top's own rows and the
macros' rows of ``power/instances.tsv``, eight partitions at their run and the banks' fixed 28 mW. On release 2.0's
runs that sum gives sign-off's 137.42 and 139.95 mW to the last digit. The release's figures are sign-off's own
(record 38).

Run 42, attempt 1: every gate of the plan
==========================================

Gates on the banks' macro write and read clocks, on their write data, mask and read registers (five a bank), on the
extraction's three stages, on the CRC check's hops, table and fold, and on the partition's output registers. The
bench passed at both grades. The layout did not close:

* First tree: the latest trunk leaf came 737 ps at SS (release 2.0: 329 ps), and the balancing added 715 delay
  buffers. The placer had left the core's clock gates near the trunk or the centre, up to 250 um from their
  registers, and one gate clocked both halves of the CRC combine, 400 um apart. The tree stage now moves each gate to
  the middle of its registers before the trunk is built, and each half of the combine has its own gates; the latest
  leaf came to 578 ps.
* The two late leaves left were banks' write data gates: one bank's write data registers stand beside several
  partitions and at the centre, up to 160 um apart. Without those gates the latest leaf came to 342 ps with 191 delay
  buffers, and with the banks' gates aimed 90 ps early (skew schedule, row banks) the banks stood 82.5 ps ahead.
* Hold: the gated branches were clocked 15 to 25 ps after the free registers around them at FF (extraction stage 1
  at 210 ps, the central taps at 188 to 199 ps), with the tree balanced at SS, and the paths between them, among
  them register copies with no logic (``stage1_dword_q`` to ``stage2_dword_q``), missed hold by up to 43 ps (total
  -6,943 ps at FF). The repair added 3,488 hold buffers, 286 um2 and 4.3% of the top's cell area (release 2.0: 522,
  0.6%), 755 of them into ``stage2_dword_q`` and 509 into ``stage1_dword_q``. The ECO then left three router markers
  at bank 7's address pins, which routing again and moving the driver did not clear.

The layout was not taken to sign-off. The extraction's stages and the banks' register gates were taken out.

Run 43, attempt 2: banks' macro clocks, partition outputs, CRC hops
===================================================================

The partition is that of run 42 (its output gate). Top: 0 router markers, placed and routed, utilization 55.0%
final, hold buffers 1,384 (1.8%), latest trunk leaf 336 ps, banks -98.0 ps and partitions -30.7 ps against the mean
at SS. ``signoff run --only power,timing``::

    trg_lane        figures: power_mw=4.9944
    trg_lane_1200   figures: power_mw=4.8744
    bongo_trg       setup_slack_ns=0.093  hold_slack_ns=0.0097  clock_skew_ns=0.0673
                    FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    bongo_trg_1200  setup_slack_ns=0.0391 hold_slack_ns=0.0097

=========================== ============ ============ ============ ============
mW                          2.0, 1.125   run 43       2.0, 1.2     run 43
=========================== ============ ============ ============ ============
Top's own cells             18.53        17.36        18.70        17.43
Banks' macros               49.84        38.98        53.04        35.56
Partitions (8 x)            41.04        39.96        40.20        38.99
Banks' fixed figure         28.00        28.00        28.00        28.00
Top                         137.42       124.29       139.95       119.99
=========================== ============ ============ ============ ============

At 1.2 GHz the target (125.9 mW) is met by 5.9 mW; at 1.125 GHz (122.9 mW) it is missed by 1.4 mW. The macros
saved 10.87 and 17.48 mW against 11.40 and 18.05 estimated. The setup repair had removed ``core_rst_n``'s port
buffer in placement; the flow now holds the port buffers through every repair.

Run 44, attempt 3: attempt 2 and the threshold recovery
=======================================================

Attempt 2's levers, and the ECO stages of both levels end with the recovery step (``flow/common.tcl``): cells with
30 ps of setup to spare at 1.2 GHz, after a guard of 15 ps for their own change, move to RVT, and every moved cell
on a pin under 30 ps goes back. The partition was built again from its ECO stage and the top from its floorplan::

    trg_lane   Power recovery: 522 candidates, 508 moved to RVT
               Power recovery, round 1: 212 moved back under the margin
               Power recovery: 296 cells changed threshold; after: 10339 RVT, 731 LVT, 243 SLVT
    bongo_trg  Power recovery: 6661 candidates, 6613 moved to RVT
               Power recovery, round 1: 3093 moved back under the margin
               Power recovery: 3520 cells changed threshold; after: 39635 RVT, 2652 LVT, 1560 SLVT

=========================== ============ ============
mW                          1.125 GHz    1.2 GHz
=========================== ============ ============
Partition                   4.9879       4.8683
Top's own cells             17.26        17.34
Banks' macros               38.98        35.57
Top                         124.14       119.85
=========================== ============ ============

The step saved 0.0065 mW a partition and 0.11 mW at the top (the top was placed again, so part of that is the new
placement): the cells with slack to spare draw little, and the breakdown's estimate of 0.5 mW assumed half of all
LVT and SLVT cells outside the clock network. Sign-off's timing of this layout found three pins over the slew limit
at SS (``rebuffer5714/A`` 365.8 ps against 320 ps) behind cells the step had moved; the step now also moves a cell
back where a pin it drives reaches 260 ps.

Result
======

Three attempts, each a different set of levers, miss the target at 1.125 GHz: the best is run 44's 124.14 mW,
1.2 mW over 122.9 mW (9.7% below 137.42 mW, 9.1% below the recorded 136.6 mW). The 1.2 GHz target is met from the
second attempt on. What limits 1.125 GHz: the levers that reach the estimate's last 1.3 mW, the extraction's stages
and the banks' register gates, cost hold buffers over the area target with the top's tree balanced at SS; the
banks' clock pins in their busy cycles (37 mW), the fixed 28 mW and the partitions' lane domain (22 mW) no lever
touches. The release is built with attempt 3's levers (record 38).

Run 46: a trial against the two own checks that run 45 failed
==============================================================

Release 2.1's layout (run 45, record 38) passed sign-off in all four configurations but failed two own checks: the
top's placed utilization, 54.45% against 50% to 54%, and the banks' scheduled offset, -106.6 ps at SS against
100 ps. Placed cell area by kind against attempt 2 (``3_place.def``, um2): repair buffers 706.8 against 574.7, port
buffers 54.9 against 45.9, the rest alike. Holding the port buffers through the repairs kept them from being sized,
and the setup repair buffered around them. A trial to the tree stage on run 45's synthesis and partition, with the
hold replaced by ``repair_timing -skip_buffer_removal`` and the banks aimed 70 ps early, cured neither:
``core_rst_n`` again drove the reset synchronizer without its buffer, the placed cell area was 6,386.3 um2
(54.58%), and the banks, which arrive about 95 ps ahead before the balancing and which it can only delay, took one
buffer and stood 93.6 ps ahead at the tree stage. The trial's flow changes were not kept; both misses stay open.
