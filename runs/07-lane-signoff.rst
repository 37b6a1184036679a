=====================================
07: Partition sign-off, whole run
=====================================

``signoff run signoff/trg_lane.toml -j 4 --out build/signoff/trg_lane --record`` on the routed partition of
commit d3653e0 (layout from ``make final-lane views-lane``, outline 46.656 x 80.46 um), both modes, SS, TT and FF.
The run took 26 minutes and ended in SIGNOFF PASS, its figures written to ``runs/signoff.csv``. Excerpt::

    PASS  equiv        5 of 5 items passed, 104 s
    PASS  crossings    7 of 7 items passed, 150 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  clocks       22 of 22 items passed, 575 s
    PASS  bench        15 of 15 items passed, 806 s
    PASS  routing      5 of 5 items passed, 945 s
    PASS  coverage     3 of 3 items passed, 1036 s
    PASS  ir           2 of 2 items passed, 1067 s
    PASS  gatesim      20 of 20 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  mutants      2 of 2 items passed, 1568 s
    N/A   antenna      the kit has no antenna rules
    figures: bench_latency_cycles=33 bench_cycles_per_flit=4 synth_cells=9348 die_area_um2=3753.9
      cell_area_um2=2101.9 power_mw=5.0219 setup_slack_ns=0.049469 hold_slack_ns=0.009203
    SIGNOFF PASS trg_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================ =====================================================
Figure                       Result
============================ =====================================================
Setup slack (SS, TT, FF)     49.5, 68.6, 79.7 ps
Hold slack (SS, TT, FF)      18.7, 13.9, 9.2 ps, both modes
Shift-mode setup at SS       393 ps
Clock latency, skew          155.5 ps, 74.4 ps with the capture group
IR drop                      0.14% (limit 1.0% for the partition)
DRC, router violations       0 (16,667 markers of the kit's stock cells only)
Power                        5.02 mW
Hold buffers                 820 cells, 64.8 um2, 3.1% of cell area
Mutants (all, control)       26 of 30, 15 of 20
============================ =====================================================

The equivalence proof compares with ``scan_en`` at 0 and leaves the scan outputs out. 155 of its 9,665 compare
points (CRC accumulator bits) rest on 20,000 random cycles, not on a proof. The IR drop is the partition's own, with
ideal supplies at its M5 pins; the top's share is not measured yet. The partition is signed off alone. The top
with its eight instances has not been routed, so flat timing across the hierarchy and the top's checks are open.
