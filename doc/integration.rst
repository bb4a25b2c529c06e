Integration notes
=================

Dipladenia-MRC is one of the eight checker channels of the inspection image
processor, one for each sensor image channel. It is hardened flat and handed
to chip integration as a hard macro. These notes tell you how to place,
connect and time it. Formats, registers and protocol rules are in the
Interface document, and the floorplan, power grid and clock tree are derived
in the Specification.

Parts
-----

The block comes as two parts that are built from the same sources and
scripts. The make variable ``LEVEL`` selects the part. Both parts have
release 1.2's function, protocol and registers, and the same 320 signal pins
on the same edges, layers and order. They differ in lane count, core clock,
outline and ``ID``. The 16-lane part at 1.0 GHz is no longer built from the
current sources and is kept here as history (see `The 1.0 GHz grade`_).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - 16-lane part (1.2 GHz grade)
     - 32-lane part
     - 1.0 GHz grade
   * - Built by
     - ``make LEVEL=mrc_1200``
     - ``make LEVEL=mrc_l32``
     - Commit 205896d (``v1.2``)
   * - Releases
     - 2.0 to 2.4
     - 3.0 to 3.3
     - 1.0 to 1.2
   * - ``LANES``
     - 16
     - 32
     - 16
   * - ``core_clk`` period at SS
     - 833 ps
     - 1,000 ps
     - 1,000 ps
   * - Row time
     - 128 cycles, 106.6 ns
     - 64 cycles, 64.0 ns
     - 128 cycles, 128 ns
   * - ``ID``
     - 0x0001_0110
     - 0x0001_0120
     - 0x0001_0110 (0x0001_0010 in 1.0 and 1.1)
   * - Die
     - 244.08 x 153.36 um
     - 254.88 x 159.84 um
     - 244.08 x 153.36 um
   * - Core
     - 239.76 x 149.04 um
     - 250.56 x 155.52 um
     - 239.76 x 149.04 um

Release 2.1 is the 1.2 GHz grade built again, because the end-of-frame
marker queue of the edge table, which both parts share, changed the RTL
without changing the function. It keeps release 2.0's outline, pins and pin
order, and its LEF abstract is byte for byte release 2.0's. Its timing
models, netlist, parasitics, scan order and spare map are new.

Releases 2.2 and 3.1 correct the configuration switch after a frame's last
row (see the Interface document, Applying a configuration). Before them, a
frame's last row held in a single run-list entry that reached an empty back
end was checked with the configuration that waited behind it. The fix is one
register in the core control, so both parts were built again from new base
layers on the same outlines, pins and pin order, and their LEF abstracts are
byte for byte those of 2.1 and 3.0. Their timing models, netlists,
parasitics, scan order and spare maps are new, and ``ID`` reads as before.

Releases 2.3 and 3.2 clock registers that load rarely through clock gates,
a group at a time, to save power (see the Specification, section Clocks,
resets and crossings). The function is unchanged. Both parts were built
again from new base layers on the same outlines, pins and pin order, and
their LEF abstracts are byte for byte those of 2.2 and 3.1. Their timing
models, netlists, parasitics, scan order and spare maps are new, and ``ID``
reads as before.

Releases 2.4 and 3.3 mend two faults. The core reset now takes effect at a
clock edge (see the Interface document, section Resets), and the trunk of
the fabric clock now routes on M6 and M7, as that of the core clock did
before. Both parts were built again from new base layers on the same outlines,
pins and pin order, and their LEF abstracts are byte for byte those of 2.3
and 3.2. Their timing models, netlists, parasitics, scan order and spare
maps are new, and ``ID`` reads as before.

Software tells the parts apart by ``ID[7:0]`` (``LANES``), which reads 0x10
or 0x20. Release 1.2 and the 1.2 GHz grade read the same ``ID``, so the
grade is given by the part's marking.

The layout figures of each part come from the sign-off of its current
layout and from the project checks and the timing report by path class on
the same layout. Run ``grade24-record`` was ``make signoff`` of the 16-lane
layout of release 2.4, which passed every sign-off check and every project
step. Run ``l33-record`` was that of the 32-lane layout of release 3.3,
which failed only sign-off's ``gatesim`` check and the register file's unit
bench. In ``gatesim`` the testbench's model of the reset synchronizer
started unknown. Once that was mended, run ``l33-gatesim`` passed
``gatesim`` 24 of 24, and the unit bench has been mended as well. The
release runs built both layouts again byte for byte (see the README).

Changing between the parts
--------------------------

The two parts need slots of different sizes, so moving a channel from one
part to the other changes the engine's floorplan. Change these:

* Outline and slot. The 32-lane die is 10.80 um wider and 6.48 um taller
  than the 16-lane die. Both are placed in R0 on the track-grid origin that
  `Outline and pins`_ gives.
* Pin positions. The edges, layers and order stay, but the pins are spread
  over the longer edges, so every pin but the first of each edge moves. The
  last south pin moves from x = 239.916 to 250.716 um and the last west pin
  from y = 103.836 to 110.316 um. Route the top-level nets to the part's own
  LEF abstract.
