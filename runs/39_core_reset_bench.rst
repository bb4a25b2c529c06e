Core reset bench
================

A one-line fault in the core control passed every step of the continuous
integration at 6a9fdd5: the ready counter that holds the core's ready flag
low after a core reset counts down instead of up (``ready_count <=
ready_count - 5'd1``). From 0 it wraps to 31 at the first edge after the
release, so the flag rises two cycles after the core's reset ends instead
of 32. Two things follow at the ports. The core takes a request made during
the reset at once, which the Interface document rules out for 32
``core_clk`` cycles. A core reset of two edges, the shortest allowed, drops
the flag for three core cycles, which the fabric, sampling it every 4 ns,
misses at some phases. ``STATUS`` then keeps bit 0 at 1 and bit 4 at 0,
while the core has lost its configuration and ``fig_ready`` stays low.

The testbench's twelve runs pass the fault at 16 lanes (run
``ready-count-old-bench``, Verilator, 12 of 12). Its core resets last 6, 8
or 24 edges, so the flag stays low for 7 cycles or more and every fabric
phase sees it, and after each reset it polls ``STATUS`` until the apply
completes without timing the capture.

Test
----

The core reset bench (``tb/core_reset_tb.sv``, ``make reset-bench``) runs
the block at its ports in the simulator, at the level's core period and
lane count, with ``ahb_hclk`` at 4 ns:

* An apply and a snapshot written while the core is in reset, from
  power-up and in operation. ``fig_ready`` must be low at the 32 edges after
  the first edge that samples ``core_rst_n`` high. ``STATUS`` is read in
  every ``ahb_hclk`` cycle, and each read registered up to two fabric
  periods after the 32nd edge must show bits 0 and 1 at 0 and bit 4 at 1,
  because an acknowledge passes two ``ahb_hclk`` flops before ``STATUS``
  shows it. Both requests must then complete.
* A configuration applied, then ``core_rst_n`` low for exactly two edges,
  twelve times, starting 0 to 11 ``core_clk`` edges after an ``ahb_hclk``
  edge. From three ``core_clk`` and five ``ahb_hclk`` cycles after the fall,
  32 reads of ``STATUS`` must show bit 4 at 1 and bit 0 at 0, with
  ``fig_ready`` low.

Sign-off's ``faults`` check plants the fault
(``tests/faults/ready_count_down.patch``) at both levels and needs ``make
reset-bench`` to fail with its hold message. ``make reset-bench-selftest``
plants the same patch in a copy of the RTL and needs both checks to fail.
The bench and its self-test run in ``make test`` and in ``make signoff`` at both levels.

================================== ======================= =======================
Run ``reset-bench-1`` (16 / 32)    design                  counter counting down
================================== ======================= =======================
``fig_ready`` rise after release   45.6 / 45.5 cycles      15.5 / 15.5 cycles
``STATUS`` bits 0 and 1 rise       44.8 to 49.3 / 46.9     15.7 to 16.4 / 14.9
Two-edge resets unseen by STATUS   0 of 12 / 0 of 12       4 of 12 / 3 of 12
Verdict                            BENCH PASS              BENCH FAIL
================================== ======================= =======================

The four unseen resets at 16 lanes start 3, 4, 8 and 9 edges after the
fabric edge, the three at 32 lanes 2, 6 and 10 edges after it. A line from
the failing run::

    ERROR: tb/core_reset_tb.sv:103: 74.23 ns: power-up: fig_ready is 1 at edge 16 after the core reset's release
    ERROR: tb/core_reset_tb.sv:103: 1076.37 ns: short reset 3 (3 core_clk edges after an ahb_hclk edge): STATUS reads 0x00000009 and fig_ready is 0 29.6 ns after core_rst_n fell

Probes
------

Copies of the RTL with the fault and sixteen other one-line changes to the
same counter, each run through the bench at both levels and not kept (run
``reset-bench-probes``):

=============================================== ====================================
Change                                          Bench at 16 and at 32 lanes
=============================================== ====================================
counter counting down (the fault)               fails, ``fig_ready`` at edge 16
counter reset to 30                             fails, ``fig_ready`` at edge 16
ready flag at count 3, or 1 at every edge       fails, ``fig_ready`` at edge 18 or 15
ready flag at count 15                          fails, ``fig_ready`` at edge 30
ready flag at count 30 (a one-cycle flag)       fails, the requests never complete
counter stopping at 1, or stepping by 2         fails, ``fig_ready`` never rises
counter reset to 5, 6, 8, 10 or 12              fails, ``STATUS`` too early
counter reset to 1, 2, 3 or 4                   passes
=============================================== ====================================

A first form of the bench read ``STATUS`` every three fabric cycles with
a bound at the 32nd edge, and passed the counter reset to 8, 10 or 12.
Reading in every cycle with the two-flop bound catches a hold shortened by
five cycles or more. A hold shortened by one to four cycles still passes,
because the bound leaves room for the synchronizer and the fabric clock's
phase, and the Interface document gives no latency from a capture to
``fig_ready``, the one port that shows it on the core's clock.

Release runs
------------

Run ``release-10`` built each part from a clean clone of a83d20c with an
empty ``build/`` and ``THREADS=8``, one level after the other:

=================================== =========================== ===========================
``make signoff SIGNOFF_ARGS=...``   ``LEVEL=mrc_l32``           ``LEVEL=mrc_1200``
=================================== =========================== ===========================
Verdict                             SIGNOFF PASS, 31 passed     SIGNOFF PASS, 31 passed
``faults``                          6 of 6                      6 of 6
Mutants (all, control)              28 of 30, 20 of 20          29 of 30, 20 of 20
Setup, hold at sign-off             +83.2 ps, +9.2 ps           +38.5 ps, +8.8 ps
Layout content hash                 99bb273c067bad6e            17eb8955deacf024
Steps of ``make signoff``           every one passed            every one passed
Sign-off run, whole ``make``        3,148 s, 77 min             2,771 s, 70 min
=================================== =========================== ===========================

Both layouts equal those of run ``release-9`` (ff8a412) byte for byte, as
no RTL, constraint or flow file changed. After the run the self-test was
changed to plant the committed patch instead of a sed line of its own. It
then failed the fault in both checks at both levels, and failed itself on a
patch that does not apply and on one that changes only a comment (run
``reset-selftest-patch``), and CI's rehearsal at d7cd9a1 ran it again. The summaries hold these lines::

    PASS     reset-bench        1 s
    PASS     reset-bench-selftest     2 s
    PASS     sign-off        3148 s, exit 0, SIGNOFF PASS mrc_l32: 31 passed; not applicable: frozen, antenna, levels
    PASS     sign-off        2771 s, exit 0, SIGNOFF PASS mrc_1200: 31 passed; not applicable: frozen, antenna, levels

Not done
--------

* Sign-off's testbench runs and mutant draws do not include the core reset
  bench, so a drawn mutant that only this bench kills still counts as a
  survivor there. The draws were not run again, since no RTL changed.
* The bench runs on the RTL alone, not on the routed netlists.
* The continuous integration's rehearsals passed every step, 30 at fc098a1
  in 27 min 23 s (run ``ci-rehearsal-37``) and 30 at da1af73 in 30 min
  21 s (run ``ci-rehearsal-37b``) and 30 at d7cd9a1 in 23 min 32 s (run
  ``ci-rehearsal-37c``), over the 20-minute aim. The two new
  steps take about 4 s at each level, and the slower testbench build and
  mutant steps were not traced.
* The bench repeats the block's port list and the register offsets that the
  other benches also carry, because each bench stands alone, and drives an
  address phase in three places of its own.
