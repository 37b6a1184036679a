==============================
Bongo-TRG integration notes
==============================

Bongo-TRG is one hard block, ``bongo_trg``, with eight copies of the lane partition ``trg_lane`` and eight bank
macros (``fakeregfile_128x64``) inside. The chip places it as a macro, supplies it through flip-chip bumps on M9 and
connects its signal pins at the die edges. These notes give what the chip team needs for that. The functions behind
the ports are in the Bongo-TRG specification, the ports themselves in the Bongo-TRG interface, and the derivations of
outline, bands, grid and bumps in the Bongo-TRG top floorplan and the Partition floorplan notes.

Figures name the run in ``runs/`` that made them. Run 22, the release run from a clean checkout of commit d073db4,
built the final layouts of both levels, signed both off whole, built the views below from them and read them back.

Release 2.0 adds a second speed grade, 1.2 GHz (section `Speed grades`_), and is a new layout, built from the sources
with the flow constrained at 1.2 GHz. Its release run is run 40. The figures below that name earlier runs are of the
layouts of releases 1.0 to 1.2, and run 40 built the views again from release 2.0's layout, with the SDC of
each mode at both grades (``LEVEL.func.CORNER.sdc``, ``LEVEL.func_1200.CORNER.sdc``, ``LEVEL.shift.CORNER.sdc``). Release 1.2
stays buildable at commit 8bee472.

Views
=====

``make views THREADS=4`` writes the hand-off of each level from its final database into ``build/views/LEVEL/``.
The top's views rest on the partition's, which are the ones that the top was built and signed off with.

=========================== =================================================================================
File                        Content
=========================== =================================================================================
``LEVEL.gds``               the final GDS; the top's holds the partition's GDS, and the banks stay empty cells
``LEVEL.lef``               abstract with the signal and supply pins, and the layers that the level uses closed
                            over the outline (M1 to M5 in the partition, M1 to M9 at the top)
``LEVEL_SS.lib``, ``_TT``,  timing model at each corner, one session a corner, with the port budgets' arcs and
``_FF``                     the clock pins' tree delays
``LEVEL.v``                 netlist without supply pins, fillers and taps left out
``LEVEL.pg.v``              netlist with supply pins and every cell
``LEVEL_SS.spef``, ``_TT``, parasitics at sign-off's three corners
``_FF``
``LEVEL.func.SS.sdc`` and   constraints of each mode at each corner, as the final netlist and SPEF resolve them:
``_TT``, ``_FF``,           ``func`` is the functional mode at 1.125 GHz, ``func_1200`` the functional mode at
``LEVEL.func_1200.SS.sdc``  1.2 GHz, and ``shift`` the shift mode, which serves both grades
and ``_TT``, ``_FF``,
``LEVEL.shift.SS.sdc`` and
``_TT``, ``_FF``
=========================== =================================================================================

Every file but the functional SDC serves both speed grades.

The SPEF is sign-off's own extraction of the final layout, copied, and ``make views`` stops unless the level's last
sign-off run judged the layout that is in the build folder. The kit has one set of extraction rules, so the three
corners are one extraction under three names. The flow's own extraction is not used (``6_final.spef`` of each
level). Sign-off sets the via resistances before it extracts, and the flow's extraction takes them from the
technology LEF, which has none. On the partition the flow's file also holds 11% more net capacitance (10.60 against
9.53 pF) and 2% less resistance (measured on the partition of run 12, whose sign-off figures runs 19 to 22 repeat).
Every signed figure rests on sign-off's file.

The Liberty models are written from the functional constraints at 1.2 GHz, the grade at which the layout is built,
without the port drivers, which the model would otherwise count into every arc, and without the case analysis on
``scan_en``, so that the scan ports keep their arcs. The timing model leaves out path exceptions given with
``-through`` or ``-to``, so the bounds of the clock crossings are not in it, and the model can be tighter than the
block there. The top's models are an estimate, because the banks inside have a typical view only (`Banks`_). Each of
them says so in a comment at its head.