* Reserved tracks and supply straps. The same rules give 625 M6 and 996 M7
  reserved tracks instead of 599 and 954, and 25 VDD and 24 VSS straps
  instead of 24 and 23.
* Core clock. Constrain ``core_clk`` at 1,000 ps for the 32-lane part and
  833 ps for the 16-lane part. The external delays of the ports are the same
  in both. Balance the chip's clock tree to the latencies of the part's own
  timing models.
* Row throughput. The 32-lane part takes a row every 64 cycles (64.0 ns)
  instead of every 128 cycles (106.6 ns), so the figure source and the
  defect merger must keep up with 1.67 times the row rate. A row also has
  64 cycles instead of 128 for its records, and a row with more records
  than cycles takes longer (see `Streams`_).
* ``ID``. It reads 0x0001_0120 instead of 0x0001_0110. A driver that serves
  both parts reads the lane count from ``ID[7:0]``, and the row time is
  2,048/``LANES`` cycles.
* Test and spares. The core scan chains are 1,143 or 1,144 flops long
  instead of 947 or 948, and the spare map is the part's own.
* IR analysis. The macro powers assumed for IR are 4 mW and 2 mW at
  1.0 GHz and 4.8 mW and 2.4 mW at 1.2 GHz (see `Power`_).

The registers, the protocol, the resets, the first-record latency of 4
cycles and the formats of the scan order file and the spare map are the same
in both parts.

Outline and pins
----------------

Each part is a rectangle with its long edge south, 244.08 x 153.36 um for
the 16-lane part and 254.88 x 159.84 um for the 32-lane part. Its core is
111 x 69 or 116 x 72 steps of 2.16 um, with 2.16 um on each side for the
pins. Place it in R0 only, since its pins and reserved tracks are not
symmetric. Its origin must lie a whole number of M6 and M7 track pitches
(0.064 um) from the chip's track origin, or the reserved tracks of the
abstract miss the chip's tracks.

All 320 signal pins sit on two edges. Each bus has bit 0 at its west or
south end. The spans are those of the 16-lane part.

.. list-table::
   :header-rows: 1
   :widths: 12 10 44 34

   * - Edge
     - Layer
     - Pins, in order
     - Span
   * - south
     - M5
     - ``fig_data[0..127]``, ``fig_valid``, ``fig_ready``,
       ``vio_data[0..63]``, ``vio_valid``, ``vio_ready``, from the west
     - 196 pins, x from 4.14 to 239.92 um
   * - west
     - M4
     - ``scan_in[0..15]``, ``scan_out[0..15]``, ``scan_en``, ``scan_mode``,
       ``core_rst_n``, ``core_clk``, ``ahb_hclk``, ``ahb_hresetn``, then the
       AHB-Lite inputs and outputs, from the south
     - 124 pins, y from 4.14 to 103.84 um

The south order is the render spine's, so the figure source and the defect
merger connect without crossing. The LEF abstract gives every pin's shape,
24 nm wide and 84 nm deep from the die edge.

Pin positions
~~~~~~~~~~~~~

The pins of an edge are spread evenly between two ends and then moved to
the nearest routing track of their layer. Number the pins of an edge from 0
in the order of the table above, with ``n`` pins on the edge, and take the
ends ``a`` and ``b`` from this table:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Edge
     - ``n``
     - ``a``, both parts
     - ``b``, 16 lanes
     - ``b``, 32 lanes
     - Rule for ``b``
   * - south
     - 196
     - 4.16 um
     - 239.92 um
     - 250.72 um
     - 2 um inside the core's east edge
   * - west
     - 124
     - 4.16 um
     - 103.84 um
     - 110.32 um
     - 2 um below the halo of the front-end macros

Pin ``i`` is then placed in three steps:

#. Compute ``a + i (b - a) / (n - 1)`` in um without rounding the pitch.
#. Round it to the nearest nanometre.
#. Move it to the nearest track of the layer, at 0.012 + 0.048 ``k`` um. A
   position midway between two tracks goes to the upper one.

