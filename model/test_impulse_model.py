import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate_cases as cases
import impulse_model as im

ENABLE = 0x0100
DETECT = 0x0104
BASE_DETECT = 0x40 << 4 | 4
DEPTHS = (im.HISTORY_DEPTH, im.DERIVATIVE_DEPTH)


def detect(shift=4, factor=0x40, hangover=0, guard=0):
    return guard << 16 | hangover << 12 | factor << 4 | shift


def enabled_model(setting=BASE_DETECT, lines=(0,), depth=im.HISTORY_DEPTH):
    model = im.ImpulseModel(depth)
    for row in range(4 * 256):
        model.write(0x2000 + 8 * row, 0xFFFFFFFF)
        model.write(0x2004 + 8 * row, 0xFFFFFFFF)
    for line in lines:
        model.write(ENABLE + 0x40 * line, 1)
        model.write(DETECT + 0x40 * line, setting)
    return model


def send_window(model, line, number, stored):
    for index, value in enumerate(stored):
        model.sample_beat([(line, value, index == 0, number)])


def send_replica(model, line, number, replica):
    for index, value in enumerate(replica):
        model.replica_beat([(line, value, index == 0, number)])


def quiet_window(error=-16):
    # e = -16 everywhere, so every block holds 16 * (256 >> 7) = 32
    return [0] * im.WINDOW_SAMPLES, [-error & 0xFFFF] * im.WINDOW_SAMPLES


def with_bursts(replica, blocks, error=186):
    # one sample per burst block with e = 186 adds 270 - 2 to the block's 32
    replica = list(replica)
    for block in blocks:
        replica[16 * block] = -error & 0xFFFF
    return replica


def trained_model(setting, depth=im.HISTORY_DEPTH):
    model = enabled_model(setting, depth=depth)
    stored, replica = quiet_window()
    send_window(model, 0, 0, stored)
    send_replica(model, 0, 0, replica)
    return model


