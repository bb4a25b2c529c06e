Interface
=========

Dipladenia-MRC renders fractured trapezoids into rows of 2,048 pixels and
checks every horizontal, vertical and diagonal run of fill and of gap against
the minimum width and space that you program. You send figures on a 128-bit
stream, and the block returns a 64-bit record for every run that is too short.
Rules, pixel scale and counters are reached through a 32-bit AHB-Lite slave.
The two streams run on ``core_clk``. The slave runs on ``ahb_hclk``
(250 MHz), which is asynchronous to the core.

The back end handles ``LANES`` pixels a cycle. The parts have the same ports
and rules, and differ only in ``LANES`` and the core clock:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - ``LANES``
     - ``core_clk``
   * - 1.2 GHz grade (releases 2.0 and 2.1)
     - 16
     - 1.2 GHz
   * - 32-lane part (release 3.0)
     - 32
     - 1.0 GHz
   * - 1.0 GHz grade (releases 1.0 to 1.2)
     - 16
     - 1.0 GHz

16 and 32 are the only legal values of ``LANES``. Figures in this document
are for 16 lanes unless they are marked as 32-lane figures, and every rule
holds at either value.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.2 GHz at 16 lanes and 1.0 GHz at 32 lanes (1.0 GHz
       before release 2.0)
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Core reset, active low. It may change at any time, and the block
       takes both its assertion and its release at ``core_clk`` edges
       through a two-flop synchronizer (see `Resets`_)
   * - ``ahb_hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - ``ahb_hclk``
     - AHB-Lite reset, active low, sampled synchronously
   * - ``fig_data``
     - in
     - 128
     - ``core_clk``
     - Figure word
   * - ``fig_valid``
     - in
     - 1
     - ``core_clk``
     - Figure word valid
   * - ``fig_ready``
     - out
     - 1
     - ``core_clk``
     - The block takes a figure word
   * - ``vio_data``
     - out
     - 64
     - ``core_clk``
     - Violation record
   * - ``vio_valid``
     - out
     - 1
     - ``core_clk``
     - Violation record valid
   * - ``vio_ready``
     - in
     - 1
     - ``core_clk``
     - The sink takes a record
   * - ``ahb_hsel``
     - in
     - 1
     - ``ahb_hclk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``ahb_hclk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``ahb_hclk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``ahb_hclk``
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - ``ahb_hclk``
     - Transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``ahb_hclk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``ahb_hclk``
     - The previous transfer on the bus has ended
   * - ``ahb_hrdata``
     - out
     - 32
     - ``ahb_hclk``
     - Read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``ahb_hclk``
     - Low in the first cycle of an ERROR response, high otherwise
   * - ``ahb_hresp``
     - out
     - 1
     - ``ahb_hclk``
     - High in both cycles of an ERROR response, low (OKAY) otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

Both streams use a valid and ready handshake. A word moves at a rising edge of
``core_clk`` at which valid and ready are both high. The block places no other
condition on ``fig_valid`` and ``fig_data``, and ``fig_ready`` can fall in any
cycle. Once ``vio_valid`` is high it stays high, with ``vio_data`` unchanged,
until a rising edge at which ``vio_ready`` is high. ``vio_ready`` acts in the
cycle in which it is presented.

Figure stream
-------------

Figure word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 127:124
     - Opcode (0 trapezoid, 1 end of frame, 2 to 15 rejected)
   * - 123:112
     - Top row
   * - 111:100
     - Bottom row, inclusive
   * - 99:84
     - Left x at the top row, unsigned Q12.4 pixels
   * - 83:68
     - Right x at the top row, unsigned Q12.4 pixels
   * - 67:48
     - Left slope, signed Q8.12 pixels a row
   * - 47:28
     - Right slope, signed Q8.12 pixels a row
   * - 27:0
     - Reserved, ignored

A frame is a sequence of trapezoid words closed by an end-of-frame word. The
fields of an end-of-frame word other than its opcode are ignored. The next
frame's words may follow the end-of-frame word at once.

A trapezoid word is rejected when any of these holds:

* its top row is less than the top row of the previous accepted trapezoid of
  the same frame
* its top row is ``FRAME_ROWS`` or more
* its bottom row is less than its top row
* its left x is greater than its right x (16-bit unsigned compare at the top
  row).

