Release 1.1
===========

Release 1.1 is commit eb80f39. It holds release 1.0's design and flow with
the ECO stage, the decoupling fill, the frozen check, the spare check and the
spare map, and the figures that run ``eco-1`` recorded at 74b2ee3. The
commits between 74b2ee3 and eb80f39 add the ECO stage's count of rerouted
nets, which leaves its database unchanged, and change only records and
documents.

make signoff
------------

A clean checkout of eb80f39, with ``build/`` a link to an empty folder, ran
``make signoff THREADS=8`` (run ``release-3``). It rebuilt synthesis to GDS
and the views. Its final DEF, netlist and database, and its ECO and routed
databases, are identical byte for byte to those of run ``eco-1``, and the
routed database is identical to release 1.0's::

    make signoff at commit eb80f39, LANES=16
    LAYOUT   sign-off       build/flow, 6_final.{def,odb,v,gds} content a4ace68b473300f1
    PASS     sign-off        1183 s, exit 0, SIGNOFF PASS mrc: 31 passed; not applicable: antenna, levels, faults
    PASS     checks             6 s
    PASS     routed-check      10 s
    PASS     scan-shift         5 s
    PASS     spare-check        5 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

The layout's content hash differs from ``eco-1``'s (e549d7c2033f936c) only
through the GDS, whose library and cell records carry time stamps. The record
check compared 19 of 19 figures with ``runs/signoff.csv``, the rebuilt check
found the committed LEF, timing models and spare map equal to those just
built, and the frozen check passed 7 of 7 items.

Release run
-----------

``signoff run signoff/mrc.toml --release`` on that build::

    PASS  frozen       7 of 7 items passed, 266 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mrc: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true`` with no check left out. Its inputs include
the committed LEF, timing models and spare map, each with the same content
hash as the one just built.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Verdict
   * - ``eco-1``
     - 74b2ee3
     - ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 30 checks, every project script passing
   * - ``release-3``
     - eb80f39
     - ``make signoff``
     - SIGNOFF PASS, 31 checks, record 19 of 19, every project script passing
   * - ``release-3``
     - eb80f39
     - ``signoff run signoff/mrc.toml --release``
     - SIGNOFF PASS, 31 checks, release true, nothing left out

CI was rehearsed at eb80f39 in a clean clone with ``CI=true`` and an empty
home: 10 passed, 0 failed, in 16 minutes beside the release run.
