#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py
# Testbench case generator for the azimuth focuser
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import az_model as model

CASE_ROOT  = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
GENERATOR  = "model/gen_vectors.py"

SAMPLE_MAX = 2047
SAMPLE_MIN = -2048
CENTRE     = 96
KEPT_FIRST = 32


# ----------------------------------------------------------------------------
# Scene synthesis
# ----------------------------------------------------------------------------

def empty_scene(pulse_count):
    return [[[0, 0] for _ in range(model.PULSE_BINS)] for _ in range(pulse_count)]


def add_target(scene, bin_index, centre, amplitude, start_phase, rate_shift, aperture=128):
    """Point target with a linear azimuth chirp over its synthetic aperture.

    The chirp phase is (start_phase - 2^rate_shift * (n - centre)^2) / 2^32
    turns, which a deramp rate of 2^(rate_shift + 1) flattens. The phasor
    comes from the model's own CORDIC, so the scene is built from integers
    only and is the same on every host.
    """
    full_scale = 2 ** (model.PHASOR_W - 1) - 1
    for pulse in range(len(scene)):
        offset = pulse - centre
        if not -aperture // 2 <= offset < aperture // 2:
            continue
        phase = (start_phase - (offset * offset << rate_shift)) & model.PHASE_MASK
        c, s = model.cordic(phase >> 16)
        scene[pulse][bin_index][0] += (2 * amplitude * c + full_scale) // (2 * full_scale)
        scene[pulse][bin_index][1] += (2 * amplitude * s + full_scale) // (2 * full_scale)


def add_noise(scene, rng, spread):
    for pulse in scene:
        for sample in pulse:
            sample[0] += sum(rng.randint(-spread, spread) for _ in range(3))
            sample[1] += sum(rng.randint(-spread, spread) for _ in range(3))


