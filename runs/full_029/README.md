# Whole-design run 029: the pin-level mends placed, commit 6aa6711

This run is `make full` on a clean clone of 6aa6711 with an empty `build/`,
started at 05:11, with `make test` on a second clean clone beside it
(passed, 674 s). 6aa6711 is 0b5ab43 of run 028 with the slot pipeline of
`lane_proc_timing` cleared at an epoch edge. All five nextpnr runs (seeds 5,
1, 3 and 4, and seed 5 of the `EBR_WORD_ORDER=exchanged` netlist) ran side
by side with the heap placer, `router1` and the routing bound of 10,800 s.
`flow/check_timing.py` now requires 123.0 MHz on `clk_lane` and 102.0 MHz on
`clk_proc` on every seed, the Fmax of the jitter budget, and states the least
margin against those figures, so the margins below are not comparable with
the ones of earlier records, which were taken against 120 and 100 MHz.

## Cause and fix

The netlist mends these faults at their causes:

| Fault | Mend | Case, before and after |
|---|---|---|
| A lane reset cut the output frame in flight | The output framing has no reset; the frame in flight runs to its CRC, zeros from the next launch | `lane_command_reset`: 5 of 5 frames cut on all four lanes on 20eca2d, 0 now |
| The first live event after a re-sync could have its early lanes bad | The live mark samples `event_valid` at phase 4, when the lane at offset 53 compares its event number | `relock_first_event`: input error on event 32 on 20eca2d, exact now |
| A move of the release point left a score due and fired the builder checks | `phase_restart` resets the builder and the engines for two cycles; the mask and the slot pipeline drop what the epoch-edge cycle holds | `measure_move_+1/+4/+9`, `offset_reset_+1/+2`: SCORE_ERRORS 2 and `jet_ranking.sv:323` on 20eca2d; `measure_move_+9` at 3000 and 7000 ps still fired `slot 0 in phase 1` on 0b5ab43 (run 028); all pass at three phases now |
| A self-measurement with a 54-word spread was taken | The measurement is refused when a lane ends the next event's frame by the reference frame end; `LANE_STATUS` bit 6 | `spread_54`: sync taken on 20eca2d, refused with bit 6 set now; `spread_53` taken in both |
| A reset raised HyperRAM chip select inside a word | Pin registers end the burst at a word boundary; the PLL reset follows the hold by 8 `clk_eth` cycles | `capture_command_*`, `capture_stop_*`: 5 of 10 and 5 of 8 failed on 20eca2d, 0 now; no run allows a model error |
| led[1] and led[3] exchanged | LED register in the documented order | `status_lights`: fails on 20eca2d, passes now |
| RGMII release pointer formed by logic ahead of its synchronizer | Gray code registered in `clk_eth` | `flow/check_sync_inputs.py` in `make ci-build`: two violations on 20eca2d, 76 synchronizers pass now |

The flow checks gained the jitter-budget Fmax on every seed (a report with
`clk_lane` at 122.41 MHz passed the old check and fails the new one) and the
fallback placement is judged by hold and its own crossing list
(`flow/crossings_fallback.tsv`) in `make multiboot`.

## Routed results

Frequencies in MHz from `flow/check_timing.py`.

| Clock | Required | Seed 5 | Seed 1 | Seed 3 | Seed 4 | Exchanged order, seed 5 |
|---|---|---|---|---|---|---|
| `clk_lane` | 123.0 | 146.31 | 139.63 | 140.08 | 133.94 | 138.47 |
| `clk_proc` | 102.0 | 116.46 | 121.20 | 105.19 | 116.47 | 117.19 |
| `clk_eth` | 125.0 | 130.14 | 138.81 | **124.92** | 135.32 | **120.74** |
| `eth_rxc` | 125.0 | 158.81 | 204.79 | 168.61 | 167.39 | 138.12 |
| Least margin | | 4.1 % | 11.0 % | -0.1 % | 8.3 % | -3.4 % |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 |
| Crossings over their bound | 0 | 0 | 0 | 0 | 0 | 0 |
| Router1 time | | 4,926 s | 5,664 s | 5,991 s | 4,847 s | 6,719 s |
| nextpnr in all | | 6,001 s | 6,609 s | not timed (nextpnr ended with an error on the missed clock) | 5,813 s | not timed (nextpnr ended with an error on the missed clock) |

Router1 took 4,847 to 6,719 s here, against 4,758 to 6,155 s in run 026,
7,272 to 10,344 s in release 1.1 (run 025) and 5,785 to 6,964 s in release
1.0 (run 022). nextpnr packed 69,539 of the 83,640 logic cells (83 %).

```
seed 5:
clk_eth                       125.00        125.00        130.14  pass
clk_lane                      120.02        123.00        146.31  pass
clk_proc                      100.00        102.00        116.46  pass
least margin 4.1 % on clk_eth, at least 5.0 % required  FAIL
posedge clk_eth -> posedge clk_lane                 5.54      6.30  pass
hold violations after routing: 0  pass
check_timing: 1 failure
```

