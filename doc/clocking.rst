=============================
Clocking, latency and power
=============================

Bongo-TRG has ten functional clocks: the core clock, one forwarded clock for each of the eight lanes and the ring
clock. All of them are asynchronous to each other. Each crossing is controlled by a Gray pointer, a toggle or a level
that passes through ``trg_sync``, and no clock is divided or multiplexed on the chip.

Clocks
======

================ ================ ======== ============ ================ ========================================
SDC clock        Port             Period   Setup / hold Source           Logic
================ ================ ======== ============ ================ ========================================
``core_clk``     ``core_clk``     888.9 ps 26.7 / 8 ps  chip PLL         top, read side of every partition
``lane<i>_clk``  ``lane<i>_clk``  1000 ps  30 / 8 ps    forwarded with   symbol capture to buffer write of lane
                                                        the lane data    ``i`` (``lane_clk`` in ``trg_lane``)
``ring_clk``     ``ring_clk``     4000 ps  120 / 8 ps   host             configuration ring
================ ================ ======== ============ ================ ========================================

The table gives the functional mode (``func``) at the specification's speed grade, 1.125 GHz. The 1.2 GHz grade runs
``core_clk`` at 833.3 ps with 25 ps of setup uncertainty, and every other figure of the table is the same (Bongo-TRG
specification, section Speed grades). The constraints take the grade from ``CORE_GRADE``. In the shift mode (``shift``)
the tester drives every clock port at 10 ns under the same SDC names, with 300 ps of setup and 8 ps of hold
uncertainty, and ``scan_en`` is held at 1 by case analysis. The periods and uncertainties are the locked limits of
both levels at each grade, and their constraints repeat them.

Crossings
---------

============ ============ ======================================== ==================================================
Crossing     Unit         Signals                                  Synchronization
============ ============ ======================================== ==================================================
lane to core ``lane_eb``  write pointer                            Gray code over ``2 x EB_DEPTH`` codes,
                                                                   ``trg_sync``
lane to core ``lane_eb``  buffer entries                           none, see below
lane to core ``lane_eb``  overflow                                 toggle through ``trg_sync``, edge detect
lane to core ``trg_lane`` ``aligned``                              level through ``trg_sync``
core to lane ``lane_eb``  read pointer, for the full check         Gray code, ``trg_sync``
ring to lane ``lane_cfg`` commit request, reload hold, ring stop   toggle and levels through ``trg_sync``
lane to ring ``lane_cfg`` acknowledge, not loaded, ``aligned``     toggle and levels through ``trg_sync``
ring to core ``trig_cfg`` commit request, reload hold, ring stop,  toggle and levels through ``trg_sync``
                          ring down
core to ring ``trig_cfg`` acknowledge, hold request, five 16-bit   toggle, counters in Gray code stepping by one,
                          counters, lane ready, running            levels, all through ``trg_sync``
============ ============ ======================================== ==================================================

An entry of the elastic buffer is written at the lane edge that moves the write pointer past it. The read side
selects it only after that pointer has passed both synchronizer stages, at least two core cycles later, so the data
bits need no synchronizer of their own. The staging registers of a ring node cross in the same way: the destination
loads its shadows only after the request toggle has arrived, and the node drops writes until the acknowledge returns.
A ring reset clears them two ring edges after the destination has been told to stop loading, and the destination loads
them only from then on (Bongo-TRG specification, section Configuration ring).

