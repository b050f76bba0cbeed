=====================================
Azimuth Focuser Release 3.0
=====================================

1. Block
========

Release 3.0 is the 150 MHz speed grade of the azimuth deramp-and-mosaic
focuser (``az_focuser``): core_clk at 6.67 ns at the slow corner (1.08 V,
125 °C) and cfg_clk at 13.34 ns, still core_clk divided by two. Its
function, RTL, testbench and vectors, throughput of 256 cycles per bin,
modes, pins, outline, LEF abstract, macros and port names are those of
release 2.2, so that it drops into the chip in place of the 133 MHz block;
the RTL differs only in the arming of four assertions, which the netlist
does not hold, and the testbench only in its test-mode reset cases (section
2.2). Release 2.2 stays the 133 MHz grade, rebuilt from its own commit. The
release is the commit that the README names under Release. Its sign-off run
is r27 (runs/r27_cfg_reset_arming.rst), whose synthesized netlist and final
layout equal those of the first build of the release, run r25
(runs/r25_release.rst), from which the figures below come. The measurement
of release 2.2 at the new period is run r22 (runs/r22_measure.rst), and the
trials are runs r23 and r24.

The release is rebuilt from its own commit: check it out in a clean folder
with an empty build folder and run ``make signoff SIGNOFF_ARGS=--record``.
The flow runs at 7 threads (``THREADS`` in the Makefile), at which it
repeats exactly.

2. Changes for chip integration
===============================

2.1 Clock period
----------------

=================================  =====================  =====================
Figure                             Release 2.2            Release 3.0
=================================  =====================  =====================
core_clk period                    7.52 ns (133 MHz)      6.67 ns (150 MHz)
cfg_clk period                     15.04 ns               13.34 ns
reset inputs to their              7.52 ns (shift mode:   6.67 ns in both modes
synchronizers                      7.52 ns)
clock network transition limit     0.35 ns                0.33 ns
every other net                    0.64 ns                0.64 ns
port budgets, uncertainty,         unchanged in ns        unchanged in ns
derates, scan shift at 20 MHz
latency from input to output       unchanged              unchanged (no RTL
                                                          change)
=================================  =====================  =====================

The port budgets stay the same in nanoseconds, since the neighbours'
delays do not shrink with the clock: stream input 3.4 ns, stream output
4.1 ns, AXI4-Lite 7.5 ns, test ports 3.76 ns in the functional mode and
10.0 ns in shift. In the functional mode scan_in[1] to scan_in[3] count
from cfg_clk and the other scan inputs from core_clk, the clock of their
chain's first flop (Azimuth Focuser Specification, section 5.4); in release
2.2 every scan input counted from cfg_clk.

2.2 Netlist and layout
----------------------

The RTL is release 2.2's, synthesized at 6.67 ns. Its four assertions that
read the clock edge before their own are armed only from the first edge
after the last reset of every register that they read, so that they hold
through the test-mode core and cfg reset pulses, which hold no clock edge;
the arming stands outside synthesis, and the locked testbench keeps every
assertion on through those cases. Synthesis maps the complex multiplies and
the CORDICs for speed, with 710 more logic cells (36,914 against 36,204; the
reramp +264, FFT stage 1 +197, the deramp +132, FFT stage 2 +98) and the
same registers, clock gates and macros. The floorplan, macro placement,
power grid, spare plan and trees are release 2.2's. The scan chains keep
their count and lengths; chains 1 to 3 take every cfg_clk flop, and each
lockup flop lies beside its chain's last cfg_clk flop. The table compares
the layout with release 2.2's.

======================================  =================  =================
Figure                                  Release 2.2 (r21)  Release 3.0 (r25)
======================================  =================  =================
core_clk period                         7.52 ns            6.67 ns
Power on the workload (typical)         70.32 mW           79.62 mW
Standard-cell area                      882,027 µm²        889,680 µm²
Hold buffers                            252 (0.24 %)       559 (0.51 %)
Setup, functional, slow                 +0.566 ns          +0.345 ns
Hold, both modes, fast                  +0.032 ns          +0.027 ns
cfg_clk after core_clk, fast            0.574 ns           0.563 ns
SRAM clock lead, slow                   0.781 ns           0.612 ns
Starting utilization                    52.62 %            52.92 %
Reset nets over 0.30 (noise estimate)   67 (worst 0.626)   73 (worst 0.569)
======================================  =================  =================