A word with opcode 2 to 15 is rejected as well. A rejected word is taken from
the stream, leaves no pixel, is counted in ``FIGURES_REJECTED`` and sets the
sticky ``STATUS`` bit 8. A bottom row of
``FRAME_ROWS`` or more is clipped to the frame's last row, and the figure is
accepted. Every accepted trapezoid is counted in ``FIGURES_ACCEPTED``. A word
is counted when it leaves the figure input's two-word slice, so a snapshot
can leave out up to two words that the port has already taken.

When ``fig_ready`` is low
~~~~~~~~~~~~~~~~~~~~~~~~~

``fig_ready`` is low in each of these cases:

* the core is in reset, or no configuration has been switched in since the
  core reset
* no frame is open and a configuration is waiting to be switched in
  (see `Applying a configuration`_)
* no frame is open and the active configuration has enable at 0
* the edge table or the figure input cannot take the word.

A frame is open from the first word taken after the previous frame's
end-of-frame word, rejected words included, until its own end-of-frame word
has been taken. A discard in progress also counts as an open frame. The edge table holds 256 edges, two a figure and one marker an
end-of-frame word. While it is full the word waits at the port and nothing is
lost. The block takes at most one figure every second cycle on average,
because each figure is written to the table as two edges.

Rendering
---------

Every accepted trapezoid gives a left edge with sign +1 and a right edge with
sign -1. An edge is active in rows ``top`` to ``bottom'``, where
``bottom' = min(bottom, FRAME_ROWS - 1)``. In row ``r`` its position is the
signed accumulator, in units of 2\ :sup:`-12` pixel::

   acc(r) = x_top * 256 + slope * (r - top)

where ``x_top`` is the Q12.4 field and ``slope`` the Q8.12 field. The value is
exact, and 34 signed bits hold it. The hardware adds the slope once a row, and
the result equals the formula. The edge's key and the column at which it takes
effect are::

   key(r) = min(max(floor(acc(r) / 256), 0), 32768)     (Q12.4, 32768 is 2,048 pixels)
   col(r) = floor((key(r) + 7) / 16)                    (0 to 2,048)

Pixel ``c`` (0 to 2,047) of row ``r`` is filled when the sum of the signs of
the edges active in row ``r`` with ``col <= c`` is positive. This is the same
as summing the edges with ``key <= 16c + 8``. The order of edges with equal
keys does not change any pixel.

At most 32 edges are active in a row. In row ``r`` the edges whose last row
was ``r - 1`` leave first, and then the figures with top row ``r`` enter in
the order in which they were accepted. A figure whose two edges would raise
the count above 32 is dropped. A dropped figure leaves no pixel in any row, is
counted in ``FIGURES_DROPPED`` as well as in ``FIGURES_ACCEPTED``, and sets
the sticky ``STATUS`` bit 9.

A frame always gives exactly ``FRAME_ROWS`` rows, numbered from 0, even when
its end-of-frame word follows at once. Row ``r`` is rendered only once the
block holds a later figure of the same frame with a top row greater than
``r``, or the frame's end-of-frame word. You should therefore close every
frame with its end-of-frame word as soon as its last figure is sent, because
the last rows of a frame wait for it.

Runs and records
----------------

Word ``w`` (0 to 2,048/``LANES`` - 1) of a row holds pixels
``LANES * w`` to ``LANES * w + LANES - 1``, and lane ``i`` holds pixel
``LANES * w + i``. The back end checks runs in four directions:

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - Code
     - Direction
     - Step (row, column)
     - Rule registers
   * - 0
     - horizontal
     - (0, +1)
     - ``RULE_WIDTH_H``, ``RULE_SPACE_H``
   * - 1
     - vertical
     - (+1, 0)
     - ``RULE_WIDTH_V``, ``RULE_SPACE_V``
   * - 2
     - down-right diagonal
     - (+1, +1)
     - ``RULE_WIDTH_D``, ``RULE_SPACE_D``
   * - 3
     - down-left diagonal
     - (+1, -1)
     - ``RULE_WIDTH_A``, ``RULE_SPACE_A``

Run rule
~~~~~~~~

For pixel ``(r, c)`` and direction ``d``, the predecessor is
``p = (r, c) - step(d)``. Each pixel carries a 7-bit count per direction:

* when ``p`` lies outside the frame (row -1, column -1 or column 2,048), the
  count is 127, which marks an open run
* when ``p`` has the same value as ``(r, c)``, the count is
  ``min(count(p) + 1, 127)``
