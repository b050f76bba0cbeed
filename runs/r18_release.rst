=====================================
Run r18: Release 2.1
=====================================

1. Scope
========

Release 2.1 keeps the RTL of release 2.0, grows the testbench to reach the
reorder's clamps, the deramp rate of parameter set 1 and a core reset in test
mode, holds coverage and mutants as sign-off bars, and rebuilds the layout
with spacing rules on the clock and reset trees and reset tree drivers sized
for noise. Run r18 is the release run: ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 3d11458 at 7 threads,
followed by ``signoff run signoff/az_focuser.toml --release --out
build/signoff_release`` on the same build. The trials behind the tree
changes are in run r17. The layout of the release equals that of the last
trial of run r17 (final.def MD5 d0e66dec277415ca8195b7dc30a48326 in both),
and the synthesized netlist and the placement equal release 2.0's.

2. Verdicts
===========

The sign-off run of ``make signoff`` gave the lines below, and its summary
shows every own check passing but tree-noise.

.. code-block:: text

   PASS  coverage     8 of 8 items passed, 210 s
   PASS  mutants      2 of 2 items passed, 453 s
   PASS  drc          3 of 3 items passed, 3036 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 190 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, levels, record

   planned-trees                pass   build/checks/logs/planned-trees.log
   tree-noise                   FAIL   build/checks/logs/tree-noise.log
   datapath-bounds              pass   build/checks/logs/datapath-bounds.log
   figure-targets               pass   build/checks/logs/figure-targets.log
   signoff run                  pass   build/checks/signoff.log

The other own checks (handoff, check-hold-buffers, check-keepout,
check-clock-skew, power-sources, scan-shift, xprop, handoff-readback,
port-timing, lef-summary, metal-density, mutant-proofs, hold-buffer-target,
check-cells, check-floorplan) passed. The release bars on the same build
(``signoff run signoff/az_focuser.toml --release --out
build/signoff_release``) gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1175 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       16 of 16 items passed, 232 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 32 passed; not applicable: frozen, levels

The one miss is tree-noise, on the router's noise estimate (section 4),
which is listed in tb/pending. The sign-off command takes a row of the
project's own as the project's and does not fail its release bars on it, so
its verdicts do not show the miss, and release 2.1 is not signed off on that
target. The rebuilt check passed 2 of 2: the die, rows and pins and the
abstract's pins and obstructions equal release 1.1's digests. The faults
check ran the 13 faults of release 2.0 and the three new ones
(negative_clamp_bound, ready_unreset, set1_rate_bit1), each failing the
bench. ``make own-checks-bad`` on the same build, beside the release bars:
22 of 22 targets saw their check fail on its bad input, tree-noise-bad with
core_reset_tree_4_72_net at 0.309.

3. Tests
========

The bench keeps its twelve runs, and every case of release 2.0 asserts what
it asserted. The new cases join three of them (Azimuth Focuser Testbench,
section 8).

==============================  ============  ==================================================
Case                            Run           Catches
==============================  ============  ==================================================
Reorder clamps (tests/cases/    fullscale     the negative clamp's bound (fault
clamp, four DC frames)                        negative_clamp_bound)
Deramp rate of set 1            fullscale     mutant 25, fault set1_rate_bit1
(tests/cases/deramp_rate)
Core reset in test mode         core_reset    mutant 98, fault ready_unreset
==============================  ============  ==================================================

Sign-off's coverage and mutants, release 2.0 against release 2.1:

=========================  ===================  ===================  =============
Figure                     Release 2.0 (r15)    Release 2.1 (r18)    Bar
=========================  ===================  ===================  =============
Lines                      98.85 %              100 %                98.99 %
Branches                   98.46 %              100 %                98.6 %
Mutants, all               29 of 30             30 of 30             96.6 %
Mutants, control           19 of 20             20 of 20             95 %
=========================  ===================  ===================  =============

