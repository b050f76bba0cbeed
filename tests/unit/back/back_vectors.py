#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# back_vectors.py
# FFT output frames and expected beats for the output side
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), os.pardir, os.pardir, os.pardir))
sys.path.insert(0, os.path.join(ROOT, "model"))

import az_model as model

FFT_LIMIT = 1 << 20
MASK32    = (1 << 32) - 1


# ============================================================================
# Frame slots
# ============================================================================

def strip_slots(parity, tiles):
    """Tags of the bins of one strip, in issue order."""
    slots = []
    for block in range(tiles):
        for bin_index in range(4):
            tag = 1 | (parity << 1) | (bin_index << 2)
            if block == 0:
                tag |= 1 << 4
            if block == tiles - 1 and bin_index == 3:
                tag |= 1 << 5
            slots.append((tag, block))
    return slots


def frame_values(rng, exponent):
    """One frame of FFT outputs in position order, sized for its exponent.

    Most values lie within the range that the exponent allows. A few sit at
    the rounding edge and past it, so both clamps are reached.
    """
    span = 1 << (15 + exponent)
    values = []
    for _ in range(model.FRAME_POINTS):
        pick = rng.random()
        if pick < 0.06:
            magnitude = span - rng.randint(0, 1 << max(exponent - 1, 0))
        elif pick < 0.09:
            magnitude = min(span + rng.randint(0, span // 8), FFT_LIMIT - 1)
        else:
            magnitude = rng.randint(0, span - 1)
        sign_re = rng.choice((-1, 1))
        re = max(-FFT_LIMIT, min(FFT_LIMIT - 1, sign_re * magnitude))
        im = rng.randint(-span, span - 1)
        if rng.random() < 0.5:
            re, im = im, re
        values.append((re, im))
    return values


PARAMETER_NAMES = ("reramp_phase", "reramp_phase_step", "reramp_freq", "reramp_freq_step",
                   "reramp_rate", "reramp_rate_step", "reramp_bin_phase", "reramp_bin_phase_step")


def parameter_set(rng):
    fields = {name: rng.getrandbits(32) for name in PARAMETER_NAMES}
    # Keep the rate small enough that the chirp is visible in the output.
    fields["reramp_rate"] = rng.getrandbits(20)
    fields["reramp_rate_step"] = rng.getrandbits(16)
    return model.StripParameters(tiles=1, **fields)


# ============================================================================
# Expected output
# ============================================================================

def expected_bin(values, exponent, parameters, block, bin_index):
    kept = model.kept_outputs(values)
    scaled = [(model.clamp(model.scale(re, exponent)), model.clamp(model.scale(im, exponent)))
              for re, im in kept]
    phase, freq, rate = model.reramp_start(parameters, block, bin_index)
    samples, reramp_clamps = model.reramp(scaled, phase, freq, rate)
    exponent_clamps = sum((abs(model.scale(re, exponent)) > model.OUTPUT_LIMIT)
                          + (abs(model.scale(im, exponent)) > model.OUTPUT_LIMIT) for re, im in kept)
    return samples, exponent_clamps, reramp_clamps


# ============================================================================
# Files
# ============================================================================

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def build(out_dir, seed):
    rng = random.Random(seed)
    sets = [parameter_set(rng), parameter_set(rng)]

    # Strip A (set 0, two tiles) with an empty slot inside it, strip B
    # (set 1, one tile), strip C (set 0 again, one tile) and strip D (set 1,
    # three tiles) with empty slots before and after bin 0 of a block.
    slots = []
    strip_a = strip_slots(0, 2)
    slots += [(0, 0)] * 2
    slots += strip_a[:5] + [(0, 0)] + strip_a[5:]
    slots += strip_slots(1, 1)
    slots += strip_slots(0, 1)
    strip_d = strip_slots(1, 3)
    slots += strip_d[:4] + [(0, 0)] + strip_d[4:9] + [(0, 0)] * 2 + strip_d[9:]
    slots += [(0, 0)] * 3

    frame_words = []
    bin_words = []
    clamps = [0, 0]
    for tag, block in slots:
        exponent = rng.randint(0, 5)
        values = frame_values(rng, exponent)
        frame_words.append((tag << 3) | exponent)
        for re, im in values:
            frame_words.append(((re & 0x1FFFFF) << 21) | (im & 0x1FFFFF))
        if tag & 1:
            parity = (tag >> 1) & 1
            bin_index = (tag >> 2) & 3
            samples, exponent_clamps, reramp_clamps = expected_bin(values, exponent, sets[parity],
                                                                  block, bin_index)
            clamps[0] += exponent_clamps
            clamps[1] += reramp_clamps
            strip_end = (tag >> 5) & 1
            for re, im in samples:
                tdata = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
                bin_words.append((strip_end << 35) | (exponent << 32) | tdata)

    parameter_words = []
    for name in PARAMETER_NAMES:
        for parity in range(2):
            parameter_words.append(getattr(sets[parity], name))

    os.makedirs(out_dir, exist_ok=True)
    write_hex(os.path.join(out_dir, "back_frames.hex"), frame_words, 11)
    write_hex(os.path.join(out_dir, "back_bins.hex"), bin_words, 9)
    write_hex(os.path.join(out_dir, "back_params.hex"), parameter_words, 8)
    write_hex(os.path.join(out_dir, "back_counts.hex"), [len(slots), len(bin_words) // 128], 8)
    print("back_vectors: %d slots, %d bins, %d exponent clamps, %d reramp clamps"
          % (len(slots), len(bin_words) // 128, clamps[0], clamps[1]))


def main():
    parser = argparse.ArgumentParser(description="Output side unit vectors")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=11)
    arguments = parser.parse_args()
    build(arguments.out, arguments.seed)


if __name__ == "__main__":
    main()
