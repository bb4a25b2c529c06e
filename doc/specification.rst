Specification
=============

Dipladenia-MRC is one channel of the mask rule checker in the inspection image
processor. It takes the fractured trapezoids of a photomask database, renders
them into rows of 2,048 pixels and measures every horizontal, vertical and
diagonal run of fill and gap. A run shorter than the programmed minimum width
or space leaves the block as a 64-bit violation record. The block is closed
flat on ASAP7 with eight SRAM macros.

This document covers two parts that are built from the same sources and
scripts. Release 2.2 is the 1.2 GHz speed grade with 16 lanes. It keeps the
function, outline, pins and pin order of releases 2.0 and 2.1 and of release
1.2, the last release of the 1.0 GHz grade, so it drops into the same slot of
the engine's floorplan. Release 3.1 is the 32-lane part at 1.0 GHz, which
renders a row in half the cycles. It has the same function, pins and pin
order on an outline of its own. Both parts were built again from new base
layers for a one-register fix in the core control, which they share (see
`Configuration and counters`_). The make variable ``LEVEL`` selects the
part, and the level fixes everything that differs:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 2.2
     - Release 3.1
   * - Level (``LEVEL``, sign-off configuration)
     - ``mrc_1200``
     - ``mrc_l32``
   * - ``LANES`` (define ``MRC_LANES``)
     - 16
     - 32
   * - ``core_clk`` period at SS, 0.63 V, 100 C with 5 % OCV
     - 833 ps
     - 1,000 ps
   * - Row time
     - 128 cycles, 106.6 ns
     - 64 cycles, 64.0 ns
   * - Outline
     - Release 1.2's, held for the engine's slot
     - Its own, sized from its netlist (see `Floorplan`_)

What you see at the ports and registers, with every format and rule that the
testbench checks, is in the Interface document. This document says how the
block is built to meet it.

Data path
---------

The core is a pipeline with a variable-rate front end and a fixed-rate back
end, joined by a row FIFO of spans. The front end keeps the edges of the
current row sorted and turns each row into at most 16 spans. The back end
expands the spans into pixel words and runs them through the scan array at
one word a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Job
     - Main state
   * - ``mrc_fig_in``
     - Registers the figure word, checks it, clips the bottom row and splits
       the figure into a left (+1) and a right (-1) edge. Drops words while
       discarding and holds ``fig_ready`` low while no configuration may open
       a frame.
     - Two-deep figure slice
   * - ``mrc_edge_table``
     - Circular queue of edges in top-row order in the 256x64 SRAM, with the
       end-of-frame markers in a queue of their own beside it
     - Write and read counts, four look-ahead registers, 16 marker places
   * - ``mrc_edge_merge``
     - Active-edge list of 32 entries sorted by a 16-bit key. Retires,
       advances, sorts and inserts once a row, and takes a snapshot.
     - 32 entries of about 60 bits
   * - ``mrc_span_build``
     - Walks the snapshot with a winding count and writes the row's fill
       spans to the run list
     - Snapshot of 32 keys and signs
   * - ``mrc_run_list``
     - Row FIFO of spans in the 256x32 SRAM
     - Pointers, row count
   * - ``mrc_expand``
     - Loads a row's spans into a register set and emits one ``LANES``-pixel
       word a cycle, whatever the span count. Launches a word only when the
       reporter has room for it.
     - Load and emit span sets
   * - ``mrc_scan_array``
     - Tracks the current run's length (7 bits, saturating at 127) and value
       for every lane and direction, ends runs and compares them with the
       thresholds
     - Horizontal carry registers, six run-state macros and their capture
       registers
   * - ``mrc_report``
     - Turns flags into records, stores those that cannot leave at once and
       drives the violation stream
     - First-record queue, record queue, wide entries, credits, output
       register
   * - ``mrc_regs`` and the configuration crossing
     - AHB-Lite slave with its OKAY and ERROR responses, rules, pixel
       scale, threshold divider, counters and the two handshakes to the core
     - Register file, holding registers

Every pixel decision uses the same 16-bit key (Q12.4) that orders the list,
so the list order and the rendered pixels can never disagree. A pixel is
sampled at the centre of its row, which is why ``acc`` is evaluated at the
row itself and the key is compared with ``16c + 8``.

Front end and row timing
------------------------

The merge handles each row in this order:

#. retire the edges whose last row was the previous row, two a cycle
#. advance the survivors by their slope
#. run odd-even swap passes until a pass swaps nothing
#. insert the edges whose top row is this row, one a cycle
#. take the snapshot for the span builder.

Insertion is a 16-bit compare of the new key against all 32 entries, a
position select and a shift. The select is local to each entry and needs the
compare vector to be a thermometer code, so insertion must always work on a
sorted list. Retiring first means that ended edges are never advanced past
their last row, where they could cross every other edge, and never sorted.
A new edge enters with its accumulator at its top row and is not advanced in
that row.

The worst row follows from this order. Let ``S`` edges survive from the
previous row, ``R`` retire and ``I`` be inserted. Both ``R + S`` and
``I + S`` are at most 32, and odd-even passes sort ``S`` edges in at most
``S`` passes, with one more pass to confirm.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles, at most
   * - Retire
     - ``R / 2``, so ``16 - S / 2``
   * - Advance, then clamp the keys
     - 2
   * - Swap passes
     - ``S + 1``
   * - Insert
     - ``I``, so ``32 - S``
   * - Snapshot
     - 1
   * - Row
     - ``52 - S / 2``

The bound is highest with no survivors, 32 edges ending and 32 starting, as
with 16 figures one row tall starting in every row. It is 52 cycles. The
front end was built to fit 64 cycles, the row time at 32 lanes, and a row
at 16 lanes has 128. The merge skips the advance, clamp and sort steps when
no edge survives, so that row takes fewer in practice. The edge merge's unit
bench measures its longest row at 49 to 51 cycles in its worst-row cases
(sixteen one-row figures a row, full reversal, crossing survivors).
Advancing before retiring would have made the same row 1 + 32 + 32 + 1 = 66
cycles, because the ended edges can reverse their order when advanced. A row in which figures are dropped costs two edge reads
for each dropped figure and can take longer. Such a row has asked for more
than 32 active edges, so it is outside the throughput requirement.

The span builder works on the snapshot while the merge builds the next row.
It walks the 32 keys with a winding count and writes at most 16 spans, so it
fits the same row time.

Edge-table port
~~~~~~~~~~~~~~~

The edge table has a single port. Each figure costs two writes and each edge
one read. The worst legal row is 16 one-row figures a row, which needs 32
writes and 32 reads, so 64 accesses. At 16 lanes the row has 128 cycles and
the port has 64 to spare. At 32 lanes the row has 64 cycles, so the budget
holds only if no entry is read twice and no read waits for the previous
answer. Four look-ahead registers at the read side therefore hold the next
edges, and reads are issued ahead into them while they have room. Reads come
before writes at the port. The figure slice is two deep, so a figure can be
taken every second cycle while reads go on.

End-of-frame markers take no port cycle. A marker waits in a queue of 16
places beside the memory, kept as the count of entries written before it,
and it enters the look-ahead when the reads reach that count. It passes
through the same two registers as an entry that bypasses the memory, so it
lands in order behind every read in flight, and the port is free for a
write in that cycle. An entry that arrives while the memory is empty, the
look-ahead has room and no marker waits goes straight to the look-ahead
through these registers. The counts of entries written and read wrap at 512,
twice the depth, so a marker's place is never ambiguous with the memory
full.

A marker that finds all 16 places taken is written into the memory like an
edge and costs a write and a read. With 16 markers waiting, the memory holds
at least 15 whole frames in its 256 entries, so those frames average fewer
than 18 edges and need fewer than 36 of the 64 port cycles a row, which
leaves room for the two extra accesses.

The queue keeps the port's budget by construction. Before it, each marker
took a write and a read, 66 accesses for a saturated one-row frame, but the
frame-rate bench shows that this did not slow the rows: the reads keep
priority, so the writes fell behind by two entries a frame until the memory
ran empty, and from then on part of each frame took the bypass. With the
bypass closed, the same frames gave 66-cycle rows at frame boundaries on the
old table and 64-cycle rows with the queue (run ``frame-port``).

Frames
~~~~~~

Row ``r`` is built once the edge table's head has a top row greater than
``r`` or is a marker. Input is sorted within a frame, so this rule can never
deadlock, even with the table full. The merge never inserts past a marker.
After the frame's last row every active edge is retired, the marker is
consumed and the next frame starts at row 0. Order is checked against the
previous accepted figure of the same frame, so the next frame's figures can
follow the end-of-frame word at once and wait in the table behind the marker.
Bottom rows past the frame are clipped at input, so no edge outlives its
frame.

