======================================
Run r08: Closure at the Locked Outline
======================================

1. Scope
========

Run r08 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit
821ea3b, with the outline held to 2019.84 × 1262.52 µm by a goal on die area
in the specification's limits. It reworks the clock tree, the SRAM clock lead
and the hold repair, adds spare cells, and leaves the RTL unchanged. The
sign-off command gave SIGNOFF PASS with 30 checks passed, and every check of
the project's own passed.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 78 s
   figures: ... setup_slack_ns=0.17091 hold_slack_ns=0.041657 ...
   SIGNOFF PASS az_focuser: 30 passed; not applicable: frozen, rebuilt, levels, record

2. Clock tree
=============

The tree of run r07 had 18 to 24 levels on core_clk, because the tree
builder was given a fixed buffer distance of 200 µm and placed a buffer every
200 µm along its trunk. The tree of run r08 follows the plan of the
specification's section 10.1: five levels of clustering under the fanout
limit of 8, three trunk levels to the four register regions, buffers alone
(sg13g2_buf_16 at the root, sg13g2_buf_4 to sg13g2_buf_16 below), and no fixed
distance. The trials below were judged after the tree and its timing repair,
on the placement of run r07, before any routing.

=====================================  ================  =====================  ====================
Figure after the tree                  Tree of r07       Stock cells, no        Tree of r08
                                                         distance
=====================================  ================  =====================  ====================
core_clk register depth (levels)       21 to 24          8 to 11                8 to 10
Insertion, slow / fast (ns)            2.074 / 0.899     1.675 / 0.756          1.451 / 0.657
Tree cells, core_clk and cfg_clk       1,734 and 191     1,331 and 130          1,396 and 124
Tree cell area (µm²)                   29,254            26,998                 30,239
Hold buffers after repair              3,813 (3.83 %)    3,558 (3.36 %)         1,154 (1.04 %)
=====================================  ================  =====================  ====================

The middle trial kept the SRAM lead of 0.3 ns. The trial of r08's tree with
that lead gave 2,531 hold buffers. A fourth trial, an own trunk from the pin
to six taps placed by k-means on the register places, with the tree builder
under each tap, was dropped. The tree builder built each tap's tree on its
own, so the taps' insertions were not balanced, and one tap's tree reached
89 levels through a gated branch. The trial ended with a slow-corner setup
WNS of −8.5 ns and 787 slew, capacitance and fanout violations.

The table compares the routed and signed-off trees of runs r07 and r08.

=====================================  ====================  ====================
Figure                                 Run r07               Run r08
=====================================  ====================  ====================
core_clk register depth (levels)       21 to 24              7 to 10
Insertion, slow / fast (ns)            2.027 / 0.872         1.524 / 0.627
Sign-off clock latency (ns)            2.102                 1.577
Sign-off clock skew (ns)               0.231                 0.215
Sign-off port skew (ns)                0.088                 0.082
Clock slew at typical (ps)             60.0                  62.9
Clock power on the workload (mW)       13.86 (17.7 %)        12.36 (16.2 %)
=====================================  ====================  ====================

The tree of run r08 is kept.

3. SRAM inputs and hold buffers
===============================

In run r07 the SRAM clock pins led the registers by 0.26 to 0.31 ns at slow
and only 0.11 to 0.14 ns at fast, while the macros' input hold is about
0.34 ns at fast. Hold repair therefore put 3,272 of the 3,821 hold buffers in
chains on the SRAM inputs. The sign-off run of r07 gave the SRAM inputs at
least 5.0 ns of setup slack at slow (address, data and enables of all seven
macros) and the SRAM read paths at least 0.89 ns. The lead was raised to
0.85 ns at slow, which costs the inputs none of the time they need and adds
to the read paths. Because the early nets of an eight-level tree lie far from
most macros, a macro's clock buffer may now hang on a tree net up to 1,200 µm
away and drive the wire to the macro. In run r08 the leads are 0.63 to
0.85 ns at slow and 0.26 to 0.37 ns at fast, and the SRAM inputs keep at least
4.83 ns of setup slack in the flow.

===================================  ==============  ==============
Figure                               Run r07         Run r08
===================================  ==============  ==============
SRAM clock lead, slow (ns)           0.26 to 0.31    0.63 to 0.85
SRAM clock lead, fast (ns)           0.11 to 0.14    0.26 to 0.37
Hold buffers                         3,821           1,204
Of them on SRAM inputs               3,272           956
Share of the cell area               3.81 %          1.08 %
===================================  ==============  ==============

The SRAM inputs keep a hold margin of 0.1 ns in the flow. They are repaired
after the tree on global-route estimates, and in run r08 the estimate read
their hold 0.137 to 0.146 ns (without the margin) where the routed extraction
read 0.104 to 0.111 ns, up to 0.04 ns less, with the long clock wires to the
macros. The 956 remaining buffers are the price of that margin.

4. Hold margin at sign-off
==========================

