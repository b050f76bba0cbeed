=====================================
Run r17: Noise cures on the trees
=====================================

1. Scope
========

Run r16 measured the noise on the trees of release 2.0: the router's estimate
put 234 reset nets over 0.30 of the supply (worst 0.672), 799 reset nets had
a coupled share over 0.30 (worst 0.681), and 471 of the 501 clock nets above
the leaves had no spacing rule. Run r17 is the set of trials that led to the
flow of release 2.1. Each was judged first on global routes, where the
router's estimate is read, and then on the extracted wires, where the coupled
share is read, with ``make tree-noise`` pointed at the trial's database and
the flow's slow SPEF. The trials ran at 4 to 8 threads from the placement or
the clock database of release 2.0's flow, and three of them were taken on to
sign-off's parasitics, slack and electrical checks. Figures are the flow's
unless marked as sign-off's.

2. What the estimate sees
=========================

Run r16 found the estimate to be 0.85 of the wire's share of the net's
capacitance (the bound), times (τ/t)(1 − exp(−t/τ)), with τ the driver's
holding time constant and t an aggressor edge of 77.5 ps at the slow corner.
It reads neither the coupling of the SPEF nor the spacing of the wires. The
trials below confirm this from the other side. To meet 0.30 on a bound of
0.75 the driver must hold the net within about 34 ps, which the largest tree
buffer (sg13g2_buf_16) does on some 0.05 pF, about 200 µm of wire. The
upper levels of both reset trees span 300 to 2,700 µm, because the fanout
limit of eight and the limit of eight levels fix how far each level must
reach across the die.

3. Spacing rules (attempt A)
============================

Route-only trials on release 2.0's clock database, with a rule on every net
of the two reset trees and the rest of the flow unchanged (no clock rule, no
sizing):

==========================  ============  ===========  ===========  =========  =======
Rule on the reset nets      Estimate      Over 0.62    Coupled      Worst      Hold
                            over 0.30                  over 0.30    coupled    buffers
==========================  ============  ===========  ===========  =========  =======
none (release 2.0, r16)     234           13           786          0.674      820
3 × spacing                 214           13           295          0.581      812
3 × spacing, 2 × width      not read      not read     9            0.391      830
5 × spacing                 not read      not read     2            0.374      998
==========================  ============  ===========  ===========  =========  =======

