Interface
=========

You see the card through three interfaces: the 32 receive lanes and the four
output lanes, whose frames are given in :doc:`specification`, the control port
on Gigabit Ethernet, and the registers behind it. This page gives the ports,
the control protocol and every register, and says what happens wherever two
requests can meet on one address or resource.

Ports
-----

Every port, its pin, bank and I/O standard is in :doc:`pin_plan`. The table
gives the function and the clock of each group.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk40``
     - in
     - 40 MHz
     - Crossing clock, LVDS, reference of the lane and processing PLLs
   * - ``lane_rx[31:0]``
     - in
     - 480 Mb/s from ``clk40``
     - Receive lanes, LVDS, one frame of 216 bits per event
   * - ``lane_tx[3:0]``
     - out
     - 480 Mb/s from ``clk40``
     - Output lanes, LVDS, one frame of 216 bits per event
   * - ``osc125``
     - in
     - 125 MHz
     - Local oscillator, reference of the Ethernet PLL
   * - ``eth_rxc``, ``eth_rxd[3:0]``, ``eth_rx_ctl``
     - in
     - ``eth_rxc``
     - RGMII receive at 1000 Mb/s, the PHY adds the clock delay. Frames of
       a link at 100 or 10 Mb/s are refused (``ETH_LINK``).
   * - ``eth_txc``, ``eth_txd[3:0]``, ``eth_tx_ctl``
     - out
     - 125 MHz
     - RGMII transmit, ``eth_txc`` 1.8 ns (81 degrees) after the data
   * - ``eth_mdc``, ``eth_mdio``
     - out, inout
     - 1.95 MHz (``clk_eth`` divided by 64)
     - PHY management. After each PHY reset the card limits the PHY to
       1000BASE-T (:doc:`ethernet`).
   * - ``eth_reset_n``
     - out
     - none
     - PHY reset, held low for 10 ms after configuration and after every
       Ethernet domain reset
   * - ``hram_ck``, ``hram_cs_n``, ``hram_rwds``, ``hram_dq[7:0]``,
       ``hram_reset_n``
     - out, inout
     - 100 MHz
     - HyperRAM of the capture unit (:doc:`capture`)
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``, ``flash_wp_n``,
       ``flash_hold_n``
     - out, inout
     - 31.25 MHz (``clk_eth`` divided by 4)
     - SPI flash after configuration, driven by the flash updater (:doc:`flash`)
   * - ``geo_addr[5:0]``
     - in
     - none
     - Geographic address, read through ``GEO_ADDRESS``
   * - ``programn_drive``
     - out
     - none
     - Pulls the PROGRAMN net low to reload the device
   * - ``led[3:0]``
     - out
     - none
     - Status lights, below

.. list-table:: Status lights of the trigger image
   :header-rows: 1

   * - Light
     - Shows
   * - ``led[0]``
     - Blinks at 0.93 Hz while ``clk_eth`` runs and the Ethernet domain is out
       of reset
   * - ``led[1]``
     - ``clk40`` present
   * - ``led[2]``
     - Event sync on the lane side. The light keeps its state while
       ``clk40`` is absent and goes out when the lane clock restarts in
       reset after the clock returns.
   * - ``led[3]``
     - A control session is open

The fallback image blinks ``led[0]`` at 3.7 Hz, shows the open session on
``led[1]`` and keeps ``led[2]`` and ``led[3]`` off.

Jets at the output lanes
------------------------

Every event gives one frame on each output lane, and the four frames start
together. The card sends all eight windows of an event as ranks 0 to 7, two
on each lane. The frame layout, the jet record and the ranking key are in
:doc:`specification`.

.. list-table::
   :header-rows: 1

   * - Output lane
     - First record
     - Second record
   * - ``lane_tx[0]``
     - Rank 0
     - Rank 1
   * - ``lane_tx[1]``
     - Rank 2
     - Rank 3
   * - ``lane_tx[2]``
     - Rank 4
     - Rank 5
   * - ``lane_tx[3]``
     - Rank 6
     - Rank 7

