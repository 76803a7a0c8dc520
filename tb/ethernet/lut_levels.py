#!/usr/bin/env python3
# LUT levels into the registers of one unit

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Sources, the largest number of LUT levels into a register (or one of its
# pins), and the registers whose logic must not start at a named register
UNITS = {
    "control": {
        "top": "card_control",
        "sources": ["rtl/trigger_pkg.sv", "rtl/control/control_pkg.sv", "rtl/top/signal_sync.sv",
                    "rtl/control/card_control.sv"],
        "limits": {"crc_state": 3, "crc_base": 3, "crc_word.DI": 3, "reg_status": 5, "reg_read_data": 5,
                   "refusal": 5, "reg_done": 3, "card_named": 2, "bank_named": 2, "flags_named": 2},
        "cuts": {},
    },
    "ethernet": {
        "top": "eth_control",
        "sources": ["rtl/ethernet/" + name + ".sv" for name in (
            "eth_pkg", "eth_sync", "eth_reset_sync", "eth_buffer", "eth_rx", "eth_tx", "eth_mdio",
            "eth_any_set", "eth_counters", "eth_handler", "eth_control")],
        "limits": {"rx_clock_slow": 4, "slow_changes": 4, "fast_changes": 4, "handler.slow_seen": 3,
                   "management.setup_step": 4, "management.frame": 1,
                   "handler.mac_equal": 4, "handler.ip_equal": 4, "handler.mac_match": 1,
                   "handler.mac_broadcast": 1, "handler.ip_target_match": 1, "handler.arp_target_match": 1,
                   "handler.arp_head_second": 1, "handler.ip_length_ok": 1, "handler.malformed": 3,
                   "handler.verdict": 3, "handler.kind": 2, "handler.direct_data": 3,
                   "handler.access_data": 4, "handler.access_status": 3, "handler.checksum_step": 5,
                   "handler.reply_status": 4, "counters.service": 5, "counters.pending": 5, "handler.state": 5,
                   "handler.write_offset": 5, "handler.frame_out_length": 5, "handler.read_end": 5,
                   "handler.table_pre": 5, "handler.drain_count": 5, "transmitter.step_end": 5,
                   "transmitter.crc": 5, "transmitter.index": 4},
        "cuts": {},
    },
    "flash": {
        "top": "flash_unit",
        "sources": ["rtl/flash/flash_pkg.sv", "rtl/flash/flash_unit.sv"],
        "limits": {**{register: 4 for register in (
                       "reload_state", "reload_count", "wait_last", "pulse_last", "programn_drive", "settled",
                       "command_start", "refusal", "window_status", "window_read_data", "state", "step", "busy",
                       "opcode", "bit_count", "phase", "wait_count", "shifter", "crc_state", "flash_clock",
                       "flash_select")},
                   **{register: 5 for register in (
                       "answer", "crc_ahead", "data_index", "data_zero", "header_left", "position")},
                   "data_left": 6},
        "cuts": {**{register: ("request_data", "request_address")
                    for register in ("reload_state", "reload_count", "command_start", "refusal",
                                     "window_status")},
                 **{flag: ("window_address", "window_write_data")
                    for flag in ("is_buffer", "is_status", "is_address", "is_length", "is_command", "is_id",
                                 "is_crc", "is_refusal", "is_reload", "key_match", "command_info",
                                 "command_erase", "command_program", "command_read", "command_checksum")}},
    },
}

# Output pins of each cell and the levels from its inputs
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


def synthesize(unit, build):
    sources = [str(ROOT / name) for name in UNITS[unit]["sources"]]
    top = UNITS[unit]["top"]
    netlist = build / (top + ".json")
    flat = build / (top + "_flat.json")
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                           check=True).stdout.strip() + "/ecp5/cells_bb.v"

    # Map as the whole-design flow does, with its default control thresholds
    script = (f"read_slang --best-effort-hierarchy -v {cells} {' '.join(sources)} --top {top}; "
              f"synth_ecp5 -nowidelut -top {top} -run :map_ffs; opt_clean; "
              "dfflegalize -cell $_DFF_?_ 01 -cell $_DFF_?P?_ r -cell $_SDFF_?P?_ r "
              "-cell $_DFFE_??_ 01 -cell $_DFFE_?P??_ r -cell $_SDFFE_?P??_ r "
              "-cell $_DLATCH_?_ x -minsrst 8 -mince 4; "
              f"synth_ecp5 -nowidelut -top {top} -run map_ffs: -json {netlist}; "
              f"setattr -mod -unset keep_hierarchy; flatten; write_json {flat}")
    log = build / (top + "_yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not flat.is_file():
        print(log.read_text()[-3000:])
        raise SystemExit(f"FAIL: synthesis of {top} did not finish, see {log}")
    return flat


def bit_names(module):
    # Prefer the source name over hidden names and the cell-derived names of autoname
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


def levels(netlist, top):
    module = json.loads(netlist.read_text())["modules"][top]
    names = bit_names(module)
    drivers = {}
    endpoints = []

    # Sort the cells into logic, registers and endpoints
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in IGNORED:
            continue
        if kind in COMBINATIONAL:
            outputs, weight = COMBINATIONAL[kind]
            inputs = [bit for port, bits in cell["connections"].items() if port not in outputs
                      for bit in bits if not isinstance(bit, str)]
            for port in outputs:
                for bit in cell["connections"].get(port, []):
                    # The carry chain adds no LUT level of its own
                    chain = [b for b in cell["connections"].get("CIN", []) if not isinstance(b, str)]
                    drivers[bit] = (inputs, weight, chain)
        elif kind in SEQUENTIAL:
            for port in SEQUENTIAL[kind]:
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, str):
                        endpoints.append((cell, port, bit))
        else:
            raise SystemExit(f"FAIL: cell {cell_name} of type {kind} is not known to this check")

    # Walk back from each bit to the registers and inputs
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

    sys.setrecursionlimit(100000)
    worst = {}
    sources = {}
    for cell, port, bit in endpoints:
        q_bits = cell["connections"].get("Q", cell["connections"].get("DO", []))
        register = names.get(q_bits[0], "?") if q_bits else "?"
        group = re.sub(r"\[\d+\]$", "", register)
        found, start = depth(bit)
        for key in (group, f"{group}.{port}"):
            if key not in worst or found > worst[key][0]:
                worst[key] = (found, start, f"{register}.{port}")
        sources[group] = sources.get(group, frozenset()) | starts(bit)
    return worst, sources


