# Whole-design run 025: release 1.1, `make full` on commit d7cd36a

This is the release run of release 1.1: `make full` on a clean clone of
commit d7cd36a with an empty `build/`, five targets at a time, with `make
test` on a second clean clone beside it for its first six minutes. Against
run 024 (c55a67a) the netlist adds the fixes named in that run's record: the
window select's own Ethernet reset copy, the spy host access's own lane
reset copy, and the delay controllers' moves and loads taken from registers.
`git diff 957a146 d7cd36a -- constraints/ flow/crossings.tsv
rtl/top/card_clocks.sv` is empty, so the pins, banks, clock constraints,
PLL settings and crossing bounds are those of release 1.0.

```
git clone ... r11 && ln -s /var/cache/trigger-r11 build && make full
```

`make full` took 11,135 s and exits 2, because `make full-pnr` failed on
the committed seed (below) and `make lane-ooc` missed on one seed. Every
other target passed.

## Routed results

Frequencies in MHz, from `flow/check_timing.py`. Seeds 5 (committed), 1, 3
and 4 ran side by side with the heap placer and `router1`, with no
allow-fail or allow-unconstrained option. Release 1.0 (run 022) is beside
it.

| Clock | Target | Seed 5 | Seed 1 | Seed 3 | Seed 4 | Run 022 seed 5 | Run 022 seed 1 | Run 022 seed 4 |
|---|---|---|---|---|---|---|---|---|
| `clk_lane` | 120 | 122.4 | **124.8** | **135.0** | **143.3** | 123.7 | 133.1 | 132.7 |
| `clk_eth` | 125 | 127.9 | **135.0** | **134.6** | **131.6** | 135.4 | 133.8 | 132.3 |
| `clk_proc` | 100 | 110.5 | **110.7** | **111.6** | **112.7** | 121.5 | 111.3 | 117.7 |
| `eth_rxc` | 125 | 180.0 | 169.9 | 186.5 | 154.1 | 156.4 | 164.4 | 171.8 |
| Least margin | 5 % aimed at | 2.0 % | 4.0 % | 7.6 % | 5.2 % | 3.1 % | 7.0 % | 5.9 % |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Crossings over their bound | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| `check_timing.py` | pass | stopped at 10,800 s; pass in the longer run | pass | pass | pass | pass | pass | pass |
| Router1 time | | 10,344 s in the longer run | 8,842 s | 8,606 s | 7,272 s | 5,884 s | 5,785 s | 6,964 s |

Seeds 1, 3 and 4 meet every clock, setup and hold, with every timed
crossing within its bound in the routed delays, and each packed a
bitstream. The committed seed 5 did not finish: `flow/pnr.sh` stops
nextpnr at 10,800 s, and at that point seed 5 had routed for 9,859 s with
2,737 wires still overused, falling by about 6,000 every 600 s. `flow/full.sh`
therefore failed on the committed seed, and `make multiboot`, which waits for
it, did not run.

To see whether the committed seed closes, nextpnr ran seed 5 once more on
the same netlist with the scripts of the release clone and a bound of
25,000 s (`BUILD=... PNR_TIMEOUT=25000 flow/pnr.sh --seed 5`), started an
hour after the release run. Its router log is the same as that of the
release run line for line up to the stop (at 1,756,000 arcs both show 2,737
overused wires), so the two runs are the same run. It finished routing
after 10,344 s (11,655 s of nextpnr in all) and meets every clock with no
hold violation and every crossing within its bound, with 2.0 % least margin
on `clk_lane`. The committed seed therefore closes, but not within the
bound that `make full` gave it. The bound of `flow/pnr.sh` is 10,800 s.

Seed 3 meets every clock with the largest least margin (7.6 %), and `make
full` itself made its bitstream, so it is the one to build the release
image from.

```
seed 3:
clk_eth                       125.00        134.55  pass
clk_lane                      120.02        135.01  pass
clk_proc                      100.00        111.56  pass
posedge clk_eth -> posedge clk_lane                 4.88      6.30  pass
posedge clk_lane -> posedge clk_proc                3.89      8.00  pass
hold violations after routing: 0  pass
check_timing: 0 failures
full: seeds passed: 1 3 4, failed: 5
full: FAIL, the committed seed 5 missed
```

```
seed 5, the longer run:
clk_eth                       125.00        127.88  pass
clk_lane                      120.02        122.41  pass
clk_proc                      100.00        110.47  pass
posedge clk_eth -> posedge clk_lane                 4.33      6.30  pass
hold violations after routing: 0  pass
check_timing: 0 failures
```

## Limiting paths

- `clk_lane`, seed 5 (8.17 ns): the spy's lane select, 5.27 ns in one net
  from the host access at (53,89) to a lane's select flag by the right
  receivers at (109,50).
