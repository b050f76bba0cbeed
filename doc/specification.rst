=====================================
Azimuth Focuser Specification
=====================================

1. Design
=========

The azimuth focuser (``az_focuser``) is the azimuth stage of a spaceborne SAR
processor. It takes range-compressed pulses, four range bins wide, on an
AXI4-Stream input and produces focused azimuth lines on an AXI4-Stream output.
Each bin is deramped, transformed by a 256-point FFT, reordered, reramped and
trimmed to its central 128 samples, so consecutive blocks tile the output line
(a mosaic) without gaps. An AXI4-Lite slave on a divided clock holds the rates,
the range steps and the block geometry.

The block is one hardened level in IHP SG13G2 with seven SRAM macros, clocked at
150 MHz (core_clk) and 75 MHz (cfg_clk) from release 3.0 on. Release 2.2 is the
133 MHz grade of the same function, pins and outline. There is no partition,
so sign-off timing is flat.

The terms below are used throughout.

============  ==================================================================
Term          Meaning
============  ==================================================================
pulse         one input beat: one azimuth sample of each of the four bins
block         192 consecutive pulses of a strip, starting at pulse 128·b for
              block b
bin frame     256 core cycles in which one bin of one block enters the FFT
              (192 samples, then 64 zeros)
tile          the four bin frames of one block, 1,024 cycles, giving 4 × 128
              output samples
strip         T tiles processed from one start command, using 64 + 128·T
              pulses
============  ==================================================================

2. Function
===========

2.1 Input format
----------------

Every input beat carries one pulse. Bin r (0 to 3) occupies
``s_axis_tdata[24r+23:24r]``, with the in-phase sample I in the lower 12 bits
and the quadrature sample Q in the upper 12 bits, both two's complement.

2.2 Strips and blocks
---------------------

Software writes the tile count T and the phase parameters, then starts a strip.
A strip takes N = 64 + 128·T pulses. Block b (0 to T−1) of the strip is made of
pulses 128·b to 128·b + 191 of the strip, and its four bins are processed in
the order r = 0, 1, 2, 3. A strip therefore gives 4·T bins of 128 output beats.

``s_axis_tlast`` must mark pulse N−1 of the strip. The input is handled as
follows when it does not.

=================================  ===========================================
Case                               Handling
=================================  ===========================================
TLAST on pulse p < N−1 (early)     Pulse p is kept. Pulses p+1 to N−1 are
                                   filled with zeros without taking beats from
                                   the port. TLAST_ERROR is set on the core
                                   edge after the one where pulse p is
                                   accepted.
No TLAST on pulse N−1 (late)       Pulse N−1 is kept. The following beats are
                                   accepted and dropped up to and including
                                   the next beat with TLAST. TLAST_ERROR is set
                                   on the core edge after the one where pulse
                                   N−1 is accepted.
=================================  ===========================================

2.3 Deramp
----------

The deramp multiplies every sample of a bin frame by a phasor from a
second-order phase recursion. All phase arithmetic is modulo 2^32, with 2^32
standing for one turn. For sample n (0 to 191) of every bin frame

.. code-block:: text

   phase(0) = DERAMP_PHASE          freq(0) = DERAMP_FREQ
   phase(n+1) = phase(n) + freq(n)  freq(n+1) = freq(n) + DERAMP_RATE

The recursion restarts at every bin frame with the values of the strip's
parameter set.

The phasor (c, s) of a phase is computed by the CORDIC of section 2.4 from
``phase[31:16]``. The deramped sample is

.. code-block:: text

   re = I·c − Q·s        im = I·s + Q·c
   x  = (v + 2^(W−2)) >>> (W−1)     for v = re and v = im, kept as 13 bits

where W is the phasor width PHASOR_W and ``>>>`` is an arithmetic shift. The
result cannot exceed 13 bits for any input. Samples 192 to 255 of a frame are
zero.

2.4 Phasor CORDIC
-----------------

The phasor width W (PHASOR_W) is a design parameter, 10 to 14 allowed. It was
planned at 12 and is set to 10 from the first synthesis, the width whose cell
count lies nearest the planned 32,000 cells. The CORDIC is defined exactly as follows, so that the hardware and the
reference model give the same bits. The input is a 16-bit phase p.

.. code-block:: text

   N    = W + 1                                        iterations
   q    = p[15:14]                                     quadrant
   z(0) = p[13:0]                                      2^14 stands for pi/2
   A(i) = floor(atan(2^−i) · 2^15 / pi + 0.5)          i = 0 .. N−1
   K    = prod over i = 0 .. N−1 of sqrt(1 + 2^(−2i))
   x(0) = floor((2^(W−1) − 1) · 8 / K + 0.5)           y(0) = 0

   for i = 0 .. N−1:
     if z(i) >= 0:  x(i+1) = x(i) − (y(i) >>> i)   y(i+1) = y(i) + (x(i) >>> i)   z(i+1) = z(i) − A(i)
     else:          x(i+1) = x(i) + (y(i) >>> i)   y(i+1) = y(i) − (x(i) >>> i)   z(i+1) = z(i) + A(i)

   c0 = sat((x(N) + 4) >>> 3)      s0 = sat((y(N) + 4) >>> 3)
   sat(v) clamps v to [−(2^(W−1) − 1), 2^(W−1) − 1]

   q = 0: (c, s) = ( c0,  s0)      q = 1: (c, s) = (−s0,  c0)
   q = 2: (c, s) = (−c0, −s0)      q = 3: (c, s) = ( s0, −c0)

x and y are held as W + 5 bit two's complement numbers and z as 17 bits, which
none of the steps can overflow. The constants A(i), K and x(0) are computed in
IEEE double precision as written. The phasor is about
(2^(W−1) − 1)·exp(j·2π·p/2^16).

2.5 Azimuth FFT
---------------

The FFT is a 256-point decimation-in-frequency radix-2^2 transform computed in
four stages. Each stage has a first butterfly (BF2I), a second butterfly
(BF2II) with a trivial multiply by −j, and, for stages 1 to 3, a twiddle
multiply. Word growth is one bit per butterfly without scaling. The exact
computation on the frame x[0..255] is

.. code-block:: text

   for s = 1 .. 4:
     L = 256 / 4^(s−1)        Q = L / 4
     for every group g = 0, L, 2L, .. and r = 0 .. Q−1:
       a0, a1, a2, a3 = x[g+r], x[g+r+Q], x[g+r+2Q], x[g+r+3Q]
       BF2I,  kept as 12+2s bits:  b0 = a0 + a2   b2 = a0 − a2   b1 = a1 + a3   b3 = a1 − a3
       BF2II, kept as 13+2s bits:  c0 = b0 + b1   c1 = b0 − b1   c2 = b2 + mj(b3)   c3 = b2 − mj(b3)
       if s < 4, kept as 13+2s bits:
         c1 = tw(c1, 2r·4^(s−1))   c2 = tw(c2, r·4^(s−1))   c3 = tw(c3, 3r·4^(s−1))
       x[g+r], x[g+r+Q], x[g+r+2Q], x[g+r+3Q] = c0, c1, c2, c3

   mj(a + jb) = b − ja
   output position p (0 .. 255) carries x[p], which is the frequency bin k = bitrev8(p)

A result "kept as B bits" is the low B bits in two's complement. The twiddle
multiply tw(d, e) uses the table

.. code-block:: text

   C(e) = floor( (2^(W−1) − 1) · cos(2π·e/256) + 0.5)
   S(e) = floor(−(2^(W−1) − 1) · sin(2π·e/256) + 0.5)

computed in IEEE double precision, and the same product and rounding as the
deramp, with (c, s) = (C(e), S(e)). The FFT input is 13 bits and the output 21
bits.

2.6 Block exponent
------------------

While a bin frame enters the FFT, the sum of ``|re| + |im|`` over its 192 deramped
samples is accumulated. Every FFT output component is bounded by that sum. The
block exponent is

.. code-block:: text

   e = max(0, bitlength(sum) − 15)          bitlength(0) = 0, bitlength(32768) = 16

The sum is below 2^20, so e lies between 0 and 5. Every kept FFT output
component v of the frame is scaled to 16 bits as

.. code-block:: text

   e = 0:  u = v
   e > 0:  u = (v + 2^(e−1)) >>> e
   u is then clamped to [−32767, 32767]

The clamp is needed because rounding can carry a value up to 2^15, and because
twiddle rounding can take a component slightly past the sum.

2.7 Reorder and mosaic
----------------------

