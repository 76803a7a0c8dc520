#!/usr/bin/env python3
"""Run the settings filter testbench, then two planted copies that it must catch."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(os.environ.get("LANE_TB_BUILD", os.path.join(ROOT, "build", "lane")), "setting")
SETTING = os.path.join(ROOT, "rtl", "lane", "lane_setting.sv")
WIDTHS = {32, 1, 7, 4, 6}
RUN_TIMEOUT = 600
RESULT = re.compile(r"^RESULT width (\d+) (.*)$")

# Planted copies: the text replaced in lane_setting.sv and the fault kind that must be reported
PLANTED = {
    "no_compare": ("if (same) settled <= last;", "settled <= synced;", "mix"),
    "late_output": ("assign q = settled;", "always_ff @(posedge clk) q <= settled;", "late"),
}


def log(text):
    print(text, flush=True)


def build(name, setting, jobs):
    obj = os.path.join(BUILD, "obj_" + name)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tb_lane_setting", "-Mdir", obj, "-j", str(jobs),
               "--build-jobs", str(jobs), os.path.join(ROOT, "rtl", "lane", "lane_sync_bits.sv"), setting,
               os.path.join(ROOT, "tb", "lane", "tb_lane_setting.sv")]
    log("build %s: verilator into %s" % (name, obj))
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        log("build %s: %s" % (name, error))
        return None
    if result.returncode != 0:
        log((result.stdout + result.stderr)[-4000:])
        return None
    return os.path.join(obj, "Vtb_lane_setting")


def run(binary, name, seed, writes):
    """Return the parsed RESULT lines by width, the fault lines and a problem, if any."""
    command = [binary, "+seed=%d" % seed, "+writes=%d" % writes]
    log("run %s seed %d: %d writes per width" % (name, seed, writes))
    try:
        process = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return {}, [], "timed out after %d s" % RUN_TIMEOUT
    except OSError as error:
        return {}, [], str(error)

    results, faults = {}, []
    for line in process.stdout.splitlines():
        match = RESULT.match(line)
        if match:
            fields = match.group(2).split()
            values = {}
            position = 0
            while position < len(fields):
                key = fields[position]
                if key == "latency":
                    values["latency"] = (int(fields[position + 1]), int(fields[position + 2]))
                    position += 3
                else:
                    values[key] = int(fields[position + 1])
                    position += 2
            results[int(match.group(1))] = values
            log("  " + line)
        elif line.startswith("- width"):
            faults.append(line[2:])
        elif line.startswith("width") and "writes," in line:
            log("  " + line)

    missing = WIDTHS - set(results)
    if missing:
        tail = (process.stdout + process.stderr).strip().splitlines()[-5:]
        return results, faults, "no result for width %s, exit %d: %s" % (
            ", ".join(str(width) for width in sorted(missing)), process.returncode, " | ".join(tail))
    total = sum(values["faults"] for values in results.values())
    if (total == 0) != (process.returncode == 0):
        return results, faults, "exit %d with %d faults" % (process.returncode, total)
    return results, faults, None


def plant(name):
    text = open(SETTING).read()
    original, replacement, _ = PLANTED[name]
    if text.count(original) != 1:
        return None
    folder = os.path.join(BUILD, "planted_" + name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "lane_setting.sv")
    with open(path, "w") as handle:
        handle.write(text.replace(original, replacement))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--writes", type=int, default=20000)
    parser.add_argument("--setting", default=SETTING, help="lane_setting.sv to test")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    passed = failed = 0

    # Filter under test
    binary = build("setting", os.path.abspath(args.setting), args.jobs)
    if binary is None:
        log("FAIL build setting")
        failed += 1
    else:
        for seed in args.seeds:
            results, faults, problem = run(binary, "setting", seed, args.writes)
            for width in sorted(results):
                if results[width]["faults"] == 0:
                    passed += 1
                else:
                    failed += 1
                    log("FAIL seed %d width %d: %d faults" % (seed, width, results[width]["faults"]))
            for line in faults[:10]:
                log("  " + line)
            if problem:
                failed += 1
                log("FAIL seed %d: %s" % (seed, problem))
            elif not faults:
                log("PASS seed %d: %d widths" % (seed, len(results)))

    # Planted copies, each must be caught
    for name, (_, _, kind) in PLANTED.items():
        path = plant(name)
        if path is None:
            log("FAIL planted %s: the line to replace is not in %s" % (name, os.path.relpath(SETTING, ROOT)))
            failed += 1
            continue
        binary = build(name, path, args.jobs)
        if binary is None:
            log("FAIL build %s" % name)
            failed += 1
            continue
        results, faults, problem = run(binary, name, args.seeds[0], 5000)
        caught = [width for width, values in sorted(results.items()) if values.get(kind, 0) > 0]
        if problem:
            log("FAIL planted %s: %s" % (name, problem))
            failed += 1
        elif caught:
            log("PASS planted %s: %s faults reported at width %s" % (
                name, kind, ", ".join(str(width) for width in caught)))
            log("  " + faults[0])
            passed += 1
        else:
            log("FAIL planted %s: not caught" % name)
            failed += 1

    log("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
