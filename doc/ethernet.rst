Ethernet control unit
=====================

The Ethernet control unit ``eth_control`` connects the card to the control
network through an RGMII PHY at 1 Gb/s. It answers ARP for the card's IP
address, answers ICMP echo requests, and serves the UDP control port, whose
request handler is the master of the register bus of ``card_control``. Every
other frame is dropped and counted. At start-up the unit limits the PHY to
1000BASE-T, and it refuses the frames of a link that runs at another speed
("Link speed" below). The unit is pure logic. The I/O cells
(IDDRX1F, ODDRX1F and the MDIO BB) are placed in ``ethernet_io`` in
``trigger_top``. The packet format and the session rules of the control port
are given in :doc:`interface`, and the host tool that speaks them is
``tools/cardctl.py``.


Ports
-----

.. list-table:: ``eth_control`` ports
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Meaning
   * - ``eth_rxc``
     - 1
     - in
     -
     - RGMII receive clock from the PHY, 125 MHz
   * - ``rx_data_rise``
     - 4
     - in
     - ``eth_rxc``
     - RXD sampled at the rising edge (byte bits 3 to 0), IDDRX1F ``Q0``
   * - ``rx_data_fall``
     - 4
     - in
     - ``eth_rxc``
     - RXD sampled at the following falling edge (byte bits 7 to 4),
       IDDRX1F ``Q1``
   * - ``rx_ctl_rise``
     - 1
     - in
     - ``eth_rxc``
     - RX_CTL at the rising edge (RX_DV)
   * - ``rx_ctl_fall``
     - 1
     - in
     - ``eth_rxc``
     - RX_CTL at the falling edge (RX_DV xor RX_ER)
   * - ``clk_eth``
     - 1
     - in
     -
     - 125 MHz from PLL_ETH, control and transmit
   * - ``rst_eth``
     - 1
     - in
     - ``clk_eth``
     - Synchronous reset of the Ethernet domain, active high. The receive
       side is reset from it through its own synchronizer.
   * - ``tx_data_rise``
     - 4
     - out
     - ``clk_eth``
     - TXD for the first half of the cycle (byte bits 3 to 0), ODDRX1F ``D0``
   * - ``tx_data_fall``
     - 4
     - out
     - ``clk_eth``
     - TXD for the second half (byte bits 7 to 4), ODDRX1F ``D1``
   * - ``tx_ctl_rise``
     - 1
     - out
     - ``clk_eth``
     - TX_CTL for the first half (TX_EN), ODDRX1F ``D0``
   * - ``tx_ctl_fall``
     - 1
     - out
     - ``clk_eth``
     - TX_CTL for the second half (TX_EN xor TX_ER, TX_ER is never asserted),
       ODDRX1F ``D1``
   * - ``mdc``
     - 1
     - out
     - ``clk_eth``
     - MDIO clock, 125 MHz / 64 = 1.95 MHz, low between accesses
   * - ``mdio_out``
     - 1
     - out
     - ``clk_eth``
     - MDIO data to the BB ``I`` input
   * - ``mdio_drive``
     - 1
     - out
     - ``clk_eth``
     - MDIO output enable, high to drive (BB ``T`` is its inverse)
   * - ``mdio_in``
     - 1
     - in
     - async
     - MDIO data from the BB ``O`` output, synchronized inside
   * - ``phy_reset_n``
     - 1
     - out
     - ``clk_eth``
     - PHY reset, low for 1,250,000 cycles (10 ms) after ``rst_eth`` ends
   * - ``card_mac``
     - 48
     - in
     - ``clk_eth``
     - Card MAC address from ``card_control``, first byte on the wire in
       bits 47 to 40
   * - ``card_ip``
     - 32
     - in
     - ``clk_eth``
     - Card IPv4 address from ``card_control``, first byte in bits 31 to 24
   * - ``reg_request``
     - 1
     - out
     - ``clk_eth``
     - Register bus request, held until ``reg_done``
   * - ``reg_write``
     - 1
     - out
     - ``clk_eth``
     - Write when set, read otherwise
   * - ``reg_address``
     - 16
     - out
     - ``clk_eth``
     - Word address
   * - ``reg_write_data``
     - 32
     - out
     - ``clk_eth``
     - Write data
   * - ``reg_done``
     - 1
     - in
     - ``clk_eth``
     - One-cycle reply strobe
   * - ``reg_read_data``
     - 32
     - in
     - ``clk_eth``
     - Read data, valid with ``reg_done``
   * - ``reg_status``
     - 3
     - in
     - ``clk_eth``
     - Access status, valid with ``reg_done``
   * - ``session_active``
     - 1
     - out
     - ``clk_eth``
     - A control session is open, for a status LED

The register bus follows "Register bus" in :doc:`design`. The unit takes
``reg_done`` only while its request is asserted, and drops the request in the
cycle after ``reg_done``. The parameters ``PHY_RESET_CYCLES``,
``PHY_SETUP_CYCLES``, ``PHY_ADDRESS``, ``MDC_HALF_PERIOD`` and
``BUS_TIMEOUT_CYCLES`` keep their defaults in the card. The testbench shortens
the cycle counts.

The receive side assumes a PHY that delays RXC by about 2 ns inside (RGMII with
internal delay), so the IDDRX1F samples RXD and RX_CTL in the middle of each
half cycle. Each of them passes a ``DELAYG`` of 39 taps, the setting of the
``SCLK_CENTERED`` mode, which matches the insertion delay of RXC (RGMII in
:doc:`io_budgets`). On the transmit side ``trigger_top`` drives ``eth_txc``
from the copy of ``clk_eth`` that is 1.8 ns late through an ODDRX1F, so the
PHY's transmit delay must be switched off.

The card's addresses come from ``card_control``. Their defaults follow the
geographic address ``geo`` (0 to 63): MAC ``02:44:54:00:00:<geo>`` and IP
``192.168.1.<100 + geo>``. They are defaults only, and the board's network plan
replaces them through the registers ``REG_CARD_MAC_HIGH``, ``REG_CARD_MAC_LOW``
and ``REG_CARD_IP``.


Structure
---------

.. list-table:: Modules in ``rtl/ethernet``
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``eth_control``
     - both
     - Top of the unit, counters of receive events, ``eth_rxc`` stop and
       speed monitors
   * - ``eth_rx``
     - ``eth_rxc``
     - Byte assembly, preamble, FCS check, receive slots, end of a frame cut
       by a clock stop
   * - ``eth_buffer``
     - both
     - Packet buffer of ``DP16KD`` instances, one write and one read port,
       three cycles of read latency
   * - ``eth_handler``
     - ``clk_eth``
     - Frame parser, session state, request execution, reply builder
   * - ``eth_tx``
     - ``clk_eth``
     - Preamble, padding, FCS, inter-frame gap
   * - ``eth_mdio``
     - ``clk_eth``
     - MDIO master, PHY reset and the start-up writes
   * - ``eth_counters``
     - ``clk_eth``
     - Fifteen 32-bit counters in LUT RAM
   * - ``eth_sync``, ``eth_reset_sync``
     - any
     - Two-flop synchronizer, reset synchronizer
   * - ``eth_pkg``
     -
     - Sizes, offsets, protocol numbers, CRC and checksum functions

