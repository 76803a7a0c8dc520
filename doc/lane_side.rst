Lane side
=========

The lane side is everything between the I/O cells of the 32 receive lanes and
the 4 transmit lanes and the processing logic. In the lane clock (``clk_lane``,
120 MHz) it aligns every receive lane to its frames, checks the CRC and the
event number, measures or restores the release point and writes the towers
into a small deskew buffer per lane. In the processing clock (``clk_proc``,
100 MHz) it runs the event phase counter and presents the tower slots and the
bad-lane mask of every event at fixed cycles. On the way back it takes the
results into the output crossing buffer, frames them and launches them at a
fixed distance from the release point. Each side of the device has its own
controller for the input delays (``DELAYF``) of its 16 receive lanes.

Lanes 0 to 15 sit on the left edge and lanes 16 to 31 on the right edge
(:doc:`pin_plan`). The lane side is built so that no path has to cross the
device in one lane clock cycle. Everything that is reduced over the 32 lanes
is reduced per side first, registered, and then combined. Everything that the
event timer broadcasts to the lanes, the read address of the deskew rings and
the lane reset are registered once per group of eight lanes, beside them.

The module is ``lane_side`` in ``rtl/lane/``. Its constants come from
``rtl/trigger_pkg.sv`` and ``rtl/lane/lane_pkg.sv``.

.. list-table:: Structure
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``lane_receiver`` (32)
     - lane
     - Receive pipeline, hunt and lock, CRC, event number check, presence
       flags, deskew ring
   * - ``lane_report_stage`` (2)
     - lane
     - Frame reports of one side, reduced and registered for the event timer
   * - ``lane_event_timer``
     - lane
     - Event sync, release point, lane phase counter, event mask, launch times
   * - ``lane_proc_timing``
     - proc
     - Event phase counter, slot and mask presentation, sync slips
   * - ``lane_output``
     - proc, lane
     - Output crossing buffer, transmit framing, no-result count
   * - ``lane_delay_control`` (2)
     - lane
     - Default tap after reset, tap scan, for the 16 lanes of one side
   * - ``lane_crc_counters``
     - lane
     - CRC error counters of all lanes, snapshot
   * - ``lane_sync_bits``
     - any
     - Two-flop synchronizer for the settings


Receive lanes
-------------

Receive pipeline
~~~~~~~~~~~~~~~~

Each receiver registers ``rx_word`` in ``RX_PIPE_WORDS`` (2, in
``lane_pkg``) plain stages before any of its logic. The stages have no reset
and no logic between them. The receivers are placed towards the middle of the
die, away from the ``lane_io`` registers at the edges, and the stages let the
placer cover that distance in register-to-register hops. All receiver logic
works on the word at the last stage, so the whole lane side sees every word
``RX_PIPE_WORDS`` lane words after it was on ``rx_word``. The marker compare
and the word alignment are registered one word ahead from the stage before
the last, so they read that stage as well (see "Alignment and lock"), and
``RX_PIPE_WORDS`` must therefore be 2 or more. The launch is moved
earlier by the same amount (see "Output framing"), so the latency at the pins
does not change. The stages carry the ``keep`` attribute, because a source that
is itself a shift register, like the input chain of the out-of-context
wrapper, would otherwise absorb them.

Alignment and lock
~~~~~~~~~~~~~~~~~~

Each lane keeps the current word at the end of its receive pipeline (bit 3
first in time) and the seven bits before it. While it hunts, it compares the eight bits that end at
each of the four bit positions of the current word with the sync marker
``0xB4``. The marker cannot overlap itself, so at most one position matches.
The matching position becomes the lane's bit position, and from then on the
aligned word is the four bits that end at that position. Because the window
ends in the current word, the aligned word that holds the last bit of a frame
is formed in the capture word itself.

The four compares, the aligned word and the marker check at the lane's bit
position are registers. Each is computed a word ahead from the bits that the
next word will hold (the seven newest bits and the stage before the last),
and the aligned word uses the bit position that the hunt is about to set.
The registers hold what a compare of the current word would give, so no
verdict moves, and the hunt, the marker check and the CRC start at
registers. The marker check uses the bit position of the word in which it
is computed. It is read only in word 1 of a frame, and the position changes
only in the hunt, so the value read is exact.

A word counter runs from the marker on. In word 1 of every frame the marker is
checked at the lane's bit position, and the CRC register is set to 0xFFFF. The
CRC runs over words 2 to 53, so a good frame leaves a residue of zero, and the
verdict is read in the word after the frame end. The lock follows the frame
rules of the specification:

* While acquiring, a missing marker or a bad CRC sends the lane back to the
  hunt. The fourth good frame in a row locks the lane, so its towers are used
  from the fifth frame.
* While locked, every frame without the marker or with a bad CRC counts as
  bad, and a good frame clears the count. The fourth bad frame in a row drops
  the lock in its verdict word. That frame is still a locked frame, so it is
  present when its marker and event number are right.
* The hunt starts in the word after the failure: word 2 of the frame when the
  marker was missing during acquisition, and word 1 of the next frame after a
  drop or a bad CRC. After a lane reset it starts in the first word out of
  reset.

This is the rule of the specification ("Lane alignment"), and the bit-exact
model follows it word by word, so the lock word of every lane is predicted
exactly, also when a lane restarts inside a frame. The hunt cannot go back,
so a false marker in the frame data costs the frames that pass until its
failure is seen. Retrying one bit after a failed marker, as the model did
before, would need the last 223 bits of every lane in a buffer and a second
search over them, which is about 32 x 230 flip-flops for a lock that comes one
or two frames sooner. The word rule costs nothing and is just as
deterministic, because it depends only on the bits and the word boundaries.

Presence and goodness
~~~~~~~~~~~~~~~~~~~~~

In word 5, the twelve-bit event number of the frame, which has passed into the
lane's shift register, is compared with the expected event number of its
window, which the event timer broadcasts for every word. A frame is present
when the lane was locked, its marker was seen and the event numbers agree.
The presence flag is written in word 6 into a flag per event parity, because an early lane starts the next frame before the
last slot of the current event has been read. A frame is good when it is
present and its CRC residue is zero. The good flag is held until the event
mask is copied, then cleared, so a lane that sends no frame in a window reads
as not good.

Deskew ring
~~~~~~~~~~~

Each lane writes slot ``k`` of its frame into a 16-word ring of 20-bit
towers (five ``TRELLIS_DPR16X4``) at address ``(9 * EVN + k) mod 16``, where
``EVN`` is the expected event number of the frame's window. The write happens
at the end of the word that holds the slot's last bit. The processing side
reads with the same address, so each entry is used once every 16 slots. An
entry is rewritten at the earliest by the earliest possible lane 32 lane words
after it was read, so 16 words are enough, where an address of event parity and
slot would need 32.


Event timing and the release point
----------------------------------

The release point ``R`` is the lane clock cycle in which the latest enabled
lane presents the last word of its frame at the end of its receive pipeline.
That word was on ``rx_word`` ``RX_PIPE_WORDS`` lane words before ``R``, and
at the pins it is the capture word, which lies the receive gearing's latency
earlier again. Every figure in this document that is counted from ``R`` is
therefore independent of the pipeline, except the launch. The event timer keeps a phase counter that is
0 in ``R`` and counts to 53, and the event number ``EVN(n)`` of the latest
release point. A frame whose word 4 completes in a cycle of phase ``q``
belongs to ``EVN + 1`` when ``q`` is 5 or less and to ``EVN + 2`` otherwise,
which places its end, 49 words later, in the window ``R(n) - 53`` to ``R(n)``.

Event sync
~~~~~~~~~~

Event sync starts from a reference frame, which is a good frame end of an
enabled lane that is locked or locks with this frame. The event number of the reference frame is
read from the next frame of the same lane (its words 2 to 4, minus one), and
the CRC of that next frame is confirmed 54 words later. A failed confirmation
drops the sync, and it is taken again.

* **Measurement.** Without stored offsets, or after a measure command, the
  timer waits until every enabled lane is locked. The reference is then the
  frame with which the last lane locks. A lane that has not yet ended the same
  event still shows the other parity in the event number of its last frame, so
  those lanes are collected, and the frame end of the last of them is the
  release point. The model takes the same rule, so the release point is
  measured at the event ``X`` of the last lock, and the first checked event of
  a case is ``X + 3``. When a lane ends its frame of the next event before or
  with that last frame end, the measurement is refused (``spread_refused``,
  see "Frame windows" in :doc:`specification`) and the timer waits for the
  next reference.
* **Stored offsets.** With ``offsets_valid`` set, the reference is the first
  enabled lane to lock whose stored offset is valid, and the release point is
  placed ``lane_offset`` of that lane after its frame end.

