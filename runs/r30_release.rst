Run r30: release run of release 2.1.1-160
=========================================

A fresh clone of commit b958236, release 2.1.1-160's release commit, ran
``make signoff SIGNOFF_FLAGS=--release`` with only PATH and HOME set, HOME
being a new, empty folder, and with a new, empty build folder. Nothing was
open. The run took 90 minutes (5,414 s), 21 of them beside a CI run on the
same machine, and passed every check::

    SIGNOFF PASS fleurance-base-2.1.1-160: 33 passed; not applicable: levels
    base: 9 passed, 0 failed
    SIGNOFF PASS fleurance-shrink-2.1.1-160: 33 passed; not applicable: levels
    shrink: 9 passed, 0 failed
    pin_compare: PASS
    signoff: PASS mbist-power-base
    signoff: PASS mbist-power-shrink
    signoff: PASS view-compare-base
    signoff: PASS view-compare-shrink
    signoff: PASS mbist-xcheck-final-base
    signoff: PASS mbist-xcheck-final-shrink
    signoff: PASS period-check
    release sums: PASS
    signoff: PASS releases-rebuilt

On both revisions the bench (16 of 16), gate simulation (24 of 24), the
goals (6 of 6, the 143 mW budget and the 18 mV IR share among them), the
record (19 of 19), the frozen block edge, the rebuilt views (8 of 8: the
LEF, six Liberty views and pin list) and the three faults passed. The
comparison's fault was caught as planned::

    "name": "view_at_wrong_corner", "status": "pass",
    "text": "the command exited with 2 and printed 'view compare: FAIL'"

The comparison passed on both revisions, as in run r28::

    view compare: PASS, 10512 pairs within 10 ps, 0 listed, 0 pessimistic by more than 50 ps

The memory test from an unknown state passed 6 of 6 runs on each final
netlist (51,244 cycles, no unknown output or macro pin, the planted fault
found as in RTL), and the period check 6 of 6 releases. The twenty
checksums of releases 1.0, 1.1, 2.0, 2.0-160 and 2.1-160 were the same, so
release 2.1-160's layouts, which this release hands off, were rebuilt byte
for byte::

    release sums: build/v2.1-160/base/9_final.def 357d1912ad2222c2 same
    release sums: build/v2.1-160/base/fleurance.gds 93607be0eb369fb5 same
    release sums: build/v2.1-160/shrink/9_final.def 0f1ce03421193cfe same
    release sums: build/v2.1-160/shrink/fleurance.gds 150f5962a68cd921 same

What the views add
------------------

From the build folder's file times: writing the six views took 4 min 46 s
(base, beside the CI run) and 3 min 33 s (shrink), and the comparison 2 min
7 s and 2 min 4 s. The comparison's fault adds two sessions of one corner
to the sign-off's fault check, which took 271 s (base) and 206 s (shrink)
with three faults. The memory test from an
unknown state adds about 20 s and the period check 1 s. In all the views
and their checks add about 15 minutes to the release run.

Release 2.1-160's figures hold for this release, its layouts being the same
files: 140.33 mW (base) and 140.57 mW (shrink) at the workload, setup
+0.112 and +0.029 ns, hold +0.070 and +0.058 ns. Later commits change only
documents and records.