* otherwise the run that ends at ``p`` is finished, and the count is 1.

A finished run is reported when ``count(p) < T(d, value(p))``, where
``T(d, 1)`` is the width threshold and ``T(d, 0)`` the space threshold of
direction ``d`` (see `Thresholds`_). A count of 127 is never reported, so a
run whose first pixel has its predecessor outside the frame is never
reported. A run whose last pixel has its successor outside the frame is never
finished, so it is never reported either. Runs that touch the frame's border
along their own direction are therefore never reported. The row above row 0
of every frame reads as open, so nothing carries from one frame to the next.

Violation record
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:52
     - Row of the run's last pixel ``p``
   * - 51:40
     - Column of the run's last pixel ``p``
   * - 39:38
     - Direction code
   * - 37
     - Kind, 0 width (a fill run, ``value(p)`` = 1), 1 space (a gap run)
   * - 36:30
     - Run length, ``count(p)`` (1 to 126)
   * - 29:24
     - Frame number modulo 64
   * - 23:16
     - Zero
   * - 15:0
     - Word stamp of the word that ends the run

The first frame after a core reset is frame 0, and each later frame is one
more. A frame dropped by discard takes no number. A run is ended by the word
that holds the pixel ``p + step(d)``. For a horizontal run this is the same
row, so a run whose last pixel is in lane ``LANES - 1`` is ended by the next
word. For the other directions it is the word of row ``r + 1`` that holds
column ``c``, ``c + 1`` or ``c - 1`` respectively, where ``(r, c)`` is ``p``.

Cycle counter and word stamp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core holds a cycle counter. It is 0 while the core's internal reset is
asserted and counts every rising edge of ``core_clk`` after that. The internal
reset is released by the second rising edge at which ``core_rst_n`` is high,
so at the ``k``-th such edge (``k >= 2``) the counter becomes ``k - 2``. A
word's stamp is the low 16 bits of the counter during the cycle in which the
word is in the first stage register of the scan array. The testbench counts
edges the same way.

Record order
~~~~~~~~~~~~

Within a word, records come in a fixed order, by direction code and then by
ascending column. The first record of every word leaves in word order, and it
leaves before every record of that word or of an earlier word that is still
waiting. The remaining records of all words also leave in word order, each
word's in the fixed order. The remaining records of a word can therefore
interleave with the first records of later words. For example, with words
``A`` and ``B`` holding records ``A1 A2 A3`` and ``B1 B2``, the stream can
carry ``A1 B1 A2 A3 B2`` or ``A1 A2 B1 A3 B2``, but never ``B1`` before ``A1``
nor ``B2`` before ``A3``.

Throughput and latency
----------------------

Row time is the difference between the stamps of word 0 of two consecutive
rows. It is exactly 2,048/``LANES`` cycles (128 at 16 lanes, 64 at 32 lanes)
while all of these hold:

* the figure source offers a word whenever ``fig_ready`` is high
* no row has more than 32 active edges, so no figure is dropped
* ``vio_ready`` is high
* the record-rate condition holds.

A configuration switch drains the core between two frames, so the first row
after it starts late.

Record-rate condition
~~~~~~~~~~~~~~~~~~~~~

The stream carries at most one record a cycle, and the reporter stores the
records that cannot leave at once. The records of a word are those that
carry its stamp, which are the runs that the word ends. With ``vio_ready``
held high and each next row complete in the run list in time, a row takes
exactly 2,048/``LANES`` cycles if both of these hold:

* no word has three or more records in one direction, and no word has more
  than five records
* any ``k`` consecutive words of the stream, across row boundaries, carry at
  most ``k + 34`` records together.

The Specification derives the condition in section Reporter. For example,
16 vertical lines one pixel wide, one in each of 16 consecutive 32-pixel
groups of a row, give three records a line and 48 a row, and they meet the
condition at either lane count. Where records come denser, the word source
can stop until the reporter has room, and the row then takes about one cycle
a record. A row that carries more records than its row time has cycles
always takes longer.

Latency
~~~~~~~

With ``vio_ready`` high from 4 cycles before a word's stamp, the first record
of the word is on ``vio_data`` with ``vio_valid`` high in the cycle in which
the counter equals the word's stamp plus 4, modulo 65,536, and it is
transferred at the end of that cycle. This holds at any record rate, because
words are held back before they are stamped. After a stall, when
``vio_ready`` rises in cycle ``R`` and stays high, every first record is
transferred by the end of cycle ``R + 8``, or at its word's stamp plus 4 if
that is later.

