import numpy as np
import pytest

from model import receive, transmit
from model.constants import LANES, OS_WORD0, OS_WORD1, SCRAMBLE_SEED


def test_keystreams_agree_between_implementations():
    for lane in range(LANES):
        sent = transmit.scramble_keystream(SCRAMBLE_SEED[lane], 4000)
        received = receive.descramble_keystream(SCRAMBLE_SEED[lane], 4000)
        assert np.array_equal(sent, received)


def test_keystream_starts_with_seed_msb_first():
    key = receive.descramble_keystream(0x400001, 23)
    assert key[0] == 1 and key[22] == 1 and not key[1:22].any()


def test_lanes_have_distinct_keystreams():
    streams = {bytes(transmit.scramble_keystream(seed, 256)) for seed in SCRAMBLE_SEED}
    assert len(streams) == LANES


def test_descramble_of_scramble_is_identity():
    generator = np.random.default_rng(1)
    data = generator.integers(0, 2, 640, dtype=np.uint8)
    key_sent = transmit.keystream(3, 640)
    key_received = receive.descramble_key(3, 640)
    assert np.array_equal((data ^ key_sent) ^ key_received, data)


def test_gray_mapping():
    bits = np.array([0, 0, 1, 0, 1, 1, 0, 1], dtype=np.uint8)
    assert list(transmit.bits_to_levels(bits)) == [0, 1, 2, 3]
    assert np.array_equal(receive.decode_levels(np.array([0, 1, 2, 3]), False, False), bits)


@pytest.mark.parametrize("invert", (False, True))
def test_precoding_round_trip(invert):
    generator = np.random.default_rng(2)
    bits = generator.integers(0, 2, 2 * 320, dtype=np.uint8)
    levels, _ = transmit.precode(transmit.bits_to_levels(bits))
    if invert:
        levels = 3 - levels
    assert np.array_equal(receive.decode_levels(levels, True, invert), bits)


def test_precoder_follows_the_rule():
    levels, last = transmit.precode(np.array([1, 2, 3, 0]))
    assert list(levels) == [1, 1, 2, 2] and last == 2


def sample_wire(flits=40, seed=3):
    generator = np.random.default_rng(seed)
    link = transmit.Link(5)
    wire = transmit.Wire(link, os_interval=8)
    wire.idle(2)
    wire.ordered_set()
    for _ in range(flits):
        link.add(transmit.Tlp(0x40, length=int(generator.integers(1, 20)), dw1=int(generator.integers(0, 1 << 32))))
        wire.payload()
    wire.idle(4)
    return wire, generator


def lane_stream(wire, generator, lane, options):
    stream, positions = transmit.lane_symbols(wire, lane, options, wire.blocks, generator)
    tail = generator.integers(0, 4, (-len(stream)) % 32 + 64)
    return transmit.pack_words(np.concatenate((stream, tail))), positions


def test_os_word0_found_only_at_its_own_offset():
    wire, generator = sample_wire()
    words, positions = lane_stream(wire, generator, 2, transmit.LaneOptions(skew=45))
    bits = receive.decode_levels(receive.unpack_levels(words), False, False)
    found = set(int(position) for position in receive.find_pattern(bits, OS_WORD0))
    expected = {2 * int(positions[item.block]) for item in wire.items if item.kind == "os"}
    assert found == expected


def test_os_words_do_not_overlap_at_other_offsets():
    pair = [OS_WORD0, OS_WORD1]
    for previous in (OS_WORD1, 0, (1 << 64) - 1):
        stream = np.concatenate([receive.pattern_bits(word) for word in [previous] + pair + [OS_WORD0]])
        hits = receive.find_pattern(stream, OS_WORD0)
        assert list(hits) == [64, 192]


@pytest.mark.parametrize("lane, precode, invert, skew", [(0, False, False, 0), (5, True, False, 77),
                                                          (6, False, True, 301), (7, True, True, 530)])
def test_receive_lane_recovers_blocks(lane, precode, invert, skew):
    wire, generator = sample_wire()
    options = transmit.LaneOptions(skew=skew, precode=precode, invert=invert)
    words, positions = lane_stream(wire, generator, lane, options)
    result = receive.receive_lane(words, lane, precode, invert)
    received = {block.position: block for block in result.blocks}
    first_os = next(item for item in wire.items if item.kind == "os")
    checked = 0
    for item in wire.flit_items():
        if item.block < first_os.block:
            continue
        for word, value in enumerate(transmit.lane_words(item.transmission.data, lane)):
            block = received[2 * int(positions[item.block + word])]
            assert block.data == value
            assert block.sof == (word == 0)
            assert block.mark == (word == 0 and item.block - 2 in
                                  [os.block for os in wire.items if os.kind == "os"])
            checked += 1
    assert checked >= 4 * 40


def test_slip_relocks_at_the_next_ordered_set():
    wire, generator = sample_wire(flits=20)
    os_blocks = [item.block for item in wire.items if item.kind == "os"]
    wire.items.insert(next(i for i, item in enumerate(wire.items) if item.block == os_blocks[1]),
                      transmit.WireItem("slip", block=os_blocks[1], lanes=(1,), symbols=11))
    words, _ = lane_stream(wire, generator, 1, transmit.LaneOptions(skew=20))
    result = receive.receive_lane(words, 1)
    assert [kind for _, kind in result.locks] == ["hunt", "relock"]
    assert (result.locks[1][0] - result.locks[0][0]) % 64 == 22
