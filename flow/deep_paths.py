#!/usr/bin/env python3
"""Deepest register-to-register logic of a synthesized netlist, per clock

flow/deep_paths.py NETLIST.json [--clock NAME] [--levels N] [--top N] [--limit N]

nextpnr reports one critical path per clock, so each routed seed shows the
one path that its placement made worst. This script lists every register
input of the synthesized (not yet packed) netlist whose logic is at least
--levels LUT levels deep, grouped by the clock of the register, with the
register at the start of its deepest path. A carry chain counts one level
per CCU2C it enters through a LUT input and none along the chain; a wide
multiplexer (PFUMX, L6MUX21) counts none; a LUT RAM read counts one. Block
RAM and multiplier outputs and the design's inputs start a path; the
inputs of flip-flops, block RAMs and multipliers end one.

It fails on a netlist it cannot read, a cell type it does not know, a
flip-flop without a clock, or no flip-flop at all, and, with --limit, when a
register input of a listed clock is deeper than that.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from control_sets import flatten  # noqa: E402

# Output pins of each combinational cell and the levels from its inputs
COMBINATIONAL = {
    "LUT4": ({"Z"}, 1),
    "PFUMX": ({"Z"}, 0),
    "L6MUX21": ({"Z"}, 0),
    "CCU2C": ({"S0", "S1", "COUT"}, 1),
    "TRELLIS_DPR16X4": ({"DO"}, 1),
}
# Cells whose outputs start a path, with the inputs that end one and the
# pin that names their clock
SEQUENTIAL = {
    "TRELLIS_FF": ({"DI", "CE", "LSR", "M"}, "CLK"),
    "DP16KD": (None, "CLKA"),
    "MULT18X18D": (None, "CLK0"),
}
# Cells that neither start nor end a path in the fabric's logic
IGNORED = {"$scopeinfo", "$specify2", "$_TBUF_", "DELAYF", "DELAYG", "IDDRX2F", "IDDRX1F", "ODDRX1F",
           "ODDRX2F", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "USRMCLK", "GSR", "SGSR",
           "TRELLIS_IO", "DQSBUFM", "OSCG", "JTAGG", "EXTREFB", "DCUA", "BB", "IB", "OB"}


def load(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"deep_paths: cannot read {path}: {error}")
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise SystemExit(f"deep_paths: expected one top module, found {len(tops)}")
    highest = 0
    for module in modules.values():
        for net in module.get("netnames", {}).values():
            highest = max([highest] + [bit for bit in net.get("bits", []) if isinstance(bit, int)])
    top = modules[tops[0]]
    cells, names = {}, {}
    top_bits = {port_name: port.get("bits", []) for port_name, port in top.get("ports", {}).items()}
    flatten(modules, tops[0], top_bits, "", cells, names, [highest + 1])
    return cells, names


def analyse(cells, names):
    drivers = {}
    endpoints = []
    starts = {}
    for cell_name, cell in cells.items():
        kind = cell.get("type")
        connections = cell.get("connections", {})
        if kind in IGNORED:
            continue
        if kind in COMBINATIONAL:
            outputs, weight = COMBINATIONAL[kind]
            chain = {bit for bit in connections.get("CIN", []) if isinstance(bit, int)}
            inputs = [bit for port, bits in connections.items() if port not in outputs
                      for bit in bits if isinstance(bit, int)]
            for port in outputs:
                for bit in connections.get(port, []):
                    if isinstance(bit, int):
                        drivers[bit] = (inputs, weight, chain, cell_name)
        elif kind in SEQUENTIAL:
            ports, clock_pin = SEQUENTIAL[kind]
            clock = connections.get(clock_pin, [])
            if kind == "TRELLIS_FF" and not clock:
                raise SystemExit(f"deep_paths: flip-flop {cell_name} has no clock")
            clock_name = names.get(clock[0], str(clock[0])) if clock and isinstance(clock[0], int) else "none"
            if kind == "TRELLIS_FF":
                for port in ports:
                    for bit in connections.get(port, []):
                        if isinstance(bit, int):
                            endpoints.append((cell_name, port, bit, clock_name))
                for bit in connections.get("Q", []):
                    if isinstance(bit, int):
                        starts[bit] = cell_name
            else:
                # Inputs are the pins driven from outside, outputs those that drive
                direction = cell.get("port_directions", {})
                for port, bits in connections.items():
                    for bit in bits:
                        if not isinstance(bit, int):
                            continue
                        if direction.get(port) == "output":
                            starts[bit] = cell_name
                        elif not port.startswith("CLK"):
                            endpoints.append((cell_name, port, bit, clock_name))
        else:
            raise SystemExit(f"deep_paths: cell {cell_name} of type {kind} is not known to this check")
    if not any(cells[name].get("type") == "TRELLIS_FF" for name, *_ in endpoints):
        raise SystemExit("deep_paths: no flip-flop in the netlist")

    memo = {}
    sys.setrecursionlimit(1000000)

    def depth(bit):
        """Levels into bit and the start of its deepest path"""
        if bit in memo:
            return memo[bit]
        if bit not in drivers:
            memo[bit] = (0, starts.get(bit, names.get(bit, str(bit))))
            return memo[bit]
        memo[bit] = (0, "loop")
        inputs, weight, chain, cell_name = drivers[bit]
        best = (0, cell_name)
        for source in inputs:
            found, start = depth(source)
            found += 0 if source in chain else weight
            if found > best[0]:
                best = (found, start)
        memo[bit] = best
        return best

    rows = collections.defaultdict(dict)
    for cell_name, port, bit, clock in endpoints:
        found, start = depth(bit)
        group = re.sub(r"\[\d+\]$", "", re.sub(r"(_TRELLIS_FF_Q|\$\w+\$\d+|_DFF\w*)", "", cell_name))
        key = (group, port)
        if key not in rows[clock] or found > rows[clock][key][0]:
            rows[clock][key] = (found, start, cell_name)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", help="list only clocks whose name contains this")
    parser.add_argument("--levels", type=int, default=6, help="list register inputs this deep or deeper")
    parser.add_argument("--top", type=int, default=40, help="register inputs listed per clock")
    parser.add_argument("--limit", type=int, default=None, help="fail when a register input is deeper than this")
    arguments = parser.parse_args()
    cells, names = load(arguments.netlist)
    rows = analyse(cells, names)
    over = 0
    if arguments.clock:
        missing = [text for text in arguments.clock if not any(text in clock for clock in rows)]
        if missing:
            print(f"deep_paths: FAIL, no clock named like {', '.join(missing)} in the netlist")
            return 1
    for clock in sorted(rows):
        if arguments.clock and not any(text in clock for text in arguments.clock):
            continue
        deepest = max(found for found, _, _ in rows[clock].values())
        listed = sorted(((found, start, group, port) for (group, port), (found, start, _) in rows[clock].items()
                         if found >= arguments.levels), reverse=True)
        print(f"clock {clock}: {len(rows[clock])} register inputs, deepest {deepest} levels, "
              f"{len(listed)} at {arguments.levels} or more")
        for found, start, group, port in listed[:arguments.top]:
            print(f"  {found:3d}  {group}.{port}  <-  {start}")
        if arguments.limit is not None and deepest > arguments.limit:
            over += 1
            print(f"deep_paths: FAIL, clock {clock} has {deepest} levels, above the limit of {arguments.limit}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
