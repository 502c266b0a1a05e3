#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py  test vectors of the detector from the model
# ==============================================================================

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from trellis_model import (  # noqa: E402
    BEATS_PER_WINDOW, DEFAULT_CONFIG, LANES, RHO, WINDOW, Config, join_lanes, run_sector)

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
SCRIPT = "tests/model/gen_cases.py"

BEATS_LIMIT = 8192
SECTORS_LIMIT = 256
CONFIGS_LIMIT = 16


# ------------------------------------------------------------------------------
# Data
# ------------------------------------------------------------------------------

def breaks_mtr(bits):
    """True if the last four bits carry three transitions in a row."""
    return len(bits) >= 4 and bits[-4:] in ([0, 1, 0, 1], [1, 0, 1, 0])


def prior_bits(start):
    """b(-3), b(-2), b(-1) from a start state."""
    return [start & 1, (start >> 1) & 1, (start >> 2) & 1]


def codeword(rng, history):
    """64 MTR bits after `history`, whose last three bits zero the syndrome.

    The parity bits are redrawn with the whole window whenever they would
    break the MTR rule.
    """
    while True:
        bits = list(history[-3:])
        for _ in range(WINDOW - 3):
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
    history = prior_bits(start)
    bits = []
    for k in range(windows):
        while True:
            window = codeword(rng, history + bits)
            if k == 0 and head:
                window = list(head) + window[len(head):]
                if not codeword_ok(history, window):
                    continue
            break
        bits += window
    return bits


def codeword_ok(history, window):
    syndrome = 0
    for n, bit in enumerate(window):
        if bit:
            syndrome ^= RHO[(WINDOW - 1 - n) % 7]
    sequence = list(history[-3:]) + list(window)
    return syndrome == 0 and not any(breaks_mtr(sequence[:i + 1]) for i in range(3, len(sequence)))


def ideal_samples(bits, config):
    x = [2 * b - 1 for b in prior_bits(config.start) + list(bits)]
    g = config.taps
    return [sum(g[i] * x[n + 3 - i] for i in range(4)) for n in range(len(bits))]


def quantize(value):
    return max(-64, min(63, math.floor(value + 0.5)))


def noisy_samples(rng, bits, config, sigma):
    return [quantize(y + rng.gauss(0.0, sigma)) if sigma else y for y in ideal_samples(bits, config)]


def to_beats(samples, erased=None, beats=None):
    """Sample beats; `beats` cuts the sector short of its last window."""
    erased = erased or [False] * len(samples)
    lanes = [(0x80 if flag else 0) | (sample & 0x7F) for sample, flag in zip(samples, erased)]
    out = [join_lanes(lanes[i:i + LANES]) for i in range(0, len(lanes), LANES)]
    return out[:beats] if beats else out


def residual_windows(result, bits, beats):
    """Windows whose real positions still differ from the written bits after correction."""
    count = 0
    for k, window in enumerate(result.windows):
        real = min(WINDOW, LANES * beats - WINDOW * k)
        sent = [lane >> 7 for lane in window.lanes[:real]]
        count += sent != list(bits[WINDOW * k:WINDOW * k + real])
    return count


# ------------------------------------------------------------------------------
# Case writer
# ------------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.configs = []
        self.sectors = []
        self.residual = 0

    def config(self, config):
        if config not in self.configs:
            self.configs.append(config)
        return self.configs.index(config)

    def add(self, beats, config=DEFAULT_CONFIG, bits=None):
        index = self.config(config)
        result = run_sector(beats, config)
        self.sectors.append((beats, index, result))
        if bits is not None:
            self.residual += residual_windows(result, bits, len(beats))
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

        beat_lines, expect_lines, sector_lines = [], [], []
        for sector_beats, index, result in self.sectors:
            for i, data in enumerate(sector_beats):
                flag = 2 | int(i == len(sector_beats) - 1)
                beat_lines.append(f"{flag:x}{data:016x}")
            for data, last in result.beats:
                expect_lines.append(f"{2 | int(last):x}{data:016x}")
            entry = (index << 24) | (result.corrected << 16) | (result.uncorrected << 8)
            entry |= 2 | int(result.framing_error)
            sector_lines.append(f"{entry:08x}")
        config_lines = ["1{:08x}{:08x}{:08x}".format(*config.registers()) for config in self.configs]

        for file, lines in (("beats.hex", beat_lines), ("expect.hex", expect_lines),
                            ("sectors.hex", sector_lines), ("config.hex", config_lines)):
            (directory / file).write_text(header + "".join(line + "\n" for line in lines))

    def summary(self):
        windows = [w for _, _, result in self.sectors for w in result.windows]
        return {
            "sectors": len(self.sectors),
            "windows": len(windows),
            "beats": sum(len(b) for b, _, _ in self.sectors),
            "nonzero": sum(1 for w in windows if w.syndrome),
            "corrected": sum(r.corrected for _, _, r in self.sectors),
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

WORKLOAD_SIGMA = 5.75
LOW_SIGMA = 5.0
HIGH_SIGMA = 7.5


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def workload():
    case = Case("workload", 1001)
    for _ in range(24):
        bits, samples = case.noisy(4, WORKLOAD_SIGMA)
        case.add(to_beats(samples), bits=bits)
    return case


CASE_BUILDERS = [workload]


def main():
    print(f"{'case':<14}{'sectors':>8}{'windows':>8}{'beats':>7}{'nonzero':>8}"
          f"{'corrected':>10}{'uncorrected':>12}{'residual':>9}{'largest':>8}")
    for builder in CASE_BUILDERS:
        case = builder()
        case.write()
        s = case.summary()
        print(f"{case.name:<14}{s['sectors']:>8}{s['windows']:>8}{s['beats']:>7}{s['nonzero']:>8}"
              f"{s['corrected']:>10}{s['uncorrected']:>12}{s['residual']:>9}{s['difference']:>8}")


if __name__ == "__main__":
    main()
