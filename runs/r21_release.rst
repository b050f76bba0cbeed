=====================================
Run r21: Release 2.2
=====================================

1. Scope
========

Release 2.2 keeps the RTL, testbench, pins, outline and abstract of release
2.1, makes the flow's parasitics its own, sets its margins from measured
errors of its estimates against sign-off, and rebuilds the layout on them.
Run r21 is the release run: ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit 8cf3820 at 7 threads, followed by ``signoff run
signoff/az_focuser.toml --release --out build/signoff_release`` on the same
build and ``make own-checks-bad``. The measurement before any change is run
r19, and the trials are run r20. The layout of the release equals that of
trial G of run r20 (final.def MD5 dca3cfe0aabfd37c17c7382ca0982655 in
both), and the synthesized netlist equals release 2.1's.

2. Verdicts
===========

The sign-off run of ``make signoff`` gave the lines below, and its summary
shows every own check passing but tree-noise and slack-identity.

.. code-block:: text

   PASS  coverage     8 of 8 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  drc          3 of 3 items passed, 3821 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 218 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, levels, record

   tree-noise                   FAIL   build/checks/logs/tree-noise.log
   figure-targets               pass   build/checks/logs/figure-targets.log
   spef-identity                pass   build/checks/logs/spef-identity.log
   slack-identity               FAIL   build/checks/logs/slack-identity.log
   estimate-correlation         pass   build/checks/logs/estimate-correlation.log
   signoff run                  pass   build/checks/signoff.log

The other own checks (handoff, check-hold-buffers, check-keepout,
check-clock-skew, power-sources, scan-shift, xprop, handoff-readback,
port-timing, lef-summary, metal-density, mutant-proofs, hold-buffer-target,
planned-trees, datapath-bounds, check-cells, check-floorplan) passed. The
release bars on the same build (``signoff run signoff/az_focuser.toml
--release --out build/signoff_release``) gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1242 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       16 of 16 items passed, 244 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 32 passed; not applicable: frozen, levels

The two misses are listed in tb/pending: the router's noise estimate
(section 8) and the flow's timer against sign-off's (section 4). The
sign-off command takes a row of the project's own as the project's and does
not fail its release bars on it, so its verdicts do not show the misses,
and release 2.2 is not signed off on them.

``make own-checks-bad`` ran on the same build with the fix of commit
e4253da (section 12): 27 of its 28 targets failed on their bad inputs as
they should. check-clock-skew-delay-bad missed, because it still checked the
tree skew at the slow corner, where release 2.2 no longer sets it. Commit
1ddb3c7 moved it to the fast corner, and on the same build it then failed
as it should (tree skew 0.574 ns against a target of 0.00 ± 0.15 ns).

3. Wire settings
================

The flow's wire values are flow/az_focuser/wire_rc.tcl, which
scripts/fit_wire_rc.py derives from the technology LEF and the wire table
flow/az_focuser/wire_table.tsv. scripts/wire_table.py derived the table from
run r18's routed layout (release 2.1) and sign-off's typical parasitics of
it: for each net class and routing layer the routed length, and the
resistance and capacitance that a least-squares fit over the class's nets
gives the layer and the cuts, with the cuts at the LEF's resistance. The
settings file is committed, and ``make wire-fit`` checks that it is the fit
of the committed table.

=====================  =======================================  =================================
Value                  Setting                                  Source
=====================  =======================================  =================================
Via1 to Via4, TopVia1  20, 4.0, 2.2 ohm a cut (Cont 22)         technology LEF
and TopVia2
Metal2 to Metal5,      0.437 to 0.445 ohm/µm, 0.131 to          fit over the nets without a rule,
nets without a rule    0.171 fF/µm                              the cuts' capacitance spread over
                                                                the layers (times 1.086)
Metal2 to Metal5,      0.439 to 0.460 ohm/µm, 0.106 to          fit over the clock nets
clock nets             0.141 fF/µm
Metal1, TopMetal1 and  the LEF's sheet resistance and area and  technology LEF (no routed signal
TopMetal2              edge capacitance                         wire)
Placement, signal      0.473 ohm/µm, 0.159 fF/µm of tree        data and SRAM nets, cuts left out
                       length                                   of the resistance