The port budgets count from the mean clock arrival at the block's registers (`Clocks`_). The SDC holds them as
``-reference_pin`` on the register that sign-off found nearest that mean, and that register differs from corner to
corner, so each corner has its own file: read at FF, the SS file put an output budget of the top 9.6 ps off sign-off's
FF figure (run 21). Use the file of the grade and corner being timed. The SDC also carries the port drivers and loads
that sign-off assumed.

``make views-check`` reads the netlist, SPEF and SDC of each level into a fresh session, with the partition's Liberty
as its cells at the top, and compares worst setup and hold in each mode at SS and FF with sign-off: ``func`` and
``shift`` with the level's sign-off at 1.125 GHz, ``func_1200`` with its sign-off at 1.2 GHz. The table is release
1.1's layout at 1.125 GHz (run 30). Release 2.0's read-back at both grades (run 40)
passed 12 of 12: every figure within 0.05 ps of sign-off's, for example ``bongo_trg`` ``func_1200`` SS setup 88.0 ps
and FF hold 10.5 ps, ``trg_lane`` ``func_1200`` SS setup 41.0 ps.

========== ====== ====== ================ ================ ===============
Level      Mode   Corner Setup, views     Hold, views      Largest gap
========== ====== ====== ================ ================ ===============
trg_lane   func   SS     +46.3 ps         +22.7 ps         0.0 ps
trg_lane   func   FF     +78.1 ps         +8.9 ps          0.0 ps
trg_lane   shift  SS     +370.9 ps        +22.7 ps         0.0 ps
trg_lane   shift  FF     +508.0 ps        +8.9 ps          0.0 ps
bongo_trg  func   SS     +10.4 ps         +24.4 ps         0.0 ps
bongo_trg  func   FF     +347.1 ps        +10.0 ps         0.0 ps
bongo_trg  shift  SS     +297.8 ps        +24.4 ps         0.0 ps
bongo_trg  shift  FF     +515.5 ps        +10.0 ps         0.0 ps
========== ====== ====== ================ ================ ===============

