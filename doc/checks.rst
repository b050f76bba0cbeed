=====================================
Azimuth Focuser Own Checks
=====================================

1. Checks
=========

The sign-off command judges timing, power, layout, equivalence and the
testbench. The project's own scripts measure the targets of the Azimuth Focuser
Specification that it does not, and the hand-off views are made beside them.
Each script reads the final layout (build/flow/final.*), exits with a non-zero
status on a miss and on any input that it cannot read, and writes its report
to build/checks.

The checks are listed below with what each measures and its limit.

===  ======================  ==========================================  ======================================
No.  Make target             Measures                                    Passes when
===  ======================  ==========================================  ======================================
1    check-hold-buffers      count and area of the hold buffers in the   hold buffers take under 8 % of the
                             final netlist, against the standard-cell    standard-cell area
                             area
2    check-keepout           cells, rows and shapes inside the           no cell, row or Metal1 to Metal3
                             south-east square of side H/5, in the       shape in the square, and supply
                             routed DEF and in the GDS                   shapes only on Metal5 and TopMetal1
3    check-clock-skew        insertion delay and skew at the register    macro offset within −0.50 ± 0.50 ns at
                             and macro clock pins, per clock, at the     the slow corner and early at the fast
                             slow and fast corners                       one, cfg_clk 0.57 ns after core_clk
                                                                         within the tolerance of section 2.3
                                                                         and at least 0.50 ns at fast, and
                                                                         after it at slow
4    power-sources           IR-drop feed points on the TopMetal1        every VDD and VSS strap gets at least
                             straps                                      one point
5    scan-shift              a pattern shifted through all eight         every chain traces from scan_in[i] to
                             chains of the final netlist, with core_clk  scan_out[i] and returns the pattern
                             0, +0.5, −0.5, +10 and −10 ns against       after exactly its length, in every run
                             cfg_clk
6    xprop                   control outputs of the RTL in a             no control output is unknown once
                             four-state simulation after reset           the reset has reached the registers
7    handoff-readback        every hand-off view, read back by the       every view is there and every session
                             router's database, static timing and        reads it without an error
                             KLayout
8    port-timing             setup, hold and clock-to-output of the      every difference over 10 ps is
                             timing views against static timing of the   explained by the clock uncertainty or
                             routed block, per interface, in both modes  the derates
                             at the slow and fast corners
9    lef-summary             pins and obstructions of the abstract by    keep-out open on Metal1 to Metal3,
                             layer                                       supply pins on TopMetal1, every other
                                                                         layer in use obstructed
10   metal-density           density of each drawn layer of the GDS      every layer that the block draws has
                             over the die and over 800 µm windows        shapes
11   hold-buffer-target      count and area of the hold buffers, as      at most 1,100 hold buffers and under
                             check 1                                     1.0 % of the standard-cell area
                                                                         (release 2.0)
12   planned-trees           buffers, levels, pins and worst arrival of  scan_en at most 1,300 buffers and 6
                             the scan_en and reset trees, per corner,    levels, each reset at most 8 cells
                             on the hand-off SPEF                        from its synchronizer
13   figure-targets          figures of the finished sign-off run        setup at least +0.40 ns, hold at least
                             (run after it, by ``make signoff``)         0 in both modes at fast
14   tree-noise              the router's noise estimate of the nets     estimate at most 0.30 of the supply,
                             ahead of reset pins, the coupled share of   reset nets coupled at most 0.30, every
                             every clock, reset and scan_en tree net,    clock net above the leaves on a
                             and the clock nets' spacing rules, on the   spacing rule (Azimuth Focuser
                             slow hand-off SPEF                          Specification, section 10.3)
15   datapath-bounds         the frame sum, the scaled samples and the   frame sum below 2^20 and reramp
                             reramp product, from the CORDIC at every    product below 16,776,960, so exponent
                             phase and the RTL's twiddle ROM             6 and the reramp saturation are
                                                                         unreachable
16   spef-identity           the hand-off SPEF at slow, typical and      every net within the rounding of six
                             fast and the flow's routed extraction       digits in total and coupled
                             against sign-off's parasitics, net by net   capacitance and in the resistance
                             (run after it, by ``make signoff``)         from the driver to each load
17   slack-identity          the flow's routed slack without its         the worst 200 endpoints of each check,
                             margins, one corner a session, against      mode and corner within 2 ps
                             sign-off's (run after it)
18   stall-run               beats, overrun flag and bin rate of the     every beat equal to the reference, no
                             RTL with m_axis_tready low for 128 of       bin closed, OVERRUN clear and a bin
                             every 256 cycles, at each of the 256        every 256 cycles, at every phase
                             phases against the bins
===  ======================  ==========================================  ======================================

