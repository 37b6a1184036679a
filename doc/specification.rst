=========================
Bongo-TRG specification
=========================

Bongo-TRG decodes the flits of a x8 PCIe 6.0 link at 64 GT/s (PAM4) and raises
protocol trigger events for the acquisition memory controller of an
8-channel oscilloscope. It observes the link and never drives it. Eight lane
partitions (``trg_lane``) recover each lane's bytes and move them into the
core clock. The top (``bongo_trg``) stores each flit in eight two-port banks,
corrects one byte per FEC codeword on the read path, checks the CRC, extracts
TLP and DLLP fields and runs the trigger sequencer. The core clock runs at
1.125 GHz, or at 1.2 GHz in the faster speed grade (see `Speed grades`_).

This document is the specification. The ports and registers are tabulated in
the interface description (Bongo-TRG interface), and the plan review in the
design review table. The clocks, the worst-case latency table, the skew
schedule, the IR split and the scan chains are in the clocking notes
(Clocking, latency and power), and the outlines, pins, bands and power
grids in the Partition floorplan and Top floorplan notes.

.. contents::
   :local:
   :depth: 1

Normal operation
================

Each lane delivers 32 PAM4 symbols per lane clock on ``lane<i>_sym``. The
partition removes polarity inversion and precoding, demaps the Gray code,
aligns the bit stream to 64-bit blocks on the ordered sets, strips the
ordered sets, descrambles the flit data and writes one 64-bit word per lane
clock into its elastic buffer, with flags for the first word of each flit
and for the first flit after an ordered set.

The top deskews the eight buffers on the first flit after an ordered set and
then reads all eight lanes in the same core cycle. Each read gives 64 flit
bytes, so a flit takes four core cycles. While a flit is read, each partition
accumulates its lane's share of the FEC syndromes and of the CRC. The top
writes the words into the flit store, combines the partial sums, locates at
most one byte error per codeword, and then reads the flit back. The read path
corrects the located bytes, the extractor forms a field vector for each TLP
header and for the DLLP, four masked patterns are compared against them and a
four-state sequencer raises trigger events on the event bus.

The configuration (lane options, patterns, sequencer) is written over a
byte-wide ring that passes all nine nodes.

Symbols to bits
===============

Symbol ``s`` of a lane word (``s`` = 0 to 31, symbol 0 first in time) is the
PAM4 level ``lane_sym[2s+1:2s]`` (0 to 3). Per lane, in this order:

1. Polarity: with ``invert`` set, level ``v`` becomes ``3 - v``.
2. Precoding removal: with ``precode`` set, ``g[n] = (v[n] + v[n-1]) mod 4``,
   where ``v[n-1]`` is the previous symbol in time, across word boundaries.
   It is 0 for the first symbol after a lane reset. The transmitter's
   precoder is ``v[n] = (g[n] - v[n-1]) mod 4``. Without ``precode``,
   ``g = v``.
3. Gray demapping: ``g`` = 0, 1, 2, 3 gives the bit pair ``b1 b0`` = 00, 01,
   11, 10 (``b1 = g[1]``, ``b0 = g[1] ^ g[0]``).
4. Symbol ``s`` gives bit ``2s+1`` (``b1``) and bit ``2s`` (``b0``) of the
   decoded word ``d``. Byte ``n`` of a word is ``d[8n+7:8n]`` and byte 0 is
   first in time.

Alignment and ordered sets
==========================

The decoded bits form one continuous stream. The aligner cuts it into 64-bit
blocks at one of 32 symbol offsets. With ``d[t-1]`` and ``d[t]`` two
consecutive decoded words, the aligned block at symbol offset ``o`` is
``{d[t], d[t-1]}[2o+63:2o]``.

An ordered set is two consecutive blocks, ``OS_WORD0`` then ``OS_WORD1``
(package ``trg_pkg``, values in section `CRC`_). They are sent unscrambled,
in all lanes in the same block, always between two flits. The aligner states
are:

========= =================================================================
State     Behaviour
========= =================================================================
HUNT      ``OS_WORD0`` is searched at all 32 offsets. A hit at offset ``o``
          locks the aligner at ``o`` with that block taken as the ordered
          set's first word.
LOCKED    Blocks are taken at offset ``o``. ``OS_WORD0`` found at another
          offset and not at ``o`` relocks at the new offset. No ordered set
          for ``OS_TIMEOUT`` = 4096 blocks returns to HUNT.
========= =================================================================

``OS_WORD0`` overlaps neither itself nor ``OS_WORD1`` at any other offset, so
a correct stream cannot relock. A relock or a return to HUNT clears
``aligned`` for at least the rest of that ordered set, so the top sees the
lane drop and deskews again.

After ``OS_WORD1``, the next block is word 0 of a flit. It carries the
deskew marker (``mark``), and every fourth block after it up to the next
ordered set carries the flit start (``sof``); the marked block carries both.
Ordered-set blocks are never written to the elastic buffer. Blocks seen in
HUNT are never written either.

Descrambling
============

Flit data is scrambled per lane by a 23-bit LFSR, polynomial
``x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1``, state ``S[22:0]``. The LFSR is
loaded with the lane's seed (``SCRAMBLE_SEED[lane_index]``, values in
section `CRC`_) for the first bit after each ordered set, and steps once for
every flit bit in stream order (bit 0 of byte 0 first, that is ``d[0]`` to
``d[63]`` of each block).
For each bit, the key bit is ``S[22]``, the data bit is XORed with it, and
the next state is ``{S[21:0], S[22]^S[20]^S[15]^S[7]^S[4]^S[1]}``. Ordered
sets do not step the LFSR. With ``descramble`` cleared the data passes
unchanged and the LFSR still runs.

Flit layout and striping
========================

A flit has 256 bytes ``B[0]`` to ``B[255]``:

============ ========= =====================================================
Bytes        Field     Content
============ ========= =====================================================
0 to 235     TLP       59 DW of TLP bytes, ``DW d`` = bytes ``4d`` to
                       ``4d+3``, byte ``4d`` most significant
236 to 241   DLP       byte 236: ``flit_type[7:6]``, ``seq[9:8]`` in
                       ``[1:0]``; byte 237: ``seq[7:0]``; bytes 238 to 241:
                       DLLP bytes 0 to 3
242 to 249   CRC       ``CRC[63:56]`` first
250 to 255   ECC       check bytes of the three FEC codewords
============ ========= =====================================================

Lane ``i`` carries bytes ``B[8j+i]``, ``j`` = 0 to 31, in order, eight per
word: byte ``n`` of lane word ``w`` (``w`` = 0 to 3) is ``B[64w+8n+i]``. So
the eight lane words read in one core cycle hold flit bytes ``64w`` to
``64w+63``, and bank ``i`` stores lane ``i``'s word ``w`` at address
``{slot[4:0], w[1:0]}``.

``flit_type``: 0 idle flit (no TLP content), 1 payload flit, 2 payload flit
whose DW 0 starts a TLP (no TLP continues from the previous flit), 3 reserved
and taken as idle. ``seq`` counts payload flits modulo 1024. An idle flit
carries the ``seq`` of the last payload flit before it, and an event of an
idle flit (a failure) shows that value.

