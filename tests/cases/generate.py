"""Writes the testbench's case files from the reference model."""

import argparse
import sys
from dataclasses import dataclass, replace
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
    offsets: list = None
    arms: list = None
    arm_leads: list = None
    summary: str = ""


# File formats

def case_registers(case):
    """Registers after every group of writes of the case."""
    registers = g.reset_registers()
    for group in case.register_groups or []:
        registers.update(group)
    return registers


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


def cycle_lines(stream, symbol_cycles):
    lines = []
    for repetition in stream:
        for burst in repetition:
            for cycle, start, _ in burst.events(symbol_cycles):
                lines.append(f"{(int(start) << 16) | cycle:05X}")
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
        if any(burst.cycles is not None or burst.starts is not None for repetition in case.stream for burst in repetition):
            files["cycles.hex"] = cycle_lines(case.stream, g.Configuration.from_registers(case_registers(case)).symbol_cycles)
    if case.expected is not None:
        files["expected.hex"] = expected_lines(case.expected)
    if case.expected_registers is not None:
        files["expected_registers.hex"] = register_lines(case.expected_registers)
    if case.offsets is not None:
        files["offsets.hex"] = [f"{offset:04X}" for offset in case.offsets]
    if case.arms is not None:
        files["arms.hex"] = [f"{repetition:02X}{cycle:04X}" for repetition, cycle in case.arms]
    if case.arm_leads is not None:
        files["arm_leads.hex"] = [f"{lead & 0xFFFF:04X}" for lead in case.arm_leads]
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


def armed_run(configuration, stream, late_repetitions=0):
    model = g.GinanPrd()
    writes = configuration.register_writes()
    for address, value in writes:
        model.write(address, value)
    assert model.arm()
    return model, writes, model.run(stream, late_repetitions=late_repetitions)


def single_occasion(name, configuration, users, repetitions, seed, sigma=16,
                    edit=None, with_registers=False, arm_during=False):
    stream = g.make_stream(users, repetitions, sigma, seed)
    if edit:
        edit(stream)
    model = g.GinanPrd()
    writes = configuration.register_writes()
    for address, value in writes:
        model.write(address, value)
    assert model.arm(), name
    if arm_during:
        assert not model.arm(), name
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

    # The case was written before the end report had its refused-arm flag, and its files are locked, so the
    # model runs it without the arm that the testbench writes during the first occasion. The testbench sets
    # bit 38 of the first end report for that arm itself.
    model = g.GinanPrd()
    first_writes = g.Configuration(repetitions=4).register_writes()
    for address, value in first_writes:
        model.write(address, value)
    assert model.arm()
    reports = model.run(stream[0:4])
    assert model.run(stream[4:6]) == []

    second_writes = [(g.ADDRESS_REPETITIONS, 2), (g.ADDRESS_NOISE_CLIP, 0)]
    for address, value in second_writes:
        model.write(address, value)
    assert model.arm()
    reports += model.run(stream[6:8])

    found = detections_by_user(reports, users, "two_occasions")
    assert all(found[0:3]) and not any(found[3:5]) and all(found[5:]), found
    registers = after_occasion_registers(model) + second_writes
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
        # The testbench sends repetition 6 as a burst, so antenna 0 completes it while the
        # roots of repetition 5 still run, and they must still take nothing from it.
        stream[5][0] = g.Burst(True, np.delete(stream[5][0].samples, 30, axis=0))
        stream[7] = [g.Burst(True, burst.samples[:100]) for burst in stream[7]]

    users = [in_window(1, 0, 10.2, -3.0), in_window(6, 2, 28.7, -9.0),
             in_window(11, 1, 5.9, -6.0), in_window(14, 3, 17.0, -12.0)]
    case, model, found = single_occasion("errors", g.Configuration(), users, 13, seed=1001,
                                         edit=lose_subcarriers, with_registers=True)
    end = g.decode_report(case.expected[-1])
    assert end["repetitions"] == 12 and end["input_error"] == 1 and end["timeout"] == 0
    assert not model.stream_log[4]["powers"][2].any()
    assert not model.stream_log[5]["powers"][0].any()
    assert [t.stream_index for t in model.trace][6:8] == [6, 8]
    assert max(found) > 8, found
    return case


# Cycle of symbol 2 at which the stream bench starts the repetition after the occasion, so that its 140th
# subcarrier arrives in cycle 189, nine cycles before the end report leaves. Runs of the bench on the RTL showed
# that this is the last cycle in which the partitions take a subcarrier, and that release 1.0.1 flagged an error
# there in STATUS only. The offset holds only for this case's configuration and the scheduler's present timing.
LATE_ERROR_OFFSET = 50


def late_error():
    # The repetition after the occasion's last one starts while the last roots still run, and antenna 1 sends its
    # first subcarrier again after the 139th, in the last cycle in which the partitions still take one.
    users = [in_window(3, 1, 12.3, 3.0), in_window(9, 0, 20.6, 0.0)]
    settings = g.Configuration(repetitions=2)
    stream = g.make_stream(users, 3, 16, seed=1201)
    late = stream[2][1].samples
    stream[2][1] = g.Burst(True, np.vstack([late, late[:1]]))
    model, writes, reports = armed_run(settings, stream, late_repetitions=1)
    _, _, unflagged = armed_run(settings, stream)
    found = detections_by_user(reports, users, "late_error")
    end = g.decode_report(reports[-1])
    assert all(found), found
    assert end["repetitions"] == 2 and end["input_error"] == 1 and end["timeout"] == 0, end
    assert unflagged[:-1] == reports[:-1] and g.decode_report(unflagged[-1])["input_error"] == 0
    case = Case("late_error", [writes], stream, reports, after_occasion_registers(model),
                offsets=[0, 0, LATE_ERROR_OFFSET])
    case.summary = (f"{count_detections(reports)} detections, accepted at {found}, "
                    f"140th subcarrier of antenna 1 in cycle {LATE_ERROR_OFFSET + g.SUBCARRIERS} of symbol 2")
    return case


# Stream repetition and cycle of its symbol at which the stream bench starts the arm that the occasion refuses
REFUSED_ARM_POINT = (1, 0)


