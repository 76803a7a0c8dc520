# Displaced-jet trigger card

Production image of a Level-1 hadron-calorimeter trigger card on an LFE5U-85F,
speed grade 7, CABGA554. The card receives one time-multiplexed event every
450 ns on 32 LVDS lanes at 480 Mb/s, finds up to eight seed towers, scores a
9x9 five-channel window around each seed with a quantized convolutional
network in four engines, calibrates and ranks the windows, and sends all
eight jets, each with its energy-weighted time, on four LVDS lanes, exactly
120 processing cycles (1200 ns) after the event's last input word. The
card is controlled and read out over Gigabit Ethernet, keeps 85
event periods per lane in spy memories that it can play back, captures one
event in 32 into a HyperRAM, and updates its own configuration flash.

The documents are in `doc/` (start with `doc/specification.rst`), the RTL in
`rtl/`, the bit-exact model in `model/`, the testbenches in `tb/`, the
generated test cases in `tests/cases/`, the flow in `flow/` and the run
records in `runs/`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the documents check, lint and its self-test, the model's unit tests
and every case in `tests/cases/` against the model, the frozen pin check and
its self-test, the protocol tests, the unit testbenches of the Ethernet unit,
the event builder, the engine, the lane side, the spy, the capture unit and
the flash updater, the HyperRAM and flash models' self-tests, the flow
checks, the control-unit and top-level smoke tests, the top-level testbench
on short runs and its self-test, the planted-fault check, and synthesis and
packing of the whole design. The targets run side by side, eight at a time
(`TEST_JOBS`), with each target's output kept together, and synthesis
starts first because it takes longest. The tools come with the machine image: Yosys
0.69, nextpnr-ecp5 0.11.1, ecppack, ecpmulti, Verilator 5.046, Icarus 13 and
the Trellis database. `.ci/run` installs the Debian packages that the
tests use when they are missing (`make`, `git`, `g++`, `python3`, `perl`),
through `tools/install_packages.sh`. `make full` and `make model` install
the full set first, which adds `gcc`, `coreutils` and `rumur` (the Murphi
models run with rumur, outside CI), so a clean machine needs no step by
hand beyond the FPGA tools.

| Target | What it does | Time |
|---|---|---|
| `make test` | CI suite, listed above | 18 min |
| `make model` | Murphi models of the control protocol and the bank swap | 161 s |
| `make tb-top-full` | top-level testbench on every case, processing-clock phase, reset, clock-loss, host and unit run | 14 min on 4 cores |
| `make coverage-full` | line coverage of the RTL under the top-level testbench | 15 min |
| `make fourstate` | four-state (Icarus) run of the top level | 5 min |
| `make netlist-smoke` | smoke case on the synthesized netlist, Yosys's 36-bit block RAM word order | 128 min |
| `make netlist-smoke-exchanged` | the same with the other word order (`EBR_WORD_ORDER=exchanged`, `doc/memories.rst`) | 128 min |
| `make tb-top-release` | 10,240 events with every unit busy, and 85 spy events frozen, read back on all 32 lanes and played | 20 min |
| `make capture-depth` | capture unit alone filled to 9,709 records and read back, bus occupancy and chip-select time | 8 min |
| `make tb-top-capture-depth` | 1,000 records captured at the top level and read back over RGMII | 48 min |
| `make engine-ooc`, `make lane-ooc`, `make builder-ooc` | units alone, out of context | 20 min each |
| `make full` | every full-size result above from the committed files, with place and route of seeds 5 (the committed seed), 1, 3 and 4 and the multiboot image, five targets at a time | 2.5 h (9,139 s in run 022) |

`build/` holds every product and is never committed. `make full-pnr` is
skipped only when the content of its inputs is unchanged (`tools/stage.py`).

## Status

Release 1.0 is commit 957a146. Main now carries the customer's later change,
all eight jets with their energy-weighted time on the same pins, clocks and
latency, and the behaviour and test fixes found after release 1.0. Release
1.1 is not made yet: the change has been simulated, synthesized and placed
and routed once (runs 023 and 024), but the release runs from a clean
checkout have not run on it (known issue 15).

