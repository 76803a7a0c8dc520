HyperRAM capture and readout
============================

The capture unit ``capture_unit`` stores whole events from the spy unit in the
8 MB HyperRAM and lets you read them back over the control port. While you
have capture armed, the unit takes each record that the spy unit sends (one
event in 32, 864 bytes every 14.4 us), holds it in one of two buffer slots and
writes it to the memory as two linear bursts of 432 bytes. Records are stored
from address 0 upwards, one every 864 bytes, until the memory holds
8,388,608 / 864 = 9,709 records. The unit then stops, disarms itself and flags
the memory full. When capture is disarmed, you fetch one record at a time into
a data window of 216 words and read it in one UDP request.

The unit runs in ``clk_proc`` except for its window port, which is in
``clk_eth`` and crosses into ``clk_proc`` with a handshake. The sources are in
``rtl/capture/``: ``capture_unit.sv`` (intake, buffer, jobs and registers),
``capture_window.sv`` (the window port crossing), ``hyperram_controller.sv``
(the bus sequencer) and ``capture_pkg.sv`` (constants). The I/O cells are in
``rtl/top/hyperram_io.sv``.


Ports
-----

.. list-table:: ``capture_unit`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``clk_eth``, ``rst_eth``
     - 1
     - in
     -
     - Ethernet clock and its reset
   * - ``proc_in_reset``
     - 1
     - in
     - ``clk_eth``
     - Processing domain in reset, from the reset sequencer
   * - ``window_request``, ``window_write``, ``window_address``,
       ``window_write_data``
     - 1, 1, 12, 32
     - in
     - ``clk_eth``
     - Register window request, as for every unit window
   * - ``window_done``, ``window_read_data``, ``window_status``
     - 1, 32, 3
     - out
     - ``clk_eth``
     - Answer strobe, read data and status
   * - ``clk_proc``, ``rst_proc``
     - 1
     - in
     -
     - Processing clock and its reset
   * - ``capture_enable``
     - 1
     - out
     - ``clk_proc``
     - Armed, memory configured and not full, so the spy unit may select
       events
   * - ``record_valid``, ``record_first``, ``record_data``
     - 1, 1, 32
     - in
     - ``clk_proc``
     - Record stream from the spy unit
   * - ``record_ready``
     - 1
     - out
     - ``clk_proc``
     - High whenever the processing domain is out of reset
   * - ``hram_clock_enable``, ``hram_select``, ``hram_dq_drive``,
       ``hram_rwds_drive``
     - 1 each
     - out
     - ``clk_proc``
     - Clock gate, chip select and output enables for the I/O cells
   * - ``hram_dq_rise``, ``hram_dq_fall``
     - 8 each
     - out
     - ``clk_proc``
     - Bytes for the CK rising and falling edges
   * - ``hram_dq_in_rise``, ``hram_dq_in_fall``
     - 8 each
     - in
     - ``clk_proc``
     - Data sampled on the rising and the falling edge of ``clk_proc``
   * - ``hram_rwds_in_rise``, ``hram_rwds_in_fall``
     - 1 each
     - in
     - ``clk_proc``
     - RWDS sampled with the data
   * - ``hram_delay_load_n``, ``hram_delay_move``
     - 1 each
     - out
     - ``clk_proc``
     - ``LOADN`` and ``MOVE`` of the read ``DELAYF`` cells, registered
   * - ``hram_memory_reset_n``
     - 1
     - out
     - ``clk_proc``
     - Memory reset, pulsed once after configuration

``DEPTH`` (default 9,709 records) sets where the memory counts as full, and
``POWER_UP_CYCLES`` (default 15,000, that is 150 us) the wait before the
memory is configured. Only the testbench changes them. The 16 halfwords above
the last record (0x3FFFF0 to 0x3FFFFF) hold the read training pattern and
never hold record data.


Registers
---------

The window is 0x9000 to 0x9FFF. Its registers and refusal reasons are given
in "Capture window" of :doc:`interface`, and what happens where requests
meet in "Requests that meet" there.


Capture
-------

``record_ready`` is always high, so the spy unit never waits. A record starts
with ``record_first`` and is 216 words long. When it starts, the unit keeps it
if capture is armed, the memory is configured, the record count with the
records in the buffer is below the depth, and a buffer slot is free. A record
that arrives while armed and not full but finds both slots taken is drained
and counted in ``CAPTURE_OVERRUNS``. A record that arrives while disarmed or
after ``capture_enable`` fell is drained without being counted, because the
spy unit may have selected it before it saw the change. A record whose first
word arrives again before its 216th word is dropped, and the new one is
taken in its place.

Each kept record is written at halfword address 432 r (byte address 864 r)
for record r, the first burst of 216 halfwords at 432 r and the second at
432 r + 216. The first byte of each halfword on the bus is bits 31 to 24 of
the record word, so the memory holds the record as a big-endian byte stream.
The record count rises when the second burst ends. When the count reaches the
depth, ``full`` is set and ``armed`` is cleared. ``capture_enable`` falls as
soon as the last record that fits has started, so the spy unit is not invited
to send one more.

Bandwidth
~~~~~~~~~

Every figure below is in ``clk_proc`` cycles of 10 ns, one CK cycle each.

.. list-table:: Bus time of one record
   :header-rows: 1

   * - Step
     - One latency
     - Two latencies
   * - Chip select before the first CK edge
     - 1
     - 1
   * - Command and address, 6 bytes
     - 3
     - 3
   * - Rest of the initial latency (4 clocks, counted from the third command
       clock)
     - 3
     - 7
   * - 432 bytes of data
     - 216
     - 216
   * - Chip select held after the last CK edge
     - 1
     - 1
   * - Chip select high between bursts
     - 5
     - 5
   * - One burst
     - 229
     - 233
   * - One record, two bursts
     - 458
     - 466

At the worst case of 466 cycles (4.66 us) a record takes 32 % of the 14.4 us
between captured events. The bus moves 864 bytes in 4.66 us, 185 MB/s, against
the 60 MB/s that capture needs, a margin of 3.1. Chip select stays low for at
most 228 cycles on a write and 233 cycles on a read (2.33 us), well inside the
4 us limit (tCSM), so the memory can refresh between any two bursts. Two
buffer slots absorb two records arriving back to back. A third record that
arrives within 4.66 us of the second is an overrun.


Readout
-------

Readout needs capture disarmed and the unit idle. You proceed as follows:

#. Write the record number to ``READOUT_RECORD``.
#. Poll ``CAPTURE_STATUS`` until bit 4 is set. A fetch takes two read bursts,
   about 4.7 us. Bit 5 set means the memory returned fewer halfwords than
   asked, and the record is not valid.
#. Read the 216 words of ``READOUT_DATA`` in one request.

Every window access, including a data word, is answered within 20 ``clk_eth``
cycles while the processing domain runs, because no access waits for the
memory bus. The testbench measured 14. Any record number below the depth can
be fetched, also one that was not written since the last clear.

The host side is ``tools/card/capture.py``. It arms, disarms, clears, reads
the status, reads records and splits a record into its 32 lane frames. The
split is in one function, ``split_record``, which takes the record as the
lane frames in lane order, each in wire order, packed from the most
significant bit of word 0. That order is to be checked against the spy
unit's document, which defines it.


Memory controller
-----------------

After the processing reset ends, the controller pulses ``hram_reset_n`` low
for 32 cycles (320 ns, tRP is 200 ns), but only the first time after the FPGA
is configured. A later processing reset leaves the memory alone, because the
records in it must survive. It then waits 150 us (tVCS) and writes
configuration register 0 with 0x8FF7: normal operation, default drive
strength, an initial latency of 4 clocks and variable latency. Four clocks
(40 ns) is the data sheet setting for 100 MHz, because tACC is 40 ns. It then
trains the read delay, as described below, and only then reports the memory
configured.

Every transaction follows the same sequence: chip select, three command
clocks, the latency, the data clocks, one clock of chip select hold, and at
least five cycles with chip select high. During the second latency clock the
controller samples RWDS, which the memory drives high during the command
when a refresh collides and the latency doubles. The first data clock is then
the 7th or the 11th CK rising edge, counting the first command edge as 0.
For a write, the controller takes RWDS from the last latency clock and holds
it low, so no byte is masked. It leaves DQ floating in the latency of a write.

Read data is taken where the RWDS samples show a high level followed by a
low one. The controller does not count cycles for this, so any delay of the
read data in whole half periods of ``clk_proc`` is absorbed. The detector is
opened four cycles after the data clocks start, late enough that the RWDS
level of the command, delayed by up to 10 ns more than in simulation, cannot
be mistaken for data.

Read training
~~~~~~~~~~~~~

The read data and RWDS pass ``DELAYF`` cells whose tap the controller sets
once after each configuration of the memory. The training runs as follows:

#. Write the pattern 0xA55A to the 16 halfwords at 0x3FFFF0 in one wrapped
   burst. The wrap group of CR0 is 16 halfwords, so every training burst
   stays inside it. Every DQ bit and RWDS change from each byte to the next,
   so a sample taken while a byte changes reads neither byte.
#. Load tap 0 (``hram_delay_load_n`` low for one cycle) and read the group
   back once at each of the 128 taps, with a one-cycle ``hram_delay_move``
   pulse between reads. ``DIRECTION`` is tied low, so each pulse adds one
   tap. A tap is good when the read returns exactly 16 halfwords and every
   one equals the pattern.
#. Keep the first longest run of good taps, load tap 0 again and move up to
   the lower middle of the run, one move every four cycles.

The training takes about 49 us, so the memory is reported configured about
200 us after the processing reset ends. Its transactions are not passed to
the capture unit, which sees no ``done``, no read word and no read error from
them. Bits 14 to 8 of ``CAPTURE_STATUS`` show the tap that is set. They
follow the sweep while it runs and keep the trained tap through a processing
reset until the next training.

If no tap is good, the controller sets bit 7 of ``CAPTURE_STATUS``, leaves the
delay at tap 127 and never reports the memory configured. ``capture_enable``
then stays low, so the unit takes no record even while you have capture
armed. Arm and disarm are still accepted, and fetches are still served, but
what they return was read at an untrained tap and may be wrong. A processing
reset repeats the training, which is the way to try again. A training that
fails at a tCKD inside the data-sheet range points at the board, for example
an open DQ line, or at delay figures outside those of the budget.


Interface timing
----------------

``hram_ck`` is made by an ODDRX1F on ``clk_hram``, which is ``clk_proc``
shifted by 90 degrees in PLL_PROC. DQ and RWDS leave through ODDRX1F cells on
``clk_proc``, so each CK edge falls in the middle of its byte. The clock gate
is retimed on the falling edge of ``clk_hram``, which gives the path from
``clk_proc`` 7.5 ns and the path to the clock cell 5 ns. Chip select and the
output enables are registered on ``clk_proc`` with the data. Read data and
RWDS pass a ``DELAYF`` at the trained tap and are sampled by IDDRX1F cells on
both edges of ``clk_proc``. RWDS is not used as a clock, because the bank 0
pins have no DQS delay cells.

Every figure marked assumed below is not from a report of this design. The
memory figures are typical data-sheet values of a 64 Mb, 3.0 V, 100 MHz
HyperRAM and must be checked against the part chosen for the board.

.. list-table:: Figures of the budget
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Input setup and hold at the memory (tIS, tIH)
     - 1.0 ns each
     - Data sheet, assumed
   * - CK to DQ valid (tCKD)
     - 1.0 to 7.0 ns
     - Data sheet, assumed
   * - CK to DQ invalid (tCKDI)
     - 0.5 to 5.2 ns
     - Data sheet, assumed
   * - Chip select setup to CK (tCSS)
     - 3 ns
     - Data sheet, assumed
   * - Chip select high between transactions (tCSHI), read-write recovery
       (tRWR)
     - 10 ns, 40 ns
     - Data sheet, assumed
   * - RWDS valid after chip select (tDSV)
     - 12 ns
     - Data sheet, assumed
   * - Skew between the ODDRX1F outputs of CK and DQ, same bank
     - 0.5 ns
     - Assumed
   * - Clock-to-pad of an ODDRX1F
     - 4.0 ns
     - Assumed
   * - Pad to IDDRX1F, and its setup and hold
     - 1.0 ns, 0.5 ns, 0.5 ns
     - Assumed
   * - Board trace, each way, lengths matched
     - 0.2 ns, 0.1 ns mismatch
     - Assumed
   * - Clock jitter and duty-cycle error
     - 0.2 ns
     - Assumed

Writes
~~~~~~

Each byte is on the pins for 5 ns with a CK edge 2.5 ns after its start. The
setup and the hold at the memory are 2.5 - 0.5 - 0.1 - 0.2 = 1.7 ns each
against 1.0 ns, a margin of 0.7 ns. Chip select falls 12.5 ns before the first
CK edge (tCSS 3 ns), rises 2.5 ns after the last falling CK edge, and stays
high for at least 50 ns, which covers tCSHI and tRWR.

Reads
~~~~~

The memory launches a byte from its CK edge, which reaches the memory
2.5 + 4.0 + 0.2 = 6.7 ns after the ``clk_proc`` edge. The byte returns to the
input cell 0.2 + 1.0 ns later, so without a delay the data at the IDDRX1F is
valid from 7.9 ns + tCKD to 12.9 ns + tCKDI after that edge. The controller
finds the bytes by their RWDS samples, so any sample inside a byte will do.
Each sample needs 0.5 ns of setup and of hold, and 0.2 ns more on each side
for jitter and duty-cycle error.

The samples fall every 5 ns, but the byte at the register lasts only 3.2 ns
at the slow corner and 4.5 ns at the fast corner, so for some tCKD between
the corners no sample lies inside it. A fixed delay cannot cover the whole
range. The 127 taps used before met both corners but left the byte between
two samples for a tCKD from about 3.2 to 6.3 ns. The ``DELAYF`` delays the
byte by up to 127 taps (3.175 ns at the assumed 25 ps tap), which has the
effect of a sample up to 3.175 ns later against the byte, and the training
picks the tap for the memory that is fitted. Sample points from 3.175 to 5 ns
after an edge are never reached. "HyperRAM read" of :doc:`io_budgets`
derives that a run of good taps still exists at every tCKD from 1 to 7 ns
with tCKDI scaled between its corners, and gives the margins at the trained
tap. The worst is 0.03 ns on each side at a tCKD of about 6.4 ns, where the
run is 3 to 4 taps long. ``tools/io_budgets.py`` checks these figures.

In simulation the I/O cells have no pad delay. The capture testbench puts
the 5.4 ns of clock-to-pad, traces and input pad into the HyperRAM model
(``T_PATH_PS``), so its reads follow the launch of the budget and its trained
taps can be compared with the timing. The top-level testbench runs the model
without that path at a tCKD of 4 ns, where every tap is good and the training
sets tap 63.


Resets
------

A processing reset alone disarms capture and clears the record count, the full
flag, the overrun count and the data window. A burst in progress is cut with
chip select high, and the record it held is lost. The cut comes at a word
boundary, after the falling CK edge of the last word on the bus, so the memory
sees no half word. A reset that arrives during the three command clocks is held
off until they are out, because the memory takes a shorter command as an
error. Chip select therefore rises at most five ``clk_proc`` edges (50 ns)
after the reset is asserted. The chip select and output enable registers of
``hyperram_io`` take no processing reset. Only the PLL reset, which stops
``clk_proc``, clears them at once, and they stay clear for the first
``clk_proc`` edge after the clock returns. The memory itself is not
reset, so its contents survive, and after the reset you can still fetch any
record by number if you noted the count before. The controller waits 150 us,
configures the memory again and repeats the read training. From the request of
the reset until the processing domain runs again (``proc_in_reset`` low),
every window access is answered with status 3 and does nothing. The first
access after ``proc_in_reset`` falls is served. Register accesses do not wait
for the memory, so they are also served during the 150 us wait.

In the card an Ethernet reset is followed by a processing reset, because the
reset sequencer holds the lane and processing domains until the crossing
clock has been seen again (:doc:`clocks`). After ``osc125`` stops and
returns, capture is therefore disarmed, the record count and the flags read
0, and the memory is configured and trained again. The records written
before the reset are kept and can be fetched by number. A window access in
flight is dropped. If it had reached the processing domain, it was carried
out, so you must read the status before repeating a command.

No port accepts a transfer while the logic behind it is in reset:
``record_ready`` and ``capture_enable`` are low during the processing reset,
and the window answers status 3.


Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Kind
     - Bound
   * - ``clk_eth``
     - ``clk_proc``
     - ``window.request``
     - Two flops
     - 8.0 ns
   * - ``clk_eth``
     - ``clk_proc``
     - ``window.held_write``, ``held_address``, ``held_write_data``
     - Held while ``request`` is high, copied in ``clk_proc`` every cycle
       and used from the copy after the synchronizer
     - 10 ns (one ``clk_proc`` cycle)
   * - ``clk_proc``
     - ``clk_eth``
     - ``window.acknowledge``
     - Two flops
     - 6.0 ns
   * - ``clk_proc``
     - ``clk_eth``
     - ``window.held_data``, ``held_status``
     - Held while ``acknowledge`` is high, read after its synchronizer
     - 16 ns (two ``clk_eth`` cycles)
   * - ``clk_proc``
     - ``clk_hram``, falling edge
     - ``hyperram_cells.clock_gate``
     - Fixed phase of one PLL
     - 7.5 ns

``proc_in_reset`` comes synchronized to ``clk_eth`` from the reset sequencer.
A request bundle changes only while ``request`` and ``acknowledge`` are both
low, and the answer bundle only before ``acknowledge`` rises.


Verification
------------

``tb/capture/run_tb.py`` builds ``tb_capture`` in Verilator with the I/O
cells, the primitive models and the HyperRAM model of ``sim/hyperram/``, and
runs it eight times. The first two runs use the model's default timing (tCKD
4 ns, no read path), the others set tCKD, tCKDI and the 5.4 ns read path with
plusargs. The model gives every fourth access twice the latency, and it
reports every protocol error it finds. The testbench fails on any such error
except the one cut write word that the processing reset causes, which is
counted and expected.

.. list-table:: Tests
   :header-rows: 1

   * - Test
     - Checks
   * - Capture
     - Six records at one every 14.4 us are counted, fetched through the
       window and compared word for word with what was sent. The last record
       of the memory (9,708) is fetched without a model error.
   * - Refusals
     - Fetch, data read and clear while armed are refused with reason 8.
       Unknown addresses, a read of the command register and a bad command
       are refused.
   * - Overrun
     - Four records back to back give two overruns. The two kept are read
       back intact.
   * - Resets
     - A processing reset in the middle of a write burst. Requests during the
       reset get status 3, the access in the first ``clk_eth`` cycle after
       ``proc_in_reset`` falls is answered with status 0 and a cleared
       status. A reset of ``rst_eth`` alone during an access leaves capture
       armed and running, and every record is read back. The card never
       resets the window side alone, so this shows only that the window
       crossing recovers from a reset of its Ethernet side.
   * - Full stop
     - Built with ``DEPTH`` set to 5. After five records, the count is 5,
       full is set, armed is clear, ``capture_enable`` is low, no sixth
       record was sent and no halfword past the fifth record was written. Arm
       is refused with reason 10, the fetch of record 5 with reason 2, and
       clear returns the count to 0.
   * - Read timing
     - The capture test at a tCKD of 1, 3, 4.5, 6 and 7 ns, with tCKDI scaled
       between 0.5 and 5.2 ns. Every record reads back, and the trained tap
       is within one tap of the middle of the longest run that the model
       timing gives (``expected_tap`` in ``run_tb.py``).
   * - No good tap
     - DQ bit 3 is left open by the model (``+hyperram_open_dq=08``). The
       training sets bit 7 and leaves bit 2 clear, and while armed for three
       record periods no record is sent or counted.
   * - Every run
     - Chip select is never low longer than 4 us (also checked by the
       model), and no window answer takes more than 20 ``clk_eth`` cycles.

``run_tb.py --self-test`` plants eleven faults and expects the run named for
each to fail: swapped bytes in the read path, the refresh flag ignored, full
one record early, readout allowed while armed, overruns not counted, status 0
instead of 3 in reset, accesses ignored until the memory is configured, a
chip-select limit of 2 us given to the testbench, the tap placed at 127 after
training (the fixed delay of the earlier design, caught at 4.5 ns), pattern
mismatches ignored (caught by the open DQ bit, because RWDS alone still
counts 16 halfwords) and the training failure not flagged. ``tests/capture/``
tests the host module against a fake card. The design of commit 5946847,
with its fixed 127 taps, run with the new HyperRAM model and the read path,
passes the capture test at a tCKD of 1, 3, 6 and 7 ns and fails at 4.5 ns
with a short burst and wrong words.

``tb/capture/run_ooc.sh`` synthesizes ``capture_unit`` alone with
``synth_ecp5 -nowidelut`` and places and routes it out of context at 133 MHz.
The figures below are from its run on seed 1 with the read training in the
controller. Before the training the unit took 884 LUT4 and 687 flip-flops
and reached 144.3 MHz on ``clk_proc``.

.. list-table:: ``capture_unit`` alone, seed 1
   :header-rows: 1

   * - Figure
     - Value
   * - LUT4
     - 1,026
   * - TRELLIS_FF
     - 791
   * - DP16KD
     - 1
   * - ``clk_proc`` at 133 MHz
     - 154.1 MHz
   * - ``clk_eth`` at 133 MHz
     - 293.1 MHz

Full-depth runs
---------------

A top-level run to the full depth would need 9,709 x 14.4 us = 139.8 ms of
capture and 9,709 x 61.3 us = 595 ms of readout over RGMII, where 61.3 us is
the time from one fetch to the next in the host log of ``capture_long``. That
run simulated 861 us in 31.8 s, 27.1 us per second, so the whole run would
take about 7.5 hours. The full depth is therefore shown by the unit alone,
and the path through the pins by a top-level run of 1,000 records.

Unit run
~~~~~~~~

``make capture-depth`` runs ``tb_capture`` with ``+test=depth`` at the
default ``DEPTH`` of 9,709 and with the model at its full 8 MB. While
``capture_enable`` is high, a record starts every 1,440 cycles (14.4 us) on a
fixed grid, and each of its words is a function of its record and word
number. When the unit has stopped, three more records are offered, as a spy
unit that selected them late would send them. Every record is then fetched
through the window and compared word for word with what was sent.

The rate and the occupancy are measured from the end of the first record to
the end of the last, which spans 9,708 record periods. MB/s means 10^6 bytes
per second. The run fails on any of the following:

* a count other than 9,709, ``full`` clear, ``armed`` set,
  ``capture_enable`` high after the stop, or more than 9,709 records let in,
* a count change, an overrun or any memory access after the stop,
* a change to the 16 training halfwords above the last record,
* a write rate below 60 MB/s, or chip select low for more than
  60 / 140 = 42.9 % of the cycles, the share of a bus of 140 MB/s usable that
  60 MB/s takes,
* chip select low for more than 4 us (tCSM) on any access,
* any word of any record read back wrong.

The figures below are from run 025, ``make full`` on the release commit
d7cd36a (Verilator 5.046, 439 ms simulated). Run 022 on the release 1.0
commit 957a146 gave the same figures. In run 025 ``make
capture-depth-selftest`` caught 3 of 3 planted faults.

.. list-table:: Capture to the full depth, unit alone
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Records counted, and read back wrong
     - 9,709, 0
     - 9,709, 0
   * - Count change, overruns, memory accesses after the stop
     - 0, 0, 0
     - 0
   * - Chip select low over the capture
     - 4,368,600 of 13,979,520 cycles (31.25 %)
     - 42.9 %
   * - Data written
     - 60.0 MB/s
     - at least 60 MB/s
   * - Data rate while chip select is low
     - 192.0 MB/s
     -
   * - Longest chip select low on a write, on a read
     - 2,280 ns, 2,330 ns
     - 4,000 ns
   * - Accesses with twice the latency
     - 9,742 of 38,966
     -

The measured times agree with the bandwidth table above. A burst holds chip
select low for 224 cycles, or 228 with two latencies, which the model gives
one access in four, so a record takes 450 cycles on average. The longest read
is the 233 cycles of a read with two latencies. The run uses the model's
default timing (tCKD 4 ns, no read path). With the 5.4 ns read path of the
read timing runs, a read holds chip select low for 2,340 ns.

``make capture-depth-selftest`` runs three faulty copies of the run, each of
which must fail with its own message:

.. list-table::
   :header-rows: 1

   * - Fault
     - Must fail with
   * - One bit of halfword 100 of record 4321 flipped in the model after the
       stop (``+corrupt_record=4321``)
     - Record 4321 read back with 1 of 216 words wrong
   * - The runner expects 9,708 records
     - 9,709 records counted, expected 9,708
   * - A chip-select limit of 2,300 ns (``+tcsm_ns=2300``), below the
       measured reads
     - Chip select low for 2,330 ns, limit 2,300 ns

Top-level run
~~~~~~~~~~~~~

``make tb-top-capture-depth`` runs ``capture_depth`` of
``tb/top/run_tb.py --capture-depth``. ``tb/top/gen_depth_case.py`` writes its
case into ``build/tb_top/capture_depth`` with 32,768 random events at the boot
settings. Only the first 600 events are modelled, because the model would
take hours over all of them, so the output frames are compared for those
events alone and the later ones are not checked. The host arms capture over
RGMII at line 24,600, disarms it after 1,001 record periods, and reads
records 0 to 999 through ``READOUT_DATA``.

Event numbers repeat every 4,096 events, so the runner places a record by its
position in the stimulus. Record 0 is matched to the occurrence of its event
number nearest the arm, which must be the first selected event after it, and
record k to the event 32 k later. Every lane of every record must hold
exactly the frame that the testbench sent for that event, and the count
after the disarm must be at least 1,000 with no overrun. Doctored copies of
the passing host log must then fail: a bit flipped in record 700, which lies
after the event numbers have wrapped, records 3 and 4 exchanged, and a count
of 999.

The run passed in run 025, ``make full`` on the release commit d7cd36a,
where it simulated 76.0 ms in 1,205 s (63.1 us per second) after 177 s to
write the case, and its three doctored host logs were caught. Run 022 on the
release 1.0 commit 957a146 gave the same figures in 2,381 s.

.. list-table:: ``capture_depth`` at the top level
   :header-rows: 1

   * - Figure
     - Value
   * - Records counted at the disarm (``CAPTURE_STATUS`` 0x03E93F04)
     - 1,001, no overrun
   * - Records read back and compared on all 32 lanes
     - 1,000 (records 0 to 999, events 480 to 32,448), none wrong
   * - Readout over RGMII
     - 14.65 ms to 75.99 ms, 61.3 us per record
   * - HyperRAM model errors
     - 0
   * - Output events compared exactly, latency
     - 594 of the first 600, 1200.0 ns each
   * - Doctored host logs caught
     - 3 of 3

The lanes go idle after the 32,768th event (14.75 ms), so the readout runs
with no events arriving. The output frames of events 600 and later, and the
bus timing of this run, were not checked.

Not checked: the read timing and the training on a device, the ``DELAYF``
behaviour that the controller assumes (a low ``LOADN`` loads ``DEL_VALUE``,
each ``MOVE`` pulse moves one tap), the I/O cells in a place and route with
the pins, a skew between DQ and RWDS (the model drives both with one
timing), the latency counting of a real memory (the model follows the data
sheet reading given above), and an Icarus run.
