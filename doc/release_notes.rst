Fleurance-DCA release notes
===========================

Release 2.2.1-160, tall revision of release 2.2-160
---------------------------------------------------

Release 2.2.1-160 lays out release 2.2-160's synthesized netlist a third
time, as the tall revision, for a derivative chip whose slot puts the TX
combiner to the south of the block and the MAC scheduler to the north. Its
die is 1,526.40 um by 1,908.90 um, 2,913,745 um2 against a goal of
2,940,000 um2. Function, registers, ID (0x0002_0020), ports, latency,
throughput, port budgets and the 160 MHz clocks are release 2.2-160's, and
release 2.2-160's base and shrink revisions stay as released. Run r36
closed the tall revision on the layouts of commit bf51874 with the
sign-off configuration of commit 29d592a. It gave SIGNOFF PASS for
fleurance-tall-2.2.1-160 (32 passed, levels not applicable, record
written), and the project's own checks of the layout passed, 9 of 9.
The release commit is 659a5a9. Run r37, ``make signoff`` with the release
bars on a fresh clone of it with HOME empty, took 88 minutes and gave
SIGNOFF PASS for the tall revision (33 passed), passed every own and extra
check, and rebuilt releases 1.0 to 2.2-160 byte for byte.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

- The outline is 1.252 times as high as wide, and every pin stands on
  another edge. The descriptors moved from the west edge to the north, the
  chip bus and its sideband from the east to the south, AXI4-Lite from the
  north to the west, and the clocks, resets, ``slot_strobe``, ``test_mode``,
  ``scan_en`` and the scan chains from the south to the east, where they
  stand in the mouths of the channels between the macros. Fleurance-DCA
  integration notes, section Release 2.2.1-160, table the edges and the
  position of every pin.
- The clocks reach the registers later. ``clk_core`` arrives on average at
  2.09 ns and ``cfg_clk`` at 2.15 ns at the slow corner, so your tree's
  share is 0.91 ns and 0.85 ns, against 1.12 ns and 1.29 ns in release
  2.2-160's base revision. The tree's root crosses ``channel_4``, 784 um,
  from the east pins.
- The scan chains are the tall revision's own: six of 1,167 flip-flops and
  two of 1,166, stitched by location from south to north, with a buffer
  beside each scan pin. The chip's scan patterns must be generated for them.
- The tall revision holds 38 spare groups, named by its own regions
  (``spare_logic_NN``, ``spare_channel_K_NN``, ``spare_cfg_NN``).
- The LEF, the six Liberty views, the pin list and both modes' constraints
  are committed under ``handoff/2.2.1-160/tall``. ``make RELEASE=2.2.1-160
  handoff`` builds the GDS, the final netlist and the nominal extraction,
  which ``make RELEASE=2.2.1-160 handoff-sums`` holds to the sums in
  ``release221/handoff.sha256``.

Other changes
~~~~~~~~~~~~~

- The floorplan stands the ten macros in one column of five back-to-back
  pairs against the east core edge, R0 or MX, with four channels and a
  strip at each end, and fences the selections beside the column at
  mid-height (run r35, Fleurance-DCA design review rows T1 and T2).
- Release 2.2-160's GDS, final netlists and extractions are no longer
  committed under ``handoff/2.2-160``. ``make RELEASE=2.2-160 handoff``
  builds them, and ``make RELEASE=2.2-160 handoff-sums`` compares them with
  ``release22/handoff.sha256``, whose sums are those of the files removed.
- ``signoff/pending`` lists release 2.2-160's routed-area miss for each
  revision, under ``routed-area-2.2-160-base`` and
  ``routed-area-2.2-160-shrink``.
- Release 2.2.1-160 is the default release, and ``make signoff`` is its
  release run. ``make tall-STEP`` runs one step of the tall revision from
  any release.
- CI runs release 2.2-160's checks and the tall revision's placed flow
  (``tall-layout``, ``tall-equiv``, ``tall-early``,
  ``tall-floorplan-check`` and ``tall-scan-shift-tall``). It took 313 to 348 s
  after release 2.2-160 and, with the tall revision's steps, 409 s beside
  the release run r37 and 508 s alone on commit b9cb104, 20 checks passed
  each time.

