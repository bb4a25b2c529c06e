Spare cells and decoupling fill for release 1.1
================================================

Release 1.1 adds groups of spare cells to the routed layout and fills the
rows with decoupling cells ahead of plain fillers. Before the final run, two
estimates were made for the plan: the delay of a spare gate and its wire at
SS, behind the 25 um distance (run ``spare-delay``), and the capacitance of
the kit's decoupling cells at TT (run ``decap-tt``). Neither ran the flow or
the sign-off, and neither made a layout, so neither is in the runs table.
The counts come from the prototype run of the ECO stage (``eco-proto``).

Spare gate and wire at SS
-------------------------

A small netlist was timed with OpenSTA 3.1.0 (``sta``) on the kit's SS
Liberty in LVT (``asap7sc7p5t_INVBUF_LVT_SS_nldm_220122`` and
``asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120``). Each gate under test is driven
by a BUFx2 from an input with a 10 ps transition, and its output net ends in
the A pins of two NAND2xp5 (0.48 fF each at SS). The wire is written as a
SPEF of 20 equal segments with the kit's signal wire RC
(``set_wire_rc -signal``: 0.0323151 kohm and 0.173323 fF a um), so 25 um is
0.81 kohm and 4.33 fF, and both loads sit at the far end. The timer reduces
the wire itself, so the gate delay sees the wire's effective load and the
wire delay is the timer's, not a hand formula. Its wire delays agree within
0.3 ps with an Elmore sum (half the wire's RC plus its resistance times the
two loads), which gives 2.5 ps at 25 um and 8.5 ps at 50 um.

Each spare stage alone, worst of rise and fall::

    NAND2xp5    0 um  gate  14.7  wire  0.0  to load pin  14.7  slew there  23.5  through load gate  22.0 ps
    NAND2xp5   25 um  gate  46.7  wire  2.6  to load pin  49.3  slew there 101.8  through load gate  61.3 ps
    NAND2xp5   50 um  gate  77.1  wire  8.8  to load pin  85.9  slew there 185.0  through load gate 100.2 ps
    INVx2       0 um  gate   7.9  wire  0.0  to load pin   7.9  slew there   9.3  through load gate  13.9 ps
    INVx2      25 um  gate  18.2  wire  2.6  to load pin  20.7  slew there  35.9  through load gate  28.6 ps
    INVx2      50 um  gate  26.5  wire  8.5  to load pin  35.0  slew there  67.8  through load gate  43.1 ps
    BUFx4       0 um  gate  28.3  wire  0.0  to load pin  28.3  slew there  13.4  through load gate  36.9 ps
    BUFx4      25 um  gate  34.0  wire  2.6  to load pin  36.5  slew there  26.2  through load gate  47.5 ps
    BUFx4      50 um  gate  37.3  wire  8.2  to load pin  45.3  slew there  46.5  through load gate  59.0 ps

A spare that a change puts into an existing path costs more than its own
stage, because the old driver must now drive the wire to the spare. A
second netlist times that case: the old driver runs a wire to the spare,
the spare runs a wire of the same length back to the two loads, and the
figure is compared with the old driver at its loads::

    NAND2xp5 driving its loads, no spare       at the load outputs   41.4 ps, added    0.0 ps, slew at the loads  23.5 ps
    NAND2xp5, 25 um, spare NAND2xp5, 25 um     at the load outputs  142.1 ps, added  100.7 ps, slew at the loads 111.0 ps
    NAND2xp5, 25 um, spare INVx2, 25 um        at the load outputs  118.9 ps, added   77.5 ps, slew at the loads  55.8 ps
    NAND2xp5, 25 um, spare BUFx4, 25 um        at the load outputs  125.2 ps, added   83.8 ps, slew at the loads  29.1 ps
    NAND2xp5, 50 um, spare NAND2xp5, 50 um     at the load outputs  232.3 ps, added  190.9 ps, slew at the loads 205.3 ps
    NAND2xp5, 50 um, spare BUFx4, 50 um        at the load outputs  182.9 ps, added  141.5 ps, slew at the loads  51.7 ps
    INVx2 driving its loads, no spare          at the load outputs   35.4 ps, added    0.0 ps, slew at the loads   9.3 ps
    INVx2, 25 um, spare INVx2, 25 um           at the load outputs   79.3 ps, added   43.8 ps, slew at the loads  39.1 ps

The block's worst setup slack at SS is +134.8 ps (runs ``closure-1`` and
``release-2``). At 25 um each way the weakest pair, a NAND2xp5 driving a
spare NAND2xp5, adds 101 ps and still fits under the worst path. At 50 um
the same change adds 191 ps, and 142 ps even through the spare BUFx4, so it
would not. Most of the cost is the small gates charging the wire, not the
wire's own RC, which is 2.6 ps at 25 um. This is why the plan holds every
cell within 25 um of a group and why each group carries a BUFx4.

