from xpic_arith import CRC_RESIDUE, crc32_bytes, crc_word

# ADDRESSES
ID = 0x0000
PARAMETERS = 0x0001
CONTROL = 0x0002
STATUS = 0x0003
PAIR_STATE = 0x0004
BAD_CRC_COUNT = 0x0005
MALFORMED_COUNT = 0x0006
SCALE = 0x0010
STEP = 0x0020
FRAME_COUNT = 0x0030
LOST_COUNT = 0x0034
TAG_ERROR_COUNT = 0x0038
FILL = 0x003C

ID_VALUE = 0x58504943

DEFINED = frozenset(list(range(0x00, 0x07)) + list(range(0x10, 0x1A))
                    + list(range(0x20, 0x2A)) + list(range(0x30, 0x40)))
WRITABLE = frozenset([CONTROL] + list(range(0x10, 0x1A)) + list(range(0x20, 0x2A)))

# OPCODES AND STATUS CODES
WRITE = 0x01
READ = 0x02
TAP_READBACK = 0x03
CLEAR_STATUS = 0x04

OK = 0
UNKNOWN_OPCODE = 1
BAD_FORMAT = 2
BAD_ADDRESS = 3

# STATUS BITS
STATUS_TAG_ERROR = 0
STATUS_SEQ_GAP = 4
STATUS_LOST = 8
STATUS_SHORT_FRAME = 12
STATUS_PAIR_BREAK = 16
STATUS_ABSENT = 18
STATUS_BAD_CRC = 20
STATUS_MALFORMED = 21

KEEP_FOR_BYTES = {1: 0x1, 2: 0x3, 3: 0x7, 4: 0xF}
BYTES_FOR_KEEP = {keep: count for count, keep in KEEP_FOR_BYTES.items()}


# PACKET BUILDERS
def packet(opcode, tag, address, payload=b"", crc_error=0):
    body = bytes([opcode & 0xFF, tag & 0xFF, address & 0xFF, (address >> 8) & 0xFF]) + bytes(payload)
    crc = crc32_bytes(body) ^ crc_error
    return body + crc.to_bytes(4, "little")


def write_packet(tag, address, values):
    payload = b"".join((value & 0xFFFFFFFF).to_bytes(4, "little") for value in values)
    return packet(WRITE, tag, address, payload)


def read_packet(tag, address, count):
    return packet(READ, tag, address, bytes([count]))


def tap_packet(tag, stream, bank):
    return packet(TAP_READBACK, tag, 0, bytes([stream, bank]))


def clear_packet(tag, mask):
    return packet(CLEAR_STATUS, tag, 0, (mask & 0xFFFFFF).to_bytes(3, "little"))


def packet_words(data):
    """Split a packet into (tdata, tkeep, tlast) words, low byte first."""
    words = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        last = start + 4 >= len(data)
        words.append((int.from_bytes(chunk, "little"), KEEP_FOR_BYTES[len(chunk)], last))
    return words


def response_words(opcode, tag, status, data):
    header = (opcode | 0x80) | (tag << 8) | (status << 16) | (len(data) << 24)
    body = [header] + list(data)
    crc = crc32_bytes(b"".join(word.to_bytes(4, "little") for word in body))
    return [(0, word) for word in body] + [(1, crc)]


# CONFIGURATION PORT
class ConfigPort:
    """Packet decoder and response encoder in front of a register bank."""

    def __init__(self, bank):
        self.bank = bank
        self.words = []

    def receive(self, data, keep, last):
        self.words.append((data, BYTES_FOR_KEEP[keep] if last else 4))
        if not last:
            return []
        words = self.words
        self.words = []
        return self.handle(words)

    def send(self, data):
        responses = []
        for word in packet_words(data):
            responses += self.receive(*word)
        return responses

    def handle(self, words):
        bank = self.bank
        length = sum(count for _, count in words)
        register = 0xFFFFFFFF
        for data, count in words:
            register = crc_word(register, data, count)
        if length < 8 or register != CRC_RESIDUE:
            bank.count_bad_crc()
            return []

        content = b"".join(data.to_bytes(4, "little")[:count] for data, count in words)[:-4]
        opcode, tag = content[0], content[1]
        address = content[2] | (content[3] << 8)
        payload = content[4:]
        status, data = self.execute(opcode, address, payload)
        if status != OK:
            bank.count_malformed()
            data = []
        return response_words(opcode, tag, status, data)

    def execute(self, opcode, address, payload):
        bank = self.bank
        if opcode == WRITE:
            count = len(payload) // 4
            if len(payload) % 4 or not 1 <= count <= 8:
                return BAD_FORMAT, []
            addresses = [address + offset for offset in range(count)]
            if any(item not in WRITABLE for item in addresses):
                return BAD_ADDRESS, []
            for offset, item in enumerate(addresses):
                bank.write_register(item, int.from_bytes(payload[4 * offset:4 * offset + 4], "little"))
            return OK, []

        if opcode == READ:
            if len(payload) != 1 or not 1 <= payload[0] <= 16:
                return BAD_FORMAT, []
            addresses = [address + offset for offset in range(payload[0])]
            if any(item not in DEFINED for item in addresses):
                return BAD_ADDRESS, []
            return OK, [bank.read_register(item) for item in addresses]

        if opcode == TAP_READBACK:
            if len(payload) != 2 or payload[0] > 3 or payload[1] > 10:
                return BAD_FORMAT, []
            return OK, bank.tap_readback(payload[0], payload[1])

        if opcode == CLEAR_STATUS:
            if len(payload) != 3:
                return BAD_FORMAT, []
            return OK, [bank.clear_status(int.from_bytes(payload, "little"))]

        return UNKNOWN_OPCODE, []