def refused_arm():
    # The stream bench writes a second arm in mid-occasion, which is refused and sets bit 38 of the end report.
    # The same occasion without it must give the same reports with bit 38 at 0.
    users = [in_window(0, 2, 21.4, 3.0), in_window(1, 1, 9.3, 0.0),
             in_window(2, 3, 27.8, 6.0), in_window(3, 0, 4.6, 0.0)]
    settings = g.Configuration(roots=4, repetitions=3)
    case, model, found = single_occasion("refused_arm", settings, users, 3, seed=1301, arm_during=True)
    _, _, unflagged = armed_run(settings, case.stream)
    end = g.decode_report(case.expected[-1])
    assert all(found), found
    assert end["repetitions"] == 3 and end["timeout"] == 0 and end["arm_refused"] == 1, end
    assert unflagged == case.expected[:-1] + [case.expected[-1] & ~(1 << 38)]
    repetition, cycle = REFUSED_ARM_POINT
    assert 0 < repetition < model.trace[-1].stream_index and cycle < settings.symbol_cycles
    case.arms = [REFUSED_ARM_POINT]
    case.summary += f", arm refused from cycle {cycle} of stream repetition {repetition}"
    return case


def threshold_edge():
    # Two preambles of equal strength on root slot 0, on whole bins and with
    # the same gain on every antenna, so that their statistics differ by
    # about 2%. Repetition 1 decides nothing. The accept factor of
    # repetition 2 is the least one at which one survivor is accepted and
    # another dropped with less than one step of the noise sum to spare, so
    # a summed noise one higher or lower changes a decision.
    users = [at_bin(0, 12, 15.0), at_bin(0, 90, 15.0)]
    stream = g.make_stream(users, 2, 1.0, seed=1101, amplitude_spread=0.0)
    accept = list(g.DEFAULT_ACCEPT)
    drop = list(g.DEFAULT_DROP)
    accept[0] = 0xFFFF
    drop[0] = 0

    settings = g.Configuration(roots=2, repetitions=2, accept=accept, drop=drop)
    model, _, _ = armed_run(settings, stream)
    powers = model.stream_log[1]["powers"][:, 0, :].sum(axis=0)
    power_sum = [int(p) for p in powers]
    noise = int(model.stream_log[1]["noise_sums"][:, 0].sum())
    statistics = [s + g.neighbourhood(power_sum, b) for slot, b, s in model.trace[0].list_after if slot == 0]

    def on_edge(factor):
        threshold = (factor * noise) >> 4
        above = (factor * (noise + 1)) >> 4
        below = (factor * (noise - 1)) >> 4
        return (any(threshold <= s < above for s in statistics)
                and any(below <= s < threshold for s in statistics))

    accept[1] = next(factor for factor in range(1, 1 << 16) if on_edge(factor))
    settings = g.Configuration(roots=2, repetitions=2, accept=accept, drop=drop)
    model, writes, reports = armed_run(settings, stream)
    found = detections_by_user(reports, users, "threshold_edge")
    assert model.trace[1].decisions[g.ACCEPT] == 1 and sorted(found) == [0, 2], found
    case = Case("threshold_edge", [writes], stream, reports)
    case.summary = (f"accept factor {accept[1]:#x} of repetition 2 against noise {noise}, "
                    f"statistics {sorted(statistics)}")
    return case


def rotated_tie(k, i, q, cosine, sine):
    tapered_i = (i * g.TAPER[k] + 256) >> 9
    tapered_q = (q * g.TAPER[k] + 256) >> 9
    return (tapered_i * int(sine[k]) + tapered_q * int(cosine[k]) + 64) % 128 == 0


def tie_repetition(slot, amplitude, reach=10):
    """Subcarriers near a preamble that the root of slot rotates onto +j, each
    moved by up to reach LSB to the nearest value whose rotated imaginary
    part, before its rounding, lies exactly half way between two steps.
    Returns the samples and how many of them sit on such a tie."""
    cosine, sine = g.root_multiplier(g.modular_inverse(slot + 1))
    ideal = 1j * amplitude * np.exp(-1j * np.arctan2(sine, cosine))
    candidates = sorted(((di, dq) for di in range(-reach, reach + 1) for dq in range(-reach, reach + 1)),
                        key=lambda d: (max(abs(d[0]), abs(d[1])), d))
    samples = []
    ties = 0
    for k in range(g.SUBCARRIERS):
        i0, q0 = int(round(ideal[k].real)), int(round(ideal[k].imag))
        moved = next(((i0 + di, q0 + dq) for di, dq in candidates
                      if rotated_tie(k, i0 + di, q0 + dq, cosine, sine)), None)
        ties += moved is not None
        samples.append(moved or (i0, q0))
    return np.array(samples, dtype=np.int64), ties


def rotation_ties():
    # One noiseless preamble at bin 0 of root slot 0, the same on every
    # antenna, with most subcarriers on exact ties of the rotation's
    # imaginary rounding. Its peak is imaginary, so a tie rounded the wrong
    # way moves the peak power at first order. The amplitude grows over the
    # twelve repetitions, and only the last one may accept, so the reported
    # statistic sums every repetition's peak.
    accept = [0xFFFF] * 11 + [g.DEFAULT_ACCEPT[11]]
    drop = [0] * 12
    settings = g.Configuration(roots=1, repetitions=12, symbol_cycles=512, accept=accept, drop=drop)
    stream = []
    for repetition in range(12):
        samples, ties = tie_repetition(0, 40 + 9 * repetition)
        assert ties >= 90, ties
        stream.append([g.Burst(True, samples) for _ in range(g.ANTENNAS)])
    _, writes, reports = armed_run(settings, stream)
    detections = [g.decode_report(word) for word in reports[:-1]]
    assert [(d["repetition"], d["slot"], d["bin"]) for d in detections] == [(12, 0, 0)], detections
    case = Case("rotation_ties", [writes], stream, reports)
    case.summary = f"statistic {detections[0]['statistic']} at repetition 12"
    return case


