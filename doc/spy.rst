Spy, playback and capture selection
===================================

The spy unit sits between the receive I/O cells and the lane side, in the lane
clock. It records the words of every receive lane into a memory of its own,
freezes on command or on a CRC error, lets you read and rewrite the frozen
memories over the control port, and plays them back into the lane side at full
rate. While it records, it also selects one event in 32 and hands the frames of
all 32 lanes to the HyperRAM capture unit as one record.

The module is ``spy_unit`` in ``rtl/spy/``.

.. list-table:: Structure
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``spy_lane`` (32)
     - lane
     - Spy memory of one lane, its 40-bit shift register, its frame end in
       the slot, its own stop and write flags, the live or playback select
   * - ``spy_capture``
     - lane
     - Event selection, the record's copy of the offsets, frame positions, reads
       of the spy memories, byte packing
   * - ``spy_record_buffer``
     - lane, proc
     - Four record slots in two EBRs, Gray counts, record stream
   * - ``spy_window``
     - eth
     - Window port and its handshake into the lane clock
   * - ``spy_unit``
     - lane
     - Word grid and slot count, freeze and playback control, the numbering
       request to the lane side, the lanes' shared controls and their copies
       for each side, shared read path, registers


Recording
---------

Word grid
~~~~~~~~~

A free counter in ``clk_lane`` runs through 4590 word positions, which is 85
event periods of 54 lane words. No reset touches it, so a word recorded at
position ``p`` is played back at position ``p`` and keeps its phase in the
event period. The positions form 510 groups of nine lane words (36 bits), and
group ``g`` holds positions ``9g`` to ``9g + 8``.

A second counter divides the grid into event slots. A slot runs from the word
after a release point ``R(n - 1)`` to the release point ``R(n)`` and holds the
frame end of every lane for event ``n``, because the frame of lane ``L`` ends
in the word ``R(n) - measured_offset[L]`` and the offsets lie between 0 and
53. The counter counts the words left to the release point (53 down to 0).
While the memories record, it is set from every ``release_strobe``, and
otherwise it runs free, so the slots of a frozen pass keep their recorded
positions.

Memory layout
~~~~~~~~~~~~~

Each lane has one DP16KD, used as a true dual-port memory of 1024 half-words
of 18 bits on both ports. Group ``g`` of a lane is stored as two half-words:

.. list-table::
   :header-rows: 1

   * - Half-word address
     - Contents
   * - ``2g``
     - Stream bits 0 to 17 of the group: words 0 to 3 and the first two bits of
       word 4
   * - ``2g + 1``
     - Stream bits 18 to 35: the last two bits of word 4 and words 5 to 8

Bit 17 of a half-word is the earliest in time, and ``io_word`` bit 3 is the
first bit of a word, so the stream of a lane reads in wire order from bit 17 of
half-word 0 of the oldest group.

Every lane shifts its ``io_word`` into a 40-bit register. In the first cycle of
group ``g + 1`` bits 35 to 0 hold all nine words of group ``g``, and port A
writes its upper half at ``2g`` while port B writes its lower half at
``2g + 1``. Because each port has its own address and carries a whole 18-bit
half-word, the order of the two halves follows from the addresses alone. The
unit uses no 36-bit pseudo-dual-port memory, whose half order differs between
Yosys and the PDPW16KD conversion of nextpnr. The memory is inferred with the
``no_rw_check`` attribute, because Yosys otherwise builds a two-port memory
with two write ports from flip-flops. The design never uses data read from an
address in the cycle in which the other port writes it.

Shared controls
~~~~~~~~~~~~~~~

The port addresses, the write strobes, the group load, the slot count, the
stop, target and jump flags of the slot, the host shift and nibble, and the
lane selects are common to many lanes. Each reaches
its lanes through a register of its own on each side, lanes 0 to 15 on the
left edge and lanes 16 to 31 on the right, and every ``spy_lane`` keeps its
own load flag, frame end, recording flag and select. The side copies are
marked keep, so synthesis does not merge them into one register that drives
both edges.

The unit sets each control one lane cycle before the lanes need it. It
decodes group writes in word 7 of a group, playback reads in word 4 and the
reads of the recording merge in word 5, so the memories see the write
addresses in word 0 and the read addresses in words 6 and 7, as described
below. The capture reads skip words 5 and 7 for the same reason. Note
that the play address is loaded whenever playback waits, runs or has just been
commanded, because the stop command of that cycle is not yet known. The ports
are otherwise idle then.

Host accesses and capture reads have no fixed word, so they simply take
longer. A host write shifts its 36 bits into the lane and writes the memory one
cycle later than the unit's own state, and the write lands in the cycle in
which the answer is sent. A read takes eight lane cycles from its issue to
its result, because the address passes the side copy and each quarter of
the lanes crosses to the centre in a register before the last OR. Each lane
holds its port B data in a plain read register; the unit gates every lane's
register with that lane's select, delayed by one cycle to match it, as it
ORs the lanes of a quarter. A clear of the read register in the lane, as up
to run 014, gave each lane a set/reset net of its own, which the placement
legalizer could not always place (``doc/floorplan.rst``). A host read
is issued in the cycle in which its request is taken and is answered in the
cycle its data arrives, so a window read is answered nine lane cycles after
its request toggle has crossed, as fast as without the side copies. Every
other request is answered in the lane cycle after it is taken. Its status and
data come from registers that are loaded in every cycle with the class of the
held request, the refusal reason of the spy state and the contents of the
addressed register, so the answer is exactly the one of the take cycle.

Freeze
~~~~~~

