# Ethernet unit test cases

import importlib.util
import struct
from pathlib import Path

import packets
from packets import Card, Host, cardctl, ip, mac, wire

REPOSITORY = Path(__file__).resolve().parents[2]

# Load the reference request handler
_spec = importlib.util.spec_from_file_location(
    "control_protocol", REPOSITORY / "model" / "control_protocol.py")
protocol = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(protocol)

CARD = Card(mac("02:44:54:00:00:05"), ip("192.168.1.105"))
HOST = Host(mac("00:11:22:33:44:55"), ip("192.168.1.10"), 40000)
OTHER_HOST = Host(mac("00:11:22:33:44:66"), ip("192.168.1.11"), 40001)

# Settings of the testbench
PHY_RESET_CYCLES = 200
WAIT_LIMIT = 400000
SETUP_LIMIT = 10000

# PHY start-up writes to PHY address 0, as the PHY model logs them
ETH_LINK = 0x2004
STARTUP_WRITES = ((4, 0x0001), (9, 0x0200), (0, 0x1340))
STARTUP_LINES = tuple("write 0 %d %04x" % write for write in STARTUP_WRITES)
LINK_SLOW, LINK_SLOW_SEEN, LINK_SETUP = 1 << 1, 1 << 2, 1 << 3

# Counter indices, as in eth_pkg
COUNTERS = ("rx_frames", "rx_fcs", "rx_length", "rx_code", "rx_overflow", "drop_address",
            "drop_protocol", "drop_header", "arp", "icmp", "executed", "replayed", "rejected",
            "tx_frames", "bus_timeout")
COUNTER = {name: index for index, name in enumerate(COUNTERS)}
FATE_COUNTERS = {
    "request": ("rx_frames",),
    "arp": ("rx_frames", "arp"),
    "icmp": ("rx_frames", "icmp"),
    "drop_address": ("rx_frames", "drop_address"),
    "drop_protocol": ("rx_frames", "drop_protocol"),
    "drop_header": ("rx_frames", "drop_header"),
    "fcs": ("rx_fcs",),
    "length": ("rx_length",),
    "code": ("rx_code",),
    "overflow": ("rx_overflow",),
    "lost": (),
}

OPERATIONS = {
    cardctl.OPEN: protocol.Operation.OPEN_SESSION,
    cardctl.READ: protocol.Operation.READ_REGISTER,
    cardctl.WRITE: protocol.Operation.WRITE_REGISTER,
}
REJECTIONS = {
    protocol.Status.BAD_SEQUENCE: cardctl.WRONG_SEQUENCE,
    protocol.Status.NOT_SESSION_HOLDER: cardctl.NO_SESSION,
}


