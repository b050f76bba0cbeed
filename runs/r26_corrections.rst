=====================================
Run r26: Release 3.0 corrections
=====================================

1. Scope
========

Four corrections to release 3.0 (commit 93b0bde, run r25), in one change
with one sign-off run. Run r26 is ``make signoff SIGNOFF_ARGS=--record`` on
a clean clone of commit 5ba2e31 at 7 threads, followed by ``make
own-checks-bad`` and ``make equiv-place`` on the same build and then, alone,
``signoff run signoff/az_focuser.toml --release --out
build/signoff_release``. Before it,
release 3.0's tree as landed (6e326ff, the same RTL, flow and constraints
as 93b0bde) was rebuilt to GDS on this machine (``make gds``, 7 threads) as
the reference for the rtl check's entries and for the equality in section
3.

2. Changes
==========

==  ======================================  =============================================  ===========================================
#   Change                                  Before                                         After
==  ======================================  =============================================  ===========================================
1   assertions that read the edge before    the locked testbench's run core_reset          all twelve runs pass in Verilator (make -f
    their own (a_count_steps, a_tag_held,   stopped at a_count_steps (az_fft.sv:143) on    tb/bench.mk bench) and in sign-off's bench
    a_slot_alternates, a_load_hold) armed   the first core_clk edge after the test-mode    check (16 of 16); the sign-off design
    from the first edge after a reset,      reset pulse, where in_count was 0 and          check accepts the arming under ifndef
    outside synthesis; testbench copied     $past(in_count) the count before the pulse     SYNTHESIS as assertion code (0 places where
    from the lock without $assertoff                                                       one tool reads other code than another,
                                                                                           assertions aside)
2   [[retimed]] lists bits 36 and 37 of     u_back.u_stream_out.g_entry* matched all 38    rtl check (--only rtl on the reference):
    each FIFO entry instead of the whole    bits of the 24 entries (912 bits, 864 of       with no entry it fails on exactly 72
    stored register                         them unchanged by synthesis)                   registers (tok_last[0..10],
                                                                                           tok_bin_last[0..10], last_q, bin_last_q,
                                                                                           stored[36] and stored[37] of each entry);
                                                                                           with the narrowed entry, and with the old
                                                                                           one, it passes with 81 of 81 outputs and
                                                                                           8,176 of 8,340 next states proved
3   tree skew tolerance 2 % of the          0.15 ns fixed in the script (2 % of 7.52 ns)   0.1334 ns from the functional constraints'
    core_clk period, read from the                                                         period; new bad input
    constraints                                                                            check-clock-skew-limit-bad (target missed
                                                                                           by 0.142 ns) fails
4   mode comments of the constraints        test_mode said to hold the clock gates open    the gates take their test enable from
                                            (shift) and to make them follow their          scan_en; test_mode reaches only the reset
                                            enables (functional)                           synchronizers; no command changed
==  ======================================  =============================================  ===========================================

3. Equality with release 3.0
============================

The synthesized netlist (build/flow/synth/az_focuser.v, MD5
677b0768deb485ca258a35195bd6999a) and final.def (MD5
753df0809fb5ae176eb691f329ed3834) of r26 equal those of the reference
rebuild of 6e326ff, and final.def equals run r25's. Synthesis defines
SYNTHESIS, so it never reads the arming registers or the assertions that
they arm, and the constraints changed only in comments. The fifteen figures
that the run wrote to runs/signoff.csv equal r25's, so the hand-off figures
of release 3.0 (its release note and the integration notes, from r25) stand.

4. Verdicts
===========

The sign-off run of ``make signoff`` (excerpt):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 101 s
   PASS  coverage     8 of 8 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 779 s
           note: not a full proof: 164 of 26429 compare points rest on 20000 random cycles (u_back.u_reramp.u_cmul.shift_im[0], ...)
   PASS  drc          3 of 3 items passed, 2783 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 225 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=8.8968e+05 power_mw=79.623 period_ns=6.67
            setup_slack_ns=0.34453 hold_slack_ns=0.026825 ...
   SIGNOFF PASS az_focuser: 31 passed; not applicable: frozen, levels, record

Coverage 1,046 of 1,046 lines and 452 of 452 branches (7 points excluded, as
before); mutants 30 of 30 (3 others proved equivalent, 1 set aside) and 20 of
20 (1 other proved equivalent); rtl 81 of 81 outputs and 8,176 of 8,340
registers' next states proved. The own checks in ``make signoff`` passed but
tree-noise, slack-identity and estimate-correlation, whose misses are
listed in tb/pending and unchanged from r25 (same layout); check-clock-skew
passed with the new tolerance (tree skew 0.563 ns at fast against
0.57 ± 0.1334 ns).

``make own-checks-bad`` on the same build: all 30 targets failed on their
bad inputs as they should, among them the new check-clock-skew-limit-bad
("tree skew 0.563 ns, outside 0.421 +- 0.1334"). ``make equiv-place``: the
equivalence checker found the placed netlist equivalent to the RTL with
scan_en and test_mode held at 0, with exit status 0.

The release-bar run on the same build, with nothing beside it (excerpt):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 566 s
   PASS  rtl          7 of 7 items passed, 894 s
   PASS  drc          3 of 3 items passed, 961 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed, 231 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS az_focuser: 32 passed; not applicable: frozen, levels

The drc check of the release bars does not run the kit's extra rules above
10,000 cells; the run of ``make signoff`` ran them (drc 3 of 3, 2,783 s).

5. Not checked
==============

- What the 72 listed flag bits feed rests on the rtl check's random cycles,
  as do the 164 multiplier compare points.
- The old tolerance was not run against the new bad input; that 0.142 ns
  lies under 0.15 ns is arithmetic.
- The layout is r25's, so what r25 left open stands: the three misses of
  tb/pending (tree-noise, slack-identity, estimate-correlation), the kit's
  density deck, capture at speed and the power of the FFT's register delay
  lines, and the open items that the README lists.
