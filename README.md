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
| `make test` | CI suite, listed above | 6 min (337 s in run 025) |
| `make model` | Murphi models of the control protocol and the bank swap | 161 s |
| `make tb-top-full` | top-level testbench on every case, processing-clock phase, reset, clock-loss, host and unit run | 14 min on 4 cores |
| `make coverage-full` | line coverage of the RTL under the top-level testbench | 15 min |
| `make fourstate` | four-state (Icarus) run of the top level | 5 min |
| `make netlist-smoke` | smoke case on the synthesized netlist, Yosys's 36-bit block RAM word order | 90 min |
| `make netlist-smoke-exchanged` | the same with the other word order (`EBR_WORD_ORDER=exchanged`, `doc/memories.rst`) | 80 min |
| `make tb-top-release` | 49,280 events with every unit busy and all 278 capture records read back over RGMII, and 85 spy events frozen, read back on all 32 lanes and played | 26 min |
| `make capture-depth` | capture unit alone filled to 9,709 records and read back, bus occupancy and chip-select time | 8 min |
| `make tb-top-capture-depth` | 1,000 records captured at the top level and read back over RGMII | 25 min |
| `make engine-ooc`, `make lane-ooc`, `make builder-ooc` | units alone, out of context | 20 min each |
| `make full` | every full-size result above from the committed files, with place and route of seeds 5 (the committed seed), 1, 3 and 4 and the multiboot image, five targets at a time | 3.1 h (11,135 s in run 025) |

`build/` holds every product and is never committed. `make full-pnr` is
skipped only when the content of its inputs is unchanged (`tools/stage.py`).

## Status

Release 1.1 is commit d7cd36a. It carries the customer's later change, all
eight jets with their energy-weighted time on the pins, clocks and latency
of release 1.0, and the behaviour and test fixes found after release 1.0.
Every figure in the next table comes from that commit: `make full` on a
clean clone with an empty `build/` (run 025, `runs/full_025/`), and `make
test` on a second clean clone beside it (337 s, passed). Release 1.0 is
commit 957a146 (run 022, `runs/full_022/`). Main after release 1.1 carries
timing fixes that are not in the release (below).

### Release 1.1

