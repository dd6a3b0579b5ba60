#!/usr/bin/env python3
# ============================================================================
# decode.py    Stream decoder and inverse transform for model checks
# ============================================================================

import argparse
import sys

SIZE = 64
COUNT = SIZE * SIZE


class StreamError(Exception):
    pass


# ----------------------------------------------------------------------------
# Case file and tags
# ----------------------------------------------------------------------------

def load_case(path):
    numbers = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                numbers.append(int(line, 16))
    if numbers[0] != 0xDAB0CA5E:
        raise StreamError(f"{path}: bad magic {numbers[0]:08X}")
    body = numbers[6:]
    if len(body) != COUNT + numbers[5]:
        raise StreamError(f"{path}: length does not match word count")
    return {
        "passes": numbers[1],
        "quant": numbers[2:5],
        "pixels": body[:COUNT],
        "words": body[COUNT:],
    }


def settings(passes, quant_registers):
    upgrade = passes & 3
    if upgrade == 3:
        upgrade = 2
    bits = [min(7 & (passes >> shift), 6) for shift in (4, 8)]
    quant = []
    for register in quant_registers:
        quant.append([min(7 & (register >> (3 * s)), 6) for s in range(10)])
    return upgrade, bits[0], bits[1], quant


def split_streams(words, upgrade, inst_id=0, parity=0):
    """Bit strings of every stream, checking tags, order and last flags."""
    streams = {}
    order = [(comp, pass_index) for pass_index in range(upgrade + 1) for comp in range(3)]
    position = 0
    for comp, pass_index in order:
        bits = []
        while True:
            if position >= len(words):
                raise StreamError(f"stream {comp}/{pass_index} has no last word")
            word = words[position]
            position += 1
            fields = (word >> 30, (word >> 28) & 3, (word >> 26) & 3, (word >> 24) & 1)
            if fields != (inst_id, comp, pass_index, parity):
                raise StreamError(f"word {position - 1} ({word:08X}) has a wrong tag")
            bits.append(format(word & 0xFFFFFF, "024b"))
            if (word >> 25) & 1:
                break
        streams[(comp, pass_index)] = "".join(bits)
    if position != len(words):
        raise StreamError(f"{len(words) - position} words after the last stream")
    return streams


