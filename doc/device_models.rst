Device models
=============

Two behavioural models stand in for the external memories of the card in
simulation: ``hyperram_model`` for the 64 Mb HyperRAM that holds the captured
events, and ``spi_flash_model`` for the configuration flash that holds the
fallback and primary images. Both are SystemVerilog with a ``1ps/1ps``
timescale and run in Verilator 5.046 with ``--timing`` and in Icarus 13. They
check the bus protocol as they go and report every violation they detect with
``$error``. Verilator stops at the first one, while Icarus carries on and the
count is kept in ``error_count``.

The timing figures below are typical data-sheet figures of a 3.0 V 64 Mb
HyperRAM and of a 128 Mb serial NOR flash. They are parameters of the models,
not measurements, and you must check them against the data sheet of the part
that is placed on the board.


HyperRAM model
--------------

``sim/hyperram/hyperram_model.sv`` holds 4,194,304 words of 16 bits (8 MB).
The 3.0 V part has a single-ended clock, so CK# is not modelled. Connect the
ports to the ``hram_*`` nets of ``trigger_top``.

===========  =====  ====================================================
Port         Dir    Use
===========  =====  ====================================================
``ck``       in     Clock, low whenever CS# falls
``cs_n``     in     Chip select, active low
``rwds``     inout  Latency flag, read strobe and write mask
``dq``       inout  Command, address and data, 8 bits, both clock edges
``reset_n``  in     Device reset, active low
===========  =====  ====================================================

Transactions
~~~~~~~~~~~~

A transaction starts when CS# falls. The 48-bit command and address word is
sampled on the first six CK edges, most significant byte first. Bit 47
selects a read, bit 46 the register space and bit 45 a linear burst. The word
address is bits 44 to 16 followed by bits 2 to 0, and bits 15 to 3 must be
zero. A word is sent as two bytes, bits 15 to 8 on the rising edge and bits 7
to 0 on the falling edge.

The initial latency is counted in whole clocks from the rising edge of the
third command clock. If CK rising edges are numbered from 0 at the first
command byte, the first data byte of a read or a memory write is on rising
edge ``2 + L``. ``L`` is the initial latency of CR0, doubled when the model
drives RWDS high during the command. With fixed latency (CR0 bit 3, the reset
value) RWDS is always high. With variable latency, every fourth transaction
(``COLLISION_PERIOD``) takes the doubled latency to stand for a refresh
collision, and a testbench can force the next one by setting
``collide_next``. A register write has no latency, so its data is on rising
edge 3.

Read data is valid at the pins from tCKD after its CK edge until tCKDI after
the next edge, and RWDS changes with it, so RWDS is edge-aligned with the
data. From tCKDI to tCKD after an edge, every DQ bit and RWDS that changes
takes a random value, so a sample in that window reads neither byte. Bits
that do not change stay valid. Every change of the model's outputs also waits
``T_PATH_PS``, which stands for the FPGA's clock-to-pad time, both board
traces and the input pad, so that a testbench can place the read data where
the board would. RWDS is high with the upper byte and low with the lower
byte, and it stays low from the end of the command to the first data. In a
write, the host drives RWDS from the first data byte on, and a byte sampled
with RWDS high is not written.

Linear bursts continue to the device end. Wrapped bursts (bit 45 clear) wrap
inside a group of 8, 16, 32 or 64 words set by CR0 bits 1 to 0. In legacy
mode (CR0 bit 2 set) they keep wrapping, and in hybrid mode they continue
linearly after the group once the group has been read.

Registers
~~~~~~~~~

==========  ==========  ======  ========  =================================================
Register    Address     Access  Reset     Content
==========  ==========  ======  ========  =================================================
ID0         0x00000000  R       0x0C81    13 row and 9 column address bits, manufacturer 1
ID1         0x00000001  R       0x0001    HyperRAM device type
CR0         0x00000800  RW      0x8F1F    Latency code [7:4], fixed latency [3],
                                          legacy wrap [2], wrap length [1:0]
CR1         0x00000801  RW      0xFFC1    Stored only
==========  ==========  ======  ========  =================================================

The latency codes of CR0 are 0b1110 (3 clocks), 0b1111 (4), 0b0000 (5),
0b0001 (6) and 0b0010 (7). Writing a reserved code, bits 11 to 8 other than
all ones, or bit 15 low (deep power-down) is reported. A reset restores CR0
and CR1.

