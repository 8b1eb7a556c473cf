import numpy as np
import pytest

import ginan_model as g


def run_occasion(users, configuration=None, repetitions=None, sigma=24, seed=1,
                 consumer_ready=True, stream=None):
    configuration = configuration or g.Configuration()
    model = g.GinanPrd()
    for address, value in configuration.register_writes():
        model.write(address, value)
    assert model.arm()
    if stream is None:
        stream = g.make_stream(users, repetitions or configuration.repetitions, sigma, seed)
    reports = [g.decode_report(word) for word in model.run(stream, consumer_ready)]
    assert reports[-1]["kind"] == "end"
    return model, reports[:-1], reports[-1]


def near(b, target, tolerance=1):
    return min((b - target) % 256, (target - b) % 256) <= tolerance


# Root and transform

def test_root_phase_is_constant_over_subcarriers():
    for u in range(1, 139):
        cosine, sine = g.root_multiplier(g.modular_inverse(u))
        product = np.fft.fft(g.zadoff_chu(u)) * (cosine + 1j * sine)
        deviation = np.angle(product / product[0], deg=True)
        assert np.abs(deviation).max() < 360 / 1024, u


def test_undelayed_preamble_peaks_at_bin_zero():
    for u in range(1, 139):
        samples = g.quantize(300 * g.preamble_spectrum(u, 0, 0.0))
        powers, _, _ = g.correlate(samples, [g.modular_inverse(u)], 64)
        assert np.argmax(powers[0]) == 0, u


def test_transform_matches_inverse_fft():
    generator = np.random.default_rng(7)
    real = generator.integers(-23000, 23000, (64, 256))
    imag = generator.integers(-23000, 23000, (64, 256))
    real[:, 139:] = 0
    imag[:, 139:] = 0
    out_real, out_imag = g.inverse_transform(real, imag)
    natural = np.empty((64, 256), dtype=complex)
    natural[:, g.BIT_REVERSED] = out_real + 1j * out_imag
    reference = 256 * np.fft.ifft(real + 1j * imag, axis=-1) / 64
    error = natural - reference

    # The scaled butterflies round halves up, which adds a bias of up to about
    # 6 LSB on the bins near 0 on top of the rounding noise.
    assert np.abs(error.real).max() <= 12
    assert np.abs(error.imag).max() <= 12
    assert np.sqrt(np.mean(np.abs(error) ** 2)) <= 2.5


def test_taper_and_quarter_tables():
    assert g.TAPER == g.TAPER[::-1]
    assert g.TAPER[34] == 512
    assert g.TAPER[69] == 1023
    assert g.QUARTER_SINE[256] == 2047
    assert g.TWIDDLE_QUARTER[64] == 16384
    assert [g.twiddle(t) for t in (0, 64, 128, 192)] == [(16384, 0), (0, 16384), (-16384, 0), (0, -16384)]


# Windows

def test_window_example():
    bins = {w: [b for b in range(256) if g.window_of(b, 13, 10) == w] for w in (0, 8, 9)}
    assert bins[0] == list(range(0, 24))
    assert bins[9] == list(range(41, 64))
    assert bins[8] == list(range(64, 88))


def test_undelayed_user_of_last_window_is_reported():
    assert g.window_of(68, 34, 4) == 3
    configuration = g.Configuration(roots=4, repetitions=4)
    _, detections, end = run_occasion([g.User(2, 102, 0.0, 6.0)], configuration, seed=13)
    assert [(d["slot"], d["bin"]) for d in detections] == [(1, 68)]
    assert end["detections"] == 1


def test_delay_lands_on_its_bin():
    for b, shift in ((40, 0), (232, 34), (255, 13), (70, 104)):
        samples = g.quantize(300 * g.preamble_spectrum(3, shift, g.delay_of_bin(b, shift)))
        powers, _, _ = g.correlate(samples, [g.modular_inverse(3)], 64)
        assert np.argmax(powers[0]) == b


# Detection

@pytest.mark.parametrize("noise_clip", [32, 64])
def test_strong_preamble_gives_one_report(noise_clip):
    configuration = g.Configuration(roots=4, noise_clip=noise_clip)
    for window in range(4):
        for delay in (1.7, 12.3, 25.9):
            shift = 34 * window
            user = g.User(4, shift, delay, 30.0)
            _, detections, end = run_occasion([user], configuration, sigma=8, seed=11 + window)
            assert len(detections) == 1, (window, delay)
            assert detections[0]["slot"] == 3
            assert detections[0]["repetition"] == 1
            assert near(detections[0]["bin"], round(256 * (delay - shift) / 139) % 256)
            assert end["detections"] == 1


def test_weak_user_beside_strong_one_needs_the_clip():
    users = [g.User(6, 0, 5.3, 20.0), g.User(6, 34, 20.7, 0.0)]
    _, detections, _ = run_occasion(users, sigma=8, seed=21)
    assert len(detections) == 2
    assert near(detections[0]["bin"], 10)
    assert near(detections[1]["bin"], 232)

    _, detections, _ = run_occasion(users, g.Configuration(noise_clip=0), sigma=8, seed=21)
    assert [d["bin"] for d in detections if near(d["bin"], 232)] == []


def test_close_users_in_narrow_windows():
    # Window 9 keeps only the stronger of its two users, and the weaker user
    # of window 8 must still be reported.
    configuration = g.Configuration(roots=1, ncs=13, windows=10)
    users = [g.User(1, 117, g.delay_of_bin(54, 117), -3.0),
             g.User(1, 117, g.delay_of_bin(60, 117), -6.0),
             g.User(1, 104, g.delay_of_bin(70, 104), -9.0)]
    _, detections, end = run_occasion(users, configuration, seed=31)
    bins = sorted(d["bin"] for d in detections)
    assert len(bins) == 2
    assert near(bins[0], 54)
    assert near(bins[1], 70)
    assert end["detections"] == 2