class ArithmeticTest(unittest.TestCase):
    def test_square_without_saturation(self):
        self.assertEqual(im.error_square(0, 16), 2)
        self.assertEqual(im.error_square(186, 0), 270)
        self.assertEqual(im.error_square(11, 0), 0)

    def test_saturation_at_both_limits(self):
        self.assertEqual(im.error_square(0x7FFF, 0x8000), 32767 * 32767 >> 7)
        self.assertEqual(im.error_square(0x8000, 0x7FFF), 1 << 23)
        self.assertEqual(im.error_square(0x4000, 0xC001), 32767 * 32767 >> 7)
        self.assertEqual(im.error_square(0xC000, 0x4000), 1 << 23)

    def test_saturated_block_fills_28_bits(self):
        model = enabled_model()
        send_window(model, 0, 0, [0x8000] * 32)
        send_replica(model, 0, 0, [0x7FFF] * 32)
        self.assertEqual(model.lines[0].blocks, [1 << 27, 1 << 27])

    def test_severity_quantization(self):
        self.assertEqual(im.severity(129, 128), 0)
        self.assertEqual(im.severity(256, 128), 0)
        self.assertEqual(im.severity(257, 128), 1)
        self.assertEqual(im.severity(300, 128), 1)
        self.assertEqual(im.severity(128 << 15, 128), 14)
        self.assertEqual(im.severity((128 << 15) + 1, 128), 15)
        self.assertEqual(im.severity(1, 0), 15)

    def test_longest_window_follows_history_depth(self):
        self.assertEqual(im.ImpulseModel().lines[0].lengths, (1, 4, 8))
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = im.ImpulseModel(depth)
                line = model.lines[0]
                self.assertEqual(line.lengths, (1, 4, depth))
                model.write(ENABLE, 1)
                send_window(model, 0, 0, [0] * 256)
                # seeded at block depth - 1, the first block with the whole sum
                send_replica(model, 0, 0, [16] * (depth - 1) * 16)
                self.assertEqual(line.seeded, {1: True, 4: True, depth: False})
                for _ in range(16):
                    model.replica_beat([(0, 16, 0, 0)])
                self.assertEqual(line.floors, {1: 32, 4: 4 * 32, depth: depth * 32})

    def test_full_scale_sums_and_floors(self):
        # Blocks 0 to 15 of the first window are saturated at -32768, inside
        # the warm-up and with the largest factor, and block 40 again after
        # it. Block 40 stays under thresholds that need more than 32 bits.
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = enabled_model(detect(factor=0xFF), depth=depth)
                line = model.lines[0]
                saturated = [block < 16 or block == 40 for block in range(im.WINDOW_BLOCKS)]
                send_window(model, 0, 0, [0x8000 if saturated[index // 16] else 0
                                          for index in range(im.WINDOW_SAMPLES)])
                replica = [0x7FFF if saturated[index // 16] else 16 for index in range(im.WINDOW_SAMPLES)]
                send_replica(model, 0, 0, replica[:16 * 16])
                self.assertEqual(line.blocks, [1 << 27] * 16)
                self.assertEqual(line.floors, {1: 1 << 27, 4: 1 << 29, depth: depth << 27})
                self.assertLess(depth << 27, 1 << 32)

                for value in replica[16 * 16:16 * 40]:
                    model.replica_beat([(0, value, 0, 0)])
                self.assertEqual(line.warmup, 0)
                thresholds = {length: (floor * 0xFF) >> 4 for length, floor in line.floors.items()}
                if depth == 16:
                    self.assertGreater(thresholds[16], 1 << 33)
                for value in replica[16 * 40:]:
                    model.replica_beat([(0, value, 0, 0)])
                self.assertEqual(model.erase[0], [(0, 0, 1, 1)])
                self.assertEqual(line.counters["FLAGGED"], 0)

    def test_onset_examples(self):
        self.assertEqual(im.onset_start(2, 4, 0), 0)
        self.assertEqual(im.onset_start(20, 4, 48), 256)
        self.assertEqual(im.onset_start(20, 4, 300), 300)


class DetectionTest(unittest.TestCase):
    def test_interval_examples_with_guard_four(self):
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = trained_model(detect(guard=4), depth)
                stored, replica = quiet_window()
                send_window(model, 0, 1, stored)
                send_replica(model, 0, 1, with_bursts(replica, [2, 20]))
                self.assertEqual(model.erase[0], [
                    (0, 0, 1, 1),
                    (0, 48, 0, 1),
                    (256, 80, 0, 1),
                    (0, 0, 1, 1),
                ])
                self.assertEqual(model.lines[0].counters["FLAGGED"], 2)
                self.assertEqual(model.lines[0].counters["BURSTS"], 1)
                self.assertEqual(model.lines[0].counters["WINDOWS"], 2)

    def test_directed_runs_of_the_testbench(self):
        # errors of 12 with one of 358 at sample 5 of the impulse block, and
        # the reset DETECT value, as the testbench's directed runs send them.
        # The longest sum keeps the impulse for depth blocks, and two hangover
        # blocks follow.
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = enabled_model(im.DETECT_RESET, depth=depth)
                stored = [(7919 * index) % 16000 - 8000 for index in range(im.WINDOW_SAMPLES)]
                expected = []
                for number, block in ((0, 100), (1, 60)):
                    model.cycle = 100000 * number
                    replica = [value - 12 for value in stored]
                    replica[16 * block + 5] = stored[16 * block + 5] - 358
                    send_window(model, 0, number, [value & 0xFFFF for value in stored])
                    send_replica(model, 0, number, [value & 0xFFFF for value in replica])
                    expected.append((16 * (block - 1), 32, 0, 1))
                    expected += [(16 * next_block, 16, 0, 1)
                                 for next_block in range(block + 1, block + depth + 2)]
                    expected.append((0, 0, 1, 1))
                self.assertEqual(model.erase[0], expected)
                self.assertEqual(model.lines[0].floors, {1: 16, 4: 64, depth: 16 * depth})
                self.assertEqual(model.lines[0].counters["FLAGGED"], 2 * depth)
                for number in (0, 1):
                    self.assertEqual(model.lines[0].entries[number].severity, 3)

    def test_floors_seed_and_leak(self):
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = enabled_model(detect(shift=4), depth=depth)
                line = model.lines[0]
                send_window(model, 0, 0, [0] * 48)
                replica = [0] * 16 + [0x81] * 16 + [0] * 16
                send_replica(model, 0, 0, replica)
                # seeded by block 0 (energy 0), then 0 + (2080 >> 4), then 130 + (-130 >> 4)
                self.assertEqual(line.floors[1], 121)
                self.assertEqual(line.warmup, 29)

    def test_warmup_hides_early_hits(self):
        # 32 blocks at every depth, although the longest floor is seeded
        # only at block depth - 1, here with the burst of block 10 in it
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = enabled_model(detect(), depth=depth)
                stored, replica = quiet_window()
                send_window(model, 0, 0, stored)
                send_replica(model, 0, 0, with_bursts(replica, [10, 40]))
                self.assertEqual(model.erase[0], [(16 * 40, 16, 0, 1), (0, 0, 1, 1)])

    def test_hangover_blocks_and_frozen_floor(self):
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = trained_model(detect(hangover=2, guard=1), depth)
                stored, replica = quiet_window()
                send_window(model, 0, 1, stored)
                replica = with_bursts(replica, [100])
                replica[16 * 101:16 * 102] = [0] * 16
                send_replica(model, 0, 1, replica[:16 * 103])
                self.assertEqual(model.erase[0][1:], [
                    (16 * 99, 32, 0, 1),
                    (16 * 101, 16, 0, 1),
                    (16 * 102, 16, 0, 1),
                ])
                # block 101 is a hangover block, so its zero energy left the floors alone
                self.assertEqual(model.lines[0].floors, {1: 32, 4: 128, depth: 32 * depth})
                self.assertEqual(model.lines[0].counters["FLAGGED"], 1)

    def test_hangover_and_guard_stop_at_the_window_boundary(self):
        # burst at block 510: block 511 is a hangover block and block 0 of
        # the next window is not. The guard of a burst at block 1 stops at
        # sample 0.
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = trained_model(detect(hangover=2, guard=4), depth)
                stored, replica = quiet_window()
                send_window(model, 0, 1, stored)
                send_window(model, 0, 2, stored[:1000])
                send_replica(model, 0, 1, with_bursts(replica, [510]))
                for value in stored[1000:]:
                    model.sample_beat([(0, value, 0, 2)])
                model.cycle = 100000
                send_replica(model, 0, 2, with_bursts(replica, [1]))
                self.assertEqual(model.erase[0][1:], [
                    (16 * 506, 80, 0, 1),
                    (16 * 511, 16, 1, 1),
                    (0, 32, 0, 1),
                    (32, 16, 0, 1),
                    (48, 16, 0, 1),
                    (0, 0, 1, 1),
                ])
                self.assertEqual(model.lines[0].counters["FLAGGED"], 2)

    def test_tone_stream_from_class_table(self):
        model = trained_model(detect(guard=4))
        for row in range(256):
            word = 0xFEDCBA9876543210
            model.write(0x2000 + 8 * (256 * 2 + row), word & 0xFFFFFFFF)
            model.write(0x2004 + 8 * (256 * 2 + row), word >> 32)
        for row in range(256):
            model.write(0x2000 + 8 * row, 0x22222222 if row % 2 else 0x01010101)
            model.write(0x2004 + 8 * row, 0x33333333)
        stored, replica = quiet_window()
        send_window(model, 0, 1, stored)
        send_replica(model, 0, 1, with_bursts(replica, [2]))
        self.assertEqual(len(model.tone[0]), 256)
        self.assertEqual(model.tone[0][0], (0, 0x00FF))
        self.assertEqual(model.tone[0][1], (1, 0x0000))


class LongestSumTest(unittest.TestCase):
    """The rise of the derivative's settings case, on a line trained at 32 a
    block with factor 2.0, shift 4, hangover 2 and guard 1."""

    def rise(self, depth, first_block):
        model = trained_model(detect(factor=0x20, hangover=2, guard=1), depth)
        line = model.lines[0]
        stored, replica = quiet_window()
        for block, energy in enumerate(cases.RISING_START, first_block):
            for index, error in enumerate(cases.level_errors(energy)):
                replica[16 * block + index] = -error & 0xFFFF
        send_window(model, 0, 1, stored)

        # sums that hit at each block, against the floors from before it
        hits = []
        for block in range(im.WINDOW_BLOCKS):
            thresholds = {length: (floor * 0x20) >> 4 for length, floor in line.floors.items()}
            for index in range(16 * block, 16 * block + 16):
                model.replica_beat([(0, replica[index], int(index == 0), 1)])
            hits.append({length for length in line.lengths if block >= length - 1
                         and sum(line.blocks[block - length + 1:block + 1]) > thresholds[length]})
        self.assertEqual(line.blocks[first_block:first_block + 16], cases.RISING_START)
        return model, hits

    def test_rise_at_window_start_only_the_16_block_sum(self):
        model, hits = self.rise(16, 0)
        self.assertEqual([block for block, lengths in enumerate(hits) if lengths], list(range(15, 20)))
        self.assertTrue(all(lengths <= {16} for lengths in hits))
        self.assertEqual(model.erase[0][1:3], [(16 * 14, 32, 0, 1), (16 * 16, 16, 0, 1)])
        self.assertEqual(len(model.erase[0]), 1 + 7 + 1)
        self.assertEqual(model.lines[0].counters["FLAGGED"], 5)

    def test_rise_at_window_start_not_flagged_at_8_blocks(self):
        model, hits = self.rise(8, 0)
        self.assertEqual(hits, [set()] * im.WINDOW_BLOCKS)
        self.assertEqual(model.erase[0], [(0, 0, 1, 1)] * 2)

    def test_rise_in_mid_window_flagged_at_neither_depth(self):
        # the 16-block floor has followed the rise
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model, hits = self.rise(depth, 100)
                self.assertEqual(hits, [set()] * im.WINDOW_BLOCKS)
                self.assertEqual(model.lines[0].counters["FLAGGED"], 0)



def loud_replica(replica, blocks, error=160):
    # e = 160 gives 200 a sample and 3,200 a block, a hundred times the quiet 32
    replica = list(replica)
    for block in blocks:
        replica[16 * block:16 * block + 16] = [-error & 0xFFFF] * 16
    return replica


class LongRunTest(unittest.TestCase):
    """Floors on runs of flagged and hangover blocks, on a line trained at 32
    a block with factor 4.0 and shift 4."""

    def test_step_is_followed_from_the_128th_block(self):
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = trained_model(detect(hangover=2, guard=1), depth)
                line = model.lines[0]
                stored, replica = quiet_window()
                replica = loud_replica(replica, range(im.WINDOW_BLOCKS))
                send_window(model, 0, 1, stored)
                send_replica(model, 0, 1, replica[:16 * 127])
                self.assertEqual(line.run, 127)
                self.assertEqual(line.floors, {1: 32, 4: 128, depth: 32 * depth})
                for value in replica[16 * 127:16 * 128]:
                    model.replica_beat([(0, value, 0, 1)])
                self.assertEqual(line.floors[1], 32 + ((3200 - 32) >> 4))

                # five updates lift T1 over 3,200, and two hangover blocks follow
                for value in replica[16 * 128:]:
                    model.replica_beat([(0, value, 0, 1)])
                self.assertEqual(model.erase[0][1:], [(16 * block, 16, 0, 1) for block in range(134)]
                                 + [(0, 0, 1, 1)])
                self.assertEqual(line.counters["FLAGGED"], 132)
                self.assertEqual(line.run, 0)

    def test_run_spans_a_window_boundary(self):
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = trained_model(detect(hangover=2, guard=1), depth)
                stored, replica = quiet_window()
                send_window(model, 0, 1, stored)
                send_replica(model, 0, 1, loud_replica(replica, range(448, 512)))
                model.cycle = 100000
                send_window(model, 0, 2, stored)
                send_replica(model, 0, 2, loud_replica(replica, range(im.WINDOW_BLOCKS)))
                windows = cases.window_lists(model.erase[0])
                self.assertEqual(len(windows[1]), 64)
                self.assertEqual(windows[2], [(16 * block, 16, 0, 1) for block in range(70)]
                                 + [(0, 0, 1, 1)])
                self.assertEqual(model.lines[0].counters["FLAGGED"], 64 + 68)

    def test_burst_shorter_than_the_limit_keeps_the_floors(self):
        # n + depth - 1 flagged and the hangover blocks make the run
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                blocks = im.FLOOR_RUN - depth - 2
                model = trained_model(detect(hangover=2, guard=1), depth)
                stored, replica = quiet_window()
                send_window(model, 0, 1, stored)
                send_replica(model, 0, 1, loud_replica(replica, range(100, 100 + blocks)))
                self.assertEqual(model.lines[0].floors, {1: 32, 4: 128, depth: 32 * depth})
                self.assertEqual(model.lines[0].counters["FLAGGED"], blocks + depth - 1)

    def test_burst_reaching_the_limit_moves_the_longest_floor(self):
        # The 128th block of the run, block 227, is the last one whose
        # longest sum holds the burst, and only that sum is still loud there.
        # The quiet blocks after it take the floor down again.
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                blocks = im.FLOOR_RUN + 1 - depth
                model = trained_model(detect(hangover=0), depth)
                stored, replica = quiet_window()
                send_window(model, 0, 1, stored)
                replica = loud_replica(replica, range(100, 100 + blocks))
                send_replica(model, 0, 1, replica[:16 * 227])
                self.assertEqual(model.lines[0].floors, {1: 32, 4: 128, depth: 32 * depth})
                for value in replica[16 * 227:16 * 228]:
                    model.replica_beat([(0, value, 0, 1)])
                self.assertEqual(model.lines[0].floors,
                                 {1: 32, 4: 128, depth: 32 * depth + ((3200 - 32) >> 4)})
                self.assertEqual(model.lines[0].counters["FLAGGED"], im.FLOOR_RUN)

    def test_enable_ends_the_run(self):
        model = trained_model(detect())
        line = model.lines[0]
        stored, replica = quiet_window()
        send_window(model, 0, 1, stored)
        send_replica(model, 0, 1, loud_replica(replica, range(20))[:16 * 20])
        self.assertEqual(line.run, 20)
        model.write(ENABLE, 0)
        self.assertEqual(line.run, 20)
        model.write(ENABLE, 1)
        self.assertEqual(line.run, 0)

class CutWarmupTest(unittest.TestCase):
    """Warm-up over windows whose replicas are cut by the next replica first,
    as on lines 2 and 3 of the derivative's settings case."""

    def test_floor_update_with_a_difference_of_2_to_the_31(self):
        # A window without error, cut after block 15, seeds every floor at 0.
        # Blocks 0 to 15 of the next window are at full scale, so the last
        # block of the warm-up updates F16 = 0 with E16 = 2**31. The floor
        # must rise by 2**31 >> 4. A 32-bit signed difference, or one that
        # takes bit 31 of E16 as a sign, leaves it at 0xF8000000 instead,
        # and then no block of the window is flagged.
        model = enabled_model(im.DETECT_RESET, depth=16)
        line = model.lines[0]
        window = im.WINDOW_SAMPLES
        send_window(model, 0, 0, [0] * window)
        send_replica(model, 0, 0, [0] * 16 * 16)
        self.assertEqual(line.floors, {1: 0, 4: 0, 16: 0})
        self.assertEqual(line.seeded, {1: True, 4: True, 16: True})

        send_window(model, 0, 1, [0x8000] * 16 * 16 + [0] * (window - 16 * 16))
        replica = [0x7FFF] * 16 * 16 + [0] * (window - 16 * 16)
        send_replica(model, 0, 1, replica[:16 * 16])
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)])
        self.assertEqual(line.warmup, 0)
        self.assertEqual(sum(line.blocks), 1 << 31)
        self.assertEqual(line.floors[16], 1 << 27)
        self.assertEqual((line.floors[16] * 0x40) >> 4, 1 << 29)

        # E16 drops by 2**27 a block from 15 * 2**27 at block 16, and at
        # block 27 it equals the threshold and no longer hits
        for value in replica[16 * 16:]:
            model.replica_beat([(0, value, 0, 1)])
        self.assertEqual(model.erase[0][1:], [(16 * 15, 32, 0, 1)]
                         + [(16 * block, 16, 0, 1) for block in range(17, 29)] + [(0, 0, 1, 1)])
        self.assertEqual(line.counters["FLAGGED"], 11)
        self.assertEqual(line.entries[1].severity, 1)

    def test_warmup_ends_before_the_first_longest_sum(self):
        # Each cut window gives one block fewer than the longest sum needs,
        # so the warm-up ends early in the next window (block 3 at 8 blocks,
        # block 1 at 16) with the longest floor still clear. Its first sum
        # then hits at severity 15 against a threshold of 0, and seeds the
        # floor although the block is flagged.
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = enabled_model(im.DETECT_RESET, depth=depth)
                line = model.lines[0]
                stored, replica = quiet_window()
                windows = (im.WARMUP_BLOCKS - 1) // (depth - 1)
                for number in range(windows):
                    send_window(model, 0, number % 4, stored)
                    send_replica(model, 0, number % 4, replica[:16 * (depth - 1)])
                number = windows % 4
                remaining = im.WARMUP_BLOCKS - windows * (depth - 1)
                self.assertEqual((windows, remaining), {8: (4, 4), 16: (2, 2)}[depth])
                send_window(model, 0, number, stored)
                send_replica(model, 0, number, replica[:16 * remaining])
                self.assertEqual(line.warmup, 0)
                self.assertEqual(line.seeded, {1: True, 4: True, depth: False})

                for value in replica[16 * remaining:]:
                    model.replica_beat([(0, value, 0, number)])
                self.assertEqual(model.erase[0], [(0, 0, 1, 0)] * windows + [
                    (16 * (depth - 2), 32, 0, 1),
                    (16 * depth, 16, 0, 1),
                    (16 * (depth + 1), 16, 0, 1),
                    (0, 0, 1, 1),
                ])
                self.assertEqual(line.counters["FLAGGED"], 1)
                self.assertEqual(line.entries[number].severity, 15)
                self.assertEqual(line.floors, {1: 32, 4: 128, depth: 32 * depth})
                self.assertEqual(model.tone[0], [(group, 0xFFFF) for group in range(256)])


