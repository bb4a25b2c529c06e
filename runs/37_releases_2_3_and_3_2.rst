Releases 2.3 and 3.2
====================

Release 3.2 brings the 32-lane part's logic from 16.48 to 13.08 mW on the
whole ``workload`` run at TT, against a goal of at most 14.8 mW, with the
same function, pins, outline and LEF abstract as 3.1. Release 2.3 is the
16-lane grade built again from the same RTL at 833 ps, on release 2.2's
outline, pins and pin order. Power is sign-off's power check throughout:
the whole run in mode ``func`` at TT, the macros' power as the limits state
it, and ``logic_power_mw`` = ``power_mw - macro_power_mw``. Every figure
that includes the macros is an estimate.

Where the power goes
--------------------

``scripts/power_groups.py`` groups the ``power/instances.tsv`` of each power
run by the final netlist and the run's pin activity. "Before" is a clean
rebuild of 1432847 at each level with ``THREADS=8`` (run
``before-activity``; at 32 lanes it gave run ``base-power``'s 68.05 mW to
the last digit), "after" is run ``power-record`` at 32 lanes and run
``grade23-record`` at 16 lanes.

========================================= ======== ======== ======== ========
Group (mW, ``workload`` at TT)            3.1      3.2      2.2      2.3
========================================= ======== ======== ======== ========
Registers, scan array                     4.971    3.574    3.003    2.267
Registers, reporter                       0.664    0.238    0.368    0.188
Registers, core control (counters)        0.313    0.038    0.375    0.043
Registers, edge table                     0.244    0.091    0.288    0.103
Registers, other units                    1.800    1.781    1.619    1.604
Clock tree, ``core_clk`` leaf buffers     2.632    1.911    1.974    1.407
Clock tree, ``core_clk`` upper levels     1.560    1.777    1.626    1.670
Clock tree, ``ahb_hclk``                  0.069    0.058    0.056    0.069
Clock gates                               0.092    0.102    0.098    0.106
Combinational, scan array                 2.293    2.157    1.314    1.303
Combinational, reporter                   0.660    0.092    0.318    0.059
Combinational, other units                0.351    0.382    0.290    0.277
Repair and hold buffers                   0.830    0.878    0.530    0.494
**Logic** (``logic_power_mw``)            16.478   13.079   11.859   9.591
Leakage, within the logic                 1.144    1.144    1.142    1.145
Macros, Liberty                           23.572   23.667   27.752   27.671
Macros, assumed (``power.macro_mw``)      28.0     28.0     33.6     33.6
``power_mw`` (estimate)                   68.050   64.746   73.212   70.862
========================================= ======== ======== ======== ========

The macros' chip enables were high for the same share of cycles before and
after: each run-state macro 0.880 at 32 lanes and 0.463 at 16, the edge
table 0.067 and 0.035, the run list 0.224 and 0.118. Their Liberty power is
mostly the clock pin's energy, which the abstract views charge on every
edge.

The large register groups, with the share of cycles in which they are
clocked and in which they take a new value (32 lanes, before and after):

================================ ====== ============= ============= ===========
Register group                   Flops  mW            Clocked       New value
================================ ====== ============= ============= ===========
scan array ``flag_counts``       896    1.497, 0.110  0.889, 0.004  0.207, 0.001
scan array ``capture``           1,536  1.480, 1.489  0.435, 0.435  0.149, 0.149
scan array ``half_state``        768    1.122, 1.119  0.889, 0.889  0.210, 0.210
scan array ``g_late.delayed``    256    0.377, 0.374  0.889, 0.889  0.209, 0.209
reporter ``g_wide.counts``       3,584  0.488, 0.062  0.011, 0.011  0.005, 0.000
scan array ``flag_bits``         128    0.143, 0.144  0.889, 0.889  0.001, 0.001
counters ``high``, ``low``       224    0.280         1.000         0.002
edge table ``ram_write_data``    64     0.081         1.000         0.008
================================ ====== ============= ============= ===========

The run lengths were clocked on every valid word, though the reporter reads
a length only beside its flag and flags are rare. The counters and the edge
table's entry and bypass registers were clocked in every cycle and load
rarely. The state words, ``delayed`` and the read captures take a new value
on about a quarter of their clocked cycles, and the captures already load
only on their macro's reads, so they were left as they were. Gating the
macro clocks was weighed and not done: its gain would show in ``power_mw``
alone and rest on the abstract views' per-edge clock energy, while a real
macro draws little with its chip enable low.

Fixes
-----

