# Fleurance-DCA

Fleurance-DCA assembles the WCDMA HS-SCCH and E-AGCH transmit chips of the
48 cells of a base-station baseband SoC on two antennas. For every cell of a
slot it takes one 72-bit descriptor per channel from the MAC scheduler,
encodes and spreads each channel, adds the channels of the cell into 2,560
chips in 32 lanes and sends them to the TX combiner, four chips per beat on a
256-bit bus. It is a flat block on IHP SG13G2 with ten 256x64 SRAMs, running
at 140 MHz or, in its 160 MHz grade, at 160 MHz, and it is delivered in a
base outline and in a shrink outline that gives up a strip on the north
edge. Release 2.2.1-160 adds a tall outline, with the pins on other edges,
for a derivative chip.

![Base revision, routed](doc/layout_base.png)

## Status

Release 1.0 of both revisions is commit f2a8253. Run r11, `make signoff` with
the release bars (`--release`) on a fresh clone of that commit with nothing
open, gave SIGNOFF PASS for fleurance-base and for fleurance-shrink, and the
project's own checks of both routed layouts and the pin comparison passed.
The revisions are signed off by that verdict alone. The figures below come
from the closing run r10 of commit a69ec86, whose layouts run r11 rebuilt
unchanged. The commits of release 1.1 leave the sources of release 1.0 as
they are, and run r16 rebuilt its layouts byte for byte.

Release 1.1 of both revisions is a metal-only ECO of release 1.0, which
counts descriptors taken while the core is stopped in ERR_DESC and reads the
metal revision 0x01 in ID bits 15:8. It is commit 4d7dada. Run r16, `make
signoff` with the release bars on a fresh clone of that commit with nothing
open, gave SIGNOFF PASS for fleurance-base, fleurance-shrink,
fleurance-base-1.1 and fleurance-shrink-1.1, and the project's own checks of
all four layouts and both pin comparisons passed. It rebuilt the release 1.0
layouts byte for byte. Release 1.1's figures come from run r13, which
recorded them and whose layouts run r16 rebuilt unchanged. Later commits
change only documents and records.

Release 2.0 of both revisions adds a March C- memory test of the ten
slot-buffer SRAMs, run through three new registers, and is laid out again in
release 1.0's outlines, pins and grid; its RTL holds release 1.1's changes
too. Run r18 closed it (commit 6c92083 and the commits after it, which
changed the bench's model, the memory test power run and the make rules):
every check of the sign-off command passed on both revisions, the own checks
of both layouts (9 of 9 each) and the pin comparison passed. Run r20, `make
signoff` with the release bars on a fresh clone of commit d78cda4, gave
SIGNOFF PASS for fleurance-base-2.0 and fleurance-shrink-2.0 (33 passed
each, levels not applicable), and passed the own checks of both layouts,
the pin comparison, the memory test power runs and the byte-for-byte
rebuild of releases 1.0 and 1.1. Run r19 before it had failed only the
record check, whose file then lacked the memory test's length. Run r21 ran
the kit's full rule deck on the same release 2.0 GDS and found no marker.
Run r22 repeated the release run on commit 94b6bff, whose bench plants six
more kinds of memory fault, with the same result and the same layouts.

Release 2.0-160 is release 2.0's 160 MHz grade: the same RTL, function and
registers, with `clk_core` at 6.25 ns and `cfg_clk` at 12.5 ns, placed
and routed again in release 1.0's outlines, pins and grid. Run r23 closed
it on the layouts of commit 5b90788: SIGNOFF PASS for fleurance-base-160 and
fleurance-shrink-160 (32 passed each), the own checks of both layouts (9 of
9 each), the pin comparison and the memory test power runs passed, and the
kit's full rule deck found no marker. The grade's release commit is
a1dfa1c. Run r25, `make signoff` with the release bars on a fresh clone of
it with nothing open, gave SIGNOFF PASS for both revisions (33 passed each,
levels not applicable), passed the own checks of both layouts, the pin
comparison and the memory test power runs, and rebuilt releases 1.0, 1.1
and 2.0 byte for byte. Its layouts equal run r23's. Run r24 had done the
same on commit b2f0b5c, before a change to the grade's floorplan check.

Release 2.1-160 is the 160 MHz grade with its power at the workload brought
under the SoC's 143 mW budget by clock gates in the RTL, a lighter clock
tree and a repair that gives spare slack back: 140.33 mW (base) and
140.57 mW (shrink), from 152.19 and 152.00 mW. Its function, registers, ID,
ports, pins and outlines are release 2.0-160's. Run r26 closed it on the
layouts of commit 071ac5c: SIGNOFF PASS for fleurance-base-2.1-160 and
fleurance-shrink-2.1-160 (32 passed each), the own checks of both layouts
(9 of 9 each), the pin comparison and the memory test power runs passed.
The release commit is 071ac5c. Run r27, `make signoff` with the release
bars on a fresh clone of it with nothing open, gave SIGNOFF PASS for both
revisions (33 passed each, levels not applicable), passed the own checks of
both layouts, the pin comparison and the memory test power runs, and
rebuilt releases 1.0, 1.1, 2.0 and 2.0-160 byte for byte; its layouts equal
run r26's. One deviation stands: a bank's data register holds on
reads, so A_DIN there differs from release 2.0-160's while the macro, which
ignores it, is enabled; `make unit-bank-strict` fails on it, and a data gate
that keeps A_DIN equal measured over the budget (see the power plan,
doc/power_plan.rst). The kit's full rule deck found no marker on the final
GDS of both revisions (run r26).

Release 2.1.1-160 hands off release 2.1-160's layouts, byte for byte, with
Liberty views of the functional mode and of scan shift at every corner,
corrected where the model writer left the derates out of the
clock-to-output arcs and subtracted the clock from the bounded ports'
checks. Run r28 compared them with flat timing of the block in a harness of
kit cells (`make view-compare`): on both revisions, in both modes, at every
corner and with two drivers and loads, all 10,512 pairs of port and check
agree within 3 ps. Run r29 compared the committed views of releases 1.0 and
2.1-160 once and found both faults in them (up to 0.17 ns at the outputs).
The release commit is b958236. Run r30, `make signoff` with the release bars
on a fresh clone of it with nothing open, gave SIGNOFF PASS for
fleurance-base-2.1.1-160 and fleurance-shrink-2.1.1-160 (33 passed each,
levels not applicable), passed the own checks of both layouts, the pin
comparison, the memory test power runs, the comparison of the views on both
revisions, the memory test from an unknown state on both final netlists
and the period check, and rebuilt releases 1.0, 1.1, 2.0, 2.0-160 and
2.1-160 byte for byte. The integration notes now give one clock latency
rule with every release's figures.

Release 2.2-160 gives back 2% of each revision's die: 387 flip-flops that
copied other registers are gone, and both outlines were sized again by the
specification's rules from the smaller scan netlist (837,948 um2, 3.13%
under release 2.1-160's), to 2,924,650 um2 (base) and 2,753,570 um2
(shrink) against goals of 2,930,363 and 2,760,839 um2. Function, registers,
ID, ports, latency and throughput are release 2.1-160's. Run r33 closed it:
SIGNOFF PASS for fleurance-base-2.2-160 and fleurance-shrink-2.2-160 (32
passed each and the record written, levels not applicable), the own checks of both
layouts (9 of 9 each), the pin comparison, the memory test power runs, the
gate duty check, the views' comparison with flat timing (10,512 pairs a
revision within 3 ps) and the memory test from an unknown state on both
final netlists passed, and the kit's full rule deck ran on both final GDS.
One own check fails and stays in as a listed miss: the routed area fell by
77.5% (base) and 83.1% (shrink) of the scan netlist's fall, under the 90%
that `make routed-area` asks (see the release notes). The release commit
is ceb644d. Run r34, `make signoff` with the release bars on a fresh clone
of it with HOME empty, in 93 minutes, gave SIGNOFF PASS for both revisions
(33 passed each, levels not applicable), passed the own checks of both
layouts, the pin comparison and every extra check but the two routed-area
checks, rebuilt releases 1.0 to 2.1-160 byte for byte and release
2.1.1-160's views, ran the earlier releases' function checks, and rebuilt
the committed hand-off files of release 2.2-160 byte for byte. The kit's
full rule deck found no marker on either final GDS (run r33).

