Clock and reset plan
====================

Every clock on the card except the Ethernet clocks is derived from the 40 MHz
crossing clock. ``clk40`` enters on the dedicated input pair of the upper-left
PLL, which makes the 240 MHz edge clock of the lanes. A second PLL makes the
100 MHz processing clock from the same pin, and a third makes the 125 MHz
Ethernet clock from the local oscillator. The Ethernet domain never depends on
``clk40``, so it keeps running, holds the configuration and controls the other
domains when the crossing clock is lost.

The clock logic is in ``rtl/top/card_clocks.sv``, the divider release in
``rtl/top/divider_release.sv``, the clock-loss monitor in
``rtl/top/clock_monitor.sv`` and the reset order in
``rtl/top/reset_sequencer.sv``.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``clk40``
     - 40 MHz
     - LVDS pair C2/C1, PLL input ``ULC_GPLL0``
     - PLL references, clock-loss monitor
   * - ``eclk_left``
     - 240 MHz
     - PLL_LANE ``CLKOP`` through ``ECLKSYNCB`` of bank 7
     - Gearing of lanes 0 to 15, transmit lanes 0 and 1
   * - ``eclk_right``
     - 240 MHz
     - PLL_LANE ``CLKOP`` through ``ECLKBRIDGECS`` and the bridge ``ECLKSYNCB``
     - Gearing of lanes 16 to 31, transmit lanes 2 and 3
   * - ``clk_lane``
     - 120 MHz
     - ``CLKDIVF`` of ``eclk_left``
     - All lane logic in the fabric, gearing of the left side
   * - ``clk_lane_right``
     - 120 MHz
     - ``CLKDIVF`` of ``eclk_right``
     - Gearing of the right side only
   * - ``clk_check``
     - 120 MHz, 123.75 degrees
     - PLL_LANE ``CLKOS``
     - Divider release and its phase check
   * - ``clk_proc``
     - 100 MHz
     - PLL_PROC ``CLKOP``
     - Processing
   * - ``clk_hram``
     - 100 MHz, 90 degrees
     - PLL_PROC ``CLKOS``
     - HyperRAM clock output only
   * - ``clk_eth``
     - 125 MHz
     - PLL_ETH ``CLKOP`` from ``osc125``
     - Ethernet transmit, control, configuration writes
   * - ``clk_eth_shifted``
     - 125 MHz, 81 degrees (1.8 ns)
     - PLL_ETH ``CLKOS``
     - RGMII transmit clock output only
   * - ``eth_rxc``
     - 125 MHz
     - PHY receive clock on PCLK pin D13
     - RGMII receive

The PLLs are placed by ``BEL`` attributes in ``card_clocks``: PLL_LANE in the
upper-left corner next to its input pair, PLL_PROC in the lower-left corner
and PLL_ETH in the upper-right corner. PLL_PROC and PLL_ETH take their
references through the primary clock network.


PLL settings
------------

An ECP5 PLL with feedback from ``CLKOP`` runs its phase detector at
``f_in / CLKI_DIV`` and its VCO at ``f_in / CLKI_DIV * CLKFB_DIV * CLKOP_DIV``.
An output runs at ``f_vco / DIV``. Its phase is
``(CPHASE - (DIV - 1) + FPHASE / 8) * 360 / DIV`` degrees, so ``CPHASE = DIV - 1``
with ``FPHASE = 0`` is in phase with the reference.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - ``CLKI_DIV``
     - ``CLKFB_DIV``
     - Phase detector
     - VCO
     - ``CLKOP``
     - ``CLKOS``
   * - PLL_LANE
     - ``clk40``
     - 1
     - 6
     - 40 MHz
     - 40 x 6 x 2 = 480 MHz
     - DIV 2, CPHASE 1: 240 MHz, 0 degrees
     - DIV 4, CPHASE 4, FPHASE 3: 120 MHz, 123.75 degrees (2.865 ns)
   * - PLL_PROC
     - ``clk40``
     - 2
     - 5
     - 20 MHz
     - 20 x 5 x 8 = 800 MHz
     - DIV 8, CPHASE 7: 100 MHz, 0 degrees
     - DIV 8, CPHASE 9: 100 MHz, 90 degrees (2.5 ns)
   * - PLL_ETH
     - ``osc125``
     - 1
     - 1
     - 125 MHz
     - 125 x 1 x 5 = 625 MHz
     - DIV 5, CPHASE 4: 125 MHz, 0 degrees
     - DIV 5, CPHASE 5, FPHASE 1: 125 MHz, 81 degrees (1.8 ns)

