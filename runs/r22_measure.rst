=======================================
Run r22: Release 2.2 at 6.67 ns
=======================================

1. Scope
========

Run r22 measures release 2.2 at the period of release 3.0 before any change
to the design or the flow. The constraints alone moved: core_clk 6.67 ns,
cfg_clk 13.34 ns, the reset bound 6.67 ns in both modes and the clock
network's transition limit 0.33 ns (commit b05804e, 7 threads). Scan flops,
clock gates, the planned trees, derates and uncertainty are those of the
release.

=====  =========================================================  ===============
Part   Netlist and flow                                           Reached
=====  =========================================================  ===============
r22a   release 2.2's synthesized netlist (run r21), flow of 2.2   clock tree stage,
                                                                  global route
r22b   release 2.2's RTL synthesized at 6.67 ns, flow of 2.2      routed; sign-off
                                                                  timing, electrical,
                                                                  clocks and power
r21    release 2.2's routed layout, unrepaired at 6.67 ns         sign-off's slow
                                                                  parasitics
=====  =========================================================  ===============

Endpoints by path class come from ``make path-classes``
(scripts/path_classes.tcl and .py): every setup path under a slack bound at
the slow corner in the functional mode, with the flow's hold margins off, by
unit and by class (register to register inside a unit, between units, SRAM
read capture, SRAM inputs, cfg_clk to core_clk, cfg_clk to a lockup flop,
core_clk to cfg_clk, ports, resets), with the logic depth, the cells and the
share of wire delay of the worst paths. Its tables for each part, with the
slack histograms and the three worst paths of each class, are in
runs/r22_paths/.

2. Synthesis at 6.67 ns
=======================

=====================================  ================  =================  ========
Figure                                 at 7.52 ns (r21)  at 6.67 ns (r22b)  Change
=====================================  ================  =================  ========
cells (synthesis's count)              37,171            37,795             +624
logic cells, registers, clock gates    36,204            36,914             +710
buffers                                958               872                −86
area with the macros, µm²              1,161,991         1,168,485          +6,494
synthesis's estimate of the layout     met, 0.17 ns      met, 0.11 ns
floorplan utilization                  52.62 %           52.92 %            +0.30
=====================================  ================  =================  ========

``make synth-compare`` gives the growth by block: the reramp +264 logic cells
(+2,422 µm²), FFT stage 1 +197 (+1,227), the deramp +132 (+1,212), FFT stage
2 +98 (+1,156), FFT stage 4 +38 (+755); stage 3 −31 and the rest within
±5. Registers, clock gates and macros are unchanged, and every register has
the same fate. The growth is the arithmetic mapped for speed: 237 more
sg13g2_inv_2, 147 more sg13g2_nand2b_1 and 146 more sg13g2_nor2b_1, against
215 fewer sg13g2_o21ai_1, and larger drives throughout (a21o_2, nand2_2,
nor2b_2, or2_2).

3. Clock tree stage on global routes
====================================

After the clock stage's own setup repair (margin 0.18 ns), timed on global
routes at the slow corner:

====================  ==============  ===================  ==================
Class                 r21 unrepaired  r22a (2.2 netlist)   r22b (synthesis at
                      on sign-off's                        6.67 ns)
                      parasitics
====================  ==============  ===================  ==================
inside a unit         −0.233 (21)     +0.223               +0.186
between units         −0.085 (2)      +0.411               no path under 0.5
cfg_clk to lockup     +0.140          +0.227               +0.299
ports                 −0.080 (1)      −0.042 (2)           +0.018
SRAM read, SRAM       none under      none under 0.5       none under 0.5
inputs, resets        0.7
====================  ==============  ===================  ==================

Worst slack in ns and, in brackets, the failing endpoints. The register
paths that bind are the complex multiplies: FFT twiddle multiplies of stages
1 to 3 (phasor register to the rounded sum, 28 to 35 cells, 5.1 to 5.7 ns of
data delay, 0 to 1 % of it in wire) and the reramp multiply. All ports under
the bound are scan inputs into core_clk flops (scan_in[0], [4] to [7]),
with no cell between: those chains hold no cfg_clk flop, while the
constraints counted every scan input from cfg_clk, whose tree is 1.4 ns
later at the slow corner.

The clock stage reads the clock trees within release 2.2's figures: core_clk
insertion 1.30 ns slow (0.59 fast), cfg_clk 2.68 ns (1.16), the cfg_clk tree
1.38 ns later at slow and 0.57 ns at fast; the SRAM clock pins lead by 0.58
to 0.75 ns at slow.

4. Routed at 6.67 ns (r22b)
===========================

The flow of release 2.2 routed the netlist of section 2 with 0 router
violations: 45,804 cells, 893,510 µm² of cells, 332 hold buffers (0.31 %).
Sign-off (``--only parasitics,slack,electrical,clocks,routing``):

=======================  =============  ==========================================================
Check                    Figure         Worst end
=======================  =============  ==========================================================
setup, slow, func        +0.072 ns      scan_in[5] to u_back.u_reramp.u_cordic.x_stage[4][14]/SCD
setup, register ends     +0.437 ns      u_back.u_reorder.sample_data[8] to u_back.u_reramp.u_cmul
                                        shift_re[14]
setup, cfg_clk to        +0.311 ns      u_regs.g_parameter[0].g_lane[3].stored[5] to scan_lockup_2
lockup
SRAM read capture        +0.962 ns      u_fft.u_stage1.u_bf2ii ... u_macro/A_DOUT[2] to capture[2]
SRAM inputs, setup       +3.817 ns      u_back.u_reorder.tok_kind[8][1] to the reorder SRAM's B_MEN
hold, fast               +0.020 ns      u_front.u_writer.g_bank[0].second_half[0] to bank 0 A_DIN[24]
output ports, setup      +1.154 ns      m_axis_tuser[3]
recovery                 +2.517 ns      core reset to u_fft.u_stage1 delay line
electrical               FAIL           port_buffers: scan_in[6] and scan_in[7] meet logic with no
                                        buffer between
clocks, slack,           PASS
parasitics, routing
=======================  =============  ==========================================================

The layout tool's timer on the same layout and sign-off's parasitics reads
+0.471 ns on the worst register path, 144 endpoints within 0.8 ns, none under
+0.20 ns. Setup repair had removed the input buffers of scan_in[6] and [7] to
save the last picoseconds of those port paths.

5. Output ports against sign-off
================================

On release 2.2's layout (run r21) with sign-off's parasitics, one output
port path (m_axis_tdata[0]) from the flow's timer beside sign-off's
(OpenSTA) parts only at the reference pin of the port budget. Data arrival
and the launch clock agree within 0.6 ps, and the uncertainty and output
delay are equal:

==================  ===========================  =================  ==================  ========
m_axis_tdata[0]     reference pin arrival, flow  common path        slack, flow |        flow less
                    | sign-off (ns)              pessimism, flow    sign-off (ns)        sign-off
==================  ===========================  =================  ==================  ========
slow, setup         1.3541 early | 1.4973 late   +0.0570            2.4142 | 2.5010     −86.8 ps
slow, hold          1.4966 late | 1.3547 early   −0.0570            0.4703 | 0.5546     −84.3 ps
fast, setup         0.5713 early | 0.6317 late   +0.0139            2.8915 | 2.9381     −46.6 ps
fast, hold          0.6315 late | 0.5716 early   −0.0139            0.1273 | 0.1733     −46.0 ps
==================  ===========================  =================  ==================  ========

Sign-off counts the reference pin's arrival on the launch side (late for
setup, early for hold), so both clock paths lie on one side and no common
path pessimism is removed. The layout tool counts it as a capture clock
(early for setup, late for hold) and removes the pessimism of the clock path
that it shares with the launching register. The difference is the 0.95 /
1.05 derate spread over the unshared part of the reference pin's clock path:
s_axis_tready, which shares least, reads 107.5 ps worse. Input delays with a
reference pin agree (0.03 ps on s_axil_rdata[0]). No setting of the layout
tool changes this (common path pessimism off, its mode, the min/max order).
Restating each output port group's delays as numbers against the reference
pin's late (setup) and early (hold) arrival closes the ports to 1.5 ps at
slow and 0.6 ps at fast, and leaves every register end as it was. The 1.5 ps
left is the reference pin itself, which the flow's session chooses a few
registers away from sign-off's. The register ends that differ (seven CORDIC
ends at slow, up to 91 ps) are not touched by it.

