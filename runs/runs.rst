=====================================
Azimuth Focuser Runs
=====================================

1. Runs
=======

Every run that decided something is listed below with the commit whose tree
it ran on. Setup slack (WNS) and total negative slack (TNS) are at the slow
corner in functional mode, hold slack at the fast corner. Area is the
standard-cell area without fill and macros. A dash marks a figure that the
stage does not give.

======  ==========  ==================  =========  ========  =========  ========  =========  ==============  ==================================
Run     Commit      Stage reached       WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC        Area (µm²)      Record
======  ==========  ==================  =========  ========  =========  ========  =========  ==============  ==================================
r01     9bb5a80     synthesis           −1.21 [1]  −156.6    –          –         –          664,339 [2]     r01_first_synthesis.rst
r02     9bb5a80     placement           +0.367     0         –          –         –          778,789 [3]     r02_first_placement.rst
r03     949ba42     routed, GDS         +0.615     0         +0.062     0         0 [4]      886,158         r03_first_route.rst
r04     949ba42     whole sign-off      +0.785     0         +0.066     0         0          888,076         r04_first_signoff.rst
r05     ecf3584     SIGNOFF PASS        +0.615     0         +0.062     0         0          886,158         r05_signoff_freeze.rst
r06     c28f4f6     whole sign-off      +0.455     0         +0.021     0         0          914,771         r06_review_cases.rst
r07     0e201f7     SIGNOFF PASS        +0.455     0         +0.021     0         0          914,771         r06_review_cases.rst
r08     821ea3b     SIGNOFF PASS        +0.171     0         +0.042     0         0          892,995         r08_closure.rst
r09     d067759     release 1.0 [5]     +0.171     0         +0.042     0         0          892,995         r09_release.rst
r10     7513531     sign-off, hold [6]  +0.302     0         −0.007     0         –          912,030         r12_release.rst
r11     b291e82     sign-off [7]        +0.505     0         +0.057     0         0          920,706         r12_release.rst
r12     eba781d     release 1.1 [8]     +0.598     0         +0.049     0         0          910,934         r12_release.rst
r13     48536e7     release 1.2 [9]     +0.598     0         +0.049     0         0          910,934         r13_eco_release.rst
r14a    –           routed, GDS [10]    +0.611     0         +0.021     0         –          911,643         r14_breakdown.rst
r14     edd0623     sign-off [11]       +0.151     0         +0.025     0         –          908,693         r14_breakdown.rst
r15     34510ae     release 2.0 [12]    +0.554     0         +0.044     0         0          881,826         r15_release.rst
r16     34510ae     noise report [13]   –          –         –          –         –          –               r16_noise.rst
r17     –           trials [14]         +0.437     0         +0.005     0 [15]    0          889,784         r17_noise_cure.rst
r18     3d11458     release 2.1 [16]    +0.4795    0         +0.0451    0 [15]    0          889,784         r18_release.rst
r19     3d11458     measurement [17]    –          –         –          –         –          –               r19_parasitics.rst
r20     –           trials [18]         +0.566     0         +0.032     0 [19]    0          882,027         r20_parasitics_flow.rst
r21     8cf3820     release 2.2 [20]    +0.5659    0         +0.0322    0 [19]    0          882,027         r21_release.rst
r22     b05804e     measurement [21]    +0.072     0         +0.020     0 [22]    –          893,510         r22_measure.rst
r23     8220f94     trial [23]          +0.331     0         +0.024     0 [22]    –          891,852         r25_release.rst
r24     b6f60d9     sign-off [24]       +0.438     0         +0.029     0 [22]    2 [24]     891,221         r25_release.rst
r25     93b0bde     release 3.0 [25]    +0.3445    0         +0.0268    0 [22]    0          889,677         r25_release.rst
r26     5ba2e31     release 3.0 [26]    +0.3445    0         +0.0268    0 [22]    0          889,677         r26_corrections.rst
r27     29a03a8     release 3.0 [27]    +0.3445    0         +0.0268    0 [22]    0          889,677         r27_cfg_reset_arming.rst
======  ==========  ==================  =========  ========  =========  ========  =========  ==============  ==================================

Notes on the table:

1. Synthesis's own report before repair, with wires by fan-out alone. Its
   layout estimate met the clock by 0.09 ns.
2. Standard cells of the synthesized netlist, PHASOR_W = 10, before scan.
3. Standard cells of the scan netlist at the floorplan.
4. Router violations in the sign-off routing check. The kit's DRC deck ran in
   run r04.
5. SIGNOFF PASS in ``make signoff`` and with ``--release``, on commit
   d067759 (release 1.0).
6. Setup and area are the flow's, since the sign-off run was stopped after
   its timing checks. The hold figure is sign-off's, in the shift mode at the
   fast corner (10 endpoints of the parameter copy). DRC did not finish.