FEC
===

Codeword ``c`` (0, 1, 2) holds the bytes ``B[k]`` with ``k mod 3 = c`` at
position ``p = k div 3``. Codeword 0 has positions 0 to 85, codewords 1 and 2
positions 0 to 84. Each codeword's two highest positions are its check bytes
(``B[250]`` to ``B[255]``). Over GF(2^8) with polynomial ``0x11D`` and
``alpha = 2``:

* ``S0[c] = XOR of B[k]``, ``S1[c] = XOR of B[k] * alpha^p``.
* The transmitter sets the check bytes so that ``S0 = S1 = 0``.
* ``S0 = S1 = 0``: no error. Both non-zero: the error is at
  ``p = log_alpha(S1 / S0)`` with value ``S0``; if ``p`` is beyond the
  codeword's last position, the codeword is uncorrectable. Exactly one of
  them zero: uncorrectable.
* A located byte is corrected by XOR with ``S0``, in every field, check bytes
  included.

Lane share. For lane ``i`` write ``j = 3m + r`` (``r`` = 0, 1, 2). The lane
accumulates, for each residue ``r``, ``T0[r] = XOR of B[8j+i]`` and
``T1[r] = XOR of B[8j+i] * alpha^(8m)``. Byte ``B[8j+i]`` belongs to codeword
``c = (2r + i) mod 3`` at position ``8m + floor((8r + i) / 3)``. The lane
outputs its sums in codeword order (``synd_s0`` and ``synd_s1``, byte ``c`` =
codeword ``c``), which is a rotation by ``lane_index mod 3``, and the top
multiplies lane ``i``'s ``T1`` by ``alpha^floor((8r+i)/3)`` before the XOR
over the lanes.

CRC
===

``G`` is ``CRC_POLY`` with the ``x^64`` term implicit, ``I = CRC_INIT``. With
``M(x) = sum over k = 0 to 241 of B[k] x^(8(241-k))`` (bit 7 of a byte is its
highest coefficient), the transmitter sends
``CRC = (I x^(8*242) + M(x)) x^64 mod G``.

The receiver's check value is
``V = sum over k = 0 to 249 of B[k] x^(8(249-k)) mod G``, which equals the
constant ``K0 = I x^(8*250) mod G`` for a correct flit.

Lane share. Lane ``i`` accumulates ``L = sum over j of B[8j+i] x^(64(31-j))
mod G`` over its bytes with ``8j+i <= 249`` (its bytes beyond 249 are left
out), one word per cycle (``L <= L x^512 + word terms mod G``). The top forms
``V = sum over i of L[i] x^(8(1-i)) mod G``. A negative power is a power of
``x^-1 mod G``.

Correction fold. A correction of value ``e`` at byte ``k <= 249`` changes
``V`` by ``e x^(8(249-k)) mod G``. The flit passes when ``V`` with the
folds of its located corrections equals ``K0``. A flit fails when any
codeword is uncorrectable or the CRC does not pass.

The constants of package ``trg_pkg`` are:

================= ================================ ================================
Constant          Value                            Bit order
================= ================================ ================================
``OS_WORD0``      0xF2A74DE452E6B438               bit 0 first in time (bit 0 of
                                                   the aligned block)
``OS_WORD1``      0x6513270E269E0D37               as ``OS_WORD0``
``SCRAMBLE_SEED`` lanes 0 to 7: 0x1DBFBC,          ``S[22:0]``
                  0x0607BB, 0x1EC760, 0x18C0DB,
                  0x010F12, 0x19CFC9, 0x0277CE,
                  0x1BB807
``CRC_POLY``      0x42F0E1EBA9EA3693               bit ``k`` the coefficient of
                                                   ``x^k`` (``x^64`` implicit)
``CRC_INIT``      0xFFFFFFFFFFFFFFFF               as ``CRC_POLY``
================= ================================ ================================

The generator values, the byte order and the FEC interleave above are the
ones that this design uses. They were chosen without the link
specification's own tables and must be confirmed against it before tape-out
(see `Open items`_).

Elastic buffer and deskew
=========================

Each partition's elastic buffer holds ``EB_DEPTH`` entries (32) of
``{mark, sof, data[63:0]}``. It is written in the lane clock and read in the
core clock. Its pointers count modulo ``2 x EB_DEPTH`` and cross as Gray codes
taken from the middle of the reflected code (codes 0 to 63 at a depth of 32,
codes 8 to 55 at 24),
so every step, the wrap included, changes exactly one bit.

A word that arrives while the buffer is full is dropped and sets the lane's
overflow flag, which holds ``stat_ready`` low until the top flushes.

Either reset clears both pointers: each side's reset synchronizer takes the
AND of ``lane_rst_n`` and ``core_rst_n``.

The top controls all lanes with one mode (``dsk_mode``):

========= ==================================================================
Mode      Lane behaviour
========= ==================================================================
FLUSH     pop every readable word; clear the overflow flag
SEEK      pop the head unless it carries ``mark``; hold a marked head
RUN       pop on ``dsk_read``, which the top raises in one cycle for all
          lanes when all eight ``dsk_readable`` flags are set
========= ==================================================================

The top's deskew controller (``flit_ctrl``):

1. FLUSH while any lane's ``stat_ready`` is low, and after all are ready
   until every lane has shown ``dsk_readable`` low at least once since it
   became ready, so every buffer has been empty once.
2. SEEK once all are ready and have been empty. A seek starts with a quiet
   phase of ``DESKEW_WINDOW`` (30) core cycles in which no lane may show
   ``dsk_mark``. A mark shown in it belongs to an ordered set that some
   lanes may have passed already, so the controller flushes for one cycle,
   which pops the marked heads, and starts the quiet phase again.
3. After the quiet phase, when all eight ``dsk_mark`` flags are set, go to
   RUN. The lanes take RUN at the same edge as the mode (``lane_run_q``).
   If some but not all are set for more than ``DESKEW_WINDOW`` core cycles,
   FLUSH with the drain of step 1 and SEEK again.
4. RUN until a lane's ``stat_ready`` falls, or the eight lanes disagree on
   ``sof`` in a read. Then FLUSH, count a resync, and start again.

All lanes take their ordered sets in the same block, so the eight marks are
the same flit, and a lane that was late to the previous mark holds at the
next one. A flush can still end between the marks of one ordered set, for
example when the lane that held its mark through a timed-out window drains
its backlog, because that lane shows an empty buffer only at its own next
ordered set. The quiet phase drops the marks of that set, and the seek
counts marks from the next one.

A lane reports ``stat_aligned`` from the first flit word after its first
ordered set, so the mark of that set is normally flushed, and the first
deskew after a reset takes place at the second ordered set, with the
ordered sets as far apart as section `Ordered-set interval`_ asks. After a
lane reset, an overflow, a ``sof`` mismatch or a timeout, the seek's quiet
phase can cost one ordered set more than the flush alone. A lane reset at
full skew with ordered sets 32 flits apart deskews at the third ordered set
after the release at the latest. The lane relocks at the first, the flush
can end as the marks of the second arrive, because draining 24 words takes
about 200 ns, and the quiet phase drops those marks. With ordered sets
closer together the drain spans more of them, and the deskew can come
later.

