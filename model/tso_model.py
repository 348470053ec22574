#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tso_model.py
# Reference model of the sublette-tso engine
# ----------------------------------------------------------------------------

OKAY = 0
SLVERR = 2

ID_VALUE = 0x54534F01

REG_ID = 0x0000
REG_CREDIT_LIMIT = 0x0004
REG_CREDIT_COUNT = 0x0008
REG_STATUS = 0x000C
REG_SEND_COUNT = 0x0010
REG_SEGMENT_COUNT = 0x0014
REG_DROP_COUNT = 0x0018
REG_LENGTH_ERROR_COUNT = 0x001C
REG_SA_INDEX = 0x0040
REG_SA_SPI = 0x0044
REG_SA_SALT = 0x0048
REG_SA_ESN_LOW = 0x004C
REG_SA_ESN_HIGH = 0x0050
REG_SA_COMMAND = 0x0054

CMD_WRITE_KEY = 1
CMD_WRITE_COUNTER = 2
CMD_READ_KEY = 3
CMD_READ_COUNTER = 4

MSS_MIN = 64
MSS_MAX = 8192
HDR_MIN = 106
HDR_MAX = 126
PAYLOAD_MAX = 65536
BEAT_BYTES = 64

# Template layout offsets
OUTER_IP = 0
UDP = 20
INNER_IP = 50
ESP = 70
IV = 78
TCP = 86

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF


# ============================================================================
# Byte helpers
# ============================================================================

def get16(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


def get32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "big")


def put16(data, offset, value):
    data[offset:offset + 2] = (value & MASK16).to_bytes(2, "big")


def put32(data, offset, value):
    data[offset:offset + 4] = (value & MASK32).to_bytes(4, "big")


def put64(data, offset, value):
    data[offset:offset + 8] = (value & MASK64).to_bytes(8, "big")


# ============================================================================
# Checksums
# ============================================================================

def ones_sum(data):
    if len(data) % 2:
        data = bytes(data) + b"\x00"
    total = 0
    for index in range(0, len(data), 2):
        total += (data[index] << 8) | data[index + 1]
    while total >> 16:
        total = (total & MASK16) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_sum(header) & MASK16


def tcp_checksum(source, destination, tcp_header, payload):
    pseudo = bytes(source) + bytes(destination) + bytes([0, 6])
    pseudo += (len(tcp_header) + len(payload)).to_bytes(2, "big")
    return ~ones_sum(pseudo + bytes(tcp_header) + bytes(payload)) & MASK16


# ============================================================================
# Sends and segments
# ============================================================================

def descriptor_valid(mss, hdr_len, payload_len, beat_count):
    if not MSS_MIN <= mss <= MSS_MAX:
        return False
    if not HDR_MIN <= hdr_len <= HDR_MAX or hdr_len % 4 != 2:
        return False
    if not 1 <= payload_len <= PAYLOAD_MAX:
        return False
    return beat_count > 1


def pad_length(payload_bytes):
    return (2 - payload_bytes) % 4


def segment_length(hdr_len, payload_bytes):
    return hdr_len + payload_bytes + pad_length(payload_bytes) + 2


class Segment:
    def __init__(self, sa, salt, esn, data, number, last, first_offset, last_offset):
        self.sa = sa
        self.salt = salt
        self.esn = esn
        self.data = data
        self.number = number
        self.last = last
        self.first_offset = first_offset
        self.last_offset = last_offset

    @property
    def length(self):
        return len(self.data)

    @property
    def beats(self):
        return (len(self.data) + BEAT_BYTES - 1) // BEAT_BYTES


