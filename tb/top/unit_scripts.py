# Capture, flash and spy runs of the top-level testbench

import json
import math
import os
import re
import sys
import zlib
import random

import host_script
from host_script import Script, any_words, cardctl

ROOT = host_script.ROOT
sys.path.insert(0, os.path.join(ROOT, "tools", "card"))

import capture  # noqa: E402
import flash  # noqa: E402
import spy  # noqa: E402
from trigger_model.frames import read_lanes_hex  # noqa: E402

LINE_PS = 25000 / 3
LINES_PER_US = 120
LINES_PER_EVENT = 54
LATENCY_LINES = 144
FRAME_BITS = 216
MARKER = format(spy.SYNC_MARKER, "08b")

# The memory is configured 150 us after the first processing reset ends,
# which comes before lane line 0, and its read delay is trained in about 50 us
# more.
CAPTURE_READY_LINE = 205 * LINES_PER_US
CAPTURE_DEPTH = 9709
SELECTED_EVERY = 32

# Flash model timing: SPI clock of 32 ns, erase and program times of
# sim/flash/spi_flash_model.sv with a margin
SPI_BYTE_NS = 8 * 32
SECTOR_ERASE_WAIT_NS = 16000
BLOCK_ERASE_NS = 20000
PROGRAM_WAIT_NS = 3000
RELOAD_DELAY_NS = (1 << 20) * 8
RELOAD_PULSE_NS = 1250 * 8

# The spy memories hold 85 events, so played frames come back a whole
# number of 4590 lane words after they were recorded.
SPY_PASS_LINES = 85 * LINES_PER_EVENT
SPY_FREEZE_ON_ERROR = 1
SPY_PLAY_LOOP = 2

# rx_word carries a lane line two lines after the testbench drives it, at
# the falling edge that the playback probe samples
RX_WORD_LINES = 2
SPY_ROTATION_WORDS = 62


def flash_fill_byte(address):
    """The pattern of +tb_flash_fill in tb_top.sv."""
    return (address * 37 + (address >> 8) + 11) & 255


def fill(address, length):
    return bytes(flash_fill_byte(address + index) for index in range(length))


def origin_ps(text):
    found = re.search(r"^tb_top: case \S+, lane line 0 at (\d+) ps$", text, re.M)
    return int(found.group(1)) if found else None


def line_at(text, time_ps):
    return (time_ps - origin_ps(text)) / LINE_PS


# Frames that the testbench sent. Event numbers repeat every 4096 events, so
# an event is taken by its place in the case, and a 12-bit number is resolved
# only against the lines where its event is expected.

EVENT_NUMBERS = 4096


def lane_bits(folder):
    return read_lanes_hex(os.path.join(folder, "lanes.hex"))


def frame_end(position):
    return (position + FRAME_BITS - 1) // 4


def indexed_events(folder):
    """Event number, capture line and output frames (None when not compared) of every event, by its index."""
    events = []
    with open(os.path.join(folder, "expected.txt")) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            frames = None if fields[3] == "x" else [int(value, 16) for value in fields[3:7]]
            events.append((int(fields[1], 16), int(fields[2]), frames))
    return events


def event_near(events, number, line):
    """Index of the event with the number whose capture line is nearest the line, or None.

    Only events less than half the number period away count, so the answer
    is unique.
    """
    reach = EVENT_NUMBERS // 2 * LINES_PER_EVENT
    found = [index for index, (other, capture_line, _) in enumerate(events)
             if other == number and abs(capture_line - line) < reach]
    return min(found, key=lambda index: abs(events[index][1] - line)) if found else None


def frame_before(bits, number, line):
    """The good frame with the event number that ends last at or before the line, as (first bit, frame bits)."""
    start = max(0, 4 * (line - 3 * LINES_PER_EVENT))
    position = bits.find(MARKER, start)
    found = None
    while 0 <= position and position + FRAME_BITS <= 4 * (line + 1):
        frame = spy.decode_frame(int(bits[position:position + FRAME_BITS], 2))
        if frame.crc_ok and frame.event_number == number:
            found = (position, frame.bits)
        position = bits.find(MARKER, position + 1)
    return found


def event_frames(bits, events, index):
    """Every lane's sent frame of the event at index, each as (first bit, frame bits) or None."""
    number, line, _ = events[index]
    return [frame_before(lane, number, line) for lane in bits]


def frame_ending_at(bits, line):
    """The good frame whose last bit is in the line, or None."""
    for shift in range(4):
        start = 4 * line + shift - (FRAME_BITS - 1)
        if start >= 0 and bits[start:start + 8] == MARKER:
            frame = spy.decode_frame(int(bits[start:start + FRAME_BITS], 2))
            if frame.crc_ok:
                return start, frame
    return None


def stimulus_of(folder):
    """Event table and lane bits of a case, read on first use."""
    loaded = {}

    def load():
        if not loaded:
            loaded["events"] = indexed_events(folder)
            loaded["bits"] = lane_bits(folder)
        return loaded["events"], loaded["bits"]
    return load


# Capture

def capture_status_is(**wanted):
    names = {"armed": 0, "full": 1, "configured": 2, "busy": 3, "fetched": 4, "short": 5, "overrun": 6}

    def check(words):
        word = words[0]
        fields = {name: word >> bit & 1 for name, bit in names.items()}
        fields["records"] = word >> 16 & 0x3FFF
        for name, value in wanted.items():
            if name == "min_records":
                if fields["records"] < value:
                    return "CAPTURE_STATUS 0x%08x holds %d records, fewer than %d" % (word, fields["records"], value)
            elif fields[name] != value:
                return "CAPTURE_STATUS 0x%08x has %s %d, expected %d" % (word, name, fields[name], value)
        return ""
    return check


def record_check(index, stimulus, found, near_line, wanted=None, zeros=None):
    """A record must hold the frames of one selected event exactly as every lane sent them.

    The record's event is the one with its number nearest near_line, and it
    must be the event wanted where that is given. Lanes in zeros[event] had
    no frame of that event yet and must read as 27 zero bytes.
    """
    def check(words):
        if len(words) != capture.RECORD_WORDS:
            return "record %d has %d words" % (index, len(words))
        frames = capture.split_record(words)
        number = capture.decode_frame(frames[0])["event_number"]
        if number % SELECTED_EVERY:
            return "record %d holds event number 0x%03x, which is not selected" % (index, number)
        events, bits = stimulus()
        event = event_near(events, number, near_line)
        if event is None:
            return "record %d holds event number 0x%03x, which was not sent near line %d" % (index, number, near_line)
        found[index] = event
        if wanted is not None and event != wanted:
            return "record %d holds event %d (0x%03x), not event %d (0x%03x)" % (
                index, event, number, wanted, events[wanted][0])
        problems = []
        sent = event_frames(bits, events, event)
        for lane, frame in enumerate(frames):
            if zeros and lane in zeros.get(event, ()):
                if frame:
                    problems.append("record %d (event 0x%03x) lane %d is not zero before the lane locks, from bit %d"
                                    % (index, number, lane, FRAME_BITS - frame.bit_length()))
                continue
            if sent[lane] is None:
                problems.append("record %d lane %d: no frame of event %d (0x%03x) was sent" % (
                    index, lane, event, number))
            elif frame != sent[lane][1]:
                differ = frame ^ sent[lane][1]
                first = FRAME_BITS - differ.bit_length()
                problems.append("record %d (event 0x%03x) lane %d differs from the sent frame from bit %d, %d bits "
                                "differ%s" % (index, number, lane, first, bin(differ).count("1"),
                                              ", the record holds zeros" if frame == 0 else ""))
        return "; ".join(problems)
    return check


def late_lane_zeros(folder, lane):
    """Selected events in which the late lane has not yet locked, by event index."""
    with open(os.path.join(folder, "case.json")) as handle:
        case = json.load(handle)
    zeros = {}
    for item in case["event_list"]:
        if not item["bad_lanes"] >> lane & 1:
            break
        if item["event_number"] % SELECTED_EVERY == 0:
            zeros[item["event"]] = {lane}
    return zeros


