# Whole-design run 022: release 1.0, `make full` on commit 957a146

This is the release run: `make full` on a clean clone of commit 957a146 with
an empty `build/`, five targets at a time, with `make test` on a second
clean clone beside it for the first 13 minutes. The netlist differs from
that of run 021 only by the start values of five flip-flops (commit
c8edc4d), which are the device's own start values, and every seed placed and
routed to the same frequencies as in run 021.

```
git clone ... rel10 && ln -s /var/cache/trigger-rel10 build && make full
```

## Routed results

Frequencies in MHz, from `flow/check_timing.py`. Seeds 5 (committed), 1, 3
and 4 ran side by side with the heap placer and `router1`, with no
allow-fail or allow-unconstrained option.

| Clock | Target | Seed 5 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_lane` | 120 | **123.7** | **133.1** | 127.8 | **132.7** |
| `clk_eth` | 125 | **135.4** | **133.8** | 121.9 | **132.3** |
| `clk_proc` | 100 | **121.5** | **111.3** | 116.5 | **117.7** |
| `eth_rxc` | 125 | 156.4 | 164.4 | 157.5 | 171.8 |
| Least margin | 5 % aimed at | 3.1 % | 7.0 % | miss | 5.9 % |
| Hold violations | 0 | 0 | 0 | not reached | 0 |
| Crossings over their bound | 0 | 0 | 0 | not reached | 0 |
| `check_timing.py` | pass | pass | pass | nextpnr failed | pass |
| Router1 time | | 5,884 s | 5,785 s | 5,415 s | 6,964 s |

The committed seed 5 and seeds 1 and 4 meet every clock, setup and
hold, with every crossing within its bound in the routed delays, and each
packed a bitstream. `flow/full.sh` therefore passed. The committed seed's
least margin is 3.1 % on `clk_lane`, so the 5 % aimed at is not met on it.

```
seed 5:
clk_eth                       125.00        135.39  pass
clk_lane                      120.02        123.72  pass
clk_proc                      100.00        121.51  pass
posedge clk_lane -> posedge clk_proc                3.79      8.00  pass
posedge clk_eth -> posedge clk_proc                 5.24      8.00  pass
hold violations after routing: 0  pass
check_timing: 0 failures
seed 3:
ERROR: Max frequency for clock '$glbnet$clk_eth': 121.94 MHz (FAIL at 125.00 MHz)
```

## Cause of the thin margin

The limiting `clk_lane` path of seed 5 is the lane reset itself. The lane
heartbeat's reset flop at (57,19) drives `rst_lane` 4.45 ns across the die
to the spy's host access state at (49,90), and one LUT follows. The spy's
capture read side got a local reset copy for the same reason after run 018,
the host access state did not. A kept reset copy in the spy, as the other
units have for `rst_eth` and `rst_proc`, is the fix; it changes the netlist
and needs a place and route of its own, which this release does not have.
Seed 3 misses `clk_eth` in the Ethernet receiver's state decode.

## Other results of the run

| Target | Result |
|---|---|
| `make tb-top-full` | 251 passed, 0 failed |
| `make tb-top-release` | 11 passed, 0 failed: `release_busy` (10,240 events) and `release_spy` (85 events on 32 lanes) pass, 9 of 9 doctored logs caught |
| `make capture-depth` | Pass: 9,709 records, occupancy 31.25 %, 60.0 MB/s, longest chip select 2,280 ns (write) and 2,330 ns (read) |
| `make capture-depth-selftest` | 3 of 3 planted faults caught |
| `make tb-top-capture-depth` | Pass: 1,000 records read back over RGMII, 76.0 ms simulated in 2,381 s |
| `make coverage-full` | 97.0 % (4,302 of 4,435 lines), every unit 94.2 % or more |
| `make fourstate` | Pass, no unknown value in 4,815 samples from 4,127 ns |
| `make netlist-smoke`, `make netlist-smoke-exchanged` | Pass in both word orders: 9 events, 3 compared, none mismatched, latency 1200 ns; 8,094 s and 7,455 s |
| `make multiboot` | Pass: the fallback image meets its clocks (`clk_eth` 151.9 MHz), the flash image holds it at 0 and the seed 5 bitstream at 0x200000, and each slot's boot address checks |
| `make io-budgets` | 20 of 20 margins positive on the assumed figures, the document matches |
| `make model`, `make cases-check` | Pass, 14 cases reproduce |
| `make engine-ooc` | 157.1, 149.9 and 159.2 MHz against 133 MHz, pass |
| `make builder-ooc`, `make seed-ooc` | 135.7, 137.0, 133.2 and 138.2, 142.1, 140.6 MHz against 133 MHz, pass |
| `make lane-ooc` | 157.1, 147.5 and 163.0 MHz against 160 MHz, fail on seeds 1 and 2 |
| Unit self-tests (`tb-lane-selftest`, `tb-spy-selftest`, `tb-capture-selftest`) | Pass |
| `make test` on the second clone | Pass in 754 s |

`make full` took 9,139 s and exits 2 because of `make lane-ooc`, whose miss is a known issue; every other target passed.

## Placement picture

![Placement of seed 5](placement_seed5.png)

Seed 5, drawn by `flow/pnr.sh` with `flow/placement_png.py`.

## Not checked

nextpnr does not time the edge clocks, the gearing, the pins or the input
delay cells; their budgets are in `doc/io_budgets.rst`. The exchanged block
RAM order was simulated on the netlist but not placed.
