=====================================
24: DRC windows of the release runs
=====================================

Sign-off runs the DRC deck on a sample of windows of the die, 36 of the partition's 45 and 96 of the top's 477, and
``--seed`` draws other windows. Every window of both levels must be judged at least once over runs with different
seeds before the release record is complete, so each run's windows and their union are counted by
``scripts/drc_windows.py``. It reads only what a run leaves in its folder (``report.json`` and ``drc/``) and the
level's final DEF, and ran here on the four folders of the release run (run 22, commit d073db4)::

    make drc-windows LEVEL=trg_lane DRC_DEF=REL/trg_lane/6_final.def \
      DRC_RUNS="REL/signoff/trg_lane=default REL/signoff/trg_lane-release=default"
    make drc-windows LEVEL=bongo_trg DRC_DEF=REL/bongo_trg/6_final.def \
      DRC_RUNS="REL/signoff/bongo_trg=default REL/signoff/bongo_trg-release=default"

``REL`` is the build folder of run 22. Neither run was given ``--seed``, so the label ``default`` stands for the
seed. A folder named ``...seedN`` gives its seed by itself.

Window grid
===========

The windows are not laid on a 10 um pitch from the die's origin. Each side of the die is split into ceil(side / 10 um)
equal steps, so the windows are 10 um or a little less:

========= ===================== ============ ==================== =======
Level     Die (um)              Grid         Window (um)          Windows
========= ===================== ============ ==================== =======
trg_lane  46.656 x 80.46        5 x 9        9.3312 x 8.94        45
bongo_trg 526.608 x 87.75       53 x 9       9.936 x 9.75         477
========= ===================== ============ ==================== =======

The grid's counts agree with the report's note at both levels. Each window's GDS is flat and holds every shape that
touches the window or a halo of about 0.6 um around it, kept whole, so the rails, the stripes and the cells reach far
past the window. The vias V1 to V8 are small and reach no further, so the script reads these layers alone and
places the window by their extent. V0 is left out because it sits inside the cells (window 6 of the partition has V0
out to 25.0 um, where its halo ends at 19.3 um). The extent reached at most 0.64 um past its grid cell at either
level, and the script allows 1 um. A window whose vias do not fit exactly one grid cell fails. On a 10 um pitch from
the origin, 35 of the partition's 36 windows and 93 of the top's 96 would fit none.

A window counts as judged only where its log says ``DECK FINISHED``. A missing or unfinished log is reported and
makes the script fail, as do a missing ``drc/`` or ``report.json``, a ``drc`` check that did not pass, a window GDS
that cannot be read or placed, and a report whose window note disagrees with the grid or with the windows found.

Markers in judged rules
=======================

The report names each failing rule as an item ``rule/NAME`` and counts the markers of the rules that stock blocks
break too, without naming them. The script takes the rules of ``violations.txt`` outside the failing items as that
unjudged set only where their number of rules and of markers both agree with the note, and fails otherwise. The
counts agreed in all four folders, and no marker lies in a judged rule:

========= ==================================== ===================================
Level     Not judged (stock rules)             Markers in judged rules
========= ==================================== ===================================
trg_lane  16,667 markers in 11 rules           0
bongo_trg 129,107 markers in 18 rules          0
========= ==================================== ===================================

Results
=======

==================== ======= ======= ===== ============================================================
Run folder           Drawn   Judged  New   Note
==================== ======= ======= ===== ============================================================
trg_lane             36      36      36
trg_lane-release     36      36      0     the same windows, each under the same window number
bongo_trg            96      96      96
bongo_trg-release    96      96      0     the same windows, each under the same window number
==================== ======= ======= ===== ============================================================

The release runs drew exactly the windows of the normal runs, so ``--release`` does not change the draw and adds
nothing to the union. The union is 36 of 45 windows at the partition and 96 of 477 at the top. The partition's
windows never judged are (column, row) (2, 0), (3, 0), (4, 2), (1, 5), (0, 6), (3, 6), (4, 7), (0, 8) and (4, 8).
The top's draw is not spread evenly: 51 of its 96 windows lie in columns 20 to 30 above row 0, and 26 in row 0. The
top's map, with 2 for a window that both runs judged::

            0         1         2         3         4         5
            01234567890123456789012345678901234567890123456789012
      row  8 ..........2.................2.................2......
      row  7 ...2................2.222.2222.......................
      row  6 .....................222222.22......2................
      row  5 ....................22222.22..2......................
      row  4 ......................222222.22......................
      row  3 ......2.............2222..2222.2.2..................2
      row  2 .................2.....22.22.2....2.....2..........2.
      row  1 .......2.2...2......2.2.2.2.2..2.2..2........2.......
      row  0 ...2222..2..2222.2.222.2.2.22.2.222..2...2.2...22....

The whole printout is written to ``build/drc-windows/LEVEL.txt``. A top folder (96 window files, 1.5 GB) took 5.0 to
6.4 s, against 10.3 s to read every layer of the same files, and a partition folder 1.0 to 1.8 s.

``make drc-windows-selftest`` ran on copies of the partition's release folder, with the window GDS files linked. The
unchanged copy passed, and each bad copy failed for its own reason::

    selftest: 'truncated' failed: FAIL  .../truncated: window0 at (2, 7) not judged: its log does not say DECK FINISHED
    selftest: 'removed' failed: FAIL  .../removed: window1 at (2, 8) not judged: no deck log
    selftest: 'noreport' failed: FAIL  .../noreport: no report.json
    selftest: 'nodrc' failed: FAIL  .../nodrc: no drc/ folder
    selftest: 'failed' failed: FAIL  .../failed: the drc check did not pass (status fail)
    selftest: 'marker' failed: FAIL  .../marker: judged markers cannot be determined: the report leaves 16667 ...
    selftest: 'moved' failed: FAIL  .../moved: window0: vias from (23.045, 62.010) to (33.611, 72.144) fit no cell ...

Not done
========

No run with another seed has been made, so 9 windows of the partition and 381 of the top have never been judged by
the deck, and the release record of DRC stays incomplete until seeded runs cover them. A window that fits two grid
cells fails in the script but is not among the self-test's inputs.