Every VCO lies within 400 to 800 MHz. One PLL cannot make both 240 MHz and
100 MHz, because the smallest VCO frequency that both divide is 1200 MHz.
PLL_PROC therefore takes ``clk40`` directly, and its phase detector runs at
20 MHz. After each lock its 100 MHz clock takes one of two phases against
``clk40``, 5 ns apart. The lane side's crossing into the processing domain
absorbs this, as described in :doc:`lane_side`.


Edge clocks and the bridge
--------------------------

The edge clock reaches both sides of the device. On the left it goes through
``ECLKSYNCB`` of bank 7, which also drives bank 6. For the right side,
``ECLKBRIDGECS`` on the left edge takes the same PLL output and feeds the bridge
``ECLKSYNCB``, whose output nextpnr-ecp5 routes onto edge clock 1 of banks 2
and 3. The edge clock bridge therefore carries the 240 MHz clock to the far
side in nextpnr, and no second lane PLL is needed. The spare PLL input pair
C25/C26 stays free for that fallback.

Two details of nextpnr-ecp5 0.11 shaped this arrangement:

* It places every ``CLKDIVF`` of one edge clock net on the same site. With one
  bridged edge clock for all four banks, the second divider collides with the
  first and packing fails. Each side therefore has its own ``ECLKSYNCB`` and its
  own edge clock net, and each ``CLKDIVF`` lands on its side.
* It routes edge clocks on dedicated wires and does not time them or the
  gearing inside the I/O logic. The 240 MHz paths from the PLL to the gearing
  are therefore unchecked by the tools.

Both dividers are kept because the gearing of a side must take its slow clock
from the divider of its own edge clock. The right divider drives only the
right side's gearing, and all fabric logic runs on ``clk_lane``.


Lane word grid
--------------

Every third rising edge of ``clk_lane`` coincides with a rising edge of
``clk40``, so a lane word starts at every third 8.33 ns boundary after a
crossing. The testbench drives its lane bits on that grid, and the latency is
defined on it.

A ``CLKDIVF`` starts on either of two edge clock edges after its reset, and the
two choices put the word grid 4.17 ns apart. ``divider_release`` fixes the
phase in ``clk_check``:

#. It stops both edge clocks (``STOP`` of both ``ECLKSYNCB``) and resets both
   dividers and the gearing, for 16 ``clk_check`` cycles.
#. It releases the divider resets while the edge clocks are still stopped, and
   waits 8 cycles.
#. It releases ``STOP`` of both edge clocks, on a rising edge of ``clk_check``,
   or on the following falling edge in every second attempt.
#. After 32 cycles it samples a toggle of each divided clock on both edges of
   ``clk_check`` for 16 cycles. ``clk_check`` rises 2.865 ns after each grid
   point and falls 4.17 ns later. In the right phase both samples of a cycle
   see the same toggle value. In the wrong phase a toggle edge falls between
   them.
#. When both sides are in phase and toggling, ``divider_ready`` is set. Otherwise
   it starts again from step 1 without resetting the dividers, and releases
   each side that failed on the falling edge. That side's edge clock then
   stops for an odd number of edge clock cycles, which flips its divider
   phase, and a side that passed keeps its phase.

Each side has its own part of ``divider_release``: a check reset synchronizer,
the rising and falling stop registers, a copy of the divider reset, and the
toggle sampler with its judge register. The parts are kept apart in synthesis,
so the placer can put the stop registers by that side's ``ECLKSYNCB`` and the
sampler by that side's divider. The sequencer is shared. It drives the side
parts through whole-cycle registers and takes their verdicts through one
register more, so on the device every step above happens one ``clk_check``
cycle after the sequencer decides it, with the same spacing as listed. Only the
half-cycle path from the rising to the falling stop register remains, and it
stays inside one side. The gearing reset is a third copy, in step with the
divider resets.

An attempt takes 73 ``clk_check`` cycles (608 ns), and two attempts are
enough for any start edge of either divider. Each failed check toggles
``attempt_toggle``, which crosses to ``clk_eth`` through two flops, and
``reset_sequencer`` counts its edges. The count is cleared while the dividers
are held, is shown in ``CARD_STATUS`` and saturates at 15. The sequence keeps
trying after that. The count is kept in ``clk_eth`` because a binary counter
read across the crossing can show a value that never existed, and one toggle
edge per 608 ns attempt is far slower than the synchronizer.

