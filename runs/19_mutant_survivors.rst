Surviving mutants of the second draw
====================================

Sign-off's mutant check caught 30 of 30 drawn mutants and 20 of 20 in control
logic on its default draw at 16 lanes. A second draw, ``--seed 2``, left four
survivors that had been called unreachable without proof, and a copy of the
design at 32 lanes left two more. This record settles each of them, either with
a case that catches it or, where no input can show it, with an assertion on the
RTL's own signals. The RTL is unchanged.

The draws were run on commit c3e95ab with each of these, the second with
``--seed 2``::

    signoff run signoff/mrc.toml --only mutants -j 4 --out build/so-mut
    signoff run signoff/mrc.toml --only mutants -j 4 --seed 2 --out build/so-mut-s2

Seed 2 gives four survivors, 27 of 30 and 19 of 20, as the earlier second draw
recorded. For 32 lanes the same commands were run from a copy of the commit in
the build folder with ``LANES = 32`` set in ``rtl/mrc.sv``, because the top's
default is the only place that sets it and sign-off overrides no parameter. The
runs left these survivors::

    note: survivor 13 (all): rtl/mrc_report.sv:619: 'wide_used != '0' stuck at 0, in the logic of u_back_end.u_report.busy
    note: survivor 19 (all): rtl/mrc_edge_table.sv:155: 'reserved == 3'd0' stuck at 1, in the logic of u_front_end.u_edge_table.idle
    note: survivor 28 (all): rtl/mrc_edge_merge.sv:157: u_front_end.u_edge_merge.g_entry[25].stored[80] inverted in 'ones_below & upper[j]', in the logic of u_front_end.u_edge_merge.high_sum
    note: survivor 97 (control): rtl/mrc_expand.sv:111: bit 1 of a constant inverted in 'if (!rst_n) begin', in the logic of u_back_end.u_expand.row_number (Yosys's $mux, pin A, bit 1 of 12)
    note: survivor 30 (all): rtl/mrc_edge_merge.sv:348: 'phase == SORT' stuck at 1 in 'phase == SORT && !swap_padded[i+1]', in the logic of u_front_end.u_edge_merge.take_lower
    note: survivor 30 (all): rtl/mrc_scan_array.sv:337: 'reach[k-1][i] & reach[k-1][i-step]' stuck at 1 as the condition of 'length[k][i] = (LANE_BITS+1)'(1 << k);', in the logic of u_back_end.u_scan_array.horizontal_count

The first four come from the second draw at both widths, the fifth from the
default draw at 32 lanes and the last from the second draw at 32 lanes.

Edge table idle
---------------

Line 155 is ``assign idle = stored == 9'd0 && reserved == 3'd0;``. With the
second term stuck at 1 the table reads idle while an edge is still in its
bypass registers or look-ahead. This is reachable. At the start of a frame the
figure input can be between frames and empty while the frame's first edges are
still on their way to the merge, which still waits at row 0. A waiting
configuration switches in only after it has aged seven cycles, and the figure
input takes no new frame while one waits, so the window is open only when the
frame was opened before the apply. No case did that.

The ``config_midframe`` case now has a frame 7 (commit 4a5d489). A rejected
word opens it, the second rules are applied and captured, and 64 cycles later
the frame's only figure and its end-of-frame word follow back to back. About
four cycles after the figure is taken the mutant reads the front end idle for
one cycle, the second rules switch in under the frame, and its 12 records never
come::

    ERROR at 33921.5 ns: drain at case command 166: 403 of 415 records arrived, none for 20000 cycles

Reporter busy
-------------

Line 619 is the reporter's ``assign busy = ... | (wide_used != '0) | ...;``,
and the mutant drops the term ``wide_used != '0``. The term is redundant. In
the cycle after a word goes wide its first record is in the format stage. The
cycle after each drain step holds that step's records in the drain stage. A
step waits only while the record queue has fewer than four free places, so the
queue is not empty then. In the cycle after an entry's last step its records
are already counted in the queue, which counts a write at once and a pop one
cycle late. The assertion ``wide_entry_seen`` checks that a held wide entry
always shows in another term.

Edge merge advance
------------------

Line 157 is ``ones_below = ones_below & upper[j];``, the increment's AND tree
in ``advance_high``. The mutant inverts bit 11 of the upper accumulator (bit
31, ``stored[80]``) in that tree for entry 25 only. It changes the result only
when an edge with a non-negative slope carries into bit 20 with bits 30 to 20
all ones, and it changes the key only if bit 33 differs, which also needs bit
32 set. An edge starts below 4,096 pixels (2^24 in the accumulator) and moves
at most 2^19 - 1 a row for at most 4,095 rows, so its accumulator stays below
2^32 and bit 32 is never set. The one change that a legal input could reach,
bit 32 set early at about 524,000 pixels after some 4,060 rows, leaves the key
clamped at 32,768 either way. The assertion ``accumulator_bounded`` checks, for
every entry, that a present edge with a non-negative slope has bits 33 and 32
at 0.

Expander row number
-------------------