A frame flows through the unit in four steps. ``eth_rx`` writes it into a free
slot of the receive buffer and, when its FCS is good, passes the slot to the
Ethernet clock domain. ``eth_handler`` reads the slot once from start to end,
capturing the header fields and summing the checksums, and then decides what
to do with the frame. For a reply it writes the whole frame, headers first
filled with zero checksums and then the checksums, into the transmit buffer.
``eth_tx`` sends it with its preamble and FCS. The handler takes one frame at
a time and starts writing a reply only when the transmitter is idle.


Frame handling
--------------

Receive
~~~~~~~

The receiver accepts a frame that starts with any number of preamble bytes
(0x55) and the SFD (0xD5), including none. It checks the FCS over the whole
frame and keeps frames of 64 to 2048 bytes with their FCS. A frame with RX_ER
asserted, or a preamble byte other than 0x55 or 0xD5, is dropped. After a reset
the receiver joins a frame whose preamble is on the line in the first cycle
after the release, and otherwise skips to the end of the frame on the line
("Receive reset" below).

.. list-table:: Frames dropped by the receiver
   :header-rows: 1

   * - Condition
     - Counter
   * - FCS wrong
     - ``rx_fcs_errors``
   * - Shorter than 64 or longer than 2048 bytes
     - ``rx_length_errors``
   * - RX_ER during the frame, or a bad preamble byte
     - ``rx_code_errors``
   * - All four receive slots taken when the SFD arrives
     - ``rx_overflows``

Frames the card answers
~~~~~~~~~~~~~~~~~~~~~~~

The handler answers three kinds of frame and drops everything else. Each
dropped frame is counted once, in the first matching row below.

.. list-table:: Frames the handler answers or drops, in order of the checks
   :header-rows: 1

   * - Frame
     - Outcome
   * - Destination neither the card's MAC address nor broadcast, or broadcast
       and not ARP
     - Dropped, ``dropped_address``
   * - ARP with another hardware or protocol type, or not a request
     - Dropped, ``dropped_protocol``
   * - ARP request for another IP address
     - Dropped, ``dropped_address``
   * - ARP request for the card's IP address
     - ARP reply
   * - Neither ARP nor IPv4, or IPv4 with options (IHL not 5)
     - Dropped, ``dropped_protocol``
   * - IPv4 total length below 28 or beyond the frame, or header checksum
       wrong
     - Dropped, ``dropped_header``
   * - IPv4 to another address, broadcast included
     - Dropped, ``dropped_address``
   * - IPv4 fragment (MF set or a fragment offset)
     - Dropped, ``dropped_protocol``
   * - ICMP with a wrong checksum
     - Dropped, ``dropped_header``
   * - ICMP echo request
     - Echo reply with the request's identifier, number and data
   * - UDP length not the IP payload, or UDP checksum wrong (a zero checksum
       is not checked)
     - Dropped, ``dropped_header``
   * - UDP to port 50000 with a payload of 16 bytes or more that starts with
       the magic
     - Control request
   * - Any other IP protocol, ICMP message or UDP datagram
     - Dropped, ``dropped_protocol``

Every reply goes to the Ethernet source address of the frame it answers (for
ARP, to the sender hardware address in the request). IP replies carry TTL 64,
the don't-fragment flag and identification 0, and their source address is the
destination address of the request, so a write that changes ``REG_CARD_IP``
is still answered from the old address. UDP replies always carry a checksum.
The transmitter pads every frame to 60 bytes, sends 7 preamble bytes and the
SFD before it and the FCS after it, and leaves at least 12 idle cycles before
the next frame.


Request handler
---------------

The handler keeps one session: the identifier (``session``), the last sequence
number (``last_sequence``), and the stored reply with its length and its
one's complement sum. A reset of the Ethernet domain closes the session but
keeps its identifier, so only an open with a newer identifier opens it again
(CX-5 in :doc:`models`). After
the frame checks, the handler decides with the session rules of
:doc:`interface`:

.. list-table:: Decisions on a control request
   :header-rows: 1

   * - Decision
     - When
     - Reply
   * - Malformed
     - Any of the format rules fails, checked first
     - Status 7, not stored
   * - Execute
     - An open with a newer identifier, or a read or write with the session's
       identifier and the next number
     - Built in the stored reply's slot, then stored
   * - Replay
     - The session's identifier and the last number
     - The stored reply, with new headers for the sender
   * - Wrong number
     - The session's identifier and any other number
     - Status 1 with the last number, not stored
   * - Not the session
     - Any other identifier, or an open with an older identifier or 0
     - Status 2 with the session's identifier, not stored

A read or write runs one word at a time. Each word is a register bus access,
or an access to the unit's own registers when its address lies in 0x2000 to
0x20FF. A word above 0xFFFF gets status 5 without an access. The first word
that does not return status 0 ends the request, and the reply carries that
status and the number of words done before it. A read's words are written
into the reply as they arrive. ``card_control`` raises ``reg_done`` four
cycles after it sees a request, so a read word takes 12 cycles. A write word
takes 19, in the configuration window as for a card register: 15 to run it
and 4 in which the frame check reads its bytes before the request runs. The
words of a 256-word write therefore take 38.9 us.

``card_control`` answers every access itself, also for a domain in reset or
one that does not answer. As a backstop, the unit ends an access that has no
``reg_done`` after ``BUS_TIMEOUT_CYCLES`` (65,536 cycles, 524 us) with status 4
and counts it in ``bus_timeouts``. A ``reg_done`` that arrived after that
would be taken as the answer to the next access, so the backstop is only safe
with a register bus that always answers in time, as ``card_control`` does.

The stored reply stays in slot 0 of the transmit buffer. For a replay the
handler rewrites only its Ethernet, IP and UDP headers for the sender of the
repeat, and takes the UDP checksum from the stored sum of the payload.
Rejections, ARP and echo replies are built in slot 1, so they never disturb the
stored reply.


PHY start-up
------------

After every Ethernet domain reset the unit holds ``eth_reset_n`` low for
``PHY_RESET_CYCLES`` (1,250,000 cycles, 10 ms) and then waits
``PHY_SETUP_CYCLES`` (12,500,000 cycles, 100 ms) for the PHY to come out of
its reset. It then sends three clause 22 writes to the PHY at
``PHY_ADDRESS`` (0), so that a PHY links at 1000 Mb/s or not at all.

.. list-table:: Start-up writes, in the order sent
   :header-rows: 1

   * - PHY register
     - Value
     - Effect
   * - 4, auto-negotiation advertisement
     - 0x0001
     - Selector field only, no 10 or 100 Mb/s ability and no pause
   * - 9, 1000BASE-T control
     - 0x0200
     - 1000BASE-T full duplex, master or slave by negotiation
   * - 0, control
     - 0x1340
     - Auto-negotiation enabled and restarted, full duplex, 1000 Mb/s

Bit 3 of ``ETH_LINK`` is set when the third write has been sent. The board
must strap the PHY to address 0. The wait of 100 ms is an assumed figure, to
be confirmed with the time from reset release to the first management access
in the data sheet of the chosen PHY. The restart takes the link down for the
length of a negotiation, which is why the writes are sent once per reset and
not repeated.

The start-up writes and the accesses through ``ETH_MDIO`` share the MDIO
master, one frame at a time. The master chooses the next frame in one idle
cycle and loads it in the next from ``next_word``, which holds the frame
after the preamble ready. MDC therefore stays low for at least two
``clk_eth`` cycles between frames, which the management interface allows
because it sets no minimum idle time. The order of the frames is as follows:

* An access that arrives before the start-up writes begin is sent at once,
  and the start-up writes wait for it.
