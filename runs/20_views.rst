Hand-off views of the routed block
==================================

The block is handed to chip integration as a GDS, a LEF abstract, Liberty
timing models, the netlist, parasitics and constraints. ``make views`` builds
all of them from the final layout in ``build/flow`` (``VIEWS_RESULTS``
names another folder) into ``build/views``, in about one minute, and
``make signoff`` now builds them after the GDS and before the sign-off run.
The figures below come from ``make views`` at a3bdc46 on the layout that
``make gds`` built at 009e815. Its DEF is byte for byte the one of the last
whole sign-off's clean rebuild.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - View
     - File in ``build/views``
     - Built by
   * - GDS
     - ``mrc.gds``
     - copy of the merged ``6_final.gds``
   * - Netlist
     - ``mrc.v``
     - copy of ``6_final.v``, scan stitched, without taps and fillers
   * - LEF
     - ``mrc.lef``
     - ``scripts/write_lef.py`` from the final DEF and the kit's technology LEF
   * - Liberty
     - ``mrc_ss.lib``, ``mrc_ff.lib``
     - ``write_timing_model`` in ``flow/views.tcl``, one corner a session
   * - SPEF
     - ``mrc_ss.spef``, ``mrc_tt.spef``, ``mrc_ff.spef``
     - ``extract_parasitics`` with the kit's rules, in the same sessions
   * - SDC
     - ``mrc_func_ss.sdc`` to ``mrc_shift_ff.sdc``, one a mode and corner
     - ``write_sdc`` in ``flow/views_sdc.tcl``, one mode and corner a session

The LEF and both models are committed in ``views/``, and three
``[[rebuilt]]`` entries in the sign-off configuration compare them with the
views built from the layout under judgement. ``make views-update`` copies
them after a new layout. Every writer gives the same bytes for the same
layout. Two builds into fresh folders, and a third from the prebuilt layout
in another folder, gave identical LEF, Liberty and SDC files.

LEF abstract
------------

The macro ``mrc`` is ``CLASS BLOCK``, 244.08 x 153.36 um, with its origin
at the die's lower left corner and no symmetry, so it is placed in R0 only.
Every signal pin is the DEF's own shape, 24 x 84 nm at the die edge. The
pins are listed in the order of the Specification, section Pins.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 52 24

   * - Edge
     - Layer
     - Pins
     - Order
     - Centres
   * - south
     - M5
     - 196
     - from the west: ``fig_data[0]`` to ``fig_data[127]``, ``fig_valid``,
       ``fig_ready``, ``vio_data[0]`` to ``vio_data[63]``, ``vio_valid``,
       ``vio_ready``
     - x 4.140 to 239.916 um, 1.200 to 1.248 um apart
   * - west
     - M4
     - 124
     - from the south: ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``, ``scan_en``, ``scan_mode``, ``core_rst_n``,
       ``core_clk``, ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``,
       ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready``, ``ahb_hrdata``, ``ahb_hreadyout``,
       ``ahb_hresp``, each bus from bit 0
     - y 4.140 to 103.836 um, 0.768 to 0.816 um apart

The two clock pins carry ``USE CLOCK``, taken from their nets in the DEF.
The supply pins are the M9 straps of the grid, 1.6 um wide from y 2.151 to
151.209 um: ``VDD`` on 24 straps from x 4.16 um and ``VSS`` on 23 straps
from x 9.28 um, each every 10.24 um, so the rails alternate every 5.12 um.

M1 to M5 and M8 are obstructed over the whole block, except the pin shapes
and their spacing on M4 and M5, so a pin is reached on its own layer from
outside the die. M6 and M7 are obstructed except on the reserved tracks,
every fourth track of the kit's grid counted from the first, as the
manufacturability rules reserved them. Each opening is the track's wire
width plus the layer's spacing on each side (96 nm) and runs across the
whole block.

===== ========== =========== ============== ========
Layer Direction  First track Reserved       Openings
===== ========== =========== ============== ========
M6    horizontal y 0.016 um  every 0.256 um 599
M7    vertical   x 0.016 um  every 0.256 um 954
===== ========== =========== ============== ========

The track pitch on both layers is 0.064 um. The openings fall on the chip's
tracks only where the block's origin lies a whole number of 0.064 um pitches
from the chip's M6 and M7 track origin. OpenROAD's abstract writer
(``write_abstract_lef``), tried on this layout, covers all of M6 and M7
with one rectangle in both of its modes, hence the script.

Timing models
-------------

Each model is written in a session with only its corner's Liberty, its
corner's extracted parasitics and the functional constraints, read with the
``set_driving_cell`` lines skipped for the clock ports. The models came out
byte for byte the same with the drivers left in, since their tables are
indexed by the transition at each port. The header of each file names
``flow/views.tcl`` and marks every figure as an estimate, since the SRAM
macros have abstract views with a typical timing view only.

The clock tree paths give the latency that the top needs for balancing. The
table gives them at a clock transition of 0 ps, rising edge, and the mean
register arrival from the same sessions. Without the port driver the mean
lies 23.8 ps (SS) and 9.0 ps (FF) below the figure with it, 311.6 and
189.1 ps, which the sign-off report gives as 312.6 and 190.4 ps.

================================== ============ ============
Latency at the clock port          SS           FF
================================== ============ ============
``core_clk`` clock tree path       154.2 to     102.9 to
                                   311.4 ps     195.2 ps
