Fleurance-DCA 160 MHz speed grade timing plan
==============================================

The 160 MHz grade (release 2.0-160) is release 2.0 with clk_core at 6.25 ns
and cfg_clk at 12.5 ns. cfg_clk is still clk_core divided by two at the chip
top, synchronous, with both clocks starting at time zero. Scan shift stays at
20 ns. The grade keeps release 2.0's RTL, function, register map and ports,
and both revisions are placed and routed again in their release 1.0
outlines. Uncertainty (0.21 ns setup, 0.05 ns hold), the 5% on-chip
variation, the port budgets in ns, the 3.0 ns insertion limit and the
utilization limits are those of release 2.0.

The grade's sources are release 2.0's with the changes in ``grade160/``:
constraints whose period-derived bounds are computed from the period, a
power grid clock read from the constraints, a clock tree stage that clocks
each SRAM ahead of its read-data registers where it can, a path report that
also judges the placed and clock tree stages, an ECO that keeps 0.05 ns of
setup margin, and the reset four-state and 16-lane benches at the grade's
clock. No RTL file changes, so no register is added or moved and no port's
timing changes in cycles.

Bounds derived from the period
------------------------------

Every bound and setting that follows from the clock is computed from
``core_period`` in the functional constraints, or read from them, except
where the table says that the figure is typed. The design description is a
data file and the reset bench a simulation source, so their clocks are typed
in the grade's copies, and each bench prints the period it ran at.

.. list-table::
   :header-rows: 1

   * - Bound or setting
     - Rule
     - 140 MHz
     - 160 MHz
     - Where
   * - clk_core period
     - The grade's clock
     - 7.1428 ns
     - 6.25 ns
     - Functional constraints, design description
   * - cfg_clk period
     - Two clk_core periods
     - 14.2856 ns
     - 12.5 ns
     - Functional constraints, design description
   * - A_BIST_EN broadcast
     - A clk_core period less the setup uncertainty. The Liberty has no check
       on A_BIST_EN, so this bound alone keeps the datasheet's rule that the
       pin settles before the macro's next operation.
     - 6.93 ns
     - 6.04 ns
     - Functional constraints, memory test enable
   * - Reset inputs to the first synchronizer stage
     - Half a clk_core period, so that reset lengths count whole cycles
     - 3.5 ns
     - 3.125 ns
     - Functional constraints, resets
   * - scan_in in functional mode
     - One clk_core period
     - 7.1428 ns
     - 6.25 ns
     - Functional constraints, scan inputs
   * - Power grid estimate
     - 1000 / core_period MHz
     - 140 MHz (185.7 mW)
     - 160 MHz (212.4 mW)
     - Layout settings, power grid. The strap pitch stays at 77.52 um,
       since a tenth of a macro's width caps it, not the current.
   * - Testbench clock
     - The design description's first clock, typed in
       ``grade160/design.json``
     - 7.1428 ns
     - 6.25 ns
     - Sign-off's bench, gate simulation and power runs; every bench log
       prints ``clk_core period 6.2500 ns``
   * - Testbench at 16 lanes
     - The design description's first clock, passed as ``+period_ns``
     - 7.1428 ns
     - 6.25 ns
     - ``make bench-lanes16-2.0-160``
   * - Reset four-state bench
     - The grade's clk_core, typed in the grade's copy of the bench, which
       prints it
     - 7.1428 ns
     - 6.25 ns
     - ``checks/reset_xcheck_tb.sv`` of the grade
   * - Scan shift bench
     - The tester's 20 ns shift clock, not a clk_core figure
     - 20 ns
     - 20 ns
     - ``checks/scan_shift_tb.sv``, unchanged
   * - Placement goal (reported, not enforced)
     - A twentieth of the period
     - -0.36 ns
     - -0.31 ns
     - Layout settings, placement
   * - Synthesis target
     - Read from the functional constraints
     - 7.1428 ns
     - 6.25 ns
     - Synthesis

The shift constraints do not change. Their clocks are the tester's 20 ns,
and their reset bound of 12 ns is the part of a shift cycle that the tester
leaves, not a clk_core figure. The clock tree's insertion limit (3.0 ns),
skew aim and slew aim are not derived from the period.

Path classes
------------