class Oracle:
    """Expected behaviour: the reference handler decides, a mirror of the slave answers."""

    def __init__(self):
        self.small = {index: 0x1000_0000 + index for index in range(16)}
        self.processing = {index: 0x2000_0000 + index for index in range(256)}
        self.config = {}
        self.processing_in_reset = False
        self.phy = {index: 0x7940 + index for index in range(32)}
        self.bus = []
        self.mdio = []
        self.exact_mdio = False
        self.resets = -1
        self.card = protocol.Card()
        self.reset()

    def reset(self):
        # The card keeps the session identifier through rst_eth
        self.card.ethernet_reset()
        self.stored = None
        self.counters = [0] * len(COUNTERS)
        self.mdio_read = 0
        self.link = 0
        self.resets += 1

    def startup(self):
        for (register, value), line in zip(STARTUP_WRITES, STARTUP_LINES):
            self.phy[register] = value
            self.mdio.append(line)
        self.link |= LINK_SETUP

    def count(self, name):
        self.counters[COUNTER[name]] += 1

    def count_fate(self, fate):
        for name in FATE_COUNTERS[fate]:
            self.count(name)

    @staticmethod
    def malformed(request):
        counted = 1 <= request.count <= cardctl.MAX_WORDS
        if request.version != cardctl.VERSION:
            return True
        if request.opcode == cardctl.OPEN:
            return request.count != 0 or bool(request.words)
        if request.opcode == cardctl.READ:
            return not counted or bool(request.words)
        if request.opcode == cardctl.WRITE:
            return not counted or len(request.words) != request.count
        return True

    def request(self, request):
        """Return the reply payload the card must send."""
        if self.malformed(request):
            self.count("rejected")
            return cardctl.encode_reply(request.opcode, request.client, request.sequence,
                                        cardctl.MALFORMED, 0, request.address)

        session, last = self.card.session, self.card.last_sequence
        executed = len(self.card.executed)
        reply = self.card.handle(protocol.Request(request.client, request.sequence,
                                                  OPERATIONS[request.opcode]))

        # The reference returns no reply for an open with identifier 0 before any
        # session, although identifier 0 is never a session. The card refuses it.
        if reply is None and request.client == 0:
            reply = protocol.Reply(0, request.sequence, OPERATIONS[request.opcode],
                                   protocol.Status.NOT_SESSION_HOLDER, self.card.session)

        if len(self.card.executed) > executed:
            self.stored = self.execute(request, session, last)
            self.count("executed")
            return self.stored
        if reply is self.card.stored_reply:
            self.count("replayed")
            return self.stored
        self.count("rejected")
        return cardctl.encode_reply(request.opcode, request.client, request.sequence,
                                    REJECTIONS[reply.status], 1, request.address, [reply.data])

    def execute(self, request, session, last):
        if request.opcode == cardctl.OPEN:
            return cardctl.encode_reply(cardctl.OPEN, request.client, request.sequence, cardctl.DONE,
                                        0, request.address)
        write = request.opcode == cardctl.WRITE
        status, done, data = cardctl.DONE, 0, []
        for index in range(request.count):
            address = request.address + index
            word = request.words[index] if write else 0
            if address > 0xFFFF:
                status = cardctl.UNKNOWN_ADDRESS
            elif address >> 8 == 0x20:
                status, value = self.local(address & 0xFF, write, word, session, last)
            else:
                status, value = self.slave(address, write, word)
            if status != cardctl.DONE:
                break
            if not write:
                data.append(value)
            done += 1
        return cardctl.encode_reply(request.opcode, request.client, request.sequence, status, done,
                                    request.address, data)

    def local(self, index, write, word, session, last):
        if write and index == 4:
            if word & LINK_SLOW_SEEN:
                self.link &= ~LINK_SLOW_SEEN
            return cardctl.DONE, 0
        if write:
            if index != 0:
                return cardctl.UNKNOWN_ADDRESS, 0
            phy, register, value = (word >> 21) & 31, (word >> 16) & 31, word & 0xFFFF
            if word >> 26 & 1:
                self.phy[register] = value
                self.mdio.append("write %d %d %04x" % (phy, register, value))
            else:
                self.mdio_read = self.phy[register]
                self.mdio.append("read %d %d %04x" % (phy, register, self.mdio_read))
            return cardctl.DONE, 0
        if index == 0:
            return cardctl.DONE, self.mdio_read
        if index == 1:
            return cardctl.DONE, 0
        if index == 2:
            return cardctl.DONE, session
        if index == 3:
            return cardctl.DONE, last
        if index == 4:
            return cardctl.DONE, self.link
        if 0x10 <= index < 0x10 + len(COUNTERS):
            return cardctl.DONE, self.counters[index - 0x10]
        return cardctl.UNKNOWN_ADDRESS, 0

    def slave(self, address, write, word):
        kind = "W" if write else "R"
        if address >> 8 == 0x03:
            self.bus.append("A %04x" % address)
            self.count("bus_timeout")
            return cardctl.NO_ANSWER, 0
        status, value = cardctl.DONE, 0
        if address < 0x10 or address >= 0xFFF0:
            if write:
                self.small[address & 15] = word
            value = self.small[address & 15]
        elif address == 0x10:
            status, value = (cardctl.REFUSED, 0) if write else (cardctl.DONE, 0x0BAD_F00D)
        elif address >> 8 == 0x01:
            if self.processing_in_reset:
                status = cardctl.IN_RESET
            else:
                if write:
                    self.processing[address & 0xFF] = word
                value = self.processing[address & 0xFF]
        elif address >> 8 == 0x02:
            status = cardctl.NO_ANSWER
        elif 0x1000 <= address < 0x2000 or 0x4000 <= address < 0x8000:
            if write:
                self.config[address] = word
            value = self.config.get(address, 0)
        else:
            status = cardctl.UNKNOWN_ADDRESS
        logged = word if write else (value if status == cardctl.DONE else 0)
        self.bus.append("%s %04x %08x %d" % (kind, address, logged, status))
        return status, value


class Scenario:
    def __init__(self, name, title, covers=""):
        self.name = name
        self.title = title
        self.covers = covers
        self.lines = []
        self.expected = []
        self.oracle = Oracle()

    def emit(self, text):
        self.lines.append(text)

    def send(self, data, error_index=-1, gap=12):
        self.emit("send %d %d %s" % (len(data), error_index, " ".join("%02x" % value for value in data)))
        self.emit("idle %d" % gap)

    def expect(self, frame, kind="frame"):
        self.expected.append((kind, frame))
        self.oracle.count("tx_frames")

    def wait_replies(self, limit=WAIT_LIMIT):
        self.emit("wait_tx %d %d" % (len(self.expected), limit))

    def frame(self, frame, fate, reply=None, wait=True, bad_fcs=False, preamble=packets.PREAMBLE,
              error_index=-1, gap=12):
        self.send(wire(frame, preamble, bad_fcs), error_index, gap)
        self.oracle.count_fate(fate)
        if reply is not None:
            self.expect(reply)
        if wait:
            self.wait_replies()

    def request(self, client, sequence, opcode, address=0, count=None, words=(), host=HOST,
                wait=True, fate="request", gap=12, **options):
        frame = host.request(CARD, opcode, client, sequence, address, count, words, **options)
        if fate != "request":
            self.frame(frame, fate, wait=wait)
            return
        request = cardctl.Request(opcode, client, sequence, len(words) if count is None else count,
                                  address, tuple(words), options.get("version", cardctl.VERSION))
        self.oracle.count_fate("request")
        payload = self.oracle.request(request)
        self.send(wire(frame), gap=gap)
        self.expect(CARD.udp_reply(host, payload))
        if wait:
            self.wait_replies()

    def open(self, client, sequence=0, **options):
        self.request(client, sequence, cardctl.OPEN, **options)

    def read(self, client, sequence, address, count=1, **options):
        self.request(client, sequence, cardctl.READ, address, count, **options)

    def write(self, client, sequence, address, words, **options):
        self.request(client, sequence, cardctl.WRITE, address, words=words, **options)

    def counters(self, client, sequence):
        self.read(client, sequence, cardctl.ETH_COUNTERS, len(COUNTERS))

    def arp(self, host=HOST, wait=True, **options):
        self.frame(host.arp_request(CARD, **options), "arp", CARD.arp_reply(host), wait=wait)

    def ping(self, identifier, sequence, data, host=HOST, wait=True):
        self.frame(host.ping(CARD, identifier, sequence, data), "icmp",
                   CARD.echo_reply(host, identifier, sequence, data), wait=wait)

    def domain(self, in_reset):
        self.oracle.processing_in_reset = in_reset
        self.emit("domain %d" % int(in_reset))

    def startup(self):
        """Wait for the PHY start-up writes, and from here expect every MDIO frame in order."""
        self.emit("wait_phy_setup %d" % SETUP_LIMIT)
        self.oracle.startup()
        self.oracle.exact_mdio = True

    def finish(self):
        self.wait_replies()
        self.emit("wait_phy_setup %d" % SETUP_LIMIT)
        self.emit("idle 100")
        self.emit("wait 3000")
        self.emit("end")
        return self


