Top-level testbench
===================

The top-level testbench drives the serial bits of a test case into the pins of
``trigger_top``, samples the four output lanes bit by bit and compares every
output frame with the frames that the bit-exact model wrote into the case's
``expected.txt``. It measures the latency of every event at the pins. It runs
in Verilator. A short run of the first events also runs in Icarus, to find
unknown values on the control outputs.

.. list-table:: Files in ``tb/top``
   :header-rows: 1

   * - File
     - Contents
   * - ``tb_top.sv``
     - Testbench top: the card, the clocks, the lane driver, the control file,
       the unknown-value check and the summary
   * - ``tb_top_pkg.sv``
     - Bit timing, frame CRC and the names of the output frame fields
   * - ``frame_checker.sv``
     - Output sampler, frame tracker, frame comparison and latency
   * - ``tb_hooks.sv``
     - White-box hooks: settings, weight bank load, domain resets, register
       reads, offset restore and the processing clock phase
   * - ``rgmii_host.sv``
     - Control host on the RGMII pins: drives request frames from a script,
       records every transmitted frame, stops ``osc125``, and resets the
       receive domain or stops ``eth_rxc``
   * - ``tb_fallback.sv``
     - Testbench top of the fallback image: its clocks, the device models,
       the host, the idle pin checks and the summary
   * - ``fallback_scripts.py``
     - Host scripts and checks of the fallback image runs
   * - ``host_script.py``
     - Writes the host scripts with the packet code of ``tools/cardctl.py``
       and ``tb/ethernet/packets.py``, and checks the recorded replies
   * - ``unit_scripts.py``
     - Host scripts and checks of the capture, flash and spy runs, with the
       register addresses of ``tools/card/capture.py``, ``flash.py`` and
       ``spy.py``
   * - ``run_tb.py``
     - Runner: builds the testbench once, runs the cases and prints the results
   * - ``gen_run_case.py``
     - Writes the generated cases ``long_run``, ``bank_one``, ``bank_load``,
       ``bank_load_long``, ``lane_restore``, ``capture_late_lane``,
       ``relock_skew``, ``measure_move_*``, ``spread_54`` and
       ``spread_enable`` into ``build/tb_top/generated``,
       with ``--release`` the release cases into ``build/tb_top/release``, or
       with ``--wrap`` the case ``wrap_run`` into ``build/tb_top/wrap``
   * - ``elaborate.tcl``
     - Yosys script that writes the elaborated design for the Icarus run

The testbench decides what is right from the case files alone. It reaches
inside the card only through the hooks listed below, to apply settings and
disturbances and to read status for the log. The runs with a host talk to the
card through its RGMII pins in the host tool's packet format.


Stimulus timing
---------------

Every time in the testbench is a whole number of picoseconds derived from the
clk40 edges, so nothing drifts over a long run. The clk40 period is 25,000 ps
and a lane bit lasts ``b`` = 25,000/12 ps. Line ``w`` of ``lanes.hex`` starts at
``T(w)``, and every third line starts at a rising edge of clk40. clk40 runs from
time zero with its rising edges at 12.5 ns plus whole periods.

Bit ``i`` (0 to 3, the MSB of the hexadecimal digit first) of line ``w`` is
centred on ``T(w) + i*b`` and driven from ``T(w) + (i - 0.5)*b`` to
``T(w) + (i + 0.5)*b``. Each transition is rounded to a whole picosecond from
the rising clk40 edge at or before it. The card's deserializer samples at the
bit centres, which are the edges of its 240 MHz clock.

The stimulus starts once the card runs. The hooks first load a weight bank if
the case needs one, then read ``CARD_STATUS`` every microsecond until the
sequencer is running and both the lane and the processing domain answer. Line
0 is the first rising clk40 edge at least 100 ns later, or later still if you
give ``+stimulus_start_ps``. In the runs below the card ran between 4.2 us and
16.8 us after time zero, depending on how many divider release attempts the
random divider start needed and on the bank load. Until line 0 the lanes are
held at zero.

Each run has a fixed simulator seed of its own, derived from the run's name,
and ``+ecp5_random_anchor``. The seed picks the start edge of both dividers at
every release and the phase on which PLL_PROC locks, so the runs cover both
processing clock phases and one or two release attempts (up to 15 before the
release flipped only the failed side), and every run repeats exactly.

.. list-table:: Clocks and idle inputs
   :header-rows: 1

   * - Port
     - Drive
   * - ``clk40``
     - 25,000 ps period, rising edges at ``T(3k)``
   * - ``lane_rx[31:0]``
     - Bits of ``lanes.hex``, zero before line 0, after the file ends and while
       clk40 is stopped
   * - ``osc125``, ``eth_rxc``
     - 8,000 ps period, free running. ``+tb_osc125_ps`` and ``+tb_eth_rxc_ps``
       set other periods. The host script can hold ``osc125`` or ``eth_rxc``
       low.
   * - ``eth_rxd``, ``eth_rx_ctl``
     - Zero (idle PHY), or the frames of the host script
   * - ``geo_addr``
     - Zero
   * - ``eth_mdio``, ``flash_wp_n``, ``flash_hold_n``
     - Pull-up
   * - ``hram_ck``, ``hram_cs_n``, ``hram_rwds``, ``hram_dq``,
       ``hram_reset_n``
     - ``hyperram_model`` (``sim/hyperram``), with a pull-down on RWDS and
       none on DQ, because the model takes a pulled-low DQ for driven data
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - ``spi_flash_model`` (``sim/flash``), with a pull-up on MISO

The flash clock leaves the FPGA on the dedicated ``CCLK`` pin through
``USRMCLK``, which is not a port of ``trigger_top``. The primitive model
``sim/ecp5/USRMCLK.v`` drives a net ``CCLK`` from ``USRMCLKI`` for this
purpose, and the testbench connects ``dut.flash_cells.flash_clock.CCLK`` to
the model's ``sck``.

An output bit occupies ``T(w) + i*b`` to ``T(w) + (i + 1)*b`` and is sampled at
``T(w) + (i + 0.5)*b``, half a bit away from the card's clock edges.


What is checked
---------------

For every line of ``expected.txt`` whose frames are not ``x``, the checker
waits until one frame period after the event's expected output frame has ended.
It then checks the four output lanes.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Frame content
     - The 216 bits that start exactly 144 lane words after the start of the
       capture line equal the expected frame. The first differing bit is
       reported with its lane, event, bit number and field (sync, event
       number, status bit, jet rank and jet field, CRC), with the number of
       differing bits in the event.
   * - Latency
     - The frame that carries the event's number is searched for within one
       frame period either side of its expected place, first with a good CRC
       and then with the sync marker and event number alone. The time from the
       start of the capture line to the start of its first bit must be exactly
       1,200,000 ps on every lane. Every event's latency is printed, and the
       summary gives the minimum and maximum over the run.
   * - Back-to-back frames
     - Once a lane's tracker has found a frame with the sync marker and a good
       CRC, a good frame must start every 216 bits. A break inside the frame of
       a compared event is an error. Breaks elsewhere are counted and printed.
       The summary gives the frames seen and the breaks on each lane.
   * - Silent lanes
     - An expected frame of all zeros means that the lane sends zeros there.
       It is compared like any other frame, and no latency is measured for it.
   * - Whole frames
     - With ``+tb_whole_frames``, every one on an output lane must lie in a
       frame of 216 bits that starts with the sync marker and has a good CRC.
       A frame cut short and a bit set between frames are errors, and the
       summary gives the frames that were not whole on each lane.
   * - Unknown values
     - From the first bit of the first compared event's output frame, an
       ``X`` or ``Z`` on ``lane_tx``, ``led``, ``eth_txd``, ``eth_tx_ctl``,
       ``hram_cs_n`` or ``flash_cs_n`` is an error. Verilator has two states,
       so only the Icarus run can fail this check.
   * - Device models
     - Every protocol violation that ``hyperram_model`` or ``spi_flash_model``
       reports is an error, unless the run allows that many
       (``+tb_hyperram_errors_allowed``, ``+tb_flash_errors_allowed``)
   * - Case files
     - A missing ``lanes.hex`` or ``expected.txt``, a line that does not parse,
       an ``expected.txt`` without a compared event, and a ``lanes.hex`` that
       ends at or before the capture line of the last event each fail the run.

A run passes when it compared at least one event exactly and found no error.
The simulation ends with a line ``TB_RESULT case=... events=... compared=...
mismatched_events=... latency_min_ps=... latency_max_ps=... errors=...
result=PASS`` that the runner reads. A run without that line, with a non-zero
exit status or past its time limit fails.

Cases of the window time and the eight ranks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full run (``make tb-top-full``) takes every case folder, so it also runs
the three cases below, and all three are in the CI set (``--ci``). Their expected
frames hold the time field of every valid jet and all eight ranks, and the
frame check compares them like any other bits. The times of ten windows of
``jet_time`` are worked by hand in :doc:`model`, so a mismatch there points at
the RTL and not at the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Events, compared from 6
     - Seeds per compared event
     - What the frames show
   * - ``jet_time``
     - 16
     - 1, 1, 1, 1, 1, 1, 1, 2, 1, 1
     - The time of a window with one time code (144), two towers (85), the
       rounding midpoint (11), the largest sums (240), and windows crossed by
       edge rows, a CRC-failed lane and a lane one word late, whose towers
       must not count in the time or the window energy. The jets stay valid,
       and the two bad lanes set the input-error bit
   * - ``jet_ranks``
     - 18
     - 0, 1, 6, 7, 8, 8, 7, 8, 8, 6, 7, 8
     - ``lane_tx[3]`` with two zero records, rank 6 alone, both ranks, an
       errored jet at rank 7, at rank 6, and at both
   * - ``jet_time_errored``
     - 14
     - 2, 3, 6, 8, 2, 8, 4, 8
     - Errored jets whose windows have a time sum above zero, each beside a
       valid jet, at ranks 1 to 7 in events sent back to back, so that both
       pending slots of the ranking carry them. The errored records must go
       out with a zero time, and the valid jet's time leaves out the towers of
       the CRC-failed lane

On the working tree ``make tb-top`` passes with ``jet_time_errored`` (70
passed, 0 failed, 34 of 34 broken runs and host logs caught, 3 min 19 s), and
the new case and its ``@phase3000`` run compare 8 events exactly at 1200 ns.
``jet_time`` and ``jet_ranks`` pass unchanged. The new case was seen to fail
on two faults planted in a copy of the RTL and run with ``--phases none``.

.. list-table:: Cases on a planted fault, mismatched of compared events
   :header-rows: 1

   * - Fault
     - ``jet_time_errored``
     - ``jet_time``
     - ``jet_ranks``
   * - Placement sends the stored time whatever its flag
     - 8 of 8
     - 1 of 10
     - 3 of 12
   * - The divider takes the other pending slot
     - 8 of 8
     - 10 of 10
     - 11 of 12

Resets and clock loss
~~~~~~~~~~~~~~~~~~~~~

The model has no way yet to express a reset or a stopped clock, so the frames
of the events that such a disturbance reaches are not predicted. The runner
therefore gives the checker a window of capture lines, and the events inside
it are checked in a relaxed way. Every event outside the window is compared
exactly, so the latency after the recovery is checked against the same
1,200 ns as before it. A window in which no event differs from its expected
frames is an error, because the disturbance then did not act.

.. list-table::
   :header-rows: 1

   * - Mode
     - An event inside the window passes when
   * - ``no_result``
     - Every lane carries either its expected frame or the no-result frame of
       the event, at the exact latency and all four lanes alike. The no-result
       frame has the event number, the expected input-error bit, the no-result
       bit, bank 0, zero jet records and a good CRC. After the first expected
       frame that follows a no-result frame, a later no-result frame is an
       error, so results never go back to missing, and jets of another event
       never pass.
   * - ``recovery``
     - Every lane either carries no good frame, or carries a good frame with
       the event's number at the exact latency.
   * - ``relock``
     - Every lane carries no good frame, a no-result frame of the event with
       either input-error bit, or its expected frame. A frame with a result
       must therefore be exact, with every lane good.
   * - ``moved``
     - Always. The frames after a move of the release point are judged by
       the run's own check.

The window opens at the capture line of the first event whose output frame
begins no earlier than one frame before the disturbance. Where it closes is
set in the runner for each kind of run.

.. list-table::
   :header-rows: 1

   * - Runs
     - Disturbance
     - Exact again from the capture line
   * - ``proc_reset_*``
     - ``proc_reset_request`` forced for 120 lines (100 processing cycles),
       released at slot 0 of event 22, at its mask cycle and at eight more
       points 6 lines apart
     - The event after the first one whose mask cycle can follow the end of
       ``rst_proc``, taking the mask cycle 7.2 lines after the capture line
       and the reset's end 3.6 lines after the release ("Recovery" in
       :doc:`clocks`)
   * - ``lane_reset_*``
     - ``lane_reset_request`` forced for 99 lines, released from two words
       before to two words after the start of the latest lane's frame
     - The third event after the one in which the last lane locks, with the
       lock words from the model's hunt restarted three words before
       ``rst_lane`` falls at the pins (two lines after the release)
   * - ``clock_loss``, ``clock_loss_shifted``
     - clk40 and the lanes stopped for 600 lines (5 us), restarted on the old
       grid or 9 ns later
     - As for a lane reset, with ``rst_lane`` falling 427 lines after the
       restart, the bound with two divider release attempts. Inside the
       window every good frame is still checked for its latency.

``counter_states`` (``long_run``) reads the counters in each domain state.
It makes a processing reset like ``proc_reset_slot`` at event 30 and a lane
reset like ``lane_reset_+0`` at event 70, each with its own window, and reads
over the register bus:

.. list-table:: Reads of ``counter_states``
   :header-rows: 1

   * - When
     - Must read
   * - Line 1, before the first event
     - ``NO_RESULT_COUNT`` and ``SCORE_ERRORS`` 0 with status 0
   * - Capture line of event 20, after the first results
     - ``NO_RESULT_COUNT`` and ``SCORE_ERRORS`` 0 with status 0
   * - 10 lines into the processing reset
     - ``SCORE_ERRORS`` 0 with status 0, ``NO_RESULT_COUNT`` status 0
   * - Events 42 and 52
     - ``NO_RESULT_COUNT`` equal to the events with the verdict "no result"
       whose frames were sent before the read, at least one, and the same at
       both reads
   * - 10 lines into the lane reset
     - ``NO_RESULT_COUNT`` status 3, ``SCORE_ERRORS`` 0 with status 0
   * - Event 90, after the lane recovery
     - ``NO_RESULT_COUNT`` 0 with status 0

