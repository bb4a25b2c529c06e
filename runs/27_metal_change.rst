Metal-only change for release 1.2
=================================

Release 1.2 adds the AHB-Lite ERROR response and the metal revision field
on the release 1.1 layout, with spare cells and metal alone. These runs made
and routed the change with ``flow/metal_eco.tcl`` on the final database of a
build whose ``6_final.def`` equals release-3's byte for byte
(``make base-check``: ``6_final.def: OK``).

Function first
--------------

Before any routing, the planned connections were simulated on the 1.1
netlist: 8,192 vectors, every word offset eight times with random AHB
controls, reset and register state. The new ``error_request``,
``error_second`` next state, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata[8]`` next value matched the changed RTL's equations on every
vector. Sign-off's ``equiv`` and ``rtl`` checks on the first routed change
(an early form of ``metal-scratch``) then proved all 100 outputs and 14,720
registers equal to the resynthesized changed RTL and to the changed RTL, and
``structure`` passed with the constant-output entry for the two ports
removed.

Router range
------------

The first run gave the detailed router M5 as its top layer, to keep the
change low. The router then took every net with wires on M6 or M7 as out of
range::

    [WARNING DRT-9675] 5544 nets have wire above the top routing layer and are routed anew.
    [WARNING DRT-9910] 15838 violations are left after 1 rounds; this call does not close the route.

The stage stopped on the violations and wrote nothing. The router's range
stays M2 to M7 since then, and the change's own nets get M2 to M5 as a
per-net range and in the global routes.

Masks
-----

Each routing after that closed with no router marker, no antenna violation
and no cell changed (174,132 cells, fill included). ``scripts/layer_changes.py``
compared each result with the 1.1 final DEF:

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 24

   * - Run
     - Routing
     - Masks
     - Changed layers
   * - ``metal-scratch``
     - every touched net's wires removed and routed again in M2 to M5
     - 13
     - M1 to M7, V1 to V6
   * - ``metal-keep``
     - nets that only gain loads keep their wires, with their own range
     - 11
     - M1 to M6, V1 to V5
   * - ``metal-1``
     - also the low-offset decode taken from the inverted address bits
       beside the read select, not from the address nets
     - 9
     - M1 to M5, V1 to V4
   * - ``metal-m4``
     - as ``metal-1`` with new nets held to M2 to M4
     - 9
     - M1 to M5, V1 to V4

In ``metal-scratch`` the nets that had trunks on M6 and M7 (``_027195_``,
the address bits, both scan-enable nets) lost them and came back lower,
which changes M6 and M7 although no new wire uses them. Keeping the wires of
nets that only gain loads left two of them, the address bits ``net2967`` and
``net2968``, whose new branch joined their M6 trunk (``metal-keep``). The
AOI22 that read the address bits was replaced by an OAI22 on the local
inverted bits ``_026759_``, ``_026760_`` and ``_026761_`` and a NOR2, one
gate more, and the change came down to M5 (``metal-1``). Holding the new nets
to M4 still changed M5 and V4 on nine nets whose branches join existing M5
wires, so it saved nothing, and the wider range was kept.

``metal-1``'s report (``build/route/reports/7_metal_layers.rpt``)::

    nets added: 26
    nets removed: 0
    nets rerouted: 30
    layer  shapes  nets
    M1        183    54
    V1        183    54
    M2        653    56
    V2        195    52
    M3        494    52
    V3        110    35
    M4        332    35
    V4        102    18
    M5        156    18
    changed layers: 5 metal (M1 M2 M3 M4 M5), 4 via (V1 V2 V3 V4), 9 masks

Timing
------

The stage's own timing (functional mode, extracted wires) of ``metal-1``::

    metal: ss wns 120.4 -> 120.4 ps, worst hold 27.6 -> 27.6 ps
    metal: ff wns 337.3 -> 337.3 ps, worst hold 9.5 -> 9.5 ps
    metal: ahb_hreadyout                        setup 1628.4 ps, hold 112.4 ps
    metal: ahb_hresp                            setup 1619.4 ps, hold 114.8 ps
    metal: spare_g038_flop/D                    setup 1387.4 ps, hold 38.0 ps
    metal: spare_g041_flop/D                    setup 1690.2 ps, hold 32.4 ps
    metal: u_regs.ahb_hrdata[8]$_SDFF_PP0_/D    setup 761.0 ps, hold 55.6 ps

