#!/usr/bin/env python3
# Capture unit testbench runner

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = ["rtl/capture/capture_pkg.sv", "rtl/top/signal_sync.sv", "rtl/capture/capture_window.sv",
       "rtl/capture/hyperram_controller.sv", "rtl/capture/capture_unit.sv", "rtl/top/hyperram_io.sv"]
MODELS = ["sim/ecp5/ODDRX1F.v", "sim/ecp5/IDDRX1F.v", "sim/ecp5/DELAYF.v", "sim/hyperram/hyperram_model.sv"]
TESTBENCH = "tb/capture/tb_capture.sv"

# The short full-stop test shrinks the memory to this many records
SHORT_DEPTH = 5

# Read timing of the memory runs. The path stands for the clock-to-pad,
# traces and input pad of the read budget, which the I/O cell models lack.
HRAM_CK_PS = 2500
PATH_PS = 5400
TCKD_RANGE = (1000, 7000)
TCKDI_RANGE = (500, 5200)
TCKD_RUNS = [1000, 3000, 4500, 6000, 7000]
TAP_PS = 25
TAPS = 128


def tckdi_for(tckd):
    # Scale tCKDI between its data-sheet corners with tCKD
    share = (tckd - TCKD_RANGE[0]) / (TCKD_RANGE[1] - TCKD_RANGE[0])
    return round(TCKDI_RANGE[0] + share * (TCKDI_RANGE[1] - TCKDI_RANGE[0]))


def timing_plusargs(tckd):
    return ["+hyperram_tckd_ps=%d" % tckd, "+hyperram_tckdi_ps=%d" % tckdi_for(tckd), "+hyperram_path_ps=%d" % PATH_PS]


def expected_tap(tckd):
    # Middle of the longest run of taps with a sample inside the byte, the
    # input cells taken as ideal
    start = HRAM_CK_PS + PATH_PS + tckd
    end = HRAM_CK_PS + PATH_PS + 5000 + tckdi_for(tckd)
    good = [any(start + tap * TAP_PS < sample < end + tap * TAP_PS for sample in range(0, 40000, 5000))
            for tap in range(TAPS)]
    best, first, length = (0, 0), None, 0
    for tap in range(TAPS + 1):
        if tap < TAPS and good[tap]:
            first = tap if length == 0 else first
            length += 1
            if length > best[1]:
                best = (first, length)
        else:
            length = 0
    return best[0] + (best[1] - 1) // 2 if best[1] else None


# Runs: name, depth, plusargs, expected read tap
RUNS = [
    ("capture, refusals, overruns and resets", None, ["+test=all"], None),
    ("full stop at %d records" % SHORT_DEPTH, SHORT_DEPTH, ["+test=full"], None),
] + [
    ("capture at tCKD %.1f ns" % (tckd / 1000), None, ["+test=capture"] + timing_plusargs(tckd), expected_tap(tckd))
    for tckd in TCKD_RUNS
] + [
    ("no good tap with DQ bit 3 open", None, ["+test=untrained", "+hyperram_open_dq=08"] + timing_plusargs(4000), None),
]
TAP_TOLERANCE = 1

# Planted faults: name, file, text, replacement, run, extra plusargs
FAULTS = [
    ("byte-order", "rtl/capture/hyperram_controller.sv", "halfword = {early_dq, late_dq};",
     "halfword = {late_dq, early_dq};", 0, []),
    ("no-refresh-latency", "rtl/capture/hyperram_controller.sv",
     "long_latency <= rwds_in_rise || rwds_in_fall;", "long_latency <= 1'b0;", 0, []),
    ("full-early", "rtl/capture/capture_unit.sv", "if (written + 14'd1 == 14'(DEPTH)) begin",
     "if (written + 14'd2 == 14'(DEPTH)) begin", 1, []),
    ("readout-while-armed", "rtl/capture/capture_unit.sv",
     "end else if (decode_record) begin\n          if (armed) begin",
     "end else if (decode_record) begin\n          if (1'b0) begin", 0, []),
    ("overrun-uncounted", "rtl/capture/capture_unit.sv", "assign overrun = record_valid && record_first",
     "assign overrun = 1'b0 && record_first", 0, []),
    ("in-reset-status", "rtl/capture/capture_window.sv", "STATUS_IN_RESET", "STATUS_DONE", 0, []),
    ("late-after-reset", "rtl/capture/capture_unit.sv", "access_read <= access_start;",
     "access_read <= access_start && ready;", 0, []),
    ("select-limit", None, None, None, 0, ["+tcsm_ns=2000"]),
    ("fixed-tap", "rtl/capture/hyperram_controller.sv", "moves_left <= best_start + 7'((best_length - 8'd1) >> 1);",
     "moves_left <= 7'd127;", 4, []),
    ("mismatch-ignored", "rtl/capture/hyperram_controller.sv", "halfword_wrong <= halfword_valid && halfword != TRAINING_PATTERN;",
     "halfword_wrong <= 1'b0;", 7, []),
    ("no-failure-status", "rtl/capture/hyperram_controller.sv", "training_failed <= 1'b1;",
     "training_failed <= 1'b0;", 7, []),
]


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, text=True)
    with open(log) as handle:
        return result.returncode, handle.read()


