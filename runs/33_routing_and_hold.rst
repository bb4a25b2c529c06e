Routing and hold repair on both parts
=====================================

The marker queue changed the shared RTL, so the 16-lane grade was built
again for release 2.1 with the same scripts as the 32-lane part. Two faults
of the flow showed on the new builds: a single M4 gcell edge over the
derated capacity at a state macro's pin edge, and hold repair that made the
figure inputs' port buffers into delay cells.

M4 at the state macros' pin edges
---------------------------------

The 16-lane build stopped in the routing stage (run ``l16-route-1``)::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    violation type: Horizontal congestion
        comment: capacity:13 usage:13 congestion:1
        bbox = (78.0900, 102.6000) - (78.6600, 103.1700) on Layer -

The edge straddles the west edge of the vertical island's upper macro (at x
78.52 um). Its nets are read data that leave their M4 pins westward for a
few micrometres and shared write data that run the island's height, the
place where the kit's quarter had left one to four edges over before and
the routing stage had lowered M2 to M5 to a fifth. A lower share in a strip
along each state macro's pin edge was tried twice and moved the overflow
instead of removing it::

    run       M4 held back                          16 lanes                 32 lanes
    strip-1   a tenth, 1.2 um west to 0.6 um east  routes, +9.7 ps at SS    1 edge at (80.37, 115.14)
    strip-2   a tenth, 4.32 um west to 0.6 um east 2 edges                  91 edges along x 77.52
    m4-sixth  a sixth everywhere                    routes, +8.3 ps at SS    routes, +84.7 ps at SS

The strip's boundary became the new edge each time, because the wires that
the strip lets in must leave it across a gcell edge with the outer share. In
run ``m4-sixth`` M4 keeps a sixth everywhere, M2, M3 and M5 a fifth, and both
parts route with no overflow and no router violation, and M4 carries 32 %
(16 lanes) and 33 % (32 lanes) of its tracks over the die.

Hold repair on the figure inputs
--------------------------------

In run ``m4-sixth`` the 16-lane part met at SS by 8.3 ps only, and the views
stopped on its timing model, which missed the flat slacks of four figure
inputs by 2.13 ps against the 2.0 ps that ``make views`` allows. The worst
path ran from ``fig_data[125]`` through two HB2xp67 hold cells at the port
(83 ps) to the figure slice's ready flop. The figure slice's registers are
clocked behind their clock gate and its two buffer levels, 182.7 ps at FF,
30 ps after the register that the port delays count from (152.5 ps), so the
input path needs about 30 ps more at FF, and repair put it on the port net
that the setup path shares.

Three runs followed the cause::

    run               change                                          16 lanes at SS   on the figure inputs
    hold-margin       clock-tree hold repair aims to keep 60 ps setup  +12.5 ps         port buffer sized to HB1xp67 (80 ps)
    eco-floor         port buffers kept in the clock-tree stage       +12.9 ps         sized again in the routing stage
    port-buffers      port buffers kept in every hold repair          +40.0 ps         +53.1 ps at fig_data[126]

With the buffers kept as placement left them, no port buffer became a delay
cell, and the insertion loop was the worst class again, as in release 2.0.
The next section shows that part of this gain came from fig_data[127],
which had lost its port buffer altogether, and that repair can still put its
delay on the port net ahead of a kept buffer. The clock-tree stage's aim of
60 ps of setup in hold repair, from run ``hold-margin``, stayed in the flow;
what it adds to the later runs was not measured on its own. The 32-lane part's layout did not change with the first two
steps (its clock-tree database came out byte for byte the same) and kept
+83.5 ps at the routing stage with the third.

Run ``eco-floor`` also met the ECO stage's guard, which stopped on the slow
corner's worst hold going from 24.5 to 23.4 ps while the fast corner kept
11.0 ps. The stage now lets hold above its 12.5 ps leaf floor pay for the
spares' clock load down to that floor, and keeps the 1 ps bound where hold
was under it.

Both parts after the three fixes (run ``port-buffers``), from the routing
stage's log and the timing report by path class::

    part       setup SS   hold SS   hold FF   instances   worst class at SS
    16 lanes   +40.0 ps   24.5 ps   11.0 ps   64,194      insertion loop, +39.8 ps
    32 lanes   +83.5 ps   20.8 ps   10.4 ps   75,343      insertion loop, +83.3 ps

The timing models then met the flat port slacks within 1.97 ps (16 lanes)
and 0.85 ps (32 lanes) at SS.

A port that lost its buffer
---------------------------

The first sign-off of the 16-lane layout (run ``grade21-record-1``) failed
one item::

    FAIL  electrical   12 of 13 items passed, 563 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fig_data[127]

Setup repair in the placement stage had taken out the buffer that
``buffer_ports`` put on ``fig_data[127]``, the top bit of the opcode, whose
path to the figure slice's ready flop is the longest of the figure inputs.
Part of the +40.0 ps of run ``port-buffers`` came from that missing buffer.
The placement stage now puts a buffer at the pin of every switching port
that has lost its own after repair, leaving the clock ports to the trees and
the scan ports to stitching. On the 32-lane part no port had lost its
buffer, and its placement came out byte for byte the same, so its sign-off
record stands. On the 16-lane part (run ``port-rebuffer``) only
``fig_data[127]`` was buffered again::

    place: 1 ports buffered again after repair {fig_data[127]}
    route: ss wns 15.5 ps, tns 0.0 ps, worst hold 25.0 ps
    route: ff wns 187.1 ps, tns 0.0 ps, worst hold 11.1 ps

The worst path is that input again, now with a BUFx4 and an HB1xp67 of hold
repair between the pin and its port buffer (56 ps at SS), because the kept
port buffer leaves repair no place but the port net, which the setup path
shares. The timing models meet the flat port slacks within 0.82 ps at SS.

Not done: a hold mend that delays only the figure slice's registers, as the
routing stage does for the SRAM inputs, which would give the opcode path its
56 ps back. It changes the 32-lane part as well, which had just been signed
off. Not examined: why the figure slice's subtree comes 30 ps after the
ports' reference register at FF on this build and not on release 2.0's.
