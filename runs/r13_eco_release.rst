=====================================
Run r13: Release 1.2, metal-only ECO
=====================================

1. Scope
========

Release 1.2 adds STATUS bit 11 DONE_LOST and IRQ_ENABLE bit 11 (Azimuth
Focuser Specification, section 5.3) to release 1.1 (commit eba781d) as a
metal-only ECO. Run r13 is the release run: ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit 48536e7, which rebuilds
release 1.1 from its frozen RTL and scripts, signs it off with
signoff/az_focuser.toml, makes the ECO from the spare cells, and signs off
the ECO layout with signoff/az_focuser_eco1.toml beside it. ``signoff run
signoff/az_focuser_eco1.toml --release`` followed on the same build and
failed on the paths of the patched design description. After the fix it
passed on the same build (run r13b, section 4.1). A first
attempt of the run was stopped after 40 minutes (section 5).

2. The change
=============

The RTL, testbench and model of release 1.1 stay as they are. The change is
kept as three patches in eco/ (rtl.patch, tb.patch, model.patch), which
``make eco-source`` applies to a copy in build/eco/src. The RTL patch widens
the clear commands, the enables and the flags from three bits to four and
sets the fourth flag on a completion while STRIP_DONE is set and not cleared
on that edge. The patched testbench keeps its twelve runs and adds the cases
of the design review's rows D1 to D8, and the released testbench passes its
twelve runs unchanged on the patched RTL (``make eco-bench-base``). The three
sign-off faults of the ECO configuration break the set condition, the clear
and the enable, and each fails the patched testbench.

3. The ECO
==========