Line 111 is the expander's ``if (!rst_n) begin``, and the mutant resets
``row_number`` to 2 instead of 0. The register is read only through
``launch_row``, which loads the boundary stage and ``row_number`` itself on a
launch, and through ``launch_row_odd``, which takes bit 0. The first word
launched after a reset is word 0 of a frame's first row, whose ``launch_row``
is 0 whatever the register holds. The assertion ``first_launch_starts_frame``
checks that.

Edge merge sort select
----------------------

Line 348 is ``|| (phase == SORT && !swap_padded[i+1] && swap_padded[i]);``,
which takes the lower neighbour in a swap, and the mutant lets a swap pair
select it outside the sort passes. The list is in order whenever the merge is
not sorting. The sort ends only on a pass without a swap, insertion keeps the
order, retiring removes entries in order, and advance and carry change no key.
Clamp writes the new keys only at the end of its cycle. The assertion
``sorted_outside_sort`` checks that no pair of neighbours is out of order
outside the sort passes.

Scan array horizontal count
---------------------------

Line 337 is ``length[k][i] = (LANE_BITS+1)'(1 << k);``, in the parallel prefix
that counts each lane's horizontal run inside a word. The mutant sets
``length[2][27]`` to 4 whenever pixels 25 to 27 match, so a run of three or
four pixels that ends in lane 27 is counted as five. It exists at 32 lanes
only. No case had such a run with a threshold above it. The ``short`` case now
has runs of three and four pixels that end in columns 315 and 347, lane 27 of a
32-pixel word, under a horizontal width threshold of 5 (commit b058090). Its
records rose from 16 to 47.

Assertions
----------

The assertions are in ``tb/mrc_assertions.sv``, bound to ``mrc_report``,
``mrc_expand`` and ``mrc_edge_merge`` (commit 266a75b). Sign-off's bench rules
forbid binds and references inside the design, and its mutants run on a
flattened netlist, so the file is not in ``design.json``. ``make bench`` and
``make sim`` compile it with the testbench instead (commit 833eff3), and all 12
runs passed with it at 16 and at 32 lanes in both simulators. Each assertion
failed in both simulators on a patched copy of the RTL in the build folder:

============================= ==================================================== ============
Assertion                     Patch                                                Failing runs
============================= ==================================================== ============
``wide_entry_seen``           the drain waits for 37 free places, which never come 8 of 12
``first_launch_starts_frame`` the run list's first-row flag is never loaded        12 of 12
``accumulator_bounded``       a new edge's accumulator starts with bit 32 set      12 of 12
``sorted_outside_sort``       clamp goes straight to insertion                     8 of 12
============================= ==================================================== ============

The counts are the simulator's. In Verilator the reporter's patch was run on
``dense_records`` alone, and the other patches failed the same runs. For
example::

    %Error: mrc_assertions.sv:21: Assertion failed in mrc_tb.dut.u_back_end.u_report.u_assertions.wide_entry_seen: mrc_report: wide entry held while every other term of busy is low

Each case addition was also seen to catch its mutant on a patched copy, the
edge table at 16 lanes in ``config_midframe`` and the scan array at 32 lanes in
``config_midframe`` and ``resets``, and both runs pass on the unpatched RTL.

Results
-------

The same commands on commit 833eff3:

================== ======================= =========================== =========================== ===========================
Draw               16 lanes, c3e95ab       16 lanes, 833eff3           32 lanes, c3e95ab           32 lanes, 833eff3
================== ======================= =========================== =========================== ===========================
default            30 of 30, 20 of 20      30 of 30, 20 of 20          29 of 30, 20 of 20          29 of 30, 20 of 20
``--seed 2``       27 of 30, 19 of 20      28 of 30, 19 of 20          26 of 30, 19 of 20          28 of 30, 19 of 20
================== ======================= =========================== =========================== ===========================

The edge table mutant is now caught by ``config_midframe`` at both widths, and
the scan array mutant by ``config_midframe`` at 32 lanes. Every remaining
survivor is one of the four that the assertions cover.

On 833eff3 ``make signoff-fast`` passed lock, design, bench and coverage, with
100 % of lines (1,354) and branches (481) and no exclusion. The bench's runs
took 5.9 s in sign-off. ``make model-test`` and ``make xcheck`` passed. The new
frame adds about 2,000 cycles to ``config_midframe``. The continuous
integration steps took, one at a time on an otherwise idle machine:

==================== ========= =========
Step                 c3e95ab   833eff3
==================== ========= =========
``model-test``       7.1 s     8.4 s
``xcheck``           0.3 s     0.4 s
``signoff-fast``     60.9 s    67.0 s
``signoff-mutants``  135.2 s   144.5 s
==================== ========= =========

Open points
-----------

Sign-off still counts the four mutants of the reporter, the expander and the
merge as survivors, 28 of 30 and 19 of 20 on the second draw and 29 of 30 at
32 lanes on the default one, because its own runs cannot carry the
assertions. The assertions run in ``make bench`` and ``make sim`` only. ``make
test`` runs neither, so the continuous integration does not check them. The
arguments are checked by simulation over the 12 runs, not proved. Gate-level
simulation was not run.
