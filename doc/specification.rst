Displaced-jet trigger card specification
========================================

The card receives one time-multiplexed calorimeter event every 450 ns on 32
LVDS lanes, finds up to eight seed towers, cuts a 9x9 five-channel window around
each seed, scores the windows in four network engines, calibrates and ranks
them, and sends all eight jets, each with its energy-weighted time, on four
LVDS lanes. The first output word of every
event leaves the card exactly 120 processing cycles (144 lane word cycles,
1200 ns) after the event's last input word arrived. The device is an LFE5U-85F,
speed grade 7, in the CABGA554 package, with the processing logic closed at
100 MHz.

This page is the reference for the data formats, the processing rules and the
timing. The bit-exact model (``model/``) implements it, and the RTL and the
testbench are checked against the model. The registers and the control protocol
are in :doc:`interface`, the pins in :doc:`pin_plan`, the protocol models in
:doc:`models` and the review findings in :doc:`design_review`.


Event timing
------------

Every rate on the card follows from the 40 MHz crossing clock.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Event period
     - 18 crossings = 450 ns
   * - Processing cycles per event (100 MHz)
     - 45
   * - Lane word cycles per event (120 MHz, 4 bits a word)
     - 54
   * - Bits per lane per event at 480 Mb/s
     - 216, so a lane carries no idle time
   * - Fixed latency
     - 144 lane word cycles = 120 processing cycles = 1200 ns

The latency is measured at the pins. It runs from the start of the lane clock
word in which the last bit of the latest lane's frame is captured to the first
bit (the first sync bit) of the output frames. When a lane's bits are aligned to
the lane clock words, the capture word is the frame's last 4-bit word. Because 120 processing cycles are exactly 144
lane word cycles, the latency is enforced in the lane clock domain. The
processing domain in between has a deadline, not a latency.

Release point
~~~~~~~~~~~~~

The release point of an event is the lane word cycle in which the latest
enabled lane delivers the last word of its frame. It is a setting, not a
per-event measurement, so that a missing or returning lane never moves the
output. The card stores, for every lane, the offset in lane words from that
lane's frame end to the release point (``LANE_OFFSET``, 0 to 53). The offsets
are kept in the Ethernet clock domain, so they survive a reset of the lane and
processing domains and a loss of the crossing clock.

* At event sync, the card takes the first enabled lane to lock as the
  reference. The release point is placed ``LANE_OFFSET[ref]`` words after that
  lane's frame end, and the expected event number is taken from that frame.
* A measure command, accepted only while output is stopped, waits until every
  enabled lane is locked, takes the latest frame end as the release point and
  writes every lane's offset. The host reads the offsets back and restores them
  after every power-up.
* After power-up, if the host has not written the offsets, the card measures by
  itself once every enabled lane is locked, and starts running from that
  measurement.
* After sync, a lane whose measured offset differs from its stored offset is
  flagged in the status (``OFFSET_CHANGED``). The release point does not move.

When a measure command or a sync on stored offsets moves the release point
while the processing phase counter runs, the counter restarts on the new
release point. The events then in flight in the event builder and the engines
are ended as by a processing reset. They write no result and are not counted
in ``SCORE_ERRORS``.

Frame windows
~~~~~~~~~~~~~

Each event period ``n`` has a release point ``R(n)``, and ``R(n) = R(n-1) + 54``.
A lane frame belongs to event period ``n`` when its last word arrives in the
window ``R(n) - 53`` to ``R(n)``, inclusive. The frame must carry the expected
event number ``EVN(n)``, which increments by one (modulo 4096) every period.
Because the frame end is its start plus 53 words, the card knows a frame's
period from the cycle in which it finds the sync marker, long before the towers
arrive.

