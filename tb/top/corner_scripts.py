# Host scripts for the rarely used paths of the card

import os
import re
import struct
import sys

import host_script
import unit_scripts
from host_script import CARD, HOST, Expect, Script, any_words, cardctl, packets

sys.path.insert(0, os.path.join(host_script.ROOT, "tools", "card"))

import capture  # noqa: E402
import spy  # noqa: E402

COUNTERS = cardctl.COUNTER_NAMES
COUNTER = {name: index for index, name in enumerate(COUNTERS)}

# Another station on the control network
OTHER_MAC = packets.mac("02:44:54:00:00:06")
OTHER_IP = packets.ip("192.168.1.106")

# MDIO accesses are answered after their 64 MDC periods of 512 ns
MDIO_FRAME_NS = 64 * 512
MDIO_WRITE = 1 << 26
PHY_ADDRESS = 1
PHY_REGISTER = 2
MDIO_PULLED_UP = 0xFFFF

# A frame of 2100 bytes lasts 17 us on the wire
OVERSIZE_BYTES = 2100
RX_ER_BYTE = 30
QUEUED_PINGS = 3

# Card registers of the scan run
REG_OUTPUT_STOP = 0x0014
COMMAND_RESET_LANE = 1 << 0
COMMAND_SCAN = 1 << 3
LANE_STATUS_SYNC = 1 << 0
LANE_STATUS_SCANNING = 1 << 2
LANE_STATUS_SCAN_PENDING = 1 << 4
CARD_STATUS_LANE_ANSWERS = 1 << 12

# Half-words written into the frozen spy memory of one lane, an even and an
# odd address
SPY_LANE = 3
SPY_ADDRESS = 0x010
SPY_WORDS = [0x2A5A5, 0x15A5A]


def progress(text):
    print(text, flush=True)


def hexadecimal(data):
    return data.hex()


def expect_reply(script, label, opcode, client, sequence, address, status, count, words=None, wait=True):
    script.expects.append(Expect(label, opcode, client, sequence, address, status, count, words))
    script.replies += 1
    if wait:
        script.wait_replies()


def counter_deltas(expected):
    """Check the change of every counter between the reads counters_before and counters_after."""
    def check(outcome):
        before = outcome.replies.get("counters_before")
        after = outcome.replies.get("counters_after")
        if not before or not after or len(before.words) != len(COUNTERS) or len(after.words) != len(COUNTERS):
            return "the counter reads are missing"
        found = {name: (after.words[index] - before.words[index]) & 0xFFFFFFFF for name, index in COUNTER.items()}
        wrong = ["%s %d, expected %d" % (name, found[name], expected.get(name, 0)) for name in COUNTERS
                 if found[name] != expected.get(name, 0)]
        return "counter changes: " + ", ".join(wrong) if wrong else ""
    return check


class FrameTally:
    """Counter changes that the frames sent between the two counter reads must cause."""

    def __init__(self):
        self.counts = {}

    def add(self, *names):
        for name in names:
            self.counts[name] = self.counts.get(name, 0) + 1