The FFT output arrives in bit-reversed order. Only the bins k = 192 to 255 and
k = 0 to 63 are kept. Output sample j (0 to 127) of a bin is FFT bin
k = (j + 192) mod 256, which is the frequency j − 64.

2.8 Reramp
----------

The reramp multiplies output sample j of bin r of block b by a phasor from a
phase recursion whose start values step from block to block (azimuth) and from
bin to bin (range). All arithmetic is modulo 2^32.

.. code-block:: text

   phase(0) = RERAMP_PHASE + b·RERAMP_PHASE_STEP
              + r·(RERAMP_BIN_PHASE + b·RERAMP_BIN_PHASE_STEP)
   freq(0)  = RERAMP_FREQ  + r·RERAMP_FREQ_STEP
   rate     = RERAMP_RATE  + r·RERAMP_RATE_STEP
   phase(j+1) = phase(j) + freq(j)        freq(j+1) = freq(j) + rate

Over the 128 samples of a block the phase of bin r advances by
128·freq(0) + 8128·rate, which differs from bin to bin. The start phase
therefore has a block step of its own for every bin, RERAMP_PHASE_STEP +
r·RERAMP_BIN_PHASE_STEP. Every bin's phase runs on without a jump from one
block to the next when software sets

.. code-block:: text

   RERAMP_PHASE_STEP     = 128·RERAMP_FREQ      + 8128·RERAMP_RATE
   RERAMP_BIN_PHASE_STEP = 128·RERAMP_FREQ_STEP + 8128·RERAMP_RATE_STEP

modulo 2^32. RERAMP_BIN_PHASE is free and sets the phase of bin r against
bin 0 in block 0. With a single block step, a range step in frequency of
1/1024 turn per sample would leave bin 3 a jump of 0.375 turn (135 degrees) at
every block boundary.

The phasor of phase(j) is the CORDIC output of section 2.4 for
``phase(j)[31:16]``. The product of the 16-bit scaled sample u and the phasor
is rounded as in the deramp and clamped to [−32767, 32767].

The complex magnitude of every scaled sample is bounded by the frame sum
shifted by e, which is below 2^15 plus the twiddle rounding (at most
32,777.1). At the delivered W = 10 the phasor's magnitude is at most 511.79,
so the rounded product stays within ±32,763 and the reramp clamp is not
reached (Azimuth Focuser Reference Model, section 5). At other widths the
clamp may act: the same bound gives 32,775.6 to 32,777.9 at W = 11 to 14,
and the phasor reaches 4,096.10 at W = 13 and 8,192.16 at W = 14, above
2^(W−1). The clamp stays as a guard in both the hardware and the model.

2.9 Output format
-----------------

Every output beat carries one sample of one bin. The 128 beats of a bin are
sample j = 0 to 127 in order.

==================  ============================================================
Field               Content
==================  ============================================================
tdata[15:0]         I of the reramped sample
tdata[31:16]        Q of the reramped sample
tuser[2:0]          block exponent e of the bin
tuser[3]            1 only on a closing beat after an overrun (section 4.3)
tlast               1 on sample 127, and on a closing beat
==================  ============================================================

3. Units and pipeline
=====================

3.1 Units
---------

The units are listed in data-flow order with their estimated size at
PHASOR_W = 12.

=======================  ================================================  ==============
Unit                     Function                                          Memories
=======================  ================================================  ==============
Input stage              AXI4-Stream slave, skid buffer, pulse count       none
Corner-turn writer       pairs two pulses a word, bank r takes bin r       4 × 1P 256x48
Sequencer and reader     issues bins into frame slots, reads, bank mux     (banks)
Deramp                   phase recursion, CORDIC, complex multiply         none
Azimuth FFT              radix-2^2 single-path delay feedback              2 × 1P 64x64
Block exponent           sum of the frame, exponent                        none
Reorder buffer           scaling, kept outputs, bit reversal, overrun      1 × 2P 256x32
Reramp and output        phase recursion, CORDIC, multiply, output FIFO    none
Strip control            two parameter sets, stage pointers, flags         none
AXI4-Lite slave          registers, interrupt (cfg_clk)                    none
=======================  ================================================  ==============

3.2 Corner turn
---------------

Two consecutive pulses of a strip (2k, 2k+1) form one 48-bit word, with pulse
2k in bits 23 to 0 and pulse 2k+1 in bits 47 to 24, and bank r receives only
bin r. The write pointer counts words across strips and is used modulo 256, so
each bank is a circular buffer of 512 pulses. A strip has an even number of
pulses, so no word holds pulses of two strips. Block b of a strip whose first
word is S lies in words S + 64·b to S + 64·b + 95.

The writer may write word w only when w lies less than 256 words ahead of the
first word of the oldest block that is still to be read completely. Otherwise
it stalls, and ``s_axis_tready`` falls once the four pulses that the input
stage and the writer hold behind it have been taken. When the last block of a strip has been
read, the oldest word still needed is the first word of the next strip.

Reads and writes share each single-port bank by slot. The sequencer's frame
counter runs modulo 256 from reset. Even counts are read slots and odd counts
write slots, so the two never contend. A bank is read at one word per two
cycles, which gives the FFT one sample per cycle.

3.3 Read path
-------------

The sequencer issues a bin into a frame slot when all 96 words of its block are
written, and starts its reads seven cycles ahead of the FFT frame. Sample n of
the frame enters the FFT input register at sequencer count n + 7 (modulo 256).
A slot that cannot be filled stays empty, and the FFT then computes a frame of
zeros that is not output.

===========  ==============================================  ================================
Cycle        Register stage                                  Placed
===========  ==============================================  ================================
0            read address and enable                         at the bank's address pins
1            SRAM access                                     macro
2            capture of all four banks' outputs (4 × 48)     along each bank's pin edge
3            first bank mux level (banks 0/1, banks 2/3)     in each bank pair's channel
4            second bank mux level and sample select         east end of the bank column
5            deramp multiply, partial products               beside the bank mux
6            deramp multiply, final add and rounding         beside the bank mux
7            FFT input register                              FFT stage 1
===========  ==============================================  ================================

The SRAM clock-to-output is 5.3 ns at the slow corner against the 6.67 ns
period, so the read data is captured in a register with no logic before it.

3.4 FFT structure
-----------------

The FFT is a single-path delay feedback pipeline. The 128-sample and 64-sample
delay lines of stage 1 are the two 64x64 single-port macros, with two samples
in each word, so each macro is read once and written once every two cycles on
alternating cycles. The delay lines of 32, 16, 8, 4, 2 and 1 samples are
registers. The FFT runs continuously on frames of 256 cycles and never stalls.

3.5 Output side
---------------

Each kept output of an issued bin is scaled by the bin's exponent and written
to the two-port buffer at address 128·h + ((k + 64) mod 256), where the half h
alternates between issued bins. The other half is read in ascending address
order once its bin is complete. The reader, the reramp and the output register
form a pipeline that never stalls. A FIFO at the output port holds what is in
flight, and a registered flag stops the reader when the FIFO could not take the
samples already in the pipeline, so ``m_axis_tready`` drives only the FIFO's
read side. ``m_axis_tvalid`` never waits for ``m_axis_tready``.

4. Flow control and throughput
==============================

4.1 Throughput
--------------

With input offered ahead of the consumed rate and ``m_axis_tready`` high,
every frame slot is filled. The block then gives one bin every 256 cycles, with
no bubble between bins or tiles, which is 0.5 samples per cycle in and out.
Within a strip the input must average one pulse per 8 cycles. The input port
can take one beat per cycle while there is room in the banks, apart from these
pauses: two cycles between two strips, and one cycle where a pulse pair waits
for its bank write slot, after the start of a strip or a gap in the input
(Azimuth Focuser Interface, section 2).

4.2 Strip boundary
------------------

A strip's first block needs 192 pulses, against 128 for every later block. The
boundary between back-to-back strips is therefore free of bubbles only when
the input is at least 64 pulses ahead of the consumed rate. At exactly the
consumed rate two frame slots stay empty there.

4.3 Output stalls and overrun
-----------------------------

The reorder half being read is overwritten by the bin issued two slots later,
so the output side must drain a bin within about 256 cycles of its completion.
``m_axis_tready`` may be low for at most 128 cycles in any 256 consecutive
cycles.
An overrun is detected at the reorder write, when a kept output is about to be
written over a sample of the other bin that has not been read yet. The
overwritten bin then stops, the samples already read are delivered, and the
bin is closed with one beat that carries zero data, the bin's exponent,
tuser[3] = 1 and TLAST. OVERRUN is set when the overrun is detected, before the
closing beat is offered, and the interrupt is raised if enabled.

