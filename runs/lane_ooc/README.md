# Lane side out-of-context timing, 160 MHz on three seeds

The lane side alone (`make lane-ooc`, seeds 1, 2 and 3, static placer,
receivers kept, `-nowidelut`) missed its 160 MHz target in release 1.0 with
157.1, 147.5 and 163.0 MHz (known issue 15). The first run below repeats
that result on commit 0f5aa4a, whose lane RTL is the release's. After five
changed netlists every seed meets the target: 178.0, 170.6 and 160.4 MHz.
Each run took about five minutes with the three seeds side by side. The
routed netlists were written with `--write` for `flow/unit_placement.py`.

```
OUT=build/lane/ooc_<run> sh flow/lane_ooc/run_ooc.sh 1 2 3
```

## Cause

The receiver's limiting paths were long in logic levels, and nearly every
level cost a route of about 1 ns. On seed 1 the path ran from the bit
position through the four-to-one word selection and the CRC step into the
CRC-zero flag, five LUTs and 4.86 ns of routing in 6.36 ns:

```
clk-to-q  0.46  0.46 Source lanes.receive[12].receiver.bit_position_TRELLIS_FF_Q_1.Q
routing   1.04  1.50 Net lanes.lane_bit_position[25] (48,41) -> (47,42)
...
routing   1.00  6.03 Net lanes.receive[12].receiver.crc_next_LUT4_Z_3_C_LUT4_C_Z_LUT4_C_Z[3] (46,42) -> (45,41)
setup     0.00  6.36 Source lanes.receive[12].receiver.crc_zero_TRELLIS_FF_Q.DI
1.50 ns logic, 4.86 ns routing
```

On seed 3 the marker compare fed the scan verdict of the delay controller in
five levels. `flow/deep_paths.py` listed 672 `clk_lane` register inputs at
five levels, nearly all in the receivers: the hunt's clock enables from the
marker compare, the CRC-zero flag and the CRC run decode. Seed 2 was limited
by the event timer, where the launch number adder fed the transmit lanes'
parity copies across the die (6.78 ns, 2.94 ns in one net).

None of the receiver paths ran between a receiver and its pins. In this run
the receive words come from the wrapper's shift register, and the lane logic
lies in columns 32 to 95 whatever the seed (`unit_placement.txt`).

## Fix

The receiver now compares the marker and aligns the word a word ahead, from
the stage before the last of the receive pipeline, and registers the four
compares, their OR, the marker check at the lane's position and the aligned
word. The CRC-zero flag tests only the stepped CRC and keeps its value while
the CRC is held. The lock state and the missing offset each have a flag of
their own. The placer puts `measured_offset` near its readers (the status
fold of the wrapper), and when the missing-offset decode was taken from it,
the enable crossed the die twice in one cycle (run 4).

In the event timer the offset phase, the wrap and the offset event are
registered before the load that reads them, and `phase == LAST_WORD` is a
register set with every load of the phase. The report stages take the good
frame ends from one register. The wrapper folds its outputs in two register
stages.

Every change keeps the behaviour word for word. The old and the new
receiver were simulated side by side on the stimuli of eight lane testbench
scenarios, with random broadcasts, switch requests and lane resets, and no
output differed in any cycle (a Verilator bench made for this change and not
kept). Simulation checks in the RTL compare each new flag with the value it
stands for. `make tb-lane` passes.

`make lane-ooc` on the final files gave the figures of run a5 again, as the
last change after it touched only comments, a start value and the
simulation checks.

## Runs

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Limiting paths |
|---|---|---|---|---|---|
| base | Release 1.0 lane RTL | 157.1 | 147.5 | 163.0 | receiver CRC zero, timer parity copies |
| a1 | Receiver compares and aligns a word ahead, CRC-zero flag from the stepped CRC | 148.5 | 161.6 | 159.0 | wrapper output fold (6.74 ns), timer offset load (6.19 ns), timer parity copies (6.29 ns) |
| a2 | Timer offset load registered, wrapper fold in two stages | 164.3 | 164.0 | 166.9 | timer `phase == LAST_WORD` into the counters and the launch number (6.09, 6.10, 5.99 ns) |
| a3 | Timer last-phase flag | 158.1 | 159.3 | 167.9 | receiver lock into the offset clear (6.32 ns), report stage trigger reduction (6.28, 5.96 ns) |
| a4 | Receiver lock flag, report stage good frame ends | 132.4 | 135.3 | 149.6 | receiver offset through its own missing-offset decode, placed at the fold (7.55, 7.39, 6.68 ns) |
| a5 | Receiver missing-offset flag | **178.0** | **170.6** | **160.4** | report stage lowest lane (5.62 ns), timer sync state into the event counts (5.86, 6.24 ns) |

`clk_lane` in MHz against 160 MHz. `clk_proc` passed 133 MHz in every run
(144.5 MHz or more) and `clk_eth` 125 MHz (357.7 MHz or more).

| Figure | base | a5 |
|---|---|---|
| LUT4 / CCU2C / TRELLIS_DPR16X4 (wrapper included) | 9,575 / 359 / 176 | 9,373 / 359 / 176 |
| TRELLIS_FF (wrapper included) | 10,652 | 10,902 |
| `clk_lane` register inputs at 5 LUT levels or more (`flow/deep_paths.py`) | 672 | 19, none in a receiver |
| Lane side centroid, seed 3 (column, row) | 62.9, 50.5 | 63.7, 50.5 |

## Open

Seed 3 of run a5 passes by 0.38 MHz, on the event timer's sync state into
the clock enables of the event counts, with a 2.54 ns route from
`reference_ready`. Runs a3 and a4 show that a change elsewhere in the unit
moves each seed by up to 30 MHz, so the next netlist change can miss on a
seed again. The lowest-lane encoder of the report stages still maps to five
levels. Eight of the 19 deep register inputs of run a5 are the CRC error
counters' read register at six levels, a path that `flow/deep_paths.py`
follows from the write data of the LUT RAM to its read data. It has not
been limiting on any seed. The changes have not been placed and routed in the whole design.
