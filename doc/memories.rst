Block RAM word order
====================

Every memory of the design that is wider than 18 bits and has one write port
and one read port is inferred, and Yosys maps it to an EBR in its 512 x 36
pseudo-dual-port mode. The netlist then holds a ``DP16KD`` cell with
``DATA_WIDTH_A`` and ``DATA_WIDTH_B`` both 36, and nextpnr writes that EBR in
its ``PDPW16KD`` mode. Both tools put bits 0 to 17 of a written word on the
``DIA`` pins and bits 18 to 35 on the ``DIB`` pins. They disagree on the read
side: Yosys takes bits 0 to 17 of the read word from ``DOA``, while nextpnr,
when it converts the vendor's ``PDPW16KD`` primitive, puts them on ``DOB``.
One of the two is wrong on the device. Simulation cannot tell, because the
RTL memories are plain arrays and the EBR has no behavioural model in either
tool.


36-bit memories of the design
-----------------------------

The list comes from the netlist of run 004 (``build/run004b/out``) for the
event builder and the engines, and from ``synth_ecp5`` of ``capture_unit``,
``flash_unit`` and ``spy_unit`` alone for the units added since.

.. list-table::
   :header-rows: 1

   * - Memory
     - Module and array
     - Word and depth
     - EBRs
     - Written by
     - Read by
   * - Tower buffer copies
     - ``window_copy``, ``entries`` (8 copies of 9 blocks)
     - 31 bits x 128
     - 72
     - ``clk_proc``, tower writer
     - ``clk_proc``, window cutter
   * - Engine constants
     - ``cnn_engine``, ``constants`` (``engine_ram``, 2 fields of 18)
     - 36 bits x 128
     - 4
     - ``clk_eth``, weight load, and the bank 0 image
     - ``clk_proc``
   * - Engine weights
     - ``cnn_engine``, ``groups[g].weights`` (``engine_ram``)
     - 32 bits x 128
     - 24
     - ``clk_eth``, weight load, and the bank 0 image
     - ``clk_proc``
   * - Capture staging buffer
     - ``capture_unit``, ``buffer``
     - 32 bits x 512
     - 1
     - ``clk_proc``
     - ``clk_proc``
   * - Flash page buffer
     - ``flash_unit``, ``buffer`` (byte lanes)
     - 32 bits x 64
     - 1
     - ``clk_eth``
     - ``clk_eth``

These 102 EBRs are every EBR in 36-bit mode. The spy memories
(``spy_lane``, 32 blocks) and the spy record buffer use the 1024 x 18 mode,
the calibration gains and the sigmoid tables use 1024 x 18, and the Ethernet
packet buffers are ``DP16KD`` instances in 2048 x 9, so none of them depends on
the 36-bit word order.


What the tools do
-----------------

.. list-table::
   :header-rows: 1

   * - Source
     - Place
     - What it shows
   * - Yosys
     - ``techlibs/lattice/brams_16kd.txt``, block ``$__PDPW16KD_``
     - A read port of up to 36 bits and a write port of 36 bits, chosen for
       any one-write, one-read memory wider than 18 bits
   * - Yosys
     - ``techlibs/lattice/brams_map_16kd.v``, module ``$__PDPW16KD_``
     - Maps the block to a ``DP16KD`` cell with both widths 36. Write bits 0
       to 17 go to ``DIA0`` to ``DIA17`` and bits 18 to 35 to ``DIB0`` to
       ``DIB17``, the four byte enables to ``ADA0`` to ``ADA3``. Read bits 0 to
       17 come from ``DOA0`` to ``DOA17`` and bits 18 to 35 from ``DOB0`` to
       ``DOB17``. The ``init_slice`` function puts the low half of word ``w``
       at 18-bit position ``2w`` of ``INITVAL``.
   * - Yosys
     - ``techlibs/ecp5/cells_sim.v`` (installed as ``ecp5/cells_sim.v`` and
       ``lattice/cells_sim_ecp5.v``), module ``DP16KD``
     - A black box with its parameters and pins only. There is no
       ``PDPW16KD`` model, so no Yosys simulation states the order.
   * - Yosys, earlier releases
     - ``techlibs/ecp5/brams_map.v``, module ``$__ECP5_PDPW16KD``
     - Mapped the same memories to the vendor's ``PDPW16KD`` primitive and
       left the pin assignment to nextpnr
   * - nextpnr-ecp5
     - ``ecp5/pack.cc``, ``Ecp5Packer::pack_ebr``
     - Converts a ``PDPW16KD`` cell into a ``DP16KD`` with ``DATA_WIDTH_A``
       36: ``DI0`` to ``DI17`` onto ``DIA``, ``DI18`` to ``DI35`` onto
       ``DIB``, ``DO0`` to ``DO17`` onto ``DOB`` and ``DO18`` to ``DO35`` onto
       ``DOA``. A ``DP16KD`` cell that already has width 36 is placed as it
       is.
   * - nextpnr-ecp5
     - ``ecp5/bitstream.cc``, the ``DP16KD`` branch of the configuration
       writer
     - Writes ``INITVAL`` as 2048 9-bit words in order and moves no data
       pin. The installed 0.11.1 writes ``EBRn.MODE PDPW16KD`` and
       ``PDPW16KD.DATA_WIDTH_R 36`` for a cell of width 36.
   * - Trellis database
     - ``tiledata/MIB_EBR0`` to ``MIB_EBR8``, ``bits.db``
     - ``EBRn.MODE`` has the values ``NONE``, ``DP16KD`` and ``PDPW16KD``.
       ``DP16KD.DATA_WIDTH_A`` and ``_B`` go up to 18 and
       ``PDPW16KD.DATA_WIDTH_R`` up to 36. The fixed connections name the
       routing wire of each physical pin (``JDOA8_EBR`` and so on).
   * - Trellis fuzzers
     - ``fuzzers/ECP5/041-ebr_config``, ``040-ebr_routing``
     - The mode and width bits were found from vendor-built designs, and the
       routing from physical pin names. Neither records which data bit the
       array drives on a pin.