Release 2.2.1-160 adds a third revision, tall, of release 2.2-160's
synthesized netlist for a derivative chip whose slot puts the TX combiner to
the south and the MAC scheduler to the north. Its outline is taller than
wide, 1,526.40 x 1,908.90 um (2,913,745 um2 against a goal of
2,940,000 um2), the ten macros stand in one column against the east edge,
and every pin stands on another edge than in release 2.2-160. Function,
registers, ID, ports, latency, throughput, port budgets and the 160 MHz
clocks are release 2.2-160's, whose base and shrink revisions stay as
released. Run r35 compared two macro arrangements at placement. Run r36
closed the revision on the layouts of commit bf51874 with the sign-off
configuration of commit 29d592a. It gave SIGNOFF PASS for
fleurance-tall-2.2.1-160 (32 passed, levels not applicable, record
written), and the own checks of the layout (9 of 9), the gate duty check
(20 of 20 gates), the views' comparison with flat timing (10,512 pairs
within +2.5 / -4.9 ps) and the memory test from an unknown state on the
final netlist (6 of 6 runs) passed. The kit's full rule deck on the final
GDS found no marker in 862 rules. The release commit is 659a5a9. Run r37,
`make signoff` with the release bars on a fresh clone of it with HOME
empty, in 88 minutes, gave SIGNOFF PASS for fleurance-tall-2.2.1-160 (33
passed, levels not applicable), passed the own checks of the layout and
all 20 extra steps, rebuilt releases 1.0 to 2.2-160 byte for byte with the
committed views of releases 2.1.1-160 and 2.2-160, held release 2.2-160's
GDS, netlists and extractions to their sums, and ran the earlier releases'
function checks. Release 2.2-160's routed-area miss stands, listed for each
revision in `signoff/pending`.

The RTL of release 1.0 is frozen at commit 7d1c04c, and release 1.1's changes
are patches in `eco/`, release 2.0's in `release2/`, the 160 MHz grade's
in `grade160/`, release 2.1-160's in `release21/` and release 2.2-160's in
`release22/`; release 2.1.1-160's view and comparison scripts are in
`release211/`, which release 2.2-160 uses too, and the tall revision's
flow and check changes of release 2.2.1-160 are in `release221/`. The
release notes (doc/release_notes.rst) list what each release contains,
its known limitations and what was not run. `runs/` keeps the record of
every run that decided something.

## Targets and results

Figures come from run r10 (commit a69ec86), which `runs/`
describes, unless another run is named. Timing is the sign-off's, with
extracted parasitics, 5% OCV and the specification's uncertainties, in both
modes at the slow, typical and fast corners.