A take reads the lane enables and the mode in several words. The sides
qualify their candidates three words before the take, the timer loads the
pending lanes a word after it, and the collection masks each frame-end
report with the enables of its own word. A change of ``lane_enable`` or of
the mode (``offsets_valid``, the stored offsets or a measure command) is
seen by the timer a word after it arrives. No take is made for the five
words after that, and a take or a collection that the change meets is
dropped, so every take uses one setting, and the next take comes from the
next good frame end. Takes are at least six words apart, so a take that is
dropped in its first two words has run its reference pipeline out before the
next one, and its event number never reaches a later take. You can
therefore write ``LANE_ENABLE`` at any time, for example to leave out the
lanes of a refused spread.

A stored offset is valid when it is 53 or less. A lane whose offset is not
valid never becomes the reference, even when it locks first, because its
offset cannot place a release point (63 is the value the card reports for a
lane that had no frame in the capture window). Such a lane is still received,
and its frames set ``offset_changed``. When no enabled lane has a valid offset,
the timer measures the release point as if ``offsets_valid`` were clear, and
``measure_done`` toggles at the end of it. The card therefore keeps running
with a latency of 120 processing cycles, and the host sees from
``measure_done`` and ``offset_changed`` that its offsets were not used.

Side reports
~~~~~~~~~~~~

Each ``lane_report_stage`` registers the frame verdicts of its 16 lanes and
reduces them into one report, which it registers again: any reference
candidate, its event parity and lowest lane, all lanes locked, frame ends of
either parity, no late lane pending, and the word, CRC verdict and stored
offset of the reference lane. The event timer combines the two reports, so it
sees every frame end one lane word later than a single reduction would. The
phase it loads at sync is larger by that word, so the release point, the mask
copy and the launch keep exactly the timing above, and the latency budget is
unchanged. Only the word in which sync is taken moves. The lowest lane and the
empty pending set are encoded from registered triggers one more word later,
and the timer takes them in the word after the take and with the release age
of the word before.

The timer broadcasts the expected event number, ring base and offset two words
ahead, and each group of eight lanes registers the broadcast. The lanes compare
the event number one word after word 4, from a second group register, and they
register the frame end before they measure or compare offsets.

Each side selects its reference lane with its own copy of the timer's select,
loaded one word after the take, and holds the lane words and CRC verdicts one
word longer to match. The reference word, verdict and offset therefore reach
the timer one word after the other reports. The timer reads them a word later
and loads the phase a word later with a value larger by one, so the release
point and the event number are the same as with a direct select. Only the
word in which an offset sync is taken and a failed confirmation is seen
moves.

A measure command (``measure_request`` toggled) is accepted only while
``output_stop`` is set. It drops the sync and measures again, and the frame in
flight on the transmit lanes is completed first.

After every sync, each lane's offset is measured over the third window
(``R(X+2) + 1`` to ``R(X+3)``) as ``R - frame end``, or 63 when the frame
carries the wrong event number. After a measurement, ``measure_done`` toggles
at the end of that window, and the host can copy the offsets into
``lane_offset`` and set ``offsets_valid``.

After the window the offsets follow the lanes' locks. A lane whose offset is
63 takes the offset of its next present frame, and a lane that is not locked
has the offset 63. A lane that locks after event sync, or locks again, is
therefore measured from its first frame after the lock, which belongs to the
event after the one in which it locks. The new value is on
``measured_offset`` three lane words after the frame end, so two words after
the ``release_strobe`` of an event it holds the offsets of that event's frames
and of no later frame. The spy takes the offsets for a capture record in that
cycle. Cut and played frames (see "Source switches") are not measured. When ``offsets_valid`` is set, every
locked frame of an enabled lane after the first copied event is compared with
its stored offset, and a difference sets the sticky ``offset_changed`` bit of
the lane. The release point itself never moves.

Source switches
~~~~~~~~~~~~~~~

The spy plays recorded frames into ``rx_word`` at the positions at which they
were recorded, so the frame grid, the bit positions and the release point stay
the same, and only the event numbers jump. Each lane switches at its own frame
end, so the jump falls between the frames of two events on every lane, but at
a different word on each lane. The spy therefore gives two kinds of request.

* ``realign_lanes[L]`` in the last word of lane ``L`` before its first new
  word. The receiver of that lane takes it for the cut and played marks
  below, with ``realign_live`` set for the switch back to the pins.
* ``realign`` once for the numbering, with ``realign_event_number`` holding,
  for a jump to played frames, the number that the new source gives the
  latest release point before the jump. The spy places it between word 4 of
  the last old frame and word 4 of the first new frame on every lane.

No lane drops its lock, the sync and the release point are kept, and the
latency does not change.

The lane side counts events in its own sequence ``EVN``, which addresses the
deskew rings, selects the presence flags and the crossing buffer entry, and is
the ``event_number`` given to the event builder. Beside it the timer keeps the
number that the frames are compared with and the number reported for each
event. Both equal ``EVN`` on live data.

* The timer takes the request two lane words before the receivers see the
  first new word. From then on the broadcast carries the new source's
  numbers, so every frame whose word 4 comes after the jump is compared with
  them. The request path is timed for an ``RX_PIPE_WORDS`` of 2, and
  elaboration stops with an error for another value.
* The release point of the first event whose window opens at or after the
  jump reports the new number, and so do all later events. The events before
  it keep the old numbers. An event whose window holds the jump therefore
  keeps the numbering of the source before the jump.
* The jump back to the pins restores ``EVN`` as the numbering, which has run
  on through the played events.

The reported number is ``release_event_number`` for the spy and the event
number of the output frames, which the timer takes from a history of the last
three mask copies. The crossing buffer still compares ``EVN``, so a jump by an
odd number of events does not disturb the alternation of its entries.

A frame is cut when the first new word of its lane is its word 2 or a later
word, so that it holds more than marker bits of both sources. Before word 2
the old words hold only marker bits, which equal the new ones. The receiver
marks the frame in the cycle of the first new word. Because the spy switches
each lane at its recorded frame end, no frame is cut unless the lane's offset
was unknown at the freeze or its live frames have moved since. A cut frame is never good. It neither counts towards the lock
nor against it, is not counted as a CRC error, does not raise
``crc_error_any`` and is not compared with the stored offset. It is present
when its marker and event number match, as any locked frame, so its towers
reach the seed view with the lane marked bad. A frame that ends while the
played words are on ``rx_word`` is not counted as a CRC error and is neither
measured nor compared with the stored offset, because its errors belong to the
recording.

If the played frames do not sit on the live frame grid, the lanes see missing
markers and drop their lock in the normal way. Note that event sync taken
during playback uses the played numbers as ``EVN``. After the jump back, the
frames then do not match until sync is taken again, with a measure command or a
lane reset.

The timer also keeps a free modulo-54 word counter that no reset touches. When
a new sync lands the release point on another value of that counter, it
toggles ``epoch_toggle``, which tells the processing side to start its phase
counter again.


Crossing to the processing domain
---------------------------------

In the cycle after ``R`` (lane phase 1) the timer copies the good flag of every
lane, ``EVN(n)`` and the live flag into the event mask register. In the same
cycle it toggles ``event_toggle``. Both change on the lane clock edge at
``R + 2`` lane words.

The processing side passes ``event_toggle`` through two flops. After
``rst_proc``, the first toggle edge starts the phase counter, and the cycle in
which the edge appears is the mask cycle ``M`` of that event, so
``event_phase`` is 0 there. The first flop captures the new level on the first
or second processing edge after the toggle, so ``M`` starts more than one and
at most two processing cycles after the lane edge at ``R + 2``. Later toggles
only check the counter. The synchronized level two cycles before ``M`` and one
cycle after ``M`` must differ, otherwise ``SYNC_SLIP_COUNT`` counts one. The
counter never moves, so a toggle that lands one cycle early or late, as happens
when the phase sits in the synchronizer's setup window, is not a slip.

The mask is sampled on the edge that starts ``M``, and slot ``k`` on the edge
that starts ``M - SLOT_LEAD[k]``. The rings are addressed through a
processing-clock register per group of eight lanes. The address is computed one
cycle ahead, so each copy holds it during the whole cycle before the edge that
samples the slot. Every read is a whole processing cycle clear of the last
write, which gives a full 10 ns of path time to the data. With ``m`` the time
from the copy edge to the start of ``M`` (10 ns < ``m`` ≤ 20 ns), the margins
are those in the table.

.. list-table:: Write to read margins, latest lane
   :header-rows: 1

   * - Data
     - Last write (lane clock edge)
     - Read (processing clock edge)
     - Margin
   * - Slot ``k``
     - ``R + 5k - 43``
     - ``M - SLOT_LEAD[k]``
     - ``m + (45 - 5k) * 8.33 ns - SLOT_LEAD[k] * 10 ns``
   * - Slots 0 to 8
     -
     -
     - ``m`` + 5.0, 3.3, 1.7, 0, 8.3, 6.7, 5.0, 3.3, 1.7 ns
   * - Event mask
     - ``R + 2``
     - ``M``
     - ``m``
   * - Presence flags
     - ``R + 5k - 47`` or earlier
     - ``M - SLOT_LEAD[k]``
     - more than 40 lane words