Figures (run r36)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Tall
     - Release 2.2-160, base (run r33)
   * - Die area (goal)
     - 2,913,745 um2 (2,940,000)
     - 2,924,650 um2 (2,930,363)
   * - Scan netlist, utilization
     - 837,912 um2, 43.89%
     - 837,948 um2, 43.71%
   * - Routed standard cells
     - 945,036 um2
     - 952,917 um2
   * - Setup / hold slack, worst mode and corner
     - +0.101 / +0.066 ns
     - +0.046 / +0.060 ns
   * - ``clk_core`` mean arrival / largest insertion, slow corner
     - 2.09 / 2.22 ns
     - 1.88 / 1.99 ns
   * - Power at the workload (budget 143 mW)
     - 137.74 mW
     - 138.53 mW
   * - Static IR drop at the workload (goal 18 mV)
     - 1.56 mV
     - 1.79 mV
   * - Power and IR drop during the memory test, one pass
     - 32.86 mW, 0.82 mV
     - 32.39 mW, 0.92 mV (run r34)
   * - Views against flat timing, 10,512 pairs
     - +2.5 / −4.9 ps
     - +2.5 / −2.9 ps

The tall revision has 46,211 placed cells and 4.24 m of wire, with no
router violation, no marker of the release rule set and a passing LVS. The
kit's full rule deck on its final GDS found no marker in 862 rules. The workload takes
30,746 cycles, and the bench covers 100% of lines and 99.6% of branches and
catches every mutant. The gate duty check passed 20 of 20 gates on the
revision's copy of the sources, and the memory test from an unknown state
passed 6 of 6 runs on the final netlist.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 2.2-160 stand, and none of its listed misses changes. The
routed-area miss of its base and shrink revisions stays, and
``signoff/pending`` now lists it for each revision. In addition:

- The crossbar and the memory test's compare keep +0.059 ns and +0.094 ns
  at the slow corner in the layout's path report, against +0.257 ns and
  +0.045 ns in release 2.2-160's base revision, because the farthest bank
  register lies 1.84 to 1.88 mm from the selections in the fence.
- Measured from the placed centre of each group, the memory test, the
  writer's row selection and the drain's read counters lie 0.11 to 0.22 mm
  farther from their farthest bank register than in release 2.2-160's base
  revision, and the read counters 1.92 mm from it, 0.02 mm beyond the
  crossbar budget's 1.9 mm (run r36). Their paths meet with the slacks
  above.
- The chip bus keeps its budget of 3.6 ns on the assumption that the TX
  combiner stands across a channel from the block's south edge, as it did
  from the east edge.
- The tall revision cannot stand in for the base or shrink revision, since
  every pin has moved edge.

What was not run
~~~~~~~~~~~~~~~~

- The routed-area check, an own check of release 2.2-160's area recovery,
  is not run on the tall revision.
- No pin comparison. The tall revision has no second revision, and the
  sign-off's frozen check holds its ports alone against the synthesized
  netlist that it starts from.
- Two further macro arrangements were not compared (run r35): a column
  against the west edge, which would put the AXI4-Lite pins behind the
  macros, and single macros with a channel each.

Release 2.2-160, area recovery of the 160 MHz grade
---------------------------------------------------

Release 2.2-160 gives back 2% of each revision's die: 2,924,650 um2 (base)
and 2,753,570 um2 (shrink), against release 2.1-160's 2,990,167 and
2,817,183 um2. Function, registers, ID (0x0002_0020), ports, latency,
throughput, clocks and clock gates are release 2.1-160's. Run r33 closed
both revisions with SIGNOFF PASS at 6.25 ns. Release run r34, ``make
signoff`` with the release bars on a fresh clone of commit ceb644d, signed
off both revisions (SIGNOFF PASS, 33 passed each), passed every own and
extra check but the routed-area check on both revisions, rebuilt releases
1.0 to 2.1-160 byte for byte and ran their function checks.

What changed
~~~~~~~~~~~~

- 387 flip-flops fewer (9,334), each a copy of another register: the
  mapper's sixteen gain and STTD copies became one register each and its 128
  negate bits 32 lane signs and 4 symbol bits; the writer keeps its row, word
  count and write count once a bank pair, and the drain one read count a bank
  pair. The scan netlist is 837,948 um2, 3.13% under release 2.1-160's.
- Both outlines are sized again by the specification's rules from the scan
  netlist's area, which ``release22/checks/outline_size.py`` gives from the
  synthesized netlist before the floorplan: the base core is 2,135.04 um by
  1,334.34 um (43.71%), the shrink 21 rows lower (47.95%). The east edge
  moves 24.00 um west and the north edge 15.12 um south; every pin keeps its
  edge, layer and order (see the integration notes).
