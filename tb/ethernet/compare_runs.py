#!/usr/bin/env python3
# Ethernet testbench runs compared between simulators

import argparse
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
RECORDS = ("tx.txt", "bus.txt", "mdio.txt")
SHOWN_CYCLES = 6


def reply_cycles(path):
    return [int(line.split()[1]) for line in path.read_text().splitlines() if line.startswith("frame ")]


def first_difference(first, second):
    lines_first = first.read_text().splitlines()
    lines_second = second.read_text().splitlines()
    for index in range(max(len(lines_first), len(lines_second))):
        left = lines_first[index] if index < len(lines_first) else "nothing"
        right = lines_second[index] if index < len(lines_second) else "nothing"
        if left != right:
            return "line %d '%s' against '%s'" % (index + 1, left[:48], right[:48])
    return None


def compare_case(first, second):
    problems = []
    for record in RECORDS:
        if not (first / record).is_file() or not (second / record).is_file():
            problems.append("%s missing" % record)
            continue
        difference = first_difference(first / record, second / record)
        if difference:
            problems.append("%s: %s" % (record, difference))
    if not problems:
        lines = (first / "tx.txt").read_text().splitlines()
        if not lines or not lines[-1].startswith("end "):
            problems.append("the run did not finish")
    return problems


def main():
    parser = argparse.ArgumentParser(description="compare the recorded replies, bus accesses and PHY "
                                     "frames of two runs of tb/ethernet/run_tb.py, case by case")
    parser.add_argument("first", nargs="?", default=str(REPOSITORY / "build" / "ethernet" / "tb" / "cases" / "verilator"))
    parser.add_argument("second", nargs="?",
                        default=str(REPOSITORY / "build" / "ethernet" / "tb_icarus" / "cases" / "icarus"))
    parser.add_argument("--case", action="append", help="compare only this case (repeatable)")
    args = parser.parse_args()

    first, second = Path(args.first), Path(args.second)
    names = args.case
    if not names and first.is_dir():
        names = sorted(path.name for path in first.iterdir() if path.is_dir())
    if not names:
        print("FAIL: no case folders in %s" % first)
        return 1
    print("compare %s with %s" % (first, second), flush=True)

    same = differ = 0
    for name in names:
        problems = compare_case(first / name, second / name)
        if problems:
            differ += 1
            print("DIFF %s" % name)
            for problem in problems:
                print("     %s" % problem)
            continue
        same += 1
        cycles = reply_cycles(first / name / "tx.txt")
        shown = " ".join(str(cycle) for cycle in cycles[:SHOWN_CYCLES])
        print("SAME %s: %d replies at cycles %s%s" % (name, len(cycles), shown,
                                                      " ..." if len(cycles) > SHOWN_CYCLES else ""), flush=True)

    print("%d same, %d different" % (same, differ))
    return 1 if differ else 0


if __name__ == "__main__":
    sys.exit(main())
