======================================================
23: Pins clear of the supply grid, no routing marker
======================================================

From run 13 to release 1.0 (run 22), the router's final check of the top ended with 4 markers, and the top's
finish stage let them pass. In the release build they are one place, at the right edge of the die::

    violation type: Lef58EolKeepOut
        srcs: net:ring_out_data[5] net:VSS
        bbox = (526.5040, 3.4980) - (526.5240, 3.5040) on Layer M4
    violation type: Lef58SpacingEndOfLine
        srcs: net:ring_out_data[5] net:VSS
        bbox = (526.5040, 3.4980) - (526.5240, 3.5280) on Layer M4
    violation type: Metal Spacing
        srcs: net:ring_out_data[5] net:VSS
        bbox = (526.5040, 3.5040) - (526.5240, 3.5220) on Layer M4

Sign-off's DRC judged 96 of the top's 477 windows in each run, and none of them held this corner, so the released
GDS carried a spacing violation between a signal pin and ground.

Cause
=====

The top's core grid runs its M5 straps at a 2.16 um pitch from 0.492 um, so the last VSS strap stands at 526.452 to
526.572 um, 36 nm inside the right edge. Its via stacks to the M2 rails land an M4 pad at every other rail, every
0.54 um along the edge. The ring outputs stand on M4 at the right edge, 84 nm long (526.524 to 526.608 um), on the
M4 tracks of the lower band. Both levels placed their pins in the floorplan stage, before the grid existed, so the
pin placer saw no supply shape. ``ring_out_data[5]`` (3.504 to 3.528 um) ended exactly on the pad at 3.498 to
3.528 um. The partition kept its pins off its own M5 straps by a rule written for that grid alone.

Fix
===

* Both levels place their pins in the grid stage, after the grid is built. Every supply shape on a pin layer (M4 at
  the left and right edges, M5 at the lower and upper edges) that lies within 0.5 um of an edge closes the slots
  within two tracks (0.096 um) of it, its via landings included (``supply_pin_exclusions`` in ``flow/common.tcl``).
  The partition's own strap rule is replaced by this one.
* The grid stage then measures every signal pin against the supply shapes on its layer and fails on any pin closer
  than 0.096 um (``check_pin_clearance``). ``make pin-clearance-selftest`` moves a ring output onto an M4 landing
  of the rightmost strap in the top's grid database and expects the check to fail on that pin alone. It runs in
  ``make ci``.
* The top's finish stage now fails when the router's check leaves any marker, as the partition's already did.

The clearance check, read on the release 1.0 databases (run 22), fails at both levels. At the top it names the
three ring outputs next to the landings, and at the partition twelve pins that stand 84 nm from the via landings of
an M5 strap pair, which the old rule allowed::

    Pin clearance: 3 of 800 pin shapes within 0.096 um of a supply shape
      ring_out_data[4] on M4 at (526.524, 3.600), 0.068 um from a supply shape
      ring_out_data[5] on M4 at (526.524, 3.504), 0.012 um from a supply shape
      ring_out_data[6] on M4 at (526.524, 3.408), 0.056 um from a supply shape
    Pin clearance: 12 of 300 pin shapes within 0.096 um of a supply shape
      crc_rem[23] on M5 at (35.472, 0.000), 0.084 um from a supply shape
      ...

Result
======

The first layouts with the new rule (commit 3ba275d, before the spare cells) placed every pin clear of the grid and
routed without a marker::

    Pin clearance: 0 of 300 pin shapes within 0.096 um of a supply shape
    Pin clearance: 0 of 800 pin shapes within 0.096 um of a supply shape
    Routing check: 0 markers

==================================== ====================== ================
Figure                               Release 1.0 (run 22)   Commit 3ba275d
==================================== ====================== ================
Top, pins within 0.096 um of supply  3                      0
Partition, the same                  12                     0
Top, router's final markers          4                      0
Partition, router's final markers    0                      0
==================================== ====================== ================

The release 1.1 runs (record 29, runs 29 and 30, with the spare cells in) gave the same figures at both levels::

    Pin clearance: 0 of 300 pin shapes within 0.096 um of a supply shape
    Pin clearance: 0 of 800 pin shapes within 0.096 um of a supply shape
    Routing check: 0 markers
    Routing check: 0 markers

The right edge of the die, the place of the old markers, lies in DRC window (52, 0), which no draw of
sign-off's deck has judged (record 24). The router's own check is the one that covers it.