class WindowTest(unittest.TestCase):
    def test_enable_kept_from_window_start(self):
        model = enabled_model()
        stored, replica = quiet_window()
        send_window(model, 0, 0, stored[:100])
        model.write(ENABLE, 0)
        for value in stored[100:]:
            model.sample_beat([(0, value, 0, 0)])
        send_window(model, 0, 1, stored[:10])
        send_replica(model, 0, 0, replica)
        send_replica(model, 0, 1, replica[:10])
        self.assertEqual(model.erase[0], [(0, 0, 1, 1)])
        self.assertIsNone(model.lines[0].replica)

    def test_misplaced_first_off_a_word_boundary(self):
        model = enabled_model()
        line = model.lines[0]
        line.ring[:12] = [9] * 12
        send_window(model, 0, 2, [5] * 10)
        send_window(model, 0, 3, [7] * 8)
        self.assertEqual(line.counters["MISPLACED"], 1)
        self.assertEqual(line.counters["LATE"], 1)
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)])
        self.assertEqual(line.current.start_word, 3)
        self.assertEqual(line.ring[8:12], [5, 5, 0, 0])
        self.assertEqual(line.ring[12:20], [7] * 8)
        send_replica(model, 0, 2, [5] * 10)
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)])

    def test_late_window_closes_behind_previous_last(self):
        model = enabled_model()
        stored, replica = quiet_window()
        send_window(model, 0, 0, stored)
        send_window(model, 0, 1, stored[:2000])
        send_replica(model, 0, 0, replica[:8000])
        for value in stored[2000:]:
            model.sample_beat([(0, value, 0, 1)])
        send_window(model, 0, 2, stored[:2049])
        self.assertEqual(model.erase[0], [])
        for value in replica[8000:]:
            model.replica_beat([(0, value, 0, 0)])
        self.assertEqual(model.erase[0], [(0, 0, 1, 1), (0, 0, 1, 0)])
        self.assertEqual(model.lines[0].counters["LATE"], 1)
        self.assertEqual(model.lines[0].counters["WINDOWS"], 1)

    def test_replica_first_cuts_running_replica(self):
        model = enabled_model()
        stored, replica = quiet_window()
        send_window(model, 0, 0, stored)
        send_window(model, 0, 1, stored[:1000])
        send_replica(model, 0, 0, replica[:100])
        send_replica(model, 0, 3, replica[:10])
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)])
        self.assertIsNone(model.lines[0].replica)

    def test_skipped_window_closes_before_the_next_replica(self):
        # W2's replica starts before W2 reopens W1's first word
        model = trained_model(detect())
        stored, replica = quiet_window()
        send_window(model, 0, 1, stored)
        send_window(model, 0, 2, stored[:1000])
        send_replica(model, 0, 2, with_bursts(replica, [40])[:700])
        self.assertEqual(model.erase[0][1:], [(0, 0, 1, 0), (16 * 40, 16, 0, 1)])
        self.assertEqual(model.lines[0].entries[1].state, "retired")
        self.assertEqual(model.lines[0].counters["LATE"], 1)

    def test_running_then_skipped_windows_close_in_order(self):
        model = enabled_model()
        stored, replica = quiet_window()
        send_window(model, 0, 0, stored)
        send_replica(model, 0, 0, replica[:100])
        send_window(model, 0, 1, stored)
        send_window(model, 0, 2, stored[:1000])
        send_replica(model, 0, 2, replica[:1000])
        self.assertEqual(model.erase[0], [(0, 0, 1, 0), (0, 0, 1, 0)])
        self.assertEqual(model.lines[0].counters["LATE"], 2)
        self.assertIs(model.lines[0].replica, model.lines[0].entries[2])
        self.assertEqual(model.lines[0].blocks, [32] * 62)

    def test_replica_first_of_a_compared_window_is_dropped(self):
        model = trained_model(detect())
        stored, replica = quiet_window()
        send_window(model, 0, 1, stored)
        send_replica(model, 0, 0, replica[:50])
        self.assertIsNone(model.lines[0].replica)
        self.assertEqual(model.erase[0], [(0, 0, 1, 1)])
        send_replica(model, 0, 1, replica[:100])
        send_replica(model, 0, 0, replica[:10])
        self.assertEqual(model.erase[0], [(0, 0, 1, 1), (0, 0, 1, 0)])
        self.assertIsNone(model.lines[0].replica)

    def test_retired_window_counts_flags_and_sends_no_tones(self):
        model = trained_model(detect())
        stored, replica = quiet_window()
        send_window(model, 0, 1, stored)
        send_window(model, 0, 2, stored[:100])
        send_replica(model, 0, 1, with_bursts(replica, [10])[:16 * 20])
        send_replica(model, 0, 2, replica[:10])
        self.assertEqual(model.erase[0][1:], [(160, 16, 0, 1), (0, 0, 1, 0)])
        counters = model.lines[0].counters
        self.assertEqual((counters["FLAGGED"], counters["BURSTS"], counters["LATE"]), (1, 0, 1))
        self.assertEqual(model.tone[0], [])

    def test_misplaced_first_counted_in_a_window_not_stored(self):
        model = enabled_model(lines=())
        send_window(model, 0, 1, [3] * 10)
        send_window(model, 0, 2, [3] * 10)
        self.assertEqual(model.lines[0].counters["MISPLACED"], 1)
        self.assertEqual(model.lines[0].counters["LATE"], 0)
        self.assertEqual(model.erase[0], [])

    def test_two_misplaced_firsts_in_one_beat(self):
        # line 1 is not enabled, and lane 1 holds the sample after lane 0's
        model = enabled_model(lines=())
        line = model.lines[1]
        model.sample_beat([(1, 3, 1, 0)])
        for beat in range(100):
            model.sample_beat([(1, 3, 1, (2 * beat + 1) % 4), (1, 3, 1, (2 * beat + 2) % 4)])
        self.assertEqual(line.counters["MISPLACED"], 200)
        line.counters["MISPLACED"] = 0xFFFD
        for expected in (0xFFFF, 0xFFFF):
            model.sample_beat([(1, 3, 1, 1), (1, 3, 1, 2)])
            self.assertEqual(line.counters["MISPLACED"], expected)
        line.counters["MISPLACED"] = 0xFFFE
        model.sample_beat([(1, 3, 1, 3), (1, 3, 1, 0)])
        self.assertEqual(line.counters["MISPLACED"], 0xFFFF)
        self.assertEqual(model.erase, [[]] * 4)

    def test_id_reads_identifier_and_revision(self):
        # revision 0x32 in both builds, identifier 0x494D48 in the derivative
        builds = ((im.ImpulseModel(), 0x494D4432),
                  (im.ImpulseModel(im.DERIVATIVE_DEPTH, im.DERIVATIVE_IDENTIFIER), 0x494D4832))
        for model, value in builds:
            with self.subTest(depth=model.history_depth):
                self.assertEqual(model.read(0x0000), value)
                self.assertEqual(model.read(0x0003), value)
                model.write(0x0000, 0)
                self.assertEqual(model.read(0x0000), value)

    def test_status_reads_warmup_of_every_line_after_reset(self):
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = im.ImpulseModel(depth)
                self.assertEqual(model.read(0x0004), 0xF0)
                model = trained_model(detect(), depth)
                self.assertEqual(model.read(0x0004), 0xE0)
                model.write(ENABLE, 0)
                model.write(ENABLE, 1)
                self.assertEqual(model.read(0x0004), 0xF0)

    def test_bist_retires_every_stored_window(self):
        model = enabled_model(lines=(0, 1))
        stored, replica = quiet_window()
        send_window(model, 0, 0, stored)
        send_window(model, 1, 0, stored)
        send_window(model, 0, 1, stored[:100])
        send_replica(model, 0, 0, replica[:50])
        model.bist(100000)
        self.assertEqual(model.erase[0], [(0, 0, 1, 0), (0, 0, 1, 0)])
        self.assertEqual(model.erase[1], [(0, 0, 1, 0)])
        model.sample_beat([(0, 1, 0, 2)])
        self.assertIsNone(model.lines[0].current)


