=====================================
Run r15: Release 2.0
=====================================

1. Scope
========

Release 2.0 is a new base-layer revision with the function of release 1.2
and DONE_LOST in the RTL. It spends less power and area where release 1.2
spent them without a plan (run r14 gives the breakdown and the plan). Run
r15 is the release run: ``make signoff SIGNOFF_ARGS=--record`` on a clean
clone of commit 34510ae at 8 threads, followed by ``signoff run
signoff/az_focuser.toml --release`` on the same build. The trials that led
to it were flow runs to GDS on clones of the main line or on the folded RTL
of run r14a, with sign-off's figures where they are marked.

2. Verdicts
===========

The sign-off run of ``make signoff`` gave the lines below, and its summary
shows every own check passing but figure-targets.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3798 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       13 of 13 items passed, 187 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, levels, record

   hold-buffer-target           pass   build/checks/logs/hold-buffer-target.log
   planned-trees                pass   build/checks/logs/planned-trees.log
   check-cells                  pass   build/checks/logs/check-cells.log
   check-floorplan              pass   build/checks/logs/check-floorplan.log
   figure-targets               FAIL   build/checks/logs/figure-targets.log
   signoff run                  pass   build/checks/signoff.log

The other own checks (handoff, check-hold-buffers, check-keepout,
check-clock-skew, power-sources, scan-shift, xprop, handoff-readback,
port-timing, lef-summary, metal-density, mutant-proofs) passed. The release
bars on the same build (``signoff run signoff/az_focuser.toml --release
--out build/signoff_release``) gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1262 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       13 of 13 items passed, 193 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 32 passed; not applicable: frozen, levels

The one miss is figure-targets, on coverage (section 5), which is listed in
tb/pending. The sign-off command takes a row of the project's own as the
project's and does not fail its release bars on it, so its verdicts do not
show the miss, and release 2.0 is not signed off on that target. The rebuilt
check passed 2 of 2: the die, rows and pins and the abstract's pins and
obstructions equal release 1.1's digests. ``make own-checks-bad`` on the
same build afterwards: 20 of 20 targets saw their check fail on its bad
input.

3. Changes and trials
=====================

Each change was judged against the breakdown of run r14 on the flow's
figures after the tree, at global route and at the end, and then put
together into the next trial. The table gives the final figures of each
trial. Setup and hold are the flow's unless marked as sign-off's, hold is
the least of both modes at the fast corner with the flow's margins taken,
and area is the standard-cell area.

=====  =========================================  ==========  ==========  ==========  =====  ==========
Trial  Tree                                       Setup (ns)  Hold (ns)   Area (µm²)  Hold   Power (mW)
                                                                                      bufs.
=====  =========================================  ==========  ==========  ==========  =====  ==========
r14a   folded RTL, release 1.2's flow             +0.611      +0.021      911,643     3,138  76.893
r14    and every synthesis buffer removed at the  +0.151      +0.025      908,693     2,747  –
       floorplan (commit edd0623)
t1     gated RTL, port buffers kept (3d4f379)     +0.552      +0.001      912,707     2,955  –
t2a    folded RTL, planned trees                  +0.552      +0.017      906,725     3,294  –
t2b    and no repair kept by the placement        +0.670      +0.015      902,200     3,402  –
t3     folded RTL, hold by design, new spares     +0.602      +0.003      902,317     884    –
t4     gated RTL and planned trees (9c2f6f9)      +0.573      +0.008      901,579     3,414  70.167
t5     all of them (34510ae without its docs)     +0.554 [1]  +0.044 [1]  881,826     820    70.163
r15    release run, commit 34510ae                +0.554 [1]  +0.044 [1]  881,826     820    70.163
=====  =========================================  ==========  ==========  ==========  =====  ==========

1. Sign-off's figures. The flow read +0.447 ns and a hold slack of zero with
   its margins, which are 0.03 ns in general and 0.10 ns between the clocks
   and at the SRAM inputs.

The hold buffers of t2a and t2b are counted after the tree, the others at
the end. Power is sign-off's on the workload, where it was run.

The final.def of t5 and of r15 have the same MD5 sum
(8931daa535ebd1d2bcf8e64977e4aff8), so the flow repeats exactly at 8 threads.

