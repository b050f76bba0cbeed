=====================================
Azimuth Focuser Release 1.1
=====================================

1. Block
========

Release 1.1 is the second hand-off of the azimuth deramp-and-mosaic focuser
(``az_focuser``) to chip integration, after release 1.0 (commit d067759). The
block, its RTL, its outline of 2019.84 × 1262.52 µm and its pins are those of
release 1.0. The release changes the constraints, the layout that they give
and the timing views. The release is the commit that the README names under
Release, and its figures come from the release run r12, whose record is
runs/r12_release.rst.

The release is rebuilt from its own commit, eba781d: check it out in a clean
folder with an empty build folder and run ``make signoff
SIGNOFF_ARGS=--record``. The make targets that this note names are those of
that commit. Note that ``signoff lock`` fails on tb/ at that commit, since
the testbench held fixed from release 2.0 on is release 1.2's.

2. Changes for chip integration
===============================

2.1 Timing views
----------------

Every Liberty view is now named by mode and corner, and the shift mode has
views of its own at the slow and fast corners. They are listed below with the
names that they replace.

==========================  ======================  ==========================
File                        Library                 Release 1.0
==========================  ======================  ==========================
az_focuser.func.slow.lib    az_focuser_func_slow    az_focuser.slow.lib
az_focuser.func.typ.lib     az_focuser_func_typ     az_focuser.typ.lib
az_focuser.func.fast.lib    az_focuser_func_fast    az_focuser.fast.lib
az_focuser.shift.slow.lib   az_focuser_shift_slow   none
az_focuser.shift.fast.lib   az_focuser_shift_fast   none
==========================  ======================  ==========================

The shift views give scan_en setup and hold arcs against both clocks.
test_mode is held by case analysis in both modes and has no arcs. The views
carry a maximum transition of about 0.64 ns on every input pin. Each view is
read back as in release 1.0, and ``make port-timing`` compares the views of
both modes with static timing of the routed block.

2.2 Timing
----------

The changes below affect the block's timing at its ports.

- Transition limits. Both modes limit every net to 0.64 ns and the clock
  network to 0.35 ns at the slow corner (Azimuth Focuser Specification,
  section 11.1). The chip must keep its clocks at the two clock ports within
  0.35 ns, which the views do not carry.
- Capture. The shift mode now times the capture cycle and the scan_en net,
  at the shift rate. scan_en is a timed input there, with the 10 ns budget of
  every port. Tests at speed are not timed.
- Port references. scan_in counts from cfg_clk in both modes, and scan_en in
  the shift mode, because the chains start with their cfg_clk flops.
- Clock insertion. The cfg_clk tree is built 1.2 ns later than the core_clk
  tree at the slow corner (about 0.5 ns at the fast one), for the hold of the
  parameter copy in the capture cycle (specification, section 5.1). The
  views carry each clock's insertion, and the chip balances each clock port
  against it.

2.3 Netlist and layout
----------------------

Synthesis gives the netlist of release 1.0 (36,517 logic cells), since it
reads the constraints without the transition limits. The layout is new: it
adds buffers for the limits and hold buffers for the capture cycle and the
paths between the clocks, so the cell area grows from 892,995 to
910,934 µm² and the hold buffers from 1,204 to 2,233 (1.91 % of the cell
area). No repair cell is left driving nothing. Ports, scan chains and their
order by location are built as in release 1.0.

3. Unchanged
============

The RTL, the outline, the pins (names, layers and places, checked equal in
the DEF of runs r09 and r12), the keep-out, the macro placement, the power
grid and the LEF abstract's pins and layers are those of release 1.0. The
integration requirements of release 1.0 stand, with the clock transition and
the port references above added. The Azimuth Focuser Integration Notes give
them in full.

4. Known limits and open items
==============================

- Size. 36,517 logic cells at PHASOR_W = 10 against the first estimate of
  about 32,000, as in release 1.0.
- Density. The kit's density deck was not run on the block.
- Equivalence. The rtl check rests on random cycles for 164 of 26,423 compare
  points.
- Clock port skew. The 0.5 ns limit is a requirement on the chip. Nothing in
  the block measures it.
- Parameter copy. The functional mode's one-cycle hold exception on the copy
  rests on a testbench assertion (a_load_hold), not on a formal proof. The
  shift mode times the copy in full.
- Hold margin between the clocks. The flow's margin of 0.1 ns on paths
  between the two clocks rests on one observation (run r10, 0.041 ns).
- scan_en tree. 2,129 buffers in 20 levels, built for the transition limit
  rather than as a balanced tree.
- Capture at speed is not timed.
- Mutants. 29 of 30 and 19 of 20 in run r12. The control mutant that leaves
  the reorder's ready flag without a reset survives, and so does a mutant that
  also fires the FFT's tag capture at input count 16. Run r05 argued the
  second unobservable: the capture at 16 reloads the frame's own tag, and the
  waiting register is read at input count 13 of the next frame, after the
  next capture at count 0. No testbench run can catch it.
- SRAM test. The arrays have no structural test inside the block.
- Spare cells. 18 groups only, as in release 1.0.
