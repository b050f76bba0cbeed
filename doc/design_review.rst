=====================================
Azimuth Focuser Design Review
=====================================

1. Result
=========

The architecture was reviewed once before design work, from the requirements
and the plan alone, by reviewers with no part in the plan. They worked concrete
cases through it and recomputed its budgets. A second review of the plan, also
from the requirements and the plan alone, added four cases after the first
full pass (R11 to R14). Each was worked through the design as it then stood
with a directed test or a timing check. Each finding below gives the failing
case, its severity, the fix now in the specification, and the testbench run
or flow run that covers it. A finding whose covering run does not pass yet is
marked open in the last column.

2. Findings
===========

The table lists every fault that the review showed.

=====  ==========================================================  ========  ===========================================  ================================================
No.    Failing case                                                Severity  Fix                                          Covered by
=====  ==========================================================  ========  ===========================================  ================================================
R1     The output pipeline advanced only on m_axis_tready, so it   serious   Pipeline that never stalls, output FIFO,     bench run ready_after_valid
       waited for TREADY before raising TVALID. A receiver that              reader stopped by a registered almost-full
       waits for TVALID deadlocks, and the 4.1 ns input had to               flag (specification 3.5)
       fan out to about 1,000 enables.
R2     Issuing a bin only when a reorder half is free cannot be    moderate  Issue whenever the bank holds the block,     bench runs workload (cycles_per_bin = 256) and
       decided at issue time, and as a real check halves the                 detect overrun at the reorder write          slow_input
       throughput.                                                           (specification 4.3)
R3     A DC frame with sum 65,535 gives e = 1 and                  moderate  Clamp to ±32,767 after the exponent shift    bench run fullscale
       (65,535 + 1) >> 1 = 32,768, which wraps to −32,768. The               and after the reramp rounding, in RTL and
       reramp rounding can overflow in the same way.                         model (specification 2.6, 2.8)
R4     One-cycle pulses across the 2:1 timed crossing are lost or  moderate  Core flags are sticky levels cleared from    bench run events
       doubled, depending on the core_clk phase.                             the cfg domain, cfg commands are
                                                                             edge-detected in the core (specification
                                                                             5.3)
R5     Back-to-back strips: restarting the write address at each   serious   Write pointer runs across strips, strips     bench run strips
       strip stalls the writer, and one parameter copy gives the             carry a parity, two parameter sets taken by
       previous strip's last bins the new reramp values.                     each stage in turn (specification 3.2, 7.4)
R6     The AXI4-Lite port accepted transfers while the core was    serious   Synchronized core reset read in the cfg      bench runs core_reset and cfg_reset
       in reset, so a START written then was lost or started a               domain, ready outputs low during either
       strip mid-stream.                                                     reset, pending START discarded
                                                                             (specification 5.2)
R7     An asynchronous reset assertion in the setup window of a    moderate  Assertion and release of each reset pass     bench runs core_reset and cfg_reset, sign-off
       crossing loads a mix of old and reset bits, with no check             through a two-stage synchronizer             check crossings
       that sees it.                                                         (specification 5.2)
R8     An overrun dropped the rest of the bin with its TLAST, so   moderate  The bin is closed with one beat carrying     bench run overrun
       the receiver joined two bins into one packet.                         TLAST and tuser[3] (specification 4.3)
R9     The register-to-register budget left out clock-to-output    moderate  Budgets restated with register delays,       placed timing of the trial netlist (run record
       and setup, so a stage that met it missed by 0.36 ns.                  6.2 ns of logic and wire (specification 11)  of the first placement)
R10    The cell and area estimate was low for arithmetic without   moderate  First synthesis sets PHASOR_W and the        first synthesis cell count and floorplan
       adder cells (55 % utilization, not 52 %), and the                     outline, utilization is the project's own    utilization script
       sign-off utilization counts the keep-out as core.                     measure (specification 8)
R11    Skew between the clock ports was never budgeted. With       serious   Port-to-port skew of at most 0.5 ns in both  sign-off timing in both modes; scan shift
       core_clk 0.4 ns after cfg_clk, a chain from a cfg_clk flop            modes, added to the setup and hold           simulation with skewed clocks
       to a core_clk flop that hold repair left just passing                 uncertainty between the clocks; chains
       loses a bit, and the cfg-to-core paths fail hold in                   grouped by domain, with a lockup flop on
       functional mode (the flag paths with the opposite skew).              the falling edge of core_clk at each
                                                                             crossing (specification 5.1, 10)