- Placement and setup repair give slack beyond the target to area, and the
  route stage repairs again, up to three rounds, where the routes that the
  repair moved still miss setup.
- The hand-off adds the GDS, the final netlist, the nominal extraction and
  both modes' constraints to LEF, the six Liberty views and the pin list.
- ``make routed-area`` compares each revision's routed area with the scan
  netlist's fall; ``make units-2.2-160`` runs the changed units beside
  release 2.1-160's; ``make area-breakdown`` tables area by unit and class.
- CI runs release 2.2-160's function sign-off in place of the six earlier
  releases' function runs, lane benches and unit checks, which run in the
  release run (``make signoff``) instead. CI on release 2.1.1-160's last
  commit, 46f0f1f, took 978 s where it landed and 1,196 s in a run beside
  the release run; on a clean clone of commit ceb644d with an empty HOME it
  took 348 s (15 passed, 0 failed).

Figures (run r33)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrink
   * - Die area (goal)
     - 2,924,650 um2 (2,930,363)
     - 2,753,570 um2 (2,760,839)
   * - Scan netlist, utilization
     - 837,948 um2, 43.71%
     - 837,948 um2, 47.95%
   * - Routed standard cells (release 2.1-160's)
     - 952,917 um2 (973,863)
     - 952,787 um2 (975,264)
   * - Setup / hold slack, worst mode and corner
     - +0.046 / +0.060 ns
     - +0.062 / +0.054 ns
   * - Power at the workload (budget 143 mW)
     - 138.53 mW
     - 138.85 mW
   * - Static IR drop at the workload (goal 18 mV)
     - 1.79 mV
     - 1.37 mV
   * - ``clk_core`` insertion, slow corner
     - 1.99 ns
     - 1.93 ns

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 2.1.1-160 stand. In addition:

- The routed area fell by 20,945 um2 (base) and 22,477 um2 (shrink), 77.5%
  and 83.1% of the scan netlist's fall of 27,036 um2, so ``make
  routed-area`` fails on both revisions and stays in as a listed miss: the
  layout puts buffer trees on the single gain register's nets and repairs
  the accumulate loop that they reach later (runs r32 and r33). Counted at
  the smaller of its scan and routed savings, the release saves 2.2% and
  2.3% of standard-cell area.
- The scan netlist's fall is 3.13%, under the 3.5% aimed at; the shrink
  meets its goal with 703 um2 of scan netlist to spare.
- The layout's routed area moved by up to 8,000 um2 between settings with
  the same netlist (run r32), so one layout's area figure carries that
  spread.

Release 2.1.1-160, hand-off views of both modes
-----------------------------------------------

Release 2.1.1-160 hands off release 2.1-160's layouts, byte for byte, with
Liberty views of the functional mode and of scan shift at each corner,
compared with flat timing of the block at every port. RTL, constraints, the
flow up to GDS, function, ID (0x0002_0020), power and every other view are
release 2.1-160's. Run r28 compared the views with flat timing on both
revisions, and release run r30, ``make signoff`` with the release bars on a
fresh clone of commit b958236, signed off both revisions (SIGNOFF PASS, 33
passed each), passed the own checks, the pin comparison, the memory test
power runs, the views' comparison, the memory test from an unknown state on
both final netlists and the period check, and rebuilt releases 1.0, 1.1,
2.0, 2.0-160 and 2.1-160 byte for byte.

What changed
~~~~~~~~~~~~

- Six Liberty views per revision, ``fleurance_MODE_CORNER.lib`` for the
  functional mode and scan shift at slow, typical and fast, in
  ``handoff/2.1.1-160/REVISION`` beside the LEF and pin list (equal to
  release 2.1-160's apart from their title lines).
- The views' clock-to-output arcs carry the block's 5% derates, which the
  model writer had left out (release 2.1-160's views read up to 0.17 ns
  optimistic there), and the checks of the resets and of the functional
  ``scan_in`` hold the block's maximum delays without the clock's
  insertion.
- ``make view-compare REVISION=...`` times a harness of kit cells with the
  block as its views and flat, in two driver and load contexts: on both
  revisions all 10,512 pairs of port and check agree within 3 ps.
- The integration notes give one clock latency rule for every release;
  the release 2.1-160 section had given the chip's share from the largest
  insertion (0.92 and 1.13 ns) instead of the mean arrival (1.09 and
  1.27 ns).
- The memory test now also runs four-state on both final netlists from an
  unknown state (``make mbist-xcheck-final``), and every release's design
  description is compared with its constraints' clock periods (``make
  period-check``).

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 2.1-160 stand, apart from the four-state simulation of the
memory test, which now runs. In addition:

- The views do not scale the clock tree's own figures
  (``min_clock_tree_path``, ``max_clock_tree_path``); the mean arrivals in
  the integration notes are the ones to balance to.
- The views of releases 1.0 to 2.1-160 keep the two faults that the
  comparison found in release 1.0's and release 2.1-160's (run r29); those
  of releases 1.1, 2.0 and 2.0-160 were not compared.
- The comparison's flat run takes the block's own constraints for its
  ports, but not the block's internal exception on ``A_BIST_EN``, which no
  port reaches.

Release 2.1-160, power recovery of the 160 MHz grade
----------------------------------------------------

Release 2.1-160 is the 160 MHz grade with its power at the workload brought
under the SoC's budget of 143 mW: 140.33 mW (base) and 140.57 mW (shrink),
from 152.19 and 152.00 mW in release 2.0-160. It keeps release 2.0-160's
function cycle for cycle at every port, its registers, ID (0x0002_0020),
clocks, outlines, pins and limits, and both revisions are placed and routed
again. Run r26 closed both revisions on the layouts of commit 071ac5c, and
release run r27, ``make signoff`` with the release bars on a fresh clone of
that commit, signed off both revisions (SIGNOFF PASS, 33 passed each),
passed the own checks, the pin comparison and the memory test power runs,
and rebuilt releases 1.0, 1.1, 2.0 and 2.0-160 byte for byte, with layouts
equal to run r26's. The kit's full rule deck found no marker on the final
GDS of either revision (run r26).

What changed
~~~~~~~~~~~~

- Clock gates in the RTL. A bank's write data register loads only while
  the writer holds words for the bank, and a skid entry of the drain only
  with a beat that goes to the skid. Eight more gates clock the memory
  test, the error counters, the configuration registers, the intake's skid
  word and the sequencer's waiting cell on the conditions under which they
  already load.
- The clock tree: cluster drivers from ``buf_2`` and ``buf_4``, levels and
  roots from ``buf_4`` and ``buf_8``, and a slew aim of 0.15 ns.
- The repair gives spare setup slack back as power after each setup repair.
- Nothing at the ports in cycles: first beat 11 + n cycles after a cell's
  last descriptor, 30,746 cycles for a slot of 48 cells of 8 channels, and
  51,244 cycles for the memory test.
- The layouts, and with them every view.

How it was made
~~~~~~~~~~~~~~~

Fleurance-DCA 160 MHz power recovery plan gives each saving with its cause,
fix and cost, and its review is in Fleurance-DCA design review (rows P1 to
P5, Y1 to Y6 and H1). The gates on existing load conditions are proved
equal to release 2.0-160's units (``make equiv-units``). The two gates on
new load conditions are covered by unit benches beside release 2.0-160's
units (``make units``), and every new gate's share of clock edges at the
workload and its flip-flop count are held by ``make gate-duty``.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Power at the workload, typical corner (release 2.0-160 in brackets)
     - 140.33 mW (152.19 mW)
     - 140.57 mW (152.00 mW)
   * - Power with the core idle, no cell in flight
     - 23.53 mW (31.25 mW)
     - 23.28 mW (31.68 mW)
   * - Setup slack, worst mode and corner
     - +0.112 ns (+0.049 ns)
     - +0.029 ns (+0.113 ns)
   * - Hold slack, worst mode and corner
     - +0.070 ns (+0.055 ns)
     - +0.058 ns (+0.058 ns)
   * - clk_core insertion, slow corner (limit 3.0 ns)
     - 2.076 ns
     - 1.874 ns
   * - Scan netlist, utilization (limit 44%, 48% at most)
     - 43.65%
     - 47.78%
   * - Static IR drop at the workload, worst rail (share 18 mV)
     - 1.78 mV
     - 1.86 mV
   * - Power and IR drop during the memory test, one pass
     - 35.98 mW, 1.09 mV
     - 35.77 mW, 1.57 mV
   * - Routed standard-cell area
     - 973,863 um2
     - 975,264 um2

Figures are those of run r26.

The committed hand-off views are in ``handoff/2.1-160/REVISION``. The pin
lists equal release 2.0-160's apart from their title lines; the LEF
abstracts differ in their antenna figures and the Liberty views in their
timing tables.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 2.0-160 stand, apart from its setup margin. In addition:

- On a read, a bank's A_DIN may differ from release 2.0-160's, since the
  data register now holds after the writer's last word for the bank. The
  macro ignores A_DIN on a read and the read data are equal, but the rule
  that every macro input equals release 2.0-160's while A_MEN is high does
  not hold: ``make unit-bank-strict`` fails on it. A data gate that keeps
  the rule was measured over the budget on both revisions.
- The shrink's setup margin at sign-off is +0.029 ns at the slow corner,
  and the skid entries' gate enable, which comes from ``chip_ready``, keeps
  0.061 ns on the flow's own timing.
- The memory test's four-state gate simulation was not repeated after the
  stage gate was removed (release 2.1.1-160 runs it).

Release 2.0-160, the 160 MHz grade
----------------------------------

Release 2.0-160 is release 2.0 closed for the SoC's faster grade, with
``clk_core`` at 160 MHz (6.25 ns) and ``cfg_clk`` at 80 MHz (12.5 ns). It
keeps release 2.0's RTL, function, registers and ID (0x0002_0020), and
both revisions are placed and routed again in release 1.0's outlines, pins
and grid. Run r23 closed both revisions on the layouts of commit 5b90788:
every check of the sign-off command passed (SIGNOFF PASS, 32 passed each),
with the own checks, the pin comparison and the memory test power runs, and
the kit's full rule deck found no marker. Release run r25, ``make signoff``
with the release bars on a fresh clone of commit a1dfa1c, signed off both
revisions (SIGNOFF PASS, 33 passed each), passed the own checks, the pin
comparison and the memory test power runs, and rebuilt releases 1.0, 1.1
and 2.0 byte for byte, with layouts equal to run r23's. Run r24 had done
the same on commit b2f0b5c.

What changed
~~~~~~~~~~~~

- The clocks: ``clk_core`` 6.25 ns and ``cfg_clk`` 12.5 ns, still divided
  by two at the chip top and synchronous. Scan shift stays at 50 MHz.
- Nothing at the ports in cycles: the first beat comes 11 + n cycles after
  a cell's last descriptor, a slot of 48 cells of 8 channels takes 30,746
  cycles and a memory test 51,244 cycles (0.320 ms). The port budgets keep
  their figures in ns, so they take a larger share of the cycle.
- The layouts, and with them every view. The clock latencies that a chip
  balances to are new (Fleurance-DCA integration notes, section 160 MHz
  grade).

How it was made
~~~~~~~~~~~~~~~

Fleurance-DCA 160 MHz speed grade timing plan gives each path class at
6.25 ns before and after, with its cause and fix, and the bounds derived
from the period. Its review is in Fleurance-DCA design review (rows G1 to
G5 and W1 to W13). No RTL changes. The flow repairs at the grade's clock,
and the clock tree stage clocks each SRAM ahead of its read-data registers
through its bank's read gate where the branch walk of release 2.0 leaves
the lead short, since the read path's clock to output (5.55 ns with the
derate at the slow corner) and setup leave nothing of 6.04 ns otherwise.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Die area (unchanged from release 1.0)
     - 2,990,167 um2
     - 2,817,183 um2
   * - Scan netlist, utilization (limit 44%, 48% at most)
     - 43.57%
     - 47.70%
   * - Setup slack, worst mode and corner (release 2.0 at 140 MHz in brackets)
     - +0.049 ns (+0.594 ns)
     - +0.113 ns (+0.370 ns)
   * - Hold slack, worst mode and corner
     - +0.055 ns (+0.057 ns)
     - +0.058 ns (+0.059 ns)
   * - Clock insertion, slow corner (limit 3.0 ns)
     - 1.91 ns
     - 1.79 ns
   * - Power at the workload, typical corner
     - 152.2 mW (132.3 mW)
     - 152.0 mW (132.6 mW)
   * - Static IR drop at the workload, worst rail (share 18 mV)
     - 1.91 mV
     - 1.77 mV
   * - Power and IR drop during the memory test, one pass
     - 44.5 mW, 1.34 mV
     - 45.0 mW, 1.21 mV
   * - Routed standard-cell area
     - 995,033 um2
     - 996,621 um2