With the lanes as fast as the core (the throughput measurement), the read
side has no spare rate, so a backlog left by a held mark never drains. A
deskew that times out in that condition does not recover until the lane
clocks slow to their nominal period.

Deskew range
------------

A lane that shows its mark first holds it while the others arrive. Its
buffer fills at one word per lane clock, and the word that arrives
``EB_DEPTH`` lane cycles after the mark is dropped unless the write side has
seen the first read by then.

Both pointer crossings take time before they enter their synchronizers. The
write pointer, whose step over a marked word shows that mark to the core,
takes up to ``d_mark``. The read pointer, which frees the entries again,
takes up to ``d_pointer``. The partition's functional constraints bound
both at 300 ps, and sign-off times them (Clocking, latency and power,
section Crossings).
The latency table counts the write pointer's crossing with the same bound,
as the lost synchronizer edge.

The read pointer reaches the write side's synchronizer within ``d_pointer``
of the read and then takes two lane cycles through it. The first read must
therefore come within ``EB_DEPTH - 2 - d_pointer / T_lane`` lane cycles of
the leading lane's mark. From the last lane's mark to that read there are
``d_mark`` and up to five core cycles:

* the write pointer's crossing (``d_mark``), then up to one cycle until the
  core edge that takes it into its synchronizer (a code that reaches an
  edge late, or resolves there to the old value, is taken at the next
  edge, which this cycle covers),
* the synchronizer's second stage,
* the readable and mark registers (``dsk_mark``),
* the mode register, which enters RUN, together with the lanes' RUN
  register (``lane_run_q``), which raises ``dsk_read``,
* the read itself, which steps the read pointers.

The usable skew in lane words at the worst clock phase is therefore
``EB_DEPTH - 2 - (5 x T_core + d_mark + d_pointer) / T_lane``. It is least
with the lane clock at its nominal 1.0 ns, where the buffer fills fastest.
At the chosen depth of 32, with 300 ps on each crossing:

============================== ============= =============
Lane clock                     1.125 GHz     1.2 GHz
============================== ============= =============
1.0 ns                         24.96 words   25.23 words
1.005 ns (slow end of spread   24.98 words   25.26 words
spectrum)
============================== ============= =============

The deskew range is the whole words below the least of these, at both speed
grades, ``DESKEW_RANGE = EB_DEPTH - 8``, 24 words (768 symbols) at the
chosen depth. With the 800 ps bound of the other crossings on these two,
the same count gives 23.96 words at 1.125 GHz, so both pointer crossings
keep a bound of their own.

``DESKEW_WINDOW`` counts core cycles from the first mark that the top sees
after the quiet phase. One RTL serves both speed grades, so the window is
sized for the faster one. The last mark can show later than the skew alone
gives, for two reasons. Each lane's mark crosses on its own synchronizer,
which can cost one core cycle, and the write pointer crossings of two lanes
can differ by up to their 300 ps bound. The window is
``ceil(1.2 x 1.005 x DESKEW_RANGE + 1)``: the range in core cycles at
1.2 GHz with the lane clock at the slow end of spread spectrum, and one
cycle more. In integer arithmetic this is
``(1206 x DESKEW_RANGE + 1999) / 1000``, 30 core cycles at the chosen depth,
which last 26.7 ns at 1.125 GHz and 25.0 ns at 1.2 GHz. At 24 words and
1.005 ns the last mark shows at most ``(24.12 ns + 0.3 ns) / T_core + 1``
core cycles after the first, 28.5 at 1.125 GHz and 30.3 at 1.2 GHz, so in
the 28th and the 30th cycle of the window. The quiet phase lasts as long as
the window.

Beyond the range the outcome depends on the speed grade, the skew and the
clock phases. The leading lane overflows in RUN when the skew exceeds the
usable skew at the phase of that deskew. A seek can time out only when the
skew, plus up to 0.3 ns from the write pointer crossings, exceeds 30 core
cycles. It always times out when the skew, less those 0.3 ns, exceeds 31
core cycles.

* At 1.125 GHz the window of 26.7 ns is longer than the skew at which the
  leading lane overflows. Beyond the range each seek enters RUN, and from
  about 25 words the leading lane overflows at some phases (25.6 words
  with crossings that take no time). No seek can time out below about
  26.2 words (26.5 with equal crossings), and every seek times out from
  about 27.9 words (27.6 with equal crossings).
* At 1.2 GHz the window of 25.0 ns is about the range plus one core cycle.
  Beyond the range a seek enters RUN or, from about 24.6 words (24.9 with
  equal crossings), times out. The five core cycles before the first read
  are 0.28 ns shorter than at 1.125 GHz, so the leading lane would overflow
  only beyond about 25.2 words (25.8 with crossings that take no time),
  where timeouts have begun. Every seek times out from about 26.1 words
  (25.8 with equal crossings).

The deskew sweep measures the outcome at both speed grades on the RTL, in
which the crossings take no time (Bongo-TRG verification, section Deskew
sweep), with ordered sets 32 flits apart. Its thresholds lie up to 0.7 words
from the counts above, which assume one lane period and crossings of equal
delay; the sweep runs lanes at 1.0 and 1.005 ns in one layout, and the
difference was not traced further. The tables give what the sweep measured.

At 1.125 GHz:

============================== ==========================================
Skew between first and last    Outcome of the deskews in the sweep
lane (lane words)              (run 48, 1,500 runs at 15 phases)
============================== ==========================================
up to 25.25                    every deskew enters RUN and reads aligned
25.5 to 26.25                  RUN, or RUN and an overflow of the leading
                               lane, by phase
26.5 to 27.5                   an overflow or a timeout, by phase
from 27.75                     every seek times out
no skew up to 28 words         no read from a misaligned buffer
============================== ==========================================

At 1.2 GHz:

============================== ==========================================
Skew between first and last    Outcome of the deskews in the sweep
lane (lane words)              (run 48, 2,100 runs at 21 phases)
============================== ==========================================
up to 24.5                     every deskew enters RUN and reads aligned
24.75 to 26.25                 RUN or a timeout, by phase
from 26.5                      every seek times out
no skew up to 28 words         no overflow and no read from a misaligned
                               buffer
============================== ==========================================

A lane that overflows drops the word, and its overflow flag holds its
``stat_ready`` low, so the controller leaves RUN for FLUSH, counts a resync
and seeks again. The flag reaches the controller before the read reaches
the word after the drop, and a flush discards every flit whose eight
partial sums have not all arrived, so no flit from a misaligned buffer is
read or raises an event. Flits completed before the drop are read and are
correct. A timed-out SEEK flushes and seeks again without counting a
resync, and RUN is never entered. The register view of both cases is given
in the Bongo-TRG integration notes, section Deskew range.

Ordered-set interval
--------------------

The deskew marks are all alike, so the deskew needs its ordered sets far
enough apart. The link must send them at least 14 flits apart (58 lane
words from mark to mark in one lane) at both speed grades. The first
deskew at the second ordered set, the deskew range and the table beyond the
range assume it.

