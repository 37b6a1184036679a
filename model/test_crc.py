import random

from model import crc, flit, gf
from model.constants import CRC_POLY


def built_flit(seed):
    generator = random.Random(seed)
    dwords = [generator.randrange(1 << 32) for _ in range(59)]
    return flit.build(dwords, flit.PAYLOAD, generator.randrange(1024), (0x10, 0, 0, 5))


def test_inverse_of_x():
    assert crc.multiply(crc.X_INVERSE, 2) == 1
    assert crc.multiply(crc.x_power(-24), crc.x_power(24)) == 1


def test_generator_has_constant_term():
    assert CRC_POLY & 1


def test_transmitted_flit_gives_k0():
    for seed in range(5):
        assert crc.check_value(built_flit(seed)) == crc.K0


def test_crc_bytes_are_most_significant_first():
    data = built_flit(1)
    assert int.from_bytes(bytes(data[242:250]), "big") == crc.transmit_crc(data)


def test_lane_shares_add_up_to_direct_value():
    for seed in range(3):
        data = built_flit(seed)
        data[seed * 17] ^= 0x40
        shares = [crc.lane_share(data, lane) for lane in range(8)]
        assert crc.combine_lane_shares(shares) == crc.check_value(data)


def test_bytes_past_249_are_left_out():
    data = built_flit(4)
    before = crc.check_value(data)
    for index in range(250, 256):
        data[index] ^= 0xFF
    assert crc.check_value(data) == before
    assert crc.combine_lane_shares([crc.lane_share(data, lane) for lane in range(8)]) == before


def test_fold_equals_recomputation_after_correction():
    generator = random.Random(5)
    for _ in range(20):
        sent = built_flit(generator.randrange(100))
        received = list(sent)
        corrections = []
        for codeword in range(3):
            index = gf.byte_index(codeword, generator.randrange(gf.codeword_length(codeword)))
            error = generator.randrange(1, 256)
            received[index] ^= error
            corrections.append((index, error))
        assert crc.fold(crc.check_value(received), corrections) == crc.check_value(sent)


def test_single_bit_error_fails_crc():
    data = built_flit(6)
    data[100] ^= 1
    assert crc.check_value(data) != crc.K0


def test_syndrome_free_triple_error_fails_on_crc_only():
    sent = built_flit(7)
    received = list(sent)
    p1, p2, p3, e1 = 10, 20, 30, 0x33
    a1, a2, a3 = (gf.alpha_power(p) for p in (p1, p2, p3))
    e3 = gf.div(gf.mul(e1, a1 ^ a2), a2 ^ a3)
    e2 = e1 ^ e3
    for position, error in ((p1, e1), (p2, e2), (p3, e3)):
        received[gf.byte_index(0, position)] ^= error
    result = flit.check(received)
    assert not result.corrected and not result.uncorrectable
    assert not result.crc_ok and not result.passed


def test_bytewise_reduction_equals_bitwise():
    generator = random.Random(7)
    for bits in (1, 64, 65, 71, 72, 73, 200, 2000):
        value = generator.getrandbits(bits) | (1 << (bits - 1))
        assert crc.reduce(value) == crc.reduce_bitwise(value)