A word that has entered the scan array is never stopped. When the reporter
has no room reserved for another word, only the word source stops, before
the word is stamped, for an even number of cycles. ``vio_ready`` low
therefore stops the words once the reporter's storage is used up, and the
stamps of later words show the gap.

Registers
---------

The slave decodes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers are
ignored, and bursts are taken as single transfers. ``ahb_haddr[1:0]`` is
ignored. Reads of any size return the whole word. A write with ``ahb_hsize``
other than 2 (word) to a writable register is ignored. Unused bits read as 0.
Every transfer that the slave takes ends with OKAY and no wait state, except
the ones that `Error response`_ lists.

A write takes effect at the end of its data phase. A read returns the
registers with every earlier write applied, so a read in the transfer
directly after a write already shows its effect, ``STATUS`` and ``CONTROL``
bits included.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x0001_0110 at 16 lanes, 0x0001_0120 at 32 lanes
     - [31:16] version 0x0001, [15:8] metal revision 0x01, [7:0] ``LANES``
   * - 0x004
     - ``CONTROL``
     - RW, W1
     - 0x0000_0000
     - See `CONTROL`_
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see below
     - See `STATUS`_
   * - 0x00C
     - ``FRAME_ROWS``
     - RW
     - 0x0000_1000
     - [12:0] rows in a frame, 1 to 4,096
   * - 0x010
     - ``PIXEL_SCALE``
     - RW
     - 0x0000_0100
     - [15:0] database units a pixel, unsigned Q8.8
   * - 0x020
     - ``RULE_WIDTH_H``
     - RW
     - 0
     - [15:0] minimum horizontal width, database units
   * - 0x024
     - ``RULE_WIDTH_V``
     - RW
     - 0
     - [15:0] minimum vertical width
   * - 0x028
     - ``RULE_WIDTH_D``
     - RW
     - 0
     - [15:0] minimum down-right diagonal width
   * - 0x02C
     - ``RULE_WIDTH_A``
     - RW
     - 0
     - [15:0] minimum down-left diagonal width
   * - 0x030
     - ``RULE_SPACE_H``
     - RW
     - 0
     - [15:0] minimum horizontal space
   * - 0x034
     - ``RULE_SPACE_V``
     - RW
     - 0
     - [15:0] minimum vertical space
   * - 0x038
     - ``RULE_SPACE_D``
     - RW
     - 0
     - [15:0] minimum down-right diagonal space
   * - 0x03C
     - ``RULE_SPACE_A``
     - RW
     - 0
     - [15:0] minimum down-left diagonal space
   * - 0x040
     - ``THRESHOLD_H``
     - RO
     - 0
     - [6:0] width threshold, [14:8] space threshold
   * - 0x044
     - ``THRESHOLD_V``
     - RO
     - 0
     - as ``THRESHOLD_H``
   * - 0x048
     - ``THRESHOLD_D``
     - RO
     - 0
     - as ``THRESHOLD_H``
   * - 0x04C
     - ``THRESHOLD_A``
     - RO
     - 0
     - as ``THRESHOLD_H``
   * - 0x080
     - ``FIGURES_ACCEPTED``
     - RO
     - 0
     - Trapezoid words accepted, dropped figures included
   * - 0x084
     - ``FIGURES_REJECTED``
     - RO
     - 0
     - Words rejected
   * - 0x088
     - ``FIGURES_DROPPED``
     - RO
     - 0
     - Figures dropped by the 32-edge limit
   * - 0x08C
     - ``ROWS``
     - RO
     - 0
     - Rows whose last word entered the scan array
   * - 0x090
     - ``FRAMES``
     - RO
     - 0
     - Frames whose last row's last word entered the scan array
   * - 0x094
     - ``RECORDS``
     - RO
     - 0
     - Records transferred on the violation stream
   * - 0x098
     - ``STALL_CYCLES``
     - RO
     - 0
     - Cycles with ``vio_valid`` high and ``vio_ready`` low

