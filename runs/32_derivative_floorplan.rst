Floorplan of the 32-lane part
=============================

The 32-lane part (level ``mrc_l32``) is built from the same sources and
scripts as the 16-lane grade, with ``LANES`` 32 and ``core_clk`` at
1,000 ps. Its outline is its own, sized once from its netlist after the last
RTL change (the edge table's marker queue, commit 9a6bdc2) and then held
fixed by the floorplan script.

Outline
-------

Synthesis of that RTL at 1,000 ps gave 64,635 cells, 17,826 of them flops,
against 67,189 for the first 32-lane netlist (run ``rtl-6``). The floorplan
sums the masters' LEF areas::

    floorplan: cells 9949.2 um2, macros 10390.0 um2
    floorplan: core 250.56 x 155.52 um, die 254.88 x 159.84 um, utilization 52.20 %

Of the cores in whole 2.16 um steps, 116 by 72 steps is the one nearest 52 %
and 1.6:1 (52.20 %, 1.611:1). The next step up, 116 by 73 steps, the first
netlist's outline, gives 51.48 % and 1.589:1. The floorplan check holds the
utilization to 52 +/- 1 %, so the outline takes 9,483 to 10,262 um2 of
standard cells, 4.7 % less to 3.1 % more than now.

Macros and lanes along the data flow
------------------------------------

The macro script places the part as it places the grade, and its sizes come
from the new core::

    macros: island vertical   x 46.71 to 115.33 um, channel 35.37 um, macros at x 82.08
    macros: island down_right x 115.33 to 183.95 um, channel 35.37 um, macros at x 150.66
    macros: island down_left  x 183.95 to 252.57 um, channel 35.37 um, macros at x 219.29
    macros: west column 44.55 um wide, front-end gap 19.44 um

Figures enter at the west end of the south edge, next to the west column
that holds the figure input, the edge table, the merge and the span builder.
The run list stands at the column's east side and faces the expander. Each
direction's two state macros stand stacked at the north edge with their pins
facing west, and that direction's 32 lane slices lie in the channel at their
pin edge, so each island's 256-bit read and write buses stay within it. Only
the pixel word, the stall and the flags run between the islands, and the
reporter and the stream logic lie in the band below them, next to the
violation pins. The channels are 15.4 um wider than the 20 um that the
Specification derives as the least for the lane logic and the 512 wires
that run to the far macro.

First placement and global route (run ``l32-place-1``)
------------------------------------------------------

::

    place: wns 84.6 ps, tns 0.0 ps, worst hold 13.1 ps
    place: 72591 instances, LVT 72323, RVT 0, SLVT 260 (0.4 %)

The placement's global route, which keeps a quarter of every layer back,
left 15 gcell edges one track over on M6 and none elsewhere::

    M4              744874        228954           30.74%             0 /  0 /  0
    M5              923108        151149           16.37%             0 /  0 /  0
    M6              572084         80065           14.00%             1 /  0 / 15
    M7              573189         64229           11.21%             0 /  0 /  0

All 15 lie at the islands' pin edges (x 81.5 to 82.1, 150.5 to 151.1 and
218.9 um), at y 83 to 94 um, where the two macros of each island meet. The
congestion map of this route (``make congestion-map``, committed as
``doc/congestion_map_l32.png``) shows why: on M5, M6 and M7 the demand
stands in a column a few micrometres wide along each island's west pin edge,
where the read data leave the pins and the shared write data run the
island's height, while the rest of each channel shows mostly green on those
layers, about half its capacity. The west column is dense on M2 to M4 with
the merge's 32 entries. The map overstates M2 and M3, because every pin
there counts as a use of its gcell, and it does not subtract the macros'
obstructions and the supply straps, so it shows where demand sits and not
how much the router sees. Because the demand sits at the pin edges and not
across the channels, a wider channel would not have lowered it, and the
macros stay where the data flow puts them.

First routing (run ``l32-route-1``)
-----------------------------------

The routing stage keeps M6 and M7 whole, since a quarter of their tracks is
reserved by obstructions already. Its global route ended with no overflow,
and the rest of the flow closed on the first try::

    route: 0 router violations, 0 antenna violations
    route: ss wns 84.3 ps, tns 0.0 ps, worst hold 25.8 ps
    route: ff wns 330.4 ps, tns 0.0 ps, worst hold 10.9 ps

So the trial's overflow and hold misses (runs ``route-3`` and ``route-4``)
do not return with the flow as it is now, with the grid's M8 straps every
5.12 um, the spare groups and the decoupling fill in place. The later runs
of both parts are in ``runs/33_routing_and_hold.rst``.

Not examined: other macro arrangements, since none of the checks pointed at
the arrangement.