7. The release run failed the faults and record checks, and ``make
   signoff`` failed the floorplan check (utilization 53.02 %).
8. SIGNOFF PASS in ``make signoff`` and with ``--release``, on commit
   eba781d (release 1.1). Hold is the least of both modes at the fast corner.
9. The metal-only ECO of release 1.2 on the rebuilt release 1.1 layout:
   SIGNOFF PASS for both configurations in ``make signoff``. The ECO
   configuration's ``--release`` run failed on the patched design
   description's paths, and passed after the fix on the same build (run
   r13b, commit 8f842dc). The figures are the ECO layout's (setup
   +0.59832 ns, hold +0.049119 ns). A first attempt was stopped (section 5
   of its record).
10. The folded RTL of release 2.0 alone, on a local commit that did not
    land, with sign-off's power run (76.893 mW). Flow figures.
11. ``make signoff`` on a clean clone, stopped after structure, equiv, rtl
    and rebuilt had failed (the scan outputs joined a tie net when the
    synthesis buffers were removed). Flow figures.
12. SIGNOFF PASS in ``make signoff`` and with ``--release``, on commit
    34510ae (release 2.0). Every own check passed but figure-targets, whose
    coverage miss is listed in tb/pending. Trials t1 to t5 are in the same
    record.
13. The tree noise check on release 2.0's layout of run r15, from a working
    tree that adds it. It failed on the reset trees' noise estimate and
    coupling and on the clock spacing rules.
14. Trials of the tree noise cures on local trees of the main line, flow and
    global-route figures. The figures are those of the last trial, whose
    layout is the release's; hold is the flow's at the fast corner.
15. No edge without free tracks. The global routes exceed the adjusted
    capacity by 440 tracks on 299 edges (10 on 10 in release 2.0), all on
    edges with free tracks, and the detailed router left no violation.
16. Sign-off's figures in ``make signoff`` on commit 3d11458 (release 2.1) at
    7 threads. Every own check passed but tree-noise, whose estimate miss is
    listed in tb/pending.
17. Release 2.1's routed layout of run r18 and its sign-off parasitics,
    measured with the make targets of release 2.2, and a rerun of 3d11458
    with only the via resistances at the technology LEF's (1,736 hold
    buffers, flow figures).
18. Trials A to G of the flow on its own parasitics, on local trees of the
    main line. The figures are those of trial G, whose layout is the
    release's, from ``signoff run --only`` on it.
19. No edge without free tracks. The global routes exceed the adjusted
    capacity by 599 tracks on 443 edges, all on edges with free tracks, and
    the detailed router left no violation.
20. Sign-off's figures in ``make signoff`` on commit 8cf3820 (release 2.2) at
    7 threads. Every own check passed but tree-noise and slack-identity,
    whose misses are listed in tb/pending.
21. Release 2.2's netlist (r22a, to the clock tree stage) and its RTL
    synthesized at 6.67 ns (r22b, routed) with release 2.2's flow and the
    constraints at 6.67 ns. The figures are r22b's: sign-off's ``--only``
    timing (the worst end a scan input into a core_clk flop; register paths
    +0.437 ns), the flow's area and hold buffers (332).
22. No edge without free tracks. The first global route of r25 exceeds the
    adjusted capacity by 680 tracks on 508 edges (r24: 349 on 256), all on
    edges with free tracks, and the detailed router left no violation of its
    own.
23. Sign-off's ``--only parasitics,slack,electrical,clocks,routing,power``
    on the trial's layout; all passed (80.22 mW).
24. ``make signoff`` on a clean clone, stopped in its DRC run once r25 had
    started. It failed the routing check on two Metal2 spacing faults of one
    net that the layout tool's router did not report; every other check that
    had finished passed.
25. Sign-off's figures in ``make signoff`` on commit 93b0bde (release 3.0)
    at 7 threads, 6.67 ns; SIGNOFF PASS there and with ``--release`` (its
    first run stopped on the mutants bench, "Text file busy", and passed when
    run again on the same build). Every own check passed but tree-noise,
    slack-identity and estimate-correlation, whose misses are listed in
    tb/pending.
26. Sign-off's figures in ``make signoff`` on commit 5ba2e31 (release 3.0
    with four corrections: assertions armed after a reset, the rtl check's
    retimed entry narrowed, the clock skew check's tolerance from the
    period, comments of the constraints) at 7 threads; SIGNOFF PASS. The
    synthesized netlist and final.def equal r25's.
27. Sign-off's figures in ``make signoff`` on commit 29a03a8 (release 3.0
    with a_load_hold armed on the cfg reset as well, and the testbench's
    test-mode cfg reset case) at 7 threads; SIGNOFF PASS there and with
    ``--release``. The synthesized netlist and final.def equal r25's.
