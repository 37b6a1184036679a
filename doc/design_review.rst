=============
Design review
=============

The plan was reviewed against the statement of work before design work
started, and again later on a second reading. Rows C1 and C2 come from the
top's crossing check in its first sign-off runs, and row D1 from a testbench
trial after release 1.1. Each row gives a case that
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
======= ============================================ ======== ============================================== ==================================

Checked and not found faulty on the first reading: bank input hold with
early bank clocks, the 32-flit store (no backpressure, so it cannot fill),
and the other budgets against the kit's figures.
