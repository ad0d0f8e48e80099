# ----------------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ----------------------------------------------------------------------------
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import msr_model as msr  # noqa: E402

SIZE = msr.SIZE
UNITY = 16384
FLAT_KERNEL = [[511, 0, 0], [0, 0, 0], [0, 0, 0]]


def field(value=0):
    return np.full((SIZE, SIZE), value, dtype=np.int64)


def kernel_with(u, v, value, center=0):
    kernel = [[0, 0, 0], [0, 0, 0], [0, 0, 0]]
    kernel[0][0] = center
    kernel[u][v] = value
    return kernel


# ----------------------------------------------------------------------------
# Stimulus words
# ----------------------------------------------------------------------------
class Words:
    def __init__(self):
        self.words = []

    def pixel(self, data, idle=0, frame=0, line=0, phase=0):
        self.words.append(msr.pixel_word(int(data), idle, frame, line, phase))
        return self

    def command(self, code):
        self.words.append(msr.command_word(code))
        return self

    def subframe(self, phase, raw, idle=0, start=0, stop=msr.PIXELS):
        flat = np.asarray(raw).reshape(-1)
        for index in range(start, stop):
            first = index == 0
            line = index % SIZE == 0 and not first
            self.pixel(flat[index], idle if index == start else 0, first, line, phase)
        return self

    def frame(self, raws, idle=8704):
        self.subframe(0, raws[0], idle)
        for phase in range(1, 4):
            self.subframe(phase, raws[phase], 8704)
        return self


def scene(seed):
    rng = np.random.default_rng(seed)
    return [rng.integers(1000, 15000, (SIZE, SIZE)) for _ in range(4)]


def maps(seed):
    rng = np.random.default_rng(seed)
    gain = rng.integers(13000, 20000, (SIZE, SIZE))
    offset = rng.integers(-400, 401, (SIZE, SIZE))
    return gain, offset


def reference_frame(raws, gain, offset, config):
    # chain the subframes by hand: correct with the map on entry, then update
    corrected = []
    for raw in raws:
        y = msr.correct(raw, gain, offset)
        corrected.append(y)
        if config.update_enable:
            offset = msr.update(offset, y, config.step)
    return msr.deconvolve(msr.interleave(corrected), config.kernel), offset


# ----------------------------------------------------------------------------
# Corrector
# ----------------------------------------------------------------------------
class CorrectorTest(unittest.TestCase):
    def test_full_scale_gain_max(self):
        # p = 65535 * 16383 = 1,073,659,905, s = p + 2048 = 1,073,661,953
        # s >>> 12 = 262,124 (262,124 * 4096 = 1,073,659,904), clamped to 65535
        self.assertEqual(int(msr.correct_raw(16383, 65535, 0)), 262124)
        self.assertEqual(int(msr.correct(16383, 65535, 0)), 65535)
        # the most negative offset cannot pull it down: 262,124 - 8,192 = 253,932
        self.assertEqual(int(msr.correct_raw(16383, 65535, -32768)), 253932)
        self.assertEqual(int(msr.correct(16383, 65535, -32768)), 65535)

    def test_full_scale_unity_gain(self):
        # g = 1.0: p = 16384 * 16383 = 268,419,072, s = 268,421,120
        # s / 4096 = 65,532.5, floor 65532 (y = 4x)
        self.assertEqual(int(msr.correct(16383, UNITY, 0)), 65532)
        # o = 12: s = 268,421,120 + 12,288 = 268,433,408 = 65,535.5 * 4096
        self.assertEqual(int(msr.correct_raw(16383, UNITY, 12)), 65535)
        # o = 14: s = 268,435,456 = 2^28, 65536 saturates to 65535
        self.assertEqual(int(msr.correct_raw(16383, UNITY, 14)), 65536)
        self.assertEqual(int(msr.correct(16383, UNITY, 14)), 65535)

    def test_saturation_to_zero(self):
        # x = 0, o = -3: s = -3,072 + 2,048 = -1,024, >>> 12 = -1, clamped to 0
        self.assertEqual(int(msr.correct_raw(0, UNITY, -3)), -1)
        self.assertEqual(int(msr.correct(0, UNITY, -3)), 0)
        # x = 2047, o = -32768: s = 33,538,048 - 33,554,432 + 2,048 = -14,336
        # -14,336 / 4096 = -3.5, floor -4, clamped to 0
        self.assertEqual(int(msr.correct_raw(2047, UNITY, -32768)), -4)
        self.assertEqual(int(msr.correct(2047, UNITY, -32768)), 0)
        # o = -2: s = 0, exactly 0
        self.assertEqual(int(msr.correct_raw(0, UNITY, -2)), 0)

    def test_rounding_half_up(self):
        # x = 1, g = 1.0: y = 4 + o/4 before rounding
        # o = 2: 4.5 -> s = 16,384 + 2,048 + 2,048 = 20,480 = 5 * 4096 -> 5
        self.assertEqual(int(msr.correct(1, UNITY, 2)), 5)
        # o = -6: 2.5 -> s = 16,384 - 6,144 + 2,048 = 12,288 = 3 * 4096 -> 3
        self.assertEqual(int(msr.correct(1, UNITY, -6)), 3)
        # o = 1: 4.25 -> s = 19,456, floor(4.75) = 4
        self.assertEqual(int(msr.correct(1, UNITY, 1)), 4)
        # o = -3: 3.25 -> s = 15,360, floor(3.75) = 3
        self.assertEqual(int(msr.correct(1, UNITY, -3)), 3)