* An access that arrives while they are sent waits for all three, so its
  reply can take four management frames (131 us).
* A write through ``ETH_MDIO`` can change the advertisement again. A link
  that then comes up at 100 or 10 Mb/s is refused as below until the next
  Ethernet domain reset writes the advertisement again.


Buffers
-------

A slot holds one frame of up to 2048 bytes, which is one DP16KD in its
2048 x 9 mode. The largest control request is 1082 bytes without its FCS
(14 + 20 + 8 + 16 + 256 x 4), the largest control reply 1084 bytes
(14 + 20 + 8 + 18 + 256 x 4), and an echo reply is as long as its request.

.. list-table:: Memories of the unit
   :header-rows: 1

   * - Memory
     - Size
     - Blocks
     - Use
   * - Receive buffer
     - 4 slots of 2048 bytes
     - 4 DP16KD
     - Written in ``eth_rxc``, read in ``clk_eth``. One slot holds the frame
       in work, three can wait behind it.
   * - Transmit buffer
     - 2 slots of 2048 bytes
     - 2 DP16KD
     - Slot 0 the stored control reply, slot 1 every other reply
   * - Counters
     - 16 words of 32 bits
     - 16 TRELLIS_DPR16X4
     - Two copies in LUT RAM, one to count and one to read

The unit uses 6 of the 8 EBRs of its estimate. The other two are left for
readout staging.

The buffers are ``DP16KD`` instances in ``eth_buffer``, not inferred memories,
because Yosys always maps an inferred block RAM with ``REGMODE "NOREG"``, and
the EBR then takes 5.05 ns from clock to output. Each block has its output
register on (``REGMODE_B "OUTREG"``, 0.84 ns clock to output), and the byte of
the addressed block is registered once more in the fabric after the block
select. A read therefore returns its byte three ``clk_eth`` cycles after the
address. The handler's read pipeline and the transmitter are built for that
latency. The transmitter reads four bytes ahead of the wire and registers each
byte once more with its own part of the FCS step, which is linear, so the
FCS register adds that part to its own and no read data reaches it directly. The cell has no
simulation model in the Yosys library, so ``sim/ecp5/DP16KD.v`` models it, and
``eth_buffer.sv`` declares the cell for synthesis only (under ``SYNTHESIS``),
because the cell library that the flows read has no ``DP16KD``.

Other registers keep the handler's logic to four LUT levels or one carry chain
a cycle:

* The scan and the copy stop on a registered comparison of the read offset
  with ``read_end``. It sees a cut of ``read_end`` one cycle late, so at most
  one byte more is read, and only from a frame that is dropped or whose new
  end still lies ahead.
* Every byte read is compared with each byte of ``card_mac`` and ``card_ip``
  and with the header constants, and the results are registered. The checks of
  a field are collected from these flags one cycle after each of its bytes.
  The cuts at bytes 6 and 14 use the flags of the last byte in its own cycle.
  A byte of an address other than the last is compared a few cycles before the
  old whole-field compare would have been made. This gives the same result
  because those bytes change only at ``rst_eth`` or by a bus write of the
  handler, never during a scan.
* The identifier and sequence comparisons and the IP and UDP lengths are
  registered in up to two steps before the fold, which leaves the fields
  unchanged for its nine cycles. The ARP and IP parts of the verdict are also
  registered during the fold, and the verdict and the decision are registered
  with one flag for each outcome that the next state tests.
* The ends of the header loops are flagged one cycle ahead, from the offset
  before the last, because both loops step ``write_offset`` by one every cycle.
* The handler takes its own copy of ``rst_eth``, one cycle late at both ends.
  What it starts in the first reset cycle meets units that are already in
  reset.

The testbench checks each of these registers against the expression it
replaces (under ``ifndef SYNTHESIS``) and stops at the first difference.

The counters take one event a cycle from a pending bit per counter, in three
steps (pick, read, write back plus one). Every event belongs to one frame, and
frames are at least 72 cycles apart on the wire and at least 20 cycles apart in
the handler, so a pending bit never holds two events.


Receive reset
-------------

The receive side runs on ``eth_rxc`` and has its own reset, ``rst_rx``. It is
asserted at once with ``rst_eth``, also while the PHY clock is stopped, and
released on the second ``eth_rxc`` edge after ``rst_eth`` ends. Nothing else
on the card asserts it, but the PHY can stop and restart ``eth_rxc`` at any
time (link loss, its own reset), and the unit is built so that a reset or a
clock stop of the receive side alone keeps both sides of the receive buffer
consistent.

Neither slot pointer is ever reset. The commit pointer in ``eth_rx`` and the
release pointer in ``eth_handler`` start at zero after configuration and only
step by one slot, so a reset on one side can never make the other side read
or write a slot out of turn. The counter toggles of the receive side keep
their levels for the same reason. ``rx_frames`` counts steps of the commit
pointer as the handler sees it, and the Ethernet side follows the toggles and
the pointer through its own reset, so no frame is counted twice.

.. list-table:: What a reset or a clock stop of the receive side does
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_rx`` inside a frame
     - The frame is dropped and not counted. Its slot is not published, and
       the next frame writes it again from the start.
   * - ``rst_rx`` in the cycle after a frame passed its checks, before its
       slot is published
     - The pending commit is cleared at once, also with ``eth_rxc`` stopped,
       so the frame is dropped and not counted.
   * - ``rst_rx`` between frames
     - Nothing is lost.
   * - ``rst_rx`` while the handler reads or executes a slot
     - The handler goes on. Every published slot is handled once, in order.
   * - ``eth_rxc`` stopped and restarted without a reset
     - The frame in progress is dropped and not counted, and the next frame
       is received from its preamble ("Receive clock stop" below).
   * - ``rst_eth``, with or without ``eth_rxc``
     - The handler is reset, and when it leaves reset it releases every slot
       published before, unread. No frame received before the reset is
       answered after it.

When ``rst_rx`` ends, the receiver takes the frame on the line if its first
byte is a preamble byte (0x55), so a frame whose preamble starts in the first
cycle after the release is received. Any other byte makes it skip to the end
of the frame without counting it. Note that a cut frame whose first byte after
the release is 0x55 is taken for a preamble, and then counts as a code error.
If 0xD5 follows, the rest of the frame is received as a frame of its own,
which its FCS check drops unless it holds a whole frame with its own FCS.

The handler's drain after ``rst_eth`` takes one slot every two cycles, so it
is over within 8 cycles of the reset. A frame published while it drains is
handled after it.


Receive clock stop
------------------

A PHY that loses its link or is reset in the middle of a frame stops
``eth_rxc`` (held low) and starts it again with a later frame, whose first
byte may come at the first edge. Without a reset the receiver would take that
frame as the rest of the cut one and drop both on the FCS check, so the unit
watches ``eth_rxc`` from ``clk_eth`` and ends the cut frame itself.

``eth_rx`` toggles a flop at every ``eth_rxc`` edge. ``eth_control`` brings
the toggle over with two flops and counts the ``clk_eth`` cycles without a
change. After 64 such cycles it sets ``rx_clock_stopped``, and it clears the
flag at the next change. A PHY may drive RXC at 2.5 MHz or 25 MHz while its
link is down, and such a clock must not be taken for a stop. It is flagged
as a link at another speed instead ("Link speed" below).

