Network engine
==============

The network engine (``cnn_engine``) scores the two windows of one engine slot
for every event. It receives the window columns from the event builder,
computes the network of the specification on integers, and returns both 16-bit
scores a fixed ``ENGINE_LATENCY`` cycles after the cycle of column 8. Four
engines run side by side on the card and receive the same configuration
writes.

The engine is built around 24 MULT18X18D multipliers in six groups of four.
Each multiplier multiplies one weight by the same activation of both windows
at once, so one group issue is four multiply-accumulates for each window. A
static modulo schedule with a period of 45 cycles decides, for every group and
every cycle, which event, layer, neuron, inputs and weights are used. The
schedule is written by ``tools/gen_schedule.py`` into
``rtl/engine_schedule_pkg.sv``, and the RTL reads all its tables from there.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``rst_proc``
     - in
     - 1
     - ``clk_proc``
     - Synchronous reset of the pipeline, memories keep their contents
   * - ``column_valid``, ``column_index``
     - in
     - 1, 4
     - ``clk_proc``
     - Window column 0 to 8, nine consecutive cycles per event
   * - ``column_start_ahead``
     - in
     - 1
     - ``clk_proc``
     - Asserted in the cycle before column 0, straight from a builder register
   * - ``column_act[2][9][5]``
     - in
     - 5 each
     - ``clk_proc``
     - Activations of window, row and channel
   * - ``column_bank``
     - in
     - 1
     - ``clk_proc``
     - Weight bank of the event
   * - ``score_valid``, ``score[2]``
     - out
     - 1, 16 each
     - ``clk_proc``
     - Scores of windows 0 and 1, ``ENGINE_LATENCY`` cycles after column 8
   * - ``cfg_write``, ``cfg_address``, ``cfg_data``, ``cfg_bank``
     - in
     - 1, 16, 32, 1
     - ``clk_eth``
     - Configuration writes, the engine takes 0x4000 to 0x7FFF

Structure
---------

The engine registers every column as it arrives and shifts it into an input
ring of nine column registers per row and channel (45 positions of two 5-bit
activations). The ring rotates every cycle, so in cycle ``t`` of an event tap
``x`` holds column ``(t - 2 - x) mod 9``. Because 45 is a multiple of nine,
every event finds its columns at the same taps, and a multiplier that reads one
position for three consecutive columns reads one tap. A column stays in the
ring until the next event's copy of it arrives 45 cycles later.

The outputs of the hidden layers (conv1, conv2, dense1 and dense2, 50
activation pairs) are held in hidden registers. Every multiplier has its own
operand multiplexer over the ring taps, the hidden registers and the
activation registers of the six groups that the schedule gives it (at most 17
sources, 14.2 on average, in the committed schedule). The multiplexer works a
cycle before the issue and loads an operand register, and the operand register
loads the multiplier. Select 0 gives a zero operand to an idle lane.

Every group has its own weight memory, read 32 bits (four weights) wide at
address ``{bank, slot}``, where the bank is the one of the event that owns the
group in that slot. Two events on different banks can therefore share a cycle.
Behind the four multipliers, the group splits and adds the products and adds
them to a base. The base is the bias of a starting neuron, the result register
when the neuron's previous operation was in the cycle before, or one of four
accumulator entries where the sum was parked while the group worked on other
neurons. A neuron stays on one group. The entries are inferred as LUT RAM.

The bias comes from one of two bias registers per group, which the schedule
loads from the constants memory. The constants memory is read once a cycle at
a schedule-given slot, and each word carries two 18-bit biases. A field can
load any set of the twelve bias registers in one cycle, so the shared biases of
conv1 and conv2 need one fetch for several groups. The rounding constant
``2^(s-1)`` of the neuron's layer is already added to the bias in the image,
so the shift stage needs no rounding adder. The layer shifts of each event are
read from the constants memory in cycle 3 of the event.

