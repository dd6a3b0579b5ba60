#!/usr/bin/env python3
# ============================================================================
# dabchick_model.py    Bit-exact reference model of the encoder
# ============================================================================

import argparse
import os
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

TILE        = 64
PIXELS      = TILE * TILE
COMPONENTS  = ("y", "co", "cg")
MAGIC       = 0xDAB0CA5E

LSGR        = 3
UP_GR       = 4
DN_GR       = 6
UQ_GR       = 3
DQ_GR       = 3
KPMAX       = 80

WORD_BITS   = 24

# Subband s: name, first row, row step, first column, column count
SUBBANDS = (
    ("HL1", 0, 2, 32, 32),
    ("LH1", 1, 2,  0, 32),
    ("HH1", 1, 2, 32, 32),
    ("HL2", 0, 4, 16, 16),
    ("LH2", 2, 4,  0, 16),
    ("HH2", 2, 4, 16, 16),
    ("HL3", 0, 8,  8,  8),
    ("LH3", 4, 8,  0,  8),
    ("HH3", 4, 8,  8,  8),
    ("LL3", 0, 8,  0,  8),
)


# ----------------------------------------------------------------------------
# Register fields
# ----------------------------------------------------------------------------

class Settings:
    """Register values as the register file stores them, after saturation."""

    def __init__(self, passes, quant_y, quant_co, quant_cg):
        self.upgrade = min(passes & 0x3, 2)
        self.pass1_bits = min((passes >> 4) & 0x7, 6)
        self.pass2_bits = min((passes >> 8) & 0x7, 6)
        self.quant = [quant_fields(value) for value in (quant_y, quant_co, quant_cg)]


def quant_fields(register):
    return [min((register >> (3 * s)) & 0x7, 6) for s in range(len(SUBBANDS))]


# ----------------------------------------------------------------------------
# Pixel transform
# ----------------------------------------------------------------------------

def ycocg_r(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1) - 128
    return y, co, cg


def split_pixels(pixels):
    planes = [[[0] * TILE for _ in range(TILE)] for _ in COMPONENTS]
    for index, pixel in enumerate(pixels):
        row, column = divmod(index, TILE)
        r = (pixel >> 16) & 0xFF
        g = (pixel >> 8) & 0xFF
        b = pixel & 0xFF
        for k, value in enumerate(ycocg_r(r, g, b)):
            planes[k][row][column] = value
    return planes


# ----------------------------------------------------------------------------
# 5/3 lifting
# ----------------------------------------------------------------------------

def lift53(x):
    n = len(x)
    assert n >= 2 and n % 2 == 0
    half = n // 2

    def sample(i):
        return x[n - 2] if i == n else x[i]

    d = [x[2 * i + 1] - ((x[2 * i] + sample(2 * i + 2)) >> 1) for i in range(half)]
    s = [x[2 * i] + ((d[i - 1 if i > 0 else 0] + d[i] + 2) >> 2) for i in range(half)]
    return s, d


def check_16bit(values):
    for value in values:
        if not -32768 <= value <= 32767:
            raise OverflowError(f"coefficient {value} exceeds 16 bits")


# ----------------------------------------------------------------------------
# Three-level transform on the buffer
# ----------------------------------------------------------------------------