``SYNC_SLIP_COUNT`` is read at the same points for the log, without a check.

Each reset run also reads a register of the reset domain halfway through the
reset, which must return status 3, and in the first ``clk_eth`` cycle after
the request is released, which must also return 3, because the domain has not
answered yet. It then reads every 100 ns until the domain answers with 0,
which must happen within 5 us. In a lane reset the scan command is also sent
halfway, which must return 3 and leave ``LANE_STATUS`` without a running or
pending scan once the domain answers.

.. list-table:: Runs with a host or a bank change
   :header-rows: 1

   * - Run
     - Case
     - What it does
     - What must hold
   * - ``bank_load``
     - ``bank_load_long``, 1400 events of the same generator seed, because
       the host script of two loads and swaps outlasts the 1150 events of
       ``bank_load``, whose events the capture runs need as they are
     - From line 300 the host opens a session, loads the second weights into
       bank 1 (1082 words in 12 writes), sends a swap after the sixth write,
       verifies, swaps, then loads the first weights into bank 0 and swaps
       back
     - Every reply as expected, the early swap refused with reason 6 and the
       bank still loading, the card's CRC equal to the host's, the idle bank
       going pending, draining and empty or verified, every event exact on
       one bank, each change at the next boundary, latency 1200 ns
   * - ``bank_load_short``
     - ``bank_load``, first 620 events
     - The first load and swap only
     - As above
   * - ``bank_swap``
     - ``tests/cases/bank_swap``
     - Swaps at lines 504 and 774 and a swap while loading at line 990, on the
       register bus
     - Every event exact, the refused swap gets status 6 and reason 6
   * - ``lane_restore``
     - ``lane_restore``, 60 events
     - Lane 7, whose cable is 6 words longer than any other, is idle until
       event 30. The offsets are restored before the stimulus.
     - Every event from 6 exact at 1200 ns, before and after lane 7 returns,
       then ``LANE_LOCKED`` all ones and ``OFFSET_CHANGED`` 0 over RGMII
   * - ``ethernet_reset``
     - ``bank_one``, 100 events, bank 1 active
     - ``osc125`` stops for 2 us at event 30, and a write of
       ``SEED_THRESHOLD`` goes out during the reset
     - No reply to that write, ``BANK_STATUS`` unchanged in the first cycle
       after the control unit's own release, status 2 for the old session,
       ``SEED_THRESHOLD`` still 8 after a new open, every event outside the
       recovery window exact with bank 1
   * - ``ethernet_reset_handler``, ``_spy``, ``_capture``, ``_builder``,
       ``_sequencer``
     - ``bank_one``
     - ``osc125`` stops for 2 us at event 30, and one access is placed in the
       first cycle after the unit's own copy of ``rst_eth`` falls
     - The answer of the next table, every event outside the recovery window
       exact with bank 1
   * - ``receive_reset_gap``, ``_request``, ``_reply``
     - ``long_run``
     - The receive domain is held in reset for 16 ``eth_rxc`` cycles between
       two requests, inside a read after its 30th byte, or inside a 32-word
       reply after its 40th byte. A read of ``LANE_LOCKED`` starts in the
       first ``eth_rxc`` cycle after the reset.
     - Each reply answers a request sent before it that no earlier reply
       answered, the read after the reset returns all ones, and between the
       counter reads exactly the requests sent are executed (two, or three
       with the reply), none is replayed and none rejected
   * - ``receive_stop_gap``, ``_request``, ``_reply``
     - ``long_run``
     - As above, with ``eth_rxc`` stopped low for 2 us instead of the reset
     - As above
   * - ``link_speed``
     - ``long_run``
     - ``eth_rxc`` runs at 25 MHz for 63 us, one nibble per clock as a PHY at
       100 Mb/s sends, while a write of ``SEED_THRESHOLD``, a ping and an ARP
       request go out. Then it runs at 125 MHz again.
     - No reply to those frames and no receive error counted, the write's
       number then reads ``SEED_THRESHOLD`` still 8, ``ETH_LINK`` reads 4 and
       0 after its clear, and the ping after the return is answered

The recovery window of ``ethernet_reset``, ``flash_reset`` and
``capture_stop_*`` is that of a clock loss with ``rst_lane`` falling 447
lines after ``osc125`` returns, because the reset sequencer holds the lane
and processing domains until it has seen ``clk40`` again.

Each unit leaves the Ethernet reset through its own copy of ``rst_eth``
(:doc:`clocks`, "Resets"). The release runs watch that copy in the
testbench and raise the access after the edge at which it falls, so that the
unit takes it at the next edge, its first out of reset. A hook assertion
fails the run when the access is taken in any later cycle. The runs
``ethernet_reset`` and ``flash_reset`` probe copies 0 and 1 in the same way.

.. list-table:: Accesses in the first cycle after a unit's release
   :header-rows: 1

   * - Copy
     - Run
     - Access
     - Expected answer
   * - 0, control unit
     - ``ethernet_reset``
     - Read ``BANK_STATUS``
     - Status 0, active bank, idle state and select as before the reset
   * - 1, flash updater
     - ``flash_reset``
     - Read ``FLASH_STATUS`` during a block erase
     - Status 0 with the busy bit set
   * - 2, Ethernet unit
     - ``ethernet_reset_handler``
     - A read of the old session whose first preamble byte is sampled at the
       first ``eth_rxc`` rising edge after the release
     - Status 2 with the old session's identifier
   * - 3, spy
     - ``ethernet_reset_spy``
     - Read ``SPY_STATUS`` (0x8403)
     - Status 3, then status 0 with recording set and frozen clear in the
       first cycle after ``lane_in_reset`` falls
   * - 4, capture
     - ``ethernet_reset_capture``
     - Read ``CAPTURE_STATUS`` (0x9001)
     - Status 3, then status 0 in the first cycle after ``proc_in_reset``
       falls
   * - 5, event builder
     - ``ethernet_reset_builder``
     - Write the first table word of the bank 0 image into the empty idle
       bank
     - Status 0, then ``BANK_CRC`` equal to the CRC of that word and the
       idle bank loading
   * - 6, monitor and sequencer
     - ``ethernet_reset_sequencer``
     - Read ``CARD_STATUS``
     - Status 0, sequencer step 0, neither domain answering

The spy and capture windows answer 3 in that cycle, because the sequencer
holds the lane and processing domains again after an Ethernet reset.

The receive runs check every reply against the requests in the order of
arrival. A reply whose client, sequence number, opcode and address match an
earlier reply is an old request answered again, and one that matches no
request sent before it is an error too. In the ``_request`` runs the read
after the disturbance is the cut read sent again unchanged, as the host tool
resends it.

Lane resets, release point moves and the lane spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs check the output framing across a lane reset, the first event
after a relock, a move of the release point and the spread that a
self-measurement accepts. All of them are in the CI set. A design assertion
(``$error``) that fires fails every run, which is how the score check of the
event builder is judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it drives
     - What must hold
   * - ``lane_command_reset``
     - ``long_run``
     - ``CARD_COMMAND`` bit 0 written at events 20, 40, 60, 80 and 100, 3,
       14, 26, 39 and 50 lines after the start of an output frame, so that
       the reset reaches the framing at points spread over the frame. The
       request of a command reset is taken to end 70 lines after the write,
       and each reset has its own ``recovery`` window.
     - Whole frames on all four lanes, so the frame in flight goes out with
       its CRC and zeros follow until sync. Every event outside the windows
       exact at 1200 ns
   * - ``relock_first_event``
     - ``relock_skew``, 60 random events with the lane ends spread over
       53 words. Lanes 5, 18 and 27 have the offsets 53, 52 and 51, and no
       offset is stored.
     - ``lane_reset_request`` forced for 99 lines. The runner takes the first
       release from event 20 on after which, in the model's hunt, one of
       those three lanes locks last, because false markers in the random
       towers delay some lanes. Lane 5 then locks last, at line 1748, after
       the release at line 1428.
     - A ``relock`` window that closes at the second event after the one of
       the last lock, so the first frame with a result must be exact with
       every lane good, and every event after the window exact
   * - ``measure_move_+1``, ``+4``, ``+9``
     - ``measure_move_1``, ``_4`` and ``_9``, 50 events with lane skew from
       10 to 45 words. Lane 21, the latest, moves 1, 4 or 9 words later at
       event 20.
     - ``OUTPUT_STOP`` set at event 16 and the measure command at event 32,
       with a ``recovery`` window from the stop to the end
     - No assertion fires, ``SCORE_ERRORS`` reads 0 at event 44, and
       ``MEASURED_OFFSET`` reads 0 for lane 21 and 35 plus the move for
       lane 9, both valid
   * - ``offset_reset_+1``, ``+2``
     - ``long_run``
     - At event 10 the offset of lane 1 is stored one or two words larger
       than measured (13 or 14), every other offset stays 63, and
       ``OFFSETS_VALID`` is set. ``CARD_COMMAND`` bit 0 follows 10 lines
       after the capture line of event 20, and a ``moved`` window runs to
       the end.
     - No assertion fires, ``SCORE_ERRORS`` reads 0 at event 60, and the
       last event goes out on all four lanes at 1208.333 or 1216.666 ns
   * - ``spread_54``
     - ``spread_54``, 40 events of clean frames, lane 9 ending 54 words
       before lane 21, no offset stored
     - Nothing
     - Zeros on all four lanes from event 6 (silent expected frames) and
       whole frames throughout. ``LANE_STATUS`` at the end has bit 0 (event
       sync) clear and bit 6 (spread refused) set.
   * - ``spread_53``
     - ``tests/cases/skew_full_window``, a spread of 53 words
     - Nothing
     - Every event exact, and ``LANE_STATUS`` at the end has bit 0 set and
       bit 6 clear
   * - ``spread_enable``
     - ``spread_enable``, 4,394 events of clean frames. The 16 lanes of
       0xA707C569 end within 40 words of the earliest lane, the other 16
       54 to 107 words after it, no offset stored.
     - 162 rounds of 27 events. ``LANE_ENABLE`` is written to 0xA707C569,
       one lane word later in the event period each round, so the 54 words
       are each met three times. Twelve events later ``LANE_ENABLE`` goes
       back to 0xFFFFFFFF and ``CARD_COMMAND`` bit 0 follows. A ``moved``
       window covers every round, and the resolution model of the
       synchronizers is on (seed 7).
     - ``LANE_STATUS`` refused before the first write and 6 us after every
       reset. Six events after each write, event sync without the refusal
       and the ``MEASURED_OFFSET`` of every enabled lane valid and equal to
       its distance from the latest enabled lane. Every output frame starts
       on a release point of the enabled lanes plus 1200 ns and carries the
       event number of their frames. The events captured 324 to 503 lines
       after each write, the last launched before the reset, carry no
       input-error or no-result bit

The windows of ``lane_command_reset`` and ``relock_first_event`` close where
"Recovery" in :doc:`clocks` puts the first exact event after a lane reset,
with the lock words from the model's hunt. If that rule changes, the two
windows change with it in ``relock_recovery_end`` of the runner.

On commit 20eca2d, before any change of the RTL, every run of the table
fails except ``spread_53``, with these first errors::

   lane_command_reset  lane 0: the frame from line 1310 bit 0 is not whole, its last one is bit 45 and its CRC fails
   relock_first_event  event 32 (number 0xfe0) lane 0 after the relock carries a result that is not the expected frame:
                       event 32 (number 0xfe0) lane 0 bit 20 (status input error): expected 0, got 1
   measure_move_+1     %Error: jet_ranking.sv:323: ... no score_valid in the cycle where a score is due
   measure_move_+9     %Error: event_builder.sv:556: ... slot 0 in phase 1
   offset_reset_+1     %Error: jet_ranking.sv:323: ... no score_valid in the cycle where a score is due
   spread_54           event 6 (number 0xfc6) lane 0 bit 0 (sync): expected 0, got 1

``measure_move_+4`` and ``offset_reset_+2`` fail as ``+1`` does, and all
five read ``SCORE_ERRORS`` as 2. In ``spread_54`` the card takes event sync
and sends frames with the input-error bit on every event, and its end read
is ``LANE_STATUS`` 0x00000001, which its status check also rejects. In
``lane_command_reset`` every one of the five resets cuts the frame in
flight on all four lanes (``frames not whole 5 5 5 5``). The self-test
gives the status check of ``spread_53`` an end read of 0x00000040, that of
``spread_54`` an end read of 0x00000001 and the move check of
``offset_reset_+1`` a last event at 1200 ns, and each must reject it. The
move checks pass on the logs above, whose last events go out at 1208.333
and 1216.666 ns. The runs have not been made on an RTL with the rules
mended.

Host on the RGMII pins
~~~~~~~~~~~~~~~~~~~~~~

``rgmii_host`` plays the PHY and the control host. You give it a script with
``+host=<file>`` and a log with ``+host_log=<file>``. Each nibble is driven a
quarter period (2 ns) before the ``eth_rxc`` edge that samples it, the low
nibble with the rising edge, and frames are followed by 12 idle cycles. Every
frame on ``eth_txd`` and ``eth_tx_ctl`` is sampled on both edges of
``eth_txc`` and written to the log with its end time.

.. list-table:: Host script lines
   :header-rows: 1

   * - Line
     - Action
   * - ``at_line <line>``
     - Wait for the start of a line of ``lanes.hex``
   * - ``wait_ns <ns>``
     - Wait
   * - ``wait_frames <count> <ns>``
     - Wait until the card has sent that many frames, at most the given time
   * - ``send <label> <hex>``
     - Send a frame with its preamble and FCS
   * - ``send_first <label> <hex>``
     - Send a frame whose first preamble byte is sampled at the next rising
       edge of ``eth_rxc``. After a disturbance that is the first edge after
       its end, and the run fails otherwise.
   * - ``send_cut <label> <hex> <bytes> reset|stop <length>``
     - Send the first bytes of a frame, then reset the receive domain for
       ``length`` cycles or stop ``eth_rxc`` for ``length`` ns. The rest of
       the frame is never sent.
   * - ``disturb reset|stop <length>``
     - Reset the receive domain or stop ``eth_rxc`` between frames
   * - ``disturb_in_reply <bytes> reset|stop <length>``
     - Wait for the card's next frame on ``eth_txd`` and disturb the receive
       side after its given number of bytes
   * - ``send_at_release <copy> <label> <hex>``
     - Wait for the given copy of ``rst_eth`` to be asserted and to fall, then
       send as ``send_first`` does
   * - ``stop_osc <ns>``
     - Hold ``osc125`` low, so PLL_ETH loses lock and resets the Ethernet
       domain, while the script goes on
   * - ``mark <label>``
     - Write the time to the log

