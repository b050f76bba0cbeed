#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# az_model.py
# Bit-exact reference model of the azimuth focuser
# ----------------------------------------------------------------------------

import functools
import math
import os
import sys
from collections import namedtuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PHASOR_W       = 10

PULSE_BINS     = 4
BLOCK_PULSES   = 192
BLOCK_STEP     = 128
OVERLAP_PULSES = 64
FRAME_POINTS   = 256
KEPT_SAMPLES   = 128
DERAMP_BITS    = 13
OUTPUT_LIMIT   = 32767
PHASE_MASK     = 0xFFFFFFFF

REGISTER_NAMES = (
    "tiles",
    "deramp_phase",
    "deramp_freq",
    "deramp_rate",
    "reramp_phase",
    "reramp_phase_step",
    "reramp_freq",
    "reramp_freq_step",
    "reramp_rate",
    "reramp_rate_step",
    "reramp_bin_phase",
    "reramp_bin_phase_step",
)

StripParameters = namedtuple("StripParameters", REGISTER_NAMES,
                             defaults=(0,) * (len(REGISTER_NAMES) - 1))

BinResult = namedtuple("BinResult", [
    "block",
    "bin_index",
    "total",
    "exponent",
    "scaled",
    "samples",
    "exponent_clamps",
    "reramp_clamps",
])

FocusResult = namedtuple("FocusResult", [
    "beats",
    "bins",
    "tlast_errors",
    "beats_consumed",
])


def strip_pulses(tiles):
    return OVERLAP_PULSES + BLOCK_STEP * tiles


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def clamp(value, limit=OUTPUT_LIMIT):
    if value > limit:
        return limit
    if value < -limit:
        return -limit
    return value


def round_product(value, width=PHASOR_W):
    return (value + (1 << (width - 2))) >> (width - 1)


def rotate(re, im, c, s, width=PHASOR_W):
    return (round_product(re * c - im * s, width),
            round_product(re * s + im * c, width))


def bitrev8(value):
    result = 0
    for _ in range(8):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def _check_width(value, bits, name):
    if wrap(value, bits) != value:
        raise OverflowError("%s = %d does not fit %d bits" % (name, value, bits))


# ----------------------------------------------------------------------------
# Phasor CORDIC
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def cordic_constants(width=PHASOR_W):
    count = width + 1
    angles = tuple(math.floor(math.atan(2.0 ** -i) * 2.0 ** 15 / math.pi + 0.5)
                   for i in range(count))
    gain = 1.0
    for i in range(count):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    start = math.floor((2 ** (width - 1) - 1) * 8 / gain + 0.5)
    return angles, gain, start


@functools.lru_cache(maxsize=None)
def cordic(phase, width=PHASOR_W):
    angles, _, start = cordic_constants(width)
    xy_bits = width + 5
    limit = 2 ** (width - 1) - 1

    quadrant = (phase >> 14) & 3
    z = phase & 0x3FFF
    x = start
    y = 0

    for i, angle in enumerate(angles):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        _check_width(x, xy_bits, "x")
        _check_width(y, xy_bits, "y")
        _check_width(z, 17, "z")

    c0 = clamp((x + 4) >> 3, limit)
    s0 = clamp((y + 4) >> 3, limit)

    if quadrant == 0:
        return c0, s0
    if quadrant == 1:
        return -s0, c0
    if quadrant == 2:
        return -c0, -s0
    return s0, -c0


# ----------------------------------------------------------------------------
# Twiddle table
# ----------------------------------------------------------------------------

@functools.lru_cache(maxsize=None)
def twiddle_table(width=PHASOR_W):
    amplitude = 2 ** (width - 1) - 1
    table = []
    for e in range(FRAME_POINTS):
        angle = 2 * math.pi * e / 256
        cosine = math.floor(amplitude * math.cos(angle) + 0.5)
        sine = math.floor(-amplitude * math.sin(angle) + 0.5)
        table.append((cosine, sine))
    return tuple(table)


# ----------------------------------------------------------------------------
# Deramp
# ----------------------------------------------------------------------------

def deramp(samples, phase, freq, rate, width=PHASOR_W):
    result = []
    for re, im in samples:
        c, s = cordic(phase >> 16, width)
        out_re, out_im = rotate(re, im, c, s, width)
        result.append((wrap(out_re, DERAMP_BITS), wrap(out_im, DERAMP_BITS)))
        phase = (phase + freq) & PHASE_MASK
        freq = (freq + rate) & PHASE_MASK
    return result


# ----------------------------------------------------------------------------
# Azimuth FFT
# ----------------------------------------------------------------------------