A lane whose frame ends one word after the release point falls into the next
window, carries the previous event number and is bad for every event. A lane
whose frame is a whole event late carries the previous event number and is bad
for every event. A frame that ends exactly at the release point is on time. The
card therefore absorbs a spread of up to 53 lane words (441.7 ns) between the
earliest and the latest lane's frame end, which is far more than any cable
plant needs. The skew budget stated for the links is 48 lane words (400 ns) of
cable skew, leaving 5 words for drift and delay alignment. A self-measurement
that finds a spread of 54 words or more is refused and flagged
(``LANE_STATUS`` bit 6). The measurement finds such a spread when a lane ends
its frame of the next event before, or in the same word as, the latest lane
ends its frame of the reference event. After a refusal the card has no event
sync and the output lanes send zeros. The lane side measures again from the
next good frame end, as after a timeout, so a spread that shrinks to 53 words
or less is taken without a command. A measure command stays pending until
then. A ``LANE_ENABLE`` write during a measurement ends it, and the next
measurement uses the new lanes only.

The card does not realign a lane that stays locked with good CRCs but carries
the wrong event number, such as a lane that is a whole event late. That lane
is bad for every event, and its per-lane bad-frame counter shows it to the
host.

Processing timeline
~~~~~~~~~~~~~~~~~~~

The processing domain runs a free modulo-45 phase counter. It is started once,
after the processing domain leaves reset, from an event-start pulse that the
lane domain sends through a two-flop synchronizer. Later pulses are only
compared with the counter, and a mismatch is counted (``SYNC_SLIP``) and does
not move the counter. This avoids a one-cycle shift of the event start when the
phase between the two clocks lies in the synchronizer's setup window, which
would make two events claim one multiplier group.

All processing-domain times below are given relative to the mask cycle ``M``,
the processing cycle in which the complete bad-lane mask of an event is
presented. ``M`` lies 2 lane words plus 2 processing cycles after the release
point, so at least one whole processing cycle clear of the crossing
uncertainty.

.. list-table:: Processing timeline of one event
   :header-rows: 1

   * - Cycle
     - Step
   * - M-37, M-33, M-29, M-25, M-20, M-16, M-12, M-8, M-4
     - Tower slots 0 to 8 of all 32 lanes presented to the tower buffer and the
       seed finder, with a per-lane flag for the seed view
   * - M-15 to M
     - Seed list completed (slot 5 holds the last core neighbour column)
   * - M
     - Bad-lane mask presented, window reads may start
   * - M+3 to M+11
     - Window columns 0 to 8 presented to the engines
   * - M+11+85 at the latest
     - Scores from all engines. The window times are divided well before
       this.
   * - +7, so M+103 at the latest
     - Calibration merged, ranks 0 to 7 done, result written to the output
       crossing buffer
   * - R(n)+144 words
     - First output word at the pins

Tower reads and energy sums for the window start only after ``M``, so a tower
on a lane whose CRC fails is never used by the network, even where the lane's
frame carried it before the verdict existed.

Latency budget
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Processing cycles
   * - Release point to CRC verdict and lane mask in the lane domain
     - 2
   * - Mask crossing into the processing domain, with one cycle of phase margin
     - 3
   * - Window cutter: mask applied, first column read, input tables
     - 3
   * - Window columns 0 to 8
     - 8
   * - Network engine, last window column to score
     - 85
   * - Calibration merge and ranking
     - 7
   * - Output crossing buffer, frame launch and serializer
     - 6
   * - Spare
     - 6
   * - Total
     - 120

The engine's 85 cycles are a hard limit. The schedule script fails when the
score of either window is later than that. The calibration merge and ranking
take 7 cycles because ranks 6 and 7 are read in a cycle of their own. The
window time adds no step, because its divider runs beside the engines
("Energy-weighted time" below).

This table is the only statement of the budget. Other documents refer to it.


Frame formats
-------------

Input and output lanes use one frame layout of 216 bits, sent most significant
bit first. Bit 0 of the frame is the first bit on the wire. A lane word carries
four consecutive frame bits, and word ``w`` of a frame holds bits ``4w`` to
``4w+3``, with bit ``4w`` first in time.