def build_segment(template, payload, number, last, mss, spi, esn):
    hdr_len = len(template)
    tcp_len = hdr_len - TCP
    pad = pad_length(len(payload))
    inner_length = tcp_len + len(payload) + pad + 54
    header = bytearray(template)

    # lengths and IDs
    put16(header, OUTER_IP + 2, inner_length + 50)
    put16(header, OUTER_IP + 4, get16(template, OUTER_IP + 4) + number)
    put16(header, OUTER_IP + 10, 0)
    put16(header, UDP + 4, inner_length + 30)
    put16(header, UDP + 6, 0)
    put16(header, INNER_IP + 2, inner_length)
    put16(header, INNER_IP + 4, get16(template, INNER_IP + 4) + number)
    put16(header, INNER_IP + 10, 0)

    # ESP
    put32(header, ESP, spi)
    put32(header, ESP + 4, esn & MASK32)
    put64(header, IV, esn)

    # TCP
    put32(header, TCP + 4, get32(template, TCP + 4) + number * mss)
    flags = template[TCP + 13]
    if not last:
        flags &= ~0x09
    if number != 0:
        flags &= ~0x80
    header[TCP + 13] = flags
    put16(header, TCP + 16, 0)

    # checksums
    put16(header, OUTER_IP + 10, ipv4_checksum(header[OUTER_IP:OUTER_IP + 20]))
    put16(header, INNER_IP + 10, ipv4_checksum(header[INNER_IP:INNER_IP + 20]))
    source = header[INNER_IP + 12:INNER_IP + 16]
    destination = header[INNER_IP + 16:INNER_IP + 20]
    put16(header, TCP + 16, tcp_checksum(source, destination, header[TCP:hdr_len], payload))

    trailer = bytes(range(1, pad + 1)) + bytes([pad, 6])
    return bytes(header) + bytes(payload) + trailer


