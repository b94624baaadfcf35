"""Writes the testbench's cases under tests/cases from the reference model."""

import argparse
import math
import os
import random
import shutil
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import impulse_model as im

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
WINDOW = im.WINDOW_SAMPLES
ENABLE = 0x0100
DETECT = 0x0104


def clip16(value):
    return max(-32768, min(32767, value))


# Line contents

class LinePlan:
    """Samples of one line on both streams, in stream order."""

    def __init__(self, line):
        self.line = line
        self.input = []
        self.replica = []
        self.windows = []

    def junk(self, count, rng):
        for _ in range(count):
            self.input.append((rng.randrange(-2000, 2000), 0, 0))

    def window(self, number, stored_values, first=True, stored=True):
        """Appends a window's samples; stored says whether the line's enable
        will be set at its start."""
        if self.windows:
            self.windows[-1]["length"] = len(self.input) - self.windows[-1]["start"]
        self.windows.append({"start": len(self.input), "number": number, "stored": stored,
                             "length": len(stored_values)})
        for index, value in enumerate(stored_values):
            self.input.append((value, int(first and index == 0), number))
        return len(self.windows) - 1

    def last_index(self, window):
        record = self.windows[window]
        return record["start"] + record["length"] - 1

    def reopen_index(self, window):
        """Input index of the sample that opens the window's first word again."""
        if not self.windows[window]["stored"] or self.windows[window]["length"] < WINDOW:
            return None
        words = 0
        starts = {}
        for index, record in enumerate(self.windows):
            if record["stored"]:
                starts[index] = words
                words += (record["length"] + 3) // 4
        target = starts[window] + im.RING_WORDS
        for index, record in enumerate(self.windows):
            if index <= window or not record["stored"]:
                continue
            offset = target - starts[index]
            if 0 <= offset < (record["length"] + 3) // 4:
                return record["start"] + 4 * offset
        return None

    def replica_window(self, window, values, lag=None, number=None, pin=None, count=None,
                       paced=True, skips=()):
        """Replica of a window lag samples after its last sample, or pinned
        to the sample that reopens its first word ("exact": same beat,
        "late": one beat later). A paced replica keeps its lag sample by
        sample; otherwise only its first sample waits. A negative lag starts
        the replica inside its window, before the skipped windows can turn
        late."""
        number = self.windows[window]["number"] if number is None else number
        values = values if count is None else values[:count]
        if pin is None:
            base = self.last_index(window) + lag
        else:
            base = self.reopen_index(window) - 32
        guards = (window,) + tuple(skips) if pin is None else ()
        for index, value in enumerate(values):
            required = base + index if paced or index == 0 else None
            mark = None
            if index == 0:
                mark = ("guard", guards) if pin is None else ("pin", pin)
                if pin is not None:
                    required = self.reopen_index(window)
            self.replica.append((value, int(index == 0), number, required, mark))

    def stray_replica(self, number, values, required):
        for index, value in enumerate(values):
            self.replica.append((value, int(index == 0), number, required, None))