Every overwritten bin gets its own closing beat, in bin order, ahead of any
later bin's samples. From an overrun until its closing beat has been
transferred at the port, the sequencer issues no new bin. A stall of any
length therefore closes only bins that were issued before it began to
overrun, which are three at most (the bin being read, the next one, and the
one issued just before the first overrun). The banks then fill and the input
backs up to ``s_axis_tready``. Every strip still gives 4·T bins, each ending
with a beat that carries TLAST, and the bins after the closed ones are output
whole.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The two clocks come from one source, and their relation is fixed in every
mode.

==========  ===========  =============  =====================================================
Clock       Port         Period         Relation
==========  ===========  =============  =====================================================
core_clk    core_clk     6.67 ns        master
cfg_clk     cfg_clk      13.34 ns       core_clk divided by two at chip level, rising edges
                                        aligned with every second core_clk rising edge
==========  ===========  =============  =====================================================

cfg_clk is a generated clock of core_clk, so the crossings between the two
domains are timed paths with no synchronizers. The cfg_clk tree is built
at least 0.50 ns later than the core_clk tree at the fast corner (about
1.4 ns at the slow one), for the capture cycle below. In shift mode both clock ports are
driven with the same 20 MHz waveform.

The edges of the two ports may be up to 0.5 ns apart at the block's pins, in
either direction and in both modes. This port-to-port skew covers the chip's
divider, pads, test multiplexers and separate clock branches, and the chip
must keep within it. The constraints add it to the setup and hold uncertainty
of every path between the two clocks, in both directions and both modes, so
these paths are closed with 0.725 ns of setup and 0.55 ns of hold uncertainty.
Scan chains cross between the domains only through a lockup flop (section 10),
which makes shifting independent of this skew.

The core copies the pending parameter set one core_clk cycle after START
rises, on the core_clk edge between two cfg_clk edges, and the pending set
changes only on the cfg_clk edge of a write. No copy is taken on an edge where
the pending set changes, so the hold of these paths is checked one core_clk
cycle back. An assertion in the strip control checks the relation in every
testbench run. Without it, about 620 copy paths would each need 0.5 ns of hold
buffers for the port-to-port skew.

The relation does not hold in the capture cycle of a scan test, because the
scan load can put the strip control in any state, and the pending set and a
core set can then change on the same edge. The shift mode therefore keeps the
full hold check on the copy. The copy is a bare wire from a cfg_clk flop to a
core_clk flop, and on matched trees it missed hold by up to 0.39 ns at the
fast corner (layout of run r09). Hold buffers for it cost about 7,900 buffers
(8.3 % of the cell area, over the 8 % limit) in a trial at the clock tree
stage, so the cfg_clk tree is delayed instead. The delay costs hold margin
only on the few paths from core_clk to cfg_clk (17 endpoints in run r09), and
setup only on paths from cfg_clk to core_clk, which had at least 1.96 ns of
slack at the slow corner. The clock gates of the pending and the core sets
take about 0.1 ns of the delay back, and the flow keeps 0.1 ns of hold margin
between the clocks (section 11), so run r10 built the tree 1.0 ns late and
missed, and the tree is built 1.2 ns late. In run r12 the copy paths hold 6
hold buffers.

The delay moves the hold cost onto the paths from core_clk to cfg_clk: the
read data, interrupt, write response and start_level registers of the
AXI4-Lite side, which capture the strip control's flags and held bits, and
four registers behind the core reset synchronizer. Each needs about 1.15 ns
of path at the fast corner (0.55 ns of uncertainty, the 0.10 ns margin and
the 0.50 ns delay), so repair builds chains of 12 to 23 buffers on these 13
endpoints, about 220 buffers in all. The scheme was
weighed again on the first layout of the folded RTL, at the clock-tree stage
with the SRAM inputs of section 10.1, against a matched tree and against a
delay split between the cfg_clk tree and the clock gates of the two core sets.
The table gives the hold buffers that repair inserted for each.

=====================================  ===================  ============  ====================================
Scheme                                 cfg_clk late by      Hold buffers  Where the buffers go
                                       (slow / fast)
=====================================  ===================  ============  ====================================
late cfg_clk tree (kept)               1.23 / 0.50 ns       950           core_clk to cfg_clk, about 220
matched trees                          0.17 / 0.04 ns       7,646         capture-cycle copy in shift mode
cfg_clk 0.25 ns late at the fast       0.64 / 0.24 ns,      9,397         paths into the core sets; hold
corner, core sets 0.86 ns late         sets 0.86 ns (slow)                not met after repair
=====================================  ===================  ============  ====================================

The late tree is kept. The core sets cannot take the delay themselves: their
outputs reach the deramp's frequency registers with only 1.47 ns of setup
slack at the slow corner, and every core_clk path into them loses the delay
as hold. A later tree buys nothing: 0.59 ns at the fast corner gave
1,471 hold buffers against 1,447 at 0.50 ns (both without the late SRAM
launch). An earlier one does not hold: where the core_clk tree came out
0.17 ns later, the 1.2 ns set at the slow corner gave 0.44 ns at the fast
one, and the copy took about 780 more buffers. The copy needs at least
0.50 ns at the fast corner, which the flow must check after every change to
the trees. With the technology LEF's via resistances the core_clk tree is
slower at both corners, and the 1.2 ns set at the slow corner gave 0.457 ns
at the fast one (run r19). From release 2.2 the chain is therefore matched at
the fast corner, on global routes, to 0.57 ns, and set again there on the
extracted wires.

5.2 Resets
----------

Each domain has its own active-low reset. Both its assertion and its release
pass through a two-stage synchronizer, so every reset transition lands on a
clock edge of its domain. The clocks always run, so the two-cycle delay on
assertion is allowed. In shift mode the synchronizers are bypassed by
test_mode.

===========  ==================================================  ===============================================
Reset        Clears                                              Leaves
===========  ==================================================  ===============================================
core_rst_n   input stage, writer pointers, sequencer, FFT        the configuration registers, which keep their
             control, exponent, reorder pointers, reramp,        values
             output, the core's parameter sets and flags
cfg_rst_n    AXI4-Lite slave, configuration registers,           the core, which finishes the strips that it
             interrupt enable                                    holds with the parameter sets that it holds
===========  ==================================================  ===============================================

Every register of the RTL has its domain's reset. The approved cell list has
no flop without a reset pin, so a register without reset would keep its cell
with RESET_B tied high and save no area, and its data would be unknown after
reset where the x-propagation run now finds none. The reset trees are planned
instead (section 10.2). No register group loses its reset in release 2.0.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are low during core reset and its
release. The synchronized core reset is read in the cfg domain as a timed path,
and the AXI4-Lite ready outputs are low while either reset is asserted or
releasing. A start that is pending when the core enters reset is discarded, and
so are the strips that the core held, so software must start them again.

In test mode each reset port acts on the registers of its domain directly and
asynchronously. A pulse of core_rst_n in test mode at the shift rate that holds
no clock edge clears the core as a functional core reset does, since every core
register has an asynchronous reset and none keeps its value across the pulse.
The synchronizer stages never sample the pulse, so the return to the functional
mode brings no second reset. test_mode may change only while both reset ports
are high, where the bypass does not change the reset that the registers see.
After such a pulse and the return to the functional mode, the ports and
registers show the following.

==========================  ===================================================
Item                        State after the pulse
==========================  ===================================================
STATUS                      0, with the strips that the core held discarded
s_axis_tready               low until a strip is started
m_axis_tvalid               low until a started strip gives output, with no
                            beat of a bin that the core held
s_axil_irq                  low, because the flags are cleared
IRQ_ENABLE, pending set     their values before the pulse
First strip started         the output of the same strip after a functional
                            reset, beat for beat, on parameter set 0
==========================  ===================================================

5.3 Events between the domains
------------------------------

Events are passed as levels. The flags raised in the core (STRIP_DONE,
OVERRUN, TLAST_ERROR) are sticky in the core domain until cleared from the cfg
domain. Commands from the cfg domain (start, flag clear) are one cfg_clk cycle
long and are edge-detected in the core, so none is lost or doubled whichever
core_clk phase it falls on. A flag raised in the same core cycle as its clear
arrives stays set.

From release 1.2 a fourth flag, DONE_LOST, shows that strip completions were
merged in STRIP_DONE. It is set on the core edge after the one where the last
output beat of a strip is transferred, while STRIP_DONE is already set and is
not cleared on that edge. It follows every rule of the other flags: it is sticky in the
core domain, read as a level in the cfg domain, cleared by a write of 1 to its
STATUS bit through a clear command one cfg_clk cycle long that the core
edge-detects, stays set when it is raised in the cycle of its clear, and is
cleared by the core reset. The cases where these events meet are below.

