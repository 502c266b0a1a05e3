#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py  test vectors of the detector from the model
# ==============================================================================

import math
import random
import sys
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from trellis_model import (  # noqa: E402
    BACKWARD_A, BACKWARD_B, BEATS_PER_WINDOW, CAPTURE_ARM, CAPTURE_MODE, CORRECTED, DEFAULT_CONFIG, ERASURE_CORRECTED,
    FORBIDDEN, LANES, RELIABILITY_MAX, RHO, UNCORRECTED, WINDOW, Capture, Config, Recursions, capture_words,
    detect_sector, join_lanes, pad_beats, run_sector, score_events, sector_entry, split_lanes, window_entry,
    window_inputs, window_syndrome)

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
SCRIPT = "tests/model/gen_cases.py"

BEATS_LIMIT = 8192
SECTORS_LIMIT = 256
CONFIGS_LIMIT = 16
WINDOWS_LIMIT = 256


# ------------------------------------------------------------------------------
# Data
# ------------------------------------------------------------------------------

def breaks_mtr(bits):
    """True if the last four bits carry three transitions in a row."""
    return len(bits) >= 4 and bits[-4:] in ([0, 1, 0, 1], [1, 0, 1, 0])


def prior_bits(start):
    """b(-3), b(-2), b(-1) from a start state."""
    return [start & 1, (start >> 1) & 1, (start >> 2) & 1]


def codeword(rng, history, head=()):
    """64 MTR bits after `history`, starting with `head`, whose last three bits zero the syndrome.

    The parity bits are redrawn with the rest of the window whenever they
    would break the MTR rule.
    """
    while True:
        bits = list(history[-3:]) + list(head)
        while len(bits) < WINDOW:
            bit = rng.getrandbits(1)
            if breaks_mtr(bits + [bit]):
                bit ^= 1
            bits.append(bit)
        syndrome = 0
        for n, bit in enumerate(bits[3:]):
            if bit:
                syndrome ^= RHO[(WINDOW - 1 - n) % 7]
        bits += [(syndrome >> 2) & 1, (syndrome >> 1) & 1, syndrome & 1]
        if not any(breaks_mtr(bits[:i + 1]) for i in range(3, len(bits))):
            return bits[3:]


def sector_bits(rng, windows, start, head=()):
    """NRZ bits of a sector of whole codeword windows, `head` forced at its start."""
    bits = prior_bits(start)
    for k in range(windows):
        bits += codeword(rng, bits, head if k == 0 else ())
    return bits[3:]


def ideal_samples(bits, config):
    x = [2 * b - 1 for b in prior_bits(config.start) + list(bits)]
    g = config.taps
    return [sum(g[i] * x[n + 3 - i] for i in range(4)) for n in range(len(bits))]


def quantize(value):
    return max(-64, min(63, math.floor(value + 0.5)))


def noisy_samples(rng, bits, config, sigma):
    return [quantize(y + rng.gauss(0.0, sigma)) if sigma else y for y in ideal_samples(bits, config)]


def keeps_mtr(bits, start):
    """True if no four bits in a row, the start state's included, carry three transitions."""
    bits = prior_bits(start) + list(bits)
    return not any(breaks_mtr(bits[:i + 1]) for i in range(3, len(bits)))


def error_samples(rng, bits, samples, position, config, jitter=1.0):
    """Samples past the midpoint toward the bits with `position` flipped, so that the detector errs there."""
    flipped = list(bits)
    flipped[position] ^= 1
    ideal, other = ideal_samples(bits, config), ideal_samples(flipped, config)
    samples = list(samples)
    for j in range(position, min(position + 4, len(bits))):
        middle = (ideal[j] + other[j]) / 2
        step = math.copysign(1.0, other[j] - ideal[j])
        samples[j] = quantize(middle + step + (rng.gauss(0.0, jitter) if jitter else 0.0))
    return samples


def to_beats(samples, erased=None, beats=None):
    """Sample beats; `beats` cuts the sector short of its last window."""
    erased = erased or [False] * len(samples)
    lanes = [(0x80 if flag else 0) | (sample & 0x7F) for sample, flag in zip(samples, erased)]
    out = [join_lanes(lanes[i:i + LANES]) for i in range(0, len(lanes), LANES)]
    return out[:beats] if beats else out


def residual_windows(result, bits, beats):
    """Windows whose real, unerased positions still differ from the written bits."""
    erased = [flag for data in beats for _, flag in split_lanes(data)]
    count = 0
    for k, window in enumerate(result.windows):
        for n in range(WINDOW * k, min(WINDOW * (k + 1), len(erased))):
            if not erased[n] and window.lanes[n - WINDOW * k] >> 7 != bits[n]:
                count += 1
                break
    return count


# ------------------------------------------------------------------------------
# Case writer
# ------------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, windows=False):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.configs = []
        self.sectors = []
        self.residual = 0
        self.windows = windows

    def config(self, config):
        if config not in self.configs:
            self.configs.append(config)
        return self.configs.index(config)

    def add(self, beats, config=DEFAULT_CONFIG, bits=None):
        index = self.config(config)
        result = run_sector(beats, config)
        self.sectors.append((beats, index, result))
        if bits is not None:
            self.residual += residual_windows(result, bits, beats)
        return result

    def noisy(self, windows, sigma, config=DEFAULT_CONFIG, head=()):
        bits = sector_bits(self.rng, windows, config.start, head)
        return bits, noisy_samples(self.rng, bits, config, sigma)

    def write(self):
        beats = sum(len(b) for b, _, _ in self.sectors)
        assert beats <= BEATS_LIMIT and len(self.sectors) <= SECTORS_LIMIT
        assert len(self.configs) <= CONFIGS_LIMIT
        directory = CASES / self.name
        directory.mkdir(parents=True, exist_ok=True)
        header = f"// generated by {SCRIPT} from seed {self.seed}, do not edit\n"

        beat_lines, expect_lines, sector_lines, window_lines = [], [], [], []
        for sector_beats, index, result in self.sectors:
            for i, data in enumerate(sector_beats):
                flag = 2 | int(i == len(sector_beats) - 1)
                beat_lines.append(f"{flag:x}{data:016x}")
            for data, last in result.beats:
                expect_lines.append(f"{2 | int(last):x}{data:016x}")
            sector_lines.append(f"{sector_entry(index, result):08x}")
            window_lines += [f"{window_entry(window, k):073x}" for k, window in enumerate(result.windows)]
        config_lines = ["1{:08x}{:08x}{:08x}".format(*config.registers()) for config in self.configs]

        files = [("beats.hex", beat_lines), ("expect.hex", expect_lines), ("sectors.hex", sector_lines),
                 ("config.hex", config_lines)]
        if self.windows:
            assert len(window_lines) <= WINDOWS_LIMIT
            files.append(("windows.hex", window_lines))
        for file, lines in files:
            (directory / file).write_text(header + "".join(line + "\n" for line in lines))

    def summary(self):
        windows = [w for _, _, result in self.sectors for w in result.windows]
        return {
            "sectors": len(self.sectors),
            "windows": len(windows),
            "beats": sum(len(b) for b, _, _ in self.sectors),
            "nonzero": sum(1 for w in windows if w.syndrome),
            "corrected": sum(r.corrected for _, _, r in self.sectors),
            "erasure": sum(r.erasure_corrected for _, _, r in self.sectors),
            "uncorrected": sum(r.uncorrected for _, _, r in self.sectors),
            "residual": self.residual,
            "difference": max(r.largest_difference for _, _, r in self.sectors),
        }


