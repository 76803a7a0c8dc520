# Whole-design run 008: rare flip-flop controls folded into the logic

This run asks whether the static placer's strict legalizer, which held all
four seeds of run 007, stalls because of the flip-flop control sets. A logic
tile shares one clock and one set/reset net among its eight flip-flops, and
a slice one clock enable among its two, so a set/reset net with few
flip-flops takes a whole tile of its own. The netlist of run 007 had 635
clock and set/reset classes, 388 of them with fewer than eight flip-flops.

The RTL is that of run 007 (commit eccee83 has no RTL change after c49fcee).
`flow/synth.tcl` now runs `dfflegalize -minsrst 8 -mince 4` before the
flip-flops are mapped. Seeds 1 and 2 ran with the static placer and
`--timing-allow-fail`, since only the placement was in question.

```
BUILD=build/exp008 flow/pnr.sh --seed N --allow-fail --placer static   (N = 1, 2)
```

| Figure | Run 007 | Run 008 |
|---|---|---|
| LUT4 | 50,313 | 50,898 |
| Flip-flops | 56,237 | 56,254 |
| TRELLIS_COMB before packing | 62,783 (75 %) | 63,376 (75 %) |
| Clock and set/reset classes | 635 | 295 |
| Classes with fewer than 8 flip-flops | 388 (1,401 flip-flops) | 48 (242 flip-flops) |
| Lower bound of tiles for the flip-flops | 7,380 of 10,455 | 7,134 of 10,455 |

## What happened

Both seeds converged in the analytic step (logic overlap 10 % near
iteration 500, block RAMs 0 %) and entered `Strict legalising 87897
cells...` at 20:07. Seed 2 was stopped after 12 minutes in that step, seed 1
after 39 minutes, neither with a result. Folding the rare controls halved
the classes but did not let the legalizer finish, so the class count is not
the cause on its own. The tile bound shows why: the flip-flops need about 68
% of the tiles whatever the classes, and the strict legalizer of the static
placer searches at random around each cell's target, with a search radius
that grows slowly, and without the control-set awareness of the heap
placer's spreading.

The folding stays in the flow, because it costs 585 LUT4 and removes tiles
that a single flip-flop would otherwise hold. Runs 009 and 010 place with the
heap placer instead.

No routed figure, hold check or bitstream came from this run.