The card has no reset of the ``eth_rxc`` domain alone, because
``eth_control`` derives it from ``rst_eth``. A reset therefore forces
``rst_rx`` of the Ethernet unit, from a rising edge of ``eth_rxc`` until
1 ns after the last edge of the reset. A stop forces the testbench's
``eth_rxc`` low after a falling edge, as a PHY that loses its link or is
reset does, and drives ``eth_rx_ctl`` low. The released clock stays low until
its generator next drives it, so no pulse is cut short.

``host_script.py`` builds every request with ``cardctl.encode_request`` and
frames it with ``packets.Host.udp_frame`` and ``packets.wire``. It numbers
requests as ``cardctl.Session`` does, and takes a weight image from
``cardctl.weights_image``, its runs from ``cardctl.runs`` and its CRC from
``cardctl.image_crc``. After the simulation the runner parses every recorded
frame with ``packets.parse_wire`` and ``packets.parse_frame`` and decodes it
with ``cardctl.decode_reply``. The replies must come in the order of the
requests, and each must carry the expected opcode, client, sequence number,
status, word count, address and data. A missing or extra reply, a frame that
does not parse, a script that did not finish and a reply that timed out each
fail the run.

Bank stages
~~~~~~~~~~~

A run that swaps banks at a time the model cannot know gives the checker the
expected frames of the later banks with ``+stage1=<file>`` and
``+stage2=<file>``. An event passes when all four lanes carry the frames of
the present stage, or all four carry those of the next stage, which then
becomes the present one. Stages never go back, and the run fails when a stage
is never reached. The runner then checks that each change falls on the first
or second event boundary (slot 0, 40 lines before the capture line) after the
swap request was sent.

A case whose ``case.json`` lists ``bank_swap`` and ``swap_refused``
disturbances, such as ``bank_swap``, needs no stages, because the model gives
each event its bank. The runner loads the other bank before the stimulus and
sends each swap on the register bus at its ``request_line``. A bank that has
drained to empty is made verified again by a restart, a write of the first
word of its own image and a verify of that one word, which leaves its contents
as they were. Before a refused swap the runner restarts the idle bank, so
that it is loading.

Spy, capture and flash units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs drive the unit windows 0x8000, 0x9000 and 0xA000 from the host on
the RGMII pins, because that is the path the host tool takes and it carries
the 216-word record and 256-word spy reads in one request each. Only the
accesses that must land in a given ``clk_eth`` cycle go through the register
hook. The scripts take the addresses and command codes from
``tools/card/capture.py``, ``flash.py`` and ``spy.py``. Every run uses the
``bank_load`` case, cut with ``+max_events``, except ``spy_error``
(``tests/cases/crc_errors``) and ``spy_reset`` (``long_run``). The lanes keep
running while the host works, and every event outside a relaxed window is
compared exactly at 1200 ns. A script that outlasts the case is given time
with ``+tb_host_wait_us``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What must hold
   * - ``capture_arm``
     - Arms capture once the memory is configured, tries a fetch, a data read,
       a clear and command 3 while armed, disarms and fetches record 0
     - Memory configured 205 us after line 0, which leaves room for the 150 us
       wait after the processing reset and the read training of about 50 us,
       the three accesses refused with
       reason 8 and the bad command with reason 2, a fetch of record 9709
       refused with reason 2, the fetch done in 6 us without a short burst
   * - ``capture``, ``capture_long``
     - As above, armed for 4 or 9 selected events, then reads 3 or 8 records
       through ``READOUT_DATA``
     - At least that many records, each holding for all 32 lanes exactly the
       frame that the testbench sent for one event whose number is a
       multiple of 32, in selected events that follow one another in the
       case
   * - ``capture_late_lane``
     - Case ``capture_late_lane`` (lane 7 idle until event 395, offsets
       restored through ``+tb_restore_offsets``), armed at line 18,600 and
       four records read
     - Lane 7 reads as 27 zero bytes in the records of the selected events
       before its first good frame (event 399), and as the frame sent in
       every later record. Every other lane holds the frame sent. At least
       one record falls on each side of the lock.
   * - ``capture_depth``
     - Case ``capture_depth`` of 32,768 events (``--capture-depth`` only), armed
       at line 24,600 for 1,001 record periods, then records 0 to 999 read
     - Each record holds on all 32 lanes the frames sent for the selected
       event 32 records after the one before, placed by its position in the
       stimulus because event numbers wrap (:doc:`capture`, "Full-depth runs")
   * - ``capture_reset``
     - Arms capture, then resets the processing domain inside the first write
       burst of a record, probing ``CAPTURE_STATUS`` (0x9001)
     - Status 3 halfway through the reset and in the first ``clk_eth`` cycle
       after the request is released, status 0 in the first cycle after
       ``proc_in_reset`` falls, with capture disarmed and no record counted,
       no report from the HyperRAM model, and with the spy unit chip select
       low when the reset came
   * - ``capture_command_1346`` to ``capture_command_1700``
     - As ``capture_reset``, with the processing reset written to bit 1 of
       ``CARD_COMMAND`` through the register hook instead, at 1346 to 1351,
       1400, 1460, 1520 and 1700 lines after the capture line of the
       selected event. The six lines in a row meet every phase of
       ``clk_eth`` against the HyperRAM word, and line 1700 falls in the
       second write burst of the record.
     - No report from the HyperRAM model, so every burst ends after the
       falling CK edge of its last word. A traced burst
       (``+tb_trace_hyperram``) must be under way at the write and must have
       started 120 ns or more before it, which is past its command and a
       doubled latency, so the reset falls in its data phase.
   * - ``capture_stop_1000`` to ``capture_stop_2500``
     - Arms capture, then stops ``osc125`` for 1,000, 1,200, 1,400, 1,600,
       1,800, 2,000, 2,200 or 2,500 ns while ``clk40`` runs, so that
       ``osc125`` returns 1360 to 1500 lines after the capture line of the
       selected event. The sequencer resets the processing domain when
       ``clk_eth`` returns.
     - As ``capture_command_*``, with the return of ``osc125`` in place of
       the write
   * - ``flash``, ``flash_reload``
     - Reads the ID, erases the first sector of the primary slot, programs its
       second page, clears the buffer and reads the page back, takes the
       card's CRC over the page and 16 erased bytes either side, tries to
       erase and program the fallback slot, takes its CRC, sends a wrong
       reload key, then the key, then a command and a buffer write
     - ID 0xEF4018, the page read back, the CRC equal to zlib's, the three
       fallback writes refused with reason 2 and the fallback page unchanged,
       the wrong key refused with reason 5, reload pending after the key and
       the command and buffer write refused with reason 1, ``programn_drive``
       high until 8,388,608 ns after the key was accepted. ``flash_reload``
       waits for the pulse, which must be 10,000 ns long.
   * - ``flash_reload_reset``
     - Sends the reload key, then stops ``osc125`` for 2 us 30 us after line
       6, in the reload wait, opens a new session and sends the key again
     - The key answered with status 0, ``FLASH_STATUS`` showing the reload
       pending before and after the reset, the second key refused with
       reason 1, and ``programn_drive`` falling once, for 10,000 ns. The fall
       minus 8,388,608 ns must lie between the key plus half the stop and
       its reply plus the stop and 1 us.
   * - ``flash_reset``
     - Starts a block erase at 0x200000, then stops ``osc125`` for 2 us, so
       that PLL_ETH resets the Ethernet domain during the erase
     - ``FLASH_STATUS`` in the first ``clk_eth`` cycle after the flash unit's
       own release answered at once with busy set while the model is busy, a command after a new
       open refused with reason 1, idle after the erase time, the erased
       bytes read as 0xFF
   * - ``spy_playback``
     - Sets ``PLAY_LOOP``, freezes on command at event 120, after the ring
       has wrapped, reads all 1020 half-words of lane 5, plays the frozen
       pass, stops it about ten events into the third pass and resumes
       recording
     - The lane's stream from the freeze group, with the lane stopped up to
       61 words before the group or up to 8 words into it, is
       a run of exactly the bits sent on lane 5, word-aligned, found once,
       ending at a frame end of the lane in the first slot after the freeze
       request. Every one of the 32 lanes gives its own switch requests
       (``+tb_probe_playback``) exactly after its frame of the newest
       recorded event, a whole number of passes later, and returns to the
       pins after the same frame end in the first slot after the stop
       command, at least two passes later. The lanes' last live frames before
       the switch belong to one event. Every event slot from one event before
       the play command to eight events after the stop carries, on all four
       lanes and at exactly 1200 ns, the model's frames of its own event when
       it is live and of the recorded event that it replays when it is
       played. No slot is left unscored, and passes 1 and 2 each play all 85
       recorded events.
   * - ``spy_error``
     - Sets ``FREEZE_ON_ERROR`` and a delay of one event through the register
       hook at the line before the first CRC error of ``crc_errors`` (lane
       14, event 7), then reads lane 14 back
     - Frozen by error, the stream found in the lane's bits, and its last word
       at a frame end two or three frames after the erroring frame, as
       :doc:`spy` gives for a delay of one event
   * - ``spy_reset``
     - Resets the lane domain as ``lane_reset_+0`` does, probing
       ``SPY_STATUS`` (0x8403)
     - Status 3 during and right after the reset, status 0 in the first cycle
       after ``lane_in_reset`` falls, still recording
   * - ``release_write_-16`` to ``release_write_+4``
     - Write ``LANE_ENABLE`` = 0x5A3C96E1 through the register hook at the
       capture line of event 30 plus the offset in lane words, with
       ``+sync_seed`` and ``+sync_window_ps=10000``, over 40 events
     - Every event carries exactly the frames of ``expected.txt`` or of
       ``expected_enable.txt`` (the model with the new setting on the same
       timing), the change comes once, and from event 30 to 33

Each lane stops recording and switches at its own frame end, so the pass
holds 85 events whole on every lane and no slot is spliced from two streams.
``+tb_probe_playback`` prints each change of ``rx_word`` between the pins and
the memory and each lane's own switch request, which places every lane's
switch to the word. The runner takes ``rx_word`` to carry lane line ``x`` two
lines after the testbench drives it.

On a card, ``spy_playback`` is the bring-up check of the spy memory word
order: a pass that returns the recorded frames shows that every half-word
sits where its address puts it. Simulation cannot show the order that
nextpnr gives, because the primitive model follows the netlist. The spy
memories use two 18-bit ports per lane, not the 36-bit pseudo-dual-port
mode whose half order differs between Yosys and nextpnr.

The ``playback`` window of the control file accepts any output and only
requires that some event differs from its expected frames. With
``+tb_output_log=<file>`` the checker writes every good output frame with
its lane, first bit and time, and the runner checks the played frames from
that file after the run.

The ``release_write`` runs switch on the resolution model of
``lane_sync_bits``. With ``+sync_seed=<n>`` every first synchronizer flop
whose input changed less than ``+sync_window_ps`` before its edge takes the
new value on time or one edge late, drawn per flop, and each instance prints
how many changes it took late at the end of the run. A window of 10 ns
covers a whole processing clock period, so every changed bit draws. The
frame checker compares each event with ``expected.txt`` and with the stage
file ``expected_enable.txt``, so an event that mixes the two settings
matches neither and is reported with its lane and first differing bit.
These runs judge the output frames only. The masks and slot towers are
judged by ``tb/lane/run_release_write.py`` (:doc:`lane_side`).

An Ethernet reset may raise the flash chip select inside the opcode of a
status poll, which the model reports although a flash ignores it, so
``flash_reset`` allows one report. No run allows a report of the HyperRAM
model.

The runs ``capture``, ``capture_long``, ``spy_playback``, ``spy_error`` and
``spy_reset`` need the spy unit, which delivers the records. The runner looks
for the ``spy_unit`` instance in ``rtl/top/trigger_top.sv`` before it builds.
Without it, the runner lists these runs as not run, and each counts as
failed.

Fallback image
~~~~~~~~~~~~~~

``tb_fallback`` runs ``fallback_top``, the image that the device loads at
power-up (:doc:`flash`), with the host, the flash model and the HyperRAM model
of ``tb_top``. It has no lane driver, frame checker or hooks, because the
image has no lanes to compare. The runner builds it as a second Verilator
binary (``verilator_tb_fallback``) with ``TB_FALLBACK`` defined, which points
the hierarchical names in ``rgmii_host`` at ``tb_fallback``. ``make tb-top``
runs its four runs after those of ``tb_top``, the full set does too, and
``run_tb.py --fallback`` runs them alone. The host scripts use ``at_line``
with line 0 at time zero, and every script starts at line 360 (3 us), when
PLL_ETH has locked.

The pins are driven as in ``tb_top`` with these differences. ``clk40`` runs
free and ``lane_rx`` takes a random word at every rising edge of ``clk40``,
which the image must ignore. ``hram_dq`` and ``hram_rwds`` have pull-ups, so
that a pin the image drives low shows. ``geo_addr`` is zero.

.. list-table:: Checks of every fallback run
   :header-rows: 1

   * - Check
     - Rule
   * - Idle pins
     - 1 ns after time zero and at every change: ``lane_tx`` 0000,
       ``hram_ck`` 0, ``hram_cs_n`` 1, ``hram_reset_n`` 1, ``hram_dq``
       0xFF and ``hram_rwds`` 1 (released to the pull-ups), ``led[3:2]`` 00
   * - Start
     - At 1 ns ``led`` 0000, ``eth_reset_n`` 0 and ``programn_drive`` 1
   * - Device models
     - No protocol violation reported by either model
   * - Host
     - The reply checks of `Host on the RGMII pins`_

