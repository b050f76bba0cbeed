=====================================
Azimuth Focuser Testbench
=====================================

1. Testbench
============

The top-level testbench ``az_focuser_tb`` (tb/az_focuser_tb.sv) holds one
instance of ``az_focuser``, named ``dut``, with PHASOR_W at its default. It is
written from the Azimuth Focuser Specification and the Azimuth Focuser
Interface alone and sees the block only at its ports. Every run loads a case of
tests/cases, written by the reference model, and compares every output beat
with the expected one, in order, on tdata, tuser and tlast.

core_clk has the period given by ``+period_ns``. cfg_clk is generated in the
same process and rises on every second core_clk rising edge. scan_en and
scan_in are held at 0, and so is test_mode outside the test-mode resets of the
core_reset run (section 8.2) and the cfg_reset run (section 9), where both
clocks run at the shift rate of 50 ns with one waveform. Inputs change on core_clk falling edges
and outputs are sampled on the rising edge of their clock, so no input changes
on a clock edge of either domain.

At power-on both resets are asserted for 8 core_clk cycles, released for 4 and
asserted again for 16. The short release makes every reset synchronizer output
fall at least once, so that flops on gated clocks are reset from any start
state, including the random starts of a netlist simulation. No output is judged
before the second release.

2. Stimulus and checks
======================

2.1 Ports
---------

The testbench drives and watches each port group as listed below.

===============  =============================================================
Port group       Behaviour of the testbench
===============  =============================================================
Stream input     Offers the beats of input.hex in order. A beat once offered is
                 held until it is taken. The gap ratio and the core_clk phase
                 of a chosen beat can be set by the run.
Stream output    Raises m_axis_tready always, only while m_axis_tvalid is high,
                 or with random stalls. Random stalls are capped at 56 low
                 cycles per received bin, so no output window sees more than
                 112. A run can also hold m_axis_tready low, raise it in
                 one core_clk cycle of four, or time the transfer of a
                 chosen beat to a core_clk phase.
AXI4-Lite        One write and one read may be in flight at once. Address and
                 data can be offered in either order, a number of cfg_clk
                 cycles apart.
===============  =============================================================

2.2 Checks in every run
-----------------------

The checks below are active in every run from the end of the power-on reset.

=========================  ====================================================
Check                      Failure
=========================  ====================================================
Output data                A beat differs from the expected beat, or a beat
                           arrives after the last expected one.
Closing beat               A beat with tuser[3] = 1 in a run that allows no
                           overrun, or one without zero data, TLAST and the
                           exponent of its bin. In a run that allows
                           overruns, a first beat after a closing beat that
                           belongs to a later bin than the next, which means
                           that bins ended without a TLAST. The checker
                           reports the lost bins and resumes at the bin that
                           arrived.
Unknown control outputs    $isunknown is true on s_axis_tready, m_axis_tvalid,
                           m_axis_tlast, m_axis_tuser, awready, wready, bvalid,
                           bresp, arready, rvalid, rresp or s_axil_irq at a
                           core_clk rising edge.
Output hold                A beat changes or is withdrawn while m_axis_tready
                           is low.
AXI4-Lite ready            awready or wready high while its channel holds an
                           accepted address or data, or while a write response
                           is pending. arready high while a read response is
                           pending. A response before its request is complete,
                           or a write response later than one cfg_clk cycle
                           after the write.
Completion                 Output beats missing, input beats not taken, BUSY
                           or QUEUE_FULL still set, or STATUS flags other than
                           the run expects, 1,500 cycles after the last beat.
Watchdog                   No verdict after 60,000 core_clk cycles.
=========================  ====================================================

3. Runs
=======

The runs and the cases they use are listed below. Each run is selected with
``+test=NAME``. The last column names the design review finding that the run
covers (Azimuth Focuser Design Review, section 2).

==================  ============  =====================================================  ============
Run                 Case          Checks                                                 Finding
==================  ============  =====================================================  ============
workload            workload      Input always offered and m_axis_tready always high.    R2, R13
                                  The largest interval between the first beats of
                                  consecutive bins, from the second bin on, must be
                                  256 cycles. Prints ``FIGURE cycles_per_bin``. This
                                  run also gives the activity for power.
ready_after_valid   workload      m_axis_tready rises only while m_axis_tvalid is        R1
                                  high, with random stalls inside the limit.
