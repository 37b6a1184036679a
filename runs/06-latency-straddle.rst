==================================================
06: Latency of a header across two flits
==================================================

The latency figure of the testbench counted a header that ends in the next flit from that later flit, so the cost of
the straddle was left out. The clocking notes (section Latency) now count it from the first symbol of the flit where
the header starts, without ordered-set blocks between the two flits, and the model writes the references so.

================ ======================= =======================
Run              Before (commit 8bd6276)  After (commit 57df69b)
================ ======================= =======================
workload         32                      33 (seq 141, straddle)
headers          31                      33 (seq 117, straddle)
other eight      30 to 31                30 to 31
================ ======================= =======================

All ten runs pass in Verilator and in the simulator. The derived worst case is 34 with a lost synchronizer edge,
which simulation never produces. An ordered set between the two flits of a straddling header is covered only by the
model's unit test, not by a run.