| Target | State | Evidence |
|---|---|---|
| Frozen pin and bank plan, clocks unchanged | Met: `git diff 957a146 d7cd36a -- constraints/ flow/crossings.tsv rtl/top/card_clocks.sv` is empty, and every seed's pins check against the frozen plan | `doc/pin_plan.rst`, `make pins-check`, `runs/full_025/` |
| Hand-off documents | Written for eight jets with their time: pin and bank plan, clock and reset plan, floorplan, interface, interface budgets and the bring-up steps, listed on one page | `doc/handoff.rst` |
| Specification, interface, review tables | Written; `doc/interface.rst` gives every register of every window, checked against the RTL's address decode, and the design review table holds the change's three findings (C1 to C3) | `doc/`, `doc/design_review.rst`, `make docs-check` |
| Eight jets with their energy-weighted time against the model | Every output bit of every compared event matches: `make tb-top-full` 267 passed, 0 failed. The cases `jet_time` and `jet_ranks` (in CI) carry hand-worked times that `make cases-check` compares with the model (16 cases reproduce) | `make tb-top-full`, `make cases-check`, `doc/model.rst` |
| Latency of 120 processing cycles (1200 ns), identical every event | Met on every compared event of every run; the ranking takes one cycle more than in release 1.0 and 6 cycles of the budget stay spare (`doc/specification.rst`, "Latency budget") | `make tb-top-full`, `make tb-top-release` |
| Full-length run at 450 ns with every unit busy | Met: `release_busy` runs 10,240 events with the spy recording, capture armed (278 records, none lost, four read back), 222 requests over RGMII and a bank swap (bank 1 from event 5144). 10,234 events compared exactly, none relaxed, 1200 ns on all 40,936 compared frames | `make tb-top-release`, `doc/testbench.rst` "Release runs, commit d7cd36a" |
| Spy: 85 events frozen, read out and played | Met: all 32 lanes hold the 85 events up to event 0x03D as sent, `ring_events` decodes the same 85 events on every lane, and passes 1 and 2 play all 85 exactly at 1200 ns | `make tb-top-release` |
| HyperRAM capture to its full depth | Met on the capture unit alone: 9,709 records, the stop, disarm and full flag, every record read back, bus occupancy 31.25 %, longest chip select 2.28 us on a write and 2.33 us on a read against 4 us; 3 of 3 planted faults caught. At the top level 1,000 records read back over RGMII in 1,205 s (known issue 18) | `make capture-depth`, `make tb-top-capture-depth`, `doc/capture.rst` |
| Weight load over the RGMII pins and a swap during a run | Met: every event scored with one bank, the change on an event boundary | runs `bank_load`, `bank_swap`, `release_busy` |
| Every clock domain's reset alone with a first-cycle access, and the recovery bounds | Met for lane, processing, Ethernet, RGMII receive reset and stop, capture and flash, within the bounds of `doc/clocks.rst` "Recovery" | `make tb-top-full` |
| Line coverage, 90 % in every unit | Met: 96.8 % (4,457 of 4,604 lines), every unit 94.1 % or more, the 49 uncovered blocks listed with their reasons | `make coverage-full`, `doc/coverage.rst` |
| Four-state run of the top level | Met: no unknown value in 4,883 samples from 4,127 ns | `make fourstate` |
| Netlist smoke test, both 36-bit block RAM word orders | Met in both orders: 9 events, 3 compared, none mismatched, latency 1200 ns (5,426 s and 4,728 s) | `make netlist-smoke`, `make netlist-smoke-exchanged` |
| Murphi models of the control protocol and the bank swap | Pass, every recorded counterexample refuted as recorded | `make model`, `doc/models.rst` |
| Multipliers and block RAMs unchanged | 97 MULT18X18D and 147 DP16KD, checked at synthesis | `flow/check_hard_blocks.py` |
| Whole design closed at 120, 100 and 125 MHz, hold too, on the committed seed and one of three others, all four reported | Not met within `make full`: the committed seed 5 did not finish routing within the 10,800 s bound of `flow/pnr.sh` (2,737 wires still overused after 9,859 s), so `make full-pnr` failed. The same run of seed 5 with a longer bound finished after 10,344 s of routing and meets every clock with no hold violation: 122.4, 110.5 and 127.9 MHz, least margin 2.0 %. Seeds 1, 3 and 4 meet every clock with no hold violation: 124.8, 135.0 and 143.3 MHz on `clk_lane`, 110.7, 111.6 and 112.7 MHz on `clk_proc`, 135.0, 134.6 and 131.6 MHz on `clk_eth`, least margins 4.0 %, 7.6 % and 5.2 % (known issue 1) | `runs/full_025/` |
| Every clock crossing synchronized and bounded in the routed delays | Met on seeds 1, 3 and 4: every timed crossing within its bound in the routed delays; the asynchronous ones are covered by the interface budgets | `flow/check_timing.py`, `doc/clocks.rst` |
| Multiboot flash image | Assembled by `flow/multiboot.sh` from the seed 3 bitstream on the release clone after `make full`, whose own target waits for seed 5: each slot's boot address checked, fallback `clk_eth` 152.6 MHz. The fallback is not the golden image of `ecpmulti` (known issue 8) | `make multiboot`, `doc/flash.rst` |
| Interface budgets | 20 of 20 margins positive on stated figures, every one of them assumed (known issue 5) | `doc/io_budgets.rst`, `make io-budgets` |
| Units alone out of context, a third above their clocks | Engine 157.1, 149.9 and 159.2 MHz against 133; event builder 136.6, 137.3 and 140.5 MHz against 133; seed finder 138.2, 142.1 and 140.6 MHz against 133. Lane side 174.2, 147.4 and 180.8 MHz against 160, not met on seed 2 (known issue 15) | `runs/full_025/` |
| Planted faults caught by CI | 9 of 9 active rows caught (M001 to M005, M009 to M012); M006 equivalent, M007 and M008 did not build | `make mutants`, `tests/mutations/table.csv` |
| CI within 20 minutes | Met: `make test` took 337 s on a clean clone of the release commit, beside `make full` | `.ci/run` |

Resources of the release netlist (`flow/unit_utilization.py`, LUT positions
count a carry cell twice and a distributed RAM four times) against release
1.0 and the customer's estimates:

