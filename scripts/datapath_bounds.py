#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# datapath_bounds.py
# Bounds that keep the exponent and reramp limits unreached
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))

import az_model as model

PHASOR_W     = 10
DIVISOR      = 1 << (PHASOR_W - 1)
SAMPLE_RANGE = (-2048, 2047)
FRAME        = model.BLOCK_PULSES
SUM_BIT      = 20
OUTPUT_MAX   = 32767
ROUNDING     = math.sqrt(0.5)

# Largest product that the reramp still rounds into [-32767, 32767]
PRODUCT_LIMIT = (OUTPUT_MAX + 1) * DIVISOR - DIVISOR // 2

ENTRY = re.compile(r"(6'd\d+|default):\s+entry\s*=\s*\{9'd(\d+),\s*9'd(\d+)\}")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rom_entries(path):
    """Octant magnitudes of the twiddle ROM at PHASOR_W = 10, index 32 as the default."""
    with open(path) as handle:
        text = handle.read()
    start = text.find("g_table_10")
    end = text.find("endcase", start)
    if start < 0 or end < 0:
        raise ValueError("%s has no table for PHASOR_W = 10" % path)
    entries = {}
    for match in ENTRY.finditer(text[start:end]):
        index = 32 if match.group(1) == "default" else int(match.group(1)[3:])
        entries[index] = (int(match.group(2)), int(match.group(3)))
    if sorted(entries) != list(range(33)):
        raise ValueError("%s: octant entries %s, expected 0 to 31 and a default" % (path, sorted(entries)))
    return entries


def cordic_phasors():
    return {model.cordic(phase, PHASOR_W) for phase in range(1 << 16)}


# ----------------------------------------------------------------------------
# Deramp and exponent
# ----------------------------------------------------------------------------

def deramp_bound(phasors):
    """Largest |re| + |im| of a deramped sample.

    |I c - Q s| + |I s + Q c| is convex in (I, Q), so its maximum over the
    sample box lies on a corner, and each rounding adds at most one half.
    """
    worst = 0
    for c, s in phasors:
        for i in SAMPLE_RANGE:
            for q in SAMPLE_RANGE:
                worst = max(worst, abs(i * c - q * s) + abs(i * s + q * c))
    return math.floor(worst / DIVISOR + 1.0)


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

def twiddled_stages(k):
    """Stages 1 to 3 whose twiddle multiply lies on the path of bin k."""
    position = model.bitrev8(k)
    stages = []
    for stage in range(1, 4):
        length = model.FRAME_POINTS >> (2 * (stage - 1))
        if (position % length) // (length // 4) != 0:
            stages.append(stage)
    return stages


def rounding_count(stages):
    """Twiddle outputs whose rounding reaches one bin: 64, 16 and 4 by stage."""
    return sum(model.FRAME_POINTS >> (2 * stage) for stage in stages)


def growth_margins(sample_bound, gain):
    """Smallest headroom of the FFT's kept widths, which must stay positive."""
    margins = []
    element = float(sample_bound)
    for stage in range(1, 5):
        first = 2 * element
        second = 4 * element
        margins.append((stage, "BF2I", (1 << (11 + 2 * stage)) - first))
        margins.append((stage, "BF2II", (1 << (12 + 2 * stage)) - second))
        element = second
        if stage < 4:
            element = second * gain + ROUNDING
            margins.append((stage, "twiddle", (1 << (12 + 2 * stage)) - element))
    return margins


# ----------------------------------------------------------------------------
# Scaled samples and reramp
# ----------------------------------------------------------------------------

def scaled_bound(exponent, stages, gain):
    """Largest complex magnitude of a scaled kept sample of a bin.

    The frame sum is below 2^(15+e). A bin with no twiddle on its path is a
    signed sum of the components, so |u_re| + |u_im| stays within the sum.
    """
    frame_sum = (1 << (15 + exponent)) - 1
    shift = 1 << exponent
    half = 0.5 if exponent else 0.0
    if not stages:
        return frame_sum / shift + 2 * half
    value = gain ** len(stages) * frame_sum + ROUNDING * rounding_count(stages)
    return value / shift + math.sqrt(2) * half


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the bounds that keep the exponent and reramp limits unreached.")
    parser.add_argument("--rom", default="rtl/az_twiddle_rom.sv", help="twiddle ROM of the RTL")
    args = parser.parse_args()

    try:
        entries = rom_entries(args.rom)
    except (OSError, ValueError) as error:
        print("datapath-bounds: FAIL: %s" % error)
        return 1

    phasors = cordic_phasors()
    phasor_max = max(math.hypot(c, s) for c, s in phasors)
    table_max = max(math.hypot(c, s) for c, s in entries.values())
    gain = table_max / DIVISOR
    failures = 0

    # frame sum and exponent
    sample_bound = deramp_bound(phasors)
    sum_bound = FRAME * sample_bound
    print("deramped sample: |re| + |im| <= %d (CORDIC phasor magnitude <= %.3f over %d phasors)"
          % (sample_bound, phasor_max, len(phasors)))
    print("frame sum: <= %d, sum[%d] set from %d" % (sum_bound, SUM_BIT, 1 << SUM_BIT))
    if sum_bound >= 1 << SUM_BIT:
        print("  FAIL: the frame sum can reach sum[%d], exponent 6" % SUM_BIT)
        failures += 1

    # word growth
    print("twiddle table: magnitude <= %.3f, gain <= %.5f" % (table_max, gain))
    for stage, place, margin in growth_margins(sample_bound, gain):
        if margin <= 0:
            print("  FAIL: stage %d %s can overflow its kept width by %.1f" % (stage, place, -margin))
            failures += 1
    print("FFT growth: least headroom %.1f" % min(margin for _, _, margin in growth_margins(sample_bound, gain)))

    # reramp saturation
    worst = (0.0, 0, 0)
    kept = sorted({(j + 192) % model.FRAME_POINTS for j in range(model.KEPT_SAMPLES)})
    for k in kept:
        stages = twiddled_stages(k)
        for exponent in range(6):
            bound = scaled_bound(exponent, stages, gain)
            if bound > worst[0]:
                worst = (bound, k, exponent)
    product = worst[0] * phasor_max
    print("scaled sample: |u| <= %.2f (bin %d at e = %d, stages %s twiddled)"
          % (worst[0], worst[1], worst[2], twiddled_stages(worst[1]) or "none"))
    print("reramp product: <= %.0f, saturation from %d" % (product, PRODUCT_LIMIT))
    if product >= PRODUCT_LIMIT:
        print("  FAIL: the reramp multiplier can saturate")
        failures += 1

    if failures:
        print("datapath-bounds: FAIL: %d bounds not met" % failures)
        return 1
    print("datapath-bounds: PASS: exponent 6 and the reramp saturation are unreachable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
