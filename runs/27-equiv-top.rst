========================================================
27: Equivalence of the synthesized top against the RTL
========================================================

``make equiv-top THREADS=3`` and ``make equiv-top-selftest THREADS=3`` at commit 61c7721, on the netlist of
``make synth-top`` from the sources of the release (record 22). The netlist is byte for byte the one that the release
sign-off read (sha256 b64da2e5...). ``make equiv-lane`` ran on the placed partition and synthesis stages of the
release build, copied with their timestamps and with the placement kept (``make -o build/trg_lane/3_place.odb``).

Sign-off's RTL check of the top proves 24,527 of its 24,563 compare points and leaves the next states of 36 registers
to 64 random runs of 20,000 cycles: 24 bits of ``u_crc_check.folded_q``, ``u_crc_check.right_q[131]`` and 11 bits of
``u_fec_locate.s1_q``. Sign-off's equivalence check proves the final netlist against the synthesized one in full, so
a proof of the synthesized netlist against the RTL closes the chain from the RTL to the layout.

The job reads the top's RTL with ``trg_lane`` as a black box and the synthesized netlist, which has the partition as a
black box too. The banks are library macros on both sides. All ten clocks are named, ``scan_en`` is held at 0, and
the synthesis stages serve as hints, as for the partition. The scan outputs stay in the comparison, because synthesis
stitches nothing.

Results
=======

The report reader prints for the top::

    compare points: 2409 of 2409 compared (158 outputs, 1936 box pins, 315 other), 0 undecided, 0 differences
    PASS  expected equivalent

============================== ======================== ========================
Figure                         ``equiv-top``            ``equiv-lane``
============================== ======================== ========================
Netlist                        synthesized top          placed partition
Compare points compared        2,409 of 2,409           293 of 293
Outputs                        158                      194
Partition and bank input pins  1,936                    --
Clock gate pins of the RTL     315 (105 gates)          99 (33 gates)
Undecided, differences         0, 0                     0, 0
Exit code                      0                        0
Checker wall time, CPU time    22.7 s, 51.1 s           7.4 s, 19.6 s
Target, wall time              25 s                     9 s
============================== ======================== ========================

The proof holds under these conditions, which the checker states with its verdict:

* ``scan_en`` is 0. Shift mode is covered by the scan shift test of the routed top only.
* Registers are free. The netlist is not paired with the RTL register by register. From every power-up state of the
  netlist its outputs and box pins behave as the RTL's do from some power-up state.
* An ``x`` of the RTL may take any value. Synthesis warns of six such reads past the end of a table, three in
  ``crc_check`` and three in ``trig_cfg``.
* Glitches on clocks and resets are not looked for, because the top has ten clocks.
* The eight partitions and eight banks are compared at their input pins, and their outputs are free inputs on both
  sides.

The checker's certificate was accepted by its separate proof checker. Without the hints the same job proved in 24 s,
so the hints are not needed at the top.

Self-test
=========

``make equiv-top-selftest`` copies the netlist with the gate in front of ``u_crc_check.folded_q[13]`` (an XNOR2,
instance ``_53142_``) swapped for an XOR2 of the same drive, and runs the same job on the copy::

    fault: _53142_ XNOR2x2_ASAP7_75t_L swapped for XOR2x2_ASAP7_75t_L, in front of u_crc_check.folded_q[13]
    compare points: 2409 of 2409 compared (158 outputs, 1936 box pins, 315 other), 0 undecided, 1 differences
    PASS  expected different

The checker found the difference at ``trig_event[1]``, 466 frames into its search, and ended with exit 1 after 398 s
of its 600 s budget. The target took 402 s. A run of the top's job with
a 5 s budget ended with no answer (exit 2), and the reader failed it (``compare points: none compared, so none is
decided``). The checker's own lines of all four runs are in ``tools/excerpts/equiv-top.txt``.

Not proved
==========

* The 36 registers are not compare points of their own here. The proof covers them only where their values reach an
  output, a partition or bank input or a clock gate. Register pairing, which would compare them one by one, is
  refused together with free ``x`` values, and without those it found no partner for 6,371 registers (the reference
  holds word registers under generated names) and gave no answer after 105 s. A sweep of the points left is refused
  with free registers and hints.
* The partitions and the bank model are boxes here. The partition is proved by ``make equiv-lane`` and sign-off.
* The checker wrote no complete trace for the self-test's difference, so it was not replayed in simulation.
* The self-test uses two thirds of the budget at three threads. A slower machine or fewer threads can end it without
  an answer, which fails the target.
