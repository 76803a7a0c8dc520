# Whole-design run 014: the netlist of commit d00402e, and why placement stalls

The netlist is that of commit d00402e (the control unit's read path in
register stages and the flash unit's registered zero flags). Seeds 1 to 8
started together with the heap placer and `router1` of `flow/pnr.sh` as it
was then, with an unbounded search for a single cell
(`--placer-heap-cell-placement-timeout 0`), without `--timing-allow-fail`
and without any allow-unconstrained option, under the 3-hour limit. Placement
trials on the same netlist ran beside them, each on one core.

```
IMAGE_FOLDER=.../full/image BUILD=.../full yosys -c flow/synth.tcl
BUILD=.../full flow/pnr.sh --seed N                                   (N = 1 to 8)
nextpnr-ecp5 ... --seed N --placer heap --no-route --pre-place flow/floorplan.py
                                                                      (N = 1 to 8, default bound)
```

Synthesis gave 53,817 LUT4, 3,433 CCU2C, 58,915 flip-flops and 147 DP16KD.
`flow/control_sets.py` counts 282 tile control sets (clock, set/reset and
their modes, which a logic tile's eight flip-flops share), which need 7,476
of the 10,455 logic tiles when packed densely.

## Placement with the unbounded search

| Seed | Analytic placement | Longest iteration | Result |
|---|---|---|---|
| 1 | more than 5,400 s, 20 iterations | 1,459 s | Stopped by hand after 90 minutes |
| 2 | more than 5,400 s, 14 iterations | 2,039 s | Stopped by hand after 90 minutes |
| 3 | 4,686 s | 842 s | Annealing 612 s; routing stopped by hand after 3,813 s with 68,341 connections left |
| 4 | 3,683 s | 985 s | Annealing 513 s; routing stopped by hand after 4,904 s with 53,738 connections left |
| 5 | 4,182 s | 1,287 s | Annealing 761 s; routing stopped by hand after 4,168 s with 58,490 connections left |
| 6 to 8 | more than 1,500 s in iteration 3 | | Stopped by hand after 26 minutes |

Seeds 1 and 2 could no longer route within the limit when they were
stopped; seeds 6 to 8 were stopped to give their cores to the trials below.
Seeds 3 to 5 were routing at about 900 connections a minute 35 minutes
before the limit, so none of them could finish; they were stopped to give
their cores to run 015. No seed of this run routed, so it has no timing
figure, no bitstream and no placement picture.

## Placement with nextpnr's default bound

With the default bound of 10,000 attempts per cell, nextpnr stops and names
the cell it cannot place. All eight seeds stopped:

| Seed | Iterations | Cell |
|---|---|---|
| 1 | 3 | `builder.copies[0].copy.held_TRELLIS_FF_Q_194` |
| 2 | 3 | `builder.copies[2].copy.held_TRELLIS_FF_Q_245` |
| 3 | 4 | `spy.lanes[11].spy.read_data_TRELLIS_FF_Q_9` |
| 4 | 12 | `builder.copies[0].copy.held_TRELLIS_FF_Q_145` |
| 5 | 3 | `hyperram_cells.clock_gate_TRELLIS_FF_Q` |
| 6 | 2 | `builder.copies[6].copy.held_TRELLIS_FF_Q_48` |
| 7 | 2 | `builder.copies[5].copy.held_TRELLIS_FF_Q_257` |
| 8 | 2 | `builder.copies[6].copy.held_TRELLIS_FF_Q_93` |

```
ERROR: Unable to find legal placement for cell 'builder.copies[0].copy.held_TRELLIS_FF_Q_194' of type
'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

## Cause read from the netlist and the logs

All three cells are lone flip-flops (their data enter through the slice's
`M` input, so no LUT holds them in place) in small tile control sets:

* `held` is the fabric register after each block RAM of a window copy,
  cleared by its synchronous reset when the tower is unusable. Every block
  had its own reset net: 72 sets of 31 flip-flops, in the tiles beside EBR
  rows 22 and 70.
* `read_data` is a spy lane's read register, cleared when another lane is
  read: 32 sets of 18.
* The HyperRAM clock gate is the only flip-flop on the falling edge of
  `clk_hram`, with an asynchronous reset.

A logic tile takes one clock and one set/reset net for all eight
flip-flops, so such a set needs tiles of its own. Late in each legalisation
every tile near the block RAM rows already held flip-flops of another set,
and the legaliser, which may rip up only single unclustered cells, found no
place. Without the bound it kept searching, which is what made single
iterations take up to 2,039 s.

## Trials stopped early

`--placer-heap-beta 0.95`, `--placer-heap-beta 0.8` and
`--placer-heap-no-ctrl-set` on seed 1 gave the same wire lengths as the
default in each of the first three iterations and were stopped there. The
static placer on seed 1 was still in its strict legalisation of 92,621 cells
after about 80 minutes and was stopped.

## Fixes that follow (commit e646e9e, run 015)

The window copies read an unusable tower from a column that is never
written, so `held` has no reset; the spy lanes keep plain read registers
and the unit applies the lane select where it gathers the lanes;
`flow/floorplan.py` puts each remaining set of up to eight lone flip-flops
in a tile beside the cells it connects to.