# Start faults
#
# Every occasion has one root, sixteen windows of eight samples, no noise clip and entry factor 0. The accept
# factor is 0xFFFF in every repetition but the last, where it is 0, and every drop factor is 0, so every peak of
# repetition 1 survives to the last repetition and is reported there with a statistic that shows what each
# repetition added. The stream repeats every 1024 cycles, and a repetition's 139 subcarriers are spread over
# 180 cycles from cycle FAULT_FIRST of its symbol.
FAULT_FIRST = 200
FAULT_SPAN = 180
FAULT_REPETITIONS = 5
FAULT_ROOT = 1
NO_SAMPLES = np.zeros((0, 2), dtype=np.int64)

# Rising edges of clk from the last one before the ring edge that takes an arm's eighth byte to the one on which
# the arm is decided, with the ring edge at least 1.5 ns from every rising edge. The testbench's end-window arm
# sweep measures it as the lead of the arm refused in the push cycle. A start sampled at the ports up to the
# edge after the decision is a start before the arm, and one sampled on the second edge after it or later comes
# after the arm.
ARM_DECISION_EDGES = 6


@dataclass
class Occasion:
    configuration: g.Configuration
    stream: list
    arm_cycle: int  # None when the arm takes effect before the stream
    sources: list  # stream repetition that each antenna contributes to each processed repetition
    first_roots: list = None  # first root slot of each antenna's share, 0 for every share without it


def fault_settings(repetitions=FAULT_REPETITIONS, roots=1):
    accept = [0xFFFF] * (repetitions - 1) + [0] + list(g.DEFAULT_ACCEPT[repetitions:])
    return g.Configuration(roots=roots, repetitions=repetitions, windows=16, ncs=8, symbol_cycles=1024,
                           noise_clip=0, entry_factor=0, accept=accept, drop=[0] * g.MAX_REPETITIONS)


