#!/usr/bin/env python3
# Ethernet unit testbench runner

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

here = Path(__file__).resolve().parent
sys.path.insert(0, str(here))

import cases  # noqa: E402
import packets  # noqa: E402

REPOSITORY = here.parents[1]
RTL_FILES = ("eth_pkg.sv", "eth_sync.sv", "eth_reset_sync.sv", "eth_buffer.sv", "eth_rx.sv",
             "eth_tx.sv", "eth_mdio.sv", "eth_any_set.sv", "eth_counters.sv", "eth_handler.sv", "eth_control.sv")
PRIMITIVES = (REPOSITORY / "sim" / "ecp5" / "DP16KD.v",)
MIN_GAP = 12
RUN_TIMEOUT = 600
COVERAGE_TARGET = 90


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def lint(rtl, build):
    # The reset synchronizer's flops are asynchronous by design and flops start from declared values.
    # The primitive model is read for its ports only, lint.vlt keeps its warnings out.
    command = ["verilator", "--lint-only", "-Wall", "-Wno-PROCASSINIT", "-Wno-SYNCASYNCNET",
               "--top-module", "eth_control", str(here / "lint.vlt")]
    command += [str(path) for path in PRIMITIVES] + [str(rtl / name) for name in RTL_FILES]
    log = build / "lint.log"
    if run(command, log) != 0:
        print(log.read_text())
        return False
    return True


def sources(rtl):
    return [str(path) for path in PRIMITIVES] + [str(rtl / name) for name in RTL_FILES] + [str(here / "tb_eth.sv")]


def build_model(rtl, build, coverage):
    # Verilator 5.046 runs a nonblocking write in an initial block or its tasks as a blocking one,
    # which Icarus does not, so the testbench must not contain one.
    folder = build / ("obj_coverage" if coverage else "obj")
    command = ["verilator", "--binary", "--timing", "-O2", "-j", "2", "--top-module", "tb_eth",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Werror-INITIALDLY",
               "--Mdir", str(folder), "-o", "tb_eth"]
    command += ["--coverage-line"] if coverage else []
    log = build / "verilator.log"
    if run(command + sources(rtl), log) != 0:
        print(log.read_text()[-4000:])
        return None
    return folder / "tb_eth"


def line_coverage(build, files):
    """Merge the runs' line coverage and return (lines, lines hit) per RTL file."""
    info = build / "coverage.info"
    if run(["verilator_coverage", "--write-info", str(info)] + [str(f) for f in files],
           build / "coverage.log") != 0:
        return None
    totals = {}
    source = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            source = Path(line[3:]).name
        elif line.startswith("DA:") and source in RTL_FILES:
            count = int(line[3:].split(",")[1])
            lines, hit = totals.get(source, (0, 0))
            totals[source] = (lines + 1, hit + (count > 0))
    return totals


def build_icarus(rtl, build):
    (build / "icarus").mkdir(parents=True, exist_ok=True)
    image = build / "icarus" / "tb_eth.vvp"
    command = ["iverilog", "-g2012", "-s", "tb_eth", "-o", str(image)] + sources(rtl)
    log = build / "iverilog.log"
    if run(command, log) != 0:
        print(log.read_text()[-4000:])
        return None
    return image


def describe_difference(got, expected):
    if len(got) != len(expected):
        return "length %d, expected %d" % (len(got), len(expected))
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return "byte %d is %02x, expected %02x" % (index, a, b)
    return "equal"


