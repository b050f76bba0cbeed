=====================================
Azimuth Focuser Release 2.0
=====================================

1. Block
========

Release 2.0 is the fourth hand-off of the azimuth deramp-and-mosaic focuser
(``az_focuser``) to chip integration, and a new base-layer revision: every
layer of the layout is new. Its function is that of release 1.2, with the
DONE_LOST flag (STATUS bit 11, IRQ_ENABLE bit 11) now in the RTL. It spends
less power and area than release 1.2 where that release spent them without
a plan, and it stays a drop-in for the chip: the pins, their order on the
edges, the outline, the LEF abstract's pins and obstructions, the port
budgets and the modes of release 1.1 are kept. The release is the commit
that the README names under Release, and its figures come from the release
run r15, whose record is runs/r15_release.rst.

The release is rebuilt from its own commit: check it out in a clean folder
with an empty build folder and run ``make signoff SIGNOFF_ARGS=--record``.

2. Changes for chip integration
===============================

2.1 Netlist and layout
----------------------

The netlist and every layer of the GDS are new. The table compares the
layout with release 1.2's (run r13).

======================================  =================  =================
Figure                                  Release 1.2 (r13)  Release 2.0 (r15)
======================================  =================  =================
Power on the workload (typical)         76.58 mW           70.16 mW
Clock power                             12.18 mW           11.95 mW
Standard-cell area                      910,934 µm²        881,826 µm²
Hold buffers                            2,233 (1.91 %)     820 (0.76 %)
scan_en tree                            2,090 buffers,     1,185 buffers,
                                        33 levels          6 levels
Core reset tree, synchronizer to flop   40 buffers on the  7 cells
                                        worst path
Clock gates                             86                 119
Setup, functional, slow                 +0.598 ns          +0.554 ns
Hold, both modes, fast                  +0.049 ns          +0.044 ns
======================================  =================  =================

33 clock gates stop the deramp outside the frames that it carries and the
reramp, exponent and reorder write path outside the kept samples (Azimuth
Focuser Specification, section 10). scan_en and the two synchronized resets
are built as planned trees (section 10.2). The registers that drive SRAM
inputs are clocked one or two buffers after their leaf of the tree, so that
the SRAM input hold is met without hold buffers (section 10.1). The spare
cells follow a new plan of 16 groups, 8 of them over the configuration and
strip control registers (section 8.5).

2.2 Scan
--------

The four DONE_LOST registers are ordinary scan flops on the chains and are
tested by scan. In release 1.2 they were spare flops off the chains. The
eight chains hold 8,142 scan flops, 1,017 or 1,018 each, and their order is
again set by location, so a chain's contents differ from release 1.2's.

2.3 Timing
----------

The Liberty views are new, with the names and modes of release 1.1. Port
timing changes where the tree changed: the clock insertion is 1.40 ns at
the slow corner for core_clk and 2.61 ns for cfg_clk (1.47 and 2.68 ns in
release 1.2), so the chip balances each clock port against the new views.
The port budgets are kept, and ``make port-timing`` compares the views with
static timing of the routed block in both modes.

3. Unchanged
============

The function of release 1.2, the pins (names, layers, shapes and places),
their order, the outline, the keep-out, the macro placement, the power grid,
the port budgets and the modes are those of release 1.2. Sign-off compares
the die, rows and pins of the layout, and the pins and obstructions of the
LEF abstract, with digests written from the rebuild of release 1.1 in run
r13, and both are equal. The integration requirements of release 1.1 stand.

4. Known limits and open items
==============================

- Coverage. The gated RTL gives 98.85 % of lines and 98.46 % of branches,
  under release 1.2's 99.00 % and 98.60 %. The target is listed in
  tb/pending, so release 2.0 is not signed off on it. The clock gates keep
  the discarded bins out of the reorder's clamp, and only those bins had
  reached its negative branch. The fix is a better test, and the testbench
  is held fixed.
- Mutants. 29 of 30 and 19 of 20, as in release 1.2, on a new draw. Mutant
  25, a deramp rate bit whose drift is expected to stay under one phase step
  per block, survives, and no test can be added for it.
- Mutant 98 (the reorder's ready flag without reset) still survives; its
  proof gave no answer.
- Density. The kit's density deck was not run on the block.
- Equivalence. The rtl check rests on 20,000 random cycles for 164 of 26,429
  compare points.
- Capture at speed is not timed.
- Clock port skew. The 0.5 ns limit is a requirement on the chip.
- Parameter copy. The functional mode's hold exception on the copy rests on
  the testbench assertion a_load_hold.
- Reset tree crosstalk. The layout tool's crosstalk estimate flags about 20
  nets of the core reset tree. Sign-off does not judge crosstalk, and the
  trees are held from repair, so this was not cured.
- SRAM test. The arrays have no structural test inside the block.
