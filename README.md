# Dipladenia-MRC

Dipladenia-MRC is one channel of a photomask inspection mask rule checker.
Fractured trapezoids arrive on a 128-bit valid/ready stream and are rendered
into rows of 2,048 pixels. Every horizontal, vertical and diagonal run of fill
and of gap is checked against the programmed minimum width and space, and each
violation leaves as a 64-bit record on a second stream. Rules, pixel scale and
counters sit behind a 32-bit AHB-Lite slave, which answers unmapped offsets and
writes to read-only registers with ERROR. The block is SystemVerilog, closed
flat on ASAP7 with eight SRAM macros.

The sources build two parts, chosen by make's `LEVEL`:

| Part | `LEVEL` | `LANES` | `core_clk` at SS | Row time | Outline (die) | Release |
|---|---|---|---|---|---|---|
| 1.2 GHz grade | `mrc_1200` | 16 | 833 ps | 128 cycles, 106.6 ns | 244.08 x 153.36 um, release 1.2's | 2.1 |
| 32-lane part | `mrc_l32` | 32 | 1,000 ps | 64 cycles, 64.0 ns | 254.88 x 159.84 um, its own | 3.0 |

![Routed 32-lane part](doc/layout_picture_l32.png)

The picture shows the routed 32-lane part (signal wires on M2 to M7): the
three direction islands of run-state macros along the north edge with each
direction's lanes in the channel at their west pin edge, the front-end macros
in the west column, the stream pins on the south edge and the AHB-Lite,
clock, reset and scan pins on the west edge. `make layout-picture
LEVEL=mrc_l32` draws it from the final DEF of run `l32-record`, and
`doc/layout_picture.png` shows the 16-lane grade's layout of run `grade21-record`.
`doc/congestion_map_l32.png` is the congestion map of the 32-lane part's
placement (`make congestion-map LEVEL=mrc_l32`, run `l32-place-1`), whose
demand stands at the islands' pin edges.

## Status

**Releases 2.1 (the 1.2 GHz grade, 16 lanes) and 3.0 (the 32-lane part at
1.0 GHz) are commit 0d5ce85, and both parts are signed off.** Run `release-6`
built both from a clean clone of 0d5ce85: `make signoff LEVEL=mrc_l32` gave
SIGNOFF PASS at level `mrc_l32` (29 checks; the lock, not beside the clone yet, was not applicable) and `make signoff LEVEL=mrc_1200`
SIGNOFF PASS at level `mrc_1200` (30 checks), each with every project script
passing, and `signoff run signoff/LEVEL.toml --release` on those builds gave
SIGNOFF PASS at both levels against the release bars, with nothing left out
(`runs/34_releases_2_1_and_3_0.rst`). Before them, run `l32-record` (`make
signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--record` at 9a975de) and run
`grade21-record` (`make signoff LEVEL=mrc_1200 SIGNOFF_ARGS=--record` at
70c30e2) recorded the figures in `runs/signoff.csv`, and the release builds'
layouts are the same byte for byte. Every figure below is one of the two
recording runs' unless the row names another (runs are listed in
`runs/runs.csv`). The commits after 0d5ce85 change records, documents and
one comment of a flow script, after which both parts rebuilt to the same
layouts.

| Release | Commit | What changed | Verdicts |
|---|---|---|---|
| 1.0 | 0f552cc | the block closed at 1.0 GHz with its hand-off views | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-2`) |
| 1.1 | eb80f39 | 120 spare groups placed by an ECO stage after routing, decoupling cells ahead of plain fillers | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-3`) |
| 1.2 | 205896d | AHB-Lite ERROR response and metal revision 0x01 in `ID[15:8]`, made in metal alone on the 1.1 layout | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-4`) |
| 2.0 | f888cac | the 1.2 GHz grade: release 1.2's function from new base layers with `core_clk` at 833 ps, on release 1.2's outline, pins and pin order | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-5`) |
| 2.1 | 0d5ce85 | the 1.2 GHz grade rebuilt with the edge table's marker queue, on the same outline, pins and pin order (the LEF abstract is byte for byte 2.0's) | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-6`) |
| 3.0 | 0d5ce85 | the 32-lane part at 1.0 GHz on an outline of its own, with the same function, pin edges and pin order | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-6`) |

