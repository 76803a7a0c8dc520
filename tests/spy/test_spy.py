#!/usr/bin/env python3
# Spy host tool tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tools", "card"))
import spy  # noqa: E402


class Refused(Exception):
    def __init__(self, status, reason=0):
        self.status = status
        self.reason = reason
        super().__init__("status %d, reason %d" % (status, reason))


class FakeSpy:
    """The spy window as the card answers it, with the memories held as half-words."""

    def __init__(self, memories, freeze_group):
        self.memories = [list(halves) for halves in memories]
        self.pending_group = freeze_group
        self.freeze_group = 0
        self.recording = True
        self.playing = False
        self.lane = 0
        self.settings = 0
        self.writes = []
        self.reads = 0
        self.refusal = 0

    def refuse(self, reason):
        self.refusal = reason
        raise Refused(6, reason)

    def status_word(self):
        return (int(self.recording) | int(not self.recording) << 2 | 1 << 4 | int(self.playing) << 6
                | self.freeze_group << 16)

    def read(self, address, count):
        if count > spy.MAX_WORDS:
            raise Refused(7)
        self.reads += 1
        words = []
        for offset in range(count):
            address_now = address + offset - spy.WINDOW
            if address_now < 0x400:
                if self.recording:
                    self.refuse(1)
                words.append(self.memories[self.lane][address_now])
            elif address_now == 0x400:
                words.append(self.lane)
            elif address_now == 0x402:
                words.append(self.settings)
            elif address_now == 0x403:
                words.append(self.status_word())
            elif address_now == 0x405:
                words.append(self.refusal)
            else:
                raise Refused(5)
        return words

    def write(self, address, words):
        if len(words) > spy.MAX_WORDS:
            raise Refused(7)
        self.writes.append((address, len(words)))
        for offset, word in enumerate(words):
            address_now = address + offset - spy.WINDOW
            if address_now < 0x400:
                if self.recording or self.playing:
                    self.refuse(1 if self.recording else 2)
                self.memories[self.lane][address_now] = word & 0x3FFFF
            elif address_now == 0x400:
                self.lane = word & 31
            elif address_now == 0x401:
                if word == spy.COMMAND_FREEZE:
                    self.recording = False
                    self.freeze_group = self.pending_group
                elif word == spy.COMMAND_RECORD:
                    self.recording = True
                elif word == spy.COMMAND_PLAY:
                    if self.recording:
                        self.refuse(1)
                    self.playing = True
                elif word == spy.COMMAND_STOP:
                    self.playing = False
                else:
                    raise Refused(5)
            elif address_now == 0x402:
                if (word >> 8 & 0x7F) > spy.FREEZE_DELAY_LIMIT:
                    self.refuse(4)
                self.settings = word
            else:
                raise Refused(5)


def make_stream(lane, first_event, start, corrupt=()):
    """A lane's stream from the oldest bit, frames from bit start on, whatever lies before them random."""
    generator = random.Random(lane)
    stream = generator.getrandbits(spy.STREAM_BITS)
    frames = {}
    position = start
    event = first_event
    while position + spy.FRAME_BITS <= spy.STREAM_BITS:
        frame = spy.encode_frame(event, generator.getrandbits(spy.PAYLOAD_BITS))
        if event in corrupt:
            frame ^= 1 << 40
        frames[position] = frame
        shift = spy.STREAM_BITS - position - spy.FRAME_BITS
        stream = stream & ~(((1 << spy.FRAME_BITS) - 1) << shift) | frame << shift
        position += spy.FRAME_BITS
        event += 1
    return stream, frames


def frozen_image(newest_event, release_word, offsets, bit_positions, corrupt=()):
    """Memories as the spy leaves them after a freeze, with the frames of each lane in the tuple.

    The frame of lane L for the newest event ends in word release_word -
    offsets[L], its last bit in word bit bit_positions[L], and the memory
    holds 85 frames round that end. A lane in corrupt has one bit flipped in
    the frame 20 events before the newest.
    """
    memories, expected = [], []
    for lane, (offset, bit_position) in enumerate(zip(offsets, bit_positions)):
        generator = random.Random(1000 + lane)
        frames = [spy.encode_frame((newest_event - 84 + index) % 4096, generator.getrandbits(spy.PAYLOAD_BITS))
                  for index in range(85)]
        if lane in corrupt:
            frames[64] ^= 1 << 77
        ring = 0
        for frame in frames:
            ring = ring << spy.FRAME_BITS | frame
        last_bit = (4 * (release_word - offset) + 3 - bit_position) % spy.STREAM_BITS
        cut = (last_bit + 1) % spy.STREAM_BITS
        stream = (ring << cut | ring >> (spy.STREAM_BITS - cut)) & ((1 << spy.STREAM_BITS) - 1)
        memories.append(spy.halves_from_stream(stream, 0))
        expected.append(frames)
    return memories, expected


class FrameTests(unittest.TestCase):
    def test_crc_check_value(self):
        print("frames: CRC-16/CCITT-FALSE check value", flush=True)
        self.assertEqual(spy.crc16(b"123456789"), 0x29B1)

    def test_frame_round_trip(self):
        print("frames: encode and decode", flush=True)
        frame = spy.encode_frame(4095, 0x123456789)
        self.assertEqual(frame >> 208, 0xB4)
        decoded = spy.decode_frame(frame)
        self.assertEqual((decoded.event_number, decoded.payload, decoded.crc_ok), (4095, 0x123456789, True))
        self.assertFalse(spy.decode_frame(frame ^ 1 << 100).crc_ok)

    def test_record_split(self):
        print("frames: record split into 32 lanes", flush=True)
        frames = [spy.encode_frame(64, lane * 977) for lane in range(spy.LANES)]
        data = b"".join(frame.to_bytes(spy.FRAME_BYTES, "big") for frame in frames)
        words = [int.from_bytes(data[4 * index:4 * index + 4], "big") for index in range(spy.RECORD_WORDS)]
        self.assertEqual(spy.split_record(words), frames)
        with self.assertRaises(ValueError):
            spy.split_record(words[:-1])


