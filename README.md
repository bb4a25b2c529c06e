# Dipladenia-MRC

Dipladenia-MRC is one channel of a photomask inspection mask rule checker.
Fractured trapezoids arrive on a 128-bit valid/ready stream and are rendered
into rows of 2,048 pixels. Every horizontal, vertical and diagonal run of fill
and of gap is checked against the programmed minimum width and space, and each
violation leaves as a 64-bit record on a second stream. Rules, pixel scale and
counters sit behind a 32-bit AHB-Lite slave. The block is SystemVerilog, closed
flat on ASAP7 at 1.0 GHz with eight SRAM macros, and is sized by its `LANES`
parameter, which is 16 in this design (a row every 128 cycles).

![Routed block](doc/layout_picture.png)

The picture shows the routed block at 16 lanes (signal wires on M2 to M7): the
three direction islands of run-state macros along the north edge, the
front-end macros in the west column, the stream pins on the south edge and the
AHB-Lite, clock, reset and scan pins on the west edge. `make layout-picture`
draws it with `scripts/layout_picture.tcl` from the final DEF of run `eco-1`.
The 120 spare groups and the decoupling fill are too small to show at this
scale; the spare map lists them.

## Status

**Release 1.1 is commit eb80f39, and the block is signed off.** It is
release 1.0 with spare cells and a decoupling fill, added without moving,
removing or changing any instance of 1.0's routed layout, so that the next
functional fix can be made in metal alone. `make signoff` from a clean
checkout of eb80f39 (run `release-3`) gave SIGNOFF PASS with every project
script passing, and `signoff run signoff/mrc.toml --release` on that build
gave SIGNOFF PASS against the release bars (`runs/25_release_1_1.rst`).
Sign-off's frozen check proves the final layout against the routed database
of the same build, which is identical byte for byte to release 1.0's. The
commits after eb80f39 add a metal-only change trial (`make metal-trial`,
`runs/26_metal_trial.rst`), move the ECO stage's session set-up into a script
that the trial shares, and make the stage compare every existing instance's
place after the placer; both gave the same ECO database byte for byte. The
others change records and documents.

| Release | Commit | What changed | Verdicts |
|---|---|---|---|
| 1.0 | 0f552cc | the block closed at 1.0 GHz with its hand-off views | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-2`) |
| 1.1 | eb80f39 | 120 spare groups placed by an ECO stage after routing, decoupling cells ahead of plain fillers, the frozen check, the spare check and the spare map | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-3`) |

The RTL is frozen at commit d99c558, and release 1.0 still builds from its
own commit. Every figure below is release 1.1's, from run `eco-1`
(`make signoff SIGNOFF_ARGS=--record` from a clean checkout of 74b2ee3,
`runs/24_eco_stage.rst`), which recorded the figures that `release-3`
compared 19 of 19, unless the row names another run (runs are listed in
`runs/runs.csv`). Figures that rest on the abstract SRAM views (the fakeram
Liberty and LEF) are estimates, and so are the power and IR-drop figures,
which take the macros' power from the specification's assumption.

| Target | Required | Measured | Run |
|---|---|---|---|
| Row time | 2,048/`LANES` cycles (128) | 128.00 cycles a row | testbench run `workload` in `eco-1` |
| Pixel word to first record | at most 11 cycles | 4 cycles in every run | testbench, `eco-1` |
| Placed instances | about 50,000 | 58,312 design cells and 1,440 spare cells placed, 64,153 instances without fill at 16 lanes (75,091 placed at 32) | `eco-1` (flow logs, spare check), `rtl-6` |
| Setup at SS, 1.0 GHz, 5 % OCV | met | WNS +133.4 ps, TNS 0, routed and extracted | `eco-1` |
| Hold at SS and FF | met, with 5 ps left for flat timing | +26.1 ps at SS, +8.3 ps at FF, in both modes | `eco-1` (`runs/17_hold_margin.rst`) |
| Starting utilization, aspect | 52 %, 1.6:1, long edge south | 52.24 %, 1.609:1, 244.08 x 153.36 um die (37,432 um2) | `eco-1`, own check and outline goal |
| SLVT share | at most 25 % | 0.56 % of instances | `eco-1`, own check |
| Core skew | within 80 ps over the `core_clk` sinks | 63.0 ps between related sinks, 68.5 ps spread over all 14,168 flops (116 of them spares) and 8 SRAMs, at SS | `eco-1`, own check (`runs/16_sram_clock_aim.rst`) |
| Static IR drop | 3 % a rail | 1.59 % on VDD, 1.57 % on VSS (estimate) | `eco-1` (`runs/18_ir_margin.rst`) |
| Clock trunk on M6/M7, padding, reserved tracks | all held | 99.44 % of trunk wire on M6/M7, the rest pin access; no padding or reserved-track violation | `eco-1`, routed report |
| Scan | 16 chains, shift through each | 15 core chains of 936 or 937 flops and one AHB chain of 666, all 16 shift | `eco-1`, scan shift simulation |
| Spare cells | within 25 um of every cell, inputs tied, outputs open | 120 groups of 12, worst 19.84 um, 2.41 % of the standard cells | `eco-1`, spare check |
| Power | (estimate) | 60.7 mW at TT on the `workload` run, 51.2 mW of it in the SRAM macros | `eco-1` |

