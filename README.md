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
| `make netlist-smoke` | smoke case on the synthesized netlist | 100 min |
| `make engine-ooc`, `make lane-ooc` | engine and lane side alone, out of context | 20 min each |
| `make full` | every full-size result from the committed files, place and route of seeds 1 to 4 and the netlist smoke test included | about 5 h |

`build/` holds every product and is never committed. `make full-pnr` is
skipped only when the content of its inputs is unchanged (`tools/stage.py`).

## Status

The simulation figures below come from commit 474a11f and later: every run of
the full top-level set passes there, and the CI set passes again at 59c8829
with the later lane-side fixes. The whole-design place-and-route figures come
from run 010 (`runs/full_010/`), the netlist of commit c780ca9 placed with
the heap placer on four seeds; the calibration multiplier of commit 21f2ef5
came after it and has not been placed and routed. The netlist smoke test
passed on the same netlist.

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
| Netlist smoke test | Passed on the netlist of commit c780ca9 (run 010): 9 events, 3 compared, none mismatched, latency 1200 ns | `make netlist-smoke` |
| Engine alone at 133 MHz in its strip | Met: 156.8, 154.5, 153.2 MHz (commit ee78cdf) | `runs/engine_ooc/` |
| Lane side alone at 160 MHz | Met: 160.8, 170.1, 175.1 MHz (commit d4c2a79) | `doc/lane_side.rst` |
| Ethernet unit alone at 166 MHz | Met: 171.2, 177.3, 179.7 MHz | `doc/ethernet.rst` |
| Event builder alone at 133 MHz | Met: 145.1, 139.3, 133.3 MHz (commit 21f2ef5, seed 3 by 0.3 MHz) | `runs/builder_ooc/` |
| Whole design closed at 120, 100 and 125 MHz, hold too, on the committed seed and one of three others | Not met. Run 010 (commit c780ca9), seed 1: `clk_lane` 110.6, `clk_proc` 96.6, `clk_eth` 106.1 MHz, `clk_check`, `clk_hram` and `eth_rxc` met, no hold violation; seeds 3 and 4: 107.3/93.1/111.8 and 109.0/92.1/108.0 MHz; seed 2: stopped by the 3-hour limit of the flow in routing | `runs/full_004/` to `runs/full_010/` |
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

1. **Timing is not closed on the device.** With every unit in, the
   committed seed of run 010 (commit c780ca9, heap placer, no
   `--timing-allow-fail`) reaches 110.6 MHz on `clk_lane` (target 120),
   96.6 MHz on `clk_proc` (100) and 106.1 MHz on `clk_eth` (125), and meets
   `clk_check`, `clk_hram` and `eth_rxc`, with no hold violation reported.
   Seeds 3 and 4 miss the same three clocks, seed 4 `clk_check` too, and
   seed 3 one crossing (`clk_eth` to `clk_proc`, 8.54 ns against 8.0).
   The worst paths are the receivers in the middle columns fed from the I/O
   registers at the edges, the engines' phase counts restarted from the
   builder's column register, the bank CRC register and the flash request
   registers spread over the die, and the calibration multiplier (fixed in
   commit 21f2ef5, not yet routed); each has one or two LUT levels and 7 to
   9 ns of routing (`runs/full_010/`). The heap placer leaves the lane logic
   and the event builder in the middle columns, because the floorplan fixes
   only the multipliers and block RAMs; boxes stalled the static placer
   (`doc/floorplan.rst`) and have not been tried with the heap placer. The
   units alone meet their out-of-context targets.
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
8. **A place-and-route seed takes close to the flow's 3-hour limit.** The
   heap placer takes 40 to 55 minutes and routing 97 to 103 minutes per
   seed with four seeds side by side (run 010), and seed 2 of run 010,
   still routing after 124 minutes, was stopped by the limit. Flip-flops
   whose clock and set/reset form a class of their own (the falling-edge
   stop copies of the divider release, the HyperRAM clock gate) need a tile
   without other flip-flops, so the heap placer needs its cell search
   unbounded and puts them far from their sinks, which makes their
   half-cycle paths long.
9. **Hold is checked only where nextpnr times it.** Every routed seed of
   runs 009 and 010 reports no hold violation (`flow/check_timing.py`
   reads nextpnr's hold report after routing), but nextpnr does not time
   the edge clocks, the gearing or the pins.
10. **CI does not place and route.** It synthesizes the whole design and
    packs it for the device, because one place-and-route seed takes about
    two and a half hours. `make full` places, routes and packs seeds 1 to 4. CI itself now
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
18. **The top-level Ethernet reset runs count the first cycle from
    `rst_eth`**, while every unit now leaves reset one cycle later through
    its own reset copy. The first-cycle access is still answered (status 0
    in the `ethernet_reset` and `flash_reset` runs), but the runs do not
    check the copies' release cycle itself.