# ----------------------------------------------------------------------------
# Updater
# ----------------------------------------------------------------------------
class UpdaterTest(unittest.TestCase):
    def center_update(self, center, above, below, left, right, offset, step):
        y = field(1000)
        y[20, 20] = center
        y[19, 20] = above
        y[21, 20] = below
        y[20, 19] = left
        y[20, 21] = right
        return int(msr.update(field(offset), y, step)[20, 20])

    def test_saturation_low(self):
        # Y = 65535 among zeros: e = 4 * 65535 = 262,140, k = 2: d = 65,535
        # o' = -100 - 65,535 = -65,635, clamped to -32768
        y = field(0)
        y[10, 10] = 65535
        new = msr.update(field(-100), y, 2)
        self.assertEqual(int(msr.update_raw(field(-100), y, 2)[10, 10]), -65635)
        self.assertEqual(int(new[10, 10]), -32768)
        # neighbour above: e = -65,535, d = floor(-16,383.75) = -16,384
        self.assertEqual(int(new[9, 10]), -100 + 16384)

    def test_saturation_high(self):
        # Y = 0 among 65535: e = -262,140, k = 2: d = -65,535
        # o' = 100 + 65,535 = 65,635, clamped to 32767
        y = field(65535)
        y[10, 10] = 0
        self.assertEqual(int(msr.update_raw(field(100), y, 2)[10, 10]), 65635)
        self.assertEqual(int(msr.update(field(100), y, 2)[10, 10]), 32767)

    def test_shift_step_2(self):
        # e = 4 * 1000 - (1005 + 1000 + 1000 + 1000) = -5, d = floor(-1.25) = -2
        self.assertEqual(self.center_update(1000, 1005, 1000, 1000, 1000, 0, 2), 2)
        # e = +5, d = floor(1.25) = 1
        self.assertEqual(self.center_update(1000, 995, 1000, 1000, 1000, 0, 2), -1)
        # e = -1, d = -1 (a shift toward zero would give 0)
        self.assertEqual(self.center_update(1000, 1001, 1000, 1000, 1000, 0, 2), 1)
        # e = -4, d = -1 exactly
        self.assertEqual(self.center_update(1000, 1004, 1000, 1000, 1000, 0, 2), 1)

    def test_shift_step_8(self):
        # e = -1: d = floor(-1/256) = -1
        self.assertEqual(self.center_update(1000, 1001, 1000, 1000, 1000, 0, 8), 1)
        # e = 255: d = 0
        self.assertEqual(self.center_update(1000, 745, 1000, 1000, 1000, 0, 8), 0)
        # e = 256: d = 1
        self.assertEqual(self.center_update(1000, 744, 1000, 1000, 1000, 0, 8), -1)
        # e = -256: d = -1; e = -257: d = floor(-1.004) = -2
        self.assertEqual(self.center_update(1000, 1256, 1000, 1000, 1000, 0, 8), 1)
        self.assertEqual(self.center_update(1000, 1257, 1000, 1000, 1000, 0, 8), 2)
        # e = 4 * 0 - 4 * 65535 = -262,140: d = floor(-1023.98) = -1024
        self.assertEqual(self.center_update(0, 65535, 65535, 65535, 65535, 0, 8), 1024)

    def test_edge_replication_corners(self):
        # corner (0, 0): rows -1 and columns -1 read the corner itself
        # S = 100 + 20 + 100 + 40 = 260, e = 400 - 260 = 140, k = 2: d = 35
        y = field(0)
        y[0, 0] = 100
        y[1, 0] = 20
        y[0, 1] = 40
        self.assertEqual(int(msr.update(field(0), y, 2)[0, 0]), -35)
        # corner (63, 63): above 8, below and right read the corner (100),
        # left 12: S = 220, e = 400 - 220 = 180, d = 45
        y = field(0)
        y[63, 63] = 100
        y[62, 63] = 8
        y[63, 62] = 12
        self.assertEqual(int(msr.update(field(0), y, 2)[63, 63]), -45)
        # corner (0, 63): above and right read the corner
        # S = 100 + 4 + 16 + 100 = 220, e = 180, d = 45
        y = field(0)
        y[0, 63] = 100
        y[1, 63] = 4
        y[0, 62] = 16
        self.assertEqual(int(msr.update(field(0), y, 2)[0, 63]), -45)
        # corner (63, 0): below and left read the corner
        # S = 24 + 100 + 100 + 0 = 224, e = 176, d = 44
        y = field(0)
        y[63, 0] = 100
        y[62, 0] = 24
        self.assertEqual(int(msr.update(field(0), y, 2)[63, 0]), -44)

    def test_edge_replication_sides(self):
        # middle of each side: one neighbour is the pixel itself
        # Y = 400 with its inner neighbour 0 and the two along the edge 0:
        # S = 400 + 0 + 0 + 0, e = 1600 - 400 = 1200, k = 4: d = 75
        for row, column in ((0, 30), (63, 30), (30, 0), (30, 63)):
            y = field(0)
            y[row, column] = 400
            self.assertEqual(int(msr.update(field(0), y, 4)[row, column]), -75,
                             "pixel (%d, %d)" % (row, column))


