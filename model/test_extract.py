from model import flit, ring
from model.transmit import Link, Tlp
from model.trigger import Config, Core, Event, Parser, Pattern, dllp_vector

TYPE_MASK = 0xFF << 88


def type_pattern(kind, dllp=False):
    return Pattern(kind << 88, TYPE_MASK, True, int(dllp))


def feed(parser, dwords):
    return [index for index, dword in enumerate(dwords) if parser.feed(dword) is not None]


def test_parser_header_sizes_and_payloads():
    stream = []
    stream += [0x00000000]                                  # NOP
    stream += [0x03000000, 1, 2]                            # 3 DW, no data
    stream += [0x20000000, 1, 2, 3]                         # 4 DW
    stream += [0x40000002, 1, 2, 9, 9]                      # 3 DW and 2 DW of data
    stream += [0x03050000, 1, 2, 7, 7]                      # OHC[2:0] = 101 adds 2 DW
    stream += [0x60000000, 1, 2, 3] + [5] * 1024            # Length 0 is 1024 DW
    stream += [0x0A000000, 1, 2]
    assert feed(Parser(), stream) == [3, 6, 10, 15, 20, 18 + 4 + 1024 + 2]


def test_nop_between_tlps_is_skipped():
    assert feed(Parser(), [0, 0, 0x03000000, 0, 0, 0, 0x03000000, 1, 2]) == [4, 8]


def payload_flit(dwords, seq, flit_type=flit.PAYLOAD_START):
    dwords = dwords + [0] * (59 - len(dwords))
    return flit.check(flit.build(dwords, flit_type, seq))


def core_with(*patterns, advance=(1, 0, 0, 0), fire=(True, False, False, False)):
    config = Config()
    for index, pattern in enumerate(patterns):
        config.patterns[index] = pattern
    config.advance = list(advance)
    config.fire = list(fire)
    core = Core(config)
    core.resync(count=False)
    return core


def strobed(events):
    return [event for event in events if event.strobe()]


def test_header_belongs_to_the_word_of_its_dw2():
    core = core_with(type_pattern(0x03))
    dwords = [0] * 14 + [0x03000000, 1, 2]               # DW 2 is DW 16, word 1
    verdict, events = core.flit(payload_flit(dwords, 0))
    assert verdict == "accept"
    assert [event.word for event in strobed(events)] == [0, 1]
    assert events[1].trigger and events[1].first_slot == 0 and events[0].resync


def test_type_1_flit_skipped_until_type_2_after_resync():
    core = core_with(type_pattern(0x03))
    verdict, events = core.flit(payload_flit([0x03000000, 1, 2], 7, flit.PAYLOAD))
    assert verdict == "skip" and not any(event.trigger for event in events)
    verdict, events = core.flit(payload_flit([0x03000000, 1, 2], 9))
    assert verdict == "accept" and events[0].trigger
    assert core.counts["skip"] == 1


def test_failed_flit_then_replay_resumes_the_parse():
    core = core_with(type_pattern(0x4A))
    link = Link(20)
    link.add(Tlp(0x40, length=50))
    link.nops(4)
    link.add(Tlp(0x4A, length=1, dw2=0x1234))          # DW 0 at DW 58, DW 2 in the next flit
    link.add(Tlp(0x40, length=100))
    sent = [link.payload() for _ in range(4)]
    assert sent[1].flit_type == flit.PAYLOAD
    assert core.flit(flit.check(sent[0].data))[0] == "accept"
    broken = list(sent[1].data)
    broken[5] ^= 1
    broken[8] ^= 1
    verdict, events = core.flit(flit.check(broken))
    assert verdict == "fail" and events[3].flit_fail and not events[0].trigger
    for transmission in sent[2:]:
        assert core.flit(flit.check(transmission.data))[0] == "skip"
    verdict, events = core.flit(flit.check(sent[1].data))
    assert verdict == "accept" and events[0].trigger and events[0].seq == 21