def capture_script(first_line, arm_line, records, folder, with_records=True, zeros=None):
    """Arm, check the refusals while armed, disarm and read every record back through the data window."""
    script = Script("capture")
    script.command("at_line %d" % first_line)
    script.open()
    script.read("depth", capture.CAPTURE_DEPTH, words=[CAPTURE_DEPTH])
    script.command("at_line %d" % arm_line)
    script.read("ready", capture.CAPTURE_STATUS, words=capture_status_is(armed=0, configured=1, busy=0, records=0))
    script.write("arm", capture.CAPTURE_COMMAND, [capture.ARM])
    script.read("armed", capture.CAPTURE_STATUS, words=capture_status_is(armed=1, configured=1, full=0))

    # readout and clear share the bus with capture
    script.write("fetch_armed", capture.READOUT_RECORD, [0], status=cardctl.REFUSED)
    script.read("fetch_reason", capture.CAPTURE_REFUSAL, words=[8])
    script.read("data_armed", capture.READOUT_DATA, 1, status=cardctl.REFUSED)
    script.read("data_reason", capture.CAPTURE_REFUSAL, words=[8])
    script.write("clear_armed", capture.CAPTURE_COMMAND, [capture.CLEAR], status=cardctl.REFUSED)
    script.read("clear_reason", capture.CAPTURE_REFUSAL, words=[8])
    script.write("bad_command", capture.CAPTURE_COMMAND, [3], status=cardctl.REFUSED)
    script.read("bad_reason", capture.CAPTURE_REFUSAL, words=[2])

    # one record more than read, and the last one fully written
    wait = max(records + 1, 2) * SELECTED_EVERY * LINES_PER_EVENT + 14 * LINES_PER_US
    script.command("at_line %d" % (arm_line + wait))
    script.write("disarm", capture.CAPTURE_COMMAND, [capture.DISARM])
    script.command("wait_ns 6000")
    script.read("disarmed", capture.CAPTURE_STATUS,
                words=capture_status_is(armed=0, busy=0, **({"min_records": records} if with_records else {})))
    script.write("fetch_too_far", capture.READOUT_RECORD, [CAPTURE_DEPTH], status=cardctl.REFUSED)
    script.read("too_far_reason", capture.CAPTURE_REFUSAL, words=[2])

    stimulus = stimulus_of(folder)
    found = {}
    for index in range(records if with_records else 1):
        script.write("fetch%d" % index, capture.READOUT_RECORD, [index])
        script.command("wait_ns 6000")
        script.read("fetched%d" % index, capture.CAPTURE_STATUS, words=capture_status_is(fetched=1, short=0, busy=0))
        script.read("record%d" % index, capture.READOUT_DATA, capture.RECORD_WORDS,
                    words=record_check(index, stimulus, found, arm_line, zeros=zeros) if with_records else any_words)

    # the records are consecutive selected events
    def consecutive(outcome):
        if not with_records or len(found) != records:
            return ""
        events = [found[index] for index in range(records)]
        if any(later - earlier != SELECTED_EVERY for earlier, later in zip(events, events[1:])):
            return "records hold events %s, not one in 32 in a row" % " ".join("%d" % event for event in events)
        return ""
    script.check(consecutive)

    # a late lane must show up both before and after its lock
    def late_lane(outcome):
        if not zeros or len(found) != records:
            return ""
        before = [event for event in found.values() if event in zeros]
        if not before or len(before) == records:
            return "records hold events %s, so none falls %s the late lane locks" % (
                " ".join("%d" % event for event in found.values()), "before" if not before else "after")
        return ""
    script.check(late_lane)
    script.found = found
    return script


def capture_reset_script(first_line, arm_line):
    """Arm capture before a processing reset, which must disarm it."""
    script = Script("capture_reset")
    script.command("at_line %d" % first_line)
    script.open()
    script.command("at_line %d" % arm_line)
    script.write("arm", capture.CAPTURE_COMMAND, [capture.ARM])
    script.read("armed", capture.CAPTURE_STATUS, words=capture_status_is(armed=1, configured=1))
    return script


def capture_reset_after(with_records):
    """The first window read after the domain answers shows capture disarmed and emptied."""
    def check(text, outcome):
        found = re.search(r"^tb_hooks: window read of 0x9001 in the first cycle after the proc domain answers, "
                          r"\d+ ns after the release: status (\d+), data 0x([0-9a-f]{8})$", text, re.M)
        if not found:
            return ["no window read after the processing reset"]
        word = int(found.group(2), 16)
        problem = capture_status_is(armed=0, full=0, records=0)([word])
        if problem:
            return [problem + " after the processing reset"]
        if with_records and not re.search(r"^tb_hooks: proc reset request +forced at \d+ ns, hram_cs_n 0$", text, re.M):
            return ["the processing reset did not come during a HyperRAM burst"]
        return []
    return check


def capture_stop_script(first_line, arm_line, stop_line, stop_ns):
    """Arm capture, then lose PLL_ETH so that the sequencer resets the processing domain when clk_eth returns."""
    script = capture_reset_script(first_line, arm_line)
    script.command("at_line %d" % stop_line)
    script.command("stop_osc %d" % stop_ns)
    script.command("wait_ns %d" % (stop_ns + 3000))
    return script


# A write burst sends its command and a doubled latency of 4 clocks within
# 120 ns of chip select falling, so a reset that comes later falls in its
# data phase.
BURST_HEAD_PS = 120000


def hyperram_bursts(text):
    return [(int(start) * 1000, int(end) * 1000) for start, end in
            re.findall(r"^tb_top: HyperRAM burst from (\d+) ns to (\d+) ns$", text, re.M)]


