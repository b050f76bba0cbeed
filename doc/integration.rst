=====================================
Azimuth Focuser Integration Notes
=====================================

1. Hand-off views
=================

The block is delivered as one hardened level, ``az_focuser``. ``make handoff``
builds the views below from a clean checkout.

==================  ==============================================================
View                Content
==================  ==============================================================
GDS                 routed layout with fill cells, top cell az_focuser
LEF                 abstract with pins on Metal2 (north edge) and Metal3 (west
                    and east edges) and the TopMetal1 supply straps
Liberty             one timing view per mode and corner, each written in its own
                    session of one corner from the mode's constraint file without
                    a driving cell
netlist             the signed-off Verilog netlist with scan chains
SPEF                extracted parasitics for the slow, typical and fast corners,
                    by sign-off's extractor with the technology LEF's via
                    resistances, equal to sign-off's net by net
SDC                 one constraint file per mode (func, shift)
==================  ==============================================================

The timing views are named by mode and corner, and so are the libraries that
they hold. They are listed below.

=====  ======  =========================  ======================
Mode   Corner  File                       Library
=====  ======  =========================  ======================
func   slow    az_focuser.func.slow.lib   az_focuser_func_slow
func   typ     az_focuser.func.typ.lib    az_focuser_func_typ
func   fast    az_focuser.func.fast.lib   az_focuser_func_fast
shift  slow    az_focuser.shift.slow.lib  az_focuser_shift_slow
shift  fast    az_focuser.shift.fast.lib  az_focuser_shift_fast
=====  ======  =========================  ======================

Each view is read back by the tool that chip integration uses, with
``make handoff-readback``. The router's database reads the abstract with each
timing view and compares the block's size, pins and obstructions with the
layout. Static timing reads each timing view, and reads the netlist with the
SPEF and each constraint file at every corner. KLayout reads the GDS against
the abstract. In run r25 every view read without an error. The timing sessions
gave the warnings below, each with its cause.

==========================================  ====================================================
Warning                                     Cause
==========================================  ====================================================
STA-1062, cfg_clk has no path from          cfg_clk is divided from core_clk at chip level and
core_clk                                    enters on its own port (section 2)
two input ports without an input delay      core_rst_n and cfg_rst_n, which are bounded by
                                            set_max_delay instead
unconstrained endpoints                     the first stages of the two reset synchronizers,
                                            and in shift mode also u_regs.core_alive
8 unclocked register pins                   the clock pins of the spare flops, tied low
                                            (section 8)
==========================================  ====================================================

The netlist sessions also find 200 drivers without parasitics (run r25): the
152 open outputs of the spare cells, 44 unread SRAM outputs and the four
unread address ports s_axil_araddr[1:0] and s_axil_awaddr[1:0], whose nets
the extractor leaves out. None of them drives a load, and the read-back fails on a driver with a load and no parasitics. OpenSTA's report_lib_cell stops with a crash on the
clock tree path arcs of the timing views, which have no related pin. Timing
with the views is not affected.

2. Clocks and resets
====================

cfg_clk must be core_clk divided by two at chip level, with its rising edges
aligned to every second rising edge of core_clk, in every mode. The crossings
between the two clocks inside the block are timed paths and have no
synchronizers, so the chip must bring the two clock edges to the block's
ports within 0.5 ns of each other, in either direction, in functional and in
shift mode. The block's constraints and timing views budget exactly this skew
on every path between the two clocks. In shift mode both clock ports take the
same 20 MHz waveform from the tester. The scan chains cross from cfg_clk to
core_clk flops only through lockup flops on the falling edge of core_clk, so
shifting tolerates a much larger skew between the two tester clocks.

The block's cfg_clk tree is built at least 0.50 ns later than its core_clk
tree at the fast corner (about 1.4 ns at the slow one), so that the capture
cycle of a scan test meets hold on the copy of the strip parameters from
cfg_clk to core_clk flops (Azimuth Focuser Specification, section 5.1). The timing
views carry each clock's own insertion. The chip balances each of the two
clock ports against the block's insertion of that clock, and keeps the two
ports within the 0.5 ns above.

core_rst_n and cfg_rst_n are asynchronous inputs. Each reaches its two-stage
synchronizer within one core_clk period (6.67 ns, in both modes). The clocks must run while a
reset is asserted, because assertion is also synchronized. In test mode the
synchronizers are bypassed, and a pulse of core_rst_n that holds no clock edge
clears the core as a functional reset does (Azimuth Focuser Specification,
section 5.2). test_mode may change only while both reset ports are high.

Inside the block, every clock net above the leaves is routed at twice the
minimum spacing (rule clock_space), and every reset net at twice the width
and five times the spacing (reset_space, reset_leaf_space), its trunk at
three times (reset_trunk_space). The DEF names the rule of each net. The
chip's wires over the block see only the abstract's obstructions, which are
those of release 1.1.

3. Port timing
==============

