Hand-off
========

The card is handed over as the documents and build products below, all from
the release commit that the README names. Every product is rebuilt from the
committed files with ``make full`` (:doc:`top`, "Building"). No bitstream or
netlist is committed.

.. list-table:: Documents
   :header-rows: 1

   * - Document
     - Contents
     - Checked by
   * - :doc:`pin_plan`
     - Every port with its ball, bank, I/O standard and pin function, the bank
       voltages and what the board must provide. The plan is frozen in
       ``constraints/pins.frozen``, and ``constraints/card.lpf`` is written
       from it.
     - ``make pins-check``, and ``flow/pnr.sh`` before every place and route
   * - :doc:`clocks`
     - The clocks and PLL settings, the edge clocks and their release, every
       domain's reset and what a reset of that domain alone does ("Resets"),
       the recovery bound of each disturbance ("Recovery"), clock loss and
       return, and every clock crossing with its bound
     - The reset, clock-loss and crossing runs of :doc:`testbench`, and
       ``flow/check_timing.py`` on the routed delays
   * - :doc:`floorplan`
     - Fixed multiplier and block RAM sites, synthesis for placement, the
       placer settings, and where each unit lies in the routed netlist. The
       picture of the seed that the release image is built from is in the
       run record of the release in ``runs/``.
     - ``flow/floorplan.py`` and ``flow/unit_placement.py`` in ``make full``
   * - :doc:`interface`
     - What is seen at the ports and registers, the output frames with all
       eight jets and their energy-weighted time ("Jets at the output
       lanes"), every register of every window (``doc/registers.inc``), the
       placement of every engine weight and bias ("Weight placement"), and
       the outcome wherever requests meet on one address or resource
     - ``make docs-check`` against the RTL's address decode and the schedule
       package, and the top-level runs with a host
   * - :doc:`io_budgets`
     - The timing budget of every external interface, with each assumed
       figure marked and the documents that must confirm it
     - ``make io-budgets``
   * - :doc:`flash` and :doc:`memories`
     - The flash layout, the fallback image, and the 36-bit block RAM word
       order with its build switch
     - ``make multiboot``, ``make netlist-smoke`` and
       ``make netlist-smoke-exchanged``

.. list-table:: Build products of ``make full``
   :header-rows: 1

   * - Product
     - File
   * - Trigger image of the committed seed
     - ``build/full/seed5/trigger_top.bit``
   * - Flash image with the fallback and the trigger image
     - ``build/multiboot/flash.bin``
   * - Timing reports of the four seeds
     - ``build/full/seedN/report.json`` and the checks' output beside it
   * - Trigger image for exchanged 36-bit halves
     - ``build/full_exchanged/seed5/trigger_top.bit``

Load the image for exchanged halves, and build the flash image from it,
only when the word-order step of the bring-up finds the capture records'
18-bit halves exchanged. Otherwise load the committed seed's image.

At commit 5a374eb (run 031, ``runs/full_031``) the committed seed 5 meets
every clock at the Fmax of the jitter budget with 5.7 % least margin, and
seed 1 with the largest, 14.3 %. The exchanged order on seed 5 misses
``clk_eth`` at 121.51 MHz, so no image for exchanged halves is built at
5a374eb. If the bring-up finds the halves exchanged, the last such image
is that of commit e3643af (run 030), whose seed 5 met every clock with
0.7 % least margin. Release 1.1 (commit d7cd36a) is built from seed 3, not from the committed
seed: in its release run the committed seed 5 did not finish routing within
the bound of ``flow/pnr.sh``, and closed with 2.0 % margin only when it was
given longer, while seed 3 met every clock with the largest least margin,
7.6 % (``runs/full_025``). Take ``build/full/seed3/trigger_top.bit``
and build the flash image with ``flow/multiboot.sh
build/full/seed3/trigger_top.bit``.


Bring-up steps
--------------

Simulation runs the design on models of the I/O cells, the PLLs, the block
RAMs, the HyperRAM and the flash. The steps below check on the first card
what those models assume. Take them in this order, because each one relies on
the ones before it.

#. **Configuration and fallback.** Program ``flash.bin`` and follow
   "Hardware bring-up" in :doc:`flash`. It shows that the fallback image
   loads at power-up, that the reload reaches the trigger image and returns,
   and that a damaged trigger slot falls back. The fallback after a failed
   load relies on behaviour of the configuration engine that no tool source
   confirms.
#. **Clocks and divider release.** With ``clk40`` present, read
   ``CARD_STATUS`` after each of at least ten power-ups and ten removals and
   returns of ``clk40``. Bits 11 to 8, which count the repeated divider
   release attempts, must stay at 0 or 1, and the card must run within the
   bounds of "Recovery" in :doc:`clocks`. A count of 2 or more means that the
   divider does not keep its count while its edge clock stops, which the
   bound assumes.
#. **Block RAM word order.** With any frames on the lanes and capture armed,
   freeze the spy, read one captured record and the spy frames of the same
   event, and compare them with ``tools/card/capture.py`` (``split_record``)
   and ``tools/card/spy.py``. The spy memories are 18 bits wide, so they hold
   the frames as received whatever the order, while the capture buffer is a
   36-bit memory. Records equal to the spy frames confirm the default order.
   Records whose 18-bit halves are exchanged call for a build with
   ``make full EBR_WORD_ORDER=exchanged`` (:doc:`memories`), which must then
   close timing again. Then send a case of ``tests/cases`` from a pattern
   source and compare the output frames with its ``expected.txt``, which
   checks the weights and the tower buffer copies, whose contents come from
   ``INITVAL`` and the write pins.
#. **Gearing latency.** Measure the latency at the pins and set
   ``IO_LATENCY`` as in "Measuring it on the first card" in :doc:`clocks`.
   The two gearing latencies are assumed, so the card may be off by whole
   lane words until this is done.
#. **Interface budgets.** Confirm every assumed figure in "What must be
   confirmed" in :doc:`io_budgets` against the named documents, and read
   back what the card chose: the HyperRAM read tap in ``CAPTURE_STATUS``
   bits 14 to 8 (bit 7 set means that no tap passed) and the lanes' CRC
   error counters after an hour of running. The transmit
   margins of RGMII and the HyperRAM read margin are the thinnest.
#. **Jet record.** The energy-weighted time and the input frame format are
   the project's assumptions ("Energy-weighted time" and "Frame formats" in
   :doc:`specification`). Have the customer confirm both before the card
   runs in the trigger, because a changed definition changes the window
   copies and the model.
#. **Edge clocks and pins.** nextpnr does not time the edge clocks, the
   gearing or the pins. Run the lanes at 480 Mb/s for an hour with every
   lane enabled and read the CRC error counters, which must stay at zero.