=============================================  ==========================================
Case                                           Outcome
=============================================  ==========================================
Second completion on the edge of a             STRIP_DONE stays set and DONE_LOST is not
STRIP_DONE clear                               set, because the clear took the first
                                               completion
Second completion after the STRIP_DONE clear   STRIP_DONE is set again, DONE_LOST is not
                                               set
Second completion before the STRIP_DONE clear  DONE_LOST is set, STRIP_DONE is then
                                               cleared
DONE_LOST clear on the edge where it is set    DONE_LOST stays set
Core reset alone                               All four flags are cleared. IRQ_ENABLE
                                               keeps its value
cfg reset alone                                The flags keep their values in the core.
                                               IRQ_ENABLE and the interrupt register are
                                               cleared
=============================================  ==========================================

5.4 Modes
---------

The two modes are named as below in the constraints and in sign-off.

=======  =======  =========  ============================================
Mode     scan_en  test_mode  Clocks
=======  =======  =========  ============================================
func     0        0          core_clk 6.67 ns, cfg_clk 13.34 ns
shift    free     1          both 50 ns (20 MHz), same waveform
=======  =======  =========  ============================================

The shift mode times scan shift and the capture cycle together. scan_en is
not held by case analysis there. It is an input with the shift budget of
every port (10 ns of the 50 ns period), so the mode times the shift paths
(scan_en high), the capture paths from the last shift edge to the first
unload edge (scan_en low, test_mode high, both clocks at the shift rate with
the same waveform), and the scan_en net to every pin that it reaches.
scan_en counts from cfg_clk in shift mode, because it reaches the cfg_clk flops
too and the cfg_clk tree is built later than core_clk's (section 5.1).
Counted from core_clk, their hold needed 25 to 28 hold buffers on each of the
four scan_in ports that feed cfg_clk flops and a chain of 25 at the root of
scan_en (run r10). So do scan_in[1] to scan_in[3], whose chains start with
the cfg_clk flops (section 10). In the functional mode the other chain
inputs count from core_clk, the clock of their first flop: counted from
cfg_clk at 6.67 ns, they kept only 0.07 ns of setup, and setup repair took
two of their input buffers away (run r22). In shift mode every chain input
counts from cfg_clk, within the shift budget. test_mode is static through a test and stays held at 1. Timed against the
port budget, its path through the reset bypass missed removal by up to
1.5 ns in a trial on the layout of run r09, a check that a static pin does
not need. A separate capture mode would need the same clocks and budgets
as shift, and the specification's limits name only these two modes. Capture is
timed at the shift rate only, so tests at speed are not supported.

6. Memories
===========

All seven macros are kit macros behind wrapper modules. Their BIST ports are
tied inactive, A_DLY (and B_DLY) is tied to 1 as the datasheet recommends, and
the bit masks are tied to all ones.

====================  ================================  =================  ===============================
Instance group        Macro                             Size (µm)          Use
====================  ================================  =================  ===============================
4 corner-turn banks   RM_IHPSG13_1P_256x48_c2_bm_bist   596.48 × 118.78    bin r, two pulses a word
2 FFT delay lines     RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 × 64.36     128 and 64 samples, two a word
1 reorder buffer      RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 × 136.97    two halves of 128
====================  ================================  =================  ===============================

The macro area is 480,600 µm². All pins lie on Metal2 along one long edge, so
the macros are placed only as R0 (pins down) or MX (pins up), with the pin edge
facing the logic.

7. Unit interfaces
==================

The core is built from the units below. All core units are clocked by core_clk
and reset by the synchronized core reset (``rst_n``, active low, on the
registers' asynchronous reset pins). Arrays ``[1:0][31:0]`` are indexed by the
strip parity, which selects parameter set 0 or 1.

7.1 Frame tag
-------------

The sequencer gives every frame slot a 6-bit tag, which is carried through the
FFT to the output side.

=====  ==============================================================
Bits   Content
=====  ==============================================================
0      valid: a bin was issued in this frame slot
1      strip parity
3:2    bin r
4      first block of the strip (b = 0)
5      last bin of the strip (b = T−1 and r = 3)
=====  ==============================================================

7.2 Shared arithmetic
---------------------

.. code-block:: systemverilog

   module az_cordic #(parameter int PHASOR_W = 12) (
     input  logic                        clk, rst_n,
     input  logic [15:0]                 phase,
     output logic signed [PHASOR_W-1:0]  cos_out, sin_out);   // section 2.4, latency exactly 9

   module az_cmul #(parameter int A_W = 13, B_W = 12, OUT_W = 13, parameter bit SATURATE = 0) (
     input  logic                        clk, rst_n,
     input  logic signed [A_W-1:0]       a_re, a_im,           // data
     input  logic signed [B_W-1:0]       b_re, b_im,           // phasor, full scale 2^(B_W-1)
     output logic signed [OUT_W-1:0]     p_re, p_im);          // latency exactly 2

The product of az_cmul is re = a_re·b_re − a_im·b_im and
im = a_re·b_im + a_im·b_re, rounded as (v + 2^(B_W−2)) >>> (B_W−1), then
clamped to ±(2^(OUT_W−1) − 1) when SATURATE is set, else kept as OUT_W bits.

7.3 Datapath units
------------------

.. code-block:: systemverilog

   module az_front #(parameter int PHASOR_W = 12) (
     input  logic                clk, rst_n, scan_en,
     input  logic [95:0]         s_axis_tdata,
     input  logic                s_axis_tvalid, s_axis_tlast,
     output logic                s_axis_tready,
     input  logic [1:0][15:0]    set_tiles,
     input  logic [1:0][31:0]    set_deramp_phase, set_deramp_freq, set_deramp_rate,
     input  logic                writer_active, writer_parity,
     output logic                writer_done,      // pulse: last pulse of the strip written, zero fill included
     input  logic                seq_active, seq_parity,
     output logic                seq_done,         // pulse: last bin of the strip issued
     input  logic                issue_hold,       // no bin is issued while high
     output logic                tlast_error,      // pulse
     output logic [7:0]          fft_count,        // n of the sample on fft_re/fft_im
     output logic signed [12:0]  fft_re, fft_im,
     output logic [5:0]          fft_tag,          // valid at fft_count == 0
     output logic [2:0]          frame_exponent);  // latest frame's, changes between counts 192 and 255

   module az_fft #(parameter int PHASOR_W = 12, TAG_W = 6) (
     input  logic                clk, rst_n,
     input  logic [7:0]          in_count,         // +1 modulo 256 every cycle from reset
     input  logic signed [12:0]  in_re, in_im,
     input  logic [TAG_W-1:0]    in_tag,           // sampled at in_count == 0
     output logic [7:0]          out_count,        // position p, carrying bin bitrev8(p)
     output logic signed [20:0]  out_re, out_im,
     output logic [TAG_W-1:0]    out_tag);         // held for the whole output frame

   module az_back #(parameter int PHASOR_W = 12) (
     input  logic                clk, rst_n, scan_en,
     input  logic [7:0]          fft_count,
     input  logic signed [20:0]  fft_re, fft_im,
     input  logic [5:0]          fft_tag,
     input  logic [2:0]          frame_exponent,   // sampled at fft_count == 0
     input  logic [1:0][31:0]    set_reramp_phase, set_reramp_phase_step,
     input  logic [1:0][31:0]    set_reramp_freq, set_reramp_freq_step,
     input  logic [1:0][31:0]    set_reramp_rate, set_reramp_rate_step,
     input  logic [1:0][31:0]    set_reramp_bin_phase, set_reramp_bin_phase_step,
     output logic                out_done,         // pulse: last beat of a strip transferred
     output logic                overrun,          // pulse
     output logic                close_pending,    // a closing beat is not yet transferred
     output logic [31:0]         m_axis_tdata,
     output logic [3:0]          m_axis_tuser,
     output logic                m_axis_tvalid, m_axis_tlast,
     input  logic                m_axis_tready);

The latency of az_fft from input sample 0 to output position 0 of the same
frame is fixed and lies between 256 and 400 cycles, so the exponent sampled at
output position 0 belongs to the same frame. After writer_done, the beats of a
strip whose TLAST is late are still accepted and dropped up to TLAST before any
beat of the next strip is taken.

7.4 Control units
-----------------

