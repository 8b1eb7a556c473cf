#!/usr/bin/env python3
"""Run the landing checks and print one line per check and a closing count."""

import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LOGS = Path("build/ci/logs")


def function_check(level, threads):
    return ["signoff", "run", f"signoff/{level}.toml", "--only", "lock,design,bench,coverage,mutants",
            "-j", str(threads), "--out", f"build/ci/function-{level}"]


# Each group runs its checks side by side, and the groups run in order
def groups(threads):
    half = max(1, threads // 2)
    return [
        [("lock", ["signoff", "lock"]),
         ("model", ["make", "model-test"]),
         ("cases", ["make", "cases"])],
        [("function-prd", function_check("ginan_prd", half)),
         ("function-antenna", function_check("ginan_antenna", half))],
        [("synthesis", ["make", "synth-antenna", "synth-prd", f"THREADS={threads}"])],
        [("placement", ["make", "flow-place", f"THREADS={threads}"])],
        [("floorplan", ["make", "flow-check", f"THREADS={threads}"])],
        [("equivalence", ["make", "equivalence-placed", f"THREADS={threads}"])],
        [("early-antenna", ["make", "early-antenna", f"THREADS={threads}"]),
         ("early-prd", ["make", "early-prd", f"THREADS={threads}"])],
    ]


def run_check(name, command):
    start = time.monotonic()
    with open(LOGS / f"{name}.log", "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return code, time.monotonic() - start


def run_group(group):
    LOGS.mkdir(parents=True, exist_ok=True)
    for name, command in group:
        print(f"== {name}: {' '.join(command)}", flush=True)
    with ThreadPoolExecutor(max_workers=len(group)) as pool:
        futures = [pool.submit(run_check, name, command) for name, command in group]

    results = []
    for (name, _), future in zip(group, futures):
        code, seconds = future.result()
        sys.stdout.write((LOGS / f"{name}.log").read_text(errors="replace"))
        if code == 0:
            print(f"== {name}: pass ({seconds:.0f} s)", flush=True)
        else:
            print(f"== {name}: FAIL, exit {code} ({seconds:.0f} s)", flush=True)
        results.append(code == 0)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    start = time.monotonic()
    results = []
    for group in groups(arguments.threads):
        results += run_group(group)

    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed in {time.monotonic() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