.. list-table:: Stop threshold
   :header-rows: 1

   * - Figure
     - Value
   * - Toggle changes seen in ``clk_eth``, RXC at 125 MHz
     - Every cycle, at most 3 cycles apart with the synchronizer
   * - The same at 2.5 MHz, the slowest RGMII rate
     - Every 50 cycles, at most 51 apart
   * - Threshold
     - 64 cycles (512 ns)
   * - Last ``eth_rxc`` edge to ``rx_clock_stopped``, longest
     - 67 cycles (536 ns)
   * - Gap between two ``eth_rxc`` edges that is always a stop
     - 0.55 us or more
   * - Gap that is never a stop
     - Below 0.5 us

``rx_clock_stopped`` sets the flop ``stop_seen`` in ``eth_rx``
asynchronously, so the flag waits there while the clock is stopped. The next
flop, ``stop_flag``, passes it on at the first edge after the clock returns,
and the receive state machine takes it once, at the second edge
(``frame_cut``). At that edge the frame in progress is dropped, and also a
frame that is being judged, whose pending commit is suppressed. The state
machine then enters ``HUNT``.

In the card, three bytes from before the stop are still in the IDDRX1F and
in ``rx_byte`` when the clock returns. The first is handled as usual at the
first edge, the second is dropped with the frame at the second edge, and
``HUNT`` skips the third and the first byte after the stop. From the fifth
edge the receiver joins a frame at a preamble byte, as after a receive reset
(``WAIT_IDLE``). A frame whose first byte comes at the first edge is therefore
joined at its second preamble byte, so it needs at least two bytes of 0x55
before its SFD. The skip depends on ``eth_rxc`` edges only. With copies of
``eth_rx.sv`` that skip 7 and 8 bytes, ``receive_stop_gap`` and
``receive_stop_request`` of the top-level testbench pass and fail, which
confirms the three old bytes of the card. The receiver would still join with
a pipeline one byte deeper or up to five bytes shorter.

.. list-table:: What a stop of ``eth_rxc`` does
   :header-rows: 1

   * - Stop
     - Outcome
   * - Inside a frame, with the next frame at the first edge or later
     - The cut frame is dropped and not counted. The next frame is received
       and answered.
   * - Fewer than four idle cycles after the end of a frame on the pins
     - That frame is dropped as well and not counted, because its end is
       still in the pipeline at the stop.
   * - Between frames, later than that
     - Nothing is lost.
   * - Inside a frame that goes on after the stop
     - The frame is dropped. Its rest is skipped to its end without a count,
       unless the byte that the receiver meets at the fifth edge is 0x55. That
       byte is then taken for a preamble, and the rest counts as a code error,
       or fails its FCS check if 0xD5 follows.
   * - With ``rst_rx`` asserted
     - The reset takes precedence, and the stop is consumed while it lasts.
   * - Shorter than 0.5 us
     - Not seen. The receiver goes on where it stopped, so a frame that goes
       on is taken, and a frame cut by the PHY merges with the next one and
       both fail their FCS check.


Link speed
----------

The unit sends at 1000 Mb/s only. A PHY can still link at 100 or 10 Mb/s,
with a partner that has no 1000BASE-T or after a write through ``ETH_MDIO``.
It then drives ``eth_rxc`` at 25 or 2.5 MHz and sends one nibble per clock,
the same on both edges, so the receiver would assemble bytes that each repeat
one nibble. The unit measures ``eth_rxc`` against ``clk_eth`` with the toggle
of the stop monitor and refuses every frame while the clock is slow.

.. list-table:: Speed monitor
   :header-rows: 1

   * - Figure
     - Value
   * - Toggle changes apart in ``clk_eth``, RXC at 125 MHz
     - 1 to 3 cycles
   * - The same at 25 MHz and 2.5 MHz
     - 4 to 6 and 49 to 51 cycles
   * - A slow change
     - 4 cycles or more after the previous change, with no stop between
   * - Set ``rx_clock_slow``
     - 4 slow changes in a row
   * - Clear ``rx_clock_slow``
     - 16 changes in a row 3 cycles apart or less
   * - A change after a stop
     - Starts both counts again and leaves the flag as it was

A single gap, such as a stop shorter than 0.5 us, therefore never sets the
flag. At 25 MHz it is set at most 34 ``clk_eth`` cycles after the clock has
slowed, and at 2.5 MHz at most 260. The receive side takes it through two
flops, so in either case it refuses frames from the 10th ``eth_rxc`` edge at
the new speed, before the SFD of a frame that starts with the first edge.

While the flag is set, the receive state machine is held in ``WAIT_IDLE``. A
frame in progress is dropped, a pending commit is suppressed, and no byte is
written and no counter changes. The handler and the transmitter go on, but a
PHY at 100 or 10 Mb/s cannot send the unit's frames, so the card does not
answer until the link runs at 1000 Mb/s again. After the return the flag is
cleared after 16 changes (about 20 cycles, at most 52), and the receiver
joins the next frame at a preamble byte, as after a receive reset. A frame
whose preamble has passed when the refusal ends is skipped to its end and not
counted.

``ETH_LINK`` shows both flags of the receive clock and keeps a sticky copy of
the speed flag, which a host reads once the link is back at 1000 Mb/s. A
PHY that drives 2.5 MHz while its link is down also sets the sticky bit, so
clear it once the link is up. A clear in the same cycle as the speed flag
leaves the bit set.

``tools/cardctl.py HOST status`` reads ``ETH_LINK`` with the card's other
status registers and names its bits, from bit 0 up: ``rx_clock_stopped``,
``rx_clock_slow``, ``slow_seen`` (the sticky copy) and ``phy_setup_done``
(the start-up writes have been sent).


Clock crossings
---------------

.. list-table:: Crossings between ``eth_rxc`` and ``clk_eth``
   :header-rows: 1

   * - Signal
     - From
     - To
     - Synchronizer
     - Why it holds
   * - Receive buffer data
     - ``eth_rxc``
     - ``clk_eth``
     - Slot handshake
     - A slot is read only after its commit pointer has crossed, at least three
       ``eth_rxc`` cycles after its last byte was written, and it is written
       again only after its release pointer has crossed back
   * - Frame length of each slot, 11 bits
     - ``eth_rxc``
     - ``clk_eth``
     - None, held
     - Written one ``eth_rxc`` cycle before the commit pointer moves, and held
       until the slot is released
   * - Commit pointer, 3 bits
     - ``eth_rxc``
     - ``clk_eth``
     - Gray-code register, two flops
     - Moves by one per frame
   * - Release pointer, 3 bits
     - ``clk_eth``
     - ``eth_rxc``
     - Gray-code register, two flops
     - Moves by one per frame
   * - Receive counter events, 4 toggles
     - ``eth_rxc``
     - ``clk_eth``
     - Two flops and an edge detector
     - At most one toggle per frame. Good frames are counted from the
       synchronized commit pointer.
   * - Receive reset
     - ``clk_eth``
     - ``eth_rxc``
     - Reset synchronizer
     - Asserted at once, also with the PHY clock stopped, released on the
       second ``eth_rxc`` edge. It clears the pending commit
       asynchronously and the frame state on the next ``eth_rxc`` edge.
   * - Receive clock toggle, 1 bit
     - ``eth_rxc``
     - ``clk_eth``
     - Two flops
     - Only its changes are used, and a change missed by one cycle delays
       the stop flag by one cycle
   * - Receive clock stop flag (``rx_clock_stopped``)
     - ``clk_eth``
     - ``eth_rxc``
     - Asynchronous set, two flops
     - Sets ``stop_seen`` while ``eth_rxc`` is stopped. ``stop_flag``
       resynchronizes its set and its release, and the state machine takes
       only the rising edge of ``stop_flag``.
   * - Receive clock speed flag (``rx_clock_slow``)
     - ``clk_eth``
     - ``eth_rxc``
     - Two flops
     - A level that changes only after 4 or more ``eth_rxc`` edges at the
       new speed, so a change taken one edge late only moves the refusal by
       one byte
   * - MDIO data in
     - pin
     - ``clk_eth``
     - Two flops
     - Sampled at least 23 cycles after the latest time the PHY may change it

