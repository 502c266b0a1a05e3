#!/usr/bin/env python3
# ==============================================================================
# schedule.py  bank schedule check and search
# ==============================================================================

import itertools
import sys
import time
from dataclasses import dataclass

FRAMES_PER_SLOT = 16
WORDS_PER_WINDOW = 16
DEPTH = 64
WRITE_CYCLE = 3
WARMUP_CYCLE = 0
READ_CYCLES = (1, 2)


@dataclass(frozen=True)
class Schedule:
    engines: int
    latency: int
    offsets: tuple
    backward_cycles: tuple
    forward_cycles: tuple


# Schedule table of the specification
TABLE = {
    3: Schedule(3, 25, (0, 0, 0), (1, 1, 1), (2, 2, 2)),
    4: Schedule(4, 17, (0, 2, 8, 10), (1, 1, 2, 2), (1, 1, 2, 2)),
    5: Schedule(5, 28, (0, 0, 0, 0, 0), (1, 1, 1, 1, 1), (2, 2, 2, 2, 2)),
}
TABLE_AGES = {3: (1, 56), 4: (1, 48), 5: (1, 59)}


# ------------------------------------------------------------------------------
# Stream words
# ------------------------------------------------------------------------------

def slot_reads(engines, engine, step):
    """(stream, word offset from 16 kF) read at frame S + step of a slot."""
    reads = [("F", step), ("B", -WORDS_PER_WINDOW * engines + 15 - step)]
    if step < 8:
        reads.append(("W", WORDS_PER_WINDOW * (engines - 1) + 8 + step))
    else:
        reads.append(("W", WORDS_PER_WINDOW + 15 - step))
    return reads


def read_cycle(schedule, stream, engine):
    if stream == "W":
        return WARMUP_CYCLE
    if stream == "B":
        return schedule.backward_cycles[engine]
    return schedule.forward_cycles[engine]


# ------------------------------------------------------------------------------
# Check by simulation
# ------------------------------------------------------------------------------

def simulate(schedule, slots=12):
    """Every read of `slots` slots per engine with a sustained input.

    Returns a list of faults and the least and most word age in frames. A word
    is written in cycle 3 of frame w div ENGINES, and its address is written
    again 64 frames later, so a read is good from the next frame up to 64
    frames after the write.
    """
    engines = schedule.engines
    faults, ages, requests = [], [], {}
    for slot in range(slots):
        for engine in range(engines):
            first = FRAMES_PER_SLOT * slot + schedule.offsets[engine] + schedule.latency
            window = engines * slot + engine
            for step in range(FRAMES_PER_SLOT):
                frame = first + step
                for stream, offset in slot_reads(engines, engine, step):
                    word = WORDS_PER_WINDOW * window + offset
                    if word < 0:
                        continue
                    bank, written = word % engines, word // engines
                    cycle = read_cycle(schedule, stream, engine)
                    key = (frame, cycle, bank)
                    if key in requests:
                        faults.append(f"bank {bank} asked twice in frame {frame} cycle {cycle}")
                    requests[key] = (engine, stream)
                    age = frame - written
                    ages.append(age)
                    if age < 1:
                        faults.append(f"word {word} read in frame {frame} before its write")
                    if age > DEPTH:
                        faults.append(f"word {word} read in frame {frame} after its address is rewritten")
    for frame, cycle, bank in requests:
        if cycle == WRITE_CYCLE:
            faults.append(f"read of bank {bank} in the write cycle of frame {frame}")
    for engine in range(engines):
        if schedule.backward_cycles[engine] <= WARMUP_CYCLE:
            faults.append(f"engine {engine} backward start metric arrives late")
    return faults, min(ages), max(ages)


# ------------------------------------------------------------------------------
# Exhaustive search
# ------------------------------------------------------------------------------

def banks_by_phase(engines, engine, stream, offset):
    """Bank read by a stream in each of the 16 frame phases, steady state."""
    banks = []
    for phase in range(FRAMES_PER_SLOT):
        step = (phase - offset) % FRAMES_PER_SLOT
        word = dict(slot_reads(engines, engine, step))[stream] + WORDS_PER_WINDOW * engine
        banks.append(word % engines)
    return tuple(banks)


