#!/usr/bin/env python3
# ==============================================================================
# test_model.py  self-test of the reference model and its vectors
# ==============================================================================

# Run with `python3 -m unittest discover tests/model` or `python3 tests/model/test_model.py`.
# The last group breaks one model function at a time (saturation, the syndrome
# table, the start penalty, the tie rule, the lags over erasures, the rank
# below 0, the prior state, the error past position 63, the counter of a
# correction, the capture's MODE, its reset and its write in the cycle of a
# window) and requires the hand-worked checks above it to fail, so the
# checks are known to bite.

import random
import sys
import tempfile
import unittest
from pathlib import Path
from unittest import mock

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import port_latency  # noqa: E402
import schedule  # noqa: E402
import trellis_model as model  # noqa: E402
from trellis_model import DEFAULT_CONFIG, Config  # noqa: E402

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
REVIEW_BITS = (0, 0, 1, 0, 0, 1, 1, 1)
REVIEW_SAMPLES = [-48, -48, -32, -16, -16, -16, 0, 32]

# Margins below saturation, so that the tie rule does not hide the ranking
END_CONFIG = Config(shift=5)

# Port latency by engine of the first window, and the windows after a core
# reset that differ from it
PORT_LATENCY = {
    3: (264, 253, 244),
    4: (232, 227, 233, 228),
    5: (277, 274, 273, 270, 268),
}
PORT_LATENCY_AFTER_RESET = {3: {}, 4: {}, 5: {0: 276, 1: 275}}


def metrics_of(samples, config=DEFAULT_CONFIG, erased=None):
    samples = np.array([samples])
    erased = np.zeros(samples.shape, dtype=bool) if erased is None else np.array([erased])
    return model.branch_metrics(samples, erased, config)


def written_sector(seed, windows, sigma, config=DEFAULT_CONFIG, head=()):
    rng = random.Random(seed)
    bits = gen_cases.sector_bits(rng, windows, config.start, head)
    return bits, gen_cases.noisy_samples(rng, bits, config, sigma)


def detected_bits(result):
    return [bit for window in result.windows for bit in window.bits]


def output_bits(result):
    return [lane >> 7 for window in result.windows for lane in window.lanes]


def flipped_by(window, config):
    fix = window.correction
    return fix.flipped(config.events[fix.number]) if fix else []


def single_error_sector(position, windows, config=END_CONFIG, sigma=gen_cases.LOW_SIGMA, jitter=1.0, offsets=None):
    """First seeded sector whose detector errs at `position` alone, with ordinary noise elsewhere.

    `offsets` maps positions to fixed errors that replace the noise there.
    """
    for seed in range(300):
        rng = random.Random(seed)
        bits = gen_cases.sector_bits(rng, windows, config.start)
        flipped = list(bits)
        flipped[position] ^= 1
        if not gen_cases.keeps_mtr(flipped, config.start):
            continue
        samples = gen_cases.noisy_samples(rng, bits, config, sigma)
        ideal = gen_cases.ideal_samples(bits, config)
        for n, offset in (offsets(bits) if offsets else {}).items():
            samples[n] = ideal[n] + offset
        samples = gen_cases.error_samples(rng, bits, samples, position, config, jitter)
        result = model.run_sector(gen_cases.to_beats(samples), config)
        detected = detected_bits(result)
        if [n for n in range(len(bits)) if detected[n] != bits[n]] == [position]:
            return bits, samples, result
    raise AssertionError(f"no sector with a single error at {position}")


# Plain recursions on Python integers, the tie rule of the compare included