.. list-table:: Fallback runs
   :header-rows: 1

   * - Run
     - What it does
     - What must hold
   * - ``fallback_session``
     - Sends an ARP request, opens a session, reads the card registers and
       the flash status, writes every setting back with its reset value,
       tries ``IO_LATENCY`` with the output running and stopped, loads one
       table word into the idle bank and verifies it, reads the lane and
       processing registers and writes a measure command, then reads and
       writes one address in each of the spy window, the capture window, its
       record area and page 0xB000. Runs to 10.1 ms.
     - The ARP reply as ``packets.Card.arp_reply`` gives it.
       ``FIRMWARE_VERSION`` 0x00010000, ``GEO_ADDRESS`` and ``CARD_STATUS``
       0, the MAC address and IP address of geographic address 0,
       ``CARD_FLAGS``, ``BANK_STATUS`` and ``SCORE_ERRORS`` 0 with status 0.
       Every setting and ``LANE_OFFSET`` at the Reset value of
       :doc:`interface` and its write done. ``IO_LATENCY`` refused with
       reason 1 while the output runs, taken with ``OUTPUT_STOP`` set, and
       13 refused with reason 2, as is an offset of 54. A swap refused with
       reason 6, the verify with a wrong CRC refused, the right one taken,
       and the idle bank verified.
       ``FLASH_STATUS`` with the fallback bit set and neither busy nor a
       reload pending. Status 3 with no word done from ``LANE_LOCKED``,
       ``OFFSET_CHANGED``, ``LANE_STATUS``, ``NO_RESULT_COUNT``,
       ``MEASURED_OFFSET``, ``CRC_ERROR_COUNT``, ``SYNC_SLIP_COUNT`` and the
       measure. Status 5 from every window access. ``led[1]`` rises once,
       after the open was sent and at most 4 ``clk_eth`` cycles after its
       reply. ``eth_reset_n`` rises once, 10,000,000 to 10,002,000 ns after
       time zero. ``programn_drive`` never changes.
   * - ``fallback_flash``
     - The ``flash_reload`` script of ``tb_top`` with ``+tb_flash_fill``:
       ID, sector erase of 0x200000, page program and read-back, CRC,
       refused writes into the fallback slot, wrong key, key, refused command
       and buffer write, and the wait for the pulse
     - As for ``flash_reload``, with the fallback bit of ``FLASH_STATUS`` set.
       ``programn_drive`` falls once, 8,388,608 ns after the key was
       accepted, for 10,000 ns.
   * - ``fallback_lock_loss``
     - Opens a session, stops ``osc125`` for 2 us, reads with the old
       session, opens a new one and reads ``FLASH_STATUS``, ``LANE_LOCKED``
       and ``SPY_STATUS``
     - The old session refused with status 2 and its identifier, the new
       open answered, ``FLASH_STATUS`` idle with the fallback bit, status 3
       and status 5. ``led[1]`` goes off within 1 us after ``osc125``
       returns and on again with the new open. ``eth_reset_n`` stays low.
   * - ``fallback_ethernet_frames``
     - The ``ethernet_frames`` script of ``tb_top`` (:doc:`coverage`, "Runs
       for the rarely used paths")
     - Its own checks, which hold unchanged because ``SEED_THRESHOLD`` and
       the Ethernet unit are the same in both images

``led[0]`` is bit 24 of a counter in ``clk_eth``, so it toggles every 2^24
cycles (134.2 ms). To see a whole period in a short run,
``fallback_session`` gives ``+tb_blink_lead=12500``. The testbench then forces
the counter (``dut.blink``) for one cycle to 2^24 - 12,500 once the Ethernet
domain is out of reset, and to 2^25 - 12,500 once ``led[0]`` has risen.
``led[0]`` must rise and then fall 12,500 cycles (100 us) after each, within
one cycle, which shows bit 24 of a 25-bit count of ``clk_eth`` cycles, the
3.7 Hz of :doc:`interface`.

After the runs the runner gives each run's check a doctored copy of its
passing log, which must be rejected: ``eth_reset_n`` rising at 9 ms, ``led``
0001 at the start, ``led[1]`` never on, the first blink preset moved to
90 us, a PROGRAMN fall without a reload, a second fall after the key, and
``led[1]`` kept on across the lock loss. The pin checks inside
``tb_fallback`` were seen to fail on copies of ``fallback_top`` with one fault
each, listed with the results below.

Status lights
~~~~~~~~~~~~~

``status_lights`` (``long_run``) checks the four lights against "Status
lights of the trigger image" in :doc:`interface`. The card comes up with
``clk40`` running and no session. The host opens a session at the capture
line of event 10, and ``clk40`` and the lanes stop for 360 lines (3 us) at
event 24, as in ``clock_loss``, with the same relaxed window. The session
stays open through the loss. With ``+tb_trace_led`` the testbench prints the
lights, and the runner judges them:

.. list-table::
   :header-rows: 1

   * - Light
     - Must show
   * - ``led[0]``
     - Out for the whole run, because the blink first lights 2^26
       ``clk_eth`` cycles (0.54 s) after the Ethernet reset
   * - ``led[1]``
     - Lit from line 0 to the stop, out from 400 ns after the stop to the
       restart, and lit from 2 us after the restart to the end
   * - ``led[2]``
     - Out until line 0, lit from the capture line of event 6 to the stop,
       out at some time between the stop and the end of the relaxed window,
       and lit from the end of the window on
   * - ``led[3]``
     - Out from time zero until the open request is sent, and lit from its
       reply to the end

The bounds of ``led[1]`` come from "Clock loss and return" in :doc:`clocks`.
The monitor declares ``clk40`` lost after 32 ``clk_eth`` cycles (256 ns)
without an edge and back after 64 edges (1.6 us), and the light follows
through two synchronizer flops and its own register.


Event look-up in long cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame carries a 12-bit event number, so in a case of more than 4,096
events every number occurs more than once. The capture, spy and playback
checks (``tb/top/unit_scripts.py``) therefore take an event by its index in
``expected.txt``, which is its place in the case, and never look a frame up
by its number alone. A number read from the card is resolved to the event
with that number whose capture line is nearest a line where the event is
expected. Only events less than 2,048 events away count, so the answer is
unique. A lane's frame of an event is the good frame with the event's number
that ends last at or before the event's capture line.

.. list-table::
   :header-rows: 1

   * - Number read
     - Resolved against
   * - Lane 0 of a record in ``capture``, ``capture_long``,
       ``capture_late_lane`` and the wrap runs
     - The arm line. Records that follow one another must hold events 32
       apart in the case.
   * - Lane 0 of a record in ``release_busy``
     - The capture line of the event the record must hold, and it must be
       exactly that event
   * - The frame that ends lane 5's frozen stream in ``spy_playback`` and
       ``spy_wrap``
     - The stream's last line
   * - The frame that ends every lane's frozen stream in ``release_spy``
     - The first event with that number captured at or after the latest
       stream end

The played slots are then counted from the event whose frame ends at the
switch, by index, and each plays the recorded event whose index the pass
gives. ``spy_error`` and the late lane of ``capture_late_lane`` take their
events by index from ``case.json``. ``capture_depth`` places record 0 at the
occurrence of its number nearest the arm and every later record 32 frames on
in the stimulus.

The wrap runs check this on the case ``wrap_run``, which has 5,000 random
events from number 0xFC0 at the boot settings (generator seed 308). The
numbers of events 0 to 903 occur again from event 4096 on. You start them
with ``python3 tb/top/run_tb.py --wrap``, which writes the case first (about
a minute) and then gives the checks doctored copies of the logs. They are
also part of the full set, at one processing clock phase.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What must hold
   * - ``capture_wrap``
     - Arms capture at line 24,600 and reads 8 records, which hold events
       480 to 704
     - As ``capture``. The number of every record occurs again 4,096 events
       later.
   * - ``capture_wrap_late``
     - Arms capture at the capture line of event 4100 and reads 8 records,
       which hold events 4128 to 4352 and cross number 0 at event 4160
     - As ``capture``
   * - ``spy_wrap``
     - As ``spy_playback``, with the freeze at event 700 and no cut, so all
       5,000 events run
     - As ``spy_playback``

.. list-table::
   :header-rows: 1

   * - Doctored copy
     - Must fail with
   * - ``capture_wrap_later_frames``: record 2 replaced by the 32 frames
       sent for the event 4,096 events later, which has the same number
     - Record 2 differs from the sent frame
   * - ``capture_wrap_record_repeated``: record 3 read in place of record 4
     - The records do not follow one another 32 events apart
   * - ``spy_wrap_later_frame``: one played frame of output lane 2 replaced
       by the model's frame of the event 4,096 events after the recorded one
     - The slot that plays that event differs from the model


White-box hooks
---------------

There is no host in the testbench, so every setting other than the boot
default needs a hook. The runner asks the built testbench for its hooks with
``+list_hooks`` and marks a case as not run, with the reason, when the case
needs a setting or a disturbance that has none.

.. list-table::
   :header-rows: 1

   * - Hook
     - How you use it
     - What the testbench does
   * - Lane enable, edge rows, seed threshold
     - ``+tb_lane_enable=<hex>``, ``+tb_edge_rows=<hex>``,
       ``+tb_seed_threshold=<n>``
     - Forces ``lane_enable``, ``edge_rows`` or ``seed_threshold`` of
       ``trigger_top`` from time zero
   * - Weight bank 1
     - ``+tb_weight_bank=1 +tb_bank_image=<file> +tb_bank_crc=<hex>``
     - Writes every line of the file (address and data) over the register
       bus, then ``BANK_VERIFY`` with the CRC and ``BANK_SWAP``, before the
       stimulus starts
   * - Register bus
     - Used by the two hooks above and below
     - Forces ``reg_request``, ``reg_write``, ``reg_address`` and
       ``reg_write_data`` after a falling edge of ``clk_eth`` and waits for
       ``reg_done``
   * - Card running
     - Always
     - Reads ``CARD_STATUS`` until the card runs, before line 0
   * - Status for the log
     - Always
     - Reads ``CARD_STATUS``, ``CARD_FLAGS``, ``LANE_LOCKED``, ``LANE_STATUS``,
       ``NO_RESULT_COUNT``, ``SYNC_SLIP_COUNT`` and ``SCORE_ERRORS`` at the end.
       They are printed, not checked.
   * - Processing or lane reset
     - Control line ``reset proc|lane <first line> <end line> <ps>``
     - Forces ``proc_reset_request`` or ``lane_reset_request`` to 1 at the
       start of the first line and releases it the given time after the
       start of the end line
   * - Bank load without swap
     - ``+tb_bank_no_swap +tb_bank_image=<file> +tb_bank_crc=<hex>``
     - Loads and verifies the idle bank before the stimulus and leaves it idle
   * - Register access at a line
     - Control line ``register <line> write|read <address> <data> <status>``,
       or ``register_check`` with the read data after the status, and
       ``bank_wait <line> <state>``. Line 0 means right after the line before.
       A control file holds up to 4,096 of these lines.
     - Makes the access at the start of the line and checks its status and
       data, or polls ``BANK_STATUS`` every 100 ns for up to 5 us until the
       idle bank is in the state
   * - Offset restore
     - ``+tb_restore_offsets=<file>``, in the format of ``cardctl.py offsets``
     - Writes every ``LANE_OFFSET`` of the file and ``OFFSETS_VALID`` once
       the Ethernet domain runs, before the stimulus
   * - Ethernet reset probe
     - ``+tb_probe_eth_reset``
     - Reads ``BANK_STATUS`` when the card runs and in the first ``clk_eth``
       cycle after copy 0 of ``rst_eth`` next falls. The second read must give
       status 0 and the same active bank, idle state and select.
   * - Unit window probe
     - ``+tb_probe_window=<hex address>`` with a ``reset`` control line
     - Reads the window address halfway through the reset and in the first
       ``clk_eth`` cycle after the release, both of which must return 3, and
       in the first cycle after ``proc_in_reset`` or ``lane_in_reset`` falls,
       which must return 0. The last read data is printed.
   * - Flash reset probe
     - ``+tb_probe_flash_reset``
     - Reads ``FLASH_STATUS`` in the first ``clk_eth`` cycle after copy 1 of
       ``rst_eth`` next falls, which must return 0 with the busy bit set while
       the flash model is busy
   * - Release probe
     - ``+tb_probe_eth_copy=<n>`` for copies 3 to 6, and for copy 5
       ``+tb_probe_address=<hex> +tb_probe_data=<hex> +tb_probe_crc=<hex>``
     - Makes the access of the release table above in the first ``clk_eth``
       cycle after copy ``n`` of ``rst_eth`` next falls, and checks its
       answer. ``+tb_probe_address`` also moves the read of copies 3, 4 and
       6 to another address, for the self-test.
   * - Late probe
     - ``+tb_probe_late``
     - Makes every release probe one cycle late, for the self-test
   * - Flash contents
     - ``+tb_flash_fill``
     - Writes byte ``(37a + a/256 + 11) mod 256`` at every address ``a`` of
       0x1FFF00 to 0x200FFF into the flash model at time zero
   * - Long host scripts
     - ``+tb_host_wait_us=<us>``
     - Waits that long at most for the host script after the last event
   * - Output frames
     - ``+tb_output_log=<file>``
     - Writes every good output frame, with its lane, first bit and time
   * - Flash held
     - ``+tb_flash_hold_low``
     - Holds the model's ``hold_n`` low for 1 us from the first flash
       command, for the self-test of the model check
   * - HyperRAM bursts
     - ``+tb_trace_hyperram``
     - Prints the start and end of every chip select
   * - Status lights
     - ``+tb_trace_led``
     - Prints ``led`` at time zero and at every change
   * - Processing clock phase
     - ``+tb_proc_phase_ps=<ps>``
     - Sets ``phase_offset_ps`` of the ``pll_proc`` model instance before the
       first clk40 edge, then measures where ``clk_proc`` rises against the
       clk40 grid and fails the run if that is not the offset (modulo 5 ns,
       because PLL_PROC may lock on either of two phases)

The plusarg ``+ecp5_phase_ps_pll_proc`` that :doc:`top` names does not reach
the PLL model, so the testbench sets the model's variable itself (see the
list of open problems at the end).

Stopping clk40 needs no hook. The control line ``stop_clock <first line> <end
line> <ps>`` holds clk40 low and the lanes at zero from the first line to the
end line, both multiples of three, and restarts them the given number of
picoseconds later than the old grid. Every later time moves by the same amount,
so the lines after the stop keep their place against clk40.

