============================================
Run r27: Arming a_load_hold on the cfg reset
============================================

1. Scope
========

One correction to release 3.0, with one sign-off run. The testbench is
copied from its locked version, whose run cfg_reset now ends with a cfg
reset pulse in test mode right after the core_clk edge that copies a
START's pending set (Azimuth Focuser Testbench, section 9). Run r27 is
``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 29a03a8 at
7 threads, followed, alone, by ``signoff run signoff/az_focuser.toml
--release --out build/signoff_release`` and then ``make own-checks-bad``
and ``make equiv-place`` on the same build.

2. Change
=========

On the RTL of release 3.0 (commit e35f45f) with the copied testbench, the
run cfg_reset stopped on the first core_clk edge after the test-mode cfg
reset pulse (``make -f tb/bench.mk bench`` in Verilator):

.. code-block:: text

   [13294] cfg reset pulse of 10.0 ns in test mode after the copy edge 13293 of a START
   %Error: az_strip_ctrl.sv:235: Assertion failed in az_focuser_tb.dut.u_strip.a_load_hold

a_load_hold compares the pending set with its value one core_clk edge
earlier. The pending set belongs to the cfg domain and is cleared by the
cfg reset, but the assertion was armed only from a register on the core
reset. In test mode the cfg reset acts directly and asynchronously
(Azimuth Focuser Specification, section 5.2), so the pulse cleared the
pending set between the copy edge and the next one, and the assertion read
the reset values against the values that the copy had taken. The relation
that it guards, no change of the pending set on the copy edge, held.

The strip control now takes the synchronized cfg reset on a port that only
its assertions read, and a second simulation-only register, clocked by
core_clk and cleared by that reset, arms a_load_hold with the first one. The
arming registers stand under ``ifndef SYNTHESIS``, as before. The other
three assertions that read an earlier edge (a_count_steps and a_tag_held in
az_fft, a_slot_alternates in az_fft_delay_sram) read core registers alone,
which only the core reset clears; their arming comments now say so. No
other assertion of the RTL reads an earlier edge.

With the change, all twelve runs pass in Verilator (``make -f tb/bench.mk
bench``) and in sign-off's bench check (16 of 16). The mended assertion was
seen to fail on a bad input: a copy of the RTL whose copy enable is delayed
by three core_clk cycles, so that the copy lands on a cfg_clk edge where
the pending set is written, stops in functional mode in run cfg_reset at
637 ns at a_load_hold (that copy fails every other run as well, since it
moves the start of the strip; it was made by hand and is not in the tree).

3. Equality with release 3.0
============================

The synthesized netlist (MD5 677b0768deb485ca258a35195bd6999a) and
final.def (MD5 753df0809fb5ae176eb691f329ed3834) of r27 equal those of run
r26 and of release 3.0's first build, run r25. Synthesis defines SYNTHESIS,
so it reads neither the arming registers nor the assertions, and the new
port of the strip control, read by nothing in synthesis, leaves no trace
in the flat netlist. The fifteen figures that the run wrote to
runs/signoff.csv equal r26's and r25's, so the hand-off figures of release
3.0 (its release note and the integration notes, from r25) stand.

4. Verdicts
===========

The sign-off run of ``make signoff`` (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     8 of 8 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 278 s
   PASS  rtl          7 of 7 items passed, 440 s
           note: not a full proof: 164 of 26429 compare points rest on 20000 random cycles (u_back.u_reramp.u_cmul.shift_im[0], ...)
   PASS  drc          3 of 3 items passed, 1512 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 121 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8.8968e+05 power_mw=79.623 period_ns=6.67
            setup_slack_ns=0.34453 hold_slack_ns=0.026825 ...
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, levels, record

Coverage 1,051 of 1,051 lines and 454 of 454 branches (r26: 1,046 and 452;
the five lines and two branches more are the new arming register's);
mutants 30 of 30 (3 others proved equivalent, 1 set aside) and 20 of 20 (1
other proved equivalent); rtl 81 of 81 outputs and 8,176 of 8,340
registers' next states proved. The own checks in ``make signoff`` passed
but tree-noise, slack-identity and estimate-correlation, whose misses are
listed in tb/pending and read as in r26 (same layout): 73 nets over 0.30,
worst 0.569; 3 endpoints over 2 ps; the SRAM clock lead at fast 21.3 ps off.

The release-bar run on the same build, with nothing beside it (excerpt):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 244 s
   PASS  rtl          7 of 7 items passed, 408 s
   PASS  drc          3 of 3 items passed, 475 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 119 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 32 passed; not applicable: frozen, levels

The drc check of the release bars does not run the kit's extra rules above
10,000 cells; the run of ``make signoff`` ran them (drc 3 of 3, 1,512 s).
Both drc runs note that density was not checked.

``make own-checks-bad`` on the same build: all 30 targets failed on their
bad inputs as they should. ``make equiv-place``: the equivalence checker
found the placed netlist equivalent to the RTL with scan_en and test_mode
held at 0, with exit status 0.

``make eco`` on the same build afterwards (7 threads), to see that the
timing ECO stage, which no release layout uses, still runs: it ran to its
end (0 router violations, design checks passed) but started from shift-mode
hold WNS of -0.234 ns at slow and -0.307 ns at fast (TNS -35.2 and
-20.9 ns), where sign-off's slack check reads +0.048 and +0.027 ns on the
same parasitics, and ended with 1,517 hold buffers against the release
layout's 559. The functional figures agreed (hold +0.048 and +0.027 ns at
the start). The stage's shift-mode timing therefore differs from
sign-off's; the cause was not looked into, and the README says so.

5. Not checked
==============

- The test-mode cfg reset was run at one point only: the low phase right
  after the copy edge of a START, with the core otherwise idle. A cfg reset
  pulse in test mode at other points (while a write is taken, while a strip
  runs) is not driven by any run.
- The bad input of section 2 was run by hand on a copy of the RTL, not by a
  make target.
- What the 72 flag bits listed under [[retimed]] feed rests on the rtl
  check's random cycles, as do the 164 multiplier compare points.
- The layout is r25's, so what r25 left open stands: the three misses of
  tb/pending (tree-noise, slack-identity, estimate-correlation), the kit's
  density deck, capture at speed and the power of the FFT's register delay
  lines, and the open items that the README lists.
