# Whole-design run 017: every clock met on seeds 3, 4 and 5

The netlist is that of commit b246382: run 016's design with the control
unit's answer formed as the OR of its exclusive branches, the command's
answer flags registered, the settings crossing's compare registered, the
spy's lane pick in two stages with the offset split in the pick stage, and
the delay controller's moves count kept at zero in a flag
(`runs/full_016/` has the cause of each). Seeds 1 to 8 were placed and
routed side by side with `flow/pnr.sh` (heap placer, `router1`, nextpnr's
default bound on a single cell's placement), with no `--timing-allow-fail`
and no allow-unconstrained option.

```
IMAGE_FOLDER=.../full17/image flow/images.sh
IMAGE_FOLDER=.../full17/image BUILD=.../full17 yosys -c flow/synth.tcl
BUILD=.../full17 flow/pnr.sh --seed N                   (N = 1 to 8)
python3 flow/check_timing.py .../seedN/report.json --log .../seedN/pnr.log
```

Synthesis gave 53,996 LUT4, 3,440 CCU2C, 59,180 flip-flops, 147 DP16KD and
97 MULT18X18D (63,360 LUT positions, `flow/unit_utilization.py`).
`flow/control_sets.py` counts 181 tile control sets. `flow/deep_paths.py`
lists 112 register inputs of `clk_eth` at six LUT levels or more (222 in
run 016), 82 of `clk_lane` and 191 of `clk_proc`.

## Placement and routing times

| Seed | Analytic placement | Annealing | Routing |
|---|---|---|---|
| 1 | 469 s | 1,045 s | 4,053 s |
| 2 | 491 s | 844 s | 4,911 s |
| 3 | 479 s | 817 s | 4,936 s |
| 4 | 485 s | 831 s | 4,560 s |
| 5 | 460 s | 928 s | 4,145 s |
| 6 | 496 s | 602 s | 4,218 s |
| 7 | 491 s | 886 s | 4,312 s |
| 8 | 574 s | 920 s | 5,302 s |

## Routed results

`flow/check_timing.py` on each seed's report and log. Frequencies in MHz.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|
| `clk_lane` | 120 | 127.8 | 126.9 | **127.7** | **124.3** | **127.2** | 124.2 | 126.4 | 122.4 |
| `clk_eth` | 125 | 115.7 | 116.6 | **126.7** | **128.5** | **130.8** | 121.3 | 124.8 | 113.0 |
| `clk_proc` | 100 | 112.2 | 106.0 | **115.2** | **116.6** | **105.0** | 108.2 | 117.6 | 108.0 |
| `clk_check` | 120 | 253.7 | 233.9 | 211.3 | 242.0 | 230.1 | 228.6 | 221.2 | 239.1 |
| `clk_hram` | 100 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 |
| `clk_lane_right` | 120 | 669.3 | 612.4 | 727.3 | 559.3 | 624.6 | 624.6 | 621.1 | 668.5 |
| `eth_rxc` | 125 | 168.0 | 191.2 | 154.6 | 197.6 | 183.4 | 211.2 | 178.4 | 186.2 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Crossings over their bound | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `check_timing.py` | pass | 1 failure | 1 failure | pass | pass | pass | 1 failure | 1 failure | 1 failure |

Seeds 3, 4 and 5 meet every clock, setup and hold, with every crossing
within its bound, and `flow/pnr.sh` packed a bitstream for each (not
committed). `clk_lane` is met on every seed. `clk_eth` is missed on seeds
1, 2, 6, 7 and 8, by 0.3 to 12.0 MHz.

Seed 5 has the largest least margin of the three (4.7 % on `clk_eth`, 6.0 %
on `clk_lane`, 5.0 % on `clk_proc`; seed 3 has 1.4 % on `clk_eth`, seed 4
3.6 % on `clk_lane`), so it becomes the committed seed: `flow/pnr.sh` and
`flow/full.sh` default to it and `make full-pnr` routes seeds 5, 1, 3 and 4.
Seed 1, the committed seed before, misses `clk_eth` at 115.7 MHz.

```
seed 5:
clk_eth                       125.00        130.82  pass
clk_lane                      120.02        127.23  pass
clk_proc                      100.00        104.96  pass
hold violations after routing: 0  pass
check_timing: 0 failures
```

## Worst paths

From each seed's `report.json`; logic and routing exclude the clock-to-out
and setup times.

| Clock | Seeds | Path | LUTs | Routing |
|---|---|---|---|---|
| `clk_eth` | 1 to 5, 8 | `control.idle_state` through the bank-writable test into the clear of `control.crc_base` | 6 | 5.6 to 6.8 ns |
| `clk_eth` | 6, 7 | the control unit's window request and address into the spy window's `waiting` | 5 | 6.5 to 6.7 ns |
| `clk_lane` | 2, 3, 6, 8 | the lane reset at the heartbeat into the spy capture's window and read counters | 3 to 4 | 6.4 to 6.9 ns |
| `clk_lane` | 4, 5 | the left side's reference select into its frame reports | 4 | 6.6 to 6.8 ns |
| `clk_lane` | 1 | the spy capture's busy flag into the lane select | 3 | 6.7 ns |
| `clk_lane` | 7 | the right delay controller's lane index into its lane select | 4 | 6.6 ns |
| `clk_proc` | 1, 5, 7, 8 | the calibration's window issue into the gain memory address | 5 | 6.8 to 7.8 ns |
| `clk_proc` | 3, 4, 6 | the lane side's slot index into the seed finder's newest column | 5 | 6.7 to 7.4 ns |
| `clk_proc` | 2 | the HyperRAM controller's received count into its word valid | 5 | 7.9 ns |

The control unit's answer paths of run 016 are gone from every seed, and so
are the settings crossing and the spy's lane pick. What remains on
`clk_eth` is the bank state into the CRC restart (`crc_base`), which a
registered bank state cannot replace because the state also changes from
the processing domain, and the window request into the spy window.

## After this run

Commit 1ba3244 registers the spy's answer reason (the spy's LUT-level check
failed on the design of this run, `tb/spy/lut_levels.py`: four levels into
`answer_data` against three). It changes the netlist, so the figures above
belong to commit b246382, not to 1ba3244 or later.

## Placement picture

![Placement of seed 5](placement_seed5.png)

Seed 5, from `flow/placement_png.py`.

## Other checks on this design

At commit b246382: `make fourstate` passed (4,815 samples from 4,127 ns, no
unknown value); `make tb-top` (53 runs), `make tb-lane` (444 and 17 runs),
`make tb-spy` (7 scenarios), `make tb-builder` (2,788 checks with the
settings test at 56 ns), `make control-tests` and `make lint` passed.
`make netlist-smoke` passed on the design of this run (synthesized again
from the sources of commit b246382): 9 events, 3 compared, none
mismatched, latency 1,200 ns on every compared event.

## Not checked

nextpnr does not time the edge clocks, the gearing or the pins. The
bitstreams were not loaded on a card.