The smallest margin is that of slot 3, which is ``m`` and so always more than
one processing cycle. Nothing is rewritten before it is read. The ring entry of
a slot is reused at the earliest 32 lane words later, the presence flag of the
same parity at least 58 ns after the last slot read, and the mask register
54 words later. ``M`` lies at most 2 lane words plus 2 processing cycles
(36.7 ns) after ``R``, inside the 5 cycles that the latency budget allows for
the verdict and the mask crossing. The receive pipeline adds 2 lane words
(16.7 ns) between ``rx_word`` and ``R``, which come out of the spare cycles of
that budget.

An event is live when every frame of it was compared with the expected event
number after event sync, and its window lies after the phase counter
started. A frame at offset 53 takes its word 4 in phase 6 of the release
point two events back, from the broadcast of phase 4, so the lane side marks
event ``n`` live when sync was taken by phase 4 after ``R(n-2)``. A sync taken
later leaves the early lanes of event ``n`` uncompared, and the event is not
live. After an epoch restart and after a
processing reset the processing side takes away the first mask cycle after
the counter starts, whose window opened before it. An epoch edge also takes
away a mask cycle that was already flagged, and asserts ``phase_restart`` for
two cycles, which resets the event builder and the engines
(:doc:`event_builder`, "Resets"). The
processing side samples ``lane_enable`` in each mask cycle and uses that value
for the slots and the mask of the next event.

.. list-table:: Processing timeline (``event_phase``)
   :header-rows: 1

   * - Phase
     - Presented
   * - 8, 12, 16, 20, 25, 29, 33, 37, 41
     - Slots 0 to 8 (``slot_valid``, ``slot_index``, ``slot_tower``)
   * - 0
     - ``mask_valid``, ``lane_good``, ``lane_bad``, ``event_number``,
       ``event_live``

``slot_tower`` is the seed view, which is the received tower of an enabled,
present lane and zero otherwise. ``EDGE_ROWS`` is applied by the event builder. Between
slot cycles ``slot_tower`` keeps the last slot.


Output crossing buffer
----------------------

The buffer holds two entries, chosen by the parity of the result's event
number. An entry holds the event number, the status bits and the first 70 bits
of all eight jet records. The 18 reserved bits of each record and the reserved
status bit are sent as zero. Each entry has a two-bit Gray count of its writes
in the processing clock, which no reset changes, and the lane side keeps the
count it has consumed. The entry is valid when the two differ.

At the launch of event ``n`` the lane side reads the entry of ``n``'s parity and
sets its consumed count to the written count, whether the event number matched
or not. It sends the jets only when the entry is valid, its event number is
``EVN(n)`` and the lane side had event ``n`` live. Otherwise it sends a
no-result frame and counts it in ``NO_RESULT_COUNT``, but only after the
first frame with a result since ``rst_lane``. The frames before that one
belong to events that were in flight at the sync. At every event sync all
consumed counts are brought up to date, so nothing written before the sync can
be sent. After a processing reset held for 4096 events, the old entries have
long been consumed, so a result whose number wraps to the same value is never
sent again.

The write count crosses through two flops and is compared one lane word before
the launch, and the entry data is read directly at the launch. A result must
therefore be complete four lane words before the launch, and the next result
of the same parity must come at least one processing cycle after it.

The launch of event ``n`` lies ``D = 144 - RX_PIPE_WORDS - io_latency`` lane
words after ``R(n)``, and ``M`` at most ``R + 2`` words plus 20 ns. A result
must therefore be written between ``(D - 110) * 8.33 ns / 10 ns`` and
``((D - 6) * 8.33 ns - 20 ns) / 10 ns - 1`` processing cycles after its mask
cycle. The lower edge is set by the launch of event ``n - 2``, which reads the
same entry, and the upper edge by the launch of event ``n``.

.. list-table:: Result window
   :header-rows: 1

   * - ``io_latency``
     - ``D``
     - Earliest write
     - Latest write
   * - 4 (port default)
     - 138
     - 28 * 0.833 = 23.3, so cycle 24
     - (1100 ns - 20 ns) / 10 ns - 1 = 107
   * - 5 (card)
     - 137
     - 27 * 0.833 = 22.5, so cycle 23
     - (1091.7 ns - 20 ns) / 10 ns - 1 = 106.2, so cycle 106

Both edges lie two lane words (1.7 processing cycles) earlier than without the
receive pipeline, where they were 25 and 108 cycles for an ``io_latency`` of 4.
The specification's budget writes the result at ``M + 103`` at the latest,
which holds for an ``io_latency`` of 8 or less. The event builder writes it
in ``M + 18 + L``, which is ``M + 100`` with ``L`` at 82, so 6 cycles remain at
the card's ``io_latency`` of 5. A result outside the window
goes out as a no-result frame and is never sent for another event.


Output framing
--------------

Transmit lane ``j`` sends the sync marker, the reported event number of event
``n`` (``EVN(n)`` on live data), the status bits, the jet records of rank
``2j`` and ``2j + 1`` and the CRC, in the layout of the input frames. The CRC is computed as the words go out. The first word of event ``n``
is on ``tx_word`` in the cycle ``R(n) + 144 - RX_PIPE_WORDS - io_latency``,
which is 144 - ``io_latency`` lane words after the last word of the release
lane's frame was on ``rx_word``. When ``io_latency`` equals the lane words that
the receive and transmit gearing take together, the first bit reaches the pins
exactly 144 lane words after the start of the capture word. Frames follow back to back every 54 words once
event sync is established.

``io_latency`` comes from the ``IO_LATENCY`` register (reset value 5 in the card, where the transmit path has one more register) through
two flops and is sampled in every release point. Every launch phase
(``33 - io_latency``, 18 to 33) lies after phase 0, so a new value moves the
next launch by whole lane words and never drops or repeats one. You should
still change it only while ``output_stop`` is set. The parameters
``RX_IO_WORDS`` and ``TX_IO_WORDS`` (2 each) no longer move the launch. They
only give the port its default of 4 when an instance leaves it open, which is
the sum of the gearing latencies in the simulation models of ``IDDRX2F`` and
``ODDRX2F``. The testbench models the I/O with its own latencies and sets
``io_latency`` to their sum.

The entry is copied into the shift registers at the launch as it stands, and
the verdict is applied word by word on the way out: word 5 carries the
no-result status and words 6 to 49 carry zeros when the entry is not sent. Before that, while ``output_stop`` is set, and after a lane reset
until sync, the transmit lanes send zeros. While the clocks run, a frame that
has started is always completed.

The framing registers have no reset, so a lane reset lets the frame in flight
run to the end of its CRC, and the zeros start at the next launch. The event
timer launches nothing while ``rst_lane`` is asserted, and a launch that it
registered before the reset reached it is sent whole.

.. list-table:: Status of a frame
   :header-rows: 1

   * - Case
     - Input error
     - No result
     - Bank
   * - Result sent
     - from the result
     - from the result
     - from the result
   * - No result
     - an enabled lane was bad in the event's mask
     - 1
     - 0

A frame that a ``clk40`` stop or an Ethernet reset cuts is not completed,
because the reset sequencer stops the lane clocks in both cases. From the
stop until ``rst_lane`` is released (at most 3557 ns after the first
returning ``clk40`` edge, or 3725 ns after ``osc125`` returns), the transmit
lanes carry bits that form no frame. From then on they send zeros until sync
("Clock loss and return" in :doc:`clocks`).


Delay alignment
---------------

Each side has its own controller for its 16 lanes, so its lane selects stay
on that side. Both controllers start together and follow the same sequence.
After ``rst_lane`` each controller loads every ``DELAYF`` (``delay_loadn``
low) and moves all of them up by ``delay_tap`` steps. A toggle of
``scan_request`` starts a scan. All lanes are loaded and stepped together
through every tap, and at each tap the controllers wait
``DELAY_SETTLE_WORDS`` and then watch ``DELAY_DWELL_WORDS``. A tap is good for
a lane when the lane ended at least one good frame and no bad frame during the
dwell. The run lengths are kept per lane in LUT RAM and updated one lane every
three words (read, compare, write). At the end, every lane is loaded again and
moved, one lane at a time on each side, to the lower middle of its first
longest run of good taps, or to ``delay_tap`` when it had no good tap.
``scan_done`` toggles when both sides have placed their last lane, and
``scan_busy`` is set while either side scans. The scan is never run at
power-up.

A new tap can move a lane's bit boundary, so you should run the scan with
``output_stop`` set and measure the release point afterwards.

After ``rst_lane`` the delays move one step every 9 lane words, so a lane
reaches tap 127 up to 9.5 us after the release. The lanes already hunt
meanwhile, and the lane side may measure the release point before the taps
are reached. After writing a new ``DELAY_TAP``, you should therefore set
``output_stop``, reset the lane domain, wait until ``LANE_LOCKED`` shows
every enabled lane and then measure (``CARD_COMMAND`` bit 2).

