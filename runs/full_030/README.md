# Whole-design run 030: event sync takes that see one setting, commit e3643af

This run is `make full` on a clean clone of e3643af with an empty `build/`,
started at 10:52, with `make test` on a second clean clone beside it
(passed, 660 s). e3643af is c249da7 (the netlist of run 029, 6aa6711, with
records and documents) with two changes to `lane_event_timer` and the
top-level run `spread_enable`. All five nextpnr runs (seeds 5, 1, 3 and 4,
and seed 5 of the `EBR_WORD_ORDER=exchanged` netlist) ran side by side with
the heap placer, `router1` and the routing bound of 10,800 s.

## Cause and fix

A host that shrinks a refused spread by writing `LANE_ENABLE` while the
lanes send could leave the card in event sync on the wrong event number.
The self-measurement reads the lane enables in several words of one take:
each side qualifies its reference candidates three words before the take,
TAKE loads the pending lanes a word after it, and the collection masks each
frame-end report with the enables of its own word. A write landing between
those words took a reference on a far lane that the new setting drops and
collected the pending near lanes of the new setting, so the release point
was measured on a later frame end of the near lanes with the far lane's
event number. The lanes stay locked with good CRCs, so nothing realigns.

Commit 8a9902d makes the timer watch the enables and the measurement mode
(which follows `offsets_valid`, the stored offsets and a measure command).
A change seen in word k + 1 blocks takes in words k + 2 to k + 6, TAKE drops
a take that the change meets or whose mode left measurement in its own
word, and COLLECT ends on it. Commit e3643af also makes takes at least six
words apart. A take dropped in TAKE or in the first word of COLLECT leaves
its reference pipeline running for five more words, and before this change
a take in that time that was measured at once loaded the dropped take's
event number. That path gives an event number exactly one low with the
release point of the new lanes, which is how the fault was first seen;
no run here produced it (below).

| Case | c249da7 | 8a9902d | e3643af |
|---|---|---|---|
| `spread_enable`, 162 `LANE_ENABLE` writes, one per lane word of three event periods | 12 of 162 fail: sync with `MEASURED_OFFSET` 0x3f on every enabled lane, frames two event numbers low with the input-error bit | 0 of 162 fail | 0 of 162 fail, 85 s |
| `make tb-top` | not run | 119 passed | 119 passed |
| `make tb-lane` | not run | passed (lane side, setting filter 17, release write 4) | 516, 17 and 4 passed |

The case has the 16 lanes of 0xa707c569 ending within 40 words of the
earliest lane and the other 16 ending 54 to 107 words after it. With the
near lanes up to 53 words the run passed on both c249da7 and 8a9902d, so
the one-low variant of the fault was not reproduced, and the
six-word spacing that closes its path rests on reasoning, not on a failing
run. The failing writes on c249da7 were at words 0 to 4 of the event period:

```
LANE_ENABLE write at line 762 (word 0 of the event period): MEASURED_OFFSET of lane 0 reads 0x0000003f (offset 63, not valid), expected 0x00000128
LANE_ENABLE write at line 762 (word 0 of the event period): output lane 0 frame from line 852 carries event 0xfc9, the lanes' frames of its window carry 0xfcb
LANE_ENABLE write at line 762 (word 0 of the event period): event 0xfd2 on output lane 0 has the input-error bit
```

No script or patch of an ECO or metal change exists in this flow, so none
is kept.

## Routed results

Frequencies in MHz from `flow/check_timing.py`, or from nextpnr's own
report where the check did not run.

| Clock | Required | Seed 5 | Seed 1 | Seed 3 | Seed 4 | Exchanged order, seed 5 |
|---|---|---|---|---|---|---|
| `clk_lane` | 123.0 | 142.05 | 137.25 | 137.23 | 147.02 | 137.02 |
| `clk_proc` | 102.0 | 112.33 | 120.96 | 110.22 | 111.78 | 102.69 |
| `clk_eth` | 125.0 | 127.71 | **112.40** | 140.37 | 128.65 | 132.91 |
| `eth_rxc` | 125.0 | 167.20 | 181.39 | 182.82 | 185.56 | 139.39 |
| Least margin | | 2.2 % | -10.1 % | 8.1 % | 2.9 % | 0.7 % |
| Hold violations | 0 | 0 | not checked | 0 | 0 | 0 |
| Crossings over their bound | 0 | 0 | not checked | 0 | 0 | 0 |
| Router1 time | | 7,152 s | 5,567 s | 8,908 s | 5,778 s | 6,885 s |
| nextpnr in all | | 8,209 s | not timed (nextpnr ended with an error on the missed clock) | 10,171 s | 6,961 s | 7,893 s |

Router1 took 5,567 to 8,908 s here, against 4,847 to 6,719 s in run
029 on a netlist of nearly the same size (66,306 LUT positions against
66,281). nextpnr packed 69,564 of the 83,640 logic cells (83 %).

```
seed 5:
clk_eth                       125.00        125.00        127.71  pass
clk_lane                      120.02        123.00        142.05  pass
clk_proc                      100.00        102.00        112.33  pass
least margin 2.2 % on clk_eth, at least 5.0 % required  FAIL
posedge clk_eth -> posedge clk_lane                 4.94      6.30  pass
hold violations after routing: 0  pass
check_timing: 1 failure
```

