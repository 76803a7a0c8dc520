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
on short runs with the fallback image's runs and its self-test, the
planted-fault check, and synthesis of the whole design with the check of its
synchronizer inputs (`flow/check_sync_inputs.py`) and packing. The targets run side by side, eight at a time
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
| `make test` | CI suite, listed above | 10 min (569 s beside run 031) |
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
| `make full` | every full-size result above from the committed files, with place and route of seeds 5 (the committed seed), 1, 3 and 4, the exchanged word order on seed 5 and the multiboot image, six targets at a time | 2.2 h (7,851 s in run 031) |

`build/` holds every product and is never committed. `make full-pnr` is
skipped only when the content of its inputs is unchanged (`tools/stage.py`).

## Status

Every figure in the first table comes from commit 5a374eb: `make full` on a
clean clone with an empty `build/` (run 031, `runs/full_031/`), and `make
test` on a second clean clone beside it (569 s, passed). 5a374eb is the
netlist of e3643af (run 030, `runs/full_030/`) with the `clk_eth` logic of
the Ethernet, control and flash units and the reset sequencer retimed, so
that no `clk_eth` register input of the whole-card netlist is more than six
LUT levels deep, with no cycle changed at the pins or registers. The
committed seed now meets every clock with 5.7 % least margin (2.2 % in run
030). e3643af held the event timer's mend, and 6aa6711 (run 029) the mends
of the faults found at the pins after release 1.1. Release 1.1 is commit
d7cd36a (run 025) and release 1.0 is commit 957a146 (run 022). The commits
after 5a374eb add documents and run records only.

### Commit 5a374eb

