#!/usr/bin/env python3
"""Compares idle with full-load standard-cell power, summed over the top and its partition instances."""

import argparse
import json
import pathlib
import re
import sys

# Standard cells only: the SRAMs and, at the top, the hardened partitions fall in the macro group.
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ALL_GROUPS = CELL_GROUPS + ("Macro", "Pad")


class CheckError(Exception):
    pass


def read_power(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    try:
        groups = {name: float(report[name]["total"]) for name in ALL_GROUPS + ("Total",)}
    except (KeyError, TypeError, ValueError) as error:
        raise CheckError(f"{path}: no total for group {error}")
    summed = sum(groups[name] for name in ALL_GROUPS)
    if abs(summed - groups["Total"]) > 0.01 * groups["Total"] + 1e-9:
        raise CheckError(f"{path}: groups sum to {summed:.4e} W, the total is {groups['Total']:.4e} W")
    return groups


def read_annotation(path):
    """Returns (annotated, unannotated) pin counts; every line must be a source and a count."""
    try:
        lines = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    annotated = 0
    unannotated = None
    for line in lines:
        match = re.fullmatch(r"([A-Za-z_]+)\s+(\d+)", line)
        if not match:
            raise CheckError(f"{path}: unparsed line '{line}'")
        if match.group(1) == "unannotated":
            unannotated = int(match.group(2))
        else:
            annotated += int(match.group(2))
    if unannotated is None:
        raise CheckError(f"{path}: no count of unannotated pins")
    return annotated, unannotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", type=pathlib.Path, required=True, help="folder of the idle run's reports")
    parser.add_argument("--workload", type=pathlib.Path, required=True, help="folder of the full-load run's reports")
    parser.add_argument("--block", action="append", required=True, help="report name of one instance")
    parser.add_argument("--limit", type=float, default=0.15, help="largest idle share of full load")
    parser.add_argument("--max-idle-mw", type=float, help="largest idle standard-cell power in mW")
    parser.add_argument("--annotated", type=float, default=0.95, help="smallest annotated share of pins")
    parser.add_argument("--summary", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    failures = []
    totals = {"idle": 0.0, "workload": 0.0}
    lines.append(f"{'instance':<12} {'idle mW':>10} {'load mW':>10} {'ratio':>8} {'idle pins':>17} {'load pins':>17}")
    for block in args.block:
        row = {}
        shares = {}
        for run, folder in (("idle", args.idle), ("workload", args.workload)):
            try:
                groups = read_power(folder / f"{block}.json")
                annotated, unannotated = read_annotation(folder / f"{block}.annotation")
            except CheckError as error:
                failures.append(str(error))
                continue
            row[run] = sum(groups[name] for name in CELL_GROUPS)
            pins = annotated + unannotated
            shares[run] = (annotated / pins if pins else 0.0, pins)
            if shares[run][0] < args.annotated:
                failures.append(f"{block} {run}: {annotated} of {pins} pins annotated, below {args.annotated:.0%}")
        if len(row) != 2 or len(shares) != 2:
            continue
        totals["idle"] += row["idle"]
        totals["workload"] += row["workload"]
        ratio = row["idle"] / row["workload"] if row["workload"] > 0 else float("inf")
        lines.append(f"{block:<12} {row['idle'] * 1e3:>10.3f} {row['workload'] * 1e3:>10.3f} {ratio:>8.2%} "
                     + " ".join(f"{share:>8.2%} of {pins:>6}" for share, pins in (shares["idle"], shares["workload"])))

    if totals["workload"] <= 0:
        failures.append("no full-load standard-cell power")
        ratio = float("inf")
    else:
        ratio = totals["idle"] / totals["workload"]
    idle_mw = totals["idle"] * 1e3
    lines.append(f"{'total':<12} {idle_mw:>10.3f} {totals['workload'] * 1e3:>10.3f} {ratio:>8.2%}")
    lines.append("")
    lines.append(f"{'idle share of full load':<24} {ratio:>10.2%}   at most {args.limit:.0%}"
                 f"{'':<4} {'pass' if ratio <= args.limit else 'FAIL'}")
    if ratio > args.limit:
        failures.append(f"idle standard-cell power is {ratio:.2%} of full load, above {args.limit:.0%}")
    if args.max_idle_mw is not None:
        over = idle_mw > args.max_idle_mw
        bar = f"{args.max_idle_mw:g} mW"
        lines.append(f"{'idle power':<24} {idle_mw:>7.3f} mW   at most {bar:<7} {'FAIL' if over else 'pass'}")
        if over:
            failures.append(f"idle standard-cell power is {idle_mw:.3f} mW, above the bar of {args.max_idle_mw:g} mW")
    lines += [f"FAIL {failure}" for failure in failures]
    figures = f"{ratio:.2%} of full load, {idle_mw:.3f} mW"
    lines.append(f"IDLE POWER FAIL {figures}" if failures else f"IDLE POWER PASS {figures}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        args.summary.write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