def age_bounds(engines, offsets):
    """Least and most age over all reads with L = 0; independent of the slot."""
    ages = []
    for engine, offset in enumerate(offsets):
        for step in range(FRAMES_PER_SLOT):
            for _, word_offset in slot_reads(engines, engine, step):
                word = WORDS_PER_WINDOW * engine + word_offset
                ages.append(offset + step - word // engines)
    return min(ages), max(ages)


def clash(first, second):
    return any(a == b for a, b in zip(first, second))


def search(engines):
    """Every offset vector and read-cycle choice with no bank clash.

    The warm-up streams all read in cycle 0, so the offsets are first pruned
    on their warm-up banks alone, engine by engine. The B and F cycles are then
    chosen by backtracking with a clash test against the engines already
    placed. L is the least that puts every read after its write.
    """
    patterns = {}
    for engine in range(engines):
        for offset in range(FRAMES_PER_SLOT):
            for stream in "WBF":
                patterns[engine, stream, offset] = banks_by_phase(engines, engine, stream, offset)

    # Offsets whose warm-up reads never clash
    candidates = []

    def place_offsets(offsets):
        engine = len(offsets)
        if engine == engines:
            candidates.append(tuple(offsets))
            return
        for offset in range(FRAMES_PER_SLOT) if engine else (0,):
            mine = patterns[engine, "W", offset]
            if all(not clash(mine, patterns[other, "W", o]) for other, o in enumerate(offsets)):
                place_offsets(offsets + [offset])

    place_offsets([])

    # Read cycles and L for each
    results = []
    for offsets in candidates:
        low, high = age_bounds(engines, offsets)
        latency = 1 - low
        solutions = [Schedule(engines, latency, offsets, *cycles)
                     for cycles in assign_cycles(engines, offsets, patterns)]
        results.append((latency, latency + high, offsets, solutions))
    results.sort()
    return results


def assign_cycles(engines, offsets, patterns):
    """Every choice of B and F cycles in {1, 2} without a clash within a cycle."""
    choices = list(itertools.product(READ_CYCLES, repeat=2))

    def extend(chosen):
        engine = len(chosen)
        if engine == engines:
            yield tuple(c[0] for c in chosen), tuple(c[1] for c in chosen)
            return
        for backward, forward in choices:
            mine = [(backward, patterns[engine, "B", offsets[engine]]),
                    (forward, patterns[engine, "F", offsets[engine]])]
            if backward == forward and clash(mine[0][1], mine[1][1]):
                continue
            fits = True
            for other, (other_backward, other_forward) in enumerate(chosen):
                theirs = [(other_backward, patterns[other, "B", offsets[other]]),
                          (other_forward, patterns[other, "F", offsets[other]])]
                for cycle, banks in mine:
                    for other_cycle, other_banks in theirs:
                        if cycle == other_cycle and clash(banks, other_banks):
                            fits = False
            if fits:
                yield from extend(chosen + [(backward, forward)])

    yield from extend([])


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def describe(values):
    return ", ".join(str(v) for v in values)


def main():
    failed = False
    began = time.time()

    print("Schedule table")
    print(f"{'ENGINES':>8}{'L':>5}  {'offsets':<16}{'B cycles':<14}{'F cycles':<14}{'ages':>9}  result")
    for engines, schedule in TABLE.items():
        faults, low, high = simulate(schedule)
        good = not faults and (low, high) == TABLE_AGES[engines]
        failed |= not good
        print(f"{engines:>8}{schedule.latency:>5}  {describe(schedule.offsets):<16}"
              f"{describe(schedule.backward_cycles):<14}{describe(schedule.forward_cycles):<14}"
              f"{low:>4} to {high:<3} {'pass' if good else 'FAIL'}")
        for fault in faults[:5]:
            print(f"    {fault}")

    print()
    print("Exhaustive search (W in cycle 0, B and F in cycle 1 or 2, o_0 = 0)")
    print(f"{'ENGINES':>8}{'L':>5}  {'offsets':<16}{'ages':>9}{'cycle choices':>15}  note")
    for engines, schedule in TABLE.items():
        results = search(engines)
        least = results[0][0] if results else None
        listed = False
        for latency, oldest, offsets, solutions in results:
            if not solutions or oldest > DEPTH:
                continue
            faults, low, high = simulate(solutions[0])
            failed |= bool(faults)
            notes = []
            if latency == least:
                notes.append("least L")
            if schedule in solutions:
                notes.append("table")
                listed = True
            print(f"{engines:>8}{latency:>5}  {describe(offsets):<16}{low:>4} to {high:<3}"
                  f"{len(solutions):>12}     {', '.join(notes)}")
        if not listed:
            failed = True
            print(f"{engines:>8}  table entry not found by the search")
    print()
    print(f"{time.time() - began:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
