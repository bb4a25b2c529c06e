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
| 1.2 GHz grade | `mrc_1200` | 16 | 833 ps | 128 cycles, 106.6 ns | 244.08 x 153.36 um, release 1.2's | 2.4 |
| 32-lane part | `mrc_l32` | 32 | 1,000 ps | 64 cycles, 64.0 ns | 254.88 x 159.84 um, its own | 3.3 |

![Routed 32-lane part](doc/layout_picture_l32.png)

The picture shows the routed 32-lane part of release 3.3 (run
`l33-record`, signal wires on M2 to M7): the three direction islands of
run-state macros along the north edge with each direction's lanes in the
channel at their west pin edge, the front-end macros in the west column, the
stream pins on the south edge and the AHB-Lite, clock, reset and scan pins
on the west edge. `make layout-picture LEVEL=mrc_l32` draws it from the
final DEF, and `doc/layout_picture.png` shows the 16-lane grade's layout of
release 2.4 (run `grade24-record`). `doc/congestion_map_l32.png` is the congestion map
of release 3.0's 32-lane placement (`make congestion-map LEVEL=mrc_l32`, run
`l32-place-1`), whose demand stands at the islands' pin edges.

## Status

**Releases 2.4 (the 1.2 GHz grade, 16 lanes) and 3.3 (the 32-lane part at
1.0 GHz) are commit ff8a412, and both parts are signed off.** Run
`release-9` built each part from a clean clone of ff8a412 with an empty
`build/`: `make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--release` and
`make signoff LEVEL=mrc_1200 SIGNOFF_ARGS=--release` each gave SIGNOFF PASS
(31 checks, `goals`, `faults` and `record` among them; `frozen`, `antenna`
and `levels` not applicable) with every project step passing, and each
build gave its recording run's layout byte for byte.

Releases 2.4 and 3.3 mend two faults of 2.3 and 3.2. A core reset now takes
effect at a rising edge of `core_clk`. `core_rst_n` passes both flops of the
reset synchronizer when it is asserted as when it is released, and
`fig_ready` and `vio_valid` fall just after the second edge that samples it
low, so no word moves at an edge at which the core is in reset (Interface
document, section Resets). The trunk of `ahb_hclk` is held to M6 and M7 in
routing as that of `core_clk` is, and the routed report checks both trees.
Function, ports, pin order, outlines and the LEF abstracts are otherwise
those of 2.3 and 3.2, and `ID` reads as before. `runs/38_releases_2_4_and_3_3.rst`
records the faults, their tests and the runs.