The strip control (az_strip_ctrl, core domain) holds the two parameter sets.
Each consuming stage (writer, sequencer, output) has its own parity pointer and
a to-do bit for each set. START loads the next set from the pending registers,
marks it held and to-do for all three stages, and toggles the next-set pointer.
The strip control's held bits feed BUSY and QUEUE_FULL, and a set stops being
held on the core edge after the one where the strip's last beat is
transferred, the same edge that sets STRIP_DONE.
A stage's done pulse clears its to-do bit and toggles its pointer. A set is
free again when the output stage is done with it. The stage is active while
the to-do bit at its pointer is set.

The AXI4-Lite slave (az_axil_regs, cfg domain) holds the pending set, issues
START and the flag clears as one cfg_clk cycle levels, and reads the held sets
and the flags from the core as timed paths.

The wrappers are listed below.

==================  ================================================================================
Wrapper             Ports and ties
==================  ================================================================================
az_clock_gate       clk, enable, test_enable (scan_en), gated_clk, on sg13g2_slgcp_1
az_reset_sync       two stages, bypassed by test_mode
az_sram_1p_256x48   clk, enable, write_enable, address[7:0], write_data[47:0], read_data[47:0]
az_sram_1p_64x64    clk, enable, write_enable, address[5:0], write_data[63:0], read_data[63:0]
az_sram_2p_256x32   clk, write_enable, write_address[7:0], write_data[31:0], read_enable,
                    read_address[7:0], read_data[31:0]
==================  ================================================================================

The single-port wrappers drive A_MEN from enable, A_WEN from write_enable and
A_REN from enable and not write_enable. The two-port wrapper writes on port A
and reads on port B.

8. Floorplan
============

8.1 Outline and utilization
---------------------------

The outline is a rectangle whose width W is 1.6 times its height H, with a
10 µm margin between die and core. Utilization is the standard-cell area plus
the macro area, at the floorplan with the synthesized scan netlist and the
spare cells of section 8.5, over the core area less the keep-out. From
release 2.0 on, the buffers of synthesis are removed at the floorplan before
the area is counted, because synthesis places them without wires and the
layout's repair steps buffer the nets again from the placed wires. The
project's own floorplan check measures it, because the sign-off figure
``utilisation_pct`` counts the keep-out as core and reads lower. For a target utilization u the height follows from

.. code-block:: text

   (1.6·H − 20) · (H − 20) − (H/5 − 10)^2 = (A_cells + A_macros) / u

with A_macros = 480,600 µm² and u = 0.52. The height is computed from the
measured cell area at each synthesis until RTL freeze, and is then fixed.

The scan netlist of the frozen RTL has 778,789 µm² of standard cells, which
gives H = 1262.76 µm. The row grid (3.78 µm rows, 0.48 µm sites, margins of
10.08 µm in x and 11.34 µm in y) takes it to the frozen outline below.

==================================  ==================================
Figure                              Value
==================================  ==================================
Die                                 2019.84 × 1262.52 µm (2.550 mm²)
Core                                1999.68 × 1239.84 µm
Keep-out                            252.50 µm square at (1767.34, 0)
Rows                                328 rows of 4,166 sites
Utilization at the floorplan        52.03 % over the core less the
                                    keep-out at RTL freeze (run r05);
                                    52.99 % with the review changes and
                                    the spare cells (run r08); 53.07 %
                                    with DONE_LOST in the RTL, 52.72 %
                                    with the synthesis buffers removed
                                    (run r14), 52.62 % with the clock
                                    gates (release 2.0, run r15)
==================================  ==================================

8.2 Keep-out
------------

The chip's ring-oscillator process monitor occupies a square at the south-east
corner of the die, with sides of H/5. It gets a hard placement blockage, no
rows, and routing blockages on Metal1 to Metal3. Power straps may cross it only
on Metal5 and TopMetal1.

8.3 Macro placement
-------------------

The macros follow the data flow from west to east. The four banks form a
column at the west edge in two pairs (A: banks 0 and 1, B: banks 2 and 3). In
each pair the lower bank is mirrored (MX, pins up) and the upper one is not
(R0, pins down), so both pin edges face a 100 µm channel that holds the
pair's capture registers, the writer's pairing registers and the first bank
mux level. The stream input pins of bins 0 and 1 face channel A and those of
bins 2 and 3 face channel B. The two FFT delay-line macros form pair C east of
the deramp, facing a channel with the stage-1 butterflies. The reorder buffer
lies in the north-east corner with its pins down toward the reramp and the
output stage, whose pins are on the east edge above the keep-out. The control
registers lie under the AXI4-Lite pins at the north centre.

The macros are placed by the floorplan script, which finds them by master
and hierarchy, at the origins below (lower-left corners on the die).

=================  ===========  ====================  ======================================
Macro              Orientation  Origin (µm)           Reason
=================  ===========  ====================  ======================================
bank 0             MX           (30.24, 41.58)        pair A, pins up into channel A
bank 1             R0           (30.24, 260.82)       pair A, pins down into channel A
bank 2             MX           (30.24, 438.48)       pair B, pins up into channel B
bank 3             R0           (30.24, 657.72)       pair B, pins down into channel B
FFT delay 128      MX           (952.80, 30.24)       pair C, pins up into channel C
FFT delay 64       R0           (952.80, 192.78)      pair C, pins down into channel C
reorder buffer     R0           (1286.88, 1096.20)    north-east, pins down to the reramp
=================  ===========  ====================  ======================================

The FFT pair is placed 30 µm west of the keep-out rather than at a fixed
coordinate, so that it follows the outline.

8.4 Pins
--------

Each interface lies on one edge, as doc/interface.rst lists: the stream input
on the west, the stream output on the east above the keep-out, and the
AXI4-Lite, clock, reset and test ports on the north, with the clocks and resets
at the centre. Signal pins and wires use Metal1 to Metal5 only.

8.5 Spare cells
---------------

Groups of spare cells are placed so that a functional change after release
can be made on the metal layers alone. Each group abuts in one row. Its tie
cell holds every input of the group low on a net of its own, the flop's clock
and reset included, so a spare flop is held in reset and is on no clock tree
and no scan chain. The outputs are left open. All cells are on the approved
list.

There are two kinds of group. Control groups serve the configuration
registers and the strip control, where changes of the register map and of
the flags land, and where a new path from core_clk to cfg_clk needs a hold
delay (section 5.1). Logic groups serve the rest of the core. Their contents
are given below.

=================  =======================  ==========  ==========  ===========
Cell               Name in the group        Control     Logic       Width (µm)
=================  =======================  ==========  ==========  ===========
sg13g2_tielo       tie                      1           1           1.92
sg13g2_nand2_1     nand                     1           1           1.92
sg13g2_nor2_1      nor                      1           1           1.92
sg13g2_inv_1       inverter_a, inverter_b   2           2           2 × 1.44
sg13g2_buf_1       buffer                   1           1           1.92
sg13g2_xor2_1      xor                      1           1           3.84
sg13g2_mux2_1      mux                      1           1           4.80
sg13g2_sdfrbpq_1   flop                     1           0           16.80
sg13g2_buf_1       delay_a to delay_d       4           0           4 × 1.92
Width of a group                            43.68 µm    19.20 µm
Area of a group                             165.11 µm²  72.58 µm²
=================  =======================  ==========  ==========  ===========

Cells are named ``spare_NN_NAME``, with the group number NN from 00, and the
tie net ``spare_NN_low``. The control groups come first (00 to 07). The
prefix ``spare_`` is reserved for them. A cell taken into use by a
metal-only change keeps its name and place, and the change lists it in its
table of spare cells.

The groups are spread by a first global placement of the scan netlist, run by
the floorplan script and then taken back. The control groups share out the
box of the configuration and strip control registers (``u_regs`` and
``u_strip``, about 760 × 390 µm under the AXI4-Lite pins) on a grid of 4 × 2
tiles, by the count of those registers in each tile. The logic groups share
out the whole core on a grid of 6 × 4 tiles, where a register weighs 1 and any
other cell 0.25. Each tile gets its share by the largest remainder. A group
aims at the weighted centre of its tile's cells, or of one of the parts of
equal weight into which a tile with several groups is cut along x. It takes
the nearest place on a row piece of at least 80 µm that keeps clear of the
macros with their halos and of the keep-out. The groups are fixed at the
floorplan, so placement works around them.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Groups                              16: 8 control, 8 logic
Cells                               168
Area                                1,901.5 µm²
Utilization added at the floorplan  0.08 point
==================================  ==========================================

