=====================================
Run r09: Release 1.0
=====================================

1. Scope
========

Run r09 is the release run of release 1.0, on a clean clone of commit
d067759 (release 1.0). It ran ``make signoff``, which builds the block from
synthesis to GDS, runs the sign-off command and every check of the project's
own, and builds and reads back the hand-off views. Once the flow had built
the layout, ``signoff run signoff/az_focuser.toml --release`` ran beside it
on the same build, with its own output folder. Nothing was pending in
tb/pending or signoff/pending. The layout is the one that run r08 signed off:
the flow's inputs differ from those of run r08 only in comments, and every
figure of runs/signoff.csv came out the same (record, 17 of 17).

2. Verdicts
===========

The release run gave the lines below.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1278 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       8 of 8 items passed, 130 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, rebuilt, levels

The sign-off run of ``make signoff`` gave the lines below, and its summary
shows every own check passing.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3166 s
   PASS  faults       8 of 8 items passed, 79 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, rebuilt, levels

   handoff                      pass   build/checks/logs/handoff.log
   check-hold-buffers           pass   build/checks/logs/check-hold-buffers.log
   check-keepout                pass   build/checks/logs/check-keepout.log
   check-clock-skew             pass   build/checks/logs/check-clock-skew.log
   power-sources                pass   build/checks/logs/power-sources.log
   scan-shift                   pass   build/checks/logs/scan-shift.log
   xprop                        pass   build/checks/logs/xprop.log
   handoff-readback             pass   build/checks/logs/handoff-readback.log
   port-timing                  pass   build/checks/logs/port-timing.log
   lef-summary                  pass   build/checks/logs/lef-summary.log
   metal-density                pass   build/checks/logs/metal-density.log
   check-cells                  pass   build/checks/logs/check-cells.log
   check-floorplan              pass   build/checks/logs/check-floorplan.log
   signoff run                  pass   build/checks/signoff.log

3. Figures
==========

The figures of the release run equal those of run r08 in the README's table,
except coverage, which the new overrun case raised.

=================================  ==================  ==================
Figure                             Run r08             Run r09
=================================  ==================  ==================
Setup, func and shift, slow        +0.171, +1.445 ns   +0.171, +1.445 ns
Hold, fast and slow                +0.042, +0.219 ns   +0.042, +0.219 ns
Clock latency, skew, port skew     1.577, 0.215,       1.577, 0.215,
                                   0.082 ns            0.082 ns
Power on the workload, clock       76.4 mW, 12.4 mW    76.4 mW, 12.4 mW
IR drop                            0.072 %             0.072 %
Cell area                          892,995 µm²         892,995 µm²
Logic cells                        36,517              36,517
DRC, LVS, router, antennas         0, pass, 0, 0       0, pass, 0, 0
Coverage, lines and branches       98.5 %, 97.7 %      98.8 %, 98.4 %
Mutants, all and control           30 of 30, 19 of 20  30 of 30, 19 of 20
Faults caught                      7 of 7              8 of 8
=================================  ==================  ==================

4. Hand-off views
=================

``make handoff`` built the GDS, the LEF abstract, Liberty for the slow,
typical and fast corners (each in its own session, from the functional SDC
without its driving cell), the netlist, SPEF for the three corners and the
SDC of each mode. ``make handoff-readback`` read each view back once.

=====================  ====================================  =========================================
View                   Read by                               Result
=====================  ====================================  =========================================
GDS                    KLayout, against the abstract         clean
LEF abstract           the router's database, with each      clean
                       timing view; KLayout
Liberty, three views   the router's database; static         clean; 8 inputs without a setup or hold
                       timing (read_liberty)                 arc (the clocks, scan_en, test_mode and
                                                             the four unread address bits)
netlist, SPEF, SDC     static timing, one session for each   read, with the warnings below
                       corner and mode
=====================  ====================================  =========================================

Each netlist session gave the same warnings. STA-1062 says that cfg_clk has
no path from core_clk, since it enters on its own port. Two input ports have
no input delay (the resets, bounded by set_max_delay). The 18 unclocked
register pins are the clock pins of the spare flops, tied low. There are 2
unconstrained endpoints in func mode and 3 in shift mode (the first stages of
the reset synchronizers, and u_regs.core_alive in shift). 189 drivers have no
parasitics and none drives a load: the 144 open outputs of the spare cells,
44 unread SRAM data outputs, and one buffer of the timing repair
(rebuffer483) that was left driving nothing. The lookup of the spare outputs' nets also gives
144 warnings STA-101 ("object 'NULL' not found") in each session.

``make port-timing`` compared the Liberty views with static timing of the
routed block at every interface, at slow and fast. All 36 rows differ by more
than 10 ps, and every difference is explained: the views hold the setup and
hold of the inputs without the clock uncertainty (225 and 50 ps, 725 and
550 ps between the clocks), and the clock-to-output arcs without the 5 %
derates. With the derates applied, the views come within 2 ps of static
timing at every output.

``make lef-summary`` gave the abstract's layers below. The keep-out is open on
Metal1 to Metal3, the supply straps are pins on TopMetal1, and every layer
that the block uses is obstructed elsewhere.

.. code-block:: text

   Layer        Pins Shapes   Obs.       Obs. um2    Die %  Keep-out
   Metal1          0      0      2      2486330.1     97.5  open
   Metal2        121    121      2      2486330.1     97.5  open
   Metal3        138    138      2      2486330.1     97.5  open
   Metal4          0      0      1      2550088.4    100.0  covered
   Metal5          0      0      1      2550088.4    100.0  covered
   TopMetal1       2     53      1      2550088.4    100.0  covered

5. Not run
==========

- The kit's density deck, at block level. ``make metal-density`` gives the
  layer densities from the GDS instead.
- The kit's extra DRC rules in the release run, which the sign-off command
  leaves out of a release of over 10,000 cells. The sign-off run of ``make
  signoff`` ran them.
- A full proof for 164 of 26,423 compare points of the rtl check, which rest
  on 20,000 random cycles.
