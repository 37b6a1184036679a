=======================
Bongo-TRG top floorplan
=======================

The top ``bongo_trg`` is a strip of eight ``trg_lane`` partitions with a
central region between partitions 3 and 4 that holds the eight banks and the
trigger core. A lower band runs under the whole strip and an upper band over
it. All sizes below are in microns on the ASAP7 grid (site 0.054 x 0.27, M5
track pitch 0.048).

Sizing
======

The plan sized both levels from estimates (19,000 cells a partition and 20,000
at the top). Trial synthesis and placement gave far less in the partitions and
more at the top, so the plan's die (546.048 x 91.53 with a 96.768 central
region) left the partitions 38% to 43% full and the top 72% full. The die is re-derived
from placed areas, with scan flops swapped in, taps and end caps,
port buffers and the placement's repair:

=============================== ================= ================= ==================================
Figure                          Partition          Top               Source
=============================== ================= ================= ==================================
Cells after synthesis           9,384              33,046            synthesis, banks and blocks apart
Cells at placement              10,187             40,460            placement runs below
Cell area at placement          2,026 (taps in)    6,055 (no taps)   as each level counts it
Banks                           --                 2,247             8 x 8.36 x 33.6
Target                          54%                52%               specification
Area asked for                  3,752              15,965            placed area over the target
=============================== ================= ================= ==================================

The die is ``h + 7.29`` high for a partition height ``h`` (bands of 4.32 and
2.43, an edge row of 0.27 at each side), its core ``h + 6.75``, and at 6:1
its width is six times its height. The core less the eight partitions must
hold the top's share, so

``6 (h + 7.29) (h + 6.75) = 8 x 3,752 + 15,965``

gives ``h`` = 80.5, which is 298 rows (80.46), and a partition width of
3,752 / 80.46 = 46.6, which is 46.656 in steps of 0.432. The partition then
reads 54.0% and the top 52.2%. The central region is what the aspect ratio leaves beside the
partitions, in the same steps. The floorplan script computes it from the
partition's abstract and the aspect ratio, so only the partition outline in
the flow settings changes the die. The partition's own derivation is in the
partition floorplan notes.

The top's figures are from the placement described below, which already
carries the outline it sizes. Earlier placements on re-derived dies gave top
areas from 6,045 to 6,260 as the RTL and the repair changed, which moves ``h``
by less than one row pair (0.54).

Die and bands
=============

=================== ============ ==================================================
Item                Size         Derivation
=================== ============ ==================================================
Edge margin         0.27         below and above the core, one row
Lower band          4.32         16 rows
Partitions          80.46        298 rows, placed at y = 4.59, all R0, abutted
Upper band          2.43         9 rows
Core height         87.21        323 rows
Die height          87.75        core and both margins
Partition width     46.656       108 x 0.432
Central region      153.36       355 x 0.432, from the 6:1 aspect ratio
Die width           526.608      8 x 46.656 + 153.36, no margin at the ends
Aspect ratio        6.0012       526.608 / 87.75
Core area           45,925.5
Partition area      30,031.5     8 x 3,753.9
Outside partitions  15,894.0     bands and central region
=================== ============ ==================================================

The edge margin keeps the outermost rails, and the via stacks on them, inside
the die.

Lanes 0 to 3 stand left of the central region (0 to 186.624) and lanes 4 to 7
right of it (339.984 to 526.608), with no gap between neighbours. The row next
to each partition edge is removed in both bands, because its rail would lie on
the partition's outline. Under the partitions the bands therefore hold 15 and
8 rows (4.05 and 2.16).

Banks
=====

Each side of the central region holds one group of four banks in two rows. In
a row the left bank is mirrored (MY), so its pins face right, and the right bank
stays in R0 with its pins on the left. Both face a channel of 6 between them.
The left group (banks 0 to 3) stands against partition 3 and the right group
(banks 4 to 7) against partition 4.

============ ======= =========================== ============================
Bank         Orient  Lower left corner           Note
============ ======= =========================== ============================
0, 2         MY      186.664, 9.024 and 47.040   pins at x = 195.024
1, 3         R0      201.000, 9.024 and 47.040   pins at x = 201.000
4, 6         MY      317.320, 9.024 and 47.040   pins at x = 325.680
5, 7         R0      331.560, 9.024 and 47.040   pins at x = 331.560
============ ======= =========================== ============================

Every bank is moved so that its pins lie half a pitch off the M5 tracks, on
the channel side, and its y origin is a multiple of the M4 pitch. The channels
are then 5.976 wide on the left and 5.880 on the right. With the pins right on
the M5 tracks, the router dropped a via onto nearly every bank pin, and the
via's M4 enclosure came within spacing of the bank's obstruction and supply
pins (about 1,400 violations at the first detailed route). Half a pitch off,
the nearest track on the channel side keeps the via outside the bank. The two
rows split the
partition height into three equal gaps (4.43 below, 4.42 between and 4.41
above), so the bands stay free for trunks and repeaters and no plain channel
is wider than 10. The trigger logic takes the 107.9 between the two groups,
over the trigger pins. The floorplan step stops with an error where a bank
stands outside the central region, in another orientation, with its pins away
from its channel, or where a channel is wider than 10.