R12    A stall of m_axis_tready far past the limit overwrites      serious   Every overwritten bin gets its own closing   bench runs overrun and long_stalls
       bin after bin. Each got a closing beat only while four                beat, in order, and no bin is issued while
       closes fitted in the queue, so a longer stall folded                  a closing beat is open, so one stall closes
       bins into one beat, and they left no TLAST.                           three bins at most (specification 4.3)
R13    The reramp start phase had one block step for all four      moderate  A start-phase step per bin that advances     model test of phase continuity, bench runs
       bins, but each bin advances by 128·freq + 8128·rate per               by a programmed amount every block           workload and strips
       block. A range step in frequency of 1/1024 turn per                   (RERAMP_BIN_PHASE, RERAMP_BIN_PHASE_STEP;
       sample made bin 3 jump 135 degrees at every block, and                specification 2.8)
       the model followed the same rule.
R14    A START while both core parameter sets are in use had no    moderate  None needed: the specification refuses it    bench runs strips and short_strips
       outcome in the plan, and one sticky STRIP_DONE cannot                 with SLVERR and queues nothing, and a set
       count two strips of T = 1 that end 7.7 µs apart.                      stops being held on the edge that sets
                                                                             STRIP_DONE, so accepted STARTs less held
                                                                             strips count completions (interface 4.2, 5)
=====  ==========================================================  ========  ===========================================  ================================================

3. Release 1.2 change
=====================

The DONE_LOST flag of release 1.2 (Azimuth Focuser Specification, section
5.3) was worked through the cases below, where its events meet a clear or a
reset. No reviewer outside the project took part in this table. Each row
gives the case, the outcome that the specification sets, and the run of the
testbench and the sign-off fault that cover it. The testbench is release
1.2's, held fixed from release 2.0 on, and DONE_LOST is part of the RTL.

=====  ==========================================================  ===========================================  ================================================
No.    Case                                                        Outcome                                      Covered by
=====  ==========================================================  ===========================================  ================================================
D1     Two strips of T = 1 end 1,024 cycles apart before           DONE_LOST reads 1 with STRIP_DONE, and the   bench run short_strips, with and without the
       software reads STATUS                                       interrupt rises only with bit 11 enabled     interrupt enabled; fault done_lost_enable
D2     A second completion on the core edge where a STRIP_DONE     STRIP_DONE stays set and DONE_LOST is not    bench run short_strips (collision sweep, same
       clear arrives, one cycle before and one after               set; before: DONE_LOST set; after: only      edge calibrated on STRIP_DONE); fault
                                                                   STRIP_DONE                                   done_lost_set
D3     A DONE_LOST clear on the core edge where DONE_LOST is set,  DONE_LOST stays set when the clear is on or  bench run short_strips (collision sweep); fault
       one cycle before and one after                              before the set edge, clears after it         done_lost_clear
D4     One write of 1 to bits 8 and 11 on the edge of a second     both clears act on one core edge             bench run short_strips (collision sweep)
       completion
D5     DONE_LOST cleared alone, STRIP_DONE cleared alone, write    each bit clears only on its own write of 1   bench runs short_strips and events; fault
       without the byte strobe                                     in its byte lane                             done_lost_clear
D6     Core reset alone in mid-strip with DONE_LOST set            the four flags read 0, IRQ_ENABLE keeps its  bench run core_reset
                                                                   value, s_axil_irq low
D7     cfg reset alone in mid-strip with DONE_LOST set             the flags keep their values, IRQ_ENABLE and  bench run cfg_reset
                                                                   s_axil_irq read 0, the strip completes
D8     Release 1.1 software on release 1.2                         every run of release 1.1 passes unchanged    release 1.1's testbench on the release 1.2 RTL
                                                                                                                in run r13 (commit 8f842dc); not run on the
                                                                                                                main line, which keeps one testbench
=====  ==========================================================  ===========================================  ================================================

4. Release 2.0 plan
===================

The plan of release 2.0, a base-layer revision for power and area with the
function of release 1.2, was read once before work on it began, for faults
in ordinary operation, at limits and mode changes, and against the budgets.
No reviewer outside the project took part. The table gives each case found,
with the fix in the plan and the test or run that covers it.

=====  ==========================================================  ========  ===========================================  ================================================
No.    Failing case                                                Severity  Fix                                          Covered by
=====  ==========================================================  ========  ===========================================  ================================================
R15    Clock gates that stop a stage in its idle cycles hold its   serious   Gates on a valid that travels with the       bench runs workload, strips and fullscale on
       output: the deramp would hold sample 191's product in the             data, stage by stage; a stage whose output   the gated RTL (run r15); fault
       64 pad cycles instead of zero, and a CORDIC stopped                   is read in its idle cycles keeps that value  deramp_held_into_pad fails every run
       outside its frame would give the next frame stale phasors
