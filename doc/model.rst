=====================================
Azimuth Focuser Reference Model
=====================================

1. Model
========

The reference model (``model/az_model.py``) computes the output beats of
``az_focuser`` from its input beats and parameter sets, bit for bit as
sections 2.1 to 2.9 of the Azimuth Focuser Specification define them. It
covers the input format, the cutting of the input into strips and blocks with
early and late TLAST, the deramp, the phasor CORDIC, the radix-2^2 FFT with
its word widths, the block exponent and its clamp, the kept outputs and their
order, the reramp with its clamp, and the output beat format. It is written in
Python 3 with the standard library only, so it runs wherever the testbench
runs. A strip of four tiles takes about 0.1 s.

The model works on whole strips and gives the beats in port order. It does
not model timing, flow control, output stalls, overrun, resets or the
registers, which the testbench checks against the specification directly. The
phasor width is an argument of every function and defaults to PHASOR_W = 10, the width that the design uses.
The CORDIC constants and the twiddle table are computed from the formulas of
the specification in IEEE double precision.

The model raises an error if x or y of the CORDIC leaves W + 5 bits or z
leaves 17 bits, so a case that reached such a value would not be written.

The functions below are used by the generator and the self-test.

==========================================  ====================================================
Function                                    Result
==========================================  ====================================================
``cordic(phase, width)``                    phasor (c, s) of a 16-bit phase
``cordic_constants(width)``                 angle table A(i), gain K and start value x(0)
``twiddle_table(width)``                    (C(e), S(e)) for e = 0 to 255
``deramp(samples, phase, freq, rate)``      192 deramped 13-bit samples of a bin frame
``fft(frame, width)``                       256 outputs in position order (bin bitrev8(p))
``block_exponent(samples)``                 exponent e and the sum of abs(re) + abs(im)
``scale(value, exponent)``                  scaled value before the clamp
``reramp(samples, phase, freq, rate)``      reramped samples and the number of clamped values
``focus_bin(samples, parameters, b, r)``    every step of one bin of one block
``split_strips(beats, strips)``             pulses, TLAST_ERROR and beats taken for each strip
``focus(beats, strips)``                    output beats, bin results and TLAST_ERROR flags
``compare_beats(expected, actual)``         every beat that differs
``read_case(directory)``                    parameter sets and beats of a case folder
==========================================  ====================================================

``python3 model/az_model.py tests/cases/NAME`` runs the model on the regs.hex
and input.hex of a case and compares the result with its output.hex.

2. Test vectors
===============

2.1 Generation
--------------

The generator (``model/gen_vectors.py``) builds every case from a fixed seed,
runs the model on it and writes three files into ``tests/cases/NAME/``. The
scenes are built from integers only, with the phasors of point targets taken
from the model's own CORDIC, so the files are identical on every host.
``python3 model/gen_vectors.py`` rewrites the committed files, and
``--output DIR`` writes them elsewhere.

For each case the generator prints the beat counts, the exponent of every bin,
the number of values that each clamp limited and the TLAST_ERROR flags. It
stops with an error when a case does not give the exponents, clamp counts,
clamp sides, TLAST_ERROR flags or focused targets that it was built for, and
when dropping bit 1 of the deramp_rate case's rate leaves a bin unchanged.

2.2 File format
---------------

All three files are read with ``$readmemh``. Their first line is a ``//``
comment that names the case and the generator, and every other line holds one
word in lowercase hexadecimal.

==============  ======================================================================
File            Line content
==============  ======================================================================
regs.hex        32-bit words (8 digits). Word 0 is the number of strips S, word 1 the
                number of input beats and word 2 the number of expected output beats.
                Then follow 12 words for each strip in the order TILES, DERAMP_PHASE,
                DERAMP_FREQ, DERAMP_RATE, RERAMP_PHASE, RERAMP_PHASE_STEP,
                RERAMP_FREQ, RERAMP_FREQ_STEP, RERAMP_RATE, RERAMP_RATE_STEP,
                RERAMP_BIN_PHASE, RERAMP_BIN_PHASE_STEP.