class TonesOffTest(unittest.TestCase):
    """Bit 1 of ENABLE (tones_off), read as the closing message leaves."""

    def flagged_window(self, model, line=0, number=1, block=100):
        stored, replica = quiet_window()
        send_window(model, line, number, stored)
        send_replica(model, line, number, with_bursts(replica, [block]))

    def test_enable_fields_read_back(self):
        model = im.ImpulseModel()
        for line in range(4):
            address = ENABLE + 0x40 * line
            self.assertEqual(model.read(address), 0)
            for data, expected in ((0xFFFFFFFE, 2), (0xFFFFFFFF, 3), (0xFFFFFFFD, 1), (0xFFFFFFFC, 0),
                                   (0x00000003, 3)):
                model.write(address, data)
                self.assertEqual(model.read(address), expected)
                self.assertEqual(model.lines[line].enable, expected & 1)
                self.assertEqual(model.lines[line].tones_off, expected >> 1)
        model.reset()
        self.assertEqual([model.read(ENABLE + 0x40 * line) for line in range(4)], [0] * 4)

    def test_window_sends_no_stream_and_keeps_the_rest(self):
        plain = trained_model(detect(guard=4))
        self.flagged_window(plain)
        model = trained_model(detect(guard=4))
        model.write(ENABLE, 3)
        self.flagged_window(model)
        self.assertEqual(len(plain.tone[0]), 256)
        self.assertEqual(model.tone[0], [])
        self.assertEqual(model.erase, plain.erase)
        self.assertEqual(model.counter_words(), plain.counter_words())
        self.assertEqual(model.lines[0].counters["BURSTS"], 1)
        self.assertEqual(model.lines[0].entries[1].severity, plain.lines[0].entries[1].severity)
        self.assertEqual(model.tone_requests, {})

    def test_stream_again_after_clear(self):
        model = trained_model(detect())
        model.write(ENABLE, 3)
        self.flagged_window(model, number=1)
        self.assertEqual(model.tone[0], [])
        model.write(ENABLE, 1)
        self.flagged_window(model, number=2)
        self.assertEqual(len(model.tone[0]), 256)
        self.assertEqual(model.lines[0].counters["BURSTS"], 2)

    def test_later_stream_takes_its_own_severity(self):
        # class of tone t is t mod 16, so a stream of severity q flags tones 0 to q of each group
        model = trained_model(detect())
        for row in range(256):
            model.write(0x2000 + 8 * row, 0x76543210)
            model.write(0x2004 + 8 * row, 0xFEDCBA98)
        model.write(ENABLE, 3)
        stored, replica = quiet_window()
        send_window(model, 0, 1, stored)
        send_replica(model, 0, 1, with_bursts(replica, [100], error=2000))
        model.write(ENABLE, 1)
        send_window(model, 0, 2, stored)
        send_replica(model, 0, 2, with_bursts(replica, [100]))
        levels = [model.lines[0].entries[number].severity for number in (1, 2)]
        self.assertEqual(levels, [7, 1])
        self.assertEqual(model.tone[0], [(group, 0x0003) for group in range(256)])

    def test_bit_of_one_line_leaves_the_others(self):
        model = enabled_model(lines=(0, 1, 2, 3))
        model.write(ENABLE + 0x80, 3)
        stored, replica = quiet_window()
        for line in range(4):
            send_window(model, line, 0, stored)
            send_replica(model, line, 0, with_bursts(replica, [100]))
        self.assertEqual([len(model.tone[line]) for line in range(4)], [256, 256, 0, 256])
        self.assertEqual([model.lines[line].counters["BURSTS"] for line in range(4)], [1] * 4)

    def test_bit_alone_keeps_floors_and_warmup(self):
        for depth in DEPTHS:
            with self.subTest(depth=depth):
                model = enabled_model(detect(), depth=depth)
                line = model.lines[0]
                stored, replica = quiet_window()
                send_window(model, 0, 0, stored)
                send_replica(model, 0, 0, replica[:16 * 10])
                state = (dict(line.floors), dict(line.seeded), line.warmup)
                self.assertEqual(state[2], 22)
                for data in (3, 1, 0xFFFFFFFF, 0xFFFFFFFD):
                    model.write(ENABLE, data)
                    self.assertEqual((dict(line.floors), dict(line.seeded), line.warmup), state)
                    self.assertEqual(model.read(0x0004), 0xF0)
                # with the warm-up over, a write of bit 1 alone leaves STATUS clear
                for value in replica[16 * 10:16 * 40]:
                    model.replica_beat([(0, value, 0, 0)])
                self.assertEqual(line.warmup, 0)
                model.write(ENABLE, 3)
                self.assertEqual(model.read(0x0004), 0xE0)
                # bit 0 rising clears the floors, whatever bit 1 does
                model.write(ENABLE, 2)
                model.write(ENABLE, 3)
                self.assertEqual(line.warmup, im.WARMUP_BLOCKS)
                self.assertEqual(line.seeded, {1: False, 4: False, depth: False})

    def test_bit_set_while_line_disabled_still_applies(self):
        # the window was stored with the enable set and is still compared
        model = trained_model(detect())
        stored, replica = quiet_window()
        send_window(model, 0, 1, stored)
        model.write(ENABLE, 2)
        send_replica(model, 0, 1, with_bursts(replica, [100]))
        self.assertEqual(model.erase[0][-1], (0, 0, 1, 1))
        self.assertEqual(model.tone[0], [])
        self.assertEqual(model.lines[0].counters["BURSTS"], 1)

    def test_bit_set_after_the_closing_message_keeps_the_stream(self):
        model = trained_model(detect())
        self.flagged_window(model)
        model.write(ENABLE, 3)
        self.assertEqual(len(model.tone[0]), 256)

    def test_retired_window_is_unaffected(self):
        model = trained_model(detect())
        model.write(ENABLE, 3)
        stored, replica = quiet_window()
        send_window(model, 0, 1, stored)
        send_window(model, 0, 2, stored[:100])
        send_replica(model, 0, 1, with_bursts(replica, [10])[:16 * 20])
        send_replica(model, 0, 2, replica[:10])
        self.assertEqual(model.erase[0][1:], [(160, 16, 0, 1), (0, 0, 1, 0)])
        self.assertEqual(model.lines[0].counters["FLAGGED"], 1)
        self.assertEqual(model.lines[0].counters["LATE"], 1)


