#!/usr/bin/env python3
# Content-keyed build stage
#
# A stage is skipped only when the hash of its command and of every input
# file matches the stamp left by its last successful run. Dates are ignored,
# because a fresh checkout gives every file a new date while build/ survives.

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def input_files(patterns):
    files = set()
    for pattern in patterns:
        matches = glob.glob(pattern, recursive=True)
        if not matches:
            sys.exit(f"stage: input pattern matches nothing: {pattern}")
        for match in matches:
            if os.path.isdir(match):
                for root, _, names in os.walk(match):
                    files.update(os.path.join(root, name) for name in names)
            else:
                files.add(match)
    return sorted(f for f in files if "__pycache__" not in f)


def digest(files, command, outputs):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    hasher.update("\0".join(outputs).encode())
    for name in files:
        hasher.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="run a command unless its inputs are unchanged",
                                     usage="%(prog)s NAME --inputs PATH... [--outputs PATH...] -- COMMAND...")
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--stamps", default="build/stamps")

    # Split off the command at "--" by hand. A REMAINDER positional after the
    # name takes every option with it, so argparse would miss --inputs.
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("stage: no command given after --")
    split = arguments.index("--")
    args = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]
    if not command:
        sys.exit("stage: no command given")

    files = input_files(args.inputs)
    key = digest(files, command, args.outputs)
    stamp = os.path.join(args.stamps, args.name + ".sha256")

    # Skip when the stamp matches and every output is still there
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if os.path.exists(stamp) and outputs_present:
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {args.name}: inputs unchanged ({len(files)} files), skipped")
                return 0

    print(f"stage {args.name}: running ({len(files)} input files)", flush=True)
    started = time.time()
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {args.name}: FAILED with exit code {result.returncode}")
        return result.returncode

    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {args.name}: FAILED, outputs missing: {' '.join(missing)}")
        return 1

    os.makedirs(args.stamps, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"stage {args.name}: done in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
