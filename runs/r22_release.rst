Run r22: release run of release 2.0 with the extended memory test bench
=======================================================================

Commit 264b99f, after release run r20, added six fault kinds to the memory
test bench (coupling at the aggressor's fall, inversion at either edge,
state coupling, an address with no word and an address with two words), so
the release run was made again. A fresh clone of commit 94b6bff was built
and judged by ``make signoff SIGNOFF_FLAGS=--release`` with only PATH and
HOME set, HOME being a new, empty folder, in the project's usual folder and
with a new, empty build folder. Nothing was open. The run took 58 minutes
and passed every check::

    SIGNOFF PASS fleurance-base-2.0: 33 passed; not applicable: levels
    base: 9 passed, 0 failed
    SIGNOFF PASS fleurance-shrink-2.0: 33 passed; not applicable: levels
    shrink: 9 passed, 0 failed
    pin_compare: PASS
    signoff: PASS mbist-power-base
    signoff: PASS mbist-power-shrink
    release sums: PASS
    signoff: PASS releases-rebuilt

The checks that run the bench passed on both revisions with the new fault
cases::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       19 of 19 items passed

The figures equal those of run r20 (setup +0.594 and +0.370 ns, hold +0.057
and +0.059 ns, 132.34 and 132.60 mW, 39.11 and 38.80 mW in the memory test,
51,244 cycles). The bench change does not reach the layout: the routed DEF
and the GDS of each revision equal those of run r20 and of run r21's full
rule deck (base DEF ``89a05fa5...``, GDS ``11ba6203...``; shrink DEF
``2bc36aa7...``, GDS ``e2b87856...``, GDS with the dates blanked).

Later commits add the macro map check (``make sram-map``), which CI runs
and the release run does not, and change documents and records.
