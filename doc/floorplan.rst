Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles. Its side I/O sits in columns 0
and 126, the top I/O in row 0 and the bottom I/O in row 95. The multipliers
form three DSP rows (10, 34 and 58) and the block RAMs four EBR rows (22, 46,
70 and 82), each row spanning the width of the device with a gap at the
centre spine. A DSP row holds 13 blocks of four ``MULT18X18D`` sites, 7 to the
left of the spine (first columns 4 to 58, every 9 columns) and 6 to the right
(69 to 114). An EBR row holds 52 sites, four in every 9 columns.

The receive lanes arrive on both sides (lanes 0 to 15 on the left banks 6
and 7, lanes 16 to 31 on the right banks 2 and 3, pin rows 14 to 89), and
their spy memories are fixed in the EBR columns next to those pins. The four
engines have their multipliers and block RAMs in the central band between EBR
rows 22 and 70, two on DSP row 34 and two on DSP row 58, each with six DSP
blocks of its own and its weight RAMs in EBR row 46. The window copies of the
event builder sit in the EBR row on the outer side of their engine. The block
RAMs of the Ethernet, capture and flash logic sit under the top banks that
hold the RGMII, HyperRAM and flash pins. Only these blocks are placed by
hand. The logic between them is placed by nextpnr, which does not keep the
order of the event from the pins inwards ("Where the placer puts the logic"
below).

Fixed sites
-----------

``flow/floorplan.py`` places every multiplier of the engines and every block
RAM by ``BEL`` attribute before placement. Everything else is placed by
nextpnr, which pulls every cell towards the cells it connects to.

.. list-table:: Fixed sites
   :header-rows: 1

   * - Cells
     - Sites
     - Reason
   * - Multipliers of engine ``e``, group ``g``
     - DSP block at column ``first + 9g`` of row 34 (engines 0 and 1) or
       58 (engines 2 and 3), ``first`` 13 on the left and 69 on the right
     - Groups next to each other in the schedule are next to each other on
       the die, as in the engine's own strip (:doc:`engine`)
   * - Weight RAM of engine ``e``, group ``g``
     - EBR row 46, column ``first + 2 + 9g`` (engines 0 and 1) or
       ``first + 9g`` (engines 2 and 3)
     - 12 rows from the group's multipliers
   * - Constants and sigmoid RAMs
     - EBR row 46, columns 53 and 62 (engine 0), 109 and 118 (engine 1), 55
       and 64 (engine 2), 111 and 120 (engine 3)
     - Beside the engine's last groups
   * - Window copies 0 to 3 and 4 to 7
     - EBR rows 22 and 70, nine sites each from column 13 (copies 0 and 4),
       33 (1 and 5), 69 (2 and 6) and 89 (3 and 7)
     - Copies ``2e`` and ``2e + 1`` feed engine ``e`` from the outer side of
       its DSP row
   * - Spy memories
     - Columns 4 to 10 of the EBR rows on the left, columns 105 to 120 on the
       right, in the order of the lanes' pin rows
     - Next to the lane whose words they record

   * - Packet buffers, capture, flash and spy record buffers, calibration
     - EBR row 22 at columns 53 to 64 (Ethernet), row 46 at columns 26
       (capture) and 44 (calibration), row 70 at columns 53 and 55 (spy
       records), row 82 at column 13 (flash)
     - The static placer does not end its iterations when a few block RAMs
       are left free among so many fixed ones (run 005), so every block RAM
       has a site

   * - Both ``ECLKSYNCB`` of the divider release, each side's stop gate
       and its rising and falling stop copies
     - ``X0/Y47/ECLKSYNC0_BK6`` (left) and ``X0/Y46/BRGECLKSYNC1`` (right,
       behind the bridge), the gate and the rising copies in tile ``X2/Y47``
       or ``X2/Y45``, the falling copy in the next tile to the right
     - The falling copy samples the rising copy half a ``clk_check`` cycle
       later, and the heap placer put these single flip-flops up to 4.5 ns
       apart (run 010, seed 4)
   * - Each side's divided-clock toggle and its rising and falling
       ``clk_check`` samplers
     - Tiles ``X4``, ``X5`` and ``X6`` of row 47 (left) or 45 (right), one
       flip-flop in each
     - The samplers take the toggle within a 1.8 ns bound, which the placer
       missed by 0.05 ns (run 012, seed 3). Placed after run 012, not yet
       routed

