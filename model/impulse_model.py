"""Bit-exact transaction model of the impulse detector."""

import argparse
import os
import sys
from collections import deque

WINDOW_SAMPLES = 8192
BLOCK_SAMPLES = 16
WINDOW_BLOCKS = WINDOW_SAMPLES // BLOCK_SAMPLES
RING_WORDS = 2560
WINDOW_WORDS = WINDOW_SAMPLES // 4
LINES = 4
HISTORY_DEPTH = 8
WARMUP_BLOCKS = 32
FLOOR_RUN = 128
STALL_TIMEOUT = 256
SUPPLY_TIMEOUT = 256
HOLD_TIMEOUT = 256
PREFETCH_WORDS = 4
TONE_ROWS = 256
OPEN_LIMIT = 6
COUNTER_MAX = 0xFFFF
DETECT_RESET = 0x12404
IDENTIFIER = 0x494D44
REVISION = 0x32

# Derivative impulse_detector_h16
DERIVATIVE_DEPTH = 16
DERIVATIVE_IDENTIFIER = 0x494D48

# Margins that keep a case clear of timing the model does not see
STALL_MARGIN = 100
# a replica this close to its window's input may hold the ready low
SUPPLY_NEAR = 64
# samples before a replica's last readable word that the ready may leave out
SUPPLY_AHEAD = 8
WRITE_SPAN = 64
SWITCH_MARGIN = 32
TONE_SPAN = 4 * TONE_ROWS + 64
# Edges from a block's last replica sample or a retirement to its message
MARK_DELAY = 9

COUNTER_NAMES = ("WINDOWS", "BURSTS", "FLAGGED", "LATE", "MISPLACED")
COUNTER_OFFSETS = {0x10: "WINDOWS", 0x14: "BURSTS", 0x18: "FLAGGED",
                   0x1C: "LATE", 0x20: "MISPLACED"}


class AmbiguousCase(Exception):
    """The outcome depends on design timing that the model does not fix."""


class ModelError(Exception):
    """The events break a rule of the interface."""


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def error_square(stored, replica):
    error = max(-32768, min(32767, to_signed16(stored) - to_signed16(replica)))
    return (error * error) >> 7


def severity(energy, threshold):
    level = 0
    for q in range(16):
        if energy > threshold << q:
            level = q
    return level


def onset_start(block, guard, last_end):
    return max(BLOCK_SAMPLES * (block - guard), 0, last_end)


class Window:
    def __init__(self, line, number, sequence, stored, start_word):
        self.line = line
        self.number = number
        self.sequence = sequence
        self.stored = stored
        self.start_word = start_word
        self.count = 0
        self.complete = False
        self.state = "waiting"
        self.closed = False
        self.closing = None
        self.flagged = False
        self.severity = 0
        self.start_cycle = None
        self.replica_cycle = None

    def word(self, index):
        return (self.start_word + index) % RING_WORDS