def single_lane(line, values, number=0, first_at=(0,), after=None):
    beats = []
    for index, value in enumerate(values):
        beats.append(im.Beat(0, 0, [(line, value, int(index in first_at), number)]))
    if after:
        beats[0].after = after
    return beats


class ScheduleTest(unittest.TestCase):
    def limit_case(self, replica_after):
        # W0 holds 1000, W1 holds -1000 and the replica matches W0, so any
        # overwritten word would show as energy.
        beats_in = (single_lane(0, [1000] * 8192, 0)
                    + single_lane(0, [0xFC18] * 4096, 1))
        beats_replica = single_lane(0, [1000] * 8192, 0, after=replica_after)
        writes = [(0, ENABLE, 1)]
        return im.run_case(beats_in, beats_replica, writes)

    def test_replica_first_exactly_at_the_limit(self):
        # input beat 10240 carries W1 sample 2048, which reopens W0's word 0
        model = self.limit_case(10241)
        self.assertEqual(model.replicas_accepted[0], model.samples_accepted[10240])
        self.assertEqual(model.erase[0], [(0, 0, 1, 1)])
        self.assertEqual(model.lines[0].floors[1], 0)
        self.assertEqual(model.lines[0].counters["LATE"], 0)
        # the prefetched words of W0 are released, so the input is never held
        self.assertEqual(model.samples_accepted[-1], len(model.samples_accepted) - 1)

    def test_replica_first_one_beat_after_the_limit(self):
        model = self.limit_case(10242)
        self.assertEqual(model.replicas_accepted[0], model.samples_accepted[10241])
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)])
        self.assertEqual(model.lines[0].counters["LATE"], 1)
        self.assertEqual(model.lines[0].counters["WINDOWS"], 0)

    def test_stalled_replica_times_out(self):
        beats_in = (single_lane(0, [1000] * 8192, 0)
                    + single_lane(0, [0] * 8192, 1))
        beats_replica = single_lane(0, [1000] * 200, 0, after=9000)
        model = im.run_case(beats_in, beats_replica, [(0, ENABLE, 1)])
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)])
        # held at the first word past the replica's four prefetched words
        blocked = 8192 + 2048 + 200 + 4 * im.PREFETCH_WORDS
        waited = model.samples_accepted[blocked] - model.samples_accepted[blocked - 1]
        self.assertTrue(im.STALL_TIMEOUT < waited < im.STALL_TIMEOUT + 8)

    def test_replica_resuming_near_the_timeout_is_ambiguous(self):
        beats_in = (single_lane(0, [1000] * 8192, 0)
                    + single_lane(0, [0] * 8192, 1))
        beats_replica = single_lane(0, [1000] * 400, 0, after=9000)
        beats_replica[200].after = 8192 + 2048 + 200
        beats_replica[200].gap = 200
        with self.assertRaises(im.AmbiguousCase):
            im.run_case(beats_in, beats_replica, [(0, ENABLE, 1)])

    def test_storm_of_short_windows_is_held_to_the_port(self):
        # both lanes of every beat start a window of line 0, so each beat
        # retires two windows while the port sends one message a cycle
        beats_in = [im.Beat(0, 0, [(0, 0, 1, 2 * index % 4), (0, 0, 1, (2 * index + 1) % 4)])
                    for index in range(100)]
        model = im.run_case(beats_in, [], [(0, ENABLE, 1)])
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)] * 199)
        self.assertEqual(model.lines[0].counters["LATE"], 199)
        self.assertEqual(model.lines[0].counters["MISPLACED"], 199)
        self.assertGreater(model.samples_accepted[-1], 190)
        # the last window stays open
        self.assertEqual(model.open_windows(model.lines[0], model.port_free + 1), 1)