3.1 Clock gates
---------------

33 gates were added in the deramp and the back end (Azimuth Focuser
Specification, section 10, gives each group, its window and the value that
its output holds). Synthesis went from 37,389 to 37,164 logic cells and lost
1,901 µm², because three of the gates replace hold multiplexers. The locked
testbench passes all 12 runs, and the sign-off fault deramp_held_into_pad,
which holds sample 191's product through the pad, fails all 12.

3.2 Planned trees
-----------------

The timing-driven global placement had kept 6,700 buffers of its own repair,
made on a spread far from legal, 2,810 of them on scan_en and the core
reset. With the scan_en and reset trees planned before the placement and
held from repair, and the placement keeping none of its repair, trial t2b
ends 9,443 µm² under r14a with better setup. ``repair_timing
-recover_power`` was tried on the trial's tree stage for the drive strength
on paths with slack and changed nothing, so it was dropped. Trees sized on
placement estimates alone went up to 0.78 ns of transition on the routed
wires (an intermediate trial), so they are sized again on global routes and
on the extracted wires.

3.3 Hold by design
------------------

Two causes gave the hold buffers at the SRAM inputs. The tree stage added
the shift mode's scenes after its last parasitics estimate, so its hold
repair read the SRAM inputs and the crossings without wires, up to 0.2 ns
worse than they are. And the SRAM inputs need about 0.40 ns of lead at the
fast corner, more than the six-level tree gives within reach of a macro,
since a lead scales with the tree from corner to corner. The shift mode is
now timed on the wires, and the 415 registers that drive SRAM inputs are
clocked one buffer after their leaf, two for the west banks. Hold repair
after the tree and at routing keeps the setup margin, since it had put the
core reset's chain to cfg_clk on the stem of the reset tree and left its
recovery 0.025 ns. The late cfg_clk tree was kept, chosen by hold buffers
(specification, section 5.1). Taps on the clock port (1,798 hold buffers)
and a two-stage drive of the macro clocks (2,010) were tried and dropped.

4. Breakdown before and after
=============================

The breakdown targets were run on the release build (``make power-breakdown
buffer-origin BREAKDOWN_FROM=<r15 build> RUN=r15``). The table gives power by
unit against the first layout of the folded RTL (run r14a), in mW, with the
item of the plan of run r14 that each change belongs to.

=========================  ======  ======  ======  =========  ==================
Unit                       r14a    r15     Change  Plan item  Expected
=========================  ======  ======  ======  =========  ==================
Front end                  10.081  6.963   −3.118  P1, P4     −0.8
FFT                        33.027  32.826  −0.201  P4, P5     –
Back end                   9.144   6.172   −2.972  P2         −2.6
Clock tree, core_clk       11.950  11.567  −0.383  P3         −0.9
Clock tree, cfg_clk        0.335   0.378   +0.043  –          –
SRAMs                      11.864  11.806  −0.058  P6         0
Registers, strip control,  0.492   0.449   −0.043  –          –
ports
All                        76.893  70.163  −6.730             −4.8 to −5.3
=========================  ======  ======  ======  =========  ==================

The deramp alone went from 6.54 to 3.51 mW, more than planned, because its
logic (2.44 to 1.37 mW) stops switching with its registers; the reramp went
from 4.92 to 2.65 mW and the reorder from 2.81 to 2.13 mW. The clock tree
saved less than planned: the gates cut the leaves behind them, and the 124
launch buffers of the SRAM input registers and the 33 gates themselves add
back about half of it. Repair buffers fell from 3.35 to 2.10 mW. Registers
behind a clock gate rose from 1,360 to 2,628 in the front end and back end
together, with the free-running ones in those units down from 2,142 to 875.

The buffers by origin, against run r14a:

============  ==============  ==============  ==========================================
Group         r14a            r15             Made by in r15
============  ==============  ==============  ==========================================
rebuffer      6,700, 48,212   0               the placement keeps none of its repair
planned tree  –               2,351, 17,895   scan_en and reset trees (section 6)
fanout        1,112, 8,275    1,065, 7,962    repair_design at placement and after the
                                              tree
slew          167, 1,849      1,820, 14,613   repair_design on the legal placement
hold          3,138, 24,050   820, 6,706      hold repair after the tree (744) and at
                                              routing (76); 492 on SRAM inputs