A session must read the flops' Liberty without the condition that the kit puts on the clock gates' clock arc, as
sign-off does. With the kit's own files and the test enable held at 1, the registers behind the gates drop out of the
mean arrival in shift (5,585 of the core clock's 6,442 registers counted at the top, run 14), and the port budgets
move.

Outline and pins
================

The die is 526.608 x 87.75 um, 46,209.9 um2 (Bongo-TRG specification, section RTL freeze). The views describe it in
R0, with the origin at its lower left corner. The core leaves one row of 0.27 um at the lower and upper edges and none
at the ends. The LEF closes M1 to M9 over the whole outline and opens M4 and M5 around each edge pin by one spacing,
so the chip routes to a pin from outside the outline on the pin's own layer and never over the block.

Signal pins stand on M5 on the lower and upper edges and on M4 at the two ends, at least two tracks apart. The
positions below are the pin centres in the views' LEF (run 30), along the edge. Every pin stands at least two
tracks (0.096 um) from any supply shape on its layer.

=============================== ======== ===== ====================== ===================== ======================
Ports                           Edge     Layer Place (um)             Budget, func (ps)     Timed to
=============================== ======== ===== ====================== ===================== ======================
``lane<i>_clk``                 upper    M5    over partition i,      clock                 --
                                               17.532 for lane 0,
                                               then 46.656 a lane,
                                               357.660 for lane 4
``lane<i>_sym[63:0]``           upper    M5    24 um over partition   input 450 max, 30 min ``lane<i>_clk`` at its
                                               i (lane 0: 10.1 to                           port
                                               34.2)
``lane<i>_rst_n``               upper    M5    over partition i       800 max, no hold      asynchronous
``core_clk``                    lower    M5    267.612                clock                 --
``core_rst_n``                  lower    M5    253.116                800 max, no hold      asynchronous
``trig_event[47:0]``,           lower    M5    247.4 to 279.2         output 400 max, 0 min ``core_clk``, mean
``trig_strobe``                                                                             arrival
``ring_clk``                    left     M4    y = 3.996              clock                 --
``ring_rst_n``                  left     M4    y = 1.980              800 max, no hold      asynchronous
``ring_in_data``,               left     M4    y = 2.36 to 3.61       input 2000 max, 0 min ``ring_clk``, mean
``ring_in_frame``                                                                           arrival
``ring_out_data``,              right    M4    y = 2.65 to 4.00       output 2000 max,      ``ring_clk``, mean
``ring_out_frame``                                                    0 min                 arrival
``scan_en``                     lower    M5    223.452                held in each mode     see `Scan`_
``scan_in``, ``scan_out``,      lower    M5    19.4 to 436.1, each    300 max; 30 min in,   core (0 to 16) or ring
chains 0 to 19                                 under the flop it      0 min out             (17 to 19), mean
                                               meets                                        arrival
``scan_in``, ``scan_out``,      lower    M5    under partition i      300 max; 30 min in,   lane i (first seven),
chains 20 + 10i to 29 + 10i                    (lane 0: 8.7 to 34.4)  0 min out             core (two), ring
                                                                                            (last), mean arrival
=============================== ======== ===== ====================== ===================== ======================

The budgets are the delays outside the block, as the constraints set them, with a clock edge at 0. An input budget
of 450 ps max and 30 ps min means that the data may change from 30 ps to 450 ps after the clock edge at the reference.
The lane symbols count from the edge at the lane clock's port. Every other budget counts from the mean arrival of its
clock at the block's registers, which the chip's tree balances against. In shift mode the scan ports have 3,000 ps,
the resets are bounded at 5,000 ps, and the other budgets stay as in the table. The constraints assume that a
``BUFx8_ASAP7_75t_R`` drives each clock port, a ``BUFx4_ASAP7_75t_R`` every other input, and 5 fF on each output.

Clocks
======

All clocks are asynchronous to each other, and the block neither divides nor multiplexes any of them (Clocking,
latency and power, section Crossings). The chip delivers each at its port:

================= ============ ========== ============ ================== ================== ==================
Clock             Source       Period,    Uncertainty, Tree in the views, Tree in the views, Mean arrival,
                               func       setup / hold SS (ps)            FF (ps)            SS / FF (ps)
================= ============ ========== ============ ================== ================== ==================
``core_clk``      chip PLL     888.9 ps   26.7 / 8 ps  238 to 388         136 to 238         338 / 195
``lane<i>_clk``   forwarded    1,000 ps   30 / 8 ps    112 to 193         69 to 117          --
                  with the
                  lane data
``ring_clk``      host         4,000 ps   120 / 8 ps   480 to 560         286 to 350         497 / 293
================= ============ ========== ============ ================== ================== ==================

The tree delays are the top's Liberty views' shortest and longest clock-tree paths from the port at 20 ps of input
slew, with the 5% derates (run 30). They take the partitions' own trees into account. The mean arrival is
sign-off's, over the top's own registers (run 30). The banks are clocked about 97 ps early at SS on purpose, and the
ring clock's trunk holds its registers within 62 ps at SS (Clocking, latency and power, section Clock trees and skew
schedule).

The core clock's tree in the chip should reach ``core_clk`` earlier than the chip's own registers on the trigger bus
by the mean arrival, because the trigger budgets count from it. The lane symbols are timed at the lane clock's port,
so the chip only has to keep each lane's forwarded clock and symbols within the 450 ps and 30 ps of the budget. In
shift mode the tester drives every clock port at 10 ns, with 300 ps of setup uncertainty.

The table gives ``core_clk`` at 1.125 GHz. At 1.2 GHz it runs at 833.3 ps with 25 ps of setup uncertainty (section
`Speed grades`_).

Speed grades
============

The block has two speed grades on one RTL and one layout (Bongo-TRG specification, section Speed grades). The chip
chooses the grade by the core clock that it supplies:

=========== ================ ================== ================================ ================================
Grade       ``core_clk``     Uncertainty,       Functional constraints of the    Sign-off
            period           setup / hold       views
=========== ================ ================== ================================ ================================
1.125 GHz   888.9 ps         26.7 / 8 ps        ``LEVEL.func.CORNER.sdc``        ``signoff/LEVEL.toml``
1.2 GHz     833.3 ps         25.0 / 8 ps        ``LEVEL.func_1200.CORNER.sdc``   ``signoff/LEVEL_1200.toml``
=========== ================ ================== ================================ ================================

