# Dipladenia-MRC

Dipladenia-MRC is one channel of a photomask inspection mask rule checker.
Fractured trapezoids arrive on a 128-bit valid/ready stream and are rendered
into rows of 2,048 pixels. Every horizontal, vertical and diagonal run of fill
and of gap is checked against the programmed minimum width and space, and each
violation leaves as a 64-bit record on a second stream. Rules, pixel scale and
counters sit behind a 32-bit AHB-Lite slave. The block is SystemVerilog, closed
flat on ASAP7 at 1.0 GHz with eight SRAM macros, and is sized by its `LANES`
parameter, which is 16 in this design (a row every 128 cycles).

![Placed block](doc/layout_picture.png)

The picture shows the placed block at 16 lanes: the three direction islands of
run-state macros along the north edge, the front-end macros in the west column,
and the cell density of the placement.

## Status

The RTL is frozen at commit d99c558. `make signoff` at commit 5153856 rebuilt
the block from a clean checkout through a routed, scan-stitched GDS, and the
whole sign-off run gave SIGNOFF PASS (29 checks, in both modes). The routed
report, the scan shift simulation, the reset simulation, utilization and SLVT
share pass too. The block is still **not signed off**, because the project's
own core skew check misses its target (see below). Figures that rest on the abstract SRAM
views (the fakeram Liberty and LEF) are estimates, and so are the power and
IR-drop figures, which take the macros' power from the specification's
assumption.

| Target | Required | Measured | Run |
|---|---|---|---|
| Row time | 2,048/`LANES` cycles (128) | 128.00 cycles a row over 135 rows | testbench run `workload`, `make signoff` at 5153856 |
| Pixel word to first record | at most 11 cycles | 4 cycles in every run | testbench, same run |
| Placed instances | about 50,000 | 60,100 placed, 62,513 routed at 16 lanes (75,091 placed at 32) | runs `l16-1`, `clean-3`, `rtl-6` in `runs/runs.csv` |
| Setup at SS, 1.0 GHz, 5 % OCV | met | WNS +131.0 ps, TNS 0, routed and extracted | `make signoff` at 5153856 (`runs/10_signoff_full.rst`) |
| Hold at SS and FF | met | +10.7 ps at SS, +0.5 ps at FF | same run |
| Starting utilization, aspect | 52 %, 1.6:1, long edge south | 52.24 %, 1.609:1, 239.76 x 149.04 um core | same run, own check |
| SLVT share | at most 25 % | 0.70 % of instances | same run, own check |
| Core skew | within 80 ps | **missed**: 151.8 ps, on pairs from a flop to an SRAM clock pin clocked early on purpose, and to clock gates, which sit above their flops in the tree; 44.0 ps over the flops alone | same run, own check; three attempts in `runs/15_skew_attempt.rst` |
| Static IR drop | 3 % a rail | 2.95 % on VDD and on VSS (estimate) | same run (`runs/11_ir_drop.rst`) |
| Clock trunk on M6/M7, padding, reserved tracks | all held | 99.47 % of trunk wire on M6/M7, the rest pin access; no padding or reserved-track violation | same run, routed report |
| Scan | 16 chains, shift through each | 15 core chains of 936 or 937 flops and one AHB chain of 666, all 16 shift | same run, scan shift simulation |

The functional checks run on every landing: the testbench (12 runs, all
passing in Verilator and in the simulator), mutants and coverage. On the
testbench of commit f148ff4 the mutants check caught 30 of 30 on the default
draw and 20 of 20 in control logic (27 of 30 and 19 of 20 on a second draw,
whose survivors are argued, not proved, to be unreachable), and coverage
reached 100 % of lines and branches with no exclusions; both checks passed
again in the whole sign-off at 5153856. The placed netlist is proved
equivalent to the RTL in CI, with an unknown value of the RTL allowed to
match either value (the RTL leaves a few values open, and the stricter
setting gave no answer in 10 minutes). The whole sign-off's own equivalence
and RTL checks passed on the routed netlist.

## What is open

The open items are listed one a row in `signoff/pending`:

* core skew against 80 ps, missed by three attempts: the SRAM clock pins
  are clocked about 140 ps before their flops so that the macros' input hold
  is met by the clock and not by hold buffers in the crowded macro pin
  columns, and with the SRAMs brought within 80 ps the pairs from flops to
  the enables of clock gates, whose clock pins sit above their flops in the
  tree, still reach 149 ps
* the static IR drop passes with little margin (2.95 % against 3 %) since
  the grid's via stacks were spaced for the V6 rule

The block is one flat level, so flat timing across a hierarchy does not apply.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file (top `mrc`) |
| `tb/` | the self-checking testbench `mrc_tb`, its run list, behavioural models of the macros and kit cells, unit benches |
| `model/` | the bit-exact reference model |
| `tests/` | generated test cases (`tests/cases/`, with their generator) and the model's own tests |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, pins, macros, manufacturability rules, power grid, scan, placement, clock tree and routing scripts |
| `scripts/` | the project's own checks (floorplan, utilization, SLVT share, skew, routed database) and the layout picture |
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
`tests/cases/` match the committed ones, then the sign-off checks on the
sources and the testbench, the mutants, the flow through global placement,
the equivalence of the placed netlist with the RTL, the early sign-off of the
placed design and the floorplan check. Every step runs even after a failure,
and the last line counts them (`N passed, N failed`). The continuous
integration calls `.ci/run`, which installs what is missing and runs
`make test` with `LANES=16` and `THREADS=8`. Each step is also a make target
of its own (`model-test`, `signoff-fast`, `signoff-mutants`, `place`, `equiv`,
`early`, `floorplan-check`). `make bench` runs the testbench in Verilator and
`make sim` in the simulator.
