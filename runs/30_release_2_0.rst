Release 2.0
===========

Release 2.0 is the 1.2 GHz grade of release 1.2, closed as
``runs/29_speed_grade.rst`` describes. This record holds the whole sign-off
that recorded its figures and the release runs.

Recording run
-------------

Run ``grade-record`` ran ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_THREADS=6`` in the build at cce5caf whose stages were all up to date
(the layout of run ``grade-3``). Sign-off, the views and the routed report
read one layout::

    PASS     lef-check          8 s
    LAYOUT   sign-off       build/flow, 6_final.{def,odb,v,gds} content 920e04f1a0fd874b
    PASS     sign-off        1645 s, exit 0, SIGNOFF PASS mrc_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS     checks             7 s
    PASS     routed-check      12 s
    PASS     scan-shift         6 s
    PASS     spare-check        5 s
    PASS     timing-report     11 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

Lines of the sign-off report::

    PASS  slack        42 of 42 items passed
        setup/func/SS 0.038429 ns, hold/func/SS 0.025456 ns, hold/func/FF 0.009123 ns
        setup/shift/SS 0.402527 ns, hold/shift/SS 0.025456 ns, hold/shift/FF 0.009123 ns
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/core_clk 0.0085105 ns (at most 0.04165), 0 of 325 port registers over
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed (lines and branches 100 %)
    PASS  mutants      2 of 2 items passed (30 of 30, control 20 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  ir           drop/VDD 1.9137 %, drop/VSS 1.891 % (at most 3)
    PASS  power        72.91 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed (46571 stock-rule markers, not judged)
    PASS  goals        row_time_ratio 1, bench_record_latency_cycles 4, die_area_um2 37432

The record added the level ``mrc_1200`` to ``runs/signoff.csv``: setup slack
0.038429 ns, hold slack 0.009123 ns, power 72.9127 mW, 51,591 synthesized
cells, 62,669 timed endpoints and 523,100 um of wire. The rows of level
``mrc`` stay as release 1.2 recorded them.

The project's checks in the same run: starting utilization 51.92 %, aspect
1.609:1, SLVT 4.19 % of 58,221 instances, core skew 56.5 ps between related
sinks and 67.5 ps spread over 14,159 flops and 8 SRAMs, the reset simulation
on two seeds, the routed report's three items (355 trunk nets, 99.47 % of
their wire on M6/M7), scan shift through all 16 chains (15 of 936 or 937
flops, one of 668), the spare check's seven items (113 groups, worst reach
20.79 um, 2.33 % of the standard cells), the LEF check's 14 items and the
timing report by path class.

Not run here: a flat timing of the processor with this block, and a dynamic
IR analysis.

Release runs
------------

Run ``release-5`` ran ``make signoff`` from a clean clone of f888cac, with
``build/`` a link to an empty folder, and then ``signoff run
signoff/mrc_1200.toml --release`` on that build::

    make signoff at commit f888cac, LANES=16
    PASS     synth             41 s
    PASS     place             23 s
    PASS     stitch             4 s
    PASS     cts               41 s
    PASS     route             49 s
    PASS     eco               14 s
    PASS     final              3 s
    PASS     gds               14 s
    PASS     views             54 s
    PASS     lef-check          9 s
    PASS     sign-off        1355 s, exit 0, SIGNOFF PASS mrc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS     checks            10 s
    PASS     routed-check      14 s
    PASS     scan-shift         8 s
    PASS     spare-check        6 s
    PASS     timing-report     13 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

    signoff run signoff/mrc_1200.toml --release
    PASS  record       19 of 19 items passed
    SIGNOFF PASS mrc_1200: 30 passed; not applicable: frozen, antenna, levels, faults

The release report says release true with nothing left out. The record check
found all 19 recorded figures equal to ``grade-record``'s. The clean build's
``6_route.def``, ``6_final.def``, ``6_final.v``, ``6_final.odb`` and scan order
are byte for byte those of ``grade-record``; the GDS differs in its structure
timestamps only. The timing report by path class gave the same figures.
Release 2.0 is f888cac, tagged ``v2.0``.
