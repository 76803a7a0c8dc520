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
     - 35 bits x 128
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

A tower buffer word holds the five activations in bits 24 to 0, the tower
energy in bits 30 to 25 and the raw arrival-time code in bits 34 to 31. Bit
35 is not used. The time code and the upper energy bits lie in the upper
half of the word, so a wrong word order changes the window energies and
times as well as the activations.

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



Choosing the word order
-----------------------

The flow builds either order from the same RTL, so the model and the
simulations stay as they are. You choose it with the variable
``EBR_WORD_ORDER``, which ``flow/synth.tcl`` reads and the Makefile passes to
every stage.

.. list-table::
   :header-rows: 1

   * - ``EBR_WORD_ORDER``
     - Read bits 0 to 17 from
     - Low half of word ``w`` in ``INITVAL``
     - Right for a device that
   * - ``yosys`` (default)
     - ``DOA``
     - 18-bit slot ``2w``
     - returns the ``DIA`` half on ``DOA``
   * - ``exchanged``
     - ``DOB``
     - 18-bit slot ``2w+1``
     - returns the ``DIA`` half on ``DOB`` and the even ``INITVAL`` slot on
       ``DOA``

With ``exchanged``, ``flow/synth.tcl`` runs ``flow/ebr_word_order.py`` on
``trigger_top.json`` after the last ``synth_ecp5`` step. The script
exchanges the ``DOA0`` to ``DOA17`` and ``DOB0`` to ``DOB17`` connections of
every ``DP16KD`` whose two widths are 36, exchanges the two 20-bit slots of
every 36-bit word in each ``INITVAL`` parameter, and marks the top module
with the attribute ``ebr_word_order``. It refuses a netlist that already has
the mark, because a second pass would restore the Yosys order. On the design
of commit c23ea27 it exchanges 102 cells and leaves the 45 narrower ones
alone, which matches the table of 36-bit memories above.

To build the whole image in the exchanged order, run::

    make full EBR_WORD_ORDER=exchanged

or set the variable for a single step (``EBR_WORD_ORDER=exchanged
flow/full.sh 5``). The order is part of the stage key of ``make full-pnr``,
so switching it runs place and route again. Both orders write to
``build/full`` unless you set ``BUILD``, so keep the bitstream of one order
before you build the other.

The exchanged order has not been placed and routed. Crossing the outputs moves
every read net of these EBRs to the other output pins, so you must close
timing again on the exchanged netlist before its bitstream is used. The
out-of-context flows of the event builder and the engine do not take the
step.


Netlist smoke test with either order
------------------------------------

The block RAM model of the netlist smoke test (``tb/netlist/DP16KD.v``)
models both devices. Compiled as it is, it follows the Yosys order. Compiled
with ``EBR_EXCHANGED`` defined, ``DIA`` and its byte enables (``ADA0``,
``ADA1``) write the odd 18-bit slot of a word and ``DIB`` (``ADA2``,
``ADA3``) the even slot, while ``DOA`` still reads the even slot and
``INITVAL`` fills the slots as before. ``tb/netlist/run_netlist.py`` first
checks the model against an inferred memory in every EBR shape, with the
flow step applied to that memory's netlist in the exchanged order, and then
runs the whole netlist.

.. list-table::
   :header-rows: 1

   * - Command
     - Netlist
     - Model
     - Build folder
   * - ``make netlist-smoke``
     - ``EBR_WORD_ORDER``, ``yosys`` unless set
     - Same order
     - ``build/netlist``
   * - ``make netlist-smoke-exchanged``
     - ``exchanged``
     - ``exchanged``
     - ``build/netlist_exchanged``
   * - ``run_netlist.py --order exchanged --model yosys``
     - ``exchanged``
     - ``yosys``
     - ``build/netlist_exchanged_on_yosys_model``

The last command is the check of the test itself. It passes only when the
36-bit shape of the model check and the output frames of the whole netlist
differ from the model, and every narrower shape still matches. Note that the
two models return the initialized contents alike for both netlists, so only
words written at run time tell the orders apart. In the smoke case these are
the tower buffer copies, whose wrong windows change the scores and energies.

