==============================
09: Mutants of the top's RTL
==============================

``signoff run signoff/bongo_trg.toml --only lock,design,bench,mutants -j 3`` on commit cde0aaf (ten runs) caught 20
of the 30 mutants drawn over all modules, against 26 needed, and 18 of 20 in control logic. The partition passed
(26 of 30, 15 of 20). The bench only plays the model's vectors, so each survivor asked for new stimulus: pattern
staging bits that no run read back, the decode of unused pattern addresses, a pattern bit that no exact match
compared, a state-3 timeout that never expired, an aligner offset above 17 that no lane took, a header start that
never reached some DW positions, a lane-0 correction inside a compared field, and the reset value of a lane shadow.

The new run ``sequence`` and additions to ``pattern_rewrite`` and ``lane_loss`` (Bongo-TRG verification, section
Runs) cover them. Each was checked against the survivor's own mutant before the whole draw was run again.

=================== ========================= =========================
Level               Before (commit cde0aaf)   After (commit 137cf81)
=================== ========================= =========================
``bongo_trg`` all   20 of 30                  28 of 30
``bongo_trg`` ctrl  18 of 20                  19 of 20
``trg_lane`` all    26 of 30                  26 of 30
``trg_lane`` ctrl   15 of 20                  15 of 20
Runs, Verilator     10 runs, 4.6 s            11 runs, 5.8 s
=================== ========================= =========================

A coverage run on the same RTL and runs (``signoff run signoff/bongo_trg.toml --only coverage`` at commit 17be36f)
reached 97.9% of the lines and 96.1% of the branches of the top's RTL.

The remaining survivors and the tests that would catch them are listed in the verification notes, section Known
gaps. No RTL fault was found: every new check passes on the unmutated RTL.
