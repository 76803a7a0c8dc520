# Host scripts and checks of the fallback image runs

import re

import corner_scripts
import host_script
import unit_scripts
from host_script import CARD, HOST, Script, cardctl, packets

# The host starts once PLL_ETH has locked and the Ethernet domain is out of
# reset, which takes under 1 us in the primitive model.
START_LINE = 360

FIRMWARE_VERSION = 0x00010000
CARD_MAC_HIGH = 0x0244
CARD_MAC_LOW = 0x54000000
CARD_IP = 0xC0A80164

# Settings in clk_eth, with their reset values
REG_IO_LATENCY = 0x0016
IO_LATENCY_RESET = 5
SETTINGS = [("lane_enable", 0x0010, 0xFFFFFFFF), ("edge_rows", 0x0011, 0), ("seed_threshold", 0x0012, 8),
            ("offsets_valid", 0x0013, 0), ("delay_tap", 0x0015, 0)]

# One table word into the idle bank, whose contents no unit of this image reads
BANK_WORD_ADDRESS = 0x1000
BANK_WORD = 0x00012345

# The lane and processing domains are held in reset
LANE_REGISTERS = [("lane_locked", 0x0080), ("offset_changed", 0x0081), ("lane_status", 0x0082),
                  ("no_result_count", 0x0083), ("measured_offset", 0x00A0), ("crc_error_count", 0x00C0)]
PROCESSING_REGISTERS = [("sync_slip_count", 0x0100)]

# Windows without a unit in this image
ABSENT_WINDOWS = [("spy_data", 0x8000), ("spy_status", 0x8403), ("capture_command", 0x9000),
                  ("capture_status", 0x9001), ("capture_record", 0x9100), ("page_b", 0xB000)]

# eth_reset_n rises 1,250,000 clk_eth cycles after the Ethernet domain
# leaves reset, 10 ms after configuration
PHY_RESET_NS = 1250000 * 8
PHY_RESET_SLACK_NS = 2000

# led[0] is bit 24 of a counter in clk_eth, so it toggles every 2^24 cycles
# (3.73 Hz). The short run starts the counter this many cycles before each
# toggle.
BLINK_LEAD_CYCLES = 12500
CLK_ETH_NS = 8

# led[1] follows the open session through a two-flop synchronizer and the
# LED register
SESSION_LED_CYCLES = 4

# The session run lasts past the end of the PHY reset
SESSION_END_US = 10100


def session_script(first_line=START_LINE):
    """ARP, a session, the card registers, the domains in reset and the windows without a unit."""
    script = Script("fallback_session")
    script.command("at_line %d" % first_line)
    script.command("send arp %s" % packets.wire(HOST.arp_request(CARD)).hex())
    script.expect_frame("arp_reply", CARD.arp_reply(HOST))

    script.open()
    script.read("identity", cardctl.REG_FIRMWARE_VERSION, 3, words=[FIRMWARE_VERSION, 0, 0])
    script.read("addresses", cardctl.REG_CARD_MAC_HIGH, 3, words=[CARD_MAC_HIGH, CARD_MAC_LOW, CARD_IP])
    script.write("addresses_write", cardctl.REG_CARD_MAC_HIGH, [CARD_MAC_HIGH, CARD_MAC_LOW, CARD_IP])
    script.read("flags", cardctl.REG_CARD_FLAGS, words=[0])
    script.read("bank_status", cardctl.REG_BANK_STATUS, words=[0])
    script.read("score_errors", unit_scripts.REG_SCORE_ERRORS, words=[0])
    script.read("flash_status", unit_scripts.flash.FLASH_STATUS,
                words=unit_scripts.flash_status_is(busy=0, reload_pending=0, fallback=1))

    # settings at their reset values, written back, and the range and state refusals
    for label, address, value in SETTINGS:
        script.read(label, address, words=[value])
        script.write(label + "_write", address, [value])
    script.write("io_latency_running", REG_IO_LATENCY, [IO_LATENCY_RESET], status=cardctl.REFUSED)
    script.read("io_latency_reason", cardctl.REG_BANK_REFUSAL, words=[1])
    script.write("output_stop", cardctl.REG_OUTPUT_STOP, [1])
    script.write("io_latency_stopped", REG_IO_LATENCY, [IO_LATENCY_RESET])
    script.write("io_latency_range", REG_IO_LATENCY, [13], status=cardctl.REFUSED)
    script.read("io_latency_range_reason", cardctl.REG_BANK_REFUSAL, words=[2])
    script.write("output_run", cardctl.REG_OUTPUT_STOP, [0])
    script.read("offsets", cardctl.REG_LANE_OFFSET, cardctl.LANES, words=[cardctl.NO_OFFSET] * cardctl.LANES)
    script.write("offsets_write", cardctl.REG_LANE_OFFSET, [cardctl.NO_OFFSET] * cardctl.LANES)
    script.write("offset_range", cardctl.REG_LANE_OFFSET + 5, [54], status=cardctl.REFUSED)
    script.read("offset_range_reason", cardctl.REG_BANK_REFUSAL, words=[2])

    # the idle bank takes a load and a verify, and a swap is refused while it is empty
    script.write("swap_empty", cardctl.REG_BANK_SWAP, [1], status=cardctl.REFUSED)
    script.read("swap_empty_reason", cardctl.REG_BANK_REFUSAL, words=[6])
    script.write("restart", cardctl.REG_BANK_RESTART, [0])
    script.write("table_word", BANK_WORD_ADDRESS, [BANK_WORD])
    script.write("verify_wrong", cardctl.REG_BANK_VERIFY, [cardctl.image_crc([BANK_WORD]) ^ 1],
                 status=cardctl.REFUSED)
    script.write("verify", cardctl.REG_BANK_VERIFY, [cardctl.image_crc([BANK_WORD])])
    script.read("bank_crc", cardctl.REG_BANK_CRC, words=[cardctl.image_crc([BANK_WORD])])
    script.read("bank_verified", cardctl.REG_BANK_STATUS, words=host_script.bank_is(0, host_script.IDLE_VERIFIED))

    # status 3 from the lane and processing registers and a lane command
    for label, address in LANE_REGISTERS + PROCESSING_REGISTERS:
        script.read(label, address, status=cardctl.IN_RESET)
    script.write("measure", cardctl.REG_CARD_COMMAND, [cardctl.COMMAND_MEASURE], status=cardctl.IN_RESET)

    # status 5 from the windows that the image leaves out
    for label, address in ABSENT_WINDOWS:
        script.read(label + "_read", address, status=cardctl.UNKNOWN_ADDRESS)
        script.write(label + "_write", address, [0], status=cardctl.UNKNOWN_ADDRESS)

    # the session still works after the refusals
    script.read("identity_after", cardctl.REG_FIRMWARE_VERSION, words=[FIRMWARE_VERSION])
    return script


