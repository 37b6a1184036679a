================================================
01: Partition placed in the planned outline
================================================

The first placement of ``trg_lane`` used the outline of the plan, 56.16 x 84.24 um, sized for 19,000 cells. The
RTL holds far fewer (elastic buffer depth 24 at the time), so the outline was 38% full after placement against the
54% target.

============================ ============ ==============
Figure                       Plan         Placement
============================ ============ ==============
Cells                        19,000       9,343 and 938 taps
Cell area                    2,500 um2    1,799 um2
Utilization                  54%          38%
============================ ============ ==============

Decision: the elastic buffer depth went to 32, the largest the specification allows, which comes nearest the planned
size without adding function, and the outlines of both levels were derived again from placed areas (run 02 and
run 04). The figures are those recorded in the Partition floorplan notes from this run; its log is not kept.
