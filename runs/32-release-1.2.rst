=====================
32: Release 1.2
=====================

Release 1.2 corrects the deskew range to 24 words at every clock phase and the window to 28 core cycles (record 30),
as a metal-only patch on release 1.1's top (record 31). Each run below is ``make -k signoff`` in a clean clone of
main, with an empty build folder and an empty ``HOME``, started with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment. A clean build reaches the patch in about 25 minutes, because the layout tool
repeats release 1.1's stages exactly, and the partition's and the top's final DEFs came out with run 30's bytes.

Run 34
======

Commit 8c101cd, THREADS=10, 22:59 to about 00:20, with CI in a clean clone beside it for 16 minutes::

    base: build/trg_lane/6_final.def is release 1.1's (9d6ac5cb7174a7cc9f02bb4cb427178e)
    SIGNOFF PASS trg_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    base: build/bongo_trg/6_final.def is release 1.1's (ecc3c0ae57b319e996dc1c1678d95aca)
    Patch: _35904_/A moved from _10525_ to _03893_
    Patch: 2 nets routed again
    Routing check: 0 markers
    PASS  frozen       17 of 17 items passed, 440 s
    SIGNOFF PASS bongo_trg: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    FAIL  cannot read the inputs: build/signoff/bongo_trg/report.json: 2 layouts among the inputs, expected 1

Both levels passed sign-off, the top with its frozen table. The flat timing comparison stopped on its own script:
the top's run now also reads the frozen table's start DEF, and the script expected one layout among the inputs. It
now takes the judged layout by name (commit 8bee472, with a self-test case for a layout that the run did not judge),
and on run 34's build the comparison passes with the figures of release 1.1 (func SS setup +13.5 ps flat against
+10.4 at sign-off, FF crossing hold +18.6 ps). The lock check is not applicable in a clone outside the project's
folder, so the ``--release`` runs below ran in a checkout beside it.

Run 35
======

Commit 8bee472, THREADS=8, from 00:08, with the ``--release`` runs below beside it on four and five threads::

    base: build/trg_lane/6_final.def is release 1.1's (9d6ac5cb7174a7cc9f02bb4cb427178e)
    SIGNOFF PASS trg_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    base: build/bongo_trg/6_final.def is release 1.1's (ecc3c0ae57b319e996dc1c1678d95aca)
    PASS  frozen       17 of 17 items passed, 338 s
    SIGNOFF PASS bongo_trg: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Every own check passed, and ``make`` ended with status 0 at 01:52 (104 minutes with the release runs beside it):
both clock-tree checks, the scan shift of both routed netlists (10 and 100 chains, 0 wrong bits), the four-state
run on the patched copy (149 outputs, 0 failures), ``make metrics`` (15 of 15, the figures of run 30), flat timing
(func SS +13.5 ps flat against +10.4 at sign-off), the views written again and read back within 1 ps at both levels
in both modes at SS and FF, ``make check-gds`` (6 of 6 at each level, on the patched GDS at the top), ``equiv-top``
on the patched RTL (2,409 of 2,409 points, 0 undecided) and ``make patch-selftest``.

Release
=======

``signoff run --release`` ran on run 34's build, in a checkout of 8bee472 beside the project's folder, so that the
lock is compared; 8bee472 differs from 8c101cd only in the flat timing script, the Makefile's flat timing lines and
``runs/signoff.csv``, which holds run 34's figures::

    SIGNOFF PASS trg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bongo_trg: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       17 of 17 items passed, 446 s
    PASS  record       18 of 18 items passed, 0 s

=================================== ==================== ====================
Figure                              Release 1.1, run 30  Release 1.2, run 35
=================================== ==================== ====================
Top setup at SS, hold at FF         +10.4 ps, +10.0 ps   +10.4 ps, +10.0 ps
Partition setup at SS, hold at FF   +46.3 ps, +8.9 ps    +46.3 ps, +8.9 ps
Flat timing, func SS setup          +13.5 ps             +13.5 ps
Top IR drop, worst rail             1.909%               1.909%
Power on the workload               136.4 mW             136.4 mW
Bench latency                       32 cycles            31 cycles
Deskew range                        25 words (claimed)   24 words, every phase
=================================== ==================== ====================

The bench latency moves because ``workload`` runs at another lane phase, and is recorded again in
``runs/signoff.csv``.

Not run
=======

The deskew sweep was not part of the release runs; its tables are those of runs 31 and 32 (record 30). No DRC draw
beyond the deck's own was run for release 1.2, since the changed shapes lie in a judged window (record 31). The
hand-off views were rebuilt and read back in runs 34 and 35; no layout tool, LVS or simulation read the abstracts or
the netlists with supply pins back, as in release 1.1.
