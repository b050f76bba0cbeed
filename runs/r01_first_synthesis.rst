=====================================
Run r01: First Synthesis
=====================================

1. Purpose
==========

The first synthesis of the whole RTL measures the cell count and sets the
phasor width PHASOR_W, which the specification allows between 10 and 14. The
width nearest the planned 32,000 cells is taken.

2. Runs
=======

Both runs used the project's synthesis script with every register kept, the
approved-list dont-use, the slow corner and the functional constraints, at the
commit that first held the whole RTL. Only PHASOR_W differed.

=========  ============  ==========  =========  ===============  ===================
PHASOR_W   Logic cells   Buffers     Registers  Area (µm²)       Estimated slack
                         and ties                incl. macros
=========  ============  ==========  =========  ===============  ===================
12         39,670        968         7,962      1,188,538        met, 0.13 ns
10         35,720        911         7,874      1,144,983        met, 0.09 ns
=========  ============  ==========  =========  ===============  ===================

The estimated slack is synthesis's own layout estimate. Its report before
repair, with wires by fan-out alone, read −1.21 ns on both, on a two-iteration
CORDIC stage and on the stage-2 twiddle multiply. The first placement (run
r02) decides which of the two figures holds.

3. Cell count by unit
=====================

The units below were measured at PHASOR_W = 12 with the hierarchy kept, in the
unit runs of the RTL.

================================  ============
Unit                              Cells
================================  ============
Front end (input to exponent)     8,977
Azimuth FFT                       17,838
Reorder buffer                    1,290
Reramp with CORDIC and multiply   7,813
Output FIFO and stream master     2,194
AXI4-Lite slave and registers     1,159
Strip control                     667
================================  ============

4. Decision
===========

PHASOR_W is set to 10, which gives 35,720 logic cells, 11.6 % above the planned
32,000. The remaining excess has three causes: every register is kept under
its own name for the equivalence and structure checks (about 5 %), the output
FIFO needs 24 entries rather than 16 to ride out the 128-cycle stall limit at
every phase, and the FFT holds about 500 more registers than planned (one
register after every butterfly, and the bypass of quarter 0 around the twiddle
multiplier). No function was cut or added to meet the figure. The model and
the test vectors follow the new width.
