===================================================
16: Via stacks over the partitions, DRC at the top
===================================================

Run 14 left two rules open in the 96 of 477 windows that the deck sampled::

    OPEN  drc          fail rule/M6.W.2: 119 of 'Max. vertical width of M6 : 640nm' at (371.30, 7.77) ...
                       fail rule/V7.M7.EN.1: 9 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Cause
=====

Every marker of M6.W.2 lay on a via stack from an M8 strap down to a partition's M5 supply pin, 1.54 um tall
(7.00 to 8.54 um), the height of the via array under the 1.6 um strap. The M6 landing of such a stack spans that
height, against a largest vertical width of 0.64 um. The class is therefore every full stack, not the 119 sampled.
Counted in the final database of run 14, 1,408 stacks onto partition pins had an M6 landing taller than 0.64 um,
and the core grid's 752 vias from its 0.288 um M6 straps to M7 had none.

The V7.M7.EN.1 markers stood at y = 58.55, 68.55 and 78.55 um over partitions 0, 4, 5 and 7. Read from run 14's GDS
at (107.35, 78.55), the stack's V7 array there had 21 rows (76.974 to 78.566 um) and its M6-to-M7 via 20 rows, whose
M7 landing ended at 78.538 um. The stack's M7 is only as wide as a cut, so the last V7 row had no enclosure on two
opposite sides. On those straps the cut grid gave the upper via level one row more than the level below.

Fix
===

``add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch 0.078 -max_rows 4``: each stack takes four rows of cuts,
centred on the strap, which land M6 pads of 0.266 and 0.288 um. Neither is an even multiple of the 32 nm minimum
width, which M6.W.3 forbids. Every level of the stack then has the same four rows, so no V7 row stands beyond the
M7 landing.

========================================= =========== ===========
Stacks onto partition pins, final layout  Run 14      Run 15
========================================= =========== ===========
M6 landing over 0.64 um                   1,408       0
M6 landing within 0.64 um                 0           2,288
========================================= =========== ===========

The counts come from a script that read each final database and measured the M6 boxes of the supply vias.

The earlier cap of six rows (before run 14) had moved the placement and the clock tree (core skew 116 ps, setup
-16.6 ps). The vias do not reach the placement. The tree moved because the tree builder balanced each tap's subtree
alone, and the subtrees' depths differ by two buffers and more; any small change of placement moved which flops
shared a leaf. The clock-tree stage now evens out the trunk's leaves after the tree is built (record 18), and the tree
follows the design: with the new grid, the new straps and the stacks all changed, the core skew came out at 31 ps at
the clock-tree stage and 58 ps on extracted wires.

Result
======

Run 15 (``signoff run signoff/bongo_trg.toml``, same sampled windows) had neither M6.W.2 nor V7.M7.EN.1, and one new
marker class::

    OPEN  drc          fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (175.56, 4.57)
                       in bongo_trg, (353.97, 4.57) in bongo_trg

Both lie under the lower edge of partitions 3 and 4. The partition's own wiring overhangs its outline there: the M3
landing of an edge pin's via stack reaches to 4.573 um, 17 nm below the edge at 4.59 um. Read from the partition's
GDS, its shapes overhang the outline by up to 9 nm on M2, 17 nm on M3, 12 nm on M4 and 23 nm on M5. The partition's
abstract is clipped to the outline (run 11), so the top's router placed an M3 line end 17 nm diagonally from that
corner. The route stage now closes a 40 nm strip of M3 along the lower and upper edge of every partition, which the
ECO's route keeps (``flow/top/route.tcl``).

Run 19, the layout with that strip rebuilt from a clean checkout, passed the DRC check (3 of 3 items) on the same 96
of 477 windows, with no marker in a judged rule::

    PASS  drc          3 of 3 items passed, 2130 s
            note: the deck ran on 96 of the die's 477 windows; --seed draws others

Not checked: the deck ran on 96 of the 477 windows of the die in every run here, as sign-off samples them.