clock tree    1,462, 26,909   1,694, 32,153   the tree (1,571), 119 gates, 124 launch
                                              buffers among them
============  ==============  ==============  ==========================================

Counts and µm². The nets with the most buffers in r15 are the three planned
trees, core_clk (816), the two clock gates of the parameter copy (54 each)
and cfg_clk (48). A hold chain of 44 buffers sits on one net of the strip
control's flags to the cfg_clk side (``_01102_``), and chains of 25 to 26 on
u_strip.flags[1] to [3], where the late cfg_clk tree meets short paths, as in
release 1.2.

5. Targets
==========

The targets of release 2.0 against release 1.2 (run r13), all measured in
run r15.

======================================  =================  ==================  ==================  ======
Figure                                  Release 1.2        Release 2.0 target  Release 2.0 (r15)   Met
======================================  =================  ==================  ==================  ======
Power on the workload (power_mw)        76.58 mW           at most 72.0 mW     70.16 mW            yes
Cell area (cell_area_um2)               910,934 µm²        at most 895,000     881,826 µm²         yes
Utilization at the floorplan            52.99 %            52 % ± 1 point      52.62 %             yes
Hold buffers                            2,233, 1.91 %      at most 1,100,      820, 0.76 %         yes
                                                           1.0 %
scan_en tree                            2,090 buffers,     at most 1,300, 6    1,185, 6 levels     yes
                                        33 levels          levels
Reset trees                             40 buffers on the  at most 8 levels    7 (core), 5 (cfg)   yes
                                        worst path
Setup, func slow (setup_slack_ns)       +0.598 ns          at least +0.40 ns   +0.554 ns           yes
Hold, both modes, fast                  +0.049 ns          at least 0          +0.044 ns           yes
Pins over the transition limits         0                  0                   0                   yes
Coverage, lines and branches            99.00 %, 98.60 %   not lower           98.85 %, 98.46 %    no
Mutants, all and control                29 of 30, 19 of    not lower           29 of 30, 19 of 20  yes
                                        20
======================================  =================  ==================  ==================  ======

Power and area are goals of the sign-off configuration (goals 5 of 5). The
hold buffers, the trees and the utilization are held by the own checks
hold-buffer-target, planned-trees and check-floorplan, and setup, hold,
coverage and mutants by figure-targets, which reads the sign-off report:

.. code-block:: text

   lines_percent                                min          98.997      98.8517  MISS
   branches_percent                             min          98.604      98.4547  MISS
   mutants_percent                              min          96.666      96.6667  met
   figure-targets: FAIL: 2 of 7 targets missed

The coverage miss is listed in tb/pending. One branch is newly uncovered:
the negative clamp of the reorder's scaling (``value < -22'sd32767``), which
in release 1.2 only the discarded bins reached, since they passed through
the scaling registers in every cycle. With the reorder's write path gated to
the kept positions, no bin of the testbench's vectors reaches it. The other
six uncovered branches are those of release 1.2. A better test would cover
it, and the testbench is held fixed. No attempt was made to cover it by
changing the design, since that would clock discarded data again for the
figure alone.

6. Trees
========

The trees of the release run are given below, from ``make planned-trees``
and the sign-off clock figures at the slow corner (fast in brackets), with
release 1.2's (run r13) beside them.

==============  ================================  ==========================================
Tree            Release 1.2 (r13)                 Release 2.0 (r15)
==============  ================================  ==========================================
scan_en         2,090 buffers, 33 levels, 8,223   1,185 buffers with the port's, 6 levels,
                pins, repaired                    8,261 pins, delay 1.82 to 2.48 ns (0.68 to
                                                  0.91 ns)
core reset      1,886 buffers, 37 levels, 40 on   1,099 buffers, 7 cells deep, 7,677 pins,
                the worst recovery path           recovery slack 3.06 ns, removal 1.01 ns
                                                  (fast)
cfg reset       94 buffers, 11 levels             68 buffers, 5 cells deep, 464 pins
core_clk        911 tree cells, 5,630 sinks, 9    816 tree cells, 4,397 sinks, 9 levels;
                levels; 86 gates in all           73 gates on core_clk and 46 on cfg_clk
                                                  (119); 124 launch buffers for the SRAM
                                                  input registers