The controller assumes that a low ``LOADN`` loads the ``DEL_VALUE`` of the
I/O cell, that a one-cycle ``MOVE`` pulse moves the delay by one step and that
a low ``DIRECTION`` increases it. ``delay_direction`` is always low. The number
of taps is ``DELAY_TAPS`` (128).


Resets
------

``rst_lane`` and ``rst_proc`` are synchronous and active high.

* **Lane reset alone.** Every lane hunts again, the event sync and the mask
  history are lost, and the transmit lanes send zeros until sync is taken
  again. With ``offsets_valid`` set, sync is taken from the first lane to
  lock and its stored offset, so the release point and the latency are the same
  as before. Events are marked live again from the first event whose frames
  were all compared after the sync. Lanes that lock later are bad until they lock. The phase counter in the
  processing domain keeps running, and the missing toggles count as sync slips.
  The lane side takes ``rx_word`` as live again, as the spy returns to the
  pins in the same reset.
* **Processing reset alone.** No result is accepted while ``rst_proc`` is
  asserted, and a write in the first cycle after it is accepted. The phase
  counter starts again in the mask cycle of the next event toggle. That
  event is lost, and so is the next one, whose window opened before the
  counter started: with lane skew, the frames of its early lanes were
  written to the crossing buffer before the start and read as bad. Events
  launched meanwhile go out as no-result frames, and the second event after
  the start is the first exact one ("Recovery" in :doc:`clocks`).

``rst_lane`` reaches the lane blocks through register copies, so that no
reset net spans the device. Each group of eight receivers, each side report
stage and the shared blocks in the middle (event timer, output framing, CRC
counters and scan join) have their own copy. Each copy adds one lane word to
the assertion and to the release of the reset, and all of them add the same
word, so the lane side behaves as if ``rst_lane`` came one word later. The
delay controllers take the reset through their own register per side, also
one word late. The request pulses are gated with ``rst_lane`` itself, a word
ahead of the copies, so a request toggle that arrives in the first word after
``rst_lane`` is still taken. Nothing else depends on the exact word of the
release.

The receive pipeline has no reset, so a receiver in reset discards the words
that were on ``rx_word`` ``RX_PIPE_WORDS`` lane words earlier, and the hunt
after the release starts on those words. Against the stream on ``rx_word`` the
receivers therefore behave as if ``rst_lane`` came one word earlier (one word
for the copy, minus two for the pipeline). The ``lane_reset`` run gives the
model the reset at that word and matches every unlock and relock word.

Neither reset changes the event and epoch toggles, the free word counter and
the last release point, the write and consumed counts of the crossing buffer,
the synchronizers, ``offset_changed`` or the done toggles. They start at zero
after configuration.


Ports
-----

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``RX_IO_WORDS``, ``TX_IO_WORDS``
     - 2, 2
     - Gearing latencies of the simulation models, whose sum is the default
       of ``io_latency``
   * - ``DELAY_TAPS``
     - 128
     - Taps of a ``DELAYF``
   * - ``DELAY_SETTLE_WORDS``, ``DELAY_DWELL_WORDS``, ``DELAY_STEP_WORDS``
     - 1024, 16384, 8
     - Wait after a tap step, observation time per tap, spacing of delay
       pulses, each at least 1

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
   * - ``rx_word``
     - in
     - 32 x 4
     - Receive words, bit 3 first in time
   * - ``tx_word``
     - out
     - 4 x 4
     - Transmit words, bit 3 first in time
   * - ``delay_loadn``, ``delay_move``, ``delay_direction``
     - out
     - 32 each
     - ``DELAYF`` controls, registered

The processing-clock signals are those of "Lane side to event builder" and
"Event builder to lane side" in :doc:`design`, with ``clk_proc`` and
``rst_proc``. ``result_jets`` is indexed by rank.

.. list-table:: Settings from ``clk_eth``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lane_enable``
     - 32
     - Enabled lanes
   * - ``lane_offset``
     - 32 x 6
     - Stored offsets, 0 to 53
   * - ``offsets_valid``
     - 1
     - The host restored the offsets
   * - ``output_stop``
     - 1
     - Send zeros from the next launch on, allow a measure command
   * - ``measure_request``
     - 1
     - Toggle to measure the release point again
   * - ``delay_tap``
     - 7
     - Default tap
   * - ``scan_request``
     - 1
     - Toggle to scan the taps
   * - ``offset_clear``
     - 1
     - Toggle to clear ``offset_changed``
   * - ``counter_request``
     - 1
     - Toggle to copy the CRC error counts into ``crc_error_count`` and restart them
   * - ``io_latency``
     - 4
     - Lane words of the receive and transmit gearing together, sampled in
       every release point, 4 when the port is left open

The settings pass through two flops into the clock that uses them, so you
should change a multi-bit setting only while it is not in use, which means
``lane_offset`` before ``offsets_valid`` is set and ``io_latency`` while
``output_stop`` is set. ``lane_enable`` can be written at any time (see
"Event sync").
A toggle is ignored while the lane domain is in reset.

Every setting except the request toggles then passes a filter
(``lane_setting``), which takes a new value only once it reads the same in two
lane cycles running. The bits of one register write can leave their
synchronizers a lane cycle apart, and the control unit writes a register at
most once in four ``clk_eth`` cycles (32 ns, 3.84 lane cycles). A value that
mixes old and new bits is therefore never used, and every written value is
taken in the order of the writes. A new value is used from the fourth lane
edge after the first synchronizer flop has sampled all of its bits. Counted
from the ``clk_eth`` edge of the write, that is the fifth lane edge when the
bits arrive together and the sixth at the latest (50 ns) when they arrive a
cycle apart. A write that comes sooner than that after the previous one can
therefore find the setting still at the value before the previous write.

.. list-table:: Status to ``clk_eth``
   :header-rows: 1

   * - Signal
     - Width
     - Clock
     - Meaning
   * - ``lane_locked``
     - 32
     - lane
     - Lane locked
   * - ``measured_offset``
     - 32 x 6
     - lane
     - Offsets of the third window after sync, 63 for a wrong event number,
       stable after ``measure_done`` toggles, then taken by late lanes and
       63 for a lane without lock
   * - ``measure_done``
     - 1
     - lane
     - Toggles when a measurement has finished
   * - ``offset_changed``
     - 32
     - lane
     - Sticky, set when a frame ends at an offset other than the stored one
   * - ``crc_error_count``
     - 32 x 8
     - lane
     - Live locked frames with the marker and a bad CRC since the previous
       request, cut and played frames left out, saturating at 255, stable
       after ``counter_done`` toggles
   * - ``counter_done``
     - 1
     - lane
     - Toggles when the counts have been copied
   * - ``no_result_count``
     - 16
     - lane
     - No-result frames sent after the first result frame, Gray code
   * - ``sync_slip_count``
     - 16
     - proc
     - Event toggles outside the mask cycle plus or minus one, Gray code
   * - ``event_synced``, ``event_measuring``
     - 1 each
     - lane
     - Event sync taken, release point being measured
   * - ``spread_refused``
     - 1
     - lane
     - A self-measurement was refused for its spread, held until a
       measurement is taken
   * - ``scan_busy``, ``scan_done``
     - 1 each
     - lane
     - Tap scan running, toggle when it ended
   * - ``phase_locked``
     - 1
     - proc
     - Phase counter running

.. list-table:: From the spy, ``clk_lane``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``realign``
     - 1
     - Set for one lane word, the last one before the jump of the frame
       numbers
   * - ``realign_live``
     - 1
     - With ``realign`` and with every ``realign_lanes`` bit, the new source
       is the pins
   * - ``realign_event_number``
     - 12
     - With ``realign`` for played frames, their number of the latest release
       point before the jump
   * - ``realign_lanes``
     - 32
     - Bit ``L`` set for one lane word, the last one before the first word of
       a new source on lane ``L``

.. list-table:: To the spy, ``clk_lane``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``release_strobe``
     - 1
     - Set in the lane word after every release point while synced, which is
       ``RX_PIPE_WORDS + 1`` (3) lane words after the cycle in which the last
       word of the release lane's frame is on ``rx_word``
   * - ``release_event_number``
     - 12
     - Reported number of event ``n``, valid with ``release_strobe``
   * - ``lane_bit_position``
     - 32 x 2
     - Bit position of each receiver
   * - ``crc_error_any``
     - 1
     - Set in the third lane word after the verdict word of a live locked
       frame that has the marker and a bad CRC, for one word per such verdict
       word

