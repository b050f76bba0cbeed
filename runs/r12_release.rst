=====================================
Runs r10 to r12: Release 1.1
=====================================

1. Scope
========

Release 1.1 sets transition limits in both modes, times the scan capture
cycle and the scan_en net in the shift mode, adds shift-mode timing views,
and removes two loose ends of release 1.0 (a repair cell left driving
nothing, and 144 warnings of every netlist read-back). The RTL and the
outline are unchanged. Runs r10 and r11 are trials on clean clones that
failed and were fixed. Run r12 is the release run: ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of commit eba781d, followed by
``signoff run signoff/az_focuser.toml --release`` on the same build.

2. Verdicts
===========

The sign-off run of ``make signoff`` in run r12 gave the lines below, and its
summary shows every own check passing.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3481 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 99 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS az_focuser: 30 passed; not applicable: frozen, rebuilt, levels, record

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

The release run gave the lines below. Its DRC left out the kit's extra
rules, which the run of ``make signoff`` above ran and passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1096 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 127 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, rebuilt, levels

The own checks' lines were read from the summary while the sign-off command
was still running. ``make own-checks-bad`` then ran on the same build, and
its summary replaced them in the file that make prints at the end: each of
its 16 checks failed on its bad input as it should. Nothing is in tb/pending
or signoff/pending.

3. Before and after
===================

The table compares release 1.0 (run r09) with run r12. Sign-off figures are
at the slow corner for setup, and in both modes unless a mode is named.

====================================  ========================  ========================
Figure                                Run r09                   Run r12
====================================  ========================  ========================
Setup, func and shift, slow            +0.171, +1.445 ns         +0.598, +1.187 ns
Hold, fast and slow                   +0.042, +0.219 ns (func)  +0.049, +0.204 ns
Pins over 0.64 ns and 0.35 ns         858 and 2                 0 and 0
scan_en tree                          not timed; 1,765 cells,   2,090 buffers, 33 levels,
                                      21 levels                 4.474 ns at slow
Clock latency, skew, port skew        1.577, 0.215, 0.082 ns    2.680, 0.207, 0.140 ns
Clock slew at typical                 62.9 ps                   82.6 ps
Logic cells, cell area                36,517, 892,995 µm²       36,517, 910,934 µm²
Hold buffers                          1,204, 1.08 %             2,233, 1.91 %
Power on the workload, clock          76.35 mW, 12.36 mW        76.55 mW, 12.18 mW
IR drop                               0.072 %                   0.083 %
DRC, LVS, antennas                    0, pass, 0                0, pass, 0
Coverage, lines and branches          98.8 %, 98.4 %            98.8 %, 98.4 %
Mutants, all and control              30 of 30, 19 of 20        29 of 30, 19 of 20
Faults caught                         8 of 8                    9 of 9
====================================  ========================  ========================

Run r09 timed neither the capture cycle nor the scan_en net, and its hold
figure at the fast corner is of the functional mode alone. The pins over the
limits of run r09 were counted on the flow's routed extraction of its layout
against the new constraints (static timing at the slow corner), since run r09
had no such limits.

At global route the flows compare as below. Run r09's layout was timed at
global route against the new constraints, ahead of its own repair there,
which held only the Liberty limits.

====================================  ========================  ========================
At global route                       Flow of release 1.0       Flow of release 1.1
====================================  ========================  ========================
Pins over 0.64 ns, every net          465                       6 (one scan_en branch),
                                                                then 0 after repair
Pins over 0.35 ns, clock network      1                         0
Setup WNS, TNS (func, slow)           +0.370 ns, 0              +0.641 ns, 0
Buffers of the placement's repair     495                       845
Hold buffers, share of cell area      944, 0.84 %               2,233, 1.91 %
Cell area                             890,850 µm²               910,900 µm²
====================================  ========================  ========================

Power on the workload is measured by sign-off only, in the first table.

4. Transition limits
====================

Both modes set 0.64 ns on every net and 0.35 ns on the clock network
(Azimuth Focuser Specification, section 11.1). The flow repairs them after
placement, after the tree, at global route and on the extracted wires, with
10 % in hand before routing. The placement's repair found 123 slew
violations and inserted 845 buffers (495 in run r09). Sign-off's electrical
check holds the constraints' limits and passed. The SRAM clock buffers are
sg13g2_buf_16, because an sg13g2_buf_4 driving the long wire gave 0.53 ns at
one SRAM clock pin in run r09. Synthesis reads the constraints without the
limits (see section 7).

