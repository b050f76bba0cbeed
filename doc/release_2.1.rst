=====================================
Azimuth Focuser Release 2.1
=====================================

1. Block
========

Release 2.1 is the fifth hand-off of the azimuth deramp-and-mosaic focuser
(``az_focuser``) to chip integration. Its RTL and function are those of
release 2.0. The testbench grows by directed cases that reach the reorder's
clamps, the deramp rate of parameter set 1 and a core reset in test mode,
and sign-off now holds coverage and mutants to release 1.2's figures. The
layout is rebuilt with spacing rules on the clock and reset trees and reset
tree drivers sized for noise. The release is the commit that the README
names under Release, and its figures come from the release run r18, whose
record is runs/r18_release.rst. The trials behind the tree changes are in
runs/r17_noise_cure.rst.

The release is rebuilt from its own commit: check it out in a clean folder
with an empty build folder and run ``make signoff SIGNOFF_ARGS=--record``.
The flow runs at 7 threads (``THREADS`` in the Makefile), at which it
repeats exactly.

2. Changes for chip integration
===============================

2.1 Netlist and layout
----------------------

The synthesized netlist and the placement are release 2.0's, file for file.
The layout differs from the clock tree stage on: the spacing rules, the
reset tree drivers, the hold and repair buffers that follow from them, and
every routing layer. The table compares the layout with release 2.0's
(run r15).

======================================  =================  =================
Figure                                  Release 2.0 (r15)  Release 2.1 (r18)
======================================  =================  =================
Power on the workload (typical)         70.16 mW           70.37 mW
Clock power                             11.95 mW           11.99 mW
Standard-cell area                      881,826 µm²        889,784 µm²
Hold buffers                            820 (0.76 %)       1,022 (0.92 %)
Reset nets over 0.30 (noise estimate)   234                121
Reset nets coupled over 0.30            799                0
Clock nets above the leaves ruled       30 of 501          501 of 501
Setup, functional, slow                 +0.554 ns          +0.479 ns
Hold, both modes, fast                  +0.044 ns          +0.045 ns
Global route wire                       3.26 m             3.40 m
======================================  =================  =================

Every clock net above the leaves is routed at twice the minimum spacing,
the tree builder's own rule replaced (Azimuth Focuser Specification,
section 10.3). Every reset net, from the synchronizers and ports to the
reset pins, is routed at twice the width and five times the spacing, the
trunk at three times. Reset tree drivers are sized up where the router's
noise estimate is over 0.30 of the supply. The DEF carries the rules
(clock_space, reset_space, reset_leaf_space, reset_trunk_space) on the
nets that have them.

2.2 Timing
----------

The Liberty views are new, with the names and modes of release 1.1. The
clock insertion is 1.41 ns at the slow corner for core_clk and 2.63 ns for
cfg_clk (1.40 and 2.61 ns in release 2.0), so the chip balances each clock
port against the new views. The port budgets are kept, and ``make
port-timing`` compares the views with static timing of the routed block in
both modes.

2.3 Test
--------

A pulse of core_rst_n in test mode that holds no clock edge clears the core
as a functional core reset does, and the return to the functional mode
brings no second reset (specification, section 5.2). The chip's test
controller may use it between scan patterns. test_mode may change only while
both reset ports are high.

3. Unchanged
============

The function, the RTL, the pins (names, layers, shapes and places), their
order, the outline, the keep-out, the macro placement, the power grid, the
scan chains' structure, the port budgets and the modes are those of release
2.0. Sign-off compares the die, rows and pins of the layout, and the pins and
obstructions of the LEF abstract, with the digests of release 1.1's rebuild,
and both are equal. The integration requirements of release 1.1 stand.

4. Known limits and open items
==============================

- Noise estimate. The router's estimate is over 0.30 of the supply on 121
  reset nets, worst 0.604, after three attempts (run r17). It goes by the
  wire's share of a net's capacitance and its driver's strength, and the
  reset trees' upper levels cross the die within eight levels. No net is
  over the router's own warning level of 0.62, and every reset net's coupled
  share is at most 0.30. The target is listed in tb/pending, so release 2.1
  is not signed off on it.
- Via resistance in the flow and the hand-off SPEF. The flow and the
  hand-off SPEF take each via cut at 2 ohms, from the flow platform's wire
  settings, where the technology LEF and sign-off take 20 ohms for Via1 to
  Via4. Sign-off's timing, on its own extraction, passes. The timing views
  are written on the hand-off SPEF, and a chip that times the block flat from
  it reads the block's vias too fast. Release 2.0's hand-off SPEF has the
  same 2 ohms. Moving the flow to 20 ohms took the hold buffers to 1,790 in a
  trial and is left for a later release.
- Mutant 22 (the FFT tag loaded at input count 16) is equal at the outputs
  by the fft_tag proof (``make mutant-proofs``), and sign-off's mutants
  check may count it as a survivor or set it aside from run to run.
- The FFT's assertions a_count_steps and a_tag_held compare a register with
  its value one edge earlier, which a reset between two edges changes. The
  test-mode reset case turns every assertion off from just before its pulse
  to two clock edges after it.
- Density. The kit's density deck was not run on the block.
- Equivalence. The rtl check rests on random cycles for 164 of 26,429
  compare points.
- Capture at speed is not timed.
- Clock port skew. The 0.5 ns limit is a requirement on the chip.
- SRAM test. The arrays have no structural test inside the block.
- The FFT's register delay lines (13.8 mW in stage 2) were not worked on.