The run list holds 256 entries of one span each, and every row takes at least
one entry. It decouples the front end, whose row time varies, from the back
end, which takes exactly 2,048/``LANES`` cycles a row.

Back end
--------

The expander holds a load set and an emit set of spans. It loads the next
row while it emits the current one, and a complete row moves from the load
set to the emit set in one cycle, so the boundary search never selects
between banks. The expander is the word source. It launches one word a cycle
while the reporter holds a credit for it. Word 0 of the next row follows the
last word of a row at once when that row is complete in time. Otherwise, and
whenever credits run out, the source waits an even number of cycles, for the
reason given under `Run-state memories`_.

The scan array computes all four directions for every lane in one stage, the
stamp stage, and registers the flags, run lengths and pixels in a second
stage, the flag register. The horizontal run carries from one word to the
next in registers, so a horizontal run that ends at the last lane is reported
with the next word, which holds the pixel that ends it. A parallel prefix
over the lanes gives each lane's run length within the word. The vertical and
both diagonal directions keep the state of the row above in SRAM. The
down-right diagonal takes column ``c - 1`` of the row above from the previous
state word, which is still held in the other macro's capture register. The
down-left diagonal needs column ``c + 1``, so its state word is read ahead.

Each word moves through the back end on a fixed schedule, counted from its
stamp ``t``:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - ``t - 3``
     - Launch. The credits are checked, the emit set is searched for span
       boundaries in the word, and the state reads are requested.
   * - ``t - 2``
     - Boundary register. The run-state macros read the row above.
   * - ``t - 1``
     - Pixel word register, filled from the boundaries by a parallel prefix.
       The macros' read data is valid.
   * - ``t``
     - Scan array stage 1, the stamp stage. The capture registers hold the
       row above, and all four directions are computed.
   * - ``t + 1``
     - Scan array stage 2, the flag register. The reporter's arrival search
       runs and the word is routed.
   * - ``t + 2``
     - Format stage. The first record enters the first-record queue, and up
       to four others enter the record queue.
   * - ``t + 3``
     - The output register loads the first record.
   * - ``t + 4``
     - The first record is on ``vio_data`` and is transferred at the end of
       the cycle.

Run-state memories
~~~~~~~~~~~~~~~~~~

Each of the vertical, down-right and down-left directions keeps a 256-bit
state word of 32 columns, each a 7-bit count and the pixel value. A row is 64
state words, and a direction keeps two rows (the row above, read, and the
current row, written) in two fakeram7_64x256 macros, so six in all. The
macros are single-ported, so a read and a write must never meet in one macro.

At 16 lanes state word ``s`` covers pixel words ``2s`` and ``2s + 1``:

* state word ``s`` of row ``r`` is in macro ``s mod 2``, at address
  ``32 * (r mod 2) + floor(s / 2)``
* all three directions read state word ``s + 1`` of row ``r - 1`` when pixel
  word ``2s + 1`` is launched, and the last word of a row reads state word 0
  of its own row for the next row
* all three directions write state word ``s``, collected over both pixel
  words, after pixel word ``2s + 1`` has left the stamp stage.

Reads therefore fall in cycles of one parity and writes in cycles of the
other, and each macro is accessed every other cycle on average. A gap of an
odd number of cycles in the word stream would move the reads onto the
writes' parity, so the word source keeps every gap even. A state word is read
for the next row at least 123 cycles after it was written, so row boundaries
need no bypass.

At 32 lanes, the other legal value, word ``w`` of row ``r`` is in macro
``w mod 2`` at address ``32 * (r mod 2) + floor(w / 2)``. The vertical and
down-right directions read the launched word's own state word, the down-left
direction reads one word ahead, and its write waits one more cycle. The word
indices read and written in the same cycle then always differ by an odd
number, so a read and a write fall in different macros, row boundaries
included, as long as gaps stay even.

A macro's read data is valid only in the cycle after a read. The read is
therefore requested at launch, and a launched word is never stopped, so its
capture register always loads on the next edge and a state word is never
dropped or repeated. The SRAM wrappers (``mrc_sram_64x256``,
``mrc_sram_256x64``, ``mrc_sram_256x32``) hold the only references to the
macro masters and assert in simulation that no macro gets a read and a write
in the same cycle. The fakeram models OR a write into the old word. The
testbench's own models write, as the silicon does, and drive X on read data
after a cycle without a read.

Reporter
~~~~~~~~

The reporter takes the flags, run lengths and pixels of a whole word each
cycle, 64 flags of 9 bits at 16 lanes (128 at 32 lanes). A word that flags
nothing takes no storage. In the flag register's cycle an arrival search
finds each direction's lowest and highest flag and counts its flags up to
three. The reporter then holds:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Store
     - Contents
   * - First-record queue, 8 deep
     - The first record of every word with records
   * - Record queue, 36 records of 56 bits
     - Four banks of 9, taking up to four records a cycle, for the records
       after each word's first
   * - Wide entries, 4
     - Whole words that cannot go to the record queue at once. The oldest
       drains up to four records a cycle into the record queue while it has
       room.
   * - Output register
     - The record on ``vio_data``

A word's records after its first go to the record queue at once when no
direction has three or more flags, the word has at most five records, no wide
entry waits, and the queue has room for them. Otherwise the word is kept
whole in a wide entry. A format stage turns the picks into records in the
next cycle. The output register takes a first record whenever one waits, and
otherwise the head of the record queue. A word's remaining records go
straight to the record queue only when no wide entry holds an earlier word,
so they keep word order, which gives the order that the Interface document
states under Record order.

Record-rate condition
^^^^^^^^^^^^^^^^^^^^^

With ``vio_ready`` held high and each next row complete in the run list in
time, a row takes exactly 2,048/``LANES`` cycles if both of these hold:

* no word has three or more records in one direction, and no word has more
  than five records
* any ``k`` consecutive words of the stream, across row boundaries, carry at
  most ``k + 34`` records together.

A row keeps its 2,048/``LANES`` cycles while no word goes wide, because
every word then returns its wide credit when it arrives. A word with three
or more records in one direction or more than five records always goes wide,
which gives the first part of the condition. A word that
arrives in cycle ``t`` with ``m`` records goes to the record queue when::

   36 - Q - S >= m - 1

where ``Q`` is the queue's occupancy and ``S`` the number of records still
in the format stage. Take the busy stretch in which the word arrives, and let
it start with the word that arrived in cycle ``s`` at an empty reporter. With
``vio_ready`` high the output register takes one record a cycle from cycle
``s + 2``, so by cycle ``t`` it has taken ``t - s - 2`` records, and::

   Q + S <= N(s..t-1) - (t - s - 2)

where ``N(s..t-1)`` counts the records of the words that arrived in cycles
``s`` to ``t - 1``. The check therefore holds whenever::

   N(s..t) <= (t - s + 1) + 34

which is the second part of the condition for the ``k = t - s + 1`` words
from ``s`` to ``t``. Once a word goes wide, every later word with more than
one record follows it until the wide entries have drained. Each holds its
wide credit until then, and the source stops once all four are held, so a
dense stretch takes about one cycle a record.

The 16 one-pixel lines of the Interface document's example give three
records in each of 16 consecutive 32-pixel words, 48 a row. At 32 lanes the
first records take the output for 16 cycles while 32 records wait, within
the 36 of the queue, and they leave in the rest of the 64-cycle row. A case
that meets the condition in 32-pixel words meets it at 16 lanes too, because
a 16-lane word holds part of one 32-pixel word's records, and ``k``
consecutive 16-lane words lie within at most ``k`` consecutive 32-pixel words
for ``k`` of 2 or more. Wide entries alone would have needed 16 entries for
this row at 32 lanes, about 18,400 flops, which is why records are compacted
into the record queue.

Stalls and latency
~~~~~~~~~~~~~~~~~~

Every back-end stage carries a valid bit, and a word that has entered the
scan array is never stopped. A word's flags are known only when it arrives
at the reporter, four cycles after its launch, so each launched word takes
one wide credit and one first-record credit, its worst case. The wide credit
comes back when the word arrives and does not go wide, or when its wide
entry has drained. The first-record credit comes back when the word arrives
without records, or when its first record has left. With ``vio_ready`` high
a credit is out for at most four cycles (wide) or eight (first record), so 4
wide credits and 8 first-record credits give full rate. The credit check uses
registered state and the arriving word only, never ``vio_ready``.
``vio_ready`` low stops only the source, once the reporter's storage is used
up.

