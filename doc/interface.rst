=======================
Bongo-TRG interface
=======================

This is what the block shows at its ports and in its registers. The
functions behind them are in the Bongo-TRG specification. All resets are
active low and asynchronous. A clock domain is named by its clock.

Top ports (``bongo_trg``)
=========================

============================== ===== ========== ==========================================
Port                           Dir   Domain     Description
============================== ===== ========== ==========================================
``lane<i>_clk`` (i = 0 to 7)   in    lane i     forwarded lane clock, 1.0 GHz
``lane<i>_rst_n``              in    async      lane i reset
``lane<i>_sym[63:0]``          in    lane i     32 PAM4 symbols, symbol 0 in ``[1:0]``
``core_clk``                   in    core       1.125 GHz
``core_rst_n``                 in    async      core reset
``trig_event[47:0]``           out   core       event record, valid with the strobe
``trig_strobe``                out   core       one cycle per event
``ring_clk``                   in    ring       250 MHz
``ring_rst_n``                 in    async      ring reset
``ring_in_data[7:0]``          in    ring       ring byte from the host
``ring_in_frame``              in    ring       frame flag
``ring_out_data[7:0]``         out   ring       ring byte back to the host
``ring_out_frame``             out   ring       frame flag
``scan_en``                    in    --         shift enable, 0 in functional mode
``scan_in[99:0]``              in    --         chains 0 to 16: top core; 17 to 19: top ring; 20 + 10i to 29 + 10i: lane i
``scan_out[99:0]``             out   --         chain outputs
============================== ===== ========== ==========================================

Partition ports (``trg_lane``)
==============================

======================== ===== ======== ================================================
Port                     Dir   Domain   Description
======================== ===== ======== ================================================
``lane_clk``             in    lane     lane clock
``lane_rst_n``           in    async    lane reset
``lane_sym[63:0]``       in    lane     symbols
``core_clk``             in    core     core clock
``core_rst_n``           in    async    core reset
``lane_index[2:0]``      in    static   lane number, tied at the top
``flit_valid``           out   core     a word was read (one cycle after ``dsk_read``)
``flit_sof``             out   core     the word is word 0 of a flit
``flit_data[63:0]``      out   core     the lane's flit word
``synd_valid``           out   core     partial sums of the flit whose word 3 was just read
``synd_s0[23:0]``        out   core     ``T0`` per codeword, byte ``c`` = codeword ``c``
``synd_s1[23:0]``        out   core     ``T1`` per codeword, before the lane factor
``crc_rem[63:0]``        out   core     lane CRC share ``L``
``dsk_readable``         out   core     buffer holds a word (registered)
``dsk_mark``             out   core     head word carries ``mark`` (registered)
``dsk_read``             in    core     pop in RUN mode
``dsk_mode[1:0]``        in    core     RUN 0, FLUSH 1, SEEK 2
``stat_ready``           out   core     aligned, out of both resets, no overflow
``stat_aligned``         out   core     aligner locked
``stat_overflow``        out   core     a word was dropped since the last FLUSH
``ring_clk``             in    ring     ring clock
``ring_in_data[7:0]``    in    ring     from the previous node
``ring_in_frame``        in    ring     from the previous node
``ring_in_rst_n``        in    ring     reset from the previous node
``ring_out_data[7:0]``   out   ring     to the next node
``ring_out_frame``       out   ring     to the next node
``ring_out_rst_n``       out   ring     synchronized reset to the next node
``scan_en``              in    --       shift enable
``scan_in[9:0]``         in    --       chains 0 to 6 lane, 7 and 8 core, 9 ring
``scan_out[9:0]``        out   --       chain outputs
======================== ===== ======== ================================================

Every core-domain output of the partition is driven by a register. Every
core-domain input of the partition is registered at the pin, with two
exceptions. ``dsk_read`` is used in the same cycle (the read strobe loop).
``dsk_mode`` is registered at the pin and also gates the next value of the
mark flag in the same cycle, through one gate, within its 600 ps input
budget.

Event bus
=========

See the specification's event table. The strobe is low from the first core
edge after ``core_rst_n`` falls, and for four cycles after the release. The
record takes no reset, so an event launched before that edge keeps its
whole record.

Ring registers
==============

