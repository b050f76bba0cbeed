=====================================
Run r25: Release 3.0
=====================================

1. Scope
========

Release 3.0 is the 150 MHz grade of the block: core_clk at 6.67 ns and
cfg_clk at 13.34 ns at the slow corner, with the RTL, testbench, vectors,
pins, outline and abstract of release 2.2. Run r25 is the release run:
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 93b0bde
at 7 threads, followed by ``signoff run signoff/az_focuser.toml --release
--out build/signoff_release`` on the same build and ``make own-checks-bad``.
The measurement before any change is run r22 (runs/r22_measure.rst), and
the trials are runs r23 and r24 (section 3). final.def MD5
753df0809fb5ae176eb691f329ed3834.

2. Verdicts
===========

The sign-off run of ``make signoff`` gave the lines below (excerpt), and its
summary shows every own check passing but tree-noise, slack-identity and
estimate-correlation.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 317 s
   PASS  electrical   19 of 19 items passed, 299 s
   PASS  power        4 of 4 items passed, 640 s
   PASS  routing      6 of 6 items passed, 789 s
   PASS  drc          3 of 3 items passed, 4147 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 264 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8.8968e+05 power_mw=79.623 period_ns=6.67
            setup_slack_ns=0.34453 hold_slack_ns=0.026825 ...
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, levels, record

   tree-noise                   FAIL   build/checks/logs/tree-noise.log
   figure-targets               pass   build/checks/logs/figure-targets.log
   spef-identity                pass   build/checks/logs/spef-identity.log
   slack-identity               FAIL   build/checks/logs/slack-identity.log
   estimate-correlation         FAIL   build/checks/logs/estimate-correlation.log
   signoff run                  pass   build/checks/signoff.log

The other own checks (handoff, check-hold-buffers, check-keepout,
check-clock-skew, power-sources, scan-shift, xprop, stall-run,
handoff-readback, port-timing, lef-summary, metal-density, mutant-proofs,
hold-buffer-target, planned-trees, datapath-bounds, check-cells,
check-floorplan) passed. The three misses are listed in tb/pending (sections
7 and 9). The sign-off command takes a row of the project's own as the
project's and does not fail on it, so its verdicts do not show the misses,
and release 3.0 is not signed off on them.

