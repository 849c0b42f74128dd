# Reference model self-checks

import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import line_store_rate
import rms_model as model


def bank_words(fields):
    # Build a bank from {(word, byte): value}, every other byte zero.
    words = [0] * model.BANK_WORDS
    for (word, byte), value in fields.items():
        words[word] |= value << (8 * byte)
    return words


def ramp_window():
    return [[100 * u + v for v in range(6)] for u in range(6)]


def hand_bank():
    # Make one path through each layer, unity-sum coefficients, unit gains and a knee at 300.
    fields = {
        (7, 0): 0x02,
        (14, 0): 0xFD,
        (36, 0): 0x05,
        (52, 4): 0xFF,
        (56, 0): 0x03,
        (58, 0): 0x01,
        (60, 2): 0x01,
        (61, 0): 0xE2,
        (62, 0): 0x02,
        (63, 1): 0x02,
        (69, 0): 0x2C,
        (69, 1): 0xF1,
        (69, 2): 0x10,
    }
    for word in range(64, 68):
        for byte in range(16):
            fields[(word, byte)] = 16
    for byte in range(16):
        fields[(68, byte)] = 128
    return bank_words(fields)


class Requantization(unittest.TestCase):

    def test_exact_halves_round_away_from_zero(self):
        cases = [
            ((5, 1, 1), 3), ((-5, 1, 1), -3),
            ((3, 1, 1), 2), ((-3, 1, 1), -2),
            ((6, 1, 2), 2), ((-6, 1, 2), -2),
            ((20, 1, 3), 3), ((-20, 1, 3), -3),
            ((3, 32768, 16), 2), ((-3, 32768, 16), -2),
        ]
        for arguments, expected in cases:
            self.assertEqual(model.requant(*arguments), expected, arguments)

    def test_other_fractions_round_to_nearest(self):
        cases = [
            ((-9, 1, 2), -2), ((-11, 1, 2), -3),
            ((7, 3, 3), 3), ((-7, 3, 3), -3),
            ((1000, 40000, 20), 38), ((-1000, 40000, 20), -38),
            ((600000, 65535, 31), 18),
        ]
        for arguments, expected in cases:
            self.assertEqual(model.requant(*arguments), expected, arguments)

    def test_saturation_both_ends(self):
        cases = [
            ((1000, 1, 0), 127), ((-1000, 1, 0), -128),
            ((127, 1, 0), 127), ((-128, 1, 0), -128),
            ((128, 1, 0), 127), ((-129, 1, 0), -128),
            ((253, 1, 1), 127), ((255, 1, 1), 127),
            ((-253, 1, 1), -127), ((-255, 1, 1), -128), ((-257, 1, 1), -128),
        ]
        for arguments, expected in cases:
            self.assertEqual(model.requant(*arguments), expected, arguments)

    def test_normalization(self):
        cases = [(0, -128), (15, -128), (16, -127), (2047, -1), (2048, 0), (4095, 127)]
        for pixel, expected in cases:
            self.assertEqual(model.normalize(pixel), expected, pixel)


class Fusion(unittest.TestCase):

    def setUp(self):
        self.parameters = model.Parameters(hand_bank())

    def test_blend_factor(self):
        self.parameters.knee = 3000
        cases = [(0x10, 2999, 0), (0x10, 3000, 0), (0x10, 3100, 100), (0x10, 3255, 255), (0x10, 3256, 255),
                 (0x10, 4095, 255), (0x08, 3101, 50), (0x18, 3100, 150)]
        for slope, peak, expected in cases:
            self.parameters.slope = slope
            self.assertEqual(model.blend_factor(peak, self.parameters), expected, (slope, peak))

    def test_blend_at_alpha_zero(self):
        self.assertEqual(model.blend(1000, 2000, 0), 1000)
        self.assertEqual(model.blend(-100, 2000, 0), 0)
        self.assertEqual(model.blend(5000, 0, 0), 4095)

    def test_blend_at_alpha_full(self):
        self.assertEqual(model.blend(1000, 2000, 255), 1996)
        self.assertEqual(model.blend(12000, 4095, 255), 4095)

    def test_blend_rounds_half_up(self):
        self.assertEqual(model.blend(1, 2, 128), 2)
        self.assertEqual(model.blend(101, 100, 128), 101)

    def test_white_levels(self):
        white, mean, peak = model.white_levels(ramp_window())
        self.assertEqual(white, [202, 203, 302, 303])
        self.assertEqual(mean, 253)
        self.assertEqual(peak, 404)

    def test_guide_without_residual(self):
        result, luminance = model.guide(ramp_window(), 0, self.parameters, [0, 0, 0, 0])
        self.assertEqual(model.colour_only(ramp_window(), 0, self.parameters), [253, 153, 252, 354])
        self.assertEqual(result, [223, 123, 281, 384])
        self.assertEqual(luminance, [202, 203, 302, 303])

    def test_guide_with_residual(self):
        result, _ = model.guide(ramp_window(), 0, self.parameters, [1, -2, 0, 3])
        self.assertEqual(result, [225, 119, 281, 391])

    def test_quad_through_network(self):
        self.assertEqual(model.residual(ramp_window(), self.parameters), [0, -25, 0, 0])
        expected = 0
        for position, value in enumerate([223, 64, 281, 384, 202, 203, 302, 303]):
            expected |= value << (12 * position)
        self.assertEqual(model.compute_quad(ramp_window(), 0, self.parameters), expected)


