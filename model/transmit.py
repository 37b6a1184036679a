from collections import deque
from dataclasses import dataclass, field

import numpy as np

from . import flit as flitlib
from .constants import FLIT_TLP_DWORDS, OS_WORD0, OS_WORD1, SCRAMBLE_SEED

SEQ_MODULUS = 1024


# TLPS
@dataclass
class Tlp:
    type: int
    length: int = 0                 # Length[9:0], 0 means 1024 when Type[6] is set
    tc: int = 0
    ohc: int = 0
    ts: int = 0
    attr: int = 0
    dw1: int = 0
    dw2: int = 0
    label: str = ""

    def dw0(self):
        return ((self.type << 24) | ((self.tc & 7) << 21) | ((self.ohc & 31) << 16)
                | ((self.ts & 7) << 13) | ((self.attr & 7) << 10) | (self.length & 0x3FF))

    def header_dwords(self):
        return 3 + ((self.type >> 5) & 1) + bin(self.ohc & 7).count("1")

    def payload_dwords(self):
        if not self.type & 0x40:
            return 0
        return self.length or 1024

    def field_vector(self):
        return (self.dw0() << 64) | (self.dw1 << 32) | self.dw2

    def dwords(self):
        words = [self.dw0(), self.dw1, self.dw2]
        extra = self.header_dwords() - 3
        words += [(0xE0000000 | (index << 8) | (self.dw2 & 0xFF)) for index in range(extra)]
        words += [((self.dw1 + 0x01010101 * (index + 1)) & 0xFFFFFFFF) for index in range(self.payload_dwords())]
        return words

    def __len__(self):
        return self.header_dwords() + self.payload_dwords()


class Nop:
    label = "nop"

    def dwords(self):
        return [0]

    def __len__(self):
        return 1


# FLIT BUILDER
@dataclass
class Transmission:
    data: list                      # bytes as sent, errors included
    flit_type: int
    seq: int
    replay: bool = False
    label: str = ""
    errors: list = field(default_factory=list)
    tlps: list = field(default_factory=list)


class Link:
    """TLP queue, flit packing, sequence numbers and the replay buffer."""

    def __init__(self, seq_start=0, dllp=None):
        self.queue = deque()
        self.carry = []
        self.next_seq = seq_start % SEQ_MODULUS
        self.last_seq = (seq_start - 1) % SEQ_MODULUS
        self.sent = {}
        self.order = []
        self.dllp = dllp or (lambda seq: (0x00, 0x00, (seq >> 8) & 3, seq & 0xFF))
        self.dllp_once = None

    def add(self, *items):
        for item in items:
            self.queue.append(item)

    def nops(self, count):
        for _ in range(count):
            self.queue.append(Nop())

    def busy(self):
        return bool(self.queue or self.carry)

    def payload(self, end_at_boundary=False):
        continuing = bool(self.carry)
        dwords = self.carry[:FLIT_TLP_DWORDS]
        self.carry = self.carry[FLIT_TLP_DWORDS:]
        tlps = []
        while len(dwords) < FLIT_TLP_DWORDS and self.queue and not self.carry:
            item = self.queue[0]
            if end_at_boundary and len(dwords) + len(item) > FLIT_TLP_DWORDS:
                break
            self.queue.popleft()
            words = item.dwords()
            room = FLIT_TLP_DWORDS - len(dwords)
            if isinstance(item, Tlp):
                tlps.append((len(dwords), item))
            dwords += words[:room]
            self.carry = words[room:]
        dwords += [0] * (FLIT_TLP_DWORDS - len(dwords))
        flit_type = flitlib.PAYLOAD if continuing else flitlib.PAYLOAD_START
        seq = self.next_seq
        dllp = self.dllp_once or self.dllp(seq)
        self.dllp_once = None
        data = flitlib.build(dwords, flit_type, seq, dllp)
        self.sent[seq] = (data, flit_type, tlps)
        self.order.append(seq)
        self.last_seq = seq
        self.next_seq = (seq + 1) % SEQ_MODULUS
        return Transmission(list(data), flit_type, seq, tlps=tlps)

    def idle(self, dllp=(0, 0, 0, 0)):
        data = flitlib.build([0] * FLIT_TLP_DWORDS, flitlib.IDLE, self.last_seq, dllp)
        return Transmission(list(data), flitlib.IDLE, self.last_seq)

    def replay_from(self, seq):
        """Go-back-N: every flit from seq to the last one sent."""
        start = self.order.index(seq, max(0, len(self.order) - SEQ_MODULUS))
        flits = []
        for old in self.order[start:]:
            data, flit_type, tlps = self.sent[old]
            flits.append(Transmission(list(data), flit_type, old, replay=True, tlps=tlps))
        return flits


# SCRAMBLER (TRANSMIT SIDE)
def scramble_keystream(seed, bits):
    """Key bits from the output recurrence of x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1."""
    key = [(seed >> (22 - index)) & 1 for index in range(23)]
    for n in range(23, bits):
        key.append(key[n - 23] ^ key[n - 21] ^ key[n - 16] ^ key[n - 8] ^ key[n - 5] ^ key[n - 2])
    return np.array(key[:bits], dtype=np.uint8)


_KEYSTREAMS = {}


def keystream(lane, bits):
    cached = _KEYSTREAMS.get(lane)
    if cached is None or len(cached) < bits:
        cached = scramble_keystream(SCRAMBLE_SEED[lane], max(bits, 2 * (0 if cached is None else len(cached)), 64 * 160))
        _KEYSTREAMS[lane] = cached
    return cached[:bits]


