Static IR drop margin from a denser M8 grid
===========================================

The last whole sign-off, on the layout that ``make signoff`` built from a
clean checkout of 5153856, passed the static drop by 0.05 points on each rail
against the specification's 3 %. This record finds where that drop sits and
changes the grid until both rails are at 2.7 % or less. The bump assumption
of the sign-off configuration is unchanged: VDD bumps at (10 + 40i, 10 + 40j)
um, VSS bumps 20 um further along both axes, each fed at its row on the M9
straps of its net under a 16 um pad. Every IR figure here rests on the
abstract SRAM views and on the macro powers that the requirements assume
(4 mW for each fakeram7_64x256, 2 mW for each other macro), so every IR figure
is an estimate.

Where the drop sat
------------------

The sign-off reports of 5153856::

    drop/VDD pass 2.9523 % (at most 3), 20.7 mV at u_back_end.u_scan_array.g_state[2].u_state.g_macro[0].u_sram.u_macro (225.227, 127.152)
    drop/VSS pass 2.9453 % (at most 3), 20.6 mV at u_front_end.u_run_list.u_sram.u_macro (42.52, 128.784)

The VDD worst is the upper state macro of the down-left island, at the east
edge. Its centre lies 16.5 um east of the nearest feed point, (208.96, 130).
The VDD bump column at x = 210 reaches only the M9 strap at 208.96, so the
three VDD straps over the macro (219.20, 229.44 and 239.68) are fed through
M8 alone, and the fed strap carries 4.9 to 5.2 mA away from each feed, about
1 mV for every 0.8 um of strap. The VSS worst is the run-list macro in the west
column, 22.7 um from the nearest VSS feed, (29.76, 110). The VSS strap over it
(x = 40.00) lies under no pad.

At both places the current reaches M8 through the grid's stacked vias from
M5. Each M5 to M8 crossing has one V5, one V6 and one V7 cut, 28.2 ohm in
series at the kit's cut resistances, since the V6 spacing fix left one cut in
each layer. The analysis puts a macro's current on its M4 supply pins, and it
rises through V4 to the M5 straps that cross the macro and then through those
stacks. The 8.4 um run-list macro is crossed by three M5 straps of each net,
so its 5.5 mA goes through 12 stacks. From the current reports:

===================== ====== ======== ========= ============== ============
Macro                 Rail   Stacks   Current   Largest stack  Across it
===================== ====== ======== ========= ============== ============
run list              VSS    12       5.47 mA   0.508 mA       14.3 mV
run list              VDD    12       5.23 mA   0.478 mA       13.5 mV
edge table            VSS    20       5.55 mA   0.338 mA       9.5 mV
down-left, upper      VDD    55       9.51 mA   0.284 mA       8.0 mV
===================== ====== ======== ========= ============== ============

The stack alone is 8 to 14 mV of the 18 to 21 mV at the worst macros. Among
the logic cells (fillers and taps left out) the worst was 10.9 mV (1.56 %) on
VDD, at (218.1, 53.7) under the down-left island, and 13.1 mV (1.87 %) on VSS,
at (41.8, 105.8) just below the run-list macro.

Trials
------

Each variant was tried on the signed-off layout: the grid script was rerun
with the signal wires removed, and sign-off's own IR script solved the result
with the same cell powers and feed points. The unchanged script gave 2.95 %
on both rails again, so the table compares grids alone.

=========================================== ======= ======= ======================================
Grid                                        VDD     VSS     Against it
=========================================== ======= ======= ======================================
as signed off (M8 1.6 um every 10.24 um)    2.95 %  2.95 %
two cut rows in each stack                  2.59 %  2.13 %  M6 pads 110 nm tall close both tracks
                                                            beside the middle one at every crossing
M9 3.2 um wide                              2.24 %  2.66 %  sign-off's feed squares grow with the
                                                            strap, which changes the bump model
M8 1.6 um every 7.68 um                     2.07 %  2.65 %  0.05 points inside the goal on VSS
M8 1.6 um every 5.12 um                     1.57 %  1.55 %  0.96 um between M8 straps, under the
                                                            1 um that the deck and the LEF want
M8 1.5 um every 5.12 um                     1.59 %  1.57 %
=========================================== ======= ======= ======================================

The change
----------

The M8 straps now stand every 5.12 um in VDD and VSS pairs 2.56 um apart, at
1.5 um width, which leaves 1.06 um between them. That doubles the stacks
under every macro and halves the longest M9 run from a feed to an M8 strap.
The straps stay midway between reserved M6 tracks, and each stack keeps one
V6 cut, 46 nm from the next. Signals do not use M8. Each new stack
puts a 32 nm pad on the middle M6 track of its strap, as the old ones did, so
one more M6 track in every 5.12 um is broken at each M5 strap. The two cut
rows would have broken two.

