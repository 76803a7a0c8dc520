# Lane frames, tower words and lane bit files

from dataclasses import dataclass

from .crc import bits_to_bytes, crc16

LANES = 32
OUTPUT_LANES = 4
ETA_ROWS = 16
PHI_COLUMNS = 18
TOWERS = ETA_ROWS * PHI_COLUMNS
SLOTS = 9
CORE_ETA = range(4, 12)
CORE_PHI = range(4, 14)

FRAME_BITS = 216
WORD_BITS = 4
FRAME_WORDS = FRAME_BITS // WORD_BITS
PAYLOAD_BITS = 180
SYNC_MARKER = 0xB4
SYNC_BITS = format(SYNC_MARKER, "08b")
EVENT_NUMBER_MODULO = 4096

TOWER_BITS = 20


def field_bits(value, width):
    if value < 0 or value >= 1 << width:
        raise ValueError("value %d does not fit %d bits" % (value, width))
    return format(value, "0%db" % width)


def frame_crc(frame_body):
    return crc16(bits_to_bytes(frame_body))


def build_frame(event_number, payload):
    if len(payload) != PAYLOAD_BITS:
        raise ValueError("payload has %d bits, not %d" % (len(payload), PAYLOAD_BITS))
    body = field_bits(event_number % EVENT_NUMBER_MODULO, 12) + payload
    return SYNC_BITS + body + field_bits(frame_crc(body), 16)


@dataclass
class Frame:
    sync_ok: bool
    event_number: int
    payload: str
    crc_ok: bool


def parse_frame(bits):
    if len(bits) != FRAME_BITS:
        raise ValueError("frame has %d bits, not %d" % (len(bits), FRAME_BITS))
    body = bits[8:200]
    return Frame(
        sync_ok=bits[:8] == SYNC_BITS,
        event_number=int(bits[8:20], 2),
        payload=bits[20:200],
        crc_ok=frame_crc(body) == int(bits[200:216], 2),
    )


def frame_hex(bits):
    return "".join("%x" % int(bits[i:i + 4], 2) for i in range(0, len(bits), 4))


def hex_bits(text):
    return "".join(format(int(digit, 16), "04b") for digit in text)


# Tower word

def tower_word(depth0, depth1, depth2, depth3, time):
    word = 0
    for code in (depth0, depth1, depth2, depth3, time):
        if not 0 <= code <= 15:
            raise ValueError("tower code %d out of range" % code)
        word = (word << 4) | code
    return word


def tower_codes(word):
    return tuple((word >> shift) & 0xF for shift in (16, 12, 8, 4, 0))


def tower_energy(word):
    return ((word >> 16) & 0xF) + ((word >> 12) & 0xF) + ((word >> 8) & 0xF) + ((word >> 4) & 0xF)


def tower_time(word):
    return word & 0xF


def tower_index(eta, phi):
    return eta * PHI_COLUMNS + phi


# Lane map

def lane_row(lane):
    return lane // 2


def slot_column(lane, slot):
    return 8 - slot if lane % 2 == 0 else 9 + slot


def tower_lane(eta, phi):
    return 2 * eta + (0 if phi <= 8 else 1)


def input_payload(words):
    if len(words) != SLOTS:
        raise ValueError("a lane carries %d towers" % SLOTS)
    return "".join(field_bits(word, TOWER_BITS) for word in words)


def payload_towers(payload):
    return [int(payload[TOWER_BITS * slot:TOWER_BITS * (slot + 1)], 2) for slot in range(SLOTS)]


def lane_towers(grid, lane):
    row = lane_row(lane)
    return [grid[tower_index(row, slot_column(lane, slot))] for slot in range(SLOTS)]


def input_frame(event_number, grid, lane):
    return build_frame(event_number, input_payload(lane_towers(grid, lane)))


# Lane bit file

def write_lanes_hex(path, lane_bits, header):
    lengths = {len(bits) for bits in lane_bits}
    if len(lane_bits) != LANES or len(lengths) != 1 or lengths.pop() % WORD_BITS:
        raise ValueError("lane bit streams must be 32 streams of equal whole words")
    words = len(lane_bits[0]) // WORD_BITS
    lines = ["// " + text for text in header]
    for word in range(words):
        start = WORD_BITS * word
        lines.append("".join("%x" % int(bits[start:start + WORD_BITS], 2) for bits in lane_bits))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_lanes_hex(path):
    streams = [[] for _ in range(LANES)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != LANES or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError("%s:%d: expected 32 hexadecimal digits, found %r" % (path, number, text))
            for lane, digit in enumerate(text):
                streams[lane].append(format(int(digit, 16), "04b"))
    if not streams[0]:
        raise ValueError("%s holds no lane words" % path)
    return ["".join(words) for words in streams]