The plan follows release 1.2, whose change took 38 of the 162 cells of the
release 1.1 plan (18 equal groups with a flop each): 4 flops, 16 gates, 3
buffers and a delay chain of 15 stages, all around the configuration
registers. The two groups beside them were used up, and the chain ran over
four groups. The control groups now hold 8 flops and 56 buffers and
inverters within that box, and the logic groups leave their flops out, so the
plan takes 548 µm² less than release 1.1's.

By the fast Liberty tables, the delay that spares can give at the fast
corner is about 0.04 ns for a buffer that drives the next one, up to 0.08 ns
for one that drives 23 fF of wire, and 0.03 ns for a pair of inverters. The
five buffers and the inverter pair of one control group give about 0.25 ns.
Neighbouring control groups stand 70 to 200 µm apart, so two of them give
about 0.5 ns and three about 0.8 ns. A new path from core_clk to cfg_clk
needs up to 0.6 ns of delay at the fast corner (0.585 ns for the DONE_LOST
read path in release 1.2), which two or three neighbouring control groups
give.

The spares are not part of the synthesized netlist, so sign-off's size figure
(logic cells) leaves them out, and they are counted apart. They are included
in the standard-cell area of the layout. On the first synthesis of the folded
RTL the floorplan read 53.05 % with this plan, against 53.07 % with that of
release 1.1. With the synthesis buffers removed at the floorplan (section
8.1) and the clock gates of section 10, release 2.0 reads 52.62 % (run r15).

9. Power
========

Standard-cell rails are on Metal1. The block grid is made of Metal5 horizontal
straps and TopMetal1 vertical straps, and the block's supply pins are its
TopMetal1 straps. TopMetal2 belongs to the chip. Metal5 straps cross each
macro's Metal4 supply pins (VDD, VDDARRAY, VSS), and VDDARRAY joins VDD. The
keep-out has no rails.

The grid is sized as below.

===============  =========  ==========  ===========================================
Layer            Width      Pitch       Use
===============  =========  ==========  ===========================================
Metal1           0.44 µm    row         followpin rails
Metal5           2.0 µm     52.92 µm    horizontal straps over the core
Metal5           1.6 µm     12.0 µm     straps over each SRAM's Metal4 supply pins
TopMetal1        4.0 µm     75.6 µm     vertical straps, the block's supply pins
===============  =========  ==========  ===========================================

The static IR drop must stay within 3 % on each rail. It is analysed with feed
points only where the chip's TopMetal2 straps are assumed to cross the block's
TopMetal1 straps, at a 200 µm pitch, and not along the whole straps. Because
the drops of the levels add, the chip's own grid must stay within its share of
the budget (doc/integration.rst).

10. Scan and clock gating
=========================

All flops of the design are scan flops (sg13g2_sdfrbpq_1 or
sg13g2_sdfrbpq_2) in eight chains, stitched by location after a first global
placement, with lengths within 10 % of each other. No chain ends on the first
stage of a reset synchronizer. scan_en drives the test enable of every clock
gate and is buffered as a tree. The spare flops of section 8.5 are left out of
the chains, so the chains hold exactly the design's flops.

Within each chain the cfg_clk flops of its strip come first and the core_clk
flops follow, so a chain crosses between the domains at most once, from
cfg_clk to core_clk. Only chains 1 to 3, whose strips hold the register box,
take cfg_clk flops: one placed in another strip changes places with the
nearest core_clk flop of the nearest of them. The functional constraints
count scan_in[1] to scan_in[3] from cfg_clk and the other chain inputs from
core_clk, the clock of their first flop. The lockup flop is placed beside the
last cfg_clk flop of its chain, since the half-cycle path into it is the
shorter budget. Lockup latches are not on the approved cell list, so the
crossing goes through a lockup flop: an sg13g2_dfrbpq_1 with its reset tied
off, clocked on the falling edge of core_clk through an sg13g2_inv_1. It
samples the last cfg_clk flop on the falling edge and is sampled by the first
core_clk flop on the next rising edge, so it adds no shift cycle. Both halves
of the crossing are then half-cycle paths. A chain shifts correctly
with the two clock ports up to nearly half the shift period apart (25 ns at
20 MHz), and in functional mode the crossing has no zero-cycle hold path. The
lockup flops lie only on the chains.

Clock gates are sg13g2_slgcp_1 behind a wrapper, with the test enable on
scan_en. They gate the configuration registers, the core copies of the strip
parameters, the bank capture registers, the writer's pairing registers, the
output FIFO entries and the arithmetic of the deramp, the exponent, the reorder
buffer's write path and the reramp. Each gate serves at most about 64
registers, so that it sits one level above the leaves of the clock tree.

The arithmetic gates are enabled by a valid that travels with the data. In the
front end it is taken from the sequencer's frame count, with sample n in the
bank mux's sample register at count n + 4 (section 3.3). In the back end it is
the sample token of the reader's pipeline, which is issued at cycle t, reaches
the CORDIC input at t + 2 and the capture stage at t + 11. A stage whose output
is read as data in its idle cycles must hold a value that is correct there, as
the table below gives. Counts are those of the sequencer, modulo 256, and a
window is the set of cycles at whose end the stage loads.

======================  =====  ============================  ===============================  ======================================
Group                   Flops  Stage window                  Gate enable                      Output while held
======================  =====  ============================  ===============================  ======================================
Deramp phase, freq      64     250 to 185                    deramp_enable                    phase of sample 191, restarted at 250
Deramp CORDIC stage k   53     250 + k to 185 + k (k = 1-7)  deramp_enable                    phasor of sample 191
Deramp CORDIC output    54     2 to 194 (2 stages)           deramp_enable                    phasor of sample 191, and sample 0's
                                                                                              ready at count 4
Deramp multiply         52     4 to 197 (2 stages)           deramp_enable                    zero, the product of the first pad
                                                                                              sample, until sample 0 at count 6
Block exponent          35     fft_count 0 to 192            fft_count <= 192                 sum of the frame until count 193
Reorder input           42     kept positions                next position kept, valid frame  last kept sample
Reorder scaling         44     kept positions                keep0                            last kept sample
Reorder clamp           32     kept positions                keep1                            last write data
Reramp block phase      100    frame_step, one cycle later   each register's own operations   the phases of the last frame
Reramp recursion        99     bin_start, step, advance      each register's own operations   the phase of the last sample
Reramp CORDIC, product  493    sample token in stages 1-11   any sample token in stages 1-11  phasor and product of the last sample
======================  =====  ============================  ===============================  ======================================

deramp_enable is set with the deramp restart at count 249 when the slot is
issued and cleared at count 197, so it is high from count 250 to 197 (204 of
256 cycles) and low through an empty frame. One enable serves the whole deramp
because its stages advance in step. Stages outside their own window then
compute from values that are never used, except the multiply, whose output must
be zero in the 64 pad cycles: it takes the zero product of the first pad sample
at count 197 and holds it. The CORDIC pipeline is refilled from the restart, so
the phasor of sample 0 is ready at count 4 whatever the CORDIC held. In the back
end the CORDIC and the multiply are clocked while a sample token is in stages 1
to 10 of the reader or in the output stage's first multiply stage, which covers
the about 11 cycles that the arithmetic carries data after the last advance.
Closing and null tokens need no product, because a closing beat carries zeros
and a null is dropped.

At full throughput the deramp is held in 52 of 256 cycles, the reramp's CORDIC
and multiply in about 117, the reorder write path in 128 and the block phase
registers in 255. About 570 registers' worth of clock is then stopped on
average, against 1,386 registers behind the new gates.

The tree builder hangs each core_clk gate 2 to 4 levels below the pin and
builds its registers a subtree of their own (6 to 54 buffers for 24 to 368
registers). Each cfg_clk gate drives its 8 registers through one buffer. The
builder balances the gated subtrees coarsely: the writer's pairing registers
arrive up to 0.25 ns after the mean of core_clk at the slow corner. Every
enable has at least 2.8 ns of setup and 0.27 ns of hold slack. New gates are
held to the same plan: the gate one level above the leaves of its group, its
registers within the skew limit of the tree and its enable met at the gate.
The clock-tree stage lists each gate with its depth, its registers, their
arrival against the clock's mean and the slack of its enable.

10.1 Clock trees
----------------

The clock and reset pins are at the north centre of the die. The core_clk
registers lie in four regions that follow the data flow: the front end along
the west edge beside the banks, the FFT in the centre and along the south edge
beside its delay-line macros, the back end in the east under the reorder
buffer, and the control registers under the AXI4-Lite pins. The farthest
register is about 1,000 µm from the pin in x and 1,240 µm in y. The tree is
planned from these figures.

