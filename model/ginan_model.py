"""Bit-exact reference model of Ginan-PRD."""

import math
from dataclasses import dataclass, field

import numpy as np

SUBCARRIERS = 139
BINS = 256
ANTENNAS = 4
MAX_ROOTS = 16
MAX_REPETITIONS = 12
PEAKS_PER_WINDOW = 1
TIMEOUT_REPETITIONS = 3
QUEUE_ENTRIES = 16
SAMPLE_MAX = 511
SAMPLE_MIN = -512

POWER_MAX = (1 << 24) - 1
NOISE_SUM_BITS = 28
STATISTIC_BITS = 30


def round_half_away(x):
    # 1023 sin^2(pi / 4) for W[34] is exactly 511.5, which floating point
    # leaves a few ulp short, so we snap values within 1e-9 of a half onto it.
    nearest_half = math.floor(x) + 0.5
    if abs(x - nearest_half) < 1e-9:
        x = nearest_half
    if x >= 0:
        return math.floor(x + 0.5)
    return -math.floor(-x + 0.5)


def bitrev8(i):
    return int(f"{i:08b}"[::-1], 2)


BIT_REVERSED = np.array([bitrev8(i) for i in range(BINS)])


# Tables

def _taper_table():
    half = [round_half_away(1023 * math.sin(math.pi * (k + 1) / 140) ** 2) for k in range(70)]
    return half + half[68::-1]


TAPER = _taper_table()
QUARTER_SINE = [round_half_away(2047 * math.sin(2 * math.pi * i / 1024)) for i in range(257)]
TWIDDLE_QUARTER = [round_half_away(16384 * math.sin(2 * math.pi * i / 256)) for i in range(65)]


def sine_1024(m):
    if m <= 256:
        return QUARTER_SINE[m]
    if m <= 512:
        return QUARTER_SINE[512 - m]
    if m <= 768:
        return -QUARTER_SINE[m - 512]
    return -QUARTER_SINE[1024 - m]


def cosine_1024(m):
    return sine_1024((m + 256) % 1024)


def sine_256(t):
    if t <= 64:
        return TWIDDLE_QUARTER[t]
    if t <= 128:
        return TWIDDLE_QUARTER[128 - t]
    if t <= 192:
        return -TWIDDLE_QUARTER[t - 128]
    return -TWIDDLE_QUARTER[256 - t]


def twiddle(t):
    t %= 256
    return sine_256((t + 64) % 256), sine_256(t)


# Root

def root_phases(inverse):
    phase = 0
    step = (70 * (inverse + 1)) % SUBCARRIERS
    points = []
    for _ in range(SUBCARRIERS):
        points.append((phase * 7544 + 512) >> 10)
        phase = (phase + step) % SUBCARRIERS
        step = (step + inverse) % SUBCARRIERS
    return points


def root_multiplier(inverse):
    points = root_phases(inverse)
    cosine = np.array([cosine_1024(m) for m in points], dtype=np.int64)
    sine = np.array([-sine_1024(m) for m in points], dtype=np.int64)
    return cosine, sine


def modular_inverse(u):
    return pow(u, -1, SUBCARRIERS)


# Taper and rotation

def _check_range(values, bits, what):
    limit = 1 << (bits - 1)
    if np.any(values >= limit) or np.any(values < -limit):
        raise OverflowError(f"{what} leaves {bits} bits signed")


def taper(real, imag):
    weight = np.array(TAPER, dtype=np.int64)
    return (real * weight + 256) >> 9, (imag * weight + 256) >> 9


def rotate(real, imag, cosine, sine):
    rotated_real = (real * cosine - imag * sine + 64) >> 7
    rotated_imag = (real * sine + imag * cosine + 64) >> 7
    _check_range(rotated_real, 16, "rotation")
    _check_range(rotated_imag, 16, "rotation")
    return rotated_real, rotated_imag


# Inverse transform

def _butterfly(a, b, scaled):
    if scaled:
        return (a + b + 1) >> 1, (a - b + 1) >> 1
    return a + b, a - b