.. list-table:: Lane frame
   :header-rows: 1

   * - Frame bits
     - Field
     - Notes
   * - 0 to 7
     - Sync marker
     - ``0xB4`` (``1011 0100``), first bit is the MSB
   * - 8 to 19
     - Event number
     - 12 bits, MSB first, the same on every lane of an event, wraps at 4096
   * - 20 to 199
     - Payload
     - 180 bits, nine tower words on input, status and two jet records on
       output
   * - 200 to 215
     - CRC
     - CRC-16 over frame bits 8 to 199, MSB first

The CRC uses the polynomial ``x^16 + x^12 + x^5 + 1`` (0x1021), an initial value
of 0xFFFF, no reflection and no final inversion. It runs over the 192 bits of
event number and payload in wire order, which is 24 whole bytes, so it equals
the common CRC-16/CCITT-FALSE of those bytes taken MSB first. The 16 CRC bits
go out MSB first.

.. note::

   The input frame format, the sync marker, the CRC and the lane-to-tower map
   are the project's proposal for the upstream cards' format. They are an
   assumption until the customer confirms them.

Tower word and lane map
~~~~~~~~~~~~~~~~~~~~~~~

A tower word is 20 bits: four 4-bit depth energy codes and a 4-bit arrival-time
code.

.. list-table:: Tower word
   :header-rows: 1

   * - Bits
     - Field
   * - 19 to 16
     - Depth 0 energy code
   * - 15 to 12
     - Depth 1 energy code
   * - 11 to 8
     - Depth 2 energy code
   * - 7 to 4
     - Depth 3 energy code
   * - 3 to 0
     - Arrival-time code

Slot ``k`` (0 to 8) of the input payload occupies payload bits ``20k`` to
``20k+19``, that is frame bits ``20+20k`` to ``39+20k``. Lane ``L`` (0 to 31)
carries eta row ``L / 2`` (integer division). An even lane carries phi columns
8 down to 0 and an odd lane phi columns 9 up to 17, so slot ``k`` holds column
``8-k`` on an even lane and ``9+k`` on an odd lane. With this centre-out order,
every core column and both its neighbours have arrived by slot 5, and slots 6
to 8 carry only border columns.

The region is 16 eta rows by 18 phi columns, indexed from 0, with tower index
``eta * 18 + phi``. The core, where seeds may lie, is eta 4 to 11 and phi 4 to
13 (80 towers). A 9x9 window around any core tower stays inside the region.

Output frame and jet record
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four output lanes send one frame each per event, back to back, with the
layout above. The event number is ``EVN(n)`` of the event. Output lane ``j``
carries the jets of rank ``2j`` and ``2j+1``, so lane 3 carries ranks 6 and 7.
The payload is a 4-bit status followed by two 88-bit jet records.

.. list-table:: Output payload
   :header-rows: 1

   * - Payload bits
     - Field
   * - 0
     - Input error: an enabled lane was bad for this event
   * - 1
     - No result: the processing domain delivered no valid result for this
       event, and every jet record is zero
   * - 2
     - Weight bank used by this event (0 when no result)
   * - 3
     - Reserved, 0
   * - 4 to 91
     - Jet record of rank ``2j``
   * - 92 to 179
     - Jet record of rank ``2j+1``

.. list-table:: Jet record, 88 bits, MSB first
   :header-rows: 1

   * - Bits (from the first)
     - Field
   * - 0
     - Valid
   * - 1
     - Error: the seed's 3x3 neighbourhood touches a bad lane
   * - 2 to 5
     - Seed eta, region coordinates (0 to 15)
   * - 6 to 10
     - Seed phi, region coordinates (0 to 17)
   * - 11 to 26
     - Score, 16 bits
   * - 27 to 42
     - Calibrated energy, 16 bits
   * - 43 to 55
     - Window energy, 13 bits
   * - 56 to 61
     - Seed energy, 6 bits
   * - 62 to 69
     - Energy-weighted time ``t_w``, 8 bits (see "Energy-weighted time")
   * - 70 to 87
     - Reserved, 0

