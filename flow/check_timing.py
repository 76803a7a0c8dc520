#!/usr/bin/env python3
# Clock and crossing check of a nextpnr report

import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def clock_name(raw):
    """Reduce a nextpnr clock net name to the design's clock name."""
    if raw == "<async>":
        return "async"
    name = raw.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return name.split(".")[-1]


def edge_and_clock(endpoint):
    if endpoint == "<async>":
        return "async"
    match = re.fullmatch(r"(posedge|negedge) (.+)", endpoint)
    if not match:
        raise ValueError(f"cannot read clock endpoint '{endpoint}'")
    return f"{match.group(1)} {clock_name(match.group(2))}"


def budget_fmax():
    """Routed Fmax of each clock that the crossing-clock jitter budget asks for."""
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import io_budgets
    rows = {row.label: row for _, rows in io_budgets.derive(io_budgets.FIGURES) for row in rows}
    needed = {}
    for clock in ("clk_lane", "clk_proc"):
        row = rows.get(f"Routed {clock} Fmax needed")
        if row is None:
            raise ValueError(f"the interface budgets give no routed Fmax for {clock}")
        needed[clock] = round(row.value, row.digits)
    # The right edge clock comes from the same PLL as clk_lane
    needed["clk_lane_right"] = needed["clk_lane"]
    return needed


def read_crossings(path):
    crossings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected 5 tab-separated fields, found {len(fields)}")
            launch, capture, bound, synchronizer, what = fields
            key = (launch, capture)
            if key in crossings:
                raise ValueError(f"{path}:{number}: {launch} -> {capture} is listed twice")
            crossings[key] = (None if bound == "-" else float(bound), synchronizer, what)
    return crossings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--crossings", default=os.path.join(ROOT, "flow", "crossings.tsv"))
    parser.add_argument("--log", help="nextpnr log of the same run, for the hold check")
    parser.add_argument("--least-margin", type=float, metavar="PERCENT",
                        help="margin by which every clock must exceed its required Fmax")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    crossings = read_crossings(args.crossings)
    failures = 0

    # Every clock at its constraint and at the Fmax of the jitter budget
    fmax = report.get("fmax")
    if not fmax:
        print("check_timing: the report has no fmax section")
        return 1
    needed = budget_fmax()
    required = {clock_name(raw): max(figures["constraint"], needed.get(clock_name(raw), 0.0))
                for raw, figures in fmax.items()}
    print("clock                 constraint MHz  required MHz  achieved MHz  result")
    for raw, figures in sorted(fmax.items(), key=lambda item: clock_name(item[0])):
        name = clock_name(raw)
        passed = figures["achieved"] >= required[name]
        failures += not passed
        print(f"{name:20s}  {figures['constraint']:14.2f}  {required[name]:12.2f}  {figures['achieved']:12.2f}  "
              f"{'pass' if passed else 'FAIL'}")

    # Least margin over the required Fmax
    margins = {clock_name(raw): 100.0 * (figures["achieved"] / required[clock_name(raw)] - 1.0)
               for raw, figures in fmax.items()}
    least = min(margins, key=margins.get)
    if args.least_margin is None:
        print(f"least margin {margins[least]:.1f} % on {least}")
    else:
        passed = margins[least] >= args.least_margin
        failures += not passed
        print(f"least margin {margins[least]:.1f} % on {least}, at least {args.least_margin:.1f} % required  "
              f"{'pass' if passed else 'FAIL'}")

    # Every crossing listed and inside its bound
    paths = report.get("critical_paths")
    if paths is None:
        print("check_timing: the report has no critical_paths section")
        return 1
    print()
    print("crossing                                        delay ns  bound ns  result")
    seen = set()
    for path in paths:
        launch = edge_and_clock(path["from"])
        capture = edge_and_clock(path["to"])
        if launch.split()[-1] == capture.split()[-1]:
            continue
        delay = sum(step["delay"] for step in path["path"])
        key = (launch, capture)
        seen.add(key)
        label = f"{launch} -> {capture}"
        if key not in crossings:
            failures += 1
            print(f"{label:46s}  {delay:8.2f}  {'-':>8s}  FAIL, not in the crossing list")
            continue
        bound, synchronizer, what = crossings[key]
        if bound is None:
            print(f"{label:46s}  {delay:8.2f}  {'-':>8s}  not timed here ({what})")
            continue
        passed = delay <= bound
        failures += not passed
        print(f"{label:46s}  {delay:8.2f}  {bound:8.2f}  {'pass' if passed else 'FAIL'}")

    # Hold after routing, from the log
    # nextpnr prints hold violations only when it finds some, so the check
    # first makes sure that the log holds the timing summary after routing.
    if args.log:
        with open(args.log) as handle:
            log = handle.read()
        if "Routing complete" not in log:
            print("check_timing: %s does not reach the end of routing" % args.log)
            return 1
        routed = log[log.rindex("Routing complete"):]
        if not re.search(r"Max frequency for clock", routed):
            print("check_timing: %s has no timing summary after routing" % args.log)
            return 1
        counted = [int(count) for count in re.findall(r"(\d+) Hold/min time violations", routed)]
        listed = len(re.findall(r"Hold/min time violation for", routed))
        hold = max(counted + [listed])
        failures += hold > 0
        print()
        print(f"hold violations after routing: {hold}  {'pass' if hold == 0 else 'FAIL'}")

    unused = sorted(set(crossings) - seen)
    for launch, capture in unused:
        print(f"{launch + ' -> ' + capture:46s}  {'-':>8s}  {'-':>8s}  listed, no path in this build")

    print()
    print(f"check_timing: {failures} failure{'s' if failures != 1 else ''}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
