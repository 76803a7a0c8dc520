Event builder
=============

The event builder turns the tower slots of each event into the eight windows
that the engines score, and turns the engines' scores into the jet list that
the lane side sends. It stores every event in a tower buffer as the slots
arrive, finds the seeds while the slots are still arriving, reads the windows
after the bad-lane mask is known, sums and calibrates the window energies,
forms each window's energy-weighted time, waits for the scores and ranks the
jets. The module is ``event_builder`` in ``rtl/builder/``. It runs on
``clk_proc`` and takes its table writes and settings from ``clk_eth``.

All cycles on this page are processing cycles relative to the mask cycle
``M`` of the event, the cycle in which ``mask_valid`` is asserted and
``event_phase`` is 0. ``L`` is ``ENGINE_LATENCY`` from
``rtl/engine_schedule_pkg.sv``.


Structure
---------

.. list-table:: Modules in ``rtl/builder``
   :header-rows: 1

   * - Module
     - Instances
     - Job
   * - ``event_builder``
     - 1
     - Event contexts, settings and bank select, configuration decode, the
       column control outputs, the bad-lane check of each seed
   * - ``seed_finder``
     - 1
     - Seed-view energies, local maxima, the sorted list of eight seeds
   * - ``tower_writer``
     - 1
     - Holds a slot, converts its towers through the input tables of the
       event's bank and writes them into the buffer in four phases
   * - ``input_tables``
     - 8
     - The five input code tables of both banks for one converter
   * - ``window_copy``
     - 8
     - One buffer copy of nine blocks with its window cutter, energy sum and
       time sum, one per seed rank
   * - ``jet_calibration``
     - 1
     - Gain table of both banks, one multiplier shared by the eight windows,
       the window records
   * - ``time_divider``
     - 1
     - Pipelined divider of the time sum by the window energy, one window a
       cycle
   * - ``calibration_multiplier``
     - 1
     - The calibration's ``MULT18X18D`` with its input and output registers
   * - ``jet_ranking``
     - 1
     - Two pending events, score capture, ranking and the result write
   * - ``builder_sync``
     - 3
     - Two-flop synchronizer of the bank select and of the settings
       handshake toggles
   * - ``builder_word_sync``
     - 1
     - Handshake that carries ``edge_rows`` and ``seed_threshold`` into
       ``clk_proc`` as one word
   * - ``builder_pkg``
     -
     - Types, sizes, the configuration map and the comparison functions


Ports
-----

The port names follow :doc:`design`. The ports in the last table are
additions.

.. list-table:: Lane side, ``clk_proc``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``event_phase``
     - in
     - 6
     - Checked against the slot and mask cycles in simulation only
   * - ``phase_locked``
     - in
     - 1
     - An event starts only while it is high
   * - ``slot_valid``, ``slot_index``
     - in
     - 1, 4
     - Slot ``k`` of the event in cycle ``M - SLOT_LEAD[k]``
   * - ``slot_tower``
     - in
     - 32 x 20
     - Towers of the slot in the seed view, lane ``L`` in element ``L``
   * - ``mask_valid``
     - in
     - 1
     - The mask cycle ``M``
   * - ``lane_good``, ``lane_bad``, ``event_number``, ``event_live``
     - in
     - 32, 32, 12, 1
     - Taken in cycle ``M``
   * - ``result_write``
     - out
     - 1
     - One cycle, in cycle ``M + L + 18`` of every live event wholly seen
       since the last reset
   * - ``result_event_number``, ``result_status``, ``result_jets``
     - out
     - 12, 4, 8 x 88
     - Valid with ``result_write``. ``result_jets[r]`` is the jet of rank
       ``r``, 0 to 7

.. list-table:: Engines, ``clk_proc``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``column_valid[e]``, ``column_index[e]``, ``column_bank[e]``
     - out
     - 1, 4, 1
     - Cycles ``M+3`` to ``M+11``, columns 0 to 8, the event's bank
   * - ``column_act[e][w][r][c]``
     - out
     - 5
     - Activation of window ``w`` of engine ``e``, row ``r``, channel ``c``.
       Packed array, engine outermost. Driven from a register in the copy of
       window ``2e + w``
   * - ``score_valid[e]``, ``score[e][w]``
     - in
     - 1, 16
     - Taken only in cycle ``M + 11 + L``, from all four engines together

.. list-table:: Settings and configuration, ``clk_eth``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``edge_rows``, ``seed_threshold``
     - in
     - 16, 6
     - Crossed into ``clk_proc`` as one word, see `Settings`_
   * - ``cfg_write``, ``cfg_address``, ``cfg_data``, ``cfg_bank``
     - in
     - 1, 16, 32, 1
     - Table writes, see `Configuration map`_
   * - ``swap_request``
     - in
     - 1
     - The bank select, a level naming the bank for new events

.. list-table:: Added ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Use
   * - ``rst_eth``
     - in
     - ``clk_eth``
     - Configuration writes are ignored while it is high
   * - ``swap_ack``
     - out
     - ``clk_proc``
     - The synchronized select, for the status register only
   * - ``bank_in_use[1:0]``
     - out
     - ``clk_proc``
     - In-use flag of each bank, registers for a two-flop synchronizer
   * - ``score_error``
     - out
     - ``clk_proc``
     - One-cycle pulse when a due score is missing or a score comes when
       none is due
   * - ``column_start_ahead[3:0]``
     - out
     - ``clk_proc``
     - Asserted in cycle ``M+2``, one cycle before column 0, from one
       register per engine. The engines restart their phase counts from it

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Default
     - Use
   * - ``ENGINE_LATENCY``
     - ``engine_schedule_pkg::ENGINE_LATENCY``
     - Cycles from column 8 to the scores. Elaboration fails outside 47 to
       ``ENGINE_BUDGET``
   * - ``TABLE_INIT``
     - empty
     - Path prefix of the input table images, ``<prefix>_0.hex`` to
       ``<prefix>_4.hex``
   * - ``GAIN_INIT``
     - empty
     - File name of the gain table image


Timeline
--------

.. list-table:: One event
   :header-rows: 1

   * - Cycle
     - Step
   * - ``M-37`` to ``M-4``
     - Slots 0 to 8. Slot 0 starts the event and takes the bank select
   * - ``S+2`` to ``S+5`` for a slot in cycle ``S``
     - Four block writes of the slot's 32 towers
   * - ``S+1``
     - Slot taken into the seed finder's input register
   * - ``S+2`` to ``S+8`` for slots 1 to 5
     - Seed finder strips, local maxima, candidate order and list insertion
   * - ``M-7``
     - Seed list final
   * - ``M-1``
     - Each copy loads its read state from its seed
   * - ``M``
     - Mask cycle. The copies read column 0 and take the lane mask. Seeds,
       lane masks, event number and live flag enter the window stage
   * - ``M`` to ``M+8``
     - Block read addresses of columns 0 to 8
   * - ``M+1`` to ``M+9``
     - Block outputs into the fabric register, unusable towers read as zero
   * - ``M+2`` to ``M+10``
     - Rotation into row order, into the column register
   * - ``M+2``
     - Column 0 flag (``column_start_ahead``) at the engines
   * - ``M+3`` to ``M+11``
     - Columns 0 to 8 at the engines
   * - ``M+9`` to ``M+35``
     - Time pass, each column read for three cycles
   * - ``M+13``
     - Window energies final
   * - ``M+14`` to ``M+21``
     - Windows issued to the calibration, one a cycle
   * - ``M+19`` to ``M+26``
     - Window records into the ranking, energies and flags into the divisor
       store
   * - ``M+27``
     - Pairwise order of the event complete, event pending
   * - ``M+42``
     - Time sums final
   * - ``M+43`` to ``M+50``
     - Time sums, energies and flags into the divider
   * - ``M+53`` to ``M+60``
     - Times into the time store
   * - ``M + 11 + L``
     - Scores due and taken
   * - ``M + 12 + L``
     - Pairwise comparison on flags and score
   * - ``M + 13 + L``
     - Window of each output position
   * - ``M + 14 + L`` to ``M + 17 + L``
     - Jets placed, two positions a cycle
   * - ``M + 18 + L``
     - ``result_write``, seven cycles after the scores

