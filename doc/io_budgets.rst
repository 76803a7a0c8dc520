Interface timing budgets
========================

The card has four kinds of external timing: the 32 LVDS receive lanes and the
4 transmit lanes at 480 Mb/s, the 40 MHz crossing clock that every lane and
processing clock is made from, and the RGMII and MDIO lines to the Ethernet
PHY. None of these paths is timed by nextpnr, so each has a budget on this
page. The HyperRAM read sampling is budgeted here as well, and its write
timing in "Interface timing" of :doc:`capture`.

Each budget lists its figures with their source, and every figure marked
assumed is not taken from a data sheet that the project holds or from a
report of this design. Jitter and skew terms are peak to peak and are added
linearly, which is pessimistic for the random part. A figure marked assumed
must be confirmed before the board is released, and the list at the end says
against what.

``tools/io_budgets.py`` holds the same figures, recomputes every result and
fails when a margin is not positive or when a table on this page differs from
its figures. You can try another figure set with ``--figures``, a JSON object
of figure names and values:

.. code-block:: sh

   # Recompute the budgets and compare them with this page
   python3 tools/io_budgets.py --doc doc/io_budgets.rst

   # Try a longer cable plant
   echo '{"skew_length_difference": 30}' > /tmp/plant.json
   python3 tools/io_budgets.py --figures /tmp/plant.json


LVDS receive lanes
------------------

Eye of one lane
~~~~~~~~~~~~~~~

A receive lane carries no clock. Its bits pass a ``DELAYF`` and are sampled by
an ``IDDRX2F`` on the 240 MHz edge clock of its side, which PLL_LANE makes
from ``clk40``. The delay scan described in "Delay alignment" of
:doc:`lane_side` steps every lane through all taps, finds the longest run of
good taps and places the lane in its lower middle. Because the scan looks at
the eye through the real clock and data paths, their fixed delays cancel, and
only the terms below reduce the eye.

The cable assumed throughout is 5 m of 100 ohm shielded twinax of the 28 AWG
class, without equalization, with one mated 100 ohm connector pair at each
end. The edge clock jitter comes from the crossing clock budget below.

.. list-table:: LVDS receive eye
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Unit interval at 480 Mb/s
     - 2.083 ns
     - Specification, "Event timing"
   * - Transmitter total jitter
     - 0.250 ns
     - Assumed, upstream FPGA serializer on a PLL edge clock, the same
       class as the card's own transmitter
   * - Cable intersymbol interference
     - 0.200 ns
     - Assumed, the 5 m cable above
   * - Connector and via reflections
     - 0.050 ns
     - Assumed, one connector pair at each end
   * - Intra-pair skew of the cable
     - 0.100 ns
     - Assumed, 20 ps/m over 5 m
   * - Crosstalk
     - 0.060 ns
     - Assumed, neighbouring pairs in the cable and connector
   * - Edge clock jitter
     - 0.200 ns
     - Crossing clock budget
   * - Eye closure
     - 0.860 ns
     - Sum of the six terms above
   * - Open eye
     - 1.223 ns
     - Unit interval less the closure
   * - IDDRX2F setup and hold window
     - 0.640 ns
     - Assumed, 0.32 ns setup and 0.32 ns hold of a centred generic DDRX2
       receive interface, as the ECP5 and ECP5-5G High-Speed I/O Interface
       technical note gives them at its maximum rate
   * - DELAYF tap
     - 0.025 ns
     - Assumed
   * - Centring error of the scan
     - 2 taps
     - One tap of resolution at the eye edges and one from taking the lower
       middle
   * - Drift after the scan
     - 0.100 ns
     - Assumed, voltage and temperature change after the scan, which is
       never repeated by itself
   * - Good taps of one eye
     - 0.583 ns
     - Open eye less the setup and hold window
   * - Margin each side of the sampling point
     - 0.142 ns
     - Half the good taps, less the centring error and the drift
   * - Taps in the scan (DELAY_TAPS)
     - 128 taps
     - Design, ``lane_pkg``
   * - Scan range
     - 3.200 ns
     - Taps times the tap
   * - Scan range beyond one unit interval and one eye
     - 0.533 ns
     - Scan range less the unit interval and the good taps