def plain_forward(metrics, start):
    alpha = list(start)
    for m in metrics:
        alpha = [min(alpha[v % 8] + m[v] for v in model.BRANCHES if v // 2 == t) for t in range(8)]
    return alpha


def plain_backward(metrics, end):
    """beta at the first position and, for each position, the branch that each state took."""
    beta, taken = list(end), []
    for m in reversed(metrics):
        choice = []
        for state in range(8):
            leaving = [v for v in model.BRANCHES if v % 8 == state]
            choice.append(min(leaving, key=lambda v: (m[v] + beta[v // 2], -v)))
        beta = [m[v] + beta[v // 2] for v in choice]
        taken.insert(0, choice)
    return beta, taken


def squared_error_events(bits, samples, erased, prior_state, config):
    """Best event of each syndrome from the change of the squared error over the known samples."""
    g = config.taps
    if len(bits) == 64:
        bits, samples, erased = list(bits) + [0] * 3, list(samples) + [0] * 3, list(erased) + [True] * 3
    prior = [(prior_state >> i) & 1 for i in range(3)]

    def energy(decisions):
        x = [2 * b - 1 for b in prior + decisions]
        return sum((samples[j] - sum(g[i] * x[j + 3 - i] for i in range(4))) ** 2
                   for j in range(67) if not erased[j])

    base = energy(bits)
    kept = {}
    for number, mask in enumerate(config.events):
        for n in range(65 - mask.bit_length()) if mask else ():
            syndrome = model.event_syndrome(mask, n)
            if not syndrome:
                continue
            flipped = list(bits)
            for i in range(4):
                flipped[n + i] ^= (mask >> i) & 1
            rank = max(-1024, min(63, (energy(flipped) - base) >> config.shift))
            best = kept.get(syndrome)
            if best is None or (rank, -n, number) < (best.rank, -best.position, best.number):
                kept[syndrome] = model.Event(syndrome, n, number, rank)
    return kept


# ------------------------------------------------------------------------------
# Hand-worked values
# ------------------------------------------------------------------------------

class HandWorked:
    """Checks shared by the direct tests and the broken-model tests."""

    def check_port_latency(self):
        for engines, expected in PORT_LATENCY.items():
            table, exceptions = port_latency.latency_table(engines)
            self.assertEqual(tuple(sum(part) for part in table), expected)
            self.assertEqual({k: sum(part) for k, part in exceptions.items()}, PORT_LATENCY_AFTER_RESET[engines])
        table, _ = port_latency.latency_table(3)
        self.assertEqual(table, [(256, 8), (235, 18), (214, 30)])

    def check_registers(self):
        config = Config.from_registers(0x08101008, 0x00000002, 0x0B95F731)
        assert config.taps == (8, 16, 16, 8) and config.shift == 2 and config.start == 0
        assert config.events == (0x1, 0x3, 0x7, 0xF, 0x5, 0x9, 0xB, 0x0)
        third = Config.from_registers(0x0A1612FC, 0x00000301, 0)
        assert third.taps == (-4, 18, 22, 10) and third.shift == 1 and third.start == 3

    def check_branch_metrics(self):
        # y = -48: only branch 0 (d = -48) is closer than 8
        assert metrics_of([-48])[0, 0].tolist() == [0, 15, 15, 15, 15, 0, 15, 15, 15, 15, 0, 15, 15, 15, 15, 15]

        # (y - d)^2 / 4 rounded down, saturating at 15
        assert int(metrics_of([-44])[0, 0, 0]) == 4
        assert int(metrics_of([-45])[0, 0, 0]) == 2
        assert int(metrics_of([-41])[0, 0, 0]) == 12
        assert int(metrics_of([-40])[0, 0, 0]) == 15
        assert int(metrics_of([10])[0, 0, 6]) == 9

        # Negative tap, shift 1: d(15) = -4 + 14 + 22 + 10 = 42
        third = Config(taps=(-4, 14, 22, 10), shift=1, start=3)
        assert int(metrics_of([45], third)[0, 0, 15]) == 4
        assert int(metrics_of([-63], third)[0, 0, 0]) == 15

        # Erasure clears every metric
        assert metrics_of([-44], erased=[True]).sum() == 0

        # Record of y = -44: metric 4 at index 0, 15 elsewhere, sample 0x54, no erasure
        record = model.position_record(-44, False, DEFAULT_CONFIG)
        assert record & 0xF == 4
        assert all((record >> (4 * i)) & 0xF == 15 for i in range(1, 14))
        assert (record >> 56) & 0x7F == 0x54 and record >> 63 == 0
        assert model.position_record(-44, True, DEFAULT_CONFIG) >> 56 == 0xD4

    def check_acs_step(self):
        # Start state 0 with the penalty of 32 elsewhere, then one position at y = -48
        recursions = model.Recursions()
        start = recursions.start(model.start_metrics(0))
        exact, held = recursions.forward(*start, metrics_of([-48]))
        assert held[0, 1].tolist() == [0, 47, 47, 47, 15, 47, 47, 47]

        # Backward from a uniform end
        exact, held = recursions.backward(*recursions.start(np.zeros((1, 8), dtype=np.int64)), metrics_of([-48]))
        assert held[0, 0].tolist() == [0, 15, 15, 15, 15, 15, 15, 15]

    def check_syndromes(self):
        assert [model.rho(i) for i in range(8)] == [1, 2, 4, 3, 6, 7, 5, 1]
        assert model.window_syndrome([0] * 63 + [1]) == 1
        assert model.window_syndrome([1] + [0] * 63) == model.rho(63) == 1
        assert model.window_syndrome([0] * 5 + [1] + [0] * 58) == 4
        assert all(model.event_syndrome(0xD, n) == 0 for n in range(61))
        assert model.event_syndrome(0x3, 62) == 3
        bits, _ = written_sector(7, 3, 0.0)
        assert all(model.window_syndrome(bits[64 * k:64 * k + 64]) == 0 for k in range(3))

    def check_review_case(self):
        # Uniform start, so the spread of the case is not hidden by the start penalty
        metrics = metrics_of(REVIEW_SAMPLES)
        zero = np.zeros((1, 8), dtype=np.int64)
        eight = model.Recursions(8)
        exact, held = eight.forward(*eight.start(zero), metrics)
        assert eight.largest_difference == 75 and eight.wrong_survivors == 0
        assert held[0, 8, 7] == 0
        seven = model.Recursions(7)
        _, held7 = seven.forward(*seven.start(zero), metrics)
        assert seven.wrong_survivors == 1
        assert held7[0, 8, 7] == 75

        # The same bits as a noiseless sector from start state 0
        bits, samples = written_sector(3, 1, 0.0, head=REVIEW_BITS)
        assert samples[:8] == REVIEW_SAMPLES
        exact_run = model.run_sector(gen_cases.to_beats(samples), DEFAULT_CONFIG, width=8)
        assert exact_run.windows[0].bits == bits and exact_run.wrong_survivors == 0
        narrow_run = model.run_sector(gen_cases.to_beats(samples), DEFAULT_CONFIG, width=7)
        assert narrow_run.wrong_survivors > 0 and narrow_run.windows[0].bits != bits

    def check_single_error(self):
        # First seeded window that the detector gets wrong in exactly one bit
        for seed in range(400):
            bits, samples = written_sector(seed, 1, 6.5)
            result = model.run_sector(gen_cases.to_beats(samples))
            window = result.windows[0]
            errors = [n for n in range(64) if window.bits[n] != bits[n]]
            if len(errors) == 1:
                break
        else:
            raise AssertionError("no window with a single bit error")
        n = errors[0]
        fix = window.correction
        assert window.syndrome == model.rho(63 - n)
        assert fix is not None and DEFAULT_CONFIG.events[fix.number] == 0x1 and fix.position == n
        assert [lane >> 7 for lane in window.lanes] == bits
        assert [n for n in range(64) if window.lanes[n] & 0x40] == [n]
        assert window.lanes[n] & 0x3F == fix.margin
        assert result.corrected == 1 and result.uncorrected == 0

    def check_erased_window(self):
        # A fully erased last window has no metric, and every event costs nothing
        samples = [63] * 64
        beats = gen_cases.to_beats(samples, [True] * 64)
        result = model.run_sector(beats)
        assert [data for data, _ in result.beats] == [0] * 8
        assert [last for _, last in result.beats] == [False] * 7 + [True]
        assert len(result.windows[0].events) == 7
        assert all(event.margin == 0 for event in result.windows[0].events.values())

        # Erased positions inside noisy windows leave with reliability 0
        for seed in range(11, 19):
            bits, samples = written_sector(seed, 2, 6.5)
            erased = [n in (0, 1, 30, 62, 63, 64) for n in range(128)]
            result = model.run_sector(gen_cases.to_beats(samples, erased))
            lanes = result.windows[0].lanes + result.windows[1].lanes
            assert all(lanes[n] & 0x3F == 0 for n in range(128) if erased[n])

    def check_burst(self):
        # Burst over samples 20 to 31 of a window with a nonzero syndrome and
        # right decisions elsewhere
        burst = range(20, 32)
        for seed in range(200):
            bits, samples = written_sector(seed, 2, gen_cases.WORKLOAD_SIGMA)
            erased = [n in burst for n in range(128)]
            for n in burst:
                samples[n] = min(63, samples[n] + 50)
            result = model.run_sector(gen_cases.to_beats(samples, erased))
            window = result.windows[0]
            detected = detected_bits(result)
            if window.syndrome and all(detected[n] == bits[n] for n in range(128) if n not in burst):
                break
        else:
            raise AssertionError("no burst window with a nonzero syndrome")

        # The correction lies in the burst and leaves with reliability 0
        flipped = flipped_by(window, DEFAULT_CONFIG)
        assert flipped and all(n in burst for n in flipped)
        assert [n for n in range(64) if window.lanes[n] & 0x40] == flipped
        assert all(window.lanes[n] & 0x3F == 0 for n in burst)
        assert all(output_bits(result)[n] == bits[n] for n in range(128) if n not in burst)

    def check_burst_and_error(self):
        # Burst over samples 50 to 61, whose guesses keep the syndrome, and a
        # single real error before it. The error lowers the squared error and
        # wins over the events in the burst, which cost nothing.
        burst = range(50, 62)
        for seed in range(100):
            bits, samples = written_sector(seed, 2, 6.5)
            erased = [n in burst for n in range(128)]
            for n in burst:
                samples[n] = min(63, samples[n] + 50)
            result = model.run_sector(gen_cases.to_beats(samples, erased))
            detected = detected_bits(result)
            errors = [n for n in range(128) if detected[n] != bits[n] and n not in burst]
            if len(errors) == 1 and errors[0] < 50 and result.windows[0].syndrome == model.rho(63 - errors[0]):
                break
        else:
            raise AssertionError("no burst window with a single real error before the burst")
        window = result.windows[0]
        assert window.correction.rank < 0 and window.correction.margin == 0
        assert flipped_by(window, DEFAULT_CONFIG) == errors
        assert all(output_bits(result)[n] == bits[n] for n in range(128) if n not in burst)

    def check_erased_correction(self):
        # A correction over an erased and a known position gives its margin to the known one alone
        for seed in range(50):
            bits, samples = written_sector(seed, 1, gen_cases.HIGH_SIGMA)
            erased = [n == 30 for n in range(64)]
            if model.run_sector(gen_cases.to_beats(samples, erased)).windows[0].syndrome:
                break
        else:
            raise AssertionError("no window with a nonzero syndrome")
        dibit = DEFAULT_CONFIG.events.index(0x3)
        fixed = {syndrome: model.Event(syndrome, 30, dibit, 40) for syndrome in range(1, 8)}
        with mock.patch.object(model, "score_events", lambda *args: fixed):
            window = model.run_sector(gen_cases.to_beats(samples, erased)).windows[0]
        assert window.syndrome and window.lanes[30] & 0x7F == 0x40 and window.lanes[31] & 0x7F == 0x40 | 40

    def check_counters(self):
        # A dibit event fixed at 30 or 23, whose positions are erased, known,
        # or padding past beat 3, in a window whose syndrome stays nonzero
        # with each of these erasures and cuts
        layouts = (((30, 31), None), ((30,), None), ((), None), ((), 3), ((23,), 3))

        def sector(erased_positions, beats):
            return gen_cases.to_beats(samples, [n in erased_positions for n in range(64)], beats)

        for seed in range(200):
            _, samples = written_sector(seed, 1, gen_cases.HIGH_SIGMA)
            if all(model.run_sector(sector(*layout)).windows[0].syndrome for layout in layouts):
                break
        else:
            raise AssertionError("no window with a nonzero syndrome in every layout")
        dibit = DEFAULT_CONFIG.events.index(0x3)

        def counted(position, erased_positions, beats=None, events=True):
            fixed = {syndrome: model.Event(syndrome, position, dibit, 40) for syndrome in range(1, 8) if events}
            with mock.patch.object(model, "score_events", lambda *args: fixed):
                result = model.run_sector(sector(erased_positions, beats))
            counts = {model.CORRECTED: result.corrected, model.ERASURE_CORRECTED: result.erasure_corrected,
                      model.UNCORRECTED: result.uncorrected}
            assert sum(counts.values()) == 1 and counts[result.windows[0].counted] == 1
            return result.windows[0].counted

        # both flipped positions erased, one erased and one known, none erased
        assert counted(30, (30, 31)) == model.ERASURE_CORRECTED
        assert counted(30, (30,)) == model.CORRECTED
        assert counted(30, ()) == model.CORRECTED

        # padding of a short last window counts as erased
        assert counted(40, (), beats=3) == model.ERASURE_CORRECTED
        assert counted(23, (), beats=3) == model.CORRECTED
        assert counted(23, (23,), beats=3) == model.ERASURE_CORRECTED

        # no event kept for the syndrome
        assert counted(30, (30, 31), events=False) == model.UNCORRECTED

    def check_capture_words(self):
        # Syndrome 5 corrected by event 2 (mask 0111) at 33, rank 17. Syndrome
        # 1 keeps event 0 at 10 with a rank below 0, syndrome 7 event 6 at 60
        # with the saturated rank, and no other syndrome keeps an event.
        kept = {1: model.Event(1, 10, 0, -3), 5: model.Event(5, 33, 2, 17), 7: model.Event(7, 60, 6, 63)}
        window = model.WindowResult(8, 0, [], 5, kept, kept[5], mask=0x7)
        assert model.capture_words(window, 3, 9) == [
            0x00000009, 0x000D0003, 0x11070221, 0x8000000A, 0, 0, 0, 0x80110221, 0, 0x803F063C]

        # without a correction, and with counts that wrap
        window = model.WindowResult(8, 0, [], 6, kept)
        assert model.capture_words(window, 0x10002, 1 << 32) == [
            0, 0x00060002, 0, 0x8000000A, 0, 0, 0, 0x80110221, 0, 0x803F063C]

        # a line of windows.hex holds the words after the sector count
        assert model.window_entry(window, 2) == int("1" + "".join(
            f"{word:08x}" for word in model.capture_words(window, 2, 0)[1:]), 16)
        assert len(model.CAPTURE_NAMES) == 10

    def check_capture_mode(self):
        kept = {3: model.Event(3, 12, 1, 20)}
        corrected = model.WindowResult(8, 0, [], 3, kept, kept[3], mask=0x3)
        uncorrected = model.WindowResult(8, 0, [], 6, kept)
        clean = model.WindowResult(8, 0, [], 0, kept)
        assert model.ID_VALUE == 0x54440003

        # MODE 0 takes the next window with a nonzero syndrome
        capture = model.Capture()
        capture.write(0x1)
        assert capture.read() == 0x1
        assert not capture.leave(clean, 0, 0)
        assert capture.leave(corrected, 1, 0)
        assert capture.read() == 0x2 and capture.words[1] == 0x000B0001

        # MODE 1 passes corrected windows and takes the next uncorrected one
        capture.write(0x5)
        assert capture.read() == 0x5
        assert not capture.leave(corrected, 2, 0)
        assert not capture.leave(clean, 3, 0)
        assert capture.read() == 0x5 and capture.words[1] == 0x000B0001
        assert capture.leave(uncorrected, 4, 0)
        assert capture.read() == 0x6 and capture.words[1:3] == [0x00060004, 0]

        # every write takes MODE with ARM, and HELD stays on ARM = 0
        capture.write(0x0)
        assert capture.read() == 0x2
        capture.write(0xFFFFFFFB)
        assert capture.read() == 0x1

        # a write in the cycle of a window wins, the read gives the old value
        assert capture.cycle(corrected, 5, 1, write=0x5) == 0x1
        assert capture.read() == 0x5 and capture.words[1] == 0x00060004
        assert capture.cycle(corrected, 6, 1) == 0x5 and capture.read() == 0x5
        assert capture.cycle(corrected, 7, 1, write=0x1) == 0x5
        assert capture.read() == 0x1
        assert capture.cycle(corrected, 8, 1) == 0x1 and capture.read() == 0x2
        assert capture.words[1] == 0x000B0008

        # presetn leaves MODE, a core reset clears it and the capture words
        capture.write(0x5)
        capture.bridge_reset()
        assert capture.read() == 0x5
        assert not capture.leave(corrected, 9, 1)
        capture.core_reset()
        assert capture.read() == 0x0 and capture.words == [0] * 10

    def check_prior_state(self):
        # Window of bits 1, 1 after bits 0, the last sample before it -39
        # instead of -48, and a real error at bit 35
        for seed in range(100):
            rng = random.Random(seed)
            bits = [0] * 64 + gen_cases.codeword(rng, [0, 0, 0], head=(1, 1))
            flipped = list(bits)
            flipped[64 + 35] ^= 1
            if gen_cases.keeps_mtr(flipped, 0):
                break
        else:
            raise AssertionError("no window that keeps the MTR rule with bit 35 flipped")
        samples = gen_cases.ideal_samples(bits, DEFAULT_CONFIG)
        samples[63] = -39
        samples = gen_cases.error_samples(None, bits, samples, 64 + 35, DEFAULT_CONFIG, jitter=0)
        result = model.run_sector(gen_cases.to_beats(samples))
        detected = detected_bits(result)
        assert [n for n in range(128) if detected[n] != bits[n]] == [64 + 35]

        # alpha_0 alone favours b(-1) = 1 by 12 to 15
        recursions = model.Recursions()
        padded, erased = model.pad_beats(gen_cases.to_beats(samples))
        detection = model.detect_sector(padded[None], erased[None], DEFAULT_CONFIG, recursions)
        alpha = recursions.relative(*detection.alpha_starts[1])[0]
        assert int(np.argmin(alpha)) == 4 and alpha[4] == -3

        # alpha_0 + beta_0 gives 000, and the real error is corrected
        metrics = metrics_of(samples)[0].tolist()
        alpha = plain_forward(metrics[32:64], [0] * 8)
        beta, _ = plain_backward(metrics[64:], [0] * 8)
        sums = [a + b for a, b in zip(alpha, beta)]
        window = result.windows[1]
        assert window.prior_state == sums.index(min(sums)) == 0
        assert flipped_by(window, DEFAULT_CONFIG) == [35]
        assert output_bits(result) == bits

    def check_survivor_bits(self):
        # P_64 of the warm-up against a trace along the branches that each
        # state took, and bits 64 to 66 of the window from the state of its
        # bits 63, 62, 61
        following = set()
        for seed in range(8):
            bits, samples = written_sector(30 + seed, 3, gen_cases.HIGH_SIGMA)
            erased = [seed % 2 == 1 and 70 <= n < 76 for n in range(192)]
            metrics = metrics_of(samples, erased=erased)[0].tolist()
            beats = gen_cases.to_beats(samples, erased)
            padded, erased = model.pad_beats(beats)
            detection = model.detect_sector(padded[None], erased[None], DEFAULT_CONFIG, model.Recursions())
            result = model.run_sector(beats)
            for k in range(2):
                _, taken = plain_backward(metrics[64 * k + 64:64 * k + 96], [0] * 8)
                traces = []
                for state in range(8):
                    trace, current = [], state
                    for n in range(3):
                        branch = taken[n][current]
                        trace.append(branch // 8)
                        current = branch // 2
                    assert detection.survivors[0, k, state].tolist() == trace
                    traces.append(trace)
                window = result.windows[k]
                assert window.following == traces[4 * window.bits[63] + 2 * window.bits[62] + window.bits[61]]
                following.add(tuple(window.following))

        # Bits 64 to 66 that read differently backwards
        assert any(list(bits) != list(bits)[::-1] for bits in following)

    def check_window_end(self):
        # A real error at bit 63 of a window that is not the last
        bits, samples, result = single_error_sector(63, 2)
        window = result.windows[0]
        assert window.following == bits[64:67]
        assert flipped_by(window, END_CONFIG) == [63]
        assert output_bits(result) == bits

    def check_error_before_end(self):
        # A real error at bit 28, of the same syndrome as bit 63, at rank 6.
        # Errors of -4 x(63) at samples 63 to 66 bring a flip of bit 63 to
        # rank 4 if the samples past 63 are left out, and to 56 with them.
        def toward_flip(bits):
            return {n: 4 - 8 * bits[63] for n in range(63, 67)}

        bits, samples, result = single_error_sector(28, 2, jitter=0, offsets=toward_flip)
        window = result.windows[0]
        assert model.rho(63 - 28) == model.rho(0)
        assert window.events[1].rank == 6
        assert flipped_by(window, END_CONFIG) == [28]
        assert output_bits(result) == bits

    def check_last_window_end(self):
        # A real error at bit 63 of a sector's last window, whose positions 64 to 66 are unknown
        bits, samples, result = single_error_sector(64 + 63, 2)
        window = result.windows[1]
        assert window.following == []
        assert flipped_by(window, END_CONFIG) == [63]
        assert output_bits(result) == bits

    def check_erased_next_start(self):
        # Erased positions 0 to 2 of the next window score as a last window
        for seed in range(40, 44):
            bits, samples = written_sector(seed, 2, gen_cases.HIGH_SIGMA, END_CONFIG)
            erased = [64 <= n < 67 for n in range(128)]
            result = model.run_sector(gen_cases.to_beats(samples, erased), END_CONFIG)
            window = result.windows[0]
            alone = model.score_events(window.bits, samples[:64], erased[:64], window.prior_state, END_CONFIG)
            assert window.events == alone

    def check_repeated_window(self):
        # A window's result depends on its own samples and its neighbours', so
        # every inner window of a sector of repeats is the same, which lets
        # three repeats stand for a sector of any length
        bits, samples = written_sector(23, 1, gen_cases.HIGH_SIGMA)
        window = gen_cases.to_beats(samples)
        three = model.run_sector(window * 3).windows
        seven = model.run_sector(window * 7).windows
        for k, result in enumerate(seven):
            like = three[min(k, 1) if k < 6 else 2]
            assert result.lanes == like.lanes and result.syndrome == like.syndrome
            assert model.capture_words(result, k, 0)[1:] == model.capture_words(like, k, 0)[1:]
        assert seven[0].lanes != seven[1].lanes or seven[1].lanes != seven[-1].lanes

        # INDEX and the sector count wrap in the capture words
        words = model.capture_words(seven[1], 0xFFFF, 0xFFFF)
        assert words[0] == 0xFFFF and words[1] & 0xFFFF == 0xFFFF
        words = model.capture_words(seven[1], 0x10000, 0x10000)
        assert words[0] == 0x10000 and words[1] & 0xFFFF == 0

    def check_tie_rule(self):
        # Noiseless window: every margin saturates at 63
        bits, samples = written_sector(5, 1, 0.0)
        state = DEFAULT_CONFIG.start
        events = model.score_events(bits, samples, [False] * 64, state, DEFAULT_CONFIG)
        ranked = {}
        for number, mask in enumerate(DEFAULT_CONFIG.events):
            if not mask:
                continue
            span = mask.bit_length()
            for position in range(65 - span):
                syndrome = model.event_syndrome(mask, position)
                if syndrome:
                    ranked.setdefault(syndrome, []).append((position, number))
        # so the highest start wins, then the lowest event number
        for syndrome, event in events.items():
            assert event.margin == 63
            best = max(ranked[syndrome], key=lambda item: (item[0], -item[1]))
            assert (event.position, event.number) == best


# ------------------------------------------------------------------------------
# Direct tests
# ------------------------------------------------------------------------------

class ModelTest(unittest.TestCase, HandWorked):
    def test_port_latency(self):
        self.check_port_latency()

    def test_registers(self):
        self.check_registers()

    def test_branch_metrics(self):
        self.check_branch_metrics()

    def test_acs_step(self):
        self.check_acs_step()

    def test_syndromes(self):
        self.check_syndromes()

    def test_review_case(self):
        self.check_review_case()

    def test_single_error(self):
        self.check_single_error()

    def test_erased_window(self):
        self.check_erased_window()

    def test_tie_rule(self):
        self.check_tie_rule()

    def test_burst(self):
        self.check_burst()

    def test_burst_and_error(self):
        self.check_burst_and_error()

    def test_erased_correction(self):
        self.check_erased_correction()

    def test_counters(self):
        self.check_counters()

    def test_capture_words(self):
        self.check_capture_words()

    def test_capture_mode(self):
        self.check_capture_mode()

    def test_prior_state(self):
        self.check_prior_state()

    def test_survivor_bits(self):
        self.check_survivor_bits()

    def test_window_end(self):
        self.check_window_end()

    def test_error_before_end(self):
        self.check_error_before_end()

    def test_last_window_end(self):
        self.check_last_window_end()

    def test_erased_next_start(self):
        self.check_erased_next_start()

    def test_repeated_window(self):
        self.check_repeated_window()

    def test_margin_matches_squared_error(self):
        # The lag form of dM against the change of the squared error over the
        # known samples, ranked alike, for random windows, taps and erasures
        rng = random.Random(17)
        taps = (-4, 14, 22, 10)
        self.assertEqual(model.known_lags(taps, [True] * 67), [[r] * 64 for r in model.autocorrelation(taps)])
        for _ in range(200):
            config = Config(taps=tuple(rng.randint(-32, 31) for _ in range(4)), shift=rng.randint(0, 12),
                            start=rng.randint(0, 7), events=tuple(rng.randint(0, 15) for _ in range(8)))
            length = rng.choice((64, 67))
            bits = [rng.getrandbits(1) for _ in range(length)]
            samples = [rng.randint(-64, 63) for _ in range(length)]
            density = rng.choice((0.0, 0.1, 0.5))
            erased = [rng.random() < density for _ in range(length)]
            prior = rng.randint(0, 7)
            scored = model.score_events(bits, samples, erased, prior, config)
            self.assertEqual(scored, squared_error_events(bits, samples, erased, prior, config))

    def test_compare_range(self):
        # Worst spread from the first window's start penalty stays below 128
        self.assertLess(model.START_PENALTY + 4 * model.METRIC_MAX + 15, 128)
        recursions = model.Recursions()
        with self.assertRaises(model.CompareRangeError):
            start = recursions.start(np.array([[0, 200, 0, 0, 0, 0, 0, 0]]))
            recursions.forward(*start, metrics_of([0]))

    def test_vector_files(self):
        for case in sorted(CASES.iterdir()):
            lines = {}
            for name in ("beats", "expect", "sectors", "config"):
                text = (case / f"{name}.hex").read_text().splitlines()
                self.assertTrue(text[0].startswith("// generated by tests/model/gen_cases.py from seed"))
                lines[name] = text[1:]
            self.assertTrue(all(len(line) == 17 and line[0] in "23" for line in lines["beats"]))
            self.assertTrue(all(len(line) == 17 and line[0] in "23" for line in lines["expect"]))
            self.assertTrue(all(len(line) == 25 and line[0] == "1" for line in lines["config"]))
            sectors = [int(line, 16) for line in lines["sectors"]]
            self.assertTrue(all(entry & 0x2 and entry >> 24 < len(lines["config"]) for entry in sectors))
            self.assertEqual(sum(line[0] == "3" for line in lines["beats"]), len(sectors))
            self.assertEqual(sum(line[0] == "3" for line in lines["expect"]), len(sectors))
            self.assertLessEqual(len(lines["beats"]), gen_cases.BEATS_LIMIT)

            # one line of capture registers a window, where the case has them
            if (case / "windows.hex").exists():
                windows = (case / "windows.hex").read_text().splitlines()[1:]
                lengths, length = [], 0
                for line in lines["beats"]:
                    length += 1
                    if line[0] == "3":
                        lengths.append(length)
                        length = 0
                self.assertEqual(len(windows), sum((length + 7) // 8 for length in lengths))
                self.assertTrue(all(len(line) == 73 and line[0] == "1" for line in windows))

    def test_vectors_regenerate(self):
        with tempfile.TemporaryDirectory() as scratch, mock.patch.object(gen_cases, "CASES", Path(scratch)):
            for builder in gen_cases.CASE_BUILDERS:
                builder().write()
            for case in sorted(CASES.iterdir()):
                for file in sorted(case.iterdir()):
                    fresh = Path(scratch) / case.name / file.name
                    self.assertEqual(fresh.read_bytes(), file.read_bytes(), f"{case.name}/{file.name}")


# ------------------------------------------------------------------------------
# Broken model
# ------------------------------------------------------------------------------

class BrokenModelTest(unittest.TestCase, HandWorked):
    def assertFailsWith(self, check, target, name, value):
        with mock.patch.object(target, name, value):
            with self.assertRaises(AssertionError):
                check()

    def test_schedule_offsets_dropped(self):
        table = dict(schedule.TABLE)
        table[4] = schedule.Schedule(4, 17, (0, 0, 0, 0), (1, 1, 2, 2), (1, 1, 2, 2))
        self.assertFailsWith(self.check_port_latency, port_latency, "TABLE", table)

    def test_input_ring_of_two_beats(self):
        self.assertFailsWith(self.check_port_latency, port_latency, "ring_positions", lambda engines: 16)

    def test_saturation_removed(self):
        self.assertFailsWith(self.check_branch_metrics, model, "METRIC_MAX", 255)

    def test_syndrome_table_swapped(self):
        self.assertFailsWith(self.check_syndromes, model, "RHO", (1, 2, 4, 6, 3, 7, 5))

    def test_start_penalty_changed(self):
        self.assertFailsWith(self.check_acs_step, model, "START_PENALTY", 31)

    def test_reliability_unsaturated(self):
        self.assertFailsWith(self.check_tie_rule, model, "RELIABILITY_MAX", 255)

    def test_forward_branches_wrong(self):
        broken = model.FORWARD_A.copy()
        broken[5] = 10
        self.assertFailsWith(self.check_review_case, model, "FORWARD_A", broken)

    def test_lags_over_erasures(self):
        lags = model.known_lags
        self.assertFailsWith(self.check_burst, model, "known_lags", lambda taps, known: lags(taps, [True] * 67))

    def test_rank_clamped(self):
        self.assertFailsWith(self.check_burst_and_error, model, "RANK_MIN", 0)

    def test_prior_from_forward_start(self):
        def forward_start(recursions, alpha, beta, metrics):
            return np.argmin(recursions.relative(*alpha), axis=1)

        self.assertFailsWith(self.check_prior_state, model.Recursions, "prior_state", forward_start)

    def test_erased_flips_counted_as_corrected(self):
        self.assertFailsWith(self.check_counters, model, "correction_counter", lambda flipped_erased: model.CORRECTED)

    def test_window_stops_at_63(self):
        inputs = model.window_inputs

        def stop(bits, samples, erased, survivors, last):
            return inputs(bits, samples, erased, survivors, True)

        self.assertFailsWith(self.check_error_before_end, model, "window_inputs", stop)

    def test_capture_mode_ignored(self):
        def any_nonzero(capture, window):
            return window.syndrome != 0

        self.assertFailsWith(self.check_capture_mode, model.Capture, "takes", any_nonzero)

    def test_capture_mode_cleared_by_bridge_reset(self):
        self.assertFailsWith(self.check_capture_mode, model.Capture, "bridge_reset", model.Capture.core_reset)

    def test_capture_write_loses(self):
        def window_first(capture, window=None, index=0, sector_count=0, write=None):
            before = capture.read()
            if window is not None:
                capture.leave(window, index, sector_count)
            if write is not None:
                capture.write(write)
            return before

        self.assertFailsWith(self.check_capture_mode, model.Capture, "cycle", window_first)


if __name__ == "__main__":
    unittest.main()
