# Dipladenia-MRC

Dipladenia-MRC is one channel of a photomask inspection mask rule checker.
Fractured trapezoids arrive on a 128-bit valid/ready stream and are rendered
into rows of 2,048 pixels. Every horizontal, vertical and diagonal run of fill
and of gap is checked against the programmed minimum width and space, and each
violation leaves as a 64-bit record on a second stream. Rules, pixel scale and
counters sit behind a 32-bit AHB-Lite slave, which answers unmapped offsets and
writes to read-only registers with ERROR. The block is SystemVerilog, closed
flat on ASAP7 with eight SRAM macros, and is sized by its `LANES` parameter,
which is 16 in this design (a row every 128 cycles).

The head builds release 2.0, the 1.2 GHz speed grade: `core_clk` at 833 ps
at SS, on the outline, pins and pin order of release 1.2, the last release of
the 1.0 GHz grade.

![Routed block](doc/layout_picture.png)

The picture shows the routed 1.2 GHz block at 16 lanes (signal wires on M2 to
M7): the three direction islands of run-state macros along the north edge,
the front-end macros in the west column, the stream pins on the south edge and
the AHB-Lite, clock, reset and scan pins on the west edge. `make
layout-picture` draws it with `scripts/layout_picture.tcl` from the final DEF
(`6_final.def`) of run `grade-record`. The floorplan is release 1.2's, and so
is the structure of the core clock tree: its trunk (355 nets, 99.47 % of its
wire on M6/M7) and 966 tree cells (934 in release 1.2, from the tree
stages' logs of `grade-record` and `release-4`) give an insertion delay at the
flops of 246.0 to 318.3 ps at SS, against 247.6 to 319.0 ps in release 1.2
(timing report by path class on both layouts), so the tree does not show a
change at this scale. The 113 spare groups
and the decoupling fill are too small to show; the spare map lists them.

## Status

**Release 2.0 is commit f888cac (tag `v2.0`), and the block is signed off at
1.2 GHz.** `make signoff` from a clean checkout of f888cac (run `release-5`)
gave SIGNOFF PASS at level `mrc_1200` (30 checks, the record among them) with
every project script passing, and `signoff run signoff/mrc_1200.toml
--release` on that build gave SIGNOFF PASS against the release bars, with
nothing left out (`runs/30_release_2_0.rst`). Before it, `make signoff
SIGNOFF_ARGS=--record` at cce5caf (run `grade-record`) recorded the figures in
`runs/signoff.csv`, and the release build's layout is the same byte for byte.
Every figure below is run `grade-record`'s unless the row names another run
(runs are listed in `runs/runs.csv`). The commits after f888cac change
records and documents only.

| Release | Commit | What changed | Verdicts |
|---|---|---|---|
| 1.0 | 0f552cc (`v1.0`) | the block closed at 1.0 GHz with its hand-off views | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-2`) |
| 1.1 | eb80f39 (`v1.1`) | 120 spare groups placed by an ECO stage after routing, decoupling cells ahead of plain fillers | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-3`) |
| 1.2 | 205896d (`v1.2`) | AHB-Lite ERROR response and metal revision 0x01 in `ID[15:8]`, made in metal alone on the 1.1 layout | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-4`) |
| 2.0 | f888cac (`v2.0`) | the 1.2 GHz grade: release 1.2's function from new base layers with `core_clk` at 833 ps, on release 1.2's outline, pins and pin order | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-5`) |

Release 2.0 folds release 1.2's ERROR response into `rtl/`, `model/` and
`tb/`, so the testbench is the one that release 1.2 checked, and takes it
through synthesis like any other logic. The function and the `ID` value
(0x0001_0110) are release 1.2's, so software cannot tell the grades apart; the
grade is the part's marking. Releases 1.0 to 1.2 build from their tags, with
the 1.0 GHz sign-off configuration `signoff/mrc.toml` of those commits:

```
git checkout v1.2        # 205896d, or v1.1 (eb80f39), v1.0 (0f552cc)
make signoff             # build/ must start empty
```