The result is the centre of the pin, as x on the south edge and as y on the
west edge. The nominal pitch is 1.20903 um (16 lanes) or 1.26441 um
(32 lanes) on the south edge and 0.81041 um or 0.86309 um on the west edge,
so neighbouring pins end up one of two track multiples apart (1.200 or
1.248 um, 1.248 or 1.296 um, 0.768 or 0.816 um, 0.816 or 0.864 um). This
rule gives every pin of both final DEFs (runs ``grade22-record`` and
``l31-record``) exactly. The groups lie at these positions:

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Edge
     - Pins
     - 16 lanes (um)
     - 32 lanes (um)
   * - south
     - ``fig_data[0]`` to ``fig_data[127]``
     - 4.140 to 157.692
     - 4.140 to 164.748
   * - south
     - ``fig_valid``, ``fig_ready``
     - 158.892 and 160.140
     - 165.996 and 167.292
   * - south
     - ``vio_data[0]`` to ``vio_data[63]``
     - 161.340 to 237.516
     - 168.540 to 248.172
   * - south
     - ``vio_valid``, ``vio_ready``
     - 238.716 and 239.916
     - 249.468 and 250.716
   * - west
     - ``scan_in[0]`` to ``scan_in[15]``
     - 4.140 to 16.332
     - 4.140 to 17.100
   * - west
     - ``scan_out[0]`` to ``scan_out[15]``
     - 17.148 to 29.292
     - 17.964 to 30.924
   * - west
     - ``scan_en``, ``scan_mode``, ``core_rst_n``, ``core_clk``,
       ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``
     - 30.108 to 34.956
     - 31.788 to 36.972
   * - west
     - ``ahb_haddr[0]`` to ``ahb_haddr[11]``
     - 35.772 to 44.700
     - 37.836 to 47.292
   * - west
     - ``ahb_htrans[0]``, ``ahb_htrans[1]``
     - 45.468 and 46.284
     - 48.156 and 49.020
   * - west
     - ``ahb_hwrite``
     - 47.100
     - 49.884
   * - west
     - ``ahb_hsize[0]`` to ``ahb_hsize[2]``
     - 47.916 to 49.548
     - 50.748 to 52.476
   * - west
     - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
     - 50.364 to 75.468
     - 53.340 to 80.124
   * - west
     - ``ahb_hready``
     - 76.284
     - 80.988
   * - west
     - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
     - 77.100 to 102.204
     - 81.852 to 108.588
   * - west
     - ``ahb_hreadyout``, ``ahb_hresp``
     - 103.020 and 103.836
     - 109.452 and 110.316

Reserved tracks
---------------

Every fourth M6 and M7 track is left free over the whole block for the
engine's own top-level buses. On both layers the first track lies at
0.016 um (y on M6, x on M7) and the tracks repeat every 0.064 um, so the
reserved ones are 0.256 um apart.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Reserved tracks
     - 16 lanes
     - 32 lanes
   * - M6, running east to west
     - 599
     - 625
   * - M7, running south to north
     - 954
     - 996

The block's routing, clock trunks and power vias stay off them, which the
routed-database report shows. The LEF abstract obstructs M1 to M8 over the
block, except that each reserved M6 and M7 track has an opening 96 nm wide
(the wire and its spacing on each side) that runs across the block. A
top-level router can lay its buses on these tracks straight over the block.
Route nothing else over the block below M9.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide. Each net has a
strap every 10.24 um, with VDD from x = 4.16 um and VSS from x = 9.28 um, so
the rails alternate every 5.12 um. M8 and M9 carry power only, and signals
use M1 to M7. Connect the chip's bumps or grid to the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - M9 straps
     - 16 lanes
     - 32 lanes
   * - VDD, centres
     - 24, x = 4.16 to 239.68 um
     - 25, x = 4.16 to 249.92 um
   * - VSS, centres
     - 23, x = 9.28 to 234.56 um
     - 24, x = 9.28 to 244.80 um
   * - Extent in y
     - 2.15 to 151.21 um
     - 2.15 to 157.69 um

The static IR drop was analysed on these assumptions, which the chip's bump
map must meet or better:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Assumption
   * - Bumps over the block
     - VDD at (10 + 40i, 10 + 40j) um and VSS 20 um further along both axes,
       each feeding the block's M9 straps of its net under a 16 um pad, at
       the bump's row
   * - Macro power
     - 4 mW for each fakeram7_64x256, 2 mW for the fakeram_256x64 and the
       fakeram7_256x32 at 1.0 GHz (32-lane part), scaled with the clock to
       4.8 mW and 2.4 mW at 1.2 GHz (16-lane part)
   * - Corner
     - Typical
   * - Limit
     - 3 % per rail, static

On the 32-lane outline the bumps feed 48 VDD and 40 VSS points, and on the
16-lane outline 44 and 40, because the VDD bump column at x = 250 um lies
beyond its east edge.

The 3 % is the block's own share, from its M9 pins to its cells. Drops at
different levels add, so the chip's budget must add the drop of its own grid
and package on top of the block's figure, and keep the sum within the chip's
limit. The macro powers are assumptions for abstract views, so every IR and
power figure is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (estimate)
     - 16-lane part, run ``grade24-record``
     - 32-lane part, run ``l33-record``
   * - Worst static drop
     - 1.90 % on VDD at a scan-array macro in the north-east corner, and
       1.87 % on VSS at the run-list macro in the west column
     - 1.59 % on VDD and 1.58 % on VSS, both at the run-list macro in the
       west column
   * - Power at TT on the testbench's ``workload`` run
     - 70.5 mW, 61.1 mW of it in the SRAM macros
     - 64.3 mW, 51.6 mW of it in the SRAM macros

A bump map that is sparser than the assumption reads higher, and one that is
offset from it moves the worst place. The run records Static IR drop at the
bump assumption and Static IR drop margin from a denser M8 grid show how the
drop moved with the bumps on the 1.0 GHz grade's layouts.

