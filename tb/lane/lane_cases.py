"""Stimulus and expected verdicts for the lane side unit testbench."""

import json
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from trigger_model.frames import (  # noqa: E402
    FRAME_BITS, LANES, SLOTS, WORD_BITS, build_frame, input_payload, read_lanes_hex, write_lanes_hex)
from trigger_model.lanes import decode_lane  # noqa: E402
from trigger_model.timing import lane_verdicts, measure, offset_history  # noqa: E402

ALL_LANES = (1 << LANES) - 1
FIRST_LANE = 12
# The lane side takes rst_lane through one register before its blocks
RESET_COPY_WORDS = 1


def read_pipe_words():
    """Take the receive pipeline depth from the lane package."""
    path = os.path.join(ROOT, "rtl", "lane", "lane_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam int RX_PIPE_WORDS\s*=\s*(\d+);", handle.read())
    if not match:
        raise ValueError("RX_PIPE_WORDS not found in %s" % path)
    return int(match.group(1))


# The receivers work RX_PIPE_WORDS behind rx_word, so a reset of the receiver
# logic covers the stream words that were on rx_word that much earlier
RX_PIPE_WORDS = read_pipe_words()
TOWER_EVENTS = 400
# The spy raises its numbering request this many words before the release
# point that ends the slot of a switch, in word 3 of the slot
SPY_REALIGN_WORDS = 50


class Scenario:
    """One stimulus: lanes, disturbances, bench actions and expected live ranges."""

    def __init__(self, name, events, seed, bit_offset=0, delays=None, first_event_number=0x100,
                 lane_enable=ALL_LANES, lead_in=20, tail_words=260, plan=None):
        self.name = name
        self.events = events
        self.random = random.Random(seed)
        self.bit_offset = bit_offset
        self.delays = delays or [self.random.randrange(0, 30) for _ in range(LANES)]
        self.first_event_number = first_event_number
        self.lane_enable = lane_enable
        self.lead_in = lead_in
        self.tail_words = tail_words
        self.crc_errors = {}
        self.silent = {}
        self.steps = {}
        self.actions = []
        self.options = {}
        self.live_rules = []
        self.plan = plan
        self.measured = True
        self.bits = None
        self.resets = []
        self.restarts = {}
        self.markers = {}
        self.switch_plan = None
        self.switches = []
        self.lane_switch_words = {}
        self.traces = None
        self.require_good = None
        self.offset_events = True

    def crc_error(self, lane, event, bit=None):
        self.crc_errors.setdefault((lane, event), []).append(bit if bit is not None else 20 + self.random.randrange(180))

    def silence(self, lane, first, last):
        for event in range(first, last + 1):
            self.silent[(lane, event)] = True

    def step(self, lane, event, words):
        self.steps[lane] = (event, words)

    def action(self, line, text):
        self.actions.append((line, text))

    def lane_reset(self, line, words):
        self.action(line, "rst_lane %d" % words)
        shift = RESET_COPY_WORDS - RX_PIPE_WORDS
        self.resets.append((line + shift, line + words + shift))

    def restart(self, lane, event, bit, marker_slot=None):
        """The lane sends nothing for the four frames before `event` and for the first `bit` bits
        of frame `event`, so it drops its lock and hunts from inside that frame. A marker planted in tower slot `marker_slot` of that frame makes a false
        candidate that fails only after the true marker of the next frame has passed."""
        self.silence(lane, event - 4, event - 1)
        self.restarts[(lane, event)] = bit
        if marker_slot is not None:
            self.markers[(lane, event)] = marker_slot

    def lanes(self):
        streams = self.streams(0, self.random)
        if not self.switches:
            return streams

        # splice the played segments in, on the same frame grid with other
        # numbers and payloads, as the spy plays a recorded pass
        played = {}
        for index, (word, live, shift) in enumerate(self.switches):
            if not live and shift not in played:
                played[shift] = self.streams(shift, random.Random(1000 + index))
        spliced = []
        for lane in range(LANES):
            bits = streams[lane]
            words = self.switch_words(lane)
            for index, (_, live, shift) in enumerate(self.switches):
                word = words[index]
                end = words[index + 1] if index + 1 < len(words) else len(bits) // WORD_BITS
                if not live:
                    source = played[shift][lane]
                    bits = bits[:WORD_BITS * word] + source[WORD_BITS * word:WORD_BITS * end] + bits[WORD_BITS * end:]
            spliced.append(bits)
        return spliced

    def switch_words(self, lane):
        """First new word of each switch on the lane, its own where the spy gives each lane its request."""
        return [self.lane_switch_words[index][lane] if index in self.lane_switch_words else word
                for index, (word, _, _) in enumerate(self.switches)]

    def streams(self, shift, generator):
        grid = [[generator.randrange(1 << 20) for _ in range(SLOTS)] for _ in range(LANES * self.events)]
        for (lane, event), slot in self.markers.items():
            grid[LANES * event + lane][slot] = 0xB4 << 12 | grid[LANES * event + lane][slot] & 0xFFF
        streams = []
        for lane in range(LANES):
            bits = ["0" * (WORD_BITS * (self.lead_in + self.delays[lane]) + self.bit_offset)]
            for event in range(self.events):
                if lane in self.steps and event == self.steps[lane][0]:
                    bits.append("0" * (WORD_BITS * self.steps[lane][1]))
                if self.silent.get((lane, event)):
                    bits.append("0" * FRAME_BITS)
                    continue
                frame = build_frame((self.first_event_number + event + shift) % 4096,
                                    input_payload(grid[LANES * event + lane]))
                for bit in self.crc_errors.get((lane, event), []):
                    frame = frame[:bit] + ("1" if frame[bit] == "0" else "0") + frame[bit + 1:]
                if (lane, event) in self.restarts:
                    cut = self.restarts[(lane, event)]
                    frame = "0" * cut + frame[cut:]
                bits.append(frame)
            streams.append("".join(bits))
        total = max(len(bits) for bits in streams) + WORD_BITS * self.tail_words
        total += -total % WORD_BITS
        return [bits + "0" * (total - len(bits)) for bits in streams]