Results
~~~~~~~

The runs below were made on commit c23ea27 with the option in the working
tree, with Yosys 0.69 and Icarus 13. Synthesis in the ``exchanged`` order
exchanged 102 cells and left 45, and its ``trigger_top.json`` is identical
to the ``yosys`` netlist of the same commit after ``flow/ebr_word_order.py``.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlist
     - Model
     - Result
   * - Model check, 512 x 36
     - ``yosys``
     - ``yosys``
     - Matches
   * - Model check, 512 x 36
     - ``exchanged``
     - ``exchanged``
     - Matches
   * - Model check, 512 x 36
     - ``exchanged``
     - ``yosys``
     - Fails, as it must: 555 errors in 2,048 cycles, the first at cycle 572,
       after the 512 reads of the initial contents
   * - Model check, 512 x 36
     - ``yosys``
     - ``exchanged``
     - Fails, as it must: 555 errors, the first at cycle 572
   * - Model check, the five narrower shapes
     - ``yosys``, ``exchanged``, ``exchanged``
     - ``yosys``, ``exchanged``, ``yosys``
     - Matches in each of the three pairs
   * - Smoke test, first 9 events of ``random_full_rate``
     - ``yosys``
     - ``yosys``
     - Pass: 3 events compared, none mismatched, latency 1200 ns,
       simulation 1,917 s, 7,658 s in all
   * - Smoke test, first 9 events of ``random_full_rate``
     - ``exchanged``
     - ``exchanged``
     - Pass: 3 events compared, none mismatched, latency 1200 ns,
       simulation 1,868 s, 7,677 s in all
   * - Smoke test, first 9 events of ``random_full_rate``
     - ``exchanged``
     - ``yosys``
     - Fails, as it must: all 3 compared events mismatch (1,244 bits), and
       lanes 0 to 2 carry unknown values from 16.68 us on, so their frames
       break. ``run_netlist.py`` reports the crossed check as passed

The Icarus build of the netlist took 76 to 77 minutes for each order.


What the option does not cover
------------------------------

The ``exchanged`` order assumes that the device pairs the ``INITVAL`` slots
with the read pins as Yosys does, so that the written halves alone are
crossed. The other reading is just as open. nextpnr writes the ``INITVAL``
of a converted ``PDPW16KD`` unchanged, so if a vendor design puts bits 0 to
17 of word ``w`` in slot ``2w``, the device reads slot ``2w`` on ``DOB``. Then
the initial and the written words both arrive exchanged, and the fix is the
output exchange without the ``INITVAL`` step. That variant is not built.
Bring-up tells the three cases apart, as described below.


Checking it at bring-up
-----------------------

A stored event played back through the whole chain exercises every memory in
the table except the flash buffer, and the host tool compares the result with
the model. Run these steps first on the default image:

#. Before anything is programmed, write a known pattern into the flash page
   buffer and read it back through the flash unit's window. This memory is
   only written at run time, so it shows the order of written words alone.
#. Play back a stored event from the spy memories (1024 x 18, not affected)
   and read the jets of the output lanes, or the capture record of the same
   event, with the host tool. The jets depend on the tower buffer copies
   (written at run time) and on the bank 0 constants and weights (from
   ``INITVAL``). A captured record read back through the staging buffer
   shows an exchange there as words whose low 18 bits and upper bits have
   changed places.
#. Load bank 1 over Ethernet with the same image, swap, and play the event
   again. Bank 1 holds only written words.

If the page buffer reads back as written and both banks match the model, the
Yosys order holds and nothing changes. If the page buffer reads back altered,
build the image with ``EBR_WORD_ORDER=exchanged``, close timing on it, and
run the same steps on that image. Then read the result from this table.

.. list-table::
   :header-rows: 1

   * - Page buffer
     - Bank 0 playback
     - Bank 1 playback
     - Meaning
   * - As written
     - Matches
     - Matches
     - The ``exchanged`` order holds
   * - As written
     - Differs
     - Matches
     - ``INITVAL`` follows the write pins, so the variant without the
       ``INITVAL`` step is needed
   * - Altered
     - Any
     - Any
     - Neither order describes the device
