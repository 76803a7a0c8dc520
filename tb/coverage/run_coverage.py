#!/usr/bin/env python3
# Line coverage of the RTL under the top-level testbench

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.environ.get("COVERAGE_BUILD", os.path.join(ROOT, "build", "coverage"))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
sys.dont_write_bytecode = True

# Keep every product of the top-level runner in the coverage build folder
os.environ["TB_TOP_BUILD"] = os.path.join(BUILD, "runner")
import run_tb as runner  # noqa: E402

RELEASE_TARGET = 90.0

# Every one of these units must reach the target on its own
RELEASE_UNITS = ("builder", "capture", "control", "engine", "ethernet", "fallback", "flash", "lane", "spy", "top")
MAX_JOBS = 4
DIRECTED_TOP = os.path.join(ROOT, "tb", "coverage", "tb_coverage.sv")
SCRIPT_RESULT = re.compile(r"^REGISTER_SCRIPT accesses=(\d+) errors=(\d+) finished=(\d)$", re.M)

# Gaps of this many lines without a coverage point still join two uncovered
# lines into one block, so a comment or an end keyword does not split it.
BLOCK_GAP = 3

POINT = re.compile(r"^C '(.*)' (\d+)\s*$")


def progress(text):
    print(text, flush=True)


def check_runner():
    if os.path.realpath(runner.BUILD) != os.path.realpath(os.environ["TB_TOP_BUILD"]):
        raise RuntimeError("tb/top/run_tb.py does not take its build folder from TB_TOP_BUILD")
    os.makedirs(runner.BUILD, exist_ok=True)