Bits that a register's row does not name read 0, and writes to them are
ignored (``LANE_CTRL[7:3]``, ``PAT<p>_CTRL[7:2]``, ``SEQ<s>_ADVANCE[7:4]``,
``SEQ<s>_FIRE[7:1]``).

Lane node (node = ``lane_index``)
---------------------------------

======= =============== ====== ======= ==========================================
Address Name            Access Reset   Bits
======= =============== ====== ======= ==========================================
0x00    LANE_CTRL       rw     0x02    [0] precode, [1] descramble, [2] invert
0x01    COMMIT          w      --      any write commits the staging registers
0x02    STATUS          r/w1c  0x00    [0] busy, [1] write_dropped (write 1 to
                                       clear), [2] aligned
0x03    LANE_ID         r      --      [2:0] ``lane_index``
======= =============== ====== ======= ==========================================

COMMIT and the addresses 0x04 to 0xFF read 0. Writes to LANE_ID and to 0x04
to 0xFF are ignored, also while the node is busy, and leave
``write_dropped`` clear. No read has a side effect.

Top node (node 8)
-----------------

Pattern ``p`` (0 to 3) lies at ``0x20 x p`` (0x00, 0x20, 0x40, 0x60). Byte
``n`` of a vector is ``fv[95-8n:88-8n]``.

================== =================== ====== ===== ==================================
Address            Name                Access Reset Bits
================== =================== ====== ===== ==================================
0x20 x p + n       PAT<p>_VALUE[n]     rw     0x00  value byte n (n = 0 to 11)
0x20 x p + 12 + n  PAT<p>_MASK[n]      rw     0x00  mask byte n, 1 = compare
0x20 x p + 24      PAT<p>_CTRL         rw     0x00  [0] enable, [1] kind (1 = DLLP)
0x80 + 4s          SEQ<s>_ADVANCE      rw     0x00  [3:0] patterns that advance state s
0x81 + 4s          SEQ<s>_FIRE         rw     0x00  [0] advancing from s raises a trigger
0x82 + 4s          SEQ<s>_TIMEOUT_HI   rw     0x00  timeout[15:8], in flits
0x83 + 4s          SEQ<s>_TIMEOUT_LO   rw     0x00  timeout[7:0]
0x90               COMMIT              w      --    any write commits the staging registers
0x91               STATUS              r/w1c  0x00  [0] busy, [1] write_dropped, [2] running
0x92               LANE_READY          r      --    [i] ``stat_ready`` of lane i
0x94, 0x95         CNT_FAIL            r      0     flits failing FEC or CRC, high byte first
0x96, 0x97         CNT_CORR            r      0     flits with a corrected byte,
                                                    failed flits included
0x98, 0x99         CNT_HDR_OVER        r      0     headers beyond the fourth of a word
0x9A, 0x9B         CNT_RESYNC          r      0     deskew restarts
0x9C, 0x9D         CNT_SKIP            r      0     good payload flits skipped
================== =================== ====== ===== ==================================

Reads of other addresses return 0 and writes to them are ignored. Counters
are 16 bits, wrap, clear on a core reset and cross to the ring domain in Gray
code, so each byte is coherent. The two bytes of one counter are read at
different times: read high, low and high again to get a consistent value.

Where requests meet
===================

================================== ===============================================
Case                               Outcome
================================== ===============================================
Staging write while busy           dropped, ``write_dropped`` set
Commit while busy                  dropped, ``write_dropped`` set
Staging write or commit while the  dropped, ``write_dropped`` set; the node is
destination is in reset            busy until the reload after the release, with
                                   the bounds of the Bongo-TRG specification,
                                   section Configuration ring, and a commit
                                   taken before the hold is answered by that
                                   reload
Commit against a flit in flight    node 8 loads between flits, so a match sees
                                   either the old or the new set, never a mix
Ring reset against a flit in       node 8 loads the reset values only once every
flight                             staging register holds them, so a match sees
                                   either the old or the new set, never a mix
Lane options against traffic       loaded at once while unaligned, else at the
                                   next ordered set; a change of precoding or
                                   polarity on a running lane can cost a
                                   realignment
Bank slot written and read         a slot is read only after its word 3 is
                                   written and located; never in the same cycle
Lane reset against traffic         see the specification's reset table
Headers beyond the fourth          counted and flagged, never matched
Several hits in one word           one sequencer step per header, in link order
Event conditions in one word       one event carries all of them
================================== ===============================================
