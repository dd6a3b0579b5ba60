#!/usr/bin/env python3
# ============================================================================
# make_cases.py    Testbench case files from the reference model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dabchick_model as model

TILE = model.TILE
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "python3 model/make_cases.py"


# ----------------------------------------------------------------------------
# Register values
# ----------------------------------------------------------------------------

def passes_register(upgrade, pass1_bits=0, pass2_bits=0):
    return upgrade | pass1_bits << 4 | pass2_bits << 8


def quant_register(fields):
    assert len(fields) == 10
    value = 0
    for s, q in enumerate(fields):
        value |= q << (3 * s)
    return value


def by_level(level1, level2, level3, ll3):
    return quant_register([level1] * 3 + [level2] * 3 + [level3] * 3 + [ll3])


def uniform(q):
    return quant_register([q] * 10)


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

class Canvas:
    def __init__(self, colour=(0, 0, 0)):
        self.rgb = [[list(colour) for _ in range(TILE)] for _ in range(TILE)]

    def set(self, row, column, colour):
        if 0 <= row < TILE and 0 <= column < TILE:
            self.rgb[row][column] = [clip(value) for value in colour]

    def fill(self, function):
        for row in range(TILE):
            for column in range(TILE):
                self.set(row, column, function(row, column))

    def rectangle(self, top, left, height, width, colour):
        for row in range(top, top + height):
            for column in range(left, left + width):
                self.set(row, column, colour)

    def disc(self, centre_row, centre_column, radius, colour):
        for row in range(TILE):
            for column in range(TILE):
                dr = row - centre_row
                dc = column - centre_column
                if dr * dr + dc * dc <= radius * radius:
                    self.set(row, column, colour)

    def line(self, row0, column0, row1, column1, colour):
        steps = max(abs(row1 - row0), abs(column1 - column0), 1)
        for i in range(steps + 1):
            row = row0 + (row1 - row0) * i // steps
            column = column0 + (column1 - column0) * i // steps
            self.set(row, column, colour)

    def glyphs(self, rng, top, left, count, colour):
        # Random 3x5 bitmaps on a 4-pixel pitch read like small text
        for index in range(count):
            bitmap = rng.getrandbits(15) | 0x4001
            for bit in range(15):
                if bitmap >> bit & 1:
                    self.set(top + bit // 3, left + 4 * index + bit % 3, colour)

    def noise(self, rng, amplitude):
        for row in range(TILE):
            for column in range(TILE):
                pixel = self.rgb[row][column]
                for channel in range(3):
                    pixel[channel] = clip(pixel[channel]
                                          + rng.randint(-amplitude, amplitude))

    def pixels(self):
        return [r << 16 | g << 8 | b for row in self.rgb for r, g, b in row]


def clip(value):
    return max(0, min(255, value))


# ----------------------------------------------------------------------------
# Tile contents
# ----------------------------------------------------------------------------

def smooth_tile():
    canvas = Canvas()

    def shade(row, column):
        distance = (row - 20) ** 2 + (column - 44) ** 2
        return (30 + 3 * column,
                40 + 2 * row + column,
                220 - distance // 24)

    canvas.fill(shade)
    return canvas.pixels()


def edges_tile():
    rng = random.Random(2)
    canvas = Canvas((235, 232, 220))
    canvas.rectangle(4, 3, 22, 27, (40, 90, 170))
    canvas.rectangle(30, 36, 30, 24, (200, 40, 30))
    canvas.disc(46, 16, 12, (20, 140, 60))
    canvas.disc(14, 48, 8, (250, 210, 0))
    canvas.line(0, 0, 63, 63, (0, 0, 0))
    canvas.line(63, 2, 28, 62, (10, 10, 120))
    canvas.line(27, 0, 27, 63, (90, 90, 90))
    canvas.glyphs(rng, 8, 6, 5, (255, 255, 255))
    canvas.glyphs(rng, 16, 6, 5, (255, 255, 255))
    canvas.glyphs(rng, 34, 38, 5, (0, 0, 0))
    canvas.glyphs(rng, 42, 38, 5, (0, 0, 0))
    canvas.glyphs(rng, 50, 38, 5, (250, 250, 250))
    return canvas.pixels()


def noise_tile():
    rng = random.Random(3)
    return [rng.getrandbits(24) for _ in range(model.PIXELS)]


def photo_tile():
    rng = random.Random(4)
    canvas = Canvas()
    canvas.fill(lambda row, column: (110 + row, 150 + row // 2, 230 - row // 3))
    canvas.disc(18, 44, 9, (250, 235, 190))
    canvas.rectangle(38, 0, 26, 64, (70, 110, 40))
    canvas.rectangle(26, 8, 22, 14, (120, 80, 60))
    canvas.rectangle(30, 12, 5, 5, (40, 40, 60))
    canvas.line(38, 0, 30, 63, (60, 90, 30))
    canvas.noise(rng, 6)
    return canvas.pixels()


def rate_tile():
    # Noise amplitude tuned so the first passes carry about 23 bits per position
    rng = random.Random(5)
    canvas = Canvas()
    canvas.fill(lambda row, column: (128 + row - column, 96 + row, 160 - column))
    canvas.noise(rng, 68)
    return canvas.pixels()


def flat_tile():
    return [200 << 16 | 120 << 8 | 40] * model.PIXELS


def small_a_tile():
    rng = random.Random(7)
    canvas = Canvas()
    canvas.fill(lambda row, column: (60 + row, 90 + column // 2, 140))
    canvas.rectangle(10, 10, 20, 20, (220, 200, 60))
    canvas.disc(44, 40, 10, (30, 60, 200))
    canvas.glyphs(rng, 52, 4, 3, (255, 255, 255))
    canvas.noise(rng, 3)
    return canvas.pixels()


def small_b_tile():
    rng = random.Random(8)
    canvas = Canvas((180, 180, 190))
    canvas.rectangle(0, 32, 64, 32, (50, 50, 70))
    canvas.disc(20, 20, 14, (200, 60, 60))
    canvas.line(63, 0, 0, 63, (255, 255, 255))
    canvas.glyphs(rng, 40, 36, 6, (240, 240, 120))
    return canvas.pixels()


# ----------------------------------------------------------------------------
# Extreme coefficients
# ----------------------------------------------------------------------------

def linear_lift(x):
    n = len(x)
    half = n // 2
    d = [x[2 * i + 1] - (x[2 * i] + x[2 * i + 2 if 2 * i + 2 < n else n - 2]) / 2
         for i in range(half)]
    s = [x[2 * i] + (d[max(i - 1, 0)] + d[i]) / 4 for i in range(half)]
    return s, d


def analysis_rows(interleaved):
    """Rows of the linear three-level 1-D transform, as the buffer places them."""
    rows = []
    for unit in range(TILE):
        x = [1.0 if i == unit else 0.0 for i in range(TILE)]
        for level in (1, 2, 3):
            step = 1 << (level - 1)
            size = TILE // step
            if interleaved:
                s, d = linear_lift([x[i * step] for i in range(size)])
                for i in range(size // 2):
                    x[2 * i * step] = s[i]
                    x[(2 * i + 1) * step] = d[i]
            else:
                s, d = linear_lift(x[:size])
                x[:size] = s + d
        rows.append(x)
    return [[rows[unit][index] for unit in range(TILE)] for index in range(TILE)]


def best_position(weights, low, high):
    """Output index whose basis lies in [low, high) with the largest L1 gain."""
    best = None
    for index, row in enumerate(weights):
        support = [i for i, value in enumerate(row) if abs(value) > 1e-12]
        if support and low <= support[0] and support[-1] < high:
            gain = sum(abs(value) for value in row)
            if best is None or gain > best[0]:
                best = (gain, index, row)
    return best


def extremes_tile():
    vertical = analysis_rows(interleaved=True)
    horizontal = analysis_rows(interleaved=False)
    _, _, row_weights = best_position(vertical, 0, TILE)
    _, _, left_weights = best_position(horizontal, 0, TILE // 2)
    _, _, right_weights = best_position(horizontal, TILE // 2, TILE)

    canvas = Canvas()
    for row in range(TILE):
        for column in range(TILE):
            left = row_weights[row] * left_weights[column]
            right = row_weights[row] * right_weights[column]
            if abs(left) > 1e-12:
                # Co at +-255 with green as a checkerboard
                green = 255 * ((row + column) % 2)
                colour = (255, green, 0) if left > 0 else (0, green, 255)
            elif abs(right) > 1e-12:
                # Cg at +-255 needs red equal to blue
                colour = (0, 255, 0) if right > 0 else (255, 0, 255)
            else:
                grey = 255 * ((row + column) % 2)
                colour = (grey, grey, grey)
            canvas.set(row, column, colour)

    # Co of -255, +255, -255 across rows 0 and 1 and the reverse on row 2 make
    # the first HL1 value 765, coded while kr is still 1
    for row in range(3):
        for column in range(3):
            high = (column == 1) == (row < 2)
            canvas.set(row, column, (255, 0, 0) if high else (0, 255, 255))
    return canvas.pixels()


# ----------------------------------------------------------------------------
# Case table
# ----------------------------------------------------------------------------

CASES = (
    ("smooth_q0",   smooth_tile,   passes_register(0),       uniform(0), uniform(0), uniform(0)),
    # UPGRADE 3 is stored as 2
    ("edges_mixed", edges_tile,    passes_register(3, 2, 1), by_level(3, 2, 1, 0),
                                                             by_level(4, 3, 1, 0),
                                                             by_level(3, 3, 2, 0)),
    # Quantizer fields of 7 for Cg are stored as 6
    ("noise_q6",    noise_tile,    passes_register(2, 3, 3), uniform(6), uniform(6), uniform(7)),
    ("photo_q2",    photo_tile,    passes_register(1, 2),    uniform(2), uniform(2), uniform(2)),
    ("rate24",      rate_tile,     passes_register(0),       uniform(0), uniform(0), uniform(0)),
    ("extremes_q0", extremes_tile, passes_register(1, 6),    uniform(0), uniform(0), uniform(0)),
    ("flat",        flat_tile,     passes_register(2, 2, 2), uniform(0), uniform(0), uniform(0)),
    ("small_a",     small_a_tile,  passes_register(1, 1),    by_level(4, 3, 2, 1),
                                                             by_level(4, 4, 3, 2),
                                                             by_level(3, 2, 2, 1)),
    ("small_b",     small_b_tile,  passes_register(0),       by_level(3, 2, 1, 1),
                                                             quant_register([4, 3, 4, 2, 3, 3, 2, 1, 2, 1]),
                                                             by_level(4, 3, 2, 2)),
)


def build_case(name):
    for case_name, tile, passes, quant_y, quant_co, quant_cg in CASES:
        if case_name == name:
            pixels = tile()
            detail = model.encode_tile_detail(pixels, passes, quant_y, quant_co, quant_cg)
            return {
                "name": name,
                "pixels": pixels,
                "passes": passes,
                "quant": (quant_y, quant_co, quant_cg),
                "detail": detail,
                "words": model.flatten(detail["streams"]),
            }
    raise KeyError(name)


def case_text(case):
    lines = [
        "// Generated by model/make_cases.py, do not edit",
        f"// Command: {COMMAND}",
        f"// Case {case['name']}: magic, PASSES, QUANT_Y, QUANT_CO, QUANT_CG, "
        "word count, 4096 pixels, expected words",
        f"{model.MAGIC:08X}",
        f"{case['passes']:08X}",
    ]
    lines += [f"{value:08X}" for value in case["quant"]]
    lines.append(f"{len(case['words']):08X}")
    lines += [f"{pixel:08X}" for pixel in case["pixels"]]
    lines += [f"{word:08X}" for word in case["words"]]
    return "\n".join(lines) + "\n"


def case_path(name):
    return os.path.join(CASE_DIRECTORY, f"{name}.hex")


def statistics(case):
    detail = case["detail"]
    first_bits = sum(len(component["bits"][0]) for component in detail["components"])
    all_bits = sum(len(bits) for component in detail["components"]
                   for bits in component["bits"])
    first_words = sum(len(words) for (_, pass_index), words in detail["streams"].items()
                      if pass_index == 0)
    largest = max(abs(c) for component in detail["components"]
                  for c in component["coefficients"])
    return {
        "words": len(case["words"]),
        "first_words": first_words,
        "first_rate": first_bits / model.PIXELS,
        "total_rate": all_bits / model.PIXELS,
        "largest": largest,
        "kp_max": max(component["kp_max"] for component in detail["components"]),
        "longest": max(component["longest_code"] for component in detail["components"]),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()

    names = args.names or [case[0] for case in CASES]
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    print(f"{'case':<12} {'words':>6} {'first':>6} {'bits/pos':>9} {'all':>7} "
          f"{'max|c|':>7} {'kp max':>7} {'longest':>8}")
    for name in names:
        case = build_case(name)
        with open(case_path(name), "w") as handle:
            handle.write(case_text(case))
        stats = statistics(case)
        print(f"{name:<12} {stats['words']:>6} {stats['first_words']:>6} "
              f"{stats['first_rate']:>9.2f} {stats['total_rate']:>7.2f} "
              f"{stats['largest']:>7} {stats['kp_max']:>7} {stats['longest']:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