The stage (flow/az_focuser/eco_done_lost.tcl) opens the routed release 1.1
database that make rebuilt, finds the signals that the change joins by query
(the write data of bit 11 at a parameter register, the write selects that
the clears and enables of bits 8 to 10 share, the read selects that gate
bit 10, the clear edge and completion at STRIP_DONE's register, the last NAND
of the interrupt's flag tree), and takes each new cell from the free spare
group nearest to what it joins. The mapping came from the synthesized patched
RTL: the cones of flags, clear_was_low, clear_level and irq_enable bit 3, of
read data bit 11 and of the interrupt, against release 1.1's. A MUX2 with a
tied input serves as an AND, and one that selects its own input as an OR. The
stage routes the 64 touched nets incrementally, and the router used Metal2
to Metal5.

The change took 38 of the 162 spare cells in 7 of the 18 groups (table
eco/spares.rst, written by the stage and compared by sign-off's rebuilt
check): 4 flops, 16 gates, 3 buffers on nets longer than their drivers carry
under the 0.64 ns transition limit, and a chain of 15 stages from the flag
to its loads in the cfg_clk domain. The chain runs from group 07 south to
groups 02 and 00 and back by group 08, since the wires between groups gave
about 0.1 ns each at the fast corner and the cells 0.02 to 0.05 ns. The
flops take their clocks from leaves of their own trees that drive flops
alone, and their resets from their domain's synchronized reset tree.

.. image:: images/r13_eco_nets.png
   :width: 700

The picture shows the ECO's nets by layer over the die, the spare cells
taken in black and the free ones in grey (``make eco-picture``).

4. Results
==========

4.1 Verdicts
------------

Both sign-off runs of ``make signoff`` passed, and its summary shows every
own check of both layouts passing (93 minutes from the clean clone).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4606 s
   PASS  faults       9 of 9 items passed, 182 s
   SIGNOFF PASS az_focuser: 30 passed; not applicable: frozen, rebuilt, levels, record

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 679 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  lvs          12 of 12 items passed, 1860 s
   PASS  drc          3 of 3 items passed, 4694 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 113 s
   SIGNOFF PASS az_focuser_eco1: 32 passed; not applicable: levels, record

   mutant-proofs                pass   build/checks/logs/mutant-proofs.log
   eco-handoff                  pass   build/checks/logs/eco-handoff.log
   eco-own-checks               pass   build/checks/logs/eco-own-checks.log
   eco-lef-compare              pass   build/checks/logs/eco-lef-compare.log
   eco-gds-layers               pass   build/checks/logs/eco-gds-layers.log
   eco-paths                    pass   build/checks/logs/eco-paths.log
   signoff run                  pass   build/checks/signoff.log
   signoff run, ECO             pass   build/checks/signoff_eco1.log

``make own-checks-bad`` then ran on the same build, and all 20 checks failed
on their bad inputs, the three of the ECO (eco-lef-compare-bad,
eco-gds-layers-bad, eco-paths-bad) among them. The other fourteen lines of the summary (the own checks of release 1.1) and
the eleven of the ECO's own checks read pass as well. The release bars of the
ECO configuration gave the lines below.

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco/src/build/eco/src/tb/az_focuser_tb.sv
   FAIL  design       2 of 4 items passed, 0 s
           fail files: 30 named files do not exist: build/eco/src/build/eco/src/rtl/az_clock_gate.sv, ...
   PASS  frozen       8 of 8 items passed, 281 s
   PASS  drc          3 of 3 items passed, 1042 s
   ERROR faults       0 of 3 items passed, 101 s
   FAIL  record       14 of 15 items passed, 0 s
   SIGNOFF FAIL az_focuser_eco1 (not signed off): 21 passed; failed: design, bench, coverage,
   mutants, gatesim, rtl, macros, power, ir, goals, faults, record; not applicable: levels

The release run read the paths of the patched copy's design description
(build/eco/src/design.json, written by ``make eco-source``) from that file's
folder, where every other run of the sign-off command had read them from the
project's root, so it found none of the patched RTL and testbench files.
Every check that needs them failed, and so did the record check, whose bench
and power figures were not measured. The layout checks passed (frozen,
rebuilt, DRC without the extra rules, LVS, timing). The description is now
written to the project's root (design_eco1.json), where both readings agree,
and a run of the design and bench checks passed with it. The release bars of the
ECO configuration then ran again on the same build, after the clone was
brought to commit 8f842dc, which changes only the place of that description
and the documents (run r13b), and gave the lines below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  drc          3 of 3 items passed, 1204 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 102 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser_eco1: 33 passed; not applicable: levels

Its DRC left out the kit's extra rules, which the run of ``make signoff``
above ran and passed.

4.2 Frozen base and new paths
-----------------------------

Sign-off's frozen check compared the ECO layout with the rebuilt release 1.1
layout, whose digest equals the committed one of run r12 (rebuilt check).

.. code-block:: text

   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   layer/TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes each
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 66

The rebuilt release 1.1 layout is the released one: its final.def has the
MD5 sum dbf4504faa2250c387f0ace49b8cd20c of the independent rebuild of
release 1.1, and its digest equals eco/base_layout.digest. The ECO stage
gives the same final.def (MD5 72a7ccc3f54a2bd8eda832bf0569d7a5) in run r13
and in the trials on the working build, at 8 threads.

The new paths, on the ECO sign-off run's parasitics and without the flow's
margins (``make eco-paths``):

=======  ======  =====  ==========  ====================================================
Mode     Corner  Check  Slack       Worst path
=======  ======  =====  ==========  ====================================================
func     slow    setup  +2.474 ns   flag (spare_07_flop) to s_axil_rdata[11]
func     slow    hold   +0.561 ns   s_axil_wdata[11] to clear_level bit 3 (spare_14_flop)
func     fast    setup  +5.159 ns   flag to s_axil_irq
func     fast    hold   +0.095 ns   clear_level bit 3 to clear_was_low bit 3 (spare_08)
shift    slow    setup  +5.087 ns   core_rst_n to the flag's reset
shift    slow    hold   +0.561 ns   s_axil_wdata[11] to clear_level bit 3
shift    fast    setup  +6.560 ns   core_rst_n to the flag's reset
shift    fast    hold   +0.095 ns   clear_level bit 3 to clear_was_low bit 3
=======  ======  =====  ==========  ====================================================

No pin of the layout is over a transition, capacitance or fan-out limit.
The read path from the flag to s_axil_rdata[11], which the chain is for,
is not the worst hold path at either corner.

4.3 Before and after
--------------------

The table compares the ECO layout with run r12, the release run of 1.1.

==================================  ==========================  ==========================
Figure                              Run r12 (release 1.1)       Run r13 (release 1.2)
==================================  ==========================  ==========================
Setup, func slow                    +0.59807 ns                 +0.59832 ns
Setup, shift slow                   +1.1869 ns                  +1.1869 ns
Hold, fast (both modes)             +0.049113 ns                +0.049119 ns
Hold, slow (both modes)             +0.204265 ns                +0.204192 ns
Clock latency (cfg_clk, slow)       2.680 ns                    2.681 ns
Clock skew, port skew               0.207, 0.140 ns             0.208, 0.139 ns
Clock slew                          82.6 ps                     91.7 ps
Cell area                           910,934 µm²                 910,934 µm²
Logic cells (synthesized)           36,517                      36,461
Wire length                         2,294,834 µm                2,303,530 µm
Power on the workload               76.553 mW                   76.584 mW
Static IR drop                      0.0826 %                    0.0827 %
Hold buffers                        1.91 %                      1.91 %
DRC, LVS, antennas                  0, pass, 0                  0, pass, 0
Coverage, lines and branches        98.8 %, 98.4 %              99.0 %, 98.6 %
Mutants, all and control            29 of 30, 19 of 20          29 of 30, 19 of 20
Spare cells free                    162                         124
==================================  ==========================  ==========================

The cell area is unchanged, since the spare cells were counted in it. The
synthesized netlist of the patched RTL, with which the equivalence check
compares the ECO layout, has 56 logic cells fewer than release 1.1's. Its
cause was not looked into, and the layout keeps release 1.1's cells. The clock slew rises
by 9 ps on the leaves that took the spare flops, within the 0.35 ns limit.
Power rises by 0.03 mW.

5. Failed on the way
====================

- Greedy choice without buffers (trial 1): the flag flop's net ran 1,400 µm
  to three groups, and 13 pins broke the transition limit (0.94 ns at
  spare_12_flop/Q). Hold of the read path missed by 0.325 ns at the fast
  corner with the flow's margins.
- Automatic buffers with reaches of 150 and 350 µm took one spare repeater
  after another across the die until none was left. The reaches now follow
  the drivers' tables at the measured 0.09 fF/µm (300 µm for NOR2 and XOR2,
  450 for NAND2, 900 for the others), and a repeater must lie within 100 µm
  of its place: 3 buffers, 0 pins over the limit.