A freeze starts on the freeze command or, when ``FREEZE_ON_ERROR`` is set, on
the first CRC error the lane side reports. Recording then goes on for
``FREEZE_DELAY`` event periods (``54 * FREEZE_DELAY`` words) up to the next
group boundary, the freeze point. The unit then picks the stop slot, the
first slot that starts 24 to 77 words after the freeze point, and every lane
stops recording after the last word of its own frame in that slot. Each
memory therefore holds the 85 frames of the same 85 events on every lane,
whatever the skew, and the newest of them is the event whose release point
ends the stop slot. A lane stops at most 130 words after the freeze point.

.. list-table:: Contents of lane ``L`` after a freeze
   :header-rows: 1

   * - Positions
     - Contents
   * - ``E(L) - 4589`` to ``E(L)``
     - The frames of events ``N - 84`` to ``N``, in time order, where ``N`` is
       the event of the stop slot and ``E(L) = R(N) - measured_offset[L]``
   * - Last group written, the group of ``E(L)``
     - New words up to ``E(L)``, then the old words, which are the first
       words of the frame of event ``N - 84``

The last group is merged word by word. While the lanes record, both ports read
the coming group in word 5 of each group, and each lane loads it into bits 39
to 4 of its 40-bit shift register after the group's first word, which still
enters from the pins. Every later word of the group enters from the pins while
the lane records and is rotated back in from bits 35 to 32 once it has
stopped, so the group write at the next boundary carries the old words behind
the lane's last frame. A lane writes a group only if it recorded the group's
first word. The capture reads skip word 5 as well as word 7 for this, so a
record takes about 12% longer to read.

When the last bit of a frame is not bit 0 of its word
(``lane_bit_position`` above 0), the word ``E(L)`` also holds the first
bits of the next frame. These are marker bits, and the merged group keeps them
from the pins, because they equal the first bits of the oldest frame. A lane
whose next frame has a damaged marker therefore stores that damage at the
head of its oldest frame.

Capacity follows from the frame length. A frame takes exactly 54 words, so the
85 frames of a lane fill the 4590 positions without a gap or an overlap, and
the positions ``E(L) + 1`` to ``E(L) + 4590`` meet every position once. No
spare group is needed for the merge. The memories have 512 groups, of which
510 are used, and the last two are never written.

A lane whose measured offset is 63 when the stop slot is picked counts as
offset 0. It stops at the release point of the stop slot, and the frame it
carries across that word holds data of two recordings.

The unit takes the lanes' offsets two lane cycles after every strobe while
the memories record, until the stop slot is picked. The status shows
``FREEZE_PENDING`` from the freeze trigger until the stop slot has ended,
and ``FROZEN`` from then on. The freeze group in ``SPY_STATUS`` is the group
that holds the word after the stop slot. Note that a lane whose frame ends
in the first words of that group has written them, so its stream read from
the freeze group starts with the tail of its newest frame. No single group
can start every lane's stream at its own frame end, because the frame ends
spread over up to 53 words. Every lane's memory holds its 85 frames whole
as a ring, and the host tool finds each lane's oldest frame from the step
in event number (``ring_events`` below).

A CRC error is reported five lane cycles after the spy has recorded the end
of the erroring frame (two in the receivers' input registers and three in the
registers of ``crc_error_any``), while later lanes may still be receiving
their frames of the same event. The delay count starts in the cycle after
``crc_error_any`` is seen, so the freeze point comes
``54 * FREEZE_DELAY + 4`` to ``54 * FREEZE_DELAY + 12`` lane cycles after
the receiver flags the error. The event of the error is recorded whole on
every lane even with a ``FREEZE_DELAY`` of 0, because the stop slot starts
after the freeze point.

The delay sets how far the event of the error ``E`` lies from the newest
event kept, ``N``. Take ``D`` for ``FREEZE_DELAY`` and ``off`` for the
offset of the erroring lane. The stop slot starts 24 to 77 words after the
freeze point, so it ends ``54 * D + 83 - off`` to ``54 * D + 144 - off``
words after ``R(E)``. ``N - E`` is therefore ``D + 1`` or ``D + 2``, and it
is always ``D + 2`` when ``off`` is below 29. The memories keep events ``N - 84`` to ``N``, so
``D + 2`` must not exceed 84, and the largest delay taken is 82. A write of a
larger delay is refused (see "Spy window" in :doc:`interface`). The
``freeze_limit`` run below freezes with a delay of 82 on an error of the lane
at offset 0 and finds ``N - E`` of 84, with the erroring frame held whole.

The record command resumes recording on every lane at once and clears
``FROZEN_BY_ERROR``. The first group written is the first whole group that
starts at least four words after the command.

``MEMORY_FULL`` is set when the count of written groups reaches 510, and the
count includes a group only if every lane has written it whole with words of
the present recording. A record command restarts the count, and so does a
lane reset in the stop slot. After the restart every lane records from the
third word on, so a group counts only if it starts three or more words after
the restart. In the stop slot the lanes stop one by one, so no group that
ends in the stop slot or in the two words before it counts. The flag may
therefore stay clear at a freeze although every lane already holds 85 frames
of the present recording, but it is never set while any word is older.

A lane reset during the freeze delay cancels the freeze. Recording goes on,
and ``FROZEN_BY_ERROR`` clears. A lane reset during the stop slot cancels the
freeze as well, and every lane that had stopped records again from the third
word of the reset. Its words in between keep the data of 85 events earlier,
so the group count restarts and ``MEMORY_FULL`` clears as after a record
command.


Playback
--------

The play command is accepted while the memories are frozen. Playback starts
in the next pass of the stop slot, and each lane switches from the pins to its
memory after its own frame end ``E(L)`` in that slot, so the event before the
switch is live and the event after it is played on every lane. Every word
reaches the lane side at the position at which it was recorded. Frames that you
write yourself must therefore sit at the positions of the frozen frames, which
the host tool does for you.