# ------------------------------------------------------------------------------
# Configurations
# ------------------------------------------------------------------------------

SECOND_CONFIG = Config(taps=(10, 18, 12, 2), shift=3, start=5, events=(0x3, 0x1, 0xB, 0x7, 0x9, 0xF, 0x0, 0x5))
THIRD_CONFIG = Config(taps=(-4, 14, 22, 10), shift=1, start=3, events=(0x1, 0x3, 0x0, 0x7, 0x0, 0x0, 0xF, 0x0))
NO_EVENTS = Config(events=(0,) * 8)
PARITY_ONLY_EVENTS = Config(events=(0xD, 0x0, 0x0, 0xD, 0x0, 0x0, 0x0, 0x0))

# Sectors written after other bits than the start state. A shift of 5 keeps
# the reliabilities of their first positions below saturation.
START_CONFIGS = (Config(shift=5), Config(shift=5, start=5))
FIRST_STEP_DRAWS = 100
FIRST_STEP_SECTORS = 8

WORKLOAD_SIGMA = 5.75
LOW_SIGMA = 5.0
HIGH_SIGMA = 7.5

# Sparse event tables. A mask shifted left by t flips what the same mask
# flips from t positions later and so never wins, so a table holds at most one
# mask of each shift family ({1, 2, 4, 8}, {3, 6, 12}, {5, 10}, {7, 14}).
# Over these tables and those of the targets below, every event number holds
# each of 3, 5, 6, 9, 10, 12 and 15 once, so every mask is one bit away from a
# mask that each event number holds. Where the families allow, a table also
# holds the mask that shares a syndrome bin with each of those (14, 8, 11, 7,
# 1, 4 and 2 in turn), so that both masks of a bin compete.
EVENT_TABLES = (0x0F2000E3, 0x000203EF, 0x0203EF00, 0x030FE850, 0x000B5806, 0x0B580600, 0x5006008B,
                0x060B70A0, 0x7100A00C, 0x90A10C70, 0xA70C0094, 0x0C409000, 0x00904000)

# Shifts of the tables, so that margins meet the saturation limit of each
TABLE_SHIFTS = (0, 1, 2, 3, 4, 5, 6, 7, 2, 2, 2, 2, 2)

# Targets of the tables, near the default one but with other tap products
TABLE_TAPS = ((8, 16, 16, 8), (10, 18, 12, 2), (-4, 14, 22, 10), (6, 14, 14, 6), (12, 16, 10, 4), (4, 12, 20, 12),
              (9, 17, 15, 7), (11, 13, 13, 11), (5, 15, 17, 9), (14, 18, 8, 2), (7, 19, 13, 3), (2, 10, 18, 14),
              (13, 15, 11, 5))

# Targets over the whole tap range: ideal values up to +-128, first tap at or
# above the second, mixed signs, every start state and shifts from 0 to 12.
# The noise of each gives most windows a nonzero syndrome. From a shift of 13
# on nearly every metric is 0 and no window has one.
TARGETS = (
    # taps                 shift  start  events       noise
    ((31, 31, 31, 31),       8,     7,   0xF2000E30,   7.0),
    ((-32, -32, -32, -32),   9,     1,   0x00203EF0,   7.0),
    ((20, 8, -4, -2),        0,     2,   0x0030FE85,   5.0),
    ((16, 16, 8, 4),         3,     6,   0x30FE8500,   9.0),
    ((31, -32, 31, -32),    10,     5,   0x00B58060,  24.0),
    ((-17, 25, 30, -9),      5,     4,   0xB5806000,  13.0),
    ((12, 24, 18, 6),        4,     3,   0x0060B70A,  13.0),
    ((3, 5, 2, 1),           0,     0,   0x60B70A00,   3.0),
    ((27, 3, -25, 14),       6,     7,   0x100A00C7,  20.0),
    ((-8, -16, -16, -8),     2,     2,   0x4A07C009,   9.0),
    ((25, 31, 9, -31),       7,     1,   0x00C40900,  20.0),
    ((5, 29, 29, 5),        11,     6,   0xC4090000,   9.0),
    ((30, 12, 0, -20),      12,     4,   0x09040000,  10.0),
)


def tap_norm(config):
    return math.sqrt(sum(tap * tap for tap in config.taps))


def table_config(events, taps=DEFAULT_CONFIG.taps, shift=DEFAULT_CONFIG.shift, start=DEFAULT_CONFIG.start):
    return Config(taps=taps, shift=shift, start=start, events=tuple((events >> (4 * j)) & 0xF for j in range(8)))


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# The workload run counts decision bits from the first beat of sector 1 to
# that of sector 4, 192 windows that begin and end on the same engine's turn
# at three engines. Sector 4 keeps both streams full to the end of that span.
WORKLOAD_SECTORS = 5
WORKLOAD_WINDOWS = 64


def workload():
    case = Case("workload", 1008)
    for _ in range(WORKLOAD_SECTORS):
        bits, samples = case.noisy(WORKLOAD_WINDOWS, WORKLOAD_SIGMA)
        case.add(to_beats(samples), bits=bits)
    return case


# Short sectors for the reset runs, which cut one in mid-stream and send the
# rest again
def resets():
    case = Case("resets", 1001)
    for _ in range(24):
        bits, samples = case.noisy(4, WORKLOAD_SIGMA)
        case.add(to_beats(samples), bits=bits)
    return case


def changed_registers(before, after):
    return [i for i, (old, new) in enumerate(zip(before.registers(), after.registers())) if old != new]


def stale_config(shadow, config, register):
    """`config` with every register but one as the shadow copy holds it."""
    registers = list(shadow.registers())
    registers[register] = config.registers()[register]
    return Config.from_registers(*registers)


def one_register_steps(case, config, committed, steps, draws=20):
    """Sectors whose configurations differ from the one before in a single register.

    The testbench writes only the registers that change. Each sector is drawn
    until its output differs from that of a shadow copy that kept the other
    registers of the commit before last.
    """
    for step in steps:
        following = replace(config, **step)
        changed = changed_registers(config, following)
        assert len(changed) == 1
        stale = stale_config(committed[-2], following, changed[0])
        sigma = WORKLOAD_SIGMA * tap_norm(following) / tap_norm(DEFAULT_CONFIG)
        for _ in range(draws):
            bits, samples = case.noisy(2, sigma, following)
            beats = to_beats(samples)
            if run_sector(beats, following).beats != run_sector(beats, stale).beats:
                case.add(beats, following, bits)
                break
        else:
            raise AssertionError(f"no sector tells {following} from {stale}")
        config = following
        committed.append(following)