| Unit | Release 1.0 | Release 1.1 | Estimate | Flip-flops | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|
| LVDS receive lanes | 10,691 | 10,735 | 7,000 | 7,906 | 0 | 0 | 0 | 0 |
| Tower buffer, seed finder, window cutter | 11,090 | 15,895 | 5,000 | 10,054 | 72 | 36 | 0 | 0 |
| Network engines | 29,783 | 29,816 | 26,000 | 31,624 | 32 | 24 | 96 | 88 |
| Window energy calibration | 281 | 623 | 2,000 | 802 | 1 | 4 | 1 | 8 |
| Ranking and output lanes | 1,526 | 1,544 | 3,700 | 3,242 | 0 | 0 | 0 | 0 |
| Spy, playback and HyperRAM capture | 5,220 | 5,276 | 3,500 | 5,631 | 35 | 40 | 0 | 0 |
| Gigabit Ethernet control and readout, flash | 5,832 | 5,914 | 4,000 | 5,302 | 7 | 8 | 0 | 0 |
| Clocking, event sync, monitoring | 345 | 345 | 1,500 | 199 | 0 | 4 | 0 | 0 |
| Total | 64,768 | 70,148 | 52,700 | 64,760 | 147 | 116 | 97 | 96 |

The netlist holds 59,024 LUT4, 4,312 CCU2C, 625 distributed RAMs, 64,760
flip-flops, 147 DP16KD, 97 MULT18X18D, 41 DELAYF and 5 DELAYG, and nextpnr
packs it into 74,478 of the 83,640 logic cells (89 %, against 77 % in
release 1.0). The netlist grew by 5,380 LUT positions since release 1.0,
4,805 of them in the tower buffer and window copies and 342 in the
calibration, against about 2,500 in the plan for the time. Most of it is the
nine E x T products of a column that each window copy forms from shifted
adds and their adder tree. The event timer and the output
framing are counted with the lanes and the ranking, so the clocking row
holds only the clock and reset logic. The engine multipliers and the
tower-buffer EBRs are above the estimates for the reasons in "Resources
against the customer's estimates" of `doc/specification.rst`.

### Main after release 1.1

Commits 446ca92 and 2e8712d (merged in e552c80) take the far terms of the
spy capture start, the MDIO frame load and the flash window decode from
local registers, and stop the lane side's measured start and mask cycle
from reaching every register of the event timer's sync state. None of this
is in release 1.1, and the whole design has not been placed with it (known
issue 16). The routing bound of `flow/pnr.sh` is 10,800 s, as in the
release.

| Target | State | Evidence |
|---|---|---|
| Lane side alone at 160 MHz on `clk_lane`, 133 MHz on `clk_proc` | Met on all three seeds at 2e8712d: 167.0, 185.5 and 176.4 MHz, and 180.1, 161.9 and 154.1 MHz | `make lane-ooc`, `doc/lane_side.rst` |
| Behaviour unchanged | Unit testbenches of the spy (10 of 10, 31 of 31 planted faults), Ethernet (35 of 35 in both simulators, the same replies), flash, capture and lane side pass; the directed top-level capture, flash, spy and Ethernet runs passed at 446ca92, and the top-level CI set at b7612dc in `make test`; the lane timer was also compared with the old one on random inputs (four runs of 10 million lane words, no difference) | `make tb-spy`, `make tb-ethernet-icarus`, `make tb-lane`, `make tb-top` |
| CI suite | Pass: `make test` on a clean clone of b7612dc in 363 s | `make test` |

### Release 1.0

Release 1.0 (commit 957a146, six jets) was made with `make full` on a clean
clone (run 022, `runs/full_022/`) and `make test` on a second one (754 s).
The committed seed 5 reached 123.7, 121.5 and 135.4 MHz on `clk_lane`,
`clk_proc` and `clk_eth` (least margin 3.1 %), seeds 1 and 4 also met every
clock and seed 3 missed `clk_eth` at 121.9 MHz. `make tb-top-full` passed
251 runs, line coverage was 97.0 %, and `make lane-ooc` missed 160 MHz on
two of three seeds. The run record gives the rest.

## Known issues

Each item is open, with its reason. Nothing in this list is called done
elsewhere.