def test_last_repetition_decides_every_survivor():
    users = [g.User(u, 34 * (u % 4), 7.5 + u, -15.0) for u in range(1, 17)]
    stream = g.make_stream(users, 12, 24, 41)
    longer, _, _ = run_occasion(users, stream=stream)
    assert len(longer.trace[3].list_after) > 0

    short, _, end = run_occasion(users, g.Configuration(repetitions=4), stream=stream[:4])
    last = short.trace[3]
    assert last.entering > 0
    assert last.decisions[g.KEEP] == 0
    assert last.list_after == []
    assert end["repetitions"] == 4
    assert end["timeout"] == 0


def test_lost_subcarrier_costs_one_antenna_one_repetition():
    users = [g.User(2, 0, 4.0, -6.0), g.User(9, 34, 11.0, -10.0)]
    stream = g.make_stream(users, 12, 24, 51)
    burst = stream[4][2]
    stream[4][2] = g.Burst(True, np.delete(burst.samples, 70, axis=0))
    model, detections, end = run_occasion(users, stream=stream)
    assert end["repetitions"] == 12
    assert end["input_error"] == 1
    assert end["timeout"] == 0
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_INPUT_ERROR)

    log = model.stream_log
    assert not log[4]["powers"][2].any()
    assert (log[4]["noise_sums"][2] == log[3]["noise_sums"][2]).all()
    assert log[5]["powers"][2].any()
    assert len(detections) == 2


# Occasion rules

def test_queue_without_consumer_keeps_fifteen_detections():
    accept = list(g.DEFAULT_ACCEPT)
    accept[0] = 0x10
    configuration = g.Configuration(repetitions=1, entry_factor=0x10, accept=accept)
    stream = g.make_stream([], 1, 24, 61)
    _, everything, end = run_occasion([], configuration, stream=stream)
    assert len(everything) > 40
    assert end["dropped"] == 0

    model, detections, end = run_occasion([], configuration, stream=stream, consumer_ready=False)
    assert detections == everything[:15]
    assert end["dropped"] == 1
    assert end["detections"] == 15
    assert model.read(g.ADDRESS_DROPPED) == ("done", len(everything) - 15)
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_REPORT_DROPPED)


def test_repetition_no_antenna_completes_is_skipped():
    users = [g.User(2, 0, 4.0, -12.0), g.User(9, 34, 11.0, -14.0), g.User(13, 102, 30.0, -15.0)]
    stream = g.make_stream(users, 13, 24, 55)
    clean, clean_detections, _ = run_occasion(users, stream=stream[:7] + stream[8:])
    assert max(d["repetition"] for d in clean_detections) > 8

    stream[7] = [g.Burst(True, burst.samples[:100]) for burst in stream[7]]
    model, detections, end = run_occasion(users, stream=stream)
    assert detections == clean_detections
    assert end["repetitions"] == 12
    assert end["input_error"] == 1
    assert end["timeout"] == 0
    assert [t.stream_index for t in model.trace] == [0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12]
    for k in range(12):
        assert (model.stream_log[k]["noise_sums"] == clean.stream_log[k]["noise_sums"]).all()


@pytest.mark.parametrize("erroneous, late_repetitions, flagged", [(2, 0, 0), (2, 1, 1), (3, 1, 0)])
def test_error_after_the_last_repetition_counts_until_the_stop(erroneous, late_repetitions, flagged):
    configuration = g.Configuration(roots=4, repetitions=2)
    stream = g.make_stream([], 4, 24, 12)
    extra = stream[erroneous][1].samples
    stream[erroneous][1] = g.Burst(True, np.vstack([extra, extra[:1]]))
    model = g.GinanPrd()
    for address, value in configuration.register_writes():
        model.write(address, value)
    assert model.arm()
    end = g.decode_report(model.run(stream, late_repetitions=late_repetitions)[-1])
    assert end["repetitions"] == 2
    assert end["input_error"] == flagged
    assert end["timeout"] == 0
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_INPUT_ERROR if flagged else 0)
    assert len(model.trace) == 2


def silent_repetitions(count):
    return [[g.Burst(False, np.zeros((0, 2), dtype=np.int64))] * 4] * count


def test_stream_ending_early_times_out():
    users = [g.User(u, 34 * (u % 4), 7.5 + u, -10.0 if u % 4 == 0 else -15.0) for u in range(1, 17)]
    stream = g.make_stream(users, 12, 24, 45)
    _, complete, _ = run_occasion(users, stream=stream)
    assert any(d["repetition"] > 5 for d in complete)

    model, detections, end = run_occasion(users, stream=stream[:5])
    assert len(model.trace[4].list_after) > 0
    assert detections == [d for d in complete if d["repetition"] <= 5]
    assert end["detections"] == len(detections)
    assert end["repetitions"] == 5
    assert end["timeout"] == 1
    assert end["input_error"] == 0
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_TIMEOUT)


@pytest.mark.parametrize("before, between, outcome", [
    (1, 1, (8, 0)), (0, 3, (4, 1)), (3, 0, (0, 1)), (0, 2, None), (2, 0, None)])
