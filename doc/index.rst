Dipladenia-MRC
==============

Dipladenia-MRC is one channel of the photomask mask rule checker, written in
SystemVerilog and closed on ASAP7 at 1.2 GHz (release 2.0; releases 1.0 to 1.2
are the 1.0 GHz grade). Its documents are:

* `Specification <specification.rst>`_, the block's design, floorplan and
  clocking
* `Interface <interface.rst>`_, what is seen at the ports and registers
* `Integration notes <integration.rst>`_, what the chip provides and what the
  hand-off contains
* `Design review <design_review.rst>`_, the review findings and what covers
  them
