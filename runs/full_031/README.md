# Whole-design run 031: clk_eth logic shortened, commit 5a374eb

This run is `make full` on a clean clone of 5a374eb with an empty `build/`,
started at 16:15, with `make test` on a second clean clone beside it
(passed, 569 s). 5a374eb is 3353d69 (the netlist of run 030, e3643af, with
documents) with the `clk_eth` logic of the Ethernet unit, the control unit,
the flash unit and the reset sequencer retimed, two documents corrected and
one flow check added. All five nextpnr runs (seeds 5, 1, 3 and 4, and seed
5 of the `EBR_WORD_ORDER=exchanged` netlist) ran side by side with the heap
placer, `router1` and the routing bound of 10,800 s.

## Cause and fix

Run 030 left the committed seed 5 with 2.2 % least margin on `clk_eth`,
against 4.1 % in run 029 and the 5 % that `flow/full.sh` asks. The
`clk_eth` logic did not change between the two runs. Its limit moved from
seed to seed between register-to-register paths of four to seven LUT
levels with one long net: the transmitter's state into `last_sent`, the
lane heartbeat's `ready` through the control unit's command decode into
`refusal` and `reg_status`, the request handler's `window` into the ARP
target match and its length compare into `malformed`. With so little room
at 125 MHz, any change of the netlist moved the committed seed's margin by
a few per cent and another seed's by more than twenty.

The mend shortens those paths and every other `clk_eth` path of the same
kind in the whole-card netlist, without changing any cycle at the pins or
registers. Each value is registered a cycle ahead from values that already
hold there, and a simulation check compares it with the expression it
replaces.

- Transmitter (`eth_tx.sv`): one flag per state, a registered busy flag,
  end-of-count flags set a cycle ahead, the frame limits counted down from
  the held length during the preamble, and each byte registered with its
  own part of the FCS step, read a fourth byte ahead.
- Control unit (`card_control.sv`): every part of the answer that needs
  neither the domain flags nor the bank tests is registered at the select
  edge, each write branch comes from its own address flag, the status is
  formed from four exclusive outcomes and the reply as an OR of its four
  exclusive sources. The address compares and the gray folds sit in kept
  modules (`address_match`, `parity_of`), two levels each.
- Request handler and counters (`eth_handler.sv`, `eth_counters.sv`): every
  received byte compared with each byte of `card_mac` and `card_ip` and
  registered, field checks collected a cycle later, protocol and length
  checks from registered byte classes and halves, loop ends flagged a cycle
  ahead, and each counter's lower-pending OR in a kept module.
- Flash unit (`flash_unit.sv`): engine decodes, reload end flags, the
  answer and the next byte registered a cycle ahead, length checks on
  carry chains.
- Reset sequencer: the soft reset counts' non-zero tests registered beside
  them, so each reset request is one LUT from registers.

`flow/ci_build.sh` and `flow/full.sh` now fail when a `clk_eth` register
input of the whole-card netlist is more than six levels deep. The netlist
of run 030 fails (seven levels), that of this run passes.

Each retimed unit was compared with its copy at 3353d69 before this run:

| Unit | Comparison | Result |
|---|---|---|
| Ethernet unit (transmitter, handler, counters) | `tb/ethernet/run_tb.py` on both RTL copies, `tb/ethernet/compare_runs.py` on the replies, bus accesses and PHY frames with their cycles | 35 of 35 cases the same |
| Flash unit | `tb/flash/run_tb.py --compare-rtl`, a record of every port change with its cycle | 10 of 10 runs the same |
| Control unit | `make control-lockstep`, both copies side by side on random requests, bank loads, verifies and swaps, window answers and time-outs and moving domain flags | 4 seeds of 400,000 cycles, no output differs in any cycle |

Each comparison was seen to fail once on a planted fault (a preamble one
byte long, a DESELECT one cycle long, a refusal code or reply enable
changed). The whole-card netlist has these LUT levels into `clk_eth`
registers (`flow/deep_paths.py`):

| Registers | Run 030 | Run 031 |
|---|---|---|
| Control `reg_status`, `refusal` | 7, from the lane heartbeat's `ready` | 5 |
| Control address flags | 6 | 2 |
| Transmitter `index`, state | 6 | 3 |
| Handler `arp_target_match`, `mac_match`, `malformed` | 6, 6, 6 | 1, 1, 3 |
| Counter `pending` bits | 7 | 3 |
| Every `clk_eth` register input | 7 at most, 65 at 6 or more | 6 at most, 21 at 6 |