Coverage and mutants are held to the bars of release 2.1 by the sign-off
configuration itself ([limits]: 98.99 % of lines, 98.6 % of branches, 96.6 %
of the mutants and 95 % of the control mutants), so figure-targets no longer
reads them and refuses them as targets.

Four targets of the Makefile write the breakdown of a finished build
(``make power-breakdown buffer-origin synth-compare``, with BREAKDOWN_FROM
naming the build): power by unit, the registers' loads, the SRAMs' enables
against their accesses, the buffers by origin and the net that they serve,
and two syntheses compared by block. Each stops with a failure where its
rows do not add up to the totals that it reads, and each -bad target is seen
to fail. They are reports, not checks with a limit.

Four more report on a finished build and its sign-off run:
``make hold-buffer-classes`` counts the hold buffers of the clock tree
stage and of the final netlist by the path each serves, ``make
estimate-correlation`` times the final netlist on the placement and
global-route estimates against sign-off's parasitics, by net and endpoint
class, and the clock tree stage's SRAM clock lead and copy lead, as the
stage's own report after its last repair gives them (scripts/stage_clocks.py),
against sign-off's, and ``make liberty-ports`` compares the port arcs of two sets of
timing views (LIBERTY_OLD). ``make path-classes`` counts the setup
endpoints under a slack bound by unit and path class, on the clock stage's
global routes or on sign-off's parasitics (PATHS_METHOD=spef), with the
depth, cells and wire share of the worst paths of each class. ``make wire-table`` derives the wire table of
the flow's wire settings from a build, and ``make wire-fit`` checks that the
committed settings are the fit of the committed table. Each has a -bad
target that is seen to fail where it judges its input.

``make own-checks`` runs them all, with the team's cell and floorplan checks,
and writes a summary to build/checks/summary.txt.

2. Check details
================

2.1 Hold buffers
----------------

scripts/check_hold_buffers.py reads the final netlist and takes cell sizes from
the LEF. A hold buffer is an instance named as the hold repair names its cells
(``hold`` and a number). The standard-cell area counts every instance of the
netlist except macros and the spacer, tap and antenna classes. The report gives
the hold buffers by cell, their total area and their share. An instance with a
hold name that is not a buffer is listed as a note.

2.2 Keep-out
------------

scripts/check_keepout.py reads the routed DEF with the technology, cell and
SRAM LEF. The square is placed from DIEAREA at the south-east corner with a
side of one fifth of the die height. The items below are counted inside it.
A shape that only touches its edge is not inside.

=========================================  ==============================================================
Item                                       Shapes read
=========================================  ==============================================================
Cells                                      every component, with its LEF size and orientation
Rows                                       every ROW, with the site's size
Metal1 to Metal3 shapes                    signal and supply wires, vias of the DEF and the LEF, pins,
                                           RECT patches and fill, on Metal1, Via1, Metal2, Via2, Metal3
Supply shapes off Metal5 and TopMetal1     supply wires and vias on Metal4 or Via4
=========================================  ==============================================================

With ``--gds`` it also merges the Metal1 to Metal3 shapes of every datatype in
the GDS, fill included, inside the square. The layer numbers and the die
outline layer come from the kit's layer map.

2.3 Clock skew
--------------

scripts/check_clock_skew.tcl runs in the layout tool on the final database
with one corner's Liberty and SPEF loaded, and the functional constraints read
with the clocks propagated. For each clock it takes the rising-edge arrival at
every register clock pin (clock gates and macros left out) and at every SRAM
clock pin, midway between early and late. An SRAM clock pin that no clock
reaches fails the check. The limits are set at the head of the script.

==========================  ===========================================  ===================================
Figure                      Definition                                   Limit
==========================  ===========================================  ===================================
Insertion delay             mean, least and largest arrival, per clock   reported
Register skew               largest minus least register arrival         reported
Macro offset                mean macro arrival minus mean register       −0.50 ± 0.50 ns at the slow corner,
                            arrival of the same clock                    no macro pin after the register
                                                                         mean at the fast corner
Tree skew                   mean cfg_clk register arrival minus mean     0.57 ns ± 2 % of the core_clk
                            core_clk register arrival                    period (0.133 ns at 6.67 ns) and at
                                                                         least 0.50 ns at the fast corner,
                                                                         above 0 at the slow corner
==========================  ===========================================  ===================================

The macro offset is the useful skew of the SRAM read budget (Azimuth Focuser
Specification, section 11), which is derived at the slow corner. At 6.67 ns
the read captures need no lead for the flow's aim of +0.20 ns, and the SRAM
inputs keep over 3.5 ns at a lead of 1.0 ns (run r22), so the window is a
lead of 0.0 to 1.0 ns (release 2.2: 0.70 to 1.00 ns); the flow's setting
macro_lead_window holds it. The tree skew
is the delay of the cfg_clk tree for the capture cycle (Azimuth Focuser
Specification, section 5.1), which needs it at the fast corner; the script
takes the core_clk period from the constraints. Without a SPEF, the script
estimates wires from the placement, so that it also serves the clock tree
stage.

