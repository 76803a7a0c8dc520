# Engine out-of-context timing run

The network engine (`cnn_engine`) was synthesized alone and placed and routed
in its planned strip: the left half of DSP row 34 of the LFE5U-85F (speed grade
7, CABGA554) between EBR rows 22 and 46, with `clk_proc` constrained to 133 MHz
(a third above the 100 MHz processing clock) and `clk_eth` to 125 MHz. The
final netlist meets both clocks on all three seeds, with no hold violation,
and the schedule holds `ENGINE_LATENCY` at 82 cycles against the budget of 85.
Attempts 0 to 3 came before the second timing pass and are kept as they were
recorded.

## Commands

```
python3 tools/gen_schedule.py       # rtl/engine_schedule_pkg.sv, about 2 minutes
make -C tb/engine test              # 298 passed, 0 failed
make -C flow/engine_ooc synth
make -C flow/engine_ooc -j3 pnr     # seeds 1, 2 and 3 side by side, one core each
make -C flow/engine_ooc check       # fails on a missed clock or a hold violation
make -C flow/engine_ooc picture
```

Synthesis is `read_slang` followed by `synth_ecp5 -top cnn_engine -abc9`.
Placement and routing is `nextpnr-ecp5 --85k --package CABGA554 --speed 7
--out-of-context --placer heap --threads 1`, with `flow/engine_ooc/strip.py`
run before placement. It sets both clocks, constrains every cell to the box x
1 to 57, y 22 to 46, puts group g of the engine on the DSP block at x = 4 + 9g
and its weight memory on the EBR site at x = 6 + 9g of row 46. The committed
seed is 1.

## Final run (attempt 10)

| Figure | Before (attempt 3) | After (attempt 10) |
|---|---|---|
| LUT4 positions (nextpnr total) | 9,808 | 8,067 |
| LUT4 / CCU2C / TRELLIS_DPR16X4 cells | 8,814 / 497 / 0 | 7,097 / 305 / 60 |
| TRELLIS_FF | 8,499 | 7,861 |
| DP16KD / MULT18X18D | 8 / 24 | 8 / 24 |
| Placement box | x 1 to 64, y 14 to 46 | x 1 to 57, y 22 to 46 |
| `ENGINE_LATENCY` | 84 | 82 |
| Layer turnaround | 5 | 5 |

| Seed | clk_proc | clk_eth | Hold violations |
|---|---|---|---|
| 1 | 150.44 MHz | 241.20 MHz | 0 |
| 2 | 152.74 MHz | 246.61 MHz | 0 |
| 3 | 151.01 MHz | 265.25 MHz | 0 |

Worst `clk_proc` paths of the final run:

```
seed 1: clk-to-q  0.46  groups[2].group.pair_low[0] ... setup entry.0.9$DPRAM_COMB1.WD    6.65 ns (2.57 logic, 4.07 routing)
seed 2: clk-to-q  0.46  groups[3].group.pair_high[0] ... setup entry.0.4$DPRAM_COMB1.WD   6.55 ns (2.57 logic, 3.98 routing)
seed 3: clk-to-q  3.45  groups[1] multiplier P13 ... setup pair_high[0].DI                6.62 ns (4.58 logic, 2.04 routing)
```

All three lie inside one group: the accumulate adders into a parked entry,
and the multiplier into the pair adders. Every engine has them, and none of
them crosses the strip.

nextpnr analyses hold on every run and prints a count of hold violations only
when there is at least one, so the check reads the count from the log after
routing and fails when the log has no timing summary after routing at all.

The picture `placement_seed1.png` shows the placed cells of seed 1 in the
final run (blue shade is logic density, red the multipliers on row 34, green
the block RAMs on EBR row 46). The black frame is the box.

## Attempts