A seek can start between the marks of one ordered set. Its last drop then
comes a few core cycles after the last lane's mark is written (the crossing,
the mark register and the one-cycle flush), and its quiet phase of 30 core
cycles must end before the first mark of the next set shows. The quiet phase
lasts 26.7 ns at 1.125 GHz and 25.0 ns at 1.2 GHz, about 26.7 and 25 lane
words. With ``F`` flits between two ordered sets a lane's marks are
``4F + 2`` lane words apart, and that interval must exceed the skew, the
quiet phase and about three words for the drop and the crossings. At 24 words of
skew ``4F + 2 > 24 + 26.7 + 3`` gives ``F >= 13`` at 1.125 GHz, and the
shorter quiet phase gives the same at 1.2 GHz. The condition of 14 flits
keeps one flit in hand.

The interval sweep of run 48 ran the RTL with lane 0 late, at four lane
phases, with the lanes at 1.0 and 1.005 ns and at both grades (Bongo-TRG
verification, section Deskew sweep):

================ ============= =============================================
Skew (lane       Interval      Outcome
words)           (flits)
================ ============= =============================================
up to 24         14 to 16      every run deskews at the second ordered set
24               13            every run deskews at the second ordered set
24               12            at some phases no deskew
up to 24         9 to 13       the second ordered set, a later one or none;
                               no flit read with the lanes apart and no
                               failed flit in 320 runs
26               14 to 16      1.125 GHz: the second ordered set, or RUN and
                               an overflow, by phase; 1.2 GHz: no deskew
28               14 to 16      no deskew at either grade
26 (1.2 GHz),    9 to 12       most runs join the lanes one interval apart,
28                             and every flit read fails
================ ============= =============================================

Below 14 flits, up to the deskew range, the deskew may not complete, and the
block then reads no flit and raises no event. With a shorter interval a
skew beyond the range can join the lanes one interval apart, and every flit
then fails.

Flit store and read
===================

The top writes the eight lane words of each core read into bank ``i`` at
``{slot, w}``. ``slot`` advances by one for each flit (a word with ``sof``
starts a new slot). A flit is complete when its word 3 is written and the
eight partial sums have arrived. Locate then takes two cycles, after which
the flit is read, word 0 to word 3 in four consecutive cycles, with the
located bytes corrected on the read path. Reads keep write order. A slot is
never read in the cycle in which it is written. The store cannot overflow:
a flit is read at the rate at which it is written, and 32 slots cover the
pipeline many times.

A flush discards the flit being written and every flit whose eight
partial sums have not all arrived (all eight ``synd_valid`` registered at
the top) in the cycle in which the controller leaves RUN, because a lane
whose ``stat_ready`` fell may have lost its share. A lane holds its sums
through its own reset, so sums that had arrived stay good. Such a flit raises no
event. Complete flits are still read.

TLP and DLLP extraction
=======================

The extractor sees the TLP area of accepted flits (see `Flit acceptance`_)
as one stream of DWs, 16 per word in words 0 to 2 and 11 in word 3.

A TLP starts with header DW 0, ``Type[7:0]`` in its first byte, then
``{TC[2:0], OHC[4:0]}``, ``{TS[2:0], Attr[2:0], Length[9:8]}`` and
``Length[7:0]``.

* ``Type = 0x00``: NOP, one DW, no header.
* Header size: ``3 + Type[5] + popcount(OHC[2:0])`` DW (3 to 7).
* Payload: ``Length`` DW when ``Type[6]`` is set (``Length = 0`` means 1024),
  none otherwise.
* The next TLP starts at the DW after the payload. TLPs continue across
  flits.

The field vector of a header is its DW 0, DW 1 and DW 2, ``fv[95:64]`` =
DW 0. A header belongs to the word that holds its DW 2 (so a header can span
two words or two flits). The first four headers of a word take slots 0 to 3
in link order; further headers (at most two) are not matched, and are counted
in the event's ``hdr_over`` field and in the header overflow counter.

