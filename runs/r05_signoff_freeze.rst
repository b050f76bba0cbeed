=====================================
Run r05: RTL Freeze and Sign-off
=====================================

1. RTL freeze
=============

The RTL is frozen at commit ecf3584. The full pass of runs r03 and r04 called
for no change of the RTL: timing, crossings, equivalence, scan and the gate
simulations passed, and the two failing checks of r04 were settled by
settings with written reasons. Later RTL changes need a reason from a report,
a review or a failing test.

The outline is frozen with it. The scan netlist of the frozen RTL sized the
die height at 1262.76 µm for 52 % utilization over the core less the
keep-out, which the row grid takes to 1262.52 µm.

==================================  ==================================
Figure                              Value
==================================  ==================================
Die                                 2019.84 × 1262.52 µm
Die area                            2,550,088 µm² (2.55 mm²)
Keep-out                            252.50 µm square, south-east
Utilization at the floorplan        52.03 % over the core less the
                                    keep-out
==================================  ==================================

2. Run
======

``make signoff SIGNOFF_ARGS=--record`` rebuilt the flow from synthesis to GDS
at the frozen outline, ran the whole sign-off command in both modes at the
slow, typical and fast corners, made the hand-off views and ran every own
check. The sign-off command ended with

.. code-block:: text

   SIGNOFF PASS az_focuser: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed.

3. Figures
==========

The table gives the main figures of the run.

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup slack, func, slow             +0.615 ns (TNS 0)
Setup slack, shift, slow            +1.435 ns
Hold slack, func and shift, fast    +0.062 ns
Hold slack, func, slow              +0.195 ns
Clock skew, port skew               0.257 ns, 0.111 ns
Clock-pin slew at typical           56.8 ps
SRAM clock lead, slow and fast      0.261 ns, 0.110 ns
cfg_clk minus core_clk insertion    +0.014 ns slow, +0.039 ns fast
Static IR drop, worst rail          0.072 % (0.87 mV), 200 µm feed points
Power on the workload               77.6 mW
DRC (main and extra rules)          0, in 47 minutes
Router violations, antennas         0, 0
LVS                                 pass
Standard-cell area                  886,158 µm² in 48,275 cells
Hold buffers                        3,598, 3.68 % of cell area
Utilization (sign-off measure)      55.13 % after routing
Disallowed instances                0 in every netlist and DEF
Scan chains                         8, of 984 and 985 flops, all shift
Coverage, lines and branches        98.2 %, 97.4 %
Mutants, all and control            29 of 30, 19 of 20
==================================  ==================================

4. Notes
========

The two surviving mutants are left with reasons. The first forces the FFT's
tag capture to fire at input count 16 as well as 0. The capture at 16 loads
the frame's own tag, which the frame held since count 0, and the waiting
register that it also loads is read only at count 13 of the next frame,
after the next capture at count 0, so the mutant changes no output. The
second removes the reset of the reorder's ready flag for half 0, which the
idle reader clears in the first clock edge of every core reset, because the
synchronizer holds the reset for at least one edge.

The kit's density rules were not checked, since the configuration does not
ask for them. The rtl check rests on random cycles for 164 of 25,634 compare
points, all in the complex multipliers' rounding registers, and it treats the
token and FIFO flags listed under ``[[retimed]]`` the same way.