overrun             workload      m_axis_tready held low for 320 cycles after 24 beats   R8, R12
                                  of bin 3, and for 750 cycles after 40 beats of bin 8.
                                  Bin 3 must end with one closing beat after at least
                                  its 24 delivered beats. The long stall must close
                                  one to three consecutive bins from bin 8, bin 8
                                  after at least its 40 delivered beats, and prints
                                  the count. After 16 beats of bin 12, m_axis_tready
                                  is then high in one cycle of four until a closing
                                  beat arrives. The reader still has samples of bin
                                  12 in flight when bin 14 overwrites it, so the
                                  closing beat is made from one of them and is not
                                  taken from the close queue. One to three
                                  consecutive bins from bin 12 must close, bin 12
                                  after at least its 16 delivered beats. Each closing
                                  beat must carry zero data, TLAST and its own bin's
                                  exponent, and the case gives different exponents to
                                  bins closed one after the other and to bin 12 and
                                  its neighbours. Every other bin must match, and
                                  the strip must give 4·T beats with TLAST. After
                                  each stall OVERRUN must be set, and s_axil_irq must
                                  rise with the flag enabled and fall at its clear.
long_stalls         workload      The workload played three times, as three strips       R12
                                  started as soon as the queue takes them, with input
                                  always offered. m_axis_tready is held low from the
                                  end of bin 13, so no beat of bin 14 is taken, for
                                  900 cycles from the first beat of bin 14. One to
                                  three consecutive bins from bin 14 must close, each
                                  with its model's beats up to the closing beat, so
                                  three closed bins reach into the second strip. A
                                  second stall of 5,001 cycles is made in the same way
                                  at bin 20, in the second block of the second strip,
                                  and must also close one to three consecutive bins
                                  from there. Input beats of the third strip must
                                  remain at the end of this stall, and s_axis_tready
                                  must stay low through its second half. After each
                                  stall OVERRUN and s_axil_irq as in overrun, with
                                  s_axil_irq low before each stall. Every other bin
                                  must match whole, each strip must give 4·T beats
                                  with TLAST, and the run must complete with every
                                  bin.
strips              strips        Three strips on parameter sets 0, 1 and 0 with         R5, R13, R14
                                  T = 2, 1 and 3 and different parameters. The second
                                  is started while the first runs, STATUS shows BUSY
                                  and QUEUE_FULL, a further START gets SLVERR, and the
                                  pending set is rewritten under the held strips. The
                                  third is started once the first has left, with
                                  STATUS showing BUSY alone before and BUSY and
                                  QUEUE_FULL after its start. After the second strip's
                                  last beat STATUS must show BUSY alone. Bins must
                                  follow every 256 cycles across both strip
                                  boundaries.
short_strips        short_strips  The two strips of one tile are started back to back,   R14
                                  and STATUS is first read after both have ended. It
                                  must show STRIP_DONE alone, so the accepted STARTs
                                  less the held strips count two. A START written
                                  before the first strip ends, after the pending set
                                  has been rewritten with other values, must get
                                  SLVERR and leave both strips' output unchanged. The
                                  two strips then run again, the refused START is
                                  repeated, and a fifth START is written as soon as
                                  the last beat of the first of them has been
                                  received, and must be accepted. At each
                                  start and end the accepted STARTs less the held
                                  strips (BUSY and QUEUE_FULL) must lie between the
                                  strips whose last beat was received before and after
                                  the STATUS read.
slow_input          workload      Input offered in 10 % of the cycles, below the         R2
                                  consumed rate of one pulse per 8 cycles. Every bin
                                  must arrive and match.
fullscale           fullscale,    Saturation after the exponent shift at DC and at       R3
                    deramp_rate,  k = 192, then the cases of section 8.2.
                    clamp
core_reset          workload      core_rst_n alone for 24 cycles in mid-traffic.         R6, R7
                                  s_axis_tready and m_axis_tvalid must stay low, a
                                  write issued in the reset must wait for its end, a
                                  read offered in the first cfg_clk cycle after it
                                  must complete, the registers must keep their values
                                  and STATUS must read 0. The strip is then started
                                  again. Two more core resets follow, each with
                                  m_axis_tready held low: one while an odd bin near
                                  the strip end still has samples to read and the
                                  next bin is complete, and one while the
                                  next-to-last bin is held and the last bin is
                                  complete. STATUS must read BUSY without OVERRUN
                                  before each and 0 after it. After every reset the
                                  strip is started again and must match from its
                                  first beat. The cases of sections 7.2 and 8.2
                                  follow.