def segment_ends(hdr_len, mss, stream_length):
    payload_length = stream_length - hdr_len
    ends = []
    for number in range((payload_length + mss - 1) // mss):
        ends.append(hdr_len + min((number + 1) * mss, payload_length) - 1)
    return ends


def split_beats(stream, hdr_len, mss, shorten=None):
    """Cut a send into host beats as the host must present them.

    shorten(position, size) may return a smaller size for any beat after the
    first, to exercise shortened beats anywhere after the template.
    """
    ends = segment_ends(hdr_len, mss, len(stream)) if mss > 0 else []
    beats = []
    position = 0
    while position < len(stream):
        size = min(BEAT_BYTES, len(stream) - position)
        if position > 0 and shorten is not None:
            size = shorten(position, size)
            if position == BEAT_BYTES:
                size = max(size, min(hdr_len - BEAT_BYTES, len(stream) - position))
        inside = [end for end in ends if position <= end < position + size]
        if len(inside) >= 2:
            size = inside[0] - position + 1
        beats.append(bytes(stream[position:position + size]))
        position += size
    return beats


def stream_length_of(beats):
    return sum(len(beat) for beat in beats)


def check_beats(beats, hdr_len, mss):
    """Host-side rules of a send, so that the cases never break them."""
    if len(beats[0]) != BEAT_BYTES:
        raise ValueError("first beat of a send must be full")
    if len(beats) > 1 and BEAT_BYTES + len(beats[1]) < min(hdr_len, stream_length_of(beats)):
        raise ValueError("the second beat of a send must hold the rest of the template")
    stream_length = sum(len(beat) for beat in beats)
    ends = segment_ends(hdr_len, mss, stream_length)
    position = 0
    for beat in beats:
        inside = [end for end in ends if position <= end < position + len(beat)]
        if len(inside) >= 2:
            raise ValueError("beat holds the last payload byte of two segments")
        position += len(beat)


# ============================================================================
# Engine
# ============================================================================

class TsoModel:
    def __init__(self):
        self.spi = {}
        self.salt = {}
        self.counter = {}
        self.core_in_reset = False
        self.reset_both()

    # resets
    def reset_both(self):
        self.reset_cfg()
        self.reset_core_state()
        self.credit_count = 0
        self.credits_loaded = False

    def reset_cfg(self):
        self.credit_limit = 0
        self.sa_index = 0
        self.sa_spi = 0
        self.sa_salt = 0
        self.sa_esn_low = 0
        self.sa_esn_high = 0

    def reset_core_state(self):
        self.send_count = 0
        self.segment_count = 0
        self.drop_count = 0
        self.length_error_count = 0

    def forget_counter(self, sa):
        """A core reset cut traffic of this SA, so its next ESN is unknown."""
        self.counter[sa] = None

    # register access
    @staticmethod
    def merge(old, data, strb):
        value = old
        for lane in range(4):
            if strb >> lane & 1:
                mask = 0xFF << (8 * lane)
                value = (value & ~mask) | (data & mask)
        return value & MASK32

    def write(self, addr, data, strb=0xF):
        addr &= 0xFFFC
        if addr == REG_CREDIT_LIMIT:
            self.credit_limit = self.merge(self.credit_limit, data, strb) & 0x3FF
            if not self.credits_loaded:
                self.credit_count += self.credit_limit
                self.credits_loaded = True
            return OKAY
        if addr == REG_SA_INDEX:
            self.sa_index = self.merge(self.sa_index, data, strb) & 0xFF
            return OKAY
        if addr == REG_SA_SPI:
            self.sa_spi = self.merge(self.sa_spi, data, strb)
            return OKAY
        if addr == REG_SA_SALT:
            self.sa_salt = self.merge(self.sa_salt, data, strb)
            return OKAY
        if addr == REG_SA_ESN_LOW:
            self.sa_esn_low = self.merge(self.sa_esn_low, data, strb)
            return OKAY
        if addr == REG_SA_ESN_HIGH:
            self.sa_esn_high = self.merge(self.sa_esn_high, data, strb)
            return OKAY
        if addr == REG_SA_COMMAND:
            return self.command(data)
        if addr in (REG_ID, REG_CREDIT_COUNT, REG_STATUS, REG_SEND_COUNT,
                    REG_SEGMENT_COUNT, REG_DROP_COUNT, REG_LENGTH_ERROR_COUNT):
            raise ValueError("the register map does not say how a write to a read-only register ends")
        return SLVERR

    def command(self, value):
        if value not in (CMD_WRITE_KEY, CMD_WRITE_COUNTER, CMD_READ_KEY, CMD_READ_COUNTER):
            return SLVERR
        if self.core_in_reset:
            return SLVERR
        sa = self.sa_index
        if value == CMD_WRITE_KEY:
            self.spi[sa] = self.sa_spi
            self.salt[sa] = self.sa_salt
        elif value == CMD_WRITE_COUNTER:
            self.counter[sa] = (self.sa_esn_high << 32) | self.sa_esn_low
        elif value == CMD_READ_KEY:
            self.sa_spi = self.spi[sa]
            self.sa_salt = self.salt[sa]
        else:
            esn = self.counter[sa]
            if esn is None:
                raise ValueError("counter of SA %d is not known to the model" % sa)
            self.sa_esn_low = esn & MASK32
            self.sa_esn_high = esn >> 32
        return OKAY

    def read(self, addr):
        addr &= 0xFFFC
        status = int(self.credits_loaded) | (int(self.core_in_reset) << 2)
        values = {
            REG_ID: ID_VALUE,
            REG_CREDIT_LIMIT: self.credit_limit,
            REG_CREDIT_COUNT: self.credit_count,
            REG_STATUS: status,
            REG_SEND_COUNT: self.send_count & MASK32,
            REG_SEGMENT_COUNT: self.segment_count & MASK32,
            REG_DROP_COUNT: self.drop_count & MASK32,
            REG_LENGTH_ERROR_COUNT: self.length_error_count & MASK32,
            REG_SA_INDEX: self.sa_index,
            REG_SA_SPI: self.sa_spi,
            REG_SA_SALT: self.sa_salt,
            REG_SA_ESN_LOW: self.sa_esn_low,
            REG_SA_ESN_HIGH: self.sa_esn_high,
            REG_SA_COMMAND: 0,
        }
        if addr not in values:
            return 0, SLVERR
        return values[addr], OKAY

    # traffic
    def send(self, beats, sa, mss, hdr_len, payload_len):
        """Process one send given as its host beats; returns its segments."""
        stream = b"".join(beats)
        if not descriptor_valid(mss, hdr_len, payload_len, len(beats)):
            self.drop_count += 1
            return []
        self.send_count += 1
        if len(stream) != hdr_len + payload_len:
            self.length_error_count += 1
        if len(stream) < hdr_len:
            raise ValueError("a send shorter than its template is not defined")

        template = stream[:hdr_len]
        payload = stream[hdr_len:]

        # A send that ends with its template has no payload and gives no segment
        count = (len(payload) + mss - 1) // mss
        segments = []
        for number in range(count):
            first = number * mss
            end = min(first + mss, len(payload))
            esn = self.counter.get(sa)
            if esn is not None:
                self.counter[sa] = (esn + 1) & MASK64
            data = build_segment(template, payload[first:end], number, number == count - 1,
                                 mss, self.spi[sa], esn or 0)
            segments.append(Segment(sa, self.salt[sa], esn, data, number, number == count - 1,
                                    hdr_len + first, hdr_len + end - 1))
        self.segment_count += count
        return segments


# ============================================================================
# Hand-computed examples
# ============================================================================

def self_check():
    # IPv4 header checksum, textbook header 4500 0073 0000 4000 4011 .... c0a8 0001 c0a8 00c7
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ipv4_checksum(header) == 0xB861

    # TCP checksum of a 20-byte header and one payload byte 0x41 from 10.0.0.1 to 10.0.0.2.
    # Words: 0a00 0001 0a00 0002 0006 0015 | 1000 2000 0000 0001 0000 0000 5018 ffff 0000 0000 | 4100
    # Sum 0x1_D536 folds to 0xD537, so the checksum is 0x2AC8.
    tcp_header = bytes.fromhex("1000200000000001000000005018ffff00000000")
    assert tcp_checksum(bytes([10, 0, 0, 1]), bytes([10, 0, 0, 2]), tcp_header, b"\x41") == 0x2AC8

    # Sum of 0xFFFF gives 0x0000
    assert ipv4_checksum(bytes.fromhex("fffe0001")) == 0x0000

    # Lengths of the large send: 1,400 bytes give 1,510 bytes (24 beats), 1,136 give 1,246 (20 beats)
    assert pad_length(1400) == 2 and segment_length(106, 1400) == 1510
    assert pad_length(1136) == 2 and segment_length(106, 1136) == 1246
    assert pad_length(1) == 1 and segment_length(106, 1) == 110
    assert pad_length(2) == 0 and pad_length(3) == 3 and pad_length(4) == 2

    # Whole segment: hdr_len 106, 1,400 payload bytes
    template = bytearray(106)
    template[0] = 0x45
    template[50] = 0x45
    template[INNER_IP + 9] = 50
    template[TCP + 12] = 0x50
    template[TCP + 13] = 0x99
    put16(template, 4, 0xFFFF)
    put32(template, TCP + 4, 0xFFFFFF00)
    segment = build_segment(bytes(template), bytes(1400), 1, False, 1400, 0x01020304,
                            0x0000000500000007)
    assert len(segment) == 1510
    assert get16(segment, 52) == 20 + 1400 + 2 + 54 == 1476
    assert get16(segment, 2) == 1526 and get16(segment, 24) == 1506
    assert get16(segment, 4) == 0x0000
    assert get32(segment, TCP + 4) == (0xFFFFFF00 + 1400) & MASK32 == 0x00000478
    assert segment[TCP + 13] == 0x10
    assert get32(segment, 70) == 0x01020304 and get32(segment, 74) == 7
    assert segment[78:86] == bytes.fromhex("0000000500000007")
    assert segment[-4:] == bytes([1, 2, 2, 6])
    assert ones_sum(segment[0:20]) == 0xFFFF and ones_sum(segment[50:70]) == 0xFFFF

    # Host beats: 1,405 bytes at MSS 1,400 with a 106-byte header
    stream = bytes(106 + 1405)
    beats = split_beats(stream, 106, 1400)
    assert [len(beat) for beat in beats[-2:]] == [34, 5] and len(beats) == 25
    check_beats(beats, 106, 1400)
    print("tso_model self-check passed")


if __name__ == "__main__":
    self_check()