The slacks of a pin are the worst over both corners. Hold into the two new
flops needed no spare buffer.

Scan
----

The stage wrote ``7_metal.chains`` with chain 15 at 668 flops, and the scan
shift simulation of the ``metal-1`` netlist passed::

    scan_shift_tb: 16 passed, 0 failed
    PASS  scan shift through all 16 chains

Reach and the final routing
---------------------------

The spare check of the ``metal-1`` layout failed its reach item. That run
took every NAND2, NOR2 and AOI22 of groups g037, g038 and g039, beside the
register slave, and the nearest unused ones then lay further than 25 um
from 141 design cells::

    FAIL  group reach  ... worst by master ... NAND2xp5 29.24, NOR2xp67 28.97, AOI22xp5 28.65 ...;
          141 beyond 25 um, first _058729_ for NAND2xp5

The response NAND2, the ``ahb_hresp`` driver and the error request AOI22
moved to group g041 and the read error NOR2 to g042, 19 um east. Computed
on the 1.1 layout with the new list, the worst distances fell to 23.33 um
(NAND2), 23.17 um (NOR2) and 22.52 um (AOI22). Routed that way, the read
data enable ``_028638_``, a net that keeps its wires, took its new 20 um
branch to g042 on M6 (11 masks). The stage now also holds a net that keeps
its wires to M2 to M5 when those wires lie there already, and run
``metal-2`` came back to 9 masks::

    metal: 53 nets held to M2-M5, 4 keep wires above it
    metal: 174132 cells unchanged, 26 nets added, 32 nets rerouted
    metal: 0 rule markers on the layout, 0 between supply vias and reserved-track obstructions
    metal: ss wns 120.4 -> 120.4 ps, worst hold 27.6 -> 27.6 ps
    metal: ff wns 337.3 -> 337.2 ps, worst hold 9.5 -> 9.5 ps
    metal: ahb_hreadyout                        setup 1623.0 ps, hold 114.9 ps
    metal: ahb_hresp                            setup 1614.4 ps, hold 107.6 ps
    metal: spare_g038_flop/D                    setup 1320.1 ps, hold 66.1 ps
    metal: spare_g041_flop/D                    setup 1689.4 ps, hold 34.1 ps
    metal: u_regs.ahb_hrdata[8]$_SDFF_PP0_/D    setup 760.9 ps, hold 55.6 ps
    changed layers: 5 metal (M1 M2 M3 M4 M5), 4 via (V1 V2 V3 V4), 9 masks

``metal-2`` is the release 1.2 change.

Mutants in the changed lines
----------------------------

Sign-off's default mutant draw put one mutant into the lines that the patch
changes in ``mrc_regs.sv`` (line 149 of the patched file), and the testbench
caught it. Two draws from a configuration that left every module but the
register file free of mutants followed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Caught
     - Control logic
     - Changed lines
   * - ``mutants-regs-1``
     - 28 of 30
     - 20 of 20
     - 11 of 11
   * - ``mutants-regs-2``
     - 26 of 30 (2 proved equivalent)
     - 20 of 20
     - 7 of 7

They hit patched lines 141, 142, 146, 148, 149, 153, 164 and 174. No draw
reached lines 138, 162, 166 to 170, 175 or 448; faulty copies of each,
made by hand, were caught by the ERROR checks. The survivors lie in release
1.1's register logic (the acknowledge edge detector, ``snap_take_next`` and
the clear flag's hold, whose effect depends on handshake latency) and in
the top level (the front end's configuration valid held at 1), and are
listed as open.

Not checked here
----------------

The layer counts compare DEF routing statements, so a wire that the router
redrew in the same place counts as unchanged, and one moved by a single track
counts as changed on its layer. Sign-off's own figures for the change come
from the release runs.