- `clk_eth`, seed 5 (7.82 ns): the window select's answer flag, 3.20 ns
  to the control unit's status register decode.

- `clk_lane`, seeds 1 and 3 (8.01 and 7.40 ns): the left side's report
  stage, from `reference_select` through three LUTs whose nets run 2.1, 1.5
  to 1.8 and 1.8 to 2.1 ns up and down the die to `report`. The spy host
  access and the right delay controller, which limited run 024, are off the
  list.
- `clk_lane`, seed 4 (6.98 ns): the spy capture's offset split,
  `side_offset` to `held_split`, 2.55 ns in one net.
- `clk_eth`, seed 4 (7.60 ns): the control unit's request address into
  `write_known_held`; seed 3: the flash unit's command into its data index
  (2.60 ns in one net); seed 1: the transmit buffer's read data into the CRC.
- `clk_proc`, seed 3 (8.96 ns): `lane_good[30]` from the lane side's
  processing timing, 5.34 ns to a window copy's block RAM address; seed 1:
  an engine group's accumulator into its distributed RAM; seed 4: the
  capture unit's command decode.

No path of the time adders or the divider limits any seed.

## Resources

| | Release 1.0 (run 022) | Run 024 (c55a67a) | Run 025 (d7cd36a) |
|---|---|---|---|
| LUT positions (`flow/unit_utilization.py`) | 64,768 | 70,218 | 70,148 |
| LUT4 | 55,340 | 59,094 | 59,024 |
| Flip-flops | 60,861 | 64,748 | 64,760 |
| Logic cells used by nextpnr, of 83,640 | 77 % | 74,548 (89 %) | 74,478 (89 %) |
| DP16KD, MULT18X18D | 147, 97 | 147, 97 | 147, 97 |

## Other results of the run

| Target | Result |
|---|---|
| `make tb-top-full` | 267 passed, 0 failed |
| `make tb-top-release` | 11 passed, 0 failed: `release_busy` (10,240 events, 10,234 compared, 1200 ns on all 40,936 compared frames, 278 capture records) and `release_spy` (85 events on 32 lanes, passes 1 and 2 play 85 each) pass, 9 of 9 doctored logs caught |
| `make capture-depth`, `make capture-depth-selftest` | Pass: 9,709 records, occupancy 31.25 %, 60.0 MB/s, longest chip select 2,280 ns (write) and 2,330 ns (read); 3 of 3 planted faults caught |
| `make tb-top-capture-depth` | Pass: 1,000 records read back over RGMII, 76.0 ms simulated in 1,205 s, 3 doctored host logs caught |
| `make coverage-full` | 96.8 % (4,457 of 4,604 lines), every unit 94.1 % or more, 49 uncovered blocks (`doc/coverage.rst`) |
| `make fourstate` | Pass, no unknown value in 4,883 samples from 4,127 ns |
| `make netlist-smoke`, `make netlist-smoke-exchanged` | Pass in both word orders: 9 events, 3 compared, none mismatched, latency 1200 ns; 5,426 s and 4,728 s |
| `make model`, `make cases-check` | Pass, 16 cases reproduce |
| `make io-budgets` | 20 of 20 margins positive on the assumed figures, the document matches |
| `make engine-ooc` | 157.1, 149.9 and 159.2 MHz against 133 MHz, pass |
| `make builder-ooc`, `make seed-ooc` | 136.6, 137.3, 140.5 and 138.2, 142.1, 140.6 MHz against 133 MHz, pass |
| `make lane-ooc` | 174.2, 147.4 and 180.8 MHz on `clk_lane` against 160, and 164.7, 132.4 and 173.7 MHz on `clk_proc` against 133: fail on seed 2, in the event timer's measured start (6.79 ns) and the processing side's mask (7.55 ns) |
| Unit self-tests (`tb-lane-selftest`, `tb-spy-selftest`, `tb-capture-selftest`) | Pass: 26, 31 and 11 planted faults caught |
| `make multiboot` | Not run by `make full` (it waits for seed 5). Run by hand afterwards on the release clone with the seed 3 bitstream (`flow/multiboot.sh build/full/seed3/trigger_top.bit`, 66 s): each slot's boot address checks, fallback `clk_eth` 152.6 MHz |
| `make test` on the second clone | Pass in 337 s |

## Placement

![Placement of seed 3](placement_seed3.png)

Seed 3, one square per logic tile, coloured by the unit with the most cells
in it, drawn by `flow/pnr.sh` with `flow/placement_png.py`. The engines
take the four corners, the lane side and the event builder the middle
columns, and the Ethernet unit the top edge by its pins.

## Not checked

nextpnr does not time the edge clocks, the gearing, the pins or the input
delay cells; their budgets are in `doc/io_budgets.rst`. The exchanged block
RAM order was simulated on the netlist but not placed. No netlist of this
run was simulated after place and route.