While playback waits or runs, both ports read the coming group four words
ahead of each group boundary, and at the boundary the 36 bits are loaded into
bits 39 to 4 of every lane's shift register, whose top four bits go to
``rx_word``. The memory outputs pass through a register of their own first,
because the memory takes 5 ns from its clock to its outputs. A lane shows
the loaded words only while its own select is set.

The select of each lane is kept in the lane. Each lane compares the slot count
with its frame end word a cycle ahead, and in that word it takes the target
source of the present slot, which the unit sets at the slot start. The unit
decides the target of the coming slot 22 words before it starts. The live and
playback words meet in a multiplexer between the register of ``lane_io``
and the lane side, without a register of their own. Both paths therefore
take the same number of lane words, and ``IO_LATENCY`` keeps its reset value
of 5.

One pass is 85 slots. The lanes then switch back to the pins after their
frame ends in the stop slot of the next pass, and group reads go on until
that slot has ended. With ``PLAY_LOOP`` set, the pass repeats until the stop
command. A stop command is taken at the next decision, and the lanes return
to the pins in the slot after it, each after its own frame end.

Source switch
~~~~~~~~~~~~~

The played frames carry the recorded event numbers, while the lane side
compares the live numbers. The unit therefore tells the lane side of every
jump of the numbers: the switch to played frames, the switch back to the pins
and the start of every further pass. The requests are given in the slot of the
jump.

.. list-table::
   :header-rows: 1

   * - Signal
     - Timing
     - Meaning
   * - ``side_switch[L]``
     - Set for one cycle in the word ``E(L)`` of lane ``L``
     - The next word of the lane comes from the other source, or from the
       start of the next pass
   * - ``side_realign``
     - Set for one cycle in word 3 of the slot, 50 words before ``R(N)``
     - The frame numbers jump for every frame whose word 4 comes two or more
       words later
   * - ``side_realign_live``
     - Held for the whole slot
     - The lanes switch to the pins in this slot
   * - ``side_realign_number``
     - Valid with ``side_realign``
     - The played number of the release point before the slot, ``N - 86``

The jump falls between words 4 and 5 of the slot, because the latest frame of
event ``N`` (offset 0) completes its word 4 in word 4 of the slot, and the
earliest frame of event ``N + 1`` (offset 53) completes its word 4 in word 5.
The lane side gives the new numbers to every frame whose word 4 comes two
words or more after the request, so the request is placed in word 3. Up to
run 022 it came in word 4, and a lane at offset 53 then lost its first frame
after every jump, which the lane-side run ``realign_spread`` shows (lanes at
offsets 0 and 53 with their own switch requests). The lane
side keeps its word lock, event sync and release point, and takes the new
numbers from the jump on (:doc:`lane_side`, "Source switches"). The latency
and the launch grid do not move, and the input delays keep their taps.

A pass plays the events in the order in which they were recorded. The unit
keeps the number of the last release point recorded, ``N``, the one that ends
the stop slot. The first played slot holds the oldest event, ``N - 84``, so
the release point before the slot of the jump has the played number
``N - 86``. Every further pass repeats the same numbers. Note that this
assumes the lane side was synced while the pass was recorded. Frames that you
write yourself must carry the numbers of the frames they replace.

Events of a pass
~~~~~~~~~~~~~~~~

Every lane switches at its own frame boundary in the slot of the jump, so no
frame holds words of two sources, and every one of the 85 recorded events is
played whole on every lane in each pass.

.. list-table:: Output around a pass
   :header-rows: 1

   * - Slots
     - Output
   * - Up to the slot of the jump to the memories
     - Live events, scored from the pins
   * - The 85 slots after it
     - Events ``N - 84`` to ``N``, scored from the played frames, which equal
       the recorded ones, with their recorded numbers
   * - With ``PLAY_LOOP``, each further 85 slots
     - The same events again
   * - After the slot in which the lanes return to the pins
     - Live events, scored from the pins

Two cases still cut frames. A lane whose offset was 63 at the freeze switches
at the release point, and its frame across that word is cut. A lane whose
live frames have moved since the freeze (a new sync or a lane that locked
again) switches at its recorded frame end, which no longer matches its live
frames. The lane side marks such a frame as cut, and the event of that frame
is scored with the lane bad, as for a CRC error, but the cut frame is not
counted as a CRC error.


Capture selection
-----------------

While capture is enabled and the memories record, the unit selects every
event whose number is a multiple of 32 (``EVN mod 32 = 0``). The event number
is ``EVN(n)`` of the lane side's release point, which the lane side takes from
the frames and confirms with their CRC. No event is selected during playback,
because the memories do not record. A selected event starts a record when
no record is being read and a record slot is free. Otherwise it is counted in
the skipped field of ``CAPTURE_COUNTS``.

The unit registers these conditions in the strobe word and starts the record
in the next word, so that the start of a record is one LUT of registers beside
the capture state. The rule is therefore the one of the strobe word, but bit 7
of ``SPY_STATUS`` is set two lane words after the strobe and the skipped count
steps two words after it. An event is captured only if ``rst_lane`` is low in
its strobe word and in the word after it.

The frame of lane ``L`` for event ``n`` ends in the ``rx_word`` cycle
``R(n) - measured_offset[L]``, with its last bit in
``rx_word[lane_bit_position[L]]``. From this the unit finds the half-word and
the bit at which the frame begins. The unit takes ``measured_offset`` and
``lane_bit_position`` of all lanes two lane cycles after the
``release_strobe`` of the selected event and cuts the whole record with these
values, so a record never depends on the order in which the lanes are read.
Starting 32 words after the release point, when the last group of every frame
has been written, it reads 14 half-words per lane through port B and cuts the
frame's 27 bytes from them. A lane whose measured offset is 63 (no frame of
the expected event) gives 27 zero bytes. The read port is free during
recording except in the write cycle of each group, which the reads skip.