Synthesis and layout are constrained at 1.2 GHz, and each grade is signed off on the same layout with every check.
The grade changes the core clock and nothing else that the chip connects to: the lane and ring clocks, the shift
mode, the resets, the pins, the supply and every port budget of the block in the table of `Outline and pins`_ are the
same at both grades. Time the block with the functional SDC of its grade and of the corner being timed. The two
functional files of a level differ in the core clock's period and setup uncertainty, and the partition's also in its
core-clock pin budgets, which keep their share of the period (Partition floorplan notes, section Partition budgets).
The shift SDC, the GDS, LEF, Liberty, netlists and SPEF serve both grades.

What the grade changes for the chip:

* The trigger bus. ``trig_event`` and ``trig_strobe`` keep 400 ps outside the block at both grades, so the chip's
  part of the path does not change. Inside the block they have 462.2 ps at 1.125 GHz and 408.3 ps at 1.2 GHz, and
  sign-off of each grade judges them. The registers behind the core ports stand within 5% of the period of the
  core clock's mean arrival, 44.4 ps at 1.125 GHz and 41.7 ps at 1.2 GHz.
* The deskew window. It is 30 core cycles at both grades, 26.7 ns at 1.125 GHz and 25.0 ns at 1.2 GHz, the range is
  24 lane words at both, and the ordered sets must be at least 14 flits apart at both. Beyond the range the outcome
  differs: at 1.125 GHz the deskew enters RUN and the leading lane can overflow, at 1.2 GHz the seek times out (section
  `Deskew range`_).
* Power and IR drop. Dynamic power rises with the core clock. Scaled from 136.4 mW at 1.125 GHz (section `Power`_)
  by 1.2 / 1.125, the block draws about 145 mW, and the static drop grows to about 2.04% of the top's 2.5% share and
  2.23% of the 3% over both levels (Bongo-TRG specification, section Speed grades). The estimate is high, because the
  lane and ring domains and leakage do not scale. The release run measures them at 1.2 GHz on the workload run
  (run 40): 139.9 mW at TT, 1.986% on the top's worst rail and 2.146% over both levels (136.6 mW, 1.909% and 2.075% at
  1.125 GHz). The
  shares of the drop are the same at both grades.
* Latency. The limit of 34 core cycles is the same at both grades, and takes less time at 1.2 GHz. The lane part of
  the pipeline takes more core cycles at 1.2 GHz, and the derived worst case is 33 cycles at 1.125 GHz and 34 at
  1.2 GHz (Clocking, latency and power, section Latency).

Resets
======

Each reset is active low and asynchronous, with synchronous release in every instance that uses it (Bongo-TRG
specification, section Resets). The chip may assert any of them alone and in any order.

=================== ====================================================================================
Reset               What it does alone
=================== ====================================================================================
``lane<i>_rst_n``   restarts lane i's decode, alignment, descrambler and buffer write side and clears both
                    buffer pointers. The top then flushes and deskews again. A flit whose share the lane
                    lost is discarded without an event, and the lane's shadow registers reload.
``core_rst_n``      restarts the core logic of the top and of every partition. ``trig_strobe`` is low from
                    the first core edge after assertion, and an event launched before that edge keeps its
                    whole record. Node 8 is busy from the reset until the reload after it, so ring writes
                    to it in that time are dropped. Its shadows reload, and the first event after release
                    carries ``resync``.
``ring_rst_n``      returns every node's staging registers to their reset values, which the shadows then
                    load, so the patterns are disabled. Each node clears its staging registers only after
                    its destination has stopped loading, so no match sees a mix of old and reset values.
                    Frames during reset are ignored.
=================== ====================================================================================

A reset reaches its synchronizers within 800 ps of its port in functional mode, and within 5 ns in shift. It has no
hold check. Where several registers must agree at a reset (a partition's ``synd_valid`` and its sums, the event strobe
and its record, a ring node's staging registers and its destination's loads), one register takes the reset and the
others follow it, so the design does not rely on the reset reaching them at one edge. The partitions and the top may
leave the core reset one cycle apart, which no interface between them notices.

Configuration ring
==================

