"""Writes directed cases for the top-level testbench under tests/cases/review."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import generate_cases as gc
import impulse_model as im

CASES = os.path.dirname(os.path.abspath(__file__))
WINDOW = im.WINDOW_SAMPLES
BLOCK = im.BLOCK_SAMPLES


def block_errors(energies, rng):
    """Stored and replica samples of one window whose block b has energy
    energies[b]."""
    stored = []
    replica = []
    for energy in energies:
        for error in gc.level_errors(energy):
            clean = rng.randrange(-12000, 12000)
            stored.append(clean)
            replica.append(gc.clip16(clean - error))
    return stored, replica


def beats_from_tokens(tokens, samples, after_first=0):
    """Pairs a token order into beats; samples[line] holds (data, first,
    number). A token None leaves lane 1 of its beat idle."""
    position = {line: 0 for line in samples}
    beats = []
    for pair in range(0, len(tokens), 2):
        lanes = []
        for line in tokens[pair:pair + 2]:
            if line is None:
                continue
            data, first, number = samples[line][position[line]]
            position[line] += 1
            lanes.append((line, data & 0xFFFF, first, number))
        beats.append(im.Beat(after_first if not beats else 0, 0, lanes))
    for line, count in position.items():
        if count != len(samples[line]):
            raise ValueError(f"line {line}: {count} of {len(samples[line])} samples placed")
    return beats


def window_samples(values, number, first=True):
    return [(value, int(first and index == 0), number) for index, value in enumerate(values)]


# Misplaced first on every sample of lines 0 and 1, two closing messages a
# cycle, while lines 2 and 3 are compared and flag every block from 41 to
# 172, well past the storm, until their floors have followed the loud level.
def storm(folder, depth):
    rng = random.Random(6601)
    quiet, loud = 32, 1248
    energies = [quiet] * 41 + [loud] * (im.WINDOW_BLOCKS - 41)
    stored = {}
    replica = {}
    for line in (2, 3):
        stored[line], replica[line] = block_errors(energies, rng)

    tokens = [2, 3] * WINDOW
    beats_in = beats_from_tokens(tokens, {line: window_samples(stored[line], 0) for line in (2, 3)})
    beats_replica = beats_from_tokens(tokens, {line: window_samples(replica[line], 0) for line in (2, 3)},
                                      after_first=len(beats_in))

    # the storm starts once the replicas are at block 100
    storm_beats = 200
    storm_after = 16 * 100 + 1
    for index in range(storm_beats):
        lanes = [(line, rng.randrange(-2000, 2000) & 0xFFFF, 1, index % 4) for line in (0, 1)]
        beats_in.append(im.Beat(storm_after if index == 0 else 0, 0, lanes))

    writes = gc.class_table_writes(rng, range(4)) + gc.enables(range(4))
    return gc.write_case(folder, depth, beats_in, beats_replica, writes)


# Line 0 ends window 0 on lane 0 of a replica beat, with a lower factor for
# window 1. Line 3 closes a block two beats earlier and lines 1 and 2 one
# beat earlier, so that the grants of the job pipeline are contended. Window
# 1's first sample follows on lane 1 of the same beat, or spacing beats
# later, with pause idle cycles before its beat. Window 1 has a factor of
# 1.0, and its block 0 at twice the floor is flagged only with that factor.
# If block 511 is loud, it alone is flagged in window 0, with severity 2 for
# window 0's factor and 4 for window 1's. If it is quiet, its floor update
# with window 0's shift of 4 keeps block 0's threshold at 36, and a shift of
# 0 would raise it to 100.
SAME_BEAT_DETECT = 0x12404
LOWER_DETECT = {True: 0x12104, False: 0x12100}


def same_beat(folder, depth, spacing=0, pause=0, loud_end=True):
    rng = random.Random(6701)
    quiet = 32
    line0_energy = [quiet] * (im.WINDOW_BLOCKS - 1) + [640 if loud_end else 100]
    stored = {0: [], 1: [], 2: [], 3: []}
    replica = {0: [], 1: [], 2: [], 3: []}
    window1_energy = [2 * quiet] + [quiet] * (im.WINDOW_BLOCKS - 1)
    for energies in (line0_energy, window1_energy):
        values, errors = block_errors(energies, rng)
        stored[0].append(values)
        replica[0].append(errors)
    for line in (1, 2, 3):
        values, errors = block_errors([quiet] * im.WINDOW_BLOCKS, rng)
        stored[line].append(values)
        replica[line].append(errors)

    # input: window 0 of every line, then window 1 of line 0 on both lanes
    input_samples = {line: window_samples(stored[line][0], 0) for line in range(4)}
    input_samples[0] += window_samples(stored[0][1], 1)
    tokens_in = [0, 1, 2, 3] * WINDOW + [0] * WINDOW
    beats_in = beats_from_tokens(tokens_in, input_samples)
    window0_beats = 2 * WINDOW

    # replica: line 0 runs alone on both lanes, then beats (0, 3), (1, 2)
    # bring it to sample 8191 on lane 0 and lines 1 to 3 to their block ends
    span = 4000
    lead = WINDOW - 1 - span
    tokens = [0] * lead
    if len(tokens) % 2:
        tokens.append(None)
    for _ in range(span):
        tokens += [0, 3, 1, 2]
    tokens.append(0)
    fillers = [1, 2, 3] * spacing
    tokens += fillers[:2 * spacing - 1] if spacing else []
    first_beat = len(tokens) // 2
    tokens.append(0)
    used = {line: tokens.count(line) for line in range(4)}
    left = {line: (2 * WINDOW if line == 0 else WINDOW) - used[line] for line in range(4)}
    while any(left.values()):
        for line in range(4):
            if left[line]:
                tokens.append(line)
                left[line] -= 1
    if len(tokens) % 2:
        tokens.append(None)
    replica_samples = {line: window_samples(replica[line][0], 0) for line in range(4)}
    replica_samples[0] += window_samples(replica[0][1], 1)
    beats_replica = beats_from_tokens(tokens, replica_samples, after_first=window0_beats)
    beats_replica[first_beat].gap = pause

    writes = gc.class_table_writes(rng, range(4)) + gc.enables(range(4))
    writes += [(0, gc.DETECT + 0x40 * line, SAME_BEAT_DETECT) for line in range(4)]
    # lower factor for window 1 of line 0, written while window 1's input runs
    writes += [(window0_beats + 1000, gc.DETECT, LOWER_DETECT[loud_end])]
    return gc.write_case(folder, depth, beats_in, beats_replica, writes)


def later_beat(folder, depth):
    return same_beat(folder, depth, spacing=2)


def later_pause(folder, depth):
    return same_beat(folder, depth, spacing=1, pause=1000)


def same_beat_quiet(folder, depth):
    return same_beat(folder, depth, loud_end=False)


def later_beat_quiet(folder, depth):
    return same_beat(folder, depth, spacing=2, loud_end=False)


def later_pause_quiet(folder, depth):
    return same_beat(folder, depth, spacing=1, pause=1000, loud_end=False)


# Lines in step close blocks two at a time, (A, B) in one beat and (C, D) in
# the next, and D then runs alone on both lanes for its next block. With a
# shift of 0 the floor moves to each quiet block's energy, so D's second
# block is flagged only with the thresholds from before its first block.
def last_served(folder, depth):
    rng = random.Random(6801)
    level = 64
    prefix_blocks = 40
    rounds = 80
    roles = [(1, 2, 3, 0), (2, 3, 0, 1), (3, 0, 1, 2), (0, 1, 2, 3),
             (2, 0, 3, 1), (3, 1, 0, 2), (0, 2, 1, 3), (1, 3, 2, 0)]
    energies = {line: [] for line in range(4)}
    tokens = [0, 1, 2, 3] * (BLOCK * prefix_blocks)
    for line in range(4):
        energies[line] += [level] * prefix_blocks
    for round_index in range(rounds):
        a, b, c, d = roles[round_index % len(roles)]
        tokens += [a, b, c, d] * BLOCK + [d] * BLOCK
        for line in (a, b, c):
            energies[line].append(level)
        energies[d] += [4 * level, 5 * level]
    done = {line: len(energies[line]) for line in range(4)}
    for line in range(4):
        energies[line] += [level] * (im.WINDOW_BLOCKS - done[line])
    left = {line: BLOCK * (im.WINDOW_BLOCKS - done[line]) for line in range(4)}
    while any(left.values()):
        for line in range(4):
            if left[line]:
                tokens.append(line)
                left[line] -= 1

    stored = {}
    replica = {}
    for line in range(4):
        stored[line], replica[line] = block_errors(energies[line], rng)
    beats_in = beats_from_tokens([0, 1, 2, 3] * WINDOW,
                                 {line: window_samples(stored[line], 0) for line in range(4)})
    beats_replica = beats_from_tokens(tokens, {line: window_samples(replica[line], 0) for line in range(4)},
                                      after_first=len(beats_in))
    writes = gc.class_table_writes(rng, range(4)) + gc.enables(range(4))
    writes += [(0, gc.DETECT + 0x40 * line, 0x12400) for line in range(4)]
    return gc.write_case(folder, depth, beats_in, beats_replica, writes)


BUILDERS = {"storm": storm, "same_beat": same_beat, "later_beat": later_beat, "later_pause": later_pause,
            "same_beat_quiet": same_beat_quiet, "later_beat_quiet": later_beat_quiet,
            "later_pause_quiet": later_pause_quiet, "last_served": last_served}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    for name in arguments.names or list(BUILDERS):
        model = BUILDERS[name](os.path.join(CASES, name), im.HISTORY_DEPTH)
        erase = sum(len(messages) for messages in model.erase)
        tone = sum(len(messages) for messages in model.tone)
        print(f"{name}: {model.cycle} cycles, {erase} erase and {tone} tone messages, "
              f"counters {model.counter_words()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
