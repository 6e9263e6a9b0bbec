Run r27: release run of release 2.1-160
=======================================

A fresh clone of commit 071ac5c, release 2.1-160's release commit, ran
``make signoff SIGNOFF_FLAGS=--release`` with only PATH and HOME set, HOME
being a new, empty folder, and with a new, empty build folder. Nothing was
open. The run took 67 minutes and passed every check::

    SIGNOFF PASS fleurance-base-2.1-160: 33 passed; not applicable: levels
    base: 9 passed, 0 failed
    SIGNOFF PASS fleurance-shrink-2.1-160: 33 passed; not applicable: levels
    shrink: 9 passed, 0 failed
    pin_compare: PASS
    signoff: PASS mbist-power-base
    signoff: PASS mbist-power-shrink
    release sums: PASS
    signoff: PASS releases-rebuilt

On both revisions the bench (16 of 16), coverage, mutants, gate simulation
(24 of 24), both planted faults of the gates, the goals (6 of 6, the
143 mW budget and the 18 mV IR share among them), the record (19 of 19),
the frozen block edge and the rebuilt views passed. The sixteen checksums of
releases 1.0, 1.1, 2.0 and 2.0-160 were the same, release 2.0-160's
included::

    release sums: build/v2.0-160/base/9_final.def d11ef540831a8ab0 same
    release sums: build/v2.0-160/base/fleurance.gds c7b787bc44b584f8 same
    release sums: build/v2.0-160/shrink/9_final.def b3f25259c3c9f9e9 same
    release sums: build/v2.0-160/shrink/fleurance.gds 956bf9b3c94b9ee8 same

Release 2.1-160's routed DEF and GDS of both revisions equal run r26's (base
DEF ``357d1912...``, GDS ``93607be0...``; shrink DEF ``0f1ce034...``, GDS
``150f5962...``, GDS with the dates blanked), so run r26's figures hold for
the release: 140.33 mW (base) and 140.57 mW (shrink) at the workload.
Later commits change only documents and records.