| Target | State | Evidence |
|---|---|---|
| Frozen pin and bank plan, clocks unchanged | Met: `git diff 957a146 5a374eb -- constraints/ rtl/top/card_clocks.sv` is empty, `flow/crossings.tsv` differs only in the description of the `clk_eth` to `clk_proc` row (the PLL reset to the HyperRAM pins, same bound), and every seed's pins and the fallback's check against the frozen plan | `doc/pin_plan.rst`, `make pins-check`, `runs/full_031/` |
| Hand-off documents | Written: pin and bank plan, clock and reset plan with every crossing that the flow applies, floorplan, interface with the weight placement table, interface budgets and the bring-up steps, listed on one page | `doc/handoff.rst`, `make docs-check` |
| Eight jets with their energy-weighted time against the model | Every output bit of every compared event matches: `make tb-top-full` 366 passed, 0 failed, and the fallback image's 4 runs pass | `make tb-top-full`, `make cases-check` |
| Latency of 120 processing cycles (1200 ns), identical every event | Met on every compared event of every run | `make tb-top-full`, `make tb-top-release` |
| Output frames at a lane reset, first event after a re-sync, release point moves, 54-word spread, `LANE_ENABLE` written during a refused measurement, HyperRAM at a reset, status lights | Met: `lane_command_reset`, `relock_first_event`, `measure_move_+1/+4/+9`, `offset_reset_+1/+2`, `spread_54`, `spread_53`, `spread_enable` (162 writes, one per lane word of three event periods), `capture_command_*` (10), `capture_stop_*` (8) and `status_lights` pass in `make tb-top` and, at three processing-clock phases, in `make tb-top-full`. `spread_enable` fails 12 of its 162 writes on c249da7, before the event timer's mend. On 20eca2d, before the earlier mends, every other one of them failed except `spread_53`, 5 of the 10 `capture_command_*` and 3 of the 8 `capture_stop_*` runs, which pass with and without the mends | `make tb-top`, `doc/testbench.rst` |
| Every clock crossing synchronized | `flow/check_sync_inputs.py` finds 76 synchronizers (1,758 flip-flops) in the netlist, each first stage fed by a flip-flop or a pin; it failed on the RGMII release pointer before its mend | `make ci-build` |
| Full-length run at 450 ns with every unit busy | Met: `release_busy` runs 49,280 events with the spy recording, capture armed (278 records, all read back over RGMII and compared), requests over RGMII and a bank swap, 49,274 compared exactly at 1200 ns; `release_spy` freezes, reads back and plays 85 events on all 32 lanes | `make tb-top-release` |
| HyperRAM capture to its full depth | Met on the capture unit alone: 9,709 records, every record read back, occupancy 31.25 %, longest chip select 2,280 ns on a write and 2,330 ns on a read against 4 us; 3 of 3 planted faults caught. At the top level 1,000 records read back over RGMII (known issue 18) | `make capture-depth`, `make tb-top-capture-depth` |
| Line coverage, 90 % in every unit | Met: 97.5 % (4,911 of 5,039 lines), every unit 94.2 % or more, `rtl/fallback` 100 %, and the fallback image on its own runs 95.1 % (1,792 of 1,884 lines); the 41 uncovered blocks are listed | `make coverage-full`, `doc/coverage.rst` |
| Four-state run of the top level | Met: no unknown value in 4,883 samples from 4,127 ns | `make fourstate` |
| Netlist smoke test, both 36-bit block RAM word orders | Met in both orders: 9 events, 3 compared, none mismatched, latency 1200 ns (3,984 s and 4,215 s) | `make netlist-smoke`, `make netlist-smoke-exchanged` |
| Murphi models of the control protocol and the bank swap | Pass, every recorded counterexample refuted as recorded | `make model` |
| Multipliers and block RAMs unchanged | 97 MULT18X18D and 147 DP16KD, checked at synthesis | `flow/check_hard_blocks.py` |
| Whole design closed at the jitter budget's Fmax (123.0, 102.0 and 125 MHz), hold too, on the committed seed with 5 % to spare and two of three others | Met on the committed seed and one other: seed 5 meets every clock at 134.81, 122.96 and 132.08 MHz on `clk_lane`, `clk_proc` and `clk_eth`, hold 0, with 5.7 % least margin (`clk_eth`), so `make full-pnr` passes. Seed 1 meets every clock with 14.3 % and seed 4 with 2.7 %; seed 3 misses `clk_eth` at 124.64 MHz on the capture window's answer to the processing domain's reset flag. Router1 took 4,528 to 5,819 s a seed (known issues 1 and 10) | `runs/full_031/` |
| Exchanged 36-bit word order placed on the committed seed | Not met: the `EBR_WORD_ORDER=exchanged` netlist on seed 5 misses `clk_eth` at 121.51 MHz on the same capture window path, so `make full-pnr-exchanged` fails and no image for exchanged halves exists at 5a374eb. Its netlist smoke test passes | `runs/full_031/`, `doc/handoff.rst` |
| Every crossing bounded in the routed delays | Met on every seed that was checked (5, 1 and 4): every timed crossing within its bound in the routed delays, hold 0; seed 3 and the exchanged order were not checked, because nextpnr ended on their missed clock. The asynchronous ones are covered by the interface budgets | `flow/check_timing.py`, `flow/crossings.tsv` |
| `clk_eth` logic depth and equality of the retimed units | Met: no `clk_eth` register input of the whole-card netlist is more than six LUT levels deep (seven in run 030), checked by `flow/ci_build.sh` and `flow/full.sh`; the Ethernet unit's 35 cases and the flash unit's 10 runs record the same port activity cycle for cycle as 3353d69, and `make control-lockstep` finds no difference in four seeds of 400,000 cycles (known issues 27 and 28) | `make ci-build`, `doc/ethernet.rst`, `doc/flash.rst` |
| Multiboot flash image and fallback placement | Met by `make multiboot` inside `make full` on the seed 5 bitstream: fallback `clk_eth` 154.39 MHz and `eth_rxc` 193.84 MHz, hold 0, both RGMII receive buffer crossings within 6.0 ns, each slot's boot address checked (known issue 8) | `make multiboot`, `doc/flash.rst` |
| Interface budgets | 20 of 20 margins positive on stated figures, every one of them assumed (known issue 5) | `doc/io_budgets.rst`, `make io-budgets` |
| Units alone out of context, a third above their clocks | Met on all three seeds: lane side 184.71, 173.16 and 182.55 MHz on `clk_lane` against 160 and 149.88, 157.23 and 163.93 MHz on `clk_proc` against 133; engine 157.13, 156.20 and 157.13 MHz; event builder 134.10, 148.04 and 133.62 MHz; seed finder 141.08, 140.61 and 136.71 MHz against 133 | `make lane-ooc`, `make engine-ooc`, `make builder-ooc`, `make seed-ooc` |
| Planted faults caught | `make mutants` 14 of 14 in CI; the lane side's own set misses 1 of 26 (`live_before_counter_start`, known issue 25); spy 31 of 31, capture 11 of 11 | `make mutants`, `make tb-lane-selftest` |
| CI within 20 minutes | Met: `make test` took 569 s on a clean clone of 5a374eb, beside `make full` | `.ci/run` |

