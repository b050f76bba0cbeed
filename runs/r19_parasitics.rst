=====================================
Run r19: Parasitics of release 2.1
=====================================

1. Scope
========

Run r19 measures the parasitics on which release 2.1 was built, before any
setting changed. It reads the routed layout of run r18 (release 2.1, commit
3d11458 at 7 threads, final.def MD5 d0e66dec277415ca8195b7dc30a48326) and
that run's sign-off parasitics, and reruns the flow of 3d11458 once with the
via resistances alone set to the technology LEF's. The make targets named
below are those of the release 2.2 tree, run on the r18 build.

2. Wire values
==============

Every stage of the flow, the ECO stage and the placement case of
check-clock-skew sourced the platform's wire settings, and the hand-off SPEF
was extracted by the layout tool from the final database. The table sets the
platform's values beside the technology LEF's and those of sign-off's
routed extraction, fitted to the r18 layout by scripts/wire_table.py
(resistance in ohm/µm or ohm a cut, capacitance in fF/µm).

=============  =================  =================  =========================
Value          Platform           Technology LEF     Sign-off on r18
=============  =================  =================  =========================
Metal1 R, C    8.55, 0.0000001    0.84, 0.069        no signal wire
Metal2 R, C    2.54, 0.169        0.52, 0.093        0.445, 0.120
Metal3 R, C    1.54, 0.183        0.52, 0.092        0.444, 0.157
Metal4 R, C    0.631, 0.166       0.52, 0.092        0.437, 0.125
Metal5 R, C    0.684, 0.086       0.52, 0.089        0.441, 0.142
Placement      2.07, 0.173        none               0.47, 0.159 a tree µm
(signal)
Placement      2.49, 0.145        none               0.46, 0.118 a tree µm
(clock)
Via1 to Via4   2                  20                 20
TopVia1        0.4                4.0                4.0
TopVia2        0.22               2.2                2.2
Cont           not set            22                 22
=============  =================  =================  =========================

The LEF's capacitance is its area and edge terms at the minimum width. The
sign-off figures are least-squares fits over the nets without a rule
(39,979 data nets carry most of the wire); the fit of the resistance leaves
0.6 ohm rms a net with every cut at 20 ohms, so sign-off's extraction takes
the LEF's via resistance throughout.

``set_layer_rc`` writes its values into the technology layers of the
database, so every saved stage carried them: the r18 final database holds
Metal2 at 0.507 ohm a square (2.54 ohm/µm at 0.2 µm) and each cut of Via1 to
Via4 at 2 ohms, and the layout tool's extractor read the cuts from there.
``set_wire_rc`` lives in the session only. Sign-off reads the final DEF into
a fresh database with the LEF's values, and its extractor (OpenRCX) takes
each via's resistance from the via's definition in the LEF, whatever the cut
layer holds.

3. Identity
===========

make spef-identity compares each SPEF with sign-off's net by net, within
the rounding of six printed digits (scripts/spef_compare.py). On r18 every
pair differs:

===========================  ======  ====================  =====================  =====================
Pair                         Nets    Total C over          Coupled C over         Pins over in R
===========================  ======  ====================  =====================  =====================
Hand-off slow against        46,151  46,074 (worst 55 %)   44,913 (worst 100 %)   121,581 (worst 90 %)
sign-off slow
Hand-off typical             46,151  46,066                44,909                 121,581
Hand-off fast                46,151  46,056                44,906                 121,581
Flow nominal against         46,151  46,066                44,909                 121,581
sign-off typical
===========================  ======  ====================  =====================  =====================

The via resistance explains only part of it. The layout tool's extraction
with the LEF's via resistances still differed on every net in capacitance,
and by 0.5 % (median) to 22 % in resistance, and none of its four older
extraction versions matched. Sign-off's extractor run on the r18 final
DEF with the same rules reproduced sign-off's typical SPEF exactly (0 nets
over), and the same run with the platform's via resistances in a copy of
the LEF gave equal capacitance and resistance 90 % low. The difference is
therefore the extraction engine and the via resistance, and release 2.2
extracts with sign-off's extractor.

With sign-off's SPEF read into the flow's timer, one corner a session,
register endpoints agree with sign-off's slack within 2 ps in 16 of 22
groups. The output ports read about 108 ps (slow) and 49 ps (fast) worse
in the flow, on both setup and hold, and six CORDIC endpoints up to 95 ps
worse in setup (make slack-identity). Both are timer differences on the
pessimistic side, and their cause was not found.