An output rank is the position after ranking, not the seed rank that chose
the engine. Valid jets come first, then errored jets, then the all-zero
records of the windows without a seed. An event with ``n`` seeds therefore
fills ranks 0 to ``n - 1``, and ``lane_tx[3]`` holds two zero records below
seven seeds, rank 6 alone with seven and both ranks with eight.

.. list-table:: Records as seen on a lane
   :header-rows: 1

   * - Record
     - Valid
     - Error
     - Other fields
   * - Valid jet
     - 1
     - 0
     - Seed eta and phi, score, calibrated energy, window energy, seed energy
       and the energy-weighted time ``t_w`` of the window
   * - Errored jet
     - 0
     - 1
     - Zero
   * - Window without a seed
     - 0
     - 0
     - Zero
   * - Every record of a no-result frame
     - 0
     - 0
     - Zero

The time field holds ``t_w`` as "Energy-weighted time" in
:doc:`specification` defines it. In a valid jet a time of 0 is a real time
(every counted tower at code 0), so only the valid bit tells a jet from an
empty record. No two seeds have the same ranking key,
so the order of the ranks is never free.

.. include:: control_protocol.inc

.. include:: registers.inc

Requests that meet
------------------

The control port serves one request at a time, in the order of the session's
sequence numbers, and the register bus carries one access at a time, so two
host accesses never meet inside the card. The tables give the outcome where a
host access meets the card's own activity, a reset or an earlier access whose
effect is still running. "Free" means that the card makes no promise about
the order, and the host must not depend on it.

Control port and card registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two hosts open sessions
     - The open with the newer identifier holds the session. Every request of
       the other host gets ``NOT_SESSION_HOLDER`` with the holder's identifier
       and executes nothing.
   * - A repeated request and the next one
     - A repeat of the last number replays the stored reply and executes
       nothing. Any other number but the next one is rejected.
   * - Write to ``CARD_IP`` and the reply of the same request
     - The reply leaves from the address that the request was sent to. Later
       requests must go to the new address. The reply to a write of
       ``CARD_MAC_HIGH`` or ``CARD_MAC_LOW`` leaves from the new MAC
       address.
   * - Write to a setting and an event in progress
     - Settings are sampled once per event, in the mask cycle on the
       processing side and at the release point on the lane side. An event
       uses the old or the new value throughout, never a mix. Which event
       first uses the new value is free within two events. ``EDGE_ROWS`` and
       ``SEED_THRESHOLD`` are taken together, but a request that writes both
       makes two accesses, so one event can see only the first.
   * - Host clear of a sticky flag and the hardware setting it in the same
       cycle
     - The hardware set wins, so an event is never lost. The host reads the
       flag again after clearing it.
   * - Register access and a domain in reset
     - The access gets status 3 and does nothing there, also in the first
       cycles after the reset ends until the domain answers. A register kept
       in ``clk_eth`` answers in every state of the other domains, whatever
       it counts (``SCORE_ERRORS``).
   * - Lane command and a lane reset
     - A scan or snapshot that the reset cuts short is dropped, and its
       pending bit in ``LANE_STATUS`` clears. A pending measure clears with
       the lane side's own measurement after it syncs again. A command sent
       during the reset gets status 3.
   * - Measure and a running output
     - A measure is refused with reason 1 unless ``OUTPUT_STOP`` is set.
   * - ``IO_LATENCY`` write and a running output
     - Refused with reason 1 unless ``OUTPUT_STOP`` is set, because the
       launch point moves.
   * - Window access and a unit that does not answer
     - The control unit answers status 4 after 60,000 ``clk_eth`` cycles. Every
       later window access gets status 4 at once until the late answer has
       arrived or the Ethernet domain is reset, so a late answer is never
       taken as the reply to another request. The first access may still take
       effect. Accesses outside the windows are served as usual.
   * - Result written and frame launched for the same event
     - The processing side writes the result about 100 ns before its
       launch, inside the window that :doc:`lane_side` derives, and the next
       write to the same entry comes about 790 ns later. The lane side clears
       the entry's valid mark at the launch, whether it sent the jets or not,
       so a result is sent at most once.

