import random
import zlib

import pytest

from xpic_arith import CRC_RESIDUE, bytes_to_words, crc32_words, crc_word
from xpic_registers import packet_words
from xpic_model import XpicTop


@pytest.mark.parametrize("length", range(8, 73))
def test_crc_matches_zlib(length):
    generator = random.Random(length)
    for _ in range(8):
        data = bytes(generator.randrange(256) for _ in range(length))
        words = bytes_to_words(data)
        assert words[-1][1] == (length - 1) % 4 + 1
        assert crc32_words(words) == zlib.crc32(data)


@pytest.mark.parametrize("length", range(8, 73))
def test_residue_over_packet_and_crc(length):
    generator = random.Random(1000 + length)
    data = bytes(generator.randrange(256) for _ in range(length - 4))
    data += zlib.crc32(data).to_bytes(4, "little")
    register = 0xFFFFFFFF
    for word, count in bytes_to_words(data):
        register = crc_word(register, word, count)
    assert register == CRC_RESIDUE

    corrupted = bytearray(data)
    corrupted[generator.randrange(length)] ^= 1 << generator.randrange(8)
    register = 0xFFFFFFFF
    for word, count in bytes_to_words(bytes(corrupted)):
        register = crc_word(register, word, count)
    assert register != CRC_RESIDUE


def test_decoder_checks_crc_for_every_last_word_length():
    top = XpicTop()
    for length in range(9, 13):
        body = bytes([0x02, length, 0x00, 0x00, 0x01]) + bytes(length - 9)
        good = body + zlib.crc32(body).to_bytes(4, "little")
        words = packet_words(good)
        assert words[-1][1] == {1: 0x1, 2: 0x3, 3: 0x7, 0: 0xF}[length % 4]
        assert top.send_packet(good)
        bad = bytearray(good)
        bad[-1] ^= 0x80
        assert top.send_packet(bytes(bad)) == []
    assert top.bad_crc_count == 4