### Main after release 1.0

Figures in this table come from the commit named in each row.

| Target | State | Evidence |
|---|---|---|
| Eight jets with their energy-weighted time against the model | Every output bit of every compared event matches: `make tb-top-full` 266 of 267 runs passed at 75cb223, and the one failure (`spy_window`, which asked the new `SPY_REFUSAL` address as an unknown one) passed after its fix in the next commit. The new cases `jet_time` and `jet_ranks` carry hand-worked times that `make cases-check` compares with the model | `make tb-top-full`, `make cases-check`, `doc/model.rst` |
| Latency of 120 processing cycles | Met on every compared event of every run at 75cb223; the ranking takes one cycle more and 6 cycles of the budget stay spare (`doc/specification.rst`, "Latency budget") | `make tb-top-full` |
| Multipliers and block RAMs unchanged | 97 MULT18X18D and 147 DP16KD; synthesis now stops on any other count | `flow/check_hard_blocks.py` in `make ci-build` and `make full` |
| Line coverage, 90 % in every unit | 96.8 % (4,448 of 4,593 lines) at 75cb223, every unit 94.0 % or more; not a release figure, because `spy_window` failed in that run | `make coverage-full` |
| Four-state run | Pass at 75cb223: no unknown value in 4,883 samples | `make fourstate` |
| CI suite | `make test` passed at 75cb223 except `tb-builder`, whose arrays held 400 events while the new cases made 426; fixed in that commit and passed alone | `make test` |
| Event builder alone at 133 MHz | Met: 136.6, 137.3 and 140.5 MHz on seeds 1 to 3 with the window copies' time adders (`runs/builder_ooc/`) | `make builder-ooc` |
| Lane side alone at 160 MHz | Met: 178.0, 170.6 and 160.4 MHz on seeds 1 to 3 (`runs/lane_ooc/`); seed 3 by 0.4 MHz | `make lane-ooc` |
| Whole design closed at 120, 100 and 125 MHz on the committed seed and one of three others | Not met. Run 023 (fd300b7): seeds 3 and 4 meet every clock (least margins 7.7 % and 1.9 %), seed 1 misses `clk_eth` at 118.0 MHz, the committed seed 5 did not finish routing within 3 h. Run 024 (c55a67a): seed 1 meets every clock with 0.9 % on `clk_lane`, seed 5 misses `clk_eth` at 105.3 MHz, seed 3 misses `clk_lane` at 107.9 MHz, seed 4 did not finish routing within 3 h. The named paths of seed 1 in run 023 and seed 5 in run 024 are fixed since and not placed (known issue 1) | `runs/full_023/`, `runs/full_024/` |

Resources of the changed netlist at c55a67a (`flow/unit_utilization.py`,
LUT positions as below) against release 1.0:

| Unit | Release 1.0 | c55a67a | Estimate |
|---|---|---|---|
| LVDS receive lanes | 10,691 | 10,754 | 7,000 |
| Tower buffer, seed finder, window cutter | 11,090 | 15,906 | 5,000 |
| Network engines | 29,783 | 29,816 | 26,000 |
| Window energy calibration | 281 | 619 | 2,000 |
| Ranking and output lanes | 1,526 | 1,544 | 3,700 |
| Spy, playback and HyperRAM capture | 5,220 | 5,321 | 3,500 |
| Gigabit Ethernet control and readout, flash | 5,832 | 5,909 | 4,000 |
| Clocking, event sync, monitoring | 345 | 349 | 1,500 |
| Total | 64,768 | 70,218 | 52,700 |

The time costs 5,450 LUT positions against about 2,500 in the plan: 4,816
in the tower buffer and window copies, most of them the nine E x T products
of a column that each copy forms from shifted adds and their adder tree,
and 338 in the calibration, where the divider sits. nextpnr packs the
netlist into 89 % of the logic cells (74,548 of 83,640), against 77 % in
release 1.0.