``vio_data`` and ``vio_valid`` leave from an output register. ``vio_ready``
from the pin drives that register's load and the queues' pops directly,
because a registered copy would lose one record when backpressure starts and
repeat one when it ends. Both queues count a pop in their occupancy one cycle
later, so the pin drives only the read pointers, a few flags and the output
register's clock gate. That path has the stream input budget of the
`Timing plan`_ for the pin buffer, this logic and the setup of the registers
it ends on. The stall counter uses a registered copy.

The first record of a word leaves 4 cycles after its stamp (3.3 ns at
833 ps, 4.0 ns at 1,000 ps), as the schedule under `Back end`_ shows, against
the 11 cycles that the requirements allow. The bound is counted in cycles, so
it holds in both parts, and the 32-lane part adds no reporter stage for its
128 flags a word. With ``vio_ready`` high the first-record queue holds at
most one record, because at most one word arrives a cycle and a first record
leaves every cycle, so the latency is 4 at any record rate. Dense records delay the
launch of later words rather than the first records of words already
stamped. First records that wait through backpressure leave ahead of later
words' first records, so the bound is stated for ``vio_ready`` held high.

Configuration and counters
--------------------------

The register file and the threshold divider live in the AHB domain. The
configuration crosses to the core as one word of holding registers with a
four-phase request and acknowledge, and the counters come back the same way.
Apply, snapshot and clear are defined in the Interface document. The core
keeps a captured configuration as "next" and switches every unit to it at
once when the figure input has no frame open and the edge table, merge, span
builder, run list, expander, scan array, reporter and output register are all
empty. This drain-and-switch costs one drain of the pipeline at each change
of configuration, and it guarantees that every unit works on a frame with the
configuration that the figure input checked it against. The back end's idle
flag is registered, so the core control takes the front end's a cycle late as
well and switches only when both cycles show it idle. Before release 2.2 and
3.1 it took the front end's flag as it stood, and a frame's last row whose
only run-list entry had just moved into the expander was checked with the
waiting configuration.

Bus responses
~~~~~~~~~~~~~

The slave registers the address phase of every accepted transfer
(``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high) and answers it in
the next cycle. A read of a mapped offset and a write to a writable one end
with OKAY and no wait state. A write of a word then acts on the register
that the data-phase decode selects, and a narrower write is ignored.

A read of an unmapped offset or a write to any offset that is not writable
gets the two-cycle ERROR response of AHB-Lite. The offset is decoded in the
address phase, from ``ahb_haddr[11:2]``, into ``writable`` (``CONTROL``,
``STATUS``, ``FRAME_ROWS``, ``PIXEL_SCALE`` and the eight rules) and
``mapped`` (those, ``ID``, the four thresholds and the seven counters), and
two flops on ``ahb_hclk`` make the response::

    error_request = accept & (ahb_hwrite ? !writable : !mapped)
    error_first  <= error_request
    error_second <= error_first
    ahb_hreadyout = !error_first
    ahb_hresp     = error_first | error_second

Both flops take the synchronous fabric reset, so a reset ends a response in
progress. The data-phase decode acts only on writable offsets, so an erroring
write changes no register without further logic, and an unmapped offset
reads 0. ``ahb_hreadyout`` and ``ahb_hresp`` therefore leave
from flops through one gate, and their timing arcs run from ``ahb_hclk``.

``ID[15:8]`` holds the metal revision 0x01 as a constant, and ``ID[7:0]``
holds ``LANES``. Software can therefore tell the 32-lane part from the
16-lane grades, but not the 1.0 GHz grade from the 1.2 GHz grade, which the
part's marking tells apart. The Interface document gives each part's value.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 1.2 GHz (833 ps) at 16 lanes, 1.0 GHz (1,000 ps) at 32 lanes
     - Everything but the AHB slave and its register file
   * - ``ahb_hclk``
     - 250 MHz
     - AHB-Lite slave, registers, divider, holding registers
   * - both, shift mode
     - 100 MHz
     - Scan shift, with ``scan_en`` and ``scan_mode`` at 1

The two functional clocks are asynchronous. Every clock gate is an
``mrc_clock_gate`` (``ICGx1_ASAP7_75t_L``), whose test enable is ``scan_en``.

Registers that load rarely are clocked through a gate a group at a time,
because ASAP7 has no enable flop and a hold mux on each bit would not fit the
outline. The scan array loads its run lengths eight lanes at a time, and
only when a flag of that group is set, since the reporter reads a run length
only beside its flag. Each event counter clocks its lower half on an
increment, a clear or a reset, and its upper half on a carry, a clear or a
reset. The edge table clocks its write-data register only when it accepts
an entry, and its bypass register only when that loads. The reset reaches
these registers through the gates' enables, because every flop resets
synchronously. The SRAM clocks are not gated. In the abstract views a
macro's clock pin draws on every edge whatever its chip enable does, so a
gate there would save power on paper that a real macro with its chip enable
low does not draw.

The core takes ``core_rst_n`` at any time and passes both its assertion and
its release through the two flops of ``mrc_reset_sync``, so the internal reset
changes only just after rising edges of ``core_clk``. Counting the first edge
that samples the port low as edge 1, the internal reset falls just after edge
2 and the core is in reset from edge 3. ``fig_ready`` and ``vio_valid`` are
each gated by the internal reset, so they fall just after edge 2 and no word
moves at an edge at which the core is in reset. Words taken at edges 1 and 2
are ordinary transfers, and a figure word taken there is lost with its frame.
The release likewise passes both flops. At power-up the two flops start
unknown, so both ports are undefined until edge 2. In ``scan_mode`` the port
drives the reset directly. The bypass select is built from an inverter and an
AO22 kit cell (commit a4fcf4e). Synthesis made an inferred select hazard-free
with a consensus term, and that term let the raw reset past the select in
functional mode. The AHB domain uses ``ahb_hresetn`` as a synchronous reset
with no synchronizer, because AHB-Lite already releases it in step with
``ahb_hclk``, and it is timed as an AHB input. A synchronizer there would hold
the slave in reset for two cycles after the release and drop a transfer in the
first cycle. Every flop has a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous reset and the synchronizer must assert at a clock
edge. What a reset of one domain alone does is stated in the Interface
document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Crossing
     - Direction
     - Method
   * - Configuration: ``FRAME_ROWS``, eight thresholds, enable, discard
     - AHB to core
     - Holding register, stable while the request is high. Request and
       acknowledge through ``mrc_sync``. The core captures on the rising
       request.
   * - Snapshot and clear request, counters, sticky and busy flags
     - AHB to core and back
     - The same, with the data in the core's holding register
   * - Core not ready (``STATUS`` bit 4)
     - core to AHB
     - A registered level through ``mrc_sync``

The holding registers on both sides have no reset and load only while their
handshake is idle. A reset of either side in mid-handshake therefore can
neither change the data under a capture nor hang the handshake. After its
reset the core holds its ready flag low for 32 cycles, so the AHB side sees
every core reset and settles an acknowledge left over from before it. The
core then treats a request that is still high as rising. The AHB side waits
for an acknowledge left over from before its own reset to fall.

The clocks are asynchronous, so no path between them has a hold check, and
every path from one clock to the other is bounded to one core period,
measured without clock latency, in both modes. Each such path ends on a
synchronizer's first flop or on a holding register that loads only while the
data is held stable under a high request or acknowledge. The receiving side
acts on that request or acknowledge only after it has passed two flops of the
receiving clock, at least one full period after it was first sampled, and
the data left its register no later than the request. Bounding the data to
one core period therefore makes it settle in time for the faster receiver,
the core, and the fabric with its 4 ns period has far more time than it
needs. The bound follows the core period, which the constraints read from
the level (see `Timing plan`_).

The core reset input is bounded from its port to the synchronizer's first
flop to one core period in the same way. The port is asynchronous to the
clock and reaches nothing else in functional mode, so only its wire and
buffers need a bound, and it has no hold check.

Core clock skew
~~~~~~~~~~~~~~~

The 80 ps core skew target covers the sinks of ``core_clk``, which are the
clock pins of every flop and of every SRAM. It is met when both of these
figures are at most 80 ps, at SS on the routed database with extracted
parasitics, without derates or clock uncertainty:

* the skew between every related launching and capturing pair of sinks,
  with common path (reconvergence pessimism) credit, on the setup side and
  on the hold side
* the spread of arrival over all sinks together, flops and SRAMs, from the
  earliest early arrival to the latest late arrival

A clock gate is not a sink. Its clock pin is a node inside the tree above
the flops it gates, so it arrives earlier than they do by the latency of its
subtree. Its enable is held by the clock-gating setup and hold checks, which
sign-off times in both modes at every corner. The timer's skew report counts
each gate's enable check as a register pair, so the pair figure leaves those
pairs out. ``make check-skew`` measures both figures on the routed database,
and it also prints the skew from flops to gate enables and the worst
clock-gating slack, which are not held to the target.

