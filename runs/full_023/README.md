# Whole-design run 023: first place and route of eight jets with time

`make full-pnr` on a clean clone of commit fd300b7, the first netlist with
the energy-weighted time and eight ranks (window copies' E x T adders, the
divider, the eighth rank) and the lane side's receiver fixes. The spy's
lane reset copy is not in this netlist; run 024 has it. Seeds 5
(committed), 1, 3 and 4 ran side by side with the heap placer and
`router1`, with no allow-fail or allow-unconstrained option, beside run 024
and other work on the machine.

```
git clone ... p1 && ln -s /var/cache/trigger-p1 build && make full-pnr
```

The netlist holds 59,047 LUT4, 97 MULT18X18D, 147 DP16KD, 625 distributed
RAMs and 64,745 flip-flops. nextpnr packs it into 74,519 of 83,640 logic
cells (89 %), against 77 % in release 1.0.

## Routed results

Frequencies in MHz, from `flow/check_timing.py` where nextpnr finished and
from nextpnr's log where it stopped on a clock.

| Clock | Target | Seed 5 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_lane` | 120 | not routed | 124.8 | **129.2** | **122.3** |
| `clk_eth` | 125 | not routed | 118.0 | **136.3** | **134.6** |
| `clk_proc` | 100 | not routed | 119.1 | **109.1** | **106.6** |
| `eth_rxc` | 125 | not routed | 191.7 | 157.3 | 190.9 |
| Least margin | 5 % aimed at | | miss | 7.7 % | 1.9 % |
| Hold violations | 0 | | not reached | 0 | 0 |
| Crossings over their bound | 0 | | not reached | 0 | 0 |
| `check_timing.py` | pass | time-out | nextpnr failed | pass | pass |
| Router1 time | | over 9,698 s | 6,548 s | 7,741 s | 8,075 s |

Seeds 3 and 4 meet every clock, setup and hold, with every crossing within
its bound, and each packed a bitstream. The committed seed 5 did not finish:
after 9,698 s of routing 1,691 wires were still overused when `pnr.sh`
stopped nextpnr at its bound of 10,800 s. `flow/full.sh` therefore failed.
Routing took 6,500 to over 9,700 s against 5,400 to 7,000 s in run 022.

```
seed 3:
clk_eth                       125.00        136.30  pass
clk_lane                      120.02        129.22  pass
clk_proc                      100.00        109.10  pass
posedge clk_eth -> posedge clk_check                5.62      6.30  pass
hold violations after routing: 0  pass
check_timing: 0 failures
seed 1:
ERROR: Max frequency for clock '$glbnet$clk_eth': 117.95 MHz (FAIL at 125.00 MHz)
seed 5:
Info:    1843000 |   800595    1036629 |  514   486 |      1691|      12.19    9698.06|
```

## Limiting paths

- Seed 1, `clk_eth` (8.48 ns): the flash unit's reload state at (28,91),
  3.55 ns of routing to the flash command logic at (8,54), then six LUTs
  through the busy, span and key checks into the refusal register. The
  reload state is no longer cleared by `rst_eth` since the reload fix, and
  it was read in the answer cycle. Fixed after this run (commit "Flash
  unit takes the reload state with the request"): the busy and reload
  flags are registered when a request is entered.
- Seed 4, `clk_lane` (8.18 ns): `rst_lane` from the lane heartbeat at
  (71,19), 4.63 ns across the die to the spy's host access at (56,86),
  the path of release 1.0. Run 024 has the kept reset copy for it.
- Seeds 1 and 3, `clk_lane` (8.01 and 7.74 ns): the spy's `recording` flag
  through the enable synchronizer's decode, 1.7 to 2.3 ns to the spy
  capture's start logic, and four LUTs into the capture's issue and
  settle registers. Not fixed yet.
- Seed 3, `clk_proc` (9.17 ns): the seed finder's strip compare, as in
  earlier runs.

## Placement

![Placement of seed 3](placement_seed3.png)

Seed 3, one square per logic tile, coloured by the unit with the most
cells in it. `unit_placement.txt` of seed 3 puts the lane side at 96 % in
columns 32 to 95 and the engines at their own edges, as in run 024
(`doc/floorplan.rst`).

## Not checked

The bitstreams of seeds 3 and 4 were packed but no multiboot image was
assembled, because `make full-pnr` failed on the committed seed. No
simulation ran on this netlist.