- Leaves. The Liberty limits every net to a fanout of 8, clock nets included,
  so the 7,673 core_clk registers, 86 clock gates and 5 lockup inverters need
  five levels of clustering (8^5 = 32,768; 8^4 = 4,096 is too few).
- Trunk. Three more levels of sg13g2_buf_16 and sg13g2_buf_8 carry the clock
  from the pin to the four regions. The root buffer is an sg13g2_buf_16 at the
  pin.
- Cells. The tree is built of buffers alone (sg13g2_buf_4 at the leaves,
  sg13g2_buf_8 and sg13g2_buf_16 above), so that no level pair of inverters is
  needed and every path has the same parity. The buffers are spaced by the
  slew aim of the tree builder, not by a fixed distance, because a fixed 200 µm
  spacing gave 18 to 24 levels (run r07).
- Skew. The tree is built to a skew limit of 0.15 ns. Registers behind a
  clock gate are balanced against the others, with the gate one level above
  the leaves.

Every core_clk register is then 8 levels from the pin (a few behind clock
gates 9 or 10), and the insertion is about 1.45 ns at the slow corner and
0.66 ns at the fast one. Run r08 gives the measured figures against those of
run r07. On the folded RTL of release 2.0 the builder gives most registers
six levels, and the SRAM input registers one more (section 10.1). The
routed insertion is then 1.34 ns at the slow corner and 0.54 ns at the fast
one.

cfg_clk (464 registers) gets its own tree of the same cells. The crossings
between the clocks are timed paths, so the difference of their mean insertion
is real skew. A chain of sg13g2_buf_2 at the root of cfg_clk brings its
insertion to 0.57 ns after that of core_clk at the fast corner (section 5.1),
and is set again on the extracted wires after routing. The inverter of each lockup flop hangs on the core_clk tree like a
register's clock pin, and a buffer beside the lockup drives its clock pin,
because the tree builder builds no tree for a clock of one register.

The clock pins of the eight SRAM ports are taken off the tree before it is
built. Each macro gets an sg13g2_buf_16 of its own, hung on the tree net whose
arrival gives the lead nearest 0.85 ns at the slow corner, within 1,200 µm of
the macro, and the buffer drives the wire to the clock pins. An sg13g2_buf_4
there gave 0.53 ns of transition at one SRAM clock pin at the slow corner
(run r09), over the clock limit of section 11.1, so the buffer is an
sg13g2_buf_16. The lead is hold margin for the macro inputs, whose setup slack
is about 3.8 ns at the slow corner at 6.67 ns. The read paths, which start at
the macro clock pins, keep about 0.96 ns of setup slack at the slow corner at
a lead of 0.74 ns (run r22), so they keep the flow's aim of +0.20 ns with no
lead at all. The window of the mean lead at the slow corner is therefore 0.0
to 1.0 ns at 6.67 ns (0.70 to 1.00 ns in release 2.2); the flow aims at
0.85 ns, and the taps within reach give about 0.67 ns.

The macros' input hold time at the fast corner is 0.34 ns for the address and
0.41 ns for the write data with sharp edges, and grows with the transition at
the clock pin, to 0.50 ns and more for the address behind a long wire. With
the flow's margins, a register that drives an SRAM input directly needs about
0.40 ns of lead at the fast corner. The six-level tree of release 2.0 gives at
most 0.36 ns within reach of a macro (0.26 ns at the far banks), because a
lead scales with the tree's delay from corner to corner, and 0.8 ns at the
slow corner is less than 0.4 ns at the fast one. The registers
that drive the SRAM inputs (415) are therefore clocked one sg13g2_buf_4 after
their leaf, one buffer for the registers of each leaf (115 buffers). Their
launch moves about 0.07 ns later at the fast corner, which is most of the
hold that the SRAM inputs lacked, and their own inputs keep at least 0.04 ns
of hold slack. Where a tap leads by less than 0.30 ns at the fast corner
(the banks at the west edge, about 0.26 ns), the registers that drive that
macro are clocked one more sg13g2_buf_4 later. A launch on the falling edge
of core_clk would clear the hold by half a period but needs an RTL change,
and is not used.

The table gives the hold buffers at the clock-tree stage, each attributed to
the endpoint of the worst hold path through it. The middle rows share the
placement of the first layout of the folded RTL, and the last row has the
spare cells of section 8.5. Most of the saving came from the flow itself: it
timed the shift mode without wire parasitics at its first hold repair, which
read the SRAM inputs and the crossings up to 0.2 ns worse than they are.

=======================================  ============  ============  =====================
Layout                                   Hold buffers  SRAM inputs   core_clk to cfg_clk
=======================================  ============  ============  =====================
release 1.1, rebuilt                     2,233         2,015         168
folded RTL, flow of release 1.2          3,138         2,842         219
shift mode timed on the wires            1,447         1,146         210
and the SRAM input registers launched    950
one buffer late
release 2.0 flow, one launch buffer      985           714           223
and a second for the west banks          806           508           223
=======================================  ============  ============  =====================

Global and detailed routing add 78 more, so the routed layout of that trial
held 884 hold buffers, 0.80 % of the cell area (566 on SRAM inputs, 238 of
them on banks 0 and 1). With the clock gates and the planned trees, the
release run r15 holds 820, 0.76 % of the cell area, 744 of them inserted at
the tree stage and 76 at routing.

The clock-tree stage reports the insertion and spread of each clock at both
corners, the tree cells and register depths, the lead of every macro pin, the
setup and hold slack of the macro inputs and every clock gate.

10.2 Scan enable and reset trees
--------------------------------

scan_en and the two synchronized resets reach nearly every register, and
are static in the functional mode. Each is built as a tree planned by
location before any repair, so that its depth follows from its pin count and
not from repair. The sinks are cut by place into groups of exactly eight,
the fanout limit of the library, and a buffer stands at the centre of the
box around its loads. The levels are built the same way up to the root,
which is the port's input buffer for scan_en and an sg13g2_buf_16 beside the
test-mode select for each reset. The buffers are sized for a transition of
0.5 ns on placement, again on global routes and again on the extracted
wires, under the limit of section 11.1 with the repair margin kept. The tree
nets are held from every other repair.

The table gives the targets and the planned size of each tree.

==========  =====  ======================  =================================
Tree        Pins   Target                  Planned
==========  =====  ======================  =================================
scan_en     8,227  at most 1,300 buffers   5 levels of eight and the port's
                   and 6 levels            buffer, about 1,180 buffers
core reset  7,676  at most 8 levels from   5 levels of eight, the root
                   the synchronizer        buffer and the select
cfg reset   464    at most 8 levels        3 levels of eight and the root
==========  =====  ======================  =================================

``make planned-trees`` reports each tree's buffers, levels and worst arrival
on the final layout, and fails where a tree is over its target.

10.3 Coupling noise on the trees
--------------------------------

The reset nets are static in operation, so a neighbour that switches moves
them against their driver alone. RESET_B is asynchronous: a glitch that
crosses its threshold clears the register at once, in the middle of a frame,
and no clock edge filters it. The clock nets switch every cycle, and a
neighbour shifts their edges rather than their level. scan_en is held low
through every functional capture and acts only at a clock edge, so its nets
are reported and not targeted.

The targets below hold on the extracted wires at the slow corner.

=============================  ==============================================
Nets                           Target
=============================  ==============================================
Reset trees, from the          The router's noise estimate at most 0.30 of the
synchronizers and ports to     supply. Coupling to other signal nets at most
the reset pins                 0.30 of the net's wire capacitance
Clock trees above the leaves   Routed on a spacing rule
Clock leaves, scan_en tree     Coupling reported
=============================  ==============================================

The limit of 0.30 is set by the receiving input. The library's buffers and
the reset input of its flops switch near half the supply, 0.54 V of the
1.08 V at the slow corner. A glitch that stays under that threshold is not
passed on at any width, so the limit does not depend on how long it lasts.
0.30 leaves 0.20 of the supply below the threshold. About half of it covers
the estimate's error: on the same nets of release 2.0, the estimate on
global routes differed from the extracted one by up to 0.10 of the supply,
and on placement by up to 0.17. The other half covers the spread of the
threshold over cells and corners, and the gain of a tree buffer, which
passes a glitch that nears its threshold on at full swing. The coupled share
bounds a glitch without any driver, since a net whose neighbours hold 0.30
of its wire capacitance cannot be moved further than 0.30 of the supply
when all of them swing together.

