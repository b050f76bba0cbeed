=====================================
Azimuth Focuser Interface
=====================================

1. Ports
========

Every interface lies on one die edge. The port names are fixed.

==========================  ====  =====  ==============  ======  ===============================================
Port                        Dir   Width  Clock           Edge    Function
==========================  ====  =====  ==============  ======  ===============================================
core_clk                    in    1                      north   core clock, 150 MHz
cfg_clk                     in    1                      north   configuration clock, core_clk / 2
core_rst_n                  in    1      asynchronous    north   core reset, active low
cfg_rst_n                   in    1      asynchronous    north   configuration reset, active low
s_axis_tdata                in    96     core_clk        west    four bins of 12-bit I/Q
s_axis_tvalid               in    1      core_clk        west
s_axis_tlast                in    1      core_clk        west    last pulse of a strip
s_axis_tready               out   1      core_clk        west
m_axis_tdata                out   32     core_clk        east    {Q, I}, 16 bits each
m_axis_tuser                out   4      core_clk        east    [2:0] exponent, [3] overrun on a closing beat
m_axis_tvalid               out   1      core_clk        east
m_axis_tlast                out   1      core_clk        east    last beat of a bin
m_axis_tready               in    1      core_clk        east
s_axil_awaddr               in    8      cfg_clk         north
s_axil_awvalid              in    1      cfg_clk         north
s_axil_awready              out   1      cfg_clk         north
s_axil_wdata                in    32     cfg_clk         north
s_axil_wstrb                in    4      cfg_clk         north
s_axil_wvalid               in    1      cfg_clk         north
s_axil_wready               out   1      cfg_clk         north
s_axil_bresp                out   2      cfg_clk         north
s_axil_bvalid               out   1      cfg_clk         north
s_axil_bready               in    1      cfg_clk         north
s_axil_araddr               in    8      cfg_clk         north
s_axil_arvalid              in    1      cfg_clk         north
s_axil_arready              out   1      cfg_clk         north
s_axil_rdata                out   32     cfg_clk         north
s_axil_rresp                out   2      cfg_clk         north
s_axil_rvalid               out   1      cfg_clk         north
s_axil_rready               in    1      cfg_clk         north
s_axil_irq                  out   1      cfg_clk         north   interrupt, active high, level
scan_en                     in    1                      north   scan shift enable
test_mode                   in    1                      north   bypasses the reset synchronizers
scan_in                     in    8      core_clk        north   scan chain inputs
scan_out                    out   8      core_clk        north   scan chain outputs
==========================  ====  =====  ==============  ======  ===============================================

In functional mode scan_en and test_mode must be 0. The scan outputs are
driven by the chains that the flow stitches.

2. Stream input
===============