The ring runs on ``ring_clk`` from ``ring_in`` at the left end through nodes 0 to 3 (lanes 0 to 3), node 8 (the
top's trigger core in the central region) and nodes 4 to 7 (lanes 4 to 7) to ``ring_out`` at the right end. Each node
registers the ring twice, so a byte takes two ring cycles a node and 18 from ``ring_in`` to ``ring_out``.

A frame is three consecutive bytes with ``frame`` high: the command (bit 7 write, bits 3 to 0 the node, 15 for a write
to every node), the register address and the data. Frames need at least one idle cycle between them. A read returns
the value in the third byte of the frame at ``ring_out``. The ring reset travels with the data, node by node, and the
host may drive the first byte of a frame from the third rising edge of ``ring_clk`` after it releases ``ring_rst_n``.
Commit and busy are described in the Bongo-TRG specification, section Configuration ring, and the registers in the
Bongo-TRG interface, section Ring registers. A node is busy while the domain behind it is in reset and until the
reload after the release, at most six ring cycles after it. This holds for node 8 during a core reset and for a lane
node during its lane's reset. The host should wait for ``STATUS`` busy to clear after a core or lane reset before it
writes to that node, or check ``write_dropped``.

Deskew range
============

The block deskews the eight lanes in its elastic buffers. The range is 24 lane words (768 symbols, 24 ns at the
nominal lane clock) at every phase of the lane clocks against the core clock and at both speed grades, and the deskew
window is 30 core cycles at both grades, 26.7 ns at 1.125 GHz and 25.0 ns at 1.2 GHz (``DESKEW_RANGE`` and
``DESKEW_WINDOW`` in ``trg_pkg``). The chip must keep the lane-to-lane skew at the block's lane pins within 24 words,
the skew of the channel front ends included.

The link must send its ordered sets at least 14 flits apart (58 lane words from mark to mark). Each seek starts with a
quiet phase as long as the window, which must fit between the marks of two ordered sets. With closer ordered sets the
deskew may never complete, and the block then reads no flit and raises no event. With closer ordered sets and a skew
beyond the range the block can join the lanes one interval apart, and every flit then fails. The derivations are in
the Bongo-TRG specification, section Elastic buffer and deskew, and the measurements in run 48 (Bongo-TRG
verification, section Deskew sweep).

Software sees a skew beyond the range as follows (node 8 registers):

=================== ==================== ================== ===================================================
Outcome             ``STATUS`` bit 2     ``LANE_READY``     ``CNT_RESYNC``
                    (``running``)
=================== ==================== ================== ===================================================
Deskewed            1                    0xFF               unchanged
Overflow in RUN     1 for a short time   0xFF, the leading  one more at every ordered set at which RUN is
                    after each ordered   lane's bit low for entered and the leading lane overflows
                    set, else 0          a few cycles
SEEK timed out      0                    0xFF               unchanged
=================== ==================== ================== ===================================================

Which of them a skew beyond the range gives depends on the speed grade, the skew and the clock phases, and the deskew
sweep's outcomes by skew are tabled in the Bongo-TRG specification, section Deskew range. Just beyond the range a
block at 1.125 GHz deskews, or at some phases shows overflows and a ``CNT_RESYNC`` that counts up at each ordered set,
and a block at 1.2 GHz deskews or shows a steady ``running`` of 0 with a steady ``CNT_RESYNC``. In the failing cases
no flit from a misaligned buffer is read or raises an event. Software cannot read the skew itself, and it cannot tell
a skew beyond the range from other causes with these registers alone. A steady ``running`` of 0 with every lane ready
and a steady ``CNT_RESYNC`` is also what a link without ordered sets, or with ordered sets closer than 14 flits, shows,
and ``CNT_RESYNC`` also counts when a lane loses its alignment. Beyond the range the outcome changes with the clock
phases, so such a link can deskew for a while and then fail after a lane reset or a change of the core clock.

Scan
====

The block has 100 chains, each within one clock domain, so none needs a lockup latch (Clocking, latency and power,
section Scan). The lengths are those that ``make scan-top`` traced through the final netlists and shifted (run 30).
The spare flip-flops are on no chain.

============================= =========== =============== ======================================================
Chains                        Domain      Flops           Note
============================= =========== =============== ======================================================
0 to 15                       core        379 each        top
16                            core        373             top
17, 18, 19                    ring        330, 330, 328   top
20 + 10i to 25 + 10i          lane i      379 each        partition i
26 + 10i                      lane i      374             partition i
27 + 10i, 28 + 10i            core        219 each        partition i
29 + 10i                      ring        43              partition i
============================= =========== =============== ======================================================

The scan flops have an inverting output only, so a chain of odd length inverts from ``scan_in`` to ``scan_out``.
Shift runs at 10 ns on every clock port. A full load takes 379 shift cycles.

``scan_en`` is held at 0 in functional mode and at 1 in shift by case analysis, so the constraints do not time its
switching. The Liberty views keep its arcs, and over their range of slews they ask it to be stable:

====== ============================================ ==============================
Corner Setup before a clock edge                    Hold after a clock edge
====== ============================================ ==============================
SS     up to 1,264 ps (lane 7), 1,080 ps (core),    up to 508 ps (ring), 426 ps
       710 ps (ring)                                (core)
FF     up to 703 ps (lane 7), 588 ps (core),        up to 301 ps (ring), 239 ps
       362 ps (ring)                                (core)
====== ============================================ ==============================

The figures are the largest values of the constraint tables of ``scan_en`` in the top's Liberty views (run 30), over
all slews. At a 10 ns shift clock they leave the test controller most of a cycle to switch it.

Power
=====

The block has one supply, VDD at 0.7 V (0.63 V at SS), and VSS. It is fed from flip-chip bumps on M9 in two rows, at
18.875 and 68.875 um from the lower edge. Along a row they stand 25 um apart from x = 13.304 to 513.304 and alternate
VDD and VSS, and the second row starts on the other rail. Each rail so has 21 bumps on a staggered 50 um grid, with
pads 16 um wide (Bongo-TRG top floorplan, section Bumps). A bump feeds every M9 strap of its rail that lies whole
under its pad, at points 2 um apart along the pad's height, 392 feed points for each rail, and those strap pieces are
the supply pins of the LEF. The grid's M8 and M9 straps are 2 um wide at a pitch of 6 um for each rail.
``build/bongo_trg/bumps.csv`` lists the sites.

The static IR drop may take 3% of the supply on each rail, 2.5% (17.5 mV) at the top and 0.5% (3.5 mV) in the
partition. Sign-off judges it from ideal supplies at the feed points, so the drop in the package and the chip's
bump array is the chip's, outside those 3%.

=========== =============== ============ ==================================================
Level       Share           Measured     Run
=========== =============== ============ ==================================================
bongo_trg   2.5%, 17.5 mV   VDD 1.78%,   run 30, at the banks' pins (``u_bank7`` and ``u_bank2``)
                            VSS 1.91%
trg_lane    0.5%, 3.5 mV    VDD 0.24%,   run 30, fed at the 143 VDD and 154 VSS points where the top's via
                            VSS 0.18%    stacks land on its M5 supply pins
=========== =============== ============ ==================================================

The block draws 136.4 mW at TT on the workload run (run 30), with each partition counted at the 5.08 mW of its own
run and each bank at the 3.5 mW of the locked limits. The two levels' worst drops add up to 2.09% of the 3% (VSS),
which leaves 0.91%, 6.4 mV, unused inside the block. Activity comes from a run without cell delays, so glitch
power is left out. These figures are at 1.125 GHz; section `Speed grades`_ gives the 1.2 GHz grade.

Power recovery
==============

The power recovery, first built in release 2.1 and kept on release 2.3's layout, lowers the block's power on the
workload (Bongo-TRG specification, section Power recovery). What changes for the chip:

* Power at TT on the workload: 123.33 mW at 1.125 GHz and 124.29 mW at 1.2 GHz (release 2.3, run 59), against
  137.42 and 139.95 mW of release 2.0 counted the same way (136.6 mW as recorded at 1.125 GHz, which counted the
  partitions at their 1.2 GHz run). Each partition draws 4.87 and 4.91 mW. The target at 1.2 GHz (125.9 mW) is
  met; the target at 1.125 GHz (122.9 mW) is missed by 0.43 mW (Bongo-TRG specification, section Open items).
* Static IR drop on each grade's workload (run 59): at the top VDD 1.538% and VSS 1.650% at 1.125 GHz, 1.537% and
  1.648% at 1.2 GHz; both levels together 1.809% and 1.807% (``make metrics``).
* Clock gates in the views. The top holds 129 ``ICGx1`` clock gates, 24 more than release 2.0, each opened by
  ``scan_en``: two in front of each bank's macro (write clock opened by the registered write enable, read clock by
  the read enable), and eight in the CRC check. Each partition holds one more (34), on its output registers
  (``crc_rem``, ``synd_s0``, ``synd_s1``). The partition's ports, pins and budgets are unchanged, so its LEF has the
  same pins and its Liberty the same arcs; the top's Liberty views are written from the new layout. The banks' clock
  pins arrive through their gates, aimed 70 ps ahead of the core clock's other leaves at SS, and stand 84.0 ps
  ahead on release 2.3's layout (run 59), within the 100 ps of a scheduled offset.
