#!/usr/bin/env python3
# ============================================================================
# test_model.py    Self-test of the reference model and cases
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dabchick_model as model
import decode
import make_cases


def bits_of(text):
    return [int(bit) for bit in text.replace(" ", "")]


def first_difference(got, want):
    """Index of the first mismatch, so long lists fail fast without a diff."""
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return index
    return None if len(got) == len(want) else min(len(got), len(want))


def code(values):
    encoder = model.Rlgr1Encoder()
    for v in values:
        encoder.code(v)
    return encoder, encoder.finish()


# ----------------------------------------------------------------------------
# Pixel transform and lifting
# ----------------------------------------------------------------------------

class PixelTransform(unittest.TestCase):
    def test_ycocg_r(self):
        self.assertEqual(model.ycocg_r(255, 0, 0), (-65, 255, -127))
        self.assertEqual(model.ycocg_r(0, 0, 255), (-65, -255, -127))
        self.assertEqual(model.ycocg_r(0, 0, 0), (-128, 0, 0))
        self.assertEqual(model.ycocg_r(255, 255, 255), (127, 0, 0))
        self.assertEqual(model.ycocg_r(0, 255, 0), (-1, 0, 255))

    def test_inverse(self):
        for r, g, b in ((1, 2, 3), (255, 0, 128), (7, 200, 31)):
            self.assertEqual(decode.to_rgb(*model.ycocg_r(r, g, b)), (r, g, b))


class Lifting(unittest.TestCase):
    def test_hand_examples(self):
        # Right end reflects x[4] to x[2], left end d[-1] to d[0]
        self.assertEqual(model.lift53([1, 5, 3, 7]), ([3, 5], [3, 4]))
        # Floor shifts of negative sums
        self.assertEqual(model.lift53([0, -3, 0, 0]), ([-1, -1], [-3, 0]))
        self.assertEqual(model.lift53([2, -1, 0, 5]), ([1, 1], [-2, 5]))
        self.assertEqual(model.lift53([-1, 0, 0, 0]), ([0, 0], [1, 0]))

    def test_inverse(self):
        x = [17, -4, 90, 3, -128, 127, 0, 55]
        self.assertEqual(decode.unlift(*model.lift53(x)), x)

    def test_constant_plane(self):
        plane = [[-37] * 64 for _ in range(64)]
        model.transform(plane)
        for row, column, s in model.CODING_ORDER:
            self.assertEqual(plane[row][column], -37 if s == 9 else 0)


# ----------------------------------------------------------------------------
# Buffer layout and coding order
# ----------------------------------------------------------------------------

