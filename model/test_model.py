#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py
# Self-test of the azimuth focuser reference model
# ----------------------------------------------------------------------------

import cmath
import filecmp
import math
import os
import random
import sys
import tempfile
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import az_model as model
import gen_vectors

CASE_ROOT  = os.path.normpath(gen_vectors.CASE_ROOT)
CASE_NAMES = [name for name, _, _ in gen_vectors.CASES]
CASE_FILES = ("regs.hex", "input.hex", "output.hex")

TESTS = []


def test(function):
    TESTS.append(function)
    return function


# ----------------------------------------------------------------------------
# Reference checks
# ----------------------------------------------------------------------------

def cordic_error(phasor, width, phases):
    amplitude = 2 ** (width - 1) - 1
    worst = 0.0
    for phase in phases:
        c, s = phasor(phase, width)
        angle = 2 * math.pi * phase / 65536
        worst = max(worst, abs(c - amplitude * math.cos(angle)), abs(s - amplitude * math.sin(angle)))
    return worst


def fft_tolerance(total, width=None):
    # Three twiddle stages, each off by at most 1.71 / 2^(W-1) in gain and
    # table value, plus 0.71 of rounding on the 64 + 16 + 4 partial sums of a bin.
    width = model.PHASOR_W if width is None else width
    return 3 * 1.71 / 2 ** (width - 1) * total + 0.71 * 84


def dft_error(spectrum, frame, bin_of_position):
    """Largest distance of the fixed-point spectrum from a floating-point DFT."""
    worst = 0.0
    for position, value in enumerate(spectrum):
        k = bin_of_position(position)
        reference = sum(complex(re, im) * cmath.exp(-2j * math.pi * k * n / 256)
                        for n, (re, im) in enumerate(frame) if re or im)
        worst = max(worst, abs(complex(*value) - reference))
    return worst


def fft_frames(rng):
    frames = []
    impulse = [(0, 0)] * 256
    impulse[0] = (4095, -4096)
    frames.append(impulse)
    impulse = [(0, 0)] * 256
    impulse[191] = (-2047, 1234)
    frames.append(impulse)
    frames.append([(2047, -2047)] * 192 + [(0, 0)] * 64)
    for _ in range(6):
        frames.append([(rng.randint(-2047, 2047), rng.randint(-2047, 2047)) for _ in range(192)]
                      + [(0, 0)] * 64)
    for k in (1, 37, 64, 100, 192, 255):
        tone = []
        for n in range(192):
            c, s = model.cordic((k * n * 256) & 0xFFFF)
            tone.append((c, s))
        frames.append(tone + [(0, 0)] * 64)
    return frames


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

@test
def cordic_constants_are_stable():
    for width in range(10, 15):
        angles, gain, start = model.cordic_constants(width)
        assert angles[0] == 8192 and angles[1] == 4836, angles
        assert abs(gain - 1.6467602) < 1e-6, gain
        raw = [math.atan(2.0 ** -i) * 2.0 ** 15 / math.pi for i in range(width + 1)]
        raw.append((2 ** (width - 1) - 1) * 8 / gain)
        amplitude = 2 ** (width - 1) - 1
        for e in range(256):
            raw.append(amplitude * math.cos(2 * math.pi * e / 256))
            raw.append(-amplitude * math.sin(2 * math.pi * e / 256))
        # A value this close to a rounding boundary could round differently
        # with another libm, so the constants would no longer be portable.
        for value in raw:
            distance = abs((value - math.floor(value)) - 0.5)
            assert distance > 1e-6, (width, value)
    assert model.cordic_constants(12)[2] == 9944


@test
def cordic_within_two_lsb():
    worst = cordic_error(model.cordic, 12, range(65536))
    assert worst <= 2.0, worst
    for width in (10, 11, 13):
        error = cordic_error(model.cordic, width, range(0, 65536, 7))
        assert error <= 2.0, (width, error)

    # At W = 14 the rounded angle table alone is worth up to 2 LSB, because
    # z keeps 14 bits a quadrant, so the bound there is 3 LSB.
    widest = cordic_error(model.cordic, 14, range(0, 65536, 7))
    assert widest <= 3.0, widest
    return "worst error %.2f LSB at W = 12 over all phases, %.2f LSB at W = 14" % (worst, widest)


