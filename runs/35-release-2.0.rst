=================
35: Release 2.0
=================

Release 2.0 signs one layout off at the specification's 1.125 GHz and at the 1.2 GHz grade (records 33 and 34):
release 1.2's change folded into the sources, the window of 30 core cycles, the pointer crossings bounded at
300 ps, the partition's sums held through a lane reset, synthesis and layout at 833.3 ps with the partitions' clock
25 ps early on the trunk, the syndrome combine along the band, spare clusters beside the deskew and sequencer decodes,
and the top's partition budgets at the grade.

Run 39: the final layout in the development build
=================================================

Both levels from synthesis to GDS (``make final-lane views-lane final-top``, eight threads, 6 to 7 minutes a level).
A first attempt stopped in the top's finish stage: the deskew decode's cluster was named ``d_deskew``, and the spare
count, which reads the cluster from the cell names, skipped its cells; and the combine's new placement left one
register of the sequencer 40.2 um from a cluster, beyond the 40 um reach. The clusters are now named without an
underscore, and a second one stands beside the sequencer's state loop::

    Spares: decode group deskew, 9 registers, cluster at 275.2 5.4
    Spares: decode group sequencer, 20 registers, cluster at 287.4 2.4
    Spares: 351 cells in 27 clusters, 37.8 um2, 0.58% of cell area, largest register distance 39.6 um
    Spares: 0 registers further than 40 um from a cluster
    utilization 53.0%: 40875 cells 6172 um2, banks 2247 um2, over 15894 um2 outside the partitions
    Partition budgets at grade 1200: 562 ps, dsk_readable and dsk_mark 694 ps
    Routing check: 0 markers
    PASS  group partitions at slow: 8 registers, offset -15.4 ps from the balanced arrival (limit 100)
    PASS  hold buffers: 1092, 91.1 um2, 1.39% of 6570.2 um2 of cells (limit 8%)

The flow's own extraction read +80.7 ps of setup at 1.2 GHz and +10.8 ps of hold at FF.

Run 40: release 2.0 from a clean checkout
=========================================

Commit 76cb5bb, ``make -k signoff THREADS=8`` in a clean clone with an empty build folder and an empty ``HOME``
(``.ci``'s environment: ``PATH`` only), from 05:16; the two grades of a level ran side by side at eight threads each,
beside a run of CI's 1.2 GHz part, two timing runs (stopped) and the ``--release`` runs below. Both final DEFs have run 39's bytes
(md5 9074e7e5... partition, 11474a86... top)::

    SIGNOFF PASS trg_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trg_lane_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongo_trg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bongo_trg_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    figures: period_ns=0.8889 setup_slack_ns=0.123785 hold_slack_ns=0.010545     (bongo_trg)
    figures: period_ns=0.8333 setup_slack_ns=0.088026 hold_slack_ns=0.010545     (bongo_trg_1200)
    figures: period_ns=0.8889 setup_slack_ns=0.048897 hold_slack_ns=0.009217     (trg_lane)
    figures: period_ns=0.8333 setup_slack_ns=0.040997 hold_slack_ns=0.009217     (trg_lane_1200)

The lock check is not applicable in a clone outside the project's folder; the ``--release`` runs ran in a checkout
of the project beside the clone (commits 79999c0 and e23dbab, which add run 40's rows to ``runs/signoff.csv``) on run
40's build.

Own checks of the same run::

    all clock tree checks passed                                   (both levels)
    SUMMARY 10 chains, pattern 443 bits, 852 shift cycles, 0 wrong bits
    SUMMARY 100 chains, pattern 443 bits, 1122 shift cycles, 0 wrong bits
    SUMMARY tests/cases/workload, 149 control and data outputs, 0 failures
    metrics, 1.125 GHz: utilization 55.22% / 53.20% placed; IR top VSS 1.909%, hierarchy 2.075%; 15 of 15 PASS
    metrics, 1.2 GHz:   IR top VSS 1.986%, hierarchy 2.146%; 15 of 15 PASS
    flat timing, 1.125 GHz: func SS setup +113.3, FF hold +9.3; shift SS +280.0, FF hold +9.3; pass
    flat timing, 1.2 GHz:   func SS setup +68.6, FF hold +9.3; shift as above; pass
    views read-back: 12 passed, 0 failed (both levels, func, shift and func_1200 at SS and FF, 0.0 ps apart)
    check-gds: 6 passed, 0 failed at each level
    equiv-top: compare points: 2409 of 2409 compared, 0 undecided, 0 differences; verdict EQUIVALENT

``make -k signoff`` ended with status 0 at 07:03:32, 108 minutes after its start.

The DRC deck judged 96 of the top's 477 windows and 36 of the partition's 45, the same windows at both grades, with no
marker in a judged rule (``make drc-windows`` on the four sign-off folders).

The partition's mutant check at 1.2 GHz caught 28 of 30 (29 at 1.125 GHz): mutant 8 (``lane_eb.sv`` line 182) is
caught at 1.125 GHz by ``pattern_rewrite`` only, whose cases stay those of 1.125 GHz (verification notes, Known gaps).

signoff run --release
=====================

In a checkout of commit 79999c0 for the partition and of e23dbab for the top, on run 40's build, each grade's pair side
by side at four and six threads::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS trg_lane_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS bongo_trg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS bongo_trg_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed on commit 3844dc3 in 16 minutes and on ce42168, with
the 1.2 GHz part, in 21 minutes beside the top's ``--release`` runs.
