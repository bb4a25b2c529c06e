Release 1.0
===========

Release 1.0 is commit 0f552cc. It holds the closure run's design, flow and
committed views, with the README, the closure record and one clean-up: the
kit's views, which four scripts read each in their own copy, are read by one
script (``flow/kit_views.tcl``). Two pairs of whole runs were made, first on
ffc6cb3, before the clean-up, and then on 0f552cc. Both gave the same layout
byte for byte, and every verdict was SIGNOFF PASS.

First pair, on ffc6cb3
----------------------

A clean checkout of ffc6cb3, with ``build/`` a link to an empty folder, ran
``make signoff THREADS=8`` (run ``release-1``). It rebuilt synthesis to GDS
and the views, and its final DEF, netlist and database are identical byte for
byte to those of the closure run (the GDS differs only in the time stamps of its
library and cell records)::

    make signoff at commit ffc6cb3, LANES=16
    LAYOUT   views          build/flow, 6_final.{def,odb,v,gds} content d208c8cb2726ba93
    LAYOUT   sign-off       build/flow, 6_final.{def,odb,v,gds} content d208c8cb2726ba93
    PASS     sign-off        1308 s, exit 0, SIGNOFF PASS mrc: 30 passed; not applicable: frozen, antenna, levels, faults
    LAYOUT   routed report  build/flow, 6_final.{def,odb,v,gds} content d208c8cb2726ba93
    PASS     checks             9 s
    PASS     routed-check      15 s
    PASS     scan-shift         6 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

This time the record check compared the main figures with
``runs/signoff.csv`` of the closure run, and all 19 agreed::

    PASS  record       19 of 19 items passed, 0 s
    figures: ... setup_slack_ns=0.13477 hold_slack_ns=0.008341 ... power_mw=60.65 ...

Then ``signoff run signoff/mrc.toml --release -j 8 --out
build/signoff/release`` judged the same build against the release bars. Its
report says ``"release": true`` with nothing left out::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  mutants      2 of 2 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 1197 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mrc: 30 passed; not applicable: frozen, antenna, levels, faults

=================================== ======================= =======================
Item                                ``make signoff``        ``--release``
=================================== ======================= =======================
verdict                             SIGNOFF PASS (30)       SIGNOFF PASS (30)
project checks                      all passed              not part of the run
setup at SS / hold at FF            +134.8 / +8.3 ps        +134.8 / +8.3 ps
static IR drop VDD / VSS            1.59 / 1.57 %           1.59 / 1.57 %
=================================== ======================= =======================

Second pair, on 0f552cc
-----------------------

A clean checkout of 0f552cc ran ``make signoff THREADS=8`` (run
``release-2``). Its final DEF, netlist and database are identical byte for
byte to those of ``release-1`` and of the closure run, and so are the views
that ``make views`` built::

    make signoff at commit 0f552cc, LANES=16
    PASS     sign-off        1310 s, exit 0, SIGNOFF PASS mrc: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS     checks            14 s
    PASS     routed-check      15 s
    PASS     scan-shift         6 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

Then ``signoff run signoff/mrc.toml --release -j 8 --out
build/signoff/release`` on the same build gave SIGNOFF PASS against the
release bars, with ``"release": true`` and nothing left out::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1341 s
    PASS  mutants      2 of 2 items passed, 1354 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mrc: 30 passed; not applicable: frozen, antenna, levels, faults

CI's steps were rehearsed on each commit in a clean clone, with CI=true and
an empty HOME: 10 passed, 0 failed, in about 9 and 10 minutes.

Not run: a flat timing of the processor, the mutants' second draw (see the
mutant survivor record), and the deck on the 320 windows that sign-off did
not draw.
