#!/usr/bin/env python3
"""Bit-accurate reference model of the blend datapath."""

import argparse
import math
import random
import sys

ONE = 1023

MODE_NAMES = [
    "normal", "multiply", "screen", "overlay", "darken", "lighten",
    "color_dodge", "color_burn", "hard_light", "soft_light", "difference",
    "exclusion", "hue", "saturation", "color", "luminosity",
]

MODE_NORMAL = 0
MODE_HUE = 12
MODE_SATURATION = 13
MODE_COLOR = 14
MODE_LUMINOSITY = 15


# Number conversion and rounding

def widen(value8):
    return (value8 << 2) | (value8 >> 6)


def narrow(value10):
    return (value10 * 255 + 511) // ONE


def mul(x, y):
    return (x * y + 511) // ONE


def signed_mul(x, k):
    return (x * k + 511) // ONE


# Tables

def alpha_table_entry(alpha8):
    if alpha8 == 0:
        return 0
    shift = 8 - alpha8.bit_length()
    alpha10 = widen(alpha8)
    return ((ONE << (13 - shift)) + alpha10) // (2 * alpha10)


def recip_table_entry(index):
    divisor = 1024 + 2 * index
    return ((ONE << 13) + divisor) // (2 * divisor)


def soft_light_d(value):
    if value <= 255:
        numerator = 16 * value ** 3 - 12 * ONE * value ** 2 + 4 * ONE * ONE * value
        return (numerator + ONE * ONE // 2) // (ONE * ONE)
    return (math.isqrt(4 * ONE * value) + 1) >> 1


def sqrt_table_entry(value):
    return soft_light_d(value) - value


ALPHA_TABLE = [alpha_table_entry(a) for a in range(256)]
RECIP_TABLE = [recip_table_entry(i) for i in range(512)]
SQRT_TABLE = [sqrt_table_entry(v) for v in range(1024)]


# Unpremultiply and division

def unpremultiply(color10, alpha8):
    if alpha8 == 0:
        return 0
    shift = 8 - alpha8.bit_length()
    product = (color10 * ALPHA_TABLE[alpha8]) << shift
    return min(ONE, (product + 2048) >> 12)


def ratio(numerator, divisor):
    """numerator * 1023 / divisor for 0 <= numerator <= 1023, 1 <= divisor <= 2047."""
    width = divisor.bit_length()
    normalized = divisor << (11 - width)
    index = (normalized >> 1) - 512
    product = numerator * RECIP_TABLE[index]
    return min(ONE, (product + (1 << width)) >> (width + 1))


# Separable modes

def hard_light(backdrop, source):
    if source <= 511:
        return mul(backdrop, 2 * source)
    twice = 2 * source - ONE
    return backdrop + twice - mul(backdrop, twice)


def color_dodge(backdrop, source):
    if backdrop == 0:
        return 0
    if source == ONE:
        return ONE
    return ratio(backdrop, ONE - source)


def color_burn(backdrop, source):
    if backdrop == ONE:
        return ONE
    if source == 0:
        return 0
    return ONE - ratio(ONE - backdrop, source)


def soft_light(backdrop, source):
    if source <= 511:
        return backdrop - mul(ONE - 2 * source, mul(backdrop, ONE - backdrop))
    return backdrop + mul(2 * source - ONE, SQRT_TABLE[backdrop])


def separable(mode, backdrop, source):
    if mode == 0:
        return source
    if mode == 1:
        return mul(backdrop, source)
    if mode == 2:
        return backdrop + source - mul(backdrop, source)
    if mode == 3:
        return hard_light(source, backdrop)
    if mode == 4:
        return min(backdrop, source)
    if mode == 5:
        return max(backdrop, source)
    if mode == 6:
        return color_dodge(backdrop, source)
    if mode == 7:
        return color_burn(backdrop, source)
    if mode == 8:
        return hard_light(backdrop, source)
    if mode == 9:
        return soft_light(backdrop, source)
    if mode == 10:
        return abs(backdrop - source)
    if mode == 11:
        return backdrop + source - 2 * mul(backdrop, source)
    raise ValueError(mode)


# Non-separable modes

def lum(color):
    red, green, blue = color
    return (77 * red + 151 * green + 28 * blue + 128) >> 8


def sat(color):
    return max(color) - min(color)


def set_sat(color, saturation):
    high = max(color)
    low = min(color)
    if high == low:
        return [0, 0, 0]
    order = sorted(range(3), key=lambda k: color[k])
    result = [0, 0, 0]
    middle = order[1]
    result[order[2]] = saturation
    result[middle] = mul(ratio(color[middle] - low, high - low), saturation)
    return result


def set_lum(color, luminance):
    delta = luminance - lum(color)
    shifted = [c + delta for c in color]
    low = min(shifted)
    high = max(shifted)
    if low < 0:
        scale = ratio(luminance, luminance - low)
    elif high > ONE:
        scale = ratio(ONE - luminance, high - luminance)
    else:
        return shifted
    clipped = [luminance + signed_mul(c - luminance, scale) for c in shifted]
    return [min(ONE, max(0, c)) for c in clipped]


def non_separable(mode, backdrop, source):
    if mode == MODE_HUE:
        return set_lum(set_sat(source, sat(backdrop)), lum(backdrop))
    if mode == MODE_SATURATION:
        return set_lum(set_sat(backdrop, sat(source)), lum(backdrop))
    if mode == MODE_COLOR:
        return set_lum(source, lum(backdrop))
    if mode == MODE_LUMINOSITY:
        return set_lum(backdrop, lum(source))
    raise ValueError(mode)


# Whole pixel

def unpack(rgba8):
    return [(rgba8 >> (8 * k)) & 255 for k in range(4)]


def pack(channels):
    return sum(c << (8 * k) for k, c in enumerate(channels))


def blend(src_rgba8, dst_rgba8, count, mode):
    source8 = unpack(src_rgba8)
    backdrop8 = unpack(dst_rgba8)
    samples = min(count, 8)

    # entry and coverage
    source10 = [(widen(c) * samples + 4) >> 3 for c in source8]
    backdrop10 = [widen(c) for c in backdrop8]
    alpha_s = source10[3]
    alpha_b = backdrop10[3]

    # unpremultiply
    source_color = [unpremultiply(widen(c), source8[3]) for c in source8[:3]]
    backdrop_color = [unpremultiply(c, backdrop8[3]) for c in backdrop10[:3]]

    # blend function
    if mode >= MODE_HUE:
        mixed = non_separable(mode, backdrop_color, source_color)
    else:
        mixed = [separable(mode, backdrop_color[k], source_color[k]) for k in range(3)]

    # alpha and recombine
    alpha_o = alpha_s + mul(alpha_b, ONE - alpha_s)
    both = mul(alpha_s, alpha_b)
    result = []
    for k in range(3):
        total = source10[k] * (ONE - alpha_b) + backdrop10[k] * (ONE - alpha_s)
        if mode == MODE_NORMAL:
            total += alpha_b * source10[k]
        else:
            total += both * mixed[k]
        result.append(min(alpha_o, (total + 511) // ONE))
    result.append(alpha_o)

    return pack([narrow(c) for c in result])


# Test vectors

EDGE_ALPHAS = [0, 1, 127, 128, 254, 255]

# worked examples
DOC_EXAMPLES = (
    [(0xff3366cc, 0xffc87828, 8, mode) for mode in range(16)]
    + [
        (0x80003264, 0xffc87828, 8, 0),
        (0x80003264, 0xffc87828, 3, 0),
        (0xffffffff, 0x80643c14, 1, 0),
        (0x80003264, 0x80643c14, 8, 1),
        (0x80003264, 0x80643c14, 8, 7),
        (0x80003264, 0x80643c14, 5, 9),
        (0x80003264, 0x80643c14, 8, 13),
        (0xc80ac85a, 0x80643c14, 8, 14),
        (0xff0000ff, 0xffff0000, 8, 12),
        (0x80003264, 0x00000000, 8, 6),
        (0x00000000, 0x80643c14, 8, 11),
    ]
)


def random_premultiplied(rng):
    alpha = rng.choice(EDGE_ALPHAS) if rng.random() < 0.3 else rng.randrange(256)
    colors = [rng.randrange(alpha + 1) for _ in range(3)]
    return pack(colors + [alpha])


def random_any(rng):
    return rng.getrandbits(32)


def vector_inputs(seed, random_count):
    rng = random.Random(seed)
    inputs = list(DOC_EXAMPLES)

    # every mode at the alpha edges and every count
    for mode in range(16):
        for alpha_s in EDGE_ALPHAS:
            for alpha_b in EDGE_ALPHAS:
                for _ in range(2):
                    source = pack([rng.randrange(alpha_s + 1) for _ in range(3)] + [alpha_s])
                    backdrop = pack([rng.randrange(alpha_b + 1) for _ in range(3)] + [alpha_b])
                    inputs.append((source, backdrop, rng.randrange(1, 9), mode))
        for count in range(1, 9):
            inputs.append((random_premultiplied(rng), random_premultiplied(rng), count, mode))

    # counts the partition never sends: 0, and above 8
    for count in (0, 9, 12, 15):
        for mode in (0, 1, 9, 12):
            inputs.append((random_premultiplied(rng), random_premultiplied(rng), count, mode))

    # channel extremes that hit the divide and clip branches
    extremes = [0, 1, 127, 128, 254, 255]
    for mode in range(16):
        for _ in range(24):
            source = pack([rng.choice(extremes) for _ in range(3)] + [255])
            backdrop = pack([rng.choice(extremes) for _ in range(3)] + [255])
            inputs.append((source, backdrop, 8, mode))

    # random, a few with colors above alpha
    for _ in range(random_count):
        if rng.random() < 0.1:
            source = random_any(rng)
            backdrop = random_any(rng)
        else:
            source = random_premultiplied(rng)
            backdrop = random_premultiplied(rng)
        inputs.append((source, backdrop, rng.randrange(1, 9), rng.randrange(16)))
    return inputs


def write_vectors(path, seed, random_count):
    command = f"python3 model/blend.py --seed {seed} --random {random_count} -o {path}"
    with open(path, "w") as out:
        out.write(f"# generated by model/blend.py: {command}\n")
        out.write("# source destination count mode expected (hex)\n")
        for source, backdrop, count, mode in vector_inputs(seed, random_count):
            expected = blend(source, backdrop, count, mode)
            out.write(f"{source:08x} {backdrop:08x} {count:x} {mode:x} {expected:08x}\n")


def main(argv):
    parser = argparse.ArgumentParser(description="blend reference model and vector writer")
    parser.add_argument("-o", "--output", help="vector file to write")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--blend", nargs=4, metavar=("SRC", "DST", "COUNT", "MODE"),
                        help="print one result, colors in hex")
    args = parser.parse_args(argv)

    if args.blend:
        source, backdrop = int(args.blend[0], 16), int(args.blend[1], 16)
        print(f"{blend(source, backdrop, int(args.blend[2]), int(args.blend[3])):08x}")
    elif args.output:
        write_vectors(args.output, args.seed, args.random)
    else:
        parser.print_help()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
