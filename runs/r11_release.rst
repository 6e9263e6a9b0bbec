Run r11: release run of release 1.0
===================================

A fresh clone of the release commit, f2a8253, was built and judged by
``make signoff SIGNOFF_FLAGS=--release`` with a bare environment (no HOME,
only PATH), in the project's usual folder, so that the lock was compared.
Nothing was open: neither signoff/pending nor tb/pending exists. The run
rebuilt both revisions from the RTL and took 41 minutes. Every one of the
project's own checks passed on both revisions, and so did the pin comparison::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 993 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fleurance-base: 31 passed; not applicable: frozen, levels, faults
    base: 9 passed, 0 failed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  drc          3 of 3 items passed, 874 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fleurance-shrink: 31 passed; not applicable: frozen, levels, faults
    shrink: 9 passed, 0 failed
    pin_compare: PASS

The release bars passed where the closing run r10 had passed. The record
check passed its 18 items on each revision against the closing run's figures,
and the routed DEF of both revisions is byte for byte that of
run r10. The release deck leaves out the kit's extra rules at this size.
They ran on the same layouts in run r07 with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrink
   * - Setup slack, worst mode and corner
     - +0.797 ns
     - +0.705 ns
   * - Hold slack, worst mode and corner
     - +0.057 ns
     - +0.052 ns
   * - Die area
     - 2,990,167 um2
     - 2,817,183 um2
   * - Placed cells, without fill
     - 47,447
     - 46,923
   * - IR drop
     - 0.12%
     - 0.13%
   * - Power at the workload, typical corner
     - 133.7 mW
     - 134.9 mW
   * - Workload
     - 30,746 cycles
     - 30,746 cycles

The frozen, levels and faults checks had nothing to judge, as in every run of
the block: there is no ECO, the block is flat, and the project lists no faults
of its own.
