#!/usr/bin/env python3
# Synchronizer inputs of the synthesized netlist

import argparse
import json
import sys

# Cell outputs that come straight from a flip-flop
FLOP_OUTPUTS = {"TRELLIS_FF": {"Q"}, "IDDRX1F": {"Q0", "Q1"}, "IDDRX2F": {"Q0", "Q1", "Q2", "Q3"}}

# The lock output of a PLL has no clock of its own to register it in, so it
# is taken as it comes, like a pin
STATUS_OUTPUTS = {"EHXPLLL": {"LOCK"}}

# Cells that the logic cone of a same-clock input may pass through
LOGIC_CELLS = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
CONE_LIMIT = 5000

# Port directions of the cells that hand-written netlists may give without them
KNOWN_OUTPUTS = {"TRELLIS_FF": {"Q"}, "LUT4": {"Z"}, "CCU2C": {"S0", "S1", "COUT"}}

# Every one of these must contribute at least one synchronizer
SYNC_FILES = ["rtl/top/signal_sync.sv", "rtl/lane/lane_sync_bits.sv", "rtl/ethernet/eth_sync.sv",
              "rtl/builder/builder_sync.sv"]


def is_set(value):
    return str(value).lower() == "true" or (set(str(value)) <= {"0", "1"} and "1" in str(value))


class Nets:
    """Union of the bits of every module instance, so that a net is one node across the kept hierarchy."""

    def __init__(self):
        self.parent = {}

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    # Keep a constant as the root, so that a tied port stays a constant
    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first[0] == "constant":
            first, second = second, first
        self.parent[first] = second


def node(path, bit):
    return ("constant", bit) if isinstance(bit, str) else (path, bit)


def flatten(netlist, top):
    modules = netlist.get("modules")
    if not isinstance(modules, dict) or top not in modules:
        raise ValueError("no module %s in the netlist" % top)

    def is_module(kind):
        return kind in modules and not is_set(modules[kind].get("attributes", {}).get("blackbox", "0"))

    nets = Nets()
    leaves = []
    names = []

    # Walk the kept hierarchy, joining each instance's ports to the parent's bits
    def walk(module, path, depth):
        if depth > 64:
            raise ValueError("hierarchy deeper than 64 levels")
        for name, cell in modules[module].get("cells", {}).items():
            kind = cell.get("type")
            if kind is None:
                raise ValueError("cell %s%s has no type" % (path, name))
            if is_module(kind):
                inner = path + name + "."
                ports = modules[kind].get("ports", {})
                for port, bits in cell.get("connections", {}).items():
                    if port not in ports:
                        raise ValueError("cell %s%s connects %s, which %s does not have" % (path, name, port, kind))
                    for outer_bit, inner_bit in zip(bits, ports[port]["bits"]):
                        nets.union(node(path, outer_bit), node(inner, inner_bit))
                walk(kind, inner, depth + 1)
            elif not kind.startswith("$scopeinfo"):
                leaves.append((path + name, path, cell))
        for name, net in modules[module].get("netnames", {}).items():
            names.append((path + name, path, net))

    walk(top, "", 0)
    return modules[top], nets, leaves, names


def source_file(cell):
    return str(cell.get("attributes", {}).get("src", "")).split("|")[0].split(":")[0] or "no source"


