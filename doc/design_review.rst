Design review
=============

The plan was reviewed before design work against the requirements, by
concrete cases worked by hand against the plan and the installed ASAP7 views,
and each finding below came with its failing case. The plan was changed as stated, and the
Specification and Interface documents carry the fixes. The last column names
the testbench run (``+test=NAME``), the unit bench, or the flow stage and
runs record that covers the finding. It says what covers a finding, not that it passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``vio_ready`` registered at the pin while the record comes from flops.
       Ready 1, 0, 1, 1 loses one record and sends the next twice.
     - serious
     - ``vio_ready`` from the pin drives the output register's load and the
       storage pop. A registered copy serves only the stall decision and the
       counters.
     - ``ready_toggle``, ``ready_random``
   * - R2
     - One enable for the whole back end drops when no row waits, so the last
       words of the last row of the last frame never leave.
     - serious
     - A valid bit in every back-end stage. An empty run list stops only the
       word source, and words in flight drain.
     - ``pauses``
   * - R3
     - A stall in the cycle after a state read. Read data is valid for one
       cycle only, so a state word is lost or repeated.
     - serious
     - Reads are issued by an enable decided one cycle ahead of the stage
       enable.
     - ``ready_random``, ``pauses`` (X on a record fails)
   * - R4
     - The reporter stalled the back end for every extra record. A word with
       7 records delays the next word's first record to 14 cycles, and 16
       one-pixel lines make a row 96 cycles.
     - serious
     - First records of later words go ahead of earlier words' remaining
       records, and the interleave is specified.
     - ``workload``, ``dense_records``
   * - R5
     - Insertion into a list left unsorted by the row's advance. Keys 1600,
       1592, 2072, 2240 and a new key 1596 give compare vector 1, 0, 1, 1,
       which loses one edge and duplicates the new one.
     - serious
     - Row order with the swap passes before insertion. The compare vector is
       asserted to be a thermometer code.
     - ``crossed_insert``, assertion in every run
   * - R6
     - Back-to-back frames. The next frame's figures are rejected as out of
       order or drawn into the current frame, and a full table can deadlock.
     - serious
     - End-of-frame marker in the edge table, order checked within a frame,
       rows built on the head's top row or a marker, figures past the frame
       rejected, bottom rows clipped.
     - ``frames``, ``rejects``
   * - R7
     - The run-state interleave as first worded put a read and a write in one
       single-ported macro in every cycle.
     - serious
     - At 16 lanes reads and writes fall in cycles of opposite parity. At 32
       lanes the indices read and written in one cycle differ by an odd
       number. Gaps in the word stream are always even.
     - Wrapper assertion in every run
   * - R8
     - A synchronizer on ``ahb_hresetn`` holds the slave in reset two cycles
       after release, so a write in the first cycle is answered OKAY and
       dropped.
     - serious
     - ``ahb_hresetn`` used synchronously and timed as an AHB input
     - ``resets``
   * - R9
     - A 10 um island channel must hold at least 660 of its 936 um2 and carry
       512 wires on 85 % of the vertical tracks.
     - serious
     - Channel derived from its contents, at least 20 um. Floorplan widths
       recomputed.
     - First floorplan's placement and global route, with congestion and
       utilization per island, in runs/
   * - R10
     - Sixteen one-row figures a row need 64 edge-table accesses in 64
       cycles, and a reread makes it 65.
     - moderate
     - Port budget in the plan, look-ahead registers so no entry is read
       twice, two-deep figure slice
     - ``one_row_figures``. At 16 lanes the row has 128 cycles, so the port
       has 64 to spare.
   * - R11
     - A reset of one domain during the configuration or snapshot handshake
       changes the data under a capture.
     - moderate
     - Holding registers have no reset and load only while the handshake is
       idle.
     - ``resets``
   * - R12
     - The stream carries one record a cycle, so a row with more than 64
       records cannot keep the 64-cycle row of 32 lanes.
     - moderate
     - Record-rate condition stated in the Interface document and derived in
       the Specification. The Integration notes say that convex corners give
       short diagonal runs.
     - ``workload``, held to the condition by its generator, and
       ``dense_records``, with rows outside it. Results in the
       Specification, section Scan and test.
   * - R13
     - West-edge pin count stated as 131 against 124 in the port list.
     - moderate
     - Corrected to 124
     - Pin-order script, which counts pins per edge at floorplan
   * - R14
     - Static IR under the islands estimated at 2.4 to 2.8 % before the
       grid's own drop, against 3 %.
     - moderate
     - M8 and M9 straps sized for margin from the first grid
     - Sign-off IR check at the first full pass, in runs/
   * - R15
     - Placed instances more likely 53,000 to 55,000 than 50,000, because of
       taps and SRAM hold buffers.
     - moderate
     - Estimate widened. ``LANES`` set to 16 from the synthesized cell counts
       (commit 08732e1).
     - Cell counts at 16 and 32 lanes in the Specification, section Size,
       and placements at 32 lanes in runs/