def words(count, seed):
    value = seed
    result = []
    for _ in range(count):
        value = (value * 1103515245 + 12345) & 0xFFFFFFFF
        result.append(value)
    return result


# Cases

def case_arp():
    case = Scenario("arp", "ARP requests for the card and for others")
    case.arp()
    case.arp(destination=CARD.mac)
    case.arp(host=OTHER_HOST)
    case.frame(HOST.arp_request(CARD, target_ip=ip("192.168.1.106")), "drop_address")
    case.frame(packets.ethernet(packets.BROADCAST, HOST.mac, packets.ETHERTYPE_ARP,
                                packets.arp(2, HOST.mac, HOST.ip, CARD.mac, CARD.ip)), "drop_protocol")
    case.open(0x0001_0001)
    case.counters(0x0001_0001, 1)
    return case.finish()


def case_icmp():
    case = Scenario("icmp", "ICMP echo with short, odd, ordinary and largest data")
    for sequence, length in enumerate((0, 1, 33, 56, 1472)):
        case.ping(0x1234, sequence, bytes((7 * index + length) & 0xFF for index in range(length)))
    case.frame(HOST.ping(CARD, 1, 9, b"checksum", bad_checksum=True), "drop_header")
    case.frame(packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_ICMP,
                                             packets.icmp_echo(1, 10, bytes(12), kind=13))),
               "drop_protocol")
    case.open(0x0001_0001)
    case.counters(0x0001_0001, 1)
    return case.finish()


def case_session_open():
    case = Scenario("session_open", "Session open, then the session registers")
    case.open(0x0001_0001)
    case.read(0x0001_0001, 1, cardctl.ETH_SESSION, 2)
    case.read(0x0001_0001, 2, cardctl.ETH_SESSION, 2)
    return case.finish()


def case_read_write():
    case = Scenario("read_write", "Reads and writes of one to 256 words")
    client = 0x0001_0001
    case.open(client)
    case.read(client, 1, 0x0000, 4)
    case.write(client, 2, 0x0001, [0xCAFE0001, 0xCAFE0002, 0xCAFE0003])
    case.read(client, 3, 0x0000, 5)
    case.read(client, 4, 0x0010)
    case.write(client, 5, 0x4000, words(256, 1))
    case.read(client, 6, 0x4000, 256)
    case.write(client, 7, 0x1000, [0x0000_001F])
    case.read(client, 8, 0x1000, 1)
    case.counters(client, 9)
    return case.finish()


def case_repeated_request():
    case = Scenario("repeated_request", "A resent request gets the stored reply and runs once")
    client = 0x0001_0001
    case.open(client)
    case.write(client, 1, 0x0004, [0x5A5A0001, 0x5A5A0002])
    case.write(client, 1, 0x0004, [0x5A5A0001, 0x5A5A0002])
    case.write(client, 1, 0x0004, [0x5A5A0001, 0x5A5A0002])
    case.read(client, 2, 0x0004, 2)
    case.read(client, 2, 0x0004, 2)
    case.open(client, 2)
    case.counters(client, 3)
    return case.finish()


def case_wrong_number():
    case = Scenario("wrong_number", "Numbers neither the last nor the next are refused")
    client = 0x0001_0001
    case.open(client)
    case.write(client, 3, 0x0002, [1])
    case.write(client, 0xFFFF, 0x0002, [2])
    case.write(client, 1, 0x0002, [3])
    case.write(client, 3, 0x0002, [4])
    case.read(client, 2, 0x0002)
    return case.finish()


def case_second_client():
    case = Scenario("second_client", "A newer client's open takes the session from the first")
    first, second = 0x0001_9C40, 0x0002_9C41
    case.open(first)
    case.write(first, 1, 0x0003, [0x11])
    case.open(second, 0, host=OTHER_HOST)
    case.write(first, 2, 0x0003, [0x22])
    case.read(second, 1, 0x0003, host=OTHER_HOST)
    case.open(0x0003_9C40, 0)
    case.read(second, 2, 0x0003, host=OTHER_HOST)
    return case.finish()


def case_old_open_after_newer():
    case = Scenario("old_open_after_newer", "An old session open that arrives after a newer one",
                    "session rules 3 and 4")
    newer, older = 0x0002_0002, 0x0001_0001
    case.open(newer)
    case.open(older, host=OTHER_HOST)
    case.open(newer)
    case.write(newer, 1, 0x0005, [0x77])
    case.open(older, host=OTHER_HOST)
    case.open(newer)
    case.write(newer, 1, 0x0005, [0x77])
    case.read(newer, 2, cardctl.ETH_SESSION, 2)
    return case.finish()