The commits after ff8a412 change tests, documents and records only. They add
the core reset bench (`make reset-bench`), which the testbench lacked:
requests written during a core reset must not show at the ports before the
32nd `core_clk` edge after the release, and a core reset of two edges must
reach `STATUS` at each of twelve phases of the fabric clock. A ready counter that
counts down passed all twelve testbench runs and fails the bench
(`runs/39_core_reset_bench.rst`). The bench and its self-test run in
`make test` and `make signoff` at both levels, and sign-off's `faults`
check plants that counter as `ready_count_down`. Run `release-10` built
each part again from a clean clone of a83d20c with an empty `build/`: `make
signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS at both levels (31 checks,
`faults` 6 of 6) with every project step passing, the core reset bench and
its self-test among them, and both layouts were those of run `release-9`
byte for byte, so every layout figure below still holds. The self-test
was then changed to plant the committed patch, and passed again at both
levels (run `reset-selftest-patch`).

Release 3.2 was the block's first power recovery. Registers that load rarely
are now clocked through a gate a group at a time: the scan array's run
lengths eight lanes at a time and only with a flag of their own, the halves
of each event counter only when they change, and the edge table's entry and
bypass registers only when they load (739bb3c). Function, ports, pin order,
outlines and the LEF abstracts are those of 3.1 and 2.2, and `ID` reads as
before. The power at TT on the testbench's whole `workload` run, by sign-off's
power check (`runs/37_releases_2_3_and_3_2.rst` has the groups by unit,
clock-tree level and register group, the macros' chip-enable duty and the
register load rates):

| Group (mW) | 3.1 | 3.2 | 2.2 | 2.3 |
|---|---|---|---|---|
| Registers | 7.99 | 5.72 | 5.65 | 4.21 |
| Clock tree | 4.26 | 3.75 | 3.66 | 3.15 |
| Clock gates | 0.09 | 0.10 | 0.10 | 0.11 |
| Combinational | 3.30 | 2.63 | 1.92 | 1.64 |
| Repair and hold buffers | 0.83 | 0.88 | 0.53 | 0.49 |
| Logic, `logic_power_mw` (goal at most 14.8 at 32 lanes) | 16.48 | **13.08** | 11.86 | 9.59 |
| Macros, `macro_power_mw` (estimate) | 51.57 | 51.67 | 61.35 | 61.27 |
| `power_mw` (estimate) | 68.05 | 64.75 | 73.21 | 70.86 |

"Before" (3.1 and 2.2) is a clean rebuild of 1432847 at each level, whose
32-lane power equals run `base-power`'s (run `before-activity`); "after" is
run `power-record` at 32 lanes and run `grade23-record` at 16 lanes, whose
layouts the release runs rebuilt byte for byte. The same check on two more
bench runs, as a record (runs `before-activity` and `after-activity`):

| Bench run, figure (mW) | 3.1 | 3.2 | 2.2 | 2.3 |
|---|---|---|---|---|
| `frames`, logic | 5.82 | 4.98 | 6.46 | 5.36 |
| `frames`, `power_mw` | 56.62 | 55.80 | 67.24 | 66.11 |
| `pauses`, logic | 16.47 | 13.08 | 11.85 | 9.59 |
| `pauses`, `power_mw` | 68.04 | 64.75 | 73.21 | 70.86 |

Taken back one at a time at 32 lanes, the run-length groups save 2.50 mW
of the logic and the counters' gates 0.07 mW, although the counters' own
registers draw 0.275 mW less, so the rest of that rebuilt layout moved the
other way. The edge table's gates take 0.15 mW off their registers (run `leave-one-out`, and the run record for the area of each
fix). The SRAM clocks stay ungated, because the abstract views charge a
macro's clock pin on every edge whatever its chip enable does, so a macro
clock gate would lower `power_mw` on paper only.

The 16-lane grade with this RTL routes with a sixth of M2 kept for the
detailed router instead of a fifth, because its first global route left one
M2 gcell edge a track over the derated capacity at a state macro's pin
corner (run `route-1200-power`, cause and figures in the run record).

| Release | Commit | What changed | Verdicts |
|---|---|---|---|
| 1.0 | 0f552cc | the block closed at 1.0 GHz with its hand-off views | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-2`) |
| 1.1 | eb80f39 | 120 spare groups placed by an ECO stage after routing, decoupling cells ahead of plain fillers | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-3`) |
| 1.2 | 205896d | AHB-Lite ERROR response and metal revision 0x01 in `ID[15:8]`, made in metal alone on the 1.1 layout | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-4`) |
| 2.0 | f888cac | the 1.2 GHz grade: release 1.2's function from new base layers with `core_clk` at 833 ps, on release 1.2's outline, pins and pin order | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-5`) |
| 2.1 | 0d5ce85 | the 1.2 GHz grade rebuilt with the edge table's marker queue, on the same outline, pins and pin order (the LEF abstract is byte for byte 2.0's) | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-6`) |
| 3.0 | 0d5ce85 | the 32-lane part at 1.0 GHz on an outline of its own, with the same function, pin edges and pin order | `make signoff` SIGNOFF PASS, `--release` SIGNOFF PASS (run `release-6`) |
| 2.2 | 974519a | the 1.2 GHz grade with the configuration switch fixed and the testbench's gaps closed, from new base layers on the same outline, pins and pin order | `make signoff --release` SIGNOFF PASS (run `release-7`) |
| 3.1 | 974519a | the 32-lane part with the same fix and testbench, from new base layers on the same outline, pins and pin order | `make signoff --release` SIGNOFF PASS (run `release-7`) |
| 2.3 | a58526d | the 1.2 GHz grade from the power recovery's RTL, from new base layers on the same outline, pins and pin order | `make signoff` SIGNOFF PASS (run `plain-8`), `--release` SIGNOFF PASS (run `release-8`) |
| 3.2 | a58526d | the 32-lane part with its logic's power recovered (16.48 to 13.08 mW), from new base layers on the same outline, pins and pin order | `make signoff` SIGNOFF PASS (run `plain-8`), `--release` SIGNOFF PASS (run `release-8`) |
| 2.4 | ff8a412 | the 1.2 GHz grade with the core reset taking effect at a clock edge and the fabric clock's trunk on M6/M7, from new base layers on the same outline, pins and pin order | `make signoff` SIGNOFF PASS (run `grade24-record`), `--release` SIGNOFF PASS (run `release-9`) |
| 3.3 | ff8a412 | the 32-lane part with the same two mends, from new base layers on the same outline, pins and pin order | `--release` SIGNOFF PASS (run `release-9`) |

