=============
Design review
=============

This table lists the faults found in the plan against the statement of
work, and those that the project's checks found later. Rows C1 and C2 come from the
top's crossing check in its first sign-off runs, row D1 from a testbench
trial after release 1.1, rows G1 to G5 from the review of the 1.2 GHz
speed grade, which one RTL and one layout serve together with the
specification's 1.125 GHz, row G6 from the partition testbench at
1.2 GHz, and rows P1 to P8 from the review of the power recovery of
release 2.1. Each row gives a case that
fails the plan as first written, its severity, what changed and the test or
run that covers it. Runs are those of the testbench (Bongo-TRG verification,
section Runs) unless a row says otherwise.

======= ============================================ ======== ============================================== ==================================
ID      Failing case                                 Severity Fix                                            Covered by
======= ============================================ ======== ============================================== ==================================
R1      Back-to-back 3 DW headers complete five or   high     Four slots a word as sized. Headers beyond the  ``headers`` run (count and flag)
        six headers in one 64-byte word, and a                fourth are counted and flagged in the event,
        four-slot extractor drops some                        never dropped silently
R2      At depth 24 the reflected Gray code wraps    high     Pointers use 2 x ``EB_DEPTH`` codes from the    ``unit-eb``: a one-bit check on every
        47 to 0 with three bits changing, so a                middle of the reflected code, one bit a step    pointer step over many wraps, at
        capture can read a wrong pointer                      including the wrap                              depths 16, 24 and 32
R3      With flags carried two cycles each way, a    high     Registered readable flag at each partition      flat timing of the loop;
        lane holding one word is read twice                   pin, one AND at the centre, one strobe back     ``workload`` and ``peak`` runs
                                                              in the same cycle
R4      Latency adds to 33 to 37 of 34 cycles with   high     Read after locate, CRC fold beside read and     ``workload`` prints
        a serial CRC fold, the lost synchronizer              extract, joining at match                        ``latency_cycles``
        edge and a straddling header
R5      Ordered-set words in the peak window give    medium   Figure over 64 back-to-back flits without an   ``peak`` prints ``cycles_per_flit``
        4.06 cycles a flit                                    ordered set
L1      A lane reset alone leaves the read pointer   high     Each side's reset synchronizer takes the AND    ``reset_lane`` and ``reset_core``
        at its old value and the read side sees               of both resets; not ready until the core side
        stale entries                                         is out of reset
L2      A pattern written byte by byte during        high     Shadow registers loaded by a commit at a flit   ``pattern_rewrite``
        traffic mixes old and new bytes                       boundary
L3      One lane drops; the others overflow and      high     Flush all lanes while any is not ready, then   ``lane_loss``
        lose the marker for the next deskew                   deskew again
L4      Ring nodes leave reset a cycle apart and     medium   Ring reset travels with the ring data; a node   ``reset_ring``
        the later one drops a frame's first byte              parses only from a frame start
B1      Top area underestimated; plan at 52.6%       high     Top budget 4,000 um2, die about 546 x 91 um,    trial synthesis counts; floorplan
        before tree and repair cells                          partitions abutted                              check script
B2      Lane input hold at FF short by about 92 ps   high     Short lane tree, capture group early, about     hold at FF in sign-off; hold buffer
        on 512 inputs                                         90 ps of added delay per bit                    share script
