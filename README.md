# Fleurance-DCA

Fleurance-DCA assembles the WCDMA HS-SCCH and E-AGCH transmit chips of the
48 cells of a base-station baseband SoC on two antennas. For every cell of a
slot it takes one 72-bit descriptor per channel from the MAC scheduler,
encodes and spreads each channel, adds the channels of the cell into 2,560
chips in 32 lanes and sends them to the TX combiner, four chips per beat on a
256-bit bus. It is a flat block on IHP SG13G2 with ten 256x64 SRAMs, running
at 140 MHz, and it is delivered in a base outline and in a shrink outline
that gives up a strip on the north edge.

![Base revision, routed](doc/layout_base.png)

## Status

Both revisions are signed off. `make signoff` on a clean clone of commit
9cf9629 (run r06) gave SIGNOFF PASS for fleurance-base and for
fleurance-shrink, and the project's own checks of both routed layouts and the
pin comparison between them passed. The RTL is frozen at commit 7d1c04c: an RTL change from here on needs
a reason from a report, a review or a failing test. `runs/` keeps the record
of every run that decided something. The one mutant that survived run r05 (bit 13
of the overrun counter) is caught since run r06 by a longer overrun test in
the errors run.

## Targets and results

Figures come from the runs named, which `runs/` describes. Timing is at the
slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainties, hold at the slow and the fast corner, both modes.

| Target | Limit | Base | Shrink | Run |
|---|---|---|---|---|
| clk_core setup slack at 7.1428 ns | 0 ns or more | +0.951 ns | +0.839 ns | r05 |
| Hold slack | 0 ns or more | +0.034 ns | +0.052 ns | r05 |
| Clock insertion delay, both clocks | 3.0 ns at most | 1.84 ns | 1.84 ns | r05 |
| Utilization of the scan netlist | 44% base, 48% at most shrink | 43.67% | 47.81% | r02 |
| Static IR drop per rail | 3% at most | 0.16% | 0.11% | r05 |
| DRC and LVS | no marker | 0, LVS pass | 0, LVS pass | r05 |
| Workload, 48 cells of 8 channels | 31,088 cycles (1.012 of 30,720) | 30,746 cycles (1.0008) | same netlist | r05 |
| First-beat latency | 12 + n cycles | 11 + n | same netlist | r05 |
| Line and branch coverage | 90% | 100%, 100% | | r05 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | | r06 |
| Cells at LANES = 32 | about 32,000 | 34,560 | | r01 |
| Power at typical, workload | | 134.1 mW | 135.0 mW | r05 |

The core is 2,159.04 x 1,349.46 um in the base revision and gives up 21 rows
(79.38 um) in the shrink. West, east and south pins are the same in both.

## Using the repository

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench and mutant checks, synthesis, the
layout of the base revision through placement, equivalence of the placed
netlist with the RTL, the early sign-off of the placed layout, the floorplan
and scan check, the four-state reset check and the scan shift simulation,
and it ends with a line `N passed, N failed`. It takes a few minutes.

`make signoff` builds both revisions from a clean checkout to GDS and the
hand-off views, runs the sign-off command on each, runs the project's own
checks of the routed layouts and compares the pins of the two revisions.
Every result lies below `build/`, and a step is redone when the content of its
inputs changes.

| Target | What it builds or checks |
|---|---|
| `make synth` | Netlist at `build/synth/fleurance.v` |
| `make layout REVISION=base` | Stages through placement in `build/base/`, and the scan netlist |
| `make views REVISION=base` | Routed layout, GDS, LEF, Liberty per corner, netlist, SPEF, SDC and pin list in `build/base/views/` |
| `make signoff` | Both revisions, sign-off and own checks |

The project needs the machine's `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs a revision off. Synthesis, layout, simulation
and equivalence run on the tools that `tools/README.rst` names, with their
versions and the step that each runs. OpenROAD draws the pictures, KLayout
merges the GDS, and Verilator lints the RTL. Python 3 and Tcl run the
project's own checks.

## RTL simulation at 16 lanes

The requirements accept the block at 16 lanes as well as at 32. `make
bench-lanes16` compiles the testbench with the top's LANES set to 16 by a
configuration (`checks/fleurance_tb_lanes16.sv`), so neither the bench nor the
RTL is changed, and it runs the smoke, latency, traffic (seed 1) and workload
tests in a simulation each, under `build/lanes16/`. A run passes only when the
bench ends with BENCH PASS and no error, the ID register gives 16 lanes and the
figures below are within their limits. A crash, a run longer than 300 s or a
missing line fails it. CI runs the target, which takes about 15 s of wall time
with the simulator held to four threads.

The figures are from RTL simulation at L = 16 and are not a sign-off. They
were given by `make bench-lanes16` at commit 71a96d0.

| Run | Limit | Result |
|---|---|---|
| smoke | no bench error | pass |
| latency, 18 cells checked | first beat within 12 + n cycles | 11 + n, pass |
| traffic, seed 1 | no bench error, cell time | pass |
| workload, 48 cells of 8 channels | 62,177 cycles (1.012 of 61,440) | 61,462 cycles (1.0004), pass |

## Contents

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file, top `fleurance` |
| `model/`, `tb/`, `tests/cases/` | Reference model, self-checking testbench, known-answer cases of the encoder |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Layout stages, from floorplan to finished views |
| `checks/` | Own checks: floorplan and scan targets, clocks, utilization, pins, TopMetal2, scan shift, reset |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Table of layout runs and a record of each run that decided something |
| `tools/` | Tool command lines, the synthesis script and hooks |
