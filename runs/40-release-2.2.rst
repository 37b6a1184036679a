=====================================================================
40: Release 2.2, the mended RTL signed off, runs 50 to 53
=====================================================================

Release 2.2 is the RTL of record 39 (node 8's hold during a core reset, the deskew's quiet phase, the first read of a
deskew one cycle sooner, the partition's sums and the event record at a reset edge, the ring reset's order in every
node) on a new top layout. Run 49 had failed the top's structure, equiv and rtl checks on ``scan_out[9]``. Runs 50 to
52 found the cause and mended the flow; run 53 is the sign-off from a clean checkout.

Run 50: the output ports' buffers held (commit e4a7c72)
========================================================

The top was built again with the output ports' buffers held through the repairs as well as the reset ports' (169
buffers held). Sign-off ``--only structure,equiv,rtl,slack,clocks`` at both grades:

* structure passed at both grades, so the held buffers changed the repairs; the cause of run 49 turned out to lie
  elsewhere (run 51).
* setup at 1.2 GHz missed by 18.6 ps: ``u_lane3/flit_sof`` into ``u_flit_ctrl.waiting_restart_q`` (flow +3.9 ps).
  Timed in the layout tool on the same netlist, sign-off's parasitics gave the path 20 ps more delay than the flow's
  extraction, most of it on the long wires through the path's repair buffers, and the capture clock 3 ps less.
* the partitions' core clock pins, aimed 25 ps ahead of the top's registers, stood 27.0 ps ahead at the tree stage
  and 1.1 ps behind at SS on the final layout; the path starts at such a pin.
* the ECO stage's useful skew put two delay buffers on 14 registers and one on 27 more (55 in all), which took the
  core clock's spread at SS to 102.0 ps (spare flip-flops at 300.2 ps, delayed registers at 402.2 ps): the project's
  clock-tree check failed against the 100 ps limit.

Run 51: the partitions aimed 50 ps early (commit 0839c34)
=========================================================

Two changes, each with its reason in the commit:

* the partitions' row of the top's skew schedule aims them 50 ps early. At the tree stage they stood 35.9 ps early;
  on the final layout 13.8 ps early at SS. The ECO stage then started at +24.1 ps and added no delay buffer; the core
  skew at SS was 55.8 ps.
* the ECO stage's useful skew keeps a delayed register's arrival 10 ps under the clock's earliest register plus the
  100 ps limit, counting each delay buffer at 25 ps. In runs 51 to 53 no register needed a delay buffer, so this
  bound has not been exercised on a layout.

Sign-off ``--only structure`` failed again on ``scan_out[9]`` at both grades. The routed DEF showed the cause: the
synthesized netlist drives every scan output of the top low through a buffer from one shared tie net, and the scan
stitching moved the port to the chain's last flop but left the buffer on its old net, which kept the name
``scan_out[9]``. A repair hung a register's tied input (``u_tlp_extract.stage1_remainder_q[21]``) on that buffer. In
the DEF the port's net is another one (``net7725``), but sign-off writes its netlist from the layout, where a net and a
port of one name are one net, so the port had two drivers, and equiv and rtl then compared a wrong netlist. The flow's
own netlist did not show it.

Run 52: the old scan nets removed (commit 6792294)
===================================================

The scan stitching now removes a scan output's old net with its tie cells and buffers once no load is left on it,
and renames it otherwise; the top's placement is rebuilt when the scan script changes (the make rule missed that
input). No net named after a port is left without its pin (searched in the final DEF). The partition's layout came out
with the same DEF digest as run 49's, since its flow removed those buffers anyway. Top: placed 53.9%, flow setup
+30.0 ps after the ECO, core skew at SS 47.4 ps, banks -85.3 ps and partitions -7.5 ps at SS. Sign-off
``--only structure,equiv,rtl,slack`` passed at both grades: setup +74.1 ps at 1.125 GHz and +20.2 ps at 1.2 GHz, hold
+9.3 ps.