### Release 1.0

This section gives release 1.0. Every figure comes from commit 957a146
unless another is named: `make full` on a
clean clone with an empty `build/` (run 022, `runs/full_022/`), and `make
test` on a second clean clone (754 s, passed). `make full` took 9,139 s
and failed on one target only, `make lane-ooc`; every other target passed.

| Target | State | Evidence |
|---|---|---|
| Frozen pin and bank plan, with its check in CI | Met | `doc/pin_plan.rst`, `make pins-check`, `make pins-selftest` |
| Hand-off documents | Written: pin and bank plan, clock and reset plan, floorplan, interface, interface budgets and the bring-up steps, listed on one page | `doc/handoff.rst` |
| Specification, interface, review tables | Written; `doc/interface.rst` gives every register of every window, checked against the RTL's address decode, and the requests that meet in every unit | `doc/`, `doc/design_review.rst`, `make docs-check` |
| Murphi models of the control protocol and the bank swap | Pass at the release commit, each counterexample is a test | `make model`, `doc/models.rst` |
| Bit-exact model and generated cases | 14 cases reproduce | `make cases-check` |
| Full-width main path against the model | Every output bit of every compared event matches: `make tb-top-full` 251 passed, 0 failed | `make tb-top-full`, `doc/testbench.rst` |
| Latency of 120 processing cycles (1200 ns), identical every event | Met in simulation on every compared event of every run, across processing-clock phases, every domain's reset, clock loss, bank swaps, playback, a late lane and the full-length runs | `make tb-top-full`, `make tb-top-release` |
| Full-length run at 450 ns with every unit busy | Met: `release_busy` runs 10,240 events with the spy recording, capture armed (278 records, none lost, four read back), 222 requests over RGMII and a bank swap (bank 1 from event 5144). 10,234 events compared exactly, none relaxed, none lost, 1200 ns on all 40,936 frames, 26.4 us of simulated time per second | `make tb-top-release`, `doc/testbench.rst` "Release runs" |
| Spy: 85 events frozen, read out and played | Met: 85 events frozen, all 32 lanes read back over RGMII as sent, the host tool's `ring_events` decodes the same 85 events on every lane, and passes 1 and 2 play all 85 exactly at 1200 ns | `make tb-top-release` |
| HyperRAM capture to its full depth | Met on the capture unit alone: 9,709 records, then the stop, disarm and full flag, every record read back, bus occupancy 31.25 % (60.0 MB/s against 140 MB/s usable), longest chip select 2.28 us on a write and 2.33 us on a read against 4 us. At the top level 1,001 records captured and 1,000 read back over RGMII. The top level to the full depth would take about 7.5 h (known issue 18) | `make capture-depth`, `make tb-top-capture-depth`, `doc/capture.rst` |
| Weight load over the RGMII pins and a swap during a run | Met: every event scored with one bank, the change on an event boundary | runs `bank_load`, `bank_swap`, `release_busy` |
| Every clock domain's reset alone with a first-cycle access, and the recovery bounds | Met for lane, processing, Ethernet, RGMII receive reset and stop, capture and flash; bounds 1320 ns, 3159 ns, 7149 ns and 7317 ns (`doc/clocks.rst` "Recovery") | `make tb-top-full` |
| Four-state run of the top level | Met: no unknown value in 4,815 samples from 4,127 ns, 3 events compared exactly | `make fourstate`, `doc/coverage.rst` |
| Line coverage of the RTL under the top-level testbench, 90 % in every unit | Met: 97.0 % (4,302 of 4,435 lines), every unit 94.2 % or more, the 43 uncovered blocks listed with their reasons | `make coverage-full`, `doc/coverage.rst` |
| Netlist smoke test | Met in both 36-bit block RAM word orders: 9 events, 3 compared, none mismatched, latency 1200 ns | `make netlist-smoke`, `make netlist-smoke-exchanged` |
| Whole design closed at 120, 100 and 125 MHz, hold too, on the committed seed and one of three others, all four reported | Met: the committed seed 5 reaches 123.7, 121.5 and 135.4 MHz on `clk_lane`, `clk_proc` and `clk_eth`, seeds 1 and 4 also meet every clock, all three with no hold violation, and seed 3 misses `clk_eth` at 121.9 MHz. The 5 % margin aimed at on the committed seed is not met: 3.1 % on `clk_lane` (known issue 1) | `runs/full_022/` |
| Every clock crossing synchronized and bounded in the routed delays | Met on seeds 5, 1 and 4: every timed crossing within its bound; the asynchronous ones are covered by the interface budgets | `flow/check_timing.py`, `doc/clocks.rst` |
| Multiboot flash image | Assembled from the seed 5 bitstream, each slot's boot address checked, fallback `clk_eth` 151.9 MHz; the fallback is not the golden image of `ecpmulti` (known issue 8) | `make multiboot`, `doc/flash.rst` |
| Interface budgets | 20 of 20 margins positive on stated figures, every one of them assumed: RGMII receive 0.50/0.50 ns, transmit 0.10/0.10 ns, HyperRAM read 0.03 ns each side at the worst tCKD after training | `doc/io_budgets.rst`, `make io-budgets` |
| Units alone out of context, a third above their clocks | Engine 157.1, 149.9 and 159.2 MHz against 133; event builder 135.7, 137.0 and 133.2 MHz against 133; seed finder 138.2, 142.1 and 140.6 MHz against 133. Lane side 157.1, 147.5 and 163.0 MHz against 160, not met (known issue 15) | `runs/full_022/` |
| Planted faults caught by CI | 8 of 8 active rows caught (M001 to M005, M009 to M011); M006 equivalent, M007 and M008 did not build | `make mutants`, `tests/mutations/table.csv` |
| CI within 20 minutes | Met: `make test` took 754 s on a clean clone of the release commit with six targets at a time, while `make full` ran beside it | `.ci/run` |