Figures are those of run r23.

The committed hand-off views of the grade are in ``handoff/2.0-160/REVISION``.
The pin lists equal release 2.0's apart from their title lines; the LEF
abstracts differ in their antenna figures and the Liberty views in their
timing tables.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 2.0 stand. In addition:

- Two macros (9 in both revisions) lead their read-data registers by less
  than the clock tree stage's aim of 0.5 ns (0.24 and 0.10 ns on the
  stage's estimate), since no level of their branch gains within the
  tree's edge aim. Their read paths still keep 0.44 ns (base) and
  0.29 ns (shrink) at sign-off's slow corner.
- The design description and the reset four-state bench type the grade's
  period rather than computing it from the constraints. Each bench prints
  the period it ran at, but no check compares it with the constraints.
- The grade's setup margin at sign-off is small: +0.049 ns (base) and
  +0.113 ns (shrink) at the slow corner, on the drain's issue logic. The
  ECO's repair stopped short of its 0.05 ns margin there.
- At LANES = 16 the grade is simulated at RTL only, at 6.25 ns (``make
  bench-lanes16-2.0-160``), and not laid out.

Release 2.0
-----------

Release 2.0 adds a memory test of the slot buffer's ten SRAMs and is laid out
again in both revisions, in the outlines, pins and grid of release 1.0. Its
RTL also holds release 1.1's two changes. Run r18 closed both revisions:
every check of the sign-off command passed, in the layout run and in the
function checks run again on the final bench. Release run r20, ``make
signoff`` with the release bars on a fresh clone of commit d78cda4, signed
off both revisions (SIGNOFF PASS, 33 passed each), and passed the own
checks, the pin comparison, the memory test power runs and the rebuild of
releases 1.0 and 1.1. Run r21 ran the kit's full rule deck (862 rules) on
the same GDS and found no marker. Release run r22 repeated it on commit
94b6bff, with the memory test bench's added fault kinds, and passed with
the same layouts.

