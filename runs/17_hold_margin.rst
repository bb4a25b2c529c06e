Hold margin for the processor's flat timing
===========================================

The whole sign-off of the clean rebuild (clean-3) passed hold with almost
nothing to spare at FF, on the figure inputs, in both modes::

    0.000463  u_front_end.u_fig_in.g_slot[0].word[95]$_DFF_P_/D  fig_data[123]   func and shift, FF
    0.010695  u_front_end.u_edge_merge.g_entry[6].stored[56]$_DFF_P_/SI  scan_in[5]   func and shift, SS

The block goes eight times into the inspection image processor, and hold
inside a block reads 4 to 6 ps worse in a flat timing than alone, so
sign-off must leave at least 5 ps at SS and FF.

Cause
-----

The figure inputs' minimum delay is 0 after the register nearest the mean
clock arrival, and the capture flops of the figure slice sit behind their
clock gate about 27 ps later. A port's reference and its capture flop share
no credit for the common clock path, so the path must cover that distance,
the 8 ps uncertainty and the hold time. The routing stage mended every end
to 3 ps on its own extracted wires. A trial with the mend raised to 8 ps
showed why that is not enough: the flow read 8.5 ps on
``fig_data[116]`` into ``g_slot[0].word[88]`` and sign-off 3.6 ps, because
sign-off's timer gives the port's delay cell (HB2xp67) 34.2 ps where the
flow gives 37.8 ps, and clocks the capture flop 1.9 ps later. Over
the 13,125 ends under 20 ps at FF the two agree within 0.2 ps on average,
and the figure inputs differ most, by up to 5.0 ps.

Fix
---

The routing stage now brings every end under 11 ps to 11 ps on its extracted
wires, in the same incremental pass that sizes the SRAM clock buffers
again (commit c8cb279). The SRAM inputs get 14 ps on the global routes by
delay cells at their flops (see the SRAM clock record), so the routed mend
adds few cells at the macro pins. The layout of the SRAM clock record was
built with both, and ``signoff run signoff/mrc.toml --only timing -j 4 --out
build/so-timing`` gave::

    PASS  slack        42 of 42 items passed, 368 s
    figures: period_ns=1 setup_slack_ns=0.11377 hold_slack_ns=0.007968 ...

============================================= ================= =================
Figure                                        Clean rebuild     This run
============================================= ================= =================
flow, extracted: worst hold SS / FF           9.4 / 3.4 ps      30.3 / 10.8 ps
sign-off hold, func and shift, SS             10.7 ps           26.9 ps
sign-off hold, func and shift, TT             7.4 ps            16.9 ps
sign-off hold, func and shift, FF             0.5 ps            8.0 ps
sign-off worst FF hold end                    figure input      SRAM write data
figure inputs at FF, sign-off                 0.5 ps            10.2 ps
sign-off setup at SS (func)                   131.0 ps          113.8 ps
hold cells                                    1,290             1,287
============================================= ================= =================

Every figure at sign-off is the same in the func and the shift mode. The
worst FF end is now an SRAM write data input (``g_state[0].g_macro[1]``
``wd_in[186]``). Setup at SS lost 17 ps on ``fig_data[126]`` into
``u_fig_in.ready_flop``, whose port path now carries two hold cells, and
keeps 113.8 ps.

Not run: the other sign-off groups on this layout, and a flat timing of the
processor, which this block cannot run alone; the 4 to 6 ps is the kit
notes' figure for ASAP7 blocks, not a measurement of this one.