Keep-outs and placement groups
==============================

* The tap step cuts the rows 0.27 to the side of each bank and one row above
  and below it.
* The upper band over each partition is a soft placement blockage. Before it
  was added, gates of the syndrome combine that join two partitions' lower
  pins were placed there, two partition heights of wire away from both pins.
  Port buffers and repair may still use the band.
* The three rows of the lower band under each partition, the tap step's cut
  row among them, are a soft placement blockage. They are kept for the escapes
  of the partition's lower pins (234 a partition, all on M5), which leave the
  edge downwards. With top cells up to the cut row, the global routes at these
  pins were the most crowded of the die (see Global route).
* The CRC combine runs in the lower band, one hop a partition (Horner form, see
  the CRC check in the specification). Each hop's 64 registers and the gates
  in front of them are held to the band under the partition where its share
  joins: left hops under partitions 1, 2 and 3, right hops under 6, 5 and 4.
  Left free, the placer drew the hop registers into the central region, and
  held alone, their XOR gates went to the upper band.
* The AND of the eight ``dsk_readable`` flags stands in a region 16 wide in
  the lower band at the middle of the die, where the way out to the outer
  partitions and back is shortest.
* The syndrome combine is one balanced XOR a bit over the eight partitions,
  from their lower pins to ``u_fec_locate`` ``s0_q`` and ``s1_q`` in the
  central region. The hop regions keep every other cell out of the band
  under partitions 1 to 6, and the lower corners of the central region are
  blocked (see Detailed route), so the placer put the gates that join
  partitions 4 to 7 up to 40 above the band in the central region, and the
  wires from partitions 6 and 7 ran up to them and back down. Each gate
  whose inputs all come from partitions on one side of the central region
  therefore joins the band group under the partition nearest the centre
  among them, under partition 1 for partitions 0 and 1 and under 6 for 6
  and 7. Each side's part of the tree so runs along the band towards the
  centre. Gates that join both sides stay free, near the registers. The
  placement step prints the gates that it joined to each group, and stops
  if none joins.

Utilization
===========

Utilization counts top cells and banks over the core less the partition footprints, with
taps and end caps left out. Sign-off's own utilisation figure counts cells,
taps and all macros (the partitions too) over the core, so it reads about 84%
for the same layout.

The placed figure must lie within 2 points of the 52% target (50% to 54%).
The core less the partitions is 15,894 um2, so a point is about 159 um2 of top
cells, and the placement below leaves about 75 um2 under the upper edge. The
final figure, with the clock tree and hold buffers, is reported without a
limit.

=========================== ================ ================ ================
Stage                       Top cells        With banks       Utilization
=========================== ================ ================ ================
Floorplan (scan swapped)    33,111, 5,428    7,675            48.3%
Placement                   41,756, 6,261    8,508            53.5%
=========================== ================ ================ ================

Both rows are from the floorplan and placement runs on this die (``make
floorplan-top place-top``, with the partition placed on its outline). The
placement adds 627 input buffers at the lane ports, 158 output buffers (the
partitions' scan outputs among them) and the repair's buffers. The derivation
above used an earlier placement of 6,055 um2, and this one holds 206 um2
more.

Spare cells
===========

The top carries the partition's spare clusters (Partition floorplan notes, section Spare cells, gives their cells,
ties and names), 27 of them:

* ``b0`` to ``b7``, one in the lower band under the middle of each partition, in the rows at 2.97 and 3.24 below
  the pin strip. That keeps them off the trunks' rows (1.35 and 2.43) and the core clock's zone taps (1.89). The
  clusters under partitions 1 to 6 join the band's region group there, tie cells included, since legalization keeps
  every other cell out of a region.
* ``t0`` to ``t7``, one in the upper band over the middle of each partition, five rows above the partition. Placement
  leaves some write data registers of the banks there, up to 89 um from the clusters below the partitions.
* ``r0c0`` to ``r2c2``, a 3 x 3 grid over the central region at x = 212.2, 263.3 and 314.4 and y = 14.8, 43.9 and
  72.9. The outer columns stand just inside the bank groups and the middle row in the gap between the bank rows, so
  no cluster lands on a bank.
* ``deskew`` and ``sequencer``, one beside each late decode that the settings list (``spare_decode_groups``), at the
  middle of the decode's registers, so that a metal-only change there does not start from a weak gate far away.
  ``deskew`` serves the deskew controller (``u_flit_ctrl`` ``mode_q``, ``window_q``, ``lane_run_q`` and
  ``restart_pending_q``), and ``sequencer`` the sequencer's state loop (``u_trig_seq`` ``state_q`` and
  ``counter_q``). The placement step prints each cluster's place, and stops if a listed decode matches no register.

In the bands a register is at most half a partition (23.3) along the band and about 3 across it from its cluster. A
cell of the central grid is 51.1 x 29.1, which puts its corners 25.6 + 14.5 = 40.1 from the middle. The top's reach
is therefore 40, along x plus y, for every register, and the finish stage fails on a register beyond it. The
release 1.1 layout (run 30) has its farthest register 39.8 from a cluster.