``+tb_dump=<file>`` writes a VCD file of the signals at the top of the card.
``rgmii_host`` writes every edge of ``programn_drive`` into the host log with
its time, for the reload check.
``+max_events=<n>`` checks only the first ``n`` events of a case.


Running it
----------

Run every command from the repository root. Set ``TB_TOP_BUILD`` to another
folder to keep your build apart from ``build/tb_top``. The runner writes the
bank 0 image into ``build/tb_top/image``, builds into ``build/tb_top/verilator`` from a file
list of ``sim/ecp5/*.v``, ``rtl/trigger_pkg.sv``, the other packages and the
units in ``rtl/*/*.sv`` (``build/tb_top/files.f``), and writes one log per run
into ``build/tb_top/runs/<date>_<time>/``.

.. list-table::
   :header-rows: 1

   * - Command
     - Runs
   * - ``python3 tb/top/run_tb.py``
     - Every case in ``tests/cases``, the two generated cases and the directed
       runs, each once more with the processing clock 3 ns and 7 ns late, and
       twelve runs with drifting Ethernet clocks (``@drift``), among them the
       six receive runs, and the three wrap runs once each
   * - ``python3 tb/top/run_tb.py NAME ...``
     - The named cases (names in ``tests/cases`` or case folders), with the
       same phase runs
   * - ``python3 tb/top/run_tb.py --ci``
     - ``random_full_rate``, ``crc_errors``, ``lane_drop``, ``bank_swap``,
       ``jet_time`` and ``jet_ranks``, each also 3 ns late, then
       ``long_run``, ``long_run@drift``, ``bank_one``, ``proc_reset_slot``,
       ``lane_reset_+0``, ``clock_loss_shifted``, ``bank_load_short``,
       ``lane_restore``, ``ethernet_reset``, ``receive_reset_request``,
       ``release_write_-4``, ``counter_states``, ``link_speed``,
       ``status_lights``, the runs of "Lane resets, release point moves and
       the lane spread", the unit runs except ``capture_long``,
       ``flash_reload`` and ``flash_reload_reset``, and the self-test
   * - ``python3 tb/top/run_tb.py --self-test``
     - A case, then broken copies of it that must all fail with the expected
       message
   * - ``python3 tb/top/run_tb.py --directed NAME ...``
     - Only the named directed runs, such as ``bank_load`` or
       ``receive_stop_reply``
   * - ``python3 tb/top/run_tb.py --icarus``
     - The first 9 events of ``random_full_rate`` in Icarus, four-state
   * - ``python3 tb/top/run_tb.py --wrap``
     - The three wrap runs on 5,000 events, then their doctored logs
   * - ``python3 tb/top/run_tb.py --capture-depth``
     - ``capture_depth`` alone (``make tb-top-capture-depth``), in neither the
       CI set nor the full set, then its doctored host logs
   * - ``python3 tb/top/run_tb.py --release`` (``make tb-top-release``)
     - The two release runs below and the self-test of their checks
   * - ``--phases 3000,7000`` or ``--phases none``
     - The phase offsets of the repeated runs
   * - ``--dut FILE ...``
     - Verilator build with other design sources, for debugging the testbench.
       It replaces the build in ``build/tb_top/verilator``.

``gen_run_case.py`` writes four cases with the model's generator and the model
at every full run and CI run. ``long_run`` has 120 random events at the boot
settings (threshold 8, bank 0) and carries the reset, clock-loss and drift
runs. ``bank_one`` has 24 events with the weights in bank 1, so the testbench
loads bank 1 over the register bus (1082 writes), verifies and swaps it before
the stimulus, and the frames carry bank 1. It has 100 events, so that it also
carries the Ethernet reset run. ``bank_load`` has 1150 random events and a
second expected file, ``expected_bank1.txt``, with the weights of
``tests/cases/weights_synthetic_b.djw`` in bank 1. ``lane_restore`` has 60
events with lane 7 idle until event 30, and ``offsets.txt`` holds the offsets
measured with every lane present. Its expected frames take the release point
from those offsets and start once the lanes that are present have locked.
``relock_skew``, ``measure_move_1``, ``_4``, ``_9``, ``spread_54`` and
``spread_enable`` carry the lane runs above. The expected frames of
``spread_54`` are written by the generator itself, all zero from event 6,
because the model refuses a spread of 54 words. Those of ``spread_enable``
are zero as well, on the release points of the enabled lanes, and the runner
judges the frames of each round from the output log.

The runner prints one line per run with the events, the exactly compared
events, the mismatching events, the latency range and the result, and ends
with the line ``N passed, N failed``. A run that is not run counts as failed.
The exit status is non-zero when any run failed.

The self-test copies a case into ``build/tb_top/broken``. The unbroken case must
pass first, and so must ``lane_restore`` with its host, whose log the host
checks are then given in doctored copies. Then each broken copy must fail with
its own message. The unit checks are given the logs of passing runs of
``flash``, ``capture``, ``spy_playback``, ``spy_error`` and ``spy_reset``,
which a CI run reuses from its own runs, and the receive checks the log of a
passing ``receive_stop_gap``. A run that did not pass leaves its checks
unshown, and that counts as a failure.

.. list-table::
   :header-rows: 1

   * - Broken run
     - Must fail with
   * - ``bit_flip``: one score bit of lane 1 flipped in the middle event
     - A mismatch at that event, lane 1, bit 41, jet rank 2 score
   * - ``capture_shift``: every capture line one word later
     - A latency of 1,191,667 ps
   * - ``no_lanes``, ``no_expected``: a file removed
     - The file cannot be opened
   * - ``short_lanes``: ``lanes.hex`` cut 10 lines before the last capture line
     - ``lanes.hex`` ends before the capture line of the last event
   * - ``garbled_expected``: one frame a digit short
     - The line and lane of the short frame
   * - ``idle_window``: a relaxed window with no disturbance
     - The disturbance did not act
   * - ``bank_swap_unrequested``: ``bank_swap`` without its register accesses
     - A mismatch at event 9 in the weight bank bit
   * - ``stage_unmatched``: a stage file with one digit changed in every frame
     - No event matched the frames of stage 1
   * - ``restore_late_offsets``: every stored offset one word larger
     - A latency of 1,208,333 ps
   * - ``ethernet_reset_restart``: a bank restart just before the reset
     - ``BANK_STATUS`` differs across the reset
   * - Doctored copies of the host log of ``lane_restore``: a changed data
       word, a missing reply, no end line, an extra reply and a bad FCS
     - The reply check names the request, the count or the FCS
   * - ``swap_timing_late``: a bank change 5.7 us after the swap reply
     - The change is not at the next boundary
   * - ``capture_reset_flash_window``: the probe pointed at 0xA000, whose
       domain is not reset
     - Status 0 in the processing reset, not 3
   * - ``flash_hold_low``: ``flash`` with HOLD# low for 1 us
       (``+tb_flash_hold_low``)
     - The reports of ``spi_flash_model`` counted as errors
   * - ``flash_reset_idle``: ``flash_reset`` without the erase
     - ``FLASH_STATUS`` read busy while the flash model is idle
   * - ``ethernet_reset_late``: the release probe one cycle late
       (``+tb_probe_late``)
     - The ``BANK_STATUS`` read taken in cycle 2 after copy 0 fell
   * - ``ethernet_reset_spy_flash_window``: the spy probe pointed at 0xA000,
       whose unit answers in ``clk_eth``
     - Status 0 after the release, not 3
   * - ``ethernet_reset_sequencer_lane_enable``: the sequencer probe reading
       ``LANE_ENABLE``
     - ``CARD_STATUS`` not at step 0 with neither domain answering
   * - ``ethernet_reset_builder_crc``: the builder probe expecting CRC 0
     - ``BANK_CRC`` differs after the table write
   * - ``receive_stop_gap_late``: the read after the stop sent 100 ns late
     - The frame started in a later ``eth_rxc`` cycle than the first
   * - Doctored host log of ``receive_stop_gap``: the reply to
       ``locked_before`` once more after the stop, and one more request
       counted as executed
     - An old request answered again, and the executed count
   * - Doctored host log of ``flash``: ``programn_drive`` low after the wrong
       key, and one bit of the card's CRC
     - The reload check, and the reply check of ``crc_value``
   * - Doctored host log of ``capture``: one bit of record 1
     - Lane 14 of record 1 differs from the sent frame from bit 200
   * - Doctored host log and output log of ``spy_playback``: one bit of a
       half-word of lane 5, integer bit 100 of a played frame of lane 2
     - The stream is not in the bits sent on the lane, and the slot that
       plays the event differs from the model from frame bit 115
   * - The ``spy_error`` check given a freeze delay of three events
     - Recording stopped 162 words after the erroring frame, not 4 or 5
       frames later
   * - The ``spy_reset`` check given a read that shows the memories frozen
     - ``SPY_STATUS`` has recording 0 after the lane reset
   * - The ``LANE_STATUS`` checks of ``spread_53`` and ``spread_54`` given
       end reads of 0x00000040 and 0x00000001, and the move check of
       ``offset_reset_+1`` given a last event at 1200 ns
     - Event sync missing, event sync taken, and not 1208.333 ns
   * - The checks of ``spread_enable`` given one round written at word 5:
       ``MEASURED_OFFSET`` 0x3f on lane 0, ``LANE_STATUS`` 0x42 after the
       write, 0x01 after the reset, and output frames one event number low
       with the input-error bit, or with the right number and the bit
     - The position of the write with the invalid offset, the missing sync,
       the missing refusal, the low event number and the input-error bit

Four-state run
~~~~~~~~~~~~~~

Icarus 13 cannot read the RTL, because it has no typed assignment patterns,
no automatic variables in ``always`` blocks and no unpacked array parameters.
The Icarus run therefore simulates the design as Yosys elaborates it
(``elaborate.tcl``: ``read_slang --keep-hierarchy``, ``proc``, ``bwmuxmap``,
``write_verilog``) with the primitive models of ``sim/ecp5``. The hierarchy is
kept, so every hook reaches the same names as in Verilator. Registers without
an initial value start unknown, which is more pessimistic than the device,
where configuration clears every register. The elaboration, the build and
the 9 events take about 90 s in all. The HyperRAM and flash models take part
in this run too. With them the Icarus build of an elaborated design from the
same afternoon took 22 s and reported no model error.


Release runs
------------

The release runs keep every unit busy at the full event rate for far longer
than the other runs. They run outside CI and outside ``make tb-top-full``.
You start them with ``make tb-top-release``, which runs
``python3 tb/top/run_tb.py --release``. ``gen_run_case.py --release`` first
writes both cases into ``build/tb_top/release`` in two processes, with random
jet events on all 32 lanes every 450 ns at the boot settings. The two runs then
go side by side, one core each, and the runner prints the rate that Verilator
gives at ``$finish`` and the wall time of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it does
   * - ``release_busy``
     - ``release_busy``, 49,280 events, generator seed 306
     - The host reads the status registers of the next table in rounds
       250 us apart until the disarm. It arms capture at event 464, loads
       the weights of ``tests/cases/weights_synthetic_b.djw`` into bank 1
       from event 4600 (1082 words in 12 writes), verifies, swaps and polls
       the drain, disarms capture at event 9366 and reads all 278 records
       back through ``READOUT_DATA`` while the lanes run on. A last status
       round follows the readout. The spy records all the time.
   * - ``release_spy``
     - ``release_spy``, 20,480 events, generator seed 307, the first 19,709
       run
     - Sets ``PLAY_LOOP``, freezes on command at event 120, reads all 1020
       half-words of every lane in 128 reads, then plays the frozen pass,
       stops it about ten events into the third pass and records again. The
       readout takes about 8.6 ms, which sets the length of the case.

.. list-table:: Reads of a status round in ``release_busy``
   :header-rows: 1

   * - Register
     - Must read
   * - ``CARD_STATUS``
     - 0x304F with the release attempts (bits 11 to 8) of the first read
   * - ``CARD_FLAGS``, ``SCORE_ERRORS``, ``CAPTURE_OVERRUNS``
     - 0
   * - ``LANE_LOCKED``
     - 0xFFFFFFFF
   * - ``LANE_STATUS``
     - 0x1 (event sync)
   * - ``NO_RESULT_COUNT``
     - The value of the first read, which is 0 in run 025, because the count
       leaves out the frames sent before the first result
   * - ``SPY_STATUS``
     - Recording, no freeze, no playback, pass count 0, memory full from the
       second round on
   * - ``CAPTURE_STATUS``
     - Armed and configured while armed, never full, no overrun, a record
       count that never falls
   * - ``CAPTURE_COUNTS``
     - No skipped selection, a written count that never falls
   * - ``ETH_COUNTERS``
     - From one round to the next, ``rx_frames``, ``requests_executed`` and
       ``tx_frames`` rise by the number of requests sent and every other
       counter stays as it was

``release_busy`` passes when these hold:

* Every event from event 6 on carries exactly the frames of the bank it ran
  on, at 1200 ns on all four lanes. The frames of bank 1 are stage 1, and the
  change must come at the first or second event boundary after the swap
  request, as in ``bank_load``. That choice of boundary is the only freedom,
  and no event is relaxed.
* Every output lane carries as many good frames as there are events, with no
  break, and the latency is the same on every compared frame.
* Every reply is as expected, the bank load and drain as in ``bank_load``.
* After the disarm, ``CAPTURE_STATUS`` holds exactly as many records as
  there are events numbered 0 modulo 32 between the arm and the disarm, with
  no overrun, and ``CAPTURE_COUNTS`` has risen by the same number with no
  skipped selection.
* Every record that the count predicts is read back, and each holds, for all
  32 lanes, exactly the frame sent for its event. Record ``k`` holds the
  ``k``-th selected event after the arm. Event numbers repeat every 4096
  events, so the frame sent is the one with that number that ends last
  before the event's capture line.

Capture is armed at the capture line of an event numbered 16 modulo 32 and
disarmed at one numbered 22. A selected event's record reaches the capture
unit about 8.8 us after its capture line, and a command takes effect within
2.7 us of being sent, so no record is in flight at either command and both
counts hold the same events. A disarm at the event numbered 16 took effect
while the record of the selected event before it was still in the spy's
record buffer. The spy counted that record and the capture unit drained it,
as :doc:`interface` allows, and the counts differed by one.