Bank load, verify and swap
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Weight write and the engines reading weights
     - Writes go only to the idle bank, and are refused with reason 5 while
       it is pending or draining, so a bank that an event reads is never
       written.
   * - Swap and events in flight
     - Every event takes one bank at its first tower slot and keeps it until
       its result is written. Events in flight finish on the old bank.
   * - Write, verify or load restart while the processing domain is in reset
     - Done as while it runs. These live in ``clk_eth``, and the idle bank
       is neither selected nor in use.
   * - Swap while the processing domain is in reset
     - Accepted from the verified state. The bank stays pending until the
       domain runs again, and the first event after the reset takes the new
       bank.
   * - Processing reset while the idle bank is pending
     - The bank stays pending, and the first event after the reset makes it
       active.
   * - Processing reset while the idle bank is draining
     - The in-use flags fall in the reset, so the old bank becomes verified
       or empty at once. The events that still used it are lost in the reset.
   * - Write, verify, swap or restart and an Ethernet domain reset
     - The bank state and the CRC are kept. A write that the reset meets is
       either written and counted in the CRC or neither, and its reply is
       lost. Compare ``BANK_CRC`` with your own CRC of the words sent, or
       restart the load.

Spy and playback
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Freeze command and a CRC error in the same cycle
     - One freeze starts, counted from that cycle. It is taken as the
       command's, so ``FROZEN_BY_ERROR`` stays clear.
   * - CRC error while a freeze is pending or the memories are frozen
     - Ignored. The running delay is not restarted, and ``FROZEN_BY_ERROR``
       keeps the value of the freeze that is pending.
   * - Freeze command while a freeze is pending or the memories are frozen
     - Done, and nothing changes
   * - Record command while a freeze is pending
     - The freeze is cancelled, ``FROZEN_BY_ERROR`` clears and recording goes
       on. A lane that has already stopped in the stop slot records again from
       the third word after the command, and its words in between keep their
       older data. The count of written groups restarts and ``MEMORY_FULL``
       clears.
   * - Record command while recording
     - Done, in any word of a group. It restarts the count of written groups
       and clears ``MEMORY_FULL``.
   * - ``SPY_DATA`` read or write while recording or a freeze is pending
     - Refused with reason 1
   * - ``SPY_DATA`` read or write, or play command, while playback waits or
       runs
     - Refused with reason 2, until the lanes see the pins again
   * - ``SPY_DATA`` read and write of the same half-word
     - In the order sent. A write lands in the memory before its answer, so
       a later read returns the written value.
   * - Capture record being read from the memories when a freeze stops
       recording
     - The record is finished from the frozen memories. Until then every
       ``SPY_DATA`` access and every play or record command is refused with
       reason 3. A record is finished about 1040 lane cycles after the
       release point of its event (:doc:`spy`).
   * - Play command and the stop slot
     - Playback starts at the next pass of the stop slot, so the command may
       wait up to 4590 lane words (38 us) and the slot.
   * - Stop command and a running pass
     - Each lane returns to the pins after its own frame end in the first slot
       that starts at least 23 words after the command. A stop without
       playback is done and changes nothing.
   * - ``PLAY_LOOP`` written while playback runs
     - Taken at the next end of a pass, decided 22 words before its last slot
       ends
   * - Capture selection and playback
     - Events are selected only while the memories record, so nothing is
       captured from played frames.
   * - Capture selection and a record being read or a full record buffer
     - The selected event is skipped and counted in ``CAPTURE_COUNTS``.
   * - Lane reset and a freeze, playback or capture record
     - A freeze that has not yet ended is cancelled, ``FROZEN_BY_ERROR``
       clears and recording goes on. In the stop slot the lanes that have
       stopped record again, and the group count restarts and
       ``MEMORY_FULL`` clears as after a record command. A completed freeze
       is kept. Playback stops, and the lane side sees the pins from the
       fourth cycle of the reset. A record being read is dropped before it
       is published.
   * - Spy access and a lane reset
     - Status 3, also for a request in flight. A write answered with status 3
       may still have taken effect.
   * - Spy access and an Ethernet domain reset
     - The lane clock completes the request in flight, and its answer is
       lost. The next request waits for that answer before it starts.