def row_pass(plane, level):
    step = 1 << (level - 1)
    size = TILE // step
    for index in range(size):
        row = plane[index * step]
        s, d = lift53(row[:size])
        check_16bit(s + d)
        row[:size // 2] = s
        row[size // 2:size] = d


def column_pass(plane, level):
    step = 1 << (level - 1)
    size = TILE // step
    for column in range(size):
        x = [plane[index * step][column] for index in range(size)]
        s, d = lift53(x)
        check_16bit(s + d)
        for i in range(size // 2):
            plane[2 * i * step][column] = s[i]
            plane[(2 * i + 1) * step][column] = d[i]


def transform(plane, snapshots=None):
    """Transform one component in place. Snapshots collect buffer words."""
    for level in (1, 2, 3):
        row_pass(plane, level)
        if snapshots is not None:
            snapshots.append((f"l{level}_row", buffer_words(plane)))
        column_pass(plane, level)
        if snapshots is not None:
            snapshots.append((f"l{level}_col", buffer_words(plane)))
    return plane


def buffer_words(plane):
    words = []
    for row in range(TILE):
        for w in range(TILE // 4):
            word = 0
            for j in range(4):
                word |= (plane[row][4 * w + j] & 0xFFFF) << (16 * j)
            words.append(word)
    return words


# ----------------------------------------------------------------------------
# Coding order
# ----------------------------------------------------------------------------

def coding_order():
    """(row, column, subband) of coefficient n, for n = 0 to 4095."""
    order = []
    for s, (_, first_row, row_step, first_column, columns) in enumerate(SUBBANDS):
        for row in range(first_row, TILE, row_step):
            for column in range(first_column, first_column + columns):
                order.append((row, column, s))
    assert len(order) == PIXELS
    return order


CODING_ORDER = coding_order()


# ----------------------------------------------------------------------------
# Quantizer and residual bytes
# ----------------------------------------------------------------------------

def quantize(c, q):
    m = abs(c) >> q
    return -m if c < 0 else m


def residual_byte(c, q):
    m = abs(c)
    byte = (m % (1 << q)) << (6 - q)
    if m >> q:
        byte |= 0x80
    if c < 0:
        byte |= 0x40
    return byte


def residual_words(residuals):
    words = [0] * (PIXELS // 8)
    for n, byte in enumerate(residuals):
        words[n // 8] |= byte << (8 * (n % 8))
    return words


# ----------------------------------------------------------------------------
# RLGR1
# ----------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width=1):
        for position in range(width - 1, -1, -1):
            self.bits.append((value >> position) & 1)


def clamp(value):
    return max(0, min(KPMAX, value))


class Rlgr1Encoder:
    def __init__(self):
        self.out = BitWriter()
        self.kp = 1 << LSGR
        self.krp = 1 << LSGR
        self.run = 0
        self.kp_max_seen = self.kp
        self.longest_code = 0

    @property
    def k(self):
        return self.kp >> LSGR

    @property
    def kr(self):
        return self.krp >> LSGR

    def set_kp(self, value):
        old_k = self.k
        self.kp = clamp(value)
        self.kp_max_seen = max(self.kp_max_seen, self.kp)
        assert self.k == old_k or self.run == 0

    def gr(self, u):
        kr = self.kr
        w = u >> kr
        self.out.put((1 << w) - 1, w)
        self.out.put(0)
        self.out.put(u & ((1 << kr) - 1), kr)
        self.longest_code = max(self.longest_code, w + 1 + kr)
        if w == 0:
            self.krp = clamp(self.krp - 2)
        elif w > 1:
            self.krp = clamp(self.krp + w)

    def code(self, v):
        k = self.k
        if k > 0:
            if v == 0:
                self.run += 1
                if self.run == 1 << k:
                    self.out.put(0)
                    self.run = 0
                    self.set_kp(self.kp + UP_GR)
            else:
                self.out.put(1)
                self.out.put(self.run, k)
                self.run = 0
                self.out.put(1 if v < 0 else 0)
                self.gr(abs(v) - 1)
                self.set_kp(self.kp - DN_GR)
        else:
            u = 2 * abs(v) - (1 if v < 0 else 0)
            self.gr(u)
            self.set_kp(self.kp + UQ_GR if u == 0 else self.kp - DQ_GR)

    def finish(self):
        if self.k > 0 and self.run > 0:
            self.out.put(1)
            self.out.put(self.run, self.k)
            self.run = 0
        return self.out.bits


def rlgr1(values):
    encoder = Rlgr1Encoder()
    for v in values:
        encoder.code(v)
    return encoder.finish()


# ----------------------------------------------------------------------------
# Upgrade passes
# ----------------------------------------------------------------------------

def upgrade_pass(residuals, quants, pass_index, pass1_bits, pass2_bits):
    """Raw bits of upgrade pass 1 or 2. quants holds Q for each n."""
    out = BitWriter()
    for byte, q in zip(residuals, quants):
        n1 = min(pass1_bits, q)
        n2 = min(pass2_bits, q - n1)
        dropped = byte & 0x3F
        first = (dropped >> (6 - n1)) & ((1 << n1) - 1)
        if pass_index == 1:
            sent, width = first, n1
            significant = bool(byte & 0x80)
        else:
            sent = (dropped >> (6 - n1 - n2)) & ((1 << n2) - 1)
            width = n2
            significant = bool(byte & 0x80) or first != 0
        out.put(sent, width)
        if not significant and sent != 0:
            out.put((byte >> 6) & 1)
    return out.bits


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def tag(inst_id, comp, pass_index, last, parity):
    return ((inst_id & 3) << 30 | comp << 28 | pass_index << 26
            | last << 25 | (parity & 1) << 24)


def pack_words(bits, inst_id, comp, pass_index, parity):
    count = max(1, -(-len(bits) // WORD_BITS))
    padded = bits + [0] * (count * WORD_BITS - len(bits))
    words = []
    for index in range(count):
        code = 0
        for bit in padded[index * WORD_BITS:(index + 1) * WORD_BITS]:
            code = (code << 1) | bit
        last = 1 if index == count - 1 else 0
        words.append(tag(inst_id, comp, pass_index, last, parity) | code)
    return words


# ----------------------------------------------------------------------------
# Tile encoder
# ----------------------------------------------------------------------------

def encode_tile_detail(pixels, passes, quant_y, quant_co, quant_cg,
                       inst_id=0, parity=0):
    """Encode one tile and keep every intermediate result."""
    if len(pixels) != PIXELS:
        raise ValueError(f"a tile has {PIXELS} pixels, got {len(pixels)}")
    settings = Settings(passes, quant_y, quant_co, quant_cg)
    planes = split_pixels(pixels)
    detail = {"settings": settings, "components": [], "streams": {}}

    for k, plane in enumerate(planes):
        snapshots = []
        transform(plane, snapshots)
        coefficients = [plane[row][column] for row, column, _ in CODING_ORDER]
        quants = [settings.quant[k][s] for _, _, s in CODING_ORDER]
        quantized = [quantize(c, q) for c, q in zip(coefficients, quants)]
        residuals = [residual_byte(c, q) for c, q in zip(coefficients, quants)]

        encoder = Rlgr1Encoder()
        for v in quantized:
            encoder.code(v)
        bits = [encoder.finish()]
        for pass_index in range(1, settings.upgrade + 1):
            bits.append(upgrade_pass(residuals, quants, pass_index,
                                     settings.pass1_bits, settings.pass2_bits))

        detail["components"].append({
            "snapshots": snapshots,
            "coefficients": coefficients,
            "quants": quants,
            "quantized": quantized,
            "residuals": residuals,
            "residual_words": residual_words(residuals),
            "bits": bits,
            "kp_max": encoder.kp_max_seen,
            "longest_code": encoder.longest_code,
        })

    # Streams in pass order, then component order
    for pass_index in range(settings.upgrade + 1):
        for k in range(len(COMPONENTS)):
            bits = detail["components"][k]["bits"][pass_index]
            detail["streams"][(k, pass_index)] = pack_words(
                bits, inst_id, k, pass_index, parity)
    return detail


def encode_tile(pixels, passes, quant_y, quant_co, quant_cg, inst_id=0, parity=0):
    """Words of every stream, keyed (component, pass) in chain file order."""
    detail = encode_tile_detail(pixels, passes, quant_y, quant_co, quant_cg,
                                inst_id, parity)
    return detail["streams"]


def flatten(streams):
    return [word for words in streams.values() for word in words]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_case(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    if len(values) < 6 or values[0] != MAGIC:
        raise ValueError(f"{path}: not a case file")
    count = values[5]
    pixels = values[6:6 + PIXELS]
    expected = values[6 + PIXELS:]
    if len(pixels) != PIXELS or len(expected) != count:
        raise ValueError(f"{path}: expected {count} words, found {len(expected)}")
    return {
        "passes": values[1],
        "quant": values[2:5],
        "pixels": pixels,
        "expected": expected,
    }


# ----------------------------------------------------------------------------
# Debug dump
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}X}\n")


def dump(case, directory):
    os.makedirs(directory, exist_ok=True)
    detail = encode_tile_detail(case["pixels"], case["passes"], *case["quant"])

    for k, name in enumerate(COMPONENTS):
        component = detail["components"][k]
        for label, words in component["snapshots"]:
            write_hex(os.path.join(directory, f"coef_{name}_{label}.hex"), words, 16)
        write_hex(os.path.join(directory, f"resid_{name}.hex"),
                  component["residual_words"], 16)
        write_hex(os.path.join(directory, f"quant_{name}.hex"),
                  component["quantized"], 4)

    for (k, pass_index), words in detail["streams"].items():
        write_hex(os.path.join(directory, f"words_{COMPONENTS[k]}_pass{pass_index}.hex"),
                  words, 8)
    words = flatten(detail["streams"])
    write_hex(os.path.join(directory, "words.hex"), words, 8)
    return words


def main():
    parser = argparse.ArgumentParser(description="Dabchick-ENC reference model")
    parser.add_argument("case", help="case file (tests/cases/NAME.hex)")
    parser.add_argument("--dump", metavar="DIR",
                        help="write intermediate results into DIR")
    args = parser.parse_args()

    case = read_case(args.case)
    if args.dump:
        words = dump(case, args.dump)
    else:
        words = flatten(encode_tile(case["pixels"], case["passes"], *case["quant"]))

    if words != case["expected"]:
        for index, (got, want) in enumerate(zip(words, case["expected"])):
            if got != want:
                print(f"word {index}: model {got:08X}, case file {want:08X}")
                break
        print(f"FAIL {args.case}: model gives {len(words)} words, "
              f"case file {len(case['expected'])}")
        return 1
    print(f"PASS {args.case}: {len(words)} words match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