The metal revision in ``ID[15:8]`` counts the metal-only revisions of the
1.0 GHz layout. It is 0 in releases 1.0 and 1.1 and 1 from release 1.2, and
the version in ``ID[31:16]`` does not change with it. Releases 2.0 and 2.1,
the 1.2 GHz grade built from new base layers, keep release 1.2's value, so
``ID`` reads the same in both 16-lane grades and the part's marking tells
them apart. The 32-lane part of release 3.0 carries the same version and
metal revision, and its ``ID`` differs only in ``LANES``. Releases 2.2 and
3.1, which correct the configuration switch after a frame's last row (see
`Applying a configuration`_), keep the ``ID`` of 2.1 and 3.0.

A write to ``FRAME_ROWS`` takes bits [12:0] and clamps them to 1 to 4,096, so
0 is stored as 1. The seven counters at 0x080 to 0x098 are 32 bits wide, wrap,
and are read from the last snapshot (see `Snapshot and clear`_). Words
discarded after a core reset are counted nowhere.

Error response
~~~~~~~~~~~~~~

The slave answers with the AHB-Lite two-cycle ERROR response when it decodes
a transfer of either of these kinds, of any size:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transfer
     - Offsets
   * - Read or write to an unmapped offset
     - Every offset that the register table does not list (0x014 to 0x01C,
       0x050 to 0x07C, 0x09C to 0xFFC)
   * - Write to a read-only register
     - ``ID``, ``THRESHOLD_H`` to ``THRESHOLD_A``, and the seven counters at
       0x080 to 0x098

In the first cycle of the data phase ``ahb_hreadyout`` is low and
``ahb_hresp`` high. In the second cycle both are high, and the transfer ends.
``ahb_hrdata`` is 0 in both cycles. The transfer changes no register and sets
no request bit. The next transfer can be placed in the second cycle, as
AHB-Lite allows, or the master can change the pending address phase to IDLE
in the first cycle, and either is served as usual.

A fabric reset (``ahb_hresetn`` low at a rising edge of ``ahb_hclk``) ends a
response in progress: after that edge ``ahb_hreadyout`` is high and
``ahb_hresp`` low. A transfer whose address phase falls in the reset gets no
response, as before.

All other transfers keep the release 1.1 behaviour and timing, OKAY and no
wait state. That includes a write of another size than a word to a writable
register, which is ignored, and a write to ``STATUS``, which clears sticky
bits.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Release 1.1
     - Release 1.2
   * - Read of an unmapped offset
     - OKAY, data 0
     - ERROR, data 0
   * - Write to an unmapped offset, any size
     - OKAY, ignored
     - ERROR, ignored
   * - Write to ``ID``, a threshold or a counter, any size
     - OKAY, ignored
     - ERROR, ignored
   * - Read of ``ID``
     - 0x0001_0010
     - 0x0001_0110
   * - Every other access
     - OKAY
     - OKAY, unchanged

A driver that probed offsets or wrote read-only registers must stop doing so,
because the fabric turns an ERROR into a bus fault. A driver can tell the
releases apart by ``ID[15:8]``.

CONTROL
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - Bit
     - Name
     - Access
     - Function
   * - 0
     - enable
     - RW
     - The figure input opens new frames. It is sent with the next apply.
   * - 1
     - apply
     - W1
     - Writing 1 requests an apply. Reads 1 from the write until the core's
       acknowledge of that apply is seen.
   * - 2
     - snapshot
     - W1
     - Writing 1 requests a snapshot. Reads 1 from the write until the
       core's acknowledge of the request that carries it is seen.
   * - 3
     - clear
     - W1
     - Writing 1 requests a counter clear. Reads 1 from the write until the
       core's acknowledge of the request that carries it is seen.
   * - 4
     - discard
     - RW
     - Sent with the next apply. The figure input drops every word up to and
       including the next end-of-frame word once that configuration is
       active.

Writing 0 to a W1 bit has no effect. Enable and discard are written before
the W1 bits act, so an apply in the same write carries the new values.
Discard stays 1 until you write it to 0, and it is sent with every apply
while it is 1.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 10 52

   * - Bit
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - applied
     - RO
     - 0
     - The last apply has been captured by the core. 0 from an apply's write
       until its handshake completes, and 0 once a core reset is seen.
   * - 1
     - snapshot current
     - RO
     - 0
     - 1 after a snapshot completes. 0 while a snapshot is pending or in its
       handshake, and 0 once a core reset is seen.
   * - 2
     - busy
     - RO
     - 0
     - From the last snapshot. The core held an open frame, a row, a word or
       a record, or a configuration was waiting to be switched in.
   * - 3
     - thresholds ready
     - RO
     - 1
     - The divider is idle and the ``THRESHOLD`` registers are current.
   * - 4
     - core not ready
     - RO
     - live
     - The core is in reset, or has captured no configuration since its
       reset. It rises within three ``core_clk`` and four ``ahb_hclk``
       cycles of ``core_rst_n`` falling and is not changed by
       ``ahb_hresetn``.
   * - 8
     - figure rejected
     - W1C
     - 0
     - Sticky. A word was rejected.
   * - 9
     - figure dropped
     - W1C
     - 0
     - Sticky. A figure was dropped.