def load_idle_bank(case):
    # Load under session 1 as the reference tests do, so later clients use 2 and up
    case.open(1)
    case.write(1, 1, 0x4000, [5])
    case.write(1, 2, 0x4001, [6])
    case.write(1, 3, 0x0006, [cardctl.image_crc([5, 6])])


def case_cx1():
    case = Scenario("cx1_own_open_duplicate_after_a_swap",
                    "Duplicates of an open and a swap after both ran", "CX-1")
    load_idle_bank(case)
    case.open(2)
    case.write(2, 1, 0x0007, [1])
    case.open(2)
    case.write(2, 1, 0x0007, [1])
    case.open(2)
    case.read(2, 2, 0x0007)
    return case.finish()


def case_cx2_older_client():
    case = Scenario("cx2_open_duplicate_after_an_older_client_tried",
                    "The newer open is replayed after an older client was refused", "CX-2")
    load_idle_bank(case)
    case.open(3)
    case.open(2, host=OTHER_HOST)
    case.open(3)
    case.read(3, 1, cardctl.ETH_SESSION, 2)
    return case.finish()


def case_cx2_restarted_host():
    case = Scenario("cx2_stale_open_and_swap_of_a_restarted_host",
                    "Stale open and swap of a host that restarted at the same number", "CX-2")
    load_idle_bank(case)
    case.open(2, host=OTHER_HOST)
    case.write(2, 1, 0x0007, [1], host=OTHER_HOST)
    case.open(3)
    case.open(2, host=OTHER_HOST)
    case.write(2, 1, 0x0007, [1], host=OTHER_HOST)
    case.read(3, 1, 0x0007)
    return case.finish()


def case_restart_after_57():
    case = Scenario("restart_at_number_one_after_number_57",
                    "A new host opens at number 1 after the old session reached 57")
    case.open(40)
    for sequence in range(1, 58):
        case.read(40, sequence, 0x0008)
    case.open(41, 1)
    case.write(41, 2, 0x0003, [9])
    case.read(41, 3, 0x0003)
    return case.finish()


def case_domain_errors():
    case = Scenario("domain_errors", "Domain in reset, no answer and refusal are stored and replayed")
    client = 5
    case.open(client)
    case.domain(True)
    case.write(client, 1, 0x0102, [7])
    case.domain(False)
    case.write(client, 1, 0x0102, [7])
    case.read(client, 2, 0x0102)
    case.write(client, 3, 0x0102, [8])
    case.read(client, 4, 0x0100, 4)
    case.domain(True)
    case.read(client, 5, 0x0100, 2)
    case.domain(False)
    case.write(client, 6, 0x0202, [1])
    case.write(client, 6, 0x0202, [1])
    case.write(client, 7, 0x0300, [2])
    case.write(client, 7, 0x0300, [2])
    case.read(client, 8, 0x0301)
    case.write(client, 9, 0x000E, [0xE, 0xF, 0x10, 0x11])
    case.write(client, 9, 0x000E, [0xE, 0xF, 0x10, 0x11])
    case.counters(client, 10)
    return case.finish()


def case_rejections():
    case = Scenario("rejections_change_nothing", "Refused requests leave the session as it was")
    case.open(5)
    case.write(5, 1, 0x0001, [1])
    case.write(5, 3, 0x0001, [2])
    case.write(4, 2, 0x0001, [3], host=OTHER_HOST)
    case.open(0, 0, host=OTHER_HOST)
    case.write(5, 1, 0x0001, [1])
    case.write(5, 2, 0x0001, [4])
    case.read(5, 3, 0x0001)
    return case.finish()


def case_no_session():
    case = Scenario("no_session_after_power_up", "Requests before any open are refused")
    case.read(5, 1, 0x0000)
    case.open(0, 0)
    case.write(5, 0, 0x0000, [1])
    case.open(5, 7)
    case.read(5, 8, 0x0000)
    return case.finish()


def case_wrap():
    case = Scenario("sequence_and_identifier_wrap", "Number 0 follows 65535, identifier order wraps")
    case.open(0xFFFF_FFFF, 0xFFFF)
    case.read(0xFFFF_FFFF, 0, 0x0000)
    case.open(0x7FFF_FFFF, 0)
    case.open(1, 0)
    case.read(1, 1, cardctl.ETH_SESSION, 2)
    return case.finish()


def case_unknown_address():
    case = Scenario("unknown_address", "Addresses without a register, and the end of the bus")
    client = 0x0001_0001
    case.open(client)
    case.read(client, 1, 0x9000)
    case.read(client, 2, 0x0001_0000)
    case.read(client, 3, 0xFFFE, 4)
    case.write(client, 4, 0xFFFF, [0xAB, 0xCD])
    case.read(client, 5, 0xFFFC, 4)
    case.read(client, 6, 0x2005)
    case.write(client, 7, 0x2010, [0])
    case.read(client, 8, 0x201F)
    return case.finish()


def case_malformed():
    case = Scenario("malformed", "Malformed requests get status 7 and change nothing")
    client = 0x0001_0001
    case.open(client)
    case.read(client, 1, 0x0000, version=2)
    case.request(client, 1, 0x09, 0x0000, 1)
    case.read(client, 1, 0x0000, 0)
    case.read(client, 1, 0x0000, 257)
    case.request(client, 1, cardctl.WRITE, 0x0000, 2, [1])
    case.request(client, 1, cardctl.WRITE, 0x0000, 0, [])
    case.request(client, 1, cardctl.OPEN, 0x0000, 1)
    case.request(client, 1, cardctl.READ, 0x0000, 1, [5])
    case.read(client, 1, 0x0000, magic=0x4455, fate="drop_protocol")
    case.frame(HOST.udp_frame(CARD, cardctl.encode_request(cardctl.READ, client, 1, 0, 1)[:12]),
               "drop_protocol")
    case.open(client)
    case.read(client, 1, 0x0000)
    case.counters(client, 2)
    return case.finish()