2.4 IR-drop feed points
-----------------------

scripts/power_sources.py writes signoff/az_focuser.power.toml from the final
DEF. The chip's TopMetal2 straps are assumed to alternate VDD and VSS every
100 µm, so that each net is met every 200 µm. On each TopMetal1 strap of a net,
it places a feed point at every such crossing, at the strap's centre line.

====  ==========================================  =====
Net   Crossings above the die's south edge (µm)   Pitch
====  ==========================================  =====
VDD   100, 300, 500, ...                          200
VSS   200, 400, 600, ...                          200
====  ==========================================  =====

A net without TopMetal1 straps, or a strap too short to hold a crossing, fails
the run, and the file is then left as it was. The file says that it is
generated and by which script, and is not edited by hand.

2.5 Scan shift
--------------

scripts/scan_shift.py traces each chain back from scan_out[i] through buffers,
inverters and the scan flops' Q and SCD pins to scan_in[i]. A lockup flop
(sg13g2_dfrbpq) is passed from Q to D, counts as no stage, and is reported
with its chain. The trace fails on a chain that ends on a constant, an
undriven net, another port or any other cell, on a flop that stands on two
chains, and on a scan flop that no chain reaches. The spare flops, named with
the prefix that the flow settings give, are left out, and one that stands on a
chain fails the trace. The chain lengths go to the testbench as plusargs.

tests/scan/az_scan_tb.sv simulates the final netlist in four states, with the
kit's cell models, the SRAM models under FUNCTIONAL and the cells' specify
blocks off. scan_en and test_mode are 1, both clock ports take one 50 ns
waveform, and the resets are held inactive. Each chain gets a pattern from a
16-bit LFSR of its own, for its length plus 256 cycles. From cycle L on,
scan_out[i] of a chain of length L must equal the bit shifted in L cycles
earlier, with no unknown value, so a chain one flop longer or shorter fails.

The plusarg ``+skew=NS`` delays core_clk behind cfg_clk, or cfg_clk behind
core_clk when it is negative, by up to a quarter period. The simulation has no
delays, so a chain that passes between the domains without a lockup flop loses
a bit at the crossing under any skew. The runs are listed below.

===============================================  ===========================  ==========================
Log                                              core_clk against cfg_clk     Shows
===============================================  ===========================  ==========================
shift.log                                        in step                      the chains as stitched
shift_skew_0.5.log, shift_skew_minus0.5.log      0.5 ns late, 0.5 ns early    the chip's skew limit
shift_skew_10.log, shift_skew_minus10.log        10 ns late, 10 ns early      the lockups' margin
===============================================  ===========================  ==========================

On the layout of run r05, whose chains crossed between the domains without
lockup flops, chains 1 to 4 failed every skewed run, with 112 to 150 wrong bits
each.

2.6 Unknown outputs after reset
-------------------------------

tests/xprop/az_xprop_tb.sv simulates the RTL in four states. Both resets are
asserted for eight cfg_clk cycles and released, the block then idles for 300
core_clk cycles, takes one AXI4-Lite write to IRQ_ENABLE and idles for 100 more.
From the fourth cfg_clk edge of the reset on, every core_clk falling edge
checks the outputs below with ``$isunknown``.

===================  ==================================================
Group                Outputs
===================  ==================================================
Stream input         s_axis_tready
Stream output        m_axis_tvalid, m_axis_tlast, m_axis_tuser
AXI4-Lite            s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_bresp, s_axil_arready, s_axil_rvalid,
                     s_axil_rresp, s_axil_irq
===================  ==================================================

The RTL's own assertions stay on, so a failed assertion also fails the run.

2.7 Hand-off read-back
----------------------

``make handoff-readback`` reads every view in build/handoff, each session
with a log of its own in build/handoff/readback. A session fails on an error
message, a non-zero exit and a missing pass line of its script.

=================================  ==========================================  ==========================================
Session                            Reads                                       Checks
=================================  ==========================================  ==========================================
router_MODE_CORNER (layout tool)   technology, cell and block LEF, the         size against the DIEAREA of the final
                                   timing view of the mode and corner          DEF, pins against the timing view, supply
                                                                               pins on TopMetal1 alone, obstructions on
                                                                               Metal1 to TopMetal1
liberty_MODE_CORNER (OpenSTA)      the timing view of the mode and corner      pins and arcs by role, every output with
                                                                               a clock-to-output arc
netlist_CORNER_MODE (OpenSTA)      cell and SRAM Liberty of the corner, the    every driver without parasitics drives
                                   netlist, the corner's SPEF, the mode's SDC  nothing, check_setup, worst paths
