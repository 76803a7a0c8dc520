#!/usr/bin/env python3
# Model unit tests

import importlib
import os
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.path.append(os.path.join(ROOT, "model"))

MODULES = ("test_crc", "test_frames", "test_lanes", "test_seeds", "test_network",
           "test_ranking", "test_windows", "test_weights", "test_cases", "test_banks")


def main():
    import trigger_model
    print("model under test: %s" % os.path.dirname(trigger_model.__file__))
    passed = failed = 0
    for name in MODULES:
        try:
            module = importlib.import_module(name)
        except Exception as error:
            failed += 1
            print("FAIL %s: cannot import: %s: %s" % (name, type(error).__name__, error))
            continue
        for test_name in sorted(n for n in dir(module) if n.startswith("test_")):
            try:
                getattr(module, test_name)()
            except Exception as error:
                failed += 1
                where = traceback.extract_tb(error.__traceback__)[-1]
                print("FAIL %s.%s: %s: %s (line %d)" % (name, test_name, type(error).__name__, error, where.lineno))
            else:
                passed += 1
                print("ok   %s.%s" % (name, test_name))
            sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