def case_frame_errors():
    case = Scenario("frame_errors", "Bad FCS, runt, receive error, bad preamble and long frames")
    client = 0x0001_0001
    case.open(client)
    request = HOST.request(CARD, cardctl.READ, client, 1, 0x0000, 1)
    case.frame(request, "fcs", bad_fcs=True)
    case.frame(request[:40], "length")
    case.frame(request, "code", error_index=30)
    case.frame(request, "code", preamble=b"\x55\x55\x57\x55\x55\x55\x55\xd5")
    case.frame(HOST.ping(CARD, 1, 1, bytes(2100)), "length")
    case.frame(request[:40] + bytes(24), "drop_protocol")
    case.send(wire(request, preamble=b"\x55\x55\xd5"))
    case.oracle.count_fate("request")
    case.expect(CARD.udp_reply(HOST, case.oracle.request(cardctl.Request(cardctl.READ, client, 1, 1, 0))))
    case.wait_replies()
    case.send(wire(request, preamble=b"\xd5"))
    case.oracle.count_fate("request")
    case.expect(CARD.udp_reply(HOST, case.oracle.request(cardctl.Request(cardctl.READ, client, 1, 1, 0))))
    case.wait_replies()
    case.counters(client, 2)
    return case.finish()


def case_drops():
    case = Scenario("dropped_frames", "Frames for others and unsupported frames are dropped and counted")
    client = 0x0001_0001
    case.open(client)
    request = HOST.request(CARD, cardctl.READ, client, 1, 0x0000, 1)
    payload = cardctl.encode_request(cardctl.READ, client, 1, 0, 1)
    segment = packets.udp(HOST.ip, CARD.ip, HOST.port, cardctl.PORT, payload)
    case.frame(mac("02:44:54:00:00:06") + request[6:], "drop_address")
    case.frame(packets.BROADCAST + request[6:], "drop_address")
    case.frame(packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                packets.ipv4(HOST.ip, ip("192.168.1.106"), packets.PROTOCOL_UDP,
                                             packets.udp(HOST.ip, ip("192.168.1.106"), HOST.port,
                                                         cardctl.PORT, payload))), "drop_address")
    case.frame(request[:12] + b"\x86\xdd" + request[14:], "drop_protocol")
    case.frame(packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, segment,
                                             version_ihl=0x46)), "drop_protocol")
    case.frame(packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, segment,
                                             flags=0x2000)), "drop_protocol")
    case.frame(packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                packets.ipv4(HOST.ip, CARD.ip, 6, segment)), "drop_protocol")
    case.frame(HOST.request(CARD, cardctl.READ, client, 1, 0, 1, bad_checksum=True), "drop_header")
    case.frame(packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, segment,
                                             total=200)), "drop_header")
    short_segment = segment[:4] + struct.pack(">H", len(segment) - 4) + segment[6:]
    case.frame(packets.ethernet(CARD.mac, HOST.mac, packets.ETHERTYPE_IPV4,
                                packets.ipv4(HOST.ip, CARD.ip, packets.PROTOCOL_UDP, short_segment)),
               "drop_header")
    case.frame(HOST.request(CARD, cardctl.READ, client, 1, 0, 1, destination_port=50001),
               "drop_protocol")
    case.read(client, 1, 0x0000, with_checksum=False)
    case.counters(client, 2)
    return case.finish()


def case_back_to_back():
    case = Scenario("back_to_back", "Frames with the minimum gap are all answered in order")
    client = 0x0001_0001
    case.arp(wait=False)
    case.ping(7, 1, b"back to back", wait=False)
    case.open(client, wait=False)
    case.write(client, 1, 0x0009, [0x99], wait=False)
    case.read(client, 2, 0x0009, wait=False)
    case.read(client, 2, 0x0009, wait=False)
    case.wait_replies()
    case.counters(client, 3)
    return case.finish()


def case_overflow():
    case = Scenario("receive_overflow", "Frames beyond the four receive slots are dropped and counted")
    client = 0x0001_0001
    case.open(client)
    case.read(client, 1, 0x0300, wait=False)
    for sequence in range(3):
        case.ping(9, sequence, b"queued", wait=False)
    case.frame(HOST.ping(CARD, 9, 3, b"overflow"), "overflow", wait=False)
    case.frame(HOST.ping(CARD, 9, 4, b"overflow"), "overflow", wait=False)
    case.wait_replies()
    case.counters(client, 2)
    return case.finish()


def case_mdio():
    case = Scenario("mdio", "PHY register write and reads through the MDIO master")
    client = 0x0001_0001
    case.startup()
    case.open(client)
    case.read(client, 1, cardctl.ETH_PHY)
    case.write(client, 2, cardctl.ETH_MDIO, [1 << 26 | 1 << 21 | 4 << 16 | 0x01E1])
    case.write(client, 3, cardctl.ETH_MDIO, [1 << 21 | 4 << 16])
    case.read(client, 4, cardctl.ETH_MDIO)
    case.write(client, 5, cardctl.ETH_MDIO, [1 << 21 | 2 << 16])
    case.read(client, 6, cardctl.ETH_MDIO)
    return case.finish()