Resources of the release netlist (`flow/unit_utilization.py`, LUT positions
count a carry cell twice and a distributed RAM four times) against the
customer's estimates:

| Unit | LUT positions | Estimate | Flip-flops | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| LVDS receive lanes | 10,691 | 7,000 | 7,654 | 0 | 0 | 0 | 0 |
| Tower buffer, seed finder, window cutter | 11,090 | 5,000 | 7,734 | 72 | 36 | 0 | 0 |
| Network engines | 29,783 | 26,000 | 31,624 | 32 | 24 | 96 | 88 |
| Window energy calibration | 281 | 2,000 | 276 | 1 | 4 | 1 | 8 |
| Ranking and output lanes | 1,526 | 3,700 | 2,496 | 0 | 0 | 0 | 0 |
| Spy, playback and HyperRAM capture | 5,220 | 3,500 | 5,629 | 35 | 40 | 0 | 0 |
| Gigabit Ethernet control and readout, flash | 5,832 | 4,000 | 5,251 | 7 | 8 | 0 | 0 |
| Clocking, event sync, monitoring | 345 | 1,500 | 197 | 0 | 4 | 0 | 0 |
| Total | 64,768 | 52,700 | 60,861 | 147 | 116 | 97 | 96 |

The netlist holds 55,340 LUT4, 3,472 CCU2C, 621 distributed RAMs, 60,861
flip-flops, 147 DP16KD, 97 MULT18X18D, 41 DELAYF and 5 DELAYG. The event
timer and the output framing are counted with the lanes and the ranking, so
the clocking row holds only the clock and reset logic. The engine
multipliers and the tower-buffer EBRs are above the estimates for the
reasons in "Resources against the customer's estimates" of
`doc/specification.rst`.

## Known issues

Each item is open, with its reason. Nothing in this list is called done
elsewhere.

