#!/usr/bin/env python3
# Placement of each unit in a routed netlist

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_png import UNITS  # noqa: E402

# Device grid of the LFE5U-85F, side I/O in columns 0 and 126
LAST_COLUMN = 126
LAST_ROW = 95

# Cells counted, as in the picture: logic positions and flip-flops
COUNTED = ("TRELLIS_COMB", "TRELLIS_FF")

# Nets with more users than this are clocks, resets or enables, which say
# nothing about the unit of a cell
NEIGHBOUR_FANOUT = 64
NEIGHBOUR_DEPTH = 3

OTHER = "other"


class PlacementError(Exception):
    pass


def unit_of_name(name):
    for label, prefixes, _ in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix + ".") or name.startswith(prefix + "_"):
                return label
    return None


def parse_edges(text, last):
    try:
        edges = sorted({int(value) for value in text.split(",") if value.strip()})
    except ValueError:
        raise PlacementError(f"band edges must be whole numbers, not '{text}'")
    if any(edge <= 0 or edge > last for edge in edges):
        raise PlacementError(f"band edges must lie between 1 and {last}, not '{text}'")
    starts = [0] + edges
    ends = [edge - 1 for edge in edges] + [last]
    return list(zip(starts, ends))


def band_of(value, bands):
    for index, (start, end) in enumerate(bands):
        if start <= value <= end:
            return index
    raise PlacementError(f"location {value} lies outside the device")


def load_cells(path):
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except OSError as error:
        raise PlacementError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise PlacementError(f"{path} is not JSON: {error}")
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict) or len(modules) != 1:
        raise PlacementError(f"expected one module in {path}, as nextpnr --write gives")
    module = next(iter(modules.values()))
    cells = module.get("cells")
    if not isinstance(cells, dict) or not cells:
        raise PlacementError(f"{path} holds no cells")
    return cells, module.get("netnames", {})


def locate(cells):
    """Column and row of every counted cell, failing on a cell without a site."""
    sites = {}
    for name, cell in cells.items():
        if cell.get("type") not in COUNTED:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise PlacementError(f"cell {name} has no NEXTPNR_BEL, so the netlist is not placed")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise PlacementError(f"cannot read BEL '{bel}' of {name}")
        column, row = int(match.group(1)), int(match.group(2))
        if column > LAST_COLUMN or row > LAST_ROW:
            raise PlacementError(f"BEL '{bel}' of {name} lies outside the device")
        sites[name] = (column, row)
    if not sites:
        raise PlacementError("no logic or flip-flop cells to count")
    return sites


def assign_units(cells, netnames, sites):
    """Unit of every counted cell, by its name or else by its neighbours' names.

    nextpnr names the halves of a split carry cell without their hierarchy, so
    a cell whose name starts with $ takes the unit of the nearest named cell on
    its nets. Any other name outside the units counts as other.
    """
    units = {name: unit_of_name(name) for name in sites}

    # Connect cells through their nets, leaving out the wide ones
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    users[bit].append(name)
    net_units = {}
    for net_name, info in netnames.items():
        unit = unit_of_name(net_name)
        if unit:
            for bit in info.get("bits", []):
                if isinstance(bit, int):
                    net_units.setdefault(bit, unit)

    borrowed = 0
    for name in sites:
        if units[name]:
            continue
        if not name.startswith("$"):
            units[name] = OTHER
            continue
        seen = {name}
        frontier = [name]
        found = None
        for _ in range(NEIGHBOUR_DEPTH):
            following = []
            for current in frontier:
                for bits in cells[current].get("connections", {}).values():
                    for bit in bits:
                        if not isinstance(bit, int) or len(users[bit]) > NEIGHBOUR_FANOUT:
                            continue
                        if bit in net_units:
                            found = found or net_units[bit]
                        for neighbour in users[bit]:
                            if neighbour not in seen:
                                seen.add(neighbour)
                                following.append(neighbour)
                                found = found or unit_of_name(neighbour)
            if found:
                break
            frontier = following
        if found:
            units[name] = found
            borrowed += 1
        else:
            units[name] = OTHER
    return units, borrowed


def report(sites, units, cells, column_bands, row_bands, borrowed):
    order = [label for label, _, _ in UNITS] + [OTHER]
    per_unit = collections.defaultdict(list)
    for name, (column, row) in sites.items():
        per_unit[units[name]].append((name, column, row))

    def band_label(prefix, start, end):
        return f"{prefix}{start}-{end}"

    lines = []
    lines.append(f"unit_placement: {len(sites)} logic and flip-flop cells, "
                 f"{borrowed} named after a neighbour on their nets")
    lines.append("")

    # Summarize each unit by its centroid and its distance from the side I/O
    lines.append(f"{'unit':26s} {'LUT':>7s} {'FF':>7s} {'column':>7s} {'row':>6s} {'to side':>8s}")
    for unit in order:
        members = per_unit.get(unit)
        if not members:
            continue
        luts = sum(1 for name, _, _ in members if cells[name]["type"] == "TRELLIS_COMB")
        columns = [column for _, column, _ in members]
        rows = [row for _, _, row in members]
        side = [min(column, LAST_COLUMN - column) for column in columns]
        lines.append(f"{unit:26s} {luts:7d} {len(members) - luts:7d} {sum(columns) / len(columns):7.1f} "
                     f"{sum(rows) / len(rows):6.1f} {sum(side) / len(side):8.1f}")
    lines.append("")

    # Share of each unit's cells per column band and per row band
    for title, bands, axis, prefix in (("column", column_bands, 1, "X"), ("row", row_bands, 2, "Y")):
        header = "".join(f"{band_label(prefix, start, end):>11s}" for start, end in bands)
        lines.append(f"{'unit, % per ' + title + ' band':26s}{header}")
        for unit in order:
            members = per_unit.get(unit)
            if not members:
                continue
            counts = collections.Counter(band_of(member[axis], bands) for member in members)
            cells_text = "".join(f"{100.0 * counts[index] / len(members):11.1f}" for index in range(len(bands)))
            lines.append(f"{unit:26s}{cells_text}")
        lines.append("")

    # Cell counts per row band and column band of each unit
    header = "".join(f"{band_label('X', start, end):>9s}" for start, end in column_bands)
    for unit in order:
        members = per_unit.get(unit)
        if not members:
            continue
        grid = collections.Counter((band_of(row, row_bands), band_of(column, column_bands))
                                   for _, column, row in members)
        lines.append(f"{unit + ', cells':26s}{header}")
        for row_index, (start, end) in enumerate(row_bands):
            counts = "".join(f"{grid[(row_index, column_index)]:9d}" for column_index in range(len(column_bands)))
            lines.append(f"  {band_label('Y', start, end):24s}{counts}")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cells of each unit per column and row band of a routed netlist.")
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("--columns", default="32,64,96", help="first columns of the column bands after band 0")
    parser.add_argument("--rows", default="24,48,72", help="first rows of the row bands after band 0")
    parser.add_argument("--output", help="write the report here instead of printing it")
    args = parser.parse_args()

    try:
        column_bands = parse_edges(args.columns, LAST_COLUMN)
        row_bands = parse_edges(args.rows, LAST_ROW)
        cells, netnames = load_cells(args.routed)
        sites = locate(cells)
        units, borrowed = assign_units(cells, netnames, sites)
        text = report(sites, units, cells, column_bands, row_bands, borrowed)
    except PlacementError as error:
        print(f"unit_placement: {error}")
        return 1

    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
        print(text.splitlines()[0])
        print(f"unit_placement: report written to {args.output}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
