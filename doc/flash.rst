Flash updater and fallback image
================================

The configuration flash holds two images. The fallback image at address 0
runs Ethernet, the control port and the flash updater only. The primary slot
holds the trigger image. The flash updater ``flash_unit`` (``rtl/flash/``) is
an SPI master in ``clk_eth`` on the configuration pins of bank 8. The host
drives it through the register window 0xA000-0xAFFF. It reads the flash ID
and status, erases sectors and blocks, programs a page from its 256-byte
buffer, reads a page into the buffer and computes a CRC-32 over any flash
region, so that the host can check what the card actually holds. It also
reloads the device through ``programn_drive``. Both images contain the same
unit. In the fallback image its ``FALLBACK_IMAGE`` parameter is set, which the
host reads in ``FLASH_STATUS``.

Every long operation is started by a register write and polled through
``FLASH_STATUS``. No request is held on the bus while the flash works. The
unit takes the window's address, direction and write data into its own
registers at every edge, because the window signals come from the control
unit across the die. One edge later it registers flags decoded from those
registers: the register addressed, the command code and a match of the reload
key. The control unit loads the address and data with the request and holds
them until the answer, and the flags are first used two cycles after the
request registers hold the request. The answer, the command start and the
reload sequence are decided from the flags, so no 32-bit compare of the write
data lies in front of those registers. Each answer comes in the fourth cycle
after the request, once the buffer's output register has the word.


SPI interface
-------------