The first DSP block of each row (columns 4 to 12) is left to the lane logic.
Row 46 on the right holds the constants and sigmoid RAMs of engines 1 and 3
at columns 114 to 120, so the right spy memories use more sites of row 82.

Synthesis for placement
-----------------------

Two steps of ``flow/synth.tcl`` shape the netlist for the placer.

Every instance of ``cnn_engine``, ``lane_receiver``, ``spy_lane`` and
``window_copy`` is elaborated as a module of its own (``read_slang
--best-effort-hierarchy``) and kept through ``synth_ecp5`` with the
``keep_hierarchy`` attribute, while the rest of the design is flattened.
Flattened, synthesis merged the identical registers and logic of the
instances, so that one engine's input register drove the input ring of
another engine across the die, one spy lane's load flag selected the shift
registers of lanes on the far side, and receivers on opposite sides shared
their frame checks. In run 006, 1,216 routed connections of 3.5 ns or more
ran from one engine into another, 894 between spy lanes and 93 between
receivers. Keeping the instances apart costs about 1,600 LUT positions and
760 flip-flops.

A logic tile shares one clock and one set/reset net among its eight
flip-flops, and a slice one clock enable among its two. A set/reset net that
drives only a few flip-flops still takes a whole tile, and the static
placer's strict legalizer finds few places for it in a full die. Before the
flip-flops are mapped, ``dfflegalize -minsrst 8 -mince 4`` moves every
set/reset net with fewer than eight flip-flops and every clock enable with
fewer than four into the LUTs. This takes the run 007 netlist from 635 to
295 clock and set/reset classes for 585 more LUT4.

Why no placement boxes
----------------------

Boxes around the units were tried first: the lane logic of each side in the
columns next to its pins, each engine in its half-row, the window copies
around their EBR rows and the Ethernet logic under the top banks. With the
static placer, a box that held block RAMs without enough sites for them left
its strict legalizer searching without end, and boxes that held only logic
kept the density overlap at 20 to 35 % for more than a thousand iterations,
where a run without boxes falls to 10 % within 600. The heap placer could not
legalize a carry chain inside a box. Two boxes for the receive lanes alone,
at less than a third of their capacity, converged, but then held the strict
legalizer of three seeds out of four for more than ten minutes, and were
removed. Without them the legalizer of all four seeds of run 007 stalled as
well, at 75 % of the logic cells in use, so the stall comes from the fill as
much as from the boxes. The one seed that routed is the picture of
``runs/full_006``. The records are in
``runs/full_004``, ``runs/full_005`` and ``runs/full_006``.
With the static placer, fixing only the multipliers and the block RAMs gave
the same order of units on the die, because the logic followed them. The
heap placer does not keep that order (below).

Placer
------

``flow/pnr.sh`` places the whole design with the heap placer. With every
unit in, about three quarters of the logic cells and 70 % of the flip-flops
are used, and the static placer's strict legalizer did not finish on any
seed within 30 to 90 minutes (runs 007, 008 and 009), also after the rare
flip-flop controls were folded into the logic.

The heap placer legalizes in every iteration of its analytic loop. Up to
run 014 it stalled there on about half of the seeds, with single
iterations of 500 to 2,500 s, because its search for one cell was unbounded
(``--placer-heap-cell-placement-timeout 0``). Run 014 placed eight seeds with
nextpnr's default bound of 10,000 attempts, which stops the run and names
the cell: five stopped on the ``held`` register of a window copy, one on the
read register of a spy lane and one on the HyperRAM clock gate, all within
four iterations. All three are lone flip-flops, whose data enter through
the slice's ``M`` input, in control sets of one to 31 flip-flops:

* Each window copy cleared the ``held`` register of each of its nine block
  RAMs with that register's synchronous reset, a set/reset net per block:
  72 sets of 31 flip-flops in the tiles next to EBR rows 22 and 70, where
  the window copies, their engines' logic and the tower writer compete for
  tiles. A tile takes one set/reset net for its eight flip-flops, so a set
  needs tiles of its own, and late in the legalization there were none near
  the block RAM.
* Each spy lane cleared its 18-bit read register the same way when another
  lane was read, 32 sets of 18.
* The HyperRAM clock gate is the only flip-flop on the falling edge of
  ``clk_hram``.