layout (KLayout)                   the GDS, with the abstract                  one top cell of the abstract's name, die
                                                                               outline equal to its SIZE
=================================  ==========================================  ==========================================

build/handoff/readback/summary.txt gives each view, with its mode and corner,
the sessions that read it and their result, and every warning by message ID. A
view of the hand-off list that is missing fails the read-back.

2.8 Port timing
---------------

scripts/port_timing.tcl runs in the layout tool, one mode and corner a
session, on the final database with the corner's SPEF and the mode's SDC
without set_driving_cell, which is how the timing views are written. The SDC is
read before the tree's mean arrival is resolved, so every figure counts from
the clock port. The session measures each port three times, as signed off,
without the clock uncertainty, and without the derates as well. A port that
reaches registers of both clocks, such as scan_en in shift mode, is timed
against each clock, as the views give it an arc to each.
scripts/port_timing.py reads the timing views at zero slew and at the SDC's
output load, takes the worst figure of each interface, and writes the table
into build/checks/port_timing.rst.

2.9 Abstract layers
-------------------

scripts/lef_summary.py reads the block LEF and gives, per layer, the pins and
their shapes, the obstructions and their area, and whether the keep-out square
(side H/5 at the south-east corner, as scripts/abstract_keepout.py places it)
is open or covered.

2.10 Layer density
------------------

scripts/metal_density.py reads the block GDS with KLayout. The layer numbers
come from the kit's layer properties (sg13g2.lyp), and the window size of
800 µm and the limits from the kit's DRC rule values, which the kit's density
deck also reads. Windows step by half their size, with a last column and row
flush with the die's east and north edges. The table goes to
build/checks/metal_density.rst.

2.11 Tree noise
---------------

scripts/tree_nets.tcl runs in the layout tool on the final database with the
slow SPEF, in the session of planned-trees. It lists the nets of the core_clk
and cfg_clk trees from their ports through buffers, inverters and clock gates
(level 0 at the port, a leaf drives register or SRAM clock pins), of the two
reset trees from the test select's output (level 0) to the reset pins, the
nets ahead of the selects back to the synchronizers and ports (negative
levels), and of the scan_en tree from its port. Each net gets its driver,
load pins, routed length by layer and spacing rule. The router's estimate of
every net ahead of set and reset pins is then written by the hook that
tools/tools.mk names. scripts/net_coupling.py reads the SPEF and gives each
listed net the capacitance that couples to other signal nets, over its wire
capacitance, with its main aggressors. Pin loads are not in the SPEF's total,
so the share is an upper bound. scripts/tree_noise.py writes
build/checks/tree_noise/report.rst and fails on a miss, on a reset tree net
that the estimate does not judge, and on any line it cannot read.

On release 2.1 (run r18) the check fails on the estimate alone: 121 reset
nets are over 0.30 of the supply, worst 0.604, and none over the router's own
warning level of 0.62. The coupled share and the clock spacing rules pass.
The miss is listed in tb/pending after the three attempts of run r17.

2.12 Output stalls
------------------

tests/stall/az_stall_tb.sv simulates the RTL on the workload case, started
twice as back-to-back strips, so that 32 bins pass the output.
m_axis_tready is low for 128 cycles and high for 128 in every 256, the stall
limit of the Azimuth Focuser Specification, section 4.3, and the input is
offered on every cycle. Each run starts from reset with the pattern one cycle
later, and 256 runs, four parts of 64 at once, cover every phase. The phase
of a run is measured as the cycles from a bin's completion, the cycle of its
last FFT output at the reorder stage, to the next fall of m_axis_tready. The
output FIFO's DEPTH is set from the bench, and the check runs the RTL at the
value that rtl/az_stream_out.sv gives.

A run passes when all 4,096 beats arrive and equal output.hex, when no bin
is closed and STATUS.OVERRUN stays clear, and when the bins complete every
256 cycles. The check passes when every run passes and the passing runs
cover all 256 phases. A FIFO one entry short first overruns at bin 18, so a
run of one 16-bin strip would miss it.

The backlog at a bin's completion counts the beats of earlier bins that the
port has not taken. The reader starts the new bin at once only when it has
issued all of them, which the output FIFO and its register must hold, so a
run keeps DEPTH + 1 less its worst backlog as spare entries. On the RTL the
backlog is 23 beats where m_axis_tready rises between 104 cycles before a
completion and one cycle after it (phases 24 to 129), and below that
elsewhere. Every register added between the reorder reader and the FIFO adds
one beat.

The table gives the sweeps of the RTL and of a copy with one more push
register (tests/stall/push_stage.patch), each in about 30 s.

======================  =====  ======  ======  =====================
RTL                     DEPTH  Phases  Fewest  Overruns
                               passed  spare