Each flip-flop takes the clock of most of the registers nearest to its cluster, and the trunk stage puts it under
its zone's tap like the top's other registers. The ring clock wins no cluster by that rule, so it takes the one
where its share is largest, and the others take ``core_clk``.

The room for spares is small, because the placed utilization must stay under 54%:

=================================== ============== ======================================
Placement                           Utilization    Note
=================================== ============== ======================================
Run 22                              53.58%         67 left under 54%
Run 26 partition, no top spares     53.81%         the partition's new views, 36 more
                                                   cell area from the top's repair
Run 26, 40 clusters before repair   54.39%         56.0 of spares, 36 more repair
Run 26, 17 clusters after repair    53.96%         23.8 of spares
Release 1.1, 25 clusters after      53.92%         35.0 of spares, 0.55% of the cells;
repair                                             partition with its rows inset
Release 2.0, 27 clusters after      53.20%         37.8 of spares, 0.58% of the cells;
repair                                             flow at 833.3 ps (run 40)
Release 2.2, 27 clusters after      54.17%         37.8 of spares; the timing-driven
repair                                             placement's own repairs kept (run 53)
Release 2.3, 27 clusters after      53.00%         37.8 of spares, 0.58% of the cells;
repair                                             none of the timing-driven placement's
                                                   repairs kept (run 59)
=================================== ============== ======================================

The partition's rebuilt timing views change the top's timing-driven placement and its repair, so the room left
under 54% moves with every rebuild of the partition, by about as much as the whole spare area. One percent of the
top's cell area (63) read 54.2% in run 26. The spares are created after the placement's repair, which then works
exactly as without them. Created ahead of it, they led it to add another 36.

Release 1.2 first tried to set the deskew controller's RUN register together with its mode from a spare AO22 (record
31). The nearest one, in cluster ``r0c1`` 19 um away, had to take an input from a weak AND4 of the mode logic, and
the wire to it slowed that gate by about 50 ps, so ``u_flit_ctrl.restart_pending_q`` missed setup by 13.9 ps at SS.
A fix that taps a late net of the central region needs a spare buffer within a few microns of the net's driver,
which clusters 51 um apart cannot give. Release 2.0 therefore places a cluster at the middle of the deskew
controller's registers, and one at the sequencer's state loop (above). A cluster of 13 cells takes 1.4, under a
hundredth of a point of the top's utilization. Release 1.2 itself needed no spare (record 31).

Pins
====

