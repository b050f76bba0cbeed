=====================================
Azimuth Focuser Release 1.0
=====================================

1. Block
========

Release 1.0 is the first hand-off of the azimuth deramp-and-mosaic focuser
(``az_focuser``) to chip integration. The block takes range-compressed pulses
of four range bins on a 96-bit AXI4-Stream input, deramps each bin, transforms
192-pulse blocks with a 256-point FFT, keeps and reramps the central 128 bins
and sends them with a block exponent on a 32-bit AXI4-Stream output, one bin
every 256 core cycles. An AXI4-Lite slave on cfg_clk holds the strip
parameters. It is one hardened level in IHP SG13G2 at 133 MHz (core_clk) and
66.5 MHz (cfg_clk), 2019.84 × 1262.52 µm, with seven SRAM macros.

The release is rebuilt from its own commit, d067759: check it out in a clean
folder with an empty build folder and run ``make signoff
SIGNOFF_ARGS=--record``. The make targets that this note names are those of
that commit. Note that ``signoff lock`` fails on tb/ at that commit, since
the testbench held fixed from release 2.0 on is release 1.2's.

The release is the commit that the README names under Release. Its figures
come from the release run, whose record is in runs/ and whose row is in the
run table.

2. Hand-off views
=================

``make handoff`` builds the views from a clean checkout, after the flow has
run to GDS (``make signoff`` runs both). They are written to build/handoff/
with a SHA256SUMS file, and are not kept in the repository.

==================  ==============================  ==========================================
View                File                            Read back by
==================  ==============================  ==========================================
GDS                 az_focuser.gds                  KLayout, against the abstract
LEF abstract        az_focuser.lef                  the router's database
Liberty             az_focuser.slow.lib, .typ.lib,  the router's database and static timing
                    .fast.lib
netlist             az_focuser.v                    static timing, with SPEF and SDC
SPEF                az_focuser.slow.spef, .typ,     static timing
                    .fast
SDC                 az_focuser.func.sdc,            static timing
                    .shift.sdc
==================  ==============================  ==========================================

``make handoff-readback`` reads every view back and keeps a summary of each
warning, ``make port-timing`` compares the Liberty views with static timing
of the routed block at its ports, and ``make lef-summary`` lists the
abstract's layers. The Azimuth Focuser Integration Notes give the views in
full, with the results of these targets.

3. Integration requirements
===========================

The chip must meet the requirements below. Each is given in full in the
Azimuth Focuser Integration Notes.

=============================  ==============================================================
Item                           Requirement
=============================  ==============================================================
Clock port skew                core_clk and cfg_clk edges within 0.5 ns of each other at the
                               block's ports, either way, in functional and shift mode;
                               cfg_clk is core_clk divided by two, rising with every second
                               core_clk edge
Reset clocks                   both clocks running while core_rst_n or cfg_rst_n is asserted,
                               since assertion is also synchronized
Supply feed points             TopMetal2 straps of the chip crossing the block's TopMetal1
                               supply straps at a pitch of 200 µm or less; the block's own
                               drop is analysed with feed points only there
Keep-out                       the 252.50 µm square at the south-east corner is free on
                               Metal1 to Metal3 for the chip's process monitor
Fill and density               the block holds fill cells and no metal fill; the kit's density
                               rules are met at chip level after the chip's fill, using the
                               block's layer densities
SRAM test                      the macros' BIST ports are tied inactive and the arrays are not
                               in the scan chains; a structural memory test needs the chip's
                               own means
=============================  ==============================================================

4. Known limits and open items
==============================

- Size. The block has about 36,500 logic cells at PHASOR_W = 10 against the
  first estimate of about 32,000. The estimate was corrected at the first
  synthesis (run r01), for the causes given there.
- Density. The kit's density deck was not run on the block. The layer
  densities of the block's GDS are given in the integration notes.
- Equivalence. The rtl check of sign-off rests on random cycles for 164 of
  26,423 compare points (the complex multipliers' rounding registers and the
  flags listed under ``[[retimed]]``). The equivalence checker proves the
  placed netlist equal to the RTL at every output.
- Clock port skew. The 0.5 ns limit is a requirement on the chip. Nothing in
  the block measures it, and scan capture with tester clocks is covered only
  by functional-mode timing.
- Parameter copy. The one-cycle hold exception on the copy of the strip
  parameters rests on a testbench assertion (a_load_hold), not on a formal
  proof.
- Mutants. The control mutant that leaves the reorder's ready flag without a
  reset survives the testbench.
- SRAM test. The arrays have no structural test inside the block.
- Spare cells. The frozen outline leaves room for 18 spare groups only
  (utilization 52.99 % against the floorplan check's 53 %).

5. Later changes
================

Every change after this release keeps ``make signoff`` passing on the flow of
the release commit, or says in its own run record why it does not.