A fresh clone holds no tags, so each build command names its commit. Releases
1.0 to 1.2 build with the 1.0 GHz configuration of their own commit, and 2.0
with the 1.2 GHz one:

```
git checkout 205896d     # release 1.2; eb80f39 for 1.1, 0f552cc for 1.0
make signoff             # build/ must start empty
git checkout f888cac     # release 2.0
make signoff
git checkout 0d5ce85     # releases 2.1 and 3.0
make signoff LEVEL=mrc_1200
make signoff LEVEL=mrc_l32
```

A later metal-only change of the 1.0 GHz grade starts from 205896d, whose
metal stage, usage list and frozen check it extends. The builds at those
commits are as they were, but sign-off's lock check compares a checkout with
the files locked now, which hold release 1.2's testbench in `tb/` and the
limits of the 1.2 GHz grade and the 32-lane part. At 205896d it therefore
fails on `tb/mrc_tb.sv`, `tb/reset_x_tb.sv`, `tb/runs.txt` and the missing
limits files, so a change that starts there takes those files in first.

Figures that rest on the abstract SRAM views (the fakeram Liberty and LEF)
are estimates, and so are the power and IR-drop figures, which take the
macros' power from the specification's assumption (4.8 and 2.4 mW at
1.2 GHz, 4.0 and 2.0 mW at 1.0 GHz, for each 64x256 macro and for the
others).

### Targets against results