Against release 1.0 (`release-2`) the ECO stage and the new fill changed
these figures:

| Figure | 1.0 (`release-2`) | 1.1 (`eco-1`) |
|---|---|---|
| Instances without fill | 62,713 | 64,153 |
| Spare groups, spare cells | none | 120, 1,440 |
| Decoupling cells | none | 56,523, 12,282.7 um2 (146.5 pF, estimate of run `decap-tt`) |
| Plain fillers | 479,450, 13,534.5 um2 | 53,456, 1,104.8 um2 |
| WNS at SS | +134.8 ps | +133.4 ps |
| Worst hold at SS, FF | +26.1 ps, +8.3 ps | +26.1 ps, +8.3 ps |
| Core skew, pairs and spread | 60.9 ps, 68.5 ps | 63.0 ps, 68.5 ps |
| IR drop on VDD, VSS (estimate) | 1.59 %, 1.57 % | 1.59 %, 1.57 % |
| Power at TT (estimate) | 60.65 mW | 60.70 mW |
| DRC | clean | clean |

The core skew target covers every flop and SRAM clock pin of `core_clk`, as
the specification's clocking section defines it. The skew check also prints
the clock gates' enable pairs without a bar (142.9 ps, because a gate's
clock pin sits above the flops it gates), whose clock-gating checks keep
at least 134.7 ps of slack.

The functional checks run on every landing: the testbench (12 runs, passing
in Verilator and in the simulator), mutants and coverage. In `eco-1` the
mutants check caught 30 of 30 on its default draw and 20 of 20 in control
logic, and coverage reached 100 % of lines and branches with no exclusions.
On a second draw (`--seed 2`) 28 of 30 and 19 of 20 are caught. The survivors
there are four mutants that no input can show, and four assertions on the
RTL's own signals, which CI's `make bench` runs, check in every run that the
condition each one changes never arises (`runs/19_mutant_survivors.rst`).

## Hand-off views

`make views` builds every view from the final layout, and `make signoff`
builds them before the sign-off run, which proves the committed views equal
to those it built. The integration notes (`doc/integration.rst`) tell a chip
integrator how to place, connect and time the block.

| View | Path | Make target |
|---|---|---|
| GDS | `build/views/mrc.gds` | `make views` (`make gds` writes `build/flow/6_final.gds`) |
| LEF abstract, with pin order and reserved M6/M7 tracks | `views/mrc.lef` (committed), `build/views/mrc.lef` | `make views`, checked by `make lef-check` |
| Liberty timing models at SS and FF (estimates) | `views/mrc_ss.lib`, `views/mrc_ff.lib` (committed), `build/views/` | `make views` |
| Netlist with scan | `build/views/mrc.v` | `make views` |
| Scan chain order | `build/views/mrc_scan.chains` | `make views` |
| Spare map (instance, master, group, role, place) | `views/mrc_spares.csv` (committed), `build/views/mrc_spares.csv` | `make views`, checked by `make spare-check` on the final DEF |
| SPEF at SS, TT and FF | `build/views/mrc_{ss,tt,ff}.spef` | `make views` |
| SDC for each mode and corner, stand-alone | `build/views/mrc_{func,shift}_{ss,tt,ff}.sdc` | `make views` |

After a change of the layout, `make views-update` copies the new LEF, models
and spare map into `views/` for the next commit. The integration notes also
tell how to use a spare in a metal-only change, starting from the database
that the ECO stage writes (`build/flow/6_eco.odb`, `make eco`).

## What is open