def case_phy_start_up():
    case = Scenario("phy_start_up", "PHY advertisement written at start-up and after a reset, "
                    "around accesses through ETH_MDIO")
    client = 0x0001_0001
    case.oracle.exact_mdio = True

    # An access before the PHY is ready goes first, one during the start-up
    # writes waits for them
    case.open(client)
    case.write(client, 1, cardctl.ETH_MDIO, [1 << 21 | 2 << 16])
    case.emit("wait_until 1500")
    case.oracle.startup()
    case.write(client, 2, cardctl.ETH_MDIO, [1 << 26 | 1 << 21 | 5 << 16 | 0x1234])
    case.read(client, 3, ETH_LINK)
    for sequence, (register, _) in enumerate(STARTUP_WRITES, 4):
        case.write(client, 2 * sequence - 4, cardctl.ETH_MDIO, [register << 16])
        case.read(client, 2 * sequence - 3, cardctl.ETH_MDIO)

    # The writes are sent again after a domain reset
    case.emit("reset 4")
    case.oracle.reset()
    case.open(client + 1)
    case.write(client + 1, 1, cardctl.ETH_MDIO, [9 << 16])
    case.read(client + 1, 2, ETH_LINK)
    case.emit("wait_phy_setup %d" % SETUP_LIMIT)
    case.oracle.startup()
    case.read(client + 1, 3, ETH_LINK)
    return case.finish()


def case_link_speed():
    case = Scenario("link_speed", "Frames at 100 and 10 Mb/s refused and flagged, normal replies at 1000 Mb/s again")
    client = 0x0001_0001
    case.startup()
    case.open(client)
    case.read(client, 1, ETH_LINK)

    # A ping from the first edge at 100 Mb/s, a write and an ARP request are
    # never taken
    case.emit("rx_speed 100")
    case.frame(HOST.ping(CARD, 5, 1, b"at 100 Mb/s"), "lost", wait=False)
    case.emit("slow_flag 1")
    case.request(client, 2, cardctl.WRITE, 0x0001, words=[0xDEAD0001], fate="lost", wait=False)
    case.frame(HOST.arp_request(CARD), "lost", wait=False)
    case.emit("wait 2000")
    case.emit("slow_flag 1")

    # The same from 1000 Mb/s straight to 10 Mb/s
    case.emit("rx_speed 1000")
    case.emit("wait 200")
    case.emit("slow_flag 0")
    case.emit("rx_speed 10")
    case.frame(HOST.ping(CARD, 5, 2, b"at 10 Mb/s"), "lost", wait=False)
    case.emit("slow_flag 1")
    case.emit("wait 2000")
    case.oracle.link |= LINK_SLOW_SEEN

    # Back at 1000 Mb/s the write's number is still free, and the flag that
    # it was seen stays until it is written
    case.emit("rx_speed 1000")
    case.emit("wait 200")
    case.emit("slow_flag 0")
    case.read(client, 2, 0x0001)
    case.read(client, 3, ETH_LINK)
    case.write(client, 4, ETH_LINK, [LINK_SLOW_SEEN])
    case.read(client, 5, ETH_LINK)
    case.ping(5, 3, b"at 1000 Mb/s")
    case.arp()
    case.counters(client, 6)
    return case.finish()


def case_reset_while_busy():
    case = Scenario("reset_while_busy", "Domain reset during a bus access, then a frame at once")
    case.open(7)
    case.read(7, 1, 0x0300, wait=False, fate="lost")
    case.emit("wait 600")
    case.emit("reset 4")
    case.oracle.bus.append("A 0300")
    case.oracle.reset()
    case.read(7, 2, 0x0000)
    case.open(8)
    case.emit("wait 300")
    case.emit("phy_reset %d" % PHY_RESET_CYCLES)
    case.read(8, 1, cardctl.ETH_PHY)
    case.counters(8, 2)
    return case.finish()


def case_reset_while_receiving():
    case = Scenario("reset_while_receiving", "Domain reset in the middle of a received frame")
    case.open(9)
    case.emit("reset_at 50 4")
    case.request(9, 1, cardctl.WRITE, 0x4000, words=[0x11111111] * 200, fate="lost")
    case.oracle.reset()
    case.read(9, 2, 0x0000)
    case.open(10)
    case.counters(10, 1)
    return case.finish()


def case_reset_while_sending():
    case = Scenario("reset_while_sending", "Domain reset in the middle of a transmitted frame")
    case.open(11)
    case.write(11, 1, 0x4000, words(256, 3))
    frame = HOST.request(CARD, cardctl.READ, 11, 2, 0x4000, 256)
    case.send(wire(frame))
    case.oracle.count_fate("request")
    payload = case.oracle.request(cardctl.Request(cardctl.READ, 11, 2, 256, 0x4000))
    case.expected.append(("truncated", CARD.udp_reply(HOST, payload)))
    case.emit("wait_transmit %d" % WAIT_LIMIT)
    case.emit("wait 200")
    case.emit("reset 4")
    case.oracle.reset()
    case.read(11, 3, 0x0000)
    case.open(12)
    case.counters(12, 1)
    return case.finish()


def case_cx5():
    case = Scenario("cx5_open_and_write_resent_after_a_reset",
                    "An open and a write resent across a domain reset run once", "CX-5")
    load_idle_bank(case)
    case.open(2)
    case.write(2, 1, 0x0007, [1])

    # Reset, then deliver the duplicates from the first cycle after the reset
    case.emit("reset 4")
    case.oracle.reset()
    case.open(2)
    case.write(2, 1, 0x0007, [1])
    case.open(2)
    case.read(2, 2, 0x0007)
    case.open(1, 4)

    # Take the session with a newer identifier and read the state back
    case.open(3)
    case.read(3, 1, 0x0007)
    case.read(3, 2, cardctl.ETH_SESSION, 2)
    case.counters(3, 3)
    return case.finish()


