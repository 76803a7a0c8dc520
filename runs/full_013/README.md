# Whole-design run 013: the netlist of commit a98a71d, router2, six seeds

The netlist is that of commit a98a71d: run 012's netlist with the receivers'
registered CRC-zero flag (c96f24e), the spy's exact `host_value` retiming
(c0588bb) and each side's divided-clock toggle and samplers placed by hand
(2ebfc72). The run asks whether nextpnr's second router, `router2`, routes
the whole design in less than the 100 minutes that `router1` took on seed 3
of run 012. Seeds 1 to 6 started together, each on one core, with the heap
placer of `flow/pnr.sh`, without `--timing-allow-fail` and without any
allow-unconstrained option, under the flow's 3-hour limit.

```
IMAGE_FOLDER=.../h0/image BUILD=.../h0 yosys -c flow/synth.tcl
BUILD=.../h0 flow/pnr.sh --seed N --router router2        (N = 1 to 6)
```

## Result

No seed finished. nextpnr wrote no routed netlist and no report, so there
is no timing figure, no bitstream and no placement picture from this run.

| Seed | Analytic placement | Annealing | Routing | Result |
|---|---|---|---|---|
| 1 | 7,901 s | done | `router2` for the rest of the limit, overuse rising from iteration 5 | Stopped by the 3-hour limit |
| 2 | 1,359 s | 527 s | `router2` for about 140 minutes: 134,910 overused wires at iteration 1, 36,564 at iteration 10, 95,552 at iteration 24 | Stopped by the 3-hour limit |
| 3 | more than 3 hours, 15 iterations | | | Stopped by the 3-hour limit in the analytic placer |
| 4 | more than 3 hours, 15 iterations | | | Stopped by the 3-hour limit in the analytic placer |
| 5 | more than 3 hours, 15 iterations | | | Stopped by the 3-hour limit in the analytic placer |
| 6 | more than 3 hours, 18 iterations | | | Stopped by the 3-hour limit in the analytic placer |

Excerpt of seed 2's log (`pnr.log`, router2 iterations):

```
Info:     iter=1 wires=1374410 overused=113029 overuse=134910 archfail=NA
Info:     iter=5 wires=1473345 overused=38638 overuse=39515 archfail=NA
Info:     iter=10 wires=1527105 overused=35943 overuse=36564 archfail=NA
Info:     iter=20 wires=1638345 overused=77646 overuse=80170 archfail=NA
Info:     iter=24 wires=1675463 overused=92211 overuse=95552 archfail=NA
```

Excerpt of seed 3's log (analytic placer, last iteration logged):

```
Info:     at iteration #15, type ALL: wirelen solved = 530988, spread = 575757, legal = 755966; time = 897.10s
```

## Causes read from the logs

* `router2` does not converge on this design at 78 % of the logic cells:
  the overuse falls for about ten iterations and then rises again on both
  seeds that reached routing. `router1` routed seed 3 of run 012 in 6,101 s
  and left 4,025 to 19,624 connections on three others at the limit, so
  routing stays with `router1`, the default of `flow/pnr.sh`. The `--router`
  option stays in `flow/pnr.sh` for trials.
* The heap placer's strict legalisation stalls on most seeds: four of six
  seeds here and four of eight in run 012 did not leave the analytic
  placer, and seed 1 took 7,901 s. The estimate of the placement legaliser
  (`legal`) stays 30 % above the spread wire length on every stalled seed,
  which is the legaliser searching far for tiles whose control sets fit.
  The placement cannot be made reliable by seeds alone; the next fixes are
  in the README's known issues (fewer single-register control sets, a
  smaller design, or a bounded legaliser search with the remaining
  single-register control sets placed by hand).

## Other checks

None on this netlist: the netlist smoke test was not run.