| Target | Limit | Base | Shrink |
|---|---|---|---|
| Die area | 2,950,000 to 3,000,000 um2 base, 2,809,000 to 2,822,000 um2 shrink | 2,990,167 um2 | 2,817,183 um2 |
| Utilization of the scan netlist | 44% base, 48% at most shrink | 43.67% | 47.81% |
| Setup slack, clk_core at 7.1428 ns | 0 ns or more | +0.797 ns | +0.705 ns |
| Hold slack | 0 ns or more | +0.057 ns | +0.052 ns |
| Clock insertion delay, both clocks, slow corner | 3.0 ns at most | 1.91 ns | 1.97 ns |
| Static IR drop per rail | 3% at most | 0.12% | 0.13% |
| DRC (release set) and LVS | no marker | 0, LVS pass | 0, LVS pass |
| DRC with the kit's extra rules | no marker | 0 (run r07; release 1.1: run r17; release 2.0: run r21) | 0 (run r07; release 1.1: run r17; release 2.0: run r21) |
| Workload, 48 cells of 8 channels | 31,088 cycles (1.012 of 30,720) | 30,746 cycles (1.0008) | same netlist |
| First-beat latency | 12 + n cycles | 11 + n | same netlist |
| Line and branch coverage | 90% | 100%, 100% | |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | |
| Cells at LANES = 32 | about 32,000 | 34,560 (synthesis, run r01) | |
| Power at the workload, typical corner | | 133.7 mW | 134.9 mW |
| Spare groups | | 36 (612 cells, 10,386 um2) | 36 |

The core is 2,159.04 x 1,349.46 um in the base revision and gives up 21 rows
(79.38 um) in the shrink. West, east and south pins are the same in both.

Release 1.1 keeps every figure above that the ECO does not touch (run r13).
The picture shows the 18 nets that the ECO routed in the shrink revision over
its placement (`make RELEASE=1.1 eco-picture REVISION=shrink`). The ERR_DESC
patch lies in the band at the bottom, between the take logic on the left and
the register; the ID patch lies beside cfg_regs at the top of the spine. The
long wire up the spine is the sequencer's active net, which the ERR_DESC patch
joins and which was routed again whole, its branch to the STATUS register
included.

![Release 1.1, shrink revision, rerouted nets](doc/eco_shrink.png)


| Target | Limit | Base 1.1 | Shrink 1.1 |
|---|---|---|---|
| Cells added, removed, moved or resized | 0 | 0 | 0 |
| Nets routed again | 18 at most (the ECO plan) | 18 | 18 |
| Masks above Metal5, pins, placement, base layers, clock tree | unchanged | unchanged | unchanged |
| Setup slack | 0 ns or more | +0.797 ns | +0.704 ns |
| Hold slack | 0 ns or more | +0.057 ns | +0.052 ns |
| Worst setup path through the new logic | | +1.639 ns | +1.612 ns |
| Power at the workload, typical corner | | 133.7 mW | 134.9 mW |
| Coverage, mutants (patched RTL) | 90%; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30, 20 of 20 | |

Release 2.0 keeps the outlines and pins of release 1.0 (the sign-off's
frozen check compares them with the release 1.0 DEF). Its figures come from
run r18:

| Target | Limit | Base 2.0 | Shrink 2.0 |
|---|---|---|---|
| Die area | as release 1.0 | 2,990,167 um2 | 2,817,183 um2 |
| Utilization of the scan netlist | 44% base, 48% at most shrink | 43.57% | 47.69% |
| Setup slack | 0 ns or more | +0.594 ns | +0.370 ns |
| Hold slack | 0 ns or more | +0.057 ns | +0.059 ns |
| Clock insertion delay, slow corner, A_BIST_CLK pins counted | 3.0 ns at most | 1.98 ns | 1.76 ns |
| Static IR drop at the workload | 3% at most | 1.91 mV (0.16%) | 1.57 mV (0.13%) |
| Static IR drop during the memory test, one pass | 18 mV per rail | 1.04 mV | 1.06 mV |
| Power at the workload, typical corner | | 132.3 mW | 132.6 mW |
| Power during the memory test, one pass | | 39.1 mW | 38.8 mW |
| Memory test length, all macros, both backgrounds | | 51,244 cycles (0.366 ms) | same netlist |
| Workload, 48 cells of 8 channels | 31,088 cycles | 30,746 cycles | same netlist |

The picture shows the memory test's broadcast nets in the shrink revision
(`make broadcast-picture REVISION=shrink`): from the controller's registers
in the spine, buffer trees run out to the test pins of the ten macros, whose
pin edges face the band and the two channels.

![Release 2.0, shrink revision, broadcast nets](doc/broadcast_shrink.png)

Release 2.0-160, the 160 MHz grade, keeps release 2.0's RTL and release
1.0's outlines and pins. Its figures come from run r23 (layouts of commit
5b90788), and its timing plan (doc/speed_grade_plan.rst) gives each path
class before and after:

| Target | Limit | Base 2.0-160 | Shrink 2.0-160 |
|---|---|---|---|
| Die area | as release 1.0 | 2,990,167 um2 | 2,817,183 um2 |
| Utilization of the scan netlist | 44% base, 48% at most shrink | 43.57% | 47.70% |
| Setup slack, clk_core at 6.25 ns, cfg_clk at 12.5 ns | 0 ns or more | +0.049 ns | +0.113 ns |
| Hold slack | 0 ns or more | +0.055 ns | +0.058 ns |
| Clock insertion delay, slow corner, A_BIST_CLK pins counted | 3.0 ns at most | 1.91 ns | 1.79 ns |
| Static IR drop at the workload | 18 mV per rail (3% locked) | 1.91 mV (0.16%) | 1.77 mV (0.15%) |
| Static IR drop during the memory test, one pass | 18 mV per rail | 1.34 mV | 1.21 mV |
| Power at the workload, typical corner | | 152.2 mW | 152.0 mW |
| Power during the memory test, one pass | | 44.5 mW | 45.0 mW |
| DRC (release set) and LVS | no marker | 0, LVS pass | 0, LVS pass |
| DRC with the kit's extra rules | no marker | 0 (run r23) | 0 (run r23) |
| Workload, 48 cells of 8 channels | 31,088 cycles | 30,746 cycles | same netlist |
| First-beat latency | 12 + n cycles | 11 + n | same netlist |
| Memory test length | | 51,244 cycles (0.320 ms) | same netlist |

![Release 2.0-160, base revision, routed](doc/layout_2.0-160_base.png)

Release 2.1-160 recovers the 160 MHz grade's power. Its figures come from run
r26 (layouts of commit 071ac5c), and its power plan (doc/power_plan.rst)
gives each saving with its cause and cost:

| Target | Limit | Base 2.1-160 | Shrink 2.1-160 |
|---|---|---|---|
| Power at the workload, typical corner | 143 mW at most | 140.33 mW | 140.57 mW |
| Power with the core idle, no cell in flight | | 23.53 mW | 23.28 mW |
| Die area | as release 1.0 | 2,990,167 um2 | 2,817,183 um2 |
| Utilization of the scan netlist | 44% base, 48% at most shrink | 43.65% | 47.78% |
| Setup slack, clk_core at 6.25 ns, cfg_clk at 12.5 ns | 0 ns or more | +0.112 ns | +0.029 ns |
| Hold slack | 0 ns or more | +0.070 ns | +0.058 ns |
| Clock insertion delay, slow corner, A_BIST_CLK pins counted | 3.0 ns at most | 2.08 ns | 1.87 ns |
| Static IR drop at the workload | 18 mV per rail (3% locked) | 1.78 mV | 1.86 mV |
| Static IR drop during the memory test, one pass | 18 mV per rail | 1.09 mV | 1.57 mV |
| Power during the memory test, one pass | | 35.98 mW | 35.77 mW |
| DRC (release set) and LVS | no marker | 0, LVS pass | 0, LVS pass |
| DRC with the kit's extra rules | no marker | 0 (run r26) | 0 (run r26) |
| Workload, 48 cells of 8 channels | 31,088 cycles | 30,746 cycles | same netlist |
| First-beat latency | 12 + n cycles | 11 + n | same netlist |
| Line and branch coverage | 90% | 100%, 99.6% | |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | |

![Release 2.1-160, base revision, routed](doc/layout_2.1-160_base.png)

Release 2.1.1-160 keeps every figure of release 2.1-160 above, its layouts
being the same files. Its views' comparison with flat timing comes from
run r28 (commit a0f2c5c):

| Target | Limit | Base 2.1.1-160 | Shrink 2.1.1-160 |
|---|---|---|---|
| Pairs of port and check timed by one run alone | none, unless listed with a reason | none (10,512 compared) | none (10,512 compared) |
| View slack above flat slack, any port, mode, corner and context | 10 ps at most, or listed | +2.8 ps | +1.7 ps |
| View slack below flat slack | listed in the integration notes beyond 50 ps | −3.0 ps at most, none listed | −2.3 ps at most, none listed |
| Memory test from an unknown state, final netlist beside the RTL | equal cycles and results, nothing unknown | 51,244 cycles, pass, fault found (6 of 6 runs) | same (6 of 6) |

### Release 2.2-160

Figures of run r33 (the layouts of commit 6b1ffa2), by the sign-off and the
own checks; the targets are the 160 MHz grade's, its power budget and the
release's die goals.

| Target | Limit | Base | Shrink |
|---|---|---|---|
| Die area | 2,930,363 um2 base, 2,760,839 um2 shrink at most | 2,924,650 um2 | 2,753,570 um2 |
| Utilization of the scan netlist | 43 to 44% base, 48% at most shrink with no row to spare | 43.71% | 47.95% (48.17% a row less) |
| Scan netlist, against release 2.1-160's 864,984 um2 | 3.5% less aimed at | 837,948 um2 (3.13%) | same netlist |
| Routed standard cells, against release 2.1-160's | fall of 90% of the scan netlist's at least | 952,917 um2, 77.5% (fails) | 952,787 um2, 83.1% (fails) |
| Setup slack, clk_core at 6.25 ns, worst mode and corner | 0 ns or more | +0.046 ns | +0.062 ns |
| Hold slack, slow and fast | 0 ns or more | +0.060 ns | +0.054 ns |
| Clock insertion, slow corner | 3.0 ns at most | 1.99 ns | 1.93 ns |
| Registers from their clock's mean arrival, every corner | 0.3 ns at most | 0.19 ns | 0.15 ns |
| Power at the workload | 143 mW at most | 138.53 mW | 138.85 mW |
| Power and IR during the memory test, one pass (run r34) | 18 mV per rail | 32.39 mW, 0.92 mV | 32.37 mW, 0.83 mV |
| Static IR drop at the workload, worst rail | 18 mV at most | 1.79 mV | 1.37 mV |
| Views against flat timing, 10,512 pairs | 10 ps | +2.5 / -2.9 ps | +2.7 / -3.0 ps |