A record takes 61.3 us over RGMII from one fetch to the next (fetch, status
poll after 6 us, and the 216 words of ``READOUT_DATA``), so the readout of
278 records lasts about 17 ms. The lanes must stay busy until the last status
round, because that round reads ``LANE_LOCKED`` and the frame checker needs
a frame of every event. The runner therefore allows 64 us per record and
disarms at the latest event numbered 22 modulo 32 whose readout of every
record kept, plus one, ends two status rounds before the last event of the
case. The case length of 49,280 events puts this disarm on event 9366,
where the shorter case of release 1.1 had it. The frame
checker holds up to 65,536 events.

``release_spy`` passes when these hold:

* The stream of every lane, read from the freeze group, is a word-aligned run
  of exactly the bits sent on that lane, found once, and ends with the lane's
  frame of the same newest event on all 32 lanes, in the first whole slot
  after the freeze command.
* The host tool's ``ring_events`` decodes 85 frames with a good CRC on
  every lane, of the same 85 events on every lane, the newest being the
  event that ends the streams. The lanes that wrote into the freeze group
  are printed.
* Playback is judged as in ``spy_playback``: every lane switches after its
  own frame end and returns after the stop, and every event slot from one
  event before the play command to eight events after the stop carries the
  model's frames of its own or of its recorded event at 1200 ns. Both full
  passes play all 85 recorded events.
* Every event outside that window is compared exactly, and every output lane
  carries as many good frames as there are events.

The events of the playback window are relaxed in the frame checker and
scored by the runner from the output log instead, so the runner also
requires the checker's relaxed count to equal the number of events in the
window.

The self-test of the release set gives the checks doctored copies of the
logs of the two runs, after they have run. Each copy must give its own
message, and that message must not already be in the run's own log.

.. list-table::
   :header-rows: 1

   * - Doctored copy
     - Must fail with
   * - ``release_busy_record_bit``: one bit of lane 17 in the middle record
     - The record differs from the sent frame
   * - ``release_busy_record_count``: the record count after the disarm plus 1
     - ``CAPTURE_STATUS`` has one record more than expected
   * - ``release_busy_spy_count``: the spy's written count minus 1
     - The spy selected one event fewer than the capture unit kept
   * - ``release_busy_late_record_bit``: one bit of lane 29 in the last
       record but one (276), which only the full readout reads
     - The record differs from the sent frame
   * - ``release_busy_counter``: ``requests_executed`` plus 1 in round 5
     - The counter rose by one more than the requests sent
   * - ``release_busy_card_status``: other release attempts in round 7
     - ``CARD_STATUS`` differs
   * - ``release_busy_lost_frame``: one frame fewer on output lane 2
     - The frames seen differ from the events
   * - ``release_spy_stream_bit``: one bit of a lane 17 spy read
     - The stream of lane 17 is not in the bits sent on it
   * - ``release_spy_played_bit``: one bit of a played frame of output lane 2
     - The played slot differs from the model from bit 115
   * - ``release_spy_late_switch``: lane 9 switching one event late
     - Lane 9 does not switch at its frame end


What was run
------------

Every figure below names the commit of the checkout it was taken at. A later
run of the same command supersedes an earlier one. The earlier figures are
kept where they explain a fix, and a figure whose run is not recorded is
marked as to be repeated. Every run used Verilator 5.046 or Icarus 13.

.. list-table:: Latest runs
   :header-rows: 1

   * - Command
     - Commit
     - Result
     - Time
   * - ``make tb-top-full``
     - d7cd36a (run 025)
     - 267 passed, 0 failed, every compared frame at 1200.0 ns, with the
       three wrap runs and the cases ``jet_time`` and ``jet_ranks``
     - About 12 min by the times of its logs, beside the other targets of
       ``make full``
   * - ``make test`` (its ``tb-top`` and ``tb-top-selftest`` targets)
     - d7cd36a, a second clean clone
     - 68 passed, 0 failed (34 runs, and 34 of 34 broken runs and host logs
       caught), and the self-test alone 34 passed
     - Part of 337 s for the whole of ``make test``
   * - ``make tb-top-capture-depth``
     - d7cd36a (run 025)
     - 4 passed, 0 failed (``capture_depth`` and 3 of 3 doctored host logs
       caught), figures in :doc:`capture`
     - 1,205 s for the run, after 177 s to write the case
   * - ``make fourstate``
     - d7cd36a (run 025)
     - Pass, no unknown value in 4,883 samples from 4,127 ns, 3 events
       compared at 1200.0 ns
     - 71 s for the run, after 23 s of elaboration and build
   * - ``python3 tb/top/run_tb.py --jobs 4``, the set of ``make
       tb-top-full``
     - ea4d3af
     - 247 passed, 0 failed, every compared frame at 1200.0 ns, with the
       per-lane freeze and switch: ``spy_playback`` scores all 85 events of
       every lane in both full passes
     - 13 min 8 s, with place and route running beside it
   * - ``python3 tb/top/run_tb.py --jobs 4``, the set of ``make
       tb-top-full``
     - 5ec334f
     - 247 passed, 0 failed, every compared frame at 1200.0 ns, with the
       receive, release, late-lane, release-write and playback runs
     - 13 min 20 s, with place and route running beside it
   * - ``make test`` (its ``tb-top`` and ``tb-top-selftest`` targets)
     - 5ec334f
     - 62 passed, 0 failed, and 34 of 34 broken runs and host logs caught
     - Part of 963 s for the whole of ``make test``
   * - ``make fourstate``
     - 5ec334f
     - Pass, no unknown value in 4,815 samples from 4,127 ns, 3 events
       compared at 1200.0 ns
     - 348 s
   * - ``python3 tb/top/run_tb.py --jobs 3``, the set of ``make
       tb-top-full``
     - c23ea27
     - 146 passed, 0 failed, every compared frame at 1200.0 ns
     - 10 min 20 s, of which ``flash_reload`` takes 219 s
   * - ``make tb-top-full``
     - 8113647
     - 146 passed, 0 failed, the four ``bank_load`` runs on the case
       ``bank_load_long``
     - Not recorded
   * - ``python3 tb/top/run_tb.py --ci --jobs 3``, the set of ``make
       tb-top``
     - c23ea27
     - 53 passed, 0 failed, with 27 of 27 broken runs and host logs caught
     - 3 min 7 s
   * - ``make fourstate``
     - c23ea27
     - Pass, no unknown value in 4,815 samples from 4,127 ns, 3 events
       compared at 1200.0 ns
     - 4 min 52 s
   * - ``python3 tb/top/run_tb.py --icarus``
     - c23ea27
     - Pass, 9 events, 3 compared, none mismatched, latency 1200.0 ns
     - 5 min 13 s
   * - ``python3 tb/top/run_tb.py --icarus``
     - b3623aa
     - Failed on unknown output bits (below), superseded by the run above
     - Not recorded

``make fourstate`` runs the same events in Icarus with the unknown-value
monitor of :doc:`coverage`. It passed at 1e7b614, failed from d4c2a79 on
because the lane side's reset copies were unknown before the first lane clock
edge, and passed again from 77c0e1d on, when those copies start in reset. The
runs at c23ea27 were made on that commit with only documents and
``flow/placement_png.py`` changed.

First full run, commit b3623aa (superseded)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs of this section were made at commit b3623aa, before the spy,
capture and flash units were in ``trigger_top``. They are kept for the fixes
they led to. The earlier figures of the reset and clock-loss runs were
reproduced.

.. list-table:: Full run (``python3 tb/top/run_tb.py --jobs 3``)
   :header-rows: 1

   * - Runs
     - Count
     - Exactly compared events per run
     - Latency
     - Result
   * - The 14 cases of ``tests/cases``, ``bank_swap`` among them, each at 0,
       3 and 7 ns
     - 39
     - 12 to 30
     - 1200.0 ns on every frame
     - Pass
   * - ``long_run`` and ``bank_one``, each at 0, 3 and 7 ns, ``long_run@drift``
     - 7
     - 114 and 94
     - 1200.0 ns
     - Pass
   * - ``proc_reset_*``, ``lane_reset_*``, ``clock_loss*``, as before
     - 54
     - As before
     - 1200.0 ns
     - Pass
   * - ``bank_load``, at 0, 3 and 7 ns and ``@drift``
     - 4
     - 1144, on bank 0, then bank 1, then bank 0
     - 1200.0 ns
     - Pass
   * - ``lane_restore``, at 0, 3 and 7 ns
     - 3
     - 54
     - 1200.0 ns
     - Pass
   * - ``ethernet_reset``, at 0, 3 and 7 ns and ``@drift``
     - 4
     - 50, with the recovery window relaxed
     - 1200.0 ns
     - Pass after the window was widened (see below)
   * - ``receive_reset``, at 0, 3 and 7 ns and ``@drift``
     - 4
     - 114
     - 1200.0 ns
     - Pass

The first full run gave 114 passed and 1 failed, and the second, with the
wider window below, 115 passed and 0 failed. In ``ethernet_reset@phase3000``
the divider release needed at least 15 attempts (``CARD_STATUS`` showed the
saturated count 0xF), so events 71 to 73 still carried no-result frames after
the window, which allowed 14. The frames were on time::

   event 71 number 0x007 capture line 3920 latency ns 1200.000 1200.000 1200.000 1200.000, no result
   ERROR 61103125 ps: event 71 (number 0x007) lane 0 bit 21 (status no result): expected 0, got 1 (192 bits differ in this event)

That window allowed 8 more attempts. It has since been replaced by the
recovery rules of "Recovery" in :doc:`clocks`, with a divider release that
takes at most two attempts.

In ``bank_load`` the first image (1082 words in 12 writes) took about 220 us
over RGMII, because every request takes about 2.7 us from its first byte to
the end of its reply and a write word takes 11 ``clk_eth`` cycles. Bank 1 was
first used by event 533, whose slot 0 came 1.4 us after the swap request was
sent and 1.2 us before its reply ended, and bank 0 again by event 1078, 1.6 us
after the second swap was sent. In every run with a host, the early
swap was refused with reason 6, the card's CRC equalled the host's and the
frames kept the latency of 1200 ns through both changes. In ``receive_reset``
the card answered two stale frames from its receive buffer, which the host
dropped, and executed the resent read once. Every register read in the first
``clk_eth`` cycle after a lane or processing reset returned 3, the scan
command sent during each lane reset returned 3, and both domains answered 144
to 151 ns after the release.

.. list-table:: Run times at b3623aa on the shared machine, 3 jobs
   :header-rows: 1

   * - Command
     - Runs
     - Time
   * - ``python3 tb/top/run_tb.py --ci`` (``make tb-top``)
     - 35 passed, 0 failed, with the self-test
     - 2 min 21 s, of which the build takes 72 s and the generated cases
       35 s
   * - ``python3 tb/top/run_tb.py`` (``make tb-top-full``)
     - 115 passed, 0 failed
     - 3 min 52 s, of which the build takes 98 s
   * - ``python3 tb/top/run_tb.py --self-test``
     - 17 of 17 broken runs and host logs caught
     - 1 min 33 s

The Icarus run of the first 9 events of ``random_full_rate`` failed at this
commit. The output frames of the first 4 events before the compared ones
carried the sync marker, the event number and a good CRC. From 13.52 us the
card's ``no_result_count`` and ``tx_word`` became unknown, and ``lane_tx`` was
``xxxx`` from 13.57 us, so the three compared events had unknown status, jet
and CRC bits and the status registers of the lane and processing domains read
as ``X``. The cause, never-reset toggles of ``lane_event_timer`` enabled from
registers that were unknown before the first lane clock edge, was found and
fixed later (:doc:`coverage`)::

   ERROR 14020833 ps: lane_tx is xxxx (on change)
   ERROR 14878125 ps: event 6 (number 0xffe) lane 0 bit 20 (status input error): expected 0, got x (636 bits differ in this event)

Each check was also seen to fail on a bad input. The self-test shows the frame,
latency, file and window checks. The unknown-value check failed in the Icarus
run above. A wrong ``+tb_bank_crc`` made the bank verify return status 6 and
the frames show bank 0. A stand-in card in ``build/tb_top`` that loops lanes 0
to 3 back showed the rest: a stand-in without ``CARD_STATUS`` failed the
running check, its ``clk_proc`` 2.5 ns off failed the phase check, its
register reads during a reset returned 0 and failed the reset probe, frames
4 bits late inside a ``recovery`` window failed the latency check, and
stale frames, mixed lanes and a no-result frame after results had resumed each
failed the ``no_result`` window.

Unit runs, commit 1e7b614
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit runs were first made while ``trigger_top`` had the capture and flash
units only. The runs that need the spy unit were then made on a private
build in the build folder, with ``spy_unit`` wired as :doc:`spy` describes.
The figures below come from the checkout at commit 1e7b614, in which the spy
unit is in ``trigger_top``, with the testbench that commit 21672c0 then
committed.

.. list-table::
   :header-rows: 1

   * - Run, each also at 3 and 7 ns
     - Figures
     - Result
   * - ``capture_arm``
     - Memory configured 150 us after the processing reset, the four
       refusals with reasons 8 and 2, record 0 fetched
     - Pass
   * - ``capture``, ``capture_long``
     - 3 and 8 records of consecutive selected events, every lane frame equal
       to the sent one
     - Pass
   * - ``capture_reset``
     - Reset inside a write burst, status 3 twice, status 0 176 ns after the
       release with ``CAPTURE_STATUS`` 0. The model reported the cut write
       word in some seeds.
     - Pass
   * - ``flash``
     - ID 0xEF4018, page read back, CRC over 288 bytes equal to zlib's,
       fallback page unchanged, refusals with reasons 2, 5 and 1
     - Pass
   * - ``flash_reload``, at 0 ns only
     - ``programn_drive`` fell 8,390.0 us after the key was sent and
       8,387.3 us after its reply, for 10,000 ns, and never before
     - Pass after the check was fixed (see below)
   * - ``flash_reset``
     - ``FLASH_STATUS`` 0x00000101 in the first cycle after the reset, with
       the flash model busy, one status poll cut inside its opcode
     - Pass
   * - ``spy_playback``, at 0 ns only
     - Lane 5 held lines 2148 to 6737, which hold 84 events whole. Played
       words from line 43458 to 53178, four slots cut by the jumps. On the
       design of commit c23ea27 the checker fails the first live events after
       playback (event 988, no-result frame) and the runner finds 36 wrong
       slots: 4 live slots before the jump, the first 6 and the last 4 slots
       of passes 1 and 2, the 9 slots of pass 3 and 3 live slots after it
     - Fail, the playback fix is not in this design
   * - ``capture_late_lane``, at 0 ns only
     - Records of events 0x140, 0x160, 0x180 and 0x1A0, lane 7 locked from
       event 0x14F. On the design of commit c23ea27 lane 7 holds zeros in
       every record::

          record 1 (event 0x160) lane 7 differs from the sent frame from bit 0,
          32 bits differ, the record holds zeros
     - Fail, the capture fix is not in this design
   * - ``release_write_-16`` to ``release_write_+4``, at 0 ns only
     - With the processing-side filter of ``lane_enable``, every event
       matched one setting, and the new one was used from event 31 up to
       offset -4 and from event 32 from offset -3. Each run took 5 to 10
       changes late in the processing synchronizer. With the plain
       two-flop copy of commit c23ea27, ``release_write_+1`` fails::

          event 31 (number 0xfdf) lane 0 bit 26 (jet rank 0 seed eta):
          expected 1, got 0
     - Pass, 20 of 21 without the filter
   * - ``spy_error``
     - Recording stopped 57 or 64 words after the erroring frame of lane 14
     - Pass
   * - ``spy_reset``
     - Status 3 twice, then 0 with the memories recording
     - Pass