The last margin makes sure that a whole run of good taps lies inside the scan
wherever the scan starts, so the run that the controller takes is never cut
at an end. It stays positive for taps down to 21 ps. During bring-up, a lane
whose scan finds fewer good taps than the table gives (23 taps of 25 ps) has
less eye than this budget assumes, and its cable or its source must be looked
at.

Lane-to-lane skew
~~~~~~~~~~~~~~~~~

The lanes need no common phase. Each lane finds its own bit position and
frame, and its deskew buffer holds it until the release point, so skew
between lanes only has to fit the frame-end window of "Frame windows" in the
specification. The delay scan works inside one unit interval and takes no
part in the skew.

.. list-table:: LVDS lane-to-lane skew
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Frame-end window
     - 53 words
     - Specification, "Frame windows"
   * - Reserve for drift and delay alignment
     - 5 words
     - Specification, "Frame windows"
   * - Cable skew budget
     - 48 words
     - Window less the reserve
   * - Cable skew budget in time
     - 400.0 ns
     - At 8.33 ns a word
   * - Cable delay
     - 5.0 ns/m
     - Assumed, twinax with a solid dielectric (velocity factor 0.67)
   * - Cable skew budget in length
     - 80 m
     - Budget in time over the cable delay
   * - Longest less shortest cable
     - 10.0 m
     - Assumed, the cable plant between the upstream crates and the card
   * - Cable skew
     - 50.0 ns
     - Length difference times the cable delay
   * - Spread of the upstream frame ends
     - 25.0 ns
     - Assumed, the upstream cards launch their frames within one crossing
       of each other
   * - Frame-end spread
     - 10 words
     - Cable skew and launch spread in whole words, plus one for the word
       grid
   * - Margin to the cable skew budget
     - 38 words
     - Budget less the spread
   * - Frame-end move after a rescan
     - 1 word
     - A new tap can move the bit boundary across a word boundary
   * - Margin to the reserve
     - 4 words
     - Reserve less the move after a rescan

The budget therefore assumes a cable skew of 50.0 ns, and the card accepts
up to 80 m of length difference with the assumed cable. A foamed dielectric
is faster, so the same budget covers more length. Because a rescan can move
a frame end, you must measure the release point again after a scan, as
:doc:`lane_side` says.


LVDS transmit lanes
-------------------

Transmit lanes 0 and 1 leave through ``ODDRX2F`` cells on ``eclk_left`` and
lanes 2 and 3 on ``eclk_right``, which reaches the right side through the edge
clock bridge (:doc:`clocks`). All four frames start on the same lane word.
nextpnr does not time the bridge, so the skew between the sides is the 2 ns
that the clock plan assumes between the divided clocks.

.. list-table:: LVDS transmit lanes
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Skew between the left and right edge clocks
     - 2.000 ns
     - Assumed, as in the clock plan
   * - ODDRX2F output skew within a side
     - 0.100 ns
     - Assumed
   * - Board trace skew to the connector
     - 0.050 ns
     - Assumed, the four pairs matched within 7 mm
   * - Lane-to-lane skew at the connector
     - 2.150 ns
     - Sum of the three terms above
   * - Margin to one lane word
     - 6.183 ns
     - Lane word less the skew
   * - Edge clock jitter
     - 0.200 ns
     - Crossing clock budget
   * - ODDRX2F output jitter and duty-cycle distortion
     - 0.050 ns
     - Assumed
   * - Transmit jitter at the connector
     - 0.250 ns
     - Edge clock jitter and output jitter

The four frames therefore leave the connector inside one lane word. This
budget ends at the card's connector and assumes no cable skew. The
receiving card must align the phase of each lane by itself, because no clock
is forwarded, and must accept the lane-to-lane skew above plus the skew of
its own cables, and the transmit jitter above. It must terminate every pair
with 100 ohm, as the pin plan says.


Crossing clock
--------------