@test
def cordic_check_catches_wrong_quadrant():
    def shifted(phase, width):
        return model.cordic((phase + 0x4000) & 0xFFFF, width)
    worst = cordic_error(shifted, 12, range(0, 65536, 97))
    assert worst > 2.0, worst


@test
def cordic_cardinal_points():
    full = 2 ** (model.PHASOR_W - 1) - 1
    assert model.cordic(0x0000) == (full, 0)
    assert model.cordic(0x4000) == (0, full)
    assert model.cordic(0x8000) == (-full, 0)
    assert model.cordic(0xC000) == (0, -full)


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

@test
def twiddle_table_values():
    table = model.twiddle_table(12)
    assert table[0] == (2047, 0)
    assert table[64] == (0, -2047)
    assert table[128] == (-2047, 0)
    assert table[32] == (1447, -1447)
    for e in range(1, 128):
        assert table[256 - e] == (table[e][0], -table[e][1]), e


@test
def fft_matches_dft():
    rng = random.Random(11)
    worst_ratio = 0.0
    for frame in fft_frames(rng):
        total = sum(abs(re) + abs(im) for re, im in frame)
        error = dft_error(model.fft(frame), frame, model.bitrev8)
        assert error <= fft_tolerance(total), (error, fft_tolerance(total))
        worst_ratio = max(worst_ratio, error / fft_tolerance(total))
    return "tolerance %.4f x sum + 60, worst error %.0f %% of it" % (3 * 1.71 / 2 ** (model.PHASOR_W - 1), 100 * worst_ratio)


@test
def fft_check_catches_natural_order():
    rng = random.Random(12)
    frame = [(rng.randint(-2047, 2047), rng.randint(-2047, 2047)) for _ in range(192)] + [(0, 0)] * 64
    total = sum(abs(re) + abs(im) for re, im in frame)
    error = dft_error(model.fft(frame), frame, lambda position: position)
    assert error > fft_tolerance(total), error


@test
def fft_widths_wrap():
    # Out-of-range input wraps in the first butterfly, as a 14-bit adder would.
    frame = [(5000, 0)] + [(0, 0)] * 127 + [(5000, 0)] + [(0, 0)] * 127
    spectrum = model.fft(frame)
    assert spectrum[0] == (model.wrap(10000, 14), 0), spectrum[0]


# ----------------------------------------------------------------------------
# Exponent, reorder and reramp
# ----------------------------------------------------------------------------

def aligned_frame(total):
    """Deramped DC frame of positive real samples with the given sum."""
    base, extra = divmod(total, 192)
    return [(base + (index < extra), 0) for index in range(192)]


@test
def exponent_bound_holds():
    rng = random.Random(13)
    frames = 0
    largest = 0
    for trial in range(160):
        parameters = model.StripParameters(1, *[rng.getrandbits(32) for _ in range(9)])
        if trial % 2:
            spread = rng.choice((2047, 1024, 300, 40))
            samples = [(max(-2048, rng.randint(-spread - 1, spread)),
                        max(-2048, rng.randint(-spread - 1, spread)))
                       for _ in range(192)]
        else:
            parameters = parameters._replace(deramp_phase=0, deramp_freq=0, deramp_rate=0)
            step = rng.getrandbits(16)
            start = rng.getrandbits(16)
            samples = [model.cordic((start + step * n) & 0xFFFF) for n in range(192)]
        result = model.focus_bin(samples, parameters, 0, rng.randint(0, 3))
        spectrum = model.fft(model.deramp(samples, parameters.deramp_phase, parameters.deramp_freq,
                                          parameters.deramp_rate) + [(0, 0)] * 64)
        for re, im in spectrum:
            assert max(abs(re), abs(im)) <= result.total + 8, (re, im, result.total)
        for re, im in result.scaled:
            largest = max(largest, abs(re), abs(im))
        assert result.exponent_clamps == 0, result.exponent
        frames += 1
    assert largest <= 32767, largest

    # The specified rounding carry, a sum of 2^(15+e) - 1, is the only way past 2^15 - 1.
    for exponent in range(1, 4):
        total = 2 ** (15 + exponent) - 1
        spectrum = model.fft(aligned_frame(total) + [(0, 0)] * 64)
        assert model.block_exponent(aligned_frame(total)) == (exponent, total)
        assert model.scale(spectrum[0][0], exponent) == 32768
        below = total - 2 ** (exponent - 1)
        spectrum = model.fft(aligned_frame(below) + [(0, 0)] * 64)
        assert model.scale(spectrum[0][0], exponent) == 32767
    return "%d random frames, largest scaled value %d" % (frames, largest)