A valid jet has valid set and every field filled, the time included. An errored jet has only the error bit set
and every other field zero. A window without a seed gives an all-zero record.


Tower processing
----------------

Views of a tower
~~~~~~~~~~~~~~~~

A lane is enabled by ``LANE_ENABLE``. A disabled lane reads as zero and never
makes an event bad. For an enabled lane and an event ``n``, the card decides:

* The lane is *present* when it is locked and its frame in window ``n`` had the
  sync marker and carried ``EVN(n)``. Presence is known when the frame's event
  number has arrived, before any of its towers.
* The lane is *good* when it is present and its frame's CRC is correct.
* The lane is *bad* when it is enabled and not good.

Every tower has two views, and an eta row marked in ``EDGE_ROWS`` reads as zero
in both:

* The seed view uses the tower as received when its lane is enabled and
  present, and zero otherwise. The seed finder uses it, because seeds are
  chosen before the CRC verdict exists.
* The window view uses the tower as received when its lane is enabled and
  good, and zero otherwise. Windows, energy sums and calibration use it.

The input-error status bit of an event is set when any enabled lane is bad.

Seed rule
~~~~~~~~~

The tower energy ``E`` is the sum of its four depth codes (0 to 60) in the seed
view. A core tower is a seed when ``E >= SEED_THRESHOLD`` and it is a local
maximum over its 3x3 neighbourhood. It must be strictly greater than every
neighbour with a lower tower index and greater than or equal to every
neighbour with a higher tower index, so exactly one of two equal neighbours
can win. Up to eight seeds are kept, in descending ``E``, ties going to the
lower tower index. Seed rank ``r`` (0 to 7) is scored by engine ``r / 2`` as its
window ``r % 2``.

A seed whose 3x3 neighbourhood (its own tower and its eight neighbours)
contains a tower of a bad lane gives an errored jet. It is still scored, but
its result is replaced.

Windows
~~~~~~~

The window of a seed at ``(eta_s, phi_s)`` covers eta ``eta_s-4`` to
``eta_s+4`` (rows 0 to 8) and phi ``phi_s-4`` to ``phi_s+4`` (columns 0 to 8) in
the window view. Each tower gives five input activations, one per channel, from
the input code tables of the active bank: channel ``c`` (0 to 3 for the depths,
4 for time) maps its 4-bit code through ``INPUT_TABLE[c][code]`` to a 5-bit
unsigned value. A tower that reads as zero in the window view gives five zero
activations, not the table's entry for code 0. The tables are where energies
saturate.

The window energy is the sum of the four depth codes over the 81 towers in the
window view (0 to 4860, 13 bits).

Energy-weighted time
~~~~~~~~~~~~~~~~~~~~

The time of a window is taken over the same towers as its window energy, the
81 towers of the window in the window view. A tower of a bad or disabled lane
or of a row in ``EDGE_ROWS`` therefore does not count. For each tower, ``E``
is the sum of its four depth codes (0 to 60) and ``T`` is its 4-bit
arrival-time code as received. The time is::

   t_w = floor((16 * sum(E * T) + floor(sum(E) / 2)) / sum(E))

and 0 when ``sum(E)`` is 0. It is the energy-weighted mean time code in
sixteenths of a code step, rounded half up, from 0 to 240. For example, two
towers with ``E = 21, T = 1`` and ``E = 11, T = 0`` give 16 x 21 / 32 = 10.5,
which is sent as 11. Towers without energy never count, whatever their time
code.

.. list-table:: Widths of the time
   :header-rows: 1

   * - Quantity
     - Largest value
     - Bits
   * - ``sum(E)``
     - 81 x 60 = 4,860
     - 13
   * - ``sum(E * T)``
     - 4,860 x 15 = 72,900
     - 17
   * - Dividend ``16 * sum(E * T) + floor(sum(E) / 2)``
     - 16 x 72,900 + 2,430 = 1,168,830
     - 21
   * - Quotient ``t_w``
     - 240
     - 8