``clk40`` enters on the LVDS pair C2 and C1 with on-die termination. PLL_LANE
takes it straight from the pad, and PLL_PROC takes it through the primary
clock network with its phase detector at 20 MHz. A PLL passes the jitter of
its reference below its loop bandwidth, and the budget takes all of it into
the outputs. The clock is a single pair, so no cable skew enters this
budget. Only part of that jitter is seen again by the eye, because the
upstream transmitters follow the same crossing clock, but the budget does not
count on it.

.. list-table:: Crossing clock
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - clk40 jitter at the card input
     - 0.100 ns
     - Assumed, a cleaned crossing clock from the crate distribution
   * - PLL input jitter tolerance
     - 1.000 ns
     - Assumed, data-sheet class for phase detector rates of 20 MHz and more
   * - PLL output jitter
     - 0.100 ns
     - Assumed, data-sheet class for outputs of 100 MHz and more
   * - Margin to the PLL input tolerance
     - 0.900 ns
     - Tolerance less the input jitter
   * - Jitter of eclk, clk_lane and clk_proc
     - 0.200 ns
     - Input jitter and PLL output jitter
   * - Routed clk_lane Fmax needed
     - 123.0 MHz
     - Period less the jitter
   * - Routed clk_proc Fmax needed
     - 102.0 MHz
     - Period less the jitter

nextpnr subtracts no jitter from the clock period. A routed design therefore
closes ``clk_lane`` and ``clk_proc`` only at the Fmax in the table, not at 120
and 100 MHz. ``flow/check_timing.py`` takes both figures from
``tools/io_budgets.py`` and fails every routed seed whose ``clk_lane`` or
``clk_proc`` is below them, and it states the least margin of a seed against
these figures. The jitter of ``clk_eth`` comes from the local oscillator and
does not depend on ``clk40``.


RGMII
-----

Receive
~~~~~~~

The PHY must be strapped for its internal receive delay, as :doc:`ethernet`
assumes, so that at the pins ``eth_rxc`` sits in the middle of each half
cycle of ``eth_rxd`` and ``eth_rx_ctl``. ``eth_rxc`` enters on the PCLK pin
D13 and clocks the ``IDDRX1F`` cells of bank 1 through the primary clock
network, with no PLL. Each data and control pin passes a ``DELAYG`` of 39
taps before its ``IDDRX1F``.

The delay is chosen as follows. Without a delay on the data, the register
samples about the clock insertion delay after ``eth_rxc`` reaches the pin, so
it needs a hold time of about 3.00 ns at the pins (assumed, data-sheet class
for grade 7), against the 1.10 ns that the PHY leaves, a hold margin of
-1.90 ns. The register window without a delay is about 3.00 ns
wide, which is wider than the 2.20 ns that the PHY leaves, so a tap count
chosen from these two figures alone cannot centre it. Lattice provides
``DEL_MODE`` ``SCLK_CENTERED`` for this case, a delay matched to the insertion
delay of a PCLK clock, and the data sheet specifies the window of a generic
DDRX1 receive interface centred at the pins for that mode. nextpnr-ecp5
writes the mode as 39 taps. The RTL gives the 39 taps as ``DEL_VALUE``,
because Yosys passes the default ``DEL_VALUE`` of 0 along with a named mode
and nextpnr-ecp5 then writes 0 taps. The bitstream is the same either way.

.. list-table:: RGMII receive
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - PHY data valid before eth_rxc (TsetupT)
     - 1.20 ns
     - Assumed, RGMII 2.0 figure of a PHY with internal delay
   * - PHY data valid after eth_rxc (TholdT)
     - 1.20 ns
     - Assumed, RGMII 2.0 figure of a PHY with internal delay
   * - Board trace skew, clock to data
     - 0.10 ns
     - Assumed, lengths matched within 15 mm
   * - Setup at the card pins
     - 1.10 ns
     - PHY setup less the trace skew
   * - Hold at the card pins
     - 1.10 ns
     - PHY hold less the trace skew
   * - DELAYG taps on eth_rxd and eth_rx_ctl (DEL_VALUE)
     - 39 taps
     - Design, the tap count that nextpnr-ecp5 sets for ``SCLK_CENTERED``
   * - Data delay at the assumed tap
     - 0.975 ns
     - Taps times the ``DELAYF`` tap of the lane budget, the delay that the
       simulation model applies
   * - IDDRX1F setup at the pins, centred delay
     - 0.60 ns
     - Assumed, data-sheet class for a generic DDRX1 receive interface
       centred at the pins with its clock on a PCLK pin, taken wider than the
       0.32 ns of the DDRX2 edge-clock interface
   * - IDDRX1F hold at the pins, centred delay
     - 0.60 ns
     - Assumed, as the setup
   * - Setup margin
     - 0.50 ns
     - Setup at the pins less the register setup
   * - Hold margin
     - 0.50 ns
     - Hold at the pins less the register hold

