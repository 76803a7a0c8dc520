#!/usr/bin/env python3
# Settings crossing test runner

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.environ.get("BUILDER_TB_BUILD", os.path.join(ROOT, "build", "builder", "tb"))
SCHEDULE_PACKAGE = os.path.join(ROOT, "rtl", "engine_schedule_pkg.sv")
VENDOR_MODELS = [os.path.join(ROOT, "tb", "builder", "vendor_models.vlt"), os.path.join(ROOT, "sim", "ecp5", "MULT18X18D.v")]
RTL_ORDER = ["builder_pkg.sv", "builder_sync.sv", "input_tables.sv", "seed_finder.sv", "tower_writer.sv",
             "window_copy.sv", "calibration_multiplier.sv", "time_divider.sv", "jet_calibration.sv", "jet_ranking.sv",
             "event_builder.sv"]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


# Build and run the settings test on these builder sources, giving (passed, failed)
def run_settings(sources, package, build, label="clean"):
    os.makedirs(build, exist_ok=True)
    obj = os.path.join(build, "obj_settings_" + label)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wall", "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM",
               "-Wno-PROCASSINIT", "-Wno-DECLFILENAME", "-Wno-VARHIDDEN", "-Wno-BLKSEQ", "-Wno-INITIALDLY",
               "--no-sched-zero-delay", "-O2", "--timescale", "1ns/1ps", "--Mdir", obj,
               "--top-module", "tb_builder_settings",
               os.path.join(ROOT, "rtl", "trigger_pkg.sv"), package]

    # The held word can only be checked in a builder that has one
    with open([path for path in sources if path.endswith("builder_sync.sv")][0]) as handle:
        if "module builder_word_sync" not in handle.read():
            print("settings test: no builder_word_sync in these sources, the held-word check cannot run")
            command.append("+define+NO_HELD_WORD")
    # The multiplier model comes last, so that its timescale stays its own
    command += sources + [os.path.join(ROOT, "tb", "builder", "tb_builder_settings.sv")] + VENDOR_MODELS

    print("settings test: building")
    sys.stdout.flush()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(build, "verilator_settings_%s.log" % label), "w") as handle:
        handle.write(result.stdout)
    if result.returncode:
        print(result.stdout[-4000:])
        print("settings test: build failed")
        return 0, 1

    print("settings test: running")
    sys.stdout.flush()
    simulation = subprocess.Popen([os.path.join(obj, "Vtb_builder_settings")], cwd=build, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True)
    summary = None
    for line in simulation.stdout:
        print(line, end="")
        sys.stdout.flush()
        match = SUMMARY.match(line.strip())
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
    code = simulation.wait()
    if summary is None or code != 0:
        print("settings test: simulation ended without a clean summary (exit %d)" % code)
        return (summary[0] if summary else 0), (summary[1] if summary else 0) + 1
    return summary


def main():
    parser = argparse.ArgumentParser(description="build and run the settings crossing test of the event builder")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "builder"),
                        help="folder with the builder sources (default rtl/builder)")
    arguments = parser.parse_args()
    if not os.path.exists(SCHEDULE_PACKAGE):
        sys.exit("run_settings_tb: %s is missing" % os.path.relpath(SCHEDULE_PACKAGE, ROOT))
    sources = [os.path.join(arguments.rtl, name) for name in RTL_ORDER]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        sys.exit("run_settings_tb: missing %s" % ", ".join(missing))
    label = "clean" if os.path.abspath(arguments.rtl) == os.path.join(ROOT, "rtl", "builder") else "other"
    passed, failed = run_settings(sources, SCHEDULE_PACKAGE, BUILD, label)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