Placement, clock       0.460 ohm/µm, 0.118 fF/µm of tree        clock nets
                       length
=====================  =======================================  =================================

The fit leaves a residual of 2.32 fF rms a net on the data nets of r18 (36 %
of their mean, most of it on short nets) and 1.45 fF on the reset nets (8 %),
and of 0.6 to 1.2 ohm rms in resistance. The fit taken again on the release
layout (``make wire-table`` on trial G) leaves 2.05 fF (32 %) and 1.45 fF
(8 %), and moves the layer values by at most 0.5 % in resistance, 6.5 % in
the capacitance of the nets without a rule and 9.5 % in that of the clock
nets. The release keeps the fit of release 2.1's layout.

One set of layer values cannot serve the ruled nets and the others alike.
The clock nets above the leaves run at twice the spacing, and sign-off reads
18 to 30 % less capacitance on them than on the nets without a rule. Timed
with the values of those nets, the clock stage read the core_clk registers'
clock 75 ps late at the fast corner, and the SRAM clock lead and the copy
lead 31.6 ps and 23.8 ps off (trial C). The clock stage therefore takes its
own decisions (the cfg_clk chain, the SRAM taps, the second launch buffers)
on the clock set, and the repairs on the other. The reset nets, at twice the
width and three or five times the spacing, are timed with the values of the
nets without a rule: sign-off's extraction gives them the same resistance a
micron as default wires, and their wire delay on global routes is within
7.2 ps of sign-off's at the 99th percentile at slow (32 ps in run r19).

4. Identity
===========

The flow extracts its routed wires with sign-off's extractor from a DEF, and
the hand-off SPEF is extracted the same way from the final DEF. In the
release run make spef-identity found every one of 45,052 nets equal to
sign-off's at slow, typical and fast, and the flow's nominal extraction
equal to sign-off's typical one, in total and coupled capacitance and in the
resistance from each driver to each load. Its bad input, the final DEF
extracted with the platform's via resistances, failed on resistance alone.

make slack-identity times the routed layout without the flow's margins, one
corner a session, and compares the worst 200 endpoints of each check, mode
and corner with sign-off's slack:

=====  ======  ============  ======  ==================  =========
Mode   Corner  Check         Ends    Largest difference  Over 2 ps
=====  ======  ============  ======  ==================  =========
func   fast    output setup  89      46.9 ps             89
func   fast    recovery      200     0.3 ps              0
func   fast    setup         200     0.7 ps              0
func   fast    hold          200     1.8 ps              0
func   fast    output hold   89      46.1 ps             89
func   fast    removal       200     0.9 ps              0
func   slow    output setup  89      107.5 ps            89
func   slow    recovery      200     0.8 ps              0
func   slow    setup         200     90.7 ps             12
func   slow    hold          200     7.1 ps              17
func   slow    output hold   89      105.1 ps            89
func   slow    removal       200     1.1 ps              0
shift  fast    output setup  89      46.9 ps             89
shift  fast    recovery      200     0.2 ps              0
shift  fast    setup         200     0.7 ps              0
shift  fast    hold          200     1.8 ps              0
shift  fast    output hold   89      46.1 ps             89
shift  slow    output setup  89      107.5 ps            89
shift  slow    recovery      200     0.7 ps              0
shift  slow    setup         200     2.5 ps              13
shift  slow    hold          200     7.1 ps              17
shift  slow    output hold   89      105.1 ps            89
=====  ======  ============  ======  ==================  =========

The register endpoints agree within 2 ps in 10 of 14 groups. Seven CORDIC
setup ends at slow read up to 91 ps worse in the flow, five input-stage
setup ends 2.0 to 2.2 ps worse, 17 hold ends behind input ports up to
7.1 ps worse at slow, and every output port 46 ps (fast)
to 107 ps (slow) worse in both setup and hold. The parasitics are equal, so
these are the layout tool's timer against sign-off's, all on the flow's
pessimistic side. The target is listed in tb/pending.

5. Estimates
============