A frame length is written at least one ``eth_rxc`` cycle before its commit
pointer moves, and is taken two ``clk_eth`` edges after the pointer arrives, so
it may take up to 24 ns to arrive. Each gray pointer is held in a register of
its own clock, because a pointer decoded into Gray code by logic can show a
wrong code for an instant when two of its binary bits change. The pointers
change one bit per frame.
The bound of 6.0 ns on these paths in the crossing list of :doc:`clocks`
therefore covers the unit. The toggle and the stop flag fall under the same
bound. Neither needs it, because a late toggle change only moves the stop
flag by one cycle, and the stop flag reaches the state machine through a
synchronizer.


Unit registers
--------------

The unit serves addresses 0x2000 to 0x20FF itself, without the register bus.
The registers and the counters are given in "Ethernet unit registers" of
:doc:`interface`.

The MDC runs at 1.95 MHz, below the 2.5 MHz of the management interface. The
unit changes MDIO while MDC is low and samples the PHY just before the rising
edge, so a PHY may take up to 300 ns to drive a bit.


Decisions
---------

These were settled for the unit and are not in the specification:

* The reply to a rejection carries one data word, the last sequence number or
  the session's identifier, as the protocol model's data field.
* A read or write stops at its first failed word and reports the words done,
  so a host can resume from there.
* Malformed requests are answered before the session rules, because they
  cannot be a repeat of an executed request.
* Identifier 0 never matches the session, also before any session exists.
  The protocol model returns no reply for an open with identifier 0 and
  number 0 at power-up, and the testbench treats that case as status 2.
* The unit's own registers sit at 0x2000 to 0x20FF, outside the ranges of
  ``card_control``.
* IPv4 options and fragments are not supported, and a frame for the broadcast
  IP address is dropped.
* Each reply is built in the transmit buffer before it is sent, so the
  checksums can be written last.
* The slot pointers have no reset, so that a reset of either side alone,
  or a stopped ``eth_rxc``, cannot set them apart. After ``rst_eth`` the
  handler drops the slots published before, rather than clearing both
  pointers, because the receive side may have no clock to clear its own.
* A frame cut by a receive reset is not counted. Its bytes never reach the
  handler, and the receive side is reset in the meantime.
* A frame cut by a stop of ``eth_rxc`` is not counted either. The threshold of
  the stop monitor covers every RGMII rate, although the card runs at
  1000 Mb/s only.
* The unit both limits the PHY's advertisement and refuses a slow link,
  because the advertisement alone does not stop a write through ``ETH_MDIO``
  from allowing 100 Mb/s. The frames of a slow link are not counted, and
  ``ETH_LINK`` shows that the link ran slow.


Building and testing
--------------------

Run every command from the repository root.

.. list-table::
   :header-rows: 1

   * - Command
     - Purpose
   * - ``python3 tb/ethernet/run_tb.py``
     - Lints the RTL, builds the Verilator testbench and runs every case. The
       last line reads ``N passed, N failed``.
   * - ``python3 tb/ethernet/run_tb.py --simulator icarus``
     - The same cases four-state in Icarus, which also fails on an unknown
       value on any output after reset. ``make tb-ethernet-icarus`` runs it
       in its own build folder, and ``make test`` includes it.
   * - ``python3 tb/ethernet/compare_runs.py``
     - After both runs, compares every case's replies (with their cycles),
       bus accesses and PHY frames between Verilator and Icarus, and fails
       on any difference
   * - ``python3 tb/ethernet/run_tb.py --coverage``
     - The Verilator run with line coverage, failing below 90 %
   * - ``python3 tb/ethernet/run_tb.py --case NAME``
     - One case, ``--list`` names them all
   * - ``python3 tb/ethernet/run_tb.py --rtl FOLDER``
     - The cases against a changed copy of the RTL
   * - ``python3 tb/ethernet/test_cardctl.py``
     - Host tool against a software card on a local UDP socket that loses and
       duplicates datagrams. ``CARDCTL`` points it at a changed copy.
   * - ``tb/ethernet/run_synth.sh``
     - ``synth_ecp5`` of ``eth_control`` alone, then
       ``nextpnr-ecp5 --out-of-context --placer static`` on the seeds of
       ``ETH_SEEDS`` (1, 2 and 3 unless set) side by side, one core each, at
       ``ETH_TARGET_MHZ`` (166.25 MHz unless set) on both clocks. It fails when
       a clock misses the target on any seed or a run does not finish.
       ``ETH_SYNTH_DIR`` moves the build folder.

The testbench (``tb/ethernet/tb_eth.sv``) drives the receive ports with RGMII
nibble pairs on an ``eth_rxc`` that runs 125 ppm slow against ``clk_eth``. At
a stop of ``eth_rxc`` only ``rx_byte`` holds a byte of the frame, where the
card holds three. A case can delay its bytes by two more edges to match the
card. It
captures every transmitted frame with the idle cycles before it, and answers
the register bus from a behavioural slave. The slave has 16 registers, seen
again at 0xFFF0 so that a request can cross 0xFFFF, a read-only register that
refuses writes (status 6), a domain that is put in
reset on command (status 3), a domain whose control unit answers with status
4 after 200 cycles, and a domain that never answers. An MDIO PHY model answers
PHY register reads and writes at any PHY address. The command ``rx_speed``
runs ``eth_rxc`` at 25 or 2.5 MHz (125 ppm slow, as at 125 MHz) and then
sends one nibble per clock on both edges.

The testbench is written so that Verilator and Icarus give the same result
to the cycle. Each receive byte is set at the falling edge of ``eth_rxc``
before the rising edge that takes it. The stimulus drives ``rst_eth`` and
the slave's domain state, and samples the unit, at falling edges of
``clk_eth``. The slave and the frame capture are clocked blocks on the rising
edge of ``clk_eth``, and the slave answers with nonblocking writes. The edges of ``eth_rxc`` lie
half a picosecond off the ``clk_eth`` grid, so the two clocks never share a
time step. Verilator 5.046 runs a nonblocking write in an initial block or
its tasks as a blocking one, so the Verilator build refuses such a write
(``-Werror-INITIALDLY``).

The start-up writes reach the PHY model in every case. Most cases do not
time their accesses against them, so the runner takes the start-up writes
out of the PHY log before it compares the rest. It requires them in their
order, begun again only after a domain reset and complete at the end, for
which the testbench waits before it stops. The cases ``mdio``,
``phy_start_up`` and ``link_speed`` compare the whole log.