def read_lines(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def check_case(case, folder, log):
    problems = []
    tx_lines = read_lines(folder / "tx.txt")
    if not tx_lines or not tx_lines[-1].startswith("end "):
        return ["testbench did not finish, see %s" % log]
    _, sent, errors = tx_lines[-1].split()
    if int(errors):
        problems.extend(line for line in read_lines(log) if line.startswith("ERROR"))
        problems.append("testbench reported %s errors" % errors)

    frames = []
    for line in tx_lines[:-1]:
        fields = line.split()
        if fields[0] != "frame" or len(fields) != 5:
            return problems + ["unparsed line in tx.txt: %s" % line[:60]]
        frames.append((int(fields[1]), int(fields[2]), bytes.fromhex(fields[4])))

    if len(frames) != len(case.expected):
        problems.append("%d frames sent, %d expected" % (len(frames), len(case.expected)))

    for number, ((cycle, gap, data), (kind, expected)) in enumerate(zip(frames, case.expected)):
        where = "frame %d at cycle %d" % (number, cycle)
        if number and gap < MIN_GAP:
            problems.append("%s: gap of %d cycles" % (where, gap))
        if kind == "truncated":
            full = packets.wire(expected)
            if not (len(data) < len(full) and full.startswith(data)):
                problems.append("%s: not a cut copy of the expected frame (%s)" % (
                    where, describe_difference(data, full[:len(data)])))
            continue
        try:
            frame = packets.parse_wire(data)
            packets.parse_frame(frame)
        except packets.ParseError as error:
            problems.append("%s: %s" % (where, error))
            continue
        if frame != expected:
            problems.append("%s: %s" % (where, describe_difference(frame, expected)))

    bus = read_lines(folder / "bus.txt")
    if bus != case.oracle.bus:
        for index in range(max(len(bus), len(case.oracle.bus))):
            got = bus[index] if index < len(bus) else "nothing"
            want = case.oracle.bus[index] if index < len(case.oracle.bus) else "nothing"
            if got != want:
                problems.append("bus access %d: '%s', expected '%s'" % (index, got, want))
                break
        problems.append("%d bus accesses, %d expected" % (len(bus), len(case.oracle.bus)))

    mdio = read_lines(folder / "mdio.txt")
    if not case.oracle.exact_mdio:
        problems += check_startup([line for line in mdio if line in cases.STARTUP_LINES], case.oracle.resets)
        mdio = [line for line in mdio if line not in cases.STARTUP_LINES]
    if mdio != case.oracle.mdio:
        problems.append("MDIO frames %s, expected %s" % (mdio, case.oracle.mdio))
    return problems


def check_startup(lines, resets):
    """The start-up writes in order, begun again after a reset and complete at the end."""
    first = cases.STARTUP_LINES[0]
    runs = []
    for line in lines:
        if line == first or not runs:
            runs.append([])
        runs[-1].append(line)
    problems = []
    for run in runs:
        if tuple(run) != cases.STARTUP_LINES[:len(run)]:
            problems.append("PHY start-up writes out of order: %s" % run)
    if not runs or tuple(runs[-1]) != cases.STARTUP_LINES:
        problems.append("the PHY start-up writes did not end complete: %s" % lines)
    if len(runs) > resets + 1:
        problems.append("%d runs of the PHY start-up writes after %d domain resets" % (len(runs), resets))
    return problems


def main():
    parser = argparse.ArgumentParser(description="build and run the Ethernet unit testbench")
    parser.add_argument("--case", action="append", help="run only this case (repeatable)")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl" / "ethernet"),
                        help="RTL folder, to test a changed copy")
    parser.add_argument("--build", default=str(REPOSITORY / "build" / "ethernet" / "tb"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="icarus runs four-state and also checks for unknown outputs")
    parser.add_argument("--coverage", action="store_true",
                        help="measure line coverage of the RTL in Verilator, fail below %d %%%%"
                        % COVERAGE_TARGET)
    parser.add_argument("--list", action="store_true", help="list the cases and stop")
    args = parser.parse_args()

    scenarios = cases.all_cases()
    if args.list:
        for case in scenarios:
            print("%-48s %s" % (case.name, case.title))
        return 0
    if args.case:
        unknown = set(args.case) - {case.name for case in scenarios}
        if unknown:
            print("unknown case: %s" % ", ".join(sorted(unknown)))
            return 1
        scenarios = [case for case in scenarios if case.name in args.case]

    if args.coverage and args.simulator != "verilator":
        parser.error("coverage is measured in Verilator only")
    tools = ["verilator"] + (["iverilog", "vvp"] if args.simulator == "icarus" else [])
    tools += ["verilator_coverage"] if args.coverage else []
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        print("FAIL: %s not found" % ", ".join(missing))
        print("0 passed, 1 failed")
        return 1
    rtl = Path(args.rtl).resolve()
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    print("lint %s" % rtl, flush=True)
    if not lint(rtl, build):
        print("FAIL: lint")
        print("0 passed, 1 failed")
        return 1

    print("build testbench for %s in %s" % (args.simulator, build), flush=True)
    start = time.monotonic()
    if args.simulator == "icarus":
        image = build_icarus(rtl, build)
        binary = image and ["vvp", "-n", str(image)]
    else:
        model = build_model(rtl, build, args.coverage)
        binary = model and [str(model)]
    if binary is None:
        print("FAIL: testbench does not build")
        print("0 passed, 1 failed")
        return 1
    print("built in %.0f s" % (time.monotonic() - start), flush=True)

    passed = failed = 0
    coverage_files = []
    for case in scenarios:
        folder = build / "cases" / args.simulator / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name in ("tx.txt", "bus.txt", "mdio.txt"):
            (folder / name).unlink(missing_ok=True)
        (folder / "stimulus.txt").write_text(
            "# generated by tb/ethernet/run_tb.py from tb/ethernet/cases.py\n"
            + "\n".join(case.lines) + "\n")

        print("RUN  %s: %s" % (case.name, case.title), flush=True)
        log = folder / "run.log"
        command = binary + ["+stimulus=" + str(folder / "stimulus.txt"),
                   "+tx=" + str(folder / "tx.txt"), "+bus=" + str(folder / "bus.txt"),
                   "+mdio=" + str(folder / "mdio.txt")]
        if args.coverage:
            coverage_files.append(folder / "coverage.dat")
            command.append("+verilator+coverage+file+" + str(folder / "coverage.dat"))
        start = time.monotonic()
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = None
        if code is None:
            problems = ["simulation ran past %d s" % RUN_TIMEOUT]
        elif code != 0:
            problems = ["simulation exited with %d, see %s" % (code, log)]
        else:
            problems = check_case(case, folder, log)

        if problems:
            failed += 1
            print("FAIL %s" % case.name)
            for problem in problems[:8]:
                print("     %s" % problem)
        else:
            passed += 1
            print("PASS %s (%d frames, %d bus accesses, %.1f s)" % (
                case.name, len(case.expected), len(case.oracle.bus), time.monotonic() - start),
                flush=True)

    if args.coverage:
        totals = line_coverage(build, [f for f in coverage_files if f.is_file()])
        if not totals or len(coverage_files) != len(scenarios):
            print("FAIL coverage: a run left no coverage data")
            failed += 1
        else:
            lines = sum(total[0] for total in totals.values())
            hit = sum(total[1] for total in totals.values())
            for name, (file_lines, file_hit) in sorted(totals.items()):
                print("     %-20s %4d of %4d lines" % (name, file_hit, file_lines))
            share = 100.0 * hit / lines
            if share < COVERAGE_TARGET:
                print("FAIL coverage: %.1f %% of the lines, below %d %%" % (share, COVERAGE_TARGET))
                failed += 1
            else:
                print("PASS coverage: %.1f %% of %d lines" % (share, lines))
                passed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