These bounds hold for any window. A seed must be greater than its four
neighbours with a lower tower index, so the window of a seed reaches at most
4,856 and 72,840 (four of its towers at 59), which still gives 240. A seed
tower has at least the energy 1 and is in the window view whenever its jet is
valid, so ``sum(E)`` is never 0 for a valid jet.

The two sums are formed from the same masked column reads as the window
energy. One pipelined divider takes the windows one a cycle after the window
pick and runs beside the engines, so the time costs no latency. The time goes
out only in the record of a valid jet. An errored jet and a window without a
seed keep their all-zero records.

.. note::

   The definition of the energy-weighted time is the project's own. Like the
   input frame format, it is an assumption until the customer confirms it.


Network
-------

The network follows the shape of the model chosen in "FPGA Implementation of a
CNN-based Topological Trigger for HL-LHC" (sections "Network Architecture" and
"Hardware Aware Model Optimisation"): two convolutional layers with ReLU, dense
layers with ReLU, and one output neuron with a sigmoid. It is sized to 902
multiply-accumulates per window.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Weights
     - MACs
   * - conv1
     - 3x3 kernel, stride 3, 5 channels to 1, 9x9 to 3x3
     - 45
     - 405
   * - conv2
     - 3x3 kernel, stride 1, zero padding, 1 channel to 1, 3x3 to 3x3
     - 9
     - 81
   * - dense1
     - 9 to 24
     - 216
     - 216
   * - dense2
     - 24 to 8
     - 192
     - 192
   * - output
     - 8 to 1, then the sigmoid table
     - 8
     - 8
   * - Total
     -
     - 470
     - 902

Arithmetic
~~~~~~~~~~

All arithmetic is on integers, and every layer is computed exactly as below.
The order of the additions does not matter, because no sum can overflow its
accumulator.

* Weights are 8-bit signed integers ``w`` (value ``w / 64``, two integer bits).
* Activations, including the inputs, are 5-bit unsigned integers ``a``
  (0 to 31).
* Each output neuron forms ``acc = bias + sum(w * a)``, with a 16-bit signed
  bias per neuron in the units of the products. The accumulator is 20 bits
  signed. The largest sum, conv1 with 45 products of at most 128 x 31 plus the
  largest bias, is 211,328, below 2^19.
* A hidden layer with shift ``s`` (0 to 15, one per layer) gives
  ``y = clamp((acc + r) >> s, 0, 31)`` where ``r = 2^(s-1)`` for ``s > 0`` and 0
  for ``s = 0``, and ``>>`` is an arithmetic shift (floor). This is rounding
  half up, ReLU and saturation in one step.
* The output neuron gives ``z = clamp((acc + r) >> s, -256, 255)`` and the
  score is ``SIGMOID[z + 256]``, a 16-bit unsigned value.

conv1 output ``(i, j)`` (0 to 2) is
``bias1 + sum over c, u, v of W1[c][u][v] * x[c][3i+u][3j+v]``, with ``u, v`` in 0
to 2 and ``x[c][row][column]`` the window activations. conv2 output ``(i, j)`` is
``bias2 + sum over u, v of W2[u][v] * y1[i+u-1][j+v-1]``, where ``y1`` outside 0
to 2 is zero. The conv2 outputs are flattened in row order (``3i + j``) into
the nine inputs of dense1. dense1 neuron ``n`` is
``bias[n] + sum over k of WD1[n][k] * y2[k]``, and dense2 and the output neuron
follow the same form.

Both windows of an engine use the same weights at the same time. Each
MULT18X18D multiplies one signed weight by two activations packed 13 bits
apart in its unsigned 18-bit A port (``a0 + a1 * 8192``). The low product
``w * a0`` lies in -3968 to 3937 and fits 13 bits signed, so both products are
separated exactly after the multiplier.

Weights file
~~~~~~~~~~~~