# LANE STRIPING
def lane_words(data, lane):
    """The four 64-bit lane words of one flit."""
    words = []
    for word in range(4):
        value = 0
        for n in range(8):
            value |= data[64 * word + 8 * n + lane] << (8 * n)
        words.append(value)
    return words


def word_bits(value):
    return np.unpackbits(np.frombuffer(value.to_bytes(8, "little"), dtype=np.uint8), bitorder="little")


# SYMBOLS
GRAY = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}


def bits_to_levels(bits):
    """Gray mapping: symbol s carries b1 = bit 2s+1 and b0 = bit 2s."""
    b0 = bits[0::2].astype(np.int64)
    b1 = bits[1::2].astype(np.int64)
    return 2 * b1 + (b1 ^ b0)


def precode(levels, previous=0):
    out = np.zeros(len(levels), dtype=np.int64)
    for index, level in enumerate(levels):
        previous = (int(level) - previous) % 4
        out[index] = previous
    return out, previous


def pack_words(levels):
    """32 levels per 64-bit lane word, symbol 0 in bits [1:0]."""
    if len(levels) % 32:
        raise ValueError("whole words only")
    grouped = np.asarray(levels, dtype=np.uint64).reshape(-1, 32)
    shifts = np.arange(0, 64, 2, dtype=np.uint64)
    return [int(word) for word in np.bitwise_or.reduce(grouped << shifts[None, :], axis=1)]


# WIRE
@dataclass
class WireItem:
    kind: str                       # "flit", "os" or "slip"
    transmission: Transmission = None
    block: int = 0                  # first block index in the common block stream
    lanes: tuple = ()               # slip: lanes that get extra symbols
    symbols: int = 0


class Wire:
    """Common block stream of all lanes: flits, ordered sets and per-lane slips."""

    def __init__(self, link, os_interval=32):
        self.link = link
        self.items = []
        self.blocks = 0
        self.os_interval = os_interval
        self.since_os = None
        self.straddle_os = False
        self.pending_slip = None

    def ordered_set(self):
        if self.pending_slip:
            lanes, symbols = self.pending_slip
            self.items.append(WireItem("slip", block=self.blocks, lanes=lanes, symbols=symbols))
            self.pending_slip = None
        self.items.append(WireItem("os", block=self.blocks))
        self.blocks += 2
        self.since_os = 0

    def slip(self, lanes, symbols):
        """Extra symbols on some lanes just before the next ordered set."""
        self.pending_slip = (tuple(lanes), symbols)

    def _before_flit(self, starts_tlp):
        if self.since_os is not None and self.since_os >= self.os_interval:
            if starts_tlp or self.straddle_os:
                self.ordered_set()

    def _put(self, transmission):
        self.items.append(WireItem("flit", transmission, block=self.blocks))
        self.blocks += 4
        if self.since_os is not None:
            self.since_os += 1
        return transmission

    def _last_before_os(self):
        return (self.since_os is not None and self.since_os + 1 >= self.os_interval
                and not self.straddle_os)

    def idle(self, count=1, dllp=(0, 0, 0, 0)):
        for _ in range(count):
            self._before_flit(not self.link.carry)
            self._put(self.link.idle(dllp))

    def payload(self, count=1, errors=None, label=""):
        sent = []
        for _ in range(count):
            self._before_flit(not self.link.carry)
            transmission = self.link.payload(end_at_boundary=self._last_before_os())
            transmission.label = label
            if errors:
                transmission.errors = list(errors)
                for index, value in errors:
                    transmission.data[index] ^= value
            sent.append(self._put(transmission))
        return sent

    def drain(self, label=""):
        """Payload flits until the queue is empty and no TLP is open."""
        sent = []
        while self.link.busy():
            sent += self.payload(label=label)
        return sent

    def replay(self, seq, label="replay"):
        sent = []
        for transmission in self.link.replay_from(seq):
            self._before_flit(transmission.flit_type != flitlib.PAYLOAD)
            transmission.label = label
            sent.append(self._put(transmission))
        return sent

    def flit_items(self):
        return [item for item in self.items if item.kind == "flit"]


@dataclass
class LaneOptions:
    skew: int = 0                   # symbols before block 0
    precode: bool = False
    invert: bool = False
    scramble: bool = True


def lane_symbols(wire, lane, options, total_blocks, filler):
    """Levels on one lane's pins and the symbol position of every block."""
    levels = [filler.integers(0, 4, options.skew)]
    block_position = np.zeros(total_blocks + 1, dtype=np.int64)
    position = options.skew
    key_offset = 0
    items = sorted(wire.items, key=lambda item: (item.block, item.kind != "slip"))
    next_block = 0

    def emit_block(value, scrambled):
        nonlocal position, key_offset
        bits = word_bits(value)
        if scrambled:
            bits = bits ^ keystream(lane, key_offset + 64)[key_offset:key_offset + 64]
            key_offset += 64
        levels.append(bits_to_levels(bits))
        position += 32

    for item in items:
        if item.kind == "slip":
            if lane in item.lanes:
                levels.append(filler.integers(0, 4, item.symbols))
                position += item.symbols
            continue
        if item.kind == "os":
            block_position[item.block] = position
            emit_block(OS_WORD0, False)
            block_position[item.block + 1] = position
            emit_block(OS_WORD1, False)
            key_offset = 0
            next_block = item.block + 2
            continue
        for word, value in enumerate(lane_words(item.transmission.data, lane)):
            block_position[item.block + word] = position
            emit_block(value, options.scramble)
        next_block = item.block + 4
    block_position[next_block] = position
    stream = np.concatenate(levels)
    if options.precode:
        stream, _ = precode(stream)
    if options.invert:
        stream = 3 - stream
    return stream, block_position
