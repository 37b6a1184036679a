===============================================
38: Release 2.1, sign-off from a clean checkout
===============================================

Run 45: ``make -k signoff THREADS=8`` in a clean clone of commit 005dee1 with an empty build folder and an empty
HOME, started at 20:44; it ended at 22:55 with status 2, the two own checks below failing and every other target made. The RTL is frozen at 3184772; 005dee1 adds the layout scripts of attempt 3 (record 37) and
the threshold recovery's slew rule. The two grades of each level ran side by side at eight threads each.

Sign-off
========

::

    SIGNOFF PASS trg_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trg_lane_1200: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongo_trg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS bongo_trg_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    trg_lane        power_mw=4.9879  period_ns=0.8889 setup_slack_ns=0.050885 hold_slack_ns=0.009559
    trg_lane_1200   power_mw=4.8683  period_ns=0.8333 setup_slack_ns=0.038509 hold_slack_ns=0.009559
    bongo_trg       power_mw=124.51  period_ns=0.8889 setup_slack_ns=0.078247 hold_slack_ns=0.00634
                    note: each trg_lane counts with the 4.988 mW of its own run
    bongo_trg_1200  power_mw=120.22  period_ns=0.8333 setup_slack_ns=0.024305 hold_slack_ns=0.00634
                    note: each trg_lane counts with the 4.868 mW of its own run

Sign-off's power split of the top (report.json, mW): at 1.125 GHz internal 49.30, switching 6.23, leakage 1.08,
clock 4.58, sequential 8.24, combinational 4.80, macros 106.88 (partitions, banks' Liberty power and fixed figure);
at 1.2 GHz internal 46.21, switching 6.00, leakage 1.08, clock 4.81, sequential 8.54, combinational 4.37, macros
102.51. The breakdown (``make power-breakdown``) puts the top's own cells at 17.63 and 17.71 mW and the banks' macros
at 38.98 and 35.57 mW.

Mutants: the top 30 of 30 and 19 of 20 at both grades, the partition 29 of 30 and 19 of 20 at both grades; the
survivors are those of the verification notes (section Known gaps).

Own checks
==========

::

    clock trees, partition: all clock tree checks passed
    clock trees, top:       FAIL  group banks at slow: 8 registers, offset -106.6 ps from the balanced arrival (limit 100)
                            PASS  core_clk at slow: insertion 381.2 ps (limit 595)
                            PASS  core_clk at slow: skew 48.0 ps apart from scheduled groups (limit 100)
                            PASS  group partitions at slow: offset -2.2 ps; hold buffers 1.52% (limit 8%)
    scan:                   SUMMARY 10 chains, ... 0 wrong bits; SUMMARY 100 chains, ... 0 wrong bits
    four-state run:         SUMMARY tests/cases/workload, 149 control and data outputs, 0 failures
    metrics, 1.125 GHz:     bongo_trg utilization 54.45% placed, 55.99% final, 52% placed (50% to 54%)  FAIL
                            trg_lane 55.00% placed; IR top VDD 1.540%, VSS 1.652%; hierarchy VSS 1.865%; 14 of 15
    metrics, 1.2 GHz:       the same utilization FAIL; IR top VDD 1.462%, VSS 1.571%; hierarchy VSS 1.782%
    flat timing, 1.125 GHz: func SS setup +82.5, FF hold +9.4; shift SS +343.7, FF hold +9.4; pass
    flat timing, 1.2 GHz:   func SS setup +28.6, FF hold +9.4; shift as above; pass
    views read-back:        12 passed, 0 failed (both levels, func, shift and func_1200)
    check-gds:              6 passed, 0 failed at each level
    equiv-top:              compare points: 2481 of 2481 compared, 0 undecided, 0 differences; verdict EQUIVALENT

The resolution time of the synchronizers on this layout at 1.2 GHz (SS, sign-off's parasitics, first stage to second):
654.9 ps in the partition (``u_eb.u_sync_overflow``), 659.6 ps at the top (``u_trig_cfg.u_sync_request``), against
the 654.5 ps that the specification's MTBF derivation takes.

Two own checks fail, and the release's power target at 1.125 GHz is missed (record 37); all three stand as open items
in the specification and the README. The trial against the two checks is run 46 (record 37).

signoff run --release
=====================

In a checkout of commit 93941f8 (run 45's rows in ``runs/signoff.csv``, the same sources as 005dee1) on run 45's
build, the four configurations side by side at three threads each, from 22:32::

    trg_lane        PASS  lock 3 of 3; PASS  record 18 of 18; SIGNOFF PASS trg_lane: 28 passed
    trg_lane_1200   PASS  lock 3 of 3; PASS  record 18 of 18; SIGNOFF PASS trg_lane_1200: 28 passed

The two top configurations had passed lock, bench, coverage, sdc and every check before them without a failure when
the release was landed at 23:30, and were still running; their verdicts were not read. The top's release run is
therefore not recorded for release 2.1.