The DLLP field vector is ``{DLP bytes 2 to 5, DLP bytes 0 to 1, 48'h0}``,
formed for every flit that passes FEC and CRC, and matched after the word-3
headers.

Flit acceptance
===============

The extractor keeps ``synced`` and ``expected`` (the next ``seq``).

* A flit that fails FEC or CRC is not parsed. It raises an event with
  ``flit_fail``. ``expected`` stays, and ``synced`` stays.
* A good payload flit is accepted when ``synced`` and ``seq = expected``, or
  when not ``synced`` and ``flit_type = 2``. It sets ``synced`` and
  ``expected = seq + 1``. A flit of type 2 starts the parse at DW 0; a flit
  of type 1 continues the parse from the end of the previously accepted
  flit.
* Any other good payload flit is skipped (a replay of a flit already seen, or
  a flit sent after a failed one and before its replay). After 64 skipped
  flits in a row, ``synced`` is cleared. Only an accepted flit or a resync
  restarts that count.
* Idle flits and failed flits change neither the count nor ``synced``.
* A resync (deskew restart) clears ``synced``.

So after a failed flit the parse resumes where it stood before that flit, at
the failed flit's replay, and after a deskew the first match comes from a
flit that starts at a TLP boundary.

Matching and sequencer
======================

Pattern ``p`` (0 to 3) has ``value[95:0]``, ``mask[95:0]`` (1 = compare),
``enable`` and ``kind`` (0 TLP, 1 DLLP). It hits a field vector of its kind
when ``((fv ^ value) & mask) == 0``.

The sequencer has states 0 to 3 and a flit counter. Per state ``s``:
``advance[s][3:0]`` (the patterns that advance it), ``fire[s]`` and
``timeout[s][15:0]`` (flits; 0 for none). The headers of a word and then,
in word 3, the DLLP are taken one at a time in link order. For each:

* if any pattern in ``advance[state]`` hits it: with ``fire[state]`` set, or
  in state 3, a trigger is raised and the state becomes 0; otherwise the
  state becomes ``state + 1``. The counter clears.

After each flit (accepted, skipped, failed or idle), the counter advances by
one (saturating at 2^18 - 1); then, if the state is not 0, ``timeout[state]``
is not 0 and the counter is at least ``timeout[state]``, the state becomes 0
and the counter clears. A resync and a core reset return the sequencer to
state 0 with the counter clear.

The implementation combines the hits of a word into one next-state map
before the state register, so each header still takes exactly one step.

Event bus
=========

``trig_strobe`` marks a valid ``trig_event`` for one cycle. There is no
backpressure. One event covers one flit word at the match stage:

========= ============== ==================================================
Bits      Field          Meaning
========= ============== ==================================================
0         trigger        at least one trigger in this word
1         flit_fail      the flit failed FEC or CRC (word 3 only)
2         corrected      the flit had at least one corrected byte
3         resync         first word read after a deskew
5:4       hdr_over       headers of this word beyond the fourth
9:6       hits           patterns that hit any field vector of this word
12:10     first_slot     slot of the first trigger (4 for the DLLP)
15:13     trig_count     triggers in this word (0 to 5)
17:16     state          sequencer state after this word (in word 3, after
                         the flit's counter step and timeout)
19:18     word           word index in the flit
29:20     seq            the flit's ``seq``
47:30     flit_count     the sequencer's counter after this word (in word
                         3, after the flit's counter step and timeout)
========= ============== ==================================================

The strobe is raised for a word with a trigger, ``flit_fail``,
``hdr_over`` not 0, or ``resync``. ``hits``, ``corrected``, ``state`` and
``flit_count`` are informational fields of such an event. Fields without
meaning in a word (``first_slot`` without a trigger) are 0.

Latency
=======

A trigger event must be on ``trig_strobe`` at most 34 core cycles after the
first symbol, at the pins of the latest lane, of the flit whose bytes
complete the fields that the event matches. For a header that straddles two
flits this is the later flit, which holds its DW 2 and whose ``seq`` the
event carries. Ordered-set blocks that the link sends between the two flits
are link time and are not counted. The stages and the worst case at both
speed grades are in the clocking notes (Clocking, latency and power,
section Latency).

Configuration ring
==================

The ring runs on ``ring_clk``. Nodes 0 to 3 are lanes 0 to 3, node 8 is the
top, and nodes 4 to 7 follow. Each node registers the ring twice, so data
takes two ring cycles a node.

A frame is three consecutive bytes with ``frame`` high: the command
(``[7]`` write, ``[3:0]`` node, 15 for a write to every node, ``[6:4]``
ignored), the register address and the data. A node forwards every byte.
For a read addressed to it, it replaces the data byte with the register's
value, so the host finds the value in the frame's third byte at
``ring_out``. No node answers a read with node 15, so its data byte returns
as sent. Bytes after the third are forwarded unchanged. A frame shorter than
three bytes is ignored. Frames need at least one idle cycle between them.

Every node decodes all eight address bits. A read of an address that holds
no readable register returns 0 and has no side effect, and a write to an
address without a writable register is ignored, even while the node is busy,
and leaves ``write_dropped`` clear. At a lane node this covers reads of
COMMIT (0x01), writes to LANE_ID (0x03) and both kinds of access at 0x04 to
0xFF. The register maps of the lane nodes and of node 8 are in the interface
description.

The ring reset travels with the ring. Each node takes ``ring_in_rst_n`` from
its predecessor through a two-stage reset synchronizer and passes the
synchronized reset on as ``ring_out_rst_n``. Node ``n`` so leaves reset two
cycles after node ``n-1``, in step with the data, and parses only from a
frame start seen after its own release. The host may drive the first byte of
a frame from the third rising edge of ``ring_clk`` after it releases
``ring_rst_n``, and node 0 samples it at the next edge.

Commit. Each node keeps its registers in the ring domain (staging) and
copies them into shadows in the destination domain (lane domain for a lane
node, core domain for node 8). A write to COMMIT toggles a request that
crosses through ``trg_sync``. The destination loads its shadows from the
staging registers and returns an acknowledge toggle. From the commit until
the acknowledge arrives, the node is busy: writes to its staging registers
and further commits are dropped and set ``write_dropped``.

When the destination loads:

* node 8: in the first core cycle in which the match stage is not inside a
  flit (at once when no flit is read);
* a lane node: at once while the lane is not aligned, else with the next
  ordered set's first block.

A commit to an idle destination (node 8 reading no flit, a lane that is not
aligned) stays busy at most three ring cycles. A commit to an aligned lane
stays busy until the lane's next ordered set (about 130 ns at an interval of
32 flits).

A node is also busy while its destination domain is in reset. This hold
lasts from at most four ring cycles after the destination's reset is
asserted until the reload after its release is over, at most six ring
cycles after the release. Meanwhile ``STATUS`` busy reads 1, and staging
writes and commits are dropped and set ``write_dropped``. After the release
the destination loads once more from the staging registers, whatever the
toggles' levels, and a commit taken before the hold is answered by that
reload.

A ring reset returns the staging registers to their reset values, and the
destination loads those values by itself. Each node orders the ring reset
with three ring registers. From the first ring edge that sees the node's
reset, the destination stops taking commits and reloads. Node 8's core sees
this through its synchronizer. A lane takes its ring-reset branch, which
loads constants only, under the same rule as a commit. The staging
registers take their reset values two ring edges later, and node 8's core
then loads them, so its shadows keep the old set for about three ring
cycles after the reset. The loads end one ring edge after the release,
before a frame can write. Every load therefore sees either the old or the
new set.
While its destination is out of reset, the node is not busy after a ring
reset, so a frame in the first legal cycle is taken. After every reset the
shadows so match the staging registers.

Resets
======

Every domain has its own active-low asynchronous reset, synchronized in every
instance that uses it (asynchronous assertion, synchronous release).

============== ==============================================================
Reset          Effect
============== ==============================================================
``lane<i>``    lane ``i``'s decode, alignment, descrambler and buffer write
               side restart; both buffer pointers clear; lane ``i`` is not
               ready until it has realigned, and the top flushes and
               deskews again; a flit whose share the lane lost is
               discarded without an event; lane node ``i`` is busy from
               the reset until the reload after it, and its lane shadows
               reload; symbols during reset are ignored
``core``       all core logic of the lanes and the top restarts; buffer
               pointers clear; ``trig_strobe`` is low from the first
               core edge after ``core_rst_n`` falls, and an event
               launched before that edge is still valid and carries its
               whole record (the record registers take no reset); node 8
               is busy from the reset until the reload after it, and its
               shadows reload; the first event after it has ``resync``
``ring``       every node's staging registers take their reset values and
               the shadows load them, in the order of section
               `Configuration ring`_, so patterns are disabled and lane
               options are at reset values; frames during reset are ignored
============== ==============================================================

A lane reset in mid-traffic costs a realignment and a new deskew, never a
wrong flit. The partition's ``synd_valid`` and its sums load from the same
registers of the flit's last word, so a lane reset at any core edge lets a
complete flit's sums out together with ``synd_valid``, or neither, never one
without the other. The partitions and the top may leave the core reset one
cycle apart. Every core-side interface between them is a flag or strobe
that is idle in reset, so the order does not matter.

Speed grades
============

The block has two speed grades on one RTL and one layout:

=========== =========== =================
Grade       Core clock  Setup uncertainty
=========== =========== =================
1.125 GHz   888.9 ps    26.7 ps
1.2 GHz     833.3 ps    25.0 ps
=========== =========== =================

The first is the grade of this specification. Every other clock, mode,
limit and target, and every port budget of the block, is the same at both
grades. Synthesis and layout are constrained at 1.2 GHz, and the 1.125 GHz
sign-off judges the same layout. The constraints take the grade from
``CORE_GRADE`` (1125 or 1200), which sets the core clock's period and setup
uncertainty and, in the partition, the core-clock port budgets. Each level
has one sign-off configuration for each grade (``signoff/trg_lane.toml``
and ``signoff/bongo_trg.toml`` at 1.125 GHz, ``signoff/trg_lane_1200.toml``
and ``signoff/bongo_trg_1200.toml`` at 1.2 GHz). Each reads its grade's
locked limits, which differ only in the core clock, and the level's common
layout settings.

What moves with the core period
-------------------------------

================================ ================== ================== ===================
Item                             1.125 GHz          1.2 GHz            Limit or condition
================================ ================== ================== ===================
Lane part of the latency, 10     11.31 core cycles  12.06 core cycles  lane clock at
lane cycles                                                            1.005 ns
Worst-case latency in steady     32.31, 33 counted  33.06, 34 counted  34 core cycles
traffic
Worst-case latency, first flit   32.91, 33 counted  33.44, 34 counted  34 core cycles
of a deskew
Straddling header counted from   33.83, 34 counted  34.88, 35 counted  none, comparison
the flit where it starts                                               only
Usable deskew skew               24.96 words        25.23 words        lane clock at
                                                                       1.0 ns, 300 ps
                                                                       crossings
Deskew range                     24 words           24 words           ``EB_DEPTH - 8``
Deskew window, 30 core cycles    26.7 ns            25.0 ns
Throughput, four cycles a flit   576 Gb/s           614.4 Gb/s         512 Gb/s link
Resolution time of the           710.1 ps (run 35)  654.5 ps           core domain, SS
synchronizers
Power, workload at TT            136.6 mW (run 40)  139.9 mW (run 40;  estimate 145 mW
                                                    estimate 145 mW)
Static IR drop, the top's worst  1.909% (run 40)    1.986% (run 40;    2.5%
rail                                                estimate 2.04%)
Static IR drop, both levels      2.075% (run 40)    2.146% (run 40;    3%
                                                    estimate 2.23%)