Two faults were found on ``trigger_top``. The flash unit accepted a command
and a buffer write while a reload was pending, where :doc:`flash` refuses
both with reason 1. The command was refused from commit 2036a91 and the
buffer access from 35e8a58, and ``flash`` passes since. The
``ethernet_reset`` run then failed on a change of the Ethernet unit, which
keeps the session identifier through an Ethernet reset and returns it with
status 2. The control protocol now says so, and the run expects the old
identifier::

   ethernet_reset  FAIL  (host: old_session: data 0x00019c40, expected 0x00000000)

The full run of the same checkout also failed ``bank_load`` in all four
variants, because the host script had not finished when the case ended. The
second load now takes longer, and its bank change came at event 1118
instead of 1078, so the six polls after the last swap ran past the last
event. The run now waits up to 100 us for the script. The four runs failed
again from commit 7a4d75a on and pass since 8113647, which gives them the
1,400 events of ``bank_load_long``. A new case,
``lane_restart``, was not run, because its disturbance had no entry in the
runner. It is carried by ``lanes.hex`` alone, and with that entry it passes
at 0, 3 and 7 ns.

The first ``flash_reload`` run failed in the check itself, which counted the
start level of ``programn_drive`` at time zero as a rise. The check now looks
at the edges after the key only. One CI run tested a binary built before the
spy unit was wired in, while the runner found the instance in the sources
afterwards, so every spy window access got status 5. The runner now reads
the sources before it builds.

.. list-table:: Run times at 1e7b614 on the shared machine after the unit runs
   :header-rows: 1

   * - Command
     - Runs
     - Time
   * - ``make tb-top`` (2 jobs)
     - 53 passed, 0 failed, with 27 of 27 broken runs and logs caught
     - 4 min 36 s, against 2 min 21 s with 3 jobs before the unit runs
   * - ``make tb-top-full`` (2 jobs)
     - 146 passed, 0 failed
     - 10 min 7 s, of which ``flash_reload`` takes 268 s
   * - ``make tb-top-selftest``
     - 27 of 27 broken runs and host logs caught
     - 3 min 31 s

Receive and release runs
~~~~~~~~~~~~~~~~~~~~~~~~

The receive and release runs were made with Verilator 5.046 on the RTL of
commit c23ea27 and the testbench of this page.

.. list-table:: Run times on the shared machine, 2 jobs
   :header-rows: 1

   * - Command
     - Runs
     - Time
   * - ``make tb-top``
     - 59 passed, 1 failed (``receive_reset_request``), with 34 of 34 broken
       runs and host logs caught
     - 4 min 20 s
   * - ``make tb-top-full``
     - 165 passed, 16 failed (the receive runs below)
     - 14 min 0 s
   * - ``make tb-top-selftest``
     - 34 of 34 broken runs and host logs caught
     - 1 min 54 s

.. list-table::
   :header-rows: 1

   * - Runs
     - Figures
     - Result
   * - ``ethernet_reset`` (also ``@drift``), ``ethernet_reset_handler``,
       ``_spy``, ``_capture``, ``_builder``, ``_sequencer`` and
       ``flash_reset``, each at 0, 3 and 7 ns
     - Every copy fell on the first ``clk_eth`` edge after ``rst_eth``, and
       every access was taken in cycle 1 after it. Answers as in the release
       table: ``BANK_STATUS`` 0x00000B01 before and after, ``FLASH_STATUS``
       0x00000101, ``SPY_STATUS`` 0x00000011 5.4 to 10.9 us after the
       release, ``CAPTURE_STATUS`` 0 3.5 to 7.2 us after it, ``BANK_STATUS``
       0x00000B11 after the table write, ``CARD_STATUS`` 0
     - Pass, 22 runs
   * - ``receive_stop_gap``, ``receive_stop_reply``, each at 0, 3 and 7 ns and
       ``@drift``
     - Every reply once and in order, the read after the restart answered
       with all ones
     - Pass, 8 runs
   * - ``receive_reset_gap``, ``_request``, ``_reply``, each at 0, 3 and 7 ns
       and ``@drift``
     - Old requests answered again after the reset
     - Fail, 12 runs
   * - ``receive_stop_request``, at 0, 3 and 7 ns and ``@drift``
     - No reply to the read after the restart
     - Fail, 4 runs

After a reset of the receive domain alone the handler read the old receive
slots again, as ``eth_rx`` clears its commit pointer while the handler keeps
its release pointer (:doc:`ethernet`, "Decisions"). In ``receive_reset_gap``
and ``receive_reset_request`` it answered the open and the two reads before
the counter read with status 1 and the counter read with its stored reply.
The read after the reset was never answered, and the requests after it got
status 1 with the last number 3. In ``receive_reset_reply`` the three reads
before the long read were answered again with status 1, and the read after
the reset was then answered with its data::

   receive_reset_request  FAIL  (host: reply 4 at 23570 ns (client 0x00019c40 sequence 0 opcode 1 address 0x0000 status 1) repeats reply 0, so an old request was answered again)
   receive_reset_reply    FAIL  (host: reply 5 at 29418 ns (client 0x00019c40 sequence 1 opcode 2 address 0x0012 status 1) repeats reply 1, so an old request was answered again)

In ``receive_stop_request`` no reply came to the read after the restart or to
any request after it. The receive side is not reset when ``eth_rxc`` stops,
so the expected cause is that it took the 30 bytes of the cut read and the
read after the restart as one frame with a wrong FCS. The counters were not
read to confirm it::

   receive_stop_request   FAIL  (host: no reply 5 within 100 us, at 125382 ns)

A stop between frames or in a reply leaves the receive side idle, so those
runs pass. The receive runs replace ``receive_reset``, which dropped the
replies to older numbers as the host tool does and therefore passed. The
failing runs stay in the full set, and ``receive_reset_request`` in the CI
set, until the receive side is reset consistently with the handler. All of
them pass at the release commit d7cd36a (run 025).

Release runs, commit 87e075c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-top-release`` was run on commit 87e075c with the release runs
added to the testbench but not yet committed. The figures below come from
that run, which took 20 min 4 s in all with at most three processes at a time.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
     - Result
   * - Case writing, two processes
     - ``release_busy``: events 57 s, lanes 33 s, model 127 s, bank 1
       stage 73 s, 290 s in all. ``release_spy``: events 118 s, lanes 69 s, model
       214 s, 401 s in all. 404 s of wall time, 3.1 GB of memory at the peak
     - Done
   * - ``release_busy``
     - 10,240 events, 10,234 compared exactly, none relaxed, none
       mismatched, 1,200,000 ps on all 40,936 compared frames, 10,240 frames
       and no break on each lane. 222 requests, 16 status rounds, every reply
       as expected. Swap sent 2,318.1 us after time zero, bank 1 from event
       5144 at the first boundary after it. 278 records kept, 278 events
       selected by the spy with none skipped, no overrun, records 0, 1, 139
       and 277 equal to the frames sent. 237 s of wall time, 19.5 us/s
     - Pass
   * - ``release_spy``
     - 19,709 events, 19,510 compared exactly and 193 in the playback
       window, none mismatched, 1,200,000 ps on all 78,040 compared frames,
       19,709 frames and no break on each lane. All 32 lanes hold the 85
       events up to event 0x03D as sent. Playback scored 13 live slots, 85 in
       pass 1, 85 in pass 2 and 10 in pass 3, all exact. 377 s of wall time,
       23.6 us/s
     - Fail, 16 lanes stopped inside the freeze group
   * - Self-test of the release checks
     - 9 of 9 doctored logs caught
     - Pass

The runner ended with ``10 passed, 1 failed``. At 20 to 24 us of simulated
time per second, the busy run simulates its 4.6 ms of lanes in about four
minutes and the spy run its 9 ms in about six. Writing the 10,240 events of
the busy case with their expected frames of both banks takes about five
minutes, of which one is the random events, half a minute the lane bits and
three and a half the model.

In ``release_spy`` the memories hold every lane's bits and the playback is
exact, but 16 of the 32 lanes stopped 1 to 6 words inside freeze group 271.
The freeze group is the group that holds the word after the stop slot, and
in this case the release point that ends the stop slot is not the last word
of a group. A lane whose frame of the newest event ends inside that group
writes into it, so its stream read from the freeze group starts with the
tail of its newest frame. ``tools/card/spy.py`` then decodes events 0xFE9 to
0x03C from those 16 lanes and 0xFEA to 0x03D from the others, where
:doc:`spy` ("Freeze") gives the 84 newest frames whole on every lane::

   16 of 32 lanes stopped inside freeze group 271, so the stream read from that group starts with the tail of the newest frame (lane, words: 0,4 1,2 3,6 4,5 6,2 7,1 11,4 13,4 15,3 19,4 20,6 21,1 22,5 25,5 26,4 30,4)

``spy_playback`` reads lane 5 only, which stops before the freeze group in
its case. No single group can start every lane at its own frame end, because
the frame ends spread over up to 53 words, so the statement in :doc:`spy`
was wrong. It was corrected, the host tool gained ``ring_events``, and the
check was changed to the one above, at commit 3c45b4d.

Release runs, commit 957a146
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-top-release`` ran inside ``make full`` on a clean clone of the
release commit 957a146 (run 022), beside the other full-size targets. This
section supersedes the one above.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
     - Result
   * - Case writing, two processes
     - ``release_busy`` 301 s (model 120 s, bank 1 stage 76 s),
       ``release_spy`` 371 s
     - Done
   * - ``release_busy``
     - 10,240 events, 10,234 compared exactly, none relaxed, none
       mismatched, 1,200,000 ps on all 40,936 compared frames, 10,240 frames
       and no break on each lane. 222 requests, every reply as expected.
       Bank 1 from event 5144, at the first boundary after the swap. Capture
       armed at event 464 and disarmed at event 9366, 278 events selected
       and 278 records kept, no overrun, records 0, 1, 139 and 277 equal to
       the frames sent. 175 s of wall time, 26.4 us/s
     - Pass
   * - ``release_spy``
     - 19,709 events, 19,510 compared exactly and 193 in the playback
       window, none mismatched, 1,200,000 ps on all 78,040 compared frames,
       19,709 frames and no break on each lane. All 32 lanes hold the 85
       events up to event 0x03D exactly as sent, 16 of them wrote 1 to 6
       words into freeze group 271, and ``ring_events`` decodes events
       0xFE9 to 0x03D on every lane. Playback scored 13 live slots, 85 in
       pass 1, 85 in pass 2 and 10 in pass 3, all exact. 334 s of wall
       time, 26.7 us/s
     - Pass
   * - Self-test of the release checks
     - 9 of 9 doctored logs caught
     - Pass

The runner ended with ``11 passed, 0 failed``.

Wrap runs, commit 0f5aa4a
~~~~~~~~~~~~~~~~~~~~~~~~~

