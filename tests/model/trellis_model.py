#!/usr/bin/env python3
# ==============================================================================
# trellis_model.py  bit-exact reference model of the detector
# ==============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

# ------------------------------------------------------------------------------
# Trellis
# ------------------------------------------------------------------------------

STATES = 8
WINDOW = 64
LANES = 8
BEATS_PER_WINDOW = WINDOW // LANES
WARMUP = 32
START_PENALTY = 32
METRIC_MAX = 15
RELIABILITY_MAX = 63
RANK_MIN = -1024

# Counters that a window with a nonzero syndrome steps
CORRECTED = "CORRECTED"
ERASURE_CORRECTED = "ERASURE_CORRECTED"
UNCORRECTED = "UNCORRECTED"

FORBIDDEN = (5, 10)
BRANCHES = tuple(v for v in range(16) if v not in FORBIDDEN)
ONE_BRANCHES = np.array([v for v in BRANCHES if v >= 8])
ZERO_BRANCHES = np.array([v for v in BRANCHES if v < 8])

# Branch pairs per target state. States 2 and 5 have one predecessor and one
# successor, so the lone branch is compared with itself.
FORWARD_A = np.array([0, 2, 4, 6, 8, 11, 12, 14])
FORWARD_B = np.array([1, 3, 4, 7, 9, 11, 13, 15])
BACKWARD_A = np.array([0, 1, 2, 3, 4, 13, 6, 7])
BACKWARD_B = np.array([8, 9, 2, 11, 12, 13, 14, 15])

ALLOWED = np.array([v not in FORBIDDEN for v in range(16)])
FROM_STATE = np.arange(16) % 8
TO_STATE = np.arange(16) // 2

# X^i mod (X^3 + X + 1), period 7
RHO = (0b001, 0b010, 0b100, 0b011, 0b110, 0b111, 0b101)


def rho(power):
    return RHO[power % 7]


def signed(value, width):
    half = 1 << (width - 1)
    return ((value + half) % (1 << width)) - half


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    taps: tuple = (8, 16, 16, 8)
    shift: int = 2
    start: int = 0
    events: tuple = (0x1, 0x3, 0x7, 0xF, 0x5, 0x9, 0xB, 0x0)

    @classmethod
    def from_registers(cls, taps, shape, events):
        return cls(
            taps=tuple(signed((taps >> (8 * i)) & 0x3F, 6) for i in range(4)),
            shift=shape & 0xF,
            start=(shape >> 8) & 0x7,
            events=tuple((events >> (4 * j)) & 0xF for j in range(8)),
        )

    def registers(self):
        taps = 0
        for i, tap in enumerate(self.taps):
            taps |= (tap & 0x3F) << (8 * i)
        shape = (self.shift & 0xF) | ((self.start & 0x7) << 8)
        events = 0
        for j, mask in enumerate(self.events):
            events |= (mask & 0xF) << (4 * j)
        return taps, shape, events

    def __post_init__(self):
        assert all(-32 <= tap <= 31 for tap in self.taps)
        assert 0 <= self.shift <= 15 and 0 <= self.start <= 7
        assert len(self.events) == 8 and all(0 <= mask <= 15 for mask in self.events)


DEFAULT_CONFIG = Config.from_registers(0x08101008, 0x00000002, 0x0B95F731)


# ------------------------------------------------------------------------------
# Branch metrics and records
# ------------------------------------------------------------------------------

def ideal_values(taps):
    """d(v) for all 16 branch numbers, forbidden ones included."""
    values = np.zeros(16, dtype=np.int64)
    for v in range(16):
        for i in range(4):
            bit = (v >> (3 - i)) & 1
            values[v] += taps[i] * (2 * bit - 1)
    return values


def branch_metrics(samples, erased, config):
    """Metrics indexed by branch number v, shape samples.shape + (16,).

    Forbidden branches carry 0 and are never read.
    """
    samples = np.asarray(samples, dtype=np.int64)
    error = samples[..., None] - ideal_values(config.taps)
    metrics = np.minimum(METRIC_MAX, (error * error) >> config.shift)
    metrics = np.where(np.asarray(erased, dtype=bool)[..., None], 0, metrics)
    return np.where(ALLOWED, metrics, 0)


