Dipladenia-MRC
==============

Dipladenia-MRC is one channel of the photomask mask rule checker, written in
SystemVerilog and closed on ASAP7 in two parts: the 16-lane grade at 1.2 GHz
(releases 2.0 and 2.1; releases 1.0 to 1.2 are the 1.0 GHz grade) and the
32-lane part at 1.0 GHz (release 3.0). Its documents are:

* `Specification <specification.rst>`_, the block's design, floorplan and
  clocking
* `Interface <interface.rst>`_, what is seen at the ports and registers
* `Integration notes <integration.rst>`_, what the chip provides and what the
  hand-off contains
* `Design review <design_review.rst>`_, the review findings and what covers
  them