With the current schedule ``L`` is 82, so the result is written in cycle
``M+100``. The next event's slot 0 comes in cycle ``M+8`` and its mask cycle
in ``M+45``, so the fill, window and ranking stages each hold one event, and
the ranking holds up to two events waiting for their scores.


Tower buffer
------------

Each of the eight copies has nine blocks, and block ``b`` holds eta rows ``b``
and ``b+9``. A window column covers nine consecutive rows, so it reads one
tower from every block in one cycle. Yosys maps each block to one PDPW16KD
(a DP16KD in 36-bit pseudo dual-port mode), which gives the 72 blocks of the
plan.

A stored tower is 35 bits wide.

.. list-table:: Stored tower word
   :header-rows: 1

   * - Bits
     - Field
   * - 34 to 31
     - Arrival-time code as received (tower word bits 3 to 0)
   * - 30 to 25
     - Tower energy, the sum of the four depth codes
   * - 24 to 0
     - Five activations, channel ``c`` in bits ``5c+4`` to ``5c``

The time code uses spare bits of the 36-bit block word, so the copies read
it with the energy and need neither a second read nor a table. The towers
are converted through the input code tables of the event's bank when they
are written, so the read side needs no table. A block address is
``{parity, high, phi}``, seven bits, where ``high`` selects row ``b+9`` and
``parity`` alternates with every event that starts, so that the next
event's writes never reach the words that this event's windows read.

A slot brings 32 towers, four for each of blocks 0 to 6 and two each for
blocks 7 and 8, and slots come four or five cycles apart. The writer holds
the slot and writes it in four phases, one a cycle. The eight towers of each
phase are picked into a register one cycle ahead, those of phase 0 straight
from ``slot_tower``, so that the table lookups and the energy adders start
from a register.

.. list-table:: Write phases of a slot
   :header-rows: 1

   * - Phase
     - Blocks 0 to 6
     - Block 7
     - Block 8
   * - 0
     - Row ``b``, column ``8-k``
     - Row 7, column ``8-k``
     -
   * - 1
     - Row ``b+9``, column ``8-k``
     -
     - Row 8, column ``8-k``
   * - 2
     - Row ``b``, column ``9+k``
     - Row 7, column ``9+k``
     -
   * - 3
     - Row ``b+9``, column ``9+k``
     -
     - Row 8, column ``9+k``

Eight converters do the table lookups, 40 a cycle, and converter 7 serves
blocks 7 and 8. The tables of one converter are distributed RAM, one 32-entry
table per channel addressed by bank and code. The copies of the tables in the
eight converters are written together. The left column of slot 8 is written
by the end of cycle ``M-1`` and its right column by the end of ``M+1``. The
first read of column 0 is sampled at the end of ``M`` and the first read of
column 17 at the end of ``M+8``, so every read finds its tower written. The
left column of slot 8 has one cycle of margin, which is why the reads cannot
start earlier than ``M``.


Seed finder
-----------

The seed finder takes each slot, the edge rows, the threshold and its reset
into a plain register of its own before any logic, because the slot comes
from the lane side across the die. The whole finder therefore runs one cycle
behind its inputs. It keeps the energies of rows 3 to 12 of the three newest
slots, with edge rows zero. Slot ``k`` (1 to 5) completes core columns
``9-k`` and ``8+k``. After each of these slots the finder steps through four
groups, the upper and lower four centres of each new column, one group a
cycle.

#. The group's strip of six rows in the centre column and its two
   neighbour columns is registered. After slot 1 the neighbour across the
   middle of the region is slot 0 of the other half.
#. The four centres are tested, strictly greater than the four neighbours
   with a lower tower index, at least equal to the four with a higher index,
   and at least the threshold. Two neighbouring rows of a column can never
   both be maxima, so each half of the group gives at most one candidate.
#. The two candidates are ordered, the one in the lower row first on equal
   energy.
#. Both are inserted into the sorted list of eight in one cycle.

The list is cleared by slot 0 and is final in cycle ``M-7``. The window
copies load their read state in ``M-1`` from seeds they registered in
``M-2``, so five cycles are left in hand. In simulation the finder stops with
an error when the list changes after ``M-7``, counted from slot 7 at its
input. Every comparison is the borrow of a subtraction, which Yosys maps onto
a carry chain alone. The seed finder was timed on its own at 133 MHz before
the input register was added, and the three placer seeds reached 146.8 to
151.4 MHz. ``runs/seed_ooc/README.md`` has the runs and the two changes that
got it there.


Window cutter
-------------

Each copy reads the window of the seed of its rank. The copy keeps its own
registers of its seed, the event parity and the edge rows, loaded every
cycle from the shared logic. In cycle ``M-1`` a strobe, counted from slot 8
and registered once more in the copy, loads the read state from them, and
from ``M`` the copy reads column ``c`` of the window at phi ``phi_s - 4 + c``.
With the window starting at row ``rho = eta_s - 4``, block ``b`` serves row
``b+9`` exactly when ``b < rho``. The copy takes ``lane_good`` in cycle
``M``, its first read, and never uses ``mask_valid``.

A tower is usable when its lane is good and its row is not an edge row. The
copy decides it in the read cycle, from the block's row and the lane mask
(``lane_good`` itself in cycle ``M``, the mask taken then in the later
reads). A tower that is not usable, and every tower of a copy without a
seed, is read from column 31 instead of its own column. The tower writer
stores columns 0 to 17 only and the block RAMs start at zero, so that read
zeroes the energy and all five activations together; the RTL checks at
elaboration that the column is not one that is written. The block RAM
output without its own output register arrives 5 ns after the clock edge,
so it goes into a plain fabric register with no logic in between. Up to run
014 that register was cleared by its synchronous reset instead, which gave
each of the 72 blocks a set/reset net of its own and stalled the placement
legalizer (``doc/floorplan.rst``). In the next cycle the nine towers are
rotated by ``rho`` into row order in three steps, into the column register
that drives ``column_act``. The engine registers ``column_act`` once more on
arrival, so the long path to the engine runs from register to register.

The tower energies of a column are added three at a time and then the three
sums, and the column sums are accumulated into the 13-bit window energy,
which is final in cycle ``M+13``. No stage adds more than three values,
because Yosys turns a wider sum into a chain of full adders in LUTs.

