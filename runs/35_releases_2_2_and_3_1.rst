Releases 2.2 and 3.1: the testbench's open gaps
================================================

This job closed the testbench gaps that the README had carried since release
1.1. One of the new checks found a fault in the RTL, so the RTL was fixed and
both parts were rebuilt and signed off again as release 2.2 (16 lanes,
833 ps) and 3.1 (32 lanes, 1,000 ps). Every patch below was applied to a
copy of the project, never to ``rtl/``, and each "old bench" is the release
2.1 testbench (``tb/`` at b8d9525, the same files as at 0d5ce85).

AHB-Lite expectations, sizes 3 to 7 and a second slave
------------------------------------------------------

The expectations of the resets run with ``+errors=1`` used to share one
decode of the error table with the protocol checker. A second monitor now
judges every data phase with its own decode, typed from the Interface
document's register table and ERROR table, and compares every read of the
AHB-Lite sweep with a register image. The sweep reads and writes all 1,024
word offsets at every ``ahb_hsize`` from 0 to 7, reads ``STATUS`` and
``CONTROL`` behind every mapped write, and reads every register back after
each quarter. A second slave model on the bus holds ``ahb_hready`` low for 1
to 6 cycles while one of our transfers waits in its address phase. The
monitor counted 17,322 transfers, 16,096 of them ERROR, and 1,130 reads
compared with the image. The run grows from 69.5 to 208.0 us of simulated
time at 16 lanes.

Each gap has a fault patch in ``tests/faults/`` that passes the twelve runs
of the old bench at 16 lanes and fails the new one:

================================ ======================================================================
Patch                            First failing line of the new bench (run ``resets,errors=1``)
================================ ======================================================================
``unmapped_okay``                ``AHB-Lite: read of 0x294 at size 4: hreadyout 1 hresp 0 in the first
                                 cycle, expected ERROR``
``size_word_low_bits``           ``AHB-Lite: read of 0x008 at size 2 returned 0x00000309, expected
                                 0x0000030b in bits 0xffffffef``
``ready_own``                    ``hreadyout 0 hresp 1 with no transfer in its data phase``
================================ ======================================================================

The plainest unmapped OKAY, offset 0x294 at every size, fails the old bench
as well (``read of 0x294: hreadyout 1 hresp 0 in the first cycle``), because
its sweep reads every offset at sizes 0 to 2. The fault therefore answers
OKAY only at sizes 4 to 7, which the old bench never used.

Scan order
----------

The scan shift simulation now reads every flop by name from a probe module
that ``scripts/scan_order_probe.py`` writes from the hand-off chain file at
each run, over twelve cycles of an 11-bit maximal-length pattern, and each
chain passes only with every flop in chain file order. With flops 472 and 474
of chain 6 swapped (570 and 572 at 32 lanes), the old simulation passed and
the new one failed::

    old:  scan_shift_tb: chain  6   947 flops in the chain file,  947 seen, ... 0 mismatched  PASS
          SCAN SHIFT PASS
    new:  scan_shift_tb:   chain 6 flop 472 u_back_end.u_report.g_wide\[1\].counts\[165\]$_DFF_P_ shows the code of flop 474
          scan_shift_tb:   chain 6: flop order differs from the chain file
          scan_shift_tb: 15 passed, 1 failed

``make scan-order-selftest`` repeats this in every ``make signoff``.

Frame-rate bench at 16 lanes
----------------------------

The frame-rate bench takes its lane count from ``+lanes`` and runs at each
level in CI. At 16 lanes and 833 ps all six cases keep 128.00 cycles a row
over 10,600 intervals, frame boundaries included. The fault
``frame_gap_16`` makes the expander at 16 lanes let the current row end
before it moves in a row that opens a frame. It passed the old bench's twelve
runs at 16 lanes and the old 32-lane frame-rate bench, and failed the new
one::

    ERROR at 7623.2 ns: row interval over 128 cycles: case a, 59 of 59 intervals, worst 130, mean 130.00, first at row 5 of the case

Sign-off's ``faults`` check applies all five patches at both levels, and
caught 5 of 5 at ``mrc_l32`` in run ``l31-record``.

Mutant survivors
----------------

The draws ran with ``signoff run signoff/LEVEL.toml --only mutants [--seed
N]``, and the focused draws of release 1.1 with a configuration from
``scripts/focused_draw.py --mutate mrc_regs``, which keeps every module
outside the register file free of mutants. "Before" is the old bench and RTL
(default draws from run ``release-6``, the others at b8d9525), "after" is the
new bench with the fixed RTL at 9446334. Each cell gives all drawn mutants
caught, then control mutants caught.