def inverse_transform(real, imag):
    """Radix-2^2 transform over the last axis, output in time order."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    batch = real.shape[:-1]

    for pair in range(4):
        length = BINS >> (2 * pair)
        quarter = length // 4
        scaled = pair < 3
        shape = batch + (4 ** pair, 2, 2, quarter)
        real = real.reshape(shape)
        imag = imag.reshape(shape)

        # first butterfly across halves
        sum_real, diff_real = _butterfly(real[..., 0, :, :], real[..., 1, :, :], scaled)
        sum_imag, diff_imag = _butterfly(imag[..., 0, :, :], imag[..., 1, :, :], scaled)
        real = np.stack([sum_real, diff_real], axis=-3)
        imag = np.stack([sum_imag, diff_imag], axis=-3)

        # last quarter times +j
        last_real = real[..., 1, 1, :].copy()
        real[..., 1, 1, :] = -imag[..., 1, 1, :]
        imag[..., 1, 1, :] = last_real

        # second butterfly within each half
        sum_real, diff_real = _butterfly(real[..., 0, :], real[..., 1, :], scaled)
        sum_imag, diff_imag = _butterfly(imag[..., 0, :], imag[..., 1, :], scaled)
        real = np.stack([sum_real, diff_real], axis=-2)
        imag = np.stack([sum_imag, diff_imag], axis=-2)
        _check_range(real, 16, "transform")
        _check_range(imag, 16, "transform")

        # twiddles
        if pair < 3:
            n = np.arange(quarter)
            stride = 4 ** pair
            for half, sub, multiple in ((0, 1, 2), (1, 0, 1), (1, 1, 3)):
                factors = [twiddle(multiple * i * stride) for i in n]
                factor_real = np.array([f[0] for f in factors], dtype=np.int64)
                factor_imag = np.array([f[1] for f in factors], dtype=np.int64)
                a_real = real[..., half, sub, :]
                a_imag = imag[..., half, sub, :]
                product_real = (a_real * factor_real - a_imag * factor_imag + 8192) >> 14
                product_imag = (a_real * factor_imag + a_imag * factor_real + 8192) >> 14
                real[..., half, sub, :] = product_real
                imag[..., half, sub, :] = product_imag
            _check_range(real, 16, "twiddle product")
            _check_range(imag, 16, "twiddle product")

    return real.reshape(batch + (BINS,)), imag.reshape(batch + (BINS,))


# Power and noise

def bin_power(real, imag):
    return np.minimum((real * real + imag * imag + 64) >> 7, POWER_MAX)


def root_noise(powers, energy, noise_clip):
    """Noise of one root from its natural-order powers and input energy."""
    if noise_clip == 0:
        return int(powers.sum()) >> 8
    clip = ((int(energy) >> 15) * noise_clip) >> 4
    return int(powers[powers <= clip].sum()) >> 8


def correlate(samples, inverses, noise_clip):
    """Bin powers, energy and noise of one antenna's repetition for each root.

    samples is a (139, 2) array of (I, Q), or None for an incomplete
    repetition. Returns powers (roots, 256) in natural order, energies and
    noises (roots,).
    """
    roots = len(inverses)
    if samples is None:
        return (np.zeros((roots, BINS), dtype=np.int64),
                [0] * roots, [0] * roots)

    samples = np.asarray(samples, dtype=np.int64)
    tapered_real, tapered_imag = taper(samples[:, 0], samples[:, 1])
    multipliers = [root_multiplier(v) for v in inverses]
    cosine = np.stack([c for c, _ in multipliers])
    sine = np.stack([s for _, s in multipliers])
    rotated_real, rotated_imag = rotate(tapered_real, tapered_imag, cosine, sine)
    energies = [int(e) for e in (rotated_real ** 2 + rotated_imag ** 2).sum(axis=-1)]

    padding = np.zeros((roots, BINS - SUBCARRIERS), dtype=np.int64)
    output_real, output_imag = inverse_transform(
        np.concatenate([rotated_real, padding], axis=-1),
        np.concatenate([rotated_imag, padding], axis=-1))
    time_order = bin_power(output_real, output_imag)
    powers = np.empty_like(time_order)
    powers[:, BIT_REVERSED] = time_order
    noises = [root_noise(powers[r], energies[r], noise_clip) for r in range(roots)]
    return powers, energies, noises


def antenna_root(samples, inverse, noise_clip, noise_sum_before, first_repetition):
    """Head beat and bins of one antenna, root and repetition.

    Returns (noise_sum, wrap_power, powers) as the partition sends them:
    the updated noise table entry, P[255], and P[0..255] in natural order.
    """
    powers, _, noises = correlate(samples, [inverse], noise_clip)
    noise_sum = noises[0] if first_repetition else noise_sum_before + noises[0]
    if noise_sum >= 1 << NOISE_SUM_BITS:
        raise OverflowError("noise sum leaves 28 bits")
    return noise_sum, int(powers[0, BINS - 1]), [int(p) for p in powers[0]]


# Windows and thresholds

def window_of(b, ncs, windows):
    position = SUBCARRIERS * b + 69
    if position < 256 * ncs:
        return 0
    for w in range(1, windows):
        if 35584 - 256 * w * ncs <= position < 35584 - 256 * (w - 1) * ncs:
            return w
    return None


def neighbourhood(power_sum, b):
    return max(power_sum[(b - 1) % BINS], power_sum[b], power_sum[(b + 1) % BINS])


def first_repetition_peaks(power_sum, entry_threshold, ncs, windows):
    """Entries of one root in bin order, as (bin, statistic)."""
    kept = {}
    for b in range(BINS):
        w = window_of(b, ncs, windows)
        if w is None:
            continue
        value = power_sum[b]
        if value <= power_sum[(b - 1) % BINS] or value < power_sum[(b + 1) % BINS]:
            continue
        if value < entry_threshold:
            continue
        kept.setdefault(w, []).append((value, b))
    entries = []
    for candidates in kept.values():
        candidates.sort(key=lambda c: (-c[0], c[1]))
        entries.extend((b, value) for value, b in candidates[:PEAKS_PER_WINDOW])
    return sorted(entries)


ACCEPT = "accept"
KEEP = "keep"
DROP = "drop"


def decide(statistic, accept_threshold, drop_threshold, last):
    if statistic >= accept_threshold:
        return ACCEPT
    if last:
        return DROP
    if statistic < drop_threshold:
        return DROP
    return KEEP


# Reports

DETECTION_KIND = 0b01
END_KIND = 0b10


def detection_report(repetition, slot, b, statistic):
    return (DETECTION_KIND << 46) | (repetition << 42) | (slot << 38) | (b << 30) | statistic


def end_report(repetitions, timeout, input_error, dropped, detections, occasion, arm_refused=False):
    return ((END_KIND << 46) | (repetitions << 42) | (int(timeout) << 41)
            | (int(input_error) << 40) | (int(dropped) << 39) | (int(arm_refused) << 38)
            | (min(detections, 255) << 30) | (occasion & 0xFFFF))


def decode_report(word):
    kind = word >> 46
    if kind == DETECTION_KIND:
        return {"kind": "detection", "repetition": (word >> 42) & 0xF,
                "slot": (word >> 38) & 0xF, "bin": (word >> 30) & 0xFF,
                "statistic": word & ((1 << 30) - 1)}
    return {"kind": "end", "repetitions": (word >> 42) & 0xF,
            "timeout": (word >> 41) & 1, "input_error": (word >> 40) & 1,
            "dropped": (word >> 39) & 1, "arm_refused": (word >> 38) & 1,
            "detections": (word >> 30) & 0xFF,
            "occasion": word & 0xFFFF}


# Registers

ID_VALUE = 0x47500100
DEFAULT_ACCEPT = [0x200, 0x0C0, 0x080, 0x068, 0x060, 0x058,
                  0x050, 0x04C, 0x048, 0x044, 0x040, 0x040]
DEFAULT_DROP = [0x018, 0x018, 0x01A, 0x01C, 0x01E, 0x020,
                0x022, 0x024, 0x026, 0x028, 0x02A, 0x030]

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_STATUS = 0x02
ADDRESS_DROPPED = 0x03
ADDRESS_ROOTS = 0x04
ADDRESS_REPETITIONS = 0x05
ADDRESS_WINDOWS = 0x06
ADDRESS_NCS = 0x07
ADDRESS_SYMBOL_CYCLES = 0x08
ADDRESS_NOISE_CLIP = 0x09
ADDRESS_ENTRY_FACTOR = 0x0A
ADDRESS_ROOT = 0x10
ADDRESS_ACCEPT = 0x20
ADDRESS_DROP = 0x30
ADDRESS_ROOT_INTERVAL = 0x40
ADDRESS_REPETITION_ROOTS = 0x41

STATUS_RUNNING = 1 << 0
STATUS_ARM_REFUSED = 1 << 1
STATUS_INPUT_ERROR = 1 << 2
STATUS_REPORT_DROPPED = 1 << 3
STATUS_TIMEOUT = 1 << 4

COMMAND_READ = 0x01
COMMAND_WRITE = 0x02

# writable fields: address -> (mask, reset value)
CONFIGURATION_FIELDS = {
    ADDRESS_ROOTS: (0x1F, 16),
    ADDRESS_REPETITIONS: (0xF, 12),
    ADDRESS_WINDOWS: (0x1F, 4),
    ADDRESS_NCS: (0xFF, 34),
    ADDRESS_SYMBOL_CYCLES: (0x1FFF, 4608),
    ADDRESS_NOISE_CLIP: (0xFF, 32),
    ADDRESS_ENTRY_FACTOR: (0xFFFF, 0x0030),
}
for _i in range(MAX_ROOTS):
    CONFIGURATION_FIELDS[ADDRESS_ROOT + _i] = (0xFFFF, (_i + 1) | (modular_inverse(_i + 1) << 8))
for _k in range(MAX_REPETITIONS):
    CONFIGURATION_FIELDS[ADDRESS_ACCEPT + _k] = (0xFFFF, DEFAULT_ACCEPT[_k])
    CONFIGURATION_FIELDS[ADDRESS_DROP + _k] = (0xFFFF, DEFAULT_DROP[_k])

READABLE_ADDRESSES = sorted(
    [ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_DROPPED,
     ADDRESS_ROOT_INTERVAL, ADDRESS_REPETITION_ROOTS] + list(CONFIGURATION_FIELDS))


def reset_registers():
    return {address: value for address, (_, value) in CONFIGURATION_FIELDS.items()}


@dataclass
class Configuration:
    """Configuration copied at the arm."""
    roots: int = 16
    repetitions: int = 12
    windows: int = 4
    ncs: int = 34
    symbol_cycles: int = 4608
    noise_clip: int = 32
    entry_factor: int = 0x30
    root_indices: list = field(default_factory=lambda: list(range(1, MAX_ROOTS + 1)))
    root_inverses: list = field(default_factory=lambda: [modular_inverse(u) for u in range(1, MAX_ROOTS + 1)])
    accept: list = field(default_factory=lambda: list(DEFAULT_ACCEPT))
    drop: list = field(default_factory=lambda: list(DEFAULT_DROP))

    @classmethod
    def from_registers(cls, registers):
        return cls(
            roots=registers[ADDRESS_ROOTS],
            repetitions=registers[ADDRESS_REPETITIONS],
            windows=registers[ADDRESS_WINDOWS],
            ncs=registers[ADDRESS_NCS],
            symbol_cycles=registers[ADDRESS_SYMBOL_CYCLES],
            noise_clip=registers[ADDRESS_NOISE_CLIP],
            entry_factor=registers[ADDRESS_ENTRY_FACTOR],
            root_indices=[registers[ADDRESS_ROOT + i] & 0xFF for i in range(MAX_ROOTS)],
            root_inverses=[registers[ADDRESS_ROOT + i] >> 8 for i in range(MAX_ROOTS)],
            accept=[registers[ADDRESS_ACCEPT + k] for k in range(MAX_REPETITIONS)],
            drop=[registers[ADDRESS_DROP + k] for k in range(MAX_REPETITIONS)])

    def register_writes(self):
        """Writes that turn the reset values into this configuration."""
        target = {
            ADDRESS_ROOTS: self.roots,
            ADDRESS_REPETITIONS: self.repetitions,
            ADDRESS_WINDOWS: self.windows,
            ADDRESS_NCS: self.ncs,
            ADDRESS_SYMBOL_CYCLES: self.symbol_cycles,
            ADDRESS_NOISE_CLIP: self.noise_clip,
            ADDRESS_ENTRY_FACTOR: self.entry_factor,
        }
        for i in range(MAX_ROOTS):
            target[ADDRESS_ROOT + i] = self.root_indices[i] | (self.root_inverses[i] << 8)
        for k in range(MAX_REPETITIONS):
            target[ADDRESS_ACCEPT + k] = self.accept[k]
            target[ADDRESS_DROP + k] = self.drop[k]
        defaults = reset_registers()
        return [(a, v) for a, v in sorted(target.items()) if defaults[a] != v]

    def arm_refusal(self):
        """Reason an arm with this configuration is refused, or None."""
        if not 1 <= self.roots <= MAX_ROOTS:
            return "ROOTS out of range"
        if not 1 <= self.repetitions <= MAX_REPETITIONS:
            return "REPETITIONS out of range"
        if not 1 <= self.windows <= 16:
            return "WINDOWS out of range"
        if not 1 <= self.ncs <= SUBCARRIERS:
            return "NCS out of range"
        if self.windows * self.ncs > SUBCARRIERS:
            return "windows exceed the root"
        if self.roots * self.windows * PEAKS_PER_WINDOW > BINS:
            return "list too small"
        if self.roots * 256 + 256 > self.symbol_cycles:
            return "roots exceed the symbol"
        return None


# Antenna streams

START_SPACING = 256
GATHER_CYCLES = 63
ROOT_CYCLES = 256

# The model takes a repetition's first root to start in the cycle in which
# the repetition goes ahead, and the design starts it a few cycles later. A
# subcarrier that completes an antenna this close to a root start may or may
# not reach that root, so the model refuses to decide.
ROOT_START_MARGIN = 8

# Root timing of the design
ROOT_DELAY = 5
WAITED_ROOT_GAP = 272
RELEASE_CYCLES = 160

# A half is in use from SETTLED_EDGES after its first share completes or is
# held, and, for the older half, while a share is written, from WRITING_EDGES
# after its start up to SETTLED_EDGES after its 139th subcarrier or next
# start, so that a share's 139th hands the half from the one bound to the
# other on the same edge. The model refuses to decide within SHARE_MARGIN
# cycles of these bounds, of the end of a half's processing and of the end of
# the older half's writing, and where a hold begins that close to a
# repetition going ahead or a held share's last edge.
SETTLED_EDGES = 3
WRITING_EDGES = 4
SHARE_MARGIN = 2


@dataclass(frozen=True)
class Bounds:
    settled: int = SETTLED_EDGES
    writing: int = WRITING_EDGES
    release: int = 0
    older_writing: int = 0

    @classmethod
    def variants(cls):
        """The bounds moved by SHARE_MARGIN each way, one at a time."""
        found = []
        for name, value in (("settled", SETTLED_EDGES), ("writing", WRITING_EDGES), ("release", 0),
                            ("older_writing", 0)):
            for shift in (-SHARE_MARGIN, SHARE_MARGIN):
                found.append(cls(**{name: value + shift}))
        return found


@dataclass
class Burst:
    """What one antenna sends in one symbol of the stream.

    Subcarrier n goes out in cycle cycles[n] of the symbol, or in cycle n
    when cycles is None, and a late antenna's last subcarriers may run into
    the next symbol. The first subcarrier carries the start when start is
    set, and starts, when given, lists every subcarrier that carries one.
    """
    start: bool
    samples: np.ndarray  # (count, 2) of (I, Q)
    cycles: tuple = None
    starts: tuple = None

    def events(self, symbol_cycles):
        """(cycle of the symbol, start, sample) of each subcarrier."""
        count = len(self.samples)
        cycles = list(range(count)) if self.cycles is None else [int(c) for c in self.cycles]
        starts = {0} if self.start else set()
        if self.starts is not None:
            starts = {int(n) for n in self.starts}
        if len(cycles) != count:
            raise ValueError("a burst needs one cycle for each subcarrier")
        if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
            raise ValueError("an antenna sends one subcarrier a cycle, in order")
        if count and cycles[0] < 0:
            raise ValueError("a burst starts before its symbol")
        if not starts <= set(range(count)) or (0 in starts) != self.start:
            raise ValueError("a start needs a subcarrier, and the first one's must match start")
        return [(cycles[n], n in starts, self.samples[n]) for n in range(count)]


@dataclass
class OpenedRepetition:
    """A repetition that a start opened in one half of every subcarrier buffer.

    Each antenna's share records the cycle of its written start, the cycle in
    which its 139th subcarrier or its next start ended the write, the cycle in
    which it was held and the one in which that hold ended, and the cycle in
    which it completed.
    """
    half: int
    opened: int
    samples: list = field(default_factory=lambda: [[] for _ in range(ANTENNAS)])
    sources: list = field(default_factory=lambda: [None] * ANTENNAS)
    complete: list = field(default_factory=lambda: [None] * ANTENNAS)
    written: list = field(default_factory=lambda: [None] * ANTENNAS)
    ended: list = field(default_factory=lambda: [None] * ANTENNAS)
    held: list = field(default_factory=lambda: [None] * ANTENNAS)
    hold_ended: list = field(default_factory=lambda: [None] * ANTENNAS)
    next_opened: int = None
    processing: int = None
    first_root: int = None
    discarded: bool = False

    def holding(self):
        return any(h is not None and e is None for h, e in zip(self.held, self.hold_ended))

    def pending(self):
        """Whether it has not gone ahead and a share is complete or held."""
        return (not self.discarded and self.processing is None
                and (self.holding() or any(c is not None for c in self.complete)))

    def ready_cycle(self):
        """Cycle in which it goes ahead, at the latest, from the shares settled so far.

        None while a share is held or none is complete. The repetition never
        goes ahead while a share is held, and then does when the last hold
        ends.
        """
        cycles = [c for c in self.complete if c is not None]
        if self.holding() or not cycles:
            return None
        holds = [(h, e) for h, e in zip(self.held, self.hold_ended) if h is not None]
        ready = min(cycles) + GATHER_CYCLES
        if len(cycles) == ANTENNAS and max(cycles) <= ready:
            ready = max(cycles)
        candidates = [ready]
        while True:
            covering = [e for h, e in holds if h <= ready < e]
            if not covering:
                break
            ready = max(covering)
            candidates.append(ready)
        for h, e in holds:
            if any(abs(h - c) <= SHARE_MARGIN for c in candidates if c != e):
                raise ValueError(f"a share held in cycle {h} decides whether its repetition goes ahead")
        return ready

    def marked(self, cycle):
        """Whether some share has completed by the cycle, or is held in it."""
        if any(c is not None and c <= cycle for c in self.complete):
            return True
        return any(h is not None and h <= cycle and (e is None or e > cycle)
                   for h, e in zip(self.held, self.hold_ended))

    def stopped_waiting(self):
        """Last cycle in which a discarded hold ended, for a repetition that never went ahead, or None."""
        if self.processing is not None:
            return None
        return max((e for h, e, c in zip(self.held, self.hold_ended, self.complete)
                    if h is not None and e is not None and c is None), default=None)

    def writers(self, cycle, bounds):
        """Antennas that count as still writing their share in the cycle."""
        return sum(1 for w, e in zip(self.written, self.ended)
                   if w is not None and w + bounds.writing <= cycle and (e is None or cycle <= e + bounds.settled))

    def release(self, roots):
        """Last cycle in which the half is kept for the roots."""
        return self.first_root + (roots - 1) * ROOT_CYCLES + RELEASE_CYCLES


class Capture:
    """The four subcarrier buffers and the scheduler's count of starts, from the arm on.

    The first start after the arm opens a repetition in half 0, and a start
    at least START_SPACING cycles after the start that opened the newest
    repetition opens the next one, in the other half unless that half is in
    use, then in the newest one's half, or nowhere. Each antenna writes its
    first start within START_SPACING cycles of that opening start, and the
    subcarriers after it, into the newest repetition. Opening a repetition
    ends every share in the half that it reopens, and a write into the other
    half goes on. A share whose 139th subcarrier comes less than
    START_SPACING cycles after the next opening is held until the antenna's
    next start, or until START_SPACING cycles after that opening.
    """

    def __init__(self, roots, symbol_cycles):
        self.roots = roots
        self.symbol_cycles = symbol_cycles
        self.halves = [None, None]
        self.newest = None
        self.repetitions = []
        self.started = [False] * ANTENNAS
        self.count = [0] * ANTENNAS
        self.target = [None] * ANTENNAS
        self.writing = [None] * ANTENNAS
        self.holding = [None] * ANTENNAS
        self.ran_out = [None] * ANTENNAS
        self.opening = True

    def stop_opening(self):
        # Once the last repetition goes ahead, starts open no repetition, and
        # a first start that joins the newest one is still written.
        self.opening = False

    def in_use(self, repetition, cycle, bounds, older):
        if repetition is None or repetition.discarded:
            return False
        if repetition.processing is not None:
            if cycle <= repetition.release(self.roots) + bounds.release:
                return True
        elif repetition.marked(cycle - bounds.settled):
            return True
        # the older half also while a share is written, for at most a symbol and START_SPACING cycles
        return (older and cycle - repetition.opened < self.symbol_cycles + START_SPACING + bounds.older_writing
                and repetition.writers(cycle, bounds) > 0)

    def placement(self, cycle, bounds=Bounds()):
        """Half in which a start in the cycle opens a repetition, or None."""
        newest = self.newest
        if not self.in_use(self.halves[newest.half ^ 1], cycle, bounds, older=True):
            return newest.half ^ 1
        if self.in_use(newest, cycle, bounds, older=False) or newest.writers(cycle, bounds) > 1:
            return None
        return newest.half

    def open(self, cycle):
        half = 0
        if self.newest is not None:
            half = self.placement(cycle)
            if any(self.placement(cycle, bounds) != half for bounds in Bounds.variants()):
                raise ValueError(f"cycle {cycle}: where a start opens a repetition hangs on a few cycles")
            if half is None:
                return
            self.newest.next_opened = cycle
        if self.halves[half] is not None:
            self.halves[half].discarded = True
        self.newest = OpenedRepetition(half, cycle)
        self.halves[half] = self.newest
        self.repetitions.append(self.newest)
        for antenna in range(ANTENNAS):
            if self.target[antenna] is not None and self.target[antenna].discarded:
                self.target[antenna] = None
            held = self.holding[antenna]
            if held is not None and held.discarded:
                if abs(cycle - self.hold_limit(held)) <= SHARE_MARGIN:
                    raise ValueError(f"cycle {cycle}: a held share's half reopens as its hold runs out")
                self.end_hold(antenna, cycle, complete=False)

    @staticmethod
    def hold_limit(repetition):
        return repetition.next_opened + START_SPACING

    def end_hold(self, antenna, cycle, complete):
        repetition = self.holding[antenna]
        repetition.hold_ended[antenna] = cycle
        if complete:
            repetition.complete[antenna] = cycle
        self.holding[antenna] = None

    def settle(self, cycle):
        """Completes every held share whose hold runs out before the cycle."""
        for antenna, repetition in enumerate(self.holding):
            if repetition is not None and (cycle is None or self.hold_limit(repetition) < cycle):
                self.end_hold(antenna, self.hold_limit(repetition), complete=True)
                self.ran_out[antenna] = repetition.hold_ended[antenna]

    def end_write(self, antenna, cycle):
        if self.writing[antenna] is not None:
            self.writing[antenna].ended[antenna] = cycle
            self.writing[antenna] = None

    def take(self, cycle, events):
        """Events of one cycle, (antenna, start, sample, stream repetition) each. Returns the input error."""
        self.settle(cycle)
        error = False
        starting = [(antenna, index) for antenna, start, _, index in events if start]
        if starting:
            error = any(self.started[a] and self.count[a] < SUBCARRIERS for a, _ in starting)
            if self.opening and (self.newest is None or cycle - self.newest.opened >= START_SPACING):
                self.open(cycle)
            for antenna, stream_index in starting:
                self.end_write(antenna, cycle)
                if self.holding[antenna] is not None:
                    self.end_hold(antenna, cycle, complete=True)
                self.started[antenna] = True
                self.count[antenna] = 0
                self.target[antenna] = None
                if (self.newest is not None and cycle - self.newest.opened < START_SPACING
                        and self.newest.sources[antenna] is None):
                    self.newest.sources[antenna] = stream_index
                    self.newest.written[antenna] = cycle
                    self.target[antenna] = self.newest
                    self.writing[antenna] = self.newest

        for antenna, start, sample, _ in events:
            if not self.started[antenna]:
                continue
            # a subcarrier without a start discards a held share, unless the hold runs out first
            held = self.holding[antenna]
            limit = self.hold_limit(held) if held is not None else self.ran_out[antenna]
            if not start and limit is not None and abs(cycle - limit) <= SHARE_MARGIN:
                raise ValueError(f"cycle {cycle}: antenna {antenna} sends a subcarrier as its hold runs out")
            if held is not None and not start:
                self.end_hold(antenna, cycle, complete=False)
            self.count[antenna] += 1
            if self.count[antenna] > SUBCARRIERS:
                error = True
                continue
            if self.count[antenna] == SUBCARRIERS:
                self.end_write(antenna, cycle)
            repetition = self.target[antenna]
            if repetition is not None:
                repetition.samples[antenna].append(sample)
                if self.count[antenna] == SUBCARRIERS:
                    self.target[antenna] = None
                    if repetition is not self.newest and cycle - repetition.next_opened < START_SPACING:
                        if repetition.processing is not None and cycle <= repetition.processing + SHARE_MARGIN:
                            raise ValueError(f"cycle {cycle}: antenna {antenna}'s share is held "
                                             f"as its repetition goes ahead")
                        repetition.held[antenna] = cycle
                        self.holding[antenna] = repetition
                    else:
                        repetition.complete[antenna] = cycle
        self.settle(cycle + 1)
        return error

    def next_ready(self):
        """The oldest repetition that waits to go ahead, with the cycle in which it is ready.

        The cycle is None while one of its shares is held. Repetitions go
        ahead in the order in which they opened, so a later one that is ready
        first waits for the earlier one, and for an earlier one that stopped
        waiting when its only held share was discarded.
        """
        waiting = [repetition for repetition in self.repetitions if repetition.pending()]
        if not waiting:
            return None, None
        ready = waiting[0].ready_cycle()
        if ready is None:
            return waiting[0], None
        earlier = self.repetitions[:self.repetitions.index(waiting[0])]
        stops = [cycle for cycle in (r.stopped_waiting() for r in earlier) if cycle is not None]
        return waiting[0], max([ready] + stops)


# Detector

@dataclass
class RepetitionTrace:
    repetition: int
    stream_index: int
    entering: int
    decisions: dict
    list_after: list
    sources: list = None
    first_roots: list = None


class GinanPrd:
    """Occasion-level model of the block as seen at its ports and registers."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.registers = reset_registers()
        self.status = 0
        self.dropped_count = 0
        self.root_interval = 0
        self.repetition_roots = 0
        self.occasion_number = 0
        self.armed = None
        self.arm_refused = False
        self.trace = []
        self.stream_log = []
        self.capture = None

    # register access

    def access(self, command, address, data=0):
        """Status and data bytes of a ring frame that the core serves."""
        if command == COMMAND_READ:
            return self.read(address)
        if command == COMMAND_WRITE:
            status = self.write(address, data)
            return status, data if status == "done" else 0
        return "error", 0

    def write(self, address, value):
        if address in CONFIGURATION_FIELDS:
            mask, _ = CONFIGURATION_FIELDS[address]
            self.registers[address] = value & mask
        elif address == ADDRESS_CONTROL:
            if value & 1:
                self.arm()
        elif address == ADDRESS_STATUS:
            self.status &= ~(value & 0x1E)
        elif address == ADDRESS_DROPPED:
            self.dropped_count = 0
        elif address in (ADDRESS_ID, ADDRESS_ROOT_INTERVAL, ADDRESS_REPETITION_ROOTS):
            pass
        else:
            return "error"
        return "done"

    def read(self, address):
        if address in CONFIGURATION_FIELDS:
            return "done", self.registers[address]
        values = {
            ADDRESS_ID: ID_VALUE,
            ADDRESS_CONTROL: 0,
            ADDRESS_STATUS: self.status | (STATUS_RUNNING if self.armed else 0),
            ADDRESS_DROPPED: self.dropped_count,
            ADDRESS_ROOT_INTERVAL: self.root_interval,
            ADDRESS_REPETITION_ROOTS: self.repetition_roots,
        }
        if address in values:
            return "done", values[address]
        return "error", 0

    def arm(self):
        """Accepts or refuses an arm.

        An occasion runs from its accepted arm until its end report is
        queued, so an arm in the cycle of that push is refused too and counts
        in the end report, and an arm one cycle later is accepted. An arm
        refused for its configuration alone counts nowhere but in STATUS.
        """
        configuration = Configuration.from_registers(self.registers)
        if self.armed is not None:
            self.status |= STATUS_ARM_REFUSED
            self.arm_refused = True
            return False
        if configuration.arm_refusal():
            self.status |= STATUS_ARM_REFUSED
            return False
        self.armed = configuration
        self.arm_refused = False
        self.occasion_number = (self.occasion_number + 1) & 0xFFFF
        self.root_interval = 0
        self.repetition_roots = 0
        return True

    # occasion

    def run(self, stream, consumer_ready=True, late_repetitions=0, at_push=None, arm_cycle=None):
        """Feeds stream repetitions to the armed occasion.

        stream is a list of repetitions, each a list of four Burst, sent one
        every SYMBOL_CYCLES from within one SYMBOL_CYCLES after the arm, so
        that stream repetition i fills cycles i x SYMBOL_CYCLES onwards. The
        starts open repetitions of the occasion as Capture describes, and a
        repetition goes ahead when all four antennas have completed it, or
        GATHER_CYCLES after the first one did, but never while one of its
        shares is held. An antenna that has not
        completed it when a root starts contributes zero to that root, and a
        repetition that no antenna completes is skipped. The occasion ends
        when it has processed REPETITIONS of them, or on the timeout when the
        stream ends first or a processing start would come four or more
        symbols after the previous one. One exactly three symbols after falls
        in the symbol of the timeout and raises ValueError. With
        consumer_ready False nobody takes reports, and the queue keeps what
        fits. Returns the reports in queue order. Without an arm the stream
        is ignored.

        arm_cycle is the cycle of the stream from which the arm has taken
        effect. What an antenna sends before it is ignored without an error,
        and so are its subcarriers after it up to its first start. Without
        it, the arm takes effect before the stream.

        The partitions take subcarriers until the last root has drained, a
        few cycles before the end report is queued, and every input error
        they flag up to then reaches the end report. late_repetitions says how
        many stream repetitions after the last processed one arrive before
        that stop, since it hangs on cycles the model leaves out. They count
        for input errors only, and later ones are ignored.

        at_push, if given, is called in the cycle in which the end report is
        queued, while the occasion still runs, for example with an arm.
        """
        configuration = self.armed
        if configuration is None:
            return []

        slots = range(configuration.roots)
        inverses = [configuration.root_inverses[s] for s in slots]
        symbol_cycles = configuration.symbol_cycles
        capture = Capture(configuration.roots, symbol_cycles)
        self.capture = capture
        noise_table = np.zeros((ANTENNAS, configuration.roots), dtype=np.int64)
        survivors = []
        reports = []
        detections = 0
        dropped = False
        input_error = False
        processed = 0
        timeout = False
        busy_until = -1
        last_root = None
        self.trace = []
        self.stream_log = []

        # The arm comes at most one symbol before the stream's first
        # repetition, or within the symbol of arm_cycle, so its timeout
        # falls as that of a processing start in that symbol.
        last_processing = -1 if arm_cycle is None else arm_cycle // symbol_cycles

        going = []

        def go_ahead(repetition, ready, cycle):
            nonlocal processed, last_processing, busy_until, timeout, last_root
            index = cycle // symbol_cycles
            if index - last_processing > TIMEOUT_REPETITIONS:
                timeout = True
                return
            # A repetition that goes ahead exactly three symbols after the
            # previous processing start meets the timeout in the same
            # symbol, and the outcome hangs on cycles the model leaves out.
            if index - last_processing == TIMEOUT_REPETITIONS:
                raise ValueError(f"stream repetition {index} completes at the timeout")
            repetition.processing = cycle
            last_processing = index
            busy_until = cycle + configuration.roots * ROOT_CYCLES

            # A repetition that waited for the one before starts its roots a little later in the design.
            repetition.first_root = ready + ROOT_DELAY
            if last_root is not None:
                repetition.first_root = max(repetition.first_root, last_root + WAITED_ROOT_GAP)
            last_root = repetition.first_root + (configuration.roots - 1) * ROOT_CYCLES
            processed += 1
            if processed == configuration.repetitions:
                capture.stop_opening()
            going.append((repetition, cycle, index, processed))

        def decide_before(cycle):
            """Decides the repetitions whose last root has started before the cycle, or all without one.

            An antenna can complete a repetition after it went ahead and
            still reach its later roots, so the roots are summed only once
            the last one has started.
            """
            while going and (cycle is None or going[0][0].first_root + (configuration.roots - 1) * ROOT_CYCLES
                             + ROOT_START_MARGIN - ROOT_DELAY < cycle):
                decide_repetition(*going.pop(0))

        def decide_repetition(repetition, cycle, index, k):
            nonlocal survivors, detections, dropped

            # first root each antenna contributes to
            first_roots = []
            for antenna in range(ANTENNAS):
                completed = repetition.complete[antenna]
                first = configuration.roots
                if completed is not None:
                    for slot in slots:
                        root_start = cycle + slot * ROOT_CYCLES
                        band_end = repetition.first_root + slot * ROOT_CYCLES + ROOT_START_MARGIN - ROOT_DELAY
                        if root_start < completed <= band_end:
                            raise ValueError(f"antenna {antenna} completes at cycle {completed}, "
                                             f"at the start of root {slot} in cycle {root_start}")
                        if completed <= root_start:
                            first = slot
                            break
                first_roots.append(first)
            last = k == configuration.repetitions

            # partitions
            powers = np.zeros((ANTENNAS, configuration.roots, BINS), dtype=np.int64)
            for antenna in range(ANTENNAS):
                samples = None
                if first_roots[antenna] < configuration.roots:
                    samples = np.array(repetition.samples[antenna], dtype=np.int64)
                antenna_powers, _, noises = correlate(samples, inverses, configuration.noise_clip)
                antenna_powers[:first_roots[antenna]] = 0
                noises = [0 if slot < first_roots[antenna] else noises[slot] for slot in slots]
                powers[antenna] = antenna_powers
                if k == 1:
                    noise_table[antenna] = noises
                else:
                    noise_table[antenna] += noises
            if np.any(noise_table >= 1 << NOISE_SUM_BITS):
                raise OverflowError("noise sum leaves 28 bits")
            self.stream_log.append({"powers": powers, "noise_sums": noise_table.copy()})

            # combine and decide
            accept_factor = configuration.accept[k - 1]
            drop_factor = configuration.drop[k - 1]
            next_list = []
            decisions = {ACCEPT: 0, KEEP: 0, DROP: 0}
            entering = 0
            for slot in slots:
                power_sum = [int(p) for p in powers[:, slot, :].sum(axis=0)]
                noise = int(noise_table[:, slot].sum())
                accept_threshold = (accept_factor * noise) >> 4
                drop_threshold = (drop_factor * noise) >> 4
                if k == 1:
                    entry_threshold = (configuration.entry_factor * noise) >> 4
                    entries = first_repetition_peaks(power_sum, entry_threshold,
                                                     configuration.ncs, configuration.windows)
                else:
                    entries = [(b, s + neighbourhood(power_sum, b))
                               for (survivor_slot, b, s) in survivors if survivor_slot == slot]
                entering += len(entries)
                for b, statistic in entries:
                    if statistic >= 1 << STATISTIC_BITS:
                        raise OverflowError("statistic leaves 30 bits")
                    outcome = decide(statistic, accept_threshold, drop_threshold, last)
                    decisions[outcome] += 1
                    if outcome == ACCEPT:
                        if consumer_ready or len(reports) < QUEUE_ENTRIES - 1:
                            reports.append(detection_report(k, slot, b, statistic))
                            detections += 1
                        else:
                            dropped = True
                            self.dropped_count = min(self.dropped_count + 1, 0xFFFF)
                    elif outcome == KEEP:
                        next_list.append((slot, b, statistic))
            survivors = next_list
            sources = [repetition.sources[a] if first_roots[a] < configuration.roots else None
                       for a in range(ANTENNAS)]
            self.trace.append(RepetitionTrace(k, index, entering, decisions, list(survivors),
                                              sources, first_roots))

        def go_ahead_before(cycle):
            """Every repetition that goes ahead before the cycle, or all of them without one."""
            capture.settle(cycle)
            while processed < configuration.repetitions and not timeout:
                repetition, ready = capture.next_ready()
                if repetition is None or ready is None or (cycle is not None and max(ready, busy_until) >= cycle):
                    return
                go_ahead(repetition, ready, max(ready, busy_until))

        # every subcarrier in time order, with the stream repetition that it belongs to
        events = {}
        last_sent = [-1] * ANTENNAS
        for index, repetition in enumerate(stream):
            for antenna, burst in enumerate(repetition):
                for cycle, start, sample in burst.events(symbol_cycles):
                    cycle += index * symbol_cycles
                    if cycle <= last_sent[antenna]:
                        raise ValueError(f"antenna {antenna} sends a second subcarrier in cycle {cycle}")
                    last_sent[antenna] = cycle
                    if arm_cycle is None or cycle >= arm_cycle:
                        events.setdefault(cycle, []).append((antenna, start, sample, index))
        symbols = max([len(stream)] + [cycle // symbol_cycles + 1 for cycle in events])
        by_symbol = [[] for _ in range(symbols)]
        for cycle in sorted(events):
            by_symbol[cycle // symbol_cycles].append(cycle)

        for index in range(symbols):
            if processed < configuration.repetitions:
                go_ahead_before(index * symbol_cycles)
                if not timeout and index - last_processing > TIMEOUT_REPETITIONS:
                    timeout = True
                if timeout:
                    break

            # capture, cycle by cycle, and after the last repetition only the
            # stream repetitions that come before the partitions stop
            for cycle in by_symbol[index]:
                go_ahead_before(cycle)
                if timeout:
                    break
                decide_before(cycle)
                taken = events[cycle]
                if processed == configuration.repetitions:
                    taken = [event for event in taken if event[3] <= last_processing + late_repetitions]
                input_error = capture.take(cycle, taken) or input_error
                go_ahead_before(cycle + 1)
            if timeout:
                break
        else:
            go_ahead_before(None)
        decide_before(None)

        # a stream that ends early runs into the timeout
        timeout = timeout or processed < configuration.repetitions
        if at_push is not None:
            at_push()
        reports.append(end_report(processed, timeout, input_error, dropped,
                                  detections, self.occasion_number, self.arm_refused))
        if input_error:
            self.status |= STATUS_INPUT_ERROR
        if dropped:
            self.status |= STATUS_REPORT_DROPPED
        if timeout:
            self.status |= STATUS_TIMEOUT
        self.root_interval = 256 if processed and configuration.roots > 1 else 0
        self.repetition_roots = configuration.roots if processed else 0
        self.armed = None
        return reports


def partition_stream(stream, configuration, antenna):
    """What one partition sends for each processed repetition and root slot.

    Returns a list over repetitions of lists over slots of
    (noise_sum, wrap_power, powers), the head beat and the 256 bins.
    """
    model = GinanPrd()
    for address, value in configuration.register_writes():
        model.write(address, value)
    if not model.arm():
        raise ValueError("configuration refused at the arm")
    model.run(stream)
    beats = []
    for log in model.stream_log:
        powers = log["powers"][antenna]
        noise_sums = log["noise_sums"][antenna]
        beats.append([(int(noise_sums[slot]), int(powers[slot, BINS - 1]),
                       [int(p) for p in powers[slot]])
                      for slot in range(configuration.roots)])
    return beats


# Stimulus

def zadoff_chu(u):
    n = np.arange(SUBCARRIERS)
    return np.exp(-1j * np.pi * u * n * (n + 1) / SUBCARRIERS)


def preamble_spectrum(u, shift, delay):
    """Unit-amplitude subcarriers of x_u((n + shift) mod 139) delayed by delay samples."""
    sequence = np.roll(zadoff_chu(u), -shift)
    spectrum = np.fft.fft(sequence) / np.sqrt(SUBCARRIERS)
    k = np.arange(SUBCARRIERS)
    return spectrum * np.exp(-2j * np.pi * k * delay / SUBCARRIERS)


def delay_of_bin(b, shift=0):
    """Delay that puts a preamble of the given cyclic shift on bin b."""
    return (SUBCARRIERS * b / BINS + shift) % SUBCARRIERS


@dataclass
class User:
    root: int
    shift: int
    delay: float
    snr_db: float
    repetitions: tuple = None  # stream repetitions it is sent in, all if None


def quantize(values):
    scaled = np.floor(np.stack([values.real, values.imag], axis=-1) + 0.5)
    return np.clip(scaled, SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def make_stream(users, repetitions, noise_sigma, seed, amplitude_spread=0.3):
    """Stream of complete repetitions with users, per-antenna channels and noise.

    Each user gets a fixed random phase and amplitude per antenna. noise_sigma
    is the noise standard deviation per component in LSB, and a user's SNR is
    per subcarrier against the complex noise power 2 sigma^2.
    """
    generator = np.random.default_rng(seed)
    channels = []
    for user in users:
        phase = generator.uniform(0, 2 * np.pi, ANTENNAS)
        gain = 1 + generator.uniform(-amplitude_spread, amplitude_spread, ANTENNAS)
        amplitude = np.sqrt(10 ** (user.snr_db / 10) * 2 * noise_sigma ** 2)
        spectrum = preamble_spectrum(user.root, user.shift, user.delay)
        channels.append(amplitude * gain[:, None] * np.exp(1j * phase)[:, None] * spectrum)

    stream = []
    for r in range(repetitions):
        received = noise_sigma * (generator.standard_normal((ANTENNAS, SUBCARRIERS))
                                  + 1j * generator.standard_normal((ANTENNAS, SUBCARRIERS)))
        for user, channel in zip(users, channels):
            if user.repetitions is None or r in user.repetitions:
                received = received + channel
        samples = quantize(received)
        stream.append([Burst(True, samples[a]) for a in range(ANTENNAS)])
    return stream
