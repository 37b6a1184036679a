====
Runs
====

One row for each run that decided something, with its record. Slacks are the worst at SS unless the row says
otherwise (setup WNS and TNS, hold at FF), in ps. From run 36 a pair of setup figures is the core clock at 1.2 GHz and
at 1.125 GHz. Overflow is that of global routing, DRC the router's count.

==== =========== ============ ============ ============= ============ ========== ===== ============ =============
Run  Level       Commit       Stage        WNS core      TNS core     Hold       Over- DRC          Area, note
                                           / lane                                flow
==== =========== ============ ============ ============= ============ ========== ===== ============ =============
01   trg_lane    (first cut)  placement    --            --           --         --    --           1,799 um2, 38%
02   trg_lane    3bcf8f3      placement    +79.8 / +229  0            --         --    --           2,026 um2, 53.7%
03   bongo_trg   (first cut)  placement    -916 / -316   -66,249      --         --    --           72% of plan die
04   bongo_trg   8bd6276      placement    +33.3 / +270  0            --         --    --           6,055 um2, 52.2%
04   bongo_trg   8bd6276      global route -138          -4,423       --         5.1%  --           --
05   testbench   8838fb8      RTL          --            --           --         --    --           reset_lane: latency 39 to 31, no flit_fail
06   testbench   57df69b      RTL          --            --           --         --    --           latency 33 with the straddling header
07   trg_lane    d3653e0      sign-off     +49.5 / +264  0            +9.2       0     0            2,102 um2
08   bongo_trg   8f1c700      global route +44.9 / +196  0            --         0     --           53.5%, 4.4% crowded
09   testbench   137cf81      RTL          --            --           --         --    --           top mutants 20 to 28 of 30
10   bongo_trg   8a0aade      final        +41.5         0            +10.5      0     2,674        55.0%, route open
11   bongo_trg   e31e955      sign-off     +40.4 / +65   0            +11.0      0     5            55.3%, skew 78 ps
12   bongo_trg   4148573      sign-off     +47.6 / +141  0            +10.5      0     5            55.4%, skew 62 ps
12   trg_lane    4148573      sign-off     +49.5 / +264  0            +9.2       0     0            2,102 um2
13   bongo_trg   5544d6e      sign-off     +71.1 / +141  0            +6.6       0     4            clock slew 94.5 ps
14   bongo_trg   3ee68b5      sign-off     +49.8 / +140  0            +11.1      0     5            55.5%, skew 50 ps
15   bongo_trg   ac64a7a      sign-off     +11.8         0            +6.6       0     --           IR 1.76% / 1.87%
16   bongo_trg   587a29b      final        --            --           --         0     5            skew 63 ps, M3 strip
19   trg_lane    520b3a8      sign-off     +49.5         0            +9.2       0     0            clean checkout, PASS
19   bongo_trg   520b3a8      sign-off     +19.1         0            +10.3      0     5            port skew 45.5 ps
20   bongo_trg   2fd2578      final        +47.0 (ECO    0            --         0     4            53.58% placed
                                           entry)
21   trg_lane    8e7490b      sign-off     +49.5 / +271  0            +9.2       0     0            PASS
21   bongo_trg   8e7490b      sign-off     +53.8 / +160  0            +1.6       0     4            PASS; scan trace
                                                                                                      stopped
22   trg_lane    d073db4      sign-off     +49.5 / +271  0            +9.2       0     0            PASS, release 1.0
22   bongo_trg   d073db4      sign-off     +53.8 / +160  0            +1.6       0     4            PASS, release 1.0
26   trg_lane    13eee62      sign-off     +32.0         0            +8.6       0     0            260 spares;
                                                                                                      13 checks
26   bongo_trg   13eee62      sign-off     +68.4         0            +7.7       0     5            221 spares;
                                                                                                      12 checks
28   testbench   95c6d28      RTL          --            --           --         --    --           top mutants 28 to 30 of 30,
                                                                                                      partition 27 to 29
29   trg_lane    e40616e      sign-off     +46.3 / +261  0            +8.9       0     0            PASS; views read-back
                                                                                                      stopped on its script
29   bongo_trg   e40616e      sign-off     +10.4 / +186  0            +10.0      0     0            PASS, 325 spares
30   trg_lane    22ae630      sign-off     +46.3 / +261  0            +8.9       0     0            PASS, release 1.1
30   bongo_trg   22ae630      sign-off     +10.4 / +186  0            +10.0      0     0            PASS, release 1.1
31   testbench   a17a65e      RTL          --            --           --         --    --           deskew sweep, release
                                                                                                      1.1: 24.25 words
32   testbench   1ba7610      RTL          --            --           --         --    --           deskew sweep, release
                                                                                                      1.2: 24.25 words