def ethernet_frames_script(first_line):
    """Damaged, foreign and unsupported frames, ARP, ping, the session rules and MDIO, with every counter checked."""
    script = Script("ethernet_frames")
    tally = FrameTally()
    script.command("at_line %d" % first_line)
    script.open()
    script.read("counters_before", cardctl.ETH_COUNTERS, len(COUNTERS), words=any_words)

    # The first counter read is executed and answered after its words were
    # taken, the last one is received before it takes them.
    tally.add("requests_executed", "tx_frames")
    client = script.client

    def request(opcode, address=0, count=None, sequence=None, version=cardctl.VERSION, magic=cardctl.MAGIC,
                **options):
        if sequence is None:
            sequence = script.sequence + 1
        payload = cardctl.encode_request(opcode, client, sequence, address, count, version=version, magic=magic)
        return HOST.udp_frame(CARD, payload, **options)

    # an executed request and its reply
    def executed(action, *arguments, **options):
        action(*arguments, **options)
        tally.add("rx_frames", "requests_executed", "tx_frames")

    def send(label, frame, *names, **wire_options):
        script.command("send %s %s" % (label, hexadecimal(packets.wire(frame, **wire_options))))
        tally.add(*names)

    # damaged on the wire
    good = request(cardctl.READ, cardctl.REG_CARD_STATUS, 1)
    send("bad_fcs", good, "rx_fcs_errors", bad_fcs=True)
    send("runt", good[:40], "rx_length_errors")
    send("oversize", HOST.ping(CARD, 1, 1, bytes(OVERSIZE_BYTES)), "rx_length_errors")
    send("bad_preamble", good, "rx_code_errors", preamble=b"\x55\x55\x57\x55\x55\x55\x55\xd5")
    script.command("send_error rx_error %s %d" % (hexadecimal(packets.wire(good)), RX_ER_BYTE))
    tally.add("rx_code_errors")

    # addressed to others
    received = ("rx_frames", "dropped_address")
    send("other_mac", OTHER_MAC + good[6:], *received)
    send("broadcast_ip", packets.BROADCAST + good[6:], *received)
    segment = packets.udp(HOST.ip, OTHER_IP, HOST.port, cardctl.PORT, good[42:])
    send("other_ip", packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                      packets.ipv4(HOST.ip, OTHER_IP, packets.PROTOCOL_UDP, segment)), *received)
    send("arp_other_ip", HOST.arp_request(CARD, target_ip=OTHER_IP), *received)

    # of a kind the card does not serve
    received = ("rx_frames", "dropped_protocol")
    segment = packets.udp(HOST.ip, CARD.ip, HOST.port, cardctl.PORT, good[42:])
    send("ipv6", good[:12] + b"\x86\xdd" + good[14:], *received)
    send("ip_options", packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                        packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, segment,
                                                     version_ihl=0x46)), *received)
    send("fragment", packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                      packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, segment,
                                                   flags=0x2000)), *received)
    send("tcp", packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                 packets.ipv4(HOST.ip, CARD.ip, 6, segment)), *received)
    send("other_port", request(cardctl.READ, cardctl.REG_CARD_STATUS, 1, destination_port=cardctl.PORT + 1),
         *received)
    send("wrong_magic", request(cardctl.READ, cardctl.REG_CARD_STATUS, 1, magic=cardctl.MAGIC + 1), *received)
    arp_reply = packets.ethernet(packets.BROADCAST, HOST.mac, packets.ETHERTYPE_ARP,
                                 packets.arp(2, HOST.mac, HOST.ip, bytes(6), CARD.ip))
    send("arp_not_request", arp_reply, *received)
    timestamp = packets.icmp_echo(1, 1, bytes(12), kind=13)
    send("icmp_timestamp", packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                            packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_ICMP, timestamp)),
         *received)

    # with a wrong checksum or length
    received = ("rx_frames", "dropped_header")
    send("ip_checksum", packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                         packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, segment,
                                                      bad_checksum=True)), *received)
    send("ip_total", packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                      packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, segment, total=200)),
         *received)
    send("udp_checksum", request(cardctl.READ, cardctl.REG_CARD_STATUS, 1, bad_checksum=True), *received)
    short = segment[:4] + struct.pack(">H", len(segment) - 4) + segment[6:]
    send("udp_length", packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                        packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, short)), *received)
    send("icmp_checksum", HOST.ping(CARD, 2, 2, b"damaged", bad_checksum=True), *received)

    # ARP and echo requests are answered
    send("arp", HOST.arp_request(CARD), "rx_frames", "arp_replies", "tx_frames")
    script.expect_frame("arp_reply", CARD.arp_reply(HOST))
    data = b"echo through the control port"
    send("ping", HOST.ping(CARD, 0x1234, 7, data), "rx_frames", "icmp_replies", "tx_frames")
    script.expect_frame("echo_reply", CARD.echo_reply(HOST, 0x1234, 7, data))

    # session rules: malformed, repeated, out of order and foreign requests
    sequence = script.sequence + 1
    script.command("send malformed %s" % hexadecimal(packets.wire(
        request(cardctl.READ, cardctl.REG_CARD_STATUS, 1, version=cardctl.VERSION + 1))))
    expect_reply(script, "malformed", cardctl.READ, client, sequence, cardctl.REG_CARD_STATUS, cardctl.MALFORMED, 0)
    tally.add("rx_frames", "requests_rejected", "tx_frames")
    executed(script.read, "first_read", host_script.REG_SEED_THRESHOLD, words=[8])
    script.command("send repeat %s" % hexadecimal(packets.wire(
        request(cardctl.READ, host_script.REG_SEED_THRESHOLD, 1, sequence=script.sequence))))
    script.expect("repeat", cardctl.READ, host_script.REG_SEED_THRESHOLD, cardctl.DONE, 1, words=[8])
    tally.add("rx_frames", "requests_replayed", "tx_frames")
    ahead = (script.sequence + 5) & 0xFFFF
    script.command("send ahead %s" % hexadecimal(packets.wire(
        request(cardctl.READ, host_script.REG_SEED_THRESHOLD, 1, sequence=ahead))))
    expect_reply(script, "ahead", cardctl.READ, client, ahead, host_script.REG_SEED_THRESHOLD,
                 cardctl.WRONG_SEQUENCE, 1, [script.sequence])
    tally.add("rx_frames", "requests_rejected", "tx_frames")
    stranger = Script("stranger", generation=0x7FFF)
    stranger.sequence = 1
    script.command("send stranger %s" % stranger.frame(cardctl.READ, host_script.REG_SEED_THRESHOLD, count=1))
    expect_reply(script, "stranger", cardctl.READ, stranger.client, 1, host_script.REG_SEED_THRESHOLD,
                 cardctl.NO_SESSION, 1, [client])
    tally.add("rx_frames", "requests_rejected", "tx_frames")

    # the unit's own registers
    executed(script.read, "phy", cardctl.ETH_PHY, words=[1])
    executed(script.read, "session", cardctl.ETH_SESSION, words=[client])
    executed(script.read, "sequence", cardctl.ETH_SEQUENCE, words=[script.sequence])
    executed(script.write, "phy_written", cardctl.ETH_PHY, [0], status=cardctl.UNKNOWN_ADDRESS)
    executed(script.read, "local_unknown", cardctl.ETH_SEQUENCE + 2, status=cardctl.UNKNOWN_ADDRESS)
    executed(script.read, "mdio_at_start", cardctl.ETH_MDIO, words=[0])

    # A PHY write holds the handler for a whole management frame, so three
    # pings fill the other receive slots and a fourth finds none.
    script.command("mark mdio_write")
    script.sequence = (script.sequence + 1) & 0xFFFF
    script.command("send mdio_write %s" % script.frame(
        cardctl.WRITE, cardctl.ETH_MDIO, [MDIO_WRITE | PHY_ADDRESS << 21 | PHY_REGISTER << 16 | 0x1234]))
    script.expect("mdio_write", cardctl.WRITE, cardctl.ETH_MDIO, cardctl.DONE, 1, (), wait=False)
    tally.add("rx_frames", "requests_executed", "tx_frames")
    for number in range(QUEUED_PINGS + 1):
        payload = b"queued behind the PHY write %d" % number
        send("queued%d" % number, HOST.ping(CARD, 0x4321, number, payload),
             *(("rx_frames", "icmp_replies", "tx_frames") if number < QUEUED_PINGS else ("rx_overflows",)))
        if number < QUEUED_PINGS:
            script.expect_frame("echo%d" % number, CARD.echo_reply(HOST, 0x4321, number, payload), wait=False)
    script.wait_replies()

    # a PHY read returns the pulled-up line of the testbench
    script.command("mark mdio_read")
    executed(script.write, "mdio_read", cardctl.ETH_MDIO, [PHY_ADDRESS << 21 | PHY_REGISTER << 16])
    executed(script.read, "mdio_data", cardctl.ETH_MDIO, words=[MDIO_PULLED_UP])

    script.read("counters_after", cardctl.ETH_COUNTERS, len(COUNTERS), words=any_words)
    tally.add("rx_frames")
    script.check(counter_deltas(tally.counts))

    # each PHY access is answered only after its management frame
    def mdio_timing(outcome):
        for label in ("mdio_write", "mdio_read"):
            sent = outcome.marks.get(label)
            answered = outcome.reply_ps.get(label)
            if sent is None or answered is None:
                return "%s: no reply" % label
            if answered - sent < MDIO_FRAME_NS * 1000:
                return "%s answered %.1f us after it was sent, before its management frame of %.1f us ended" % (
                    label, (answered - sent) / 1e6, MDIO_FRAME_NS / 1000)
        return ""
    script.check(mdio_timing)
    return script