Release 2.2's energy per bin is 79.28 mW at 150 MHz; release 3.0 draws
79.62 mW on the same workload, under the cap of 83.0 mW.

2.3 Timing views
----------------

The Liberty views keep the names and modes of release 1.1 and are written
at the new period, one corner a session. The clock insertion at the slow
corner is 1.81 ns (max) for core_clk and 2.73 ns for cfg_clk (1.74 and
2.77 ns in release 2.2), so the chip balances each clock port against the
new views. The port arcs of both releases are compared below for the
functional mode (``make liberty-ports`` with release 2.2's views of run
r21; the shift views are in the build's report). Setup and hold are the
worst over a bus's bits, in ns, read at 0 ns on the clock and data pins and
with 0.02 pF on every output.

================  ========  ====================  ======  ======  ======  ======
Ports             Clock     Figure                Slow    Slow    Fast    Fast
                                                  2.2     3.0     2.2     3.0
================  ========  ====================  ======  ======  ======  ======
cfg_clk           –         insertion, min        2.680   2.642   1.129   1.112
cfg_clk           –         insertion, max        2.770   2.729   1.171   1.155
cfg_rst_n         cfg_clk   setup                 -2.117  -2.112  -0.898  -0.895
core_clk          –         insertion, min        0.374   0.478   0.166   0.201
core_clk          –         insertion, max        1.738   1.811   0.749   0.769
core_rst_n        core_clk  setup                 -0.689  -0.677  -0.305  -0.303
m_axis_tdata[*]   core_clk  clock to output, min  1.832   1.849   0.767   0.766
m_axis_tdata[*]   core_clk  clock to output, max  2.116   2.084   0.859   0.852
m_axis_tlast      core_clk  clock to output, min  1.837   1.936   0.769   0.802
m_axis_tlast      core_clk  clock to output, max  1.860   1.972   0.777   0.816
m_axis_tready     core_clk  setup                 0.538   0.301   0.187   0.078
m_axis_tready     core_clk  hold                  0.768   0.676   0.332   0.303
m_axis_tuser[*]   core_clk  clock to output, min  1.812   1.857   0.761   0.770
m_axis_tuser[*]   core_clk  clock to output, max  2.400   1.974   0.963   0.815
m_axis_tvalid     core_clk  clock to output, min  2.187   1.895   0.883   0.793
m_axis_tvalid     core_clk  clock to output, max  2.253   1.927   0.905   0.805
s_axil_araddr[*]  cfg_clk   setup                 2.185   2.251   0.845   0.864
s_axil_araddr[*]  cfg_clk   hold                  1.730   1.535   0.756   0.702
s_axil_arready    cfg_clk   clock to output, min  3.356   3.442   1.392   1.419
s_axil_arready    cfg_clk   clock to output, max  3.380   3.485   1.401   1.433
s_axil_arvalid    cfg_clk   setup                 1.580   1.976   0.605   0.752
s_axil_arvalid    cfg_clk   hold                  2.173   2.173   0.927   0.918
s_axil_awaddr[*]  cfg_clk   setup                 1.939   0.202   0.705   0.028
s_axil_awaddr[*]  cfg_clk   hold                  2.367   2.333   0.997   0.982
s_axil_awready    cfg_clk   clock to output, min  3.429   3.397   1.415   1.404
s_axil_awready    cfg_clk   clock to output, max  3.468   3.434   1.431   1.419
s_axil_awvalid    cfg_clk   setup                 1.942   0.381   0.726   0.120
s_axil_awvalid    cfg_clk   hold                  2.208   2.129   0.931   0.900
s_axil_bready     cfg_clk   setup                 -1.458  -1.311  -0.651  -0.594
s_axil_bready     cfg_clk   hold                  2.313   2.200   0.986   0.950
s_axil_bresp[*]   cfg_clk   clock to output, min  3.363   3.417   1.394   1.412
s_axil_bresp[*]   cfg_clk   clock to output, max  3.500   3.611   1.441   1.476
s_axil_bvalid     cfg_clk   clock to output, min  3.321   3.455   1.382   1.424
s_axil_bvalid     cfg_clk   clock to output, max  3.344   3.501   1.389   1.438
s_axil_irq        cfg_clk   clock to output, min  3.475   3.594   1.430   1.465
s_axil_irq        cfg_clk   clock to output, max  3.514   3.653   1.444   1.486
s_axil_rdata[*]   cfg_clk   clock to output, min  3.543   3.433   1.448   1.418
s_axil_rdata[*]   cfg_clk   clock to output, max  3.930   3.892   1.581   1.582
s_axil_rready     cfg_clk   setup                 -1.689  -1.291  -0.724  -0.570
s_axil_rready     cfg_clk   hold                  2.281   2.191   0.963   0.934
s_axil_rresp[*]   cfg_clk   clock to output, min  3.351   3.383   1.391   1.398
s_axil_rresp[*]   cfg_clk   clock to output, max  3.455   3.475   1.428   1.431
s_axil_rvalid     cfg_clk   clock to output, min  3.382   3.438   1.401   1.418
s_axil_rvalid     cfg_clk   clock to output, max  3.408   3.479   1.411   1.432
s_axil_wdata[*]   cfg_clk   setup                 1.401   -0.403  0.474   -0.211
s_axil_wdata[*]   cfg_clk   hold                  2.376   2.340   0.999   0.985
s_axil_wready     cfg_clk   clock to output, min  3.378   3.415   1.401   1.413
s_axil_wready     cfg_clk   clock to output, max  3.411   3.456   1.413   1.430
s_axil_wstrb[*]   cfg_clk   setup                 1.411   -0.179  0.480   -0.132
s_axil_wstrb[*]   cfg_clk   hold                  2.323   2.306   0.983   0.972
s_axil_wvalid     cfg_clk   setup                 2.025   0.202   0.732   0.024
s_axil_wvalid     cfg_clk   hold                  1.880   2.099   0.822   0.899
s_axis_tdata[*]   core_clk  setup                 0.088   0.340   -0.048  0.082
s_axis_tdata[*]   core_clk  hold                  0.852   0.810   0.383   0.366
s_axis_tlast      core_clk  setup                 0.188   0.464   0.031   0.145
s_axis_tlast      core_clk  hold                  0.606   0.438   0.281   0.218
s_axis_tready     core_clk  clock to output, min  2.094   2.406   0.883   0.980
s_axis_tready     core_clk  clock to output, max  2.167   2.539   0.908   1.029
s_axis_tvalid     core_clk  setup                 1.372   0.799   0.499   0.294
s_axis_tvalid     core_clk  hold                  0.622   0.592   0.286   0.275
scan_in[*]        cfg_clk   setup                 -1.949  -1.919  -0.837  -0.815
scan_in[*]        cfg_clk   hold                  2.442   2.382   1.025   1.005
scan_in[*]        core_clk  setup                 -0.690  -0.551  -0.295  -0.245
scan_in[*]        core_clk  hold                  1.085   0.951   0.462   0.405
scan_out[*]       core_clk  clock to output, min  1.866   1.801   0.780   0.766
scan_out[*]       core_clk  clock to output, max  2.334   2.126   0.945   0.895
================  ========  ====================  ======  ======  ======  ======

The AXI4-Lite write inputs (s_axil_awaddr, awvalid, wdata, wstrb, wvalid)
need 1.6 to 1.8 ns less setup at the slow corner than in release 2.2. The
hold delay of the paths from core_clk into the start_level register is now
split: 9 buffers sit on the branch from the strip control's held flags,
which alone needs it, and 8 still sit at the register's D pin, which the
write inputs share. Their budget at 13.34 ns is 5.13 ns, and sign-off's
port timing passes with the arcs above; the flow was not made to put the
whole delay on the held branch (an open item of the README).