| Attempt | Change | LUT4 / CCU2C / FF | Box | clk_proc (seeds 1, 2, 3) | Worst path and cause |
|---|---|---|---|---|---|
| 0 | First netlist | 8,289 / 490 / - | x 2-57, y 23-46 | not placed | HeAP found no legal placement |
| 1 | Operand multiplexer as an indexed table | 8,235 / - / - | x 2-57 and x 1-64, y 23-46 | not placed | HeAP found no legal placement in either box, the static placer did not converge in 15 minutes and was stopped |
| 1 | Same netlist, no box (baseline) | 8,235 / - / - | none | 83.88 MHz (seed 1) | look-ahead slot counter (modulo add) into the fetch table and the shift lookup, 11.92 ns |
| 2 | Look-ahead counters registered, shift lookup split over two stages, rounding constant decoded a cycle early | 9,085 / - / - | none / x 1-64, y 14-46 | 108.47 / 108.84 MHz | shift and clamp into the hidden registers across the box, 9.19 ns with 6.08 ns routing |
| 3 | Clamped activations registered in the group, write-back one cycle later (turnaround 4 to 5, latency 77 to 84) | 8,814 / 497 / 8,499 | x 1-64, y 14-46 | 121.76 / 123.89 MHz (seeds 1, 2) | operand multiplexer to a distant DSP, and the logit clamp |
| 4 | Operand register with bypass, rounding in the bias, logit clamp split, new schedule search (latency 81) | 6,522 / 426 / 7,354 | x 1-57, y 22-46 | 131.94 MHz (seed 1) | a control register shared by groups 0 and 4, placed between them, into the entry select of group 0 |
| 5 | Group controls and weight addresses kept per group, write enables registered, four parked entries, corrected entry window (latency 82) | 6,627 / 497 / 7,534 | as 4 | 149.28 / 151.29 / 127.91 MHz | shift to saturation mask through comparators on carry chains, 2.86 ns from x = 52 to group 0 |
| 6 | Masks made by shifting a constant | 7,116 / 305 / 7,499 | as 4 | 150.94 / 147.19 / 145.90 MHz | multiplier into the pair adders, and parked entry writes |
| 7 | Masks read from a constant table | 7,115 / 305 / 7,488 | as 4 | 134.83 / 140.63 / 146.58 MHz | slot counter through the schedule table and the event tag into a weight address, 5.88 ns routing |
| 7b | Schedule tables read into a register in E-4, event tag added in E-3 | 7,078 / 302 / 7,574 | as 4 | 143.93 / 142.03 / 143.06 MHz | weight RAM clock-to-output, parked entry writes |
| 8 | First-layer neurons trade places to share ring taps, eight annealing chains (latency 82) | 7,087 / 302 / 7,598 | as 4 | 140.45 / 145.69 / 138.79 MHz | entry select through the LUT RAM read, the base multiplexer and both adders, 7.1 to 7.2 ns |
| 9 | Parked entry read a cycle early | 7,098 / 305 / 7,836 | as 4 | 144.80 / 147.17 / 148.65 MHz | weight RAM of group 4 placed at x = 15, 25 columns from its multipliers, clock-to-output into the fabric register |
| 9b | Weight memories placed below their groups | as 9 | as 4 | 149.61 / 141.50 / 149.70 MHz | saturation mask of group 0 placed at x = 50: yosys had read the mask table as a ROM, and its output registers lost the keep and were merged with group 5's |
| 10 | Masks made by shifting a constant again, so every group keeps its own mask registers | 7,097 / 305 / 7,861 | as 4 | 150.44 / 152.74 / 151.01 MHz | see the final run |

In attempt 4, the static placer reached 136.04 MHz on seed 1. In attempt 5 it
reached 151.29 MHz on seed 3, but it stayed in strict legalisation on seed 1
for 28 minutes and was still spreading on seed 2, so both were stopped and the
flow stays on HeAP.

## Causes and fixes

The worst path of attempt 3, from `select[4]` into a multiplier A port, went
through six LUT levels of the operand multiplexer in one cycle. An operand
register now sits between every multiplexer and its multiplier, and the
multiplexer works in E-1. A result read exactly one turnaround after its last
operation comes from the activation register of its group instead of the
hidden register, which it reaches a cycle later, so the turnaround stays at 5
cycles and the extra stage costs no latency.

The logit clamp of attempt 3 ran the shift amount through comparators into the
set and reset pins of the logit register. The rounding constant is now added
to the bias by the image tool, the saturation masks come from a 16-entry table
a cycle ahead, and the output group registers the shifted logit with its two
saturation flags and clamps it while the sigmoid address is formed.