Timing figures
~~~~~~~~~~~~~~

======================  =======  ================================================
Parameter               Default  Data-sheet figure it stands for
======================  =======  ================================================
``T_CK_MIN_PS``         10000    Shortest CK period, 100 MHz
``T_CSM_PS``            4000000  Longest CS# low time (tCSM), 4 us
``T_CSHI_PS``           10000    Shortest CS# high time between transactions
``T_RP_PS``             200000   Shortest RESET# low pulse (tRP)
``T_RH_PS``             200000   RESET# high to CS# low (tRH)
``T_IS_PS``             1000     Input setup to CK
``T_IH_PS``             1000     Input hold after CK
``T_CKD_PS``            4000     CK to read data and RWDS valid, tCKD (1 to 7 ns)
``T_CKDI_PS``           2850     CK to read data and RWDS invalid, tCKDI (0.5 to
                                 5.2 ns)
``T_PATH_PS``           0        Read path outside the memory, no data-sheet figure
``COLLISION_PERIOD``    4        Transactions per refresh collision, 0 for none
======================  =======  ================================================

The highest CK frequency for each initial latency is 85 MHz for 3 clocks,
104 MHz for 4, 133 MHz for 5, 166 MHz for 6 and 200 MHz for 7. At 100 MHz the
latency must therefore be 4 clocks or more. The default tCKDI is the one that
goes with a tCKD of 4 ns when tCKDI is scaled linearly between its corners.

The read timing can also be set at run time, and the plusargs override the
parameters:

===========================  ===============================================
Plusarg                      Effect
===========================  ===============================================
``+hyperram_tckd_ps=N``      tCKD in ps
``+hyperram_tckdi_ps=N``     tCKDI in ps
``+hyperram_path_ps=N``      Read path in ps
``+hyperram_open_dq=H``      Hexadecimal mask of DQ bits that the model never
                             drives, as an open trace would leave them
===========================  ===============================================

The model stops with ``$fatal`` when tCKDI is above tCKD or the two are half
a CK period or more apart, and prints its read timing at the start of every
run with a line that starts with ``hyperram_model timing:``.

Reported violations
~~~~~~~~~~~~~~~~~~~

The model reports, with a message that starts with ``hyperram_model:``:

* CS# low longer than tCSM, also when the clock has stopped;
* CS# high shorter than tCSHI, CS# falling while RESET# is low or within tRH
  of its release, and a RESET# pulse shorter than tRP;
* CK high when CS# falls, a CK period below the minimum, and a latency code
  too short for the measured CK frequency;
* CS# rising inside the command or between the two bytes of a write word;
* DQ not floating during the latency of a write, which is how write data sent
  too early shows;
* RWDS driven by the host during the command, or DQ and RWDS driven by the
  host during read data (visible in Icarus only, because Verilator resolves
  contention without an unknown value);
* setup or hold shorter than ``T_IS_PS`` or ``T_IH_PS``, an unknown command
  byte or unmasked write byte, and RWDS floating during write data;
* a start address or burst beyond the device end, an unknown register
  address, a write to an identification register and a register write longer
  than one word.

Note that the DQ check treats a driven low as data. Do not add ``pulldown``
primitives for the board pull-downs on ``dq``.

Testbench access
~~~~~~~~~~~~~~~~

``peek(address)`` returns a word of the array, or unknown for a word that was
never written. The arrays ``memory`` and ``written`` can be read and set
hierarchically, and ``error_count`` holds the number of reports.


SPI flash model
---------------

``sim/flash/spi_flash_model.sv`` is a 128 Mb (16 MB) serial NOR flash. Two
uncompressed LFE5U-85F bitstreams take about 4 MB, so this is the smallest
common size that leaves room for both images with a wide margin. The model
works in single-bit SPI mode 0 with 3-byte addresses. It samples MOSI on the
rising edge of SCK and changes MISO ``T_CLQV_PS`` after the falling edge.

===========  =====  ========================================================
Port         Dir    Use
===========  =====  ========================================================
``sck``      in     Serial clock (``CCLK`` of the ``USRMCLK`` primitive)
``cs_n``     in     Chip select, active low (``flash_cs_n``)
``mosi``     in     Serial data in, IO0 (``flash_mosi``)
``miso``     inout  Serial data out, IO1 (``flash_miso``)
``wp_n``     in     Write protect, IO2 (``flash_wp_n``), not used
``hold_n``   in     Hold, IO3 (``flash_hold_n``), reported when low
===========  =====  ========================================================