Bits 8 and 9 are set by a snapshot that carries the core's sticky flags. The
core clears its own flags only by a counter clear or a core reset, so the next
snapshot sets the bits again unless you have cleared the counters. To clear
them for good, request a clear without a snapshot, wait until ``CONTROL``
bit 3 reads 0, and then write 1 to the bits.

Thresholds
~~~~~~~~~~

A threshold is the rule divided by the pixel step, rounded up and clamped to
127. The step is ``PIXEL_SCALE`` for the horizontal and vertical directions
and ``PIXEL_SCALE`` times the square root of two for the diagonals, with the
root as 0x16A0A (Q2.16, 92,682/65,536). Exactly, with ``rule`` and ``scale``
the register values::

   horizontal, vertical   T = min(127, ceil(rule * 2^8  / scale))
   diagonals              T = min(127, ceil(rule * 2^24 / (scale * 92682)))

A rule of 0 gives 0, which reports nothing. When ``scale`` is 0, a rule
greater than 0 gives 127. One sequential divider in the AHB domain computes
all eight thresholds after every word write to a rule register or to
``PIXEL_SCALE``, and such a write during a computation restarts it with the
current values. Writes to other registers do not start it. ``STATUS`` bit 3
is 0 while it runs. The ``THRESHOLD`` fields are defined only while bit 3 is
1, because each field is written when its quotient is done. They show what the next apply will carry, which need not be
the configuration that the core is using.

Applying a configuration
~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``CONTROL`` bit 1 makes an apply pending. It starts when the
divider is idle and the configuration handshake is idle. At its start the
holding registers load ``FRAME_ROWS``, the eight thresholds, enable and
discard, and a request crosses to the core. The core captures the values on
the rising request and acknowledges. ``STATUS`` bit 0 is 0 from the write
until the acknowledge is seen, then 1.

The captured configuration waits in the core until no frame is open at the
figure input and the whole core is empty. It then becomes active in every unit
at once, so every unit uses one configuration for a whole frame. Releases
before 2.2 and 3.1 could switch one cycle early when a frame's last row was
held in a single entry of the core's row list and reached an empty back end
(for example a frame whose only figure lies in its last row). That row was
then checked with the waiting configuration. While a
configuration waits, ``fig_ready`` stays low between frames, and ``STATUS``
bit 2 shows the core busy in the next snapshot. A configuration captured while
an earlier one waits replaces it.

When a configuration with discard at 1 becomes active, the figure input
takes and drops every word up to and including the next end-of-frame word.
A discard in progress counts as an open frame. It therefore runs whatever
the enable bit, and no configuration is switched in until it has ended. The
next frame's first word then waits for an enabled configuration as usual.
Use discard after a core reset in mid-frame when the source goes on with the
rest of the interrupted frame.

Snapshot and clear
~~~~~~~~~~~~~~~~~~

``CONTROL`` bits 2 and 3 request a snapshot, a clear or both, and requests
written before the handshake starts join into one. When the counter handshake
is idle the request crosses to the core. In the cycle in which the core
captures it, the core copies every counter, its sticky flags and its busy flag
into its holding register. When a clear was requested, the counters and sticky
flags restart in the same cycle, and an event in that cycle is counted in the
new value. A snapshot with a clear therefore returns the values just before
the clear, and no event is lost. On the acknowledge the AHB side loads the
counter registers and ``STATUS`` bit 2 from the holding register, and sets
bits 8 and 9 where the core's sticky flags are 1. A clear without a snapshot
leaves them unchanged.

Resets
------

No port takes a transfer while the logic behind it is in reset. Every reset
must last at least two rising edges of its own clock, with the clock running.

