============================================
04: Top placed on the derived floorplan
============================================

``make place-top image-top THREADS=8`` at commit 8bd6276 (partition placed in the same run at 46.656 x 80.46 um).

================================ ===================== =====================
Figure                           Run 03                Run 04
================================ ===================== =====================
Die                              546.048 x 91.53 um    526.608 x 87.75 um (6.0:1)
Top cells                        --                    40,460, 6,055 um2
Top utilization                  72% (plan die)        52.2%
core_clk WNS / TNS, placement    -916 / -66,249 ps     +33.3 / 0 ps
lane clocks WNS                  -316 ps               +270 ps or better
ring_clk WNS                     +382 ps               +563 ps
shift, core_clk WNS              --                    +486 ps
core_clk WNS / TNS, global route --                    -138 / -4,423 ps
Global route overflow            --                    5.1% of the die
================================ ===================== =====================

The read strobe loop met flat (+104 ps) but the top's part used 455 ps against the 338 ps that the planned split left
it, while the partition used 307 of its 524 ps. The split moved to the measured parts: ``dsk_readable`` output delay
740 ps and ``dsk_read`` input delay 600 ps.

Open after this run: the congestion in the lower band at the foot of the right bank group, and the core clock on the
global routes (-138 ps). ``check_setup`` reports 17 unconstrained endpoints at the partitions' reset pins of the top.
No clock tree, hold or equivalence check was run at the top.