What changed
~~~~~~~~~~~~

- A March C- memory test controller tests the ten macros through their test
  ports, one at a time, with a solid and a checkerboard background, at
  ``clk_core`` speed. Software or a tester runs it through three new
  registers, MBIST_CTRL (0x20), MBIST_STATUS (0x24) and MBIST_FAIL (0x28).
  A full test takes 51,244 cycles, 0.366 ms at 140 MHz. Fleurance-DCA
  interface, section Memory test, gives the registers and the exact edges.
- ID reads 0x0002_0020 (bits 31:16 give the base-layer release, 0x0002).
- ERR_DESC counts descriptors taken while the core is stopped, and ID
  carries the metal revision field, as in release 1.1.
- Nothing else changes at the ports or in the other registers. During a test
  the core ignores the slot strobe and stays stopped.

How it was made
~~~~~~~~~~~~~~~

Fleurance-DCA release 2.0 memory test plan gives the design, its review is
in Fleurance-DCA design review (rows V1 onward), and the run record named
below gives the figures. The controller added about 10,500 um2 to the scan
netlist. Four changes in existing units took out 196 flip-flops, without a
change of function, so that the scan netlist stays within the locked
outlines: the symbol mapper keeps one STTD bit per lane pair instead of a
second copy of the gain, and one valid register instead of sixteen, the
channel encoder keeps the RNTI in coder bits that part 1 leaves at zero, and
the sequencer drops two parity registers that another register already
holds.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Die area (unchanged from release 1.0)
     - 2,990,167 um2
     - 2,817,183 um2
   * - Scan netlist, standard cells (release 1.0: 865,462 um2)
     - 863,444 um2, 43.57%
     - 863,444 um2, 47.69%
   * - Flip-flops (release 1.0: 9,822)
     - 9,721
     - 9,721
   * - Setup slack, worst mode and corner (release 1.0 in brackets)
     - +0.594 ns (+0.797 ns)
     - +0.370 ns (+0.705 ns)
   * - Hold slack, worst mode and corner (release 1.0 in brackets)
     - +0.057 ns (+0.057 ns)
     - +0.059 ns (+0.052 ns)
   * - Power at the workload, typical corner (release 1.0 in brackets)
     - 132.3 mW (133.7 mW)
     - 132.6 mW (134.9 mW)
   * - Static IR drop at the workload
     - 1.91 mV (0.16%)
     - 1.57 mV (0.13%)
   * - Memory test length, all macros, both backgrounds
     - 51,244 cycles
     - 51,244 cycles

