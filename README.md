# Displaced-jet trigger card

Production image of a Level-1 hadron-calorimeter trigger card on an LFE5U-85F,
speed grade 7, CABGA554. The card receives one time-multiplexed event every
450 ns on 32 LVDS lanes at 480 Mb/s, finds up to eight seed towers, scores a
9x9 five-channel window around each seed with a quantized convolutional
network in four engines, calibrates and ranks the windows, and sends the best
eight jets, each with its energy-weighted time, on four LVDS lanes, exactly
120 processing cycles (1200 ns) after the event's last input word. It is
controlled and read out over Gigabit Ethernet, keeps 85 events per lane in
spy memories that it can play back, captures one event in 32 into a HyperRAM,
and updates its own configuration flash.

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
packing of the whole design. The tools come with the machine image: Yosys
0.69, nextpnr-ecp5 0.11.1, ecppack, ecpmulti, Verilator 5.046, Icarus 13 and
the Trellis database. `make model` runs the Murphi models with rumur (Debian
package `rumur`), outside CI.

| Target | What it does | Time |
|---|---|---|
| `make test` | CI suite, listed above | 32 min |
| `make model` | Murphi models of the control protocol and the bank swap | 161 s |
| `make tb-top-full` | top-level testbench on every case, processing-clock phase, reset, clock-loss, host and unit run | 4 min on 3 cores |
| `make coverage-full` | line coverage of the RTL under the top-level testbench | 15 min |
| `make fourstate` | four-state (Icarus) run of the top level | 6 min |
| `make netlist-smoke` | smoke case on the synthesized netlist | 100 min |
| `make engine-ooc`, `make lane-ooc` | engine and lane side alone, out of context | 20 min each |
| `make full` | every full-size result from the committed files, place and route of seeds 5 (the committed seed), 1, 3 and 4 and the netlist smoke test included | about 5 h |

`build/` holds every product and is never committed. `make full-pnr` is
skipped only when the content of its inputs is unchanged (`tools/stage.py`).

## Status

The simulation figures below come from commit 474a11f and later: every run of
the full top-level set passes there; `make tb-top-full` passes all 146 runs
at commit 1ba3244 and `make fourstate` at commit b246382. The
whole-design place-and-route figures come from run 017 (`runs/full_017/`),
the netlist of commit b246382 placed and routed on eight seeds with no
`--timing-allow-fail`: seeds 3, 4 and 5 meet every clock, setup and hold,
with every crossing within its bound, and seed 5, now the committed seed,
has the largest least margin (`clk_eth` 130.8 MHz, `clk_lane` 127.2,
`clk_proc` 105.0). Commit 1ba3244 after it registers the spy's answer
reason, which changes the netlist; that design has not been placed yet.
Runs 016 and 017 (`runs/full_016/`, `runs/full_017/`) record the paths
fixed between them, run 014 why placement stalled before. The netlist smoke
test passed on the design of commit b246382.

