# Whole-design run 011: the calibration multiplier, four seeds

The netlist is that of commit 8932842: run 010's netlist plus the
calibration multiplier with its own registers (commit 21f2ef5). It shows what
run 010's fixes leave once the calibration path is gone, and it ran beside
run 012, which carries the next fixes. Seeds 1 to 4 ran side by side with the
heap placer of `flow/pnr.sh`, without `--timing-allow-fail` and without any
allow-unconstrained option, within the flow's 3-hour limit.

```
IMAGE_FOLDER=.../out/image BUILD=.../out yosys -c flow/synth.tcl
BUILD=.../out flow/pnr.sh --seed N        (N = 1 to 4)
```

Synthesis gave 52,674 LUT4 and 58,159 flip-flops, 147 DP16KD and 97
MULT18X18D, packed into 65,398 TRELLIS_COMB (78 %).

| Seed | Analytic placement | Annealing | Routing | Result |
|---|---|---|---|---|
| 1 | 2,170 s | 560 s | 6,537 s | Routed |
| 2 | 3,365 s | 669 s | 5,967 s | Routed, about 12 minutes inside the limit |
| 3 | 1,354 s | 698 s | 6,682 s | Routed |
| 4 | 1,505 s | 598 s | 5,940 s | Routed |

## Routed results

| Clock | Target | Run 010, seed 1 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `clk_lane` | 120 MHz | 110.6 | 102.4 | 107.0 | 102.7 | 108.6 |
| `clk_proc` | 100 MHz | 96.6 | 82.6 | 88.1 | 93.2 | 93.4 |
| `clk_eth` | 125 MHz | 106.1 | 103.3 | 103.0 | 111.2 | 101.6 |
| `clk_check` | 120 MHz | 192.6 | 193.5 | 227.1 | 102.1 | 215.3 |
| `clk_hram` | 100 MHz | 262.2 | 288.7 | 298.2 | 388.8 | 269.4 |
| `eth_rxc` | 125 MHz | 159.3 | 193.8 | 212.8 | 192.4 | 195.7 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 |
| Crossings over their bound | | 0 | 0 | 1 | 1 | 1 |

```
ERROR: Max frequency for clock              '$glbnet$clk_lane': 108.64 MHz (FAIL at 120.02 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_proc': 93.43 MHz (FAIL at 100.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_eth': 101.63 MHz (FAIL at 125.00 MHz)
hold violations after routing: 0  pass                                    (seed 4)
posedge clk_eth -> posedge clk_proc                 8.60      8.00  FAIL  (seed 4)
```

No seed is better than seed 1 of run 010 on every clock. The calibration path
is gone from the reports, and with it the paths below come forward. Most of them
recur on several seeds.

| Clock | Worst path (seeds) | Logic | Routing | Cause | Fix |
|---|---|---|---|---|---|
| `clk_proc` | `builder.column_index` to an engine's `slot_next` (1 to 4) | 1.50 ns | 9.2 to 10.6 ns | 88.1 | As in run 010 | Column-0 flag a cycle ahead (commit 62668c5, run 012) |
| `clk_lane` | `spy.capture.state` to `spy.host_value` (1, 3) | 2.48 ns, 8 LUTs | 7.3 ns | 107.0 | The spy's host value multiplexer is fed from the capture state machine across the die | Cut inside the spy, after run 012 |
| `clk_lane` | `rst_lane` to the spy's `answer_data` set/reset (4) | 1.65 ns | 7.56 ns | 107.0 | One lane reset register drives the spy at the bottom of the die | Lane reset copy for the spy, after run 012 |
| `clk_eth` | `sequencer.lane_soft_count` through the lane heartbeat's `in_reset` into the spy window (1, 4), `proc_soft_count` into `control.reg_read_data` (3) | 1.50 to 2.12 ns | 6.9 to 8.3 ns | 103.0 | The reset requests and in-reset flags are logic after registers, used across the die | Registered requests and flags, after run 012 |
| `clk_lane` | `lanes.rx_word` to a receiver's `frame_count` (2) | 1.71 ns | 7.64 ns | As in run 010 | Receive pipeline (commit 72ada6e, run 012) |
| `clk_eth` | `flash.header_left` to `flash.data_left` (2) | 2.12 ns, 8 LUTs | 7.59 ns | The flash unit's transfer counters, spread between the control unit and the flash pins | Not yet addressed |
| `clk_check` | `side_reset` to the falling stop copy (3) | 0.82 ns | 4.08 ns | 227.1 | Falling copy placed far away, half a cycle | Stop registers placed by hand (commit 79b34ef, run 012) |
| `clk_eth` to `clk_proc` | `capture.window.held_write_data` into the capture decode (2, 3, 4) | | | As in run 010 | Bundle copied into `clk_proc` first (commit 532af5c, run 012) |

## Placement picture

![Placement of seed 4](placement_seed4.png)

Seed 4 is drawn. The order of units is that of run 010: the engines in the
four quadrants, the spy memories at the sides, the lane logic (blue) and the
event builder (orange) in the middle columns.

## Not checked

No bitstream was packed, because nextpnr stops on the failing clocks.
nextpnr does not time the edge clocks, the gearing or the pins.