The path report sorts every endpoint into one class: ports, memory test
(from or to a controller register, or into a macro's test pin), SRAM read
(from a macro's read data), crossbar (between the writer, the banks and the
drain), accumulator, and control (the rest). The table gives the worst
setup slack of each class at the slow corner, in ns, with OCV and the setup
uncertainty:

- release 2.0's routed layouts (run r22) timed at 6.25 ns with their own
  extraction, with nothing repaired for the faster clock;
- the grade's placement (release 2.0's RTL synthesized and placed with the
  grade's constraints, ideal clocks, wires estimated from placement);
- the grade's clock tree stage, after its repair, on estimated wires;
- the grade's final routed layouts with their extraction.

All grade figures are those of the final flow (run r23, layout L3).

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0 at 6.25, base
     - 2.0 at 6.25, shrink
     - Placed, base
     - Placed, shrink
     - Tree, base
     - Tree, shrink
     - Final, base
     - Final, shrink
   * - memory_test
     - -0.333
     - -0.172
     - +0.468
     - +0.434
     - +0.413
     - +0.416
     - +0.548
     - +0.383
   * - sram_read
     - +0.314
     - -0.063
     - +0.109
     - +0.107
     - +0.375
     - +0.232
     - +0.439
     - +0.288
   * - crossbar
     - +0.417
     - -0.540
     - +0.702
     - +0.431
     - +0.454
     - +0.465
     - +0.221
     - +0.100
   * - accumulator
     - -0.044
     - -0.146
     - +0.401
     - +0.464
     - +0.344
     - +0.348
     - +0.056
     - +0.239
   * - ports
     - +0.334
     - -0.408
     - +0.414
     - +0.457
     - +0.426
     - +0.365
     - +0.334
     - +0.207
   * - control
     - -0.111
     - -0.144
     - +0.364
     - +0.242
     - +0.343
     - +0.356
     - +0.041
     - +0.058

Causes and fixes
----------------

Memory test
   Release 2.0's worst path runs from ``memory_test.busy`` through the
   selection override, the drain's selection and the 64-bit compare into the
   enable of the first-failure log's clock gate. It lost 0.88 ns in one
   ``nand3_1`` that drove 67 fF with a 0.92 ns edge, and the gate's clock
   arrives 0.83 ns before the launching register's. At 7.14 ns the repair
   had stopped once it met the clock. With the grade's constraints, repair
   sizes the chain and the class has +0.47 ns at placement. Fix: sizing
   through the flow's repair. Area: within the repair's growth below.

SRAM read
   The macro's read data leaves 5.15 to 5.46 ns after its clock at the slow
   corner (5.55 ns with the 5% derate), and the read-data register asks
   0.32 to 0.49 ns of setup, which leaves no room at 6.25 ns unless the
   macro's clock leads the register's. Release 2.0's clock tree stage moves
   each macro's own clock driver up its branch until the macro leads the
   mean of its bank registers by 0.6 ns, but it stops where the level above
   has no free load or cannot keep a sharp edge. The read-data registers
   sit behind the bank's read gate, later than that mean. In the grade's
   first layout (run r23, L1) macro 4 of the base revision had moved no
   level, trailed its read-data registers by 0.2 ns and failed sign-off by
   0.0098 ns.

   Fix: the tree stage also measures the lead over the read-data registers
   themselves (their earliest clock). Where it is under 0.5 ns, the macro's
   driver is fed from the clock net of the bank's read gate, or from the
   first level above it with a free load, through a buffer placed beside
   that level's driver, since the gates stand 267 to 716 um from their
   macros. The new wire keeps the tree's 0.12 ns edge aim, the tapped net
   that aim or its own edge, the tapped level is sized up as the branch
   walk does, and a tap that gains nothing is undone; up to three levels
   are tried, and a macro left under the aim is warned of in the log. In
   the final layouts six macros of the base revision and nine of the shrink
   took a tap. Macro 9 of both revisions found no level within the edge aim
   and kept the walk's lead (0.24 and 0.10 ns on the tree stage's
   estimate); their read paths still have +0.44 ns (base) and +0.29 ns
   (shrink) in the final layouts, where they are the class's worst. The
   lead is taken from the setup of the macro's inputs, which in
   the final layouts keep 2.88 ns or more on their functional pins and
   0.75 ns or more on their test pins (``A_BIST_MEN``, base) at the slow
   corner (run r23), and it adds to their hold margin.
   Area: one ``sg13g2_buf_8`` a tapped macro.

Crossbar
   In release 2.0's shrink, the worst path runs from
   ``writer.bank_port[4].row[0]`` through a chain of six ``buf_1`` and one
   ``buf_2`` repeaters on the select to an ``a22oi_1`` and a ``nand2_1`` that
   drive a long wire into the bank's data register (0.99 and 1.65 ns), and
   then through two hold buffers (0.51 ns). Fix: sizing and buffering
   through repair at the grade's clock. Area: within the repair's growth
   below.

