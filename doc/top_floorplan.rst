=======================
Bongo-TRG top floorplan
=======================

The top ``bongo_trg`` is a strip of eight ``trg_lane`` partitions with a
central region between partitions 3 and 4 that holds the eight banks and the
trigger core. A lower band runs under the whole strip and an upper band over
it. All sizes below are in microns on the ASAP7 grid (site 0.054 x 0.27, M5
track pitch 0.048).

Die and bands
=============

The partition outline is read from its abstract, 56.16 x 84.24 (1040 sites by
312 rows). The die follows from it:

=================== ============ ==================================================
Item                Size         Derivation
=================== ============ ==================================================
Edge margin         0.144        below and above the core, 3 M4 pitches
Lower band          4.32         16 rows
Partitions          84.24        312 rows, placed at y = 4.464, all R0, abutted
Upper band          2.43         9 rows
Core height         90.99        337 rows
Die height          91.278       core and both margins
Central region      96.768       224 x 0.432, the least common step of site and
                                 M5 track, so lanes 4 to 7 keep both grids
Die width           546.048      8 x 56.16 + 96.768, no margin at the ends
Core area           49,685
Partition area      37,848       8 x 4,731
Outside partitions  11,838       bands and central region
=================== ============ ==================================================

The edge margin keeps the outermost rails, and the via stacks on them, inside
the die.

Lanes 0 to 3 stand left of the central region and lanes 4 to 7 right of it,
with no gap between neighbours. The row next to each partition edge is removed
in both bands, because its rail would lie on the partition's outline. Under
the partitions the bands therefore hold 15 and 8 rows (4.05 and 2.16).

Banks
=====

Each side of the central region holds one group of four banks in two rows. In
a row the left bank is mirrored (MY), so its pins face right, and the right bank
stays in R0 with its pins on the left. Both face a channel of 6 between them
that holds the bank registers. The left group (banks 0 to 3) stands against
partition 3 and the right group (banks 4 to 7) against partition 4.

============ ======= =========================== ============================
Bank         Orient  Lower left corner           Note
============ ======= =========================== ============================
0, 2         MY      224.656, 10.224 and 49.344  pins at x = 233.016
1, 3         R0      239.040, 10.224 and 49.344  pins at x = 239.040
4, 6         MY      298.720, 10.224 and 49.344  pins at x = 307.080
5, 7         R0      313.008, 10.224 and 49.344  pins at x = 313.008
============ ======= =========================== ============================

Every bank is moved by less than one track pitch so that its pins lie on M5
tracks, and its y origin is a multiple of the M4 pitch. The channels are then
6.024 wide on the left and 5.928 on the right. The rows of banks leave 5.76
below, 5.52 between and 5.76 above, so no plain channel is wider than 10. The
trigger logic takes the 51.3 between the two groups, over the trigger pins.
The floorplan step stops with an error where a bank stands outside the central
region, in another orientation, with its pins away from its channel, or where a
channel is wider than 10.

Utilization
===========

We count top cells and banks over the core less the partition footprints, with
taps and end caps left out. The banks take 2,247 (8 x 8.36 x 33.6), so the
target of 52% leaves 3,909 for the top's own cells. The plan's estimate of
4,000 gives 52.8%.

Sizing against trial synthesis
------------------------------

Trial synthesis of the top gave 32,281 cells and 7,324 registers. With
scan flops in, the top's own cells take 5,253 at the floorplan and 6,312 after
placement with port buffers and repair, so the plan's die reaches 72% at
placement, against the target of 52%. The central region is the one setting
that changes the die. At 146.016 (338 x 0.432, die 595.296 wide) the area
outside the partitions is 16,319 and placement reaches 51%. The sizes above
stay the plan's until that choice is made.

Pins
====

Pins lie on M5 on the upper and lower edges and on M4 at the ends.

=============================================== ================================================
Ports                                           Place
=============================================== ================================================
``lane<i>_*``                                   upper edge over partition i
``trig_*``, ``core_clk``, ``core_rst_n``        lower edge, 16 either side of the die centre
``ring_in_*``, ``ring_clk``, ``ring_rst_n``     left end, within the lower band
``ring_out_*``                                  right end, within the lower band
``scan_in``, ``scan_out``, chains 16 to 95      lower edge under the chain's partition
``scan_en``, ``scan_in``, ``scan_out``, 0 to 15 lower edge, left half of the central region
=============================================== ================================================

Ports are found by name pattern and instances by master, so the scripts hold
no list of names.

Power grid
==========

====== ============== =========== ========================================
Layer  Width          Pitch       Where
====== ============== =========== ========================================
M1     0.018          0.54        rails under every row
M2     0.018          0.54        rails under every row
M5     0.12           2.16        central region, bands, over the banks
M6     0.288          4.32        central region and bands
M7     0.544          10          central region and bands
M8     1.6            10          whole die, horizontal
M9     1.6            10          whole die, vertical
====== ============== =========== ========================================

Pitches are for one VDD and one VSS strap. The banks' supply pins run along M4,
so the M5 straps cross them with vias. Over each partition the grid has only
M8 and M9, and a via stack from M8 to every crossing of a partition M5 supply
pin. M6 and M7 above the partitions stay free for the top's buses.

The grid step checks that both nets are connected throughout and stops where
a strap on M6 or M7 crosses a partition.

The plan has no M7 straps. The grid builder could not stack M6 to M8 without a
shape on M7, so we added M7 straps in the central region and the bands only,
where they take about 11% of the M7 tracks. Vias from M6 to M7 and from M5 to
M8 use a cut pitch of 0.078, and those from M8 to M9 one of 0.114, which keeps
their cuts within the kit's spacing rules.

Bumps
=====

Supply enters from flip-chip bumps on M9. There are two rows, at 20.639 and
70.639 (the die's centre line less and plus 25). Along a row the sites lie 25
apart from 10.524 and alternate VDD and VSS, and the second row starts with
the other rail. Each rail then has 22 bumps on a staggered 50 grid.

A bump feeds every strap of its rail on M9 under its 16 wide pad, which gives
33 feed points for each rail. The pdn step writes the sites to
``build/bongo_trg/bumps.csv`` and the feed points as the ``sources`` lines of
the sign-off ``[power]`` table to ``build/bongo_trg/power_sources.toml``.

Partition abstract
==================

The top reads the partition as a block from its abstract. It is written from
the partition's furthest stage that exists (final, route, clock tree, placement,
grid or floorplan), with the outline, the signal pins, M1 to M5 closed and the
M5 supply straps as pins, and with a timing view at the slow corner from the
partition's constraints less their driving cells. Before the partition has a
floorplan, an outline abstract of the planned size stands in, with M5 supply
straps at the partition's pitch and no signal pins. It serves the floorplan and
the grid only. ``build/abstract/trg_lane.source`` names the stage that was used.
