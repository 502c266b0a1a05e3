#!/usr/bin/env python3
# ==============================================================================
# warmup_study.py  windowed soft output against a whole-sector detector
# ==============================================================================

import random
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
import trellis_model as model  # noqa: E402

SEED = 2001
WINDOWS = 16
ROWS = 256
BATCHES = 4
SIGMAS = (4.5, 6.0)


def sectors(rng, sigma, config):
    bits, samples = [], []
    for _ in range(ROWS):
        sector = gen_cases.sector_bits(rng, WINDOWS, config.start)
        bits.append(sector)
        samples.append(gen_cases.noisy_samples(rng, sector, config, sigma))
    return np.array(bits), np.array(samples)


def whole_sector(samples, erased, config, recursions):
    """Max-log-MAP over the whole sector, same metrics and starts, no warm-up."""
    rows = samples.shape[0]
    metrics = model.branch_metrics(samples, erased, config)
    start = np.repeat(model.start_metrics(config.start), rows, axis=0)
    alpha = recursions.forward(*recursions.start(start), metrics)
    beta = recursions.backward(*recursions.start(np.zeros((rows, 8), dtype=np.int64)), metrics)
    return recursions.soft_output((alpha[0][:, :-1], alpha[1][:, :-1]), (beta[0][:, 1:], beta[1][:, 1:]),
                                  metrics, erased)


def saturate(llr):
    return np.clip(llr, -model.RELIABILITY_MAX, model.RELIABILITY_MAX)


def main():
    config = model.DEFAULT_CONFIG
    rng = random.Random(SEED)
    print(f"{ROWS * BATCHES} sectors of {WINDOWS} windows per noise level, default configuration, seed {SEED}")
    print()
    print(f"{'sigma':>6}{'bits':>10}{'raw errors':>12}{'moved':>9}{'mean':>8}{'largest':>9}"
          f"{'mean raw':>10}{'largest raw':>13}{'flips':>8}")
    print(f"{'':>6}{'':>10}{'per 1e6':>12}{'per 1e6':>9}{'|dLLR|':>8}{'|dLLR|':>9}"
          f"{'|dLLR|':>10}{'|dLLR|':>13}{'per 1e6':>8}")
    began = time.time()
    largest_difference = 0
    for sigma in SIGMAS:
        count = errors = moved = flips = 0
        total = total_raw = 0
        largest = largest_raw = 0
        for _ in range(BATCHES):
            bits, samples = sectors(rng, sigma, config)
            erased = np.zeros(samples.shape, dtype=bool)
            windowed = model.Recursions()
            detection = model.detect_sector(samples, erased, config, windowed)
            decisions, llr = detection.decisions, detection.llr
            whole = model.Recursions()
            reference_decisions, reference_llr = whole_sector(samples, erased, config, whole)
            largest_difference = max(largest_difference, windowed.largest_difference, whole.largest_difference)

            shift = np.abs(saturate(llr) - saturate(reference_llr))
            raw_shift = np.abs(llr - reference_llr)
            count += bits.size
            errors += int((reference_decisions != bits).sum())
            moved += int((shift != 0).sum())
            flips += int((decisions != reference_decisions).sum())
            total += int(shift.sum())
            total_raw += int(raw_shift.sum())
            largest = max(largest, int(shift.max()))
            largest_raw = max(largest_raw, int(raw_shift.max()))
        print(f"{sigma:>6.1f}{count:>10}{1e6 * errors / count:>12.0f}{1e6 * moved / count:>9.0f}"
              f"{total / count:>8.4f}{largest:>9}{total_raw / count:>10.4f}{largest_raw:>13}"
              f"{1e6 * flips / count:>8.1f}")
    print()
    print(f"largest compare operand difference {largest_difference}, {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
