===============================================
11: Top route closed, second whole sign-off run
===============================================

``make final-top THREADS=8`` at commit e31e955 (node 8 hold in the RTL, partition abstract opened at its pins,
further detailed-route calls), then ``signoff run signoff/bongo_trg.toml -j 10`` on that layout (35 minutes).

Three changes took the route from 2,674 markers to 5. The partition's LEF closed M5 to 0.023 um beyond its outline
over its 300 edge pins; the views step now clips the obstructions to the outline and opens M5 around each edge pin
(``flow/lane/abstract_edges.py``). The violations left then sat at the two lower corners of the central region, where
soft blockages keep global placement out (449 to 303). Last, up to three further detailed-route calls start from the
routed wires; the second took 133 violations to 5.

=============================== ============================= =============================
Figure                          Run 10                        Run 11
=============================== ============================= =============================
Router markers, final layout    2,674                         5
Setup SS, extracted (sign-off)  +41.5 ps                      +40.4 ps
Hold FF, extracted (sign-off)   +10.5 ps                      +11.0 ps
Core clock skew SS / FF         108 / 94 ps                   77.7 / 76.4 ps
Core insertion SS               365 ps                        334 ps
Utilization, hold buffers       55.0%, 1.7%                   55.3%, 1.9%
Crossings without an entry      969                           0
=============================== ============================= =============================

The run ended in SIGNOFF FAIL with 19 checks passed. Routing, LVS, parasitics, crossings, gatesim and levels failed
only because their pending rows no longer had anything to cover, so the rows were removed. The open items, from the
report::

    OPEN  ir           fail drop/VDD: 4.4116 % (at most 2), 30.9 mV at u_bank5.u_macro (335.74, 25.968)
                       fail drop/VSS: 3.2109 % (at most 2), 22.5 mV at u_bank0.u_macro (190.844, 25.584)
    OPEN  drc          fail rule/M6.W.2: 127 of 'Max. vertical width of M6 : 640nm' at (179.93, 7.77) ...
                       fail rule/V7.M7.EN.1: 9 of 'Min. enclosure of V7 by M7 ...' at (107.35, 78.55) ...
    OPEN  clocks       fail slew/func/TT: 99.946 ps (at most 60), u_crc_check.left_q[108]$_DFF_P_/CLK; 128 of 7523 pins over
    OPEN  electrical   fail slew/func/SS: 50 pins over; worst rebuffer7394/A 0.4949 ns (at most 0.32)

Coverage stayed at 97.9% of lines and 96.1% of branches, and the mutant check at 28 of 30 and 19 of 20.

The clock slew and most of the data slew misses have one cause. The combine hops' regions fill the band under
partitions 1 to 6, and cells of no group are kept out of them. Clock leaf buffers of the lane zones and repair
buffers were legalized up to 150 um away, under partitions 0 and 7 or at the corners of the central region: the
leaf of the 13 flops of ``u_crc_check.left_q[108]`` stood at x = 44 um, its flops at 138 um. Three repairs were tried
on the routed layout against the data slew (the design repair, larger drivers, a repeater halfway along each net)
and none helped; the fix belongs before legalization (run 12).

The IR drop is now at the banks, not in the pin strips: the cells around the lower banks see about 3.6% and the
bank pins 4.4%, against the top's share of 2%. The M6 width markers stand at the via stacks from the M8 straps to
the partitions' M5 supply pins, where the stack's M6 landing takes the strap's width.
