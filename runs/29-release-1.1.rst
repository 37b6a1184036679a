==================================
29: Release 1.1 (runs 29 and 30)
==================================

Release 1.1 carries the changes of records 23 to 28 into both layouts: pins placed clear of the supply grid (23),
every shape of the partition inside its outline with its abstract unclipped (25), the top's supply pins under the
bumps in its GDS (25), spare cells at both levels (26), the top's equivalence proof (27) and the tests for the
surviving mutants (28). The RTL is unchanged. Each run below is ``make -k signoff THREADS=10`` in a clean clone of
main, with an empty build folder and an empty ``HOME``, started with only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment.

Run 29
======

Commit e40616e, 16:06 to 17:33 (87 minutes, with the DRC draws of record 24 running beside it on five threads).
Sign-off passed whole at both levels::

    SIGNOFF PASS trg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongo_trg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clock tree checks, both scan shift tests, the four-state run, ``make metrics`` (15 of 15), flat timing, the GDS
check (6 of 6 at each level) and ``equiv-top`` passed. The views read-back failed: every session of the partition
and the first two of the top stopped on the timer's ``net 'NULL' not found`` warnings, which the session counts as a
failure. They came from the check's own script. The spare cells' open outputs have no net, the timer names that
missing net NULL, and the script then asked for the pins of the net named NULL. The slacks that the sessions wrote
all equalled sign-off's (16 of 16, 0.0 ps apart). Commit 22ae630 skips an output without a net, and the partition's
func SS session on run 29's build then passed. Run 30 repeats the whole release from that commit.

Run 30
======

Commit 22ae630, 17:32 to 19:27 (115 minutes, beside the DRC draws of record 24, a CI run and the ``--release``
runs on run 29's build).

Sign-off passed whole at both levels with the same figures as run 29 (``runs/signoff.csv``), and every own check
passed::

    SIGNOFF PASS trg_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bongo_trg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    all clock tree checks passed                                          (partition, then top)
    SUMMARY 10 chains, pattern 443 bits, 852 shift cycles, 0 wrong bits
    SUMMARY 100 chains, pattern 443 bits, 1122 shift cycles, 0 wrong bits
    SUMMARY tests/cases/workload, 149 control and data outputs, 0 failures
    all 15 targets met
       mode  corner  setup WNS  ...  hold WNS  ...  crossing setup  crossing hold  ...  flat run
       func      SS       13.5  ...      22.5  ...            13.5           53.5  ...      pass
       func      FF      342.1  ...       8.9  ...           342.1           18.6  ...      pass
      shift      SS      369.9  ...      22.5  ...           421.1           87.9  ...      pass
      shift      FF      585.9  ...       8.9  ...           585.9           33.5  ...      pass
    Read-back of the views against sign-off: 8 passed, 0 failed (16 comparisons, 0.0 ps apart at most)
    check-gds: 6 passed, 0 failed at each level
    equiv-top: 2409 of 2409 compared, 0 undecided, 0 differences; PASS  expected equivalent

``make -k signoff`` ended with exit 0.

Both runs built the same layouts: the final DEF of each level has the same bytes in runs 29 and 30 and in the
working build that the DRC draws of record 24 read (md5 ecc3c0ae... at the top, 9d6ac5cb... at the partition).

``signoff run --release`` ran on the build of run 29, each level with its own folder, beside run 30::

    signoff run signoff/trg_lane.toml --release -j 4 --out build/signoff/trg_lane-release
    PASS  mutants      2 of 2 items passed, 2154 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/bongo_trg.toml --release -j 6 --out build/signoff/bongo_trg-release
    PASS  drc          3 of 3 items passed, 4096 s
    PASS  mutants      2 of 2 items passed, 4105 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bongo_trg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the partition's mutant check counts the top-level testbench alone: 27 of 30 and 18 of 20 caught,
against 29 and 19 with the partition testbench (record 28).

Figures
=======

Sign-off and ``make metrics``, release 1.0 (run 22) against release 1.1 (run 30):

====================================== ========================= =========================
Figure                                 Release 1.0, run 22       Release 1.1, run 30
====================================== ========================= =========================
Partition setup at SS                  +49.5 ps                  +46.3 ps
Partition hold at FF                   +9.2 ps                   +8.9 ps
Top setup at SS                        +53.8 ps                  +10.4 ps
Top hold at FF                         +1.6 ps                   +10.0 ps
Flat timing, func SS setup / FF hold   +53.1 / +9.2 ps           +13.5 / +8.9 ps
Top core skew at SS                    50 ps                     38 ps
Top clock slew at TT                   30.3 ps                   28.9 ps
Placed utilization, partition / top    53.91% / 53.58%           54.93% / 53.92%
Placed cells, partition / top          11,224 / 42,834           11,231 / 44,880
Top IR drop VDD / VSS, hierarchy       1.781 / 1.907%, 2.081%    1.784 / 1.909%, 2.093%
Top power                              135.9 mW                  136.4 mW
Router markers, partition / top        0 / 4                     0 / 0
Mutants, partition / top               27 of 30, 15 of 20 /      29 of 30, 19 of 20 /
                                       28 of 30, 19 of 20        30 of 30, 19 of 20
====================================== ========================= =========================

Where a figure moved:

* Top setup fell to +10.4 ps, on the syndrome combine from partition 0's ``synd_s1[2]`` pin to
  ``u_fec_locate.s1_q[2]`` in the centre (two XOR levels over about 190 um). The partition's rows and spares changed
  its layout and its timing views, and the top's timing-driven placement moved with them. In the build of commit
  088b5ad sign-off read that path at -2.4 ps where the router's extraction read +5.4 ps, so the top's ECO now repairs
  setup up to 15 ps on its own extraction (``ECO_SETUP_MARGIN``), and the path ends at +10.4 ps. Flat timing reads it
  at +13.5 ps.
* Top hold rose to +10.0 ps. The path of release 1.0 (``scan_in[89]`` into partition 6) gains from the rebuilt
  partition's views, and the worst is now inside the top (``u_tlp_extract.skip_q``).
* The partition's placed utilization rose by 1.0 point: 0.75 for its spares and 0.3 for the core, one row shorter at
  each edge. The top's rose by 0.34 point, its spares 0.22 of it. Both stay within 2 points of their targets.
* Placed cells rose by the spares and their tie cells (260 and 325) and by the top's repair.

Not run
=======

* Sign-off's gate-level runs took the new ``recovery`` run on the synthesized and final netlists of both levels. The
  partition testbench of record 28 runs at RTL only, as an extra bench of the partition.
* The DRC deck judged the windows listed in record 24, not the whole die.