33   bongo_trg   1ba7610      patch        +18.2 (flow)  0            --         --    0            window decode, 2 nets
34   trg_lane    8c101cd      sign-off     +46.3 / +261  0            +8.9       0     0            PASS, base digest
34   bongo_trg   8c101cd      sign-off     +10.4 / +186  0            +10.0      0     0            PASS, frozen 17 of 17
35   trg_lane    8bee472      sign-off     +46.3 / +261  0            +8.9       0     0            PASS, release 1.2
35   bongo_trg   8bee472      sign-off     +10.4 / +186  0            +10.0      0     0            PASS, release 1.2
36   trg_lane    (work tree)  sign-off     +39.1 / +47.0 0            +9.3       0     0            1.2 / 1.125 GHz timing
36   bongo_trg   (work tree)  sign-off     +29.3 / +83.2 0            +9.6       0     0            1.2 / 1.125 GHz timing
37   bongo_trg   (trial)      sign-off     +103.0/+156.9 0            +10.4      0     0            levers (a) and (c)
38   testbench   (work tree)  RTL          --            --           --         --    --           sweep and bench, both grades
39   bongo_trg   76cb5bb      final        +80.7 (flow)  0            +10.8      0     0            53.0%, 27 spare clusters
40   trg_lane    76cb5bb      sign-off     +41.0 / +48.9 0            +9.2       0     0            PASS, both grades
40   bongo_trg   76cb5bb      sign-off     +88.0/+123.8  0            +10.5      0     0            PASS, both grades
41   trg_lane    bd7e3b7      sign-off     +41.0 / +48.9 0            +9.2       0     0            5.13 / 5.025 mW
41   bongo_trg   bd7e3b7      power        --            --           --         --    --           137.42 / 139.95 mW
42   bongo_trg   (work tree)  CTS, ECO     --            --           -43.2 FF   --    3            3,488 hold buffers
43   bongo_trg   (work tree)  sign-off     +39.1/+93.0   0            +9.7       0     0            124.29 / 119.99 mW
                              timing
44   bongo_trg   (work tree)  sign-off     --            --           --         0     0            124.14 / 119.85 mW
                              power
45   trg_lane    005dee1      sign-off     +38.5 / +50.9 0            +9.6       0     0            PASS, 4.988 / 4.868 mW
45   bongo_trg   005dee1      sign-off     +24.3/+78.2   0            +6.3       0     0            PASS, 124.51 / 120.22 mW;
                                                                                                     54.45% placed
46   bongo_trg   (work tree)  CTS          --            --           --         --    --           54.58% placed, banks -93.6
47   bongo_trg   (work tree)  sign-off     -9.6 / --     --           --         --    --           mended RTL, --only slack
48   testbench   (work tree)  RTL          --            --           --         --    --           deskew sweep, both grades
49   trg_lane    10e2aab      sign-off     +39.4 / --    0            +8.9       0     0            PASS, both grades
49   bongo_trg   10e2aab      sign-off     +10.1/+64.0   0            +10.2      0     0            FAIL: scan_out[9] drivers
50   bongo_trg   e4a7c72      sign-off     -18.6 / pass  --           --         0     0            --only, core skew 102.0
51   bongo_trg   0839c34      sign-off     --            --           --         0     0            FAIL: scan_out[9] drivers
52   bongo_trg   6792294      sign-off     +20.2/+74.1   0            +9.3       0     0            --only structure, equiv,
                                                                                                     rtl, slack: PASS
53   trg_lane    6792294      sign-off     +39.4 / +47.3 0            +8.9       0     0            PASS, both grades, 4.87 /
                                                                                                     4.91 mW
53   bongo_trg   6792294      sign-off     +20.2/+74.1   0            +9.3       0     0            PASS, both grades, 122.88
                                                                                                     / 123.81 mW; 54.17% placed
54   bongo_trg   (trial)      placement    --            --           --         --    --           reset ports' buffers only:
                                                                                                     6,324 um2
55   bongo_trg   (trial)      final        +30.2 (flow)  0            +10.4      0     0            repairs of placement not
                                                                                                     kept: 52.7% placed (flow)
56   bongo_trg   ba9ade8      sign-off     +28.6/+82.5   0            +9.1       0     0            PASS, both grades, 52.94%
                                                                                                     placed; 123.56 / 124.54 mW
57   bongo_trg   (work tree)  final        +30.1 (flow)  0            +9.7       0     0            flip-flop sizes held in
                                                                                                     placement: 123.33 mW
58   bongo_trg   (trial)      final        -7.3 (flow)   --           --         --    --           sizes held in every stage:
                                                                                                     stopped at the spares
