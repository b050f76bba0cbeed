#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# front_vectors.py
# Stimulus and expected values for the front-end unit benches
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random

MASK32 = (1 << 32) - 1


# ============================================================================
# Phasor CORDIC
# ============================================================================

def cordic_tables(width):
    iterations = width + 1
    angles = [math.floor(math.atan(2.0 ** -i) * 2 ** 15 / math.pi + 0.5) for i in range(iterations)]
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    x_start = math.floor((2 ** (width - 1) - 1) * 8 / gain + 0.5)
    return angles, x_start


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def cordic(phase, width, tables):
    angles, x_start = tables
    limit = 2 ** (width - 1) - 1
    quadrant = (phase >> 14) & 3
    x = x_start
    y = 0
    z = phase & 0x3FFF
    for i in range(width + 1):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
        assert fits(x, width + 5) and fits(y, width + 5) and fits(z, 17)

    def saturate(value):
        return max(-limit, min(limit, value))

    c0 = saturate((x + 4) >> 3)
    s0 = saturate((y + 4) >> 3)
    return [(c0, s0), (-s0, c0), (-c0, -s0), (s0, -c0)][quadrant]


def write_cordic(width, path):
    tables = cordic_tables(width)
    mask = (1 << width) - 1
    with open(path, "w") as out:
        for phase in range(1 << 16):
            c, s = cordic(phase, width, tables)
            out.write("%x\n" % (((c & mask) << width) | (s & mask)))


# ============================================================================
# Deramp and exponent
# ============================================================================

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def deramp_frame(samples, params, width, tables):
    phase, freq, rate = params
    half = 1 << (width - 2)
    frame = []
    for i, q in samples:
        c, s = cordic(phase >> 16, width, tables)
        re = wrap((i * c - q * s + half) >> (width - 1), 13)
        im = wrap((i * s + q * c + half) >> (width - 1), 13)
        frame.append((re, im))
        phase = (phase + freq) & MASK32
        freq = (freq + rate) & MASK32
    return frame


def exponent(frame):
    total = sum(abs(re) + abs(im) for re, im in frame)
    return max(0, total.bit_length() - 15)


# ============================================================================
# Strip scenario
# ============================================================================

def random_params(rng):
    return tuple(rng.getrandbits(32) for _ in range(3))


def write_front(width, folder, seed):
    rng = random.Random(seed)
    tables = cordic_tables(width)

    # tiles, TLAST position relative to pulse N-1, parameter set
    strips = [
        (2, 0, random_params(rng)),
        (2, -41, random_params(rng)),
        (1, 5, random_params(rng)),
    ]

    beats = []
    frames = []
    for number, (tiles, tlast_shift, params) in enumerate(strips):
        pulses = 64 + 128 * tiles
        sent = pulses + tlast_shift
        data = [[(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(4)] for _ in range(sent)]
        for index, pulse in enumerate(data):
            word = 0
            for r, (i, q) in enumerate(pulse):
                word |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * r)
            beats.append((word, index == sent - 1))

        kept = data[:pulses] + [[(0, 0)] * 4] * max(0, pulses - sent)
        parity = number % 2
        for block in range(tiles):
            for r in range(4):
                samples = [kept[128 * block + n][r] for n in range(192)]
                frame = deramp_frame(samples, params, width, tables)
                last = block == tiles - 1 and r == 3
                tag = (last << 5) | ((block == 0) << 4) | (r << 2) | (parity << 1) | 1
                frames.append((tag, exponent(frame), frame))

    with open(os.path.join(folder, "front_strips.hex"), "w") as out:
        for tiles, _, (phase, freq, rate) in strips:
            out.write("%04x %08x %08x %08x\n" % (tiles, phase, freq, rate))

    with open(os.path.join(folder, "front_beats.hex"), "w") as out:
        for word, last in beats:
            out.write("%x %024x\n" % (int(last), word))

    with open(os.path.join(folder, "front_frames.hex"), "w") as out:
        for tag, exp, frame in frames:
            out.write("%02x %x\n" % (tag, exp))
            for re, im in frame:
                out.write("%04x %04x\n" % (re & 0x1FFF, im & 0x1FFF))

    print("%d beats, %d frames" % (len(beats), len(frames)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["cordic", "front"])
    parser.add_argument("--width", type=int, default=12)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if args.what == "cordic":
        write_cordic(args.width, args.out)
    else:
        write_front(args.width, args.out, args.seed)


if __name__ == "__main__":
    main()
