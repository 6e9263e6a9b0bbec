Run r25: release run of the 160 MHz grade on its final code
============================================================

Run r24 had judged commit b2f0b5c. Commit 4883e5e then changed the grade's
copy of the floorplan check, so the release run was made again on commit
a1dfa1c, whose sources are those of the release: a fresh clone, ``make
signoff SIGNOFF_FLAGS=--release`` with only PATH and HOME set, HOME being a
new, empty folder, in the project's usual folder and with a new, empty
build folder. Nothing was open. The run took 75 minutes and passed
every check::

    SIGNOFF PASS fleurance-base-160: 33 passed; not applicable: levels
    base: 9 passed, 0 failed
    SIGNOFF PASS fleurance-shrink-160: 33 passed; not applicable: levels
    shrink: 9 passed, 0 failed
    pin_compare: PASS
    signoff: PASS mbist-power-base
    signoff: PASS mbist-power-shrink
    release sums: PASS
    signoff: PASS releases-rebuilt

Bench (16 of 16), coverage, mutants, gate simulation (24 of 24), the
planted fault, the record (19 of 19), the frozen block edge and the rebuilt
views passed on both revisions, and the twelve checksums of releases 1.0,
1.1 and 2.0 were the same. The grade's routed DEF and GDS of both revisions
equal those of runs r23 and r24, so the figures and the full rule deck of
run r23 hold for them.