The cases are built in ``tb/ethernet/cases.py`` with the frame builder of
``tb/ethernet/packets.py``, which takes its request and reply encoding from
``tools/cardctl.py``. An oracle decides every control reply: the reference
handler ``model/control_protocol.py`` applies the session rules, and a mirror
of the slave answers the accesses. The runner checks for every frame the
preamble, the SFD, the FCS, the IP, ICMP and UDP checksums and the gap of at
least 12 cycles, and then compares the frame byte for byte with the expected
one. It also compares the slave's log of accesses, which shows that a repeat
executes nothing, and the PHY model's log.

.. list-table:: Cases of ``tb/ethernet/run_tb.py``, all passing in Verilator and Icarus
   :header-rows: 1

   * - Case
     - What it shows
   * - ``arp``
     - Broadcast and unicast ARP requests answered, one for another IP and an
       ARP reply dropped
   * - ``icmp``
     - Echo replies for 0, 1, 33, 56 and 1472 data bytes, a bad checksum and
       another ICMP type dropped
   * - ``session_open``
     - Open, then the session registers
   * - ``read_write``
     - Reads and writes of 1 to 256 words, a read-only register
   * - ``repeated_request``
     - A write sent three times runs once, a repeated read and open get the
       stored reply
   * - ``wrong_number``
     - Numbers ahead and behind get status 1 and change nothing
   * - ``second_client``
     - A newer client's open takes the session, the first client gets status
       2, a third generation takes it back
   * - ``old_open_after_newer``
     - An old open after a newer one gets status 2, the newer open and write
       are replayed
   * - ``cx1_own_open_duplicate_after_a_swap``
     - CX-1 of :doc:`models`
   * - ``cx2_open_duplicate_after_an_older_client_tried``
     - CX-2, first test
   * - ``cx2_stale_open_and_swap_of_a_restarted_host``
     - CX-2, second test
   * - ``restart_at_number_one_after_number_57``
     - A new host opens at number 1 after 57 requests of the old one
   * - ``domain_errors``
     - Status 3, 4 (from the slave and from the backstop) and 6, each stored
       and replayed after the domain runs again, a write stopped at its third
       word
   * - ``rejections_change_nothing``
     - A skipped number, another identifier and identifier 0 leave the session
       as it was
   * - ``no_session_after_power_up``
     - Requests and an open with identifier 0 before any session
   * - ``sequence_and_identifier_wrap``
     - Number 0 after 65,535, identifier order across the wrap
   * - ``unknown_address``
     - Addresses without a register (0x2005 among them), a read and a write
       across 0xFFFF, unit registers
   * - ``malformed``
     - Eight malformed requests get status 7, a wrong magic and a short
       payload are dropped, the session goes on
   * - ``frame_errors``
     - Bad FCS, runt, RX_ER, bad preamble, 2146-byte frame, short and missing
       preamble
   * - ``dropped_frames``
     - Another MAC, broadcast IP, another IP, IPv6, IP options, fragment, TCP,
       bad UDP checksum and lengths, another port, a UDP checksum of zero
       accepted
   * - ``back_to_back``
     - Six frames with 12-byte gaps, all answered in order
   * - ``receive_overflow``
     - Two frames beyond the four slots dropped and counted while a request
       waits for the backstop
   * - ``mdio``
     - PHY write and reads through ``ETH_MDIO`` after the start-up writes,
       the PHY reset status
   * - ``phy_start_up``
     - A PHY read through ``ETH_MDIO`` before the start-up writes goes first,
       a write during them waits for all three, the three values read back,
       ``ETH_LINK`` bit 3, and the writes sent again after a domain reset
   * - ``link_speed``
     - A ping from the first edge at 100 Mb/s, a write and an ARP request,
       and a ping from the first edge at 10 Mb/s straight after 1000 Mb/s
       are refused, with the speed flag set, no reply and no counter
       changed. Back at 1000 Mb/s the flag clears within 200 cycles, the
       refused write's number executes a read that finds the register
       unchanged, ``ETH_LINK`` shows and then clears bit 2, and a ping and
       an ARP request are answered
   * - ``reset_while_busy``
     - Domain reset during a bus access, a request at the end of the reset,
       the session cleared, the PHY reset pulse of 200 cycles
   * - ``reset_while_receiving``
     - Domain reset in the middle of a received frame
   * - ``reset_while_sending``
     - Domain reset in the middle of a 1084-byte reply, which is cut short
   * - ``receive_reset_in_a_frame``
     - ``rst_rx`` alone ending in a preamble, and cutting a write in its
       preamble, header, payload and FCS. The cut write is never executed, the
       resent one is executed once and read back, and a reset in the gap after
       a frame loses nothing.
   * - ``receive_reset_with_frames_queued``
     - ``rst_rx`` alone cutting a ping while two pings wait behind a read that
       waits for the backstop, and cutting a ping while the handler reads a
       1082-byte write from its slot. Every queued frame is answered once.
   * - ``receive_clock_stop``
     - ``eth_rxc`` stopped for 2 us inside a frame that goes on and inside a
       frame that the PHY ends after the stop, both dropped uncounted, with
       ``rst_rx`` held from the stop, and with ``rst_rx`` in the cycle of a
       pending commit
   * - ``receive_clock_stop_in_a_frame``
     - ``eth_rxc`` stopped for 2 us in a write's preamble, header, payload
       (after the bytes 55 55 55 D5 and after D5 55 55 55) and FCS, and
       after its last byte, with the write sent again from the first edge
       after the stop. Each is executed once and read back. A write stopped
       one idle cycle after its end is lost, one stopped after two is
       answered, and a stop of 0.6 us is seen.
   * - ``receive_clock_stop_at_card_depth``
     - The same with two more bytes in flight in front of the receive ports,
       as in the card. A write stopped three idle cycles after its end is
       lost, one stopped after four is answered.
   * - ``ethernet_reset_with_receive_clock_stopped``
     - ``rst_eth`` while ``eth_rxc`` is stopped and three frames wait in
       their slots. None of them is answered after the reset.

The cases that reset the receive domain alone force ``rst_rx`` from the
testbench, as nothing on the card drives it alone. The testbench counts
``eth_rxc`` rising edges from the start of the next frame, and wire byte
``n`` reaches the frame state at edge ``n + 2``, so each reset covers known
bytes of the frame.

Most cases end with a read of the counters, whose expected values the oracle
keeps. The protocol models' counterexamples CX-3 and CX-4 concern the bank
select in ``card_control`` and the event builder, and have no counterpart in
this unit.

.. list-table:: Host tool tests, ``tb/ethernet/test_cardctl.py``, all passing
   :header-rows: 1

   * - Test
     - What it shows
   * - ``test_open_read_write_in_chunks``
     - 600 words written and read back in requests of at most 256 words
   * - ``test_lost_and_duplicated_datagrams``
     - Lost requests and replies are resent, duplicate replies dropped, every
       request executed once
   * - ``test_newer_client_takes_over``
     - The first client learns the holder from status 2
   * - ``test_open_after_a_newer_generation``
     - An open refused by a newer session retries with the next generation
   * - ``test_load_weights_file``
     - The synthetic weights file loaded through the image tools and verified
   * - ``test_load_verify_swap``, ``test_swap_refused_before_verify``
     - The bank states seen through the tool
   * - ``test_load_continues_an_unfinished_crc``
     - A load after an unfinished one continues the card's CRC
   * - ``test_offsets_measure_and_restore``
     - Lane offsets measured, saved and restored
   * - ``test_mdio_through_the_unit_registers``, ``test_card_error_names_the_word``
     - PHY access, and the error of a failed word
   * - ``test_link_word_decoded``
     - The four ``ETH_LINK`` bits named from the words 0xFFFFFFF5 and
       0x0000000A, the bits above bit 3 ignored
   * - ``test_status_shows_the_link``
     - ``status`` prints ``ETH_LINK`` and its bits as the card holds them
   * - ``test_flash_reload_answer_lost_in_an_ethernet_reset``
     - ``reload`` of ``tools/card/flash.py`` over a session whose answer to
       the key is lost in an Ethernet reset opens a new session and reports
       the reload pending, with the key executed once