Run 53: ``make -k signoff THREADS=8`` in a clean clone of 6792294
==================================================================

Empty build folder and empty HOME, started 14:24. Both layouts came out as the working build's of run 52 (the same
figures at every stage)::

    SIGNOFF PASS trg_lane: 27 passed         power 4.87 mW, setup +47.3 ps, hold +8.9 ps
    SIGNOFF PASS trg_lane_1200: 27 passed    power 4.91 mW, setup +39.4 ps, hold +8.9 ps
    SIGNOFF PASS bongo_trg: 29 passed        power 122.88 mW, setup +74.1 ps, hold +9.3 ps
    SIGNOFF PASS bongo_trg_1200: 29 passed   power 123.81 mW, setup +20.2 ps, hold +9.3 ps

Nothing is pending. Own checks:

* clock trees at both levels pass: the top's core skew at SS 47.4 ps (run 49: 99.3 ps), banks -85.3 ps and
  partitions -7.5 ps at SS, ring skew 62.2 ps; the partition's core skew 7.0 ps and capture group -68.2 ps.
* metrics: 14 of 15 targets pass at each grade; the top's placed utilization fails, 54.17% against 50% to 54%
  (cells 6,362.1 um2 and banks 2,247.2 um2 over 15,894 um2 outside the partitions; 55.40% final). Run 49 placed the
  top at 53.85%.
* scan: 10 chains in the partition and 100 at the top, 0 wrong bits.
* four-state run: 149 outputs, 0 failures, with the listed miss of ``synd_valid`` (record 39).
* flat timing at both grades: func SS setup +68.8 ps (1.125 GHz) and +24.1 ps (1.2 GHz) against sign-off's +74.1
  and +20.2 ps, hold at FF +8.9 ps; every run passes.
* reset paths 14 of 14, and the self-test fails on each planted fault.
* views read back against sign-off: 12 passed, every slack within 0.1 ps (func, shift and func_1200 at SS and FF).
* GDS against outline and LEF at both levels: 6 passed each.
* the synthesized top against its RTL: EQUIVALENT, 2,481 of 2,481 compare points.

The run ended at 16:06 with status 2, from the metrics target alone (102 minutes).

Run 54: a placement trial
=========================

With the output ports' buffers no longer held (only the reset ports', as in run 49), the top's placement came out at
6,324 um2 of cells in the flow's count against run 52's 6,326 um2 (53.9% either way), so the held buffers did not
cost the area. The trial was not kept and went no further than placement.

Run 55: the timing-driven placement's own repairs not kept (trial)
==================================================================

The top's timing-driven placement keeps the repairs it makes below an overflow of 0.2, 610 um2 in run 53's
placement. Placed with none of them kept (``-keep_resize_below_overflow 0``) and the design repair after placement
left to buffer what the wires need, the top placed 6,131 um2 of cells in the flow's count (52.7%, against 6,326 um2
and 53.9%), with setup met at placement (+40.7 ps after the repair). Built on to the final stage in the working
build, it routed with no overflow and no router marker, flow setup +30.2 ps and hold +10.4 ps after the ECO, final
utilization 54.2% in the flow's count (55.2% in run 53), but two slew misses were left after the ECO's second round.
It was not signed off, for want of time in the session, and is not committed; it is the next attempt at the top's
placed utilization.

``signoff run --release``
=========================

On run 53's build at commit 6792294, ``signoff run signoff/trg_lane.toml --release`` passed 27 checks and failed
``record``: that commit's ``runs/signoff.csv`` held release 2.1's figures (run 45), and the wire length differed from
them. The commit after the record (9761738) holds run 53's figures. No release run was made for the other three
configurations.

Open
====

The top's placed utilization (54.17%) is the one own check that release 2.2 misses; run 55 is the next attempt. The
useful-skew bound of the ECO stage has not been exercised. ``signoff run --release`` was run for ``trg_lane`` only
and failed its record check on the commit's stale figures.