Seeds 5, 1 and 4 meet every clock at the Fmax of the jitter budget, and
every seed has no hold violation and every timed crossing within its bound.
Seed 3 misses `clk_eth` at 124.92 MHz. The committed seed 5 has 4.1 % on
`clk_eth`, below the 5 % that `flow/full.sh` asks of it, so `make full-pnr`
failed and `make full` did not run `make multiboot`; seeds 1 and 4 meet the
rule for the other seeds. The exchanged order misses `clk_eth` at
120.74 MHz, so its bitstream was not packed and `make full-pnr-exchanged`
failed. `make full` ended after 8,503 s with exit status 2.
`flow/multiboot.sh build/full/seed5/trigger_top.bit` was run by hand on the
same clone once seed 5 had finished (below).

## Limiting paths

- `clk_eth`, seed 5 (7.68 ns): the request handler's word count through six
  LUT levels of the length compare (`count_ok`) into `malformed`. The
  compare is formed in the cycle that uses it; registering it a word ahead
  is the fix, not made here.
- `clk_proc`, seed 5 (8.59 ns): the divider's issue window into the time
  sum select, one net of 3.84 ns across the die. Seed 1 (8.25 ns): the mask's
  `lane_good` into a window copy's block RAM enable, one net of 4.43 ns.
- `clk_eth`, exchanged order (8.28 ns): the sequencer's lane soft-reset
  count into the lane heartbeat's `quiet` flag, one net of 2.24 ns, the path
  that limited seed 5 of run 027. The count is compared in the cycle that
  uses it; registering the compare is the fix, not made here.
- `clk_eth`, seed 3 (8.00 ns): the flash unit's `settled` flag of a window
  request into the reload state, one net of 2.48 ns.
- `clk_lane`, seeds 5 and 1: the left report stage and a receiver's sync
  flag into the CRC counters' pending word (6.84 and 7.16 ns). Seed 4: the
  spy's host reset copy into its address register (7.47 ns, one net of
  3.57 ns).

![Placement of seed 5](placement_seed5.png)

The picture shows each logic tile of seed 5 in the colour of the unit that
holds most of its cells (legend under the picture).

## Fallback image and multiboot

```
multiboot: checking clocks, hold and crossings of fallback_top
clk_eth                       125.00        125.00        143.99  pass
eth_rxc                       125.00        125.00        206.40  pass
posedge clk_eth -> posedge eth_rxc                  3.94      6.00  pass
posedge eth_rxc -> posedge clk_eth                  3.10      6.00  pass
hold violations after routing: 0  pass
fallback_slot boots 0x200000
primary_slot boots 0x000000
```

The fallback image (4,057 LUT4, 3,623 flip-flops) meets `clk_eth` at
143.99 MHz and `eth_rxc` at 206.40 MHz with no hold violation, both RGMII
receive buffer crossings within 6.0 ns, and the flash image is assembled
from the seed 5 bitstream with each slot's boot address checked (81 s).

## Other targets

| Target | Result |
|---|---|
| `make tb-top-full` | 363 passed, 0 failed, with the fallback image's 4 runs |
| `make coverage-full` | 4,620 of 4,757 lines (97.1 %), every unit 94.1 % or more, 43 uncovered blocks; fallback image on its own runs 1,514 of 1,617 lines (93.6 %) |
| `make tb-top-release` | `release_busy` 49,280 events, 49,274 compared exactly at 1200 ns, all 278 capture records read back and compared; `release_spy` passes; self-test 10 of 10 |
| `make capture-depth`, `make capture-depth-selftest` | 9,709 records read back, occupancy 31.25 %, longest chip select 2,280 ns on a write and 2,330 ns on a read; 3 of 3 planted faults |
| `make tb-top-capture-depth` | 1,000 records read back over RGMII, pass |
| `make netlist-smoke`, `make netlist-smoke-exchanged` | pass in both orders: 9 events, 3 compared, none mismatched, 1200 ns (4,427 s and 5,286 s) |
| `make fourstate` | 4,883 samples from 4,127 ns, 0 unknown values |
| `make lane-ooc` | `clk_lane` 169.69, 165.78, 176.65 MHz against 160; `clk_proc` 162.63, 167.81, 158.03 MHz against 133 |
| `make engine-ooc` | 157.13, 156.20, 157.13 MHz against 133 |
| `make builder-ooc` | 134.10, 148.04, 133.62 MHz against 133 |
| `make seed-ooc` | 141.08, 140.61, 136.71 MHz against 133 |
| `make tb-lane-selftest` | 25 of 26 planted faults caught, `live_before_counter_start` missed, so the target fails |
| `make tb-capture-selftest` | 11 of 11 |
| `make model`, `make cases-check`, `make io-budgets` | pass, 17 cases, 20 of 20 margins |

## Not checked

`make full` exits non-zero on `make full-pnr` (the 5 % on the committed
seed), `make full-pnr-exchanged` (`clk_eth`) and `make tb-lane-selftest`. `make multiboot` did not run inside it,
and its result above comes from the script run by hand on the same clone.
Hold is checked only where nextpnr times it. The clock stop during a
HyperRAM burst is not ordered (README known issue 19).
