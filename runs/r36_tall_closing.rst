Run r36: closing run of the tall revision
=========================================

The tall revision of release 2.2.1-160 was built from the sources of
commit bf51874 and judged with the configuration of commit 29d592a::

   make RELEASE=2.2.1-160 signoff-revision
   make RELEASE=2.2.1-160 SIGNOFF_FLAGS=--record signoff-run
   make RELEASE=2.2.1-160 mbist-power gate-duty view-compare mbist-xcheck-final handoff-sums
   make RELEASE=2.2.1-160 signoff-full-deck

with eight sign-off cores and four threads for the layout. The layout, from
the floorplan to the final database, took about four minutes; the sign-off
run took 18 minutes and the full rule deck 20 minutes on one core.

Closing steps
-------------

The first layout of the back-to-back arrangement (run r35) stopped in the
clock tree stage: ``cfg_clk`` reached 3.19 ns of insertion, over the 3.0 ns
limit. The stage lengthens ``cfg_clk`` at its root until it ends with
``clk_core``, and it put those buffers at the port's x on the core's south
edge, where the base revision's clock pins stand. The tall revision's
clock pins stand on the east edge, 1.1 mm away. The buffers now stand just
inside the core at the port on whichever edge it is: seven of them took
``cfg_clk`` from 1.25 ns to 2.14 ns of mean latency, beside ``clk_core``'s
2.09 ns.

The second layout met every check of the sign-off but the view comparison:
the shift views read ``scan_in[0]`` hold and ``scan_out[3]`` and
``scan_out[7]`` setup 11 to 35 ps optimistic against flat timing at every
corner. Repair had left the buffer nearest ``scan_in[0]`` 800 um from its
pin, and ``scan_out[3]``'s driver 1.1 mm from its pin, so the port saw a
long wire that the model takes as a lumped load. A ``dont_touch`` buffer
beside each scan pin keeps that wire inside the block, where the views time
it. The third layout, this run's, passed everything.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed setup
     - Setup at global route
     - After the ECO, setup and hold (flow)
     - Outcome
   * - First
     - +0.081 ns
     - +0.045 ns
     -
     - ``cfg_clk`` insertion 3.19 ns, the tree stage stops
   * - Second
     - +0.081 ns
     - +0.045 ns
     - +0.078 ns, +0.074 ns
     - views optimistic by up to 35 ps at three scan ports
   * - Third (this run)
     - +0.081 ns
     - +0.017 ns
     - +0.050 ns, +0.074 ns
     - SIGNOFF PASS, every own check passed

Sign-off
--------