# Only EVENTS, only SHAPE, only TAPS or one tap alone, never the same
# register twice in a row, so that a stale register shows
SPARSE_EVENTS = (0x9, 0x0, 0x5, 0x0, 0x0, 0x0, 0x0, 0x0)
ODD_EVENTS = (0x0, 0xB, 0x0, 0x7, 0x0, 0x0, 0x0, 0x0)
ONE_REGISTER_STEPS = (
    dict(events=SPARSE_EVENTS),
    dict(shift=2, start=0),
    dict(taps=(8, 16, 16, 8)),
    dict(events=DEFAULT_CONFIG.events),
    dict(taps=(8, 16, 12, 8)),
    dict(shift=4),
    dict(taps=(-6, 16, 12, 8)),
    dict(events=ODD_EVENTS),
    dict(start=6),
    dict(taps=(10, 18, 12, 2)),
    dict(events=SECOND_CONFIG.events),
    dict(taps=(10, 18, 12, 6)),
)


def stalls():
    case = Case("stalls", 1002)
    for index in range(12):
        config, sigma = (DEFAULT_CONFIG, WORKLOAD_SIGMA) if index < 6 else (SECOND_CONFIG, LOW_SIGMA)
        bits, samples = case.noisy(case.rng.randint(2, 4), sigma, config)
        case.add(to_beats(samples), config, bits)

    # Configuration changes of one register each, under stalls
    one_register_steps(case, SECOND_CONFIG, [DEFAULT_CONFIG, SECOND_CONFIG], ONE_REGISTER_STEPS)
    return case


# Window k of a sector of back-to-back windows goes to engine (first + k) mod
# ENGINES, and ENGINES is 3
ENGINES = 3


def masks_chosen(result, config):
    """(mask, engine offset) of every correction in a sector."""
    return {(config.events[w.correction.number], k % ENGINES) for k, w in enumerate(result.windows) if w.correction}


def live_masks(config):
    """(mask, engine offset) pairs that a table can give, the syndrome-0 mask 1101 aside."""
    return {(mask, k) for mask in config.events if mask not in (0, 0xD) for k in range(ENGINES)}


def every_mask_chosen(case, config, sigma, limit=12):
    """Sectors of one window per engine until each mask of the table was chosen on every engine."""
    wanted = live_masks(config)
    for _ in range(limit):
        bits, samples = case.noisy(ENGINES, sigma, config)
        wanted -= masks_chosen(case.add(to_beats(samples), config, bits), config)
        if not wanted:
            break


def each_mask_on_every_engine(case, config, sigma, draws=40):
    """One-window sectors, each corrected with a mask not yet seen, given once per engine in a row."""
    wanted = {mask for mask in config.events if mask not in (0, 0xD)}
    for _ in range(draws):
        if not wanted:
            break
        bits, samples = case.noisy(1, sigma, config)
        beats = to_beats(samples)
        fix = run_sector(beats, config).windows[0].correction
        if fix and config.events[fix.number] in wanted:
            wanted.discard(config.events[fix.number])
            for _ in range(ENGINES):
                case.add(beats, config, bits)


def best_sector(case, config, sigma, windows, wanted, draws=8):
    """Of `draws` sectors, add the one whose corrections take most pairs off `wanted`."""
    best = None
    for _ in range(draws):
        bits, samples = case.noisy(windows, sigma, config)
        beats = to_beats(samples)
        gained = masks_chosen(run_sector(beats, config), config) & wanted
        if best is None or len(gained) > len(best[2]):
            best = (beats, bits, gained)
    beats, bits, gained = best
    case.add(beats, config, bits)
    wanted -= gained


def compared_targets(start):
    """States whose first step compares two predecessors, the start state being neither, with those predecessors."""
    targets = {}
    for target in range(8):
        pair = [v % 8 for v in (2 * target, 2 * target + 1) if v not in FORBIDDEN]
        if len(pair) == 2 and start not in pair:
            targets[target] = pair
    return targets


class RaisedFirstStep(Recursions):
    """Recursions whose first forward step of a sector gives one state a metric 1 higher."""

    def __init__(self, state):
        super().__init__()
        self.state = state
        self.pending = True

    def forward(self, exact, held, metrics):
        if not (self.pending and metrics.shape[1] == WINDOW):
            return super().forward(exact, held, metrics)
        self.pending = False
        first_exact, first_held = super().forward(exact, held, metrics[:, :1])
        raised = first_exact[:, 1].copy()
        raised[:, self.state] += 1
        rest_exact, rest_held = super().forward(*self.start(raised), metrics[:, 1:])
        return (np.concatenate([first_exact[:, :1], rest_exact], axis=1),
                np.concatenate([first_held[:, :1], rest_held], axis=1))


def first_step_matters(beats, config, state):
    """True if the sector's decisions or reliabilities follow the first-step metric of `state`."""
    samples, erased = pad_beats(beats)
    base = detect_sector(samples[None], erased[None], config, Recursions())
    raised = detect_sector(samples[None], erased[None], config, RaisedFirstStep(state))
    return not (np.array_equal(base.decisions, raised.decisions) and np.array_equal(base.llr, raised.llr))


def erase(case, bits, samples, positions, config=DEFAULT_CONFIG):
    """Mark positions erased and give them a thermal-asperity sample."""
    erased = [False] * len(samples)
    samples = list(samples)
    ideal = ideal_samples(bits, config)
    for n in positions:
        erased[n] = True
        samples[n] = quantize(ideal[n] + case.rng.uniform(30.0, 70.0))
    return samples, erased


def burst_sector(case, config, windows, positions, window, draws=20):
    """A sector with erased positions, drawn until `window` has a nonzero syndrome."""
    for _ in range(draws):
        bits, samples = case.noisy(windows, WORKLOAD_SIGMA, config)
        marked, erased = erase(case, bits, samples, positions, config)
        beats = to_beats(marked, erased)
        if run_sector(beats, config).windows[window].syndrome:
            case.add(beats, config, bits)
            return
    raise AssertionError(f"no burst at {positions[0]} to {positions[-1]} with a nonzero syndrome")


def single_error(case, config, sigma, windows, position, erased_positions=(), draws=200):
    """A sector drawn until its detector errs at `position` alone, erased positions aside.

    The erased positions must lie in another window than the error.
    """
    for _ in range(draws):
        bits, samples = case.noisy(windows, sigma, config)
        flipped = list(bits)
        flipped[position] ^= 1
        if not keeps_mtr(flipped, config.start):
            continue
        samples = error_samples(case.rng, bits, samples, position, config)
        samples, erased = erase(case, bits, samples, erased_positions, config)
        result = run_sector(to_beats(samples, erased), config)
        detected = [bit for window in result.windows for bit in window.bits]
        if [n for n in range(len(bits)) if detected[n] != bits[n] and not erased[n]] == [position]:
            case.add(to_beats(samples, erased), config, bits)
            return
    raise AssertionError(f"no sector with a single error at {position}")


def burst_with_error(case, burst, draws=400):
    """A sector drawn until a single real error beside the burst is its window's correction, at a rank below 0."""
    window = burst[0] // WINDOW
    for _ in range(draws):
        bits, samples = case.noisy(2, WORKLOAD_SIGMA)
        marked, erased = erase(case, bits, samples, burst)
        beats = to_beats(marked, erased)
        result = run_sector(beats)
        detected = [bit for each in result.windows for bit in each.bits]
        errors = [n - WINDOW * window for n in range(len(bits)) if detected[n] != bits[n] and not erased[n]]
        fix = result.windows[window].correction
        if fix and fix.rank < 0 and len(errors) == 1 and fix.flipped(DEFAULT_CONFIG.events[fix.number]) == errors:
            case.add(beats, bits=bits)
            return
    raise AssertionError(f"no real error beside a burst at {burst[0]} to {burst[-1]}")