# ----------------------------------------------------------------------------
# Interleave, beats and map words
# ----------------------------------------------------------------------------
class InterleaveTest(unittest.TestCase):
    def test_each_phase(self):
        # pixel (3, 5) of phase p lands at (6 + a, 10 + b)
        # (a, b) = (0, 0), (0, 1), (1, 1), (1, 0) for p = 0 to 3
        subframes = [field(0) for _ in range(4)]
        for phase in range(4):
            subframes[phase][3, 5] = 100 + phase
        frame = msr.interleave(subframes)
        self.assertEqual(int(frame[6, 10]), 100)
        self.assertEqual(int(frame[6, 11]), 101)
        self.assertEqual(int(frame[7, 11]), 102)
        self.assertEqual(int(frame[7, 10]), 103)
        self.assertEqual(int(np.count_nonzero(frame)), 4)

    def test_beat_order(self):
        # beat n = 128 i + c holds F(2i, c) in bits 15:0 and F(2i+1, c) in 31:16
        # F(6, 10) and F(7, 10) go to beat 3 * 128 + 10 = 394
        image = np.zeros((128, 128), dtype=np.int64)
        image[6, 10] = 0x1234
        image[7, 10] = 0xABCD
        image[127, 127] = 0xFFFF
        beats = msr.frame_beats(image)
        self.assertEqual(len(beats), 8192)
        self.assertEqual(int(beats[394]), 0xABCD1234)
        self.assertEqual(int(beats[8191]), 0xFFFF0000)
        self.assertEqual(int(np.count_nonzero(beats)), 2)

    def test_map_words(self):
        # pixel (2, 7) is word 16 * 2 + 1 = 33, bits 63:48
        # offset -1 is 0xFFFF there, and reads back signed
        pixels = field(0)
        pixels[2, 7] = -1
        pixels[0, 0] = 0x7FFF
        words = msr.pack_map(pixels)
        self.assertEqual(int(words[33]), 0xFFFF000000000000)
        self.assertEqual(int(words[0]), 0x7FFF)
        self.assertTrue(np.array_equal(msr.unpack_map(words, True), pixels))