The time sum, the sum of ``E * T`` over the towers of the window view, is
formed in a second pass over the blocks, after the nine column reads. The
time is needed only when the ranking places the jets, some 90 cycles after
the last column read, and a copy's read port is busy in 9 of the 45 cycles
of an event period, so the sum is formed at a third of the column rate. The
pass reads the nine columns again in ``M+9`` to ``M+35``, each column for
three cycles. All nine blocks read one column as in the column reads, with
the same address logic, block settings, held lane mask and zero column for
an unusable tower. Only the column register and the read counters change.
The address multiplexer gains no term, because the path from the lane mask
to a copy's block address is the worst processing-clock path of the design.

In each cycle of the pass the fabric picks three of the nine held towers
(blocks 0 to 2, then 3 to 5, then 6 to 8), forms their three products
``E * T`` as shifted adds, adds the three products and adds the result to the
17-bit time sum. An unusable tower was read from the zero column, so its
energy and its time code are zero together. A product operator would map
each product onto a ``MULT18X18D``, which the device does not have to
spare.

.. list-table:: Time pass of one copy
   :header-rows: 1

   * - Stage
     - Cycle of the first column's first group
     - Content
     - Bits
   * - Read
     - ``M+9``
     - Nine blocks at one column, each column for three cycles
     - 9 x 36
   * - Held block outputs
     - ``M+11``
     - Shared with the column reads
     - 9 x 36
   * - Pick
     - ``M+12``
     - Time code and energy of three towers
     - 3 x 10
   * - Partial products
     - ``M+13``
     - ``T[0]*E + T[1]*2E + T[2]*4E`` (at most 420), and ``T[3] ? E : 0``
     - 3 x 15
   * - Product
     - ``M+14``
     - ``E * T``, at most 900
     - 3 x 10
   * - Three products
     - ``M+15``
     - Sum of the three, at most 2,700
     - 12
   * - Time sum
     - ``M+16``, final in ``M+42``
     - 27 group sums, at most 72,900
     - 17

The product takes two cycles, code bits 0 to 2 in the first and bit 3 in
the second, because Yosys maps the four gated terms of one cycle onto a
``MULT18X18D``.

The registers that are the same in all eight copies (the read strobe, the
read and column counters, the mask and the event settings) are marked
``keep``. Without it Yosys merges them into one register that drives the
whole die, which also keeps the copies from being placed apart.


Calibration
-----------

The window energies cross the die from the copies into one shared register
in cycle ``M+14``. From then the calibration picks one window a cycle into a
register, with its seed, its neighbourhood flag and its window energy, and
reads its gain in the same cycle at the address ``{bank, eta_s - 4,
min(E_w >> 6, 15)}``. The gain table is one block RAM of 256 words of 16
bits for both banks. The gain is held in a fabric register, because the
block RAM output is too slow to go further in the same cycle. One multiplier
forms ``E_w * gain`` with its own input and output registers
(``calibration_multiplier``), because every free multiplier site lies far
from the calibration logic, so operands and product cross in cycles of their
own. The product is shifted by 12 and saturated to 65535, and the window
record is formed and registered in the next cycle, five cycles after its
pick, in ``M+19`` to ``M+26``. The record goes to the ranking without its
time, which follows apart. The record travels down the pipeline with the
gain, so no multiplexer picks it again at the end. A window without a seed has a window energy of zero and
gets zero. An errored window is calibrated too, and its record drops the
value.

The gain address does not go through the window multiplexer. The first
window's energy reaches the shared register only in ``M+14``, the cycle its
pick starts, so its row (``eta_s - 4`` and the energy bin) is formed there
from window 0 directly. The energies of the other windows are final in the
same cycle and hold until the next event, so in ``M+14`` the rows of windows
1 to 7 are also formed and loaded into a queue, which shifts one row a cycle
to the address. Registering every row a cycle ahead is not possible, because
window 0 would then miss its energy. In simulation the calibration stops
with an error when the queued row differs from the row of the window picked
in that cycle.

Each seed's neighbourhood is checked for bad lanes one seed a cycle from
``M+1``. The rows whose 3x3 neighbourhood holds a bad lane are marked once
per side in a register, and each seed, registered first, only looks up its
row.

Time divider
~~~~~~~~~~~~

The energy-weighted time ``t_w`` of each window, as :doc:`specification`
defines it, comes from one pipelined divider of the time sum by the window
energy, beside the engines, so it adds nothing to the latency. The divider
has its own step counter, started by the last record in step 27
(``RECORD_STEP``), and takes one window a cycle in ``M+43`` to ``M+50``.

With each window's record the calibration writes the window energy and a
flag into an eight-entry divisor store. The flag is set for a valid jet,
a window with a seed whose neighbourhood has no bad lane, and clear for an
errored jet and for a window without a seed. The energy is written for every
window, errored ones too, so that the divider works on all of them. The time
sums cross the die from the copies into a shared register, where they are
final in ``M+43``. In each issue cycle the divider registers the time sum
through a multiplexer on the window number, and the energy and flag from the
store. With the first window it also takes the ranking slot of the event,
the slot that the event took when it became pending in ``M+27``.

The first divider cycle registers the numerator ``16 * sum(E*T) +
floor(sum(E)/2)``, at most 1,168,830 (21 bits), and the divisor. The
quotient is at most 240, so the numerator is below 256 times the divisor,
and its upper 13 bits start as a remainder that is already below the
divisor. Eight stages then take one quotient bit each. A stage shifts the
next numerator bit into the remainder, subtracts the divisor in 14 bits, and
keeps the difference and sets the bit when there is no borrow. A window of
zero energy keeps its quotient bits at zero, because every subtraction of a
zero divisor would succeed. The window number, the flag and the slot travel
beside the stages, and the 8-bit time is written alone into the ranking's
time store in ``M+53`` to ``M+60`` (``TIME_WRITE_STEP`` to
``TIME_WRITE_LAST_STEP``).

Event timeline
~~~~~~~~~~~~~~

The time pass and the divider of event N run while event N+1 is filled and
takes the window stage, so each value that they use must still belong to
event N when it is read. The cycles count from event N's mask cycle ``M``,
with the engine latency ``L`` of 82 cycles.

.. list-table:: Time path of event N and what event N+1 and N+2 do beside it
   :header-rows: 1

   * - Cycle
     - Event N
     - Later events
   * - ``M`` to ``M+8``
     - Column reads for the engines
     -
   * - ``M+9`` to ``M+35``
     - Time pass reads
     -
   * - ``M+19`` to ``M+26``
     - Records to the ranking, energy and flag into the divisor store
     -
   * - ``M+27``
     - Pending in the ranking, slot taken
     -
   * - ``M+43`` to ``M+50``
     - Divider takes each window's sum, energy and flag, and the slot in
       ``M+43``
     -
   * - ``M+45``
     -
     - Window stage takes event N+1
   * - ``M+53`` to ``M+60``
     - Times written into the time store
     -
   * - ``M+53``
     -
     - Event N+2's slot 0 is presented, and its first write reaches the
       parity half that event N's pass read no earlier than ``M+55``
   * - ``M+62``
     -
     - The shared time sum register first holds an event N+1 sum
   * - ``M+64``
     -
     - Event N+1's first record overwrites the divisor store
   * - ``M+72``
     -
     - Event N+1 becomes pending and names its slot
   * - ``M+93``
     - Scores taken (``M + 11 + L``)
     -
   * - ``M+96`` to ``M+99``
     - Placement reads the fields and times, two jets a cycle
     -
   * - ``M+143``
     -
     - Event N+2 writes its first time into event N's slot