======================  =====  ======  ======  =====================
as released             24     256     2       none
as released             22     256     0       none
as released             21     168     −19     176 bins in 88 phases
one more push register  24     256     1       none
one more push register  23     256     0       none
one more push register  22     169     −19     174 bins in 87 phases
======================  =====  ======  ======  =====================

3. Bad inputs
=============

Every check is shown to fail on a bad input. Each target below passes only when
its check fails on that input with the expected message, and
``make own-checks-bad`` runs them all.

===========================  =========================================  ===============================================
Make target                  Bad input                                  Expected failure
===========================  =========================================  ===============================================
check-hold-buffers-bad       tests/cases/hold_heavy.v                   hold buffers at 12.8 % of the cell area
check-keepout-bad            tests/cases/keepout_intrusion.def          a cell, a row, a Metal2 and Metal3 wire, a pin
                                                                        and a Metal4 supply strap in the square
check-clock-skew-bad         the placed layout, which has no clock      macro offset and tree skew out of bounds
                             tree
check-clock-skew-delay-bad   the routed layout, checked against         tree skew out of bounds
                             matched trees (SKEW_TREE_TARGET=0.0)
check-clock-skew-limit-bad   the routed layout, checked against a       tree skew out of bounds
                             target that its own tree skew at fast
                             misses by 0.142 ns, between the
                             tolerance (0.133 ns) and 0.15 ns
power-sources-bad            tests/cases/short_straps.def               a VSS strap too short for a feed point
scan-shift-bad               a copy of the final netlist with the SCD   the trace stops at the tie, and the shift
                             of a flop in mid-chain 3 tied low          with the real chain lengths fails on chain 3
xprop-bad                    a run in which the reset is never          unknown control outputs, and the write never
                             asserted (``+skip_reset``)                 completes
check-floorplan-scan-bad     tests/cases/scan_crossing.def              chain 0 passes from cfg_clk to core_clk
                                                                        without a lockup flop and back, and chain 1
                                                                        has a lockup off the falling edge of core_clk
check-floorplan-spares-bad   tests/cases/spare_misuse.def               chain 0 passes through a spare flop that is
                                                                        clocked from cfg_clk, a spare input is held
                                                                        by no tie, and a spare cell is not fixed
check-cells-dangling-bad     tests/cases/dangling_repair.v and the      the repair inverter rebuffer483 drives
                             same layout in                             nothing, in the netlist and in the DEF,
                             tests/cases/dangling_repair.def            while the open spare cells pass
handoff-readback-bad         a copy of the views with                   the functional typical timing view is
                             tests/cases/keepout_blocked.lef as the     missing, and the router finds the supply
                             abstract and no functional typical timing  pins on Metal5 and the signal pins missing
                             view
port-timing-bad              the functional fast timing view against    every difference is left unexplained
                             the slow corner's static timing
lef-summary-bad              tests/cases/keepout_blocked.lef            Metal1 over the keep-out, no supply pins on
                                                                        TopMetal1
metal-density-bad            a GDS without Metal3, written by           Metal3 has no shapes
                             tests/cases/density_missing_layer.py
hold-buffer-target-bad       tests/cases/hold_heavy.v                   over 1,100 hold buffers and over 1.0 % of
                                                                        the cell area
planned-trees-bad            the final layout, held to a scan_en tree   scan_en over 4 levels
                             of at most 4 levels
figure-targets-bad           a copy of the sign-off report with a       setup_slack_ns missed
                             setup slack of 0.1 ns
tree-noise-bad               the final layout with the core reset tree  the weakened driver's net over 0.30 of the
                             buffer of the longest net (NOISE_WEAKEN    supply (core_reset_tree_0_0_net at 0.647
                             longest) made sg13g2_buf_1 in the session  in run r25, from 0.553 as built)
                             before the estimate
datapath-bounds-bad          a copy of the twiddle ROM whose entry 1    the reramp multiplier can saturate, and the
                             has a magnitude of 512.6                   FFT's kept widths can overflow
spef-identity-bad            the final DEF extracted again with the     resistance differs from sign-off's while
                             platform's via resistances (a copy of the  capacitance agrees
                             technology LEF with those values)
slack-identity-bad           the same extraction, timed as the flow     endpoints differ from sign-off's by more
                             times it                                   than 2 ps
estimate-correlation-bad     a sign-off pin dump with one line cut,     an unparsed line, a corner mismatch, no
                             the slow estimate against the fast         SPEF file for the session, and the clock
                             sign-off dump, a missing SPEF, and a       stage's leads over the limit
                             lead limit of 0.1 ps
hold-buffer-classes-bad      tests/cases/hold_open.v, in which hold3    hold3 reaches no pin
                             drives nothing
liberty-ports-bad            a copy of the functional fast view         a port in one set only
                             without s_axis_tdata[0]
