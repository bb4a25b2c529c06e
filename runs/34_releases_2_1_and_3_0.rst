Releases 2.1 and 3.0
====================

Release 3.0 is the 32-lane part (level ``mrc_l32``) and release 2.1 the
16-lane 1.2 GHz grade (level ``mrc_1200``) rebuilt with the edge table's
marker queue. Both come from the same sources and scripts. This record holds
the sign-off runs that recorded their figures.

Recording runs
--------------

Run ``l32-record`` ran ``make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--record
SIGNOFF_THREADS=8`` in the build at 9a975de, whose stages were all up to
date::

    LAYOUT   sign-off       build/mrc_l32/flow, 6_final.{def,odb,v,gds} content f5626811786492f8
    PASS     sign-off        1442 s, exit 0, SIGNOFF PASS mrc_l32: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS     checks            11 s
    PASS     routed-check      13 s
    PASS     scan-shift         8 s
    PASS     spare-check        6 s
    PASS     timing-report     13 s
    PASS     timing-report-selftest    35 s
    PASS     layout         sign-off, routed report and views read one layout

Lines of its report::

    PASS  slack        42 of 42 items passed (setup/func/SS 0.090635 ns, hold/func/FF 0.00868 ns)
    PASS  ir           drop/VDD 1.5909 %, drop/VSS 1.582 % (at most 3)
    PASS  mutants      29 of 30 caught, control 20 of 20
            note: survivor 30 (all): rtl/mrc_edge_merge.sv:348: 'phase == SORT' stuck at 1 in 'phase == SORT && !swap_padded[i+1]'
    PASS  drc          3 of 3 items passed (53081 stock-rule markers on 84 of 416 windows, not judged)
    PASS  goals        row_time_ratio 1, bench_row_cycles 64, bench_record_latency_cycles 4

The first sign-off of the 16-lane layout failed on a port without its
buffer (run ``grade21-record-1``, ``runs/33_routing_and_hold.rst``). After
the placement fix and the views of the new layout, run ``grade21-record``
ran ``make signoff LEVEL=mrc_1200 SIGNOFF_ARGS=--record SIGNOFF_THREADS=8``
in the build at 70c30e2::

    LAYOUT   sign-off       build/mrc_1200/flow, 6_final.{def,odb,v,gds} content ad059bba730f2ac9
    PASS     sign-off        1338 s, exit 0, SIGNOFF PASS mrc_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

with setup 16.5 ps at SS and hold 24.2 ps at SS and 7.6 ps at FF in both
modes, IR drop 1.91 % on VDD and 1.89 % on VSS, 72.7 mW on the workload
(estimates), and 30 of 30 and 20 of 20 mutants caught. Each run renewed its
level's rows of ``runs/signoff.csv``; the rows of level ``mrc`` stay as
release 1.2 recorded them.

The project's checks in the same runs:

============================== ============================== ==============================
Check                          2.1 (``grade21-record``)       3.0 (``l32-record``)
============================== ============================== ==============================
starting utilization, aspect   52.55 %, 1.609:1               52.20 %, 1.611:1
SLVT share                     0.88 % of 60,420 instances     0.54 % of 72,196 instances
skew, pairs (setup, hold)      56.9, 58.3 ps                  58.2, 58.3 ps
skew, spread                   67.5 ps                        66.7 ps
clock trunk on M6/M7           372 nets, 99.44 %              382 nets, 99.44 %
scan shift                     16 of 16 chains                16 of 16 chains
spare groups, reach, share     116, 19.97 um, 2.30 %          134, 20.06 um, 2.23 %
LEF check                      14 items                       14 items
============================== ============================== ==============================

The 32-lane layout did not change after 9a975de: the placement fix left its
placement byte for byte the same, and a comment change of the routing stage
rebuilt its routed database to the same content (f5626811786492f8).


Release runs
------------

Run ``release-6`` built both parts from a clean clone of 0d5ce85, with
``build/`` a link to an empty folder, by ``make signoff LEVEL=mrc_l32`` and
then ``make signoff LEVEL=mrc_1200``, and ran ``signoff run
signoff/LEVEL.toml --release`` on each build. The clone had no copy of the
locked files beside it for the first run, so sign-off's lock check was not
applicable there, and the lock was put beside it for the other three runs
(``signoff lock`` passed).

::

    make signoff at commit 0d5ce85, mrc_l32, LANES=32
    PASS     synth             49 s
    PASS     place             34 s
    PASS     stitch             6 s
    PASS     cts               60 s
    PASS     route             83 s
    PASS     eco               20 s
    PASS     final              3 s
    PASS     gds               19 s
    PASS     views             86 s
    PASS     lef-check          9 s
    PASS     sign-off        1579 s, exit 0, SIGNOFF PASS mrc_l32: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

The build's ``6_final.def``, ``6_final.v``, ``6_final.odb``, ``6_route.def``
and scan order equal those of run ``l32-record`` byte for byte (the GDS
differs in its timestamps), and sign-off's record check found its figures
within 2 % of ``runs/signoff.csv``.

::

    make signoff at commit 0d5ce85, mrc_1200, LANES=16
    PASS     synth             35 s
    PASS     place             20 s
    PASS     stitch             4 s
    PASS     cts               40 s
    PASS     route             47 s
    PASS     eco               10 s
    PASS     final              3 s
    PASS     gds               10 s
    PASS     views             44 s
    PASS     lef-check          7 s
    PASS     sign-off        1136 s, exit 0, SIGNOFF PASS mrc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

Its layout equals run ``grade21-record``'s byte for byte in the same files,
and the record check passed 19 of 19 items. The lock check passed.

Both ``--release`` runs then passed, with the lock beside the clone::

    SIGNOFF PASS mrc_l32: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mrc_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Each report gives the verdict PASS with ``release`` true and no check left
out, and each record check passed 19 of 19 items.

CI ran at 0d5ce85 in a clean clone with an empty home, beside the first
release sign-off: ``.ci/run`` gave 24 passed, 0 failed in 17 minutes 39
seconds.

Not run here: a flat timing of the processor with either part, and a dynamic
IR analysis.