def fft(frame, width=PHASOR_W):
    """Return the 256 outputs in position order. Position p holds bin bitrev8(p)."""
    if len(frame) != FRAME_POINTS:
        raise ValueError("frame must hold %d samples" % FRAME_POINTS)
    xr = [re for re, _ in frame]
    xi = [im for _, im in frame]
    table = twiddle_table(width)
    rounding = 1 << (width - 2)
    shift = width - 1

    for stage in range(1, 5):
        length = FRAME_POINTS >> (2 * (stage - 1))
        quarter = length >> 2
        step = 1 << (2 * (stage - 1))
        b_bits = 12 + 2 * stage
        c_bits = 13 + 2 * stage
        b_half = 1 << (b_bits - 1)
        b_mask = (1 << b_bits) - 1
        c_half = 1 << (c_bits - 1)
        c_mask = (1 << c_bits) - 1

        for group in range(0, FRAME_POINTS, length):
            for r in range(quarter):
                i0 = group + r
                i1 = i0 + quarter
                i2 = i1 + quarter
                i3 = i2 + quarter

                # BF2I
                b0r = ((xr[i0] + xr[i2] + b_half) & b_mask) - b_half
                b0i = ((xi[i0] + xi[i2] + b_half) & b_mask) - b_half
                b2r = ((xr[i0] - xr[i2] + b_half) & b_mask) - b_half
                b2i = ((xi[i0] - xi[i2] + b_half) & b_mask) - b_half
                b1r = ((xr[i1] + xr[i3] + b_half) & b_mask) - b_half
                b1i = ((xi[i1] + xi[i3] + b_half) & b_mask) - b_half
                b3r = ((xr[i1] - xr[i3] + b_half) & b_mask) - b_half
                b3i = ((xi[i1] - xi[i3] + b_half) & b_mask) - b_half

                # BF2II, mj(b3) = b3i - j b3r
                c0r = ((b0r + b1r + c_half) & c_mask) - c_half
                c0i = ((b0i + b1i + c_half) & c_mask) - c_half
                c1r = ((b0r - b1r + c_half) & c_mask) - c_half
                c1i = ((b0i - b1i + c_half) & c_mask) - c_half
                c2r = ((b2r + b3i + c_half) & c_mask) - c_half
                c2i = ((b2i - b3r + c_half) & c_mask) - c_half
                c3r = ((b2r - b3i + c_half) & c_mask) - c_half
                c3i = ((b2i + b3r + c_half) & c_mask) - c_half

                # Twiddle multiply
                if stage < 4:
                    cos1, sin1 = table[2 * r * step]
                    cos2, sin2 = table[r * step]
                    cos3, sin3 = table[3 * r * step]
                    c1r, c1i = (
                        ((((c1r * cos1 - c1i * sin1 + rounding) >> shift) + c_half) & c_mask) - c_half,
                        ((((c1r * sin1 + c1i * cos1 + rounding) >> shift) + c_half) & c_mask) - c_half)
                    c2r, c2i = (
                        ((((c2r * cos2 - c2i * sin2 + rounding) >> shift) + c_half) & c_mask) - c_half,
                        ((((c2r * sin2 + c2i * cos2 + rounding) >> shift) + c_half) & c_mask) - c_half)
                    c3r, c3i = (
                        ((((c3r * cos3 - c3i * sin3 + rounding) >> shift) + c_half) & c_mask) - c_half,
                        ((((c3r * sin3 + c3i * cos3 + rounding) >> shift) + c_half) & c_mask) - c_half)

                xr[i0], xi[i0] = c0r, c0i
                xr[i1], xi[i1] = c1r, c1i
                xr[i2], xi[i2] = c2r, c2i
                xr[i3], xi[i3] = c3r, c3i

    return list(zip(xr, xi))


# ----------------------------------------------------------------------------
# Block exponent and scaling
# ----------------------------------------------------------------------------

def block_exponent(samples):
    total = sum(abs(re) + abs(im) for re, im in samples)
    return max(0, total.bit_length() - 15), total


def scale(value, exponent):
    """Scaled value before the clamp."""
    if exponent == 0:
        return value
    return (value + (1 << (exponent - 1))) >> exponent


# ----------------------------------------------------------------------------
# Reorder and reramp
# ----------------------------------------------------------------------------

KEPT_POSITIONS = tuple(bitrev8((j + 192) % FRAME_POINTS) for j in range(KEPT_SAMPLES))


def kept_outputs(spectrum):
    return [spectrum[position] for position in KEPT_POSITIONS]