The slave follows AXI4-Stream. A beat is transferred on a core_clk edge where
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` is low
during core reset and its release, while no strip is held for the writer, while
the writer fills an early-ended strip with zeros, and while the banks are
full (Azimuth Focuser Specification, section 3.2). It is also low for two
cycles between two strips, and for one cycle where a pulse pair waits for its
bank write slot, which can follow the start of a strip or a gap in the input.
After a late TLAST the beats up to the next TLAST are taken, at one beat per
cycle, and dropped, whether or not a strip is held (Azimuth Focuser
Specification, section 2.2). It does not depend on ``s_axis_tvalid`` in the
same cycle.

3. Stream output
================

The master follows AXI4-Stream. ``m_axis_tvalid`` is raised without waiting for
``m_axis_tready``, and data, user and last bits are held while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. ``m_axis_tready`` may be
low for at most 128 cycles in any 256 consecutive cycles; beyond that a bin
may be closed early as the specification's section 4.3 describes.

4. AXI4-Lite slave
==================

4.1 Transfers
-------------

The slave has 8-bit byte addresses and 32-bit data. Address bits 1 and 0 are
ignored. The write address and write data channels are accepted independently,
each into its own holding register, so the address may come before, with or
after the data. The register is written on the clock edge where the later of
the two is accepted, and bvalid rises on the edge where the register is
written. A read address is accepted when no read response is pending, and
rvalid rises, with the data, on the edge where the address is accepted.

All ready signals come from registers and never depend on a valid signal in the
same cycle. One write and one read may be outstanding at a time. awready and
wready are low while the write response is pending or the channel's holding
register is full. arready is low while the read response is pending. All three
are low while either reset is asserted or releasing.

4.2 Collisions
--------------

The outcomes below hold where requests meet on one register or resource.

=============================================  ========================================================
Case                                           Outcome
=============================================  ========================================================
Write and read of one register on one edge     The read returns the value before the write.
Write address before write data                The address is held until the data arrives.
Write data before write address                The data and strobes are held until the address arrives.
Byte strobes                                   Only the bytes whose strobe is 1 are written. A command
                                               bit acts only when its byte's strobe is 1.
Write to a read-only or unmapped address       Nothing changes. The response is SLVERR.
Read of an unmapped address                    The data is 0 and the response is SLVERR.
Parameter write during a strip                 Only the pending set changes. The running and queued
                                               strips keep the sets copied at their start.
START while the core holds two strips          Refused with SLVERR, and nothing is queued.
START on the edge where the core frees a set   Refused with SLVERR, because both sets are still held on
                                               that edge.
START with TILES = 0                           Refused with SLVERR, and nothing is queued.
START during core reset                        Cannot happen, because the slave is not ready then. A
                                               START accepted just before the core reset is discarded.
Flag clear in the same core cycle as the       The flag stays set.
flag is raised
Bank read and write of one bank                Never in one cycle: even sequencer counts read, odd
                                               counts write.
Reorder write to a half that is being read     Overrun, with the outcome of the specification's
                                               section 4.3.
=============================================  ========================================================

4.3 Responses
-------------

OKAY is 0b00 and SLVERR is 0b10. Every other response code is unused.

5. Registers
============

The registers lie in the cfg domain. Reset values apply after cfg_rst_n. The
parameter registers form the pending parameter set, which the core copies into
one of its two sets at START.

========  =======================  ======  ============  ===========================================================
Offset    Name                     Access  Reset         Content
========  =======================  ======  ============  ===========================================================
0x00      CTRL                     W       0x0000_0000   bit 0 START: writing 1 queues a strip. Reads as 0.
0x04      STATUS                   R/W1C   0x0000_0000   bit 0 BUSY, bit 1 QUEUE_FULL (read-only), bit 8
                                                         STRIP_DONE, bit 9 OVERRUN, bit 10 TLAST_ERROR, bit 11
                                                         DONE_LOST (sticky, write 1 to clear)
0x08      IRQ_ENABLE               R/W     0x0000_0000   bits 8 to 11 enable the interrupt of the STATUS bits of
                                                         the same number
0x0C      TILES                    R/W     0x0000_0001   bits 15:0 tile count T of the next strip. Bits 31:16 read 0.
0x10      DERAMP_PHASE             R/W     0x0000_0000   start phase of every bin frame
0x14      DERAMP_FREQ              R/W     0x0000_0000   start frequency of every bin frame
0x18      DERAMP_RATE              R/W     0x0000_0000   frequency step per sample
0x1C      RERAMP_PHASE             R/W     0x0000_0000   start phase of block 0
0x20      RERAMP_PHASE_STEP        R/W     0x0000_0000   start phase step per block
0x24      RERAMP_FREQ              R/W     0x0000_0000   start frequency of bin 0
0x28      RERAMP_FREQ_STEP         R/W     0x0000_0000   start frequency step per bin
0x2C      RERAMP_RATE              R/W     0x0000_0000   frequency step per sample of bin 0
0x30      RERAMP_RATE_STEP         R/W     0x0000_0000   frequency step change per bin
0x34      RERAMP_BIN_PHASE         R/W     0x0000_0000   start phase step per bin, at block 0
0x38      RERAMP_BIN_PHASE_STEP    R/W     0x0000_0000   change of the start phase step per bin, per block
========  =======================  ======  ============  ===========================================================

Addresses from 0x3C up are unmapped. The specification's section 2.8 gives the
reramp's use of the parameters and the settings under which every bin's phase
runs on across block boundaries.

STATUS bits 0 and 1 and the four flags are read from the core domain. BUSY is
1 while the core holds at least one strip, and QUEUE_FULL while it holds two.
STRIP_DONE is set on the core edge after the one where the last beat of a
strip is transferred on the output, and the strip stops being held on that
same edge. Bits 31 to 12 and 7 to 2 of
STATUS read 0, and writes to them are ignored. Bits 31 to 12 and 7 to 0 of
IRQ_ENABLE read 0. Before release 1.2, bit 11 of both registers read 0 and
ignored writes.

STRIP_DONE is one sticky bit, so two strips that end before software reads
STATUS show as one. With T = 1 two queued strips end 1,024 core cycles (about
6.8 µs at 150 MHz) apart. From release 1.2, DONE_LOST (STATUS bit 11) is set
on the core edge after the one where the last beat of a strip is transferred,
while STRIP_DONE is set and is not cleared on that edge, so software sees that
a completion was merged. Software still
counts completed strips as the STARTs accepted with OKAY less the strips still
held (0, 1 or 2, from BUSY and QUEUE_FULL). A START that finds both sets held
is refused with SLVERR, so it is never queued behind them, and the pending set
stays as software wrote it until a START is accepted.

The flag clears of STATUS take effect in the core a fixed number of cycles
after the write, the same for every flag, and a flag raised in the core cycle
where its clear arrives stays set. The cases where a DONE_LOST event meets a
clear or a reset are below (from release 1.2).

=============================================  ========================================================
Case                                           Outcome
=============================================  ========================================================
Second completion in the core cycle where a    STRIP_DONE stays set and DONE_LOST stays 0
STRIP_DONE clear arrives
Second completion after the STRIP_DONE clear   STRIP_DONE is set again and DONE_LOST stays 0
has arrived
Second completion before the STRIP_DONE clear  DONE_LOST is set and STRIP_DONE is cleared
arrives
DONE_LOST clear in the core cycle where        DONE_LOST stays set
DONE_LOST is set
Write of 1 to both bits 8 and 11               Both clears arrive in the same core cycle
Core reset alone, in mid-strip                 STRIP_DONE, OVERRUN, TLAST_ERROR and DONE_LOST read 0.
                                               IRQ_ENABLE keeps its value
cfg reset alone, in mid-strip                  The four flags keep their values. IRQ_ENABLE and
                                               s_axil_irq are 0
=============================================  ========================================================

``s_axil_irq`` is 1 while any STATUS flag is set together with its enable bit.
s_axil_irq is loaded on every cfg_clk edge from the flags and enables that
STATUS and IRQ_ENABLE reads accepted on that edge return, and is 0 during cfg
reset.