* Scan: ``scan_en`` opens every gate, so the chains shift as before; the chains keep their domains and lengths, and
  both scan shift tests pass on the routed netlists (run 59).
* The SDC of both grades is unchanged; the clock gates' enable checks are timed by sign-off at both grades and in
  both modes.
* A core reset opens every gate of the top, so a synchronous reset acts as before; a lane reset does not open the
  partition's gate, and the sums hold through it.

Banks
=====

The banks are the kit's ``fakeregfile_128x64`` with the kit's LEF and a Liberty model at the typical corner only. What
that leaves out:

* SS and FF timing. The top's constraints give the banks a 10% derate on cell delay and checks, both ways, at every
  corner, and the top's Liberty views are estimates for that reason.
* A layout. Each bank is an empty cell in the GDS, so DRC and LVS see only its LEF pins and obstructions.
* Power beyond the locked 3.5 mW a bank and the energy that the Liberty model charges on each edge of the clock pins
  (1.345 pJ), and so the true drop at the banks' pins, where the top's drop is worst.
* A simulation model with the macro's ports. The kit's Verilog model has one port, against the two of its LEF and
  Liberty, so the testbench and the gate-level runs use the project's own model (``rtl/macro/fakeregfile_128x64.sv``).

The bank's 50 ps of input hold at every corner is met by clocking the banks early (Clocking, latency and power,
section Clock trees and skew schedule), and it comes from the same typical model.