Partition core inputs and        600 ps outside     562 ps outside     share of the period
outputs
``dsk_readable``, ``dsk_mark``   740 ps outside     694 ps outside     share of the period
Trigger output, inside the block 462.2 ps           408.3 ps           400 ps outside
Core port registers from the     44.4 ps            41.7 ps            5% of the period
mean clock arrival
================================ ================== ================== ===================

Latency. The lane part of the latency is 10 lane cycles in steady traffic
(Clocking, latency and power, section Latency). With the lane clock at the
slow end of spread spectrum (1.005 ns) they take 11.31 core cycles at
1.125 GHz and 12.06 at 1.2 GHz. A trigger in word 3 with the full wait for
the first core edge and a lost synchronizer edge adds 21 core cycles, which
gives 32.31 cycles at 1.125 GHz and 33.06 at 1.2 GHz. The first flit of a
deskew is read one cycle later, because its word 0 waits for the mode
register. Counted from the write of its word 0, 7 lane cycles (7.91 and
8.44 core cycles), the same trigger takes 25 core cycles more, 32.91 at
1.125 GHz and 33.44 at 1.2 GHz. This is the worst case, 33 and 34 as the
testbench counts them (section `Latency`_). At 1.2 GHz the worst case is at
the limit. No stage may be added anywhere from the pointer synchronizers to
the event register, and none in the lane part either, where one stage costs
1.21 core cycles. The testbench never loses a synchronizer edge, so it would
not show one stage too many: its worst simulated case at 1.2 GHz is 32.44
cycles, 33 as counted.

Deskew. Section `Deskew range`_ derives the range at both grades with the
pointer crossings at their 300 ps bounds. The range stays at 24 words, and
the window of 30 core cycles is sized for 1.2 GHz. Ordered sets must be at
least 14 flits apart at both grades (section `Ordered-set interval`_).
Beyond the range the outcome differs between the grades.

Throughput. Each read gives 64 flit bytes, so a flit takes four core cycles
at both grades (section `Normal operation`_). That is 512 bits a core
cycle, 576 Gb/s at 1.125 GHz and 614.4 Gb/s at 1.2 GHz, against the
512 Gb/s of eight lanes at 64 GT/s. The read side so has 12.5% and 20% more
rate than the link.

Synchronizers. A first synchronizer stage that goes metastable has until
the setup time of the second stage to resolve. The core-domain
synchronizers have the least of that time. The setup slack from the first
stage to the second is taken as the resolution time ``t_r``. On release
1.2's layout at SS and 888.9 ps it is 710.1 ps in the partition
(``u_sync_aligned``, and 711.2 ps on the write pointer) and 717.7 ps at the
top (``u_trig_cfg.u_sync_request``), read from run 35's sign-off data. At
833.3 ps it falls by the 55.6 ps of the period, to 654.5 ps. The sign-off
slack falls by only 53.9 ps, because the setup uncertainty is 1.7 ps
smaller, but no gain is counted from that. The mean time between
failures is ``MTBF = exp(t_r / tau) / (T_w x f_clk x f_data)``, with ``t_r``
the resolution time, ``tau`` and ``T_w`` the flop's metastability constants
and ``f_data`` the rate of changes at the synchronizer's input. At 1.2 GHz
the exponent falls by 7.8% and ``f_clk`` rises by 6.7%, so the MTBF is that
of 1.125 GHz times ``0.94 x exp(-55.6 ps / tau)``. The kit's libraries give
neither ``tau`` nor ``T_w``, so the change is stated and not an absolute
figure. The write pointers carry most of ``f_data``: a pointer changes one
bit for each word written, at most 8 x 1 GHz over the block. The lane-domain
synchronizers keep their resolution time, because the lane period does not
change. Release 2.1's layout (run 45) was read again at SS and 833.3 ps, with
sign-off's parasitics, from each first stage to its second: the least
resolution time is 654.9 ps in the partition (``u_eb.u_sync_overflow``;
663.4 ps on ``u_sync_aligned``, 666.1 ps on the write pointer) and 659.6 ps
at the top (``u_trig_cfg.u_sync_request``), and about 55 ps more at 1.125 GHz.
None is under the 654.5 ps derived above, so the MTBF is no lower than
release 2.0's derivation gives; the threshold recovery holds the
synchronizer flops (section Power recovery).

Power and IR drop. Dynamic power rises with the core clock. A first
estimate scales the whole of the block's 136.4 mW at TT on the workload
(run 30, Bongo-TRG integration notes, section Power) by 1.2 / 1.125, which
gives about 145 mW. The lane and ring domains and leakage do not scale, so
the estimate is high. The static drop scales in the same way. The top's
worst rail, VSS at 1.909% (run 35), becomes about 2.04% of its 2.5% share,
and the two levels together, at 2.093%, about 2.23% of the 3%. The grade's
sign-off judges the drop on its own workload at 1.2 GHz, and gives a power
of 139.9 mW, 1.986% on the top's worst rail (VSS) and 2.146% over both
levels (run 40), against 136.6 mW, 1.909% and 2.075% at 1.125 GHz on the
same layout.

