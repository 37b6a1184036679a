==========================
28: The surviving mutants
==========================

The release run (run 22) met the mutant check at both levels with eleven survivors, three at the top and eight in
the partition. Each of them asked for stimulus that no run gave, or for a port that the top leaves open. We wrote the
tests from the specification and the model, and ran the functional checks of sign-off again on 4 threads::

    make function-trg_lane THREADS=4     # lock, design, bench, coverage, mutants at commit 95c6d28, 305 s
    make function-bongo_trg THREADS=4    # the same at the top, at commit 95c6d28, 636 s
    signoff run signoff/bongo_trg.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mutants-top
                                         # at commit 98bb23c, before the partition testbench, 565 s

The RTL is frozen, so both levels drew the same mutants as in run 22. The two top runs give the same counts.

New stimulus
============

* ``recovery``, a twelfth run of the top-level testbench (7.2 us). Lane 4 is precoded and inverted by a write and
  two commits, so that its request toggle is back at its reset level, and a 12 ns reset of it must reload those
  options. A 12 ns spell of the core clock at 4 ns then makes lane 6, 24 words ahead of the latest lane, overflow
  alone, with every flit around it firing. Last, no ordered set comes for longer than ``OS_TIMEOUT`` blocks, with
  every third flit around the timeout firing.
* ``reset_ring`` lets its ring reset fall while a read passes the last two ring nodes, and the testbench now samples
  ``ring_out`` at every ring edge, so ``ring_out_frame`` must be low from the second edge of a ring reset.
  ``sequence`` drives a broadcast write of ``LANE_CTRL`` across its ring release (new action code 8), which no node
  may take.
* ``tb/trg_lane_tb.sv``, a testbench of the partition alone on one lane's words (``lane_unit``), which sign-off runs
  as an extra bench of ``trg_lane``. It checks the words read after each deskew, the sums against T0, T1 and L and
  their hold between strobes, ``stat_overflow`` around a 60 ns read stall, ``stat_aligned`` around the ordered-set
  timeout, and an empty buffer while the lane hunts.
* A testbench fix on the way: a core period set within a longer cycle put the next rising edge before the falling
  one, and the simulator stopped the core clock there. A new period now holds from the clock's next rising edge.

Two readings of the earlier verification notes were wrong. The lock flag stuck at 1 does not show at the ordered-set timeout, because
the timeout still drops the block-valid flag for one block and so clears ``aligned``; it shows as words written
while the lane hunts, which the top flushes and only the partition testbench sees. The two ``lane_cfg`` survivors
are the reload after a lane reset, not the ring reset, and need a lane with options of its own and a commit toggle
back at its reset level.

Results
=======

=========================== ======================== ========================================
Level and draw              Before (run 22)          After (run 28)
=========================== ======================== ========================================
``bongo_trg``, all          28 of 30                 30 of 30
``bongo_trg``, control      19 of 20                 19 of 20
``trg_lane``, all           27 of 30                 29 of 30; 27 by the top-level runs alone
``trg_lane``, control       15 of 20                 19 of 20; 18 by the top-level runs alone
Top runs in Verilator       11 runs, 3.5 s           12 runs, 5.2 s and 6.3 s (two runs)
Partition testbench         --                       1 run, 0.18 s in Verilator
``make bench``, simulator   12.2 s                   15.1 s
=========================== ======================== ========================================

``make bench`` ran on 4 threads, once on a copy of commit b7e4ef9 and once at commit 95c6d28, one after the other. The
figures "by the top-level runs alone" are sign-off's own notes in the partition run ("90.0% by the design's own
bench alone, which is what binds at a release"). Coverage passed at both levels in the same runs: the partition
98.6% of lines and 97.1% of branches, the top 98.9% and 97.8% (96.8%, 95.0% and 98.0%, 96.4% in
run 22).

The former survivors, with the first run that failed on each (``mutants.csv`` and ``runs/NUMBER.log`` of each run):

====== ========= ============================================== =========================================================
Number Level     Mutant                                         Caught
====== ========= ============================================== =========================================================
15     top       lane 6 overflow synchronizer output stuck at 1 ``recovery``: ``event 33 unexpected ... seq 703``
19     top       node 4 reset synchronizer output never reset   ``reset_ring``: ``ring_out_frame 1 at ring edge 2 of a
                                                                ring reset``
96     top       ``sums_lost`` stuck at 0 in the flit drop      survives
11     lane      ``stat_overflow`` inverted                     ``lane_unit``: ``stat_overflow 1 while no word can have
                                                                been dropped``
20     lane      offset reset value, bit 0 inverted             survives
21     lane      ``locked_q`` stuck at 1                        ``lane_unit``: ``dsk_readable 1 at lane word 52, while
                                                                the lane hunts``
91     lane      ``hold_q`` stuck at 0                          ``recovery``: ``node 4 address 02: returned 04 02 00,
                                                                expected 04 02 04``
94     lane      ``loaded_q`` set as soon as out of lane reset  ``recovery``: the same read
96     lane      ``armed_q`` inverted                           survives
109    lane      ``synd_s1`` loaded in every cycle              ``lane_unit``: ``sums changed without synd_valid``
110    lane      overflow synchronizer first stage stuck at 1   ``recovery``: ``event 33 unexpected ... seq 703``
====== ========= ============================================== =========================================================

As far as we can reason, the three survivors change no output for any input sequence, so no testbench can catch
them. Sign-off's proof left each of them undecided.

* Top 96 passes on no restart mark when a waiting flit is dropped for lost sums. A lane's ``synd_valid`` and
  ``stat_ready`` are cleared by the same synchronized reset at the same core edge, so the top starts its flush in the
  cycle in which a lost share could first show, and the deskew after the flush marks its own first flit again.
* Partition 20: the offset is loaded at every lock and blocks are taken only once locked, so its reset value never
  reaches a written block.
* Partition 96 holds the complement of ``armed_q`` and flips it with every frame byte. An idle cycle still arms the
  node for the third byte of the next frame, and a node that leaves reset inside a frame reaches that frame's third
  byte disarmed, so it parses exactly the frames that the design parses.

Each new check was also seen to fail on its own: ``make bench-selftest`` (about 20 s) fails ``recovery``,
``reset_ring`` and ``sequence`` on six faults forced beside the testbench, and ``make bench-lane-selftest`` fails
each of the six checks of the partition testbench with ``+corrupt``::

    selftest: fault ring_reset failed reset_ring: ring: ring_out_frame 1 at ring edge 2 of a ring reset
    selftest: fault armed failed sequence: ring: read (actions line 4) node 0 address 00: returned 00 00 07, ...
    selftest: ERROR 317000 ps hold: sums changed without synd_valid: synd_s0 8c3f11 synd_s1 01111f crc_rem ...

Open
====

A trial of ``recovery`` with lane 6 the whole deskew range of 25 words ahead (24.75 ns with the lane clock phases)
overflowed lane 6 at a deskew after the slow spell, with the core back at its period: lane 6 held its mark from
1,352 ns, lane 0's mark showed at 1,377 ns, RUN began at 1,378 ns and lane 6's write side found the buffer full at
1,381 ns. The specification gives a usable range of 25 words at every clock phase. The run was moved one word inside
the range, and the range was not measured again.

Not run: gate-level simulation of the new runs (sign-off's ``gatesim``), which needs the netlists of a layout run,
and a release run. Outside sign-off, ``recovery``, ``reset_ring``, ``sequence`` and ``workload`` passed in Verilator
from random starts (``+verilator+rand+reset+2``) with seeds 2, 3 and 7, and ``lane_unit`` with seeds 1, 2 and 3.