Figures are those of run r18. During the memory test the block draws
39.1 mW (base) and 38.8 mW (shrink) over a pass in which one macro takes an
access in every cycle, and the static IR drop is 1.04 mV and 1.06 mV, within
the block's share of 18 mV per rail.

The committed hand-off views of release 2.0 are in ``handoff/2.0/REVISION``.
The LEF abstract and the pin list equal those of release 1.0 apart from
their title lines, and the Liberty views differ in their timing tables.
Fleurance-DCA integration notes, section Memory test, say how a chip runs
the test and what it must take again.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0 stand, except the memory test, which release 2.0
adds. In addition:

- The checkerboard's map of the macro (Fleurance-DCA specification, section
  Memory test) is read from the kit's netlist and layout of the macro by
  ``make sram-map``, whose netlist trace holds the clock phases of a write
  and takes registers as loaded. The layout is tied to the netlist through
  its labels on the extracted metal, and no device-level comparison of the
  two was run. The datasheet's mirror below bit 12 and its inverted row
  order are not in the macro.
- The memory test covers the arrays, the read-data registers and the drain's
  selection. It does not cover data retention, linked or pattern-sensitive
  faults, faults seen only above ``clk_core`` speed, or the macros'
  functional input path ahead of their internal port select.
- The bench plants stuck-at, transition, idempotent, inversion and state
  coupling faults between neighbouring cells, and three kinds of decoder
  fault (an address remapped onto another word, an address with no word and
  an address with two words). It plants one fault in a macro at a time, so
  linked faults are not modelled, and its fault table cannot express a
  coupling between two bits of one word. A coupling fault that only the
  last element finds at the last word of a pass is not planted.
