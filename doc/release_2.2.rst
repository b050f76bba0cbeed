=====================================
Azimuth Focuser Release 2.2
=====================================

1. Block
========

Release 2.2 is the sixth hand-off of the azimuth deramp-and-mosaic focuser
(``az_focuser``) to chip integration. Its RTL, testbench, pins, outline and
abstract are those of release 2.1. The flow now takes its parasitics from
the design and the kit: wire values fitted to this design's routed
extraction, the technology LEF's via resistances, and the extractor that
sign-off runs for the routed wires and the hand-off SPEF. Its margins are set
from measured errors of its estimates against sign-off, hold is repaired on
the extracted wires alone, and the layout is rebuilt on them. The release is
the commit that the README names under Release, and its figures come from
the release run r21, whose record is runs/r21_release.rst. The measurement
of release 2.1 is run r19, and the trials are run r20.

The release is rebuilt from its own commit: check it out in a clean folder
with an empty build folder and run ``make signoff SIGNOFF_ARGS=--record``.
The flow runs at 7 threads (``THREADS`` in the Makefile), at which it
repeats exactly.

2. Changes for chip integration
===============================

2.1 SPEF
--------

The hand-off SPEF is extracted by sign-off's extractor from the final DEF,
with the technology LEF's via resistances (20 ohms a cut on Via1 to Via4,
4.0 on TopVia1, 2.2 on TopVia2), and scaled as sign-off scales it (1.12 at
slow, 0.88 at fast). Each corner equals sign-off's parasitics of the same
layout on every net, in total and coupled capacitance and in the
resistance from each driver to each load (``make spef-identity``). Release
2.1's SPEF took each cut at 2 ohms and came from the layout tool's own
extractor, whose capacitance differed too (run r19): a chip that timed the
block flat from it read the block's wires faster than sign-off did.

2.2 Netlist and layout
----------------------

The synthesized netlist is release 2.1's. The layout differs from the
placement on: the planned trees' level 1 is split in about equal groups,
the clock tree and its SRAM taps are decided on wire values fitted to the
clock nets, the cfg_clk root chain is set at the fast corner, and hold is
repaired after routing. The table compares the layout with release 2.1's.

======================================  =================  =================
Figure                                  Release 2.1 (r18)  Release 2.2 (r21)
======================================  =================  =================
Power on the workload (typical)         70.37 mW           70.32 mW
Standard-cell area                      889,784 µm²        882,027 µm²
Hold buffers                            1,022 (0.92 %)     252 (0.24 %)
Setup, functional, slow                 +0.479 ns          +0.566 ns
Hold, both modes, fast                  +0.045 ns          +0.032 ns
cfg_clk after core_clk, fast            0.530 ns           0.574 ns
SRAM clock lead, slow                   0.711 ns           0.781 ns
Reset nets over 0.30 (noise estimate)   121 (worst 0.604)  67 (worst 0.626)
Global route wire                       3.40 m             3.39 m
======================================  =================  =================

2.3 Timing views
----------------