stall-run-bad                the RTL with the output FIFO's DEPTH at    176 bins closed by an overrun in 88 phases
                             21, and a copy with one more register      and 174 in 87 phases, each with OVERRUN set
                             ahead of the FIFO at DEPTH 22              and beats lost
                             (tests/stall/push_stage.patch)
path-classes-bad             tests/cases/paths_cut.json, paths cut      the paths cannot be read
                             inside their first check (by hand)
===========================  =========================================  ===============================================

3.1 Faults in sign-off
----------------------

The bad inputs above that come as files, and those of the team's cell and
floorplan checks (check-cells-bad, check-floorplan-bad), are entered as faults
in the sign-off configuration, together with one deliberate RTL bug for the
testbench. Sign-off plants each fault in a copy of the project and its build.
The check must pass on the clean copy and fail once the fault is planted,
printing the text given below.

In the copy the own checks run through their as-built targets, which check the
built files as they stand and have no prerequisite in the flow. A target that
brings the flow up to date would start the layout tool there, or write over
the planted file. check-cells has no such prerequisite and is called as it is.
power-sources-as-built writes its feed points to build/checks and leaves the
committed file alone.

The faults are listed below.

========================  =======================================  ===============================  ========================================
Fault                     Planted                                  Caught by                        Text
========================  =======================================  ===============================  ========================================
scan_crossing             tests/cases/scan_crossing.def            check-floorplan-as-built         chain 0 crosses from cfg_clk to core_clk
                          copied over build/flow/place.def                                          without a lockup flop
keepout_intrusion         tests/cases/keepout_intrusion.def        check-keepout-as-built           u_inside (sg13g2_buf_1)
                          copied over build/flow/final.def
macro_r90                 tests/cases/macro_r90.def                check-floorplan-as-built         macro u_fft_delay.u_sram in orientation
                          copied over build/flow/place.def                                          R90
short_straps              tests/cases/short_straps.def             power-sources-as-built           1 VSS straps get no feed point
                          copied over build/flow/final.def
disallowed_mux4           tests/cases/disallowed_mux4.v            check-cells                      sg13g2_mux4_1
                          copied over the synthesized netlist
hold_heavy                tests/cases/hold_heavy.v                 check-hold-buffers-as-built      hold: share 12.77 % of the standard-cell
                          copied over build/flow/final.v                                            area, limit 8.0 %
dropped_close_tlast       tests/faults/dropped_close_tlast.patch,  the testbench (sign-off bench),  closing beat of bin 3 is 0900000000,
                          in which a closing beat from the         runs overrun and long_stalls     expected exponent 1, zero data and TLAST
                          close queue of the reorder reader
                          loses TLAST
dropped_inflight_tlast    tests/faults/dropped_inflight_tlast.     the testbench (sign-off bench),  closing beat of bin 12 is 0a00000000,
                          patch, in which a closing beat from a    run overrun                      expected exponent 2, zero data and TLAST
                          token in flight (the close_at path of
                          the reorder reader) loses TLAST
negative_clamp_bound      tests/faults/negative_clamp_bound.       the testbench (sign-off bench),  bin 0 sample 64 (beat 64): expected
                          patch, in which the reorder's scaling    run fullscale (clamp case)       02ac819f41, got 02ac809f40
                          clamp lets −32,768 through
ready_unreset             tests/faults/ready_unreset.patch, in     the testbench (sign-off bench),  m_axis_tvalid 1 and s_axis_tready 0
                          which ready[0] of the reorder has no     run core_reset (test-mode        after the test-mode reset with no strip
                          reset                                    reset)                           held
set1_rate_bit1            tests/faults/set1_rate_bit1.patch, in    the testbench (sign-off bench),  bin 0 sample 0 (beat 0): expected
                          which parameter set 1 loads DERAMP_RATE  run fullscale (deramp_rate       01f9a0f8ce, got 01f9a5f8c7
                          without bit 1                            case)
========================  =======================================  ===============================  ========================================

The two RTL bugs cover both ways in which the reorder reader closes an
overwritten bin: from the close queue, and from a token already in flight,
which the overrun run reaches by throttling the output after its stalls.
The faults check ran on the build of run r07 with the first seven entries
(seven of seven caught, 179 s); run r09 gives the result with all eight.
The three faults of release 2.1 each break what one new case of the testbench
checks (Azimuth Focuser Testbench, section 8.2).

4. Hand-off views
=================

``make handoff`` writes the views of the Azimuth Focuser Integration Notes,
section 1, into build/handoff, with a SHA256SUMS file over them. Each session
of the layout tool writes one view, and each timing session loads one corner
only.