class BankLayout(unittest.TestCase):

    def test_fields(self):
        parameters = model.Parameters(bank_words({(53, 11): 0x80, (57, 2): 0x34, (57, 3): 0x12, (62, 15): 0xFF,
                                                  (66, 13): 200, (68, 9): 99, (40, 3): 0x7F}))
        self.assertEqual(parameters.layer3[2][13], -128)
        self.assertEqual(parameters.m1[9], 0x1234)
        self.assertEqual(parameters.s2[15], 31)
        self.assertEqual(parameters.coefficients[2][3][1], 200)
        self.assertEqual(parameters.gains[2][1], 99)
        self.assertEqual(parameters.layer2[3][4], 127)

    def test_masked_bits(self):
        parameters = model.Parameters(hand_bank())
        self.assertEqual(parameters.s1[0], 2)
        self.assertEqual(parameters.knee, 300)
        self.assertEqual(parameters.slope, 16)


class Frame(unittest.TestCase):

    def test_edge_replication(self):
        self.assertEqual([model.mirror(index, 64) for index in (-2, -1, 0, 63, 64, 65)], [2, 3, 0, 63, 60, 61])
        image = [[100 * row + column for column in range(64)] for row in range(8)]
        window = model.quad_window(image, 64, 8, 0, 0)
        self.assertEqual(window[0][:2], [202, 203])
        self.assertEqual(window[1][0], 302)
        self.assertEqual(window[2][2], 0)
        self.assertEqual(window[5][5], 303)
        window = model.quad_window(image, 64, 8, 6, 62)
        self.assertEqual(window[4][4], 460)
        self.assertEqual(window[4][5], 461)
        self.assertEqual(window[5][5], 561)
        self.assertEqual(window[3][3], 763)

    def test_phases(self):
        self.assertEqual([model.quad_phase(y0, x0) for y0, x0 in ((0, 0), (0, 2), (2, 0), (2, 2), (4, 4))],
                         [0, 1, 2, 3, 0])

    def test_taps(self):
        self.assertEqual(model.TAPS[0][1], ((1, 2), (3, 4), (0, 3), (2, 1)))
        self.assertEqual(model.TAPS[0][0], ((2, 3), (3, 2), (2, 3), (3, 2)))
        self.assertEqual(model.TAPS[0][3], ((1, 4), (4, 1), (4, 5), (5, 4)))

    def test_taps_document(self):
        self.assertEqual(model.taps_text(), (model.REPOSITORY / "doc" / "taps.rst").read_text())

    def test_quad_order(self):
        image = [[2048] * 64 for _ in range(8)]
        quads = model.run_frame(image, 64, 8, model.Parameters(hand_bank()))
        self.assertEqual(len(quads), 128)
        flags = [quads[index][:2] for index in (0, 1, 31, 32, 127)]
        self.assertEqual(flags, [(1, 0), (0, 0), (0, 1), (0, 0), (0, 1)])


class Stream(unittest.TestCase):

    @staticmethod
    def line(value, count, first=False, last=True):
        data = value * 0x001001001001
        return [(int(first and index == 0), int(last and index == count - 1), data) for index in range(count)]

    def test_input_errors(self):
        beats = [(0, 0, 0x123), (0, 1, 0x456)]

        # short line and long line
        beats += self.line(1, 16, first=True)
        beats += self.line(2, 5)
        beats += self.line(3, 16, last=False) + self.line(99, 2)
        for row in range(3, 8):
            beats += self.line(row + 1, 16)

        # stray beat, then a frame cut short
        beats += [(0, 0, 0x789)]
        beats += self.line(11, 16, first=True) + self.line(12, 3, last=False)
        beats += self.line(21, 16, first=True)
        for row in range(1, 8):
            beats += self.line(21 + row, 16)

        frames, status, unfinished = model.split_frames(beats, 64, 8)
        self.assertEqual(unfinished, 0)
        self.assertEqual(status, {"short_line", "long_line", "sof_in_frame", "sof_missing"})
        self.assertEqual(len(frames), 3)
        self.assertEqual([row[0] for row in frames[0]], list(range(1, 9)))
        self.assertEqual(frames[0][1], [2] * 20 + [0] * 44)
        self.assertEqual(frames[0][2], [3] * 64)
        self.assertEqual(frames[1][0], [11] * 64)
        self.assertEqual(frames[1][1], [12] * 12 + [0] * 52)
        self.assertEqual(frames[1][2:], [[0] * 64] * 6)
        self.assertEqual([row[63] for row in frames[2]], list(range(21, 29)))


class LineStoreRate(unittest.TestCase):

    def test_full_rate_at_wide_lines(self):
        for width in (5120, 6144):
            rate, run = line_store_rate.measure(width, 8, "paced", line_store_rate.STAGE_DEPTH)
            print(f"line store at {width} pixels: {rate:.3f} cycles a quad, staging peak {run.stage_peak}")
            self.assertIsNotNone(rate, width)
            self.assertLessEqual(rate, 8.0, width)

    def test_five_stored_rows_never_share_a_page(self):
        for width in (64, 256, 1920, 5632, 6144):
            frame = line_store_rate.Frame(width, 64)
            run = line_store_rate.Model(frame, "paced", line_store_rate.STAGE_DEPTH)
            for row in range(64):
                for page in range(frame.pages):
                    run.allocate(row, page)
            for first in range(0, 60, 2):
                pages = [run.table[(row, page)] for row in range(first, first + 5) for page in range(frame.pages)]
                self.assertEqual(len(set(pages)), len(pages), (width, first))
                self.assertLess(max(pages), line_store_rate.PAGES, (width, first))

    def test_bursting_source_and_output_stalls_finish(self):
        for source in ("burst", "backpressure"):
            rate, _ = line_store_rate.measure(6144, 8, source, line_store_rate.STAGE_DEPTH)
            self.assertIsNotNone(rate, source)


if __name__ == "__main__":
    unittest.main(verbosity=2)
