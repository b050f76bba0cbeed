=====================================
Run r16: Noise on the trees
=====================================

1. Scope
========

Release 2.0's layout (run r15, commit 34510ae) was read for coupling noise
on the core_clk and cfg_clk trees, the two reset trees and the scan_en tree.
The router estimates the noise of the nets ahead of set and reset pins and
warns on the worst, which no check of the project read until now. The run
lists every net of the five trees, writes the router's estimate of every net
that it judges, and measures each net's coupled share from the slow hand-off
SPEF. The layout was read only, and every output went to the working build.

The new check ran as below, from a working tree on e3d7e42 with the check
added and not yet committed. The release 2.0 build is named by FINAL_DIR and
NOISE_SPEF, and not by HANDOFF_DIR, since make would rebuild the SPEF in that
folder from a newer hand-off script.

.. code-block:: text

   make tree-noise     FINAL_DIR=<r15 build>/flow NOISE_SPEF=<r15 build>/handoff/az_focuser.slow.spef
   make tree-noise-bad FINAL_DIR=<r15 build>/flow NOISE_SPEF=<r15 build>/handoff/az_focuser.slow.spef

The experiments of section 2 were sessions of the router on the same
database and SPEF, with a driver changed, the couplings scaled or the
parasitics taken from placement or global routes. The tool's own names for
the estimate and its fields are given in Tools of the az_focuser build,
section 4.

2. The router's estimate
========================

The estimate judges every net from a reset pin back through buffers, gates
and the test selects to a register or a port: 1,188 nets on release 2.0. It
does not judge the clock trees or scan_en. A second part of the estimate
covers SRAM inputs and wires over the macros, and it judged no net on
placement, global-route or extracted parasitics.

=================================================  ======
Judged nets                                        Count
=================================================  ======
core reset tree, select output to reset pins       1,100
cfg reset tree, select output to reset pins        69
core synchronizer output and its 8 hold buffers    9
cfg synchronizer output                            1
core_rst_n, cfg_rst_n and their input buffers      6
test_mode and its buffers to both selects          3
=================================================  ======

Each net gets a bound, the share of the supply that its neighbours could move
it by behind a driver of no strength. On 1,179 nets the bound is 0.85 times
the wire's share of the net's capacitance, pins included. It does not read
the coupling pairs of the SPEF: net40307, a hold buffer's net with no
coupling at all in the SPEF, has a bound of 0.205. The estimate is the bound
times (τ/t)(1 − exp(−t/τ)), where τ is the driver's holding time constant and
t an aggressor edge of 77.5 ps at the slow corner (36.8 ps at the fast). The
formula gives the estimate to 1e-7 on all nets but the two select outputs.
The driver changes τ alone, as the table shows for cfg_reset_tree_1_6_net
(58.3 fF of wire, 8 buffer inputs).

=============  ========  =====  ======  =================
Driver         Estimate  Bound  τ (ps)  τ at the limit
=============  ========  =====  ======  =================
sg13g2_buf_1   0.606     0.656  480     over the limit
sg13g2_buf_2   0.563     0.656  247     over the limit
sg13g2_buf_4   0.507     0.656  143     237
sg13g2_buf_8   0.427     0.656  83      237
sg13g2_buf_16  0.365     0.656  59      237
=============  ========  =====  ======  =================

The router holds each net to a limit at its receivers: 0.56 of the supply at
buffer inputs and reset pins, 0.374 at the inputs of the test selects. 43
nets are over their limit. Its warning counts the nets over 0.62 of the
supply instead, and names the worst: 13 nets at the slow corner, all in the
two reset trees. Scaling every coupling of the SPEF in steps of 1 % put that
threshold between 0.61996 and 0.62001. At the fast corner no net reaches it
(worst 0.616). The warning is printed again only when the count changes, and
no repair acts on it: the design repair on the routed layout left the 13
nets as they were.

The estimate depends on where the parasitics come from. The flow's logs of
run r15 counted 44 nets over 0.62 at placement (worst 0.74), 18 after the
clock tree and on global routes (0.67), and 12, then 13, after detailed
routing. The table gives the estimate of the final layout on each source of
parasitics.