The flash runs in single-bit SPI mode 0 with 3-byte addresses. Its clock is
``clk_eth`` divided by four, 31.25 MHz, which leaves the read command (0x03)
below the 50 MHz that common 128 Mbit parts allow for it. The clock leaves on
the dedicated ``CCLK`` pin through ``USRMCLK`` in ``flash_io``. MOSI is driven
on ``IO0``, MISO is read on ``IO1``, and ``IO2`` (``WP#``) and ``IO3``
(``HOLD#``) are driven high.

MOSI changes with the falling clock edge, two ``clk_eth`` periods (16 ns)
before the flash samples it. MISO is registered at the ``clk_eth`` edge that
ends each bit, four periods (32 ns) after the falling edge that made the flash
drive it, and is used one cycle later. The register keeps the pin out of the
CRC and buffer logic. Chip select falls four cycles before the first clock and
stays high at least 12 cycles (96 ns) between commands, which meets the
deselect time (tSHSL) of common parts, 10 ns after a read and 50 ns after a
write-type command.

.. list-table:: MISO budget, 32 ns available
   :header-rows: 1

   * - Item
     - Figure
   * - Fabric flop through ``USRMCLK`` to the ``CCLK`` pin
     - 10 ns (assumed, nextpnr does not time this path)
   * - Flash clock-to-output, tCLQV
     - 8 ns (assumed data-sheet maximum)
   * - ``IO1`` pin to the sample flop
     - 5 ns (assumed)
   * - Margin
     - 9 ns

Hold is met because the next falling edge reaches the flash only after the
same ``CCLK`` path delay, and the flash holds its output at least until then.

.. list-table:: Flash commands used
   :header-rows: 1

   * - Opcode
     - Command
     - Sent for
   * - 0x9F
     - Read JEDEC ID
     - ``READ_ID``
   * - 0x05
     - Read status register 1
     - ``READ_STATUS``, and every poll of a busy flash
   * - 0x06
     - Write enable
     - Before every erase and program
   * - 0x20, 0xD8
     - Sector erase (4 KiB), block erase (64 KiB)
     - ``ERASE_SECTOR``, ``ERASE_BLOCK``
   * - 0x02
     - Page program
     - ``PROGRAM``
   * - 0x03
     - Read
     - ``READ``, ``CRC``

After an erase or a program the unit polls the status register until its
busy bit (bit 0) clears, and only then reports idle.


Registers
---------

Every register lives in ``clk_eth``. The registers, the command codes and
the refusal reasons are given in "Flash window" of :doc:`interface`. A
command that is refused answers status 6 with the reason in
``window_read_data``.


Flash layout
------------

The flash is a 128 Mbit (16 MiB) part. ``ecpmulti`` writes every image
uncompressed after 256 bytes of 0xFF padding, so a slot must hold the largest
uncompressed LFE5U-85F bitstream. ``ecppack`` gives 1,927,725 bytes for this
device with no block RAM initialized, and the fallback image with 7 DP16KD
gives 1,943,951 bytes, so each initialized EBR adds 2,318 bytes. With all 208
EBRs initialized the bitstream is 1,927,725 + 208 x 2,318 = 2,409,869 bytes,
2,410,125 with the padding. The primary slot is 3 MiB, which leaves 735,603
bytes (23 %) spare. The fallback image fits its 2 MiB slot while it uses at
most 72 EBRs. Both slots start on 64 KiB boundaries as ``BOOTADDR`` needs.

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
     - Boots next
     - Written by the card
   * - 0x000000-0x1FFFFF
     - Fallback image
     - 0x200000
     - Never
   * - 0x200000-0x4FFFFF
     - Primary slot, the trigger image
     - 0x000000
     - Yes
   * - 0x500000-0xFFFFFF
     - Unused
     -
     - Never

The card refuses every erase and program outside the primary slot, in both
images. The fallback slot is written only by a programmer on the JTAG or
flash header, so no command of the control port can destroy the image that
recovers the card.


Updating the primary slot
-------------------------

The first 4 KiB sector of the slot holds the padding, the bitstream header and
the preamble (0xFFFFBDB3 at slot offset 0x11D in the images built so far).
The configuration engine starts nothing without the preamble, so the slot is
marked good by writing that sector last. ``tools/card/flash.py``
(``write_primary``) does it in this order:

#. Erase the slot's blocks up to the image length.
#. Program every page after the first sector, skipping pages of 0xFF.
#. Read the card's CRC over the same region and compare it with the image.
   On a mismatch it stops, and the slot stays unmarked.
#. Program the first sector, which marks the image good.
#. Read the card's CRC over the whole image. On a mismatch it erases the first
   sector again.

A half-written slot therefore has an erased first sector and never starts.
The image to write is ``primary_slot.bin`` from ``flow/multiboot.sh``, which
is the primary image exactly as ``ecpmulti`` placed it, with its boot address.
Note that rewriting the slot from the running trigger image is allowed,
because the device runs from its configuration memory, not from the flash.


Reload
------

A write of the key 0x52454C44 to ``FLASH_RELOAD`` is answered at once. The
unit then waits 1,048,576 cycles (8.4 ms) so that the reply frame leaves the
card, and pulls ``programn_drive`` low for 1,250 cycles (10 us). The device
starts configuring as soon as it sees PROGRAMN low, which also releases the
pin, so on a card the pulse ends early. Any other value is refused with
reason 5, and a reload is refused while the flash is busy, because the device
would then read a slot that is half erased.

A reload answered with status 0 always happens. The reload sequence takes its
idle state from the flops' initial values at configuration and is left out of
``rst_eth``, so an Ethernet domain reset neither cancels it nor shortens it.
Both counts hold while ``rst_eth`` is high, and ``clk_eth`` stops with
``osc125``, so the pulse comes the full 1,048,576 running cycles after the
answer, later by the time the reset lasted. The reply can be lost in the
reset, so after a lock loss of PLL_ETH you should open a new session and read
``FLASH_STATUS``. Bit 1 set means that the reload is still to come, and a
second reload is then refused with reason 1.

``reload`` in ``tools/card/flash.py`` does this for you. When the answer to
the key does not arrive, it reads ``FLASH_STATUS`` again every 0.1 s for up
to 60 s, opening a new session whenever the connection has lost its own.
The reload is reported pending when bit 1 is set, and done when bit 2 differs
from its value before the key, because the card then runs the other image.
When neither holds, either the key never arrived, or the new image failed to
load and the device returned to the fallback image. The tool cannot tell the
two apart, so it raises ``FlashError``, and you can send the key again.

An Ethernet reset that begins while PROGRAMN is low stretches the pulse by its
own length. ``programn_drive`` comes from a flop that the reset does not
clear, so it stays low through the reset, and the pulse count holds and then
runs on to 1,250. PROGRAMN falls once, does not rise inside the reset and is
never pulsed again. A reset that begins in the last low cycle comes after the
count has ended, so the pulse keeps its 1,250 cycles and rises inside the
reset. No pulse is shorter than 1,250 cycles (10 us). After the reset,
``FLASH_STATUS`` bit 1 reads 1 until the pulse ends, bit 0 reads 1 until the
status polls that follow every reset find the flash idle, and commands are
refused with reason 1 until both bits are clear. On a card the device starts
configuring at the fall, so the stretch is seen in simulation only.

The device loads the image at the boot address of the image that is running.
A reload from the fallback image starts the primary slot, and a reload from
the trigger image returns to the fallback image. At power-up the device loads
the fallback image, and the host starts the trigger image with a reload after
checking that the slot is marked (``is_marked``). The fallback image does not
start the primary slot by itself, because a marked image that still fails to
configure would otherwise make the card cycle between the two images with no
window for the host.


Ethernet reset during an erase or program
-----------------------------------------

``rst_eth`` raises chip select at the next clock edge and clears the unit.
The flash finishes its own erase or program. The unit comes out of reset busy
and polls the flash status until the busy bit clears, so ``FLASH_STATUS``
reads busy and every command is refused with reason 1 until the flash is done.
Only status polls reach the flash in that time. A reset in the middle of a
page program ends the command early. If chip select rises on a byte boundary
the flash programs the bytes it has, so you must repeat the update from the
erase, which ``write_primary`` does.

A pending reload survives the reset (see `Reload`_), and the unit keeps
refusing commands until the pulse has ended. The status polls that follow the
reset still run in that time, and a poll that PROGRAMN cuts does no harm,
because it only reads. ``programn_drive`` starts high out of configuration
through its flop's initial value, because a low level at wake-up would reload
the device at once.


Fallback image
--------------

``fallback_top`` (``rtl/fallback/``) has the ports of ``trigger_top`` and is
placed with ``constraints/card.lpf`` on the frozen pins. It contains PLL_ETH,
the Ethernet unit, ``card_control``, ``window_select`` and the flash unit.
``card_control`` sees the lane and processing domains held in reset, so their
registers answer status 3 (``SCORE_ERRORS`` reads 0, because it counts in
``clk_eth``), and the spy and capture windows answer status 5.
The output lanes are driven low, the HyperRAM chip select and reset are high
with its clock low and its bus released, and the receive lanes and ``clk40``
are unused inputs. LED 1 shows the open session, which the trigger image
shows on LED 3, and LED 0 blinks at 3.7 Hz instead of 0.93 Hz.

``flow/multiboot.sh PRIMARY_BIT`` synthesizes and places the fallback image
(heap placer, seed 1), packs it, and assembles ``flash.bin`` with
``ecpmulti --flashsize 128``, the fallback image at 0 and ``PRIMARY_BIT`` at
0x200000. It then unpacks each image of ``flash.bin`` with ``ecpunpack`` and
reads the ``BOOTADDR`` word of its ``EFB1_PICB1`` tile. It judges the
placement with ``flow/check_timing.py`` as the trigger image is judged, with
the fallback's own crossing list ``flow/crossings_fallback.tsv`` (the RGMII
receive buffer crossings and the pins). It fails if a clock misses its
target, if hold is violated, if a crossing is unlisted or over its bound,
if the pins differ from the frozen plan, if a preamble is
not in the first 4 KiB of its slot, or unless the fallback image boots
0x200000 and the primary image boots 0. It writes ``primary_slot.bin`` for
the host. Products go to ``build/multiboot/`` unless ``BUILD`` is set.


Fallback after a failed load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout relies on the multi-boot behaviour of the configuration engine,
and the recovery from a failed update on its dual-boot behaviour. The ECP5
and ECP5-5G sysCONFIG Usage Guide describes both, in its sections on
multi-boot and dual boot:

* Multi-boot. At power-up the engine loads the image at address 0. A
  PROGRAMN pulse or a refresh loads the image at the boot address that the
  running image carries (``BOOTADDR``). The fallback and trigger images
  reach each other this way, and the bring-up steps below check it.
* Dual boot. When a load fails, the engine falls back to a golden image
  that a jump command in the flash points to. ``ecpmulti --golden`` writes
  that jump into the last 256-byte page of the flash.

This layout has no golden image and leaves the last page of the flash
erased, so after a failed load from 0x200000 the card relies on the engine
returning to address 0 by itself. Neither behaviour has been seen on a card.

``ecpmulti`` cannot write a golden image into this layout. Its source
(``libtrellis/tools/ecpmulti.cpp`` in prjtrellis, version 1.4-12 installed)
sets these rules:

#. The first ``--input`` is placed at address 0. The ``--golden`` image is
   always inserted as the second image, at ``--goldenaddr``, and every
   further ``--input`` follows it at its ``--address``.
#. Each image must start at or after the end of the image before it, or the
   tool stops with "Addresses must be ordered and smaller than flash size".
#. Each image gets the address of the next image as its boot address, and
   the last image gets 0.
#. An address of 0 is refused ("Invalid offset"), so neither the golden
   image nor the jump can point at address 0.
#. With ``--golden``, at least one ``--address`` must be given. Without one,
   the installed tool aborts with ``std::out_of_range``.

With the fallback at 0 as the first image, the golden image becomes its boot
address, so a reload from the fallback image would no longer start the
primary slot. The primary image would also have to follow the golden image,
and the two do not fit between the fallback image and 0x500000, the end of
the region that ``flash_unit`` lets the card write (0x200000 to 0x4FFFFF).
The fallback image at 0 itself cannot be named, because of rule 4. The
tool's own dual-boot layout puts the primary image at address 0 instead,
which the flash unit refuses to write, so the card could no longer update
it. This was checked with the installed tool and two routed trigger
bitstreams as stand-ins (build folder only): the layout of
``flow/multiboot.sh`` with a golden image at 0x500000 stops at rule 2, a
golden address of 0 stops at rule 4, and a golden image given with two
inputs assembles, with the image at 0 booting the golden image.


Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - LUT4
     - FF
     - EBR
     - Fmax ``clk_eth``
   * - ``flash_unit`` alone, ``synth_ecp5 -nowidelut``
     - 717 (and 87 CCU2C)
     - 492
     - 1
     -
   * - Fallback image, heap placer, seed 1, an earlier netlist
     - 5,114 of 83,640 (6 %)
     - 2,876 (3 %)
     - 7 of 208
     - 112.1 MHz, target 125 MHz missed
   * - Fallback image, heap placer, seed 1, commit c23ea27
     - 5,315 of 83,640 (6 %)
     - 3,471 (4 %)
     - 7 of 208
     - 151.7 MHz, target 125 MHz met

``flow/multiboot.sh`` with the boot address check passed end to end on the
RTL of commit c23ea27, with the routed seed 5 bitstream of run 017 (commit
b246382) as the primary image. The fallback image reaches 151.7 MHz on
``clk_eth`` and 190.1 MHz on ``eth_rxc``. The flash image is 4,365,879
bytes, the primary slot image 2,268,727 bytes, and the read-back boot
addresses are 0x200000 for the fallback image and 0 for the primary image.
The boot address check was seen to fail on an image whose second slot held
an image booting 0x600000.

In the earlier run the fallback image missed 125 MHz. Its worst path ran
from ``request_data`` in ``card_control`` through the 32-bit compare of the
bank verify into ``crc_restart``, the same control-unit path that limits the
trigger image. That register has since gone, because the bank CRC now adds a
precomputed word part in three LUT levels. The flash unit's own paths were
the worst in the first two static-placer runs (104.1 and 108.9 MHz): the
buffer's output feeding the byte select of the shifter, the bus read
multiplexer, and the layout checks.
The buffer's output is now registered and the checks are precomputed, after
which they no longer appear as the worst path. A static-placer run of the
final netlist did not finish placing (its RAM overlap stayed at 42.9 % for
over 5,000 iterations) and was stopped. ``flow/multiboot.sh`` has used the
heap placer since commit 2036a91.

Synthesis keeps ``flash_unit`` as a module of its own (``keep_hierarchy``).
Flattened, its answer logic was mapped as deep as the slowest path of the
whole design, nine LUT levels from ``request_data`` to ``reload_count`` in
run 010. Alone it is mapped no deeper than its own slowest path. You can
check the cut with ``python3 tb/ethernet/lut_levels.py flash``, which
synthesizes the unit alone and fails if ``reload_state``, ``reload_count``,
``command_start``, ``refusal`` or ``window_status`` can be reached from
``request_data`` or ``request_address``. It also fails if a decoded flag can
be reached from the window port itself, which was the case when the flags
were decoded from the port (the window address then crossed the die into a
12-bit compare in the same cycle), and if a register named in its limits
has more LUT levels in front of it than its limit.

The unit's decisions are registered a cycle before they are used, from
values that already hold there, so that no port changes in any cycle. Each
has a simulation check that stops the run if it differs from the
expression it replaces.

.. list-table:: Registered decisions of the flash unit
   :header-rows: 1

   * - Register
     - Holds
     - Why it is exact where it is used
   * - ``answer``
     - The whole answer of a request, decided in the active cycle
     - The window holds the request, and a command comes at least four
       cycles after a settings write, so the flags and layout checks hold
   * - ``wait_last``, ``pulse_last``
     - ``reload_count`` at the end of the wait or of the pulse
     - They load with the count and hold with it in reset
   * - ``select_last``, ``deselect_last``, ``bit_end``, ``byte_done``, ``busy``
     - Decodes of the engine state and its counts
     - Set from the values the state steps to
   * - ``plan_main``, ``plan_poll``, ``take_*``, ``send_data``, ``receive_data``
     - Decodes of the step, command and flash status
     - These change only in ``IDLE`` and ``DESELECT`` and are used in
       ``SHIFT`` or late in ``DESELECT``, and a reset loads its own decodes
   * - ``byte_ahead``, ``index_ahead``
     - The next byte of the shifter and the data index step
     - Their inputs change only at a byte end or a transfer start
   * - ``crc_ahead``
     - The CRC advanced by the first seven bits of a byte
     - The CRC is linear, so the last bit adds a constant

You can show that a change keeps every port cycle with
``python3 tb/flash/run_tb.py --compare-rtl FOLDER``, where ``FOLDER`` holds
``flash_pkg.sv`` and ``flash_unit.sv`` of an earlier commit. It runs the
checks and every broken input on both units with ``+record=FILE``, which
writes one line per cycle in which an output of the unit changes, and
fails unless the records are identical.

.. list-table:: LUT levels into the flash unit's registers (``lut_levels.py flash``)
   :header-rows: 1

   * - Levels
     - Registers
   * - 6
     - ``data_left``
   * - 5
     - ``answer``, ``crc_ahead``, ``data_index``, ``data_zero``, ``header_left``,
       ``position``, the buffer's write-bypass registers
   * - 4 or fewer
     - The reload sequence, ``refusal``, ``window_status``,
       ``window_read_data``, ``command_start``, ``state``, ``step``, ``shifter``,
       ``crc_state`` and the remaining engine registers

The flash unit has no clock crossing. MISO is a synchronous input sampled in
``clk_eth``, covered by the budget above.

The testbench ``tb/flash/run_tb.py`` runs ``flash_unit`` and ``flash_io``
against the flash model in ``sim/flash/`` and then breaks each check on
purpose, which must make it fail. It sets ``RELOAD_DELAY`` to 200 and
``RELOAD_PULSE`` to 40 cycles. Both images leave the parameters at their
defaults of 1,048,576 and 1,250 cycles, and the top-level runs use those.

.. list-table:: Testbench checks
   :header-rows: 1

   * - Check
     - What it shows
     - Broken input that must fail it
   * - ``read_id``
     - ``READ_ID`` returns the model's ID
     - ``FLASH_ID`` read without the command
   * - ``erase``, ``page``
     - A sector erases, and a page programmed from the buffer reads back
     - Program of 255 bytes instead of 256
   * - ``crc``
     - The card's CRC over the page and 16 erased bytes equals zlib's
     - CRC over one byte more
   * - ``refusal_*``
     - Erase and program at 0, below and above the primary slot are refused
       with reason 2, and no write command reaches the flash
     - Erase at the first primary address
   * - ``reload_wrong_key``, ``reload``
     - A wrong key is refused and PROGRAMN stays high, the key pulls it low
       for exactly the pulse length
     - The key in place of the wrong one
   * - ``reset_reload_pending``, ``reset_reload``
     - An Ethernet reset of 30 cycles in the middle of the reload wait. The
       first read after it shows the reload pending, and PROGRAMN stays high
       in the reset and falls once, 30 cycles later than without the reset,
       for exactly the pulse length
     - A wrong key in place of the key
   * - ``pulse_reset_N``, ``pulse_reset_N_status``, ``pulse_reset_N_done``
     - An Ethernet reset of 30 cycles that begins in low cycle ``N`` of the
       pulse (1, 20, 39 and 40). PROGRAMN falls once. For ``N`` up to 39 it
       stays low through the reset, 70 cycles in all, and for ``N`` = 40 it
       keeps its 40 cycles and rises inside the reset. A read in the first
       cycle after the reset is answered in four cycles with bit 1 set while
       the count runs on (``N`` = 1 and 20). After the pulse bit 1 is clear
       and a command is taken
     - The reset placed after the end of the pulse
   * - ``reset_status``
     - A read in the first cycle after an Ethernet reset inside a block erase
       is answered in four cycles and reads busy
     - The read raised three cycles before the reset ends
   * - ``reset_refused``, ``reset_polls_only``, ``reset_erase_done``
     - After the reset, commands are refused until the flash is done, only
       status polls reach it, and the erase completes
     - The unit's flash status forced to ready during the reset
   * - ``spi_clock``
     - The SPI clock period is never below 32 ns
     -

``tests/flash/test_flash.py`` checks ``tools/card/flash.py`` against a fake
card that keeps the refusal rules and a flash array. It covers the read ID,
an update that marks the slot last, a CRC mismatch that leaves the slot
unmarked, a refusal at address 0, image checks, the reload key and a busy
time-out. For the reload whose answer is lost, a fake link passes every
access to the card and loses only the answer to the key.

.. list-table:: Reload tests with the answer lost
   :header-rows: 1

   * - Test
     - What the link does
     - Outcome that must be reported
   * - ``test_lost_reload_answer_reads_status_again``
     - Time-out in place of the answer
     - ``FLASH_STATUS`` read after the key, reload pending, key sent once
   * - ``test_lost_reload_answer_after_an_ethernet_reset``
     - Session closed with the answer, every access failing until a new open
     - One new open, reload pending, key sent once
   * - ``test_lost_reload_answer_after_the_reload``
     - Card reconfigured into the trigger image, three reads without an
       answer and no session
     - Reloaded, the trigger image named
   * - ``test_lost_reload_key_is_reported``
     - The key lost as well
     - ``FlashError``, no reload pending
   * - ``test_reload_status_time_out``
     - No answer to any read after the key
     - ``FlashError`` once the time-out has passed

``test_flash_reload_answer_lost_in_an_ethernet_reset`` in
``tb/ethernet/test_cardctl.py`` runs the same case through ``cardctl.Session``
and the software card of the host tool tests, whose Ethernet reset closes the
session as the card does. Each of these tests fails when ``reload`` raises the
lost answer again instead of reading ``FLASH_STATUS``, which was the behaviour
before. The two Ethernet reset tests and
``test_lost_reload_answer_after_the_reload`` fail when the tool does not open
a new session.


Hardware bring-up
-----------------

Simulation cannot show what the configuration engine does, so check these on
the first card:

#. Write ``flash.bin`` with a programmer and power the card. LED 0 must blink
   at 3.7 Hz and ``FLASH_STATUS`` bit 2 must read 1.
#. Read the flash ID twice. Both reads must agree, which shows that
   ``USRMCLK`` drives ``CCLK`` from the first command on.
#. Send the reload. The trigger image must come up (LED 0 at 0.93 Hz,
   ``FLASH_STATUS`` bit 2 reads 0). Send it again, and the fallback image must
   return.
#. From the fallback image, erase the first sector of the primary slot and
   send the reload. Then write a slot image with one byte changed after the
   first sector, using ``erase`` and ``program`` directly instead of
   ``write_primary``, and reload again. In both cases the card must come back
   in the fallback image. This relies on the configuration engine returning
   to address 0 when a load from the boot address fails (see "Fallback after
   a failed load"). If the card stays unconfigured, a jump to address 0 in
   the last 256 bytes of the flash is the next thing to try, and it must be
   written without ``ecpmulti``.
#. Update the slot with ``write_primary`` from both images, and power-cycle
   once during an update. The card must come up in the fallback image.
