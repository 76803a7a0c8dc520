# Event builder out of context

The whole event builder (`event_builder` with its eight window copies, seed finder, tower writer, calibration and ranking) was synthesized alone and placed and routed out of context on the LFE5U-85F, grade 7, CABGA554, with `clk_proc` at 133 MHz, a third above the 100 MHz processing clock, and `clk_eth` at 125 MHz. All three placer seeds of the final RTL meet both clocks with no hold violation. The run is `flow/builder_ooc/run.sh`, which calls Yosys 0.69 (`read_slang`, `synth_ecp5`) and nextpnr-ecp5 0.11.1 once per seed, two seeds at a time on one core each:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --pre-place flow/builder_ooc/floorplan.py \
  --placer static --threads 1 --seed N --json event_builder.json --detailed-timing-report \
  --write routed_N.json --report report_N.json
```

`flow/builder_ooc/floorplan.py` sets both clocks and keeps each window copy in a box beside the EBR sites that the plan gives its engine: copies 0 to 3 in EBR row 22, copies 4 to 7 in row 70, two copies to each half-row, each box within ten rows of its EBR row. The seed finder, writer, calibration and ranking are left free, so the nets from them to the copies cross the die as they will in the card. After synthesis `flow/builder_ooc/port_registers.py` checks that every output bit of the builder comes from a register. `flow/builder_ooc/summary.py` then fails a seed that misses either clock, that reports a hold violation, or whose `clk_proc` critical path has a net spanning more than 30 tiles. Logs, netlists and reports stay in `build/builder/ooc/`. The final run took `ENGINE_LATENCY` 82 from `rtl/engine_schedule_pkg.sv`, which sets only the length of the ranking's due delay line.

The checks of the flow were each seen to fail on a bad input. `python3 flow/builder_ooc/summary.py --self-test` feeds the summary nine cases: one good report and eight bad ones (Fmax below the target, a missing clock, a long net on the critical path, a missing report, routing not finished, a hold line in the log, no LUT count, and the log of a real nextpnr run of a small probe whose capturing clock comes through a LUT, which nextpnr reports as one hold violation). It prints `self-test: 0 of 9 cases wrong`. `port_registers.py` on the netlist of the builder as handed over reports `2549 output bits of event_builder, 334 constant, 1800 not from a register` and fails.

## Final run

| Seed | clk_proc | clk_eth | Hold violations | Worst clk_proc path | Logic | Routing | Longest net |
|---|---|---|---|---|---|---|---|
| 1 | 139.28 MHz | 221.14 MHz | 0 | `finder.strip_centre` to `finder.second` | 2.03 ns | 5.15 ns | 8 tiles |
| 2 | 144.05 MHz | 251.64 MHz | 0 | `finder.strip_centre` to `finder.second` | 2.03 ns | 4.91 ns | 9 tiles |
| 3 | 142.47 MHz | 226.71 MHz | 0 | `finder.low` to `finder.list` | 2.33 ns | 4.69 ns | 9 tiles |

Synthesis gives 9,808 LUT4, 957 CCU2C, 184 DPR16X4, 8,657 flip-flops, 73 DP16KD and one MULT18X18D, which nextpnr packs into 13,492 TRELLIS_COMB. Some lines of the seed 1 log and of the summary:

```
Info: 	              DP16KD:      73/    208    35%
Info: 	          TRELLIS_FF:    8657/  83640    10%
Info: Max frequency for clock  'clk_eth': 221.14 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk_proc': 139.28 MHz (PASS at 133.01 MHz)
port_registers: 2549 output bits of event_builder, 334 constant, 0 not from a register
0 problems over 3 seeds (targets clk_proc 133 MHz, clk_eth 125 MHz, hold, critical nets within 30 tiles)
```

The worst paths are now local to the seed finder: a strip register through the local-maximum comparisons into a candidate register, and the ordered pair through the list comparisons into a list entry. The block RAM outputs of the copies reach their fabric registers by 6.56 to 6.70 ns on the three seeds, the next closest group.

## Attempts

| Attempt | Change | TRELLIS_COMB | FF | clk_proc, seeds 1, 2, 3 | Worst path and cause |
|---|---|---|---|---|---|
| 0 | RTL as handed over, clocks only, no copy boxes | 13,393 | 5,634 | 115.90, 109.05, 115.42 MHz | Seed select by the window step, neighbourhood compare and bad-lane OR into `touches`, eight LUT levels |
| 0 | The same netlist with the copy boxes | 13,393 | 5,634 | 99.67 MHz, seed 1 only | Seed list through a gate that synthesis named after copy 0, so it was pinned in copy 0's box, and back into the list comparison, 8.10 ns of routing |
| 1 | Columns registered, reads from `M`, ranker pipelined, records formed in the calibration, bad-lane rows marked in a register | not kept | not kept | 110.46, 119.23 MHz, seed 3 not kept | Block RAM output of copy 7 to its fabric register 76 tiles away, 5.05 ns clock to output and 4.20 ns routing |
| 1 | The same netlist with `--placer heap` | not kept | not kept | 103.04, 101.36 MHz, seeds 1 and 2 | `fill.valid` through `slot_write` into the clock enables of the seed finder, 8 ns routing |
| 2 | Two copies per half-row box, seed and settings held in each copy, energies into a shared register before the calibration | 13,351 | 8,071 | 127.47, 130.33, 125.57 MHz | Nine-input column energy sum mapped as full adders in LUTs; calibration window multiplexer into the gain address; writer tower selection into the energy adders |
| 3 | Energies added three at a time, calibration picks the window a cycle ahead, writer selects each phase a cycle ahead, due cycle from a delay line | 13,490 | 8,525 | 133.00, 134.44, 135.50 MHz | Block RAM output to its fabric register across the half-row box, 36 to 42 tiles |
| 4 | One box per copy | | | not placed | The static placer stayed in strict legalisation for over 20 minutes and was stopped. HeAP stopped with no legal place for a gate named after copy 0 |
| 5 | Control registers of the copies marked `keep`, read strobe registered in each copy, cells named after a copy input left out of the boxes (final) | 13,492 | 8,657 | 139.28, 144.05, 142.47 MHz | Seed finder, see above |

Attempt 0 fails on a chain of logic after a register that changes once per event. The seed is now registered before its neighbourhood is tested, and the rows whose neighbourhood holds a bad lane are marked once per side, so the test is one row lookup.

In attempt 1 the block RAMs of the copies spread over two EBR rows across the whole die, while the copies' logic stayed in the middle. A block RAM output without its register leaves 5.05 ns after the clock, so it can travel only about 2.4 ns at 133 MHz. Placing each copy beside its EBR sites, as the plan places it beside its engine, is what brings those paths back. It also turns every net from the shared logic into a copy into a long one, so each copy now takes its seed, the event parity and the edge rows into its own registers, and the window energies cross into one shared register before the calibration uses them.

Attempt 4 showed why the copies still shared logic. Synthesis merges registers with the same inputs, so the read strobe, the column counters, the mask and the settings copies of all eight copies became one register each, named after one of the copies, that drove the whole die. With one box per copy the placer could not put a gate feeding several boxes in any of them. The `keep` attribute on the always blocks of those registers keeps one of each per copy.

A further change was tried and dropped. The first of the three rotation steps was moved in front of the block register, so that the register bounds the rotation at three LUTs a bit. The flat synthesis gave 9,891 LUT4 against 9,808 without it, because the mapper already reaches three LUTs a bit on the flat netlist, and the step would have added a LUT to the block output path. It was not placed.

## Before and after

| Figure | Handed over | Final |
|---|---|---|
| LUT4 | 9,973 | 9,808 |
| CCU2C | 869 | 957 |
| DPR16X4 | 184 | 184 |
| TRELLIS_FF | 5,634 | 8,657 |
| TRELLIS_COMB after packing | 13,393 | 13,492 |
| DP16KD, MULT18X18D | 73, 1 | 73, 1 |
| clk_proc, seeds 1 to 3 without boxes | 109.05 to 115.90 MHz | not run |
| clk_proc, seed 1 with copy boxes | 99.67 MHz | 139.28 MHz |
| clk_proc, seeds 2 and 3 with copy boxes | not run | 144.05, 142.47 MHz |
| Output bits not from a register | 1,800 (`column_act`) | 0 |
| Cycle of `result_write` | `M + 17 + L` | `M + 17 + L` |

The LUT count hardly moves. Before the pass the cells of the rotation of the nine block outputs into row order, which carried the name `column_act`, numbered exactly 5,400, three LUT4 per bit, the least a rotation in LUTs can cost. The same rotation is in the copies after the pass, which take 6,433 LUT4 in all against 6,755 before. `doc/event_builder.rst` gives the arithmetic that keeps the rotation out of the block addresses. The registers grow by 3,000, of which the column registers take 1,800.

## Latency

The result is still written in cycle `M + 17 + L`, six cycles after the scores, so the 120-cycle total is unchanged. Inside the builder the reads start one cycle earlier, in `M`, which pays for the column register, and the column timeline at the engines stays `M+3` to `M+11`. The window energies are final in `M+13`, the records reach the ranking in `M+19` to `M+26`, and the pairwise order is complete in `M+27`. The ranking uses the six cycles after the scores as capture, comparison, positions and three placement cycles. The shortest engine latency that the builder accepts rises from 15 to 17 cycles, against 82 in the current schedule.

## Placement

![Placement of seed 1 of the final run](placement.png)

`placement.png` is drawn by `flow/seed_ooc/placement_png.py` from seed 1 of the final run. Each tile is a square of four lines, one per slice. Blue is logic, green is carry chain, grey is a register, orange a block RAM and red the cells of the critical path. The grey bands are the DSP rows (10, 34, 58) and the block RAM rows (22, 46, 70, 82). The eight copies sit on EBR rows 22 and 70, and the shared logic between them.

## After the settings handshake

The builder was run alone again at commit d4b6216, after the one-word
settings handshake (P7) and without copy boxes (`make builder-ooc`):

| Seed | `clk_proc` | `clk_eth` | Hold violations | Limiting path |
|---|---|---|---|---|
| 1 | 142.41 MHz | 213.17 MHz | 0 | `finder.low` to `finder.list` |
| 2 | 144.53 MHz | 217.96 MHz | 0 | `finder.strip_centre` to `finder.second` |
| 3 | 146.78 MHz | 205.30 MHz | 0 | `finder.strip_upper` to `finder.first` |

All three meet 133 MHz. The seed finder, not the copies, now limits the unit.

## After the calibration multiplier

With the window pick and the gain read merged into one cycle and the
multiplier's own registers in use (commit 21f2ef5):

| Seed | `clk_proc` | `clk_eth` | Hold violations | Limiting path |
|---|---|---|---|---|
| 1 | 145.07 MHz | 233.32 MHz | 0 | `calibration.issue_window` to the gain RAM address |
| 2 | 139.28 MHz | 225.73 MHz | 0 | `calibration.issue_window` to the gain RAM address |
| 3 | 133.32 MHz | 218.25 MHz | 0 | `calibration.issue_window` to the gain RAM address |

All three meet 133 MHz, seed 3 by 0.3 MHz. The merged cycle (1.50 ns of
logic, 5.4 to 6.0 ns of routing to the block RAM) now limits the unit, where
the multiplier path limited the whole design in runs 009 and 010.

## Synthesized as in the whole-design flow

`flow/builder_ooc/run.sh` now synthesizes as `flow/synth.tcl` does, with every
`window_copy` kept as a module of its own and without wide multiplexers
(`-nowidelut`). The RTL is that of commit 62668c5 (the column-0 flag for the
engines):

| Seed | `clk_proc` | `clk_eth` | Hold violations | Limiting path | Logic | Routing |
|---|---|---|---|---|---|---|
| 1 | 116.00 MHz | 181.29 MHz | 0 | `calibration.issue_window` to the gain RAM address | 1.69 ns | 6.93 ns |
| 2 | 127.21 MHz | 182.48 MHz | 0 | `calibration.issue_window` to the gain RAM address | 1.69 ns | 6.17 ns |
| 3 | 126.86 MHz | 154.54 MHz | 0 | `calibration.issue_window` to the gain RAM address | 1.69 ns | 6.19 ns |

```
seed 1: 116.00 MHz on clk_proc is below 133 MHz
seed 2: 127.21 MHz on clk_proc is below 133 MHz
seed 3: 126.86 MHz on clk_proc is below 133 MHz
3 problems over 3 seeds (targets clk_proc 133 MHz, clk_eth 125 MHz, hold, critical nets within 30 tiles)
```

No seed meets the 133 MHz target. The flat netlist with wide multiplexers had
reached 145.07, 139.28 and 133.32 MHz on the same path. Without `PFUMX` cells
the window multiplexer in front of the gain address takes more LUT levels,
and the gain RAM lies 18 to 23 tiles from the calibration logic. The path
still fits the card's 10 ns. Registering the gain address a cycle ahead is
not exact, because the first window's energy reaches the shared register only
in the cycle the pick starts, so it would need the calibration to start one
cycle later and the result timing of `doc/event_builder.rst` to move.

## Not checked

Out of context the clock ports have no driver, so nextpnr sees no clock skew, and the hold check covers the data paths against the register hold times only. The paths between `clk_eth` and `clk_proc` through the table RAMs are not timed. The ports carry no timing, so the paths from the lane side into the copies' registers and from the column registers into the engines were not timed here. The copy boxes follow the plan, but the full build does not constrain the builder yet. Only seed 1 of the handed-over RTL was run with the boxes, and the final RTL was not run without them. The full design was not rebuilt with the new builder.

## Eight jets with the energy-weighted time

`make builder-ooc` was run on the RTL of the eight-jet change (the working
tree over commit 0f5aa4a), with `BUILDER_OOC_JOBS=3` so that the three seeds
ran side by side. The change adds the time code to the stored tower, the time
adder to each window copy, the time divider and the record delay to the
calibration, and the fourth placement cycle to the ranking. All three seeds
meet 133 MHz with no hold violation, on the first run, so nothing was changed
for timing.

| Seed | `clk_proc` | `clk_eth` | Hold violations | Limiting path | Logic | Routing | Longest net |
|---|---|---|---|---|---|---|---|
| 1 | 136.56 MHz | 201.90 MHz | 0 | `copies[4].copy.read_phi` to the address of its block 4 | 1.48 ns | 5.84 ns | 23 tiles |
| 2 | 137.29 MHz | 198.69 MHz | 0 | `finder.low` to `finder.list` | 2.33 ns | 4.95 ns | 10 tiles |
| 3 | 140.53 MHz | 234.47 MHz | 0 | `finder.low` to `finder.list` | 2.39 ns | 4.72 ns | 10 tiles |

```
port_registers: 2553 output bits of event_builder, 146 constant, 0 not from a register
Info: 	        TRELLIS_COMB:   19220/  83640    22%
Info: Max frequency for clock 'clk_proc': 136.56 MHz (PASS at 133.01 MHz)
0 problems over 3 seeds (targets clk_proc 133 MHz, clk_eth 125 MHz, hold, critical nets within 30 tiles)
```

Neither the time adders nor the divider limit any seed. The worst paths are
the seed finder's, as before, and on seed 1 a read address of copy 4 that
crosses its box. The three runs took 5.6 minutes in all.

| Part (LUT positions, FF) | Before, commit 0f5aa4a | After |
|---|---|---|
| Window copies, eight | 7,496, 5,208 | 11,944, 7,360 |
| `jet_calibration` with `time_divider` | 275, 276 | 615, 802 |
| `jet_ranking` | 1,308, 1,031 | 1,371, 1,218 |
| `tower_writer`, `seed_finder`, rest | 3,520, 2,527 | 3,524, 2,695 |
| Whole builder, LUT4 and CCU2C | 9,781, 1,041 | 12,954, 1,874 |
| `clk_proc`, seeds 1 to 3 | 135.7, 137.0, 133.2 MHz (run 022) | 136.56, 137.29, 140.53 MHz |

The before figures are synthesis only, from a clean export of commit
0f5aa4a through the same Yosys command, and the before frequencies are those
of the release run 022 on the same RTL of the builder. One copy grows from
883 to 1,249 LUT4 and from 27 to 122 CCU2C, mostly for the gating of the
energy by the time code bits and the adders of the nine products.

The unit split in `summary.py` printed no figures for the window copies,
because the copies are kept as modules of their own and their cells are not
in the top module. The split now counts a kept module by its own cells, and
the self-test still reports 0 of 9 cases wrong.

Not checked: as before, the clock ports have no driver, the `clk_eth` to
`clk_proc` paths through the table RAMs are not timed, and the whole design
was not placed and routed with the new builder.