Seeds 5, 3 and 4 and the exchanged order on seed 5 meet every clock at the
Fmax of the jitter budget, with no hold violation and every timed crossing
within its bound. The committed seed 5 has 2.2 % on `clk_eth`, below the
5 % that `flow/full.sh` asks of it, so `make full-pnr` failed and `make
full` did not run `make multiboot`. Seed 1 misses `clk_eth` at 112.40 MHz,
so nextpnr ended with an error and its checks did not run. Seed 3 has the
largest least margin, 8.1 % on `clk_proc`, and took 10,171 s of the
10,800 s bound, the last 1,600 s of routing on fewer than 750 overused wires.
The exchanged order meets every clock, so
its bitstream was packed and `make full-pnr-exchanged` passed; its least
margin is 0.7 % on `clk_proc`. `make full` ended after 10,616 s with
exit status 2. `flow/multiboot.sh build/full/seed5/trigger_top.bit`
was run by hand on the same clone once seed 5 had finished (below).

The change in the timer adds a 32-bit compare and a few flip-flops to the
lane side. None of the limiting paths below passes through it, and the
lane side alone meets its clocks on all three seeds (below).

## Limiting paths

- `clk_eth`, seed 5 (7.83 ns): the Ethernet transmitter's state into its
  `last_sent` register through four LUT levels, with one net of 2.11 ns to
  the request handler's `tx_busy` decode.
- `clk_eth`, seed 1 (8.90 ns): the lane heartbeat's `ready` flag through
  seven LUT levels of the control unit's command decode into `refusal`,
  with one net of 2.14 ns. The exchanged order has the same start into
  `reg_status` (7.52 ns).
- `clk_eth`, seed 4 (7.77 ns): the request handler's `window` register into
  the ARP target match, one net of 2.36 ns.
- `clk_proc`, seed 5 (8.90 ns): the seed finder's strip centre through 11
  LUT levels into `first`. Seed 4 and the exchanged order (8.95 and
  9.74 ns): the capture intake's `taken` count into `intake_keep`.
- `clk_lane`, seeds 5 and 1 (7.04 and 7.29 ns): the spy capture's byte and
  offset registers into its window and split registers.

The `clk_eth` limits of run 029 (the request handler's length compare on
seed 5, the flash unit's `settled` flag on seed 3) do not limit here, and
the limit moves between the control decode, the transmitter and the
handler from seed to seed. Each is a path of four to seven LUT levels with
one long net, and no fix was made in this run.

![Placement of seed 5](placement_seed5.png)

The picture shows each logic tile of seed 5 in the colour of the unit that
holds most of its cells (legend under the picture).

## Fallback image and multiboot

```
multiboot: checking clocks, hold and crossings of fallback_top
clk_eth                       125.00        125.00        143.99  pass
eth_rxc                       125.00        125.00        206.40  pass
posedge clk_eth -> posedge eth_rxc                  3.94      6.00  pass
posedge eth_rxc -> posedge clk_eth                  3.10      6.00  pass
hold violations after routing: 0  pass
fallback_slot boots 0x200000
primary_slot boots 0x000000
```

The fallback image is unchanged (5,432 logic cells and 3,623 flip-flops
packed) and meets `clk_eth` at 143.99 MHz and `eth_rxc` at 206.40 MHz with
no hold violation and both RGMII receive buffer crossings within 6.0 ns.
The flash image was assembled from the seed 5 bitstream with each slot's
boot address checked (74 s).

## Other targets

| Target | Result |
|---|---|
| `make tb-top-full` | 366 passed, 0 failed, with `spread_enable` at three processing-clock phases (0 of 162 writes failed in each) and the fallback image's 4 runs |
| `make coverage-full` | 4,628 of 4,766 lines (97.1 %), every unit 94.1 % or more, `rtl/lane` 96.1 %, 44 uncovered blocks; the new one is line 343 of `lane_event_timer.sv` (a mode change in the word of TAKE); fallback image 1,514 of 1,617 lines (93.6 %) |
| `make tb-top-release` | `release_busy` 49,280 events, 49,274 compared exactly at 1200 ns, 278 of 278 capture records read back and compared; `release_spy` passes; self-test 10 of 10 |
| `make capture-depth`, `make capture-depth-selftest` | 9,709 records read back, occupancy 31.25 %, longest chip select 2,280 ns on a write and 2,330 ns on a read; 3 of 3 planted faults |
| `make tb-top-capture-depth` | 1,000 records read back over RGMII, 594 events compared, pass |
| `make netlist-smoke`, `make netlist-smoke-exchanged` | pass in both orders (4,938 s and 4,994 s) |
| `make fourstate` | 4,883 samples from 4,127 ns, 0 unknown values |
| `make lane-ooc` | `clk_lane` 184.71, 173.16, 182.55 MHz against 160; `clk_proc` 149.88, 157.23, 163.93 MHz against 133 |
| `make engine-ooc` | 157.13, 156.20, 157.13 MHz against 133 |
| `make builder-ooc` | 134.10, 148.04, 133.62 MHz against 133 |
| `make seed-ooc` | 141.08, 140.61, 136.71 MHz against 133 |
| `make tb-lane-selftest` | 25 of 26 planted faults caught, `live_before_counter_start` missed, so the target fails |
| `make tb-spy-selftest`, `make tb-capture-selftest` | 31 of 31, 11 of 11 |
| `make model`, `make cases-check`, `make io-budgets` | pass, 17 cases, 20 of 20 margins |

## Not checked

`make full` exits non-zero on `make full-pnr` (the 5 % on the committed
seed and the missed clock of seed 1) and `make tb-lane-selftest`. `make
multiboot` did not run inside it, and its result above comes from the
script run by hand on the same clone. Seed 1's hold and crossings were not
checked, because nextpnr ended with an error. Hold is checked only where
nextpnr times it. The one-low variant of the fault was not reproduced.
