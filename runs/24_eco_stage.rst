ECO stage and decoupling fill
=============================

Release 1.1 adds the spare groups of the Specification, section Spare cells
and decoupling fill, to the routed layout of release 1.0, and fills the rows
with decoupling cells ahead of plain fillers. The ECO stage (``flow/eco.tcl``,
``make eco``) reads ``6_route.odb``, places the groups into free sites with
every existing instance locked, ties their inputs, hangs each spare flop on a
clock leaf, routes what it added and writes ``6_eco.odb``. Finishing, the GDS
and the views read that database.

The routed database that the stage starts from is the same, byte for byte, as
the one of release 1.0 (run ``release-2``): a rebuild from synthesis at this
commit gave identical ``1_synth.v``, ``3_place.def``, ``6_route.def`` and
``6_route.odb``. The stage itself takes about 12 s at 8 threads.

First trials
------------

A first prototype (run ``eco-proto``) ran on a routed database left from an
earlier build, not release 1.0's, and gave the counts that the spare plan's
estimates used (99 groups). The trial on release 1.0's routed database (run
``eco-leaf``, 120 groups) hung each spare flop on the leaf of the nearest
register that the tree reaches without a clock gate, and took up and
rerouted every leaf that gained a spare. Only 58 of the 679 leaves of
``core_clk`` are free-running (1,114 of its 14,052 flops), so spares crowded
onto a few of them. Hold at FF fell from 10.5 ps to -0.6 ps in the stage's
own timing, on a scan path into ``u_back_end.cycle_count[13]``, whose leaf
had gained 19 spare flops::

    leaf clkbuf_leaf_60_core_clk     fanout  cap      wire to cycle_count[13]/CLK
    routed (release 1.0)             37      31.4 fF   4.9 ps
    eco-leaf                         56      63.4 fF  16.0 ps

The stage now takes the leaf of the nearest register, gated or not, gives no
leaf more than one spare flop, and leaves the existing wires in place: the
global router works incrementally and the detailed router only adds the new
branches. Hold at FF then moved from 10.5 ps to 9.6 ps, and the stage stops
if hold falls by more than 1 ps at either corner.

A second trial set the late-change threshold to 250 instances a tile (run
``eco-250``). It placed 100 groups, of which only 3 went to the late-change
units, so the threshold went back to 160: 23 such groups, and 120 in all.
The 250 layout passed the sign-off logic group (size, structure, equiv,
crossings, frozen and rtl), with ``cells_added`` 1,200, ``cells_moved`` 0 and
``nets_rerouted`` 274, and the 160 layout then passed its timing and layout
groups (``--only timing,layout``) before the whole run below.

Stage report
------------

From ``build/route/logs/eco.log`` at this commit::

    eco: before ss wns 120.6 ps, tns 0.0 ps, worst hold 27.7 ps
    eco: before ff wns 337.3 ps, tns 0.0 ps, worst hold 10.5 ps
    eco: 77 tiles hold standard cells, 100 spare groups on the grid, 20 more to cover sparse tiles
    eco: 120 groups of 12 cells placed, 2880 inputs tied, 120 spare flops clocked (116 on core_clk, 4 on ahb_hclk), at most 29.3 um from a register of their leaf
    eco: 0 router violations, 0 antenna violations
    eco: after ss wns 120.6 ps, tns 0.0 ps, worst hold 27.7 ps
    eco: after ff wns 337.3 ps, tns 0.0 ps, worst hold 9.6 ps
    eco: 1440 cells added

The stage's own timing runs with the sign-off constraints' uncertainty and
the flow's extraction, so its figures differ from sign-off's by a few
picoseconds. Finishing then reports::

    finish: 56523 decoupling cells (12282.7 um2), 53456 filler cells (1104.8 um2), 64153 other instances
    finish: 16 scan chains traced through 14716 flops from scan_in to scan_out
    finish: 0 rule markers on the layout, 0 between supply vias and reserved-track obstructions

Release 1.0 filled the same rows with 479,450 plain fillers of 13,534.5 um2
(counted from the final DEF of run ``release-2``). With the per-cell
estimates of run ``decap-tt`` (0.402, 0.803, 1.607, 2.410 and 4.017 fF for
DECAPx1 to x10 in LVT, 1 % more in SLVT), the 56,523 decoupling cells hold
about 146.5 pF.

The stage also compares every existing instance's place, orientation and
status after the placer with what it read, and stops on any difference. A
copy of the stage that moved one instance by one site after placing the
groups stopped there (``1 existing instances moved or changed their placement
status``); the check was added after run ``release-3`` and left the ECO
database identical byte for byte.

Views
-----