The board pulls ``flash_wp_n`` and ``flash_hold_n`` up. Add ``pullup``
primitives on both nets in your testbench, because an undriven net reads low
in Verilator.

Commands
~~~~~~~~

======  ===================  ===================================================
Code    Command              Behaviour
======  ===================  ===================================================
0x9F    Read JEDEC ID        0xEF, 0x40, 0x18 (``JEDEC_ID``), repeated
0x05    Read status 1        Bit 0 busy, bit 1 write enable, repeated live
0x06    Write enable         Sets the write-enable bit
0x04    Write disable        Clears the write-enable bit
0x02    Page program         1 to 256 bytes, wrapping inside the 256-byte page
0x20    Sector erase         4 KB sector that contains the address
0xD8    Block erase          64 KB block that contains the address
0x03    Read                 Any length, wrapping at the end of the array
0x0B    Fast read            One dummy byte after the address
0xB9    Power-down           Only 0xAB is accepted afterwards
0xAB    Release power-down   Device ID 0x17 (``DEVICE_ID``) after 3 dummy bytes
======  ===================  ===================================================

Program and erase start when CS# rises on a byte boundary, set the busy bit,
and act on the array when the busy time ends. Then the write-enable bit is
cleared. A program only clears bits, so the result is the old byte AND the new
one. A program or erase without the write-enable bit is ignored, as on the
device, and the model prints a line that starts with ``spi_flash_model
note:``.

Timing figures
~~~~~~~~~~~~~~

The busy times have short defaults, so that a testbench can run an update in
a few microseconds. The typical data-sheet figures are listed beside them.

=====================  =========  ===========================================
Parameter              Default    Typical data-sheet figure
=====================  =========  ===========================================
``PAGE_PROGRAM_NS``    2000       0.4 ms (3 ms maximum)
``SECTOR_ERASE_NS``    10000      45 ms (400 ms maximum)
``BLOCK_ERASE_NS``     20000      150 ms (2 s maximum)
``POWER_DOWN_NS``      3000       3 us (tDP)
``RELEASE_NS``         3000       3 us (tRES1)
``READ_MHZ_MAX``       50         50 MHz for read (0x03)
``CLOCK_MHZ_MAX``      133        133 MHz for every other command
``T_SHSL_READ_NS``     10         CS# high time after a read
``T_SHSL_WRITE_NS``    50         CS# high time after a write-type command
``T_CLQV_PS``          6000       SCK low to output valid, 6 ns
=====================  =========  ===========================================

Initial contents
~~~~~~~~~~~~~~~~

Every byte reads 0xFF until it is programmed. Set ``INIT_FILE`` to load a
text file at time 0. It contains hexadecimal bytes separated by white space,
``@`` lines that move the byte address (``@010000``) and ``//`` comment lines.
A bitstream must be converted to this form first. ``peek(address)`` and
``poke(address, value)`` read and set single bytes from the testbench.

Reported violations
~~~~~~~~~~~~~~~~~~~

The model reports, with a message that starts with ``spi_flash_model
error:``, any command other than 0x05 while busy (the command is ignored), any
command but 0xAB in power-down or during the power-down entry and release
times, an unsupported opcode, SCK above its limit, CS# high shorter than its
minimum, SCK high when CS# falls, CS# rising before the opcode is complete or
off a byte boundary in a write-type command, an erase with a wrong address
length, a page program without data, an unknown MOSI bit, HOLD# low during a
command and an ``INIT_FILE`` that cannot be read or parsed.


ECP5 delay cells and PLL phases
-------------------------------

The primitive models of ``sim/ecp5/`` are listed in "Simulation models" of
:doc:`top`. Three of them carry the I/O timing of the interface budgets
(:doc:`io_budgets`), and they apply it as the RTL configures the cells.

``DELAYG`` delays its input by ``DEL_VALUE`` taps (0 to 127) of 25 ps, as a
transport delay that also passes pulses shorter than the delay, in Verilator
as in Icarus. Only ``DEL_MODE`` ``USER_DEFINED`` is modelled, and any
other mode stops the simulation. Yosys passes the default ``DEL_VALUE`` of 0
along with a named mode, and nextpnr-ecp5 then writes 0 taps, so a named mode
would be simulated with a delay that the bitstream does not have. Give the
tap count as ``DEL_VALUE`` instead.