S1      No unit descrambled the lane data, so no     high     Descrambler per lane, seeded by                every run (stimulus scrambled by
        flit from a real link decodes                         ``lane_index``, reseeded after every ordered    the model's own transmitter);
                                                              set                                             ``precode`` (lane 0 unscrambled)
S2      Deskew on ordinary flit markers can join     high     Deskew on the first flit after an ordered set  ``reset_lane`` (lane 7 reset with
        lanes one flit apart for good                         (``mark``); flush and retry when the marks do   lane 0 two or more words ahead)
                                                              not all arrive within the deskew window
S3      After a failed flit or a deskew, the         high     Flit acceptance by sequence number; the parse   ``fec_crc`` (replay), ``reset_lane``
        extractor reads payload as headers                    state is restored at the replay; after a
                                                              deskew, matches start at a flit of type 2
S4      Several hits in one word: one transition     high     Link order, one step per header; the word's     ``headers``
        a cycle loses the second hit                          hits form one next-state map before the loop
S5      A reset keeps or loses the configuration     high     The destination loads once after its reset;     ``reset_core``, ``reset_ring``
        depending on the number of earlier commits            the ring reset commits reset values once
S6      A commit pending before link-up loads half   medium   Acknowledge toggle, busy bit, writes and        ``pattern_rewrite``
        of a pattern that is being rewritten                  commits dropped while busy; node 8 loads at
                                                              once while no flit is in flight
C1      The run status crossed to the ring from a    medium   The status crosses from the registered run     sign-off ``crossings`` of the top
        decode of the two-bit deskew mode, which can          flag (``lane_run_q``)
        glitch on the FLUSH to SEEK step
C2      After a core reset node 8 reloaded its       high     The reload after a core reset waits for a      sign-off ``crossings`` of the top
        shadows about three cycles after the                  hold from the ring (``unloaded_q`` to          (qualified entry); ``reset_core``,
        release while ring writes went on, so a               ``hold_q`` and back); the node is busy and     ``pattern_rewrite``
        shadow could catch a byte as it changed               drops staging writes meanwhile, as the
                                                              specification's Commit section asks
D1      A lane 25 words ahead overflowed at a        high     The range is ``EB_DEPTH - 8`` (24 words) at    ``make deskew-sweep`` (record 30);
        deskew at some clock phases: the range of             every phase and the window 28 core cycles,     ``recovery`` and ``workload`` at
        ``EB_DEPTH - 7`` missed the first                     one more than the range needs, since each      24 words at the worst phase;
        synchronizer cycle and the mark register,             mark crosses on its own synchronizer. A        ``recovery`` one word beyond
        and the window of 29 cycles could time out            metal-only change of the window decode on
        at 25 words                                           release 1.1's layout (release 1.2)
G1      With the lane clock at the slow end of       high     Latency table at both grades with the lanes    latency table of the clocking
        spread spectrum (1.005 ns) the lane part              at 1.005 ns. At 1.2 GHz no stage may be added  notes at both grades;
        takes 12.06 core cycles at 1.2 GHz, so a              from the pointer synchronizers to the event    ``workload`` and ``recovery`` at
        word-3 trigger with a lost synchronizer               register, nor in the lane part                 1.2 GHz with slow lane clocks
        edge takes 33.06 cycles, 34 as counted. One                                                          (run 38)
        added stage gives 35, yet a table at 1.0 ns
        and the testbench, which never loses an
        edge, would both pass it
G2      The syndrome combine from partition 0 into   medium   Levers of that size: the partitions'           trial placement and clock tree at
        ``u_fec_locate`` ``s1_q`` has +10.4 ps of             ``core_clk`` arrival, 40 to 45 ps after the    833.3 ps (run 37);
        setup at SS (run 35). At 833.3 ps the slack           top's flops; a late scheduled group on         sign-off timing at 1.2 GHz
        falls by 53.9 ps, to about -43 ps, and the            ``u_fec_locate`` ``s*_q``; the combine's       (run 40)
        partition's +46.3 ps to about -8 ps.                  placement and layers. A trial through
        Release 1.0's +53.8 ps would give -0.1 ps,            placement and clock tree at 833.3 ps measures
        and no stage can take the combine (G1)                them before the flow is constrained at the
                                                              grade
G3      The top places at 53.92% against the 54%     medium   The trial placement measures the grade's       trial placement
        that its utilization target allows, about             repair area, and where it comes from is        (run 37); the
        13 um2 on a locked die. The grade's repair,           planned (fewer spare cells in the central      floorplan check and ``make
        the partition's rebuilt views (36 um2 of              clusters, hold met by skew rather than         metrics`` at both levels
        repair the last time) and spare buffers all           buffers) before the flow is constrained at     (run 40)
        add area, so the floorplan check would fail           the grade
G4      The deskew range came from RTL runs, in      medium   One crossing model in both derivations: the    the specification's derivation at
        which a crossing takes no time, while the             range subtracts both pointer crossings at      both grades; sign-off timing of
        latency table counts a lost edge. With the            their bound. Both bounds tightened to 300 ps   the 300 ps bounds
        write and read pointer crossings each at              and timed by sign-off, which keeps 24 words    (run 40)
        the 800 ps bound, the range is 23.1 words             at both grades. Window of 30 core cycles,      ``make
        at 1.125 GHz, below the 24 words stated,              sized for 1.2 GHz. Release 1.2's layout        deskew-sweep`` at both grades
        and the window of 28 cycles lasts 23.3 ns             measured at 24.33 words or more                (run 38)
        at 1.2 GHz                                                                                           run 35 for
                                                                                                             release 1.2
G5      A port that passes at 1.125 GHz can fail at  low      Both listed as figures that move with the      sign-off's port budgets and port
        1.2 GHz: the trigger output keeps 408.3 ps            period (specification, section Speed grades)   register skew at both grades
        inside the block instead of 462.2 ps, and             and judged by the sign-off of each grade       (run 40)
        the core port registers must stand within
        41.7 ps of the mean clock arrival instead
        of 44.4 ps