=====================  ======  =========  =========  =========  ==============================
Parasitics             Judged  Over 0.30  Over 0.56  Over 0.62  Worst
=====================  ======  =========  =========  =========  ==============================
placement estimate     1,186   267        101        39         core_reset_tree_2_8_net, 0.741
global-route estimate  1,188   240        42         18         core_reset_tree_3_65_net, 0.668
extracted, slow        1,188   234        41         13         core_reset_tree_2_10_net, 0.672
extracted, fast        1,188   183        14         0          core_reset_tree_2_10_net, 0.616
=====================  ======  =========  =========  =========  ==============================

Against the extracted slow corner, the global-route estimate of a net lay
between −0.099 and +0.072 of the supply, and the placement estimate between
−0.074 and +0.169.

3. Nets over the limit
======================

234 judged nets are over 0.30 of the supply at the slow corner. The table
gives them by class and level. Level 0 is the test select's output, the root
buffer's net is level 1, and the leaves, which drive the reset pins, are at
level 6 in the core tree and 4 in the cfg tree. The nets ahead of the selects
count back from −1.

==========  ==========  =====  ====  ======
Tree        Level       Nets   Over  Worst
==========  ==========  =====  ====  ======
core reset  0           1      0     0.138
core reset  1           1      1     0.408
core reset  2           1      1     0.599
core reset  3           2      2     0.638
core reset  4           15     15    0.671
core reset  5           120    120   0.663
core reset  6 (leaves)  960    76    0.605
cfg reset   0           1      0     0.281
cfg reset   1           1      1     0.374
cfg reset   2           1      1     0.629
cfg reset   3           8      8     0.566
cfg reset   4 (leaves)  58     2     0.313
ahead       −1          5      5     0.468
ahead       −2 to −9    14     2     0.418
==========  ==========  =====  ====  ======

The 13 nets that the router warns on are the first 13 below. Every one of
the 20 worst is a long net on Metal4 and Metal5 in the upper levels of a
tree, driven by sg13g2 buffers of strength 2 to 16. The coupled share and the
main aggressors are from the SPEF (section 4).

==========================  =====  ======  ======  ==============  =============  ====  =======  ==============================================================
Net                         Level  Est.    µm      Layers          Driver         Pins  Coupled  Main aggressors
==========================  =====  ======  ======  ==============  =============  ====  =======  ==============================================================
core_reset_tree_2_10_net    4      0.671   1432    Metal5, Metal4  buf_4          8     0.289    scan_en_tree_4_651_net, scan_en_tree_3_82_net
core_reset_tree_2_1_net     4      0.669   1059    Metal5, Metal4  buf_4          8     0.467    net39138, net39137
core_reset_tree_3_10_net    5      0.663   667     Metal5, Metal4  buf_2          8     0.468    core_reset_tree_4_73_net, scan_en_tree_3_4_net
core_reset_tree_1_1_net     3      0.638   1900    Metal4, Metal5  buf_8          7     0.234    _19435_, u_fft.u_stage2.g_twiddle.u_twiddle.bypass_im[0][13]
core_reset_tree_2_8_net     4      0.638   1511    Metal5, Metal4  buf_8          8     0.384    net37284, net39034
core_reset_tree_3_65_net    5      0.637   1114    Metal5, Metal4  buf_4          8     0.406    u_fft.u_stage1.u_bf2ii.g_sram.u_delay.write_word[52],
                                                                                                 core_reset_tree_4_604_net