Spare cells
===========

Both levels carry spare cells for a functional fix in metal only: 20 clusters in each partition and 27 at the top.
Each cluster has two inverters, a buffer, a NAND2, a NOR2, an AOI21, an OAI21, an AO22 that serves as the 2:1
multiplexer, an XOR2 and a flip-flop with reset and set (``DFFASRHQNx1_ASAP7_75t_R``). Their inputs are tied and their
outputs open. Every register of a partition lies within 15 um of a cluster, and every register of the top within 40
um, measured along x plus y. Each level's finish stage fails on a register beyond that reach. Two of the top's
clusters stand at the middle of a late decode's registers, where a change of that decode would start: ``deskew`` at
the deskew controller in ``u_flit_ctrl`` (mode, window, run and restart) and ``sequencer`` at the sequencer's state
loop in ``u_trig_seq``. The plans and figures are in the Partition floorplan notes and the Bongo-TRG top floorplan,
sections Spare cells. A fix inside a partition uses the partition's spares and one in the top logic the top's, since
each level is a layout of its own.

A change uses them in these steps:

1. Find the nearest spare of the function by name. Spares are named ``spare_<cluster>_<function>_<n>``, with the
   functions ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``ao22``, ``xor2`` and ``dff``, and a
   cluster's place is the mean of its cells' places.
2. Clear dont_touch on the spares that the fix uses and on their tie nets (``spare_<cluster>_lo_<n>`` and
   ``spare_<cluster>_hi_0``). The database refuses to change the connections of a dont_touch cell or net.
3. Disconnect the inputs that the fix needs from their tie net, and connect them and the output to the logic. Inputs
   that the fix does not use stay tied.
4. Route only the touched nets again: start an incremental global route, destroy the wires of every net whose pins
   changed, end the incremental route and route in detail. No cell moves, so the base layers stay as they are.
5. Extract the layout, time it and run the level's sign-off again. A changed partition also needs its views written
   again.