![Release 2.2-160, base revision, routed](doc/layout_2.2-160_base.png)

### Release 2.2.1-160

Figures of the tall revision by the sign-off and the own checks, on the
layouts of commit bf51874. The targets are the 160 MHz grade's, its power
budget and the tall revision's die goal.

| Target | Limit | Tall | Run |
|---|---|---|---|
| Die area | 2,940,000 um2 at most | 2,913,745 um2 (1,526.40 x 1,908.90 um) | r36 |
| Core height over width | 1.2 to 1.3 | 1.252 | r36 |
| Utilization of the revision's own scan netlist | 43 to 44% | 43.89% (837,912 um2) | r36 |
| Setup slack, clk_core at 6.25 ns, worst mode and corner | 0 ns or more | +0.101 ns (functional, slow) | r36 |
| Hold slack | 0 ns or more | +0.066 ns (fast, both modes) | r36 |
| Crossbar, memory test and SRAM read paths, slow corner | 0 ns or more | +0.059, +0.094, +0.386 ns | r36 |
| Clock insertion, slow corner | 3.0 ns at most | 2.22 ns clk_core, 2.18 ns cfg_clk | r36 |
| Registers from their clock's mean arrival, every corner | 0.3 ns at most | 0.15 ns | r36 |
| Power at the workload | 143 mW at most | 137.74 mW | r36 |
| Static IR drop at the workload, worst rail | 18 mV at most | 1.56 mV (0.13%) | r36 |
| Power and IR during the memory test, one pass | 18 mV per rail | 32.86 mW, 0.82 mV | r36 |
| Views against flat timing, 10,512 pairs | 10 ps | +2.5 / -4.9 ps, no listed miss | r36 |
| Memory test from an unknown state, final netlist beside the RTL | equal cycles and results, nothing unknown | 6 of 6 runs | r36 |
| Clock gate duty at the workload | `release22/gate_duty.txt` | 20 of 20 gates | r36 |
| Router violations, DRC (release set) and LVS | no marker | 0, 0, LVS pass | r36 |
| DRC with the kit's full rule deck | no marker | 0 markers, 862 rules | r36 |
| Workload, 48 cells of 8 channels | 31,088 cycles | 30,746 cycles | r36 |
| Line and branch coverage | 90% | 100%, 99.6% | r36 |
| Mutants caught | 26 of 30, 14 of 20 | 100% | r36 |
| Routed standard cells | | 945,036 um2, 46,211 cells, 4.24 m of wire | r36 |
| Scan chains | | 8, six of 1,167 and two of 1,166 flip-flops | r36 |
| Spare groups | | 38 | r36 |

![Release 2.2.1-160, tall revision, routed](doc/layout_2.2.1-160_tall.png)

## Hand-off views