| Target | Required | 2.1 (16 lanes, `grade21-record`) | 3.0 (32 lanes, `l32-record`) |
|---|---|---|---|
| Row time | 2,048/`LANES` cycles | 128 cycles, 106.6 ns | 64 cycles, 64.0 ns |
| Pixel word to first record | at most 11 cycles | 4 cycles in every run | 4 cycles in every run |
| Setup at SS, 5 % OCV | met at 833 ps (2.1), 1,000 ps (3.0) | +16.5 ps, TNS 0, both modes | +90.6 ps, TNS 0, both modes |
| Hold at SS and FF | at least +5 ps, both modes | +24.2 ps at SS, +7.6 ps at FF | +20.2 ps at SS, +8.7 ps at FF |
| Stream port budgets | 400 ps in, 450 ps out | figure inputs +15.4 ps, `vio_ready` +71.2 ps, outputs +69.7 ps | figure inputs +138.9 ps, `vio_ready` +151.6 ps, outputs +171.1 ps |
| AHB-Lite port budgets | 2.0 ns in and out | +1,019.1 ps | +1,172.6 ps |
| Starting utilization, aspect | 52 %, 1.6:1, long edge south | 52.55 %, 1.609:1 on release 1.2's outline | 52.20 %, 1.611:1 on its own outline |
| SLVT share | at most 25 % | 0.88 % of instances | 0.54 % of instances |
| Core skew | within 80 ps | 56.9 ps (setup pairs) and 58.3 ps (hold pairs) between related sinks, 67.5 ps spread | 58.2 ps and 58.3 ps between related sinks, 66.7 ps spread |
| Static IR drop (estimate) | 3 % a rail | 1.91 % VDD, 1.89 % VSS | 1.59 % VDD, 1.58 % VSS |
| Clock trunk on M6/M7, padding, reserved tracks | all held | 99.44 % of trunk wire on M6/M7, the rest pin access; no padding or reserved-track violation | 99.44 %, the rest pin access; no padding or reserved-track violation |
| Scan | 16 chains, shift through each | 15 core chains of 947 or 948 flops and one AHB chain of 668, all 16 shift | 15 core chains of 1,143 or 1,144 and one of 668, all 16 shift |
| Spare cells | every design cell within 25 um of a complete group | 116 groups, worst 19.97 um, 2.30 % of the standard cells | 134 groups, worst 20.06 um, 2.23 % |
| Synthesized cells (sign-off's count) | planned 100,000 (2.1), 90,000 (3.0) | 54,066 | 64,627 |

The port slacks come from the timing report by path class (`make
timing-report`) on each signed-off layout, and the skew, SLVT, utilization,
routed-report, scan and spare figures from the project's own checks in the
same runs.

### Release 2.0 against 2.1 and 3.0

| Figure | 2.0 (`grade-record`) | 2.1 (`grade21-record`) | 3.0 (`l32-record`) |
|---|---|---|---|
| Lanes, `core_clk` period | 16, 833 ps | 16, 833 ps | 32, 1,000 ps |
| Row time | 128 cycles, 106.6 ns | 128 cycles, 106.6 ns | 64 cycles, 64.0 ns |
| Pixel word to first record | 4 cycles, 3.3 ns | 4 cycles, 3.3 ns | 4 cycles, 4.0 ns |
| WNS, TNS at SS (sign-off) | +38.4 ps, 0 | +16.5 ps, 0 | +90.6 ps, 0 |
| Worst hold at SS, FF (both modes) | +25.5 ps, +9.1 ps | +24.2 ps, +7.6 ps | +20.2 ps, +8.7 ps |
| Worst setup by port interface at SS: figure inputs, `vio_ready`, stream outputs, AHB-Lite | +60.4, +77.9, +113.1, +1,013.6 ps | +15.4, +71.2, +69.7, +1,019.1 ps | +138.9, +151.6, +171.1, +1,172.6 ps |
| Worst class at SS in the timing report | insertion loop, +32.0 ps | figure inputs, +15.4 ps | insertion loop, +83.3 ps |
| Clock insertion at the flops, SS (earliest, mean, latest) | 246.0, 281.5, 318.3 ps | 237.2, 270.1, 304.8 ps | 248.9, 283.4, 319.3 ps |
| Core skew: setup pairs, hold pairs, spread | 56.5, 58.5, 67.5 ps | 56.9, 58.3, 67.5 ps | 58.2, 58.3, 66.7 ps |
| SLVT share | 4.19 % | 0.88 % | 0.54 % |
| Synthesized cells (sign-off's count) | 51,591 | 54,066 | 64,627 |
| Placed standard cells, spares included | 58,213 | 60,412 (59,020 design, 1,392 spare) | 72,188 (70,580 design, 1,608 spare) |
| Instances without fill | 62,614 | 64,813 | 76,951 |
| Standard-cell area (sign-off's count) | 9,960.2 um2 | 10,210.9 um2 | 12,100.0 um2 |
| Die, starting utilization | 244.08 x 153.36 um, 51.92 % | 244.08 x 153.36 um, 52.55 % | 254.88 x 159.84 um, 52.20 % |
| Global-route overflow: placement estimate, routing | not recorded, 0 | 22 edges, 0 | 15 edges (M6), 0 |
| IR drop on VDD, VSS (estimate) | 1.91 %, 1.89 % | 1.91 %, 1.89 % | 1.59 %, 1.58 % |
| Power at TT on `workload` (estimate) | 72.9 mW, 61.3 mW in the macros | 72.7 mW, 61.0 mW in the macros | 67.5 mW, 51.5 mW in the macros |
| Energy a row (power times row time, estimate) | 7.77 nJ | 7.75 nJ | 4.32 nJ |
| Spare groups, reach | 113, 20.79 um | 116, 19.97 um | 134, 20.06 um |
| DRC | clean (46,571 stock-rule markers, 80 windows) | clean (46,780, 80 windows) | clean (53,081, 84 windows) |
| Scan chains | 15 of 936 or 937, one of 668 | 15 of 947 or 948, one of 668 | 15 of 1,143 or 1,144, one of 668 |
| Mutants (all, control) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 |

Release 2.1 keeps 2.0's function, outline, pins and pin order, and its LEF
abstract is byte for byte 2.0's. It has less setup and FF hold margin than
2.0: the edge table's marker queue changed synthesis (51,591 to 54,066
cells), and on this placement the figure inputs' hold repair sits on the
port net that the opcode's setup path shares (see What is open). The
32-lane part renders a row in 64.0 ns against 106.6 ns, at 93 % of the
grade's power and 56 % of its energy a row (estimates).

## Hand-off views

`make views LEVEL=...` builds every view of a part from its final layout, and
`make signoff` builds them before the sign-off run, which proves the
committed views equal to those it built. The integration notes
(`doc/integration.rst`) tell a chip integrator how to place, connect and time
either part and what changes between them.

| View | 1.2 GHz grade (`mrc_1200`) | 32-lane part (`mrc_l32`) |
|---|---|---|
| GDS | `build/mrc_1200/views/mrc.gds` | `build/mrc_l32/views/mrc.gds` |
| LEF abstract, with pin order and reserved M6/M7 tracks (`make lef-check`) | `views/mrc.lef` | `views/mrc_l32/mrc.lef` |
| Liberty timing models at SS and FF (estimates) | `views/mrc_ss.lib`, `views/mrc_ff.lib` | `views/mrc_l32/mrc_ss.lib`, `views/mrc_l32/mrc_ff.lib` |
| Spare map (instance, master, group, role, place) | `views/mrc_spares.csv` | `views/mrc_l32/mrc_spares.csv` |
| Netlist with scan, scan chain order | `build/mrc_1200/views/mrc.v`, `mrc_scan.chains` | `build/mrc_l32/views/mrc.v`, `mrc_scan.chains` |
| SPEF at SS, TT and FF | `build/mrc_1200/views/mrc_{ss,tt,ff}.spef` | `build/mrc_l32/views/mrc_{ss,tt,ff}.spef` |
| SDC for each mode and corner, stand-alone | `build/mrc_1200/views/mrc_{func,shift}_{ss,tt,ff}.sdc` | `build/mrc_l32/views/mrc_{func,shift}_{ss,tt,ff}.sdc` |

The committed views stand in `views/` for the grade and in `views/mrc_l32/`
for the 32-lane part, and the built ones in `build/LEVEL/views/`. After a
change of the layout, `make views-update LEVEL=...` copies the new LEF,
models and spare map into the committed folder for the next commit.

## What is open

Nothing is listed in `signoff/pending`. These weaknesses are known:

* Release 2.1 keeps +16.5 ps of setup at sign-off, on the figure inputs:
  placement puts back the buffer that setup repair took off `fig_data[127]`,
  and hold repair for the figure slice's gated registers, whose clock at FF
  comes about 30 ps after the ports' reference register, puts a BUFx4 and an
  HB1xp67 (56 ps at SS) on the port net that the opcode's path to the slice's
  ready flop shares. A mend that delays only the slice's registers, as the
  routing stage does for the SRAM inputs, was not built, because it would
  have changed the 32-lane part after its sign-off (`runs/33_routing_and_hold.rst`).
  Most path classes of 2.1 keep less than the 101 ps that a spare NAND2xp5
  pair at the 25 um reach adds, so a metal-only change there needs a nearer
  spare or new base layers.
* Hold at FF keeps 7.6 ps (2.1) and 8.7 ps (3.0) at sign-off, 3 ps or less
  after the 4 to 6 ps that flat timing of a processor has cost other ASAP7
  blocks. The processor's own flat timing has not been run.
* The design review's case D1 (66-cycle rows at frame boundaries of one-row
  frames at 32 lanes) did not occur on the edge table before the marker
  queue: the frame-rate bench keeps 64.00 cycles a row there, because the
  table's bypass takes up the marker's two port cycles. The queue was built
  as asked, and only the bench with the bypass closed shows the difference
  (66 against 64 cycles, run `frame-port`). The frame-rate bench runs at 32
  lanes alone.
* One mutant survives at 32 lanes (29 of 30, above the bar of 26):
  `phase == SORT` stuck at 1 in the merge's `take_lower` select. By reading,
  the pair compare that it then lets through is zero outside the sort
  passes, because keys change only in the clamp step just before them, so
  the mutant changes no output, but this is not proved and no test can catch
  it. The 16-lane draw has no survivor.
* The routing stage keeps a sixth of M4 back instead of a fifth, because one
  M4 gcell edge at a state macro's pin edge stayed a track over the derated
  capacity on the 16-lane part. The commit that made the change says that
  the 32-lane part left one too, but that was with the strip of run
  `strip-1`, not with a fifth.
* The ECO stage lets hold above its 12.5 ps leaf floor pay for the spares'
  clock load down to that floor. It keeps spare flops off the clock leaves
  whose registers hold less than the floor.
* The skew checks hold 67.5 ps (2.1) and 66.7 ps (3.0) against 80 ps, and
  the margin rests on the routing stage sizing the SRAM clock buffers again
  on routed wires.
* The power estimates put 61.0 mW (2.1) and 51.5 mW (3.0) in the SRAM
  macros, from their Liberty, while the IR analyses take the specification's
  33.6 mW and 28.0 mW for them. IR, power and every path through an SRAM rest
  on the abstract SRAM views. The decoupling capacitance is an estimate from
  the kit's transistor models at TT, and no dynamic IR analysis is run.
* The congestion map counts every guide box as a use of each gcell it
  covers and does not subtract the macros' obstructions or the supply
  straps, so it overstates M2 and M3 and shows where demand sits, not how
  much the router sees.
* The frame-rate bench repeats the AHB-Lite driver of the locked top
  testbench, which it cannot share, and the congestion map reads LEF and DEF
  with its own code, as the other checks do.
* Carried over: the testbench's protocol checker and its expectations share
  one decode of the error table, and transfer sizes 3 to 7 and a ready held
  low by another slave are not run in the top-level bench. Mutants that
  survived release 1.1's focused draws lie in its register logic and the
  front end's configuration valid, and four equivalent survivors of its
  second draw are settled by assertions, not by proof. The scan shift
  simulation checks each chain's length, continuity and inversion, not the
  order of its flops or capture. CI's equivalence lets an unknown value of
  the RTL match either value; the whole sign-off's equivalence and RTL checks
  passed on the routed netlists. Placed instances stay above the sized
  50,000 (60,412 standard cells at 16 lanes).

Each part is one flat level, so flat timing across a hierarchy does not
apply.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `mrc`, lane count from `MRC_LANES`) |
| `tb/` | the self-checking testbench `mrc_tb`, its run list, the frame-rate bench, behavioural models of the macros and kit cells, unit benches |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases (`tests/cases/`, with their generator) and the model's own tests |
| `constraints/` | timing constraints by mode (`func`, `shift`), with the level's core period from `CORE_PERIOD_PS` |
| `designs/` | the 32-lane part's design description, written from `design.json` by `scripts/level_design.py` |
| `flow/` | floorplan, pins, macros, manufacturability rules, power grid, scan, placement, clock tree, routing, spare-cell ECO and finishing scripts, and the views |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, skew, routed database, LEF abstract, spare cells), the timing report by path class, the congestion map, the LEF and spare map writers, the bump feed points and the layout picture |
| `views/` | the committed hand-off views of both parts, each naming the script that wrote it |
| `signoff/` | the sign-off configurations of both parts (`mrc_1200.toml`, `mrc_l32.toml`), the specification's limits of every level and the open items |
| `doc/` | specification, interface, design review, integration notes, layout pictures and the congestion map |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions (`tools/README.rst`) |