def saturate(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def scene_words(scene):
    return [model.pack_pulse([(saturate(re), saturate(im)) for re, im in pulse]) for pulse in scene]


def random_words(rng, pulse_count, spread=SAMPLE_MAX):
    words = []
    for _ in range(pulse_count):
        samples = [(max(SAMPLE_MIN, rng.randint(-spread - 1, spread)),
                    max(SAMPLE_MIN, rng.randint(-spread - 1, spread)))
                   for _ in range(model.PULSE_BINS)]
        words.append(model.pack_pulse(samples))
    return words


def chirp_deramp(rate_shift):
    """DERAMP_FREQ and DERAMP_RATE that flatten the chirp of add_target.

    The deramped tone of a target at frame sample n lies at bin
    (n - 96) * 2^(rate_shift - 23), so frame sample 96 falls on DC.
    """
    rate = 1 << (rate_shift + 1)
    freq = (-(2 * CENTRE - 1) * (1 << rate_shift)) & model.PHASE_MASK
    return freq, rate


def place_targets(rng, scene, tiles, count, rate_shift, amplitude_range):
    targets = []
    last = model.BLOCK_STEP * tiles + KEPT_FIRST - 8
    for bin_index in range(model.PULSE_BINS):
        centres = []
        while len(centres) < count:
            centre = rng.randint(KEPT_FIRST + 8, last)
            if all(abs(centre - other) >= 24 for other in centres):
                centres.append(centre)
        for centre in centres:
            amplitude = rng.randint(*amplitude_range)
            add_target(scene, bin_index, centre, amplitude, rng.getrandbits(32), rate_shift)
            targets.append((bin_index, centre, amplitude))
    return targets


def beats_of(words, last_index=None):
    if last_index is None:
        last_index = len(words) - 1
    return [(word, int(index == last_index)) for index, word in enumerate(words)]


# ----------------------------------------------------------------------------
# Focus check
# ----------------------------------------------------------------------------

def check_targets(result, strip_bins, targets, rate_shift):
    """Every target inside a block's kept window must give a clear peak at its bin."""
    found = 0
    for outcome in strip_bins:
        magnitudes = [abs(complex(re, im)) for re, im in outcome.samples]
        floor_level = sorted(magnitudes)[len(magnitudes) // 2]
        for bin_index, centre, _ in targets:
            if bin_index != outcome.bin_index:
                continue
            offset = centre - model.BLOCK_STEP * outcome.block - CENTRE
            position = 64 + round(offset * 2.0 ** (rate_shift - 23))
            if not 2 <= position <= 125:
                continue
            peak = max(magnitudes[position - 1:position + 2])
            if peak < 8 * floor_level:
                raise AssertionError("target at pulse %d of bin %d block %d is not focused"
                                     % (centre, bin_index, outcome.block))
            found += 1
    return found


# ----------------------------------------------------------------------------
# Full-scale frames
# ----------------------------------------------------------------------------

DIRECTIONS = {
    "real":     (1, 0),
    "minus_j":  (0, -1),
    "minus":    (-1, 0),
    "plus_j":   (0, 1),
}

K192_CYCLE = ("real", "minus_j", "minus", "plus_j")


def magnitude_table(direction):
    """Input sample for every deramped magnitude at phase 0, along one direction."""
    c, s = model.cordic(0)
    sign_re, sign_im = DIRECTIONS[direction]
    table = {}
    for level in range(SAMPLE_MAX + 1):
        sample = (sign_re * level, sign_im * level)
        out_re, out_im = model.rotate(sample[0], sample[1], c, s)
        magnitude = abs(out_re) + abs(out_im)
        if (out_re, out_im) == (sign_re * magnitude, sign_im * magnitude):
            table.setdefault(magnitude, sample)
    return table


def spread_total(total, count):
    base, extra = divmod(total, count)
    return [base + 1 if index < extra else base for index in range(count)]


def fill_frame(scene, bin_index, pulses, directions, total, fixed_total, tables):
    magnitudes = spread_total(total - fixed_total, len(pulses))
    for pulse, magnitude in zip(pulses, magnitudes):
        direction = directions(pulse)
        scene[pulse][bin_index] = list(tables[direction][magnitude])


def fullscale_scene():
    """Two blocks on zero deramp parameters. Blocks 0 and 1 overlap on pulses 128 to 191.

    Bin 0 is a DC frame and bin 1 a k = 192 frame, with sums 65,535 (e = 1)
    in block 0 and 262,143 (e = 3) in block 1. Bin 3 is a DC frame with sum
    131,071 (e = 2) in both blocks. All samples of such a frame point the same
    way after the FFT, so one kept value equals the sum and rounds to 2^15.
    Bin 2 holds the negative corner of the input range (e = 5).
    """
    tables = {name: magnitude_table(name) for name in DIRECTIONS}
    pulse_count = model.strip_pulses(2)
    scene = empty_scene(pulse_count)
    block0 = range(0, model.BLOCK_PULSES)
    block1_new = range(model.BLOCK_PULSES, pulse_count)
    overlap = range(model.BLOCK_STEP, model.BLOCK_PULSES)

    def dc(pulse):
        return "real"

    def k192(pulse):
        return K192_CYCLE[pulse % 4]

    def overlap_total(bin_index):
        c, s = model.cordic(0)
        total = 0
        for pulse in overlap:
            re, im = model.rotate(scene[pulse][bin_index][0], scene[pulse][bin_index][1], c, s)
            total += abs(re) + abs(im)
        return total

    for bin_index, directions, first, second in ((0, dc, 65535, 262143),
                                                 (1, k192, 65535, 262143),
                                                 (3, dc, 131071, 131071)):
        fill_frame(scene, bin_index, block0, directions, first, 0, tables)
        fill_frame(scene, bin_index, block1_new, directions, second, overlap_total(bin_index), tables)

    for pulse in scene:
        pulse[2] = [SAMPLE_MIN, SAMPLE_MIN]

    return [model.pack_pulse([tuple(sample) for sample in pulse]) for pulse in scene]


CLAMP_FRAMES = ((0, "minus", 131071), (1, "real", 65535), (2, "minus_j", 262143), (3, "plus_j", 131071))


def clamp_scene():
    """One block of DC frames on zero deramp parameters, one per clamp side.

    Each frame sums to 2^(15+e) - 1 along one axis, so its DC value scales to
    -32,768 or 32,768 and is clamped: bin 0 along -1 (e = 2), bin 1 along +1
    (e = 1), bin 2 along -j (e = 3) and bin 3 along +j (e = 2).
    """
    tables = {name: magnitude_table(name) for name in DIRECTIONS}
    scene = empty_scene(model.strip_pulses(1))
    pulses = range(model.BLOCK_PULSES)
    for bin_index, direction, total in CLAMP_FRAMES:
        fill_frame(scene, bin_index, pulses, lambda pulse: direction, total, 0, tables)
    return [model.pack_pulse([tuple(sample) for sample in pulse]) for pulse in scene]


# ----------------------------------------------------------------------------
# Deramp rate bit 1
# ----------------------------------------------------------------------------

RATE_PHASE = 0x3C84FFFF
RATE_FREQ  = 0x5DC90000
RATE_RATE  = 0x01000002
RATE_BIT   = 0x00000002

CORNERS = ((2047, -2048), (-2048, -2048), (2047, 2047), (-2048, 2047))


def deramp_phases(phase, freq, rate):
    phases = []
    for _ in range(model.BLOCK_PULSES):
        phases.append(phase)
        phase = (phase + freq) & model.PHASE_MASK
        freq = (freq + rate) & model.PHASE_MASK
    return phases


def rate_bit_pulses():
    """Frame samples whose phasor changes when bit 1 of the rate is dropped.

    Without the bit, phase(n) is n(n - 1) lower. The low 16 bits of
    DERAMP_PHASE are all ones and those of DERAMP_FREQ and DERAMP_RATE - 2
    are zero, so from n = 2 on phase(n)[31:16] is one step higher with the
    bit than without it. Only some of these steps change the phasor.
    """
    full = deramp_phases(RATE_PHASE, RATE_FREQ, RATE_RATE)
    dropped = deramp_phases(RATE_PHASE, RATE_FREQ, RATE_RATE & ~RATE_BIT)
    return [n for n in range(model.BLOCK_PULSES)
            if model.cordic(full[n] >> 16) != model.cordic(dropped[n] >> 16)]


def rate_scene(pulses):
    """Input corners on the given frame samples of all four bins, zero elsewhere."""
    scene = empty_scene(model.strip_pulses(1))
    for bin_index in range(model.PULSE_BINS):
        for count, pulse in enumerate(pulses):
            scene[pulse][bin_index] = list(CORNERS[(count + bin_index) % len(CORNERS)])
    return [model.pack_pulse([tuple(sample) for sample in pulse]) for pulse in scene]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    rng = random.Random(1001)
    rate_shift = 23
    tiles = 4
    freq, rate = chirp_deramp(rate_shift)
    parameters = model.continuous_steps(model.StripParameters(
        tiles=tiles,
        deramp_phase=0x1E000000,
        deramp_freq=freq,
        deramp_rate=rate,
        reramp_phase=0x08000000,
        reramp_freq=0x20812000,
        reramp_freq_step=0x00012000,
        reramp_rate=0x01000000,
        reramp_rate_step=0x00000400,
        reramp_bin_phase=0x0C000000,
    ))
    scene = empty_scene(model.strip_pulses(tiles))
    targets = place_targets(rng, scene, tiles, 3, rate_shift, (150, 400))
    add_noise(scene, rng, 12)
    beats = beats_of(scene_words(scene))
    return [parameters], beats, {"targets": [(targets, rate_shift)]}


def case_strips():
    rng = random.Random(2002)
    strips = []
    beats = []
    checks = []
    for tiles, rate_shift, spread, bin_phase in ((2, 23, 10, 0x2A000000),
                                                 (1, 22, 20, 0xD5800000),
                                                 (3, 23, 15, 0x61C00000)):
        freq, rate = chirp_deramp(rate_shift)
        parameters = model.StripParameters(
            tiles=tiles,
            deramp_phase=rng.getrandbits(32),
            deramp_freq=freq,
            deramp_rate=rate,
            reramp_phase=rng.getrandbits(32),
            reramp_phase_step=rng.getrandbits(32),
            reramp_freq=rng.getrandbits(32),
            reramp_freq_step=rng.getrandbits(24),
            reramp_rate=rng.getrandbits(26),
            reramp_rate_step=rng.getrandbits(16),
            reramp_bin_phase=bin_phase,
        )
        # The drawn phase step is replaced, so the later draws stay as they were.
        parameters = model.continuous_steps(parameters)
        scene = empty_scene(model.strip_pulses(tiles))
        targets = place_targets(rng, scene, tiles, 2, rate_shift, (200, 500))
        add_noise(scene, rng, spread)
        strips.append(parameters)
        beats += beats_of(scene_words(scene))
        checks.append((targets, rate_shift))
    return strips, beats, {"targets": checks}


def case_fullscale():
    parameters = model.StripParameters(
        tiles=2,
        reramp_phase=0x20000000,
        reramp_phase_step=0x08000000,
        reramp_freq=0x01000000,
        reramp_freq_step=0x00200000,
        reramp_rate=0x00010000,
        reramp_rate_step=0x00008000,
    )
    beats = beats_of(fullscale_scene())
    expected = {"exponents": [1, 1, 5, 2, 3, 3, 5, 2], "exponent_clamps": 6}
    return [parameters], beats, expected


def random_parameters(rng, tiles, count=9):
    return model.StripParameters(tiles, *[rng.getrandbits(32) for _ in range(count)])


def case_tlast():
    rng = random.Random(4004)
    early = random_parameters(rng, 1)
    late = random_parameters(rng, 1)
    pulse_count = model.strip_pulses(1)

    early_words = random_words(rng, 151, 1500)
    late_words = random_words(rng, pulse_count + 6, 1500)
    beats = beats_of(early_words) + beats_of(late_words)
    expected = {"tlast_errors": [True, True]}
    return [early, late], beats, expected


def case_small():
    rng = random.Random(5005)
    parameters = random_parameters(rng, 1)
    beats = beats_of(random_words(rng, model.strip_pulses(1)))
    parameters = parameters._replace(reramp_bin_phase=rng.getrandbits(32),
                                     reramp_bin_phase_step=rng.getrandbits(32))
    return [parameters], beats, {}


def case_short_strips():
    rng = random.Random(6006)
    strips = [random_parameters(rng, 1, 11), random_parameters(rng, 1, 11)]
    beats = []
    for spread in (1800, 200):
        beats += beats_of(random_words(rng, model.strip_pulses(1), spread))
    return strips, beats, {}


def case_clamp():
    parameters = model.StripParameters(
        tiles=1,
        reramp_phase=0x0C000000,
        reramp_freq=0x00400000,
        reramp_freq_step=0x00100000,
        reramp_rate=0x00002000,
    )
    beats = beats_of(clamp_scene())
    expected = {"exponents": [2, 1, 3, 2], "exponent_clamps": 4, "clamp_sides": (2, 2)}
    return [parameters], beats, expected


def case_deramp_rate():
    parameters = model.StripParameters(
        tiles=1,
        deramp_phase=RATE_PHASE,
        deramp_freq=RATE_FREQ,
        deramp_rate=RATE_RATE,
        reramp_phase=0x51EB851F,
        reramp_freq=0x00800000,
        reramp_rate=0x00000400,
        reramp_bin_phase=0x40000000,
    )
    pulses = rate_bit_pulses()
    strip = [parameters]
    beats = beats_of(rate_scene(pulses))

    # Every bin must change when the bit is dropped.
    dropped = model.focus(beats, [parameters._replace(deramp_rate=RATE_RATE & ~RATE_BIT)])
    moved = model.compare_beats(model.focus(beats, strip).beats, dropped.beats)
    moved_bins = sorted({index // model.KEPT_SAMPLES for index, _, _ in moved})
    if moved_bins != list(range(model.PULSE_BINS)):
        raise AssertionError("deramp_rate: dropping rate bit 1 changes bins %s only" % moved_bins)
    return strip, beats, {}


CASES = (
    ("workload",     case_workload,     "sustained workload, point targets with azimuth chirp"),
    ("strips",       case_strips,       "three strips back to back, T = 2, 1 and 3"),
    ("fullscale",    case_fullscale,    "exponent clamp at e = 1, 2, 3, input corner at e = 5"),
    ("tlast",        case_tlast,        "early TLAST with zero fill, then late TLAST"),
    ("small",        case_small,        "one tile of random data"),
    ("short_strips", case_short_strips, "two strips back to back, T = 1 each"),
    ("clamp",        case_clamp,        "exponent clamp on both sides of I and Q"),
    ("deramp_rate",  case_deramp_rate,  "deramp rate with bit 1 set, on parameter set 1"),
)


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def write_lines(path, header, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("// %s\n" % header)
        for line in lines:
            handle.write(line + "\n")


def write_case(directory, name, strips, beats, result):
    os.makedirs(directory, exist_ok=True)
    header = "%s case, generated by %s" % (name, GENERATOR)

    registers = [len(strips), len(beats), len(result.beats)]
    for parameters in strips:
        registers.extend(parameters)
    write_lines(os.path.join(directory, "regs.hex"), header,
                ["%08x" % (word & 0xFFFFFFFF) for word in registers])
    write_lines(os.path.join(directory, "input.hex"), header,
                [model.format_input_beat(tdata, tlast) for tdata, tlast in beats])
    write_lines(os.path.join(directory, "output.hex"), header,
                [model.format_output_beat(*beat) for beat in result.beats])


def build_case(name, builder):
    strips, beats, expected = builder()
    result = model.focus(beats, strips)
    if result.beats_consumed != len(beats):
        raise AssertionError("%s: input beats left after the last strip" % name)

    exponent_clamps = sum(outcome.exponent_clamps for outcome in result.bins)
    reramp_clamps = sum(outcome.reramp_clamps for outcome in result.bins)
    exponents = [outcome.exponent for outcome in result.bins]

    if "exponents" in expected and exponents != expected["exponents"]:
        raise AssertionError("%s: exponents %s, expected %s" % (name, exponents, expected["exponents"]))
    if exponent_clamps != expected.get("exponent_clamps", 0):
        raise AssertionError("%s: %d exponent clamps, expected %d"
                             % (name, exponent_clamps, expected.get("exponent_clamps", 0)))

    # values clamped from below and from above
    scaled = [value for outcome in result.bins for sample in outcome.scaled for value in sample]
    clamp_sides = (sum(value < -model.OUTPUT_LIMIT for value in scaled),
                   sum(value > model.OUTPUT_LIMIT for value in scaled))
    if "clamp_sides" in expected and clamp_sides != expected["clamp_sides"]:
        raise AssertionError("%s: %d values clamped from below and %d from above, expected %d and %d"
                             % ((name,) + clamp_sides + tuple(expected["clamp_sides"])))

    # The reramp clamp cannot be reached from the port, because a scaled
    # sample stays within a magnitude of 32,778 and the phasor within 511.8.
    if reramp_clamps:
        raise AssertionError("%s: %d reramp clamps" % (name, reramp_clamps))

    tlast_errors = expected.get("tlast_errors", [False] * len(strips))
    if result.tlast_errors != tlast_errors:
        raise AssertionError("%s: TLAST_ERROR %s, expected %s" % (name, result.tlast_errors, tlast_errors))

    focused = 0
    if "targets" in expected:
        first = 0
        for parameters, (targets, rate_shift) in zip(strips, expected["targets"]):
            count = model.PULSE_BINS * parameters.tiles
            focused += check_targets(result, result.bins[first:first + count], targets, rate_shift)
            first += count

    summary = {
        "strips": len(strips),
        "tiles": sum(parameters.tiles for parameters in strips),
        "beats_in": len(beats),
        "beats_out": len(result.beats),
        "exponents": exponents,
        "exponent_clamps": exponent_clamps,
        "reramp_clamps": reramp_clamps,
        "tlast_errors": result.tlast_errors,
        "focused": focused,
    }
    return strips, beats, result, summary


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", default=CASE_ROOT, help="case folder (default tests/cases)")
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args(arguments)

    for name, builder, _ in CASES:
        strips, beats, result, summary = build_case(name, builder)
        write_case(os.path.join(options.output, name), name, strips, beats, result)
        if not options.quiet:
            print("%-12s strips %d  tiles %d  beats in %4d  out %4d  exponent clamps %d  "
                  "reramp clamps %d  TLAST_ERROR %s  focused targets %d"
                  % (name, summary["strips"], summary["tiles"], summary["beats_in"],
                     summary["beats_out"], summary["exponent_clamps"], summary["reramp_clamps"],
                     summary["tlast_errors"], summary["focused"]))
            print("%-12s exponents %s" % ("", " ".join(str(value) for value in summary["exponents"])))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