Each revision's LEF abstract, Liberty views and pin list are committed under
`handoff/REVISION` for release 1.0, and `handoff/RELEASE/REVISION` for the
later ones (1.1, 2.0, 2.0-160, 2.1-160, 2.1.1-160, 2.2-160 and 2.2.1-160,
whose one revision is `tall`), and the sign-off's rebuilt check holds them
equal to the ones that the layout builds. Releases 2.2-160 and 2.2.1-160
also commit both modes' constraints (`fleurance_MODE.sdc`), and build the
GDS (`fleurance.gds.gz`, dates blanked), the final netlist
(`fleurance.v.gz`) and the nominal extraction (`fleurance.spef.gz`) for the
chip. These three are not committed. `make RELEASE=... handoff` writes
them under `build/vRELEASE/REVISION/handoff`, and `make RELEASE=...
handoff-sums` compares them with the sums in `release22/handoff.sha256`
and `release221/handoff.sha256`. Releases 2.1.1-160 to 2.2.1-160 have six
Liberty views a revision, `fleurance_MODE_CORNER.lib` for the functional
mode (`func`) and scan shift (`shift`); the earlier ones have one
functional view per corner. The table's paths are release 1.0's; a later
release's views are built under `build/vRELEASE/REVISION` by the same
targets with `RELEASE=...` (release 2.2.1-160, the default, builds all of
them under `build/v2.2.1-160/tall`; release 2.1.1-160 builds its Liberty
views under `build/v2.1.1-160/REVISION` and takes the rest from release
2.1-160's layouts in `build/v2.1-160/REVISION`). Fleurance-DCA integration
notes (doc/integration.rst) describe how to use them.

| View | Committed | Built | Make target |
|---|---|---|---|
| LEF abstract | `handoff/REVISION/fleurance.lef` | `build/REVISION/handoff/` | `make handoff REVISION=...`, copied by `make handoff-install` |
| Liberty, slow, typical and fast | `handoff/REVISION/fleurance_CORNER.lib` | `build/REVISION/handoff/` | `make handoff`, `make handoff-install` |
| Pin list | `handoff/REVISION/fleurance_pins.txt` | `build/REVISION/handoff/` | `make handoff`, `make handoff-install` |
| GDS | never | `build/REVISION/fleurance.gds` | `make views` |
| Final netlist | never | `build/REVISION/views/fleurance.v` | `make views` |
| SPEF per corner | never | `build/REVISION/views/fleurance_CORNER.spef` | `make views` |
| SDC per mode | never | `build/REVISION/views/fleurance_MODE.sdc` | `make views` |

## Open points

- Release 2.2-160's routed area fell by 77.5% (base) and 83.1% (shrink) of
  its scan netlist's fall, and `make RELEASE=2.2-160 routed-area` fails on
  both (a listed miss, which `signoff/pending` holds as
  `routed-area-2.2-160-base` and `routed-area-2.2-160-shrink`). The
  mapper's single gain register saves 180 flip-flops whose place the
  layout's buffer trees and the accumulate loop's repair partly take (runs
  r32, r33). Its scan netlist fell by 3.13%, under the 3.5% aimed at.

- The tall revision of release 2.2.1-160 keeps +0.059 ns on the crossbar
  and +0.094 ns on the memory test's compare at the slow corner (run r36),
  with the farthest bank register 1.84 to 1.88 mm from the selections in
  the fence. The chip's clock tree keeps a share of 0.91 ns (clk_core) and
  0.85 ns (cfg_clk) at the slow corner, and every pin has moved edge, so a
  chip takes the revision as a new block with its own scan patterns. The routed-area
  check is not run on it, and it has no second revision to compare pins
  with.

- Memory test. Releases 1.0 and 1.1 have none. Release 2.0's March C- test
  covers the arrays, the read-data registers and the drain's selection. Its
  checkerboard's map is read from the kit's netlist and layout of the macro
  (`make sram-map`), with no device-level comparison of the two. The bench
  plants one fault at a time in a macro, so linked faults and couplings
  between bits of one word are not modelled (see the release notes).
- Release 2.1.1-160's views model both modes and agree with flat timing
  (run r28). The views of releases 1.0 to 2.1-160 model the functional mode
  only; those of 1.0 and 2.1-160 read the outputs up to 0.17 ns optimistic
  and the bounded ports' checks without the block's maximum delays (run
  r29), and those of 1.1, 2.0 and 2.0-160 were not compared.
- The IR analysis assumes the chip's TopMetal2 grid given in the integration
  notes (straps every 150 um on each rail).
- LANES = 16 is simulated at RTL only (see below), not laid out or signed off.
- Release 2.1-160's bank data register holds on reads, where release
  2.0-160's loaded the writer's next word: A_DIN differs on reads, which the
  macro ignores, and `make unit-bank-strict` fails on it (a listed miss).
  The shrink's setup margin is +0.029 ns. The four-state gate simulation of
  the memory test runs on both final netlists in release 2.1.1-160's
  sign-off (`make mbist-xcheck-final`).
- The 160 MHz grade closes with small setup margins (+0.049 ns base,
  +0.113 ns shrink), and macro 9 of both revisions leads its read-data
  registers by less than the clock tree stage's 0.5 ns aim (see the release
  notes). The grade's period is typed in its design description and reset
  bench; `make period-check` compares them with the constraints of every
  release.
- The sign-off's levels check has nothing to judge (the block is flat). In
  release 1.0 its frozen and fault checks are N/A too; release 1.1 has a
  frozen table and plants the release 1.0 RTL as a fault, and release 2.0
  freezes release 1.0's block edge and plants a compare that never flags.
- The four cases of the review of the release 1.1 plan that had no directed
  test (rows U7, U12, U13 in part and U14 of the design review) have one in
  the release 2.0 bench, on the release 2.0 RTL. The release 1.1 bench still
  lacks them.
- At 16 lanes, release 2.0 is simulated at RTL only, by the six runs of
  `make bench-lanes16-2.0`; release 2.0's other bench runs are at 32 lanes.

## Using the repository

Every target builds the tall revision of release 2.2.1-160 unless
`RELEASE=1.0`, `RELEASE=1.1`, `RELEASE=2.0`, `RELEASE=2.0-160`,
`RELEASE=2.1-160`, `RELEASE=2.1.1-160` or `RELEASE=2.2-160` is given.
Release 2.2.1-160 has the tall revision alone, so `REVISION=base` and
`REVISION=shrink` need an earlier release. `make tall-STEP` (for example
`make tall-layout`) runs a step of the tall revision whatever release is
given. The sources of each release are kept in this checkout:

| Release | Sources | Built under |
|---|---|---|
| 1.0 | `rtl/`, `model/`, `tb/`, `constraints/`, `flow/`, `checks/` as they are | `build/` |
| 1.1 | Release 1.0's, with the patches of `eco/` applied to a copy | `build/v1.1/` |
| 2.0 | Release 1.1's, with the patches and new files of `release2/` applied to a copy | `build/v2.0/` |
| 2.0-160 | Release 2.0's, with the constraint and flow patches of `grade160/` applied to a copy | `build/v2.0-160/` |
| 2.1-160 | Release 2.0-160's, with the RTL and flow patches of `release21/` applied to a copy | `build/v2.1-160/` |
| 2.1.1-160 | Release 2.1-160's, unchanged; the view and comparison scripts of `release211/` | `build/v2.1-160/`, views and comparison in `build/v2.1.1-160/` |
| 2.2-160 | Release 2.1-160's, with the RTL and flow patches of `release22/` applied to a copy; release 2.1.1-160's view and comparison scripts | `build/v2.2-160/` |
| 2.2.1-160 | Release 2.2-160's sources and synthesized netlist, copied, with the flow patch, floorplan script and check of `release221/`; release 2.2-160's view rules | `build/v2.2.1-160/`, synthesis in `build/v2.2-160/synth/` |

