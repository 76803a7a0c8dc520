Design of the main path
=======================

The main path is split into units that meet at the interfaces below. Every
signal named here is synchronous to the clock given for its group. Constants
come from ``rtl/trigger_pkg.sv``.

Clock domains
-------------

All lane logic in the fabric runs on one lane clock, ``clk_lane`` (120 MHz). The
I/O wrapper delivers every receive lane as one 4-bit word per ``clk_lane``
cycle, bit 3 first in time, and takes every transmit lane the same way. The
processing logic runs on ``clk_proc`` (100 MHz) and the configuration and
control on ``clk_eth`` (125 MHz).

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Clocks
   * - Clocks, resets and I/O cells
     - ``trigger_top``, ``card_clocks``, ``lane_io``
     - all
   * - Receive lanes, event timing, deskew, output framing
     - ``lane_side``
     - lane, proc
   * - Tower buffer, seed finder, window cutter, calibration, ranking
     - ``event_builder``
     - proc, eth (table writes)
   * - Network engine
     - ``cnn_engine``
     - proc, eth (memory writes)
   * - Registers, bank states, control
     - ``card_control``
     - eth

Lane side to event builder
--------------------------

The lane side owns the processing-domain phase counter, because it alone knows
the release point. ``event_phase`` is 0 in the mask cycle ``M`` of every event.

.. list-table:: ``lane_side`` outputs in ``clk_proc``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``event_phase``
     - 6
     - Free modulo-45 counter, 0 in the mask cycle
   * - ``phase_locked``
     - 1
     - Counter started after event sync
   * - ``phase_restart``
     - 1
     - Asserted for two cycles when the release point moves under a running
       counter. It resets the event builder and the engines.
   * - ``slot_valid``
     - 1
     - Asserted ``SLOT_LEAD[k]`` cycles before the mask cycle, for k = 0 to 8
   * - ``slot_index``
     - 4
     - k
   * - ``slot_tower[32]``
     - 20 each
     - Slot k of every lane in the seed view (zero for a lane that is
       disabled or not present), before ``EDGE_ROWS``, which the event builder
       applies
   * - ``mask_valid``
     - 1
     - Asserted in the mask cycle
   * - ``lane_good``
     - 32
     - Enabled and good, so the lane's towers are used in the window view
   * - ``lane_bad``
     - 32
     - Enabled and not good
   * - ``event_number``
     - 12
     - ``EVN(n)``, valid with ``mask_valid``
   * - ``event_live``
     - 1
     - The whole event was received after sync, so a result is expected

Event builder to engines
------------------------

Engine ``e`` scores seed ranks ``2e`` (window 0) and ``2e+1`` (window 1).

.. list-table:: ``event_builder`` outputs to each engine, ``clk_proc``
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``column_valid``
     - 1
     - Asserted in cycles ``M+3`` to ``M+11``
   * - ``column_index``
     - 4
     - Window column, 0 to 8
   * - ``column_act[2][9][5]``
     - 5 each
     - Activations of window, row and channel for this column
   * - ``column_bank``
     - 1
     - Weight bank of the event, constant over its nine columns

The engine returns ``score_valid`` and ``score[2]`` (16 bits each) exactly
``ENGINE_LATENCY`` cycles after the cycle of column 8. ``ENGINE_LATENCY`` is
written by the schedule script into ``rtl/engine_schedule_pkg.sv`` and is at
most 85.

Event builder to lane side
--------------------------

The event builder writes one result per event into the output crossing buffer
of the lane side, in ``clk_proc``: ``result_write``, ``result_event_number``
(12), ``result_status`` (``frame_status_t``) and ``result_jets[8]``
(``jet_t``). The lane side reads the entry at the event's launch time, as
described under "Output crossing buffer" in :doc:`specification`.

Configuration writes
--------------------

The control unit writes tables and memories through one port in ``clk_eth``:
``cfg_write``, ``cfg_address`` (16), ``cfg_data`` (32) and ``cfg_bank`` (the
idle bank). Writes to the engine memories are broadcast to all four engines.
A write leaves the control unit through a local register and then one copy
of the port per engine and for the event builder, so it reaches its unit two
``clk_eth`` cycles after the request is accepted.