class ClosingHoldTest(unittest.TestCase):
    # Line 0 stores W (number 0), then four one-sample windows numbered 1,
    # 2, 3 and 1 and 64 samples of X (number 2), so X's first beat takes
    # line 0 to six open windows behind W.
    X_BEAT = 8196

    def case(self, replica_samples=0, stray_gap=None):
        # replica_samples of W's replica come after W; a stray replica first
        # for the retired number 3 is offered stray_gap cycles after X's
        # first beat
        beats_in = single_lane(0, [1000] * 8192, 0)
        beats_in += [im.Beat(0, 0, [(0, 0, 1, number)]) for number in (1, 2, 3, 1)]
        beats_in += single_lane(0, [0] * 64, 2)
        beats_replica = []
        if replica_samples:
            beats_replica = single_lane(0, [1000] * replica_samples, 0, after=8192)
            beats_in[8192].after = replica_samples
        if stray_gap is not None:
            beats_replica.append(im.Beat(self.X_BEAT + 1, stray_gap, [(0, 0, 1, 3)]))
        return im.run_case(beats_in, beats_replica, [(0, ENABLE, 1)])

    def held(self, model):
        return model.samples_accepted[self.X_BEAT + 1] - model.samples_accepted[self.X_BEAT]

    def test_waiting_window_is_retired_as_late(self):
        model = self.case()
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)] * 5)
        self.assertEqual(model.lines[0].counters["LATE"], 5)
        self.assertEqual(len(model.samples_accepted), self.X_BEAT + 64)
        self.assertTrue(im.HOLD_TIMEOUT < self.held(model) < im.HOLD_TIMEOUT + 16)

    def test_stalled_window_is_retired(self):
        model = self.case(replica_samples=100)
        self.assertIsNotNone(model.lines[0].entries[0].replica_cycle)
        self.assertIsNone(model.lines[0].replica)
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)] * 5)
        self.assertTrue(im.HOLD_TIMEOUT < self.held(model) < im.HOLD_TIMEOUT + 16)

    def test_dropped_replica_sample_restarts_the_count(self):
        model = self.case(stray_gap=20)
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)] * 5)
        self.assertTrue(im.HOLD_TIMEOUT + 19 < self.held(model) < im.HOLD_TIMEOUT + 36)

    def test_replica_sample_next_to_the_timeout_is_ambiguous(self):
        for gap in (im.HOLD_TIMEOUT - 50, im.HOLD_TIMEOUT + 30):
            with self.assertRaises(im.AmbiguousCase):
                self.case(stray_gap=gap)

    def test_count_falling_below_the_limit_next_to_the_timeout_is_ambiguous(self):
        model = im.ImpulseModel()
        line = model.lines[0]
        line.hold_count = 20
        model.closing_hold(20, True)
        self.assertIsNone(line.hold_count)
        line.hold_count = im.HOLD_TIMEOUT - 50
        with self.assertRaises(im.AmbiguousCase):
            model.closing_hold(21, True)

    def test_cycle_without_a_beat_keeps_the_count(self):
        model = im.ImpulseModel()
        line = model.lines[0]
        line.started = im.OPEN_LIMIT
        line.hold_count = 100
        model.closing_hold(5, False)
        self.assertEqual(line.hold_count, 100)
        model.closing_hold(6, True)
        self.assertEqual(line.hold_count, 101)
        line.started = im.OPEN_LIMIT - 1
        model.closing_hold(7, False)
        self.assertIsNone(line.hold_count)

    def test_withdrawn_beats_do_not_stop_the_timeout(self):
        # the sender lowers sample_valid in every 200th cycle of the wait
        beats_in = single_lane(0, [1000] * 8192, 0)
        beats_in += [im.Beat(0, 0, [(0, 0, 1, number)]) for number in (1, 2, 3, 1)]
        beats_in += single_lane(0, [0] * 64, 2)
        model = im.run_case(beats_in, [], [(0, ENABLE, 1)], pause_every=200)
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)] * 5)
        self.assertEqual(len(model.samples_accepted), self.X_BEAT + 64)
        self.assertTrue(im.HOLD_TIMEOUT + 1 < self.held(model) < im.HOLD_TIMEOUT + 16)

    def test_three_short_windows_are_not_held(self):
        # five open windows: W stays open and the input is never held
        beats_in = single_lane(0, [1000] * 8192, 0)
        beats_in += [im.Beat(0, 0, [(0, 0, 1, number)]) for number in (1, 2, 3)]
        beats_in += single_lane(0, [0] * 64, 2)
        model = im.run_case(beats_in, [], [(0, ENABLE, 1)])
        self.assertEqual(model.erase[0], [])
        self.assertEqual(model.samples_accepted[-1], len(beats_in) - 1)


