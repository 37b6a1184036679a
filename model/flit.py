from dataclasses import dataclass, field

from . import crc, gf
from .constants import FLIT_BYTES, FLIT_CRC_BYTE, FLIT_DLP_BYTE, FLIT_ECC_BYTE, FLIT_TLP_DWORDS

IDLE = 0
PAYLOAD = 1
PAYLOAD_START = 2
RESERVED = 3


def build(tlp_dwords, flit_type, seq, dllp=(0, 0, 0, 0)):
    """Flit bytes with DLP, CRC and check bytes."""
    if len(tlp_dwords) != FLIT_TLP_DWORDS:
        raise ValueError("a flit holds 59 TLP DWs")
    data = [0] * FLIT_BYTES
    for index, dword in enumerate(tlp_dwords):
        data[4 * index:4 * index + 4] = dword.to_bytes(4, "big")
    data[FLIT_DLP_BYTE] = ((flit_type & 3) << 6) | ((seq >> 8) & 3)
    data[FLIT_DLP_BYTE + 1] = seq & 0xFF
    data[FLIT_DLP_BYTE + 2:FLIT_DLP_BYTE + 6] = list(dllp)
    data[FLIT_CRC_BYTE:FLIT_ECC_BYTE] = crc.transmit_crc(data).to_bytes(8, "big")
    return gf.encode(data)


def flit_type_of(data):
    return data[FLIT_DLP_BYTE] >> 6


def seq_of(data):
    return ((data[FLIT_DLP_BYTE] & 3) << 8) | data[FLIT_DLP_BYTE + 1]


def tlp_dwords_of(data):
    return [int.from_bytes(bytes(data[4 * d:4 * d + 4]), "big") for d in range(FLIT_TLP_DWORDS)]


@dataclass
class Check:
    data: list                      # bytes after correction
    passed: bool
    corrected: bool
    uncorrectable: bool
    crc_ok: bool
    corrections: list = field(default_factory=list)


def check(received):
    """FEC locate and correct, then the CRC check with the folds."""
    s0, s1 = gf.syndromes(received)
    data = list(received)
    corrections = []
    uncorrectable = False
    for codeword in range(gf.CODEWORDS):
        verdict, index, value = gf.locate(s0[codeword], s1[codeword], codeword)
        if verdict == "corrected":
            corrections.append((index, value))
            data[index] ^= value
        elif verdict == "uncorrectable":
            uncorrectable = True
    value = crc.fold(crc.check_value(received), corrections)
    crc_ok = value == crc.K0
    return Check(data, crc_ok and not uncorrectable, bool(corrections), uncorrectable, crc_ok, corrections)
