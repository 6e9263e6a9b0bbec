Run r16: release run of release 1.1
===================================

A fresh clone of the release commit, 4d7dada, was built and judged by
``make signoff SIGNOFF_FLAGS=--release`` with only PATH and HOME set, HOME
being a new, empty folder, in the project's usual folder, so that the lock
was compared. Nothing was open: neither signoff/pending nor tb/pending
exists. The run rebuilt release 1.0 of both revisions from the RTL, then
release 1.1 by the ECO stages from those databases, and took 54 minutes.
Every one of the project's own checks passed on all four layouts, and so did
both pin comparisons::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fleurance-base: 31 passed; not applicable: frozen, levels, faults
    base: 9 passed, 0 failed
    SIGNOFF PASS fleurance-shrink: 31 passed; not applicable: frozen, levels, faults
    shrink: 9 passed, 0 failed
    pin_compare: PASS
    PASS  frozen       11 of 11 items passed, 171 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 68 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fleurance-base-1.1: 33 passed; not applicable: levels
    base: 9 passed, 0 failed
    PASS  frozen       11 of 11 items passed, 157 s
    PASS  faults       1 of 1 items passed, 72 s
    SIGNOFF PASS fleurance-shrink-1.1: 33 passed; not applicable: levels
    shrink: 9 passed, 0 failed
    pin_compare: PASS

The release bars passed wherever the recording run r13 had passed, and each
configuration's record check held its figures to runs/signoff.csv. The
release deck leaves out the kit's extra rules at this size, as in run r11.

The routed DEFs that the run rebuilt are those of the earlier runs, byte for
byte:

.. list-table::
   :header-rows: 1

   * - DEF
     - SHA-256, first 16 digits
     - Same as
   * - Release 1.0, base
     - aa75dadeccbeadfb
     - Runs r10 and r11
   * - Release 1.0, shrink
     - 1e1fc9e9ae3bbd4d
     - Runs r10 and r11
   * - Release 1.1, base
     - ae1c157a8baee3e9
     - Run r13
   * - Release 1.1, shrink
     - 2f5a282cc5506b15
     - Run r13

Runs r14 and r15 had started the same run with HOME unset and were stopped
when the LVS extractor crashed at start-up.
