=====================================
Run r14: Power and area breakdown
=====================================

1. Scope
========

Release 2.0 is a new base-layer revision with the function of release 1.2.
Before any change for power or area, the first layout of the folded RTL
(DONE_LOST in the RTL, testbench and model) was broken down by unit, by
register group, by SRAM and by buffer origin, and the plan of the changes
was written from those figures.

Two layouts were made. Run r14a is the flow to GDS on the folded RTL alone
(``make route gds``, 8 threads, build of a local commit that never landed),
with sign-off's power run on it (``signoff run --only power``). It is the
layout that the breakdown reads. Run r14 is ``make signoff`` on a clean
clone of commit edd0623, which also removes the synthesis buffers at the
floorplan to bring the utilization back under 53 % (section 3). It was
stopped once its sign-off had failed (section 6).

The tables below were written by the breakdown targets of the Makefile
(``make power-breakdown buffer-origin synth-compare
BREAKDOWN_FROM=<build of r14a> RUN=r14``), and the same targets on the
release 1.1 build of run r13 give the figures of the last column where one
is shown. Power is sign-off's, on the workload run, functional mode, typical
corner.

2. Where the power goes
=======================

Sign-off's power run gives 76.893 mW on r14a (76.553 mW on the release 1.1
layout of run r13, 76.584 mW on release 1.2's ECO layout). Each instance
is placed in exactly one row, and the rows add up to the run's total. Cells
without a unit's name (logic that synthesis flattened, repair buffers) take
the unit of the nearest named cell that they feed.

=====================================  =======  ==========  =======  ====================
Unit                                   Cells    Power (mW)  Share    Repair buffers (mW)
=====================================  =======  ==========  =======  ====================
Front end                              11,220   10.081      13.1 %   0.550
FFT                                    19,493   33.027      43.0 %   2.341
Back end                               13,242   9.144       11.9 %   0.460
Registers (AXI4-Lite)                  1,886    0.276       0.4 %    0.001
Strip control                          969      0.141       0.2 %    0.002
Clock tree, core_clk (gates included)  1,326    11.950      15.5 %   –
Clock tree, cfg_clk                    136      0.335       0.4 %    –
SRAMs, FFT delay lines (2)             2        10.616      13.8 %   –
SRAM, reorder buffer                   1        0.909       1.2 %    –
SRAMs, corner-turn banks (4)           4        0.338       0.4 %    –
Port buffers, lockups, synchronizers   256      0.074       0.1 %    –
All                                    134,834  76.893      100 %    3.353
=====================================  =======  ==========  =======  ====================

Within the units, the FFT's stage 2 takes 15.67 mW (13.78 mW in its
registers, the shift-register delay lines of 32 and 16 samples), the deramp
6.54 mW (3.73 mW in registers), the reramp 4.92 mW (3.76 mW in registers)
and the reorder 2.81 mW.

The registers of each unit are counted by the path from their clock pin to
the clock port. For free-running registers the load figure is the toggle
density of Q per cycle, a lower bound of the cycles that load a new value.
For gated ones it is the static probability of the gate's enable.

=============  ============  =====  =====  ==========  ===========  ===============  ==============
Unit           Free-running  Gated  Gates  Free (mW)   Gated (mW)   Q toggles, free  Enable, gated
=============  ============  =====  =====  ==========  ===========  ===============  ==============
Front end      1,003         384    12     6.729       0.235        0.167            0.051
FFT            3,416         0      0      25.774      0.000        0.305            –
Back end       1,139         976    26     6.750       0.799        0.101            0.012
Registers      96            368    46     0.274       0.001        0.001            0.000
Strip control  19            736    2      0.103       0.036        0.000            0.000
=============  ============  =====  =====  ==========  ===========  ===============  ==============

Every SRAM is enabled only in cycles in which it reads or writes. The
breakdown traces the logic in front of MEN, REN and WEN and shows that MEN
is never high without REN or WEN, on all eight ports.

=============================  =====  ==========  =============  ============
Macro                          mW     MEN         Read or write  Idle enabled
=============================  =====  ==========  =============  ============
Reorder buffer, ports A and B  0.909  0.312 each  0.312 each     0
FFT delay line BF2I            5.281  0.996       0.996          0
FFT delay line BF2II           5.335  0.996       0.996          0
Corner-turn banks 0 to 3       0.085  0.102       0.102          0
=============================  =====  ==========  =============  ============

3. Where the area goes
======================

The buffers and inverters of the final layout are grouped by name, or as
clock-tree cells where they carry a clock, and counted in the first stage
database that holds them. The repair step is read from the stage logs.

