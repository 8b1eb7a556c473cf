#!/usr/bin/env python3
"""Builds the top-level testbench with Verilator and runs every bench run that the design description lists."""

import argparse
import glob
import json
import pathlib
import subprocess
import sys
import time


def expand(patterns):
    """Expands the design description's wildcards, keeping the order of the list and each file once."""
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern)) if glob.has_magic(pattern) else [pattern]
        if not matches:
            raise FileNotFoundError(f"no file matches {pattern}")
        files += [name for name in matches if name not in files]
    return files


def build(design, folder, models, defines, threads):
    bench = design["bench"]
    top = bench["top"]
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", top,
        "--timescale", bench.get("timescale") or "1ns/1ps",
        "-Mdir", str(folder), "-j", str(threads),
    ]
    for directory in (design.get("inc") or []) + (bench.get("inc") or []):
        command.append(f"-I{directory}")
    for name, value in ({**(design.get("defines") or {}), **(bench.get("defines") or {})}).items():
        command.append(f"+define+{name}={value}" if value is not None else f"+define+{name}")
    command += [f"+define+{define}" for define in defines]
    sources = expand(design["files"] + bench["files"])
    command += [model for model in models if model not in sources] + sources
    print(" ".join(command), flush=True)
    subprocess.run(command, check=True)
    return folder / f"V{top}"


def judge(output, returncode):
    """Returns the reason a run failed, or None if it passed."""
    if returncode != 0:
        return f"exit code {returncode}"
    lines = [line.rstrip() for line in output.splitlines()]
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line:
            return line
    # Verilator's own report lines start with a dash and follow the bench's last word.
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not own or own[-1].strip() != "BENCH PASS":
        return "last line is not BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/ginan_prd.json")
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--model", action="append", default=[], help="a simulation model of a kit cell or macro")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for one run")
    args = parser.parse_args()

    try:
        with open(args.design) as source:
            design = json.load(source)
    except OSError as error:
        print(f"bench: {error}")
        print("0 passed, 1 failed")
        return 1
    folder = pathlib.Path(args.build)
    logs = folder / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    try:
        binary = build(design, folder / "obj", args.model, args.define, args.threads)
    except (subprocess.CalledProcessError, FileNotFoundError) as error:
        print(f"bench build failed: {error}")
        print("0 passed, 1 failed")
        return 1

    period = design["clocks"][0]["period_ns"]
    runs = design["bench"]["plusargs"]
    passed = 0
    failed = 0
    for plusargs in runs:
        words = plusargs.split() + [f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in plusargs.split()) or "default"
        started = time.monotonic()
        try:
            result = subprocess.run([str(binary)] + words, capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
            reason = judge(output, result.returncode)
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            reason = f"timed out after {args.timeout:.0f} s"
        (logs / f"{name}.log").write_text(output)
        seconds = time.monotonic() - started
        figures = [line.strip() for line in output.splitlines() if line.startswith("FIGURE ")]
        if reason is None:
            passed += 1
            print(f"PASS {name} ({seconds:.1f} s) {' '.join(figures)}".rstrip())
        else:
            failed += 1
            print(f"FAIL {name} ({seconds:.1f} s): {reason}")

    if not runs:
        failed += 1
        print("FAIL: the design description lists no bench runs")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