def expected_events(lane_bits, lane_enable, events, resets=(), switches=(), lane_words=None):
    traces = []
    for lane, bits in enumerate(lane_bits):
        words = [(lane_words[index][lane] if lane_words and index in lane_words else word, live)
                 for index, (word, live, _) in enumerate(switches)]
        traces.append(decode_lane(bits, resets, words))
    timing = measure(traces, lane_enable)
    for word, live, shift in switches:
        last_before = (word - 1 - timing.release0) // timing_window(timing)
        timing.switch(word, live, (timing.event_number(last_before) + shift) % 4096)
    verdicts = lane_verdicts(traces, timing, events)
    return traces, timing, verdicts


def timing_window(timing):
    return timing.release(1) - timing.release(0)


def write_expected(folder, lane_bits, lane_enable, events, first_checked=None, live_rules=(),
                   options=None, actions=(), header=(), measured=True, resets=(), switches=(),
                   offset_events=True, lane_words=None, require_good=None):
    traces, timing, verdicts = expected_events(lane_bits, lane_enable, events, resets, switches, lane_words)
    if require_good:
        for event in range(require_good[0], require_good[1] + 1):
            bad = [lane for lane in range(LANES) if lane_enable >> lane & 1 and not verdicts[event][lane].good]
            if bad:
                raise ValueError("event %d is not good on lanes %s" % (event, bad))
    first_checked = timing.first_checked if first_checked is None else first_checked
    lines = ["# Generated by tb/lane/lane_cases.py for the lane side testbench. Do not edit."]
    lines += ["# " + text for text in header]
    for key, value in sorted((options or {}).items()):
        lines.append("option %s %d" % (key, value))
    lines.append("option lane_enable %d" % lane_enable)
    lines.append("option first_checked %d" % first_checked)
    for line, text in sorted(actions):
        lines.append("action %d %s" % (line, text))

    # live rule per event: 1 must be live, 0 must not, 2 either
    live = [1 if event >= first_checked else 2 for event in range(events)]

    # the window before the first checked one opens before the processing phase counter starts
    if measured and first_checked > 0:
        live[first_checked - 1] = 0
    for first, last, value in live_rules:
        for event in range(max(first, 0), min(last, events - 1) + 1):
            live[event] = value

    for event in range(events):
        present = good = bad_any = 0
        towers = []
        for lane in range(LANES):
            verdict = verdicts[event][lane]
            if verdict.present:
                present |= 1 << lane
            if verdict.good:
                good |= 1 << lane
            if lane_enable >> lane & 1 and not verdict.good:
                bad_any = 1
            seed_view = verdict.towers if verdict.present and lane_enable >> lane & 1 else [0] * SLOTS
            towers.extend(seed_view)
        text = "event %d %03x %d %08x %08x %d %d" % (
            event, timing.event_number(event), timing.release(event), present, good, live[event], bad_any)
        if event < TOWER_EVENTS:
            text += " 1 " + " ".join("%05x" % tower for tower in towers)
        else:
            text += " 0"
        lines.append(text)
        if timing.frame_number(event) != timing.event_number(event):
            lines.append("report %d %03x" % (event, timing.frame_number(event)))

    # offsets the spy reads after each event, from the third window on, as
    # long as no later sync starts another window
    if measured and not resets and offset_events:
        histories = [offset_history(trace, timing, min(events, TOWER_EVENTS), timing.first_checked)
                     for trace in traces]
        for event in range(timing.first_checked, min(events, TOWER_EVENTS)):
            lines.append("offsets %d " % event + " ".join("%d" % history[event] for history in histories))

    # lock and unlock words, and CRC errors of locked frames
    for lane, trace in enumerate(traces):
        for word in trace.lock_words:
            lines.append("lock %d %d" % (lane, word))
        for word in trace.unlock_words:
            lines.append("unlock %d %d" % (lane, word))
        errors = sum(1 for frame in trace.frames
                     if frame.locked and frame.sync_ok and not frame.crc_ok and not frame.cut and not frame.played)
        lines.append("crc_errors %d %d" % (lane, min(errors, 255)))
    for lane in range(LANES):
        offset = expected_offset(traces[lane], timing)
        lines.append("offset %d %d" % (lane, offset))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return timing


