===========================================
17: Repeaters of the ECO at their points
===========================================

Run 14 left six pins over the slew limit at SS::

    OPEN  electrical   fail slew/func/SS: 6 pins over; worst repeater16715/A 0.4434 ns (at most 0.32)

Cause
=====

The ECO stage (``flow/top/eco.tcl``) puts a chain of BUFx8 repeaters, one every 70 um, on each net that misses the
slew limit on extracted wires. Each repeater was asked for at its point on the straight line from the driver to the
loads, but the buffer insertion legalizes a new cell at once, before the stage can add it to the region group of
the band in which its point lies, and legalization keeps a cell of no group out of every region. The repeater that
drives ``repeater16715`` so stood at x = 26 um for a load at 190 um.

Fixing that alone showed a second mover. On the new layout (run 15) the repeaters set back on their points were
moved again by the setup repair that follows, which legalizes every cell it finds out of place: all 18 repeaters
ended 26 to 80 um from their points (the stage stopped on its new check, below). A third case: a point on the
straight line can fall on a partition or a bank, where there are no rows.

Fix
===

* A point on a partition moves straight down into the lower band, below the pin strip, or up into the upper band,
  whichever is nearer; a point on a bank moves to the nearer side of it.
* Each repeater is set on its point after the insertion, held from resizing and removal by the repairs, joins the
  region its point lies in and is legalized before the timing repair runs.
* The stage stops if any repeater stands more than 10 um from its point after legalization. It stopped twice on the
  way, with 5 repeaters out by up to 33 um (points on partitions) and with all 18 out by up to 80 um (moved by the
  repair).

Result
======

Run 15 (commit ac64a7a)::

    ECO: worst setup -50.7 ps, worst hold -11.3 ps, 32 slew and 0 load misses on extracted wires
    ECO: 18 repeaters on long nets
    ECO: 18 repeaters, farthest 1.9 um from its point
    ECO: 406 nets routed again
    ECO: after repair, 0 slew and 0 load misses

Sign-off's electrical check passed with no pin over the slew or capacitance limit at any corner, and failed only on
its pending row, which had nothing left to cover and was removed. Run 19 placed 19 repeaters, the farthest 1.5 um
from its point, and passed the electrical check (13 of 13 items) with no pin over a limit at any corner.

The setup miss on entry (-50.7 ps at ``u_tlp_extract.stage1_remainder_q[98]``, from ``u_bank1.read_data[33]``)
was closed by the stage's setup repair, to +5.0 ps on the flow's extraction and +11.8 ps at sign-off.
