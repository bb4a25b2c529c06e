Integration notes
=================

Dipladenia-MRC is one of the eight checker channels of the inspection image
processor, one for each sensor image channel. It is hardened flat and handed
to chip integration as a hard macro. These notes tell you how to place,
connect and time it. Formats, registers and protocol rules are in the
Interface document, and the floorplan, power grid and clock tree are derived
in the Specification.

The block comes in two speed grades with the same function, outline, pins
and pin order, so either drops into the same slot of the engine's floorplan.
The 1.0 GHz grade is releases 1.0 to 1.2, and the 1.2 GHz grade is release
2.0, which runs ``core_clk`` at 833 ps. Figures that name no run are the
1.0 GHz grade's, from the whole sign-off run ``closure-1`` (commit 9d61e1b)
or from the views that ``make views`` builds from the same layout. The
outline, pins, reserved tracks and supply straps hold for both grades.

Speed grades
------------

The 1.2 GHz grade is release 1.2's function built again from new base
layers for a core period of 833 ps at SS, 0.63 V and 100 C with 5 % OCV.
Every other target is the 1.0 GHz grade's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.0 GHz grade (releases 1.0 to 1.2)
     - 1.2 GHz grade (release 2.0)
   * - ``core_clk``
     - 1.0 ns
     - 833 ps
   * - ``ahb_hclk``, shift mode
     - 250 MHz, 100 MHz
     - 250 MHz, 100 MHz
   * - External delays of the ports
     - As under `Port timing`_
     - The same
   * - Row time at 16 lanes
     - 128 cycles, 128 ns
     - 128 cycles, 106.6 ns
   * - First record of a word, ``vio_ready`` high
     - 4 cycles after the stamp
     - 4 cycles after the stamp
   * - Macro power for IR
     - 4 mW and 2 mW
     - 4.8 mW and 2.4 mW
   * - Timing models, netlist, parasitics, scan order, spare map
     - Those of tag ``v1.2``
     - The grade's own
   * - ``ID``
     - 0x0001_0110 from release 1.2
     - 0x0001_0110

What you must change for the 1.2 GHz grade:

* Constrain ``core_clk`` with a period of 833 ps. The port budgets keep
  their external delays, so your constraints at the block's ports stay as
  they are.
* Take the grade's own timing models. The layout is new, so its clock
  latencies, arcs and slacks differ from release 1.2's. Balance the chip's
  clock tree to them and time the processor flat again for hold.
* Budget more power. The switching power of the logic and the SRAM macros
  rises with the clock, and the IR analysis takes the macros at 4.8 mW and
  2.4 mW. See `Power`_.
* Take the grade's own scan order and spare map. The chains and the spares
  are placed again on the new layout, so test patterns and metal changes of
  the 1.0 GHz grade do not fit it.

The pins, their order and layers, the outline, the reserved tracks, the
supply straps and the LEF abstract are the same, and so are the protocol,
the registers, the resets and the format of the scan order file. ``ID``
reads 0x0001_0110 in both grades, so software cannot tell them apart, and
the grade is given by the part's marking. Row time and latency are counted
in cycles, so the defect merger keeps its offset in cycles.

Outline and pins
----------------

The block is a rectangle of 244.08 by 153.36 um with its long edge south.
Place it in R0 only, since its pins and reserved tracks are not symmetric.
Its origin must lie a whole number of M6 and M7 track pitches (0.064 um) from
the chip's track origin, or the reserved tracks of the abstract miss the
chip's tracks.

All 320 signal pins sit on two edges. Each bus has bit 0 at its west or south
end.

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
merger connect without crossing. The LEF abstract gives every pin's shape.

Reserved tracks
---------------

Every fourth M6 and M7 track is left free over the whole block for the
engine's own top-level buses. On both layers the first track lies at
0.016 um (y on M6, x on M7) and the tracks repeat every 0.064 um, so the
reserved ones are 0.256 um apart: 599 run east to west on M6 and 954 run
south to north on M7. The block's routing, clock trunks and power vias stay
off them, which the routed-database report shows.

The LEF abstract obstructs M1 to M8 over the block, except that each reserved
M6 and M7 track has an opening 96 nm wide (the wire and its spacing on each
side) that runs across the block. A top-level router can lay its buses on
these tracks straight over the block. Route nothing else over the block
below M9.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide, running from y =
2.15 to 151.21 um. VDD has 24 straps from x = 4.16 um and VSS 23 from x =
9.28 um, each net every 10.24 um, so the rails alternate every 5.12 um. M8
and M9 carry power only, and signals use M1 to M7. Connect the chip's bumps
or grid to the M9 straps.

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
       fakeram7_256x32 in the 1.0 GHz grade, scaled with the clock to 4.8 mW
       and 2.4 mW in the 1.2 GHz grade
   * - Corner
     - Typical
   * - Limit
     - 3 % per rail, static