# Receive domain resets and receive clock stops. The testbench counts eth_rxc
# rising edges from the start of the next frame. Wire byte n reaches the frame
# state at edge n + 2, so a reset from edge n + 2 covers wire bytes n and on.
RX_PIPE_EDGES = 2
RX_STOP_NS = 2000
RX_SHORT_STOP_NS = 600

# At a stop only rx_byte holds a byte of the frame in this testbench. In the
# card the two registers of the IDDRX1F hold two more, which the input delay
# of the testbench adds.
RX_STOP_BYTES_IN_FLIGHT = 1
CARD_INPUT_DELAY = 2


def receive_reset(case, frame, start, length):
    """Reset the receive domain for length cycles from wire byte start of frame, which must then be lost."""
    data = wire(frame)
    after = start + length
    if after < len(data) and data[after] == 0x55:
        raise ValueError("%s: the receiver would take byte %d after the reset for a preamble" % (case.name, after))
    case.emit("rx_reset_at %d %d" % (start + RX_PIPE_EDGES - 1, length))


def case_receive_reset_in_a_frame():
    case = Scenario("receive_reset_in_a_frame",
                    "Receive domain reset alone at points of a frame from the preamble to the gap")
    client = 0x0003_0001
    case.open(client)
    sequence = 1

    # End the reset inside the preamble, so the frame is taken
    case.emit("rx_reset_at %d 4" % (RX_PIPE_EDGES - 1))
    case.write(client, sequence, 0x4000, words(64, 5))
    sequence += 1

    # Cut the frame from the preamble, the header, the payload and the FCS
    frame = HOST.request(CARD, cardctl.WRITE, client, sequence, 0x4040, words=words(64, 6))
    last = len(wire(frame)) - 3
    for start, length in ((3, 15), (12, 8), (40, 6), (100, 16), (last, 20)):
        frame = HOST.request(CARD, cardctl.WRITE, client, sequence, 0x4040, words=words(64, sequence))
        receive_reset(case, frame, start, length)
        case.frame(frame, "lost", wait=False)
        case.emit("idle 40")
        case.write(client, sequence, 0x4040, words(64, sequence))
        case.read(client, sequence + 1, 0x4040, 64)
        sequence += 2

    # Reset in the gap after a frame, which is kept
    case.emit("rx_reset_at %d 8" % (len(wire(HOST.ping(CARD, 5, 1, b"gap"))) + RX_PIPE_EDGES + 4))
    case.ping(5, 1, b"gap")
    case.counters(client, sequence)
    return case.finish()


def case_receive_reset_with_frames_queued():
    case = Scenario("receive_reset_with_frames_queued",
                    "Receive domain reset alone while the handler works and frames wait in their slots")
    client = 0x0003_0002
    case.open(client)

    # Queue two pings behind a read that waits for the backstop, and cut a third
    case.read(client, 1, 0x0300, wait=False)
    case.ping(6, 1, b"queued one", wait=False)
    case.ping(6, 2, b"queued two", wait=False)
    frame = HOST.ping(CARD, 6, 3, bytes(range(100)))
    receive_reset(case, frame, 30, 12)
    case.frame(frame, "lost", wait=False)
    case.emit("idle 40")
    case.wait_replies()
    case.ping(6, 3, bytes(range(100)))

    # Cut a ping while the handler still reads a long write from its slot
    case.write(client, 2, 0x4100, words(256, 9), wait=False)
    frame = HOST.ping(CARD, 6, 4, b"behind a long frame")
    receive_reset(case, frame, 20, 10)
    case.frame(frame, "lost", wait=False)
    case.emit("idle 40")
    case.wait_replies()
    case.read(client, 3, 0x4100, 256)
    case.ping(6, 4, b"behind a long frame")
    case.counters(client, 4)
    return case.finish()


def case_receive_clock_stop():
    case = Scenario("receive_clock_stop", "eth_rxc stopped in a frame, alone and with the receive reset")
    client = 0x0003_0003
    case.open(client)

    # Pause the clock inside a frame that goes on after it, which is dropped
    # uncounted because its rest has no preamble
    case.emit("rx_stop_at 60 %d 0" % RX_STOP_NS)
    case.frame(HOST.ping(CARD, 7, 1, bytes(range(120))), "lost", wait=False)
    case.emit("idle 20")
    case.ping(7, 1, bytes(range(120)))

    # Link loss: the PHY ends the frame some bytes after the stop
    cut = wire(HOST.ping(CARD, 7, 2, bytes(range(200))))[:150]
    case.emit("rx_stop_at 100 %d 0" % RX_STOP_NS)
    case.send(cut)
    case.ping(7, 2, bytes(range(200)))

    # PHY reset in a frame: the receive reset is held from the stop
    case.emit("rx_stop_at 100 %d 8" % RX_STOP_NS)
    case.send(cut)
    case.emit("idle 20")
    case.ping(7, 3, bytes(range(200)))

    # Stop with the reset while the frame's commit is pending, which drops it
    frame = HOST.ping(CARD, 7, 4, b"pending")
    case.emit("rx_stop_at %d %d 8" % (len(wire(frame)) + RX_PIPE_EDGES + 1, RX_STOP_NS))
    case.frame(frame, "lost", wait=False)
    case.emit("idle 20")
    case.ping(7, 4, b"pending")
    case.counters(client, 1)
    return case.finish()


