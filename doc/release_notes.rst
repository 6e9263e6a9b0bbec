Fleurance-DCA release notes
===========================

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
- No project fault entries, so the sign-off's fault check has nothing to
  judge and reports N/A. Its levels check is N/A too, since the block is
  flat, and so is its frozen check, since no ECO was made.
- The kit's density rules, since the block has no metal fill. The chip fills
  the block's area.
- No silicon. All figures come from the runs named.