Decoupling fill
~~~~~~~~~~~~~~~

The rows hold the kit's DECAP cells in every gap of four sites or more, in
LVT and SLVT, and plain fillers only in the rest. The 16-lane part holds
55,827 of them (12,118.3 um2, run ``grade24-record``) and the 32-lane part
62,827 (12,981.9 um2, run ``l33-record``), as the finishing stage counted
them on the layouts of these runs. The kit's views give no capacitance for
them. For the 56,523 cells of the release 1.1 layout, an
estimate from the kit's transistor models at TT gave about 146.5 pF between
VDD and VSS, or 3.9 fF/um2 over the block's area (run ``decap-tt``). The
LEF abstract and the timing models carry none of it, and the block's static
IR figures do not change with it. No dynamic IR analysis of the block has
been run, so if the chip's own analysis counts on the block's decoupling,
take it as this estimate, spread over the rows.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - What the chip provides
   * - ``core_clk``
     - The render engine's core clock, 1.2 GHz (833 ps) for the 16-lane part
       and 1.0 GHz for the 32-lane part.
   * - ``ahb_hclk``
     - The AHB-Lite fabric clock, 250 MHz, asynchronous to ``core_clk``.
       The block needs no phase relation between them.
   * - ``core_rst_n``
     - Active low. Assert it at any time, and hold it low for at least two
       rising edges of a running ``core_clk``. The block synchronizes its
       assertion and its release. ``fig_ready`` and ``vio_valid`` fall just
       after the second edge that samples it low, and the core is in reset
       from the third, at which nothing moves. At power-up both ports are
       undefined until ``core_clk`` has run two edges with ``core_rst_n``
       low. The Interface document, section Resets, gives the edges.
   * - ``ahb_hresetn``
     - Active low and released in step with ``ahb_hclk``, as AHB-Lite
       requires. The block uses it as a synchronous reset with no
       synchronizer, so it is timed as an AHB input.

Both clocks enter at their own ports, and the block has no divided or
generated clock. The block's own tree is built to keep the ``core_clk``
sinks (every flop and SRAM clock pin) within 80 ps of each other at SS, which
the project's skew check measures. Balance the chip's tree to the latency of
the part's timing models (runs ``grade24-record`` and ``l33-record``), which
is measured from the clock port with no driver on it, at a clock transition
of 0 ps and a rising edge:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock tree path at the port
     - 16 lanes, SS
     - 16 lanes, FF
     - 32 lanes, SS
     - 32 lanes, FF
   * - ``core_clk``
     - 215.0 to 281.8 ps
     - 129.3 to 173.8 ps
     - 236.7 to 306.3 ps
     - 149.2 to 189.5 ps
   * - ``ahb_hclk``
     - 138.8 to 157.3 ps
     - 84.2 to 95.9 ps
     - 135.0 to 153.0 ps
     - 81.6 to 92.2 ps

The timing report by path class gives the ``core_clk`` insertion delay on
the routed and extracted layout, from the clock port to the flops and to the
SRAM clock pins. The tree clocks the SRAMs early to ease their input hold,
so the shortest paths reach SRAM clock pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``core_clk`` insertion delay
     - 16 lanes (``grade24-record``)
     - 32 lanes (``l33-record``)
   * - Flops at SS, earliest, mean, latest
     - 240.5, 273.6, 307.8 ps
     - 257.9, 292.4, 331.7 ps
   * - Flops at FF, earliest, mean, latest
     - 145.1, 165.9, 188.2 ps
     - 156.0, 179.1, 203.9 ps
   * - SRAM clock pins at SS
     - 213.6 to 253.3 ps
     - 232.6 to 275.1 ps
   * - SRAM clock pins at FF
     - 127.5 to 158.7 ps
     - 145.6 to 174.5 ps

The project's skew check measured 60.9 ps between related sinks and 68.3 ps
of spread over the 14,328 flops and 8 SRAMs of the 16-lane part at SS (run
``grade24-record``), and 62.0 ps and 71.1 ps over the 17,283 flops and
8 SRAMs of the 32-lane part (run ``l33-record``). The clock latency of
release 2.4's timing models is 18 to 19 ps shorter at SS than release
2.3's, and that of release 3.3 is 13 to 16 ps longer than 3.2's, so a chip
tree balanced to the earlier models must be balanced again.

Each reset acts on its own domain only, and either can be pulsed alone while
the other domain runs. A core reset alone clears the core pipeline, its
configuration, the counters and the frame in progress, and holds
``fig_ready`` low until software applies a configuration again. If the
figure source goes on with the frame that the reset interrupted, apply with
the discard bit set so that the rest of that frame is dropped. An AHB reset
alone returns the registers to their reset values and drops pending
requests, while the core finishes its frame and the streams go on. The
Interface document, section Resets, gives the exact behaviour, including
requests in flight.

Port timing
-----------

