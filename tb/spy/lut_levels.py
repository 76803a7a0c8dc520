#!/usr/bin/env python3
# LUT levels into the spy host registers

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = "spy_unit"
SOURCES = ["spy_window.sv", "spy_lane.sv", "spy_capture.sv", "spy_record_buffer.sv", "spy_unit.sv"]

# Registers whose every pin must be reached through at most this many LUTs
LIMITS = {
    "host_value": 3,
    "host_shift": 3,
    "host_idle": 3,
    "host_shifting": 3,
    "host_answering": 3,
    "answer_data": 3,
    "answer_status": 3,
    "answer_toggle": 3,
    "side_realign": 3,
    "side_realign_live": 3,
}

# Registers of the capture issue state that must not start at a register
# outside the capture selection, so that its start stays one LUT
SELECTION_SOURCES = ("recording", "enable_sync.out", "crc_error_any", "release_strobe", "release_event_number",
                     "record_buffer.written", "record_buffer.taken_sync.out")
CUTS = {register: SELECTION_SOURCES
        for register in ("capture.state", "capture.busy", "capture.settle", "capture.release_phase",
                         "capture.release_group", "capture.skipped")}

# Output pins of each cell and the levels it adds
COMBINATIONAL = {
    "LUT4": ({"Z"}, 1),
    "PFUMX": ({"Z"}, 0),
    "L6MUX21": ({"Z"}, 0),
    "CCU2C": ({"S0", "S1", "COUT"}, 1),
    "TRELLIS_DPR16X4": ({"DO"}, 1),
}
SEQUENTIAL = {
    "TRELLIS_FF": {"DI", "CE", "LSR", "M"},
    "DP16KD": set(),
}
IGNORED = {"$scopeinfo"}


def synthesize(rtl, build):
    sources = [str(ROOT / "rtl" / "top" / "signal_sync.sv")] + [str(rtl / name) for name in SOURCES]
    netlist = build / (TOP + "_flat.json")
    if netlist.exists():
        netlist.unlink()

    # Map as flow/synth.tcl does, spy lanes kept and rare controls folded
    script = (f"read_slang --best-effort-hierarchy {' '.join(sources)} --top {TOP}; "
              "setattr -mod -set keep_hierarchy 1 spy_lane$*; "
              f"synth_ecp5 -nowidelut -top {TOP} -run :map_ffs; opt_clean; "
              "dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r "
              "-cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r "
              "-cell $_DLATCH_?_ x -minsrst 8 -mince 4; "
              f"synth_ecp5 -nowidelut -top {TOP} -run map_ffs:; "
              f"setattr -mod -unset keep_hierarchy; flatten; write_json {netlist}")
    log = build / (TOP + "_yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        print(log.read_text()[-3000:])
        raise SystemExit(f"FAIL: synthesis of {TOP} did not finish, see {log}")
    return netlist


def bit_names(module):
    # Prefer source names over hidden and cell-derived names
    names = {}
    for name, net in module["netnames"].items():
        hidden = name.startswith("$") or bool(net.get("hide_name", 0))
        derived = bool(re.search(r"_(LUT4|TRELLIS_FF|CCU2C|PFUMX)_", name))
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            rank = (hidden, derived, len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in names.items()}


def levels(netlist):
    module = json.loads(netlist.read_text())["modules"][TOP]
    names = bit_names(module)
    drivers = {}
    endpoints = []

    # Sort cells into logic and register pins
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        if kind in COMBINATIONAL:
            outputs, weight = COMBINATIONAL[kind]
            inputs = [bit for port, bits in cell["connections"].items() if port not in outputs
                      for bit in bits if not isinstance(bit, str)]
            chain = [bit for bit in cell["connections"].get("CIN", []) if not isinstance(bit, str)]
            for port in outputs:
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = (inputs, weight, chain)
        elif kind in SEQUENTIAL:
            for port in SEQUENTIAL[kind]:
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, str):
                        endpoints.append((cell, port, bit))
        else:
            raise SystemExit(f"FAIL: cell {cell_name} of type {kind} is not known to this check")

    # Walk back to registers and ports
    memo = {}

    def depth(bit):
        if bit in memo:
            return memo[bit]
        if bit not in drivers:
            memo[bit] = (0, names.get(bit, str(bit)))
            return memo[bit]
        memo[bit] = (0, "loop")
        inputs, weight, chain = drivers[bit]
        best = (0, names.get(bit, str(bit)))
        for source in inputs:
            found, start = depth(source)
            found += 0 if source in chain else weight
            if found > best[0]:
                best = (found, start)
        memo[bit] = best
        return best

    # Gather the registers that start the logic of each bit
    origins = {}

    def starts(bit):
        if bit in origins:
            return origins[bit]
        origins[bit] = frozenset()
        if bit not in drivers:
            found = frozenset([re.sub(r"\[\d+\]$", "", names.get(bit, str(bit)))])
        else:
            found = frozenset().union(*[starts(source) for source in drivers[bit][0]])
        origins[bit] = found
        return found

    # Keep the worst pin and the start registers of each register
    sys.setrecursionlimit(100000)
    worst = {}
    sources = {}
    for cell, port, bit in endpoints:
        q_bits = cell["connections"].get("Q", cell["connections"].get("DO", []))
        register = names.get(q_bits[0], "?") if q_bits else "?"
        group = re.sub(r"\[\d+\]$", "", register)
        found, start = depth(bit)
        if group not in worst or found > worst[group][0]:
            worst[group] = (found, start, f"{register}.{port}")
        sources[group] = sources.get(group, frozenset()) | starts(bit)
    return worst, sources


def main():
    parser = argparse.ArgumentParser(description="LUT levels into the spy host registers")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "spy"), help="folder of the spy RTL")
    parser.add_argument("--build", default=str(ROOT / "build" / "spy" / "lut_levels"))
    parser.add_argument("--netlist", help="check this flat netlist instead of synthesizing")
    parser.add_argument("--top", type=int, default=12, help="registers listed")
    arguments = parser.parse_args()

    if shutil.which("yosys") is None:
        raise SystemExit("FAIL: yosys not found")
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # Synthesize the unit alone
    if arguments.netlist:
        netlist = Path(arguments.netlist)
    else:
        print(f"synthesizing {TOP} from {arguments.rtl}", flush=True)
        netlist = synthesize(Path(arguments.rtl), build)
    worst, sources = levels(netlist)

    # List the deepest registers
    print(f"{'levels':>6}  {'register pin':<44} from")
    for group, (found, start, endpoint) in sorted(worst.items(), key=lambda item: -item[1][0])[:arguments.top]:
        print(f"{found:>6}  {endpoint:<44} {start}")

    # Check the limits
    failed = 0
    for group, limit in LIMITS.items():
        if group not in worst:
            print(f"FAIL: no register {group} in the netlist")
            failed += 1
            continue
        found, start, endpoint = worst[group]
        verdict = "ok" if found <= limit else "FAIL"
        failed += verdict != "ok"
        print(f"{verdict}: {group} {found} levels (limit {limit}), from {start} into {endpoint}")

    # Check the cuts
    for group, forbidden in CUTS.items():
        if group not in sources:
            print(f"FAIL: no register {group} in the netlist")
            failed += 1
            continue
        found = sorted(name for name in sources[group] if name in forbidden)
        verdict = "FAIL" if found else "ok"
        failed += bool(found)
        reached = ", ".join(found) if found else "none of the selection terms"
        print(f"{verdict}: {group} reached from {reached}")
    print(f"{len(LIMITS) + len(CUTS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
