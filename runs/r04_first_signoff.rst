=====================================
Run r04: First Whole Sign-off
=====================================

1. Purpose
==========

The first whole run of the sign-off command, in both modes and at the slow,
typical and fast corners, shows every class of violation once. It ran on a
copy of the first routed layout, made before the clock rebalancing of run
r03, so its slack figures differ slightly from r03's.

2. Result
=========

The verdict was SIGNOFF FAIL on three checks. Every other check passed,
among them gatesim, equiv, crossings, placement, macros, grid, routing,
antenna, power, ir, drc (main and extra rules, 47 minutes), lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions.

The report lines of the failing checks were these.

.. code-block:: text

   structure  unread_input fail 4 unread inputs not listed under [[allow]] what = "unread_input":
              s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   rtl        registers fail 72 of 8073 registers' next states differ from the RTL:
              u_back.u_reorder.tok_bin_last[0], ... and 67 more
   record     run error runs/signoff.csv has no row for az_focuser: run once with --record

The main figures were the ones below.

==================================  ==================================
Figure                              Value
==================================  ==================================
Setup slack, func, slow             +0.785 ns
Hold slack, func, fast              +0.066 ns
Clock skew, port skew               0.235 ns, 0.132 ns
Clock-pin slew at typical           56.6 ps
Power on the workload               77.5 mW
Static IR drop                      0.087 % (1.04 mV), fed over all straps
DRC and router violations           0 and 0
Coverage, lines and branches        98.2 %, 97.4 %
Mutants, all and control            28 of 30, 15 of 20
==================================  ==================================

3. Diagnosis and fix
====================

The four address bits are ignored by design, because the registers are word
aligned (interface section 4.1). They are now listed under ``[[allow]]``
with that reason.

The 72 registers that differ are the last and bin-last flags of the
reorder's read tokens and of the output FIFO entries. Their next state
differs from the RTL's only in states where nothing reads them (a token of
kind none, an empty FIFO entry), which synthesis used. The equivalence
checker proves the placed netlist equal to the RTL at every output
(``make equiv-place``), so the flags are listed under ``[[retimed]]``, and
what they feed rests on the random runs of the check.

The IR drop of this run was fed over the whole TopMetal1 straps. The feed
points are now those where the chip's TopMetal2 straps cross them, at a
200 µm pitch, as the specification states. The record check needs a run with
``--record``, which run r05 makes.
