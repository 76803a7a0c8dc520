#!/usr/bin/env python3
# Event builder out-of-context results

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

TARGETS = {"clk_proc": 133.0, "clk_eth": 125.0}
CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21", "TRELLIS_FF", "DP16KD", "MULT18X18D")
UNITS = (("copies[", "window copies"), ("finder.", "seed finder"), ("writer.", "tower writer"),
         ("calibration.", "calibration"), ("ranker.", "ranking"))
HOLD_LINE = re.compile(r"^Info: (\d+) Hold/min time violations")
SPAN_LIMIT = 30


class SummaryError(Exception):
    pass


def synthesis_counts(path):
    counts = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
                if match and match.group(2) in CELLS:
                    counts[match.group(2)] = int(match.group(1))
    except OSError as error:
        raise SummaryError("%s: %s" % (path, error.strerror))
    for cell in ("LUT4", "TRELLIS_FF"):
        if cell not in counts:
            raise SummaryError("%s has no count for %s" % (path, cell))
    return counts


def unit_counts(path):
    # Cells of the flattened netlist by the instance at the head of their
    # name. Synthesis names a few cells after a net of a neighbouring unit, so
    # the split is close, not exact.
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        module = modules["event_builder"]
    except (OSError, ValueError, KeyError) as error:
        raise SummaryError("%s: %s" % (path, error))
    counts = {}
    for name, cell in module["cells"].items():
        unit = next((label for prefix, label in UNITS if name.startswith(prefix)), "event_builder")
        kinds = counts.setdefault(unit, {})

        # Count a kept module, such as a window copy, by its own cells
        inner = modules.get(cell["type"])
        if inner and not inner.get("attributes", {}).get("blackbox"):
            for inner_cell in inner["cells"].values():
                kinds[inner_cell["type"]] = kinds.get(inner_cell["type"], 0) + 1
        else:
            kinds[cell["type"]] = kinds.get(cell["type"], 0) + 1
    return counts


def short(name):
    # Keep the register or net name that nextpnr builds every cell name from
    return re.split(r"_TRELLIS_|_LUT4|_CCU2C|_PFUMX|_L6MUX|_DP16KD|_MULT18|\$", name)[0]


def path_figures(report, clock):
    for path in report.get("critical_paths", []):
        if path.get("from") == "posedge " + clock and path.get("to") == "posedge " + clock:
            steps = path["path"]
            logic = sum(step["delay"] for step in steps if step["type"] != "routing")
            routing = sum(step["delay"] for step in steps if step["type"] == "routing")
            span = 0
            for step in steps:
                if step["type"] == "routing":
                    start, end = step["from"]["loc"], step["to"]["loc"]
                    span = max(span, abs(start[0] - end[0]) + abs(start[1] - end[1]))
            return {"logic": logic, "routing": routing, "span": span,
                    "start": short(steps[0]["from"]["cell"]), "end": short(steps[-1]["to"]["cell"])}
    raise SummaryError("no critical path for %s" % clock)


def late_units(report, clock):
    # Cells reached later than one period, by the unit at the head of their
    # name, from the detailed net timings
    period = 1000.0 / TARGETS[clock]
    late = {}
    for net in report.get("detailed_net_timings", []):
        for endpoint in net.get("endpoints", []):
            if endpoint.get("event") != "posedge " + clock or endpoint["delay"][1] <= period:
                continue
            unit = endpoint["cell"].split(".")[0]
            late.setdefault(unit, set()).add(endpoint["cell"])
    return sorted(((len(cells), unit) for unit, cells in late.items()), reverse=True)