======================== ================== ================== ================== ==================
Draw                     16 lanes before    16 lanes after     32 lanes before    32 lanes after
======================== ================== ================== ================== ==================
default                  30 of 30, 20 of 20 30 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20
``--seed 2``             28 of 30, 19 of 20 28 of 30, 19 of 20 28 of 30, 19 of 20 28 of 30, 19 of 20
``--seed 3``             26 of 30, 17 of 20 28 of 30, 17 of 20 24 of 30, 17 of 20 28 of 30, 17 of 20
register file, default   28 of 30, 20 of 20 30 of 30, 20 of 20 28 of 30, 20 of 20 30 of 30, 20 of 20
register file, seed 2    27 of 30, 20 of 20 29 of 30, 20 of 20 26 of 30, 20 of 20 29 of 30, 20 of 20
======================== ================== ================== ================== ==================

The 32-lane ``--seed 3`` draw before the new checks failed its bar with 24
of 30.

New checks in the resets run killed the survivors that a legal input reaches.
Each was applied by hand to a copy of the RTL, passed the old bench and
failed the new one, except ``mrc_regs.sv:423``, which an older check already
caught at 16 lanes and which survived only the 32-lane draw:

* ``STATUS`` read in every cycle of the first apply after a core reset:
  applied and core-not-ready never both 1, and no acknowledge before it can
  cross two synchronizers. This kills ``mrc_regs.sv:251`` and ``:310`` (the
  acknowledge edge detector) and ``mrc_handshake_source.sv:33`` (done on the
  request alone): ``STATUS 0x00000019 in cycle 2 of an apply, before its
  acknowledge can cross``.
* ``CONTROL`` read in every cycle of a snapshot with clear, whose bits must
  fall together. This kills ``mrc_regs.sv:393`` and ``:423``: ``CONTROL
  0x00000005 in cycle 3: snapshot and clear bits differ, though one request
  carries both``.
* Frames of fills and gaps of 3 and 4 pixels that end in every lane kill the
  32-lane survivors ``mrc_scan_array.sv:337`` and ``mrc_edge_table.sv:87``
  (the marker push).
* The last row of a frame sent while a configuration waits kills
  ``mrc_run_list.sv:136`` (the run list's idle) and found the fault below.

The survivors left are held unreachable by reading, with the reason in the
README: the top level's ``cfg_valid`` stuck at 1 (it only ANDs with an enable
that the same switch sets), the reset synchronizer's scan-mode inverter, the
edge merge's idle with a drop pending, its ``take_upper_two`` term outside the
retire phase, and the lost resets of the run list's write enable and of the
active-configuration clock gate. The draws were run again on the release RTL
to take each survivor's exact change from sign-off's mutants report, and the
proofs below settle five of them.

Proofs
------

``formal/run_proofs.sh`` proves claimed-equivalent survivors with Yosys,
SymbiYosys, Yices and ABC, each from the unit's reset with ``scan_en`` at 0,
under the assumptions that ``formal/README.rst`` lists with their reasons:

================================== =============================== ============= ===============
Survivor                           Proof                           Time          Result
================================== =============================== ============= ===============
``mrc_report.sv:619`` busy term    miter, k-induction depth 1      424 s (16),   proved
                                                                   635 s (32)
``mrc_expand.sv`` row-number reset miter, k-induction depth 1      11 s, 7 s     proved
``mrc_edge_merge.sv:348``          miter, k-induction depth 1      474 s         proved
``phase == SORT`` (32 lanes)
``mrc_edge_table.sv`` idle term    miter, bounded to 4 cycles      23 s          not equivalent,
                                                                                 trace at cycle 4
``mrc_edge_merge.sv:157``          accumulator bound, induction    1,201 s       undecided
``high_sum``                                                       (limit)
``mrc_edge_merge.sv:344``          miter, k-induction depth 1      450 s         proved
``take_upper_two`` outside RETIRE
``mrc_edge_merge.sv:504`` idle     miter, k-induction depth 1      83 s          proved, with the
with a drop pending                                                              figure-pair
                                                                                 assumption
``mrc_run_list.sv:65`` write       miter, k-induction depth 1      420 s         proved
enable without reset
``mrc_reset_sync.sv:29`` mode      miter, k-induction depth 1      under 1 s     proved, with
inverter input at 0                                                              ``scan_mode``
                                                                                 free
``mrc.sv:91`` ``cfg_valid`` at 1   miter of the figure input fed   1 s           proved
                                   by the core control