- Delay chain: with none, the read path missed hold by 0.585 ns at the fast
  corner (flow margins); with 7 stages in groups 02 and 08, by 0.091 ns; with
  10, by 0.015 ns; with the detour by group 00 (15 stages) it met with
  +0.123 ns. The interrupt term takes the flag before the chain, because the
  existing chain of 23 hold buffers behind the flag tree gives its hold.
- The first clock leaf chosen for a core flop also drove five clock gates,
  and the next was an SRAM's clock buffer. Only leaves that drive flops alone
  are taken now.
- The frozen check's ``layers`` key names the layers that must not change.
  Set to Metal1 to Metal5 first, it failed 9 items.
- Two overlapping make runs left a GDS older than its DEF, and a trial
  sign-off run found an LVS short and 171 missing Metal5 shapes. The ECO GDS
  now follows the DEF's content.
- The first attempt of run r13 gave the patched RTL list to the whole make
  of the ECO's own checks, which resynthesized and rebuilt the released layout
  in the middle of both sign-off runs (134,834 instances). The run was
  stopped, only the x-propagation run takes the patched RTL now, and r13 was
  started again from a clean clone.

6. Not checked and open
=======================

- The four new registers are off the scan chains, so scan does not test
  them.
- Mutant 98 (the reorder's ready flag without reset) survives on the patched
  RTL as on release 1.1. Its proof behind the reset synchronizer gave no
  answer after 1,676 s (``make mutant-proofs-open``). Mutant 23 is proved
  equal at its unit's outputs (``make mutant-proofs``) but still counts as a
  survivor of the sign-off check, which does not read that proof.
- The testbench cannot tell a clear that wins on its own edge and arrives one
  cycle early from the specified order, since it sees the core only at the
  ports (doc/testbench.rst, section 7).
- The groups next to the configuration registers are used up (groups 13 and
  14 keep only inverters, a buffer and XOR2s).
- The release bars of the ECO configuration failed in run r13 on the
  design description's paths and passed in run r13b on the same build with
  commit 8f842dc (section 4.1), not on a fresh clone of that commit.
- Not checked: the kit's density deck at block level, and the rtl check's
  compare points that rest on random cycles. The weak points of release 1.1
  stand (doc/release_1.1.rst).