def build(folder, depth, sources, jobs):
    missing = [path for path in sources if not os.path.isfile(os.path.join(ROOT, path))]
    if missing:
        raise RuntimeError("missing sources: %s" % ", ".join(missing))
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ps/1ps",
               "--top-module", "tb_capture", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY",
               "-Mdir", folder, "-o", "tb_capture"]
    if depth is not None:
        command.append("-GDEPTH=%d" % depth)
    code, output = run(command + [os.path.join(ROOT, path) for path in sources], os.path.join(folder, "build.log"))
    binary = os.path.join(folder, "tb_capture")
    if code or not os.path.isfile(binary):
        raise RuntimeError("verilator failed, see %s" % os.path.join(folder, "build.log"))
    return binary


def simulate(binary, plusargs, log, tap):
    # The model reports a cut write word with $error, which must not stop the run
    code, output = run([binary, "+verilator+error+limit+1000"] + plusargs, log)
    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]

    # Compare the trained tap with the one that the timing gives
    if tap is not None:
        pattern = re.compile(r"^memory ready at \d+ ns, read tap (\d+)$")
        found = [int(match.group(1)) for match in map(pattern.match, lines) if match]
        if not found:
            message = "FAIL no trained tap reported"
        elif abs(found[0] - tap) > TAP_TOLERANCE:
            message = "FAIL read tap %d, the timing gives %d" % (found[0], tap)
        else:
            message = "read tap %d, the timing gives %d" % (found[0], tap)
        lines.append(message)
        if message.startswith("FAIL"):
            failures.append(message)
    passed = code == 0 and "PASS" in lines and not failures
    return passed, lines, failures


def suite(build_folder, sources, jobs, run_index=None, plusargs=(), quiet=False):
    results = []
    binaries = {}
    for index, (name, depth, arguments, tap) in enumerate(RUNS):
        if run_index is not None and index != run_index:
            continue
        folder = os.path.join(build_folder, "depth_%s" % (depth or "full"))
        if depth not in binaries:
            if not quiet:
                print("building for depth %s" % (depth or "full"), flush=True)
            binaries[depth] = build(folder, depth, sources, jobs)
        log = os.path.join(folder, "run_%d.log" % index)
        passed, lines, failures = simulate(binaries[depth], arguments + list(plusargs), log, tap)
        if not quiet:
            for line in lines:
                if line.startswith(("tb_capture:", "capture:", "full:", "overrun:", "resets:", "refused:", "untrained:",
                                    "memory ready", "read tap", "hyperram_model timing", "FAIL")):
                    print("  " + line)
        print("%s: %s" % (name, "pass" if passed else "FAIL"), flush=True)
        results.append(passed)
    return all(results)


