=====================================
Azimuth Focuser Release 1.2
=====================================

1. Block
========

Release 1.2 is the third hand-off of the azimuth deramp-and-mosaic focuser
(``az_focuser``) to chip integration. It is release 1.1 (commit eba781d) with
one functional change made as a metal-only ECO: the base layers of release
1.1 stay exactly as they are, and the change is made from the spare cells on
Metal1 to Metal5 and their vias. The release is the commit that the README
names under Release, and its figures come from the release run r13, whose
record is runs/r13_eco_release.rst.

The release is rebuilt from its own commit, 8f842dc, not from a later one:
check it out in a clean folder with an empty build folder and run ``make
signoff SIGNOFF_ARGS=--record``. The make targets that this note names are
those of that commit, and ``signoff lock`` fails on tb/ there, since its
testbench is release 1.1's. From release 2.0 on, the main line holds DONE_LOST in
its RTL and has no ECO stage.

2. Changes for chip integration
===============================

2.1 Function
------------

STATUS bit 11 DONE_LOST shows that two strip completions were merged in the
one sticky STRIP_DONE bit. It is set on the core edge after the one where
the last output beat of a strip is transferred, while STRIP_DONE is set and
is not cleared on that edge. It is cleared by writing 1 to it, and follows
every rule of the other flags (Azimuth Focuser Specification, section 5.3,
and Azimuth Focuser Interface, section 5). IRQ_ENABLE bit 11 enables its
interrupt on ``s_axil_irq``. Both bits reset to 0. Software that ignores bit
11 sees the block of release 1.1: no port, no other register bit and no
other transfer changed. Bit 11 of both registers read 0 before.

2.2 Netlist
-----------

The hand-off netlist holds the same instances with the same masters as
release 1.1. Of the 162 spare cells, 38 are now connected, and two pins
of release 1.1 moved to the new logic: the D input of the read data register
of bit 11 and one input of the last NAND of the interrupt's flag tree. The
four new registers (the flag, its clear edge detector, the clear command and
the interrupt enable) are spare flops off the scan chains, so they are not
tested by scan. Every other register keeps its chain and its place in it.

2.3 Metal and via layers
------------------------

The GDS differs from release 1.1 on these layers alone, each checked by
``make eco-gds-layers`` against the GDS of the rebuilt release 1.1 (run
r13).

==============  =======  ==============  ===================================
Layer           GDS      XOR area (µm²)  Extent (µm)
==============  =======  ==============  ===================================
Metal2          10/0     127.58          (237.50 227.12) to (862.19 1206.38)
Via1            19/0     2.51            (238.94 227.55) to (862.18 1174.00)
Via2            29/0     9.63            (237.50 227.97) to (862.18 1206.34)
Metal3          30/0     327.54          (237.46 227.96) to (905.90 1206.35)
Via3            49/0     3.61            (239.43 230.06) to (905.86 1206.34)
Metal4          50/0     914.77          (239.41 230.02) to (905.87 1206.38)
Via4            66/0     4.55            (239.43 472.82) to (905.86 1174.84)
Metal5          67/0     1306.89         (239.38 472.82) to (905.90 1174.84)
==============  =======  ==============  ===================================

The other 26 layers of the GDS, Metal1, the base layers, TopMetal1,
TopMetal2 and every pin and text layer among them, are equal. No text
differs.

2.4 Views
---------

Every view of release 1.1 is written again for the ECO layout: GDS, LEF,
Liberty at func slow, typical and fast and at shift slow and fast, netlist,
SPEF per corner and SDC per mode, and each is read back as before. The
Liberty views follow the ECO layout, so their arcs of ``s_axil_rdata[11]``
and ``s_axil_irq`` may differ from release 1.1 by the new paths' delays. ``make
port-timing`` compares them with static timing of the ECO layout.

3. Unchanged
============

The base layers (every cell's master, place and orientation, the fill
included), the pins, their order on the edges, the outline, the LEF abstract
(equal byte for byte to release 1.1's, ``make eco-lef-compare``) and the
layers above Metal5 are those of release 1.1. Sign-off's frozen check
compares them with the rebuilt release 1.1 layout. The integration
requirements of release 1.1 stand.

4. Known limits and open items
==============================

- Sign-off. ``make signoff`` passed both configurations in run r13. The
  release bars of the ECO configuration failed there on the paths of the
  patched design description, and passed on the same build once it was
  written where both kinds of run read it (commit 8f842dc, run r13b).

- Scan. The four new registers are spare flops off the scan chains, so
  scan does not test them or the logic between them and the chains. Every
  other register is tested as in release 1.1.
- Spare cells. 124 spare cells stay free: 11 groups whole (01, 03 to 06, 09
  to 11, 15 to 17, in the east half and the south) and the rest of groups
  00, 02, 07, 08, 12, 13 and 14. The groups near the configuration
  registers are used up, so a later change there needs a base-layer revision
  or long wires.
- Mutants. On the patched RTL the mutants check gives 29 of 30 and 19 of 20, as on release 1.1. Mutant 23
  of release 1.1 (the FFT tag capture at count 16) is proved equal to the
  released unit at its outputs by the equivalence checker (``make
  mutant-proofs``). Mutant 98 (the reorder's ready flag without reset) is
  neither killed nor proved: the proof behind the reset synchronizer gave no
  answer after 1,676 s, and it stays a survivor.
- The weak points of release 1.1 stand: the 0.5 ns clock port skew is a
  requirement on the chip, the functional mode's parameter-copy hold
  exception rests on a testbench assertion, the flow's hold margin between
  the clocks rests on one observation, the scan_en tree is not balanced,
  capture at speed is not timed, and the arrays have no structural test.
- Not checked: the kit's density deck at block level, and the rtl check's
  compare points that rest on random cycles.
