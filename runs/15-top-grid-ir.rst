===========================================
15: Top grid, static IR drop at the banks
===========================================

Run 14 missed the top's IR share at the banks::

    OPEN  ir           fail drop/VDD: 4.4096 % (at most 2), 30.9 mV at u_bank5.u_macro (335.74, 25.968)
                       fail drop/VSS: 3.2109 % (at most 2), 22.5 mV at u_bank2.u_macro

The share is now 2.5% at the top and 0.5% in the partition, 3% in all (Clocking, latency and power notes, section
Power).

Where the drop was lost
=======================

The drop of run 14 was split along its worst path from the IR check's own reports: ``ir/VDD.current.csv`` gives the
current of every resistor of the grid, and a SPICE deck of the same grid, written by the open tool from sign-off's
database, gives each resistor's value. Node voltages rebuilt from the feed points matched every pin voltage of
``ir/VDD.voltage.csv`` within 0.007 mV. The path shown is the route that carries the largest share of the pin's
current, and "all routes" weighs every route by its share. This analysis was a scratch script and is not kept in the
repository.

========= ======================== ======================== ========================
Level     u_bank5 VDD, run 14      u_bank7 VDD, run 15      u_bank2 VSS, run 15
          path / all routes (mV)   path / all routes (mV)   path / all routes (mV)
========= ======================== ======================== ========================
M9        9.72 / 10.52             0 / 0.66                 0 / 0.67
V8        1.62 / 0.61              0.28 / 0.18              0.24 / 0.31
M8        11.24 / 10.35            3.05 / 2.71              4.86 / 3.68
V7        0.21 / 0.27              0.38 / 0.26              0.22 / 0.21
M7        1.96 / 1.33              0 / 0.81                 0.82 / 0.68
V6        0.44 / 0.51              0.75 / 0.63              0.53 / 0.56
M6        1.33 / 3.31              1.88 / 3.38              1.02 / 2.98
V5        0.57 / 0.50              0.81 / 0.54              0.67 / 0.54
M5        0 / 1.26                 0 / 0.91                 0 / 1.06
V4        1.06 / 0.72              1.47 / 0.74              1.24 / 0.72
M4        2.71 / 1.46              3.75 / 1.52              3.50 / 1.69
total     30.87                    12.35                    13.10
========= ======================== ======================== ========================

In run 14 two thirds of the drop lay on M9 and M8. All 14.3 mA of the feed point at (312.5, 18.875) ran through
3.4 um of M9 to the first M8 crossing (9.7 mV), and the M8 runs to the bank took 11.2 mV over 22 um. Each bump fed
one point on each of its one or two straps, and the straps of one rail covered a sixth of M8 and of M9 (1.6 um at a
pitch of 10 um). VDD lost 1.2 points more than VSS because the nearest VDD bump to ``u_bank5`` stands 24 um away and
the nearest VSS bump 7 um. The stack into the bank's M4 pin has two cuts on V4 (1.1 mV at 0.18 mA), and the bank's M4
pin itself took 2.7 mV.

Fix
===

* M8 and M9 straps of 2.0 um, the layers' largest width, at 1.0 um spacing and a pitch of 6 um for each rail
  (``flow/top/pdn.tcl``), since the two layers carry supply only. They cover two thirds of each layer.
* A bump feeds every strap of its rail that lies whole under its 16 um pad, at points 2 um apart along the pad's
  height: 392 feed points for each rail instead of 31 and 32. The bumps keep their sites and the 50 um pitch for each
  rail.
* The M8 straps are offset so that the partitions' edges fall into gaps (record 16 gives the reason).
* The partition's own IR run is fed at the stacks that land on its M5 pins (143 VDD and 154 VSS points, written by
  the top's grid stage), so that the drop along those pins counts at the partition alone.

The bump rows did not move to the bank groups. With VDD and VSS alternating every 25 um, a bank pair 22 um wide
cannot have both rails near both banks, and after the change the upper layers carry a quarter of the drop.

Result
======

Run 15 is the layout at commit ac64a7a (``make final-top THREADS=8``) with ``signoff run signoff/bongo_trg.toml -j 12``
(28 minutes). Run 16 is the same flow with the M3 strip at the partitions' edges; its layout had no sign-off run of
its own, and run 19 rebuilt it from a clean checkout with the same clock-tree, repeater and router figures, and signed
it off:

======================== ================ ================ ================
Figure                   Run 14           Run 15           Run 19
======================== ================ ================ ================
Top VDD drop             4.41%, 30.9 mV   1.76%, 12.4 mV   1.79%, 12.5 mV
Top VSS drop             3.21%, 22.5 mV   1.87%, 13.1 mV   1.91%, 13.4 mV
Partition VDD / VSS      0.14% / 0.14%    0.23% / 0.17%    0.23% / 0.17%
Hierarchy, worst rail    4.55%            2.10%            2.08%
======================== ================ ================ ================

The partition figures come from its own sign-off runs (run 12 fed over all of its M5 pins, run 15 and later at the
stacks). Both levels are within their shares and the sum within 3% (``make metrics``). The drop now lies mostly below
M8: M6 between the M7 straps (up to 3.4 mV over all routes), the bank's own M4 pin and the two-cut V4 stack into it.
These are the next places to look if the shares tighten.

Failed attempt: the first layout of the denser grid (offset 1.0 um) put an M8 strap across the partitions' lower
edge. Its stacks landed on the row where the partitions' lower pins leave, and the router ended with 1,209 markers,
714 of them M7 shorts next to partitions 3 and 4. That layout was stopped before sign-off.