core_reset_tree_2_7_net     4      0.635   744     Metal5, Metal4  buf_2          8     0.305    net37703, core_reset_tree_3_55_net
core_reset_tree_2_13_net    4      0.631   736     Metal4, Metal5  buf_2          8     0.222    core_reset_tree_4_755_net, _00711_
cfg_reset_tree_0_0_net      2      0.629   965     Metal5, Metal4  buf_4          8     0.336    net38185, net39240
core_reset_tree_2_6_net     4      0.628   721     Metal5, Metal4  buf_2          8     0.259    scan_en_tree_4_788_net, scan_en_tree_1_0_net
core_reset_tree_3_6_net     5      0.626   889     Metal5, Metal2  buf_4          8     0.455    net39540, _16698_
core_reset_tree_3_30_net    5      0.624   946     Metal5, Metal4  buf_4          8     0.511    core_reset_tree_4_243_net, net38156
core_reset_tree_3_1_net     5      0.621   496     Metal5, Metal2  buf_2          8     0.557    net37631, core_reset_tree_4_29_net
core_reset_tree_3_79_net    5      0.618   715     Metal5, Metal4  buf_2          8     0.267    scan_en_tree_3_71_net, core_reset_tree_3_75_net
core_reset_tree_2_9_net     4      0.618   860     Metal5, Metal4  buf_4          8     0.314    core_reset_tree_0_0_net, net37430
core_reset_tree_1_0_net     3      0.618   2435    Metal5, Metal4  buf_16         8     0.368    net38126, u_regs.g_tiles[1].stored[0]
core_reset_tree_2_5_net     4      0.616   991     Metal5, Metal4  buf_4          8     0.202    clknet_0__00485_, clknet_0__00430_
core_reset_tree_3_4_net     5      0.616   569     Metal5, Metal2  buf_2          8     0.433    core_reset_tree_4_32_net, net39339
core_reset_tree_3_7_net     5      0.607   741     Metal5, Metal4  buf_4          8     0.507    _16137_, net37613
core_reset_tree_2_14_net    4      0.607   680     Metal4, Metal5  buf_2          8     0.115    scan_en_tree_2_15_net, _02610_
==========================  =====  ======  ======  ==============  =============  ====  =======  ==============================================================

The trees were planned for a transition of 0.5 ns, which a buffer of strength
2 to 8 meets on these wires, and the estimate asks for much more. On a bound
of 0.76, as on core_reset_tree_2_10_net, an estimate of 0.30 needs τ under
34 ps. sg13g2_buf_16 in place of its sg13g2_buf_4 gives 102 ps and 0.533,
so the long upper nets must be cut, or their wire share lowered, before
stronger drivers can bring them under the limit.

4. Coupling by class and level
==============================

The coupled share is the capacitance to other signal nets over the net's
wire capacitance in the slow SPEF. Pin loads are not in the SPEF's total, so
the share is an upper bound of what the neighbours can move. The table gives
every net of the five trees by class and level. The clock levels count from
the port and include the clock gates. Levels 1 to 16 of cfg_clk are the delay
chain at its root.

==========  ======  =====  ======  =====  =====  =========
Class       Level   Nets   Leaves  Mean   Max    Over 0.30
==========  ======  =====  ======  =====  =====  =========
core_clk    0       1      0       0.230  0.230  0
core_clk    1       1      0       0.219  0.219  0
core_clk    2       8      3       0.302  0.534  4
core_clk    3       22     4       0.225  0.475  4
core_clk    4       84     0       0.272  0.665  33
core_clk    5       226    49      0.249  0.616  78
core_clk    6       886    827     0.280  0.706  356
core_clk    7       231    185     0.310  0.705  131
core_clk    8       62     30      0.344  0.648  40
core_clk    9       34     34      0.353  0.565  25
cfg_clk     0       1      0       0.325  0.325  1
cfg_clk     1–16    16     0       0.070  0.368  1
cfg_clk     17      1      0       0.229  0.229  0
cfg_clk     18      3      0       0.173  0.199  0
cfg_clk     19      8      0       0.327  0.516  4
cfg_clk     20      49     0       0.328  0.664  28
cfg_clk     21      63     63      0.289  0.519  26
core reset  0       1      0       0.072  0.072  0
core reset  1       1      0       0.237  0.237  0
core reset  2       1      0       0.339  0.339  1
core reset  3       2      0       0.301  0.368  1
core reset  4       15     0       0.261  0.470  6
core reset  5       120    0       0.264  0.602  37
core reset  6       960    960     0.363  0.649  691
cfg reset   0       1      0       0.574  0.574  1
cfg reset   1       1      0       0.268  0.268  0
cfg reset   2       1      0       0.336  0.336  1
cfg reset   3       8      0       0.325  0.391  5
cfg reset   4       58     58      0.397  0.674  45
ahead       −1      5      0       0.291  0.533  3
ahead       −2      4      0       0.346  0.606  2
ahead       −3      3      0       0.396  0.601  2
ahead       −4      2      0       0.456  0.681  1
ahead       −5, −6  2      0       0.000  0.000  0
ahead       −7      1      0       0.509  0.509  1
ahead       −8      1      0       0.402  0.402  1
ahead       −9      1      0       0.638  0.638  1
scan_en     0       1      0       0.404  0.404  1
scan_en     1       1      0       0.066  0.066  0
scan_en     2       1      0       0.198  0.198  0
scan_en     3       3      0       0.251  0.417  2
scan_en     4       17     0       0.365  0.618  11
scan_en     5       130    0       0.390  0.694  103
scan_en     6       1,033  1,033   0.392  0.736  835
==========  ======  =====  ======  =====  =====  =========

