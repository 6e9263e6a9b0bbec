Run r24: release run of the 160 MHz grade
=========================================

A fresh clone of commit b2f0b5c was built and judged by ``make signoff
SIGNOFF_FLAGS=--release`` with only PATH and HOME set, HOME being a new,
empty folder, in the project's usual folder and with a new, empty build
folder. Nothing was open. The run took 76 minutes and passed every check::

    SIGNOFF PASS fleurance-base-160: 33 passed; not applicable: levels
    base: 9 passed, 0 failed
    SIGNOFF PASS fleurance-shrink-160: 33 passed; not applicable: levels
    shrink: 9 passed, 0 failed
    pin_compare: PASS
    signoff: PASS mbist-power-base
    signoff: PASS mbist-power-shrink
    release sums: PASS
    signoff: PASS releases-rebuilt

The checks that run the bench passed on both revisions at 6.25 ns, and the
record matched run r23's figures::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       19 of 19 items passed
    PASS  frozen       4 of 4 items passed
    PASS  rebuilt      5 of 5 items passed

The rebuild of the earlier releases gave all twelve recorded checksums,
those of release 2.0 included::

    release sums: build/v2.0/base/9_final.def 89a05fa58fbee50c same
    release sums: build/v2.0/base/fleurance.gds 11ba6203246ba076 same
    release sums: build/v2.0/shrink/9_final.def 2bc36aa714f808d1 same
    release sums: build/v2.0/shrink/fleurance.gds e2b87856df7009e7 same

The grade's routed DEF and GDS of both revisions equal those of run r23
(base DEF ``d11ef540...``, GDS ``c7b787bc...``; shrink DEF ``b3f25259...``,
GDS ``956bf9b3...``, GDS with the dates blanked), on which the kit's full
rule deck found no marker. The figures equal run r23's: setup +0.049 and
+0.113 ns, hold +0.055 and +0.058 ns, 152.2 and 152.0 mW at the workload,
44.5 and 45.0 mW during the memory test with 1.34 and 1.21 mV of IR drop.

Commit 4883e5e, after this run, changed the grade's copy of the floorplan
check (CI had failed it on the grade's placed layout), which no layout step
reads, and documents. Run r25 repeated the release run on the final code.