The Liberty views are new, with the names and modes of release 1.1. The
clock insertion at the slow corner is 1.74 ns (max) for core_clk and 2.77 ns
for cfg_clk (1.56 and 2.58 ns in release 2.1), so the chip balances each
clock port against the new views. The port arcs of both releases are
compared below for the functional mode (``make liberty-ports``; the shift
views are in the build's report). Setup and hold are the worst over a bus's
bits, in ns.

================  ========  =================  ======  ======  ======  ======
Ports             Clock     Figure             Slow    Slow    Fast    Fast
                                               2.1     2.2     2.1     2.2
================  ========  =================  ======  ======  ======  ======
cfg_rst_n         cfg_clk   setup              -1.908  -2.117  -0.803  -0.898
core_rst_n        core_clk  setup              -0.565  -0.689  -0.224  -0.305
m_axis_tdata[*]   core_clk  clock to out, min  1.773   1.832   0.725   0.767
m_axis_tdata[*]   core_clk  clock to out, max  2.003   2.116   0.805   0.859
m_axis_tlast      core_clk  clock to out, min  1.837   1.837   0.751   0.769
m_axis_tlast      core_clk  clock to out, max  1.864   1.860   0.762   0.777
m_axis_tready     core_clk  setup              0.822   0.538   0.318   0.187
m_axis_tready     core_clk  hold               0.653   0.768   0.280   0.332
m_axis_tuser[*]   core_clk  clock to out, min  1.771   1.812   0.730   0.761
m_axis_tuser[*]   core_clk  clock to out, max  2.370   2.400   0.923   0.963
m_axis_tvalid     core_clk  clock to out, min  2.139   2.187   0.848   0.883
m_axis_tvalid     core_clk  clock to out, max  2.213   2.253   0.873   0.905
s_axil_araddr[*]  cfg_clk   setup              2.404   2.185   0.940   0.845
s_axil_araddr[*]  cfg_clk   hold               1.585   1.730   0.680   0.756
s_axil_arready    cfg_clk   clock to out, min  3.250   3.356   1.328   1.392
s_axil_arready    cfg_clk   clock to out, max  3.285   3.380   1.341   1.401
s_axil_arvalid    cfg_clk   setup              1.964   1.580   0.657   0.605
s_axil_arvalid    cfg_clk   hold               1.988   2.173   0.839   0.927
s_axil_awaddr[*]  cfg_clk   setup              0.408   1.939   0.031   0.705
s_axil_awaddr[*]  cfg_clk   hold               2.180   2.367   0.903   0.997
s_axil_awready    cfg_clk   clock to out, min  3.231   3.429   1.322   1.415
s_axil_awready    cfg_clk   clock to out, max  3.263   3.468   1.334   1.431
s_axil_awvalid    cfg_clk   setup              0.936   1.942   0.259   0.726
s_axil_awvalid    cfg_clk   hold               1.990   2.208   0.828   0.931
s_axil_bready     cfg_clk   setup              -1.192  -1.458  -0.519  -0.651
s_axil_bready     cfg_clk   hold               2.193   2.313   0.914   0.986
s_axil_bresp[*]   cfg_clk   clock to out, min  3.114   3.363   1.283   1.394
s_axil_bresp[*]   cfg_clk   clock to out, max  3.425   3.500   1.383   1.441
s_axil_bvalid     cfg_clk   clock to out, min  3.122   3.321   1.286   1.382
s_axil_bvalid     cfg_clk   clock to out, max  3.138   3.344   1.292   1.389
s_axil_irq        cfg_clk   clock to out, min  3.137   3.475   1.290   1.430
s_axil_irq        cfg_clk   clock to out, max  3.157   3.514   1.296   1.444
s_axil_rdata[*]   cfg_clk   clock to out, min  3.315   3.543   1.358   1.448
s_axil_rdata[*]   cfg_clk   clock to out, max  3.830   3.930   1.523   1.581
s_axil_rready     cfg_clk   setup              -1.100  -1.689  -0.482  -0.724
s_axil_rready     cfg_clk   hold               2.011   2.281   0.848   0.963
s_axil_rresp[*]   cfg_clk   clock to out, min  3.217   3.351   1.317   1.391
s_axil_rresp[*]   cfg_clk   clock to out, max  3.331   3.455   1.356   1.428
s_axil_rvalid     cfg_clk   clock to out, min  3.218   3.382   1.317   1.401
s_axil_rvalid     cfg_clk   clock to out, max  3.247   3.408   1.329   1.411
s_axil_wdata[*]   cfg_clk   setup              -0.534  1.401   -0.316  0.474
s_axil_wdata[*]   cfg_clk   hold               2.164   2.376   0.899   0.999
s_axil_wready     cfg_clk   clock to out, min  3.205   3.378   1.316   1.401
s_axil_wready     cfg_clk   clock to out, max  3.236   3.411   1.328   1.413
s_axil_wstrb[*]   cfg_clk   setup              0.007   1.411   -0.096  0.480
s_axil_wstrb[*]   cfg_clk   hold               2.114   2.323   0.887   0.983
s_axil_wvalid     cfg_clk   setup              0.514   2.025   0.080   0.732
s_axil_wvalid     cfg_clk   hold               1.758   1.880   0.753   0.822
s_axis_tdata[*]   core_clk  setup              0.484   0.088   0.115   -0.048
s_axis_tdata[*]   core_clk  hold               0.714   0.852   0.289   0.383
s_axis_tlast      core_clk  setup              0.227   0.188   0.092   0.031
s_axis_tlast      core_clk  hold               0.558   0.606   0.214   0.281
s_axis_tready     core_clk  clock to out, min  2.296   2.094   0.894   0.883
s_axis_tready     core_clk  clock to out, max  2.382   2.167   0.927   0.908
s_axis_tvalid     core_clk  setup              1.420   1.372   0.552   0.499
s_axis_tvalid     core_clk  hold               0.441   0.622   0.180   0.286
scan_in[*]        cfg_clk   setup              -1.717  -1.949  -0.725  -0.837
scan_in[*]        cfg_clk   hold               2.154   2.442   0.894   1.025
scan_in[*]        core_clk  setup              -0.381  -0.690  -0.169  -0.295
scan_in[*]        core_clk  hold               0.843   1.085   0.333   0.462
scan_out[*]       core_clk  clock to out, min  1.793   1.866   0.725   0.780
scan_out[*]       core_clk  clock to out, max  2.539   2.334   0.989   0.945
================  ========  =================  ======  ======  ======  ======

The AXI4-Lite write inputs (s_axil_awaddr, awvalid, wdata, wstrb, wvalid)
need 1.0 to 1.9 ns more setup at the slow corner. Their paths end at the
start_level register of the strip control, whose hold chain for the paths
from core_clk now sits at its D pin, which those inputs share. Their budget
of half the cfg_clk period still holds (sign-off's port timing passes).

3. Unchanged
============

The function, the RTL, the pins (names, layers, shapes and places), their
order, the outline, the keep-out, the macro placement, the power grid, the
scan chains' structure, the port budgets and the modes are those of release
2.1. Sign-off compares the die, rows and pins of the layout, and the pins and
obstructions of the LEF abstract, with the digests of release 1.1's rebuild,
and both are equal. The LEF abstract is that of release 1.1. The integration
requirements of release 1.1 stand.

4. Known limits and open items
==============================

- Noise estimate. The router's estimate is over 0.30 of the supply on 67
  reset nets, worst 0.626 (core_reset_tree_3_60_net), after four attempts
  (runs r17 and r20). The target is listed in tb/pending, so release 2.2 is
  not signed off on it.
- Slack identity. On parasitics equal to sign-off's, the flow's timer reads
  every output port 46 to 107 ps worse than sign-off and 7 CORDIC setup
  ends at slow up to 91 ps worse, all on the pessimistic side. The target
  of 2 ps is listed in tb/pending, so release 2.2 is not signed off on it.
- Coupling. Sign-off's extractor gives the reset nets almost no coupling
  (a share of 0.001 on average), where the layout tool's extractor gave up
  to 0.268 in release 2.1. The coupled-share target is met on sign-off's
  parasitics, which say little about the ruled nets.
- The test-mode reset case turns every assertion off for about three shift
  cycles around its pulse.
- Density. The kit's density deck was not run on the block.
- Equivalence. The rtl check rests on random cycles for 164 of 26,429
  compare points.
- Capture at speed is not timed.
- Clock port skew. The 0.5 ns limit is a requirement on the chip.
- The FFT's register delay lines (13.8 mW in stage 2) were not worked on.
