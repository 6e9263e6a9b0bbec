Run r19: release run of release 2.0, failed on the record alone
===============================================================

A fresh clone of commit 168af8b was built and judged by ``make signoff
SIGNOFF_FLAGS=--release`` with only PATH and HOME set, HOME being a new,
empty folder, in the project's usual folder, so that the lock was compared.
Nothing was open: neither signoff/pending nor tb/pending exists. The run
ran to its end in 72 minutes. Every check passed but the sign-off's record
check of each revision, so the run's verdict is SIGNOFF FAIL for both::

    base: 8 passed, 1 failed           (the own checks passed; the sign-off run failed on record)
    shrink: 8 passed, 1 failed
    pin_compare: PASS
    signoff: PASS mbist-power-base
    signoff: PASS mbist-power-shrink
    signoff: PASS releases-rebuilt

Two earlier starts were stopped within minutes, each on a fault of the make
rules that only a fresh clone shows, and fixed before this one: release
2.0's sign-off asked for release 1.0's IR feed points and database (commit
9199b90), and the release 1.0 layout that release 2.0's frozen check needs
was written into release 2.0's folder, because release 2.0 exports its build
folder to the makes that it calls (commit 168af8b).

Base revision
-------------

The layout, the views and the own checks of the base revision passed (8 of
9: views, clock, utilization, TopMetal2, equivalence, scan shift, four-state
reset, path report), and the sign-off command passed every check but one::

    PASS  frozen       4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       1 of 1 items passed
    FAIL  record       17 of 18 items passed
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_mbist_cycles
    SIGNOFF FAIL fleurance-base-2.0 (not signed off): 32 passed; failed: record; not applicable: levels

The closing run r18 had recorded the figures while the memory test run of
the bench still failed, so the memory test's length, which only a passing
run prints, was missing from ``runs/signoff.csv``. Commit d0ffa7c adds it
(51,244 cycles for both revisions), from a bench run with ``--record``. The
record check is the only item that failed, and no figure differed from the
record.

Shrink revision
---------------

The shrink revision gave the same result: the own checks passed, and the
sign-off command passed every check but the record, for the same missing
figure::

    PASS  frozen       4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       1 of 1 items passed
    FAIL  record       17 of 18 items passed
    SIGNOFF FAIL fleurance-shrink-2.0 (not signed off): 32 passed; failed: record; not applicable: levels

The pin comparison of the two revisions passed. The memory test power runs
passed on both revisions with their goals, the 18 mV share among them (5 of
5), and gave the figures of run r18: 39.1 mW and 1.04 mV (base), 38.8 mW and
1.06 mV (shrink).

Earlier releases
----------------

The run rebuilt both revisions of release 1.0 from the RTL and release 1.1 by
its ECO stages, and every routed DEF and GDS equals the checksums of run
r16's layouts (GDS compared with the stream's dates blanked), so release 1.0
and 1.1 keep their verdicts of run r16::

    release sums: build/base/9_final.def aa75dadeccbeadfb same
    release sums: build/base/fleurance.gds 2661fab3a5c7bec3 same
    release sums: build/shrink/9_final.def 1e1fc9e9ae3bbd4d same
    release sums: build/shrink/fleurance.gds 6bd498fcb019c1cf same
    release sums: build/v1.1/base/9_final.def ae1c157a8baee3e9 same
    release sums: build/v1.1/base/fleurance.gds 4545792211efe2ba same
    release sums: build/v1.1/shrink/9_final.def 2f5a282cc5506b15 same
    release sums: build/v1.1/shrink/fleurance.gds 8dd754c7bacdbc90 same
    release sums: PASS

The same target had passed alone on another fresh clone of the commit, in 7
minutes. The checker failed, as it must, on a copy of the base DEF with one
line appended.

What is still to run
--------------------

Release 2.0 is not signed off with the release bars. Commit d0ffa7c records
the missing figure, and ``make signoff SIGNOFF_FLAGS=--release`` must run
again on a fresh clone of the final commit, which takes about 75 minutes on
this machine. Run r20 did so on commit d78cda4 and passed.