6. Cost of the candidate fixes
==============================

=========================================  ================  ==============  =====================
Fix                                        Area              Power           Taken
=========================================  ================  ==============  =====================
synthesis at 6.67 ns (section 2)           +6,494 µm² at     +0.35 mW        yes: every register
                                           synthesis,                        class then meets
                                           52.92 % at the                    +0.20 ns at sign-off
                                           floorplan
rebalance the twiddle multiplies           70 to 78 more     about 0.8 mW    no: not needed
(products registered in the first cycle,   flops each,       each
sum and rounding in the second)            about 4,500 µm²
                                           each
scan inputs counted from the clock of      none              none            yes
their chain's first flop
output budgets restated in the flow        none              none            yes
lockup flops started beside their chain's  none              none            yes
last cfg_clk flop
=========================================  ================  ==============  =====================

The multiply rebalance registers four products of 25 to 29 bits in place of
two sums kept at 15 to 19 bits (the twiddle multiplies of FFT stages 1 to
3). The three would take about 13,500 µm², over the 9,200 µm² that the utilization band leaves (52.62 % to
53.0 %), and the synthesis of section 2 already takes 0.30 points of it. No
register rank, multiply rebalance or other RTL change is made in release
3.0: the register paths keep +0.437 ns at sign-off with the RTL of release
2.2. The function, the pipeline and the latency from input to output are
therefore unchanged, and so is the output side (design review R30).

7. Power
========

Sign-off's power check on the routed layout of r22b, on the workload at
6.67 ns (typical corner), reads 79.63 mW, against 79.28 mW for release 2.2's
energy per bin at this clock (70.32 mW at 7.52 ns, run r21): the synthesis
at 6.67 ns costs about 0.35 mW. The first power run failed on its own
settings: the locked testbench runs core_clk at 7.52 ns unless it is given
``+period_ns``, and the design description still named cfg_clk at 15.04 ns;
both were set to the new periods (power.workload in
signoff/az_focuser.toml, design.json).