def erased_flips(result, beats, config):
    """(window, position, margin) of every erased position that a correction flips."""
    erased = [flag for data in beats for _, flag in split_lanes(data)]
    flips = []
    for k, window in enumerate(result.windows):
        fix = window.correction
        if fix:
            flips += [(k, n, fix.margin) for n in fix.flipped(config.events[fix.number]) if erased[WINDOW * k + n]]
    return flips


def erased_correction(case, config, windows, window, count, chosen, draws=400):
    """A sector whose correction in `window` flips erased positions at a margin of 1 to 62.

    Noisy sectors are drawn until that window's correction flips `count`
    positions at such a margin. The positions of it picked by `chosen` are
    then erased, and the sector is kept if the correction stays the same, at
    such a margin again.
    """
    def unsaturated(fix):
        return fix is not None and 0 < fix.margin < RELIABILITY_MAX

    for _ in range(draws):
        bits, samples = case.noisy(windows, HIGH_SIGMA, config)
        fix = run_sector(to_beats(samples), config).windows[window].correction
        flipped = fix.flipped(config.events[fix.number]) if fix else []
        if not unsaturated(fix) or len(flipped) != count:
            continue
        marked, erased = erase(case, bits, samples, [WINDOW * window + flipped[i] for i in chosen], config)
        beats = to_beats(marked, erased)
        after = run_sector(beats, config).windows[window].correction
        if unsaturated(after) and (after.position, after.number) == (fix.position, fix.number):
            result = case.add(beats, config, bits)
            flips = erased_flips(result, beats, config)
            assert len(flips) == len(chosen) and all(0 < margin < RELIABILITY_MAX for _, _, margin in flips)
            return
    raise AssertionError(f"no correction of {count} positions over erased ones {chosen} at a margin of 1 to 62")


# Corrections over erased positions at a margin below saturation, so that
# the margin differs from both 0 and 63: a lone erased bit, an event over an
# erased and a known bit, an erased pair, the last bit of a three-bit event
# in a window before another, and a lone bit in a last window after one.
# They run at a shift of 5, because at 2 nearly every such margin saturates.
ERASED_FLIP_SECTORS = (
    # windows  window  flipped  erased
    (1,        0,      1,       (0,)),
    (1,        0,      2,       (0,)),
    (1,        0,      2,       (0, 1)),
    (2,        0,      3,       (2,)),
    (2,        1,      1,       (0,)),
)


