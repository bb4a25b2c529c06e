Metal-only change trial
=======================

Release 1.1 exists so that a later fix can be made in metal alone. This trial
makes such a change on the 1.1 layout and lets the sign-off's frozen check,
with base layers kept, judge it against the release layout.

``make metal-trial`` (``flow/metal_trial.tcl``) reads the ECO stage's
database, takes the spare BUFx4 of the first group with a suitable neighbour,
and puts it in front of one load of a net driven by a plain gate within
10 um, where that load keeps over 300 ps of setup and 30 ps of hold. The
spare's input leaves its tie net for the chosen net, and the load moves to a
new net that the spare drives. The function stays the same, so the frozen
check's logic comparison applies unchanged. The change is routed with the
incremental global router and the detailed router, and the finishing stage
fills the rows as for the release. ``make metal-trial-signoff`` then runs
``signoff/mrc_metal_trial.toml`` with ``--only frozen``.

Run ``metal-trial-1``, at 2107d38, started from a build whose ECO database
and final DEF equal those of run ``eco-1`` byte for byte::

    trial: spare_g001_buf goes in front of _085722_/A1 on net _022207_, which keeps 761.8 ps of setup and 63.8 ps of hold
    trial: 3 nets routed again: _022207_ spare_g001_tielo trial_buffered
    trial: _085722_/A1 now keeps 715.3 ps of setup and 88.4 ps of hold
    trial: after ss wns 120.6 ps, worst hold 27.7 ps
    trial: after ff wns 337.3 ps, worst hold 9.6 ps
    finish: 56523 decoupling cells (12282.7 um2), 53456 filler cells (1104.8 um2), 64153 other instances

    PASS  frozen       7 of 7 items passed, 156 s
    logic, placement, base_layers, pins, pin_order, outline, clock_tree: 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

The fill came out the same as the release's, so no cell of the base layers
moved. The timing figures are the flow's own, with the flow's extraction.

Whole sign-off of the trial layout
----------------------------------

Run ``metal-trial-2`` merged the trial's GDS (``make -o
build/trial/6_final.odb build/trial/6_final.gds ROUTE_RESULTS=build/trial``),
copied the build's ``1_synth.v`` and ``6_route.def`` beside it, and ran the
whole sign-off on it with ``signoff run signoff/mrc.toml -D flow=build/trial``
(at 528d4b3)::

    PASS  frozen       7 of 7 items passed, 263 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mrc: 31 passed; not applicable: antenna, levels, faults

Against the routed start its frozen figures are those of release 1.1 plus the
change: ``cells_added`` 1,440, ``cells_moved`` 0 and ``nets_rerouted`` 316
(314 for the release). Setup at SS (+133.4 ps), hold at FF (+8.3 ps), IR drop
and power are the release's.

The project's spare check fails the trial layout on exactly the used buffer,
in two items (``spare_g001_buf A is on _022207_, not on spare_g001_tielo`` and
``spare_g001_buf Y on trial_buffered``), because it checks the release state,
in which every spare is unused. The check has no list of used spares yet, so
a real change must give it one or take the used cells out of the map.

Not done: the trial changes no function, so it does not exercise a change of
logic against new RTL. The layers of the three routed nets were not reported.