make estimate-correlation times the final netlist on the flow's placement
and global-route estimates, with the flow's wire settings, against
sign-off's parasitics (ps, estimate minus sign-off; near: within 0.2 ns of
hold or 1 ns of setup in sign-off). Before is run r19 (release 2.1 with the
platform's settings), after is the release layout.

Optimistic error at the 99th percentile, or the largest where marked. The
full tables and the 20 worst pins and endpoints of each class are in
runs/r19_estimates/ and runs/r21_estimates/, as make estimate-correlation
wrote them.

==================================  ==============================  ============  ===========
Quantity, method, corner            Class                           Before (r19)  After (r21)
==================================  ==============================  ============  ===========
Wire delay, global route, slow      reset                           32            7.2
Wire delay, global route, slow      clock above the leaves          14            2.6
Wire delay, placement, slow         reset                           14            27
Transition, global route, slow      reset tree buffer inputs (max)  319           132
Transition, global route, slow      clock tree buffer inputs (max)  39            6
Transition, global route, slow      scan_en                         83            52
Hold, global route, fast, near      other                           55            72
Hold, global route, fast, near      scan data                       48            52
Hold, global route, fast, near      input port                      12            28
Hold, global route, fast, near      SRAM input                      107           120
Hold, global route, fast, near      crossing                        57            46
Setup, global route, slow, near     other                           144           174
SRAM clock lead, clock stage, fast  mean of 8 pins                  12            9.4
Copy lead, clock stage, fast        cfg_clk after core_clk          42            6.8
==================================  ==============================  ============  ===========

The global-route estimate of the ruled reset and clock nets came much
closer. The placement estimate of the reset nets got worse, because the
placement values leave the cuts' resistance out and the ruled reset nets
carry many cuts; the trees are sized again on global routes. The hold
errors of the global-route estimate did not shrink, and hold is no longer
repaired on it.

The clock stage's own database read the SRAM clock lead at fast 9.4 ps and
the copy lead 6.8 ps from sign-off's figures on the routed layout (limit
20 ps), and the tree buffers' inputs at most 0.132 ns (reset trees, room
0.14 ns) and 0.006 ns (clock trees, room 0.064 ns) under sign-off on global
routes. The setup margin of 0.18 ns covers the global route's 0.174 ns at
the 99th percentile. All six limits of the target passed.

6. Margins
==========

==========================  ========  ===================================================
Margin                      Value     Measured error it covers (trial C) and guard
==========================  ========  ===================================================
setup, clock tree stage     0.18 ns   0.162 ns, global route at slow, near ends; 0.02 ns
setup, global route         0.18 ns   the same
setup, extracted            0.05 ns   0.4 ps, the flow against sign-off; 0.05 ns
hold, all, SRAM, between    0.022 ns  1.9 ps, the flow against sign-off at fast; 0.02 ns
the clocks
transition before routing   10 %      8 % of the limit, global route at slow, 99th
                                      percentile of the data pins
==========================  ========  ===================================================

The cfg_clk chain is matched at the fast corner to 0.57 ns (the 0.50 ns
floor, half a chain buffer and a guard of 0.05 ns), and sign-off reads
0.574 ns. The SRAM clock lead aims at 0.85 ns at slow, the middle of its
window, and sign-off reads a mean of 0.781 ns, because no tap within reach
gives more to the four banks.

Hold is repaired on the extracted wires alone. Trial D held the estimate
stages to margins that cover their own hold error (0.085, 0.11 and
0.15 ns) and took the clock stage to 1,539 hold buffers.

7. Hold buffers and trees
=========================

make hold-buffer-classes gives the hold buffers by the path they serve.

===============  ==============================  =============================
Class            Release 2.1 (r18)               Release 2.2 (r21)
===============  ==============================  =============================
Input ports      181                             23
SRAM inputs      482                             6
Clock crossings  216                             187
Scan data        81                              16
Others           62                              20
All              1,022 (902 at the clock stage)  252 (none at the clock stage)
===============  ==============================  =============================

All 252 hold buffers come after routing. Of release 2.1's 181 on input
ports, which all came at the clock stage's repair on estimates (run r19),
23 remain. The 187 on
paths between the clocks serve the few core_clk to cfg_clk paths that the
0.57 ns delay of cfg_clk costs (specification section 5.1).

==============  ==========  ==================================================
Tree            Buffers     Depth and worst transition (sign-off, slow)
==============  ==========  ==================================================
scan_en         1,187       6 levels
core reset      1,101       7 cells from the synchronizer
cfg reset       68          5 cells from the synchronizer
core_clk        1,444       registers 6 to 9 levels deep
cfg_clk         141         registers 23 levels deep, 18 of them the root chain
==============  ==========  ==================================================