## Tools

The build needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
OpenROAD, Verilator, KLayout and Python 3 with NumPy. The four tools for
synthesis, place and route, simulation and equivalence are named in
`tools/README.rst`. The project's sign-off is the installed `signoff`
command: the project needs it, and only its SIGNOFF PASS counts as signed
off.

## Running the tests

Run the whole test set from the repository root:

```
make test
```

It first runs the steps on the sources alone: the reference model's tests
and the check that the generated cases in `tests/cases/` match the committed
ones, and the frame-rate bench in Verilator and in the simulator, with its
runs on the earlier edge tables (`make frame-bench-port`). It then runs the
steps of each level for both levels side by side, each on half the threads,
with each line marked by its level: the check of the level's design
description, the four-state reset simulation, the testbench with its
RTL-bound assertions, the sign-off checks on the sources and the testbench,
the mutants, the flow through global placement, the equivalence of the
placed netlist with the RTL, the early sign-off of the placed design and the
floorplan check with its self-test. Every step runs even after a failure,
and the last line counts them (`N passed, N failed`). The continuous
integration calls `.ci/run`, which installs what is missing and runs `make
test THREADS=14`; at the release commit 0d5ce85 it ran 24 steps in 17 minutes 39 seconds, all passing, beside a sign-off run of `release-6`.

Every other target takes `LEVEL` (default `mrc_1200`) and builds in
`build/LEVEL`: `make bench` runs the testbench in Verilator and `make sim` in
the simulator at the level's core period and lane count, `make signoff`
rebuilds everything from a clean checkout through the GDS and the views,
runs the whole sign-off and then the project's own checks and prints a
summary with one line a step. The flow's stages after routing are `make eco`
(the spare groups) and `make final` (fill and final checks). `make
spare-check` checks the spares on the final DEF, `make timing-report` writes
the timing report by path class and `make timing-report-selftest` sees it
stop on a damaged class table.