def hold_violations(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SummaryError("%s: %s" % (path, error.strerror))

    # nextpnr prints the count only when it is not zero, after the final
    # timing report, so the report itself must be there to call it zero
    routed = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    if not routed:
        raise SummaryError("%s: routing did not complete" % path)
    after = lines[routed[-1]:]
    if not any(line.startswith("Info: Critical path report for clock 'clk_proc'") for line in after):
        raise SummaryError("%s: no final timing report" % path)
    counts = [int(match.group(1)) for match in map(HOLD_LINE.match, after) if match]
    return sum(counts)


def seed_row(build, seed):
    report_path = os.path.join(build, "report_%s.json" % seed)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise SummaryError("%s: %s" % (report_path, error.strerror))
    except ValueError as error:
        raise SummaryError("%s: %s" % (report_path, error))
    fmax = report.get("fmax", {})
    row = {"seed": seed, "fmax": {}, "problems": []}
    for clock, target in TARGETS.items():
        if clock not in fmax:
            raise SummaryError("%s has no figure for %s" % (report_path, clock))
        row["fmax"][clock] = fmax[clock]["achieved"]
        if fmax[clock]["achieved"] < target:
            row["problems"].append("%.2f MHz on %s is below %.0f MHz" % (fmax[clock]["achieved"], clock, target))
    row["path"] = path_figures(report, "clk_proc")
    row["late"] = late_units(report, "clk_proc")
    if row["path"]["span"] > SPAN_LIMIT:
        row["problems"].append("a net of the clk_proc critical path spans %d tiles" % row["path"]["span"])
    row["hold"] = hold_violations(os.path.join(build, "pnr_%s.log" % seed))
    if row["hold"]:
        row["problems"].append("%d hold violations" % row["hold"])
    try:
        used = report["utilization"]
        row["comb"] = used["TRELLIS_COMB"]["used"]
        row["ff"] = used["TRELLIS_FF"]["used"]
    except KeyError as error:
        raise SummaryError("%s has no utilization figure %s" % (report_path, error))
    return row


def summarize(build, seeds, units=True):
    lines, problems = [], []
    counts = synthesis_counts(os.path.join(build, "synth_stat.txt"))
    lines.append("event_builder: " + ", ".join("%s %d" % (cell, counts[cell]) for cell in CELLS if cell in counts))
    if units:
        parts = unit_counts(os.path.join(build, "event_builder.json"))
        for _, label in UNITS + (("", "event_builder"),):
            part = parts.get(label, {})
            lines.append("  %-14s " % label + ", ".join("%s %d" % (cell, part[cell]) for cell in CELLS
                                                        if part.get(cell)))

    lines.append("%-5s %9s %9s %5s %6s %6s %8s %8s %5s  %s" % (
        "seed", "clk_proc", "clk_eth", "hold", "COMB", "FF", "logic", "routing", "span", "clk_proc critical path"))
    for seed in seeds:
        try:
            row = seed_row(build, seed)
        except SummaryError as error:
            problems.append("seed %s: %s" % (seed, error))
            lines.append("%-5s %9s" % (seed, "missing"))
            continue
        path = row["path"]
        lines.append("%-5s %9.2f %9.2f %5d %6d %6d %5.2f ns %5.2f ns %5d  %s -> %s" % (
            seed, row["fmax"]["clk_proc"], row["fmax"]["clk_eth"], row["hold"], row["comb"], row["ff"],
            path["logic"], path["routing"], path["span"], path["start"], path["end"]))
        if row["late"]:
            lines.append("      late cells: " + ", ".join("%s %d" % (unit, count) for count, unit in row["late"][:6]))
        problems += ["seed %s: %s" % (seed, problem) for problem in row["problems"]]

    lines += problems
    lines.append("%d problems over %d seeds (targets %s, hold, critical nets within %d tiles)" % (
        len(problems), len(seeds), ", ".join("%s %.0f MHz" % item for item in TARGETS.items()), SPAN_LIMIT))
    return lines, problems


# Self-test: every bad input must fail
GOOD_REPORT = {
    "fmax": {"clk_proc": {"achieved": 140.0, "constraint": 133}, "clk_eth": {"achieved": 200.0, "constraint": 125}},
    "utilization": {"TRELLIS_COMB": {"used": 100, "available": 83640},
                    "TRELLIS_FF": {"used": 50, "available": 83640}},
    "critical_paths": [{"from": "posedge clk_proc", "to": "posedge clk_proc", "path": [
        {"type": "clk-to-q", "delay": 0.5, "from": {"cell": "a_TRELLIS_FF_Q", "loc": [10, 10]},
         "to": {"cell": "a_TRELLIS_FF_Q", "loc": [10, 10]}},
        {"type": "routing", "delay": 1.0, "from": {"cell": "a_TRELLIS_FF_Q", "loc": [10, 10]},
         "to": {"cell": "b_TRELLIS_FF_Q", "loc": [14, 12]}},
        {"type": "setup", "delay": 0.0, "from": {"cell": "b_TRELLIS_FF_Q", "loc": [14, 12]},
         "to": {"cell": "b_TRELLIS_FF_Q", "loc": [14, 12]}}]}]}
GOOD_LOG = ["Info: Routing complete.", "Info: Critical path report for clock 'clk_proc' (posedge -> posedge):",
            "Info: Program finished normally."]
GOOD_STAT = "   100 LUT4\n    50 TRELLIS_FF\n"

HOLD_PROBE = """module hold_probe(input logic enable, input logic d, output logic q);
  logic clk, first, late_clk;
  OSCG #(.DIV(4)) oscillator (.OSC(clk));
  assign late_clk = clk & enable;
  always_ff @(posedge late_clk) first <= d;
  always_ff @(posedge clk) q <= first;
endmodule
"""


def write_case(folder, report, log, stat=GOOD_STAT):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "synth_stat.txt"), "w") as handle:
        handle.write(stat)
    if report is not None:
        with open(os.path.join(folder, "report_1.json"), "w") as handle:
            json.dump(report, handle)
    with open(os.path.join(folder, "pnr_1.log"), "w") as handle:
        handle.write("\n".join(log) + "\n")