R16    A commit with release 1.2's testbench and release 1.1's     serious   The first commit folds RTL, model and        CI on that commit (edd0623), passed
       RTL fails the lock, the bench and the mutants                         testbench together and retires the ECO
                                                                             stage; the ECO faults join the main
                                                                             configuration
R17    The floorplan sits at 52.99 % against 52 % ± 1 point, and   serious   Utilization within 52 % ± 1 point is a       floorplan check on every synthesis: 53.07 %
       the four DONE_LOST flops with new gates and spares exceed             target; what the change adds at synthesis    on the folded RTL (r14a), 52.62 % with the
       it, while the buffers saved come after the floorplan                  is paid for at synthesis                     synthesis buffers removed (r15)
R18    A power target with no breakdown behind it, on trees that   serious   Target from an item-by-item estimate; the    breakdown run r14; release run goals, 70.16
       are static in the workload                                            breakdown states each item's expected        mW (r15)
                                                                             saving before the change
R19    Resets taken from registers that feed the outputs leave     serious   Output registers, tags, exponents, flags,    no register loses its reset (specification
       TLAST and TUSER unknown after reset                                   counters and state keep their resets         5.2); x-propagation and gate-level runs pass
                                                                                                                          (r15)
=====  ==========================================================  ========  ===========================================  ================================================

5. Release 2.1 plan
===================

The plan of release 2.1 (coverage and the surviving mutants closed by tests,
noise on the reset and clock trees) was read once before work on it began,
for faults in ordinary operation, at limits and mode changes, and against
the budgets. Five cases were found, and the plan was fixed for each.

=====  ==========================================================  ========  ===========================================  ================================================
No.    Failing case                                                Severity  Fix                                          Covered by
=====  ==========================================================  ========  ===========================================  ================================================
R20    New bench runs beyond the twelve of the design              serious   Each new case joins an existing run within   sign-off design and bench checks on the first
       description: sign-off allows twelve at most, and an extra             its watchdog, all runs within 40 s; the      commit of the cases (4ae6701) and in the
       bench does not count at a release                                     test-mode reset is specified first           release run r18
                                                                             (specification 5.2)
R21    A run asked for mutant 22 (FFT tag at input count 16),      serious   Mutant 22 stays settled by the fft_tag       make mutant-proofs; release run r18 mutants
       which the fft_tag proof shows no input can catch, so a                proof; the mutant bars are release 1.2's
       bar of every mutant would pass or fail at random                      29 of 30 and 19 of 20
R22    The router's noise estimate judges only nets ahead of set   serious   The estimate is the target for what it       make tree-noise with its bad input (a weakened
       and reset pins, SRAM inputs and wires over macros, so a               judges; the reset nets keep a coupled share  leaf driver); runs r16, r17 and r18
       check of 0.30 on clock and scan_en nets reads nothing                 of at most 0.30; clock nets above the
                                                                             leaves carry a spacing rule; scan_en is
                                                                             reported
R23    A lines bar of 99.0 % sits above release 1.2's own          minor     Bars at release 1.2's figures rounded        release run r18 coverage
       98.997 %                                                              down: 98.99 % of lines, 98.6 % of branches
R24    Cures that break the scan_en buffer target, the cfg_clk     serious   Spacing rules and drive on the nets that     make planned-trees, check-clock-skew and
       copy lead or the SRAM clock lead                                      need them; fanout 8 and the clock tree's     sign-off hold in run r18; the leaf cut that
                                                                             levels kept                                  deepened the clock tree was dropped (r17)
=====  ==========================================================  ========  ===========================================  ================================================

6. Release 2.2 plan
===================

The plan of release 2.2 (the flow's parasitics made the project's, its
estimates measured against sign-off, its margins set from the measurement)
was read once before work on it began. Five cases were found, and the plan
was fixed for each.

=====  ==========================================================  ========  ===========================================  ================================================
No.    Failing case                                                Severity  Fix                                          Covered by
=====  ==========================================================  ========  ===========================================  ================================================
R25    A correlation bound on the routed extraction cannot fail    serious   An identity check of the routed extraction   make spef-identity in make signoff, with its
       once the via resistances match, since the flow and                    and the hand-off SPEF against sign-off's     bad input; make estimate-correlation in runs
       sign-off then extract alike, and the real error sits in               parasitics; the correlation bounds on the    r19, r20 and r21
       the estimates on which the trees and hold repair are                  placement and global-route estimates
       decided
