# Whole-design run 010: every timing fix of the session, four seeds

The netlist is that of commit c780ca9: the kept instances and folded
controls of run 009, plus the per-side and per-group register copies of the
lane side and the divider release, the spy's side copies of its memory
controls, one Ethernet reset copy per unit, the control reads in two
registered stages and the configuration writes copied per engine. The
calibration multiplier of commit 21f2ef5 is not in it. Seeds 1 to 4 ran side
by side with the heap placer of `flow/pnr.sh`, without `--timing-allow-fail`
and without any allow-unconstrained option, within the flow's 3-hour limit.

```
IMAGE_FOLDER=.../out/image BUILD=.../out yosys -c flow/synth.tcl
BUILD=.../out flow/pnr.sh --seed N        (N = 1 to 4)
```

| Figure | Run 009 | Run 010 |
|---|---|---|
| LUT4 | 52,386 | 52,635 |
| Flip-flops | 57,011 | 58,176 |
| TRELLIS_COMB after packing | 65,104 (77 %) | 65,387 (78 %) |
| DP16KD, MULT18X18D | 147, 97 | 147, 97 |

## Placement

Seeds 1 and 3 first stopped in the heap placer's analytic step with `Unable
to find legal placement for cell 'clocks.release_control.sides[1].stop_copy'`,
and seed 2 on `builder.copies[0].copy.held`, after the 10,000 attempts the
placer allows a cell. Both are flip-flops whose clock and set/reset form a
class of their own, which needs a tile without other flip-flops. A bound of
`--placer-heap-cell-placement-timeout 1` stayed at 10,000 in the log, so the
three seeds were started again at 21:53 with the bound off (commit ee78cdf).
Seed 4 had passed that step and kept its first start.

| Seed | Analytic placement | Annealing | Routing | Result |
|---|---|---|---|---|
| 1 | 2,233 s | 395 s | 6,206 s | Routed |
| 2 | 2,766 s | 556 s | stopped after 7,423 s with 851 connections unrouted | Stopped by the 3-hour limit |
| 3 | 2,709 s | 587 s | 6,159 s | Routed |
| 4 | 2,468 s | 587 s | 5,843 s | Routed |

## Routed results

| Clock | Target | Run 009, best | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `clk_lane` | 120 MHz | 95.6 | 110.6 | not routed | 107.3 | 109.0 |
| `clk_proc` | 100 MHz | 92.6 | 96.6 | not routed | 93.1 | 92.1 |
| `clk_eth` | 125 MHz | 92.1 | 106.1 | not routed | 111.8 | 108.0 |
| `clk_check` | 120 MHz | 205.3 | 192.6 | not routed | 125.1 | 101.4 |
| `clk_hram` | 100 MHz | 189.5 | 262.2 | not routed | 196.9 | 109.4 |
| `eth_rxc` | 125 MHz | 183.0 | 159.3 | not routed | 171.6 | 177.5 |
| Hold violations | 0 | 0 | 0 | not routed | 0 | 0 |
| Crossings over their bound | | 1 | 0 | not routed | 1 | 0 |

```
ERROR: Max frequency for clock              '$glbnet$clk_lane': 110.61 MHz (FAIL at 120.02 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_proc': 96.63 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_eth': 106.13 MHz (FAIL at 125.00 MHz)
hold violations after routing: 0  pass                                    (seed 1)
posedge clk_eth -> posedge clk_proc                 8.54      8.00  FAIL  (seed 3)
```

Seed 2 was still resolving its last congested connections when the flow's
3-hour limit stopped it (`timeout 10800` in `flow/pnr.sh`), so it has no
routed figure. Every clock of the three routed seeds improved on the best
seed of run 009, and `clk_check`,
`clk_hram` and `eth_rxc` meet their targets on seeds 1 and 3. No seed meets
`clk_lane`, `clk_proc` or `clk_eth`, so issue-level closure is not reached.
The long nets of the earlier runs are mostly gone. Seed 1 has 171 routed
connections of 5 ns or more driven in `clk_lane` and 2 in `clk_eth`, where
seed 1 of run 009 had 350 and 678. In `clk_proc` the count grew from 663 to
772, most of them the tower writer's block writes to the window copies,
which still fit the 10 ns period. The worst paths now have one or two LUT
levels and 7 to 9 ns of routing.

| Clock | Worst path (seeds) | Logic | Routing | Cause | Next fix |
|---|---|---|---|---|---|
| `clk_lane` | `lanes.rx_word` to a receiver's `state` or `frame_count` (1, 3, 4) | 1.71 ns | 7.3 to 7.6 ns | The receivers sit in the middle columns, far from the I/O registers at the edges (picture) | Pull the lane logic beside its pins, or a register at the receiver input with the latency taken out elsewhere |
| `clk_proc` | `builder.column_index` to an engine's `slot` or `slot_select` copies (1, 4) | 1.50 ns | 8.85 to 9.36 ns | Every phase count of an engine restarts from the builder's column register | Restart the counts from the engine's registered column, one cycle later at the next count |
| `clk_proc` | Calibration gain to product through the multiplier (3) | 3.96 ns | 6.79 ns | The one free multiplier is far from the gain RAM | Fixed after this run (commit 21f2ef5), not yet routed |
| `clk_eth` | `control.crc_state` to itself (1, 3), `flash.request_data` to `flash.reload_count` (4) | 1.9 to 2.1 ns | 6.8 to 7.5 ns | The bank CRC register and the flash registers are spread between their pins and the control unit | Keep the CRC next to the configuration-write copies, register the flash requests by the flash pins |
| `clk_check` | Rising stop copy to its falling copy, half a cycle (4) | 0.46 ns | 4.47 ns | The falling copy is a class of its own and is placed wherever a tile has no other flip-flop | Place the pair by hand beside its ECLKSYNCB, or move the falling copy into the I/O logic |
| `clk_eth` to `clk_proc` | `capture.window.held_write_data` to `capture.write_address` (3) | 1.71 ns | 6.83 ns | The held word crosses to the capture unit over the die | Register it on the capture side before use, as the bound allows |

## Placement picture

![Placement of seed 1](placement_seed1.png)

The picture is of seed 1, the committed seed. As in run 009, the engines
(red, purple, green, brown) fill the four quadrants around their DSP and
block RAM rows, the spy memories (yellow) sit at the sides, and the lane
logic (blue) and the event builder (orange) take the middle columns. The
lane side's worst paths come from that order.

## Not checked

No bitstream was packed, because nextpnr stops on the failing clocks, so the
multiboot image was not rebuilt from this run. nextpnr does not time the
edge clocks, the gearing or the pins. `long_nets.tsv` of each seed lists
every routed connection of 3 ns or more.