The timing views count every arc from the edge at the block's clock port, and
their clock-to-output arcs hold the block's own clock insertion. The chip must
therefore time the block with propagated clocks. With an ideal clock on the
block's clock pin, OpenSTA subtracts the views' clock tree path arcs from the
clock-to-output arcs. The chip's clock tree must count the block's insertion,
which those arcs and the mean arrival L below give, when it balances the
block's clock pins against its other sinks.

In run r12 the views hold the setup and hold of the inputs with the block's
5 % derates but without clock uncertainty, and the clock-to-output arcs
without derates. The chip's constraints must add the clock uncertainty,
including the 0.5 ns of port-to-port skew on paths between the two clocks, and
apply 5 % late and early cell derates to the block's arcs, as the block's own
constraints do.

Both modes limit the transition of every net to 0.64 ns and of the clock
network to 0.33 ns at the slow corner (Azimuth Focuser Specification,
section 11.1). The timing views carry the limit of every net (0.64 ns, less
what the block's own input wire takes) on each input pin, clock pins
included. The clock network's limit of 0.33 ns is not written to the views,
so the chip must hold its clocks at the two clock ports to it.

``make port-timing`` compares the views of both modes with static timing of the
routed block at the slow and fast corners, for every interface, and fails on a
difference that the uncertainty and the derates do not explain. The tables
below were generated from run r25.

.. generated table: port-timing

.. Generated by scripts/port_timing.py from run r25. Do not edit; rerun
   the port-timing target instead.

The views are read at zero slew on the clock and data pins, which is how they
were written (no driving cell), and at 0.020 pF of external load on every
output (the SDC's set_load) plus the output pin's own capacitance, interpolated
on the load axis. Static timing reads the routed block at the same corner with
its SPEF and the SDC of the view's mode without set_driving_cell. Every figure
counts from the clock edge at the block's clock port. The SDC counts its
budgets from the mean clock arrival L at the registers, so each budget is moved
to the port by L: setup at most T − D − L, hold at most L, worst
clock-to-output at most T − D + L and best clock-to-output at least L, for the
external delay D and the launch-to-capture interval T. L is measured in the
same session.

The mean clock arrival L is given below in ns.

=====  ======  ========  =====
Mode   Corner  Clock     L
=====  ======  ========  =====
func   slow    cfg_clk   2.693
func   slow    core_clk  1.227
func   fast    cfg_clk   1.136
func   fast    core_clk  0.527
shift  slow    cfg_clk   2.693
shift  slow    core_clk  1.227
shift  fast    cfg_clk   1.136
shift  fast    core_clk  0.527
=====  ======  ========  =====

In functional mode at the slow corner the ports give the figures below, in ns.

=============  ========  ======================  ======  ======  ==========  ===========  ================
Interface      Clock     Figure                  View    Timing  Diff. (ps)  At the port  SDC, from L
=============  ========  ======================  ======  ======  ==========  ===========  ================
Stream input   core_clk  setup                   0.799   1.024   +225        ≤ 2.043      input max 3.400
Stream input   core_clk  hold                    0.810   0.860   +50         ≤ 1.227      input min 0.000
Stream input   core_clk  clock to output, worst  2.539   2.664   +125        ≤ 4.497      output max 3.400
Stream input   core_clk  clock to output, best   2.406   2.285   −120        ≥ 1.227      output min 0.000
Stream output  core_clk  setup                   0.301   0.526   +225        ≤ 1.343      input max 4.100
Stream output  core_clk  hold                    0.676   0.726   +50         ≤ 1.227      input min 0.000
Stream output  core_clk  clock to output, worst  2.084   2.186   +102        ≤ 3.797      output max 4.100
Stream output  core_clk  clock to output, best   1.849   1.756   −92         ≥ 1.227      output min 0.000
AXI4-Lite      cfg_clk   setup                   2.251   2.474   +223        ≤ 3.147      input max 7.500
AXI4-Lite      cfg_clk   hold                    2.340   2.390   +50         ≤ 2.693      input min 0.000
AXI4-Lite      cfg_clk   clock to output, worst  3.892   4.087   +195        ≤ 8.533      output max 7.500
AXI4-Lite      cfg_clk   clock to output, best   3.383   3.214   −169        ≥ 2.693      output min 0.000
Test           cfg_clk   setup                   −1.919  −1.694  +225        ≤ 6.887      input max 3.760
Test           core_clk  setup                   −0.551  −0.326  +225        ≤ 1.683      input max 3.760
Test           cfg_clk   hold                    2.382   2.432   +50         ≤ 2.693      input min 0.000
Test           core_clk  hold                    0.951   1.001   +50         ≤ 1.227      input min 0.000
Test           core_clk  clock to output, worst  2.126   2.230   +104        ≤ 4.137      output max 3.760
Test           core_clk  clock to output, best   1.801   1.711   −90         ≥ 1.227      output min 0.000
=============  ========  ======================  ======  ======  ==========  ===========  ================

In functional mode at the fast corner the ports give the figures below, in ns.

=============  ========  ======================  ======  ======  ==========  ===========  ================
Interface      Clock     Figure                  View    Timing  Diff. (ps)  At the port  SDC, from L
=============  ========  ======================  ======  ======  ==========  ===========  ================
Stream input   core_clk  setup                   0.294   0.519   +225        ≤ 2.743      input max 3.400
Stream input   core_clk  hold                    0.366   0.416   +50         ≤ 0.527      input min 0.000
Stream input   core_clk  clock to output, worst  1.029   1.080   +51         ≤ 3.797      output max 3.400
Stream input   core_clk  clock to output, best   0.980   0.931   −49         ≥ 0.527      output min 0.000
Stream output  core_clk  setup                   0.078   0.303   +225        ≤ 2.043      input max 4.100
Stream output  core_clk  hold                    0.303   0.353   +50         ≤ 0.527      input min 0.000
Stream output  core_clk  clock to output, worst  0.852   0.894   +42         ≤ 3.097      output max 4.100
Stream output  core_clk  clock to output, best   0.766   0.728   −38         ≥ 0.527      output min 0.000
AXI4-Lite      cfg_clk   setup                   0.864   1.088   +224        ≤ 4.704      input max 7.500
AXI4-Lite      cfg_clk   hold                    0.985   1.035   +50         ≤ 1.136      input min 0.000
AXI4-Lite      cfg_clk   clock to output, worst  1.582   1.661   +79         ≤ 6.976      output max 7.500
AXI4-Lite      cfg_clk   clock to output, best   1.398   1.329   −70         ≥ 1.136      output min 0.000
Test           cfg_clk   setup                   −0.815  −0.590  +225        ≤ 8.444      input max 3.760
Test           core_clk  setup                   −0.245  −0.020  +225        ≤ 2.383      input max 3.760
Test           cfg_clk   hold                    1.005   1.055   +50         ≤ 1.136      input min 0.000
Test           core_clk  hold                    0.405   0.455   +50         ≤ 0.527      input min 0.000
Test           core_clk  clock to output, worst  0.895   0.939   +44         ≤ 3.437      output max 3.760
Test           core_clk  clock to output, best   0.766   0.728   −38         ≥ 0.527      output min 0.000
=============  ========  ======================  ======  ======  ==========  ===========  ================

In shift mode at the slow corner the ports give the figures below, in ns.

=============  ========  ======================  =====  ======  ==========  ===========  =================
Interface      Clock     Figure                  View   Timing  Diff. (ps)  At the port  SDC, from L
=============  ========  ======================  =====  ======  ==========  ===========  =================
Stream input   core_clk  setup                   0.799  1.024   +225        ≤ 38.773     input max 10.000
Stream input   core_clk  hold                    0.810  0.860   +50         ≤ 1.227      input min 0.000
Stream input   core_clk  clock to output, worst  2.539  2.664   +125        ≤ 41.227     output max 10.000
Stream input   core_clk  clock to output, best   2.406  2.285   −120        ≥ 1.227      output min 0.000
Stream output  core_clk  setup                   0.301  0.526   +225        ≤ 38.773     input max 10.000
Stream output  core_clk  hold                    0.676  0.726   +50         ≤ 1.227      input min 0.000
Stream output  core_clk  clock to output, worst  2.084  2.186   +102        ≤ 41.227     output max 10.000
Stream output  core_clk  clock to output, best   1.849  1.756   −92         ≥ 1.227      output min 0.000
AXI4-Lite      cfg_clk   setup                   2.251  2.474   +223        ≤ 37.307     input max 10.000
AXI4-Lite      cfg_clk   hold                    2.340  2.390   +50         ≤ 2.693      input min 0.000
AXI4-Lite      cfg_clk   clock to output, worst  3.892  4.087   +195        ≤ 42.693     output max 10.000
AXI4-Lite      cfg_clk   clock to output, best   3.383  3.213   −169        ≥ 2.693      output min 0.000
Test           cfg_clk   setup                   0.940  1.165   +225        ≤ 37.307     input max 10.000
Test           core_clk  setup                   2.665  3.390   +725        ≤ 37.307     input max 10.000
Test           cfg_clk   hold                    2.382  2.432   +50         ≤ 2.693      input min 0.000
Test           core_clk  hold                    0.951  1.501   +550        ≤ 2.693      input min 0.000
Test           core_clk  clock to output, worst  2.126  2.230   +104        ≤ 41.227     output max 10.000
Test           core_clk  clock to output, best   1.801  1.711   −90         ≥ 1.227      output min 0.000
=============  ========  ======================  =====  ======  ==========  ===========  =================

In shift mode at the fast corner the ports give the figures below, in ns.

=============  ========  ======================  =====  ======  ==========  ===========  =================
Interface      Clock     Figure                  View   Timing  Diff. (ps)  At the port  SDC, from L
=============  ========  ======================  =====  ======  ==========  ===========  =================
Stream input   core_clk  setup                   0.294  0.519   +225        ≤ 39.473     input max 10.000
Stream input   core_clk  hold                    0.366  0.416   +50         ≤ 0.527      input min 0.000
Stream input   core_clk  clock to output, worst  1.029  1.080   +51         ≤ 40.527     output max 10.000
Stream input   core_clk  clock to output, best   0.980  0.931   −49         ≥ 0.527      output min 0.000
Stream output  core_clk  setup                   0.078  0.303   +225        ≤ 39.473     input max 10.000
Stream output  core_clk  hold                    0.303  0.353   +50         ≤ 0.527      input min 0.000
Stream output  core_clk  clock to output, worst  0.852  0.894   +42         ≤ 40.527     output max 10.000
Stream output  core_clk  clock to output, best   0.766  0.728   −38         ≥ 0.527      output min 0.000
AXI4-Lite      cfg_clk   setup                   0.864  1.088   +224        ≤ 38.864     input max 10.000
AXI4-Lite      cfg_clk   hold                    0.985  1.035   +50         ≤ 1.136      input min 0.000
AXI4-Lite      cfg_clk   clock to output, worst  1.583  1.661   +79         ≤ 41.136     output max 10.000
AXI4-Lite      cfg_clk   clock to output, best   1.398  1.329   −70         ≥ 1.136      output min 0.000
Test           cfg_clk   setup                   0.250  0.475   +225        ≤ 38.864     input max 10.000
Test           core_clk  setup                   0.975  1.700   +725        ≤ 38.864     input max 10.000
Test           cfg_clk   hold                    1.005  1.055   +50         ≤ 1.136      input min 0.000
Test           core_clk  hold                    0.405  0.955   +550        ≤ 1.136      input min 0.000
Test           core_clk  clock to output, worst  0.895  0.939   +44         ≤ 40.527     output max 10.000
Test           core_clk  clock to output, best   0.766  0.728   −38         ≥ 0.527      output min 0.000
=============  ========  ======================  =====  ======  ==========  ===========  =================

Every difference over 10 ps between a view and static timing is listed below.
The same session times the ports again without the clock uncertainty, and
then without the derates as well. A pass that comes within 10 ps of the view
at every port names the cause. Differences are timing less view, in ps.

=====  ======  =============  ========  ======================  =============  ==============  ==========  ===============================================================
Mode   Corner  Interface      Clock     Figure                  As signed off  No uncertainty  No derates  Cause
=====  ======  =============  ========  ======================  =============  ==============  ==========  ===============================================================
func   slow    Stream input   core_clk  setup                   +225           0               −135        the view leaves out the clock uncertainty and holds the derates
func   slow    Stream input   core_clk  hold                    +50            0               −74         the view leaves out the clock uncertainty and holds the derates
func   slow    Stream input   core_clk  clock to output, worst  +125           +125            −2          the view leaves out the derates
func   slow    Stream input   core_clk  clock to output, best   −120           −120            0           the view leaves out the derates
func   slow    Stream output  core_clk  setup                   +225           0               −111        the view leaves out the clock uncertainty and holds the derates
func   slow    Stream output  core_clk  hold                    +50            0               −78         the view leaves out the clock uncertainty and holds the derates
func   slow    Stream output  core_clk  clock to output, worst  +102           +102            −2          the view leaves out the derates
func   slow    Stream output  core_clk  clock to output, best   −92            −92             0           the view leaves out the derates
func   slow    AXI4-Lite      cfg_clk   setup                   +223           −2              −348        the view leaves out the clock uncertainty and holds the derates
func   slow    AXI4-Lite      cfg_clk   hold                    +50            0               −146        the view leaves out the clock uncertainty and holds the derates
func   slow    AXI4-Lite      cfg_clk   clock to output, worst  +195           +195            0           the view leaves out the derates
func   slow    AXI4-Lite      cfg_clk   clock to output, best   −169           −169            0           the view leaves out the derates
func   slow    Test           cfg_clk   setup                   +225           0               −148        the view leaves out the clock uncertainty and holds the derates
func   slow    Test           core_clk  setup                   +225           0               −70         the view leaves out the clock uncertainty and holds the derates
func   slow    Test           cfg_clk   hold                    +50            0               −145        the view leaves out the clock uncertainty and holds the derates
func   slow    Test           core_clk  hold                    +50            0               −67         the view leaves out the clock uncertainty and holds the derates
func   slow    Test           core_clk  clock to output, worst  +104           +104            −2          the view leaves out the derates
func   slow    Test           core_clk  clock to output, best   −90            −90             0           the view leaves out the derates
func   fast    Stream input   core_clk  setup                   +225           0               −55         the view leaves out the clock uncertainty and holds the derates
func   fast    Stream input   core_clk  hold                    +50            0               −34         the view leaves out the clock uncertainty and holds the derates
func   fast    Stream input   core_clk  clock to output, worst  +51            +51             0           the view leaves out the derates
func   fast    Stream input   core_clk  clock to output, best   −49            −49             0           the view leaves out the derates
func   fast    Stream output  core_clk  setup                   +225           0               −45         the view leaves out the clock uncertainty and holds the derates
func   fast    Stream output  core_clk  hold                    +50            0               −34         the view leaves out the clock uncertainty and holds the derates
func   fast    Stream output  core_clk  clock to output, worst  +42            +42             0           the view leaves out the derates
func   fast    Stream output  core_clk  clock to output, best   −38            −38             0           the view leaves out the derates
func   fast    AXI4-Lite      cfg_clk   setup                   +224           −1              −143        the view leaves out the clock uncertainty and holds the derates
func   fast    AXI4-Lite      cfg_clk   hold                    +50            0               −62         the view leaves out the clock uncertainty and holds the derates
func   fast    AXI4-Lite      cfg_clk   clock to output, worst  +79            +79             0           the view leaves out the derates
func   fast    AXI4-Lite      cfg_clk   clock to output, best   −70            −70             0           the view leaves out the derates
func   fast    Test           cfg_clk   setup                   +225           0               −62         the view leaves out the clock uncertainty and holds the derates
func   fast    Test           core_clk  setup                   +225           0               −26         the view leaves out the clock uncertainty and holds the derates
func   fast    Test           cfg_clk   hold                    +50            0               −61         the view leaves out the clock uncertainty and holds the derates
func   fast    Test           core_clk  hold                    +50            0               −28         the view leaves out the clock uncertainty and holds the derates
func   fast    Test           core_clk  clock to output, worst  +44            +44             0           the view leaves out the derates
func   fast    Test           core_clk  clock to output, best   −38            −38             0           the view leaves out the derates
shift  slow    Stream input   core_clk  setup                   +225           0               −135        the view leaves out the clock uncertainty and holds the derates
shift  slow    Stream input   core_clk  hold                    +50            0               −74         the view leaves out the clock uncertainty and holds the derates
shift  slow    Stream input   core_clk  clock to output, worst  +125           +125            −2          the view leaves out the derates
shift  slow    Stream input   core_clk  clock to output, best   −120           −120            0           the view leaves out the derates
shift  slow    Stream output  core_clk  setup                   +225           0               −111        the view leaves out the clock uncertainty and holds the derates
shift  slow    Stream output  core_clk  hold                    +50            0               −78         the view leaves out the clock uncertainty and holds the derates
shift  slow    Stream output  core_clk  clock to output, worst  +102           +102            −2          the view leaves out the derates
shift  slow    Stream output  core_clk  clock to output, best   −92            −92             0           the view leaves out the derates
shift  slow    AXI4-Lite      cfg_clk   setup                   +223           −2              −348        the view leaves out the clock uncertainty and holds the derates
shift  slow    AXI4-Lite      cfg_clk   hold                    +50            0               −146        the view leaves out the clock uncertainty and holds the derates
shift  slow    AXI4-Lite      cfg_clk   clock to output, worst  +195           +195            0           the view leaves out the derates
shift  slow    AXI4-Lite      cfg_clk   clock to output, best   −169           −169            0           the view leaves out the derates
shift  slow    Test           cfg_clk   setup                   +225           0               −252        the view leaves out the clock uncertainty and holds the derates
shift  slow    Test           core_clk  setup                   +725           0               −159        the view leaves out the clock uncertainty and holds the derates
shift  slow    Test           cfg_clk   hold                    +50            0               −145        the view leaves out the clock uncertainty and holds the derates
shift  slow    Test           core_clk  hold                    +550           0               −67         the view leaves out the clock uncertainty and holds the derates
shift  slow    Test           core_clk  clock to output, worst  +104           +104            −2          the view leaves out the derates
shift  slow    Test           core_clk  clock to output, best   −90            −90             0           the view leaves out the derates
shift  fast    Stream input   core_clk  setup                   +225           0               −55         the view leaves out the clock uncertainty and holds the derates
shift  fast    Stream input   core_clk  hold                    +50            0               −34         the view leaves out the clock uncertainty and holds the derates
shift  fast    Stream input   core_clk  clock to output, worst  +51            +51             0           the view leaves out the derates
shift  fast    Stream input   core_clk  clock to output, best   −49            −49             0           the view leaves out the derates
shift  fast    Stream output  core_clk  setup                   +225           0               −45         the view leaves out the clock uncertainty and holds the derates
shift  fast    Stream output  core_clk  hold                    +50            0               −34         the view leaves out the clock uncertainty and holds the derates
shift  fast    Stream output  core_clk  clock to output, worst  +42            +42             0           the view leaves out the derates
shift  fast    Stream output  core_clk  clock to output, best   −38            −38             0           the view leaves out the derates
shift  fast    AXI4-Lite      cfg_clk   setup                   +224           −1              −143        the view leaves out the clock uncertainty and holds the derates
shift  fast    AXI4-Lite      cfg_clk   hold                    +50            0               −62         the view leaves out the clock uncertainty and holds the derates
shift  fast    AXI4-Lite      cfg_clk   clock to output, worst  +79            +79             −1          the view leaves out the derates
shift  fast    AXI4-Lite      cfg_clk   clock to output, best   −70            −70             0           the view leaves out the derates
shift  fast    Test           cfg_clk   setup                   +225           0               −101        the view leaves out the clock uncertainty and holds the derates
shift  fast    Test           core_clk  setup                   +725           0               −61         the view leaves out the clock uncertainty and holds the derates
shift  fast    Test           cfg_clk   hold                    +50            0               −61         the view leaves out the clock uncertainty and holds the derates
shift  fast    Test           core_clk  hold                    +550           0               −28         the view leaves out the clock uncertainty and holds the derates
shift  fast    Test           core_clk  clock to output, worst  +44            +44             0           the view leaves out the derates
shift  fast    Test           core_clk  clock to output, best   −38            −38             0           the view leaves out the derates
=====  ======  =============  ========  ======================  =============  ==============  ==========  ===============================================================

With the cell derates of the functional SDC (1.05 late, 0.95 early) applied to
the views' clock-to-output arcs, the functional views come within 3 ps of
static timing at every output.

With the cell derates of the shift SDC (1.05 late, 0.95 early) applied to the
views' clock-to-output arcs, the shift views come within 3 ps of static timing
at every output.

In functional mode the ports s_axil_araddr[0], s_axil_araddr[1],
s_axil_awaddr[0], s_axil_awaddr[1], scan_en, test_mode have neither an arc in
the views nor a timed path. The mode's SDC holds them constant by case
analysis, or the design does not read them.

In shift mode the ports s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0],
s_axil_awaddr[1], test_mode have neither an arc in the views nor a timed path.
The mode's SDC holds them constant by case analysis, or the design does not
read them.

.. end of generated table: port-timing

4. Power
========

4.1 Supply
----------

The block's supply pins are its TopMetal1 straps (VDD and VSS). The chip joins
them from TopMetal2 straps at a pitch of 200 µm, and the block's static IR
drop is specified with feed points only at those crossings. The block's drop
adds to the chip grid's own drop, so the chip must keep its grid within its
share of the 3 % budget.

4.2 Power on the workload
-------------------------

The power below is that of the sign-off power check. Its activity comes from
the testbench run ``workload``, which the sign-off configuration names for
power, simulated on the routed netlist. In this run input is always offered and
m_axis_tready is always high, so the block runs at its full rate of one bin
every 256 core_clk cycles. The figures were generated from the sign-off report
of run r25 by ``make power-summary``.

.. generated table: power

.. Generated by scripts/power_summary.py from run r25. Do not edit; rerun the
   power-summary target instead.

The sign-off power check gives the figures below for the workload test=workload
+period_ns=6.67 in mode func at the typ_1p20V_25C corner. The simulation of
43,829 ns gives the activity of 100 % of the 167,418 pins, and the parasitics
are extracted.

==================================  ==========  =========
Figure                              Power (mW)  Share (%)
==================================  ==========  =========
Total                               79.62       100.0
Clock (clock tree and clock gates)  13.67       17.2
Sequential (registers)              40.91       51.4
Combinational (logic)               11.74       14.7
Macro (SRAM macros)                 13.30       16.7
Pad (pads)                          0.00        0.0
Internal                            61.89       77.7
Switching                           17.72       22.3
Leakage                             0.012       0.02
Energy over the workload            3,490 nJ    –
==================================  ==========  =========

The clock group holds every cell with an output that carries a clock. Its
cells are listed below by kind.

============  =========  ==========  =========
Cell          Instances  Power (mW)  Share (%)
============  =========  ==========  =========
sg13g2_buf    1533       13.36       16.8
sg13g2_slgcp  119        0.30        0.4
sg13g2_inv    3          0.00        0.0
All           1655       13.67       17.2
============  =========  ==========  =========

.. end of generated table: power

The clock's share is taken from the report's groups. The clock group holds the
clock tree's buffers and inverters and the clock gates. Because the report
counts the switching power of a net to the cell that drives it, the clock
group also holds the power that charges the clock wires and the registers'
clock pins. The internal power that each register draws on its clock edges is
counted in the sequential group, which the report does not split, so the
clock's whole share is somewhat larger than the clock group.

5. Keep-out
===========

The square of side H/5 at the south-east corner of the block holds the chip's
ring-oscillator process monitor. The block leaves it free of cells and of
Metal1 to Metal3. Its Metal5 and TopMetal1 straps cross it. ``make
lef-summary`` lists the abstract's pins and obstructions by layer and fails
where the keep-out is obstructed on Metal1 to Metal3 or the supply pins are
missing on TopMetal1.

6. Metal fill and density
=========================

The block holds fill cells in its rows and no metal fill on any layer. In run
r08 Activ and every metal layer lie below the kit's global density minimum
over the block, so the kit's density rules can only be met at chip level after
the chip's fill. The fill must be placed on the merged GDS, because the
abstract obstructs every layer that the block uses over its whole area. The
kit's density deck was not run on the block.

The densities below were generated from the GDS of run r25 by
``make metal-density``.

.. generated table: metal-density

.. Generated by scripts/metal_density.py from run r25. Do not edit; rerun the
   metal-density target instead.

Densities are the merged shapes of each layer's drawing datatype over the die
of 2019.84 × 1262.52 µm. The windows are 800 µm squares, the size of the kit's
local density rules, stepped by half their side from the die's lower-left
corner, with a last column and row flush with the east and north edges as the
kit's density deck places them (15 windows). Fill shapes are those on each
layer's filler datatype. The kit's limits are given beside them. They apply to
the chip after its fill, not to the block alone.

=========  =====  =======  ==============  ==============  ===========  ===============  ===============
Layer      GDS    Die (%)  Window min (%)  Window max (%)  Fill shapes  Kit, global (%)  Kit, window (%)
=========  =====  =======  ==============  ==============  ===========  ===============  ===============
Activ      1/0    32.2     30.1            36.2            0            35.0 to 55.0     25.0 to 65.0
GatPoly    5/0    21.5     19.2            23.6            0            ≥ 15.0           –
Metal1     8/0    26.1     23.4            28.8            0            35.0 to 60.0     25.0 to 75.0
Metal2     10/0   12.6     9.3             19.9            0            35.0 to 60.0     25.0 to 75.0
Metal3     30/0   15.9     12.2            24.0            0            35.0 to 60.0     25.0 to 75.0
Metal4     50/0   13.4     8.4             24.6            0            35.0 to 60.0     25.0 to 75.0
Metal5     67/0   15.3     13.4            19.8            0            35.0 to 60.0     25.0 to 75.0
TopMetal1  126/0  10.3     10.4            11.0            0            25.0 to 70.0     –
TopMetal2  134/0  0.0      0.0             0.0             0            25.0 to 70.0     –
=========  =====  =======  ==============  ==============  ===========  ===============  ===============

.. end of generated table: metal-density

7. Test
=======

7.1 Scan
--------

Eight scan chains run from scan_in[i] to scan_out[i], shifted at 20 MHz with
scan_en and test_mode high. test_mode bypasses the reset synchronizers, so in
shift mode the reset ports act directly. Each chain shifts through its cfg_clk
flops first and reaches its core_clk flops through one lockup flop, which adds
no shift cycle, so a chain's length in shift cycles is its number of scan
flops. Every register of the RTL is a scan flop on a chain, the four
DONE_LOST registers (from release 2.0) included.

The shift mode of the constraints and timing views also times the capture
cycle: scan_en is a timed input there, with the 10 ns budget of every port at
the 50 ns shift period, and captures are timed at the shift rate with both
clocks on one waveform. Tests at speed are not timed. test_mode is static: it
is held at 1 by case analysis in the shift mode and at 0 in the functional
mode, so it has no timing arcs in any view. The chip must set it before the
first shift and keep it through the test.

scan_en reaches the scan enable of every flop and the test enable of every
clock gate through a tree planned by location (Azimuth Focuser
Specification, section 10.2), and the two synchronized resets reach their
registers the same way. test_mode reaches the two reset bypass
multiplexers through 4 buffers in 3 levels (run r12), and is held by case
analysis in both modes. The trees of run r25 are given below (``make planned-trees``,
each corner in a session of its own on the hand-off SPEF, scan_en in the
shift mode and the resets in the functional one), with the delay from the
root and the slack of the latest and the earliest end.

=============  ======  =======  ======  =====  ========================  ========================
Tree           Corner  Buffers  Levels  Pins   Latest end, delay, slack  Earliest end, delay, slack
=============  ======  =======  ======  =====  ========================  ========================
scan_en        slow    1,187    6       8,261  2.888 ns, 35.922 ns       2.183 ns, 2.175 ns
scan_en        fast    1,187    6       8,261  1.099 ns, 38.303 ns       0.842 ns, 0.785 ns
core reset     slow    1,101    7       7,677  2.991 ns, 3.006 ns        2.532 ns, 1.872 ns
core reset     fast    1,101    7       7,677  1.392 ns, 4.913 ns        0.998 ns, 0.789 ns
cfg reset      slow    68       5       464    1.601 ns, 11.118 ns       1.228 ns, 1.257 ns
cfg reset      fast    68       5       464    0.694 ns, 12.273 ns       0.520 ns, 0.492 ns
=============  ======  =======  ======  =====  ========================  ========================

The scan_en levels count the port's input buffer, and the reset levels count
the cells from the synchronizer's output, the test-mode select included. The
reset slacks are recovery (latest end) and removal (earliest end). In
release 1.2 the scan_en tree, built by repair, had 2,090 buffers in 33
levels, and the core reset's worst recovery path passed 40 buffers. The reset
tree drivers are larger where the noise estimate asked for it (Azimuth
Focuser Specification, section 10.3), and the removal slack at the fast
corner is 0.789 ns for the core and 0.492 ns for cfg in release 3.0 (0.907
and 0.477 ns in release 2.2, 0.930 and 0.488 ns in release 2.1, 1.011 and
0.631 ns in release 2.0).

7.2 SRAM test
-------------

The seven SRAM macros are the kit's macros with a BIST port. Their wrappers
tie every BIST pin to 0, so with A_BIST_EN (and B_BIST_EN) low each macro
takes its functional pins. In the netlist of run r07 each of these pins is
driven by a tie-low cell inside the block, and none of them is a port of the
block. A_DLY (and B_DLY) is tied to 1 and the bit masks to all ones. The
tied pins are listed below.

=================================  =========  ==================================================
Macro                              Instances  Pins tied to 0
=================================  =========  ==================================================
RM_IHPSG13_1P_256x48_c2_bm_bist    4          A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN,
                                              A_BIST_REN, A_BIST_ADDR[7:0], A_BIST_DIN[47:0],
                                              A_BIST_BM[47:0]
RM_IHPSG13_1P_64x64_c2_bm_bist     2          A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN,
                                              A_BIST_REN, A_BIST_ADDR[5:0], A_BIST_DIN[63:0],
                                              A_BIST_BM[63:0]
RM_IHPSG13_2P_256x32_c2_bm_bist    1          the same pins of port A and of port B, with
                                              ADDR[7:0], DIN[31:0] and BM[31:0]
=================================  =========  ==================================================

The macros are not scan cells and lie outside the eight chains, because scan
insertion swaps only standard-cell flops for their scan twins. The chains test
the logic around the macros, up to the registers that drive the macro inputs
and from the registers that capture the macro outputs. The arrays and the
macros' own read and write paths are not tested by scan, and pattern
generation must treat the macros as black boxes.

The block gives the chip no access to the arrays other than its functional
ports. Normal operation writes and reads the words and bits below, and a
fault elsewhere in an array cannot change the block's function.

=================================  ===============================  ===========================================
Macro                              Words and bits in use            Written and read
=================================  ===============================  ===========================================
4 corner-turn banks                every word, bits 47:0            as circular buffers, so every word once
                                                                    512 pulses have passed (a strip of four
                                                                    tiles or more)
FFT delay line of 128 samples      every word, bits 55:0            every word in every frame
FFT delay line of 64 samples       words 0 to 31, bits 59:0         every used word in every frame
reorder buffer                     every word, bits 31:0            one half by each issued bin
=================================  ===============================  ===========================================

A functional test through the stream input, the stream output and the
AXI4-Lite port, with the reference model's test cases, therefore reaches every
word and bit in use, but with data patterns that the processing sets, so it is
no march test and its fault coverage is not known. A structural memory test
needs a change of the block's RTL, which the present block does not have:
either the BIST pins of the seven macros brought out to block ports for a
memory BIST controller at chip level, or a memory BIST controller inside the
block with its control and result pins as ports.

8. Spare cells
==============

The block holds 16 groups of spare cells, 168 cells and 1,901.5 µm² in all,
for a functional change after release that keeps the base layers (a
metal-only ECO). They are placed and fixed at the floorplan, as the Azimuth
Focuser Specification gives in section 8.5. Eight control groups stand over
the configuration and strip control registers, under the AXI4-Lite pins,
each with a NAND2, a NOR2, two inverters, five buffers (four of them for
delay), an XOR2, a MUX2 and a scan flop with reset (sg13g2_sdfrbpq_1). Eight
logic groups spread over the core hold the same gates with one buffer and no
flop. The cells are named ``spare_NN_CELL``. The group's tie cell holds all
their inputs low on the net ``spare_NN_low``, and their outputs are open.
Two or three neighbouring control groups give the hold delay of about 0.6 ns
at the fast corner that a new path from core_clk to cfg_clk needs.

A change takes a spare into use by moving the inputs that it needs from the
tie net to the new logic and wiring its output, on Metal1 to Metal5 only. A
spare flop then takes its clock from a nearby leaf buffer of its domain's tree
and its reset from the domain's synchronized reset. Its SCE and SCD stay on
the tie net, so it stays off the scan chains and is not tested by scan. The
floorplan check holds every cell with the prefix ``spare_`` to tied inputs and
open outputs in the placed layout, before any change. A cell taken into use
keeps its name, so that sign-off's frozen check, started from the released
layout with the base layers kept, compares every cell's master and place and
shows that a change touched the metal layers only. The change's table of
spare cells names the cells taken.

Release 1.2 was such a change (DONE_LOST, Azimuth Focuser Specification,
section 5.3). It took 38 of the 162 cells in 7 of the 18 groups, and its four
new registers were not on the scan chains. From release 2.0 on, DONE_LOST is
part of the RTL, its four registers are ordinary scan flops on the chains
and are tested by scan, and the spare cells follow the plan above, in which
the groups of release 1.1 are replaced.