Ports
   ``chip_ready`` reaches the drain's ``in_flight`` and ``skid_count``
   registers through the ready logic after the 3.6 ns input budget, which
   leaves 2.44 ns of the cycle inside the block. Release 2.0's shrink
   missed it by 0.408 ns at 6.25 ns; the path's stages were not read. Fix:
   the timing-driven placement and repair at the grade's clock. The same
   input has a minimum input delay of 0 ns, so hold repair puts delay cells
   on it, and where they land on the shared part of the path they cost
   setup: the second layout of the base revision (run r23, L2) closed this
   path at +0.034 ns with 0.59 ns of hold cells on it. The ECO's setup
   margin of 0.05 ns covers such a path, and the final layouts have
   +0.334 ns (base) and +0.207 ns (shrink) on it. The budget is the
   specification's and is unchanged.

Accumulator and control
   In release 2.0 at 6.25 ns the accumulator's worst paths start at the
   mapper's fan-out registers (``fanout_sttd[15]`` in the base,
   ``fanout_load`` in the shrink) and end in a lane's accumulator. The
   control class's worst is a recovery path in the base, from
   ``core_reset.delay[1]`` through a mux and about 27 buffers, 20 of them
   ``buf_2``, to ``sequencer.rotation[1]`` (-0.111 ns), and the
   ``fanout_load`` broadcast into the writer in the shrink (-0.144 ns).
   These paths met 7.14 ns, so release 2.0's repair left them as they were.
   With the grade's constraints the same paths have +0.24 ns or more at
   placement, and the recovery path +0.66 ns at sign-off (base, run r23).
   Fix: repair at the grade's clock.

No class needed a pipeline register, a tighter synthesis target than the
clock, or a logic change. None of the fixes changes the RTL: the sign-off's
equivalence checks prove the grade's netlists equal to release 2.0's RTL
(run r23), and the first beat stays at 11 + n.

Area
----

The grade's synthesis at 6.25 ns gave 722,060 um2 of standard cells against
release 2.0's 722,029 um2. The scan netlist's utilization is 43.57% in the
base revision and 47.70% in the shrink (release 2.0: 47.69%), against the
limits of 44% and 48%, so the grade takes about 40 um2 of the shrink's
room of about 5,500 um2. The repairs after placement, the clock tree and
the taps add cells outside the scan netlist, which the utilization limits
do not count. The routed cell area is 995,033 um2 in the base revision and
996,621 um2 in the shrink, against release 2.0's 984,430 and 999,858 um2
(run r23).

Sign-off
--------

Both revisions' final layouts (run r23) passed every check of the sign-off
command. Their worst slack, in ns:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Shrink
   * - Setup, functional, slow corner
     - +0.049
     - +0.113
   * - Setup, shift, slow corner
     - +5.654
     - +6.154
   * - Hold, functional and shift, fast corner
     - +0.055
     - +0.058
   * - Worst SRAM read path, slow corner (path report)
     - +0.439
     - +0.288

The worst setup paths are the drain's issue logic into its read counters
(base, control class) and the drain's read address into a bank (shrink,
crossbar class). Both classes had more than 0.3 ns after the clock tree and
lost it in routing; in the base revision the ECO's repair stopped at
+0.041 ns on its own extraction, short of its 0.05 ns margin. Hold at the
fast corner is set by the AXI4-Lite inputs, whose minimum input delay is
0 ns, as in release 2.0. The run record gives every class at every corner
in both modes, before and after.

What changes at the ports in ns
-------------------------------

No port changes its timing in cycles. In ns, the chip sees new clock
latencies (``clk_core`` at the slow corner 1.83 ns base and 1.68 ns shrink,
against release 2.0's), new Liberty views, and port budgets that take a
larger share of the shorter cycle: 3.6 of 6.25 ns for the chip bus and
2.9 ns for the descriptors, 6.4 of 12.5 ns for AXI4-Lite. Fleurance-DCA
integration notes, section 160 MHz grade, list them.

Reaching the figures
--------------------

Each change was judged at placement and after the clock tree at the slow
corner with OCV and uncertainty, and the routing stages ran only once the
tree stage was within 0.1 ns of the clock. The routing stage repairs again
on global routes, and the ECO stage repairs the last violations on the
extracted, routed database. The grade's ``flow/path_report.tcl`` reports the
placed and the clock tree stage, with wires estimated from placement, when
``STAGE=5_placed`` or ``STAGE=6_cts`` is set, and the routed layout with its
extraction otherwise.

The run record of the grade gives the figures of the final layouts at every
corner in both modes.
