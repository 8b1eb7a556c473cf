#!/usr/bin/env python3
"""Compares report streams of several netlists cycle for cycle, and each with the model's expected reports."""

import argparse
import pathlib
import re
import sys


class CheckError(Exception):
    pass


def read_stream(path):
    """Returns [(cycle, word)] of a run that ended; the run writes 'end CYCLE' last."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    reports = []
    ended = False
    for number, line in enumerate(lines, 1):
        if ended:
            raise CheckError(f"{path}:{number}: a line after the end line")
        if line.startswith("error "):
            raise CheckError(f"{path}:{number}: the run reported {line[6:]}")
        match = re.fullmatch(r"(-?\d+) ([0-9a-fA-F]{12})", line)
        if match:
            reports.append((int(match.group(1)), int(match.group(2), 16)))
            continue
        if re.fullmatch(r"end -?\d+", line):
            ended = True
            continue
        raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise CheckError(f"{path}: the run did not end")
    return reports


def read_expected(path):
    """The model's case file: a count, then the reports in order."""
    try:
        values = [int(line, 16) for line in path.read_text().split()]
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if not values or values[0] != len(values) - 1:
        raise CheckError(f"{path}: the count on the first line does not match {len(values) - 1} reports")
    return values[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expected", type=pathlib.Path, required=True, help="expected.hex of the case")
    parser.add_argument("streams", nargs="+", metavar="NAME=FILE")
    args = parser.parse_args()

    failures = []
    streams = {}
    try:
        expected = read_expected(args.expected)
    except CheckError as error:
        expected = None
        failures.append(str(error))
    for item in args.streams:
        name, _, path = item.partition("=")
        if not path:
            parser.error(f"{item} is not NAME=FILE")
        try:
            streams[name] = read_stream(pathlib.Path(path))
        except CheckError as error:
            failures.append(f"{name}: {error}")

    # Each stream against the model
    if expected is not None:
        for name, reports in streams.items():
            words = [word for _, word in reports]
            for index in range(max(len(words), len(expected))):
                got = f"{words[index]:012x}" if index < len(words) else "nothing"
                wanted = f"{expected[index]:012x}" if index < len(expected) else "nothing"
                if got != wanted:
                    message = f"{name}: report {index} is {got}, the model expects {wanted}"
                    if index < len(words) and index < len(expected):
                        bits = [str(bit) for bit in range(47, -1, -1) if (words[index] ^ expected[index]) >> bit & 1]
                        message += f", differing in bit{'s' if len(bits) > 1 else ''} {' '.join(bits)}"
                    failures.append(message)
                    break

    # Streams against each other, cycle for cycle
    names = list(streams)
    for other in names[1:]:
        first, second = streams[names[0]], streams[other]
        for index in range(max(len(first), len(second))):
            a = f"{first[index][1]:012x} at cycle {first[index][0]}" if index < len(first) else "nothing"
            b = f"{second[index][1]:012x} at cycle {second[index][0]}" if index < len(second) else "nothing"
            if a != b:
                failures.append(f"report {index}: {names[0]} gives {a}, {other} gives {b}")
                break

    for name, reports in streams.items():
        print(f"{name}: {len(reports)} reports, last at cycle {reports[-1][0] if reports else '-'}")
    if expected is not None:
        print(f"model: {len(expected)} reports")
    for failure in failures:
        print(f"FAIL {failure}")
    print("STREAMS FAIL" if failures else "STREAMS EQUAL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