``make views`` on this layout gave the same LEF as release 1.0. The flat port
slacks that the timing models are checked against moved for 226 of the 266
timed ports by more than 0.1 ps at SS (192 at FF). The largest moves are
5.0 ps on ``scan_out[14]`` at SS (2.5 ps at FF), whose last flop hangs on a
seven-load leaf that gained ``spare_g104_flop``, then 2.5 ps on
``vio_data[62]`` and 2.1 ps on ``vio_data[14]`` and ``fig_data[118]``. The
port delays count from the mean clock arrival at the registers, which the
116 spare flops of ``core_clk`` move, so most ports shift a little. The
models were committed from this layout, and the model check held them within
0.66 ps (SS) and 0.51 ps (FF) of the flat port slacks.

Spare check
-----------

``make spare-check`` on the final DEF::

    PASS  group contents       120 groups, each with its 12 cells, no stray spare instance
    PASS  tie nets             2880 spare inputs on 120 tie nets
    PASS  spare flop clocks    120 spare flops on 120 clock leaf nets
    PASS  spare outputs open   1320 spare outputs, 1320 open
    PASS  group reach          58312 design cells, 120 complete groups, worst 19.84 um from output3192 (BUFx2_ASAP7_75t_L) to g097
    PASS  halos and M6/M7      1440 spare cells against 8 macro halos, 14031 metal shapes of 120 tie nets
    PASS  spare share          120 groups, 1440 spare cells, 120 tie cells, 2.41 % of 59752 standard cells, at most 2.5 %

Its self-test (``make spare-check-selftest``) damages a copy of the DEF once
for each of the seven items and must see all seven fail.

Sign-off of the 1.1 layout
--------------------------

Run ``eco-1`` is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of 74b2ee3, with ``build/`` a link to an empty folder. It rebuilt
synthesis to the views, and its ``6_route.def`` and ``6_route.odb`` equal
release 1.0's byte for byte::

    LAYOUT   sign-off       build/flow, 6_final.{def,odb,v,gds} content e549d7c2033f936c
    PASS     sign-off        1243 s, exit 0, SIGNOFF PASS mrc: 30 passed; not applicable: antenna, levels, faults, record
    PASS     checks            10 s
    PASS     routed-check      18 s
    PASS     scan-shift         9 s
    PASS     spare-check        6 s
    PASS     layout         sign-off, routed report and views read one layout
    signed off: every step passed

The frozen check compared the final layout with ``6_route.def`` of the same
build::

    PASS  frozen       7 of 7 items passed, 248 s
    logic, placement, pins, pin_order, outline, clock_tree: 0 changes
    note: logic: frozen.except allows 120 changes
    note: clock_tree: frozen.except allows 120 changes
    cells_added 1440, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 314

Sign-off counts 314 rerouted nets where the stage counts 120 new and 189
changed ones (309). The stage compares each net's wire length, entry count
and bounding box; how sign-off counts was not examined, so the five apart
were not traced. The project's skew check counts the 116 spare flops of ``core_clk``::

    PASS  sink pair skew setup   63.0 ps from flop u_back_end.u_scan_array.g_half[1].half_state[2][71]$_DFF_P_/CLK to sram ...g_state[2]...u_macro/clk, at most 80
    PASS  sink pair skew hold    -55.6 ps from sram ...g_state[0]...g_macro[1]...u_macro/clk to flop ...capture[3]$_DFF_P_/CLK, at most 80
    PASS  sink arrival spread    68.5 ps over 14168 flops and 8 SRAMs of core_clk, at most 80
    PASS  SLVT share                 0.56 % of 59760 instances (334 SLVT), at most 25 %

The pair figure rose from 60.9 ps to 63.0 ps and the spread stayed at
68.5 ps. Setup at SS went from +134.8 ps to +133.4 ps, and hold stayed at
+26.1 ps at SS, +15.6 ps at TT and +8.3 ps at FF, in both modes. IR drop is
1.59 % on VDD and 1.57 % on VSS, as at 1.0, and power at TT 60.70 mW against
60.65 mW (estimates).

The DRC deck passed. Its markers in the 14 rules that the kit's stock cells
also break, which sign-off does not judge, rose from 46,991 to 47,344 over the
same 80 windows. Most of the new ones lie inside spare cells (LIG.LISD.S.7
from 76 to 272, V0.S.1 from 54 to 103), whose layouts are the kit's own, as
for every other cell of the block.

Not done
--------

No dynamic IR analysis was run, and the decoupling capacitance rests on the
estimate of run ``decap-tt``. The spare check and the frozen check say where
the spares are and that nothing else moved. No metal-only change was tried on
this base.
