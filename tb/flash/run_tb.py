#!/usr/bin/env python3
# Flash updater testbench runner

import argparse
import os
import re
import subprocess
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SOURCES = [
    "sim/ecp5/USRMCLK.v",
    "rtl/flash/flash_pkg.sv",
    "rtl/flash/flash_unit.sv",
    "rtl/top/flash_io.sv",
]
UNIT_FILES = ("flash_pkg.sv", "flash_unit.sv")
MODEL = "sim/flash/spi_flash_model.sv"
# Each broken input must fail the check of the same name
BREAKS = {
    "read_id": "read_id",
    "page": "page",
    "crc": "crc",
    "refusal": "refusal_erase",
    "reload": "reload_wrong_key",
    "reset_reload": "reset_reload",
    "pulse_reset": "pulse_reset_1",
    "reset_early": "reset_status",
    "reset_forget": "reset_refused",
}
SUMMARY = re.compile(r"^(\d+) checks, (\d+) failed$", re.MULTILINE)


def expected_crc():
    words = [((0x9E3779B9 * (index + 1)) ^ (index << 8)) & 0xFFFFFFFF for index in range(64)]
    page = b"".join(word.to_bytes(4, "little") for word in words)
    return zlib.crc32(page + b"\xff" * 16)


def build(build_folder, model, rtl):
    # Take the unit's own files from the given folder
    sources = [str(rtl / Path(name).name) if Path(name).name in UNIT_FILES else str(ROOT / name)
               for name in SOURCES] + [str(model), str(HERE / "tb_flash.sv")]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        print("tb-flash: missing " + ", ".join(missing))
        return None
    command = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ps/1ps",
               "--top-module", "tb_flash", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Mdir", str(build_folder / "obj"), "-o", "tb_flash"] + sources
    log = build_folder / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        return None
    return build_folder / "obj" / "tb_flash"


def run(binary, arguments, log):
    try:
        result = subprocess.run([str(binary)] + arguments, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        log.write_text("timed out after 600 s\n")
        return None, "timed out after 600 s"
    output = result.stdout + result.stderr
    log.write_text(output)
    return result.returncode, output


def compare(binary, reference, build_folder, crc):
    """Run both builds on every input and compare their port records line by line."""
    differing = []
    for name in ["checks"] + ["break_" + name for name in BREAKS]:
        arguments = [crc] if name == "checks" else [crc, "+break=" + name[len("break_"):]]
        records = []
        for label, program in (("new", binary), ("reference", reference)):
            record = build_folder / ("record_%s_%s.txt" % (name, label))
            if record.exists():
                record.unlink()
            code, output = run(program, arguments + ["+record=" + str(record)],
                               build_folder / ("%s_%s.log" % (name, label)))
            records.append(record.read_text().splitlines() if record.is_file() else [])
            # Fail on the unit's own simulation checks
            for line in (output or "").splitlines():
                if "flash_unit:" in line:
                    print("tb-flash: %-22s %s: %s" % (name, label, line.strip()), flush=True)
                    records[-1] = []
        new, old = records
        if not new or not old:
            print("tb-flash: %-22s no port record" % name, flush=True)
            differing.append(name)
            continue
        first = next((index for index, (a, b) in enumerate(zip(new, old)) if a != b), None)
        if first is None and len(new) != len(old):
            first = min(len(new), len(old))
        if first is None:
            print("tb-flash: %-22s identical, %d changes over %s cycles" % (name, len(new), new[-1].split()[0]),
                  flush=True)
        else:
            differing.append(name)
            print("tb-flash: %-22s DIFFERS at change %d" % (name, first), flush=True)
            print("    new:       " + (new[first] if first < len(new) else "(ended)"))
            print("    reference: " + (old[first] if first < len(old) else "(ended)"))
    if differing:
        print("tb-flash: port records FAILED, %d of %d runs differ" % (len(differing), len(BREAKS) + 1))
        return 1
    print("tb-flash: port records identical in all %d runs" % (len(BREAKS) + 1))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default=str(ROOT / MODEL), help="flash device model source")
    parser.add_argument("--rtl", default=str(ROOT / "rtl" / "flash"),
                        help="folder holding flash_pkg.sv and flash_unit.sv")
    parser.add_argument("--compare-rtl", metavar="FOLDER",
                        help="compare the port records with those of the unit in FOLDER, for every run")
    parser.add_argument("--skip-self-test", action="store_true")
    args = parser.parse_args()

    build_folder = Path(os.environ.get("BUILD", ROOT / "build" / "flash")) / "tb"
    build_folder.mkdir(parents=True, exist_ok=True)
    print("tb-flash: building with Verilator in %s" % build_folder, flush=True)
    binary = build(build_folder, Path(args.model), Path(args.rtl))
    if binary is None:
        print("tb-flash: build failed")
        return 1

    crc = "+crc=%08x" % expected_crc()
    if args.compare_rtl:
        reference_folder = build_folder.parent / "tb_reference"
        reference_folder.mkdir(parents=True, exist_ok=True)
        print("tb-flash: building the unit in %s in %s" % (args.compare_rtl, reference_folder), flush=True)
        reference = build(reference_folder, Path(args.model), Path(args.compare_rtl))
        if reference is None:
            print("tb-flash: build of the reference failed")
            return 1
        return compare(binary, reference, build_folder, crc)

    print("tb-flash: running the checks", flush=True)
    code, output = run(binary, [crc], build_folder / "run.log")
    for line in output.splitlines():
        if line.startswith(("PASS", "FAIL")):
            print("  " + line)
    summary = SUMMARY.search(output)
    model_errors = [line for line in output.splitlines() if "spi_flash_model error" in line]
    for line in model_errors:
        print("  " + line)
    good = (code == 0 and summary is not None and summary.group(2) == "0" and "FAIL" not in output
            and not model_errors)
    if summary is None:
        print("tb-flash: no summary line, see %s" % (build_folder / "run.log"))
    print("tb-flash: checks %s" % ("passed" if good else "FAILED"), flush=True)
    if not good or args.skip_self_test:
        return 0 if good else 1

    # Every check must catch its broken input
    missed = []
    for name, check in BREAKS.items():
        code, output = run(binary, [crc, "+break=" + name], build_folder / ("break_%s.log" % name))
        caught = "FAIL " + check in output
        print("tb-flash: broken %-13s %s" % (name, "caught by " + check if caught else "NOT CAUGHT"), flush=True)
        if not caught:
            missed.append(name)
    if missed:
        print("tb-flash: self-test FAILED, not caught: " + ", ".join(missed))
        return 1
    print("tb-flash: self-test passed, %d broken inputs caught" % len(BREAKS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