==========================  ==================================================================================
File                        Made from
==========================  ==================================================================================
az_focuser.gds              the flow's final GDS, copied
az_focuser.v                the final netlist, copied
az_focuser.lef              an abstract of the final database, each layer in use blocked over the die, pins on
                            their layers and the TopMetal1 straps as supply pins. Metal1 to Metal3 are then
                            opened over the keep-out, where the chip places its process monitor.
az_focuser.CORNER.spef      one extraction of the final database with the platform's rules, written for slow,
                            typ and fast. The slow and fast files scale capacitance by 1.12 and 0.88.
az_focuser.MODE.CORNER.lib  a timing model per mode and corner (func at slow, typ and fast, shift at slow and
                            fast), from the corner's Liberty and SPEF and the mode's SDC without its
                            set_driving_cell line, with the clocks propagated. Its library is named
                            az_focuser_MODE_CORNER.
az_focuser.MODE.sdc         the constraints of each mode (func, shift) as read on the final layout at the slow
                            corner, with the port budgets resolved against the registers' mean clock arrival
==========================  ==================================================================================

The typical corner takes sg13g2_stdcell_typ_1p20V_25C from the platform and the
SRAMs' typ_1p20V_25C views from the PDK. The slow and fast corners take the
flow's libraries.

The tables of the Azimuth Focuser Integration Notes (port timing, power on the
workload, layer density) are generated. ``make integration-tables RUN=NAME``
makes them again from the build and its finished sign-off run and writes them
between their markers in the notes, each with a line that names its script and
the run.

5. Sign-off run
===============

``make signoff`` builds the flow to the final GDS where it is out of date,
writes the feed points, and starts ``signoff run signoff/az_focuser.toml`` in
the background. While it runs, the hand-off views, the own checks and the
team's cell and floorplan checks are made, each in a make of its own with its
log in build/checks/logs. The target then waits for the sign-off verdict,
prints the summary, and exits with a non-zero status if any check failed or the
sign-off run did not pass or stay open.

6. Surviving mutants
====================

The sign-off mutants check of release 1.1 (run r12) left two mutants that
no testbench run catches, and release 1.2 (run r13) the same two. The check
draws its mutants from the design, so the clock gates of release 2.0 gave it
a new draw. In the release run r15 the first of the two is number 22 and was
set aside by the check, and a new one survives (number 25, section 6.3), so
the figures stay at 29 of 30 and 19 of 20. In an earlier run on the same
RTL the check counted mutant 22 as a survivor (28 of 30).

Release 2.1 adds testbench cases that catch mutants 25 and 98 (sections 6.2
and 6.3), so mutant 22 is the only one left. No run can catch it, because it
changes no output of the sequencer and FFT together, and the proof of
section 6.1 settles it. It is also the one mutant whose verdict may change
between runs of the check on the same RTL. The check set it aside in run r15,
counted it as a survivor in the runs of release 2.1's testbench before the
release run (29 of 30, 96.7 %), and proved it equivalent itself in the
release run r18 (30 of 30). The bar of 96.6 % holds either way.

Mutants 23 and 98 are each kept as a patch in tests/mutants, whose
first line names the unit and the number that the check gave it. The patch
is applied to a copy of the RTL in build/mutants, and the equivalence checker
compares the mutated unit with the released one. The reference is the released
RTL, and the candidate is a netlist synthesized from the patched copy, which is
first proved equal to the patched RTL so that the proof is seen to rest on the
mutant. Both designs start from any power-up value, registers without a reset
included, and the reset is then held for the clock edges given with each
proof and left free afterwards, so later resets of any length are covered.

The three mutants and their state are listed below.

===  =====================  ==============================================  =====================================
No.  Place                  Change                                          Settled by
===  =====================  ==============================================  =====================================
23   rtl/az_fft.sv:125      bit 4 of in_count stuck at 0 in                 proof (``make mutant-proofs``)
                            ``in_count == 8'd0``, so the entering and
                            waiting tags also load at input count 16
98   rtl/az_reorder.sv:413  ready[0], the flag of reorder half 0, loses     caught by the core_reset run
                            its reset and is clocked during the reset       (release 2.1)
25   rtl/az_deramp.sv:56    bit 1 of the deramp rate of parameter set 1     caught by the fullscale run
                            stuck at 0 (``deramp_rate[33]``)                (release 2.1)
===  =====================  ==============================================  =====================================

Numbers 23 and 98 are those of runs r12 and r13. In the draw of release 2.0
mutant 23 is number 22, with the same change, and the same proof settles it.
Mutant 98 keeps its number.

6.1 Mutant 23
-------------