Two small runs with the installed tools confirm the table (build folder
only, not part of the flow). A 512 x 36 array synthesized by Yosys 0.69 gives
one ``DP16KD`` of width 36 with read bit 0 on ``DOA0``, and nextpnr places it
with ``MODE PDPW16KD`` and ``DATA_WIDTH_R 36``. An instantiated ``PDPW16KD``
routes ``DO0`` to ``DOB0`` and ``DO18`` to ``DOA0``. In that second run
nextpnr 0.11.1 also writes an unreadable value for
``PDPW16KD.DATA_WIDTH_R``, so an instantiated ``PDPW16KD`` cannot be used
with this nextpnr either.


Argument
--------

#. The write side is settled. Both tools put bits 0 to 17 on ``DIA`` and bits
   18 to 35 on ``DIB``.
#. The read side is not. For the same written word, the Yosys order returns
   bits 0 to 17 on ``DOA`` and the nextpnr order returns them on ``DOB``. On
   the device only one of them holds, and with the other the two halves of
   every read word are exchanged.
#. The Trellis database cannot decide it. It holds the configuration bits
   and the routing of each pin, and which half of the array reaches which
   pin in ``PDPW16KD`` mode is a property of the EBR itself.
#. nextpnr's conversion is the only source that reflects the vendor's own
   primitive. ``PDPW16KD`` and its pin names are the vendor's, the conversion
   was written for designs that used it, and the earlier Yosys flow relied on
   it. This makes the nextpnr order the more likely one, but neither
   repository contains a test on a device, and no vendor document in reach
   states the mapping.
#. If the nextpnr order holds, every memory in the table above returns its
   words with the halves exchanged on the device: stored bits 18 to 35 appear
   in positions 0 to 17 and the reverse. The initialized contents (the bank
   0 constants and weights) depend in addition on how the EBR pairs the even
   and odd 18-bit slots of ``INITVAL`` with its read pins, which no source
   states either.

The conclusion is that the sources cannot settle it without a card. The
inferred 36-bit memories are right only if the device drives bits 0 to 17 of
the array on ``DOA``, which the only vendor-derived source contradicts. You
should treat every memory in the table as unverified until bring-up has
checked it.


What changes if the halves are exchanged
----------------------------------------

The fix belongs in the flow, so that the RTL, the model and the simulations
stay as they are. After the last ``synth_ecp5`` step in ``flow/synth.tcl``
(``synth_ecp5 -nowidelut -top trigger_top -run map_ffs: -json
$build/trigger_top.json``), the flow must exchange the ``DOA0`` to ``DOA17`` and ``DOB0`` to ``DOB17``
connections of every ``DP16KD`` cell whose ``DATA_WIDTH_B`` is 36, and write
the netlist after that step:

#. Run that last ``synth_ecp5`` step without ``-json``.
#. Run a techmap step, ``techmap -max_iter 1 -map flow/ebr36_order.v``, whose
   map module matches ``DP16KD``, fails (``_TECHMAP_FAIL_``) unless
   ``DATA_WIDTH_B`` is 36, and otherwise instantiates ``DP16KD`` with the
   same parameters and the two output buses crossed.
#. Run ``write_json $build/trigger_top.json``.

The ``INITVAL`` halves of the initialized memories must be exchanged in the
same step (the two 18-bit halves of every 36-bit word, that is the even and
odd 18-bit slots of each ``INITVAL`` parameter), or the bank 0 image will read
back exchanged while loaded words do not. The netlist smoke test and the
out-of-context runs of the event builder and the engine take the same step.
Instantiating ``PDPW16KD`` in the RTL instead is not a fix with nextpnr 0.11.1,
because of its unreadable ``DATA_WIDTH_R``.


Checking it at bring-up
-----------------------

A stored event played back through the whole chain exercises every memory in
the table except the flash buffer, and the host tool compares the result with
the model:

#. Load the image with the bank 0 weights built in.
#. Play back a stored event from the spy memories (1024 x 18, not affected)
   and read the jets of the output lanes, or the capture record of the same
   event, with the host tool.
#. Compare them with the model's output for that event. The jets depend on
   the tower buffer copies (window inputs), the constants and the weights
   (scores), so an exchange in any of them shows as wrong scores or energies.
   A captured record read back through the staging buffer shows an exchange
   there as words whose low 18 bits and upper bits have changed places.
#. Load bank 1 over Ethernet with the same image, swap, and play the event
   again. A result that is right from bank 1 and wrong from bank 0 points at
   the ``INITVAL`` order alone.
#. For the flash buffer, write a known pattern into the page buffer and read
   it back through the flash unit's window before anything is programmed.

If the results match the model, the Yosys order holds and nothing changes. If
they differ in the way described above, the flow step is added and the same
playback is run again.
