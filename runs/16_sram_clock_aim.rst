SRAM clocks aimed inside the core skew target
=============================================

The skew check now measures the target as the specification defines it, on
the routed database (commit 30f5e66). On the clean rebuild (clean-3, whose
layout the flow at 74fbff2 rebuilds unchanged) both figures fail on an SRAM
that the tree clocks about 158 ps before the latest flop::

    FAIL  sink pair skew setup   154.8 ps from flop u_back_end.u_scan_array.g_half[0].half_state[0][1]$_DFF_P_/CLK to sram u_back_end.u_scan_array.g_state[0].u_state.g_macro[1].u_sram.u_macro/clk, at most 80
    skew: flops alone arrive 291.6 to 335.4 ps, a spread of 43.9 ps
    FAIL  sink arrival spread    157.9 ps over 14052 flops and 8 SRAMs of core_clk, at most 80

Why the flops spread wider with a 30 ps lead
--------------------------------------------

The 30 ps trial was rebuilt at 74fbff2 and the clock path of its latest flop
traced stage by stage on the routed, extracted database. Each SRAM clock
buffer sat 4 um from its macro, so the wire from the tap (10 to 73 um) loaded
the tapped tree net. ``clknet_3_1__f_core_clk`` carried four of these wires,
and every flop below it came late, the island capture flops among them. In
the default layout seven such wires hang on the root net instead, which
delays every flop alike.

=========================================================== ========= ===========
Stage, SS, routed (ps)                                      Default   30 ps trial
=========================================================== ========= ===========
root net, ``clkbuf_0`` to ``clkbuf_1_0_0`` input            51.8      35.0
``clknet_3_1__f``, ``clkbuf_3_1__f`` to ``clkbuf_leaf_14``  31.4      44.2
late arrival at ``g_state[2]...capture[47]``                331.4     311.8
=========================================================== ========= ===========

Fix
---

Each SRAM clock now runs through a buffer placed at the tap, so the tap net
carries one more pin and no long wire, and a second buffer (BUFx8 to
BUFx16f) 10 um off the macro's pin edge drives the 25 fF clock pin (commit
8f7cc9a). A first try with BUFx4 at both ends took 58 to 91 ps in the
second buffer alone. The tree stage aims each macro's early arrival 66 ps
before the latest flop's late arrival, as the check measures it, by the tap
it chooses and then by the two buffers' sizes. Routing moved the macros
10 to 20 ps apart, so the routing stage sizes the buffers again on the
global routes and on the extracted wires. With the second buffer 4 um from
the macro, the first global route overflowed by one track beside it, between
the stacked macros of island 2.

Hold repair after the tree put 532 delay cells in front of SRAM inputs in a
trial that let it, nearly all in the macro pin columns, and one for each
macro of a pair, since the inverter after each write data flop drives both.
On the routed wires of a later trial only 238 SRAM pins were under 8 ps
without any delay cell. Repair after the tree is therefore kept off the nets
into the SRAMs, and the routing stage puts one delay cell ahead of each such
inverter short of 14 ps on the global routes, placed by its flop, which
serves both macros. Repair added 5 more cells in front of SRAM inputs.

::

    route: routed SRAM clock u_back_end.u_scan_array.g_state[0].u_state.g_macro[0].u_sram.u_macro/clk through BUFx12f_ASAP7_75t_L and BUFx8_ASAP7_75t_L, early at 226.4 ps for 227.8
    route: 225 drivers of SRAM inputs delayed at their flops, 212 HB1xp67_ASAP7_75t_L, 13 HB2xp67_ASAP7_75t_L
    route: 1287 hold cells, 230 of them in front of SRAM inputs
    PASS  sink pair skew setup   61.2 ps from flop u_back_end.u_scan_array.g_half[0].half_state[0][1]$_DFF_P_/CLK to sram u_back_end.u_scan_array.g_state[0].u_state.g_macro[0].u_sram.u_macro/clk, at most 80
    PASS  sink pair skew hold    -60.9 ps from sram u_back_end.u_scan_array.g_state[2].u_state.g_macro[1].u_sram.u_macro/clk to flop u_back_end.u_scan_array.g_state[2].u_state.g_macro[1].capture[47]$_DFF_P_/CLK, at most 80
    PASS  sink arrival spread    68.0 ps over 14052 flops and 8 SRAMs of core_clk, at most 80

Results
-------

The new layout is the flow's default, built with ``make gds THREADS=8`` at
c8cb279, which also raised the routed hold margin (see the hold margin
record), and checked with ``make check-skew`` and ``make routed-check``.
Skew figures are the check's, at SS without derates. The 30 ps trial's
figures are from the same check on its rebuild; hold cells are counted in
the final database, and a cell counts as in front of an SRAM input when it
reaches an SRAM pin through delay cells, buffers and inverters alone.

=================================================== ============= ============= =============
Figure                                              Clean rebuild 30 ps trial   This run
=================================================== ============= ============= =============
sink pair skew, setup / hold side                   154.8 / 139.4 72.6 / 69.7   61.2 / 60.9
spread over flops and SRAMs                         157.9 ps      92.2 ps       68.0 ps
spread over the flops alone                         43.9 ps       51.2 ps       37.8 ps
flop to gate enable skew, setup / hold (no bar)     139.3 / 128.6 141.7 / 131.3 141.0 / 130.4
worst gating slack at SS, setup / hold              160.0 / 156.3 157.1 / 136.9 153.7 / 151.5
hold cells                                          1,290         1,404         1,287
of these in front of SRAM inputs                    0             633           230
of these within 5 um of a macro pin edge            0             524           87
busiest global-route area                           111 %         116 %         109 %
WNS / worst hold at SS, flow, extracted             133.0 / 9.4   126.0 / 10.6  118.1 / 30.3
WNS / worst hold at FF, flow, extracted             336.3 / 3.4   332.7 / 3.5   327.7 / 10.8
sign-off setup SS / hold SS / hold FF               131.0 / 10.7  not run       113.8 / 26.9
                                                    / 0.5                       / 8.0
instances, cell area, utilization                   62,513,       62,697,       62,588,
                                                    20,404 um2,   20,456 um2,   20,405 um2,
                                                    57.1 %        57.2 %        57.1 %
=================================================== ============= ============= =============

The flops alone now spread 37.8 ps, and the SRAMs sit 30 ps before the
earliest of them. The pair figure stays below the spread because each SRAM
pairs only with the flops that write and read it. The flop to gate enable
skew is unchanged, since the gates stay where they are, and the gating checks
keep over 150 ps of slack. Setup at SS fell by 15 ps in the flow and 17 ps at
sign-off, on the figure input into ``u_fig_in.ready_flop``, whose port path
now carries two hold cells (see the hold margin record).

``make checks``, the routed report (clock trunk 99.46 % on M6/M7, no padding
or reserved-track violation) and the scan shift simulation through all 16
chains pass on the new layout, and so do the sign-off checks placement,
macros, grid, routing, drc (80 of 400 windows) and ir (2.95 %, as before) and
the timing group (see the hold margin record), and on the final netlist
structure, equiv and crossings. Not run: LVS, power, the RTL match and the
gate-level simulation. The busiest area figure is the router's estimate
before detailed routing, which left no violation.