The SRAM clock pins join the register tree after it is built, each through a
buffer at its tap and a second one beside the macro. Each macro's early
arrival is aimed 66 ps before the latest flop's late arrival, first on the
placement and again on the routed wires. The macros are then as far ahead of
their flops as the target allows with 14 ps in hand, because every
picosecond ahead saves delay cells on their inputs, which must hold for
50 ps after the clock.

Floorplan
---------

The die is a rectangle of aspect 1.6:1 with its long edge south. Its core
follows from a starting utilization of 52 %, counted as cells and macros over
the core area, as sign-off counts it. The core's width and height are whole
multiples of 2.16 um, which is a multiple of the row height, the site width
and the M4 pitch, so that macros snapped to it keep their pins on track. The
die adds 2.16 um on each side for the pins.

Outline
~~~~~~~

Each part's outline was sized once from its netlist, and the floorplan script
now holds it fixed as a number of 2.16 um steps across and up, which the level
sets (``CORE_STEPS``). A netlist of another size moves the starting
utilization instead, and the floorplan check holds that to 52 ± 1 %.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 16 lanes (release 2.2)
     - 32 lanes (release 3.1)
   * - Macros by their LEF sizes: six fakeram7_64x256 (33.25 x 46.8 um),
       one fakeram_256x64 (16.72 x 42.0 um), one fakeram7_256x32
       (8.36 x 42.0 um)
     - 10,390.0 um2
     - 10,390.0 um2
   * - Standard cells of the current netlist
     - 8,268.2 um2
     - 9,977.6 um2
   * - Core steps of 2.16 um (``CORE_STEPS``)
     - 111 by 69
     - 116 by 72
   * - Core
     - 239.76 x 149.04 um, 1.609:1
     - 250.56 x 155.52 um, 1.611:1
   * - Die
     - 244.08 x 153.36 um
     - 254.88 x 159.84 um
   * - Starting utilization
     - 52.21 %
     - 52.27 %
   * - Standard cells that keep 52 ± 1 %
     - 7,834 to 8,549 um2
     - 9,483 to 10,263 um2
   * - Run
     - ``grade22-record``
     - ``l31-record``

The 32-lane outline was sized from the netlist of release 3.0's RTL, 64,635
cells with 17,826 flops (run ``l32-place-1``). Its 20,339.2 um2 of cells and
macros need 39,114 um2 of core at 52 %, about 250.2 x 156.4 um at 1.6:1. Of
the grid sizes near that, 116 by 72 steps comes closest to 52 % with an
aspect within 0.02 of 1.6 (115 by 72 would give 52.65 % and 116 by 73
51.48 %). The first 32-lane netlist, 67,189 cells, had given 116 by 73
steps, 250.56 x 157.68 um (run ``rtl-6``). The fixed outline takes cell-area
drift from -4.7 % to +3.2 % before the floorplan check fails. Release 3.0's
limits had no die-area goal, so the fixed steps and that check held the
outline. From release 3.1 the 32-lane limits also hold the die area to
40,600 to 40,900 um2, and the layout of run ``l31-record`` has
40,740.0 um2.

The 16-lane grade keeps release 1.2's outline, and sign-off's outline goal
holds its die area to 37,300 to 37,500 um2. Sized from the netlist by the
same rule, the outline would follow only from 8,108 to 8,325 um2 of cells.
The netlist of release 2.2 has 8,268.2 um2, inside that range, and starts at
52.21 % (run ``grade22-record``). Release 2.1's netlist, the first with the
edge table's marker queue, had 8,388.8 um2 and would have been given 111 by
70 steps. Held to the outline, it started at 52.55 % (run
``grade21-record``), against 51.92 % in release 2.0 (run ``grade-record``).

Along the data flow
~~~~~~~~~~~~~~~~~~~

The floorplan follows the data from the figure pins to the violation pins,
and both parts use the same script with the same placement rules.

The figure stream enters at the west end of the south edge. The front end
(figure input, edge table, merge and span builder) sits in a west column
above those pins. The edge-table macro stands at the north end of the column
against the west edge, and the run-list macro on the column's east side,
where it faces the expander across the vertical island's channel. Both are
mirrored (MY), so their pins face east, and the merge logic lies between
them. The rows between the two front-end macros are at least 14 um wide,
because narrower rows beside a macro get no tap cells, so the column is
16.72 + 19.44 + 8.36 = 44.55 um wide.

The scan array is split by direction, not by lane. Each of the vertical,
down-right and down-left directions is an island of its two 64x256 macros,
stacked, pins facing west, with that direction's lane slices in a channel at
their pin edge. The macro buses (about 1,100 pins an island) stay inside the
island, and the diagonal links between neighbouring lanes are local. Only the
pixel word, the source stall and the flags cross between islands. The three
islands stand side by side along the north edge, west to east in the order
vertical, down-right, down-left, so the pixel word runs east from the
expander. The horizontal logic, the reporter and the stream logic lie in the
band below them, and the violation pins follow the figure pins on the south
edge, to their east, so no macro sits on the crowded south edge. Macros are
placed only in R0 or MY so that their M4 pins keep their direction, and every
macro has a halo of 2.16 um.

::

    north
   +---+--+---+--------+------+--------+------+--------+------+
   |ET |  |RL | chan-  |  V0  | chan-  |  D0  | chan-  |  A0  |
   |   |  |   | nel V  |------| nel D  |------| nel A  |------|
   +---+  +---+        |  V1  |        |  D1  |        |  A1  |
   | merge,   +--------+------+--------+------+--------+------+
   | span,    |  expand, horizontal runs, reporter, stream logic |
   | regs     |                                                  |
   +----------+--------------------------------------------------+
     fig_data ... fig_valid fig_ready  vio_data ... vio_valid vio_ready
   ET edge table, RL run list, west pins below ET

Island channel
~~~~~~~~~~~~~~

The channel is sized by what it holds at 32 lanes, where the lane logic is
twice as large as at 16. It holds about 1,000 padded scan flops (about
400 um2), hold buffers on the 528 macro inputs of the island (the macros need
about 50 ps of hold against about 35 ps of clock-to-output at the fast
corner) and the lane logic, so at least 660 um2 before routing. Because word
``w`` lives in macro ``w mod 2``, every lane also needs 16 wires to the far
macro, so about 512 wires run along the channel past the near macro's pins.
At 16 lanes the macro buses keep their 256 bits, so the same wires run past
the near macro.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Channel width
     - 10 um
     - 20 um
     - 35.37 um (32 lanes)
   * - Area along 93.6 um of island
     - 936 um2
     - 1,872 um2
     - 3,311 um2
   * - Cell content over area
     - 70 %
     - 35 %
     - 20 %
   * - Vertical tracks (M3 36 nm, M5 48 nm, M7 64 nm less a quarter)
     - 278 + 208 + 117 = 603
     - M5 and M7 alone, 416 + 234 = 650
     - M5 and M7 alone, 736 + 414 = 1,150
   * - 512 wires over those tracks
     - 85 %
     - 79 %, with M3 left to the cells
     - 45 %, with M3 left to the cells

The channel must therefore be at least 20 um wide. The islands share what the
west column and the six macros leave of the core width, and the floorplan
script stops when a channel would be narrower than 20 um. At 32 lanes that is
(250.56 - 44.55 - 3 x 33.25) / 3 = 35.42 um, which the script rounds down to
the 0.054 um site grid, 35.37 um, so an island is 68.62 um wide. At 16 lanes
the same sum gives 31.81 um. An island is 95.04 um tall (two macros, each on
a 47.52 um slot of the 2.16 um grid), which leaves a band of 60.48 um below
the islands at 32 lanes and 54.00 um at 16 lanes for the stream logic.

First 32-lane layout
~~~~~~~~~~~~~~~~~~~~

The floorplan check of the first 32-lane placement (run ``l32-place-1``)
measures the channels at 35.38, 35.33 and 35.38 um. The placement put 1,264
to 1,441 um2 of cells into each channel, 38 to 43 % of its free area, which
is about twice the content estimated above and still far below the 70 % that
ruled out a 10 um channel. The band below the islands is 42 % full.