``crc_error_any`` is taken into a register beside each receiver, reduced per
side into a register, and the two side registers are combined in the output
register. The flag therefore follows the receivers' verdict by three lane
words. The register per receiver keeps the 16-input OR of a side off the
receivers' verdict logic, which limited ``clk_lane`` in the whole design. Counted
from ``rx_word``, the verdict word itself comes ``RX_PIPE_WORDS + 1`` lane
words after the last word of the frame.

A unit that records ``rx_word`` and locates frames from ``release_strobe``, as
the spy does, must therefore take the strobe as ``RX_PIPE_WORDS + 1`` (3)
lane words after the release point on ``rx_word``. The ``release`` check of
the testbench holds the lane side to that figure.


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - eth
     - lane
     - Settings and request toggles
     - Two flops (``lane_sync_bits``); a setting is taken once it reads the
       same in two lane cycles (``lane_setting``)
   * - eth
     - proc
     - ``lane_enable``
     - Two flops and the same filter (``lane_setting`` in ``clk_proc``),
       sampled in the mask cycle
   * - lane
     - proc
     - ``event_toggle``, ``epoch_toggle``
     - Two flops and an edge flop
   * - lane
     - proc
     - Event mask (45 bits), presence flags (64 bits), deskew rings
     - Read at fixed phases, more than one processing cycle after the write
   * - proc
     - lane
     - Crossing buffer write counts (2 x 2 bits)
     - Two flops, Gray code
   * - proc
     - lane
     - Crossing buffer entries
     - Read at the launch, written at least four lane words before
   * - lane, proc
     - eth
     - Status
     - Levels, Gray counters, or registers that are stable after a done
       toggle, synchronized by the control unit

The paths read at fixed phases must be routed in less than one processing
cycle (10 ns), and the crossing buffer entries in less than four lane words
(33 ns).


Resources and timing
--------------------

``synth_ecp5 -nowidelut`` of ``lane_side`` alone, with its default parameters,
gives the counts below. Without ``-nowidelut`` the LUT4 count is 7,870 with
1,259 ``PFUMX``, because the wide-LUT mapping moves by a few hundred LUTs on
small changes. The lane side uses no EBR. The parts are each module
synthesized alone, so they add up to a little more than the whole.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - Flip-flops
   * - ``lane_side``
     - 7,855
     - 347
     - 176
     - 8,719
   * - Receive lanes (32)
     - 4,544
     - 96
     - 160
     - 3,104
   * - Side reports (2)
     - 822
     - 96
     - 0
     - 758
   * - Event timer
     - 220
     - 58
     - 0
     - 243
   * - Processing side
     - 200
     - 11
     - 0
     - 881
   * - Delay control (2)
     - 508
     - 56
     - 12
     - 460
   * - CRC error counters
     - 113
     - 7
     - 4
     - 379
   * - Output crossing buffer and framing
     - 1,332
     - 23
     - 0
     - 2,009

The source switches and the offsets of late lanes add 369 LUT4, 12 CCU2C and
165 flip-flops, most of the LUTs in the 32 receivers for the cut and played
flags, the gated CRC and offset verdicts and the follow rule of the offset,
and the rest in the timer's second and third event counts. Synthesized flat
with ``synth_ecp5 -nowidelut`` (Yosys 0.69), ``lane_side`` takes 8,948 LUT4,
359 CCU2C and 8,967 flip-flops, against 8,579, 347 and 8,802 for the RTL of
commit c23ea27 with the same command. The timing rework of
``runs/lane_ooc`` takes the release 1.0 RTL from 9,004 LUT4, 359 CCU2C and
9,207 flip-flops to 8,486, 359 and 9,451 with the same command. The
receivers' registers a word ahead and their flags add about seven
flip-flops per lane.

The receive pipeline adds 8 flip-flops per lane (256 in all). Without it the
whole takes 7,844 LUT4 and 8,465 flip-flops, and one receiver 136 LUT4 and 89
flip-flops, against 142 and 97 with it.

Counting a ``CCU2C`` as two LUTs and a ``TRELLIS_DPR16X4`` as six LUT sites
(four RAM and two RAMW), the lane side takes 9,605 LUT sites, and 8,227
without the output framing, against the estimate of 7,000 for the 32 receive
lanes. That figure also holds the event timer and the side reports, which
belong to event sync. The side reports (about 1,000 sites with their
registers) and the second delay controller are the price of the 160 MHz
target. The framing, about 1,400 sites, belongs to the output lanes. Ranks 6
and 7 are sent on lane 3, so none of it is removed in the card.

``flow/lane_ooc/run_ooc.sh`` places and routes ``lane_side`` out of context,
three seeds side by side on one core each, in a wrapper that feeds every input
from a shift register in its own clock and folds the outputs into two pins.
The pins sit on arbitrary bank 6 sites and the placement is free, so the
result is a figure for the fabric only. Run it with the build folder outside
the checkout:

.. code-block:: sh

   OUT=/var/cache/trigger-build/lane/ooc sh flow/lane_ooc/run_ooc.sh 1 2 3

``flow/lane_ooc/summary.sh`` reads the figures after routing and fails a seed
that did not finish, that printed fewer than three clock figures or that
missed a clock. nextpnr runs with ``--placer static`` and without
``--timing-allow-fail``.

The script synthesizes as the whole-design flow does (``flow/synth.tcl``):
every ``lane_receiver`` is kept as a module of its own and no wide
multiplexers are used (``-nowidelut``).

The script also writes the routed netlist of each seed and its
``unit_placement.txt`` (:doc:`floorplan`).

.. list-table:: Out-of-context runs, ``--placer static``, receivers kept, ``-nowidelut`` (``make lane-ooc`` on commit 2e8712d)
   :header-rows: 1

   * - Clock or path
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``clk_lane``
     - 160 MHz
     - 167.0 MHz
     - 185.5 MHz
     - 176.4 MHz
   * - ``clk_proc``
     - 133 MHz
     - 180.1 MHz
     - 161.9 MHz
     - 154.1 MHz
   * - ``clk_lane`` to ``clk_proc``, longest routed path
     - 10 ns
     - 3.8 ns
     - 3.5 ns
     - 3.7 ns
   * - ``clk_proc`` to ``clk_lane``, longest routed path
     - 33 ns
     - 4.3 ns
     - 4.5 ns
     - 4.4 ns

Release 1.0 reached 157.1, 147.5 and 163.0 MHz, limited by receiver paths
of five LUT levels that were mostly routing: the bit position through the
word selection and the CRC step into the CRC-zero flag, and the marker
compare into the hunt and the scan verdict. The receiver now registers the
marker compares and the aligned word a word ahead ("Alignment and lock"),
its CRC-zero flag tests only the stepped CRC and keeps its value while the
CRC is held, and the lock state and the missing offset have flags of their
own. The missing-offset flag matters because the placer puts
``measured_offset`` near its readers. Decoded from the offset, the load
enable crossed the die twice in one cycle, which cost up to 26 MHz on a seed
(run a4). In the
event timer the phase and event loaded from a stored offset are registered
before the load, and ``phase == LAST_WORD`` is a register that is set with
every load of the phase. The side report stages take the good frame ends
from one register. The wrapper folds its outputs over two register stages.
None of these changes moves a verdict, a flag or an output by a word.
Simulation checks compare the CRC-zero, lock, missing-offset and last-phase
flags with the values they stand for.

In run a5 (178.0, 170.6 and 160.4 MHz on ``clk_lane``, 182.9, 162.2 and
179.3 MHz on ``clk_proc``) seed 3 passed by 0.4 MHz. Its path ran from the
timer's ``reference_ready`` through the sync state into the clock enables of
the event counts, with 2.54 ns in one net. The record of the five runs is in
``runs/lane_ooc``.

At commit d7cd36a the unit reached 174.2, 147.4 and 180.8 MHz on
``clk_lane`` and 164.7, 132.4 and 173.7 MHz on ``clk_proc``, so seed 2
missed both clocks. Its ``clk_lane`` path ran from the left side's
``pending_none`` through ``start_measured`` and the enable logic that the
sync state shares between its registers into the reset of
``collect_words`` (6.79 ns). The measured start was the first condition of
the whole sync state, so it reached every register there. Its ``clk_proc``
path ran from ``event_phase`` through four LUTs into the decode of the mask
cycle, which then crossed 2.0 and 1.75 ns to the enable of ``event_live``
(7.55 ns).

Commit 2e8712d decodes the measured start only in ``COLLECT``, from a flag
that is set while ``COLLECT`` goes on past its first word, and registers
the phase that it loads from the release age a word ahead. ``collect_words``
has a block of its own, and ``event_valid`` is no longer cleared at the
start, because every way into ``WAIT`` already clears it. Each side now
registers the empty pending set of the reference parity only. The parity
is set two words before the timer first reads it, so the value read is
unchanged. In the processing clock the mask cycle is a register, set a
cycle ahead from ``event_phase`` at ``LAST_PHASE - 1``.

