# Whole-design run 024: eight jets with time, with the spy's lane reset copy

`make full-pnr` on a clean clone of commit c55a67a. Against run 023 the
netlist adds the spy changes (the kept lane reset copy for the spy's host
access, `SPY_REFUSAL`, the freeze delay limit and the group count). Seeds 5
(committed), 1, 3 and 4 ran side by side with the heap placer and
`router1`, with no allow-fail or allow-unconstrained option, beside run 023
for most of their time. `git diff 957a146 c55a67a -- constraints/` is
empty, so the pins, banks and clock constraints are those of release 1.0.

```
git clone ... p2 && ln -s /var/cache/trigger-p2 build && make full-pnr
```

The netlist holds 59,094 LUT4, 97 MULT18X18D, 147 DP16KD and 64,748
flip-flops, 70,218 LUT positions (`flow/unit_utilization.py`), packed into
74,548 of 83,640 logic cells (89 %).

## Routed results

Frequencies in MHz, from `flow/check_timing.py` where nextpnr finished and
from nextpnr's log where it stopped on a clock. Release 1.0 (run 022) is
beside it.

| Clock | Target | Seed 5 | Seed 1 | Seed 3 | Seed 4 | Run 022 seed 5 | Run 022 seed 1 |
|---|---|---|---|---|---|---|---|
| `clk_lane` | 120 | 128.0 | **121.1** | 107.9 | not routed | 123.7 | 133.1 |
| `clk_eth` | 125 | 105.3 | **130.8** | 129.0 | not routed | 135.4 | 133.8 |
| `clk_proc` | 100 | 112.4 | **116.6** | 117.8 | not routed | 121.5 | 111.3 |
| `eth_rxc` | 125 | 198.7 | 171.6 | 178.8 | not routed | 156.4 | 164.4 |
| Least margin | 5 % aimed at | miss | 0.9 % | miss |  | 3.1 % | 7.0 % |
| Hold violations | 0 | not reached | 0 | not reached |  | 0 | 0 |
| Crossings over their bound | 0 | not reached | 0 | not reached |  | 0 | 0 |
| `check_timing.py` | pass | nextpnr failed | pass | nextpnr failed | time-out | pass | pass |
| Router1 time | | 7,924 s | 8,608 s | 8,990 s | over 9,942 s | 5,884 s | 5,785 s |

Seed 4 did not finish: after 9,942 s of routing 18,309 wires were still
overused when `pnr.sh` stopped nextpnr at its bound of 10,800 s. Only
seed 1 meets every clock, with every crossing within its bound
(`posedge clk_eth -> posedge clk_lane` 4.66 ns against 6.30 ns, which now
includes the set of the spy's reset copy) and no hold violation, so
`flow/full.sh` failed: the committed seed misses and no second seed
closes. Routing took 7,900 to 9,000 s per seed, 35 to 55 % longer than in
release 1.0.

```
seed 1:
clk_eth                       125.00        130.79  pass
clk_lane                      120.02        121.11  pass
clk_proc                      100.00        116.62  pass
posedge clk_eth -> posedge clk_lane                 4.66      6.30  pass
hold violations after routing: 0  pass
check_timing: 0 failures
seed 5:
ERROR: Max frequency for clock '$glbnet$clk_eth': 105.27 MHz (FAIL at 125.00 MHz)
seed 3:
ERROR: Max frequency for clock '$glbnet$clk_lane': 107.86 MHz (FAIL at 120.02 MHz)
```

## Limiting paths and their fixes

- Seed 5, `clk_eth` (9.50 ns): Ethernet reset copy 0 at (50,86), which fed
  both the control unit and the window select, 5.16 ns to the control
  unit's bank logic at (73,15) and two LUTs into the reset of `crc_base`.
  The placer put the copy beside the window select near the spy. Fixed
  after this run: the window select has a copy of its own (copy 8).
- Seed 1, `clk_lane` (8.26 ns): the spy's new reset copy `lane_spy_copy`
  was placed at (58,28), next to its inputs, and `rst_lane_spy` ran 4.02 ns
  to the host access logic at (51,89), so the copy moved the long net but
  did not remove it. A second plain register of the copy, whose only input
  is that net and which the placer can put beside the spy, is the next
  fix; it releases the spy one lane word later again and needs the spy
  runs repeated. Not done.
- Seed 3, `clk_lane` (9.27 ns): the right side's delay controller, its state
  at (70,32) and part of its lane index logic at (123,41) by the right
  pins, crossing half the die twice in one cycle. Not fixed yet; the
  controller's outputs to the `DELAYF` cells want registers at the pins'
  end.
- Seed 1, `clk_eth` (7.65 ns): the control unit's window address, 4.88 ns
  to the flash unit's decode at (30,87).
- Runs 023 and 024 also show the spy capture's start logic (the spy's
  `recording` flag through the enable synchronizer decode) at 7.7 to 8.0 ns
  on `clk_lane`.

## Placement

![Placement of seed 5](placement_seed5.png)

Seed 5, one square per logic tile, coloured by the unit with the most
cells in it. nextpnr placed the same netlist and seed once more with
`--no-route` and reached the same placement (the same wire length after
every placer iteration); the picture and the unit figures of
`doc/floorplan.rst` come from that netlist, because `pnr.sh` stops before
drawing when nextpnr fails.

## Not checked

Seed 1 packed its bitstream. No bitstream of the failing seeds, no multiboot image, no simulation of
this netlist. The fixes named above are after this run and have not been
placed.