def noise_window(rng, sigma=24, bursts=(), saturate=(), constant=None):
    """Stored and replica samples of one window with impulses on the stored
    side. A constant error makes every quiet block's energy the same."""
    stored = []
    replica = []
    for _ in range(WINDOW):
        clean = rng.randrange(-12000, 12000)
        stored.append(clean)
        error = constant if constant is not None else round(rng.gauss(0, sigma))
        replica.append(clip16(clean - error))
    for start, length, amplitude in bursts:
        for index in range(start, min(WINDOW, start + length)):
            stored[index] = clip16(stored[index] + rng.choice((-1, 1)) * rng.randrange(
                amplitude // 2, amplitude + 1))
    for index in saturate:
        stored[index], replica[index] = (32767, -32768) if index % 2 else (-32768, 32767)
    return stored, replica


def random_bursts(rng, strong, weak, first_block=0, last_block=511):
    bursts = []
    for _ in range(strong):
        block = rng.randrange(first_block, last_block + 1)
        bursts.append((16 * block + rng.randrange(16), rng.randrange(4, 90),
                       rng.choice((1500, 6000, 20000))))
    for _ in range(weak):
        block = rng.randrange(first_block, last_block + 1)
        bursts.append((16 * block + rng.randrange(16), rng.randrange(8, 40), rng.randrange(30, 70)))
    return bursts


# Stimuli of the derivative

def full_scale(stored, replica, first_block, blocks=16):
    """Saturates every error of the blocks at -32768, whose square is the
    largest, so that each block holds 2**27."""
    for index in range(im.BLOCK_SAMPLES * first_block, im.BLOCK_SAMPLES * (first_block + blocks)):
        stored[index], replica[index] = -32768, 32767


# Energies of blocks 0 to 15 of a window whose noise rises from the start.
# On a line trained at 32 a block with factor 2.0 and shift 4, only the
# 16-block sum goes over its threshold, at block 15. Its floor is the only
# one that no block of the window has updated by then, so it still holds
# the level of the previous window. The same rise in mid-window, or at a
# depth of 8 blocks, is flagged by no sum.
RISING_START = [48 + 3 * block for block in range(16)]


def square_error(square):
    """Smallest error whose square, shifted by 7, is square."""
    error = math.isqrt(128 * square)
    if error * error < 128 * square:
        error += 1
    if error * error >> 7 != square:
        raise ValueError(f"no error gives a square of {square}")
    return error


def level_errors(energy):
    """Errors of one block, of alternating sign and as even as they can be,
    whose squares add up to energy."""
    low, extra = divmod(energy, im.BLOCK_SAMPLES)
    squares = [low + 1] * extra + [low] * (im.BLOCK_SAMPLES - extra)
    return [square_error(square) * (-1) ** index for index, square in enumerate(squares)]


def rising_start(stored, replica):
    for block, energy in enumerate(RISING_START):
        for index, error in enumerate(level_errors(energy)):
            position = im.BLOCK_SAMPLES * block + index
            replica[position] = clip16(stored[position] - error)


# Warm-up over cut windows, on lines 2 and 3 of the derivative's settings
# case. Line 2 seeds its floors at 0 on 16 blocks without error, and the
# last block of its warm-up updates F16 = 0 with E16 = 2**31. Line 3 gives
# 15 blocks in each of two windows, so its warm-up ends before any 16-block
# sum exists. A cut replica is cut by the next window's replica first, which
# comes once 1,500 samples of that window are in. Any later, and the input
# would wait on the cut window's unread words until the stall timeout.
CUT_REPLICA = 1500 - WINDOW


def cut_warmup(rng):
    wide, early = LinePlan(2), LinePlan(3)

    stored, replica = noise_window(rng, constant=0)
    wide.window(0, stored)
    wide.replica_window(0, replica, 100, count=16 * im.BLOCK_SAMPLES)
    stored, replica = noise_window(rng, constant=0)
    full_scale(stored, replica, 0)
    wide.window(1, stored)
    wide.replica_window(1, replica, CUT_REPLICA)

    for number, count in ((0, 15 * im.BLOCK_SAMPLES), (1, 15 * im.BLOCK_SAMPLES), (2, None)):
        stored, replica = noise_window(rng, constant=-16)
        early.window(number, stored)
        early.replica_window(number, replica, 100 if number == 0 else CUT_REPLICA, count=count)
    return [wide, early]


# Streams

def line_tokens(rng, counts, both_lanes=0.0):
    """Order in which the lines' samples appear on a stream."""
    left = dict(counts)
    order = []
    while any(left.values()):
        active = [line for line in sorted(left) if left[line]]
        rng.shuffle(active)
        for line in active:
            take = 2 if left[line] >= 2 and rng.random() < both_lanes else 1
            order.extend([line] * take)
            left[line] -= take
    return order


def build_beats(order, samples, gaps):
    """Pairs the token order into two-lane beats; gaps(beat) gives the idle
    cycles before it."""
    position = {line: 0 for line in samples}
    beats = []
    where = {}
    for pair in range(0, len(order), 2):
        lanes = []
        for line in order[pair:pair + 2]:
            index = position[line]
            position[line] += 1
            entry = samples[line][index]
            lanes.append((line, entry[0] & 0xFFFF, entry[1], entry[2]))
            where[(line, index)] = len(beats)
        beats.append(im.Beat(0, gaps(len(beats)), lanes))
    return beats, where


def assemble(plans, order_in, input_gap, order_replica, replica_gap):
    """Builds both streams and ties them together with 'after'."""
    plans = {plan.line: plan for plan in plans}
    beats_in, where_in = build_beats(order_in, {line: plan.input for line, plan in plans.items()},
                                     input_gap)
    if order_replica is None:
        order_replica = replica_order(plans.values(), where_in)
    beats_replica, where_replica = build_beats(
        order_replica, {line: plan.replica for line, plan in plans.items()}, replica_gap)
    for line, plan in plans.items():
        last = len(plan.input) - 1
        for index, (_, first, _, required, mark) in enumerate(plan.replica):
            beat = beats_replica[where_replica[(line, index)]]
            if mark is not None and mark[0] == "pin":
                # exact: offered with the reopening beat; late: with the beat after it
                extra = 1 if mark[1] == "exact" else 2
                beat.after = max(beat.after, where_in[(line, required)] + extra)
                continue
            if required is None:
                continue
            beat.after = max(beat.after, where_in[(line, min(required, last))] + 1)
            for window in mark[1] if mark is not None else ():
                reopen = plan.reopen_index(window)
                if reopen is None or reopen > last:
                    continue
                held = reopen - min(64, (reopen - required) // 2)
                held_beat = beats_in[where_in[(line, held)]]
                held_beat.after = max(held_beat.after, where_replica[(line, index)] + 1)
    return beats_in, beats_replica, where_in, where_replica


def check_dependencies(beats_in, beats_replica):
    """Refuses cross-stream waits that could lock the two streams together."""
    for waiting, other in ((beats_in, beats_replica), (beats_replica, beats_in)):
        highest = []
        top = -1
        for beat in other:
            top = max(top, beat.after - 1)
            highest.append(top)
        for index, beat in enumerate(waiting):
            if beat.after and highest[beat.after - 1] >= index:
                raise ValueError(f"beat {index} waits on a beat that waits on it")


def rate_gaps(sustained_until=None, every=4, gap=1):
    """1.6 samples a cycle: four beats of two, then one idle cycle."""
    def gaps(beat):
        if sustained_until is not None and beat >= sustained_until:
            return 0
        return gap if beat and beat % every == 0 else 0
    return gaps


# Registers

def class_table_writes(rng, lines, pattern=None):
    writes = []
    for line in lines:
        for group in range(256):
            row = 256 * line + group
            word = 0
            for tone in range(16):
                value = rng.randrange(16) if pattern is None else pattern(line, 16 * group + tone)
                word |= value << (4 * tone)
            writes.append((0, 0x2000 + 8 * row, word & 0xFFFFFFFF))
            writes.append((0, 0x2004 + 8 * row, word >> 32))
    return writes


def enables(lines, after=0, value=1):
    return [(after, ENABLE + 0x40 * line, value) for line in lines]


# Files

def window_lists(messages):
    """A line's erasure messages, split into its windows."""
    windows = [[]]
    for message in messages:
        windows[-1].append(message)
        if message[2]:
            windows.append([])
    return windows[:-1]


def hex_lines(words, digits):
    return [f"{word:0{digits}x}" for word in words] or ["0"]


def write_case(folder, depth, beats_in, beats_replica, writes, phases=None, pause_every=0):
    check_dependencies(beats_in, beats_replica)
    model = im.run_case(beats_in, beats_replica, writes, depth, pause_every=pause_every)
    im.check_write_timing(beats_in, beats_replica, writes, model, depth)
    files = {
        "input.hex": hex_lines([beat.word() for beat in beats_in], 24),
        "replica.hex": hex_lines([beat.word() for beat in beats_replica], 24),
        "regs.hex": hex_lines([after << 48 | address << 32 | data
                               for after, address, data in writes], 18),
    }
    files.update(im.expected_files(model))
    if phases is None:
        phases = [0, len(beats_in) - 1, len(beats_in), len(beats_in)]
    files["phases.hex"] = hex_lines(phases, 8)
    if pause_every:
        files["pause.hex"] = hex_lines([pause_every], 8)
    os.makedirs(folder, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return model


# Cases

# Line 3 of the derivative's workload saturates blocks 0 to 15 of window 0,
# inside the warm-up, so that the floors are seeded at 2**27, 2**29 and
# 2**31 with the factor at 15.9375. Block 40 of that window, saturated
# again, must stay under thresholds of more than 32 bits. Blocks 200 to 215
# of window 2 are saturated on the trained line.
FULL_SCALE = {0: ((0, 16), (40, 1)), 2: ((200, 16),)}
WIDE_DETECT = im.DETECT_RESET & ~0xFF0 | 0xFF << 4


def workload(folder, depth):
    rng = random.Random(1601)
    lags = (1000, 940, 1060, 1000)
    plans = [LinePlan(line) for line in range(4)]
    replicas = []
    for plan in plans:
        plan.junk(37 * plan.line, rng)
        for number in range(3):
            if number == 0:
                bursts = random_bursts(rng, 2, 2, first_block=80)
            else:
                bursts = random_bursts(rng, 3, 4)
            saturate = [16 * 300 + index for index in range(3)] if number == 2 else []
            stored, replica = noise_window(rng, bursts=bursts, saturate=saturate)
            if depth == im.DERIVATIVE_DEPTH and plan.line == 3:
                for first_block, blocks in FULL_SCALE.get(number, ()):
                    full_scale(stored, replica, first_block, blocks)
            plan.window(number, stored)
            replicas.append((plan, number, replica))
    for plan, number, replica in replicas:
        plan.replica_window(number, replica, lags[plan.line])

    sustained_beats = (sum(plan.windows[2]["start"] for plan in plans) + 1) // 2
    order_in = line_tokens(rng, {plan.line: len(plan.input) for plan in plans}, 0.2)
    order_replica = line_tokens(rng, {plan.line: len(plan.replica) for plan in plans}, 0.2)
    beats_in, beats_replica, where_in, _ = assemble(
        plans, order_in, rate_gaps(sustained_beats), order_replica, lambda beat: 0)

    writes = class_table_writes(rng, range(4)) + enables(range(4))
    if depth == im.DERIVATIVE_DEPTH:
        # the largest factor for window 0 of line 3 only
        restore = where_in[(3, plans[3].windows[1]["start"] + 4000)] + 1
        writes += [(0, DETECT + 0xC0, WIDE_DETECT), (restore, DETECT + 0xC0, im.DETECT_RESET)]
    steady_start = max(where_in[(plan.line, plan.windows[1]["start"] + 1200)] for plan in plans)
    phases = [steady_start, sustained_beats - 1, sustained_beats, len(beats_in)]
    return write_case(folder, depth, beats_in, beats_replica, writes, phases)


def one_line(folder, depth):
    # line 0 at its own rate of 0.4 samples a cycle, two a beat
    rng = random.Random(1602)
    plan = LinePlan(0)
    for number in range(2):
        bursts = random_bursts(rng, 2, 2, first_block=80) if number == 0 else random_bursts(rng, 3, 4)
        stored, replica = noise_window(rng, bursts=bursts)
        plan.window(number, stored)
        plan.replica_window(number, replica, 1000)
    order_in = [0] * len(plan.input)
    order_replica = [0] * len(plan.replica)
    beats_in, beats_replica, where_in, _ = assemble(
        [plan], order_in, rate_gaps(every=1, gap=4), order_replica, rate_gaps(every=1, gap=4))
    writes = class_table_writes(rng, [0]) + enables(range(4))
    phases = [where_in[(0, WINDOW + 1200)], len(beats_in) - 1, len(beats_in), len(beats_in)]
    return write_case(folder, depth, beats_in, beats_replica, writes, phases)


def idle(folder, depth):
    # one quiet window a line trains the floors, then 20,000 idle cycles
    rng = random.Random(1603)
    plans = [LinePlan(line) for line in range(4)]
    for plan in plans:
        stored, replica = noise_window(rng)
        plan.window(0, stored)
        plan.replica_window(0, replica, 100)
    order = [line for _ in range(WINDOW) for line in range(4)]
    beats_in, beats_replica, _, _ = assemble(plans, order, lambda beat: 0, order, lambda beat: 0)
    beats_in.append(im.Beat(len(beats_replica), 20000, []))
    phases = [len(beats_in) - 2, len(beats_in) - 1, len(beats_in), len(beats_in)]
    return write_case(folder, depth, beats_in, beats_replica, enables(range(4)), phases)


def settings(folder, depth):
    # Line 0 is disabled inside window 1 and enabled again inside window 2,
    # so window 1 is still compared and window 2 is not stored. The write
    # that enables line 0 again also sets tones_off (ENABLE bit 1), so
    # window 1, which has bursts and closes inside window 3, sends no tone
    # stream. A write of bit 1 alone clears it inside window 3, before
    # window 3 closes, and window 3 sends its stream. Line 1 gets a
    # lower factor inside window 0; window 0 keeps the old one and block 0 of
    # window 1, at 3 times the floor, is flagged only with the new one. For
    # the derivative, the noise of line 1 rises over blocks 0 to 15 of window
    # 2, which only the 16-block sum flags, and lines 2 and 3 follow at two
    # samples a cycle with their warm-up over cut windows.
    rng = random.Random(1604)
    lag = 1024
    plans = [LinePlan(0), LinePlan(1)]
    line0, line1 = plans
    for number, bursts in enumerate(([], [(16 * 100, 16, 3000), (16 * 400, 16, 3000)], [],
                                     [(16 * 50, 16, 3000)])):
        stored, replica = noise_window(rng, bursts=bursts, constant=-16)
        line0.window(number, stored, stored=number != 2)
        line0.replica_window(number, replica, lag)
    for number in range(3):
        stored, replica = noise_window(rng, constant=-16)
        if number == 0:
            # e = 92 in one sample gives 30 + 66 = 96, with the floor at 32
            for block in (500, 505):
                replica[16 * block] = clip16(stored[16 * block] - 92)
        if number == 1:
            replica[0] = clip16(stored[0] - 92)
        if number == 2 and depth == im.DERIVATIVE_DEPTH:
            rising_start(stored, replica)
        line1.window(number, stored)
        line1.replica_window(number, replica, lag)

    order_in = line_tokens(rng, {plan.line: len(plan.input) for plan in plans}, 0.2)
    order_replica = line_tokens(rng, {plan.line: len(plan.replica) for plan in plans}, 0.2)
    input_gaps = rate_gaps()
    cut_lines = []
    if depth == im.DERIVATIVE_DEPTH:
        # lines 2 and 3 after the others, at two samples a cycle
        rng_cut = random.Random(1611)
        cut_lines = cut_warmup(rng_cut)
        wide, early = cut_lines
        input_gaps = rate_gaps(len(order_in) // 2)
        order_in += [2, 3] * len(wide.input) + [3] * (len(early.input) - len(wide.input))
        order_replica += replica_order(cut_lines, token_beats(order_in))
        plans += cut_lines
    beats_in, beats_replica, where_in, _ = assemble(
        plans, order_in, input_gaps, order_replica, lambda beat: 0)

    def at(plan, window, sample):
        return where_in[(plan.line, plan.windows[window]["start"] + sample)] + 1

    writes = class_table_writes(rng, [0, 1]) + enables([0, 1])
    if cut_lines:
        writes += class_table_writes(rng_cut, [2, 3]) + enables([2, 3])
    writes += [
        (at(line0, 1, 4000), ENABLE, 0),
        (at(line0, 2, 4000), ENABLE, 3),
        (at(line0, 3, 4000), ENABLE, 1),
        (at(line1, 1, 3000), DETECT + 0x40, 0x12204),
    ]
    writes.sort(key=lambda write: write[0])
    model = write_case(folder, depth, beats_in, beats_replica, writes)

    if depth == im.DERIVATIVE_DEPTH:
        # the rise must open a burst at block 15, and none at a depth of 8
        shallow = im.run_case(beats_in, beats_replica, writes)
        onset = window_lists(model.erase[1])[2][0]
        if onset[:2] != (16 * 14, 32) or window_lists(shallow.erase[1])[2] != [(0, 0, 1, 1)]:
            raise ValueError("line 1: the rise of window 2 is not flagged by the 16-block sum alone")

        # the floor updated from 0 towards 2**31 must flag block 16, and the
        # first 16-block sum after the warm-up must be the only hit of line 3
        wide, early = window_lists(model.erase[2]), window_lists(model.erase[3])
        if ([len(window) for window in wide[:1] + early[:2]] != [1, 1, 1]
                or wide[1][0][:2] != (16 * 15, 32) or model.lines[2].entries[1].severity != 1):
            raise ValueError("line 2: window 1 is not flagged from block 16 at severity 1")
        if (early[2][0][:2] != (16 * 14, 32) or model.lines[3].counters["FLAGGED"] != 1
                or model.lines[3].entries[2].severity != 15):
            raise ValueError("line 3: the first 16-block sum of window 2 is not the only hit")
    return model


def lag_limit(folder, depth):
    # Line 0 on both lanes at two a cycle. The replica of window 0 starts at
    # the very beat that reopens its first word and comes in bursts of 32
    # samples, so the input waits on it. Window 1's replica starts one beat
    # after its limit and is late. Window 2 follows at a lag of 500.
    #
    # Then line 2 on both lanes, one sample behind, so that lane 1 opens each
    # of its words. Window 2 gets no replica and turns late at sample 2,048
    # of window 3, which ends the case still open. Nothing else may retire
    # window 2, or a missed late retirement would close it all the same.
    rng = random.Random(1605)
    plan = LinePlan(0)
    contents = []
    for number, bursts in enumerate(([(16 * 300, 20, 4000)], [], [(16 * 60, 40, 2000)])):
        stored, replica = noise_window(rng, bursts=bursts, constant=-16)
        plan.window(number, stored)
        contents.append(replica)
    plan.replica_window(0, contents[0], pin="exact")
    plan.replica_window(1, contents[1], pin="late", count=64)
    plan.replica_window(2, contents[2], 500)

    rng_late = random.Random(1610)
    plan_late = LinePlan(2)
    plan_late.junk(1, rng_late)
    plan_late.window(2, noise_window(rng_late)[0])
    plan_late.window(3, noise_window(rng_late)[0][:WINDOW // 4 + 64], first=False)

    order_in = [0] * len(plan.input) + [2] * len(plan_late.input)
    order_replica = [0] * len(plan.replica)
    window0 = WINDOW // 2

    def replica_gap(beat):
        return 48 if beat < window0 and beat % 16 == 0 and beat else 0

    beats_in, beats_replica, where_in, _ = assemble(
        [plan, plan_late], order_in, lambda beat: 0, order_replica, replica_gap)
    reopen = plan_late.reopen_index(0)
    if where_in[(2, reopen - 1)] != where_in[(2, reopen)]:
        raise ValueError("line 2 reopens window 2 on lane 0")
    writes = class_table_writes(rng, [0]) + enables([0, 2])
    return write_case(folder, depth, beats_in, beats_replica, writes)


def prefetch(folder, depth):
    # Line 0 takes both replica lanes for a whole window while line 1's window
    # ends and becomes due, with the input at two a cycle on lanes 0 and 1.
    #
    # Then lines 2 and 3 in turn, each alone on both lanes of both streams,
    # with five windows at a lag of 200. Each replica but the last stops four
    # samples short and is cut by the next one's first, while the buffer holds
    # the window's last word and the next window's first words. Four cuts in
    # a row leave that last word in each of the four buffer slots. The first
    # window of line 2 has an odd number, and window 0 follows the third cut.
    # Only the last windows are compared in full, and they have no burst, so
    # the class table rows of lines 2 and 3 are not needed.
    rng = random.Random(1606)
    plan_a, plan_b = LinePlan(0), LinePlan(1)
    offset = 2808
    plan_b.junk(offset, rng)
    for plan in (plan_a, plan_b):
        for number in range(2):
            bursts = random_bursts(rng, 2, 2, first_block=40)
            stored, replica = noise_window(rng, bursts=bursts)
            plan.window(number, stored)
            if number == 0:
                plan.replica_window(number, replica, 200 if plan is plan_a else 1400, paced=False)
    total = 14000
    for plan in (plan_a, plan_b):
        del plan.input[total:]
        plan.windows[-1]["length"] = total - plan.windows[-1]["start"]
    order_in = [line for _ in range(total) for line in (0, 1)]
    order_replica = [0] * WINDOW + [1] * WINDOW

    plans_cut = [LinePlan(2), LinePlan(3)]
    for plan, numbers in zip(plans_cut, ((1, 2, 3, 0, 1), (3, 1, 2, 0, 1))):
        for index, number in enumerate(numbers):
            final = index == len(numbers) - 1
            bursts = [] if final else random_bursts(rng, 2, 2, first_block=40)
            stored, replica = noise_window(rng, bursts=bursts)
            plan.window(number, stored)
            count = None if final else WINDOW - 4
            plan.replica_window(index, replica, 200, count=count, paced=False)
        order_in += [plan.line] * len(plan.input)
        order_replica += [plan.line] * len(plan.replica)

    beats_in, beats_replica, _, where_replica = assemble(
        [plan_a, plan_b] + plans_cut, order_in, lambda beat: 0, order_replica, lambda beat: 0)

    # Each of these replicas starts on a window stored in full whose first
    # words were fetched ahead, and runs with no other replica, so none of
    # its beats may wait for the ready. The input pauses around the first,
    # because a replica first also waits a cycle in which its line's input
    # opens a word. A replica that follows a cut is left out, since its
    # first words are read again.
    phases = [0, len(beats_in) - 1, len(beats_in), len(beats_in)]
    for line, count in ((0, WINDOW), (1, WINDOW), (2, WINDOW - 4), (3, WINDOW - 4)):
        beat = where_replica[(line, 0)]
        beats_replica[beat].gap = 4
        held = beats_in[beats_replica[beat].after]
        held.after = max(held.after, beat + 2)
        held.gap = 4
        phases += [beat, where_replica[(line, count - 1)] + 1]

    writes = class_table_writes(rng, [0, 1]) + enables(range(4))
    return write_case(folder, depth, beats_in, beats_replica, writes, phases)


def misplaced(folder, depth):
    # Window 1 of line 0 is cut by a misplaced first at sample 1,001, off a
    # word boundary, while window 0's replica is due at a lag of 2,000. The
    # windows after it keep their numbers and their pairing.
    #
    # Then every line skips a window: window Y's replica starts once 1,500 of
    # its samples are in, while the older window X is the one prefetched. Y
    # has an even number. After that come four groups of a full window A and
    # a window B cut after 400 samples, with A's replica at a lag of 600, so
    # that B is retired while A still waits and closes behind A's last
    # message. The numbers of A and B pair off within two halves of the four
    # numbers, a different split on each line, and each line gives the pair
    # 3 after 1. The last group has a second cut window C and A's replica
    # at a lag of 900, so both retirements land while A is compared. A few
    # samples of a window D end the line. Windows without first take the
    # previous number plus one.
    rng = random.Random(1607)
    plans = [LinePlan(line) for line in range(4)]
    plan = plans[0]
    contents = []
    for number, length, bursts in ((0, WINDOW, []), (1, 1001, []), (2, WINDOW, []),
                                   (3, WINDOW, [(16 * 200, 30, 3000)])):
        stored, replica = noise_window(rng, bursts=bursts, constant=-16)
        plan.window(number, stored[:length])
        contents.append(replica)
    plan.replica_window(0, contents[0], 2000)
    plan.replica_window(1, contents[1], 100, count=200)
    plan.replica_window(2, contents[2], 600)
    plan.replica_window(3, contents[3], 600)
    prefix = len(plan.input)

    # X, Y, then the A, B pairs and the final C and D
    sequences = {
        0: ((1, 2), ((0, 1), (3, 2), (1, 0), (2, 3)), 0, 1),
        1: ((3, 0), ((1, 3), (0, 2), (3, 1), (2, 0)), 3, 1),
        2: ((1, 2), ((3, 1), (2, 0), (1, 3), (0, 2)), 1, 3),
        3: ((3, 0), ((1, 2), (3, 0), (2, 1), (0, 3)), 1, 2),
    }
    cut = 400
    for plan in plans:
        (skipped, started), groups, third, last = sequences[plan.line]

        def add(number, length, lag=None, skips=()):
            previous = plan.windows[-1] if plan.windows else {"length": 0, "number": None}
            first = previous["length"] < WINDOW or number != (previous["number"] + 1) % 4
            stored, replica = noise_window(rng, constant=-16)
            index = plan.window(number, stored[:length], first=first)
            if lag is not None:
                plan.replica_window(index, replica, lag, skips=skips)
            return index

        add(skipped, WINDOW)
        add(started, WINDOW, 1500 - WINDOW, skips=(len(plan.windows) - 1,))
        for position, (waiting, shortened) in enumerate(groups):
            final = position == len(groups) - 1
            add(waiting, WINDOW, 2 * cut + 100 if final else cut + 200)
            add(shortened, cut)
        add(third, cut)
        add(last, 16)

    # line 0 alone up to its window 3, then the four lines together
    order_in = [0] * prefix + line_tokens(
        rng, {plan.line: len(plan.input) - (prefix if plan.line == 0 else 0) for plan in plans}, 0.2)
    beats_in, beats_replica, _, _ = assemble(
        plans, order_in, rate_gaps(), None, lambda beat: 0)
    writes = class_table_writes(rng, [0]) + enables(range(4))
    return write_case(folder, depth, beats_in, beats_replica, writes)


def set_block_energy(stored, replica, block, energy, constant):
    """Gives one block the energy E1 by adding large errors to a few of its
    samples on top of the constant error of the others. The stored sample is
    half the error, so neither side clips."""
    quiet = (constant * constant) >> 7
    extra = energy - im.BLOCK_SAMPLES * quiet
    count = 1
    while extra > count * ((32000 * 32000) >> 7):
        count += 1
    for slot in range(count):
        error = math.isqrt((extra // count + quiet) * 128)
        index = 16 * block + slot
        stored[index] = error // 2
        replica[index] = error // 2 - error
    total = sum(im.error_square(stored[16 * block + index], replica[16 * block + index])
                for index in range(16))
    return total


def classtable(folder, depth):
    # All four lines in step at two a cycle, so their blocks close together.
    # Every line has bursts in the same blocks of window 1, one in block 0
    # with a guard of 4, at strengths that give different severities. The
    # windows after it start without first (numbers 2, 3, 0 and 1), and each
    # has its strongest block at block 0 and a weaker one at block 200, so
    # that the window severity must come from block 0. Over the lines these
    # windows reach every severity from 0 to 15, and every line starts one of
    # them on each lane. Line 3 has a floor of 512 and a factor of 1.9375, so
    # its block 0 of severity 14 has E1 just over 2**24 with a threshold whose
    # leading one is bit 9.
    rng = random.Random(1608)
    plans = [LinePlan(line) for line in range(4)]
    amplitudes = (60, 400, 3000, 30000)
    constants = (-16, -16, -16, -64)
    thresholds = (128, 128, 128, 992)
    severities = ((15, 3, 7, 11), (0, 4, 8, 12), (1, 5, 9, 13), (14, 2, 6, 10))
    numbers = (0, 1, 2, 3, 0, 1)
    for plan in plans:
        constant = constants[plan.line]
        for window, number in enumerate(numbers):
            bursts = []
            if window == 1:
                amplitude = amplitudes[plan.line]
                bursts = [(0, 16, amplitude), (16 * 100, 16, amplitude), (16 * 300, 48, amplitude)]
            stored, replica = noise_window(rng, bursts=bursts, constant=constant)
            if window >= 2:
                level = severities[plan.line][window - 2]
                threshold = thresholds[plan.line]
                for block, target in ((0, level), (200, max(level - 3, 0))):
                    energy = set_block_energy(stored, replica, block, threshold * 3 << target >> 1, constant)
                    if not threshold << target < energy <= threshold << (target + 1) and target < 15:
                        raise ValueError(f"line {plan.line}: block {block} energy {energy} misses severity {target}")
            plan.window(number, stored, first=window < 2)
            plan.replica_window(window, replica, 64)
    # lines 1 and 3 take lane 0 in windows 2 and 5, so every line starts
    # a window without first on both lanes
    order = []
    for window in range(len(numbers)):
        lanes = (1, 0, 3, 2) if window in (2, 5) else (0, 1, 2, 3)
        order += [line for _ in range(WINDOW) for line in lanes]
    beats_in, beats_replica, _, _ = assemble(
        plans, order, lambda beat: 0, order, lambda beat: 0)

    def pattern(line, tone):
        return (tone + 5 * line) % 16 if tone % 3 else (15 - tone % 16)

    writes = class_table_writes(rng, range(4), pattern) + enables(range(4))
    writes += [(0, DETECT + 0x40 * line, 0x42404) for line in range(3)]
    writes += [(0, DETECT + 0xC0, 0x421F4)]
    return write_case(folder, depth, beats_in, beats_replica, writes)


def stall_order(folder, depth):
    # Line 0: the replica of window 0 stops at sample 3,000 and the input runs
    # into its unread words until the replica times out. Line 1: window 0's
    # replica starts at its limit and window 1 gets none, so window 1 turns
    # late as window 0 ends and must close behind it. Line 2: a replica first
    # for window number 3, which was never stored, between two replicas, and
    # window 1 skipped by window 2's replica, which starts once 1,500 samples
    # of its window are in, before window 1 can turn late. Line 3 repeats
    # line 0's stall 4,000 samples later, and its window 2 is left open at
    # the end, so that it ends with the other lines.
    rng = random.Random(1609)
    offset = 4000
    plans = [LinePlan(line) for line in range(4)]
    plans[3].junk(offset, rng)
    contents = {}
    for plan in plans:
        for number in range(3):
            bursts = [] if (plan.line, number) in ((0, 0), (1, 1), (3, 0)) else random_bursts(rng, 2, 2, 40)
            stored, replica = noise_window(rng, bursts=bursts, constant=-16)
            if (plan.line, number) == (3, 2):
                stored = stored[:WINDOW - offset]
            plan.window(number, stored)
            contents[(plan.line, number)] = replica
    line0, line1, line2, line3 = plans
    for plan in (line0, line3):
        plan.replica_window(0, contents[(plan.line, 0)], 1000, count=3000)
        plan.replica_window(1, contents[(plan.line, 1)], 1000)
    line0.replica_window(2, contents[(0, 2)], 1000)
    line1.replica_window(0, contents[(1, 0)], pin="exact")
    line1.replica_window(2, contents[(1, 2)], 1000)
    line2.replica_window(0, contents[(2, 0)], 1000)
    line2.stray_replica(3, contents[(2, 1)][:100], line2.last_index(1) + 1000)
    line2.replica_window(2, contents[(2, 2)], 1500 - WINDOW, skips=(1,))

    order_in = line_tokens(rng, {plan.line: len(plan.input) for plan in plans}, 0.2)
    order_replica = None
    beats_in, beats_replica, _, _ = assemble(
        plans, order_in, rate_gaps(), order_replica, lambda beat: 0)
    writes = class_table_writes(rng, range(4)) + enables(range(4))
    return write_case(folder, depth, beats_in, beats_replica, writes)


# Line 0 is trained on an error of 100 (blocks of 1,248) and carries a burst
# at an error of 1,000 (blocks of 124,992) over blocks 100 to 209 of window
# 0, a run of 119 flagged and hangover blocks at 8 blocks and 127 at 16, so
# the block at five times the floor that follows is flagged. From window 1
# on its error stays at 1,000. Line 1 has no error in window 0, so its
# floors are seeded at 0, and an error of 100 from window 1 on.
STEP_ERRORS = {0: (100, 1000, 1000), 1: (0, 100, 100)}
STEP_BURST = range(100, 210)
STEP_PROBE = 300


def floor_step(folder, depth):
    rng = random.Random(1612)
    plans = [LinePlan(0), LinePlan(1)]
    for plan in plans:
        for number, error in enumerate(STEP_ERRORS[plan.line]):
            stored, replica = noise_window(rng, constant=error)
            if plan.line == 0 and number == 0:
                for index in range(16 * STEP_BURST.start, 16 * STEP_BURST.stop):
                    replica[index] = clip16(stored[index] - STEP_ERRORS[0][1])
                quiet = im.BLOCK_SAMPLES * ((error * error) >> 7)
                set_block_energy(stored, replica, STEP_PROBE, 5 * quiet, error)
            plan.window(number, stored)
            plan.replica_window(number, replica, 100)
    order = [0, 1] * (len(STEP_ERRORS[0]) * WINDOW)
    beats_in, beats_replica, _, _ = assemble(plans, order, lambda beat: 0, order, lambda beat: 0)
    writes = class_table_writes(rng, [0, 1]) + enables([0, 1])
    model = write_case(folder, depth, beats_in, beats_replica, writes)

    # the floors must catch up within window 1 and stay put for the burst
    for line in (0, 1):
        windows = window_lists(model.erase[line])
        if windows[2] != [(0, 0, 1, 1)] or windows[1][-2][0] > 16 * (im.FLOOR_RUN + 16):
            raise ValueError(f"line {line}: the floors do not follow the new level in window 1")
    if (16 * (STEP_PROBE - 1), 32, 0, 1) not in window_lists(model.erase[0])[0]:
        raise ValueError("line 0: the burst of window 0 moved the floors")
    return model


# Line 0 alone with hangover 15 and an error of 100 (blocks of 1,248). One
# loud block at block 64 is flagged for as long as the longest sum holds it,
# and every block from 65 up to the probe holds 15/4 of the quiet level, so
# the 15 blocks after the flagged ones are hangover blocks that no sum flags.
# The probe lies above the trained threshold and below the one that a floor
# updated on those hangover blocks would give.
HANGOVER_DETECT = im.DETECT_RESET | 0xF << 12
HANGOVER_ERROR = 100
HANGOVER_BURST = 64


def window_sums(energies, block, lengths):
    return {length: sum(energies[block - length + 1:block + 1])
            for length in lengths if block >= length - 1}


def floor_hangover(folder, depth):
    rng = random.Random(1613)
    shift = HANGOVER_DETECT & 0xF
    factor = HANGOVER_DETECT >> 4 & 0xFF
    hangover = HANGOVER_DETECT >> 12 & 0xF
    lengths = (1, 4, depth)
    first_hangover = HANGOVER_BURST + depth
    probe = first_hangover + hangover
    stored, replica = noise_window(rng, constant=HANGOVER_ERROR)
    quiet = im.BLOCK_SAMPLES * ((HANGOVER_ERROR * HANGOVER_ERROR) >> 7)
    energies = [quiet] * im.WINDOW_BLOCKS
    energies[HANGOVER_BURST] = set_block_energy(stored, replica, HANGOVER_BURST, 100 * quiet,
                                                HANGOVER_ERROR)
    for block in range(HANGOVER_BURST + 1, probe):
        energies[block] = set_block_energy(stored, replica, block, 15 * quiet // 4, HANGOVER_ERROR)

    def streams(count=None):
        plan = LinePlan(0)
        plan.window(0, stored)
        plan.replica_window(0, replica, 200 - WINDOW, count=count)
        order_in, order_replica = [0] * len(plan.input), [0] * len(plan.replica)
        beats_in, beats_replica, _, _ = assemble(
            [plan], order_in, lambda beat: 0, order_replica, lambda beat: 0)
        writes = [(0, DETECT, HANGOVER_DETECT)] + enables([0], value=TONES_OFF)
        return beats_in, beats_replica, writes

    # floors as the burst starts, which flagged and hangover blocks keep
    trained = dict(im.run_case(*streams(im.BLOCK_SAMPLES * HANGOVER_BURST), depth).lines[0].floors)

    # floors that an update on every hangover block would give
    raised = dict(trained)
    for block in range(first_hangover, probe):
        sums = window_sums(energies, block, lengths)
        if any(sums[length] > (trained[length] * factor) >> 4 for length in lengths):
            raise ValueError(f"block {block} is flagged, not a hangover block")
        for length in lengths:
            raised[length] += (sums[length] - raised[length]) >> shift

    # probe between the two thresholds of E1, on a geometric scale
    low, high = ((floors[1] * factor) >> 4 for floors in (trained, raised))
    energies[probe] = set_block_energy(stored, replica, probe, math.isqrt(low * high), HANGOVER_ERROR)
    sums = window_sums(energies, probe, lengths)
    if sums[1] <= low or any(sums[length] > (raised[length] * factor) >> 4 for length in lengths):
        raise ValueError(f"the probe at block {probe} is flagged with both floors or with neither")

    model = write_case(folder, depth, *streams())
    if (im.BLOCK_SAMPLES * probe, im.BLOCK_SAMPLES, 0, 1) not in window_lists(model.erase[0])[0]:
        raise ValueError(f"line 0: block {probe} is not flagged")
    return model


# Replica timing. Each case flags every compared block after the warm-up
# (factor 0), so the latency of every block's message is measured, and sets
# tones_off, so no class table is needed.

EVERY_BLOCK = 0x00004
TONES_OFF = 3


def detect_every_block(lines):
    return [(0, DETECT + 0x40 * line, EVERY_BLOCK) for line in lines]


def replica_catch_up(folder, depth):
    # All four lines at two samples a cycle. Line 0's replica follows its
    # input word by word, each replica sample offered once the input has
    # accepted the word that holds it. Lines 1 to 3 send their replicas 0 to
    # 1,000 samples after their windows.
    rng = random.Random(1621)
    plans = [LinePlan(line) for line in range(4)]
    for plan, lag in zip(plans, (None, 0, 500, 1000)):
        stored, replica = noise_window(rng, constant=-16)
        plan.window(0, stored)
        if lag is None:
            for index, value in enumerate(replica):
                required = min(4 * (index // 4) + 3, WINDOW - 1)
                mark = ("guard", ()) if index == 0 else None
                plan.replica.append((value, int(index == 0), 0, required, mark))
        else:
            plan.replica_window(0, replica, lag)
    order_in = [line for _ in range(WINDOW) for line in range(4)]
    beats_in, beats_replica, _, _ = assemble(plans, order_in, lambda beat: 0, None, lambda beat: 0)
    writes = enables(range(4), value=TONES_OFF) + detect_every_block(range(4))
    return write_case(folder, depth, beats_in, beats_replica, writes)


def lane_beats(entries):
    """Beats from (after, lanes) pairs, lanes as (line, value, first, number)."""
    return [im.Beat(after, 0, [(line, value & 0xFFFF, first, number) for line, value, first, number in lanes])
            for after, lanes in entries]


def replica_retire_beat(folder, depth):
    # Line 1's replica runs with every block flagged while line 0's replica
    # first waits at the port. At block 40 the first shares the beat with the
    # sample that completes the block, skips window 0 and starts window 1. At
    # block 59 it comes a beat before that sample, cuts window 1's replica
    # and starts window 2, whose first words are not in the buffer yet.
    rng = random.Random(1622)
    stored1, replica1 = noise_window(rng, constant=-16)
    windows = [noise_window(rng, constant=-16) for _ in range(3)]
    line0 = [(value, int(index == 0), number)
             for number, (stored, _) in enumerate(windows) for index, value in enumerate(stored)]
    del line0[2 * WINDOW + 100:]

    input_entries = [(0, [(1, stored1[index], int(index == 0), 0), (1, stored1[index + 1], 0, 0)])
                     for index in range(0, WINDOW, 2)]
    where0 = {}
    for index in range(0, len(line0), 2):
        where0[index] = where0[index + 1] = len(input_entries)
        input_entries.append((0, [(0, *line0[index]), (0, *line0[index + 1])]))

    def sample(index, first=0, number=0):
        return (1, replica1[index], first, number)

    def window_sample(number, index):
        return (0, windows[number][1][index], int(index == 0), number)

    # line 1's replica 200 samples behind its input
    replica_entries = [(min(index // 2 + 100, WINDOW // 2 - 1) + 1, [sample(index, int(index == 0)), sample(index + 1)])
                       for index in range(0, 654, 2)]
    replica_entries.append((0, [sample(654)]))
    # block 40: the first in the same beat as the completing sample
    replica_entries.append((where0[WINDOW + 1000] + 1, [sample(655), window_sample(1, 0)]))
    replica_entries += [(0, [sample(655 + index), window_sample(1, index)]) for index in range(1, 16)]
    replica_entries += [(0, [sample(index), sample(index + 1)]) for index in range(671, 957, 2)]
    replica_entries.append((0, [sample(957)]))
    # block 59: the first a beat ahead of the completing sample
    replica_entries.append((where0[2 * WINDOW + 99] + 1, [sample(958), window_sample(2, 0)]))
    replica_entries += [(0, [sample(958 + index), window_sample(2, index)]) for index in range(1, 16)]
    replica_entries += [(0, [sample(index), sample(index + 1)]) for index in range(974, WINDOW, 2)]

    beats_in = lane_beats(input_entries)
    beats_replica = lane_beats(replica_entries)
    writes = enables([0, 1], value=TONES_OFF) + detect_every_block([1])
    model = write_case(folder, depth, beats_in, beats_replica, writes)
    closings = [message for message in model.erase[0] if message[2]]
    if closings != [(0, 0, 1, 0), (0, 0, 1, 0)] or model.lines[0].replica is not model.lines[0].entries[2]:
        raise ValueError("line 0: window 0 is not skipped, window 1 not cut or window 2 not running")
    return model


def silent_line(folder, depth):
    # Line 0 stops after sample 999 of its window, and its replica, 100
    # samples behind, offers sample 1,000 ahead of the replicas of lines 1 to 3. The replica waits
    # for words that never come until the supply time-out retires window 0.
    rng = random.Random(1623)
    plans = [LinePlan(line) for line in range(4)]
    for plan in plans:
        stored, replica = noise_window(rng, constant=-16)
        if plan.line == 0:
            plan.window(0, stored[:1000])
            for index, value in enumerate(replica[:1001]):
                plan.replica.append((value, int(index == 0), 0, min(index + 100, 999), None))
        else:
            plan.window(0, stored)
            plan.replica_window(0, replica, 100)
    order_in = [0] * 1000 + [line for _ in range(WINDOW) for line in (1, 2, 3)]
    order_replica = [0] * 1001 + [line for _ in range(WINDOW) for line in (1, 2, 3)]
    beats_in, beats_replica, _, _ = assemble(plans, order_in, lambda beat: 0, order_replica, lambda beat: 0)
    writes = enables(range(4), value=TONES_OFF) + detect_every_block(range(4))
    model = write_case(folder, depth, beats_in, beats_replica, writes)
    if [message for message in model.erase[0] if message[2]] != [(0, 0, 1, 0)]:
        raise ValueError("line 0: window 0 does not close by the supply time-out")
    return model


def first_silent(folder, depth, silent, number):
    """The other lines store window number; the silent line sends samples 0
    and 1 of its window number in one beat and nothing more, so its word 0
    is never complete. Its replica first follows 6 cycles later with samples
    1 to 99 one a beat, ahead of the other lines' replicas."""
    rng = random.Random(1626)
    others = [line for line in range(4) if line != silent]
    contents = {line: noise_window(rng, constant=-16) for line in range(4)}
    samples = {line: [(value, int(index == 0), number) for index, value in enumerate(contents[line][0])]
               for line in others}
    beats_in, _ = build_beats([line for _ in range(WINDOW) for line in others], samples, lambda beat: 0)
    stored, replica = contents[silent]
    beats_in.append(im.Beat(0, 0, [(silent, stored[0] & 0xFFFF, 1, number), (silent, stored[1] & 0xFFFF, 0, number)]))

    beats_replica = [im.Beat(0, 0, [(silent, replica[index] & 0xFFFF, int(index == 0), number)])
                     for index in range(100)]
    beats_replica[0].after = len(beats_in)
    beats_replica[0].gap = 6
    samples = {line: [(value, int(index == 0), number) for index, value in enumerate(contents[line][1])]
               for line in others}
    beats_replica += build_beats([line for _ in range(WINDOW) for line in others], samples, lambda beat: 0)[0]

    writes = enables(range(4), value=TONES_OFF) + detect_every_block(range(4))
    model = write_case(folder, depth, beats_in, beats_replica, writes)
    if ([message for message in model.erase[silent] if message[2]] != [(0, 0, 1, 0)]
            or any([message[3] for message in model.erase[line] if message[2]] != [1] for line in others)):
        raise ValueError(f"line {silent}: window {number} does not close by the supply time-out, "
                         "or another line is not compared")
    return model


def replica_first_silent(folder, depth):
    # Line 0 stops inside word 0 of its window 1 while its replica first
    # waits. The first's wait must count towards the supply time-out, which
    # retires line 0's window so that lines 1 to 3 are compared.
    return first_silent(folder, depth, 0, 1)


def replica_first_silent_last(folder, depth):
    # The same on line 3 with window 0, for the supply time-out's lanes of
    # the last line.
    return first_silent(folder, depth, 3, 0)


def stall_offered(folder, depth):
    # Line 1 alone, its slow replica samples on lane 0. The replica of window
    # 0 starts 1,900 samples after its window, and from its sample 400 on it
    # sends 32 samples one a beat, each 120 idle cycles after the last. The
    # input runs into the replica's unread words and waits there for about
    # 480 cycles a word, but every accepted replica sample restarts the write
    # stall count, so nothing times out and window 0 is compared in full.
    # Window 1 follows at a lag of 100.
    rng = random.Random(1625)
    line = 1
    plan = LinePlan(line)
    contents = []
    for number in range(2):
        stored, replica = noise_window(rng, constant=-16)
        plan.window(number, stored)
        contents.append(replica)
    order_in = [line] * len(plan.input)
    beats_in, where_in = build_beats(order_in, {line: plan.input}, lambda beat: 0)
    last = len(plan.input) - 1

    slow = range(400, 432)
    lags = (1900, 100)
    beats_replica = []
    for number, replica in enumerate(contents):
        base = plan.last_index(number) + lags[number]
        index = 0
        while index < WINDOW:
            take = 1 if number == 0 and index in slow else 2
            lanes = [(line, replica[index + lane] & 0xFFFF, int(index + lane == 0), number)
                     for lane in range(take)]
            required = min(base + index + take - 1, last)
            gap = 120 if number == 0 and index in slow else 0
            beats_replica.append(im.Beat(where_in[(line, required)] + 1, gap, lanes))
            index += take
        if number == 0:
            # window 0 must not turn late before its replica first is taken
            reopen = plan.reopen_index(0)
            held = beats_in[where_in[(line, reopen - 64)]]
            held.after = max(held.after, 1)

    writes = enables([line], value=TONES_OFF) + detect_every_block([line])
    model = write_case(folder, depth, beats_in, beats_replica, writes)
    checked = [message[3] for message in model.erase[line] if message[2]]
    waits = [later - earlier for earlier, later in zip(model.samples_accepted, model.samples_accepted[1:])]
    if checked != [1, 1] or max(waits) <= im.STALL_TIMEOUT:
        raise ValueError(f"line {line}: the input does not wait past the time-out or a window is not compared")
    return model


def replica_first_same_edge(folder, depth):
    # Line 0 alone on both lanes. Window 0 is compared in full. The replica
    # first of window 1 is accepted at the edge that accepts window 1's
    # sample 0, which carries first, and that of window 2 at the edge that
    # accepts window 2's sample 0, which follows sample 8,191 without first.
    # Each replica runs 100 cycles behind its input.
    rng = random.Random(1624)
    plan = LinePlan(0)
    contents = []
    for number in range(3):
        stored, replica = noise_window(rng, constant=-16)
        plan.window(number, stored, first=number < 2)
        contents.append(replica)
    for number, replica in enumerate(contents):
        start = plan.windows[number]["start"]
        for index, value in enumerate(replica):
            if index == 0 and number:
                required, mark = start, ("pin", "exact")
            elif index == 1 and number:
                required, mark = start + 1, None
            else:
                required, mark = min(index + 200, WINDOW - 1) + start, None
            plan.replica.append((value, int(index == 0), number, required, mark))
    order = [0] * len(plan.input)
    beats_in, beats_replica, where_in, where_replica = assemble(
        [plan], order, lambda beat: 0, order, lambda beat: 0)

    # Each window starts once the previous replica has ended.
    for number in (1, 2):
        start = plan.windows[number]["start"]
        opening = beats_in[where_in[(0, start)]]
        opening.after = max(opening.after, where_replica[(0, start - 1)] + 1)
        opening.gap = 20
    writes = enables([0], value=TONES_OFF) + detect_every_block([0])
    model = write_case(folder, depth, beats_in, beats_replica, writes)
    if [message[3] for message in model.erase[0] if message[2]] != [1, 1, 1]:
        raise ValueError("line 0: a window is not compared in full")
    return model


def tones_off_severity(folder, depth):
    # Line 0 alone on both lanes of both streams, with factor 4.0, shift 4,
    # no hangover and no guard, so that the floors settle on the constant
    # error of 300 (11,248 a block). Window 1 closes with tones_off set, and
    # block 100 of it, saturated, is flagged at severity 11. The input of
    # window 2 waits for window 1's replica to end, and the write that clears
    # tones_off follows 200 beats later. Block 100 of window 2, at an error
    # of 700, is flagged at severity 0, and its stream must use that.
    rng = random.Random(1612)
    plan = LinePlan(0)
    for number in range(3):
        stored, replica = noise_window(rng, constant=300)
        for index in range(16 * 100, 16 * 101):
            if number == 1:
                stored[index], replica[index] = 32767, -32768
            elif number == 2:
                replica[index] = clip16(stored[index] - 700)
        plan.window(number, stored)
        plan.replica_window(number, replica, 64, paced=False)
    order_in = [0] * len(plan.input)
    order_replica = [0] * len(plan.replica)
    beats_in, beats_replica, where_in, where_replica = assemble(
        [plan], order_in, lambda beat: 0, order_replica, lambda beat: 0)

    hold = where_in[(0, plan.windows[2]["start"] + 6000)]
    beats_in[hold].after = where_replica[(0, 2 * WINDOW - 1)] + 1
    writes = class_table_writes(rng, [0]) + [(0, DETECT, 0x00404), (0, ENABLE, 3), (hold + 201, ENABLE, 1)]
    model = write_case(folder, depth, beats_in, beats_replica, writes)

    levels = [model.lines[0].entries[number].severity for number in range(3)]
    if levels != [0, 11, 0] or [window.flagged for window in model.lines[0].entries[:3]] != [False, True, True]:
        raise ValueError(f"line 0: window severities {levels}, not a quiet window, 11 and 0")
    if len(model.tone[0]) != 256:
        raise ValueError("line 0: window 2 sends no stream")
    return model


def misplaced_pair(folder, depth):
    # Lines 1 and 2 are not enabled. After a sample with first, each of
    # their beats carries a first on both lanes, so both are misplaced.
    # Line 1 has 100 such beats. Line 2 has 32,767 of them, which bring
    # MISPLACED to 0xFFFE, and then two more and a beat of one, which must
    # leave it at 0xFFFF. Line 0 is enabled and gets a pair in four of its
    # windows, each retiring the window it cuts and the one-sample window
    # that lane 0 starts, and the first of each next window is misplaced
    # too. Line 3 gets a first on lane 1 beside a sample of line 0 in two
    # beats, and only the second is misplaced.
    rng = random.Random(1613)

    def sample():
        return rng.randrange(-2000, 2000) & 0xFFFF

    def pairs(line, count, number):
        beats = []
        for _ in range(count):
            beats.append(im.Beat(0, 0, [(line, sample(), 1, number), (line, sample(), 1, (number + 1) % 4)]))
            number = (number + 2) % 4
        return beats, number

    beats_in = []
    for line, count in ((1, 100), (2, 32767 + 2)):
        beats_in.append(im.Beat(0, 0, [(line, sample(), 1, 0)]))
        beats, number = pairs(line, count, 1)
        beats_in += beats
    beats_in.append(im.Beat(0, 0, [(2, sample(), 1, number)]))

    number = 0
    for window in range(4):
        beats_in.append(im.Beat(0, 8, [(0, sample(), 1, number)]))
        beats_in += [im.Beat(0, 0, [(0, sample(), 0, number), (0, sample(), 0, number)])
                     for _ in range(50 + 3 * window)]
        beats, number = pairs(0, 1, (number + 1) % 4)
        beats_in += beats
        beats_in += [im.Beat(0, 0, [(0, sample(), 0, 0)]) for _ in range(10)]
    beats_in.append(im.Beat(0, 0, [(0, sample(), 0, 0), (3, sample(), 1, 2)]))
    beats_in.append(im.Beat(0, 0, [(0, sample(), 0, 0), (3, sample(), 1, 3)]))

    writes = enables([0])
    model = write_case(folder, depth, beats_in, [], writes)
    counts = [line.counters["MISPLACED"] for line in model.lines]
    if counts != [11, 200, 0xFFFF, 1]:
        raise ValueError(f"MISPLACED of the lines reads {counts}")
    return model


# One-sample windows on lines 2 and 3, one line a lane, in 400 beats back to
# back. Each first retires the line's previous window, so two closing
# messages a beat are due while the port sends one a cycle.
def closing_storm(folder, depth):
    rng = random.Random(6602)
    beats_in = []
    for index in range(400):
        lanes = [(line, rng.randrange(-2000, 2000) & 0xFFFF, 1, index % 4) for line in (2, 3)]
        beats_in.append(im.Beat(0, 0, lanes))
    beats_replica = [im.Beat(0, 0, [])]
    return write_case(folder, depth, beats_in, beats_replica, enables((2, 3)))


# Lines 0 to 2 store one window each and are compared with a factor of 0, so
# every block after the warm-up sends an interval. Once the replicas are past
# the warm-up, line 3 alone takes the input with 3,000 one-sample windows.
# Tone streams are off, so no class table is needed.
STORM_DETECT = 0x00004


def closing_storm_one_line(folder, depth):
    rng = random.Random(6603)
    stored = {}
    replica = {}
    for line in range(3):
        stored[line], replica[line] = noise_window(rng, constant=-16)

    order = [line for _ in range(WINDOW) for line in range(3)]
    samples = {line: [(value, int(index == 0), 0) for index, value in enumerate(stored[line])]
               for line in range(3)}
    beats_in, _ = build_beats(order, samples, lambda beat: 0)
    window_beats = len(beats_in)

    # the replicas two samples a beat, the lines in turn
    order = [line for index in range(0, WINDOW, 2) for line in range(3) for _ in range(2)]
    samples = {line: [(value, int(index == 0), 0) for index, value in enumerate(replica[line])]
               for line in range(3)}
    beats_replica, _ = build_beats(order, samples, lambda beat: 0)
    beats_replica[0].after = window_beats

    # the storm starts at block 50 of the replicas
    storm_after = 3 * 50 * im.BLOCK_SAMPLES // 2 + 1
    for index in range(3000):
        lane = (3, rng.randrange(-2000, 2000) & 0xFFFF, 1, index % 4)
        beats_in.append(im.Beat(storm_after if index == 0 else 0, 0, [lane]))

    writes = enables(range(3), value=3) + enables((3,))
    writes += [(0, DETECT + 0x40 * line, STORM_DETECT) for line in range(3)]
    return write_case(folder, depth, beats_in, beats_replica, writes)


# Line 0 stores a full window, two samples a beat, and then takes the input
# with one-sample windows numbered 1, 2 and 3 in turn. The full window's
# replica starts only after the fifth of them, so their retirements wait
# behind it and window number 1 is used again while its retirement waits.
def closing_storm_waiting(folder, depth):
    rng = random.Random(6604)
    stored, replica = noise_window(rng, constant=-16)
    beats_in = [im.Beat(0, 0, [(0, stored[index] & 0xFFFF, int(index == 0), 0),
                               (0, stored[index + 1] & 0xFFFF, 0, 0)])
                for index in range(0, WINDOW, 2)]
    window_beats = len(beats_in)
    for index in range(200):
        beats_in.append(im.Beat(0, 0, [(0, rng.randrange(-2000, 2000) & 0xFFFF, 1, 1 + index % 3)]))
    beats_replica = [im.Beat(0, 0, [(0, replica[index] & 0xFFFF, int(index == 0), 0),
                                    (0, replica[index + 1] & 0xFFFF, 0, 0)])
                     for index in range(0, WINDOW, 2)]
    beats_replica[0].after = window_beats + 5
    return write_case(folder, depth, beats_in, beats_replica, enables((0,)))


# Samples of window X after the four one-sample windows. X stops well short
# of the sample that opens window W's first word again, so W can only close
# by the hold time-out.
HOLD_TAIL = 256


def closing_hold(folder, depth, replica_samples, pause_every=0, line=0):
    """The line stores a whole window W (number 0), of which replica_samples
    are replicated, then four one-sample windows numbered 1, 2, 3 and 1 and
    HOLD_TAIL samples of window X (number 2), two samples a beat. With
    pause_every, the sender withdraws its waiting beat in every
    pause_every-th cycle of the hold."""
    rng = random.Random(6605 + replica_samples)
    stored, replica = noise_window(rng, constant=-16)
    beats_in = [im.Beat(0, 0, [(line, stored[index] & 0xFFFF, int(index == 0), 0),
                               (line, stored[index + 1] & 0xFFFF, 0, 0)])
                for index in range(0, WINDOW, 2)]
    window_beats = len(beats_in)
    for number in (1, 2, 3, 1):
        beats_in.append(im.Beat(0, 0, [(line, rng.randrange(-2000, 2000) & 0xFFFF, 1, number)]))
    tail = [rng.randrange(-2000, 2000) & 0xFFFF for _ in range(HOLD_TAIL)]
    beats_in += [im.Beat(0, 0, [(line, tail[index], int(index == 0), 2), (line, tail[index + 1], 0, 2)])
                 for index in range(0, HOLD_TAIL, 2)]

    beats_replica = [im.Beat(0, 0, [(line, replica[index] & 0xFFFF, int(index == 0), 0),
                                    (line, replica[index + 1] & 0xFFFF, 0, 0)])
                     for index in range(0, replica_samples, 2)]
    if beats_replica:
        # the short windows wait for the last replica sample of W
        beats_replica[0].after = window_beats
        beats_in[window_beats].after = len(beats_replica)

    model = write_case(folder, depth, beats_in, beats_replica, enables((line,)), pause_every=pause_every)
    waits = [later - earlier for earlier, later in zip(model.samples_accepted, model.samples_accepted[1:])]
    window = model.lines[line].entries[0]
    started = window.replica_cycle is not None
    if (model.erase[line] != [(0, 0, 1, 0)] * 5 or max(waits) <= im.HOLD_TIMEOUT
            or started != bool(replica_samples)):
        raise ValueError(f"line {line}: window 0 is not retired by the hold time-out")
    return model


def window_pairs(line, values, number):
    """Beats of a window's samples, two a beat, first on sample 0."""
    return [im.Beat(0, 0, [(line, values[index] & 0xFFFF, int(index == 0), number),
                           (line, values[index + 1] & 0xFFFF, 0, number)])
            for index in range(0, len(values), 2)]


def closing_hold_order(folder, depth):
    # Line 0 stores window V (number 0), compared in full, and then W
    # (number 3), whose replica never comes. Four one-sample windows 1, 2, 1
    # and 2 and HOLD_TAIL samples of X (number 1) follow once V has closed,
    # so the input is held behind W. The hold time-out must retire W, the
    # oldest window still stored, although V's entry is older.
    rng = random.Random(6607)
    v_stored, v_replica = noise_window(rng, constant=-16)
    w_stored, _ = noise_window(rng, constant=-16)
    beats_in = window_pairs(0, v_stored, 0) + window_pairs(0, w_stored, 3)
    w_end = len(beats_in)
    for number in (1, 2, 1, 2):
        beats_in.append(im.Beat(0, 0, [(0, rng.randrange(-2000, 2000) & 0xFFFF, 1, number)]))
    beats_in += window_pairs(0, [rng.randrange(-2000, 2000) for _ in range(HOLD_TAIL)], 1)
    beats_replica = window_pairs(0, v_replica, 0)
    beats_replica[0].after = WINDOW // 2 + 50
    beats_in[w_end].after = len(beats_replica)
    beats_in[w_end].gap = 50
    model = write_case(folder, depth, beats_in, beats_replica, enables((0,)))
    if [message for message in model.erase[0] if message[2]] != [(0, 0, 1, 1)] + [(0, 0, 1, 0)] * 5:
        raise ValueError("line 0: V is not compared or W is not retired by the hold time-out")
    return model


def closing_hold_short(folder, depth):
    # Line 1 stores W (number 0), then three one-sample windows 1, 2 and 3
    # and 1,600 samples of X (number 1). Five open windows do not hold the
    # input, so nothing times out, and W's replica, which starts after 600
    # beats of X, is compared in full.
    line = 1
    rng = random.Random(6608)
    stored, replica = noise_window(rng, constant=-16)
    beats_in = window_pairs(line, stored, 0)
    w_end = len(beats_in)
    for number in (1, 2, 3):
        beats_in.append(im.Beat(0, 0, [(line, rng.randrange(-2000, 2000) & 0xFFFF, 1, number)]))
    beats_in += window_pairs(line, [rng.randrange(-2000, 2000) for _ in range(1600)], 1)
    beats_replica = window_pairs(line, replica, 0)
    beats_replica[0].after = w_end + 3 + 600
    model = write_case(folder, depth, beats_in, beats_replica, enables((line,)))
    if [message for message in model.erase[line] if message[2]] != [(0, 0, 1, 1)] + [(0, 0, 1, 0)] * 3:
        raise ValueError(f"line {line}: W is not compared in full")
    return model


def closing_hold_waiting(folder, depth):
    # Window W waits for a replica that never comes. The four short windows
    # retire each other and X's first retires the last, so line 0 has six
    # open windows and the input is held behind W until the hold time-out
    # retires W as late.
    return closing_hold(folder, depth, 0)


def closing_hold_line3(folder, depth):
    # As closing_hold_waiting, on line 3, so that the hold count of a line
    # other than line 0 must run on its own.
    return closing_hold(folder, depth, 0, line=3)


def closing_hold_paused(folder, depth):
    # As closing_hold_waiting, but the sender lowers sample_valid for one
    # cycle in every 200 of its beat's wait (pause.hex, for the bench with
    # pauses). The hold time-out must still retire W as late.
    return closing_hold(folder, depth, 0, pause_every=200)


# Line 0 (DETECT 0x00004: factor 0, so every block after the warm-up sends
# its own interval) stores window P (number 0), three one-sample windows 1, 2
# and 3, and window W (number 1), whose first retires the third. P's replica
# starts once 1,000 samples of W are in. When STORM_LEAD beats of it are left,
# lines 1 to 3 retire one-sample windows on both lanes of 300 beats, so that
# their closing messages keep the port busy, and W's replica follows P's at
# once. P's last interval and the three closings wait ahead of W's block 0.
STORM_LEAD = 24


def decision_behind_closings(folder, depth):
    rng = random.Random(6609)
    p_stored, p_replica = noise_window(rng, constant=-16)
    w_stored, w_replica = noise_window(rng, constant=-16)
    beats_in = window_pairs(0, p_stored, 0)
    p_end = len(beats_in)
    for number in (1, 2, 3):
        beats_in.append(im.Beat(0, 0, [(0, rng.randrange(-2000, 2000) & 0xFFFF, 1, number)]))
    beats_in += window_pairs(0, w_stored, 1)
    beats_replica = window_pairs(0, p_replica, 0)
    beats_replica[0].after = p_end + 3 + 500
    storm_after = len(beats_replica) - STORM_LEAD + 1
    numbers = {line: 0 for line in (1, 2, 3)}
    for index in range(300):
        lanes = []
        for lane in range(2):
            line = 1 + (index + lane) % 3
            numbers[line] = (numbers[line] + 1) % 4
            lanes.append((line, rng.randrange(-2000, 2000) & 0xFFFF, 1, numbers[line]))
        beats_in.append(im.Beat(storm_after if index == 0 else 0, 0, lanes))
    beats_replica += window_pairs(0, w_replica, 1)
    writes = enables((0,), value=3) + enables((1, 2, 3)) + [(0, DETECT, STORM_DETECT)]
    model = write_case(folder, depth, beats_in, beats_replica, writes)
    checked = [message for message in model.erase[0] if message[2]]
    if checked != [(8176, 16, 1, 1)] + [(0, 0, 1, 0)] * 3 + [(8176, 16, 1, 1)]:
        raise ValueError(f"line 0: unexpected closings {checked}")
    ranked = max(im.decision_latencies(model, True))
    turns = max(im.decision_latencies(model, False))
    if ranked > 14 or turns <= 14:
        raise ValueError(f"line 0: decisions leave after {ranked} edges ranked, {turns} in turns")
    return model


def closing_hold_stalled(folder, depth):
    # As closing_hold_waiting, but W's replica starts after the window and
    # stops for good after 100 samples, so the hold time-out retires W as a
    # stalled window.
    return closing_hold(folder, depth, 100)


def token_beats(order):
    """Beat of each line's samples in a token order, as build_beats pairs them."""
    counts = dict.fromkeys(order, 0)
    where = {}
    for position, line in enumerate(order):
        where[(line, counts[line])] = position // 2
        counts[line] += 1
    return where


def replica_order(plans, where_in):
    """Replica samples of all lines in the order of the input beats they wait for."""
    keyed = []
    for plan in plans:
        last = len(plan.input) - 1
        latest = 0
        for index, entry in enumerate(plan.replica):
            # a line's samples keep their order, so a stray replica waits
            # behind the longer one before it
            latest = max(latest, where_in[(plan.line, min(entry[3], last))])
            keyed.append((latest, plan.line, index))
    keyed.sort()
    return [line for _, line, _ in keyed]


CASE_BUILDERS = {
    "workload": workload,
    "one_line": one_line,
    "idle": idle,
    "settings": settings,
    "lag_limit": lag_limit,
    "prefetch": prefetch,
    "misplaced": misplaced,
    "classtable": classtable,
    "stall_order": stall_order,
    "floor_step": floor_step,
    "floor_hangover": floor_hangover,
    "replica_catch_up": replica_catch_up,
    "replica_retire_beat": replica_retire_beat,
    "silent_line": silent_line,
    "replica_first_silent": replica_first_silent,
    "replica_first_silent_last": replica_first_silent_last,
    "stall_offered": stall_offered,
    "replica_first_same_edge": replica_first_same_edge,
    "tones_off_severity": tones_off_severity,
    "misplaced_pair": misplaced_pair,
    "closing_storm": closing_storm,
    "closing_storm_one_line": closing_storm_one_line,
    "closing_storm_waiting": closing_storm_waiting,
    "closing_hold_waiting": closing_hold_waiting,
    "closing_hold_stalled": closing_hold_stalled,
    "closing_hold_order": closing_hold_order,
    "closing_hold_short": closing_hold_short,
    "closing_hold_paused": closing_hold_paused,
    "closing_hold_line3": closing_hold_line3,
    "decision_behind_closings": decision_behind_closings,
}


# Folder of each history depth's cases under tests/cases
TREES = {im.HISTORY_DEPTH: "", im.DERIVATIVE_DEPTH: "h16"}


def build(job):
    target, depth, name = job
    folder = os.path.join(target, TREES[depth], name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    model = CASE_BUILDERS[name](folder, depth)
    erase = sum(len(messages) for messages in model.erase)
    tone = sum(len(messages) for messages in model.tone)
    return model.cycle, erase, tone, model.counter_words()


def generate(target, names, depths):
    jobs = [(target, depth, name) for depth in depths for name in names]
    with ProcessPoolExecutor() as pool:
        results = dict(zip(jobs, pool.map(build, jobs)))
    for depth in depths:
        os.makedirs(os.path.join(target, TREES[depth]), exist_ok=True)
        with open(os.path.join(target, TREES[depth], "README.rst"), "w") as handle:
            handle.write(README[depth])
    return results


README = {
    im.HISTORY_DEPTH: """Testbench cases
===============

Every file below this folder is generated by ``model/generate_cases.py`` from
the reference model in ``model/impulse_model.py``, so edit the generator and
run it again rather than editing the files. ``python3 model/generate_cases.py
--check`` regenerates the cases in a scratch folder and fails if any file here
differs. The format and the cases are described in the verification document.
""",
    im.DERIVATIVE_DEPTH: """Cases of the derivative
=======================

The cases of ``impulse_detector_h16``, whose longest sum is 16 blocks, in the
formats of the main configuration's cases one folder up. The generator and the
check are the same, with the model at a history depth of 16. Stimuli of the
derivative's own are added to the ``workload`` case (line 3) and to the
``settings`` case (lines 1 to 3), as the verification document describes.
""",
}


def compare_trees(left, right):
    differences = []
    for base, _, names in os.walk(left):
        for name in names:
            path = os.path.join(base, name)
            relative = os.path.relpath(path, left)
            other = os.path.join(right, relative)
            if not os.path.exists(other):
                differences.append(f"missing {relative}")
                continue
            with open(path, "rb") as one, open(other, "rb") as two:
                if one.read() != two.read():
                    differences.append(f"differs {relative}")
    for base, _, names in os.walk(right):
        for name in names:
            relative = os.path.relpath(os.path.join(base, name), right)
            # The review cases have a generator of their own.
            if relative.split(os.sep)[0] == "review":
                continue
            if not os.path.exists(os.path.join(left, relative)):
                differences.append(f"extra {relative}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate both trees in a scratch folder and compare with tests/cases")
    parser.add_argument("--history-depth", type=int, choices=sorted(TREES),
                        help="write only the cases of this depth (both by default)")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASE_BUILDERS)

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(scratch, list(CASE_BUILDERS), list(TREES))
            differences = compare_trees(scratch, CASES)
        for line in differences:
            print(line)
        print("cases match their generator" if not differences else "cases are stale")
        return 1 if differences else 0

    depths = [arguments.history_depth] if arguments.history_depth else list(TREES)
    results = generate(CASES, names, depths)
    for (_, depth, name), (cycles, erase, tone, counters) in results.items():
        label = os.path.join(TREES[depth], name)
        print(f"{label}: {cycles} cycles, {erase} erase and {tone} tone messages, "
              f"counters {counters}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