@test
def kept_order_maps_frequency():
    parameters = model.StripParameters(1)
    for k in (-64, -1, 0, 1, 63):
        samples = []
        for n in range(192):
            c, s = model.cordic((k * n * 256) & 0xFFFF)
            samples.append((c // 2, s // 2))
        result = model.focus_bin(samples, parameters, 0, 0)
        magnitudes = [abs(complex(*value)) for value in result.samples]
        assert magnitudes.index(max(magnitudes)) == k + 64, (k, magnitudes.index(max(magnitudes)))


@test
def reramp_clamp_and_its_reach():
    output, clamps = model.reramp([(32767, 32767)], 0x20000000, 0, 0)
    assert clamps == 1 and output[0][1] == 32767, (output, clamps)

    # A scaled sample never exceeds a magnitude of 2^15 and at the delivered
    # W = 10 the phasor stays below 2^(W-1), so no phase can clamp such a
    # sample. At W = 13 and 14 the phasor can pass 2^(W-1).
    for sample in ((32767, 0), (0, -32767), (23170, 23170), (-23170, 23170)):
        for phase in range(0, 65536):
            c, s = model.cordic(phase)
            for value in model.rotate(sample[0], sample[1], c, s):
                assert abs(value) <= 32767, (sample, phase, value)


@test
def reramp_start_values():
    parameters = model.StripParameters(3, reramp_phase=0xF0000000, reramp_phase_step=0x20000000,
                                       reramp_freq=5, reramp_freq_step=0xFFFFFFFF,
                                       reramp_rate=7, reramp_rate_step=2)
    assert model.reramp_start(parameters, 2, 3) == (0x30000000, 2, 13)
    parameters = parameters._replace(reramp_bin_phase=0x40000000, reramp_bin_phase_step=0x08000001)
    assert model.reramp_start(parameters, 2, 3) == (0x20000006, 2, 13)
    assert model.reramp_start(parameters, 0, 2) == (0x70000000, 3, 11)


def phase_after_block(parameters, block, bin_index):
    phase, freq, rate = model.reramp_start(parameters, block, bin_index)
    for _ in range(model.KEPT_SAMPLES):
        phase = (phase + freq) & model.PHASE_MASK
        freq = (freq + rate) & model.PHASE_MASK
    return phase


def continuity_errors(parameters, blocks):
    """Phase reached by every bin at the end of a block less the start phase of the next."""
    errors = []
    for block in range(blocks - 1):
        for bin_index in range(model.PULSE_BINS):
            start, _, _ = model.reramp_start(parameters, block + 1, bin_index)
            errors.append((phase_after_block(parameters, block, bin_index) - start) & model.PHASE_MASK)
    return errors


@test
def reramp_bins_continuous_across_blocks():
    rng = random.Random(14)
    example = model.continuous_steps(model.StripParameters(
        5, reramp_phase=0x10000000, reramp_freq=0x00200000, reramp_freq_step=1 << 22,
        reramp_rate=0x00000100, reramp_bin_phase=0x0C000000))
    trials = [example]
    for _ in range(20):
        trials.append(model.continuous_steps(model.StripParameters(
            6, *[rng.getrandbits(32) for _ in range(11)])))
    for parameters in trials:
        errors = continuity_errors(parameters, parameters.tiles)
        assert errors == [0] * len(errors), (parameters, errors)

    # Under the former rule, with one start phase step for all bins, bin r of
    # the example runs r/8 turn past the next start phase at every boundary.
    former = example._replace(reramp_bin_phase=0, reramp_bin_phase_step=0)
    errors = continuity_errors(former, former.tiles)
    assert errors == [0, 1 << 29, 2 << 29, 3 << 29] * (former.tiles - 1), errors
    return "%d parameter sets; former rule: bin 3 off by 0x%08x" % (len(trials), errors[3])


# ----------------------------------------------------------------------------
# Strips and TLAST
# ----------------------------------------------------------------------------

@test
def tlast_early_and_late():
    strips = [model.StripParameters(1)] * 3
    count = model.strip_pulses(1)
    early = [(index + 1, int(index == 9)) for index in range(10)]
    late = [(1000 + index, int(index == count + 2)) for index in range(count + 3)]
    normal = [(5000 + index, int(index == count - 1)) for index in range(count)]
    pulses, errors, consumed = model.split_strips(early + late + normal, strips)
    assert errors == [True, True, False], errors
    assert consumed == 10 + count + 3 + count
    assert pulses[0] == list(range(1, 11)) + [0] * (count - 10)
    assert pulses[1] == list(range(1000, 1000 + count))
    assert pulses[2] == list(range(5000, 5000 + count))


@test
def tlast_error_flags_in_case():
    strips, inputs, _ = model.read_case(os.path.join(CASE_ROOT, "tlast"))
    result = model.focus(inputs, strips)
    assert result.tlast_errors == [True, True], result.tlast_errors


@test
def done_lost_on_merged_completions():
    done = {"done": True}
    quiet = {}
    # Two completions with no read between them
    flags = model.sticky_flags([done, quiet, done])
    assert flags[-1] == model.STRIP_DONE | model.DONE_LOST, hex(flags[-1])
    # Second completion on the edge of the STRIP_DONE clear, before and after it
    same = model.sticky_flags([done, {"done": True, "clear": model.STRIP_DONE}])
    assert same[-1] == model.STRIP_DONE, hex(same[-1])
    before = model.sticky_flags([done, {"clear": model.STRIP_DONE}, done])
    assert before[-1] == model.STRIP_DONE, hex(before[-1])
    after = model.sticky_flags([done, done, {"clear": model.STRIP_DONE}])
    assert after[-1] == model.DONE_LOST, hex(after[-1])
    # DONE_LOST cleared on the edge where it is set stays set
    kept = model.sticky_flags([done, {"done": True, "clear": model.DONE_LOST}])
    assert kept[-1] == model.STRIP_DONE | model.DONE_LOST, hex(kept[-1])
    # Both bits cleared together, then the core reset
    both = model.sticky_flags([done, done, {"clear": model.STRIP_DONE | model.DONE_LOST}])
    assert both[-1] == 0, hex(both[-1])
    reset = model.sticky_flags([done, done, {"reset": True}])
    assert reset[-1] == 0, hex(reset[-1])


# ----------------------------------------------------------------------------
# Comparison and cases
# ----------------------------------------------------------------------------

@test
def mismatch_is_caught():
    strips, inputs, expected = model.read_case(os.path.join(CASE_ROOT, "small"))
    beats = model.focus(inputs, strips).beats
    assert model.compare_beats(expected, beats) == []
    for index, field, bit in ((300, 0, 5), (17, 1, 2), (127, 2, 0)):
        damaged = list(beats)
        word = list(damaged[index])
        word[field] ^= 1 << bit
        damaged[index] = tuple(word)
        mismatches = model.compare_beats(expected, damaged)
        assert [entry[0] for entry in mismatches] == [index], mismatches
    assert model.compare_beats(expected, beats[:-1])[0][0] == len(beats) - 1


@test
def cases_match_model():
    lines = []
    for name in CASE_NAMES:
        directory = os.path.join(CASE_ROOT, name)
        for file_name in CASE_FILES:
            with open(os.path.join(directory, file_name)) as handle:
                assert handle.readline().startswith("//"), (name, file_name)
        start = time.perf_counter()
        mismatches = model.check_case(directory)
        elapsed = time.perf_counter() - start
        assert mismatches == [], (name, mismatches[:3])
        lines.append("%s %.2f s" % (name, elapsed))
    return "model run times: " + ", ".join(lines)


@test
def generator_reproduces_cases():
    with tempfile.TemporaryDirectory() as scratch:
        gen_vectors.main(["--output", scratch, "--quiet"])
        for name in CASE_NAMES:
            for file_name in CASE_FILES:
                fresh = os.path.join(scratch, name, file_name)
                committed = os.path.join(CASE_ROOT, name, file_name)
                assert filecmp.cmp(fresh, committed, shallow=False), (name, file_name)


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    passed = 0
    failed = 0
    for function in TESTS:
        start = time.perf_counter()
        try:
            note = function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(file=sys.stdout)
            continue
        passed += 1
        elapsed = time.perf_counter() - start
        print("PASS %-38s %6.2f s%s" % (function.__name__, elapsed, "  " + note if note else ""))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