The reviewers also checked and found sound the pixel rule, the horizontal
carry across words, the down-right register and down-left read-ahead, the
read-after-write distance at row boundaries, the record's 64 bits, the limit
of 16 spans a row, the SRAM read path, the insertion loop and the stream port
budgets.

Second review
-------------

A second review of the plan worked six more cases. Each held for the plan,
and each changed the design.

.. list-table::
   :header-rows: 1
   :widths: 6 33 9 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A configuration applied while the figure input is already in the next
       frame reaches the units in different frames. With ``FRAME_ROWS``
       lowered, the merge meets a figure beyond its last row ahead of the
       marker, the table fills and the block hangs.
     - serious
     - Drain and switch. A captured configuration waits until no frame is
       open and the core is empty, then every unit switches at once, with
       ``fig_ready`` low meanwhile.
     - ``config_midframe``, and the core control's unit bench
   * - 2
     - Sixteen one-pixel lines give 48 records a row, but first-record
       priority leaves two records in each of 16 whole-word entries. Eight
       entries make the row 80 cycles, and sixteen cost 18,400 flops.
     - serious
     - The reporter compacts words with up to five records into a record
       queue of 36 and keeps four wide entries for dense words.
     - ``dense_records``, its part with 16 one-pixel lines
   * - 3
     - A one-pixel horizontal line gives up to 96 records a word in the next
       row. Freezing words already stamped in the scan array makes their
       first records leave about 100 cycles after the stamp with
       ``vio_ready`` high.
     - serious
     - Credits reserved before a word enters the scan array, so only the word
       source stops, and a stamped word is never stopped.
     - The first-record latency check in every run with ``vio_ready`` held
       high, ``dense_records`` included. ``ready_toggle`` runs the same case
       under backpressure and checks that every record leaves once.
   * - 4
     - Ended edges were advanced and sorted before retiring. With 16 one-row
       figures starting in every row, their advance can reverse 32 edges and
       the row takes 66 cycles.
     - serious
     - Retire before advance, two a cycle. The worst row is about 52 cycles.
     - The front end's unit bench, which measures the worst rows at 49 to 51
       cycles, and ``one_row_figures``. At 16 lanes the 64-cycle front-end
       bound has 128 cycles of room.
   * - 5
     - An apply written right after a rule or scale write loads old or mixed
       thresholds while the divider still runs, and reports them as applied.
       A second apply during a handshake was not kept.
     - serious
     - An apply stays pending until the divider and the handshake are both
       idle. ``STATUS`` shows it not applied until its handshake completes,
       and a second apply is kept.
     - ``config_midframe``, with an apply written right after rule writes
   * - 6
     - After a core reset in mid-frame, the rest of the old frame is taken as
       a new frame once software applies again. It gives false reports and
       shifts the frame numbers.
     - serious
     - A discard bit sent with the apply drops words through the next
       end-of-frame word, and ``fig_ready`` stays low after a core reset
       until a configuration is applied.
     - ``discard``, ``resets``

1.2 GHz speed grade
-------------------