class Line:
    def __init__(self, index, history_depth):
        self.index = index
        self.history_depth = history_depth
        self.lengths = (1, 4, history_depth)

        # registers
        self.enable = 0
        self.tones_off = 0
        self.detect = DETECT_RESET
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

        # input side
        self.ring = [0] * (RING_WORDS * 4)
        self.pending = deque()
        self.next_word = 0
        self.input_synced = False
        self.current = None
        self.sequence = 0
        self.entries = [None] * 4
        self.open_windows = deque()
        self.started = 0
        self.closings_sent = deque()

        # replica side
        self.replica = None
        self.replica_k = 0
        self.prefetch = {}
        self.settings = None

        # detector
        self.floors = {length: 0 for length in self.lengths}
        self.seeded = {length: False for length in self.lengths}
        self.warmup = WARMUP_BLOCKS
        self.hangover = 0
        self.run = 0
        self.blocks = []
        self.accumulator = 0
        self.previous_kind = None
        self.last_end = 0

        # stall watch
        self.stall_start = None
        self.timeout_cycle = None
        self.timeout_window = None

        # supply watch: the replica waiting for its window's input
        self.supply_start = None
        self.word_cycle = None

        # hold watch: cycles counted while this line's open windows hold
        # the input, and the cycle of the last hold time-out
        self.hold_count = None
        self.hold_cycle = None

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def fill_prefetch(self):
        # The buffer is taken as full: the word of the replica's next sample
        # and the three after it, as far as their window has written them.
        window = self.replica
        if window is None:
            return
        head = self.replica_k // 4
        for offset in [offset for offset in self.prefetch if offset < head]:
            del self.prefetch[offset]
        written = (window.count + 3) // 4 if window.complete else window.count // 4
        for offset in range(head, min(head + PREFETCH_WORDS, written)):
            if offset not in self.prefetch:
                base = window.word(offset) * 4
                self.prefetch[offset] = self.ring[base:base + 4]

    def protected(self, word, writer=None):
        window = self.replica
        if window is None or writer is window:
            return False
        self.fill_prefetch()
        offset = (word - window.start_word) % RING_WORDS
        return self.replica_k // 4 + PREFETCH_WORDS <= offset < (window.count + 3) // 4

    def stored_sample(self, k):
        self.fill_prefetch()
        word = self.prefetch.get(k // 4)
        if word is not None:
            return word[k % 4]
        return self.ring[self.replica.word(k // 4) * 4 + k % 4]


class ImpulseModel:
    def __init__(self, history_depth=HISTORY_DEPTH, identifier=IDENTIFIER):
        self.history_depth = history_depth
        self.identifier = identifier
        self.reset()

    # state

    def reset(self):
        self.lines = [Line(index, self.history_depth) for index in range(LINES)]
        self.class_table = [None] * (LINES * TONE_ROWS * 2)
        self.erase = [[] for _ in range(LINES)]
        self.tone = [[] for _ in range(LINES)]
        self.tone_busy_until = 0
        self.tone_requests = {}
        self.cycle = 0
        self.events = [[] for _ in range(LINES)]
        self.enable_changes = []
        self.port_free = 0
        # (cycle, line, kind) of each erasure message, kind "decision" or
        # "closing", and each line's replica spans [start, end or None]
        self.port_events = []
        self.replica_spans = [[] for _ in range(LINES)]

    def note(self, line, kind):
        self.events[line.index].append((self.cycle, kind))

    # registers

    def write(self, address, data, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        address &= 0x3FFC
        data &= 0xFFFFFFFF
        if address >= 0x2000:
            self.class_table[(address - 0x2000) >> 2] = data
            return
        if not 0x0100 <= address < 0x0200:
            return
        line = self.lines[(address - 0x0100) >> 6]
        offset = (address - 0x0100) & 0x3F
        if offset == 0x00:
            # Bits 0 and 1 are separate fields. Only bit 0 rising clears the
            # floors and starts the warm-up; bit 1 alone changes neither.
            if data & 1 and not line.enable:
                line.floors = {length: 0 for length in line.lengths}
                line.seeded = {length: False for length in line.lengths}
                line.warmup = WARMUP_BLOCKS
                line.run = 0
            changed = (line.enable ^ data & 1) | (line.tones_off ^ data >> 1 & 1) << 1
            if changed:
                self.enable_changes.append((self.cycle, line.index, changed))
            line.enable = data & 1
            line.tones_off = data >> 1 & 1
        elif offset == 0x04:
            line.detect = data & 0xFFFFF
        elif offset in COUNTER_OFFSETS:
            line.counters[COUNTER_OFFSETS[offset]] = 0

    def read(self, address):
        address &= 0x3FFC
        if address >= 0x2000:
            value = self.class_table[(address - 0x2000) >> 2]
            return 0 if value is None else value
        if address == 0x0000:
            return self.identifier << 8 | REVISION
        if address == 0x0004:
            return sum(1 << (4 + line.index) for line in self.lines if line.warmup)
        if not 0x0100 <= address < 0x0200:
            return 0
        line = self.lines[(address - 0x0100) >> 6]
        offset = (address - 0x0100) & 0x3F
        if offset == 0x00:
            return line.enable | line.tones_off << 1
        if offset == 0x04:
            return line.detect
        if offset in COUNTER_OFFSETS:
            return line.counters[COUNTER_OFFSETS[offset]]
        return 0

    # messages

    def port_slot(self):
        # The mark port sends one message a cycle, a few edges after its event.
        slot = max(self.cycle + MARK_DELAY, self.port_free)
        self.port_free = slot + 1
        return slot

    def send_erase(self, line, window, start, length):
        if line.open_windows[0] is not window:
            raise ModelError(f"line {line.index}: interval of a window behind an open one")
        self.erase[line.index].append((start, length, 0, 1))
        self.port_events.append((self.cycle, line.index, "decision"))
        self.port_slot()

    def close(self, line, window, message):
        # A window closes only after every earlier window of its line has closed.
        window.closing = message
        window.closed = True
        window.state = "closed" if message[3] else "retired"
        while line.open_windows and line.open_windows[0].closed:
            self.finish_close(line, line.open_windows.popleft())

    def finish_close(self, line, window):
        self.erase[line.index].append(window.closing)
        self.port_events.append((self.cycle, line.index, "decision" if window.closing[3] else "closing"))
        line.closings_sent.append(self.port_slot())
        if not window.closing[3]:
            line.count("LATE")
            return
        line.count("WINDOWS")
        if window.flagged:
            line.count("BURSTS")
            # tones_off is read as the closing message leaves: the window
            # then asks for no stream, and nothing else changes.
            self.note(line, "tones")
            if not line.tones_off:
                self.request_tones(line, window.severity)

    def retire(self, line, window):
        if window.closed:
            return
        if line.replica is window:
            self.replica_stopped(line)
            line.replica = None
            line.prefetch = {}
            self.flush_pending(line)
        self.close(line, window, (0, 0, 1, 0))

    def replica_stopped(self, line):
        spans = self.replica_spans[line.index]
        if spans and spans[-1][1] is None:
            spans[-1][1] = self.cycle

    def request_tones(self, line, level):
        previous = self.tone_requests.get(line.index)
        if previous is not None and self.cycle - previous < TONE_SPAN:
            raise AmbiguousCase(f"line {line.index}: tone requests too close")
        self.tone_requests[line.index] = self.cycle
        for group in range(TONE_ROWS):
            row = 256 * line.index + group
            low = self.class_table[2 * row]
            high = self.class_table[2 * row + 1]
            if low is None or high is None:
                raise ModelError(f"class table row {row} read before it was loaded")
            word = low | high << 32
            flags = 0
            for tone in range(16):
                if (word >> (4 * tone)) & 0xF <= level:
                    flags |= 1 << tone
            self.tone[line.index].append((group, flags))

    # sample stream

    def sample_ready(self, lanes):
        return not self.closings_held(self.cycle) and self.blocking_line(lanes) is None

    def open_windows(self, line, cycle):
        """Stored windows of the line started and not yet closed at the port."""
        while line.closings_sent and line.closings_sent[0] < cycle:
            line.closings_sent.popleft()
            line.started -= 1
        return line.started

    def closings_held(self, cycle):
        return any(self.open_windows(line, cycle) >= OPEN_LIMIT for line in self.lines)

    def blocking_line(self, lanes):
        states = {}
        for line_index, _, first, _ in lanes:
            line = self.lines[line_index]
            target, states[line_index] = self.input_target(line, first, states.get(line_index))
            if target is None:
                continue
            word, same = target
            writer = line.current if same else None
            if word is not None and line.protected(word, writer):
                return line_index
        return None

    def input_target(self, line, first, state):
        # Word that the next sample of the line would write, and whether it
        # belongs to the window being written now.
        if state is None:
            if not line.input_synced and not first:
                return None, None
            current = line.current
            if current is None:
                state = (None, False, 0, line.next_word, False)
            else:
                state = (current.count, current.stored, current.start_word, line.next_word, True)
        count, stored, start, next_word, same = state
        if count is None or first or count >= WINDOW_SAMPLES:
            if count is not None and stored:
                next_word = (start + (count + 3) // 4) % RING_WORDS
            stored = bool(line.enable)
            start = next_word
            count = 0
            same = False
        word = (start + count // 4) % RING_WORDS if stored else None
        return (word, same), (count + 1, stored, start, next_word, same)

    def sample_beat(self, lanes, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        for line_index, data, first, number in lanes:
            self.sample(self.lines[line_index], data, first, number)

    def sample(self, line, data, first, number):
        if not line.input_synced:
            if not first:
                return
            line.input_synced = True
        current = line.current
        if current is None or first or current.count >= WINDOW_SAMPLES:
            if current is not None and first and current.count < WINDOW_SAMPLES:
                line.count("MISPLACED")
                if current.stored:
                    self.shorten(line, current)
            if not first:
                number = (current.number + 1) % 4
            current = self.start_window(line, number)
        if current.stored:
            offset = current.count // 4
            word = current.word(offset)
            if current.count % 4 == 0:
                self.open_word(line, word, current)
            self.store(line, word * 4 + current.count % 4, data, current)
        current.count += 1
        if current.stored and current.count % 4 == 0:
            self.word_written(line, current)
        if current.count == WINDOW_SAMPLES:
            current.complete = True
            if current.stored:
                line.next_word = current.word(WINDOW_WORDS)

    def shorten(self, line, window):
        words = (window.count + 3) // 4
        for index in range(window.count, words * 4):
            word = window.word(index // 4)
            self.store(line, word * 4 + index % 4, 0, window)
        line.next_word = window.word(words)
        window.complete = True
        self.retire(line, window)

    def start_window(self, line, number):
        stored = bool(line.enable)
        window = Window(line.index, number, line.sequence, stored, line.next_word)
        window.start_cycle = self.cycle
        line.sequence += 1
        self.note(line, "window")
        line.current = window
        if stored:
            line.started += 1
            old = line.entries[number]
            if old is not None and not old.closed:
                raise AmbiguousCase(
                    f"line {line.index}: window number {number} reused while its window is {old.state}")
            line.entries[number] = window
            line.open_windows.append(window)
        return window

    def open_word(self, line, word, current):
        for window in line.entries:
            if (window is not None and window is not current and not window.closed
                    and window.state == "waiting" and window.start_word == word):
                self.retire(line, window)

    def store(self, line, position, data, writer):
        # A write into an unread word of the running replica waits behind it.
        if line.pending or line.protected(position // 4, writer):
            line.pending.append((position, data))
        else:
            line.ring[position] = data & 0xFFFF

    def flush_pending(self, line):
        while line.pending and not line.protected(line.pending[0][0] // 4):
            position, data = line.pending.popleft()
            line.ring[position] = data & 0xFFFF

    # replica stream

    def replica_ready(self, lanes):
        return self.replica_blocking_line(lanes) is None

    def replica_blocking_line(self, lanes):
        """Line whose replica sample in the beat has no stored sample yet."""
        plans = {}
        for line_index, _, first, number in lanes:
            line = self.lines[line_index]
            if line_index in plans:
                window, k = plans[line_index]
            else:
                window, k = line.replica, line.replica_k
            if first:
                candidate = line.entries[number]
                window, k = None, 0
                if (candidate is not None and candidate.stored and not candidate.closed
                        and candidate.state == "waiting"):
                    window = candidate
            if window is not None:
                if window.count <= k:
                    return line_index
                k += 1
                if k >= WINDOW_SAMPLES:
                    window, k = None, 0
            plans[line_index] = (window, k)
        return None

    def replica_hazard(self, replica_lanes, sample_lanes):
        """Lines whose replica first waits for the input beat of the same
        cycle: its window is not startable yet, and the input beat carries
        a sample of the line that opens a ring word or carries first."""
        lines = set()
        for line_index, _, first, number in replica_lanes:
            if not first:
                continue
            line = self.lines[line_index]
            candidate = line.entries[number]
            if (candidate is not None and candidate.stored and not candidate.closed
                    and candidate.state == "waiting"):
                continue
            count = None if line.current is None else line.current.count
            for sample_line, _, sample_first, _ in sample_lanes:
                if sample_line != line_index:
                    continue
                if not line.input_synced and not sample_first:
                    continue
                if sample_first or count is None or count % 4 == 0 or count >= WINDOW_SAMPLES:
                    lines.add(line_index)
                count = 1 if sample_first or count is None or count >= WINDOW_SAMPLES else count + 1
        return lines

    def replica_beat(self, lanes, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        for line_index, data, first, number in lanes:
            self.replica_sample(self.lines[line_index], data, first, number)

    def replica_sample(self, line, data, first, number):
        self.hold_resolved(line, self.cycle)
        if line.hold_cycle is not None and self.cycle - line.hold_cycle < STALL_MARGIN:
            raise AmbiguousCase(f"line {line.index}: replica sample next to a hold timeout")
        if first:
            if line.replica is not None:
                self.retire(line, line.replica)
            candidate = line.entries[number]
            line.replica = None
            if (candidate is not None and candidate.stored and not candidate.closed
                    and candidate.state == "waiting"):
                # older windows still waiting were skipped by the engine
                for window in list(line.open_windows):
                    if window.sequence < candidate.sequence and window.state == "waiting":
                        self.retire(line, window)
                self.start_replica(line, candidate)
        window = line.replica
        if line.stall_start is not None:
            if self.cycle - line.stall_start >= STALL_TIMEOUT - STALL_MARGIN:
                raise AmbiguousCase(f"line {line.index}: replica resumes next to a timeout")
            line.stall_start = None
        if window is None:
            if (line.timeout_window is not None and not first
                    and self.cycle - line.timeout_cycle < STALL_MARGIN):
                raise AmbiguousCase(f"line {line.index}: replica resumes next to a timeout")
            return
        k = line.replica_k
        if window.count <= k:
            raise ModelError(f"line {line.index}: replica sample {k} before its stored sample")
        stored = line.stored_sample(k)
        line.accumulator += error_square(stored, data)
        line.replica_k = k + 1
        self.flush_pending(line)
        if line.replica_k % BLOCK_SAMPLES == 0:
            self.decide(line, window, k // BLOCK_SAMPLES)

    def start_replica(self, line, window):
        window.state = "running"
        window.replica_cycle = self.cycle
        self.replica_spans[line.index].append([self.cycle, None])
        self.note(line, "replica")
        line.replica = window
        line.replica_k = 0
        line.prefetch = {}
        line.timeout_window = None
        detect = line.detect
        line.settings = {
            "shift": detect & 0xF,
            "factor": (detect >> 4) & 0xFF,
            "hangover": (detect >> 12) & 0xF,
            "guard": (detect >> 16) & 0xF,
        }
        line.hangover = 0
        line.blocks = []
        line.accumulator = 0
        line.previous_kind = None
        line.last_end = 0

    # detection

    def decide(self, line, window, block):
        settings = line.settings
        self.note(line, "block")
        line.blocks.append(line.accumulator)
        line.accumulator = 0
        sums = {}
        for length in line.lengths:
            if block >= length - 1:
                sums[length] = sum(line.blocks[block - length + 1:block + 1])

        hits = []
        for length, energy in sums.items():
            threshold = (line.floors[length] * settings["factor"]) >> 4
            if energy > threshold and not line.warmup:
                hits.append(severity(energy, threshold))

        if hits:
            kind = "flagged"
            line.hangover = settings["hangover"]
        elif line.hangover > 0:
            kind = "hangover"
            line.hangover -= 1
        else:
            kind = None

        # A run of flagged and hangover blocks that reaches FLOOR_RUN is taken
        # as a new noise level, and its floors follow it from then on.
        line.run = 0 if kind is None else min(line.run + 1, FLOOR_RUN)
        follow = kind is None or line.run == FLOOR_RUN

        for length, energy in sums.items():
            if not line.seeded[length]:
                line.floors[length] = energy
                line.seeded[length] = True
            elif follow:
                floor = line.floors[length]
                line.floors[length] = floor + ((energy - floor) >> settings["shift"])
        if line.warmup:
            line.warmup -= 1

        if hits:
            line.count("FLAGGED")
            window.flagged = True
            window.severity = max(window.severity, *hits)

        last = block == WINDOW_BLOCKS - 1
        message = (0, 0)
        if kind is not None:
            if kind == "flagged" and line.previous_kind is None:
                start = onset_start(block, settings["guard"], line.last_end)
            else:
                start = BLOCK_SAMPLES * block
            end = BLOCK_SAMPLES * (block + 1)
            line.last_end = end
            message = (start, end - start)
            if not last:
                self.send_erase(line, window, *message)
        line.previous_kind = kind
        if last:
            self.replica_stopped(line)
            line.replica = None
            line.prefetch = {}
            self.flush_pending(line)
            self.close(line, window, (*message, 1, 1))

    # stall and BIST

    def stall(self, line_index, cycle):
        """The input has waited on a protected word of this line since cycle."""
        line = self.lines[line_index]
        if line.stall_start is None:
            line.stall_start = cycle
        waited = cycle - line.stall_start
        if waited >= STALL_TIMEOUT and line.replica is not None:
            window = line.replica
            line.timeout_cycle = cycle
            line.timeout_window = window
            line.stall_start = None
            self.cycle = cycle
            self.retire(line, window)
            return True
        return False

    def stall_resolved(self, line_index, cycle):
        line = self.lines[line_index]
        if line.stall_start is not None:
            waited = cycle - line.stall_start
            if STALL_TIMEOUT - STALL_MARGIN <= waited:
                raise AmbiguousCase(f"line {line_index}: stall of {waited} cycles")
        line.stall_start = None

    def word_written(self, line, window):
        # A replica near its window's input waits for whole words, so a long
        # gap between words can time it out in the design even where the
        # model's beat waits for less.
        previous = line.word_cycle
        line.word_cycle = self.cycle
        if line.replica is not window or previous is None:
            return
        previous = max(previous, window.replica_cycle)
        if (window.count - line.replica_k <= SUPPLY_NEAR
                and self.cycle - previous >= SUPPLY_TIMEOUT - STALL_MARGIN):
            raise AmbiguousCase(f"line {line.index}: replica waits {self.cycle - previous} cycles for a word")

    def supply_wait(self, line_index, cycle):
        """The replica stream has waited since cycle for a sample of this
        line that its input has not sent."""
        line = self.lines[line_index]
        if line.supply_start is None:
            line.supply_start = cycle
        if cycle - line.supply_start < SUPPLY_TIMEOUT or line.replica is None:
            return False
        window = line.replica
        written = window.count // 4 * 4
        for end in range(BLOCK_SAMPLES, line.replica_k + 1, BLOCK_SAMPLES):
            if end > written - SUPPLY_AHEAD:
                raise AmbiguousCase(f"line {line.index}: supply timeout next to the end of block "
                                    f"{end // BLOCK_SAMPLES - 1}")
        line.supply_start = None
        self.cycle = cycle
        self.retire(line, window)
        return True

    def supply_resolved(self, line_index, cycle):
        line = self.lines[line_index]
        if line.supply_start is not None and cycle - line.supply_start >= SUPPLY_TIMEOUT - STALL_MARGIN:
            raise AmbiguousCase(f"line {line_index}: replica waited {cycle - line.supply_start} cycles")
        line.supply_start = None

    def closing_hold(self, cycle, offered):
        """The hold count of each line in a cycle in which the input beat is
        held for closing messages (offered) or in which no beat is offered
        (not offered, which neither counts nor ends a count)."""
        for line in self.lines:
            if self.open_windows(line, cycle) < OPEN_LIMIT:
                self.hold_resolved(line, cycle)
                continue
            if not offered:
                continue
            if line.hold_count is None:
                line.hold_count = 0
            if line.hold_count < HOLD_TIMEOUT:
                line.hold_count += 1
                continue
            # oldest open window not yet retired, waiting or running
            window = next((window for window in line.open_windows if not window.closed), None)
            line.hold_count = None
            if window is not None:
                line.hold_cycle = cycle
                self.cycle = cycle
                self.retire(line, window)

    def hold_resolved(self, line, cycle):
        if line.hold_count is not None and line.hold_count >= HOLD_TIMEOUT - STALL_MARGIN:
            raise AmbiguousCase(f"line {line.index}: input held {line.hold_count} cycles")
        line.hold_count = None

    def bist(self, cycle=None):
        if cycle is not None:
            self.cycle = cycle
        for requested in self.tone_requests.values():
            if self.cycle - requested < TONE_SPAN:
                raise AmbiguousCase("BIST next to a tone stream")
        for line in self.lines:
            for window in list(line.open_windows):
                self.retire(line, window)
            line.current = None
            line.input_synced = False
            line.replica = None
            line.prefetch = {}
            line.pending.clear()
            line.hold_count = None
            line.hold_cycle = None
        self.class_table = [None] * len(self.class_table)

    def counter_words(self):
        return [line.counters[name] for line in self.lines for name in COUNTER_NAMES]


# Mark port order (Interface, Erasure intervals, Port order)

def port_rank(queue, running):
    """Rank of a line with messages waiting: 0 goes first."""
    if any(kind == "decision" for _, kind in queue):
        return 0
    return 1 if running else 2


def mark_port(events, spans, ranked=True, delay=MARK_DELAY):
    """Edge at which each message of events leaves the port.

    events holds (cycle, line, kind) in the order in which the model makes
    the messages, kind "decision" or "closing"; each message joins its
    line's queue delay edges after its cycle. spans gives each line's replica
    spans [start, end], end None while it runs. The port sends one message a
    cycle, the next of a line chosen by rank (port_rank) and, within a rank,
    in turn from the line after the last one served. ranked=False gives
    plain turns over the lines that have a message, whatever they hold."""
    arrivals = sorted(range(len(events)), key=lambda index: (events[index][0] + delay, index))
    queues = [deque() for _ in range(LINES)]
    leaves = [None] * len(events)
    pointer = 0
    position = 0
    edge = 0

    def running(line, cycle):
        return any(start <= cycle and (end is None or cycle < end) for start, end in spans[line])

    while position < len(arrivals) or any(queues):
        if not any(queues):
            edge = max(edge, events[arrivals[position]][0] + delay)
        while position < len(arrivals) and events[arrivals[position]][0] + delay <= edge:
            index = arrivals[position]
            queues[events[index][1]].append((index, events[index][2]))
            position += 1
        candidates = [(pointer + step) % LINES for step in range(LINES)]
        candidates = [line for line in candidates if queues[line]]
        if ranked:
            best = min(port_rank(queues[line], running(line, edge)) for line in candidates)
            candidates = [line for line in candidates
                          if port_rank(queues[line], running(line, edge)) == best]
        line = candidates[0]
        index, _ = queues[line].popleft()
        leaves[index] = edge
        pointer = (line + 1) % LINES
        edge += 1
    return leaves


def decision_latencies(model, ranked=True):
    """Estimated edges from each decision's event to its message at the port."""
    leaves = mark_port(model.port_events, model.replica_spans, ranked)
    return [leave - cycle for (cycle, _, kind), leave in zip(model.port_events, leaves)
            if kind == "decision"]


# Case files

def pack_beat(after, gap, lanes):
    valid = first = line_field = window_field = data = 0
    for lane, (line, value, lane_first, number) in enumerate(lanes):
        valid |= 1 << lane
        first |= int(bool(lane_first)) << lane
        line_field |= (line & 3) << (2 * lane)
        window_field |= (number & 3) << (2 * lane)
        data |= (value & 0xFFFF) << (16 * lane)
    return (after << 72 | gap << 56 | valid << 54 | first << 52 | line_field << 48
            | window_field << 44 | data)


def unpack_beat(word):
    after = word >> 72 & 0xFFFFFF
    gap = word >> 56 & 0xFFFF
    valid = word >> 54 & 3
    first = word >> 52 & 3
    line_field = word >> 48 & 0xF
    window_field = word >> 44 & 0xF
    data = word & 0xFFFFFFFF
    lanes = []
    for lane in range(2):
        if valid >> lane & 1:
            lanes.append((line_field >> 2 * lane & 3, data >> 16 * lane & 0xFFFF,
                          first >> lane & 1, window_field >> 2 * lane & 3))
    return after, gap, lanes


class Beat:
    __slots__ = ("after", "gap", "lanes")

    def __init__(self, after, gap, lanes):
        self.after = after
        self.gap = gap
        self.lanes = lanes

    def word(self):
        return pack_beat(self.after, self.gap, self.lanes)


class Stream:
    def __init__(self, beats):
        self.beats = beats
        self.accepted = []

    def due(self, other, cycle, other_now):
        """First cycle at which the next beat is offered, or None if not known yet."""
        index = len(self.accepted)
        if index >= len(self.beats):
            return None
        beat = self.beats[index]
        start = self.accepted[-1] + 1 if self.accepted else 0
        if beat.after:
            needed = beat.after - 1
            if needed < len(other.accepted):
                start = max(start, other.accepted[needed])
            elif needed == len(other.accepted) and other_now:
                start = max(start, cycle)
            else:
                return None
        return start + beat.gap

    def done(self):
        return len(self.accepted) >= len(self.beats)


def run_case(beats_in, beats_replica, writes, history_depth=HISTORY_DEPTH, bist_cycles=(), write_delay=0,
             pause_every=0):
    """Accepts every beat in the first cycle allowed and returns the model.

    write_delay moves every write issued during traffic, to test that the
    outcome does not hang on when a write lands. With pause_every, the
    sender lowers sample_valid in every pause_every-th cycle in which its
    beat waits for the closing back-pressure."""
    model = ImpulseModel(history_depth)
    samples = Stream(beats_in)
    replicas = Stream(beats_replica)
    waiting_writes = deque()
    for after, address, data in writes:
        if after == 0:
            model.write(address, data, 0)
        else:
            waiting_writes.append((after, address, data))
    issued_writes = deque()
    write_log = []
    write_free = 0
    bist_cycles = deque(sorted(bist_cycles))
    stalled_line = None
    cycle = 0
    idle = 0
    # cycles that the current input beat has waited, for pause_every
    sample_wait = 0

    while not (samples.done() and replicas.done() and not waiting_writes and not issued_writes):
        # register writes, one at a time behind input progress
        while waiting_writes and waiting_writes[0][0] <= len(samples.accepted):
            after, address, data = waiting_writes.popleft()
            issue = max(samples.accepted[after - 1] + 1, write_free)
            write_free = issue + WRITE_SPAN
            issued_writes.append((max(0, issue + write_delay), address, data))
        while issued_writes and issued_writes[0][0] <= cycle:
            issue, address, data = issued_writes.popleft()
            changes = len(model.enable_changes)
            model.write(address, data, cycle)
            changed = model.enable_changes[-1][2] if len(model.enable_changes) > changes else 0
            write_log.append((issue, address, data, changed))
        if bist_cycles and bist_cycles[0] <= cycle:
            model.bist(bist_cycles.popleft())

        take_replica = take_sample = False
        blocked_line = None
        short_line = None
        held = False
        paused = False
        for _ in range(2):
            if not take_replica:
                due = replicas.due(samples, cycle, take_sample)
                if due is not None and due <= cycle:
                    beat = replicas.beats[len(replicas.accepted)]
                    short_line = model.replica_blocking_line(beat.lanes)
                    take_replica = short_line is None
                    if short_line is not None and model.supply_wait(short_line, cycle):
                        short_line = None
                        take_replica = model.replica_ready(beat.lanes)
            if not take_sample:
                due = samples.due(replicas, cycle, take_replica)
                if due is not None and due <= cycle:
                    beat = samples.beats[len(samples.accepted)]
                    # too many closing messages may wait: the input is held, not stalled
                    held = model.closings_held(cycle)
                    # The sender withdraws a waiting beat in every
                    # pause_every-th cycle of its wait, and offers it again
                    # in the next.
                    if held and pause_every and sample_wait % pause_every == pause_every - 1:
                        held = False
                        paused = True
                    elif not held:
                        blocked_line = model.blocking_line(beat.lanes)
                        take_sample = blocked_line is None

        # A replica first whose window the input beat of this cycle creates
        # waits for that beat.
        hazard = set()
        if take_replica and take_sample:
            hazard = model.replica_hazard(replicas.beats[len(replicas.accepted)].lanes,
                                          samples.beats[len(samples.accepted)].lanes)
        if take_replica:
            beat = replicas.beats[len(replicas.accepted)]
            replicas.accepted.append(cycle)
            for line in model.lines:
                if line.supply_start is not None:
                    model.supply_resolved(line.index, cycle)
            if not hazard:
                model.replica_beat(beat.lanes, cycle)
        if take_sample:
            beat = samples.beats[len(samples.accepted)]
            samples.accepted.append(cycle)
            if stalled_line is not None:
                model.stall_resolved(stalled_line, cycle)
                stalled_line = None
            model.sample_beat(beat.lanes, cycle)
        elif blocked_line is not None:
            stalled_line = blocked_line
            if model.stall(blocked_line, cycle):
                stalled_line = None
        if hazard:
            model.replica_beat(replicas.beats[len(replicas.accepted) - 1].lanes, cycle)
        if held or paused:
            sample_wait += 1
        elif blocked_line is not None:
            if pause_every and sample_wait % pause_every == pause_every - 1:
                raise AmbiguousCase(f"cycle {cycle}: a pause of the input during a write stall")
            sample_wait += 1
        else:
            sample_wait = 0
        if held:
            model.closing_hold(cycle, True)
        elif take_sample or blocked_line is not None:
            # offered and not held: every line had fewer than OPEN_LIMIT
            for line in model.lines:
                model.hold_resolved(line, cycle)
        else:
            # no beat offered, or the offered beat withdrawn
            model.closing_hold(cycle, False)

        if take_sample or take_replica:
            idle = 0
        if (take_sample or take_replica or blocked_line is not None or short_line is not None or held
                or paused):
            idle += 0 if take_sample or take_replica else 1
            if idle > 200000:
                raise ModelError(f"input held from cycle {cycle - idle}")
            cycle += 1
            continue

        # jump to the next cycle at which something can happen
        candidates = [issued_writes[0][0]] if issued_writes else []
        for stream, other in ((samples, replicas), (replicas, samples)):
            due = stream.due(other, cycle, False)
            if due is not None:
                candidates.append(max(due, cycle + 1))
        next_cycle = min(candidates) if candidates else cycle + 1
        idle += next_cycle - cycle
        if idle > 200000:
            raise ModelError(f"no progress from cycle {cycle}")
        cycle = next_cycle

    model.cycle = cycle
    model.samples_accepted = samples.accepted
    model.replicas_accepted = replicas.accepted
    model.write_log = write_log
    check_write_margins(model, write_log)
    return model


def check_write_margins(model, write_log):
    # changed holds the ENABLE bits that the write changed
    for issue, address, data, changed in write_log:
        address &= 0x3FFC
        if address >= 0x2000:
            if any(issue - TONE_SPAN < requested <= issue + WRITE_SPAN
                   for requested in model.tone_requests.values()):
                raise AmbiguousCase(f"class table write at {issue} next to a tone stream")
            continue
        if not 0x0100 <= address < 0x0200:
            continue
        line = (address - 0x0100) >> 6
        offset = (address - 0x0100) & 0x3F
        kinds = {0x00: ("window",), 0x04: ("replica",)}.get(offset)
        if offset == 0x00 and changed & 2:
            # tones_off is read where a checked window with a flagged block closes
            kinds += ("tones",)
        if kinds is None:
            raise AmbiguousCase(f"counter write at {issue} during traffic")
        low = issue - SWITCH_MARGIN
        high = issue + WRITE_SPAN + SWITCH_MARGIN
        for cycle, kind in model.events[line]:
            if low <= cycle <= high and kind in kinds:
                raise AmbiguousCase(
                    f"write {address:#06x} at cycle {issue} next to a {kind} at {cycle}")


def outcome(model):
    return model.erase, model.tone, model.counter_words()


def check_write_timing(beats_in, beats_replica, writes, model, history_depth=HISTORY_DEPTH):
    """Moves the writes issued during traffic and demands the same outcome."""
    if all(after == 0 for after, _, _ in writes):
        return
    for delay in (-SWITCH_MARGIN, WRITE_SPAN + SWITCH_MARGIN):
        moved = run_case(beats_in, beats_replica, writes, history_depth, write_delay=delay)
        if outcome(moved) != outcome(model):
            raise AmbiguousCase(f"outcome changes when the writes move by {delay} cycles")


def read_hex(path):
    with open(path) as handle:
        return [int(text, 16) for text in handle.read().split()]


def load_case(folder):
    beats_in = [Beat(*unpack_beat(word)) for word in read_hex(os.path.join(folder, "input.hex"))]
    beats_replica = [Beat(*unpack_beat(word))
                     for word in read_hex(os.path.join(folder, "replica.hex"))]
    writes = [(word >> 48, word >> 32 & 0xFFFF, word & 0xFFFFFFFF)
              for word in read_hex(os.path.join(folder, "regs.hex"))]
    return beats_in, beats_replica, writes


def expected_files(model):
    erase = []
    for line in range(LINES):
        for start, length, last, checked in model.erase[line]:
            erase.append(line << 30 | start << 17 | length << 8 | last << 7 | checked << 6)
    tone = []
    for line in range(LINES):
        for group, flags in model.tone[line]:
            tone.append(line << 30 | group << 22 | flags)
    return {
        "expect_erase.hex": [f"{word:08x}" for word in erase] or ["0"],
        "expect_tone.hex": [f"{len(tone):08x}"] + [f"{word:08x}" for word in tone],
        "expect_count.hex": [f"{word:04x}" for word in model.counter_words()],
        "info.hex": [f"{len(erase):08x}"],
    }


def check_case(folder, history_depth=HISTORY_DEPTH):
    model = run_case(*load_case(folder), history_depth)
    mismatches = []
    for name, lines in expected_files(model).items():
        with open(os.path.join(folder, name)) as handle:
            stored = handle.read().split()
        if [int(text, 16) for text in stored] != [int(text, 16) for text in lines]:
            mismatches.append(name)
    return model, mismatches


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Recomputes the expected files of cases and compares them.")
    parser.add_argument("--history-depth", type=int, default=HISTORY_DEPTH,
                        help=f"blocks of the longest sum ({DERIVATIVE_DEPTH} for the cases under h16)")
    parser.add_argument("folders", nargs="+", help="case folders")
    arguments = parser.parse_args()
    status = 0
    for folder in arguments.folders:
        model, mismatches = check_case(folder, arguments.history_depth)
        name = os.path.basename(os.path.normpath(folder))
        if mismatches:
            status = 1
            print(f"{name}: differs in {', '.join(mismatches)}")
        else:
            print(f"{name}: matches, {model.cycle} cycles")
    sys.exit(status)