``core_clk`` mean register arrival 287.8 ps     180.1 ps
``ahb_hclk`` clock tree path       135.2 to     82.5 to
                                   149.9 ps     90.3 ps
``ahb_hclk`` mean register arrival 142.1 ps     86.3 ps
================================== ============ ============

The shortest ``core_clk`` path reaches the SRAM clock pins, which are
clocked ahead of their flops on purpose. Some port arcs, at 0 ps
transitions, the worse of the rising and falling data edge, and the
output's late arc at a 5.76 fF load:

==================== ================= ================= =================
Port                 Arc               SS                FF
==================== ================= ================= =================
``fig_valid``        setup / hold      46.6 / 202.5 ps   0.8 / 138.7 ps
``vio_ready``        setup / hold      82.9 / 223.2 ps   24.9 / 146.1 ps
``fig_data[100]``    setup / hold      -113.7 / 204.6 ps -89.3 / 141.9 ps
``ahb_hwdata[3]``    setup / hold      538.8 / 17.4 ps   275.2 / 19.2 ps
``vio_valid``        clock to output   485.5 ps          283.5 ps
``vio_data[5]``      clock to output   407.3 ps          242.0 ps
==================== ================= ================= =================

The setup and hold arcs hold the 5 % early and late derates of the
constraints, while the clock-to-output and clock tree arcs are nominal, so
the top applies its own 5 % cell and net derates and no check derate. The
model check below confirms that reading.

Constraints
-----------

The mode constraints count port delays from the register whose clock
arrival lies nearest the mean, through the sign-off helper. The written
constraints name that register's clock pin (``-reference_pin``), so they
stand alone and source nothing. One file per mode could not serve every
corner. A register nearest the mean at all three corners moved the SS port
slacks by -11.4 to +9.4 ps against sign-off's own choice at SS, and the SS
register moved the FF port slacks by -7.1 to +7.9 ps, although the first
lay within 0.1 ps of the mean at each corner and the second within 1.1 ps
at FF. The difference comes from the clock path that each register shares
with the port's register. So each mode has one file a corner, written in a
session with that corner alone, as sign-off times it, and each header gives
the mean arrival at its corner.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Check
     - Result
     - Self-test
   * - ``make lef-check``
     - 14 passed: outline, pin names, sides, order on both edges, positions,
       supply pins, the 599 and 954 openings, nothing else open on M1 to M8,
       and none of the layout's 97,030 M6 and M7 shapes in an opening
     - ``make lef-check-selftest``: two figure bits swapped, one M7 track
       closed, an M6 obstruction cut open and the outline 1 um taller fail
       exactly their five items
   * - Constraints, in fresh sessions
     - the worst slacks and the slacks of 318 ports equal the mode
       constraints' at SS, TT and FF in both modes
     - ``make views-sdc-selftest``: ``fig_valid`` 10 ps later fails
   * - Models against the flat layout
     - 317 ports within 1.02 ps at SS (``scan_out[8]``) and 0.59 ps at FF
       (``fig_ready``), limit 2 ps
     - ``make views-model-selftest``: ``vio_valid`` 10 ps later fails
   * - ``[[rebuilt]]``
     - 3 of 3 equal (``signoff run --only rebuilt``)
     - a LEF pin moved by 2 nm and one model value 10 ps larger, by hand,
       failed 2 of 3

The model check times every port from the clock edge at the block's clock
port, once in the flat layout and once with the model in a wrapper of the
same ports, and both with the constraints' derates. The remaining
difference is the interpolation of the model's output tables between loads.

``make signoff`` was run twice without a whole sign-off. With
``SIGNOFF_ARGS=--only rebuilt`` the build stages found nothing to do, the
views and the LEF check passed, and the summary named one layout for all
three readers::

    LAYOUT   views          build/flow, 6_final.{def,odb,v,gds} content cbb51066b9c71f89
    LAYOUT   sign-off       build/flow, 6_final.{def,odb,v,gds} content cbb51066b9c71f89
    LAYOUT   routed report  build/flow, 6_final.{def,odb,v,gds} content cbb51066b9c71f89
    PASS     layout         sign-off, routed report and views read one layout

With the sign-off command replaced by ``echo`` and the views pointed at a
copy whose netlist differed, the summary gave ``FAIL layout``.

Parasitics and what was not checked
-----------------------------------

The views use the router's extraction with the kit's rules, while sign-off
extracts with OpenROAD's. The router's parasitics have 10 % more
capacitance on the median net. On them the functional mode at SS gives a
worst setup slack of 134.6 ps and hold of 11.0 ps, against 131.0 ps and
10.7 ps in sign-off, and a mean ``core_clk`` arrival 1.0 ps lower. Read
with sign-off's parasitics the same session gives 130.7 ps, 10.3 ps and
312.5 ps, so the timers agree and the extraction makes the difference. The
three SPEF files hold the same extraction, since the kit has one rule set.

Not checked: no top was placed or routed against the abstract, so the
96 nm openings rest on the kit's width and spacing rules, not on a routed
bus. The LEF has no antenna data (the kit has no antenna rules). The models
cover the functional mode only, no power, and their arcs rest on the
typical SRAM views. The model check used an ideal clock at the port and the
constraints' 5 fF load, not a chip's clock tree. The GDS and netlist are
copies and are judged by sign-off, not here. The committed views describe
this layout. After the closure run changes the clock tree or the grid,
``make views-update`` must be run and its result committed, or the
``[[rebuilt]]`` check fails.
