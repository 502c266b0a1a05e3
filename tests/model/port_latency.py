#!/usr/bin/env python3
# ==============================================================================
# port_latency.py  port latency from the bank schedule
# ==============================================================================

import sys

from schedule import FRAMES_PER_SLOT, TABLE

CYCLES_PER_FRAME = 4
POSITIONS_PER_BEAT = 8
POSITIONS_PER_WINDOW = 64
BEATS_PER_WINDOW = 8
BEATS_PER_WORD = 4

# Fixed latencies inside the pipeline, in active cycles
METRIC_STAGES = 3
READ_TO_POSITION = 2
BACKWARD_TO_LANE = 6
POSITION_TO_RESULT = 16


def ring_positions(engines):
    """Positions the input ring holds: two beats, three at five engines."""
    return POSITIONS_PER_BEAT * (3 if engines > 4 else 2)


# ------------------------------------------------------------------------------
# Sample side and frames
# ------------------------------------------------------------------------------

def input_timeline(engines, frames):
    """Cycles of the accepted beats and of the frame starts.

    The sample stream offers a beat in every cycle from cycle 0, the cycle of
    the first beat after a core reset. The input ring takes a beat whenever
    its room was known one cycle ahead, the metric pipeline takes ENGINES
    positions a tick through three stages, and a frame starts when its row is
    staged, back to back with the frame before once running.
    """
    ring = ring_positions(engines)
    count, ready = 0, True
    present = [False] * METRIC_STAGES
    group = [0] * METRIC_STAGES
    group_count = 0
    row_full = False
    run, phase = False, 0
    beats, starts = [], []
    cycle = 0
    while len(starts) < frames:
        row_next = present[-1] and group[-1] == 3
        row_taken = run and phase == 3
        slot_free = not row_full or row_taken
        advance = not row_next or slot_free
        row_load = row_next and slot_free
        tick = advance and count >= engines
        start = row_next if run else row_full

        accept = ready
        if accept:
            beats.append(cycle)
        after = count - (engines if tick else 0)
        ready = (after + (POSITIONS_PER_BEAT if accept else 0)) <= ring - POSITIONS_PER_BEAT
        count = after + (POSITIONS_PER_BEAT if accept else 0)

        if advance:
            present = [tick] + present[:-1]
            group = [group_count] + group[:-1]
            if tick:
                group_count = (group_count + 1) % 4
        if row_load:
            row_full = True
        elif row_taken:
            row_full = False

        running = (phase != 3 or start) if run else start
        if running and (not run or phase == 3):
            starts.append(cycle + 1)
        if run:
            phase = (phase + 1) % CYCLES_PER_FRAME
        run = running
        cycle += 1
    return beats, starts


# ------------------------------------------------------------------------------
# Engines, read-out and output unit
# ------------------------------------------------------------------------------

def busy_cycles(schedule, engine):
    """Cycles of a frame in which the engine's own recursions use its window store.

    The forward recursion writes a word when it takes position 2 of it, and
    the backward recursion reads one when it takes position 2, each counted
    from the frame of the stream's read.
    """
    forward = schedule.forward_cycles[engine]
    backward = schedule.backward_cycles[engine]
    return {(forward + READ_TO_POSITION + 2) % CYCLES_PER_FRAME,
            (backward + READ_TO_POSITION + 1) % CYCLES_PER_FRAME}


def port_latencies(engines, windows=None):
    """Port latency of a sector whose first window is stream window k.

    Returns, for every k, the cycles from the first sample beat of window k
    to its event word and from there to its first decision beat, in a stream
    that has run back to back since the core reset with dec_ready high.
    """
    schedule = TABLE[engines]
    windows = windows or 8 * engines
    slots = windows // engines + 5
    frames = FRAMES_PER_SLOT * slots + schedule.latency + max(schedule.offsets) + 2 * FRAMES_PER_SLOT
    beats, starts = input_timeline(engines, frames)

    def frame_cycle(frame, cycle):
        return starts[frame + cycle // CYCLES_PER_FRAME] + cycle % CYCLES_PER_FRAME

    # Window k leaves the backward recursion in slot k div ENGINES + 1. Its
    # lane words are asked for one cycle before positions 32 and 0 become
    # the newest lane entries, and its event word in the first free cycle
    # after the correlator's result.
    finish = []
    lane_writes = {engine: set() for engine in range(engines)}
    for k in range(windows + 2 * engines):
        engine, slot = k % engines, k // engines
        last_frame = FRAMES_PER_SLOT * (slot + 2) + schedule.offsets[engine] + schedule.latency - 1
        position_zero = frame_cycle(last_frame, schedule.backward_cycles[engine] + READ_TO_POSITION + 3)
        for position in (0, POSITIONS_PER_WINDOW // 2):
            lane_writes[engine].add(position_zero - position + BACKWARD_TO_LANE - 1)
        finish.append(position_zero + POSITION_TO_RESULT)

    def free(engine, cycle):
        phase = (cycle - starts[0]) % CYCLES_PER_FRAME
        return phase not in busy_cycles(schedule, engine) and cycle not in lane_writes[engine]

    def grant(engine, cycle):
        while not free(engine, cycle):
            cycle += 1
        return cycle

    # Each engine reads its event word and first lane word as soon as it can,
    # and offers beat 0. The output unit takes the engines in turn. The
    # second lane word is read once beat 3 leaves the hold register.
    parts = []
    turn_free = 0
    read_out_done = [0] * engines
    for k in range(windows):
        engine = k % engines
        written = grant(engine, finish[k] + 1)
        event_read = grant(engine, max(written + 1, read_out_done[engine]))
        first_read = grant(engine, event_read + 1)
        taken = max(first_read + 3, turn_free)
        second_read = grant(engine, taken + 2)
        beat_four = max(second_read + 3, taken + BEATS_PER_WORD)
        last_taken = beat_four + BEATS_PER_WORD - 1
        read_out_done[engine] = last_taken
        turn_free = last_taken + 1
        parts.append((written - beats[BEATS_PER_WINDOW * k], taken + 1 - written))
    return parts


def latency_table(engines):
    """Steady parts by engine of the first window, and the windows that differ.

    The steady values are those of the last slot simulated. A window whose
    latency differs from its engine's steady value is listed with its own.
    """
    parts = port_latencies(engines)
    steady = {k % engines: parts[k] for k in range(len(parts) - engines, len(parts))}
    table = [steady[e] for e in range(engines)]
    exceptions = {k: part for k, part in enumerate(parts) if sum(part) != sum(table[k % engines])}
    return table, exceptions


def main():
    print(f"{'ENGINES':>8}{'engine':>10}{'to event word':>15}{'to decision':>13}{'latency':>9}")
    for engines in sorted(TABLE):
        table, exceptions = latency_table(engines)
        for engine, (to_event, to_beat) in enumerate(table):
            print(f"{engines:>8}{engine:>10}{to_event:>15}{to_beat:>13}{to_event + to_beat:>9}")
        for window, (to_event, to_beat) in exceptions.items():
            print(f"{engines:>8}{'window ' + str(window):>10}{to_event:>15}{to_beat:>13}{to_event + to_beat:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