The lane side measures the offset of a lane that locks after event sync from
its first present frame after the lock (:doc:`lane_side`). That frame belongs
to the event after the one in which the lane locks, and its offset is known
two lane cycles after the strobe of its event. A record therefore holds zeros
for such a lane in every event up to and including the one in which the lane
locks, and its real frame from the next event on. A lane that loses its lock
gives zeros from the event in which the lock is lost until the event after it
locks again.

The offset and bit position of each lane are picked on the lane's own side,
first within a group of four lanes and then among the groups, and take four
cycles to reach the centre, the offset already split into groups and words,
so the unit waits that long before it works on each lane. A record is finished 1040 lane cycles (8.7 us) after
the release point in the testbench, well inside the 14.4 us until the next selected event and the 38 us
after which the ring overwrites the event. It is published to the processing
clock only when all 216 words are in the buffer, so a record is never split.

Record format
~~~~~~~~~~~~~

A record is 864 bytes, the 27 bytes of each lane's frame in lane order. Byte
``27L + k`` holds frame bits ``8k`` to ``8k + 7`` of lane ``L``, frame bit
``8k`` in its most significant bit. Word ``w`` of the record holds bytes ``4w``
to ``4w + 3``, byte ``4w`` in bits 31 to 24. ``record_first`` is set on word 0.

Record buffer
~~~~~~~~~~~~~

The buffer holds four records of 216 words in slots of 256, in two
1024 x 16 memories (one DP16KD each) written in ``clk_lane`` and read in
``clk_proc``. The writer counts the records written and the reader
the records taken, each as a 3-bit Gray count that crosses through two flops.
A slot is read only after its count has crossed, which is at least two
processing cycles after its last write. The reader fetches one word ahead, so
it delivers one word per cycle while ``record_ready`` is high.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does to the spy
   * - ``rst_lane``
     - The memories, the freeze state, the freeze group, the settings, the
       lane select, the refusal reason and the counts are kept. A freeze that
       has not yet ended is cancelled, as described under "Freeze", and
       recording goes on. Playback stops, and the lane side sees the pins
       from the fourth cycle of the reset, because the select reaches each
       lane through three registers. A record being read is dropped before it
       is published. A window request that meets the reset is answered with
       status 3 and never runs later. The capture selection takes the reset
       through a further register beside it, so it enters reset one lane word
       after ``rst_lane`` and leaves it two words after.
   * - ``rst_proc``
     - ``record_valid`` is low. The record being delivered and every record
       waiting in the buffer are dropped, one Gray step per cycle, and the
       next record after the reset is delivered whole. Selection in the lane
       clock goes on.
   * - ``rst_eth``
     - The window port forgets the request in flight, which the lane clock
       still completes. The next request waits for that answer before it
       starts. The spy state is not changed.

The spy takes the lane reset from a kept copy beside it (``reset_copy`` in
``trigger_top``), because ``rst_lane`` itself crosses the die. The copy
asserts with the lane reset request, as ``rst_lane`` does, and releases one
lane word after it, so every bound above that counts from the start of the
reset holds as before. The first request after ``lane_in_reset`` falls is
still served, because ``lane_in_reset`` falls only after the lane heartbeat
has counted two lane words out of reset and its count has crossed into
``clk_eth`` (:doc:`clocks`).

The word grid, the request and answer toggles and the record counts are never
reset. They start at zero after configuration.


Window
------

The unit answers the window 0x8000 to 0x8FFF in ``clk_eth`` and serves each
request in ``clk_lane``. A request crosses as a toggle through two flops,
with its address and data held, and the answer comes back the same way. The
registers, the refusal reasons and the behaviour in a reset are given in
"Spy window" of :doc:`interface`.


Ports
-----

.. list-table:: Lane clock
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Meaning
   * - ``clk_lane``, ``rst_lane``
     - in
     - 1
     - Lane clock and its reset
   * - ``io_word``
     - in
     - 32 x 4
     - Words from ``lane_io``, bit 3 first in time
   * - ``rx_word``
     - out
     - 32 x 4
     - Words to the lane side, live or played, not registered
   * - ``side_switch``
     - out
     - 32
     - Bit ``L`` set for one cycle, the last word of lane ``L`` before its
       source changes or a new pass starts
   * - ``side_realign``
     - out
     - 1
     - Set for one cycle in word 3 of the slot of a jump of the event numbers
   * - ``side_realign_live``
     - out
     - 1
     - Held for a slot, the lanes that switch in this slot switch to the pins
   * - ``side_realign_number``
     - out
     - 12
     - With ``side_realign``, the played pass's number of the release point
       before the slot
   * - ``release_strobe``
     - in
     - 1
     - Set in the cycle ``R(n) + RELEASE_DELAY`` of every event while synced
   * - ``release_event_number``
     - in
     - 12
     - ``EVN(n)``, valid with ``release_strobe``
   * - ``measured_offset``
     - in
     - 32 x 6
     - Lane side's measured offsets, 63 for no frame, taken two cycles after
       the strobe of a selected event
   * - ``lane_bit_position``
     - in
     - 32 x 2
     - Bit position of every locked lane, the bit of ``rx_word`` that holds
       the last bit of each frame
   * - ``crc_error_any``
     - in
     - 1
     - Set for one cycle, two lane cycles after a locked lane ends a frame
       with a bad CRC

The parameter ``RELEASE_DELAY`` (default 1) is the distance in lane words
from the release point, as the spy records it, to ``release_strobe``. The
card sets it to 3, because the receivers take every word through their two
input registers (``RX_PIPE_WORDS``) after the spy has recorded it.