def reramp_start(parameters, block, bin_index):
    bin_step = parameters.reramp_bin_phase + block * parameters.reramp_bin_phase_step
    phase = (parameters.reramp_phase + block * parameters.reramp_phase_step
             + bin_index * bin_step) & PHASE_MASK
    freq = (parameters.reramp_freq + bin_index * parameters.reramp_freq_step) & PHASE_MASK
    rate = (parameters.reramp_rate + bin_index * parameters.reramp_rate_step) & PHASE_MASK
    return phase, freq, rate


def continuous_steps(parameters):
    """Parameters with the two phase steps that keep every bin continuous across blocks."""
    advance = KEPT_SAMPLES * (KEPT_SAMPLES - 1) // 2
    return parameters._replace(
        reramp_phase_step=(KEPT_SAMPLES * parameters.reramp_freq
                           + advance * parameters.reramp_rate) & PHASE_MASK,
        reramp_bin_phase_step=(KEPT_SAMPLES * parameters.reramp_freq_step
                               + advance * parameters.reramp_rate_step) & PHASE_MASK)


def reramp(samples, phase, freq, rate, width=PHASOR_W):
    """Return the reramped samples and the number of clamped components."""
    result = []
    clamps = 0
    for re, im in samples:
        c, s = cordic(phase >> 16, width)
        out_re, out_im = rotate(re, im, c, s, width)
        if abs(out_re) > OUTPUT_LIMIT:
            clamps += 1
            out_re = clamp(out_re)
        if abs(out_im) > OUTPUT_LIMIT:
            clamps += 1
            out_im = clamp(out_im)
        result.append((out_re, out_im))
        phase = (phase + freq) & PHASE_MASK
        freq = (freq + rate) & PHASE_MASK
    return result, clamps


# ----------------------------------------------------------------------------
# One bin of one block
# ----------------------------------------------------------------------------

def focus_bin(samples, parameters, block, bin_index, width=PHASOR_W):
    if len(samples) != BLOCK_PULSES:
        raise ValueError("a bin frame takes %d samples" % BLOCK_PULSES)

    deramped = deramp(samples, parameters.deramp_phase, parameters.deramp_freq,
                      parameters.deramp_rate, width)
    exponent, total = block_exponent(deramped)

    frame = deramped + [(0, 0)] * (FRAME_POINTS - BLOCK_PULSES)
    kept = kept_outputs(fft(frame, width))

    scaled = [(scale(re, exponent), scale(im, exponent)) for re, im in kept]
    exponent_clamps = sum((abs(re) > OUTPUT_LIMIT) + (abs(im) > OUTPUT_LIMIT) for re, im in scaled)
    clamped = [(clamp(re), clamp(im)) for re, im in scaled]

    phase, freq, rate = reramp_start(parameters, block, bin_index)
    output, reramp_clamps = reramp(clamped, phase, freq, rate, width)

    return BinResult(block, bin_index, total, exponent, scaled, output,
                     exponent_clamps, reramp_clamps)


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

def pack_pulse(samples):
    word = 0
    for bin_index, (re, im) in enumerate(samples):
        word |= (((im & 0xFFF) << 12) | (re & 0xFFF)) << (24 * bin_index)
    return word


def unpack_pulse(word):
    samples = []
    for bin_index in range(PULSE_BINS):
        field = (word >> (24 * bin_index)) & 0xFFFFFF
        samples.append((wrap(field & 0xFFF, 12), wrap(field >> 12, 12)))
    return samples


def pack_output(re, im, exponent, last):
    """Output beat as the tuple (tdata, tuser, tlast)."""
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF), exponent & 0x7, int(last)


# ----------------------------------------------------------------------------
# Sticky flags of STATUS
# ----------------------------------------------------------------------------

STRIP_DONE = 0x100
OVERRUN = 0x200
TLAST_ERROR = 0x400
DONE_LOST = 0x800


def sticky_flags(cycles):
    """STATUS flag bits after each core cycle.

    Each cycle is a dict with the events of that core edge: 'done' (the last
    beat of a strip is transferred), 'overrun', 'tlast_error', 'clear' (the
    STATUS bits whose clear arrives in the core on this edge) and 'reset'
    (the core reset holds the flags at 0). A flag raised on the edge of its
    own clear stays set. DONE_LOST is raised by a completion while
    STRIP_DONE is set and not cleared on that edge.
    """
    flags = 0
    history = []
    for cycle in cycles:
        if cycle.get("reset"):
            flags = 0
            history.append(flags)
            continue
        clear = cycle.get("clear", 0)
        raised = 0
        if cycle.get("done"):
            raised |= STRIP_DONE
            if flags & STRIP_DONE and not clear & STRIP_DONE:
                raised |= DONE_LOST
        if cycle.get("overrun"):
            raised |= OVERRUN
        if cycle.get("tlast_error"):
            raised |= TLAST_ERROR
        flags = raised | (flags & ~clear)
        history.append(flags)
    return history