Nothing is listed in `signoff/pending`. These weaknesses are known:

* The skew check holds 68.5 ps against 80 ps, and the 12 ps to spare rest on
  the routing stage sizing the SRAM clock buffers again on routed wires.
* Hold at FF keeps 8.3 ps, about 2 to 4 ps after the 4 to 6 ps that flat
  timing of a processor has cost other ASAP7 blocks. The processor's own flat
  timing has not been run.
* The spare cells come to 2.41 % of the standard cells, above the usual 1 to
  2 %. The grid and the late-change groups make 2 %, and 20 groups for cells
  along the pin edges and above the macros keep every cell within 25 um of a
  group. All spares are LVT, with one flop a group.
* Most spare flops hang on gated clock leaves, because most registers do. A
  change that needs another clock moves the flop's clock pin, and the skew
  check must then run again.
* The metal-only trial wires a spare buffer into a net, which leaves the
  function as it was, and its layout passed the whole sign-off (run
  `metal-trial-2`). No change of function has been made on the 1.1 base,
  and the spare check has no list of used spares, so it fails a layout in
  which a spare is used.
* The decoupling capacitance (146.5 pF) is an estimate from the kit's
  transistor models at TT, because the kit's views give none, and no dynamic
  IR analysis is run.
* The committed timing models moved from 1.0: 226 of 266 port slacks at SS
  by more than 0.1 ps, at most 2.5 ps on a functional port and 5.0 ps on
  `scan_out[14]`, whose last flop's leaf gained a spare flop
  (`runs/24_eco_stage.rst`). The LEF did not change.
* The scan shift simulation checks each chain's length, continuity and
  inversion, not the order of its flops or capture.
* CI's equivalence of the placed netlist lets an unknown value of the RTL
  match either value (the RTL leaves a few values open, and the stricter
  setting gave no answer in 10 minutes). The whole sign-off's equivalence and
  RTL checks passed on the routed netlist.
* The four equivalent mutant survivors of the second draw are settled by
  assertions checked in simulation over the 12 runs, not by a proof, and
  sign-off's own bench runs cannot carry them.
* Placed instances stay about 20 % above the sized 50,000 at the smallest
  legal `LANES`.
* IR, power and every path through an SRAM rest on the abstract SRAM views
  and the assumed macro powers.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `mrc`) |
| `tb/` | the self-checking testbench `mrc_tb`, its run list, behavioural models of the macros and kit cells, unit benches |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases (`tests/cases/`, with their generator) and the model's own tests |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macros, manufacturability rules, power grid, scan, placement, clock tree, routing, spare-cell ECO and finishing scripts |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, skew, routed database, LEF abstract, spare cells), the LEF and spare map writers and the layout picture |
| `views/` | the committed hand-off views: LEF abstract, timing models and spare map, each naming the script that wrote it |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions (`tools/README.rst`) |

## Tools

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, Verilator, KLayout and Python 3. The four tools for synthesis, place
and route, simulation and equivalence are named in `tools/README.rst`. The
project's sign-off is the installed `signoff` command: the project needs it,
and only its SIGNOFF PASS counts as signed off.

## Running the tests

Run the whole test set from the repository root:

```
make test
```

It runs the reference model's tests and checks that the generated cases in
`tests/cases/` match the committed ones, the four-state reset simulation, the
testbench with its RTL-bound assertions, then the sign-off checks on the
sources and the testbench, the mutants, the flow through global placement,
the equivalence of the placed netlist with the RTL, the early sign-off of the
placed design and the floorplan check. Every step runs even after a failure,
and the last line counts them (`N passed, N failed`). The continuous
integration calls `.ci/run`, which installs what is missing and runs
`make test` with `LANES=16` and `THREADS=8`. Each step is also a make target
of its own (`model-test`, `xcheck`, `bench`, `signoff-fast`, `signoff-mutants`, `place`, `equiv`,
`early`, `floorplan-check`). `make bench` runs the testbench in Verilator and
`make sim` in the simulator.

`make signoff` rebuilds everything from a clean checkout through the GDS and
the views, runs the whole sign-off and then the project's own checks, and
prints a summary with one line a step.
The flow's stages after routing are `make eco` (the spare groups) and
`make final` (fill and final checks). `make spare-check` checks the spares
on the final DEF, and `make spare-check-selftest` sees it fail a damaged
copy. `make metal-trial-signoff` makes the metal-only trial change and runs
the frozen check on it.