cfg_reset           strips        cfg_rst_n alone for 12 cfg_clk cycles with two strips  R6, R7
                                  held. The core must finish both with matching
                                  output, s_axil_irq must stay low, a write issued in
                                  the reset must wait for its end, a read in the
                                  first cycle after it must complete, and the
                                  registers must read their reset values. The third
                                  strip is started after the reset and must match.
                                  The test-mode cfg reset of section 9 follows.
events              tlast         The early TLAST beat, the late TLAST event and the     R4
                                  last beat of each strip are timed to land on a
                                  cfg_clk edge for one strip and between edges for
                                  the other. Each flag must be seen, must follow
                                  IRQ_ENABLE on s_axil_irq, must survive a write
                                  without its byte strobe and a write of 0, must
                                  clear on write 1 to clear and must not rise again.
                                  Both strips are then run again, started back to
                                  back with input always offered. The early TLAST
                                  must give zero fill and the late one dropped beats,
                                  as the model's output shows, every input beat must
                                  be taken, and STATUS must end with TLAST_ERROR and
                                  STRIP_DONE set.
registers           small         Reset values, byte strobes on every register,          R13
                                  RERAMP_BIN_PHASE and RERAMP_BIN_PHASE_STEP included,
                                  STATUS bits that do not write, START without its
                                  byte strobe, START with TILES = 0 (SLVERR),
                                  unmapped addresses from 0x3C up (SLVERR and zero
                                  data), address bits 1 and 0 ignored, address before
                                  data and data before address, and a write and read
                                  of one register on one edge, which returns the old
                                  value.
                                  For every writable register, a write to the next
                                  register with its address three cycles behind its
                                  data, then a write to the register with its data
                                  three cycles behind and byte 0 alone strobed; every
                                  register must then read as written. The case is
                                  then programmed with every address behind its data,
                                  read back and run.
==================  ============  =====================================================  ============

R9 and R10 are covered by the flow, not by the testbench.

4. Verdict
==========

A check that fails prints ``BENCH FAIL`` with the run name and the cause and
calls ``$error``. A run prints ``BENCH PASS`` as its last line only when no
check failed. A case file that is missing, short or out of range fails the run.
regs.hex must hold three header words and twelve parameter words per strip, in
register order from TILES to RERAMP_BIN_PHASE_STEP. A case that cannot
exercise what its run needs also fails the run (fewer than three tiles in the
workload, or fewer than 16 bins in it for the overrun run, one exponent for two
bins that an overrun run closes one after the other, or for bin 12 of the
overrun run and a neighbour, fewer than three strips in the strips case or one
parameter set for two of them, other than two strips of one tile on two
parameter sets in the short_strips case, fewer than two TLAST events in the
tlast case, no strip ending early and none ending late in it, or a deramp_rate
case other than one strip with bit 1 of DERAMP_RATE set that follows an odd
number of strips).

Some runs replay the strips of their case in a set order, each strip with its
own input and expected output, so that they can start more strips than the case
holds. long_stalls plays the workload three times, and short_strips plays its
two strips as 0, 1, 0, 1, 0. long_stalls stalls the first bin, of the last two
of the first strip and of the second block of the second strip, whose exponent
differs from the next bin's, and that one's from the bin after it. In the
present workload these are bins 14 and 20.

The random streams come from the testbench's own generators, seeded by
``+seed=N`` (default fixed), so a run repeats exactly from any simulator seed.

Runs that do not pass yet are listed in tb/pending with their reason.

5. Results
==========

The table gives the outcome of every run of the testbench on the RTL of
release 3.0 (commit 29a03a8, run r27), built with Verilator 5.046 by ``make
-f tb/bench.mk bench`` at 6.67 ns, with the wall time of each run on one
thread.

==================  =======  ========  =================================================
Run                 Result   Time (s)  Observed
==================  =======  ========  =================================================
workload            pass     0.11      cycles_per_bin = 256
ready_after_valid   pass     0.08      535 stall cycles over 16 bins
overrun             pass     0.07      bin 3 closed after 50 beats; the long stall
                                       closed bins 8 and 9, after 66 and 0 beats;
                                       the throttle closed bin 12 after 95 beats,
                                       315 cycles after it began
long_stalls         pass     0.19      900-cycle stall: bins 14 and 15 closed, after 25
                                       and 0 beats. 5,001-cycle stall: bins 20 and 21
                                       closed, after 25 and 0 beats; s_axis_tready
                                       last high 533 cycles into the stall, 380 input
                                       beats left at its end
strips              pass     0.11      256 cycles between bins across both strip
                                       boundaries