def lane_scan_script(first_line, scan_us, poll_us):
    """Stop the output, start a delay scan, watch it run, and end it with a lane reset."""
    script = Script("lane_scan")
    script.command("at_line %d" % first_line)
    script.open()
    script.write("output_stop", REG_OUTPUT_STOP, [1])
    script.write("scan", cardctl.REG_CARD_COMMAND, [COMMAND_SCAN])

    def scanning(words):
        if not words[0] & LANE_STATUS_SCANNING or not words[0] & LANE_STATUS_SCAN_PENDING:
            return "LANE_STATUS 0x%08x shows no scan running and pending" % words[0]
        return ""
    script.command("wait_ns 2000")
    script.read("scan_started", cardctl.REG_LANE_STATUS, words=scanning)
    script.command("wait_ns %d" % (scan_us * 1000))
    script.read("scan_running", cardctl.REG_LANE_STATUS, words=scanning)

    # the reset cuts the scan short, which drops it
    script.write("lane_reset", cardctl.REG_CARD_COMMAND, [COMMAND_RESET_LANE])
    polls = []
    for poll in range(poll_us):
        script.command("wait_ns 1000")
        label = "answers%d" % poll
        script.read(label, cardctl.REG_CARD_STATUS, words=any_words)
        polls.append(label)

    def dropped(words):
        if words[0] & (LANE_STATUS_SCANNING | LANE_STATUS_SCAN_PENDING):
            return "LANE_STATUS 0x%08x after the lane reset still shows the scan" % words[0]
        return ""
    script.read("scan_dropped", cardctl.REG_LANE_STATUS, words=dropped)
    script.write("output_run", REG_OUTPUT_STOP, [0])

    # the lane domain answers again within the polls
    def answered(outcome):
        words = [outcome.replies[label].words[0] for label in polls if label in outcome.replies]
        if not any(word & CARD_STATUS_LANE_ANSWERS for word in words):
            return "the lane domain did not answer within %d us of the reset command" % poll_us
        return ""
    script.check(answered)
    return script