Each check was seen to fail once on a planted fault. With
``sequence_last`` forced to 0 in a copy of ``eth_handler.sv``, run with
``--rtl``, 9 of the 26 cases fail. With the handler taking its bytes from the
second stage of the read pipeline, all 26 fail, and with the end comparison
one byte late, 18 fail. With the transmitter reading one byte less ahead, all
35 cases of the present set fail. With the reset of ``write_word`` removed,
the Icarus run fails 10 cases on unknown values of ``reg_write_data``. With one case
selected, ``--coverage`` fails at 77 %. A copy of ``tools/cardctl.py`` that
accepts replies to older numbers fails
``test_lost_and_duplicated_datagrams``, a copy with bits 1 and 2 of
``ETH_LINK`` named the other way round fails both link tests, and ``run_synth.sh`` failed at its
default target before the changes below, and on runs stopped before their
report. The four receive reset cases fail on the RTL of commit c23ea27, which
cleared the commit pointer with the receive reset: the handler read and
answered old slots again (19 frames sent where 14 were expected in
``receive_reset_in_a_frame``, 12 where 4 were expected after the Ethernet
reset).

Five faults planted in copies of the RTL of the speed monitor and the
start-up writes were each caught, with ``--rtl`` and the cases ``mdio``,
``phy_start_up`` and ``link_speed``:

* The receiver ignores the speed flag. ``link_speed`` fails on the code
  error counter, one for each refused frame.
* The speed flag is never set. ``link_speed`` fails on the flag and on
  ``ETH_LINK``.
* Register 4 is written with 0x01E1, which keeps 10 and 100 Mb/s. All
  three cases fail on the PHY log.
* A waiting ``ETH_MDIO`` access goes before the remaining start-up writes.
  ``phy_start_up`` fails on the order.
* A write to ``ETH_LINK`` does not clear bit 2. ``link_speed`` fails on the
  read after the clear.

The three clock stop cases fail on the RTL of commit f638fe0, which has no
stop monitor. The cut write and the write sent after it are dropped together,
so 13 of 18 frames are sent in each of the two cut cases, and in
``receive_clock_stop`` the frame that goes on after the stop is answered, 7
frames where 6 were expected. Four faults planted in copies of the RTL were
each caught:

* The stop leads to ``WAIT_IDLE`` without the skip.
  ``receive_clock_stop_at_card_depth`` fails, and the unit depth case passes
  because it leaves only one old byte.
* The stop leads to ``IDLE``. ``receive_clock_stop`` and the card depth case
  fail.
* The pending commit is not suppressed at the stop. Both cut cases fail on a
  frame answered twice.
* The threshold is 80 cycles (0.64 us). Both cut cases miss the stop of
  0.6 us.


Resources and timing
--------------------

.. list-table:: ``tb/ethernet/run_synth.sh`` at 166.25 MHz, static placer
   :header-rows: 1

   * - Figure
     - Commit bcdaff7, seed 1
     - Seed 2
     - Seed 3
     - With the clock stop monitor, seed 1
     - With the speed monitor and start-up writes, seed 1
   * - ``clk_eth``
     - 176.74 MHz
     - 168.46 MHz
     - 172.80 MHz
     - 171.97 MHz
     - 187.23 MHz
   * - ``eth_rxc``
     - 207.08 MHz
     - 217.86 MHz
     - 212.95 MHz
     - 190.73 MHz
     - 210.70 MHz
   * - Longest ``clk_eth`` to ``eth_rxc`` path
     - not measured
     - not measured
     - not measured
     - 1.68 ns (release pointer)
     - 2.41 ns (receive reset)
   * - Longest ``eth_rxc`` to ``clk_eth`` path
     - not measured
     - not measured
     - not measured
     - 3.26 ns (frame length)
     - 3.47 ns (frame length)

Before the receive reset change the longest ``eth_rxc`` to ``clk_eth`` path
was 3.22 to 3.41 ns (frame length). The run with the clock stop monitor was made on seed 1 only. Its limiting
``eth_rxc`` path runs from ``rx_byte`` to the frame state (13 cells), and
that of ``clk_eth`` from the receive buffer output to ``mac_match``.
nextpnr reports only the longest path of each clock pair, so the toggle and
the stop flag are known to be shorter than the two paths above but were not
timed on their own. Whether nextpnr times the asynchronous set of
``stop_seen`` at all was not checked.

The last column is the working tree on commit 0f5aa4a, seed 1 only. Its
limiting ``clk_eth`` path runs in the counters (``read_count`` to the count
memory) and that of ``eth_rxc`` from ``rx_byte`` to the frame index. The
speed flag is not the longest crossing, so its own delay was not reported.
``python3 tb/ethernet/lut_levels.py ethernet``, which ``make tb-ethernet``
runs, limits the new registers to 4 levels (3 for ``slow_seen``). It finds 3 levels into ``rx_clock_slow``
and ``slow_changes``, 2 into ``fast_changes`` and ``setup_step`` and 1 into
``slow_seen``, and 7 at most in the unit, as on commit 0f5aa4a. It failed
at 7 levels into ``setup_step`` before the end of a management frame was
flagged a cycle ahead (``frame_end``).

The same script limits ``frame`` of the MDIO master to one level. The frame
is loaded from ``next_word`` and shifted on the flags ``frame_load`` and
``bit_start``, each a register. When the frame was built from ``setup_step``
and the host fields in the load cycle, synthesis mapped the constant preamble
onto the set and reset of ``frame`` behind four LUTs, and the check fails on
that RTL with 4 levels.

.. list-table:: Cells of ``eth_control`` alone after ``synth_ecp5``
   :header-rows: 1

   * - Cell
     - Commit bcdaff7
     - With the clock stop monitor
     - With the speed monitor and start-up writes
   * - LUT4
     - 2,127
     - 2,139
     - 2,189
   * - CCU2C (two LUT4 each)
     - 363
     - 366
     - 370
   * - PFUMX, L6MUX21
     - 291, 9
     - 286, 6
     - 300, 8
   * - TRELLIS_FF
     - 2,021
     - 2,038
     - 2,086
   * - DP16KD
     - 6
     - 6
     - 6
   * - TRELLIS_DPR16X4
     - 16
     - 16
     - 16

The RTL of commit c23ea27 gives 2,124 LUT4, 296 PFUMX, 5 L6MUX21 and the same
flip-flops, so the receive reset costs three LUT4. The clock stop monitor
adds 12 LUT4, 3 CCU2C and 17 flip-flops. The placement figures that
follow are older. Out of context with the harness, the unit placed as 3,155
TRELLIS_COMB of 83,640, 2,079 TRELLIS_FF and 16 TRELLIS_RAMW. That is 2,827 LUT4 in logic and
carry chains and 16 LUT RAM blocks, against the estimate of 4,000 LUTs.

