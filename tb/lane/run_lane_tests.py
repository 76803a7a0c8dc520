#!/usr/bin/env python3
"""Build the lane side testbench in Verilator and run every scenario and case."""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lane_cases  # noqa: E402

BUILD = os.environ.get("LANE_TB_BUILD", os.path.join(ROOT, "build", "lane"))
RTL_FILES = ["lane_pkg.sv", "lane_sync_bits.sv", "lane_setting.sv", "lane_scan_join.sv", "lane_receiver.sv", "lane_crc_counters.sv",
             "lane_report_stage.sv", "lane_event_timer.sv", "lane_proc_timing.sv", "lane_output.sv", "lane_delay_control.sv",
             "lane_side.sv"]
CONFIGS = {"io22": {"RX_IO": 2, "TX_IO": 2}, "io31": {"RX_IO": 3, "TX_IO": 1}}
PROC_PHASES = [3100, 700, 5600, 7850, 9300]
RUN_TIMEOUT = 1200


def log(text):
    print(text, flush=True)


def build(config, rtl_dir, jobs):
    obj = os.path.join(BUILD, "obj_%s_%s" % (config, os.path.basename(rtl_dir.rstrip("/"))))
    sources = [os.path.join(ROOT, "rtl", "trigger_pkg.sv")]
    sources += [os.path.join(rtl_dir, name) for name in RTL_FILES]
    sources.append(os.path.join(ROOT, "tb", "lane", "tb_lane_side.sv"))
    binary = os.path.join(obj, "Vtb_lane_side")

    # Key the build on the content of its sources, not their dates, because a
    # fresh checkout dates every file anew while build/ survives
    hasher = hashlib.sha256(repr(sorted(CONFIGS[config].items())).encode())
    for path in sources:
        with open(path, "rb") as handle:
            hasher.update(path.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    key = hasher.hexdigest()
    stamp = os.path.join(obj, "sources.sha256")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read().strip() == key:
        log("build %s: up to date" % config)
        return binary
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "tb_lane_side", "-Mdir", obj, "-j", str(jobs), "--build-jobs", str(jobs)]
    command += ["-G%s=%d" % (key, value) for key, value in CONFIGS[config].items()]
    command += sources
    log("build %s: verilator into %s" % (config, os.path.relpath(obj, ROOT)))
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        log("build %s: %s" % (config, error))
        return None
    if result.returncode != 0:
        log(result.stdout[-4000:] + result.stderr[-4000:])
        return None
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return binary


def prepare(selected, quick):
    """Write every scenario and the expectations of every committed case."""
    runs = []
    for scenario in lane_cases.build_scenarios():
        if selected and scenario.name not in selected:
            continue
        folder = os.path.join(BUILD, "cases", scenario.name)
        started = time.time()
        lines = lane_cases.write_scenario(scenario, folder)
        log("scenario %s: %d events, %d lines, written in %.1f s" % (
            scenario.name, scenario.events, lines, time.time() - started))
        phases = PROC_PHASES if scenario.name == "basic" and not quick else PROC_PHASES[:1]
        for phase in phases:
            runs.append(("%s@%d" % (scenario.name, phase), "io22", folder, lines,
                         ["+proc_phase_ps=%d" % phase]))
        if scenario.name == "basic":
            # launch trimmed by io_latency, one lane word earlier or later than the default of 4
            for latency in (3, 5):
                runs.append(("basic@latency%d" % latency, "io22", folder, lines,
                             ["+proc_phase_ps=%d" % PROC_PHASES[0], "+io_latency=%d" % latency]))
        if scenario.name == "basic" and not quick:
            runs.append(("basic@io31", "io31", folder, lines, ["+proc_phase_ps=%d" % PROC_PHASES[0]]))

            # results written 24 and 107 processing cycles after the mask cycle, at the phases
            # with the smallest and the largest mask margin
            runs.append(("basic@write24", "io22", folder, lines, ["+proc_phase_ps=5600", "+stub_latency=22"]))
            runs.append(("basic@write107", "io22", folder, lines, ["+proc_phase_ps=3100", "+stub_latency=105"]))
    for case_folder in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*", "case.json"))):
        case_folder = os.path.dirname(case_folder)
        name = "case_" + os.path.basename(case_folder)
        if selected and name not in selected:
            continue
        folder = os.path.join(BUILD, "cases", name)
        lines = lane_cases.write_model_case(case_folder, folder)
        log("case %s: %d lines, expectations written" % (os.path.basename(case_folder), lines))
        runs.append((name, "io22", folder, lines, ["+hex=%s" % os.path.join(case_folder, "lanes.hex")]))
    return runs


def run(binary, name, folder, lines, extra):
    command = [binary, "+case=%s" % folder, "+lines=%d" % lines] + extra
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return [], "timed out after %d s" % RUN_TIMEOUT, ""
    except OSError as error:
        return [], str(error), ""
    with open(os.path.join(folder, "run_%s.log" % re.sub(r"[^\w.-]", "_", name)), "w") as handle:
        handle.write(output)
    checks = re.findall(r"^CHECK (\w+) (PASS|FAIL) (\d+)", output, re.M)
    problem = ""
    if not re.search(r"^TB_RESULT", output, re.M):
        problem = "no TB_RESULT line (exit status %d)" % result.returncode
    elif not checks:
        problem = "no CHECK lines"
    errors = [line for line in output.splitlines() if line.startswith("ERROR")][:6]
    margins = re.findall(r"^tb_lane_side: slot write.*$", output, re.M)
    summary = "%.0f s" % (time.time() - started)
    if margins:
        summary += ", " + margins[0].replace("tb_lane_side: ", "")
    return checks, problem, "\n".join(errors) + ("\n" if errors else "") + summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="scenario or case names (default: all)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "lane"),
                        help="folder of the lane side RTL (a planted copy for a mutation check)")
    parser.add_argument("--quick", action="store_true",
                        help="one processing clock phase and one split of the I/O latency only")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    passed = failed = 0
    binaries = {}
    try:
        runs = prepare(set(args.runs), args.quick)
    except Exception as error:  # a case that cannot be read is a failed check
        log("FAIL preparing the cases: %s: %s" % (type(error).__name__, error))
        runs = []
        failed += 1
    if not runs:
        log("FAIL no scenario or case matched %s" % " ".join(args.runs))
        failed += 1

    for name, config, folder, lines, extra in runs:
        if config not in binaries:
            binaries[config] = build(config, os.path.abspath(args.rtl), args.jobs)
            if binaries[config] is None:
                log("FAIL build %s" % config)
                failed += 1
        if binaries[config] is None:
            log("FAIL %s: testbench not built" % name)
            failed += 1
            continue
        checks, problem, detail = run(binaries[config], name, folder, lines, extra)
        run_failed = [check for check, verdict, _ in checks if verdict == "FAIL"]
        passed += len(checks) - len(run_failed)
        failed += len(run_failed)
        if problem:
            failed += 1
            log("FAIL %s: %s" % (name, problem))
        elif run_failed:
            log("FAIL %s: %s" % (name, ", ".join(run_failed)))
        else:
            log("PASS %s: %d checks" % (name, len(checks)))
        if detail and (problem or run_failed):
            log("  " + detail.replace("\n", "\n  "))
        elif detail:
            log("  " + detail.splitlines()[-1])

    log("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