short_strips        pass     0.26      completions 2, 2, 2, 2, 3 and 5 at the six
                                       STATUS reads, as seen at the port
slow_input          pass     0.08      input at 0.096 beats per cycle
fullscale           pass     0.11      fullscale, deramp_rate and clamp cases matched,
                                       1,024, 512 and 512 beats
core_reset          pass     0.24      resets at output beats 40, 1,765 and 1,825,
                                       write accepted 6 core_clk edges after the
                                       first release; the test-mode reset pulse of
                                       10 ns at output beat 229, 299 cycles after
                                       bin 1 began
cfg_reset           pass     0.13      reset at output beat 40 and input beat 384, write
                                       accepted 8 core_clk edges after the release;
                                       the test-mode cfg reset pulse of 10 ns after
                                       the copy edge of a START, the strip then
                                       matched in its 512 beats
events              pass     0.11      both flags raised on both core_clk phases; the
                                       back-to-back replay matched all 1,024 beats
registers           pass     0.05
==================  =======  ========  =================================================

All twelve runs together take about 1.5 seconds, within the 40 seconds that
the design description allows. Every run of release 2.1 passes in a four-state
simulator, where no control output is unknown after reset and no assertion of
the RTL fails. At release 2.0 every run also passed from twelve random start
states and from all ones, with the RTL's assertions left out because they
judge that state before the reset has acted. These starts were not repeated
with the cases of release 2.1.

long_stalls was also run on the RTL before the sequencer held bin issue for an
open closing beat, where it fails. The 900-cycle stall closes bins 14 to 16
and then bin 17 after 92 beats, because the output is still behind when the
stall ends, and s_axil_irq is high again before the second stall. The
5,001-cycle stall finds the input complete, with s_axis_tready last high 3,537
cycles into the stall, closes bins 20 to 22 and then bin 23 after 88 beats,
and the run ends at the watchdog.

6. Use
======

The runs are built and started from the project root as below.

==========================================  ==========================================
Command                                     Action
==========================================  ==========================================
``make -f tb/bench.mk bench``               Builds with Verilator into build/tb and
                                            runs every run at 6.67 ns, with logs in
                                            build/tb/logs.
``make -f tb/bench.mk bench-one TEST=N``    Builds and runs one run, printing its log.
==========================================  ==========================================

The testbench takes the plusargs below.

================  ============================================================
Plusarg           Meaning
================  ============================================================
``+test=NAME``    Run to perform, from section 3.
``+period_ns=P``  core_clk period in ns (7.52).
``+seed=N``       Seed of the input gaps and output stalls.
``+cases=DIR``    Folder of the cases (tests/cases).
================  ============================================================

7. Release 1.2 cases
====================

7.1 Changes
-----------

Release 1.2 adds STATUS bit 11 DONE_LOST and IRQ_ENABLE bit 11 (Azimuth
Focuser Interface, section 5). In release 1.2 the testbench's changes were a
patch applied with the RTL's to a copy. From release 2.0 on they are part of
the testbench, which is held fixed with its vectors beside the
specification's limits. The new cases are folded into existing runs, so the
runs and their plusargs do not change.

DONE_LOST counts among the flags of every check. The completion check expects
it in the runs whose case has more than one strip (long_stalls, strips,
cfg_reset and the back-to-back replay of events), because none of them clears
STRIP_DONE between two strip ends. IRQ_ENABLE bit 11 takes part in every
register check, so the registers run covers its reset value of 0 and its byte
strobes, and a write of 1 to STATUS bit 11 while the flag is clear must leave
it clear.

7.2 Cases
---------

The cases added to each run are listed below.

=============  ===============================================================
Run            Checks
=============  ===============================================================
short_strips   The two strips of one tile end 1,024 cycles apart before
               STATUS is first read, which must show STRIP_DONE and
               DONE_LOST, with s_axil_irq low under IRQ_ENABLE = 0.
               IRQ_ENABLE = DONE_LOST must read back and raise s_axil_irq,
               which must stay high over the clear of STRIP_DONE and fall at
               the clear of DONE_LOST, after which both flags read 0. In the
               replay of three strips that follows, with DONE_LOST enabled,
               STATUS must show STRIP_DONE alone and s_axil_irq must be low
               after the first strip end. At the end DONE_LOST must be set
               with s_axil_irq high, and its clear must leave STRIP_DONE
               alone. The collision sweep of section 7.3 follows.