A fresh clone holds no tags, so each build command names its commit. Releases
1.0 to 1.2 build with the 1.0 GHz configuration of their own commit, 2.0
with the 1.2 GHz one, and 2.1 and 3.0 with both levels of 0d5ce85:

```
git checkout 205896d     # release 1.2; eb80f39 for 1.1, 0f552cc for 1.0
make signoff             # build/ must start empty
git checkout f888cac     # release 2.0
make signoff
git checkout 0d5ce85     # releases 2.1 and 3.0
make signoff LEVEL=mrc_1200
make signoff LEVEL=mrc_l32
git checkout 974519a     # releases 2.2 and 3.1
make signoff LEVEL=mrc_1200 SIGNOFF_ARGS=--release
make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--release
git checkout a58526d     # releases 2.3 and 3.2
make signoff LEVEL=mrc_1200 SIGNOFF_ARGS=--release
make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--release
git checkout ff8a412     # releases 2.4 and 3.3
make signoff LEVEL=mrc_1200 SIGNOFF_ARGS=--release
make signoff LEVEL=mrc_l32 SIGNOFF_ARGS=--release
```

A later metal-only change of the 1.0 GHz grade starts from 205896d, whose
metal stage, usage list and frozen check it extends. The builds at those
commits are as they were, but sign-off's lock check compares a checkout with
the files locked now, which hold the limits of every level alone. At 205896d
it therefore fails on the missing limits files, and a change that starts
there takes them in first.

Figures that rest on the abstract SRAM views (the fakeram Liberty and LEF)
are estimates, and so are the power and IR-drop figures, which take the
macros' power from the specification's assumption (4.8 and 2.4 mW at
1.2 GHz, 4.0 and 2.0 mW at 1.0 GHz, for each 64x256 macro and for the
others).

### Targets against results

