# Whole-design run 026: the time pass and the post-release fixes, commit 69cae3a

This is the first routed run of the netlist with the time sum off the column
path and the timing fixes made after release 1.1 (spy capture start, MDIO
frame load, flash decode, the delay controllers' far controls, the lane
timer's measured start). It was made from a clean clone of 69cae3a with
`flow/full.sh 5 1 3 4`, and the `EBR_WORD_ORDER=exchanged` netlist from a
second clean clone with `flow/full.sh 5`, all five nextpnr runs side by side
with the heap placer, `router1` and the routing bound of 10,800 s. The
clone predates the least-margin check of `flow/check_timing.py`, so the
margins below are worked from the reported frequencies.

## Cause and fix

In run 025 each window copy formed nine E x T products a cycle during its
column reads, and nextpnr packed 89 % of the logic cells. Here each copy
reads its nine blocks a second time, one column every third cycle, and adds
three products a cycle, and the divider writes each time apart into a
two-slot time store (`doc/event_builder.rst`, "Time divider" and "Event
timeline"). The eight copies drop from 12,352 to 9,784 LUT positions and the
calibration from 623 to 281, so the netlist drops from 70,148 to 67,637
positions and nextpnr packs 71,671 logic cells (85 %).

Router1 now takes 4,758 to 6,155 s per seed, against 7,272 to 10,344 s in
run 025 and 5,785 to 6,964 s in release 1.0 (run 022).

## Routed results

Frequencies in MHz from `flow/check_timing.py`.

| Clock | Target | Seed 5 | Seed 1 | Seed 3 | Seed 4 | Exchanged order, seed 5 |
|---|---|---|---|---|---|---|
| `clk_lane` | 120 | 142.3 | 132.6 | 130.2 | 136.7 | 134.5 |
| `clk_proc` | 100 | 109.5 | 115.9 | 110.0 | 118.6 | 104.8 |
| `clk_eth` | 125 | 135.4 | 137.4 | 127.0 | 129.7 | 128.3 |
| `eth_rxc` | 125 | 184.5 | 173.4 | 181.0 | 182.7 | 173.2 |
| Least margin | | 8.3 % | 9.9 % | 1.6 % | 3.7 % | 4.8 % |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 |
| Crossings over their bound | 0 | 0 | 0 | 0 | 0 | 0 |
| Router1 time | | 5,967 s | 4,758 s | 6,155 s | 5,389 s | 4,969 s |
| nextpnr in all | | 6,981 s | 5,855 s | 7,254 s | 6,361 s | 6,058 s |

Every seed meets every clock with no hold violation and every timed crossing
within its bound, and `flow/full.sh` passed on both clones.

```
seed 5:
clk_eth                       125.00        135.43  pass
clk_lane                      120.02        142.29  pass
clk_proc                      100.00        109.54  pass
posedge clk_eth -> posedge clk_lane                 4.71      6.30  pass
posedge clk_lane -> posedge clk_proc                3.60      8.00  pass
hold violations after routing: 0  pass
check_timing: 0 failures
full: seeds passed: 5 1 3 4, failed: none
```

## Limiting paths

- `clk_proc`, exchanged order (9.55 ns): the divider's issue window, formed
  from the step count, steering the 8:1 multiplexer of the time sums, whose
  register sits by the copies 3.59 ns away.
- `clk_eth`, seed 3 (7.87 ns) and the exchanged order (7.79 ns): the control
  unit's configuration select into `load_words`, through the decode LUT that
  drives the configuration copies' enable and was placed by those copies in
  the middle of the die (2.38 and 2.08 ns to the top rows and back).
- `clk_proc`, seeds 5 and 3 (9.13 and 9.09 ns): the seed finder's list
  insertion, as in release 1.0.
- `clk_lane`, seeds 5, 3 and 4: the spy capture's byte counter into its
  window enables.
- `clk_eth`, seeds 1 and 4: the Ethernet transmitter's fetch index reset
  from the handler's busy flag.

Both named paths are fixed at their cause in 2775937: the issue window is a
register of its own, and the configuration write goes through a local
register before the copies.

## Congestion of run 025

The used wires per tile of run 025 seed 3 (from its `routed.json`) peak at
213 with a median of 135. Of the 455 tiles with 180 or more, the tower
writer has 36 % of its cells in them, the ranking 14 %, the engines 4 % and
the window copies 1 %. The writer drives the same 396-bit write port to all
72 copy block RAMs in rows 22 and 70 across the die, so it stays a hub; the
copies' LUTs, which this change reduces, were not where the router was held
up. The further reduction that counts is the number of logic cells, taken in
run 028's netlist (`flow/synth.tcl`, short sums in LUTs).

## Not checked

The placement picture is of seed 5 (`placement_seed5.png`, one square per
logic tile, coloured by the unit with the most cells). No bitstream of this
run is a release image, and the units alone were not run on this commit.