def test_timeout_counts_from_the_last_processing_start(before, between, outcome):
    configuration = g.Configuration(roots=2, repetitions=8)
    stream = g.make_stream([], 8, 24, 45)
    stream = silent_repetitions(before) + stream[:4] + silent_repetitions(between) + stream[4:]
    if outcome is None:
        with pytest.raises(ValueError):
            run_occasion([], configuration, stream=stream)
        return
    _, _, end = run_occasion([], configuration, stream=stream)
    assert (end["repetitions"], end["timeout"]) == outcome


@pytest.mark.parametrize("address, value", [
    (g.ADDRESS_ROOTS, 0), (g.ADDRESS_ROOTS, 17), (g.ADDRESS_REPETITIONS, 13),
    (g.ADDRESS_WINDOWS, 0), (g.ADDRESS_NCS, 0), (g.ADDRESS_NCS, 140),
    (g.ADDRESS_WINDOWS, 5), (g.ADDRESS_SYMBOL_CYCLES, 4351)])
def test_arm_refusals(address, value):
    model = g.GinanPrd()
    model.write(address, value)
    assert not model.arm()
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_ARM_REFUSED)
    model.write(g.ADDRESS_STATUS, g.STATUS_ARM_REFUSED)
    assert model.read(g.ADDRESS_STATUS) == ("done", 0)


def test_arm_limits_accepted():
    model = g.GinanPrd()
    model.write(g.ADDRESS_SYMBOL_CYCLES, 4352)
    model.write(g.ADDRESS_WINDOWS, 16)
    model.write(g.ADDRESS_NCS, 8)
    assert model.arm()
    assert not model.arm()
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_RUNNING | g.STATUS_ARM_REFUSED)


def test_list_size_refusal_with_two_peaks(monkeypatch):
    # One peak per window never fills more than the list, so we check the rule
    # as a build with two peaks would apply it.
    monkeypatch.setattr(g, "PEAKS_PER_WINDOW", 2)
    model = g.GinanPrd()
    model.write(g.ADDRESS_WINDOWS, 16)
    model.write(g.ADDRESS_NCS, 8)
    assert not model.arm()
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_ARM_REFUSED)

    model.write(g.ADDRESS_ROOTS, 8)
    assert model.arm()
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_RUNNING | g.STATUS_ARM_REFUSED)


def test_register_reset_values():
    model = g.GinanPrd()
    assert model.read(0x00) == ("done", 0x47500100)
    assert model.read(0x07) == ("done", 34)
    assert model.read(0x11) == ("done", 2 | (70 << 8))
    assert model.read(0x09) == ("done", 32)
    assert model.read(0x23) == ("done", 0x68)
    assert model.read(0x2B) == ("done", 0x40)
    assert model.read(0x0B) == ("error", 0)
    assert model.write(0x42, 1) == "error"


def test_register_access_outcomes():
    model = g.GinanPrd()
    for address in (g.ADDRESS_ID, g.ADDRESS_ROOT_INTERVAL, g.ADDRESS_REPETITION_ROOTS):
        before = model.read(address)
        assert model.access(g.COMMAND_WRITE, address, 0xFFFFFFFF) == ("done", 0xFFFFFFFF)
        assert model.read(address) == before
    for address in (0x0B, 0x2C, 0x3C, 0x42, 0xFF):
        assert model.access(g.COMMAND_WRITE, address, 1) == ("error", 0)
        assert model.access(g.COMMAND_READ, address) == ("error", 0)
    for command in (0x00, 0x03, 0xFF):
        assert model.access(command, g.ADDRESS_ROOTS, 5) == ("error", 0)
    assert model.read(g.ADDRESS_ROOTS) == ("done", 16)
    assert model.access(g.COMMAND_WRITE, g.ADDRESS_ROOTS, 5) == ("done", 5)
    assert model.access(g.COMMAND_READ, g.ADDRESS_ROOTS) == ("done", 5)


def test_partition_stream_follows_the_noise_table():
    configuration = g.Configuration(roots=3, repetitions=3)
    stream = g.make_stream([g.User(2, 0, 4.0, 0.0)], 3, 24, 71)
    beats = g.partition_stream(stream, configuration, 1)
    assert len(beats) == 3
    noise_sum = 0
    for k, repetition in enumerate(beats):
        noise_sum, wrap_power, powers = g.antenna_root(
            stream[k][1].samples, configuration.root_inverses[1], configuration.noise_clip,
            noise_sum, k == 0)
        assert repetition[1] == (noise_sum, wrap_power, powers)
        assert wrap_power == powers[255]


# Refused arms in the end report

def short_armed_model():
    model = g.GinanPrd()
    for address, value in g.Configuration(roots=1, repetitions=1).register_writes():
        model.write(address, value)
    assert model.arm()
    return model


def short_stream():
    return g.make_stream([], 1, 24, 81)


def test_end_report_flags_an_arm_during_its_occasion():
    quiet = short_armed_model()
    plain = quiet.run(short_stream())
    assert g.decode_report(plain[-1])["arm_refused"] == 0
    assert quiet.read(g.ADDRESS_STATUS) == ("done", 0)

    model = short_armed_model()
    assert not model.arm()
    assert not model.arm()
    flagged = model.run(short_stream())
    assert flagged[:-1] == plain[:-1]
    assert flagged[-1] == plain[-1] | (1 << 38)
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_ARM_REFUSED)


def test_clearing_status_during_the_occasion_keeps_the_flag():
    model = short_armed_model()
    assert not model.arm()
    model.write(g.ADDRESS_STATUS, g.STATUS_ARM_REFUSED)
    end = g.decode_report(model.run(short_stream())[-1])
    assert end["arm_refused"] == 1
    assert model.read(g.ADDRESS_STATUS) == ("done", 0)