events         DONE_LOST, set by the back-to-back replay, is treated as the
               other flags: s_axil_irq must follow IRQ_ENABLE, the flag must
               survive a write without its byte strobe and a write of 0, clear
               on write 1 to clear and not rise again.
core_reset     Two strips of one tile set STRIP_DONE and DONE_LOST, both
               enabled, with s_axil_irq high. A third strip is held at beat 40
               of its second bin until OVERRUN is set as well, and core_rst_n
               alone is then asserted. STATUS must read 0, IRQ_ENABLE must
               keep both bits and s_axil_irq must be low. The three strips are
               then run again and must set both flags and s_axil_irq.
cfg_reset      After the three strips, STRIP_DONE and DONE_LOST are set and
               DONE_LOST is enabled, with s_axil_irq high. cfg_rst_n alone is
               asserted for 12 cfg_clk cycles at output beat 40 of a further
               strip. s_axil_irq must be low from the third cfg_clk edge of the
               reset on, IRQ_ENABLE must read 0 and STATUS must show BUSY and
               both flags. The strip must then complete and match.
=============  ===============================================================

7.3 Collision sweep
-------------------

The interface fixes the latency of a flag clear, the same for every flag, but
does not give it. The sweep therefore measures it at the ports. The output
holds the last beat of a strip and releases it d core_clk cycles after the
edge where a STATUS write is accepted. The write is driven just before a
cfg_clk edge with the slave idle, so its edge is known in advance and d can be
negative. The run fails if the write or the beat lands on an edge other than the
planned one.

Strips of one tile from the short_strips case are started back to back, so
that they end 1,024 cycles apart, and every strip end is one collision. The
flags that a collision starts from are set up by clears and, where
STRIP_DONE or DONE_LOST must be set, by a plain strip end before it. STATUS
is read 48 cycles after each collision, and s_axil_irq is checked against
DONE_LOST, the only enable.

The first completion against the STRIP_DONE clear gives the same-edge offset
k0. By the rule of release 1.1, STRIP_DONE stays set exactly when the strip
ends on or after the edge where the clear arrives, so k0 is the first offset,
from −4 on, at which STRIP_DONE stays set. k0 must lie above −4 and at most 12,
and STRIP_DONE must stay set at every later offset. The other collisions are
then swept around k0, and the table gives the flags that each must read.

=====================  ==============  ==============  =============  ==========  ===========
Collision              Flags before    Clear           Offsets d      d < k0      d ≥ k0
=====================  ==============  ==============  =============  ==========  ===========
First completion       none            STRIP_DONE      −4 to k0 + 1   none        STRIP_DONE
Second completion      STRIP_DONE      STRIP_DONE      k0 ± 2         DONE_LOST   STRIP_DONE
DONE_LOST raised       STRIP_DONE      DONE_LOST       k0 ± 2         STRIP_DONE  STRIP_DONE,
                                                                                  DONE_LOST
Clear of both flags    STRIP_DONE,     STRIP_DONE and  k0 ± 1         none        STRIP_DONE
                       DONE_LOST       DONE_LOST
=====================  ==============  ==============  =============  ==========  ===========

A read that no order of the two events can give, such as STRIP_DONE and
DONE_LOST both set after a second completion, fails as no outcome of the
collision table. A read that the table allows at another offset fails as a
boundary away from k0.

Some designs cannot be told apart at the ports. A design in which a clear
wins on its own edge and arrives one cycle earlier gives the same flags at
every offset, so k0 is the port view of the same edge and not a count of RTL
cycles. At d ≥ k0 a second completion reads STRIP_DONE alone whether it met
the clear or came after it, so these two rows differ only in where the
boundary lies. In the clear of both flags, a DONE_LOST clear that arrived later
than the STRIP_DONE clear would read the same. The DONE_LOST clear latency is
fixed by the DONE_LOST row alone, with a write of bit 11 by itself.
TLAST_ERROR is not set when the core reset is applied, so its clear by the
core reset is not checked.

7.4 Results
-----------

The table gives the outcome of the release 1.2 testbench on the release 1.2
RTL, built with Verilator 5.046, for the runs that gained cases (run r13,
commit 8f842dc). The other eight runs pass with the times of section 5, and
all twelve take about 2.1 seconds. In run r13 every run of release 1.1's
testbench also passed unchanged on the release 1.2 RTL. That comparison is
not repeated on the main line, which keeps one testbench.