.. list-table:: Margins of the time path
   :header-rows: 1

   * - Margin
     - Cycles
   * - Last pass read (``M+35``) to event N+2's slot 0 (``M+53``)
     - 18
   * - Energy and flag stored (``M+26``) to the window stage taking event N+1
       (``M+45``)
     - 19
   * - Last divider issue (``M+50``) to the first change of the shared time
       sum register (``M+62``)
     - 12
   * - Last divider issue (``M+50``) to event N+1's first record in the
       divisor store (``M+64``)
     - 14
   * - Slot taken (``M+43``) to event N+1 naming its slot (``M+72``)
     - 29
   * - Last time write (``M+60``) to the first placement read (``M+96``)
     - 36
   * - Last placement read (``M+99``) to event N+2's first time write into
       the same slot (``M+143``)
     - 44

A write is given in the cycle in which its strobe is set, so the register
holds the new value from the next cycle. The shared time sum register is
written in every cycle and has no strobe, so its row gives the first cycle in
which it holds an event N+1 sum. The pass row counts to slot 0 of event
N+2, whose first block write into that half comes two cycles later, in
``M+55`` (20 cycles).

The elaboration checks of ``event_builder`` fail on a parameter set that
breaks any of these orders. The time store must be written before placement,
so the engine latency is bounded from below at 47 cycles, and the ranking
must read the last time before event N+2 writes, which the budget of 85
cycles keeps. The builder testbench asserts each margin on the running
design (`Verification`_).

Ranking and result
------------------

The window records reach the ranking one a cycle. Each record holds the jet
fields that go out (everything but the score, already zero for an errored
jet) and the order key below the score: the calibrated energy and inverted
seed index of a valid jet, the inverted seed index of an errored jet, zero
for a window without a seed. Each arriving key is compared with the keys
already there, the results are registered, and in the next cycle they fill
the arriving window's column of the pairwise order. The 28 pairwise results
of an event are complete in cycle ``M+27``, long before the scores. The
records of an event wait in one of two pending slots. The jet fields are
kept twice in distributed RAM, so that two can be read in one cycle.

The cycle in which the scores of the oldest pending event are due,
``M + 11 + L``, is marked by a delay line started when the event becomes
pending, so the strobe that enables the score registers comes from a
register. When all four ``score_valid`` are high in that cycle, the scores,
the valid and error flags and the pairwise order are taken into registers,
and the result follows in the seven cycles below. Window ``j`` is ahead of
window ``i`` when its valid flag, error flag and score (zero for a jet that
is not valid) are larger, or they are equal and ``j`` is ahead on the order
key, or everything is equal and ``j < i``. The rank of a window is the
number of windows ahead of it, and the ranks are a permutation.

.. list-table:: Ranking after the scores
   :header-rows: 1

   * - Cycle
     - Step
   * - ``M + 12 + L``
     - The 28 comparisons on flags, score and order, registered
   * - ``M + 13 + L``
     - Ranks counted, the window of each output position 0 to 7 registered
   * - ``M + 14 + L`` to ``M + 17 + L``
     - Positions 0 and 1, 2 and 3, 4 and 5, then 6 and 7 read from the two
       copies of the field RAM at the window of the position and placed
   * - ``M + 18 + L``
     - ``result_write``

The energy-weighted times come apart from the records (`Time divider`_).
The time store holds a time and its flag for each window of both pending
slots, written at the slot that the event took when it became pending, and
kept twice in distributed RAM like the fields. Placement sends the stored
time when the flag is set and zero otherwise, so an errored jet and a window
without a seed go out with a zero time whatever their time sum. The reserved
bits are zero. The status is
``{input_error, 0, bank, 0}``, where ``input_error`` is set when any
``lane_bad`` bit was set in the mask cycle.

Ranks 6 and 7 take a fourth placement cycle, so the result is written seven
cycles after the scores, while the lane side still reads the output crossing
buffer at its fixed launch. With ``L`` at 82 the result is written in
``M+100``. The latest write that the launch takes is ``M+106`` at the card's
``io_latency`` of 5 and ``M+107`` at the port default of 4
(:doc:`lane_side`, "Output crossing buffer"), so 6 cycles remain in the
card. At the engine budget of 85 the write comes in ``M+103`` and 3 cycles
remain.

When the due cycle passes without all four strobes, the event is dropped, no
result is written and ``score_error`` pulses. A strobe in any other cycle is
ignored and also pulses ``score_error``. In simulation both cases stop the
run with an error. An event that a reset ends is neither, because the builder
and the engines enter reset together and its due cycle and its strobes are
removed at once.

Bank select
-----------

The builder follows the bank rules of :doc:`models`. ``swap_request`` is the
bank select, a level that names the bank for new events. It crosses a
two-flop synchronizer that no reset clears. Every event takes the
synchronized select in its slot-0 cycle, and the bank travels with the event
through the tower writes, the columns (``column_bank``), the calibration and
the status of its result. The processing domain keeps no bank of its own.

.. list-table:: In-use flag of bank ``b``
   :header-rows: 1

   * - Condition
     - Flag
   * - ``rst_proc`` high
     - 0
   * - The synchronized select names ``b``
     - 1
   * - An event with bank ``b`` in flight, from slot 0 to its result cycle
     - 1
   * - Otherwise
     - 0

The flags are registers, so an event's flag is seen from two cycles after its
slot 0 to two cycles after its result cycle. After a swap the new bank's flag
rises within four cycles of the select, and the old bank's flag falls two
cycles after the result of the last event that used it, or at once when no
such event is in flight. ``swap_ack`` is the synchronized select and plays no part in the
handshake.

The input tables and the gain table are written in ``clk_eth`` and read in
``clk_proc`` without a synchronizer. That crossing is safe because only a
bank that is neither selected nor in use is ever written, which the control
unit ensures from the flags.


Resets
------

``rst_proc`` is synchronous. It clears the fill, window and ranking stages,
the in-use flags, the column outputs and ``result_write``, so an event that
had started is lost and writes no result. Slots are ignored while it is high,
and an event starts only at a slot 0 after it, so the first event after a
reset is one that was wholly seen. A slot 0 in the first cycle after the
reset starts an event. The reset clears neither the table RAMs nor the
select synchronizer nor the settings handshake, so a select or a setting
that changes during the reset takes effect for the first event after it.

The column 0 flag ``column_start_ahead`` is registered from the window stage
one cycle earlier than ``column_valid``, from ``rst_proc``, ``window_start``,
``window.valid`` and ``window.step`` of cycle ``M+1``. A reset that begins in
``M+2`` therefore leaves the flag asserted while it suppresses column 0 in
``M+3``. The engines restart their phase counts from the flag, and their own
reset covers that cycle (:doc:`engine`). The four flag registers are marked
``keep``, so that each engine gets its own register and route.