1. **The committed seed did not finish routing in release 1.1.** In run 025
   (d7cd36a) seeds 1, 3 and 4 meet every clock with least margins of 4.0 %,
   7.6 % and 5.2 %, but `flow/pnr.sh` stopped seed 5, the committed seed, at
   its bound of 10,800 s, after 9,859 s of routing with 2,737 wires still
   overused, so `make full-pnr` failed and `make multiboot` did not run in
   `make full`. The same netlist and seed, run again with a bound of
   25,000 s, finished routing after 10,344 s and meets every clock, but with
   only 2.0 % on `clk_lane` (the spy's lane select across the die) and 2.3 %
   on `clk_eth`. Seed 3, with 7.6 %, is the one to build the release image
   from (`flow/pnr.sh --seed 3` on d7cd36a).
   The committed seed also did not finish in run 023
   and missed `clk_eth` in run 024 on other netlists of the change. The 5 %
   aim is met on seeds 3 and 4 only; the limits are the left side's report
   stage on `clk_lane` (seeds 1 and 3) and the control unit's request decode
   on `clk_eth` (seed 4).
2. **The design is larger than the customer's estimate**: 70,148 LUT
   positions against 52,700 in release 1.1 (64,768 in release 1.0), with the
   window copies (15,895 against 5,000), the engines (29,816 against
   26,000), the lane side (10,735 against 7,000), the spy and capture (5,276
   against 3,500) and the Ethernet, control and flash logic (5,914 against
   4,000) above their estimates. The netlist grew by 5,380 positions since
   release 1.0, against about 2,500 in the plan for the energy-weighted
   time, because each window copy forms nine E x T products a cycle from
   shifted adds. Keeping the engines,
   receivers, spy lanes and window copies apart in synthesis and the
   register copies of the timing fixes cost area; no function was cut.
   nextpnr packs 89 % of the logic cells, which makes routing slow (known
   issue 10) and closure harder.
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
10. **Routing takes two to three hours per seed** at 89 % of the logic
    cells: 7,272 to 8,842 s of `router1` for the seeds that finished in run
    025, four seeds side by side, against 95 to 120 minutes in release 1.0.
    The committed seed needed more than the 10,800 s bound of
    `flow/pnr.sh` in runs 023 and 025, and `make full` took 11,135 s in run
    025. `router2` diverged on this design in run 013. Fewer logic cells,
    for example the window copies' E x T products formed over several
    cycles, is the way to shorter routing.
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
15. **The lane side alone missed 160 MHz on one seed in release 1.1**:
    174.2, 147.4 and 180.8 MHz on `clk_lane` and 164.7, 132.4 and 173.7 MHz
    on `clk_proc` (target 133) on seeds 1 to 3 in run 025, so `make full`
    exits 2 on `make lane-ooc` as well. Seed 2 is limited by the event
    timer's measured start, which entered the logic of every register of
    the sync state (6.79 ns), and by the processing side's mask (7.55 ns).
    In the run before the release commit the same unit met 178.0, 170.6 and
    160.4 MHz, so placement alone moves each seed by 10 to 30 MHz. Commit
    2e8712d, after the release, removes both paths and meets both clocks on
    all three seeds ("Main after release 1.1").
16. **The timing fixes after release 1.1 are not placed.** The changes in
    "Main after release 1.1" remove paths that runs 024 and 025 and the lane
    side alone named, but the whole design has not been placed and routed
    with them, so their effect on the four seeds is not known, and
    `make full` has not run on them.
17. **A flash program takes `FLASH_LENGTH` after its write-enable step.**
    The reload across an Ethernet reset and the counters in each domain
    state are fixed (`counter_states`, `flash_reload_reset`); the reload run
    takes the production wait of 8.4 ms and runs at one processing-clock
    phase only.
18. **The release runs have limits.** `release_busy` runs at one
    processing-clock phase with nominal Ethernet clocks and no reset. In
    release 1.1 it read back 4 of its 278 capture records, and it now
    reads back all of them. A top-level capture to the
    full depth would take about 7.5 hours (61.3 us per record over RGMII),
    so the full depth was run on the capture unit alone, and the top-level
    run of 1,001 records compares the output frames of its first 600 events
    only, because the model would take hours over 32,768 events.