The core reset tree's level 1 now holds four buffers of four loads each,
and the planned trees' worst transition in the flow's extraction, which is
sign-off's, is 0.512 ns (scan_en), 0.470 ns (core reset) and 0.390 ns (cfg
reset).

8. Noise
========

The router's noise estimate is over 0.30 of the supply on 67 reset nets,
worst 0.626 on core_reset_tree_3_60_net (121, worst 0.604, in release 2.1).
It fell because the estimate now reads sign-off's parasitics, which give
the nets less wire capacitance than the layout tool's extraction, and
because level 1 of the core reset tree is split. Its worst net rose: the
rule that a buffer grown for noise gives a size back where the net above it
stays over the trees' aim with the largest driver (the level-2 limit derived
again, the fourth attempt) shrank core_reset_tree_3_60 four sizes, because
its parent net's far end read over 0.5 ns. The target stays listed in
tb/pending. Sign-off's extractor gives the reset nets a coupled share of
0.001 on average, against up to 0.268 from the layout tool's in release 2.1,
so the coupled-share target is met on parasitics that say little about the
ruled nets.

9. Cost
=======

========================  =================  =====================
Figure                    Release 2.1 (r18)  Release 2.2 (r21)
========================  =================  =====================
Power on the workload     70.37 mW           70.32 mW
Clock power               11.99 mW           12.09 mW
Standard-cell area        889,784 µm²        882,027 µm²
Hold buffers              1,022 (0.92 %)     252 (0.24 %)
Global route wire         3,397,782 µm       3,385,296 µm
Global route vias         361,644            347,231
Global route usage        32.34 %            32.32 %
Overflow at global route  440 tracks on 299  599 tracks on 443
                          edges              edges
Routed wire (sign-off)    –                  2,382,812 µm, 384,905
                                             vias
Router violations         0                  0
Static IR drop            0.090 %            0.065 %
========================  =================  =====================

The global routes exceed the adjusted capacity on more edges than in
release 2.1, all of them with free tracks, and detailed routing ended with
no violation. Power fell by 0.05 mW with the hold buffers, and the clock
takes 0.10 mW more on the slower core_clk tree.

10. Worst paths
===============

The worst paths of sign-off's timing, both modes, are given below.

=====  ========  ======  =======  ============================================================
Mode   Check     Corner  Slack    Path
=====  ========  ======  =======  ============================================================
func   setup     slow    +0.5659  u_regs.g_parameter[3].g_lane[1].stored[2] to scan_lockup_1/D
                                  (a scan lockup's data in the functional mode)
func   hold      fast    +0.0322  u_front.u_input.pulse_data[34] to
                                  u_front.u_writer.g_bank[1].first_half[10]
func   hold      slow    +0.0754  u_front.u_writer.g_bank[3].first_half[21] to the SRAM's
                                  A_DIN[21]
shift  recovery  slow    +4.824   core_rst_n to u_fft.u_stage1.u_bf2i.g_sram.u_delay.
                                  write_word[41]/RESET_B
shift  hold      fast    +0.0322  the same path as in the functional mode
=====  ========  ======  =======  ============================================================

11. Pictures
============

The layout picture is doc/images/az_focuser_layout.png, and the clock gates
and planned trees over the die are doc/images/az_focuser_trees.png, both
from this run's final DEF.

12. Failed on the way and not checked
=====================================

- Trials A and B, with the layout tool's extractor, left up to five pins
  over the transition limit and a level-1 reset net at 0.69 ns in sign-off's
  extraction (run r20).
- Trial D's margins on the estimate stages took 1,539 hold buffers at the
  clock stage (run r20).
- The release commit held two bad inputs that no longer fitted: the
  expected message of spef-identity-bad was too narrow, and
  check-clock-skew-delay-bad checked the tree skew at the slow corner. Both
  were fixed (commits e4253da and 1ddb3c7) and seen to fail as they should
  on this build (section 2). Local CI passed on 8cf3820.
- Not checked: the kit's density deck, capture at speed, the rtl check's 164
  compare points on random cycles, and the power of the FFT's register delay
  lines.
