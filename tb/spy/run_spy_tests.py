#!/usr/bin/env python3
# Spy unit testbench runner

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCENARIOS = ("record", "playback", "capture", "lane_reset", "proc_reset", "eth_reset", "refusals", "memory_full",
             "stop_reset", "freeze_limit")
RESULT = re.compile(r"^RESULT (\S+) (\d+) checks (\d+) errors$")
TIMEOUT_SECONDS = 900


def rtl_files(rtl_folder):
    names = ("spy_window.sv", "spy_lane.sv", "spy_capture.sv", "spy_record_buffer.sv", "spy_unit.sv")
    return [os.path.join(ROOT, "rtl", "top", "signal_sync.sv")] + [os.path.join(rtl_folder, name) for name in names]


def build(build_folder, rtl_folder):
    objects = os.path.join(build_folder, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-O2", "-Wno-fatal", "-Wno-WIDTH",
               "--top-module", "tb_spy", "-Mdir", objects] + rtl_files(rtl_folder) + [
               os.path.join(ROOT, "tb", "spy", "tb_spy.sv")]
    print("build: verilator into %s" % objects, flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    return os.path.join(objects, "Vtb_spy")


def check_dump(path):
    """Decode the read-back memories with the host tool: 85 good frames in sequence, the same events on every lane."""
    sys.path.insert(0, os.path.join(ROOT, "tools", "card"))
    import spy
    try:
        lines = open(path).read().split("\n")
        problems, total, events = [], 0, set()
        for line in lines[1:1 + spy.LANES]:
            fields = line.split()
            lane, halves = int(fields[1]), [int(field, 16) for field in fields[2:]]
            ring = spy.ring_events(halves)
            numbers = [frame.event_number for frame in ring]
            total += len(ring)
            events.add(tuple(numbers))
            if len(ring) != 85 or not all(frame.crc_ok for frame in ring) or any(
                    (later - earlier) % 4096 != 1 for earlier, later in zip(numbers, numbers[1:])):
                problems.append("lane %d: %d frames round the ring, not 85 good ones in sequence" % (lane, len(ring)))
        if len(lines) < 1 + spy.LANES or len(events) != 1:
            problems.append("%d lanes read, %d different event lists" % (len(lines) - 1, len(events)))
    except (OSError, ValueError, IndexError) as error:
        return False, "dump %s unreadable: %s" % (path, error)
    if problems:
        return False, "host tool: " + "; ".join(problems[:3])
    return True, "host tool decoded %d good frames, the same 85 events on every lane" % total


def run_scenario(binary, scenario, log_folder):
    started = time.monotonic()
    dump = os.path.join(log_folder, "record_dump.txt")
    if os.path.exists(dump):
        os.remove(dump)
    try:
        result = subprocess.run([binary, "+scenario=" + scenario, "+dump=" + dump], capture_output=True,
                                text=True, timeout=TIMEOUT_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return False, "timed out after %d s" % TIMEOUT_SECONDS
    with open(os.path.join(log_folder, scenario + ".log"), "w") as log:
        log.write(output)
    results = [RESULT.match(line) for line in output.splitlines()]
    results = [match for match in results if match and match.group(1) == scenario]
    if len(results) != 1:
        return False, "no result line (exit %d)" % result.returncode
    checks, errors = int(results[0].group(2)), int(results[0].group(3))
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    passed = errors == 0 and checks > 0 and not failures and result.returncode == 0
    detail = "%d checks, %d errors, %.1f s" % (checks, errors, time.monotonic() - started)
    if scenario == "record":
        decoded, message = check_dump(dump)
        passed = passed and decoded
        detail += ", " + message
    if failures:
        detail += "\n    " + "\n    ".join(failures[:5])
    return passed, detail


def run_all(binary, scenarios, log_folder):
    passed = failed = 0
    for scenario in scenarios:
        print("run: %s" % scenario, flush=True)
        ok, detail = run_scenario(binary, scenario, log_folder)
        print("  %s %s: %s" % ("pass" if ok else "FAIL", scenario, detail), flush=True)
        passed += ok
        failed += not ok
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Run the spy unit testbench")
    parser.add_argument("scenarios", nargs="*", help="scenarios to run, all by default")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "spy"), help="build folder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "spy"), help="folder of the spy RTL")
    args = parser.parse_args()

    unknown = [name for name in args.scenarios if name not in SCENARIOS]
    if unknown:
        print("unknown scenario %s, choose from %s" % (", ".join(unknown), ", ".join(SCENARIOS)))
        return 1
    os.makedirs(args.build, exist_ok=True)
    binary = build(args.build, args.rtl)
    if binary is None:
        print("0 passed, 1 failed (build)")
        return 1
    passed, failed = run_all(binary, args.scenarios or SCENARIOS, args.build)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