# ----------------------------------------------------------------------------
# Strips and TLAST handling
# ----------------------------------------------------------------------------

def split_strips(beats, strips):
    """Cut (tdata, tlast) beats into the pulse lists of the strips.

    Returns the pulse words of every strip, the TLAST_ERROR flag of every
    strip and the number of beats taken from the port.
    """
    position = 0
    pulse_lists = []
    errors = []

    for parameters in strips:
        if parameters.tiles < 1:
            raise ValueError("TILES must be at least 1")
        count = strip_pulses(parameters.tiles)
        pulses = []
        error = False
        ended = False

        while len(pulses) < count:
            if position >= len(beats):
                raise ValueError("input ends inside a strip")
            tdata, tlast = beats[position]
            position += 1
            pulses.append(tdata)
            if tlast:
                ended = True
                break

        if len(pulses) < count:
            error = True
            pulses.extend([0] * (count - len(pulses)))
        elif not ended:
            error = True
            while True:
                if position >= len(beats):
                    raise ValueError("input ends before the TLAST of a late strip")
                _, tlast = beats[position]
                position += 1
                if tlast:
                    break

        pulse_lists.append(pulses)
        errors.append(error)

    return pulse_lists, errors, position


# ----------------------------------------------------------------------------
# Whole datapath
# ----------------------------------------------------------------------------

def focus(beats, strips, width=PHASOR_W):
    pulse_lists, errors, consumed = split_strips(beats, strips)
    output = []
    bins = []

    for parameters, words in zip(strips, pulse_lists):
        pulses = [unpack_pulse(word) for word in words]
        for block in range(parameters.tiles):
            first = BLOCK_STEP * block
            for bin_index in range(PULSE_BINS):
                samples = [pulses[first + n][bin_index] for n in range(BLOCK_PULSES)]
                result = focus_bin(samples, parameters, block, bin_index, width)
                bins.append(result)
                for j, (re, im) in enumerate(result.samples):
                    output.append(pack_output(re, im, result.exponent, j == KEPT_SAMPLES - 1))

    return FocusResult(output, bins, errors, consumed)


def compare_beats(expected, actual):
    """Return (index, expected, actual) for every differing beat."""
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            mismatches.append((index, want, got))
    return mismatches


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def format_input_beat(tdata, tlast):
    return "%025x" % ((int(tlast) << 96) | tdata)


def format_output_beat(tdata, tuser, tlast):
    return "%010x" % ((int(tlast) << 36) | (tuser << 32) | tdata)


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(directory):
    """Return (strips, input beats, output beats) of a case folder."""
    registers = read_hex(os.path.join(directory, "regs.hex"))
    strip_count, input_count, output_count = registers[:3]
    fields = len(REGISTER_NAMES)
    if len(registers) != 3 + fields * strip_count:
        raise ValueError("regs.hex holds %d words for %d strips" % (len(registers), strip_count))
    strips = [StripParameters(*registers[3 + fields * index:3 + fields * (index + 1)])
              for index in range(strip_count)]

    inputs = [(word & ((1 << 96) - 1), (word >> 96) & 1)
              for word in read_hex(os.path.join(directory, "input.hex"))]
    outputs = [(word & 0xFFFFFFFF, (word >> 32) & 0xF, (word >> 36) & 1)
               for word in read_hex(os.path.join(directory, "output.hex"))]

    if len(inputs) != input_count or len(outputs) != output_count:
        raise ValueError("beat counts differ from the counts in regs.hex")
    return strips, inputs, outputs


def check_case(directory, width=PHASOR_W):
    strips, inputs, expected = read_case(directory)
    result = focus(inputs, strips, width)
    if result.beats_consumed != len(inputs):
        raise ValueError("%d input beats are left after the last strip"
                         % (len(inputs) - result.beats_consumed))
    return compare_beats(expected, result.beats)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def beat_text(beat):
    return format_output_beat(*beat) if beat else "none"


def main(arguments):
    if not arguments:
        print("usage: az_model.py CASE_DIR...", file=sys.stderr)
        return 2
    failures = 0
    for directory in arguments:
        mismatches = check_case(directory)
        if mismatches:
            failures += 1
            index, want, got = mismatches[0]
            print("%s: %d beats differ, first at beat %d (expected %s, model %s)"
                  % (directory, len(mismatches), index, beat_text(want), beat_text(got)))
        else:
            print("%s: match" % directory)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
