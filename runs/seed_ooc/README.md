# Seed finder out of context

The seed finder (`rtl/builder/seed_finder.sv`) was synthesized alone and placed and routed out of context on the LFE5U-85F, grade 7, CABGA554, with a target of 133 MHz, a third above the 100 MHz processing clock. The run is `flow/seed_ooc/run.sh`, which calls Yosys 0.69 (`read_slang`, `synth_ecp5`) and then nextpnr-ecp5 0.11.1 once per placer seed:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 133 \
  --placer static --threads 1 --seed N --json seed_finder.json \
  --write routed_N.json --report report_N.json
```

Logs, netlists and reports stay in `build/builder/seed_ooc/`. The summary below is the output of `flow/seed_ooc/ooc_summary.py` for seeds 1 to 3 of the final RTL.

| Seed | Fmax | TRELLIS_COMB | TRELLIS_FF | Critical path | Logic | Routing |
|---|---|---|---|---|---|---|
| 1 | 146.78 MHz | 2405 | 658 | `strip_lower` to `second` | 1.90 ns | 4.91 ns |
| 2 | 151.38 MHz | 2405 | 658 | `low` to `list` | 2.33 ns | 4.28 ns |
| 3 | 148.61 MHz | 2405 | 658 | `strip_centre` to `second` | 2.03 ns | 4.70 ns |

Synthesis gives 1465 LUT4, 331 CCU2C and 658 flip-flops. Some lines of the seed 1 log:

```
Info:         logic LUTs:   1465/83640     1%
Info:         carry LUTs:    662/83640     0%
Info: 	          TRELLIS_FF:     658/  83640     0%
Info: Max frequency for clock 'clk': 146.78 MHz (PASS at 133.00 MHz)
```

## Cause and fix

The first timed version evaluated the four centres of a group and inserted the previous group's two candidates in the same cycle as it ordered them. Its worst path ran from the `second` candidate register through the comparison of the two candidates, the choice of which one goes first, the comparison with every list entry and the five-way list multiplexer, 9.27 ns with 6.32 ns of it in routing. The two candidates are now ordered in a stage of their own, and the valid bit is the top bit of the seed key so that one 16-bit comparison per entry replaces the compare and the valid logic.

That moved the worst path to the local-maximum test, 9.40 ns with 7.00 ns of routing. The group counter selected rows from the three column registers through wide multiplexers and fed 32 energy comparisons in the same cycle. The group's strip of six rows by three columns is now registered first, and the comparisons start from that register. With the two new stages the list is final in cycle M-8 instead of M-10, and the window stage takes it in cycle M.

Before any timing run, every magnitude comparison was rewritten as the borrow of a subtraction. Yosys maps `a > b` to a carry chain plus lookahead LUTs, and the subtraction to the carry chain alone.

| Version | LUT4 | CCU2C | FF | Fmax, seed 1 | Worst path |
|---|---|---|---|---|---|
| Comparison operators | 1949 | 278 | 509 | not timed | |
| Subtraction borrows | 1412 | 328 | 509 | 107.86 MHz | candidate order and insertion |
| Candidates ordered in their own stage | 1605 | 331 | 544 | 106.41 MHz | group multiplexers and energy comparisons |
| Group strip registered (final) | 1465 | 331 | 658 | 146.78 MHz | energy comparisons |

## Synthesized without wide multiplexers

`flow/seed_ooc/run.sh` now synthesizes with `-nowidelut`, as the
whole-design flow does. On the RTL of commit 62668c5 (LUT4 1160, CCU2C 331,
658 flip-flops):

| Seed | Fmax | Logic | Routing | Critical path |
|---|---|---|---|---|
| 1 | 141.30 MHz | 2.52 ns | 4.56 ns | `low` to `list` |
| 2 | 141.06 MHz | 2.52 ns | 4.57 ns | `low` to `list` |
| 3 | 140.11 MHz | 2.52 ns | 4.62 ns | `low` to `list` |

All three meet 133 MHz.

## Placement

![Placement of seed 1](placement.png)

`placement.png` is drawn by `flow/seed_ooc/placement_png.py` from seed 1 of the final run in the table above. Each tile is a square of four lines, one per slice. Blue is logic, green is carry chain, grey is a register and red marks the cells of the critical path. The grey bands are the DSP rows (10, 34, 58) and the block RAM rows (22, 46, 70, 82).

## Not checked

Out of context, the ports have no timing, so the path from `slot_tower` through the energy adders into the first column register was not timed. In the card that path starts at a lane-side register. Only seed 1 was run for the two earlier versions. Hold time was not examined. The seed finder was not yet placed inside the full design, where it shares the die with the engines.