Budgets. The partition's core-clock port budgets keep their share of the
period. At 888.9 ps the top takes 600 ps outside the partition on
``dsk_read``, ``dsk_mode`` and the outputs ``flit_*``, ``synd_*``, ``crc_*``
and ``stat_*``, and 740 ps on ``dsk_readable`` and ``dsk_mark``. Scaled to
833.3 ps these are 562.5 and 693.7 ps, and the constraints take 562 and
694 ps. Inside the partition this leaves 246.3 ps after ``dsk_read`` and
114.3 ps before ``dsk_readable`` once the 25 ps of uncertainty are taken
(262.2 and 122.2 ps at 888.9 ps), and the top's part of the read strobe
loop becomes 447.7 ps (477.8 ps). The trigger output keeps its 400 ps
outside the block at both grades, which leaves 888.9 - 400 - 26.7 =
462.2 ps inside at 1.125 GHz and 833.3 - 400 - 25 = 408.3 ps at 1.2 GHz.
Sign-off holds the registers of the core ports within 5% of the period of
the core clock's mean arrival, 44.4 ps at 1.125 GHz and 41.7 ps at
1.2 GHz. On release 1.2's layout the top's largest deviation on the core
clock was 21.3 ps, at FF (run 35), which is inside both.

What does not move
------------------

* Hold: 8 ps of hold uncertainty on every clock, judged at FF.
* The clock trees' limits: core insertion 595 ps and skew 100 ps, lane
  insertion 350 ps and skew 80 ps, ring insertion 1,000 ps and skew 100 ps,
  and scheduled offsets within 100 ps of the balanced arrival.
* The lane clocks (1.0 ns, 1.005 ns at the slow end of spread spectrum),
  the lane symbols' budgets (450 ps maximum, 30 ps minimum) and the lane
  part of the pipeline.
* The ring: 4 ns, its 2.0 ns port budgets and the commit crossings.
* Scan: the shift mode at 10 ns on every clock, with 300 ps of setup
  uncertainty, and the chains.
* The crossing bounds: 300 ps on the two pointer crossings and 800 ps on
  the others, which stays under the core period at both grades, and 800 ps
  on the resets.
* The limits counted in core cycles (latency 34 cycles, throughput 4.0
  cycles a flit), the deskew range and window, and the limits of area,
  utilization, outline, routing layers, IR-drop shares, SLVT share and hold
  buffers.

Power recovery
==============

The power recovery lowers the block's power on the workload with every
target of both grades still met. Its levers were first built in release 2.1
on a new set of base layers, and release 2.3's layout keeps them. The figure
is sign-off's ``power_mw`` of the top at TT on the workload of each grade:
the top's own cells, each bank's macro as its Liberty view gives it from the
workload's activity plus the fixed 3.5 mW a bank, and each partition at the
figure of its own sign-off run of the same grade.

========== ===================== ===================== ==================== ====================
Grade      Release 2.0           Target                Release 2.2 (run 53) Release 2.3 (run 59)
========== ===================== ===================== ==================== ====================
1.125 GHz  137.42 mW (136.6 mW   at most 122.9 mW      122.88 mW            123.33 mW, missed
           as recorded)
1.2 GHz    139.95 mW             at most 125.9 mW      123.81 mW            124.29 mW
========== ===================== ===================== ==================== ====================

The target is 10% below release 2.0's recorded figures. Release 2.0's
1.125 GHz figure of 136.6 mW (run 40) counted each partition with the
1.2 GHz partition run's 5.025 mW, the last partition run that sign-off
found; each top configuration now names the partition run of its own grade,
and the same layout then reads 137.42 mW (run 41). The target is not moved:
from 137.42 mW it asks 14.5 mW at 1.125 GHz. The testbench, the workload
cases, the banks' fixed figure, the power check's settings, every clock,
function and layout target stay as they were.

Where the power goes. ``make power-breakdown`` groups sign-off's power of
release 2.0 by level, clock domain, unit and cell class (run 41, record
36). At 1.125 GHz the top's 137.42 mW are 41.04 mW in the partitions,
28.0 mW of the banks' fixed figure, 49.84 mW of the banks' macros and
18.53 mW in the top's own cells (flip-flops 9.21, clock tree 4.47, repair
buffers 2.94, logic 1.52). Of the macros' 49.84 mW, 48.42 mW are their two
clock pins, which the Liberty view charges 1.345 pJ on every edge: both
ran in every cycle, while the workload writes in 76.6% of the cycles and
reads in 76.3% (65.2% and 64.9% at 1.2 GHz). In the partition (5.13 mW) the
lane domain takes 2.80 mW, the core domain 2.25 mW.

Levers. Each was estimated from the breakdown before it was built (record
36), as the clock part of the registers or pins in the cycles where their
data holds, less the gate's own power; an estimate at 1.2 GHz uses that
grade's run:

=================================== =========== =========== ===============================
Lever                               Estimate    Estimate    Built
                                    1.125 GHz   1.2 GHz
=================================== =========== =========== ===============================
Banks' macro write and read clocks  11.40 mW    18.05 mW    yes: ``trg_bank``, one gate a
gated by their enables                                      pin, aimed 70 ps early
Partition's output registers        0.98 mW     1.08 mW     yes: ``lane_accum``
(``crc_rem``, ``synd_s0/1``)
CRC check's hops, fold table, fold  0.73 mW     0.81 mW     yes: ``crc_check``, each half
                                                            its own gates
Extraction's three stages           0.81 mW     1.28 mW     no: hold, see below
Banks' mask and read registers      0.33 mW     0.52 mW     no: hold, see below
Banks' write data registers         0.16 mW     0.26 mW     no: tree, see below
Threshold recovery on the routed    0.5 mW      0.5 mW      yes: ECO stage, 30 ps margin
layout (half of the LVT and SLVT
cells' saving)
Gates' own clock pins               -0.08 mW    -0.08 mW
Sum                                 14.83 mW    22.42 mW
=================================== =========== =========== ===============================

The estimates reach 14.5 mW at 1.125 GHz only with the levers that were
left out. What was built and measured on release 2.1's layouts (records 37
and 38):

* The banks' clock gates saved 10.87 mW at 1.125 GHz and 17.48 mW at
  1.2 GHz on the macros (run 43), close to the estimate; the macros'
  clock pins now toggle only with a write or a read.
* The partition's output gate saved 0.136 mW a partition at 1.125 GHz and
  0.151 mW at 1.2 GHz (1.09 and 1.21 mW over eight).
* The threshold recovery moved 296 cells of the partition and 3,520 of the
  top to RVT, but saved only 0.007 mW a partition and 0.11 mW at the top
  (run 44): the cells with 30 ps to spare at 1.2 GHz draw little.
* The extraction's stages and the banks' mask, read and write data
  registers were gated in the first layout (run 42). Their gated branches
  were clocked 15 to 25 ps after the free registers around them at FF,
  where the tree is balanced at SS, and the paths between them, register
  copies with no logic among them, took 3,488 hold buffers (4.3% of the
  top's cell area, against 0.6%) and left router markers at a bank's
  pins. One bank's write data registers stand beside several partitions,
  up to 160 um apart, and their gate's subtree clocked them up to 250 ps
  late. These gates were taken out.
* Data isolation was not built: the banks hold their read data between
  reads, so the correction and extraction cones show no toggles there, and
  the breakdown shows no other cone whose inputs toggle while its result is
  unused and which an existing stage register could hold.

Largest contributors that no lever touches, in release 2.0's breakdown
(run 41, record 36): the banks' clock pins in the
cycles they write or read (37.0 mW at 1.125 GHz), the banks' fixed 28 mW,
the partitions' lane domain (22.4 mW over eight: the elastic buffer's
entries, whose inputs toggle with every lane word, the aligner, the decoder
and the descrambler), the top's core clock tree (4.2 mW), the 512-bit write
and read buses' repeaters (1.4 mW) and the top's free-running registers on
the write and read path.