1. **The changed design does not yet close on the committed seed and a
   second one.** Release 1.0 closed on seeds 5, 1 and 4 (run 022), the
   committed seed with 3.1 % on `clk_lane`. With the energy-weighted time
   the netlist fills 89 % of the logic cells, and in run 024 (c55a67a) only
   seed 1 meets every clock, with 0.9 % on `clk_lane`; seed 5 misses
   `clk_eth` at 105.3 MHz and seed 3 `clk_lane` at 107.9 MHz. In run 023
   (fd300b7) seeds 3 and 4 met and the committed seed did not finish
   routing in 3 h. Fixed since and not placed: the flash reload state
   (run 023 seed 1) and the Ethernet reset copy shared by the control unit
   and the window select (run 024 seed 5). Open: the spy's lane reset copy
   is placed beside its inputs, so `rst_lane_spy` still crosses the die
   (4.02 ns); the right delay controller's lane index logic crosses half
   the die twice; the spy capture's start logic is at 7.7 to 8.0 ns on
   three seeds. The 5 % aim is not met on any seed of the changed design,
   and the committed seed may have to change.
2. **The design is larger than the customer's estimate**: 70,218 LUT
   positions against 52,700 at c55a67a (64,768 in release 1.0), with the
   window copies (15,906 against 5,000), the engines (29,816 against
   26,000), the lane side (10,754 against 7,000), the spy and capture (5,321
   against 3,500) and the Ethernet, control and flash logic (5,909 against
   4,000) above their estimates. The energy-weighted time alone costs 5,450
   positions against about 2,500 in the plan, because each copy forms nine
   E x T products a cycle from shifted adds. Keeping the engines, receivers,
   spy lanes and window copies apart in synthesis and the register copies of
   the timing fixes cost area; no function was cut. nextpnr packs 89 % of
   the logic cells, which makes routing slower and closure harder (known
   issue 1).
3. **Playback assumes intact markers.** Where a frame's last bit is not
   bit 0 of its lane word, the first bits of the oldest frame are taken from
   the next frame's marker, so a damaged marker there is stored at the head
   of the oldest frame. A lane reset in the stop slot lets the lanes that
   had stopped record again, and their words in between keep data 85 events
   older until they are overwritten. `MEMORY_FULL` is clear until then
   (`stop_reset` in the spy testbench).
4. **`MEMORY_FULL` is conservative at a freeze.** No group that ends in the
   stop slot or in the two words before it is counted, because the lanes
   stop there one by one, so the flag can stay clear at a freeze although
   every lane already holds 85 frames of the present recording. It is never
   set while a stored word is older than the last restart of the count.
5. **Every interface margin rests on assumed figures** (`doc/io_budgets.rst`,
   "What must be confirmed"). The RGMII receive pins pass a `DELAYG` of 39
   taps, the setting nextpnr writes for `SCLK_CENTERED`. The transmit
   margins are 0.10 ns. The HyperRAM read delay is trained at start-up, and
   the worst trained margin over tCKD 1 to 7 ns is 0.03 ns each side at
   tCKD 6.37 ns, so a tap 2 % short of 25 ps or a clock-to-pad 0.5 ns
   shorter than assumed leaves no good tap at some tCKD, and capture is
   then refused (`CAPTURE_STATUS` bit 7). Skew between DQ and RWDS is not
   modelled, and the `DELAYF` behaviour the training relies on is taken
   from the cell model, not the device documentation.
6. **The gearing latency of IDDRX2F and ODDRX2F is assumed** (two lane
   words each). `IO_LATENCY` (reset 5) lets the first card set the latency
   at the pins without a rebuild (`doc/clocks.rst`, `doc/handoff.rst`).
7. **The word order of the 36-bit block RAMs is not settled.** 102 memories
   depend on it. `EBR_WORD_ORDER=exchanged` builds the other order, and the
   netlist smoke test passes with each order on its own model, so the
   bring-up decision is a switch that has run. A third case, `INITVAL`
   following the write pins rather than the read pins, is not built, and
   the exchanged netlist has not been placed.
