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
| `make test` | CI suite, listed above | 37 min |
| `make model` | Murphi models of the control protocol and the bank swap | 161 s |
| `make tb-top-full` | top-level testbench on every case, processing-clock phase, reset, clock-loss, host and unit run | 4 min on 3 cores |
| `make coverage-full` | line coverage of the RTL under the top-level testbench | 15 min |
| `make fourstate` | four-state (Icarus) run of the top level | 6 min |
| `make netlist-smoke` | smoke case on the synthesized netlist | 95 min |
| `make engine-ooc`, `make lane-ooc` | engine and lane side alone, out of context | 20 min each |
| `make full` | every full-size result from the committed files, place and route of seeds 1 to 4 and the netlist smoke test included | about 4 h, and more while the placer stalls (known issue 1) |

`build/` holds every product and is never committed. `make full-pnr` is
skipped only when the content of its inputs is unchanged (`tools/stage.py`).

## Status

The simulation figures below come from commit 474a11f and later: every run of
the full top-level set passes there, and the CI set passes again at 59c8829
with the later lane-side fixes. The whole-design place-and-route figures come
from runs 006 and 007 (`runs/full_006/`, `runs/full_007/`): run 006 routed
one seed of the netlist of commit b65f5c2, run 007 (commit c49fcee) did not
finish placement.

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
| Four-state run of the top level | Met: no unknown value on the ports or 26 control signals after reset (commit b65f5c2) | `make fourstate` |
| Line coverage of the RTL under the top-level testbench, 90 % | Met: 90.1 % (3,422 of 3,798 lines) with the full set and the register sweep at commit 474a11f | `make coverage-full`, `doc/coverage.rst` |
| Netlist smoke test | Passed once on a netlist of the working tree of 13:34, not yet on a committed netlist | `make netlist-smoke` |
| Engine alone at 133 MHz in its strip | Met: 156.8, 154.5, 153.2 MHz (commit ee78cdf) | `runs/engine_ooc/` |
| Lane side alone at 160 MHz | Met: 160.8, 170.1, 175.1 MHz (commit d4c2a79) | `doc/lane_side.rst` |
| Ethernet unit alone at 166 MHz | Met: 171.2, 177.3, 179.7 MHz | `doc/ethernet.rst` |
| Event builder alone at 133 MHz | Met: 142.4, 144.5, 146.8 MHz (commit d4b6216) | `runs/builder_ooc/` |
| Whole design closed at 120, 100 and 125 MHz, hold too, on the committed seed and one of three others | Not met. With every unit in, one seed routed (run 006, seed 3): 78.9, 93.5 and 72.9 MHz, `clk_check` 85.0 MHz against 120, no hold violation. The seeds of the committed flow (run 007) did not finish placement | `runs/full_004/` to `runs/full_007/` |
| Interface budgets | Written, RGMII hold not met on assumed figures | `doc/io_budgets.rst`, `make io-budgets` |
| Planted faults caught by CI | 4 of 4 | `make mutants`, `tests/mutations/table.csv` |

Resources of the netlist of run 010 (commit c780ca9, the kept instances and
the folded controls of `flow/synth.tcl`) against the customer's estimates
(`python3 flow/unit_utilization.py`, LUT positions count a carry cell twice
and a distributed RAM four times):

| Unit | LUT positions | Estimate | Flip-flops | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|
| LVDS receive lanes | 8,540 | 7,000 | 6,920 | 0 | 0 | 0 | 0 |
| Tower buffer, seed finder, window cutter | 10,962 | 5,000 | 7,372 | 72 | 36 | 0 | 0 |
| Network engines | 29,840 | 26,000 | 31,596 | 32 | 24 | 96 | 88 |
| Window energy calibration | 222 | 2,000 | 244 | 1 | 4 | 1 | 8 |
| Ranking and output lanes | 2,338 | 3,700 | 2,541 | 0 | 0 | 0 | 0 |
| Spy, playback and HyperRAM capture | 4,080 | 3,500 | 4,593 | 35 | 40 | 0 | 0 |
| Gigabit Ethernet control and readout, flash | 5,580 | 4,000 | 4,718 | 7 | 8 | 0 | 0 |
| Clocking, event sync, monitoring | 267 | 1,500 | 192 | 0 | 4 | 0 | 0 |
| Total | 61,829 | 52,700 | 58,176 | 147 | 116 | 97 | 96 |

The event timer and the output framing are counted with the lanes and the
ranking, so the clocking row holds only the clock and reset logic. The engine
multipliers and the tower-buffer EBRs are above the estimates for the reasons
in "Resources against the customer's estimates" of `doc/specification.rst`.

## Known issues

Each item is open, with its reason. Nothing in this list is called done
elsewhere.

1. **Timing is not closed on the device.** The one routed seed with every
   unit in (run 006, seed 3, netlist of commit b65f5c2 with the receive
   lanes in boxes beside their pins) reaches 78.9 MHz on `clk_lane` (target
   120), 93.5 MHz on `clk_proc` (100), 72.9 MHz on `clk_eth` (125) and
   85.0 MHz on `clk_check` (120), with no hold violation reported. The
   limiting paths are the spy's CRC-error OR over both sides, a schedule
   register of engine 0 fanning out across its half-row, the control unit's
   read multiplexer and the right edge-clock stop, each with 9 to 11 ns of
   routing; the fixes are listed in `runs/full_006/`. The other seeds of
   run 006 and all four seeds of run 007 (commit c49fcee, 75 % of the logic
   cells) stayed in the static placer's strict legalizer for more than ten
   and thirty minutes, and the heap placer, started on the run 007 netlist,
   was still spreading at the stop. Floorplan boxes around the units stopped
   the static placer from converging or held its legalizer, so the
   floorplan fixes only the multipliers and block RAMs
   (`doc/floorplan.rst`). The units alone meet their out-of-context targets.
2. **The design is larger than the customer's estimate.** The netlist of run
   010 takes 61,829 LUT positions against 52,700 (65,387 logic cells after
   packing, 78 % of the device). The window copies of the event builder
   (72 block RAMs, each copy with its own row rotation, three LUT4 per bit)
   take 10,962 against 5,000, the engines 29,840 against 26,000 and the
   Ethernet, control and flash logic 5,580 against 4,000. Keeping the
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
8. **The netlist smoke test has passed only on a netlist of the working
   tree of 13:34**, before the lane rework and the new units, not on a
   committed netlist (about 95 min).
9. **Hold is unchecked on the committed design.** `flow/check_timing.py`
   reads nextpnr's hold report after routing and fails on any violation,
   but no seed of the committed design has routed (item 1), and nextpnr
   does not time the edge clocks, the gearing or the pins in any case.
10. **CI does not place and route.** It synthesizes the whole design and
    packs it for the device, because one place-and-route run takes about an
    hour. `make full` places, routes and packs seeds 1 to 4. CI itself now
    takes about 37 minutes, above the 20 it aims at: on a clean clone of
    commit aa752f0 the tests took 16.5 min, the planted faults 8 min and
    synthesis with packing 12.5 min. The top-level testbench and its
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
16. **The out-of-context runs of the lane side and the event builder
    synthesize without `-nowidelut`**, unlike the whole-design flow, and the
    spy unit alone reached 158.35 MHz on `clk_lane` against 160 on its one
    seed run after the side copies (`doc/spy.rst`), limited by a memory
    output register placed six rows from its block RAM.
17. **The lane-side testbench rebuilds by file dates**, not by content.