A later metal-only change of the 1.0 GHz grade starts from tag `v1.2`, whose
metal stage, usage list and frozen check it extends. The builds at the tags
are as they were, but sign-off's lock check compares a checkout with the files
locked now, which hold release 1.2's testbench in `tb/` and the 1.2 GHz
limits. At `v1.2` it therefore fails on `tb/mrc_tb.sv`, `tb/reset_x_tb.sv`,
`tb/runs.txt` and the missing `signoff/mrc_1200.limits.toml` (`signoff lock`
in a checkout of `v1.2`), so a change that starts there takes those files in
first.

Figures that rest on the abstract SRAM views (the fakeram Liberty and LEF)
are estimates, and so are the power and IR-drop figures, which take the
macros' power from the specification's assumption (4.8 mW for each 64x256
macro and 2.4 mW for the others at 1.2 GHz).

| Target | Required | Measured | Run |
|---|---|---|---|
| Row time | 2,048/`LANES` cycles (128) | 128.00 cycles a row, 106.6 ns | testbench run `workload` in `grade-record` |
| Pixel word to first record | at most 11 cycles | 4 cycles in every run | testbench, `grade-record` |
| Placed instances | about 50,000 | 56,857 design cells and 1,356 spare cells placed, 62,614 instances without fill | `grade-record` (flow logs, spare check) |
| Setup at SS, 833 ps, 5 % OCV | met | WNS +38.4 ps, TNS 0, routed and extracted, in both modes | `grade-record` |
| Hold at SS and FF | at least +5 ps in both modes | +25.5 ps at SS, +9.1 ps at FF, in both modes | `grade-record` |
| Stream port budgets | 400 ps in, 450 ps out | worst +60.4 ps on `fig_data[127]`, +77.9 ps on `vio_ready`, +113.1 ps on `fig_ready`; port registers within 10.7 ps of the mean clock arrival (sign-off's bar 41.65 ps) | `grade-record` (timing report, sign-off clocks check) |
| AHB-Lite port budgets | 2.0 ns in and out | +1,013.6 ps setup, +12.7 ps hold at FF | `grade-record` (timing report) |
| Starting utilization, aspect | 52 %, 1.6:1, long edge south, release 1.2's outline | 51.92 %, 1.609:1, 244.08 x 153.36 um die (37,432 um2) | `grade-record`, own check and outline goal |
| SLVT share | at most 25 % | 4.19 % of instances | `grade-record`, own check |
| Core skew | within 80 ps over the `core_clk` sinks | 56.5 ps between related sinks, 67.5 ps spread over all 14,159 flops (107 of them spares) and 8 SRAMs, at SS | `grade-record`, own check |
| Static IR drop | 3 % a rail | 1.91 % on VDD, 1.89 % on VSS (estimate) | `grade-record` |
| Clock trunk on M6/M7, padding, reserved tracks | all held | 99.47 % of trunk wire on M6/M7, the rest pin access; no padding or reserved-track violation | `grade-record`, routed report |
| Scan | 16 chains, shift through each | 15 core chains of 936 or 937 flops and one AHB chain of 668, all 16 shift | `grade-record`, scan shift simulation |
| Spare cells | every design cell within 25 um of a complete group | 113 groups, worst 20.79 um, 2.33 % of the standard cells | `grade-record`, spare check |
| Power | (estimate) | 72.9 mW at TT on the `workload` run, 61.3 mW of it in the SRAM macros | `grade-record` |

### The 1.0 GHz grade against the 1.2 GHz grade

| Figure | 1.2 (1.0 GHz, `metal-record`) | 2.0 (1.2 GHz, `grade-record`) |
|---|---|---|
| `core_clk` period | 1,000 ps | 833 ps |
| WNS, TNS at SS | +134.5 ps, 0 | +38.4 ps, 0 |
| Worst hold at SS, FF (both modes) | +26.1 ps, +8.3 ps | +25.5 ps, +9.1 ps |
| Worst setup by port interface at SS: figure inputs, `vio_ready`, stream outputs, AHB-Lite | +137.1, +140.2, +228.9, +1,053.9 ps | +60.4, +77.9, +113.1, +1,013.6 ps |
| Clock insertion at the flops, SS (earliest, mean, latest) | 247.6, 282.4, 319.0 ps | 246.0, 281.5, 318.3 ps |
| Largest clock-to-pin of a stream output at SS | 269.4 ps (`vio_valid`) | 223.6 ps (`fig_ready`) |
| Core skew, pairs and spread | 63.0 ps, 68.5 ps | 56.5 ps, 67.5 ps |
| SLVT share | 0.56 % | 4.19 % |
| Synthesized cells (sign-off's count) | 53,747 | 51,591 |
| Placed standard cells, spares included | 59,752 | 58,213 |
| Standard-cell area | 10,030.5 um2 | 9,960.2 um2 |
| Starting utilization | 52.24 % | 51.92 % |
| IR drop on VDD, VSS (estimate) | 1.59 %, 1.57 % | 1.91 %, 1.89 % |
| Power at TT on `workload` (estimate) | 60.7 mW | 72.9 mW |
| Energy a row (power times row time, estimate) | 7.77 nJ | 7.77 nJ |
| Row time | 128 cycles, 128 ns | 128 cycles, 106.6 ns |
| Pixel word to first record | 4 cycles, 4.0 ns | 4 cycles, 3.3 ns |
| Spare reach | 23.33 um per master with 26 spares used (19.84 um a group in 1.1) | 20.79 um a complete group, none used |
| DRC | clean (47,356 stock-rule markers) | clean (46,571 stock-rule markers) |
| Scan chains | 15 of 936 or 937, one of 668 | 15 of 936 or 937, one of 668 |

The port, insertion and clock-to-pin figures come from the timing report by
path class (`make timing-report`). For release 1.2 it ran on the layout of
run `release-4`'s build, which that release's record found byte for byte
equal to `metal-record`'s; the other 1.2 figures are `metal-record`'s.
Stock-rule markers are counted on the same 80 windows and are not judged.
The 1.2 layout has 26 spares in use and 120 groups; the 2.0 layout's 113
groups come from the same tile rule on its own placement.

### Worst paths by class

Release 1.2's layout (run `release-4`'s build) timed against the 833 ps
constraints missed in six classes. The grade's synthesis and timing repair
closed them by spending SLVT
on the paths that missed; no RTL change was needed. Worst setup at SS, from
the timing report by path class (`runs/29_speed_grade.rst`):

| Class | 1.2 layout at 833 ps | 2.0 layout | SLVT cells on the 2.0 worst path |
|---|---|---|---|
| Edge-insertion loop in the merge | -46.6 ps | +32.0 ps (+38.4 ps at sign-off) | 4 of 23 |
| Rest of the core | -41.2 ps | +54.2 ps | 7 of 21 |
| Clock-gate enables | -32.3 ps | +93.0 ps | 16 of 17 |
| Figure inputs to registers | -29.9 ps | +60.4 ps | 10 of 10 |
| `vio_ready` to registers | -26.8 ps | +77.9 ps | 9 of 10 |
| Reporter queue | -4.0 ps | +86.2 ps | 5 of 16 |
| Registers to violation outputs | +61.9 ps | +113.1 ps | 3 of 5 |
| Into the SRAM macros (estimate) | +399.8 ps | +388.1 ps | 0 of 4 |
| Out of the SRAM macros (estimate) | +486.9 ps | +485.4 ps | 0 of 2 |
| Crossings between the clocks | +276.1 ps | +396.0 ps | 0 of 7 |

## Hand-off views

`make views` builds every view from the final layout, and `make signoff`
builds them before the sign-off run, which proves the committed views equal
to those it built. The integration notes (`doc/integration.rst`) tell a chip
integrator how to place, connect and time the block, and what changes with
the 1.2 GHz grade.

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
and spare map into `views/` for the next commit. The 2.0 LEF abstract equals
release 1.2's byte for byte (`git diff v1.2 -- views/mrc.lef` is empty), so
nothing that an abstract shows moved: outline, pins, pin order and layers,
obstructions, reserved tracks and supply straps. The timing models, the scan
order and the spare map are the grade's own.

## What is open

Nothing is listed in `signoff/pending`. These weaknesses are known:

* Setup keeps 38.4 ps at sign-off, on the insertion loop, and six path
  classes keep less than the 101 ps that a spare NAND2xp5 pair at the 25 um
  reach adds. A metal-only change on those paths needs a nearer spare, shown
  by its own timing, or new base layers (specification, Spare cells and
  decoupling fill).
* Hold at FF keeps 9.1 ps, about 3 to 5 ps after the 4 to 6 ps that flat
  timing of a processor has cost other ASAP7 blocks. The processor's own flat
  timing has not been run. Sign-off reads the SRAM inputs about 4 ps shorter
  than the flow, which the routing stage covers with a 15 ps mend at their
  flops.
* The ECO stage keeps spare flops off the 203 clock leaves (of 740) whose
  registers hold less than 12.5 ps of hold slack, so the longest spare clock
  wire is 35.6 um (21.9 um without the rule). The tile rule gave 113 groups
  on this placement, against 120 on release 1.0's.
* The skew check holds 67.5 ps against 80 ps, and the margin rests on the
  routing stage sizing the SRAM clock buffers again on routed wires.
* The power estimate puts 61.3 mW in the SRAM macros, from their Liberty,
  while the IR analysis takes the specification's 33.6 mW for them. IR,
  power and every path through an SRAM rest on the abstract SRAM views.
* The decoupling capacitance is an estimate from the kit's transistor models
  at TT, because the kit's views give none, and no dynamic IR analysis is run.
* The testbench's protocol checker and its expectations share one decode of
  the error table, written from the Interface document. Transfer sizes 3 to 7
  and a ready held low by another slave are not run in the top-level bench.
* Mutants that survived release 1.1's focused draws lie in its register logic
  (the acknowledge edge detector, the snapshot take and clear flags) and the
  front end's configuration valid. The four equivalent survivors of the
  second draw are settled by assertions checked in simulation, not by proof.
* The scan shift simulation checks each chain's length, continuity and
  inversion, not the order of its flops or capture.
* CI's equivalence of the placed netlist lets an unknown value of the RTL
  match either value. The whole sign-off's equivalence and RTL checks passed
  on the routed netlist.
* Placed instances stay about 16 % above the sized 50,000 at the smallest
  legal `LANES`.
* A sign-off of release 1.2 or earlier at its tag fails the lock check alone,
  because the locked testbench is now release 1.2's folded one (see above).
  Those releases' own verdicts stand in their records.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `mrc`) |
| `tb/` | the self-checking testbench `mrc_tb`, its run list, behavioural models of the macros and kit cells, unit benches |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases (`tests/cases/`, with their generator) and the model's own tests |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macros, manufacturability rules, power grid, scan, placement, clock tree, routing, spare-cell ECO and finishing scripts, and the views |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, skew, routed database, LEF abstract, spare cells), the timing report by path class, the LEF and spare map writers and the layout picture |
| `views/` | the committed hand-off views: LEF abstract, timing models and spare map, each naming the script that wrote it |
| `signoff/` | the sign-off configuration of the 1.2 GHz grade (`mrc_1200.toml`), the specification's limits of both grades and the open items |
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
placed design and the floorplan check with its self-test. Every step runs
even after a failure, and the last line counts them (`N passed, N failed`).
The continuous integration calls `.ci/run`, which installs what is missing and
runs `make test` with `LANES=16` and `THREADS=8`. Each step is also a make
target of its own (`model-test`, `xcheck`, `bench`, `signoff-fast`,
`signoff-mutants`, `place`, `equiv`, `early`, `floorplan-check`,
`check-floorplan-selftest`). `make bench` runs the testbench in Verilator and
`make sim` in the simulator, both at the core period of `design.json`.

`make signoff` rebuilds everything from a clean checkout through the GDS and
the views, runs the whole sign-off and then the project's own checks, and
prints a summary with one line a step. The flow's stages after routing are
`make eco` (the spare groups) and `make final` (fill and final checks).
`make spare-check` checks the spares on the final DEF, and `make
spare-check-selftest` sees it fail a damaged copy and a used spare left off a
usage list. `make timing-report` writes the timing report by path class.