The sources of releases 1.0, 1.1, 2.0, 2.0-160 and 2.1-160 are not changed
by later commits, so each release rebuilds byte for byte from this checkout,
and `make releases-rebuilt` compares the routed DEFs and GDS of releases
1.0 to 2.2-160 with the checksums of their release runs in
`release221/releases.sha256` (`release22/`, `release211/`, `release21/`,
`grade160/` and `release2/releases.sha256` for the earlier release runs).
It also builds the committed views of releases 2.1.1-160 and 2.2-160
again and compares them with the committed ones, and compares release
2.2-160's GDS, netlists and extractions with their sums.

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
sign-off command's lock, design, bench, coverage and mutant checks on the RTL
of release 2.2-160 at 6.25 ns, the testbenches of releases 1.0 and 2.2-160 at
16 lanes, release 2.2-160's unit benches beside release 2.1-160's units, its
clock gates' duty at the workload, the clock periods of every release
against its constraints, the memory test from an unknown state on the RTL,
and for release 2.2-160 synthesis, the outline, the layout of the base
revision through placement, equivalence of the placed netlist with the RTL, the
early sign-off of the placed layout, the floorplan and scan check, the
four-state reset check and the scan shift simulation. For the tall revision
of release 2.2.1-160 it runs the layout through placement, equivalence of
the placed netlist with the RTL, the early sign-off, the floorplan check and
the scan shift through the tall revision's own chains. It also checks the
slot-buffer macro's map, read from the kit's netlist and layout, against
the memory test's checkerboard. It ends with a line `N passed, N failed`
and takes a few minutes.

`make signoff` builds the tall revision of release 2.2.1-160 from a clean
checkout to GDS and the hand-off views, runs the sign-off command on it and
runs the project's own checks of the routed layout. It then runs the power
and IR checks with the memory test as the workload, the gate duty check,
the comparison of the views with flat timing, the memory test from an
unknown state, the hand-off sums and the period check. It rebuilds the
routed DEFs and GDS of releases 1.0 to 2.2-160 and compares their
checksums, builds the committed views of releases 2.1.1-160 and 2.2-160
again, compares release 2.2-160's GDS, netlists and extractions with their
sums, and runs the earlier releases' function checks, lane benches and unit
checks that CI leaves out, release 2.2-160's included.
`make signoff RELEASE=2.2-160`, `RELEASE=2.1.1-160`, `RELEASE=2.1-160`,
`RELEASE=2.0-160`, `RELEASE=2.0`, `RELEASE=1.1` and `RELEASE=1.0` build and
judge an earlier release. Release 2.2-160's run also holds the routed-area
check, and release 1.1's ECO stages (`eco/rewire.tcl` and
`eco/reroute.tcl`) start from the routed release 1.0 databases.
`make signoff SIGNOFF_FLAGS=--release` applies the release bars, and
`make signoff-full-deck REVISION=...` runs the kit's full design rule deck.
Every result lies below `build/`, and a step is redone when the content of its
inputs changes. `make signoff` needs HOME to be set, if only to an empty
folder: the layout extractor that the sign-off runs for LVS crashes at
start-up without it (runs r14 and r15).