============  =======  ========  ====================================================
Run           Result   Time (s)  Observed
============  =======  ========  ====================================================
short_strips  pass     0.44      strips 0 and 1 ended 1,024 cycles apart; k0 = 0,
                                 so a last beat on the edge of the write meets the
                                 clear; the sweep used 24 strips, and the run ends
                                 at core_clk edge 35,499 of the 60,000 that the
                                 watchdog allows
events        pass     0.15
core_reset    pass     0.35      OVERRUN set within 192 cycles of the hold; core
                                 reset at output beat 1,193
cfg_reset     pass     0.18      second cfg reset at output beat 45
============  =======  ========  ====================================================

Each fault of tests/faults below, planted in the RTL, fails the runs listed,
with the first failure shown (run r13, then planted in the patched copy).

=======================  ======================  ==============================================
Fault                    Failing runs            First failure
=======================  ======================  ==============================================
done_lost_set            short_strips            second completion 0 cycles after the write:
                                                 flags 900 are no outcome of the collision table
done_lost_clear          short_strips, events    STATUS 00000000 after the STRIP_DONE clear,
                                                 expected DONE_LOST alone
done_lost_enable         short_strips, events,   s_axil_irq 1 with every enable 0
                         cfg_reset
=======================  ======================  ==============================================

The set fault leaves out the condition that STRIP_DONE is not cleared on the
same edge, so only the second completion at d = k0 shows it.

8. Release 2.1 cases
====================

8.1 Changes
-----------

Release 2.1 lets the testbench and its vectors grow again, for the branches
and mutants that release 2.0 left open. Every earlier run, check and vector
file stays as it was. The new cases join the fullscale and core_reset runs,
so the twelve runs and their plusargs do not change. The clamp and
deramp_rate cases are written by the reference model's generator (Azimuth
Focuser Reference Model, section 3).

8.2 Cases
---------

The cases added to each run are listed below, in the order in which they run.

===========  ============  ================================================  ================================================
Run          Case          Drives                                            Checks
===========  ============  ================================================  ================================================
fullscale    deramp_rate   One strip of one tile as the second START after   Every beat against the model. The case must
                           reset, so on parameter set 1, with bit 1 of       hold one strip with bit 1 of DERAMP_RATE set
                           DERAMP_RATE set. Input corners on the 12 frame    and follow an odd number of strips.
                           samples where that bit moves the deramp phasor,
                           zero on all others.
fullscale    clamp         One strip of one tile on zero deramp parameters,  Every beat against the model, which clamps the
                           started after the STRIP_DONE of deramp_rate is    DC value of every bin, from below in bins 0 and
                           cleared. Each bin is a DC frame along one axis    2 and from above in bins 1 and 3.
                           whose sum is 2^(15+e) − 1.
core_reset   short_strips  Strip 0 alone. Bin 1 is held from its beat 100,   No clock edge inside the pulse. After it,
             (strip 0)     so that bin 2 completes in reorder half 0. From   m_axis_tvalid and s_axis_tready stay low for
                           296 cycles after its first beat both clocks run   300 cycles, STATUS reads 0, IRQ_ENABLE and the
                           at the shift rate with test_mode high, and        pending set keep their values and s_axil_irq
                           core_rst_n is low for 10 ns inside one low phase  is low. The strip started again matches from
                           of the clocks. test_mode then falls and the       its first beat, and STATUS ends with STRIP_DONE
                           clocks return to 7.52 ns.                         alone and s_axil_irq high.
===========  ============  ================================================  ================================================

8.3 Figures
-----------

The clamp case holds the DC frames below. Every pulse carries a sample that
the deramp at phase 0 returns on the frame's axis, and the magnitudes add up
to the frame sum. RERAMP_PHASE is 0x0C00_0000, RERAMP_FREQ 0x0040_0000,
RERAMP_FREQ_STEP 0x0010_0000 and RERAMP_RATE 0x0000_2000.

===  ====  =========  =====  ===========  ===========  ===========
Bin  Axis  Frame sum  e      DC value     Scaled       Written
===  ====  =========  =====  ===========  ===========  ===========
0    −1    131,071    2      −131,071     −32,768      −32,767
1    +1    65,535     1      65,535       32,768       32,767
2    −j    262,143    3      −262,143     −32,768      −32,767
3    +j    131,071    2      131,071      32,768       32,767
===  ====  =========  =====  ===========  ===========  ===========

