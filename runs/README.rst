====
Runs
====

One row for each run that decided something, with its record. Slacks are the worst at SS unless the row says
otherwise (setup WNS and TNS, hold at FF), in ps. Overflow is that of global routing, DRC the router's count.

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

``signoff.csv`` holds the figures of the last whole sign-off run of each level, written by ``signoff run --record``.
The pictures are ``trg_lane_final.png`` (routed partition, run 07), ``bongo_trg_place.png`` (top placement,
run 04) and ``bongo_trg_final.png`` (routed top, run 14), with the partitions drawn as abstracts.