- A read that returns an unknown value does not flag a failure in RTL
  simulation, because the compare treats an unknown mismatch as no mismatch.
  Silicon reads have no unknown values, but the bench cannot show a fault
  model whose read would return one.
- The bench's reference for an address with no word assumes that the
  macro's output starts the pass at 0, as a full pass leaves it. The bench
  checks this for its own cases only.
- No simulation shifts with ``test_mode`` at 0 and ``scan_en`` at 1, which
  the scan protocol never uses. After a scan test the chip must leave test
  mode with both resets applied, as Fleurance-DCA interface, section Test
  mode, gives.
- At LANES = 16, release 2.0 is simulated at RTL only (``make
  bench-lanes16-2.0``: smoke, latency, traffic, workload, registers and the
  memory test with planted faults, all passing), and not laid out.

Release 1.1
-----------

Release 1.1 is a metal-only change of release 1.0 in both revisions, made
by an ECO on each revision's routed 1.0 database. It is commit 4d7dada, and
run r16, ``make signoff`` with the release bars on a fresh clone of it,
built and judged release 1.0 and release 1.1 of both revisions: SIGNOFF PASS
for fleurance-base, fleurance-shrink, fleurance-base-1.1 and
fleurance-shrink-1.1, with the project's own checks of all four layouts and
both pin comparisons passing. It took 54 minutes. Run r13 recorded the
figures that the release run holds release 1.1 to.

What changed
~~~~~~~~~~~~

- ERR_DESC also counts every descriptor that the intake takes while the core
  is stopped, once, whatever its fields. Release 1.0 dropped these without a
  count. Fleurance-DCA interface, section Stopping and starting, gives the
  exact edges.
- ID bits 15:8 hold the metal revision, so ID reads 0x0001_0120 at
  LANES = 32 (0x0001_0020 in release 1.0).

Nothing else changes at the ports. The RTL, model and testbench changes are
patches in ``eco/``, applied by make to a copy, so the release 1.0 sources
still build release 1.0 unchanged.

How it was made
~~~~~~~~~~~~~~~

Each change is a small cone in front of one existing register, made of spare
gates: a NAND2, a NOR2 and a mux before ``intake.desc_error_reg``, and two
NAND2 gates and an inverter before ``registers.read_data[8]``. The ECO
stage rewires them and routes the 18 nets that changed, holding every other
net as it was. Fleurance-DCA release 1.1 ECO plan gives the logic and its
derivation, and run r13 gives the cut points, the spares and the timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Cells added, removed, moved or resized
     - 0
     - 0
   * - Nets routed again (goal: 18 at most)
     - 18
     - 18
   * - Masks changed
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
   * - Spare gates used
     - 3 in ``spare_band_10``, 3 in ``spare_cfg_01``
     - 2 in ``spare_band_09``, 1 in ``spare_band_10``, 3 in ``spare_cfg_01``
   * - Setup slack, worst mode and corner (1.0 in brackets)
     - +0.797 ns (+0.797 ns)
     - +0.704 ns (+0.705 ns)
   * - Hold slack, worst mode and corner (1.0 in brackets)
     - +0.057 ns (+0.057 ns)
     - +0.052 ns (+0.052 ns)
   * - Power at the workload, typical corner (1.0 in brackets)
     - 133.7 mW (133.7)
     - 134.9 mW (134.9)