| Target | Required | 2.4 (16 lanes, `grade24-record`) | 3.3 (32 lanes, `l33-record`) |
|---|---|---|---|
| Row time | 2,048/`LANES` cycles | 128 cycles, 106.6 ns | 64 cycles, 64.0 ns |
| Pixel word to first record | at most 11 cycles | 4 cycles in every run | 4 cycles in every run |
| Logic power at TT on `workload` | at most 14.8 mW (3.3) | 9.48 mW (no bound) | 12.78 mW |
| Setup at SS, 5 % OCV | met at 833 ps (2.4), 1,000 ps (3.3) | +38.5 ps, TNS 0, both modes | +83.2 ps, TNS 0, both modes |
| Hold at SS and FF | at least +5 ps, both modes | +20.5 ps at SS, +8.8 ps at FF | +26.8 ps at SS, +9.2 ps at FF |
| Stream port budgets | 400 ps in, 450 ps out | figure inputs +42.6 ps, `vio_ready` +35.7 ps, outputs +90.5 ps | figure inputs +155.6 ps, `vio_ready` +151.0 ps, outputs +162.4 ps |
| AHB-Lite port budgets | 2.0 ns in and out | +1,038.3 ps | +1,074.8 ps |
| Starting utilization, aspect | 52 %, 1.6:1, long edge south | 52.53 %, 1.609:1 on release 1.2's outline | 52.62 %, 1.611:1 on its own outline |
| Die area (goals) | 37,300 to 37,500 um2 (2.4), 40,600 to 40,900 um2 (3.3) | 37,432 um2, release 1.2's outline | 40,740.0 um2, release 3.0's outline |
| SLVT share | at most 25 % | 1.50 % of instances | 1.21 % of instances |
| Core skew | within 80 ps | 60.9 ps (setup pairs) and 56.9 ps (hold pairs) between related sinks, 68.3 ps spread | 62.0 ps and 50.9 ps between related sinks, 71.1 ps spread |
| Static IR drop (estimate) | 3 % a rail | 1.90 % VDD, 1.87 % VSS | 1.59 % VDD, 1.58 % VSS |
| `core_clk` trunk on M6/M7 | all trunk wire but pin access | 99.39 % of trunk wire on M6/M7, the rest pin access | 99.39 %, the rest pin access |
| `ahb_hclk` trunk on M6/M7 | all trunk wire but pin access | 99.37 %, the rest pin access | 99.46 %, the rest pin access |
| Padding, reserved tracks | all held | no padding or reserved-track violation | no padding or reserved-track violation |
| Scan | 16 chains, shift through each | 15 core chains of 947 or 948 flops and one AHB chain of 668, all 16 shift with every flop in chain file order | 15 core chains of 1,143 or 1,144 and one of 668, all 16 shift in order |
| Spare cells | every design cell within 25 um of a complete group | 118 groups, worst 19.53 um, 2.36 % of the standard cells | 130 groups, worst 20.15 um, 2.08 % |
| Synthesized cells (sign-off's count) | planned 100,000 (2.4), 90,000 (3.3) | 53,760 | 67,039 |

The port slacks come from the timing report by path class (`make
timing-report`) on each recorded layout, and the skew, SLVT, utilization,
routed-report, scan and spare figures from the project's own checks on the
same layouts. Rebuilt at a58526d, the layouts of 2.3 and 3.2 had 94.79 %
and 95.75 % of the `ahb_hclk` trunk on M6/M7, with three pieces of 15.0 and
12.0 um on M3 to M5 beside its pin (run `trunk-before`).

### Releases 2.3 and 3.2 against 2.4 and 3.3

| Figure | 2.3 (`grade23-record`) | 2.4 (`grade24-record`) | 3.2 (`power-record`) | 3.3 (`l33-record`) |
|---|---|---|---|---|
| WNS, TNS at SS (sign-off) | +43.4 ps, 0 | +38.5 ps, 0 | +63.9 ps, 0 | +83.2 ps, 0 |
| Worst hold at SS, FF (both modes) | +24.0 ps, +9.1 ps | +20.5 ps, +8.8 ps | +22.6 ps, +9.5 ps | +26.8 ps, +9.2 ps |
| Worst setup by port interface at SS: figure inputs, `vio_ready`, stream outputs, AHB-Lite | +89.2, +76.2, +100.9, +1,055.9 ps | +42.6, +35.7, +90.5, +1,038.3 ps | +93.2, +140.6, +195.9, +1,113.7 ps | +155.6, +151.0, +162.4, +1,074.8 ps |
| Worst class at SS in the timing report | insertion loop, +38.0 ps | clock-gate enables, +32.8 ps | clock-gate enables, +48.5 ps | insertion loop, +66.1 ps |
| Clock insertion at the flops, SS (earliest, mean, latest) | 247.6, 286.4, 325.8 ps | 240.5, 273.6, 307.8 ps | 255.9, 292.3, 330.3 ps | 257.9, 292.4, 331.7 ps |
| Core skew: setup pairs, hold pairs, spread | 57.7, 52.6, 67.2 ps | 60.9, 56.9, 68.3 ps | 59.5, 55.2, 67.6 ps | 62.0, 50.9, 71.1 ps |
| SLVT share | 4.19 % | 1.50 % | 0.50 % | 1.21 % |
| Synthesized cells (sign-off's count) | 52,395 | 53,760 | 66,914 | 67,039 |
| Standard-cell area (sign-off's count) | 10,096.6 um2 | 10,197.4 um2 | 12,325.8 um2 | 12,286.3 um2 |
| Wire length | 546,979 um | 518,019 um | 638,510 um | 635,505 um |
| IR drop on VDD, VSS (estimate) | 1.90 %, 1.88 % | 1.90 %, 1.87 % | 1.59 %, 1.58 % | 1.59 %, 1.58 % |
| Power at TT on `workload` (estimate) | 70.86 mW | 70.54 mW | 64.75 mW | 64.33 mW |
| Logic power at TT on `workload` | 9.59 mW | 9.48 mW | 13.08 mW | 12.78 mW |
| Spare groups, reach | 116, 20.44 um | 118, 19.53 um | 131, 19.44 um | 130, 20.15 um |
| DRC | clean (47,032 stock-rule markers, 80 windows) | clean (46,731, 80 windows) | clean (52,163, 84 windows) | clean (51,869, 84 windows) |
| Mutants of the default draw (all, control) | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |

The stream outputs' worst path in both new layouts starts at the reset
synchronizer's second flop, which now gates `vio_valid` as well as
`fig_ready`. The 16-lane part's input margins fell by about 45 ps at the
figure slice's ready flop and the reporter queue's read index, and its
netlist holds 1,365 cells more than 2.3's. Neither was traced, and both
parts keep their budgets.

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

Nothing is listed in `signoff/pending`. The testbench gaps that releases 1.1
to 3.3 carried are closed, each by a check that sign-off's `faults` check
shows failing again on every whole run (`runs/35_releases_2_2_and_3_1.rst`):

| Gap | Closed by | Fault that the testbench of release 2.1 missed |
|---|---|---|
| AHB-Lite expectations shared the protocol checker's decode | a monitor with a decode of its own and a register image, and a sweep of all 1,024 word offsets (run `resets` with `+errors=1`) | `unmapped_okay`: offset 0x294 answers reads of size 4 to 7 with OKAY |
| Transfer sizes 3 to 7 never run | the same sweep at every `ahb_hsize` from 0 to 7 | `size_word_low_bits`: a write of size 6 acts as a word write |
| No ready held low by another slave | a second slave on the bus holding `ahb_hready` low 1 to 6 cycles, fabric resets in a held address phase and in an ERROR | `ready_own`: the slave decodes with its own `ahb_hreadyout` |
| Survivors of the focused draws and of `--seed 3` | `STATUS` and `CONTROL` read in every cycle of an apply and a snapshot with clear, short-run frames in every lane, a frame's last row sent while a configuration waits | the survivors themselves, by hand in copies of the RTL |
| Equivalent survivors settled by assertions | proofs by k-induction (`formal/run_proofs.sh`): the reporter's busy term, the expander's row-number reset and the merge's `take_lower` select are equivalent, and so are four of the survivors that the later draws leave (below) | none needed |
| Scan shift did not check chain order | every flop read by name against the hand-off chain file (`make scan-order-selftest`) | `swapped_scan_flops`: two flops of chain 6 swapped in the chain file |
| Frame-rate bench at 32 lanes alone | the bench at each level's lane count in CI, 128 cycles a row at 16 lanes | `frame_gap_16`: two extra cycles at every frame boundary at 16 lanes |
| The core's ready hold after a core reset never timed at the ports | the core reset bench at each level in CI (`make reset-bench`, `runs/39_core_reset_bench.rst`) | `ready_count_down`: the ready counter counts down, so the core takes requests two cycles after its reset (missed by the testbench of release 2.4 as well) |

The last-row check found a fault in the RTL, which releases 2.2 and 3.1 fix
(runs `last-row-miss` and `last-row-fix`). These weaknesses are known:

* The edge merge's `high_sum` survivor (`g_entry[25].stored[80]` inverted)
  stays open. Its proof rests on an accumulator bound whose induction stayed
  undecided under every engine tried, a 3 h induction and 75 minutes of
  PDR among them, so `formal/run_proofs.sh` ends in FORMAL FAIL, and the mutant changes the key of an absent entry at the
  unit's port, which nothing downstream reads. The edge table's idle
  survivor of release 1.1 is not equivalent (a trace at cycle 4); today's
  draws do not draw it.
* Of the survivors that the `--seed 3` and register-file draws leave, four
  are proved equivalent by the same method: the merge's `take_upper_two`
  term outside the retire phase and its idle with a drop pending, the run
  list's write enable without its reset, and the top level's `cfg_valid`
  stuck at 1. The merge's idle proof assumes that the table head hands out a
  figure's right edge straight after its left edge, which the figure input
  and the table do by reading but no proof shows. The reset synchronizer's
  scan-mode inverter is no longer equivalent since the core reset asserts
  through the synchronizer's flops, and the `resets` run kills it (32 lanes,
  `--seed 3`: 29 of 30 and 16 of 20 in run `l33-seed3`, where 3.2 gave
  28 of 30 and 16 of 20).
  The last, the
  active-configuration clock gate without its reset, is not equivalent at
  the core control's outputs: in the cycle after a reset the frame rows,
  enable and thresholds keep their old values. The proof shows that they
  agree wherever `cfg_valid` is high and that no figure enters while it is
  low. That the merge and the scan array never act on them then is read
  from the RTL, not proved, so this survivor stays open. Every draw passes
  its bars with it (28 of 30 at worst).
* The sweep compares read data with its register image only in the resets
  run, and leaves bits that a handshake or the divider moves out until a
  task has polled for them; `STATUS` bit 4 is never compared there. The
  second slave only answers OKAY, and sizes 3 to 7 use aligned addresses.
* The core reset bench bounds the core's hold after a reset from what the
  ports show, and a hold shortened by one to four cycles still passes it
  (run `reset-bench-probes`). It runs on the RTL alone. Sign-off's
  testbench runs and mutant draws do not include it, so a drawn mutant that
  only this bench kills still counts as a survivor there.
* The unit benches, the event counter's bench and its self-test among them,
  run in `make signoff` at both levels and not in CI. The formal proofs run
  outside CI and take about two hours.
* The scan shift simulation checks chain order, continuity and inversion,
  not capture.
* Not asked in these releases and left open: the 16-lane part's setup
  margin (+38.5 ps at sign-off in 2.4, +43.4 ps in 2.3 and +47.0 ps in
  2.2, against +16.5 ps in 2.1; the change was not traced), its input
  margins (+42.6 and +35.7 ps in 2.4 against +89.2 and +76.2 ps in 2.3,
  not traced), the 2,475 cells of the marker queue at 16 lanes, and the
  edge merge's `high_sum` proof.
* Hold at FF keeps 8.8 ps (2.4) and 9.2 ps (3.3) at sign-off, 3 to
  4 ps after the 4 to 6 ps that flat timing of a processor has cost other
  ASAP7 blocks. The processor's own flat timing has not been run.
* For releases 2.4 and 3.3, only the formal proofs on the units that the
  reset change touches ran again (14 proofs and bad inputs), and only the
  default mutant draw at both levels and `--seed 3` at 32 lanes. The
  16-lane netlist holds 1,365 cells more than 2.3's, which was not traced.
* The power recovery's gains by fix are measured apart at 32 lanes alone, on quick
  layouts that keep a sixth of M3 because two of them overflowed with the
  flow's fifth. The layout without the edge table's gates stopped in the
  scan stitch check, so that fix's 0.15 mW is read from its registers in
  the release layout.
* The 3.2 netlist holds 1,971 cells (132.9 um2) more than 3.1's, while the
  three fixes add 16.2 um2 when each is taken back alone. The rest is
  synthesis moving with the changed netlist and was not traced. Release
  3.3 keeps starting utilization at 52.62 %, in the floorplan window.
* The 16-lane part keeps a sixth of M2 for the detailed router, where the
  32-lane part keeps a fifth. The cause, about 230 nets across the west
  island's north state macro where 2.2 had 145, was read from the placement
  and not removed there.
* The proof of the run-length gate survivor joins its two steps by reading,
  and takes the state macros' read data as equal because their inputs are
  proved equal. The 32-lane reporter step takes about 1,000 s of its
  1,200 s limit on a loaded machine.
* The macro clocks are not gated. The power check's abstract SRAM views
  charge a macro's clock pin on every edge whatever its chip enable does
  (2.7 to 3.5 mW a macro in `power_mw`), so `power_mw` overstates what
  idle macros draw, and a gate there would lower it on paper only.
* The `pauses` bench run gives the `workload` run's power to within
  0.01 mW at both levels, so the second activity rests on `frames` alone.
* The design review's case D1 (66-cycle rows at frame boundaries of one-row
  frames at 32 lanes) did not occur on the edge table before the marker
  queue: the frame-rate bench keeps 64.00 cycles a row there, because the
  table's bypass takes up the marker's two port cycles. Only the bench with
  the bypass closed shows the difference (66 against 64 cycles, run
  `frame-port`).
* The routing stage keeps a sixth of M4 back instead of a fifth, because one
  M4 gcell edge at a state macro's pin edge stayed a track over the derated
  capacity on the 16-lane part. The commit that made the change says that
  the 32-lane part left one too, but that was with the strip of run
  `strip-1`, not with a fifth.
* The ECO stage lets hold above its 12.5 ps leaf floor pay for the spares'
  clock load down to that floor. It keeps spare flops off the clock leaves
  whose registers hold less than the floor.
* The skew margin rests on the routing stage sizing the SRAM clock buffers
  again on routed wires.
* The power estimates take the SRAM macros' power from their Liberty, while
  the IR analyses take the specification's 33.6 mW and 28.0 mW for them. IR,
  power and every path through an SRAM rest on the abstract SRAM views. The
  decoupling capacitance is an estimate from the kit's transistor models at
  TT, and no dynamic IR analysis is run.
* The congestion map counts every guide box as a use of each gcell it
  covers and does not subtract the macros' obstructions or the supply
  straps, so it overstates M2 and M3 and shows where demand sits, not how
  much the router sees.
* The continuous integration's rehearsals at da1af73 and d7cd9a1 took
  30 minutes 21 seconds and 23 minutes 32 seconds, over the 20-minute aim,
  where its own run at 6a9fdd5 took 794 s and a rehearsal at 57c4ea2
  13 minutes 45 seconds. The two new steps take seconds, and the cause of
  the slower rehearsals, the testbench's build and the mutants taking over
  six minutes each, was not traced. The steps were not cut down.
* The frame-rate bench repeats the AHB-Lite driver of the top testbench,
  and the congestion map reads LEF and DEF with its own code, as the other
  checks do.
* Carried over: CI's equivalence lets an unknown value of the RTL match
  either value; the whole sign-off's equivalence and RTL checks passed on
  the routed netlists. Placed instances stay above the sized 50,000.

Each part is one flat level, so flat timing across a hierarchy does not
apply.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `mrc`, lane count from `MRC_LANES`) |
| `tb/` | the self-checking testbench `mrc_tb`, its run list, the frame-rate bench, the core reset bench, behavioural models of the macros and kit cells, unit benches |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases (`tests/cases/`, with their generator), the model's own tests, and the deliberate faults that sign-off's `faults` check plants (`tests/faults/`) |
| `formal/` | proofs of the equivalent mutant survivors, with their harnesses and `run_proofs.sh` |
| `constraints/` | timing constraints by mode (`func`, `shift`), with the level's core period from `CORE_PERIOD_PS` |
| `designs/` | the 32-lane part's design description, written from `design.json` by `scripts/level_design.py` |
| `flow/` | floorplan, pins, macros, manufacturability rules, power grid, scan, placement, clock tree, routing, spare-cell ECO and finishing scripts, and the views |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, skew, routed database, LEF abstract, spare cells), the timing report by path class, the congestion map, the LEF and spare map writers, the bump feed points and the layout picture, the scan order probe and its flop swap, the focused mutant draw and the GDS hash without dates |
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
ones, and the frame-rate bench's runs on the earlier edge tables at 32 lanes
(`make frame-bench-port`). It then runs the steps of each level for both
levels side by side, each on half the threads, with each line marked by its
level: the check of the level's design description, the four-state reset
simulation, the core reset bench and its self-test, the testbench with its
RTL-bound assertions, the frame-rate bench at the level's lane count in
Verilator and in the simulator, the sign-off
checks on the sources and the testbench, the mutants, the flow through
global placement, the equivalence of the placed netlist with the RTL, the
early sign-off of the placed design and the floorplan check with its
self-test. Every step runs even after a failure, and the last line counts
them (`N passed, N failed`). The continuous integration calls `.ci/run`,
which installs what is missing and runs `make test THREADS=14`. At
d7cd9a1, whose steps are those of the head, in a clean clone with an empty
`HOME` and no other run on the machine, it ran 30 steps, all passing, in
23 minutes 32 seconds, over the 20-minute aim (30 minutes 21 seconds at
da1af73). The core reset bench and its self-test took about 4 seconds of
that at each level, and the rest was the steps that 6a9fdd5 already ran,
which the continuous integration's own run at 6a9fdd5 passed in 794 s
(13 minutes 14 seconds) and which a rehearsal ran
in 13 minutes 45 seconds at 57c4ea2.