4. Estimates
============

make estimate-correlation CORRELATION_WIRES=platform settings times the
final netlist on the placement estimate and on the global-route estimate
of the flow's routing settings, and compares each load pin and endpoint with
sign-off's parasitics of the same layout. The error is the estimate minus
sign-off, taken from the same netlist and placement, so it belongs to the
method alone. Figures are in ps; "near" endpoints have less than 0.2 ns of
hold slack in sign-off.

=================================  ===========  ======  ======  ======  ===============
Quantity, method, corner           Class        Median  P1      P99     Optimistic P99
=================================  ===========  ======  ======  ======  ===============
Wire delay, global route, slow     reset        -3.5    -32     -0.8    32
Wire delay, global route, slow     clock above  -2.3    -14     0.6     14
Wire delay, placement, slow        reset        -3.0    -14     6.6     14
Transition, global route, slow     reset        13      -27     37      27
Transition, global route, slow     scan_en      0.6     -83     32      83
Transition, placement, slow        reset        16      -6.7    50      6.7
Hold, global route, fast, near     other        2.3     -47     55      55
Hold, global route, fast, near     scan data    2.4     -37     48      48
Hold, global route, fast, near     input port   -14     -72     12      12
Hold, global route, fast, near     SRAM input   20      -6.6    107     107
Hold, global route, fast, near     crossing     17      -1.6    57      57
Setup, global route, slow, near    other        16      -56     144     144
=================================  ===========  ======  ======  ======  ===============

By via count, the reset nets with 50 vias or more carry the tail: their
wire delay at slow reads up to 163 ps short on global routes. The clock
stage's own global routes (clock.odb) read the SRAM clock lead within 1 ps
of sign-off at slow and 12 ps at fast, and the cfg_clk copy lead 128 ps
high at slow and 42 ps high at fast; the route stage's root chain
correction took part of that back.

The full tables, by class and by via count, and the 20 worst pins and
endpoints of each class are in runs/r19_estimates/, as make
estimate-correlation wrote them (summary.rst, statistics.tsv, worst.tsv).

5. Hold buffers
===============

make hold-buffer-classes traces each hold buffer to the path it serves (the
first class that applies, in the order of the table).

===============  ==================  ==================  ====================
Class            r18 clock stage     r18 final           LEF vias, final
===============  ==================  ==================  ====================
Input ports      178                 181                 161
SRAM inputs      381                 482                 22
Clock crossings  208                 216                 1,323
Scan data        77                  81                  114
Others           58                  62                  136
All              902                 1,022               1,736
===============  ==================  ==================  ====================

The rerun of 3d11458 with only the via resistances at the LEF's (final.def
of that run not kept) gave 1,736 hold buffers, 1,200 of them at the clock
stage. The tenfold via resistance slowed the core_clk tree (insertion 0.62
to 0.73 ns at fast on the clock stage's estimate) and left the cfg_clk root
chain, which is short wire, as it was. The chain was matched at the slow
corner to 1.2 ns, so the copy lead at the fast corner fell to 0.457 ns,
under the 0.50 ns that the parameter copy needs, and hold repair put 1,323
buffers on the crossings. The SRAM clock leads grew with the tree, which
took the SRAM input class from 482 to 22.

Release 2.1's 144 input-port buffers (181 with the scan inputs) all came at
the clock stage's repair, 164 of them on s_axis_tdata. The mean clock
arrival that the input delays count from moved by 2 to 4 ps between
releases 2.0 and 2.1, so it does not explain them. Sign-off reads +0.13 to
+0.19 ns of hold on the 16 s_axis_tdata bits that have none, and the
clock-stage database timed on placement estimates reads the unbuffered bits
at +0.14 ns, so the buffers are not needed in sign-off's view. The likely
cause is the clock stage's global-route estimate of the spaced clock nets,
which read hold on those paths worse than sign-off. It was not confirmed
by a rerun without the rule.

6. Findings
===========

- The flow's wires were the platform's, with a tenth of the via resistance
  and per-layer values that differ from sign-off's extraction by up to five
  times, and its extraction engine was not sign-off's.
- The copy lead was set at the slow corner, where the parameter copy does
  not need it, and fell under its floor at the fast corner as soon as the
  clock tree's wires were read right.
- The global-route estimate is within a few ps of sign-off in wire delay on
  nets without a rule, but the reset nets with many vias read short.