The congestion map of that placement (``make congestion-map``, the global
route's demand over the derated capacity of each 0.57 um gcell) shows where
the routing is tight. On M5 to M7 the demand sits in a column a few
micrometres wide at each island's west pin edge, where the read and write
bits of both macros enter and leave, and the rest of each channel is light.
The front-end column is dense on M2 to M4. The placement's global route left
15 gcell edges one track over on M6, all at the islands' pin edges (x = 81.5
to 82.1, 150.5 to 151.1 and 218.9 to 219.5 um, against the macros' west
edges at 82.08, 150.66 and 219.29 um), and every one of them had free tracks.
The first routing (run ``l32-route-1``), with M4 keeping a fifth of its
tracks back, ended with no overflow and no router violation. Routing now
keeps a sixth of M4 back, because the 16-lane part with the marker queue
left one M4 gcell edge a track over where the read data leave the state
macros' pins, and both parts route clean with it (run ``m4-sixth``). The
16-lane part of release 2.2 then left one M2 edge a track over at the same
kind of pin column after the hold repair, so that part routes the repair's
changes incrementally and keeps its first global routes (run
``route-incremental``). The channel's width is therefore not what limits the 32-lane part, and the pin
edge is where a later change to the islands must be judged first.

Pins
~~~~

Both wide streams sit on the south edge in the render spine's order,
ascending from the west: ``fig_data``, ``fig_valid``, ``fig_ready``,
``vio_data``, ``vio_valid``, ``vio_ready``. Each bus runs from bit 0 at its
west end. These 196 pins are spread evenly over the core width on M5
tracks. The 124 west-edge pins are spread on M4 tracks below the front-end
macros. Ascending from the south they are ``scan_in``, ``scan_out``,
``scan_en``, ``scan_mode``, ``core_rst_n``, ``core_clk``, ``ahb_hclk``,
``ahb_hresetn``, then the AHB-Lite inputs and outputs. Both layers lie below
M6, so no pin touches a reserved track. The pin script finds the ports by
query, stops on a port that is on no edge, and counts the pins on each edge.

Power grid
~~~~~~~~~~

M1 and M2 carry the cell rails. Vertical straps on M5 tie the rails and the
macros' M4 pins to a mesh of M8 and M9. M6 and M7 carry no straps. The
stacked vias between M5 and M8 pass M6 and M7, so they are placed off the
reserved tracks. Each M5 strap takes the M5 track farthest from the reserved
M7 track in its period of four M7 tracks (256 nm), and each M8 strap lies
midway between two reserved M6 tracks. The strap pitches are whole multiples
of that period, so every strap keeps the same place relative to the reserved
tracks, and the M5 to M8 vias are one cut row high so that their M6 and M7
pads stay clear of them. The block's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Direction
     - Straps (VDD and VSS pairs)
   * - M1, M2
     - horizontal
     - Rails on every cell row
   * - M5
     - vertical
     - 0.12 um wide, pairs every 5.376 um, VSS 2.304 um from VDD
   * - M8
     - horizontal
     - 1.6 um wide, pairs every 10.24 um, VSS 5.12 um from VDD
   * - M9
     - vertical
     - 1.6 um wide, pairs every 10.24 um, and the supply pins

Static IR drop is judged at the typical corner, with the bumps that the
Integration notes assume, against 3 % per rail. The requirements give the
SRAM macros 4 mW for each fakeram7_64x256 and 2 mW for each other macro at
1.0 GHz. Their power scales with the clock, so the 1.2 GHz grade takes
4.8 mW and 2.4 mW, 33.6 mW for the eight macros against 28 mW. The 32-lane
part runs at 1.0 GHz and takes the requirements' figures.

For the 1.0 GHz grade the plan estimated a power density of about 2.2 to
2.6 W/mm2 under the islands and a drop of 2.4 to 2.8 % at 40 um bumps before
the grid's own drop, so the M8 and M9 straps were sized for margin from the
first grid. At 1.2 GHz the switching current of the macros and the logic,
and with it the static drop, rises by about a fifth on the same grid. The
sign-off of release 2.2 measured 1.91 % on VDD and 1.89 % on VSS, with
73.2 mW on the workload at the typical corner (run ``grade22-record``). That
is the drop of releases 2.0 and 2.1 (runs ``grade-record`` and
``grade21-record``), against 1.59 % and 1.57 % in the 1.0 GHz grade. The
32-lane part at 1.0 GHz measured 1.59 % on VDD and 1.58 % on VSS, worst at
the run-list macro, with 68.0 mW on the workload at the typical corner (run
``l31-record``). The macro powers are assumptions for abstract views, so
every IR and power figure is an estimate.

Manufacturability rules
-----------------------

The fab's yield rules for this product are scripted from the installed kit at
build time, so a change of the kit's LEF is followed. They only tighten the
kit's own rules.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Implementation
   * - Padding
     - Every master with five or more signal pins (pins that are not power or
       ground, clock included) gets one site of padding on each side, found
       by a query of the library. Every ASAP7 scan flop has five.
   * - Reserved tracks
     - Every fourth M6 and M7 track, counted from the first track of the
       grid, is blocked for the block's routing by a routing obstruction. The
       LEF abstract leaves these tracks open and obstructs the rest of M6 and
       M7.
   * - Clock trunks
     - The nets of each clock tree (``core_clk`` and ``ahb_hclk``) from the
       root to the inputs of the leaf buffers route on M6 and M7, apart from
       pin access. Leaf nets are free.

A report from the routed database shows all clock trunk wire on M6 and M7, no
padding violation and no block wire on a reserved track.

Timing plan
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Clocks
     - ``core_clk`` 833 ps at 16 lanes and 1,000 ps at 32 lanes,
       ``ahb_hclk`` 4.0 ns. The constraints read the core period from
       ``CORE_PERIOD_PS``, which the flow exports and each sign-off mode
       sets.
   * - Setup
     - SS, 0.63 V, 100 C, 5 % OCV, 30 ps uncertainty on ``core_clk`` and
       100 ps on ``ahb_hclk``
   * - Hold
     - SS and FF, 8 ps uncertainty
   * - Stream ports
     - Inputs 400 ps and outputs 450 ps after the mean clock arrival,
       registered at the port except ``vio_ready``. ``fig_ready`` and
       ``vio_valid`` leave their flop through an AND with the reset
       synchronizer's second flop.
   * - AHB-Lite ports
     - 2.0 ns in and out of ``ahb_hclk``
   * - Core reset input and both crossings
     - One core period, without clock latency, and no hold check
   * - Shift mode
     - 100 MHz on both clocks, ports 4 ns in and out
   * - Clock skew
     - ``core_clk`` within 80 ps, measured by the project's own script
   * - Threshold voltage
     - LVT everywhere, SLVT on critical paths only, at most 25 % of
       instances

The external delays are the same at both periods, because they belong to
the engine's wiring and the fabric, not to the block's clock. They count
from the mean clock arrival at the port registers, so the budget inside the
block is the period less the external delay and the uncertainty. The reset
and crossing bounds are one core period for the reasons given under
`Clocks, resets and crossings`_, so they follow the period too.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - 833 ps (16 lanes)
     - 1,000 ps (32 lanes)
   * - Stream input logic, period - 400 - 30
     - 403 ps
     - 570 ps
   * - Stream output clock-to-output, logic and wire, period - 450 - 30
     - 353 ps
     - 520 ps
   * - AHB-Lite ports, 4,000 - 2,000 - 100
     - 1,900 ps
     - 1,900 ps
   * - Core reset input and crossings
     - 833 ps
     - 1,000 ps
   * - Insertion loop, period - 30
     - 803 ps
     - 970 ps

The one-cycle insertion loop is the critical path. It is a 16-bit compare of
the new key against 32 entries, the thermometer position select and a shift
mux into about 60 bits an entry. The key broadcast is a buffer tree and the
select is local to each entry, so the loop is about 16 gate levels, about 700
to 790 ps in LVT at SS. Less about 60 ps of clock-to-output, 30 ps of setup
(SDFHx1 at SS) and the 5 % late derate, about 675 ps remain for logic and wire
at 833 ps and about 835 ps at 1,000 ps. The estimate therefore fits in LVT
only at 1,000 ps. At 833 ps timing repair swaps cells to SLVT by slack, which
the 25 % cap leaves room for. The layouts of releases 2.2 and 3.1 have
3.97 % of their 59,718 instances in SLVT at 16 lanes (run
``grade22-record``) and 0.71 % of 73,276 at 32 lanes (run ``l31-record``).

In the timing report by path class of release 2.2 (run ``grade22-record``)
the loop is the worst class. It keeps 41.3 ps with 5 of its 20 cells in
SLVT, and the sign-off command's own timing finds the worst setup path in
the edge merge at 47.0 ps. Release 2.0's loop kept 32.0 ps with 4 of 23 in
SLVT (run ``grade-record``). The figure inputs keep 52.2 ps, at
``fig_data[126]``. In release 2.1 they were the worst class, with 15.4 ps at
``fig_data[127]`` in the timing report and 16.5 ps in the sign-off
command's timing (run ``grade21-record``). There hold repair had put its
delay cell on the port net, which the setup path shares (run record Routing
and hold repair on both parts, section A port that lost its buffer).

