# Whole-design run 027: per-bank layer shifts, commit d5bd363

Against run 026 (69cae3a) the netlist keeps the engines' layer shifts per
bank instead of per event (37244cd, about 500 LUT positions fewer) and adds
only tests. It was made from a clean clone of d5bd363 with `flow/full.sh 5
1 3 4`, started while run 026 was still routing, four nextpnr runs side by
side with the heap placer, `router1` and the bound of 10,800 s. nextpnr
packed 71,180 logic cells (85 %).

## Routed results

Frequencies in MHz from the nextpnr logs. nextpnr stops with an error when a
clock misses, so no seed wrote a report, a picture or a bitstream, and
`flow/full.sh` failed.

| Clock | Target | Seed 5 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_lane` | 120 | 135.6 | 139.7 | 137.8 | 146.5 |
| `clk_proc` | 100 | 107.1 | 119.2 | 107.0 | 109.8 |
| `clk_eth` | 125 | **121.2** | **118.4** | **119.0** | **116.0** |
| Router1 time | | 4,871 s | 4,427 s | 5,750 s | 4,142 s |

```
ERROR: Max frequency for clock               '$glbnet$clk_eth': 121.23 MHz (FAIL at 125.00 MHz)
pnr: nextpnr failed or timed out, see /work/rel/p2/build/full/seed5/pnr.log
```

## Cause and fix

Every seed misses `clk_eth`. On seeds 3 and 4 the limit is the path that
run 026 named on seed 3: the control unit's bank state (`bank_writable`)
through the decode LUT of the configuration write enable, placed by the
configuration copies at about (67,45), and back up to `load_words` at the top
of the die (8.40 and 8.62 ns, two nets of 2.4 to 2.6 ns). That LUT drives
the enable of every copy register across the die, so the placer pulls it to
the middle, and the shared decode takes the local request path with it. The
engine change moved the copies' sinks enough to make it miss on every seed.
On seed 5 the limit is the sequencer's lane soft-reset count into the lane
heartbeat (8.25 ns, a 2.71 ns net), and on seed 1 the same bank state into
the CRC word's enable.

Commit 2775937 registers the configuration write once in the control unit
before the copies, so the enable that spans the die starts at a register,
and the writes reach the units a cycle later. It also registers the
divider's issue window, which limited `clk_proc` on seed 4 here (9.10 ns, a
3.58 ns net) as it did on the exchanged order of run 026.

## Not checked

Hold and the crossings were not checked, because nextpnr stopped before its
report. The run was not repeated on this commit.
