#!/usr/bin/env python3
"""Run the landing checks in order and print one line per check and a closing count."""

import argparse
import subprocess
import sys
import time

CHECKS = [
    ("lock", ["signoff", "lock"]),
    ("model", ["make", "model-test"]),
    ("cases", ["make", "cases"]),
    ("function-prd", ["signoff", "run", "signoff/ginan_prd.toml", "--only", "lock,design,bench,mutants",
                      "--out", "build/ci/function-prd"]),
    ("function-antenna", ["signoff", "run", "signoff/ginan_antenna.toml", "--only", "lock,design,bench",
                          "--out", "build/ci/function-antenna"]),
    ("synthesis", ["make", "synth-antenna", "synth-prd"]),
    ("placement", ["make", "flow-place"]),
    ("floorplan", ["make", "flow-check"]),
    ("equivalence", ["make", "equivalence-placed"]),
    ("early-antenna", ["make", "early-antenna"]),
    ("early-prd", ["make", "early-prd"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    for name, command in CHECKS:
        if command[0] == "make":
            command = command + [f"THREADS={arguments.threads}"]
        start = time.monotonic()
        print(f"== {name}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        seconds = time.monotonic() - start
        if result.returncode == 0:
            passed += 1
            print(f"== {name}: pass ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"== {name}: FAIL, exit {result.returncode} ({seconds:.0f} s)", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