def capture_window_script(first_line, ready_line):
    """The capture window's plain registers, clear, unknown addresses and the refusals of a busy unit."""
    script = Script("capture_window")
    script.command("at_line %d" % first_line)
    script.open()
    script.command("at_line %d" % ready_line)
    script.read("overruns", capture.CAPTURE_OVERRUNS, words=[0])
    script.read("record_at_start", capture.READOUT_RECORD, words=[0])
    script.read("command_read", capture.CAPTURE_COMMAND, status=cardctl.UNKNOWN_ADDRESS)
    script.write("status_written", capture.CAPTURE_STATUS, [0], status=cardctl.UNKNOWN_ADDRESS)
    script.read("unknown", capture.CAPTURE_REFUSAL + 1, status=cardctl.UNKNOWN_ADDRESS)
    script.write("clear", capture.CAPTURE_COMMAND, [capture.CLEAR])
    script.read("cleared", capture.CAPTURE_STATUS,
                words=unit_scripts.capture_status_is(armed=0, full=0, records=0))

    # A fetch lasts two read bursts, about 4.7 us, and the requests queued
    # behind it are served within it.
    script.sequence = (script.sequence + 1) & 0xFFFF
    script.command("send fetch %s" % script.frame(cardctl.WRITE, capture.READOUT_RECORD, [3]))
    script.expect("fetch", cardctl.WRITE, capture.READOUT_RECORD, cardctl.DONE, 1, (), wait=False)
    for label, opcode, address, words in (("arm_busy", cardctl.WRITE, capture.CAPTURE_COMMAND, [capture.ARM]),
                                          ("data_busy", cardctl.READ, capture.READOUT_DATA, None),
                                          ("fetch_busy", cardctl.WRITE, capture.READOUT_RECORD, [4])):
        script.sequence = (script.sequence + 1) & 0xFFFF
        if opcode == cardctl.WRITE:
            script.command("send %s %s" % (label, script.frame(opcode, address, words)))
        else:
            script.command("send %s %s" % (label, script.frame(opcode, address, count=1)))
        script.expect(label, opcode, address, capture.REFUSED, 0, (), wait=False)
    script.wait_replies()
    script.command("wait_ns 6000")
    script.read("fetched", capture.CAPTURE_STATUS, words=unit_scripts.capture_status_is(armed=0, fetched=1, busy=0))
    script.read("record_fetched", capture.READOUT_RECORD, words=[3])
    script.read("reason", capture.CAPTURE_REFUSAL, words=[9])
    return script


