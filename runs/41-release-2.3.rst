=============================================================================
41: Release 2.3, the top's placed utilization within its band, runs 56 to 59
=============================================================================

Release 2.2's layout missed one own check, the top's placed utilization (54.17% against 50% to 54%), and
``make signoff`` ended with status 2 from the metrics target. Release 2.3 changes only the top's placement and ECO
scripts; the RTL (frozen at dddf704), the constraints, the partition's layout and every limit are release 2.2's. Runs
56 to 59 are this record's.

Run 56: no repair of the timing-driven placement kept (commits ab33402 and ba9ade8)
===================================================================================

Two changes, each with its reason in its commit:

* The top's timing-driven placement keeps none of its own repairs (``-keep_resize_below_overflow 0``, in place of
  0.2); the design repair after placement buffers what the placed wires need. This is run 55's trial (record 40).
* The ECO stage plans its repeaters for each group of loads that miss the slew limit, a load joining the first group
  whose centre lies within the repeater's reach of 70 um. In run 55 one net from the core reset's decode drove the
  enables of the CRC hop gates under partitions 1 and 6, 136 um on either side of the driver; the chain was aimed at
  the loads' mean, beside the driver, and both enables kept 383 and 378 ps against 320 ps through both rounds of the
  ECO. Grouped, the first round left no slew miss.

``make -k signoff THREADS=8`` in a clean clone of ba9ade8 (empty build folder and empty ``HOME``, 45 minutes):
``SIGNOFF PASS`` in all four configurations, all 15 metrics targets met at each grade (top placed 52.94%, final
54.47%), every own check passing. But the top's power on the workload rose: 123.56 mW at 1.125 GHz and 124.54 mW at
1.2 GHz, against 122.88 and 123.81 mW in run 53, so the 1.125 GHz target of the power recovery (122.9 mW) was missed
by 0.66 mW. Top setup +82.5 ps at 1.125 GHz and +28.6 ps at 1.2 GHz, hold +9.1 ps.

Cause. Run 53's top layout was built again from commit 9484314 and its power check alone run on it (``signoff run
--only power``): 83.907 mW without the partitions, which with the partitions' 8 x 4.871 mW gives run 53's 122.88 mW.
Instance by instance against run 56, the top's own cells and the banks' macros drew 0.68 mW more. The repair
buffers drew 0.81 mW less, but the repair after placement had sized flip-flops up instead of buffering their loads:
``SDFHx1`` fell from 6,888 to 4,522 cells, and ``SDFHx2`` to ``SDFHx4`` rose from 547 to 2,913.
The flip-flops drew 0.92 mW more, on every clock edge whatever their data; the clock tree drew 0.23 mW more.

Run 57: the flip-flops' sizes held in the repair after placement (commit bfeda10)
=================================================================================

The repair after placement may not choose ``SDFHx2`` to ``SDFHx4``, so it buffers the flip-flops' loads; the later
stages' repairs stay free. Built in the working build: placed 52.8% in the flow's count, flow setup +30.1 ps and
hold +9.7 ps after the ECO (flow constrained at 1.2 GHz), no slew miss, no router marker, banks 84.0 ps ahead at SS.
The power check alone read 84.36 mW without the partitions, 123.33 mW with them: 0.45 mW over run 53, 0.43 mW over
the target. Against run 53 the flip-flops still drew about 0.25 mW more (the global route, tree and route stages'
repairs sized 1,196 of them up, and more of them stand at LVT), the clock tree 0.16 mW more (254 BUFx8 clock
buffers at LVT against 137, 120 BUFx4 against 280) and the logic without a unit name 0.21 mW more, with the repair
buffers 0.21 mW less.

Run 58: the flip-flops' sizes held in every stage's repair (trial, not committed)
=================================================================================

The same rule for the whole top layout (the placement, tree, global route, route and ECO stages): setup on
extracted wires came to -7.3 ps ahead of the ECO (+41.1 ps in run 57), the power recovery stopped at +15.1 ps, under
its 30 ps margin, and the finish stage stopped on a register 40.0 um from its nearest spare cluster. The later
stages need the flip-flops' sizes, so this trial went no further.

Run 59: ``make -k signoff THREADS=8`` in a clean clone of bfeda10
=================================================================

Empty build folder and empty ``HOME``, started 20:02, ended 20:46 with status 0 (43 minutes). The top's final DEF has
the same digest as run 57's working build::

    SIGNOFF PASS trg_lane: 26 passed         power 4.87 mW, setup +47.3 ps, hold +8.9 ps
    SIGNOFF PASS trg_lane_1200: 26 passed    power 4.91 mW, setup +39.4 ps, hold +8.9 ps
    SIGNOFF PASS bongo_trg: 28 passed        power 123.33 mW, setup +85.5 ps, hold +9.8 ps
    SIGNOFF PASS bongo_trg_1200: 28 passed   power 124.29 mW, setup +31.6 ps, hold +9.8 ps

Nothing is pending. Sign-off 1.6d marks lock, frozen, antenna, rebuilt, faults and record not applicable in these
runs (and macros and levels at the partition), so each configuration counts one check fewer than run 53's. Own
checks, all passing:

* metrics: all 15 targets met at each grade. Top placed 53.00% (cells 6,176.7 um2 and banks 2,247.2 um2 over
  15,894 um2 outside the partitions), final 54.97%; hold buffers 1.80%; SLVT 4.2%, 2.8% over the hierarchy; IR drop at
  the top VDD 1.538% and VSS 1.650% at 1.125 GHz (1.537% and 1.648% at 1.2 GHz), both levels 1.804% and 1.809%
  (1.801% and 1.807%). The partition's figures equal run 53's; its final DEF equals the one
  built again from commit 9484314.
* clock trees at both levels: the top's core insertion 352.8 ps and skew 55.7 ps at SS, banks -84.0 ps and partitions
  -8.8 ps against the balanced arrival, ring skew 65.4 ps; the partition's as in run 53.
* scan: 10 chains in the partition and 100 at the top, 0 wrong bits.
* four-state run: 149 outputs, 0 failures, with the listed miss of ``synd_valid`` (record 39).
* flat timing at both grades: func SS setup +86.6 ps (1.125 GHz) and +32.7 ps (1.2 GHz), hold at FF +8.9 ps;
  every run passes.
* reset paths 14 of 14, and the self-test fails on each planted fault.
* views read back against sign-off: 12 passed, every slack equal to sign-off's to 0.1 ps.
* GDS against outline and LEF at both levels: 6 passed each.
* the synthesized top against its RTL: EQUIVALENT, 2,481 of 2,481 compare points.

The power recovery's target at 1.125 GHz is missed: 123.33 mW against 122.9 mW. Three attempts are recorded here
(runs 56, 57 and 58); the best is run 59's layout, and the cause is the top's repairs, which size flip-flops up where
the placement's own buffers are not kept. The 1.2 GHz target (125.9 mW) is met by 1.6 mW.

Not run
=======

``signoff run --release`` was not run on run 59's build. The layout picture ``runs/bongo_trg_final.png`` is from run
57's working build (``make image-top``), whose final DEF equals run 59's.