def spread(first, span=FAULT_SPAN):
    return tuple(first + n * (span - 1) // (g.SUBCARRIERS - 1) for n in range(g.SUBCARRIERS))


def preamble(amplitude, delay):
    return g.quantize(amplitude * g.preamble_spectrum(FAULT_ROOT, 0, delay))


def noise(generator, count=g.SUBCARRIERS, sigma=40.0):
    return g.quantize(sigma * (generator.standard_normal(count) + 1j * generator.standard_normal(count)))


def one_user_stream(antenna, generator, first=FAULT_FIRST, span=FAULT_SPAN):
    """The antenna carries a preamble at amplitude 300 whose delay grows by 19 samples a repetition, from its
    own first cycle and over its own span, and the others noise of rms 40 in I and in Q from cycle FAULT_FIRST."""
    stream = []
    for repetition in range(1, FAULT_REPETITIONS + 1):
        bursts = [g.Burst(True, noise(generator), spread(FAULT_FIRST)) for _ in range(g.ANTENNAS)]
        bursts[antenna] = g.Burst(True, preamble(300, 10 + 19 * repetition), spread(first, span))
        stream.append(bursts)
    return stream


def every_user_stream(generator, timing=None, repetitions=FAULT_REPETITIONS):
    """Every antenna carries a preamble at amplitude 200, with a delay of its own that grows by seven samples a
    repetition, and noise of rms 40 in I and in Q. Without the noise a preamble adds next to nothing away from
    its own peak, and an antenna's share would not show at every survivor. timing gives each antenna's first
    cycle and span, FAULT_FIRST and FAULT_SPAN by default."""
    timing = timing or [(FAULT_FIRST, FAULT_SPAN)] * g.ANTENNAS
    stream = []
    for repetition in range(1, repetitions + 1):
        bursts = []
        for antenna in range(g.ANTENNAS):
            received = 200 * g.preamble_spectrum(FAULT_ROOT, 0, 5 + 7 * repetition + 40 * antenna)
            received = received + 40.0 * (generator.standard_normal(g.SUBCARRIERS)
                                          + 1j * generator.standard_normal(g.SUBCARRIERS))
            bursts.append(g.Burst(True, g.quantize(received), spread(*timing[antenna])))
        stream.append(bursts)
    return stream


def lose_start(burst, generator):
    return g.Burst(False, burst.samples, burst.cycles)


def miss_repetition(burst, generator):
    return g.Burst(False, NO_SAMPLES, ())


def start_again(burst, generator):
    # with the 61st subcarrier, less than 256 cycles after the first start
    return g.Burst(True, burst.samples, burst.cycles, (0, 60))


def add_stray_start(burst, generator):
    # one subcarrier with a start, 400 cycles after the repetition's first
    return g.Burst(True, np.vstack([burst.samples, noise(generator, 1)]), burst.cycles + (burst.cycles[0] + 400,),
                   (0, g.SUBCARRIERS))


def own_data(repetitions=FAULT_REPETITIONS):
    return [[index] * g.ANTENNAS for index in range(repetitions)]


def without(sources, antenna, repetition):
    changed = [list(row) for row in sources]
    changed[repetition][antenna] = None
    return changed


def silenced(stream, antenna, repetition):
    """The stream with zeros in place of the antenna's subcarriers of one repetition."""
    changed = [list(row) for row in stream]
    burst = changed[repetition][antenna]
    changed[repetition][antenna] = g.Burst(burst.start, np.zeros_like(burst.samples), burst.cycles, burst.starts)
    return changed


def occasion_reports(model, occasion):
    target = g.reset_registers()
    target.update(occasion.configuration.register_writes())
    writes = [(address, value) for address, value in sorted(target.items()) if model.registers[address] != value]
    for address, value in writes:
        model.write(address, value)
    assert model.arm()
    reports = model.run(occasion.stream, arm_cycle=occasion.arm_cycle)
    model.write(g.ADDRESS_STATUS, g.STATUS_INPUT_ERROR | g.STATUS_TIMEOUT)
    return writes, reports


def fault_occasions(name, occasions, arm_leads=None):
    """A folder of occasions, each armed after its group of writes and fed its own repetitions of the stream.
    Each occasion must process all its repetitions, every antenna must contribute what the occasion lists, and
    the reports must show the share of every antenna that contributes to a repetition: they change when its
    subcarriers of that repetition are zeros."""
    model = g.GinanPrd()
    groups, stream, reports = [], [], []
    for number, occasion in enumerate(occasions):
        writes, words = occasion_reports(model, occasion)
        end = g.decode_report(words[-1])
        assert end["repetitions"] == occasion.configuration.repetitions and not end["timeout"], (name, end)
        found = [trace.sources for trace in model.trace]
        assert found == occasion.sources, (name, number, found, occasion.sources)
        first_roots = occasion.first_roots or [[0] * g.ANTENNAS for _ in occasion.sources]
        found = [[first if source is not None else 0 for first, source in zip(trace.first_roots, trace.sources)]
                 for trace in model.trace]
        assert found == first_roots, (name, number, found, first_roots)
        for repetition, sources in enumerate(occasion.sources):
            for antenna, source in enumerate(sources):
                if source is not None:
                    quiet = Occasion(occasion.configuration, silenced(occasion.stream, antenna, source),
                                     occasion.arm_cycle, occasion.sources)
                    _, changed = occasion_reports(g.GinanPrd(), quiet)
                    assert changed[:-1] != words[:-1], (name, number, repetition, antenna)
        groups.append(writes)
        stream += occasion.stream
        assert end["occasion"] == number + 1
        reports += words
    assert len({len(occasion.stream) for occasion in occasions}) == 1 and len(groups) <= 8, name
    case = Case(name, groups, stream, reports, arm_leads=arm_leads)
    flags = [g.decode_report(word)["input_error"] for word in reports if word >> 46 == g.END_KIND]
    case.summary = f"{len(groups)} occasions, {count_detections(reports)} detections, input error flags {flags}"
    return case


def faulted_occasions(fault, antennas, leads, generator):
    """Antenna a of each occasion has the fault in its repetition 2 (stream repetition 1), leads cycles ahead of
    the others, and must contribute zero to that repetition and its own data to every other."""
    occasions = []
    for antenna, lead in zip(antennas, leads):
        stream = one_user_stream(antenna, generator, FAULT_FIRST - lead)
        stream[1][antenna] = fault(stream[1][antenna], generator)
        occasions.append(Occasion(fault_settings(), stream, None, without(own_data(), antenna, 1)))
    return occasions


def one_fault(name, fault, antennas, leads, seed):
    generator = np.random.default_rng(seed)
    return fault_occasions(name, faulted_occasions(fault, antennas, leads, generator))


def lost_start():
    # in step with the others, then 60 cycles ahead of them and 60 behind
    return one_fault("lost_start", lose_start, [0, 1, 2, 3, 1, 3, 0, 2], [0, 0, 0, 0, 60, 60, -60, -60], 1401)


def missed_repetition():
    return one_fault("missed_repetition", miss_repetition, [0, 1, 2, 3], [0] * 4, 1501)


def unwritten_tail(burst, first, span, after, generator, sigma):
    """The burst's 139 subcarriers from cycle first over span cycles, then a start and more subcarriers of noise
    in the cycles after, which must not be written."""
    return g.Burst(True, np.vstack([burst.samples, noise(generator, len(after), sigma)]),
                   spread(first, span) + tuple(after), (0, g.SUBCARRIERS))


def second_start():
    # The first four occasions start again with the 61st subcarrier. In the last four, antenna a sends its
    # subcarriers of repetition 2 back to back from cycle 200 and starts again in cycle 339, 139 cycles after
    # the opening, with 40 more subcarriers up to cycle 378. The others' 139th comes in cycle 379, and the roots
    # read a's share later still, so a contributes its own data only if none of the 40 is written.
    generator = np.random.default_rng(1601)
    occasions = faulted_occasions(start_again, [0, 1, 2, 3], [0] * 4, generator)
    for antenna in range(g.ANTENNAS):
        stream = one_user_stream(antenna, generator)
        stream[1][antenna] = unwritten_tail(stream[1][antenna], FAULT_FIRST, g.SUBCARRIERS, range(339, 379), generator,
                                            300.0)
        occasions.append(Occasion(fault_settings(), stream, None, own_data()))
    return fault_occasions("second_start", occasions)


def stray_start():
    generator = np.random.default_rng(1701)
    occasions = []
    for antenna in range(g.ANTENNAS):
        stream = every_user_stream(generator)
        stream[1][antenna] = add_stray_start(stream[1][antenna], generator)
        occasions.append(Occasion(fault_settings(), stream, None, own_data()))

    # Three roots with every 139th subcarrier 700 cycles after the start, so repetition 1 keeps its half up to
    # cycle 553 of symbol 1. In repetition 2 antenna 1 sends its subcarriers back to back from cycle 200 and
    # the others complete in cycle 580, and the repetition waits for repetition 1 from cycle 401. Antenna 1's
    # start in cycle 476 opens nothing, since both halves are taken, and its 40 subcarriers from there must not
    # be written over its waiting share.
    stream = every_user_stream(generator, [(FAULT_FIRST, timed_span(700))] * g.ANTENNAS)
    timing = [(FAULT_FIRST, timed_span(380))] * g.ANTENNAS
    timing[1] = (FAULT_FIRST, g.SUBCARRIERS)
    stream[1] = every_user_stream(generator, timing, 1)[0]
    stream[1][1] = unwritten_tail(stream[1][1], FAULT_FIRST, g.SUBCARRIERS, range(476, 516), generator, 200.0)
    occasions.append(Occasion(fault_settings(roots=HELD_ROOTS), stream, None, own_data()))
    return fault_occasions("stray_start", occasions)


def early_start():
    # Antenna a starts every repetition ahead of the others, and the arm takes effect between its start of the
    # first repetition and theirs. The arm lead is the time from the ring edge that takes the arm's eighth byte
    # to the edge that samples a's first start, in whole cycles, rounded down. With a 4 cycles ahead the lead is
    # 3 to 6 cycles, and with a 100 cycles ahead and its subcarriers spread over 280 cycles the eighth byte comes
    # 20 cycles after a's start. The first four occasions run four repetitions, and the stream's fifth comes
    # after their end report.
    generator = np.random.default_rng(1801)
    occasions, leads = [], []
    for antenna, ahead, span, arm_lead, repetitions in [(0, 4, 180, 3, 4), (1, 4, 180, 4, 4), (2, 4, 180, 5, 4),
                                                        (3, 4, 180, 6, 4), (1, 100, 280, -21, 5),
                                                        (2, 100, 280, -21, 5)]:
        first = FAULT_FIRST - ahead
        stream = one_user_stream(antenna, generator, first, span)
        # a's start is sampled on edge E + arm_lead + 1, where E is the last edge before the ring edge
        arm_cycle = first - (arm_lead + 1) + ARM_DECISION_EDGES + 2
        assert first < arm_cycle <= FAULT_FIRST
        occasions.append(Occasion(fault_settings(repetitions), stream, arm_cycle,
                                  without(own_data(repetitions), antenna, 0)))
        leads.append(arm_lead)
    return fault_occasions("early_start", occasions, leads)


def late_writes():
    # Shares that are still being written when a repetition opens, or whose start comes late.
    # 1. Antenna 3 starts 40 cycles after the others with its subcarriers spread over 990 cycles, so the others
    #    open the next repetition five cycles before its 139th subcarrier. It goes on writing in its half and
    #    reaches the third root of its repetition.
    # 2. Antenna 1 sends a stray start on its own subcarrier in cycle 400 of repetition 2 while every antenna is
    #    still writing, with the subcarriers spread over 560 cycles. The others complete repetition 2.
    # 3. The subcarriers come every other cycle, and antenna 2's 138th of repetition 3 carries a stray start,
    #    two cycles before the others' 139th, which still complete the repetition.
    # 4. Antenna 0 starts 255 cycles after the others with its subcarriers back to back, and reaches the second
    #    root of every repetition, the last one's included.
    generator = np.random.default_rng(2001)
    occasions = []

    stream = every_user_stream(generator, [(FAULT_FIRST, 560)] * 3 + [(FAULT_FIRST + 40, 990)])
    assert FAULT_FIRST + 40 + 989 == fault_settings().symbol_cycles + FAULT_FIRST + 5
    occasions.append(Occasion(fault_settings(roots=3), stream, None, own_data(), [[0, 0, 0, 2]] * FAULT_REPETITIONS))

    stream = every_user_stream(generator, [(FAULT_FIRST, 560)] * g.ANTENNAS)
    burst = stream[1][1]
    stray = min(range(g.SUBCARRIERS), key=lambda n: abs(burst.cycles[n] - FAULT_FIRST - 400))
    stream[1][1] = g.Burst(True, burst.samples, burst.cycles, (0, stray))
    occasions.append(Occasion(fault_settings(), stream, None, without(own_data(), 1, 1)))

    stream = every_user_stream(generator, [(FAULT_FIRST, 277)] * g.ANTENNAS)
    burst = stream[2][2]
    assert burst.cycles[137] - burst.cycles[0] >= g.START_SPACING and burst.cycles[138] - burst.cycles[137] == 2
    stream[2][2] = g.Burst(True, burst.samples, burst.cycles, (0, 137))
    occasions.append(Occasion(fault_settings(), stream, None, without(own_data(), 2, 2)))

    stream = every_user_stream(generator, [(FAULT_FIRST + 255, g.SUBCARRIERS)] + [(FAULT_FIRST, FAULT_SPAN)] * 3)
    occasions.append(Occasion(fault_settings(roots=2), stream, None, own_data(), [[1, 0, 0, 0]] * FAULT_REPETITIONS))
    return fault_occasions("late_writes", occasions)


def start_faults():
    # One occasion for the gate-level comparison: antenna 1 loses the start of repetition 2, antenna 0 misses
    # repetition 3 and antenna 2 starts it again with its 61st subcarrier, and antenna 3 sends a stray start 400
    # cycles after the start of repetition 4.
    generator = np.random.default_rng(1901)
    stream = every_user_stream(generator)
    stream[1][1] = lose_start(stream[1][1], generator)
    stream[2][0] = miss_repetition(stream[2][0], generator)
    stream[2][2] = start_again(stream[2][2], generator)
    stream[3][3] = add_stray_start(stream[3][3], generator)
    sources = without(without(without(own_data(), 1, 1), 0, 2), 2, 2)
    return fault_occasions("start_faults", [Occasion(fault_settings(), stream, None, sources)])



# Held shares and refused openings
#
# Three roots and four repetitions, with each repetition's 139th subcarrier span cycles after its start, so
# that the shares end near the next opening or while the roots of the repetition before still run.
HELD_ROOTS = 3
HELD_REPETITIONS = 4


def held_settings():
    return fault_settings(HELD_REPETITIONS, HELD_ROOTS)


def timed_span(span):
    """spread's span argument for a 139th subcarrier span cycles after the first."""
    return span + 1


def slot_user_stream(antenna, generator, span, slot=2):
    """Antenna a carries a preamble of slot's root at amplitude 300 whose delay grows by 19 samples a
    repetition, and the others noise of rms 40, every antenna with its 139th subcarrier span cycles after its
    first."""
    stream = []
    for repetition in range(1, HELD_REPETITIONS + 1):
        bursts = [g.Burst(True, noise(generator), spread(FAULT_FIRST, timed_span(span))) for _ in range(g.ANTENNAS)]
        samples = g.quantize(300 * g.preamble_spectrum(slot + 1, 0, 10 + 19 * repetition))
        bursts[antenna] = g.Burst(True, samples, spread(FAULT_FIRST, timed_span(span)))
        stream.append(bursts)
    return stream


def every_slot_stream(generator, timing, repetitions=HELD_REPETITIONS):
    """Every antenna a carries a preamble of slot (a mod 3)'s root at amplitude 200 with a delay of
    5 + 7r + 40a samples, and noise of rms 40. timing gives each antenna's first cycle and the cycles from it
    to its 139th subcarrier."""
    stream = []
    for repetition in range(1, repetitions + 1):
        bursts = []
        for antenna, (first, span) in enumerate(timing):
            received = 200 * g.preamble_spectrum(antenna % HELD_ROOTS + 1, 0, 5 + 7 * repetition + 40 * antenna)
            received = received + 40.0 * (generator.standard_normal(g.SUBCARRIERS)
                                          + 1j * generator.standard_normal(g.SUBCARRIERS))
            bursts.append(g.Burst(True, g.quantize(received), spread(first, timed_span(span))))
        stream.append(bursts)
    return stream


def nearest_subcarrier(burst, cycle):
    return min(range(len(burst.cycles)), key=lambda n: abs(burst.cycles[n] - cycle))


def held_shares():
    # 1. Antenna a sends only 138 subcarriers of repetition 2 and its first subcarrier of repetition 3 without a
    #    start. That subcarrier is its 139th, sampled on the edge that opens repetition 3, so the share of
    #    repetition 2 is held, and the next subcarrier, without a start, discards it. Antenna a contributes
    #    zero to repetitions 2 and 3, with the input error flag.
    # 2. Antenna a starts 200 cycles after the others, whose 139th subcarrier comes 736 cycles after their
    #    start, and its own 139th comes five cycles after the next opening, so its share is held and completes
    #    with its next start, after the second root has started and before the third. In the last repetition
    #    no repetition opens after it, and its share completes at once, before the second root.
    generator = np.random.default_rng(2101)
    occasions = []
    for antenna in range(g.ANTENNAS):
        stream = slot_user_stream(antenna, generator, 560)
        burst = stream[1][antenna]
        stream[1][antenna] = g.Burst(True, burst.samples[:g.SUBCARRIERS - 1], burst.cycles[:g.SUBCARRIERS - 1])
        stream[2][antenna] = lose_start(stream[2][antenna], generator)
        sources = without(without(own_data(HELD_REPETITIONS), antenna, 1), antenna, 2)
        occasions.append(Occasion(held_settings(), stream, None, sources))

    late = FAULT_FIRST + 200
    late_span = fault_settings().symbol_cycles + FAULT_FIRST + 5 - late
    for antenna in range(g.ANTENNAS):
        timing = [(FAULT_FIRST, 736)] * g.ANTENNAS
        timing[antenna] = (late, late_span)
        stream = every_slot_stream(generator, timing)
        first_roots = [[0] * g.ANTENNAS for _ in range(HELD_REPETITIONS)]
        for row in first_roots:
            row[antenna] = 2
        first_roots[-1][antenna] = 1
        occasions.append(Occasion(held_settings(), stream, None, own_data(HELD_REPETITIONS), first_roots))
    return fault_occasions("held_shares", occasions)


def stray_roots():
    # 1. Every antenna completes repetition 2 600 cycles after its start, and antenna s sends one more
    #    subcarrier with a start 700 cycles after it, which opens a repetition in the half of repetition 1.
    #    The stream's start of repetition 3 comes 324 cycles later, while the roots of repetition 2 still run,
    #    so it opens in the stray repetition's half, where only antenna s is still writing. Every antenna
    #    contributes its own data to every repetition, and antenna s's next start is an input error.
    # 2. With the 139th subcarrier 700 cycles after the start, antenna s's subcarrier 300 cycles after the
    #    start of repetition 2 carries a start while repetition 1 keeps its half for its roots, up to cycle 553
    #    of the symbol, and every antenna still writes repetition 2, so the start opens nothing. Only antenna s
    #    loses its share of repetition 2, with the input error flag.
    generator = np.random.default_rng(2201)
    occasions = []
    for antenna in range(g.ANTENNAS):
        stream = every_slot_stream(generator, [(FAULT_FIRST, 600)] * g.ANTENNAS)
        burst = stream[1][antenna]
        stream[1][antenna] = g.Burst(True, np.vstack([burst.samples, noise(generator, 1)]),
                                     burst.cycles + (burst.cycles[0] + 700,), (0, g.SUBCARRIERS))
        occasions.append(Occasion(held_settings(), stream, None, own_data(HELD_REPETITIONS)))

    for antenna in range(g.ANTENNAS):
        stream = every_slot_stream(generator, [(FAULT_FIRST, 700)] * g.ANTENNAS)
        burst = stream[1][antenna]
        stray = nearest_subcarrier(burst, FAULT_FIRST + 300)
        stream[1][antenna] = g.Burst(True, burst.samples, burst.cycles, (0, stray))
        occasions.append(Occasion(held_settings(), stream, None, without(own_data(HELD_REPETITIONS), antenna, 1)))
    return fault_occasions("stray_roots", occasions)


def start_on(stream, antenna, repetition, cycle):
    """Moves the antenna's subcarrier nearest the cycle of its symbol onto it and gives it a start."""
    burst = stream[repetition][antenna]
    n = nearest_subcarrier(burst, cycle)
    cycles = burst.cycles[:n] + (cycle,) + burst.cycles[n + 1:]
    starts = (0, n) if n else (0,)
    stream[repetition][antenna] = g.Burst(True, burst.samples, cycles, starts)


def add_starts(stream, antenna, repetition, cycles, generator):
    """Adds one subcarrier with a start in each of the cycles, after the antenna's others."""
    burst = stream[repetition][antenna]
    count = len(burst.samples)
    stream[repetition][antenna] = g.Burst(True, np.vstack([burst.samples, noise(generator, len(cycles))]),
                                          burst.cycles + tuple(cycles),
                                          (0,) + tuple(range(count, count + len(cycles))))


def opening_bounds():
    # Outcomes a few cycles either side of the bounds of the held share and of the openings, each outside the
    # band in which the model refuses. Five repetitions are sent for four, so that an occasion that loses one
    # still processes four, and the fifth of the others arrives while their last repetition is processed.
    # 1. With the 139th subcarrier 700 cycles after the start, repetition 1 keeps its half until cycle 1577
    #    (cycle 553 of symbol 1). Antennas 1 and 2 send a start on cycle 1574, while every antenna writes
    #    repetition 2, which opens nothing. Both lose repetition 2.
    # 2. The same on cycle 1580 opens a repetition in the half of repetition 1 with both still writing it, so
    #    the start of repetition 3 opens nothing, and the stream's repetitions 4 and 5 are processed as 3 and 4.
    # 3. Antenna 0 sends a stray start on cycle 1924, antenna 1 joins it on cycle 1974 and starts again on
    #    cycle 2173, and antenna 2's start on cycle 2180 finds antenna 0 alone still writing, so it opens a
    #    repetition in the stray repetition's half. Antenna 2's start of repetition 3 is then a second start,
    #    so antenna 2 contributes zero to repetition 3.
    # 4. The same with antenna 1's second start on cycle 2179, so that two antennas still write and antenna
    #    2's start opens nothing. Repetition 3 then opens in the stray half with every antenna.
    # 5. Antenna 0 starts 255 cycles after the others, and its 139th subcarrier comes on the edge that opens
    #    the next repetition, so its share is held until its next start and it reaches the third root. In the
    #    last repetition no start opens a repetition, and its share completes at once.
    # 6. The same one cycle earlier completes at once, and antenna 0 reaches the second root.
    # 7. Antenna 0 starts 200 cycles after the others with its 139th five cycles after the next opening, and
    #    sends nothing in repetition 2. Its held share of repetition 1 completes 256 cycles after that opening,
    #    before the third root, and it contributes zero to repetition 2.
    # 8. Antenna 3 starts 250 cycles after the others and antenna 0's stray start 400 cycles into repetition
    #    2 opens a repetition 149 cycles before antenna 3's 139th subcarrier, which is held and completes 256
    #    cycles after the stray start, before the third root of repetition 2.
    generator = np.random.default_rng(2301)
    repetitions = HELD_REPETITIONS + 1
    settings = held_settings()
    own = own_data(repetitions)[:HELD_REPETITIONS]
    occasions = []

    for cycle in (1574, 1580):
        stream = every_slot_stream(generator, [(FAULT_FIRST, 700)] * g.ANTENNAS, repetitions)
        for antenna in (1, 2):
            start_on(stream, antenna, 1, cycle - settings.symbol_cycles)
        sources = without(without(own, 1, 1), 2, 1)
        if cycle == 1580:
            sources = sources[:2] + own_data(repetitions)[3:]
        occasions.append(Occasion(settings, stream, None, sources))

    for again, sources in ((2173, without(own, 2, 2)), (2179, own)):
        stream = every_slot_stream(generator, [(FAULT_FIRST, 600)] * g.ANTENNAS, repetitions)
        add_starts(stream, 0, 1, [900], generator)
        add_starts(stream, 1, 1, [950, again - settings.symbol_cycles], generator)
        add_starts(stream, 2, 1, [2180 - settings.symbol_cycles], generator)
        occasions.append(Occasion(settings, stream, None, sources))

    opening = settings.symbol_cycles + FAULT_FIRST
    for last, root in ((opening, 2), (opening - 1, 1)):
        late = FAULT_FIRST + g.START_SPACING - 1
        stream = every_slot_stream(generator, [(late, last - late)] + [(FAULT_FIRST, 736)] * 3, repetitions)
        first_roots = [[root, 0, 0, 0] for _ in range(HELD_REPETITIONS)]
        first_roots[-1][0] = 1
        occasions.append(Occasion(settings, stream, None, own, first_roots))

    stream = every_slot_stream(generator, [(FAULT_FIRST + 200, 829)] + [(FAULT_FIRST, 736)] * 3, repetitions)
    stream[1][0] = g.Burst(False, NO_SAMPLES, ())
    first_roots = [[2, 0, 0, 0], [0, 0, 0, 0], [2, 0, 0, 0], [1, 0, 0, 0]]
    occasions.append(Occasion(settings, stream, None, without(own, 0, 1), first_roots))

    stream = every_slot_stream(generator, [(FAULT_FIRST, 179)] * 3 + [(FAULT_FIRST + 250, 299)], repetitions)
    add_starts(stream, 0, 1, [FAULT_FIRST + 400], generator)
    occasions.append(Occasion(settings, stream, None, own, [[0, 0, 0, 2]] * HELD_REPETITIONS))
    return fault_occasions("opening_bounds", occasions)


def late_antennas():
    # One root and five repetitions, with six sent, and the next repetition opened on cycle 200 of each symbol.
    # 1. Every antenna's 139th subcarrier comes 2 cycles before the stream's next start, and antenna 0 sends a
    #    stray start near cycle 600 of repetition 2, which opens a repetition in the half of repetition 1.
    #    Repetition 2's half stays in use while the other antennas write it, so the next start opens its
    #    repetition in the stray half, and only antenna 0 loses repetition 2.
    # 2. The same with the 139th subcarrier one cycle before the next start.
    # 3. The same with antennas 1 to 3 starting 100 cycles late and their 139th 30 cycles after the next start.
    # 4. No fault, antenna 0 with its 139th 2 cycles before the next opening and antennas 1 to 3 starting 100
    #    cycles late with their 139th 30 cycles after it. Their shares are held until their next starts, and
    #    each repetition waits for them, so every antenna contributes to every repetition.
    # 5. Antenna 3 starts 40 cycles late with its 139th 30 cycles after the next opening and loses its start of
    #    repetition 3. Its held share of repetition 2 is discarded by its first subcarrier of repetition 3, so
    #    it contributes zero to both.
    # 6. Antenna 3 as in 5 loses its start of repetition 2, and its first subcarrier of it comes 3 cycles
    #    before its held share of repetition 1 would count, 256 cycles after the opening. It contributes zero
    #    to repetitions 1 and 2.
    # 7. The same 3 cycles after that edge: the held share counts and repetition 1 waits for it.
    # 8. In stream repetition 5, antennas 0 to 2 send their 139th subcarrier 6 cycles before the next opening,
    #    and antenna 3 starts on cycle 400 and is held 40 cycles after it. Stream repetition 6 comes within 138
    #    cycles on antennas 0 to 2, so its gathering cycles end before antenna 3's next start on cycle 450. The
    #    held repetition still goes ahead first, as the fifth, with every antenna.
    generator = np.random.default_rng(2401)
    repetitions = FAULT_REPETITIONS + 1
    settings = fault_settings()
    symbol = settings.symbol_cycles
    own = own_data(repetitions)[:FAULT_REPETITIONS]
    occasions = []

    for timing in ([(FAULT_FIRST, symbol - 2)] * g.ANTENNAS, [(FAULT_FIRST, symbol - 1)] * g.ANTENNAS,
                   [(FAULT_FIRST, symbol - 2)] + [(FAULT_FIRST + 100, symbol - 70)] * 3):
        stream = every_user_stream(generator, [(first, timed_span(span)) for first, span in timing], repetitions)
        start_on(stream, 0, 1, FAULT_FIRST + 400)
        occasions.append(Occasion(settings, stream, None, without(own, 0, 1)))

    timing = [(FAULT_FIRST, symbol - 2)] + [(FAULT_FIRST + 100, symbol - 70)] * 3
    stream = every_user_stream(generator, [(first, timed_span(span)) for first, span in timing], repetitions)
    occasions.append(Occasion(settings, stream, None, own))

    timing = [(FAULT_FIRST, symbol - 2)] * 3 + [(FAULT_FIRST + 40, symbol - 10)]
    stream = every_user_stream(generator, [(first, timed_span(span)) for first, span in timing], repetitions)
    stream[2][3] = lose_start(stream[2][3], generator)
    occasions.append(Occasion(settings, stream, None, without(without(own, 3, 1), 3, 2)))

    for offset, sources in ((-3, without(without(own, 3, 0), 3, 1)), (3, without(own, 3, 1))):
        stream = every_user_stream(generator, [(first, timed_span(span)) for first, span in timing], repetitions)
        burst = stream[1][3]
        first = FAULT_FIRST + g.START_SPACING + offset
        stream[1][3] = g.Burst(False, burst.samples, spread(first, FAULT_FIRST + 40 + symbol - 10 - first))
        occasions.append(Occasion(settings, stream, None, sources))

    occasions.append(Occasion(settings, overtaken_stream(generator, repetitions), None, own))
    return fault_occasions("late_antennas", occasions)


def overtaken_stream(generator, repetitions):
    """A stream whose fifth repetition waits for antenna 3's held share while the sixth is ready first."""
    symbol = fault_settings().symbol_cycles
    stream = every_user_stream(generator, None, repetitions)
    timing = [(FAULT_FIRST, symbol - 6)] * 3 + [(FAULT_FIRST + 200, symbol + 40 - 200)]
    retimed = every_user_stream(generator, [(first, timed_span(span)) for first, span in timing], 2)
    stream[4] = retimed[0]
    for antenna in range(3):
        burst = retimed[1][antenna]
        stream[5][antenna] = g.Burst(True, burst.samples, spread(FAULT_FIRST, timed_span(g.SUBCARRIERS - 1)))
    burst = stream[5][3]
    stream[5][3] = g.Burst(True, burst.samples, spread(FAULT_FIRST + 250))
    return stream


LATE_ROOTS_CYCLES = 4352


def late_roots():
    # 1. Sixteen roots at the shortest symbol for them, seven repetitions and no fault. In stream repetition 5,
    #    antennas 0, 2 and 3 send their 139th subcarrier 20 cycles before the next opening and antenna 1 starts
    #    on cycle 400 and is held 40 cycles after it. In stream repetition 6, antennas 0 and 3 come within 138
    #    cycles, and antennas 1 and 2 start on cycle 450 with their 139th held 100 cycles after the next
    #    opening. Repetition 5 goes ahead first and leaves its half in time for the stream's seventh start.
    #    Repetition 6 waits for it, and antennas 1 and 2 contribute from its first root after their next starts.
    # 2. One root at 1024 cycles, as late_antennas' eighth occasion with antenna 3 missing stream repetition 6,
    #    so that its held share counts 256 cycles after the opening.
    generator = np.random.default_rng(2501)
    repetitions = 7
    settings = replace(fault_settings(repetitions, roots=16), symbol_cycles=LATE_ROOTS_CYCLES)
    symbol = settings.symbol_cycles
    stream = every_user_stream(generator, None, repetitions)
    retimed = every_user_stream(generator, [(FAULT_FIRST, timed_span(symbol - 20))] * g.ANTENNAS, 3)
    stream[4] = retimed[0]
    stream[4][1] = g.Burst(True, stream[4][1].samples, spread(FAULT_FIRST + 200, timed_span(symbol + 40 - 200)))
    late = spread(FAULT_FIRST + 250, timed_span(symbol + 100 - 250))
    stream[5] = [g.Burst(True, burst.samples, late if antenna in (1, 2) else spread(FAULT_FIRST, timed_span(138)))
                 for antenna, burst in enumerate(retimed[1])]
    for antenna in (1, 2):
        stream[6][antenna] = g.Burst(True, stream[6][antenna].samples, spread(FAULT_FIRST + 250))
    first_roots = [[0] * g.ANTENNAS for _ in range(repetitions)]
    first_roots[5] = [0, 1, 1, 0]
    occasions = [Occasion(settings, stream, None, own_data(repetitions), first_roots)]

    stream = overtaken_stream(generator, repetitions)
    stream[5][3] = miss_repetition(stream[5][3], generator)
    occasions.append(Occasion(fault_settings(), stream, None, own_data(repetitions)[:FAULT_REPETITIONS]))
    return fault_occasions("late_roots", occasions)


def registers():
    model = g.GinanPrd()
    values = [(address, model.read(address)[1]) for address in g.READABLE_ADDRESSES]
    return Case("registers", expected_registers=values,
                summary=f"{len(values)} registers at their reset values")


CASES = [workload, idle, core_reset, ring_reset, collisions, list_full, backpressure,
         single_repetition, threshold_edge, rotation_ties, two_occasions, predecessor, errors, late_error,
         refused_arm, lost_start, missed_repetition, second_start, stray_start, early_start, late_writes,
         start_faults, held_shares, stray_roots, opening_bounds, late_antennas, late_roots, registers]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("names", nargs="*", help="cases to build, all by default")
    arguments = parser.parse_args()
    unknown = sorted(set(arguments.names) - {build.__name__ for build in CASES})
    if unknown:
        parser.error(f"no such case: {' '.join(unknown)}")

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