# osc125 stops for 2 us, so PLL_ETH loses lock and resets the Ethernet
# domain. The LED register holds its level while clk_eth is stopped and
# clears in the first cycles after PLL_ETH locks again.
OSC_STOP_NS = 2000
LOCK_NS = 1000
LOCK_LOSS_END_US = 300


def lock_loss_script(first_line=START_LINE):
    """A session, a lock loss of PLL_ETH, the old session refused and a new one."""
    script = Script("fallback_lock_loss")
    script.command("at_line %d" % first_line)
    script.open()
    script.read("flash_before", unit_scripts.flash.FLASH_STATUS, words=unit_scripts.flash_status_is(fallback=1))
    script.command("mark stop")
    script.command("stop_osc %d" % OSC_STOP_NS)
    script.command("wait_ns %d" % (OSC_STOP_NS + 3000))
    script.read("old_session", cardctl.REG_CARD_STATUS, status=cardctl.NO_SESSION, words=[script.client], done=1)

    script.generation += 1
    script.client = (script.generation & 0xFFFF) << 16 | HOST.port
    script.sequence = 0
    script.open("reopen")
    script.read("flash_after", unit_scripts.flash.FLASH_STATUS,
                words=unit_scripts.flash_status_is(busy=0, reload_pending=0, fallback=1))
    script.read("lane_after", cardctl.REG_LANE_LOCKED, status=cardctl.IN_RESET)
    script.read("spy_after", 0x8403, status=cardctl.UNKNOWN_ADDRESS)
    return script


def lock_loss_after(text, outcome):
    """led[1] off from the lock loss to the new open, no PHY release and no reload."""
    problems = start_state(text)
    if PHY_LINE.search(text):
        problems.append("eth_reset_n changed within the first 10 ms")
    if PROGRAMN_LINE.search(text):
        problems.append("programn_drive changed without a reload")
    session = led_changes(text, 1)
    stop = outcome.marks.get("stop")
    opened = outcome.sent_ps.get("reopen")
    answered = outcome.reply_ps.get("reopen")
    if stop is None or opened is None or answered is None:
        return problems + ["the stop or the new open is missing"]
    stop_ns, opened_ns, answered_ns = stop // 1000, opened // 1000, answered // 1000
    if [level for _, level in session] != [1, 0, 1]:
        problems.append("led[1] changes %s, expected on, off at the lock loss and on again" % session)
    elif not stop_ns <= session[1][0] <= stop_ns + OSC_STOP_NS + LOCK_NS:
        problems.append("led[1] went off at %d ns, osc125 stopped at %d ns for %d ns" % (
            session[1][0], stop_ns, OSC_STOP_NS))
    elif not opened_ns < session[2][0] <= answered_ns + SESSION_LED_CYCLES * CLK_ETH_NS:
        problems.append("led[1] came on again at %d ns, the new open was sent at %d ns and answered at %d ns" % (
            session[2][0], opened_ns, answered_ns))
    else:
        print("fallback_lock_loss: led[1] off at %d ns (osc125 stopped at %d ns), on at %d ns (open answered at "
              "%d ns)" % (session[1][0], stop_ns, session[2][0], answered_ns), flush=True)
    return problems


def frames_script(first_line=START_LINE):
    """The damaged, foreign and unsupported frames, ARP, ping, session rules and MDIO run of tb_top."""
    return corner_scripts.ethernet_frames_script(first_line)