The intermediate netlists of that change then showed the same kind of path
elsewhere in the timer, with five LUTs between ``event_valid``,
``reference_ready`` or the state and the enables of the renumbering count,
the event counts and the copied mask (159.0, 145.4 and 146.5 MHz on the
worst seed of three runs). The renumbering count and the event counts now
have blocks of their own. The sync load is taken from ``sync_wait``, a flag that is set
while ``OFFSET_LOAD`` or ``RUN`` waits for the reference event. The copied
mask and numbers are enabled by ``mask_copy`` alone, which is set only in
``RUN``. Simulation checks in the RTL compare each new flag with the
condition it stands for. No port of the lane side moves in any cycle. The
old and the new timer, report stages and processing-side timing were run
side by side on random reports, settings, source switches and resets in
four runs of 10 million lane words, and no output differed (a Verilator bench made
for this change and not kept). The same bench caught a wrong event loaded
at an offset sync, the other parity in the pending set, a measured phase
one word off and a wrong renumbering count, each planted in a copy. With
the wrapper, the run synthesizes to 9,317 LUT4 and 10,911 flip-flops,
against 9,334 and 10,909 at commit d7cd36a.

No timer path limits a seed now. On ``clk_lane`` seed 1 is limited by the
output framing, from a transmit lane's ``shift_step`` over two routes of
1.9 and 2.4 ns into ``tx_word`` (5.99 ns), and seeds 2 and 3 by a side
report reduction from the settled ``lane_enable`` (5.39 and 5.67 ns). On
``clk_proc`` seed 1 is limited by the read address decode from
``event_phase`` (5.55 ns), and seeds 2 and 3 by the processing reset into
the write enable of the crossing buffer (6.18 and 6.49 ns, 3.3 to 3.5 ns in
one net). A netlist one step before that commit reached 169.4, 174.1 and
169.9 MHz on ``clk_lane`` with the same logic, which shows how much the
free placement still moves each seed.

Earlier runs
~~~~~~~~~~~~

Before the source switches and the late-lane offsets, the same flow reached
166.7, 168.2 and 158.2 MHz (``clk_proc`` 172.6, 157.7 and 157.5 MHz). Seed 3
missed the target by 1.8 MHz on a receiver's offset compare, from the
settled offset setting through ``offset_match`` into ``change_seen``
(6.32 ns, 1.50 ns of logic). The CRC-zero flag was then registered from the
CRC's next value.

With the source switches and the late-lane offsets,
``flow/lane_ooc/run_ooc.sh`` (its wrapper then drove the three switch inputs
from the lane-clock shift register too) reached 160.5, 154.5 and 157.4 MHz
on seeds 1 to 3. Seeds 2 and 3 were limited by the jump back to the pins,
from ``phase`` through the count adder into ``expected_now`` (6.47 and
6.35 ns). The timer now takes the next count from a register of its own,
and seed 2 then reached 152.8 MHz, limited by a receiver's CRC path from its
lock state through ``sync_word`` and the CRC step into ``crc_zero`` (6.54 ns,
5.04 ns of it routing). Seeds 1 and 3 were not run again after that change.
Release 1.0 holds the same receiver and timer.

Before the CRC-zero register the same synthesis reached 162.8, 145.3 and
165.1 MHz. Seeds 1 and 3 were limited by the receiver's CRC register through
``crc_zero`` and the lock decode into ``frame_count`` (6.14 and 6.06 ns, six
LUT levels), seed 2 by the output framing, where ``shift_step`` reached the
CRC step logic and the set/reset of ``tx_crc`` over two hops of about 2 ns
each, because the placer spread the framing over 26 rows.

A run synthesized flat with wide multiplexers, also before the CRC-zero
register, reached 160.2, 159.4 and 155.8 MHz, limited by the receiver path in
seven ``LUT4``, ``PFUMX`` and ``L6MUX21`` levels. A first run without the
``keep`` attribute on the pipeline stages, in which the wrapper's input shift
register absorbed 172 of the 256 stages, reached 173.0 and 171.9 MHz on seeds
1 and 2.

Before the receive pipeline the unit reached 160.8, 170.1 and 175.1 MHz,
limited by the lowest lane encoder of the right side report (``trigger_q`` to
``trigger_lane``, 6.22 ns, seed 1), the output fold of the wrapper (5.88 ns,
seed 2) and the update step of a delay controller into the enable of its
verdict shift register (5.72 ns, seed 3). In the first run with the copies, seeds 1 and 3 were
limited by the settings filter of ``lane_enable`` (a 32-bit compare that
enables the whole setting, 7.62 ns on seed 3, 131.2 MHz), so the compare is
now registered before it enables the setting, one lane word later. Before the
first rework the unit reached 125.9 MHz on seed 1, limited by the 32-lane
reduction of frame reports in the event timer, and in the whole design the
single delay controller drove lane selects at both edges.

These changes brought the unit to 160 MHz, in the order in which the runs
showed their paths:

* Per-side report stages and one delay controller per side.
* Per-lane reference candidates registered with the measurement mode, and the
  lowest lane encoded a word later.
* The CRC error counters read, reduced per side and written back over two
  words.
* Frame ends registered in the lanes before the offset measurement, the
  offset strobes a word later, and the launch a bare register.
* The no-result gating of the payload applied word by word at the output
  instead of at the load of 800 shift register bits.
* The pending lanes of both parities kept apart and reduced from registers.
* The broadcast registered once per side, and the event number compared a
  word after word 4.
* In the delay controllers, one-hot states, a flag for the end of a wait,
  verdicts in a shift register and a three-word run update.
* The mask copy strobe, the request pulses and the marker and presence bits
  of the verdict taken from registers.

The whole-design run 006 then showed lane-side nets that span an edge or the
die, which the following copies and retimed stages remove:

* The broadcast, the ring read address, the offset clear and the reset
  registered per group of eight lanes, the read address computed a cycle
  ahead.
* ``crc_error_any`` registered beside each receiver, then reduced per side into a register.
* The reference select copied into each side a word after the take, with the
  reference reports read a word later.
* The launch parity copied per transmit lane.
* In the delay controllers, the watch flags copied per half and the lane
  moves registered by the state machine, a word before the ``DELAYF``
  controls.
* In the delay controllers, after whole-design run 024 (seed 3, ``clk_lane``
  107.9 MHz): the state machine issues one move request flag, one load flag
  and two lane select flags, and the lanes to step, the lane select shift
  and the ``DELAYF`` controls follow from registers. In run 024 one LUT of
  the right controller's next-state logic also fed the lane moves, and the
  placer put it by the right pins, so that one cycle crossed half the die
  twice (9.27 ns). Loads and moves both reach the ``DELAYF`` cells one word
  later than before, so their order and spacing are unchanged.

Synthesis merges registers with equal inputs, so every deliberate copy carries
the ``keep`` attribute: the broadcast, read address, offset clear and reset of
each group of eight lanes, the side resets and reference selects, the launch
parity of each transmit lane, and the local reset and watch flags of each delay
controller. Without it the copies collapse into one register. Between runs with
small changes the result moved by up to 20 MHz on one seed, which shows how
much the free placement adds. Hold is not reported by nextpnr for this device,
and the run places the lanes freely instead of at their edges, so the
whole-design run is still needed.


Decisions
---------

The specification and the design leave the following open. The lane side
takes these choices.

#. The hunt compares the eight bits ending at each bit position of the current
   word, takes the only match, and restarts in the word after a failure. The
   specification and the model take the same rule.
#. The deskew buffer is a 16-word ring addressed by ``(9 * EVN + k) mod 16``,
   not by event parity and slot. Presence flags are kept per event parity, and
   the good flags are held until the mask copy.
#. The mask register is written at ``R + 2`` lane words and the event toggle
   changes on the same edge, so ``M`` starts more than 1 and at most 2
   processing cycles after it.
#. A sync slip is a missing toggle edge in the mask cycle plus or minus one.
   Events without event sync in the lane domain also count as slips.
#. The measurement reference is the frame with which the last enabled lane
   locks. With stored offsets it is the first good frame end of a lane that is
   locked or locks with it and whose stored offset is 53 or less. Without such
   a lane the release point is measured. The event number comes from the next
   frame of the reference lane and is confirmed by its CRC.
#. ``output_stop`` is an added setting. A measure command without it is
   ignored.
#. A change of the release point toggles ``epoch_toggle``, and the processing
   side restarts its phase counter from the next event toggle.
#. Offsets are captured in the third window after every sync.
   ``measure_done`` toggles only after a measurement. An offset of 63 means a
   wrong event number.
#. ``offset_changed`` compares every locked frame whose event number was
   checked, from the first copied event after sync, and only while
   ``offsets_valid`` is set.
#. The processing side applies ``lane_enable`` as sampled in the previous mask
   cycle to both the slots and the mask of an event. The lane side uses its
   synchronized settings directly, for event sync, the offset checks and the
   input-error bit of no-result frames, and does not sample them at the
   release point.