Resources of the netlist of 5a374eb (`flow/unit_utilization.py`, LUT
positions count a carry cell twice and a distributed RAM four times, and
cells estimate nextpnr's logic cells) against the releases and the
customer's estimates:

| Unit | Release 1.0 | Release 1.1 | 5a374eb | Cells | Estimate | Flip-flops | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|---|---|
| LVDS receive lanes | 10,691 | 10,735 | 10,326 | 10,766 | 7,000 | 7,952 | 0 | 0 | 0 | 0 |
| Tower buffer, seed finder, window cutter | 11,090 | 15,895 | 13,691 | 14,779 | 5,000 | 9,830 | 72 | 36 | 0 | 0 |
| Network engines | 29,783 | 29,816 | 29,107 | 30,163 | 26,000 | 31,452 | 32 | 24 | 96 | 88 |
| Window energy calibration | 281 | 623 | 280 | 280 | 2,000 | 290 | 1 | 4 | 1 | 8 |
| Ranking and output lanes | 1,526 | 1,544 | 1,558 | 1,762 | 3,700 | 3,253 | 0 | 0 | 0 | 0 |
| Spy, playback and HyperRAM capture | 5,220 | 5,276 | 5,305 | 5,467 | 3,500 | 5,631 | 35 | 40 | 0 | 0 |
| Gigabit Ethernet control and readout, flash | 5,832 | 5,914 | 5,898 | 6,178 | 4,000 | 5,643 | 7 | 8 | 0 | 0 |
| Clocking, event sync, monitoring | 345 | 345 | 331 | 355 | 1,500 | 209 | 0 | 4 | 0 | 0 |
| Total | 64,768 | 70,148 | 66,496 | 69,750 | 52,700 | 64,260 | 147 | 116 | 97 | 96 |

The event timer and the output framing are counted with the lanes and the
ranking, so the clocking row holds only the clock and reset logic. The
engine multipliers and the tower-buffer EBRs are above the estimates for the
reasons in "Resources against the customer's estimates" of
`doc/specification.rst`.

### Release 1.1

Release 1.1 (commit d7cd36a, eight jets with their energy-weighted time)
was made with `make full` on a clean clone (run 025, `runs/full_025/`) and
`make test` on a second one (337 s). Its committed seed 5 did not finish
routing within the 10,800 s bound of `flow/pnr.sh`; run again with a longer
bound it met every clock at 122.4, 110.5 and 127.9 MHz on `clk_lane`,
`clk_proc` and `clk_eth`, which is below the 123.0 MHz that the jitter
budget asks of `clk_lane`. Seeds 1, 3 and 4 met every clock at 124.8, 135.0
and 143.3 MHz on `clk_lane`. `make tb-top-full` passed 267 runs and line
coverage was 96.8 %. The run record gives the rest.

### Release 1.0

Release 1.0 (commit 957a146, six jets) was made with `make full` on a clean
clone (run 022, `runs/full_022/`) and `make test` on a second one (754 s).
The committed seed 5 reached 123.7, 121.5 and 135.4 MHz on `clk_lane`,
`clk_proc` and `clk_eth`, seeds 1 and 4 also met every clock and seed 3
missed `clk_eth` at 121.9 MHz. `make tb-top-full` passed 251 runs, line
coverage was 97.0 %, and `make lane-ooc` missed 160 MHz on two of three
seeds. The run record gives the rest.

## Known issues

Each item is open, with its reason. Nothing in this list is called done
elsewhere.

1. **`clk_eth` still hangs on long nets in some placements.** In run 031
   (5a374eb) the committed seed 5 meets every clock at the jitter budget's
   Fmax with 5.7 % least margin on `clk_eth`, above the 5 % that
   `flow/full.sh` asks, and seed 1 with 14.3 %. Seed 4 meets every clock
   with only 2.7 %, and seed 3 (124.64 MHz) and the exchanged order on seed
   5 (121.51 MHz) miss `clk_eth`. All three are limited by the processing
   heartbeat's `in_reset` flag into the capture window's `window_done` and
   `window_status` (7.79 to 8.23 ns, three or four LUT levels with three
   nets of 1.7 to 2.7 ns, one LUT of the window's answer placed by the
   heartbeat). That path was not retimed. A copy of the flag kept beside
   the window and its answer registered as the control unit's now is
   would remove it, and needs another sign-off run. The committed seed's
   own limit is the geographic address synchronizer into the low byte of
   `card_ip` (7.57 ns, one net of 3.95 ns from the synchronizer by the
   pins).
2. **The design is larger than the customer's estimate**: 66,496 LUT
   positions against 52,700 at 5a374eb (70,148 in release 1.1, 64,768 in
   release 1.0), with the window copies (13,691 against 5,000), the engines
   (29,107 against 26,000), the lane side (10,326 against 7,000), the spy
   and capture (5,305 against 3,500) and the Ethernet, control and flash
   logic (5,898 against 4,000) above their estimates. Keeping the engines,
   receivers, spy lanes and window copies apart in synthesis and the
   register copies of the timing fixes cost area; no function was cut.
   nextpnr packs 69,766 of the 83,640 logic cells (83 %, against 89 % in
   release 1.1).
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
   bring-up decision is a switch that has run. `make full` places the other
   order on the committed seed. In run 031 it misses `clk_eth` at 121.51 MHz
   (known issue 1), so no image for exchanged halves exists at 5a374eb; the
   last one is that of e3643af (run 030). A third case, `INITVAL` following
   the write pins
   rather than the read pins, is not built.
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
10. **Routing takes well over an hour per seed.** Router1 took 4,528 to 6,625 s a seed
    in run 031, five seeds side by side, against 5,567 to 8,908 s in run 030,
    7,272 to 10,344 s in release 1.1 and 5,785 to 6,964 s in release 1.0,
    and `make full` took 7,851 s in run 031. `router2`
    diverged on this design in run 013.
11. **Hold is checked only where nextpnr times it.** Every routed seed
    reports no hold violation, but nextpnr does not time the edge clocks,
    the gearing or the pins.
12. **CI does not place and route**, because one seed takes over an hour.
    It synthesizes the whole design, checks the synchronizer inputs of the
    netlist and packs it for the device.
13. **Some recovery windows are looser than the runs need.** The
    `clock_loss`, `clock_loss_shifted`, `flash_reset` and `lane_restore`
    runs still pass with a window one event shorter. The live mark is taken
    for a lane at offset 53, so with small skew the first event after a
    re-sync is a no-result frame although its frames were compared. Each
    false marker in a lane's hunt adds one event to the lane recovery; the
    bounds in `doc/clocks.rst` are for clean frames.
14. **The receive clock stop is detected after 64 `clk_eth` cycles**, so a
    stop shorter than 0.5 us is not seen, and a frame that ended fewer than
    four idle cycles before a stop is dropped with the cut one. The
    top-level run `link_speed` drives `eth_rxc` at 25 MHz, but 2.5 MHz runs
    only in the unit testbench. The host model ignores `eth_reset_n` and has
    no MDIO, so the start-up writes that limit the PHY to 1000BASE-T run
    only in the unit testbench. Their wait of 100 ms after the PHY reset is
    an assumed figure (`doc/ethernet.rst`, "PHY start-up").
15. **Units alone.** Every unit meets its target on all three seeds in run 031,
    but the event builder only just: 134.10, 148.04 and 133.62 MHz against
    133, limited by the seed finder's strip compare and list insertion, and
    the strip compare limited `clk_proc` of seed 5 in the whole design of
    run 030 (8.90 ns, 11 LUT levels).
16. **A spread of 55 words or more is not always refused.** The event timer
    sees the event number of a frame only through its parity and the
    comparison at word 4, so a lane 55 or more words behind the earliest
    can look like a lane carrying a wrong event number, and a measurement
    can be taken for a while (one of eight scratch runs at 55 words). A
    spread of exactly 54 words is refused on every lock order run
    (`spread_54`).
17. **A flash program takes `FLASH_LENGTH` after its write-enable step.**
    The reload across an Ethernet reset and the counters in each domain
    state are fixed (`counter_states`, `flash_reload_reset`); the reload run
    takes the production wait of 8.4 ms and runs at one processing-clock
    phase only.
18. **The release runs have limits.** `release_busy` runs at one
    processing-clock phase with nominal Ethernet clocks and no reset, and
    its readback of all 278 capture records leaves about 4 % of its time
    allowance of 64 us a record. A top-level capture to the full depth
    would take about 7.5 hours (61.3 us per record over RGMII), so the full
    depth was run on the capture unit alone, and the top-level run of 1,001
    records compares the output frames of its first 600 events only,
    because the model would take hours over 32,768 events.
19. **A clock stop during a HyperRAM burst is not ordered.** When `clk40`
    stops, the PLL stops `clk_proc` and the HyperRAM clock at once, so the
    last data change can fall within 1 ns of a CK edge (2 of 4 runs in a
    scratch scenario). A processing reset and an Ethernet clock return end
    every transaction at a word boundary (`capture_command_*`,
    `capture_stop_*`).
20. **An output lane carries no frame around a clock return or an Ethernet
    reset.** A frame that a `clk40` stop or an Ethernet reset cuts is not
    completed, and the lanes carry bits that form no frame until `rst_lane`
    is released (`doc/lane_side.rst`, "Output framing").
21. **Coverage of the CI set is below 90 % in two units.** `make coverage`
    (the short set) gives 89.7 % in `rtl/capture` and 89.4 % in `rtl/lane`
    and fails; the full set of `make coverage-full` is the coverage figure.
22. **Some checks rest on stated assumptions.** `lane_command_reset` takes
    a lane reset by command to end within 70 lines of its write, from the
    64-cycle count of the sequencer, not measured. `flow/check_sync_inputs.py`
    accepts a constant into an asynchronously set or reset stage, a PLL
    `LOCK` output and logic of the stage's own clock ahead of a first stage.
    The reset requests into the lane and processing reset synchronizers are
    a hold flag or a count that is not zero, formed by logic in `clk_eth`;
    a glitch there can only be a short low pulse of a request that is high.
    The flash reload logic takes an `rst_eth` copy that is asserted
    asynchronously, without a synchronizer of its own.
23. **Some faults are caught only by lint-level warnings.** Planted faults
    M014, M015, M018 and M020 (`tests/mutations/table.csv`) are caught by
    Verilator's width warnings in the builder testbench build, not by a
    behaviour check. The engine testbench loads both banks with the same
    weights, so a mix-up of the banks' layer shifts is caught only by the
    top-level `bank_swap` case.
24. **The fallback image's runs stop at 10.1 ms.** The PHY start-up writes
    at 100 ms and the second 10 ms PHY reset after a lock loss are not
    reached, the 3.7 Hz blink is checked by presetting its counter, a
    HyperRAM pin driven high cannot be told from a released one against the
    pull-up, and the fallback image has no four-state run.
25. **The lane side's planted-fault set misses one fault.** With the live
    mark taken when the earliest lane compares its event number,
    `live_before_counter_start` (the mask marked live before the phase
    counter's first event) no longer changes any output of the `basic` run,
    so `make tb-lane-selftest` catches 25 of 26 and fails. No scenario of
    the lane testbench yet tells the two apart.
26. **A mode change in the word of a take is not run.** The event timer
    drops a take whose mode leaves measurement in the word of `TAKE`
    (line 343 of `lane_event_timer.sv`), which needs an `OFFSETS_VALID` or
    stored-offset write to arrive in that one word; no run makes one, and
    it is the one uncovered line of the mend. The `spread_enable` case has
    its near lanes within 40 words of the earliest: with near lanes up to
    53 words it passes on the timer before the mend too, and the fault that
    gave an event number exactly one low was not reproduced. The six-word
    spacing of takes that closes that path rests on reasoning.
27. **Some `clk_eth` register inputs are still six LUT levels deep.** In
    the netlist of run 031 (5a374eb), 21 of the 12,300 `clk_eth` register
    inputs are six levels deep: the request handler's `write_offset` and
    `frame_out_length` from `words_finished` and the flash unit's
    `data_left` from `command_erase`. `flow/ci_build.sh` and
    `flow/full.sh` fail above six. Yosys maps some cones of the flattened
    logic as chains deeper than their inputs need, and the compares and
    folds that did so in the control unit and the counters are kept as
    modules of their own (`address_match`, `parity_of`, `eth_any_set`).
28. **The retiming of the `clk_eth` units is shown by simulation only.**
    The Ethernet unit's 35 cases give the same replies, bus accesses and
    PHY frames cycle for cycle as 3353d69, the flash unit's port records
    match in all 10 of its runs (`tb/flash/run_tb.py --compare-rtl`), and
    `make control-lockstep` runs the control unit beside its copy at
    3353d69 for four random seeds of 400,000 cycles with no output
    differing. No formal equivalence check was run, and the lockstep run
    is outside CI because it needs the repository's history. The request
    handler's byte compares of `card_mac` and `card_ip` rely on their
    upper bytes not changing during a scan, which holds in the card (they
    change only at `rst_eth` or by a bus write of the handler) but is not
    checked at the unit's boundary.
29. **The unit LUT-level limits can move with unrelated edits.**
    `tb/ethernet/lut_levels.py` synthesizes each unit alone, and Yosys maps
    some registers one or two levels differently when other parts of the
    unit change. The limits of `checksum_step`, `counters.service` and
    `refusal` are set at five because they moved between four and five
    while this was measured, and a change elsewhere in a unit can still
    make one of the tighter limits fail.
30. **The flash transfer set-up keeps arms that no command reaches.** Since
    the read and check commands are set up from their decoded flags when
    they start, `begin_transfer` of `flash_unit.sv` is entered only for an
    erase or a program, and its arms for the identifier read, the status
    read and the plain read are not reached (`doc/coverage.rst`). They are
    in the signed-off netlist of run 031 and were left for the next change
    of the unit, which needs a run of its own.