The four saturation branches of the complex multiplier and exponent 6 are
excluded in the sign-off configuration, with the bounds that keep them out of
reach checked by ``make datapath-bounds``. Mutant 22 (the FFT tag loaded at
input count 16) is equal at the outputs by the fft_tag proof (``make
mutant-proofs``, which passed). Sign-off's mutants check proved it
equivalent in this run, and may count it as a survivor or set it aside in
another. Mutant 12 (a RAM's idle pin) was set aside by sign-off's rule and
redrawn. All twelve runs take 2.1 s in the
bench check, against the bench's 40 s.

4. Noise on the trees
=====================

The tree noise check (``make tree-noise``) on the hand-off SPEF at the slow
corner, release 2.0 (run r16) against release 2.1:

====================================  ==================  ==================
Figure                                Release 2.0 (r16)   Release 2.1 (r18)
====================================  ==================  ==================
Reset nets over 0.30 (estimate)       234                 121
Worst estimate                        0.672               0.604
Nets over the router's warning, 0.62  13                  0
Reset nets coupled over 0.30          799                 0
Worst coupled share, reset nets       0.681               0.268
Clock nets above the leaves ruled     30 of 501           501 of 501
Coupled share, core_clk above leaves  mean 0.281, max     mean 0.222, max
                                      0.706               0.620
Coupled share, cfg_clk above leaves   mean 0.267, max     mean 0.191, max
                                      0.664               0.484
Coupled share, scan_en (reported)     mean 0.391, max     mean 0.384, max
                                      0.736               0.744
====================================  ==================  ==================

The estimate's target of 0.30 is missed on 121 nets, most of them at levels
4 to 6 of the core reset tree, and it is listed in tb/pending (run r17 gives
the three attempts and the cause). scan_en is held low through every
functional capture, so its nets are reported and not targeted. The worst
estimates are below.

.. code-block:: text

   core_reset_tree_1_0_net   level 3  0.604  2,661 um  Metal4 Metal5  sg13g2_buf_16  8 pins
   core_reset_tree_4_499_net level 6  0.558  1,589 um  Metal5 Metal4  sg13g2_buf_16  8 pins
   core_reset_tree_1_1_net   level 3  0.554  2,002 um  Metal4 Metal5  sg13g2_buf_16  7 pins
   core_reset_tree_4_520_net level 6  0.498  1,191 um  Metal5 Metal3  sg13g2_buf_16  8 pins
   core_reset_tree_3_65_net  level 5  0.498  1,407 um  Metal5 Metal4  sg13g2_buf_16  8 pins

5. Trees and clocks
===================

===============================  ==================  ==================
Figure                           Release 2.0 (r15)   Release 2.1 (r18)
===============================  ==================  ==================
scan_en tree                     1,185 buffers,      1,185 buffers,
                                 6 levels            6 levels
Core reset tree                  1,099 buffers,      1,099 buffers,
                                 7 cells deep        7 cells deep
Core reset tree sizes            1,019 buf_1, 48     849 buf_1, 41 buf_2,
                                 buf_2, 27 buf_4, 2  29 buf_4, 29 buf_8,
                                 buf_8, 3 buf_16     151 buf_16
cfg reset tree                   68 buffers, 5 deep  68 buffers, 5 deep
core_clk register skew, slow     0.518 ns            0.508 ns
SRAM clock offset, slow          −0.707 ns           −0.711 ns
cfg_clk copy lead, fast          0.530 ns            0.530 ns
Hold into SRAM input registers   +0.0445 ns          +0.047 ns
===============================  ==================  ==================

The clock trees keep release 2.0's cells and levels: 1,554 tree cells for
core_clk, with registers 5 to 9 levels deep (6,045 at 6), and 140 for
cfg_clk. The tree changes moved neither the SRAM clock offset (target −0.85 ±
0.15 ns) nor the cfg_clk copy lead (at least 0.50 ns at fast) by more than
0.004 ns. The paths into the SRAM input registers hold +0.047 ns at the fast
corner and are no longer the block's least.

6. Cost
=======

===============================  ==================  ==================
Figure                           Release 2.0 (r15)   Release 2.1 (r18)
===============================  ==================  ==================
Standard-cell area               881,826 µm²         889,784 µm²
Hold buffers                     820 (0.76 %)        1,022 (0.92 %)
Power on the workload            70.16 mW            70.37 mW
Global route wire                3,257,575 µm        3,397,782 µm
Global route vias                337,087             361,644
Global route usage               21.89 %             32.34 %
Overflow at global route         10 tracks on 10     440 tracks on 299
                                 edges               edges
Router violations                0                   0
===============================  ==================  ==================

The rules take tracks: the global router's usage rose by about a half, and
its overflow against the adjusted capacity rose to 440 tracks, all on edges
with free tracks. Detailed routing ended with no violation. Of the 202 more
hold buffers, 158 came at the clock tree stage with the clock spacing rule
and the rest in the routed repairs. 144 stand on paths from input ports,
against 9 in release 2.0. Sign-off's routing check holds every net to the LEF's spacing and
not to its rule, so the rules are measured by the coupled share alone.

7. Worst paths
==============

The worst paths of sign-off's timing, both modes, are given below.

=======  =====  ======  =======  =========================================================
Mode     Check  Corner  Slack    Path
=======  =====  ======  =======  =========================================================
func     setup  slow    +0.4795  u_fft.u_stage1.u_bf2ii.out_re[6] to the twiddle
                                 multiply's shift_im[13] (data arrival 7.967 ns)
func     hold   fast    +0.0451  u_fft.u_stage2.out_index[1] to the twiddle multiply's
                                 p_re[0]
shift    setup  slow    +4.387   core_rst_n to u_regs.s_axil_awready
shift    hold   fast    +0.0451  the same path as in the functional mode
=======  =====  ======  =======  =========================================================

8. Pictures
===========

The layout picture is doc/images/az_focuser_layout.png, and the clock gates
and trees over the die are in doc/images/az_focuser_trees.png (``make
tree-picture``), both from run r18.

9. Failed on the way and not checked
====================================

Failed on the way (run r17): spacing rules alone, which the estimate does
not read; six times the spacing (setup +0.225 ns in the flow, 1,198 hold
buffers); reset leaves cut by span, which deepened the clock tree and broke
the copy lead (1,608 hold buffers); five times the spacing on the trunk and
sg13g2_buf_16 loads on it, which sign-off read over the transition limit
(0.89 and 0.73 ns); the flow at 20 ohms a via cut (1,790 hold buffers).

Not checked or open:

- The estimate's target of 0.30 (section 4), listed in tb/pending.
- The flow and the hand-off SPEF take each via cut at 2 ohms, sign-off at
  20 ohms.
- The test-mode reset case turns every assertion off from just before its
  pulse to two edges after it, since two RTL assertions compare a register
  with its value one edge earlier.
- The kit's density deck at block level, the rtl check's 164 compare points
  on random cycles, and capture at speed, as in release 2.0.
- The power of the FFT's register delay lines (13.8 mW in stage 2).
