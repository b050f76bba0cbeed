#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fft_vectors.py
# Bit-exact FFT model and unit test vectors
# ----------------------------------------------------------------------------

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import az_model  # noqa: E402

POINTS = 256
INPUT_W = 13
TAG_W = 6
FIELD_W = 28


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def twiddle(exponent, phasor_w):
    amplitude = (1 << (phasor_w - 1)) - 1
    angle = 2 * math.pi * exponent / POINTS
    return (math.floor(amplitude * math.cos(angle) + 0.5),
            math.floor(-amplitude * math.sin(angle) + 0.5))


def cmul(data, phasor, phasor_w, out_w):
    a_re, a_im = data
    b_re, b_im = phasor
    half = 1 << (phasor_w - 2)
    re = (a_re * b_re - a_im * b_im + half) >> (phasor_w - 1)
    im = (a_re * b_im + a_im * b_re + half) >> (phasor_w - 1)
    return wrap(re, out_w), wrap(im, out_w)


def add(a, b, width):
    return wrap(a[0] + b[0], width), wrap(a[1] + b[1], width)


def sub(a, b, width):
    return wrap(a[0] - b[0], width), wrap(a[1] - b[1], width)


def minus_j(a):
    return a[1], -a[0]


def fft_frame(frame, phasor_w):
    """Return x[p] for p in 0..255, which is X[bitrev8(p)]."""
    x = list(frame)
    for stage in range(1, 5):
        length = POINTS >> (2 * (stage - 1))
        quarter = length // 4
        first_w = INPUT_W + 2 * stage - 1
        second_w = INPUT_W + 2 * stage
        step = 4 ** (stage - 1)
        for group in range(0, POINTS, length):
            for r in range(quarter):
                a0, a1, a2, a3 = (x[group + r + k * quarter] for k in range(4))
                b0 = add(a0, a2, first_w)
                b2 = sub(a0, a2, first_w)
                b1 = add(a1, a3, first_w)
                b3 = sub(a1, a3, first_w)
                c0 = add(b0, b1, second_w)
                c1 = sub(b0, b1, second_w)
                c2 = add(b2, minus_j(b3), second_w)
                c3 = sub(b2, minus_j(b3), second_w)
                if stage < 4:
                    c1 = cmul(c1, twiddle(2 * r * step, phasor_w), phasor_w, second_w)
                    c2 = cmul(c2, twiddle(r * step, phasor_w), phasor_w, second_w)
                    c3 = cmul(c3, twiddle(3 * r * step, phasor_w), phasor_w, second_w)
                for k, value in enumerate((c0, c1, c2, c3)):
                    x[group + r + k * quarter] = value
    return x


def bit_reverse(value, bits=8):
    return int(format(value, f"0{bits}b")[::-1], 2)


def check_against_dft(phasor_w):
    # Sanity check of the ordering and scale on a small random frame
    rng = random.Random(7)
    frame = [(rng.randint(-200, 200), rng.randint(-200, 200)) for _ in range(POINTS)]
    result = fft_frame(frame, phasor_w)
    for position in (0, 1, 37, 128, 255):
        k = bit_reverse(position)
        exact = sum(complex(*frame[n]) * complex(math.cos(2 * math.pi * n * k / POINTS),
                                                 -math.sin(2 * math.pi * n * k / POINTS))
                    for n in range(POINTS))
        error = abs(complex(*result[position]) - exact)
        limit = 40 + abs(exact) * 8 / (1 << phasor_w)
        if error > limit:
            raise SystemExit(f"model differs from the DFT at k={k}: {result[position]} against {exact}")


# ----------------------------------------------------------------------------
# Test frames
# ----------------------------------------------------------------------------

def clamp13(value):
    return max(-(1 << 12), min((1 << 12) - 1, value))


def frames(rng):
    zero = [(0, 0)] * 64
    cases = []
    cases.append(("dc_full_scale", [(2896, 0)] * 192 + zero))
    tone = [(2896, 0), (0, -2896), (-2896, 0), (0, 2896)]
    cases.append(("tone_192", [tone[n % 4] for n in range(192)] + zero))
    cases.append(("random_13_bit", [(rng.randint(-4096, 4095), rng.randint(-4096, 4095))
                                    for _ in range(POINTS)]))
    bounded = []
    for _ in range(POINTS):
        re = rng.randint(-4096, 4096)
        im_limit = 4096 - abs(re)
        bounded.append((clamp13(re), clamp13(rng.randint(-im_limit, im_limit))))
    cases.append(("random_bounded", bounded))
    cases.append(("most_negative", [(-4096, -4096)] * POINTS))
    cases.append(("most_positive", [(4095, 4095)] * POINTS))
    cases.append(("impulse", [(4095, -4096)] + [(0, 0)] * (POINTS - 1)))
    cases.append(("random_small", [(rng.randint(-3, 3), rng.randint(-3, 3)) for _ in range(POINTS)]))
    cases.append(("alternating", [((4095, -4096) if n % 2 == 0 else (-4096, 4095)) for n in range(POINTS)]))
    for number in range(3):
        cases.append((f"random_{number}", [(rng.randint(-4096, 4095), rng.randint(-4096, 4095))
                                           for _ in range(POINTS)]))
    bin_frequency = rng.uniform(0, POINTS)
    chirp = []
    for n in range(192):
        phase = 2 * math.pi * (bin_frequency * n + 0.3 * n * n) / POINTS
        chirp.append((clamp13(round(2896 * math.cos(phase))), clamp13(round(2896 * math.sin(phase)))))
    cases.append(("chirp", chirp + zero))
    return cases


def pack(tag, value):
    re, im = value
    mask = (1 << FIELD_W) - 1
    return f"{(tag << 56) | ((re & mask) << FIELD_W) | (im & mask):016x}"


def main():
    parser = argparse.ArgumentParser(description="Write FFT unit test vectors")
    parser.add_argument("--phasor-w", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for in.hex, expected.hex and frames.txt")
    args = parser.parse_args()

    check_against_dft(args.phasor_w)
    rng = random.Random(args.seed)
    cases = frames(rng)
    assert len(cases) < (1 << TAG_W) - 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    input_lines = []
    expected_lines = []
    for number, (name, frame) in enumerate(cases):
        tag = number + 1
        result = fft_frame(frame, args.phasor_w)
        if result != az_model.fft(frame, args.phasor_w):
            raise SystemExit(f"frame {name}: this model and the reference model differ")
        input_lines.extend(pack(tag, value) for value in frame)
        expected_lines.extend(pack(tag, value) for value in result)
    (out / "in.hex").write_text("\n".join(input_lines) + "\n")
    (out / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    (out / "frames.txt").write_text("".join(f"{number + 1} {name}\n" for number, (name, _) in enumerate(cases)))
    print(f"{len(cases)} frames at PHASOR_W={args.phasor_w} in {out}")


if __name__ == "__main__":
    main()
