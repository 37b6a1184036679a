from .constants import GF_POLY, FLIT_BYTES

# FIELD TABLES
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("GF(2^8) division by zero")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def alpha_power(power):
    return EXP[power % 255]


# CODEWORD GEOMETRY
CODEWORDS = 3


def codeword_length(codeword):
    return len(range(codeword, FLIT_BYTES, CODEWORDS))


def byte_index(codeword, position):
    return CODEWORDS * position + codeword


def check_positions(codeword):
    last = codeword_length(codeword) - 1
    return last - 1, last


# SYNDROMES
def syndromes(flit):
    s0 = [0] * CODEWORDS
    s1 = [0] * CODEWORDS
    for index, value in enumerate(flit):
        codeword, position = index % CODEWORDS, index // CODEWORDS
        s0[codeword] ^= value
        s1[codeword] ^= mul(value, alpha_power(position))
    return s0, s1


def encode(flit):
    """Return a copy of the flit with the six check bytes set."""
    data = list(flit)
    for codeword in range(CODEWORDS):
        low, high = check_positions(codeword)
        for position in (low, high):
            data[byte_index(codeword, position)] = 0
        s0 = s1 = 0
        for position in range(codeword_length(codeword)):
            value = data[byte_index(codeword, position)]
            s0 ^= value
            s1 ^= mul(value, alpha_power(position))
        # a + b = s0 and a.alpha^low + b.alpha^high = s1
        b = div(s1 ^ mul(s0, alpha_power(low)), alpha_power(low) ^ alpha_power(high))
        a = s0 ^ b
        data[byte_index(codeword, low)] = a
        data[byte_index(codeword, high)] = b
    return data


def locate(s0, s1, codeword):
    """Return ('none'|'corrected'|'uncorrectable', byte index or None, value)."""
    if s0 == 0 and s1 == 0:
        return "none", None, 0
    if s0 == 0 or s1 == 0:
        return "uncorrectable", None, 0
    position = LOG[div(s1, s0)]
    if position >= codeword_length(codeword):
        return "uncorrectable", None, 0
    return "corrected", byte_index(codeword, position), s0


# LANE SHARE
def lane_share(flit, lane):
    """T0 and T1 per residue r of j = 3m + r, as a lane accumulates them."""
    t0 = [0] * 3
    t1 = [0] * 3
    for j in range(32):
        m, r = divmod(j, 3)
        value = flit[8 * j + lane]
        t0[r] ^= value
        t1[r] ^= mul(value, alpha_power(8 * m))
    return t0, t1


def combine_lane_shares(shares):
    """Codeword syndromes from the eight lane shares, with the top's lane factors."""
    s0 = [0] * CODEWORDS
    s1 = [0] * CODEWORDS
    for lane, (t0, t1) in enumerate(shares):
        for r in range(3):
            codeword = (2 * r + lane) % 3
            s0[codeword] ^= t0[r]
            s1[codeword] ^= mul(t1[r], alpha_power((8 * r + lane) // 3))
    return s0, s1