The margins rest on the window of the centred mode, not on the tap count,
because the data sheet states that window for the mode as a whole. Whether
the mode in the vendor tools sets exactly 39 taps is to be confirmed. The tap
count matters for the simulation, in which the clock has no insertion delay.
There the data reach the register 0.975 ns after the pins, and the testbench
host, which changes the data 2 ns after each edge, leaves 1.025 ns of setup.

Transmit
~~~~~~~~

The data leave ``ODDRX1F`` cells on ``clk_eth``, and ``eth_txc`` leaves an
``ODDRX1F`` on ``clk_eth_shifted``, so the PHY must have its transmit delay
switched off. The PLL jitter is common to clock and data and drops out. Both
PLL outputs divide the same VCO by 5, so their duty-cycle errors are taken as
equal, which keeps setup at the full phase offset and puts the whole
duty-cycle error into hold.

The clock offset is set by the hold side. With equal losses on both sides,
setup and hold are balanced when the offset is half the shortest half
period, 1.80 ns. A fine phase step of PLL_ETH is one eighth of its 1.6 ns VCO
cycle, 0.2 ns, so the offset of 2.00 ns (90 degrees, ``CLKOS_FPHASE`` 2) is
moved one step earlier to ``CLKOS_CPHASE`` 5 with ``CLKOS_FPHASE`` 1, nine
steps after ``clk_eth``.

.. list-table:: RGMII transmit
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Shortest half period of clk_eth
     - 3.60 ns
     - Assumed, PLL output duty cycle of 45 to 55 %
   * - Offset that balances setup and hold
     - 1.80 ns
     - Half the shortest half period
   * - eth_txc after the data launch (CLKOS_FPHASE 1)
     - 1.80 ns
     - Design, PLL_ETH ``CLKOS``, nine eighths of the VCO cycle
   * - Skew between the ODDRX1F outputs of eth_txc and the data
     - 0.50 ns
     - Assumed, the same figure as the HyperRAM budget
   * - Phase error of CLKOS against CLKOP
     - 0.10 ns
     - Assumed
   * - Board trace skew, clock to data
     - 0.10 ns
     - Assumed, lengths matched within 15 mm
   * - Setup at the PHY pins
     - 1.10 ns
     - Offset less the output skew, phase error and trace skew
   * - Hold at the PHY pins
     - 1.10 ns
     - Half period less the offset and the same three terms
   * - PHY setup (TsetupR)
     - 1.00 ns
     - Assumed, RGMII 2.0 receiver figure
   * - PHY hold (TholdR)
     - 1.00 ns
     - Assumed, RGMII 2.0 receiver figure
   * - Setup margin
     - 0.10 ns
     - Setup at the PHY less its setup
   * - Hold margin
     - 0.10 ns
     - Hold at the PHY less its hold

Both margins are thin. A measured duty cycle closer to 50 % would leave more
on the hold side, and the duty cycle of an odd output divider must be
confirmed before the board is released.


HyperRAM read
-------------

The read data and RWDS pass a ``DELAYF`` each before the ``IDDRX1F`` cells
that sample them on both edges of ``clk_proc``. The controller finds the bytes
by their RWDS samples, so any sample inside a byte will do. Because the byte
at the register is shorter than the 5 ns between samples, no single delay
suits every memory, and the controller trains the tap at start-up
("Read training" in :doc:`capture`). It reads a pattern back at each of the
128 taps and sets the middle of the first longest run of taps that read it
correctly. This budget repeats that choice for every tCKD from the fast to
the slow corner in steps of 10 ps, with tCKDI scaled linearly between its
corners, and gives the margins at the tap that the training would set. The
write timing is budgeted in "Interface timing" of :doc:`capture`. Times are
counted from the ``clk_proc`` edge whose ``hram_ck`` edge launches the byte.