The first release-bar run on the same build (``signoff run
signoff/az_focuser.toml --release --out build/signoff_release``) ended in
SIGNOFF FAIL on its mutants check, which could not start its bench
("prlimit: failed to execute .../mutants/bench0/test=long_stalls.sh: Text
file busy") while ``make own-checks-bad`` ran beside it; every other check
passed, drc 3 of 3 in 1,287 s and record 17 of 17. It was run again on the
same build with nothing beside it:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 579 s
   PASS  drc          3 of 3 items passed, 1171 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 225 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 32 passed; not applicable: frozen, levels

``make own-checks-bad`` on the same build: 28 of its 29 targets failed on
their bad inputs as they should. tree-noise-bad missed: its fixed driver
(core_reset_tree_4_72) reads 0.193 when weakened on this layout, where its
net is short. Commit 4df9534 makes the bad input weaken the core reset tree
buffer with the longest net, found on the layout; on the same build that is
core_reset_tree_0_0, whose net goes to 0.647, and the check then failed as
it should.

3. Trials and what failed
=========================

======  ========  ==================================================  ==============================================
Run     Commit    What it tried                                       Outcome
======  ========  ==================================================  ==============================================
r23     8220f94   scan inputs counted from the clock of their         sign-off (timing, electrical, clocks,
                  chain's first flop, lockups beside the last         routing, power): setup +0.331 ns, hold
                  cfg_clk flop, output budgets restated on            +0.024 ns, 80.22 mW, all pass; the first
                  extracted wires                                     start stopped at placement on ODB-0369 (a
                                                                      scan input buffer kept from repair could not
                                                                      be connected), and the kept buffers were
                                                                      dropped; make estimate-correlation failed
                                                                      three limits (below)
r24     b6f60d9   setup margin 0.21 ns before routing; the clock      make signoff: setup +0.438 ns, hold
                  stage's leads judged on its own report; SRAM        +0.029 ns, 315 hold buffers, 891,221 µm²;
                  lead window derived again                           FAIL routing (two Metal2 spacing faults on
                                                                      one net, _25025_, that the layout tool's
                                                                      router did not report); stopped during its
                                                                      DRC run once r25 had started
r25     93b0bde   the layout tool's timer set as sign-off's (a        the release (section 2)
                  gate's inputs with shared fan-in no longer timed
                  as switching together)
======  ========  ==================================================  ==============================================

make estimate-correlation on the layout of r23 failed three limits: the
global-route estimate read setup up to 0.190 ns better than sign-off at the
99th percentile of the near endpoints (margin 0.18 ns), and the clock
stage's SRAM clock lead and copy lead at the fast corner were 68 and 92 ps
off sign-off. The setup margin before routing became 0.21 ns (0.190 ns and
the guard of 0.02 ns). The lead errors were the measurement's: the check
routed the clock stage's database again globally in a session of one
corner, which read the core_clk tree 80 ps later at the fast corner than
the stage itself (0.667 against 0.585 ns) and than sign-off on the routed
layout (0.583 ns); on r22b's layout the same session was 21 ps off. The
stage's own figures after its last repair (reports/clock_clocks.rpt) were
within 8 ps (SRAM lead) and 1 ps (copy lead) of sign-off, and the limit is
now judged on them (scripts/stage_clocks.py); the one-corner rows stay in
the tables.

A change to the trees' noise sizing, drafted after the flow's own final
report of r25 read three level-3 inputs of the core reset tree at 0.71 ns
(the drivers were sized after the loads gave a size back), was not run and
is not in the release: sign-off's electrical check reads those pins under
the 0.64 ns limit and passes (section 8).

4. Changes, the paths they fixed and their cost
===============================================

No RTL changed: the function, the pipeline and the latency from input to
output are release 2.2's (run r22). The table gives each change with the
paths that it fixed and what it cost; area and power are sign-off's on the
layouts named.

======================================  =========================================  ==================================
Change                                  Paths fixed                                Cost
======================================  =========================================  ==================================
synthesis at 6.67 ns (the constraints   the twiddle and reramp multiplies:         +710 logic cells, +6,494 µm² at
alone)                                  −0.233 ns on release 2.2's layout, +0.437  synthesis, utilization 52.62 % to
                                        ns at sign-off routed (r22b)               52.92 %, +0.35 mW (r22b)
scan inputs from the clock of their     scan_in[0], [4] to [7] into core_clk       none; 6 hold buffers on scan_in at
chain's first flop; chains 1 to 3 take  flops: +0.072 ns (r22b) to +0.63 ns and    the fast corner
every cfg_clk flop                      more (r25); port_buffers (scan_in[6] and
                                        [7] lost their buffers to setup repair in
                                        r22b)
lockup flops started beside the last    cfg_clk to lockup: +0.311 (r22b) to        none
cfg_clk flop of their chain             +0.465 ns (r25); 26 to 70 µm from that
                                        flop, 249 to 368 µm from the next
output budgets restated once the wires  the flow's output ports, 46 to 107 ps      none
are extracted                           pessimistic, now within 1.5 ps
setup margin 0.21 ns before routing     covers the global-route estimate's error   more sizing: worst setup +0.331
(0.18 ns)                               at 6.67 ns (0.190 ns at the 99th           (r23) to +0.438 ns (r24)
                                        percentile)
the layout tool's timer as sign-off's   CORDIC setup ends up to 116 ps and AXI4-   hold buffers 315 (r24) to 559
(no joint switching of inputs)          Lite write data hold 7 ps pessimistic in   (r25), 2,615 to 4,561 µm²; setup
                                        the flow                                   +0.438 to +0.345 ns
SRAM clock lead window derived again    check-clock-skew at 6.67 ns: the mean      none
(0.0 to 1.0 ns at slow)                 lead of about 0.6 to 0.7 ns that the taps
                                        within reach give
======================================  =========================================  ==================================

Against r24 the hold buffers rose from 315 to 559: on SRAM inputs from 38
to 286 and on the s_axis_tdata inputs from 0 to 41, while the crossings
fell from 194 to 169 (section 6). The clock stage of r25 hung the FFT stage
1 delay-line SRAMs on taps that lead by 0.45 and 0.48 ns at slow (0.17 and
0.19 ns at fast), against 0.61 ns (0.25 ns) in r24, so their inputs needed
more hold delay; the timer setting changes which nets the timing-driven
placement and the clock stage see as critical, and with them the taps.
All 559 stay under the target of 1,100 and 1.0 %.

5. Setup by path class
======================

``make path-classes`` on sign-off's slow parasitics (the full table and the
three worst paths of each class are in runs/r25_paths/): worst slack in ns,
before (release 2.2's layout unrepaired at 6.67 ns, and r22b routed with
release 2.2's flow) and after (r25).

====================  ===================  =========  =========
Class                 r21 at 6.67 ns       r22b       r25
====================  ===================  =========  =========
inside a unit         −0.233 (21 failing)  +0.471     +0.358
between units         −0.085 (2)           +0.436     +0.344
SRAM read capture     over +0.7            +0.962     +0.599
SRAM inputs           over +0.7            +3.817     over +0.8
cfg_clk to core_clk   over +0.7            over +0.8  over +0.8
cfg_clk to lockup     +0.140               +0.311     +0.465
core_clk to cfg_clk   over +0.7            over +0.8  over +0.8
ports                 −0.080 (1)           +0.072     +0.472
resets (recovery)     over +0.7            +2.517     over +0.8
====================  ===================  =========  =========

r22b's ports figure is sign-off's (scan_in[5]); the flow's timer read those
paths better. No endpoint of r25 is under the flow's aim of +0.20 ns; 277
are within 0.8 ns, 13 of them between +0.30 and +0.40 ns. The paths that
bind are still the FFT twiddle multiplies, the stage 3 to stage 4 butterfly
input and the reramp multiply (25 to 40 cells, 5.2 to 5.4 ns of data delay,
1 % of it in wire). The worst SRAM read capture carries one hold buffer
(sg13g2_buf_1, 0.29 ns of the path) between the macro's A_DOUT[2] and its
capture register, on the stage 1 delay line, whose SRAM leads by 0.45 ns. The
worst port path is s_axil_araddr[6] to s_axil_rdata (+0.472 ns), through 21
buffers, most of them hold buffers.

6. Hold buffers
===============

``make hold-buffer-classes`` (scripts/hold_buffer_classes.py) on r25:

==============  ===============  ===========  =====  =====
Class           Kind             Clock stage  Final  Area
==============  ===============  ===========  =====  =====
input port      s_axis_tdata[*]  0            41     299
input port      scan_in[*]       0            6      45
SRAM input      –                4            286    2319
clock crossing  –                8            169    1475
scan data       –                0            24     176
other           register D       2            29     214
other           logic            4            4      33
all             –                18           559    4561
==============  ===============  ===========  =====  =====

559 hold buffers in 225 chains of at most 22, 0.51 % of the cell area
(make hold-buffer-target: limit 1,100 and 1.0 %). 541 of them were placed
after routing, on the extracted wires. Release 2.2 held 252, r24 315 (SRAM
inputs 38, crossings 194, scan data 39, other 40, scan inputs 4). The
start_level register's D pin carries 8 of them and the branch from the
strip control's held flags 9.

7. Clock and planned trees
==========================

=================  ==================================================  =========================
Tree               r25 (make planned-trees, check-clock-skew)          Target
=================  ==================================================  =========================
scan_en            1,187 buffers in 6 levels to 8,261 pins             at most 1,300, 6 levels
core reset         1,101 buffers, 7 cells deep to 7,677 pins;          at most 8 levels
                   recovery +3.006 ns slow, removal +0.789 ns fast
cfg reset          68 buffers, 5 cells deep to 464 pins; recovery      at most 8 levels
                   +11.118 ns slow, removal +0.492 ns fast
core_clk           1,511 tree cells, 27,612 µm², registers 5 to 8
                   levels deep; insertion 1.30 ns slow, 0.59 ns fast
cfg_clk            144 tree cells, 4,516 µm², 22 levels; insertion
                   2.76 ns slow, 1.16 ns fast
copy lead          0.563 ns at fast, 1.318 ns at slow                  at least 0.50 ns at fast
SRAM clock lead    0.612 ns at slow (0.452 to 0.735 by pin), 0.264 ns  0.0 to 1.0 ns at slow
                   at fast
lockup flops       3, 26 to 70 µm from their chain's last cfg_clk
                   flop, 249 to 368 µm from the next flop
=================  ==================================================  =========================

make tree-noise: every reset net's coupled share is at most 0.177 on
sign-off's parasitics, and 480 of 480 clock nets above the leaves carry a
spacing rule. The router's noise estimate is over 0.30 of the supply on 73
reset nets, worst 0.569 (core_reset_tree_4_48_net), under the router's own
warning level of 0.62 (release 2.2: 67 nets, worst 0.626); the miss stays
listed in tb/pending.

8. Worst paths and electrical
=============================

Sign-off's two worst ends of each mode, corner and side (ns):

.. code-block:: text

   func  slow setup +0.345 u_fft.u_stage4.u_bf2i.out_re[19]/D        <- u_fft.u_stage3.g_twiddle.u_twiddle.bypass/Q
   func  slow setup +0.351 u_fft.u_stage4.u_bf2i.feedback_im[19]/D   <- u_fft.u_stage3.g_twiddle.u_twiddle.bypass/Q
   func  slow hold  +0.048 u_front.g_bank[1].u_bank.u_macro/A_DIN[27] <- u_front.u_writer.g_bank[1].second_half[3]/Q
   func  fast setup +1.675 u_back.u_stream_out.m_axis_tuser[1]/D     <- m_axis_tready
   func  fast hold  +0.027 u_front.g_bank[2].u_bank.u_macro/A_DIN[29] <- u_front.u_writer.g_bank[2].second_half[5]/Q
   func  fast hold  +0.030 u_fft.u_stage1.u_bf2i ... u_macro/A_DIN[2] <- u_fft.u_stage1.u_bf2i ... write_word[2]/Q
   shift slow setup +4.095 u_regs.s_axil_wready/D (max delay)         <- core_rst_n
   shift slow hold  +0.048 u_front.g_bank[1].u_bank.u_macro/A_DIN[27] <- u_front.u_writer.g_bank[1].second_half[3]/Q
   shift fast setup +5.515 u_regs.s_axil_wready/D (max delay)         <- core_rst_n
   shift fast hold  +0.027 u_front.g_bank[2].u_bank.u_macro/A_DIN[29] <- u_front.u_writer.g_bank[2].second_half[5]/Q

In shift mode the reset inputs are bounded at 6.67 ns (design review R33) and
keep +4.095 ns at slow. Sign-off's electrical check passed 19 of 19 items
with the clock network's limit at 0.33 ns. The flow's own final report read
three level-3 inputs of the core reset tree (core_reset_tree_3_60, _61 and
_64, driven by core_reset_tree_2_8, an sg13g2_buf_16 that drives eight
sg13g2_buf_16) at 0.64 to 0.71 ns; sign-off reads them under 0.64 ns. The
difference is not explained.

9. Identity and estimates
=========================

make spef-identity: the hand-off SPEF at slow, typical and fast and the
flow's nominal extraction equal sign-off's parasitics on all 46,044 nets.

make slack-identity (the flow's timer on sign-off's parasitics, one corner a
session, the worst 200 endpoints of each check): 3 endpoints over 2 ps, all
at slow and pessimistic in the flow, where release 2.2 had 771. The output
ports now agree within 1.3 ps (the output budgets restated as sign-off
counts the reference pin, run r22) and the CORDIC and AXI4-Lite ends within
2 ps (the layout tool's timer without joint switching of a gate's inputs,
run r23: with joint switching it read one CORDIC end 116 ps and the write
data hold ends 7 ps worse). Left: the read capture of the FFT stage 1
delay line's capture[2], behind a hold buffer, 4.1 ps, and two recovery ends
of FFT stage 3, 2.1 ps. Listed in tb/pending.

make estimate-correlation at 6.67 ns: the setup margin of 0.21 ns covers
the global-route estimate's optimistic error at the 99th percentile (0.180 ns
on the near register ends, 0.160 ns on the input ports); the tree buffers'
inputs read at most 0.026 ns (reset) and 0.016 ns (clock) under sign-off,
within the room of 0.14 and 0.033 ns; the clock tree stage's own report reads
the copy lead at fast 19.3 ps and the mean SRAM clock lead 21.3 ps off
sign-off, against 20 ps (miss, listed in tb/pending). At slow the stage read
the copy lead 113 ps over sign-off; the copy lead is set at fast.

10. Pictures
============

.. image:: ../doc/images/az_focuser_layout.png
   :width: 600

.. image:: ../doc/images/az_focuser_trees.png
   :width: 600

The layout (routed DEF of r25, rendered by OpenROAD) and the clock gates and
planned trees over the die (make tree-picture on r25).

11. Not checked
===============

- The kit's density deck on the block (sign-off notes that density was not
  checked), capture at speed, the rtl check's 164 of 26,429 compare points
  that rest on 20,000 random cycles, and the power of the FFT's register
  delay lines.
- The SRAM clock lead window's lower edge of 0.0 ns at slow rests on run
  r22's read captures; in r25 one read capture behind a hold buffer keeps
  +0.60 ns at a lead of 0.45 ns, about +0.15 ns at no lead.
- No flow step runs a router checker other than the layout tool's, which
  did not report the two Metal2 spacing faults of trial r24.
- The start_level register's hold chain was not moved wholly onto the held
  branch.
- The test-mode reset case of the locked testbench turns every assertion off
  around its pulse.