### What the testbench runs

`make bench` and `make sim` run the twelve runs of `tb/runs.txt` at the
level's lane count: `workload`, `ready_toggle`, `ready_random`, `pauses`,
`dense_records`, `crossed_insert`, `frames`, `rejects`, `one_row_figures`,
`config_midframe`, `discard` and `resets` with `+errors=1`. Every run
compares each record with the reference model, checks the first-record
latency where `vio_ready` is held high, and carries the RTL-bound assertions.
Two monitors judge every AHB-Lite data phase from the pins: the protocol
checker, and a second monitor with a decode of its own and a register image.
The `resets` run ends with the AHB-Lite sweep (every word offset at every
`ahb_hsize`, a second slave holding `ahb_hready` low, fabric resets in a held
address phase and in an ERROR), the traces of `STATUS` and `CONTROL` through
an apply and a snapshot, short-run frames in every lane and a frame's last
row sent while a configuration waits, and last with `core_rst_n` asserted
between clock edges at ten points of the cycle in four port states and once
in scan mode. In every run a monitor flags a change of `fig_ready` or
`vio_valid` between rising edges of `core_clk`, and the ports must be low at
every edge at which the core is in reset. The section Scan and test of the
specification lists what each run checks. Sign-off's `faults` check plants
the five patches of `tests/faults/` and a chain file with two flops swapped,
and needs the testbench, the frame-rate bench, the core reset bench or the
scan shift to fail on each.

Every other target takes `LEVEL` (default `mrc_1200`) and builds in
`build/LEVEL`: `make bench` runs the testbench in Verilator and `make sim` in
the simulator at the level's core period and lane count, `make reset-bench`
runs the core reset bench in the simulator and `make reset-bench-selftest`
sees it fail on the ready counter counting down, `make signoff`
rebuilds everything from a clean checkout through the GDS and the views,
runs the whole sign-off and then the project's own checks and prints a
summary with one line a step. The flow's stages after routing are `make eco`
(the spare groups) and `make final` (fill and final checks). `make
spare-check` checks the spares on the final DEF, `make timing-report` writes
the timing report by path class and `make timing-report-selftest` sees it
stop on a damaged class table. `make scan-shift` and `make
scan-order-selftest` run the scan shift simulation on the routed netlist,
`make unit-bench` the unit benches at the level's lane count, `make
counter-bench-selftest` sees the event counter's bench fail the two
mutants that the draws left in it, and `formal/run_proofs.sh` runs the
proofs of the equivalent mutant survivors (about two hours, outside CI; it
ends in FORMAL FAIL while one proof is undecided).
`scripts/focused_draw.py` writes the configuration of a mutant draw focused
on chosen modules.