The first sign-off run of the final layout passed 31 checks and failed
``rebuilt``, whose committed views were those of the second layout, and
``record``, since ``runs/signoff.csv`` had no row for the configuration.
With the views installed, the ``--record`` run gave SIGNOFF PASS for
fleurance-tall-2.2.1-160 (32 passed, levels not applicable, the block being
flat, and the record written, not compared). The faults check planted all
four faults and saw each caught: the mapper's STTD fault by the bench, the
stuck-open data gate in the revision's copy of the RTL by the gate duty
check, the slow view written at the typical corner by the view comparison,
and six chip bus pins moved to the east edge by the floorplan check
("FAIL pin_sides"). In the second layout's sign-off two faults had not
shown. The sign-off's copy of the project builds the sources and the layout
again, which copied the gate fault's patched RTL over, so that fault now
brings the sources up to date before it patches. The floorplan fault's text,
"pin_sides", was printed on the clean copy too, and a rebuilt layout could
undo its change, so it now looks for "FAIL pin_sides" and checks the DEF as
it stands (``floorplan-check-def``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tall
   * - Die area (goal)
     - 2,913,745 um2 (2,940,000)
   * - Core, height over width
     - 1,506.24 um by 1,886.22 um, 1.252
   * - Utilization of the scan netlist (43 to 44%)
     - 43.89%, 837,912 um2 in 34,435 cells
   * - Routed standard cells
     - 945,036 um2, 46,211 placed cells
   * - Setup slack, worst mode and corner
     - +0.101 ns (functional, slow)
   * - Hold slack, worst mode and corner
     - +0.066 ns (fast, both modes)
   * - Power at the workload (budget 143 mW)
     - 137.74 mW
   * - Static IR drop at the workload, worst rail (goal 18 mV)
     - 1.56 mV
   * - Power and IR during the memory test, one pass (``mbist-power``)
     - 32.86 mW, 0.82 mV
   * - Wire, vias, router violations
     - 4.24 m, 385,582, 0
   * - Coverage, mutants
     - 100% of lines, 99.6% of branches; every mutant caught
   * - Workload, memory test
     - 30,746 cycles, 51,244 cycles

Own checks
----------

The own checks of the layout passed, 9 of 9: views, clock check, utilization,
TopMetal2, final equivalence, scan shift, outputs after reset from an
unknown state, path report and the sign-off run. The clock check, in both
modes at every corner:

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Insertion
     - Mean arrival
     - Farthest register from the mean
   * - ``clk_core``
     - 2.221 ns
     - 2.090 ns
     - 0.146 ns
   * - ``cfg_clk``
     - 2.181 ns
     - 2.153 ns
     - 0.067 ns

The path report gives the classes at the slow corner in the functional
mode:

.. code-block:: text

   class        endpoints   slack ns  worst path
   memory_test       1248      0.094  memory_test.busy$_DFF_PP0_/Q -> memory_test.record_gate.gate/GATE
   sram_read          640      0.386  slot[1].memory_bank.memory.macro/A_DOUT[28] -> slot[1].memory_bank.read_data_reg[28]$_DFF_P_/D
   crossbar           877      0.059  writer.pair_row[0][1]$_DFFE_PP0P_/Q -> slot[0].memory_bank.data_reg[44]$_DFF_P_/D
   accumulator       4111      0.050  mapper.fanout_load$_DFF_PP0_/Q -> accumulators.lane_pair[2].lane[0].component[3].total[15]$_DFF_P_/D
   ports              519      0.080  chip_ready -> drain.skid_entry[0].gate.gate/GATE
   control          13784      0.063  mapper.fanout_load$_DFF_PP0_/Q -> writer.buffer_pair[2].words[95]$_DFF_P_/D

The worst crossbar path runs from the writer's row selection in the fence
to bank 0, the farthest bank from it. Measured from the placed centre of
each group of registers to the farthest bank register on the routed DEF,
with release 2.2-160's base layout (run r33) beside it:

.. list-table::
   :header-rows: 1

   * - Registers
     - Tall
     - Base 2.2-160
   * - Drain's selection (``drain.select_data``)
     - 1.85 mm
     - 2.34 mm
   * - Memory test
     - 1.84 mm
     - 1.73 mm
   * - Writer's row selection (``writer.pair_row``)
     - 1.88 mm
     - 1.70 mm
   * - Drain's read counters
     - 1.92 mm
     - 1.70 mm

The distances were measured once with a short script over the DEF's
placements, which is not part of the flow. Three of the four groups lie
farther from their farthest bank than in the base layout, by up to
0.22 mm, and the read counters 0.02 mm beyond the 1.9 mm of the crossbar
budget; their paths keep the slacks above.

The extra checks passed: the memory test power run (SIGNOFF PARTIAL with
every check that it runs passed, 18 mV goal met), the gate duty check (20 of
20 gates), the view comparison (10,512 pairs within +2.5 / −4.9 ps, none
listed), the memory test from an unknown state on the final netlist (6 of
6 runs) and the hand-off sums (three of three the same).

Full rule deck
--------------

The kit's full design rule deck ran once on the final GDS (``make
RELEASE=2.2.1-160 signoff-full-deck``, one core, 1,180 s): 862 rules, no
marker. The macros are checked as black boxes, and density was not
checked, as in earlier releases.
