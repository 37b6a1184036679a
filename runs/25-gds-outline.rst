=================================================
25: The GDS of each level against outline and LEF
=================================================

A chip places each level from its LEF and takes its layout from the GDS, so the two must agree with each other and
with the outline. ``make check-gds`` (``scripts/gds_outline.py``) checks that for both levels on the layouts of
release 1.0 (run 22). The build folder held copies of run 22's final GDS and DEF of both levels, the partition's LEF
and the hand-off views. The partition's LEF and its copy in the views have the same bytes and were read once. Each
level's final GDS also has the same bytes as its GDS in the views (compared with cmp).

The check
=========

For each level the check reads the final GDS and takes every shape of the level's cell and of every cell below it,
on every layer and datatype, in the level's coordinates. Only shapes whose box reaches the frame around the DIEAREA
of the final DEF are visited, so the inside of the layout is never flattened. A shape fails when any part of it lies
outside. Then it reads each LEF of the level:

* The SIZE must equal the DIEAREA, and FOREIGN must name the GDS cell.
* No pin or obstruction rect may reach past the SIZE.
* Every pin rect, supply pins included, must be covered in the GDS on its layer's pin datatype (251) and on the
  drawn datatype (0), to which the flow copies the pin shapes.
* Every PORT must carry a text of its pin's name on one of its rects, on the layer's label (2) or pin datatype.

The layer numbers are those of the LEF/DEF layer map in the kit's KLayout technology file. A missing GDS, DEF, LEF or
layer map, a LEF line that the parser does not know, a pin layer without numbers and a LEF without pins each stop
the check with ``FAIL  cannot read the inputs`` and the reason.

Release 1.0
===========

``make check-gds`` fails at both levels::

    FAIL  trg_lane GDS: shapes beyond the outline: 7594 shapes on 16 layers, up to 23.0 nm
    PASS  trg_lane LEF: SIZE 0.000 0.000 46.656 80.460 against the DIEAREA 0.000 0.000 46.656 80.460
    PASS  trg_lane LEF: FOREIGN trg_lane, GDS cell trg_lane
    FAIL  trg_lane LEF: pin rects beyond the SIZE: 30 of 1518, up to 23.0 nm
    PASS  trg_lane LEF: obstruction rects beyond the SIZE: 0 of 513
    PASS  trg_lane LEF: pins read 302 (2 supply), ports 302, rects 1518, rects matched 1518, missing shapes 0, missing labels 0
    4 passed, 2 failed
    PASS  bongo_trg GDS: shapes beyond the outline: none
    PASS  bongo_trg LEF: SIZE 0.000 0.000 526.608 87.750 against the DIEAREA 0.000 0.000 526.608 87.750
    PASS  bongo_trg LEF: FOREIGN bongo_trg, GDS cell bongo_trg
    PASS  bongo_trg LEF: pin rects beyond the SIZE: 0 of 1069
    PASS  bongo_trg LEF: obstruction rects beyond the SIZE: 0 of 1501
    FAIL  bongo_trg LEF: pins read 802 (2 supply), ports 900, rects 1069, rects matched 971, missing shapes 98, missing labels 98
          VDD M9 not covered on 90/251: 49 rects, such as 18.000 10.875 20.000 26.875
          VSS M9 not covered on 90/251: 49 rects, such as 39.000 10.875 41.000 26.875
          VDD on M9 without a label: 49 ports, such as 18.000 10.875 20.000 26.875
          VSS on M9 without a label: 49 ports, such as 39.000 10.875 41.000 26.875
    5 passed, 1 failed

The partition's shapes beyond its outline are all at the lower and upper edge, none at the left or right. The counts
and distances are the check's. What the shapes are was read from their cells and nets in a separate pass over the
same shapes:

============= ======= ======== ====================================================================
Layer         Shapes  Beyond   Shapes
============= ======= ======== ====================================================================
7/0 gate      1,728   5 nm     the kit's cells in the first and last rows
10/0 gate cut 547     22 nm    the same cells
16/0 LIG      547     8 nm     the same cells
18/0 V0       1,181   9 nm     the same cells
19/0 M1       555     9 nm     the cells' rails (547), the rails of the top cell (6) and the rail vias (2)
19/251 M1 pin 4       9 nm     the VSS rail pins at the four corners
20/0 M2       42      9 nm     the rails of the top cell (6), the rail vias (2) and the straps' via stacks (34)
20/251 M2 pin 4       9 nm     the VSS rail pins at the four corners
21/0 V1       2,592   9 nm     the rail vias
25/0 V2       90      9 nm     the via stacks of the supply straps
30/0 M3       84      17 nm    the six VSS stripes (14 nm past both edges) and the stacks' M3 landings
35/0 V3       44      12 nm    the via stacks of the supply straps
40/0 M4       44      12 nm    the same stacks
45/0 V4       44      12 nm    the same stacks
50/0 M5       66      23 nm    the 22 supply straps, VDD 9 nm and VSS 23 nm past both edges, their
                               copies from the pin datatype, and the stacks' M5 landings
50/251 M5 pin 22      23 nm    the supply straps' pin shapes
============= ======= ======== ====================================================================

The rows on the lower and upper edge have their rails centred on the edge, so half of each 18 nm rail lies outside,
with the vias on it, and the kit's cells in those rows draw past their own boundary. The supply grid was written
beyond the outline as well: the final DEF has the VSS M3 stripes from y = -14 to 80,474 (DEF units) and the M5
straps to -9 and -23, and the via stacks at the straps' ends are centred on the edge. The partition's LEF keeps the
straps' overhang in its 30 supply pin rects (22 on M5, 4 each on M1 and M2), while its obstructions were clipped to
the outline (``flow/lane/abstract_edges.py``). It shows the chip less metal beyond the outline than the GDS holds.
Every partition pin is in the GDS with its label.

At the top nothing lies beyond the die, because the partitions' overhang stays inside it. The views' LEF has a pin on
M9 for each strap under a bump pad, 49 for each rail. The views session adds these pins to the database for the
abstract only (``flow/views/physical.tcl``), after the GDS was written. The GDS has the M9 metal under them, but no
pin shape and no label, so 98 of the top's 1,069 pin rects fail. The supplies' pins on M1, M2, M6, M8 and the edge
pins on M9 match.

==================================== =============================== ===============================
Check                                ``trg_lane``                    ``bongo_trg``
==================================== =============================== ===============================
GDS shapes beyond the outline        7,594 on 16 layers, up to 23 nm none
LEF SIZE and FOREIGN                 pass                            pass
Pin rects beyond the SIZE            30 of 1,518, up to 23 nm        0 of 1,069
Obstruction rects beyond the SIZE    0 of 513                        0 of 1,501
Pin rects matched                    1,518 of 1,518                  971 of 1,069
Ports without a label                0 of 302                        98 of 900
Result                               4 passed, 2 failed              5 passed, 1 failed
Time                                 2.5 s                           6.3 s (4.8 s of it reading)
==================================== =============================== ===============================

The whole target took 9 to 13 s in three runs. Once, for comparison, the partition's GDS was flattened whole into one
region per layer and the outline subtracted. That took 49 s and gave the same 16 layers with the same largest
distances.

Self-test
=========

The release layouts do not pass, so ``make check-gds-selftest`` derives its inputs from the partition's. The GDS
clipped to the outline with KLayout, and the LEF with its 30 pin rects clipped to the SIZE, pass (6 passed,
0 failed). Each of eight changed inputs must then fail one check alone, with its own message:

============= ============================================== ======================================================
Case          Input                                          Message
============= ============================================== ======================================================
moved_shape   one M3 shape of the top cell moved up so that  ``GDS: shapes beyond the outline: 1 shape on 1 layer,
              it ends 100 nm beyond the upper edge           up to 100.0 nm``