#. The crossing buffer has two entries by event parity with two-bit Gray write
   counts. Results must be written 25 to 108 processing cycles after their mask
   cycle. A lane-side live flag per event is also required for jets.
#. A no-result frame carries the input-error bit of the lane side's mask and
   bank 0.
#. CRC error counts are read as a snapshot and restart at each request.
   The counters, the no-result count and the slip count are 8, 16 and 16 bits.
#. The delay scan picks the lower middle of the first longest good run, keeps
   the default tap for a lane without a good tap, and moves lanes one at a time
   after loading them all, with one controller per side.
#. The launch is trimmed by ``io_latency`` and sampled in every release point.
   The lane-side reductions take one word more to reach the event timer, which
   only moves the word in which sync is taken.
#. ``rst_lane`` reaches every block through a register copy, one lane word
   late, and ``crc_error_any`` follows the receivers' verdict by three lane
   words. Neither moves the release point, the slots, the mask or the launch.
#. The spy's source switches keep lock, sync and the release point. The lane
   side keeps its own event count for its buffers and the event builder,
   compares and reports the frames' numbers, and switches the reported number
   at the first event whose window opens after the jump. Cut frames and played
   frames are not counted as errors.
#. After the third window a lane without an offset takes the offset of its
   next present frame, and a lane without lock reports 63.


Verification
------------

Run the unit testbench from the repository root:

.. code-block:: sh

   python3 tb/lane/run_lane_tests.py            # every scenario and case
   python3 tb/lane/run_lane_tests.py basic      # one scenario
   python3 tb/lane/run_lane_tests.py --quick    # one clock phase per scenario
   python3 tb/lane/plant_bugs.py                # each check against a planted bug
   python3 tb/lane/run_setting_test.py          # settings filter alone
   python3 tb/lane/run_release_write.py         # LANE_ENABLE written around a release point

The runner builds ``tb/lane/tb_lane_side.sv`` with Verilator into
``build/lane/``, or into the folder named by ``LANE_TB_BUILD``, writes the
scenario stimuli there with ``tb/lane/lane_cases.py``, and plays each
``lanes.hex`` directly on ``rx_word`` after the testbench's receive latency.
It sets ``io_latency`` to the sum of its receive and transmit latencies unless
a run names another value. The expected verdicts of every event (presence,
goodness, seed-view towers, lock and unlock words, CRC errors, offsets) come
from the bit-exact model (``model/trigger_model``) decoding the same bits. The
testbench stands in for the event builder: for every live mask it writes a
result whose jets carry a running write number, so a stale result cannot pass
for a fresh one. All eight records are filled, each with its own rank in
several fields and an energy-weighted time that changes with the write
number and the rank, so ranks 6 and 7 on lane 3 and every time bit are
checked. It models the ``DELAYF`` taps, inverting a lane's bits when
the tap lies outside the lane's eye. The last line of the runner reads
``N passed, N failed``, and a run that crashes, times out or prints no result
counts as failed.

Every run has twelve checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - ``phase``
     - ``event_phase`` does not count modulo 45, the mask is not in phase 0,
       or two mask cycles are not 45 cycles apart
   * - ``slots``
     - Slot ``k`` is not presented ``SLOT_LEAD[k]`` cycles before the mask
   * - ``towers``
     - A slot tower differs from the model's seed view
   * - ``mask``
     - ``lane_good``, ``lane_bad`` or ``event_number`` differs
   * - ``live``
     - An event that must be live is not, or the reverse
   * - ``lock``
     - A lane locks or unlocks in another word than in the model, or a delay
       tap is wrong
   * - ``output``
     - A frame is not exactly 144 words after its capture word, or its marker,
       event number, CRC or input-error bit is wrong
   * - ``stale``
     - A frame carries jets other than the result written for its event
   * - ``margins``
     - A slot or mask read is less than one or the mask more than two
       processing cycles after its write
   * - ``counters``
     - CRC error counts, the slip count or the number of snapshots is wrong,
       or ``crc_error_any`` is not the OR of the receivers' CRC error flags
       three lane words earlier
   * - ``offsets``
     - Measured offsets at ``measure_done`` or two lane words after any
       ``release_strobe``, ``offset_changed`` or the number of measurements is
       wrong
   * - ``release``
     - ``release_strobe`` is not exactly ``RX_PIPE_WORDS + 1`` lane words after
       a capture word on ``rx_word``, or ``release_event_number`` is not the
       event's reported number

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Covers
   * - ``basic``
     - Random skew, five processing clock phases, ``RX_IO_WORDS`` 3 with
       ``TX_IO_WORDS`` 1, results written 24 and 107 cycles after the mask
       cycle, the edges of the result window
   * - ``errors``
     - CRC errors, three in a row that keep the lock, four that drop it, a lane
       silent for seven frames, a corrupted marker and event number
   * - ``late_lanes``
     - The latest lane one word late, another lane one event late
   * - ``full_skew``
     - Lane ends spread over the whole 53-word window
   * - ``disabled``
     - A disabled lane later than every enabled one, a disabled silent lane
   * - ``basic@latency3``, ``basic@latency5``
     - ``io_latency`` 3 and 5 with the I/O latencies at 2 and 2, so every
       frame must start one lane word later or earlier than with 4
   * - ``lane_reset``
     - Lane reset in mid-traffic, inside the frames of every lane, after the
       host restored the offsets, a counter request in the first cycle after
       the reset, same output timing after it, and every relock word against
       the model
   * - ``restart``
     - Three lanes silent for four frames that return inside a frame, two of
       them with a false marker in the returning frame, relock words against
       the model
   * - ``realign``
     - Three source switches with every lane switched in the word of the
       numbering request: to played frames numbered 85 events back, to a
       second pass with the same numbers, and back to the pins, with a played
       CRC error and three CRC errors on one lane just before the first
       switch. Every event must be live with its reported number and no lane
       may unlock
   * - ``realign_spread``
     - The same three switches placed as the spy places them, with lanes at
       offsets 0 and 53: each lane gets its own ``realign_lanes`` request in
       its last word of the slot's event, and ``realign`` comes in word 3 of
       the slot. Every lane must be good in every event through the switches
   * - ``late_lock``
     - A lane silent for seven events after the third window, which unlocks
       and locks again, and a lane that moves by two words, with the offsets
       checked after every event
   * - ``proc_reset``
     - Processing reset in mid-traffic, a result written during the reset
       (ignored) and one in the first cycle after it (sent)
   * - ``no_stale``
     - 4,250 events with the processing side held in reset for 4,118 of them,
       every frame checked
   * - ``measure``
     - Measure command with the output stopped, same release point and offsets
   * - ``offsets``
     - Sync from stored offsets with one wrong offset, flagged in
       ``offset_changed``
   * - ``reference``
     - Sync from stored offsets where the lane that locks first has the
       offset 63, which must not become the reference
   * - ``no_offset``
     - Every stored offset is 63 with ``offsets_valid`` set, so the release
       point is measured
   * - ``scan``
     - Default tap after reset, scan over 32 taps with a different eye per
       lane, then lock, sync and masks
   * - ``case_*``
     - Every case in ``tests/cases/``, checked against the model's verdicts,
       which are cross-checked against each case's bad-lane masks and capture
       lines
   * - ``tb_lane_setting``
     - The settings filter alone at every width the lane side uses, with
       skewed bits and writes four ``clk_eth`` cycles apart (see
       "Settings filter" below)

What was run
~~~~~~~~~~~~

``python3 tb/lane/run_lane_tests.py`` passes all 39 runs (468 checks), among
them the 14 cases of ``tests/cases/``. It writes the scenario stimuli into the
build folder on every run, and they are not committed. The output check of
every run finds each frame exactly 144 lane words after its capture word at
the pins, and in ``basic@latency3`` and ``basic@latency5`` one lane word later
and earlier. The ``restart`` and ``lane_reset`` runs check every relock word
against the model. With the expectations taken from the model's former rule
(a retry one bit after a failed marker) the ``restart`` run fails its
``lock`` check, because lanes 3, 20 and 27 relock 108, 54 and 54 words later
than that rule predicts. With the reset copies and the receive pipeline, the
``lane_reset`` run passes with the model's reset one word before the word of
``rst_lane``. It fails its ``lock`` check when the model is given the reset
one word after it, as before the pipeline (every lane unlocks two words
earlier than predicted, and lane 4 relocks on another frame). Four
runs raise ``crc_error_any`` (``errors``, ``scan``, ``case_crc_errors`` and
``case_lane_disabled``), each time exactly three words after a receiver's CRC
error. The ``release`` check finds every strobe 3 lane words after its capture
word on ``rx_word`` (36 strobes in ``basic``).