In run r07 the flow repaired hold to a margin of 0.03 ns, but sign-off read
+0.021 ns at fast in both modes. The path was from scan_in[6] into the
reorder's write register, one of the input ports whose budget counts from the
clock's mean arrival (``at_mean_arrival``). Timing the r07 layout again showed
two causes. The flow timed both corners on one nominal extraction, while
sign-off scales the capacitance by 1.12 at slow and 0.88 at fast, which
moved the path by 0.01 ns. The flow also read its constraints, and so chose
the reference register of the port budgets, when no wires were loaded, and
kept that choice through routing, which moved the path by another 0.01 ns.

The flow now reads its extraction per corner with sign-off's scale, and reads
the constraints again after every new set of wires. The same run also showed
that scan_in had no port buffer (the RTL leaves the port unread, so placement
never buffered it, and in r07 a hold buffer stood in); each chain now starts
behind a buffer of its own.

======================================  ===========  ===========
Hold at fast, worst                     Run r07      Run r08
======================================  ===========  ===========
Flow's last figure, margin removed      +0.049 ns    +0.034 ns
Sign-off                                +0.021 ns    +0.042 ns
======================================  ===========  ===========

The worst hold path of run r08 crosses from cfg_clk to core_clk, under the
inter-clock uncertainty of 0.55 ns.

.. code-block:: text

   Startpoint: u_regs.clear_level[0]$_DFF_PP0_
   Endpoint: u_strip.clear_was_low[0]$_DFF_PP0_
                       0.0153    0.0002    1.2199 v u_strip.clear_was_low[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                 0.5500    1.2716   inter-clock uncertainty
                                -0.0934    1.1783   library hold time
                                           0.0417   slack (MET)

5. Setup
========

A routed trial on the commit before r08 ended at +0.085 ns of setup in
sign-off, where the flow read +0.001 ns: after routing, setup was repaired to
zero only. It is now repaired to the global-route margin of 0.05 ns, and the
flow ends at +0.096 ns. The worst path of run r08 runs from stage 1 of the
FFT (bf2i output) to the bf2ii feedback register. Its last gate, an
sg13g2_o21ai_1, drives 130 fF with a slew of 1.95 ns, which repair left
within the slew limit. The flow's repairs size and buffer to their margins
only, so the setup slack is lower than in run r07 (+0.455 ns).

.. code-block:: text

   Startpoint: u_fft.u_stage1.u_bf2i.out_im[2]$_DFF_PP0_
   Endpoint: u_fft.u_stage1.u_bf2ii.feedback_re[13]$_DFF_PP0_
        1  129.9542    1.9483    1.6395    8.1015 ^ _57141_/Y (sg13g2_o21ai_1)
                                           8.1384   data arrival time
                                -0.6706    8.3093   library setup time
                                           0.1709   slack (MET)

6. Spare cells
==============

18 groups of spare cells, 162 cells and 2,449.4 µm², are placed and fixed at
the floorplan (specification section 8.5). Each holds a tie-low cell, a NAND2,
a NOR2, two inverters, a buffer, an XOR2, a MUX2 and an sg13g2_sdfrbpq_1 with
every input tied low and every output open. They are spread over a grid of
6 × 4 tiles by the register-weighted cell count of a first placement. The
outline leaves 0.11 points of utilization under the floorplan check's limit
of 53 %, so no more groups fit. Sign-off's structure, equiv and placement
checks passed with them and needed no entry.

7. Before and after
===================

The table gives the main figures of runs r07 and r08. Sign-off figures are
from each run's report, flow figures from the flow's logs.

=======================================  =====================  =====================
Figure                                   Run r07                Run r08
=======================================  =====================  =====================
Setup, func slow                         +0.455 ns              +0.171 ns
Setup, shift slow                        +1.703 ns              +1.445 ns
Hold, func fast / slow                   +0.021 / +0.195 ns     +0.042 / +0.219 ns
Clock insertion, slow (sign-off)         2.102 ns               1.577 ns
core_clk levels                          21 to 24               7 to 10
Clock tree cells (both clocks)           1,925                  1,417
Hold buffers                             3,821 (3.81 %)         1,204 (1.08 %)
Spare cells                              none                   18 groups, 162 cells
Cell area                                914,771 µm²            892,995 µm²
Utilization at the floorplan             52.89 %                52.99 %
Power on the workload                    78.5 mW                76.4 mW
IR drop                                  0.079 %                0.072 %
DRC (main and extra rules), LVS          0, pass                0, pass
Antennas, router violations              0, 0                   0, 0
Faults caught                            none configured        7 of 7
=======================================  =====================  =====================

8. Failed on the way and not checked
====================================

- The own trunk to six taps failed as described in section 2.
- The first routed trial of the new tree failed sign-off's electrical check:
  scan_in[6] met logic with no port buffer (section 4).
- A routed trial ended at +0.085 ns of setup (section 5).
- The kit's density deck was not run on the block. The integration notes give
  each layer's density from the GDS of this run.
- The rtl check rests on 20,000 random cycles for 164 of 26,423 compare
  points, as before.
- The SRAM hold margin of 0.1 ns was kept, not lowered to the error that it
  covers, and costs about 950 hold buffers.