The 3 % is the block's own share, from its M9 pins to its cells. Drops at
different levels add, so the chip's budget must add the drop of its own grid
and package on top of the block's figure, and keep the sum within the chip's
limit. The macro powers are assumptions for abstract views, so every IR
figure is an estimate.

On that assumption the worst drop of the 1.0 GHz grade is 1.59 % on VDD and
1.57 % on VSS, at two SRAM macros (see the run record Static IR drop margin
from a denser M8 grid for where it sits). A bump map that leaves the block's
east edge more than about 15 um from a VDD bump column reads higher. Its
power estimate is 60.7 mW at TT on the testbench's ``workload`` run, 51.2 mW
of it in the SRAM macros (run ``metal-record``).

The 1.2 GHz grade has the same grid and is analysed on the same bumps and
corner with its own macro powers. Its switching current, and with it the
drop, rises with the clock, while leakage does not. Its worst drop is 1.91 %
on VDD and 1.89 % on VSS, again at two SRAM macros, and its power estimate is
72.9 mW at TT on the same ``workload`` run, 61.3 mW of it in the SRAM macros
(run ``grade-record``). A row then costs about the same energy in both grades,
7.77 nJ, in 106.6 ns instead of 128 ns.

Decoupling fill
~~~~~~~~~~~~~~~

From release 1.1 the rows hold the kit's DECAP cells in every gap of four
sites or more, in LVT and SLVT, and plain fillers only in the rest. The
release 1.1 layout (run ``eco-1``) holds 56,523 of them, about 146.5 pF
between VDD and VSS, or 3.9 fF/um2 over the block's area. The capacitance
is an estimate from the kit's transistor models at TT (run ``decap-tt``),
because the kit's views give none. The LEF abstract and the timing models
carry none of it either, and the block's static IR figures do not change
with it. No dynamic IR analysis of the block has been run, so if the chip's
own analysis counts on the block's decoupling, take it as this estimate,
spread over the rows. The 1.2 GHz grade is filled by the same rule on its
own layout and has its own count.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - What the chip provides
   * - ``core_clk``
     - The render engine's core clock, 1.0 GHz in the 1.0 GHz grade and
       1.2 GHz (833 ps) in the 1.2 GHz grade.
   * - ``ahb_hclk``
     - The AHB-Lite fabric clock, 250 MHz, asynchronous to ``core_clk``.
       The block needs no phase relation between them.
   * - ``core_rst_n``
     - Active low. Assert it at any time, and hold it low for at least two
       rising edges of a running ``core_clk``. The block synchronizes its
       release.
   * - ``ahb_hresetn``
     - Active low and released in step with ``ahb_hclk``, as AHB-Lite
       requires. The block uses it as a synchronous reset with no
       synchronizer, so it is timed as an AHB input.

Both clocks enter at their own ports, and the block has no divided or
generated clock. The block's own tree keeps the ``core_clk`` sinks (every
flop and SRAM clock pin) within 80 ps of each other at SS in both grades.
Balance the chip's tree to the latency of the timing models, which is
measured from the clock port with no driver on it, at a clock transition of
0 ps and a rising edge. In the 1.0 GHz grade it is:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock tree path at the port
     - SS
     - FF
   * - ``core_clk``
     - 209.7 to 277.5 ps
     - 131.2 to 171.3 ps
   * - ``ahb_hclk``
     - 139.2 to 156.2 ps
     - 86.4 to 95.7 ps

The shortest ``core_clk`` paths reach the SRAM clock pins, which the tree
clocks about 30 ps before the earliest flop to ease the macros' input hold.
The 1.2 GHz grade builds its tree again on its own layout in the same way.
Its timing models give, measured as above:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock tree path at the port
     - SS
     - FF
   * - ``core_clk``
     - 212.0 to 278.9 ps
     - 132.6 to 175.1 ps
   * - ``ahb_hclk``
     - 144.8 to 160.4 ps
     - 89.6 to 105.2 ps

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
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load. Both grades use the same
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