clock figures   insertion 1.472 / 2.680 ns,       insertion 1.402 / 2.613 ns, skew 0.508 ns,
(core / cfg)    skew 0.207 ns, port skew 0.140    port skew 0.378 ns, clock power 11.95 mW
                ns, clock power 12.18 mW
==============  ================================  ==========================================

The register skew of core_clk rose from 0.207 to 0.508 ns at the slow
corner because the 415 registers that drive SRAM inputs are clocked one or
two buffers after their leaf. The own skew check, which holds the SRAM lead
and the cfg_clk offset, passed (macro offset −0.717 ns against −0.85 ± 0.15
ns, cfg_clk 1.211 ns after core_clk at slow, run t5), and so did sign-off's
clocks check.

7. Worst paths
==============

The worst paths of sign-off's timing, both modes, are given below.

=======  =====  ======  =======  =========================================================
Mode     Check  Corner  Slack    Path
=======  =====  ======  =======  =========================================================
func     setup  slow    +0.554   u_fft.u_stage1.u_bf2ii.out_re[12] to the twiddle multiply
                                 's shift_re[13] (data arrival 7.700 ns)
func     hold   fast    +0.0445  u_fft.u_stage1.u_bf2i.g_sram.u_delay.hold_im[13] to
                                 write_word[39], an SRAM input register behind its launch
                                 buffer
shift    setup  slow    +4.052   core_rst_n to u_regs.s_axil_awready
shift    hold   fast    +0.0445  the same path as in the functional mode
=======  =====  ======  =======  =========================================================

The hold path shows the cost of the late launch: the SRAM input registers
are clocked 0.060 ns later at the fast corner, and the paths into them keep
0.044 ns. In release 1.2 the worst hold was +0.049 ns in both modes.

8. Pictures
===========

The layout picture is doc/images/az_focuser_layout.png, and the clock gates
and trees over the die are in doc/images/az_focuser_trees.png (``make
tree-picture``), both from run r15.

9. Failed on the way and not checked
====================================

Failed on the way, in order:

- Run r14 (commit edd0623) removed every synthesis buffer at the floorplan,
  the scan outputs' tie buffers included, and the chain stitch then drove
  the tie net of the constant register inputs from a flop: structure, equiv
  and rtl failed, and the layout digest changed with the scan outputs' net
  names (run r14, section 6). Fixed by keeping the buffers that drive a port
  and by a pin digest without net names.
- The first removal of the synthesis buffers took setup to +0.151 ns at the
  FFT's twiddle multiplies; the trees and the placement without kept repair
  brought it back.
- Taps of the SRAM clocks on the clock port and a two-stage drive of the
  macro clocks gave 1,798 and 2,010 hold buffers, against 950 with the late
  launch (specification, section 10.1).
- A matched cfg_clk tree (7,646 hold buffers) and a delay split onto the
  core sets' gates (9,397, hold not met) were dropped for the late tree.
- Hold repair without the setup margin left the core reset's recovery 0.025
  ns.
- Trees sized on placement estimates alone reached 0.78 ns of transition on
  the routed wires.
- ``repair_timing -recover_power`` changed nothing on the tree stage.
- In a sign-off function run on the gated RTL before the release run, the
  mutants check counted the FFT tag mutant as a survivor (28 of 30). In the
  release run it set the same mutant aside (29 of 30).

Not checked or open:

- Coverage stays under release 1.2's figures (section 5), listed in
  tb/pending, so release 2.0 is not signed off on it.
- Mutants 25 and 98 survive. Mutant 25's effect was reasoned, not simulated
  or proved.
- The layout tool's crosstalk estimate flags about 20 nets of the core reset
  tree (up to 0.70 of the supply). Sign-off does not judge crosstalk, and
  the trees are held from repair, so it was not cured.
- The hold of the paths into the SRAM input registers is +0.044 ns at the
  fast corner, the least of the block, because those registers are now
  clocked late.
- The kit's density deck at block level, the rtl check's 164 compare points
  on random cycles, and capture at speed, as in release 1.2.
- The power of the FFT's register delay lines (13.8 mW in stage 2) was not
  worked on; the FFT never stalls.