5. Capture, scan_en and the views
=================================

The shift mode leaves scan_en free, so sign-off times shift, capture and
the scan_en net. On the layout of run r09 the parameter copy (a bare wire
from a cfg_clk flop to a core_clk flop) then missed hold by 0.387 ns at the
fast corner over 730 endpoints. The cfg_clk tree is built 1.2 ns after the
core_clk tree at the slow corner instead, and the flow times both modes from
placement on. scan_in and scan_en count from cfg_clk, because the chains
start with their cfg_clk flops.

The scan_en tree of run r12 has 2,090 buffers in 33 levels to 8,223 pins.
On its worst setup path it arrives 4.474 ns after the port at the slow corner
and 1.784 ns at the fast one, and on its worst hold path 0.911 ns and
0.337 ns (``make scan-enable-tree``). test_mode stays held by case analysis
and reaches two pins through 4 buffers.

``make handoff`` wrote Liberty views named by mode and corner: func at slow,
typical and fast, shift at slow and fast. ``make handoff-readback`` read
every view clean. The shift views have scan_en arcs to both clocks, and 7
inputs without arcs (the clocks, test_mode and the four unread address
bits). The netlist sessions found 188 drivers without parasitics (144 spare
outputs, 44 unread SRAM outputs), none with a load, and no STA-101 warning.
``make port-timing`` compared both modes' views with static timing at slow
and fast, with every difference explained.

6. Loose ends
=============

The inverter rebuffer483 of release 1.0 was placed by the timing-driven
placement on the tie of scan_out[0], and left when the scan stitch moved the
port buffer's input to the chain's end, because the stitch removed only
buffers and ties behind a net that it emptied. It now removes inverters too
(4 cells in run r12) and never a spare cell. The cell check fails on any cell
but a spare whose outputs drive nothing (check-cells-dangling-bad, and the
sign-off fault dangling_repair). The read-back no longer looks up nets on
the open outputs of the spare cells, which gave 144 STA-101 warnings in every
netlist session.

7. What failed on the way
=========================

- Repairing the capture hold of the parameter copy with buffers, on run r09's
  clock-tree database with both modes loaded: 7,867 hold buffers, 8.34 % of
  the cell area, over the 8 % limit.
- Hanging the two clock gates of the core's parameter sets early on the tree,
  as the SRAM clock pins are: the gate and its own three buffer levels made
  those registers later, not earlier, and the clock stage ended with 8,649
  hold buffers (8.14 %). Dropped for the delayed cfg_clk tree.
- Leaving test_mode free in the shift mode gave removal misses of up to
  1.5 ns through the reset bypass against the port budget. test_mode stays
  held, as a static pin.
- A step that gave ports over the transition limit a stronger buffer never
  changed a cell in run r10, since the clock stage's repair already fixed the
  one such port, and was taken out.
- Run r10 (commit 7513531, cfg_clk 1.0 ns late, hold margin 0.03 ns between
  the clocks): sign-off failed hold in the shift mode at the fast corner by
  0.0067 ns on 10 copy paths, which the flow read at +0.034 ns. Sign-off's
  extraction put the core_clk branch of the core set 0.089 ns later. Paths
  between the two clocks now get a flow hold margin of 0.1 ns, and cfg_clk is
  built 1.2 ns late. With scan_in still counted from core_clk, its hold chains
  then left func setup at +0.054 ns in the flow, so scan_in and scan_en count
  from cfg_clk.
- Run r11 (commit b291e82): check-floorplan failed on the floorplan's
  utilization, 53.02 % against 52 % plus one point, and with it the two
  sign-off faults whose clean copy runs that check. Synthesis had read the
  transition limit and added 75 cells by fan-out. Synthesis now reads the
  constraints without the limits: 37,335 cells and 52.99 %, as in release 1.0.
  The release run of r11 also failed its record check, having run before
  ``--record`` wrote the new figures.

8. Not checked
==============

The kit's density deck was not run on the block. The rtl check rests on
random cycles for 164 of 26,423 compare points. Capture at speed is not
timed. The flow's hold margin between the clocks rests on the one
observation of run r10.