No script or patch of an ECO or metal change exists in this flow, so none
is kept.

## Routed results

Frequencies in MHz from `flow/check_timing.py`, or from nextpnr's own
report where the check did not run.

| Clock | Required | Seed 5 | Seed 1 | Seed 3 | Seed 4 | Exchanged order, seed 5 |
|---|---|---|---|---|---|---|
| `clk_lane` | 123.0 | 134.81 | 141.48 | 138.91 | 132.70 | 139.98 |
| `clk_proc` | 102.0 | 122.96 | 122.67 | 126.09 | 122.77 | 124.70 |
| `clk_eth` | 125.0 | 132.08 | 142.84 | **124.64** | 128.40 | **121.51** |
| `eth_rxc` | 125.0 | 183.69 | 159.39 | 157.80 | 170.10 | 166.39 |
| Least margin | | 5.7 % | 14.3 % | -0.3 % | 2.7 % | -2.8 % |
| Hold violations | 0 | 0 | 0 | not checked | 0 | not checked |
| Crossings over their bound | 0 | 0 | 0 | not checked | 0 | not checked |
| Router1 time | | 5,611 s | 4,834 s | 4,528 s | 5,819 s | 6,625 s |
| nextpnr in all | | 6,452 s | 5,646 s | not timed (ended with an error) | 6,693 s | not timed (ended with an error) |

Against the runs before the mend:

| | Run 029 (6aa6711) | Run 030 (e3643af) | Run 031 (5a374eb) |
|---|---|---|---|
| Seed 5, committed: `clk_lane` / `clk_proc` / `clk_eth` | 146.31 / 116.46 / 130.14 | 142.05 / 112.33 / 127.71 | 134.81 / 122.96 / 132.08 |
| Seed 5 least margin | 4.1 % (`clk_eth`) | 2.2 % (`clk_eth`) | 5.7 % (`clk_eth`) |
| Seed 1 | every clock met, 11.0 % | misses `clk_eth` at 112.40 | every clock met, 14.3 % |
| Seed 4 | every clock met, 8.3 % | every clock met, 2.9 % | every clock met, 2.7 % |
| Seed 3 | misses `clk_eth` at 124.92 | every clock met, 8.1 % | misses `clk_eth` at 124.64 |
| Exchanged order, seed 5 | misses `clk_eth` at 120.74 | every clock met, 0.7 % | misses `clk_eth` at 121.51 |

```
seed 5:
clk_eth                       125.00        125.00        132.08  pass
clk_lane                      120.02        123.00        134.81  pass
clk_proc                      100.00        102.00        122.96  pass
least margin 5.7 % on clk_eth, at least 5.0 % required  pass
hold violations after routing: 0  pass
check_timing: 0 failures
```

The committed seed 5 meets every clock with 5.7 % least margin, above the
5 % of `flow/full.sh`, so `make full-pnr` passed and `make full` ran `make
multiboot`. Seed 1 also meets every clock, with 14.3 %, and seed 4 with
2.7 %. Seed 3 misses `clk_eth` at 124.64 MHz and the exchanged order on
seed 5 at 121.51 MHz, so nextpnr ended with an error on both, their checks
did not run, and no image for exchanged halves exists at 5a374eb. `make
full` ended after 7,851 s with exit status 2, on `make full-pnr-exchanged`
and `make tb-lane-selftest`. nextpnr packed 69,766 of the 83,640 logic
cells (83 %).

## Limiting paths

- `clk_eth`, seed 5 (7.57 ns): the geographic address synchronizer into the
  low byte of `card_ip` (100 plus the address), five LUT levels after one
  net of 3.95 ns from the synchronizer, which sits by the pins.
- `clk_eth`, seeds 3 and 4 and the exchanged order (8.02, 7.79 and
  8.23 ns): the processing heartbeat's `in_reset` flag into the capture
  window's `window_done` and `window_status`, three or four LUT levels with
  three nets of 1.7 to 2.7 ns. One LUT of the window's answer is placed by
  the heartbeat, some 20 tiles from the window.
