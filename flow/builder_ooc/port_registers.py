#!/usr/bin/env python3
# Output register check of the synthesized event builder

import argparse
import json
import sys

REGISTER_OUTPUTS = {("TRELLIS_FF", "Q")}


def drivers_of(module):
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = (name, cell["type"], port)
    return drivers


# Follow a bit driven by a kept submodule to the cell that drives it there
DRIVERS = {}


def register_of(modules, module, bit, depth=0):
    if id(module) not in DRIVERS:
        DRIVERS[id(module)] = drivers_of(module)
    driver = DRIVERS[id(module)].get(bit)
    if driver is None:
        return None
    name, cell_type, port = driver
    # Cell libraries read as black boxes are modules too, so recurse only into
    # a module with a body
    kept = cell_type in modules and modules[cell_type].get("cells") \
        and not modules[cell_type].get("attributes", {}).get("blackbox")
    if kept and depth < 8:
        inner = modules[cell_type]
        index = module["cells"][name]["connections"][port].index(bit)
        inner_bit = inner["ports"][port]["bits"][index]
        if not isinstance(inner_bit, int):
            return ("constant", "constant", port)
        inner_inputs = {b for p in inner["ports"].values() if p["direction"] == "input" for b in p["bits"]}
        if inner_bit in inner_inputs:
            return (name, "input of " + cell_type, port)
        return register_of(modules, inner, inner_bit, depth + 1)
    return driver


def main():
    parser = argparse.ArgumentParser(
        description="check that every output port bit of a synthesized module comes straight from a register")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", default="event_builder")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            modules = json.load(handle)["modules"]
            module = modules[arguments.top]
    except (OSError, ValueError, KeyError) as error:
        print("port_registers: cannot read %s from %s (%s)" % (arguments.top, arguments.netlist, error))
        return 1

    inputs = set()
    for port in module["ports"].values():
        if port["direction"] == "input":
            inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

    checked, constant, bad = 0, 0, []
    for name, port in sorted(module["ports"].items()):
        if port["direction"] != "output":
            continue
        for index, bit in enumerate(port["bits"]):
            checked += 1
            if not isinstance(bit, int):
                constant += 1
                continue
            if bit in inputs:
                bad.append("%s[%d] comes straight from an input" % (name, index))
                continue
            driver = register_of(modules, module, bit)
            if driver is None:
                bad.append("%s[%d] has no driver" % (name, index))
            elif (driver[1], driver[2]) not in REGISTER_OUTPUTS:
                bad.append("%s[%d] is driven by %s %s" % (name, index, driver[1], driver[0]))

    for line in bad[:20]:
        print("port_registers: " + line)
    if len(bad) > 20:
        print("port_registers: ... %d more" % (len(bad) - 20))
    print("port_registers: %d output bits of %s, %d constant, %d not from a register" % (
        checked, arguments.top, constant, len(bad)))
    return 1 if bad or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
