"""Writes the testbench's case files from the reference model."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

CASES_DIR = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_DIR.parents[1] / "model"))

import ginan_model as g  # noqa: E402

TERMINATOR = "FF00000000"


@dataclass
class Case:
    name: str
    register_groups: list = None
    stream: list = None
    expected: list = None
    expected_registers: list = None
    summary: str = ""


# File formats

def register_lines(pairs):
    return [f"{address:02X}{value:08X}" for address, value in pairs] + [TERMINATOR]


def stream_lines(stream):
    lines = [f"{len(stream):05X}"]
    for repetition in stream:
        for burst in repetition:
            lines.append(f"{(int(burst.start) << 8) | len(burst.samples):05X}")
            for i, q in burst.samples:
                lines.append(f"{((int(i) & 0x3FF) << 10) | (int(q) & 0x3FF):05X}")
    return lines


def expected_lines(reports):
    return [f"{len(reports):012X}"] + [f"{word:012X}" for word in reports]


def case_files(case):
    files = {}
    if case.register_groups is not None:
        lines = []
        for group in case.register_groups:
            lines += register_lines(group)
        files["registers.hex"] = lines
    if case.stream is not None:
        files["stream.hex"] = stream_lines(case.stream)
    if case.expected is not None:
        files["expected.hex"] = expected_lines(case.expected)
    if case.expected_registers is not None:
        files["expected_registers.hex"] = register_lines(case.expected_registers)
    return {name: "\n".join(lines) + "\n" for name, lines in files.items()}


# Stimulus helpers

def at_bin(slot, b, snr_db, ncs=34, windows=4):
    """User on root slot whose peak falls on bin b, in the window that holds b."""
    window = g.window_of(b, ncs, windows)
    shift = 0 if window in (None, 0) else window * ncs
    return g.User(slot + 1, shift, g.delay_of_bin(b, shift), snr_db)


def in_window(slot, window, delay, snr_db, ncs=34):
    return g.User(slot + 1, window * ncs, delay, snr_db)


def user_bin(user):
    return round(BINS_PER_SAMPLE * ((user.delay - user.shift) % g.SUBCARRIERS)) % g.BINS


BINS_PER_SAMPLE = g.BINS / g.SUBCARRIERS


def bin_distance(a, b):
    return min((a - b) % g.BINS, (b - a) % g.BINS)


def detections_by_user(reports, users, case_name):
    """Accepting repetition of each user (0 if missed); fails on a detection no user explains."""
    found = [0] * len(users)
    for word in reports:
        report = g.decode_report(word)
        if report["kind"] != "detection":
            continue
        owners = [n for n, user in enumerate(users)
                  if user.root - 1 == report["slot"] and bin_distance(report["bin"], user_bin(user)) <= 2]
        if not owners:
            raise AssertionError(f"{case_name}: detection at slot {report['slot']} bin "
                                 f"{report['bin']} belongs to no user")
        for n in owners:
            found[n] = found[n] or report["repetition"]
    return found


def count_detections(reports):
    return sum(1 for word in reports if word >> 46 == g.DETECTION_KIND)


def after_occasion_registers(model):
    return [(address, model.read(address)[1]) for address in
            (g.ADDRESS_STATUS, g.ADDRESS_DROPPED, g.ADDRESS_ROOT_INTERVAL, g.ADDRESS_REPETITION_ROOTS)]


def single_occasion(name, configuration, users, repetitions, seed, sigma=16,
                    edit=None, with_registers=False):
    stream = g.make_stream(users, repetitions, sigma, seed)
    if edit:
        edit(stream)
    model = g.GinanPrd()
    writes = configuration.register_writes()
    for address, value in writes:
        model.write(address, value)
    assert model.arm(), name
    reports = model.run(stream)
    found = detections_by_user(reports, users, name)
    case = Case(name, [writes], stream, reports,
                after_occasion_registers(model) if with_registers else None)
    case.summary = f"{count_detections(reports)} detections, accepted at {found}"
    return case, model, found


# Cases

def workload():
    # Every user sits on root slot 5, one in each window. A user on any other
    # root adds its whole energy to the floor of slot 5, and the partner 20 dB
    # below the strong user is then lost.
    ncs = 17
    strong_delay = g.delay_of_bin(9.5)
    users = [
        in_window(5, 0, strong_delay, 20.0, ncs),
        in_window(5, 1, 3.7, 0.0, ncs),
        in_window(5, 7, 4.4, 4.0, ncs),
        in_window(5, 2, 5.0, 2.0, ncs),
        in_window(5, 4, 9.4, 1.0, ncs),
        in_window(5, 3, 10.0, 0.0, ncs),
        in_window(5, 6, 0.0, -1.0, ncs),
        in_window(5, 5, 10.9, -1.5, ncs),
    ]
    settings = g.Configuration(ncs=ncs, windows=8)
    case, model, found = single_occasion("workload", settings, users, 12, seed=1,
                                         sigma=8, with_registers=True)
    assert found[0] == 1 and found[1] > 1 and all(found), found
    assert len(set(found)) >= 5 and max(found) >= 9, found
    assert user_bin(users[6]) == 68 and g.window_of(68, ncs, 8) == 6
    return case


def idle():
    users = [in_window(2, 0, 6.0, 3.0), in_window(8, 2, 21.0, -3.0)]
    stream = g.make_stream(users, 3, 16, seed=101)
    model = g.GinanPrd()
    reports = model.run(stream)
    assert reports == []
    return Case("idle", [[]], stream, reports, summary="no arm, no reports")


def short_occasion(name, users, seed):
    settings = g.Configuration(roots=4, repetitions=3)
    case, _, found = single_occasion(name, settings, users, 3, seed)
    assert all(found), found
    return case


def core_reset():
    users = [in_window(0, 0, 4.2, 3.0), in_window(1, 2, 13.6, 0.0),
             in_window(2, 1, 25.1, 0.0), in_window(3, 3, 18.8, 6.0)]
    return short_occasion("core_reset", users, seed=201)


def ring_reset():
    users = [in_window(0, 3, 7.7, 0.0), in_window(1, 0, 29.5, 6.0),
             in_window(2, 2, 2.2, 0.0), in_window(3, 1, 16.4, 3.0)]
    return short_occasion("ring_reset", users, seed=301)


def collisions():
    # Windows of three samples are five or six bins wide, so survivors of
    # neighbouring windows can sit two bins apart although each window keeps
    # one peak.
    ncs, windows = 3, 16
    drop = list(g.DEFAULT_DROP)
    drop[0:3] = [0, 0, 0]
    settings = g.Configuration(roots=16, repetitions=4, ncs=ncs, windows=windows,
                               entry_factor=0, drop=drop)
    edges = [(0, 0), (1, 255), (2, 0), (3, 1), (4, 254), (5, 255), (6, 0), (9, 254)]
    users = [at_bin(slot, b, -5.0, ncs, windows) for slot, b in edges]
    case, model, found = single_occasion("collisions", settings, users, 4, seed=406)
    survivors = {(slot, b) for slot, b, _ in model.trace[0].list_after}
    edge_bins = {b for _, b in survivors if b in (0, 1, 254, 255)}
    assert edge_bins == {0, 1, 254, 255}, edge_bins
    assert any((slot, 255) in survivors and (slot + 1, 0) in survivors for slot in range(15))
    pairs = [(slot, b) for slot, b in survivors if (slot, b + 2) in survivors]
    assert len(pairs) >= 2, pairs
    reported = {g.decode_report(word)["bin"] for word in case.expected[:-1]}
    assert {0, 1, 254, 255} <= reported, reported
    case.summary += (f", {len(survivors)} survivors after repetition 1, "
                     f"{len(pairs)} pairs two bins apart")
    return case


def list_full():
    ncs = 8
    drop = list(g.DEFAULT_DROP)
    drop[0:2] = [0, 0]
    settings = g.Configuration(roots=16, repetitions=3, ncs=ncs, windows=16,
                               entry_factor=0, drop=drop)
    users = [in_window(2, 0, 4.0, -7.0, ncs), in_window(6, 11, 4.5, -7.0, ncs),
             in_window(12, 15, 6.0, -7.0, ncs), in_window(15, 6, 1.0, -7.0, ncs)]
    case, model, found = single_occasion("list_full", settings, users, 3, seed=505)
    assert model.trace[0].entering == 256
    assert len(model.trace[0].list_after) == 256
    assert all(found), found
    case.summary += f", list after repetition 1 holds {len(model.trace[0].list_after)}"
    return case


def backpressure():
    users = [in_window(0, 0, 3.1, 3.0), in_window(0, 2, 20.2, 1.0),
             in_window(1, 1, 11.8, 1.0), in_window(2, 3, 26.3, 3.0),
             in_window(3, 0, 15.5, 3.0), in_window(4, 2, 6.6, 1.0),
             in_window(5, 1, 31.0, 3.0), in_window(6, 3, 1.4, 1.0),
             in_window(7, 0, 22.9, 3.0), in_window(7, 2, 9.9, 3.0)]
    accept = list(g.DEFAULT_ACCEPT)
    accept[0:4] = [0xA0, 0x80, 0x60, 0x50]
    settings = g.Configuration(roots=8, repetitions=4, accept=accept)
    case, _, found = single_occasion("backpressure", settings, users, 4, seed=604,
                                     with_registers=True)
    assert count_detections(case.expected) == 10, found
    assert found.count(4) >= 2, found
    return case


def single_repetition():
    users = [at_bin(3, 40, 6.0)]
    case, _, found = single_occasion("single_repetition", g.Configuration(repetitions=1),
                                     users, 1, seed=701)
    assert found == [1] and count_detections(case.expected) == 1
    return case


def two_occasions():
    first = [in_window(1, 0, 8.2, 0.0), in_window(4, 2, 19.0, 0.0), in_window(10, 1, 3.7, 3.0)]
    idle_only = [in_window(6, 3, 12.5, 6.0), in_window(12, 0, 27.0, 6.0)]
    second = [in_window(2, 1, 30.4, 3.0), in_window(9, 3, 5.5, 0.0), in_window(14, 2, 23.3, 6.0)]
    users = ([g.User(u.root, u.shift, u.delay, u.snr_db, (0, 1, 2, 3)) for u in first]
             + [g.User(u.root, u.shift, u.delay, u.snr_db, (4, 5)) for u in idle_only]
             + [g.User(u.root, u.shift, u.delay, u.snr_db, (6, 7)) for u in second])
    stream = g.make_stream(users, 8, 16, seed=801)

    model = g.GinanPrd()
    first_writes = g.Configuration(repetitions=4).register_writes()
    for address, value in first_writes:
        model.write(address, value)
    assert model.arm()
    reports = model.run(stream[0:4])
    assert model.run(stream[4:6]) == []

    second_writes = [(g.ADDRESS_REPETITIONS, 2)]
    for address, value in second_writes:
        model.write(address, value)
    assert model.arm()
    reports += model.run(stream[6:8])

    found = detections_by_user(reports, users, "two_occasions")
    assert all(found[0:3]) and not any(found[3:5]) and all(found[5:]), found
    registers = after_occasion_registers(model) + [(g.ADDRESS_REPETITIONS, 2)]
    case = Case("two_occasions", [first_writes, second_writes], stream, reports, registers)
    case.summary = f"{count_detections(reports)} detections, accepted at {found}"
    return case


def predecessor():
    users = [in_window(0, 1, 14.4, 0.0), in_window(3, 0, 7.1, -6.0),
             in_window(5, 3, 24.6, -9.0), in_window(8, 2, 2.8, -11.0),
             in_window(10, 0, 31.9, -3.0)]
    settings = g.Configuration(roots=11, symbol_cycles=3072)
    case, _, found = single_occasion("predecessor", settings, users, 12, seed=901,
                                     with_registers=True)
    assert all(found) and max(found) >= 9, found
    return case


def errors():
    def lose_subcarriers(stream):
        stream[4][2] = g.Burst(True, np.delete(stream[4][2].samples, 70, axis=0))
        stream[7] = [g.Burst(True, burst.samples[:100]) for burst in stream[7]]

    users = [in_window(1, 0, 10.2, -3.0), in_window(6, 2, 28.7, -9.0),
             in_window(11, 1, 5.9, -6.0), in_window(14, 3, 17.0, -12.0)]
    case, model, found = single_occasion("errors", g.Configuration(), users, 13, seed=1001,
                                         edit=lose_subcarriers, with_registers=True)
    end = g.decode_report(case.expected[-1])
    assert end["repetitions"] == 12 and end["input_error"] == 1 and end["timeout"] == 0
    assert not model.stream_log[4]["powers"][2].any()
    assert [t.stream_index for t in model.trace][6:8] == [6, 8]
    assert max(found) > 8, found
    return case


def registers():
    model = g.GinanPrd()
    values = [(address, model.read(address)[1]) for address in g.READABLE_ADDRESSES]
    return Case("registers", expected_registers=values,
                summary=f"{len(values)} registers at their reset values")


CASES = [workload, idle, core_reset, ring_reset, collisions, list_full, backpressure,
         single_repetition, two_occasions, predecessor, errors, registers]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("names", nargs="*", help="cases to build, all by default")
    arguments = parser.parse_args()

    differences = 0
    for build in CASES:
        if arguments.names and build.__name__ not in arguments.names:
            continue
        case = build()
        folder = CASES_DIR / case.name
        files = case_files(case)
        if arguments.check:
            present = {path.name for path in folder.glob("*.hex")} if folder.is_dir() else set()
            for name in sorted(present | set(files)):
                path = folder / name
                if name not in files or not path.exists() or path.read_text() != files[name]:
                    print(f"{case.name}/{name} differs")
                    differences += 1
        else:
            folder.mkdir(exist_ok=True)
            for stale in folder.glob("*.hex"):
                if stale.name not in files:
                    stale.unlink()
            for name, text in files.items():
                (folder / name).write_text(text)
        print(f"{case.name}: {case.summary}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