# ----------------------------------------------------------------------------
# Kernel
# ----------------------------------------------------------------------------
class KernelTest(unittest.TestCase):
    def flat(self, value, kernel):
        return msr.deconvolve(np.full((128, 128), value, dtype=np.int64), kernel)

    def test_full_scale_round_half(self):
        # 65535 * 256 = 16,776,960, + 256 = 2^24, >>> 9 = 32768 (32767.5 up)
        out = self.flat(65535, kernel_with(0, 0, 256))
        self.assertTrue(np.all(out == 32768))
        # 65535 * 511 = 33,488,385, + 256 = 33,488,641, >>> 9 = 65407
        out = self.flat(65535, kernel_with(0, 0, 511))
        self.assertTrue(np.all(out == 65407))

    def test_saturation_high(self):
        # W(0,0) = 511, W(0,1) = 1: K = 65535 * (511 + 2) = 33,619,455
        # (K + 256) / 512 = 65,663.5, clamped to 65535
        out = self.flat(65535, [[511, 1, 0], [0, 0, 0], [0, 0, 0]])
        self.assertTrue(np.all(out == 65535))

    def test_saturation_low(self):
        # W(1,1) = -1 only: K = -4 * 65535 = -262,140, + 256 = -261,884
        # >>> 9 = -512, clamped to 0
        out = self.flat(65535, kernel_with(1, 1, -1))
        self.assertTrue(np.all(out == 0))
        # W = -512 on every four-pixel term: K = -512 * 16 * 65535
        kernel = [[0, 0, 0], [0, -512, -512], [0, -512, -512]]
        self.assertTrue(np.all(self.flat(65535, kernel) == 0))

    def test_half_scale_negative(self):
        # F = 32768: each four-pixel pre-sum is 131,072 = 2^17
        # K = 32768 * 511 - 64 * 131,072 = 16,744,448 - 8,388,608 = 8,355,840
        # (K + 256) >>> 9 = floor(16,320.5) = 16320
        # a signed 18-bit pre-sum would read -131,072: K = 25,133,056, out 49088
        for u, v in ((1, 1), (1, 2), (2, 1), (2, 2)):
            out = self.flat(32768, kernel_with(u, v, -64, center=511))
            self.assertTrue(np.all(out == 16320), "W(%d,%d)" % (u, v))
        sums = msr.presums(np.full((128, 128), 32768, dtype=np.int64))
        self.assertEqual(int(sums[1, 1][64, 64]), 131072)

    def test_geometry(self):
        # impulse of 1000 at (60, 60): output at (60 + u, 60 + v) sees it once
        # with W(u, v) = 100: (100,000 + 256) >>> 9 = 195
        image = np.zeros((128, 128), dtype=np.int64)
        image[60, 60] = 1000
        for u in range(3):
            for v in range(3):
                out = msr.deconvolve(image, kernel_with(u, v, 100))
                for row, column in ((60 + u, 60 + v), (60 - u, 60 - v),
                                    (60 + u, 60 - v), (60 - u, 60 + v)):
                    self.assertEqual(int(out[row, column]), 195, "W(%d,%d)" % (u, v))
                self.assertEqual(int(np.count_nonzero(out)), len({u, -u}) * len({v, -v}))

    def test_edge_replication(self):
        # impulse of 1000 on an edge pixel, W(2,2) = 100
        # at the corner (0, 0): F(-2, -2) reads F(0, 0), K = 100,000 -> 195
        # at (1, 1): F(-1, -1) reads F(0, 0) -> 195
        # at (0, 1): F(-2, -1) reads F(0, 0) -> 195
        kernel = kernel_with(2, 2, 100)
        for row, column in ((0, 0), (0, 127), (127, 0), (127, 127)):
            image = np.zeros((128, 128), dtype=np.int64)
            image[row, column] = 1000
            out = msr.deconvolve(image, kernel)
            inward_row = 1 if row == 0 else -1
            inward_column = 1 if column == 0 else -1
            for step_row, step_column in ((0, 0), (1, 1), (0, 1), (1, 0)):
                place = (row + step_row * inward_row, column + step_column * inward_column)
                self.assertEqual(int(out[place]), 195, "corner %s at %s" % ((row, column), place))
        # impulse in the middle of each side, W(2,0) = 100 across the edge
        # at (0, 64): F(-2, 64) reads F(0, 64) -> 195, at (1, 64): F(-1, 64) -> 195
        for row, column, kernel in ((0, 64, kernel_with(2, 0, 100)),
                                    (127, 64, kernel_with(2, 0, 100)),
                                    (64, 0, kernel_with(0, 2, 100)),
                                    (64, 127, kernel_with(0, 2, 100))):
            image = np.zeros((128, 128), dtype=np.int64)
            image[row, column] = 1000
            out = msr.deconvolve(image, kernel)
            if column == 64:
                inside = (1 if row == 0 else 126, column)
            else:
                inside = (row, 1 if column == 0 else 126)
            self.assertEqual(int(out[row, column]), 195, "side %s" % ((row, column),))
            self.assertEqual(int(out[inside]), 195, "side %s inside" % ((row, column),))