At 32 lanes the loop is the worst class. The routing stage of release 3.1
leaves a setup slack of +73.1 ps, and its sign-off (run ``l31-record``)
gives the loop 72.3 ps in the timing report, with 3 of its 23 cells in
SLVT, and 86.0 ps in the sign-off command's own timing.

The SRAM read path is about 320 ps with a 10 % derate, which leaves about
480 ps of the 803 ps and 650 ps of the 970 ps. The SRAMs have a typical view
only, so sign-off derates them by 10 %, and their inputs and outputs are
registered with no logic in between. Every path through an SRAM is an
estimate.

Size
----

The plan allowed 16 or 32 lanes and set ``LANES`` after the first synthesis
to the legal value nearest 50,000 placed instances. Synthesis for 1.0 GHz
gave these counts, and ``LANES`` was set to 16 (commit 08732e1):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - 16 lanes
     - 32 lanes
   * - Synthesized cells
     - 53,329
     - 66,596
   * - Flops
     - 14,718
     - 17,663
   * - Placed instances, with taps and repair buffers
     - 60,100 (run l16-1)
     - 70,723 to 75,091 (runs rtl-1 to rtl-6)

The placements at 32 lanes, of netlists of 61,905 to 67,189 cells, are
recorded in the runs records. They came before the clock tree and hold
buffers, so 32 lanes was well above the 50,000 the block was sized for, and
it became a part of its own with its own outline. The current sources give
these counts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - 16 lanes at 833 ps (release 2.2)
     - 32 lanes at 1,000 ps (release 3.1)
   * - Synthesized cells
     - 52,593
     - 64,943
   * - Flops
     - 14,882
     - 17,827
   * - Placed instances, with taps and repair buffers
     - 59,740
     - 72,821
   * - Routed instances, with the clock tree and hold cells
     - 62,731
     - 76,423
   * - Planned cells in sign-off's size check, and its ceiling of 1.5 times
     - 100,000 and 150,000
     - 90,000 and 135,000

The counts are those of the layouts of runs ``grade22-record`` and
``l31-record``. The 32-lane ceiling is twice its estimate of about 67,000
cells, because synthesis settings alone move the count by half. The 16-lane
grade's planned figure is looser than that and stays as released.

Scan and test
-------------