class Layout(unittest.TestCase):
    def test_buffer_words(self):
        plane = [[64 * row + column for column in range(64)] for row in range(64)]
        words = model.buffer_words(plane)
        self.assertEqual(len(words), 1024)
        self.assertEqual(words[0], 0x0003000200010000)
        self.assertEqual(words[16 * 5 + 3], 0x014F014E014D014C)
        plane[0][0] = -2
        self.assertEqual(model.buffer_words(plane)[0] & 0xFFFF, 0xFFFE)

    def test_coding_order(self):
        order = model.CODING_ORDER
        self.assertEqual(order[0], (0, 32, 0))
        self.assertEqual(order[31], (0, 63, 0))
        self.assertEqual(order[32], (2, 32, 0))
        self.assertEqual(order[1024], (1, 0, 1))
        self.assertEqual(order[2048], (1, 32, 2))
        self.assertEqual(order[3072], (0, 16, 3))
        self.assertEqual(order[3328], (2, 0, 4))
        self.assertEqual(order[3840], (0, 8, 6))
        self.assertEqual(order[3904], (4, 0, 7))
        self.assertEqual(order[3968], (4, 8, 8))
        self.assertEqual(order[4032], (0, 0, 9))
        self.assertEqual(order[4095], (56, 7, 9))
        self.assertEqual(len(set((row, column) for row, column, _ in order)), 4096)
        self.assertEqual([(row, column, s) for row, column, s in decode.scan_positions()],
                         order)

    def test_words_hold_one_subband(self):
        band = {}
        for row, column, s in model.CODING_ORDER:
            band.setdefault((row, column // 4), set()).add(s)
        self.assertEqual(len(band), 1024)
        self.assertTrue(all(len(bands) == 1 for bands in band.values()))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

class Registers(unittest.TestCase):
    def test_saturation(self):
        settings = model.Settings(0x773, 0x3FFFFFFF, 0, 0x3FFFFFFF)
        self.assertEqual((settings.upgrade, settings.pass1_bits, settings.pass2_bits),
                         (2, 6, 6))
        self.assertEqual(settings.quant[0], [6] * 10)
        self.assertEqual(settings.quant[1], [0] * 10)

    def test_fields(self):
        settings = model.Settings(0x251, 0o1234560123, 0, 0)
        self.assertEqual((settings.upgrade, settings.pass1_bits, settings.pass2_bits),
                         (1, 5, 2))
        self.assertEqual(settings.quant[0], [3, 2, 1, 0, 6, 5, 4, 3, 2, 1])


# ----------------------------------------------------------------------------
# Quantizer and residual bytes
# ----------------------------------------------------------------------------

class Residuals(unittest.TestCase):
    def test_quantizer(self):
        self.assertEqual(model.quantize(-75, 6), -1)
        self.assertEqual(model.quantize(-63, 6), 0)
        self.assertEqual(model.quantize(37, 3), 4)
        self.assertEqual(model.quantize(-5, 0), -5)

    def test_bytes(self):
        self.assertEqual(model.residual_byte(-75, 6), 0xCB)
        self.assertEqual(model.residual_byte(37, 3), 0xA8)
        self.assertEqual(model.residual_byte(-5, 4), 0x54)
        self.assertEqual(model.residual_byte(0, 2), 0x00)
        self.assertEqual(model.residual_byte(-3, 0), 0xC0)
        self.assertEqual(model.residual_byte(63, 6), 0x3F)

    def test_words(self):
        words = model.residual_words(list(range(1, 9)) + [0xFF] + [0] * 4087)
        self.assertEqual(words[0], 0x0807060504030201)
        self.assertEqual(words[1], 0xFF)


# ----------------------------------------------------------------------------
# RLGR1
# ----------------------------------------------------------------------------

class Rlgr1(unittest.TestCase):
    def test_run_then_value(self):
        encoder, bits = code([0, 0, 0, 5])
        # 0 | 1, run 1, sign 0 | gr(4) at kr 1: 11 0, low bit 0
        self.assertEqual(bits, bits_of("0 1 1 0 110 0"))
        self.assertEqual((encoder.kp, encoder.krp), (6, 10))

    def test_gr_mode(self):
        encoder, bits = code([0, 0, 0, 5, -1, 0, 0])
        # -1 maps to u 1 at kr 1, then two zeros at kr 1 and kr 0
        self.assertEqual(bits, bits_of("0110 1100 01 00 0"))
        self.assertEqual((encoder.kp, encoder.krp), (9, 4))

    def test_run_ends_stream(self):
        self.assertEqual(code([0, 0, 0])[1], bits_of("0 1 1"))
        # k reaches 2 after two full runs, then a run of 3 is left open
        self.assertEqual(code([0] * 7)[1], bits_of("0 0 1 11"))
        self.assertEqual(code([0, 0])[1], bits_of("0"))

    def test_long_unary(self):
        encoder, bits = code([100, -300])
        first = "1 0 0 " + "1" * 49 + " 0 1"
        # kp clamps at 0, kr is 57 >> 3 = 7 for u 599
        second = "1111 0 1010111"
        self.assertEqual(bits, bits_of(first + second))
        self.assertEqual((encoder.kp, encoder.krp), (0, 61))

    def test_clamps(self):
        encoder, _ = code([2000])
        self.assertEqual(encoder.krp, 80)
        encoder, _ = code([0] * 4096)
        self.assertEqual(encoder.kp, 80)
        encoder, bits = code([0] * 4096)
        self.assertEqual(decode.decode_rlgr1("".join(map(str, bits)) + "0" * (-len(bits) % 24)),
                         [0] * 4096)


# ----------------------------------------------------------------------------
# Upgrade passes
# ----------------------------------------------------------------------------

class Upgrade(unittest.TestCase):
    def test_signs_at_quantizer_6(self):
        coefficients = [100, -45, 5, -3, 0, -64, -16, 2]
        residuals = [model.residual_byte(c, 6) for c in coefficients]
        quants = [6] * len(coefficients)
        pass1 = model.upgrade_pass(residuals, quants, 1, 3, 3)
        pass2 = model.upgrade_pass(residuals, quants, 2, 3, 3)
        # -45 and -16 become significant in pass 1, 5, -3 and 2 in pass 2
        self.assertEqual(pass1, bits_of("100 101 1 000 000 000 000 010 1 000"))
        self.assertEqual(pass2, bits_of("100 101 101 0 011 1 000 000 000 010 0"))

    def test_bits_limited_by_quantizer(self):
        residuals = [model.residual_byte(-3, 2), model.residual_byte(9, 1)]
        self.assertEqual(model.upgrade_pass(residuals, [2, 1], 1, 3, 2), bits_of("11 1 1"))
        self.assertEqual(model.upgrade_pass(residuals, [2, 1], 2, 3, 2), [])


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

class Packing(unittest.TestCase):
    def test_empty_stream(self):
        self.assertEqual(model.pack_words([], 0, 1, 2, 0), [0x1A000000])

    def test_tags_and_padding(self):
        self.assertEqual(model.pack_words([1] * 24, 3, 2, 1, 1), [0xE7FFFFFF])
        self.assertEqual(model.pack_words([1] * 25, 3, 2, 1, 1),
                         [0xE5FFFFFF, 0xE7800000])
        self.assertEqual(model.pack_words([0, 1], 1, 0, 0, 0), [0x42400000])

    def test_tile_ids(self):
        pixels = make_cases.flat_tile()
        streams = model.encode_tile(pixels, 0x221, 0, 0, 0, inst_id=2, parity=1)
        self.assertEqual(list(streams), [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1)])
        for (comp, pass_index), words in streams.items():
            for word in words:
                self.assertEqual(word >> 24 & 0xFD, 0x81 | comp << 4 | pass_index << 2)
            self.assertEqual([word >> 25 & 1 for word in words], [0] * (len(words) - 1) + [1])


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

class Cases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.cases = {name: make_cases.build_case(name) for name, *_ in make_cases.CASES}

    def test_files_are_current(self):
        for name, case in self.cases.items():
            with self.subTest(case=name):
                path = make_cases.case_path(name)
                self.assertTrue(os.path.exists(path), f"{path} is missing")
                with open(path) as handle:
                    lines = handle.read().splitlines()
                index = first_difference(lines, make_cases.case_text(case).splitlines())
                self.assertIsNone(index, f"{path} differs from make_cases.py at line {index}")

    def test_round_trip(self):
        for name, case in self.cases.items():
            with self.subTest(case=name):
                stored = decode.load_case(make_cases.case_path(name))
                components = decode.decode_tile(stored["words"], stored["passes"],
                                                stored["quant"])
                if all(component["lossless"] for component in components):
                    index = first_difference(decode.reconstruct(components), stored["pixels"])
                    self.assertIsNone(index, f"pixel {index} differs after decoding")
                self.check_values(case, components)

    def check_values(self, case, components):
        for k, component in enumerate(components):
            truth = case["detail"]["components"][k]
            for n, c in enumerate(truth["coefficients"]):
                self.assertEqual(component["values"][n], truth["quantized"][n])
                known = abs(c) >> component["dropped"][n]
                self.assertEqual(component["magnitude"][n], known, f"component {k} n {n}")
                if known:
                    self.assertEqual(component["negative"][n], c < 0, f"component {k} n {n}")

    def test_rate24(self):
        stats = make_cases.statistics(self.cases["rate24"])
        self.assertTrue(22 <= stats["first_rate"] <= 24)
        self.assertTrue(3700 <= stats["first_words"] <= 4096)

    def test_flat_reaches_kpmax(self):
        self.assertEqual(make_cases.statistics(self.cases["flat"])["kp_max"], model.KPMAX)

    def test_extremes(self):
        case = self.cases["extremes_q0"]
        self.assertGreaterEqual(make_cases.statistics(case)["longest"], 240)
        for comp in range(3):
            self.assertEqual(case["detail"]["streams"][(comp, 1)],
                             [model.tag(0, comp, 1, 1, 0)])

    def test_noise_significance(self):
        # Coefficients must turn significant in each pass, with both signs
        case = self.cases["noise_q6"]
        found = set()
        for component in case["detail"]["components"]:
            for byte in component["residuals"]:
                if byte & 0x80:
                    continue
                negative = bool(byte & 0x40)
                if byte & 0x38:
                    found.add((1, negative))
                elif byte & 0x07:
                    found.add((2, negative))
        self.assertEqual(found, {(1, False), (1, True), (2, False), (2, True)})


if __name__ == "__main__":
    unittest.main()