The capture and spy checks used to look frames up in dictionaries keyed by
the 12-bit event number, in which a later event with the same number
replaced an earlier one. In a case of more than 4,096 events they therefore
compared a record or a played slot with the frames of the event 4,096 events
later, and took the frame ends of the later events for those of the stream.
The checks now take events by their index in the case ("Event look-up in
long cases" above), and the single-lane and release playback checks share
one judgement. ``spy_playback`` and ``spy_error`` now also accept a lane that
stopped up to 8 words into the freeze group, as ``release_spy`` does.

Commit 0f5aa4a changes the model to eight jets with their time, while the
RTL still sends six, so every compared event fails on it. The runs below were
therefore made on a copy of 0f5aa4a with the changes of this section and
with ``model/`` and ``tests/cases/`` of its parent a20f929. The old checks
were run on the same copy with ``tb/top/unit_scripts.py`` of 0f5aa4a.

.. list-table::
   :header-rows: 1

   * - Run
     - Old checks
     - New checks
   * - ``capture_wrap``
     - Fail, the records compared with the frames of events 4576 on
     - Pass
   * - ``capture_wrap_late``
     - Pass
     - Pass
   * - ``spy_wrap``
     - Fail, lane 5 stopped 6 words into freeze group 181
     - Pass
   * - Doctored wrap logs
     - Not shown, the runs failed
     - 3 of 3 caught

The old checks reported::

   capture_wrap  FAIL  (host: record0: record 0 (event 0x1a0) lane 0 differs from the sent frame from bit 55, 26 bits differ; ...
   spy_wrap      FAIL  (host: lane 5: the frozen stream is not in the bits sent on the lane)

Given the stream located by the new checks, the old stream and playback
checks still failed on the passing log of ``spy_wrap``::

   lane 5: the frozen stream ends at line 38155, which ends no frame
   lane 5 sent no frame that ends at line 38155

Each wrap run simulates 5,000 events (2.25 ms of lanes plus the start-up)
in 73 s to 80 s of wall time at about 31 us/s. Every compared frame came at
1200.0 ns with no mismatch, and ``spy_wrap`` scored 69 live slots, 85 in pass
1, 85 in pass 2 and 10 in pass 3. ``python3 tb/top/run_tb.py --wrap --jobs
3`` took 3 min 0 s, of which writing the case took 54 s.

.. list-table::
   :header-rows: 1

   * - Command, on the copy described above
     - Result
     - Time
   * - ``python3 tb/top/run_tb.py --ci --jobs 3``, the set of ``make
       tb-top``
     - 62 passed, 0 failed, with 34 of 34 broken runs and host logs caught
     - 2 min 15 s
   * - ``python3 tb/top/run_tb.py --directed capture_long``
     - Pass, 1,150 events, 1,144 compared
     - 4 min, with the build
   * - ``python3 tb/top/run_tb.py --release --jobs 2``, the set of ``make
       tb-top-release``
     - 11 passed, 0 failed. ``release_busy`` and ``release_spy`` pass with
       the figures of "Release runs, commit 957a146" (bank 1 from event
       5144, 278 records, 16 lanes inside freeze group 271, playback 13
       live slots and 85, 85 and 10 played), 9 of 9 doctored logs caught
     - 12 min 49 s, of which writing the cases took 255 s

On 0f5aa4a with its own model, ``make tb-top`` ended with ``0 passed, 29
failed`` and ``make tb-top-selftest`` with ``0 passed, 1 failed``. Every
failing run stopped at its first compared event on the time field of jet
rank 0, so the checks of this section were not reached there. The full set
and ``--capture-depth`` were not run.

Release runs, commit d7cd36a
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make tb-top-release`` ran inside ``make full`` on a clean clone of the
release commit d7cd36a (run 025), beside the other full-size targets. This
section supersedes "Release runs, commit 957a146" above.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
     - Result
   * - Case writing, two processes
     - ``release_busy`` 123 s (model 49 s, bank 1 stage 36 s),
       ``release_spy`` 168 s (model 94 s), 169 s in all
     - Done
   * - ``release_busy``
     - 10,240 events, 10,234 compared exactly, none relaxed, none
       mismatched, 1,200,000 ps on all 40,936 compared frames, 10,240 frames
       and no break on each lane. 222 requests, every reply as expected.
       Bank 1 from event 5144, the swap sent 2,318.1 us after time zero.
       Capture armed at event 464 and disarmed at event 9366, 278 events
       selected (278 written, none skipped) and 278 records kept, no
       overrun, records 0, 1, 139 and 277 equal to the frames sent. 101 s
       of wall time, 46.4 us/s
     - Pass
   * - ``release_spy``
     - 19,709 events, 19,510 compared exactly and 193 in the playback
       window, none mismatched, 1,200,000 ps on all 78,040 compared frames,
       19,709 frames and no break on each lane. All 32 lanes hold the 85
       events up to event 0x03D exactly as sent, 16 of them wrote 1 to 6
       words into freeze group 271, and ``ring_events`` decodes events
       0xFE9 to 0x03D on every lane. Playback scored 13 live slots, 85 in
       pass 1, 85 in pass 2 and 10 in pass 3, all exact. 181 s of wall
       time, 49.4 us/s
     - Pass
   * - Self-test of the release checks
     - 9 of 9 doctored logs caught
     - Pass

The runner ended with ``11 passed, 0 failed``. Every event count, frame
count, swap event, record and playback figure is the same as in run 022. The
lines of the runner::

   release_busy                         events 10240 compared 10234 mismatched   0 latency  1200.0 to  1200.0 ns  101 s  PASS
   release_spy                          events 19709 compared 19510 mismatched   0 latency  1200.0 to  1200.0 ns  181 s  PASS
   self-test: 9 of 9 doctored release logs caught

Release runs, full readout on the working tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of this section were not taken at a commit. ``make
tb-top-release`` was run on the uncommitted working tree that makes
``release_busy`` read every record back, on top of commit fd95249, and for
comparison on an unchanged copy of fd95249. Other jobs shared the machine
with both runs, so the wall times are rough. For ``release_busy`` this
section supersedes "Release runs, commit d7cd36a". ``release_spy`` gave the
same figures as there.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
     - Result
   * - Case writing, two processes
     - ``release_busy`` 737 s (events 159 s, lanes 68 s, model 306 s, bank 1
       stage 204 s), ``release_spy`` 197 s
     - Done
   * - ``release_busy``
     - 49,280 events, 49,274 compared exactly, none relaxed, none
       mismatched, 1,200,000 ps on all 197,096 compared frames, 49,280
       frames and no break on each lane. 1,044 requests, every reply as
       expected. Bank 1 from event 5144, the swap sent 2,318.1 us after time
       zero. Capture armed at event 464 and disarmed at event 9366, 278
       events selected (278 written, none skipped) and 278 records kept, no
       overrun. All 278 records read back between 4,237.0 us and 21,290.6 us,
       61.344 us apart, each equal on all 32 lanes to the frames sent for its
       event. The last status round, at 22,075.9 us, read as expected. 514 s
       of wall time, 43.2 us/s
     - Pass
   * - ``release_spy``
     - The figures of "Release runs, commit d7cd36a", 234 s of wall time
     - Pass
   * - Self-test of the release checks
     - 10 of 10 doctored logs caught
     - Pass

The runner ended with ``12 passed, 0 failed``. Its lines for the new
readout::

   release: capture kept 278 records, the spy selected 278 events (278 written, 0 skipped), 278 expected
   release: 278 of 278 records read back, 0 of them differ from the frames sent
   release_busy                         events 49280 compared 49274 mismatched   0 latency  1200.0 to  1200.0 ns  514 s  PASS
   release_busy_late_record_bit         check     caught: record276: record 276 (event 0x420) lane 29 differs from the sent frame from bit 163, 1 bi
   self-test: 10 of 10 doctored release logs caught

The script before this change read records 0, 1, 139 and 277 only, so the
flipped bit of ``release_busy_late_record_bit`` in record 276 can only be
caught by the full readout. The check that every record kept was answered
was given the passing host log cut after record 200, and it reported ``201
of the 278 records kept were read back``. Given only the first 20,000
events of the case, the runner finds no disarm after the bank load that
leaves time for the readout, and it lists ``release_busy`` as not run.

.. list-table:: ``make tb-top-release`` before and after the full readout
   :header-rows: 1

   * - Figure
     - fd95249, 4 records read
     - Working tree, 278 records read
   * - ``release_busy`` events
     - 10,240
     - 49,280
   * - Case writing
     - 162 s
     - 742 s
   * - ``release_busy`` simulation
     - 107 s, 43.2 us/s
     - 514 s, 43.2 us/s
   * - Whole command
     - 9 min 37 s
     - 24 min 29 s
   * - Largest process
     - 3.1 GB
     - 11.0 GB
   * - Result
     - 11 passed, 0 failed
     - 12 passed, 0 failed

The 278 record requests alone take 17.05 ms of the 22.2 ms that
``release_busy`` now simulates, and the case writing grows with it because
the model scores every event with both banks. ``make fourstate`` still
passes with the larger frame checker (99 s against 91 s for the run on the
unchanged copy, the same memory). No status round is made during the
readout.

Fallback runs, working tree of ``20eca2d``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four fallback runs pass with ``run_tb.py --fallback``. The build of
``tb_fallback`` takes 18 s, and the four runs take 15 to 20 s with 2 jobs,
at 550 to 830 us of simulated time per second, so they add well under a
minute to ``make tb-top``.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
     - Figures
   * - ``fallback_session``
     - 10.1 ms
     - 16 s
     - ``led[1]`` on at 6,748 ns, open answered at 7,777 ns, ``eth_reset_n``
       high at 10,000,148 ns, ``led[0]`` 12,500 cycles after each preset
   * - ``fallback_flash``
     - 8.9 ms
     - 15 s
     - ``programn_drive`` low from 8,878,172 ns for 10,000 ns, the key sent
       at 488,138 ns and its reply ended at 490,866 ns
   * - ``fallback_lock_loss``
     - 0.3 ms
     - 0.4 s
     - ``led[1]`` off at 10,388 ns (``osc125`` stopped at 8,346 ns), on at
       17,404 ns, new open answered at 18,433 ns
   * - ``fallback_ethernet_frames``
     - 0.16 ms
     - 0.3 s
     - 22 frames received, every counter change as expected

Each check was seen to fail on a copy of ``fallback_top`` with one planted
fault, run with ``--fallback --dut``. The table gives the first failing line
of each. None of these faults is in ``fallback_top``.

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - First failing line
   * - ``lane_tx`` driven 0001
     - ``lane_tx is 0001, not 0000 (after time zero)`` in every run
   * - ``hram_cs_n`` driven low
     - ``hram_cs_n is 0, not 1 (after time zero)`` in every run
   * - ``hram_dq`` driven 0
     - ``hram_dq 00 and hram_rwds 1, not released to the pull-ups``
   * - ``led[2]`` on
     - ``led[3:2] is 01, not 00 (on change)``
   * - Flash unit built with ``FALLBACK_IMAGE = 0``
     - ``FLASH_STATUS 0x00000000 has fallback 0, expected 1`` in three runs
   * - Spy and capture windows answering status 3
     - ``spy_data_read`` and ``spy_after`` answered with status 3, expected 5
   * - ``lane_in_reset`` of ``card_control`` tied low
     - ``lane_locked`` and ``lane_after`` answered with status 4, expected 3
   * - ``led[0]`` from bit 23 of the counter
     - ``led[0] went to 1 -0 cycles after the counter was set to 16764716``
   * - ``led[1]`` tied off
     - ``led[1] changes [], expected one rise at the open``, and the same in
       ``fallback_lock_loss``
   * - ``rst_eth`` not taken from the lock of PLL_ETH
     - ``old_session`` answered with status 0, expected 2
   * - Reload delay of 2^19 cycles
     - ``programn_drive fell at 4683868 ns, before the reload delay``
   * - PHY reset of 1,000,000 cycles
     - ``eth_reset_n rose at 8000148 ns, not within 2000 ns after 10000000 ns``
   * - ``geo_addr`` bit 0 inverted into ``card_control``
     - No ARP reply, so ``no reply 1 within 100 us`` in every run

Not built or not checked
~~~~~~~~~~~~~~~~~~~~~~~~

* The frames of the events inside a relaxed window are not predicted, because
  the model cannot express a reset or a stopped clock. Exact expected frames
  for them need the model to take the disturbance from ``case.json``.
* The clock and Ethernet windows take ``rst_lane`` at its bound, which is
  up to two events later for the hunt than the release in the runs (one
  divider attempt instead of two, and the slack of the synchronizers), so
  those runs recover up to two events inside their windows.
* The relation of ``release_strobe`` to the release point is checked only
  through the capture records, which hold the right events, and through
  ``CAPTURE_COUNTS``, which ``release_busy`` reads for skipped selections.
* The flash window lives in ``clk_eth``, so no request can reach it while its
  own domain is in reset. Its reset test is the read in the first cycle after
  the Ethernet reset.
* ``flash_reload`` sees the PROGRAMN pulse at the pin only. What the
  configuration engine does with it, and the fallback after a failed load,
  cannot be simulated (:doc:`flash`).
* No top-level run stops ``osc125`` while PROGRAMN is low. The flash
  unit's testbench resets the Ethernet domain at four points of the pulse
  instead, and a reset that begins before the last low cycle stretches the
  pulse by its own length (:doc:`flash`, "Reload").
* The HyperRAM read timing is that of the model (tCKD 4 ns). The slow corner,
  which :doc:`capture` shows is not met, is not simulated.
* A weight write or restart refused as busy (reason 5) is not reached over
  RGMII. A request takes about 2.7 us from its first byte to the end of its
  reply, and the old bank has drained about 1.2 us after the event boundary,
  so a restart sent after the swap reply finds the idle bank empty.
* The receive reset is made by forcing ``rst_rx`` of the Ethernet unit,
  because the card has no reset of that domain alone. Logic that acts on the
  input of the receive reset synchronizer is not reached by it. The stop
  runs stop ``eth_rxc`` for 2 us only, and no shorter stop is run.
* After an Ethernet reset the card holds the PHY in reset for 10 ms
  (``eth_reset_n``), which ``rgmii_host`` ignores. ``ethernet_reset_handler``
  therefore shows what the card's pins accept in the Ethernet unit's first
  cycle, not what a PHY would send then. The PHY start-up writes follow
  100 ms after the PHY reset ends, later than any run, so only the Ethernet
  unit testbench sends them.
* Copy 7 of ``rst_eth`` (status LEDs) takes no access and is not probed.
  Copy 8 (window select) has no probe of its own. It leaves reset on the
  same edge as every other copy, and the probes of copies 3 and 4 reach their
  units through it a few cycles after that edge. The data that the capture
  window returns once its domain answers is printed, not checked.
* The lane command sent during a lane reset, the read in the first cycle
  after a domain reset and the Ethernet reset probe are not shown to fail on
  a design that accepts a transfer in reset. The probe is shown to fail when
  the bank state changes across the reset.
* ``SYNC_SLIP_COUNT`` is printed, not checked. It reads 7 or 8 after every lane
  reset, from the event toggles missing during the relock as :doc:`lane_side`
  describes, and 0 in every other run.
* The whole-frame check runs only in ``lane_command_reset`` and
  ``spread_54``. It passes a whole good frame that a lane sends between a
  lane reset and the next sync, which the ``recovery`` window accepts when
  it carries the event's number at 1200 ns.
* Line coverage and the netlist smoke test are separate commands, with
  their results in :doc:`coverage`.
* The release runs use one processing clock phase and the nominal Ethernet
  clock periods, with no reset or clock loss. The status rounds of
  ``release_busy`` leave ``BANK_CRC`` and the lane offsets unread, and none
  is made during its 17 ms readout.

* The fallback runs stop at 10.1 ms, so the PHY start-up writes over MDIO,
  100 ms after the PHY reset, and the second PHY reset after a lock loss of
  PLL_ETH are not reached. ``led[0]`` is seen over forced counter values,
  not over a whole period of 268 ms. ``tb_fallback`` has no four-state run,
  no reset copies for ``send_at_release`` and no receive disturbance runs.
  A HyperRAM bus pin that the image drove high would read like a released
  one against its pull-up, so only a pin driven low is caught.

Open problems
~~~~~~~~~~~~~

* The plusarg ``+ecp5_phase_ps_<instance>`` of the ``EHXPLLL`` model takes the
  instance name from ``%m`` inside the named block ``setup``, so every PLL reads
  ``+ecp5_phase_ps_setup`` and ``+ecp5_phase_ps_pll_proc`` has no effect. The
  testbench sets ``phase_offset_ps`` of the instance instead.