moved_pin     ``core_clk`` moved 1 um inwards in the LEF     ``missing shapes 1, missing labels 1`` (not on 50/251,
                                                             no label)
missing_gds   no GDS                                         ``missing input GDS``
missing_def   no DEF                                         ``missing input DEF``
missing_lef   no LEF                                         ``missing input LEF``
unread_lef    a POLYGON in ``core_clk``'s port               ``line not understood in PIN core_clk: POLYGON ...``
unmapped      the kit's layer map without M5                 ``no GDS layer for M5 in the layer map``
no_pins       the LEF without its PIN sections               ``no PIN read``
============= ============================================== ======================================================

It passed in each of three runs, in 16 to 22 s.

Fix
===

The partition's overhang was the grid and the cells of its outer rows, not its signal pins:

* The partition's rows stop one row (0.27 um) short of its lower and upper edge (``LANE_EDGE_MARGIN``), so the
  outer rails, their vias, the ends of the M3 and M5 straps with their via stacks and the cells' own layers all lie
  inside the outline. The core is 296 rows instead of 298, 3,728.7 um2 instead of 3,753.9 um2, and the floorplan check
  now asks for the rows to stop one row short of each edge (its self-test fails a layout whose rows fill the die).
* The views step writes the abstract without clipping. ``flow/lane/abstract_edges.py`` only opens M5 around the edge
  pins, and fails on any pin or obstruction rect beyond the outline (on the layout of release 1.0 it stopped on the
  VDD strap pin at -0.009 um).
* The top no longer keeps a 40 nm strip of M3 clear along the partitions' edges. Nothing else needed it: the router
  leaves no marker at the top without it (record 23).
* The top's M9 supply pins under the bump pads are made by the grid stage, in the database from which the GDS is
  streamed and the abstract written, so each has its pin shape and label in the GDS.
* ``make check-gds`` runs in ``make signoff`` after the views.

Release 1.1
===========

Run 29 (record 29), both levels::

    PASS  trg_lane GDS: shapes beyond the outline: none
    PASS  trg_lane LEF: pin rects beyond the SIZE: 0 of 1510
    PASS  trg_lane LEF: obstruction rects beyond the SIZE: 0 of 505
    PASS  trg_lane LEF: pins read 302 (2 supply), ports 302, rects 1510, rects matched 1510, missing shapes 0, missing labels 0
    6 passed, 0 failed
    PASS  bongo_trg GDS: shapes beyond the outline: none
    PASS  bongo_trg LEF: pin rects beyond the SIZE: 0 of 1069
    PASS  bongo_trg LEF: obstruction rects beyond the SIZE: 0 of 1501
    PASS  bongo_trg LEF: pins read 802 (2 supply), ports 900, rects 1069, rects matched 1069, missing shapes 0, missing labels 0
    6 passed, 0 failed

==================================== =============================== ===============================
Check, release 1.1                   ``trg_lane``                    ``bongo_trg``
==================================== =============================== ===============================
GDS shapes beyond the outline        none (7,594 in release 1.0)     none
Pin rects beyond the SIZE            0 of 1,510 (30 of 1,518)        0 of 1,069
Pin rects matched                    1,510 of 1,510                  1,069 of 1,069 (971)
Ports without a label                0 of 302                        0 of 900 (98)
==================================== =============================== ===============================

Not checked
===========

* The pins are judged by cover: a GDS pin shape larger than its LEF rect passes, and pin shapes or labels in the
  GDS without a LEF pin are not looked for. One label of the pin's name is asked for each PORT, not for each rect.
* The shapes inside the outline are not compared with the DEF or with the LEF's obstructions.
* The self-test has no case at the top, whose inputs were read only in the run above.
* ``make check-gds`` runs in ``make signoff``. Its self-test runs in neither ``make signoff`` nor ``make ci``, and was
  run by hand on the layouts of release 1.0.