def erasures():
    case = Case("erasures", 1003)

    # Window edges, mid-window, runs and a run across a window boundary
    layouts = [
        (2, [0, 1, 62, 63, 64, 65, 126, 127]),
        (2, [17, 40, 64 + 20, 64 + 21, 64 + 22, 64 + 23, 64 + 24, 64 + 25, 64 + 26, 64 + 27]),
        (3, list(range(58, 70)) + [128 + 31, 128 + 32]),
        (3, list(range(64, 128))),
        (1, list(range(64))),
        (2, [0, 63, 64, 127]),
    ]
    for windows, positions in layouts:
        bits, samples = case.noisy(windows, LOW_SIGMA)
        samples, erased = erase(case, bits, samples, positions)
        case.add(to_beats(samples, erased), bits=bits)

    # Next to and inside the events that the correlator picks without erasures
    found = 0
    while found < 4:
        bits, samples = case.noisy(2, HIGH_SIGMA)
        result = run_sector(to_beats(samples))
        fixes = [(k, w.correction) for k, w in enumerate(result.windows) if w.correction]
        if not fixes:
            continue
        k, fix = fixes[0]
        flipped = fix.flipped(DEFAULT_CONFIG.events[fix.number])
        start = WINDOW * k + flipped[0]
        end = WINDOW * k + flipped[-1]
        for positions in ([start - 1], [end + 1], [start], [start - 2, start - 1, end + 1, end + 2]):
            positions = [n for n in positions if 0 <= n < len(samples)]
            marked, erased = erase(case, bits, samples, positions)
            case.add(to_beats(marked, erased), bits=bits)
        found += 1

    # Sectors written after other bits than the start state says. For each
    # state whose first step compares two predecessors, sectors written after
    # either of them are kept where the output follows that compare. Each goes
    # in once per engine in a row, so that its window meets every engine. For
    # some states the path from the start state always wins, and none is found.
    for config in START_CONFIGS:
        for target, pair in compared_targets(config.start).items():
            kept = 0
            for draw in range(FIRST_STEP_DRAWS):
                written = replace(config, start=pair[draw % 2])
                bits, samples = case.noisy(1, WORKLOAD_SIGMA, written)
                beats = to_beats(samples)
                if first_step_matters(beats, config, target):
                    for _ in range(ENGINES):
                        case.add(beats, config, bits)
                    kept += 1
                    if kept == FIRST_STEP_SECTORS:
                        break

    # Bursts of 10 to 14 samples at the start, middle and end of windows with
    # a nonzero syndrome, where events that lie in the burst cost nothing. The
    # start burst opens the second window, whose prior state then sees an
    # erased position 0. The end burst closes the first window at even
    # lengths and the last one at odd lengths.
    for length in range(10, 15):
        config = START_CONFIGS[0] if length % 2 else DEFAULT_CONFIG
        end = 2 * WINDOW if length % 2 else WINDOW
        for first in (WINDOW, WINDOW // 2 - length // 2, end - length):
            burst = list(range(first, first + length))
            burst_sector(case, config, 2, burst, first // WINDOW)

    # Burst over positions 0 to 2 of a window, which the window before
    # leaves out past its position 63, with a real error there or none
    config = START_CONFIGS[0]
    burst_sector(case, config, 2, [64, 65, 66], 0)
    for position in (62, 63):
        single_error(case, config, LOW_SIGMA, 2, position, [64, 65, 66])

    # Bursts of 12 samples with a single real error elsewhere in the window,
    # which lowers the squared error and so wins over the events in the burst
    for first in (50, 52, 36):
        burst_with_error(case, list(range(first, first + 12)))

    # Corrected erased positions at a positive margin, which still leave
    # with reliability 0
    for windows, window, count, chosen in ERASED_FLIP_SECTORS:
        erased_correction(case, START_CONFIGS[0], windows, window, count, chosen)
    return case


PRIOR_SECTORS = 4
PRIOR_DRAWS = 150


def prior_matters(beats, config):
    """True if a window's prior state is not the best state of its alpha_0, and its correction would differ."""
    samples, erased = pad_beats(beats)
    recursions = Recursions()
    detection = detect_sector(samples[None], erased[None], config, recursions)
    windows = len(samples) // WINDOW
    for k in range(1, windows):
        forward_best = int(np.argmin(recursions.relative(*detection.alpha_starts[k])[0]))
        prior = int(detection.prior_states[0, k])
        here = slice(WINDOW * k, WINDOW * (k + 1))
        inputs = window_inputs(detection.decisions[0, here], samples[here.start:], erased[here.start:],
                               detection.survivors[0, k], k == windows - 1)
        syndrome = window_syndrome(inputs[0][:WINDOW])
        if forward_best == prior or not syndrome:
            continue
        chosen = score_events(*inputs, prior, config).get(syndrome)
        if chosen != score_events(*inputs, forward_best, config).get(syndrome):
            return True
    return False


class WarmupCompares(Recursions):
    """Recursions that keep the compares of every backward warm-up, one list of steps per window."""

    def __init__(self):
        super().__init__()
        self.steps = None
        self.warmups = []

    def _select(self, *operands):
        exact, held, a_smaller = super()._select(*operands)
        if self.steps is not None:
            self.steps.append(a_smaller[0])
        return exact, held, a_smaller

    def backward(self, exact, held, metrics, survivors=False):
        if survivors:
            self.steps = []
            self.warmups.append(self.steps)
        out = super().backward(exact, held, metrics, survivors)
        self.steps = None
        return out


def warmup_paths(steps, flaw=None):
    """P_64 of each state from a warm-up's compares.

    A flaw (state, bit) makes that state take the later bits of its branch
    with b(n) = bit at every step, whichever branch it chose.
    """
    paths = np.zeros((8, 3), dtype=np.int64)
    for a_smaller in steps:
        branch = np.where(a_smaller, BACKWARD_A, BACKWARD_B)
        following = branch // 2
        if flaw:
            state, bit = flaw
            following[state] = (BACKWARD_B if bit else BACKWARD_A)[state] // 2
        paths = np.concatenate([(branch // 8)[:, None], paths[following, :2]], axis=1)
    return paths


def shown_correction(fix, config, erased):
    """Flipped positions of a correction with the reliability that each leaves with."""
    if fix is None:
        return None
    return [(n, 0 if erased[n] else fix.margin) for n in fix.flipped(config.events[fix.number])]


def warmup_flaws_shown(beats, config):
    """Warm-up flaws that change a window's correction or its margin.

    Only bits 64 to 66 of a window depend on the warm-up survivors, so the
    decisions and reliabilities stay and the correction alone can differ.
    """
    samples, erased = pad_beats(beats)
    recursions = WarmupCompares()
    detection = detect_sector(samples[None], erased[None], config, recursions)
    shown = set()
    for k, steps in enumerate(recursions.warmups):
        assert np.array_equal(warmup_paths(steps), detection.survivors[0, k])
        here = slice(WINDOW * k, WINDOW * (k + 1))
        bits = detection.decisions[0, here]
        boundary = 4 * bits[63] + 2 * bits[62] + bits[61]

        def correction(paths):
            inputs = window_inputs(bits, samples[here.start:], erased[here.start:], paths, False)
            syndrome = window_syndrome(inputs[0][:WINDOW])
            fix = score_events(*inputs, int(detection.prior_states[0, k]), config).get(syndrome) if syndrome else None
            return shown_correction(fix, config, erased[here])

        true = correction(detection.survivors[0, k])
        for flaw in WARMUP_FLAWS:
            paths = warmup_paths(steps, flaw)
            if not np.array_equal(paths[boundary], detection.survivors[0, k, boundary]) and correction(paths) != true:
                shown.add(flaw)
    return shown


# Flaws of the warm-up survivors: a state whose step compares two branches
# takes the later bits of the branch with b(n) = bit at every step, whichever
# it chose. Each is sought after a real error at position 63 that leaves the
# first window's decisions ending in the boundary state 4 b(63) + 2 b(62) +
# b(61) that brings it out most often.
WARMUP_FLAWS = {
    # (state, bit): boundary
    (7, 1): 7,
    (7, 0): 7,
    (0, 1): 0,
    (0, 0): 0,
    (1, 1): 3,
    (1, 0): 1,
    (3, 1): 3,
    (3, 0): 3,
    (4, 1): 4,
    (4, 0): 4,
    (6, 1): 5,
    (6, 0): 5,
}


def warmup_sectors(case, draws=100):
    """Two-window sectors whose first correction shows every warm-up flaw, each sector once per engine."""
    config = DEFAULT_CONFIG
    wanted = list(WARMUP_FLAWS)
    kept = []
    while wanted:
        flaw = wanted[0]
        boundary = WARMUP_FLAWS[flaw]

        # Bits 61 to 63 as written, before the error at 63
        written = [boundary & 1, (boundary >> 1) & 1, 1 - (boundary >> 2)]
        for _ in range(draws):
            while True:
                bits = sector_bits(case.rng, 2, config.start)
                flipped = list(bits)
                flipped[WINDOW - 1] ^= 1
                if bits[WINDOW - 3:WINDOW] == written and keeps_mtr(flipped, config.start):
                    break
            samples = noisy_samples(case.rng, bits, config, LOW_SIGMA)
            beats = to_beats(error_samples(case.rng, bits, samples, WINDOW - 1, config))
            shown = warmup_flaws_shown(beats, config)
            if flaw in shown:
                for _ in range(ENGINES):
                    case.add(beats, config, bits)
                kept.append(beats)
                wanted = [each for each in wanted if each not in shown]
                break
        else:
            raise AssertionError(f"no sector shows warm-up flaw {flaw}")

    # Every sector shows a flaw, and together they show all
    shown = [warmup_flaws_shown(beats, config) for beats in kept]
    assert all(shown) and set().union(*shown) == set(WARMUP_FLAWS)


def syndromes():
    case = Case("syndromes", 1004)

    # Every nonzero syndrome corrected once at least
    covered = set()
    while len(covered) < 7:
        bits, samples = case.noisy(1, HIGH_SIGMA)
        beats = to_beats(samples)
        result = run_sector(beats)
        window = result.windows[0]
        if window.correction and window.syndrome not in covered:
            covered.add(window.syndrome)
            case.add(beats, bits=bits)

    # Syndrome 0 throughout
    bits, samples = case.noisy(2, LOW_SIGMA / 2)
    case.add(to_beats(samples), bits=bits)

    # The 7-bit case of the design review, noiseless from start state 0
    bits, samples = case.noisy(1, 0.0, head=(0, 0, 1, 0, 0, 1, 1, 1))
    case.add(to_beats(samples), bits=bits)

    # No matching event
    for config in (NO_EVENTS, PARITY_ONLY_EVENTS):
        added = 0
        while added < 2:
            bits, samples = case.noisy(2, HIGH_SIGMA, config)
            beats = to_beats(samples)
            if run_sector(beats, config).uncorrected:
                case.add(beats, config, bits)
                added += 1

    # Every mask of the sparse tables deciding corrections
    for events, shift, taps in zip(EVENT_TABLES, TABLE_SHIFTS, TABLE_TAPS):
        config = table_config(events, taps, shift)
        every_mask_chosen(case, config, HIGH_SIGMA * tap_norm(config) / tap_norm(DEFAULT_CONFIG), limit=16)

    # Windows whose bits before them differ from the best state of alpha_0,
    # where that changes the correction. A last sample of each window that is
    # off by 6 to 12 makes alpha_0 alone pick the wrong state more often.
    for _ in range(PRIOR_SECTORS):
        for _ in range(PRIOR_DRAWS):
            bits, samples = case.noisy(3, HIGH_SIGMA)
            for n in (WINDOW - 1, 2 * WINDOW - 1):
                samples[n] = quantize(samples[n] + case.rng.choice((-1, 1)) * case.rng.uniform(6.0, 12.0))
            beats = to_beats(samples)
            if prior_matters(beats, DEFAULT_CONFIG):
                case.add(beats, bits=bits)
                break
        else:
            raise AssertionError("no window whose prior state changes its correction")

    # A single real error at each of positions 60 to 63 of a window that is
    # not the last and of a last window, with margins below saturation. The
    # last bits of a sector are seen in few samples, and where the first tap
    # is much smaller than the second they seldom hold a single error, so the
    # last window goes with a target whose first two taps are 12 and 16.
    for table, windows in ((4, (0, 1)), (6, (0,))):
        config = table_config(EVENT_TABLES[table], TABLE_TAPS[table], TABLE_SHIFTS[table])
        sigma = LOW_SIGMA * tap_norm(config) / tap_norm(DEFAULT_CONFIG)
        for window in windows:
            for position in range(60, 64):
                single_error(case, config, sigma, 2, WINDOW * window + position)

    # Corrections whose margin or event follows bits 64 to 66 of the warm-up
    # survivor, where a state that kept the later bits of one branch whatever
    # it chose would change the output. Each goes in once per engine.
    warmup_sectors(case)
    return case


def config_change():
    case = Case("config_change", 1005)
    configs = [(DEFAULT_CONFIG, WORKLOAD_SIGMA), (SECOND_CONFIG, LOW_SIGMA), (THIRD_CONFIG, LOW_SIGMA)]
    for index in range(9):
        config, sigma = configs[index % 3]
        bits, samples = case.noisy(2, sigma, config)
        case.add(to_beats(samples), config, bits)

    # Targets over the tap range, one sector at a time as above. Their number
    # is odd, so each round puts every target in the other copy.
    targets = [(table_config(events, taps, shift, start), sigma) for taps, shift, start, events, sigma in TARGETS]
    wanted = [live_masks(config) for config, _ in targets]
    for _ in range(4):
        for (config, sigma), left in zip(targets, wanted):
            best_sector(case, config, sigma, 2 * ENGINES, left)

    # A window of each mask of each target on every engine
    for config, sigma in targets:
        each_mask_on_every_engine(case, config, sigma)
    return case


def short_last():
    case = Case("short_last", 1006)
    for beats in range(1, BEATS_PER_WINDOW + 1):
        bits, samples = case.noisy(2, WORKLOAD_SIGMA)
        case.add(to_beats(samples, beats=BEATS_PER_WINDOW + beats), bits=bits)
    bits, samples = case.noisy(1, WORKLOAD_SIGMA)
    case.add(to_beats(samples, beats=3), bits=bits)
    return case


# Sectors of one beat between longer sectors (one of them taking a commit),
# three back to back, one after a sector of one whole window, and one alone,
# as (beats, configuration) in sending order
ONE_BEAT_SECTORS = (
    (16, 0), (1, 0), (13, 0), (1, 1), (16, 1), (8, 0), (16, 1),
    (1, 1), (1, 1), (1, 1), (16, 1),
    (8, 1), (1, 1),
    (1, 0),
)
ONE_BEAT_DRAWS = 20


def starts_differ(single, beats, config):
    """True if `beats` decode otherwise when their first window is not a sector's first.

    Taken as the window after the one-beat sector `single`, the sector's first
    window starts from a warm-up over that sector's padding instead of the
    start state, and its prior state is worked out instead of given.
    """
    padding = [join_lanes([0x80] * LANES)] * (BEATS_PER_WINDOW - 1)
    alone = run_sector(beats, config).beats
    joined = run_sector(single + padding + beats, config).beats[BEATS_PER_WINDOW:]
    return alone != joined


def one_beat():
    case = Case("one_beat", 1014)
    configs = (DEFAULT_CONFIG, SECOND_CONFIG)
    previous = []
    for length, index in ONE_BEAT_SECTORS:
        config = configs[index]
        for _ in range(ONE_BEAT_DRAWS):
            bits, samples = case.noisy((length + BEATS_PER_WINDOW - 1) // BEATS_PER_WINDOW, WORKLOAD_SIGMA, config)
            beats = to_beats(samples, beats=length)
            if len(previous) != 1 or starts_differ(previous, beats, config):
                break
        else:
            raise RuntimeError("one_beat: no sector after a one-beat sector shows its start")
        case.add(beats, config, bits)
        previous = beats
    return case


def flush():
    case = Case("flush", 1007)
    bits, samples = case.noisy(3, WORKLOAD_SIGMA)
    case.add(to_beats(samples), bits=bits)
    return case


def drawn_sector(case, windows, sigma, wanted, config=DEFAULT_CONFIG, beats=None, draws=400):
    """A noisy sector drawn until `wanted` holds for its model result."""
    for _ in range(draws):
        bits, samples = case.noisy(windows, sigma, config)
        sector = to_beats(samples, beats=beats)
        if wanted(run_sector(sector, config)):
            return case.add(sector, config, bits)
    raise AssertionError(f"no sector of {windows} windows as wanted in {case.name}")


def nonzero(result):
    return [window.syndrome != 0 for window in result.windows]


def counted(result):
    return [window.counted for window in result.windows]


def padding_flip(case, beats, known):
    """A one-window sector of `beats` beats whose correction flips padding, and a known position if `known`."""
    def wanted(result):
        fix = result.windows[0].correction
        flipped = fix.flipped(DEFAULT_CONFIG.events[fix.number]) if fix else []
        inside = [n for n in flipped if n < LANES * beats]
        return bool(flipped) and flipped[-1] >= LANES * beats and bool(inside) == known

    result = drawn_sector(case, 1, HIGH_SIGMA, wanted, beats=beats)
    assert counted(result) == [CORRECTED if known else ERASURE_CORRECTED]


# The capture run sends these sectors one at a time, each for one step of
# the error-event capture. The sector count of a capture is the sector's
# place in the case up to the core reset before the last two, and counts
# from 0 after it.
CAPTURE_SIGMA = 11.0


def capture():
    case = Case("capture", 1009, windows=True)

    # Armed before the first sector, which passes a window of syndrome 0
    # first, then held while the rest and the next sector pass
    drawn_sector(case, 4, HIGH_SIGMA, lambda result: nonzero(result)[:3] == [False, True, True])
    drawn_sector(case, 3, HIGH_SIGMA, lambda result: all(nonzero(result)))

    # Sent in two parts, disarmed during the first and armed between them.
    # Every window has a nonzero syndrome, so the capture shows where the
    # arm fell.
    drawn_sector(case, 20, CAPTURE_SIGMA, lambda result: all(nonzero(result)))

    # Armed after a last window with a nonzero syndrome has left, then
    # re-armed while the next sector's capture lands, which differs from
    # it in every word
    drawn_sector(case, 2, HIGH_SIGMA, lambda result: nonzero(result)[-1])
    held = drawn_sector(case, 2, HIGH_SIGMA, lambda result: nonzero(result)[0])
    old = capture_words(held.windows[0], 0, 4)

    def landing(result):
        if nonzero(result) != [False, False, True]:
            return False
        return all(a != b for a, b in zip(old, capture_words(result.windows[2], 2, 5)))

    drawn_sector(case, 3, HIGH_SIGMA, landing)

    # Armed across a bridge reset
    drawn_sector(case, 2, HIGH_SIGMA, lambda result: nonzero(result)[0])

    # Armed while the decision stream is held inside the first window, so
    # that the rest of it leaves after the arm. Two windows of syndrome 0
    # come between it and the one to be captured.
    drawn_sector(case, 4, HIGH_SIGMA, lambda result: nonzero(result) == [True, False, False, True])

    # One window each: a lone erased bit, an erased and a known bit,
    # padding alone, padding and a known bit, and no event enabled
    erased_correction(case, START_CONFIGS[0], 1, 0, 1, (0,), draws=2000)
    assert counted(case.sectors[-1][2]) == [ERASURE_CORRECTED]
    erased_correction(case, START_CONFIGS[0], 1, 0, 2, (0,), draws=2000)
    assert counted(case.sectors[-1][2]) == [CORRECTED]
    padding_flip(case, 5, False)
    padding_flip(case, 6, True)
    drawn_sector(case, 1, HIGH_SIGMA, lambda result: counted(result) == [UNCORRECTED], NO_EVENTS)

    # After the core reset, one sector passes disarmed and the next is captured
    drawn_sector(case, 2, HIGH_SIGMA, lambda result: all(nonzero(result)))
    drawn_sector(case, 2, HIGH_SIGMA, lambda result: nonzero(result) == [False, True])
    return case


# The capture run's cycle sweep resets the core before each trial and sends
# these two sectors back to back. The first window has syndrome 0, and the
# first window of the second sector differs in every capture word from the
# reset contents, so that a read shows which side of the capture it fell on.
def capture_cycle():
    case = Case("capture_cycle", 1010, windows=True)
    drawn_sector(case, 1, HIGH_SIGMA, lambda result: nonzero(result) == [False])

    def wanted(result):
        return nonzero(result) == [True, True, False, True, True] and all(capture_words(result.windows[0], 0, 1))

    drawn_sector(case, 5, HIGH_SIGMA, wanted, draws=2000)
    return case


# The capture run's steps for CAPTURE.MODE. One configuration either has a
# candidate for every nonzero syndrome or for none, so corrected and
# uncorrected windows come from sectors of the default events and of no
# events. A correction of erased positions alone counts as corrected. The
# last two sectors repeat the shape of capture_cycle with no events, for a
# read in the cycle of a capture that MODE = 1 takes.
def capture_mode():
    case = Case("capture_mode", 1012, windows=True)

    def corrected(result):
        return all(nonzero(result)) and all(w.correction is not None for w in result.windows)

    def uncorrected(pattern):
        def wanted(result):
            return nonzero(result) == pattern and all(w.correction is None for w in result.windows)
        return wanted

    # MODE = 1 passes a sector of corrected windows, then takes the only
    # window of the next sector that UNCORRECTED counts
    passed = drawn_sector(case, 3, HIGH_SIGMA, corrected)
    taken = drawn_sector(case, 3, HIGH_SIGMA, uncorrected([False, True, False]), NO_EVENTS)
    assert counted(taken) == [None, UNCORRECTED, None]

    # The same across a bridge reset, then MODE = 0 takes a corrected window,
    # and a disarm with MODE = 1 lets an uncorrected one pass
    drawn_sector(case, 2, HIGH_SIGMA, corrected)
    drawn_sector(case, 2, HIGH_SIGMA, uncorrected([True, True]), NO_EVENTS)
    drawn_sector(case, 2, HIGH_SIGMA, corrected)
    drawn_sector(case, 1, HIGH_SIGMA, uncorrected([True]), NO_EVENTS)

    # A correction of erased positions alone, which MODE = 1 also passes
    erased_correction(case, START_CONFIGS[0], 1, 0, 1, (0,), draws=2000)
    erased = case.sectors[-1][2]
    assert counted(erased) == [ERASURE_CORRECTED]

    # Same-cycle sectors
    drawn_sector(case, 1, HIGH_SIGMA, uncorrected([False]), NO_EVENTS)
    drawn_sector(case, 5, HIGH_SIGMA, uncorrected([True, True, False, True, True]), NO_EVENTS, draws=2000)

    # The model's capture takes what the steps expect
    capture = Capture()
    capture.write(CAPTURE_ARM | CAPTURE_MODE)
    assert not any(capture.leave(w, k, 0) for k, w in enumerate(passed.windows))
    assert [capture.leave(w, k, 1) for k, w in enumerate(taken.windows)] == [False, True, False]
    capture.write(CAPTURE_ARM | CAPTURE_MODE)
    assert not capture.leave(erased.windows[0], 0, 6)
    return case


# The wrap run repeats one window of samples. Windows depend only on their
# own samples and on those of their neighbours (specification, sections 4.4
# and 6.1), so a sector of three repeats gives the first, every inner and the
# last window of a sector of any length. A lone repeat is a sector of its
# own. Every window has a correction of known positions.
WRAP_CHECK_REPEATS = 6


def wrap():
    case = Case("wrap", 1011, windows=True)
    for _ in range(400):
        bits, samples = case.noisy(1, HIGH_SIGMA)
        window = to_beats(samples)
        long, single = run_sector(window * 3), run_sector(window)
        if all(w.counted == CORRECTED for w in long.windows + single.windows):
            break
    else:
        raise AssertionError("no window that every place in a sector corrects")
    case.add(window * 3)
    case.add(window)

    # inner windows of a longer sector are the same
    def same(a, b):
        return a.lanes == b.lanes and capture_words(a, 0, 0) == capture_words(b, 0, 0)

    longer = run_sector(window * WRAP_CHECK_REPEATS).windows
    assert same(longer[0], long.windows[0]) and same(longer[-1], long.windows[-1])
    assert all(same(w, long.windows[1]) for w in longer[1:-1])
    return case


# ------------------------------------------------------------------------------
# Sectors on every engine
# ------------------------------------------------------------------------------

# Window k of the stream goes to engine k mod ENGINES, counted over every
# sector since the core reset, and the engines run sends this case once, back
# to back. It is built for three, four and five engines at once, in three
# parts of one configuration each, so that at every count each engine decodes
# the first window of some sector and corrected, erasure-corrected and
# uncorrected windows.
ENGINE_COUNTS = (3, 4, 5)

# The first part keeps the reset configuration, so the stream starts without
# a commit, and gives every engine a correction with each mask of its table.
# The second has taps of -1 to -8, which no other case holds, a shift of 4
# and a table without the single-bit mask, so that many corrections take a
# costlier event. Each engine then meets margins saturated from ranks of 64
# to 127. The third has no event enabled.
NEGATIVE_TAPS_CONFIG = Config(taps=(14, -6, 20, -4), shift=4, start=6,
                              events=(0x0, 0x3, 0x0, 0x7, 0xB, 0x9, 0x5, 0xF))

# The next part's configuration is written while a part streams, once the
# part before it has left, so the middle part must outlast that drain and
# the writes at five engines. The last sector of a part covers the commit.
DRAIN_WINDOWS = 64
COMMIT_WINDOWS = 6
SECTOR_WINDOWS = (1, 1, 2, 2, 3, 4)
POOL_SECTORS = 24
POOL_DRAWS = 3000


def saturated_margins(beats, config, result):
    """Windows that flip a known position with a margin saturated from a rank of 64 to 127.

    The rank before saturation is taken from the change of the squared error
    over the known samples, as the correction's flips make it.
    """
    samples, erased = pad_beats(beats)
    g = config.taps
    found = []
    for k, window in enumerate(result.windows):
        fix = window.correction
        if window.counted != CORRECTED or fix.margin != RELIABILITY_MAX:
            continue
        bits = window.bits + list(window.following)
        here = range(WINDOW * k, WINDOW * k + len(bits))

        def energy(decisions):
            x = [2 * b - 1 for b in prior_bits(window.prior_state) + decisions]
            return sum((int(samples[n]) - sum(g[i] * x[j + 3 - i] for i in range(4))) ** 2
                       for j, n in enumerate(here) if not erased[n])

        flipped = list(bits)
        for n in fix.flipped(config.events[fix.number]):
            flipped[n] ^= 1
        if 64 <= (energy(flipped) - energy(bits)) >> config.shift <= 127:
            found.append(k)
    return found


def erased_layout(rng, windows, length):
    """Erased positions of a sector: per window none, a burst of 8 to 14, or one to three lone positions."""
    positions = set()
    for k in range(windows):
        draw = rng.random()
        if draw < 0.45:
            continue
        if draw < 0.8:
            first = WINDOW * k + rng.randrange(WINDOW)
            positions.update(range(first, first + rng.randint(8, 14)))
        else:
            positions.update(WINDOW * k + rng.randrange(WINDOW) for _ in range(rng.randint(1, 3)))
    return sorted(n for n in positions if n < length)


class EngineSector:
    """A drawn sector and the kind of each of its windows."""

    def __init__(self, case, config, windows, saturating=False, whole=False):
        sigma = HIGH_SIGMA * tap_norm(config) / tap_norm(DEFAULT_CONFIG)
        self.bits, samples = case.noisy(windows, sigma, config)
        # The input unit keeps a sector of a single beat open, so that the
        # next sector never starts. Every sector here has two beats at least.
        beats = None
        if not whole and case.rng.random() < 0.15:
            beats = BEATS_PER_WINDOW * (windows - 1) + case.rng.randint(1 if windows > 1 else 2, BEATS_PER_WINDOW - 1)
        length = LANES * beats if beats else WINDOW * windows
        samples, erased = erase(case, self.bits, samples, erased_layout(case.rng, windows, length), config)
        self.beats = to_beats(samples, erased, beats)
        result = run_sector(self.beats, config)
        self.windows = len(result.windows)
        self.kinds = [(w.counted, w.mask) for w in result.windows]
        self.saturating = saturated_margins(self.beats, config, result) if saturating else []

    def marks(self, first):
        """What the sector gives each engine at stream window `first`, at every engine count."""
        marks = set()
        for count in ENGINE_COUNTS:
            marks.add(("first", count, first % count))
            for k, (counted, mask) in enumerate(self.kinds):
                engine = (first + k) % count
                if counted == CORRECTED:
                    marks.add(("corrected", count, engine))
                    marks.add(("mask", count, engine, mask))
                elif counted is not None:
                    marks.add((counted.lower(), count, engine))
                if k in self.saturating:
                    marks.add(("saturating", count, engine))
        return marks


def engine_part(case, config, wanted, first, minimum=0, last=1):
    """Sectors of one configuration that give every mark in `wanted`.

    A pool of drawn sectors is kept, and at each step the one that gives
    most marks per window at the present stream window is added, until no
    mark is left. Sectors are then added up to `minimum` windows, and the
    part ends with a whole sector of `last` windows. Returns the stream
    window after the part.
    """
    saturating = any(mark[0] == "saturating" for mark in wanted)
    pool = []
    start = first
    for _ in range(POOL_DRAWS):
        if not wanted:
            break
        while len(pool) < POOL_SECTORS:
            pool.append(EngineSector(case, config, case.rng.choice(SECTOR_WINDOWS), saturating))
        gains = [len(sector.marks(first) & wanted) / sector.windows for sector in pool]
        best = max(range(len(pool)), key=lambda i: gains[i])
        if gains[best] == 0:
            pool.pop(0)
            continue
        sector = pool.pop(best)
        case.add(sector.beats, config, sector.bits)
        wanted -= sector.marks(first)
        first += sector.windows
    if wanted:
        raise AssertionError(f"{len(wanted)} marks of {config} not given, such as {sorted(wanted)[0]}")

    while first - start < minimum:
        sector = pool.pop() if pool else EngineSector(case, config, case.rng.choice(SECTOR_WINDOWS))
        case.add(sector.beats, config, sector.bits)
        first += sector.windows
    sector = EngineSector(case, config, last, whole=True)
    case.add(sector.beats, config, sector.bits)
    return first + sector.windows


def every_engine(kind, masks=()):
    if masks:
        return {(kind, count, engine, mask) for count in ENGINE_COUNTS for engine in range(count) for mask in masks}
    return {(kind, count, engine) for count in ENGINE_COUNTS for engine in range(count)}


def engines():
    case = Case("engines", 1013, windows=True)
    masks = [mask for mask in DEFAULT_CONFIG.events if mask not in (0, 0xD)]
    wanted = every_engine("first") | every_engine("mask", masks) | every_engine("erasure_corrected")
    first = engine_part(case, DEFAULT_CONFIG, wanted, 0, last=COMMIT_WINDOWS)
    wanted = every_engine("corrected") | every_engine("saturating") | every_engine("erasure_corrected")
    first = engine_part(case, NEGATIVE_TAPS_CONFIG, wanted, first, DRAIN_WINDOWS, COMMIT_WINDOWS)
    engine_part(case, NO_EVENTS, every_engine("uncorrected") | every_engine("first"), first)
    return case


CASE_BUILDERS = [workload, resets, stalls, erasures, syndromes, config_change, short_last, flush, capture,
                 capture_cycle, capture_mode, wrap, engines, one_beat]


def main():
    # Case names on the command line write those cases alone
    names = sys.argv[1:]
    builders = [builder for builder in CASE_BUILDERS if not names or builder.__name__ in names]
    unknown = set(names) - {builder.__name__ for builder in builders}
    if unknown:
        sys.exit(f"gen_cases: no case named {', '.join(sorted(unknown))}")

    print(f"{'case':<14}{'sectors':>8}{'windows':>8}{'beats':>7}{'nonzero':>8}"
          f"{'corrected':>10}{'erasure':>8}{'uncorrected':>12}{'residual':>9}{'largest':>8}")
    for builder in builders:
        case = builder()
        case.write()
        s = case.summary()
        print(f"{case.name:<14}{s['sectors']:>8}{s['windows']:>8}{s['beats']:>7}{s['nonzero']:>8}"
              f"{s['corrected']:>10}{s['erasure']:>8}{s['uncorrected']:>12}{s['residual']:>9}{s['difference']:>8}")


if __name__ == "__main__":
    main()
