# Whole-design run 028: the pin-level mends, commit 0b5ab43

This run is `make full` on a clean clone of 0b5ab43 with an empty `build/`,
started at 03:46 and ended after 7,118 s, with `make test` on a second clean
clone beside it (passed, 587 s). 0b5ab43 holds the mends of the output
frame at a lane reset, the live mark after a re-sync, the epoch restart, the
54-word spread, the HyperRAM chip select at a reset, the status lights and
the RGMII release pointer, the fallback image in the top-level testbench and
coverage, the jitter-budget Fmax in `flow/check_timing.py` and the fallback's
timing check in `flow/multiboot.sh`.

## Cause and fix

`make tb-top-full` failed 2 of 363 runs: `measure_move_+9` at the
processing-clock phases 3000 and 7000 ps fired the builder check

```
[20435501] %Error: event_builder.sv:556: Assertion failed in tb_top.dut.builder: event_builder: slot 0 in phase 1
```

When the epoch edge and the event start fall in the same `clk_proc` cycle,
the phase counter restarts at phase 1 while a slot addressed on the old phase
is still in the two registers to the seed view, and the builder sees it
before `phase_restart` reaches its reset copy. At the default phase the
edge and the start fall in different cycles, so `make tb-top` passed.
Commit 6aa6711 drops what the epoch-edge cycle holds in `load_now` and
`slot_valid`, as `mask_valid` already did. Because that changes the netlist,
seeds 1 and 4 and the exchanged order of this run were stopped after about
2,800 s of routing to free their cores for run 029 on 6aa6711, and
`make full-pnr`, `make full-pnr-exchanged` and `make multiboot` therefore
failed here. Seeds 5 and 3 ran to the end.

## Routed results

Frequencies in MHz from `flow/check_timing.py`, which requires 123.0 MHz on
`clk_lane` and 102.0 MHz on `clk_proc` (the jitter budget) and states the
least margin against those figures.

| Clock | Required | Seed 5 | Seed 3 |
|---|---|---|---|
| `clk_lane` | 123.0 | 136.22 | 135.45 |
| `clk_proc` | 102.0 | 119.16 | 114.12 |
| `clk_eth` | 125.0 | 136.72 | 130.58 |
| `eth_rxc` | 125.0 | 162.42 | 163.45 |
| Least margin | | 9.4 % (`clk_eth`) | 4.5 % (`clk_eth`) |
| Hold violations | 0 | 0 | 0 |
| Crossings over their bound | 0 | 0 | 0 |
| Router1 time | | 5,700 s | 5,421 s |

```
seed 5:
clk_lane                      120.02        123.00        136.22  pass
clk_proc                      100.00        102.00        119.16  pass
least margin 9.4 % on clk_eth
posedge clk_eth -> posedge clk_lane                 5.58      6.30  pass
hold violations after routing: 0  pass
check_timing: 0 failures
```

The limits of seed 5 are the control unit's window select into the spy
window's request on `clk_eth` (7.31 ns, one net of 3.86 ns), the capture
unit's job state into its record buffer on `clk_proc` (8.39 ns) and a
receiver's sync flag into the CRC counters' pending word on `clk_lane`
(7.34 ns). Seed 3 is limited on `clk_eth` by the transmitter's fetch index
(7.66 ns) and on `clk_proc` by the seed finder's strip centre (8.76 ns).

![Placement of seed 5](placement_seed5.png)

The picture shows each logic tile of seed 5 in the colour of the unit that
holds most of its cells (legend under the picture).

## Other targets

| Target | Result |
|---|---|
| `make tb-top-full` | 361 passed, 2 failed (above) |
| `make coverage-full` | 4,620 of 4,757 lines (97.1 %), every unit above 90 %, 43 uncovered blocks; fallback image on its own runs 1,514 of 1,617 lines (93.6 %). Not a release figure, because the two runs above failed |
| `make tb-top-release` | `release_busy` 49,280 events, 49,274 compared exactly, all 278 capture records read back; `release_spy` passes; 12 passed, self-test 10 of 10 |
| `make capture-depth`, `make capture-depth-selftest` | 9,709 records, 0 overruns, occupancy 31.25 %, longest chip select 2,280 ns on a write and 2,330 ns on a read; 3 of 3 planted faults |
| `make tb-top-capture-depth` | 1,000 records read back over RGMII, 600 events compared, pass (1,761 s) |
| `make netlist-smoke`, `make netlist-smoke-exchanged` | pass in both orders (4,889 s and 4,552 s) |
| `make fourstate` | 4,883 samples from 4,127 ns, 0 unknown values |
| `make lane-ooc` | `clk_lane` 168.80, 179.57, 178.22 MHz against 160; `clk_proc` 138.52, 153.82, 160.15 MHz against 133 |
| `make engine-ooc` | `clk_proc` 157.13, 156.20, 157.13 MHz against 133 |
| `make builder-ooc` | `clk_proc` 134.10, 148.04, 133.62 MHz against 133 |
| `make seed-ooc` | 141.08, 140.61, 136.71 MHz against 133 |
| `make tb-lane-selftest` | 25 of 26 planted faults caught; `live_before_counter_start` missed |
| `make tb-spy-selftest`, `make tb-capture-selftest` | 31 of 31, 11 of 11 |
| `make model`, `make cases-check`, `make io-budgets` | pass, 17 cases, 20 of 20 margins |

## Not checked

The multiboot image was not assembled and the fallback placement not
checked in this run, because `make full-pnr` failed. Seeds 1 and 4 and the
exchanged order did not finish.
