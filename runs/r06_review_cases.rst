=====================================
Runs r06 and r07: Second Review Cases
=====================================

1. Cases
========

A second review of the plan gave four cases, entered as R11 to R14 in the
Azimuth Focuser Design Review. Each was first worked through the design of
run r05 with a directed test or a timing check, and the design was changed
only where that test failed. The table gives each case with its test, the
result on the design of r05 and the result on the design of r07.

=====  ==========================  ====================================  ====================================
Case   Test                        Design of r05                         Design of r07
=====  ==========================  ====================================  ====================================
R11    sign-off timing with        hold −0.433 ns at fast (839 of        hold +0.021 ns at fast, both modes
       0.5 ns of port-to-port      16,177 endpoints), worst paths the
       skew in the constraints     copy of the pending parameter set
                                   (−0.382 ns) and scan crossings
                                   (−0.433 ns)
R11    scan shift with core_clk    chains 1 to 4 lose 112 to 150 bits    every chain passes at 0, ±0.5 and
       0.5 ns and 10 ns late and   at every skew (86, 63, 54 and 3       ±10 ns
       early                       domain changes)
R12    bench runs with stalls of   900 cycles: bins 14 to 17 closed,     two bins closed by each stall,
       900 and 5,000 cycles        bin 17 after 92 beats. 5,000          input backs up, 4·T TLAST beats
       (5,001 in run r07)          cycles: bins 8 to 22 leave without    in every strip
                                   a TLAST, the input never backs up
R13    model test of reramp        bins 0 to 3 off by 0, 2^29, 2^30      every bin continuous
       continuity across blocks    and 3·2^29 (0 to 0.375 turn) at
                                   every block boundary
R14    bench runs strips and       START refused with SLVERR while       the same, and completions counted
       short_strips                both sets are held, completions       at six STATUS reads
                                   counted from BUSY and QUEUE_FULL
=====  ==========================  ====================================  ====================================

The fixes are in the specification's sections 2.8 (reramp bin step and the
registers RERAMP_BIN_PHASE and RERAMP_BIN_PHASE_STEP), 4.3 (one closing beat
for every overwritten bin, no bin issued while one is open), 5.1 (port-to-port
skew) and 10 (chains grouped by clock domain, one lockup flop on the falling
edge of core_clk at each crossing). R14 needed no change of the design.

2. Hold buffers under the skew budget
=====================================

The first layout with the skew in the constraints met timing, but hold
buffers took 8.59 % of the cell area against the limit of 8 %. Of the 8,794
hold buffers, 5,203 fed the core's two copies of the parameter set, since each
of about 620 copy paths from the cfg_clk registers needed another 0.5 ns at
the fast corner. The core takes the copy one core_clk cycle after START rises,
on the core_clk edge between two cfg_clk edges, and the pending set changes
only on a cfg_clk edge. The hold of these paths is therefore checked one core
cycle back, with the assertion a_load_hold in the strip control, which a copy
of the RTL that takes the set three cycles late fails. The share fell to
3.81 %.

==================================  ==================  ==================
Figure                              Copy hold as is     One cycle back
==================================  ==================  ==================
Hold buffers                        8,794               3,821
Share of the cell area              8.59 %              3.81 %
==================================  ==================  ==================

3. Run r06
==========

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c28f4f6
ended with

.. code-block:: text

   design     bench/runs fail 14 runs (at most 12)
   SIGNOFF FAIL az_focuser (not signed off): 28 passed; failed: design

The three new bench runs took the bench past the twelve that the sign-off
command allows. Every other check passed, the drc check with the main and
extra rules among them. The two long stalls were joined into one run, and the
TLAST run into the events run, which plays the same case, with every check
kept. The mutants check then showed one survivor among the 30 drawn: a close
queue entry that inverts its own bit while it holds it. The 5,000-cycle stall
read that entry an even number of cycles after writing it, so the second
stall was made 5,001 cycles long, and the mutant was caught.

4. Run r07
==========

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 0e201f7
rebuilt the flow from synthesis to GDS at the frozen outline, ran the whole
sign-off command in both modes at the slow, typical and fast corners, made
the hand-off views and ran every own check.

The sign-off command ended with

.. code-block:: text

   SIGNOFF PASS az_focuser: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check passed, the scan shift at 0, ±0.5 and ±10 ns of skew
among them. The layout is the same as in r06, since only the testbench
changed between the two.

5. Figures
==========

The table compares the main figures with those of run r05.

==================================  ===========================  ===========================
Figure                              r05                          r07
==================================  ===========================  ===========================
Setup slack, func, slow             +0.615 ns (TNS 0)            +0.455 ns (TNS 0)
Setup slack, shift, slow            +1.435 ns                    +1.703 ns
Hold slack, func and shift, fast    +0.062 ns                    +0.021 ns
Hold slack, func, slow              +0.195 ns                    +0.195 ns
Uncertainty between the clocks      0.225 ns, 0.05 ns            0.725 ns, 0.55 ns
Clock skew, port skew               0.257 ns, 0.111 ns           0.231 ns, 0.088 ns
Clock-pin slew at typical           56.8 ps                      60.0 ps
SRAM clock lead, slow and fast      0.261 ns, 0.110 ns           0.283 ns, 0.120 ns
cfg_clk minus core_clk insertion    +0.014 ns slow, +0.039 ns    −0.031 ns slow, −0.003 ns
                                    fast                         fast
Static IR drop, worst rail          0.072 % (0.87 mV)            0.079 % (0.95 mV)
Power on the workload               77.6 mW                      78.5 mW
DRC (main and extra rules)          0                            0, in 48 minutes
Router violations, antennas, LVS    0, 0, pass                   0, 0, pass
Logic cells (sign-off count)        35,720                       36,517
Standard-cell area                  886,158 µm² in 48,275 cells  914,771 µm² in 49,457 cells
Hold buffers                        3,598, 3.68 %                3,821, 3.81 %
Utilization at the floorplan        52.03 %                      52.89 %
Scan chains                         8, of 984 and 985 flops      8, of 1,017 and 1,018 flops,
                                                                 4 lockup flops
Coverage, lines and branches        98.2 %, 97.4 %               98.5 %, 97.7 %
Mutants, all and control            29 of 30, 19 of 20           30 of 30, 19 of 20
==================================  ===========================  ===========================

6. Notes
========

The RTL changed after the freeze of run r05 for the three cases that failed.
The outline stayed frozen, so utilization at the floorplan rose from 52.03 %
to 52.89 % over the core less the keep-out. Logic cells rose by 797, mainly
for the two new parameter registers in the pending set and in both core sets,
and the per-bin start phase of the reramp.

The control mutant that leaves the reorder's ready flag without reset
survives as in r05, for the reason given there. The kit's density rules were
not checked. The rtl check rests on random cycles for 164 of 26,423 compare
points, all in the complex multipliers' rounding registers, and on the token
and FIFO flags listed under ``[[retimed]]``.