.. list-table:: HyperRAM read
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - hram_ck after the clk_proc edge (CLKOS, 90 degrees)
     - 2.50 ns
     - Design, PLL_PROC ``CLKOS``
   * - Clock-to-pad of an ODDRX1F
     - 4.00 ns
     - Assumed
   * - Board trace, each way
     - 0.20 ns
     - Assumed, lengths matched
   * - Pad to IDDRX1F
     - 1.00 ns
     - Assumed
   * - IDDRX1F setup
     - 0.50 ns
     - Assumed
   * - IDDRX1F hold
     - 0.50 ns
     - Assumed
   * - Clock jitter and duty-cycle error
     - 0.20 ns
     - Assumed, taken on both sides because half the samples are on the
       falling edge
   * - CK to DQ valid, fast corner (tCKD)
     - 1.00 ns
     - Assumed, HyperRAM data-sheet class
   * - CK to DQ invalid, fast corner (tCKDI)
     - 0.50 ns
     - Assumed, HyperRAM data-sheet class
   * - CK to DQ valid, slow corner (tCKD)
     - 7.00 ns
     - Assumed, HyperRAM data-sheet class
   * - CK to DQ invalid, slow corner (tCKDI)
     - 5.20 ns
     - Assumed, HyperRAM data-sheet class
   * - Taps of the DELAYF on DQ and RWDS (DELAY_TAPS)
     - 128 taps
     - Design, ``capture_pkg``
   * - Launch to the IDDRX1F at tap 0, less tCKD
     - 7.900 ns
     - Clock offset, clock-to-pad, both traces and the pad
   * - Delay range, the last tap
     - 3.175 ns
     - 127 steps of the ``DELAYF`` tap of the lane budget
   * - Gap that no tap reaches between two samples
     - 1.825 ns
     - Half a period less the delay range
   * - Byte at the IDDRX1F less setup, hold and jitter, fast corner
     - 3.10 ns
     - Half a period, plus tCKDI, less tCKD and the register and jitter
       losses of both sides
   * - Trained tap, fast corner
     - 109 taps
     - Middle of the first longest run of good taps
   * - Setup margin, fast corner
     - 2.67 ns
     - Sample less the byte start, the register setup and the jitter
   * - Hold margin, fast corner
     - 0.43 ns
     - Byte end less the sample, the register hold and the jitter
   * - Byte at the IDDRX1F less setup, hold and jitter, slow corner
     - 1.80 ns
     - As for the fast corner
   * - Trained tap, slow corner
     - 116 taps
     - As for the fast corner
   * - Setup margin, slow corner
     - 1.50 ns
     - As for the fast corner
   * - Hold margin, slow corner
     - 0.30 ns
     - As for the fast corner
   * - Shortest run of good taps
     - 3 taps
     - Sweep of tCKD from 1.00 to 7.00 ns
   * - tCKD of the shortest run
     - 6.33 ns
     - Sweep
   * - Worst setup margin over the tCKD range
     - 0.03 ns
     - Sweep, at the trained tap of each tCKD
   * - Worst hold margin over the tCKD range
     - 0.03 ns
     - Sweep, at the trained tap of each tCKD
   * - tCKD of the worst margin
     - 6.37 ns
     - Sweep
   * - Trained tap at the worst margin
     - 125 taps
     - Sweep
   * - Shortest tap that keeps every read margin
     - 24.6 ps
     - Sweep repeated in steps of 0.1 ps from the assumed tap