def hold_probe_log(folder):
    # A real nextpnr run whose capture clock comes through a LUT, so the
    # launch clock is later and the path breaks hold
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "hold_probe.sv")
    netlist = os.path.join(folder, "hold_probe.json")
    with open(source, "w") as handle:
        handle.write(HOLD_PROBE)
    cells = os.path.join(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                        check=True).stdout.strip(), "lattice", "cells_bb_ecp5.v")
    subprocess.run(["yosys", "-q", "-p", "read_slang -v %s %s --top hold_probe; synth_ecp5 -top hold_probe "
                    "-json %s" % (cells, source, netlist)], check=True)
    log = os.path.join(folder, "pnr_1.log")
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--out-of-context",
                    "--freq", "133", "--threads", "1", "--json", netlist, "-l", log],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    with open(log) as handle:
        lines = handle.read().splitlines()
    # The probe has no clk_proc, so add the report line that the builder's
    # logs carry after routing and keep the probe's own hold lines
    if "Info: Routing complete." not in lines:
        raise OSError("the hold probe was not routed")
    end = lines.index("Info: Routing complete.") + 1
    return lines[:end] + GOOD_LOG[1:2] + lines[end:]


def self_test():
    folder = tempfile.mkdtemp(prefix="builder_ooc_selftest_")
    print("self-test in %s" % folder)
    slow = json.loads(json.dumps(GOOD_REPORT))
    slow["fmax"]["clk_proc"]["achieved"] = 120.0
    no_eth = json.loads(json.dumps(GOOD_REPORT))
    del no_eth["fmax"]["clk_eth"]
    long_net = json.loads(json.dumps(GOOD_REPORT))
    long_net["critical_paths"][0]["path"][1]["to"]["loc"] = [60, 50]
    cases = [
        ("good", GOOD_REPORT, GOOD_LOG, GOOD_STAT, True),
        ("clk_proc below target", slow, GOOD_LOG, GOOD_STAT, False),
        ("clk_eth missing", no_eth, GOOD_LOG, GOOD_STAT, False),
        ("long net on the critical path", long_net, GOOD_LOG, GOOD_STAT, False),
        ("report missing", None, GOOD_LOG, GOOD_STAT, False),
        ("routing not complete", GOOD_REPORT, ["Info: Routing.."], GOOD_STAT, False),
        ("hold line in the log", GOOD_REPORT, GOOD_LOG[:2] + ["Info: 3 Hold/min time violations (showing 10 worst "
                                                              "paths):"], GOOD_STAT, False),
        ("no LUT4 count", GOOD_REPORT, GOOD_LOG, "    50 TRELLIS_FF\n", False),
    ]
    try:
        cases.append(("nextpnr hold probe", GOOD_REPORT, hold_probe_log(os.path.join(folder, "probe")), GOOD_STAT,
                      False))
    except (OSError, subprocess.CalledProcessError) as error:
        print("self-test: the hold probe did not run (%s)" % error)
        return 1

    wrong = 0
    for index, (name, report, log, stat, should_pass) in enumerate(cases):
        case = os.path.join(folder, "case%d" % index)
        write_case(case, report, log, stat)
        try:
            _, problems = summarize(case, ["1"], units=False)
            verdict = not problems
            detail = "; ".join(problems) or "clean"
        except SummaryError as error:
            verdict, detail = False, str(error)
        right = verdict == should_pass
        wrong += not right
        print("self-test %-32s %-6s %s (%s)" % (name, "passes" if verdict else "fails",
                                               "as it should" if right else "WRONG", detail))
    shutil.rmtree(folder, ignore_errors=True)
    print("self-test: %d of %d cases wrong" % (wrong, len(cases)))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="summarize the event builder out-of-context runs")
    parser.add_argument("--build", help="folder of flow/builder_ooc/run.sh")
    parser.add_argument("--self-test", action="store_true", help="check that bad inputs fail")
    parser.add_argument("seeds", nargs="*")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.build or not arguments.seeds:
        parser.error("give --build and one or more seeds")

    try:
        lines, problems = summarize(arguments.build, arguments.seeds)
    except SummaryError as error:
        print("builder_ooc: %s" % error)
        return 1
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(arguments.build, "summary.txt"), "w") as handle:
        handle.write(text + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