G6      A lane reset that lands on the core edge at  medium   The update of the sums' registers in           ``make bench-lane GRADE=1200``
        which the partition takes a flit's last               ``lane_accum`` also needs ``rst_n``, so a      (check ``hold``); the partition
        word changed ``synd_s0``, ``synd_s1`` and             reset at that edge holds them, as              testbench in the 1.2 GHz
        ``crc_rem`` without ``synd_valid``. By the            ``synd_valid`` stays low there. The            partition sign-off
        specification the sums hold until the next            partition testbench then passes at both
        ``synd_valid``, also through a lane reset.            grades
        The partition testbench at 1.2 GHz found it;
        at 1.125 GHz its lane reset never met that
        edge
P1      The gating rule of the plan (registers that  high     Candidates named by the power breakdown of     ``make power-breakdown`` (record
        hold through a feedback multiplexer) picks            release 2.0 (clock part in the cycles where    36); record 37
        registers that release 2.0 already gates or           the data holds, less the gate's own); what 2.0
        that load every word; it misses the                   gates listed; the idle share at streaming
        registers clocked while their data is                 counted. The breakdown found the banks' write
        unchanged, and the banks' own clock pins              and read clock pins, 48.4 of 137.4 mW at 1.125
                                                              GHz, clocked in every cycle; their gates are
                                                              the main lever
P2      Holding the inputs of the correction and     medium   No data isolation built: the breakdown shows   record 36
        extraction cones saves nothing that sign-off          no cone whose inputs toggle while its result
        counts, and adds logic on a worst path                is unused that an existing stage register
                                                              could hold (specification, section Power
                                                              recovery)
P3      Shortening the top's core subtrees alone     high     The top's tree is not shortened. The core's    ``make check-clock-tree-top``;
        makes the partitions the latest leaves, and           gates move to their registers and hang on the  sign-off hold at FF (record 38)
        the banks' early group shrinks                        trunk's first level; the partitions stay a
                                                              scheduled row at -50 ps and the banks at -70
                                                              ps; the banks' input hold is read again at FF
P4      A sizing stage that reads each level's own   high     The recovery step only changes the threshold,  ``make flat-timing`` at both
        slack downsizes port drivers, synchronizer            holds the clock network, port nets,            grades (record 38)
        flops or tree cells, or eats the flat margin          synchronizers and spares, and keeps 30 ps of
                                                              setup at 1.2 GHz (the flat gap of 19.4 ps and
                                                              10 ps for coupling); flat timing at both
                                                              grades and hold at FF run again
P5      The levers as first estimated fall short of  high     Estimates from the breakdown before the levers record 36; specification, section
        13.7 and 14.0 mW                                      were built: 14.3 mW at 1.125 GHz and 20.9 mW   Power recovery
                                                              at 1.2 GHz; at 1.125 GHz they reach the target
                                                              of 122.9 mW only from release 2.0's figure as
                                                              recorded, which counted each partition at the
                                                              1.2 GHz run. The largest contributors that no
                                                              lever touches are named
P6      ``mask_q`` is the correction mask loaded     medium   Counted with ``read_data`` at the read side's  records 36 and 37
        with every read, not a configuration copy             idle share; gated in the first layout, left on
                                                              the free-running clock after it (hold buffers)
P7      A gate opened by a valid alone stays shut    high     Every new gate at the top is also opened by    ``reset_core``, ``reset_lane``,
        through a synchronous reset, and a gated              the core reset; valid and write enable         ``reset_ring`` at both grades;
        write enable never falls                              registers stay on the free-running clock; the  ``make xcheck``; sign-off's gate-
                                                              partition's gate keeps ``rst_n`` in its enable level runs
P8      New gates deepen the trees and move the      high     The core's gates hang on the trunk's first     ``make check-clock-tree``,
        partitions' and banks' scheduled offsets              level and are balanced as trunk leaves; the    ``check-clock-tree-top``; sign-
                                                              write data and extraction stage gates, whose   off's scheduled offsets (record
                                                              registers spread along the bus or mixed with   38)
                                                              free registers, were taken out after the first
                                                              layout; the banks' offset measured against 100
                                                              ps
======= ============================================ ======== ============================================== ==================================

Checked and not found faulty on the first reading: bank input hold with
early bank clocks, the 32-flit store (no backpressure, so it cannot fill),
and the other budgets against the kit's figures.

Checked and not found faulty for the speed grade: the slack change of
53.9 ps (55.6 ps of period less 1.7 ps of uncertainty), the 25 ps of
uncertainty (3% of the period), the throughput of 614.4 Gb/s, the 800 ps
bound of the other crossings, which stays under the 833.3 ps period, the
window of 30 cycles, which covers 24 words at 1.2 GHz with the lanes at
1.005 ns (29.94 cycles with the synchronizer cycle), and the scaling of the
IR drop to about 2.04% at the top and 2.23% over both levels.