The output neuron's group registers its shifted logits with their saturation
flags. The engine clamps them to -256 to 255 in the next cycle while it forms
the sigmoid address, and reads the sigmoid memory for window 0 and then window
1 on its single read port.

The registers that feed each group (its controls, start bias, shift and
saturation masks) sit in one process marked ``keep`` in the group. Yosys would
otherwise merge the registers of two groups whose schedule columns happen to
be equal, and place the shared register and its decode between the groups.
The masks are made by shifting a constant, because yosys turns a constant
table with its register into a ROM, whose output register loses the mark.

Packed multiply
---------------

A multiplier takes the packed activations ``a0 + a1 * 8192`` on its unsigned
18-bit A port (window 0 in bits 4 to 0, window 1 in bits 17 to 13) and the
sign-extended weight on B, with SIGNEDA low and SIGNEDB high, so one
MULT18X18D does the unsigned-by-signed product. Its input registers are used
and its pipeline and output registers are not.

The product is ``w * a0 + 8192 * w * a1``. Because ``w * a0`` lies in -3968 to
3937, bits 12 to 0 read as a signed number are exactly ``w * a0``. Bits 25 to
13 read as a signed number are ``w * a1`` minus one when ``w * a0`` is
negative, so bit 12 of each product is added back as a carry. Two of the four
carries go into the pair sums and two into the accumulate stage, so no extra
adder is needed.

Pipeline and turnaround
-----------------------

Times are counted from the issue cycle ``E``, the cycle at whose end operands
and weights load the multiplier input registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - ``E-4``
     - Schedule tables read into a register
   * - ``E-3``
     - Event tag found from the event age, weight address registered
   * - ``E-2``
     - Weight word read, operand select read from its table by the group's
       own copy of the phase count
   * - ``E-1``
     - Weight word registered behind the block RAM, operand multiplexer into
       the operand register
   * - ``E``
     - Multiplier input registers loaded
   * - ``E+1``
     - Product, pair sums registered. Group controls, bias and parked entry
       registered in the group, layer shift looked up
   * - ``E+2``
     - Base and pair sums added into the result register, sum parked when the
       schedule says so, saturation masks made from the shift
   * - ``E+3``
     - Shift, round and clamp, activation registered in the group
   * - ``E+4``
     - Activation written into its hidden register
   * - ``E+5``
     - First issue that can read the activation, from the activation register

The layer turnaround is 5 cycles. A read in ``E+5`` takes the activation
register of the group, and a later read takes the hidden register, up to
``E+50`` when the next event overwrites it. For the output neuron the shifted
logit is registered at the end of ``E+3``, the sigmoid reads are presented in
``E+4`` and ``E+5``, and ``score_valid`` is high in ``E+7``, a score tail of 7
cycles.

The schedule
------------

The schedule script expands the network description in
``rtl/engine/network.json`` into 51 neurons and 870 products per window (the
32 products of conv2 with a padded zero input are not issued). A conv1 neuron
is issued as four blocks of four kernel positions, each run over the three
kernel columns on consecutive cycles, so that every position of a block is
read from one ring tap. The later layers take their inputs in order of
readiness, four to an operation. The script places the neurons layer by layer
on the group where each finishes first. It then lets conv1 neurons of one
column triple trade places to gather kernel rows on groups, plans the bias
fetches, checks every rule below, permutes the inputs of each later operation
over its lanes to narrow the operand multiplexers, and writes the package.

The search anneals a priority, a release delay and a preferred group for every
neuron. Eight independent chains of 2,500 steps start from seed 1, and the
best schedule is kept, by score cycle first, then by the finish of dense2,
then by the number of operand sources. A single chain can settle about ten
cycles later than the best, when the output neuron is pushed behind the next
event's conv1, which is why several chains are run.

Rules that the script checks on every schedule:

* one operation per group and slot, modulo 45, across all events in flight;
* no operation before cycle 5 of its event, when its event record is current;
* a neuron stays on its group, a chained operation follows in the next cycle,
  and an operation that continues from an entry comes at least two cycles
  after the one that parked it;
* an entry holds one sum at a time, from ``E+3`` of the parking operation to
  ``E+2`` of the operation that continues;
* a ring column is read between 3 and 47 cycles after its port cycle;
* an activation is read between 5 and 50 cycles after the last operation of
  its neuron;
* every bias fetch falls between the previous start on its bias register and
  two cycles before its own start, no constants word serves two events, and
  no fetch uses slot 3 (the shift word).

To regenerate the package and see the report, run::

   python3 tools/gen_schedule.py

The default search takes about 2 minutes and writes the committed package
again, bit for bit. Its figures are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Issue slots used
     - 245 of 270 (90.7 %)
   * - Multiplier lanes filled in used slots
     - 88.8 %
   * - conv1, conv2, dense1, dense2, output issued in cycles
     - 6-30, 24-36, 40-54, 49-78, 82-83
   * - Operand sources per multiplier
     - at most 17, mean 14.2, 19 of them activation registers
   * - Sums parked per period
     - 10
   * - Bias fetch words used
     - 27 of 45, 41 fields
   * - Score
     - cycle 90 after column 0
   * - ``ENGINE_LATENCY``
     - 82 cycles after column 8, against the budget of 85

The script exits with an error when no legal schedule exists or when the score
is later than 85 cycles after column 8. With ``--turnaround 9`` it reports a
score 125 cycles after column 8 and fails, and with ``--multipliers 16`` or
``--multipliers 20`` it finds no legal schedule and fails. With parameters
other than the engine's it writes no package unless you give ``--output``.

Configuration memory map
------------------------

The engine decodes its own writes in 0x4000 to 0x7FFF, and the bank of every
write is ``cfg_bank``. The addresses of the weight words, the constants, the
shift word and the sigmoid table are listed in "Configuration writes" of
:doc:`interface`. Addresses not listed there are ignored. The placement of
weights and biases in these words follows the schedule, so an image belongs
to one schedule package. The image tool reads the weight map and the bias map
from the package, and "Weight placement" in :doc:`interface` tables them.


Memory images
-------------

``tools/engine_image.py`` reads a weights file in the format of the
specification, checks its magic, length and CRC-32, and writes two kinds of
output:

* ``--writes FILE``: one ``address data`` line (hexadecimal) per configuration
  write that loads one bank, 874 writes in all;
* ``--init FOLDER``: ``$readmemh`` files ``weights_0.hex`` to ``weights_5.hex``,
  ``constants.hex`` (36-bit words) and ``sigmoid.hex`` that boot bank 0 with
  the weights and leave bank 1 zero.

The tool adds the rounding constant of each bias's layer, taken from the
shifts of the weights file, to the bias. The sum lies in -32768 to 49151 and
fits the 18-bit field. The init files are generated, not committed. To write
them for the synthetic weights into ``build/engine/image/``, run::

   make -C tb/engine image

and pass the folder (with its trailing slash) to the engine's ``IMAGE``
parameter.

Reset and event tracking
------------------------

The engine counts the event phase modulo 45 and restarts the count in the
cycle of every column 0. Every period gets a two-bit event tag in its cycle 1,
and every operation carries the tag of its event from ``E-3`` on, so the event records
(valid, bank and shifts) never move. An event is valid when its nine columns
arrive in order after the last reset. ``rst_proc`` clears the phase, the valid
flags and the pipeline's active bits, so events in flight and an event whose
columns were partly seen give no score, while the memories keep their
contents. A column 0 that arrives off the running phase drops every event in
flight, because their schedule no longer lines up.