Pins lie on M5 on the upper and lower edges and on M4 at the ends. They are
placed by the grid stage once the grid stands, clear of every supply shape
within 0.5 um of the edge by two tracks, by the same rule as the partition's
pins. The rightmost M5 strap (VSS) stands 36 nm inside the right edge, and
its via stacks land M4 pads at every other rail. Before the rule, the pins
of ``ring_out_data`` were placed among them, and ``ring_out_data[5]`` ended
against one pad (the router's four last markers from run 13 to release 1.0).

=============================================== ================================================
Ports                                           Place
=============================================== ================================================
``lane<i>_*``                                   upper edge over partition i
``trig_*``, ``core_clk``, ``core_rst_n``        lower edge, 16 either side of the die centre
``ring_in_*``, ``ring_clk``, ``ring_rst_n``     left end, within the lower band
``ring_out_*``                                  right end, within the lower band
``scan_in``, ``scan_out``, chains 20 to 99      lower edge under the chain's partition
``scan_en``, ``scan_in``, ``scan_out``, 0 to 19 lower edge, left half of the central region
=============================================== ================================================

Chains 0 to 16 are the top's core domain and 17 to 19 its ring domain. Lane i
has chains 20 + 10i to 29 + 10i. The top's chains also run through the lower
band, because the CRC hops stand there, so after stitching each of their
ports is moved to the lower edge under the flop it meets, on the nearest free
M5 track at least two tracks from any other pin.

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
M8     2.0            6           whole die, horizontal
M9     2.0            6           whole die, vertical
====== ============== =========== ========================================

Pitches are for one VDD and one VSS strap. The banks' supply pins run along M4,
so the M5 straps cross them with vias. Over each partition the grid has only
M8 and M9, and a via stack from M8 to every crossing of a partition M5 supply
pin. M6 and M7 above the partitions stay free for the top's buses.

M8 and M9 carry nothing but supply, so their straps take the layers' largest
width, 2.0, at the 1.0 spacing that wide straps need, and cover two thirds of
each layer. The first grid had 1.6 straps at a pitch of 10 and covered a sixth
of each layer per rail; its drop at the banks (run 14) lay for two thirds in M9
next to the feed points and in the M8 runs to the banks. The M8 straps are
offset so that the partitions' lower and upper edges (4.59 and 85.05) fall into
the gaps between straps. With a strap across the lower edge, a first layout of
the denser grid stacked vias onto the row where the partitions' lower pins
leave, and the router ended with 1,209 markers there.

Each via stack over a partition takes four rows of cuts. A stack as tall as
the strap landed an M6 pad of 1.54, against the layer's largest vertical width
of 0.64 (M6.W.2), at every one of the 2,288 full stacks; four rows land pads
of 0.266 and 0.288, which are no even multiple of the 32 nm minimum width
either (M6.W.3). The top's grid stage writes these stacks over the first
partition as the feed points of the partition's own IR run, so that the drop
along the partition's M5 pins is counted at its level and not again at the
top.

The grid step checks that both nets are connected throughout and stops where
a strap on M6 or M7 crosses a partition.

The pin strip under each partition (Keep-outs above) holds no grid on M3 to
M5. The grid step keeps it clear with routing obstructions that stand only
while the grid is built, so the band's M5 straps end 0.07 to 0.37 below the
strip and no via stack from the rails stands in it. Before, the straps reached
to within 0.25 to 0.5 of the partition edge, under 454 of the 1,872 lower
partition pins. Those pins had to leave on M6, and their landings left some
6,000 spacing violations on M6 and V6 at the first detailed route.

The plan has no M7 straps. The grid builder could not stack M6 to M8 without a
shape on M7, so M7 straps were added in the central region and the bands only,
where they take about 11% of the M7 tracks. Vias from M6 to M7 and from M5 to
M8 use a cut pitch of 0.078, and those from M8 to M9 one of 0.114, which keeps
their cuts within the kit's spacing rules.

Bumps
=====

Supply enters from flip-chip bumps on M9. There are two rows, at 18.875 and
68.875 (the die's centre line less and plus 25). Along a row the sites lie 25
apart from 13.304 to 513.304 and alternate VDD and VSS, and the second row
starts with the other rail. Each rail then has 21 bumps on a staggered 50 grid.

A bump feeds every M9 strap of its rail that lies whole under its 16 wide
pad, two or three straps, along the pad's height at points one strap width
(2.0) apart, which gives 392 feed points on each rail. The first grid fed each
strap at one point in the pad's centre, and its worst path lost 9.7 mV in the
3.4 of M9 between that point and the first M8 crossing. The pdn step writes
the sites to ``build/bongo_trg/bumps.csv`` and the feed points as the
``sources`` lines of the sign-off ``[power]`` table to
``build/bongo_trg/power_sources.toml``. The sign-off configuration of the top
lists the same points as its power sources, so the drop is judged from the
bumps and not from every strap.

Timing at placement
===================

Placement is timed at the slow corner with ideal clocks, 5% derates, the
locked uncertainties and wires estimated from the placement. The repair step
holds every path across a partition edge to the top's share of its budget
(partition floorplan notes) while it repairs, the read strobe loop at its
read pin only, and the flat paths are then reported with the partition's real
timing view. The partition was placed on
its outline first, and its abstract was written from that placement.

============ ================= ================= ================= =================
Clock        WNS, first run    TNS, first run    WNS, this layout  TNS, this layout
============ ================= ================= ================= =================
core_clk     -916.3            -66,248.7         +23.7             0
lane0..7_clk -315.7            -624 each         +262.6 or more    0
ring_clk     +381.7            0                 +593.1            0
============ ================= ================= ================= =================

The first run is the placement as it stood before this derivation: the CRC
combine with its dense hops, the plan's partition outline with a central
region of 146.016, and a repair of slew and capacitance only. Its worst path
ran from partition 6's CRC share through a 64-term XOR network in the central
region, about 900 ps over. The fixes were, in order of effect:

* The CRC hops in Horner form with a balanced XOR per bit, and the hop
  registers held to the band under their partitions.
* Full adders left out of the top's synthesis. Their sum output drove a hop's
  wire in 590 ps.
* Setup repair in the placement step, against the budgets as above.
* The syndrome combine written as one balanced XOR per bit, and the upper band
  kept free of logic.
* The read strobe AND held to the middle of the die.

The budget report after placement (top's share in ps):

=============================== ========== ========== ==========
Partition pins                  Top share  Budget     Margin
=============================== ========== ========== ==========
``crc_rem``                     517.9      600        82.1
``dsk_mark``                    583.3      740        156.7
``dsk_readable``                704.3      740        35.7
``flit_data``                   366.9      600        233.1
``flit_sof``                    532.9      600        67.1
``flit_valid``                  524.8      600        75.2
``stat_ready``                  581.2      600        18.8
``synd_s0``                     591.9      600        8.1
``synd_s1``                     555.9      600        44.1
``synd_valid``                  465.8      600        134.2
``dsk_mode`` (input)            518.7      600        81.3
``dsk_read`` from RUN register  387.4      600        212.6
``dsk_read`` from partitions    622.4      600        -22.4
=============================== ========== ========== ==========

An output's share runs from the partition pin to the capturing register,
setup included. For ``dsk_read`` from the partitions, the ``dsk_readable``
pin is taken at its own budget (122.2 ps after the edge), so the row reads
the top's 500.2 ps from pin to pin plus 122.2. The ``dsk_readable`` row is the
same loop seen from its start, with the partition's real setup time at
``dsk_read`` in place of its budget. The read strobe loop is the one crossing
over its budget at placement. It meets flat, because the partition uses less
of the loop than its budget gives it, as the partition floorplan notes show,
and after the repair on the global routes it is within its budget too.

Shift mode (10 ns) was not timed on this layout. The previous placement had
+486 ps on core_clk there and +4,170 ps or more on the lane clocks.

Global route
============

The global-route stage (``make grt-top``, database ``4_grt.odb``) routes the
placed top on M2 to M7, times it on the routes, repairs setup with the
partition crossings held to the top's share as in placement, legalizes, routes
every net afresh and times it again. Where the tools provide a check of the
routes (``GRT_CHECK_TCL``), it runs last and names the places that detailed
routing will find crowded. Timing is at the slow corner with ideal clocks, 5%
derates and the locked uncertainties, with the partition's timing view.

The router reports no overflowing gcell edge on any layer, before and after
this work. Its own measure of crowding is the share of the die whose routes ask
for more than detailed routing fills with ease, and that is the figure
the work aimed at. On the previous placement it read 5.2%, with the tightest spot
at 125% at the foot of the right bank group. The check of the routes called
the die crowded, of a kind that stays open in one case in ten, and foretold
10,891 violations of a first detailed routing among 44,078 nets.

Causes
------

The route guides were written out to count the horizontal routes across cuts at the
partition edges. At the edges next to the central region the lower band
carried 200 to 230 nets on M2, M4 and M6, against roughly as many tracks in
its 16 rows. Three quarters of them were repeater chains that the placement's
repair put on the buses from the partitions to the central region
(``flit_data``, ``synd_*``) and on the CRC hops, because the band is the only
room for cells along the strip. Over the partitions, M6 was used only in their
lower half, and mostly right above their lower edge.

The crowded places of the router's check lay in three groups: the gcells at
the partitions' lower edges (a third of the foretold violations), the lower
band between them, and the bank channels with their mouths in the central
region. Every partition has 234 pins on its lower edge, all on M5 in about
38 um, and each of them leaves downwards into the band, where the top's cells
stood up to the tap step's cut row.

Changes
-------

* Three rows of the lower band under each partition, the cut row included,
  are a soft placement blockage (Keep-outs above), so that the pin escapes
  meet no cell pins and local wiring.
* The stage routes every net afresh after the repair. An incremental update of
  the repaired nets left 6% of the die over what detailed routing fills,
  against 4.4% from a fresh route of the same placement.
* The stage repeats no slew and load repair. Tried here, it found no room in
  the rows and was taken back after four minutes.

Each row below is a full run on the same netlist from floorplan to global
route (a row that names an M6 cut reran the global route alone), with the
router's share of the die over what detailed routing fills at its first route,
the check's verdict with the tracks over 115%, core_clk after the repair, and
the top's utilization. An M6 cut takes that share of the router's M6 capacity
away in the lowest 9 um of every partition.

================================== ======= ================== ======== ======= =====================
Run                                First   Check (tracks      core_clk Util.   Note
                                   route   over 115%)         WNS (ps)
================================== ======= ================== ======== ======= =====================
Previous floorplan                 5.2%    crowded (802)      +58.2    52.7%   1 budget group over
Lower band 24 rows                 3.5%    routes (224)       +58.5    46.3%   die 539.568 x 89.91
Lower band 32 rows                 4.0%    routes (314)       +53.6    41.3%
24 rows, density 0.55              3.8%    routes (205)       +15.8    46.4%
24 rows, bank channels blocked     3.6%    routes (198)       +37.9    46.8%
Bands of 18 and 7 rows             4.9%    crowded (408)      +55.6    52.9%
Bands of 20 and 5 rows             4.8%    crowded (662)      +51.5    53.0%
Bands of 22 and 3 rows             6.1%    crowded (730)      +27.7    53.0%
Bank channels blocked              5.1%    routes (377)       -14.0    53.6%   2 budget groups over
Pin strip of 3 rows (adopted)      5.0%    routes (284)       +44.9    53.5%
Pin strip of 5 rows                6.1%    crowded (837)      +43.6    52.9%
Strip, M6 cut 0.4 in lowest 9 um   3.0%    routes (215)       +38.5    53.5%   252 M6 edges over cut
Strip, M6 cut 0.25 in lowest 9 um  3.0%    routes (168)       +44.7    53.5%   235 M6 edges over cut
================================== ======= ================== ======== ======= =====================

A wider lower band helped most, but the die then grows with it at 6:1 and the
top falls well under its 52% utilization. Moving rows from the upper band to
the lower one keeps the die and did not help, and the upper band at 3 rows got
crowded itself. Cutting M6 over the lowest 9 um of the partitions lifted the
trunks off the pin escapes and gave 3.0%, but the router then leaves some 250
M6 gcell edges over the cut capacity, which is overflow in the router's terms.
It is therefore not used. Blocking the bank channels cost 72 ps on core_clk and
did not lower the share.

Result
------

The adopted layout is the previous floorplan with the pin strip
(``make place-top grt-top``):

============================ ================== ==================
Figure                       First route        After repair
============================ ================== ==================
Overflowing gcell edges      0                  0
Die over easy detailed fill  5.0%, worst 119%   4.4%, worst 121%
core_clk WNS / TNS (ps)      -123.6 / -1,620.3  +44.9 / 0
lane0..7_clk WNS (ps)        +102.8 or more     +196.2 or more
ring_clk WNS (ps)            +529.2             +561.6
Budget groups over           7                  0
============================ ================== ==================

The check then finds that the design will route, with the tightest area at
(376.2, 4.6) over partition 4's lower edge asking for 120%, 5% of the die over
100%, and 284 tracks over 115% in all.

The budget report after the repair (top's share in ps):

=============================== ========== ========== ==========
Partition pins                  Top share  Budget     Margin
=============================== ========== ========== ==========
``crc_rem``                     493.0      600        107.0
``dsk_mark``                    514.4      740        225.6
``dsk_readable``                602.9      740        137.1
``flit_data``                   439.1      600        160.9
``flit_sof``                    522.0      600        78.0
``flit_valid``                  468.5      600        131.5
``stat_ready``                  523.3      600        76.7
``synd_s0``                     472.5      600        127.5
``synd_s1``                     507.2      600        92.8
``synd_valid``                  463.2      600        136.8
``dsk_mode`` (input)            419.0      600        181.0
``dsk_read`` from RUN register  317.1      600        282.9
``dsk_read`` from partitions    522.2      600        77.8
=============================== ========== ========== ==========

The chain plan has since moved to 17 core chains (379 flops each) and 3 ring
chains (986 flops, 329 each), which keeps the 20 top chain ports within the
limit of 400. The top now also reads the partition's own LEF and Liberty,
written from its routed layout (``build/trg_lane``), in place of the abstract.
The LEF is the same as the abstract's. The stages were rerun from placement
(``make place-top grt-top``) on that basis:

============================ ================ ================ ================
Figure                       Placement        First route      After repair
============================ ================ ================ ================
Overflowing gcell edges      --               0                0
Die over easy detailed fill  4.4%, worst 119% 4.3%, worst 120% 4.1%, worst 121%
core_clk WNS (ps)            +5.8             -138.9           +57.3
lane0..7_clk WNS (ps)        +232.2 or more   +122.0 or more   +74.3 or more
ring_clk WNS (ps)            +411.4           +357.6           +363.8
Budget groups over           3                8                2
============================ ================ ================ ================

Placement holds 42,026 cells of 6,316 um2, and the utilization is 53.9%. The
two budget groups left over are the read strobe loop (``dsk_read`` from the
partitions, 35.0 ps over) and ``synd_s0`` (34.1 ps over). The budgets bound
the top's share of a crossing while the partition is only an abstract. With
the partition's own Liberty the paths through it are timed whole, and they meet
(core_clk above), so the repair does not chase the budgets further.

Clock trees
===========

The clock-tree stage (``make cts-top``) builds the core clock's upper levels
by script in the lower band and lets the tree builder clock the flops under
taps, as the clocking notes describe (Clocking, latency and power, section
Top trees as built). It then repairs setup at SS and hold at SS and FF, with
wires estimated from the placement.

=============================== =============== ===============
Figure                          Before repair   After repair
=============================== =============== ===============
core_clk setup WNS, SS (ps)     +55.2           +48.7
lane0..7_clk setup WNS, SS (ps) +34.9 or more   +90.4 or more
ring_clk setup WNS, SS (ps)     +414.0          +414.4
core_clk hold WNS, SS / FF (ps) -22.8 / -41.7   +14.8 / +10.7
lane clocks hold WNS, FF (ps)   -69.8           +10.5 or more
ring_clk hold WNS, SS / FF (ps) -41.6 / -43.9   +19.6 / +10.2
Hold buffers                    --              645, 0.8% of
                                                the cell area
=============================== =============== ===============

The lane clocks' hold misses were the scan inputs into the partitions, which
the flow times with the shift enable free. The route stage adds more hold
buffers on the global routes, 1,328 in all (1.7% of the cell area) at the
final stage.

The partitions' ``core_clk`` pins are a scheduled group on the trunk, the
row ``partitions`` of the skew schedule with the branch ``trunk -50``.
Balanced with the top's registers on placement estimates, the partitions'
pins arrived about 28 ps after them at SS on extracted wires, because the
wire from a pair buffer through the pin strip routes longer than
estimated, and every path from a partition into the central region lost
that much (run 37): the syndrome combine into ``u_fec_locate`` ``s0_q``
and ``s1_q``, ``flit_valid`` and ``flit_sof`` into ``u_flit_ctrl``, and
``stat_ready``. The balancing of the trunk's leaves (Clocking, latency and
power, section Top trees as built) now aims each leaf of a "trunk N" group
N ps from the target that the other leaves set, so the partition pins aim
50 ps early at SS on placement estimates. Balancing only delays a leaf, so a
group that arrives later than its aim stays there. A partition leaf takes a
buffer only while it is a whole delay unit (22 ps) ahead of its aim,
because a buffer ahead of a partition pin drives the wire through the pin
strip and adds more than the unit. The paths the other way, ``dsk_read``
from the RUN register and ``dsk_mode``, keep over 170 ps of margin, and the read
strobe loop starts and ends in partitions, so the offset does not shorten
it. On the trial layout at 1.2 GHz (run 37) the group arrived 20 ps before
the balanced mean at SS and 2 ps after it at FF. Aimed 25 ps early, the
group stood 27.0 ps early at the tree stage of the mended RTL's layout and
1.1 ps late at SS on its final layout (run 50), where ``flit_sof`` from
lane 3 into the flit controller's waiting registers missed sign-off's setup
at 1.2 GHz by 18.6 ps; aimed 50 ps early it stood 35.9 ps early at the tree
stage and 13.8 ps early at SS on the final layout (run 51), with no setup
miss. Since the leaves arrive 23 to 53 ps early before any buffer, the aim
of 50 ps leaves most partition pins without a delay buffer. The stage log
prints each scheduled group's arrival against its aim. The ECO stage's
rebalancing on extracted wires leaves the delay chains ahead of partition
pins as they are.

Detailed route
==============

The route stage (``make route-top``) routes globally, repairs setup and hold
on the global routes, routes every net afresh and then routes in detail on M2
to M7. M8 and M9 carry the grid alone. The router stops a call by itself
when it judges that the violations left lie at obstructions, pins or supply
wires, so up to three further calls follow, each starting from the routed
wires, while any violation is left.

============================================ ============ ===============================
Run                                          Violations   Most of them
============================================ ============ ===============================
First route (bank pins on M5 tracks, grid    9,431        M6 and V6 at the partitions'
up to the pin strip)                                      lower pins (6,000), M4 at the
                                                          bank pins (1,400)
Bank pins off the tracks, pin strip clear    --           global route overflowed (4
of grid, incremental global route                         edges), 31,895 after three
                                                          rounds, stopped
The same, fresh global route after the       4,490        M5 shorts at the partitions'
repair, M6 and V5 closed along the                        lower pins (1,855)
partitions' lower edges
The same, pin strip a hard blockage, rail    2,820        the same M5 shorts (1,855)
at its lower edge on the straps
Partition abstract clipped to its outline    449          the two lower corners of the
and opened at its edge pins                               central region
Soft blockages at those corners              303          the same corners, fewer
Node 8 hold (new netlist), further           5            end-of-line and spacing on M2
detailed-route calls                                      to M4
============================================ ============ ===============================

Half a pitch off the M5 tracks, the bank pins routed almost clean. The
partitions' lower pins stand at two M5 pitches, 234 of them in about 38 um
of each partition's lower edge. The partition's LEF as written closed M5 over
the whole block and 0.023 um beyond its outline, so a wire that reached a pin
on M5 from the band ran into that obstruction (1,855 shorts). Reached from M6
instead, the landings of neighbouring pins broke the end-of-line and spacing
rules. The views step then clipped every obstruction to the outline and
opened M5 around each edge pin by one spacing on each side and beyond its
inner end, with a design-rule width of one track, so the pins are reached on
M5 from the band (``flow/lane/abstract_edges.py``). Since release 1.1 the
partition keeps every shape inside its outline, so the abstract is written
from its own geometry without clipping, and the views step fails on any
shape beyond the outline. The top no longer keeps M3 clear along the
partitions' edges.

The violations left then gathered where the wires from partitions 0 to 3 and
4 to 7 pass under the outer bank columns into the centre, up to 129% of what
detailed routing fills. Soft blockages keep global placement out of those
two corners (4 um outside the central region to 10 um inside, up to 4 um
over the lowest banks), which took the tightest place to 119%. The first
detailed-route call of the final run left 133 violations there, and one
further call took them to 5.

Cells that the tree and the repairs add belong to no group, and legalization
kept them out of the combine hops' regions, which fill the band under
partitions 1 to 6. Clock leaf buffers and repair buffers were moved up to
150 um, under partitions 0 and 7 or to the corners of the central region:
one clock leaf stood 94 um from its 13 flops, and a repair buffer of a bank's
write data stood under partition 0, 150 um from both its driver and the
bank. Before each legalization such a cell now joins the region it stands
in. On extracted wires the ECO stage then gives each net that still misses
the slew limit a chain of repeaters, one every 70 um on the straight line
from its driver to the loads that miss (79 misses to 6 in run 14), one
chain for each group of those loads within 70 um of the group's centre. Three
earlier tries on the routed layout failed, since the repair buffers were
legalized away again: the design repair buffered 2,502 nets for 60 misses
and overflowed the incremental global route, larger drivers changed nothing,
and single repeaters left 45 misses.

After the tree is built, every buffer that the tree builder placed more than
10 um from the middle of its loads moves there before legalization, since the
builder itself keeps its buffers clear of the regions. On extracted wires
the final layout of run 14 keeps +43.6 ps of setup at SS on core_clk, +140 ps
or more on the lane clocks and +308 ps on ring_clk, and +11.3 ps of hold at
FF. Its utilization is 55.5% (6,577 um2 of cells, with 1,578 hold buffers of
135.8 um2, 2.1% of the cell area).

Sign-off
========

The last whole sign-off run (``signoff run signoff/bongo_trg.toml -j 12``,
34 minutes, run 14) passes 25 checks, among them timing in both modes at SS,
TT and FF (setup +49.8 ps, hold +11.1 ps), the clock trees, LVS, parasitics,
routing, equivalence, crossings, the gate-level runs, coverage, mutants, grid
and power. Three stay open, each in the pending list with its figure:

* drc, on 96 of 477 windows: M6.W.2 at 119 places, where the via stacks from
  the M8 straps to the partitions' M5 supply pins land a 1.6 um tall M6 pad
  against 0.64 um, and V7.M7.EN.1 at 9 stacks. A cap of six rows of cuts on
  the stacks changed the placement and the tree (core skew 116 ps, setup
  -16.6 ps) and was withdrawn; the cap must come with a rebalanced tree.
* electrical, 6 pins over the slew limit at SS, behind a repeater that was
  legalized 164 um from its load.
* ir, 4.41% on VDD at the banks' pins against 2.5% (Clocking, latency and
  power notes, section Power).

Flat timing across the hierarchy (``make flat-timing``) agrees with sign-off
to within a few ps on the paths across the partition edges, and finds one
hold miss, -3.7 ps at SS on ``scan_in[18]`` into a ring-domain scan flop,
where sign-off gives +20.3 ps: the port's budget counts from the mean arrival
of the ring clock, whose plain tree spreads 269 ps.

Timing at 1.2 GHz
=================

Release 2.0 builds one layout for both speed grades (Bongo-TRG
specification, section Speed grades). The flow settings set ``CORE_GRADE``
to 1200, so every stage times the core clock at 833.3 ps with 25 ps of
setup uncertainty, and each grade's sign-off judges the same layout.
Release 1.2's layout kept +10.4 ps of setup at 888.9 ps on the syndrome
combine from partition 0 into ``u_fec_locate`` (run 35), which at 833.3 ps
would be about -43 ps (Bongo-TRG design review, row G2).

The first layout of both levels with the flow at 833.3 ps (run 36) kept
positive setup and hold slack at both grades before the two changes above,
which run 37 then tried on the top: the partitions' ``core_clk`` scheduled 25 ps early
on the trunk (section Clock trees) and the syndrome combine's gates joined
to the band groups on their side (section Keep-outs and placement groups).
Run 37 changes the top only, on run 36's partition. Run 36's figures are
sign-off timing, with hold at FF:

=================================== ============== ==============
Figure                              Run 36         Run 37, both
                                                   changes
=================================== ============== ==============
Top setup at SS, 1.2 GHz            +29.3 ps       +103.0 ps
Top setup at SS, 1.125 GHz          +83.2 ps       +156.9 ps
Top hold                            +9.6 ps        +10.4 ps
Partition setup at SS, 1.2 GHz      +39.1 ps       --
Partition setup at SS, 1.125 GHz    +47.0 ps       --
=================================== ============== ==============

Each change alone, and the late group on ``u_fec_locate``'s ``s*_q``
that the plan also named, each as its own run of the top from the stage it
changes (run 37; setup at SS at 1.2 GHz; the flow's own figures at the
clock-tree stage and the final stage, sign-off's where it was run):

==================================== ========= ========= ========= =========
Figure                               Run 36    (a)       (b)       (c)
==================================== ========= ========= ========= =========
Clock-tree stage, before its repair  -87.7     -43.7     -39.6     +64.0
Flow, final                          +35.4     +41.2     +30.8     +38.7
Sign-off setup / hold                +29.3 /   +48.8 /   not run   +47.2 /
                                     +9.6      +11.2               +10.3
Combine into ``s*_q``, final         +46.5     +71.0     +61.1     +96.0
Into ``u_flit_ctrl``, final          +35.4     +81.3     +30.9     +95.1
Hold buffers, final (um2)            102.8     100.3     103.3     92.0
==================================== ========= ========= ========= =========

(a) is the partitions 25 ps early on the trunk, (b) a group of the
``s*_q`` registers two buffers late, (c) the combine's gates in the band
groups. (a) and (c) each move every family that a partition launches by 25
to 60 ps, and keep area and hold. (b) gains 15 ps on the combine but costs
the locate paths after ``s*_q`` 23 ps and the worst path, into
``u_flit_ctrl``, not at all, with seven more hold buffers, so it was not
kept. With (a) and (c) together the worst paths move into the central region
(``read_data`` into ``tlp_extract``, the CRC fold), whose slack moved by
about 25 ps between runs of nearly the same layout; one such run of both
changes read +46.9 ps at sign-off. Other layers for the combine's nets
were not tried, since its placement alone gave the gain.

A whole sign-off at 1.125 GHz of run 36's layout passed every check but
three: the bench's ``recovery`` run, whose cases were still those of the
28-cycle window, and the checks ``coverage`` and ``levels``.

The final layout of release 2.0 carries both changes, the spare clusters
beside the late decodes (section Spare cells) and the top's partition
budgets at the grade. In the development build (run 39) the flow's own
extraction at 1.2 GHz read +80.7 ps of setup at SS and +10.8 ps of hold at
FF, and the project's clock-tree check passed (partitions -15.4 ps from the
balanced mean at SS, core skew 51.5 ps). The release run from a clean
checkout (run 40) built final DEFs of both levels with the same bytes as
run 39's; its sign-off figures are in the README's targets table.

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