Attempts 4, 5 and 9b showed a problem of synthesis rather than of the design.
Yosys merges registers with identical inputs, and two groups whose schedule
columns happen to be equal then share one control register and its decode,
placed between the groups. The registers that feed each group are now in a
process marked `keep`. The mark does not survive where yosys turns a constant
table and its register into a ROM, which happened to the saturation masks in
attempt 9b, so the masks are made without a table.

The schedule search fills 245 of 270 issue slots as before. It anneals the
priority, release delay and preferred group of every neuron over eight chains
and keeps the best schedule, and each group has four parked accumulator
entries instead of moving sums between groups. A fault in the first version,
where a parked entry was released one cycle before the accumulate stage read
it, failed every event of the unit test on one schedule. The schedule check
now tracks every entry, and it reports this fault when the old window is put
back.

## Not checked and open

- The customer's share is 6,500 LUTs per engine, and the engine uses 8,067
  LUT4 positions. The operand multiplexers (14.2 sources per multiplier on
  average) are the largest part. Synthesis with `-nowidelut` gives 6,501 LUT4
  instead of 7,097 for the same netlist, which is a setting of the full flow.
  Its timing was not run.
- The weight memories are inferred, and the inferred DP16KD has no output
  register, so a block RAM read takes 5.05 ns of its cycle. With the memories
  below their groups this is no longer a worst path.
- The schedule registers shared by groups with equal columns (the operand
  selects and the slot bits of the weight addresses) are still merged by
  yosys. None of them is on a worst path.
- Only seeds 1 to 3 were run, and only out of context. The strip has not been
  timed inside the full design.

## Strip moved to the whole-chip floorplan

The whole-chip floorplan (`doc/floorplan.rst`) leaves the first DSP block of
each row to the lanes, so engine 0 takes the six blocks from column 13 and
its weight memories the EBR sites at columns 15 + 9g of row 46. The strip
moved with it to columns 12 to 66 and rows 16 to 46, and synthesis now uses
`-nowidelut` like the whole-design flow instead of `-abc9`.

```
make -C flow/engine_ooc -j3 BUILD=build/engine_ooc_new   (commit 930ba3b, RTL as at 55a8b91)
seed     clk_proc MHz    clk_eth MHz   hold  result
1              154.80         266.67      0  pass
2              157.08         245.22      0  pass
3              156.52         275.48      0  pass
```

| Figure | Strip at column 1, `-abc9` | Strip at column 12, `-nowidelut` |
|---|---|---|
| `clk_proc`, seeds 1 to 3 | 150.4, 152.7, 151.0 MHz | 154.8, 157.1, 156.5 MHz |
| LUT4 | 7,097 | 6,501 |
| CCU2C | 305 | 305 |
| Flip-flops | 7,861 | 7,861 |

The hold column counts the hold violations that nextpnr prints after routing.
It prints none when it finds none, and the check reads the log to the end of
routing first. The picture is `placement_strip_x12.png`.

## Select count copied per group

Each of the six groups now reads its operand selects with its own copy of
the phase count (commit 4c7567b), because the single count was the worst
`clk_proc` path of whole-design run 006. The strip was run again at commit
ee78cdf:

```
make engine-ooc
seed     clk_proc MHz    clk_eth MHz   hold  result
1              156.84         279.96      0  pass
2              154.54         251.13      0  pass
3              153.19         262.67      0  pass
```

The unit keeps its target of 133 MHz on all three seeds.

With the column-0 flag copied into plain registers in each engine (commit
62668c5), seeds 1 and 2 of the strip were run again:

```
seed 1: Max frequency for clock 'clk_proc': 157.06 MHz (PASS at 133.01 MHz), clk_eth 277.32 MHz
seed 2: Max frequency for clock 'clk_proc': 149.90 MHz (PASS at 133.01 MHz), clk_eth 241.84 MHz
```

Neither seed reports a hold violation. Seed 1 is limited by a multiplier's
product into its pair sum (6.37 ns), seed 2 by `slot` into the enable of
`event_valid` (6.67 ns). Seed 3 was not run.
