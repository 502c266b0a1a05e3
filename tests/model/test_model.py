#!/usr/bin/env python3
# ==============================================================================
# test_model.py  self-test of the reference model and its vectors
# ==============================================================================

# Run with `python3 -m unittest discover tests/model` or `python3 tests/model/test_model.py`.
# The last group breaks one model function at a time (saturation, the syndrome
# table, the start penalty, the tie rule) and requires the hand-worked checks
# above it to fail, so the checks are known to bite.

import random
import sys
import tempfile
import unittest
from pathlib import Path
from unittest import mock

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import trellis_model as model  # noqa: E402
from trellis_model import DEFAULT_CONFIG, Config  # noqa: E402

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
REVIEW_BITS = (0, 0, 1, 0, 0, 1, 1, 1)
REVIEW_SAMPLES = [-48, -48, -32, -16, -16, -16, 0, 32]


def metrics_of(samples, config=DEFAULT_CONFIG, erased=None):
    samples = np.array([samples])
    erased = np.zeros(samples.shape, dtype=bool) if erased is None else np.array([erased])
    return model.branch_metrics(samples, erased, config)


def written_sector(seed, windows, sigma, config=DEFAULT_CONFIG, head=()):
    rng = random.Random(seed)
    bits = gen_cases.sector_bits(rng, windows, config.start, head)
    return bits, gen_cases.noisy_samples(rng, bits, config, sigma)


# ------------------------------------------------------------------------------
# Hand-worked values
# ------------------------------------------------------------------------------

class HandWorked:
    """Checks shared by the direct tests and the broken-model tests."""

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
        # A fully erased window has no metric, no scored event and reliability 0
        samples = [63] * 64
        beats = gen_cases.to_beats(samples, [True] * 64)
        result = model.run_sector(beats)
        assert [data for data, _ in result.beats] == [0] * 8
        assert [last for _, last in result.beats] == [False] * 7 + [True]
        assert result.windows[0].events == {}

        # Erased positions inside a noisy window
        bits, samples = written_sector(11, 2, 6.5)
        erased = [n in (0, 1, 30, 62, 63, 64) for n in range(128)]
        result = model.run_sector(gen_cases.to_beats(samples, erased))
        lanes = result.windows[0].lanes + result.windows[1].lanes
        assert all(lanes[n] & 0x7F == 0 for n in range(128) if erased[n])
        for k, window in enumerate(result.windows):
            for event in window.events.values():
                span = DEFAULT_CONFIG.events[event.number].bit_length()
                start = 64 * k + event.position
                assert not any(erased[start:start + span])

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

    def test_margin_matches_squared_error(self):
        # dM of the specification against the change of the squared error of a flip
        bits, samples = written_sector(21, 1, 6.0)
        g = DEFAULT_CONFIG.taps
        prior = gen_cases.prior_bits(DEFAULT_CONFIG.start)

        def error_energy(decisions):
            x = [2 * b - 1 for b in prior + decisions]
            error = [samples[n] - sum(g[i] * x[n + 3 - i] for i in range(4)) for n in range(64)]
            tail = [sum(g[i] * x[n + 3 - i] for i in range(4) if n - i <= 63) for n in range(64, 67)]
            return error, tail

        base_error, base_tail = error_energy(bits)
        events = model.score_events(bits, samples, [False] * 64, DEFAULT_CONFIG.start, DEFAULT_CONFIG)
        self.assertTrue(events)
        for event in events.values():
            flipped = list(bits)
            for n in event.flipped(DEFAULT_CONFIG.events[event.number]):
                flipped[n] ^= 1
            error, tail = error_energy(flipped)
            inside = sum(e * e for e in error) - sum(e * e for e in base_error)
            beyond = sum((t - u) ** 2 for t, u in zip(tail, base_tail))
            delta = inside + beyond
            self.assertEqual(event.margin, min(63, max(0, delta >> DEFAULT_CONFIG.shift)))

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


if __name__ == "__main__":
    unittest.main()