The plan of the 1.2 GHz grade (``core_clk`` at 833 ps, everything else held)
was reviewed in the same way, with cases worked at 833 ps against the
Specification, the Interface document, the Integration notes and the kit's
SS and FF views. The last column names the sign-off check or the path class
of ``make timing-report`` that must cover each finding. Figures for paths
through an SRAM rest on its abstract view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 35 9 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The floorplan script still sizes the core from the synthesized cell
       area at 52 %, while the outline goal holds the die to 37,300 to
       37,500 um2. By the script's own rule only 8,108 to 8,325 um2 of cells
       give the 239.76 x 149.04 um core, and run l16-1 had 8,277 um2. A
       synthesis for 833 ps with 48 um2 (0.6 %) more gets a 239.76 x
       151.2 um core and a 37,959 um2 die, and one with 170 um2 less a
       37,101 um2 die. The goal fails either way.
     - serious
     - The grade's core is fixed at 239.76 x 149.04 um, and the script
       reports the starting utilization that results. The floorplan check's
       52 ± 1 % then holds for 7,834 to 8,549 um2 of cells. A netlist outside
       that range needs area recovery, not another outline. The floorplan
       script now holds the core to this outline, and the grade's netlist
       has 8,161.7 um2 (51.92 %, run ``grade-record``).
     - Sign-off goals check (``die_area_um2``), and the floorplan check's
       starting utilization
   * - G2
     - The Timing plan sets the loop's 700 to 790 ps of LVT logic against
       803 ps less 40 ps of derate, but the 803 ps must also hold
       clock-to-output and setup (about 60 and 30 ps for SDFHx1 at SS).
       That leaves about 675 ps for logic and wire, so even the low end of
       the estimate misses in LVT, by about 25 ps, and the upper end by about
       115 ps. The whole loop needs SLVT, not only its longest paths.
     - moderate
     - Budget restated as about 675 ps for logic and wire. The kit's SLVT
       cells are about a fifth faster at SS, so the loop takes about 565 to
       635 ps and keeps about 40 to 110 ps. The whole loop in SLVT is about
       7,000 cells, about 12 % of the 60,100 placed instances, within the
       25 % cap. Repair swaps cells to SLVT by slack, and the loop's worst
       path met with 4 of its 23 cells in SLVT (32.0 ps in the flow,
       38.4 ps at sign-off, SLVT share 4.19 %, run ``grade-record``).
     - Sign-off slack check, the insertion-loop class of ``make
       timing-report``, and the SLVT share check
   * - G3
     - The 25 um spare reach rests on the 1.0 GHz worst slack of +134.8 ps,
       which takes the 101 ps of a spare NAND2xp5 pair at 25 um. At 833 ps
       the same paths keep 134.8 - 167 = -32 ps before resynthesis, and the
       loop keeps about 40 to 110 ps in SLVT (G2). A fix in the loop through
       a spare 25 um away adds 101 ps, or 84 ps through the group's BUFx4, so
       at 40 ps of slack it misses by 44 ps at best. The reach rule promises
       no nearer spare.
     - moderate
     - The Specification gives the grade's worst setup slack for each path
       class, and states that a change on a class under 101 ps must use a
       spare nearer than the reach, shown by the change's own timing, or
       new base layers.
     - Worst setup by class in ``make timing-report`` against 84 and
       101 ps, and the spare check
   * - G4
     - The 403 ps for ``vio_ready`` are counted to the registers, but one
       endpoint is the output register's clock gate. Its clock pin runs
       ahead of those registers by the gate and its leaf buffer (about 49 ps
       for ICGx1 and 50 ps for the buffer at SS), and its enable needs about
       43 ps of setup. About 250 ps remain for the pin buffer, the wire from
       the pin at the south-east corner and one gate.
     - minor
     - Budget restated. The path fits, with about 100 ps of buffer, wire and
       gate.
     - Stream-port and clock-gate enable classes of ``make timing-report``,
       and the sign-off slack check

These were also checked at 833 ps and found sound. A stream input keeps about
280 ps and an output about 190 ps after derate, setup or clock-to-output and
the pin buffer, with the port register up to 50 ps off the mean arrival. The
SRAM read path takes about 280 to 320 ps of the 803 ps, with 218 ps of
clock-to-output derated to 240 ps (estimate). The macro inputs need about
30 ps of delay cells at FF for their 50 ps of hold, which cost about 60 ps at
SS, so the input path takes about 280 of 833 ps even with the macro clocked
66 ps ahead (estimate). A clock-gate enable decided from registered state has
about 590 ps for logic and wire after the gate's setup and its lead on the
registers. The crossing bound of 833 ps still settles the data a full period
before the receiver acts on the synchronized request, the reset bound covers
only the wires to the synchronizer, and the core's ready flag stays low for
32 cycles (26.7 ns), which the fabric's two-flop synchronizer sees. Hold at FF
and the scan shift at 100 MHz do not depend on the core period. Static IR
drop scales with the clock by at most a fifth, so the 1.0 GHz grade's 1.59 %
on VDD and 1.57 % on VSS become at most 1.91 % and 1.88 % against 3 %
(estimates). The first-record latency (4 of 11 cycles) and the row time
(128 cycles, 106.6 ns) are counted in cycles.

32-lane part
------------

