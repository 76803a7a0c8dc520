#!/usr/bin/env python3
# Multiplier and block RAM count of the synthesized netlist

import argparse
import json
import sys

# Designed counts: 96 engine multipliers and the calibration's one; 72
# window-copy, 32 engine, 1 calibration, 35 spy and capture and 7 Ethernet
# block RAMs. A product written as `*` in new logic shows up here first.
DESIGNED = {"MULT18X18D": 97, "DP16KD": 147}


def count_cells(netlist, top):
    modules = netlist.get("modules", {})
    if top not in modules:
        raise ValueError(f"no module {top} in the netlist")
    counts = {}

    # Walk the hierarchy, counting each instance of a module once per use
    # The netlist also defines the device cells, as black boxes, so those
    # are counted rather than entered.
    def walk(name, depth):
        if depth > 64:
            raise ValueError("hierarchy deeper than 64 levels")
        for cell in modules[name].get("cells", {}).values():
            kind = cell.get("type")
            if kind is None:
                raise ValueError(f"cell without a type in {name}")
            if kind in modules and not int(modules[kind].get("attributes", {}).get("blackbox", "0"), 2):
                walk(kind, depth + 1)
            else:
                counts[kind] = counts.get(kind, 0) + 1

    walk(top, 0)
    return counts


def main():
    parser = argparse.ArgumentParser(description="compare hard block counts with the design")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", default="trigger_top")
    for name, count in DESIGNED.items():
        parser.add_argument(f"--{name.lower()}", type=int, default=count, help=f"expected {name} (default {count})")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            counts = count_cells(json.load(handle), args.top)
    except (OSError, ValueError) as error:
        print(f"check_hard_blocks: FAIL: {error}")
        return 1

    failures = 0
    for name in DESIGNED:
        expected = getattr(args, name.lower())
        found = counts.get(name, 0)
        verdict = "ok" if found == expected else "FAIL"
        failures += found != expected
        print(f"check_hard_blocks: {name:11s} {found:4d}, designed {expected:4d}  {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