The physics group supplies the weights as one binary file of 1924 bytes.
Multi-byte fields are little-endian. The file generated by
``tools/gen_weights.py`` is synthetic (random values scaled to keep the
activations in range) and is not trained on physics data.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 4
     - Magic ``DJW1``
   * - 4
     - 2
     - Format version, 1
   * - 6
     - 2
     - Flags, bit 0 set for a synthetic file
   * - 8
     - 4
     - Length of the file without the final CRC, 1920
   * - 12
     - 80
     - ``INPUT_TABLE[c][code]``, channel-major, one byte each (0 to 31)
   * - 92
     - 45
     - conv1 weights ``W1[c][u][v]``, signed bytes, index ``c*9 + u*3 + v``
   * - 137
     - 9
     - conv2 weights ``W2[u][v]``, index ``u*3 + v``
   * - 146
     - 216
     - dense1 weights ``WD1[n][k]``, index ``n*9 + k``
   * - 362
     - 192
     - dense2 weights ``WD2[n][k]``, index ``n*24 + k``
   * - 554
     - 8
     - Output weights ``WO[k]``
   * - 562
     - 70
     - Biases, signed 16-bit: conv1 (1), conv2 (1), dense1 (24), dense2 (8),
       output (1)
   * - 632
     - 5
     - Shifts: conv1, conv2, dense1, dense2, output (0 to 15)
   * - 637
     - 3
     - Zero
   * - 640
     - 1024
     - ``SIGMOID[i]``, 512 unsigned 16-bit entries
   * - 1664
     - 256
     - ``GAIN[eta_bin][energy_bin]``, 8 x 16 unsigned 16-bit entries
   * - 1920
     - 4
     - CRC-32 (IEEE 802.3, as ``zlib.crc32``) of bytes 0 to 1919

The host tool converts the file into the memory images of every engine, the
constants, the sigmoid table and the calibration table, and writes them into
the idle bank over the control port. The card never parses the file.


Calibration and ranking
-----------------------

Calibration
~~~~~~~~~~~

The gain of a window is ``GAIN[eta_s - 4][min(E_w >> 6, 15)]``, where ``E_w`` is the
window energy. The calibrated energy is ``min((E_w * gain) >> 12, 65535)``, so a
gain of 4096 is unity.

Ranking
~~~~~~~

The eight windows are ranked on the key, most significant first:

#. valid (a seed whose neighbourhood has no bad lane),
#. error (a seed whose neighbourhood touches a bad lane),
#. score, for a valid jet,
#. calibrated energy, for a valid jet,
#. lower seed tower index, for a valid or errored jet.

A window without a seed therefore never displaces a real jet, and an errored
jet never displaces a valid one. The key is never equal for two seeds, so the
order is fixed in every event. All eight windows go out, as ranks 0 to 7 in
this order.


Lane alignment
--------------

Frame alignment has no idle characters to lock on. After its delay is set, a
lane hunts for the sync marker at every bit position. When it finds one, it
takes the frame from there and checks its CRC, then expects the next frame's
marker 216 bits later. A lane is locked after four consecutive frames from one
candidate position with the sync marker and a good CRC. Frames seen while a lane
acquires lock are never used, and its towers are used from the fifth frame on.

The hunt never goes back in the bit stream. It takes the first marker whose
last bit lies in the resume word or later, where words are the lane clock
words of 4 bits:

* At the start, and after a lane reset, the resume word is the first word
  received after the reset.
* When the marker of a candidate's next frame is missing, the resume word is
  the word after the one that holds the missing marker's last bit.
* When a candidate's frame has a bad CRC, or a locked lane drops its lock, the
  resume word is the second word after the frame's last word, because the CRC
  is judged in the word after the frame.

A false marker in the frame data therefore costs the frames that pass before
its failure is seen, and the lane locks on the first true marker after that.
Lock remains a function of the bits and their word boundaries alone, so a lane
that stops and restarts anywhere, inside a frame or on a boundary, locks in a
frame that the model predicts exactly.