The window copies now read an unusable tower from column 31 of their block
RAM, which is never written and starts at zero, so the ``held`` register is
a plain one (``doc/event_builder.rst``). The block RAM's own read reset is
not used for it, because its effect without the output register, and on
both halves of a 36-bit word, is not settled from the tools' sources. The
spy lanes hold their read data in plain registers, and the unit applies
the lane select where it gathers the lanes, with the select delayed by the
same cycle (``doc/spy.rst``). ``flow/floorplan.py`` puts every remaining
control set of at most eight lone flip-flops in a logic tile of its own,
next to the middle of the placed cells it connects to, leaving out wide nets
such as reset trees: the HyperRAM clock gate beside its I/O cell and the
check-clock reset stages beside the divider-release stop gates. It lists the
small sets it leaves to the placer, those fed through a LUT (a flip-flop
bound to its LUT's slice) and those without a placed neighbour.
``flow/control_sets.py`` reports the control sets of a netlist, and the
flow writes that report after synthesis: the netlist of run 015 has 178
tile control sets, down from 282, and needs 7,446 of the 10,455 logic tiles
for its flip-flops when packed densely.

nextpnr reports one critical path per clock, the one that a seed's
placement made worst. ``flow/deep_paths.py`` lists every register input of
the synthesized netlist that is a given number of LUT levels deep or
deeper, per clock, with the register at the start of its deepest path, and
the flow writes that list after synthesis (``deep_paths.txt``, six levels
and more). It finds the candidates for the next fixes before a seed is
routed. On the netlist of run 016 it lists 222 register inputs of
``clk_eth``, 83 of ``clk_lane`` and 241 of ``clk_proc`` at six levels or
more (``runs/full_016/``).

With these changes all twelve seeds of run 015 left the analytic loop in
366 to 606 s, eight of them (seeds 5 to 12, placed alone) with the default
bound, and seeds 5 to 8 again in 366 to 443 s when they were placed and
routed with it. ``flow/pnr.sh``
keeps that bound (``PNR_CELL_TIMEOUT`` overrides it for a trial). The stop
copies of the divider release are placed by hand as before (table above);
the script finds them from the ``STOP`` input of each ``ECLKSYNCB``, because
synthesis renames them, and fails unless that gate has exactly one falling
and two rising flip-flops.

The limiting paths of run 017 are cut at the source. The control unit takes
its bank tests, window flags and time-out from registers
(``doc/ethernet.rst``), the calibration queues the gain rows and the seed
finder registers its inputs (``doc/event_builder.rst``), and the spy capture
takes the lane reset through a copy of its own (``doc/spy.rst``).

.. list-table:: LUT levels of the limiting paths of run 017 (``flow/deep_paths.py``)
   :header-rows: 1

   * - Path
     - Clock
     - Commit c23ea27
     - With the changes
   * - ``idle_state`` into the clear of ``crc_base``
     - ``clk_eth``
     - 6
     - No path. 2 from ``bank_fresh``
   * - Window request and address into the spy window
     - ``clk_eth``
     - 4
     - 3 from ``window_units``
   * - Window issue into the gain RAM address
     - ``clk_proc``
     - 5
     - 2
   * - Lane side's slot index into the seed finder
     - ``clk_proc``
     - 5, into the enables of 360 column flip-flops
     - 3, into one input register
   * - Lane reset into the spy capture
     - ``clk_lane``
     - 4
     - 0, into the capture's reset copy

The totals are another matter. At six levels or more the list holds 163,
74 and 185 register inputs of ``clk_eth``, ``clk_lane`` and ``clk_proc`` for
commit c23ea27, and 123, 149 and 267 with the changes. With the changes but
the spy capture's old reset, it holds 111, 105 and 198, so a change in
``clk_lane`` alone moved the count of ``clk_proc`` by 69. The mapper's area
recovery lets a path grow to the delay of the slowest path mapped with it
(``runs/full_016/``), and you should therefore compare named paths, not
totals. The spy capture's own extraction logic is the case in point. Mapped
with the whole design, the load enable of its byte window takes 4 levels at
commit c23ea27, 6 with the other changes and 7 with the reset copy as well,
while ``tb/spy/lut_levels.py`` maps the unit alone to the same depth before
and after. These netlists have not been placed and routed.

Where the placer puts the logic
-------------------------------

The heap placer minimizes the wire length of every net, weighted by its
timing criticality, between the fixed blocks and the pins. The timing at a
receive pin is closed inside its I/O cell, whose gearing register sits in
the I/O tile wherever the receiver is placed. From there the lane reaches
the fabric through the ``lane_io`` register and the two bare stages of the
receive pipeline (:doc:`lane_side`), so every wire on the way in runs from
one register to the next with a whole lane clock cycle (8.33 ns). Nothing
holds a receiver at its pins. Its other nets go to the event timer, the side
report stages, the slot reads of the event builder and the spy lanes, which
all lie towards the middle, so the placer pulls the lane logic of both sides
into the middle columns and stretches the pipeline hops instead. The spy
memories stay at the edges only because they are fixed.

The engines go the other way. Each engine is tied to its two window copies
on the outer EBR row as well as to its multipliers and weight RAMs, so its
logic gathers in the outer columns of its quarter, where the lane logic
would have been by plan.

The heap placer did this in run 010 already (``runs/full_010``), where the
receivers' paths from the I/O registers were the worst ``clk_lane`` paths.
The receive pipeline was added for them. The placement of seed 3 in run 025
(release 1.1, netlist d7cd36a, measured with ``flow/unit_placement.py``
below) shows the same. Of the lane side's 21,630 LUT and flip-flop cells,
97.6 % lie in columns 32 to 95 and 2.4 % in columns 0 to 31 and 96 to 126,
while each engine has 71 % to 84 % of its cells in the 32 columns at its
own edge. Seed 5 of run 024 (netlist c55a67a) gave 96.6 % and 75 % to 83 %.

This placement is not a fault, as long as the paths it lengthens are the
register hops that were built for it. The receivers' own paths lie inside
one receiver, and the lane side alone meets 160 MHz with the receivers in
the middle columns (:doc:`lane_side`, "Resources and timing"). The limiting
``clk_lane`` path of seed 5 in run 022 was the lane reset across the die,
and in run 025 that of seeds 1 and 3 is the left side's report stage, whose
reference select and report registers lie 30 to 50 rows apart in the middle
columns (8.01 and 7.40 ns). Neither is a receive path. Boxes that hold the lane logic at its edges have not been
tried with the heap placer. With the static placer they kept the legalizer
from finishing ("Why no placement boxes" above).

``flow/pnr.sh`` measures the placement of every routed seed with
``flow/unit_placement.py`` and writes ``unit_placement.txt`` beside the
other reports. For each unit of the placement picture it gives the LUT and
flip-flop cells, their centroid, their mean distance in columns from the
nearer side edge, their share per band of 32 columns and per band of 24
rows, and their count in each pair of bands. Halves of carry cells, which
nextpnr names without their hierarchy, take the unit of the nearest named
cell on their nets. The script fails on a netlist it cannot read, a counted
cell without a placed site and a site outside the device.

.. list-table:: Placement per unit, seed 3 of run 025 (release 1.1, netlist d7cd36a)
   :header-rows: 1

   * - Unit
     - LUT and flip-flop cells
     - Centroid (column, row)
     - Columns 0 to 31 and 96 to 126
     - Columns 32 to 95
   * - Lane side
     - 21,630
     - 62.0, 56.7
     - 2.4 %
     - 97.6 %
   * - Event builder
     - 31,583
     - 63.1, 47.5
     - 34.8 %
     - 65.2 %
   * - Engine 0
     - 15,650
     - 25.1, 23.7
     - 70.9 %
     - 29.1 %
   * - Engine 1
     - 15,678
     - 106.3, 27.3
     - 84.0 %
     - 16.0 %
   * - Engine 2
     - 15,678
     - 25.1, 67.7
     - 73.2 %
     - 26.8 %
   * - Engine 3
     - 15,666
     - 104.9, 65.6
     - 79.7 %
     - 20.3 %
   * - Spy and capture
     - 11,109
     - 54.9, 59.4
     - 53.4 %
     - 46.6 %
   * - Ethernet
     - 5,344
     - 76.6, 10.4
     - 0.0 %
     - 100.0 %

The Ethernet unit lies in rows 0 to 23, next to its pins, and the spy and
capture logic half at the spy memories on the edges and half in the middle.
The event builder spreads over the whole die, because its eight window
copies sit at the two outer EBR rows beside the engines they feed and its
seed finder and tower writer in the middle (rows 24 to 71 hold 35 % of it).
``flow/pnr.sh`` measured the figures on the routed netlist of seed 3.

The units alone are still timed with the static placer, which is quicker for
them and uses less wire.

Run 002 kept the falling-edge transmit registers of the right output lanes in
a box of six by nine tiles, which hung the legalizer on four of five attempts.
They are now placed with the rest of the lane logic, beside their I/O cells.
