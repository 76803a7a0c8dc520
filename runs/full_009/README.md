# Whole-design run 009: kept instances, heap placer

The netlist is the RTL of commit eccee83 with the engine's select count
copied per group (commit 4c7567b) and the synthesis of commit 6feebbd: every
engine, receiver, spy lane and window copy kept as an instance of its own,
and the rare flip-flop controls folded into the logic. The timing fixes of
the lane side, the spy and the Ethernet reset (commits 7a4d75a to c780ca9)
are not in it. Seeds 1 to 4 ran with the static placer, then seeds 1 and 2
with the heap placer, all without `--timing-allow-fail`.

```
BUILD=.../out  flow/pnr.sh --seed N --placer static   (N = 1 to 4)
BUILD=.../outH flow/pnr.sh --seed N --placer heap     (N = 1, 2)
```

| Figure | Run 007 | Run 009 |
|---|---|---|
| LUT4 | 50,313 | 52,386 |
| Flip-flops | 56,237 | 57,011 |
| TRELLIS_COMB after packing | 62,783 (75 %) | 65,104 (77 %) |
| Routed connections of 3.5 ns or more from one engine, spy lane, receiver or window copy into another | 2,205 (run 006, seed 3) | 0 (seeds 1 and 2) |

## Placement

The static placer converged on all four seeds and entered `Strict
legalising 89942 cells...` at 20:16. Seeds 3 and 4 were stopped after 3
minutes in that step to free cores for the heap placer, seeds 1 and 2 after
30 minutes, none with a result. The heap placer placed both of its seeds:

| Seed | Analytic placement | Annealing | Routing | Total |
|---|---|---|---|---|
| 1 | 1,413 s | 724 s | 7,495 s | about 2 h 40 min |
| 2 | 1,704 s | 756 s | 6,657 s | about 2 h 35 min |

## Routed results

| Clock | Target | Run 006, seed 3 | Run 009, seed 1 | Run 009, seed 2 |
|---|---|---|---|---|
| `clk_lane` | 120 MHz | 78.9 | 95.6 | 92.1 |
| `clk_proc` | 100 MHz | 93.5 | 86.7 | 92.6 |
| `clk_eth` | 125 MHz | 72.9 | 92.1 | 86.8 |
| `clk_check` | 120 MHz | 85.0 | 112.7 | 205.3 |
| `clk_hram` | 100 MHz | 110.0 | 93.7 | 189.5 |
| `eth_rxc` | 125 MHz | 147.3 | 166.3 | 183.0 |
| Hold violations | 0 | 0 | 0 | 0 |

```
ERROR: Max frequency for clock              '$glbnet$clk_lane': 95.59 MHz (FAIL at 120.02 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_proc': 86.72 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_eth': 92.12 MHz (FAIL at 125.00 MHz)
hold violations after routing: 0  pass
posedge clk_eth -> posedge clk_proc                 8.42      8.00  FAIL     (seed 1)
```

The worst paths are those that the later commits fix, and one new one:

| Clock | Worst path (seed) | Logic | Routing | Fix |
|---|---|---|---|---|
| `clk_lane` | `receive[11].receiver.crc` to `crc_error_any` (1) | 1.92 ns | 8.54 ns | Reduced per side first (commit d4c2a79) |
| `clk_lane` | Lane reset to `receive[1].receiver.present_word` (2) | 1.08 ns | 9.78 ns | Reset copy per group of eight lanes (d4c2a79) |
| `clk_proc` | `calibration.gain` to `calibration.product` through the multiplier (1, 2) | 3.96 ns | 6.84 to 7.57 ns | Multiplier input and output registers |
| `clk_eth` | Ethernet reset to `flash.step` (1, 2) | 1.29 ns | 9.56 to 10.23 ns | Reset copy per unit (7a4d75a) |
| `clk_check` | Rising stop to its falling copy, half a cycle (1) | 0.46 ns | 3.98 ns | Stop registers per side (d4c2a79) |
| `clk_hram` | HyperRAM clock gate to the `hram_ck` output cell, half a cycle (1) | 0.56 ns | 4.78 ns | Not fixed: keep the gate beside its pin |

`long_nets.tsv` of each seed lists every routed connection of 3 ns or more.
Of those of 5 ns or more in `clk_lane`, the spy's shared memory controls
(`address_a`, `address_b`, `host_value`, the write enables) make up most,
and the Ethernet reset makes up most of those in `clk_eth`, both fixed in
the netlist of run 010.

The calibration multiplier is the only multiplier not placed by the
floorplan. Every free multiplier site lies far from its gain RAM, so the
multiplier now uses its input and output registers, with the window pick
and the gain read merged into one cycle so that the calibration keeps its
latency (commit after this record, not in run 010).

## Placement picture

![Placement of seed 2](placement_seed2.png)

The heap placer leaves the engines (red, purple, green, brown) around their
DSP and block RAM rows over the whole height of the die, and puts the lane
logic (blue) and the event builder (orange) in the middle columns, between
the spy memories (yellow) at the sides and the engines. Pulling the lane
logic back to the columns beside its pins is the next floorplan step.

No bitstream was packed, because nextpnr stops on the failing clocks.