The block has full scan with 16 chains, 15 in the core domain and one in the
AHB domain. They are balanced, stitched by placement, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` on their test
enable. The two flops of the core's reset synchronizer are the only flops
outside the chains. The RTL ties ``scan_out`` low, and the flow swaps in scan
flops and stitches the chains. The locked testbenches fix ``scan_in`` and
``scan_out`` at 16 bits, so the 32-lane part keeps 16 chains with longer core
chains (runs ``grade22-record`` and ``l31-record``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Chains
     - 16 lanes
     - 32 lanes
   * - 0 to 14, ``core_clk``
     - 947 or 948 flops
     - 1,143 or 1,144 flops
   * - 15, ``ahb_hclk``
     - 668 flops
     - 668 flops
   * - Scan flops in all
     - 14,880
     - 17,825

The scan shift simulation shifts an 11-bit maximal-length pattern through
all 16 chains, reads every flop by name over twelve cycles, and checks that
each chain holds its flops in the order of the hand-off chain file, then
shifts the pattern out. It passes in both parts (runs ``grade22-record`` and
``l31-record``), and ``make scan-order-selftest`` shows it failing on a chain
file with two flops of chain 6 swapped.

The self-checking testbench is written from the Interface document and
compares every record with the reference model. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``workload``
     - Sustained figures at full rate, held to the record-rate condition by
       the case generator (commit 6d39cf9). Measures row time and
       first-record latency and gives the activity for power.
   * - ``ready_toggle``
     - ``vio_ready`` toggling every cycle, every record exactly once
   * - ``ready_random``
     - Random backpressure, stalls at every pipeline phase
   * - ``pauses``
     - Figure stream pausing in mid-frame and after the last frame
   * - ``dense_records``
     - 16 one-pixel lines (48 records a row), isolated one-pixel squares and
       a full row of records, with row time and latency measured
   * - ``crossed_insert``
     - Insertion between crossed edges, overlapping figures
   * - ``frames``
     - Back-to-back frames, figures crossing the last row, a full edge table
   * - ``rejects``
     - Every reject check, bad opcodes and dropped figures
   * - ``discard``
     - A configuration with discard applied while the source goes on with a
       frame
   * - ``resets``
     - Each reset alone in mid-traffic, during an apply and a snapshot, and
       an access in the first cycle after each, with short runs of three and
       four pixels that end inside a word. With ``+errors=1`` it then runs
       the ERROR checks: every mapped access at every size, each error
       class at sizes 0 to 2, all 1,024 word offsets, transfers placed in
       the second ERROR cycle, a fabric reset in either cycle and ``ID``,
       with every register read back after each erroring write. The
       AHB-Lite sweep follows, with expectations of its own: every word
       offset read and written at every ``ahb_hsize`` from 0 to 7, and a
       second slave that holds ``ahb_hready`` low while a transfer waits.
       Last come ``STATUS`` and ``CONTROL`` read in every cycle of an apply
       and of a snapshot with clear, frames of short runs that end in every
       lane, and a frame's last row sent while a configuration waits. The
       run ends with ``core_rst_n`` asserted between clock edges, at ten
       points of the cycle in each of four port states (ready and idle,
       end-of-frame words offered, a record held, records leaving), with
       both ports checked at the first three edges in reset, and once in
       scan mode, where ``fig_ready`` must fall at once
   * - ``config_midframe``
     - Applies during frames and right after rule writes, and a frame opened
       by a rejected word while the next configuration waits, whose only
       figure and end of frame then follow back to back
   * - ``one_row_figures``
     - 16 figures one row tall in every row

A protocol checker in every run follows each AHB-Lite data phase from the
pins. It must end OKAY with no wait state, or in the two-cycle ERROR with
``ahb_hrdata`` at 0, and ERROR must come exactly for the offsets that the
Interface document lists. The master honours ``ahb_hready`` and can hold,
place or cancel its next transfer behind an ERROR. A second monitor judges
the same data phases with a decode of its own, typed from the Interface
document's register and ERROR tables, and from the sweep on compares every
read with a register image. A second slave model shares the bus, so that
``ahb_hready`` is its ``HREADYOUT`` while its own data phase lasts.

Every run also flags a change of ``fig_ready`` or ``vio_valid`` between
rising edges of ``core_clk`` in functional mode. The testbench follows the
reset synchronizer from the pins, and both ports must be low at every edge
at which the core is in reset.

Every run with ``vio_ready`` held high checks each word's first-record
latency against the 11 cycles of the requirements. The runs at 16 lanes on
commit c5b0b47 gave:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Rows measured
     - Row time (cycles a row)
     - Worst first-record latency
   * - ``workload``
     - 135
     - 128.00
     - 4
   * - ``one_row_figures``
     - 20
     - 128.00
     - 4
   * - ``dense_records``
     - 63
     - 131.90, worst 128 in the rows that the testbench finds within the
       condition
     - 4

At 32 lanes (level ``mrc_l32``, 1,000 ps) the same runs on the current RTL
gave the same results in both simulators:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Rows measured
     - Row time (cycles a row)
     - Worst first-record latency
   * - ``workload``
     - 135
     - 64.00
     - 4
   * - ``one_row_figures``
     - 82
     - 64.00
     - 4
   * - ``dense_records``
     - 97
     - 71.92, worst 64 in the rows that the testbench finds within the
       condition
     - 4

Every other run with ``vio_ready`` held high also gave a worst latency of 4
cycles. ``dense_records`` holds rows outside the record-rate condition on
purpose, and those rows take longer.

The top testbench measures row time only between rows of one frame. The
frame-rate bench (``make frame-bench``, and ``make frame-bench-sim`` in the
simulator) measures it across frame boundaries at each level's lane count,
against 128 cycles at 16 lanes and 64 at 32. It runs
back-to-back frames of 16 one-row figures in every row, in one-row, four-row
and eight-row frames, from an empty and from a full core. It reads the row
starts from the record stamps at the ports, checks every record against the
reference model, and fails on any interval longer than 2,048/``LANES``
cycles. On the current RTL every case keeps 128.00 cycles a row at 16 lanes
and 64.00 at 32. ``make frame-bench-port``
runs it on the edge table before the marker queue, with and without that
table's bypass, and on the current table without it (run ``frame-port``, see
`Edge-table port`_).

The core reset bench (``make reset-bench``, in the simulator) drives the
block at its ports through core resets alone, at the level's core period and
lane count with ``ahb_hclk`` at 4 ns. It writes an apply and a snapshot while
the core is in reset, once from power-up and once in operation, and checks
that neither shows before the 32nd ``core_clk`` edge after the first edge
that samples ``core_rst_n`` high. ``fig_ready`` must be low at each of these
edges. The acknowledges pass two ``ahb_hclk`` flops before ``STATUS`` can
show them, so every ``STATUS`` read, one in each ``ahb_hclk`` cycle, that is
registered up to two fabric periods after the last of these edges must show
bits 0 and 1 at 0 and bit 4 at 1. Both requests must then complete and
``fig_ready`` rise. The bench also asserts ``core_rst_n`` for exactly two
edges after an applied configuration, twelve times, starting 0 to 11
``core_clk`` edges after an ``ahb_hclk`` edge, so that the reset falls at
different phases of the fabric clock. From three ``core_clk`` and five
``ahb_hclk`` cycles after ``core_rst_n`` falls, 32 reads of ``STATUS`` must
show bit 4 at 1 and bit 0 at 0, with ``fig_ready`` low. On the current RTL
``fig_ready`` rises 45.5 to 45.6 cycles after the release at both levels,
and ``STATUS`` bits 0 and 1 rise 44.8 to 49.3 cycles after it at 16 lanes
and 46.9 cycles after it at 32 lanes (run ``reset-bench-1``). ``make
reset-bench-selftest`` sees the bench fail on a ready counter that counts
down, with which the core takes requests two cycles after its reset and a
two-edge reset passes unseen by the fabric at some phases. A hold shortened
by up to four cycles still passes the bench (run ``reset-bench-probes``).

The layout results are recorded in the
runs records, and the findings that each run covers are listed in the Design
review.

Spare cells and decoupling fill
-------------------------------

From release 1.1 the block carries groups of spare cells, so that a later
functional fix can be made in metal alone. The ECO stage (``flow/eco.tcl``)
places them into free sites of the routed layout and moves no existing
instance. The finishing stage then fills the rows with decoupling cells
ahead of plain fillers.

Spare groups
~~~~~~~~~~~~

Every group holds the same twelve cells, all in LVT, the block's default
threshold (masters ``*_ASAP7_75t_L``), so the SLVT share falls slightly
(0.56 % in run ``eco-1``, against 0.57 % at release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Cell
     - Count
     - Use
   * - ``TIELOx1``
     - 1
     - Holds the group's spare inputs low
   * - ``INVx2``
     - 2
     - Inversion
   * - ``NAND2xp5``
     - 2
     - Two-input AND terms
   * - ``NOR2xp67``
     - 2
     - Two-input OR terms
   * - ``AOI22xp5``
     - 1
     - With an inverter, a 2:1 mux, since the kit has no mux cell
   * - ``OAI22xp5``
     - 1
     - An OR-AND term
   * - ``XOR2xp5``
     - 1
     - A compare or a counter bit
   * - ``BUFx4``
     - 1
     - Drives a longer wire
   * - ``SDFHx1``
     - 1
     - A register bit. It is a scan flop with QN only, as in the block's
       chains, so a used spare can be stitched into a chain by a metal
       change.

The gates are the kit's small drives (xp5 and xp67, with INVx2), a step
below the block's common x1 gates (46,198 of its cells in run ``eco-1``),
which keeps their input load and area low. A spare on a path near the worst
slack, or one that must drive a longer wire or several loads, can be
followed by the group's BUFx4, as the delays below show.

The groups are planned on tiles of 20 x 20 um over the core:

#. A group is placed at the centroid of the design's standard cells in
   every tile that holds at least 60 of them.
#. A tile that also holds at least 160 instances of the units where a late
   change is likeliest gets a second group at the centroid of those
   instances. These units are the reporter ``u_back_end.u_report``, the
   expander ``u_back_end.u_expand``, the scan-array control in
   ``u_back_end.u_scan_array`` (its instances named ``flag_*``, ``s1_*``,
   ``s2_*`` and ``carry_*``, and its clock gates), the AHB-Lite
   registers ``u_regs`` and the edge merge ``u_front_end.u_edge_merge``.
#. Any cell that is then more than 20 um (Manhattan) from every planned
   group brings one more group, at the centroid of such cells in its tile.
   These are the sparse tiles, such as those over the macros and along the
   pin edges.

The placer then moves each group's cells to the nearest free sites, a few
micrometres at most. The rule checked on the final layout is that every
design standard cell's centre lies within 25 um (Manhattan) of the centre of
a complete group, taken as the mean of its twelve cells' centres.
``scripts/check_spares.py`` checks it. The plan works to 20 um so that the
placer's moves stay inside the 25 um. The rows stop 2.16 um from every
macro, so no spare lies in a macro's halo.

Once a change uses spares, their groups are no longer complete, and the rule
is taken per master. Every design cell must then lie within 25 um of an
unused cell of each of the nine masters, so that a later change still finds
each gate it needs nearby, from one group or several. The two inverters,
NAND2s and NOR2s of a group count as one master each, since either serves a
change. The spare check applies this form whenever the change's usage list
names a spare.

The 25 um comes from the delay of a spare in a path at SS. A metal change
that puts a spare into a path makes the old driver run a wire to the spare
and the spare a wire back to the loads. The kit's signal wire has
0.81 kohm and 4.3 fF over 25 um. Run ``spare-delay`` (OpenSTA on the kit's
LVT cells at SS, two NAND2xp5 inputs as the load, no OCV) gave:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - 25 um
     - 50 um
   * - Spare NAND2xp5 and wire, to the output of a load
     - 61 ps
     - 100 ps
   * - Spare INVx2 and wire, to the output of a load
     - 29 ps
     - 43 ps
   * - Spare BUFx4 and wire, to the output of a load
     - 48 ps
     - 59 ps
   * - Slew at the loads of the spare NAND2xp5
     - 102 ps
     - 185 ps
   * - Added to a path: NAND2xp5 driver, wire, spare NAND2xp5, wire
     - 101 ps
     - 191 ps
   * - Added to a path: NAND2xp5 driver, wire, spare BUFx4, wire
     - 84 ps
     - 142 ps

The wire's own RC delay is small (2.6 ps at 25 um). The cost is the small
gates charging the wire. In the 1.0 GHz grade even the weakest pair at 25 um
fits within the worst setup slack at SS, +134.8 ps (run ``release-2``), and
at 50 um it does not. The spare BUFx4 is there for a longer wire, which it
drives with a slew of 47 ps at 50 um where a NAND2xp5 gives 185 ps.

These delays do not depend on the clock, and the 1.2 GHz grade closes with
far less slack. In the layout of release 2.2 (run ``grade22-record``,
timing report by path class) seven classes keep less than the 101 ps of a
NAND2xp5 pair at 25 um, and five less than the 84 ps of the BUFx4 path:

============================================ ==================
Path class                                   Worst setup at SS
============================================ ==================
edge-insertion loop in the merge             41.3 ps
figure inputs to registers                   52.2 ps
rest of the core                             58.2 ps
clock-gate enables                           76.9 ps
reporter queue                               80.2 ps
``vio_ready`` to registers                   89.6 ps
scan links and ports                         90.7 ps
============================================ ==================

A metal change of the 1.2 GHz grade on a path of these classes must
therefore use a spare nearer than the reach, and the change's own timing on
its routed layout decides whether one is near enough. Where none is, the
change needs new base layers. Changes in the register slave, the crossings
and the SRAM paths, which keep 399.7 ps or more, take a spare at full reach.
Every change is timed on its own layout.

The same rule holds for the 32-lane part. In the layout of release 3.1 (run
``l31-record``) the insertion loop keeps 72.3 ps and the rest of the core
74.9 ps, both less than the BUFx4 path. Every other class keeps 104.1 ps or
more.

Ties, outputs and the spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group's TIELOx1 drives net ``spare_gNNN_tielo``, which holds every
spare input of the group except the flop's clock, 24 pins in all. A metal
change cuts one input off that net and joins it to the new logic. Spare
outputs drive nothing. The tie nets are routed below M6, so no spare wire
lies on the reserved M6 and M7 tracks.

The spare flop's D, SI and SE are tied low. Its CLK joins the clock leaf
of the nearest register, of ``core_clk`` or ``ahb_hclk``, and no leaf takes
more than one spare flop. A change that uses the flop then needs no clock
wire of its own. Most registers sit behind clock gates, so the spare
usually shares its neighbours' gated clock, and a change that needs
another clock moves the pin to another leaf. The flop captures 0 whenever
its leaf runs and adds one clock pin (0.46 fF at SS) and a short wire to
an existing leaf. The leaf's wires are extended, not laid again, so the
other sinks' arrivals hardly move. An earlier trial that took up and
rerouted the whole leaf, and hung several spares on each free-running
leaf, lost 11 ps of hold at FF on one leaf (run ``eco-leaf``). On
``core_clk`` the spare is a sink under `Core clock skew`_, so the skew check
counts it in both measures. It forms no related pair, because its data
inputs are tied and its output is open, so it can widen the arrival spread
but cannot set the pair figure.

A leaf whose registers keep less than 12.5 ps of hold slack at either corner
takes no spare flop. The spare's pin and wire delay the leaf's registers by
a picosecond or two, which comes off the hold slack of the paths into them.
The ECO stage stops when setup fails, or when the worst hold at either corner
falls by more than 1 ps.

Spare flops are kept out of the scan chains. The chains are stitched before
the spares are placed, and a spare holds no function to test. A spare that
a change uses can be put into the nearest chain by the same metal change.

Spares, taps, fillers and decoupling cells are the only cells that carry no
function of the design. Taps tie the wells to the rails, fillers keep the
wells and implants continuous along the rows, decoupling cells hold charge
on the supply, and spares are kept for metal-only changes. Every other cell
serves the function.

Names and count
~~~~~~~~~~~~~~~

With ``N60`` tiles of at least 60 design cells, ``N160`` of them that also
hold at least 160 instances of the late-change units, and ``Nfar`` tiles
that need a group for distant cells, the block has::

   groups      = N60 + N160 + Nfar
   spare cells = 12 x groups

The grid and the late-change groups alone come to about 2 % of the
standard cells. The groups for distant cells add about 0.4 %, because the
25 um reach holds for every cell, those along the pin edges and above the
macros included. The spare check fails a layout whose spares, tie cells
included, pass 2.5 % of the standard cells.

Every spare instance is named ``spare_gNNN_ROLE``, with ``NNN`` the group's
number and ``ROLE`` the cell's place in the group, and no other instance
begins with ``spare_``. ``make views`` writes the spare map
``views/mrc_spares.csv`` with one line a spare cell: instance, master,
group, role, x, y and orientation.

Decoupling fill
~~~~~~~~~~~~~~~

The finishing stage passes ``DECAPx10``, ``x6``, ``x4``, ``x2`` and ``x1``,
in LVT and SLVT so that each sits beside cells of its own threshold, ahead
of the plain fillers. The placer takes the widest cell that fits each gap,
so every gap of four sites (0.216 um, the width of DECAPx1) or more holds
decoupling cells, and plain fillers take the rest.

Each DECAP cell is a cross-coupled NMOS and PMOS whose gates the other
device holds at the rails. Run ``decap-tt`` (ngspice with the kit's
transistor models at TT, 0.7 V) estimates 0.40 fF for DECAPx1 and 4.02 fF
for DECAPx10 in LVT, about 0.13 fF for each fin of the pair, flat up to
1 GHz. SLVT cells give 1 % more.

The amount is not sized to a target. The fill takes what the rows leave
after placement and the spares, at no area cost, because those sites would
otherwise hold plain fillers. For scale, the fill (see
`Counts`_) holds about seven and a half times the capacitance that the logic
outside the SRAM macros switches in a cycle, about 19 pF from the power
estimate of run ``closure-1``.

The fill does not cover these:

* The kit's views give no capacitance for the DECAP cells (LEF class
  ``CORE SPACER``, no Liberty cell), so neither the flow nor the sign-off
  sees it.
* No dynamic IR analysis is run. The static IR check is unchanged, because
  decoupling cells draw no static current in it.
* The power estimate leaves out their leakage, about 1.2 uA at TT (run
  ``decap-tt``).
* The SRAM macros' own decoupling is not known from their abstract views.

Counts
~~~~~~

The release 1.1 layout of the 1.0 GHz grade (run ``eco-1``) holds these.
The 1.2 GHz grade and the 32-lane part place their groups by the same rules
on their own layouts, so their counts differ.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Count
   * - Tiles with at least 60 design cells (``N60``)
     - 77
   * - Of them, with at least 160 late-change instances (``N160``)
     - 23
   * - Tiles with distant cells (``Nfar``)
     - 20
   * - Spare groups
     - 120
   * - Spare cells, tie cells included
     - 1,440, 2.41 % of the 59,752 standard cells
   * - Spare flops on ``core_clk`` and ``ahb_hclk``
     - 116 and 4
   * - Worst distance of a design cell from a complete group
     - 19.84 um
   * - Decoupling cells
     - 56,523, 12,282.7 um2
   * - Decoupling capacitance (with the ``decap-tt`` estimates)
     - 146.5 pF
   * - Plain fillers
     - 53,456, 1,104.8 um2

Metal changes of the 1.0 GHz grade
-----------------------------------

Release 1.2 added the ERROR response and the metal revision to the 1.0 GHz
grade in metal alone, on the release 1.1 layout, with 26 of its spare cells.
The 1.2 GHz grade takes the same function from its RTL, which synthesis
treats like any other logic, and the flow has no metal stage.

A later metal-only change of the 1.0 GHz grade starts from release 1.2
(commit 205896d, tag ``v1.2``). That commit holds the patches that turn the
frozen sources into the release 1.2 design, the metal stage that makes the
change on the rebuilt release 1.1 layout, the lists of used spares and moved
pins, the base check and the sign-off configuration with its ``[frozen]``
table. The change's logic, spares, routing and timing are recorded there, in
this document's section Release 1.2: ERROR response in metal and in the run
record Metal-only change for release 1.2. A later change adds its own spares
to release 1.2's usage list, so that the spare check takes the reach per
master with all of them in use.

Status
------

The RTL of the 1.0 GHz grade was frozen at commit d99c558, after the first
full pass from synthesis to a routed, scan-stitched GDS and a whole sign-off
run, which asked for no RTL change (run record Whole sign-off of the routed
block). Its releases build from their own commits:

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Release
     - Commit
     - Contents
   * - 1.0
     - 0f552cc, ``v1.0``
     - The frozen RTL signed off at 1.0 GHz with its hand-off views
   * - 1.1
     - eb80f39, ``v1.1``
     - Spare groups and decoupling fill placed after routing
   * - 1.2
     - 205896d, ``v1.2``
     - ERROR response and metal revision 0x01, made in metal on the 1.1
       layout

Release 2.0 is the 1.2 GHz grade. Its ``rtl/``, ``model/`` and ``tb/`` hold
the frozen sources with release 1.2's change folded in for good, so they
describe exactly the function of release 1.2. ``LANES`` is 16, and the
reporter's sizes and the record-rate condition under `Reporter`_ are
unchanged. The grade is built by the whole flow from synthesis at 833 ps and
signed off at level ``mrc_1200`` (``signoff/mrc_1200.toml``). Its limits
differ from those of the 1.0 GHz grade only in the core period, 0.833 ns,
and in the macro powers for IR. The figures of its layout come from its own
sign-off run, and those that rest on the abstract SRAM views are estimates.

Release 2.1 rebuilds the grade from the same level with the edge table's
marker queue (commit 9a6bdc2), because that change is in RTL that both parts
share. Release 3.0 is the 32-lane part, built from the same sources with
``MRC_LANES`` at 32 and signed off at level ``mrc_l32``
(``signoff/mrc_l32.toml``). Its limits differ from the grade's in the core
period, 1.0 ns, a row-time goal of 64 cycles, the macro powers for IR at
1.0 GHz, the planned cell count under `Size`_ and the missing die-area goal
under `Outline`_. The sign-offs with the record gave SIGNOFF PASS in 29
checks for both releases, with every project script passing, release 2.1 at
commit 70c30e2 (run ``grade21-record``) and release 3.0 at commit 9a975de
(run ``l32-record``).

Releases 2.2 and 3.1 rebuild both parts from the same levels with the fix to
the configuration switch (commit b174852), which
`Configuration and counters`_ describes. The 32-lane limits now also hold
the die area that `Outline`_ gives. The sign-offs with the record ran on
release 2.2 at commit 724cd1b (run ``grade22-record``) and on release 3.1 at
commit 9446334 (run ``l31-record``). Each passed 28 checks and failed only
``rebuilt``, because the committed timing models and spare map were still
those of releases 2.1 and 3.0, so neither run gave SIGNOFF PASS. The
project's floorplan, SLVT, skew, routed-layout and spare checks, the scan
shift simulation and the unit benches passed in both runs. In run
``grade22-record`` the timing report by path class stopped on ``vio_ready``,
whose worst setup end there is the enable of the reporter's output clock
gate. The report was mended in commit 974519a and run again on the same
layout, and its figures in this document come from that report. Releases
2.2 and 3.1 are commit 974519a. Built from clean clones of it against the
release bars (run ``release-7``), each part gave SIGNOFF PASS in 31 checks,
with every project script passing, on the layout of its recording run.