The committed hand-off views of release 1.1 are in ``handoff/1.1/REVISION``.
Fleurance-DCA integration notes, section Release 1.1, say what a chip must
take again.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0 stand. The kit's extra design rules, which the release
bars leave out, ran on both revisions' release 1.1 GDS with no marker (run
r17). In addition, four cases of the review of the
ECO plan have no directed test: a descriptor waiting for a channel table
page when the core stops (row U7 of the design review), the edge whose
counter value a read returns (U12) and the end of a strobe-closed cell's
dropping at a stop (U14). A read of ID held with ``rready`` low, or beside a
write to ID, is not a directed case either (U13). The logic of both changes is proved equal to the
patched RTL by the sign-off's equiv and rtl checks in every case.

Release 1.0
-----------

Release 1.0 is commit f2a8253. Both revisions were built from a
fresh clone of it and judged by run r11, ``make signoff`` with the
sign-off command's release bars (``--release``). The run gave
SIGNOFF PASS for the base revision and SIGNOFF PASS for the shrink
revision, and the project's own checks and the pin comparison passed
(9 of 9 on each revision). It took 41 minutes. The closing run before it,
run r10, recorded the figures that the release run holds the layouts
to.

What each revision contains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions are laid out from one scan-inserted netlist of the RTL frozen
at commit 7d1c04c, with LANES = 32, and both are proved equal to it and to the
RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Shrink
   * - Die
     - 2,179.20 um by 1,372.14 um
     - 2,179.20 um by 1,292.76 um
   * - Die area (goal)
     - 2,990,167 um2 (2,950,000 to 3,000,000)
     - 2,817,183 um2 (2,809,000 to 2,822,000)
   * - Utilization of the scan netlist
     - 43.67%
     - 47.81%
   * - Placed cells, without fill
     - 47,447
     - 46,923
   * - Setup slack, worst mode and corner
     - +0.797 ns
     - +0.705 ns
   * - Hold slack, worst mode and corner
     - +0.057 ns
     - +0.052 ns
   * - Static IR drop
     - 0.12%
     - 0.13%
   * - Power at the workload, typical corner
     - 133.7 mW
     - 134.9 mW
   * - Spare groups
     - 36 (612 cells, 10,386 um2)
     - 36 (612 cells, 10,386 um2)
   * - Scan chains
     - 8, of 1,227 and 1,228 flops
     - 8, of 1,227 and 1,228 flops

The committed hand-off views of each revision are in ``handoff/REVISION``:
the LEF abstract, the Liberty view of the slow, typical and fast corners and
the pin list. GDS, netlist, SPEF and SDC are built by ``make views``.
Fleurance-DCA integration notes describe how to use them.

Known limitations
~~~~~~~~~~~~~~~~~

- Memory test. The SRAM macros' BIST ports are tied inactive and no port
  reaches them, so no march test of the memories is possible. The memories
  are reached only through the function. A later revision needs the BIST
  ports brought out to the chip (or a test controller inside the block), a
  test mode that gives them the macros' inputs, and constraints and sign-off
  of that mode.
- The Liberty views model the functional mode only. Scan shift is timed in
  the block's own sign-off, not in the views.
- The IR analysis feeds the grid where the chip's TopMetal2 straps are
  assumed to cross it (150 um per rail, see the integration notes). A chip
  grid with fewer feeds is not covered.
- The sign-off's power and IR figures use the activity of a simulation
  without cell delays, so glitch power is left out.
- LANES = 16 is accepted by the requirements, but only its RTL was
  simulated (smoke, latency, traffic and workload runs in CI). It was
  not laid out or signed off.
- The release bars leave out the kit's extra design rules above 10,000
  cells. They ran once on each revision's final GDS (run r07), with no marker.

What was not run
~~~~~~~~~~~~~~~~

- No flat timing of the block inside a chip, and no comparison of the
  Liberty views with such timing.
- No ATPG or fault coverage of the scan chains. The scan shift simulation
  shifts a pattern through every chain of each final netlist, and nothing
  more of test is checked.
- No project fault entries in release 1.0, so the sign-off's fault check has
  nothing to judge there and reports N/A. Its levels check is N/A too, since
  the block is flat, and so is its frozen check, since no ECO was made.
- The kit's density rules, since the block has no metal fill. The chip fills
  the block's area.
- No silicon. All figures come from the runs named.