class MemoryTests(unittest.TestCase):
    def test_stream_and_halves(self):
        print("memory: half-words and stream agree", flush=True)
        stream = random.Random(3).getrandbits(spy.STREAM_BITS)
        halves = spy.halves_from_stream(stream, 123)
        self.assertEqual(spy.stream_from_halves(halves, 123), stream)

        # The freeze group holds the oldest bits, first bit at bit 17
        self.assertEqual(halves[246] >> 17, stream >> (spy.STREAM_BITS - 1))

    def test_read_frozen_events(self):
        print("memory: read 85 events of every lane from a frozen card, frame ends spread over the freeze group",
              flush=True)
        # The stop slot ends at release_word, and the freeze group holds the
        # word after it. The offsets spread the frame ends over 53 words, so
        # some lanes end inside the freeze group and others before it.
        release_word = 9 * 300 + 4
        freeze_group = (release_word + 1) // 9
        offsets = [(lane * 53) // 31 for lane in range(spy.LANES)]
        bit_positions = [lane % 4 for lane in range(spy.LANES)]
        memories, expected = frozen_image(4090, release_word, offsets, bit_positions, corrupt=(2,))
        inside = [lane for lane in range(spy.LANES) if (release_word - offsets[lane]) // 9 == freeze_group]
        self.assertTrue(0 < len(inside) < spy.LANES)
        card = FakeSpy(memories, freeze_group)
        with self.assertRaises(RuntimeError):
            spy.read_events(card)
        self.assertEqual(spy.freeze(card), freeze_group)
        group, halves, frames = spy.read_events(card)
        self.assertEqual(group, freeze_group)
        for lane in range(spy.LANES):
            self.assertEqual([frame.bits for frame in frames[lane]], expected[lane], "lane %d" % lane)
            self.assertEqual([frame.event_number for frame in frames[lane]],
                             [(4090 - 84 + index) % 4096 for index in range(85)], "lane %d" % lane)
            self.assertEqual([frame.crc_ok for frame in frames[lane]].count(False), 1 if lane == 2 else 0)
        self.assertTrue(all(count <= spy.MAX_WORDS for _, count in card.writes))

    def test_ring_of_85_frames(self):
        print("memory: a lane's 85 frames decoded round the ring from its own frame end", flush=True)
        generator = random.Random(85)
        frames = [spy.encode_frame((4080 + index) % 4096, generator.getrandbits(spy.PAYLOAD_BITS))
                  for index in range(85)]
        ring = 0
        for frame in frames:
            ring = ring << spy.FRAME_BITS | frame
        for end in (0, 1, 700, 18359):
            # rotate so that the newest frame ends at bit end of the stream from group 0
            cut = (end + 1) % spy.STREAM_BITS
            stream = (ring << cut | ring >> (spy.STREAM_BITS - cut)) & ((1 << spy.STREAM_BITS) - 1)
            decoded = spy.ring_events(spy.halves_from_stream(stream, 0))
            self.assertEqual([frame.bits for frame in decoded], frames)
        broken = spy.halves_from_stream(ring ^ 1 << 5000, 0)
        self.assertEqual([frame.crc_ok for frame in spy.ring_events(broken)].count(False), 1)

    def test_write_events_for_playback(self):
        print("memory: write frames where the frozen ones were, also one across the end of the memory", flush=True)
        memories, _ = frozen_image(7, 9 * 509 + 6, [40] * 6, [1] * 6)
        card = FakeSpy(memories, 0)
        spy.freeze(card)
        group, halves, found = spy.read_events(card, [5])
        wrapping = [index for index, frame in enumerate(found[5])
                    if frame.position + spy.FRAME_BITS > spy.STREAM_BITS]
        self.assertEqual(len(wrapping), 1)
        for index in (10, wrapping[0]):
            target = found[5][index]
            new_frame = spy.encode_frame(target.event_number, 0xABCDEF + index)
            card.writes.clear()
            written = spy.write_events(card, 5, halves[5], {target.position: new_frame})
            self.assertLessEqual(written, 14)
            _, halves, again = spy.read_events(card, [5])
            self.assertEqual(again[5][index].bits, new_frame)
            unchanged = [position for position in range(85) if position != index]
            self.assertEqual([again[5][position].bits for position in unchanged],
                             [found[5][position].bits for position in unchanged])
            found = again
        spy.play(card)
        self.assertTrue(spy.status(card)["playback_running"])

    def test_refusal_reaches_the_caller(self):
        print("memory: a refused access raises", flush=True)
        stream, _ = make_stream(0, 0, 0)
        card = FakeSpy([spy.halves_from_stream(stream, 0)], 0)
        with self.assertRaises(Refused) as raised:
            spy.read_lane(card, 0)
        self.assertEqual((raised.exception.status, raised.exception.reason), (6, 1))
        self.assertEqual(spy.last_refusal(card), (1, "recording or freeze pending"))
        spy.configure(card, freeze_delay=82)
        with self.assertRaises(ValueError):
            spy.configure(card, freeze_delay=83)


if __name__ == "__main__":
    result = unittest.main(verbosity=1, exit=False).result
    sys.exit(0 if result.wasSuccessful() else 1)