R26    Margins both derived again and kept, while the only full    serious   Each margin covers its measured 99th         make hold-buffer-classes in runs r19, r20 and
       flow at 20 ohms a cut gave 1,790 hold buffers                         percentile plus a stated guard, and hold     r21; trials D and E of run r20
                                                                             buffers are counted by class at the clock
                                                                             tree stage
R27    A SPEF check in make signoff that races the sign-off run    serious   The check runs after the sign-off run ends   release run r21 (make signoff, then --release
       in the background, and a release run that empties the                 and rejects parasitics whose final.def       with its own --out)
       folder of the first                                                   hash is not the build's; the release bars
                                                                             get their own --out
R28    A bad input for the SPEF check that cannot be committed     minor     The release layout extracted again with the  make spef-identity-bad in make own-checks-bad
       and differs from the good one in its nets                             stock via resistances, so that capacitance
                                                                             agrees and resistance does not
R29    A copy lead of 0.530 ns measured on the stock via           serious   cfg_clock_delay and macro_clock_lead         make check-clock-skew on the hand-off SPEF,
       resistances and set at the slow corner, which a slower                derived again, the copy lead set at the      which equals sign-off's, in runs r20 and
       core_clk tree takes under 0.50 ns at the fast corner                  fast corner and measured on sign-off's       r21; run r19 saw 0.457 ns
                                                                             parasitics
=====  ==========================================================  ========  ===========================================  ================================================

7. Release 3.0 plan
===================

The plan of release 3.0 (the 150 MHz speed grade: core_clk at 6.67 ns with
the function, pins, outline and abstract of release 2.2) was read once
before work on it began. Five cases were found, and the plan was fixed for
each.

=====  ==========================================================  ========  ===========================================  ================================================
No.    Failing case                                                Severity  Fix                                          Covered by
=====  ==========================================================  ========  ===========================================  ================================================
R30    Cycles added between the reorder reader and the output      serious   One FIFO entry for each added cycle, or no   make stall-run (m_axis_tready low for exactly
       port, which the FIFO's flag does not cover: with                      added latency; an own run at exactly 128     128 of every 256 cycles at all 256 phases, 32
       m_axis_tready low for 128 cycles after each bin's                     low cycles in every 256 at every phase,      bins) and make stall-run-bad (DEPTH 21, and a
       completion, the backlog grows a beat a bin until a kept               with a bad input one entry short             copy with one more push register at DEPTH 22);
       output is written over: the locked testbench stalls at                                                             release 3.0 adds no cycle, and the RTL keeps
       most 56 cycles a bin and cannot see it                                                                             2 spare entries at the limit
R31    The cfg_clk to core_clk budget without the copy lead of     moderate  Budgets derived at the slow corner with      specification section 11; make path-classes in
       about 1.4 ns at the slow corner, and the falling-edge                 the lead and the port skew; lockup paths a   runs r22 and r25 (lockups +0.311 ns at
       lockup paths at about +0.14 ns                                        class of their own; each lockup flop starts  sign-off in r22, +0.465 ns in r25); lockups
                                                                             beside its chain's last cfg_clk flop         26 to 70 µm from their chain's last cfg_clk
                                                                                                                          flop in r25
R32    Power and area room for the cuts: a cap of 81.5 mW left     moderate  Cap at 83.0 mW; each fix costed before it    run r22 (synthesis at 6.67 ns: 6,494 µm² and
       2.2 mW, less than one register rank after the three                   is made; sizing and restructuring within a   52.92 % at the floorplan, no new register
       twiddle multiplies                                                    unit before a new register rank              rank); release run r25 goals (79.62 mW,
                                                                                                                          889,680 µm²)
R33    The shift-mode reset bound at 7.52 ns against the locked    moderate  6.67 ns in both modes                        sign-off's sdc check in both modes (run r25)
       longest maximum delay of 6.67 ns
R34    The clock network's transition limit kept at 0.35 ns,       minor     Limits derived again by the                  sign-off's electrical check, the SRAM clock
       over 5 % of the 6.67 ns period                                        specification's rule: 0.33 ns                pins included (run r25)
=====  ==========================================================  ========  ===========================================  ================================================

8. Checked and found sound
==========================

The corner-turn addressing and the even and odd slot sharing, the 7-cycle read
path, the delay-line word counts, the 21-bit FFT growth, the mapping of kept
outputs to addresses 0 to 127 of each half, the outline with its keep-out and
the macro coordinates, the pin counts per edge (west 99, east 39, north 121),
the port budget arithmetic, the hold-buffer estimate, the static IR drop, and
scan chains of about 900 flops at 20 MHz were recomputed and hold.
