# Whole-design run 015: placement without stalls, `clk_lane` met on seed 3

The netlist is that of commit e646e9e: run 014's netlist with the window
copies reading unusable towers from a never-written column instead of
clearing their `held` registers, the spy lanes' read registers without a
clear (the lane select applied where the unit gathers the lanes), and the
remaining small control sets of lone flip-flops placed by
`flow/floorplan.py` (`runs/full_014/` has the cause). Seeds 1 to 4 started
together with the heap placer and `router1`, still with the unbounded
search for a single cell of `flow/pnr.sh` at the time; seeds 5 to 12 were
first placed alone (`--no-route`) with nextpnr's default bound of 10,000
attempts, and seeds 5 to 8 were then placed and routed with the
`flow/pnr.sh` of commit e646e9e, which keeps that bound. No run used
`--timing-allow-fail` or an allow-unconstrained option.

```
IMAGE_FOLDER=.../full/image BUILD=.../next yosys -c flow/synth.tcl
BUILD=.../next flow/pnr.sh --seed N                     (N = 1 to 8)
nextpnr-ecp5 ... --seed N --placer heap --no-route --pre-place flow/floorplan.py
                                                        (N = 5 to 12)
```

Synthesis gave 53,940 LUT4, 3,445 CCU2C, 58,939 flip-flops, 147 DP16KD and
97 MULT18X18D; packed, 66,984 TRELLIS_COMB (80 %), 58,939 TRELLIS_FF (70 %)
and 621 TRELLIS_RAMW. `flow/control_sets.py` counts 178 tile control sets
(282 in run 014), which need 7,446 of the 10,455 logic tiles when packed
densely.

## Placement

Every seed left the heap placer's analytic loop in 6 to 10 minutes, where
about half of the seeds of runs 010 to 014 did not leave it within 1.5 to
3 hours. None of the eight bounded seeds stopped on a cell.

| Seed | Analytic placement | Annealing | Routing |
|---|---|---|---|
| 1 | 506 s | 932 s | 5,559 s |
| 2 | 497 s | 804 s | 4,794 s |
| 3 | 495 s | 986 s | 5,166 s |
| 4 | 492 s | 685 s | 4,990 s |
| 5 | 443 s | 622 s | 5,477 s |
| 6 | 366 s | 642 s | 5,354 s |
| 7 | 384 s | 981 s | 6,699 s |
| 8 | 373 s | 869 s | 5,985 s |
| 9 to 12, placement alone | 483 to 606 s | 627 to 727 s | not routed |

Seeds 5 to 8 were first placed alone with the default bound as well, in 486
to 573 s of analytic placement; the table gives their second placement,
with routing, by `flow/pnr.sh`. Seeds 1 to 4 ran with the unbounded search.

Seeds 1 to 8 ran side by side, eight nextpnr processes on 15 cores, with
the placement-only seeds and unit tests beside them for part of the time.

## Routed results

`flow/check_timing.py` on each seed's report and log. Frequencies in MHz.

| Clock | Target | Run 012 seed 3 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|---|
| `clk_lane` | 120 | 118.8 | 114.8 | 116.0 | **120.9** | 119.0 | 116.7 | 112.1 | 114.0 | 111.5 |
| `clk_eth` | 125 | 113.5 | 111.6 | 117.6 | 123.3 | 119.1 | 112.5 | 117.4 | 116.6 | 114.9 |
| `clk_proc` | 100 | 111.1 | 103.3 | 104.3 | 109.9 | 110.2 | 105.7 | 106.3 | 111.0 | 106.7 |
| `clk_check` | 120 | 198.0 | 226.9 | 245.9 | 275.1 | 236.3 | 245.9 | 240.2 | 257.9 | 201.3 |
| `clk_hram` | 100 | 119.0 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 |
| `eth_rxc` | 125 | 184.0 | 215.5 | 204.6 | 183.5 | 169.7 | 198.5 | 198.5 | 209.3 | 206.5 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Crossings over their bound | 0 | 1 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

Seed 3 meets every clock but `clk_eth`, which it misses by 1.7 MHz (8.11 ns
against 8.00), with no hold violation and every crossing within its bound.
The HyperRAM clock gate, now placed beside its I/O cell, gives `clk_hram`
353.1 MHz on every seed, and the toggle samplers placed by hand keep every
crossing within its bound. No seed meets every clock, so no bitstream was
packed: `flow/pnr.sh` stops
when nextpnr reports a failing clock.

```
Info: Max frequency for clock              '$glbnet$clk_lane': 120.89 MHz (PASS at 120.02 MHz)
Info: Max frequency for clock              '$glbnet$clk_proc': 109.91 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock               '$glbnet$clk_eth': 123.33 MHz (FAIL at 125.00 MHz)
hold violations after routing: 0  pass
```

## Worst paths

| Clock | Seed | Path | Logic | Routing |
|---|---|---|---|---|
| `clk_eth` | 3 | `sequencer.lane_soft_count` through `lane_reset_request` into the spy window's `window_read_data` | 1.71 ns, 6 LUTs | 6.40 ns |
| `clk_eth` | 1, 2 | `sequencer.proc_soft_count` through the processing reset request into `capture.window.request` | 1.92 ns, 7 LUTs | 6.59 to 7.05 ns |
| `clk_eth` | 4 | `ethernet.handler.table_offset` to `stage_quarter` | 1.92 ns, 7 LUTs | 6.48 ns |
| `clk_lane` | 3, 4 | a receiver's frame state through its `crc_error` into the side register `side_crc_error` | 1.50 ns, 5 LUTs | 6.77 to 6.91 ns |
| `clk_lane` | 2 | `left_delay.tap` to `left_delay.state` | 1.71 ns, 6 LUTs | 6.91 ns |
| `clk_lane` | 1 | `output_side.shift_step` into the `tx_crc` clear | 1.44 ns, 3 LUTs | 7.27 ns |
| `clk_proc` | 1, 3 | `proc_timing.slot_index` into the seed finder's `newest_left` clear | 1.86 ns, 5 LUTs | 7.24 to 7.82 ns |

The reset requests from the sequencer's soft-reset counts reach the
register windows of the spy and capture units through three LUTs of the
request logic and a long hop, on three of the four seeds. A registered form
of the requests was built earlier and left out because the top-level
testbench forces the request nets (README, known issue 1); it is the next
fix. The side CRC-error register still ORs sixteen combinational frame
verdicts across a side; a register per receiver before the OR is the next
`clk_lane` fix, with the spy's freeze on error moving by one lane word.

## Placement picture

![Placement of seed 3](placement_seed3.png)

Seed 3, from `flow/placement_png.py`. The engines fill the four quadrants
around their DSP and block RAM rows, the lane side (blue) and the event
builder (orange) the middle columns, as in runs 010 to 012.

## Other checks on this netlist

The netlist smoke test (`make netlist-smoke`, the design of commit e646e9e
synthesized again and simulated in Icarus with the device models) passed:
9 events, 3 compared, none mismatched, latency 1200 ns on every compared
event. It runs the window copies' zero-column reads and the spy's gathered
read path as synthesized.

## Not checked

No bitstream was packed. nextpnr does not time the edge clocks, the gearing
or the pins.
