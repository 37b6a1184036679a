from .constants import LANES, RING_NODE_BROADCAST, RING_NODE_TOP
from .trigger import Config, Pattern

# LANE NODE
LANE_CTRL = 0x00
LANE_COMMIT = 0x01
LANE_STATUS = 0x02
LANE_ID = 0x03
LANE_CTRL_RESET = 0x02
LANE_CTRL_BITS = 0x07

# TOP NODE
PATTERN_STRIDE = 0x20
PATTERN_MASK_OFFSET = 12
PATTERN_CTRL_OFFSET = 24
SEQ_BASE = 0x80
TOP_COMMIT = 0x90
TOP_STATUS = 0x91
LANE_READY = 0x92
COUNTERS = {"fail": 0x94, "corr": 0x96, "hdr_over": 0x98, "resync": 0x9A, "skip": 0x9C}

STATUS_BUSY = 0x01
STATUS_DROPPED = 0x02
STATUS_ALIGNED = 0x04
STATUS_RUNNING = 0x04

# Node order along the ring, from the host
RING_ORDER = [0, 1, 2, 3, RING_NODE_TOP, 4, 5, 6, 7]


def pattern_address(pattern, offset):
    return PATTERN_STRIDE * pattern + offset


def top_register_bits(address):
    """Writable bits of a top staging register, None if not a staging register."""
    if address < 4 * PATTERN_STRIDE:
        offset = address % PATTERN_STRIDE
        if offset < PATTERN_CTRL_OFFSET:
            return 0xFF
        if offset == PATTERN_CTRL_OFFSET:
            return 0x03
        return None
    if SEQ_BASE <= address < SEQ_BASE + 16:
        return (0x0F, 0x01, 0xFF, 0xFF)[(address - SEQ_BASE) % 4]
    return None


def top_takes(address):
    """A write that node 8 drops while busy: a staging register or COMMIT."""
    return top_register_bits(address) is not None or address == TOP_COMMIT


class RingModel:
    """Staging registers of all nine nodes as the ring host sees them."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.lane_ctrl = [LANE_CTRL_RESET] * LANES
        self.top = {}
        self.top_dropped = False        # write_dropped of node 8

    def write(self, node, address, data, dropped=False, top_held=False):
        """A write as the nodes take it. dropped: every addressed node is busy. top_held: node 8 holds for the reload
        after a core reset. Node 8 drops a staging write or a commit while busy and sets write_dropped, and a write of
        STATUS with bit 1 clears the flag whether busy or not."""
        nodes = list(range(LANES)) + [RING_NODE_TOP] if node == RING_NODE_BROADCAST else [node]
        for target in nodes:
            if target == RING_NODE_TOP:
                bits = top_register_bits(address)
                if dropped or top_held:
                    if top_takes(address):
                        self.top_dropped = True
                elif bits is not None:
                    self.top[address] = data & bits
                if address == TOP_STATUS and data & STATUS_DROPPED:
                    self.top_dropped = False
            elif address == LANE_CTRL and not dropped:
                self.lane_ctrl[target] = data & LANE_CTRL_BITS

    def read(self, node, address):
        if node == RING_NODE_TOP:
            if top_register_bits(address) is not None:
                return self.top.get(address, 0)
            return 0
        if address == LANE_CTRL:
            return self.lane_ctrl[node]
        if address == LANE_ID:
            return node
        return 0

    def config(self):
        """Core-domain configuration that a commit of node 8 loads."""
        config = Config()
        for index in range(4):
            value = mask = 0
            for n in range(12):
                value = (value << 8) | self.top.get(pattern_address(index, n), 0)
                mask = (mask << 8) | self.top.get(pattern_address(index, PATTERN_MASK_OFFSET + n), 0)
            control = self.top.get(pattern_address(index, PATTERN_CTRL_OFFSET), 0)
            config.patterns[index] = Pattern(value, mask, bool(control & 1), (control >> 1) & 1)
        for state in range(4):
            base = SEQ_BASE + 4 * state
            config.advance[state] = self.top.get(base, 0)
            config.fire[state] = bool(self.top.get(base + 1, 0) & 1)
            config.timeout[state] = (self.top.get(base + 2, 0) << 8) | self.top.get(base + 3, 0)
        return config

    def pattern_writes(self, index, value, mask, enable=True, kind=0):
        """Frames that set one pattern, skipping bytes already at their value."""
        writes = []
        for n in range(12):
            for offset, vector in ((n, value), (PATTERN_MASK_OFFSET + n, mask)):
                byte = (vector >> (88 - 8 * n)) & 0xFF
                address = pattern_address(index, offset)
                if self.top.get(address, 0) != byte:
                    writes.append((RING_NODE_TOP, address, byte))
        control = int(enable) | (kind << 1)
        writes.append((RING_NODE_TOP, pattern_address(index, PATTERN_CTRL_OFFSET), control))
        return writes

    def sequence_writes(self, state, advance=0, fire=False, timeout=0):
        base = SEQ_BASE + 4 * state
        wanted = [(base, advance), (base + 1, int(fire)), (base + 2, timeout >> 8), (base + 3, timeout & 0xFF)]
        return [(RING_NODE_TOP, address, data) for address, data in wanted if self.top.get(address, 0) != data]
