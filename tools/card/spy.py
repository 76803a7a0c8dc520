# Spy and playback host side

import time
from dataclasses import dataclass

# Register window of the spy unit
WINDOW = 0x8000
DATA = WINDOW
REG_LANE = WINDOW + 0x400
REG_COMMAND = WINDOW + 0x401
REG_SETTINGS = WINDOW + 0x402
REG_STATUS = WINDOW + 0x403
REG_CAPTURE = WINDOW + 0x404
REG_REFUSAL = WINDOW + 0x405

COMMAND_FREEZE = 1
COMMAND_RECORD = 2
COMMAND_PLAY = 3
COMMAND_STOP = 4

# Reasons in SPY_REFUSAL
REFUSAL_REASONS = {
    0: "none",
    1: "recording or freeze pending",
    2: "playback waiting or running",
    3: "capture record being read",
    4: "freeze delay out of range",
}

# Longest freeze delay that keeps the event of a CRC error in the memories
FREEZE_DELAY_LIMIT = 82

LANES = 32
GROUPS = 510
HALF_WORDS = 2 * GROUPS
HALF_BITS = 18
GROUP_BITS = 36
STREAM_BITS = GROUPS * GROUP_BITS
MAX_WORDS = 256

# Frame layout
FRAME_BITS = 216
SYNC_MARKER = 0xB4
EVENT_BITS = 12
PAYLOAD_BITS = 180
CRC_BITS = 16
RECORD_WORDS = 216
FRAME_BYTES = FRAME_BITS // 8


def crc16(data, crc=0xFFFF):
    """CRC-16/CCITT-FALSE of bytes, MSB first."""
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021 if crc & 0x8000 else crc << 1) & 0xFFFF
    return crc


def encode_frame(event_number, payload):
    """A 216-bit frame as an integer, frame bit 0 in the most significant place."""
    if not 0 <= payload < 1 << PAYLOAD_BITS:
        raise ValueError("payload of more than %d bits" % PAYLOAD_BITS)
    body = (event_number % 4096) << PAYLOAD_BITS | payload
    return (SYNC_MARKER << 192 | body) << CRC_BITS | crc16(body.to_bytes(24, "big"))


@dataclass(frozen=True)
class Frame:
    position: int
    event_number: int
    payload: int
    crc_ok: bool
    bits: int


def decode_frame(bits, position=0):
    body = (bits >> CRC_BITS) & ((1 << 192) - 1)
    return Frame(position, body >> PAYLOAD_BITS, body & ((1 << PAYLOAD_BITS) - 1),
                 crc16(body.to_bytes(24, "big")) == bits & 0xFFFF, bits)


# Spy memories

def status(connection):
    value = connection.read(REG_STATUS, 1)[0]
    return {
        "recording": bool(value & 1),
        "freeze_pending": bool(value >> 1 & 1),
        "frozen": bool(value >> 2 & 1),
        "frozen_by_error": bool(value >> 3 & 1),
        "memory_full": bool(value >> 4 & 1),
        "playback_waiting": bool(value >> 5 & 1),
        "playback_running": bool(value >> 6 & 1),
        "capture_busy": bool(value >> 7 & 1),
        "passes": value >> 8 & 0xFF,
        "freeze_group": value >> 16 & 0x1FF,
    }


def capture_counts(connection):
    value = connection.read(REG_CAPTURE, 1)[0]
    return {"records": value & 0xFFFF, "skipped": value >> 16}


def last_refusal(connection):
    """Reason of the last refused spy request, as a number and a text."""
    reason = connection.read(REG_REFUSAL, 1)[0] & 0x7
    return reason, REFUSAL_REASONS.get(reason, "unknown")


def configure(connection, freeze_on_error=False, loop=False, freeze_delay=0):
    if not 0 <= freeze_delay <= FREEZE_DELAY_LIMIT:
        raise ValueError("freeze delay of %d events, the card takes 0 to %d" % (freeze_delay, FREEZE_DELAY_LIMIT))
    connection.write(REG_SETTINGS, [int(freeze_on_error) | int(loop) << 1 | freeze_delay << 8])


def wait_for(connection, condition, timeout, what):
    deadline = time.monotonic() + timeout
    while True:
        state = status(connection)
        if condition(state):
            return state
        if time.monotonic() > deadline:
            raise TimeoutError("spy: no %s after %.1f s" % (what, timeout))
        time.sleep(0.001)


def freeze(connection, timeout=1.0):
    """Freeze the memories and return the freeze group, the one that holds the word after the stop slot."""
    connection.write(REG_COMMAND, [COMMAND_FREEZE])
    return wait_for(connection, lambda state: state["frozen"], timeout, "freeze")["freeze_group"]


def record(connection):
    connection.write(REG_COMMAND, [COMMAND_RECORD])


def play(connection, timeout=None):
    """Start playback at the stop slot, and wait for the end of one pass when timeout is given."""
    connection.write(REG_COMMAND, [COMMAND_PLAY])
    if timeout is not None:
        wait_for(connection, lambda state: not state["playback_waiting"] and not state["playback_running"],
                 timeout, "end of playback")


def stop(connection):
    connection.write(REG_COMMAND, [COMMAND_STOP])