Lock is taken at the start of each frame. A locked lane that sees four
consecutive frames without the sync marker or with a bad CRC drops its lock
after the fourth, reads as zero and hunts again. The fourth bad frame still
counts as present when it has the marker and the right event number.

The self-measured release point is taken when the last enabled lane locks. The
frame ends of all lanes are compared at one event number.


Output crossing buffer
----------------------

Every result is written into the output crossing buffer together with its
event number and a valid mark. The lane side reads the entry at the event's
launch time and clears its valid mark, whether or not the event number
matched. It sends the jets only when the mark is set and the stored event
number equals the event being launched. Otherwise it sends a frame with the
no-result bit set and all jet records zero, and counts it
(``NO_RESULT_COUNT``) once a frame with a result has been sent since the lane
reset. Without the valid mark, a processing reset held for
4096 events (1.84 ms) would let an old result match the wrapped event number
and go out as valid.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - clk40
     - 40 MHz
     - LVDS pair on the bank 7 PLL input (ULC_GPLL0)
     - PLL reference, clock-loss monitor
   * - eclk
     - 240 MHz
     - PLL_LANE (VCO 480 MHz) through ECLKSYNCB
     - IDDRX2F and ODDRX2F
   * - lane
     - 120 MHz
     - CLKDIVF of eclk on each side
     - Receive and transmit lanes, spy
   * - proc
     - 100 MHz
     - PLL_PROC from clk40, phase detector at 20 MHz, VCO 800 MHz
     - Processing, HyperRAM
   * - eth
     - 125 MHz
     - PLL_ETH from the local oscillator, VCO 625 MHz
     - Ethernet transmit, control, flash
   * - eth_rx
     - 125 MHz
     - PHY receive clock pin
     - RGMII receive

The clock and reset plan, the crossings and the edge clock bridge are described
in :doc:`clocks`.


Weight banks
------------

The weights, the constants, the sigmoid table, the input code tables and the
calibration gains have two banks. One bank is active and the other is idle.
The host writes a new image into the idle bank over the control port, asks the
card to verify it and then to swap. The swap takes effect at the next event
boundary, which is the first tower slot of an event, so that every table an
event uses comes from one bank.

.. list-table:: Idle bank states
   :header-rows: 1

   * - State
     - Meaning
     - Left by
   * - Empty
     - No image since power-up
     - A write or a load restart (to loading)
   * - Loading
     - Written, not yet verified
     - A verify whose CRC matches (to verified), a write or a load restart
       (stays)
   * - Verified
     - The card's CRC over what it actually wrote matched the host's
     - A swap (to pending), a write, a load restart or a verify whose CRC
       differs (to loading)
   * - Pending
     - Swap accepted, waiting for the next event boundary
     - The Ethernet side seeing the bank in use (it becomes active, and the old
       active bank becomes the draining idle bank)
   * - Draining
     - Former active bank, still read by events in flight
     - The Ethernet side seeing the bank no longer in use (to verified, or to
       empty for the image built into the bitstream)

The card's CRC runs over every word written since the last load restart,
which clears it, so a load that was interrupted or corrected is repeated
from a restart. A swap is accepted only in the verified state. Writes,
verifies, restarts and swaps are refused while the idle bank is pending or
draining. The bank select, the active bank, the idle bank's state and the CRC
survive a reset of the Ethernet domain, so a half-written bank never becomes
active. The Ethernet domain holds
the only bank select. It reaches the processing domain through a two-flop
synchronizer that the processing reset does not clear, and every event takes
the synchronized select as its bank at its boundary. The processing domain
returns one in-use flag per bank, set while the select names the bank or an
event in flight carries it, from the event boundary until the event's result
is written. Every event carries its bank through the event builder, the
engines and the calibration, and the output frame reports it. At power-up
bank 0 is active with the image built into the bitstream, and bank 1 is empty.
The complete rules, and the counterexamples that shaped them, are in
:doc:`models`.


Spy, playback and capture
-------------------------

