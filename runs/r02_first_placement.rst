=====================================
Run r02: First Placement
=====================================

1. Purpose
==========

The first placement of the full netlist at PHASOR_W = 10 judges the
floorplan and checks that the pipeline plan meets the 7.52 ns clock before
the RTL is frozen. The bar is a placed worst slack within 5 % of the period
(−0.38 ns) at the slow corner, with scan flops, clock gates, derates and
uncertainty in.

2. Setup
========

The outline was sized by the floorplan script for 52 % utilization over the
core less the keep-out. Every flop was swapped for its scan twin after the
floorplan, and eight chains were stitched by location after a first global
placement. The timing below uses ideal clocks, the 5 % derates and the 0.225 ns
setup uncertainty of the functional constraints.

3. Result
=========

The table gives the figures that the flow's reports printed.

================================  ==========================
Figure                            Value
================================  ==========================
Die                               2056.32 × 1285.20 µm
Utilization at floorplan          51.96 % (sign-off measure 50.74 %)
Utilization after placement       53.85 % (sign-off measure 52.58 %)
Scan chains                       8, of 984 to 985 flops
Worst setup slack, slow corner    +0.367 ns
Total negative slack              0
Disallowed instances              0
================================  ==========================

The worst path is the recovery check of the core reset, from the second
stage of the reset synchronizer through the test-mode bypass multiplexer and
a buffer tree to the FFT stage-2 delay-line registers (5.0 ns of buffering to
about 3,400 reset pins). The first data paths follow at +0.44 ns, in the CORDIC
stages and the twiddle multipliers. The synthesis report's −1.21 ns, with
wires by fan-out alone and before repair, did not hold after placement.

4. Decision
===========

The placed slack meets the 5 % bar with margin, so no RTL path was changed
for timing. The equivalence check proved the placed, scan-stitched netlist
equal to the RTL with shift held off (54 s).

5. Picture
==========

The placed layout below was drawn by the flow's placement stage from the
same netlist and floorplan, rebuilt at the frozen outline.

.. image:: images/r02_place.png
   :width: 600