The lane side must provide ``release_strobe``, ``release_event_number``,
``lane_bit_position`` and ``crc_error_any`` as new outputs in ``clk_lane``.
``release_strobe`` is the event timer's phase-0 cycle in the running state,
registered once, and ``release_event_number`` is its event number there.
``lane_bit_position`` is each receiver's bit position. ``crc_error_any`` is
the OR of the receivers' CRC error flags, taken through a register for each
receiver, a register for each side and then a register for both sides. ``measured_offset`` is the existing
output.

.. list-table:: Processing and Ethernet clocks
   :header-rows: 1

   * - Signal
     - Direction
     - Clock
     - Meaning
   * - ``capture_enable``
     - in
     - proc
     - Capture armed and not full, a level
   * - ``record_valid``, ``record_first``, ``record_data`` (32)
     - out
     - proc
     - Record stream, a word taken when ``record_ready`` is also high
   * - ``record_ready``
     - in
     - proc
     - Word taken
   * - ``lane_in_reset``
     - in
     - eth
     - Lane domain in reset, from the reset sequencer
   * - ``window_request``, ``window_write``, ``window_address`` (12),
       ``window_write_data`` (32)
     - in
     - eth
     - Window request, held until the cycle after ``window_done``
   * - ``window_done``, ``window_read_data`` (32), ``window_status`` (3)
     - out
     - eth
     - Registered answer strobe, data and status


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
     - Bound
   * - eth
     - lane
     - Request toggle
     - Two flops
     - 6.3 ns
   * - eth
     - lane
     - Request write flag, address and data (45 bits)
     - Held from one cycle before the toggle until the answer, read two lane
       cycles after the toggle has crossed
     - 6.3 ns
   * - lane
     - eth
     - Answer toggle
     - Two flops
     - 6.0 ns
   * - lane
     - eth
     - Answer data and status (35 bits)
     - Set with the answer toggle, read two Ethernet cycles after it has crossed
     - 6.0 ns
   * - proc
     - lane
     - ``capture_enable``, records taken (3-bit Gray)
     - Two flops
     - 6.3 ns
   * - lane
     - proc
     - Records written (3-bit Gray)
     - Two flops
     - 8.0 ns
   * - lane
     - proc
     - Record words
     - DP16KD with the write port in ``clk_lane`` and the read port in
       ``clk_proc``, a slot read only after its count has crossed
     - none in the fabric


Host tool
---------

``tools/card/spy.py`` takes a connection with ``read(address, count)`` and
``write(address, words)``. ``ring_events`` decodes the 85 frames of one lane
round its memory, oldest first. It reads the memory from group 0 round to
itself, takes the lane's frame grid (the bit phase with the most frames that
carry the sync marker and a good CRC) and starts after the one step in event
number that is not +1. Each frame has its position in bits from group 0,
which wraps past the end of the memory for one frame, and its event number,
payload and CRC verdict. ``read_events`` reads every lane of a frozen card
and decodes each with ``ring_events``, so it returns the same 85 events on
every lane. ``write_events`` puts new frames at given positions, also across
the end of the memory, and writes only the half-words that change.
``last_refusal`` reads ``SPY_REFUSAL``, and ``split_record`` splits a capture
record into its 32 frames. A typical session is:

.. code-block:: python

   import spy
   spy.configure(card, freeze_on_error=True, freeze_delay=1)
   group = spy.freeze(card)
   group, halves, frames = spy.read_events(card)
   frame = frames[5][10]
   new = spy.encode_frame(frame.event_number, frame.payload ^ 1)
   spy.write_events(card, 5, halves[5], {frame.position: new})
   spy.play(card, timeout=1.0)
   spy.record(card)


Resources and timing
--------------------

``tb/spy/timing_ooc.sh`` synthesizes ``spy_unit`` alone, with the hierarchy of
every ``spy_lane`` kept as in the whole-design flow, and places and routes it
out of context. The counts below come from ``synth_ecp5 -nowidelut``, because
the wide-LUT mapping moves by a few hundred LUTs on small changes. Each part is
synthesized on its own, and the rest is the control, the word grid, the side
copies and the shared read path in ``spy_unit``.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - Flip-flops
     - DP16KD
   * - ``spy_lane`` (32)
     - 1,504
     - 0
     - 0
     - 2,944
     - 32
   * - ``spy_capture``
     - 641
     - 51
     - 5
     - 262
     - 0
   * - ``spy_record_buffer``
     - 35
     - 4
     - 0
     - 74
     - 2
   * - ``spy_window``
     - 44
     - 0
     - 0
     - 85
     - 0
   * - Rest of ``spy_unit``
     - 589
     - 44
     - 0
     - 542
     - 0
   * - Total
     - 2,813
     - 99
     - 5
     - 3,907
     - 34

Counting a ``CCU2C`` as two LUTs and a ``TRELLIS_DPR16X4`` as six, the unit
takes 3,041 LUT sites and 34 EBRs. The customer's estimate for spy, playback
and HyperRAM capture together is 3,500 LUTs and 40 EBRs, so about 459 LUTs and
6 EBRs are left for the HyperRAM controller and its readout. Each lane costs
47 LUTs, most of them in the load or shift choice of its 36-bit register.

.. list-table:: Out-of-context run, seed 1, ``--placer static``
   :header-rows: 1

   * - Clock or path
     - Target
     - Result
   * - ``clk_lane``
     - 160 MHz
     - 158.4 MHz, not met
   * - ``clk_proc``
     - 133 MHz
     - 161.5 MHz
   * - ``clk_eth``
     - 166 MHz
     - 265.2 MHz
   * - ``clk_eth`` to ``clk_lane``, longest routed path
     - 6.3 ns
     - 4.8 ns
   * - ``clk_lane`` to ``clk_eth``
     - 6.0 ns
     - 1.8 ns
   * - ``clk_lane`` to ``clk_proc``
     - 8.0 ns
     - 1.1 ns
   * - ``clk_proc`` to ``clk_lane``
     - 6.3 ns
     - 1.1 ns