8. **The fallback is not a golden image of the configuration engine.**
   `ecpmulti` always places the golden image second, points the image at 0
   to it and refuses an address of 0, so a layout with the fallback at 0
   and the primary in 0x200000 to 0x4FFFFF cannot be made with it
   (`doc/flash.rst`). `flow/multiboot.sh` checks the boot address of each
   slot instead, and the fallback after a failed primary load is a
   hardware step. The sysCONFIG usage guide's text on it has not been read
   here.
9. **The divider release relies on device behaviour not confirmed.** A
   failed divider check releases the failed side's edge clock one edge
   clock cycle later, which flips that side's phase only if `CLKDIVF` keeps
   its count while `ECLKSYNCB` stops its edge clock. The bound of two
   attempts rests on that, and the PLL lock time in the recovery bounds is
   the simulation model's.
10. **Routing takes 2.2 to 2.7 hours per seed** at 89 % of the logic cells
    (runs 023 and 024, 6,548 to 8,990 s of `router1`, four seeds side by
    side and a second run beside them), against 95 to 120 minutes in
    release 1.0, and the committed seed of run 023 did not finish within
    the 10,800 s bound of `flow/pnr.sh`. `make full` will take over three
    hours. `router2` diverged on this design in run 013.
11. **Hold is checked only where nextpnr times it.** Every routed seed
    reports no hold violation, but nextpnr does not time the edge clocks,
    the gearing or the pins.
12. **CI does not place and route**, because one seed takes over an hour.
    It synthesizes the whole design and packs it for the device.
13. **Some recovery windows are looser than the runs need.** The
    `clock_loss`, `clock_loss_shifted` and `flash_reset` runs take the lane
    release at its bound, up to 88 lines later than where it fell, and still
    pass with a window one event shorter. Each false marker in a lane's hunt
    adds one event to the lane recovery; the bounds in `doc/clocks.rst` are
    for clean frames.
14. **The receive clock stop is detected after 64 `clk_eth` cycles**, so a
    stop shorter than 0.5 us is not seen, and a frame that ended fewer than
    four idle cycles before a stop is dropped with the cut one. The
    top-level run `link_speed` drives `eth_rxc` at 25 MHz, but 2.5 MHz runs
    only in the unit testbench. The host model ignores `eth_reset_n` and has
    no MDIO, so the start-up writes that limit the PHY to 1000BASE-T run
    only in the unit testbench. Their wait of 100 ms after the PHY reset is
    an assumed figure (`doc/ethernet.rst`, "PHY start-up").
15. **Release 1.1 is not made.** The release runs have not run on the
    changed design: `make full` from a clean clone (with `make
    tb-top-release`, its 85-event spy pass, `make capture-depth`, `make
    tb-top-capture-depth`, both netlist smoke tests, `make multiboot`,
    `make io-budgets` and `make model`), and `make test` on a second clean
    clone. The figures of "Main after release 1.0" come from the commits
    named there, not from one release commit. The lane side alone meets
    160 MHz on seed 3 by 0.4 MHz, so a later change can miss it again.
16. **`release_spy` has not run on the spy changes.** The lane reset copy,
    `SPY_REFUSAL`, the freeze delay limit of 82, the restart of the group
    count and the numbering request in word 3 of the slot (one word earlier
    than in release 1.0, where a lane at offset 53 lost its first frame after
    every jump) pass the spy and lane-side testbenches and every top-level
    spy run at 75cb223, and are in the netlist of run 024. The full-length
    spy pass of the release runs has not been repeated.
17. **A flash program takes `FLASH_LENGTH` after its write-enable step.**
    The reload across an Ethernet reset and the counters in each domain
    state are fixed (`counter_states`, `flash_reload_reset`); the reload run
    takes the production wait of 8.4 ms and runs at one processing-clock
    phase only.
18. **The release runs have limits.** `release_busy` runs at one
    processing-clock phase with nominal Ethernet clocks and no reset, and
    reads back 4 of its 278 capture records. A top-level capture to the
    full depth would take about 7.5 hours (61.3 us per record over RGMII),
    so the full depth was run on the capture unit alone, and the top-level
    run of 1,001 records compares the output frames of its first 600 events
    only, because the model would take hours over 32,768 events.