The simulation models start each divider on a random edge, so a release takes
one or two attempts in simulation. On the device both ``ECLKSYNCB`` cells
sit in adjacent tiles on the left edge, at X0/Y46 and X0/Y47, and their stop
registers change on the same check clock edges. The second attempt relies on
the divider keeping its count while its edge clock is stopped, and on the
``STOP`` input being taken on a fixed edge clock edge, which the model does
and no document confirms. Should that fail on the device, the status shows
the attempt count rising past 1.


Receive and transmit words
--------------------------

``lane_io`` presents each receive lane to the lane side as one 4-bit word per
``clk_lane`` cycle. Bit 3 is the first bit in time. The four samples taken at a
rising edge of the lane's divided clock and at the three edge clock edges that
follow form one word. A transmit word is sent the same way, bit 3 first.

Lanes 16 to 31 are geared on ``clk_lane_right``. Their words enter ``clk_lane``
through one register on ``clk_lane``, the same register that the left lanes
have, so both sides have the same latency. Every transmit word passes one
register on its own gearing clock before the gearing, ``clk_lane`` on the left
and ``clk_lane_right`` on the right, so the right words cross with a whole
cycle and both sides again have the same latency. The register is counted in
the transmit I/O words. A crossing on the falling edge of ``clk_lane`` would
leave half a cycle, which holds only while the register sits beside its I/O
cell, and the placer does not keep it there. Both
crossings rely on the two divided clocks being in phase, which the release
check ensures, and on the skew between them, which is bounded below.


Gearing latency
---------------

The fixed latency is defined at the pins, but the lane side counts it in
``clk_lane``. It launches the output frames ``144 - IO_LATENCY`` lane words
after the cycle in which the last word of the latest frame is on ``rx_word``,
so the latency at the pins is 144 lane words (1200 ns) when ``IO_LATENCY``
equals the lane words taken by the receive and transmit I/O cells together.
The two registers at the input of every receiver (``RX_PIPE_WORDS``) are not
part of ``IO_LATENCY``. The lane side launches two lane words earlier after
its release point to make up for them (:doc:`lane_side`). ``IO_LATENCY`` (0x0016) lies in the Ethernet
domain, is sampled by the lane side at the release point and is stored and
restored by the host like the lane offsets. Its reset value is 5.

No tool source or vendor document gives the data-path latency of the gearing
in cycles, so both figures below are assumed. They are the latencies of the
models in ``sim/ecp5/``, counted as in :doc:`top`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value used
     - Source
   * - ``IDDRX2F`` and the ``lane_io`` register (``RX_IO_WORDS``)
     - 2 lane words, assumed
     - None gives a cycle count. The vendor's "ECP5 and ECP5-5G High-Speed
       I/O Interface" technical note (generic DDR X2 receive interfaces and
       the ``IDDRX2F`` primitive description) gives the ports, the clocking
       and the pin timing, but no cycle count. Yosys declares ``IDDRX2F`` as a black box
       (``techlibs/ecp5/cells_bb.v``) and has no model of it. nextpnr does
       not time the gearing. The Trellis timing database
       (``timing/speed_7/cells.json``, cell ``IOLOGIC:MODE=IDDRX2F``) holds
       delays within one cycle only: DI setup 0.365 ns and hold 0.055 ns to
       ``ECLK``, and 0.403 ns from ``CLK`` to ``RXDATA``.
   * - The ``lane_io`` transmit register and ``ODDRX2F`` (``TX_IO_WORDS``)
     - 3 lane words, 1 of them the register and 2 assumed
     - The same documents. Trellis gives a ``TXDATA`` setup of 0.103 ns to
       ``CLK`` and 1.131 to 1.141 ns from ``ECLK`` to the pad.
   * - ``IO_LATENCY``
     - 5
     - The sum of the two

Measuring it on the first card
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gearing is hard logic and ``divider_release`` fixes the phase of the word
grid, so the latency of the I/O cells is expected to be the same on every
card and after every power-up, which the last step checks. One measurement on
the first card settles it, without a rebuild:

#. Run the card with its lanes locked, the release point set and
   ``IO_LATENCY`` at 5.
#. Put a differential probe on the receive pair of the lane that sets the
   release point (the lane whose frames end last) and one on output lane 0.
   Trigger on the sync marker of the output frame.
#. Measure the time ``t`` from the start of the last 4-bit word of the input
   frame (frame bits 212 to 215) to the first sync bit of the output frame of
   the same event. The source must send its words in phase with the lane
   words, as the upstream cards do, because the capture word is then that
   last frame word.
#. Take ``n = round((t - 1200 ns) / 8.333 ns)``. The rest,
   ``t - 1200 ns - n * 8.333 ns``, must be within 1 ns. A rest near a whole
   bit (2.08 ns) shows a source whose words are not in phase with the lane
   words, and a rest in between points at the probe points.