The core samples ``core_rst_n`` at every rising edge of ``core_clk`` and passes
it through two flops, so a core reset takes effect at a clock edge. Call the
first edge that samples ``core_rst_n`` low edge 1. ``fig_ready`` and
``vio_valid`` fall just after edge 2, and the core is in reset from edge 3
on. At edge 3 and at every later edge while the reset lasts, both ports are
low and no word moves. At edges 1 and 2 both ports work as usual: a figure
word taken there is lost with the rest of the frame, and a record taken there
is an ordinary transfer. When ``core_rst_n`` falls inside the setup and hold
window of an edge, edge 1 is that edge or the next one. Both ports change
only just after rising edges of ``core_clk``.

At power-up the synchronizer's flops hold unknown values, so ``fig_ready``
and ``vio_valid`` are undefined until edge 2 of the first reset and low from
then on. Keep ``fig_valid`` low and ignore ``vio_valid`` until ``core_clk``
has run two rising edges with ``core_rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears the whole core pipeline, the core's configuration and any
       configuration waiting to be switched in, the counters,
       the sticky flags, the frame number and the cycle counter. The frame in
       progress is lost. ``fig_ready`` and ``vio_valid`` fall at edge 2 as
       described above and stay low through the reset, and ``fig_ready``
       stays low after it until a configuration has been applied and
       switched in. The AHB side sees the reset within three ``core_clk``
       and four ``ahb_hclk`` cycles, clears ``STATUS`` bits 0 and 1 and sets
       bit 4. The core takes no
       configuration or snapshot request until 32 ``core_clk`` cycles after
       its reset is released. AHB transfers are served throughout, and
       counter reads return the last snapshot.
   * - ``ahb_hresetn`` alone
     - Returns every register to its reset value, clears the snapshot
       registers and drops pending requests. The core keeps its configuration
       and finishes its frame, and the streams go on. The slave serves a
       transfer whose address phase is in the first ``ahb_hclk`` cycle after
       the release.

A handshake in flight when a reset arrives never carries mixed data, because
the holding registers on both sides have no reset and load only while the
handshake is idle.

* An apply or snapshot in flight when ``core_rst_n`` is asserted completes
  after the core leaves reset, because the core captures a request that is
  still high when it starts taking requests again. A snapshot taken then returns the counts since
  the reset. Where the acknowledge was already under way, the core may end
  without the configuration. ``STATUS`` bit 4 shows which, and you should
  apply the configuration again after every core reset.
* An apply or snapshot in flight when ``ahb_hresetn`` is asserted may or may
  not reach the core. The AHB side ignores its acknowledge, and a new request
  waits until that handshake has returned to idle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A word write to a rule register or ``PIXEL_SCALE`` while the
       thresholds are being computed
     - The computation restarts with all current values, and ``STATUS``
       bit 3 stays 0 until it ends.
   * - An apply written while the divider runs
     - Pending until the divider is idle. It carries the finished thresholds.
   * - A configuration register or ``CONTROL`` bit 0 or 4 written after an
       apply has started
     - Not carried by it. ``STATUS`` bit 0 still goes to 1, so apply again.
   * - An apply written while another is pending
     - One apply.
   * - An apply written while another is in its handshake
     - Kept pending and started when the handshake is idle, with the values
       at its own start.
   * - A configuration captured while another waits in the core
     - The later one replaces the waiting one.
   * - Snapshot and clear in one write, or written while the other is
       pending
     - One request. The snapshot holds the values just before the clear.
   * - A snapshot or clear written while a request is in its handshake
     - Pending for the next handshake.
   * - A counted event in the capture cycle of a clear
     - Counted in the new value, not in the snapshot.
   * - A write of 1 to a sticky bit in the cycle in which a snapshot sets it
     - The bit is set.
   * - A read directly after a write to the same register
     - Returns the value written, after clamping, or the bits that the write
       set or cleared.
   * - A figure or end-of-frame word while the edge table is full
     - ``fig_ready`` is low and the word waits at the port.
   * - Records of different words
     - As in `Record order`_.
   * - A figure word or a record at an edge that samples ``core_rst_n`` low
     - Moves at edges 1 and 2 of the reset, the figure word then being lost
       with its frame. From edge 3 on ``fig_ready`` and ``vio_valid`` are
       low, and nothing moves.
   * - A figure word in the first cycle after a core reset
     - Not taken, because no configuration is active.
   * - An AHB transfer in the first cycle after ``ahb_hresetn`` is released
     - Served, on registers at their reset values.
   * - An AHB transfer during or in the first cycle after a core reset
     - Served. An apply or snapshot written then is captured once the core
       takes requests again.