def position_record(sample, erased, config):
    """64-bit record: metric of branch index i in bits 4i+3..4i, sample, erasure."""
    metrics = branch_metrics(np.array([sample]), np.array([erased]), config)[0]
    record = 0
    for index, v in enumerate(BRANCHES):
        record |= int(metrics[v]) << (4 * index)
    record |= (sample & 0x7F) << 56
    record |= int(bool(erased)) << 63
    return record


def split_lanes(data):
    """One 64-bit beat into eight (sample, erased) pairs, lane 0 first."""
    lanes = []
    for lane in range(LANES):
        byte = (data >> (8 * lane)) & 0xFF
        lanes.append((signed(byte & 0x7F, 7), bool(byte & 0x80)))
    return lanes


def join_lanes(bytes_):
    data = 0
    for lane, byte in enumerate(bytes_):
        data |= (byte & 0xFF) << (8 * lane)
    return data


# ------------------------------------------------------------------------------
# Recursions
# ------------------------------------------------------------------------------

class CompareRangeError(AssertionError):
    pass


class Recursions:
    """Forward and backward max-log recursions over a batch of rows.

    Metrics are carried twice: `exact` as unbounded integers along the survivor
    that the hardware picks, and `held` as the register value modulo 2^width.
    Every compare is made on the held values with the modulo rule, and the true
    operand difference is recorded. At 8 bits a difference of 128 or more is an
    error, because from there on the modulo compare can pick the wrong
    survivor. At 7 bits the model instead counts the survivors that the modulo
    compare gets wrong.
    """

    def __init__(self, width=8):
        self.width = width
        self.modulus = 1 << width
        self.largest_difference = 0
        self.compares = 0
        self.wrong_survivors = 0

    def _select(self, a_exact, b_exact, a_held, b_held):
        difference = a_exact - b_exact
        largest = int(np.abs(difference).max())
        self.largest_difference = max(self.largest_difference, largest)
        self.compares += difference.size
        if self.width == 8 and largest >= 128:
            raise CompareRangeError(f"compare operands differ by {largest}, 128 or more")
        a_smaller = ((a_held - b_held) % self.modulus) >= self.modulus // 2
        wrong = (a_smaller != (a_exact < b_exact)) & (difference != 0)
        self.wrong_survivors += int(wrong.sum())
        exact = np.where(a_smaller, a_exact, b_exact)
        held = np.where(a_smaller, a_held, b_held)
        return exact, held, a_smaller

    def start(self, exact):
        exact = np.asarray(exact, dtype=np.int64)
        return exact, exact % self.modulus

    def forward(self, exact, held, metrics):
        """alpha_0 .. alpha_P for metrics of shape (rows, P, 16)."""
        count = metrics.shape[1]
        exact_out = np.empty((exact.shape[0], count + 1, STATES), dtype=np.int64)
        held_out = np.empty_like(exact_out)
        exact_out[:, 0], held_out[:, 0] = exact, held
        for n in range(count):
            m = metrics[:, n]
            exact, held, _ = self._select(
                exact[:, FORWARD_A % 8] + m[:, FORWARD_A],
                exact[:, FORWARD_B % 8] + m[:, FORWARD_B],
                (held[:, FORWARD_A % 8] + m[:, FORWARD_A]) % self.modulus,
                (held[:, FORWARD_B % 8] + m[:, FORWARD_B]) % self.modulus,
            )
            exact_out[:, n + 1], held_out[:, n + 1] = exact, held
        return exact_out, held_out

    def backward(self, exact, held, metrics, survivors=False):
        """beta_0 .. beta_P for metrics of shape (rows, P, 16), beta_P given.

        With survivors set, also the first three bits b(0), b(1), b(2) of the
        survivor that leaves each state at position 0, shape (rows, 8, 3).
        """
        rows, count = metrics.shape[:2]
        exact_out = np.empty((rows, count + 1, STATES), dtype=np.int64)
        held_out = np.empty_like(exact_out)
        exact_out[:, count], held_out[:, count] = exact, held
        paths = np.zeros((rows, STATES, 3), dtype=np.int64)
        for n in range(count - 1, -1, -1):
            m = metrics[:, n]
            exact, held, a_smaller = self._select(
                m[:, BACKWARD_A] + exact[:, BACKWARD_A // 2],
                m[:, BACKWARD_B] + exact[:, BACKWARD_B // 2],
                (m[:, BACKWARD_A] + held[:, BACKWARD_A // 2]) % self.modulus,
                (m[:, BACKWARD_B] + held[:, BACKWARD_B // 2]) % self.modulus,
            )
            exact_out[:, n], held_out[:, n] = exact, held

            # Survivor bits, on equal sums the branch with b(n) = 1
            if survivors:
                branch = np.where(a_smaller, BACKWARD_A, BACKWARD_B)
                later = paths[np.arange(rows)[:, None], branch // 2]
                paths = np.concatenate([(branch // 8)[..., None], later[..., :2]], axis=-1)
        if survivors:
            return exact_out, held_out, paths
        return exact_out, held_out

    def relative(self, exact, held):
        """Metrics relative to state 0, read from the held values as signed numbers."""
        value = signed(held - held[..., :1], self.width)
        if self.width == 8:
            truth = exact - exact[..., :1]
            if not np.array_equal(value, truth):
                raise CompareRangeError("state spread of 128 or more before the soft output")
        return value

    def soft_output(self, alpha, beta, metrics, erased):
        """Decisions and signed LLRs (M0 - M1) from held alpha_n, beta_{n+1} pairs.

        alpha and beta are (exact, held) pairs of shape (rows, P, 8), aligned so
        that index n holds alpha_n and beta_{n+1}.
        """
        a = self.relative(*alpha)
        b = self.relative(*beta)
        total = a[..., FROM_STATE] + metrics + b[..., TO_STATE]
        best_one = total[..., ONE_BRANCHES].min(axis=-1)
        best_zero = total[..., ZERO_BRANCHES].min(axis=-1)
        decisions = (best_one < best_zero).astype(np.int64)
        llr = best_zero - best_one

        # An erased position keeps its detected decision and leaves with reliability 0
        llr = np.where(erased, 0, llr)
        return decisions, llr

    def prior_state(self, alpha, beta, metrics):
        """State s of the least S(s), the least M_0(v) over the branches v that leave s.

        alpha holds alpha_0 and beta holds beta_1 as (exact, held) pairs of
        shape (rows, 8), metrics are those of position 0. On equal S the lowest
        state number wins.
        """
        a = self.relative(*alpha)
        b = self.relative(*beta)
        total = a[:, FROM_STATE] + metrics + b[:, TO_STATE]
        total = np.where(ALLOWED, total, np.iinfo(np.int64).max)
        leaving = np.minimum(total[:, :STATES], total[:, STATES:])
        return np.argmin(leaving, axis=1)


def reliability(llr):
    return np.minimum(RELIABILITY_MAX, np.abs(llr))


# ------------------------------------------------------------------------------
# Correlator and parity
# ------------------------------------------------------------------------------

def window_syndrome(bits):
    syndrome = 0
    for n, bit in enumerate(bits):
        if bit:
            syndrome ^= rho(WINDOW - 1 - n)
    return syndrome


def event_syndrome(mask, position):
    syndrome = 0
    for i in range(4):
        if (mask >> i) & 1:
            syndrome ^= rho(WINDOW - 1 - position - i)
    return syndrome


def autocorrelation(taps):
    return [sum(taps[i] * taps[i + k] for i in range(4 - k)) for k in range(4)]


def known_lags(taps, known):
    """L_d(n) for d = 0 .. 3 and n = 0 .. 63, the lags R(d) over the known samples."""
    return [[sum(known[n + i] * taps[i] * taps[i - d] for i in range(d, 4)) for n in range(WINDOW)]
            for d in range(4)]


@dataclass
class Event:
    syndrome: int
    position: int
    number: int
    rank: int

    @property
    def margin(self):
        return max(0, self.rank)

    def flipped(self, mask):
        return [self.position + i for i in range(4) if (mask >> i) & 1]


def score_events(bits, samples, erased, prior_state, config):
    """Best scored event for each nonzero syndrome value.

    bits, samples and erased run over positions 0 to 66, where positions 64
    to 66 are those of the next window and bits 64 to 66 come from the
    backward warm-up. With 64 entries they stop at 63, as in a sector's last
    window, whose positions 64 to 66 are unknown. Bits 2, 1, 0 of
    `prior_state` stand for b(-1), b(-2), b(-3).
    """
    g = config.taps
    bits, samples, known = list(bits), list(samples), [not flag for flag in erased]
    if len(bits) == WINDOW:
        bits, samples, known = bits + [0] * 3, samples + [0] * 3, known + [False] * 3
    assert len(bits) == len(samples) == len(known) == WINDOW + 3
    prior = [(prior_state >> i) & 1 for i in range(3)]
    x_all = [2 * b - 1 for b in prior + bits]

    def x(n):
        return x_all[n + 3]

    # Error signal over the known samples and its filtered form
    error = []
    for j in range(WINDOW + 3):
        ideal = sum(g[i] * x(j - i) for i in range(4))
        error.append(samples[j] - ideal if known[j] else 0)
    filtered = [sum(g[i] * error[n + i] for i in range(4)) for n in range(WINDOW)]
    lags = known_lags(g, known)

    # Score and rank
    kept = {}
    for number, mask in enumerate(config.events):
        if mask == 0:
            continue
        offsets = [i for i in range(4) if (mask >> i) & 1]
        span = offsets[-1] + 1
        for n in range(WINDOW - span + 1):
            syndrome = event_syndrome(mask, n)
            if syndrome == 0:
                continue
            singles = sum(lags[0][n + k] + x(n + k) * filtered[n + k] for k in offsets)
            pairs = sum(x(n + k) * x(n + l) * lags[l - k][n + k] for k in offsets for l in offsets if k < l)
            delta = 4 * (singles + 2 * pairs)
            rank = max(RANK_MIN, min(RELIABILITY_MAX, delta >> config.shift))
            best = kept.get(syndrome)
            if best is None or (rank, -n, number) < (best.rank, -best.position, best.number):
                kept[syndrome] = Event(syndrome, n, number, rank)
    return kept


# ------------------------------------------------------------------------------
# Sector
# ------------------------------------------------------------------------------

@dataclass
class WindowResult:
    beats: int
    prior_state: int
    following: list
    syndrome: int
    events: dict
    correction: Event = None
    bits: list = field(default_factory=list)
    lanes: list = field(default_factory=list)
    mask: int = 0
    counted: str = None


@dataclass
class SectorResult:
    beats: list
    windows: list
    framing_error: bool
    corrected: int
    uncorrected: int
    largest_difference: int
    wrong_survivors: int
    erasure_corrected: int = 0


@dataclass
class Detection:
    decisions: np.ndarray
    llr: np.ndarray
    prior_states: np.ndarray
    survivors: np.ndarray
    alpha_starts: list


def pad_beats(beats):
    """Positions of a sector, padded with erased positions to whole windows."""
    samples, erased = [], []
    for data in beats:
        for sample, flag in split_lanes(data):
            samples.append(sample)
            erased.append(flag)
    padding = (-len(samples)) % WINDOW
    samples += [0] * padding
    erased += [True] * padding
    return np.array(samples, dtype=np.int64), np.array(erased, dtype=bool)


def start_metrics(start):
    alpha = np.full((1, STATES), START_PENALTY, dtype=np.int64)
    alpha[0, start] = 0
    return alpha


def detect_sector(samples, erased, config, recursions):
    """Windowed detection of rows of whole windows sharing one configuration.

    samples and erased have shape (rows, windows * 64). Besides the decisions
    and the signed LLRs, gives each window's prior state (rows, windows), the
    survivor bits P_64 of its backward warm-up (rows, windows, 8, 3), zero
    for a last window, and the held alpha_0 of every window.
    """
    rows, length = samples.shape
    windows = length // WINDOW
    metrics = branch_metrics(samples, erased, config)
    zero = np.zeros((rows, STATES), dtype=np.int64)
    decisions = np.zeros((rows, length), dtype=np.int64)
    llr = np.zeros((rows, length), dtype=np.int64)
    prior_states = np.zeros((rows, windows), dtype=np.int64)
    survivors = np.zeros((rows, windows, STATES, 3), dtype=np.int64)
    alpha_starts = []

    for k in range(windows):
        here = slice(WINDOW * k, WINDOW * (k + 1))

        # Forward start
        if k == 0:
            alpha_start = recursions.start(np.repeat(start_metrics(config.start), rows, axis=0))
        else:
            before = slice(WINDOW * (k - 1) + WARMUP, WINDOW * k)
            warm_exact, warm_held = recursions.forward(*recursions.start(zero), metrics[:, before])
            alpha_start = (warm_exact[:, -1], warm_held[:, -1])

        # Backward start
        if k == windows - 1:
            beta_start = recursions.start(zero)
        else:
            after = slice(WINDOW * (k + 1), WINDOW * (k + 1) + WARMUP)
            warm_exact, warm_held, paths = recursions.backward(*recursions.start(zero), metrics[:, after],
                                                               survivors=True)
            beta_start = (warm_exact[:, 0], warm_held[:, 0])
            survivors[:, k] = paths

        # Recursions and soft output
        alpha_exact, alpha_held = recursions.forward(*alpha_start, metrics[:, here])
        beta_exact, beta_held = recursions.backward(*beta_start, metrics[:, here])
        decisions[:, here], llr[:, here] = recursions.soft_output(
            (alpha_exact[:, :WINDOW], alpha_held[:, :WINDOW]),
            (beta_exact[:, 1:], beta_held[:, 1:]),
            metrics[:, here], erased[:, here])

        # Bits before the window
        if k == 0:
            prior_states[:, k] = config.start
        else:
            prior_states[:, k] = recursions.prior_state(alpha_start, (beta_exact[:, 1], beta_held[:, 1]),
                                                        metrics[:, WINDOW * k])
        alpha_starts.append(alpha_start)
    return Detection(decisions, llr, prior_states, survivors, alpha_starts)


def window_inputs(bits, samples, erased, survivors, last):
    """Bits, samples and erasure flags of a window over positions 0 to 66.

    Past a sector's last window they stop at 63. Otherwise bits 64 to 66 are
    the warm-up survivor of the state that the window's own decisions end in,
    and samples 64 to 66 are the next window's first three.
    """
    here = [int(b) for b in bits[:WINDOW]]
    count = WINDOW if last else WINDOW + 3
    if not last:
        boundary = 4 * here[63] + 2 * here[62] + here[61]
        here += [int(b) for b in survivors[boundary]]
    return here, [int(y) for y in samples[:count]], [bool(e) for e in erased[:count]]


def correction_counter(flipped_erased):
    """Counter of a correction from the erasure flags of the positions it flips, padding erased."""
    return ERASURE_CORRECTED if all(flipped_erased) else CORRECTED


def run_sector(beats, config=DEFAULT_CONFIG, width=8):
    """Model of one sector: sample beats in (smp_last on the final one), decision beats out."""
    assert beats, "a sector has at least one beat"
    recursions = Recursions(width)
    samples, erased = pad_beats(beats)
    detection = detect_sector(samples[None], erased[None], config, recursions)
    decisions, llr = detection.decisions[0], detection.llr[0]
    windows = len(samples) // WINDOW
    real_beats = len(beats)

    results, out_beats = [], []
    counts = {CORRECTED: 0, ERASURE_CORRECTED: 0, UNCORRECTED: 0}
    for k in range(windows):
        here = slice(WINDOW * k, WINDOW * (k + 1))
        bits = [int(b) for b in decisions[here]]
        prior_state = int(detection.prior_states[0, k])
        inputs = window_inputs(decisions[here], samples[WINDOW * k:], erased[WINDOW * k:],
                               detection.survivors[0, k], k == windows - 1)

        # The padding of a short last window is erased, so an event there costs
        # nothing and takes the syndrome of the decisions made in it.
        syndrome = window_syndrome(bits)
        events = score_events(*inputs, prior_state, config)

        # Correction, with erased positions kept at reliability 0
        out_bits = list(bits)
        corrected_flags = [0] * WINDOW
        out_reliability = [int(r) for r in reliability(llr[here])]
        correction = events.get(syndrome) if syndrome else None
        mask, counted = 0, None
        if correction is not None:
            mask = config.events[correction.number]
            flipped = correction.flipped(mask)
            for n in flipped:
                out_bits[n] ^= 1
                corrected_flags[n] = 1
                out_reliability[n] = 0 if erased[WINDOW * k + n] else correction.margin

            counted = correction_counter([erased[WINDOW * k + n] for n in flipped])
        elif syndrome:
            counted = UNCORRECTED
        if counted:
            counts[counted] += 1

        # Output lanes
        lanes = [(out_bits[n] << 7) | (corrected_flags[n] << 6) | out_reliability[n] for n in range(WINDOW)]
        window_beats = min(BEATS_PER_WINDOW, real_beats - BEATS_PER_WINDOW * k)
        for beat in range(window_beats):
            data = join_lanes(lanes[LANES * beat:LANES * (beat + 1)])
            last = k == windows - 1 and beat == window_beats - 1
            out_beats.append((data, last))
        results.append(WindowResult(window_beats, prior_state, inputs[0][WINDOW:], syndrome, events, correction,
                                    bits, lanes, mask, counted))

    return SectorResult(
        beats=out_beats,
        windows=results,
        framing_error=real_beats % BEATS_PER_WINDOW != 0,
        corrected=counts[CORRECTED],
        uncorrected=counts[UNCORRECTED],
        largest_difference=recursions.largest_difference,
        wrong_survivors=recursions.wrong_survivors,
        erasure_corrected=counts[ERASURE_CORRECTED],
    )


# ------------------------------------------------------------------------------
# Error-event capture
# ------------------------------------------------------------------------------

CAPTURE_NAMES = ("CAPTURE_SECTOR", "CAPTURE_WINDOW", "CAPTURE_CORRECTION") + tuple(
    f"CAPTURE_RANKED{v}" for v in range(1, 8))


def capture_words(window, index, sector_count):
    """The capture registers of a window, in the order of CAPTURE_NAMES.

    `index` is the window's place in its sector and `sector_count` the number
    of sectors that ended before it since the last core reset.
    """
    fix = window.correction
    words = [sector_count & 0xFFFFFFFF, (int(fix is not None) << 19) | (window.syndrome << 16) | (index & 0xFFFF)]
    words.append((fix.margin << 24) | (window.mask << 16) | (fix.number << 8) | fix.position if fix else 0)
    for syndrome in range(1, 8):
        kept = window.events.get(syndrome)
        words.append((1 << 31) | (kept.margin << 16) | (kept.number << 8) | kept.position if kept else 0)
    return words


ID_VALUE = 0x5444_0003

CAPTURE_ARM = 0x1
CAPTURE_HELD = 0x2
CAPTURE_MODE = 0x4


class Capture:
    """CAPTURE and the capture registers, one window or access at a time.

    Windows are offered in the order in which they leave the output unit.
    `cycle` takes a window and an access to CAPTURE that meet in one clk
    cycle, and returns what a read in that cycle gives.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.armed = False
        self.held = False
        self.mode = False
        self.words = [0] * len(CAPTURE_NAMES)

    def bridge_reset(self):
        pass

    def read(self):
        return (int(self.mode) << 2) | (int(self.held) << 1) | int(self.armed)

    def write(self, value):
        arm = bool(value & CAPTURE_ARM)
        self.held = self.held and not arm
        self.armed = arm
        self.mode = bool(value & CAPTURE_MODE)

    def takes(self, window):
        return window.syndrome != 0 and not (self.mode and window.correction is not None)

    def leave(self, window, index, sector_count):
        if self.armed and self.takes(window):
            self.armed = False
            self.held = True
            self.words = capture_words(window, index, sector_count)
            return True
        return False

    def cycle(self, window=None, index=0, sector_count=0, write=None):
        # A write wins over the window, whose MODE is then the old one
        before = self.read()
        if write is not None:
            self.write(write)
        elif window is not None:
            self.leave(window, index, sector_count)
        return before


# ------------------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------------------

def sector_entry(config_index, result):
    """Line of sectors.hex: configuration 31:24, CORRECTED 23:16, UNCORRECTED 15:8, ERASURE_CORRECTED 7:2,
    a set bit 1 and the framing error 0."""
    assert result.corrected < 256 and result.uncorrected < 256 and result.erasure_corrected < 64
    entry = (config_index << 24) | (result.corrected << 16) | (result.uncorrected << 8)
    return entry | (result.erasure_corrected << 2) | 2 | int(result.framing_error)


def window_entry(window, index):
    """Line of windows.hex: a set bit 288, then CAPTURE_WINDOW to CAPTURE_RANKED7 from bit 287 down."""
    entry = 1
    for word in capture_words(window, index, 0)[1:]:
        entry = (entry << 32) | word
    return entry


def read_hex(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            entries.append(int(line, 16))
    return entries


def read_case(directory):
    """Sectors of a case as (beats, config, expected beats, sector entry)."""
    directory = Path(directory)
    beats = read_hex(directory / "beats.hex")
    expect = read_hex(directory / "expect.hex")
    sectors = read_hex(directory / "sectors.hex")
    configs = []
    for entry in read_hex(directory / "config.hex"):
        configs.append(Config.from_registers((entry >> 64) & 0xFFFFFFFF, (entry >> 32) & 0xFFFFFFFF,
                                             entry & 0xFFFFFFFF))

    def split(entries):
        groups, current = [], []
        for entry in entries:
            current.append((entry & ((1 << 64) - 1), bool((entry >> 64) & 1)))
            if current[-1][1]:
                groups.append(current)
                current = []
        assert not current, "entries after the last sector"
        return groups

    cases = []
    for sector_beats, sector_expect, entry in zip(split(beats), split(expect), sectors, strict=True):
        cases.append(([data for data, _ in sector_beats], configs[entry >> 24], sector_expect, entry))
    return cases


def check_case(directory, show=None):
    failures = 0
    path = Path(directory) / "windows.hex"
    captured = read_hex(path) if path.exists() else None
    windows = []
    for index, (beats, config, expected, entry) in enumerate(read_case(directory)):
        result = run_sector(beats, config)
        if result.beats != expected or sector_entry(entry >> 24, result) != entry:
            print(f"sector {index}: model and vectors differ")
            failures += 1
        windows += [window_entry(window, k) for k, window in enumerate(result.windows)]
        if show == index:
            for k, window in enumerate(result.windows):
                fix = window.correction
                text = f"event {fix.number} at {fix.position}, rank {fix.rank}" if fix else "none"
                following = "".join(str(b) for b in window.following) or "-"
                print(f"window {k}: beats {window.beats}, prior state {window.prior_state}, "
                      f"bits 64 to 66 {following}, syndrome {window.syndrome}, correction {text}, "
                      f"counted in {window.counted or 'none'}")
    if captured is not None and captured != windows:
        print("windows.hex and the model differ")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the model over a vector case and compare.")
    parser.add_argument("case", help="case directory, such as tests/cases/workload")
    parser.add_argument("--show", type=int, help="print the windows of this sector")
    args = parser.parse_args()
    failures = check_case(args.case, args.show)
    print("model matches the vectors" if failures == 0 else f"{failures} sectors differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