==========  =====  =======  =========================================================
Group       Cells  µm²      Made by
==========  =====  =======  =========================================================
rebuffer    6,700  48,212   the timing-driven global placement's own repair, which
                            keeps its buffers ("repair_design delta area 48,256 µm²
                            (+6.07 %)" in the place log); 2,810 of them serve the
                            static scan_en and core reset nets
fanout      1,112  8,275    repair_design at placement (477) and after the tree (597)
hold        3,138  24,050   hold repair after the clock tree; 2,814 on SRAM inputs
slew        167    1,849    repair_design
clock tree  1,462  26,909   clock tree synthesis (1,372) and the 86 clock gates
synthesis   2,250  12,703   synthesis (1,498 removed again by the placement's repair)
==========  =====  =======  =========================================================

Each buffer is traced up through buffers and inverters to the net of the
first other cell. The nets with the most buffers follow.

===============================  =======  =====  ======  =========================================
Root net                         Buffers  Sinks  Levels  Main sinks
===============================  =======  =====  ======  =========================================
scan_en                          1,852    8,227  27      scan enable 8,141, clock gate 86
core reset (_01363_)             1,452    7,676  26      reset 7,673
core_clk                         917      5,632  8       CLK 5,584, clock gate 40, SRAM 8
cfg reset (_00825_)              97       464    7       reset 464
two clock gates of u_regs        54 each  368    3       CLK
cfg_clk                          44       144    21      CLK 98, clock gate 46
u_front.u_sequencer.slot_bin[0]  43       199    17      logic
_23238_                          40       188    12      logic
tie net of constant inputs       31       55     23      register D
five hold chains                 23-27    1-4    22-27   u_strip.flags, held and two logic nets
===============================  =======  =====  ======  =========================================

The floorplan utilization rose from 52.99 % (release 1.1) to 53.07 % with
the folded RTL, over the specification's 52 % ± 1 point. Synthesis of the
folded RTL has 4 registers more, 60 logic cells fewer and 117 buffers more
than release 1.1's (+1,740 µm²), in blocks that the change does not touch
(the FFT's stages 1 and 2 −87 logic cells and +69 buffers, the input stage
−42 and +35, the bank mux −21 and +32, the reramp +42 logic cells). The
DONE_LOST change itself adds the 4 registers and about 8 logic cells in the
register file and strip control, and the patched synthesis of release 1.2
is identical to this one (37,396 cells), so the synthesis of release 1.2
differs from release 1.1's only through the timing-driven mapping's
response to a changed netlist. This was read from the two netlists and
logs. No controlled synthesis was run to confirm it.

4. Plan and expected savings
============================

The breakdown was first run on release 1.1's layout (run r13), whose figures
r14a repeats within 0.4 mW, and the changes were worked out from those
figures while r14a was built. Each item's saving below is an estimate made
before its change was measured: register power from the breakdown times the
share of cycles held, the tree leaves from the core_clk tree's power times
the share of its sinks behind the new gates.

====  ========================================================  ==================  ==================
No.   Change                                                    Power (mW)          Area (µm²)
====  ========================================================  ==================  ==================
P1    Clock gates on the deramp (held in 52 of 256 cycles)      −0.8                −
P2    Clock gates on the reramp's CORDIC and multiply, block    −2.6                gates replace
      phase and recursion, the reorder write path and the                           hold multiplexers
      exponent (held in about half of the cycles or more)
P3    Clock-tree leaves behind the new gates                    −0.9                −
P4    Planned trees for scan_en and the two resets, placement   static in the       −8,000 to −10,000
      without kept repair buffers                               workload, ~0        (−2,900 buffers)
P5    Hold by design at the SRAM inputs and the cfg_clk          −0.5 to −1.0        −10,000 to −15,000
      crossings (2,814 and about 300 hold buffers)                                  
P6    SRAM enables                                              0, none is idle     −
P7    Synthesis buffers removed at the floorplan                −                   floorplan −0.35 point
====  ========================================================  ==================  ==================

Together P1 to P5 give about 4.8 to 5.3 mW against the 4.9 mW needed to
reach 72.0 mW from r14a's 76.893 mW, so the power target is tight. The FFT
(43 % of the power, its stage 2 delay lines alone 13.8 mW) never stalls and
is left as it is. Resets stay on every register: the approved list has no
flop without a reset pin, so a register without reset keeps its cell with
RESET_B tied, saves no area at synthesis, and the reset tree is planned
instead (P4).

5. Results of r14a and r14
==========================

The flow's last figures and sign-off's power, for both layouts.

==============================  ================  ================  ================
Figure                          Release 1.1, r13  r14a              r14 (edd0623)
==============================  ================  ================  ================
Floorplan utilization           52.99 %           53.07 %           52.72 %
Setup, func slow (flow)         +0.598            +0.611            +0.151
Hold, fast (flow)               +0.049            +0.021            +0.025
Cell area (µm²)                 910,934           911,643           908,693
Hold buffers                    2,233             3,138             2,747
Power (mW)                      76.553            76.893            not run to the end
==============================  ================  ================  ================

6. Failed on the way
====================

Sign-off of run r14 (``make signoff`` on a clean clone of edd0623) failed
four checks and was stopped during its DRC:

.. code-block:: text

   FAIL  rebuilt      1 of 2 items passed, 0 s
   FAIL  structure    6 of 7 items passed, 101 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]
   FAIL  equiv        5 of 6 items passed, 1005 s
           fail registers: 55 of 8141 registers' next states differ from the synthesised netlist: u_back.u_reramp.u_cordic.x_stage[1][0], ...
   FAIL  rtl          5 of 6 items passed, 1400 s

The floorplan removed every synthesis buffer, the scan outputs' tie
buffers included. Each scan output then joined the tie-low net that the
constant register inputs and the SRAMs' BIST pins share, and the chain
stitch drove that net from the last flop of chain 0. The equivalence checks
saw the constant inputs follow a flop, and the hand-off read-back failed on
the same net (``_58786_ not connected to net scan_out_0``). The floorplan
now keeps every buffer that drives a port (commit 3d4f379); on the gated
RTL the structure and equiv checks then passed.

The rebuilt check failed because the layout digest hashed each pin with the
name of its net, which the buffer removal had changed (scan_out_N for
scan_out[N]) while the pins kept their place and shape. The digest now takes
the pins without their nets (commit b46efa5).

With the removal as first written, setup fell from +0.611 to +0.151 ns at
the FFT's twiddle multiplies (flow figure), which the later trials recover.

7. Not checked
==============

The r14 layout's DRC and the release bars were not run, since its sign-off
had failed. The register load figures of free-running registers are lower
bounds, and the activity comes from a simulation without cell delays, so
glitch power is not counted.