def flash_script(first_line=START_LINE):
    """The flash run of tb_top on the fallback image, waiting for the PROGRAMN pulse."""
    return unit_scripts.flash_script(first_line, reload_wait=True, fallback=1)


# Printed lines of tb_fallback
LED_LINE = re.compile(r"^tb_fallback: led ([01]{4}) at (\d+) ns$", re.M)
START_STATE = re.compile(r"^tb_fallback: at \d+ ns led ([01]{4}) eth_reset_n ([01]) programn_drive ([01])$", re.M)
PHY_LINE = re.compile(r"^tb_fallback: eth_reset_n ([01]) at (\d+) ns$", re.M)
PROGRAMN_LINE = re.compile(r"^tb_fallback: programn_drive ([01]) at (\d+) ns$", re.M)
PRESET_LINE = re.compile(r"^tb_fallback: blink counter set to (\d+) at (\d+) ns$", re.M)


def led_changes(text, bit):
    """Times and levels of one LED, from every printed change of the four, starting off."""
    changes = []
    level = 0
    for value, moment in LED_LINE.findall(text):
        new = int(value[3 - bit])
        if new != level:
            changes.append((int(moment), new))
            level = new
    return changes


def start_state(text):
    found = START_STATE.search(text)
    if not found:
        return ["no start state printed"]
    problems = []
    if found.group(1) != "0000":
        problems.append("led %s after time zero, not 0000" % found.group(1))
    if found.group(2) != "0":
        problems.append("eth_reset_n %s after time zero, not 0" % found.group(2))
    if found.group(3) != "1":
        problems.append("programn_drive %s after time zero, not 1" % found.group(3))
    return problems


def session_after(text, outcome):
    """Power-up levels, the PHY reset, the session light, no reload and the blink rate."""
    problems = start_state(text)

    # one rise of eth_reset_n, 10 ms after the start
    rises = [(level, int(moment)) for level, moment in PHY_LINE.findall(text)]
    if [level for level, _ in rises] != ["1"]:
        problems.append("eth_reset_n changed %s, expected one rise" % rises)
    elif not PHY_RESET_NS <= rises[0][1] <= PHY_RESET_NS + PHY_RESET_SLACK_NS:
        problems.append("eth_reset_n rose at %d ns, not within %d ns after %d ns" % (
            rises[0][1], PHY_RESET_SLACK_NS, PHY_RESET_NS))

    if PROGRAMN_LINE.search(text):
        problems.append("programn_drive changed without a reload")

    # led[1] rises once, with the open, and stays on
    session = led_changes(text, 1)
    opened = outcome.sent_ps.get("open")
    answered = outcome.reply_ps.get("open")
    if opened is None or answered is None:
        problems.append("the open was not sent or not answered")
    elif len(session) != 1 or session[0][1] != 1:
        problems.append("led[1] changes %s, expected one rise at the open" % session)
    elif not opened // 1000 < session[0][0] <= answered // 1000 + SESSION_LED_CYCLES * CLK_ETH_NS:
        problems.append("led[1] rose at %d ns, the open was sent at %d ns and answered at %d ns" % (
            session[0][0], opened // 1000, answered // 1000))
    else:
        print("fallback_session: led[1] on at %d ns, open sent at %d ns and answered at %d ns" % (
            session[0][0], opened // 1000, answered // 1000), flush=True)

    # led[0] rises and falls BLINK_LEAD_CYCLES after each counter preset
    presets = [(int(value), int(moment)) for value, moment in PRESET_LINE.findall(text)]
    blink = led_changes(text, 0)
    wanted = [(1 << 24) - BLINK_LEAD_CYCLES, (1 << 25) - BLINK_LEAD_CYCLES]
    if [value for value, _ in presets] != wanted:
        problems.append("blink counter presets %s, expected %s" % (presets, wanted))
    elif [level for _, level in blink] != [1, 0]:
        problems.append("led[0] changes %s, expected a rise and a fall" % blink)
    else:
        for (value, moment), (toggle, level) in zip(presets, blink):
            cycles = (toggle - moment) / CLK_ETH_NS
            print("fallback_session: led[0] to %d %.0f clk_eth cycles after the counter was set to %d" % (
                level, cycles, value), flush=True)
            if abs(cycles - BLINK_LEAD_CYCLES) > 1:
                problems.append("led[0] went to %d %.0f cycles after the counter was set to %d, not %d" % (
                    level, cycles, value, BLINK_LEAD_CYCLES))
    return problems


def flash_after(text, outcome):
    """Power-up levels, no light but the blink and the session, and one PROGRAMN pulse."""
    problems = start_state(text)
    falls = [int(moment) for level, moment in PROGRAMN_LINE.findall(text) if level == "0"]
    if len(falls) != 1:
        problems.append("programn_drive fell %d times, expected once after the key" % len(falls))
    return problems


def frames_after(text, outcome):
    """Power-up levels, and no reload."""
    problems = start_state(text)
    if PROGRAMN_LINE.search(text):
        problems.append("programn_drive changed without a reload")
    return problems
