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
draws it with `scripts/layout_picture.tcl` from the release 1.2 DEF
(`7_metal.def`) of run `metal-record`. The 120 spare groups, the 26 spares that
release 1.2 uses and the decoupling fill are too small to show at this
scale; the spare map lists them.

## Status

**Release 1.2 is commit 205896d, and the block is signed off.** It is
release 1.1 with the AHB-Lite ERROR response for unmapped offsets and writes
to read-only registers, and the metal revision 0x01 in `ID[15:8]`, made in
metal alone on the release 1.1 layout with 26 of its spare cells. `make
signoff` from a clean checkout of 205896d (run `release-4`) gave SIGNOFF PASS
with every project script passing, and `signoff run signoff/mrc.toml
--release` on that build gave SIGNOFF PASS against the release bars
(`runs/28_release_1_2.rst`). Sign-off's frozen check proves that the 1.2
layout keeps every cell, the fill included, the pins, the outline and the
clock tree of the 1.1 layout of the same build (cells added, removed, resized
and moved all 0, 58 nets routed again), and its `equiv` and `rtl` checks
prove the layout's netlist equal to the resynthesized changed RTL and to the
changed RTL. The commit after 205896d adds a paragraph to the specification.

| Release | Commit | What changed | Verdicts |
|---|---|---|---|
| 1.0 | 0f552cc | the block closed at 1.0 GHz with its hand-off views | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-2`) |
| 1.1 | eb80f39 | 120 spare groups placed by an ECO stage after routing, decoupling cells ahead of plain fillers, the frozen check, the spare check and the spare map | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-3`) |
| 1.2 | 205896d | AHB-Lite ERROR response for unmapped offsets and writes to read-only registers, metal revision 0x01 in `ID[15:8]`, made in metal alone on the 1.1 layout with 26 spare cells | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-4`) |

The RTL freeze of d99c558 still holds: `rtl/`, `tb/` and `model/` are release
1.1's, and the flow rebuilds the 1.1 layout from them, which `make base-check`
proves equal byte for byte to release-3's. The release 1.2 change is a set of
patches in `eco/ahb_error`, which make applies to a copy of those sources
(`build/eco/src`), with the list of spares it uses (`spares.csv`), the design
pins it moves (`rewire.csv`) and the design description that sign-off reads
(`design.json`). `make metal` (`flow/metal_eco.tcl`) makes the change on the
1.1 final database with connections and wires alone and writes `7_metal`,
from which the GDS, the views and every check are made. Releases 1.0 and 1.1
still build from their own commits. The specification's section Release 1.2:
ERROR response in metal gives the logic, the spares, the routing and the
reach rule, and `runs/27_metal_change.rst` the runs behind them.

Every figure below is release 1.2's, from run `metal-record` (`make signoff
SIGNOFF_ARGS=--record` at 5e8c4bc, `runs/28_release_1_2.rst`), unless the row names another run (runs
are listed in `runs/runs.csv`). Figures that rest on the abstract SRAM views
(the fakeram Liberty and LEF) are estimates, and so are the power and
IR-drop figures, which take the macros' power from the specification's
assumption.

| Target | Required | Measured | Run |
|---|---|---|---|
| Row time | 2,048/`LANES` cycles (128) | 128.00 cycles a row | testbench run `workload` in `metal-record` |
| Pixel word to first record | at most 11 cycles | 4 cycles in every run | testbench, `metal-record` |
| Placed instances | about 50,000 | 58,312 design cells and 1,440 spare cells placed, 64,153 instances without fill at 16 lanes (75,091 placed at 32) | `metal-record` (flow logs, spare check), `rtl-6` |
| Setup at SS, 1.0 GHz, 5 % OCV | met | WNS +134.5 ps, TNS 0, routed and extracted | `metal-record` |
| Hold at SS and FF | met, with 5 ps left for flat timing | +26.1 ps at SS, +8.3 ps at FF, in both modes | `metal-record` (`runs/17_hold_margin.rst`) |
| AHB-Lite port budgets | 2.0 ns in and out | `ahb_hreadyout` +1,623.0 ps and `ahb_hresp` +1,614.4 ps of setup at SS, +114.9 ps and +107.6 ps of hold; every AHB port met in sign-off's slack check | `metal-2` (the metal stage's timing), `metal-record` |
| Starting utilization, aspect | 52 %, 1.6:1, long edge south | 52.24 %, 1.609:1, 244.08 x 153.36 um die (37,432 um2) | `metal-record`, own check and outline goal |
| SLVT share | at most 25 % | 0.56 % of instances | `metal-record`, own check |
| Core skew | within 80 ps over the `core_clk` sinks | 63.0 ps between related sinks, 68.5 ps spread over all 14,168 flops (116 of them spares) and 8 SRAMs, at SS | `metal-record`, own check (`runs/16_sram_clock_aim.rst`) |
| Static IR drop | 3 % a rail | 1.59 % on VDD, 1.57 % on VSS (estimate) | `metal-record` (`runs/18_ir_margin.rst`) |
| Clock trunk on M6/M7, padding, reserved tracks | all held | 99.44 % of trunk wire on M6/M7, the rest pin access; no padding or reserved-track violation | `metal-record`, routed report |
| Scan | 16 chains, shift through each | 15 core chains of 936 or 937 flops and one AHB chain of 668, all 16 shift | `metal-record`, scan shift simulation |
| Spare cells | every cell within 25 um of an unused cell of each master, used spares as listed | 26 of 1,440 used as `eco/ahb_error/spares.csv` lists, worst 23.33 um (NAND2), 2.41 % of the standard cells | `metal-record`, spare check |
| Power | (estimate) | 60.7 mW at TT on the `workload` run, 51.2 mW of it in the SRAM macros | `metal-record` |

Against release 1.1 (`release-3`) the metal change moved these figures:

| Figure | 1.1 (`release-3`) | 1.2 (`metal-record`) |
|---|---|---|
| Spares used | none | 26 in six groups: 7 NAND2, 7 NOR2, 4 INV, 3 AOI22, 1 OAI22, 2 BUFx4, 2 SDFHx1 |
| Nets | | 26 added, 32 routed again by the metal stage; 58 routed again in sign-off's frozen check |
| Mask layers changed | | 9: M1 to M5 and V1 to V4 |
| WNS at SS | +133.4 ps | +134.5 ps |
| Worst hold at SS, FF (both modes) | +26.1 ps, +8.3 ps | +26.1 ps, +8.3 ps |
| Slack on `ahb_hreadyout`, `ahb_hresp` | constant, no path | +1,623.0 ps, +1,614.4 ps of setup at SS (`metal-2`) |
| Core skew, pairs and spread | 63.0 ps, 68.5 ps | 63.0 ps, 68.5 ps |
| IR drop on VDD, VSS (estimate) | 1.59 %, 1.57 % | 1.59 %, 1.57 % |
| Power at TT (estimate) | 60.70 mW | 60.70 mW |
| DRC | clean (47,344 stock-rule markers) | clean (47,356 stock-rule markers) |
| Scan chains | 15 of 936 or 937, one of 666 | 15 of 936 or 937, one of 668 |

The stock-rule markers are counted on the same 80 windows and are not
judged. Against release-3's list, 12 markers are new and none went away:
M4 and M5 spacing markers of the stock rules where new wires pass existing
ones, four beside groups g037 and g038 and eight where the new write-accept
and `ahb_hreadyout` wires run (x = 36 to 50 um).

The core skew target covers every flop and SRAM clock pin of `core_clk`, as
the specification's clocking section defines it. The skew check also prints
the clock gates' enable pairs without a bar (142.9 ps, because a gate's
clock pin sits above the flops it gates), whose clock-gating checks keep
at least 134.7 ps of slack.

The functional checks run on every landing, on the release 1.2 design: the
testbench (12 runs, the ERROR checks behind the `resets` run, passing in
Verilator and in the simulator), mutants and coverage. In `metal-record` the
mutants check caught 30 of 30 on its default draw and 20 of 20 in control
logic, and coverage reached 100 % of lines (1,375) and branches (491) with no
exclusions. The default draw put one mutant into the changed lines, and two
draws held to the register file (`mutants-regs-1`, `mutants-regs-2`) caught
all 18 that they put there (`runs/27_metal_change.rst`). On release 1.1's
second draw (`--seed 2`) 28 of 30 and 19 of 20 were caught; its survivors are
four mutants that no input can show, and four assertions on the RTL's own
signals, which CI's `make bench` runs, check in every run that the condition
each one changes never arises (`runs/19_mutant_survivors.rst`).

## Hand-off views

`make views` builds every view from the final layout, and `make signoff`
builds them before the sign-off run, which proves the committed views equal
to those it built. The integration notes (`doc/integration.rst`) tell a chip
integrator how to place, connect and time the block.

| View | Path | Make target |
|---|---|---|
| GDS | `build/views/mrc.gds` | `make views` (`make gds` writes `build/flow/7_metal.gds`) |
| LEF abstract, with pin order and reserved M6/M7 tracks | `views/mrc.lef` (committed), `build/views/mrc.lef` | `make views`, checked by `make lef-check` |
| Liberty timing models at SS and FF (estimates) | `views/mrc_ss.lib`, `views/mrc_ff.lib` (committed), `build/views/` | `make views` |
| Netlist with scan | `build/views/mrc.v` | `make views` |
| Scan chain order | `build/views/mrc_scan.chains` | `make views` |
| Spare map (instance, master, group, role, place, function of a used spare) | `views/mrc_spares.csv` (committed), `build/views/mrc_spares.csv` | `make views`, checked by `make spare-check` on the final DEF |
| SPEF at SS, TT and FF | `build/views/mrc_{ss,tt,ff}.spef` | `make views` |
| SDC for each mode and corner, stand-alone | `build/views/mrc_{func,shift}_{ss,tt,ff}.sdc` | `make views` |

After a change of the layout, `make views-update` copies the new LEF, models
and spare map into `views/` for the next commit. Release 1.2 left the LEF as
it was. Its timing models gain clocked arcs on `ahb_hreadyout` and
`ahb_hresp`, and the AHB inputs' slacks move by up to 26.1 ps at SS with the
new decode loads. The integration notes tell an integrator what to change for
release 1.2 and how to use a spare in a metal-only change.

## What is open

Nothing is listed in `signoff/pending`. These weaknesses are known:

* The skew check holds 68.5 ps against 80 ps, and the 12 ps to spare rest on
  the routing stage sizing the SRAM clock buffers again on routed wires.
* Hold at FF keeps 8.3 ps, about 2 to 4 ps after the 4 to 6 ps that flat
  timing of a processor has cost other ASAP7 blocks. The processor's own flat
  timing has not been run.
* The metal change reroutes 32 nets and adds 26, on 9 mask layers (M1 to M5,
  V1 to V4). M1 and V1 change wherever a spare pin is joined, and no
  routing tried came below M5 (`runs/27_metal_change.rst`).
* The metal stage's layer report compares DEF routing statements, so a wire
  redrawn one track away counts as changed on its layer.
* Sign-off's frozen check names no exception, against the usual practice of
  naming the used spares: the check fails an exception that matches no
  change, and none of the kept items changes for a used spare.
* The spare cells come to 2.41 % of the standard cells, above the usual 1 to
  2 %. With 26 used, every design cell still lies within 25 um of an unused
  cell of each master (worst 23.33 um), a rule per master that replaces the
  group rule of release 1.1 (19.84 um), so the two figures do not compare.
  Taken per role (the first and second inverter, NAND2 and NOR2 apart), the
  1.2 layout would fail, up to 29.35 um.
* Most spare flops hang on gated clock leaves, because most registers do. A
  change that needs another clock moves the flop's clock pin, and the skew
  check must then run again.
* The spare check takes the usage list's nets on trust: it does not check
  that a used flop's scan enable is on the scan-enable network or that its
  chain order is the file's. The scan shift simulation does, for release 1.2.
* The testbench's protocol checker and its expectations share one decode of
  the error table, written from the Interface document; its own check is the
  count of listed offsets. Transfer sizes 3 to 7 and a ready held low by
  another slave are not run in the top-level bench.
* Mutants that survive release 1.1's focused draws lie in its register logic
  (the acknowledge edge detector, the snapshot take and clear flags) and the
  front end's configuration valid; no draw put a mutant into the `writable`
  decode, the `error_second` update or the `ID` value, which hand-made faulty
  copies showed the ERROR checks to catch.
* `model/README.rst` does not yet describe the model's `access()` and the
  response that `write()` returns in the patched copy.
* The decoupling capacitance (146.5 pF) is an estimate from the kit's
  transistor models at TT, because the kit's views give none, and no dynamic
  IR analysis is run.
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
| `rtl/` | the RTL of release 1.1, frozen, one module per file (top `mrc`) |
| `eco/ahb_error/` | the release 1.2 change: patches to the RTL, model and testbench, the spares it uses, the pins it moves, its design description and the checksum of the base layout |
| `tb/` | the self-checking testbench `mrc_tb`, its run list, behavioural models of the macros and kit cells, unit benches |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases (`tests/cases/`, with their generator) and the model's own tests |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macros, manufacturability rules, power grid, scan, placement, clock tree, routing, spare-cell ECO, finishing and metal-change scripts |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, skew, routed database, LEF abstract, spare cells), the LEF and spare map writers, the layer report of a metal change and the layout picture |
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
`tests/cases/` match the committed ones, the same tests on the patched copy
of the sources, the four-state reset simulation, the testbench with its
RTL-bound assertions, then the sign-off checks on the sources and the
testbench, the mutants, the flow through global placement, the equivalence of
the placed netlist with the RTL, the early sign-off of the placed design and
the floorplan check. Every step after the model's own tests works on the
release 1.2 design, the patched copy that `make change-src` writes into
`build/eco/src`, and the flow steps place its own synthesis. Every step runs even after a failure,
and the last line counts them (`N passed, N failed`). The continuous
integration calls `.ci/run`, which installs what is missing and runs
`make test` with `LANES=16` and `THREADS=8`. Each step is also a make target
of its own (`model-test`, `change-model-test`, `xcheck`, `bench`, `signoff-fast`,
`signoff-mutants`, `change-place`, `change-equiv`, `change-early`,
`change-floorplan-check`, `change-floorplan-selftest`). `make bench` runs the testbench in Verilator and
`make sim` in the simulator.

`make signoff` rebuilds everything from a clean checkout through the GDS and
the views, runs the whole sign-off and then the project's own checks, and
prints a summary with one line a step.
The flow's stages after routing are `make eco` (the spare groups), `make
final` (fill and final checks, the release 1.1 layout), `make base-check`
(its checksum against release-3's) and `make metal` (the release 1.2 change,
with its layer report). `make spare-check` checks the spares on the final
DEF against the usage list, and `make spare-check-selftest` sees it fail a
damaged copy and a used spare left off the list.
