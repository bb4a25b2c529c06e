Clean rebuild with port buffers, V6 spacing and the SRAM tap fallback
======================================================================

The whole sign-off of the routed block left three layout faults (V6 spacing
in the grid, ports without buffers, hold on ``scan_in[15]``), and ``make
signoff`` from a clean checkout of 70c2f37 stopped in the clock-tree stage.
This record covers the flow changes that followed and a rebuild from a fresh
clone of the repository through the GDS, with 8 threads.

Clock-tree stage from a clean checkout
--------------------------------------

The clean run stopped in the SRAM tap search::

    cts: SRAM u_back_end.u_scan_array.g_state\[1\].u_state.g_macro\[1\].u_sram.u_macro on clknet_0_core_clk (30 ps, target 169 ps less 96 ps), 105.4 um from the net's nearest pin
    Error: cts.tcl, 231 no net of the core_clk tree arrives before 16.68896014211566 ps

No input was missing from the clean checkout. The incremental database had
been stitched from the placement of 19:01, which was made under the
constraints before the fabric chain's scan ports moved to ``ahb_hclk``. The
routing stages never rebuilt the placement, so the incremental tree stood on
a placement that the repository no longer gives. Under the current
constraints, placement repair removed 241 buffers instead of 243 and resized
1,826 cells instead of 1,789, and the tree builder made a different core
tree from that:

============================ ================= =================
Core clock tree              Incremental       Clean (70c2f37)
============================ ================= =================
buffers                      916               903
path depth                   8 to 10           7 to 8
latency                      291.5 to 310.2 ps 267.1 to 287.2 ps
SRAM target (mean less 100)  193 ps            169 ps
============================ ================= =================

The fabric tree's latency (166 to 170 ps) was about the same in both. The
search first taps each SRAM from a net that arrives up to 30 ps before the
target, measures what the wire and the buffer add (about 90 to 150 ps, for
taps 40 to 190 um from the macro), and then looks for a net that much
earlier. With the target at 169 ps, the fifth macro needed a net before
17 ps, and even the root net (30 ps) came later, so the stage stopped.

The search now takes the root net when no net is early enough, and says
so, since no tap can clock the macro earlier. The stage reports how far
every macro is clocked ahead of the mean of its flops, so a macro clocked
after its flops shows in the log. The make include also brings the flow's own placement up
to date before stitching, so ``make gds`` builds from a clean clone and an
incremental build stitches the placement that the current sources give.

In the rebuild the fallback was taken for one macro. The macros came out
34 to 77 ps ahead of their flops, and no SRAM input is driven by a hold
buffer::

    cts: no net of the core_clk tree arrives before 62 ps, so the root net clknet_0_core_clk (63 ps) is taken
    cts: SRAM u_front_end.u_edge_table.u_sram.u_macro clock at 225.7 ps, flops' mean 290.9 ps, ahead by 65.3 ps
    cts: SRAM u_back_end.u_scan_array.g_state\[2\].u_state.g_macro\[0\].u_sram.u_macro clock at 256.7 ps, flops' mean 290.9 ps, ahead by 34.2 ps

V6 spacing
----------

The stacked vias from the M5 straps to the M8 straps were built with the
default cut array, two V6 cuts 34 nm apart at each crossing. The M5 to M8
connection now has a cut pitch of 78 nm, which keeps 46 nm between V6 cuts.
On the 120 nm strap only one cut fits at that pitch, so each crossing has
one V6 cut, as it already had one V7 cut. The M8 to M9 connection keeps its
114 nm pitch, and no other connection passes V6. The rules check still finds
no supply shape near a reserved track.

Port buffers
------------

Placement now buffers every switching port at its pin after global
placement (136 inputs, 98 outputs). The scan enable and scan mode inputs are
under case analysis, which the port buffering leaves out, so each gets a
buffer at its pin by hand, kept from repair, which had removed the one on
the constant scan mode net. The scan inputs are open until stitching, which
now buffers all 16 at their pins. The scan outputs already had buffers from
synthesis. ``vio_ready`` keeps a single buffer (BUFx6f after sizing) about
10 um from its pin, which drives two gates.

Hold on the fabric chain's scan input
-------------------------------------

The stages after the tree and after routing read the current constraints
again, so ``scan_in[15]`` is timed on ``ahb_hclk`` there and its hold is
repaired with the rest. The rebuilt layout has no hold miss on it.

Rebuild and checks
------------------

A fresh clone of the repository (run ``clone-1`` in the runs table) ran ``make gds routed-check``, then ``make
checks`` and ``make scan-shift``, and the sign-off groups drc, electrical,
slack, structure and crossings on its results. A second clone, made after
the last flow change was committed, gave a final DEF identical byte for
byte.

::

    route: ss wns 133.0 ps, tns 0.0 ps, worst hold 9.4 ps
    route: ff wns 336.3 ps, tns 0.0 ps, worst hold 3.4 ps
    finish: 16 scan chains traced through 14716 flops from scan_in to scan_out
    PASS  clock trunk layers     321 trunk nets of core_clk, 321 routed, 12866.9 um of wire, 99.47 % on M6/M7, 1294 pin-access pieces
    PASS  scan shift through all 16 chains

=============================== ======================= =======================
Figure                          First whole sign-off    Clean rebuild
=============================== ======================= =======================
setup slack, func SS            147.9 ps                131.0 ps
setup TNS                       0                       0
hold slack, SS                  -26.0 ps                10.7 ps
hold slack, FF                  -18.1 ps                0.5 ps
hold on ``scan_in[15]``, SS/FF  -26.0 / -18.1 ps        32.3 / 12.9 ps
ports without a buffer          33                      0
V6.S.1-2-3 markers              481 (80 of 400 windows) 0 (80 of 400 windows)
instances                       62,134                  62,513
hold cells after the tree       998                     1,283
design area, utilization        20,379 um2, 57.0 %      20,404 um2, 57 %
=============================== ======================= =======================

The sign-off groups on the rebuilt layout::

    PASS  structure    7 of 7 items passed, 41 s
    PASS  crossings    7 of 7 items passed, 97 s
    FAIL  electrical   13 of 14 items passed, 544 s
            fail pending/port_buffers: nothing fails under the pending row mrc:electrical:port_buffers: remove the row
    FAIL  slack        42 of 48 items passed, 546 s
            fail pending/hold/func/SS: nothing fails under the pending row mrc:slack:hold/func/SS: remove the row

    FAIL  drc          3 of 4 items passed, 1245 s
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row mrc:drc:rule/V6.S.1-2-3: remove the row
            note: 45873 markers lie in 13 rules that stock blocks break too, and are not judged
    figures: period_ns=1 setup_slack_ns=0.13098 hold_slack_ns=0.000463

The three groups fail only on their pending rows, which nothing fails any
more (V6 spacing, port buffers, and hold in both modes at SS, TT and FF).
Those rows must be removed from the pending list.

Still open
----------

The project's skew check fails as before, on a pair that ends at an SRAM
clock pin (151.8 ps setup skew, -136.6 ps hold skew, against 80), while the
arrival spread over the flops passes at 44.0 ps. The fast-corner hold slack
is thin (0.5 ps at an input-port flop of the figure slice). The hold cells
after the tree rose from 998 to 1,283, nearly all on flop data inputs.
The static IR drop was not run after the grid change, which leaves one V6
cut at each M5 to M8 crossing where there were two, and neither were the
other sign-off groups.