Results
-------

The new layout was built from a clone of c3e95ab with the grid of 127f619
(``make gds THREADS=8``) and judged with::

    make routed-check
    signoff run signoff/mrc.toml --only ir,grid -j 4 --out build/so-ir
    signoff run signoff/mrc.toml --only drc -j 4 --out build/so-drc
    signoff run signoff/mrc.toml --only routing -j 4 --out build/so-routing
    signoff run signoff/mrc.toml --only slack -j 4 --out build/so-slack

which gave::

    PASS  reserved tracks        599 of 2396 M6 tracks, 954 of 3814 M7 tracks reserved, 101448 M6/M7 shapes checked
    3 passed, 0 failed
    PASS  grid         7 of 7 items passed, 103 s
    PASS  ir           2 of 2 items passed, 552 s
    drop/VDD pass 1.5951 % (at most 3), 11.2 mV at u_back_end.u_scan_array.g_state[2].u_state.g_macro[0].u_sram.u_macro (225.227, 127.152)
    drop/VSS pass 1.5696 % (at most 3), 11 mV at u_front_end.u_run_list.u_sram.u_macro (42.52, 128.784)
    PASS  drc          3 of 3 items passed, 894 s
    PASS  routing      6 of 6 items passed, 419 s
    PASS  slack        42 of 42 items passed, 402 s
    figures: period_ns=1 setup_slack_ns=0.12435 hold_slack_ns=0.003281

A fresh clone of 9d94c10 rebuilt the signed-off final DEF of 5153856 byte for
byte, so the figures before are those of the last whole sign-off, with the
flow's own logs of that rebuild.

=============================== ======================= =======================
Figure                          5153856                 127f619
=============================== ======================= =======================
VDD worst (estimate)            20.7 mV, 2.95 %         11.2 mV, 1.60 %
VSS worst (estimate)            20.6 mV, 2.95 %         11.0 mV, 1.57 %
VDD worst logic cell            10.9 mV, 1.56 %         5.2 mV, 0.75 %
VSS worst logic cell            13.1 mV, 1.87 %         6.3 mV, 0.90 %
largest stack, VDD / VSS        0.478 / 0.508 mA        0.296 / 0.254 mA
workload power                  60.6 mW                 60.7 mW
M6 / M7 resources, global route 759,099 / 761,332       750,876 / 755,092
M6 / M7 usage, global route     12.18 / 7.90 %          12.52 / 7.95 %
routed wire M4 / M6 / M7        108,495 / 71,157 /      119,257 / 65,870 /
                                44,422 um               36,870 um
routed wire, all layers         518,155 um              522,478 um
global-route overflow           0                       0
router violations               0                       0
judged DRC markers (80 windows) 0                       0
setup slack at SS, sign-off     131.0 ps                124.3 ps
hold slack SS / FF, sign-off    10.7 / 0.5 ps           10.7 / 3.3 ps
hold cells after the tree       1,283                   1,744
instances                       62,513                  63,117
design area, utilization        20,404 um2, 57 %        20,433 um2, 57 %
=============================== ======================= =======================

The worst points stay on the same two macros at about half the drop, and the
rails are now 1.1 points inside the 2.7 % goal. V7.M8.AUX.2, a rule that
stock grids break and that sign-off does not judge, rose from 478 to 940
markers with the doubled V7 cuts. No V6 or M8 spacing marker appeared.

The router moved some wire from M6 and M7 down to M4. The tightest gcell of
the first global route is still the pin edge of the vertical island's lower
macro, at (78.7, 99.2) um, now at 114 % of what detailed routing can fill
against 111 %, with 1.1 % of the die above 100 % against 0.8 %. It routed
without violations. The placement came out different from the one before
(placement WNS 142.4 ps against 132.4 ps), and so did the clock tree. Hold
repair after the tree found 703 endpoints against 542 and added 1,744 cells
against 1,283, none of them on an SRAM pin. Whether that rise follows the
grid or only the new placement was not separated. Setup and hold are met in
both modes at SS, TT and FF.

Not run
-------

Only the ir, grid, drc, routing and slack groups and the routed report ran on
the new layout. The other sign-off groups, the project's skew check, the scan
shift and ``make checks`` were not run. The drop was not taken at the slow
corner, with the rails' bumps swapped, or with other pad sizes. The deck ran
on 80 of 400 windows. Current density is not judged, since ASAP7 gives no
limits.
