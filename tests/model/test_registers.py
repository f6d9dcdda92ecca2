import zlib

from xpic_model import XpicTop
from xpic_registers import clear_packet, packet, read_packet, tap_packet, write_packet


def decode(responses):
    """Split response words into (header fields, data words) and check the CRC word with zlib."""
    assert responses[-1][0] == 1 and all(last == 0 for last, _ in responses[:-1])
    body = [data for _, data in responses[:-1]]
    assert responses[-1][1] == zlib.crc32(b"".join(word.to_bytes(4, "little") for word in body))
    header = body[0]
    fields = (header & 0xFF, header >> 8 & 0xFF, header >> 16 & 0xFF, header >> 24)
    assert fields[3] == len(body) - 1
    return fields, body[1:]


def test_identification_and_defaults():
    top = XpicTop()
    fields, data = decode(top.send_packet(read_packet(5, 0x0000, 7)))
    assert fields == (0x82, 5, 0, 7)
    assert data == [0x58504943, 0x00100308, 0x0000000F, 0, 0, 0, 0]
    _, scale = decode(top.send_packet(read_packet(6, 0x0010, 10)))
    assert scale == [0xD, 0xC, 0x4, 0xB, 0x3, 0xA, 0x2, 0x9, 0x1, 0x8]
    _, step = decode(top.send_packet(read_packet(7, 0x0020, 10)))
    assert step == [10, 10, 11, 11, 12, 12, 13, 13, 14, 14]
    _, parameters = decode(XpicTop(ntaps=10).send_packet(read_packet(1, 0x0001, 1)))
    assert parameters == [0x0010030A]


def test_write_and_error_codes():
    top = XpicTop()
    assert decode(top.send_packet(write_packet(1, 0x0020, [9, 0x1F])))[0] == (0x81, 1, 0, 0)
    assert decode(top.send_packet(read_packet(2, 0x0020, 2)))[1] == [9, 0xF]

    # unknown opcode, wrong length, N out of range, bad stream or bank
    assert decode(top.send_packet(packet(0x07, 3, 0)))[0] == (0x87, 3, 1, 0)
    assert decode(top.send_packet(packet(0x02, 4, 0, bytes([1, 0]))))[0][2] == 2
    assert decode(top.send_packet(read_packet(5, 0, 17)))[0][2] == 2
    assert decode(top.send_packet(packet(0x01, 6, 0x20, b"")))[0][2] == 2
    assert decode(top.send_packet(tap_packet(7, 4, 0)))[0][2] == 2
    assert decode(top.send_packet(tap_packet(8, 0, 11)))[0][2] == 2

    # read-only and undefined addresses, nothing written
    assert decode(top.send_packet(write_packet(9, 0x0001, [0])))[0][2] == 3
    assert decode(top.send_packet(write_packet(10, 0x0029, [3, 3])))[0][2] == 3
    assert top.steps[9] == 14
    assert decode(top.send_packet(read_packet(11, 0x0007, 1)))[0][2] == 3
    assert decode(top.send_packet(read_packet(12, 0x003F, 2)))[0][2] == 3
    assert top.malformed_count == 10

    # bad CRC and a packet shorter than 8 bytes are dropped
    assert top.send_packet(packet(0x02, 13, 0, bytes([1]), crc_error=0x100)) == []
    assert top.send_packet(bytes([0x02, 14, 0])) == []
    assert top.bad_crc_count == 2

    fields, data = decode(top.send_packet(clear_packet(15, 0x100000)))
    assert fields == (0x84, 15, 0, 1) and data == [0x300000]
    assert decode(top.send_packet(read_packet(16, 0x0003, 4)))[1] == [0x200000, 0, 2, 10]


def test_tap_readback_words():
    top = XpicTop()
    top.cancellers[2].taps = [(k - 4, -1000 * k) for k in range(8)]
    fields, data = decode(top.send_packet(tap_packet(1, 2, 0)))
    assert fields == (0x83, 1, 0, 8)
    assert data[0] == 0x0000FFFC and data[3] == 0xF448FFFF


def test_unwritten_snapshot_reads_as_zero():
    top = XpicTop()
    top.cancellers[1].taps = [(k + 1, -k) for k in range(8)]
    fields, data = decode(top.send_packet(tap_packet(2, 1, 4)))
    assert fields == (0x83, 2, 0, 8)
    assert data == [0] * 8