input.hex       one input beat in port order over all strips, 25 digits holding
                {3'b000, tlast, tdata[95:0]}
output.hex      one expected output beat in port order, 10 digits holding
                {3'b000, tlast, tuser[3:0], tdata[31:0]}
==============  ======================================================================

input.hex holds every beat that the testbench offers, including the beats
that a late TLAST drops. tuser[3] is 0 in every expected beat, because no
case overruns.

3. Cases
========

The cases below are committed. A tile is 1,024 core cycles, so the eight cases
together take 20 tiles of traffic.

============  ======  =====  ========  =========  =================================================
Case          Strips  Tiles  Beats in  Beats out  Exercises
============  ======  =====  ========  =========  =================================================
workload      1       4      576       2,048      sustained workload, point targets with an azimuth
                                                  chirp and noise in all four bins
strips        3       2 + 1  960       3,072      back-to-back strips on parameter sets 0, 1 and 0,
                             + 3                  all twelve registers different between strips
fullscale     1       2      320       1,024      exponent clamp at e = 1, 2 and 3 at DC and
                                                  k = 192, input corner at e = 5
tlast         2       1 + 1  349       1,024      early TLAST with zero fill, then late TLAST with
                                                  dropped beats
small         1       1      192       512        random full-range data, for the reset, register
                                                  and stall runs
short_strips  2       1 + 1  384       1,024      two strips of T = 1 back to back with random
                                                  parameters, for counting strip completions
clamp         1       1      192       512        exponent clamp from below and from above, in I
                                                  and in Q
deramp_rate   1       1      192       512        DERAMP_RATE with bit 1 set, for a strip on
                                                  parameter set 1
============  ======  =====  ========  =========  =================================================

In the workload and strips cases each target has a linear azimuth chirp over
an aperture of 128 pulses. DERAMP_RATE matches the chirp rate and
DERAMP_FREQ places frame sample 96 on DC, so the deramp turns every target
into a tone. In the workload case (DERAMP_RATE 0x0100_0000, DERAMP_FREQ
0xA080_0000) a target at frame sample n appears at output sample n − 32. Both
cases set RERAMP_PHASE_STEP and RERAMP_BIN_PHASE_STEP to the values under
which every bin's reramp phase runs on across block boundaries (Azimuth
Focuser Specification, section 2.8), and a nonzero RERAMP_BIN_PHASE. The
generator checks that every target inside a block's kept window gives a peak
of at least eight times the median magnitude of its bin.

The fullscale case runs on zero deramp parameters. Bin 0 holds DC frames and
bin 1 frames at k = 192, with sums of 65,535 in block 0 (e = 1) and 262,143 in
block 1 (e = 3). Bin 3 holds DC frames with a sum of 131,071 (e = 2) in both
blocks. Each of these six frames has one kept value of exactly 2^(15+e) − 1
before scaling, which rounds to 32,768 and is clamped to 32,767. Bin 2 holds
the input corner (−2048, −2048) on every pulse and gives e = 5.
RERAMP_PHASE is 0x2000_0000, so the clamped value at k = 192 of block 0
leaves rotated by 45 degrees.

The clamp case also runs on zero deramp parameters, with one DC frame in each
bin along one axis: −1 in bin 0 with a sum of 131,071 (e = 2), +1 in bin 1
with 65,535 (e = 1), −j in bin 2 with 262,143 (e = 3) and +j in bin 3 with
131,071 (e = 2). Each DC value scales to −32,768 or 32,768, so two values are
clamped from below and two from above, which the generator checks.

The deramp_rate case sets DERAMP_PHASE 0x3C84_FFFF, DERAMP_FREQ 0x5DC9_0000
and DERAMP_RATE 0x0100_0002. Without bit 1 of the rate the phase of frame
sample n would be n(n − 1) lower, which with these low bits is one step of
phase[31:16] from n = 2 on. The generator finds the 12 samples where that
step changes the CORDIC phasor (5, 7, 13, 47, 73, 85, 93, 105, 144, 145, 167
and 187) and places input corners on them in all four bins, with zeros
elsewhere. It checks that every bin changes when bit 1 is dropped, which 510
of the 512 beats do.

In the tlast case the first strip ends with TLAST on pulse 150, so pulses 151
to 191 are filled with zeros. The second strip has no TLAST on pulse 191 and
six further beats follow, the last of which carries TLAST. Both strips set
TLAST_ERROR.

4. Self-test
============

``python3 model/test_model.py`` checks the model and prints one line for each
check and a closing line with the number of checks passed and failed. It exits
with 1 when any check fails. The CORDIC, FFT and beat comparisons are each
also run on a deliberately wrong result, to show that they fail.

=====================================  ==============================================================
Check                                  Limit
=====================================  ==============================================================
CORDIC against cos and sin             2 LSB for W = 10 to 13 (all phases at W = 12), 3 LSB at W = 14
CORDIC constants                       no value within 10^−6 of a rounding boundary
FFT against a floating-point DFT       0.0025 · sum + 60 for each bin
Exponent bound                         160 random and tone frames stay within ±32,767 after scaling,
                                       a sum of 2^(15+e) − 1 gives 32,768 before the clamp
Kept order                             a tone at frequency k peaks at output sample k + 64
Reramp clamp                           limits a synthetic sample, never a sample within 2^15
Reramp continuity                      with the continuity settings every bin's phase after the 128
                                       samples of block b equals the start phase of block b + 1, and
                                       with one block step for all bins (the bin registers at 0) bin 3
                                       is 0.375 turn off, so the check fails
TLAST handling                         zero fill, dropped beats and flags on a synthetic stream
Mismatch                               one flipped bit of tdata, tuser or tlast is reported at its beat
Cases                                  every committed case matches the model
Generator                              a fresh run reproduces every committed file byte for byte
=====================================  ==============================================================

The FFT limit is the worst case of three twiddle stages, each off by at most
1.71/2048 of the partial sum in gain and table value, plus 0.71 of rounding on
the 84 partial sums that reach one bin.

5. Limits
=========

At the delivered phasor width W = 10 the reramp clamp cannot be reached from
the input port. After the exponent clamp every kept sample has a magnitude of
at most 32,777.1, which is 2^15 plus the twiddle rounding that can reach one
bin, and the phasor has a magnitude of at most 511.79, so the rounded product
stays within 32,777.1 × 511.79 / 512 ≤ ±32,763. At other widths the clamp may
act: the same bound gives 32,775.6 to 32,777.9 at W = 11 to 14, above 32,767,
and the phasor's magnitude reaches 4,096.10 at W = 13 (88 phases at or above
2^12) and 8,192.16 at W = 14 (16 phases).
``make datapath-bounds`` computes these bounds (Azimuth Focuser Testbench,
section 8.4). No case therefore limits a value in the reramp, and the clamp is
checked only at function level.

At W = 14 the CORDIC phasor deviates from the ideal by up to 2.8 LSB, because
the rounded angle table alone accounts for up to 2 LSB when z keeps 14 bits a
quadrant. At W = 10 to 13 it stays within 2 LSB.