The deramp_rate case sets DERAMP_PHASE 0x3C84_FFFF, DERAMP_FREQ 0x5DC9_0000
and DERAMP_RATE 0x0100_0002. Without bit 1 of the rate the phase of frame
sample n is n(n − 1) lower. The low 16 bits of DERAMP_PHASE are all ones and
those of DERAMP_FREQ and of the rate less 2 are zero, so phase[31:16] is one
step lower from sample 2 on. That step changes the CORDIC phasor at samples 5,
7, 13, 47, 73, 85, 93, 105, 144, 145, 167 and 187, which carry the input
corners in turn, a different one in each bin. The frame sums are 44,123 to
44,127 (e = 1), so a change of a few LSB in one deramped sample reaches the
output: without the bit, 510 of the 512 beats differ. RERAMP_PHASE is
0x51EB_851F, RERAMP_FREQ 0x0080_0000, RERAMP_RATE 0x0000_0400 and
RERAMP_BIN_PHASE 0x4000_0000. Parameter sets alternate from set 0 at every
START after reset, and the fullscale case has one strip, so deramp_rate runs
on set 1 and clamp on set 0.

The test-mode reset holds bin 1 as the functional resets of the same run hold
an odd bin, 100 beats in and 296 cycles after its first beat, where the next
bin is complete and the one after has not yet overrun the held bin. Both
clocks then run at 50 ns with one waveform, as in the shift mode (Azimuth
Focuser Specification, section 5.4). The pulse starts 5 ns after a falling
edge and ends 15 ns after it, 10 ns before the next rising edge, and the run
checks that the edge count and both clocks are unchanged across it. test_mode
rises and falls only while both reset ports are high. Every assertion stays on
through the pulse: the RTL's assertions that compare a register with its value
one edge earlier (a_count_steps and a_tag_held in az_fft, a_slot_alternates in
az_fft_delay_sram, a_load_hold in az_strip_ctrl) are armed only from the
first clock edge after the last reset of every register that they read, so a
reset that holds no edge does not break them. a_load_hold compares the
pending set, which the cfg reset clears, on core_clk edges, so it is armed
after both the core and the cfg reset; the other three read core registers
alone and are armed after the core reset.

8.4 Branches that no input reaches
----------------------------------

Five branches of the RTL are left out of sign-off's coverage, each with its
reason in the sign-off configuration. The saturating arms of az_cmul exist
only in the reramp's multiplier, because the deramp's and the FFT's
multipliers wrap (SATURATE = 0). A sample at full scale at 45 degrees
therefore reaches no saturating multiplier at the input side, and the input
of the reramp's one is the scaled FFT output, which the frame sum bounds.

================================  =========================================================
Branch                            Reason
================================  =========================================================
rtl/az_cmul.sv:92, 94, 102, 104   The saturation of the reramp needs a product of
                                  16,776,960. A scaled sample u has ``|u|`` of at most
                                  32,777.05, and the CORDIC phasor a magnitude of at most
                                  511.786, so the product is at most 16,774,838.
rtl/az_exponent.sv:90             ``sum[20]`` needs a frame sum of 2^20 = 1,048,576. A
                                  deramped sample has ``|re| + |im|`` of at most 4,089,
                                  so the sum of a frame's 192 samples is at most 785,088.
================================  =========================================================

The bounds follow from the arithmetic of the specification, sections 2.3 to
2.8. ``|I·c − Q·s| + |I·s + Q·c|`` is convex in the sample, so its largest
value lies on a corner of the input range, and the two roundings add at most
one. An FFT output X of a bin with twiddle multiplies at t of stages 1 to 3
has a magnitude of at most g^t times the frame sum S plus 0.71 for each
twiddle rounding that reaches the bin (64, 16 and 4 from stages 1, 2 and 3),
where g = 511.450 / 512 is the largest gain of the twiddle table. A bin with
no twiddle (k = 0 and k = 192) has ``|X_re| + |X_im| ≤ S``. With S below
2^(15+e) and the rounding of the scaling, the largest ``|u|`` is that of bin 1
at e = 0, whose path has the 64 roundings of stage 1. The same figures keep
every kept width of the FFT free of overflow, with 14 LSB to spare.

``make datapath-bounds`` first runs the front-end unit bench of the CORDIC at
PHASOR_W = 10, which matches the RTL to the model at all 65,536 phases, and
then computes the bounds from the model's CORDIC and the RTL's twiddle ROM. It
fails when a bound is not met, and ``make datapath-bounds-bad`` shows it
failing on a ROM whose entry 1 has a magnitude of 512.6.

8.5 Mutants
-----------

