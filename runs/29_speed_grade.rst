Closing the 1.2 GHz grade
=========================

Release 2.0 builds release 1.2's function again from synthesis, with
``core_clk`` at 833 ps and every other target of the 1.0 GHz grade. The
constraints moved the period and the three bounds that follow it (the core
reset input and both crossing directions, 1,000 to 833 ps); the flow, the
floorplan and the outline stayed as they were.

Release 1.2 timed at 833 ps
---------------------------

To see which paths the shorter period would break, the timing report by path
class (``make timing-report``) ran on release 1.2's routed layout
(``7_metal.odb`` of the build of run ``release-4``, which its record found
byte for byte equal to ``metal-record``'s) with the grade's constraints. Six
classes missed::

    class                               setup ss   hold ss   hold ff
    figure inputs to registers             -29.9      32.6      11.3
    vio_ready to registers                 -26.8      41.1      12.5
    clock-gate enables                     -32.3     142.0      72.5
    edge-insertion loop in the merge       -46.6      55.8      21.6
    reporter queue                          -4.0      27.6      10.7
    rest of the core                       -41.2      28.5      10.2

Every one of them is a path of LVT logic that the 1.0 GHz flow had no reason
to speed up (SLVT share 0.56 %). None is a structure that the period makes
impossible: the insertion loop's worst path has 23 cells, the figure input
into ``u_fig_in.ready_flop`` 10, and the clock-gate enable 17.

First build at 833 ps (run ``grade-1``)
---------------------------------------

Synthesis and placement with the new constraints, unchanged otherwise, gave
51,599 synthesized cells (8,161.7 um2 of standard cells, worst slack -70 ps on the
synthesis estimate) and a starting utilization of 51.92 % on release
1.2's outline (core 239.76 x 149.04 um, die 244.08 x 153.36 um). Placement,
with scan flops, clock gates, derates and uncertainty in and ideal clocks,
met 833 ps with room to route::

    place: wns 61.6 ps, tns 0.0 ps, worst hold 9.8 ps
    place: 58610 instances, LVT 56912, RVT 0, SLVT 1690 (2.9 %)

The tree, global routing and detailed routing followed without overflow or
router violations::

    route: ss wns 32.2 ps, tns 0.0 ps, worst hold 25.1 ps
    route: ff wns 200.9 ps, tns 0.0 ps, worst hold 11.0 ps
    route: 61161 instances, SLVT 4.0 %

Timing repair spent SLVT on the paths that missed. On the routed layout the
worst path of each class that missed before carries these SLVT cells
(``build/checks/timing/timing_report.txt``)::

    class                               setup ss   cells   SLVT
    figure inputs to registers              60.4      10     10
    vio_ready to registers                  77.9      10      9
    clock-gate enables                      93.0      17     16
    edge-insertion loop in the merge        32.0      23      4
    reporter queue                          86.2      16      5
    rest of the core                        54.2      21      7

The insertion loop keeps most of its LVT cells because repair stops once a
path meets, and it is now the worst class, with 32.0 ps in the flow and
38.4 ps at sign-off.

ECO stage on the new layout
---------------------------

The spare-cell ECO stage stopped on its own guard (run ``grade-eco``), which
allows 1 ps of hold loss at either corner. FF hold fell from 11.0 to 9.5 ps, from
``u_report.g_wide[2].counts[435]`` into ``g_wide[1].counts[435]``, whose
leaf had gained a spare flop. Hold margins are thinner at 833 ps, so more
leaves end near the routing stage's 11 ps. The stage now leaves a spare flop
off any leaf whose registers keep less than a floor of hold slack at either
corner:

========= ========================= ============================ ============
Floor     Leaves left out (of 740)  Longest spare clock wire     FF hold after
========= ========================= ============================ ============
none      0                         21.9 um                      9.5 ps (stop)
14.0 ps   362                       59.6 um                      10.7 ps
12.5 ps   198                       35.6 um                      10.7 ps
========= ========================= ============================ ============

The 12.5 ps floor keeps the spare clock wires short. On this layout the stage
placed 114 groups by the same tile rule as release 1.1 (81 tiles with logic,
16 second groups in late-change tiles, 17 for sparse tiles), where the 1.0 GHz
placement gave 120, because the rule counts the cells of this placement. On
the layout of the next section, with 106 more delay cells, it placed 113 (16
for sparse tiles) and left 203 leaves out.

SRAM input hold at sign-off (run ``grade-2``)
---------------------------------------------

``signoff run signoff/mrc_1200.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics``
on that layout passed every item, with the thinnest FF hold on an SRAM
address input::

    setup/func/SS pass 0.038429 ns, u_front_end.u_edge_merge.g_entry[4].stored[49]$_DFF_P_/QN to u_front_end.u_edge_merge.advance_carry[4]$_DFFE_PP_/D
    hold/func/FF  pass 0.00684 ns, u_back_end.u_scan_array.g_state[0].u_state.address[0][4]$_DFF_P_/QN to ...g_macro[0].u_sram.u_macro/addr_in[4]

The flow read that end at 11 ps or more. Sign-off's timer reads the SRAM
inputs about 4 ps shorter at FF, as release 1.0's hold record found for
the figure inputs, and the 1.0 GHz grade had kept 8.3 ps there. The routing
stage now brings the SRAM inputs to 15 ps with delay cells at their flops
before the routed hold mend. That took 106 HB1xp67 cells (1,702 hold cells
in all, 537 of them in front of SRAM inputs), and sign-off's slack check
(``--only slack``) on that layout (run ``grade-3``) then gave::

    setup/func/SS pass 0.038429 ns (insertion loop, unchanged)
    hold/func/FF  pass 0.009123 ns, u_back_end.u_scan_array.flag_stamp[4]$_DFF_P_/QN to u_back_end.u_report.arrive_stage_stamp[4]$_DFF_P_/D

Both modes give the same hold figures, so shift mode keeps 9.1 ps at FF as
well.

Not tried
---------

No RTL change was needed for speed, so the insertion loop, the figure slice
and the reporter are release 1.2's. Three different attempts were therefore
not needed for any target. The flow's own timing does not cover shift mode
or setup at FF; sign-off does.