az_fft alone is not equal to its mutant. With in_count and in_tag free, the
checker finds out_tag different after 30 cycles. The capture at count 16 is
harmless only when it loads the tag of count 0 again, so the tag must hold from
count 0 to 16, and a count 0 must come before the first count 16 after a reset.
The proof therefore needs the drive that the sequencer gives: fft_count starts
at 250 on reset and steps by one every cycle, and fft_tag only changes on the
edge where fft_count goes from 255 to 0. The Azimuth Focuser Specification,
section 7.3, states the stepping and that the tag is sampled at count 0, but
neither the start value nor that the tag holds through the frame. The
assertion a_count_steps of az_fft checks the stepping in every testbench run,
and no assertion covers the other two. The tag proof takes the sequencer itself
as the driver instead of an assumption. tests/mutants/az_fft_sequenced.sv
connects az_sequencer to az_fft as az_front and the top do, on one clock and
one reset, with the sequencer's other inputs left free, and brings out
out_count and out_tag alone. The data outputs are proved on az_fft by itself
with every input free, because the mutated condition only reaches the tag
registers.

The proofs are listed below, with the checker's time on the build machine.

============  ===========================  ===================  ====================  ===========
Proof         Unit                         Outputs              Reset                 Result
============  ===========================  ===================  ====================  ===========
fft_outputs   az_fft (PHASOR_W = 10)       out_count, out_re,   one edge, then free   equal, 10 s
                                           out_im
fft_tag       az_sequencer and az_fft      out_count, out_tag   one edge, then free   equal, 53 s
============  ===========================  ===================  ====================  ===========

``make mutant-proofs`` runs both and passes only when both are proved, in
90 s. Each proof keeps its job files, logs and report in
build/mutants/proofs/NAME. ``make mutant-proofs-bad`` runs the tag proof on
mutant 96 of the same check (tests/mutants/fft_waiting_tag_always.patch, the
waiting tag loaded every cycle), which the fullscale run catches. It passes
only when the checker reports a difference, which it does at out_tag with a
trace of 600 cycles.

6.2 Mutant 98
-------------

The mutant removes the reset of ready[0] alone, since the check drew one bit of
the flag pair, and keeps the flag's next state during the reset. In every reset
the reader is idle on half 0, so bin_start follows ready[0], and the first clock
edge inside the reset clears it. At the outputs of az_reorder the mutant still
differs in two cases that the checker traced. bin_start is high during the
first cycle of a reset, before that edge, where only the reramp reads it, and
the reramp is in reset as well. A reset pulse that holds no clock edge leaves
ready[0] set, which the synchronizer prevents in the functional mode.

The proof was therefore moved to the output side behind the core reset
synchronizer (tests/mutants/az_back_synced.sv), so that every reset holds a
clock edge, with the reset held for two edges at the start and the edge that
releases it counted inside the reset. The checker gave no answer there. Its
search for a relation between the registers ran out after 1676 s of the 1800 s
budget (``make mutant-proofs-open``, which fails while the proof stays
undecided), and after 467 s of a 500 s budget in a trial where the power-up of
the registers without a reset could be chosen after the reset. The relation
that it needs holds only outside the reset, and it does not find it.

In the functional mode the core reset always passes through the
synchronizer, so no run of release 2.0 could catch the mutant. Only in test
mode, where the synchronizer is bypassed, does a core reset pulse between two
clock edges show it. From release 2.1 the Azimuth Focuser Specification,
section 5.2, states the outcome of such a pulse, and the core_reset run ends
with one (Azimuth Focuser Testbench, section 8.2). Bin 1 of a one-tile strip is
held until bin 2 is complete in reorder half 0, so ready[0] is set, and the
pulse is given at the shift rate inside one low phase of the clocks. On the
mutant the reader then starts a bin from half 0 and the run fails with
"m_axis_tvalid 1 and s_axis_tready 0 after the test-mode reset with no strip
held". The mutants check counts mutant 98 as caught, and the undecided proof
(``make mutant-proofs-open``) is no longer needed to settle it.

6.3 Mutant 25 of release 2.0
----------------------------

The mutant holds bit 1 of the deramp rate of parameter set 1 at 0, so the
phase recursion of strips that use set 1 gains the rate less 2 LSB on every
sample, and the phase of sample n is n(n − 1) LSB of 2^32 lower. After the 192
samples of a frame that is at most 36,290, less than one step of the 16-bit
phase that enters the CORDIC. The release 2.0 reasoning took such a step to
stay within a tolerance of the testbench, but the testbench compares every
beat exactly. The mutant survived because no case ran a strip on set 1 with
bit 1 of DERAMP_RATE set.

The deramp_rate case of release 2.1 (Azimuth Focuser Testbench, section 8.2)
runs one such strip on set 1 in the fullscale run. Its parameters make the
phase without the bit one step of phase[31:16] lower from sample 2 on, and
the 12 samples where that step changes the phasor carry input corners, so 510
of its 512 beats change. With the mutant planted the run fails at the first
beat of the case, "bin 0 sample 0 (beat 0): expected 01f9a0f8ce, got
01f9a5f8c7", and the mutants check counts mutant 25 as caught.