Mutants 25 and 98 of the sign-off mutants check survived release 2.0 and are
caught by the new cases. Mutant 22 (rtl/az_fft.sv:125, the FFT tags also
loading at input count 16) changes no output of the sequencer and FFT
together, as the fft_tag proof shows (``make mutant-proofs``), so no run can
catch it. It is the one mutant whose verdict may change between runs of the
check on the same RTL, set aside in some and counted as a survivor in others.

===  =====================  ===========================  =======================================================
No.  Change                 Caught by                    First failure
===  =====================  ===========================  =======================================================
25   bit 1 of the deramp    fullscale, deramp_rate case  bin 0 sample 0 (beat 0): expected 01f9a0f8ce, got
     rate of set 1 stuck                                 01f9a5f8c7
     at 0
98   ready[0] of the        core_reset, test-mode reset  m_axis_tvalid 1 and s_axis_tready 0 after the
     reorder never reset                                 test-mode reset with no strip held
===  =====================  ===========================  =======================================================

8.6 Results
-----------

The table gives the wall time of every run before and after the cases of
release 2.1, from the binaries that the sign-off bench check built, each run
taken as the fastest of five on an idle machine. Only fullscale and
core_reset changed, and the other differences are noise of the host.

==================  =============  =============
Run                 Release 2.0 s  Release 2.1 s
==================  =============  =============
workload            0.066          0.062
ready_after_valid   0.068          0.073
overrun             0.068          0.070
long_stalls         0.235          0.233
strips              0.117          0.125
short_strips        0.442          0.494
slow_input          0.130          0.139
fullscale           0.078          0.113
core_reset          0.204          0.285
cfg_reset           0.115          0.173
events              0.090          0.098
registers           0.058          0.059
Total               1.671          1.924
==================  =============  =============

Each fault of tests/faults below, planted in a copy of the RTL, fails the run
listed and no other, with the first failure shown (``make -f tb/bench.mk
bench`` in the patched copy).

====================  ==========  ======================================================
Fault                 Failing     First failure
                      run
====================  ==========  ======================================================
negative_clamp_bound  fullscale   bin 0 sample 64 (beat 64): expected 02ac819f41, got
                                  02ac809f40
ready_unreset         core_reset  m_axis_tvalid 1 and s_axis_tready 0 after the
                                  test-mode reset with no strip held
set1_rate_bit1        fullscale   bin 0 sample 0 (beat 0): expected 01f9a0f8ce, got
                                  01f9a5f8c7
====================  ==========  ======================================================

In the clamp case the fault writes −32,768 for the DC value of bin 0, which
the reramp turns into a beat one LSB off in I and Q. The sign-off mutants
check on the release 2.1 testbench gives 29 of 30 mutants (96.7 %) and 20 of
20 control mutants (100 %), with mutant 22 the only survivor, and the
coverage check 100 % of the 1,031 lines and 446 branches that it counts.

9. Test-mode cfg reset
======================

The cfg_reset run ends with a cfg reset in test mode, after the case that
section 3 describes. Specification section 5.2 gives the rule: in test mode
each reset port acts on the registers of its domain directly, and a cfg
reset leaves the core, which finishes the strips that it holds with the
parameter sets that it holds.

===========  ============  ================================================  ================================================
Run          Case          Drives                                            Checks
===========  ============  ================================================  ================================================
cfg_reset    short_strips  Strip 0 alone, with the core idle, the STATUS     The copy on the core_clk edge after the
             (strip 0)     flags cleared, every IRQ_ENABLE flag bit set and  START's cfg_clk edge, and no clock edge inside
                           the strip's parameter registers written. A START  the pulse. After it, s_axil_bvalid is low, the
                           whose address and data are accepted together on   parameter registers read their reset values,
                           a cfg_clk edge, with s_axil_bready low. From the  s_axil_irq is low and STATUS reads BUSY: the
                           falling edge after the core_clk edge that copies  core holds the strip that it copied before the
                           the pending set, both clocks run at the shift     pulse. The strip then matches the model beat
                           rate with test_mode high, and cfg_rst_n is low    for beat, and STATUS ends with the run's flags.
                           for 10 ns inside their first low phase. Two
                           falling edges later test_mode falls, then the
                           clocks return to the functional period and the
                           strip's input is offered.
===========  ============  ================================================  ================================================

The pulse starts 5 ns after the falling edge and ends 15 ns after it, and the
run checks that the edge count and both clocks are unchanged across it. It
clears the pending set between the copy edge and the next core_clk edge, and
the START's write response, still pending, with the slave. Every assertion
stays on through the pulse (section 8.3).