The plan of the 32-lane part (level ``mrc_l32``, with ``LANES`` at 32,
``core_clk`` at 1,000 ps and a row every 64 cycles, and release 1.2's
function, pins and pin order on an outline of its own) was reviewed in the
same way. Its cases were worked against the requirements, the Specification,
the RTL, the part's limits and the run records of the 32-lane trial. The
last column names the test or run that covers each finding, and what it
showed.

.. list-table::
   :header-rows: 1
   :widths: 6 29 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - One-row frames of 16 one-row figures each (32 active edges, legal)
       with the source ahead. Each frame puts 32 edges and its end-of-frame
       marker through the single edge-table port, 66 port cycles for a
       64-cycle row. The top bench measures row time only between rows of
       one frame, so it cannot see a loss.
     - serious
     - The case did not occur on the earlier RTL. The reads keep priority,
       so the writes fall behind by two entries a frame until the table
       runs empty, and from then on entries take the bypass, which keeps
       64.00 cycles a row. The marker queue of 16 places (commit 9a6bdc2)
       was built anyway, so that the port carries saturated frames by
       itself. It is shared RTL, so the 16-lane grade is rebuilt as
       release 2.1.
     - The frame-rate bench at 32 lanes in both simulators (``make
       frame-bench``, ``make frame-bench-sim``), 64.00 cycles a row in every
       case. Run ``frame-port``: the table before the queue keeps 64.00, the
       same table with its bypass closed gives 66-cycle rows at frame
       boundaries and fails, and the current table with its bypass closed
       keeps 64.
   * - D2
     - ``cells`` is the planned count, and sign-off's size check allows 1.5
       times it, so a setting of 135,000 would have been a ceiling of
       202,500.
     - serious
     - ``cells`` is 90,000 in the 32-lane limits, a ceiling of 135,000,
       twice the 32-lane estimate. The 16-lane grade's 100,000 gives a
       ceiling of 150,000, looser than intended, and stays as released.
     - Sign-off's size check at ``mrc_l32``, which passes with 64,515
       cells, buffers and ties aside, against the ceiling of 135,000 (run
       ``l32-record``)
   * - D3
     - The 32-lane outline has no goal in the limits, and a core fixed at
       the first synthesis tolerates only about 3.9 % of cell-area drift at
       52 ± 1 %, while the trial netlists moved 3.8 % in a day.
     - serious
     - The outline is sized from the netlist after the last RTL change and
       held fixed by the floorplan script at 116 by 72 steps, as the
       Specification derives in section Floorplan. A die-area goal follows
       for later work on the part.
     - The floorplan check and the utilization check at ``mrc_l32``:
       starting utilization 52.20 %, core 1.611:1 (runs ``l32-place-1`` and
       ``l32-record``)
   * - D4
     - CI must run the flow through global placement, equivalence of its
       netlist, ``signoff run --early`` and the floorplan and scan check at
       every level. A plan that named only the 32-lane bench would leave the
       part's flow out of CI, and running both levels in series passes 20
       minutes.
     - serious
     - ``make test`` runs the steps on the sources alone once, and the steps
       of each level for both levels side by side, each on half of CI's 14
       threads.
     - CI's own log at the release commit 0d5ce85: 24 steps, all passing,
       in 17 minutes 39 seconds beside a sign-off run
   * - D5
     - The locked bench expects the first record exactly 4 cycles after its
       pixel word, so an extra reporter stage for the 128 flags a word at 32
       lanes fails every run with ``vio_ready`` high, although 11 cycles are
       allowed.
     - serious
     - No reporter stage is added, and timing is met inside the stages
     - The locked bench at 32 lanes: ``bench_record_latency_cycles`` 4 and
       ``bench_row_cycles`` 64 in both simulators and in the sign-off record
       (run ``l32-record``)
   * - D6
     - The plan named three front-end macros (there are two), allowed more
       than 16 scan chains (the locked benches fix ``scan_in`` and
       ``scan_out`` at 16 bits), and listed the west pins in another order
       than release 2.0's.
     - minor
     - Two front-end macros, 16 chains, and release 2.0's pin order on both
       edges
     - The LEF check of the 32-lane part: 14 items pass, with the south pins
       from ``fig_data[0]`` to ``vio_ready`` from the west and the west pins
       from ``scan_in[0]`` to ``ahb_hresp`` from the south (run
       ``l32-record``)
   * - D7
     - The plan read the 32-lane trial's first global route (33 gcell edges
       over) and hold (-29 ps) as floorplan problems. The run records trace
       them to reserved tracks counted twice and to constraints read before
       parasitics, both fixed in the flow. The grid, spares and decoupling
       fill have changed since.
     - minor
     - The first 32-lane global route is judged afresh, M6 at the islands'
       pin edges first.
     - Run ``l32-place-1``: 15 gcell edges one track over on M6, all at the
       islands' pin edges, in the placement's global route, with its
       congestion map. Run ``l32-route-1``: no overflow and no router
       violation with M4 keeping a fifth, hold 25.8 ps at SS and 10.9 ps at
       FF. Run ``m4-sixth``: both parts clean with M4 keeping a sixth, after
       the 16-lane part left one M4 edge a track over.