The copies of ``rst_proc`` for the builder and the engines also rise for two
cycles on ``phase_restart``, which the lane side asserts when the release
point moves under a running phase counter (:doc:`specification`, "Release
point"). The events in flight then end as in any processing reset, and the two
cycles cover the column 0 flag above.

``rst_eth`` blocks configuration writes. A write in its last cycle is lost,
and a write in the first cycle after it is taken. The table contents are kept.
While ``rst_eth`` is high the settings handshake takes no new word, so the
reset values that the control unit restores are taken when the reset ends.


Settings
--------

``edge_rows`` and ``seed_threshold`` cross from ``clk_eth`` into ``clk_proc``
together, as one 22-bit word, through a request and acknowledge handshake in
``builder_word_sync``. Every event uses the two values that the registers
held together at one ``clk_eth`` edge, never a mix of old and new bits.

.. list-table:: One settings change
   :header-rows: 1

   * - Clock
     - Step
   * - ``clk_eth``
     - The inputs are copied into a register beside the held word.
   * - ``clk_eth``
     - The copy is compared with the held word, into a register.
   * - ``clk_eth``
     - When the compare shows a difference and no request is
       outstanding, the copy is taken into the held word and the request
       toggle flips. No word is taken while ``rst_eth`` is high.
   * - ``clk_proc``
     - The request toggle passes a two-flop synchronizer.
   * - ``clk_proc``
     - In the next mask cycle the held word is copied into the settings
       register and the acknowledge toggle flips. While ``rst_proc`` is high
       or ``phase_locked`` is low this happens at once.
   * - ``clk_eth``
     - The acknowledge toggle passes a two-flop synchronizer. The next change
       can then be taken.

The settings register feeds the seed finder and the fill stage, so a word
applies to the event whose slot 0 follows its mask cycle, to the seed view
and the window view alike. The bank select is taken at slot 0 itself, but
the settings cannot be, because the seed finder masks the edge rows of slot 0
in the cycle it arrives. By the mask cycle the previous event no longer
reads them.

.. list-table:: First event that uses a write
   :header-rows: 1

   * - Write
     - First event with the new value
   * - At least 56 ns before the start of a mask cycle, with no other
       settings write in the microsecond before
     - The event whose slot 0 follows that mask cycle
   * - Any other write
     - That event or the next one

The 56 ns are three ``clk_eth`` cycles, one to copy the inputs beside the held
word, one to compare them with it and one to take them, and three
``clk_proc`` cycles for the request synchronizer, one of them for
metastability (54 ns, rounded up). The copy and the registered compare keep
the load enable of the held word one LUT level from its registers, as the
inputs come from the control unit across the device. A write
that arrives while the previous word waits for its mask cycle is taken only
after that word is acknowledged, which costs at most one event more.
``EDGE_ROWS`` and ``SEED_THRESHOLD`` are separate registers written by
separate bus accesses, also when you write both in one request, so one event
can see the new ``EDGE_ROWS`` with the old ``SEED_THRESHOLD``.

The held word is read in ``clk_proc`` without a synchronizer. This is a
multicycle path inside the crossing, and it is safe because the held word
changes only while the request and the acknowledge agree. The ``clk_eth``
side writes it in the same edge as the request toggle. The ``clk_proc`` side
reads it only after the toggle has passed both flops, at least 20 ns later,
and flips the acknowledge in the edge in which it reads. The ``clk_eth``
side writes the word again only after the acknowledge has passed its own two
flops, at least 16 ns after the read. The routed delay from the held word to
the settings register must therefore stay below 20 ns, and the crossing list
bounds every ``clk_eth`` to ``clk_proc`` path at 8.0 ns. The settings
testbench asserts that the held word never changes while a request is
outstanding.

.. list-table:: Crossings of the event builder
   :header-rows: 1

   * - Launch
     - Capture
     - Bound
     - Kind
     - Signals
   * - ``clk_eth``
     - ``clk_proc``
     - 8.0 ns
     - Two flops
     - Bank select, settings request toggle
   * - ``clk_eth``
     - ``clk_proc``
     - 8.0 ns
     - Handshake, read at least 20 ns after its request
     - Held settings word (22 bits)
   * - ``clk_proc``
     - ``clk_eth``
     - 6.0 ns
     - Two flops
     - Settings acknowledge toggle, bank in-use flags
   * - ``clk_eth``
     - ``clk_proc``
     - Not timed
     - None, guarded by the bank rules
     - Input table and gain table writes


Configuration map
-----------------

Writes go into the bank given by ``cfg_bank``. The builder decodes
``INPUT_TABLE`` at 0x1000 and ``GAIN`` at 0x1800, as listed in
"Configuration writes" of :doc:`interface`. Other addresses of 0x1000 to
0x1FFF are ignored, and so are the unused data bits.

``tools/builder_image.py`` turns a weights file into these writes, one
``address data`` line each in hexadecimal, and into the init images for the
``TABLE_INIT`` and ``GAIN_INIT`` parameters, which fill one bank and leave
the other zero. For the image built into the bitstream, fill bank 0::

    python3 tools/builder_image.py tests/cases/weights_synthetic.djw \
        --writes build/builder/writes.txt --init build/builder/init --init-bank 0

Then set ``TABLE_INIT`` to ``build/builder/init/input_table`` and
``GAIN_INIT`` to ``build/builder/init/gain_table.hex``. A table image has 32
entries per channel, bank 0 codes 0 to 15 first. The gain image has 256
entries addressed by ``{bank, eta_bin, energy_bin}``.


Resources
---------

The time sum, the divider and the eighth rank add 4,855 LUT positions and
3,033 flip-flops to the builder synthesized alone. The eight copies take
4,448 of the positions, 556 each, mostly for gating the energy by the time
code bits and adding the nine products of a column. The divider and the
record delay take 340, and the ranking 63. In the whole design the change
adds 5,510 LUT positions (``flow/unit_utilization.py`` on the netlist of
``make ci-build``, 64,768 to 70,278), against an estimate of about 2,500.
Packed, the design takes 74,600 of the 83,640 LUT sites (89.2 %).

The counts below are the Yosys 0.69 ``synth_ecp5`` counts of the whole
builder, before and after the timing pass, from ``flow/builder_ooc/run.sh``.
The parts are split by the instance that each cell's name starts with. The
split is close rather than exact, and the LUT mapper moves a few hundred
LUT4 between the parts whenever anything in the netlist changes.

.. list-table:: Synthesized counts by part
   :header-rows: 1

   * - Part
     - LUT4 before
     - LUT4 after
     - FF before
     - FF after
   * - Window copies, eight, with the rotation
     - 6,755
     - 6,433
     - 2,698
     - 5,210
   * - ``seed_finder``
     - 1,142
     - 1,424
     - 658
     - 658
   * - ``tower_writer``
     - 813
     - 998
     - 907
     - 1,067
   * - ``jet_calibration`` and the window records
     - 295
     - 220
     - 166
     - 244
   * - ``jet_ranking``
     - 733
     - 554
     - 902
     - 1,031
   * - Rest of ``event_builder``
     - 235
     - 179
     - 303
     - 447
   * - Total
     - 9,973
     - 9,808
     - 5,634
     - 8,657

Both versions use 73 EBRs and one MULT18X18D. CCU2C cells grow from 869 to
957 and the LUT RAMs stay at 184 DPR16X4. nextpnr packs the whole builder
into 13,492 TRELLIS_COMB, against 13,393 before.

The rotation of the nine block outputs into row order takes three 2:1 steps
on 225 bits. Before the pass its cells numbered exactly 5,400, 675 LUT4 per
window, which is the least a rotation in LUTs can cost, and the copies keep
the same rotation. A window synthesized alone maps it at about four LUT4 a
bit, which is where the earlier figure of 800 per window came from. The
rotation cannot move into the block addresses. Any nine consecutive rows
must come from nine different blocks, which fixes the spread of the rows
over the blocks by eta modulo 9, so every row position of a window must
reach eight blocks. Storing rows a second time to shorten that would need at
least 72 writes per block and event, against one write port and 45 cycles.
The cost goes away only if the engine reads its input rows through an
address, with ``rho`` as an offset.

The registers grow by 3,000. The column registers take 1,800 of them, and
the local copies of the shared inputs, the energy stages, the writer's
phase register and the calibration and ranking stages the rest.

The customer's estimates are 5,000 LUTs for the tower buffer, seed finder
and window cutter, 2,000 for calibration, and 3,700 for the ranking with the
output lanes. The buffer, finder and cutter take 8,855 LUT4, 576 CCU2C (with
the finder's threshold comparisons, which carry a name of the top level) and
160 LUT RAMs, well over their estimate, mostly for the rotation. The
calibration uses one block RAM and one multiplier instead of the four and
eight of the plan, and the ranking fits well inside its share.


Timing
------

The whole builder is placed and routed out of context by
``flow/builder_ooc/run.sh`` with ``clk_proc`` at 133 MHz and ``clk_eth`` at
125 MHz, on placer seeds 1 to 3, two at a time on one core each
(``BUILDER_OOC_JOBS`` sets how many run side by side). Run it from the
repository root::

    sh flow/builder_ooc/run.sh

It takes about 15 minutes, writes into ``build/builder/ooc/`` and fails when
a seed misses a clock, shows a hold violation or has a net of more than 30
tiles on its ``clk_proc`` critical path. The eight copies are kept in boxes
beside the EBR sites that the plan gives their engines, and the rest of the
builder is placed freely, so the nets from the shared logic to the copies
cross the die as they will in the card. All three seeds meet both clocks
with no hold violation, and the worst path is in the seed finder.

.. list-table:: Final out-of-context runs
   :header-rows: 1

   * - Seed
     - ``clk_proc``
     - ``clk_eth``
     - Worst ``clk_proc`` path
   * - 1
     - 139.28 MHz
     - 221.14 MHz
     - Seed finder, strip register to candidate register, 7.18 ns
   * - 2
     - 144.05 MHz
     - 251.64 MHz
     - Seed finder, strip register to candidate register, 6.94 ns
   * - 3
     - 142.47 MHz
     - 226.71 MHz
     - Seed finder, ordered pair to list entry, 7.02 ns

The same flow on the builder before the pass reached 99.7 MHz on seed 1,
and 109.1 to 115.9 MHz on seeds 1 to 3 without the copy boxes.
``runs/builder_ooc/README.md`` has every attempt, its worst path and the fix
that followed. The paths between ``clk_eth`` and ``clk_proc`` through the
table RAMs are not timed. Out of context the clock ports have no driver, so
the hold check covers the data paths against the register hold times
without clock skew.

With the gain row queue and the seed finder's input register, seed 1 of the
same flow (``BUILDER_OOC_SEEDS=1``, synthesized as the card is) reaches
135.65 MHz on ``clk_proc`` and 214.27 MHz on ``clk_eth`` with no hold
violation. Its worst path is the seed finder's ordered pair into the list
(2.52 ns of logic, 4.85 ns of routing). At commit 62668c5 the same seed
reached 116.00 MHz, limited by the calibration's window issue into the gain
RAM address (``runs/builder_ooc/README.md``). Seeds 2 and 3 were not run.
The flow's output check (``port_registers.py``) fails on this netlist and on
that of commit c23ea27 alike, because it takes the 1,800 ``column_act`` bits,
which leave the kept window copies from their column registers, for bits not
from a register.

With the time adders, the divider and the eighth rank, ``make builder-ooc``
on seeds 1 to 3 reaches 136.56, 137.29 and 140.53 MHz on ``clk_proc`` and
198.69 MHz or more on ``clk_eth``, with no hold violation, against 135.7,
137.0 and 133.2 MHz in run 022 of release 1.0. The worst paths are the seed
finder's and, on seed 1, a read address of one copy, and the new adders are
on none of them. ``port_registers.py`` passes on this netlist
(``runs/builder_ooc/README.md``).


Verification
------------

The unit testbench is ``tb/builder/tb_event_builder.sv``, run by
``tb/builder/run_builder_tb.py``. The runner writes the events and the
expected outputs with ``tb/builder/builder_events.py``, which takes the seed
list, the windows, the window energy, the time sum, the time, the valid-jet
flag of each window, the calibration and the ranking from the model in
``model/``, then converts three weight sets with
``tools/builder_image.py``, builds the testbench in Verilator and runs it,
and then runs the settings test below on the same sources. Everything goes
into ``build/builder/tb/``, or into the folder that ``BUILDER_TB_BUILD``
names. Run it from the repository root::

    python3 tb/builder/run_builder_tb.py

The runner reads ``ENGINE_LATENCY`` from ``rtl/engine_schedule_pkg.sv`` and
fails when that file is missing. ``--engine-latency N`` runs with a stand-in
package instead and says so. ``--mutate NAME`` plants one of the listed bugs
in a copy of the RTL. The run takes under a minute and ends with the least
margins of the time path (below) and the ``N passed, N failed`` of both
testbenches together.

The stimulus is all events of the project's test cases in ``tests/cases``
(350 events, through the model's lane decoding) followed by 90 events of its
own: random peaks, ties between neighbours, saturated towers, seeds on the
core border, more than eight maxima, none, CRC errors, dropped lanes,
disabled lanes, edge rows (core rows too), quiet events, one time code over
the whole region (every time is 16 times the code) and a saturated window at
time code 15 (the largest sums, time 240), with a changing threshold. Every
time code is random elsewhere. The events come back to back at the full
rate. A stand-in engine returns a score computed from the activations it
received, ``L`` cycles after column 8.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - When
   * - Seed list, eight entries
     - Cycle ``M+1`` of every event wholly seen since reset
   * - All 72 column words, ``column_index`` and ``column_bank`` of the four
       engines
     - Cycles ``M+3`` to ``M+11``
   * - Eight window energies
     - Cycle ``M+13``, the first in which they are final
   * - Eight time sums
     - Cycle ``M+42``, the first in which they are final
   * - Eight calibrated energies, errored windows too, with a record valid
       for the right window
     - One window a cycle, ``M+19`` to ``M+26``
   * - Eight times, errored windows too, with a time store write for the
       right window
     - One window a cycle, ``M+53`` to ``M+60``
   * - Sum, energy and flag that the divider takes for each window, and the
       slot that it takes with window 0, against those of the event
     - Every issue
   * - Slot and flag of each time store write, and the slot that placement
       reads
     - Every write and every placement read
   * - Margins of the time path, below
     - Every event seen whole without a reset
   * - Result: event number, status and all eight jet records
     - Exactly cycle ``M + 18 + L`` of a live event, and no write in any
       other cycle
   * - In-use flags against the select and every event in flight
     - Every cycle
   * - ``column_start_ahead`` of each engine against its column 0 in the next
       cycle
     - Every cycle after a cycle without reset
   * - Every table write goes into a bank that is neither selected nor in use
     - Every write

The margins of `Event timeline`_ are measured on the running design. The
testbench follows each event through the signals of the next table and takes
every margin from the cycles in which it sees them, never from the constants
of the RTL. A fault that moves a step without changing a constant, which the
elaboration checks cannot see, therefore still fails the run. A signal's
cycle is the cycle in which it is asserted, except for the shared time sum
register (``time_copy``), whose cycle is the first in which it holds a new
value, as in the timeline. A margin that a processing reset reaches is not
counted.

.. list-table:: Margins measured by the builder testbench
   :header-rows: 1

   * - Name
     - From
     - To
     - Least allowed
   * - ``pass-slot0``
     - Last ``pass_read`` of each copy for event N
     - ``event_start`` of the next event in the same parity half
     - 18
   * - ``pass-write``
     - Last ``pass_read`` of each copy for event N
     - First ``block_write`` into that half by that event
     - 20
   * - ``store-window``
     - Last ``record_valid`` of event N (divisor store write)
     - ``window_start`` of event N+1
     - 19
   * - ``sum-change``
     - Last ``time_issue`` of event N
     - First change of ``time_copy`` after the ``window_start`` of event N+1
     - 12
   * - ``divisor-write``
     - Last ``time_issue`` of event N
     - First ``record_valid`` of event N+1
     - 14
   * - ``slot-named``
     - First ``time_issue`` of event N
     - ``compared_last`` of event N+1 in the ranking
     - 29
   * - ``time-place``
     - Last ``time_write`` of event N
     - First placement read of event N (ranking ``stage`` 2)
     - ``L - 46``, 36 at ``L`` 82
   * - ``place-reuse``
     - Last placement read of event N
     - First ``time_write`` of the next event in the same slot
     - ``126 - L``, 44 at ``L`` 82

``pass-write`` is ``pass-slot0`` plus the two cycles from a slot to its first
block write. A margin below its figure or below one cycle fails the run, and
so does a margin that was never measured. The testbench prints the least
value of each margin with its figure and number of samples, and the runner
repeats that line above its total::

   time path margins, least/documented (samples): pass-slot0 18/18 (3440), pass-write 20/20 (3440), store-window 19/19 (431), sum-change 12/12 (374), divisor-write 14/14 (431), slot-named 29/29 (430), time-place 36/36 (430), place-reuse 44/44 (426)

``sum-change`` has fewer samples, because ``time_copy`` does not change when
the next event's sums equal the current ones. A change before the issue shows
as a wrong value in the check of what the divider takes, so the margin only
needs to cover the cycles after it.

``flow/builder_ooc/port_registers.py`` checks the synthesized netlist
instead of the simulation: every output bit of ``event_builder`` must come
straight from a register or be a constant. The out-of-context flow runs it
after synthesis, and it fails on the builder before the timing pass, whose
1,800 ``column_act`` bits come from LUTs.

The scenario loads bank 0 from the init files, loads bank 1 with the cases'
weights over the configuration port with one write dropped by ``rst_eth``
and one made in its first cycle after, and selects bank 1 with no event in
flight. It swaps to bank 0 at the first own event, reloads bank 1 with a
third set after bank 1 drained, and swaps back. A processing reset that keeps
the phase lock ends one cycle before a slot 0, and that event must be
written. A second reset drops the phase lock and gets a swap during the
reset, which the events after it must use.

The settings test is ``tb/builder/tb_builder_settings.sv``, run by
``tb/builder/run_settings_tb.py`` (``--rtl FOLDER`` takes the builder sources
from another folder). It runs 534 event periods at the full rate. In every
third period it writes the settings, at each of the 45 phases of the period
in turn and in three sweeps of the ``clk_eth`` alignment. Every fifth write
changes ``EDGE_ROWS`` and then ``SEED_THRESHOLD`` three ``clk_eth`` cycles
apart, as one request to both registers does. Another 40 writes fall on each
``clk_eth`` edge of the last three cycles before a mask cycle, one Ethernet
reset returns the settings to their reset values, and every bit of the
settings inputs arrives with its own delay of 0.5 to 6.5 ns after its
``clk_eth`` edge, so that a ``clk_proc`` edge can fall between the bits of a
write. For every event the test reads what the seed finder and the fill
stage take.

.. list-table:: Checks of the settings test
   :header-rows: 1

   * - Check
     - When
   * - One word from slot 0 to slot 5, the same edge rows in the window view
     - Every event
   * - The word is one that the registers held, never an older one than the
       event before used
     - Every event
   * - The write is used no later than `Settings`_ allows, with 56 ns for the
       first rule and 490 ns for the second
     - Every event
   * - The held word does not change while a request is outstanding or
       ``rst_eth`` is high
     - Every ``clk_eth`` cycle

.. list-table:: Results of the runs, run on the working tree
   :header-rows: 1

   * - Run
     - Result
   * - Default, ``L`` 82 from ``rtl/engine_schedule_pkg.sv``
     - 4802 passed, 0 failed (settings test 533 of them, column 0 flag 434),
       every margin at its figure
   * - ``--engine-latency 84``
     - 4802 passed, 0 failed, ``time-place`` 38, ``place-reuse`` 42
   * - ``--engine-latency 75``
     - 4802 passed, 0 failed, ``time-place`` 29, ``place-reuse`` 51
   * - ``--engine-latency 85``
     - 4802 passed, 0 failed, ``time-place`` 39, ``place-reuse`` 41
   * - ``--engine-latency 47``
     - 4804 passed, 0 failed, ``time-place`` 1, ``place-reuse`` 79
   * - ``--engine-latency 46`` and ``24``
     - Elaboration error, placement before the last time write, as intended
   * - Settings test on the two-flop crossing that the handshake replaced
     - 526 passed, 8 failed: seven events took settings that were never
       written, and the held-word check could not run

.. list-table:: Planted bugs, each run with ``--mutate`` on the working tree
   :header-rows: 1

   * - Name
     - Bug
     - Failures
   * - ``seed-tie``
     - Tie against a higher-index neighbour loses
     - 1,394
   * - ``rotation``
     - First rotation stage shifts by two
     - 7,622
   * - ``edge-mask``
     - Edge rows not masked in the window view
     - 1,421
   * - ``gain-shift``
     - Product shifted by 11
     - 1,883
   * - ``rank-tie``
     - Equal keys order the wrong way
     - 7
   * - ``select-flag``
     - Selected bank not marked in use
     - 680
   * - ``mask-side``
     - Mask takes the lane of the other half of the region
     - 3,550
   * - ``zero-read``
     - An unusable tower is read from its own column, not the zero column
     - 18,979
   * - ``energy-group``
     - One tower energy of each group of three counted twice
     - 6,456
   * - ``touch-pick``
     - Every record takes the bad-lane flag of window 0
     - 176
   * - ``position-shift``
     - Output positions shift by one instead of two per placement cycle
     - 318
   * - ``held-early``
     - The ``clk_eth`` side takes a new word without waiting for the
       acknowledge
     - 9,022, of which 515 in the settings test
   * - ``settings-skip``
     - Settings taken only in every other mask cycle
     - 1,741, of which 148 in the settings test
   * - ``start-late``
     - Column 0 flag one cycle late
     - 3,473
   * - ``time-code``
     - The writer stores depth code bits 7 to 4 in place of the time code
     - 4,986 (time sums, times and results)
   * - ``time-high``
     - Time code bit 3 weighs four times the energy, not eight
     - 4,949
   * - ``time-round``
     - A quarter of the energy added to the numerator instead of a half
     - 578 (times and results)
   * - ``eighth-rank``
     - Three placement cycles, ranks 6 and 7 not placed
     - 720 (results)
   * - ``issue-late``
     - The divider's step counter starts three cycles late, so it issues in
       ``M+46`` to ``M+53`` while every constant still gives ``M+43``
     - 5,119. Margins ``sum-change`` 9, ``divisor-write`` 11, ``slot-named``
       26 and ``time-place`` 33, and the times come three cycles late. Every
       value that the divider takes is right, and the elaboration checks pass
   * - ``issue-next``
     - The same counter starts 20 cycles late
     - 7,397. The divider takes event N+1's sums and energies, and
       ``sum-change`` is -8 and ``divisor-write`` -6
   * - ``pass-long``
     - The time pass reads six columns more
     - 9,289. ``pass-slot0`` 10 and ``pass-write`` 12, because the next
       event's prepare stops the pass, and wrong time sums
   * - ``divide-slot``
     - The divider takes the other pending slot
     - 3,803. Time store writes into the wrong slot, and times in the results
   * - ``time-flag``
     - Placement sends the stored time whatever its flag
     - 46. Results of the events with an errored jet whose window has a time

The two checks of the gain row queue and the seed list (`Calibration`_,
`Seed finder`_) stop the simulation with an error. Each was seen to fail on a
copy of the RTL changed by hand, not through ``--mutate``: with window 0's
row registered a cycle ahead, the calibration stops at the first pick, and
with a second input register in the seed finder, the finder stops when a
list changes after ``M-7``.

Not run: an Icarus four-state run, line coverage, the real engines (a
stand-in returns the scores), and the builder inside the top-level
testbench. After the timing pass ``trigger_top`` was elaborated with the new
builder by Yosys (``read_slang``, ``hierarchy -check``) and linted by
Verilator, with no error. After the settings handshake the whole design was
linted again with no problem, and ``builder_word_sync`` alone maps to 50
flip-flops and 33 LUT4 with ``synth_ecp5``. The resource and timing figures
above are from before the handshake and were not run again.

With the energy-weighted time and the eighth rank, both tables of runs
above were run again, and every planted bug fails. The whole design passes
``make lint``, ``make tb-top`` (62 passed, 0 failed), the top-level cases
``seed_counts``, ``crc_errors`` and ``edge_rows`` at three processing-clock
phases (every compared frame exact, latency 1200 ns) and ``make fourstate``
(3 events compared exactly, no unknown value in 4,883 samples).
``make ci-build`` still maps 97 ``MULT18X18D`` and 147 ``DP16KD``. Line
coverage, the netlist smoke test and the full top-level set were not run.

The tables of runs and planted bugs above were run on the working tree with
the margin checks. ``make tb-builder`` takes about 30 s. Every margin equals its
figure at ``L`` 82, so the design has no cycle beyond the timeline in any of
them, and ``issue-late`` fails on the margins while every value that the
divider takes is right. Each new check was seen to fail once: the margins and
the values taken on the planted bugs above, a margin that was never measured
on a copy of the testbench that ignores ``window_start`` (six margins
reported as never measured), and the runner's check for the margin line on a
copy that does not print it (``no time path margins reported``). The
margins were not measured on the netlist or inside the top-level testbench.


Decisions
---------

These points were open in :doc:`specification` and :doc:`design` and were
decided here.

#. An event starts at a slot 0 that comes while ``rst_proc`` is low and
   ``phase_locked`` is high. Its bank is the synchronized select in that
   cycle. Slots of an event that did not start are not written.
#. The settings cross as one word with a handshake. A word taken in a mask
   cycle applies to the event whose slot 0 follows it.
#. The input tables are applied when a tower is written, and the window view
   mask when it is read, with the synchronous reset of the register after
   the block.
#. The bank select follows the bank rules of :doc:`models`. ``swap_request``
   is a level naming the bank, ``swap_ack`` is its synchronized copy for
   status, and the in-use flags carry the handshake.
#. Window reads start at ``M``, from a strobe counted from slot 8, and each
   copy takes the lane mask in ``M`` itself. The block outputs are
   registered in the fabric and the rotated column in a column register, so
   the columns are at the engines in ``M+3`` to ``M+11`` and leave from a
   register.
#. Scores are taken only in their due cycle from all four engines. A missing
   or misplaced score drops the event and pulses ``score_error``.
#. A result is written for an event that is live in its mask cycle and was
   not cut by a reset. Its cycle is ``M + 18 + L`` for every event.
#. Windows without a seed rank behind errored jets, and among themselves by
   window number. Their records are all zero, so the order cannot be seen.
#. The gain table holds both banks in one block RAM, and one multiplier
   serves all eight windows.
#. The configuration map is the one above. Writes outside it are ignored,
   and writes during ``rst_eth`` are ignored.
#. The RAMs written from ``clk_eth`` are read in ``clk_proc`` without a
   synchronizer, relying on the bank rules.
#. ``rst_proc`` keeps the table contents, the select synchronizer and the
   settings handshake. ``rst_eth`` only stops the handshake from taking a
   new word.


Open points
-----------

* The rotation makes the buffer, finder and cutter nearly twice their LUT
  estimate. If ``cnn_engine`` read its input ring through an address, it
  could take the rows in block order with the rotation ``rho`` as an offset,
  and 5,400 LUT4 of the window copies would go.
* The out-of-context timing holds with each copy in a box beside its
  engine's EBR sites, as ``flow/builder_ooc/floorplan.py`` places it. The
  full build does not constrain the builder yet, and the block output path
  (5.05 ns clock to output, then one register) needs the same closeness
  there.
* The block RAM output register (``REGMODE`` ``OUTREG``) would bring the
  block output to 0.8 ns after the clock at no cost in cycles, in place of
  the fabric register. Yosys does not infer it, and a DP16KD instance would
  need a DP16KD model in ``sim/ecp5`` for the four-state run of
  ``trigger_top``. In the 36-bit mode, the half of the read word that
  appears on ``DOA`` is the low half in the Yosys mapping and the high half
  in the nextpnr mapping of PDPW16KD. The inferred blocks use the Yosys
  mapping, and neither has been checked on a device.