A tap can only move the sample later against the byte, by up to 3.175 ns, so
sample points between 3.175 and 5 ns after a ``clk_proc`` edge are never
reached. A run of good taps exists for a given tCKD when the byte, less its
losses, reaches past this 1.825 ns gap. Without jitter the byte less the
register setup and hold is 2.20 ns long at the slow corner and longer at every
other tCKD, so a run exists wherever the byte falls, and at worst it is the
0.375 ns by which the byte exceeds the gap, shared between the two ends of the
tap range. This budget also takes 0.2 ns of jitter and duty-cycle error off
each side, which leaves 1.80 ns at the slow corner, 25 ps less than the gap.
The run then exists at every tCKD only because the byte straddles the gap at
a tCKD of about 6.4 ns, where it is still 1.94 ns long. There the run is 3
to 4 taps and the trained tap keeps 0.03 ns on each side.

The margin is positive over the whole range but thin, and it depends on the
assumed figures. A tap 2 % shorter than assumed (24.5 ps) or a clock-to-pad
time 0.5 ns shorter moves the narrow point of the sweep to a hold margin of
zero, and a memory at that tCKD may then train to a run whose middle does not
hold over temperature. When a tap reads the pattern nowhere, the controller
sets the training-failed bit and the card does not capture. A run that ends at
tap 0 or tap 127 continues beyond the range, so its middle keeps less margin
than the byte allows, which is why the fast corner keeps only 0.43 ns of hold.


MDIO and MDC
------------

MDC runs at 1.95 MHz, 32 ``clk_eth`` cycles high and 32 low, which leaves
96 ns over the 160 ns minimum of IEEE 802.3 clause 22. MDIO changes one
cycle after MDC falls, which gives a margin of 238 ns over the PHY's 10 ns
setup and 254 ns over its 10 ns hold. A read bit passes two flops and is
taken 496 ns after the MDC rising edge at which the PHY drives it, so a PHY
at the 300 ns limit of clause 22 leaves 186 ns after 10 ns of board and I/O
delay (assumed). The board must pull MDIO up.


What must be confirmed
----------------------

Each assumed figure is to be confirmed in the document below, before the
board is released.

* ECP5 and ECP5-5G Family Data Sheet, section "External Switching
  Characteristics": the ``IDDRX2F`` window at grade 7, the window of a
  generic DDRX1 receive interface centred at the pins with its clock on a
  PCLK pin, the register setup and hold at a PCLK pin without a PLL or delay,
  the ``ODDRX1F`` clock-to-pad time and the ``ODDRX1F`` and ``ODDRX2F``
  output skews, the pad-to-register delay and the setup and hold of an
  ``IDDRX1F`` with an input delay on a PLL clock.
* ECP5 and ECP5-5G Family Data Sheet, section "sysCLOCK PLL Timing": the PLL
  input jitter tolerance, output jitter, output duty cycle and the phase
  error between two outputs.
* ECP5 and ECP5-5G High-Speed I/O Interface technical note, the section on
  the input delay cells: the ``DELAYF`` and ``DELAYG`` tap with its spread,
  and the tap count and window of ``DEL_MODE`` ``SCLK_CENTERED``.
* Reduced Gigabit Media Independent Interface (RGMII) specification,
  version 2.0, section "Timing Specifics": TsetupT, TholdT, TsetupR and
  TholdR.
* The chosen PHY's data sheet, its RGMII timing section, with the internal
  receive delay on and the transmit delay off.
* The data sheet of the HyperRAM that is placed, section "AC
  Characteristics": tCKD and tCKDI at 100 MHz and 3.0 V.
* The cable plant: type, length difference, intra-pair skew and loss at
  240 MHz, and the launch spread of the upstream cards.
* The crossing clock distribution: jitter at the card input.


What was run
------------

``python3 tools/io_budgets.py --doc doc/io_budgets.rst`` recomputes every
table on this page and finds them equal to its figures, with 20 of 20
margins positive. ``python3 tests/io_budgets/run_tests.py`` checks the
recomputed margins against its own arithmetic, the HyperRAM sweep included,
and shows the checker failing on the figures of the design before the
transmit step and the HyperRAM read delay, on figure sets that close each
kind of margin, on
malformed figure sets, on altered copies of this page and on a copy that
states a negative margin consistently and marks it not met. The simulation
models apply the delays and phases of this page (:doc:`device_models`), and
the top-level testbench passes through them. No interface was measured, no
signal-integrity simulation was run, and nextpnr does not time any path on
this page.
