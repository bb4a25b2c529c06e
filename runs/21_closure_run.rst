Closure run
===========

With the sink-based skew check, the SRAM clocks aimed inside the skew
target, the hold mend at 11 ps, the denser M8 grid and the committed views
rebuilt from that layout, ``make signoff`` was run from a clean checkout of
9d61e1b, with ``build/`` a link to an empty folder and 8 threads::

    make signoff SIGNOFF_ARGS=--record THREADS=8

It rebuilt synthesis to GDS and the hand-off views, ran the whole sign-off
and then the project's own checks. Every step passed, and the sign-off
recorded its figures in ``runs/signoff.csv``. The run is ``closure-1`` in
the runs table.

Summary
-------

From ``build/signoff/logs/summary.txt``::

    make signoff at commit 9d61e1b, LANES=16
    PASS     synth             35 s
    PASS     place             21 s
    PASS     stitch             5 s
    PASS     cts               41 s
    PASS     route             53 s
    PASS     final              3 s
    PASS     gds               13 s
    PASS     views             51 s
    PASS     lef-check          9 s
    PASS     sign-off        1321 s, exit 0, SIGNOFF PASS mrc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS     checks             8 s
    PASS     routed-check      12 s
    PASS     scan-shift         6 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

The sign-off checks that are not applicable have nothing to judge here, by
their own notes: the configuration freezes nothing (there is no ECO), the kit
has no antenna rules, no macro is a hardened block, no project fault is
listed, and ``record`` wrote 17 figures instead of comparing them.

Sign-off excerpts
-----------------

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 426 s
    PASS  ir           2 of 2 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 1294 s
    PASS  mutants      2 of 2 items passed, 1310 s
    drop/VDD pass 1.5944 % (at most 3), 11.2 mV at u_back_end.u_scan_array.g_state[2].u_state.g_macro[0].u_sram.u_macro (225.227, 127.152)
    drop/VSS pass 1.5703 % (at most 3), 11 mV at u_front_end.u_run_list.u_sram.u_macro (42.52, 128.784)
    mutants all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    mutants control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    goals die_area_um2: 37432 (at least 37300, at most 37500)

Project checks
--------------

::

    PASS  xcheck seed 1
    PASS  xcheck seed 2
    PASS  starting utilization         52.24 % of the core from build/flow/1_synth.v, target 52 +- 1.0
    PASS  aspect 1.6:1                 core 1.609:1
    PASS  long edge south              die 244.08 um wide, 153.36 um tall
    PASS  SLVT share                 0.57 % of 58320 instances (334 SLVT), at most 25 %
    PASS  sink pair skew setup   60.9 ps from flop u_back_end.u_scan_array.g_half[0].half_state[2][111]$_DFF_P_/CLK to sram u_back_end.u_scan_array.g_state[2].u_state.g_macro[0].u_sram.u_macro/clk, at most 80
    PASS  sink pair skew hold    -55.6 ps from sram u_back_end.u_scan_array.g_state[0].u_state.g_macro[1].u_sram.u_macro/clk to flop u_back_end.u_scan_array.g_state[0].u_state.g_macro[1].capture[3]$_DFF_P_/CLK, at most 80
    PASS  sink arrival spread    68.5 ps over 14052 flops and 8 SRAMs of core_clk, at most 80
    skew: clock gate enables, setup skew 142.9 ps from u_back_end.u_report.drain_leave$_SDFF_PP0_/CLK to u_back_end.u_report.g_wide[1].u_load_gate.u_icg/CLK, not held to the target
    skew: clock gating checks, worst setup slack 134.9 ps at u_back_end.u_expand.u_boundary_gate.u_icg/ENA, worst hold slack 141.8 ps at u_front_end.u_run_list.g_ahead[0].u_gate.u_icg/ENA
    PASS  clock trunk layers     327 trunk nets of core_clk, 327 routed, 12638.2 um of wire, 99.44 % on M6/M7, 1321 pin-access pieces
    PASS  padding                33440 instances of 58 masters with 5 or more signal pins
    PASS  reserved tracks        599 of 2396 M6 tracks, 954 of 3814 M7 tracks reserved, 110890 M6/M7 shapes checked
    PASS  scan shift through all 16 chains

The LEF check passed all 14 of its items, with none of the layout's 110,890
M6 and M7 shapes inside a reserved-track opening.

Before and after
----------------

The earlier figures are those of the clean rebuild at 5153856 (run
``clean-3``), which passed sign-off but not the skew check.

=================================== ================== ==================
Figure                              clean-3 (5153856)  closure-1 (9d61e1b)
=================================== ================== ==================
sign-off verdict                    SIGNOFF PASS       SIGNOFF PASS
project checks                      skew failed        all passed
setup at SS (func)                  +131.0 ps          +134.8 ps
hold at SS / TT / FF, both modes    +10.7 / 7.4 / 0.5  +26.1 / 15.6 / 8.3
sink pair skew, setup / hold side   154.8 / 139.4 ps   60.9 / 55.6 ps
spread over flops and SRAMs         157.9 ps           68.5 ps
static IR drop VDD / VSS            2.95 / 2.95 %      1.59 / 1.57 %
power (estimate)                    60.6 mW            60.7 mW
instances after routing             62,513             62,713
hold cells                          1,290              1,337
cell area, utilization              9,885.9 um2,       9,883.5 um2,
                                    57.1 %             57.1 %
global-route overflow, DRC          0, 0               0, 0
=================================== ================== ==================

The skew figures of clean-3 are those of the present check on that layout,
from the SRAM clock record. Power and IR rest on the abstract SRAM views and
the assumed macro powers, so they are estimates.

No violation was left to mend, so the run needed no second pass and no ECO.

Not run in this record: the release run (see the release record), the mutants
on the second draw (see the mutant survivor record) and a flat timing of the
processor.