739bb3c gates ``flag_counts`` eight lanes at a time, each group opened by
``s1_valid`` and a flag of its own, the halves of each event counter on
their own change, and the edge table's ``ram_write_data`` and
``bypass_data`` on their loads. Every gate is the project's
``mrc_clock_gate`` with ``scan_en`` on its test enable, and the reset
reaches the gated registers through the enables. The run-length gates also
quieten the reporter, whose wide entries take all lengths of a word and
whose arrival search reads them: its registers and combinational cells fall
by 0.99 mW at 32 lanes. A first form that also gated ``flag_bits`` on held
flags left gcell edges over the derated capacity at 32 lanes (run ``t1``)
and was dropped.

The area that each fix adds was measured by synthesizing the 32-lane part
with that fix taken back and summing the cells' sizes from the kit's LEF
(run ``leave-one-out``):

================================ =========== ============== ==================
Fix (32 lanes)                   Gates added Area added     Gain, logic and
                                                            ``power_mw``
================================ =========== ============== ==================
Run lengths by group of eight    16          31.9 um2       2.50, 2.42 mW
Event counter halves             14          1.7 um2        0.07, -0.02 mW
Edge table entry and bypass      2           -17.4 um2      not built
================================ =========== ============== ==================

The three fixes add 16.2 um2 together, while the netlist of 3.2 holds
132.9 um2 (1,971 cells) more than 3.1's. The rest is synthesis moving with
the changed netlist, which was not traced. Starting utilization is 52.61 %
at 32 lanes (3.1: 52.27 %) and 52.20 % at 16 lanes (2.2: 52.21 %), both in
the floorplan check's window of 52 ± 1 %. 
The power gains come from quick layouts of the same leave-one-out netlists
at ``THREADS=4`` with M3 keeping a sixth, because two of them left one
gcell edge over the derated capacity with the flow's fifth (run
``leave-one-out``). With every fix the logic drew 13.08 mW in that setting,
as in the release layout. Taking back the run-length groups gave 15.58 mW,
and taking back the counters 13.14 mW, although the counters' own registers
drew 0.275 mW more, so the rest of that layout moved the other way by about
0.2 mW. Its macros drew 0.09 mW less than with every fix, which puts its
``power_mw`` below. How far repeated rebuilds of one netlist move was not
measured, so the counters' gain in the logic is known only as less than
their registers' 0.275 mW. The
layout without the edge table's gates stopped in the scan stitch check,
where placement repair had put an inverter pair on ``scan_en``, and was not
mended; that fix's registers draw 0.153 mW less in the release layout. The
three gains do not add up to the whole 3.40 mW, because 3.1's layout came
from a netlist that also differs in synthesis.

The 16-lane route
-----------------

With this RTL the 16-lane part's first global route left one M2 gcell edge
a track over the derated capacity, with free tracks, at (74.1, 107.7) um,
4 um west of the lower west corner of the west island's north state macro
(run ``route-1200-power``). About 230 nets join cells on both sides of that
macro in the new placement, against 145 in 2.2's, and run-length nets are
114 of them against 56. They turn at that corner beside the read-data pin
column. The 16-lane part now keeps a sixth of M2 for the detailed router
instead of a fifth (``ROUTE_M2_ADJUSTMENT``), which routes with no overflow
and no router violation, SS +38.1 ps and FF hold +10.9 ps at the ECO stage.
The 32-lane part keeps a fifth, and its layout is byte for byte that of run
``power-record`` (def 07372b61e73cfd61, odb e1ec36d5af5c6e60).

Second activity
---------------

The same power check on two more runs of the bench, with
``signoff/LEVEL_activity.toml`` and ``-D activity=test=frames`` or
``-D activity=test=pauses,seed=3`` (runs ``before-activity`` and
``after-activity``, same layouts as above), as a record and not a goal:

=========================== ========== ========== ========== ==========
Run, figure (mW)            3.1        3.2        2.2        2.3
=========================== ========== ========== ========== ==========
``frames``, logic           5.815      4.978      6.460      5.364
``frames``, ``power_mw``    56.615     55.802     67.239     66.110
``pauses``, logic           16.472     13.080     11.853     9.591
``pauses``, ``power_mw``    68.044     64.746     73.206     70.861
``workload``, logic         16.478     13.079     11.859     9.591
=========================== ========== ========== ========== ==========

The ``frames`` run keeps its rows sparse, so the run-state macros are
enabled in 0.212 of its cycles at 32 lanes, and its gain is the counters',
the edge table's and the idle run lengths'. The ``pauses`` run draws what
``workload`` draws to within 0.01 mW.

Mutants
-------

The draws ran with ``signoff run signoff/LEVEL.toml --only mutants [--seed
N]`` on the RTL of 739bb3c (run ``draws-after``). "Before" is the release
2.2 and 3.1 RTL, from the run record of those releases. Each cell gives all
drawn mutants caught, then control mutants caught. Every draw keeps its bars
(85 % and 70 %).