The restart does not decode ``column_valid`` and ``column_index``. The
builder sits in the middle of the die and each engine fills a quadrant, so
that compare and its fanout to every count would be the slowest
``clk_proc`` path of the card. Instead the builder asserts ``column_start_ahead`` one cycle before column 0,
and the engine registers it into seven plain copies with nothing on their D
input: ``column_start`` for the main counts (``slot``, ``slot_next``,
``slot_table``, ``synced`` and ``flush``) and ``group_start[g]`` for the
``slot_select`` count of each group. The long route from the builder is then
a register-to-register hop, and every count restarts from a copy placed near
it. The copies are marked ``keep``, and you can find all seven in the
synthesized netlist.

A copy equals ``column_valid && column_index == 0`` in every cycle in which
``rst_proc`` is low. The builder takes the flag from its window stage two
cycles before column 0, so it cannot see a reset in the cycle in between,
which would suppress that column 0. The reset branch of the counts covers
that cycle, under two assumptions:

* the ``rst_proc`` copies of the builder and of the engine change in the same
  cycle;
* a processing reset lasts at least two cycles.

The reset copies of ``trigger_top`` leave reset together on one edge and hold
``rst_proc`` for at least two cycles. Outside synthesis the engine compares
every copy with ``column_valid && column_index == 0`` in every cycle without
reset and reports a difference with ``$error``, which stops a Verilator run.

Verification
------------

The unit test drives 300 events back to back at the full rate, with the bank
changing at random between events, bank 1 loaded through the configuration
port and bank 0 booted from the init files. The windows are random, sparse,
all zero, all 31, and windows that drive only the inputs with positive (or
negative) conv1 weights, so accumulators saturate at both ends. One period
without columns and a reset in column 4 of one event are included. Every
score of both windows is compared with the model's ``score_pair``, and its
cycle is checked against ``ENGINE_LATENCY``. Run it with::

   make -C tb/engine test

It ends with ``298 passed, 0 failed`` (the reset event and the event in flight
at the reset are not scored). The testbench asserts ``column_start_ahead`` one
cycle before column 0, as the builder does. With the flag one cycle early or
one cycle late, the copy check stops the run at the first event. A copy of
the RTL whose logit saturation mask starts one bit too high fails 7 of the
298 events. A schedule in which a parked entry was released one cycle before
its accumulate stage read it failed all 298, and the schedule check now
rejects it.

Out-of-context timing
---------------------

You can synthesize the engine alone and place and route it in its strip with::

   make -C flow/engine_ooc -j3

The flow checks that synthesis gives exactly 24 MULT18X18D and 8 DP16KD,
places every cell in the box x 1 to 57, y 22 to 46 (DSP row 34 between EBR
rows 22 and 46) with group ``g`` on the DSP block at x = 4 + 9g and its weight
memory on the EBR site at x = 6 + 9g of row 46, runs seeds 1, 2 and 3 side by
side (one core each) and fails unless seed 1 and one other seed meet both
clocks (133 MHz for ``clk_proc``, 125 MHz for ``clk_eth``) with no hold
violation. The run record is ``runs/engine_ooc/README.md``.

.. list-table:: Last run
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk_proc``, seeds 1, 2, 3
     - 150.44, 152.74, 151.01 MHz
   * - ``clk_eth``, seeds 1, 2, 3
     - 241.20, 246.61, 265.25 MHz
   * - Hold violations
     - none on any seed
   * - LUT4 positions (nextpnr)
     - 8,067
   * - Flip-flops
     - 7,861

Known issues
------------

.. list-table::
   :header-rows: 1

   * - Issue
     - Reason
   * - 8,067 LUT4 positions against a share of 6,500
     - The operand multiplexers (14.2 sources per multiplier on average) are
       the largest part. ``synth_ecp5 -nowidelut`` gives 6,501 LUT4 instead of
       7,097 for the same netlist, which is a setting of the full flow.
   * - 133 MHz shown out of context only
     - Inside the whole design the engines are timed at the card's 100 MHz
       (``clk_proc``) by the place-and-route runs in ``runs/``, not at the
       strip's own target.