| Target | State | Evidence |
|---|---|---|
| Frozen pin and bank plan, with its check in CI | Met | `doc/pin_plan.rst`, `make pins-check`, `make pins-selftest` |
| Specification, interface, review tables | Written, three reviews recorded | `doc/`, `doc/design_review.rst` |
| Murphi models of the control protocol and the bank swap, with the Ethernet reset and the load restart | Pass, each counterexample is a test | `make model`, `doc/models.rst` |
| Bit-exact model and generated cases, one bank per event | 14 cases reproduce | `make cases-check` |
| Full-width main path against the model | Every output bit of every compared event matches | `make tb-top-full`, `doc/testbench.rst` |
| Latency of 120 processing cycles (1200 ns), identical every event | Met in simulation on every compared event, across processing-clock phases, every domain's reset, clock loss, bank swaps, playback and a late lane | `make tb-top-full` |
| Weight load over the RGMII pins and a swap during a run | Met: every event scored with one bank, the change on an event boundary | runs `bank_load`, `bank_swap` |
| Spy, playback, HyperRAM capture, flash update and reload | Built, tested alone and through the pins | `doc/spy.rst`, `doc/capture.rst`, `doc/flash.rst`, `make tb-top-full` |
| Every clock domain's reset alone with a first-cycle access | Met for lane, processing, Ethernet, RGMII receive, capture and flash | `doc/testbench.rst` |
| Four-state run of the top level | Met again: no unknown value in 4,815 samples from 4,127 ns (the lane side's reset copies start in reset); it failed from commit d4c2a79 until then, because those copies were unknown before the first lane clock edge and the event toggles took the unknown value | `make fourstate` |
| Line coverage of the RTL under the top-level testbench, 90 % | Met: 90.1 % (3,422 of 3,798 lines) with the full set and the register sweep at commit 474a11f | `make coverage-full`, `doc/coverage.rst` |
| Netlist smoke test | Passed on the design of commit b246382 (run 017): 9 events, 3 compared, none mismatched, latency 1200 ns | `make netlist-smoke` |
| Engine alone at 133 MHz in its strip | Met: 156.8, 154.5, 153.2 MHz (commit ee78cdf) | `runs/engine_ooc/` |
| Lane side alone at 160 MHz | Not met on one of three seeds: 162.8, 145.3, 165.1 MHz, synthesized as the card is (commit e54899b) | `doc/lane_side.rst` |
| Ethernet unit alone at 166 MHz | Met: 171.2, 177.3, 179.7 MHz | `doc/ethernet.rst` |
| Event builder alone at 133 MHz | Not met: 116.0, 127.2, 126.9 MHz, synthesized as the card is (commit e54899b); 145.1, 139.3, 133.3 MHz flat with wide multiplexers (commit 21f2ef5) | `runs/builder_ooc/` |
| Whole design closed at 120, 100 and 125 MHz, hold too, on the committed seed and one of three others | Met on the netlist of commit b246382 (run 017): the committed seed 5 reaches 127.2, 105.0 and 130.8 MHz on `clk_lane`, `clk_proc` and `clk_eth`, seeds 3 and 4 also meet every clock, all with no hold violation and every crossing within its bound; seed 1 misses `clk_eth` (115.7 MHz). Not yet shown for commit 1ba3244 and later, which change the spy's answer register | `runs/full_004/` to `runs/full_017/` |
| Interface budgets | Written, RGMII hold not met on assumed figures | `doc/io_budgets.rst`, `make io-budgets` |
| Planted faults caught by CI | 4 of 4 | `make mutants`, `tests/mutations/table.csv` |

Resources of the netlist of run 017 (commit b246382, the kept instances and
the folded controls of `flow/synth.tcl`) against the customer's estimates
(`python3 flow/unit_utilization.py`, LUT positions count a carry cell twice
and a distributed RAM four times):

| Unit | LUT positions | Estimate | Flip-flops | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| LVDS receive lanes | 9,507 | 7,000 | 7,242 | 0 | 0 | 0 | 0 |
| Tower buffer, seed finder, window cutter | 11,083 | 5,000 | 7,392 | 72 | 36 | 0 | 0 |
| Network engines | 29,783 | 26,000 | 31,624 | 32 | 24 | 96 | 88 |
| Window energy calibration | 221 | 2,000 | 227 | 1 | 4 | 1 | 8 |
| Ranking and output lanes | 2,362 | 3,700 | 2,496 | 0 | 0 | 0 | 0 |
| Spy, playback and HyperRAM capture | 4,290 | 3,500 | 4,816 | 35 | 40 | 0 | 0 |
| Gigabit Ethernet control and readout, flash | 5,841 | 4,000 | 5,188 | 7 | 8 | 0 | 0 |
| Clocking, event sync, monitoring | 273 | 1,500 | 195 | 0 | 4 | 0 | 0 |
| Total | 63,360 | 52,700 | 59,180 | 147 | 116 | 97 | 96 |

The event timer and the output framing are counted with the lanes and the
ranking, so the clocking row holds only the clock and reset logic. The engine
multipliers and the tower-buffer EBRs are above the estimates for the reasons
in "Resources against the customer's estimates" of `doc/specification.rst`.

## Known issues

Each item is open, with its reason. Nothing in this list is called done
elsewhere.

1. **Timing closure is thin and depends on the seed.** Run 017 (commit
   b246382, `runs/full_017/`) meets every clock on three of eight seeds;
   the other four finished seeds miss `clk_eth` at 115.7 to 124.8 MHz.
   The least margin of the committed seed 5 is 4.7 % on `clk_eth` and
   5.0 % on `clk_proc`. The limiting `clk_eth` paths are the control
   unit's bank state into the CRC restart (six LUTs) and its window
   request into the spy window (five LUTs), with 5.6 to 6.7 ns of routing.
   Commit 1ba3244 (the spy's answer reason in a register) and every later
   change of the RTL need a new run before their bitstream is known to
   close. The mapper builds compares and parity trees as chains where a
   faster path could be had, because its area recovery lets a path grow to
   the delay of the slowest path mapped with it, in this design the
   engines' carry chains (`runs/full_016/`): a 22-bit compare took seven
   LUT levels, and `tb/ethernet/lut_levels.py control` reports six levels
   into the gray-count parity registers for an XOR that takes two in a
   module of its own. A delay target per unit, or mapping the control,
   Ethernet and lane-side logic as modules of their own, is not tried.
2. **The design is larger than the customer's estimate.** The netlist of run
   017 (commit b246382) takes 63,360 LUT positions against 52,700; the
   netlist of run 016 packs into 67,019 logic cells (80 % of the device) and
   59,064 flip-flops (70 %). The window copies of the event builder
   (72 block RAMs, each copy with its own row rotation, three LUT4 per bit)
   take 11,083 against 5,000, the engines 29,783 against 26,000, the lane
   side 9,507 against 7,000 and the Ethernet, control and flash logic 5,841
   against 4,000. Keeping the
   engines, receivers, spy lanes and window copies apart in synthesis
   added about 1,600 LUT positions, and the register copies of the timing
   fixes about 1,200 flip-flops. Synthesis without wide multiplexers
   (`-nowidelut`) saved 4,362 PFUMX cells, and the engine lost 600 LUT4
   each to it. No function was cut.
3. **The RGMII hold margins are negative on assumed figures**
   (`doc/io_budgets.rst`): receive -1.90 ns and transmit -0.10 ns, with a
   register hold time and a PLL duty cycle recalled from the data-sheet
   class, not looked up. `make io-budgets` fails on them. The likely fixes
   are a `DELAYF` on the receive data and one fine phase step on the
   transmit clock, after the figures are confirmed.
4. **The gearing latency of IDDRX2F and ODDRX2F is assumed** (two lane
   words each). `IO_LATENCY` (reset 5, the transmit register counted) lets
   the first card set the latency at the pins without a rebuild, by the
   measurement in `doc/clocks.rst`.
5. **The word order of the 36-bit block RAMs is not settled.** Yosys reads
   the low half of an inferred 36-bit memory from `DOA`, nextpnr's
   `PDPW16KD` conversion from `DOB` (`doc/memories.rst`). 102 memories
   (tower buffer, engine weights and constants, capture and flash buffers)
   depend on it, the spy memories do not. Playback of a stored event
   through the chain, compared with the model by the host tool, settles it
   at bring-up, and the flow change for the other order is written down.
6. **HyperRAM read data at the slow corner.** Sampling on both edges of
   `clk_proc` leaves -0.4 ns of setup with the assumed tCKD of 7 ns
   (`doc/capture.rst`). A capture clock with its phase set at start-up is
   not built.
7. **The fallback of the configuration engine after a failed primary load is
   not shown.** `flow/multiboot.sh` passed end to end at commit c49fcee
   with the bitstream of run 002 as the primary (fallback `clk_eth` 127.9
   MHz against 125, 5,317 LUT positions, the primary slot image 2,185,279
   bytes), but `ecpmulti --golden` refused the layout, so the fallback step
   is a hardware step in `doc/flash.rst`.
8. **Routing takes 68 to 112 minutes per seed.** Placement no longer
   stalls: up to run 014 about half of the seeds stayed in the heap
   placer's analytic loop for hours, because lone flip-flops of small
   control sets (the window copies' `held` registers, the spy lanes' read
   registers, the HyperRAM clock gate) found no tile near the block RAM
   rows (`runs/full_014/`). With those removed or placed by hand, every one
   of twelve seeds of run 015 placed in 6 to 10 minutes, eight of them with
   nextpnr's default bound on the search for one cell, which `flow/pnr.sh`
   now keeps. `router1` takes 4,000 to 6,700 s with eight seeds side by
   side (runs 015 to 017), so a full run of four seeds takes about two
   hours. `router2`
   diverged on this design in run 013.
9. **Hold is checked only where nextpnr times it.** Every routed seed of
   runs 009 to 017 reports no hold violation (`flow/check_timing.py`
   reads nextpnr's hold report after routing), but nextpnr does not time
   the edge clocks, the gearing or the pins.
10. **CI does not place and route.** It synthesizes the whole design and
    packs it for the device, because one place-and-route seed takes about
    two and a half hours. `make full` places, routes and packs seeds 5, 1, 3 and 4. CI itself
    takes about 32 minutes (1,894 s for commit 8932842), above the 20 it
    aims at: on a clean clone of commit aa752f0 the tests took 16.5 min,
    the planted faults 8 min and synthesis with packing 12.5 min. The top-level testbench and its
    self-test drive the new units through the RGMII host.
11. **Processing-reset recovery takes two events.** After a processing
    reset the card returns jets from the second event whose towers all
    arrive after the release (`doc/lane_side.rst`).
12. **Capture records hold zeros for a lane that locked after event sync**
    (review V6). The lane side measures offsets only at sync, so such a lane
    keeps the measured offset 63 and the spy writes 27 zero bytes for it.
13. **No lane-side run writes a setting around a release point.** The
    settings filter (review V9) is tested alone (`tb/lane/run_setting_test.py`,
    in `make tb-lane`, with the bit skew of the crossing and writes four
    Ethernet cycles apart), but no lane-side or top-level run writes
    `LANE_ENABLE` in the cycles around a release point, and metastability is
    modelled only as one lane cycle of skew.
14. **Playback loses events at the start and the end of a pass.** The spy
    restarts the lane side at every event-number jump, so 11 of 85 played
    events come out as no-result frames in the top-level run.
15. **The receive domain of the Ethernet unit is never reset alone.** A
    forced receive reset makes the handler read two old frames again, which
    the session rules answer without executing (`doc/ethernet.rst`).
16. **Two units miss their out-of-context targets when synthesized as the
    card is.** The lane side, event builder and seed finder alone are now
    synthesized with `-nowidelut` and their receivers and window copies
    kept, as in `flow/synth.tcl` (commit e54899b). The event builder then
    reaches 116.0, 127.2 and 126.9 MHz against 133, limited on every seed by
    the calibration's window pick into the gain RAM address, which still
    fits the card's 10 ns; a register a cycle ahead is not exact there,
    because the first window's energy arrives in the cycle the pick starts
    (`runs/builder_ooc/`). The lane side reaches 162.8, 145.3 and 165.1 MHz
    against 160, seed 2 on its output framing spread over 26 rows
    (`doc/lane_side.rst`). The spy unit alone reached 158.35 MHz on
    `clk_lane` against 160 on its one seed run after the side copies
    (`doc/spy.rst`), limited by a memory output register placed six rows
    from its block RAM.
17. **The lane-side testbench rebuilds by file dates**, not by content.
18. **The top-level Ethernet reset runs count the first cycle from
    `rst_eth`**, while every unit now leaves reset one cycle later through
    its own reset copy. The first-cycle access is still answered (status 0
    in the `ethernet_reset` and `flash_reset` runs), but the runs do not
    check the copies' release cycle itself.
19. **The top-level runs did not fail on the design's own checks.** The
    `$error` checks in the RTL (event builder slot and mask cycles, the
    engines' column-0 copies) only printed in the top-level testbench.
    `tb/top/run_tb.py` now fails a run whose log holds `%Error` from any
    file outside the device models, and the CI set passes with it. Earlier
    top-level figures were taken without it.