Capture
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Arm while armed
     - Done. The data window no longer holds a fetched record.
   * - Arm before the memory is configured
     - Done. Records are kept from the time the memory is configured.
   * - Arm while records taken before a disarm are still being written
     - Done. The new records follow the old ones.
   * - Arm while a fetch is in progress
     - Refused with reason 9
   * - Arm while full
     - Refused with reason 10
   * - Disarm while a record arrives
     - A record that had started is kept and written. Disarm is never
       refused.
   * - Fetch, data read or clear while armed
     - Refused with reason 8, because readout and capture share the memory
       bus and the buffer
   * - Fetch, data read or clear while records are being written or a fetch
       is in progress
     - Refused with reason 9
   * - Record that arrives while both buffer slots are taken
     - Drained and counted in ``CAPTURE_OVERRUNS``
   * - Record that arrives after the memory became full or capture was
       disarmed
     - Drained without being counted. The spy may have selected it before it
       saw ``capture_enable`` fall.
   * - Capture access and a processing reset
     - Status 3 from the request of the reset until the domain answers, also
       for an access in flight. Capture is disarmed, the record count, the
       full flag and the overrun count clear, a burst in progress is cut and
       its record is lost. The memory keeps its contents.
   * - Capture access and an Ethernet domain reset
     - The access in flight is dropped without an answer. If it had reached
       the processing domain it was carried out, so read the status before
       repeating a command. The processing domain is reset after it, so
       capture is disarmed, the record count and the flags read 0, and the
       records written before are kept.

Flash
~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Command or buffer access while a command runs
     - Refused with reason 1 until the flash reports that it is not busy
   * - ``FLASH_ADDRESS`` or ``FLASH_LENGTH`` written while a command runs
     - Done, for the next command. The running command has copied both by
       then (see `Flash window`_).
   * - Reload while a command runs
     - Refused with reason 1, because the device would load a half-erased
       slot. A wrong key gets reason 5 in any state.
   * - Command, buffer access or reload while a reload is pending
     - Refused with reason 1 from the accepted reload until the end of the
       PROGRAMN pulse, so the reload never cuts an erase or a program.
       Register reads are served.
   * - Ethernet domain reset while a command runs
     - Chip select rises at the next clock edge. The flash finishes its own
       erase or program, and the unit comes out of reset busy and polls the
       flash status. Every command is refused with reason 1 until the flash
       is done. A page program cut by the reset can leave part of the page
       programmed, so repeat the update from the erase.
   * - Ethernet domain reset while a reload is pending
     - The reload still happens. Its wait and its pulse hold while
       ``rst_eth`` is high, so PROGRAMN falls 1,048,576 running ``clk_eth``
       cycles after the answer, later by the length of the reset. The reply
       may be lost, so open a new session and read ``FLASH_STATUS``, whose
       bit 1 stays set until the pulse ends.
   * - Ethernet domain reset while PROGRAMN is low
     - The pulse is stretched by the length of the reset. PROGRAMN stays low
       through the reset and rises when the count of 1,250 cycles has run
       out after it, and no second pulse follows. A reset that begins in the
       last low cycle leaves the pulse at 1,250 cycles. ``FLASH_STATUS``
       bit 1 stays set until the pulse ends.
   * - Reload whose answer is lost
     - ``FLASH_STATUS`` gives the outcome. Bit 1 is set while the reload is
       pending, and bit 2 has changed once the card runs the other image.
       Read it before you send the key again, in a new session if the old
       one was closed, because a key sent after a completed reload starts a
       second one.
   * - Flash access and the reply to the reload
     - The unit waits 8.4 ms after answering the reload, so the reply leaves
       the card before PROGRAMN falls.
