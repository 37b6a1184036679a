from .constants import CRC_POLY, CRC_INIT, FLIT_CRC_BYTE, FLIT_ECC_BYTE, LANES

GENERATOR = (1 << 64) | CRC_POLY
DEGREE = 64


def reduce_bitwise(value):
    """Polynomial value mod G (bit n is the coefficient of x^n)."""
    while value.bit_length() > DEGREE:
        value ^= GENERATOR << (value.bit_length() - 1 - DEGREE)
    return value


# x^(64+n) mod G for the eight bits above the degree, so that reduce takes a byte a step
BYTE_TABLE = [reduce_bitwise(byte << DEGREE) for byte in range(256)]


def reduce(value):
    """Same result as reduce_bitwise, eight bits at a time."""
    length = value.bit_length()
    while length > DEGREE:
        shift = max(length - DEGREE - 8, 0)
        top = value >> (DEGREE + shift)
        value ^= (top << (DEGREE + shift)) ^ (BYTE_TABLE[top] << shift)
        length = value.bit_length()
    return value


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return reduce(product)


def x_power(power):
    """x^power mod G, negative powers through the inverse of x."""
    if power >= 0:
        return reduce(1 << power)
    return power_mod(X_INVERSE, -power)


def power_mod(base, exponent):
    result = 1
    while exponent:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


# G has a constant term, so x^-1 = (G - 1) / x
X_INVERSE = GENERATOR >> 1


def bytes_polynomial(data):
    value = 0
    for byte in data:
        value = (value << 8) | byte
    return value


def transmit_crc(flit):
    """CRC = (I x^(8*242) + M(x)) x^64 mod G over bytes 0 to 241."""
    message = bytes_polynomial(flit[:FLIT_CRC_BYTE])
    return reduce(((CRC_INIT << (8 * FLIT_CRC_BYTE)) ^ message) << 64)


def check_value(flit):
    """V over bytes 0 to 249."""
    return reduce(bytes_polynomial(flit[:FLIT_ECC_BYTE]))


K0 = reduce(CRC_INIT << (8 * FLIT_ECC_BYTE))


def lane_share(flit, lane):
    """L = sum of B[8j+i] x^(64(31-j)) mod G, one word per step."""
    share = 0
    for word in range(4):
        terms = 0
        for n in range(8):
            j = 8 * word + n
            index = 8 * j + lane
            if index < FLIT_ECC_BYTE:
                terms ^= flit[index] << (64 * (7 - n))
        share = reduce(multiply(share, x_power(512)) ^ terms)
    return share


def combine_lane_shares(shares):
    value = 0
    for lane in range(LANES):
        value ^= multiply(shares[lane], x_power(8 * (1 - lane)))
    return value


def fold(value, corrections):
    """Add the effect of located corrections (byte index, error value) to V."""
    for index, error in corrections:
        if index < FLIT_ECC_BYTE:
            value ^= multiply(error, x_power(8 * (FLIT_ECC_BYTE - 1 - index)))
    return value