class MarkPortTest(unittest.TestCase):
    # Line 0's window P ends at cycle 100 with three retired windows behind
    # it, and W's replica starts at once, so W's block 0 is decided at 108.
    # Lines 1 to 3 retire a one-sample window in every cycle.
    def events(self):
        events = [(cycle, line, "closing") for cycle in range(60, 160) for line in (1, 2, 3)]
        events += [(100, 0, "decision")] + [(100, 0, "closing")] * 3 + [(108, 0, "decision")]
        events.sort(key=lambda event: event[0])
        spans = [[[0, 100], [100, None]], [], [], []]
        return events, spans

    def latency(self, ranked):
        events, spans = self.events()
        leaves = im.mark_port(events, spans, ranked)
        for line in range(4):
            mine = [leave for (_, owner, _), leave in zip(events, leaves) if owner == line]
            self.assertEqual(mine, sorted(mine))
        index = events.index((108, 0, "decision"))
        return leaves[index] - 108

    def test_turns_alone_delay_the_decision(self):
        self.assertGreater(self.latency(False), 14)

    def test_ranks_keep_the_decision_within_14_edges(self):
        self.assertLessEqual(self.latency(True), 14)

    def test_rank_order(self):
        self.assertEqual(im.port_rank([(0, "closing"), (1, "decision")], False), 0)
        self.assertEqual(im.port_rank([(0, "closing")], True), 1)
        self.assertEqual(im.port_rank([(0, "closing")], False), 2)


