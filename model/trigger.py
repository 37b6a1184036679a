from dataclasses import dataclass, field

from . import flit as flitlib
from .constants import COUNTER_MAX, FLIT_DLP_BYTE, FLIT_TLP_DWORDS, SKIP_LIMIT

DWORDS_PER_WORD = 16
HEADER_SLOTS = 4
DLLP_SLOT = 4
SEQ_MODULUS = 1024


# CONFIGURATION
@dataclass
class Pattern:
    value: int = 0                  # 96 bits
    mask: int = 0                   # 96 bits, 1 = compare
    enable: bool = False
    kind: int = 0                   # 0 TLP, 1 DLLP

    def hits(self, vector, kind):
        return self.enable and self.kind == kind and ((vector ^ self.value) & self.mask) == 0


@dataclass
class Config:
    patterns: list = field(default_factory=lambda: [Pattern() for _ in range(4)])
    advance: list = field(default_factory=lambda: [0] * 4)
    fire: list = field(default_factory=lambda: [False] * 4)
    timeout: list = field(default_factory=lambda: [0] * 4)


def dllp_vector(data):
    """{DLP bytes 2 to 5, DLP bytes 0 to 1, 48'h0}."""
    dlp = data[FLIT_DLP_BYTE:FLIT_DLP_BYTE + 6]
    value = 0
    for byte in dlp[2:6] + dlp[0:2]:
        value = (value << 8) | byte
    return value << 48


# EVENT RECORD
@dataclass
class Event:
    trigger: bool = False
    flit_fail: bool = False
    corrected: bool = False
    resync: bool = False
    hdr_over: int = 0
    hits: int = 0
    first_slot: int = 0
    trig_count: int = 0
    state: int = 0
    word: int = 0
    seq: int = 0
    flit_count: int = 0
    # not on the bus, for the latency reference of a header that starts in the flit before
    continued: bool = field(default=False, compare=False)
    origin: int = field(default=None, compare=False)

    def strobe(self):
        return self.trigger or self.flit_fail or self.hdr_over != 0 or self.resync

    def encode(self):
        return (int(self.trigger) | (int(self.flit_fail) << 1) | (int(self.corrected) << 2)
                | (int(self.resync) << 3) | ((self.hdr_over & 3) << 4) | ((self.hits & 15) << 6)
                | ((self.first_slot & 7) << 10) | ((self.trig_count & 7) << 13) | ((self.state & 3) << 16)
                | ((self.word & 3) << 18) | ((self.seq & 0x3FF) << 20) | ((self.flit_count & 0x3FFFF) << 30))

    @classmethod
    def decode(cls, value):
        return cls(bool(value & 1), bool(value >> 1 & 1), bool(value >> 2 & 1), bool(value >> 3 & 1),
                   value >> 4 & 3, value >> 6 & 15, value >> 10 & 7, value >> 13 & 7, value >> 16 & 3,
                   value >> 18 & 3, value >> 20 & 0x3FF, value >> 30 & 0x3FFFF)


# TLP PARSER
class Parser:
    """Header boundaries in the DW stream of accepted flits."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.header = []            # DW 0 to DW 2 collected so far
        self.skip = 0               # DWs left of the current TLP after DW 2

    def feed(self, dword):
        """Returns a field vector when this DW is a header's DW 2."""
        if self.skip:
            self.skip -= 1
            return None
        if not self.header:
            if dword >> 24 == 0:
                return None         # NOP
            self.header = [dword]
            return None
        self.header.append(dword)
        if len(self.header) < 3:
            return None
        dw0, dw1, dw2 = self.header
        kind = dw0 >> 24
        ohc = (dw0 >> 16) & 31
        size = 3 + ((kind >> 5) & 1) + bin(ohc & 7).count("1")
        payload = ((dw0 & 0x3FF) or 1024) if kind & 0x40 else 0
        self.skip = size - 3 + payload
        self.header = []
        return (dw0 << 64) | (dw1 << 32) | dw2