============== ================== ================== ================== ==================
Draw           16 lanes before    16 lanes after     32 lanes before    32 lanes after
============== ================== ================== ================== ==================
default        30 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20 28 of 30, 20 of 20
``--seed 2``   28 of 30, 19 of 20 28 of 30, 19 of 20 28 of 30, 19 of 20 28 of 30, 19 of 20
``--seed 3``   28 of 30, 17 of 20 28 of 30, 16 of 20 28 of 30, 17 of 20 28 of 30, 16 of 20
============== ================== ================== ================== ==================

Three survivors lie in the new logic, and each is settled:

* ``mrc_event_counter.sv:51``, the upper half's ``!rst_n`` stuck at 1 in
  ``!rst_n || clear`` (default draw at both levels). The half is cleared on
  every carry, which the bench never reaches, since a counter would need
  65,536 events. The new unit bench ``tb/unit/counter`` counts through seven
  carries and kills it.
* ``mrc_event_counter.sv:34``, the upper gate's ``!rst_n`` stuck at 1
  (16 lanes, ``--seed 3``, control). A reset alone then leaves the upper
  half as it was. The same bench resets the counter alone while both halves
  hold a count and kills it. ``make counter-bench-selftest`` applies both
  mutants and sees the bench fail each.
* ``mrc_scan_array.sv:440``, group 11's run-length gate held open (32 lanes,
  ``--seed 3``, control). It changes lengths only where no flag stands, and
  is proved equivalent by ``formal/run_proofs.sh`` in two steps, the scan
  array and the reporter, joined by reading (``formal/README.rst``, section
  Run-length group gate).

The other survivors are those of releases 2.2 and 3.1, which the README
lists with how each is settled.

Releases
--------

Run ``grade23-record`` ran ``make signoff LEVEL=mrc_1200
SIGNOFF_ARGS=--record THREADS=8`` on the 16-lane build, with the sources of
a58526d but for the records it wrote. Sign-off passed every check and
every project step passed.

Run ``release-8`` cloned a58526d twice beside the lock, each with an empty
``build/``, and ran ``make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--release``
and ``make signoff LEVEL=mrc_1200 SIGNOFF_ARGS=--release`` side by side with
``THREADS=8``. Each build gave the layout of its recording run byte for
byte::

    LAYOUT   sign-off       build/mrc_l32/flow, def 07372b61e73cfd61, v ae58f6cc9538f29a, odb e1ec36d5af5c6e60, gds without dates 48779aab1fb7b12c, content ca79c35fd0db46cb
    figures: ... synth_cells=66914 ... power_mw=64.746 period_ns=1 setup_slack_ns=0.063925 hold_slack_ns=0.009521 ... logic_power_mw=13.079
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 304 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS mrc_l32: 31 passed; not applicable: frozen, antenna, levels

    LAYOUT   sign-off       build/mrc_1200/flow, def 16b5f22304a4c4ed, v ccff28210e2c8932, odb 57008c323c058209, gds without dates a80586e1135578b0, content dfe75201837398b6
    figures: ... synth_cells=52395 ... power_mw=70.862 period_ns=0.833 setup_slack_ns=0.043425 hold_slack_ns=0.009078 ...
    PASS  faults       5 of 5 items passed, 313 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mrc_1200: 31 passed; not applicable: frozen, antenna, levels

Every project step passed at both levels after sign-off: checks,
routed-check, scan-shift, scan-order-selftest, spare-check, timing-report
and its self-test, unit-bench and counter-bench-selftest, and the layout
line that finds sign-off, the routed report and the views reading one
layout. The 32-lane run took 95 minutes and the 16-lane run 86, side by side
with other runs on the machine.

Run ``plain-8`` then ran ``make signoff LEVEL=mrc_l32`` and ``make signoff
LEVEL=mrc_1200`` without ``--release`` in the same two clones, on the
builds of ``release-8``. Both gave ``SIGNOFF PASS mrc_...: 31 passed; not
applicable: frozen, antenna, levels`` and ended with ``signed off: every
step passed`` (56 and 52 minutes).

Static IR drop (estimates) is 1.59 % on VDD and 1.58 % on VSS at 32 lanes,
both at the run-list macro, and 1.90 % and 1.88 % at 16 lanes. Sign-off's
port skew in the functional mode is 15.9 ps (32 lanes) and 11.0 ps
(16 lanes).

Not done
--------

The gains of the fixes were measured apart at 32 lanes only, and the edge
table's leave-one-out layout was not mended. The macro clock gates were
weighed and not made. Of ``formal/run_proofs.sh`` only the nine new proofs
and bad inputs were run (``formal/run_proofs.sh 'scan_count|report_lengths'``),
not the whole list. The flat timing of a processor with these parts was not
run. The ``pauses`` run gives nearly the ``workload`` run's power, so the
second activity rests on ``frames``.