def main():
    parser = argparse.ArgumentParser(description="LUT levels into the registers of one unit")
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--build", default=str(ROOT / "build" / "lut_levels"))
    parser.add_argument("--netlist", help="check this flat netlist instead of synthesizing")
    parser.add_argument("--top", type=int, default=12, help="registers listed")
    arguments = parser.parse_args()

    for tool in ("yosys", "yosys-config"):
        if shutil.which(tool) is None:
            raise SystemExit(f"FAIL: {tool} not found")
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)

    # Synthesize the unit alone
    top = UNITS[arguments.unit]["top"]
    if arguments.netlist:
        netlist = Path(arguments.netlist)
    else:
        print(f"synthesizing {top}")
        netlist = synthesize(arguments.unit, build)
    worst, sources = levels(netlist, top)

    # List the deepest registers
    print(f"{'levels':>6}  {'register':<40} from")
    shown = sorted((item for item in worst.items() if not re.search(r"\.(DI|CE|LSR|M)$", item[0])),
                   key=lambda item: -item[1][0])
    for group, (found, start, endpoint) in shown[:arguments.top]:
        print(f"{found:>6}  {endpoint:<40} {start}")

    # Check the limits
    unit = UNITS[arguments.unit]
    failed = 0
    for group, limit in unit["limits"].items():
        if group not in worst:
            print(f"FAIL: no register {group} in the netlist")
            failed += 1
            continue
        found, start, endpoint = worst[group]
        verdict = "ok" if found <= limit else "FAIL"
        failed += verdict != "ok"
        print(f"{verdict}: {group} {found} levels (limit {limit}), from {start} into {endpoint}")

    # Check the cuts
    for group, forbidden in unit["cuts"].items():
        if group not in sources:
            print(f"FAIL: no register {group} in the netlist")
            failed += 1
            continue
        found = sorted(name for name in sources[group] if name in forbidden)
        verdict = "FAIL" if found else "ok"
        failed += bool(found)
        depth_found, start, endpoint = worst[group]
        reached = ", ".join(found) if found else "none of " + ", ".join(forbidden)
        print(f"{verdict}: {group} reached from {reached}, {depth_found} levels from {start}")
    checks = len(unit["limits"]) + len(unit["cuts"])
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