The time left inside the block shrinks with the period. At 833 ps a
stream input leaves 833 - 400 - 30 = 403 ps from the mean clock arrival for
its logic, and a stream output 833 - 450 - 30 = 353 ps for clock-to-output,
logic and wire, against 570 ps and 520 ps at 1.0 GHz. The AHB-Lite ports
keep 1,900 ps in both grades. The routed 1.2 GHz layout (run
``grade-record``, timing report by path class) meets them with this much to
spare at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - 1.0 GHz grade (``release-4``)
     - 1.2 GHz grade
   * - Figure inputs, worst ``fig_data[127]``
     - +137.1 ps
     - +60.4 ps
   * - ``vio_ready``
     - +140.2 ps
     - +77.9 ps
   * - Stream outputs
     - +228.9 ps (``vio_valid``)
     - +113.1 ps (``fig_ready``)
   * - AHB-Lite ports
     - +1,053.9 ps
     - +1,013.6 ps

The stream port registers of the 1.2 GHz grade are clocked within 10.2 ps of
the mean arrival, and its longest clock-to-pin delay of a stream output is
223.6 ps.

Every port is registered in the block, except ``vio_ready``. It drives the
output register's load and the read pointers of the record queues directly,
so drive it from a flop at the sink.

The stand-alone constraints of ``make views`` (one file for each mode and
corner) give these budgets as plain numbers against the clock ports, because
the mean arrival that they count from moves between corners.

Hold inside the block is worse in a flat timing of the processor than in the
block alone, by 4 to 6 ps on other ASAP7 blocks, since the top's parasitics
and clock arrivals replace the block's own. The block therefore keeps at
least 5 ps of hold at every corner in both grades. In the 1.0 GHz grade
sign-off gives 8.3 ps at FF and 26.1 ps at SS in both modes, so about 2 to
4 ps remain at FF in a flat timing. The routing stage mends every end to
11 ps on its own extracted wires, because sign-off's timer reads the delay
cells on the figure inputs up to 5 ps faster than the flow's (see the run
record Hold margin for the processor's flat timing). Time the processor
flat, with each copy's netlist and parasitics, before you rely on the timing
models for hold. In the 1.2 GHz grade sign-off gives 9.1 ps at FF and 25.5 ps
at SS in both modes (run ``grade-record``), so about 3 to 5 ps remain at FF in
a flat timing. Its routing stage also brings the SRAM inputs to 15 ps at
their flops, because sign-off reads them about 4 ps shorter than the flow.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chains 0 to 14 are clocked by ``core_clk``, and chain 15 is clocked by
``ahb_hclk`` and holds the flops of the AHB-Lite slave. Every scan flop
inverts its data, so a chain of an odd length inverts the pattern between
its ports. ``make views`` writes the order of every chain from ``scan_in``
to ``scan_out`` to ``build/views/mrc_scan.chains``, in the same format in
both grades.

In the 1.0 GHz grade chains 0 to 14 hold 936 or 937 flops each, and chain
15 holds 666 flops of the slave and, from release 1.2, the two spare flops
that the ERROR response uses, 668 in all. In the 1.2 GHz grade the two flops
of the ERROR response are ordinary flops of the slave, and every chain is
stitched again by placement on the new layout. The lengths come out the same,
936 or 937 flops in chains 0 to 14 and 668 in chain 15, but the order is the
new layout's, so take the order file of the grade's own views.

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
* Expect ``ID`` to read 0x0001_0110 rather than 0x0001_0010.

The Interface document, section Registers, lists the accesses that end in
ERROR and what the driver sees.

Streams
-------

The block is built with 16 lanes, so it takes one row of 2,048 pixels every
128 cycles while records stay within the record-rate condition of the
Interface document. That is 106.6 ns in the 1.2 GHz grade and 128 ns in the
1.0 GHz grade.

The downstream defect merger aligns flags with the die-to-database image at a
fixed offset. While ``vio_ready`` is held high, the first record of a pixel
word is transferred 4 cycles after the word's stamp, at any record rate. The
requirement allows 11. The stamp is carried in every record, so the merger
can check the offset itself.

The method reports every run shorter than its rule, including runs that a
layout reviewer would call corners. A convex corner of a filled region cuts
the diagonal through it into short runs, one of each length from 1 up to the
shorter side. Every one of them below the diagonal width threshold is
reported, and convex corners of a gap region give short diagonal space runs
in the same way. Filtering such records is left to the defect merger. Note
that a layout of many small figures can produce more records than the stream
carries in a row time of 128 cycles, and then the row takes longer (see the
Interface document, section Throughput and latency).

