import bisect
from dataclasses import dataclass

import numpy as np

from .constants import OS_TIMEOUT, OS_WORD0, SCRAMBLE_SEED


# DESCRAMBLER (RECEIVE SIDE)
def descramble_keystream(seed, bits):
    """Key bits S[22] of the state register, one step per flit bit."""
    state = seed & 0x7FFFFF
    key = []
    for _ in range(bits):
        key.append((state >> 22) & 1)
        feedback = ((state >> 22) ^ (state >> 20) ^ (state >> 15) ^ (state >> 7) ^ (state >> 4) ^ (state >> 1)) & 1
        state = ((state << 1) & 0x7FFFFF) | feedback
    return np.array(key, dtype=np.uint8)


_KEYS = {}


def descramble_key(lane, bits):
    cached = _KEYS.get(lane)
    if cached is None or len(cached) < bits:
        cached = descramble_keystream(SCRAMBLE_SEED[lane], max(bits, 2 * (0 if cached is None else len(cached)), 64 * 160))
        _KEYS[lane] = cached
    return cached[:bits]


# SYMBOLS TO BITS
def unpack_levels(words):
    packed = np.array(words, dtype=np.uint64)
    shifts = np.arange(0, 64, 2, dtype=np.uint64)
    return ((packed[:, None] >> shifts[None, :]) & np.uint64(3)).astype(np.int64).reshape(-1)


def decode_levels(levels, precode, invert, restart_symbols=()):
    """Polarity, precoding removal and Gray demapping to the bit stream."""
    values = 3 - levels if invert else levels.copy()
    if precode:
        previous = np.concatenate(([0], values[:-1]))
        for symbol in restart_symbols:
            if 0 <= symbol < len(previous):
                previous[symbol] = 0
        values = (values + previous) % 4
    b1 = values >> 1
    b0 = b1 ^ (values & 1)
    bits = np.zeros(2 * len(values), dtype=np.uint8)
    bits[0::2] = b0
    bits[1::2] = b1
    return bits


def block_value(bits, position):
    return int.from_bytes(np.packbits(bits[position:position + 64], bitorder="little").tobytes(), "little")


def pattern_bits(word):
    return np.array([(word >> bit) & 1 for bit in range(64)], dtype=np.uint8)


def find_pattern(bits, word):
    """Even bit positions (symbol offsets) where the 64-bit word starts."""
    pattern = pattern_bits(word)
    count = len(bits) - 63
    if count <= 0:
        return np.zeros(0, dtype=np.int64)
    windows = np.lib.stride_tricks.sliding_window_view(bits, 64)
    hits = np.nonzero(np.all(windows == pattern, axis=1))[0]
    return hits[hits % 2 == 0]


@dataclass
class Block:
    position: int                   # bit position of the block's first bit in the lane stream
    data: int                       # descrambled
    mark: bool
    sof: bool


@dataclass
class LaneResult:
    blocks: list
    locks: list                     # (bit position, "hunt" or "relock")
    ordered_sets: list              # bit positions of OS_WORD0 blocks taken


def receive_lane(words, lane, precode=False, invert=False, descramble=True, resets=()):
    """Blocks that the lane writes to its buffer. resets: (first word, first word after release)."""
    levels = unpack_levels(words)
    restarts = [32 * release for _, release in resets]
    bits = decode_levels(levels, precode, invert, restarts)
    occurrences = [int(q) for q in find_pattern(bits, OS_WORD0)]
    dead = [(64 * start, 64 * release) for start, release in resets]

    def in_reset(position):
        return any(start <= position + 63 and position < release + 64 for start, release in dead)

    blocks, locks, ordered_sets = [], [], []
    grid = None
    position = 0
    phase = None                    # blocks since the flit start marker, None outside flits
    since_os = 0
    key_offset = 0
    while True:
        if grid is None:
            candidates = [int(q) for q in occurrences if q >= position and not in_reset(q)]
            if not candidates:
                break
            grid = candidates[0]
            position = grid
            locks.append((grid, "hunt"))
        if position + 64 > len(bits):
            break
        if in_reset(position):
            grid, phase = None, None
            position = max(release for start, release in dead if start <= position + 63 and position < release + 64) + 64
            continue
        nearby = occurrences[bisect.bisect_right(occurrences, position - 64):
                             bisect.bisect_left(occurrences, position + 64)]
        elsewhere = [int(q) for q in nearby if q != position and (q - grid) % 64 and not in_reset(q)]
        if elsewhere and block_value(bits, position) != OS_WORD0:
            grid = position = elsewhere[0]
            locks.append((grid, "relock"))
            phase = None
        value = block_value(bits, position)
        if value == OS_WORD0:
            ordered_sets.append(position)
            position += 128
            phase = 0
            since_os = 0
            key_offset = 0
            continue
        since_os += 1
        if since_os >= OS_TIMEOUT:
            grid, phase = None, None
            position += 64
            continue
        if phase is not None:
            if descramble:
                value ^= block_value(descramble_key(lane, key_offset + 64), key_offset)
            key_offset += 64
            blocks.append(Block(position, value, phase == 0, phase % 4 == 0))
            phase += 1
        position += 64
    return LaneResult(blocks, locks, ordered_sets)