| Target | What it builds or checks |
|---|---|
| `make synth` | Release 2.2-160's netlist at `build/v2.2-160/synth/fleurance.v`, which the tall revision copies to `build/v2.2.1-160/synth/` |
| `make layout` | The outline's scan netlist area in `build/v2.2.1-160/outline/`, the tall revision's stages through placement in `build/v2.2.1-160/tall/`, and its scan netlist (`RELEASE=2.2-160 REVISION=base` for release 2.2-160's base revision) |
| `make views` | Routed layout, GDS, LEF, Liberty per corner and per mode and corner, netlist, SPEF, SDC and pin list in `build/v2.2.1-160/tall/views/` |
| `make handoff` | LEF, Liberty per mode and corner, pin list, GDS, netlist, extraction and constraints with their titles in `build/v2.2.1-160/tall/handoff/` |
| `make handoff-sums` | The built GDS, netlist and extraction against `release221/handoff.sha256` (`RELEASE=2.2-160`: `release22/handoff.sha256`) |
| `make view-compare` | The views against flat timing in a harness, both modes, every corner, two contexts; report in `build/v2.2.1-160/tall/compare/` |
| `make scan-shift-tall` | Scan shift simulation through the tall revision's own chains, on its scan netlist |
| `make tall-STEP` | A step of the tall revision from any release, for example `make tall-layout` or `make tall-floorplan-check` |
| `make RELEASE=2.2-160 routed-area REVISION=base` | The routed standard-cell area against the scan netlist's fall from release 2.1-160 |
| `make RELEASE=2.2-160 area-breakdown REVISION=base` | Area by unit and cell class with each unit's setup slack at placement, in `build/v2.2-160/base/area/` (`AREA_FOLDER=build/v2.1-160` for release 2.1-160) |
| `make units-2.2-160` | Release 2.2-160's mapper, drain and writer beside release 2.1-160's, every output in every cycle |
| `make pin-table` | The integration notes' table of every pin of the tall revision with its edge in release 2.2-160, in `doc/pins_2.2.1-160.rst` (`RELEASE=2.2-160` for the table of releases 2.1-160 and 2.2-160) |
| `make RELEASE=2.1.1-160 committed-view-compare COMMITTED_RELEASE=1.0 REVISION=base` | An earlier release's committed functional views against its flat timing, as a record |
| `make mbist-xcheck-final` | The memory test from an unknown state on the final netlist beside the RTL, clean and with a planted fault |
| `make period-check` | Every release's design description against its constraints' clock periods and its benches' |
| `make path-report` | Worst paths and the worst endpoint of each class, both modes at every corner, in `build/v2.2.1-160/tall/reports/` |
| `make RELEASE=2.0 broadcast-picture REVISION=base` | Picture of release 2.0's memory test broadcast nets in `doc/broadcast_base.png` |
| `make mbist-power` | Power and IR with the memory test as the workload |
| `make RELEASE=2.2-160 idle-power REVISION=base` | Power with the core idle, over the register run, which sends no cell |
| `make RELEASE=2.2-160 gate-slack REVISION=base` | Setup and hold slack at every clock gate's enable, in `build/v2.2-160/base/reports/` |
| `make units` | Release 2.1-160's bank (with the writer) and drain beside release 2.0-160's; `make unit-bank-strict` also compares A_DIN on reads and fails |
| `make gate-duty` | Each clock gate's share of clock edges at the workload, and the flip-flops behind it, on the tall revision's copy of release 2.2-160's netlist (`RELEASE=2.2-160` for release 2.2-160's own) |
| `make RELEASE=2.1-160 equiv-units` | The units gated on their own load conditions, proved equal to release 2.0-160's |
| `make signoff` | The tall revision of release 2.2.1-160, sign-off and own checks, its extra checks, the checksums of releases 1.0 to 2.2-160 and the earlier releases' function checks |
| `make signoff RELEASE=2.2-160`, `2.1.1-160`, `2.1-160`, `2.0-160`, `2.0`, `1.1`, `1.0` | Both revisions of an earlier release, sign-off and own checks |
| `make RELEASE=1.0 views REVISION=base` | Release 1.0's layout and views in `build/base/` |
| `make RELEASE=1.1 views REVISION=base` | The release 1.1 ECO and its views in `build/v1.1/base/` |
| `make RELEASE=1.1 eco-paths REVISION=base` | Worst paths through the rewired spare gates |
| `make signoff-function-1.0`, `-1.1`, `-2.0`, `-2.0-160`, `-2.1-160`, `-2.1.1-160`, `-2.2-160` | Function checks of each release's RTL, the last four at 6.25 ns |
| `make bench-lanes16` | The release 1.0 testbench with the top at 16 lanes |
| `make bench-lanes16-2.0` | The release 2.0 testbench with the top at 16 lanes, the memory test included |
| `make bench-lanes16-2.0-160`, `-2.1-160`, `-2.2-160` | The same at the 160 MHz grade's 6.25 ns |
| `make sram-map` | The slot-buffer macro's cell map from the kit's netlist and layout, and the checkerboard on it |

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

`make bench-lanes16-2.0` runs release 2.0's bench at 16 lanes the same way,
under `build/lanes16-2.0/`, with the macro model that plants the memory
test's faults in place of the kit's macro wrapper. Beside the four runs above
it runs the register test and the memory test with planted faults
(`+test=registers`, `+test=mbist +sram_faults`). At commit ad26a6e
it gave the same latency (11 + n) and workload (61,462 cycles) as release 1.0,
ID 0x0002_0010, and a memory test length of 51,244 cycles, as at 32 lanes;
all six runs passed. With the compare that never flags planted in a copy of
the RTL, the memory test run failed with 20 bench errors. CI runs the target.
The script passes each design description's first clock to the bench, so
`make bench-lanes16-2.0-160` runs the same six runs at 6.25 ns; in run r23
all six passed with the same latency and workload.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | Verilog, one module per file, top `fleurance` |
| `model/`, `tb/`, `tests/cases/` | Reference model, self-checking testbench, known-answer cases of the encoder |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Layout stages, from floorplan to finished views |
| `eco/` | Release 1.1: RTL, model and bench patches, ECO stages and their make include |
| `release2/` | Release 2.0: RTL, model, bench, flow and constraint patches, the memory test controller and the bench's macro model, its make include, the broadcast picture and the earlier releases' checksums |
| `grade160/` | Release 2.0-160: constraint and flow patches, design description, make include and the checksums of releases 1.0, 1.1 and 2.0 |
| `release21/` | Release 2.1-160: RTL and flow patches, the flow's gate slack report, faults of the gates, design description, make include and the checksums of releases 1.0, 1.1, 2.0 and 2.0-160 |
| `release211/` | Release 2.1.1-160: the views' scripts per mode and corner, the comparison with flat timing, make include and the checksums of releases 1.0 to 2.1-160 |
| `release22/` | Release 2.2-160: RTL and flow patches, the area, outline, routed-area, pin-table and hand-off scripts, unit benches beside release 2.1-160's units, the fault of the mapper, design description, gate duty table, the routed-area check's reference figures, make include and the checksums of releases 1.0 to 2.1-160 |
| `release221/` | Release 2.2.1-160: the tall revision's flow patch and floorplan script, its pin-table script, design description, faults, make include, the hand-off files' sums and the checksums of releases 1.0 to 2.2-160 |
| `checks/` | Own checks: floorplan and scan targets, clocks, utilization, pins, TopMetal2, scan shift, reset, unit benches and clock gate duty of release 2.1-160, and the power breakdown by class and unit |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, integration notes, design review, release notes and the plans of each release |
| `runs/` | Table of layout runs and a record of each run that decided something |
| `handoff/` | Committed hand-off views of each revision and release, generated by `make handoff` |
| `tools/` | Tool command lines, the synthesis script and hooks |