The ports are constrained with these budgets, measured from the mean clock
arrival at the registers of the port's clock. Every port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. Both parts use the same
external delays, because they come from the engine's wiring and the fabric,
not from the block's clock.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Functional mode
     - Shift mode (100 MHz)
   * - ``fig_data``, ``fig_valid``, ``vio_ready``, core ``scan_in``
     - 400 ps in
     - 4 ns in
   * - ``fig_ready``, ``vio_data``, ``vio_valid``, core ``scan_out``
     - 450 ps out
     - 4 ns out
   * - AHB-Lite inputs and outputs
     - 2.0 ns in and out of ``ahb_hclk``
     - 4 ns in and out
   * - ``scan_in[15]``, ``scan_out[15]``
     - 400 ps in, 450 ps out, on ``ahb_hclk``
     - 4 ns in and out

The time left inside the block shrinks with the period. At 833 ps a stream
input leaves 833 - 400 - 30 = 403 ps from the mean clock arrival for its
logic, and a stream output 833 - 450 - 30 = 353 ps for clock-to-output,
logic and wire. At 1,000 ps they leave 570 ps and 520 ps. The AHB-Lite
ports keep 1,900 ps in both parts. The routed layouts meet the budgets with
this much to spare (timing report by path class, setup at SS and hold at
FF, functional mode):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Ports
     - 16 lanes, setup
     - 16 lanes, hold
     - 32 lanes, setup
     - 32 lanes, hold
   * - Figure inputs
     - +42.6 ps (``fig_data[126]``)
     - +11.0 ps
     - +155.6 ps (``fig_valid``)
     - +13.7 ps
   * - ``vio_ready``
     - +35.7 ps
     - +14.9 ps
     - +151.0 ps
     - +24.5 ps
   * - Stream outputs
     - +90.5 ps (``vio_valid``)
     - +30.1 ps
     - +162.4 ps (``fig_ready``)
     - +23.7 ps
   * - AHB-Lite ports
     - +1,038.3 ps
     - +11.5 ps
     - +1,074.8 ps
     - +16.8 ps

The 16-lane figures are run ``grade24-record``'s and the 32-lane figures run
``l33-record``'s, from the timing report by path class, with hold at FF.
The stream output registers are clocked within 3.9 ps (16 lanes) and 9.2 ps
(32 lanes) of the mean arrival. In both parts the worst setup end of
``vio_ready`` is a read index of the reporter queue, 295.5 ps (16 lanes)
and 345.1 ps (32 lanes) from the pin. The longest clock-to-pin delay of a
stream output is 235.2 ps on ``vio_valid`` (16 lanes) and 330.6 ps on
``fig_ready`` (32 lanes), both from the second flop of the core's reset
synchronizer. Sign-off's own measure of the port registers in the
functional mode is 10.8 ps against a bar of 41.65 ps (16 lanes, run
``grade24-record``) and 11.8 ps against 50 ps (32 lanes), 5 % of the core
period.

On release 2.1's layout the worst setup path of the whole block started at
``fig_data[127]``, the top bit of the opcode, and took 323.5 ps from the
pin to the figure slice's ready flop at SS (run ``grade21-record``). An
external delay of more than about 415 ps on this bit failed setup there.
On release 2.4's layout the figure inputs keep +42.6 ps, at
``fig_data[126]``, and sign-off finds the worst setup path of the block from
``vio_ready`` to a read index of the reporter queue, at +38.5 ps (run
``grade24-record``).

Every port is registered in the block, except ``vio_ready``. It drives the
output register's load and the read pointers of the record queues directly,
so drive it from a flop at the sink. ``fig_ready`` and ``vio_valid`` each
leave an AND of their own flop and the reset synchronizer's second flop, so
they change only after rising edges of ``core_clk``, in reset too.
``core_rst_n`` reaches only the synchronizer's first flop. The timing models
give it a setup arc against ``core_clk`` from its one-period bound and no
hold arc. Bits 27 to 0 of ``fig_data`` are
reserved, drive nothing inside the block and have no timing path.

The stand-alone constraints of ``make views`` (one file for each mode and
corner) give these budgets as plain numbers against the clock ports, because
the mean arrival that they count from moves between corners.

Hold in a flat timing
~~~~~~~~~~~~~~~~~~~~~