Spare cells and metal-only changes
----------------------------------

From release 1.1 the block carries groups of twelve spare cells, so that a
functional fix can be made in metal alone. Every design standard cell lies
within 25 um (Manhattan, centre to centre) of a complete group, and once a
change has used spares, within 25 um of an unused cell of each master. The
Specification, section Spare cells and decoupling fill, gives the mix, the
grid and the delay behind the distance. The spare map
``views/mrc_spares.csv`` lists every spare cell with its instance, master,
group, role, x, y and orientation, and its ``used`` column names the
function of each spare that a change has used. In each group a TIELOx1
drives the net ``spare_gNNN_tielo``, which holds every spare input but the
flop's clock, and every spare output is open.

Each grade carries its own spares on its own layout, so take the map of the
grade that you change. In the 1.2 GHz grade every spare is unused. A change
of the 1.0 GHz grade starts from release 1.2 (tag ``v1.2``), whose map shows
the 26 spares that its ERROR response uses.

To use a spare in a metal-only change:

#. Start from the final database of the release, fill included, and take
   from the map the nearest unused cell of the master you need. A spare is
   unused while all its inputs are on the tie net. Prefer to connect to
   nets that are routed locally: a branch off a net whose trunk runs on M6
   or M7 can join it there and change those masks.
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

At tag ``v1.2`` the metal stage makes these steps for release 1.2 from its
lists of used spares and moved pins, and it can serve as the start of a
later change of the 1.0 GHz grade. The current sources have no metal stage.

Keep the wires short on a path near the worst slack. At SS, a NAND2xp5
driving 25 um to a spare NAND2xp5, which drives 25 um back to the loads,
adds about 101 ps (run ``spare-delay``). The 1.0 GHz grade's worst setup
slack was +134.8 ps (run ``release-2``). The 1.2 GHz grade keeps +38.4 ps,
on the insertion loop, and six of its path classes keep less than 101 ps (see
the Specification, section Spare cells and decoupling fill). On those paths
a change fits only with a spare nearer than the 25 um reach, which its own
timing must show, or it needs new base layers.

The spare flop is an SDFHx1 with D, SI and SE on the tie net. Its clock is
already on the leaf of the nearest register, of ``core_clk`` or
``ahb_hclk``, and that leaf is often behind a clock gate. If the new
register needs another clock or a free-running one, move its CLK to a leaf
of that clock in the same change and run the skew check again. No ASAP7
scan flop has a reset, so build any reset into the logic ahead of D with the
group's gates. In the 1.2 GHz grade a clock leaf whose registers keep less
than 12.5 ps of hold slack carries no spare flop, so a spare flop's clock
can come from a leaf a little farther away.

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

``make views`` builds every view from the routed database that sign-off
checks, and ``make signoff`` builds them before it runs the sign-off, which
proves the committed LEF, timing models and spare map equal to those it just
built. The current sources build the 1.2 GHz grade's views, with the core
clock at 833 ps in the timing models and the SDC. The 1.0 GHz grade's views
build from tag ``v1.2``. The LEF is the same file in both.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - Path
     - Contents
   * - GDS
     - ``build/views/mrc.gds``
     - The merged layout that sign-off judged. The SRAM macros are empty
       cells, as the kit ships no layout for them.
   * - LEF
     - ``views/mrc.lef``
     - Outline, pins in the order above, M9 supply straps, obstructions with
       the reserved M6 and M7 tracks open
   * - Liberty
     - ``views/mrc_ss.lib``, ``views/mrc_ff.lib``
     - Timing models at SS (setup) and FF (hold), functional mode, each
       written with only its own corner loaded
   * - Netlist
     - ``build/views/mrc.v``
     - Routed netlist with the scan chains stitched
   * - Scan chains
     - ``build/views/mrc_scan.chains``
     - Flop order of every chain
   * - Spare map
     - ``views/mrc_spares.csv``
     - Every spare cell: instance, master, group, role, x, y, orientation
       and the function of a used one
   * - SPEF
     - ``build/views/mrc_ss.spef``, ``_tt``, ``_ff``
     - Parasitics extracted at each corner
   * - SDC
     - ``build/views/mrc_func_ss.sdc`` and the other five
     - Stand-alone constraints for each mode and corner

Estimates
---------

The SRAM macros have abstract views with a typical timing view only, and
sign-off derates them by 10 %. Every timing figure of a path through an
SRAM, the timing models, the power figure and every IR figure rest on these
views or on the assumed macro powers, so they are estimates.