59   bongo_trg   bfeda10      sign-off     +31.6/+85.5   0            +9.8       0     0            PASS, both grades, 53.00%
                                                                                                     placed; 123.33 / 124.29 mW
==== =========== ============ ============ ============= ============ ========== ===== ============ =============

Records:

* ``01-lane-place-planned-outline.rst``
* ``02-lane-place-derived-outline.rst``
* ``03-top-place-first.rst``
* ``04-top-place-derived.rst``
* ``05-bench-lane-reset.rst``
* ``06-latency-straddle.rst``
* ``07-lane-signoff.rst``
* ``08-top-global-route.rst``
* ``09-mutants.rst``
* ``10-top-route-signoff.rst``
* ``11-top-route-closed.rst``
* ``12-region-groups.rst``
* ``13-clock-slew-aim.rst``
* ``14-final-pass.rst``
* ``15-top-grid-ir.rst``: the top's grid and static IR drop (runs 14, 15 and 19)
* ``16-stack-landings.rst``: the via stacks over the partitions and DRC at the top (runs 14, 15, 16 and 19)
* ``17-eco-repeaters.rst``: repeaters of the ECO at their planned points (runs 14, 15 and 19)
* ``18-clock-trunks.rst``: the ring clock's trunk, balanced trunk leaves and flat timing (runs 14, 15, 16 and 19)
* ``19-clean-checkout.rst``: the first whole run from a clean checkout
* ``20-late-leaves-utilization.rst``: delay buffers out of late leaves on extracted wires, placed utilization
* ``22-release.rst``: the release run (run 21 at 8e7490b and run 22 at d073db4)
* ``22-views-readback.rst``: the hand-off views of the release run and their read-back
* ``23-pin-clearance.rst``: pins clear of the supply grid, and no routing marker at either level
* ``24-drc-windows.rst``: the windows that the DRC deck judged in the release runs and further draws, and their union
* ``25-gds-outline.rst``: each level's GDS against its outline and its LEF, releases 1.0 and 1.1
* ``26-spare-cells.rst``: spare cells at both levels, and the sign-off checks that they could upset
* ``27-equiv-top.rst``: the synthesized top proved equivalent to its RTL, and the self-test of that proof
* ``28-mutants.rst``: the survivors of the release run's mutant check, the ``recovery`` run and the partition
  testbench
* ``29-release-1.1.rst``: release 1.1 (runs 29 and 30), with ``signoff run --release``
* ``30-deskew-range.rst``: the deskew sweep on release 1.1's and 1.2's RTL (runs 31 and 32), the worst case's
  trace and the derivation that missed two cycles
* ``31-metal-patch.rst``: release 1.2's change in metal on release 1.1's top (run 33), the two spare-cell attempts
  that missed setup, and the patched top's sign-off, frozen table and DRC window
* ``32-release-1.2.rst``: release 1.2 (runs 34 and 35), with ``signoff run --release``
* ``33-grade-trial.rst``: the 1.2 GHz grade's first layout with the flow at 833.3 ps (run 36), the worst paths by
  family against release 1.2, and the trial of the three levers (run 37)
* ``34-grade-bench.rst``: the deskew sweep, the cases and the testbench at both grades (run 38), and the partition
  testbench's finding at 1.2 GHz
* ``35-release-2.0.rst``: release 2.0 (runs 39 and 40), with ``signoff run --release`` of all four configurations
* ``36-power-breakdown.rst``: where release 2.0's power goes (run 41), the partitions' run counted at each grade, and
  the levers' estimates
* ``37-power-attempts.rst``: the power recovery's three attempts (runs 42 to 44), and a trial against two own checks
  (run 46)
* ``38-release-2.1.rst``: release 2.1's sign-off from a clean checkout (run 45), with ``signoff run --release``
* ``39-defects.rst``: the five defects of release 2.1's RTL, their mends, tests and checks, the layout trials (run
  47), the deskew sweep on the mended RTL (run 48) and the clean sign-off run 49
* ``40-release-2.2.rst``: the layouts after run 49 (runs 50 to 52) and release 2.2's sign-off from a clean checkout
  (run 53)
* ``41-release-2.3.rst``: the top's placement without the timing-driven placement's repairs, the ECO's repeaters
  by load group and the flip-flops' sizes held at placement (runs 56 to 58), and release 2.3's sign-off from a clean
  checkout (run 59)

``signoff.csv`` holds the figures of the last whole sign-off run of each level, written by ``signoff run --record``.
The pictures are ``trg_lane_final.png`` (routed partition, run 07), ``bongo_trg_place.png`` (top placement, run 04)
and ``bongo_trg_final.png`` (routed top, release 2.3, drawn by ``make image-top`` from run 57's build,
whose final DEF equals run 59's), with the
partitions drawn as abstracts.