.. list-table:: Configuration address map
   :header-rows: 1

   * - Addresses
     - Contents
     - Unit
   * - 0x0000 to 0x0FFF
     - Registers
     - ``card_control``
   * - 0x1000 to 0x1FFF
     - Input code tables and calibration gains
     - ``event_builder``
   * - 0x4000 to 0x7FFF
     - Engine weights, constants and sigmoid table
     - ``cnn_engine``

Quasi-static settings (``LANE_ENABLE``, ``EDGE_ROWS``, ``SEED_THRESHOLD``,
``LANE_OFFSET``) reach the lane and processing domains through two-flop
synchronizers and are sampled once per event, in the mask cycle on the
processing side and at the release point on the lane side.

Register bus
------------

The UDP control block is the master of the register bus of ``card_control``,
in ``clk_eth``. A request is held until its reply. Every request completes,
including those into a clock domain that is in reset or does not answer.

.. list-table:: Register bus, ``clk_eth``
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``reg_request``
     - 1
     - to control
     - Request valid, held until ``reg_done``
   * - ``reg_write``
     - 1
     - to control
     - Write when set, read otherwise
   * - ``reg_address``
     - 16
     - to control
     - Word address, map as for the configuration writes
   * - ``reg_write_data``
     - 32
     - to control
     - Write data
   * - ``reg_done``
     - 1
     - from control
     - One-cycle reply strobe
   * - ``reg_read_data``
     - 32
     - from control
     - Read data, valid with ``reg_done``
   * - ``reg_status``
     - 3
     - from control
     - 0 done, 3 domain in reset, 4 no answer in time, 5 unknown address,
       6 refused in the present state, valid with ``reg_done``

Register windows
----------------

The control unit passes every register-bus access with address bit 15 set to
one window port, and ``window_select`` hands it to the unit that owns the
4096-word page. A page without a unit answers status 5 at once.

.. list-table:: Window pages
   :header-rows: 1

   * - Addresses
     - Unit
     - Logic behind the window
   * - 0x8000 to 0x8FFF
     - Spy, playback and capture selection (``spy_unit``)
     - ``clk_lane``
   * - 0x9000 to 0x9FFF
     - HyperRAM capture and readout (``capture_unit``)
     - ``clk_proc``
   * - 0xA000 to 0xAFFF
     - Flash updater and reload (``flash_unit``)
     - ``clk_eth``

Every unit has the same port in ``clk_eth``. A unit takes a request when
``window_request`` is set and ``window_done`` is not, because the control unit
still holds the request in the cycle of ``window_done``.

.. list-table:: Window port of a unit, ``clk_eth``
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``window_request``
     - 1
     - to unit
     - Request valid, held until the cycle after ``window_done``
   * - ``window_write``
     - 1
     - to unit
     - Write when set, read otherwise
   * - ``window_address``
     - 12
     - to unit
     - Word address inside the page
   * - ``window_write_data``
     - 32
     - to unit
     - Write data
   * - ``window_done``
     - 1
     - from unit
     - One-cycle reply strobe
   * - ``window_read_data``
     - 32
     - from unit
     - Read data, or the refusal reason with status 6
   * - ``window_status``
     - 3
     - from unit
     - 0 done, 3 domain in reset, 5 unknown address, 6 refused

A unit whose logic runs in another clock crosses each request with a
handshake and answers status 3 while that domain is in reset. An operation
that lasts longer than a register access (a flash erase, a HyperRAM
prefetch) is started by a write and then polled through a status register.

The control unit answers a window request with status 4 when the unit has
not answered within 60,000 ``clk_eth`` cycles (480 us), which is inside the
Ethernet unit's own limit of 65,536 cycles, and drops the request. The unit
may still be working on it, so every later window access is answered with
status 4 at once until the unit's late answer has arrived or the Ethernet
domain is reset. Register accesses outside the windows go on as usual.