Every receive lane has a spy memory of one EBR, used as 1024 half-words of 18
bits. It holds 510 groups of nine lane words, which is 4590 lane words or 85
event periods. Every lane stops recording after its own frame end, so each
memory holds the lane's last 85 frames whole. The spy records continuously
and freezes on command or on a CRC error, and the host reads it over the
control port. In playback the receive path reads the frames from the spy
memories instead of the pins, at full rate, so that the 85 recorded events
run through the card again. Every lane switches to the memory and back at
its own frame end, and the lane side keeps lock, event sync and the release
point across the switch, so every played event is scored with the fixed
latency (:doc:`spy`).

The HyperRAM is a 64 Mb, 3.0 V part on a 100 MHz DDR bus, 200 MB/s raw and
about 140 MB/s after command and latency overhead. One event in 32 is captured:
864 bytes every 14.4 us, which is 60 MB/s. A record is written as two bursts of
432 bytes, because a burst of 432 bytes lasts 2.16 us plus about 0.2 us of
command and latency cycles, which is inside the device's chip-select limit of
4 us. The memory holds 8,388,608 / 864 = 9,709 whole records, and capture stops
when it is full. The host reads the records over the control port, and
readout is refused while capture is armed, because both would share the bus.


Flash and fallback image
------------------------

The SPI flash holds two images, assembled with ``ecpmulti``. The fallback image
at address 0 runs Ethernet, the control port and the flash updater only. The
primary image is the full trigger image. An update rewrites only the primary
slot. When the primary image fails to load, the device stays in the fallback
image, and the host can rewrite the primary slot from there. That fallback
depends on the configuration engine and is checked only on a card
(:doc:`flash`). The control port
can reload the device through the PROGRAMN drive output.


Clock loss and recovery
-----------------------

The Ethernet domain runs from the local 125 MHz oscillator, so Ethernet stays
up when the crossing clock is lost. It watches clk40 through a toggle
synchronizer, and when no edge has arrived for 32 ``clk_eth`` cycles
(256 ns) it holds the lane and
processing domains in reset and sets the sticky ``CLOCK_LOST`` flag. When the
clock returns and the PLLs lock, the dividers are released at their fixed
phase, then the lane domain and then the processing domain leave reset. The
lanes realign, event sync is taken again from the frames using the stored
per-lane offsets, and running resumes with the same weights and the same
latency, without a reload.
The time until the first exact event after a clock return, an Ethernet reset,
a lane reset and a processing reset is bounded in "Recovery" of :doc:`clocks`.


Resources against the customer's estimates
------------------------------------------

Two of the customer's resource figures cannot meet the rates. The design keeps
the rates and the latency, which are external requirements, and uses the
larger figures below.

.. list-table::
   :header-rows: 1

   * - Resource
     - Customer's estimate
     - Used
     - Arithmetic
   * - Tower buffer EBRs
     - 36
     - 72
     - Eight windows each read one 9-tower column per cycle, which is 72
       towers per cycle. A 20-bit tower fills one 36-bit read port, and two do
       not fit, so 72 read ports are needed. With 36 EBRs each column takes two
       cycles, and the last window column arrives 9 cycles later, more than
       the spare cycles of "Latency budget".
   * - Engine multipliers
     - 88 (22 per engine)
     - 96 (24 per engine)
     - 902 multiply-accumulates per window at two a cycle per multiplier load
       41 of 45 cycles with 22 multipliers, and the best modulo schedule with a
       six-cycle layer turnaround puts the score at 89 cycles, over the budget
       of 85. With 24 multipliers, 38 of 45 cycles are loaded.
   * - EBRs in total
     - 116
     - 147 of 208
     - The tower buffer (72), the engine weights (24), the sigmoid tables and
       constants (8), calibration (1), spy (32) and its record buffer (2),
       capture (1), Ethernet (6) and the flash page buffer (1), counted in
       the netlist of run 006

The LUT figures of the customer's table are estimates. The design is neither
padded nor cut to meet them, and the run records compare the synthesized
counts with them.
