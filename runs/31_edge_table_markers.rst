End-of-frame markers off the edge-table port
============================================

At 32 lanes the worst legal row, 16 one-row figures, needs 32 writes and 32
reads of the edge table's single port in a 64-cycle row. Until commit
9a6bdc2 every end-of-frame marker was an entry of its own, one write and one
read more, so a saturated one-row frame asked for 66 port cycles. The design
review of the 32-lane plan expected the back end to wait two cycles at every
frame boundary once the run list's lead was used up.

The change
----------

The edge table now keeps each marker as the count of entries written before
it, in a queue of 16 places beside the memory, and sends it into the
look-ahead through the bypass registers when the reads reach that count.
The port is free for a write in that cycle. A marker that finds the queue
full is written into the memory as before. The unit benches and the twelve
runs of the top testbench passed at 16 lanes (833 ps) and at 32 lanes
(1,000 ps) before the commit.

The frame-rate bench
--------------------

The top testbench measures row time only between rows of one frame, so the
frame-rate bench (``tb/frame_rate_tb.sv``, ``make frame-bench``) was written
from the Specification and the Interface document for this case. It runs
back-to-back frames of 16 one-row figures in every row at 32 lanes, one-row,
four-row and eight-row frames, first from an empty core and then from a core
whose run list and edge table were filled by holding ``vio_ready`` low. Each
figure leaves exactly one horizontal width record, so the word stamps of the
records give every row's start at the ports. Every record is checked, and an
interval between row starts over or under 64 cycles fails the bench. A
script checks the bench's expected records against the reference model
(4,704 records of 110 frames).

On the current edge table the bench passes in Verilator and in the
simulator, with every one of 10,855 judged intervals at 64 cycles.

What the earlier table did
--------------------------

The bench also passes on the edge table of 85825aa, with the same intervals.
The review's failing case does not occur there. Reads come before writes at
the port, so the marker's two accesses were paid by the write side, which
fell behind by two entries a frame. After the stall of the full-core cases
the table's backlog fell from 137 entries to none in that way, and from then
on part of each frame found the table empty and took the bypass, which costs
no port cycle. The merge was never starved.

To show what the port carries by itself, ``make frame-bench-port`` (run
``frame-port``) closes the bypass in a copy of each table::

    table                      case a   case b4  case b8  a_full  b4_full  b8_full
    85825aa as it was          64 / 64  64 / 64  64 / 64  64 / 64 64 / 64  64 / 64
    85825aa, bypass closed     66 / 66  64.48/66 64.24/66 64.63/66 64.09/66 64.04/66
    current, bypass closed     64 / 64  64 / 64  64 / 64  64 / 64 64 / 64  64 / 64

(mean / worst cycles between row starts). With the bypass closed the earlier
table gives 66-cycle rows at frame boundaries, first in every frame of case
``a`` and in the full-core cases once the run list's lead of about 16 rows is
used up (from row 684, 2,651 and 5,279). The current table keeps 64 with the
bypass closed, so the port now carries saturated frames on its own, whatever
the table's fill.

The queue costs 144 flops of marker places, 16 clock gates and their
compare. The 16-lane synthesis went from 51,599 to 54,074 cells and from
8,161.7 to 8,388.8 um2 of standard cells, which is more than the queue
itself; the rest of the difference was not traced.

Not run: the bench at 16 lanes, where the row has 64 spare port cycles.