class ReplicaScheduleTest(unittest.TestCase):
    def same_edge_case(self, first_on_input):
        # W0 compared in full, then W1's sample 0 and its replica first taken
        # in one cycle; W1 starts with first, or after sample 8,191 without
        beats_in = (single_lane(0, [1000] * 8192, 0)
                    + single_lane(0, [1000] * 8192, 1, first_at=(0,) if first_on_input else ()))
        beats_replica = single_lane(0, [1000] * 8192, 0, after=8192)
        window1 = single_lane(0, [1000] * 8192, 1, after=8193)
        for index, beat in enumerate(window1[1:], 1):
            beat.after = 8193 + index
        beats_in[8192].after = 8192
        beats_in[8192].gap = 2
        model = im.run_case(beats_in, beats_replica + window1, [(0, ENABLE, 1)])
        self.assertEqual(model.replicas_accepted[8192], model.samples_accepted[8192])
        return model

    def test_replica_first_with_its_window_sample_0_starts_it(self):
        for first_on_input in (True, False):
            model = self.same_edge_case(first_on_input)
            self.assertEqual(model.erase[0], [(0, 0, 1, 1), (0, 0, 1, 1)])
            self.assertEqual(model.lines[0].counters["WINDOWS"], 2)

    def silent_case(self, resume_gap=None):
        # line 0 stops after sample 999, or resumes resume_gap cycles later,
        # its replica offers sample 1,000, and line 1's replica comes behind
        # it on the stream
        beats_in = single_lane(0, [1000] * 1000, 0)
        if resume_gap is not None:
            tail = single_lane(0, [1000] * 7192, 0, first_at=())
            tail[0].gap = resume_gap
            beats_in += tail
        lines_in = len(beats_in)
        beats_in += single_lane(1, [1000] * 8192, 0)
        beats_replica = single_lane(0, [1000] * 1001, 0) + single_lane(1, [1000] * 8192, 0)
        for index in range(1001):
            beats_replica[index].after = min(index, 999) + 1
        beats_replica[1001].after = lines_in + 8192
        writes = [(0, ENABLE, 1), (0, ENABLE + 0x40, 1)]
        return im.run_case(beats_in, beats_replica, writes)

    def test_silent_line_times_out_and_frees_the_stream(self):
        model = self.silent_case()
        self.assertEqual(model.erase[0], [(0, 0, 1, 0)])
        self.assertEqual(model.erase[1], [(0, 0, 1, 1)])
        self.assertEqual(model.lines[0].counters["LATE"], 1)
        waited = model.replicas_accepted[1000] - model.replicas_accepted[999]
        self.assertTrue(im.SUPPLY_TIMEOUT <= waited < im.SUPPLY_TIMEOUT + 8)

    def test_input_resuming_near_the_supply_timeout_is_ambiguous(self):
        with self.assertRaises(im.AmbiguousCase):
            self.silent_case(resume_gap=im.SUPPLY_TIMEOUT - 50)

    def test_input_resuming_well_before_the_supply_timeout(self):
        model = self.silent_case(resume_gap=20)
        self.assertEqual(model.erase[0], [])
        self.assertEqual(model.lines[0].replica_k, 1001)
        self.assertEqual(model.erase[1], [(0, 0, 1, 1)])

    def silent_first_case(self, sent):
        # line 1 stores a whole window, line 0 sends sent samples of its
        # window and stops, and line 0's replica first comes 6 cycles later
        # with samples 1 to 99, ahead of line 1's replica
        beats_in = single_lane(1, [1000] * 8192, 0) + single_lane(0, [1000] * sent, 1)
        beats_replica = single_lane(0, [1000] * 100, 1, after=8192 + sent)
        beats_replica[0].gap = 6
        beats_replica += single_lane(1, [1000] * 8192, 0)
        writes = [(0, ENABLE, 1), (0, ENABLE + 0x40, 1)]
        return im.run_case(beats_in, beats_replica, writes)

    def test_replica_first_of_a_silent_line_times_out(self):
        for sent in (1, 2, 3):
            model = self.silent_first_case(sent)
            self.assertEqual(model.erase[0], [(0, 0, 1, 0)])
            self.assertEqual(model.lines[0].counters["LATE"], 1)
            self.assertEqual(model.erase[1], [(0, 0, 1, 1)])
            waited = model.replicas_accepted[sent] - model.replicas_accepted[sent - 1]
            self.assertTrue(im.SUPPLY_TIMEOUT <= waited < im.SUPPLY_TIMEOUT + 8)

    def test_supply_timeout_next_to_a_block_end_is_ambiguous(self):
        # the input stops at sample 997, so block 61 ends at the last whole
        # word that it has sent
        beats_in = single_lane(0, [1000] * 998, 0)
        beats_replica = single_lane(0, [1000] * 999, 0, after=998)
        with self.assertRaises(im.AmbiguousCase):
            im.run_case(beats_in, beats_replica, [(0, ENABLE, 1)])


class TonesOffScheduleTest(unittest.TestCase):
    # A trained window 0 on line 0 with a burst in block 100, its replica
    # after the window, and idle input beats that let a write be placed
    # by input progress up to the closing message at about cycle 16,384.
    def case(self, write_after, data):
        stored, replica = quiet_window()
        beats_in = single_lane(0, stored, 0) + [im.Beat(0, 0, []) for _ in range(10000)]
        beats_replica = single_lane(0, with_bursts(replica, [100]), 0, after=8192)
        writes = [(0, 0x2000 + 8 * row + 4 * half, 0) for row in range(256) for half in range(2)]
        writes += [(0, ENABLE, 1), (write_after, ENABLE, data)]
        model = im.run_case(beats_in, beats_replica, writes)
        im.check_write_timing(beats_in, beats_replica, writes, model)
        return model

    def test_bit_set_well_before_the_closing_message(self):
        model = self.case(12000, 3)
        self.assertEqual(model.tone[0], [])
        self.assertEqual(model.lines[0].counters["BURSTS"], 1)
        self.assertEqual(model.read(ENABLE), 3)

    def test_bit_set_well_after_the_closing_message(self):
        model = self.case(16600, 3)
        self.assertEqual(len(model.tone[0]), 256)

    def test_bit_changed_next_to_the_closing_message_is_ambiguous(self):
        closing = [cycle for cycle, kind in self.case(12000, 3).events[0] if kind == "tones"]
        self.assertEqual(len(closing), 1)
        for after in (closing[0] - 40, closing[0] - 8, closing[0] + 20):
            with self.assertRaises(im.AmbiguousCase):
                self.case(after, 3)

    def test_write_keeping_both_bits_next_to_the_closing_message(self):
        model = self.case(16380, 1)
        self.assertEqual(len(model.tone[0]), 256)


class CaseFileTest(unittest.TestCase):
    def test_beat_packing(self):
        lanes = [(2, 0x8001, 1, 3), (1, 0x1234, 0, 0)]
        word = im.pack_beat(7, 9, lanes)
        self.assertEqual(word >> 72, 7)
        self.assertEqual(word >> 56 & 0xFFFF, 9)
        self.assertEqual(word >> 54 & 3, 3)
        self.assertEqual(word >> 52 & 3, 1)
        self.assertEqual(word >> 48 & 0xF, 0b0110)
        self.assertEqual(word >> 44 & 0xF, 0b0011)
        self.assertEqual(word & 0xFFFFFFFF, 0x12348001)
        self.assertEqual(im.unpack_beat(word), (7, 9, lanes))


if __name__ == "__main__":
    unittest.main()