# ----------------------------------------------------------------------------
# Frame sequence
# ----------------------------------------------------------------------------
class SequenceTest(unittest.TestCase):
    def setUp(self):
        self.gain, self.offset = maps(7)
        self.config = msr.Config(4, 1, FLAT_KERNEL)

    def run_model(self, words, configs=None):
        configs = configs or [self.config]
        return msr.run(self.gain, self.offset, configs, words.words)

    def test_full_frame(self):
        # each subframe is corrected with the map its predecessor left
        raws = scene(1)
        result = self.run_model(Words().frame(raws, idle=0))
        image, offset = reference_frame(raws, self.gain, self.offset, self.config)
        self.assertEqual(len(result.images), 1)
        self.assertTrue(np.array_equal(result.images[0], image))
        self.assertTrue(np.array_equal(result.offset, offset))
        self.assertEqual(result.errors, 0)
        self.assertEqual(result.aborted, 0)

    def test_update_disabled(self):
        config = msr.Config(4, 0, FLAT_KERNEL)
        raws = scene(2)
        result = self.run_model(Words().frame(raws, idle=0), [config])
        self.assertTrue(np.array_equal(result.offset, self.offset))
        image, _ = reference_frame(raws, self.gain, self.offset, config)
        self.assertTrue(np.array_equal(result.images[0], image))

    def test_short_line(self):
        # in_line at pixel 10 of line 20, after 200 idle cycles
        raws = scene(3)
        words = Words().subframe(0, raws[0], 0, stop=20 * SIZE + 10)
        words.pixel(5, 200, line=1)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.SHORT_LINE)
        self.assertEqual(result.aborted, 1)

    def test_long_line(self):
        raws = scene(4)
        words = Words().subframe(0, raws[0], 0, stop=3 * SIZE)
        words.pixel(5, 200)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.LONG_LINE)
        self.assertEqual(result.aborted, 1)

    def test_line_count(self):
        # in_frame after 10 lines, then a pixel after the 64th line
        raws = scene(5)
        words = Words().subframe(0, raws[0], 0, stop=10 * SIZE)
        words.subframe(1, raws[1], 200, stop=SIZE)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.LINE_COUNT)
        words = Words().subframe(0, raws[0], 0)
        words.pixel(5, 200, line=1)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.LINE_COUNT)
        self.assertEqual(result.aborted, 1)

    def test_two_causes(self):
        # in_frame inside line 10 is early in the line and after too few lines
        raws = scene(22)
        words = Words().subframe(0, raws[0], 0, stop=10 * SIZE + 5)
        words.subframe(1, raws[1], 200, stop=SIZE)
        self.assertEqual(self.run_model(words).errors, msr.SHORT_LINE | msr.LINE_COUNT)
        # a 65th pixel in line 63 without in_line is too long and too late
        words = Words().subframe(0, raws[0], 0).pixel(5, 200)
        self.assertEqual(self.run_model(words).errors, msr.LONG_LINE | msr.LINE_COUNT)

    def test_phase_order(self):
        raws = scene(6)
        words = Words().subframe(0, raws[0], 0).subframe(2, raws[2], 8704, stop=SIZE)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.PHASE_ORDER)
        self.assertEqual(result.aborted, 1)

    def test_wait_for_phase_0(self):
        # after an error, phase 1 and untagged pixels are dropped silently,
        # and a later phase 0 subframe starts a frame that completes
        raws = scene(8)
        words = Words().subframe(0, raws[0], 0, stop=SIZE + 5)
        words.pixel(5, 200, line=1)
        words.subframe(1, raws[1], 8704, stop=3 * SIZE)
        words.subframe(0, raws[0], 0, start=SIZE, stop=2 * SIZE)
        words.frame(raws)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.SHORT_LINE)
        self.assertEqual(result.aborted, 1)
        # only word (0, 0) was updated, by pixels (1, 0) to (1, 3)
        y = msr.correct(raws[0], self.gain, self.offset)
        offset = self.offset.copy()
        offset[0, 0:4] = msr.update(self.offset, y, 4)[0, 0:4]
        image, offset = reference_frame(raws, self.gain, offset, self.config)
        self.assertTrue(np.array_equal(result.images[0], image))
        self.assertTrue(np.array_equal(result.offset, offset))

    def test_gap(self):
        # subframe 1 starts 20 cycles after subframe 0: GAP, the frame is
        # aborted and the phase 1 pixel starts nothing
        raws = scene(9)
        raws[0][61:64, :] = 16383
        gain = self.gain.copy()
        gain[61:64, :] = 20000
        words = Words().subframe(0, raws[0], 0).subframe(1, raws[1], 20)
        result = msr.run(gain, self.offset, [self.config], words.words)
        self.assertEqual(result.errors, msr.GAP)
        self.assertEqual(result.aborted, 1)
        # a phase 0 start inside the gap is also refused as a new frame
        words = Words().subframe(0, raws[0], 0).subframe(0, raws[1], 20)
        result = msr.run(gain, self.offset, [self.config], words.words)
        self.assertEqual(result.errors, msr.GAP | msr.PHASE_ORDER)
        self.assertEqual(result.unfinished, 0)
        # at 8704 cycles there is no error
        words = Words().subframe(0, raws[0], 0).subframe(1, raws[1], 8704)
        self.assertEqual(msr.run(gain, self.offset, [self.config], words.words).errors, 0)

    def test_early_frame(self):
        # a phase 0 subframe 500 cycles after subframe 3: EARLY_FRAME, the
        # sealed frame is cut and the new one starts at once
        first = scene(10)
        second = scene(11)
        words = Words().frame(first, idle=0).frame(second, idle=500)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.EARLY_FRAME)
        self.assertEqual(result.aborted, 1)
        self.assertEqual(len(result.images), 1)
        _, offset = reference_frame(first, self.gain, self.offset, self.config)
        image, _ = reference_frame(second, self.gain, offset, self.config)
        self.assertTrue(np.array_equal(result.images[0], image))
        # one lane still has 17 row pairs to send after 8,000 idle cycles
        words = Words().frame(first, idle=0).frame(second, idle=8000)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.EARLY_FRAME)
        self.assertEqual(len(result.images), 1)
        # at 8,704 cycles both frames are sent
        words = Words().frame(first, idle=0).frame(second, idle=8704)
        result = self.run_model(words)
        self.assertEqual(result.errors, 0)
        self.assertEqual(len(result.images), 2)
        self.assertEqual(result.start_gaps, [8704])
        # next to the limit the outcome is left open
        words = Words().frame(first, idle=0).frame(second, idle=8598)
        with self.assertRaisesRegex(msr.AmbiguousStimulus, "EARLY_FRAME limit"):
            self.run_model(words)

    def test_early_frame_after_slow_subframe_3(self):
        # with a pixel every fourth cycle the lanes keep up with subframe 3,
        # so a start 500 cycles later may find few row pairs left
        first = scene(10)
        words = Words()
        for phase in range(3):
            words.subframe(phase, first[phase], 8704)
        flat = first[3].reshape(-1)
        for index in range(msr.PIXELS):
            words.pixel(flat[index], 8704 if index == 0 else 3, index == 0,
                        index % SIZE == 0 and index > 0, 3)
        words.subframe(0, first[0], 500, stop=1)
        with self.assertRaisesRegex(msr.AmbiguousStimulus, "row pairs"):
            self.run_model(words)

    def test_early_frame_while_waiting(self):
        # a stray pixel after subframe 3 aborts nothing that is sealed, and a
        # phase 0 start 502 cycles after the last pixel still cuts the sealed
        # frame and starts the next at once
        first = scene(10)
        second = scene(11)
        words = Words().frame(first, idle=0).pixel(5, 200, line=1)
        words.frame(second, idle=300)
        result = self.run_model(words)
        self.assertEqual([errors for _, errors in result.events], [msr.LINE_COUNT, msr.EARLY_FRAME])
        self.assertEqual(result.aborted, 1)
        self.assertEqual(len(result.images), 1)
        _, offset = reference_frame(first, self.gain, self.offset, self.config)
        image, _ = reference_frame(second, self.gain, offset, self.config)
        self.assertTrue(np.array_equal(result.images[0], image))

    def next_subframe_0(self, raws, row):
        # subframe 0 of the next frame, 8,704 cycles after the sealed one,
        # stopped after pixel (row, 0), which comes 200 cycles after its line
        words = Words().frame(raws[0], idle=0)
        words.subframe(0, raws[1][0], 8704, stop=row * SIZE)
        words.pixel(raws[1][0][row, 0], 200, line=1)
        return words

    def test_tag_error_spares_sealed_frame(self):
        # SHORT_LINE in line 10 of the next frame's subframe 0, about 9,550
        # cycles into the 12,439-cycle drain: the sealed frame still comes out
        raws = [scene(23), scene(24)]
        words = self.next_subframe_0(raws, 10).pixel(5, 0, line=1)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.SHORT_LINE)
        self.assertEqual(result.aborted, 1)
        self.assertEqual(len(result.images), 1)
        self.assertEqual([cause for _, cause in result.spared], ["error"])
        image, offset = reference_frame(raws[0], self.gain, self.offset, self.config)
        self.assertTrue(np.array_equal(result.images[0], image))

    def test_enable_drop_spares_sealed_frame(self):
        # CTRL.EN falls in line 6 of the next frame's subframe 0: that frame
        # is aborted without an error, the sealed one still comes out, and
        # the input waits for phase 0
        raws = [scene(25), scene(26)]
        words = self.next_subframe_0(raws, 6).command(msr.ENABLE_DROP)
        words.subframe(1, raws[1][1], 8704, stop=SIZE)
        words.frame(raws[1])
        result = self.run_model(words)
        self.assertEqual(result.errors, 0)
        self.assertEqual(result.aborted, 1)
        self.assertEqual(len(result.images), 2)
        self.assertEqual([cause for _, cause in result.spared], ["enable"])
        image, offset = reference_frame(raws[0], self.gain, self.offset, self.config)
        self.assertTrue(np.array_equal(result.images[0], image))
        # rows 0 to 4 of the aborted subframe were updated, row 5 was not
        y = msr.correct(raws[1][0], self.gain, offset)
        partial = offset.copy()
        partial[0:5] = msr.update(offset, y, 4)[0:5]
        image, partial = reference_frame(raws[1], self.gain, partial, self.config)
        self.assertTrue(np.array_equal(result.images[1], image))
        self.assertTrue(np.array_equal(result.offset, partial))

    def test_reset_and_bist_cut_sealed_frame(self):
        # about 9,300 cycles after the last pixel one lane is still sending,
        # so both cut the sealed frame and the aborted one
        raws = [scene(27), scene(28)]
        for code in (msr.CORE_RESET, msr.BIST):
            words = self.next_subframe_0(raws, 6).command(code)
            result = self.run_model(words)
            self.assertEqual(result.aborted, 2)
            self.assertEqual(len(result.images), 0)
            self.assertEqual(result.spared, [])

    def test_restart_in_subframe_3(self):
        # phase 0 after line 31 of subframe 3: LINE_COUNT, and the new frame
        # is made only of its own subframes
        old = scene(12)
        new = scene(13)
        words = Words()
        for phase in range(3):
            words.subframe(phase, old[phase], 8704)
        words.subframe(3, old[3], 8704, stop=32 * SIZE)
        words.frame(new, idle=500)
        result = self.run_model(words)
        self.assertEqual(result.errors, msr.LINE_COUNT)
        self.assertEqual([errors for _, errors in result.events], [msr.LINE_COUNT])
        self.assertEqual(result.aborted, 1)
        offset = self.offset
        for phase in range(3):
            y = msr.correct(old[phase], self.gain, offset)
            offset = msr.update(offset, y, 4)
        y = msr.correct(old[3], self.gain, offset)
        partial = msr.update(offset, y, 4)
        offset = np.where(np.arange(SIZE).reshape(SIZE, 1) < 31, partial, offset)
        image, offset = reference_frame(new, self.gain, offset, self.config)
        self.assertTrue(np.array_equal(result.images[0], image))
        self.assertTrue(np.array_equal(result.offset, offset))

    def test_abort_update_rule(self):
        # abort after pixel (11, 4w + 3) updates word (10, w), after
        # (11, 4w + 2) it does not
        raws = scene(14)
        y = msr.correct(raws[0], self.gain, self.offset)
        full = msr.update(self.offset, y, 4)
        for last, words_done in ((11 * SIZE + 23, 6), (11 * SIZE + 22, 5)):
            words = Words().subframe(0, raws[0], 0, stop=last + 1)
            words.pixel(5, 200, line=1)
            result = self.run_model(words)
            expected = self.offset.copy()
            expected[0:10, :] = full[0:10, :]
            expected[10, 0:4 * words_done] = full[10, 0:4 * words_done]
            self.assertTrue(np.array_equal(result.offset, expected), "last pixel %d" % last)
        # row 63 only once the subframe is complete
        words = Words().subframe(0, raws[0], 0, stop=msr.PIXELS - 1)
        words.subframe(0, raws[0], 200, stop=1)
        result = self.run_model(words)
        self.assertTrue(np.array_equal(result.offset[0:62], full[0:62]))
        self.assertTrue(np.array_equal(result.offset[62, 0:60], full[62, 0:60]))
        self.assertTrue(np.array_equal(result.offset[63], self.offset[63]))
        words = Words().subframe(0, raws[0], 0).subframe(1, raws[1], 8704, stop=1)
        result = self.run_model(words)
        self.assertTrue(np.array_equal(result.offset[63], full[63]))

    def test_kernel_commit(self):
        # config 1 committed in frame 0 applies from frame 1's first pixel,
        # its step included
        first = msr.Config(4, 1, FLAT_KERNEL)
        second = msr.Config(7, 1, [[300, 40, -10], [40, 10, -5], [-10, -5, 2]])
        raws = [scene(15), scene(16)]
        words = Words()
        words.subframe(0, raws[0][0], 0).subframe(1, raws[0][1], 8704)
        words.subframe(2, raws[0][2], 8704).subframe(3, raws[0][3], 8704, stop=2000)
        words.command(msr.NEXT_CONFIG)
        words.subframe(3, raws[0][3], 0, start=2000)
        words.frame(raws[1])
        result = self.run_model(words, [first, second])
        image0, offset = reference_frame(raws[0], self.gain, self.offset, first)
        image1, offset = reference_frame(raws[1], self.gain, offset, second)
        self.assertTrue(np.array_equal(result.images[0], image0))
        self.assertTrue(np.array_equal(result.images[1], image1))
        self.assertTrue(np.array_equal(result.offset, offset))

    def test_core_reset_and_bist(self):
        # both abort and wait for phase 0; the core reset also clears ERRORS
        raws = scene(17)
        for code, errors in ((msr.CORE_RESET, 0), (msr.BIST, msr.SHORT_LINE)):
            words = Words().subframe(0, raws[0], 0, stop=10).pixel(5, 0, line=1)
            words.subframe(0, raws[0], 8704, stop=40)
            words.command(code)
            words.subframe(1, raws[1], 8704, stop=SIZE)
            words.frame(raws)
            result = self.run_model(words)
            self.assertEqual(result.errors, errors)
            self.assertEqual(result.aborted, 2)
            self.assertEqual(len(result.images), 1)

    def test_refuses_abort_near_update(self):
        # an abort 1 cycle after pixels whose updates change the map
        raws = scene(19)
        words = Words().subframe(0, raws[0], 0, stop=20 * SIZE + 10).pixel(5, 0, line=1)
        with self.assertRaises(msr.AmbiguousStimulus):
            self.run_model(words)
        # the same abort 200 cycles later is accepted
        words = Words().subframe(0, raws[0], 0, stop=20 * SIZE + 10).pixel(5, 200, line=1)
        self.assertEqual(self.run_model(words).errors, msr.SHORT_LINE)

    def test_refuses_command_in_gap(self):
        # a command of unknown length inside a GAP measurement; rows 61 to 63
        # saturate, so the flush itself leaves the map as it is
        raws = scene(20)
        raws[0][61:64, :] = 16383
        gain = self.gain.copy()
        gain[61:64, :] = 20000
        configs = [self.config, self.config]
        words = Words().subframe(0, raws[0], 0).command(msr.NEXT_CONFIG)
        words.subframe(1, raws[1], 20, stop=1)
        with self.assertRaises(msr.AmbiguousStimulus):
            msr.run(gain, self.offset, configs, words.words)
        words = Words().subframe(0, raws[0], 0).subframe(1, raws[1], 20, stop=1)
        self.assertEqual(msr.run(gain, self.offset, configs, words.words).errors, msr.GAP)

    def test_refuses_abort_in_drain(self):
        # a core reset about 12,300 cycles after the last pixel, near the end
        # of the one-lane drain
        raws = [scene(21), scene(29)]
        words = self.next_subframe_0(raws, 53).command(msr.CORE_RESET)
        with self.assertRaisesRegex(msr.AmbiguousStimulus, "sealed frame"):
            self.run_model(words)
        # after 16,384 idle cycles the frame is complete
        words = Words().frame(raws[0], idle=0).command(msr.IDLE).command(msr.CORE_RESET)
        self.assertEqual(len(self.run_model(words).images), 1)
        # a command of unknown length between the last pixel and the abort
        words = self.next_subframe_0(raws, 6)
        words.words.insert(4 * msr.PIXELS, msr.command_word(msr.NEXT_CONFIG))
        words.command(msr.CORE_RESET)
        with self.assertRaisesRegex(msr.AmbiguousStimulus, "sealed frame"):
            self.run_model(words, [self.config, self.config])
        # the same abort with no command before it cuts the frame
        words = self.next_subframe_0(raws, 6).command(msr.CORE_RESET)
        self.assertEqual(self.run_model(words).aborted, 2)


if __name__ == "__main__":
    unittest.main()