The router's estimate is 0.85 of the wire's share of a net's capacitance,
times (τ/t)(1 − exp(−t/τ)), where τ is the time in which the driver holds the
net and t an aggressor edge of 77.5 ps at the slow corner. It reads neither
the coupling nor the spacing of the wires. On a wire share of 0.9 it needs τ
under about 34 ps, which the largest tree buffer gives on some 0.05 pF of
wire. The reset trees' upper levels reach across the die at a fanout of
eight within eight levels, on nets of 300 to 2,700 µm, so the estimate's
target is not met on them (run r17). The router warns only above 0.62 of
the supply. Release 2.1's layout kept every net under that, and release
2.2's has one at 0.626 (run r21).

The trees are routed and sized as follows.

- Reset nets. Every net from the synchronizers and ports to the reset pins is
  routed at twice the width on Metal2 to Metal5, and at five times the
  minimum spacing. The trunk (tree levels 0 and 1, the root buffer's net and
  the nets ahead of the selects) keeps three times the spacing. The spacing
  keeps neighbours off. The width was meant to halve the wire's resistance,
  which the layer changes of a spaced route raise, but sign-off's extraction
  gives the wide wires the resistance a micron of default ones (run r19):
  the level-1 nets of up to 2,700 µm passed about 150 vias under the rule,
  against 57 without it, at 20 ohms a cut. Level 1 therefore splits its
  loads into about as many groups as each holds, which halves those nets. A
  reset net whose coupled share is still over 0.30 after the repairs on the
  extracted wires is routed once more around the standing wires.
- Clock nets. Every clock net above the leaves, the root chain of cfg_clk and
  the gate outputs included, is routed at twice the minimum spacing, from
  before the SRAM clock taps are chosen.
- Drive. On global routes and again on the extracted wires, each tree driver
  of a reset net over the estimate's 0.30 takes the next buffer size, round by
  round, up to sg13g2_buf_16, and the transitions are checked again after it.
  A buffer grown so gives a size back, round by round, where the net above
  it stays over the trees' transition aim with the largest driver, since
  larger inputs at the far end of a long net take it toward the transition
  limit of section 11.1. The flow reads these nets on sign-off's extraction
  after routing, with the technology LEF's via resistances (release 2.1
  stopped the level-2 buffers at sg13g2_buf_8 instead, on a flow that took
  a via cut at 2 ohms).

``make tree-noise`` lists every net of the five trees with its level, driver,
wire and spacing rule, and fails where a target above is missed.

11. Timing budgets
==================

The budgets are derived at the slow corner (1.08 V, 125 °C) with a 5 % derate.
A register costs about 0.49 ns of derated clock-to-output and 0.33 ns of setup
(sg13g2_sdfrbpq_1), and the setup uncertainty is 0.225 ns.

===============================  ====================================================================
Path                             Budget
===============================  ====================================================================
register to register             (6.67 − 0.225 − 0.49 − 0.33) / 1.05 = 5.36 ns of logic and wire, so
                                 pipelines are cut at about 5.2 ns
SRAM read to capture register    6.67 − 0.225 − 5.59 − 0.33 = 0.53 ns for wire, skew and margin, plus
                                 0.6 to 0.8 ns of lead on the macro clock pins
SRAM inputs, after the lead      6.67 − 0.225 − 0.49 − 0.85 − 0.85 = 4.26 ns (0.85 ns of setup on
                                 the enables at the slow corner)
stream input to first register   6.67 − 3.4 − 0.225 − 0.33 = 2.72 ns
last register to stream output   6.67 − 4.1 − 0.225 − 0.49 = 1.86 ns
AXI4-Lite input and output       13.34 − 7.5 − 0.225 − 0.49 = 5.13 ns
reset input to synchronizer      6.67 ns, bounded as a maximum delay in both modes
cfg_clk to core_clk, full cycle  6.67 − 0.225 − 0.5 − 1.45 − 0.49 − 0.33 = 3.7 ns: the cfg_clk tree
                                 is about 1.4 ns later than core_clk's at the slow corner (section
                                 5.1), and the ports may be 0.5 ns apart
cfg_clk to a lockup flop         half a core period less the same lead, about 0.14 ns of slack on a
                                 register next to its lockup; each lockup starts beside its chain's
                                 last cfg_clk flop (section 10)
core_clk to cfg_clk              6.67 − 0.725 − 0.49 − 0.33 + 1.45 = 6.58 ns, and 0.55 ns of hold
                                 uncertainty against the port-to-port skew of section 5.1
===============================  ====================================================================

Release 2.2's RTL meets these budgets at 6.67 ns without a change: synthesis
at the new period maps the arithmetic for speed (710 more logic cells, mostly
in the reramp, FFT stages 1 and 2 and the deramp), and its routed layout reads
+0.437 ns at the slow corner on its worst register path, a reramp multiply
(run r22). The pipeline tables of sections 3 and 4 are those of release 2.2.

The port budgets count from the mean clock arrival at the registers. The
macros' input hold time is large (0.34 ns for the address and 0.41 ns for the
write data at the fast corner), so the macros' clock pins are taken from the
tree ahead of the registers, the registers that drive them are launched one
buffer late (section 10.1), and approved buffers fix the hold that remains.
Hold buffers must stay under 8 % of the cell area, and release 3.0 aims at
1,100 buffers and 1.0 %.

The flow repairs to the margins below, on top of the constraints. Its
routed wires are extracted by sign-off's extractor, with the technology
LEF's via resistances and sign-off's capacitance scale (1.12 at slow, 0.88
at fast), so that its routed parasitics equal sign-off's net by net. Its
estimates before routing take wire values fitted to this design's routed
extraction. It reads the constraints again whenever the wires change, so
that the reference register of the port budgets is chosen on the current
clock arrivals. Each margin covers the 99th percentile of the optimistic
error of the parasitics on which it is used, taken against sign-off on the
endpoints within 1 ns of setup or 0.2 ns of hold (run r20, and run r23 at
6.67 ns), plus a guard. The clock tree stage's leads are judged on the
figures that the stage itself reads after its last repair; a session of one
corner that routes the stage's database globally again read the core_clk
tree 80 ps later at the fast corner on run r23's layout than the stage and
sign-off did.

=================================  ========  ====================================================
Margin                             Value     Reason
=================================  ========  ====================================================
setup, at the clock tree stage     0.21 ns   the global-route estimate reads setup up to
and at global route                          0.190 ns better than sign-off at 6.67 ns (0.162 ns at
                                             7.52 ns), and a guard of 0.02 ns
setup, on extracted wires          0.05 ns   the flow's slack is at most 0.4 ps better than
                                             sign-off's, and a guard of 0.05 ns
hold, every path, SRAM inputs      0.022 ns  hold is repaired on extracted wires alone, where the
and between the two clocks                   flow's hold slack is within 1.9 ps of sign-off's at
                                             the fast corner, and a guard of 0.02 ns
transition, before routing         10 %      the global-route estimate reads the transition at most
                                             8 % of the limit under sign-off at the 99th percentile
=================================  ========  ====================================================

Hold is not repaired on estimates. The global-route estimate reads hold at
the fast corner up to 0.073 ns better than sign-off on the registers,
0.096 ns between the clocks and 0.137 ns at the SRAM inputs, mostly because
it times the clock nets above the leaves, which run at twice the spacing,
with the values of nets at the default spacing. Margins that cover those
errors took the clock tree stage to 1,539 hold buffers (run r20).

11.1 Transition limits
----------------------

Both modes set a maximum transition for every net and a tighter one for the
clock network. The flow repairs to them after placement, after the clock
tree, at global route and on the extracted wires, and sign-off holds them. They are derived at the slow
corner, as below.

=============  ========  ============================================================
Net            Limit     Derivation
=============  ========  ============================================================
every net      0.64 ns   a tenth of the core period is 0.667 ns. The cells' slow delay
                         tables are characterized at 0.641 ns and next at 1.263 ns, so
                         the limit is taken down to the table point, where delays are
                         read from the table and not interpolated over a wide step
clock network  0.33 ns   under 5 % of the core period (0.334 ns), at the point of the
                         cells' delay tables (0.329 ns). The SRAM clock pins are held
                         to it as well, below the point of their own tables (0.350 ns)
=============  ========  ============================================================

The SRAM inputs keep the 0.595 ns limit of their Liberty, which is tighter.
Without these limits the Liberty default of 2.507 ns at the slow corner was the
only one. On the layout of run r09, 48 pins were above 1.5 ns, 179 above
1.0 ns and 532 above 0.75 ns, and the worst setup path ended in an
sg13g2_o21ai_1 driving 130 fF at 1.95 ns.