The review also checked and found sound the timing at 1,000 ps, the bench's
figure names (``row_cycles``, ``record_latency_cycles``, ``lanes``), the IR
drop at 1.0 GHz, the SLVT share, the skew and the scan flush length of about
1,130 flops a chain.

Power recovery
--------------

The plan of the power recovery (releases 3.2 and 2.3: the 32-lane part's
logic at most 14.8 mW on the ``workload`` run at TT, the 16-lane grade
rebuilt from the same RTL) was reviewed against the requirements, the
released RTL, flow and sign-off rules and the power breakdown of release
3.1. The last column names the check or run that covers each finding, and
what it showed.

.. list-table::
   :header-rows: 1
   :widths: 6 29 9 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A bound on ``power_mw`` is met almost by gating the macro clocks
       alone. Each abstract SRAM view charges its clock pin on every edge
       whatever ``ce_in`` does (2.70 mW a macro), while a real macro draws
       little with its chip enable low.
     - serious
     - The goal bounds the logic alone, ``logic_power_mw`` =
       ``power_mw - macro_power_mw``, at most 14.8 mW. ``power_mw`` has no
       bound and is given as an estimate. No macro clock gate was added,
       because its gain would rest on the abstract view alone.
     - Sign-off's goals at ``mrc_l32``: ``logic_power_mw`` 13.08 mW, goals 6 of 6 (run ``release-8``). The power table by group
       before and after in the run record of the power recovery.
   * - P2
     - The locked bench cannot grow, so a mutant in new power logic that
       changes no output cannot get a new run in sign-off's bench.
     - serious
     - Survivors in new logic are set aside by sign-off's own rules,
       proved equivalent with the formal scripts or killed by a unit bench,
       and listed.
     - The default, ``--seed 2`` and ``--seed 3`` draws before and after at
       both levels, all within their bars. Of the three survivors in new logic, the event counter's
       upper-half reset term (default draw, both levels) and its gate's
       reset term (16 lanes, ``--seed 3``) are killed by the counter's unit
       bench, which ``make counter-bench-selftest`` shows, and the run-length
       group gate held open (32 lanes, ``--seed 3``) is proved equivalent by
       the ``scan_count`` and ``report_lengths`` proofs (run
       ``draws-after``).
   * - P3
     - A macro clock gate outside the SRAM clock tree's plan breaks the
       clock tree script and moves the SRAM aim and trim, against a spread
       of 71.4 of 80 ps and +8.5 ps of hold at FF.
     - serious
     - No macro clock gate was added (see P1), so the SRAM clock plan is
       unchanged at both levels.
     - The skew check and hold at FF at both levels: pair skew 57.7 ps and 59.5 ps, spread 67.2 ps and
       67.6 ps at 16 and 32 lanes, hold at FF +9.1 ps and +9.5 ps (run
       ``release-8``)
   * - P4
     - Three fault patches edit the register slave and one the expander. A
       patch that no longer applies is no catch.
     - serious
     - The power change edits the scan array, the event counter, the core
       control and the edge table, which no patch touches, so every patch
       applies as before.
     - Sign-off's ``faults`` at both levels: 5 of 5 at each level (run ``release-8``)
   * - P5
     - The fixed outlines leave about 0.7 points of utilization, and a hold
       mux on each of some 3,000 bits would fill them.
     - moderate
     - Enables use the clock-gate wrapper a register group at a time. The
       synthesized cell area that each fix adds is measured by building the
       32-lane part without it: 31.9 um2 for the run-length groups (16
       gates), 1.7 um2 for the counters (14 gates) and 17.4 um2 less for the
       edge table (2 gates, whose load muxes go).
     - The floorplan and utilization checks at both levels: starting utilization 52.61 % at 32 lanes and
       52.20 % at 16 lanes, both within 52 ± 1 % (run ``release-8``).