def self_test(build_folder, jobs):
    caught = 0
    for name, path, text, replacement, run_index, plusargs in FAULTS:
        folder = os.path.join(build_folder, "fault_" + name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        sources = list(RTL)
        if path:
            with open(os.path.join(ROOT, path)) as handle:
                source = handle.read()
            if source.count(text) < 1:
                print("fault %s: text not found in %s" % (name, path))
                return False
            mutant = os.path.join(folder, os.path.basename(path))
            with open(mutant, "w") as handle:
                handle.write(source.replace(text, replacement))
            sources[sources.index(path)] = mutant
        print("fault %s planted%s" % (name, " in " + path if path else " as " + " ".join(plusargs)), flush=True)
        try:
            passed = suite(folder, sources + MODELS + [TESTBENCH], jobs, run_index, plusargs, quiet=True)
        except RuntimeError as error:
            print("fault %s: %s" % (name, error))
            passed = True
        if passed:
            print("fault %s: NOT caught" % name)
        else:
            caught += 1
            print("fault %s: caught" % name, flush=True)
    print("%d of %d planted faults caught" % (caught, len(FAULTS)))
    return caught == len(FAULTS)


# Full-depth run: the whole 8 MB at the event rate, then every record read back
MEMORY_BYTES = 8 * 1024 * 1024
RECORD_BYTES = 864
FULL_DEPTH = MEMORY_BYTES // RECORD_BYTES
TCSM_NS = 4000
DEPTH_PLUSARGS = ["+test=depth", "+timeout_ms=1000"]

# Planted faults of the full-depth checks: name, plusargs, expected count, text that must appear
DEPTH_FAULTS = [
    ("corrupt-record", ["+corrupt_record=4321"], FULL_DEPTH, r"record 4321 read back with 1 of 216 words wrong"),
    ("wrong-count", [], FULL_DEPTH - 1, r"9709 records counted, expected 9708"),
    ("select-limit", ["+tcsm_ns=2300"], FULL_DEPTH, r"chip select low for 23\d\d ns, limit 2300 ns"),
]


def depth_figures(lines):
    figures = {}
    patterns = {
        "counted": r"^depth: (\d+) records counted, (\d+) overruns, (\d+) memory accesses after the stop$",
        "occupancy": r"^depth: capture phase (\d+) cycles, chip select low (\d+) cycles, occupancy ([\d.]+) %$",
        "rates": r"^depth: ([\d.]+) MB/s written \(([\d.]+) needed\), ([\d.]+) MB/s while selected, ([\d.]+) usable$",
        "read_back": r"^depth: (\d+) records read back at \d+ us, (\d+) wrong$",
        "select": r"^depth: longest chip select low (\d+) ns on a write, (\d+) ns on a read$",
    }
    for name, pattern in patterns.items():
        found = [match for match in map(re.compile(pattern).match, lines) if match]
        if found:
            figures[name] = [float(value) for value in found[-1].groups()]
    return figures


def depth_check(lines, expected_count):
    """Problems of a full-depth run, taken from its printed figures."""
    figures = depth_figures(lines)
    missing = [name for name in ("counted", "occupancy", "rates", "read_back", "select") if name not in figures]
    if missing:
        return ["no %s figures in the log" % " or ".join(missing)]
    problems = []
    counted, overruns, late_accesses = figures["counted"]
    if counted != expected_count:
        problems.append("%d records counted, expected %d" % (counted, expected_count))
    if overruns or late_accesses:
        problems.append("%d overruns, %d memory accesses after the stop" % (overruns, late_accesses))
    read, wrong = figures["read_back"]
    if read != expected_count or wrong:
        problems.append("%d records read back, %d wrong, expected %d" % (read, wrong, expected_count))
    write_ns, read_ns = figures["select"]
    if max(write_ns, read_ns) > TCSM_NS:
        problems.append("chip select low for %d ns, tCSM is %d ns" % (max(write_ns, read_ns), TCSM_NS))
    return problems


def depth_run(binary, folder, name, plusargs, expected_count):
    log = os.path.join(folder, "depth_%s.log" % name)
    passed, lines, failures = simulate(binary, DEPTH_PLUSARGS + plusargs, log, None)
    problems = failures + depth_check(lines, expected_count)
    return passed and not problems, lines, problems


# A folder of its own, so that the short runs can be built while this one runs
def depth_suite(build_folder, jobs, self_test):
    folder = os.path.join(build_folder, "full_depth")
    print("building for the full depth", flush=True)
    binary = build(folder, None, RTL + MODELS + [TESTBENCH], jobs)
    if self_test:
        print("running %d planted faults of the full-depth checks, about 8 minutes each" % len(DEPTH_FAULTS),
              flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(jobs, len(DEPTH_FAULTS))) as pool:
            results = [(name, catch, pool.submit(depth_run, binary, folder, "fault_" + name, plusargs, count))
                       for name, plusargs, count, catch in DEPTH_FAULTS]
            caught = 0
            for name, catch, future in results:
                passed, lines, problems = future.result()
                found = [problem for problem in problems if re.search(catch, problem)]
                caught += bool(found) and not passed
                print("fault %s: %s" % (name, ("caught: " + found[0]) if found and not passed else
                                        "NOT caught (%s)" % "; ".join(problems)[:200]), flush=True)
        print("%d of %d planted faults caught" % (caught, len(DEPTH_FAULTS)))
        return caught == len(DEPTH_FAULTS)

    print("capture to the full depth of %d records, about 8 minutes" % FULL_DEPTH, flush=True)
    passed, lines, problems = depth_run(binary, folder, "run", [], FULL_DEPTH)
    for line in lines:
        if line.startswith(("tb_capture:", "depth:", "memory ready", "FAIL")):
            print("  " + line)
    for problem in problems:
        print("  FAIL " + problem)
    print("capture to the full depth: %s" % ("pass" if passed else "FAIL"), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="build and run the capture unit testbench")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "capture", "tb"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--self-test", action="store_true", help="plant each fault and expect a failure")
    parser.add_argument("--full-depth", action="store_true",
                        help="fill the whole memory and read it back, with --self-test its planted faults")
    arguments = parser.parse_args()

    try:
        if arguments.full_depth:
            return 0 if depth_suite(arguments.build, arguments.jobs, arguments.self_test) else 1
        if arguments.self_test:
            return 0 if self_test(arguments.build, arguments.jobs) else 1
        passed = suite(arguments.build, RTL + MODELS + [TESTBENCH], arguments.jobs)
    except RuntimeError as error:
        print("run_tb: %s" % error)
        return 1
    print("capture testbench: %s" % ("pass" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