def reset_in_burst_after(reset_moment):
    """The reset must come in the data phase of a HyperRAM burst."""
    def check(text, outcome):
        moment = reset_moment(text)
        if moment is None:
            return ["the time of the reset is not in the log"]
        under_way = [(start, end) for start, end in hyperram_bursts(text) if start < moment <= end]
        if not under_way:
            return ["no HyperRAM burst was under way at %d ns, when the reset came" % (moment // 1000)]
        start = under_way[0][0]
        if moment - start < BURST_HEAD_PS:
            return ["the reset at %d ns came %d ns into the burst from %d ns, before its data phase" % (
                moment // 1000, (moment - start) // 1000, start // 1000)]
        return []
    return check


def command_moment(line):
    return lambda text: None if origin_ps(text) is None else origin_ps(text) + line * LINE_PS


def oscillator_return(text):
    found = re.search(r"^rgmii_host: osc125 stopped for (\d+) ns at (\d+) ns$", text, re.M)
    return (int(found.group(1)) + int(found.group(2))) * 1000 if found else None


# Flash

def flash_status_is(**wanted):
    names = {"busy": 0, "reload_pending": 1, "fallback": 2}

    def check(words):
        word = words[0]
        for name, value in wanted.items():
            if word >> names[name] & 1 != value:
                return "FLASH_STATUS 0x%08x has %s %d, expected %d" % (word, name, word >> names[name] & 1, value)
        return ""
    return check


def flash_command(script, label, command, address, length, wait_ns, status=cardctl.DONE):
    script.write(label + "_address", flash.FLASH_ADDRESS, [address])
    script.write(label + "_length", flash.FLASH_LENGTH, [length])
    script.write(label, flash.FLASH_COMMAND, [command], status=status)
    if status == cardctl.DONE and wait_ns is not None:
        script.command("wait_ns %d" % wait_ns)
        script.read(label + "_idle", flash.FLASH_STATUS, words=flash_status_is(busy=0))


def buffer_words(data):
    padded = data + b"\xff" * (-len(data) % 4)
    return [int.from_bytes(padded[index:index + 4], "little") for index in range(0, len(padded), 4)]


def spi_wait(length):
    return (length + 8) * SPI_BYTE_NS + 2000


def flash_script(first_line, reload_wait=False, fallback=0):
    """Read the ID, erase, program and read back a page of the primary slot, refusals and the reload."""
    script = Script("flash")
    script.command("at_line %d" % first_line)
    script.open()
    script.read("status", flash.FLASH_STATUS, words=flash_status_is(busy=0, reload_pending=0, fallback=fallback))
    flash_command(script, "read_id", flash.READ_ID, 0, 0, spi_wait(4))
    script.read("id", flash.FLASH_ID, words=[0xEF4018])

    # erase the filled first sector of the slot, then program its second page
    page_address = flash.PRIMARY_FIRST + flash.PAGE
    page = bytes(random.Random(7).randrange(256) for _ in range(flash.PAGE))
    flash_command(script, "erase", flash.ERASE_SECTOR, flash.PRIMARY_FIRST, 0, SECTOR_ERASE_WAIT_NS + spi_wait(4))
    script.write("buffer", flash.FLASH_BUFFER, buffer_words(page))
    flash_command(script, "program", flash.PROGRAM, page_address, flash.PAGE, spi_wait(flash.PAGE) + PROGRAM_WAIT_NS)

    # read the page back over a cleared buffer
    script.write("buffer_clear", flash.FLASH_BUFFER, [0] * (flash.PAGE // 4))
    flash_command(script, "read", flash.READ, page_address, flash.PAGE, spi_wait(flash.PAGE))
    script.read("readback", flash.FLASH_BUFFER, flash.PAGE // 4, words=buffer_words(page))

    # the card's CRC over the page and the erased bytes around it
    region = bytes([0xFF] * 16) + page + bytes([0xFF] * 16)
    flash_command(script, "crc", flash.CRC, page_address - 16, len(region), spi_wait(len(region)))
    script.read("crc_value", flash.FLASH_CRC, words=[zlib.crc32(region)])

    # writes into the fallback slot are refused and leave it as it was
    for label, command, address, length in (("erase_fallback", flash.ERASE_SECTOR, flash.PRIMARY_FIRST - flash.SECTOR, 0),
                                            ("block_fallback", flash.ERASE_BLOCK, 0, 0),
                                            ("program_fallback", flash.PROGRAM, flash.PRIMARY_FIRST - flash.PAGE,
                                             flash.PAGE)):
        flash_command(script, label, command, address, length, 0, status=cardctl.REFUSED)
        script.read(label + "_reason", flash.FLASH_REFUSAL, words=[2])
    fallback_page = flash.PRIMARY_FIRST - flash.PAGE
    flash_command(script, "crc_fallback", flash.CRC, fallback_page, flash.PAGE, spi_wait(flash.PAGE))
    script.read("crc_fallback_value", flash.FLASH_CRC, words=[zlib.crc32(fill(fallback_page, flash.PAGE))])

    # a wrong key does nothing, the key reloads after its delay
    script.write("reload_wrong", flash.FLASH_RELOAD, [0x52454C45], status=cardctl.REFUSED)
    script.read("reload_wrong_reason", flash.FLASH_REFUSAL, words=[5])
    script.read("after_wrong", flash.FLASH_STATUS, words=flash_status_is(reload_pending=0, busy=0))
    script.command("mark reload")
    script.write("reload", flash.FLASH_RELOAD, [flash.RELOAD_KEY])
    script.read("pending", flash.FLASH_STATUS, words=flash_status_is(reload_pending=1))
    script.write("command_pending", flash.FLASH_COMMAND, [flash.READ_ID], status=cardctl.REFUSED)
    script.read("pending_reason", flash.FLASH_REFUSAL, words=[1])
    script.write("buffer_pending", flash.FLASH_BUFFER, [0], status=cardctl.REFUSED)
    script.read("buffer_reason", flash.FLASH_REFUSAL, words=[1])
    if reload_wait:
        script.command("wait_ns %d" % (RELOAD_DELAY_NS + RELOAD_PULSE_NS + 20000))

    # The PROGRAMN drive stays high until the delay after the key, then
    # falls once for the pulse length.
    def programn(outcome):
        sent = outcome.sent_ps.get("reload")
        answered = outcome.reply_ps.get("reload")
        if sent is None or answered is None:
            return ""
        falls = [time for time, level in outcome.programn if level != 1]
        early = [time for time in falls if time < sent + RELOAD_DELAY_NS * 1000]
        falls = [time for time in falls if time > sent]
        rises = [time for time, level in outcome.programn if level == 1 and time > sent]
        if early:
            return "programn_drive fell at %d ns, before the reload delay after the key" % (early[0] // 1000)
        if not reload_wait:
            return ""
        if len(falls) != 1 or len(rises) != 1:
            return "programn_drive fell %d times and rose %d times after the key, expected once" % (len(falls),
                                                                                                   len(rises))
        delay = (falls[0] - answered) / 1e6
        width = (rises[0] - falls[0]) / 1000
        script.reload_figures = (delay, width)
        if not sent <= falls[0] - RELOAD_DELAY_NS * 1000 <= answered:
            return "programn_drive fell %.3f us after the reload reply, outside the reload delay of %.3f us" % (
                delay, RELOAD_DELAY_NS / 1000)
        if abs(width - RELOAD_PULSE_NS) > 8:
            return "programn_drive low for %.0f ns, not %d ns" % (width, RELOAD_PULSE_NS)
        return ""
    script.check(programn)
    return script


def flash_reset_script(first_line, stop_line, stop_ns, erase=True):
    """Lose PLL_ETH during a block erase. The unit must come back busy and refuse commands until the flash is done."""
    script = Script("flash_reset")
    script.command("at_line %d" % first_line)
    script.open()
    if erase:
        flash_command(script, "erase", flash.ERASE_BLOCK, flash.PRIMARY_FIRST, 0, None)
    script.command("at_line %d" % stop_line)
    script.command("stop_osc %d" % stop_ns)
    script.command("wait_ns %d" % (stop_ns + 3000))

    script.generation += 1
    script.client = (script.generation & 0xFFFF) << 16 | host_script.HOST.port
    script.sequence = 0
    script.open("reopen")
    script.read("busy_after", flash.FLASH_STATUS, words=flash_status_is(busy=1))
    script.write("command_busy", flash.FLASH_COMMAND, [flash.READ_ID], status=cardctl.REFUSED)
    script.read("busy_reason", flash.FLASH_REFUSAL, words=[1])
    script.command("wait_ns %d" % BLOCK_ERASE_NS)
    script.read("idle_after", flash.FLASH_STATUS, words=flash_status_is(busy=0))

    # the filled sector at the start of the block is erased
    flash_command(script, "crc", flash.CRC, flash.PRIMARY_FIRST, 64, spi_wait(64))
    script.read("crc_value", flash.FLASH_CRC, words=[zlib.crc32(b"\xff" * 64)])
    return script


# Spy

def spy_status_is(**wanted):
    names = {"recording": 0, "freeze_pending": 1, "frozen": 2, "frozen_by_error": 3, "memory_full": 4,
             "playback_waiting": 5, "playback_running": 6, "capture_busy": 7}

    def check(words):
        word = words[0]
        for name, value in wanted.items():
            if name == "passes":
                found = word >> 8 & 0xFF
            else:
                found = word >> names[name] & 1
            if found != value:
                return "SPY_STATUS 0x%08x has %s %d, expected %d" % (word, name, found, value)
        return ""
    return check


def read_spy_lane(script, label, lane, store):
    script.write(label + "_lane", spy.REG_LANE, [lane])
    for start in range(0, spy.HALF_WORDS, spy.MAX_WORDS):
        count = min(spy.MAX_WORDS, spy.HALF_WORDS - start)

        def keep(words, start=start):
            store[start] = [word & 0x3FFFF for word in words]
            return ""
        script.read("%s_%04d" % (label, start), spy.DATA + start, count, words=keep)


def freeze_group_of(store):
    def keep(words):
        store["group"] = words[0] >> 16 & 0x1FF
        return ""
    return keep


def recorded_stream(store):
    halves = []
    for start in range(0, spy.HALF_WORDS, spy.MAX_WORDS):
        halves += store.get(start, [])
    if len(halves) != spy.HALF_WORDS or "group" not in store:
        return None
    return format(spy.stream_from_halves(halves, store["group"]), "0%db" % spy.STREAM_BITS)


def locate_stream(stream, bits):
    """Span of the lane's bits that the frozen stream holds, the words it wrote into the freeze group, or a problem.

    A lane may stop before the freeze group, so that the stream ends with the
    head of the oldest frame, or a few words into it, so that the stream
    starts with the tail of the newest frame. Only a span that ends at a
    frame end counts, because the marker bits of the next frame can match
    the head of the oldest one. The lanes are held at zero before line 0 and
    after the last line, and the memory may hold some of that time.
    """
    padded = "0" * len(stream) + bits + "0" * len(stream)
    found = []
    for words in range(-(spy.GROUP_BITS // 4) + 1, SPY_ROTATION_WORDS):
        cut = (len(stream) - 4 * words) % len(stream)
        ordered = stream[cut:] + stream[:cut]
        position = padded.find(ordered)
        while position >= 0:
            first = (position - len(stream)) // 4
            last = first + len(stream) // 4 - 1
            if position % 4 == 0 and frame_ending_at(bits, last):
                found.append(((first, last), max(0, -words)))
            position = padded.find(ordered, position + 1)
    if not found:
        return None, 0, "the frozen stream is not in the bits sent on the lane"
    if len(found) > 1:
        return None, 0, "the frozen stream matches the bits sent on the lane at %d places that end a frame" % len(found)
    return found[0][0], found[0][1], ""


def spy_freeze_script(first_line, freeze_line, lane, store, play_line=None, stop_line=None):
    """Freeze on command, read one lane back, then play the frozen pass in a loop until the stop command."""
    script = Script("spy_freeze")
    script.command("at_line %d" % first_line)
    script.open()
    script.write("settings", spy.REG_SETTINGS, [SPY_PLAY_LOOP])
    script.command("at_line %d" % (freeze_line - 3 * LINES_PER_EVENT * 6))
    script.read("recording", spy.REG_STATUS, words=spy_status_is(recording=1, frozen=0, memory_full=1))
    script.read("data_recording", spy.DATA, 1, status=cardctl.REFUSED)
    script.command("at_line %d" % freeze_line)
    script.write("freeze", spy.REG_COMMAND, [spy.COMMAND_FREEZE])
    script.command("wait_ns 1000")
    script.read("frozen", spy.REG_STATUS, words=lambda words: spy_status_is(frozen=1, recording=0)(words)
                or freeze_group_of(store)(words))
    read_spy_lane(script, "lane", lane, store)
    if play_line is None:
        return script

    # play, let two passes go by and stop in the third
    script.command("at_line %d" % play_line)
    script.write("play", spy.REG_COMMAND, [spy.COMMAND_PLAY])
    script.read("playing", spy.REG_STATUS, words=lambda words: "" if words[0] >> 5 & 3 else
                "SPY_STATUS 0x%08x shows no playback after the play command" % words[0])
    script.command("at_line %d" % stop_line)
    script.write("stop", spy.REG_COMMAND, [spy.COMMAND_STOP])
    script.command("wait_ns 1000")
    script.read("stopped", spy.REG_STATUS, words=spy_status_is(playback_waiting=0, playback_running=0, frozen=1))
    script.write("record", spy.REG_COMMAND, [spy.COMMAND_RECORD])
    script.command("wait_ns 1000")
    script.read("recording_again", spy.REG_STATUS, words=spy_status_is(recording=1, frozen=0))
    return script


def spy_stream_after(folder, lane, store, freeze_label="freeze"):
    """The frozen stream of the lane equals the bits sent on it and ends with a frame after the freeze command.

    The memories stop at the end of the first whole event slot that starts
    24 to 77 lines after the freeze group boundary, and each lane at the end
    of its own frame in that slot.
    """
    def check(text, outcome):
        stream = recorded_stream(store)
        if stream is None:
            return ["the frozen memory of lane %d was not read" % lane]
        bits = lane_bits(folder)[lane]
        span, words, problem = locate_stream(stream, bits)
        if problem:
            return ["lane %d: %s" % (lane, problem)]
        sent = line_at(text, outcome.sent_ps[freeze_label])
        answered = line_at(text, outcome.reply_ps[freeze_label])
        store["span"] = span
        store["lane"] = lane
        print("spy: lane %d holds lines %d to %d, %d words of them in freeze group %d, freeze sent at line %.0f and "
              "answered at line %.0f" % (lane, span[0], span[1], words, store["group"], sent, answered), flush=True)
        if not sent + 24 <= span[1] <= answered + 9 + 77 + 53:
            return ["lane %d: the frozen stream ends at line %d, not in the first whole slot after the freeze "
                    "command (line %.0f) and its reply (line %.0f)" % (lane, span[1], sent, answered)]
        return []
    return check


def lane_switches(text):
    """Lines of each lane's own switch requests, each the lane's last word before the jump, by lane."""
    switches = {}
    for lane, kind, time_ps in re.findall(r"^tb_hooks: lane (\d+) switches to +(played|live) after (\d+) ps$",
                                          text, re.M):
        switches.setdefault(int(lane), []).append((kind, math.floor(line_at(text, int(time_ps))) - RX_WORD_LINES))
    return switches


def recorded_newest(events, bits, lane, span):
    """Index of the newest recorded event and the line of its frame end on every lane, or a problem.

    The frame that ends the lane's stream gives the event number, which is
    taken at the event whose capture line is nearest the stream's end.
    """
    last = frame_ending_at(bits[lane], span[1])
    if last is None:
        return None, None, "lane %d sent no frame that ends at line %d" % (lane, span[1])
    number = last[1].event_number
    newest = event_near(events, number, span[1])
    if newest is None:
        return None, None, "no event 0x%03x near line %d in expected.txt" % (number, span[1])
    sent = event_frames(bits, events, newest)
    missing = [index for index, frame in enumerate(sent) if frame is None]
    if missing:
        return None, None, "lanes %s sent no frame of event %d (0x%03x)" % (" ".join(map(str, missing)), newest, number)
    ends = [frame_end(position) for position, _ in sent]
    if ends[lane] != span[1]:
        return None, None, "lane %d: the frame of event %d (0x%03x) ends at line %d, not where the stream ends (line " \
            "%d)" % (lane, newest, number, ends[lane], span[1])
    return newest, ends, ""


def frame_difference(frame, expected):
    differ = frame ^ expected
    first = FRAME_BITS - differ.bit_length()
    return "from bit %d (%s), %d bits differ" % (first, frame_field(first), bin(differ).count("1"))


def frame_field(position):
    if position < 8:
        return "marker"
    if position < 20:
        return "event number"
    if position < 200:
        return "status and jets"
    return "CRC"


def playback_after(folder, frames_path, store, first_line, end_line):
    """Every lane switches at its own frame end, and every slot comes out exactly at 1200 ns.

    Two whole passes must play all 85 recorded events, and every slot
    around them, live or played, must equal the model.
    """
    def check(text, outcome):
        span = store.get("span")
        if span is None:
            return ["the frozen span of the memory is not known"]
        if not os.path.isfile(frames_path):
            return ["no output log %s" % frames_path]
        events = indexed_events(folder)
        bits = lane_bits(folder)
        newest, ends, problem = recorded_newest(events, bits, store["lane"], span)
        if problem:
            return [problem]
        return judge_playback(text, outcome, events, bits, frames_path, store["lane"], ends, newest, first_line,
                              end_line)
    return check


def spy_error_script(first_line, lane, store):
    """After a freeze on a CRC error, read the erroring lane back."""
    script = Script("spy_error")
    script.command("at_line %d" % first_line)
    script.open()
    script.read("frozen", spy.REG_STATUS, words=lambda words: spy_status_is(frozen=1, frozen_by_error=1)(words)
                or freeze_group_of(store)(words))
    read_spy_lane(script, "lane", lane, store)
    return script


def spy_error_after(folder, lane, event, delay_events, store):
    """The memory stops at a frame end of the erroring lane in the first whole slot after the freeze delay.

    event is the index in the case of the event whose frame has the error.
    """
    def check(text, outcome):
        stream = recorded_stream(store)
        if stream is None:
            return ["the frozen memory of lane %d was not read" % lane]
        bits = lane_bits(folder)[lane]
        span, _, problem = locate_stream(stream, bits)
        if problem:
            return ["lane %d: %s" % (lane, problem)]

        # the erroring frame lies on the grid of the good ones
        number, line, _ = indexed_events(folder)[event - 1]
        before = frame_before(bits, number, line)
        if before is None:
            return ["lane %d sent no good frame of event %d (0x%03x), the one before the erroring frame" % (
                lane, event - 1, number)]
        error_end = (before[0] + 2 * FRAME_BITS) // 4 - 1
        distance = span[1] - error_end
        print("spy: lane %d holds lines %d to %d, the erroring frame ends at line %d, %d words before the last"
              % (lane, span[0], span[1], error_end, distance), flush=True)
        # the lane ends its frame in the first whole slot 24 to 77 words
        # after the freeze point, one or two frames after the delay
        frames_after = round(distance / LINES_PER_EVENT)
        if abs(distance - LINES_PER_EVENT * frames_after) > 1 or not \
                delay_events + 1 <= frames_after <= delay_events + 2:
            return ["lane %d: recording stopped %d words after the erroring frame, not %d or %d frames later" % (
                lane, distance, delay_events + 1, delay_events + 2)]
        return []
    return check


# Doctored host logs for the self-test

def reply_lines(lines, script):
    """Line numbers of the replies in the log, by the label of their request."""
    frames = [number for number, line in enumerate(lines) if line.startswith("frame ")]
    labels = [item.label for item in script.expects if item.answered]
    return dict(zip(labels, frames))


def doctor_reply(lines, number, change):
    """A copy of the log with the words of one reply changed and the frame encoded again."""
    fields = lines[number].split()
    parsed = host_script.packets.parse_frame(host_script.packets.parse_wire(bytes.fromhex(fields[3])))
    reply = cardctl.decode_reply(parsed.layers["udp"]["payload"])
    payload = cardctl.encode_reply(reply.opcode, reply.client, reply.sequence, reply.status, reply.count,
                                   reply.address, change(list(reply.words)))
    fields[3] = host_script.packets.wire(host_script.CARD.udp_reply(host_script.HOST, payload)).hex()
    copy = list(lines)
    copy[number] = " ".join(fields)
    return copy


def played_rows(folder, rows, lane):
    """Rows of an output log that hold a played frame of the lane, each with the index of the event it plays.

    A played frame comes out a whole number of passes after the output slot
    of the event it carries.
    """
    events = {line: (index, number) for index, (number, line, _) in enumerate(indexed_events(folder))}
    found = []
    for row, text in enumerate(rows):
        fields = text.split()
        if fields[0] != "frame" or int(fields[1]) != lane or int(fields[2]) % 4:
            continue
        number = int(fields[4], 16) >> 196 & 0xFFF
        slot = int(fields[2]) // 4 - LATENCY_LINES
        for line in range(slot - SPY_PASS_LINES, -1, -SPY_PASS_LINES):
            if line in events and events[line][1] == number:
                found.append((row, events[line][0]))
                break
    return found


# Capture to depth. Event numbers repeat every 4,096 events, so a record is
# matched to its event by its place in the stimulus and not by number alone.

DEPTH_RECORDS = 1000


def ordered_frames(bits):
    """Start bit of every frame of one lane, in the order sent."""
    starts = []
    position = bits.find(MARKER)
    while 0 <= position <= len(bits) - FRAME_BITS:
        starts.append(position)
        position = bits.find(MARKER, position + FRAME_BITS)
    return starts


def depth_stimulus(folder, state):
    """Lane bits and frame starts of the case, read once on the first record checked."""
    if "bits" not in state:
        with open(os.path.join(folder, "case.json")) as handle:
            state["first_number"] = json.load(handle)["first_event_number"]
        state["bits"] = lane_bits(folder)
        state["starts"] = [ordered_frames(bits) for bits in state["bits"]]
    return state


def depth_record_check(index, folder, arm_line, state):
    """Record index must hold the frames of the selected event SELECTED_EVERY * index after the first one."""
    def check(words):
        if len(words) != capture.RECORD_WORDS:
            return "record %d has %d words" % (index, len(words))
        depth_stimulus(folder, state)
        frames = capture.split_record(words)
        number = capture.decode_frame(frames[0])["event_number"]

        # place the first record at the occurrence of its number nearest the arm
        if index == 0:
            candidates = [event for event in range(len(state["starts"][0]))
                          if (state["first_number"] + event) % EVENT_NUMBERS == number]
            if not candidates:
                return "record 0 holds event number 0x%03x, which was never sent" % number
            state["first_event"] = min(candidates, key=lambda event: abs(state["starts"][0][event] // 4 - arm_line))
        if "first_event" not in state:
            return "record %d checked before record 0" % index
        event = state["first_event"] + SELECTED_EVERY * index
        state.setdefault("events", {})[index] = event
        wanted = (state["first_number"] + event) % EVENT_NUMBERS
        if number != wanted:
            return "record %d holds event number 0x%03x, expected 0x%03x of event %d" % (index, number, wanted, event)
        problems = []
        for lane, frame in enumerate(frames):
            starts = state["starts"][lane]
            if event >= len(starts):
                problems.append("record %d lane %d: event %d was not sent" % (index, lane, event))
                continue
            sent = int(state["bits"][lane][starts[event]:starts[event] + FRAME_BITS], 2)
            if not spy.decode_frame(sent).crc_ok:
                problems.append("record %d lane %d: the frame sent for event %d fails its CRC" % (index, lane, event))
            elif frame != sent:
                differ = frame ^ sent
                problems.append("record %d (event %d, number 0x%03x) lane %d differs from the sent frame from bit %d, "
                                "%d bits differ" % (index, event, number, lane, FRAME_BITS - differ.bit_length(),
                                                    bin(differ).count("1")))
        return "; ".join(problems)
    return check


def capture_depth_script(first_line, arm_line, records, folder):
    """Arm, capture past the given number of records, disarm, and read each one back and compare it."""
    script = Script("capture_depth")
    script.command("at_line %d" % first_line)
    script.open()
    script.command("at_line %d" % arm_line)
    script.read("ready", capture.CAPTURE_STATUS, words=capture_status_is(armed=0, configured=1, busy=0, records=0))
    script.write("arm", capture.CAPTURE_COMMAND, [capture.ARM])
    script.read("armed", capture.CAPTURE_STATUS, words=capture_status_is(armed=1, configured=1, full=0))

    # disarm one record period after the last record needed is written
    wait = (records + 1) * SELECTED_EVERY * LINES_PER_EVENT + 14 * LINES_PER_US
    script.command("at_line %d" % (arm_line + wait))
    script.write("disarm", capture.CAPTURE_COMMAND, [capture.DISARM])
    script.command("wait_ns 6000")
    script.read("disarmed", capture.CAPTURE_STATUS,
                words=capture_status_is(armed=0, busy=0, full=0, overrun=0, min_records=records))

    state = {}
    for index in range(records):
        script.write("fetch%d" % index, capture.READOUT_RECORD, [index])
        script.command("wait_ns 6000")
        script.read("fetched%d" % index, capture.CAPTURE_STATUS, words=capture_status_is(fetched=1, short=0, busy=0))
        script.read("record%d" % index, capture.READOUT_DATA, capture.RECORD_WORDS,
                    words=depth_record_check(index, folder, arm_line, state))

    # the first record is the first selected event after the arm
    def first_after_arm(outcome):
        if "first_event" not in state:
            return "no record was placed in the stimulus"
        line = state["starts"][0][state["first_event"]] // 4
        if not arm_line - 2 * LINES_PER_EVENT <= line <= arm_line + (SELECTED_EVERY + 1) * LINES_PER_EVENT:
            return "record 0 holds event %d, sent at line %d, not the first selected after the arm at line %d" % (
                state["first_event"], line, arm_line)
        return ""
    script.check(first_after_arm)
    script.state = state
    return script


# Release runs

REG_NO_RESULT_COUNT = 0x0083
REG_SCORE_ERRORS = 0x0101
CARD_RUNNING = 0x304F
CARD_ATTEMPTS = 0xF00
LANE_STATUS_SYNC = 0x1
COUNTERS_COUNTED = ("rx_frames", "requests_executed", "tx_frames")


def counter_deltas(labels, requests):
    """Between two counter reads every request is received, executed and answered once, and nothing else counts."""
    def check(outcome):
        problems = []
        for (before, sent_before), (after, sent_after) in zip(zip(labels, requests), zip(labels[1:], requests[1:])):
            first = outcome.replies.get(before)
            second = outcome.replies.get(after)
            size = len(cardctl.COUNTER_NAMES)
            if not first or not second or len(first.words) != size or len(second.words) != size:
                continue
            wanted = sent_after - sent_before
            for index, name in enumerate(cardctl.COUNTER_NAMES):
                change = (second.words[index] - first.words[index]) & 0xFFFFFFFF
                if change != (wanted if name in COUNTERS_COUNTED else 0):
                    problems.append("%s: %s rose by %d since %s, expected %d" % (
                        after, name, change, before, wanted if name in COUNTERS_COUNTED else 0))
        return "; ".join(problems[:4])
    return check


def status_round(script, label, armed, memory, counter_labels, counter_requests, full=1):
    """Card, lane, spy, capture and Ethernet status, each read checked."""
    def card_status(words):
        memory.setdefault("attempts", words[0] & CARD_ATTEMPTS)
        if words[0] & ~CARD_ATTEMPTS != CARD_RUNNING or words[0] & CARD_ATTEMPTS != memory["attempts"]:
            return "CARD_STATUS 0x%08x, expected 0x%08x with %d release attempts" % (
                words[0], CARD_RUNNING | memory["attempts"], memory["attempts"] >> 8)
        return ""

    # the first events after sync leave with no result, and no later one
    def no_results(words):
        memory.setdefault("no_results", words[0])
        if words[0] != memory["no_results"]:
            return "NO_RESULT_COUNT %d, %d at the start" % (words[0], memory["no_results"])
        return ""

    def capture_records(words):
        problem = capture_status_is(armed=armed, full=0, overrun=0, **({"configured": 1} if armed else {}))(words)
        records = words[0] >> 16 & 0x3FFF
        if not problem and records < memory.get("records", 0):
            problem = "CAPTURE_STATUS holds %d records, fewer than the %d before" % (records, memory["records"])
        memory["records"] = records
        return problem

    def counts(words):
        written, skipped = words[0] & 0xFFFF, words[0] >> 16
        if skipped:
            return "CAPTURE_COUNTS 0x%08x, %d selected events skipped" % (words[0], skipped)
        if written < memory.get("written", 0):
            return "CAPTURE_COUNTS 0x%08x, fewer records written than the %d before" % (words[0], memory["written"])
        memory["written"] = written
        return ""

    script.read(label + "_card", cardctl.REG_CARD_STATUS, words=card_status)
    script.read(label + "_flags", cardctl.REG_CARD_FLAGS, words=[0])
    script.read(label + "_locked", cardctl.REG_LANE_LOCKED, words=[0xFFFFFFFF])
    script.read(label + "_lane_status", cardctl.REG_LANE_STATUS, words=[LANE_STATUS_SYNC])
    script.read(label + "_no_result", REG_NO_RESULT_COUNT, words=no_results)
    script.read(label + "_score_errors", REG_SCORE_ERRORS, words=[0])
    script.read(label + "_spy", spy.REG_STATUS, words=spy_status_is(
        recording=1, freeze_pending=0, frozen=0, frozen_by_error=0, memory_full=full, playback_waiting=0,
        playback_running=0, passes=0))
    script.read(label + "_capture", capture.CAPTURE_STATUS, words=capture_records)
    script.read(label + "_overruns", capture.CAPTURE_OVERRUNS, words=[0])
    script.read(label + "_counts", spy.REG_CAPTURE, words=counts)
    script.read(label + "_counters", cardctl.ETH_COUNTERS, len(cardctl.COUNTER_NAMES), words=any_words)
    counter_labels.append(label + "_counters")
    counter_requests.append(len(script.expects))


def busy_script(folder, first_line, arm_line, load_line, disarm_line, round_lines, end_line, image_second,
                records, record_events):
    """Status rounds over the whole run, capture armed, a bank load and swap in the middle, records read back.

    record_events gives, for each record kept, the event index, number and
    capture line of the selected event it must hold.
    """
    script = Script("release_busy")
    memory, counter_labels, counter_requests = {}, [], []
    script.command("at_line %d" % first_line)
    script.open()

    # Drop what an earlier check of a log remembered, because the self-test
    # checks doctored copies of the same log with the same script.
    def depth(words):
        memory.clear()
        return "" if words == [CAPTURE_DEPTH] else "CAPTURE_DEPTH %s, expected %d" % (words, CAPTURE_DEPTH)
    script.read("depth", capture.CAPTURE_DEPTH, words=depth)
    script.read("counts_before", spy.REG_CAPTURE, words=any_words)
    status_round(script, "round00", 0, memory, counter_labels, counter_requests, full=0)

    # arm halfway between two selected events
    script.command("at_line %d" % arm_line)
    script.read("ready", capture.CAPTURE_STATUS, words=capture_status_is(armed=0, configured=1, busy=0, records=0))
    script.write("arm", capture.CAPTURE_COMMAND, [capture.ARM])
    script.read("armed", capture.CAPTURE_STATUS, words=capture_status_is(armed=1, configured=1, full=0))

    # rounds every round_lines, the bank load in place of the rounds it overlaps
    loaded = False
    number = 1
    line = arm_line + round_lines
    while line + ROUND_TIME_LINES < disarm_line:
        if not loaded and line + ROUND_TIME_LINES > load_line:
            script.command("at_line %d" % load_line)
            script.read("bank_before", cardctl.REG_BANK_STATUS, words=host_script.bank_is(0, host_script.IDLE_EMPTY))
            host_script.load_bank(script, image_second, "load1")
            script.read("verified1", cardctl.REG_BANK_STATUS,
                        words=host_script.bank_is(0, host_script.IDLE_VERIFIED))
            host_script.swap_and_drain(script, "load1", 1)
            loaded = True
            line = load_line + LOAD_LINES
            continue
        script.command("at_line %d" % line)
        status_round(script, "round%02d" % number, 1, memory, counter_labels, counter_requests)
        number += 1
        line += round_lines

    # disarm between two selections, then the counts must agree
    script.command("at_line %d" % disarm_line)
    script.write("disarm", capture.CAPTURE_COMMAND, [capture.DISARM])
    script.command("wait_ns 6000")
    script.read("disarmed", capture.CAPTURE_STATUS,
                words=capture_status_is(armed=0, busy=0, full=0, overrun=0, records=records))
    script.read("overruns_after", capture.CAPTURE_OVERRUNS, words=[0])
    script.read("counts_after", spy.REG_CAPTURE, words=any_words)

    def selected(outcome):
        before = outcome.replies.get("counts_before")
        after = outcome.replies.get("counts_after")
        if not before or not after:
            return ""
        written = (after.words[0] - before.words[0]) & 0xFFFF
        skipped = (after.words[0] >> 16) - (before.words[0] >> 16)
        kept = outcome.replies["disarmed"].words[0] >> 16 & 0x3FFF if "disarmed" in outcome.replies else -1
        print("release: capture kept %d records, the spy selected %d events (%d written, %d skipped), %d expected"
              % (kept, written + skipped, written, skipped, records), flush=True)
        if written + skipped != kept or skipped:
            return "the spy selected %d events (%d skipped), the capture unit kept %d" % (
                written + skipped, skipped, kept)
        return ""
    script.check(selected)

    # every record back through the data window, each against the frames sent for its event
    stimulus = stimulus_of(folder)
    found = {}
    for index, (event, _, capture_line) in sorted(record_events.items()):
        script.write("fetch%d" % index, capture.READOUT_RECORD, [index])
        script.command("wait_ns 6000")
        script.read("fetched%d" % index, capture.CAPTURE_STATUS, words=capture_status_is(fetched=1, short=0, busy=0))
        script.read("record%d" % index, capture.READOUT_DATA, capture.RECORD_WORDS,
                    words=record_check(index, stimulus, found, capture_line, wanted=event))

    # count the records read against those kept
    def read_back(outcome):
        read = [index for index in range(records) if "record%d" % index in outcome.replies]
        differ = {problem.split(":")[0] for problem in outcome.problems if re.match(r"record\d+: ", problem)}
        print("release: %d of %d records read back, %d of them differ from the frames sent"
              % (len(read), records, len(differ)), flush=True)
        if len(read) != records or sorted(record_events) != list(range(records)):
            return "%d of the %d records kept were read back" % (len(read), records)
        return ""
    script.check(read_back)

    # the last round after the readout, with capture disarmed
    script.command("at_line %d" % end_line)
    status_round(script, "round%02d" % number, 0, memory, counter_labels, counter_requests)
    script.check(counter_deltas(counter_labels, counter_requests))
    return script


# A load of 1082 words in 12 writes, its verify, the swap and the drain
# polls take about 260 us, and a status round about 31 us
LOAD_LINES = 500 * LINES_PER_US
ROUND_TIME_LINES = 40 * LINES_PER_US


def spy_release_script(first_line, freeze_line, stores, group, play_line, stop_line):
    """Freeze on command, read every lane back, then play the frozen pass in a loop until the stop command."""
    script = Script("spy_release")
    script.command("at_line %d" % first_line)
    script.open()
    script.write("settings", spy.REG_SETTINGS, [SPY_PLAY_LOOP])
    script.command("at_line %d" % (freeze_line - 3 * LINES_PER_EVENT * 6))
    script.read("recording", spy.REG_STATUS, words=spy_status_is(recording=1, frozen=0, memory_full=1))
    script.read("data_recording", spy.DATA, 1, status=cardctl.REFUSED)
    script.command("at_line %d" % freeze_line)
    script.write("freeze", spy.REG_COMMAND, [spy.COMMAND_FREEZE])
    script.command("wait_ns 1000")
    script.read("frozen", spy.REG_STATUS, words=lambda words: spy_status_is(frozen=1, recording=0)(words)
                or freeze_group_of(group)(words))
    for lane, store in enumerate(stores):
        read_spy_lane(script, "lane%02d" % lane, lane, store)
    script.read("still_frozen", spy.REG_STATUS, words=spy_status_is(frozen=1, recording=0, playback_running=0))

    # play, let two passes go by and stop in the third
    script.command("at_line %d" % play_line)
    script.write("play", spy.REG_COMMAND, [spy.COMMAND_PLAY])
    script.read("playing", spy.REG_STATUS, words=lambda words: "" if words[0] >> 5 & 3 else
                "SPY_STATUS 0x%08x shows no playback after the play command" % words[0])
    script.command("at_line %d" % stop_line)
    script.write("stop", spy.REG_COMMAND, [spy.COMMAND_STOP])
    script.command("wait_ns 1000")
    script.read("stopped", spy.REG_STATUS, words=spy_status_is(playback_waiting=0, playback_running=0, frozen=1))
    script.write("record", spy.REG_COMMAND, [spy.COMMAND_RECORD])
    script.command("wait_ns 1000")
    script.read("recording_again", spy.REG_STATUS, words=spy_status_is(recording=1, frozen=0))
    return script


def spy_lanes_after(folder, stores, group, result):
    """Every lane's frozen stream is a run of the bits sent on it and ends with its frame of one newest event."""
    def check(text, outcome):
        problems, inside = [], []
        result.pop("ends", None)
        if "bits" not in result:
            result["bits"] = lane_bits(folder)
        bits = result["bits"]
        sent = line_at(text, outcome.sent_ps["freeze"])
        answered = line_at(text, outcome.reply_ps["freeze"])
        ends, newest = [], set()
        for lane, store in enumerate(stores):
            store["group"] = group.get("group")
            stream = recorded_stream(store)
            if stream is None:
                problems.append("the frozen memory of lane %d was not read" % lane)
                continue
            span, words, problem = locate_stream(stream, bits[lane])
            if problem:
                problems.append("lane %d: %s" % (lane, problem))
                continue
            if words:
                inside.append((lane, words))
            store["span"], store["lane"] = span, lane
            last = frame_ending_at(bits[lane], span[1])
            if not sent + 24 <= span[1] <= answered + 9 + 77 + 53:
                problems.append("lane %d: the frozen stream ends at line %d, not in the first whole slot after the "
                                "freeze command (line %.0f) and its reply (line %.0f)" % (lane, span[1], sent, answered))
            ends.append(span[1])
            newest.add(last[1].event_number)
        if problems:
            return problems[:8]
        if len(newest) != 1:
            return ["the lanes' frozen streams end with frames of events %s, not of one" % " ".join(
                "0x%03x" % number for number in sorted(newest))]
        result["ends"] = ends
        result["newest"] = newest.pop()
        print("spy: all %d lanes hold 85 events up to event 0x%03x, ending from line %d to %d, freeze sent at line "
              "%.0f, freeze group %d" % (len(stores), result["newest"], min(ends), max(ends), sent,
                                         group.get("group")), flush=True)
        if inside:
            print("spy: %d of %d lanes stopped inside freeze group %d (lane, words: %s)" % (
                len(inside), len(stores), group.get("group"), " ".join("%d,%d" % item for item in inside)),
                flush=True)

        # Decode every lane with the host tool, each from its own frame end
        events = set()
        for lane, store in enumerate(stores):
            halves = []
            for start in range(0, spy.HALF_WORDS, spy.MAX_WORDS):
                halves += store.get(start, [])
            frames = spy.ring_events(halves)
            numbers = tuple(frame.event_number for frame in frames)
            if len(frames) != 85 or not all(frame.crc_ok for frame in frames):
                problems.append("lane %d: the host tool decodes %d frames, %d with a bad CRC, not 85 good ones" % (
                    lane, len(frames), sum(not frame.crc_ok for frame in frames)))
            elif numbers[-1] != result["newest"]:
                problems.append("lane %d: the host tool's newest frame is event 0x%03x, not 0x%03x" % (
                    lane, numbers[-1], result["newest"]))
            events.add(numbers)
        if problems:
            return problems[:8]
        if len(events) != 1:
            return ["the host tool decodes %d different event lists over the lanes" % len(events)]
        print("spy: the host tool decodes events 0x%03x to 0x%03x on every lane" % (
            next(iter(events))[0], result["newest"]), flush=True)
        return []
    return check


def release_playback_after(folder, frames_path, lane, result, first_line, end_line):
    """Every lane switches at its own frame end, and every slot comes out exactly at 1200 ns.

    The events are taken by their place in the case, because event numbers
    repeat every 4096 events in a long case.
    """
    def check(text, outcome):
        if "ends" not in result:
            return ["the frozen streams were not located"]
        if not os.path.isfile(frames_path):
            return ["no output log %s" % frames_path]
        bits = result["bits"]
        ends = result["ends"]
        events = indexed_events(folder)
        newest = next((index for index, (number, line, _) in enumerate(events)
                       if number == result["newest"] and line >= max(ends)), None)
        if newest is None or newest < 84:
            return ["no event 0x%03x after line %d in expected.txt" % (result["newest"], max(ends))]
        return judge_playback(text, outcome, events, bits, frames_path, lane, ends, newest, first_line, end_line)
    return check


def judge_playback(text, outcome, events, bits, frames_path, lane, ends, newest, first_line, end_line):
    """Problems of a playback, judged from the switch requests and the output log.

    newest is the index of the newest recorded event and ends the line of
    its frame end on every lane. Each event is taken by its index, so the
    judgement holds in cases longer than 4096 events.
    """
    if newest < 84:
        return ["the newest recorded event is event %d, so 85 events were not recorded" % newest]

    # every lane switches after its own frame end, in the same slots
    play_sent = line_at(text, outcome.sent_ps["play"])
    stop_sent = line_at(text, outcome.sent_ps["stop"])
    stop_answered = line_at(text, outcome.reply_ps["stop"])
    switches = lane_switches(text)
    first = switches.get(lane, [("none", 0)])[0][1]
    passes_before, rest = divmod(first - ends[lane], SPY_PASS_LINES)
    last = switches.get(lane, [("none", 0)])[-1][1]
    played_slots, rest_end = divmod(last - first, LINES_PER_EVENT)
    print("playback: lane %d switches after lines %s, play sent at line %.0f, stop sent at line %.0f and "
          "answered at line %.0f, the newest recorded event %d (0x%03x) ends on the lanes from line %d to %d" % (
              lane, " ".join("%d" % line for _, line in switches.get(lane, [])), play_sent, stop_sent,
              stop_answered, newest, events[newest][0], min(ends), max(ends)), flush=True)
    if rest or rest_end or passes_before < 1 or not 0 < first - play_sent <= SPY_PASS_LINES + 131:
        return ["lane %d does not switch to played words after its last recorded frame end (line %d) in the "
                "first pass after the play command" % (lane, ends[lane])]
    if not stop_sent < last <= stop_answered + 131:
        return ["lane %d returns to the pins after line %d, not in the first slot after the stop command"
                % (lane, last)]
    if played_slots < 2 * 85:
        return ["playback lasts %d slots, less than two passes" % played_slots]
    problems = []
    for index, end in enumerate(ends):
        start = end + passes_before * SPY_PASS_LINES
        wanted = [("played", start + SPY_PASS_LINES * number) for number in range(-(-played_slots // 85))]
        wanted.append(("live", start + LINES_PER_EVENT * played_slots))
        if switches.get(index, []) != wanted:
            problems.append("lane %d switches after %s, not after %s" % (
                index, " ".join("%s %d" % item for item in switches.get(index, [])) or "no line",
                " ".join("%s %d" % item for item in wanted)))
    if problems:
        return problems[:8]

    # the live frames that end at the lanes' switches are of one event
    switch = set()
    for index, end in enumerate(ends):
        frame = frame_ending_at(bits[index], end + passes_before * SPY_PASS_LINES)
        switch.add(frame[1].event_number if frame else None)
    if len(switch) != 1 or None in switch:
        return ["the lanes' last live frames before the switch belong to events %s, not to one" % (
            " ".join("0x%03x" % number if number is not None else "none" for number in switch))]
    switch_number = switch.pop()
    switch_line = max(ends) + passes_before * SPY_PASS_LINES
    switch_slot = next((index for index, (number, line, _) in enumerate(events)
                        if number == switch_number and line >= switch_line), None)
    if switch_slot is None:
        return ["no event 0x%03x after line %d in expected.txt" % (switch_number, switch_line)]

    # each slot in the window against its own or its recorded event
    output = {}
    with open(frames_path) as handle:
        for row in handle:
            fields = row.split()
            if fields[0] == "frame":
                output[(int(fields[1]), int(fields[2]))] = int(fields[4], 16)
    counts, sources = {}, {}
    for index, (number, line, _) in enumerate(events):
        if not first_line <= line < end_line:
            continue
        step = index - switch_slot
        if 1 <= step <= played_slots:
            source, where = newest - 84 + (step - 1) % 85, (step - 1) // 85 + 1
            label = "event slot %d (0x%03x, capture line %d), pass %d, plays event %d (0x%03x)" % (
                index, number, line, where, source, events[source][0])
            key = "pass %d" % where
        else:
            source, label, key = index, "event slot %d (0x%03x, capture line %d), live" % (index, number, line), \
                "live"
        counts[key] = counts.get(key, 0) + 1
        sources.setdefault(key, set()).add(source)
        if events[source][2] is None:
            problems.append("%s: the model has no frames of that event" % label)
            continue
        for output_lane, frame in enumerate(events[source][2]):
            start = 4 * (line + LATENCY_LINES)
            seen = output.get((output_lane, start))
            if seen is None:
                problems.append("%s: output lane %d has no good frame at bit %d (1200 ns)"
                                % (label, output_lane, start))
            elif seen != frame:
                problems.append("%s: output lane %d differs from the model %s" % (
                    label, output_lane, frame_difference(seen, frame)))
    print("playback: slots scored %s" % ", ".join("%s %d" % item for item in sorted(counts.items())), flush=True)
    recorded = set(range(newest - 84, newest + 1))
    for key in ("pass 1", "pass 2"):
        missing = sorted(recorded - sources.get(key, set()))
        if missing:
            problems.append("%s does not play events %s of the 85 recorded" % (
                key, " ".join("%d" % index for index in missing)))
    if problems:
        wrong = []
        for problem in problems:
            slot = problem.split(":")[0]
            if slot not in wrong:
                wrong.append(slot)
        print("playback: %d slot lanes wrong in %d slots:\n  %s" % (len(problems), len(wrong), "\n  ".join(wrong)),
              flush=True)
    return problems[:8]


# Reload and Ethernet reset

def flash_reload_reset_script(first_line, stop_line, stop_ns):
    """Send the reload, then lose PLL_ETH in its wait. The reload must stay pending and pull PROGRAMN once."""
    script = Script("flash_reload_reset")
    script.command("at_line %d" % first_line)
    script.open()
    script.read("status", flash.FLASH_STATUS, words=flash_status_is(busy=0, reload_pending=0))
    script.command("mark reload")
    script.write("reload", flash.FLASH_RELOAD, [flash.RELOAD_KEY])
    script.read("pending", flash.FLASH_STATUS, words=flash_status_is(reload_pending=1))
    script.command("at_line %d" % stop_line)
    script.command("stop_osc %d" % stop_ns)
    script.command("wait_ns %d" % (stop_ns + 3000))

    # a new session sees the reload still pending and a second one refused
    script.generation += 1
    script.client = (script.generation & 0xFFFF) << 16 | host_script.HOST.port
    script.sequence = 0
    script.open("reopen")
    script.read("pending_after", flash.FLASH_STATUS, words=flash_status_is(reload_pending=1))
    script.write("reload_again", flash.FLASH_RELOAD, [flash.RELOAD_KEY], status=cardctl.REFUSED)
    script.read("reload_again_reason", flash.FLASH_REFUSAL, words=[1])
    script.command("wait_ns %d" % (RELOAD_DELAY_NS + RELOAD_PULSE_NS + 20000))

    # The wait holds while clk_eth is stopped or in reset, so PROGRAMN falls
    # the reload delay after the answer plus about the length of the stop.
    def programn(outcome):
        sent = outcome.sent_ps.get("reload")
        answered = outcome.reply_ps.get("reload")
        if sent is None or answered is None:
            return ""
        falls = [time for time, level in outcome.programn if level != 1 and time > sent]
        rises = [time for time, level in outcome.programn if level == 1 and time > sent]
        if len(falls) != 1 or len(rises) != 1:
            return "programn_drive fell %d times and rose %d times after the key, expected once" % (len(falls),
                                                                                                   len(rises))
        held = falls[0] - RELOAD_DELAY_NS * 1000
        earliest = sent + stop_ns * 500
        latest = answered + (stop_ns + 1000) * 1000
        width = (rises[0] - falls[0]) / 1000
        print("flash_reload_reset: programn_drive fell %.3f us after the reload reply, low for %.0f ns" % (
            (falls[0] - answered) / 1e6, width), flush=True)
        if not earliest <= held <= latest:
            return "programn_drive fell %.3f us after the reload reply, not the reload delay and the stop of %d ns" % (
                (falls[0] - answered) / 1e6, stop_ns)
        if abs(width - RELOAD_PULSE_NS) > 8:
            return "programn_drive low for %.0f ns, not %d ns" % (width, RELOAD_PULSE_NS)
        return ""
    script.check(programn)
    return script


# Counter reads in each domain state

COUNTER_READ = re.compile(r"^tb_top: line (\d+)\s+read 0x(\w{4}) data 0x\w{8}: status (\d+), read data 0x(\w{8})$", re.M)
NO_RESULT_EVENT = re.compile(r"^event \d+ number 0x\w+ capture line (\d+) latency ns.*, no result$", re.M)


def no_result_reads_after(count_lines, stable_line):
    """NO_RESULT_COUNT read at count_lines equals the no-result frames sent before it, and stays until stable_line."""
    def check(text, outcome):
        reads = {(int(line), address): (int(status), int(data, 16))
                 for line, address, status, data in COUNTER_READ.findall(text)}
        lost = [int(line) for line in NO_RESULT_EVENT.findall(text)]
        problems = []
        for line in count_lines:
            status, count = reads.get((line, "0083"), (None, None))
            wanted = sum(1 for capture in lost if capture + LATENCY_LINES < line)
            print("counters: NO_RESULT_COUNT %s at line %d, %d no-result events sent before it" % (
                count, line, wanted), flush=True)
            if status != 0:
                problems.append("NO_RESULT_COUNT at line %d answered status %s" % (line, status))
            elif count != wanted or wanted == 0:
                problems.append("NO_RESULT_COUNT at line %d reads %d, %d no-result frames were sent" % (
                    line, count, wanted))
        later = reads.get((stable_line, "0083"))
        first = reads.get((count_lines[0], "0083"))
        if later != first:
            problems.append("NO_RESULT_COUNT %s at line %d, %s at line %d with no event lost between" % (
                first, count_lines[0], later, stable_line))
        return problems
    return check


# Link speed: the PHY links at 100 Mb/s for a while and then at 1000 Mb/s
# again. Requests on the slow link are refused and never answered.
ETH_LINK = 0x2004
LINK_SLOW_SEEN = 1 << 2
SLOW_LINK_NS = 20000
RX_ERROR_COUNTERS = ("rx_fcs_errors", "rx_length_errors", "rx_code_errors", "rx_overflows",
                     "dropped_address", "dropped_protocol", "dropped_header")


def link_speed_script(first_line):
    """Frames at 100 Mb/s refused and flagged in ETH_LINK, normal replies at 1000 Mb/s again."""
    script = Script("link_speed")
    script.strict = True
    script.command("at_line %d" % first_line)
    script.open()
    script.read("link_before", ETH_LINK, words=[0])
    script.read("counters_before", cardctl.ETH_COUNTERS, len(cardctl.COUNTER_NAMES), words=any_words)

    # Send a write, a ping and an ARP request at 100 Mb/s
    script.command("rx_speed 100")
    script.command("wait_ns 2000")
    script.sequence = (script.sequence + 1) & 0xFFFF
    script.command("send slow_write %s" % script.frame(cardctl.WRITE, host_script.REG_SEED_THRESHOLD, [9]))
    script.expect("slow_write", cardctl.WRITE, host_script.REG_SEED_THRESHOLD, cardctl.DONE, 1, answered=False)
    host = host_script.HOST
    card = host_script.CARD
    script.command("send slow_ping %s" % host_script.packets.wire(host.ping(card, 7, 1, b"at 100 Mb/s")).hex())
    script.command("send slow_arp %s" % host_script.packets.wire(host.arp_request(card)).hex())
    script.command("wait_ns %d" % SLOW_LINK_NS)
    script.command("rx_speed 1000")
    script.command("wait_ns 1000")

    # The refused write's number is still free, so the read with it runs
    script.sequence = (script.sequence - 1) & 0xFFFF
    script.read("threshold_after", host_script.REG_SEED_THRESHOLD, words=[8])
    script.read("link_after", ETH_LINK, words=[LINK_SLOW_SEEN])
    script.write("link_clear", ETH_LINK, [LINK_SLOW_SEEN])
    script.read("link_cleared", ETH_LINK, words=[0])
    script.command("send fast_ping %s" % host_script.packets.wire(host.ping(card, 7, 2, b"at 1000 Mb/s")).hex())
    script.expect_frame("fast_ping", card.echo_reply(host, 7, 2, b"at 1000 Mb/s"))
    script.read("counters_after", cardctl.ETH_COUNTERS, len(cardctl.COUNTER_NAMES), words=any_words)

    # Only the frames sent at 1000 Mb/s are received, and none counts as an error
    def counted(outcome):
        before = outcome.replies.get("counters_before")
        after = outcome.replies.get("counters_after")
        size = len(cardctl.COUNTER_NAMES)
        if not before or not after or len(before.words) != size or len(after.words) != size:
            return "the counter reads are missing"
        delta = {name: after.words[index] - before.words[index] for index, name in enumerate(cardctl.COUNTER_NAMES)}
        wanted = {name: 0 for name in RX_ERROR_COUNTERS}
        wanted.update({"rx_frames": 6, "requests_executed": 5, "icmp_replies": 1, "arp_replies": 0})
        wrong = ["%s %d, expected %d" % (name, delta[name], value) for name, value in wanted.items()
                 if delta[name] != value]
        return "counter changes: " + ", ".join(wrong) if wrong else ""
    script.check(counted)
    return script