def test_two_stage_sequence_in_one_word():
    core = core_with(type_pattern(0x03), type_pattern(0x0A), advance=(1, 2, 0, 0), fire=(False, True, False, False))
    verdict, events = core.flit(payload_flit([0x0A000000, 1, 2, 0x03000000, 1, 2, 0x0A000000, 1, 2], 0))
    event = events[0]
    assert event.trigger and event.trig_count == 1 and event.first_slot == 2
    assert event.hits == 0b11 and event.state == 0 and event.flit_count == 0


def test_five_and_six_headers_in_one_word():
    core = core_with(type_pattern(0x0A))
    _, events = core.flit(payload_flit([0x0A000000, 1, 2] * 5, 0))
    assert events[0].hdr_over == 1 and events[0].trig_count == 4 and events[0].first_slot == 0
    core = core_with(type_pattern(0x0A))
    _, events = core.flit(payload_flit([0] * 14 + [0x0A000000, 1, 2] * 6, 0))
    assert events[1].hdr_over == 2 and events[1].trig_count == 4
    assert core.counts["hdr_over"] == 2


def test_dllp_vector_and_slot():
    data = flit.build([0] * 59, flit.IDLE, 3, (0x10, 0x20, 0x30, 0x40))
    assert dllp_vector(data) == (0x10203040 << 64) | (0x0003 << 48)
    core = core_with(type_pattern(0x10, dllp=True))
    verdict, events = core.flit(flit.check(data))
    assert verdict == "idle" and events[3].trigger and events[3].first_slot == 4


def test_timeout_returns_to_state_0():
    core = core_with(type_pattern(0x03), advance=(1, 1, 0, 0), fire=(False, True, False, False))
    core.config.timeout[1] = 2
    core.flit(payload_flit([0x03000000, 1, 2], 0))
    assert core.state == 1 and core.counter == 1
    _, events = core.flit(flit.check(flit.build([0] * 59, flit.IDLE, 0)))
    assert core.state == 0 and core.counter == 0


def test_event_encoding_round_trip():
    event = Event(True, False, True, False, 2, 9, 4, 3, 2, 3, 1000, 0x3FFFF)
    assert Event.decode(event.encode()) == event
    assert event.encode() >> 30 == 0x3FFFF


def test_ring_pattern_writes_load_config():
    model = ring.RingModel()
    value = (0x4A << 88) | 0x5A00
    for node, address, data in model.pattern_writes(2, value, TYPE_MASK | 0xFF00, kind=0):
        model.write(node, address, data)
    for node, address, data in model.sequence_writes(1, 0b0100, True, 300):
        model.write(node, address, data)
    config = model.config()
    assert config.patterns[2] == Pattern(value, TYPE_MASK | 0xFF00, True, 0)
    assert config.advance[1] == 4 and config.fire[1] and config.timeout[1] == 300
    assert model.read(8, ring.pattern_address(2, 10)) == 0x5A


def test_ring_broadcast_and_reset_values():
    model = ring.RingModel()
    assert model.read(3, ring.LANE_CTRL) == 0x02 and model.read(6, ring.LANE_ID) == 6
    model.write(15, ring.LANE_CTRL, 0x05)
    assert all(model.read(lane, ring.LANE_CTRL) == 0x05 for lane in range(8))
    assert model.read(8, 0x00) == 0x05
    model.write(8, ring.pattern_address(0, 24), 0xFF)
    assert model.read(8, ring.pattern_address(0, 24)) == 0x03
    model.reset()
    assert model.read(8, 0x00) == 0 and model.read(0, ring.LANE_CTRL) == 0x02


def test_ring_lane_commit_and_unused_addresses_read_zero():
    model = ring.RingModel()
    for address in (0x04, 0x7F, 0xFF):
        model.write(0, address, 0xFF)
    model.write(0, ring.LANE_COMMIT, 0x01)
    for address in [ring.LANE_COMMIT] + list(range(0x04, 0x100)):
        assert all(model.read(lane, address) == 0 for lane in range(8))
    assert model.read(0, ring.LANE_CTRL) == ring.LANE_CTRL_RESET
