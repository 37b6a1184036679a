======================================
22: Hand-off views and their read-back
======================================

``make views`` and ``make views-check``, as the last steps of ``make -k signoff THREADS=12`` in the release run
(record 22, commit d073db4), on the final layouts of both levels. Before it copies sign-off's SPEF, each level's step
compared the final DEF and GDS with the inputs of the level's last sign-off run and found them the same. The views
are listed in the Bongo-TRG integration notes, section Views. ``make views-check-selftest`` ran afterwards on the
same build folder.

The read-back takes each level's netlist, SPEF and SDC from ``build/views`` into a fresh session for each mode at SS
and FF, the top with the partition's Liberty views as its eight partitions and the bank's typical model. It compares
the worst setup and hold slack with the figures of ``build/signoff/LEVEL/report.json``::

    Read-back of the views against sign-off, worst slack (ps), tolerance 1 ps
      level      mode   corner check     views  sign-off   apart
      trg_lane   func   SS     setup      49.5      49.5    +0.0
      trg_lane   func   SS     hold       18.7      18.7    +0.0
      trg_lane   func   FF     setup      79.7      79.7    -0.0
      trg_lane   func   FF     hold        9.2       9.2    +0.0
      trg_lane   shift  SS     setup     392.9     392.9    +0.0
      trg_lane   shift  SS     hold       18.7      18.7    +0.0
      trg_lane   shift  FF     setup     493.9     493.9    +0.0
      trg_lane   shift  FF     hold        9.2       9.2    +0.0
      bongo_trg  func   SS     setup      53.8      53.8    +0.0
      bongo_trg  func   SS     hold       18.8      18.8    +0.0
      bongo_trg  func   FF     setup     310.0     310.0    +0.0
      bongo_trg  func   FF     hold        1.6       1.6    +0.0
      bongo_trg  shift  SS     setup     305.6     305.6    +0.0
      bongo_trg  shift  SS     hold       18.8      18.8    +0.0
      bongo_trg  shift  FF     setup     530.8     530.8    -0.0
      bongo_trg  shift  FF     hold        1.6       1.6    +0.0
    8 passed, 0 failed

Slacks are in ps. Each session reads the SDC of its own corner, whose port budgets count from the register that
sign-off chose at that corner, and the check allows 1 ps, under the smallest signed margin (the top's 1.6 ps of hold
at FF).

The views first had one SDC a mode, written at SS, and the check allowed 5 ps for the other registers that sign-off
picks at FF. Run 19 (the layout of record 16) passed all 16 comparisons so, the largest gap 1.2 ps (the partition's
setup at FF). In run 21 the top's functional setup at FF read 300.4 ps against sign-off's 310.0 ps: the output budget
of ``trig_event[22]`` counted from the SS choice of reference register, which arrives 9.6 ps earlier at FF than
sign-off's FF choice, and the top's hold at FF, +1.6 ps, had fallen under the 5 ps tolerance. The views now hold an
SDC for each mode and corner (``flow/views/constraints.tcl``). Before that, the checks had only been run one level at a time: the first run of
``make views-check`` on the layouts of run 14 matched the top's four sessions and failed the partition's four for
want of a report, because a new sign-off run of the partition had emptied its folder, and the second the reverse.

The self-test fails the read-back on a SPEF without the core clock's net (``FAIL  1 loaded drivers without
parasitics``) and on a missing SDC, and the comparison on an SDC whose core clock is 100 ps shorter (setup -50.5 ps,
-100.0 ps apart) and on a run without a result.

Two earlier attempts missed sign-off, and the flow was changed for both:

* The constraints were first written and read back in the router. Its timer counts a budget with a reference pin
  from the early clock arrival at that pin, with the reconvergence credit, where sign-off's counts from the late
  arrival. The partition's worst setup, the output budget of ``dsk_readable``, read +36.4 ps against sign-off's
  +49.5 ps. In the router the budgets also took another reference register for ``lane_clk``. OpenROAD, whose timer
  sign-off runs, now writes the SDC and reads the views back, and both give sign-off's registers and figures.
* In shift, the SDC written from the kit's Liberty chose other reference registers at the top than sign-off for the
  core and ring clocks (``u_fec_locate.zero1_q[1]`` against ``u_crc_check.right_q[143]`` for the core clock). The
  kit's clock gates carry a condition on their clock arc, and with the test enable held at 1 the registers behind
  them dropped out of the mean arrival: it counted 5,585 of the core clock's 6,442 registers (303.1 ps against
  299.6 ps at SS) and 249 of the ring clock's 1,081 (523.0 ps against 576.4 ps). The sessions now read copies of the
  flop libraries without that condition on the clock arc, which are byte for byte the copies that sign-off reads
  (the three SS files compared with cmp on the build of run 21).

The SPEF is sign-off's extraction. The flow's own (``6_final.spef``) differs on the partition by 11% more
capacitance on its nets (10.60 against 9.53 pF) and 2% less resistance, and was not used.

Not checked: the LEF abstracts and the GDS against the layouts (the GDS is the signed one, copied, and no layout tool
or design-rule check has read the top's new LEF), the netlists with supply pins (no LVS or simulation), the timing at
TT, and the top's own Liberty views, which no session compared with sign-off. Their SS model gives ``core_clk`` a
minimum period of 835.8 ps, 53.1 ps under its period, against sign-off's core clock setup slack of +53.8 ps (run 21).