- `clk_eth`, seed 1 (7.00 ns): the flash buffer's block RAM output into
  `buffer_out`.
- `clk_proc`, seeds 5 and 1 (8.13 and 8.15 ns): the lane side's
  `lane_good` flags into the event builder's window copies, one net of
  about 5 ns.
- `clk_lane`, seed 5 (7.42 ns): the spy's reset copy into its write
  address, one net of 3.14 ns. Seed 1 (7.07 ns): the receive side's event
  number match.

None of the paths that limited `clk_eth` in runs 029 and 030 limits here.
The capture window's answer to `in_reset` is a path of the same kind (few
LUT levels, several long nets) that the mend did not reach, and it now
decides `clk_eth` on three of the five placements. `clk_lane` on seed 5
is 7 MHz below run 030 on a spy path that did not change; its margin is
9.6 %.

![Placement of seed 5](placement_seed5.png)

The picture shows each logic tile of seed 5 in the colour of the unit that
holds most of its cells (legend under the picture).

## Fallback image and multiboot

```
multiboot: checking clocks, hold and crossings of fallback_top
clk_eth                       125.00        125.00        154.39  pass
eth_rxc                       125.00        125.00        193.84  pass
posedge clk_eth -> posedge eth_rxc                  3.91      6.00  pass
posedge eth_rxc -> posedge clk_eth                  3.53      6.00  pass
hold violations after routing: 0  pass
fallback_slot boots 0x200000
primary_slot boots 0x000000
```

The fallback image holds the retimed Ethernet, control and flash units. It
meets `clk_eth` at 154.39 MHz and `eth_rxc` at 193.84 MHz with no hold
violation and both RGMII receive buffer crossings within 6.0 ns, and the
flash image was assembled from the seed 5 bitstream inside `make full`.

## Other targets

| Target | Result |
|---|---|
| `make test` (second clone) | passed, 569 s |
| `make tb-top-full` | 366 passed, 0 failed, with the fallback image's 4 runs |
| `make coverage-full` | 4,911 of 5,039 lines (97.5 %), every unit 94.2 % or more, `rtl/control` 99.0 %, `rtl/ethernet` 98.4 %, `rtl/flash` 94.8 %, 41 uncovered blocks; fallback image 1,792 of 1,884 lines (95.1 %) |
| `make tb-top-release` | `release_busy` 49,280 events, 49,274 compared exactly at 1200 ns, 278 of 278 capture records read back and compared; `release_spy` passes; self-test 10 of 10 |
| `make capture-depth`, `make capture-depth-selftest` | 9,709 records read back, occupancy 31.25 %, longest chip select 2,280 ns on a write; 3 of 3 planted faults |
| `make tb-top-capture-depth` | 1,000 records read back over RGMII, 594 events compared, pass |
| `make netlist-smoke`, `make netlist-smoke-exchanged` | pass in both orders (3,984 s and 4,215 s) |
| `make fourstate` | 4,883 samples from 4,127 ns, 0 unknown values |
| `make lane-ooc` | `clk_lane` 184.71, 173.16, 182.55 MHz against 160; `clk_proc` 149.88, 157.23, 163.93 MHz against 133 (unchanged netlist) |
| `make engine-ooc` | 157.13, 156.20, 157.13 MHz against 133 |
| `make builder-ooc` | 134.10, 148.04, 133.62 MHz against 133 |
| `make seed-ooc` | 141.08, 140.61, 136.71 MHz against 133 |
| `make tb-lane-selftest` | 25 of 26 planted faults caught, `live_before_counter_start` missed, so the target fails |
| `make tb-spy-selftest`, `make tb-capture-selftest` | pass |
| `make model`, `make cases-check`, `make io-budgets` | pass |
| `make control-lockstep` (outside `make full`) | 4 of 4 seeds, no difference against 3353d69 |

## Not checked

`make full` exits non-zero on `make full-pnr-exchanged` (the exchanged
order misses `clk_eth`) and on `make tb-lane-selftest`. Hold and crossings
of seed 3 and of the exchanged order were not checked, because nextpnr
ended with an error on their missed clock. Hold is checked only where
nextpnr times it. The retiming is shown equal to 3353d69 by the
simulations above, not by a formal check.
