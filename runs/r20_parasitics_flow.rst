=======================================
Run r20: The flow on its own parasitics
=======================================

1. Scope
========

Run r20 is the series of full flows, at 7 threads from the synthesized
netlist of release 2.1, that took the flow from the platform's wire settings
to its own, with the findings of run r19. Each trial adds to the one before
it. Trials C and E were judged by ``signoff run --only
parasitics,slack,electrical,clocks`` (E with routing too) and by the own
checks named below; the others by the flow's reports.

2. Trials
=========

=====  =============================================  =======  ======  ======  =========  ==========================
Trial  Change                                         Hold     Setup   Hold    Cell area  Note
                                                      buffers  (ns)    (ns)    (µm²)
=====  =============================================  =======  ======  ======  =========  ==========================
r19    release 2.1's flow, via resistances at the     1,736    +0.500  +0.001  895,715    copy lead 0.457 ns at fast
       LEF's only                                              flow    flow               in the flow
A      fitted wire settings (placement values for     1,368    +0.395  +0.006  891,320    2 pins over the transition
       signal and clock, one set of layer values),             flow    flow               limit, core reset tree
       LEF vias                                                                           0.665 ns
B      A, and the cfg_clk chain matched at the fast   1,192    +0.513  +0.001  892,358    5 pins over, a level-1
       corner on global routes (0.57 ns)                       flow    flow               reset net 0.69 ns in
                                                                                          sign-off's extraction
C      B, sign-off's extractor in the flow, level 1   731      +0.557  +0.049  883,932    section 3
       of the planned trees in about equal groups,
       loads grown for noise shrink again
D      C, hold margins at the 99th percentile of the  1,874    +0.566  +0.060  894,893    1,539 at the clock stage
       estimate error on the estimate stages                   flow    flow
E      C, hold repaired on extracted wires alone,     257      +0.576  +0.032  883,045    section 3
       with a margin of 0.022 ns
F      E with the margins of setup.tcl as committed   436      +0.569  +0.007  882,638    same taps and chain as E
                                                               flow    flow
G      F, the clock tree stage's decisions on layer   252      +0.566  +0.032  882,027    the release layout
       values fitted to the clock nets                                                    (run r21)
=====  =============================================  =======  ======  ======  =========  ==========================

Setup and hold are sign-off's where it ran (C, E, G) and the flow's, with
its margins, where marked. Hold is at the fast corner.

3. Findings
===========

Trial A moved the flow to the fitted values and the LEF's vias. Its reset
tree reached 0.665 ns at one level-2 input, because the level-1 net that
feeds it spans half the die with eight loads and about 130 vias (3 kohm of
cuts at 20 ohms each), which the platform's 2 ohms had hidden.

Trial B matched the cfg_clk chain at the fast corner. The clock stage then
added 864 hold buffers against 902 in release 2.1, and the copy lead in
sign-off's parasitics was 0.577 ns at fast.

Trial C put sign-off's extractor into the flow. The flow's routed extraction
and the hand-off SPEF then equalled sign-off's on every net (make
spef-identity passed at slow, typical and fast). Without its margins, the
flow's routed slack of the worst 200 register endpoints came within 2 ps of
sign-off's in 10 of 14 groups (make slack-identity). Seven CORDIC setup ends
at slow read up to 90 ps worse in the flow and 40 hold ends behind input
ports up to 7.8 ps worse at slow, and every output port reads about 107 ps
worse at slow and 46 ps at fast in both setup and hold. These are the layout
tool's timer against sign-off's on equal parasitics, all on the flow's
pessimistic side. Level 1 of each planned tree now splits its loads
into about as many groups as each holds (four groups of four for the core
reset tree), which took the core reset tree's worst transition in sign-off
to 0.470 ns. The router's noise estimate fell to 65 nets over 0.30 (worst
0.593).

make estimate-correlation on C gave the errors on which the margins of
release 2.2 rest (ps, estimate minus sign-off; near: within 0.2 ns of hold
or 1 ns of setup in sign-off):

=================================  ===========  ======  ======  ======  ===============
Quantity, method, corner           Class        Median  P1      P99     Optimistic P99
=================================  ===========  ======  ======  ======  ===============
Hold, global route, fast, near     other        1.7     -34     73      73
Hold, global route, fast, near     scan data    1.3     -51     43      43
Hold, global route, fast, near     input port   -61     -85     22      22
Hold, global route, fast, near     SRAM input   55      8.6     137     137
Hold, global route, fast, near     crossing     27      -32     96      96
Setup, global route, slow, near    other        70      3.9     162     162
Wire delay, global route, fast     other        0.1     -2.6    3.1     2.6
Transition, global route, slow     other        -4.4    -52     27      52
=================================  ===========  ======  ======  ======  ===============

The global-route estimate times the core_clk tree's register clock pins
75 ps late at the fast corner (median; 60 ps at the first buffers), because
the clock nets above the leaves run at twice the spacing and sign-off reads
18 to 30 % less capacitance on them than the layer values fitted to the nets
without a rule give. Wire delays on the nets without a rule are within a few
picoseconds. The clock stage's database read the SRAM clock lead 31.6 ps
and the copy lead 23.8 ps earlier than sign-off at fast, over the target of
20 ps. Timed with layer values fitted to the clock nets, the same database
read them 14.8 ps and 8.7 ps off.

Trial D set the hold margins on the estimate stages to the measured 99th
percentiles plus a guard (0.085, 0.11 and 0.15 ns) and took the clock stage
to 1,539 hold buffers. Trial E repaired hold on the extracted wires alone,
where the flow's parasitics are sign-off's: 21 hold buffers at the clock
stage (from the setup repair) and 257 in all, of which 185 sit on paths
from core_clk to cfg_clk, 36 at SRAM inputs and 10 on input ports. Sign-off
on E passed parasitics, slack, electrical, clocks and routing, with setup
+0.576 ns and hold +0.032 ns.

Trial F, with the margins as committed, kept E's taps and chain and took
436 hold buffers. Trial G took the clock stage's decisions on the layer
values fitted to the clock nets: its clock stage read the SRAM clock lead
and the copy lead at fast 9.4 ps and 6.8 ps from sign-off's figures on the
routed layout, within the 20 ps of the target, and the second launch
buffers then went to two SRAMs instead of one. It took 252 hold buffers,
and sign-off on it (parasitics, slack, electrical, clocks, routing) passed
with setup +0.566 ns and hold +0.032 ns. Its layout is the release's (run
r21, final.def MD5 dca3cfe0aabfd37c17c7382ca0982655 in both).
