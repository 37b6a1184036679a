=======================================
31: Release 1.2 in metal on release 1.1
=======================================

Record 30 measured a deskew range of 24.25 words at every phase where the specification claimed 25. Release 1.2
makes the design and the specification agree without new base layers: the RTL and scripts of release 1.1 stay as
they are and rebuild its layouts, and the change is a patch on them.

Two fixes
=========

The range at the worst phase is ``EB_DEPTH - 2`` lane cycles less six core cycles (record 30). One core cycle less
between the last mark and the first read gives 25.56 words, enough for the specified 25 at every phase, and the
only such cycle at the top that does not add a stage to the read strobe loop is ``lane_run_q``, which follows the
mode one cycle late. We tried to set it together with the mode, in two ways, on run 30's final database:

=============================================== ================================== ================================
Attempt                                         Patch                              Setup at SS (flow's extraction)
=============================================== ================================== ================================
``lane_run_q`` takes the mode's next state      spare NOR2 of ``r0c1``, 17.7 um,   ``lane_run_q`` -82.4 ps, the
(RUN is 00), from the mode registers' data      inputs on the two data nets        mode registers -41.2 and -25.6
nets                                                                               ps (their weak drivers now drive
                                                                                   the wire to the spare)
``lane_run_q`` also sets when SEEK takes all    spare AO22 of ``r0c1``, 19.1 um:   ``lane_run_q`` +43.2 ps, but
eight marks, as the mode does (a one-line RTL   its old data net on A1 and A2,     ``restart_pending_q`` -13.9 ps:
change)                                         the SEEK-to-RUN AND4 and the       the AND4 (x1) slowed by about
                                                reset on B1 and B2                 50 ps under the new wire
=============================================== ================================== ================================

Both taps are weak gates on the deskew controller's late paths (``stat_ready`` of the partitions through an AND
tree, about 40 ps of slack), and the nearest cluster is 18 to 19 um away. A metal-only change can neither resize
those gates nor add a buffer beside them, so neither attempt can close. The top floorplan notes now ask for single
spare buffers among the central region's late decodes for the next layout.

The fix of release 1.2 therefore corrects the claim. The range is ``EB_DEPTH - 8``, 24 words at every phase, and
the window covers it with one more core cycle, since each lane's mark crosses on its own synchronizer:
``DESKEW_WINDOW = (9 x DESKEW_RANGE + 15) / 8`` = 28 (Bongo-TRG specification, section Deskew range). The RTL change
is the two constants in ``trg_pkg`` (``eco/deskew_range.patch``), and its only logic is the window decode in
``u_flit_ctrl``.

The patch
=========

``flow/patch.mk`` and ``flow/top/patch.tcl`` apply ``eco/deskew_window.pins`` to the base's final database. The
decode is one AND5 (``_35904_``) of the window bits or their complements: 29 (11101) took bit 0 from an inverter of
``window_q[0]``'s output and bit 1 from the flip-flop's complement output. For 28 (11100) bit 0 moves to the
complement output, which the flip-flop drives already::

    base: build/bongo_trg/6_final.def is release 1.1's (ecc3c0ae57b319e996dc1c1678d95aca)
    Patch: before max through _35904_/A: slack 486.9 ps, endpoint u_flit_ctrl.mode_q[0]$_DFFE_PP_/D
    Patch: before min through _35904_/A: slack 90.9 ps, endpoint u_flit_ctrl.window_q[3]$_DFFE_PP_/D
    Patch: _35904_/A moved from _10525_ to _03893_
    Patch: 2 nets routed again
    Routing check: 0 markers
    Patch: after max through _35904_/A: slack 521.6 ps, endpoint u_flit_ctrl.mode_q[0]$_DFFE_PP_/D
    Patch: after min through _35904_/A: slack 81.3 ps, endpoint u_flit_ctrl.window_q[3]$_DFFE_PP_/D

No spare cell is used, and no cell is added, removed, moved or resized; the inverter keeps its other four loads. The
changed registers are those the decode feeds, ``u_flit_ctrl.window_q`` (its count stops at the window) and
``u_flit_ctrl.mode_q`` (SEEK to FLUSH at the window). The two changed nets are ``_10525_`` (one load less) and
``_03893_`` (one load more). Their changed shapes lie between x = 250.10 and 250.20 um and y = 5.25 and 6.07 um at the
top, in the DRC window of row 0, column 25. The layers with changed shapes, and so the masks that change, are M1
(the via's landing), V1, M2, V2 and M3. The core clock's worst setup in the flow stays at +18.2 ps.

The patch stage first checks the digest of the base's final DEF against run 30's and stops on any other base, and it
stops on a pin that is not on the net the patch names. Its self-test (``make patch-selftest``) makes both fail.

Sign-off of the patched top
===========================

In run 34, the release run from a clean checkout (record 32), the base layouts came back with run 30's digests at
both levels, the patch gave the same DEF bytes as in the working build (md5 b631aab6...), and sign-off passed the top
with its frozen table::

    base: build/trg_lane/6_final.def is release 1.1's (9d6ac5cb7174a7cc9f02bb4cb427178e)
    base: build/bongo_trg/6_final.def is release 1.1's (ecc3c0ae57b319e996dc1c1678d95aca)
    PASS  frozen       17 of 17 items passed, 440 s
    PASS  equiv        6 of 6 items passed, 308 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

The frozen table keeps ``base_layers``, ``pins`` and ``outline`` and holds V3 and M4 to M9 with their vias and the
pad layer; each of the 17 items found no change. ``equiv`` proved the patched netlist against the synthesis of the
patched RTL, and ``rtl`` the patched netlist against the patched RTL (7 of 7; 28 of 24,563 points rest on random
cycles, as in release 1.1). The partition is release 1.1's layout unchanged: its sign-off checks the base digest
before it runs.

====================================== =================== =====================
Figure (sign-off, SS unless named)     Release 1.1, run 30 Release 1.2, run 34
====================================== =================== =====================
Setup, core clock                      +10.4 ps            +10.4 ps
Hold at FF                             +10.0 ps            +10.0 ps
Core clock skew, insertion             63.8 ps, 497 ps     63.8 ps, 497 ps
Port skew                              54.2 ps             54.2 ps
IR drop, worst rail                    1.909%              1.909%
Power                                  136.4 mW            136.4 mW
Router and DRC markers                 0, 0                0, 0
Bench latency                          32 cycles           31 cycles
====================================== =================== =====================

The changed paths keep far more slack than the top's worst, which stays on the syndrome combine into
``u_fec_locate`` as in release 1.1. The bench latency moves because ``workload`` now runs at another lane phase
(Bongo-TRG verification, section Runs), not because of the patch.

DRC
===

The changed shapes lie in the top's DRC window of row 0, column 25. Sign-off's deck draws the same 96 windows on the
patched GDS as on release 1.1's, and that window is among them: ``make drc-windows`` on run 34's top run shows it
judged, with no marker in a judged rule (``drc_violations`` 0). A drc-only run on the working build, with the same
GDS but for the header's date, drew the same windows. No further draw was needed.
