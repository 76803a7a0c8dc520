#!/usr/bin/env python3
"""Flip-flop control sets of a synthesized netlist, against the logic tiles

flow/control_sets.py NETLIST.json [--top N] [--small N] [--limit PERCENT]

A logic tile of the LFE5U holds eight flip-flops in four slices. All eight
share one clock net and one set/reset net, with one clock polarity, one
set/reset polarity and one set/reset mode; the two flip-flops of a slice
also share one clock enable. nextpnr checks exactly these rules when it
legalises a placement. This script groups the TRELLIS_FF cells of a
yosys JSON netlist by tile control set (clock, set/reset, polarities,
mode) and, inside each, by clock enable, and prints:

* the number of tile control sets and of flip-flops in each,
* the fewest tiles each set needs when packed densely (slices per clock
  enable rounded up to whole slices, slices rounded up to whole tiles),
* the sum of those, against the logic tiles of the device.

It fails on a netlist with no TRELLIS_FF cell, a cell without a clock, a
file it cannot read, or, with --limit, when the densely packed tiles exceed
that share of the device.
"""

import argparse
import collections
import json
import math
import sys

# Logic tiles of the LFE5U-85F: 83,640 LUT4 positions, eight per tile
DEVICE_TILES = 83640 // 8


def net_key(bits):
    """One hashable name for a connection: a net number or a constant"""
    if not bits:
        return "none"
    bit = bits[0]
    return f"net{bit}" if isinstance(bit, int) else f"const{bit}"


def flatten(modules, name, bits, prefix, cells, names, counter):
    """Cells of module name with its nets renamed into the top's numbering"""
    module = modules[name]
    mapping = {}
    for port_name, port in module.get("ports", {}).items():
        for index, bit in enumerate(port.get("bits", [])):
            if isinstance(bit, int) and port_name in bits:
                outer = bits[port_name][index]
                if isinstance(outer, int):
                    mapping[bit] = outer
                else:
                    mapping[bit] = ("const", outer)

    def outer(bit):
        if not isinstance(bit, int):
            return bit
        if bit not in mapping:
            counter[0] += 1
            mapping[bit] = counter[0]
        return mapping[bit]

    for net_name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                mapped = outer(bit)
                # Keep the name nearest the top for a net seen at several levels
                if isinstance(mapped, int) and (mapped not in names
                                                or names[mapped].count(".") > (prefix + net_name).count(".")):
                    names[mapped] = prefix + net_name
    for cell_name, cell in module.get("cells", {}).items():
        connections = {pin: [outer(bit) for bit in value] for pin, value in cell.get("connections", {}).items()}
        connections = {pin: [bit[1] if isinstance(bit, tuple) else bit for bit in value]
                       for pin, value in connections.items()}
        child = modules.get(cell.get("type"))
        if child is not None and child.get("cells") and not child.get("attributes", {}).get("blackbox"):
            flatten(modules, cell["type"], connections, prefix + cell_name + ".", cells, names, counter)
        else:
            cells[prefix + cell_name] = dict(cell, connections=connections)


def analyse(netlist):
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise SystemExit(f"control_sets: expected one top module, found {len(tops)}")
    top = modules[tops[0]]
    highest = 0
    for module in modules.values():
        for net in module.get("netnames", {}).values():
            highest = max([highest] + [bit for bit in net.get("bits", []) if isinstance(bit, int)])
    counter = [highest + 1]
    cells = {}
    names = {}
    top_bits = {port_name: port.get("bits", []) for port_name, port in top.get("ports", {}).items()}
    flatten(modules, tops[0], top_bits, "", cells, names, counter)

    groups = collections.defaultdict(lambda: collections.Counter())
    members = collections.defaultdict(list)
    count = 0
    for cell_name, cell in cells.items():
        if cell.get("type") != "TRELLIS_FF":
            continue
        count += 1
        connections = cell.get("connections", {})
        parameters = cell.get("parameters", {})
        clk = connections.get("CLK")
        if not clk:
            raise SystemExit(f"control_sets: flip-flop {cell_name} has no clock")
        lsr = connections.get("LSR", ["0"])
        ce = connections.get("CE", ["1"])
        key = (net_key(clk), str(parameters.get("CLKMUX", "CLK")),
               net_key(lsr), str(parameters.get("LSRMUX", "LSR")),
               str(parameters.get("SRMODE", "LSR_OVER_CE")), str(parameters.get("GSR", "ENABLED")))
        groups[key][(net_key(ce), str(parameters.get("CEMUX", "CE")))] += 1
        members[key].append(cell_name)
    if count == 0:
        raise SystemExit("control_sets: no TRELLIS_FF cell in the netlist")

    def label(key):
        def one(text):
            if text.startswith("net"):
                return names.get(int(text[3:]), text)
            return text
        return f"clk={one(key[0])}({key[1]}) lsr={one(key[2])}({key[3]}) {key[4]} gsr={key[5]}"

    rows = []
    for key, enables in groups.items():
        slices = sum(math.ceil(n / 2) for n in enables.values())
        tiles = math.ceil(slices / 4)
        rows.append((tiles, sum(enables.values()), len(enables), key))
    rows.sort(key=lambda row: (-row[0], -row[1]))
    return count, rows, label, members


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=30, help="sets to list, largest first")
    parser.add_argument("--small", type=int, default=8,
                        help="list every set with fewer flip-flops than this, with its cells")
    parser.add_argument("--limit", type=float, default=None,
                        help="fail when the densely packed tiles exceed this percentage of the device")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"control_sets: cannot read {arguments.netlist}: {error}")
    count, rows, label, members = analyse(netlist)
    needed = sum(row[0] for row in rows)
    print(f"flip-flops: {count}")
    print(f"tile control sets: {len(rows)}")
    print(f"clock enable groups: {sum(row[2] for row in rows)}")
    print(f"tiles needed when packed densely: {needed} of {DEVICE_TILES} ({100 * needed / DEVICE_TILES:.1f} %)")
    small = [row for row in rows if row[1] < arguments.small]
    print(f"tile control sets with fewer than {arguments.small} flip-flops: {len(small)}, "
          f"{sum(row[1] for row in small)} flip-flops")
    print()
    print(f"{'tiles':>6} {'FFs':>6} {'CEs':>5}  control set")
    for tiles, flops, enables, key in rows[:arguments.top]:
        print(f"{tiles:6d} {flops:6d} {enables:5d}  {label(key)}")
    if small:
        print()
        print("small sets:")
        for tiles, flops, enables, key in small:
            print(f"{flops:6d}  {label(key)}: {', '.join(sorted(members[key])[:3])}")
    if arguments.limit is not None and 100 * needed / DEVICE_TILES > arguments.limit:
        print(f"control_sets: FAIL, {100 * needed / DEVICE_TILES:.1f} % of the tiles above the limit of {arguments.limit} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