def receive_clock_stop_cuts(name, input_delay):
    """Stop eth_rxc at points of a write and send the next frame in its first cycle after the stop."""
    case = Scenario(name, "eth_rxc stopped in a frame and the next frame sent at its first edge, %s" %
                    ("with the input depth of the card" if input_delay else "unit input depth"))
    case.emit("input_delay %d" % input_delay)
    client = 0x0003_0005 + input_delay
    case.open(client)
    sequence = 1

    # Bytes of a stopped frame still in flight, which reach the frame state
    # first when eth_rxc returns
    pipeline = RX_STOP_BYTES_IN_FLIGHT + input_delay

    # Stop after preamble and SFD bytes in the data of two of the writes
    length = len(wire(HOST.request(CARD, cardctl.WRITE, client, sequence, 0x4040, words=words(64, 0))))
    payload = length - 4 - 4 * 64
    points = (("preamble", 3), ("header", 20), ("payload ending 55 55 55 D5", payload + 4 * 21),
              ("payload ending D5 55 55 55", payload + 4 * 31), ("FCS", length - 2), ("last byte", length))
    for label, length in points:
        data = words(64, sequence)
        data[20] = 0x555555D5
        data[30] = 0xD5555555
        frame = HOST.request(CARD, cardctl.WRITE, client, sequence, 0x4040, words=data)
        image = wire(frame)
        if label.startswith("payload") and image[length - 4:length].hex() != label[-11:].replace(" ", "").lower():
            raise ValueError("%s: the stop after %d bytes does not follow %s" % (name, length, label[-11:]))
        case.emit("# stop after %d bytes, %s" % (length, label))
        case.emit("cut %d %s" % (length, " ".join("%02x" % value for value in image[:length])))
        case.emit("stop %d" % RX_STOP_NS)
        case.write(client, sequence, 0x4040, data)
        case.read(client, sequence + 1, 0x4040, 64)
        sequence += 2

    # A frame whose end is still in the pipeline at the stop is dropped
    frame = HOST.request(CARD, cardctl.WRITE, client, sequence, 0x4080, words=words(8, sequence))
    case.emit("# stop with the end of a frame %d bytes into the pipeline" % pipeline)
    case.send(wire(frame), gap=pipeline - 1)
    case.emit("stop %d" % RX_STOP_NS)
    case.write(client, sequence, 0x4080, words(8, sequence))
    sequence += 1

    # One idle cycle more and the frame is taken, then the read in the first cycle
    case.emit("# stop %d idle bytes after the end of a frame" % (pipeline + 1))
    case.write(client, sequence, 0x4080, words(8, sequence + 100), gap=pipeline, wait=False)
    case.emit("stop %d" % RX_STOP_NS)
    case.read(client, sequence + 1, 0x4080, 8)
    sequence += 2

    # The shortest stop that is always seen
    frame = HOST.ping(CARD, 12, 1, bytes(range(64)))
    case.emit("# stop of %d ns in a ping" % RX_SHORT_STOP_NS)
    case.emit("cut 40 %s" % " ".join("%02x" % value for value in wire(frame)[:40]))
    case.emit("stop %d" % RX_SHORT_STOP_NS)
    case.ping(12, 1, bytes(range(64)))
    case.counters(client, sequence)
    return case.finish()


def case_receive_clock_stop_in_a_frame():
    return receive_clock_stop_cuts("receive_clock_stop_in_a_frame", 0)


def case_receive_clock_stop_at_card_depth():
    return receive_clock_stop_cuts("receive_clock_stop_at_card_depth", CARD_INPUT_DELAY)


def case_ethernet_reset_with_receive_clock_stopped():
    case = Scenario("ethernet_reset_with_receive_clock_stopped",
                    "Domain reset while eth_rxc is stopped and frames wait in their slots")
    client = 0x0003_0004
    case.open(client)

    # Queue frames, stop eth_rxc, reset the domain and start eth_rxc again
    case.read(client, 1, 0x0300, wait=False, fate="lost")
    case.ping(8, 1, b"queued one", wait=False)
    case.oracle.counters[COUNTER["tx_frames"]] -= 1
    case.expected.pop()
    case.ping(8, 2, b"queued two", wait=False)
    case.oracle.counters[COUNTER["tx_frames"]] -= 1
    case.expected.pop()
    case.emit("rx_stop_at 0 3000 0")
    case.emit("wait 40")
    case.emit("reset 4")
    case.oracle.bus.append("A 0300")
    case.oracle.reset()
    case.emit("wait 400")
    case.ping(8, 3, b"after the reset")
    case.open(client + 1)
    case.counters(client + 1, 1)
    return case.finish()


CASES = [
    case_arp, case_icmp, case_session_open, case_read_write, case_repeated_request,
    case_wrong_number, case_second_client, case_old_open_after_newer, case_cx1,
    case_cx2_older_client, case_cx2_restarted_host, case_restart_after_57, case_domain_errors,
    case_rejections, case_no_session, case_wrap, case_unknown_address, case_malformed,
    case_frame_errors, case_drops, case_back_to_back, case_overflow, case_mdio, case_phy_start_up,
    case_link_speed,
    case_reset_while_busy, case_reset_while_receiving, case_reset_while_sending, case_cx5,
    case_receive_reset_in_a_frame, case_receive_reset_with_frames_queued, case_receive_clock_stop,
    case_receive_clock_stop_in_a_frame, case_receive_clock_stop_at_card_depth,
    case_ethernet_reset_with_receive_clock_stopped,
]


def all_cases():
    return [build() for build in CASES]