def build(jobs, image_folder, top="tb_top"):
    folder = os.path.join(BUILD, "verilator" if top == "tb_top" else "verilator_" + top)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(BUILD, top + "_files.f")
    extra = [DIRECTED_TOP] if top == "tb_coverage" else []
    bench = "tb_fallback" if top == "tb_fallback" else "tb_top"
    runner.write_file_list(file_list, runner.rtl_files() + runner.testbench_files(bench) + extra)
    command = ["verilator", "--binary", "--timing", "--coverage-line", "-j", str(jobs), "--timescale", "1ps/1ps",
               "--top-module", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Mdir", folder, "-o", top, "-f", file_list] + runner.top_flags(bench, image_folder)
    progress("build: verilator --coverage-line of %s, log in %s" % (top, folder))
    started = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(folder, top)
    if status != 0 or not os.path.isfile(binary):
        raise RuntimeError("verilator build failed, see %s" % os.path.join(folder, "build.log"))
    progress("build: done in %.0f s" % (time.time() - started))
    return [binary]


def variant(run, name, plusargs):
    if hasattr(run, "variant"):
        return run.variant(name, plusargs)
    return runner.Run(name, run.folder, run.plusargs + plusargs, run.control)


# The same runs as tb/top/run_tb.py --ci without its self-test, or as the
# full run
def plan(selection, setup, phases):
    if selection == "ci":
        runs, not_run = runner.plan_runs(runner.case_folders(runner.CI_CASES), phases[:1], setup)
        directed, directed_not_run = runner.directed_runs(setup)
        runs += [run for run in directed if run.name in runner.CI_DIRECTED]
        runs += [variant(run, run.name + "@drift", runner.DRIFT_PLUSARGS) for run in directed if run.name == "long_run"]
        not_run += [item for item in directed_not_run if item[0] in runner.CI_DIRECTED]
        return runs, not_run

    runs, not_run = runner.plan_runs(runner.case_folders([]), phases, setup)
    directed, directed_not_run = runner.directed_runs(setup)
    for run in directed:
        if run.name.endswith("_short"):
            continue
        runs.append(run)
        if run.name in runner.SINGLE_PHASE_RUNS:
            continue
        for phase in phases:
            runs.append(variant(run, "%s@phase%d" % (run.name, phase), [runner.PHASE_PLUSARG % phase]))
        if run.name in runner.DRIFT_RUNS:
            runs.append(variant(run, run.name + "@drift", runner.DRIFT_PLUSARGS))
    return runs, not_run + directed_not_run


# The register sweep runs beside the long case, through the bus hook of the
# top-level testbench, and passes only when every access was answered as
# the register map says.
def register_sweep(simulator, setup, data_folder, timeout):
    run = runner.Run("register_sweep", runner.LONG_CASE, ["+register_script"])
    run.plusargs.append("+verilator+coverage+file+" + os.path.join(data_folder, "register_sweep.dat"))
    verdict, reason, fields, seconds = runner.execute(simulator, run, os.path.join(data_folder, "logs"), [], timeout)
    with open(os.path.join(data_folder, "logs", run.name + ".log"), errors="replace") as handle:
        found = SCRIPT_RESULT.findall(handle.read())
    if verdict == "PASS" and (len(found) != 1 or found[0][1] != "0" or found[0][2] != "1"):
        verdict = "FAIL"
        reason = "register sweep %s" % ("gave no result" if len(found) != 1 else
                                        "had %s errors, finished %s" % (found[0][1], found[0][2]))
    progress(runner.describe(run, verdict, reason, fields, seconds)
             + ("  %s accesses" % found[0][0] if found else ""))
    return 0 if verdict == "PASS" else 1


def simulate(selection, jobs, phases, timeout, data_folder, with_directed):
    check_runner()
    setup = runner.Setup()
    runner.prepare_images(setup)
    simulator = build(jobs, setup.image_folder)
    setup.hooks = runner.design_hooks(simulator + ["+verilator+coverage+file+" + os.path.join(BUILD, "hooks.dat")])
    progress("hooks: %s" % " ".join(sorted(setup.hooks)))
    runs, not_run = plan(selection, setup, phases)

    # one data file per run
    os.makedirs(data_folder, exist_ok=True)
    for path in glob.glob(os.path.join(data_folder, "*.dat")):
        os.remove(path)
    for run in runs:
        name = re.sub(r"[^A-Za-z0-9_.+-]", "_", run.name)
        run.plusargs.append("+verilator+coverage+file+" + os.path.join(data_folder, name + ".dat"))
    progress("runs: %d planned, %d not run, %d at a time" % (len(runs), len(not_run), jobs))
    passed, failed = runner.run_set(simulator, runs, not_run, os.path.join(data_folder, "logs"), [], timeout, jobs)
    progress("runs: %d passed, %d failed" % (passed, failed))
    planned = len(runs)

    # the fallback image on its own testbench, the same runs in both sets
    fallback = build(jobs, setup.image_folder, "tb_fallback")
    fallback_runs = runner.fallback_runs()
    for run in fallback_runs:
        run.plusargs.append("+verilator+coverage+file+" + os.path.join(data_folder, run.name + ".dat"))
    more_passed, more_failed = runner.run_set(fallback, fallback_runs, [], os.path.join(data_folder, "logs"), [],
                                              timeout, jobs)
    progress("fallback runs: %d passed, %d failed" % (more_passed, more_failed))
    failed += more_failed
    planned += len(fallback_runs)
    if with_directed:
        sweep = build(jobs, setup.image_folder, "tb_coverage")
        failed += register_sweep(sweep, setup, data_folder, timeout)
        planned += 1
    written = len(glob.glob(os.path.join(data_folder, "*.dat")))
    if written != planned:
        progress("runs: %d of %d runs wrote no coverage data" % (planned - written, planned))
        failed += 1
    return failed


# Merge and annotate

def merge(data_files, folder):
    merged = os.path.join(folder, "merged.dat")
    if not data_files:
        raise RuntimeError("no coverage data files")
    progress("merge: %d data files into %s" % (len(data_files), merged))
    completed = subprocess.run(["verilator_coverage", "--write", merged] + data_files, cwd=ROOT,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if completed.returncode != 0 or not os.path.isfile(merged):
        raise RuntimeError("verilator_coverage --write failed:\n" + completed.stdout.decode(errors="replace")[-2000:])

    # annotated copies of the sources for reading by eye
    annotated = os.path.join(folder, "annotated")
    completed = subprocess.run(["verilator_coverage", "--annotate", annotated, "--annotate-min", "1", merged],
                               cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    text = completed.stdout.decode(errors="replace")
    total = re.search(r"Total coverage \((\d+)/(\d+)\)", text)
    if completed.returncode != 0 or not total:
        raise RuntimeError("verilator_coverage --annotate failed:\n" + text[-2000:])
    progress("annotate: %s of %s points hit over the whole testbench, sources in %s"
             % (total.group(1), total.group(2), annotated))
    return merged


def expand_lines(text):
    lines = set()
    for item in text.split(","):
        first, _, last = item.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


# Every line that a line or branch point names is coverable, and it is
# covered when any point naming it was hit.
def read_points(path):
    lines = {}
    points = 0
    with open(path, errors="replace") as handle:
        header = handle.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise RuntimeError("%s is not a coverage data file" % path)
        for number, text in enumerate(handle, 2):
            if not text.strip() or text.startswith("#"):
                continue
            found = POINT.match(text)
            if not found:
                raise RuntimeError("%s line %d does not parse" % (path, number))
            fields = {}
            for item in found.group(1).split("\x01")[1:]:
                key, _, value = item.partition("\x02")
                fields[key] = value
            if fields.get("t") not in ("line", "branch"):
                continue
            source = fields.get("f", "")
            if not source.startswith("rtl/"):
                continue
            try:
                named = expand_lines(fields["S"]) if fields.get("S") else {int(fields["l"])}
            except (KeyError, ValueError):
                raise RuntimeError("%s line %d has no usable line number" % (path, number))
            module = re.sub(r"__.*$", "", fields.get("page", "/").split("/", 1)[1])
            count = int(found.group(2))
            points += 1
            for line in named:
                key = (source, line)
                hit, owner = lines.get(key, (0, module))
                lines[key] = (max(hit, count), owner)
    if not points:
        raise RuntimeError("%s holds no line points of rtl/" % path)
    return lines


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def uncovered_blocks(lines):
    blocks = []
    by_file = {}
    for (source, line), (count, module) in lines.items():
        by_file.setdefault(source, {})[line] = (count, module)
    for source in sorted(by_file):
        entries = by_file[source]
        current = None
        for line in sorted(entries):
            count, module = entries[line]
            if count:
                if current:
                    blocks.append(current)
                current = None
                continue
            if current and line - current[2] <= BLOCK_GAP + 1:
                current[2] = line
                current[3] += 1
            else:
                if current:
                    blocks.append(current)
                current = [source, line, line, 1, module]
        if current:
            blocks.append(current)
    return blocks


def source_text(source, line):
    try:
        with open(os.path.join(ROOT, source), errors="replace") as handle:
            return handle.read().splitlines()[line - 1].strip()
    except (OSError, IndexError):
        return ""


def report(lines, threshold, report_path):
    output = []

    def say(text=""):
        output.append(text)
        progress(text)

    units, modules = {}, {}
    for (source, line), (count, module) in lines.items():
        unit = source.split("/")[1] if source.count("/") > 1 else "rtl"
        for table, key in ((units, unit), (modules, (unit, module))):
            hit, total = table.get(key, (0, 0))
            table[key] = (hit + (1 if count else 0), total + 1)

    # A unit passes only with hit / total at or above the target, unrounded
    low = []
    say("%-32s %7s %7s %8s" % ("unit", "lines", "hit", "percent"))
    for unit in sorted(units):
        hit, total = units[unit]
        verdict = ""
        if unit in RELEASE_UNITS:
            verdict = "  pass" if 100 * hit >= threshold * total else "  FAIL"
            if verdict == "  FAIL":
                low.append(unit)
        say("%-32s %7d %7d %7.1f %%%s" % ("rtl/" + unit, total, hit, percent(hit, total), verdict))
    missing = [unit for unit in RELEASE_UNITS if unit not in units]
    for unit in missing:
        say("%-32s %7s %7s %8s   FAIL (no coverage points)" % ("rtl/" + unit, "-", "-", "-"))
    say()
    say("%-32s %7s %7s %8s" % ("module", "lines", "hit", "percent"))
    for unit, module in sorted(modules):
        hit, total = modules[(unit, module)]
        say("%-32s %7d %7d %7.1f %%" % (module, total, hit, percent(hit, total)))
    say()

    blocks = uncovered_blocks(lines)
    say("uncovered blocks: %d" % len(blocks))
    for source, first, last, count, module in blocks:
        span = "%d" % first if first == last else "%d-%d" % (first, last)
        say("  %s:%s (%d lines, %s) %s" % (source, span, count, module, source_text(source, first)[:60]))
    say()

    # Files of rtl/ that no run elaborated have no points and no lines in the figure
    measured = {source for source, _ in lines}
    sources = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv"))
                     + glob.glob(os.path.join(ROOT, "rtl", "*", "*.sv")))
    unmeasured = [path for path in sources if path not in measured]
    if unmeasured:
        say("files without coverage points (not in the figure): %s" % " ".join(unmeasured))
        say()

    hit = sum(1 for count, _ in lines.values() if count)
    total = len(lines)
    figure = percent(hit, total)
    if low or missing:
        say("units below %.0f %%: %s" % (threshold, " ".join("rtl/" + unit for unit in low + missing)))
    verdict = "PASS" if 100 * hit >= threshold * total and not low and not missing else "FAIL"
    say("COVERAGE total %d of %d lines, %.1f %% against %.0f %% in total and in every unit: %s"
        % (hit, total, figure, threshold, verdict))
    with open(report_path, "w") as handle:
        handle.write("\n".join(output) + "\n")
    return verdict == "PASS"


# Every line that the fallback image elaborates, measured on its own runs
# alone, must reach the target as well, because the runs of tb_top reach
# the same modules with other inputs.
def fallback_image_figure(data_files, folder, threshold):
    own = [path for path in data_files if os.path.basename(path).startswith("fallback_")]
    if not own:
        progress("fallback image: no data files of its own runs: FAIL")
        return False
    image_folder = os.path.join(folder, "fallback_image")
    os.makedirs(image_folder, exist_ok=True)
    lines = read_points(merge(own, image_folder))
    units = {}
    for (source, _), (count, _) in lines.items():
        hit, total = units.get(source.split("/")[1], (0, 0))
        units[source.split("/")[1]] = (hit + (1 if count else 0), total + 1)
    for unit in sorted(units):
        hit, total = units[unit]
        progress("fallback image %-17s %7d %7d %7.1f %%" % ("rtl/" + unit, total, hit, percent(hit, total)))
    hit = sum(1 for count, _ in lines.values() if count)
    verdict = "PASS" if 100 * hit >= threshold * len(lines) else "FAIL"
    progress("fallback image total %d of %d lines, %.1f %% against %.0f %%: %s, sources in %s" % (
        hit, len(lines), percent(hit, len(lines)), threshold, verdict, os.path.join(image_folder, "annotated")))
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Measure the line coverage of rtl/ under the top-level testbench.")
    parser.add_argument("--set", choices=("ci", "full"), default="ci", help="runs of tb-top --ci or of tb-top-full")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at a time, at most %d" % MAX_JOBS)
    parser.add_argument("--phases", default=",".join(str(phase) for phase in runner.PHASE_OFFSETS_PS),
                        help="processing clock phase offsets of the repeated runs, or none")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per run")
    parser.add_argument("--threshold", type=float, default=RELEASE_TARGET, help="percent of lines to pass")
    parser.add_argument("--directed", action="store_true", help="add the directed runs of tb/coverage")
    parser.add_argument("--data", nargs="+", help="report on these coverage data files instead of running")
    arguments = parser.parse_args()

    jobs = max(1, min(arguments.jobs, MAX_JOBS))
    phases = [] if arguments.phases in ("", "none") else [int(value) for value in arguments.phases.split(",")]
    folder = os.path.join(BUILD, "data" if arguments.data else arguments.set + ("_directed" if arguments.directed else ""))
    os.makedirs(folder, exist_ok=True)
    failed_runs = 0
    try:
        if arguments.data:
            data_files = [os.path.abspath(path) for path in arguments.data]
        else:
            failed_runs = simulate(arguments.set, jobs, phases, arguments.timeout, folder, arguments.directed)
            data_files = sorted(glob.glob(os.path.join(folder, "*.dat")))
        merged = merge(data_files, folder)
        lines = read_points(merged)
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        progress("coverage: %s" % error)
        progress("COVERAGE not measured: FAIL")
        return 1

    passed = report(lines, arguments.threshold, os.path.join(folder, "coverage.txt"))
    try:
        passed = fallback_image_figure(data_files, folder, arguments.threshold) and passed
    except (RuntimeError, OSError, subprocess.SubprocessError) as error:
        progress("fallback image: %s: FAIL" % error)
        passed = False
    if failed_runs:
        progress("coverage: %d runs failed or wrote no data, so the figure is not a release figure" % failed_runs)
    progress("report in %s" % os.path.join(folder, "coverage.txt"))
    return 0 if passed and not failed_runs else 1


if __name__ == "__main__":
    sys.exit(main())
