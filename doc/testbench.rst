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
same process and rises on every second core_clk rising edge. scan_en,
test_mode and scan_in are held at 0. Inputs change on core_clk falling edges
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
fullscale           fullscale     Saturation after the exponent shift at DC and at       R3
                                  k = 192.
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
                                  first beat.
cfg_reset           strips        cfg_rst_n alone for 12 cfg_clk cycles with two strips  R6, R7
                                  held. The core must finish both with matching
                                  output, s_axil_irq must stay low, a write issued in
                                  the reset must wait for its end, a read in the
                                  first cycle after it must complete, and the
                                  registers must read their reset values. The third
                                  strip is started after the reset and must match.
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
tlast case, or no strip ending early and none ending late in it).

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

The table gives the outcome of every run on the current RTL, built with
Verilator 5.046, with the wall time of each run on one thread.

==================  =======  ========  =================================================
Run                 Result   Time (s)  Observed
==================  =======  ========  =================================================
workload            pass     0.10      cycles_per_bin = 256
ready_after_valid   pass     0.10      535 stall cycles over 16 bins
overrun             pass     0.11      bin 3 closed after 50 beats; the long stall
                                       closed bins 8 and 9, after 66 and 0 beats;
                                       the throttle closed bin 12 after 95 beats,
                                       315 cycles after it began
long_stalls         pass     0.27      900-cycle stall: bins 14 and 15 closed, after 25
                                       and 0 beats. 5,001-cycle stall: bins 20 and 21
                                       closed, after 25 and 0 beats; s_axis_tready
                                       last high 533 cycles into the stall, 380 input
                                       beats left at its end
strips              pass     0.12      256 cycles between bins across both strip
                                       boundaries
short_strips        pass     0.11      completions 2, 2, 2, 2, 3 and 5 at the six
                                       STATUS reads, as seen at the port
slow_input          pass     0.11      input at 0.096 beats per cycle
fullscale           pass     0.07
core_reset          pass     0.21      resets at output beats 40, 1,765 and 1,825,
                                       write accepted 6 core_clk edges after the
                                       first release
cfg_reset           pass     0.13      reset at output beat 40 and input beat 384, write
                                       accepted 8 core_clk edges after the release
events              pass     0.13      both flags raised on both core_clk phases; the
                                       back-to-back replay matched all 1,024 beats
registers           pass     0.08
==================  =======  ========  =================================================

All twelve runs together take about 1.5 seconds. Every run also passes from
twelve random start states and from all ones, with the RTL's assertions left
out because they judge that state before the reset has acted. Every run passes
in a four-state simulator, where no control output is unknown after reset and
no assertion of the RTL fails.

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

=========================  ====================================================
Command                    Action
=========================  ====================================================
``make bench``             Builds with Verilator into build/tb and runs every
                           run, with logs in build/tb/logs.
``make bench-one TEST=N``  Builds and runs one run, printing its log.
=========================  ====================================================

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
