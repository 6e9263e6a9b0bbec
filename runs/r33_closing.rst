Run r33: closing run of release 2.2-160
=======================================

Both revisions of release 2.2-160 were built from commit 13f40e4's sources
(the layouts that commit 6b1ffa2 hands off) and judged with::

   make RELEASE=2.2-160 REVISION=base signoff-revision      (and shrink)
   make RELEASE=2.2-160 REVISION=base SIGNOFF_FLAGS=--record signoff-run
   make RELEASE=2.2-160 pin-compare routed-area-base routed-area-shrink gate-duty
   make RELEASE=2.2-160 view-compare-base view-compare-shrink
   make RELEASE=2.2-160 mbist-xcheck-final-base mbist-xcheck-final-shrink
   make RELEASE=2.2-160 units-2.2-160 signoff-function period-check
   make RELEASE=2.2-160 REVISION=base signoff-full-deck   (and shrink)

with six sign-off cores a revision, the two revisions side by side. The
layouts took about four minutes a revision; the sign-off run took about 20
minutes a revision.

Sign-off
--------

The first sign-off run of each revision passed 32 checks and failed only
``record``, since ``runs/signoff.csv`` had no row for the new configuration
yet; the ``--record`` run wrote the rows and gave SIGNOFF PASS for
fleurance-base-2.2-160 and fleurance-shrink-2.2-160 (32 passed, levels not
applicable, the block being flat, and the record written, not compared);
the release run compares it. The faults check planted all three
faults and saw each caught: the mapper fault (the antenna 2 gain masked by
the next channel's STTD bit) by the bench, the stuck-open data gate by the
gate duty check of release 2.2-160's netlist, and the slow view written at
the typical corner by the view comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrink
   * - Die area (goal)
     - 2,924,650 um2 (2,930,363)
     - 2,753,570 um2 (2,760,839)
   * - Core area
     - 2,848,900 um2
     - 2,679,390 um2
   * - Routed cell area, the sign-off's count (four digits)
     - 9.529e5 um2
     - 9.528e5 um2
   * - Setup slack, worst mode and corner
     - +0.046 ns
     - +0.062 ns
   * - Hold slack, worst mode and corner
     - +0.060 ns
     - +0.054 ns
   * - Power at the workload (budget 143 mW)
     - 138.53 mW
     - 138.85 mW
   * - Static IR drop at the workload, worst rail (goal 18 mV)
     - 1.79 mV
     - 1.37 mV
   * - Workload, memory test
     - 30,746 cycles, 51,244 cycles
     - same netlist

Own checks
----------

Each revision passed 9 of 9 in ``signoff-revision``: views, clock check,
utilization, TopMetal2, equivalence of the final netlist with the RTL
(the equivalence check's verdict EQUIVALENT, registers free, ``scan_en`` and
``test_mode`` at 0), scan shift through all eight chains of the final
netlist, outputs after reset from an unknown state, path report, and the
sign-off run (with the record, above).

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Shrink
   * - Clock check, ``clk_core`` insertion and mean at slow
     - 1.994 ns, mean 1.876 ns
     - 1.933 ns, mean 1.804 ns
   * - Farthest register from its clock's mean, any corner
     - 0.186 ns
     - 0.154 ns
   * - Scan netlist over the free core (placed, routed cells)
     - 43.71% (47.50%, 49.71%)
     - 47.95% (51.96%, 54.52%); 48.17% with another row gone
   * - Routed-area check: routed fall against the scan netlist's 27,036 um2
     - 20,945 um2, 77.5%: FAIL
     - 22,477 um2, 83.1%: FAIL
   * - View comparison, 10,512 pairs, view less flat slack
     - +2.5 / -2.9 ps: PASS
     - +2.7 / -3.0 ps: PASS
   * - Memory test from an unknown state on the final netlist beside the RTL
     - 6 of 6
     - 6 of 6

The pin comparison passed (74 west, 266 east, 23 south and 98 north pins).
The gate duty check passed 20 of 20 on release 2.2-160's netlist, with the
same shares as release 2.1-160's (data gates 0.5958, read gates 0.3972,
writer buffer gates 0.1241). The unit benches passed 3 of 3 seeds each, the
function sign-off of the RTL passed (bench 16 of 16, coverage, mutants), and
the period check passed for all seven releases.

Worst paths
-----------

.. list-table:: Setup at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Class
     - Base
     - Shrink
   * - memory test
     - +0.045 bank 7 read data to the record gate
     - +0.077 macro select to the record gate
   * - SRAM read
     - +0.197
     - +0.226
   * - crossbar
     - +0.257
     - +0.703
   * - accumulator
     - +0.092 ``fanout_load`` to a total
     - +0.138 a lane sign to a total
   * - ports
     - +0.165 ``chip_ready``
     - +0.278 ``chip_ready``
   * - control
     - +0.059 ``fanout_load`` to a writer word
     - +0.082 reset delay to an error counter's gate

Hold at the fast corner is at least +0.070 ns in every class (the AXI write
data into the cell enables).

The routed-area check
---------------------

The check fails on both revisions: the release keeps 77.5% and 83.1% of
its scan netlist's fall in the routed layout, where 90% is asked. Run r32
shows where the rest goes: the mapper's single gain register, whose 22 nets
now carry buffer trees to the 16 lane pairs, and the accumulate loop, whose
slack at placement fell by 0.1 to 0.2 ns and which the repair buys back with
larger cells and buffers. The check stays in ``make signoff`` as a listed
miss.

Full rule deck
--------------

The kit's full design rule deck ran once on each final GDS (``make
signoff-full-deck REVISION=...``, one core each, beside the sign-off runs):
862 rules, no marker on either revision (3,942 s base, 3,820 s shrink). The
GDS held every shape of the database and no cell differed from it. The
macros are checked as black boxes, and density was not checked, as in
earlier releases.