A spare flip-flop connects D and QN and keeps the leaf clock that the tree gave it. RESETN and SETN stay tied high
unless the fix needs a reset. The flip-flop has only an inverting output, so a function that needs Q also takes a
spare inverter. As a multiplexer the AO22 takes the data on A1 and B1, the select on B2 and the select through an
inverter of the same cluster on A2. In each partition the flip-flops of the lowest row of clusters are on
``core_clk`` and the others on ``lane_clk``, and at the top cluster ``r2c0``'s is on ``ring_clk`` and the others on
``core_clk``. No spare flip-flop is on a partition's ring clock.

Release 1.2 changed its routed top by moving one input pin of the deskew window's decode to a net beside it, and used
no spare (record 31). Release 2.0 has that change in its sources, and its layout is built from them, so its spares
are all free.

Not signed off
==============

Release 2.3's sign-off of both levels at both grades, from a clean checkout of commit bfeda10 in run 59:
``SIGNOFF PASS`` in all four configurations with nothing pending, and every own check passes (the README's section
Release 2.3), the four-state run with one listed miss (``synd_valid`` in the first core edge of a power-up reset;
Bongo-TRG verification notes, section Known gaps). The power recovery's target at 1.125 GHz is missed: 123.33 mW
against 122.9 mW (Bongo-TRG specification, section Open items). The tightest margins of run 59: the top's setup at
1.2 GHz +31.6 ps (flat timing +32.7 ps), the top's hold at FF +9.8 ps (flat +8.9 ps), the partition's setup at
1.2 GHz +39.4 ps and hold +8.9 ps. Earlier releases' sign-offs are in the README's release table and the run records.

What the figures rest on, and what no check covers:

* The banks' typical-only model and missing layout (`Banks`_): their timing at SS and FF, their power beyond 3.5 mW,
  the drop inside them, and DRC and LVS inside their outlines.
* The DRC deck judges a sample of windows in each run. Over the release run and the further draws of record 24 it
  judged 44 of the partition's 45 windows and 168 of the top's 477, with no marker in a judged rule. The draw favours
  some windows heavily, and each draw of the top takes 50 minutes on five threads, so the windows listed there were
  not judged, most of the top's over the partitions. These draws judged release 1.1's layout. Release 2.0's layout
  is new: its release runs judged 96 of the top's 477 windows and 36 of the partition's 45 (the two grades' runs
  drew the same windows), with no marker in a judged rule (``make drc-windows`` on run 40's sign-off folders).
  Releases 2.2 and 2.3 have new top layouts; their sign-offs (runs 53 and 59) passed DRC on the windows they drew,
  and which windows those were was not counted. The router's own check covers every net of both levels and ends
  with no marker.
* The deskew range of 24 words rests on a sweep of the RTL at both grades over two lane layouts, two lane periods and
  15 phases of the lane clocks against the core clock at 1.125 GHz and 21 at 1.2 GHz (run 48), in which the pointer
  crossings take no time, and on the 300 ps bounds of those crossings, which sign-off times. The interval of 14 flits
  rests on the derivation and on an interval sweep of the RTL with one late lane at four phases (run 48). Neither was
  simulated on the netlists.
* The reset and load paths that must not depend on where a reset falls against a clock edge (the partition's
  ``synd_valid`` and sums, the event record, each ring node's staging registers and loads) are checked in structure
  on the synthesized netlists (``make check-reset-paths``), not on the routed netlists, and not in timing.
* LVS traces the GDS's metal and vias to the cells' pins; the kit has no LVS deck, so no device was extracted, and the
  partitions are traced to their pins at the top.
* The static IR drop is judged with ideal supplies at the feed points; dynamic drop and electromigration were not
  analysed.
* The LEF abstracts are checked against the GDS (``make check-gds``: every pin shape and label, nothing beyond the
  outline), and the netlists, SPEF and SDC are read back against sign-off. No layout tool, LVS or simulation has read
  the abstracts or the netlists with supply pins back.
* The top carries 27 spare clusters, 0.58% of its cell area (25 clusters and 0.54% on release 1.1's
  layout), less than the usual 1 to 2%, because its placed utilization must stay under 54% (Bongo-TRG top floorplan,
  section Spare cells).