These figures carry no OCV derate (5 % would add about 5 ps to the 101 ps)
and no crosstalk. Reading the SIMPLE library prints the kit's own warnings
1212 (a timing group on an output port), which do not touch the cells used
here. The netlists and their SPEF were made by a short script outside the
repository, since every change is timed on its own layout anyway.

Decoupling capacitance at TT
----------------------------

The kit's CDL netlists (``asap7sc7p5t_28_L.cdl`` and ``_SL.cdl``) give each
DECAP cell as two cross-coupled transistors: an NMOS whose gate the PMOS
holds at VDD and a PMOS whose gate the NMOS holds at VSS. Each device has
3 fins in DECAPx1, 6 in x2, 12 in x4, 18 in x6 and 30 in x10, at L = 20 nm.
The ten cells were simulated in ngspice-45 with the kit's BSIM-CMG model
(``models/osdi/bsimcmg.osdi``, loaded by ``osdi`` in ``.spiceinit``) and the
TT card ``models/ngspice/7nm_TT.pm``, at 0.7 V and 25 C. The devices were
renamed to start with N for the OSDI model, and the CDL's ``w`` was dropped,
since BSIM-CMG sizes a device by its fins. The operating point came out in
the intended state (NMOS drain at 3.6 nV, PMOS drain at 0.7 V).

The VDD-VSS capacitance was read in two ways: from the imaginary part of the
supply current in an AC analysis, and from the charge taken in a transient
step of the supply from 0.70 to 0.71 V, less the leakage. The two agree
within 0.2 %, and the AC figure is flat to 0.01 % from 100 MHz to 1 GHz
(it falls by about 1 % at 16 GHz). AC figures at 1 GHz:

================ ========== ======= ============ ============ ===============
Cell             Width      Fins    C, LVT       C, SLVT      Leakage, LVT
================ ========== ======= ============ ============ ===============
DECAPx1          0.216 um   3       0.402 fF     0.406 fF     3.3 pA
DECAPx2          0.324 um   6       0.803 fF     0.813 fF     6.5 pA
DECAPx4          0.540 um   12      1.607 fF     1.625 fF     12.8 pA
DECAPx6          0.756 um   18      2.410 fF     2.438 fF     19.4 pA
DECAPx10         1.188 um   30      4.017 fF     4.063 fF     32.1 pA
================ ========== ======= ============ ============ ===============

SLVT cells leak about 30 % more (4.2 pA for DECAPx1, 43.0 pA for DECAPx10).
The capacitance is about 0.134 fF for each fin of the pair, and 12.5 fF/um2
in DECAPx10 against 6.9 fF/um2 in DECAPx1.

With the prototype's fill (``eco-proto``, counts per master in LVT and
SLVT), the total is:

================ ================ =========== ===========
Master           Cells (L / SL)   Area        C
================ ================ =========== ===========
DECAPx10         27,326 / 162     8,817 um2   110.4 pF
DECAPx6          7,159 / 39       1,469 um2   17.3 pF
DECAPx4          5,391 / 26       790 um2     8.7 pF
DECAPx2          9,338 / 38       820 um2     7.5 pF
DECAPx1          7,151 / 29       419 um2     2.9 pF
Total            56,659           12,315 um2  146.9 pF
================ ================ =========== ===========

The fill leaks about 1.18 uA at TT, 0.82 uW at 0.7 V, against the 60.7 mW
of the power estimate, which leaves it out. For scale, the logic outside
the SRAM macros switches about 19 pF a cycle (9.5 mW of that estimate at
0.7 V and 1 GHz, run ``closure-1``), so the fill holds about seven and a
half times as much.

These are estimates from the kit's transistor models at TT. The netlist is
the schematic one, without the cell's own wiring, and other corners and
temperatures were not run. Loading the TT card prints that the OSDI model
ignores four of its parameters (``version``, ``coremod``, ``capmod`` and
``nseg``). The deck was generated from the CDL in a temporary folder and is
not kept.

Prototype counts
----------------

The counts in the Specification, section Spare cells and decoupling fill,
are those of ``eco-proto``: 99 groups of 12, so 1,188 spare cells (about
1.9 % of the standard cells), 56,659 decoupling cells (12,315 um2) and
52,955 plain fillers (1,096 um2). They stand there in place of the release
figures, and the final run of release 1.1 will replace them, with the
capacitance total recomputed from its own counts and the figures above.
This record did not rerun ``eco-proto``.

Not run: the flow, the ECO stage, the spare check and the sign-off. No
dynamic IR analysis was made, since the plan includes none, and the skew
check has not yet seen the spare flops on the clock leaves.
