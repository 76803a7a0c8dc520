# Whole-design run 016: `clk_lane` met on six of eight seeds, `clk_eth` limited by the control unit's answer

The netlist is that of commit 4544fb4: run 015's design with the domain
heartbeat's ready and in-reset flags registered, each receiver's CRC flag
registered before the side OR, the delay controller's wait count loaded
outside its transition logic, each output lane decoding its own steps, the
Ethernet reply table looked up over two cycles and the capture unit's access
decode registered. Seeds 1 to 8 were placed and routed side by side with
`flow/pnr.sh` (heap placer, `router1`, nextpnr's default bound on a single
cell's placement), with no `--timing-allow-fail` and no allow-unconstrained
option.

```
IMAGE_FOLDER=.../full16/image flow/images.sh
IMAGE_FOLDER=.../full16/image BUILD=.../full16 yosys -c flow/synth.tcl
BUILD=.../full16 flow/pnr.sh --seed N                   (N = 1 to 8)
python3 flow/check_timing.py .../seedN/report.json --log .../seedN/pnr.log
```

Synthesis gave 53,975 LUT4, 3,445 CCU2C, 59,064 flip-flops, 147 DP16KD and
97 MULT18X18D; packed, 67,019 TRELLIS_COMB (80 %), 59,064 TRELLIS_FF (70 %)
and 621 TRELLIS_RAMW. `flow/control_sets.py` counts 181 tile control sets.

## Placement and routing times

| Seed | Analytic placement | Annealing | Routing |
|---|---|---|---|
| 1 | 380 s | 940 s | 6,546 s |
| 2 | 401 s | 850 s | 4,841 s |
| 3 | 427 s | 893 s | 5,394 s |
| 4 | 379 s | 835 s | 4,671 s |
| 5 | 430 s | 1,001 s | 4,527 s |
| 6 | 409 s | 916 s | 5,278 s |
| 7 | 374 s | 1,044 s | 4,956 s |
| 8 | 389 s | 1,104 s | 5,651 s |

Every seed left the analytic placer in under 8 minutes.

## Routed results

`flow/check_timing.py` on each seed's report and log. Frequencies in MHz.

| Clock | Target | Run 015 seed 3 | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|---|---|
| `clk_lane` | 120 | 120.9 | 118.9 | 127.2 | 124.4 | 130.1 | 122.6 | 130.8 | 119.0 | 123.8 |
| `clk_eth` | 125 | 123.3 | 112.9 | 117.6 | 112.3 | 118.9 | 110.9 | 115.4 | 121.1 | 113.4 |
| `clk_proc` | 100 | 109.9 | 109.4 | 108.2 | 111.5 | 111.6 | 112.7 | 112.0 | 109.9 | 111.3 |
| `clk_check` | 120 | 275.1 | 229.7 | 239.7 | 210.8 | 229.9 | 216.9 | 222.4 | 230.8 | 205.4 |
| `clk_hram` | 100 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 | 353.1 |
| `eth_rxc` | 125 | 183.5 | 150.5 | 184.9 | 172.7 | 194.8 | 178.0 | 197.9 | 171.9 | 168.4 |
| Hold violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Crossings over their bound | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

`clk_lane` is met on six of the eight seeds (run 015: one of eight), and
`clk_proc` on every seed with 8 to 13 % to spare. No
seed meets `clk_eth`, which is worse than on run 015's best seed; the
reset-request paths that limited it there are gone, and the control unit's
own answer logic is now the limit. No bitstream was packed.

## Worst paths

From each seed's `report.json`; logic and routing exclude the clock-to-out
and setup times.

| Clock | Seeds | Path | LUTs | Routing |
|---|---|---|---|---|
| `clk_eth` | 1, 2, 5, 7 | `control.request_data` (the command word) through the command decode, the lane-ready test and the chain of answer branches into `control.reg_read_data` | 6 to 7 | 6.3 to 7.3 ns |
| `clk_eth` | 3, 4 | the settings crossing's held word through the 22-bit compare with the control unit's settings into the held word's load enable | 7 | 6.5 to 7.0 ns |
| `clk_eth` | 6, 8 | `control.idle_state` through the bank-writable test into the clear of `control.crc_base` | 6 | 6.6 to 6.8 ns |
| `clk_lane` | 3, 7 | the spy's kept lane number through the 16-way pick of a lane's bit position | 4 | 6.8 to 7.1 ns |
| `clk_lane` | 1, 2, 4 | the delay controller's `moves_left` compare into its state and lane select | 5 | 6.2 to 6.4 ns |
| `clk_lane` | 5 | the lane reset at the heartbeat into the spy capture's window | 4 | 6.9 ns |
| `clk_lane` | 6 | the spy's offset into its split into groups and words | 5 | 6.1 ns |
| `clk_proc` | 1 | the lane side's slot index into the seed finder's newest column | 5 | 7.3 ns |
| `clk_proc` | 4, 6, 7 | the capture unit's job state into its write address and HyperRAM command | 5 to 6 | 7.4 to 7.5 ns |
| `clk_proc` | 5, 8 | the calibration's window issue into the gain memory address | 5 | 7.2 to 7.3 ns |

Routing takes 6 to 7.5 ns on every one of these paths, 1.1 to 1.7 ns per
hop, so four LUT levels are already at the limit of `clk_lane` and six at
that of `clk_eth` in this placement. `flow/deep_paths.py` on the netlist
lists 222 register inputs of `clk_eth` and 83 of `clk_lane` at six LUT
levels or more. Many of them are compares and parity trees that the
mapper built as chains: a 22-bit compare in seven levels, an 8-input XOR
in six inside the control unit where it takes two in a module of its own.
The cause is the mapper's area recovery, which lets a path grow to the
delay of the slowest path mapped with it. A module of its own with eight
registered suffix XORs of one byte (the gray-count decode of the control
unit) maps them in at most two LUT levels; the same module with one
unrelated path through a multiplier and a compare maps them in up to five,
with `synth_ecp5 -nowidelut` both with and without `-noabc9` (a run in the
build folder, not part of the flow). In the whole design the slowest paths
are the engines' carry chains, so every other path may be mapped deeper
than it needs. This also explains the six levels that
`tb/ethernet/lut_levels.py control` reports into the gray-count parity
registers. A delay target per unit, or mapping the control, Ethernet and
lane-side logic as modules of their own, is the next lever; neither is
tried yet.

## Fixes that follow (commits 3bc43a0 and b246382)

* The control unit registers the command's two answer flags at the select
  edge and forms the answer as the OR of the exclusive branches' answers.
* The settings crossing copies the control unit's settings beside the held
  word and registers the compare; a settings write now reaches the next
  event when it comes 56 ns before the mask cycle (48 ns and 40 ns before).
* The spy picks a lane within groups of four, then among the groups, and
  splits the offset in the pick stage; a record is written 1,031 lane words
  after its release point in the spy testbench.
* The delay controller keeps `moves_left == 0` in a flag set with each load
  and step.

The `crc_base` clear (seeds 6 and 8) and the spy's use of the lane reset
are not changed: a registered bank state would lag the bank's own changes
from the processing domain, and the spy's reset timing is covered by its
own tests.

## Placement picture

![Placement of seed 4](placement_seed4.png)

Seed 4, from `flow/placement_png.py`.

## Not checked

No bitstream was packed. nextpnr does not time the edge clocks, the gearing
or the pins. The netlist smoke test was not run on this netlist.