def expected_offset(trace, timing):
    """Offset of the lane's frames in the third window after the measurement."""
    event = timing.first_checked
    for frame in trace.used_frames():
        if timing.event_of_word(frame.end_word) == event:
            if frame.sync_ok and frame.event_number == timing.event_number(event):
                return timing.release(event) - frame.end_word
            return 63
    return 63


def build_scenarios():
    scenarios = []

    scenarios.append(Scenario("basic", events=40, seed=11, bit_offset=1))

    errors = Scenario("errors", events=48, seed=12, bit_offset=3)
    errors.crc_error(3, 10)
    for event in (12, 13, 14):
        errors.crc_error(8, event)
    for event in range(20, 24):
        errors.crc_error(20, event)
    errors.silence(9, 12, 18)
    errors.crc_error(30, 16, bit=3)
    errors.crc_error(31, 17, bit=12)
    scenarios.append(errors)

    late = Scenario("late_lanes", events=40, seed=13, bit_offset=2)
    latest = max(range(LANES), key=lambda lane: (late.delays[lane], lane))
    late.step(latest, 14, 1)
    late.step((latest + 7) % LANES, 16, 54)
    scenarios.append(late)

    scenarios.append(Scenario("full_skew", events=30, seed=14,
                              delays=[(lane * 53) // (LANES - 1) for lane in range(LANES)]))

    disabled = Scenario("disabled", events=30, seed=15, bit_offset=1,
                        lane_enable=ALL_LANES & ~(1 << 6) & ~(1 << 17))
    disabled.silence(17, 0, 29)
    disabled.delays[6] = 45
    scenarios.append(disabled)

    # lane reset alone, resync from the offsets the host copied back
    def lane_reset_plan(scenario, timing):
        capture = timing.release
        scenario.action(capture(9), "copy_offsets")
        scenario.lane_reset(capture(30) + 17, 25)
        scenario.action(capture(30) + 17 + 25 - 2, "toggle counter_request")
        scenario.live_rules += [(27, 29, 4), (30, 41, 3)]
        scenario.options.update(slips_allowed=12)
    scenarios.append(Scenario("lane_reset", events=70, seed=16, bit_offset=2, plan=lane_reset_plan))

    # spy source switches: a pass, a second pass with other numbers, back to the pins
    def realign_plan(scenario, timing):
        scenario.switches = [(timing.release(16) + 20, False, -85), (timing.release(30) + 37, False, -99),
                             (timing.release(44) + 9, True, 0)]
    realign = Scenario("realign", events=60, seed=25, bit_offset=1)
    realign.switch_plan = realign_plan
    for event in (14, 15, 16):
        realign.crc_error(9, event)
    realign.crc_error(4, 22)
    scenarios.append(realign)

    # spy source switches as the spy places them, lanes at offsets 0 and 53
    # together: each lane switches after its own frame end of the slot's
    # event, and the numbering request comes SPY_REALIGN_WORDS before the
    # slot's release point. Every lane must stay good through every switch.
    def spread_plan(scenario, timing):
        scenario.switches = []
        for index, (event, live, shift) in enumerate(((16, False, -85), (30, False, -99), (44, True, 0))):
            release = timing.release(event)
            ends = [[frame.end_word for frame in scenario.traces[lane].frames
                     if timing.event_of_word(frame.end_word) == event][0] for lane in range(LANES)]
            scenario.switches.append((release - SPY_REALIGN_WORDS + 1, live, shift))
            scenario.lane_switch_words[index] = [end + 1 for end in ends]
        scenario.options["lane_switches"] = 1
    spread_random = random.Random(27)
    spread_delays = [spread_random.randrange(0, 54) for _ in range(LANES)]
    spread_delays[0], spread_delays[1] = 0, 53
    spread = Scenario("realign_spread", events=60, seed=27, bit_offset=1, delays=spread_delays)
    spread.switch_plan = spread_plan
    spread.require_good = (10, 57)
    scenarios.append(spread)

    # a lane that locks after event sync and one that moves and locks again
    late_lock = Scenario("late_lock", events=45, seed=26, bit_offset=2)
    late_lock.silence(20, 26, 32)
    early = min((lane for lane in range(LANES) if lane != 20), key=lambda lane: (late_lock.delays[lane], lane))
    late_lock.step(early, 28, 2)
    scenarios.append(late_lock)

    # lanes that return mid-frame, two of them with a false marker before the next true one
    restart = Scenario("restart", events=40, seed=22, bit_offset=2)
    restart.restart(3, 14, 61, marker_slot=5)
    restart.restart(27, 15, 10, marker_slot=0)
    restart.restart(20, 16, 150)
    scenarios.append(restart)

    # processing reset alone, a write while it is held and one in the first cycle after
    def proc_reset_plan(scenario, timing):
        capture = timing.release
        scenario.action(capture(20) + 10, "rst_proc 120")
        scenario.action(capture(20) + 40, "write_in_reset")
        scenario.action(capture(20) + 100, "write_after_reset")
        scenario.live_rules += [(20, 25, 2)]
    scenarios.append(Scenario("proc_reset", events=50, seed=17, bit_offset=0, plan=proc_reset_plan))

    # processing reset held for more than 4096 events
    def no_stale_plan(scenario, timing):
        capture = timing.release
        scenario.action(capture(12) + 10, "rst_proc %d" % (capture(4130) - capture(12)))
        scenario.live_rules += [(12, 4131, 2), (4132, 4132, 0)]
    scenarios.append(Scenario("no_stale", events=4250, seed=18, bit_offset=1, plan=no_stale_plan))

    # measure command with the output stopped
    def measure_plan(scenario, timing):
        capture = timing.release
        scenario.action(capture(12), "set output_stop 1")
        scenario.action(capture(13), "toggle measure_request")
        scenario.action(capture(22), "set output_stop 0")
        scenario.live_rules += [(10, 20, 4)]
        scenario.options.update(slips_allowed=12, measure_done_count=2)
        scenario.offset_events = False
    scenarios.append(Scenario("measure", events=50, seed=19, bit_offset=3, plan=measure_plan))

    # event sync from stored offsets, one of them wrong
    def offsets_plan(scenario, timing):
        traces, _, _ = expected_events(scenario.bits, scenario.lane_enable, scenario.events)
        for lane in range(LANES):
            offset = expected_offset(traces[lane], timing)
            scenario.action(0, "offset %d %d" % (lane, offset + (3 if lane == 5 else 0)))
        scenario.action(0, "set offsets_valid 1")
        scenario.options.update(check_offsets=0, offset_changed=1 << 5)
        scenario.measured = False
    offsets = Scenario("offsets", events=30, seed=20, bit_offset=1, plan=offsets_plan)
    offsets.delays[5] = max(offsets.delays) + 1
    scenarios.append(offsets)

    # stored offsets, the lane that locks first has none that can place the release point
    def reference_plan(scenario, timing):
        traces, _, _ = expected_events(scenario.bits, scenario.lane_enable, scenario.events)
        for lane in range(LANES):
            offset = 63 if lane == FIRST_LANE else expected_offset(traces[lane], timing)
            scenario.action(0, "offset %d %d" % (lane, offset))
        scenario.action(0, "set offsets_valid 1")
        scenario.options.update(check_offsets=0, offset_changed=1 << FIRST_LANE)
        scenario.measured = False
    reference = Scenario("reference", events=30, seed=23, bit_offset=2, plan=reference_plan)
    reference.delays = [max(delay, 1) for delay in reference.delays]
    reference.delays[FIRST_LANE] = 0
    scenarios.append(reference)

    # stored offsets, none of them valid, so the release point is measured
    def no_offset_plan(scenario, timing):
        for lane in range(LANES):
            scenario.action(0, "offset %d 63" % lane)
        scenario.action(0, "set offsets_valid 1")
        scenario.options.update(offset_changed=ALL_LANES, measure_done_count=1)
    scenarios.append(Scenario("no_offset", events=30, seed=24, bit_offset=3, plan=no_offset_plan))

    # delay scan against a model of each lane's eye
    def scan_plan(scenario, timing):
        scenario.action(capture_line(timing, 12), "check_default_taps")
        scenario.action(capture_line(timing, 12) + 20, "toggle scan_request")
        scenario.live_rules += [(0, scenario.events - 1, 4)]
        scenario.options.update(scan=1, check_lock=0, check_offsets=0, check_crc_counts=0, delay_tap=9)
        for lane in range(LANES):
            low = (3 * lane) % 13
            high = min(low + 6 + lane % 11, SCAN_TAPS - 1)
            scenario.options["eye_low_%d" % lane] = low
            scenario.options["eye_high_%d" % lane] = high
            scenario.options["tap_%d" % lane] = low + (high - low) // 2
    scenarios.append(Scenario("scan", events=700, seed=21, plan=scan_plan))

    return scenarios


SCAN_TAPS = 32


def capture_line(timing, event):
    return timing.release(event)


def write_scenario(scenario, folder):
    lane_bits = scenario.lanes()
    scenario.bits = lane_bits
    os.makedirs(folder, exist_ok=True)
    write_lanes_hex(os.path.join(folder, "lanes.hex"), lane_bits,
                    ["Generated by tb/lane/lane_cases.py, scenario %s. Do not edit." % scenario.name])
    if scenario.switch_plan:
        scenario.traces, timing, _ = expected_events(lane_bits, scenario.lane_enable, scenario.events)
        scenario.switch_plan(scenario, timing)
        lane_bits = scenario.lanes()
        scenario.bits = lane_bits
        write_lanes_hex(os.path.join(folder, "lanes.hex"), lane_bits,
                        ["Generated by tb/lane/lane_cases.py, scenario %s. Do not edit." % scenario.name])

        # request each switch in the word before its first new word
        _, timing, _ = expected_events(lane_bits, scenario.lane_enable, scenario.events, switches=scenario.switches,
                                       lane_words=scenario.lane_switch_words)
        for index, (word, live, shift) in enumerate(scenario.switches):
            last_before = (word - 1 - timing.release0) // timing_window(timing)
            number = 0 if live else (timing.event_number(last_before) + shift) % 4096
            scenario.action(word - 1, "realign %d %03x" % (live, number))
            if index in scenario.lane_switch_words:
                masks = {}
                for lane, lane_word in enumerate(scenario.lane_switch_words[index]):
                    masks[lane_word] = masks.get(lane_word, 0) | 1 << lane
                for lane_word, mask in sorted(masks.items()):
                    scenario.action(lane_word - 1, "realign_lanes %08x %d" % (mask, live))
    if scenario.plan:
        _, timing, _ = expected_events(lane_bits, scenario.lane_enable, scenario.events)
        scenario.plan(scenario, timing)
    write_expected(folder, lane_bits, scenario.lane_enable, scenario.events,
                            live_rules=scenario.live_rules, options=scenario.options,
                            actions=scenario.actions, header=["scenario %s" % scenario.name],
                            measured=scenario.measured, resets=scenario.resets, switches=scenario.switches,
                            offset_events=scenario.offset_events, lane_words=scenario.lane_switch_words,
                            require_good=scenario.require_good)
    return len(lane_bits[0]) // WORD_BITS


def write_model_case(case_folder, folder):
    with open(os.path.join(case_folder, "case.json")) as handle:
        case = json.load(handle)
    lane_bits = read_lanes_hex(os.path.join(case_folder, "lanes.hex"))
    write_expected(folder, lane_bits, case["settings"]["lane_enable"], case["events"],
                   first_checked=case["first_checked_event"], header=["case %s" % case["name"]])

    # the model's verdicts must agree with the case cross-reference
    with open(os.path.join(folder, "expect.txt")) as handle:
        events = [line.split() for line in handle if line.startswith("event ")]
    for entry in case["event_list"]:
        fields = events[entry["event"]]
        bad = case["settings"]["lane_enable"] & ~int(fields[5], 16) & ALL_LANES
        if bad != entry["bad_lanes"] or int(fields[3]) != entry["capture_line"]:
            raise ValueError("%s event %d differs from the case cross-reference" % (case["name"], entry["event"]))
    return len(lane_bits[0]) // WORD_BITS