def spy_window_script(first_line):
    """The spy window's unknown addresses and refusals, and a write into the frozen memory read back."""
    script = Script("spy_window")
    script.command("at_line %d" % first_line)
    script.open()
    script.write("lane", spy.REG_LANE, [SPY_LANE])

    def no_records(words):
        return "CAPTURE_COUNTS 0x%08x shows records" % words[0] if words[0] & 0xFFFF else ""
    script.read("capture_counts", spy.REG_CAPTURE, words=no_records)
    script.read("command_read", spy.REG_COMMAND, status=cardctl.UNKNOWN_ADDRESS)
    script.write("status_written", spy.REG_STATUS, [0], status=cardctl.UNKNOWN_ADDRESS)
    script.read("unknown", spy.REG_REFUSAL + 1, status=cardctl.UNKNOWN_ADDRESS)
    script.write("unknown_command", spy.REG_COMMAND, [spy.COMMAND_STOP + 1], status=cardctl.UNKNOWN_ADDRESS)

    # refused while recording
    script.write("data_recording", spy.DATA + SPY_ADDRESS, [SPY_WORDS[0]], status=cardctl.REFUSED)
    script.write("play_recording", spy.REG_COMMAND, [spy.COMMAND_PLAY], status=cardctl.REFUSED)

    # both halves of a group written while frozen, read back, then recording again
    script.write("freeze", spy.REG_COMMAND, [spy.COMMAND_FREEZE])
    script.command("wait_ns 1000")
    script.read("frozen", spy.REG_STATUS, words=unit_scripts.spy_status_is(frozen=1, recording=0))
    script.write("data_write", spy.DATA + SPY_ADDRESS, SPY_WORDS)

    def written(words):
        if [word & 0x3FFFF for word in words] != SPY_WORDS:
            return "SPY_DATA reads %s after the write of %s" % (
                " ".join("0x%05x" % word for word in words), " ".join("0x%05x" % word for word in SPY_WORDS))
        return ""
    script.read("data_read", spy.DATA + SPY_ADDRESS, len(SPY_WORDS), words=written)
    script.write("record", spy.REG_COMMAND, [spy.COMMAND_RECORD])
    script.command("wait_ns 1000")
    script.read("recording", spy.REG_STATUS, words=unit_scripts.spy_status_is(recording=1, frozen=0))
    return script


# Status lights. clk40 is declared lost after 32 clk_eth cycles without an
# edge and back after 64 edges in a row, and the lights follow through two
# synchronizer flops and their own register.
LIGHT_LOST_PS = 400000
LIGHT_BACK_PS = 2000000


def status_lights_script(open_line):
    """A session opened after power-up and held open through a clk40 loss."""
    script = Script("status_lights")
    script.command("at_line %d" % open_line)
    script.open()
    return script


def status_lights_after(line_ps, first_event_line, stop_line, restart_line, recovery_line):
    """led[0] the Ethernet blink, led[1] clk40 present, led[2] event sync, led[3] the open session."""
    def check(text, outcome):
        changes = [(int(moment), value[::-1]) for value, moment in
                   re.findall(r"^tb_top: led ([01]{4}) at (\d+) ps$", text, re.M)]
        origin = unit_scripts.origin_ps(text)
        if not changes or changes[0][0] != 0 or origin is None:
            return ["the status lights were not traced from time zero"]
        if "open" not in outcome.sent_ps or "open" not in outcome.reply_ps:
            return ["the session was not opened"]

        def at(line):
            return int(origin + line * line_ps)

        def steady(light, value, first_ps, last_ps, what):
            seen = [lights[light] for moment, lights in changes if first_ps < moment <= last_ps]
            before = [lights[light] for moment, lights in changes if moment <= first_ps]
            if before[-1] != value or any(state != value for state in seen):
                return ["led[%d] is not %s %s (%d to %d ns)" % (light, "lit" if value == "1" else "out", what,
                                                                first_ps // 1000, last_ps // 1000)]
            return []

        def turns(light, value, first_ps, last_ps, what):
            if any(lights[light] == value for moment, lights in changes if first_ps <= moment <= last_ps):
                return []
            return ["led[%d] never goes %s %s" % (light, "on" if value == "1" else "out", what)]

        end = changes[-1][0] + 1
        stop, restart = at(stop_line), at(restart_line)
        progress("status_lights: %d changes of the lights, session open at %d ns, clk40 stopped from %d to %d ns"
                 % (len(changes) - 1, outcome.reply_ps["open"] // 1000, stop // 1000, restart // 1000))
        problems = steady(0, "0", 0, end, "for the first 0.54 s of its blink")
        problems += steady(3, "0", 0, outcome.sent_ps["open"], "before the session is opened")
        problems += steady(3, "1", outcome.reply_ps["open"], end, "while the session is open")
        problems += steady(1, "1", at(0), stop, "while clk40 runs")
        problems += steady(1, "0", stop + LIGHT_LOST_PS, restart, "while clk40 is stopped")
        problems += steady(1, "1", restart + LIGHT_BACK_PS, end, "after clk40 returns")
        problems += steady(2, "0", 0, at(0), "before the lanes send")
        problems += steady(2, "1", at(first_event_line), stop, "while the lanes are in sync")
        problems += turns(2, "0", stop, at(recovery_line), "after clk40 stops")
        problems += steady(2, "1", at(recovery_line), end, "after the lanes are in sync again")
        return problems
    return check