799 of the 1,188 reset nets couple over 0.30, the worst the core_rst_n port
net (0.681). Of the 9,410 fF that the reset nets couple, 69 % goes to logic,
14.5 % to the scan_en tree, 8.5 % to the clocks and 8.3 % to other reset
nets. scan_en and the resets are static in the functional mode, and counting
only the nets that switch leaves 477 reset nets over 0.30. scan_en is held low
through every functional capture, so its nets are reported and not targeted.

The clock tree carries a spacing rule (CTS_NDR_0, 0.44 to 0.56 µm on Metal2
to Metal5 against 0.21 µm) on its upper levels only: levels 0 to 3 of
core_clk and 0, 17 and 18 of cfg_clk.

========  =================  =====  ====  ===========
Clock     Nets above leaves  Ruled  Bare  Leaf nets
========  =================  =====  ====  ===========
core_clk  423                25     398   1,132, bare
cfg_clk   78                 5      73    63, bare
========  =================  =====  ====  ===========

5. The check
============

``make tree-noise`` fails on release 2.0's layout on all three targets of
the Azimuth Focuser Specification, section 10.3:

.. code-block:: text

   flow: noise: 1188 nets judged, aggressor edge 77.5 ps
   coupling: 4070 nets from <r15 build>/handoff/az_focuser.slow.spef, worst ratio 0.736
   tree-noise: 4070 nets listed, 1188 judged by the estimate (aggressor edge 77.491 ps)
   tree-noise: FAIL: 234 judged nets over 0.30 of the supply, worst core_reset_tree_2_10_net at 0.671
   tree-noise: FAIL: 799 reset nets with a coupled share over 0.30, worst core_rst_n at 0.681
   tree-noise: FAIL: 471 clock nets above the leaves without a spacing rule, such as clknet_4_0__f_core_clk

The bad case gives the leaf driver core_reset_tree_4_72 the weakest buffer
of the trees in the session before the estimate. Its net reads 0.287 as
built and 0.311 with sg13g2_buf_1, and the check then counts 235 nets over
the limit:

.. code-block:: text

   flow: noise: core_reset_tree_4_72 weakened to sg13g2_buf_1, driving core_reset_tree_4_72_net
   tree-noise: weakened core_reset_tree_4_72 drives core_reset_tree_4_72_net, estimate 0.311, over 0.30
   tree-noise: FAIL: 235 judged nets over 0.30 of the supply, worst core_reset_tree_2_10_net at 0.671
   tree-noise-bad: the check failed as it should

The check also failed, as it should, on a missing SPEF, on a SPEF cut inside
a net, on an unreadable capacitor line, on an estimate line with missing
fields or without the aggressor edge, and on a reset tree net missing from
the estimate.

6. Open
=======

The own check fails on the released layout, so ``make own-checks`` fails on
tree-noise until the reset trees are rebuilt and the clock rule reaches the
lower levels. The bad case rests on one leaf net just under the limit, and
NOISE_WEAKEN must name another driver once the trees change.

The origin of the aggressor edge, the higher bounds of the nets into the
test selects, gates and ports, and the higher estimate of the two select
outputs were not found. The coupled share counts every neighbour as
switching, in any timing window. Only the slow corner is checked, where the
estimate is highest. ``make own-checks`` and ``make own-checks-bad`` were
not run as a whole, since they need the whole build; only tree-noise and
tree-noise-bad ran.