# CORE
class Core:
    """Flit acceptance, extraction, matching and the sequencer, per flit word."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.parser = Parser()
        self.state = 0
        self.counter = 0
        self.synced = False
        self.expected = 0
        self.skip_run = 0
        self.resync_pending = False
        self.counts = {"fail": 0, "corr": 0, "hdr_over": 0, "resync": 0, "skip": 0}

    def resync(self, count=True):
        self.state = 0
        self.counter = 0
        self.synced = False
        self.skip_run = 0
        self.resync_pending = True
        if count:
            self.counts["resync"] += 1

    def accept(self, check):
        """Acceptance verdict of a flit that passed: 'accept', 'skip' or 'idle'."""
        kind = flitlib.flit_type_of(check.data)
        seq = flitlib.seq_of(check.data)
        if kind in (flitlib.IDLE, flitlib.RESERVED):
            return "idle"
        if (self.synced and seq == self.expected) or (not self.synced and kind == flitlib.PAYLOAD_START):
            self.synced = True
            self.expected = (seq + 1) % SEQ_MODULUS
            self.skip_run = 0
            if kind == flitlib.PAYLOAD_START:
                self.parser.restart()
            return "accept"
        self.skip_run += 1
        self.counts["skip"] += 1
        if self.skip_run >= SKIP_LIMIT:
            self.synced = False
            self.skip_run = 0
        return "skip"

    def step(self, vector, kind, slot, event):
        hit_mask = 0
        for index, pattern in enumerate(self.config.patterns):
            if pattern.hits(vector, kind):
                hit_mask |= 1 << index
        event.hits |= hit_mask
        if hit_mask & self.config.advance[self.state]:
            if self.config.fire[self.state] or self.state == 3:
                if not event.trigger:
                    event.first_slot = slot
                event.trigger = True
                event.trig_count += 1
                self.state = 0
            else:
                self.state += 1
            self.counter = 0

    def parse(self, check):
        """Field vectors per word. The result is kept on the check, keyed by the parser's state."""
        cache = check.__dict__.setdefault("parsed", {})
        start = (tuple(self.parser.header), self.parser.skip)
        if start not in cache:
            headers = [[] for _ in range(4)]
            for index in range(FLIT_TLP_DWORDS):
                dword = int.from_bytes(bytes(check.data[4 * index:4 * index + 4]), "big")
                vector = self.parser.feed(dword)
                if vector is not None:
                    headers[index // DWORDS_PER_WORD].append(vector)
            cache[start] = (headers, list(self.parser.header), self.parser.skip)
        headers, header, skip = cache[start]
        self.parser.header, self.parser.skip = list(header), skip
        return [list(word) for word in headers]

    def flit(self, check):
        """Events of the four words of one flit (strobed or not)."""
        seq = flitlib.seq_of(check.data)
        verdict = self.accept(check) if check.passed else "fail"
        if verdict == "fail":
            self.counts["fail"] += 1
        if check.corrected:
            self.counts["corr"] += 1
        headers = [[] for _ in range(4)]
        continued = False
        if verdict == "accept":
            continued = bool(self.parser.header)
            headers = self.parse(check)
        events = []
        for word in range(4):
            event = Event(corrected=check.corrected, word=word, seq=seq)
            if self.resync_pending and word == 0:
                event.resync = True
                self.resync_pending = False
            for slot, vector in enumerate(headers[word][:HEADER_SLOTS]):
                self.step(vector, 0, slot, event)
            # a header left open by the flit before completes as slot 0 of word 0
            event.continued = continued and word == 0 and event.trigger and event.first_slot == 0
            event.hdr_over = max(0, len(headers[word]) - HEADER_SLOTS)
            self.counts["hdr_over"] += event.hdr_over
            if word == 3:
                if verdict == "fail":
                    event.flit_fail = True
                else:
                    self.step(dllp_vector(check.data), 1, DLLP_SLOT, event)
                self.counter = min(self.counter + 1, COUNTER_MAX)
                timeout = self.config.timeout[self.state]
                if self.state != 0 and timeout != 0 and self.counter >= timeout:
                    self.state = 0
                    self.counter = 0
            event.state = self.state
            event.flit_count = self.counter
            events.append(event)
        return verdict, events