Spacing cures the coupling and leaves the estimate where it was, as section 2
predicts. The coupled share here counts the 1,167 nets of the two trees
below the selects (run r16's 799 also counts the feed nets ahead of them).
Six times the spacing, tried once in the full flow of section 7, cost setup
(+0.225 ns in the flow) and took the hold buffers to 1,198, and was not taken
further.

4. Drive (attempt B)
====================

On global routes of the same database, tree drivers of nets over 0.30 took
the next buffer size, round by round, until none was over or every one was
the largest:

==============================  =========  =========  =====  ============
Global routes                   Over 0.30  Over 0.62  Worst  Area added
==============================  =========  =========  =====  ============
as built (release 2.0)          241        18         0.668  -
sized by the estimate           84         1          0.620  6,267 µm²
==============================  =========  =========  =====  ============

Growing a driver also loads the level above it, whose driver then grows in
the next round, so the sizing ends in five rounds with 162 sg13g2_buf_16 and
22 sg13g2_buf_8 in the core tree. The nets left over are the upper levels
and some long leaves.

5. Shorter nets (attempt C)
===========================

Two ways of cutting the nets were tried, within the limit of eight levels.

- Fanout 4 above the leaves. The core reset tree was rebuilt on global routes
  with leaves of eight and groups of four above them (1,280 buffers in 6
  levels and the root, against 1,099 in 5), then sized as in section 4. It
  left 72 nets over 0.30 and 3 over 0.62 (worst 0.651), against 71 over 0.30
  for the sizing alone in the same flow. More, shorter nets at each level
  brought no gain, because the levels that still cross the die are as long
  as before.
- Reset leaves cut to a half perimeter of 120 µm. Some leaves of eight run up
  to 1,058 µm of wire along the SRAM banks, and they hold the worst coupling
  of the leaves. Cutting them added 92 leaf buffers and one level to the cfg
  reset tree. The changed placement led the clock tree builder to a deeper
  core_clk tree (registers 6 to 11 levels deep, against 5 to 9), whose
  insertion rose from 1.37 to 1.54 ns at the slow corner. The cfg_clk copy
  lead fell to 0.499 ns at the fast corner, under its target, and the hold
  buffers rose to 1,608 to 1,661. The leaf cut was dropped, and the long
  leaves got twice the width instead.

6. Clock spacing rule
=====================

The tree builder gives its own rule to the upper half of its levels (30 of
the 501 nets above the leaves in release 2.0). Release 2.1 gives every clock
net above the leaves, gate outputs and the root chain included, twice the
spacing before the SRAM clock taps are chosen on global routes. With the
rule, the hold buffers after the tree stage rose from 744 to 902, and the
SRAM leads stayed within 0.01 ns of release 2.0's. In the release layout
144 hold buffers stand between input port buffers and the NAND gates
behind them, against 9 in release 2.0, and 97 on scan data inputs, against
56. The builder's own rule on the upper levels and the flow's
on the rest gave the same tree as the flow's rule on all of them.

7. The flow of release 2.1
==========================

The trials of the full flow, from placement to GDS, are below. Each had
twice the clock spacing above the leaves, five times the spacing on the
reset nets below the trunk and the sizing of section 4 on global routes and
again on the extracted wires, and the reset nets still coupled over 0.30
after the repairs were routed again once. The trunk is tree levels 0 and 1,
the root buffer's net and the nets ahead of the selects.

====  ========================================  =========  =========  =======  =======  ==============
No.   Reset rule, sizing limit                  Estimate   Coupled    Hold     Area     Sign-off
                                                over 0.30  over 0.30  buffers  µm²      electrical
====  ========================================  =========  =========  =======  =======  ==============
t1    leaves 2 × width, others 1 ×; buf_16      66         0          1,089    890,332  FAIL, 0.89 ns
t2    all 2 × width; buf_16                     93         0          1,037    890,139  FAIL, 0.73 ns
t3    all 2 × width; buf_8 at every level       181        1          1,041    886,536  PASS
t4    all 2 × width; buf_8 at levels 0 to 2     128        1          1,002    889,433  FAIL, 0.69 ns
t5    all 2 × width; buf_8 at levels 0 to 3     173        0          1,029    887,060  FAIL, 0.66 ns
t6    t4 with the trunk at 2 × spacing and      not read   7          1,031    890,644  not run
      buf_8 at level 2 alone
t7    t6 with the trunk at 3 × spacing          121        0          1,022    889,784  PASS
====  ========================================  =========  =========  =======  =======  ==============

Sign-off's slack check passed on every trial it ran on, with setup from
+0.479 to +0.511 ns and hold from +0.045 to +0.053 ns on t2 to t5 and t7. The one coupled net of t3 is a 4.8 µm
net between two hold buffers of the core reset's feed, whose 0.37 fF of
coupling lies at the cell pins. In t4 it was the cfg_rst_n port's net at
0.619.

With sg13g2_buf_16 inputs on the level-1 nets, sign-off read up to 0.89 ns of
transition at the level-2 buffers' inputs, over the limit of 0.64 ns, where
the flow read 0.36 ns. The flow takes each via cut at 2 ohms from the
platform's wire settings, and sign-off at the 20 ohms of the technology LEF.
The reset nets' rules add layer changes (the level-1 net carried about 150
vias against 57 in release 2.0), so the flow's view of these nets was far
too fast. A trial of the full flow with 20 ohms a cut moved every clock and
data path as well and took the hold buffers to 1,790, so the via resistance
of the flow is left for a later release. On the layout of t5, sign-off's
parasitics put the level-2 inputs at 0.657 ns with sg13g2_buf_8 there and
0.575 ns with sg13g2_buf_4, which left the level-2 nets' own far end at
0.695 ns, and the level-1 driver's size changed nothing, so the level-1
nets' wire decides. Twice the width halves the wire's resistance; three
times the spacing on the trunk against five left it under the limit with
sg13g2_buf_8 at level 2 in t7, whose layout is the release's (run r18). Its
worst transition at slow is 0.632 ns, on a data pin, and the level-2 inputs
read 0.514 ns at the typical corner.

8. Result
=========

The estimate target of 0.30 is missed after the three attempts. Spacing
does not move it, drive takes it from 234 nets to 66 at best (t1) and to 121
in the release, where the transition limit holds the level-2 buffers at
sg13g2_buf_8, and shorter nets within eight levels bring no gain. The router's own warning
starts at 0.62 of the supply, and no net of the release 2.1 trials was over
it. The coupled share of every reset net and the spacing rule of every clock
net above the leaves are met. The release run (run r18) gives the figures of
the release layout.