The counts in the table were taken before the host path was cut into
registers (see below). Synthesized as a whole with the same settings, the unit
takes 2,808 LUT4, 101 CCU2C and 3,955 flip-flops after that change, against
2,810, 99 and 3,906 before it.

The record's own copy of the offsets and bit positions (256 flip-flops), the
freeze number and the switch requests were added after the out-of-context
run. Synthesized flat with ``synth_ecp5 -nowidelut`` (Yosys 0.69), the unit
takes 2,993 LUT4, 107 CCU2C and 4,303 flip-flops with them, against 3,000,
101 and 4,019 for the RTL of commit c23ea27 with the same command.
``tb/spy/timing_ooc.sh`` (seed 1) then reached 156.9 MHz on ``clk_lane``,
limited by the event selection through the lane step into the reset of the
pick flags (6.37 ns). The first lane's pick is covered by the settle wait, so
the start of a record no longer steps the pick, and the same run then reached
155.7 MHz, limited by the capture reservation count through the host write
setup into the enable of ``address_b`` (6.42 ns, 5.13 ns of it routing), one
of the shared memory controls that the LUT-level table lists above three
levels. ``clk_proc`` reached 163.7 MHz and ``clk_eth`` 287.4 MHz, and every
crossing stayed within its bound (at most 5.14 ns from ``clk_eth`` to
``clk_lane``). The target of 160 MHz is still missed on this seed.

The lane clock misses 160 MHz by 0.07 ns on this seed. Its worst path is the
DP16KD of lane 13 to its own output register (``hold_b``), 5.05 ns from clock
to output and 1.27 ns of routing to a register placed six rows away. The
earlier runs of the same flow were limited, in turn, by the division of the
offsets by nine, the address enables of the shared memory ports, the 5 ns
clock-to-output time of the DP16KD and the reset of the byte packer, and each
was moved into a register stage of its own. The ports of the unit are not
placed and the placement is free, so the figure is for the fabric only. On the
card the lane clock runs at 120 MHz (8.33 ns).

The per-lane freeze and switch add to every lane a 40-bit shift register in
place of the 36-bit one, its frame end, the compare with the slot count, and
its recording, write and select flags. Synthesized flat with
``synth_ecp5 -nowidelut`` (Yosys 0.69), the unit takes 3,408 LUT4, 110 CCU2C,
5 TRELLIS_DPR16X4 and 4,806 flip-flops, against 2,989, 107, 5 and 4,304 for
the RTL before the change with the same command. ``spy_lane`` alone takes 61
LUT4 and 105 flip-flops, against 46 and 92. The unit then takes 3,658 LUT
sites, which exceeds the customer's estimate of 3,500 LUTs for spy, playback
and HyperRAM capture together by 158 before the HyperRAM controller is
counted.

``tb/spy/timing_ooc.sh`` (seed 1) was next run on the working tree of commit
d7cd36a with the capture selection registered. It reached 156.37 MHz on
``clk_lane``, 166.67 MHz on ``clk_proc`` and 237.36 MHz on ``clk_eth``, so
the 160 MHz target is still missed. The limit is again the DP16KD of one lane
(lane 31) to its own ``hold_b`` register, 5.05 ns from clock to output and
1.35 ns of routing. nextpnr reports only the worst path of each clock, so the
delay of the capture selection itself was not reported.

LUT levels of the host path
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the card the spy logic is spread over the die, so every LUT level of a
path also costs a stretch of routing. The host state, ``host_value`` and the
answer registers are therefore fed through at most three LUT levels from any
register. The capture state is kept as a ``busy`` flag beside it, the host
state is one flag per state, ``MEMORY_FULL`` has a flag of its own, and the
answer is built from registers that hold the request class, the refusal
reason and the register contents (see Shared controls). No cycle of behaviour
moves.

``tb/spy/lut_levels.py`` synthesizes ``spy_unit`` with the settings of the
whole-design flow (spy lanes kept, rare set/reset and enable nets folded into
the logic, ``-nowidelut``), counts the LUT levels into every pin of each
register and fails when one of the host registers exceeds three levels.

.. list-table:: LUT levels into the worst pin
   :header-rows: 1

   * - Register
     - Before
     - After
   * - ``host_value``
     - 6 (enable, from ``capture.state``)
     - 1
   * - ``host_shift``
     - 6
     - 3
   * - ``answer_data``
     - 5
     - 3
   * - ``answer_status``
     - 6
     - 3
   * - ``answer_toggle``
     - 4
     - 2
   * - ``address_a``, ``address_b`` (enable), ``write_a``, ``write_b``
     - 6
     - 5
   * - ``read_lane`` (enable), ``read_valid_pipe``, ``host_reading``
     - 6
     - 4

The shared memory controls in the last two rows are still above three
levels, because their load priority combines the playback, group write,
capture and host requests. They are not checked by the script.

The script also fails when the capture state (``state``, ``busy``,
``settle``, the release position and ``skipped``) can be reached through
logic from a register outside the capture selection: ``recording``, the
synchronized ``capture_enable``, ``crc_error_any``, the release strobe and
event number, or the record buffer counts. Before the selection terms were
registered, ``recording`` reached the capture state through a LUT shared
with the freeze trigger, and the six checks fail on that RTL.


Verification
------------

Run the unit testbench and the host tool tests from the repository root:

.. code-block:: sh

   python3 tb/spy/run_spy_tests.py            # every scenario
   python3 tb/spy/run_spy_tests.py playback   # one scenario
   python3 tb/spy/plant_bugs.py               # each check against a planted bug
   python3 tests/spy/test_spy.py              # host tool against a fake card
   python3 tb/spy/lut_levels.py               # LUT levels of the host path

