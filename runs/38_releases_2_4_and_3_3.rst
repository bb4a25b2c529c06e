Releases 2.4 and 3.3
====================

Releases 2.4 (16 lanes, 833 ps) and 3.3 (32 lanes, 1,000 ps) mend two
faults of 2.3 and 3.2 and are otherwise the same parts: the core reset took
effect between clock edges, and the trunk of ``ahb_hclk`` was neither held
to M6 and M7 nor checked. Both parts were laid out again from new base
layers on the same outlines, pins and pin order, and the LEF abstracts are
byte for byte those of 2.3 and 3.2.

Core reset between clock edges
------------------------------

The reset synchronizer's two flops cleared asynchronously from
``core_rst_n``, and ``fig_ready`` was ``ready_flop && rst_n`` with
``rst_n`` the synchronizer's output. The pin therefore reached
``fig_ready`` through gates alone, at any time in the cycle, and reached the
D input of every core flop through their synchronous resets, so a fall
close to an edge could land in the setup window of the source's flops and of
the output register's valid flop.

The synchronizer's flops now have no clear. ``core_rst_n`` enters the first
flop, so the internal reset falls just after the second edge that samples
the pin low and the core is in reset from the third. ``vio_valid`` is now
the output register's valid flop ANDed with the internal reset, as
``fig_ready`` already was, so both ports fall just after that second edge
and are low at every edge at which the core is in reset. Words at the first
two edges are ordinary transfers. The release path is as before (96cbaa9).

The testbench follows the synchronizer from the pins, watches both ports
for a change between rising edges in every run, and ends the ``resets`` run
with ``core_rst_n`` asserted between edges at ten points of the cycle in
four port states and once in scan mode. On the RTL of a2001c8 the new checks
fail at 16 lanes (run ``reset-old-rtl``: the testbench with the three changed
files taken back, the first line with the cases folded into ``resets``, the
other two with them as a run of their own), for instance::

    FAIL test=resets,errors=1: ERROR at 18650.2 ns: fig_ready changed to 0 between core_clk edges, 0.667 ns after the rising edge at 18649.491 ns, core_rst_n 0
    ERROR at 564.2 ns: fig_ready 0 at edge 1, core_rst_n fell 456 ps ahead of edge 1; expected high at edges 1 and 2
    ERROR at 2433.2 ns: 1 records taken at edges 1 and 2 with vio_ready high, not 2

