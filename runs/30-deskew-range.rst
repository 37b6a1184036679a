==================================
30: The deskew range, measured
==================================

Release 1.1's specification gave a deskew range of ``EB_DEPTH - 7`` = 25 lane words at every clock phase and a
window of 29 core cycles. A trial of ``recovery`` with lane 6 the whole 25 words ahead overflowed lane 6 at a deskew
(record 28). We measured the range with a sweep of its own, traced the worst case and derived the range again.

The sweep
=========

``make deskew-sweep`` (``model/deskew_sweep.py``, ``tb/deskew_monitor.sv``, ``scripts/deskew_sweep.py``) writes 68
short cases with the model and runs each at 15 lane clock phases, 1,020 RTL runs, 6 at a time, each on one thread. A
case is a skew from two words inside to two words beyond the range in quarter words, one of two lane layouts (lane 6
leading and lane 0 latest, or lane 1 leading and lane 5 latest) and a lane period of 1,000 or 1,005 ps (the slow end
of spread spectrum). The phases move every lane clock against the core clock in steps of 7.4 ps over the 111 ps
pattern that nine core cycles and eight lane cycles repeat, so 15 odd steps give 15 different phases. Each run has
three deskews: after reset, after a lane reset, and after the 12 ns slow spell of ``recovery``. The monitor prints
one verdict for each (deskewed, timed out, overflowed) with the reads from any misaligned buffer, and the driver fails
on any run whose verdicts cannot be read. Its self-test (``make deskew-sweep-selftest``) fails it on a dropped
condition, a garbled verdict, a log cut before its end and a run without vectors, and counts misaligned reads with
lane 6's overflow flag held low.

Run 31, release 1.1's RTL (``make deskew-sweep``, 598 s), by skew of the latest lane behind the leading lane::

    skew_words  deskews    deskewed     timeout    overflow   misaligned
       24.25      180         180           0           0           0
       24.50      180         173           0           7           0
       24.75      180          92           0          88           0
       25.00      180          92           0          88           0
       25.50      180           9           2         169           0
       26.00      180           0          81          99           0
       26.75      180           0         180           0           0
    range: largest skew at which every case deskews 24.25 words; every case deskews up to 24.25 words

By the time between the first and the last lane's mark write, every case deskews up to 24.62 ns, and 16 of 180 overflow
at 24.75 ns. The range is the same for both lane periods and all three conditions. No run read a word of a misaligned
buffer or raised an unexpected event, and every overflow entered RUN first. The 25-word claim holds at some phases
only: at 25 words 88 of 180 deskews overflowed.

The conditions differ at the same skew and phase in 92 of 1,020 runs. The slow spell moves the core clock against the
lanes, and each later ordered set lands about 220 ps further round the clock pattern, so the deskew after the slow
spell meets another phase than the first. The slow spell leaves no state behind: the failing deskews after it fail
for the same reason at the phase they meet.

The worst case, cycle by cycle
==============================

The worst case is lane 6 leading lane 0 by 24.5 words (24.75 ns between the mark writes), lane clocks moved by
118.5 ps, at the second deskew after the slow spell. ``make deskew-trace`` (``tb/deskew_trace.sv``) prints it at
every core edge and every edge of the two lanes; each core line shows the registers before that edge::

    TRACE  1740.418 lead lane 6 write 57 mark 1 held  3 full 0       lane 6 writes its mark
    TRACE  1743.827 core mode 2 window  0 marks 01000000 ...         lane 6's mark shows, the window starts
    TRACE  1765.163 core mode 2 window 24 marks 11111110 ...
    TRACE  1765.168 last lane 0 writes its mark at  0                 5 ps after the core edge
    TRACE  1766.052 core ... window 25                                first synchronizer stage takes it
    TRACE  1766.941 core ... window 26                                second stage
    TRACE  1767.830 core ... window 27                                readable and mark registers
    TRACE  1768.719 core mode 2 window 28 marks 11111111 lane_run 0   all marks: the mode enters RUN
    TRACE  1769.608 core mode 0 window 28 marks 11111111 lane_run 0   lane_run_q sets
    TRACE  1770.418 lead lane 6 write 23 mark 0 held 30 full 0
    TRACE  1770.497 core mode 0 ... lane_run 1 dsk_read 1 lead read 57   the first read
    TRACE  1771.418 lead lane 6 write 24 mark 0 held 31 full 0       read pointer, first stage
    TRACE  1772.418 lead lane 6 write 25 mark 0 held 32 full 1 DROPPED   second stage too late
    TRACE  1773.418 lead lane 6 write 25 mark 0 held 30 full 0

Lane 6 wrote its mark at 1740.418 and holds 32 words, so the write at 1772.418, 32 lane cycles later, is dropped
unless the write side has seen a read by then. The read pointer needs two lane edges through its synchronizer, so the
first read had to come before 1770.418. It came at 1770.497, 79 ps late. From lane 0's mark write to the first read
there were six core cycles less 5 ps, because the mark missed the core edge at 1765.163 by 5 ps.

The derivation that missed
==========================

Release 1.1's derivation counted the read pointer's synchronizer on the write side and the write pointer's on the
read side, seven words in all. At the worst phase the path from the last mark to the first read is six core cycles:
up to one until a core edge takes the write pointer, the second synchronizer stage, the readable and mark registers,
the mode register, ``lane_run_q`` and the read. The write side then needs two lane cycles. The usable skew is
``EB_DEPTH - 2 - 6 x 0.8889 = EB_DEPTH - 7.33`` words, 24.67 at depth 32 with a 1.0 ns lane clock and 24.69 at
1.005 ns, which the sweep's 24.62 ns bears out. The missed cycles are the first synchronizer cycle, which the mark
loses when it arrives just after a core edge, and the mark register. A window of 29 cycles also times out at 25
words when the last mark shows a cycle late, which the sweep shows from 25.5 words.

Release 1.2 corrects the range and the window (record 31). The sweep on release 1.2's RTL is below.

Release 1.2
===========

Run 32 is the same sweep on release 1.2's patched RTL (range ``EB_DEPTH - 8``, window 28), with the skews two words
either side of 24 (``make deskew-sweep DESKEW_RTL=build/eco/src/rtl DESKEW_OUT=build/deskew_sweep_eco``, 1,020 runs,
every one read)::

    skew_words  deskews    deskewed     timeout    overflow   misaligned
       22.00      180         180           0           0           0
       24.00      180         180           0           0           0
       24.25      180         180           0           0           0
       24.50      180         173           0           7           0
       24.75      180          92          67          21           0
       25.50      180           9         154          17           0
       26.00      180           0         177           3           0
    range: largest skew at which every case deskews 24.25 words; every case deskews up to 24.25 words

Every case deskews from 22 to 24.25 words, at both lane periods and after each of the three conditions, so the range
of 24 words holds at every phase that the sweep reaches, with a quarter word to spare. By the time between the mark
writes, every case deskews up to 24.62 ns, and from 25.88 ns on every deskew times out in SEEK (135 of 135 at 25.88
ns, 90 of 90 at 26.5 ns), as the window of 28 cycles gives. Between the two the outcome follows the phase: deskewed,
overflowed after RUN, or timed out. No run read a word of a misaligned buffer or raised an unexpected event. The
shorter window turns most of release 1.1's overflows beyond the range into timeouts (at 25 words, 67 timeouts and
21 overflows against none and 88).

Not run
=======

Only two lane layouts were swept, each with its lanes' fixed phases against each other; the phase of the latest lane
against the leading lane varies only through the layouts and the rounding of the skew to lane words. The sweep runs
the RTL only, not the netlists.