def test_arm_in_the_push_cycle_is_flagged_and_the_next_is_accepted():
    model = short_armed_model()
    outcomes = []
    end = g.decode_report(model.run(short_stream(), at_push=lambda: outcomes.append(model.arm()))[-1])
    assert outcomes == [False]
    assert end["arm_refused"] == 1
    assert end["occasion"] == 1

    assert model.arm()
    end = g.decode_report(model.run(short_stream())[-1])
    assert end["arm_refused"] == 0
    assert end["occasion"] == 2


def test_accepted_arm_clears_the_flag():
    model = short_armed_model()
    assert not model.arm()
    assert g.decode_report(model.run(short_stream())[-1])["arm_refused"] == 1
    assert model.arm()
    assert g.decode_report(model.run(short_stream())[-1])["arm_refused"] == 0


def test_core_reset_clears_the_flag():
    model = short_armed_model()
    assert not model.arm()
    model.core_reset()
    assert not model.arm_refused
    assert model.read(g.ADDRESS_STATUS) == ("done", 0)
    for address, value in g.Configuration(roots=1, repetitions=1).register_writes():
        model.write(address, value)
    assert model.arm()
    end = g.decode_report(model.run(short_stream())[-1])
    assert end["arm_refused"] == 0
    assert end["occasion"] == 1


def test_out_of_range_arm_counts_only_during_an_occasion():
    model = g.GinanPrd()
    for address, value in g.Configuration(roots=1, repetitions=1).register_writes():
        model.write(address, value)
    model.write(g.ADDRESS_ROOTS, 0)
    assert not model.arm()
    assert not model.arm_refused
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_ARM_REFUSED)
    model.write(g.ADDRESS_ROOTS, 1)
    assert model.arm()
    assert g.decode_report(model.run(short_stream())[-1])["arm_refused"] == 0

    model.write(g.ADDRESS_STATUS, g.STATUS_ARM_REFUSED)
    assert model.arm()
    model.write(g.ADDRESS_ROOTS, 0)
    assert not model.arm()
    model.write(g.ADDRESS_ROOTS, 1)
    end = g.decode_report(model.run(short_stream())[-1])
    assert end["arm_refused"] == 1
    assert model.read(g.ADDRESS_STATUS) == ("done", g.STATUS_ARM_REFUSED)


# Starts and buffer halves

FAULTS = g.Configuration(roots=1, repetitions=5, windows=16, ncs=8, symbol_cycles=1024, noise_clip=0,
                         entry_factor=0, accept=[0xFFFF] * 4 + [0] * 8, drop=[0] * 12)