The runner builds ``tb/spy/tb_spy.sv`` with Verilator into ``build/spy/``
(``--build`` chooses another folder). The testbench drives 32 lanes of frames
with CRCs and random skew up to 53 words and a random bit position, and
stands in for the lane side with the release point, offsets and bit positions
of that skew, and with the three registers of ``crc_error_any``. Each scenario prints
``RESULT <scenario> <checks> checks <errors> errors``, and the runner counts a
scenario as failed when that line is missing, an error is reported, or the run
crashes or takes longer than 900 s. Its last line reads ``N passed, N failed``.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Fails when
   * - ``record``
     - After a freeze while a capture record is read, a half-word of any lane
       read back over the window differs
       from the lane's stream up to its frame end in the stop slot, the stop
       slot does not end at a release point 77 to 130 words after the freeze
       point, the freeze group does not hold the word after the stop slot,
       the record read during the freeze differs from its event's frames, a
       data access, play or record command during that record is not refused
       with reason 3, or the host tool does not decode the same 85 good
       events in sequence on every lane
   * - ``playback``
     - With lane 9 at offset 63 and after host writes to lane 5, a word of any
       lane differs from the memory at its position while the lane's own
       switch requests say it plays, or from the pins otherwise, a lane does
       not play exactly 4590 words from the word after its last recorded one,
       a lane does not give exactly two switch requests, ``side_realign`` is
       not set exactly twice, in word 3 of the stop slot and one pass later,
       the first request does not carry the number of the last recorded
       release point minus 86, a record command or data read during playback
       is not refused with reason 2, or a looped playback of three passes
       does not give one request with that number at each pass, one back to
       the pins in word 3 of a slot and four switch requests on every lane
   * - ``capture``
     - A record word differs from the frames of its event (with one lane at
       offset 63, and one lane whose offset changes from 63 three cycles
       after the strobe of the second selected event, which must give zeros
       in that record and its frame in the later ones), a record is split or
       unselected, or fewer than three records arrive
   * - ``lane_reset``
     - A request during a lane reset is not answered with status 3 or takes
       effect, the first request after ``lane_in_reset`` falls is not served,
       the freeze or the memory is lost, playback survives the reset, or
       the pins do not reach the lane side from the fourth cycle of a reset
   * - ``proc_reset``
     - A record is offered during a processing reset, a dropped record is
       delivered later, or no whole record follows the reset
   * - ``eth_reset``
     - The first request after an Ethernet reset in mid-request is not served
   * - ``refusals``
     - A status 5 or 6 case is answered otherwise, a refusal of reason 1 or 4
       is not kept in ``SPY_REFUSAL``, a ``FREEZE_DELAY`` of 127 is taken, or
       a receiver's CRC error with a delay of two events does not reach the
       freeze point 110 to 120 words later and stop at the end of the first
       slot after it
   * - ``memory_full``
     - After a record command in the first word of a group, or one in word 7
       or 8 of a group in the stop slot after the lane with the largest offset
       has stopped,
       ``MEMORY_FULL`` is not set 4593 to 4602 words after the command, or
       it is set while any lane holds a word recorded before the command.
       The frozen memories of four lanes must then read back as recorded
   * - ``stop_reset``
     - A lane reset during the freeze delay of a CRC error freeze does not
       clear ``FROZEN_BY_ERROR`` or restarts the group count, or a lane reset
       in the stop slot after the lane with the largest offset has stopped
       does not clear ``FROZEN_BY_ERROR`` and ``MEMORY_FULL``, or
       ``MEMORY_FULL`` is set while a stored word is older than the reset
   * - ``freeze_limit``
     - A ``FREEZE_DELAY`` of 83 is taken, or with 82 and a CRC error on the
       lane with the smallest offset the newest event kept is more than 84
       after the error's event or a word of the erroring frame is not held

``plant_bugs.py`` copies ``rtl/spy`` under ``build/spy/planted/`` (or the folder
given as its argument) and plants one bug at a time: a half-word written one
bit off, the playback switch a word early, the group write decoded a word
late, the lanes' group load taken a cycle late, one event in 16 selected,
the bit position taken from one bit, a lane's offset taken before its pick
has settled, no status 3 while the lane domain is in reset, the reset seen one
cycle late, no drop of waiting records in a processing reset, the request
toggle reset by the Ethernet reset, data reads allowed while recording, the
freeze delay one group too long, the play command left out of the refusals,
the offsets read from the lane side at the time of each lane's read instead
of from the record's own copy, the played numbers one event off, the
numbering request one cycle early, the capture ``busy`` flag never cleared,
no rotation of the old words in a lane's last group, a lane's frame end one
word late, an offset of 63 taken as it is, the write of a group after the
lane has stopped, the slot count one word off, a lane's switch request in
every played slot, capture reads in word 5, a freeze delay limit of 83, a
group counted whatever the time of the restart, no count restart on a lane
reset in the stop slot, ``FROZEN_BY_ERROR`` kept through a cancelling lane
reset, the recording merge stopped in a lane reset, and no refusal reason
kept. Each must make its scenario fail.

Every scenario also checks ``MEMORY_FULL`` against a model of the memories.
The testbench follows each lane's recording flag and group writes, notes the
cycle in which every stored word was recorded, and fails when the flag rises
while any stored word is older than the last restart of the count.

What was run
~~~~~~~~~~~~

``python3 tb/spy/run_spy_tests.py`` passes all ten scenarios in the working
tree after commit 0f5aa4a. The record scenario also writes the half-words it
read back into the build folder, and the runner decodes them with the host
tool's ``ring_events``, which finds the same 85 events on every lane, each
frame with a good CRC and the event numbers in sequence (2,720 frames). The
runner's check fails on a dump with one bit flipped and on a missing dump.
``python3 tb/spy/plant_bugs.py`` catches all 31 planted bugs.

