# Whole-design run 012: the fixes of runs 010 and 011, eight seeds

The netlist is that of commit 79b34ef. Against run 011 it adds the column-0
flag that the builder sends a cycle ahead to the engines (62668c5), two
input registers in every receiver with the launch two lane words earlier
(72ada6e), the bank CRC in three LUT levels and the flash request decode
registered with the request (9bbbe4c), the capture request bundle copied into
`clk_proc` before its decode (532af5c), and the stop registers of the
divider release fixed beside their `ECLKSYNCB` (79b34ef). Seeds 1 to 4
started together with the heap placer of `flow/pnr.sh`, without
`--timing-allow-fail` and without any allow-unconstrained option, and seeds
5 to 8 started 50 minutes later on the same netlist, while run 011 was still
routing.

```
IMAGE_FOLDER=.../out/image BUILD=.../out yosys -c flow/synth.tcl
BUILD=.../out flow/pnr.sh --seed N        (N = 1 to 8)
```

Synthesis gave 52,734 LUT4, 3,361 CCU2C, 58,530 flip-flops, 147 DP16KD and
97 MULT18X18D, packed into 65,498 TRELLIS_COMB (78 %).

## Placement

| Seed | Analytic placement | Annealing | Routing | Result |
|---|---|---|---|---|
| 1 | more than 6,500 s, 12 iterations | | | Stopped by hand after 109 minutes, still in the analytic placer |
| 2 | more than 8,200 s, 16 iterations | | | Stopped by hand after 137 minutes, still in the analytic placer |
| 3 | 1,749 s | 550 s | 6,101 s | Routed |
| 4 | 4,663 s | 509 s | stopped after about 5,600 s with 19,624 connections unrouted | Stopped by the 3-hour limit |
| 5 | more than 5,200 s, 10 iterations | | | Stopped by hand after 88 minutes, still in the analytic placer |
| 6 | 3,703 s | 561 s | stopped after about 6,480 s with 4,025 connections unrouted | Stopped by the 3-hour limit |
| 7 | 3,513 s | 450 s | stopped after about 6,780 s with 16,809 connections unrouted | Stopped by the 3-hour limit |
| 8 | more than 5,200 s, 12 iterations | | | Stopped by hand after 88 minutes, still in the analytic placer |

On seeds 1, 2, 5 and 8 single iterations of the heap placer's analytic loop
took 500 to 950 s, where seed 3 took 30 to 90 s for most of them. The time
goes to the strict legalisation within each iteration, whose search for a
single cell is unbounded in `flow/pnr.sh`. Routing takes 100 minutes, so a
seed that has not left the analytic placer after 100 minutes cannot finish
within the flow's 3-hour limit. Those seeds were stopped by hand to give the
remaining ones their cores. Seeds 4, 6 and 7 left the placer after 66 to 86
minutes and were stopped by the limit while routing, seed 6 with 4,025
connections left. Only seed 3 routed, so only seed 3 has timing figures.

## Routed results

| Clock | Target | Run 011, best | Seed 3 |
|---|---|---|---|
| `clk_lane` | 120 MHz | 108.6 | 118.8 |
| `clk_proc` | 100 MHz | 93.4 | 111.1 |
| `clk_eth` | 125 MHz | 111.2 | 113.5 |
| `clk_check` | 120 MHz | 227.1 | 198.0 |
| `clk_hram` | 100 MHz | 388.8 | 119.0 |
| `eth_rxc` | 125 MHz | 212.8 | 184.0 |
| Hold violations | 0 | 0 | 0 |
| Crossings over their bound | | 0 | 1 |

```
ERROR: Max frequency for clock              '$glbnet$clk_lane': 118.79 MHz (FAIL at 120.02 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_eth': 113.51 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_proc': 111.09 MHz (PASS at 100.00 MHz)
hold violations after routing: 0  pass
posedge clk_lane_right -> negedge clk_check         1.85      1.80  FAIL
```

`clk_proc` is met for the first time with every unit in, and `clk_lane`
misses by 1.2 MHz. The worst paths of runs 010 and 011 are gone from the
reports. Issue-level closure is not reached: no seed meets every clock, and
the committed seed 1 did not place.

| Clock | Worst path (seed) | Logic | Routing | Cause | Next fix |
|---|---|---|---|---|---|
| `clk_lane` | A receiver's `crc` through `crc_zero` and `crc_error` into the side register `side_crc_error` (3) | 1.71 ns, 6 LUTs | 6.71 ns | The side register ORs 16 combinational error flags from receivers spread over the side | `crc_zero` registered from the CRC's next value (commit c96f24e), not yet routed |
| `clk_eth` | `control.lane_groups[3].address` to `control.lane_groups[3].value` (3) | 1.92 ns, 7 LUTs | 6.89 ns | The control unit's lane-group status read multiplexer | Register the group's selected status word a stage earlier |
| `clk_proc` | `capture.window.access_address` to `capture.write_address` (3) | 1.71 ns | 7.29 ns | Met at 9.0 ns | |
| `clk_lane_right` to falling `clk_check` | `sides[1].toggle` to `sides[1].sample_fall` (3) | | 1.39 ns | The right toggle sampler is placed by the placer, 0.05 ns over the 1.8 ns bound | Toggle and samplers placed by hand (commit 2ebfc72), not yet routed |

## Placement picture

![Placement of seed 3](placement_seed3.png)

Seed 3 is drawn. The order of units is that of runs 010 and 011.

## Other checks on this netlist

The netlist smoke test (`make netlist-smoke`, the synthesized netlist of
commit 79b34ef simulated in Icarus) passed: 9 events, 3 compared, none
mismatched, latency 1200 ns on every compared event.

## Not checked

No bitstream was packed, because nextpnr stops on the failing clocks.
nextpnr does not time the edge clocks, the gearing or the pins.