def spread(first, span=180, count=139):
    return tuple(first + n * (span - 1) // 138 for n in range(count))


def fault_stream(antenna, first=200, repetitions=5, seed=91, span=180):
    """The antenna carries a preamble that moves by 19 samples a repetition, the others noise."""
    generator = np.random.default_rng(seed)
    stream = []
    for r in range(1, repetitions + 1):
        bursts = []
        for a in range(4):
            if a == antenna:
                samples = g.quantize(300 * g.preamble_spectrum(1, 0, 10 + 19 * r))
                bursts.append(g.Burst(True, samples, spread(first, span)))
            else:
                samples = g.quantize(40 * (generator.standard_normal(139) + 1j * generator.standard_normal(139)))
                bursts.append(g.Burst(True, samples, spread(200)))
        stream.append(bursts)
    return stream


def fault_run(stream, configuration=FAULTS, arm_cycle=None):
    model = g.GinanPrd()
    for address, value in configuration.register_writes():
        model.write(address, value)
    assert model.arm()
    reports = model.run(stream, arm_cycle=arm_cycle)
    return model, g.decode_report(reports[-1]), reports


def sources(model):
    return [trace.sources for trace in model.trace]


def own_except(antenna, repetition, repetitions=5):
    rows = [[r] * 4 for r in range(repetitions)]
    rows[repetition][antenna] = None
    return rows


def test_untimed_and_timed_bursts_agree():
    stream = fault_stream(2)
    untimed = [[g.Burst(True, burst.samples) for burst in repetition] for repetition in stream]
    assert fault_run(stream)[2] == fault_run(untimed)[2]


@pytest.mark.parametrize("antenna, lead", [(0, 0), (1, 0), (2, 60), (3, -60)])
def test_lost_start_costs_the_antenna_that_repetition_only(antenna, lead):
    stream = fault_stream(antenna, 200 - lead)
    burst = stream[1][antenna]
    stream[1][antenna] = g.Burst(False, burst.samples, burst.cycles)
    model, end, _ = fault_run(stream)
    assert sources(model) == own_except(antenna, 1)
    assert end["repetitions"] == 5 and end["input_error"] == 1 and end["timeout"] == 0


def test_missed_repetition_is_no_error():
    stream = fault_stream(1)
    stream[1][1] = g.Burst(False, np.zeros((0, 2), dtype=np.int64), ())
    model, end, _ = fault_run(stream)
    assert sources(model) == own_except(1, 1)
    assert end["input_error"] == 0


def test_second_start_before_the_139th_leaves_the_repetition_incomplete():
    stream = fault_stream(3)
    burst = stream[1][3]
    stream[1][3] = g.Burst(True, burst.samples, burst.cycles, (0, 60))
    model, end, _ = fault_run(stream)
    assert sources(model) == own_except(3, 1)
    assert end["input_error"] == 1


def test_second_start_after_the_139th_keeps_what_was_written():
    stream = fault_stream(0)
    burst = stream[1][0]
    extra = np.zeros((5, 2), dtype=np.int64)
    cycles = burst.cycles + tuple(range(burst.cycles[-1] + 1, burst.cycles[-1] + 6))
    stream[1][0] = g.Burst(True, np.vstack([burst.samples, extra]), cycles, (0, 141))
    model, end, _ = fault_run(stream)
    assert sources(model) == own_except(0, 1)[:1] + [[1] * 4] + own_except(0, 1)[2:]
    assert end["input_error"] == 1
    assert cycles[141] - cycles[0] < g.START_SPACING


def test_stray_start_opens_a_repetition_that_is_skipped():
    stream = fault_stream(2)
    burst = stream[1][2]
    stray = burst.cycles[0] + 400
    stream[1][2] = g.Burst(True, np.vstack([burst.samples, burst.samples[:1]]), burst.cycles + (stray,), (0, 139))
    model, end, reports = fault_run(stream)
    assert sources(model) == [[r] * 4 for r in range(5)]
    assert [trace.stream_index for trace in model.trace] == [0, 1, 2, 3, 4]
    assert end["input_error"] == 1
    assert reports[:-1] == fault_run(fault_stream(2))[2][:-1]


@pytest.mark.parametrize("ahead, span, arm_after", [(4, 180, 1), (4, 180, 4), (100, 280, 27)])
def test_start_before_the_arm_costs_its_repetition(ahead, span, arm_after):
    stream = fault_stream(1, 200 - ahead)
    stream = [[g.Burst(True, b.samples, spread(200 - ahead, span) if a == 1 else b.cycles)
               for a, b in enumerate(repetition)] for repetition in stream]
    configuration = g.Configuration(**{**FAULTS.__dict__, "repetitions": 4,
                                       "accept": [0xFFFF] * 3 + [0] * 9})
    model, end, reports = fault_run(stream, configuration, arm_cycle=200 - ahead + arm_after)
    assert sources(model) == own_except(1, 0, 4)
    assert end["repetitions"] == 4 and end["input_error"] == 0 and end["timeout"] == 0

    # the arm before every start gives antenna 1 its first repetition
    model, _, armed_early = fault_run(stream, configuration, arm_cycle=0)
    assert sources(model) == [[r] * 4 for r in range(4)]
    assert armed_early != reports


def test_arm_after_every_start_of_a_repetition_skips_it():
    stream = fault_stream(0)
    model, end, _ = fault_run(stream, arm_cycle=400)
    assert [trace.stream_index for trace in model.trace] == [1, 2, 3, 4]
    assert end["repetitions"] == 4 and end["timeout"] == 1 and end["input_error"] == 0


@pytest.mark.parametrize("behind, contributes", [(60, True), (63, True), (64, None), (80, False)])
def test_late_antenna_within_the_gathering_cycles(behind, contributes):
    stream = fault_stream(3, 200 + behind)
    if contributes is None:
        # one cycle after the repetition went ahead, at the start of its root
        with pytest.raises(ValueError):
            fault_run(stream)
        return
    model, end, _ = fault_run(stream)
    assert all(row[3] == (r if contributes else None) for r, row in enumerate(sources(model)))
    assert end["input_error"] == 0


def test_stray_start_holds_a_late_share_until_its_hold_runs_out():
    # Antenna 3 starts 250 cycles after the others with its subcarriers over 300 cycles, and antenna 0 sends
    # a stray start 400 cycles after the start of repetition 2, which opens the other half while antenna 3
    # still writes. Antenna 3's 139th subcarrier of repetition 2 comes 149 cycles after that opening, so its
    # share is held, and it completes 256 cycles after the opening, before the third root. In every
    # repetition it completes in cycle 749 of its symbol or later, after the first two roots have started.
    configuration = g.Configuration(**{**FAULTS.__dict__, "roots": 3})
    stream = fault_stream(3, 450, span=300)
    burst = stream[1][0]
    stream[1][0] = g.Burst(True, np.vstack([burst.samples, burst.samples[:1]]), burst.cycles + (600,), (0, 139))
    model, end, _ = fault_run(stream, configuration)
    assert sources(model) == [[r] * 4 for r in range(5)]
    assert [trace.first_roots for trace in model.trace] == [[0, 0, 0, 2]] * 5
    assert end["input_error"] == 1


def test_first_start_joins_the_last_repetition_after_it_went_ahead():
    # Antenna 2 starts 250 cycles after the others, so the last repetition goes ahead without it, and its
    # second root takes it.
    configuration = g.Configuration(**{**FAULTS.__dict__, "roots": 2, "repetitions": 2,
                                       "accept": [0xFFFF, 0] + [0] * 10})
    model, _, _ = fault_run(fault_stream(2, 450, span=139), configuration)
    assert [trace.first_roots for trace in model.trace] == [[0, 0, 1, 0], [0, 0, 1, 0]]
    assert sources(model) == [[0] * 4, [1] * 4]


def test_completion_at_a_root_start_is_left_open():
    # The others complete in cycle 379, the repetition goes ahead in 443 and its second root starts in 699.
    configuration = g.Configuration(**{**FAULTS.__dict__, "roots": 2})
    fault_run(fault_stream(3, 420, span=279), configuration)
    with pytest.raises(ValueError):
        fault_run(fault_stream(3, 420, span=283), configuration)


def test_later_root_takes_an_antenna_that_completed_late():
    configuration = g.Configuration(**{**FAULTS.__dict__, "roots": 2})
    model, _, _ = fault_run(fault_stream(3, 200 + 100), configuration)
    assert all(trace.first_roots == [0, 0, 0, 1] for trace in model.trace)
    assert all(row == [r] * 4 for r, row in enumerate(sources(model)))


@pytest.mark.parametrize("late_repetitions, flagged", [(0, 0), (1, 1)])
def test_starts_after_the_last_repetition_are_counted_but_not_written(late_repetitions, flagged):
    configuration = g.Configuration(**{**FAULTS.__dict__, "repetitions": 2,
                                       "accept": [0xFFFF, 0] + [0] * 10})
    stream = fault_stream(0)
    burst = stream[2][1]
    stream[2][1] = g.Burst(True, np.vstack([burst.samples, burst.samples[:1]]),
                           burst.cycles + (burst.cycles[-1] + 1,))
    model = g.GinanPrd()
    for address, value in configuration.register_writes():
        model.write(address, value)
    model.arm()
    end = g.decode_report(model.run(stream, late_repetitions=late_repetitions)[-1])
    assert end["repetitions"] == 2 and end["input_error"] == flagged
    assert sources(model) == [[0] * 4, [1] * 4]


def test_burst_timing_is_checked():
    samples = np.zeros((3, 2), dtype=np.int64)
    for burst in (g.Burst(True, samples, (0, 0, 1)), g.Burst(True, samples, (-1, 1, 2)),
                  g.Burst(True, samples, (0, 1)), g.Burst(False, samples, None, (0,)),
                  g.Burst(True, np.zeros((0, 2), dtype=np.int64))):
        with pytest.raises(ValueError):
            burst.events(1024)


def test_subcarriers_of_two_repetitions_must_not_overlap():
    fault_run(fault_stream(1, 200, span=1024))
    stream = fault_stream(1, 200, span=1025)
    with pytest.raises(ValueError):
        fault_run(stream)


# Held shares and openings of release 1.5

HELD = g.Configuration(**{**FAULTS.__dict__, "roots": 3, "repetitions": 4, "accept": [0xFFFF] * 3 + [0] * 9})


def held_stream(timing, seed=93):
    """Every antenna a carries a preamble of slot (a mod 3)'s root and noise, with its first subcarrier and its
    139th in the cycles that timing gives."""
    generator = np.random.default_rng(seed)
    stream = []
    for r in range(1, 5):
        bursts = []
        for a, (first, last) in enumerate(timing):
            received = 200 * g.preamble_spectrum(a % 3 + 1, 0, 5 + 7 * r + 40 * a)
            received = received + 40 * (generator.standard_normal(139) + 1j * generator.standard_normal(139))
            bursts.append(g.Burst(True, g.quantize(received), spread(first, last - first + 1)))
        stream.append(bursts)
    return stream


def test_lost_subcarrier_then_lost_start_is_held_and_discarded():
    # Antenna 1's first subcarrier of repetition 3 comes without a start on the edge that opens repetition 3,
    # as the 139th of its share of repetition 2, which is held and then discarded by the next subcarrier.
    stream = held_stream([(200, 760)] * 4)
    burst = stream[1][1]
    stream[1][1] = g.Burst(True, burst.samples[:138], burst.cycles[:138])
    stream[2][1] = g.Burst(False, stream[2][1].samples, stream[2][1].cycles)
    model, end, _ = fault_run(stream, HELD)
    assert sources(model) == [[0, 0, 0, 0], [1, None, 1, 1], [2, None, 2, 2], [3, 3, 3, 3]]
    assert end["repetitions"] == 4 and end["input_error"] == 1 and end["timeout"] == 0


def test_held_share_completes_at_the_next_start():
    # Antenna 0 starts 200 cycles after the others and its 139th subcarrier comes five cycles after the next
    # opening, after the second root has started. Held, it completes with its next start, before the third.
    stream = held_stream([(400, 1229)] + [(200, 936)] * 3)
    model, end, _ = fault_run(stream, HELD)
    assert sources(model) == [[r] * 4 for r in range(4)]
    assert [trace.first_roots[0] for trace in model.trace] == [2, 2, 2, 1]
    assert end["input_error"] == 0

    # a subcarrier without a start before that next start discards the share
    burst = stream[1][0]
    stream[1][0] = g.Burst(False, np.vstack([burst.samples[:1], burst.samples]), (300,) + burst.cycles)
    model, end, _ = fault_run(stream, HELD)
    assert [row[0] for row in sources(model)] == [None, None, 2, 3]
    assert end["input_error"] == 1


def test_stray_start_reuses_the_newest_half_while_the_other_is_processed():
    # Antenna 2's stray start 700 cycles into repetition 2 opens a repetition in the half of repetition 1. The
    # start of repetition 3 comes while repetition 2's roots run, so it reopens the stray repetition's half.
    stream = held_stream([(200, 800)] * 4)
    burst = stream[1][2]
    stream[1][2] = g.Burst(True, np.vstack([burst.samples, burst.samples[:1]]), burst.cycles + (900,), (0, 139))
    model, end, _ = fault_run(stream, HELD)
    assert sources(model) == [[r] * 4 for r in range(4)]
    assert [trace.first_roots for trace in model.trace] == [[0] * 4] * 4
    assert end["input_error"] == 1


def stray_in_repetition_2(subcarrier, antenna=1):
    """The stream with a start on the antenna's given subcarrier of repetition 2, and the cycle of that start.
    Repetition 1 is ready in cycle 1150, its last root starts in 1667 and it keeps its half until 1827."""
    stream = held_stream([(200, 1150)] * 4)
    burst = stream[1][antenna]
    stream[1][antenna] = g.Burst(True, burst.samples, burst.cycles, (0, subcarrier))
    return stream, 1024 + burst.cycles[subcarrier]


def test_stray_start_opens_nothing_while_several_antennas_write():
    # Every antenna still writes repetition 2 on cycle 1526.
    stream, cycle = stray_in_repetition_2(44)
    assert cycle == 1526
    model, end, _ = fault_run(stream, HELD)
    assert sources(model) == [[0] * 4, [1, None, 1, 1], [2] * 4, [3] * 4]
    assert end["repetitions"] == 4 and end["input_error"] == 1


@pytest.mark.parametrize("subcarrier, cycle", [(87, 1822), (88, 1829), (89, 1836)])
def test_stray_start_at_the_end_of_processing(subcarrier, cycle):
    # Within two cycles of 1827 the outcome is left open. Before it the stray start opens nothing, and after
    # it it opens a repetition that is skipped.
    stream, found = stray_in_repetition_2(subcarrier)
    assert found == cycle
    if abs(cycle - 1827) <= g.SHARE_MARGIN:
        with pytest.raises(ValueError):
            fault_run(stream, HELD)
        return
    model, _, _ = fault_run(stream, HELD)
    assert sources(model) == [[0] * 4, [1, None, 1, 1], [2] * 4, [3] * 4]
    assert len(model.trace) == 4


def capture_events(capture, events):
    """Feeds (cycle, antenna, start) events to a capture, one subcarrier of zeros each."""
    error = False
    by_cycle = {}
    for cycle, antenna, start in events:
        by_cycle.setdefault(cycle, []).append((antenna, start, np.zeros(2, dtype=np.int64), 0))
    for cycle in sorted(by_cycle):
        error = capture.take(cycle, by_cycle[cycle]) or error
    return error


def subcarriers(antenna, first, count, start=True):
    return [(first + n, antenna, start and n == 0) for n in range(count)]


@pytest.mark.parametrize("second, outcome", [(540, 1), (553, None), (530, 1)])
def test_reuse_counts_the_antennas_still_writing(second, outcome):
    # Repetition A in half 0 is complete and waits. Antennas 0 and 1 open and join B in half 1, antenna 1 starts
    # again on the given cycle, which ends its write, and antenna 2's start on cycle 557 finds antenna 0 alone
    # still writing B unless that second start came within a few cycles of the bound.
    capture = g.Capture(1, 1024)
    events = [event for a in range(4) for event in subcarriers(a, 0, 139)]
    events += subcarriers(0, 300, 100) + subcarriers(1, 310, 100)
    events += [(second, 1, True), (557, 2, True)]
    if outcome is None:
        with pytest.raises(ValueError):
            capture_events(capture, events)
        return
    capture_events(capture, events)
    assert [r.half for r in capture.repetitions] == [0, 1, outcome]
    assert capture.repetitions[1].discarded and not capture.repetitions[0].discarded


@pytest.mark.parametrize("last, symbol_cycles, outcome", [(540, 1024, 1), (553, 1024, 1), (562, 1024, 1),
                                                          (562, 256, 0), (562, 302, None)])
def test_held_or_written_share_keeps_its_half(last, symbol_cycles, outcome):
    # Antenna 0 writes repetition A in half 0 and its 139th subcarrier comes on the given cycle, after B opened
    # in half 1 on cycle 300. Antenna 2's start on cycle 557 then reuses B's half while A holds a share or
    # antenna 0 still writes it, and takes A's half once a symbol and 255 cycles have passed since A opened.
    # A share held on cycle 553 keeps the half in use without a gap, since antenna 0 counts as writing up to
    # the edge on which the held share starts to count.
    capture = g.Capture(1, symbol_cycles)
    events = [(n * (last // 138) if n < 138 else last, 0, n == 0) for n in range(139)]
    events += subcarriers(1, 300, 100) + [(557, 2, True)]
    if outcome is None:
        with pytest.raises(ValueError):
            capture_events(capture, events)
        return
    capture_events(capture, events)
    assert [r.half for r in capture.repetitions] == [0, 1, outcome]


def test_held_share_counts_when_its_hold_runs_out():
    # Antenna 0's 139th subcarrier comes five cycles after the next opening and it sends nothing in repetition
    # 2, so its held share completes on cycle 1480, 256 cycles after that opening, before the third root.
    stream = held_stream([(400, 1229)] + [(200, 936)] * 3)
    stream[1][0] = g.Burst(False, np.zeros((0, 2), dtype=np.int64), ())
    model, end, _ = fault_run(stream, HELD)
    assert model.capture.repetitions[0].complete[0] == 1480
    assert sources(model) == [[0] * 4, [None, 1, 1, 1], [2] * 4, [3] * 4]
    assert [trace.first_roots[0] for trace in model.trace] == [2, 3, 2, 1]
    assert end["input_error"] == 0


@pytest.mark.parametrize("offset, counts", [(-3, False), (-2, None), (2, None), (3, True)])
def test_subcarrier_without_a_start_near_the_end_of_a_hold(offset, counts):
    # Antenna 3's share of repetition 1 is held from cycle 1254, and its first subcarrier of repetition 2
    # comes without a start near cycle 1480, where the hold runs out. Before it the share is discarded, after
    # it the share has counted, and repetition 1 waits for either.
    stream = held_stream([(200, 1222)] * 3 + [(240, 1254)])
    burst = stream[1][3]
    first = 456 + offset
    stream[1][3] = g.Burst(False, burst.samples, spread(first, 1254 - first))
    if counts is None:
        with pytest.raises(ValueError):
            fault_run(stream, HELD)
        return
    model, end, _ = fault_run(stream, HELD)
    assert model.capture.repetitions[0].processing == (1480 if counts else 1480 + offset)
    assert [row[3] for row in sources(model)] == [0 if counts else None, None, 2, 3]
    assert end["input_error"] == 1


def test_repetition_waits_for_its_held_shares():
    # Antenna 0 completes two cycles before it opens the next repetition, and antennas 1 to 3 start 100 cycles
    # later and send their 139th subcarrier 30 cycles after that opening. Their held shares complete with their
    # next starts, 102 cycles after antenna 0's, and every repetition waits for them.
    stream = fault_stream(0, 200, repetitions=5, span=1023)
    for repetition in stream:
        for a in (1, 2, 3):
            repetition[a] = g.Burst(True, repetition[a].samples, spread(300, 955))
    model, end, _ = fault_run(stream)
    # no repetition opens after the last, whose shares complete at once
    assert [r.processing for r in model.capture.repetitions] == [1324, 2348, 3372, 4396, 5350]
    assert sources(model) == [[r] * 4 for r in range(5)]
    assert end["input_error"] == 0


@pytest.mark.parametrize("last, held", [(1225, None), (1229, True)])
def test_share_held_as_its_repetition_goes_ahead(last, held):
    # The others complete on cycle 1161, so repetition 1 goes ahead on 1224, the edge that opens repetition 2.
    # Antenna 0's share held one cycle later leaves it open whether the repetition waits for it.
    stream = held_stream([(455, last)] + [(200, 1161)] * 3)
    stream[3][0] = g.Burst(True, stream[3][0].samples, spread(455, 846))
    if held is None:
        with pytest.raises(ValueError):
            fault_run(stream, HELD)
        return
    model, _, _ = fault_run(stream, HELD)
    assert model.capture.repetitions[0].processing == 1224
    assert model.capture.repetitions[0].held[0] == last


@pytest.mark.parametrize("last", [1222, 1223])
def test_older_half_stays_in_use_while_its_shares_are_written(last):
    # Antenna 0's stray start on cycle 1624 opens a repetition in the half of repetition 1. The others' 139th
    # subcarrier of repetition 2 comes one or two cycles before antenna 0 starts repetition 3, which reopens
    # the stray half, so that repetition 2 keeps every antenna but antenna 0.
    stream = fault_stream(1, 200, repetitions=5, span=last - 199)
    for repetition in stream:
        for a in (0, 2, 3):
            repetition[a] = g.Burst(True, repetition[a].samples, spread(200, last - 199))
    burst = stream[1][0]
    n = min(range(139), key=lambda i: abs(burst.cycles[i] - 600))
    stream[1][0] = g.Burst(True, burst.samples, burst.cycles[:n] + (600,) + burst.cycles[n + 1:], (0, n))
    model, end, _ = fault_run(stream)
    assert [(r.half, r.opened) for r in model.capture.repetitions[:4]] == [(0, 200), (1, 1224), (0, 1624),
                                                                            (0, 2248)]
    assert sources(model) == own_except(0, 1)
    assert end["input_error"] == 1


# Repetitions in the order in which they opened

def overtaken_stream(repetitions):
    """Repetition 5 waits for antenna 3's share, held from cycle 5360, while repetition 6 is ready in 5521."""
    stream = fault_stream(0, 200, repetitions=repetitions)
    for a in range(3):
        stream[4][a] = g.Burst(True, stream[4][a].samples, spread(200, 1019))
        stream[5][a] = g.Burst(True, stream[5][a].samples, spread(200, 139))
    stream[4][3] = g.Burst(True, stream[4][3].samples, spread(400, 865))
    stream[5][3] = g.Burst(True, stream[5][3].samples, spread(450))
    return stream


@pytest.mark.parametrize("missed, ready", [(False, 5570), (True, 5576)])
def test_later_repetition_waits_for_the_held_one(missed, ready):
    # Antenna 3's held share counts with its next start, or 256 cycles after the opening when that repetition
    # misses it, and repetition 5 goes ahead then, as the last of the occasion.
    stream = overtaken_stream(6)
    if missed:
        stream[5][3] = g.Burst(False, np.zeros((0, 2), dtype=np.int64), ())
    model, end, _ = fault_run(stream)
    assert [r.processing for r in model.capture.repetitions[4:]] == [ready, None]
    assert sources(model) == [[r] * 4 for r in range(5)]
    assert end["repetitions"] == 5 and end["timeout"] == 0

    # with six repetitions the sixth queues behind it
    configuration = g.Configuration(**{**FAULTS.__dict__, "repetitions": 6, "accept": [0xFFFF] * 5 + [0] * 7})
    model, end, _ = fault_run(stream, configuration)
    first_roots = [r.first_root for r in model.capture.repetitions[4:]]
    assert first_roots == [ready + g.ROOT_DELAY, ready + g.ROOT_DELAY + g.WAITED_ROOT_GAP]
    assert sources(model) == [[r] * 4 for r in range(5)] + [[5, 5, 5, None if missed else 5]]


def test_discarded_hold_ends_the_wait():
    # Antenna 0 alone writes repetition A in half 0, and its share is held on cycle 305, after repetition B
    # opened in half 1 on cycle 300. Its subcarrier without a start on cycle 520 discards the share, so A no
    # longer waits: B, ready in 501, goes ahead then, and antenna 3's start on 600 takes A's half.
    capture = g.Capture(1, 1024)
    events = subcarriers(0, 0, 138) + [(305, 0, False), (520, 0, False)]
    events += subcarriers(1, 300, 139) + subcarriers(2, 300, 139)
    assert capture_events(capture, events)
    first, second = capture.repetitions
    assert first.held[0] == 305 and first.complete[0] is None and not first.pending()
    assert capture.next_ready() == (second, 520)

    capture_events(capture, [(600, 3, True)])
    assert [r.half for r in capture.repetitions] == [0, 1, 0]
    assert first.discarded and not second.discarded
