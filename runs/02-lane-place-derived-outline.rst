==================================================
02: Partition placed in the derived outline
==================================================

``make place-lane THREADS=4`` at commit 3bcf8f3, outline 46.224 x 81.54 um, SS corner, ideal clocks, 5% derate,
the locked uncertainty.

Synthesis first estimated a miss of 12 ps from the read strobe ``dsk_read`` into the read pointer. It had folded
the strobe into the pointer increment, so the carry chain came after the late strobe. Keeping the two next states
as separate nets (``read_index_next``, ``read_code_next``) leaves ``dsk_read`` a select between prepared states, and
gained about 73 ps at the same path.

=========================== ============ =============
Figure                      Before       After
=========================== ============ =============
``dsk_read`` path, estimate -12.3 ps     +5 ps (synthesis)
Placed cells                --           10,241 and 756 taps
Placed area, utilization    --           2,026 um2, 53.7%
SLVT share                  --           3.9%
``lane_clk`` WNS / TNS      --           +228.9 / 0 ps
``core_clk`` WNS / TNS      --           +79.8 / 0 ps
``ring_clk`` WNS / TNS      --           +624.2 / 0 ps
Scan chains                 --           7 lane (379 flops), 2 core (219), 1 ring (43)
=========================== ============ =============

The placed netlist was proved equal to the RTL (``make equiv-lane``, 10 s), the early sign-off run passed its five
checks (lock, taps, constrained, exceptions, sdc), and the floorplan check passed. Not checked in this run: shift-mode
timing, hold, and everything after placement. The outline then moved to 46.656 x 80.46 um as the top's floorplan was
derived (run 04), at 54.0%.