def read_lane(connection, lane):
    connection.write(REG_LANE, [lane])
    halves = []
    for start in range(0, HALF_WORDS, MAX_WORDS):
        halves.extend(word & 0x3FFFF for word in connection.read(DATA + start, min(MAX_WORDS, HALF_WORDS - start)))
    return halves


def write_lane(connection, lane, halves, previous=None):
    """Write a lane's half-words, only the runs that differ from previous when it is given."""
    if len(halves) != HALF_WORDS:
        raise ValueError("a lane holds %d half-words, not %d" % (HALF_WORDS, len(halves)))
    connection.write(REG_LANE, [lane])
    changed = [index for index in range(HALF_WORDS) if previous is None or halves[index] != previous[index]]
    written = 0
    start = None
    for index in changed + [None]:
        if start is not None and (index != end + 1 or index - start == MAX_WORDS):
            connection.write(DATA + start, halves[start:end + 1])
            written += end + 1 - start
            start = None
        if index is not None:
            if start is None:
                start = index
            end = index
    return written


def stream_from_halves(halves, freeze_group):
    """The lane's bits as one integer, oldest bit first, from the freeze group on."""
    stream = 0
    for step in range(GROUPS):
        group = (freeze_group + step) % GROUPS
        stream = stream << GROUP_BITS | halves[2 * group] << HALF_BITS | halves[2 * group + 1]
    return stream


def halves_from_stream(stream, freeze_group):
    halves = [0] * HALF_WORDS
    for step in range(GROUPS):
        group = (freeze_group + step) % GROUPS
        bits = stream >> (GROUP_BITS * (GROUPS - 1 - step)) & ((1 << GROUP_BITS) - 1)
        halves[2 * group] = bits >> HALF_BITS
        halves[2 * group + 1] = bits & ((1 << HALF_BITS) - 1)
    return halves


def stream_slice(stream, position, length=FRAME_BITS):
    return stream >> (STREAM_BITS - position - length) & ((1 << length) - 1)


def ring_events(halves):
    """The 85 frames of a lane that stopped at its own frame end, oldest first.

    The memory holds exactly 85 frame periods, so the lane's frames close a
    ring. Decode it from group 0 round to itself and start after the step
    from the newest event back to the oldest. Positions count from group 0
    and wrap past the end of the memory.
    """
    stream = stream_from_halves(halves, 0)
    text = format(stream, "0%db" % STREAM_BITS) * 2
    marker = format(SYNC_MARKER, "08b")
    good = {}
    for phase in range(FRAME_BITS):
        for position in range(phase, STREAM_BITS, FRAME_BITS):
            if text.startswith(marker, position) and decode_frame(int(text[position:position + FRAME_BITS], 2)).crc_ok:
                good[phase] = good.get(phase, 0) + 1
    if not good:
        return []
    phase = max(sorted(good), key=lambda candidate: good[candidate])
    frames = [decode_frame(int(text[position:position + FRAME_BITS], 2), position)
              for position in range(phase, STREAM_BITS, FRAME_BITS)]

    # Start after the one step that is not +1 in event number
    steps = [index for index in range(len(frames))
             if (frames[index].event_number - frames[index - 1].event_number) % 4096 != 1]
    first = steps[0] if len(steps) == 1 else 0
    return frames[first:] + frames[:first]


def read_events(connection, lanes=range(LANES)):
    """Freeze state and the 85 frames of every lane, as {lane: [Frame]}, oldest first.

    Every lane holds the same 85 events. Positions count from group 0, as in
    ring_events.
    """
    state = status(connection)
    if not state["frozen"]:
        raise RuntimeError("spy: the memories are recording, freeze them first")
    frames = {}
    halves = {}
    for lane in lanes:
        halves[lane] = read_lane(connection, lane)
        frames[lane] = ring_events(halves[lane])
    return state["freeze_group"], halves, frames


def replace_frames(halves, frames):
    """Half-words with the frames given as {position: 216-bit frame} put in place.

    Positions count from group 0, and a frame may run past the end of the
    memory into group 0.
    """
    stream = stream_from_halves(halves, 0)
    for position, bits in frames.items():
        if not 0 <= position < STREAM_BITS:
            raise ValueError("frame at bit %d is outside the memory" % position)

        # Rotate the frame's start to bit 0, place it, and rotate back
        stream = (stream << position | stream >> (STREAM_BITS - position)) & ((1 << STREAM_BITS) - 1)
        shift = STREAM_BITS - FRAME_BITS
        stream = stream & ~(((1 << FRAME_BITS) - 1) << shift) | bits << shift
        stream = (stream >> position | stream << (STREAM_BITS - position)) & ((1 << STREAM_BITS) - 1)
    return halves_from_stream(stream, 0)


def write_events(connection, lane, halves, frames):
    """Write frames for playback at the positions of the frozen ones and return the half-words written."""
    return write_lane(connection, lane, replace_frames(halves, frames), halves)


# Capture records

def split_record(words):
    """The 32 lane frames of one capture record, as 216-bit integers."""
    if len(words) != RECORD_WORDS:
        raise ValueError("a record has %d words, not %d" % (RECORD_WORDS, len(words)))
    data = b"".join(word.to_bytes(4, "big") for word in words)
    return [int.from_bytes(data[FRAME_BYTES * lane:FRAME_BYTES * (lane + 1)], "big") for lane in range(LANES)]