Hold inside the block is worse in a flat timing of the processor than in the
block alone, by 4 to 6 ps on other ASAP7 blocks, since the top's parasitics
and clock arrivals replace the block's own. The block therefore keeps at
least 5 ps of hold at every corner. The routing stage mends every end to
11 ps on its own extracted wires and brings the SRAM inputs to 15 ps at
their flops, because sign-off's timer reads the delay cells on the figure
inputs up to 5 ps faster and the SRAM inputs about 4 ps shorter than the
flow (see the run record Hold margin for the processor's flat timing).

Sign-off gives the 16-lane part +8.8 ps at FF and +20.5 ps at SS in both
modes (run ``grade24-record``), and the 32-lane part +9.2 ps and +26.8 ps
(run ``l33-record``). About 2.8 to 5.2 ps then remain at FF in a flat
timing of either part. Time the processor flat, with each copy's netlist and
parasitics, before you rely on the timing models for hold.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 are clocked by ``core_clk``, and chain 15 is clocked by
``ahb_hclk`` and holds the flops of the AHB-Lite slave. Every scan flop
inverts its data, so a chain of an odd length inverts the pattern between
its ports. ``make views`` writes the order of every chain from ``scan_in``
to ``scan_out`` to ``mrc_scan.chains`` in the part's build folder, in the
same format for both parts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - 16 lanes
     - 32 lanes
   * - 0 to 14 (``core_clk``)
     - 947 or 948 flops
     - 1,143 or 1,144 flops
   * - 15 (``ahb_hclk``)
     - 668 flops
     - 668 flops
   * - Flops in the chains
     - 14,880
     - 17,825

The lengths come from the chain files of these layouts, and runs
``grade24-record`` and ``l33-record`` shifted a pattern through all 16
chains of each part. The chains are stitched by placement, so the order is
the part's and the release's own, and test patterns of one part or release
do not fit another.

In shift mode both clock ports run at 100 MHz with ``scan_en`` and
``scan_mode`` at 1, and ``scan_mode`` hands the core reset to the port. Tie
``scan_en`` and ``scan_mode`` low in functional mode.

AHB-Lite subset
---------------

The slave is a 4 KB window selected by ``ahb_hsel``. It takes NONSEQ and SEQ
transfers of one word and inserts no wait state. It answers a transfer to an
unmapped offset, and a write to a read-only register, with the two-cycle
ERROR response, and every other transfer with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Use
   * - ``HSEL``, ``HADDR[11:0]``, ``HTRANS``, ``HWRITE``, ``HSIZE``,
       ``HWDATA``, ``HREADY``
     - Inputs. ``HADDR[1:0]`` is ignored and writes of less than a word are
       ignored.
   * - ``HRDATA``, ``HREADYOUT``, ``HRESP``
     - Outputs. ``HREADYOUT`` is low only in the first cycle of an ERROR
       response, and ``HRESP`` is high in both of its cycles.
   * - ``HBURST``, ``HPROT``, ``HMASTLOCK``
     - Not used and not ports. Bursts are taken as single transfers.

A normal start after reset is:

#. write ``FRAME_ROWS``, ``PIXEL_SCALE`` and the eight rule registers
#. write ``CONTROL`` with enable and apply set
#. poll ``STATUS`` until bit 0 is 1 and bit 4 is 0, then send figures.

You need not wait for the thresholds, because an apply waits for the divider
itself.

Coming from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1 drove ``ahb_hreadyout`` and ``ahb_hresp`` with
constants and answered every transfer with OKAY. If your fabric was built
for them, change these:

* Connect ``ahb_hreadyout`` to the fabric's ``HREADY`` multiplexer and
  ``ahb_hresp`` to its ``HRESP`` multiplexer. A fabric that ties this
  slave's ready high or its response to OKAY loses the ERROR response.
* Expect clocked arcs from ``ahb_hclk`` to ``ahb_hreadyout`` and
  ``ahb_hresp`` in the timing models, where release 1.1 had none. In
  release 1.2 they were about 0.4 ns at SS against the 2.0 ns budget.
* Expect ``ID`` to read 0x0001_0110 (0x0001_0120 on the 32-lane part) rather
  than 0x0001_0010.

The Interface document, section Registers, lists the accesses that end in
ERROR and what the driver sees.

Streams
-------

The block takes one row of 2,048 pixels every 2,048/``LANES`` cycles while
records stay within the record-rate condition of the Interface document.
That is 128 cycles (106.6 ns) in the 16-lane part and 64 cycles (64.0 ns)
in the 32-lane part. Runs ``grade24-record`` and ``l33-record`` measured
128 and 64 cycles a row on the testbench's ``workload`` run.

The downstream defect merger aligns flags with the die-to-database image at a
fixed offset. While ``vio_ready`` is held high, the first record of a pixel
word is transferred 4 cycles after the word's stamp, at any record rate, in
both parts. The requirement allows 11. The stamp is carried in every record,
so the merger can check the offset itself. The offset is the same in cycles
in both parts, 3.3 ns at 833 ps and 4.0 ns at 1,000 ps.

The method reports every run shorter than its rule, including runs that a
layout reviewer would call corners. A convex corner of a filled region cuts
the diagonal through it into short runs, one of each length from 1 up to the
shorter side. Every one of them below the diagonal width threshold is
reported, and convex corners of a gap region give short diagonal space runs
in the same way. Filtering such records is left to the defect merger. The
stream carries at most one record a cycle, so a layout of many small figures
can produce more records than a row time has cycles, and then the row takes
longer (see the Interface document, section Throughput and latency). The
32-lane part reaches that point at half the records a row of the 16-lane
part.

Spare cells and metal-only changes
----------------------------------

The block carries groups of twelve spare cells, so that a functional fix can
be made in metal alone. Every design standard cell lies within 25 um
(Manhattan, centre to centre) of a complete group, and once a change has used
spares, within 25 um of an unused cell of each master. The Specification,
section Spare cells and decoupling fill, gives the mix, the grid and the delay
behind the distance. The spare map lists every spare cell with its instance,
master, group, role, x, y and orientation, and a ``used`` column names the
function of each spare once a change has used it. In each group a TIELOx1
drives the net ``spare_gNNN_tielo``, which holds every spare input but the
flop's clock, and every spare output is open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Spares
     - 16 lanes (``grade24-record``)
     - 32 lanes (``l33-record``)
   * - Groups
     - 118
     - 130
   * - Spare cells
     - 1,416
     - 1,560
   * - Used
     - none
     - none
   * - Farthest design cell from a complete group
     - 19.53 um
     - 20.15 um
   * - Share of the standard cells
     - 2.36 %
     - 2.08 %

Each part and release carries its own spares on its own layout, so take the
map of the layout that you change.

To use a spare in a metal-only change:

#. Start from the final database of the release, fill included, and take
   from the map the nearest unused cell of the master you need. A spare is
   unused while all its inputs are on the tie net. Prefer to connect to
   nets that are routed locally, because a branch off a net whose trunk runs
   on M6 or M7 can join it there and change those masks.
#. Cut each input that the new function uses off the group's
   ``spare_gNNN_tielo`` net and join it to the new logic. Inputs that you
   do not use stay on the tie net.
#. Join the spare's output to its loads, and cut them off their old driver.
#. Route new nets, and nets that lost a pin, in M2 to M5. Keep the wires of
   a net that only gains a load, so that the router adds a branch and
   leaves its upper layers alone. The change then stays off the reserved
   M6 and M7 tracks, and the M8 and M9 power grid stays untouched.
#. Leave the fill as it is and do not run the finishing stage again. Check
   that no cell moved, was added, removed or resized, that the router left
   no marker, and compare the wires of each mask layer with the release's.
#. List every used spare, with the net on each pin, in the change's usage
   list, which the spare check, the spare map and sign-off's frozen check
   read.

The current sources have no metal stage. At commit 205896d the metal stage
makes these steps for release 1.2 from its lists of used spares and moved
pins, and it can serve as the start of a later change.

Keep the wires short on a path near the worst slack. At SS, a NAND2xp5
driving 25 um to a spare NAND2xp5, which drives 25 um back to the loads,
adds about 101 ps (run ``spare-delay``). In the timing report by path class,
release 2.1 kept less than 101 ps in eight of its 14 path classes, among
them +15.4 ps on the figure inputs, +33.1 ps in the rest of the core and
+60.6 ps on the insertion loop (run ``grade21-record``). Release 2.2 keeps
less in seven, among them +41.3 ps on the insertion loop, +52.2 ps on the
figure inputs and +58.2 ps in the rest of the core, and sign-off gives it
+47.0 ps (run ``grade22-record``). Release 2.4 keeps less in eight, among
them +32.8 ps on the clock-gate enables, +35.7 ps from ``vio_ready`` and
+39.4 ps in the rest of the core, and sign-off gives it +38.5 ps (run
``grade24-record``). Release 3.3 keeps less in three: +66.1 ps on the
insertion loop, +83.4 ps on the clock-gate enables and +90.2 ps in the rest
of the core, and sign-off gives it +83.2 ps (run ``l33-record``).
On those paths a change fits only with a spare nearer than the 25 um reach,
which its own timing must show, or it needs new base layers.

The spare flop is an SDFHx1 with D, SI and SE on the tie net. Its clock is
already on the leaf of the nearest register, of ``core_clk`` or
``ahb_hclk``, and that leaf is often behind a clock gate. A clock leaf whose
registers keep less than 12.5 ps of hold slack carries no spare flop, so a
spare flop's clock can come from a leaf a little farther away. If the new
register needs another clock or a free-running one, move its CLK to a leaf
of that clock in the same change and run the skew check again. No ASAP7 scan
flop has a reset, so build any reset into the logic ahead of D with the
group's gates.

Unused spare flops are outside the scan chains. To put a used one into a
chain, the same metal change joins its SE to the scan enable net of a
neighbouring flop, takes the SI of one flop in the nearest chain of its clock
off its net, joins the spare's SI to that net and the spare's QN to the freed
SI. Choose the two chain neighbours on the spare's own clock leaf, so that
the shift path gains no clock skew. The chain is then one flop longer, and
because every scan flop inverts its data, the chain's inversion between its
ports flips with each flop added. The chain order file and the test patterns
must follow.

Hand-off views
--------------

``make views LEVEL=mrc_1200`` or ``make views LEVEL=mrc_l32`` builds every
view of a part from the routed database that sign-off checks, and ``make
signoff`` builds them before it runs the sign-off, which proves the committed
LEF, timing models and spare map equal to those it just built. The timing
models and the SDC carry the part's own core period. The committed views are
in ``views/`` (16 lanes) and ``views/mrc_l32/`` (32 lanes), and the built
ones in ``build/mrc_1200/views/`` and ``build/mrc_l32/views/``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - View
     - 16 lanes
     - 32 lanes
     - Contents
   * - GDS
     - ``build/mrc_1200/views/mrc.gds``
     - ``build/mrc_l32/views/mrc.gds``
     - The merged layout that sign-off judged. The SRAM macros are empty
       cells, as the kit ships no layout for them.
   * - LEF
     - ``views/mrc.lef``
     - ``views/mrc_l32/mrc.lef``
     - Outline, pins in the order above, M9 supply straps, obstructions with
       the reserved M6 and M7 tracks open
   * - Liberty
     - ``views/mrc_ss.lib``, ``views/mrc_ff.lib``
     - ``views/mrc_l32/mrc_ss.lib``, ``views/mrc_l32/mrc_ff.lib``
     - Timing models at SS (setup) and FF (hold), functional mode, each
       written with only its own corner loaded
   * - Netlist
     - ``build/mrc_1200/views/mrc.v``
     - ``build/mrc_l32/views/mrc.v``
     - Routed netlist with the scan chains stitched
   * - Scan chains
     - ``build/mrc_1200/views/mrc_scan.chains``
     - ``build/mrc_l32/views/mrc_scan.chains``
     - Flop order of every chain
   * - Spare map
     - ``views/mrc_spares.csv``
     - ``views/mrc_l32/mrc_spares.csv``
     - Every spare cell: instance, master, group, role, x, y, orientation
       and the function of a used one
   * - SPEF
     - ``build/mrc_1200/views/mrc_ss.spef``, ``_tt``, ``_ff``
     - ``build/mrc_l32/views/mrc_ss.spef``, ``_tt``, ``_ff``
     - Parasitics extracted at each corner
   * - SDC
     - ``build/mrc_1200/views/mrc_func_ss.sdc`` and five more
     - ``build/mrc_l32/views/mrc_func_ss.sdc`` and five more
     - Stand-alone constraints for each mode and corner

The 16-lane LEF is the same file from release 1.0 to release 2.4, and the
32-lane LEF is the same from release 3.0 to release 3.3. The 1.0 GHz grade's
other views build from commit 205896d.

The 1.0 GHz grade
-----------------

Releases 1.0 to 1.2 are the 16-lane part at 1.0 GHz, on the outline, pins,
reserved tracks and supply straps of the 16-lane part above. They build from
commits 0f552cc, eb80f39 and 205896d (tags ``v1.0`` to ``v1.2``) with the
sign-off configuration ``signoff/mrc.toml`` of those commits. A later
metal-only change of this grade starts from 205896d, whose map shows the 26
spares that its ERROR response uses. Its figures, from the whole sign-off
run ``closure-1`` (commit 9d61e1b) unless a run is named, are these:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - 1.0 GHz grade
   * - ``core_clk`` latency of the timing models at SS
     - 209.7 to 277.5 ps (``ahb_hclk`` 139.2 to 156.2 ps)
   * - ``core_clk`` latency of the timing models at FF
     - 131.2 to 171.3 ps (``ahb_hclk`` 86.4 to 95.7 ps)
   * - Setup at SS by port interface (run ``release-4``)
     - Figure inputs +137.1 ps, ``vio_ready`` +140.2 ps, stream outputs
       +228.9 ps (``vio_valid``), AHB-Lite +1,053.9 ps
   * - Worst setup slack at sign-off (run ``metal-record``)
     - +134.5 ps
   * - Hold at sign-off, both modes (run ``metal-record``)
     - +8.3 ps at FF and +26.1 ps at SS
   * - Static IR drop (estimate, run ``metal-record``)
     - 1.59 % on VDD and 1.57 % on VSS, at two SRAM macros
   * - Power at TT on ``workload`` (estimate, run ``metal-record``)
     - 60.7 mW, 51.2 mW of it in the SRAM macros
   * - Scan chains
     - 15 of 936 or 937 flops, and 668 in chain 15 (666 of the slave and,
       from release 1.2, the two spare flops of the ERROR response)
   * - Spares
     - 120 groups from release 1.1, 26 of the cells used in release 1.2

To move a channel from this grade to the 16-lane part at 1.2 GHz, constrain
``core_clk`` at 833 ps and keep the external delays of the ports. Take the
grade's own timing models, balance the chip's clock tree to them and time
the processor flat again for hold. Budget more power, because the switching
power of the logic and the SRAM macros rises with the clock. Take the new
scan order and spare map, because test patterns and metal changes of the
1.0 GHz grade do not fit the new layout. The pins, the outline, the reserved
tracks, the supply straps, the LEF abstract and ``ID`` stay the same.

Estimates
---------

The SRAM macros have abstract views with a typical timing view only, and
sign-off derates them by 10 %. Every timing figure of a path through an
SRAM, the timing models' SRAM arcs, the power figures and every IR figure
rest on these views or on the assumed macro powers, so they are estimates.
