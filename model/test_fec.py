import random

import pytest

from model import flit, gf


def random_flit(seed):
    generator = random.Random(seed)
    dwords = [generator.randrange(1 << 32) for _ in range(59)]
    return flit.build(dwords, flit.PAYLOAD_START, generator.randrange(1024), (1, 2, 3, 4))


def test_field_known_values():
    assert gf.mul(0x80, 2) == 0x1D
    assert gf.alpha_power(8) == 0x1D
    assert gf.alpha_power(255) == 1
    for value in range(1, 256):
        assert gf.mul(value, gf.div(1, value)) == 1


def test_encoded_flit_has_zero_syndromes():
    s0, s1 = gf.syndromes(random_flit(1))
    assert s0 == [0, 0, 0] and s1 == [0, 0, 0]


def test_codeword_geometry():
    assert [gf.codeword_length(c) for c in range(3)] == [86, 85, 85]
    checks = sorted(gf.byte_index(c, p) for c in range(3) for p in gf.check_positions(c))
    assert checks == list(range(250, 256))


@pytest.mark.parametrize("codeword", range(3))
def test_single_error_corrected_at_every_position(codeword):
    sent = random_flit(2 + codeword)
    for position in range(gf.codeword_length(codeword)):
        index = gf.byte_index(codeword, position)
        error = 1 + (position * 37 + codeword) % 255
        received = list(sent)
        received[index] ^= error
        result = flit.check(received)
        assert result.passed and result.corrected
        assert result.corrections == [(index, error)]
        assert result.data == sent


def test_one_error_in_each_codeword():
    sent = random_flit(7)
    received = list(sent)
    for index, error in ((3, 0x11), (100, 0x22), (254, 0x33)):
        received[index] ^= error
    result = flit.check(received)
    assert result.passed and len(result.corrections) == 3 and result.data == sent


def test_double_error_with_equal_values_is_uncorrectable():
    sent = random_flit(8)
    received = list(sent)
    received[0] ^= 0x5A
    received[3] ^= 0x5A
    result = flit.check(received)
    assert result.uncorrectable and not result.passed


def test_location_beyond_codeword_is_uncorrectable():
    sent = random_flit(9)
    found = 0
    for first in range(0, 40):
        for error in (1, 2, 0x80):
            received = list(sent)
            received[3 * first + 1] ^= error
            received[3 * (first + 1) + 1] ^= 0x07
            s0, s1 = gf.syndromes(received)
            verdict, _, _ = gf.locate(s0[1], s1[1], 1)
            if s0[1] and s1[1] and gf.LOG[gf.div(s1[1], s0[1])] >= 85:
                assert verdict == "uncorrectable"
                assert not flit.check(received).passed
                found += 1
    assert found


def test_lane_share_matches_direct_syndromes():
    received = random_flit(10)
    generator = random.Random(3)
    for _ in range(5):
        received[generator.randrange(256)] ^= generator.randrange(1, 256)
    shares = [gf.lane_share(received, lane) for lane in range(8)]
    assert gf.combine_lane_shares(shares) == gf.syndromes(received)