Result (run 59, ``make -k signoff`` from a clean checkout of commit
bfeda10, release 2.3's layout): sign-off's figure is 123.33 mW at
1.125 GHz and 124.29 mW at 1.2 GHz, each partition 4.87 and 4.91 mW. The
1.2 GHz target is met by 1.6 mW (11.2% below 139.95 mW). The 1.125 GHz
target is missed by 0.43 mW (10.3% below 137.42 mW, against the 10.6% it
asks). Release 2.2's layout met it by 0.02 mW (122.88 mW, run 53) but
placed the top at 54.17%, over its band (section `Open items`_). Release
2.3's placement keeps none of the timing-driven placement's own buffers,
which brings the placed utilization to 53.00%, and the repairs then size
flip-flops up in their place, each of which draws more power on every
clock edge. Holding the flip-flops' sizes in the repair after placement
recovered 0.23 mW; holding them in every stage's repair lost setup. The
three attempts are in run record 41. What limits the margin stays: the
gates that the estimate's last 1.3 mW needs (the extraction's stages and
the banks' mask, read and write data registers) cost hold buffers beyond
the area target with the top's tree balanced at SS, and no lever touches
the largest contributors above. The banks' clock gates are aimed 70 ps
early and stand 84.0 ps ahead of the balanced arrival at SS, within the
100 ps that a scheduled offset may take (Clocking, latency and power,
section Clock trees and skew schedule). The static drop on the top's
worst rail is 1.650% (VSS) at 1.125 GHz and 1.648% at 1.2 GHz, and both
levels together 1.809% and 1.807% (1.909%, 1.986%, 2.075% and 2.146% in
release 2.0).

The latency, throughput and every target of both grades are unchanged, and
no stage was added (design review, rows P1 to P8).

Size and floorplan
==================

The plan estimated 19,000 cells a partition and 20,000 of the top's own.
The RTL as built is smaller in the partitions and larger at the top, so this specification
corrects the planned sizes to the placed figures and derives both outlines
from them (Partition floorplan and Top floorplan notes):

================== ============ ===================== ==========================
Level              Planned      Placed (first pass)   Outline
================== ============ ===================== ==========================
``trg_lane``       19,000 cells 10,187 cells,         46.656 x 80.46 um, 54.0%
                                2,026 um2
``bongo_trg`` own  20,000 cells 40,460 cells,         die 526.608 x 87.75 um
                                6,055 um2 and         (6.0:1), 52.2% outside
                                2,247 um2 of banks    the partitions
================== ============ ===================== ==========================

``EB_DEPTH`` is 32, the largest depth allowed, which comes nearest the
planned partition size. The block so holds about 122,000 placed cells
against the 172,000 of the plan, with no function cut or added. Top
utilization counts the top's cells and banks over the core less the
partition footprints.

RTL freeze
----------

The RTL is frozen with the outlines that the utilization targets give:

================== ============================ ============= ===============
Level              Outline                      Area          Utilization
================== ============================ ============= ===============
``trg_lane``       46.656 x 80.46 um            3,753.9 um2   54% of the core
``bongo_trg``      die 526.608 x 87.75 um       46,209.9 um2  52% outside the
                   (6.0:1), eight partitions                  partitions
                   and eight banks
================== ============================ ============= ===============

After the freeze an RTL change needs a reason from a sign-off report, a
design review finding or a failing test, and the change names it.

The RTL of the two speed grades (section `Speed grades`_) is frozen at
commit c6d1179 (release 2.0): the window of 30 core cycles and the
partition's sums held through a lane reset, each with its reason in the
design review (rows G4 and G6). No stage was added; the outlines are
unchanged.

The RTL of release 2.1 (section `Power recovery`_) is frozen at commit
3184772: the clock gates of the banks' macro clocks, the partition's output
registers and the CRC check's hops, fold table and fold, each with its
reason from the power breakdown (record 36) and the design review (rows P1,
P7 and P8). No stage was added; the outlines are unchanged.

The RTL of releases 2.2 and 2.3, the RTL of the current layout, is frozen
at commit dddf704. It changed for five defects, each with a test or check
that fails on the earlier RTL and passes on this one (record 39):

* Node 8 took staging writes and commits during a core reset after an even
  number of commits; it is now busy from its core reset until the reload
  after it, as a lane node is during its lane reset (section `Resets`_;
  case ``reset_core``).
* A seek could start just before the late lane's next mark, after the
  other lanes' marks of the same ordered set had been popped, and time out
  at every ordered set; each seek now starts with a quiet phase of
  ``DESKEW_WINDOW`` cycles in which a mark is popped (section
  `Ordered-set interval`_; ``make bench-deskew``).
* The first flit of a deskew was read two core cycles later than a flit in
  steady traffic, over the latency table and, with the lost synchronizer
  edge, over 34 cycles at 1.2 GHz; the first read of a deskew now comes one
  cycle sooner (``make bench-deskew``).
* A lane reset near a flit's last word could reach the enable of the
  partition's output gate (the sums) and the reset of ``synd_valid`` at
  different core edges, so the top could check a stale share; both now
  follow ``term_valid_q && term_last_q`` alone, and the top's event record
  has no reset, so no reset edge reaches one part of an output and not the
  other (``make check-reset-paths``).
* A ring reset reached a node's request toggle and its staging bits at
  different ring edges, so the destination could load a mix; every node
  now orders its ring reset by three ring registers (stop, clear, down)
  (``make check-reset-paths`` on the synthesized top).

No stage was added to the flit path; the outlines are unchanged.

Placement
---------

The eight partitions stand in lane order, abutted, in orientation R0,
lanes 0 to 3 left of the central region (153.36 um) and 4 to 7 right of it.
A 2.43 um upper band holds the lane port and clock buffers, and a 4.32 um
lower band holds the CRC combine hops under their partitions, repeaters
and the clock trunks. The banks stand in back-to-back MY and R0 pairs
facing 6 um pin channels. The read strobe AND stands at the middle of the
die.

Open items
==========

* The power recovery's target at 1.125 GHz on release 2.3's layout
  (run 59): 123.33 mW against at most 122.9 mW, missed by 0.43 mW, while
  sign-off passes in all four configurations and every own check passes.
  The top's placed utilization is 53.00% (50% to 54%); release 2.2's layout
  met the power target (122.88 mW) and missed the utilization (54.17%).
  Three attempts and the cause are in run record 41.
* The CRC polynomial and initial value, the FEC field polynomial and
  interleave, the DLP byte layout, the ordered-set words and the scrambler
  seeds are this design's choices and must be confirmed against the PCIe
  6.0 base specification before tape-out.
