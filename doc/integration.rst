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
GDS                 routed layout with fill, top cell az_focuser
LEF                 abstract with pins on Metal2 to Metal4 and the TopMetal1
                    supply straps
Liberty             one timing view per corner (slow, typical, fast), each written
                    in its own session from a constraint file without a driving
                    cell
netlist             the signed-off Verilog netlist with scan chains
SPEF                extracted parasitics for the slow and fast corners
SDC                 one constraint file per mode (func, shift)
==================  ==============================================================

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

core_rst_n and cfg_rst_n are asynchronous inputs. Each reaches its two-stage
synchronizer within one core_clk period (7.52 ns). The clocks must run while a
reset is asserted, because assertion is also synchronized.

3. Power
========

The block's supply pins are its TopMetal1 straps (VDD and VSS). The chip joins
them from TopMetal2 straps at a pitch of 200 µm, and the block's static IR
drop is specified with feed points only at those crossings. The block's drop
adds to the chip grid's own drop, so the chip must keep its grid within its
share of the 3 % budget.

4. Keep-out
===========

The square of side H/5 at the south-east corner of the block holds the chip's
ring-oscillator process monitor. The block leaves it free of cells and of
Metal1 to Metal3. Its Metal5 and TopMetal1 straps cross it.

5. Test
=======

Eight scan chains run from scan_in[i] to scan_out[i], shifted at 20 MHz with
scan_en and test_mode high. test_mode bypasses the reset synchronizers, so in
shift mode the reset ports act directly. Each chain shifts through its cfg_clk flops
first and reaches its core_clk flops through one lockup flop, which adds no
shift cycle, so a chain's length in shift cycles is its number of scan flops.

6. Spare cells
==============

The block holds 18 groups of spare cells, 162 cells and 2,449.4 µm² in all,
for a functional change after release that keeps the base layers (a
metal-only ECO). They are placed and fixed at the floorplan on a grid of
6 × 4 tiles over the core, more of them where the registers are, as the
Azimuth Focuser Specification gives in section 8.5. Every group has a NAND2, a
NOR2, two inverters, a buffer, an XOR2, a MUX2 and a scan flop with reset
(sg13g2_sdfrbpq_1), named ``spare_NN_CELL``. The group's tie cell holds all
their inputs low on the net ``spare_NN_low``, and their outputs are open.

A change takes a spare into use by moving the inputs that it needs from the
tie net to the new logic and wiring its output, on Metal1 to Metal5 only. A
spare flop then takes its clock from a nearby leaf buffer of its domain's tree
and its reset from the domain's synchronized reset. Its SCE and SCD stay on
the tie net, so it stays off the scan chains and is not tested by scan. The
floorplan check holds every cell with the prefix ``spare_`` to tied inputs and
open outputs, so a cell taken into use is renamed without the prefix.
Sign-off's frozen check, started from the released layout with the base
layers kept, shows that a change touched the metal layers only.