class Reader:
    def __init__(self, bits):
        self.bits = bits
        self.position = 0

    def bit(self):
        if self.position >= len(self.bits):
            raise StreamError("stream ended early")
        self.position += 1
        return self.bits[self.position - 1] == "1"

    def value(self, width):
        result = 0
        for _ in range(width):
            result = result * 2 + self.bit()
        return result

    def check_end(self):
        """The rest of the stream must be padding of the last word only."""
        rest = self.bits[self.position:]
        if "1" in rest:
            raise StreamError("nonzero bits after the last value")
        words = len(self.bits) // 24
        if words != max(1, (self.position + 23) // 24):
            raise StreamError(f"{words} words for {self.position} bits")


# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

def scan_positions():
    """Buffer (row, column) and subband index in coding order."""
    positions = []
    # Detail bands from fine to coarse, then the low band
    for level in (1, 2, 3):
        step = 2 ** level
        width = SIZE // step
        bands = ((0, width), (step // 2, 0), (step // 2, width))
        for band, (row_offset, column_offset) in enumerate(bands):
            index = 3 * (level - 1) + band
            for row in range(row_offset, SIZE, step):
                for column in range(column_offset, column_offset + width):
                    positions.append((row, column, index))
    for row in range(0, SIZE, 8):
        for column in range(8):
            positions.append((row, column, 9))
    return positions


# ----------------------------------------------------------------------------
# RLGR1 decoder
# ----------------------------------------------------------------------------

def limit(value):
    return min(80, max(0, value))


def decode_rlgr1(bits):
    reader = Reader(bits)
    values = []
    kp = krp = 8

    def golomb():
        nonlocal krp
        ones = 0
        while reader.bit():
            ones += 1
        kr = krp // 8
        u = ones * 2 ** kr + reader.value(kr)
        if ones == 0:
            krp = limit(krp - 2)
        elif ones >= 2:
            krp = limit(krp + ones)
        return u

    while len(values) < COUNT:
        k = kp // 8
        if k == 0:
            u = golomb()
            values.append(-(u + 1) // 2 if u % 2 else u // 2)
            kp = limit(kp + 3 if u == 0 else kp - 3)
        elif not reader.bit():
            values.extend([0] * 2 ** k)
            kp = limit(kp + 4)
        else:
            zeros = reader.value(k)
            values.extend([0] * zeros)
            if len(values) == COUNT:
                break
            negative = reader.bit()
            magnitude = golomb() + 1
            values.append(-magnitude if negative else magnitude)
            kp = limit(kp - 6)
    if len(values) != COUNT:
        raise StreamError(f"decoded {len(values)} values")
    reader.check_end()
    return values


# ----------------------------------------------------------------------------
# Upgrade passes
# ----------------------------------------------------------------------------

def decode_upgrades(streams, comp, values, quant, upgrade, pass1_bits, pass2_bits):
    """Known magnitude prefix, its width below the full value, and the sign."""
    scan = scan_positions()
    magnitude = [abs(v) for v in values]
    negative = [v < 0 for v in values]
    known = [v != 0 for v in values]
    dropped = [quant[s] for _, _, s in scan]

    for pass_index in range(1, upgrade + 1):
        reader = Reader(streams[(comp, pass_index)])
        for n in range(COUNT):
            q = quant[scan[n][2]]
            first = min(pass1_bits, q)
            width = first if pass_index == 1 else min(pass2_bits, q - first)
            raw = reader.value(width)
            magnitude[n] = magnitude[n] * 2 ** width + raw
            dropped[n] -= width
            if raw and not known[n]:
                negative[n] = reader.bit()
                known[n] = True
        reader.check_end()
    return magnitude, dropped, negative


# ----------------------------------------------------------------------------
# Inverse transform
# ----------------------------------------------------------------------------

def unlift(low, high):
    n = 2 * len(low)
    x = [0] * n
    for i in range(len(low)):
        x[2 * i] = low[i] - ((high[max(i - 1, 0)] + high[i] + 2) >> 2)
    for i in range(len(high)):
        right = x[2 * i + 2] if 2 * i + 2 < n else x[n - 2]
        x[2 * i + 1] = high[i] + ((x[2 * i] + right) >> 1)
    return x


def inverse_transform(grid):
    for level in (3, 2, 1):
        step = 2 ** (level - 1)
        size = SIZE // step
        rows = list(range(0, SIZE, step))
        for column in range(size):
            samples = [grid[row][column] for row in rows]
            restored = unlift(samples[0::2], samples[1::2])
            for row, value in zip(rows, restored):
                grid[row][column] = value
        for row in rows:
            grid[row][:size] = unlift(grid[row][:size // 2], grid[row][size // 2:size])
    return grid


def to_rgb(y, co, cg):
    t = y + 128 - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return r, g, b


# ----------------------------------------------------------------------------
# Tile decoder
# ----------------------------------------------------------------------------

def decode_tile(words, passes, quant_registers, inst_id=0, parity=0):
    upgrade, pass1_bits, pass2_bits, quant = settings(passes, quant_registers)
    streams = split_streams(words, upgrade, inst_id, parity)
    scan = scan_positions()
    result = []
    for comp in range(3):
        values = decode_rlgr1(streams[(comp, 0)])
        magnitude, dropped, negative = decode_upgrades(
            streams, comp, values, quant[comp], upgrade, pass1_bits, pass2_bits)
        grid = [[0] * SIZE for _ in range(SIZE)]
        for n, (row, column, _) in enumerate(scan):
            grid[row][column] = values[n]
        result.append({
            "values": values,
            "magnitude": magnitude,
            "dropped": dropped,
            "negative": negative,
            "grid": grid,
            "lossless": all(q == 0 for q in quant[comp]),
        })
    return result


def reconstruct(components):
    """Pixels of a tile whose components were all coded with quantizer 0."""
    planes = [inverse_transform([row[:] for row in c["grid"]]) for c in components]
    pixels = []
    for row in range(SIZE):
        for column in range(SIZE):
            r, g, b = to_rgb(*(plane[row][column] for plane in planes))
            pixels.append(r << 16 | g << 8 | b)
    return pixels


def main():
    parser = argparse.ArgumentParser(description="Decode a case file")
    parser.add_argument("case")
    args = parser.parse_args()
    case = load_case(args.case)
    components = decode_tile(case["words"], case["passes"], case["quant"])
    if all(c["lossless"] for c in components):
        if reconstruct(components) != case["pixels"]:
            print(f"FAIL {args.case}: tile differs after decoding")
            return 1
        print(f"PASS {args.case}: tile restored exactly")
    else:
        print(f"PASS {args.case}: every stream decoded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