The same cases, then a run of their own, also fail a copy of the new RTL
whose bypass inverter input is held at 0 ("scan mode: fig_ready 1 1 ps after
core_rst_n fell"), and one whose ``vio_valid`` skips the internal reset
("vio_valid not low at an edge with the core in reset"), while the other
twelve runs pass on both (run ``reset-mutants``, 16 lanes).

The change moved five other things:

* The flow's constraint check lists the first flop's D input as
  unconstrained, since the pin has no clock and only its max delay bounds
  it. The check drops that one line while the path is timed against the max
  delay, and still stops on a false path there (3e0311f). Sign-off's
  ``constrained`` check passes it as it stands. The scan swap keeps the two
  flops by name, and the floorplan report's scan-flop check now wants exactly
  those two outside the chains. That check failed on two damaged copies of
  the 32-lane placed DEF, one with the second flop renamed (a stray plain
  flop) and one with it swapped for a scan flop (run ``scan-flops-bad``). The
  scan swap's own new stops were not tried on a bad input.
* The SRAM wrappers' assertion of no read and write in one cycle now acts
  only once the reset is known high, because ``rst_n`` is unknown for the
  first two edges (5173f9e). The netlists did not change.
* The first whole run at 32 lanes (run ``l33-record``) failed ``gatesim``
  on all 24 runs, because the bench's model of the two flops started
  unknown and a random start filled it with 0. The model starts out of
  reset now (ada9d43), and ``gatesim`` then passed 24 of 24 (run
  ``l33-gatesim``). The same run's ``unit-bench`` step failed, because the
  register file's bench pulsed the reset for 50 ps and for 1.5 to 1.9 ns
  against its slow core's 5 ns period. It now holds each reset over two
  rising edges (a86e61f).
* The reset synchronizer's mode-select survivor is no longer equivalent,
  and its proof now expects the counterexample that BMC finds in the first
  cycle. The 14 proofs on the units that the mend touches ran again and
  ended as expected (run ``formal-reset``, ``formal/run_proofs.sh
  '^(report_|fig_in_|reset_sync_)'``).
* STATUS bit 4 now rises within three ``core_clk`` and four ``ahb_hclk``
  cycles of the pin.

Fabric clock trunk
------------------

Routing gave the detailed router's M6-M7 range to the trunk nets below
``core_clk`` alone, and the routed report walked that tree alone. Both now
take every clock port. Rebuilt at a58526d with ``THREADS=8``, each 3.2 and
2.3 layout equal to its recording run by content hash (ca79c35fd0db46cb,
dfe75201837398b6), the new report finds the fabric trunk off M6/M7 near its
pin (run ``trunk-before``)::

    FAIL  ahb_hclk trunk layers  10 trunk nets of ahb_hclk, 10 routed, 394.1 um of wire, 95.75 % on M6/M7, 41 pin-access pieces; 3 pieces (12.0 um) off M6/M7 that are no pin access, first on M3 of ahb_hclk at (0.04, 35.23)
    FAIL  ahb_hclk trunk layers  13 trunk nets of ahb_hclk, 13 routed, 428.1 um of wire, 94.79 % on M6/M7, 50 pin-access pieces; 3 pieces (15.0 um) off M6/M7 that are no pin access, first on M3 of ahb_hclk at (0.04, 33.33)

================================= =============== =============== =============== ===============
Trunk on M6/M7 (routed report)    3.2             3.3             2.3             2.4
================================= =============== =============== =============== ===============
``core_clk``                      99.41 %         99.39 %         99.43 %         99.39 %
``ahb_hclk``                      95.75 %, 3 off  99.46 %         94.79 %, 3 off  99.37 %
================================= =============== =============== =============== ===============

Wire below M6 in the new layouts is pin access only. The self-test moves one
M6 trunk wire of each clock to M4 and sees both trunk checks fail.

Results
-------

Figures are sign-off's (runs ``l33-record`` and ``grade24-record``), with
the timing report by path class and the project's checks on the same
layouts. The 3.2 and 2.3 figures are those of the run record Releases 2.3
and 3.2.

=========================================== ============ ============ ============ ============
Figure                                      3.2          3.3          2.3          2.4
=========================================== ============ ============ ============ ============
Setup WNS at SS                             +63.9 ps     +83.2 ps     +43.4 ps     +38.5 ps
Hold at SS, FF                              +22.6, +9.5  +26.8, +9.2  +24.0, +9.1  +20.5, +8.8
Figure inputs, ``vio_ready``, outputs       +93.2,       +155.6,      +89.2,       +42.6,
(setup at SS, ps)                           +140.6,      +151.0,      +76.2,       +35.7,
                                            +195.9       +162.4       +100.9       +90.5
Logic power at TT on ``workload``           13.08 mW     12.78 mW     9.59 mW      9.48 mW
``power_mw`` (estimate)                     64.75 mW     64.33 mW     70.86 mW     70.54 mW
Synthesized cells                           66,914       67,039       52,395       53,760
Standard-cell area                          12,325.8 um2 12,286.3 um2 10,096.6 um2 10,197.4 um2
Wire length                                 638,510 um   635,505 um   546,979 um   518,019 um
Starting utilization                        52.61 %      52.62 %      52.20 %      52.53 %
SLVT share                                  0.50 %       1.21 %       4.19 %       1.50 %
Skew: setup pairs, hold pairs, spread       59.5, 55.2,  62.0, 50.9,  57.7, 52.6,  60.9, 56.9,
                                            67.6 ps      71.1 ps      67.2 ps      68.3 ps
IR drop VDD, VSS (estimate)                 1.59, 1.58 % 1.59, 1.58 % 1.90, 1.88 % 1.90, 1.87 %
Spare groups, reach                         131, 19.44   130, 20.15   116, 20.44   118, 19.53
DRC stock-rule markers (windows)            52,163 (84)  51,869 (84)  47,032 (80)  46,731 (80)
Mutants, default draw                       28/30, 20/20 28/30, 20/20 29/30, 20/20 29/30, 20/20
=========================================== ============ ============ ============ ============

The worst output path of both parts now starts at the synchronizer's second
flop, whose clock-to-pin delay is 330.6 ps to ``fig_ready`` at 32 lanes. At
16 lanes the largest is 235.2 ps to ``vio_valid``. The 16-lane input
margins fell from +89.2 and +76.2 ps to +42.6 and +35.7 ps at the figure
slice's ready flop and the reporter queue's read index, and its netlist holds
1,365 cells more than 2.3's. Neither was traced. Both are within the
budgets, and sign-off's slack passes.

Release runs
------------

Run ``grade24-record`` ran ``make signoff LEVEL=mrc_1200
SIGNOFF_ARGS=--record THREADS=8`` on the 16-lane build at a86e61f, whose
sources are those of the release commit but for documents and records.
Sign-off passed every check and every project step passed. Run
``l33-record`` did the same at 32 lanes at 41da1be and failed as described
above, and run ``l33-gatesim`` (``--only gatesim``) passed after ada9d43.

Run ``release-9`` cloned ff8a412 twice beside the lock, each with an empty
``build/``, built both parts side by side with ``THREADS=8``, and ran
``make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--release`` and then ``make
signoff LEVEL=mrc_1200 SIGNOFF_ARGS=--release``. Each build gave the layout
of its recording run byte for byte::

    LAYOUT   sign-off       build/mrc_l32/flow, def c5190a2c0133d9f1, v 26df18375d04f26b, odb d507dcc9c94948b5, gds without dates e0f850796736f761, content 99bb273c067bad6e
    figures: ... synth_cells=67039 ... power_mw=64.334 period_ns=1 setup_slack_ns=0.083151 hold_slack_ns=0.009228 ... logic_power_mw=12.78
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 170 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mrc_l32: 31 passed; not applicable: frozen, antenna, levels

    LAYOUT   sign-off       build/mrc_1200/flow, def 5b591ee6fd1a93ae, v 641fe3bfd5c47632, odb 771e7996605d3f02, gds without dates 980e94523cd53af7, content 17eb8955deacf024
    figures: ... synth_cells=53760 ... power_mw=70.544 period_ns=0.833 setup_slack_ns=0.03851 hold_slack_ns=0.008846 ...
    PASS  faults       5 of 5 items passed, 170 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mrc_1200: 31 passed; not applicable: frozen, antenna, levels

Every project step passed at both levels after sign-off: checks,
routed-check with both trunk checks, scan-shift, scan-order-selftest,
spare-check, timing-report and its self-test, unit-bench and
counter-bench-selftest, and the layout line. The 32-lane run took 40
minutes from its empty ``build/``, and the 16-lane run 32 minutes after its
build.

Mutants
-------

The default draw of each whole run and ``signoff run signoff/mrc_l32.toml
--only mutants --seed 3`` (run ``l33-seed3``) gave:

============== ================== ================== ================== ==================
Draw           16 lanes, 2.3      16 lanes, 2.4      32 lanes, 3.2      32 lanes, 3.3
============== ================== ================== ================== ==================
default        29 of 30, 20 of 20 29 of 30, 20 of 20 28 of 30, 20 of 20 28 of 30, 20 of 20
``--seed 3``   28 of 30, 16 of 20 not run            28 of 30, 16 of 20 29 of 30, 16 of 20
============== ================== ================== ================== ==================

The reset synchronizer's scan-mode inverter held at 0 is now caught by the
``resets`` run. The other survivors are those of 3.2, which the README
lists with how each is settled.

Not done
--------

Only the default mutant draw ran at both levels, and ``--seed 3`` at 32
lanes; ``--seed 2`` ran at neither. Only the 14 formal proofs on the touched
units ran, not the whole list. A plain ``make signoff`` at 32 lanes was not
run whole on the release commit. The 16-lane input margins and cell count
above were not traced. The flat timing of a processor with these parts was
not run.