def check(netlist, top, required):
    top_module, nets, leaves, names = flatten(netlist, top)

    # Drivers of every net: cell outputs and device input pins
    drivers = {}
    cell_paths = {}
    for name, path, cell in leaves:
        cell_paths[name] = path
        kind = cell["type"]
        directions = cell.get("port_directions")
        if directions is None:
            if kind not in KNOWN_OUTPUTS:
                raise ValueError("cell %s of type %s has no port directions" % (name, kind))
            directions = {port: "output" if port in KNOWN_OUTPUTS[kind] else "input" for port in cell["connections"]}
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) == "output":
                for bit in bits:
                    drivers[nets.find(node(path, bit))] = ("cell", name, kind, port, cell)
    for port, entry in top_module.get("ports", {}).items():
        if entry.get("direction") in ("input", "inout"):
            for index, bit in enumerate(entry["bits"]):
                drivers[nets.find(node("", bit))] = ("pin", "%s[%d]" % (port, index))

    # Readable names of the nets, the shortest public one of each
    readable = {}
    for name, path, net in names:
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net.get("bits", [])):
            label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
            root = nets.find(node(path, bit))
            if root not in readable or len(label) < len(readable[root]):
                readable[root] = label

    def describe(root):
        if root[0] == "constant":
            return "constant %s" % root[1]
        found = drivers.get(root)
        label = readable.get(root, "an unnamed net")
        if found is None:
            return "%s, which nothing drives" % label
        if found[0] == "pin":
            return "pin %s" % found[1]
        return "%s %s.%s (%s)" % (found[2], found[1], found[3], label)

    # Clocks of the flip-flops in the logic cone of a net, or None when the
    # cone reaches a pin, another kind of cell or the size limit
    def cone_clocks(root):
        clocks = set()
        seen = {root}
        pending = [root]
        while pending:
            if len(seen) > CONE_LIMIT:
                return None
            current = pending.pop()
            if current[0] == "constant":
                continue
            found = drivers.get(current)
            if found is None or found[0] == "pin":
                return None
            _, name, kind, port, cell = found
            path = cell_paths[name]
            if port in FLOP_OUTPUTS.get(kind, ()):
                clock = cell["connections"].get("CLK") or cell["connections"].get("SCLK")
                clocks.add(nets.find(node(path, clock[0])) if clock else None)
                continue
            if kind not in LOGIC_CELLS:
                return None
            directions = cell.get("port_directions") or {}
            for input_port, bits in cell["connections"].items():
                if directions.get(input_port, "input") == "input" and input_port not in KNOWN_OUTPUTS.get(kind, ()):
                    for bit in bits:
                        upstream = nets.find(node(path, bit))
                        if upstream not in seen:
                            seen.add(upstream)
                            pending.append(upstream)
        return clocks

    # Flip-flops behind every net marked async_reg
    stages = {}
    for name, path, net in sorted(names, key=lambda item: item[0]):
        if not is_set(net.get("attributes", {}).get("async_reg", "0")):
            continue
        for index, bit in enumerate(net.get("bits", [])):
            found = drivers.get(nets.find(node(path, bit)))
            if found and found[0] == "cell" and found[3] in FLOP_OUTPUTS.get(found[2], ()):
                label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
                stages.setdefault(found[1], (label, path, found[4]))
    if not stages:
        raise ValueError("no flip-flop behind a net marked async_reg, so no synchronizer was found")

    # Judge the data input of each stage. A stage fed by another stage is a
    # later stage, and a constant is allowed only into a flip-flop with an
    # asynchronous set or reset, as in a reset synchronizer.
    groups = {}
    violations = []
    for cell_name, (label, path, cell) in sorted(stages.items(), key=lambda item: item[1][0]):
        group = label.rsplit(".", 1)[0] if "." in label else label
        entry = groups.setdefault(group, {"file": source_file(cell), "first": 0, "later": 0, "reset": 0,
                                          "clock": "", "sources": set()})
        connections = cell["connections"]
        data_port = "DI" if "DI" in connections else "D"
        if data_port not in connections or not connections[data_port]:
            raise ValueError("synchronizer flip-flop %s has no data input" % cell_name)
        data = nets.find(node(path, connections[data_port][0]))
        clock = connections.get("CLK", [])
        entry["clock"] = readable.get(nets.find(node(path, clock[0])), "") if clock else ""
        found = drivers.get(data)
        if found and found[0] == "cell" and found[1] in stages:
            entry["later"] += 1
            continue
        if data[0] == "constant":
            parameters = cell.get("parameters", {})
            reset = connections.get("LSR", ["0"])[0]
            if str(parameters.get("SRMODE", "")).strip() == "ASYNC" and not isinstance(reset, str):
                entry["reset"] += 1
                continue
            violations.append((group, label, describe(data) + " into a flip-flop without an asynchronous set or reset"))
            continue
        entry["first"] += 1
        if found and found[0] == "pin":
            entry["sources"].add("pin")
            continue
        if found and found[3] in FLOP_OUTPUTS.get(found[2], ()):
            entry["sources"].add("flip-flop")
            continue
        if found and found[3] in STATUS_OUTPUTS.get(found[2], ()):
            entry["sources"].add("PLL lock")
            continue

        # Logic whose flip-flops all run on the stage's own clock does not cross
        own_clock = nets.find(node(path, clock[0])) if clock else None
        if cone_clocks(data) == {own_clock}:
            entry["sources"].add("logic of its own clock")
            continue
        entry["sources"].add("other logic")
        violations.append((group, label, describe(data) + ", not a flip-flop"))

    failed = {group for group, _, _ in violations}
    print("check_sync_inputs: %d synchronizer flip-flops in %d synchronizers" % (len(stages), len(groups)))
    for group, entry in sorted(groups.items()):
        parts = []
        if entry["first"]:
            parts.append("%d first stage%s from %s" % (entry["first"], "" if entry["first"] == 1 else "s",
                                                      " and ".join(sorted(entry["sources"])) or "other logic"))
        if entry["reset"]:
            parts.append("%d reset stage%s with constant data" % (entry["reset"], "" if entry["reset"] == 1 else "s"))
        if entry["later"]:
            parts.append("%d later" % entry["later"])
        print("  %-4s  %s (%s, %s): %s" % ("FAIL" if group in failed else "ok", group, entry["file"],
                                           entry["clock"] or "no clock", ", ".join(parts)))
    for group, label, reason in violations:
        print("check_sync_inputs: FAIL: %s takes its data from %s" % (label, reason))

    # Each synchronizer module must have been found
    missing = [name for name in required if not any(entry["file"] == name for entry in groups.values())]
    for name in missing:
        print("check_sync_inputs: FAIL: no synchronizer of %s in the netlist" % name)
    return len(violations) + len(missing)


def main():
    parser = argparse.ArgumentParser(description="check that every synchronizer samples a flip-flop or a pin")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", default="trigger_top")
    parser.add_argument("--require", nargs="*", default=SYNC_FILES,
                        help="source files that must each give a synchronizer (default: the four modules)")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
        failures = check(netlist, args.top, args.require)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print("check_sync_inputs: FAIL: %s: %s" % (args.netlist, error))
        return 1
    print("check_sync_inputs: %s" % ("%d failures" % failures if failures else "every synchronizer input passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