#. Set ``OUTPUT_STOP``, write ``IO_LATENCY = 5 + n`` with the host tool, which keeps it with the
   lane offsets, and measure again. ``t`` must now be 1200 ns within the
   same 1 ns, on at least three power-ups.

Once measured, the value replaces the assumed figures above and the reset
value of ``IO_LATENCY`` can follow it in a later build.


Resets
------

Each domain has its own reset, asserted at once and released by two flops in
the domain's own clock (``reset_sync``). A stopped clock is therefore still
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Released in
     - What a reset of this domain alone does
   * - ``rst_eth``
     - PLL_ETH out of lock (``osc125`` missing)
     - ``clk_eth``
     - Returns every register to its default, so the host must restore the
       settings. The sequencer also holds the lane and processing domains
       until the crossing clock has been seen again. The Ethernet unit drops
       every received frame that waits in its buffer.
   * - ``rst_rx``
     - ``rst_eth`` (the Ethernet unit's own synchronizer)
     - ``eth_rxc``
     - Drops the frame being received, also one that has passed its checks
       and waits one cycle to be published, and counts none of them. Frames
       already in the buffer are still answered, once each, and the next
       frame is received normally, also one whose preamble starts in the first
       cycle after the release ("Receive reset" in :doc:`ethernet`). A stop
       of ``eth_rxc`` without a reset, flagged after 64 ``clk_eth`` cycles
       without an edge, drops and does not count the frame that it cuts, and
       the next frame is received from its preamble, also one whose first
       byte comes at the first edge after the stop ("Receive clock stop" in
       :doc:`ethernet`).
   * - ``rst_lane``
     - Sequencer, or ``RESET_LANE`` command for 64 ``clk_eth`` cycles
     - ``clk_lane``
     - The lanes drop their lock, relock and take event sync again with the
       stored offsets, so the latency is unchanged. Output frames stop until
       event sync.
   * - ``rst_proc``
     - Sequencer, or ``RESET_PROC`` command for 64 ``clk_eth`` cycles
     - ``clk_proc``
     - Events in flight are lost. The lane side sends no-result frames for
       them, and processing restarts at the next whole event.
   * - divider reset
     - Sequencer (``divider_hold``) or PLL_LANE out of lock
     - ``clk_check``
     - Restarts the release sequence above. It is only used with the lane
       domain held.

The lane and processing resets are also requested by the clock-loss sequence
below, and the recovery after each reset is given under "Recovery" below. The configuration, the stored lane offsets and the bank states live in
the Ethernet domain, so neither of those resets changes them.

The Ethernet and processing resets reach hundreds of flops across the die, so
each unit takes its own copy of them (``reset_copy``, one kept register
beside the unit). A copy asserts with the request and releases one clock after
the shared synchronizer, so every copy leaves reset on the same edge.

.. list-table:: Copies of ``rst_eth``
   :header-rows: 1

   * - Copy
     - Units
   * - 0
     - Control unit and register window select
   * - 1
     - Flash updater
   * - 2
     - Ethernet unit and its I/O cells
   * - 3
     - Spy
   * - 4
     - Capture
   * - 5
     - Event builder
   * - 6
     - Clock monitor, reset sequencer and domain heartbeats
   * - 7
     - Status LEDs

The spy takes ``rst_lane`` from a copy of the same kind, because its host
access state lies across the die from the lane reset synchronizer (the
limiting path of run 022). The spy therefore leaves the lane reset one lane
word (8.3 ns) after ``rst_lane``. The lane heartbeat starts counting when
``rst_lane`` falls, and ``lane_in_reset`` falls two lane words and at least
three ``clk_eth`` cycles later, so a spy request can reach the lane clock
only after the copy has released. The recovery bounds below do not include
the spy and are unchanged.

The units therefore leave the Ethernet reset one ``clk_eth`` cycle after
``rst_eth`` itself. A register request raised in the first cycle after
``rst_eth`` is held on the bus through that cycle and taken at the first edge
after the control unit's own release, so it is answered as before.

A register access to a domain reads ``3`` (in reset) from the ``clk_eth``
cycle after its reset is requested until its heartbeat, a counter in the
domain's own clock, has been seen again in ``clk_eth``. An access after that
runs normally. A domain whose heartbeat stops while it is not held in reset
reads ``4`` (no answer). The heartbeat's ready and in-reset flags are
registers, so that the sequencer's counts reach the register windows of the
control, spy and capture units from a flip-flop. The cycle they take is
shorter than the domain's reset synchronizer, so the domain is still running
when the flag rises. An access started in the cycle of the request is ended
with status ``3`` by the flag if the domain has not answered it, in the same
way as an access started just before the request.


Recovery
~~~~~~~~

The card runs again when an event comes out scored and exact. The figures
below are upper bounds from the end of the disturbance to the capture line of
that event, the line of the event's last input word at the pins. A lane word
(8.33 ns) is one line, and an event is 54 lines (450 ns).

.. list-table::
   :header-rows: 1

   * - Disturbance
     - First exact event
     - Bound with clean frames
   * - Processing reset
     - The second event after the first one whose mask cycle follows the
       release of ``rst_proc``
     - 1320 ns (159 lines) after the request ends
   * - Lane reset
     - The third event after the one in which the last enabled lane locks
     - 4050 ns (486 lines) after the request ends
   * - Clock return
     - The third event after the one in which the last enabled lane locks,
       from the release of ``rst_lane`` by the sequencer, with at most two
       divider release attempts
     - 7590 ns (911 lines) after the first ``clk40`` edge
   * - Ethernet reset
     - As after a clock return, from the end of ``rst_eth``
     - 7758 ns (931 lines) after ``osc125`` returns

Processing reset
  ``rst_proc`` falls on the second or third processing edge after the request
  ends, its copy one edge later, so at most 30 ns after it. The phase counter
  starts in the first mask cycle ``M`` that follows, at most one event period
  (450 ns) later. The event of that mask cycle is lost, and so is the next
  one, whose window opened before the start, so the frames of its early
  lanes are missing when the lanes are skewed. A mask taken in the start
  cycle was tried and made that event live with its early lanes bad (the
  lane-side cases ``full_skew``, ``offsets`` and ``reference``). The first
  exact event's ``M`` comes 900 ns after the start.
  An event's mask cycle lies 60 to 70 ns after its capture line: the capture
  word reaches ``rx_word`` after the gearing (2 words), ``R`` follows 2 words
  later, the mask register and the toggle change at ``R + 2`` words, and
  ``M`` starts one to two processing cycles after that (:doc:`lane_side`).
  The bound is 30 + 450 + 900 - 60 = 1320 ns.

Lane reset
  ``rst_lane`` falls at most two lane words after the request ends. Every
  lane hunts again from there and locks with its fourth good frame. Event
  sync is taken from the frame with which the last enabled lane locks (the
  first lane with a valid stored offset, when ``offsets_valid`` is set), at
  most 12 words after the release point ``R(X)`` of that frame's event
  ``X``. The lane side marks an event live only when sync was taken by
  phase 4 of the release point two events back, the broadcast that the
  word 4 of a frame at offset 53 is compared with ("Crossing to the
  processing domain" in :doc:`lane_side`). Event ``X + 3`` is therefore
  always live. Event ``X + 2`` is live only when sync came from a stored
  offset of 8 or more, because a measured sync loads phase 6 or later, so
  the third event after the one of the lock is the first exact one. With
  clean frames the release cuts one frame of every lane, and the lock comes
  with the fourth frame after it. An early lane can be the last to lock,
  since it loses one frame more than the late lanes, and its cut frame
  belongs to an event whose latest frame ends up to 53 words later still.
  The capture line of the cut event therefore lies at most 106 words after
  the release, the first exact event is the seventh after the cut one, and
  the bound is 2 + 106 + 7 x 54 = 486 words. A false marker in a lane's hunt
  costs the frames that pass before its failure is seen ("Lane alignment" in
  :doc:`specification`), and every frame it costs the lane that sets sync
  adds one event.

Clock return
  From the first ``clk40`` edge the sequencer releases ``rst_lane`` after at
  most 3557 ns:

  .. list-table::
     :header-rows: 1

     * - Step
       - Bound
     * - 64 changes of the ``clk40`` toggle seen in ``clk_eth`` (the first
         edge, 63 periods, the synchronizer and two registers)
       - 25 + 1575 + 24 + 16 = 1640 ns
     * - PLL reset held for ``PLL_RESET_CYCLES``
       - 16 cycles, 128 ns
     * - Both PLLs locked and seen in ``clk_eth``. The simulation model locks
         on the 18th reference edge after its reset, one more when PLL_PROC
         anchors on the second edge. The device's lock time takes this place
         and has not been looked up.
       - 475 + 24 + 8 = 507 ns
     * - Divider release: the check reset synchronizer, two attempts of 73
         ``clk_check`` cycles, ``ready`` seen in ``clk_eth``, the sequencer
         register and the lane reset synchronizer
       - 16.7 + 1216.7 + 24 + 8 + 16.7 = 1282 ns

  Two attempts are enough whatever edge each divider starts on: an attempt
  that finds a side in the wrong phase releases that side's edge clock one
  edge clock cycle later in the next attempt, which flips its phase, and
  leaves a good side as it was. The lane recovery then adds at most
  106 + 7 x 54 = 484 words (4033 ns) with clean frames, counted as after a
  lane reset. The sequencer resets the processing domain with the lane
  domain, so its phase counter starts only with the first event toggle after
  sync and, as after a processing reset, loses that event and the next.
  That toggle is the one of event ``X + 1`` at the latest, so the processing
  side is also exact from ``X + 3`` and adds nothing to the lane rule. The
  card runs again at most 3557 + 4033 = 7590 ns after ``clk40`` returns.
  ``CARD_STATUS`` counts the failed checks, which stay at 0 or 1.

Ethernet reset
  PLL_ETH locks on the 18th ``osc125`` edge (144 ns in the model), ``rst_eth``
  and the sequencer's copy are released 24 ns later, and the sequencer then
  runs as after a clock return, with ``clk40`` present, in at most 3557 ns.
  The settings return to their defaults, so the lanes measure a new release
  point and event sync waits for the last enabled lane. The bound is
  144 + 24 + 3557 + 4033 = 7758 ns with clean frames. The output lanes carry
  the same bits as around a clock return, up to 3725 ns after ``osc125``
  returns ("Output framing" in :doc:`lane_side`).

The top-level runs check these rules (:doc:`testbench`). A processing reset
run closes its window at the capture line of the event that the first rule
names, taking the end of ``rst_proc`` at 3.6 lines after the request and the
mask cycle at 7.2 lines after the capture line. The lane, clock and Ethernet
runs let the model decode every lane with the hunt restarted at the release
of ``rst_lane``, take the event of the last lock from it, and close the
window three events later, so the false markers of the run's frames are
counted. The clock and Ethernet runs take ``rst_lane`` at its bound (427 and
447 lines), not where it fell in the run.

With this revision every reset run passed, and with every window one event
shorter each ``proc_reset_*``, ``lane_reset_*``, ``capture_reset``,
``spy_reset``, ``counter_states`` and ``ethernet_reset*`` run failed on the
first event after the shorter window, which went out as a no-result frame.
``clock_loss``, ``clock_loss_shifted`` and ``flash_reset`` still passed,
because ``rst_lane`` fell 10 to 88 lines before its bound (one failed
divider check instead of two, or none) and the hunt from the bound locks up
to two events later than the hunt in the run. In the ``lane_reset_*`` runs
the last lane lost one frame to a false marker, so the first exact event was
the eighth after the cut one, and in ``ethernet_reset`` (frames of
``bank_one``) the last lane lost three.

Clock loss and return
---------------------

``clock_monitor`` toggles a flop on every ``clk40`` edge and brings the toggle
into ``clk_eth`` through two flops. ``clk40`` is lost after 32 ``clk_eth``
cycles (256 ns) without a change, and back after 64 changes in a row with no
gap of 8 cycles or more. Losing it sets the sticky ``CLOCK_LOST`` flag.

``reset_sequencer`` then runs, both at power-up and after every loss:

.. list-table::
   :header-rows: 1

   * - Step
     - Held
     - Waits for
   * - Wait for the clock
     - PLL_LANE and PLL_PROC in reset, dividers, lane and processing domains
     - ``clk40`` back, then 16 cycles
   * - Wait for lock
     - Dividers, lane and processing domains
     - Both PLLs locked
   * - Release the dividers
     - Lane and processing domains
     - ``divider_ready``
   * - Release the lane domain
     - Processing domain
     - 64 ``clk_eth`` cycles
   * - Running
     - Nothing
     - ``clk40`` lost or a PLL out of lock, which starts again from the top

The lane and processing domains are held at once when the sequence starts,
and the PLL reset follows ``PIN_IDLE_CYCLES`` (8 ``clk_eth`` cycles, 64 ns)
later. The PLL reset stops ``clk_proc`` at once, and the HyperRAM controller
needs up to five running ``clk_proc`` edges (50 ns) after the processing
reset to end a burst at a word boundary (:doc:`capture`, "Resets"). The 16
cycles of the first step are counted from the PLL reset. The wait adds
nothing to the bounds under "Recovery". After a clock loss it passes while
``clk40`` is missing, and after an Ethernet reset it passes while ``rst_eth``
is still asserted, which takes about 19 ``clk_eth`` cycles in the model
against the 8 that the wait needs.

A PLL that loses lock restarts the sequence at once. When ``clk40`` stops,
the PLLs lose lock after two reference periods, about 30 ``clk_eth`` cycles
before the monitor declares the clock lost, so the sticky ``PLL_LOCK_LOST``
flag is set only when ``clk40`` is still present 64 ``clk_eth`` cycles
(512 ns) after the lock loss. A clock loss therefore sets ``CLOCK_LOST``
alone.

``CARD_STATUS`` shows the lock levels, ``divider_ready`` and the attempt
count from the synchronized copies in ``reset_sequencer``, so the register
and the sequencer never see different values. With the models the card is
running again about 3.5 us after ``clk40`` returns, most of it spent counting
the returning edges and releasing the dividers.

The lane side keeps its registers while ``clk_lane`` is stopped, because its
reset acts only on a clock edge. The output lanes carry no frame from the
stop until ``rst_lane`` is released, and zeros from then until event sync
("Output framing" in :doc:`lane_side`). ``led[2]`` (event sync) also keeps its state while ``clk40`` is
absent and goes out at that restart.


Clock crossings
---------------

Every crossing between two clocks is listed in ``flow/crossings.tsv``, which
``flow/check_timing.py`` reads after each place and route, and the table below
holds the same rows. The check fails when a crossing in the routed design is
not in the list or its worst routed delay exceeds its bound. The bounds
assume a skew of at most 2 ns between the divided clocks and 1 ns between
``clk_check`` and a divided clock, which nextpnr does not report. These skews
are assumed, not measured.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Synchronizer
     - Bound
     - What crosses
   * - ``clk40``
     - ``clk_eth``
     - Two flops
     - 6.0 ns
     - Clock-loss monitor toggle
   * - ``clk_eth``
     - ``clk_lane``
     - Two flops, handshake
     - 6.3 ns
     - Lane settings and ``IO_LATENCY``, request toggles, the spy window's
       request toggle with its held request
   * - ``clk_eth``
     - ``clk_proc``
     - Two flops, handshake
     - 8.0 ns
     - The capture window's request toggle with its held request, bank
       select, the builder settings' request toggle with the held settings
       word, which is read 20 ns or more after its request
   * - ``clk_eth``
     - ``clk_proc``
     - Asynchronous clear, released while ``clk_proc`` is stopped
     - 8.0 ns
     - PLL reset to the HyperRAM chip select and output enables
   * - ``clk_eth``
     - ``clk_check``
     - Reset synchronizer
     - 6.3 ns
     - Divider hold
   * - ``clk_lane``
     - ``clk_eth``
     - Two flops, handshake
     - 6.0 ns
     - Lane status, done toggles, gray-coded counters, heartbeat, the spy
       window's answer toggle with its held answer
   * - ``clk_proc``
     - ``clk_eth``
     - Two flops, handshake
     - 6.0 ns
     - The capture window's answer toggle with its held answer, bank in-use
       flags, gray-coded slip count, score error toggle, heartbeat, the
       builder settings' acknowledge toggle
   * - ``clk_check``
     - ``clk_eth``
     - Two flops
     - 6.0 ns
     - Divider ready, divider attempt toggle
   * - ``clk_lane``
     - ``clk_proc``
     - Fixed read times in the lane side (:doc:`lane_side`), gray code in the
       spy
     - 8.0 ns
     - Deskew buffer read and event toggles, the spy's record count
   * - ``clk_proc``
     - ``clk_lane``
     - Entry read two lane cycles after its write count crosses
       (:doc:`lane_side`), gray code in the spy
     - 14.6 ns (16.7 ns less 2 ns)
     - Output crossing buffer, capture enable and the count of records taken
   * - ``clk_lane_right``
     - ``clk_lane``
     - Retiming register
     - 6.3 ns (8.33 ns less 2 ns)
     - Right receive words
   * - ``clk_lane``
     - ``clk_lane_right``
     - Retiming register, held for 8 lane words
     - 6.3 ns (8.33 ns less 2 ns)
     - Right transmit words into their register, delay controls of the right
       lanes
   * - ``clk_lane``
     - ``clk_check`` rising
     - Phase sampler
     - 1.8 ns (2.865 ns less skew and setup)
     - Left divider toggle
   * - ``clk_lane``
     - ``clk_check`` falling
     - Phase sampler
     - 1.8 ns
     - Left divider toggle
   * - ``clk_lane_right``
     - ``clk_check`` rising
     - Phase sampler
     - 1.8 ns
     - Right divider toggle
   * - ``clk_lane_right``
     - ``clk_check`` falling
     - Phase sampler
     - 1.8 ns
     - Right divider toggle
   * - ``clk_check``
     - ``clk_lane``
     - Edge clock stopped
     - 60 ns (8 ``clk_check`` cycles)
     - Gearing reset, released 8 ``clk_check`` cycles before the edge clock
   * - ``clk_check``
     - ``clk_lane_right``
     - Edge clock stopped
     - 60 ns
     - Gearing reset, released 8 ``clk_check`` cycles before the edge clock
   * - ``eth_rxc``
     - ``clk_eth``
     - Ethernet unit (:doc:`ethernet`)
     - 6.0 ns
     - Receive buffer pointers and counters, the receive clock toggle of the
       stop monitor
   * - ``clk_eth``
     - ``eth_rxc``
     - Ethernet unit
     - 6.0 ns
     - Receive buffer release pointer and reset, receive clock stop flag (set
       asynchronously)
   * - ``clk_check``
     - Hard blocks
     - Hard block input
     - Not timed
     - Edge clock stop, divider reset
   * - ``clk_check`` falling
     - Hard blocks
     - Hard block input
     - Not timed
     - Falling copy of the edge clock stop
   * - Pins, PLL ``LOCK``
     - ``clk_eth``
     - Two flops
     - Not timed
     - Geographic address, MDIO, lock of PLL_LANE and PLL_PROC
   * - ``clk_eth``
     - Pins
     - Pin
     - Not timed
     - LEDs, MDC, MDIO, PHY reset
   * - ``clk_proc``
     - ``clk_hram`` falling
     - Same PLL
     - 7.5 ns
     - HyperRAM clock enable, retimed on the falling edge of the shifted
       clock
   * - ``clk_proc``
     - Pins
     - Pin
     - Not timed
     - HyperRAM clock enable, chip select and data

The stop and divider reset inputs of the hard blocks and the pins are not
timed by nextpnr. The pins are covered by the interface budgets.

After synthesis, ``make ci-build`` runs ``flow/check_sync_inputs.py`` on the
netlist. It finds every flip-flop behind a net marked ``async_reg``, which
covers ``signal_sync``, ``lane_sync_bits``, ``eth_sync``, ``builder_sync``,
the reset synchronizers and the stages written out in ``divider_release`` and
``eth_rx``, also inside the modules that synthesis keeps apart. A first stage
must take its data from a flip-flop or a device input pin, because logic in
front of it can glitch, and a Gray code formed in logic can show a code that
the counter never held. Three other inputs are accepted:

* A constant into a flip-flop with an asynchronous set or reset, as in a
  reset synchronizer.
* The ``LOCK`` output of a PLL, as listed in the table above.
* Logic whose flip-flops all run on the stage's own clock, which does not
  cross.

The check prints every synchronizer with the sources of its first stages and
every violation. It fails on a violation, when ``signal_sync``,
``lane_sync_bits``, ``eth_sync`` or ``builder_sync`` has no instance in the
netlist, and when it cannot read the netlist. ``make flow-checks`` runs it on
the hand-made netlists ``sync_good_netlist.json`` and
``sync_bad_netlist.json`` in ``tests/cases/units/flow``, which differ only in
a Gray code bit that a kept synchronizer takes from a register or from a
LUT, and on doctored copies of the good one.


What was run
------------

The figures on this page come from the settings in ``card_clocks`` and from
these runs:

* ``sim/ecp5/tests/run_model_tests.sh``, which checks the PLL, divider,
  gearing and delay models in Verilator and Icarus.
* ``rtl/top/tests/run_top_tests.sh``, which runs ``trigger_top`` in Verilator
  through power-up, register accesses, each domain reset alone, a PLL lock
  loss with ``clk40`` present and a 5 us loss of ``clk40``, with the dividers
  starting on the even edge, the odd edge and at random. It checks that the
  lock loss sets only ``PLL_LOCK_LOST``, the clock loss only ``CLOCK_LOST``,
  and that ``CARD_STATUS`` shows the release attempts seen in ``clk_check``.
* The place-and-route runs recorded in ``runs/full_001/README.md`` and
  ``runs/full_002/README.md``, for the bridge and the routed delays of the
  crossings. In run 002, seed 2, every crossing is inside its bound.

Not checked: the gearing and edge clock timing inside the I/O logic, which
nextpnr does not model, the skews assumed above, hold times, which
nextpnr-ecp5 does not report, and the lock time of the real PLLs, which the
models set to 16 reference cycles.