Each reset port enters a ``trg_reset_sync`` in every instance and domain that uses it. In a partition both sides of
the elastic buffer take the AND of the lane and core resets, so either reset clears both pointers. The ring reset
travels with the ring through one reset synchronizer per node.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` between the two clocks, together with
``set_false_path -hold``. No clock groups are set, so the crossing wires are still timed. The bound counts from the
launching register's clock pin to the synchronizer's first stage, without the clock trees.

=========================================== ======= ==============================================================
Crossing                                    Bound   Reason
=========================================== ======= ==============================================================
write pointer, ``u_eb.write_code_q*`` to    300 ps  shows a lane's mark to the core; the deskew range subtracts
the core clock                                      this bound, and the latency table counts it as the lost edge
read pointer, ``u_eb.read_code_q*`` to the  300 ps  frees the entries of a full buffer; the deskew range subtracts
lane clock                                          this bound
every other crossing                        800 ps  keeps the bits of a word, a Gray code or a toggle within one
                                                    destination cycle; shorter than the core period at both
                                                    grades (833.3 ps)
=========================================== ======= ==============================================================

With 800 ps on the two pointer crossings the usable skew would be 23.96 words at 1.125 GHz, below the deskew range of
24 words. With 300 ps on each it is at least 24.96 words at 1.125 GHz and 25.23 at 1.2 GHz (Bongo-TRG specification,
section Deskew range). Both pointers leave a register for a first synchronizer stage in the same partition. On release
1.2's layout these crossings took 152.5 ps and 183.0 ps at SS (run 35, Bongo-TRG verification, section Known gaps),
inside the 300 ps bound.

The partition constraints carry lane to core, core to lane, ring to lane and lane to ring. The top constraints carry
ring to core and core to ring for node 8. The two pointer bounds stand in the partition's functional constraints only,
because the deskew range matters only there, and the shift mode keeps 800 ps on every crossing. Both speed grades keep
the same bounds. The reset ports have an 800 ps bound and no hold check, because their release is synchronized, and the tied
``lane_index`` has a 2 ns bound.

Budgets at both grades
----------------------

The core-clock budgets of the ports move with the period. Each partition budget keeps its share of the period
(Bongo-TRG specification, section Speed grades). Core and ring budgets count from the mean clock arrival at the
registers, and the inside figures are after the setup uncertainty.

=================================== ========================== ========================== ==========================
Port or path                        1.125 GHz (888.9 ps)       1.2 GHz (833.3 ps)         Note
=================================== ========================== ========================== ==========================
``dsk_read``, ``dsk_mode``          600 ps outside, 262.2 ps   562 ps outside, 246.3 ps   partition inputs
                                    inside                     inside
``flit_*``, ``synd_*``, ``crc_*``,  600 ps outside             562 ps outside             partition outputs,
``stat_*``                                                                                registered at the pin
``dsk_readable``, ``dsk_mark``      740 ps outside, 122.2 ps   694 ps outside, 114.3 ps   partition outputs
                                    inside                     inside
read strobe loop, the top's part    477.8 ps                   447.7 ps                   pin to pin across the top
``trig_event``, ``trig_strobe``     400 ps outside, 462.2 ps   400 ps outside, 408.3 ps   the block's output
                                    inside                     inside
core port registers                 within 44.4 ps of the      within 41.7 ps of the      5% of the period
                                    mean arrival               mean arrival
=================================== ========================== ========================== ==========================

The lane symbols (450 ps and 30 ps at the top, 460 ps and 30 ps at the partition), the ring ports (2.0 ns), the scan
ports and the crossing and reset bounds do not depend on the core period.

Latency
=======

Latency runs from the first symbol, at the pins of the latest lane, of the flit that completes the fields an event
matches, to the core cycle in which ``trig_strobe`` carries that event (Bongo-TRG specification, section Latency).
The reference is the lane clock edge that puts the word holding that symbol on the pins. Register stages are counted at
the clock ports, so the insertion of both trees stays inside the cycles. The table follows a trigger in word 3 of its
flit (a header whose DW 2 lies in word 3, or the DLLP).

==== ================================================ ====================================================== ==== ======
Step Stage                                            Registers                                              Lane Core
==== ================================================ ====================================================== ==== ======
1    capture at the pin                               ``lane_decode`` ``symbol_q``                           1
2    polarity, precoding, Gray demap                  ``lane_decode`` ``decoded_q``                          1
3    word history                                     ``lane_align`` ``word1_q``                             1
4    word history, ordered-set search                 ``lane_align`` ``word2_q``, ``hit_q``                  1
5    shift at the lock offset                         ``lane_align`` ``block_q``                             1
6    descramble, ordered-set strip, flit flags        ``lane_descramble`` ``data_q``, ``lane_os_strip``      1
                                                      flags
7    buffer write of word 0                           ``lane_eb`` entry, ``write_code_q``                    1
8    words 1 to 3                                     ``lane_eb`` entries                                    3
9    wait for the first core edge                     ``trg_sync`` ``meta_q``                                     0 to 1
10   lost first edge (late arrival or metastability)  ``trg_sync`` ``meta_q``                                     0 or 1
11   synchronizer second stage                        ``trg_sync`` ``q``                                          1
12   readable flag                                    ``lane_eb`` ``readable_q``                                  1
13   read strobe and read of word 3                   ``lane_eb`` ``flit_data``                                   1
14   word terms                                       ``lane_accum`` ``crc_terms_q``, ``fec_t*_q``                1
15   last accumulate, partition output                ``lane_accum`` ``crc_rem``, ``synd_*``                      1
16   centre registers                                 ``flit_ctrl`` ``synd_valid_q``, ``fec_locate``              1
                                                      ``s*_q``
17   locate, logarithms                               ``fec_locate`` ``log*_q``, ``flit_ctrl``                    1
                                                      ``locating_q``
18   locate, position check, read address of word 0   ``fec_locate`` ``error_*``, ``flit_ctrl``                   1
                                                      ``reading_q``
19   bank read, correction mask                       macro output, ``trg_bank`` ``mask_q``                       1
20   corrected read register                          ``trg_bank`` ``read_data``                                  1
21   flit acceptance, where the CRC verdict joins     ``tlp_extract`` stage 1                                     1
22   start chains over the word                       ``tlp_extract`` stage 2                                     1
23   header slots, field vectors                      ``tlp_extract`` ``match_*``, ``slot_*``                     1
24   pattern compare, one step per header             ``trig_match`` ``step_*``                                   1
25   word map of the sequencer                        ``trig_seq`` ``map_*_q``                                    1
26   event register, word 0 of the flit               ``trig_seq`` ``trig_strobe``, ``trig_event``                1
27   word 3, read three cycles after word 0                                                                       3
==== ================================================ ====================================================== ==== ======

The lane part is 10 lane cycles. The table below counts them at the slow end of spread spectrum (1.005 ns), where
they take the most core cycles: 11.31 at 1.125 GHz and 12.06 at 1.2 GHz (11.25 and 12.0 at the nominal 1.0 ns).
Step 5 always takes its block from ``word2_q``, so a flit that starts in the last symbol of a word costs no extra
cycle. After the wait of step 9 the core part is 19 cycles, or 16 for a trigger in word 0, at both speed grades.

The first flit of a deskew is read one cycle later. Its word 0 is read only after the mode register has entered RUN on
the eight marks, which adds one register between steps 12 and 13, and words 1 to 3 then follow one a cycle, so word 3
is read three cycles after word 0, or as soon as it is readable if that is later. With three lane cycles between the
writes of words 0 and 3 (3.39 core cycles at 1.125 GHz, 3.62 at 1.2 GHz), word 3 is readable by then. Such a flit is
therefore counted from the write of word 0, 7 lane cycles (steps 1 to 7, 7.91 core cycles at 1.125 GHz and 8.44 at
1.2 GHz), and after the wait of step 9 its core part is 20 cycles for a trigger in word 0 and 23 for one in word 3.

Step 10 never occurs in simulation. In silicon it covers a pointer code that reaches the first stage after the edge or
resolves there to the old code, and the next edge then takes it cleanly. The write pointer's crossing is bounded at
300 ps, less than a core cycle, so steps 9 and 10 together cover that bound plus one core cycle. The deskew range
counts the same crossing in the same way (Bongo-TRG specification, section Deskew range). In the next table the core
column leaves out the wait of step 9, which adds up to one cycle.

==================================================== =========== ============== ======= ============== =======
Case                                                 Lane + core 1.125 GHz      Counted 1.2 GHz        Counted
==================================================== =========== ============== ======= ============== =======
trigger in word 0, simulation                        10 + 16     27.31 to 28.31 29      28.06 to 29.06 30
trigger in word 3, simulation                        10 + 19     30.31 to 31.31 32      31.06 to 32.06 33
trigger in word 3, lost synchronizer edge            10 + 20     up to 32.31    33      up to 33.06    34
deskew's first flit, trigger in word 0, simulation   7 + 20      27.91 to 28.91 29      28.44 to 29.44 30
deskew's first flit, trigger in word 3, simulation   7 + 23      30.91 to 31.91 32      31.44 to 32.44 33
deskew's first flit, word 3, lost synchronizer edge  7 + 24      up to 32.91    33      up to 33.44    34
straddling header, lost edge                         10 + 17     up to 29.31    30      up to 30.06    31
the same, counted from the flit where it starts      14 + 17     up to 33.83    34      up to 34.88    35
==================================================== =========== ============== ======= ============== =======

The figures are in core cycles, with the lane clock at 1.005 ns. Counted is the figure rounded up, as the testbench
counts it.

A straddling header starts in word 3 of one flit and ends in word 0 of the next. The specification gives a header
to the word that holds its DW 2 (Bongo-TRG specification, section TLP and DLLP extraction), and the event carries the
``seq`` of that later flit. The latency is counted from the later flit, whose bytes complete the header, so the event
costs what any trigger in word 0 costs. The earlier flit and any ordered-set blocks that the link sends between the
two flits are link time, which no design can recover. The worst case is therefore a trigger in word 3 of a deskew's
first flit with the lost edge, 32.91 cycles at 1.125 GHz and 33.44 at 1.2 GHz, counted 33 and 34 as in steady traffic,
against the limit of 34.

At 1.2 GHz the worst case is at the limit. No stage may be added anywhere from the pointer synchronizers (step 9) to
the event register (step 26), and none in the lane part either, where one lane stage costs 1.21 core cycles. The
simulation rows would not show such a stage, because simulation never loses the edge: with one stage more the word-3
rows at 1.2 GHz still count 34 and pass, while the derived worst case reaches 35.

The last row is given for comparison only. Counted from the flit where the header starts, the same header takes four
lane cycles more and three core cycles less than a word-3 trigger and reaches 34 cycles at 1.125 GHz and 35 at
1.2 GHz with the lost edge. The testbench prints this reading as a second figure with no limit (Bongo-TRG
verification, section Latency figures).

The CRC check starts with locate and presents ``checked`` and ``crc_pass`` in exactly the cycle in which word 0
enters the acceptance stage (step 21), where an assertion in ``tlp_extract`` requires them. It has no spare cycle. A
further stage in the CRC check would have to start the bank read one cycle later, which adds one cycle to every row
above and takes the worst case at 1.2 GHz over the limit.

Measured figures
----------------

The testbench's figures for both readings are tabulated in the verification notes (Bongo-TRG verification, section
Latency figures). The worst figure under the specified reading comes from a trigger in word 3 and does not exceed the
counted simulation row of that case above.

The deskew testbench runs measure the first flit of every deskew (Bongo-TRG verification, section Deskew testbench
runs). Over ``first_flit_latency`` and twelve of the interval runs, each at ten lane phases from 50 to 950 ps (run
48), word 0 of a first flit came at most 28.90 core cycles after its first symbol at 1.125 GHz and 29.44 at 1.2 GHz,
and a trigger in its word 3 at most 31.90 and 32.44, at the top of the simulation rows. The flits right behind a first
flit carry part of its delay until the backlog drains, up to 31.37 cycles at 1.125 GHz against the steady word-3 row's
31.31, and stay within the first-flit rows. Every other trigger of these runs, those flits included, came within 31.37
cycles at 1.125 GHz and 32.06 at 1.2 GHz.

To confirm the stage counts, a probe outside the testbench traced an earlier version of the workload vectors (six trigger events); it follows one flit through the registers of its latest lane (lane 1). For that run's
``seq`` 1023 the first symbol is in lane word 741, driven at 741.425 ns:

==================================== ============== ===========
Point                                Edge           Core cycles
==================================== ============== ===========
buffer write of word 3               lane edge 10   11.250
first synchronizer stage             core edge 1    12.132
read of word 3 from the buffer       core edge 4    15.132
centre registers                     core edge 7    18.133
read address of word 0               core edge 9    20.133
corrected word 0                     core edge 11   22.132
acceptance of word 0, CRC verdict    core edge 12   23.132
event of word 3                      core edge 20   31.133
==================================== ============== ===========

In that run the six trigger events, in words 0, 3, 0, 3, 2 and 0 of their flits, took 28.13, 31.13, 28.13, 30.63,
29.64 and 27.64 cycles. With the lanes at 1.0 ns and the core at 1.125 GHz, as in that run, a trigger in word ``k``
takes more than ``27.25 + k`` and at most ``28.25 + k`` cycles in simulation, and all six fall in that range. The
probe was not rerun on the current vectors, nor at 1.2 GHz. None of these figures includes step 10, which simulation
never produces, so the worst cases of the table (33 and 34 cycles) are derived and not measured.

Deskew range
============

The usable deskew range is ``EB_DEPTH - 8`` lane words at every clock phase and at both speed grades, 24 at the depth
of 32, with each pointer crossing at its 300 ps bound. ``DESKEW_WINDOW`` covers the range in core cycles at 1.2 GHz
with the lane clock at 1.005 ns, with one more cycle, 30 (26.7 ns at 1.125 GHz, 25.0 ns at 1.2 GHz), and each seek
starts with a quiet phase of the same length, which asks for ordered sets at least 14 flits apart. All three are
derived in the Bongo-TRG specification, section Elastic buffer and deskew, and the range and window are set in
``trg_pkg``.

Clock trees and skew schedule
=============================

The trees of both levels are built (``make final-lane``, ``make cts-top``). The first table gives the targets. The
groups that each level's tree applies stand in its skew schedule (``flow/lane/skew_schedule.txt`` and
``flow/top/skew_schedule.txt``), one row each with the measured offset, the path it serves and the reason.

On the routed partition at SS the lane tree's insertion is 168 ps with 22 ps of skew apart from the capture group,
and the core clock's tree below the partition pin is 117 ps with 7 ps of skew (partition sign-off run, runs/
table). The capture group (``u_decode.symbol_q``, 64 flops) hangs on three buffers from the lane clock port and
arrives 64 ps early at SS and 37 ps at FF. One buffer put it 115 ps early, beyond the 100 ps allowed.

================ ============================ ================================================== ========= ======
Clock            Entry                        Tree                                               Insertion Skew
================ ============================ ================================================== ========= ======
``core_clk``     lower edge, centre           balanced trunk in the lower band to each           at most   100 ps
                                              partition's ``core_clk`` pin, the banks and the    595 ps
                                              top's flops
``lane<i>_clk``  upper edge over partition i  one top buffer in the upper band, then the         350 ps    80 ps
                                              partition's own tree
``ring_clk``     left end, with the ring data a chain of buffers to the die's centre, then a     1000 ps   100 ps
                 along the lower band, node   trunk like the core's
                 by node
================ ============================ ================================================== ========= ======

The core insertion includes the partition's own tree below its pin. The skew target leaves out the scheduled
offsets below, and each of them stays within 100 ps of the balanced arrival. Only the bank group is applied at the
top. The two loop groups were not needed, because setup at the top met without them.

================ ====================== ======== ========================== ==========================================
Group            Registers              Offset   Path served                Reason
================ ====================== ======== ========================== ==========================================
bank clock pins  ``wclk`` and ``rclk``  early    registers into the macro   50 ps of input hold at every corner from a
                 of the eight                    (hold), macro output into  typical-only model (10% derate); hold
                 ``fakeregfile_128x64``          ``read_data`` (setup)      buffers on 8 x 144 inputs would near the
                                                                            buffer limit, and the corrected word must
                                                                            be registered in one cycle
lane capture     ``lane_decode``        early    ``lane_sym`` into          the 30 ps minimum input delay counts from
                 ``symbol_q``, 64 a              ``symbol_q`` (hold)        the clock pin while the flop sees the
                 lane                                                       tree; about 90 ps a bit stays to fix at FF
                                                                            (design review, row B2)
``lane_accum``   ``crc_q``,             early as ``crc_q`` through the      the exit path is as deep as the loop, the
                 ``sum_t0_q``,          needed   x^512 fold into            entry from the term registers is one XOR
                 ``sum_t1_q``                    ``crc_rem``
``trig_seq``     ``state_q``,           early as loop into ``trig_event``   the event register takes the next state
                 ``counter_q``          needed   and ``trig_strobe``        and counter, one level beyond the loop
================ ====================== ======== ========================== ==========================================

A loop gains nothing from an offset of its own registers, and skew among its bits shortens it. Each loop group is
therefore balanced within itself and moves as a whole, only as far as the placed timing of its exit paths asks. Every
offset costs setup on the paths into its group: the bank inputs from their neighbouring registers, the precoding and
demap after capture, and the term and map registers before the loops, all of which are shallow. The clock-tree stage
will list each group with its path and reason, and report its arrival against the balanced arrival.

Top trees as built
------------------

The tree builder alone balanced the core clock poorly along the strip: a first trial with a flat tree, not kept,
gave 258 to 535 ps of insertion and 277 ps of skew. The flow therefore places the upper levels of the core tree by script
in the lower band and lets the tree builder clock only the flops below them.

* The root buffer stands at the port. It drives one buffer for each half of the strip and one for the central
  region, and those drive one buffer at the middle of each partition pair and one for each half of the central
  region. All are BUFx12 in LVT, held at their sites while the cells around them are legalized. Left free, the
  legalizer moved some of them 70 um along the full band.
* The partitions' ``core_clk`` pins hang on the pair buffers, so the partition's own tree (113 ps mean at SS, 66 at
  FF) takes the place of the top's subtree.
* The top's flops hang on tap buffers, one under each partition's zone of the lower band and one for each half of
  the central region, and the tree builder builds the subtree of each tap. A flop outside the central region that
  lies above the band gets a tap of its own.
* The core clock gate hangs on the trunk one level higher than the taps, because its own tree is one level deeper.
* The ring clock has the same trunk in a row of its own, four rows above the core's. Its port is at the left end, so
  a chain of four buffers along that row carries it to the root at the die's centre, which delays every ring sink
  alike. Its partition pins hang on the pair buffers, its flops on zone taps, and its clock gates, about a hundred,
  on one tap for each half of the die, so that the tree builder balances the gates among themselves. Hung on the
  trunk directly, they clocked their registers 175 ps after the partitions.
* After the tree is built, every leaf of both trunks (a zone tap, a partition pin, a clock gate on the trunk) whose
  registers arrive early at SS gets BUFx4 buffers ahead of it, until it is within 12 ps of the latest leaf. The tree
  builder balances each tap's subtree alone, and the depths of the subtrees differ from one buffer (a zone with one
  flop) to three and more (the central taps, the gated ring registers). Without this step a change of the grid's
  vias alone moved the core skew from 50 to 116 ps.
* On extracted wires, the ECO stage takes delay buffers out again where a chain's registers arrive more than 15 ps
  after their clock's mean at SS: the zones under the partitions, in the lower band, are routed longer than the
  estimates that the balancing read, and in run 19 their scan registers stood 45.5 ps after the mean at TT, over the
  5% of the period that the registers of the port budgets may deviate (run records 19 and 20).
* Each bank pair has a tap of its own in its channel, with no subtree below it. This gives the bank group its
  offset. Each bank's ``wclk`` and ``rclk`` come from a clock gate of their own (Bongo-TRG specification, section
  Power recovery): the gates stand at the bank's pins and hang on the trunk's first level, and the balancing aims them
  70 ps ahead of the other leaves at SS (skew schedule, row banks, branch ``trunk -70``). Balancing only delays a
  leaf, and the gates arrive about 95 ps ahead on their own, so the aim gives them one delay buffer. On release 2.3's
  final layout (run 59) the banks stand 84.0 ps ahead at SS, within the 100 ps that ``make check-clock-tree-top``
  allows.
* Every core clock gate moves to the middle of the registers it clocks before the trunk is built, and hangs on the
  trunk's first level by where it then stands. The placer had left the gates of the power recovery up to 250 um from
  their registers, whose subtrees then ran over that distance (Bongo-TRG run record 37).
* Each lane clock has one BUFx12 in the upper band over the partition's ``lane_clk`` pin.

The figures below are from the final layout of run 22 on the flow's extraction (``make final-top``,
``reports/6_final_clock.tsv``, judged by ``make check-clock-tree-top``), timed with the partition's own Liberty. A
partition counts with its own mean tree added to the arrival at its pin. Skew is taken over the top's registers and
the partitions, the bank group apart.

=============== ====== ============= ======== =============================================
Clock           Corner Insertion     Skew     Note
=============== ====== ============= ======== =============================================
``core_clk``    SS     361 ps        50 ps    banks 88 ps early
``core_clk``    FF     219 ps        44 ps    banks 51 ps early
``lane<i>_clk`` SS     184 ps        22 ps    one top buffer, the partition's own skew
``lane<i>_clk`` FF     108 ps        14 ps
``ring_clk``    SS     520 ps        54 ps
``ring_clk``    FF     325 ps        52 ps
=============== ====== ============= ======== =============================================

At the clock-tree stage, on placement estimates, the core skew is 28 ps and the ring's 45 ps. On extracted wires the
partitions' pins arrive 40 to 45 ps after the top's flops of the same clock, because the wire from a pair buffer to a
partition pin runs through the pin strip and is longer routed than estimated. Before the balancing step the core skew
ranged from 50 to 116 ps with small changes of placement, and the ring clock's plain tree spread 269 ps at SS in run
14 (run records 14 and 18).

The ring clock's skew target equals the core clock's. The ring-domain ports' budgets count from its mean arrival, and
the ring node chain crosses every partition edge, so its hold at the top and in flat timing rests on that spread. Its
insertion limit is a quarter of its 4 ns period.

Power
=====

The static IR drop is at most 3% of the supply on each rail. The levels share it, because their drops add:

============== ====== ========= ========================================================================
Level          Share  At 0.7 V  Grid
============== ====== ========= ========================================================================
``bongo_trg``  2.5%   17.5 mV   M8 and M9 mesh over the die, M5 to M7 in the central region and bands
``trg_lane``   0.5%   3.5 mV    M1 and M2 rails, M3 and M5 straps, supply pins on M5
============== ====== ========= ========================================================================

The shares and a power of 3.5 mW for each bank (``fakeregfile_128x64``) are the locked limits of the two levels.
Supply enters from flip-chip bumps on M9, VDD and VSS each on a 50 um pitch, staggered between two rows. The sites
and feed points are derived in the Bongo-TRG top floorplan, section Bumps, and they are the top's power sources for
sign-off.

The sign-off runs give a static drop of 0.14% on VDD and VSS in the partition, fed over its M5 supply pins (run 07),
well inside its share. The top misses its share of 2.5% (run 14): 4.4% on VDD at the pins of the banks and 3.2% on VSS,
with about 3.6% for the cells around those banks and about 1.1% elsewhere. The central region draws most of the 136 mW
of the block, the eight banks 3.5 mW each, on about 13,000 um2, while each bump feeds one or two M9 straps of its
rail, and the straps of each rail cover a sixth of M8 and of M9 (0.4 ohm a square). Closing the top's share needs a
denser M8 and M9 mesh with more feed points under each bump, which the top floorplan has not planned yet.

These figures are from the first sign-off runs. On release 1.2's layout the top's drop is 1.784% on VDD and 1.909% on
VSS, and the two levels together reach 2.093% (run 35, Bongo-TRG integration notes, section Power). At 1.2 GHz
dynamic power and the drop rise with the core clock. The first estimate, about 145 mW and 2.04% at the top, is in the
Bongo-TRG specification, section Speed grades, with the place of the grade's own sign-off figures.

Scan
====

Every chain stays within one clock domain, so no lockup latch is needed.

============== ========= ======= ==============================
Level          Chains    Domain  Top ports
============== ========= ======= ==============================
``trg_lane``   0 to 6    lane    ``20 + 10i`` to ``26 + 10i``
``trg_lane``   7, 8      core    ``27 + 10i``, ``28 + 10i``
``trg_lane``   9         ring    ``29 + 10i``
``bongo_trg``  0 to 16   core    0 to 16
``bongo_trg``  17 to 19  ring    17 to 19
============== ========= ======= ==============================

The counts are ``LANE_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS`` in ``trg_pkg``, 100 chains at the top in all. No chain
may hold more than 400 flops. The first stages of the synchronizers and the reset synchronizers stay plain and off
the chains. The scan flops (SDFHx1 to x3) have only a QN output, so every chain inverts at each stage. The clock gates
take ``scan_en`` as their test enable, so the buffer entries shift. The partition's chain lengths from its first run
are in the Partition floorplan, section Scan. In the top's final netlist (run 14) the core domain holds 6,437 scan
flops and the ring domain 988: 16 core chains of 379 flops and one of 373, and ring chains of 330, 330 and 328 flops.
