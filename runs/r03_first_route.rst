========================================
Run r03: First Route and Sign-off Timing
========================================

1. Purpose
==========

The first pass from placement to GDS shows every class of violation once:
clock trees, hold repair at the fast corner, congestion, router and antenna
rules. Its timing is judged by the sign-off command's slack, clocks,
electrical, routing and antenna checks on the routed DEF.

2. Clock trees
==============

The two trees are built separately and balanced afterwards. The builder put
cfg_clk (400 registers) about 0.1 ns ahead of core_clk (7,474 registers), so
a chain of eleven buffers at the cfg_clk root delays it. The eight SRAM clock
pins are taken off the tree before it is built and hung on tree nets that are
0.27 to 0.30 ns nearer the root.

=======================================  ===============  ===============
Figure (sign-off parasitics)             slow             fast
=======================================  ===============  ===============
core_clk insertion                       1.800 ns         0.751 ns
cfg_clk insertion                        1.810 ns         0.782 ns
SRAM clock lead against the registers    0.24 to 0.28 ns  0.11 to 0.12 ns
Skew across core_clk registers           0.257 ns
Clock-pin slew at typical                56.8 ps
=======================================  ===============  ===============

3. Hold and congestion
======================

After the tree the fast corner missed hold by 0.341 ns (TNS −91.6 ns), almost
all on SRAM inputs, whose hold time is large. Hold repair with approved
buffers and a 0.1 ns margin on the SRAM inputs added 3,598 buffers,
32,630 µm² or 3.68 % of cell area, against the 8 % limit. The plan's estimate
was 2 to 2.5 %. About 3,650 of the buffers sit in chains into the 411 SRAM
inputs.

Global routing with the stock flat adjustment of 0.3 overflowed by 5,410
tracks on its first pass. With adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 above, it converged to zero overflow in five iterations, with the
fullest tile at 97 %.

4. Result
=========

The sign-off command was run with ``--only slack,electrical,clocks,routing,antenna``
on build/flow/final.def. All five groups passed, with no negative slack in
either mode at any corner.

=======  ======  ==========  =========
Mode     Corner  Setup WNS   Hold WNS
=======  ======  ==========  =========
func     slow    +0.615 ns   +0.195 ns
func     typ     +1.847 ns   +0.108 ns
func     fast    +2.310 ns   +0.062 ns
shift    slow    +1.435 ns   +0.195 ns
shift    typ     +3.768 ns   +0.108 ns
shift    fast    +5.077 ns   +0.062 ns
=======  ======  ==========  =========

Router violations 0, antenna violations 0, overflow 0. Cell area without fill
and macros is 886,158 µm² in 48,275 cells. The stages took place 26 s,
clock 39 s, route 39 s and GDS 96 s on eight threads.

5. Open
=======

The root buffer distance of 200 µm made the core_clk tree 18 to 21 levels
deep (1.86 ns insertion, 1,729 buffers); without it a trial tree had 7 to 9
levels and 1.45 ns. Timing passes either way, so the setting was kept for
this run and is a candidate for the next.