In the ``realign`` run every one of its 54 checked events is live and goes out
with its jets and its reported number, no lane unlocks at the three switches,
``crc_error_any`` is never set and the CRC counts hold only the three live
errors of lane 9. The events whose windows hold a switch (17, 31 and 32, and
45) show their cut lanes bad, 32, 22 and 10, and 32 lanes. In the
``late_lock`` run lane 20 reports 16 until the event in which it unlocks, 63
until the event in which it locks again and 16 from the next event, and the
lane that moves by two words reports 29, then 63, then 27. The offset check
after every strobe covers every run that has no later sync (all but
``lane_reset``, ``measure``, ``offsets``, ``reference`` and ``scan``). The
testbench gives every lane's own request in the word of the numbering
request, so switches at a different word on each lane, as the spy gives them,
are run only in the top-level ``spy_playback`` run (:doc:`spy`).

The result window was probed with the ``basic`` stimulus at the processing
clock phases with the smallest and the largest mask margin (700 and 9300 ps).
Writes 23 and 108 cycles after the mask cycle still pass, and writes 22 (at
700 ps) and 109 (at 9300 ps) fail the ``stale`` check. The documented window of
24 to 107 cycles therefore lies one cycle inside what the design tolerates at
each edge.

``python3 tb/lane/plant_bugs.py`` plants 26 bugs, one at a time, in a
copy of ``rtl/lane`` under the build folder and sees the check aimed at each
one fail: a lock after three frames, the CRC left out of the mask, presence
flags cleared for the wrong event, a modulo-44 phase counter, slots one cycle
early, all reads one cycle early (only ``margins`` fails), events live before
the counter started, an inverted slip compare, the offset bus one word off, the
launch one word late, the launch fixed at an ``io_latency`` of 4 (``output``
fails in the latency runs), a lane with offset 63 taken as the reference
(``output`` fails in ``reference``), no measurement when no offset is valid
(``mask`` fails in ``no_offset``), the valid mark never cleared (``stale``
fails after the wrap of the event number), the ring address copies loaded a
cycle late (``towers``), the reference words taken a word early (``mask``),
``crc_error_any`` taken straight from the lanes (``counters`` fails in
``errors``), the release strobe one word late (``release``), and in the
``realign`` run the switch request ignored (``mask``), the reported number
switched one event early (``output``), a cut or a played frame counted as a
CRC error (``counters``) and a cut frame counted against the lock
(``lock``), and in the ``late_lock`` run no offset taken after a late lock or
the offset kept after a lock is lost (``offsets``), and the lowest time bit
of rank 7 dropped at the crossing buffer (``stale``). Each of the 26 bugs is
caught. A malformed line in a case's ``lanes.hex`` stops the runner with a
failure.

Icarus 13 compiles ``rtl/lane`` when ``SLOT_LEAD`` in ``rtl/trigger_pkg.sv`` is
replaced by a function, because Icarus supports no array parameter. With that
change, a four-state run of 400 lane words after reset shows no unknown control
or status output, and the same run fails when the reset of ``event_phase`` is
removed. That run is not part of the runner and was not repeated after the
timing rework.

The unit testbench does not model the serial I/O cells, metastability, clock
drift or a lost clock. The scan is checked with a simple eye model and 32 taps,
not with real ``DELAYF`` cells. The register copies were timed out of context
only, on three seeds, and not yet in the whole design.

Settings filter
~~~~~~~~~~~~~~~

``tb/lane/tb_lane_setting.sv`` tests ``lane_setting`` alone, at the five widths
that the lane side uses (32, 1, 7, 4 and 6 bits). Each width has its own
125 MHz write clock and 120 MHz lane clock, started at random phases, and the
phase between the two clocks passes through every value once in 25 ``clk_eth``
cycles. Random values are written 4 to 40 ``clk_eth`` cycles apart, half of
them exactly 4 cycles apart. Each bit of a written value reaches ``d`` either
with the write or one lane cycle later, chosen at random per bit, so that the
synchronizer outputs show the mixed words that the filter must hold back.
``tb/lane/run_setting_test.py`` builds it with Verilator into the ``setting``
folder of the lane build folder and runs seeds 1, 2 and 3 with 20,000 writes
per width. It then builds two copies of ``lane_setting`` with a planted fault
in the same folder, which must be caught. The last line reads ``N passed, N
failed``, and a run that crashes, times out, exits with the wrong code or
misses the result of a width counts as failed.

.. list-table:: Checks of the settings filter, after every lane edge
   :header-rows: 1

   * - Check
     - Fails when
   * - ``mix``
     - ``q`` holds some bits of the value it showed and some of the next
       written value
   * - ``skip``
     - ``q`` passes over a written value
   * - ``value``
     - ``q`` holds a value that was never written
   * - ``late``
     - ``q`` does not show a written value by the sixth lane edge after the
       write, or never reaches the last written value
   * - ``stimulus``
     - No mixed word reached ``d`` at a width above 1, or ``q`` never changed

Note that ``q`` is not compared only with the last two written values. At
writes four ``clk_eth`` cycles apart it can still show the value before the
previous write, which the rule allows.

.. list-table:: Results of ``run_setting_test.py``
   :header-rows: 1

   * - Run
     - Result
   * - Seeds 1 to 3, ``lane_setting`` as built
     - Pass at every width. Every new value reached ``q`` on the fifth or
       sixth lane edge after its write. About 15,000 of the 20,000 writes per
       seed reached the 32-bit filter as a mixed word, and none got through.
   * - Copy with ``q`` taken straight from the synchronizer
     - Caught, 3,801 ``mix`` faults in 5,000 writes at 32 bits and faults at
       7, 6 and 4 bits. The one-bit filter passes, as it must.
   * - Copy with one more register on ``q``
     - Caught, ``late`` faults at every width, with new values on the sixth
       or seventh lane edge

The filter is tested alone here. Metastability is modelled only as the lane
cycle of skew between bits, and writes closer than four ``clk_eth`` cycles
are not driven.

Writes around a release point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/lane/tb_release_write.sv`` runs the whole lane side on a clean stimulus
of 280 events from ``lane_cases.py`` and writes ``lane_enable`` from a
125 MHz clock. Each trial writes a random value at an offset from the
release point of one event and the boot value (all lanes) at the same
offset two events later. The offset runs over every ``clk_eth`` cycle from
8 cycles before the release point to 12 after it, three trials each, and
``clk_eth`` is shifted by a random fraction of a cycle before every write.
The release point is the lane edge at which the capture word of the event
has passed the receive pipeline.

The synchronizer flops carry a simulation model (``lane_sync_bits``, outside
``SYNTHESIS``). With ``+sync_seed=<n>`` every first flop whose input changed
less than ``+sync_window_ps`` before its edge takes the new value on time or
one edge late, drawn per flop. The runner sets the window to 10 ns, one
processing clock period, so every changed bit draws and the synchronizer
outputs show mixed words for a cycle after most writes.

``tb/lane/run_release_write.py`` writes the stimulus and the model's
verdicts into ``release_write`` under the lane build folder, runs seeds 1,
2 and 3 at their own clock phases, and then runs a planted copy whose
processing side takes ``lane_enable`` straight from its synchronizer, which
must fail ``mix``. Its last line reads ``N passed, N failed``.

.. list-table:: Checks of the release write run, at every live mask
   :header-rows: 1

   * - Check
     - Fails when
   * - ``mix``
     - ``lane_good`` or ``lane_bad`` is not the model's mask for the value in
       use or for a value written since
   * - ``order``
     - An event goes back to an older value, or a written value is taken
       by no mask
   * - ``slots``
     - A slot tower of the event differs from the model's seed view with
       the value its mask shows, so the slots and the mask of one event used
       different values
   * - ``stimulus``
     - No synchronizer flop took a change late at the processing side or at
       the lane side

The run found that the processing side sampled a plain two-flop copy of
``lane_enable`` in the mask cycle. The planted copy is that design of commit
c23ea27, with its two flops in ``lane_sync_bits`` so that they carry the
model. With seed 1 it shows 7 mixed masks, the first at event 106::

   [mix] event 106 (number 0x16a) masks lanes 0x77f7ffff, neither the value in
   use 0xffffffff nor a later one (last 0x77f6bdfe)

The processing side now takes ``lane_enable`` through ``lane_setting`` in
``clk_proc``, which adds two processing cycles before the mask cycle that
samples it. Writes are 32 ns apart at the least (3.2 processing cycles) and
the bits of one write leave their synchronizers at most a cycle apart, so the
rule of "Settings filter" holds in this clock too.

.. list-table:: Results of ``run_release_write.py``
   :header-rows: 1

   * - Run
     - Before the filter
     - With the filter
   * - Seeds 1 to 3
     - ``mix`` fails
     - Pass, 63 trials, 274 masks checked, all 127 written values taken,
       about 1,000 late changes at each side
   * - Planted copy (no filter)
     - ``mix`` fails
     - Caught

The lane-side use of the setting (event sync, the offset checks and the
input-error bit of no-result frames) cannot show a mix on a clean stimulus,
because every lane is good. Only the masks and slots are judged.
