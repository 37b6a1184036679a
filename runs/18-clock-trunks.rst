==================================================
18: Ring clock trunk and balanced trunk leaves
==================================================

Run 14 gave the ring clock a plain tree from the tree builder, which spread 269 ps at SS (insertion 628 ps) and
156 ps at FF, and flat timing found one hold miss that rests on that spread::

    FAIL  func_SS: hold -3.7 ps at u_trig_cfg.u_sync_status.q[23]$_DFF_P_/SI from scan_in[18] (sign-off +20.3 ps)

A cap on the grid's via rows had also moved the core tree from 50 to 116 ps of skew (record 16).

Causes
======

The core clock's trunk is placed by script, and the tree builder builds only the subtree below each tap, balancing
within that tap alone. The subtrees differ in depth: at the clock-tree stage of run 14 a zone tap with one flop had
a subtree of 23 ps, a lane zone's 60 ps and a central tap's 140 ps. The trunk is the same for every tap, so the
spread of the subtrees became the skew, and a small change of placement moved flops between leaves and the skew by
tens of ps.

The ring clock's sinks are the eight partitions' ``ring_clk`` pins along the lower band, a few node flops beside
them, and about 1,070 flops in the left half of the central region, most behind a hundred clock gates. Its port is
at the die's left end. The tree builder balanced the gated branches against the free flops coarsely: at the
clock-tree stage the flops arrived 288 to 516 ps after the port, and the partitions 360 to 480 ps.

Fix
===

* The ring clock gets the core's trunk in a row of its own, four rows above the core's. A chain of four buffers
  along that row carries the port to the root at the die's centre. The partition pins hang on the pair buffers, the
  flops on zone taps, and the clock gates on a tap of their own for each half of the die. The first trial hung the
  gates on the trunk as the core's one gate is; one trunk buffer then drove about a hundred gates across the central
  region and clocked their registers 175 ps after the partitions.
* After the tree builder, every trunk leaf of both clocks (zone tap, partition pin, clock gate on the trunk) whose
  registers arrive early at SS gets BUFx4 buffers ahead of it, at most two a round and in up to five rounds, until it
  is no more than 12 ps earlier than the latest leaf of the first round (``flow/top/cts.tcl``). A buffer can
  overshoot: in run 15 one core leaf ended 22 ps after that target. Two trials failed first. A target
  taken afresh in each round ran away when one chain added more than expected (the core's latest leaf went from 312
  to 391 ps in four rounds). A second pass that evened out every cell driving registers added 804 buffers to the
  core and 235 to the ring and overshot the ring's target by 100 ps.
* The clock-tree check (``make check-clock-tree-top``) now holds the ring clock to 1,000 ps of insertion, a quarter
  of its period, and 100 ps of skew, as the core clock. Its self-test fails on a ring spread of 160 ps.

Result
======

======================= ================ ================ ================ ================
Figure                  Run 14 final     Run 15 tree      Run 15 final     Run 16 final
                                         stage
======================= ================ ================ ================ ================
Core skew SS / FF       49.6 / 46.6 ps   31.2 / 33.6 ps   57.6 / 52.5 ps   63.0 / 56.4 ps
Core insertion SS       311 ps           326 ps           353 ps           357 ps
Ring skew SS / FF       269 / 156 ps     40.8 / 27.4 ps   53.6 / 51.5 ps   51.5 / 50.7 ps
Ring insertion SS       628 ps           485 ps           524 ps           512 ps
Banks' offset SS / FF   -70 / -40 ps     -69 / -41 ps     -72 / -43 ps     -71 / -42 ps
Hold buffers            1,578            516              879              846
Balancing buffers       --               68               68               68
======================= ================ ================ ================ ================

The tree-stage figures are on placement estimates and the final ones on the flow's extraction (``make final-top``,
``reports/6_final_clock.tsv``). On extracted wires the partitions' pins arrive 40 to 45 ps after the top's flops
of the same clock, against a few ps at the tree stage: the wire from a pair buffer to a partition pin runs through
the pin strip and is longer routed than estimated. The balancing reads placement estimates, so this bias stays. Both
clocks keep half their skew target in hand.

Flat timing across the hierarchy on run 19 (``make flat-timing``, the run-16 layout rebuilt from a clean checkout)
meets setup and hold in all four sessions, and the hold miss at ``scan_in[18]`` is gone without a hold buffer at the
port:

======= ====== ========== ============= ========= =============
Mode    Corner Setup WNS  Sign-off      Hold WNS  Sign-off
======= ====== ========== ============= ========= =============
func    SS     +18.4 ps   +19.1 ps      +20.9 ps  +20.6 ps
func    FF     +357.7 ps  +356.8 ps     +8.8 ps   +10.3 ps
shift   SS     +333.1 ps  +333.0 ps     +20.9 ps  +20.6 ps
shift   FF     +577.2 ps  +577.2 ps     +8.8 ps   +10.3 ps
======= ====== ========== ============= ========= =============

Run 19 also showed what the balancing leaves on extracted wires: sign-off's port skew failed at TT and FF, where the
scan registers under partitions 0 and 1 arrived up to 45.5 ps after the core clock's mean against 44.4 ps (run 20).