``mrc_core_control.sv:129``        miter, k-induction depth 1      1 s           not equivalent at
active gate without reset                                                        the unit, agrees
                                                                                 where ``cfg_valid``
                                                                                 is high
================================== =============================== ============= ===============

The edge merge's idle proof assumes that the table head hands out a
figure's right edge straight after its left edge, as the figure input writes
them. Without that, a marker behind a dropped left edge would end the frame
with the drop still pending, which needs 31 edges in the list, deeper than a
bounded run reaches within the limit. The active-configuration survivor
keeps the old frame rows, enable and thresholds for the cycle after a reset
(``control_active_full``, trace at cycle 1). That the edge merge and the scan
array do not act on them while ``cfg_valid`` is low rests on reading the RTL,
so this survivor stays open.

The times of the five new proofs are those of a whole run of the script at
ea2668b, which took 1 h 30 min: 29 of its 30 proofs and bad inputs ended as
expected, and the accumulator bound ran into its limit of 1,200 s, so the
script ended in ``FORMAL FAIL: 1 of 30 proofs did not end as expected``.
The bound then ran alone with a limit of 3 h, and ABC's PDR on its model for
75 minutes, and both ended undecided (``merge_high_sum_bound expected PASS
got TIMEOUT``; PDR at frame 33 with 35 of its properties proved).
Each harness failed on a mutant that is not equivalent (for example ``phase
!= SORT`` instead of the survivor, at cycle 8). The edge table's mutant is not
drawn by today's draws. The ``high_sum`` mutant also changes the key of an
absent entry at the unit's port, which nothing downstream reads, so it is
not equivalent at the unit's outputs and stays listed. The script ends in
``FORMAL FAIL`` while that proof is undecided.

The fault and its fix
---------------------

The last-row check sends a frame whose only figure lies in its last row
while a configuration waits. Run ``last-row-miss`` (the new bench at e878cb6)
failed at both levels::

    FAIL test=resets,errors=1 (3.2 s): ERROR at 222841.9 ns: last row of a frame with a configuration waiting: 0 of 1 records arrived

The run list's idle flag is combinational, while the back end registers its
own. In the cycle after the expander took the row's only entry, both showed
idle, and the core switched to the waiting configuration with the row still
in the expander. The core control now also takes the front end's flag a
cycle late (b174852), and run ``last-row-fix`` passed all twelve runs at both
levels. Nothing changes at the ports, and ``ID`` keeps its value.

Records of releases 2.2 and 3.1
-------------------------------

Run ``l31-record`` ran ``make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--record
THREADS=8`` in a clean clone of 9446334. Every stage and project check
passed, and sign-off failed only ``rebuilt``, since the committed timing
models and spare map were still 3.0's. The LEF abstract came out byte for
byte 3.0's::

    LAYOUT   sign-off       build/mrc_l32/flow, def 1c9fefc1f331a4f7, v 6da7b0e57818e67a, odb a3a4ce7fa3d77a77, gds without dates 90a3cac0e7ea435e, content 03c29ad22a8f87cf
    PASS  slack        42 of 42 items passed
    PASS  faults       5 of 5 items passed
    PASS  mutants      2 of 2 items passed

The first 16-lane build in the same clone (run ``route-1200-1``) stopped in routing. Its global
route had no overflow, but the full route after the hold repair, which had
added seven hold cells and the SRAM input mend, left one M2 gcell edge a
track over the derated capacity at (139.65, 106.59) um, with free tracks::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (79.8, 95.8) (82.1, 98.0) um: 113% of what detailed routing can fill
    Error: route.tcl, 293 global route left overflow

The edge lies 4 um west of the middle island's first state macro, in the
column where its read data leave the pins, as the M4 edge of release 2.1 did.
Keeping a sixth of M2 instead of a fifth (run ``route-m2``) only moved it:
two edges, one on M2 and one on M4, at 114 to 117 % of what detailed routing
can fill. The 16-lane part now keeps its global routes through the repair and
routes the repair's changes incrementally (``ROUTE_REPAIR_REROUTE``), and
the stage ended with 0 router violations, +41.6 ps at SS and +10.6 ps hold at
FF (run ``route-incremental``). The 32-lane part routes as before.

