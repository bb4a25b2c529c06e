Release 1.2
===========

Release 1.2 is the release 1.1 layout with the metal-only ERROR response
change of run ``metal-2`` (``runs/27_metal_change.rst``). This record holds the
whole sign-off that recorded its figures and the release runs.

Recording run
-------------

Run ``metal-record`` ran ``make signoff SIGNOFF_ARGS=--record`` in a build at
5e8c4bc, whose stages were all up to date (the build that made ``metal-2``,
with the testbench and model patches committed since); the uncommitted
changes of the checkout touched documents only. Every stage found its inputs
unchanged, ``make base-check`` found the rebuilt ``6_final.def`` equal to
release-3's, and sign-off, views and the routed report read one layout::

    PASS     base-check         1 s
    LAYOUT   sign-off       build/flow, 7_metal.{def,odb,v,gds} content 55d55dcc385be586
    PASS     sign-off        1384 s, exit 0, SIGNOFF PASS mrc: 30 passed; not applicable: antenna, levels, faults, record
    PASS     checks             8 s
    PASS     routed-check      11 s
    PASS     scan-shift         5 s
    PASS     spare-check        7 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

Lines of the sign-off report::

    PASS  frozen       6 of 6 items passed
        base_layers, placement, pins, pin_order, outline, clock_tree: 0 changes
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 58
    PASS  equiv        6 of 6 items passed
        100 of 100 outputs, 14720 of 14720 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 1375 of 1375, branches 491 of 491
    PASS  mutants      30 of 30 caught (1 set aside), control 20 of 20
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
        setup/func/SS 0.13454 ns, hold/func/SS 0.026086 ns, hold/func/FF 0.008342 ns
        setup/shift/SS 0.45716 ns, hold/shift/SS 0.026086 ns, hold/shift/FF 0.008342 ns
    PASS  ir           drop/VDD 1.5947 %, drop/VSS 1.5709 %
    PASS  power        60.7 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed (47356 stock-rule markers, not judged)

The record renewed ``runs/signoff.csv``: setup slack 0.133374 to 0.13454 ns,
hold slack 0.008341 to 0.008342 ns, power 60.6965 to 60.6956 mW, the
synthesized cells 53,470 to 53,747 (``files.synth`` is now the changed RTL's
own synthesis; the two new registers and their decode account for a few
dozen cells, and the rest of the difference, a different mapping of
unchanged logic, was not examined), timed endpoints 62,657 to 62,669
and wire length 523,108 to 523,945 um.

The project's checks in the same run: skew 63.0 ps between related sinks and
68.5 ps spread, SLVT 0.56 %, starting utilization 52.24 %, scan shift 16 of 16
chains (chain 15 at 668 flops), the routed report's three items, the LEF
check's 14 items, and the spare check's ten items with the usage list (26
spares in use, 26 listed, worst reach 23.33 um for NAND2).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (``release-3``)
     - 1.2 (``metal-record``)
   * - WNS at SS, both modes
     - +133.4 ps
     - +134.5 ps
   * - Worst hold at SS and FF, both modes
     - +26.1 ps, +8.3 ps
     - +26.1 ps, +8.3 ps
   * - IR drop on VDD and VSS (estimate)
     - 1.5947 %, 1.5709 %
     - 1.5947 %, 1.5709 %
   * - Power at TT (estimate)
     - 60.70 mW
     - 60.70 mW
   * - Stock-rule DRC markers (not judged)
     - 47,344
     - 47,356

The 12 new markers, against release-3's list, are M4 and M5 spacing markers
where new wires pass existing ones: four beside groups g037 and g038, and
eight between x = 36 and 50 um at y = 32 to 34 um, where the new
write-accept and ``ahb_hreadyout`` wires run. None went away.

Release runs
------------

Run ``release-4`` cloned 205896d into a new folder with ``build/`` a link to
an empty folder and ran ``make signoff``. Every stage ran from synthesis on,
in 26 minutes::

    make signoff at commit 205896d, LANES=16
    PASS     change-synth      32 s
    PASS     synth             30 s
    ...
    PASS     base-check         1 s
    PASS     metal             20 s
    PASS     sign-off        1259 s, exit 0, SIGNOFF PASS mrc: 31 passed; not applicable: antenna, levels, faults
    PASS     checks             8 s
    PASS     routed-check      11 s
    PASS     scan-shift         7 s
    PASS     spare-check        6 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

The record check compared 19 of 19 figures with ``metal-record``'s. The
rebuilt ``6_final.def`` matched release-3's checksum, and ``7_metal.def``,
``7_metal.v``, ``7_metal.odb`` and ``7_metal.chains`` equal ``metal-record``'s
byte for byte; the two GDS files differ only in their structures' time
stamps. ``signoff run signoff/mrc.toml --release`` on the same build then
gave::

    SIGNOFF PASS mrc: 31 passed; not applicable: antenna, levels, faults

with ``release`` true in its report and nothing left out.

Not run here
------------

No flat timing of the processor.