With commit bcdaff7 both clocks meet 166.25 MHz (125 MHz with a third of the
period spare) on all three seeds. On every seed the limiting path of ``clk_eth`` runs from the
handler state to the reply table offset (13 cells, 4.1 to 4.4 ns of routing).
The limiting ``eth_rxc`` paths start at the commit pointer, whose binary value
is now decoded from the gray register, and end at the frame index or CRC.

.. list-table:: ``clk_eth`` before and after, 166.25 MHz target
   :header-rows: 1

   * - Version
     - Seed 1
     - Seed 2
     - Seed 3
     - Limiting path
   * - Inferred buffers, pins placed, no ``--out-of-context``
     - 154.2 MHz
     - not run
     - not run
     - DP16KD read, 5.05 ns clock to output
   * - ``DP16KD`` with ``OUTREG``, three-cycle read
     - 159.26 MHz
     - 158.43 MHz
     - 163.27 MHz
     - Scan end compare, IP length, identifier compare
   * - Registered compares and lengths, own handler reset
     - 171.17 MHz
     - 177.30 MHz
     - 179.66 MHz
     - Transmitter index, checksum step, table lookup
   * - Slot pointers without reset, drain after ``rst_eth``
     - 176.74 MHz
     - 168.46 MHz
     - 172.80 MHz
     - Handler state to reply table offset
   * - Receive clock stop monitor
     - 171.97 MHz
     - not run
     - not run
     - Receive buffer output to ``mac_match``

With ``--out-of-context`` nothing anchors the design, and the static placer
leaves the six blocks, which share every address and data net, stacked on one
EBR site without end. ``flow/ethernet_ooc/place_buffers.py`` therefore pins
them to the six EBR sites nearest the upper right corner of the die, where the
unit sits in the card, before placement. Hold is not reported by
nextpnr-ecp5 and was not checked.

The out-of-context harness (``tb/ethernet/eth_control_ooc.sv``) feeds every
input from a shift register and folds every output into a flop, so that only
the unit's own paths are timed. Out of context its eleven ports are left
unplaced. The unit is placed and routed with the whole design in the runs of
``runs/``, but it has not been run against a PHY.


Register side timing in the card
--------------------------------

In the card, ``card_control`` and ``window_select`` run in ``clk_eth`` beside
the Ethernet unit, and routing takes 5.6 to 7.8 ns of each limiting path of
run 017 (``runs/full_017/``). The decisions that used to be decoded at the
edge that needs them are therefore taken from registers set a cycle earlier.

.. list-table:: Registered decisions of the control unit
   :header-rows: 1

   * - Register
     - Set
     - Used at
   * - ``bank_writable``, ``bank_fresh``, ``bank_verified``, ``bank_loaded``
     - In every cycle, from ``idle_state`` as the processing domain's drain
       leaves it
     - The accept edge: the configuration write enable, the ``crc_base``
       restart and the answers of writes, verifies, swaps and restarts
   * - ``window_units``
     - With ``window_request``, one flag per page, from the page decoded at
       the decode edge
     - ``window_select``, as the request of each unit
   * - ``window_expired``
     - From the count one below ``WINDOW_TIMEOUT``
     - The time-out branch of the window answer
   * - ``act_*``, one per answer branch
     - At the select edge, each from the write flag and its own address flag
     - The accept edge: which branch answers
   * - ``read_known``, ``read_lane``, ``read_proc``, ``lane_needed``,
       ``answer_unknown``, ``measure_live``, ``writable_needed``,
       ``verify_static``, ``refused_static``, ``refusal_static``
     - At the select edge, from the decode flags, the held write data's
       compares, ``load_words`` and ``output_stop``
     - The accept edge, with the domain flags and the bank tests, which are
       the only inputs of the answer that can change between select and
       accept
   * - ``reply_answer``
     - At the select edge, for a request that is not a window access
     - The bus reply, an OR of the window answer, the window time-out, a
       window request after a time-out and the register answer, which never
       fall in one cycle

The bank tests are exact at the accept edge. A request spends the cycle
before its accept in select, and the control unit takes no new request until
it has answered, so no accept can change ``idle_state`` in that cycle. Only
the drain can, from ``BANK_DRAINING`` to ``BANK_VERIFIED`` or ``BANK_EMPTY``
when the idle bank's in-use flag falls, and the tests are formed from the
state it leaves. The move from ``BANK_PENDING`` to ``BANK_DRAINING`` leaves
every test as it was. The tests hold only in a cycle with ``accept`` set.

Each address compare of the decode (the held address against a register
or a lane range) and of the read groups (the bus address against a
register) is an ``address_match`` instance, and each bit of the gray count
conversions a ``parity_of`` instance. Both are kept as modules of their own,
because synthesis maps them flat, two LUT levels each, while in the
flattened logic it shares their terms in chains five to seven levels deep.

In simulation ``card_control`` stops with an error when a registered test
differs from ``idle_state`` at an accept, when a window flag differs from the
page of the held address, when the time-out flag differs from the count,
when a branch flag differs from the chain of decode flags, or when the
answer's status, data or refusal differs from the chain of branches that
the registers replace. ``make control-lockstep`` runs the unit beside its
copy at commit 3353d69, before these registers, with random requests, bank
loads, verifies and swaps, window answers and time-outs and moving domain
flags, and compares every output in every cycle (four seeds of 400,000
cycles, outside CI because it needs the repository's history).
``rtl/control/tests/control_test.sv`` also writes a configuration word twelve
times around the end of a drain, one cycle later each time, so that one
write meets it between select and accept, and it compares the write enable
and the restart of every accept with ``idle_state``.

.. list-table:: LUT levels into ``clk_eth`` registers in the whole-card netlist of ``flow/synth.tcl``
   :header-rows: 1

   * - Registers
     - Run 030 (e3643af)
     - Run 031 (5a374eb)
   * - ``reg_status``, ``refusal``
     - 7, from the lane heartbeat's ``ready``
     - 5
   * - ``card_named``, ``bank_named``, ``flags_named``
     - 6, from the bus address
     - 2
   * - ``write_known_held``
     - 6
     - 5
   * - Gray count conversions (``slip_part``, ``no_result_part``)
     - 5
     - 2
   * - Transmitter ``index`` and state
     - 6
     - 3
   * - Transmitter ``last_sent``
     - 4, with the busy decode between the handler and the transmitter
     - No register. The frame limits are counted down from the held length
   * - Handler ``arp_target_match``, ``ip_target_match``, ``mac_match``
     - 6, 5 and 6, from ``card_ip`` and the handler state
     - 1, from the registered byte compares
   * - Handler ``malformed``
     - 6, from the word count
     - 3, from the registered ``count_ok``
   * - Handler ``write_offset``
     - 6
     - 6, from ``words_finished``
   * - Counter ``pending`` bits
     - 7
     - 3
   * - Flash ``data_left``
     - 5
     - 6, from ``command_erase``
   * - Every ``clk_eth`` register input
     - 7 at most, 65 inputs at 6 or more
     - 6 at most, 21 inputs at 6

``flow/ci_build.sh`` and ``flow/full.sh`` fail when a ``clk_eth`` register
input of the whole-card netlist is more than six levels deep.

``python3 tb/ethernet/lut_levels.py control`` limits every pin of
``crc_base`` to three levels, the reply registers to five, ``refusal`` to
five and the read groups' address flags to two, with the unit synthesized
alone. The RTL of 3353d69 fails the three address flag limits. The unit
alone maps the old answer no deeper than five levels, so the whole-card
netlist, above, is where its seven levels show.