The same testbench fails six scenarios on the spy RTL of commit 0f5aa4a.
``memory_full`` sets ``MEMORY_FULL`` 3,664 words after a record command in
the first word of a group, with words of up to 927 words before the command
in the memories, and after a command in word 7 of a group in the stop slot it
holds words of seven words before the command. ``stop_reset`` reads status bits 4 to 0 as 11001
after a lane reset in the freeze delay and in the stop slot, where 10001 and
00001 are expected. ``freeze_limit`` takes a delay of 83, and the newest
event kept is then 85 after the error's event, whose frame is lost.
``refusals``, ``record`` and ``playback`` find no ``SPY_REFUSAL``. In the
present RTL the command in the first word of a group (cycle 19881) sets
``MEMORY_FULL`` 4,600 words later, the one in word 7 of a group in the stop
slot (cycle 25108) 4,602 words later
and the lane reset in the stop slot 4,601 words later, each with every stored
word recorded after the restart. With a delay of 82 and an error of lane 8
(offset 0) in event 90, the newest event kept is 174 and the erroring frame
is held whole.

``python3 tb/lane/run_lane_tests.py realign_spread`` passes with the
numbering request in word 3 of the slot. With the request in word 4, as the
spy gave it before, the model drops the first played frame of the lane at
offset 53 (event 17), and the lane side agrees. Given the word-3
expectations but the word-4 requests, the lane side fails its mask and tower
checks in events 17, 31 and 45, in each of which lane 0 is bad.

``python3 tests/spy/test_spy.py`` passes its eight tests. The frozen image of
``test_read_frozen_events`` has 32 lanes whose frame ends spread over 53
words round the freeze group, and the ``read_events`` of commit 0f5aa4a
fails it with 84 frames a lane.

The top-level runs ``spy_playback``, ``spy_error``, ``spy_reset``,
``capture`` and ``capture_late_lane`` fail on commit 0f5aa4a in their first
output frame, because the model there sends the window time and eight ranks
and the RTL does not yet. With the model and cases of the commit before it
and this RTL, all five pass with every output slot compared. The looped
playback of the ``playback`` scenario now counts switch requests for 160
words after the stop command instead of 100, because the lanes may return
to the pins up to 130 words after it. The whole lane-side set
(``make tb-lane``) passes with ``realign_spread`` among its 40 runs.

The earlier runs below were made before this change. ``python3 tb/spy/plant_bugs.py`` caught the first 24
planted bugs. The ``record`` scenario was then changed to freeze while a
capture record is read, and the seven bugs aimed at it, the 25th (capture
reads in word 5) among them, were run again and caught.
``python3 tests/spy/test_spy.py`` passes its seven tests. The check of the
pins in a lane reset fails when it expects them from the third cycle. Each
host tool test was seen to fail with a wrong CRC polynomial, the two halves
of a group read in the wrong order, or the record words taken as
little-endian. The host tool check in the runner fails on a dump with one bit
flipped and on a missing dump. Icarus 13 compiles ``rtl/spy``, but not the
testbench, so no four-state run has been made.

In the ``record`` scenario the freeze point lies in cycle 5697, while the
record of event 4096 is read, the stop slot starts 56 words later and ends at
the release point in cycle 5806, and every half-word of the 32 lanes equals
the lane's stream up to its own frame end in that slot. In the ``playback`` scenario every lane plays 4590 words from the
word after its own last recorded word, lane 9 (offset 63) from the word after
the release point. The numbering requests come in word 4 (now word 3) of the
stop slot's next pass and one pass later, and in the looped playback at each
of three passes and, after the stop, in word 4 of a slot, with four switch requests
on every lane. In the ``capture`` scenario a record is written 1040 lane
cycles after its release point, against 1000 before the capture reads gave
up word 5. The record of the event at whose strobe the late lane's offset
arrives holds zeros for that lane, and the next records hold its frames.
With the offsets read at the time of each lane's read, as before, that record
holds the lane's frame and the scenario fails.

``python3 tb/spy/lut_levels.py`` passes its sixteen checks. The eight host
registers fail on the RTL from before the host path change. The per-lane
registers (frame end, its compare, the select and the recording flag) are not
in its list.

The top-level runs ``spy_playback``, ``spy_error``, ``spy_reset``, ``capture``
and ``capture_late_lane`` (``python3 tb/top/run_tb.py --directed ... --phases
none``) pass. In ``spy_playback`` the memory of lane 5 ends at its frame end
in line 6828, and the newest recorded event ends on the lanes from line 6824
to 6836. Every lane gives its own switch requests exactly 8 and 9 passes
after its last recorded word and returns to the pins 180 slots after it
started. Every one of the 249 output slots, from the live events before the
first switch to those after the stop, equals the model at 1200 ns: 69 live,
85 in each of the first two passes and 10 in the third. No slot is left
unscored. With the RTL of the commit before this change the same check
fails, because the memory of lane 5 does not end at a frame end and playback
starts at the freeze group (line 43458) instead of after the lanes' frame
ends (line 6716 plus whole passes). The earlier form of the check, which left
slots with cut frames unscored, passed that RTL with four such slots and 84
of the 85 events whole. In ``spy_error`` lane 14 stops 162 words (three
frames) after its erroring frame with a ``FREEZE_DELAY`` of 1, and the check
fails when it is told of a delay of three events.

The testbench does not model the lane side itself, so the relation of
``release_strobe``, ``measured_offset`` and ``lane_bit_position`` to the
frames is checked only against the definitions above. The lane side's own
testbench checks the other half: its ``realign`` run plays switches with these
requests, and its offset check reads ``measured_offset`` two cycles after every
strobe (:doc:`lane_side`). Metastability and drifting clocks are not
simulated.