``EHXPLLL`` places each output ``CPHASE - (DIV - 1) + FPHASE / 8`` VCO cycles
after the reference, rounded to the picosecond. ``IDDRX1F`` and ``ODDRX1F``
have no clock insertion and no pad delay, so in simulation the only delays on
these pin paths are the following:

======================================  =============================  ===========
Path                                    Cell and setting               Delay
======================================  =============================  ===========
``eth_rxd``, ``eth_rx_ctl`` to IDDRX1F  ``DELAYG``, ``DEL_VALUE`` 39   975 ps
``hram_dq``, ``hram_rwds`` to IDDRX1F   ``DELAYF``, trained tap        0 to 3175 ps
``clk_proc`` to ``hram_ck``             PLL_PROC ``CLKOS``, CPHASE 9   2500 ps
``clk_eth`` to ``eth_txc``              PLL_ETH ``CLKOS``, FPHASE 1    1800 ps
======================================  =============================  ===========

``DELAYF`` delays its input by its current tap of 25 ps. A low ``LOADN``
loads ``DEL_VALUE``, and the falling edge of ``MOVE`` moves one tap, down
when ``DIRECTION`` is high and up when it is low, within 0 to 127. Like
``DELAYG`` it starts one process per input change, which carries the tap of
that moment, so pulses shorter than the delay pass in Verilator as in
Icarus.

``make sim-model-tests`` checks the fixed delays, the steps and the load of
``DELAYF``, pulses shorter than the delay through both cells and both
phases.


Self-tests
----------

``make sim-device-models`` runs both self-tests in Verilator and in Icarus.
Each builds a small testbench, runs the good case and then each bad case.
The good case must pass every check with no report from the model. Each bad
case must produce its expected report.

==============  ==============================================  =====================================
Model           Bad case                                        Expected report
==============  ==============================================  =====================================
HyperRAM        Read of 450 words (4.5 us)                      more than tCSM
HyperRAM        Write with single latency while RWDS asks       DQ driven in the latency period
                for double
HyperRAM        Latency of 3 clocks at 100 MHz                  latency too short for CK
HyperRAM        Write burst across the device end               burst crosses the device end
HyperRAM        Read while RESET# is low                        CS# asserted while RESET# is low
HyperRAM        Write burst ended after the upper byte of its   CS# raised between the two bytes of a
                last word                                       write word
Flash           Page program during a sector erase              command 0x02 while busy
Flash           Sector erase without write enable               ignored, and the data is still there
Flash           Read (0x03) at 62.5 MHz                         faster than 50 MHz
==============  ==============================================  =====================================

The good HyperRAM case runs twice, with the default timing and with tCKD 7 ns
and tCKDI 5.2 ns. It covers the identification and configuration registers,
linear bursts, byte masks, a 216-word burst (half a capture record), the read
timing, the last words of the device, variable latency with collisions,
legacy and hybrid wrapped bursts, and a reset. The read timing check samples
a burst of toggling bytes 20 ps after tCKD and 20 ps before the next tCKDI,
where every byte must be right, and half-way between tCKDI and tCKD, where
some samples must read neither byte. A copy of the model without the random
window fails the last check. The good flash case covers
every command, the hex file, page wrap, the AND rule of programming, status
polling inside one chip select and the read wrap at the array end.

Set ``MODEL`` to run a runner on another copy of a model, and ``BUILD`` to
move its products out of ``build/``.


Limits
------

* The HyperRAM latency origin (rising edge of the third command clock) and
  the latency and frequency table are read from the data sheet of a typical
  part and have not been checked against a device. Confirm both for the part
  that is placed.
* Deep power-down, hybrid sleep, drive strength, CR1 settings and the
  differential clock of 1.8 V parts are not modelled. Refresh is modelled only
  as the doubled latency.
* The flash has no status register writes, block protection, quad modes,
  suspend, chip erase or 4-byte addressing. ``wp_n`` has no effect.
* Neither model checks the analogue timing at the pins, such as rise times
  or the data valid window seen by the FPGA.
* The HyperRAM model drives DQ and RWDS with one timing, so it shows no skew
  between them, and its outputs change in an unsettled window of random
  values rather than with slow edges.
* A tap change of ``DELAYF`` applies to input changes from then on, so a
  change already in flight arrives with the old tap.