Run ``grade22-record`` then ran ``make signoff LEVEL=mrc_1200
SIGNOFF_ARGS=--record THREADS=8`` at 724cd1b. Sign-off failed only
``rebuilt`` again, and the LEF abstract came out byte for byte 2.1's::

    LAYOUT   sign-off       build/mrc_1200/flow, def 40b61aabd93fc093, v 684679e486569835, odb 70159b2720ef2c57, gds without dates e21b0dd9b896045b, content 361bfdb0c2d3960f
    PASS  slack        42 of 42 items passed
    PASS  faults       5 of 5 items passed
    FAIL     timing-report     10 s, exit 2

The timing report by path class stopped on ``vio_ready is captured at
u_back_end.u_report.u_output_gate.u_icg/CLK, which is no core_clk flop``: on
this layout the port's worst setup end is the enable of the reporter's output
clock gate, and the report knew only the flops' clock arrivals. It now
measures a capturing clock gate's own arrival (974519a) and passes on both
layouts, and its self-test still stops on every damaged copy.

========================= ============== ============== ============== ==============
Figure                    2.1            2.2            3.0            3.1
========================= ============== ============== ============== ==============
setup at SS               +16.5 ps       +47.0 ps       +90.6 ps       +86.0 ps
hold at SS                +24.2 ps       +21.4 ps       +20.2 ps       +24.1 ps
hold at FF                +7.6 ps        +8.7 ps        +8.7 ps        +8.5 ps
power (estimate)          72.7 mW        73.2 mW        67.5 mW        68.0 mW
synthesized cells         54,066         52,593         64,627         64,943
wire length               533,835 um     536,935 um     618,150 um     630,526 um
========================= ============== ============== ============== ==============

Layout names
------------

``make signoff`` used to hash the final DEF, database, netlist and GDS
together, and the GDS holds the time at which it was written, so two builds
of one layout gave different figures. The summary now gives the hashes of
the DEF, netlist and database and of the GDS with its dates cleared
(``scripts/gds_content_hash.py``). Two builds of release 2.1's layout, hours
apart, give the same four hashes.

Release runs
------------

Run ``release-7`` built each part from a clean clone of the release commit
974519a, with the lock beside it and ``build/`` empty, by ``make signoff
LEVEL=mrc_l32 SIGNOFF_ARGS=--release THREADS=8`` and then the same for
``mrc_1200``. The 16-lane build ran on a replaced machine, after the first
one stopped, in a new clone of the same commit. Each command rebuilt the part
from the sources, ran the whole sign-off against the release bars and then
every project step. A separate ``make signoff`` without ``--release`` was not
run: the release run makes the same checks and adds ``goals``, ``faults`` and
``record``. Both ended with every step passing::

    SIGNOFF PASS mrc_l32: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS mrc_1200: 31 passed; not applicable: frozen, antenna, levels

    PASS  goals        5 of 5 items passed        (mrc_l32, the die area goal among them)
    PASS  faults       5 of 5 items passed        (both levels)
    PASS  record       19 of 19 items passed      (both levels)
    PASS     unit-bench       222 s               (mrc_l32; 254 s at mrc_1200)

Each build gave the layout of its recording run, and every sign-off figure
came out the same. Against releases 2.1 and 3.0 (run ``release-6``) every
file is new, since both parts were built again after the last-row fix:

========== ======================= ================== ==================
Part       File                    2.1 and 3.0        2.2 and 3.1
========== ======================= ================== ==================
16 lanes   DEF                     765ae1777788b308   40b61aabd93fc093
16 lanes   netlist                 fa93e9699a4ebd1c   684679e486569835
16 lanes   database                d2477c6bac90ae43   70159b2720ef2c57
16 lanes   GDS without dates       8ff32b6fef65f2ea   e21b0dd9b896045b
32 lanes   DEF                     2f10d8048d79a729   1c9fefc1f331a4f7
32 lanes   netlist                 f2046b1ade767984   6da7b0e57818e67a
32 lanes   database                a72f1d6ac95b6b6c   a3a4ce7fa3d77a77
32 lanes   GDS without dates       2ff95f90bc77661a   90a3cac0e7ea435e
========== ======================= ================== ==================

The LEF abstracts of both parts are byte for byte those of 2.1 and 3.0.

CI's ``.ci/run`` ran at 974519a in a clean clone, with an empty ``HOME`` and
no other run on the machine: 26 steps, all passing, in 772 s (12 min 52 s),
against 17 min 39 s for 24 steps at 0d5ce85, which ran beside a sign-off run.
The frame-rate bench in Verilator and in the simulator moved from the steps on
the sources alone into each level's steps, which makes the two more.

Not done here
-------------

Sign-off's own mutant check still counts the proved survivors, since the
proofs are not part of it. The formal script runs outside CI. The unit
benches run in ``make signoff`` and not in CI.
