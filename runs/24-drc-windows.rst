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

Release 1.0 left 9 windows of the partition and 381 of the top never judged, since no run with another seed was
made then.

Release 1.1
===========

The layouts of release 1.1 were judged by the release run's own draw (run 29) and by runs of the drc check alone
with seeds 1 to 6 at the partition and 1 and 2 at the top, each with its own folder::

    signoff run signoff/trg_lane.toml --only drc --seed N -j 5 --out build/signoff/drc-lane-seedN
    signoff run signoff/bongo_trg.toml --only drc --seed N -j 5 --out build/signoff/drc-top-seedN

Seeds 1 to 4 and the top's seeds ran on the build of run 29, seeds 5 and 6 of the partition (on two threads) on a
working build whose final DEF has the same bytes. Every draw passed, with no marker in a judged rule:

========= ============ ======== ======= ===== ================== ==============
Level     Run          Windows  Judged  New   Markers, judged    Union
========= ============ ======== ======= ===== ================== ==============
trg_lane  run 29       36       36      36    0                  36 of 45
trg_lane  seed 1       36       36      7     0                  43 of 45
trg_lane  seed 2       36       36      0     0                  43 of 45
trg_lane  seed 3       36       36      1     0                  44 of 45
trg_lane  seeds 4 to 6 36 each  36 each 0     0                  44 of 45
bongo_trg run 29       96       96      96    0                  96 of 477
bongo_trg seed 1       96       96      47    0                  143 of 477
bongo_trg seed 2       96       96      25    0                  168 of 477
========= ============ ======== ======= ===== ================== ==============

The stock rules that the deck counts but does not judge held 16,490 to 16,935 markers in each partition draw and
about 130,000 in each top draw.

Windows judged at the partition, by the number of the seven draws that took each (column 0 at the left, row 8 at
the top)::

      row  8 3676.
      row  7 77562
      row  6 56444
      row  5 66766
      row  4 47767
      row  3 75775
      row  2 57673
      row  1 57477
      row  0 47657

and at the top, over three draws::

      row  8 ..........1.........1..1..1131................1..1...
      row  7 ...1................1.32323223..21...................
      row  6 .......1.............2333332223.....1................
      row  5 ...1.1.............121333133112111......1............
      row  4 ...................1..221233.21211...................
      row  3 ......1....1.....1..212212332322.1..................1
      row  2 ...........1.....1...11312111321..1.1...1..........1.
      row  1 ....1....1.1........222131322212121111..11.11........
      row  0 ..122212212.21212212122323123221113322211213.2.2311..

The draw is not uniform. At the partition, window (4, 8), the upper right corner, came in none of seven draws,
though a uniform draw of 36 in 45 would leave it out of all seven once in 78,000 sets of seven. At the top, the
windows over the partitions (rows 1 to 8, columns 0 to 18 and 34 to 52) were drawn rarely, and the central region
and the lower band often. The top's seeds took 50 minutes each on five threads beside the release runs, and a third
draw added 25 new windows, so further seeds would add fewer each.

Not judged
==========

* The partition's window (4, 8) (x 37.3 to 46.7 um, y 71.5 to 80.5 um) was never judged at the partition.
* 309 of the top's 477 windows were never judged, most of them over the partitions, where the top's own shapes are
  the M6 to M9 grid, its via stacks onto the partitions' supply pins and the top's routing on M6 and M7 above the
  partitions. The partitions inside them were judged at their own level, 44 of 45 windows.
* The router's own check covers every net of both levels and ends with no marker (record 23).
* A window that fits two grid cells fails in the script but is not among the self-test's inputs.
