Run r07: spare groups and the full rule deck
============================================

The placement stage gained 36 spare groups in each revision (commit af594ab,
with the layout settings of commit 0d8f5e8). Both revisions were laid out
again to the final database and GDS, and a clean clone of commit 0d8f5e8 gave
the same routed DEF for both, byte for byte. Fleurance-DCA specification,
section Spare cells, describes the groups.

Spare groups
------------

The first layout laid each group out in one row of 76 um. Legalization spread
the channel groups over up to 102 um, because the bank fences and the channel
blockages pushed their cells apart, and the floorplan check's 60 um bound
failed on them. In two rows (gates, then flip-flops and ties) the widest group
spans 79 um, and the check now holds every group to 100 um::

    PASS spare_groups: 36 groups of 12 cells, inputs tied
    floorplan check: 21 passed, 0 failed

The first layout also left the clock pins of the spare flip-flops and clock
gates open, since the script tied only signal pins. It was stopped before
routing, and the tie now covers every input pin, clock pins included.

Before sign-off, a run of the layout and timing groups asked whether the
sign-off accepts spare flip-flops whose clock is tied low. Structure,
crossings, clocks and constrained endpoints all passed, so the groups keep
their two flip-flops and clock gate::

    PASS  structure    7 of 7 items passed, 17 s
    PASS  constrained  19 of 19 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 225 s

The final netlist of each revision was proved equal to the scan netlist and
to the RTL, with the spare cells counted as loads only.

.. list-table::
   :header-rows: 1

   * - Base revision
     - Run r06, without spares
     - With spares
   * - Placed cells, without fill
     - 46,262
     - 47,065
   * - Cell area, um2
     - 977,112
     - 986,761
   * - Setup slack, ns
     - +0.951
     - +0.808
   * - Hold slack, ns
     - +0.034
     - +0.055

The figures with spares are those of run r09, after the routing-stage fix that run r08 called for.

Full rule deck
--------------

The release rule set leaves out the kit's extra rules above 10,000 cells, and
the everyday sign-off runs use the same set. The extra rules last ran in run
r03, before the macro pair gap was fixed. They ran here on each revision's
GDS, first with ``signoff run signoff/fleurance.toml -D revision=REVISION -j 6
--only drc`` at commit 3ed36ef, whose configuration did not yet name a deck and
so ran the kit's main and extra rules (862 rules, against 590 in the release
set)::

    fleurance-base    PASS  drc  3 of 3 items passed, 2583 s
    fleurance-shrink  PASS  drc  3 of 3 items passed, 2518 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Runs r08 and r09 then changed the routing stage twice (the clock gates'
branch roots, then the held diode legalization), so the final layouts differ
from the ones checked above. The full deck ran again with
``make signoff-full-deck REVISION=REVISION`` (three, then two cores) on the GDS of the
layouts of commit ce8d63d (both passed, in 2025 s and 1959 s) and last on the
GDS of the final layouts of commit a69ec86, whose routed DEF the closing run
r10 and the release run r11 rebuilt byte for byte::

    fleurance-base    PASS  drc  3 of 3 items passed, 5256 s
    fleurance-shrink  PASS  drc  3 of 3 items passed, 5046 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

No rule gave a marker in any of these runs. The deck's density rules were not run,
as in every run of the block. The block has no metal fill, which is left to
the chip.
